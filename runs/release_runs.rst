Release runs of every level
===========================

One fresh clone of commit b000545, with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--release`` end to end: it rebuilt the block (Release 1.0), signed it off, then the frame skip ECO (Release 1.1) and the single-engine derivative (Release 1.2), each followed by its idle-power ratio and grid current check, and then made each level's views with their check and trial in the same clone. The commit carries the views and flow reports on sign-off's basis and the corrected held-back count, described below. Nothing of ``rtl/`` and no layout script changed, and the three final DEFs came out byte for byte as before.

Flow reports and views on sign-off's basis
------------------------------------------

The block's flow reports read the kit's standard-cell Liberty (release 0.1.4) and one extraction at nominal capacitance for both corners, extracted by the router with the cut resistance that its estimate settings leave in the technology (a ten-thousandth of the LEF's). Sign-off reads the open flow platform's copy of the Liberty (release 0.1.3), extracts with each cut at the resistance of the technology LEF, and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast corner. On the block's final layout the flow's figures were compared with the release run's sign-off, one setting at a time, with ``scripts/correlate.tcl`` (one session a corner, the functional constraints, every setup endpoint at the slow corner and every hold endpoint at the fast corner that sign-off lists, 32,584 and 32,579 of them):

.. list-table:: Block, worst slack and each endpoint's slack against sign-off (ns)
   :header-rows: 1
   :widths: 36 14 26 14 26

   * - Setting, each added to those above
     - Setup, slow
     - Endpoints, flow less sign-off
     - Hold, fast
     - Endpoints, flow less sign-off
   * - Router, kit Liberty, its own cut resistance, nominal capacitance (the flow's reports before)
     - +0.155
     - -0.434 to +0.294 (4,539 above)
     - +0.101
     - -0.091 to +0.078 (6,732 above)
   * - Sign-off's Liberty
     - +0.365
     - -0.203 to +0.370
     - +0.111
     - -0.068 to +0.129
   * - Cut resistance of the technology LEF
     - +0.366
     - -0.203 to +0.325
     - +0.108
     - -0.020 to +0.101
   * - Capacitance scaled by corner
     - +0.163
     - -0.260 to +0.035 (759 above)
     - +0.101
     - -0.022 to +0.069 (20,513 above)
   * - Extraction and timing in the open timer
     - +0.284
     - -0.100 to +0.002 (59 above)
     - +0.089
     - 0.000 to +0.002 (64 above)
   * - Sign-off
     - +0.284
     -
     - +0.089
     -

"Above" counts endpoints where the flow reads more than 1 ps more slack than sign-off, which is the optimistic side. The flow's old reports were 0.129 ns pessimistic at the worst setup path, because the kit's Liberty, whose input pins carry capacitance ranges, reads that path 0.21 ns slower, but 0.012 ns optimistic at the worst hold path and up to 0.294 ns optimistic at single setup endpoints. With sign-off's Liberty, cuts and scale the router still differs: its own extractor and timer read the worst setup path 0.121 ns slower but single endpoints up to 0.035 ns faster, and the worst hold path 0.012 ns better. The same on the derivative's first-pass layout: up to 0.076 ns above sign-off at single setup endpoints with sign-off's extraction read into the router, and the worst hold 0.011 ns above. The open timer, which sign-off runs, wrote the same SPEF as sign-off byte for byte (compared on the derivative's first-pass layout) and gave sign-off's worst slacks exactly.

The final and ECO reports of every level therefore run in the open timer on the stage's DEF, with sign-off's Liberty, each cut at its LEF resistance and the scale by corner (commits b05e7a0 and 6965c1c). The ECO's repair still runs in the router on its own extraction, so the released layouts rebuild byte for byte. The 0.100 ns by which the last step still parted at a few endpoints came from the order of the reads: the constraints count the port budgets from the register at each clock's mean arrival, and read before the parasitics they took another register. Read after them, as sign-off reads them, the port endpoints agreed exactly (below), and the reports read them so since commit 18a2d3d. The block's flow then gave sign-off's slack in every mode and corner: +0.284 and +2.489 ns of setup (slow, fast) and +0.089 ns of hold in the functional mode, +26.551 and +29.362 ns of setup in the shift mode.

Flow slack at sign-off's extraction
-----------------------------------

The flow's reports on each released layout now equal sign-off's figures. They are also the margin that the ECO's repair, on its own nominal extraction, leaves for the next layout change:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow report, functional mode
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Worst setup slack, slow corner
     - +0.284 ns
     - +0.274 ns
     - +0.487 ns
   * - Worst hold slack, fast corner
     - +0.089 ns
     - +0.095 ns
     - +0.096 ns
   * - Sign-off, release run
     - +0.284, +0.089 ns
     - +0.274, +0.095 ns
     - +0.487, +0.096 ns

Views
-----

The hand-off models of every level are written by the router, one mode and corner a session, from the final report's extraction (sign-off's) and sign-off's Liberty, with the 5% derate in their checks. The router's timer is the one term that still separates them from sign-off, so it was measured on the paths of one input and one output of each clock, on the block, with sign-off's SPEF read into both timers and the constraints read after it:

