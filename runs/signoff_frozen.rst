Whole sign-off on the frozen outline
====================================

``signoff run signoff/chios_ofdr.toml --record`` ran at commit a742f11 on the routed design of the frozen outline (2,910 by 1,940 um), whose RTL, constraints and flow have not changed since commit b533d79. It took 75 minutes, and DRC alone took 69. It was the first whole run with the static IR drop fed at the SoC's TopMetal2 strap crossings and with power measured over the steady part of the sustained run. It wrote the 18 main figures to ``runs/signoff.csv``.

Every check passed except crossings:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 203 s
           fail unlisted/func: 6355 crossings with no [[crossing]] entry: u_axi.cfg_enable (aclk) to u_tracking.offset_q[9] (clk), ...
           note: if aclk and clk keep a fixed phase, say so: related_clocks = [["aclk", "clk"]]
   SIGNOFF FAIL chios_ofdr (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

The configuration did declare the two clocks related, but the ``[vars]`` table for the power workload had been inserted above that line, so ``related_clocks`` became a variable of that table and the crossings check no longer saw it. The table now follows the top-level keys (commit bf43403). ``--only crossings`` then passed:

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 68 s
           note: declared related, and left to timing where the SDC times them together: clk, aclk

The layout did not change, so the recorded figures stand. ``make signoff`` then ran the whole sign-off again at commit bf43403, compared with ``runs/signoff.csv``, in 77 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4339 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS chios_ofdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   idle power: ratio 2.05% (limit 15%)
   grid current: PASS

The figures of the recorded run, against the first whole sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First whole sign-off (trial outline, cce7b27)
     - This run (frozen outline, a742f11)
   * - Setup slack, slow corner
     - +0.328 ns
     - +0.285 ns
   * - Hold slack, fast corner
     - +0.0023 ns
     - +0.042 ns
   * - Hold slack, slow and typical corners
     - +0.079 ns, +0.107 ns
     - +0.191 ns, +0.098 ns
   * - Clock latency, skew, port skew
     - 1.883 ns, 0.228 ns, 0.048 ns
     - 1.846 ns, 0.200 ns, 0.059 ns
   * - Utilization of the core
     - 58.8%
     - 62.7%
   * - Power
     - 90.4 mW over the whole sustained run
     - 268.3 mW over its steady part (67.3 mW in SRAMs)
   * - Static IR drop
     - 0.066%, fed over every TopMetal1 pin
     - 0.093% VDD, 0.084% VSS, fed at 380 and 342 strap crossings
   * - DRC, LVS
     - clean (4,290 s)
     - clean (4,136 s)
   * - Lines, branches, mutants
     - 99.5%, 99.2%, 26 of 30 and 17 of 20
     - 99.5%, 99.2%, 26 of 30 and 17 of 20

The project's measures on the same results: the idle run gives 4.12 mW of standard-cell power against 201.06 mW in the sustained run, a ratio of 2.05% (``make idle-power``, limit 15%). The worst grid segment carries 45% of its DC limit, on a ``VSS`` Metal1 rail taken at its narrowest width (``make grid-current``). The stricter antenna rules gave no marker on the GDS (``make antenna-strict``, 37 minutes, 31 categories).

Not checked by this run, as its notes say: the SRAMs are black boxes in DRC and LVS, density was not checked, glitch power is left out, and in the sign-off equivalence check 1,555 of 50,774 compare points rest on 20,000 random cycles rather than a proof. The project's own equivalence check (``make equivalence``) proves the routed netlist against the RTL in two steps. Seven mutants survive; the verification notes give the reason for each.
