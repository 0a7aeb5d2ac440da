Chios-OFDR specification
========================

Chios-OFDR is the acquisition front end of a fiber-sensor interrogator. It takes four 14-bit ADC streams at 128 MHz, measures the optical frequency of the swept laser from an auxiliary interferometer, resamples both polarization beat channels at equal optical-frequency steps, and sends windowed 512-point spectra of both channels to the SoC's DMA. The block is ``chios_ofdr``, one flat IHP SG13G2 layout with 11 SRAM macros.

A second product, the single-engine derivative ``chios_ofdr_single``, has engine A alone, seven SRAM macros and the function of Release 1.1. It has its own layout and sign-off. Where it behaves differently, the sections below say so, and the section Single-engine derivative gives its rules in full.

The ports and registers are listed in the Chios-OFDR interface document. This document defines what the block computes, exactly enough that the reference model (``model/chios_model.py``) reproduces every output bit, and how the block is clocked, reset, laid out and tested.

Overview
--------

A sweep of the laser is announced by ``sweep_active``. While it is high, the tracking unit measures the phase of the auxiliary interferometer (``adc_i``, ``adc_q``) and filters its per-sample increment. At ``sweep_sync`` the timing unit starts to accumulate the increment. Each time the accumulated phase crosses the programmed step, it issues a strobe with a fractional delay. On each strobe, the two resamplers interpolate the beat channels (``adc_x``, ``adc_y``) at that instant. The window unit packs the two resampled channels into one complex sample, keeps the last 512 of them, and folds the 1,024-tap window over two segments for each FFT engine. The two engines transform overlapping frames, and the readout separates the spectra of the two channels and sends them as 64-bit beats.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Unit
     - Clock
   * - ``u_tracking``
     - Offset and gain, CORDIC, phase difference, tracking loop
     - ``clk``, gated
   * - ``u_timing``
     - Increment clamp, accumulator, strobe, divider
     - ``clk``, gated
   * - ``u_beat_delay``
     - Delay of ``adc_x`` and ``adc_y`` to the strobe
     - ``clk``, gated
   * - ``u_resample_x``, ``u_resample_y``
     - Cubic Farrow interpolators
     - ``clk``, gated
   * - ``u_window``
     - Packing, segment delay line, window fold
     - ``clk``, gated
   * - ``u_fft_a``, ``u_fft_b``
     - 512-point FFT engines with their result buffers
     - ``clk``, gated
   * - ``u_readout``
     - Separation of the two spectra, DMA port
     - ``clk``, gated
   * - ``u_sequencer``
     - Sweep sequencing, configuration snapshot, counters, gate enables
     - ``clk``
   * - ``u_axi``
     - AXI4-Lite slave and register file
     - ``aclk``

The single-engine derivative has the same units without ``u_fft_b``.

Number formats
--------------

All arithmetic is two's complement unless a quantity is called unsigned. ``>>`` is an arithmetic shift right, which rounds towards minus infinity. ``sat16(v)`` limits v to the range -32768 to 32767. A phase is an unsigned fraction of a turn, and wraps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - 14-bit two's complement
   * - Internal sample
     - 16-bit, the ADC sample times 4
   * - Offset
     - 16-bit, in internal-sample units
   * - Gain
     - 16-bit unsigned Q2.14 (0x4000 is 1.0)
   * - Phase
     - 16-bit unsigned fraction of a turn
   * - Increment, step, accumulator
     - 32-bit unsigned, in units of 2^-32 turn of the auxiliary interferometer
   * - Fractional delay
     - 12-bit unsigned, in units of 1/4096 sample
   * - Window coefficient
     - 16-bit unsigned Q0.16
   * - FFT data and twiddles
     - 16-bit; twiddles in Q1.15

Clocks and resets
-----------------

``clk`` runs at 128 MHz and ``aclk`` at 64 MHz. The SoC derives both from the ADC clock and delivers them aligned at the block's pins, so every rising edge of ``aclk`` coincides with a rising edge of ``clk``. Paths between the two clocks are ordinary synchronous paths and need no synchronizer. The ``aclk`` domain holds only the AXI4-Lite slave and the register file. Everything else runs on ``clk`` and is called the core.

``rst_n`` resets the core and ``aresetn`` the ``aclk`` domain. Each reset pin passes through a two-stage synchronizer of its own clock (``reset_sync``), in both directions. A reset is therefore asserted and released at a clock edge of its domain, and the registers of the other domain, the SRAMs and the snapshot never see a change between edges. In scan mode (``scan_mode`` high) the synchronizers are bypassed and the pins drive the resets directly.

A domain's reset takes effect 2 cycles of its clock after the pin falls and ends 2 cycles after the pin rises. Both clocks must run while a reset is asserted.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 2 cycles of synchronizer, then the window-memory handshake of the ``aclk`` domain, which sees the core in reset within 2 ``aclk`` cycles and drops its request within 2 more (8 ``clk`` cycles), with margin
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - 2 cycles of synchronizer, then the core's side of the window-memory handshake, which sees the request fall within 2 ``clk`` cycles

What a reset of one domain alone does:

* ``rst_n`` alone clears the core. A sweep in progress is abandoned at once, with no drain. ``dma_valid`` falls, so a frame that is leaving is cut off without ``dma_last``. The counters clear. The configuration registers and the sticky status flags in the ``aclk`` domain keep their values. While the core is in reset, any AXI4-Lite access that needs the core (the window memory and the counters) is answered with SLVERR and has no effect, and ``STATUS.CORE_RESET`` reads 1. From Release 1.4.1 a counter read that the slave takes in core reset is answered OKAY with data 0 instead (section Release 1.4.1 end-of-sweep flag). An access that is already under way in the core when the reset takes effect is answered with SLVERR too. If it is a window write that the core had already carried out, the word keeps the new value, so after such an answer the word holds either its old or its new value (the order of the write and the reset is free). Register accesses work as usual. The window memories keep their contents, because the SRAMs are not accessed while the core is in reset.
* ``aresetn`` alone clears the ``aclk`` domain. The slave accepts no transfer while the reset lasts (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low). Every register returns to its reset value. The core sees ``CTRL.ENABLE`` fall, which ends a sweep in progress as if ``sweep_active`` had fallen, so it drains and delivers its complete frames. A window access whose request reached the core before the reset took effect is completed in the SRAM, and its response is lost.

A core access that is accepted by the slave in the first 4 ``aclk`` cycles after ``rst_n`` rises can get SLVERR, because the core may still be in reset. Later accesses get OKAY. An access presented in the first cycle after ``aresetn`` rises waits until the slave leaves reset (at most 3 ``aclk`` cycles) and then completes normally.

After ``rst_n`` the registers that hold the previous value of ``sweep_active`` are 1. A sweep can therefore start only after a low level of ``sweep_active`` has been sampled, and a reset that ends in the middle of a sweep never starts a sweep with an unsettled loop.

Sweep sequencing
----------------

A sweep goes through these phases. Sample n denotes the samples on the ADC ports in one ``clk`` cycle, together with ``sweep_active`` and ``sweep_sync`` of the same cycle.

1. **Start.** Sample a is the first with ``sweep_active`` high after one with it low, so setting ``CTRL.ENABLE`` while ``sweep_active`` is already high starts nothing until the next rise. The sweep starts there if ``CTRL.ENABLE`` is 1 and no earlier sweep is busy. If a sweep is still busy, the rise is ignored and ``STATUS.OVERLAP`` is set, whatever ``CTRL.ENABLE`` holds. If ``CTRL.ENABLE`` is 0, the rise is ignored. At a start, the tracking fields of the configuration (``OFFSET_I``, ``OFFSET_Q``, ``GAIN_I``, ``GAIN_Q``, ``LOOP``, ``INIT_INC``) are copied into the core's snapshot, and the tracking unit is primed: sample a gives the first phase, and the loop restarts from ``INIT_INC``.
2. **Tracking.** The tracking unit runs on every sample from a on.
3. **Sync.** Sample s is the first with ``sweep_sync`` high at or after a. If ``STEP`` is zero at that point, the pulse is ignored and ``STATUS.ZERO_STEP`` is set, and a later pulse of the same sweep is taken instead. When the pulse is taken, ``STEP`` and ``FRAME_LIMIT``, and from Release 1.1 ``FRAME_SKIP``, are copied into the snapshot, the counters clear, and the accumulator is set to zero at sample s. Pulses of ``sweep_sync`` after s, and pulses outside a started sweep, are ignored.
4. **Strobes.** Samples s + 1 to e can give strobes, where e is the last sample with ``sweep_active`` high. ``CTRL.ENABLE`` at 0 counts as ``sweep_active`` low. A write that clears it at an ``aclk`` edge makes the sample captured at that edge and every later one count as low, and a write that sets it applies to a rise captured at that edge or later.
5. **Drain.** After sample e, the units after the timing unit receive 512 flush samples of value zero, one per cycle. These push every complete frame out of the FFT engines, whose pipelines are built so that 512 samples after a frame's last one suffice. A frame that contains flush samples is never delivered.
6. **Readout.** The sweep stays busy until every complete frame has been written to a result buffer and has left through the DMA port, or has been dropped. Then it is idle: ``STATUS.BUSY`` falls once every unit after the start has been quiet for four cycles. When the readout is the last unit busy and the sweep's last beat is taken at ``clk`` edge L, ``BUSY`` falls at edge L + 5, and a rise of ``sweep_active`` captured at edge L + 5 or later starts the next sweep if ``CTRL.ENABLE`` is 1; one captured at L + 4 or earlier is ignored and sets ``STATUS.OVERLAP``.

