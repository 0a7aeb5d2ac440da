Release 1.1 frame skip ECO
==========================

The ECO adds the ``FRAME_SKIP`` register (the Release 1.1 document gives the plan, the specification the function) to the Release 1.0 final layout. ``make frame-skip`` applies the patches of ``eco/`` to a copy, synthesizes it, finds the changed register inputs, writes the patch (``scripts/eco_diff.py``) and runs ``flow/eco_frame_skip.tcl`` on ``build/chios_ofdr/final.odb``. Every figure below is from the stage's report (``build/frame_skip/reports/eco_frame_skip.rpt``) of commit daeb126, unless a sign-off run is named.

How the stage got there
-----------------------

Four trials decided the stage's form; each ran the whole stage on the same patch, from uncommitted states between the commits named in the table of runs.

1. The stage first let the post-route repair size start cells, as the 1.0 ECO stage does. It resized 182 cells, legalization then moved 37 of them, and the stage stopped, as it must when a start cell moves. The stage now holds every start cell out of the repair, which only sizes and buffers new cells and nets.
2. With start cells held, the stage met setup (+0.160 ns), but one engine's new flip-flop had taken a clock leaf that already had 8 sinks, the library's fanout limit, and the flow read one fanout violation. A new flip-flop now takes only a leaf with fewer than 8 sinks and at most two new ones, and starts beside that leaf's register.
3. That moved the new flip-flops and with them the gates' start places, and engine B's new comparator was left at -1.035 ns at the slow corner; the repair resized one cell and gave up. The path started at ``u_sequencer.snap_frame_limit[1]``, a start flip-flop whose output now drove both engines' new comparators (0.12 pF, 0.73 ns slew), and ran through a chain of eleven ``a221oi_1`` cells placed alternately about 130 um apart, because each copied gate had started at the mean of the pins it joins. Trial 2 had met setup on the same logic by chance of those places.
4. Load isolation alone (each database net read by new cells reaches them through a new buffer beside its driver where the driver is over 100 um away) left the chain's places as they were (-1.221 ns). With each copied gate starting beside the register whose cone it first serves as well, the patch met setup before the repair (+0.143 ns), and the repair added 29 cells.

