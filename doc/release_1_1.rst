Release 1.1: frame skip
=======================

Release 1.1 adds the ``FRAME_SKIP`` register, which makes the block pass over the first frames of each sweep, where the laser's tuning rate has not settled. It is made as a functional ECO on the Release 1.0 layout. The RTL, the reference model, the bench and the 1.0 flow stay as they are, so that make still rebuilds the 1.0 database byte for byte. The change stands as patches in ``eco/``, which make applies to a copy in the build folder; the ECO's synthesis, bench and sign-off read that copy.

The function is defined in the specification (sections Sweep sequencing, Frames, and Result buffers under Frame limit and frame skip) and the register in the interface document (Register map). This document is the implementation plan.

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``u_axi``
     - New register ``cfg_frame_skip[11:0]`` at word address 0x00A (byte offset 0x028), reset to 0 by ``aresetn``, written by byte lane like ``FRAME_LIMIT``, and read back as bits 11:0 of that address.
   * - ``u_sequencer``
     - New snapshot ``snap_frame_skip[11:0]``, loaded from ``cfg_frame_skip`` on the same condition as ``snap_step`` and ``snap_frame_limit`` (the pulse taken). No reset, like the other snapshot registers.
   * - ``u_fft_a``, ``u_fft_b`` (``u_result_control``)
     - New input ``snap_frame_skip``. New register ``numbers_wrapped``, cleared by the core reset and at the taken pulse (the core's sweep start, whose cycle the engine's clock gate enables), and set when a whole block (each of its 512 folds with both segments from the sweep and no flush sample) of number 4,094 or 4,095 ends; the blocks before frame 0 are never whole. A block is complete, and its frame pending, only if it is whole, within the limit (limit 0, or not wrapped and number below the limit) and past the skip (wrapped, or number at or above the skip), judged with the flag's value before the block's end.
   * - ``chios_ofdr``
     - Wires ``cfg_frame_skip`` from the slave to the sequencer and ``snap_frame_skip`` from the sequencer to both engines.

No register is removed, and every register of Release 1.0 keeps its name.

Netlist difference
------------------

The patched copy is synthesized with the 1.0 synthesis script and settings. Synthesis restructures logic well away from the change, so gate names and even unit cell counts differ between the two netlists; only register names match. The difference is therefore found by function, not by gate name:

1. The 26 registers that only the new netlist has are the new ones: 12 ``u_axi.cfg_frame_skip``, 12 ``u_sequencer.snap_frame_skip`` and the two ``numbers_wrapped``.
2. Their outputs are cut to free inputs of both netlists, and the equivalence checker compares the old synthesized netlist with the new one register by register. Each register input that differs is a changed point. On the trial synthesis these are 14: ``u_axi.s_axi_rdata[0]`` to ``[11]`` (the read multiplexer) and ``input_pending`` of each engine's result control (the complete-block rule). Every other point is proved equal. The checker may stop once it has found some differences and leave the other points undecided. The flip-flops found to differ are then taken out of both netlists, each output driven by a buffer from a new free input of both, and the job runs again on the points left, until a round ends with every point decided (at most eight rounds). The changed points are the union of the rounds, in the order of the registers in the new netlist.
3. The ECO copies into the 1.0 database the fan-in cone, in the new netlist, of each changed point and of every input of each new register but its clock, back to register outputs, ports, macro outputs and tie cells. A cone net whose structure (cell functions and inputs, buffers and delay cells seen through, drive strength ignored) equals that of a net of the database is taken from the database instead of copied. Gates of the database that drove only the replaced inputs are then unloaded and are removed, repeatedly, down to registers and ports.
4. Load isolation: each database net that new cells read is taken, among the nets of equal structure (the net and its buffer tree), from the one whose driver lies nearest the new loads of each unit. Where that driver is over 100 um from them, they reach it through one new buffer beside it, so that a start cell gains at most one load for each unit, and the long new net is the repair's to size and buffer. A trial without isolation left the engines' new comparators on a start register's output, which the repair may not resize, at -1.0 ns.

