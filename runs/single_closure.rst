Single-engine derivative: closure
=================================

The derivative's first full pass (layout of commit 0442c6d) passed every sign-off check but its record, with global routing crowded in one channel. This record covers the floorplan change that cleared that channel, a shift-mode hold miss that the new placement exposed and the ECO that mends it, the comparison of the flow's setup figure with sign-off's, and the recording run. Flow runs used the make defaults (4 threads, 8 for the clock tree and routing).

Congestion
----------

At global route the first pass had 148 gcell edges over their capacity by 255 tracks, counted from the router's congestion report by ``scripts/congestion_map.py`` (the first-pass record's 181 edges and 257 tracks were counted another way). Nearly all of them were vertical, in two 250 um bins at x 1,000 to 1,500 um and y 1,000 to 1,250 um, and 115 carried nets of engine A's stage 2 twiddle logic (``u_fft_a.u_twiddle2``).

.. code-block:: text

   congestion map: 148 edges over capacity, 255 tracks over
   congestion map: vertical   146 edges, 253 tracks
       1250-  1500   1000-  1250  143
       1000-  1250   1000-  1250  77
   congestion map: u_fft_a.u_twiddle2 5776 cells, centre 1392 980 um, x 10-90% 1256-1553, y 10-90% 775-1225

The cause is the floorplan. Engine A's stage 1 and 2 buffers sit on the north edge and its stage 3 buffer on the south edge, so the stage 2 twiddle logic lies on the path from north to south and the placer spreads it across the middle band, where the delay line (x 517 to 1,202 um) and the result buffer (x 1,368 to 2,153 um) block the lower metals. Its wires cross that band in the 166 um channel between the two macros, of which the halos leave 86 um for cells. The north edge has no room for all three buffers, and the result buffer must stay beside the readout, so the window memories, whose logic lies west of them, moved west instead: ``window_centre`` went from 0.36 to 0.30 of the core width, which puts the delay line at x 377 to 1,062 um and widens the channel to 306 um. The outline and the other macros did not move, and every pin group kept its edge and span. Within a group the placer orders the bits by the cells they reach, so 246 of the 267 pins moved along their edge, by up to 213 um.

.. list-table::
   :header-rows: 1

   * - At global route, after repair
     - First pass (0442c6d)
     - Window at 0.30 (fa02301)
   * - Edges over capacity, tracks over
     - 148, 255
     - 24, 25
   * - Router's overflow after its incremental passes
     - 47
     - 22
   * - Worst setup, slow corner
     - +0.337 ns
     - +0.370 ns
   * - Worst hold, fast corner
     - +0.100 ns
     - +0.101 ns
   * - Stage 2 twiddle logic, centre and middle 80% in x
     - 1,392 um; 1,256 to 1,553 um
     - 1,312 um; 1,183 to 1,468 um

The remaining 24 edges are spread over engine A's flop stages near the south buffer and the stage 2 channel, no bin holding more than 8 tracks. Routed, the change also gave a lower clock skew (flow, both clocks at the slow corner: 0.409 against 0.482 ns) and a better final setup slack in the flow (+0.319 against +0.299 ns). Wire length and sign-off figures are in the table further down.

.. image:: routed_single_first_pass.png
   :width: 45%
   :alt: First pass, window memories at 36% of the core width
.. image:: routed_single.png
   :width: 45%
   :alt: Closed layout, window memories at 30% of the core width

Shift-mode hold at the scan inputs
----------------------------------

The new placement put the first flip-flop of chain 0 (``u_tracking.u_cordic.g_stage[3].g_vector.x_stage[3]``) on a clock leaf 0.11 ns later than the mean arrival from which the shift constraints budget every scan input. The post-route ECO repairs hold in the functional mode, whose constraints cut the scan inputs, so the flow gate stopped on the shift mode:

