Release 1.3: power closure
==========================

Record of the runs that decided Release 1.3 (the block with the FFT feedback lines of stages 4 to 7 and the beat delay
kept in place behind a clock gate per word). Every power figure is sign-off's ``power_mw`` of the sustained run at the
typical corner on a routed layout (``signoff run signoff/chios_ofdr_1_3.toml --only power``, own output folder), or
the per-instance power of that run (``power/instances.tsv``), grouped by instance name. Timing figures are the flow's
final report, which equals sign-off's (open timer, sign-off's extraction and Liberty), unless marked as sign-off's.
The plan was the estimate record (Release 1.3 estimated saving of each change).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 14 12 10

   * - Run
     - Design (commit)
     - Synthesis cells
     - Power (mW)
     - Setup / hold, func, slow / fast (ns)
     - Insertion, skew (ns, flow)
     - Decided
   * - 1.1
     - Release 1.1 (release run of b000545)
     - 148,894
     - 268.78
     - +0.274 / +0.095
     - 1.94, 0.44
     - baseline
   * - L1
     - first lines: binary count, no reset (RTL a957e4e, layout built at dc2910c)
     - 144,956
     - 240.01
     - +0.386 / +0.098
     - 2.23, 0.52
     - review, P7
   * - L2
     - second lines: reset count, Gray order, write data gated by groups of 8 (42bfc16)
     - 145,723
     - 234.33
     - +0.305 / +0.101
     - 2.44, 0.42
     - released
   * - L2F
     - L2 with the tree's leaf diameter at 200 um
     - 145,723
     - 233.41
     - +0.177 / +0.101
     - 2.36, 0.52
     - not kept

Sign-off's clocks and slack checks passed on L2 and L2F (clock latency 2.23 ns, skew 0.22 and 0.30 ns, port skew 0.09
and 0.12 ns, worst clock-pin slew 67 and 70 ps); the choice between them is in the clock tree trade record.

Where the saving came from
--------------------------