A sweep that ends before its ``sweep_sync`` is taken gives no strobes and no drain, and it is idle at the end of the tracking pipeline.

The snapshot decouples the data path from the register file, so writes to the configuration during a sweep take effect at the next sweep. A user must keep these rules at the pins:

* ``sweep_sync`` follows the rise of ``sweep_active`` by at least 512 cycles, which is the settling time of the tracking loop at ``LOOP`` gains of 2 and 6 and an increment within 1% of ``INIT_INC``. Larger shifts settle more slowly.
* The next rise of ``sweep_active`` comes at least 1,280 cycles after its fall, which covers the drain and the readout when ``dma_ready`` stays high through the sweep and its drain. The readout does not make up cycles lost to a low ``dma_ready`` during the sweep, so after back-pressure you must wait for ``STATUS.BUSY`` to fall instead. A rise while the block is busy is ignored and flagged.
* The window memory is loaded before the first sweep. Accesses to it while a sweep is busy get SLVERR, so it cannot change under a sweep.

Tracking unit
-------------

The tracking unit turns each auxiliary sample into a filtered phase increment. Its stages are given in the order of the pipeline, with the registers of the reference implementation.

**Offset and gain.** For channel I (Q alike), with ``OFFSET_I`` as signed o and ``GAIN_I`` as unsigned g:

.. code-block:: text

   x16 = adc_i * 4
   d   = sat16(x16 - o)
   p   = d * g                       (signed 33-bit product)
   ic  = sat16((p + 8192) >> 14)

**CORDIC.** The phase θ of (ic, qc) is found by a vectoring CORDIC with 18-bit x and y and a 20-bit angle z in units of 2^-20 turn, all wrapping at their widths.

.. code-block:: text

   if ic < 0:   x = -ic, y = -qc, z = 0x80000     (half a turn)
   else:        x = ic,  y = qc,  z = 0
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   theta = ((z + 8) >> 4) mod 65536

A[i] is floor(2^20 * atan(2^-i) / (2 pi) + 0.5):

.. code-block:: text

   131072  77376  40884  20753  10417  5213  2607  1304
      652    326    163     81     41    20    10     5

