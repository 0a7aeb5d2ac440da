Chios-OFDR verification
=======================

``chios_ofdr`` is checked against the bit-exact reference model (``model/chios_model.py``) at three levels: the model's own self-check, a bench for each unit, and the top-level testbench, whose every DMA beat and register read is compared with the model. The sign-off command then runs the testbench on the RTL, the synthesized netlist and the routed netlist, measures coverage and mutants, and proves the netlists equal. The project's own checks cover what sign-off does not measure.

Testbench
---------

``tb/tb_chios_ofdr.sv`` plays the cases that ``tests/gen_cases.py`` writes to ``tests/cases/`` from the model, and runs once for each entry of ``bench.plusargs`` in ``design.json``. ``tests/run_bench.sh`` runs them all in the simulator.

``tests/run_bench.sh`` also binds ``tb/fold_order_checks.sv`` into the design. It asserts in each run that every real fold of engine A after the first of its block follows a real fold of the previous index, with no sweep start between. A failure is counted and printed as an error of the bench, so the run ends with BENCH FAIL. The checker reads signals inside the design, which sign-off's design check refuses in the bench and which the netlists do not keep, so the sign-off command builds its runs without it. For a netlist, run the script with ``BENCH_CHECKS=""``. The assertion was seen to fail in the 9 runs with strobes when a scratch copy of the window unit marked fold 300 of engine A as real.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``sustained``
     - One strobe per cycle with ``dma_ready`` high: every frame delivered and bit-exact, ``FIGURE samples_per_frame`` exactly 256
   * - ``idle``
     - Clocks running with no sweep for 4,000 cycles: no ``dma_valid``, counters and flags stay zero (the idle-power workload)
   * - ``sweeps``
     - Chirped sweeps, a configuration change between sweeps, a short sweep and a frame limit
   * - ``backpressure``, ``backpressure`` with ``ready=40``
     - Random ``dma_ready`` and a long stall: frames dropped only whole and counted, delivered plus dropped equal the complete frames
   * - ``window``
     - Window memory loaded and read back between sweeps, accesses refused with SLVERR while a sweep is busy
   * - ``clamps``
     - Clamp flags, zero step and the enable bit
   * - ``resets``, ``resets`` from a random start
     - Each reset alone in mid-traffic and in each cycle of a core access, both together, an access in the first cycle after each reset
   * - ``restarts``
     - Sweeps that end mid-block, each followed by one with an early sync
   * - ``axi``
     - Register map, write strobes, reserved addresses, ``s_axi_bready`` and ``s_axi_rready`` toggled at random

Release 1.1 bench
-----------------

The patched copy (``make frame-skip-source``) carries the bench changes of ``eco/frame_skip_bench.patch``: every run reads its cases from the folder that ``+cases=DIR`` gives, the ``axi`` run checks 0x030 instead of 0x028 as an unlisted offset, and a twelfth run, ``skip``, checks in seven sweeps an even and an odd skip, a skip at the limit, a skip longer than the sweep, a skip with a limit, a write during a sweep, the register's read-back, byte strobes and reset, and last a sweep of 1,050,468 strobes with K = 3 across the frame-number wrap, which must deliver frames 4,096 to 4,098 as ``dma_frame`` 0 to 2. The short sweeps are bit-exact against the patched model; the long one checks numbers, counts and order only. The unit bench ``tests/units/result_control`` drives both engines' result control through 16 sweeps, six of them past frame 4,096, with pre-frame blocks, skips and limits, and checks data across the wrap. On the 1.0 RTL with only the bench changes the 11 runs pass and ``skip`` fails (0x028 reads 0, frames below the skip delivered); with the wrap flag removed from the skip test the long sweep fails (frames 4,096 to 4,098 missing). ``make frame-skip-bench`` runs all 12 runs on the patched RTL (the ``skip`` run takes about 40 s, the others under 1.2 s each).

Single-engine derivative bench
------------------------------