Power in mW of the sustained run by group of instance names (flop stages: every cell whose name lies under an engine's
``u_flop_stages``, unnamed synthesis cells included; clock buffers: the tree's ``clkbuf*`` cells, not the clock gates):

============================================  =======  =======  =======  ====================
Group                                         1.1      L1       L2       L2 against 1.1
============================================  =======  =======  =======  ====================
FFT flop stages 4 to 9, both engines          70.79    49.31    45.73    -25.06
Clock tree buffers                            32.33    26.61    26.24    -6.09
Beat delay                                    6.14     3.11     2.38     -3.76
Rest of the engines (stages 1 to 3, twiddles  95.73    95.76    95.65    -0.08
1 to 3, result control, memories)
Everything else                               63.78    65.21    64.31    +0.53
Total                                         268.78   240.01   234.33   -34.45
============================================  =======  =======  =======  ====================

Against the plan: change a (lines of stages 4 to 7) was estimated at 31 mW and gave 25.1 mW in the engines' own
cells; change b (beat delay) 4.5 mW and gave 3.8 mW; the upper clock tree 2.5 mW and the whole tree gave 6.1 mW (leaf
and upper levels together, since the gated words leave the running leaves); change c (clustering) 1 to 3 mW and gave
0.9 mW in the routed trial, which the level did not take. The sum, 34.5 mW, is 5 mW short of the plan's 39 to 41 mW
and 5.7 mW over the 28.8 mW needed.

First layout (L1): the target's edge
------------------------------------

L1 drew 240.01 mW, 0.01 mW over the goal. Its breakdown showed the plan's three omissions (design review P7):

* Idle word registers drew 2.2 uW each, not the 0.5 uW assumed: engine A's gated words 4.95 mW, engine B's 5.06 mW,
  the beat delay's 1.64 mW. A gated clock rests low, so each register's master latch is open and follows the shared
  write data, which changes on every shift.
* The read multiplexers and their select nets added about 0.8 mW a stage in stages 4 to 6 (stage combinational logic
  1.41 to 1.46 mW against 0.39 to 0.87 mW in Release 1.1), most of it switching on the inverters that buffer the count's
  low bits.
* The count had no reset; the review found an unknown count in four-state simulation (P2).

Second layout (L2)
------------------

The second version resets the count, visits the words in the Gray order of the count (one select bit changes a shift)
and passes the write data to each group of eight words through an AND with the group's select, so that only the words
of the active group see it change. Engine A's word registers fell from 4.95 to 2.86 mW, engine B's from 5.06 to
2.95 mW and the beat delay's from 1.64 to 0.82 mW: 5.0 mW together. The read logic did not fall measurably (engine
A's stage logic 6.40 mW in L1, 6.53 mW in L2, twiddles included), so the Gray order bought little; it stays, since it
costs five exclusive-OR gates a line. L2 drew 234.33 mW.

Cost in cells and area (synthesis, against Release 1.1's copy): each engine 49,036 cells and 1,075,582 um2 against
51,044 to 51,148 and 1,088,493 um2; the beat delay 1,342 cells and 41,428 um2 against 700 and 34,294 um2; the block
145,723 cells and 3,034,028 um2 against 148,894 and 3,048,523 um2. The routed layout holds 62.5% of the core with
macros, as Release 1.1's.

Pins at Release 1.1's places (L3)
---------------------------------

``make release-1-3-pins`` compared L2's abstract with Release 1.1's and failed: 241 differences, the signal pins
moved along their edges (for example ``adc_x[6]`` at y = 1,788.7 um against 1,667.7 um), because the pin step lets the
placer order the bits by the cells they reach, and the new synthesis reaches them differently. The pin step now takes a
level's pin table (``pin_table``), and Release 1.3 places all 265 signal pins from Release 1.1's (the placed design's
PINS section then equalled Release 1.1's final DEF in layer, shape, place and orientation for all 265).

The first build with the fixed pins (L3a) changed the placement enough that the tree's SRAM tap step failed: engine A's
stage 1 buffer was clocked 0.62 ns after the registers and its result buffer 0.84 ns before them (flow report: insertion
2.722 ns, skew 1.463 ns, over the 0.6 ns limit). The step had hung later taps on the trim buffers of earlier taps, and
kept an out-of-window fallback without a word, as the clock tree trade had seen on its variants C, H and I. Under a
level setting (``sram_tap_strict``; Releases 1.0 to 1.2 keep the step as built) the step now never hangs a tap on
another tap's trim buffers, may trim with up to eight buffers, and stops the stage if any SRAM clock pin leads the
registers by less than 0.15 or more than 0.34 ns once the whole tree stands (the plan's 0.20 to 0.29 ns with 0.05 ns
for the drift of the later steps).

The second build (L3b) passed that check at the tree (leads 0.199 to 0.317 ns) but came out of routing with engine
A's stage 1 buffer 0.471 ns ahead and a skew of 0.595 ns, at the 0.6 ns limit. Its tap stood at engine A's clock gate,
1.45 mm from the SRAM: the step moves a tap fed by a clock gate next to the gate, and the placement estimate put that
wire 0.28 ns slower than the extraction after routing. On the strict level the step now credits such a tap with
0.00019 ns a um of that wire (the ratio measured on L3b), and places again, in up to three passes, every tap that the
later taps moved out of the window. On L3b's placement the tree then gave leads of 0.213 to 0.285 ns in two passes,
insertion 2.355 ns and skew 0.381 ns.

The third build (L3c, commit 25d828f) gave leads of 0.213 to 0.285 ns at the tree and, after routing, setup slack
+0.389 ns at the slow corner, hold +0.101 ns at the fast corner (both modes), insertion 2.250 ns and skew 0.396 ns over
every register and SRAM clock pin; its final DEF (sha256 9ac808ba...) is the one signed off as Release 1.3.

Open
----

* After routing, three SRAM clock pins lead the registers' mean by less than the plan's 0.2 to 0.3 ns: engine A's
  result buffer by 0.127 ns and the two coefficient memories by 0.172 and 0.174 ns (L3c's flow report; the tree stage
  gave 0.213 to 0.285 ns). The extraction after routing, not the tree, moves them; hold and setup at those pins pass at
  sign-off. The tap step measures leads on the placement estimate only.
* Groups of four words would save about 1.3 mW more by the same reasoning (estimate, not built).
