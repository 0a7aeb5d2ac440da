Chios-OFDR unit interfaces
==========================

This document gives the signals between the units of ``chios_ofdr``, so that each unit can be written and tested on its own. What the units compute is defined in the Chios-OFDR specification. All signals are on ``clk`` unless marked, active high, and registered at their source unless the table says combinational. Cycle numbers count rising edges of ``clk``: sample n is captured by the input registers at edge k.

Conventions
-----------

* A pipeline between units moves every cycle and carries a valid bit. Registers of a stage load only when their valid bit is set, so that synthesis can gate them. State that advances per sample (delay lines, FFT feedback buffers, counters) advances only on valid samples.
* ``core_reset_n`` is the core's synchronized reset and ``axi_reset_n`` the ``aclk`` domain's. Control state is reset. Data registers need no reset, because a valid bit always qualifies them.
* Each unit receives its own gated clock from the top. A unit never gates its own clock. From Release 1.3, the lines kept in place of the FFT engines (stages 4 to 7) and of the beat delay gate each word's clock below the unit's clock, with ``scan_en`` as test enable, which reaches ``fft_engine``, ``fft_flop_stages`` and ``beat_delay`` as the input ``test_enable`` (see the specification, section Release 1.3 power recovery).

Sequencer to tracking and timing
--------------------------------

The sequencer captures ``sweep_active`` and ``sweep_sync`` at edge k together with the samples, and decides in the cycle after edge k.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Timing
     - Meaning
   * - ``start_now``
     - 1
     - combinational, after edge k
     - Sample n is the first of a started sweep (sample a)
   * - ``track_start``
     - 1
     - registered at edge k + 1
     - ``start_now`` of sample n
   * - ``track_sync``
     - 1
     - edge k + 1
     - Sample n is the taken ``sweep_sync`` (sample s)
   * - ``track_active``
     - 1
     - edge k + 1
     - Sample n lies in a started sweep, between a and e
   * - ``snap_offset_i``, ``snap_offset_q``, ``snap_gain_i``, ``snap_gain_q``
     - 16 each
     - loaded at edge k + 1 of sample a
     - Snapshot. The tracking unit uses the live register value (``cfg_*``) when ``start_now`` is high, because the offset stage of sample a computes before the snapshot is loaded
   * - ``snap_loop``, ``snap_init_inc``
     - 8, 32
     - loaded at edge k + 1 of sample a
     - Snapshot: {KI, KP} and ``INIT_INC``
   * - ``snap_step``, ``snap_frame_limit``
     - 32, 12
     - loaded at edge k + 1 of sample s
     - Snapshot

Tracking and timing to the resamplers
-------------------------------------

The timing unit (with the beat delay beside it) presents one entry per cycle. An entry is a strobe, a flush sample or nothing.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``strobe``
     - 1
     - A strobe of sample n, at edge k + 22
   * - ``flush``
     - 1
     - A flush sample. 512 follow the last sample of a sweep that gave strobes, one per cycle
   * - ``first``
     - 1
     - With ``strobe``: the first strobe of the sweep (strobe index t = 0)
   * - ``mu``
     - 12
     - Fractional delay of the strobe
   * - ``x_taps``, ``y_taps``
     - 4 x 16
     - x[n+1], x[n], x[n-1], x[n-2] (and y alike), as 16-bit samples, bits 15:0 holding x[n+1]
   * - ``clamp_high``, ``clamp_low``
     - 1 each
     - One-cycle events for the status flags
   * - ``front_busy``
     - 1
     - Samples of a sweep, or flush samples, are still in the tracking and timing pipelines

Resamplers to the window unit
-----------------------------

``resampled_valid``, ``resampled_first``, ``resampled_flush`` and the 16-bit ``resampled`` sample of each channel, with the resampler's own latency. A flush entry carries the value 0.

Window unit to each FFT engine
------------------------------

One set for engine A and one for engine B.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fold_valid``
     - 1
     - A folded sample
   * - ``fold_data``
     - 32
     - u, imaginary part in bits 31:16, real part in bits 15:0
   * - ``fold_index``
     - 9
     - n, the position within the engine's frame
   * - ``fold_real``
     - 1
     - Both samples of the fold are real strobes (t of at least 512, no flush)
   * - ``fold_frame``
     - 12
     - The frame number f that the fold belongs to (wraps at 4096)

