Single-engine derivative: first full pass
=========================================

The derivative ``chios_ofdr_single`` was synthesized, placed and routed on a trial outline, its outline was derived from the trial's cell area, and it was routed again on that outline and signed off whole. Every stage uses the block's scripts with the level's settings in ``flow/single.tcl`` (``make single``). Times are for 8 threads, routing included.

Synthesis
---------

``make single-synth`` gave 103,558 cells and 2.004 mm2, including the seven macros' 0.643 mm2, against the block's 149,040 cells (0.695 of it). Engine A alone is 57,565 cells, more than the block's engine A (51,032): the block's flat synthesis shares logic between the two engines' identical twiddle tables, which the derivative cannot. The window unit keeps both folds (10,720 cells against 11,174), since the derivative's top leaves the window unit as it is. The specification's Sizing section corrects the planned size from 73,000 to about 104,000.

Trial outline
-------------

The trial die was 2,500 by 1,667 um (core 2,459.5 by 1,617.8 um). The first run (the settings of commit ffe35fa, before its change to the clock tree step) routed cleanly with setup met, but the clock tree missed the skew target:

.. code-block:: text

   flow: cts clock clk, 9856 pins, insertion 2.441 ns, skew 0.669 ns
   flow: final clock clk, 9856 pins, insertion 2.349 ns, skew 0.760 ns

The window unit's registers arrived at 2.37 to 2.44 ns against 1.98 to 2.14 ns for the rest. The tree's path showed the window gate (``u_gate_window``, an sg13g2_slgcp_1) driving 0.073 pF with a 0.46 ns slew: the SRAM clock step had hung the taps of two window macros straight on the gate's output, 150 and 270 um away, so the weak gate drove their wires and slowed its whole branch by about 0.4 ns. In the block no tap had landed on a gate's output. A second trial that kept taps off every gate output stopped, because the coefficient memory's tap then found no tree net early enough. The fix that stayed places a tap that a gate feeds beside the gate, so that the gate drives only a short wire and the tap's buffer drives the run to the SRAM. Taps fed by buffers stay at their SRAM, so the block's layout is unchanged (its final DEF was rebuilt and compared byte for byte after each change).

.. list-table::
   :header-rows: 1

   * - Trial run
     - Clock skew at final (ns)
     - Insertion (ns)
     - Setup (ns)
     - Hold, fast (ns)
   * - taps on the gate's output
     - 0.760
     - 2.349
     - +0.361
     - +0.100
   * - taps beside the gate
     - 0.460
     - 2.045
     - +0.269
     - +0.093

With the fix the trial had 1,604,434 um2 of standard cells after the clock tree and repair (``cts_repair`` area report), 56.5% of its core once routed, 0 router violations after 7 passes, and 103 gcell edges over their adjusted capacity at global route after repair, all with free tracks.

Derived outline
---------------

From that area the specification's Floorplan section derives the outline: (1.604 + 0.643) / 0.62 = 3.62 mm2 of core, a 3:2 core of 2,332 by 1,555 um, and with the 20 um margins a 3:2 die of 2,373 by 1,582 um (3.754 mm2). Snapped to sites and rows, the core is 2,332.3 by 1,534.7 um. ``make single`` at commit 0442c6d built it:

.. code-block:: text

   flow: die 2373.0 x 1582.0 um, core 2332.32 x 1534.68 um in 406 rows
   flow: final clock clk, 9856 pins, insertion 1.976 ns, skew 0.450 ns
   flow: final both clocks, insertion 2.008 ns, skew 0.482 ns
   flow: final at slow, worst setup slack 0.299 ns, TNS 0.000 ns, worst hold slack 0.092 ns
   flow: final has 114145 cells, 62.8% of the core with macros

The post-route ECO added 42 hold cells, and the router left no violation after it. At global route 181 gcell edges exceed their adjusted capacity by 257 tracks, all with free tracks, against 103 on the trial outline and 79 in the block. Most of them lie between x of 1,000 and 1,500 um and y of 1,000 and 1,250 um, in engine A's stage 2 twiddle logic (``u_fft_a.u_twiddle2``), which the placer pulls into the 166 um channel between the delay line and the result buffer, below the stage 2 buffer. That channel is the first thing to widen at closure.

The worst setup paths in the flow at the slow corner:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - +0.299
     - ``u_window.u_coef_hi.read_data[12]`` to ``u_window.hi_imag_shifted[11]``, the window multiply
   * - +0.319
     - ``u_resample_x.h0_4[1]`` to ``u_resample_x.scaled_5[19]``, the Farrow sum
   * - +0.319
     - CORDIC stage 4 to stage 5 in ``u_tracking``
   * - +0.357
     - ``u_fft_a.u_result`` macro read to ``u_fft_a.u_result.read_data[3]``, the 512-word macro's clock-to-output

