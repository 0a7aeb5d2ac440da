Release 1.3 clock tree trade
============================

Release 1.3 hangs 132 word gates (``sg13g2_slgcp_1``) below the unit gates of the FFT engines' feedback lines and of the beat delay, so the clock tree has 228 gates and 15,967 sinks (15,651 on ``clk``, 316 on ``aclk``). The specification has the leaf clustering of the level's tree chosen from measured figures (section Release 1.3 power recovery), and this record gives them. The targets are those of the section Clock structure and power: insertion delay at most 3.0 ns and skew at most 0.6 ns at the slow corner over every register and SRAM clock pin, the SRAM clock pins 0.20 to 0.29 ns ahead of the mean arrival of their clock's registers (the window that the flow plans), at most 150 ps of slew on a clock pin at the typical corner, and at most 8 sinks on a clock net.

What was run
------------

Every variant started from a copy of the Release 1.3 placement (``build/chios_ofdr_1_3/detail_place.odb``, sha256 364ba044...), with the flow scripts and constraints of commit dc2910c (the Release 1.3 level). Each variant had its own folder under ``build/cts_trade`` and a level file there that sources ``flow/release_1_3.tcl`` and then sets ``cts_cluster_size``, ``cts_cluster_diameter`` or ``cts_buffers``. The stages ``cts`` and ``cts_repair`` ran in the router with 4 threads, with the level's netlist (``build/chios_ofdr_1_3/synth.v``) and ``constraints/func.sdc``. Variant A, the level's own setting, gave the same flow lines as the level's build to the picosecond:

.. code-block:: text

   flow: cts_repair clock clk, 15651 pins, insertion 2.239 ns, skew 0.385 ns
   flow: cts_repair clock aclk, 316 pins, insertion 2.193 ns, skew 0.008 ns
   flow: cts_repair at slow, worst setup slack 0.039 ns, TNS 0.000 ns, worst hold slack 0.100 ns

For each stage a short router session wrote the DEF, and a session of the open timer measured the clock network at the typical corner. The network is every cell reached from the ``clk`` and ``aclk`` ports through buffers, inverters and clock gates. That covers the tree's buffers and inverters, the SRAM clock taps and their trim buffers, the ``aclk`` delay buffers and the 228 gates. A leaf cell is one that drives a register or SRAM clock pin. The scripts of the trade stayed in ``build/cts_trade`` and are not part of the repository.

Power estimate
--------------

The clock power is the sum over the network's cells of internal, switching and leakage power, with the same assumptions in every variant:

* the typical corner (the open flow platform's ``sg13g2_stdcell_typ_1p20V_25C`` and the SRAMs' typical views)
* wires estimated from placement with the platform's ``setRC.tcl`` values, with no routing or extraction
* ``constraints/func.sdc`` with propagated clocks, so that ``clk`` toggles at 2.56e8 and ``aclk`` at 1.28e8 transitions a second, duty 0.5
* primary inputs at 0.1 transitions a cycle and duty 0.5, which the timer propagates through the logic
* the word gates' enables as the timer propagates them, which puts each word gate's output at 9.0e6 transitions a second, or one clock cycle in 28, between the one in 3 and one in 31 of the shortest and longest lines

The switching power of a cell includes the wire and the clock pins that it drives, so the registers' and SRAMs' clock pin capacitance is counted. Their own internal clock power is not. Without a simulated activity the total is an estimate, and only the differences between variants count. It is not comparable with sign-off's 32.9 mW of Releases 1.0 and 1.1, which came from the sustained run on the routed extraction.

Results
-------