The derivative's bench lives in the derivative's copy (``make single-bench-source``): ``single/bench.patch`` turns copies of the Release 1.1 bench files into ``tb_chios_ofdr_single.sv``, ``dma_sink_single.sv``, ``fold_order_checks_single.sv``, ``gen_cases_single.py`` and ``run_bench_single.sh``, and ``single/design.json`` names its twelve runs. The bench instantiates ``chios_ofdr_single`` with no parameter, and its cases come from the reference model with ``fft_engines`` = 1, which keeps engine A's even frames alone. The model's change leaves the 1.0 and 1.1 case data byte for byte (all 28 and 32 case files compared), and its self-check 7 fails on a copy without the filter of odd frames.

The runs keep the block's names. The checks that differ from the block's:

* Every ``dma_frame`` is even, and frames never interleave.
* ``FRAMES`` plus ``DROPS`` equals the count of complete even frames from K on and below a non-zero L, worked out from ``STROBES``, K and L alone, without the model.
* ``STATUS.BUSY`` falls within 1,280 cycles of the sweep's end with ``dma_ready`` high (at most 1,111 seen), and no later after a sweep that delivers nothing than after the same sweep with K = 0.
* ``skip`` plays eleven sweeps from the specification's table of frames delivered with one engine: K = 2 with L = 5 (``dma_ready`` low until both frames are written), K = 1, K = 3, L = 5, K = 3 with L = 4, K = 4 with L = 4, K = 17 at 5,631 and at 5,632 strobes, sweeps of 900 and 1,083 strobes, K = 0 after an ``aresetn`` pulse, and last K = 4,095 over 1,050,000 strobes, which delivers frame 4,096 alone as ``dma_frame`` 0. The long sweep checks numbers and counts, not spectra.
* ``backpressure`` adds two sweeps with ``dma_ready`` low for 128 cycles in every 1,024: at one strobe per cycle one frame must be dropped, and below that rate none.
* ``sustained`` measures ``samples_per_frame`` from its delivered frames and prints it in its FIGURE line (512.00 from 7 frames).

Each new check failed once on a bad input in a scratch copy: the block's two-engine RTL, other stall lengths, a delayed ``dma_ready`` and a shifted latency. ``make single-bench`` runs all twelve runs on the derivative's RTL in about 32 s, ``skip`` taking 27 s. ``signoff run signoff/chios_ofdr_single.toml --only lock,design,bench,coverage,mutants`` passed on the sources of commit 0edee25 (lines 1,592 of 1,606, 99.1%; branches 1,057 of 1,069, 98.9%; mutants 26 of 30 and 17 of 20), and the derivative's whole sign-off at commit 736999c gave the same coverage and mutant figures and passed gatesim on both netlists (24 of 24). The survivors are the block's seven under the derivative's draw numbers (0, 2, 7, 15 over all modules and 92, 100, 110 in control logic, for the reasons in the table below; 92 and 100 are the block's 95 and 99, engine A's ``block_first`` and ``block_real``, and 110 its 109). The block's own runs were run again at the end of this work and pass unchanged (11 of 11 on the 1.0 RTL, 12 of 12 on the 1.1 copy).

Engine A's result control is also checked alone. ``make single-units`` runs the unit bench ``single/units/result_control`` on the derived RTL and builds it in ``build/single_units``. The bench drives one ``fft_engine`` with ``WRITE_PARITY`` 0, as the derivative's top does, feeds it one fold per cycle numbered as the window unit numbers engine A's folds, and asks for a word in every cycle of parity 1, as the readout does. It takes the frame patterns of the Release 1.1 unit bench and checks every word of every delivered frame against the model, together with the frame numbers, the read order and the slots. The frames delivered and dropped in each sweep are compared with numbers written into the bench from the specification's table, and their sum with the frame rule. Long sweeps cost about 1 s each there against about 27 s in the ``skip`` run, so the rows past frame 4,095 are played in the unit bench. Its 25 sweeps cover every row of the table and the cases below.

