Trial synthesis and the number of FFT engines
=============================================

The first synthesis of the whole RTL (``make synth`` at commit 0d894d5, slow corner, registers kept by name and polarity, 4 threads) gave 148,678 cells and 15,892 registers with two FFT engines. The same script with ``FFT_ENGINES = 1`` gave 103,515 cells.

.. list-table:: Cells by unit (``build/chios_ofdr/synth/unit_cells.rpt``)
   :header-rows: 1

   * - Unit
     - Cells, two engines
     - Cells, one engine
   * - ``u_fft_a``
     - 51,055
     - 57,554
   * - ``u_fft_b``
     - 50,958
     - absent
   * - ``u_window``
     - 11,038
     - 10,751
   * - ``u_tracking``
     - 10,140
     - 10,022
   * - ``u_resample_x``, ``u_resample_y``
     - 5,657 and 5,676
     - 5,679 and 5,660
   * - ``u_timing``
     - 5,294
     - 5,371
   * - ``u_readout``
     - 5,073
     - 4,686
   * - ``u_axi``
     - 1,448
     - 1,457
   * - ``u_sequencer``
     - 1,407
     - 1,424
   * - ``u_beat_delay``
     - 700
     - 700
   * - gates, synchronizers and top
     - 230
     - 211
   * - total
     - 148,678
     - 103,515

The FFT engines are larger than the plan's 35,000 cells each. Most of an engine is its 18 general twiddle multipliers (about 1,050 cells each for a 17 by 16 product) and 5,600 registers, of which 2,016 hold the feedback words of stages 4 to 9.

``FFT_ENGINES`` stays at 2. One engine comes nearer the planned 110,000 cells, but it delivers a frame every 512 strobes, and the specification's throughput limit (``bench_samples_per_frame`` at most 256) can then never be met. Two engines keep that target. The count of 148,678 lies within the specification's cell bound of 220,000, and the size check allows 1.5 times that. The count exceeds the plan's estimate by 35%, and the tree and repair will add more, which brings the design close to the size at which sign-off was seen to fit this machine (about 150,000 cells at 130 nm). Smaller twiddle multipliers are the first place to recover cells if sign-off runs out of memory.

The synthesis estimate missed the clock by 0.92 ns on a twiddle multiplication in ``u_fft_b``. Placement and repair met it (see the first placement record), so no RTL change was made for it.