Figures are after ``cts_repair``. Clock figures after ``cts`` were the same (the same clock cells by count, insertion and skew within 0.005 ns, power within 0.1 mW), because the repair changes no clock cell. The slew column gives the largest slew at a register or SRAM clock pin and the number of such pins over 150 ps. Cell counts are given for sizes 1, 2, 4, 8 and 16. The SRAM lead is read from ``reports/cts_repair.clock.rpt`` over the 16 SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 4 12 20 10 8 10 12 10 14

   * - Variant
     - Setting
     - Clock buffers and inverters
     - Leaf cells, sinks a leaf
     - Power (mW)
     - Insertion, skew (ns)
     - SRAM lead (ns), pins outside 0.20 to 0.29
     - Setup, hold (ns)
     - Largest slew on a clock pin, typical (ps)
   * - A
     - size 8, defaults (level as built)
     - 2,771 (buf 23, 100, 1,298, 1,110, 81; inv 0, 2, 129, 26, 2)
     - 2,185, 7.31
     - 29.94
     - 2.239, 0.385
     - 0.198 to 0.302, 6
     - +0.039, +0.100
     - 311 (``u_coef_hi`` A_CLK), 1 pin over
   * - B
     - diameter 60
     - 5,022 (buf 181, 1,075, 497, 412, 92; inv 818, 1,295, 531, 117, 4)
     - 3,910, 4.08
     - 28.75
     - 2.188, 0.404
     - 0.209 to 0.302, 2
     - +0.030, +0.100
     - 73
   * - C
     - diameter 100
     - 3,947 (buf 111, 204, 1,153, 351, 91; inv 168, 816, 894, 152, 7)
     - 2,858, 5.59
     - 28.77
     - 3.806, 1.879
     - -1.624 to 0.255, 7
     - -0.566, +0.093
     - 845 (``u_fft_a.u_fb1``), 5 pins over
   * - D
     - diameter 150
     - 2,903 (buf 61, 202, 1,904, 652, 84)
     - 2,304, 6.93
     - 28.87
     - 2.498, 0.362
     - 0.210 to 0.276, 0
     - +0.064, +0.100
     - 306 (``u_coef_hi`` A_CLK), 1 pin over
   * - E
     - size 6
     - 3,957 (buf 38, 1,145, 384, 440, 89; inv 110, 522, 1,135, 92, 2)
     - 2,965, 5.39
     - 28.38
     - 2.414, 0.423
     - 0.188 to 0.292, 5
     - +0.006, +0.100
     - 396 (``u_coef_hi`` A_CLK), 3 pins over
   * - F
     - diameter 200
     - 2,782 (buf 37, 153, 1,636, 865, 91)
     - 2,174, 7.34
     - 29.29
     - 2.501, 0.442
     - 0.218 to 0.282, 0
     - +0.141, +0.100
     - 73
   * - G
     - diameter 125
     - 3,527 (buf 28, 130, 1,196, 352, 96; inv 144, 363, 1,136, 82, 0)
     - 2,598, 6.15
     - 28.52
     - 2.309, 0.389
     - 0.202 to 0.297, 2
     - +0.167, +0.100
     - 73
   * - H
     - diameter 140
     - 3,132 (buf 122, 179, 2,014, 743, 74)
     - 2,438, 6.55
     - 29.55
     - 2.440, 0.841
     - 0.193 to 0.692, 7
     - +0.004, +0.100
     - 62
   * - I
     - defaults, buffers 16, 4, 2, 1 (no ``sg13g2_buf_8``)
     - 2,802 (buf 27, 142, 1,214, 0, 1,419)
     - 2,110, 7.57
     - 38.59
     - 2.467, 0.910
     - 0.181 to 0.809, 5
     - +0.154, +0.100
     - 169 (``g_engine_b.u_fft_b.u_fb3``), 2 pins over
   * - J
     - diameter 250
     - 2,720 (buf 29, 131, 1,710, 760, 90)
     - 2,141, 7.46
     - 30.07
     - 2.255, 0.437
     - 0.181 to 0.288, 1
     - +0.325, +0.100
     - 73

Every variant has at most 8 sinks on a clock net (6 for E) and the same 228 gates. The word gates and the 665 to 2,100 cells below them draw 0.45 to 0.58 mW in every variant, so the size of the gated branches hardly counts. Before repair the worst setup slack ranged from -0.045 to +0.032 ns (C -0.975 ns), and ``cts_repair`` closed it in every variant but C.

The tree builder's default clusters about as widely as a diameter of 200 to 250 um (A has 2,185 leaf cells, F 2,174 and J 2,141), and most of its leaves are ``sg13g2_buf_8`` (714 of 2,185 in A). A diameter limit makes the clusters smaller, and the builder then drives them with ``sg13g2_buf_4``, ``sg13g2_buf_2`` and inverters. The leaf cells' internal power falls faster than the extra wire and input pins add, so the limits of 60, 100, 125 and 150 um save 1.1 to 1.4 mW (3.5 to 5% of the network) for 130 to 2,250 more cells. The limit of 140 um saved only 0.4 mW, and a cluster size of 6 saved 1.6 mW. Leaving out ``sg13g2_buf_8`` (I) made the builder take ``sg13g2_buf_16`` instead and cost 8.7 mW more, so no buffer list was pursued.

Variants F to J were added after the first five. G and H bracket D, because C had failed at 100 um while D met every target but one. F and J fill the gap between D and the default, since A's tree already clustered widely. I tests whether the saving comes from the leaf cells alone.

SRAM clock taps
---------------

The SRAM lead and the slew at the SRAM clock pins depend less on the clustering than on the flow's tap step, which hangs each SRAM's tap on a tree net and trims it with small buffers. With the tree changed by each setting, the step gave these results:

* In C the taps of ``u_fft_a.u_fb2``, ``u_fb3`` and ``u_result`` were hung on the trim nets of ``u_fft_a.u_fb1``'s tap, and the tap of ``u_coef_lo`` on those of ``u_coef_hi``'s tap. The search for tree nets passes through every buffer that is not a tap, trim buffers included. The loaded ``sg13g2_buf_1`` trims put ``u_fft_a.u_fb1``'s clock pins at 3.806 ns, 1.62 ns after the registers, while the flow's line for that SRAM had given a lead of 0.242 ns. No other variant shares a trim net.
* In H the tap of ``g_engine_b.u_fft_b.u_fb3`` found one candidate within the first reach, could not trim it into the window, and kept a lead of 0.707 ns. The flow printed the lead and went on. I has the same kind of miss on the same SRAM (0.797 ns after one try, 0.809 ns in the report).
* The leads move after each tap's line is printed, as later taps load the tree and the ``aclk`` delay buffers go in. A's lines gave 0.203 to 0.295 ns and its report 0.198 to 0.302 ns.
* In A and D the tap of ``u_coef_hi`` stays 4 to 5 um from the window unit's gate, where the step had put it while trying the gate's net, and drives 770 to 780 um of wire to its SRAM, which gives the 311 and 306 ps. In F and G it stands 44 um from its SRAM.

