Release 1.4.1: the end-of-sweep flag on the metal layers
========================================================

Release 1.4.1 adds ``STATUS.DONE`` and answers counter reads in core reset with OKAY, on Release 1.4's routed database
with spare cells and metal alone (specification, section Release 1.4.1 end-of-sweep flag). The runs below are those of
the working checkout unless a commit is named; the release run is recorded in ``runs/release_runs.rst``.

Change file
-----------

The difference job between Release 1.4's synthesized netlist and the changed copy's (``make release-1-4-1-diff``, 14 s)
ended NOT-EQUIVALENT with exactly two register inputs listed, ``u_axi.s_axi_rdata[5]`` and ``u_axi.read_slverr``, and
three new registers, ``sweep_busy_seen``, ``sweep_fall_held`` and ``u_axi.status_done``. ``scripts/metal_change.py``
then took the cones of those inputs from the new netlist and looked up each net among the nets of Release 1.4's
routed netlist, first by its value on 65,536 biased random patterns (registers and ports keyed by name, a match only
where the routed net's sources lie among the new net's), then by structure:

=====================================  ==========================================================================
Step                                   Result
=====================================  ==========================================================================
Structure alone                        62 gates copied, 99 island cells
Values as well                         17 gates copied as 27 island cells, 19 routed nets reused
Patch terms (a changed input as its    none found: the read data term of ``DONE`` is 1 on too few patterns to pick
routed value OR or AND-NOT a term of   nets by, and the error term has no one, two or three routed nets whose AND
up to three routed nets)               gives it
Fanout of reused nets                  the first layout loaded ``rebuffer24977`` with 11 pins; the derivation now
                                       takes the equal net with the most room and stops beyond 8
=====================================  ==========================================================================

Kit cells that the islands lack were written as island cells of the same function (``a221oi`` as ``a22oi``, inverter
and ``nor2``, for example), each decomposition checked against the kit cell's Liberty function on every input. The
committed ``eco/release_1_4_1.change`` equals the file that ``make release-1-4-1-change`` derives again.

Layout
------

The stage (``make release-1-4-1``, 190 s for the stage and its extraction and timing) mapped the 30 gates onto spares
a median of 32.7 um and at most 111.9 um from their nets' centres, joined the three flip-flops' resets to leaves of the
``aclk`` domain's reset tree (4 to 6 loads before) and their scan enables to leaves of the ``scan_en`` tree, and spliced
them into chains 2 and 7. The two register inputs' old nets lost their only load and were removed, so their drivers'
outputs are open. 92 nets were routed again on Metal2 and Metal3, with 36,860 nets that have wires above Metal3 held
as they were:

========  =====================  ==================
Layer     Taken off old nets     Change's wires
========  =====================  ==================
Via1      400 vias               428 vias
Metal2    424 segments           848 segments
Via2      345 vias               702 vias
Metal3    314 segments           713 segments
Via3      80 vias                none
Metal4    68 segments            none
Via4      54 vias                none
Metal5    82 segments            none
========  =====================  ==================

The first sign-off run named Via3 to Metal5 among the frozen layers and failed them, since 24 touched nets had lost
segments there:

.. code-block:: text

   fail layer/Via3: 24 changes: _0018_ (Via3_XY gone from 583.2 527.52), _0034_ (Via3_XY gone from 388.32 542.22), ...
   fail layer/Metal5: 16 changes: _0018_ (Via4_YX gone from 583.2 547.26), ...

The frozen table now keeps TopVia1 to TopMetal2 with the base layers, clock tree, ports, pins and outline, and passes
10 of 10. The GDS comparison lists nine layers that differ (``runs/release_1_4_1_layers.rst``), none of them a base
layer; on Via3 to Metal5 shapes were only removed.

Checks
------

======================================  ====================================================================
Check                                   Result
======================================  ====================================================================
Equivalence, RTL to synthesized         EQUIVALENT, 76 s
Equivalence, synthesized to routed      undecided until the three spares carried their registers' names
                                        (``scripts/spare_names.py``), then EQUIVALENT, 3 s
Four-state reset check                  3 of 3 on the RTL, the synthesized and the routed netlist; the cut
                                        reset of ``dma_valid`` fails on the routed netlist
Scan flush                              8 of 8 chains; chain 2 holds 2,236 flip-flops, chain 7 317
Clock report                            insertion 2.432 ns, skew 0.412 ns (slow); 1.148 and 0.214 ns (fast)
Clock arrivals against Release 1.4      16,133 pins, largest difference -6.5 ps (slow) and -2.9 ps (fast);
                                        the first comparison, at 5 ps, failed 16 pins of ``aclk``'s ungated
                                        root, whose root net lost 1.0 fF of coupling
Paths through the change                setup at least +3.667 ns (slow), hold at least +0.178 ns (fast), func
                                        and shift modes; recovery into the spares +4.332 ns
Strict antenna rules                    0 markers in 31 categories (47.9 min)
DRC with the kit's extra rules          862 rules, 0 markers (``--only drc``, 3,834 s)
Views against Release 1.4's             ports and arcs kept; a new recovery arc of ``aresetn`` against
                                        ``clk`` in the shift models; ``s_axi_arready`` clock-to-output +0.35 ns
Views trial in the small top            120 of 120, largest difference 0.006 ns
Pins against Release 1.1                outline and all 267 pins equal
Bench on the RTL                        12 of 12 runs, with ``done`` and ``reset_reads`` in the ``axi`` run
Own mutants of the change               8 of 8 caught
======================================  ====================================================================

The bench first carried the two new tests as runs of their own; sign-off's design check refused 14 runs (at most 12),
so they now run inside the ``axi`` run.

Recording run
-------------

``make release-1-4-1-signoff`` with ``--record`` and every check but DRC, on the layout above, passed 28 checks and
failed one, the mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 517 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   PASS  frozen       10 of 10 items passed, 994 s
   PASS  power        4 of 4 items passed, 1106 s
   PASS  lvs          14 of 14 items passed, 1792 s
   PASS  routing      6 of 6 items passed, 1824 s
   figures: ... power_mw=237.4 period_ns=7.8125 setup_slack_ns=0.33778 hold_slack_ns=0.10036 ...

The change moved the draw: mutant 29 now takes the reset off ``sweep_fall_held``. That register is loaded on every
``clk`` edge from ``sweep_busy_seen``, which the same reset clears, so it is 0 from the first edge of any reset of the
``aclk`` domain, and the synchronizer holds that reset for at least two ``aclk`` cycles; no input reaches a
difference, and the prover left the mutant undecided. The four other survivors are Release 1.4's (0, 1, 7 and 16, for
the reasons in the verification notes). The control draw passed. The item stands in ``signoff/pending``.

Against Release 1.4's recording run:

===================================  ==============  ==============
Figure                               Release 1.4     Release 1.4.1
===================================  ==============  ==============
``power_mw`` (sustained, typical)    237.397         237.401
``setup_slack_ns``                   0.337758        0.337776
``hold_slack_ns``                    0.100359        0.100359
``wire_length_um``                   6,680,670       6,684,810
``timed_endpoints``                  67,307          67,325
``synth_cells``                      145,712         145,709
===================================  ==============  ==============

The worst setup and hold paths of the block are Release 1.4's; the change's own paths have more than 3.6 ns of setup
and 0.17 ns of hold to spare.
