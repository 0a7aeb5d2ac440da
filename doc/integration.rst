Chios-OFDR integration notes
============================

``chios_ofdr`` is delivered as one hardened, flat block for the SoC's top level. These notes give what you need to place it, feed it, clock it, reset it and test it. The ports and registers are described in the Chios-OFDR interface document, and the function in the Chios-OFDR specification.

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/chios_ofdr/views/``.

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
     - Timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, each written with only its own corner loaded
   * - ``chios_ofdr.v``
     - Routed netlist, with scan chains and clock tree
   * - ``chios_ofdr.spef``
     - Parasitics extracted from the routed layout
   * - ``chios_ofdr.sdc``
     - Constraints of the functional mode

The models time the ports against the clock pins with the block's own clock tree and extracted wires included, so the SoC needs no latency of its own for the block's registers. They carry no on-chip-variation derate, so apply the SoC's own. The scan ports, the two low address bits and bit 0 of each AXI4-Lite response have no arcs, because the functional constraints hold or cut them, so shift timing must come from the netlist and SPEF with the shift constraints. ``chios_ofdr.sdc`` counts the port budgets from a register clock pin inside the block, so it serves only with the netlist and SPEF.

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

Fed so, the sign-off IR analysis of the sustained run (268 mW in all) gives a static drop of 0.093% on ``VDD`` (1.11 mV) and 0.084% on ``VSS`` (1.01 mV), against the limit of 3% per rail (layout of commit b533d79, sign-off 1.6d). No TopMetal1 segment carries more than 0.89 mA in that run, so a via array of a few TopVia2 cuts at each crossing is ample. The block's static drop is counted from the straps down. Your grid's drop from the pads to the straps adds to it, and both together must stay within the budget of the rail, since drops of the levels add. If your straps lie at another offset, the block is still fed at every stripe once every 200 um and the drop changes little. A wider strap pitch lengthens the path along each stripe and raises the drop, so run the analysis again with ``scripts/strap_crossings.py`` changed to match.

Clocks
------

``clk`` runs at 128 MHz and ``aclk`` at 64 MHz. Every rising edge of ``aclk`` must coincide with a rising edge of ``clk`` at the block's pins, because the paths between them are timed as synchronous paths. The hold uncertainty of 0.05 ns in the constraints is the only allowance for skew between the two pins, so deliver both from one balanced point.

Each clock has its own tree inside the block, with the units' clock gates on the trunk. The trees were balanced to each other so that the mean arrival at the registers is the same for both clocks. The port budgets in the interface document count from that mean arrival.

Resets
------

``rst_n`` and ``aresetn`` may be asserted at any time and are released through a two-stage synchronizer of their own clock inside the block. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles, and keep both clocks running while either reset is low. The reset pins are timed to their synchronizers within one period of their own clock, so route them as ordinary signals.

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

The shift constraints assume both clocks at 25 MHz, in phase, with ``rst_n`` and ``aresetn`` held steady while the chains shift. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. The SRAMs are not on any chain, and their test inputs are tied inactive inside the block.