.. list-table:: Block, slack in ns: router (the models' timer) against sign-off
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Endpoint
     - Corner
     - Setup, router
     - Setup, sign-off
     - Hold, router
     - Hold, sign-off
   * - ``dma_valid`` (output, ``clk``)
     - slow
     - 2.062
     - 2.096
     - 1.206
     - 1.239
   * - ``s_axi_rdata[31]`` (output, ``aclk``)
     - slow
     - 6.298
     - 6.340
     - 1.422
     - 1.465
   * - ``adc_x[0]`` to ``u_beat_delay.delay_x[0][0]``
     - slow
     - 3.306
     - 3.306
     - 0.590
     - 0.590
   * - ``s_axi_awvalid`` to ``u_axi.aw_seen``
     - slow
     - 7.062
     - 7.062
     - 0.498
     - 0.498
   * - ``dma_valid``
     - fast
     - 3.084
     - 3.147
     - 0.321
     - 0.384
   * - ``s_axi_rdata[31]``
     - fast
     - 7.464
     - 7.483
     - 0.495
     - 0.514
   * - ``adc_x[0]`` to ``u_beat_delay.delay_x[0][0]``
     - fast
     - 4.031
     - 4.031
     - 0.179
     - 0.179
   * - ``s_axi_awvalid`` to ``u_axi.aw_seen``
     - fast
     - 7.707
     - 7.707
     - 0.173
     - 0.172

The open timer on the same inputs gave every sign-off figure of the table to the picosecond. On the inputs the router agrees within 0.5 ps. On the outputs it spreads the clock-to-output paths wider than sign-off, 0.034 to 0.064 ns in both setup and hold, which is pessimistic on both sides. The views trial then compares each model with the router's timing of the netlist: the outputs agree within 0.004 ns, pessimistic, and the inputs' hold is up to 0.016 ns optimistic (``s_axi_wdata[31]``, slow corner), because the model lumps the pin's wire inside the block into one capacitance (integration notes). That is the only term in which the models read better than sign-off, and the integration notes ask the SoC to keep 0.025 ns of hold margin at the block's inputs for it.

Models written in the open timer were tried and not kept. They carry no minimum period for the clocks, and the open timer could not time the trial's top: linked with its hierarchy, it took no parasitics on the port nets, and the standalone timer none on the inputs', which left the two timings 0.2 to 0.6 ns apart.

Release run
-----------

The clone rebuilt every stage of the three levels and signed each off in turn, with the release bars (at a release the DRC of a level over 10,000 cells leaves out the kit's extra rules, which passed in each level's recording run). The run started at 19:08 and the sign-off of the last level ended at 21:25, with the block's, the ECO's and the derivative's sign-off taking about 45, 40 and 30 minutes. Its final DEFs are the released ones, byte for byte (sha256 13adb12b..., 7877edb0..., 6d93035c...). The verdicts, with the slowest steps:

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: ratio 2.09% (limit 15%)
   grid current: PASS

   PASS  frozen       6 of 6 items passed, 807 s
   PASS  lvs          14 of 14 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 2159 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr_eco: 31 passed; not applicable: rebuilt, levels, faults
   idle power: ratio 2.13% (limit 15%)
   grid current: PASS

   PASS  lvs          14 of 14 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr_single: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: ratio 3.45% (limit 15%)
   grid current: PASS

Every figure that the README's three columns take from sign-off came out the same, to their last digit:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup slack, slow corner; hold slack, fast corner
     - +0.284, +0.089 ns
     - +0.274, +0.095 ns
     - +0.487, +0.096 ns
   * - Clock latency and skew, slow corner; port skew
     - 1.85, 0.20 ns; 0.059 ns
     - 1.87, 0.23 ns; 0.067 ns
     - 1.89, 0.18 ns; 0.070 ns
   * - Static IR drop, VDD
     - 0.188% (2.26 mV)
     - 0.188% (2.26 mV)
     - 0.143% (1.71 mV)
   * - Power, of which SRAMs
     - 268.4, 67.3 mW
     - 268.8, 67.3 mW
     - 171.1, 42.1 mW
   * - Coverage, lines and branches
     - 99.5%, 99.2%
     - 99.4%, 99.1%
     - 99.1%, 98.9%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Wire length
     - 6.327 m
     - 6.474 m
     - 4.348 m
   * - Synthesized and placed cells
     - 149,029 and 163,202
     - 148,883 and 163,720
     - 103,551 and 114,242
   * - Idle ratio; worst grid segment
     - 2.09%; 45.3% (VSS Metal1)
     - 2.13%; 45.4% (VSS Metal1)
     - 3.45%; 53.3% (VSS Metal1)

In the same clone each level's views were made and checked, and tried in the small top, with their bad cases failing as they must: views check 3,064, 3,064 and 3,050 passed, and 120 trial checks passed for each, with the largest differences -0.018, -0.018 and -0.005 ns. ``make power-slack`` then read the three run folders for the record of where the power and the slack go (``runs/power_slack.rst``).

CI
--

``.ci/run`` on a clean clone of commit b000545, and again of commit 18a2d3d, with ``HOME`` unset, ``THREADS`` at 4 and the release run beside it on the same machine, passed 48 checks with 0 failed in 41 minutes each time. The reports and views in the open timer add about 10 minutes to the flow's part (the ECO and final reports took 4 to 6 minutes a level, against under one before). On an otherwise idle machine with the default 8 threads, ``.ci/run`` on a clean clone of commit 98496a0 passed the same 48 checks in 36 minutes (2,178 s), above the 30 minutes that CI aims at.

Not run or open
---------------

* The models' input hold reads up to 0.016 ns better than the netlist (above); the integration notes give the margin that covers it.
* The ECO's repair still runs on the router's extraction at nominal capacitance; a new layout change is repaired on its figures and judged on sign-off's.
* The stricter antenna check was not run again; no layout changed.

Release 1.3
-----------

A recording run on the working checkout (layout of commit 25d828f, figures committed as 83e04c3) and then a release run
from a fresh clone of commit 83e04c3, with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder:
``make release-1-3-signoff SIGNOFF_FLAGS=--release`` (04:09:55 to 04:57:24), then ``make release-1-3-pins
release-1-3-pins-bad``, ``make release-1-3-views`` and ``make release-1-3-views-trial`` in the same clone. The release
run rebuilt the copy, synthesis and every layout stage; its final DEF (sha256 9ac808baf08d96a6...) equals the recorded
layout's.

.. list-table:: Release 1.3, recording run and release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recording run (extra DRC rules)
     - Release run
   * - Verdict
     - SIGNOFF PASS, 29 passed (record written)
     - SIGNOFF PASS, 30 passed, record 20 of 20
   * - ``power_mw`` (goal at most 240)
     - 233.803
     - 233.803
   * - Setup slack, slow; hold slack, every corner and mode (ns)
     - +0.389, +0.100
     - +0.389, +0.100
   * - Clock latency, skew, port skew (ns); clock-pin slew (ps)
     - 2.14, 0.21, 0.08; 68
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.229% (2.75 mV), 0.068%
     - the same
   * - Idle ratio; grid current, worst segment
     - 2.64% (4.39 mW against 166.5 mW); 41.9% (a Metal1 rail of ``VDD``)
     - the same
   * - DRC time
     - 4,961 s, main and extra rules
     - 1,737 s, main rules
   * - Synthesized and placed cells; utilization
     - 145,712 and 159,851; 62.6%
     - the same
   * - Abstract's pins against Release 1.1's
     - 
     - PASS, outline and all 267 pins; moved and renamed pins fail
   * - Views check; trial in the small top
     - 
     - 3,064 passed; 116 passed, 4 failed (``s_axi_awvalid`` and ``s_axi_wdata[31]`` at the slow corner, up to 0.050 ns against the bound of 0.025 ns)

The project's checks on the same layout in the working checkout (``make release-1-3-checks``): equivalence of the routed
netlist with the Release 1.3 RTL in two steps (both EQUIVALENT), four-state reset check 3 of 3 on the RTL and the
synthesized netlist, scan flush of all eight chains, clock report (insertion 2.223 ns, skew 0.403 ns at the slow corner).
``make release-1-3-antenna-strict``: 0 markers in 31 categories (46.5 minutes).

Release 1.4
-----------

A recording run on the working checkout (layout of commit e912348, figures committed as 2ffb346) with every check but
DRC (``make release-1-4-signoff SIGNOFF_FLAGS="--record --only ..."``, 06:33:08 to 07:02), and then a release run from
a fresh clone of commit 2ffb346, with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder:
``make release-1-4-signoff SIGNOFF_FLAGS=--release`` (07:02:21 to 07:50:24), then ``make release-1-4-pins
release-1-4-pins-bad``, ``make release-1-4-ports release-1-4-ports-bad``, ``make release-1-4-views`` and ``make
release-1-4-views-trial`` in the same clone (done at 07:52:11). The release run rebuilt the copy, synthesis and every
layout stage; its final DEF (sha256 649aa8b6dbdfbc7b...) equals the recorded layout's. The recording run left DRC to
the release run, because the sign-off leaves the kit's extra rules out of a release run of a block this size and the
recorded figures hold no DRC figure.

.. list-table:: Release 1.4, recording run and release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recording run (no DRC)
     - Release run
   * - Verdict
     - SIGNOFF PARTIAL, 28 passed, DRC not run (record written)
     - SIGNOFF PASS, 30 passed, record 20 of 20
   * - ``power_mw`` (goal at most 240)
     - 237.397
     - 237.397
   * - Setup slack, slow; hold slack, every corner and mode (ns)
     - +0.338, +0.100
     - +0.338, +0.100
   * - Clock latency, skew, port skew (ns); clock-pin slew (ps)
     - 2.29, 0.28, 0.13; 69
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.115% (1.38 mV), 0.112%
     - the same
   * - Idle ratio; grid current, worst segment
     - 4.19% (7.13 mW against 170.1 mW); 71.6% (a Metal1 rail of ``VDD``)
     - the same
   * - DRC
     - not run
     - 0 markers, main rules (1,759 s)
   * - Synthesized and placed cells; utilization
     - 145,712 and 163,675 (2,988 spare cells); 63.4%
     - the same
   * - Abstract's pins against Release 1.1's
     - 
     - PASS, outline and all 267 pins; moved and renamed pins fail
   * - Spare islands and port buffers
     - 
     - 9 of 9 passed (83 islands, 261 port buffers, the largest 13.9 um beyond the nearest row); the bad layout fails
   * - Views check; trial in the small top
     - 
     - 3,064 passed; 120 of 120 passed, largest difference 0.006 ns

The project's checks on the same layout in the working checkout (``make release-1-4-checks``): equivalence of the routed
netlist with the Release 1.3 RTL in two steps (both EQUIVALENT), four-state reset check 3 of 3 on the RTL and the
synthesized netlist, scan flush of all eight chains, clock report (insertion 2.432 ns, skew 0.412 ns at the slow
corner, SRAM clock pins 0.232 to 0.282 ns ahead). ``make release-1-4-antenna-strict``: 0 markers in 31 categories
(49.9 minutes).


Release 1.4.1
-------------

A recording run on the working checkout (the layout of ``make release-1-4-1``, final DEF fe1d3c90..., figures
committed as 8561fa1) with every check but DRC (``make release-1-4-1-signoff SIGNOFF_FLAGS="--record --only ..."``,
16:07 to 16:38), and then a release run from a fresh clone of commit 8561fa1 with ``build/`` linked to an empty folder
and ``HOME`` set to an empty folder: ``make release-1-4-1-signoff SIGNOFF_FLAGS=--release`` (16:47:50 to 17:32:29),
then ``make release-1-4-1-power-checks``, ``make release-1-4-1-pins release-1-4-1-pins-bad``, ``make
release-1-4-1-views-compare release-1-4-1-views-compare-bad`` and ``make release-1-4-1-views-trial`` in the same clone
(done at 17:40:25). The release run rebuilt Release 1.4 from synthesis (final DEF 649aa8b6..., Release 1.4's) and
Release 1.4.1 from it by the metal-only stage (fe1d3c90..., the recorded layout's).

.. list-table:: Release 1.4.1, recording run and release run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Recording run (working checkout)
     - Release run (fresh clone, ``--release``)
   * - Verdict
     - SIGNOFF FAIL, 28 passed, mutants failed, DRC not run (record written)
     - SIGNOFF FAIL, 30 passed, mutants failed, record 20 of 20
   * - Mutants, all and control
     - 25 of 30 (bar 26), 18 of 20
     - the same
   * - Frozen table
     - 10 of 10 (ports, pins, pin order, outline, base layers, clock tree, TopVia1 to TopMetal2)
     - the same
   * - ``power_mw`` (goal at most 240)
     - 237.401
     - 237.401
   * - Setup slack, slow; hold slack, every corner and mode (ns)
     - +0.338, +0.100
     - +0.338, +0.100
   * - Clock latency, skew, port skew (ns); clock-pin slew (ps)
     - 2.29, 0.28, 0.13; 69
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.115% (1.38 mV), 0.112%
     - the same
   * - Idle ratio; grid current, worst segment
     - 4.19% (7.13 mW against 170.1 mW); 71.6% (a Metal1 rail of ``VDD``)
     - the same
   * - DRC
     - not run
     - 0 markers, 590 main rules (1,747 s); the kit's extra rules are left out of a release run of this size, and
       passed apart on the same layout in the working checkout (862 rules, 0 markers, 3,834 s)
   * - Abstract's pins against Release 1.1's
     -
     - PASS, outline and all 267 pins; moved and renamed pins fail
   * - Views check; comparison with Release 1.4's; trial in the small top
     -
     - 3,064 passed; ports and arcs kept in all four models; 120 of 120 passed, largest difference 0.006 ns

The mutant check fails in both runs on the draw's mutant 29 (``signoff/pending``; runs, Release 1.4.1 record). The
project's checks on the same layout in the working checkout are listed in that record.
