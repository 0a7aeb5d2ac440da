Release 1.3: estimated saving of each change
=============================================

Plan of the power recovery, made from the sub-unit breakdown of Release 1.1 (Power and slack by unit, section Release
1.1 frame skip ECO, from the release run of commit b000545: 268.8 mW in the sustained run at the typical corner) before
the RTL of the change was written. The target is at most 240 mW, 28.8 mW (10.7%) below Release 1.1. The figures are
estimates: they rest on the per-register power of the breakdown and on assumptions stated below, not on a layout.

What the breakdown shows
------------------------

* The feedback lines of FFT stages 4 to 7 hold 1,920 registers an engine (3,840 in the block), each clocked on every
  cycle of the sustained run (one strobe a cycle) through a multiplexer that keeps or shifts it. They draw 16.23 mW in
  engine A and 16.46 mW in engine B, 32.69 mW together, about 8.4 uW a register, plus 5.16 mW of leaf clock power
  shared to them (2.63 and 2.54 mW). Stages 8 and 9 add 0.96 mW; a line of two words or one clocks as many registers
  in any structure.
* The beat delay's positions 0 to 20 (588 registers) draw 5.08 mW, plus 0.82 mW of leaf clock; its taps (positions 21
  to 24, 112 registers) 1.06 mW.
* The clock network draws 33.0 mW, of which 21.9 mW in its 2,623 leaf cells for 15,934 sinks (about six sinks a leaf
  cell), and 11.1 mW above them.
* Nothing else above about 2 mW has a cause that the design can remove without changing the function: the SRAMs (67.3
  mW) are read and written on every strobe, the twiddle multipliers (3.8 to 4.5 mW each) and the window's fold
  datapath (7.1 mW) compute on every strobe, and the stages' other registers and result control are clocked only with
  valid data.

Assumptions
-----------

* A register that is clocked on every cycle draws what the breakdown gives (8.4 uW in the FFT lines, 8.6 uW in the beat
  delay); one whose clock is gated off draws 0.5 uW for its data input, which follows the shared write data (assumed,
  not measured).
* A word's clock gate draws 3 uW for its clock pin, and its gated branch only when the word is written; a leaf clock
  sink costs 1.36 uW (21.86 mW over 15,934 sinks).
* The read multiplexer of a line toggles with the pointer on every shift, at 0.3 uW a two-input multiplexer
  equivalent (the breakdown's mean for the stages' combinational cells).
* About half of each flop stage's combinational power (2.2 mW an engine) is the keep-or-shift multiplexer of the line
  registers, which the gated words no longer need.

Estimate table
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 18 28

   * - Change
     - Saving (mW)
     - Cells
     - Area
     - Timing
   * - a. FFT lines of stages 4 to 7 kept in place, one clock gate a word (56 an engine)
     - 2 x 15.5 = 31
     - per engine: +56 clock gates, +1,664 read-multiplexer inputs, -1,920 keep-or-shift multiplexers, +14 pointer registers
     - about neutral: the same 60 words of registers, gates of about 20 um2 against the removed multiplexers
     - butterfly input still from a register (the head); new path: words to head through a multiplexer of up to 31 words (about 1 ns at slow of 7.81); gate enables from the pointer and valid registers; each word's clock 0.15 to 0.3 ns later than before (skew, hold repair)
   * - b. Beat delay positions 1 to 21 kept in place, position 0 and the taps as before
     - 4.5
     - +20 gates, about +540 multiplexer cells, +5 pointer registers
     - about +6,000 um2
     - port registers unchanged (position 0 stays on the unit's clock); new path: 20 words to the head register
   * - Upper clock tree: about 4,400 always-clocked sinks leave it for 132 gates
     - 2.5 (rough)
     - fewer clock buffers
     - smaller
     - none expected
   * - c. Leaf clustering chosen from a measured trade
     - 1 to 3 (rough)
     - fewer leaf buffers
     - smaller
     - longer leaf wires: clock slew, skew
   * - Sum
     - 39 to 41
     - about neutral in the engines, +560 in the beat delay
     - about +6,000 um2
     - 

The sum reaches the target with about 10 mW to spare, which covers an error of a quarter in the estimate of change a.
Per stage, change a saves 8.4, 4.0, 1.7 and 0.5 mW an engine for stages 4, 5, 6 and 7 (clocked registers: the head,
one word and the pointer against the whole line). Stage 7's line of four words saves least, and is kept in the change
for one structure across the four stages.
