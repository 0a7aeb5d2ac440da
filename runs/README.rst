Chios-OFDR runs
===============

Each row is a run of the flow at full size, on the commit given. Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and the specification's uncertainty. Before the clock tree, clocks are ideal and wires are estimated from placement, so those figures are estimates of what routing will give. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 8 8 8 8 8 10 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis
     - 0d894d5
     - synthesis
     - -0.92 (estimate)
     -
     -
     -
     -
     - 2.01
     - ``trial_synthesis.rst``
   * - first placement
     - 4b10745
     - detailed placement
     - 0.000 (+0.159)
     - 0.000
     - -0.574
     - 0
     - not routed
     - 2.29
     - ``first_placement.rst``