Own checks
----------

On the derived layout at commit 0442c6d (``make single-checks``, ``make single-floorplan-rules``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan rules
     - 25 passed, 0 failed (61.6% placed, seven macros in place and orientation, 265 pins on their edges, 10,162 scan flip-flops); the bad layout fails
   * - Scan flush
     - 8 chains passed (1,407, 1,407, 1,407, 1,407, 1,406, 1,406, 1,406 and 316 flip-flops)
   * - Four-state reset check
     - 3 passed, 0 failed on the RTL and on the synthesized netlist
   * - Clock report, slow corner
     - insertion 2.008 ns, skew 0.482 ns over 10,172 register and 10 SRAM clock pins; SRAM leads 0.206 to 0.282 ns
   * - Clock report, fast corner
     - insertion 0.886 ns, skew 0.201 ns; SRAM leads 0.092 to 0.112 ns
   * - Equivalence
     - RTL against the synthesized netlist and that against the routed netlist, both exit 0

Whole sign-off
--------------

``make single-signoff`` at commit 736999c, on the derived layout above, ran ``signoff run signoff/chios_ofdr_single.toml`` whole in both modes (44 minutes, DRC the longest at 2,589 s):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 193 s
   PASS  slack        39 of 39 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  lvs          14 of 14 items passed, 1181 s
   PASS  routing      6 of 6 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for chios_ofdr_single: run once with --record, and commit it
   SIGNOFF FAIL chios_ofdr_single (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one miss is the record, which a first run cannot have; it stands in ``signoff/pending`` and is left for closure, when the outline joins the derivative's locked limits and a run with ``--record`` writes its row. Because ``make single-signoff`` stops on the verdict, the grid current and idle-power steps were run after it from the same run (``make single-grid-current single-idle-power``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (this run)
     - Target
   * - Setup slack, slow corner
     - +0.365 ns
     - at least 0
   * - Hold slack
     - +0.032 ns (shift, fast); +0.100 ns (func, fast)
     - at least 0
   * - Clock latency and skew (sign-off, registers)
     - 1.96 ns, 0.27 ns
     - at most 3.0 and 0.6 ns
   * - Port skew
     - 0.144 ns
     - sign-off's bar
   * - IR drop
     - 0.154% (1.85 mV)
     - at most 3%
   * - Power, sustained run
     - 170.7 mW (42.1 mW in the macros)
     - none
   * - Synthesized cells
     - 103,551 without the macros
     - at most 147,000
   * - Die area
     - 3,754,086 um2
     - at most 7,000,000 um2
   * - Utilization
     - 62.8%
     - 62% planned
   * - Wire length
     - 4.525 m
     - none
   * - Coverage
     - lines 99.1%, branches 98.9%
     - at least 90%
   * - Mutants
     - 86.7% of 30, 85.0% of 20
     - 85% and 70%
   * - bench_samples_per_frame
     - 512
     - at most 512
   * - DRC, LVS
     - 0 markers, clean
     - clean

The mutant survivors are the block's (verification notes). Grid current from the run's IR currents: PASS, the worst segment at 47.5% of its limit (VSS Metal1). Idle-power ratio from a power run of the idle workload against the sustained figure of the whole run: 3.49%, under the 15% limit (``make single-idle-power``).

Not checked, or open
--------------------

* The record item of sign-off, left for closure as said above, so the derivative is not signed off.
* The outline is not yet in the derivative's locked limits, which still bound the die at 7 mm2.
* The hand-off views (``make views``) and the stricter antenna check (``make antenna-strict``) were not run on the derivative.
* The congestion between the delay line and the result buffer, all within the reserved tracks, was left as it is for this pass.
* The flow's own setup figure (+0.299 ns) reads 0.066 ns below sign-off's (+0.365 ns), on the safe side; the cause of the difference was not looked into.

CI
--

``.ci/run`` on a clean clone of commit f780b83, with ``HOME`` unset and ``build/`` linked to an empty folder, passed 44 checks with 0 failed in about 21 minutes, the derivative's seven checks (flow through the post-route ECO in 106 s, early sign-off, equivalence, bench sign-off) running beside the block's. The clone's 1.0 final DEF and 1.1 ECO DEF were the same byte for byte as before the derivative (sha256 13adb12b... and 7877edb0...).
