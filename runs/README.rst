Chios-OFDR runs
===============

Each row is a run of the flow at full size, on the commit given. Figures are at the slow corner (slow_1p08V_125C) with 5% OCV and the specification's uncertainty. Before the clock tree, clocks are ideal and wires are estimated from placement, so those figures are estimates of what routing will give. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 8 8 8 8 8 10 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - trial synthesis
     - 0d894d5
     - synthesis
     - -0.92 (estimate)
     -
     -
     -
     -
     - 2.01
     - ``trial_synthesis.rst``
   * - first placement
     - 4b10745
     - detailed placement
     - 0.000 (+0.159)
     - 0.000
     - -0.574
     - 0
     - not routed
     - 2.29
     - ``first_placement.rst``
   * - first route
     - 3efbe73
     - GDS
     - +0.164 (extracted)
     - 0.000
     - +0.004 (fast)
     - 0
     - 0 router
     - 2.36
     - ``first_route.rst``
   * - route after the dma_last reset
     - 9ed1987
     - GDS
     - +0.252 (extracted)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router
     - 2.37
     - ``first_route.rst``
   * - first whole sign-off
     - cce7b27
     - sign-off
     - +0.328
     - 0
     - +0.0023
     - 0
     - see record
     - 2.36
     - ``first_signoff.rst``
   * - frozen outline
     - b533d79
     - GDS
     - +0.164 (extracted)
     - 0.000
     - +0.049 (fast)
     - 0
     - 0 router
     - 2.37
     - ``first_route.rst``
   * - recorded whole sign-off
     - a742f11
     - sign-off
     - +0.285
     - 0
     - +0.042
     - 0
     - 0
     - 2.37
     - ``signoff_frozen.rst``
   * - whole sign-off, SIGNOFF PASS
     - bf43403
     - sign-off
     - +0.285
     - 0
     - +0.042
     - 0
     - 0
     - 2.37
     - ``signoff_frozen.rst``
   * - post-route ECO and decaps
     - 589ff5f
     - GDS
     - +0.155 (extracted)
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - 2.37
     - ``eco.rst``, ``decap.rst``
   * - clean rebuild, recorded whole sign-off
     - 589ff5f
     - sign-off
     - +0.284
     - 0
     - +0.089
     - 0
     - 0
     - 2.37
     - ``clean_rebuild.rst``
   * - clean rebuild, release run, SIGNOFF PASS
     - 5421d1f
     - sign-off
     - +0.284
     - 0
     - +0.089
     - 0
     - 0
     - 2.37
     - ``clean_rebuild.rst``
   * - Release 1.1 ECO, trial 1: repair may size start cells
     - before 0c872dd
     - stopped: 37 start cells moved
     - +0.128
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router
     - 2.38
     - ``eco_frame_skip.rst``
   * - Release 1.1 ECO, trial 2: start cells held
     - 0c872dd
     - GDS, one clock leaf at 9 sinks
     - +0.160 (extracted)
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - 2.38
     - ``eco_frame_skip.rst``
   * - Release 1.1 ECO, trial 3: leaves capped; trial 4: with load isolation
     - between 0c872dd and 45f0037
     - GDS
     - -1.035; -1.221
     - -1.933; -2.087
     - +0.101 (fast)
     - 0
     - 0 router
     - 2.38
     - ``eco_frame_skip.rst``
   * - Release 1.1 ECO: isolation and cone placement
     - 45f0037 (daeb126 the same layout)
     - GDS
     - +0.135 (extracted)
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - 2.38
     - ``eco_frame_skip.rst``
   * - Single-engine derivative, trial outline, taps on the window gate's output
     - settings of ffe35fa before its clock tree change
     - GDS, clock skew 0.760 ns
     - +0.361 (extracted)
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router
     - 1.60
     - ``single_first_pass.rst``
   * - Single-engine derivative, trial outline, taps beside the gate
     - ffe35fa
     - GDS
     - +0.269 (extracted)
     - 0.000
     - +0.093 (fast)
     - 0
     - 0 router
     - 1.60
     - ``single_first_pass.rst``
   * - Single-engine derivative, derived outline, first whole sign-off
     - 0442c6d (signed off at 736999c)
     - sign-off, all but the record passed
     - +0.365 (sign-off)
     - 0.000
     - +0.032 (sign-off, fast)
     - 0
     - 0 DRC
     - 1.61
     - ``single_first_pass.rst``
   * - Single-engine derivative, window memories at 30% of the core width, at global route
     - fa02301
     - global route (24 edges, 25 tracks over capacity)
     - +0.370 (estimate)
     - 0.000
     - +0.101 (fast)
     - 22
     - -
     - 1.61
     - ``single_closure.rst``
   * - Single-engine derivative, closed layout, recording run
     - fa02301
     - whole sign-off, SIGNOFF PASS, recorded
     - +0.487 (sign-off)
     - 0.000
     - +0.096 (sign-off, fast)
     - 0
     - 0 DRC
     - 1.61
     - ``single_closure.rst``
   * - Single-engine derivative, release run from a fresh clone
     - 8df579c (layout of fa02301)
     - whole sign-off under the release bars, SIGNOFF PASS, record within 2%
     - +0.487 (sign-off)
     - 0.000
     - +0.096 (sign-off, fast)
     - 0
     - 0 DRC
     - 1.61
     - ``single_closure.rst``
   * - Release run of every level from one fresh clone: block
     - b000545 (layout of 589ff5f)
     - whole sign-off under the release bars, SIGNOFF PASS, record 20 of 20
     - +0.284 (sign-off)
     - 0.000
     - +0.089 (sign-off, fast)
     - 0
     - 0 DRC
     - 2.37
     - ``release_runs.rst``
   * - the same run: Release 1.1 ECO
     - b000545 (layout of 45f0037)
     - whole sign-off under the release bars, SIGNOFF PASS, record 20 of 20
     - +0.274 (sign-off)
     - 0.000
     - +0.095 (sign-off, fast)
     - 0
     - 0 DRC
     -
     - ``release_runs.rst``
   * - the same run: single-engine derivative
     - b000545 (layout of fa02301)
     - whole sign-off under the release bars, SIGNOFF PASS, record 20 of 20
     - +0.487 (sign-off)
     - 0.000
     - +0.096 (sign-off, fast)
     - 0
     - 0 DRC
     - 1.61
     - ``release_runs.rst``
   * - Release 1.3, first lines (L1)
     - dc2910c
     - final, sign-off power only: 240.01 mW
     - +0.386
     - 0.000
     - +0.098 (fast)
     - 0
     - 0 router
     - not kept
     - ``release_1_3_closure.rst``
   * - Release 1.3, second lines (L2)
     - 42bfc16
     - final, sign-off power 234.33 mW, clocks and slack checks pass
     - +0.305 (sign-off)
     - 0.000
     - +0.072 (sign-off, shift fast)
     - 0
     - 0 router
     - not kept
     - ``release_1_3_closure.rst``
   * - L2 with the tree's leaf diameter at 200 um (L2F)
     - 42bfc16
     - final, sign-off power 233.41 mW, clocks and slack checks pass
     - +0.177 (sign-off)
     - 0.000
     - +0.066 (sign-off, shift fast)
     - 0
     - 0 router
     - 2.36
     - ``release_1_3_cts_trade.rst``
   * - Release 1.3, pins at Release 1.1's places (L3a)
     - 42bfc16 and the uncommitted pin step of 25d828f
     - final; SRAM taps failed: skew 1.463 ns
     - +0.205
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - not kept
     - ``release_1_3_closure.rst``
   * - the same with taps off other taps' trims (L3b)
     - 42bfc16 and the uncommitted pin step of 25d828f
     - final; skew 0.595 ns from a gate-fed tap
     - +0.212
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - not kept
     - ``release_1_3_closure.rst``
   * - Release 1.3 (L3c)
     - 25d828f
     - final, flow gate passes, pins equal Release 1.1's
     - +0.389
     - 0.000
     - +0.101 (fast, both modes)
     - 0
     - 0 router
     - 2.36
     - ``release_1_3_closure.rst``
   * - Release 1.3, recording run
     - 83e04c3 (layout of 25d828f)
     - whole sign-off with the extra DRC rules, SIGNOFF PASS, record written; power 233.8 mW
     - +0.389 (sign-off)
     - 0.000
     - +0.100 (sign-off, fast)
     - 0
     - 0 DRC
     - 2.36
     - ``release_runs.rst``
   * - Release 1.3, release run from a fresh clone
     - 83e04c3 (layout of 25d828f)
     - whole sign-off under the release bars, SIGNOFF PASS, record 20 of 20
     - +0.389 (sign-off)
     - 0.000
     - +0.100 (sign-off, fast)
     - 0
     - 0 DRC
     - 2.36
     - ``release_runs.rst``
   * - Release 1.4, first layout (L0)
     - uncommitted, before e912348
     - final; hold -0.027 ns in shift mode at ``scan_in[1]``
     - +0.481
     - 0.000
     - +0.100 (fast, func)
     - 0
     - 0 router
     - not kept
     - ``release_1_4_closure.rst``
   * - Release 1.4 (L1)
     - e912348
     - final, flow gate passes, spares and port buffers checked, pins equal Release 1.1's
     - +0.338
     - 0.000
     - +0.100 (fast, both modes)
     - 0
     - 0 router
     - 2.41
     - ``release_1_4_closure.rst``
   * - Release 1.4 without the spare flip-flops (experiment)
     - 17cd2ac (``make release-1-4-no-spare-flops``)
     - final; power 233.98 mW (sign-off power check alone), insertion 2.28 ns
     - +0.247
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 router
     - not kept
     - ``release_1_4_closure.rst``
   * - Release 1.4, recording run
     - 2ffb346 (layout of e912348)
     - whole sign-off but DRC, record written; power 237.4 mW
     - +0.338 (sign-off)
     - 0.000
     - +0.100 (sign-off, fast)
     - 0
     - left to the release run
     - 2.41
     - ``release_1_4_closure.rst``
   * - Metal-only change trial
     - e912348
     - one spare inverter, 3 nets routed again; equivalent to the changed RTL, base layers equal
     - +0.338
     - 0.000
     - +0.100 (fast)
     - 0
     - 0 router
     - 2.41
     - ``release_1_4_metal_trial.rst``
   * - Release 1.4, release run from a fresh clone
     - 2ffb346 (layout of e912348)
     - whole sign-off under the release bars, SIGNOFF PASS, record 20 of 20
     - +0.338 (sign-off)
     - 0.000
     - +0.100 (sign-off, fast)
     - 0
     - 0 DRC
     - 2.41
     - ``release_runs.rst``
