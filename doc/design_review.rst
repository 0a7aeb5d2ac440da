Chios-OFDR design review
========================

The plan was reviewed before design work, apart from its writing and from the requirements and the plan alone. Each worked concrete cases through it. A second reading of the plan and the requirements later gave the cases D1 to D5, and the testbench found D6. The table keeps every fault that was shown with a failing case, the fix that the specification now contains, and the test that covers it. Tests are named by their testbench run (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With frames leaving whole, each single-port result buffer is read while its engine writes a pair every second cycle. At one strobe per cycle both frames need 1,024 cycles of each 512-cycle period, so half the frames are lost.
     - Each result buffer is written on one cycle parity and read on the other. The readout alternates beats between the two engines' frames, tags each beat with ``dma_frame`` and reads each frame in its write order. The memory list is fixed by the requirements, so no macro was added.
     - ``sustained``: no frame lost and ``samples_per_frame`` exactly 256. ``backpressure``: a frame is dropped only whole, and counted.
   * - R2
     - high
     - Everything after the timing unit advances only on a strobe, and strobes stop when ``sweep_active`` falls. The last complete frames stay inside the engines and leave, stale, in the next sweep.
     - A drain of 512 flush samples of value zero after each sweep, frames that contain a flush sample suppressed, and each engine's output discarded until the first frame of the new sweep.
     - ``sweeps``: every complete frame delivered, bit-exact, none carried into the next sweep, and a sweep of fewer than 1,024 strobes delivers nothing.
   * - R3
     - high
     - The window memories hang below a gate that only sweep sequencing enables, yet they are loaded only between sweeps, so every write is lost. The result buffers lose their clock once the engine drains while frames are still unread.
     - Each gate is enabled by every user of what it clocks, a cycle early: a window access for the window memories, an unread frame for the result buffers and the readout.
     - ``window``: load and read-back between sweeps with gating active, and a sweep end with ``dma_ready`` low for over 1,000 cycles, after which every frame is delivered.
   * - R4
     - high
     - With ``dma_ready`` registered, a beat is lost when ready falls and repeated when it rises. ``s_axi_rready`` and ``s_axi_bready`` would give an extra response.
     - The ready inputs drive the load enables of their channel's output registers directly.
     - ``backpressure``: ``dma_ready``, ``s_axi_rready`` and ``s_axi_bready`` random in every cycle, with beat counts per frame and the protocol assertions of every run.
   * - R5
     - high
     - An increment above the step gives two crossings a cycle and a fraction of 4096. A negative first increment wraps the sum and strobes every cycle. A step of zero strobes every cycle.
     - The increment is clamped to 0 to ``STEP`` - 1 with sticky flags, the fraction saturates at 4095, no sweep starts without ``CTRL.ENABLE``, a ``sweep_sync`` with a zero step is ignored, and the tracking pipeline is primed at the start.
     - ``clamps``: an increment above the step, a negative increment, a zero step and ``sweep_sync`` before the enable bit, with the flags and the model's strobes.
   * - R6
     - medium
     - A snapshot taken at ``sweep_sync`` reaches the tracking loop after it should already be locked, so the first sweep after a change of offsets or loop gains resamples off the equal-frequency points.
     - The tracking fields are taken when the sweep starts, the step and frame limit at ``sweep_sync``, which must follow by at least the loop's settling time.
     - ``sweeps``: a configuration change between two sweeps, and the second sweep matches the model from its first strobe.
   * - R7
     - high
     - Strobes per delivered frame over a whole run always exceed 256 because of the fill latency, so the throughput goal could never pass.
     - The figure is the steady-state interval between the first and the last delivered frame, over the frame count less one.
     - ``sustained`` prints ``FIGURE samples_per_frame``, which the specification bounds at 256.
   * - R8
     - medium
     - The north and south rows of feedback buffers (2,310 um with their spacing) fit the planned 3,000 um width only if the core is wide enough. At 2.3 mm2 of cells the core is 2,841 um wide and the row overruns it.
     - The rows start near x of 250 um, and the floorplan script computes the positions from the queried core and stops if a row does not fit.
     - The floorplan rule check in CI (macros inside the core, orientation, halos).
   * - D1
     - high
     - Under a long back-pressure, an engine fills the other half of its buffer and then writes over a frame of which 100 beats have already left. Dropping that frame whole sends a truncated frame without ``dma_last``. Going on sends the new frame's bins under the old number.
     - The incoming frame is dropped instead. Before each word write the engine checks the word it would overwrite, and if that word belongs to a complete frame not yet read, the new frame stops, is counted, and its slot is used for the engine's next frame.
     - ``backpressure``: ``dma_ready`` low for over a frame period in mid-frame. Every frame that begins to leave is complete and bit-exact, and drops plus delivered frames equal the complete frames.
   * - D2
     - high
     - ``aresetn`` alone falls just before a ``clk`` edge during a sweep. An asynchronously asserted reset clears the enable bit between edges, so core registers and the step snapshot can see mixed values. ``rst_n`` alone can likewise clear the coefficient memories' address registers at a macro clock edge.
     - Both resets are asserted and released through the domain's two-stage synchronizer, so every register, SRAM pin and the other domain see the change at a clock edge. The specification gives each reset's minimum length to cover the synchronizer and the core-access handshake.
     - ``resets``: each reset alone in mid-traffic and in each cycle of a core access, with the other domain's behaviour checked, and the random-start run.
   * - D3
     - high
     - The increment of the sample that arrives with ``sweep_sync`` reaches the accumulator about 16 cycles later, and the accumulator keeps its old remainder. With a remainder of 0x70000000 and a new step of 0x10000000, seven false strobes follow.
     - ``sweep_sync`` and ``sweep_active`` travel down the tracking pipeline with their samples, and the accumulator is set to zero at the sample that came with ``sweep_sync``.
     - ``sweeps``: a sweep after one that left a large remainder, with a smaller step, matches the model strobe by strobe.
   * - D4
     - medium
     - ``sweep_active`` falls just after the last sample of a frame. The drain still needs the coefficient memories, but a window write is allowed because no sweep runs, and a new ``sweep_sync`` soon after invalidates the engine's unfinished frame.
     - The sweep stays busy until its drain and readout end. Window accesses get SLVERR until then, and a rise of ``sweep_active`` while busy is ignored and flagged.
     - ``window``: window accesses during the drain get SLVERR. ``sweeps``: a rise during the drain is ignored and sets ``STATUS.OVERLAP``.
   * - D5
     - medium
     - ``rst_n`` alone is pulsed while ``sweep_active`` is high. The input register leaves reset at 0 and then samples 1, which looks like a rise, and the sweep starts with an unsettled loop.
     - The ``sweep_active`` input register and its previous value reset to 1, so a sweep starts only after a low level has been sampled.
     - ``resets``: ``rst_n`` ending while ``sweep_active`` is high gives no sweep until the next real rise.
   * - D6
     - low
     - ``rst_n`` falls while a window write is under way. The core writes the word, then its reset clears the handshake before the ``aclk`` domain sees the acknowledge, so the slave answers SLVERR for a write that took effect.
     - The specification states the outcome: an access under way when ``rst_n`` takes effect gets SLVERR, and the word then holds its old or its new value.
     - ``resets``: ``rst_n`` in each cycle of a window write and read, with the response and the word checked.

Release 1.1: frame skip
-----------------------

The Release 1.1 plan (the specification's text marked Release 1.1, the register map and the ECO plan in the Release 1.1 document) was reviewed before the patch, apart from its writing and from the requirements and that plan alone. The review worked concrete cases through it and reported eleven faults, each with its failing case. Where a finding rests on a reading of the plan that the RTL does not take, the row says so and gives the text that now removes the ambiguity. ``unit result_control`` is the unit bench of both engines' result control in the patched copy, which runs sweeps of over 4,096 frames; ``skip`` is the twelfth run of the top-level bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A sweep of 1,050,000 strobes sets the wrap flag of both engines; the next sweep, with K = 8 and L = 16, clears it "at the sweep start" (sample a), when the engine's clock gate is off, so the flag stays set and nothing is delivered.
     - The flag clears at the taken pulse (the core's sweep start, which also clears the engines' slots), and the engine's gate enable includes that pulse, so the clear always gets its edge. The plan now names the pulse, not sample a.
     - ``unit result_control``: long sweeps followed by short ones with K and L set (the unit bench clocks the engine directly, so the gate's part rests on its enable, which equivalence carries unchanged from 1.0).
   * - E2
     - high
     - The blocks before frame 0 carry the numbers 4,094 (engine A) and 4,095 (engine B); if they count as whole, the flag is set in every sweep of 768 strobes or more, and K = 2, L = 10 delivers nothing.
     - A whole block is one whose 512 folds each have both segments from the sweep and no flush sample; the pre-frame blocks never are. The specification now says so and names their numbers (4,094; 4,093 and 4,095).
     - ``unit result_control``: pre-frame blocks at each sweep start; ``skip``: K = 2 and K = 1 with L = 4 deliver frames K on.
   * - E3
     - high
     - If synthesis gives the new load-enabled registers inferred clock gates, the plan's clock step either copies new clock-tree cells or puts ``snap_frame_skip`` on the free-running clock, which lets a write change the sweep in progress.
     - The project's synthesis keeps load enables in the data path for these registers: in the patched netlist ``cfg_frame_skip`` is clocked by the AXI unit's gate and ``snap_frame_skip`` by ``clk``, each with its hold multiplexer in its D cone, which the ECO copies. The patch generator stops if a new register's clock is not shared by a start register.
     - ``skip``: a write 300 samples after the pulse reads back at once and does not apply; equivalence of the ECO'd netlist with the patched RTL.
   * - E4
     - medium
     - The 12 ``snap_frame_skip`` flip-flops start side by side, so "the nearest register's leaf" gives one leaf up to 12 new sinks, past the fanout limit of 8, and all 12 join one ``clk`` chain.
     - A new flip-flop takes the nearest leaf that has fewer than 8 sinks and at most two new ones, and starts beside that leaf's register; the new ``clk`` flip-flops are spread evenly over the seven ``clk`` chains (two each). The shift mode's hold is timed by the ECO stage and by sign-off.
     - The ECO stage's clock report and sign-off's clock and electrical checks; the scan flush on the new chain lengths.
   * - E5
     - medium
     - A ``FRAME_SKIP`` write whose handshake completes at the edge that captures sample s reads as applying under one sentence and as not applying under another.
     - The specification now states it by edges: a write completing at edge E (which captures sample s) or earlier applies; at E + 1 or later it applies from the next sweep.
     - ``skip``: writes 200 samples before and 300 after the pulse. The exact edges are not run (listed as unchecked).
   * - E6
     - low
     - With L = 4,095 the block that sets the wrap flag (frame 4,094) could be judged with the flag's new value and be lost.
     - The block that sets the flag is judged by its 12-bit number, with the flag's old value; the specification says so.
     - ``unit result_control``: L = 4,095 and K = 4,095 across the wrap.
   * - E7
     - low
     - "Quiet for four cycles after the drain" can be counted from the last flush sample or from the emptied FFT pipelines, and a window write in between is answered differently.
     - The skip does not change when BUSY falls; the specification now refers to the unchanged rule of sweep sequencing (the units after the start quiet for four cycles), under which the engines' pipelines count.
     - ``skip``: with K = L = 3, BUSY falls no later than with K = 3 alone.
   * - E8
     - low
     - The ECO plan placed ``u_axi``'s new cells in the north-west corner, away from the AXI unit's logic.
     - The sentence is gone: each copied gate starts beside the register whose cone it serves.
     - The ECO stage's report (no start cell moved; setup and hold met).
   * - E9
     - low
     - With L = 10 and K = 4 the register map called ``FRAME_LIMIT`` the number of frames delivered (10), while 6 are delivered.
     - ``FRAME_LIMIT`` is now the first frame number that is not delivered.
     - ``skip``: K = 1 with L = 4 delivers frames 1 to 3.
   * - E10
     - low
     - In a build with one FFT engine, an odd skip names a first frame that does not exist.
     - Release 1.1 is specified for the block's two engines. The single-engine derivative, which carries Release 1.1, now states the case: only even frames exist, so an odd K delivers frame K + 1 first.
     - The derivative's ``skip`` run (odd and even K, K at or above L).
   * - E11
     - low
     - The plan's bounds on cells added and nets routed were not numbers, resized cells were not covered by the frozen table, and the difference compared only register inputs.
     - The sign-off goals now give numbers (the plan plus 25%), the stage holds every start cell out of the repair so that none is resized (goal ``cells_resized`` at 0), and the difference job compares every register input, macro input pin and output port (2,976 macro pins and 119 outputs).
     - The ECO's sign-off (frozen and goals); the difference job's report.

Single-engine derivative
------------------------

The derivative's plan (the specification's section Single-engine derivative with its notes in other sections, and the matching section of the interface document) was reviewed before its bench was written and its outline fixed, apart from its writing and from the requirements and that plan alone. The review worked frame numbers, skips and limits at each boundary, short sweeps, drops, the drain, the outline's arithmetic, the macro rows, the clock lead and the cell count through it, and reported seven faults. The held-back checker of the derivative's bench later found S8. The frame table, the frame count formula, the snapshot rule, the macro and row arithmetic and the counts of gates, SRAM clock pins and scan flip-flops held. Runs named here are those of the derivative's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A sweep of 1,024 strobes: the gate table assigned the result buffers and the window memories to no gate. Read as hanging under engine A's gate, which turns off once frame 0 is written, the result buffer cannot be read and BUSY never falls; the window memories would see no clock for a load between sweeps.
     - The gate table now names the gate of every macro and its whole enable: the window unit's gate, with its delay line and coefficient memories, stays on while a window access is pending, and each engine's gate, with its feedback buffers and result buffer, stays on while one of its frames waits to be read. The RTL has these enables.
     - ``sustained`` and ``sweeps`` (every frame read out and checked), ``window`` (loads and reads between sweeps); sign-off's gatesim runs them on both netlists.
   * - S2
     - medium
     - The 3:2 die of 2,373 by 1,582 um with 20 um margins leaves a core of about 3.60 mm2, so (1.604 + 0.643) / 3.60 is 62.5%, not 62%.
     - The Floorplan text gives the core snapped to whole rows (2,332.3 by 1,534.7 um, 3.579 mm2) and the measured 62.8%, 0.8 points over the target as the block is 0.7 over it, and keeps the die at 3:2.
     - The flow's area report of the derived outline and the floorplan rules (61.6% placed, at most 70%).
   * - S3
     - medium
     - ``dma_ready`` low for 300 cycles in mid-sweep drops nothing but leaves the readout about 284 cycles behind, which it does not make up; BUSY then falls about 284 cycles late, and a sweep rising 1,280 cycles after the fall is ignored and flagged.
     - The sweep rule now holds only with ``dma_ready`` high through the sweep and its drain; after back-pressure you wait for ``STATUS.BUSY`` to fall. This holds for the block as well.
     - ``backpressure`` (both runs): a sweep with a 2,500-cycle stall and two with stalls of 128 cycles in every 1,024, each next sweep started once BUSY has fallen.
   * - S4
     - medium
     - Registers at 2.10 to 2.50 ns with SRAM pins 0.3 ns ahead of the earliest register give 0.70 ns of skew, over the 0.6 ns limit; the plan did not say what the lead is measured from.
     - The lead is measured from the mean arrival of the clock's registers, and the specification states that the registers of both clocks may spread about 0.3 ns around that mean within the skew limit.
     - The clock report on the routed derivative (skew 0.482 ns at the slow corner over 10,172 register and 10 SRAM clock pins, leads 0.20 to 0.29 ns).
   * - S5
     - medium
     - With K = 2 and L = 5 the interface promised frames 2, 3 and 4, where the derivative delivers 2 and 4; K = 3 with L = 4 promised frame 3, where it delivers none; K = 4,095 named ``dma_frame`` 4,096.
     - The register text now gives the first frame modulo 4,096 and the derivative's even frames, with an odd K delivering K + 1 first and K = 3, L = 4 delivering nothing; the specification's frame-limit paragraph says the same.
     - ``skip``: odd and even K, K at or above L.
   * - S6
     - low
     - A sweep of 1,024 to 1,279 strobes gives frame 0 alone on both products, so the frame count cannot tell them apart there.
     - The specification names the sweep that can: at least 1,280 strobes with K = 0 and L = 0 or at least 2.
     - None needed: no check depends on it, and software takes the engine count from the SoC's description.
   * - S7
     - low
     - Neither document named the derivative's cell bound.
     - The Sizing section gives the locked bound of 147,000 cells and the margin of the measured 103,558.
     - Sign-off's size check on the derivative.
   * - S8
     - low
     - Both ``backpressure`` runs held back 9 beats with ``dma_ready`` low, 8 in the readout's queue and 1 offered on the port, where the specification allowed at most eight.
     - The specification's sentence was the inexact part. It says that at most eight beats are queued behind the one offered on the port and, since the readout goes on reading while they leave, that up to thirteen leave in consecutive cycles after a stall. The readout (eight credits and an output register) is unchanged in Releases 1.0, 1.1 and 1.2. The DMA paces the port with ``dma_ready``, so the count asks nothing of the SoC's design, and the interface document states none.
     - The held-back checker of ``make single-bench``, which limits the queue to 8 and the queue with the port to 9, and its bad inputs in ``make single-units-bad`` (queue and credits of 16, and nine credits).

Release 1.3 power recovery
--------------------------

The change's plan (the specification's section Release 1.3 power recovery and the estimate record, runs, Release 1.3 estimated saving of each change) was reviewed apart from its writing, from the requirements, the specification and the plan alone, not the RTL. The cases were then checked against the design. Rows P1 to P10 keep each fault that the review showed, with its case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The plan left the shift count without a reset. The review took a count that steps through its unused codes, so that the beat delay's line of 20 words, starting at 20, would drop 12 samples at the first sweep after power-up. In the RTL the count returns to 0 from any unused code on the first shift, so only one write is lost, once; but that rests on the wrap's form, which the plan did not state.
     - The shift count of every line is reset by the core reset (asynchronous, as the block's control state); the words and the head are not. The beat delay takes the core reset for it. After a core reset the words written before it are read back in another order than a shift register gives, until overwritten; the beat delay's taps hold only samples after the reset from the 25th edge on, as before, and the FFT lines' stale words reach only the folds that every sweep discards (strobes 0 to 511 for engine A and 0 to 767 for engine B).
     - Unit benches: the beat delay against Release 1.1 from the 25th edge after each reset and against a model of the line with a reset count on every cycle, with random starts on unused codes; the planted fault ``count_no_reset`` fails it. The testbench's ``resets`` runs (one from a random start) and ``restarts`` on the Release 1.3 copy.
   * - P2
     - medium
     - An unreset count is unknown in four-state simulation and stays unknown, so every word clock, the head and all FFT data stay unknown; the project's reset check, which watches the outputs for 400 cycles without a sweep, would not show it, while a shift register flushes unknown content in D shifts.
     - The count's reset of P1.
     - The four-state unit run (``make release-1-3-units``, ``four_state``): both line lengths from an unknown start give known outputs after the reset and D shifts; the planted fault ``count_no_reset`` fails it.
   * - P3
     - medium
     - Each word gate with its buffers (fanout 8 on 28 or 32 registers) puts the word registers about one cell stage later than the rest of the tree; unbalanced, 0.3 ns of SRAM lead and 0.3 ns of lateness reach the 0.6 ns skew limit, and balanced, every sink's insertion delay grows.
     - The tree builder balances the word branches with the others; insertion delay, skew and the SRAM lead are reported over every register clock pin, the word registers included, and the leaf clustering was chosen on the Release 1.3 placement with these figures (runs, Release 1.3 clock tree trade).
     - The flow's clock report and sign-off's clocks check on the Release 1.3 layout (see the release record).
   * - P4
     - low
     - Full-load power falls by about 30 mW and idle power does not, so the idle ratio rises; the plan did not recheck it against the 15% limit.
     - None needed in the design: Release 1.1's idle ratio was 2.13%, so the ratio stays far under the limit; it is measured again on the Release 1.3 run.
     - ``make idle-power`` after the Release 1.3 sign-off (the release record).
   * - P5
     - medium
     - The plan's change a (31 mW) does not follow from its own per-stage figures (14.6 mW an engine, 29.3 mW), and its margin of about 10 mW rested on the two rows marked rough.
     - The first Release 1.3 layout drew 240.01 mW in sign-off's power check, 28.8 mW below Release 1.1, on the target's edge. The breakdown of that layout found the causes in P7, and the second version of the lines removes them.
     - Sign-off's ``power_mw`` and the goal of 240 mW in the Release 1.3 configuration; the closure record (runs, Release 1.3 closure).
   * - P6
     - low
     - The specification says that synthesis infers clock gates for enabled registers, so the keep-or-shift multiplexers that the plan counted as saved (4.4 mW) might not exist.
     - Checked on the Release 1.1 netlist: the line registers were mapped as enabled flip-flops with a multiplexer each, not gated, so the multiplexers existed and are removed.
     - The sub-unit breakdown of Release 1.1 (Power and slack by unit).
   * - P7
     - high
     - The plan left out three costs: an idle word register's data input follows the shared write data (assumed 0.5 uW, measured 2.2 uW a register on the first layout: a gated clock rests low, so the master latch is open), the read multiplexer's select nets toggle on every shift (bit 0 of a binary count drives about 480 select pins in stage 4), and the write data reaches every word of the line.
     - The words are visited in the Gray order of the count, so the read select changes one bit a shift, and the write data reaches each group of eight words through an AND with the group's select, which changes once every eight shifts, so idle words outside the active group see no data toggles.
     - Sign-off's power check on the second layout (closure record); the planted fault ``group_select_off`` in the unit benches checks the groups' order.
   * - P8
     - low
     - About 4,400 sinks were counted as leaving the always-running tree, where only the gated words leave: 2 x 1,664 + 560 = 3,888 registers; the head registers, counts and 132 gate clock pins stay.
     - The closure record takes the measured clock network power, not the estimate.
     - Sign-off's power by class on the Release 1.3 layout.
   * - P9
     - medium
     - The new units take the place of the copy's files of the same path; had a Release 1.1 patch changed one of them, its change would be lost without a word, and frame skip could quietly return to Release 1.0 behaviour.
     - make stops building the copy if a patch of the copy changed a file that ``release_1_3/rtl`` replaces. The Release 1.1 patches change none of them.
     - ``make release-1-3-source``; the testbench's ``skip`` run on the Release 1.3 copy (odd and even skip, skip at or above the limit).
   * - P10
     - low
     - Small errors of the plan: the read multiplexer count is in two-input equivalents (1,792 inputs), 21.86 mW over 15,934 sinks is 1.37 uW, the pooled line register figure is 8.5 uW, and the words-to-head path is 3 to 4 ns with the select fanout, not 1 ns.
     - The closure record uses measured figures; the path is timed in the layout's reports.
     - The Release 1.3 flow and sign-off timing.

Release 1.4 spare cells and port buffers
----------------------------------------

The plan for Release 1.4 (the specification's subsections Spare cells, Port buffers at the pins and Metal-only change, in its first form) was reviewed apart from its writing, from the requirements and the specification alone, not the flow or the layout. The cases were then worked against the flow and the first Release 1.4 layouts. Rows SP1 to SP14 keep each fault or risk that the review showed, with its case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP1
     - medium
     - The spare flip-flops on the ungated root cost more than their clock pins: the tree builder clusters them into leaves of their own or with the root's few other sinks, so leaf buffers and wire are added, and they toggle at idle as at full load. The plan's 1 mW did not follow from its own 3 to 4 uW per pin (0.5 to 0.6 mW for 150).
     - The plan gives the pins' share from Liberty and takes the whole cost from sign-off's power check on the routed layout, full load and idle. Measured against a layout without the spare flip-flops, the cost is 3.4 mW and 0.23 ns of insertion delay, more than the review's estimate too, because the root's tree reaches every island; the plan was kept for this release, and the record names two ways to take the cost back.
     - Sign-off's ``power_mw`` against Release 1.3's and against the layout without spare flip-flops (runs, Release 1.4 closure), and ``make idle-power`` on the Release 1.4 release run.
   * - SP2
     - medium
     - A spare flip-flop clocked by the ungated root cannot stand in for a register of a gated unit by metal, since moving its clock pin to a gated leaf is a clock change.
     - A fix that adds a state bit to a gated unit keeps its spare on the ungated clock and holds its value with a spare MUX2 on the unit's enable. The islands' clock follows the AXI4-Lite slave's region only, where every register is on ``aclk``.
     - The plan (Spare flip-flops); the stage refuses a change on a clock net.
   * - SP3
     - high
     - Nothing kept the scan stitcher off the spare scan flip-flops, which would have joined the chains; a spare in a chain with ``RESET_B`` held low is stuck at 0 and stops every later bit.
     - The stitcher leaves out every cell of the spare prefix, so the chains keep Release 1.3's flip-flops. A fix that scans a used spare reconnects ``SCD``, ``SCE`` and ``RESET_B`` by metal.
     - The scan flush of the Release 1.4 routed netlist (``make release-1-4-checks``) and the chain lengths in the scan stitch log against Release 1.3's.
   * - SP4
     - low
     - The plan said a spare's state is 0 from the first evaluation; an edge-triggered model of the flip-flop sees no edge on a constant ``RESET_B``, so a spare started at 1 holds 1 until its clock's first edge. Its outputs are open, so nothing reads it.
     - The plan says 0 from the clock's first edge at the latest.
     - Sign-off's gate-level runs from random starts and all ones, and the four-state reset check (``make release-1-4-checks``).
   * - SP5
     - medium
     - The equivalence and structure checks were not planned for 166 unmatched registers, 2,324 open outputs and 581 tie nets.
     - The project's equivalence proves the synthesized netlist against the routed one with the spares in it; sign-off's equiv, rtl and structure checks run on the Release 1.4 layout. The spare check counts the open outputs and tie nets and fails a spare output on a net.
     - ``make release-1-4-checks``, sign-off's whole run, ``make release-1-4-ports`` and ``release-1-4-ports-bad``.
   * - SP6
     - medium
     - A tenth of the Release 1.1 change needs a221oi and nand4, which the island lacks, about 12 a22oi and 18 inverters, and more drive and delay cells than one island carries.
     - The island carries two delay cells and two antenna diodes; the plan states that a fix of that size takes the islands of its unit's region (4 to 16 on the 150 um grid) and builds a221oi and nand4 from the island's gates.
     - The trial of the stage (runs, Release 1.4 metal-only change trial) for a one-gate change; a larger change is untried.
   * - SP7
     - medium
     - Mapping to the nearest spare was undefined for new nets and depended on order; rerouting a touched high-fanout or clock net moves many loads; an emptied tie net keeps a driver without loads.
     - Gates map in the change file's order, each nearest to the centre of the pins on the existing nets it joins, and a gate on new nets alone is refused. A clock net is refused. A tie net left without loads is removed. A touched net is routed again whole, which leaves its loads where they stand and changes only metal.
     - ``flow/metal_eco.tcl`` and its trial.
   * - SP8
     - medium
     - A spare buffer near the load leaves a long new wire on its own gate, so it does not cure an antenna fault; the plan's follow-up omitted DRC and the antenna check.
     - Each island carries two antenna diodes that a change joins by metal; the router climbs layers near the gate. The trial runs sign-off's routing, antenna, LVS and timing checks.
     - The trial record (runs, Release 1.4 metal-only change trial).
   * - SP9
     - low
     - "Every layer below Metal1" leaves the top metals to change unseen, and GDS layers have no order.
     - The check compares every layer that is not a metal or via layer (Activ, GatPoly, Cont, pSD, NWell and the markers in the layout) cell by cell, and all instances in the DEFs; the stage routes only on Metal2 to Metal5, so the top metals change only with the supply grid, which the stage leaves alone. From Release 1.4.1 the instances are judged by sign-off's frozen table, and the check compares the GDS alone and lists the layers that differ.
     - ``make release-1-4-base-layers`` and ``release-1-4-base-layers-bad`` (a moved cell and an Activ shape in the GDS, a missing and an unreadable GDS fail, a Metal2 shape passes and is listed).
   * - SP10
     - medium
     - A bound of 25 um from the pin leaves 5 um of core, too little where 12 pins lie within 10 um, and ``clk`` and ``rst_n`` have no row nearer than the north macros' halos allow.
     - The bound is 20 um beyond the row nearest the pin; ``clk`` and ``rst_n`` stand at the nearest row, 132 um below their pins.
     - ``make release-1-4-ports``, which fails a port buffer moved 100 um (``release-1-4-ports-bad``).
   * - SP11
     - medium
     - Scan ports have no load before stitching, a don't-touch port net would block the stitcher, and the functional constraints leave scan paths to no hold repair.
     - The port buffers are placed after stitching, in the timing repair stage. Each scan input gets a delay cell after its buffer: without it ``scan_in[1]`` missed hold at the fast corner in shift mode by 0.027 ns on the first Release 1.4 layout.
     - The flow's shift-mode report and sign-off's slack check in shift mode.
   * - SP12
     - low
     - Spares change the tree's partition, and the SRAM lead window is 0.1 ns wide; the leaf clustering was chosen without spares.
     - The level keeps Release 1.3's tree settings and judges insertion, skew and every SRAM lead on the routed layout.
     - The flow's clock report, ``make release-1-4-checks`` (clock report) and sign-off's clocks check.
   * - SP13
     - low
     - The regular grid leaves about 210 um to the nearest island, and more beside the macros' halos.
     - The spare check reports each flip-flop's distance to the nearest island on the final layout.
     - ``make release-1-4-ports`` (median 133 um, 95th percentile 267 um, largest 406 um).
   * - SP14
     - low
     - Arithmetic: 42 + 35 islands is 77, not 75; utilization rises over the outline's planned 62% unstated; the power figure rested on no run.
     - The plan gives the measured counts of the layout and the utilization.
     - The specification's Count paragraph and the release record.

Release 1.4.1 end-of-sweep flag
-------------------------------

The change plan for Release 1.4.1 (the specification's section Release 1.4.1 end-of-sweep flag, the interface's ``STATUS`` row and access rules, and a plan of the RTL, the mapping onto spares and the frozen table) was reviewed apart from its writing, from the requirements, the specification and that plan alone, not the RTL, the flow or the layout. The review worked the flag cycle by cycle through every end of a sweep, both ``clk`` phases, set and clear together and each order of the resets, and the counter rule through the core handshake; those held. Rows MC1 to MC11 keep what it showed, with the fix and the cover, which are the runs of the changed layout and the bench of the Release 1.4.1 copy.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MC1
     - high
     - The stage takes the wires off every touched net and routes them again on the change's layers, so a touched net that had Via3 to Metal5 segments loses them, and a frozen list that names those layers fails. ``sweep_busy`` and the decode and register nets of the read multiplexer are such nets.
     - The new wires stay on Metal2 and Metal3 and every net with wires above them is held during the detailed route. The frozen table keeps TopVia1 to TopMetal2 only, and the masks that change are listed with their shape counts: 24 touched nets lost 80 Via3, 209 Metal4, 54 Via4 and 136 Metal5 shapes, and nothing was added above Metal3.
     - Sign-off's frozen check (10 of 10 items with the four top layers; the first run, which named Via3 to Metal5 too, failed those four layers) and ``make release-1-4-1-base-layers``.
   * - MC2
     - high
     - No step adds a buffer, so a long new wire or a reused net near its fanout limit can break slew, capacitance or fanout limits, and a new flip-flop on the ungated root can miss hold into a chain neighbour on a gated leaf in shift mode.
     - Spares are taken nearest to their nets (the sequencer's and the slave's regions overlap), and the change file's reused nets keep within the fanout limit of 8. The first layout loaded ``rebuffer24977`` with 11 pins; the derivation now takes the equivalent net with the most room and stops beyond 8. A remaining miss would get a spare buffer or delay cell in the change file.
     - Sign-off's electrical (19 of 19 after the fix, 13 of 19 before) and slack checks (39 of 39, func and shift, every corner).
   * - MC3
     - medium
     - A flip-flop whose data and output are both new nets, and whose reset, scan input and scan enable are chosen after its place, joins no net with pins, so the stage refuses it or has no centre to place it by.
     - The change file lists each gate once a net that it joins has pins (a routed net, or a new net that a gate listed earlier drives or loads); reset, scan enable and scan input are joined after every gate is placed, from the nearest leaf of their tree and the nearest chain flip-flop.
     - ``make release-1-4-1`` (the stage's log) and ``make release-1-4-1-change``.
   * - MC4
     - medium
     - The three used spare flip-flops keep their island names, and an equivalence job that pairs registers by name leaves three unpaired on each side.
     - The stage lists the spare of each gate, the change file names each new register, and the layout's equivalence step reads a copy of the routed netlist with those names. Without it the job ended undecided.
     - ``make release-1-4-1-checks`` (EQUIVALENT in both steps) and sign-off's equiv check.
   * - MC5
     - medium
     - A bench that checks only a fall on one ``clk`` phase misses a mutant that drops the held term, since a fall at an ``aclk``-coincident edge is then never sampled.
     - The bench's change adds directed cases on both phases, the one-cycle gap among them, with set and clear together, each reset order and the counter reads at the core's reset edges; they run inside the ``axi`` run, since sign-off allows twelve runs.
     - ``make release-1-4-1-bench`` (12 of 12) and ``make release-1-4-1-mutants`` (8 of 8 caught, the dropped held term among them).
   * - MC6
     - medium
     - The requirements let no port accept a transfer while the logic behind it is in reset, and a counter read in core reset now ends OKAY.
     - The slave, which is out of reset, answers the read from its own logic with the counters' reset value, and nothing reaches the core; the specification states it.
     - The specification's counter paragraph; the bench's counter-read cases.
   * - MC7
     - low
     - The plan did not say what a write to a counter's address gets in core reset.
     - Such writes never needed the core and are answered OKAY with no effect, in reset or not, as in Release 1.4; the specification says so.
     - The specification's counter paragraph.
   * - MC8
     - low
     - Both followers stand in one island and join the same chain, which grows by two.
     - Kept: chain 2 holds 2,236 flip-flops against 2,233 or 2,234 for chains 0, 1 and 3 to 6, so a shift takes two more cycles; the chain order file and the scan flush follow it.
     - ``make release-1-4-1-checks`` (scan flush, 8 of 8 chains).
   * - MC9
     - low
     - A long new wire on a low layer can break an antenna rule, and the router's diode would add an instance, which stops the stage.
     - The change's nets are checked by sign-off's antenna check and the stricter copy of the antenna deck; a spare diode would be joined by a change-file line.
     - Sign-off's antenna check (1 of 1) and the strict antenna run of the release record.
   * - MC10
     - low
     - The error term of a read taken at the slave is correct only if the same ``core_in_reset`` sample decides between answering at once and going to the core.
     - Both use the slave's one sample at the edge that takes the read; the bench checks a counter read at the edges around the core's reset release.
     - The Release 1.4.1 bench (counter reads in reset).
   * - MC11
     - low
     - The specification counted 61 tied pins in an island; the island's kinds give 56.
     - Corrected to 56 pins on 8 tie-low cells, as every island of Release 1.4's final DEF has.
     - The specification's Spare cells subsection.