.. code-block:: text

   flow gate: shift mode at fast, setup +29.854 ns, hold -0.016 ns
   flow gate: FAIL: negative slack in shift mode at fast that signoff/pending does not list

The ECO now puts a delay cell (``sg13g2_dlygate4sd3_1``) after the input buffer of each scan input on the levels that ask for it (``eco_scan_delay_cell`` in ``flow/single.tcl``). The shift period is 40 ns, so the cells cost nothing. The ECO then added 59 cells (8 delay cells among them) and rerouted 156 nets, and the gate passed with hold at +0.101 ns in both modes at the fast corner. The block does not ask for them, and its final DEF was rebuilt after the change and compared byte for byte (sha256 13adb12b...).

Flow and sign-off timing
------------------------

On the first-pass layout the flow's final report gave +0.299 ns of setup at the slow corner and sign-off +0.365 ns. Both were reproduced on sign-off's copy of that layout: the flow's figure in a session of the router that runs the final stage's timing steps, and sign-off's by its own timing script from its run folder (its setup report came out identical). Then each setting of the flow was replaced by sign-off's, one at a time, in sessions of the open timer:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup (ns)
     - Change (ns)
     - Worst path
   * - Flow as reported
     - +0.2990
     -
     - window coefficient read to ``u_window.hi_imag_shifted[11]``
   * - Open timer on the same inputs
     - +0.2996
     - +0.0006
     - the same
   * - Standard-cell Liberty of the open flow's platform (revision 0.1.3) in place of the kit's (0.1.4)
     - +0.3987
     - +0.0991
     - result buffer read to ``u_fft_a.u_result.read_data[3]``
   * - Sign-off's extraction at nominal capacitance in place of the router's
     - +0.3769
     - -0.0218
     - the same
   * - Capacitance scaled by 1.12 at the slow corner
     - +0.3646
     - -0.0123
     - the same
   * - ``scan_en`` held at 0
     - +0.3646
     - 0.0000
     - the same, sign-off's figure

The two worst paths part differently. On the coefficient path the flow is 0.175 ns pessimistic (sign-off +0.474 ns), mostly the Liberty term (+0.260 ns) and the extractors (+0.115 ns) against the capacitance scale (-0.200 ns). On the result buffer path, sign-off's worst, it is 0.008 ns pessimistic. Derates, uncertainty, pessimism removal, propagated clocks and the SRAM views are the same in both.

* The kit's Liberty gives every input pin a capacitance range, whose top the timer takes on late paths. This makes the flow pessimistic by 0.099 ns at the worst slack (0.26 ns on the coefficient path). It was left as it is: the flow keeps the kit's views.
* The flow read one extraction at nominal capacitance for both corners, where sign-off scales its extraction by 1.12 at the slow corner and 0.88 at the fast one. This was the flow's optimistic term: over the whole design the flow gave more setup slack than sign-off at 3,771 of 21,562 endpoints, by up to 0.296 ns (most of them with over 1 ns of slack, and at most 0.020 ns where sign-off's slack is under 1 ns), and more hold slack at the fast corner at 5,696 endpoints, by up to 0.089 ns.
* The two extractors differ net by net, the router's giving about 5% more capacitance at nominal. This is pessimistic on some paths and up to 0.022 ns optimistic on others, which the repair margins (0.05 ns of setup, 0.1 ns of hold) cover.
* The two timers agree to 0.6 ps on the coefficient path. On the result buffer path the router gives the SRAM output a slew of 0.134 ns, the open timer 0.104 ns, so the flow is 0.012 ns pessimistic there.

