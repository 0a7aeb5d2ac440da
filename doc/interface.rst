Chios-OFDR interface
====================

This document describes what you see at the ports and registers of ``chios_ofdr``. The data path behind them is described in the Chios-OFDR specification, which also defines every number format used here. The single-engine derivative ``chios_ofdr_single`` has the same ports and registers, and the section Single-engine derivative lists what you see differently there.

Ports
-----

Every input is captured by a register at the block boundary, and every output is driven straight from a register, except where the table says otherwise. Inputs on ``clk`` are sampled on its rising edge; inputs on ``aclk`` on the rising edge of ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 128 MHz, from the ADC clock. North edge, near the centre.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low. North edge.
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 64 MHz. Its rising edges coincide with every second rising edge of ``clk``. East edge.
   * - ``aresetn``
     - in
     - 1
     -
     - AXI4-Lite reset, active low. East edge.
   * - ``adc_x``
     - in
     - 14
     - ``clk``
     - Beat channel of polarization X, two's complement, one sample per cycle. West edge.
   * - ``adc_y``
     - in
     - 14
     - ``clk``
     - Beat channel of polarization Y. West edge.
   * - ``adc_i``
     - in
     - 14
     - ``clk``
     - Auxiliary interferometer, in-phase. West edge.
   * - ``adc_q``
     - in
     - 14
     - ``clk``
     - Auxiliary interferometer, quadrature. West edge.
   * - ``sweep_active``
     - in
     - 1
     - ``clk``
     - High while the laser sweeps. North edge, west end.
   * - ``sweep_sync``
     - in
     - 1
     - ``clk``
     - One-cycle pulse with the sample at the sweep's frequency origin. North edge, west end.
   * - ``dma_data``
     - out
     - 64
     - ``clk``
     - Readout beat. East edge.
   * - ``dma_frame``
     - out
     - 12
     - ``clk``
     - Number of the frame that the beat belongs to, modulo 4,096: frame 4,096 of a long sweep carries 0. East edge.
   * - ``dma_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered. East edge.
   * - ``dma_last``
     - out
     - 1
     - ``clk``
     - The beat is the last of its frame. East edge.
   * - ``dma_ready``
     - in
     - 1
     - ``clk``
     - The DMA takes the beat. Drives the load enable of the readout's output registers directly. East edge.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - Write address. East edge, like every ``s_axi_`` port.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - Byte lanes of the write.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - Write response: ``00`` OKAY, ``10`` SLVERR.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - Write response handshake. ``s_axi_bready`` drives the load enable of the response registers directly.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - Read address.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - Read response: ``00`` OKAY, ``10`` SLVERR.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - Read data handshake. ``s_axi_rready`` drives the load enable of the read data registers directly.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode. South edge, west half.
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode: bypasses the reset synchronizers; 0 in functional mode. South edge, west half.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, seven chains on ``clk`` and chain 7 on ``aclk``. South edge, west half.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Driven low in the RTL; the flow stitches the chains. South edge, west half.

ADC and sweep inputs
--------------------

The four ADC ports carry one sample each per ``clk`` cycle, all of the same instant. ``sweep_active`` and ``sweep_sync`` belong to the samples of the same cycle. The sequence of a sweep is given in the Chios-OFDR specification, section Sweep sequencing.

DMA port
--------

The readout offers a beat with ``dma_valid`` and holds ``dma_data``, ``dma_frame`` and ``dma_last`` unchanged until a rising edge of ``clk`` with ``dma_ready`` high takes it. ``dma_ready`` may change in any cycle. A frame is 256 beats, in the order that the specification gives in section Readout, and ``dma_last`` is high on its last beat. Beats of two frames can alternate, so sort them by ``dma_frame``. In the single-engine derivative they never do. ``dma_valid`` is low while the core is in reset.

.. list-table:: Beat format
   :header-rows: 1

   * - Bits
     - Beat k, 0 < k < 256
     - Beat 0
   * - 15:0
     - Re X[k]
     - X[0]
   * - 31:16
     - Im X[k]
     - X[256]
   * - 47:32
     - Re Y[k]
     - Y[0]
   * - 63:48
     - Im Y[k]
     - Y[256]

AXI4-Lite slave
---------------

The slave has all five channels, a 12-bit byte address and 32-bit data, and runs on ``aclk``. Address bits 1:0 are ignored.

