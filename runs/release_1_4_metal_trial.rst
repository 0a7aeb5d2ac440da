Release 1.4: trial of the metal-only change stage
=================================================

This is a trial of the stage, not a release. It takes one small change through the metal-only stage on Release 1.4's
routed layout, in a build folder of its own (``build/metal_eco_trial/``), and runs the checks that a real change would
get. The base is the Release 1.4 layout of commit e808278 (final DEF 649aa8b6...), the layout of the recording run. A
second trial, below, uses a spare flip-flop.

The change
----------

``STATUS`` bit 8 of the AXI4-Lite register file reads the sequencer's busy flag. The change makes it read 1 while no
sweep runs, so its sense is inverted. In the RTL it is one character in the slave's read multiplexer
(``tests/cases/metal_eco/status_sense.patch``, applied by make to a copy of the Release 1.3 sources). The AXI4-Lite
slave lies at x 588 to 1,105 um and y 575 to 673 um, about 1,000 um from the die's centre.

In the netlist the busy flag is the sequencer register's output net ``_0844_``, and the slave's read multiplexer takes
it at one gate (``u_axi._1383_``, an a21o). The change file (``tests/cases/metal_eco/status_sense.change``) asks for
one inverter on that net and moves the slave's load to the inverter's output::

    gate sweep_idle sg13g2_inv_1 A=_0844_ Y=new:status_sweep_idle
    move _0844_ u_axi.* new:status_sweep_idle

Run
---