The fix: the derivative's final and ECO reports now read each corner's extraction with its capacitance scaled as sign-off does (``corner_cap_scale`` in ``flow/single.tcl``, read by ``read_corner_parasitics`` in ``flow/session.tcl``). Tested on sign-off's copy of the first pass, the flow's optimism fell to 202 setup endpoints by at most 0.039 ns and 868 hold endpoints by at most 0.048 ns, within the repair margins. On the closed layout the derivative's flow now reports setup +0.137 ns and hold +0.078 ns (fast corner), 0.23 ns of setup below sign-off, on the pessimistic side, and the routed DEF is unchanged byte for byte (sha256 6d93035c...). The block's levels keep one extraction for both corners (``corner_cap_scale`` empty), since their releases must rebuild byte for byte. The ECO's own repair also still reads nominal capacitance on every level: scaling it would add hold cells and change the derivative's layout after its recording run, so it is left for the next layout change of the derivative. The block's flow was not compared term by term with its sign-off, as no run folder of the block's sign-off was at hand; its flow uses the same settings.

Own checks on the closed layout
-------------------------------

On the layout of commit fa02301 (``make single-floorplan-rules single-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan rules
     - 25 passed, 0 failed; the bad layout fails 4
   * - Equivalence
     - RTL against the synthesized netlist, and that against the routed netlist, both exit 0
   * - Four-state reset check
     - 3 passed, 0 failed on the RTL and on the synthesized netlist
   * - Scan flush
     - 8 chains passed (4 of 1,407, 3 of 1,406 and 316 flip-flops)
   * - Clock report, slow corner
     - insertion 1.935 ns, skew 0.409 ns; SRAM leads 0.200 to 0.284 ns
   * - Clock report, fast corner
     - insertion 0.832 ns, skew 0.157 ns
   * - Feed points
     - 248 a rail, matching ``signoff/power_sources_single.toml``

Recording run
-------------

A fresh clone of commit fa02301, with ``build/`` empty and ``HOME`` set to an empty folder, ran ``make single-signoff SIGNOFF_FLAGS=--record``. It rebuilt the sources, the bench, synthesis and every layout stage (its final DEF equals the working layout's, sha256 6d93035c...), ran the whole sign-off in both modes in 49 minutes, DRC the longest at 2,922 s, and wrote the derivative's 18 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  lvs          14 of 14 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chios_ofdr_single: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   idle power: ratio 3.45% (limit 15%)
   grid current: PASS

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First pass (736999c)
     - Closed (fa02301, recorded)
   * - Setup slack, slow corner
     - +0.365 ns
     - +0.487 ns (window coefficient read to ``u_window.hi_real_shifted[16]``)
   * - Hold slack, fast corner
     - +0.032 ns (shift), +0.100 ns (func)
     - +0.096 ns in both modes (``u_fft_a.u_result_control.hold_data[58]`` into the result buffer)
   * - Clock latency and skew
     - 1.96 ns, 0.27 ns
     - 1.89 ns, 0.18 ns
   * - Port skew
     - 0.144 ns
     - 0.070 ns
   * - Static IR drop
     - 0.154% (1.85 mV)
     - 0.143% (1.71 mV, ``VDD``)
   * - Power, sustained run
     - 170.7 mW (42.1 mW in the SRAMs)
     - 171.1 mW (42.1 mW in the SRAMs)
   * - Wire length
     - 4.525 m
     - 4.348 m
   * - Lines, branches, mutants
     - 99.1%, 98.9%, 26 of 30 and 17 of 20
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Idle-power ratio, grid current
     - 3.49%, 47.5% of the limit
     - 3.45%, 53.3% of the limit (a Metal1 rail of ``VSS``)

The pending row ``chios_ofdr_single:record`` was taken out before this run, and ``signoff/pending`` lists nothing for the derivative. The run used the bench of commit fa02301; the readout pace and held-back checks that were added after it run in the project's own bench runs (verification notes), the pace check inside the bench that sign-off runs too, and were not part of this run.

Release run
-----------

A second fresh clone, of commit 8df579c (the recorded row and the documents on top of the same layout), with ``build/`` empty and ``HOME`` set to an empty folder, ran ``make single-signoff SIGNOFF_FLAGS=--release``. It rebuilt every stage to the same final DEF (sha256 6d93035c...) and passed under the release bars, the record compared this time; at a release the DRC leaves out the kit's extra rules, which passed in the recording run:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  slack        39 of 39 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 599 s
   PASS  lvs          14 of 14 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1363 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr_single: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: ratio 3.45% (limit 15%)
   grid current: PASS

Its figures equal the recording run's, which the README's Release 1.2 column gives: setup +0.48675 ns, hold +0.096488 ns, 171.1 mW, wire length 4.3475 m, 103,551 synthesized cells, die 3,754,090 um2, idle ratio 3.45%, worst grid segment 53.3%. This run used the bench with the readout pace check inside it (bench 16 of 16, mutants 26 of 30 and 17 of 20 again). The release runs of the block and of Release 1.1 were not made in this session.

CI
--

``.ci/run`` on a clean clone of commit e56fbba, with ``HOME`` unset and ``build/`` linked to an empty folder, passed 46 checks with 0 failed in about 23 minutes. The derivative's nine checks passed, the unit bench of its result control and its bad inputs among them, and its flow through the post-route ECO passed the flow gate. The clone's 1.0 final DEF and 1.1 ECO DEF were the same byte for byte as before (sha256 13adb12b... and 7877edb0...).

Areas without logic below the result buffer
--------------------------------------------

The routed picture shows areas without cells below the result buffer, at about x 1,600 to 2,100 um and y 600 to 700 um, which the first pass shows too, fewer of them. The picture hides fill cells, and the final DEF fills these areas with decaps. Read in 12.5 um bins of the final DEF, 386 bins hold less than 5% logic and more than 80% decap or fill, about 60,000 um2 in all, or 1.7% of the core. The largest area is 6,100 um2 at x 1,638 to 1,800 um and y 625 to 738 um, the next 4,700 um2 at x 1,225 to 1,388 um and y 650 to 775 um. The holes are already in the detailed placement (``detail_place.def``), with the same bins empty, so neither the clock tree, the repair nor the ECO made them.

They are the global placer's own filler cells. The placer spreads the cells to a target density of 0.68 while the movable cells fill 60.6% of the free area (``global_place.log``), so it adds fillers for the difference, 7.4 points of the free area, and these gather where the logic pulls least, here between the stage 3 buffer's logic and the readout. When the fillers are taken out, the holes stay. The first pass had the same cell area and target (its floorplan rebuilt to placement gives the same 60.6%), so it had as many fillers, and they lay elsewhere.

They cost little. None of the 20 worst ``clk`` paths of the flow's final report has a cell inside x 1,500 to 2,250 um and y 500 to 850 um, except one at +0.472 ns with 6 of its 54 cells there, against the worst +0.381 ns. Global routing leaves 13 tracks over capacity in the 250 um bins around them (x 1,500 to 2,250 um, y 500 to 750 um), which detailed routing clears with no violation, and the decaps placed in them add to the supply's capacitance where the logic sits densest beside them. A lower target density would spread the logic over the holes, at the cost of a new layout, and is left for the next layout change.

Not run or open
---------------

Settled after this record (release run record, ``runs/release_runs.rst``): the release runs of the block and of Release 1.1, the held-back count (specification corrected, checker passing), the views at the scaled extraction.

* The release run of the block (Release 1.0) and of the frame skip ECO (Release 1.1) from a fresh clone was not made in this session, so ``make signoff`` has not run end to end for every level.
* The held-back count of the readout reaches 9 against the specification's eight in both backpressure runs of the project's bench (8 queued and 1 waiting on the port); it stays as a listed miss in the verification notes until the specification's wording or the derived readout is settled.
* The ECO's own repair still reads one extraction at nominal capacitance; scaling it as the reports do would change the derivative's layout.
* The hand-off views are written from the nominal extraction; at the slow corner their clock-to-output arcs read up to 0.20 ns shorter than with the scaled one.