.. list-table:: Unit bench sweeps past frame 4,095 and further cases
   :header-rows: 1
   :widths: 16 10 10 30 34

   * - Strobes
     - K
     - L
     - Frames delivered (``dma_frame``)
     - Why
   * - 1,050,000 (table)
     - 0
     - 0
     - even, 0 to 4,094, then 4,096 as 0 (2,049)
     - Numbers wrap with no skip or limit
   * - 1,050,000 (table)
     - 0
     - 4,095
     - even, 0 to 4,094 (2,048)
     - Frame 4,094 is judged by its number, frame 4,096 is at or above L
   * - 1,050,000 (table)
     - 4,094
     - 0
     - 4,094, then 4,096 as 0 (2)
     - Frame 4,096 is past any K
   * - 1,050,000 (table)
     - 4,095
     - 0
     - 4,096 as 0 (1)
     - Frame 4,094 is passed over
   * - 1,049,599 (table)
     - 4,095
     - 0
     - none
     - Frame 4,096 needs one strobe more
   * - 1,049,600
     - 4,095
     - 0
     - 4,096 as 0 (1)
     - The shortest sweep that delivers frame 4,096
   * - 1,049,087 and 1,049,088
     - 4,094
     - 0
     - none, then 4,094 (1)
     - The wrap note is set only by a whole block 4,094
   * - 1,050,000
     - 4,094
     - 4,095
     - 4,094 (1)
     - The block that sets the note is judged by its number
   * - 1,050,000
     - 0
     - 5
     - 0, 2, 4 (3)
     - Frames 4,096 to 4,100 are not delivered again as 0 to 4
   * - 1,050,000
     - 4,095
     - 4,095
     - none
     - No even number from K to L - 1
   * - 5,120
     - 4,094
     - 0
     - none
     - The block before frame 0, numbered 4,094, never sets the note
   * - 5,120, readout stalled
     - 2
     - 0
     - 2, 4, with 6 dropped
     - Both slots fill and every later frame is dropped
   * - 5,120, after a long sweep
     - 3
     - 4,095
     - even, 4 to 16 (7)
     - The sweep start clears the wrap note

The readout's pace is checked at the DMA port by the bench's sink in every run, so also in sign-off's runs on the netlists. In any run of cycles with ``dma_ready`` high, the beats taken may exceed one every second cycle (rounded up) by one, because a pair of words gives two beats at once. After ``dma_ready`` was low they may exceed it by nine more, the beats that may be held back (eight queued and the one on the port), until the port is next empty. Each run prints the largest excess that it saw. With nothing held back it is 1 in every run that delivers frames, and after a stall it is 6 in ``backpressure`` and 5 in ``skip`` and ``window``.

The number of beats held back cannot be told at the port, because words read after the rise of ``dma_ready`` join them. ``tests/run_bench_single.sh`` therefore binds a second checker into the design, next to the fold order checker and like it left out of sign-off's runs. It counts the beats in the readout's queue and the one offered on the port while ``dma_ready`` is low.

The checker first failed above eight beats in all, and both ``backpressure`` runs failed it on the derived RTL with 9 beats held back, 8 queued and 1 on the port (at 174,156.8 ns, and at 89,662.2 ns with ``ready=40``). The other runs passed, and the two failing runs showed no other error. The readout's eight credits cover the beats that are requested but not yet loaded into the output registers, so the beat on the port comes on top of them. It is held back as well, so nine are held back after a long stall, where the specification then allowed eight. The readout is the same RTL in Releases 1.0, 1.1 and 1.2, the DMA paces the port with ``dma_ready``, and the interface document states no count, so the count asks nothing of the SoC's design. The specification's sentence was therefore corrected and the RTL was not changed (design review, S8). It says that at most eight beats are queued behind the one offered on the port while ``dma_ready`` is low, and that up to thirteen leave in consecutive cycles after a stall, because the readout goes on reading while they leave. No check of the bench counts the beats that leave in consecutive cycles: the thirteen rest on the readout's request latency as the specification gives it.

