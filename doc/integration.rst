Chios-OFDR integration notes
============================

``chios_ofdr`` is delivered as one hardened, flat block for the SoC's top level. These notes give what you need to place it, feed it, clock it, reset it and test it. The ports and registers are described in the Chios-OFDR interface document, and the function in the Chios-OFDR specification.

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/chios_ofdr/views/``, all from the final database, which follows the post-route ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``chios_ofdr.gds``
     - Layout, with the standard cells and SRAM macros merged in
   * - ``chios_ofdr.lef``
     - Abstract: outline, pins, obstructions up to TopMetal1
   * - ``chios_ofdr_slow.lib``, ``chios_ofdr_fast.lib``
     - Functional timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, each written with only its own corner loaded
   * - ``chios_ofdr_shift_slow.lib``, ``chios_ofdr_shift_fast.lib``
     - Shift-mode timing models (library ``chios_ofdr_shift``, cell ``chios_ofdr``) at the same corners
   * - ``chios_ofdr.v``
     - Routed netlist, with scan chains and clock tree
   * - ``chios_ofdr.spef``
     - Parasitics extracted from the routed layout, at nominal capacitance
   * - ``chios_ofdr_func.sdc``, ``chios_ofdr_shift.sdc``
     - Constraints of the functional and the shift mode

