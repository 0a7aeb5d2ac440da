First placement
===============

``make place`` at commit 4b10745 took the full design from synthesis to detailed placement in about 70 s on 4 threads, on the trial outline of 3,000 by 2,000 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Worst setup slack (ns)
     - TNS (ns)
     - Worst hold slack (ns)
   * - synthesis
     - 148,678
     -
     - -0.92 (estimate)
     -
     -
   * - scan swap
     - 148,659
     - 56.6%
     -
     -
     -
   * - global placement
     - 169,454
     - 58.8%
     - -0.342
     - -1.952
     - -0.630
   * - timing repair
     - 158,689
     - 57.5%
     - +0.160
     - 0
     - -0.573
   * - detailed placement
     - 158,689
     - 57.5%
     - +0.159
     - 0
     - -0.574

Clocks are ideal at these stages. After global placement the worst path ran from the delay line's read register through the window fold's multiplier to ``u_window.lo_imag_shifted[16]`` (-0.342 ns), and the worst recovery path from the core reset synchronizer kept 1.89 ns through a chain of 15 buffers. Repair met the fold path and left the recovery paths with 0.49 ns, and 0.53 ns after detailed placement. After detailed placement the worst setup path runs from the read port of the segment delay line to its capture register:

.. code-block:: text

   Startpoint: u_window.u_delay.u_macro
   Endpoint: u_window.u_delay.read_data[23]$_DFFE_PP_
     6.936  ^ u_window.u_delay.u_macro/B_DOUT[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     7.087    data arrival time
     0.159    slack (MET)

This is the 512-word macro's clock-to-output of 6.9 ns, which the plan expected. The clock tree will take the SRAM clock pins 0.2 to 0.3 ns ahead of the registers to widen it. The hold misses (down to -0.574 ns) are all at SRAM data inputs, which need up to 1.04 ns of hold, and are for the repair after the clock tree.

The global-route estimate of the placed design shows 47 gcell edges one track over their adjusted capacity, all with free tracks left, in the twiddle logic of ``u_fft_b`` and in ``u_window``. An early sign-off run on the placed DEF passed sdc and constrained in both modes; its one open item is the pair of scan false paths that match nothing until the chains are stitched.

Not checked in this run: the clock tree, routing, extracted parasitics and the fast corner.