* **Writes.** The slave waits until ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, then raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, and takes both. The response follows on the B channel. A new write is taken only after the previous response has been accepted. Each byte lane whose ``s_axi_wstrb`` bit is high is written, in registers and in the window memory alike.
* **Reads.** The slave takes a read address while no read response is pending, and returns the data on the R channel.
* **Responses.** OKAY (``00``) or SLVERR (``10``). An access to an address that the map does not list gets OKAY, reads as 0 and has no effect. The slave offers the response at the edge that takes the access when it answers the access itself (a register, an unmapped address, or an access that needs the core while the core is in reset), and within ten ``aclk`` cycles when the access needs the core, also when it waits for a counter read or a window access on the other channel. With ``s_axi_bready`` and ``s_axi_rready`` high, the response handshake follows the edge that takes the access by 1 ``aclk`` cycle when the slave answers itself, by 3 for a counter read or a window access refused during a busy sweep, 5 for a window write, 6 for a window read, and up to 10 for an access that waits for a counter read or a window access taken on the other channel.
* **Order.** The read and write channels are independent. When a read and a write of the same register are taken in the same cycle, the read returns the value from before the write. Window accesses are carried out one at a time in the order in which they were taken, and a read taken in the same cycle as a write goes first.
* **Window memory.** An access to the window memory is carried out by the core and gets SLVERR, with no effect and read data 0, while a sweep is busy (``STATUS.BUSY``) or the core is in reset. A window write that is under way when ``rst_n`` takes effect also gets SLVERR, and the word then holds either its old or its new value. A window access that meets the start of a sweep is either carried out with OKAY or refused with SLVERR and no effect; which of the two is free.
* **Counters.** A read of ``STROBES``, ``FRAMES`` or ``DROPS`` that the slave takes while the core is in reset gets OKAY and read data 0, the counters' reset value (Release 1.4.1; Releases 1.0 to 1.4 answer it with SLVERR and data 0). A counter read that the core's reset overtakes after the slave has taken it gets SLVERR and data 0. A counter read that meets the clear when ``sweep_sync`` is taken returns the count from before or after the clear; which is free.
* **Reset.** While ``aresetn`` is in effect the slave takes no transfer and every valid and ready output is low.

``s_axi_bready`` and ``s_axi_rready`` drive the load enables of the response registers directly, so a response that is not accepted stays on the channel unchanged.

Register map
------------

Bits that the table does not list read as 0 and ignore writes. Every register resets with ``aresetn``, except the counters, which reset with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - Bit 0 ``ENABLE``: a sweep can start. Clearing it ends a sweep in progress as if ``sweep_active`` had fallen.
   * - 0x004
     - ``STATUS``
     - RW1C, RO
     - 0x0000_0000
     - Sticky flags, each cleared by writing 1: bit 0 ``CLAMP_HIGH`` (an increment above ``STEP`` - 1 was clamped), bit 1 ``CLAMP_LOW`` (a negative increment was clamped to 0), bit 2 ``ZERO_STEP`` (a ``sweep_sync`` was ignored because ``STEP`` was 0), bit 3 ``OVERLAP`` (a rise of ``sweep_active`` was ignored because a sweep was busy, whatever ``ENABLE`` held), bit 4 ``DROP`` (a frame was dropped), bit 5 ``DONE`` (Release 1.4.1: ``BUSY`` fell, whatever ended the sweep; it keeps its value through ``rst_n``). Read-only: bit 8 ``BUSY`` (a sweep is busy), bit 9 ``CORE_RESET`` (the core is in reset).
   * - 0x008
     - ``OFFSET_I``
     - RW
     - 0x0000_0000
     - Bits 15:0, signed offset of ``adc_i`` in internal-sample units.
   * - 0x00C
     - ``OFFSET_Q``
     - RW
     - 0x0000_0000
     - Bits 15:0, signed offset of ``adc_q``.
   * - 0x010
     - ``GAIN_I``
     - RW
     - 0x0000_4000
     - Bits 15:0, unsigned gain of ``adc_i`` in Q2.14.
   * - 0x014
     - ``GAIN_Q``
     - RW
     - 0x0000_4000
     - Bits 15:0, unsigned gain of ``adc_q`` in Q2.14.
   * - 0x018
     - ``LOOP``
     - RW
     - 0x0000_0602
     - Bits 3:0 ``KP`` and bits 11:8 ``KI``, the tracking loop's gains as right shifts.
   * - 0x01C
     - ``INIT_INC``
     - RW
     - 0x0000_0000
     - Bits 31:0, the increment that the tracking loop starts from, in 2^-32 turn.
   * - 0x020
     - ``STEP``
     - RW
     - 0x0000_0000
     - Bits 31:0, the optical-frequency step between strobes, in 2^-32 turn. A sweep gives no strobes while it is 0.
   * - 0x024
     - ``FRAME_LIMIT``
     - RW
     - 0x0000_0000
     - Bits 11:0, the first frame number that is not delivered; 0 delivers all. With ``FRAME_SKIP`` at 0 it is the number of frames delivered per sweep, except in the single-engine derivative, which delivers only the even frames below it. Frames with numbers at or above it are not delivered, however long the sweep (Release 1.1; Release 1.0 compared the number modulo 4,096).
   * - 0x028
     - ``FRAME_SKIP``
     - RW
     - 0x0000_0000
     - Release 1.1. Bits 11:0, the number of frames at the start of each sweep that are not delivered: frames 0 to ``FRAME_SKIP`` - 1 are neither written nor counted as delivered or dropped, and the first delivered frame is frame ``FRAME_SKIP``, on ``dma_frame`` modulo 4,096. With a non-zero ``FRAME_LIMIT``, frames ``FRAME_SKIP`` to ``FRAME_LIMIT`` - 1 are delivered, and none if ``FRAME_SKIP`` is at or above ``FRAME_LIMIT``. In the single-engine derivative only the even frames of that range exist: an odd ``FRAME_SKIP`` delivers frame ``FRAME_SKIP`` + 1 first (``dma_frame`` 0 when that is 4,096), and K = 3 with L = 4 delivers nothing. In Release 1.0 this offset is not listed.
   * - 0x040
     - ``STROBES``
     - RO
     - 0x0000_0000
     - Strobes of the current or last sweep. Needs the core.
   * - 0x044
     - ``FRAMES``
     - RO
     - 0x0000_0000
     - Frames of the current or last sweep whose last beat has been taken. Needs the core.
   * - 0x048
     - ``DROPS``
     - RO
     - 0x0000_0000
     - Frames of the current or last sweep that were dropped. Needs the core.
   * - 0x800 to 0xFFC
     - ``WINDOW[n]``
     - RW
     - undefined
     - Word n (0 to 511): bits 15:0 w[n], bits 31:16 w[n + 512], unsigned Q0.16. Needs the core, and no sweep may be busy.