The 18-bit x and y keep no guard bits, so the phase lies within 3 LSB of the exact angle for amplitudes above three quarters of full scale (check 4 of the model's self-check, about 200,000 random vectors). The error grows as the amplitude falls, so the offset and gain should bring the auxiliary signal near full scale.

**Phase difference.** dθ[n] = θ[n] - θ[n-1], taken modulo 65536 as a signed 16-bit number. Sample a has no difference.

**Tracking loop.** The loop is a second-order phase tracking loop with proportional gain 2^-kp and integral gain 2^-ki, where kp is ``LOOP[3:0]`` and ki is ``LOOP[11:8]`` from the snapshot. Its state is the phase error ε, the integrator v and the output increment f, all 36-bit and wrapping. D[n] = dθ[n] * 65536, sign-extended.

.. code-block:: text

   at sample a:   ε = 0, v = INIT_INC, f = INIT_INC     (INIT_INC zero-extended)
   for n > a:     v[n] = v[n-1] + (ε[n-1] >> ki)
                  ε[n] = ε[n-1] + D[n] - f[n-1]
                  f[n] = v[n] + (ε[n] >> kp)

f[n] is the filtered increment of sample n. Because ε and v depend only on their own previous values, each is a one-cycle recurrence in hardware.

Timing unit
-----------

**Clamp.** With the snapshot's ``STEP`` as S, the increment used by the accumulator is

.. code-block:: text

   inc[n] = 0        if f[n] < 0           (sets STATUS.CLAMP_LOW)
          = S - 1    if f[n] > S - 1       (sets STATUS.CLAMP_HIGH)
          = f[n]     otherwise

The flags are set only for samples s + 1 to e. Because inc[n] < S and the accumulator stays below S, there is at most one crossing per sample.

**Accumulator and strobe.** acc[s] = 0. For n from s + 1 to e:

.. code-block:: text

   sum = acc[n-1] + inc[n]
   if sum >= S:  strobe at n, acc[n] = sum - S
   else:         no strobe,   acc[n] = sum

The hardware forms acc + inc and acc + inc - S in parallel from a carry-save stage and two 33-bit parallel-prefix adders (the fast adders reference, sections on parallel prefix networks and conditional-sum addition), and the sign of the second selects the next state and the strobe. This loop is the one that sets the clock, and its strobe leaves the unit only through a register.

**Fractional delay.** At a strobe, the crossing lies between samples n - 1 and n, at a delay behind sample n of

.. code-block:: text

   mu[n] = min(4095, floor(4096 * acc[n] / inc[n]))

in units of 1/4096 sample. inc[n] is never zero at a strobe, and acc[n] < inc[n], so the saturation never acts on a valid sweep. A pipelined restoring divider, 2 quotient bits a stage, computes mu.

**Latency.** Sample n is captured by the input registers at clock edge k. acc[n] is loaded at edge k + 16. The path from an auxiliary sample at its port to its effect on the accumulator is therefore 17 cycles, which is the bound. The reference pipeline is: input register (1), offset (1), gain product (1), gain rounding with CORDIC pre-rotation (1), CORDIC at two iterations a cycle (8), phase rounding and difference (1), loop state (1), loop output (1), clamp (1), accumulator. The divider adds 6 cycles, so the strobe and mu of sample n leave the timing unit at edge k + 22. The RTL contains an assertion of the bound, which every testbench run executes.

Beat delay and resamplers
-------------------------

The beat delay holds ``adc_x`` and ``adc_y`` (times 4, as 16-bit samples) until the strobe of their sample arrives, so that each strobe of sample n meets x[n-2], x[n-1], x[n] and x[n+1]. It is a plain shift register of 14-bit samples. Release 1.3 keeps positions 1 to 21 of it in place (see Release 1.3 power recovery).

Each resampler is a cubic Lagrange interpolator in Farrow form, evaluated in Horner form in the fraction t = mu[n] (0 to 4095, as t/4096 of a sample behind x[n]). With xm = x[n+1], x0 = x[n], x1 = x[n-1], x2 = x[n-2]:

.. code-block:: text

   K3 = -xm + 3*x0 - 3*x1 + x2
   K2 = 3*xm - 6*x0 + 3*x1
   K1 = -2*xm - 3*x0 + 6*x1 - x2
   H2 = K2 + ((K3 * t) >> 12)
   H1 = K1 + ((H2 * t) >> 12)
   H0 = (H1 * t) >> 12
   r  = sat16(x0 + ((H0 * 10923 + 32768) >> 16))

K1 to K3 are six times the Lagrange coefficients, and the last multiplication by 10923/65536 divides by six. K3 fits 20 bits, H2 21 bits and H1 and H0 22 bits. r is the resampled sample. The resampled samples of a sweep are numbered by strobe, t = 0, 1, 2 and so on from the first strobe after s (this index t is the strobe index, not the fraction).

Window unit
-----------

The window unit packs the two resampled samples of strobe t into one complex sample, s[t] = rx[t] + j ry[t], stored as one 32-bit word with the real part in bits 15:0 and the imaginary part in bits 31:16. The segment delay line (``u_delay``, a two-port 512x32 SRAM) keeps the last 512 of them, so that s[t - 512] is read at the strobe that writes s[t].

The window w[0] to w[1023] is loaded through AXI4-Lite. Word n (0 to 511) of the window memory holds w[n] in bits 15:0 and w[n + 512] in bits 31:16. Words 0 to 255 lie in ``u_coef_lo`` and words 256 to 511 in ``u_coef_hi``.

For each strobe t, each engine takes one folded sample. Engine A uses n = t mod 512 and engine B n = (t + 256) mod 512. With w in Q0.16 as unsigned 16-bit numbers, the real and imaginary parts are folded alike:

.. code-block:: text

   u_re = sat16((w[n] * s_re[t - 512] + w[n + 512] * s_re[t] + 32768) >> 16)
   u_im = sat16((w[n] * s_im[t - 512] + w[n + 512] * s_im[t] + 32768) >> 16)

The two engines are 256 apart in n, so one reads ``u_coef_lo`` while the other reads ``u_coef_hi``, and each coefficient memory is read once per strobe. The single-engine derivative keeps the window unit as it is, so both memories are still read and both folds formed on every strobe, and engine B's fold is left unused.

During the drain, flush samples enter the window unit as s = 0.

Frames
------

Frame f of a sweep covers strobes 256f to 256f + 1023. Engine A takes the even frames and engine B the odd ones. The frame number f counts from the sweep's sync and has no bound, while ``dma_frame`` and the block's frame registers carry it modulo 4,096, so a sweep of more than 1,048,576 strobes (about 8.2 ms at one strobe per cycle) reuses the 12-bit numbers. Every rule of this document that compares a frame number with a register compares f itself (Release 1.1; see Frame limit and frame skip). Frame f enters its engine as the folded samples u[0] to u[511] of strobes 256f + 512 to 256f + 1023, in that order. A frame is complete if all 1,024 of its strobes are real (none is a flush sample). With T strobes in a sweep, the complete frames are those with 256f + 1023 < T. A sweep of fewer than 1,024 strobes therefore delivers nothing. The folds of strobes 0 to 511 for engine A and 0 to 767 for engine B belong to no frame and are discarded, as is everything that was in an engine before the sweep.

In the single-engine derivative only the even frames exist, one every 512 strobes (see Single-engine derivative).

FFT engines
-----------

Each engine computes the 512-point DFT of the folded frame, Z[k] = sum over n of u[n] W^(nk) with W = exp(-2 pi j / 512), by radix-2 decimation in frequency in a single-path delay-feedback pipeline of 9 stages, scaled by one half at each stage.

**Stages.** Stage m (1 to 9) works on blocks of L = 512 / 2^(m-1) samples. Within a block, it pairs sample i with sample i + L/2 (i from 0 to L/2 - 1) and computes, for a = the earlier and b = the later sample:

.. code-block:: text

   top    = ((a + b + 1) >> 1)                       (real and imaginary parts alike)
   bottom = sat16((a - b + 1) >> 1) * W^(i * 2^(m-1))

top takes the place of sample i and bottom that of sample i + L/2 in the block passed to the next stage. The feedback buffer of stage m holds L/2 samples: 256 for stage 1 (``u_fb1``, a two-port 256x32 SRAM), 128 for stage 2 (``u_fb2``, a single-port 64x64 SRAM with two samples a word, read and written on alternate samples), 64 for stage 3 (``u_fb3``, a two-port 256x32 SRAM of which 64 words are used) and 32, 16, 8, 4, 2 and 1 in flip-flops for stages 4 to 9. In Release 1.3 the lines of stages 4 to 7 stay in place behind a clock gate per word (see Release 1.3 power recovery).

**Twiddles.** The multiplication by W^k, k from 0 to 255, uses c[k] = floor(32768 cos(2 pi k / 512) + 0.5) and s[k] = floor(32768 sin(2 pi k / 512) + 0.5), with W^k = (c - j s) / 32768. For a bottom value d = dr + j di:

.. code-block:: text

   k = 0:        result = d                                 (exact)
   k = 128:      result = di + j sat16(-dr)                 (exact, times -j)
   otherwise:    re = sat16((dr * c[k] + di * s[k] + 16384) >> 15)
                 im = sat16((di * c[k] - dr * s[k] + 16384) >> 15)

Outside k = 0 and k = 128 every c[k] and s[k] lies within 32767 in magnitude. The table holds 0x8000 at c[0] and s[128], and those entries are never multiplied. The twiddle tables are generated by ``model/twiddles.py`` into ``rtl/fft/fft_twiddle_rom.v``.

**Output order.** The engine delivers Z in bit-reversed order: output number m of a frame (0 to 511) is Z[rev9(m)], where rev9 reverses the 9 bits of m. Consecutive outputs 2j and 2j + 1 are Z[rev8(j)] and Z[rev8(j) + 256], and the engine writes them together as word j of a frame slot in its result buffer: bits 31:0 hold Z[rev8(j)] and bits 63:32 hold Z[rev8(j) + 256], each with the imaginary part over the real part.

Result buffers
--------------

Each engine's result buffer (``u_result``, a single-port 512x64 SRAM) holds two frame slots of 256 words: slot 0 in words 0 to 255 and slot 1 in words 256 to 511.

**Parity.** A free-running cycle parity bit of the core, cleared by reset, splits the cycles. Engine A writes its result buffer only in cycles of parity 0 and the readout reads it only in cycles of parity 1. Engine B does the opposite. A write and a read therefore never meet on one buffer. Each engine keeps one word pair in a holding register until its write slot comes.

**Slots.** A frame is written into the slot that does not hold the engine's most recently completed frame. The first frame of a sweep goes into slot 0, because no frame of an earlier sweep is left unread. A frame is complete in the buffer once its 256th word is written, and then waits to be read.

**Drop rule.** Before each word write, the engine checks whether the word that it would overwrite belongs to a complete frame and has not yet been read. If so, the incoming frame is dropped: it writes no further words, ``DROPS`` counts it, ``STATUS.DROP`` is set, and its slot is used again for the engine's next frame. A frame that has begun to leave the block is therefore always completed, and every delivered frame comes from one transform.

**Frame limit and frame skip.** When the snapshot's ``FRAME_LIMIT`` is not zero, frames with numbers at or above it are neither written nor counted as dropped. From Release 1.1, frames with numbers below the snapshot's ``FRAME_SKIP`` are neither written nor counted as delivered or dropped either. A frame that is neither written nor counted is *passed over*: its engine transforms it as usual, but it never reaches the result buffer, the drop rule, the counters, ``STATUS.DROP`` or the DMA port. With L = ``FRAME_LIMIT`` and K = ``FRAME_SKIP`` from the snapshot, the complete frames that can be delivered are those with K <= f and, where L is not 0, f < L. Frame numbers keep their meaning, so the first frame that can be delivered is frame K, on ``dma_frame`` modulo 4,096. In the single-engine derivative only even frames exist, so an odd K delivers frame K + 1 first.

Release 1.1 specifies how the skip meets the other rules, for the block's two engines. The single-engine derivative follows the same rules with engine A's frames alone, and its cases are worked out in the section Single-engine derivative.

* **Skip at or above the limit.** With L not 0 and K >= L, no frame can be delivered. The sweep runs, drains and ends as any other; ``FRAMES`` and ``DROPS`` stay 0 and ``STATUS.DROP`` is not set.
* **Skip longer than the sweep.** With K at or above the number of complete frames (256K + 1023 >= T for T strobes), no frame is delivered, with the same outcome as above. ``STROBES`` counts every strobe of the sweep as usual.
* **First written frame of each engine.** Each engine writes the first frame that it does not pass over into slot 0, whatever its number, because a passed-over frame changes no slot. Engine A's first written frame is the lowest even f >= K and engine B's the lowest odd f >= K (among complete frames, and below L where L is not 0).
* **Odd skip.** With K odd, frame K is engine B's and completes 256 strobes before engine A's first written frame K + 1, so the first beats on the DMA port belong to engine B. The port's order rules are unchanged: beats of the two engines' frames may alternate, and frames of one engine leave in order.
* **Write during a sweep.** ``FRAME_SKIP`` is taken into the snapshot only when the sweep's ``sweep_sync`` is taken, like ``STEP`` and ``FRAME_LIMIT``. Let E be the rising edge of ``clk`` that captures sample s at the pins; the snapshot loads at the next edge, E + 1, with the value that the register holds between E and E + 1. A write changes the register at the ``aclk`` edge that completes its address and data handshake, and a read returns the new value from then on. The write applies to the sweep in progress if that edge is E or earlier, and from the next sweep whose pulse is taken if it is E + 1 or later. A write after the pulse never changes the sweep in progress.
* **Drain.** The drain is unchanged. Frames that hold flush samples are never delivered, and frames below K are passed over whether complete or not, so the skip never makes a frame with flush samples deliverable, and the drain's 512 samples still push out every complete frame at or above K.
* **BUSY and the counters when nothing is delivered.** The skip does not change the rule by which ``STATUS.BUSY`` falls (the units after the start quiet for four cycles; see Sweep sequencing): a sweep that delivers nothing ends as a sweep whose frames are all incomplete, once its drain has passed through the engines. Passed-over frames are neither written nor read, so BUSY falls no later than for the same sweep with K = 0. ``FRAMES`` and ``DROPS`` count only frames at or above K (and below L where L is not 0), so both are 0 when nothing is delivered. The counters still clear when the pulse is taken.
* **Frame numbers past 4,095.** A sweep of more than 1,048,576 strobes reaches f = 4,096, which ``dma_frame`` carries as 0. The skip and the limit compare f, not its 12-bit remainder: only frames 0 to K - 1 of the sweep are passed over by the skip, and where L is not 0 no frame at or above L is delivered, however long the sweep. Each engine notes the end of its first whole block of the highest 12-bit number (4,094 for engine A, 4,095 for engine B), where a whole block is one whose 512 folds each have both their segments from the sweep and no flush sample, so that the blocks before frame 0, which carry the numbers 4,094 (engine A) and 4,093 and 4,095 (engine B), never count. Every later frame of the sweep is then above any K and at or above any non-zero L. The block that sets the note is itself judged by its 12-bit number, so frame 4,094 is delivered with L = 4,095 and passed over with K = 4,095. Release 1.0 compared the 12-bit remainder with ``FRAME_LIMIT``, so a sweep of more than 4,096 frames with a non-zero limit delivered frames 4,096 to 4,096 + L - 1 again, under the numbers 0 to L - 1; Release 1.1 delivers none of them.

Readout
-------

The readout sends each complete frame as 256 beats on the DMA port. Beat k of a frame (bin k, 0 to 255, where beat 0 also carries bin 256) carries X[k] in bits 31:0 and Y[k] in bits 63:32, each with the imaginary part in the upper and the real part in the lower 16 bits.

**Separation.** Z = X + j Y holds the two channels, whose inputs are real. With Z[k] = a + j b and Z[512 - k] = c + j d, for k from 1 to 255:

.. code-block:: text

   X_re = sat16((a + c + 1) >> 1)     X_im = sat16((b - d + 1) >> 1)
   Y_re = sat16((b + d + 1) >> 1)     Y_im = sat16((c - a + 1) >> 1)

Bins 0 and 256 are real. Beat 0 carries Re Z[0] in bits 15:0 (X[0]), Re Z[256] in bits 31:16 (X[256]), Im Z[0] in bits 47:32 (Y[0]) and Im Z[256] in bits 63:48 (Y[256]).

**Beat order.** Word j of a slot holds bins rev8(j) and rev8(j) + 256, so the word of bin k also holds the partner that bin 256 - k needs, and the words of k and 256 - k together give beats k and 256 - k. The readout reads the words of a frame in this order and sends the beats in the same order:

.. code-block:: text

   word 0 (beat 0), word 1 (beat 128),
   then for q = 1 to 7, for r = 0 to 2^(q-1) - 1:
       words j = 2^q + r and j' = 2^(q+1) - 1 - r,
       beats rev8(j) and rev8(j')

rev8(j') is 256 - rev8(j), and both words lie in the same octave of the write order, so a frame is read roughly in the order in which it was written.

**Interleaving.** The readout serves engine A in cycles of parity 1 and engine B in cycles of parity 0. With frames pending in both engines, it sends beats of the two frames alternately, so each frame leaves at up to one beat every second cycle and the port carries one beat per cycle. ``dma_frame`` carries the number of the beat's frame (engine A's even, engine B's odd), and ``dma_last`` marks the frame's last beat. Frames of one engine leave in order. The DMA sorts beats by ``dma_frame``. In the single-engine derivative, frames never alternate and the port carries at most one beat every second cycle on average (see Single-engine derivative).

**Handshake.** A beat moves when ``dma_valid`` and ``dma_ready`` are both high at a rising edge of ``clk``. The output registers load a new beat in any cycle in which ``dma_valid`` is low or ``dma_ready`` is high, and ``dma_ready`` drives that load enable directly. A beat offered is held unchanged until it is taken.

Throughput
----------

At one strobe per cycle each engine completes a frame every 512 strobes and the block one every 256. The sustained testbench run measures ``FIGURE samples_per_frame N``: the strobes between the first and the last delivered frame, divided by the number of delivered frames less one. The strobe count of a frame is taken at the strobe that completes it (256f + 1023), so the figure is 256 (f_last - f_first) / (N - 1) for the lowest and highest delivered frame numbers f_first and f_last of N frames. With no frame dropped this is exactly 256, which is the specification's limit. The single-engine derivative delivers only even frames, so its figure is exactly 512 with no frame dropped, and its limit is 512.

Clock structure and power
-------------------------

The block idles between sweeps, and its standard-cell power with the clocks running and no sweep must stay under 15% of the power at full load. Each unit's registers and SRAM clock pins hang below that unit's own clock gate (``clock_gate``, an sg13g2_slgcp_1 cell), placed where the unit's branch leaves the trunk. A gate samples its enable before the edge, so each enable is raised one cycle before the first edge that the unit needs:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled while
   * - tracking, timing, beat delay
     - a sweep is started, until the tracking pipeline has emptied after the sweep's end
   * - resamplers
     - strobes or flush samples are in flight
   * - window unit, with its delay line and coefficient memories
     - strobes or flush samples are in flight, or an AXI4-Lite window access is pending
   * - each FFT engine, with its feedback buffers and result buffer
     - strobes or flush samples are in flight, its last frame is being written, or one of its frames waits to be read
   * - readout
     - a frame waits to be read or is being read
   * - AXI4-Lite register file
     - an access is in progress, or a status flag is being set

The sequencer, the reset synchronizers, the gate enables and the cycle parity stay clocked. Enabled registers inside the units also get clock gates inferred by synthesis. Insertion delay must stay at most 3.0 ns and skew at most 0.6 ns at the slow corner over every register and SRAM clock pin of both clocks. The SRAM clock pins are taken from the tree 0.2 to 0.3 ns ahead of the mean arrival of their clock's registers, which eases hold on their inputs and gives the read data more of the cycle. The skew limit covers that lead, so the registers of both clocks may spread over at most about 0.3 ns around their mean. The single-engine derivative has no gate for engine B, and fewer SRAM clock pins (see Single-engine derivative). Release 1.3 adds a second level of gates, one per word of the FFT feedback lines of stages 4 to 7 and of the beat delay (see Release 1.3 power recovery).

Floorplan
---------

The outline is a 3:2 rectangle at 62% utilization, cells and macros over the core. The macros take 1.036 mm2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_512x32
     - 685.5 x 219.8
     - 1
     - 0.151
   * - RM_IHPSG13_1P_256x32
     - 416.6 x 118.8
     - 2
     - 0.099
   * - RM_IHPSG13_2P_256x32
     - 702.8 x 137.0
     - 4
     - 0.385
   * - RM_IHPSG13_1P_64x64
     - 784.5 x 64.4
     - 2
     - 0.101
   * - RM_IHPSG13_1P_512x64
     - 784.5 x 191.3
     - 2
     - 0.300

The outline is fixed at RTL freeze from the measured cell area. The routed design on the trial outline of 3,000 by 2,000 um had 2.37 mm2 of cells after the clock tree and repair (commit 9ed1987), so the core is (2.37 + 1.036) / 0.62 = 5.49 mm2. A 3:2 core of that area is 2,870 by 1,913 um. With the 20 um margin on each side for the grid, the die is 2,910 by 1,940 um (5.65 mm2, under the 7 mm2 limit), and its core of 2,870 by 1,900 um still holds the 2,310 um rows of feedback buffers that start near x of 250 um. On this outline the routed design fills 62.7% of the core.

Data flows from west to east. Every macro has its pins on its bottom edge in Metal2. Macros on the north side are placed R0, with their pins facing south, and those on the south side MX, with their pins facing north. None is rotated.

* North edge, from x of about 250 um eastwards: engine A's stage 1, stage 2 and stage 3 buffers, 60 um apart (702.8 + 784.5 + 702.8 + 2 x 60 = 2,310 um). South edge: engine B's, mirrored. The floorplan script computes the positions from the core that it queries, and stops if a row does not fit.
* West third: tracking, timing, beat delay and resamplers, next to the ADC pins, with the sweep pins at the west end of the north edge.
* Centre-west: the window unit between its delay line (R0, above) and its two coefficient memories (MX, below), so that folded samples go north to engine A and south to engine B.
* Centre-east: the two result buffers, engine A's above (R0) and engine B's below (MX), with the readout in the channel between them and about 200 um of logic between them and the east edge for the DMA and AXI4-Lite pins.

Macros keep a 40 um halo. Signals use Metal1 to Metal5, and Metal5 also crosses the macros. The power grid uses Metal1 rails, Metal5 stripes (which cross the macros' Metal4 supply pins) and TopMetal1 stripes, which are the block's supply pins. TopMetal2 is left to the SoC. Static IR drop must stay under 3% per rail, fed at the crossings of the SoC's TopMetal2 straps.

Each macro's read data goes straight into a register placed at its pins. The macros' clock-to-output at the slow corner is 5.1 to 5.3 ns for the 256- and 64-word macros and 6.4 to 6.9 ns for the 512-word ones, so the 512-word macros leave under 1 ns for the wire to that register.

The single-engine derivative has its own outline and macro arrangement, described in the section Single-engine derivative. The halo, layers, power grid and IR-drop limit are those of the block.

Spare cells (Release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 carries spare cells, so that a later fix can be made by a metal-only change: new connections on the metal and via layers, and no change to the base layers (every layer below Metal1). A spare changes only its connections; no instance is added, removed, moved or resized.

**Size of a fix.** The Release 1.1 change, the largest the block has had, added 697 cells and removed 179 (fill and decap aside). Of the added cells 277 were buffers from repair, 12 tie cells and 408 logic cells: 79 inverters, 72 a22oi and 52 a221oi, 41 nand2, 34 nor2 and nor2b, 20 o21ai, 17 nand4, 15 a21oi, 13 and2, 26 scan flip-flops with reset and a few others. That change was made on the base layers. A metal-only fix is planned at a tenth of it or less: up to about 40 gates and 3 flip-flops in one control unit, most of them inverters, NAND/NOR and AOI/OAI gates, with a multiplexer where a select changes, an XOR where a sense or a compare changes, a buffer or delay cell where a new wire is long or misses hold, and a flip-flop with reset where a state bit is added.

**Island.** Spares stand in islands, each of these 36 cells (445 um2) in four abutted rows of about 30 um, whose tie cells feed only the island's own pins:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Serves
   * - inverter
     - sg13g2_inv_1, sg13g2_inv_4
     - 3, 1
     - a sense change; the strong one drives a long new wire
   * - NAND, NOR
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 3, 3
     - a term added to or removed from a condition
   * - AOI, OAI
     - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 2, 2, 2
     - the and-or forms that synthesis gave the control logic
   * - MUX2
     - sg13g2_mux2_1
     - 2
     - a changed select or a new source of a register
   * - XOR
     - sg13g2_xor2_1
     - 1
     - a sense, parity or compare change
   * - buffer, delay
     - sg13g2_buf_2, sg13g2_dlygate4sd3_1
     - 2, 2
     - drive on a long ECO wire; hold on a short one
   * - flip-flop with reset
     - sg13g2_sdfrbp_1
     - 2
     - a new state bit or a retimed one
   * - antenna diode
     - sg13g2_antennanp
     - 2
     - a diode for a long new wire, joined by metal
   * - tie
     - sg13g2_tielo, sg13g2_tiehi
     - 8, 1
     - the spares' inputs (low), and a constant 1 for a fix

A spare's inputs are tied low, each tie-low cell driving at most 8 pins (the default fanout limit of the kit's Liberty), all within its island: 56 pins on 8 tie-low cells. The tie-high cell's output and the diodes stay open until a fix needs them. Every spare output stays open: it has no net, so it loads nothing and toggles nothing.

A fix of the planned size takes the spares of several islands in its unit's region, whose finer grid puts 4 to 16 islands 150 um apart over each control unit. The island carries no a221oi or nand4, which the Release 1.1 change used: a fix builds them from an a22oi or a21oi with a NAND, or from two NANDs and a NOR.

**Spare flip-flops.** Each is a scan flip-flop with asynchronous reset (sg13g2_sdfrbp_1). Its ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are tied low, so that it is held in reset and its state is 0 from its clock's first edge at the latest, in four-state simulation and from any random start; no data path starts or ends at it, so it has neither setup nor hold to meet. Its clock pin joins the ungated root of its island's clock before placement (``aclk`` for the islands in the AXI4-Lite slave's region, ``clk`` elsewhere), so that the tree builder clusters it with the registers beside it: the tree is built and balanced with the spares in place, and a fix that uses one needs no clock wire of its own and moves no clock arrival. The cost is the clock pin of each spare flip-flop, about 3 to 4 uW at the typical corner from the cell's clock pin energy in Liberty (0.5 to 0.7 mW for 166), with the leaf wire and the leaf buffers that the spares add on top, at full load and at idle alike. Sign-off's power check on the routed layout gave 5.1 uW for each spare flip-flop, and the whole cost, measured against a layout built without them, is 3.4 mW and 0.23 ns of insertion delay: on the ungated root at islands over the whole die, they make the root's tree reach every island (runs, Release 1.4 closure). A fix that adds a state bit to a gated unit clocks its spare from the ungated clock and holds its value with a spare MUX2 on the unit's enable, so the fix keeps the unit's function without a clock wire of its own.

The spare flip-flops join no scan chain: the stitcher leaves out every cell of the spare prefix, so the chains keep Release 1.3's flip-flops and lengths and the scan flush stays as it is. A fix that needs its new flip-flop scanned reconnects ``SCD`` and ``SCE`` to a chain and to the scan enable, and ``RESET_B`` to the unit's reset, by metal, since a flip-flop held in reset would stop every later bit of its chain.

**Where.** The islands stand on a regular grid over the standard-cell area, 300 by 300 um, and on a finer grid of 150 um over the regions of the control units where a fix is likeliest: the AXI4-Lite slave, the sequencer, the readout, the timing unit and both engines' result control. Those regions are the 5th to 95th percentile of each unit's cells in Release 1.3's layout, which has the same netlist, floorplan and pins (written by ``scripts/unit_regions.tcl``). An island keeps clear of the macros' 40 um halos, stays 50 um inside the core's edge, which keeps it off the port buffers, and at least 60 um from another island. The flow places the islands after the macros, pins and power grid, and before global placement, so that the placer puts the standard cells around them; their placement is fixed, every spare but the flip-flops is marked don't-touch, so that repair, the tree and fill leave them as they stand, and the flip-flops are left free of the mark only because the tree builder must connect their clock pins.

**Count.** The grids give 83 islands in Release 1.4's layout, 43 in the control regions and 40 on the regular grid, 7 of them clocked by ``aclk``: 2,988 spare cells with 166 flip-flops, 1.8% of the 163,675 placed cells and 0.68% of the core's area (0.037 mm2). Placed utilization is 63.4% against Release 1.3's 62.6%, under the floorplan check's 70%, which counts the spares as cells, and 1.4 points over the outline's planned 62%. Half of the block's flip-flops lie within 133 um of an island's centre, 95% within 267 um and all within 406 um (Manhattan, on the final layout, as the spare check reports them); the farthest stand beside the macros' halos, which keep islands out.

Port buffers at the pins (Release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 buffers every port that has a load or a driver at its pin: each input's first cell and each output's last cell is one buffer (sg13g2_buf_4; sg13g2_buf_8 for ``clk`` and ``aclk``, whose trees start at it), and the buffer's box lies at most 20 um farther from the pin's shape than the nearest placement row does. The core starts 20 to 23 um inside the die, so a buffer stands within about 40 um of its pin. The pins of ``clk`` and ``rst_n`` lie in the 60 um gap between engine A's stage 2 and stage 3 buffers, whose halos hold no rows, so their buffers stand at the nearest row, 132 um below the pin. The flow places the buffers after scan stitching, at the nearest free sites in pin order; where the pins crowd (up to 12 within 10 um on the east edge) the buffers fill the first rows side by side. Each buffer's placement is fixed and it and the port's net are marked don't-touch, so that repair, the tree and fill keep it; repair and hold fixing add their cells after an input's buffer and before an output's, and each scan input gets a delay cell after its buffer, since the functional constraints leave scan paths to no hold repair. The four address bits that the interface ignores (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``) have no load and get no buffer. The views' models then see at each port a buffer pin and a short wire, as the flat netlist does, instead of up to 1,050 um of wire in Release 1.3.

Metal-only change (Release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix is a scripted stage on Release 1.4's routed and filled database. It reads a change file that names, in netlist terms, the new gates (name, cell, and the net on each pin, ``new:`` before a net that the change adds) and the loads of a net that move to another (``move NET INSTANCES NEW``). Gates are mapped in the file's order, each onto the free spare of its cell nearest to the centre of the pins on the nets it joins; a spare is free while no output has a net, and a gate joined only to new nets is refused, so the file names an existing net on every gate. A spare flip-flop keeps the clock that the layout gave it, since the stage touches no clock net: its gate names the clock port instead of a net on the clock pin (``CLK=clock:aclk``), and only a free spare whose clock pin the tree's buffers join to that port is taken. Its reset pin is joined to a leaf of the unit's reset tree, and its scan pins stay tied low, so it joins no chain, unless the file asks for a chain (Release 1.4.1): a pin named ``tree:NET`` takes the net, among NET and the nets that its buffers drive, that has a pin nearest to the spare and fewer than 8 loads (used for the reset and ``scan_en``), and ``SCD=chain:LIST`` splices the flip-flop into the chain, of those listed, whose flip-flop lies nearest: the spare's scan input takes the net on that flip-flop's scan input, which moves to the spare's output, and the stage writes the new chain order. A move may also name one pin (``move NET pin:INSTANCE/PIN NEW``), and a net that the change leaves without a load is removed, so its driver's output stays open like a spare's. The stage lifts the don't-touch mark for each move and sets it again, disconnects the spare's inputs from their tie cell, connects its pins and the moved loads, removes a tie net left without a load, takes the wires off every touched net, and routes those nets again (incremental global route, then detailed route). The routing layers of the change can be narrowed (Release 1.4.1: Metal2 and Metal3); every net with wires above them is then held as it is during the detailed route, so the router reroutes only the touched nets and moves no other net's wires on the upper layers; the touched nets themselves lose any segments that they had there. It refuses a change that touches a clock net, and stops if any instance was added, removed, resized, moved, turned or loosened. Fill and decap cells stay where they stand; the block has no metal fill of its own, so none is redone.

The changed layout then gets the same extraction and timing as a release, equivalence against the changed RTL (through its synthesis, as for a release), sign-off's routing, antenna, LVS and timing checks, sign-off's frozen table (from Release 1.4.1 on: the base's ports, pins, outline, cells and their places, clock tree, and the metal layers that the change leaves alone, against the base's final DEF), and the base-layer check: the change's GDS against the base's, cell by cell, on every layer, failing on any difference on a layer that is not a metal or via layer (Activ, GatPoly, Cont, the implants, wells and markers), with a table of the layers that differ and their shape counts, which are the masks to be made again. A new wire can break an antenna rule where it is long on a low layer, and a metal-only change cannot add a diode: the router climbs to an upper layer near the gate, and where that does not suffice the change joins one of the island's spare diodes to the net.

Scan
----

Every flip-flop is a scan flip-flop. There are eight chains: chains 0 to 6 on ``clk``, balanced in length, and chain 7 on ``aclk``, each stitched by placement. No chain mixes clocks, and no chain ends on a reset synchronizer's first stage. Clock gates take ``scan_en`` on their test enable. In scan mode the reset synchronizers are bypassed. The RTL declares the scan ports and drives ``scan_out`` low; the flow swaps the flip-flops and stitches the chains.

The single-engine derivative has the same eight chains.

Sizing
------

The requirements allow one or two FFT engines, planned as two, and expect one engine, with no overlap between engines and a frame every 512 samples, to remove about a third of the cells. The parameter ``FFT_ENGINES`` of the top is 2 in ``chios_ofdr`` and 1 in ``chios_ofdr_single``. With one engine, engine B and its four memories are absent, only even frames exist, and a frame follows every 512 strobes.

The first plan for the derivative took two thirds of the block's planned 110,000 cells, about 73,000. The block itself synthesizes to 149,040 cells, so that plan is corrected here. Taken from the measured block, the derivative is planned at about 104,000 cells, about 70% of the block. Its first synthesis gave 103,558 cells and 2.004 mm2, including the 0.643 mm2 of macros. That is 0.695 of the block's count, so one engine does remove about a third of the measured block. The derivative keeps the whole function of Release 1.1, and no logic was added or left out to reach the figure. Its locked bound is 147,000 synthesized cells, twice the first plan, so the measured count has 43,442 cells of margin. The block's bound is 220,000, and both stay under the 150,000 cells that sign-off fits on this machine at 130 nm.

Single-engine derivative
------------------------

``chios_ofdr_single`` is the block with ``FFT_ENGINES`` = 1 for the lower-cost module. It has engine A alone and the whole function of Release 1.1, frame skip included. It is a design of its own, with its own synthesis, floorplan, layout and sign-off, built beside the block, which stays as released. Everything that this section does not mention is as for the block: ports, pin edges and order, clocks and resets, modes, port budgets, layers, IR-drop limit, clock gating, scan ports and chains. The reference model covers it with ``fft_engines`` = 1.

**Top.** Neither the testbench nor sign-off can set a parameter of the top, so the derivative needs a top whose default is one engine. make generates it (``make single-source``) in a copy of the RTL under ``build/single/src``. It applies the Release 1.1 patches to the copy and writes ``rtl/chios_ofdr_single.v`` from the copy's ``rtl/chios_ofdr.v``, with the module renamed and ``FFT_ENGINES`` defaulting to 1 (``scripts/single_top.py``). Nothing else is edited. The block's ``rtl/`` and both of its releases therefore stay byte for byte as they are, and every instance path below the top is the same as in the block, so the same constraints and layout scripts serve both designs. The sign-off names are the block's except the level, ``chios_ofdr_single``, configured in ``signoff/chios_ofdr_single.toml``.

**Frames.** Engine A takes the even frames, as in the block, and odd frames do not exist. Frame f = 2p covers strobes 512p to 512p + 1023 and enters the engine as the folds of strobes 512p + 512 to 512p + 1023, so a frame follows every 512 strobes, and two consecutive frames share one segment. With T strobes in a sweep, the complete frames are the even f with 256f + 1023 < T, which is floor((T - 1024) / 512) + 1 frames for T of at least 1,024 and none below. ``dma_frame`` carries f modulo 4,096, so its bit 0 is always 0. The numbers run 0, 2, 4 and so on to 4,094, and frame 4,096 of a long sweep carries 0 again. The folds of strobes 0 to 511 belong to no frame. Inside the engine they carry the number 4,094, but they never form a whole block.

**Frame skip and frame limit.** The rules of the section Result buffers apply with engine A's frames alone. With K = ``FRAME_SKIP`` and L = ``FRAME_LIMIT`` from the snapshot, the frames that can be delivered are the complete even f with K <= f and, where L is not 0, f < L. The first delivered frame is therefore the lowest even f >= K, so an odd K delivers frame K + 1 first, and the first ``dma_frame`` equals K only for an even K. Unlike in the block, a non-zero L is not the number of frames delivered. With K = 0, frames 0, 2 and so on up to the last even number below L are delivered, at most L/2 frames for an even L and (L + 1)/2 for an odd one. No frame is delivered when L is not 0 and no even number lies from K to L - 1. That includes K >= L and also an odd K with L = K + 1. Such a sweep runs, drains and ends as any other, ``FRAMES`` and ``DROPS`` stay 0, and ``STATUS.DROP`` is not set. A skip longer than the sweep has the same outcome, which happens when the lowest even f >= K is not complete (256f + 1023 >= T).

Past 4,095, engine A notes the end of its first whole block of number 4,094. That block is frame 4,094 (strobes 1,048,064 to 1,049,087), because the block before frame 0, which carries the same number, is never whole, so the note is set once the sweep has 1,049,088 strobes. Frame 4,094 is judged by its number. Every later frame (4,096 on, carried as 0, 2 and so on) is past any K and at or above any non-zero L. With L at 0, K = 4,095 therefore passes over frames 0 to 4,094 and delivers frame 4,096 first, under ``dma_frame`` 0, if the sweep has at least 1,049,600 strobes.

The table works the rules through for sweeps with ``dma_ready`` high, so that no frame is dropped.

.. list-table:: Frames delivered with one engine
   :header-rows: 1

   * - ``FRAME_SKIP``
     - ``FRAME_LIMIT``
     - Strobes
     - Frames delivered (``dma_frame``)
     - ``FRAMES``
   * - 0
     - 0
     - 900
     - none
     - 0
   * - 0
     - 0
     - 1,083
     - 0
     - 1
   * - 0
     - 0
     - 5,120
     - even, 0 to 16
     - 9
   * - 1
     - 0
     - 5,120
     - even, 2 to 16
     - 8
   * - 3
     - 0
     - 5,120
     - even, 4 to 16
     - 7
   * - 0
     - 5
     - 5,120
     - 0, 2, 4
     - 3
   * - 2
     - 5
     - 5,120
     - 2, 4
     - 2
   * - 3
     - 4
     - 5,120
     - none
     - 0
   * - 4
     - 4
     - 5,120
     - none
     - 0
   * - 17
     - 0
     - 5,631
     - none, frame 18 needs 5,632 strobes
     - 0
   * - 17
     - 0
     - 5,632
     - 18
     - 1
   * - 0
     - 0
     - 1,050,000
     - even, 0 to 4,094, then frame 4,096 as 0
     - 2,049
   * - 0
     - 4,095
     - 1,050,000
     - even, 0 to 4,094
     - 2,048
   * - 4,094
     - 0
     - 1,050,000
     - 4,094, then frame 4,096 as 0
     - 2
   * - 4,095
     - 0
     - 1,050,000
     - frame 4,096 as 0
     - 1
   * - 4,095
     - 0
     - 1,049,599
     - none
     - 0

**Result buffer.** Engine A writes its result buffer only in cycles of parity 0, and the readout reads it only in cycles of parity 1, as in the block. The first frame that engine A writes in a sweep goes into slot 0, whatever its number, because passed-over frames change no slot. Later frames alternate between the slots, and a dropped frame's slot is used again for the next frame. A frame is read only after its last word is written, and frames leave in order.

**Drain.** The drain is the block's. The 512 flush samples after the last strobe push the last complete frame through engine A, and the readout then needs about 512 cycles for it, so the rule that the next rise of ``sweep_active`` comes at least 1,280 cycles after its fall holds unchanged with ``dma_ready`` high through the sweep. After back-pressure you wait for ``STATUS.BUSY`` to fall, as for the block. A sweep of fewer than 1,024 strobes delivers nothing, and ``STATUS.BUSY`` falls once its drain has passed through engine A.

**Readout pacing.** The readout serves engine A only in cycles of parity 1, also when no other frame is pending. It therefore reads one word every second cycle, and a frame of 256 beats takes about 512 cycles to leave, which equals the frame period at one strobe per cycle. With ``dma_ready`` high a beat leaves at most every second cycle on average. While ``dma_ready`` is low, at most eight beats are queued behind the one offered on the port. The readout goes on reading while they leave: each beat loaded into the output registers returns a credit, the readout requests a word every second cycle while it holds a credit, and the word is in the queue four cycles after the cycle that requests it. Up to thirteen beats therefore leave in consecutive cycles after a stall. Thirteen leave only when the stall ends while the last two pairs of a frame are being read and the next frame is complete; elsewhere the most is twelve. At one strobe per cycle the readout has no spare rate, so time lost while ``dma_ready`` is low is not made up during the sweep, and the delays of several stalls add up. When engine A, writing a new frame into the slot that is still being read, comes to a word that has not been read, that frame is dropped by the drop rule, which gives the readout one frame period back. Below one strobe per cycle the readout catches up between frames.

**Drop rule and counters.** The drop rule is the block's. A dropped frame writes no further words, ``DROPS`` counts it once, ``STATUS.DROP`` is set, and a delivered frame is always whole. ``STROBES`` counts every strobe of the sweep, ``FRAMES`` the frames whose last beat has been taken (even frames only), and ``DROPS`` the frames dropped by engine A. All three clear when the sweep's ``sweep_sync`` is taken. Once ``STATUS.BUSY`` has fallen, ``FRAMES`` plus ``DROPS`` equals the number of complete even frames f with K <= f and, where L is not 0, f < L.

**BUSY and STATUS.** ``STATUS.BUSY`` falls by the block's rule, once every unit after the start has been quiet for four cycles. Engine B's terms of that rule are held inactive, so after the drain the rule waits for engine A, its result buffer and the readout alone. The other bits of ``STATUS`` behave as in the block.

**Telling the products apart.** The two products have the same register map, reset values and ``STATUS`` bits, and no register holds an identifier, a version or the number of engines. Software written for one SoC knows which product that SoC contains and needs no check. Software that serves both can tell them apart only from a sweep. In the derivative ``dma_frame`` is always even, and for a sweep of at least 1,024 strobes with K = 0, L = 0 and no drop, ``FRAMES`` is floor((``STROBES`` - 1024) / 512) + 1, against floor((``STROBES`` - 1024) / 256) + 1 for the block. The difference shows only in a sweep of at least 1,280 strobes with K = 0 and L = 0 (or L of 2 or more), whose frame 1 the block delivers and the derivative does not; shorter sweeps give both products frame 0 alone. Because that needs a laser sweep, such software should take the engine count from the description of its SoC.

**Memories.** The derivative has seven macros, which take 0.643 mm2 (the rounded areas in the table add up to 0.644):

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (mm2)
   * - ``u_window/u_delay``
     - RM_IHPSG13_2P_512x32
     - 685.5 x 219.8
     - 0.151
   * - ``u_window/u_coef_lo``, ``u_window/u_coef_hi``
     - RM_IHPSG13_1P_256x32, two
     - 416.6 x 118.8
     - 0.099
   * - ``u_fft_a/u_fb1``, ``u_fft_a/u_fb3``
     - RM_IHPSG13_2P_256x32, two
     - 702.8 x 137.0
     - 0.193
   * - ``u_fft_a/u_fb2``
     - RM_IHPSG13_1P_64x64
     - 784.5 x 64.4
     - 0.051
   * - ``u_fft_a/u_result``
     - RM_IHPSG13_1P_512x64
     - 784.5 x 191.3
     - 0.150

**Clock gates and SRAM clock pins.** Engine B's gate is absent, which leaves nine unit gates: eight on ``clk`` (tracking, timing, beat delay, the two resamplers, window unit, engine A and readout) and one on ``aclk`` for the register file. The seven macros have ten clock pins, two on each two-port macro (write and read port) and one on each single-port macro. The window unit's gate drives four of them (``u_delay``, ``u_coef_lo``, ``u_coef_hi``) and engine A's gate six (``u_fb1``, ``u_fb2``, ``u_fb3``, ``u_result``). The targets for insertion delay, skew and the lead of the SRAM clock pins are the block's.

**Scan.** The eight chains are those of the block: chains 0 to 6 on ``clk``, balanced in length, and chain 7 on ``aclk``. In the trial layout the ``clk`` chains held 9,846 flip-flops, 1,406 or 1,407 a chain, and the ``aclk`` chain 316, all 10,162 registers of that synthesis.

**Floorplan.** The arrangement is redesigned from the data flow rather than shrunk from the block, and the same macro script places both designs from the core that it queries (``flow/macros.tcl``, with the derivative's settings in ``flow/single.tcl``). Engine A's row of three feedback buffers is 702.8 + 784.5 + 702.8 + 2 x 60 = 2,310 um long, which no longer fits along one edge of a core about 2,330 to 2,360 um wide when it starts near x of 250 um. The buffers are therefore split between the two edges, which the absence of engine B leaves free:

* North edge, from x of about 250 um eastwards: engine A's stage 1 and stage 2 buffers (``u_fb1``, ``u_fb2``), 60 um apart, R0 with their pins facing south.
* South edge, from x of about 1,300 um eastwards: the stage 3 buffer (``u_fb3``), MX with its pins facing north, below the result buffer, which the stages after it feed.
* West part: tracking, timing, beat delay and resamplers, next to the ADC pins.
* Window unit centred at 36% of the core width, between its delay line (R0, above the centre line) and its two coefficient memories (MX, below it).
* Centre-east: the result buffer, R0 above the centre line, with the readout below it and about 200 um of logic between it and the east edge for the DMA and AXI4-Lite pins.

The pin groups keep the block's edges and their places along them: the ADC streams on the west edge, the sweep pins at the west end of the north edge, ``clk`` and ``rst_n`` near the centre of the north edge, the DMA port, the AXI4-Lite port, ``aclk`` and ``aresetn`` on the east edge, and the scan pins at the west end of the south edge. Within each group's span the placer orders the bits by the cells they reach, so single pins move along their edge from one layout to the next.

**Outline.** The outline is derived as the block's is, from the cell area after the clock tree and repair on a trial outline. On the trial die of 2,500 by 1,667 um (core 2,459.5 by 1,617.8 um, commit ffe35fa) the derivative had 1.604 mm2 of standard cells after the clock tree and repair, so its core is (1.604 + 0.643) / 0.62 = 3.62 mm2. A 3:2 core of that area is 2,332 by 1,555 um. With the 20 um margin on each side for the grid, and the die kept at 3:2 as for the block, the die is 2,373 by 1,582 um (3.754 mm2, under the 7 mm2 limit). Its core, snapped to the sites and to 406 rows, is 2,332.3 by 1,534.7 um (3.579 mm2). That core still holds the north row (250 + 702.8 + 60 + 784.5 = 1,797 um from its west edge), the stage 3 buffer on the south edge (1,300 to 2,003 um) and the result buffer 200 um from the east edge, with 166 um between the delay line and the result buffer. On the trial outline the routed derivative filled 56.5% of its core, and on the derived outline it fills 62.8% once routed. Keeping the die at 3:2 with the 20 um margins and whole rows leaves a core of 3.579 mm2 rather than 3.62 mm2, so the derivative sits 0.8 points above the 62% target, as the block sits 0.7 points above it. The placed design stays under the 70% that the floorplan rules allow.

Release 1.3 power recovery
--------------------------

Release 1.3 is the block with the function of Release 1.1, frame skip included, the same ports, pin positions, outline, macros, clocks, constraints and targets, and a lower full-load power: at most 240 mW in the sustained run at the typical corner, against 268.8 mW for Release 1.1. It changes two structures that moved every word on every strobe or cycle, and nothing that the ports, the registers or the testbench can see. make builds it (``make release-1-3-source``) in a copy under ``build/release_1_3/src``: the Release 1.1 copy as the ECO makes it, a patch that takes ``scan_en`` to the new clock gates (``release_1_3/rtl.patch``), and the new units from ``release_1_3/rtl``, which take the place of the copy's files of the same path. The block's ``rtl/`` and Releases 1.0 to 1.2 stay as they were.

**Lines kept in place.** A delay line of D shifts (``gated_delay_line``) keeps its oldest word in a head register and the other D - 1 words where they were written. A write pointer counts 0 to D - 2 and wraps. On a shift the head register loads the word under the pointer, that word loads the new input, and the pointer advances, so the head holds the input of D shifts before, as the last word of a shift register did. Each of the D - 1 words has its own clock gate (``clock_gate``, an sg13g2_slgcp_1 cell) enabled on a shift whose pointer names that word, with ``scan_en`` as its test enable, so that a shift clocks the head, one word and the pointer instead of the whole line. The output comes from the head register, so the path from the line into the butterfly or the resampler taps is as before; the new path is the read multiplexer of D - 1 words into the head register, which lies between two registers.

The core reset clears the pointer (the line's shift count); the words and the head are not reset, as the shift registers' words were not. After a core reset the words written before it are therefore read back in another order than a shift register gives, until they are overwritten, so a line's output can differ from that of Release 1.1 for up to D - 1 shifts after the reset. No delivered frame changes: the beat delay's taps hold only samples taken after the reset from the 25th edge on, as in Release 1.1, and the FFT lines' stale words reach only the folds that every sweep discards (strobes 0 to 511 for engine A and 0 to 767 for engine B). An unused value of the pointer, which only a start without reset gives, returns to 0 at the first shift. The start content of a line, as before, reaches no delivered frame.

* **FFT stages 4 to 7** (feedback lines of 32, 16, 8 and 4 words) use it with D = 32, 16, 8 and 4, shifted on the stage's valid input. Stages 8 and 9, with 2 and 1 words, stay as they were, since a line of two words clocks as many registers either way.
* **Beat delay.** Position 0 of each channel stays a register that takes the ports on every cycle of the unit's clock, so that the port registers and their clock are as in Release 1.1. Positions 1 to 20 of both channels form one line of D = 21 over 28 bits (``adc_y`` over ``adc_x``), shifted on every cycle of the unit's clock, whose head is position 21. Positions 22 to 24 stay a shift register. The four taps are positions 21 to 24, as before.

**Clock gates.** The block's convention that a unit never gates its own clock holds for the unit gates of the section Clock structure and power. The word gates are a second level below them: each sits inside its unit, below the unit's gated clock, and each gated branch holds one word (32 registers in the FFT engines, 28 in the beat delay). There are 31 + 15 + 7 + 3 = 56 word gates in each engine and 20 in the beat delay, 132 in all. A word gate's enable comes from the pointer register and the stage's valid register through a compare and an AND, inside the same unit clock. In scan shift every word gate is open, so the word registers shift with the chains.

**Pins.** The block's pin step places the pins by edge region, and the placer then orders the bits by the cells they reach, so a new synthesis would move them. Release 1.3 places every signal pin at its Release 1.1 place instead, from the table of Release 1.1's abstract (``release_1_3/pins_1_1.txt``, written by ``scripts/lef_pins.py``), and ``make release-1-3-pins`` compares Release 1.3's abstract with that table: outline, names, directions, layers and shapes of all 267 pins.

**Clock tree.** Insertion delay, skew and the SRAM clock lead keep the targets of the section Clock structure and power, over every register and SRAM clock pin, the gated words included. The leaf clustering of the tree was chosen from a measured trade of buffer count, clock power, skew and insertion delay on the Release 1.3 placement and, for the two best settings, on routed layouts (runs, Release 1.3 clock tree trade): the block's clusters of at most eight sinks with the tree builder's own diameter, which with the gated words put 7.3 sinks on a leaf buffer; the fanout limit of 8 of the kit's Liberty binds every clock net, the word gates' included.

Release 1.4.1 end-of-sweep flag
-------------------------------

Release 1.4.1 is Release 1.4 with two changes to the register file, made on the metal layers alone. Ports, pins, outline, macros, clocks, constraints and targets are those of Release 1.4, and so is Release 1.3's goal of at most 240 mW at full load.

**STATUS.DONE.** Bit 5 of ``STATUS`` is a sticky flag that records each end of a sweep. A driver that polls ``STATUS.BUSY`` can miss an end, because back-to-back sweeps leave ``BUSY`` low for as little as one ``clk`` cycle (see below). ``DONE`` is cleared by writing 1 to bit 5 with byte strobe 0, like bits 0 to 4, at the ``aclk`` edge that completes the write's handshake; a fall of ``BUSY`` that sets ``DONE`` at that same edge keeps it set. It resets with ``aresetn`` only, so it keeps its value through ``rst_n``.

``DONE`` is set by every fall of the sequencer's busy register, which ``STATUS.BUSY`` reads, whatever ended the sweep:

* the readout's last frame leaving or being dropped, once the units have been quiet for four cycles (the normal end, a sweep that reaches ``FRAME_LIMIT`` included),
* ``CTRL.ENABLE`` cleared during the sweep, by a write or by ``aresetn``, after the drain and the readout,
* a sweep that ends before its ``sweep_sync`` is taken, at the end of the tracking pipeline,
* ``rst_n`` during a sweep. The core's reset clears the busy register at once, and ``DONE``'s own logic is reset by ``aresetn`` only, so it sees the fall like any other. A driver learns from ``DONE`` that the sweep it started is over and from ``STATUS.CORE_RESET`` or the cleared counters why.

A rise of ``sweep_active`` that is ignored (``CTRL.ENABLE`` at 0, or a sweep still busy, which sets ``OVERLAP``) does not change ``BUSY`` and does not set ``DONE``. ``rst_n`` while no sweep is busy finds ``BUSY`` low and does not set it.

``BUSY`` is a ``clk`` register and ``DONE`` an ``aclk`` register, and ``aclk`` has an edge only on every second ``clk`` edge. The busy register's value is therefore followed by a register on the ungated ``clk``, and a fall found by the two (busy register low, follower high) is held by a second ``clk`` register for one more cycle. The fall is thus presented for exactly two ``clk`` cycles, which contain one ``aclk`` edge, and ``DONE`` is set at that edge: the first ``aclk`` edge after the ``clk`` edge at which ``BUSY`` fell. A read takes ``BUSY`` and ``DONE`` at the same edge, so only a read whose data are taken at that first edge can see ``BUSY`` low and ``DONE`` still 0. Both ``clk`` registers and ``DONE`` are on ungated clocks, so the flag needs no opening of the register file's clock gate, and all three reset with the ``aclk`` domain's synchronized reset.

The shortest time ``BUSY`` can be low is one ``clk`` cycle. The busy register falls at the edge after four quiet cycles, and a rise of ``sweep_active`` captured with ``CTRL.ENABLE`` at 1 starts the next sweep at the next edge, since the start needs only ``BUSY`` low at that edge. Such a gap sets ``DONE`` like any other, whichever of the two ``clk`` edges of an ``aclk`` cycle it falls on. With the rules at the pins kept (the next rise at least 1,280 cycles after the fall of ``sweep_active``), so short a gap comes after a sweep that ended before its ``sweep_sync`` or whose readout was held by ``dma_ready``. A readout end follows the core's cycle parity, so for one release of ``rst_n`` it falls on the same phase of ``aclk`` every time; other ends fall on either phase.

The two resets in each order:

* ``aresetn`` alone clears ``DONE`` and its two ``clk`` registers and holds them clear. The sequencer sees ``CTRL.ENABLE`` fall, and a sweep in progress drains. If ``BUSY`` falls after ``aresetn`` has been released in the ``aclk`` domain, ``DONE`` is set; a fall while the ``aclk`` domain is in reset, or at the edge at which it leaves reset, is not recorded, since the follower still reads 0 there.
* ``rst_n`` during a sweep, then ``aresetn``: ``DONE`` is set by the fall that the core reset causes and cleared by ``aresetn``, so it reads 0 afterwards.
* ``aresetn``, then ``rst_n`` during the sweep that the first reset ends: the fall comes while the ``aclk`` domain is in reset and is not recorded. If ``aresetn`` was released first, the fall sets ``DONE``.
* Both at power-up: ``DONE`` reads 0 and no sweep is busy.

**Counter reads during core reset.** A read of ``STROBES``, ``FRAMES`` or ``DROPS`` that the slave takes while the core is in reset (``STATUS.CORE_RESET`` at 1 at the edge that ends the read's address handshake) is answered at once with OKAY and read data 0, the counters' reset value, without an access to the core. A counter read taken while the core is out of reset goes to the core as before and returns the count. If the core enters reset before such a read completes, the read is answered with SLVERR and data 0, as any access already under way in the core is. Window accesses keep SLVERR, with data 0 and no effect, while the core is in reset and while a sweep is busy. Writes to the counters' addresses never reach the core: they are answered OKAY and have no effect, in reset or not, as in Release 1.4. The slave answers a counter read in core reset from its own logic, which is out of reset, so no transfer reaches the core while it is in reset; the answer is the value that the counters hold in reset.

In the cycle in which the core leaves reset, ``STATUS.CORE_RESET`` falls one ``clk`` cycle after the core's reset is released, and the slave samples it at its ``aclk`` edge. A counter read taken at an edge at which it still reads 1 gets OKAY and 0 from the slave, and one taken at the next edge goes to the core and gets OKAY with the count, which is 0 after the reset too. A counter read is therefore answered OKAY with 0 around the core's reset on both sides of that edge. Release 1.4's rule that a core access in the first four ``aclk`` cycles after ``rst_n`` rises can get SLVERR now holds for window accesses only, and for a counter read that the reset overtakes.

**Implementation.** The change is made on Release 1.4's routed database by the metal-only stage (Metal-only change, in the Floorplan section). Its change file is derived from the synthesis of the changed RTL against Release 1.3's: the registers whose inputs the change alters are found by an equivalence job between the two synthesized netlists, and the cones of those inputs and of the new registers are taken from the new netlist, reusing every net of the routed netlist that has the same structure. Cells of a kind that the islands lack are written as island cells of the same function. The three new registers are spare scan flip-flops: ``DONE`` on ``aclk`` in an island of the AXI4-Lite slave's region, the two followers on ``clk`` near the sequencer. Each takes its reset from a leaf of the ``aclk`` domain's reset tree, and joins a scan chain of its own clock by metal: its scan input takes the net that feeds the scan input of the nearest flip-flop of such a chain, that flip-flop's scan input moves to the new register's output, and its scan enable takes a leaf of the ``scan_en`` tree. ``DONE`` joins chain 7, and each follower the nearest of chains 0 to 6, which in Release 1.4's layout is chain 2 for both, so chain 2 becomes the longest by two flip-flops and a shift takes two more cycles. The change is routed on Metal2 and Metal3 alone. The existing nets that it touches are routed again on those two layers as well, so where they had segments on Via3 to Metal5, those masks change by the removal of the segments; TopVia1 to TopMetal2 keep Release 1.4's shapes. The layers and shape counts are in the integration notes.