Plan against result
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Item
     - Plan
     - Result
     - Sign-off bound
   * - Changed register inputs found by the difference job
     - 14
     - 14
     -
   * - Registers added
     - 26
     - 26
     -
   * - Gates copied, tie cells, isolation buffers
     - 382, 12, 248
     - 382, 12, 248
     -
   * - Cells added by the repair
     - 29
     - 29
     -
   * - Cells added (sign-off's ``cells_added``)
     - 697
     - 697
     - at most 870
   * - Cells removed (``cells_removed``)
     - 179
     - 179
     - at most 225
   * - Start cells moved or resized
     - 0
     - 0, 0
     - 0, 0
   * - Nets routed again (``nets_rerouted``, as sign-off counts; the stage counts 1,089)
     - 1,409
     - 1,409
     - at most 1,760
   * - Fill and decap cells removed and placed again
     - not bounded
     - 1,402 and 939
     -

The plan's counts are those of the trial ECO at the plan's commit; the sign-off figures are from ``signoff run signoff/chios_ofdr_eco.toml --only lock,design,frozen,goals`` on the same layout.

Before and after
----------------

Release 1.0 is the final layout of commit 589ff5f, which make rebuilds byte for byte; Release 1.1 is the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source
   * - Logic cells placed, and fill and decap cells
     - 163,202 and 175,387
     - 163,720 and 174,924
     - stage area reports
   * - Setup slack, func mode, slow and fast corner (ns)
     - +0.164, +2.376
     - +0.135, +2.374
     - stage mode reports (flow extraction)
   * - Hold slack, func mode, slow and fast corner (ns)
     - +0.210, +0.101
     - +0.211, +0.101
     - stage mode reports
   * - Setup and hold slack, shift mode, fast corner (ns)
     - +29.153, +0.094
     - +29.151, +0.096
     - stage mode reports
   * - Clock insertion delay and skew over every register and SRAM clock pin, slow corner (ns)
     - 1.930, 0.425
     - 1.942, 0.436
     - ``make clock-report`` (``make frame-skip-checks`` for 1.1)
   * - Power of the sustained run, typical corner (mW)
     - 268.4 (67.3 in SRAMs)
     - 268.8 (67.3 in SRAMs)
     - sign-off power check (``--only power`` for 1.1)

The worst path through new logic in each clock (``reports/eco_frame_skip.new_logic_path.rpt``, slow corner): ``u_sequencer.core_acknowledge`` to ``u_axi.s_axi_rdata[3]`` through the copied read multiplexer, +3.176 ns in the ``aclk`` group; ``g_engine_b.u_fft_b.u_flop_stages.stage[5].butterfly_tag[1]`` to engine B's ``input_pending`` through the copied complete-block rule, +1.869 ns in the ``clk`` group. The block's worst setup path (+0.135 ns) lies outside the new logic: a start path lost 0.029 ns to the loads that the isolation buffers add.

Checks on the ECO's layout
--------------------------

``make frame-skip-checks`` at commit daeb126:

* Equivalence, in two steps: the patched RTL against the patched copy's synthesized netlist (exit 0, 94 s) and that netlist against the ECO's routed netlist, register by register (exit 0, 3 s).
* Four-state reset check of the patched RTL and synthesized netlist: 3 passed, 0 failed each.
* Scan flush on the new chain lengths (2,229 flip-flops in chains 0 to 5, 2,228 in chain 6, 316 in chain 7): every chain passed, 256 bits compared each.
* Clock report: insertion 1.942 ns and skew 0.436 ns at the slow corner, insertion 0.849 ns at the fast corner, at most 8 loads on any clock net.

``make frame-skip-bad`` appends to the patch a line that moves one start cell by 4.8 um; the stage stops with "moved 1 start cells at placement". ``tests/eco_gate_cases.sh`` sees the ECO's gate pass its good case and fail each of seven bad ones.

Not checked
-----------

* The long bench sweep across the frame-number wrap checks frame numbers, counts and order, not spectral data; the unit bench of the result control checks data across the wrap.
* The exact edge at which a ``FRAME_SKIP`` write stops applying to the sweep in progress is specified but not run; the bench writes 200 samples before and 300 after the pulse.
* The stage reads one extraction for both corners, as the rest of the flow does, and does not repair antennas, since it found none.

Release 1.1 sign-off
--------------------

A fresh clone of commit c68911e, with ``build/`` linked to an empty folder and ``HOME`` set to an empty folder, ran ``make frame-skip-signoff SIGNOFF_FLAGS=--release``. It rebuilt the 1.0 flow, the patched copy, its synthesis, the difference job, the patch and the ECO stage (final DEF the same, byte for byte, as the working build's), merged the GDS, and ran ``signoff run signoff/chios_ofdr_eco.toml --release`` (33 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  lvs          14 of 14 items passed, 1785 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr_eco: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` marks the run as a release. Its figures: setup +0.274 ns (slow corner), hold +0.095 ns (fast corner; +0.241 slow, +0.162 typical), clock latency 1.87 ns and skew 0.23 ns, port skew 0.067 ns, static drop 0.188% on ``VDD`` and 0.082% on ``VSS``, power 268.8 mW on the sustained run (67.3 mW in the SRAMs), wire length 6.474 m (1.0: 6.327 m), lines 99.4% and branches 99.1%, mutants 26 of 30 and 17 of 20, 148,883 synthesized and 163,720 placed cells, utilization 62.8%, DRC 0 markers (main rules; a release leaves out the extra rules of a block this size), LVS clean, 0 antenna nets, and the ECO's figures: 697 cells added, 179 removed, 0 resized, 0 moved, 1,409 nets routed again.

The target then ran the idle-power ratio, which stopped: the project's script took the idle run's name only in the form ``test=idle``, while the ECO's configuration names its runs by their plusargs (``+test=idle +cases=...``), and it compared the 1.0 layout's input files. The script now reads both forms of a run's name and takes the files to compare from make (its bad cases still fail). On the same two reports of the release run it gives 4.287 mW of standard-cell power idle against 201.506 mW sustained, a ratio of 2.13% (limit 15%, PASS). The grid current check on the release run's IR results passed: the worst segment carries 45.4% of its limit, on a ``VSS`` Metal1 rail, as in Release 1.0.

The stricter antenna check on the ECO's GDS (``make antenna-strict`` with ``BUILD=build/frame_skip``) gave 0 markers in 31 categories in 46.6 minutes. The 1.1 views (``make frame-skip-views``) passed the views check (1,964 items) and the trial in the small top (73 checks, largest difference 0.015 ns).

CI (``.ci/run`` with ``HOME`` unset, on a clean clone): commit a09b361 passed 37 of 37 checks in 1,396 s, and commit 8d113e0, the last with a change outside the records, 37 of 37 in 1,346 s.