The window memory's AXI4-Lite access port of the window unit: ``window_request``, ``window_write``, ``window_address[8:0]``, ``window_write_data[31:0]``, ``window_write_strobe[3:0]`` from the sequencer, and ``window_done`` (one cycle) with ``window_read_data[31:0]`` back. The sequencer issues a request only while no sweep is busy.

FFT engine to the readout
-------------------------

The engine owns its result buffer and the order in which it is read, because the drop rule compares writes with reads. It offers the words of its oldest complete frame in the beat order of the specification.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``word_request``
     - 1
     - From the readout: read the next word. Raised only in the engine's read parity
   * - ``word_valid``
     - 1
     - The word requested two cycles earlier is on ``word_data``
   * - ``word_data``
     - 64
     - Z[rev8(j)] in bits 31:0, Z[rev8(j) + 256] in bits 63:32
   * - ``word_index``
     - 8
     - j, the word's position in the write order
   * - ``word_frame``
     - 12
     - Frame number
   * - ``frame_pending``
     - 1
     - A complete frame waits, or is being read
   * - ``dropped``
     - 1
     - One-cycle event: a frame was dropped
   * - ``engine_busy``
     - 1
     - A frame of the sweep is still in the engine or being written
   * - ``parity``
     - 1
     - Input from the sequencer: the cycle parity

The readout raises ``frame_done`` for one cycle when a frame's last beat is taken, and ``readout_busy`` while beats are held.

AXI4-Lite slave to the core
---------------------------

``u_axi`` holds the configuration registers (``cfg_*``, on ``aclk``, read by the core as synchronous signals) and passes accesses that need the core by a four-phase handshake: ``core_request``, ``core_write``, ``core_address[9:0]`` (word address within 0x800 to 0xFFC, or a counter), ``core_write_data``, ``core_write_strobe`` on ``aclk``; ``core_acknowledge``, ``core_error``, ``core_read_data`` on ``clk``. The sequencer answers it. ``core_in_reset`` from the core tells the slave to answer SLVERR itself. Status events from the core are stretched to two ``clk`` cycles, so that they always meet an ``aclk`` edge.

Delay line kept in place (Release 1.3)
--------------------------------------

``gated_delay_line`` (parameters ``WIDTH`` and ``DEPTH``, with ``DEPTH`` at least 3) delays ``in_data`` by ``DEPTH`` shifts. Its clock is the unit's clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Timing
     - Meaning
   * - ``reset_n``
     - 1
     - input, asynchronous, active low
     - The core reset: clears the shift count
   * - ``test_enable``
     - 1
     - input
     - ``scan_en``: opens every word gate
   * - ``shift``
     - 1
     - input, sampled at the edge
     - Shift the line at this edge (the stage's valid input in the FFT engines, 1 in the beat delay)
   * - ``in_data``
     - ``WIDTH``
     - input, sampled at the edge
     - Word entering the line
   * - ``out_data``
     - ``WIDTH``
     - registered
     - The word that entered ``DEPTH`` shifts before; after the n-th shift it holds the input of shift n - ``DEPTH`` + 1

Inside, ``DEPTH - 1`` words stay in place behind a clock gate each and a head register drives ``out_data``. The reset clears the shift count, which selects the word that a shift reads and writes; the words and the head are not reset. After a reset the words written before it are read back in another order than a shift register gives, until they are overwritten, so ``out_data`` can differ from a shift register's for up to ``DEPTH`` - 1 shifts. In ``fft_flop_stages`` the line of stage g (g = 0 for stage 4) is ``stage[g].in_place.u_line`` for g from 0 to 3; stages 8 and 9 keep ``stage[g].shift.line`` and ``stage[g].hold.line``. In ``beat_delay`` the line is ``u_line`` and holds positions 1 to 21, with position 0 in ``position_0_x`` and ``position_0_y`` and positions 22 to 24 in ``tap_x`` and ``tap_y``.