These are properties of the tap step in ``flow/cts.tcl`` and were not changed here.

Recommendation
--------------

Set ``cts_cluster_diameter`` to 200 um in the Release 1.3 level, with ``cts_cluster_size`` 8 and the default buffers (variant F). It is the only variant that meets every target: insertion 2.501 ns, skew 0.442 ns, all 16 SRAM clock pins 0.218 to 0.282 ns ahead, no register or SRAM clock pin above 73 ps at the typical corner, at most 8 sinks a net. It adds 11 cells to the default tree, saves 0.65 mW of clock power and leaves +0.141 ns of setup slack after repair. The level as built (A) has six SRAM clock pins outside the lead window and 311 ps at ``u_coef_hi``'s clock pin.

The smaller diameters save up to 0.8 mW more (G, 125 um), but none of them meets the lead window and the SRAM slew together, and at 100 and 140 um the tap step fails outright. The setting's own neighbours miss one target each (150 um the slew at ``u_coef_hi``, 250 um one lead at 0.181 ns). The lead therefore has to be read again in the level's own ``reports/cts_repair.clock.rpt`` after every placement change, and the tap step's trim nets and single-candidate search are worth mending before the level's tree is frozen.

Not run or open
---------------

* Only the ``cts`` and ``cts_repair`` stages ran. Nothing was routed, so insertion, skew and slew are placement estimates. The setting has still to be checked on the routed design and by sign-off.
* The inputs of some tree buffers see 346 to 495 ps of slew at the typical corner in every variant but C (whose worst pin is an SRAM's), mostly on nets of the tree's first three levels. In A the worst is the input of ``clkbuf_leaf_5_clk``, on a net that spans about 1.65 mm. They are not register or SRAM clock pins, and the clustering does not remove them. Whether sign-off's 150 ps limit covers them was not checked.
* The power estimate has no simulated activity, and the word gates' enables take the timer's propagated activity. Sign-off's power of the sustained run was not run on any variant.
* The level's settings file was not changed. The fast corner's clock figures were not read.

Decision on the routed layouts
------------------------------

The recommendation above rests on placement estimates, so variants A and F were both built through routing on the second version of the lines (commit 42bfc16; A as ``build/chios_ofdr_1_3``, F in a build folder of its own with ``cts_cluster_diameter`` 200) and judged by sign-off's power check of the sustained run and its clocks and slack checks (``signoff run --only power`` and ``--only clocks,slack``, each with its own output folder):

=====================================================  ==================  ==================
Figure (sign-off unless named)                         A: size 8, default  F: diameter 200
=====================================================  ==================  ==================
``power_mw``, sustained run, typical                   234.33              233.41
Setup slack, slow corner (ns)                          +0.305              +0.177
Hold slack, every corner and mode (ns)                 +0.072              +0.066
Clock latency, skew, port skew (ns)                    2.23, 0.22, 0.09    2.23, 0.30, 0.12
Worst clock-pin slew, typical (ps)                     67                  70
Flow report: insertion, skew over every register and   2.443, 0.422        2.363, 0.520
SRAM clock pin, slow (ns)
Flow report: SRAM clock lead (ns)                      0.177 to 0.265      0.214 to 0.320
=====================================================  ==================  ==================

Both pass every clock check. Routed, A's clock-pin slew is 67 ps, not the 311 ps that its placement estimate gave at ``u_coef_hi``. F saves 0.92 mW (0.4% of the level) and costs 0.128 ns of setup slack and 0.08 ns of skew against the 0.6 ns limit. Each leaves one SRAM clock pin just outside the plan's lead of 0.2 to 0.3 ns (A ``u_coef_lo`` at 0.177 ns, F one pin at 0.320 ns), which comes from the tap step, not from the clustering. The level keeps A, size 8 with the tree builder's own diameter: with the gated words it already puts 7.3 sinks on a leaf buffer (2,771 clock buffers and inverters for 15,967 sinks, against 3,128 for about 16,000 in Release 1.1), and the 0.9 mW that F would add to a margin of 5.7 mW does not pay for the timing and skew margin it takes. ``flow/release_1_3.tcl`` therefore sets no clustering of its own.

The tap step's faults that the trade found (taps hung on other taps' trim buffers, a fallback left outside the window
without a word) then broke the tree of the first layout with Release 1.1's pin places; the level's setting
``sram_tap_strict`` mends both for Release 1.3 (closure record, section Pins at Release 1.1's places).