The checker holds the first half of that sentence and counts the queue and the port separately. It fails when the queue holds more than eight beats while ``dma_ready`` is low, and when the queue and the port together hold more than nine. ``dma_valid`` is one bit, so the second limit stands for the one beat on the port. Each run prints the largest counts as they rise. The pace check's allowance after a stall went from eight to nine held-back beats with the same sentence, and nothing else in it changed. Its largest excess after a stall is still 6, so the extra beat changed no verdict. On the derived RTL ``make single-bench`` then passed 12 of 12 runs in 40.4 s (``skip`` 33.9 s). Both ``backpressure`` runs reached 8 queued and 9 held back, and ``window`` and ``skip`` 7 and 8.

Each new check failed on a bad input, a patched copy of the derived sources that ``make single-units-bad`` makes under ``build/single_units_bad``. The target passes only when every failure below is seen.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Bad input
     - Failure seen
   * - Unit bench, rows past frame 4,095
     - Wrap note never set in the result control
     - K = 0 with L = 4,095 delivers 2,049 frames, K = 4,094 only 1
   * - Unit bench, K = 4,095 at 1,049,599 strobes
     - Frame 4,094 taken as past any skip
     - Frame 4,094 delivered, 1 frame where none is due
   * - Pace with nothing held back (``sustained``)
     - Engine A read in every cycle without a write, and the readout asking in every cycle
     - 4 beats in 4 cycles, 2 above the pace where 1 is allowed (129 at most), data still bit-exact
   * - Pace after a stall and beats held back (``backpressure``)
     - Readout queue and credits of 16
     - Up to 16 beats queued where 8 are allowed and 17 held back, and 22 beats in 22 cycles, 11 above the pace where 10 is allowed
   * - Beats held back, queue and port counted apart (``backpressure``)
     - Nine credits, with the queue widened to 16 to hold them
     - 9 beats queued where 8 are allowed, and 10 held back, 9 queued and 1 on the port. The pace check passes this copy (7 at most after a stall), because the extra beat cannot be told at the port.

The unit bench took 20 to 29 s, ``make single-units-bad`` about 51 s and ``make single-bench`` 42 to 54 s with ``skip`` taking 35 to 46 s, all while the machine carried a load of 6 to 10. Run side by side at that load, the ``skip`` run of the previous bench took 44.3 s and the new one 44.5 s, so the pace check adds no time that can be measured. ``signoff run signoff/chios_ofdr_single.toml --only lock,design,bench`` passed with the new sink (bench 16 of 16 in 36 s). After the correction, at a load below 1, ``make single-bench`` took 48 s with the bench's rebuild, ``make single-units-bad`` 48 s and ``make single-units`` 24 s, and every bad input failed as listed.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of all runs together, and draws mutants from the RTL. On the RTL of the freeze, lines and branches are above 99%, 26 of 30 mutants are caught over all modules and 17 of 20 in control logic (bars 26 and 14). The mutants that survived are listed below with the reason why no run catches them. None of them was removed by a change to the design or the draw.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no run catches it
   * - 95
     - ``fold_index == 0`` stuck at 1 in ``block_first`` of engine A's result control
     - Every valid fold then reopens the block, so a block counts as complete when its last two folds are real. The result differs only for a block in which a real fold follows one that is not real, or whose folds did not start at fold 0 after the sweep start, and the fold order assertion checks in every run of ``tests/run_bench.sh`` that neither occurs. In engine A the folds of strobes 0 to 511 are not real and the later ones are real until the drain, which ends the sweep, so the real folds of a sweep run unbroken from fold 0 of a block and no legal input gives such a block. The ``restarts`` run, whose sweeps end within a block and are followed by a restart, does not catch it either.
   * - 107
     - The update ``block_real <= block_real & fold_real`` disabled in engine A
     - ``block_real`` then keeps the first fold's flag, so a block counts as complete when its first and last folds are real. The result differs only where a real fold follows one that is not real within a block, which the fold order assertion excludes as for mutant 95.
   * - 0
     - ``request_a_due`` of the readout never reset
     - The register is loaded in every cycle from a register that is reset, so it is right from the second edge after the reset ends. Only a value read at the first edge could differ, and the reset runs, which cut ``rst_n`` in traffic, showed no difference.
   * - 7
     - ``clamp_high`` of the timing unit never reset
     - Loaded in every cycle from reset registers, as for mutant 0.
   * - 98
     - ``product_valid`` in a twiddle multiplier of engine B never reset
     - Loaded in every cycle from a reset valid bit, as for mutant 0.
   * - 2
     - Bit 10 of ``y_mid`` inverted in a CORDIC sign test
     - The sign test reads only bit 17, so bit 10 changes no output.
   * - 15
     - Bit 8 of the positive saturation constant inverted in the readout's separation
     - The separated values of 16-bit inputs never reach saturation, so the constant is never selected.

