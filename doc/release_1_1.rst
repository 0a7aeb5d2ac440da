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
     - New input ``snap_frame_skip``. New register ``numbers_wrapped``, cleared by the core reset and at each sweep start, set when a whole block (every fold real) of number 4,094 or 4,095 ends. A block is complete, and its frame pending, only if it is whole, within the limit (limit 0, or not wrapped and number below the limit) and past the skip (wrapped, or number at or above the skip).
   * - ``chios_ofdr``
     - Wires ``cfg_frame_skip`` from the slave to the sequencer and ``snap_frame_skip`` from the sequencer to both engines.

No register is removed, and every register of Release 1.0 keeps its name.

Netlist difference
------------------

The patched copy is synthesized with the 1.0 synthesis script and settings. Synthesis restructures logic well away from the change, so gate names and even unit cell counts differ between the two netlists; only register names match. The difference is therefore found by function, not by gate name:

1. The 26 registers that only the new netlist has are the new ones: 12 ``u_axi.cfg_frame_skip``, 12 ``u_sequencer.snap_frame_skip`` and the two ``numbers_wrapped``.
2. Their outputs are cut to free inputs of both netlists, and the equivalence checker compares the old synthesized netlist with the new one register by register. Each register input that differs is a changed point. On the trial synthesis these are 14: ``u_axi.s_axi_rdata[0]`` to ``[11]`` (the read multiplexer) and ``input_pending`` of each engine's result control (the complete-block rule). Every other point is proved equal.
3. The ECO copies into the 1.0 database the fan-in cone, in the new netlist, of each changed point and of every input of each new register, back to register outputs, ports, macro outputs and tie cells. A cone net whose structure (cell functions and inputs, buffers seen through, drive strength ignored) equals that of a net of the database is taken from the database instead of copied. Gates of the database that drove only the replaced inputs are then unloaded and are removed, repeatedly, down to registers and ports.

Counts from the trial synthesis (the stage reports the real ones, against the database; the sign-off goals bound them):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Planned
     - Bound in the ECO's sign-off goals
   * - Registers added (scan flip-flops)
     - 26
     - included in cells added
   * - Gates copied from the new netlist
     - about 400
     - included in cells added
   * - Cells added by the post-route repair, and fill and decap cells placed anew in the gaps that the new cells take
     - estimate 150 repair cells; fill by measurement
     - cells added at most the planned total plus 25%
   * - Logic cells removed as unloaded
     - about 190
     - cells removed at most the plan plus 25%
   * - Start cells moved
     - 0
     - cells_moved = 0
   * - Nets routed again
     - every net with a changed pin
     - at most the plan plus 25%

The margin of 25% covers the difference between the trial synthesis and the one in make, and the repair's buffers, which depend on the extracted wires. The real counts, with the bound that each one takes, are in the ECO's record (``runs/eco_frame_skip.rst``).

Placement, clock and scan
-------------------------

* **Placement.** Each new cell starts at the mean position of the pins that it joins, and cells joined only to new cells follow them in a few rounds. Legalization moves only new cells: every start cell is locked around it, and the stage stops if any start cell has moved. ``u_axi``'s new cells lie in the AXI unit's area at the north-west corner, the sequencer's near the sequencer, and each result control's in front of its engine's result buffer.
* **Clock.** A new flip-flop takes the clock net of the nearest start register that shares its clock in the new netlist: ``cfg_frame_skip`` those under the AXI unit's clock gate (``u_gate_axi``), ``snap_frame_skip`` those on the ungated ``clk`` of the sequencer, and each ``numbers_wrapped`` those under its engine's clock gate (``u_gate_fft_a``, ``u_gate_fft_b``). It so joins the clock tree at an existing leaf, with no new clock buffer. The leaf's load rises by one flip-flop's clock pin (at most two per leaf), which the stage's clock report and sign-off's clock figures judge.
* **Scan.** Each new flip-flop is the scan twin that the 1.0 flow uses (``sg13g2_sdfrbpq_1`` for a flip-flop with reset, the same with its reset tied high otherwise) and is spliced into the chain of its clock right after the nearest scan flip-flop of that clock: its scan input takes that flop's output, and the flop that followed takes the new one's output. Its scan enable is the net of that neighbour's. The AXI chain (chain 7) grows from 304 to 316 flip-flops, and the 14 ``clk`` flip-flops join the ``clk`` chains where they lie. The stage writes the new chain order, and the scan flush runs on it.

Timing, fill and GDS
--------------------

After the patch the stage routes only the nets with a changed pin (incremental global and detailed routing), extracts, runs the post-route repair of the 1.0 ECO stage at both corners (slew and capacitance, setup at the slow corner, hold at the fast one to the same 0.1 ns target), legalizes and routes the repair's changes, places fill and decaps back, and writes the database, DEF, netlist and GDS. It reports cells added, removed, resized and moved, nets routed again, and slack before and after, and stops when a start cell has moved.

Sign-off
--------

The ECO has its own sign-off configuration with the same locked limits, the patched copy's synthesized netlist as its synthesized netlist, the ECO's layout, and a frozen table whose start is the 1.0 final layout that the ECO opens, written by make from committed files. It keeps ports, pins, pin order, outline and placement. The removed logic cells and the fill cells of the gaps that the new cells take are listed as exceptions with their reason. The clock tree is left out of the frozen table, since the new flip-flops are new sinks.
