Release 1.4: trial of the metal-only change stage
=================================================

This is a trial of the stage, not a release. It takes one small change through the metal-only stage on Release 1.4's
routed layout, in a build folder of its own (``build/metal_eco_trial/``), and runs the checks that a real change would
get. The base is the Release 1.4 layout of commit e808278 (final DEF 649aa8b6...), the layout of the recording run.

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

What this trial does not show
-----------------------------

* A change of the planned size (up to about 40 gates and 3 flip-flops) was not tried, nor a change that uses a spare
  flip-flop, a long new wire, or a spare antenna diode.
* The testbench was not run on the changed RTL: the change alters a register's read value that the bench checks, and
  a release of a change would update the bench with it.