The sign-off prover did not settle these mutants within its time, so they stay counted as survivors. The reasons above come from reading the RTL, not from a proof. Only the fold order behind mutants 95 and 107 is checked in simulation, and a mutant check on commit 9926b2a left both as survivors again (26 of 30 and 17 of 20 caught).

On the Release 1.1 patched copy the draw moves with the new expressions of the result control. A mutant check of the ECO's configuration (``--only mutants`` at commit b87a3be, which added the long sweep to the ``skip`` run) caught 26 of 30 and 17 of 20. Without the long sweep it caught 25 of 30: mutant 31, the wrap flag stuck at 0 in the skip test, shows only past frame 4,096 of a sweep, and the long sweep now catches it. The survivors are 0, 2, 7 and 15 over all modules and 95, 99 and 109 in control logic, the same mutants as in Release 1.0 under the draw's new numbers (99 is 1.0's 98, 109 its 107), for the reasons in the table above.

Release 1.3 unit benches and mutants
------------------------------------

The changed units of Release 1.3 have benches of their own (``make release-1-3-units``), which take the Release 1.1
unit as the reference (its module renamed at build time) and drive both with the same inputs:

* ``feedback_lines``: both versions of ``fft_flop_stages`` under strobe patterns of every density (one strobe a cycle,
  random, bursts with gaps of hundreds of cycles), random data, tags that count the strobes with jumps to 0 (frame
  restarts) and asynchronous core resets, including inside a frame. Valid and tag are compared on every cycle, data
  from 512 input strobes after the start and after each reset release, when the lines hold only data written since
  (stale words recirculate through the butterfly for up to about 145 strobes); about four fifths of the output strobes
  are compared. Three seeds start from the simulator's default state and two from random state.
* ``beat_delay``: both versions with random samples on every cycle and the unit's clock gated on and off at random,
  with resets; the taps are compared with the reference from the 25th edge after each reset, and on every cycle with a
  model of the line whose count is reset, which checks the order of the words read back after a reset. Random-start
  seeds must include a count that starts on an unused code.
* ``four_state``: the delay line of 32 and of 21 shifts from an unknown start in four-state simulation; after the
  reset and DEPTH shifts every output bit must be known.

``make release-1-3-units-bad`` plants four faults in copies of ``gated_delay_line`` (``tests/cases/release_1_3/``):
a pointer that wraps one word late, word gates enabled a cycle late, a count without its reset, and group selects off
by one. Each fails at least one bench on a mismatch; the count without reset cannot show in ``feedback_lines``, whose
data compare starts only once the lines hold new words, and fails ``beat_delay`` and ``four_state``.

The sign-off's mutant check on the Release 1.3 copy (recording run of the layout of commit 25d828f) caught 26 of 30 and
18 of 20 in control logic. It drew six mutants in the new and changed units (a word's write decode, a word gate's
enable, the head's condition, a stage's shift, a beat delay register) and the locked bench caught all six. The
survivors are 0, 1, 7 and 16 over all modules and 95 and 99 in control logic, all in units that Release 1.3 does not
change, for the reasons given above for Release 1.0 and 1.1.

Release 1.4.1 bench and mutants
-------------------------------

The Release 1.4.1 copy (Release 1.3's with the change's RTL, model and bench patches of ``eco/``, its cases written
again by its own model) runs the 12 runs of the Release 1.1 bench (``make release-1-4-1-bench``). Sign-off allows a
bench twelve runs, so the two new directed tests run inside the ``axi`` run, after its own checks; each can also be
run alone as ``+test=done`` or ``+test=reset_reads``:

* ``done`` times every read and write from the ``sweep_active`` pin and the AXI4-Lite handshakes alone, so it runs on
  the netlists too. It finds the first ``aclk`` edge after ``BUSY`` falls with placed ``STATUS`` reads (``BUSY`` 0 and
  ``DONE`` 0 at that edge, ``DONE`` 1 one cycle later) for three kinds of end (sync taken, no sync, readout held by
  ``dma_ready``), each on both ``clk`` phases, and searches the rise of ``sweep_active`` for the shortest gap, at which
  the second sweep starts and ``DONE`` is still set (one cycle less gives ``OVERLAP``). It checks set and clear at the
  same edge, a clear one cycle later, writes of 0 and with byte strobe 0 low, ``CTRL.ENABLE`` cleared, ignored rises,
  ``rst_n`` during a sweep and while idle, and the resets in each order.
* ``reset_reads`` reads the counters at every edge around the release of ``rst_n`` on both phases (OKAY with 0), and
  lets a core reset overtake a counter read at 17 offsets (OKAY with 0, then SLVERR, then OKAY with the count, in
  that order). Window reads and writes keep SLVERR in reset and while busy.

The change alters these expectations of the earlier runs, which the bench patch changes with it:

* The flags mask takes bit 5, so every sweep that starts now ends with ``DONE`` in its expected flags (the model's
  sweep table sets it), and clearing the flags clears ``DONE`` too (``sustained``, ``sweeps``, ``backpressure``,
  ``window``, ``clamps``, ``restarts``, ``skip``).
* ``resets``: a counter read in core reset now expects OKAY with 0 instead of SLVERR with 0; a reset inside a sweep
  now expects ``DONE``, and so does the sweep that ``aresetn`` ended.
* ``axi``: the zero-step check now expects ``ZERO_STEP`` and ``DONE``, and the run goes on with ``reset_reads`` and
  ``done``; ``skip``: sweep 6 expects ``CLAMP_HIGH`` and ``DONE``.
* The AXI4-Lite unit bench connects the slave's two new pins, expects OKAY for counter reads in reset and checks
  ``DONE`` in a section of its own.

Eight mutants of the change (``tests/cases/release_1_4_1/``, ``make release-1-4-1-mutants``) each make at least one
run fail; the folder's notes list the faults and the runs that catch them. ``make release-1-4-1-mutants-bad`` shows
the runner failing on a patch that changes only a comment. The bench was written from the specification without the
RTL change; the mutants were written after it, from the changed lines.

Own checks
----------

Each check below fails on a bad input of its own, which CI or its make target shows.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - What it measures
     - Bad input it fails on
   * - ``make check-floorplan``
     - Macro places, halos, channels, pins, supply stripes and scan rules on the placed design
     - ``make check-floorplan-bad``: a mirrored macro, a buffer in a halo and a plain flip-flop
   * - ``make reset-check``
     - Four-state simulation: no control output unknown after reset
     - ``make reset-check-bad``: the reset of ``dma_valid`` tied off
   * - ``make scan-flush``
     - A pattern through every chain of the routed netlist
     - ``make scan-flush-bad``: chain 3 cut at position 1,000
   * - ``make clock-report``
     - Insertion delay and skew at both corners, SRAM clock lead
     - ``make clock-report-bad``: the placed design, which has no clock tree
   * - ``make equivalence``
     - RTL against the synthesized netlist and that against the routed one
     - ``make equivalence-bad``: both netlists with the reset of ``dma_valid`` cut
   * - ``tests/flow_gate.py``
     - Routed slack, router violations and the ECO's table and mode reports against ``signoff/pending``
     - ``tests/cases/flow_gate``: negative slack in either mode, a violation before or after the ECO, a missing or unreadable report
   * - ``make idle-power``
     - Idle standard-cell power over that of the sustained run, at most 15%
     - ``tests/cases/idle_power``: a high ratio, another layout, a missing figure, a failed or wrong run
   * - ``make check-power-sources``
     - The IR feed points match the routed layout
     - ``tests/cases/strap_crossings``: a layout without ground stripes
   * - ``make grid-current``
     - Current of every grid segment of the sign-off IR run against the technology LEF's limit, at the layer's narrowest width or one cut
     - ``tests/cases/grid_current``: a Metal1 segment over its limit, an unreadable current
   * - ``make antenna-strict``
     - Antenna ratios of the merged GDS, with a diode counted only from the layer where it joins the net
     - ``make antenna-strict-bad``: a long Metal2 wire on an inverter input, alone and with a diode joined only through Metal3
   * - ``make check-views``
     - Hand-off views against the routed design, and each mode's clocks and scan enable in its constraints
     - ``make check-views-bad``: a pin left out, the slow model copied as the fast one, the functional constraints as the shift ones
   * - ``make views-trial``
     - Port slack of the models in a small top against the block's netlist and SPEF, within 0.025 ns at each corner
     - ``make views-trial-bad``: the corners swapped and the arcs of ``sweep_sync`` left out
   * - Fold order assertion (``tests/run_bench.sh``)
     - Engine A's real folds follow each other within a block, in every bench run on the RTL
     - ``make bench-checks-bad``: a window unit that marks fold 300 as real
   * - ``tests/gen_decap_case.py --check``
     - The kit's decks on decaps beside every logic master and on clips of the routed layout
     - ``bad_pad``: a Metal1 pad 0.10 um from a decap
   * - ``tests/eco_gate.py`` (``make frame-skip-gate``)
     - The Release 1.1 ECO's report and mode reports: no start cell moved, no router or antenna violation, slack met, and the sign-off configuration's except list equal to the patch's removed cells
     - ``tests/cases/eco_gate``: a moved start cell, negative hold in either mode, router violations, a wrong except list, an unreadable line, a missing mode report
   * - ``make release-1-3-units`` (``release_1_3/units/``)
     - The Release 1.3 lines against the Release 1.1 units cycle by cycle, the order after a reset against a model, and known outputs from an unknown start in four-state simulation
     - ``make release-1-3-units-bad``: a pointer off by one, gates enabled a cycle late, a count without reset, group selects off by one
   * - ``make release-1-3-pins`` (``scripts/lef_pins.py``)
     - The Release 1.3 abstract's outline and all 267 pins (name, direction, use, layer, shape) against the table of Release 1.1's abstract
     - ``make release-1-3-pins-bad``: ``adc_x[0]`` moved by 0.84 um, and renamed
   * - ``make released-check``
     - Releases 1.0 to 1.3 rebuilt from the checkout, each final DEF equal byte for byte to the release run's
     - ``make released-check-bad``: a changed digest of Release 1.0
   * - ``make release-1-4-ports`` (``scripts/check_spares_ports.tcl``)
     - Release 1.4's spare islands whole, FIXED and placed as in detailed placement, every spare output open, every spare input on its island's tie-low cells with at most 8 pins a cell, the spare flip-flops clocked by the tree, and every port with one fixed buffer within 20 um of the row nearest its pin
     - ``make release-1-4-ports-bad`` (``tests/bad_spares_ports.py``): the buffer of ``aclk`` moved 100 um inward, a spare inverter's output on a tie net, a spare flip-flop loosened to PLACED
   * - ``make release-1-4-base-layers`` (``scripts/base_layers.py``)
     - A metal-only change against its base: every non-metal layer of the GDS equal cell by cell, and a table of the layers that differ with their shape counts (the instances in the DEFs are sign-off's frozen table's)
     - ``make release-1-4-base-layers-bad`` (``tests/base_layers_cases.sh``): a cell moved and an Activ shape added in the GDS, a missing and an unreadable GDS; a Metal2 shape added must pass and be listed
   * - ``make release-1-4-1-change`` (``scripts/metal_change.py``)
     - The change file derived again from the two syntheses and Release 1.4's routed netlist, equal to the committed one; each island decomposition checked against the kit cell's Liberty function on every input; no reused net loaded beyond 8
     - None of its own: the equivalence of the changed layout with the changed RTL (``make release-1-4-1-checks``) fails on a wrong change file
   * - ``make release-1-4-1-clock-compare`` (``scripts/clock_compare.py``)
     - Clock arrivals at every register and SRAM clock pin of Release 1.4.1 against Release 1.4's, both corners, within 10 ps
     - ``make release-1-4-1-clock-compare-bad``: the fast arrivals against the slow ones
   * - ``make release-1-4-1-views-compare`` (``scripts/views_compare.py``)
     - Release 1.4.1's four timing models against Release 1.4's: the same ports, directions, capacitances and arcs, new arcs and entries that moved by more than 0.025 ns listed
     - ``make release-1-4-1-views-compare-bad``: a shift model against a functional one
   * - ``make release-1-4-1-mutants`` (``tests/release_1_4_1_mutants.sh``)
     - Each mutant of the change fails at least one run of the copy's bench
     - ``make release-1-4-1-mutants-bad``: a patch that changes a comment
   * - ``make release-1-4-pins``
     - As for Release 1.3, on Release 1.4's abstract
     - ``make release-1-4-pins-bad``
   * - ``make frame-skip-bad``
     - The ECO stage stops when a start cell moves
     - A patch with one line more that moves ``u_axi.cfg_frame_limit[0]`` by 4.8 um
   * - Difference job (``make frame-skip-diff``)
     - Register inputs, macro pins and outputs that the patched RTL changes, between the old and the new synthesized netlist; no difference may be undecided or left unlisted once the rounds end (the same job lists Release 1.4.1's changed inputs)
     - The equivalence of the ECO's netlist with the patched RTL (``make frame-skip-checks``) fails if it misses a changed input. ``tests/eco_diff_cases.sh`` (CI): the cut between rounds refuses a gate and a pin other than a data input, and the union of the rounds refuses a difference that two rounds list

Not checked
-----------

The timing models and the abstract were tried only in the small top of ``make views-trial``, not in an SoC layout. The four-state reset check runs on the RTL and the synthesized netlist of every level, and on the routed netlist only for Releases 1.4 and 1.4.1 (``make release-1-4-checks`` and ``make release-1-4-1-checks``, with their spares, port buffers, tree and fill: 3 of 3 passed on each); its failing case (the reset of the ``dma_valid`` flip-flop cut) runs on the synthesized netlist of every level and on both routed netlists. It watches the ports, so a spare flip-flop's own state is covered by sign-off's gate-level runs from random starts and all ones, not by this check. The metal-only change stage was tried on two changes of one cell each, a spare inverter and a spare flip-flop (runs, Release 1.4: trial of the metal-only change stage), and used for Release 1.4.1 (30 spares); no change has yet joined a spare diode. CI runs the Release 1.4.1 change and no longer the one-cell trials, which make still runs. The difference jobs stop at the first differences that the checker finds, with the other points undecided (seen on every run of both jobs since CI's run of commit 13e7dff), and so run in rounds: ``make frame-skip-diff`` found 2, then 12, then none in three rounds, and Release 1.4.1's job 2 and then none in two, the same 14 and 2 changed inputs as the release records name. The fold order assertion reads signals inside the design, so the sign-off command's bench, netlist and mutant runs do not carry it. The decap cases run by hand (they take about a minute, or an hour on the whole layout), not in CI.
