Release 1.4: spare cells and port buffers
=========================================

Record of the layouts that decided Release 1.4: Release 1.3's synthesized netlist (equal byte for byte, ``make
release-1-4-netlist``) laid out again with spare cell islands and every port buffered at its pin. Power figures are
sign-off's ``power_mw`` of the sustained run at the typical corner on the routed layout, or the per-instance power of
that run (``power/instances.tsv``) grouped by instance name. Timing figures are the flow's final report (open timer,
sign-off's extraction and Liberty) unless marked as sign-off's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 16 14 14

   * - Layout
     - What changed
     - Power (mW)
     - Setup / hold, func, slow / fast (ns)
     - Insertion, skew (ns, flow)
     - Decided
   * - 1.3
     - Release 1.3 (release run of 83e04c3)
     - 233.80
     - +0.389 / +0.100
     - 2.25, 0.40
     - baseline
   * - L0
     - 83 islands of 33 cells, port buffers at the pins, no delay cell after the scan inputs
     - not measured
     - +0.481 / +0.100; shift mode hold -0.027 (fast)
     - 2.49, 0.49
     - SP11: a delay cell after each scan input; island of 36 cells (SP6, SP8)
   * - L1
     - islands of 36 cells (two delay cells and two antenna diodes each), delay cell after each scan input (commit e912348)
     - 237.40
     - +0.338 / +0.100; shift mode +0.202 / +0.100
     - 2.51, 0.44
     - released

L0 missed hold in shift mode on ``scan_in[1]`` by 0.027 ns at the fast corner: the port buffer now stands at the pin,
so the wire to the first flip-flop of chain 1 lies after it, and the functional constraints, which the repairs read,
cut every scan path. The level now asks the post-route repair for a delay cell after each scan input's buffer, as the
single-engine derivative does, placed ahead of the buffer's loads because the buffer is not to be touched.

At the tree stage a vectorless estimate (input activity 0.1, typical corner) read the clock network at 27.9 mW on both
the Release 1.3 and the L1 layout, and moved the rest by more than the spares could, so it could not judge a change of
1 to 3 mW. The layouts were judged by sign-off's power check on the routed layout, which the flow reaches in about 12
minutes.

Where the 3.6 mW went
---------------------

.. list-table:: Power by class, sustained run, typical corner (mW), from the instances of sign-off's power check
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4 (L1)
     - Difference
   * - Registers
     - 87.24
     - 87.19
     - -0.05
   * - Logic
     - 52.40
     - 52.41
     - +0.01
   * - SRAMs
     - 67.29
     - 67.28
     - -0.01
   * - Clock tree buffers, SRAM taps and delay buffers
     - 25.77
     - 28.25
     - +2.48
   * - Unit and word clock gates
     - 0.89
     - 0.88
     - -0.01
   * - Port buffers
     - 0.14 (192 left by repair)
     - 0.48 (261)
     - +0.34
   * - Spare cells
     - not present
     - 0.84
     - +0.84
   * - Fill and decaps (leakage)
     - 0.08
     - 0.07
     - -0.01
   * - Total (sign-off ``power_mw``)
     - 233.80
     - 237.40
     - +3.60

All of the spares' 0.84 mW is in the 166 flip-flops (5.1 uW each, their clock pins held in reset, against the plan's
3 to 4 uW from Liberty); the tied gates draw nothing measurable. The flip-flops sit on 53 leaf nets of the tree: 32 of
those nets drive spares alone, and their leaf buffers draw 0.58 mW, and the 21 leaf buffers that drive spares beside
registers 0.39 mW. The port buffers' rise is in the 69 buffers that Release 1.3's repair had taken off its inputs;
``port_clk`` itself draws 0.02 mW.

The clock tree rose by 2.48 mW, of which those leaves explain 0.58 to 0.97 mW. To find where the rest came from, the same level was built once more without the spare flip-flops
(islands of 34 cells with 7 tie-low cells, ``flow/release_1_4_no_spare_flops.tcl``), and its routed layout judged by
sign-off's power check alone (``make release-1-4-no-spare-flops``; first built with the same settings from a file
outside the repository, then by that target at commit 17cd2ac, with the same final DEF and power):

