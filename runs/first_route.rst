First route
===========

The flow was taken from placement through scan stitching, the clock tree, repair after the tree, global route, antenna repair, detailed route, fill and the GDS merge at commit 3efbe73, in six runs on the trial outline. The whole flow from floorplan to the final database takes about 80 s on 8 threads, the GDS merge 15 s.

.. list-table:: Last run at commit 3efbe73 (slow corner unless marked)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cells
     - Utilization
   * - detailed placement
     - +0.163
     - 0
     - -0.599 (ideal clocks)
     -
     -
     - 158,323
     - 57.8%
   * - clock tree
     - -0.054
     - -0.05
     - -1.845
     -
     -
     - 160,883
     - 58.5%
   * - repair after the tree
     - +0.158
     - 0
     - +0.100
     -
     -
     - 161,848
     - 58.7%
   * - global route
     - +0.342
     - 0
     - +0.100
     - 0
     -
     - 162,134
     - 58.8%
   * - final, extracted
     - +0.164
     - 0
     - +0.004 (fast)
     -
     - 0
     - 162,153
     - 58.8%

Three causes decided the runs. First, scan_en left placement as a chain of 2,992 buffers 40 levels deep, because timing-driven placement cut its fanout seven loads at a time along the rows and repair took a plain tree apart again. The stitching stage now removes those buffers and builds a four-level tree with a fanout of at most 8, kept through repair. Second, the tree builder did not balance the two clocks, and ``aclk`` arrived 0.8 ns before ``clk``. Buffers at the ``aclk`` root now balance them, rebalanced on global-route estimates because placement prices the long ``clk`` tree 0.24 ns too slow. Third, the SRAM clock pins got no lead of their own, so each SRAM now takes a tap from a tree net below its gate, chosen until the measured lead is 0.20 to 0.29 ns on estimates.

.. code-block:: text

   clocks at slow, extracted: clk 15,604 pins insertion 2.028 ns skew 0.431 ns, aclk 304 pins 1.814 ns 0.014 ns
   worst setup: u_window.u_delay.read_data[29] -> u_window.lo_imag_shifted[16] +0.164 ns
   worst hold (fast): u_fft_a.u_stage3.buffer_write_data[24] -> u_fft_a.u_fb3.u_macro A_DIN[24] +0.004 ns

After the reset of ``dma_last`` (commit 9ed1987) the flow was run again from synthesis: 149,040 synthesized cells, 162,799 placed, setup +0.252 ns, fast-corner hold +0.053 ns, 0 router violations, insertion delay 2.02 ns and skew 0.44 ns over both clocks at the slow corner by the project's clock report. That report also shows the SRAM clock pins leading the mean register arrival by 0.185 to 0.290 ns at the slow corner, and by 0.091 to 0.129 ns at the fast corner.

On the outline proposed for RTL freeze, 2,910 by 1,940 um, the same flow gave 163,129 cells at 62.7% of the core, setup +0.164 ns, fast-corner hold +0.049 ns, no overflow and 0 router violations, and the floorplan check passed 33 of 33 rules with 61.5% after placement.

Not done in these runs: hold repair on extracted parasitics, protection diodes at the SRAM pins, and IR drop fed at the SoC's straps.
