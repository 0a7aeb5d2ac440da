Decap cells as fill
===================

``flow/final.tcl`` fills the rows with plain fill cells only, because decap cells were said to break the kit's rule M1.b. That claim had never been tested on this design. ``tests/gen_decap_case.py`` built small cases and clips from the routed layout in ``build/chios_ofdr`` at commit 8553667 (after the post-route ECO stage, 336,350 components). The DEF and the GDS were first copied to ``build/decap/source`` so that other flow runs could not change them. The kit's KLayout decks ran on each case with the switches that the sign-off command gives a die under 1 mm2: the extra rules in flat mode, the front-end rules in deep mode and the back-end rules in flat mode, one thread each. The folder ``tests/cases/decap`` describes the cases.

No case broke any rule:

.. list-table:: Markers from the kit's decks (extra, front-end and back-end runs unless marked)
   :header-rows: 1
   :widths: 30 40 10 20

   * - Case
     - Contents
     - Markers
     - Time (extra, front, back)
   * - ``fill_rows`` (control)
     - 64 fill cells in four rows, both orientations
     - 0
     - 4, 3, 6 s
   * - ``pairs_fill`` (control)
     - 1,458 cells, decaps drawn as fill
     - 0
     - 18, 5, 7 s
   * - ``pairs_decap``
     - 168 ``sg13g2_decap_8`` and 168 ``sg13g2_decap_4`` beside the ten most common logic masters, ``sg13g2_antennanp``, the fill cells and each other, in every side and orientation of FS and N rows
     - 0
     - 21, 7, 10 s
   * - ``pairs_decap`` with every logic master
     - 1,024 decaps beside the 53 logic masters of the DEF and the rest as above
     - 0
     - 65, 14, 12 s
   * - ``clip_fill`` (control)
     - 212 cells and 661 vias of the window 1400, 903.42 to 1480, 941.22 um, with all wiring
     - 0
     - 14, 5, 7 s
   * - ``clip_decap_left``, ``_right``, ``_flipped``, ``_unrouted``
     - the same window with 92 ``decap_8`` and 14 ``decap_4`` in the fill runs
     - 0 each
     - 9 to 11, 4 to 5, 6 to 8 s
   * - ``whole_decap`` (Metal1 table and front-end rules)
     - the whole layout refilled with 82,120 ``decap_8``, 25,810 ``decap_4``, 32,098 ``fill_2`` and 35,359 ``fill_1``
     - 0
     - Metal1 646 s, front-end 2,284 s
   * - ``whole_original`` (the same two runs, control)
     - the whole layout as routed
     - 0
     - Metal1 466 s, front-end 2,272 s
   * - ``bad_pad`` (bad input)
     - a ``decap_4`` with a loose Metal1 pad 0.10 um left of its ground finger
     - 1 (M1.b)
     - 5, 4, 6 s

The front-end run on ``whole_decap`` was read from its report (``whole_decap.front.lyrdb``, 50 rules declared, no item), because the job that started it stopped when its first Metal1 run was killed by hand. The Metal1 run was then repeated on its own. The front-end time is the one the deck printed.

The bad case shows that the check sees a break of M1.b and names the decap's shape:

.. code-block:: text

   <category>'M1.b'</category> ... <value>edge-pair: (3.97,0.35;3.97,0.935)|(3.87,0.8;3.87,0.5)</value>
   decap cases: bad_pad: 1 markers: M1.b 1
     M1.b at (3.87,0.35;3.97,0.935), distance 0.100 um
       first: sg13g2_decap_4 (N) at 3.840, pin VSS, shape 0.000..1.920 by -0.220..1.805
       second: top-level Metal1 (3.57,0.5;3.87,0.8)
   decap cases: PASS: 9 cases as expected

The reason lies in the cells. Outside the rails, the Metal1 of ``sg13g2_decap_4`` keeps 0.130 um from its sides and that of ``sg13g2_decap_8`` keeps 0.155 um. Measured on the kit's layouts of the 53 logic masters in the DEF, the closest Metal1 to a side is 0.105 um away (``sg13g2_and2_1`` and ``sg13g2_and2_2``). The narrowest space across an abutment is therefore 0.235 um, against the 0.18 um of M1.b. On the refilled whole layout, ``--margin whole_decap`` found the least distance from a decap's Metal1 to the Metal1 of other cells and wiring, rails aside, to be exactly 0.235 um (84 places, ``sg13g2_decap_4`` beside ``sg13g2_and2_1``), with the router's Via1 pads included. Signals are routed on Metal2 to Metal5, so the only Metal1 that the router adds is those pads, and no pad came closer to a decap than that. The unrouted clip and the routed clips gave the same result.

The rule for the flow follows. Decaps can take every gap left after routing, beside any cell and with no site of space, in the orientation of the row or flipped. Fill the rows with ``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1`` and leave out ``sg13g2_fill_8`` and ``sg13g2_fill_4``. The filler step takes the widest master that fits first, so ``sg13g2_fill_8`` would take every gap of 8 sites or more, and ``sg13g2_fill_4`` has the width of ``sg13g2_decap_4``. The layout of ``whole_decap`` is what that list gives on this layout. The rule holds while no signal is routed on Metal1, because the router does not see decaps placed after routing. If Metal1 routing is ever allowed, run the cases again.

The kit's documents give no capacitance for the decaps. The table gives the drawn gate area (GatPoly over Activ in the GDS, as in the CDL), an estimate from the oxide thickness of the process specification (2.45 nm for PMOS, 2.65 nm for NMOS, so 14.1 and 13.0 fF/um2), and the kit's models in ngspice at 1 MHz (``tests/cases/decap/decap_cap.spice``, and the same deck with ``mos_ss`` at 1.08 V and ``mos_ff`` at 1.32 V).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cell
     - Gate area, PMOS and NMOS
     - Oxide estimate
     - Models, typical at 1.2 V (slow 1.08 V, fast 1.32 V)
   * - ``sg13g2_decap_4``
     - 1.00 and 0.42 um2
     - 19.6 fF
     - 17.9 fF (17.3, 18.4)
   * - ``sg13g2_decap_8``
     - 2.00 and 0.84 um2
     - 39.1 fF
     - 35.5 fF (34.3, 36.5)
   * - ``whole_decap``, 107,930 decaps
     - 270,000 um2
     - 3.72 nF
     - 3.37 nF (3.27, 3.47)

The Liberty files give the decaps' leakage, which the whole layout would add: 75 uW at the typical corner, 19 uW at the slow corner and 279 uW at the fast corner (1.32 V, -40 C). At the typical corner that would raise the idle power ratio of the recorded run from 2.05% to about 2.09%.

Not checked in these cases: the extra rules and the flat back-end run on the whole refilled layout, which take hours (on the whole layout only the Metal1 table and the front-end rules ran), LVS, antennas and density with decaps, and the effect of the decaps on timing and IR drop.

The flow took the rule at commit 589ff5f: ``flow/final.tcl`` fills with the list above and writes ``reports/final.decap.rpt``. Its final layout holds the same 82,120 ``sg13g2_decap_8`` and 25,810 ``sg13g2_decap_4`` as ``whole_decap`` (3.38 nF on the typical models). The whole sign-off of that layout, DRC and LVS included, is in the clean rebuild record.
