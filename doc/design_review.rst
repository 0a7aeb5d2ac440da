Chios-OFDR design review
========================

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each worked concrete cases through it. A second reading of the plan and the requirements later gave the cases D1 to D5, and the testbench found D6. The table keeps every fault that was shown with a failing case, the fix that the specification now contains, and the test that covers it. Tests are named by their testbench run (``+test=NAME``).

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