The difference job compares every register input, every macro input pin (2,976) and every output port (119). The new registers are synthesized as flip-flops with their load enable in the data path, clocked by the AXI unit's gate (``cfg_frame_skip``), by ``clk`` (``snap_frame_skip``) and by each engine's gate (``numbers_wrapped``); no new clock gate is inferred, and the patch generator stops if a new register's clock is not shared by a start register.

Counts of the trial ECO at the commit of this plan (the stage reports the real ones; the ECO's sign-off goals bound them):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Planned
     - Bound in the ECO's sign-off goals
   * - Registers added (scan flip-flops)
     - 26
     - included in cells added
   * - Gates copied from the new netlist, and tie cells
     - 382 and 12
     - included in cells added
   * - Isolation buffers
     - 248
     - included in cells added
   * - Cells added by the post-route repair
     - 29
     - included in cells added
   * - Cells added in all
     - 697
     - at most 870 (plus 25%)
   * - Logic cells removed as unloaded
     - 179
     - at most 225, and each named in the frozen table's except list
   * - Start cells moved or resized
     - 0
     - 0
   * - Nets routed again, as sign-off counts them
     - 1,409
     - at most 1,760

Fill and decap cells are not counted: the stage takes them all out and places them again, and only the gaps that the new cells take change (1,402 fill and decap cells removed and 939 placed in the trial). The margin of 25% covers a different synthesis of the copy and the repair's buffers, which depend on the extracted wires.

Placement, clock and scan
-------------------------

* **Placement.** Each new flip-flop starts beside the start register whose clock leaf it takes. Each copied gate starts beside the register whose input cone it first serves, so that a cone stays together and only its leaf nets run far, and each isolation buffer beside the driver that it isolates. Legalization moves only new cells: every start cell is locked around it, and the stage stops if any start cell has moved.
* **Clock.** A new flip-flop takes the clock leaf of the nearest start register that shares its clock in the new netlist, among leaves with fewer than 8 sinks (the library's fanout limit) and at most two new ones: ``cfg_frame_skip`` leaves under the AXI unit's gate (``u_gate_axi``), ``snap_frame_skip`` leaves of ``clk`` near the sequencer, and each ``numbers_wrapped`` a leaf under its engine's gate (``u_gate_fft_a``, ``u_gate_fft_b``). It so joins the clock tree with no new clock buffer; the stage's clock report and sign-off's clock figures judge the leaves.
* **Scan.** Each new flip-flop is the scan twin that the 1.0 flow uses (``sg13g2_sdfrbpq_1``; the reset pin of the snapshot flip-flops is tied high, as synthesis ties it) and is spliced into a chain of its clock right after the nearest scan flip-flop of that chain, never after a reset synchronizer's first stage: its scan input takes that flop's output, and the flop that followed takes the new one's output. Its scan enable is that neighbour's net. The 12 AXI flip-flops join the single ``aclk`` chain (chain 7, 304 to 316 flip-flops), and the 14 ``clk`` flip-flops are spread two to a chain over chains 0 to 6 (2,227 to 2,229). The stage writes the new chain order, and the scan flush runs on it.

Timing, fill and GDS
--------------------

After the patch the stage routes only the nets with a changed pin (incremental global and detailed routing), extracts, runs the post-route repair of the 1.0 ECO stage at both corners (slew and capacitance, setup at the slow corner, hold at the fast one to the same 0.1 ns target) with every start cell held out of it, so that none is resized or moved, legalizes and routes the repair's changes, places fill and decaps back, and writes the database, DEF, netlist and GDS. It reports cells added, removed, resized and moved, nets routed again, and slack before and after, and stops when a start cell has moved.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits, the patched copy's synthesized netlist as its synthesized netlist, the ECO's layout, and a frozen table whose start is the 1.0 final layout that the ECO opens, written by make from committed files. It keeps ports, pins, pin order, outline and placement. The removed logic cells are listed as exceptions with their reason, and the ECO's gate checks that the list equals the patch's. The clock tree is left out of the frozen table, since the new flip-flops are new sinks.