The tracking fields (``OFFSET_I`` to ``INIT_INC``) are taken into the core's snapshot when a sweep starts, with the value that the register holds in the ``clk`` cycle after the edge that captures sample a (the specification's section Sweep sequencing), and ``STEP``, ``FRAME_LIMIT`` and ``FRAME_SKIP`` (Release 1.1) when its ``sweep_sync`` is taken, with the value that the register holds in the ``clk`` cycle after the edge that captures the sample with the pulse. A write that completes later takes effect at the next sweep. The specification's section on result buffers gives each case in which the skip meets another rule. The counters clear when ``sweep_sync`` is taken. A status flag that the core raises in the same cycle as a write of 1 to it stays set. From Release 1.4.1, ``STATUS.DONE`` is set at the first ``aclk`` edge after ``BUSY`` falls, also after a gap of one ``clk`` cycle between back-to-back sweeps, so a driver that waits for the end of a sweep polls ``DONE`` and clears it by writing 1, instead of waiting for ``BUSY`` to read 0. A read that is taken at that first edge can see ``BUSY`` at 0 and ``DONE`` still at 0.

Single-engine derivative
------------------------

``chios_ofdr_single`` has the ports of ``chios_ofdr`` with the same names, widths, edges and budgets, and the same register map with the same reset values, ``FRAME_SKIP`` included. No register tells the two products apart, so software takes the product from the description of its SoC. The rules behind the differences are in the Chios-OFDR specification, section Single-engine derivative.

.. list-table:: What differs at the ports and registers
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``chios_ofdr``
     - ``chios_ofdr_single``
   * - Frames
     - One every 256 strobes, numbered 0, 1, 2 and so on
     - One every 512 strobes, even numbers only
   * - ``dma_frame``
     - Even for engine A, odd for engine B
     - Always even (bit 0 is 0)
   * - Beats on the DMA port
     - Beats of two frames can alternate, up to one beat per cycle
     - One frame at a time, in frame order, at most one beat every second cycle on average with ``dma_ready`` high
   * - ``FRAME_LIMIT`` = L, ``FRAME_SKIP`` = 0
     - Frames 0 to L - 1, at most L frames
     - Even frames below L, at most L/2 frames for an even L and (L + 1)/2 for an odd one
   * - ``FRAME_SKIP`` = K
     - First frame K
     - First frame K for an even K and K + 1 for an odd one. With a non-zero L, no frame when no even number lies from K to L - 1 (for example K = 3 and L = 4)
   * - ``FRAMES`` after a sweep of T strobes, K and L at 0, no drop
     - floor((T - 1024) / 256) + 1 for T of at least 1,024
     - floor((T - 1024) / 512) + 1 for T of at least 1,024
   * - ``DROPS``, ``STATUS.DROP``
     - Frames dropped by either engine
     - Frames dropped by engine A
   * - ``STATUS.DONE``, counter reads in core reset
     - Release 1.4.1: ``DONE`` is set at each end of a sweep; a read of ``STROBES``, ``FRAMES`` or ``DROPS`` that the slave takes in core reset gets OKAY and data 0
     - Release 1.2: ``DONE`` reads as 0; such a read gets SLVERR and data 0

Beyond frame 4,095 the numbers wrap as in the block. With ``FRAME_LIMIT`` at 0, a sweep of at least 1,049,600 strobes delivers frame 4,096 under ``dma_frame`` 0, and with ``FRAME_SKIP`` at 4,095 that is the first frame delivered.