``make release-1-4-metal-eco`` then ``make release-1-4-metal-eco-checks``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Mapping
     - ``sweep_idle`` on spare ``spare_7_35`` (sg13g2_inv_1, island 7 in the sequencer's region), 74 um from the centre of its nets' pins
   * - Nets routed again
     - 3: ``_0844_``, ``status_sweep_idle`` and the island's tie net that the inverter left; router violations 0, antenna violations 0, under a minute
   * - Instances
     - 335,265 before and after, none added, removed, resized, moved, turned or loosened (the stage's own stop)
   * - Timing of the changed path (open timer, extracted, sign-off's Liberty)
     - ``u_sequencer.sweep_busy`` to ``u_axi.s_axi_rdata[8]``: setup +5.136 ns at the slow corner, hold +0.468 ns at the fast corner
   * - Worst slack of the layout (flow's final report)
     - setup +0.338 ns at the slow corner, hold +0.100 ns at the fast corner, as the base
   * - Equivalence, changed RTL against its synthesis
     - EQUIVALENT (91 s)
   * - Equivalence, that synthesis against the changed layout's netlist
     - EQUIVALENT, register by register (4 s); the 166 spare flip-flops are the cells that only load a net
   * - Base layers and instances against the base (``scripts/base_layers.py``)
     - PASS: 216 cells with base-layer shapes equal on Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM and the diode marker, 335,265 components equal in master, status, place and orientation (16 s)

Sign-off on the changed layout (``signoff/chios_ofdr_1_4_metal_trial.toml``, run with ``--only``, output folders of
their own): antenna 1 of 1, electrical 19 of 19 and slack 39 of 39 passed in a first run (setup +0.338 ns, hold
+0.100 ns, both modes and all corners), which was stopped before its routing and LVS checks ended, because the
machine ran short of memory with a whole sign-off beside it; routing 6 of 6 (0 router violations, wire length 100 um longer than
the base's 6.6807 m) and LVS 14 of 14 passed in a second run of those two checks (07:46:01 to 08:06:43). DRC ran on the
changed layout later, rebuilt by ``make release-1-4-metal-eco`` at commit a2c86b2 (final DEF b1c7878c...), in a run of
its own (``--only drc``, 8 threads, 09:54:07 to 11:12:17): drc 3 of 3 passed, 862 KLayout rules with the kit's extra
rules, 0 markers, 0 shapes of the database missing from the GDS and 0 cells differing. The SRAMs are black boxes to it,
and it checked no density, as in the release runs.

The base-layer check was seen to fail, on the Release 1.4 layout itself (``make release-1-4-base-layers-bad``): a
component moved by one site and one resized in the DEF, a cell moved by one site and an Activ shape added in the GDS
each fail with their reason, a Metal2 shape added in the GDS passes, and a DEF that is missing fails as a check that
cannot run.

Second trial: a spare flip-flop
-------------------------------

The second trial uses a spare flip-flop, in a build folder of its own (``build/metal_eco_flop/``), on the same base
(final DEF 649aa8b6...). The change registers the sequencer's busy flag on the free-running ``aclk`` before the
register file reads it, so ``STATUS`` bit 8 follows ``sweep_busy`` one ``aclk`` cycle later. In the RTL it is a
register in the top, reset by the synchronized AXI4-Lite reset, whose output the slave takes in place of
``sweep_busy`` (``tests/cases/metal_eco/busy_register.patch``). The change file
(``tests/cases/metal_eco/busy_register.change``) asks for one ``sg13g2_sdfrbp_1`` whose clock pin stays on a leaf of
``aclk``'s tree, with ``D`` on the busy flag's net and ``RESET_B`` on ``net18801``, a leaf of the buffered AXI4-Lite
reset after the synchronizer's scan bypass (5 loads, then 6)::

    gate busy_axi sg13g2_sdfrbp_1 CLK=clock:aclk D=_0844_ RESET_B=net18801 Q=new:sweep_busy_axi
    move _0844_ u_axi.* new:sweep_busy_axi

For this trial the stage learned the ``clock:`` form: a spare flip-flop keeps the clock that the layout gave it, and
only a free spare whose clock pin the tree's buffers join to the named port is taken. Run: ``make
release-1-4-metal-flop`` (the stage, then its equivalence and base-layer checks), in the working checkout with the files of
commit a24d57c.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Mapping
     - ``busy_axi`` on spare ``spare_0_7`` (island 0, in the AXI slave's region), 22.3 um from the centre of its nets' pins; its ``CLK`` stays on ``clknet_leaf_1_port_in_net33510``, from port ``aclk``
   * - Nets routed again
     - 4; router violations 0, antenna violations 0; the stage, extraction, timing and GDS took 4 min 20 s
   * - Instances
     - 335,265 before and after, none added, removed, resized, moved, turned or loosened (the stage's own stop)
   * - Timing of the changed paths (open timer, extracted, sign-off's Liberty; setup at the slow corner, hold at the fast)
     - ``u_sequencer.sweep_busy`` to ``spare_0_7``: setup +6.291 ns, hold +0.109 ns; ``spare_0_7`` to ``u_axi.s_axi_rdata[8]``: setup +13.343 ns, hold +0.460 ns; the reset at ``spare_0_7``: recovery +13.265 ns, removal +0.567 ns
   * - Worst slack of the layout (flow's final report)
     - setup +0.338 ns, hold +0.100 ns, as the base
   * - Equivalence, changed RTL against its synthesis
     - EQUIVALENT (94 s)
   * - Equivalence, that synthesis against the changed layout's netlist
     - EQUIVALENT, register by register (5 s): the new register ``sweep_busy_axi`` is paired with ``spare_0_7`` under another name; the other 165 spare flip-flops only load nets
   * - Base layers and instances against the base
     - PASS: base layers equal in 216 cells, 335,265 components equal in master, status, place and orientation (18 s)
   * - Sign-off on the changed layout (``signoff/chios_ofdr_1_4_metal_flop.toml``, ``--only``, 11:34:43 to 12:03:05)
     - antenna 1 of 1, crossings 4 of 4, equiv 6 of 6, electrical 19 of 19, slack 39 of 39 (setup +0.338 ns, hold +0.100 ns), LVS 14 of 14, routing 6 of 6 (wire length 6.6808 m)
   * - Bench on the changed RTL and DRC on the changed layout (sign-off's ``bench`` and ``drc``, ``--only``, 8 threads, 12:03:13 to 13:12:58)
     - bench 16 of 16 passed (68 s); drc 3 of 3 passed: 862 KLayout rules with the kit's extra rules, 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing (4,181 s)

``make release-1-4-metal-flop``, run again after these checks, wrote the same final DEF (c7ba7644...) and netlist, and
its equivalence and base-layer checks passed again.

The ``clock:`` form was seen to refuse and to choose: with ``CLK=clock:clk_missing`` the stage stopped with "no free
spare sg13g2_sdfrbp_1 is left with CLK clk_missing", and with ``CLK=clock:clk`` it took ``spare_7_7``, a spare on
``clk``'s tree 127.3 um away, in place of ``spare_0_7`` (both runs in a scratch folder, not kept).

The used spare joins no scan chain: its scan pins stay tied low, so the scan flush and a tester do not reach it
(one flip-flop).

What these trials do not show
-----------------------------

* A change of the planned size (up to about 40 gates and 3 flip-flops) was not tried, nor a long new wire or a spare
  antenna diode.
* The testbench was not run on the first trial's changed RTL: that change alters a register's read value that the
  bench checks, and a release of a change would update the bench with it.
* The second trial's clock filter and check runs are not in CI, which runs the first trial only.