``make check-views`` compares the views with the routed layout (outline, every pin, the models of both modes and both modes' clocks, and an arc for every scan port in each shift model).

Timing models
~~~~~~~~~~~~~

The models are written on sign-off's basis. They read sign-off's standard-cell Liberty and the final report's extraction, which is made as sign-off makes it (each via cut at the resistance of the technology LEF) and came out the same as sign-off's byte for byte, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The SPEF is that extraction at nominal capacitance, so scale it in the same way when you time the block flat. The models themselves are written by the router's timer, whose differences from sign-off's on the same paths are given below. The models time the ports against the clock pins with the block's own clock tree and wires included, so the SoC needs no latency of its own for the block's registers. For its clock tree, treat each clock pin as a sink whose registers sit behind the block's insertion delay: the mean arrival at the block's registers is 1.80 ns for ``clk`` and 1.85 ns for ``aclk`` at the slow corner, 1.16 and 1.17 ns at the typical corner, and 0.79 ns for both at the fast corner (release run at commit 5421d1f).

The block's 5% on-chip-variation derate is folded into the setup and hold tables of the inputs, late on the data paths and early on the clock paths inside the block, as sign-off times them. The clock-to-output arcs cannot carry it, because the model writer leaves them underated, so derate them yourself, on cell delays and not on checks:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_chios_ofdr]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_chios_ofdr]

A global derate of 5% on cell and net delays does the same. Never derate the model's checks (``-cell_check``), which already carry the derate. Left underated, the slow ``clk`` to ``dma_valid`` arc of 3.12 ns would read about 0.16 ns optimistic.

The slow functional model gives ``clk`` a minimum period of 7.529 ns and ``aclk`` one of 6.570 ns, inside the periods of 7.8125 and 15.625 ns. The two low address bits and bit 0 of each AXI4-Lite response have no arcs, because the functional constraints hold or cut them. The shift models time each scan input and output against its chain's clock under the shift constraints (both clocks at 25 MHz), and the functional ports have no arcs there. Both SDC files count the port budgets from a register clock pin inside the block, so they serve only with the netlist and SPEF.

Trial of the views
~~~~~~~~~~~~~~~~~~

``make views-trial`` places the block from its abstract in a top of 3,716 by 2,746 um and routes 18 port nets to top pins. It times ten functional ports (``adc_x[0]``, ``adc_q[13]``, ``sweep_sync``, ``dma_ready``, ``dma_valid``, ``dma_data[63]``, ``s_axi_awvalid``, ``s_axi_wdata[31]``, ``s_axi_awready``, ``s_axi_rdata[31]``) and four scan ports (``scan_in[0]``, ``scan_out[0]``, ``scan_in[7]``, ``scan_out[7]``) with each corner's model of each mode, one session a mode and corner, and with the derate above on every cell and net. It then times the same paths on the block's netlist and SPEF, extracted and scaled as for the models and read with sign-off's Liberty, and fails when a setup or hold slack differs by more than 0.025 ns. That bound is half the hold uncertainty, the only skew allowance between ``clk`` and ``aclk``. Input hold reads -0.6 to -1.3 ns at the slow corner in both timings of the trial, because it counts the input delays from the top pins with no clock tree ahead of the block. That is the insertion delay that your tree must give the block's clock pins in advance, as described above. ``make views-trial-bad`` shows the trial failing on swapped corners and on a model with the arcs of ``sweep_sync`` left out.

The table gives one input and one output of each clock from the trial on the final layout (``make views-trial`` at commit b000545, 120 checks passed). The difference is the model's slack less the netlist's, so a positive difference is optimistic.

.. list-table:: Model against the routed netlist, slack in ns
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Port and check
     - Corner
     - Model
     - Netlist
     - Difference
     - Largest difference of the corner
   * - ``adc_x[0]`` setup, hold
     - slow
     - 5.204, -1.131
     - 5.202, -1.130
     - +0.001, -0.002
     - -0.018 (``s_axi_wdata[31]`` setup)
   * - ``dma_valid`` setup, hold
     - slow
     - -0.039, 3.149
     - -0.036, 3.149
     - -0.003, 0.000
     -
   * - ``s_axi_awvalid`` setup, hold
     - slow
     - 6.964, -1.266
     - 6.974, -1.275
     - -0.010, +0.009
     -
   * - ``s_axi_rdata[31]`` setup, hold
     - slow
     - 4.161, 3.414
     - 4.161, 3.415
     - 0.000, -0.001
     -
   * - ``adc_x[0]`` setup, hold
     - fast
     - 4.864, -0.579
     - 4.862, -0.578
     - +0.001, -0.001
     - -0.008 (``s_axi_wdata[31]`` setup)
   * - ``dma_valid`` setup, hold
     - fast
     - 2.233, 1.204
     - 2.235, 1.203
     - -0.002, +0.001
     -
   * - ``s_axi_awvalid`` setup, hold
     - fast
     - 7.687, -0.573
     - 7.692, -0.578
     - -0.005, +0.005
     -
   * - ``s_axi_rdata[31]`` setup, hold
     - fast
     - 6.574, 1.329
     - 6.574, 1.330
     - 0.000, 0.000
     -

The outputs agree within 0.004 ns. The inputs' hold is where the model can be optimistic: up to +0.016 ns for ``s_axi_wdata[31]`` at the slow corner and +0.009 ns for ``s_axi_awvalid``. The model lumps each input's wire inside the block into one pin capacitance, so the top's driver sees more load than through the wire's resistance and its data arrives later, which helps hold and hurts setup by the same amount. Keep at least 0.025 ns of your hold margin at the block's inputs when you time with the models, or time those paths on the netlist and SPEF. The scan ports agree within 0.006 ns in both modes' checks.

The trial did not cover crosstalk, ``rst_n`` and ``aresetn``, the other bits of each bus, or paths between ``clk`` and ``aclk`` through the block.

Release 1.1
-----------

Release 1.1 adds the ``FRAME_SKIP`` register (offset 0x028), made as a functional ECO on the Release 1.0 layout. For the SoC:

* **Views.** ``make frame-skip-views`` writes the same ten views from the ECO's database to ``build/frame_skip/views/``, by the same method, and they replace those of Release 1.0. The outline, every pin, the pin order and the supply pins are unchanged, so a floorplan and a top-level route made for 1.0 still fit. Take the new models, netlist and SPEF for timing, with the derate as for the block. ``make frame-skip-views`` also runs the views check on them (3,064 passed), and ``make frame-skip-views-trial`` the trial in the small top (120 checks passed, largest difference -0.018 ns for the setup of ``s_axi_wdata[31]`` at the slow corner, commit b000545). The slow model gives ``clk`` a minimum period of 7.539 ns.
* **Software.** ``FRAME_SKIP`` resets to 0, so software that never writes it sees Release 1.0's behaviour, except in a sweep of more than 4,096 frames with a non-zero ``FRAME_LIMIT``: Release 1.0 delivered frames 4,096 and up again under the numbers 0 to ``FRAME_LIMIT`` - 1, and Release 1.1 delivers none of them. With a skip K, the first frame on the DMA port carries ``dma_frame`` = K, and with K odd it is engine B's frame. Write ``FRAME_SKIP`` before the sweep starts; a write after the sync pulse applies to the next sweep.
* **Scan.** The 26 new flip-flops are on the chains: chain 7 (``aclk``) now has 316 flip-flops, chains 0 to 5 have 2,229 and chain 6 has 2,228. Regenerate the test patterns from the 1.1 netlist.
* **Timing, power and supply.** Figures of the ECO's layout are in the README's targets table with the run that made each. The new logic lies between registers and changes no port's own path.

Release 1.3
-----------

Release 1.3 is the power recovery of the block: the function, ports, pins, outline, macros, clocks, constraints, modes
and register map of Release 1.1, rebuilt from synthesis with the FFT engines' feedback lines of stages 4 to 7 and the
beat delay kept in place behind a clock gate per word (specification, section Release 1.3 power recovery). It is a
drop-in for Release 1.1 at the ports and pins:

* **Abstract.** ``make release-1-3-views`` writes the ten views from the Release 1.3 database to
  ``build/chios_ofdr_1_3/views/`` by the same method as the block's. Its abstract has the outline and every pin of
  Release 1.1's: names, directions, layers and shapes of all 267 pins, checked by ``make release-1-3-pins`` against the
  table of Release 1.1's abstract. A floorplan and a top-level route made for 1.0 or 1.1 fit unchanged; the supply
  stripes and their feed points are those of the block.
* **Timing models.** Take the new models, netlist and SPEF; the Release 1.1 ones do not describe this layout. They are
  written on sign-off's basis as the block's are, with the same derate rule for the clock-to-output arcs. The views
  check passed 3,064 items on them. The trial in the small top (``make release-1-3-views-trial``, release run of commit
  83e04c3) passed 116 of 120
  comparisons and failed four, over its bound of 0.025 ns: at the slow corner the model reads the hold of
  ``s_axi_awvalid`` 0.044 ns and of ``s_axi_wdata[31]`` 0.033 ns better than the netlist and SPEF, and their setup
  0.050 and 0.037 ns worse. Both inputs run about 1,050 um inside the block to their first cell, and the model lumps
  that wire into one pin capacitance (section Trial of the views). With the Release 1.3 models, keep at least 0.05 ns
  of hold margin at the block's inputs, or time those paths on the netlist and SPEF.
* **Clock.** The mean arrival at the registers at the slow corner is 2.02 ns for ``clk`` and 2.14 ns for
  ``aclk`` (sign-off, release run of commit 83e04c3), against 1.80 and 1.85 ns in Release 1.0 (1.29 and 1.36 ns at the typical corner, 0.87 and 0.93 ns at the fast corner); time the SoC's tree to these figures.
  The block now has 132 word clock gates below its unit gates; they are inside the block and need nothing from the SoC.
* **Scan.** The same eight chains on the same ports: 2,234 flip-flops in chains 0 to 3, 2,233 in chains 4 to 6 and
  316 in chain 7 (``aclk``). Every word gate is open while ``scan_en`` is high. Regenerate the test patterns from the
  1.3 netlist.
* **Power.** 233.8 mW in the sustained run at the typical corner, of which 67.3 mW in the SRAMs, against 268.8 mW
  for Release 1.1 (sign-off, recording and release runs); idle standard-cell power 2.64% of the sustained figure (4.39 mW). Fed at the
  same strap crossings, the static drop is 0.229% on ``VDD`` (2.75 mV) and 0.068% on ``VSS``, and no grid segment
  carries more than 42% of its current limit. The supply pins and the feed points are the block's.
* **Software.** None: the register map and every register's behaviour are Release 1.1's.

Release 1.4
-----------

Release 1.4 is Release 1.3's netlist laid out again with spare cells for later metal-only changes and every port
buffered at its pin (specification, Floorplan section, subsections of Release 1.4). Function, ports, pins, outline,
macros, clocks, constraints, modes and register map are Release 1.3's. It is a drop-in for Release 1.3 at the ports
and pins:

* **Abstract.** ``make release-1-4-views`` writes the ten views to ``build/chios_ofdr_1_4/views/``. The outline and all
  267 pins equal Release 1.1's (``make release-1-4-pins``), so a floorplan and a top-level route made for an earlier
  release fit unchanged. The supply stripes and their feed points are the block's.
* **Timing models.** Take the new models, netlist and SPEF. Every input's first cell and every output's last cell is
  now a buffer at the nearest placement row to its pin, so the models see the same short wire at each port as the
  flat netlist. The views check passed 3,064 items, and the trial in the small top passed 120 of 120 comparisons,
  the largest difference 0.006 ns (``make release-1-4-views-trial``, on the layout of the recording run). The 0.05 ns of extra hold margin that
  Release 1.3's models needed at the inputs is no longer needed: the trial's bound of 0.025 ns covers these models.
  ``clk`` and ``rst_n`` enter the core between engine A's stage 2 and stage 3 buffers, whose halos hold no rows, so
  their buffers stand 132 um below the pins; the models include that wire.
* **Clock.** The mean arrival at the registers at the slow corner is 2.24 ns for ``clk`` and 2.29 ns for ``aclk``
  (1.43 and 1.45 ns at the typical corner, 0.97 and 0.99 ns at the fast corner; sign-off, recording run of Release
  1.4), about 0.2 ns later than in Release 1.3; time the SoC's tree to these figures. The tree of ``clk`` starts at its
  port buffer. The 166 spare flip-flops are clock sinks of
  the block's own trees and need nothing from the SoC.
* **Scan.** The same eight chains as Release 1.3, with the same lengths (2,234 flip-flops in chains 0 to 3, 2,233 in
  chains 4 to 6, 316 in chain 7). The spare flip-flops are on no chain. Regenerate the test patterns from the 1.4
  netlist, whose scan inputs each have a delay cell after the port buffer.
* **Power.** 237.4 mW in the sustained run at the typical corner, of which 67.3 mW in the SRAMs, 3.6 mW over
  Release 1.3 (sign-off, recording run of Release 1.4). Idle standard-cell power is 4.19% of the sustained figure
  (7.13 mW, 2.7 mW over Release 1.3's): the spare flip-flops and the larger tree that reaches them are clocked at idle
  too. Fed at the
  same strap crossings, the static drop is 0.115% on ``VDD`` (1.38 mV) and 0.112% on ``VSS``, and no grid segment
  carries more than 72% of its current limit, the worst a Metal1 rail of ``VDD`` under a row of repair buffers just
  below the halo of engine B's result buffer. The supply pins and the feed points are the block's.
* **Software.** None.

Spare cells for a later change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix to Release 1.4 can be made on the metal and via layers alone, keeping the base layers and their masks.
The block holds 83 islands of 36 spare cells each, 2,988 cells in all, placed and fixed, with every input tied low
inside its island and every output open:

.. list-table:: Spare cells of each island
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - sg13g2_inv_1, sg13g2_inv_4
     - 3, 1
     - sense changes; the strong one drives a long new wire
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 3, 3
     - terms added to or removed from a condition
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 2, 2, 2
     - and-or logic
   * - sg13g2_mux2_1, sg13g2_xor2_1
     - 2, 1
     - a changed select or source; a sense or compare change
   * - sg13g2_buf_2, sg13g2_dlygate4sd3_1
     - 2, 2
     - drive on a long wire; hold on a short one
   * - sg13g2_sdfrbp_1
     - 2
     - new state bits; clocked by the block's tree (``aclk`` in the 7 islands over the AXI4-Lite slave, ``clk``
       elsewhere), held in reset, on no scan chain
   * - sg13g2_antennanp
     - 2
     - a diode for a long new wire
   * - sg13g2_tielo, sg13g2_tiehi
     - 8, 1
     - the spares' own inputs; a constant 1 for a fix

.. list-table:: Islands by region, with the 5th to 95th percentile box of each control unit's cells in um
   :header-rows: 1
   :widths: 40 35 25

   * - Region
     - Box (x0, y0, x1, y1)
     - Islands
   * - AXI4-Lite slave
     - 588, 575, 1,105, 673
     - 4
   * - Sequencer
     - 384, 522, 1,055, 911
     - 9
   * - Readout
     - 2,352, 790, 2,862, 1,138
     - 6
   * - Timing unit
     - 38, 707, 442, 945
     - 6
   * - Engine A's result control
     - 1,070, 956, 2,359, 1,062
     - 9
   * - Engine B's result control
     - 1,076, 877, 2,329, 960
     - 9
   * - Regular grid, 300 by 300 um, elsewhere
     - the whole core, clear of the macros' halos
     - 40

``build/chios_ofdr_1_4/reports/spares.txt`` lists each island's centre, region and clock. Half of the block's
flip-flops lie within 133 um of an island's centre and all within 406 um. A change is written as a change file of new
gates and moved loads and taken through ``make release-1-4-metal-eco`` (``METAL_CHANGE`` and ``METAL_PATCH`` name the
change file and the RTL patch); ``make release-1-4-metal-eco-checks`` proves the changed layout against the changed RTL
and compares its GDS with Release 1.4's on every layer, listing the layers that differ. A spare flip-flop keeps the clock that the layout
gave it (``aclk`` in the AXI slave's region, ``clk`` elsewhere), so its gate names the clock port (``CLK=clock:aclk``)
and its reset pin joins a leaf of the unit's reset tree. The stage was tried on two changes, one spare inverter and
one spare flip-flop (``runs/release_1_4_metal_trial.rst``), and made Release 1.4.1 with 30 spares (section Release
1.4.1 below), whose flip-flops also join scan chains by metal.

Release 1.4.1
-------------

Release 1.4.1 is Release 1.4 with two changes to the register file, made on the metal and via layers alone
(specification, section Release 1.4.1 end-of-sweep flag). Ports, pins, outline, macros, clocks, constraints, modes and
the base layers are Release 1.4's, and it is a drop-in for Release 1.4 at the ports, the pins and the views:

* **Software.** ``STATUS`` bit 5 ``DONE`` is set at the end of every sweep, whatever ended it (the readout done,
  ``CTRL.ENABLE`` cleared, a sweep without sync, ``rst_n`` during the sweep), also when back-to-back sweeps leave
  ``BUSY`` low for a single ``clk`` cycle. It is cleared by writing ``0x0000_0020`` to ``STATUS`` and resets with
  ``aresetn`` only. A driver that waits for a sweep to end polls ``DONE`` and then clears it, instead of polling
  ``BUSY``; a read can see ``BUSY`` at 0 one ``aclk`` cycle before ``DONE`` reads 1. A read of ``STROBES``,
  ``FRAMES`` or ``DROPS`` that the slave takes while the core is in reset is answered OKAY with data 0, where Release
  1.4 answered SLVERR; window accesses keep SLVERR in reset and while busy. A driver that wrote 1 to every flag bit
  of ``STATUS`` (``0xFF``) to clear the flags now clears ``DONE`` as well.
* **Abstract.** ``make release-1-4-1-views`` writes the ten views to ``build/chios_ofdr_1_4_1/views/``. The outline and
  all 267 pins equal Release 1.1's (``make release-1-4-1-pins``).
* **Timing models.** Take the new models, netlist and SPEF. Against Release 1.4's models (``make
  release-1-4-1-views-compare``) every port, direction, capacitance and arc is kept. Entries that moved by more than
  0.025 ns: the clock-to-output of ``s_axi_arready`` is up to 0.35 ns later at the slow corner (0.12 ns at the fast
  one), since the register that drives it now also drives the change's logic, ``s_axi_rdata[1]``'s is up to 0.08 ns
  earlier, the setup of ``s_axi_rready`` grew by up to 0.08 ns, and the minimum period of ``aclk`` that the model
  states rose by 0.41 ns to well under its 15.625 ns. The shift models gain one arc, a recovery check of ``aresetn``
  against ``clk``: in scan mode ``aresetn`` reaches the change's two ``clk`` registers directly. The trial in the
  small top passed 120 of 120 comparisons, the largest difference 0.006 ns (``make release-1-4-1-views-trial``).
* **Clock.** No clock net changed (sign-off's frozen check keeps the clock tree). Arrivals at every register and SRAM
  clock pin equal Release 1.4's within 6.5 ps at the slow corner and 2.9 ps at the fast one, through the coupling of
  the rerouted signal wires beside the tree (``make release-1-4-1-clock-compare``). Time the SoC's tree as for Release
  1.4.
* **Scan.** The change's three flip-flops join the chains by metal: ``DONE`` chain 7 (317 flip-flops) and its two
  ``clk`` registers chain 2 (2,236), the other chains keep Release 1.4's lengths. Regenerate the test patterns from the
  1.4.1 netlist; a shift takes two cycles more.
* **Power.** 237.4 mW in the sustained run at the typical corner, of which 67.3 mW in the SRAMs, 0.004 mW over Release
  1.4 (sign-off, recording run of Release 1.4.1). Idle standard-cell power is 4.19% of the sustained figure (7.13 mW),
  the static drop 0.115% on ``VDD`` and 0.112% on ``VSS``, and the worst grid segment carries 71.6% of its current
  limit, all as in Release 1.4.
* **Masks.** The base layers (Activ, GatPoly, Cont, the implants, wells and markers) are Release 1.4's in every cell,
  as are TopVia1 to TopMetal2. Nine metal and via masks change. The change's own wires run on Metal1 to Metal3 and
  Via1 and Via2 (pin access on Metal1), and the nets that it touches lost their segments on Via3 to Metal5, which are
  therefore removals only:

.. include:: ../runs/release_1_4_1_layers.rst

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change took 30 of the 2,988 spare cells (27 logic cells and 3 flip-flops), all but two in the islands of the AXI4-Lite
slave and the sequencer; the other two stand in one island of the regular grid next to the AXI4-Lite slave's region.
The tie cells and the diodes were not used. ``build/chios_ofdr_1_4_1/spares_used.txt`` lists the spare of each gate.

.. include:: ../runs/release_1_4_1_spares.rst

Single-engine derivative
------------------------

``chios_ofdr_single`` is the lower-cost product with one FFT engine and the function of Release 1.1. It is a hardened, flat block of its own with the ports and register map of ``chios_ofdr``, and everything that this section does not mention is as for the block: port budgets, routing layers, supply pins, modes, clocks, resets and test. It is signed off as Release 1.2 on the layout of commit fa02301 (``runs/single_closure.rst``).

The figures of the derivative's layout are gathered in one table below. They come from that layout (window memories at 30% of the core width, a delay cell after each scan input), and its timing figures are those that the flow reports since commit 6965c1c, in the open timer with sign-off's Liberty and extraction, scaled by corner as sign-off scales it. They equal sign-off's.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,373 by 1,582 um, with its origin at the lower left corner and the core 20 to 25 um inside the outline. Signals use Metal1 to Metal5, the supply pins are on TopMetal1, and TopMetal2 carries nothing of the derivative. Every port is on the same edge as in the block, and each edge uses the block's pin layers (Metal3 on the west and east edges, Metal2 and Metal4 on the north and south edges). The placer sets the pins along each edge, however, so their positions, their order along the edge and the layer of a single pin differ from the block's and can change with each layout. Take them from the derivative's DEF (``build/chios_ofdr_single/final.def``) or its abstract, never from the block's.

The table gives each pin group's span. On the west and east edges the span is in y from the lower edge of the die, and on the north and south edges in x from its left edge. Six pins have no arcs, because the functional constraints hold or cut them (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_rresp[0]``, ``s_axi_bresp[0]``), and the placer put them away from their buses, so the table lists them apart.

.. list-table:: Figures of the derivative's layout (commit fa02301, timing reported at commit 6965c1c)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 2,373 by 1,582 um (3,754,086 um2)
   * - Core
     - 2,332.3 by 1,534.7 um in 406 rows, from (20.16, 22.68) um
   * - Cells and utilization
     - 114,242 cells, 62.9% of the core with the seven macros
   * - Decaps
     - 70,461 (52,258 ``sg13g2_decap_8``, 18,203 ``sg13g2_decap_4``), about 2.18 nF
   * - Supply stripes on TopMetal1, 6 um wide, pitch 75.6 um, from y = 22 to 1,558 um
     - 31 of ``VSS`` from x = 33.76 um, 31 of ``VDD`` from x = 71.56 um
   * - Feed points (``signoff/power_sources_single.toml``)
     - 8 straps and 248 crossings for each rail
   * - West edge, Metal3
     - ``adc_i`` 151.6 to 170.1, ``adc_q`` 176.0 to 211.3, ``adc_y`` 1,067.2 to 1,445.2, ``adc_x`` 1,460.3 to 1,551.1
   * - North edge, Metal2 and Metal4
     - ``sweep_active`` (Metal4) and ``sweep_sync`` (Metal2) at 229.4, ``clk`` at 973.4, ``rst_n`` at 1,033.0 (both Metal2)
   * - East edge, Metal3
     - ``s_axi_*``, ``aclk`` and ``aresetn`` 275.9 to 387.7, ``dma_*`` 1,204.1 to 1,519.1
   * - East edge, pins without arcs
     - ``s_axi_araddr[1:0]`` at 30.7 and 31.5, ``s_axi_rresp[0]`` at 685.9, ``s_axi_bresp[0]`` at 1,063.9, ``s_axi_awaddr[1:0]`` at 1,550.2 and 1,551.1
   * - South edge, Metal2 and Metal4
     - ``scan_in`` 30.7 to 33.6, ``scan_en`` at 852.5, ``scan_mode`` at 1,051.2, ``scan_out`` 1,064.6 to 1,075.2
   * - Mean clock arrival at the registers, slow corner
     - 1.86 ns for ``clk``, 1.99 ns for ``aclk``
   * - Clock insertion and skew over the registers of both clocks, slow corner
     - 1.99 ns, 0.42 ns; SRAM clock pins 0.201 to 0.289 ns ahead of their registers
   * - Slack in the flow, extracted, functional mode
     - setup +0.487 ns (slow corner), hold +0.096 ns (fast corner)
   * - Scan chains
     - 1,407 flip-flops in chains 0 to 3, 1,406 in chains 4 to 6, 316 in chain 7 (``aclk``)
   * - Views check
     - 1,950 passed, 0 failed
   * - Stricter antenna rules
     - 0 markers in 31 categories (``make single-antenna-strict``, 32 minutes)

Power
~~~~~

The supply pins are TopMetal1 stripes like the block's, 31 a rail over the narrower die. Feed them from TopMetal2 straps across the die as for the block, ``VDD`` straps centred at y = 50 + 200k um and ``VSS`` straps at y = 150 + 200k um, with a via array at every crossing with a stripe of the strap's own net. The sign-off IR analysis feeds the grid at exactly these crossings (``signoff/power_sources_single.toml``, written by ``scripts/strap_crossings.py`` from the routed DEF, which ``make single-power-sources`` compares with the layout).

The power figures come from the derivative's recording run of sign-off on the layout of commit fa02301 (``runs/single_closure.rst``).

.. list-table:: Power and supply, recording run on the layout of commit fa02301
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power at the typical corner (1.2 V, 25 C), ``+test=sustained``, one strobe per cycle
     - 171.1 mW, of which 42.1 mW in the SRAMs
   * - Idle standard-cell power over sustained standard-cell power
     - 3.45% (4.44 mW against 129.0 mW; limit 15%)
   * - Static IR drop, fed at the strap crossings
     - 0.143% (1.71 mV) on ``VDD``, 0.130% on ``VSS``, against 3% per rail
   * - Grid current density, worst segment
     - 53.3% of its limit (a Metal1 rail of ``VSS``)

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk``, ``aclk``, ``rst_n`` and ``aresetn`` have the block's frequencies, relation and reset rules. The derivative has nine unit clock gates, because engine B's is absent, and ten SRAM clock pins on its seven macros. For your clock tree, treat each clock pin as a sink whose registers sit behind the mean arrival given in the table. The figures at the typical and fast corners have not been taken from this layout.

Views
~~~~~

``make single-views`` writes the ten hand-off views of the derivative to ``build/chios_ofdr_single/views/`` (``chios_ofdr_single.gds``, ``.lef``, ``_slow.lib``, ``_fast.lib``, ``_shift_slow.lib``, ``_shift_fast.lib``, ``.v``, ``.spef``, ``_func.sdc`` and ``_shift.sdc``), all from its final database, by the block's method: sign-off's Liberty, each via cut at its own resistance, capacitance scaled by corner, and the 5% derate in the models' checks but not in their clock-to-output arcs, which you derate as for the block. Each model is written in a session that reads one corner's libraries alone. The same target then runs the views check against the derivative's DEF and the check's bad case, whose copies it leaves in ``views/bad``. That folder is not part of the hand-off.

The check found the abstract 2,373 by 1,582 um with 267 pins on Metal2, Metal3, Metal4 and TopMetal1 and every pin shape of the layout, 265 signal pins and 291 arcs related to ``clk`` in each functional model, an arc for each of the 16 scan ports in each shift model, and a ``clk`` to ``dma_valid`` rise of 2.681 ns in the slow model against 1.105 ns in the fast one (first table entry, 3,050 checks passed). Written from the nominal extraction with the router's own cut resistance, the same arc was 2.515 ns. The slow model gives ``clk`` a minimum period of 7.327 ns and ``aclk`` one of 5.955 ns.

``make single-views-trial`` runs the block's trial on the derivative's views (120 checks passed, largest difference -0.005 ns for the setup of ``dma_data[63]`` at the slow corner, commit b000545).

Differences that software and test see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map, the reset values and the ``STATUS`` bits are the block's, and no register tells the two products apart, so take the product from the description of your SoC. The data path differs as the specification's section Single-engine derivative sets out:

* Only engine A's even frames exist, one every 512 strobes, so ``dma_frame`` is always even. A sweep of T strobes (T of at least 1,024) has floor((T - 1024) / 512) + 1 complete frames.
* With ``FRAME_SKIP`` K and ``FRAME_LIMIT`` L, the delivered frames are the complete even f with K <= f and, where L is not 0, f < L. An odd K therefore delivers frame K + 1 first, and a non-zero L is not the number of frames delivered.
* The readout sends at most one beat every second cycle on average, which equals the frame rate at one strobe per cycle. Time lost while ``dma_ready`` is low is not made up during the sweep, so stalls that add up can drop a frame, which ``DROPS`` counts.
* The drain, the rule for the next rise of ``sweep_active`` and ``STATUS.BUSY`` behave as in the block.

For test, the eight chains are clocked as in the block (chains 0 to 6 by ``clk``, chain 7 by ``aclk``) and have the lengths in the table. Generate the patterns from the derivative's own netlist. The derivative has seven SRAM macros, with their BIST inputs tied inside as in the block, and scan tests see them only as black boxes.

Outline and pins
----------------

The block is 2,910 by 1,940 um, with its origin at the lower left corner and a core 20 um inside the outline. Signals use Metal1 to Metal5, and the supply pins are on TopMetal1. TopMetal2 carries nothing of the block and is free for the SoC over the whole outline.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Layers
     - Ports
   * - West
     - Metal3
     - ``adc_x``, ``adc_y``, ``adc_i``, ``adc_q``
   * - North
     - Metal2, Metal4
     - ``sweep_active``, ``sweep_sync`` at the west end; ``clk`` and ``rst_n`` near the centre
   * - East
     - Metal3
     - ``dma_*``, ``s_axi_*``, ``aclk``, ``aresetn``
   * - South
     - Metal2, Metal4
     - ``scan_*`` at the west end

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Both are pins on TopMetal1, as upright stripes 6 um wide that run from y = 22.5 um to y = 1,917 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Net
     - Stripes
     - Pitch
     - Centre of the first stripe
   * - ``VSS``
     - 38
     - 75.6 um
     - x = 33.76 um
   * - ``VDD``
     - 38
     - 75.6 um
     - x = 71.56 um

Connect each rail from TopMetal2 straps that run across the block horizontally, 10 um wide, each net every 200 um: ``VDD`` straps centred at y = 50 + 200k um and ``VSS`` straps at y = 150 + 200k um in the block's coordinates. Put a via array at every crossing of a strap with a stripe of its own net. That gives 10 ``VDD`` straps with 380 crossings and 9 ``VSS`` straps with 342 crossings. The sign-off IR analysis feeds the grid at exactly these crossings (``signoff/power_sources.toml``, written by ``scripts/strap_crossings.py`` from the routed layout).

Fed so, the sign-off IR analysis of the sustained run gives a static drop of 0.188% on ``VDD`` (2.26 mV) and 0.082% on ``VSS`` (0.98 mV), against the limit of 3% per rail (release run at commit 5421d1f, sign-off 1.6d). The block's static drop is counted from the straps down. Your grid's drop from the pads to the straps adds to it, and both together must stay within the budget of the rail, since drops of the levels add. If your straps lie at another offset, the block is still fed at every stripe once every 200 um and the drop changes little. A wider strap pitch lengthens the path along each stripe and raises the drop, so run the analysis again with ``scripts/strap_crossings.py`` changed to match. No grid segment carries more than 45% of its current limit in that run, the worst being a ``VSS`` rail on Metal1, and no TopMetal1 segment more than 0.89 mA, so a via array of a few TopVia2 cuts at each crossing is ample (``make grid-current``).

.. list-table:: Power at the typical corner (1.2 V, 25 C), from the sign-off power check of the release run at commit 5421d1f
   :header-rows: 1
   :widths: 30 40 15 15

   * - Workload
     - Window
     - Total
     - SRAMs
   * - ``+test=sustained``
     - from the sweep's first strobe to its last sample, one strobe per cycle
     - 268.4 mW
     - 67.3 mW
   * - ``+test=idle``
     - clocks running, no sweep
     - 4.20 mW
     - 0.002 mW

The idle standard-cell power, 4.20 mW, is 2.09% of the sustained standard-cell power of 201.2 mW (``make idle-power`` in the same ``make signoff``, limit 15%). The decaps' leakage of about 75 uW at the typical corner (from the kit's Liberty) is part of both figures.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The rows are filled with the kit's decap cells wherever four sites or more are free, and with plain fill cells in the narrower gaps. The final layout holds 107,930 of them (82,120 ``sg13g2_decap_8`` and 25,810 ``sg13g2_decap_4``), about 3.4 nF between ``VDD`` and ``VSS`` on the kit's typical models at 1 MHz (an estimate, see the decap run record). A decap's Metal1 keeps 0.235 um or more from the Metal1 of any abutted cell, against 0.18 um for rule M1.b, and no signal is routed on Metal1.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block carries no metal or active fill, and its sign-off did not check density. Fill the block's area with the SoC's own fill, keeping off the block's pins, and let the SoC's density check cover it. The block's wiring is on Metal1 to Metal5 and its supply stripes on TopMetal1, so the SoC's TopMetal2 straps and fill there meet nothing of the block.

Clocks
------

``clk`` runs at 128 MHz and ``aclk`` at 64 MHz. Every rising edge of ``aclk`` must coincide with a rising edge of ``clk`` at the block's pins, because the paths between them are timed as synchronous paths. The hold uncertainty of 0.05 ns in the constraints is the only allowance for skew between the two pins, so deliver both from one balanced point.

Each clock has its own tree inside the block, with the units' clock gates on the trunk. The trees were balanced to each other so that the mean arrival at the registers is the same for both clocks. The port budgets in the interface document count from that mean arrival.

Resets
------

``rst_n`` and ``aresetn`` may be asserted at any time and are released through a two-stage synchronizer of their own clock inside the block. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles, and keep both clocks running while either reset is low. The two resets can be released in either order or together. An access to the window memory or the counters in the first 4 ``aclk`` cycles after ``rst_n`` rises can get SLVERR, so software should wait that long before it uses them. The reset pins are timed to their synchronizers within one period of their own clock, so route them as ordinary signals.

Test
----

Every flip-flop is a scan flip-flop. ``scan_mode`` high bypasses the reset synchronizers, so that the reset pins reach the registers' clears directly, and ``scan_en`` high shifts the chains and opens every clock gate. Hold both low in functional use.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Length
   * - 0 to 5
     - ``clk``
     - 2,227 flip-flops each
   * - 6
     - ``clk``
     - 2,226 flip-flops
   * - 7
     - ``aclk``
     - 304 flip-flops

The shift constraints assume both clocks at 25 MHz, in phase, with ``rst_n`` and ``aresetn`` held steady while the chains shift. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. The SRAMs are not on any chain, and no SRAM can be tested through the block's ports. Their BIST ports (``*_BIST_EN``, ``*_BIST_CLK`` and the BIST address, data, enable and mask inputs) are tied to 0 inside the block, and their ``*_DLY`` inputs to 1. Scan tests see the SRAMs only as black boxes, so the SoC's test plan must cover the memories another way, for example by functional test through the window memory's register access (the coefficient memories) and a sweep whose output is compared with the model.
