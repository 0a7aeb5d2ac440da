Post-route ECO
==============

The routed design of the frozen outline met hold at the fast corner by 0.049 ns in the flow and by 0.042 ns at sign-off (commit bf43403), beyond the 0.05 ns uncertainty. The worst ends were all SRAM data inputs, whose hold repair before routing had aimed at 0.1 ns. ``flow/eco.tcl`` is the stage that now follows detailed routing. It extracts the routed wires, repairs slew, capacitance and setup at the slow corner and hold at the fast corner, legalizes the new and resized cells with every other cell held in place, takes the wires off each net of a changed cell, and routes those nets again. It then extracts again, writes ``reports/eco.rpt`` and times the result in both modes (``reports/eco_func.rpt``, ``reports/eco_shift.rpt``). Fill and the final database, GDS and views come from its output.

The hold target of 0.1 ns (``eco_hold_margin`` in ``flow/settings.tcl``) restores the margin of the repair before routing. The sign-off had read 0.007 ns less than the flow on the same layout, so 0.1 ns in the flow leaves about 0.09 ns at sign-off.

The first trial of the stage added 789 buffers for 81 ends below the target and took fast hold to 0.129 ns, because hold repair by default also pads ends that meet the target narrowly. With repair limited to the ends that miss it, the stage added 73 buffers. The table is ``reports/eco.rpt`` of commit 589ff5f (flow extraction, both corners in one session):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - Setup slack, slow (ns)
     - +0.164
     - +0.164
   * - Setup slack, fast (ns)
     - +2.376
     - +2.376
   * - Hold slack, slow (ns)
     - +0.112
     - +0.210
   * - Hold slack, fast (ns)
     - +0.049
     - +0.101
   * - Ends below the hold target at the fast corner
     - 81
     - 0
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Cells added, resized, moved, removed
     -
     - 73, 13, 0, 0
   * - Nets routed again
     -
     - 169
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0

In shift mode the stage reads setup +26.725 ns and hold +0.211 ns at the slow corner, and setup +29.153 ns and hold +0.094 ns at the fast corner. The stage took 21 s with 8 threads, and its two mode reports 5 s.

A sign-off timing run (``--only timing``) on the layout after the ECO and before the decaps read setup +0.284 ns and hold +0.089 ns, against +0.285 ns and +0.042 ns before the ECO. Fill with decaps then took the final setup slack in the flow from +0.164 to +0.155 ns, since the decaps' Metal1 adds coupling to the routed wires. The whole sign-off of the final layout is in the clean rebuild record.

Not done: the stage does not repair antennas, since it found none, and it reads one extraction for both corners, as the rest of the flow does.