.. list-table:: The spare flip-flops' share, sign-off power and the flow's final report
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Power (mW)
     - Insertion, skew (ns, flow)
     - Setup (ns, flow)
   * - Release 1.3
     - 233.80
     - 2.25, 0.40
     - +0.389
   * - Release 1.4 without the spare flip-flops
     - 233.98
     - 2.28, 0.41
     - +0.247
   * - Release 1.4
     - 237.40
     - 2.51, 0.44
     - +0.338

So the port buffers and the tied spares cost 0.2 mW, and the 166 spare flip-flops 3.4 mW and 0.23 ns of insertion
delay. Hung on the ungated root of ``clk`` at 76 islands over the whole die, they make the root's tree reach every
island, and the tree builder balances every other sink to that larger tree. The plan's 0.5 to 0.7 mW counted their
clock pins alone (design review SP1). Release 1.4 stays 2.6 mW under the goal of 240 mW, and keeps the plan, since
its flip-flops are ready for a change without a clock wire. A later layout can take the cost back by clocking each
island's flip-flops from a gate of their own whose enable a change ties high by metal, or by tying their clock pins
low and joining a leaf net by metal when a change uses one; neither was built or judged here.

Clock tree
----------

.. list-table:: Clock report on the final layout (``make release-1-4-checks``), slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Insertion delay, limit 3.0 ns
     - 2.223 ns
     - 2.432 ns
   * - Skew over every register and SRAM clock pin, limit 0.6 ns
     - 0.403 ns
     - 0.412 ns
   * - SRAM clock pins ahead of their registers' mean, plan 0.2 to 0.3 ns
     - 0.139 to 0.268 ns
     - 0.232 to 0.282 ns
   * - The same at the fast corner
     - 0.084 to 0.150 ns
     - 0.097 to 0.144 ns

Every SRAM clock pin now leads within the plan's window after routing; the tap step and its settings are Release
1.3's.

Port buffers and views
----------------------

``make release-1-4-ports`` on the final layout: 261 ports with one fixed port buffer each, the largest distance 13.9 um
beyond the row nearest the pin; ``clk`` and ``rst_n`` stand at the nearest row, 132 um from their pins, below the
north macros' halos. The views check passed 3,064 items, and the trial in the small top passed 120 of 120 comparisons,
the largest difference -0.006 ns (setup of ``s_axi_rdata[31]`` at the slow corner), against 116 of 120 and 0.050 ns
for Release 1.3. The abstract's outline and all 267 pins equal Release 1.1's (``make release-1-4-pins``).

Spares
------

83 islands, 2,988 cells, 166 flip-flops; placement unchanged from detailed placement to the final layout, every spare
FIXED, 2,324 outputs open, 581 tie nets of at most 8 pins (``make release-1-4-ports``). The chains keep Release 1.3's
lengths (2,234 flip-flops in chains 0 to 3, 2,233 in 4 to 6, 316 in 7), and the scan flush of the routed netlist
passes. Utilization is 63.4% of the core with the macros.

Idle power and grid current
---------------------------

From the recording run (``make release-1-4-signoff``): idle standard-cell power 7.13 mW against 170.12 mW sustained,
a ratio of 4.19% (limit 15%; Release 1.3: 4.39 mW, 2.64%). The idle run clocks the spare flip-flops and their leaf
buffers as the sustained run does, and the tree's own rise counts at idle too. The worst grid segment carries 71.6% of
its current limit (Release 1.3: 41.9%): a Metal1 rail of ``VDD`` at x 2,334 um, y 586 um, under a cluster of 44 cells,
most of them timing repair buffers and one leaf buffer of the clock tree, that stand just below the halo of engine B's
result buffer. It passes; a later layout could spread those buffers.

