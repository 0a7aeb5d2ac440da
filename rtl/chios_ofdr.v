// Chios-OFDR acquisition front end

module chios_ofdr #(
    parameter FFT_ENGINES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        aclk,
    input  wire        aresetn,

    input  wire [13:0] adc_x,
    input  wire [13:0] adc_y,
    input  wire [13:0] adc_i,
    input  wire [13:0] adc_q,
    input  wire        sweep_active,
    input  wire        sweep_sync,

    output wire [63:0] dma_data,
    output wire [11:0] dma_frame,
    output wire        dma_valid,
    output wire        dma_last,
    input  wire        dma_ready,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Resets
    wire        core_reset_n;
    wire        axi_reset_n;

    // Configuration and status
    wire        cfg_enable;
    wire [15:0] cfg_offset_i;
    wire [15:0] cfg_offset_q;
    wire [15:0] cfg_gain_i;
    wire [15:0] cfg_gain_q;
    wire [7:0]  cfg_loop;
    wire [31:0] cfg_init_inc;
    wire [31:0] cfg_step;
    wire [11:0] cfg_frame_limit;
    wire [4:0]  status_events;
    wire        sweep_busy;
    wire        core_in_reset;

    // Core access
    wire        core_request;
    wire        core_write;
    wire [9:0]  core_address;
    wire [31:0] core_write_data;
    wire [3:0]  core_write_strobe;
    wire        core_acknowledge;
    wire        core_error;
    wire [31:0] core_read_data;
    wire        window_request;
    wire        window_write;
    wire [8:0]  window_address;
    wire [31:0] window_write_data;
    wire [3:0]  window_write_strobe;
    wire        window_done;
    wire [31:0] window_read_data;

    // Sweep control and snapshot
    wire        start_now;
    wire        track_start;
    wire        track_sync;
    wire        track_active;
    wire [15:0] snap_offset_i;
    wire [15:0] snap_offset_q;
    wire [15:0] snap_gain_i;
    wire [15:0] snap_gain_q;
    wire [7:0]  snap_loop;
    wire [31:0] snap_init_inc;
    wire [31:0] snap_step;
    wire [11:0] snap_frame_limit;
    wire        sweep_start;
    wire        parity;

    // Tracking and timing
    wire [35:0] increment;
    wire        increment_sync;
    wire        increment_active;
    wire        tracking_busy;
    wire        strobe;
    wire        flush;
    wire        first;
    wire [11:0] mu;
    wire        clamp_high;
    wire        clamp_low;
    wire        front_busy;
    wire [63:0] x_taps;
    wire [63:0] y_taps;

    // Resamplers and window
    wire        resampled_valid;
    wire        resampled_first;
    wire        resampled_flush;
    wire [15:0] resampled_x;
    wire [15:0] resampled_y;
    wire        window_busy;
    wire        fold_valid_a;
    wire [31:0] fold_data_a;
    wire [8:0]  fold_index_a;
    wire        fold_real_a;
    wire [11:0] fold_frame_a;
    wire        fold_valid_b;
    wire [31:0] fold_data_b;
    wire [8:0]  fold_index_b;
    wire        fold_real_b;
    wire [11:0] fold_frame_b;

    // Engines and readout
    wire        word_request_a;
    wire        word_valid_a;
    wire [63:0] word_data_a;
    wire [7:0]  word_index_a;
    wire [11:0] word_frame_a;
    wire        frame_pending_a;
    wire        dropped_a;
    wire        engine_busy_a;
    wire        word_request_b;
    wire        word_valid_b;
    wire [63:0] word_data_b;
    wire [7:0]  word_index_b;
    wire [11:0] word_frame_b;
    wire        frame_pending_b;
    wire        dropped_b;
    wire        engine_busy_b;
    wire        frame_done;
    wire        readout_busy;

    // Gate enables and gated clocks
    wire        enable_front;
    wire        enable_resample;
    wire        enable_window;
    wire        enable_fft_a;
    wire        enable_fft_b;
    wire        enable_readout;
    wire        enable_axi;
    wire        clk_tracking;
    wire        clk_timing;
    wire        clk_beat_delay;
    wire        clk_resample_x;
    wire        clk_resample_y;
    wire        clk_window;
    wire        clk_fft_a;
    wire        clk_readout;
    wire        aclk_axi;

    assign scan_out = 8'h00;

    // Reset synchronizers
    reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    // Hold the design checks off while the reset pin is low, because the synchronized reset holds random values for
    // its first two edges after power-up, and the units' state means nothing before the reset has acted
    wire checks_on = rst_n & core_reset_n;

    reset_sync u_axi_reset_sync (
        .clk         (aclk),
        .reset_n_in  (aresetn),
        .scan_mode   (scan_mode),
        .reset_n_out (axi_reset_n)
    );

    // Unit clock gates
    clock_gate u_gate_tracking (
        .clk         (clk),
        .enable      (enable_front),
        .test_enable (scan_en),
        .gated_clk   (clk_tracking)
    );

    clock_gate u_gate_timing (
        .clk         (clk),
        .enable      (enable_front),
        .test_enable (scan_en),
        .gated_clk   (clk_timing)
    );

    clock_gate u_gate_beat_delay (
        .clk         (clk),
        .enable      (enable_front),
        .test_enable (scan_en),
        .gated_clk   (clk_beat_delay)
    );

    clock_gate u_gate_resample_x (
        .clk         (clk),
        .enable      (enable_resample),
        .test_enable (scan_en),
        .gated_clk   (clk_resample_x)
    );

    clock_gate u_gate_resample_y (
        .clk         (clk),
        .enable      (enable_resample),
        .test_enable (scan_en),
        .gated_clk   (clk_resample_y)
    );

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (enable_window),
        .test_enable (scan_en),
        .gated_clk   (clk_window)
    );

    clock_gate u_gate_fft_a (
        .clk         (clk),
        .enable      (enable_fft_a),
        .test_enable (scan_en),
        .gated_clk   (clk_fft_a)
    );

    clock_gate u_gate_readout (
        .clk         (clk),
        .enable      (enable_readout),
        .test_enable (scan_en),
        .gated_clk   (clk_readout)
    );

    clock_gate u_gate_axi (
        .clk         (aclk),
        .enable      (enable_axi),
        .test_enable (scan_en),
        .gated_clk   (aclk_axi)
    );

    // Front end
    tracking u_tracking (
        .clk              (clk_tracking),
        .core_reset_n     (core_reset_n),
        .adc_i            (adc_i),
        .adc_q            (adc_q),
        .start_now        (start_now),
        .track_start      (track_start),
        .track_sync       (track_sync),
        .track_active     (track_active),
        .cfg_offset_i     (cfg_offset_i),
        .cfg_offset_q     (cfg_offset_q),
        .snap_offset_i    (snap_offset_i),
        .snap_offset_q    (snap_offset_q),
        .snap_gain_i      (snap_gain_i),
        .snap_gain_q      (snap_gain_q),
        .snap_loop        (snap_loop),
        .snap_init_inc    (snap_init_inc),
        .increment        (increment),
        .increment_sync   (increment_sync),
        .increment_active (increment_active),
        .tracking_busy    (tracking_busy)
    );

    timing_unit u_timing (
        .clk              (clk_timing),
        .core_reset_n     (core_reset_n),
        .increment        (increment),
        .increment_sync   (increment_sync),
        .increment_active (increment_active),
        .tracking_busy    (tracking_busy),
        .snap_step        (snap_step),
        .strobe           (strobe),
        .flush            (flush),
        .first            (first),
        .mu               (mu),
        .clamp_high       (clamp_high),
        .clamp_low        (clamp_low),
        .front_busy       (front_busy)
    );

    beat_delay u_beat_delay (
        .clk    (clk_beat_delay),
        .adc_x  (adc_x),
        .adc_y  (adc_y),
        .x_taps (x_taps),
        .y_taps (y_taps)
    );

    // Resamplers, the y channel's flags equal the x channel's
    resampler u_resample_x (
        .clk             (clk_resample_x),
        .core_reset_n    (core_reset_n),
        .strobe          (strobe),
        .flush           (flush),
        .first           (first),
        .mu              (mu),
        .taps            (x_taps),
        .resampled_valid (resampled_valid),
        .resampled_first (resampled_first),
        .resampled_flush (resampled_flush),
        .resampled       (resampled_x)
    );

    resampler u_resample_y (
        .clk             (clk_resample_y),
        .core_reset_n    (core_reset_n),
        .strobe          (strobe),
        .flush           (flush),
        .first           (first),
        .mu              (mu),
        .taps            (y_taps),
        .resampled_valid (),
        .resampled_first (),
        .resampled_flush (),
        .resampled       (resampled_y)
    );

    window_unit u_window (
        .clk                 (clk_window),
        .core_reset_n        (core_reset_n),
        .resampled_valid     (resampled_valid),
        .resampled_first     (resampled_first),
        .resampled_flush     (resampled_flush),
        .resampled_x         (resampled_x),
        .resampled_y         (resampled_y),
        .window_request      (window_request),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_write_data   (window_write_data),
        .window_write_strobe (window_write_strobe),
        .window_done         (window_done),
        .window_read_data    (window_read_data),
        .fold_valid_a        (fold_valid_a),
        .fold_data_a         (fold_data_a),
        .fold_index_a        (fold_index_a),
        .fold_real_a         (fold_real_a),
        .fold_frame_a        (fold_frame_a),
        .fold_valid_b        (fold_valid_b),
        .fold_data_b         (fold_data_b),
        .fold_index_b        (fold_index_b),
        .fold_real_b         (fold_real_b),
        .fold_frame_b        (fold_frame_b),
        .window_busy         (window_busy)
    );

    // FFT engines, A writes its result buffer in parity 0 and B in parity 1
    fft_engine #(
        .WRITE_PARITY (0)
    ) u_fft_a (
        .clk              (clk_fft_a),
        .core_reset_n     (core_reset_n),
        .parity           (parity),
        .sweep_start      (sweep_start),
        .snap_frame_limit (snap_frame_limit),
        .fold_valid       (fold_valid_a),
        .fold_data        (fold_data_a),
        .fold_index       (fold_index_a),
        .fold_real        (fold_real_a),
        .fold_frame       (fold_frame_a),
        .word_request     (word_request_a),
        .word_valid       (word_valid_a),
        .word_data        (word_data_a),
        .word_index       (word_index_a),
        .word_frame       (word_frame_a),
        .frame_pending    (frame_pending_a),
        .dropped          (dropped_a),
        .engine_busy      (engine_busy_a)
    );

    generate
        if (FFT_ENGINES == 2) begin : g_engine_b
            wire clk_fft_b;

            clock_gate u_gate_fft_b (
                .clk         (clk),
                .enable      (enable_fft_b),
                .test_enable (scan_en),
                .gated_clk   (clk_fft_b)
            );

            fft_engine #(
                .WRITE_PARITY (1)
            ) u_fft_b (
                .clk              (clk_fft_b),
                .core_reset_n     (core_reset_n),
                .parity           (parity),
                .sweep_start      (sweep_start),
                .snap_frame_limit (snap_frame_limit),
                .fold_valid       (fold_valid_b),
                .fold_data        (fold_data_b),
                .fold_index       (fold_index_b),
                .fold_real        (fold_real_b),
                .fold_frame       (fold_frame_b),
                .word_request     (word_request_b),
                .word_valid       (word_valid_b),
                .word_data        (word_data_b),
                .word_index       (word_index_b),
                .word_frame       (word_frame_b),
                .frame_pending    (frame_pending_b),
                .dropped          (dropped_b),
                .engine_busy      (engine_busy_b)
            );

            // Check that prefetched feedback words wait for every sample of engine B
            assert property (@(posedge clk) disable iff (!checks_on)
                u_fft_b.u_stage1.in_valid |-> u_fft_b.u_stage1.outstanding > {1'b0, u_fft_b.u_stage1.read_issued_1} + {1'b0, u_fft_b.u_stage1.read_issued_2});
            assert property (@(posedge clk) disable iff (!checks_on)
                u_fft_b.u_stage2.in_valid |-> u_fft_b.u_stage2.outstanding > {1'b0, u_fft_b.u_stage2.read_issued_1} + {1'b0, u_fft_b.u_stage2.read_issued_2});
            assert property (@(posedge clk) disable iff (!checks_on)
                u_fft_b.u_stage3.in_valid |-> u_fft_b.u_stage3.outstanding > {1'b0, u_fft_b.u_stage3.read_issued_1} + {1'b0, u_fft_b.u_stage3.read_issued_2});
        end else begin : g_no_engine_b
            assign word_valid_b = 1'b0;
            assign word_data_b = 64'd0;
            assign word_index_b = 8'd0;
            assign word_frame_b = 12'd0;
            assign frame_pending_b = 1'b0;
            assign dropped_b = 1'b0;
            assign engine_busy_b = 1'b0;
        end
    endgenerate

    readout u_readout (
        .clk             (clk_readout),
        .core_reset_n    (core_reset_n),
        .parity          (parity),
        .word_request_a  (word_request_a),
        .word_valid_a    (word_valid_a),
        .word_data_a     (word_data_a),
        .word_index_a    (word_index_a),
        .word_frame_a    (word_frame_a),
        .frame_pending_a (frame_pending_a),
        .word_request_b  (word_request_b),
        .word_valid_b    (word_valid_b),
        .word_data_b     (word_data_b),
        .word_index_b    (word_index_b),
        .word_frame_b    (word_frame_b),
        .frame_pending_b (frame_pending_b),
        .dma_data        (dma_data),
        .dma_frame       (dma_frame),
        .dma_valid       (dma_valid),
        .dma_last        (dma_last),
        .dma_ready       (dma_ready),
        .frame_done      (frame_done),
        .readout_busy    (readout_busy)
    );

    // Sequencer on the free-running clock
    sequencer u_sequencer (
        .clk                 (clk),
        .core_reset_n        (core_reset_n),
        .sweep_active        (sweep_active),
        .sweep_sync          (sweep_sync),
        .cfg_enable          (cfg_enable),
        .cfg_offset_i        (cfg_offset_i),
        .cfg_offset_q        (cfg_offset_q),
        .cfg_gain_i          (cfg_gain_i),
        .cfg_gain_q          (cfg_gain_q),
        .cfg_loop            (cfg_loop),
        .cfg_init_inc        (cfg_init_inc),
        .cfg_step            (cfg_step),
        .cfg_frame_limit     (cfg_frame_limit),
        .start_now           (start_now),
        .track_start         (track_start),
        .track_sync          (track_sync),
        .track_active        (track_active),
        .snap_offset_i       (snap_offset_i),
        .snap_offset_q       (snap_offset_q),
        .snap_gain_i         (snap_gain_i),
        .snap_gain_q         (snap_gain_q),
        .snap_loop           (snap_loop),
        .snap_init_inc       (snap_init_inc),
        .snap_step           (snap_step),
        .snap_frame_limit    (snap_frame_limit),
        .sweep_start         (sweep_start),
        .parity              (parity),
        .strobe              (strobe),
        .flush               (flush),
        .clamp_high          (clamp_high),
        .clamp_low           (clamp_low),
        .front_busy          (front_busy),
        .resampled_valid     (resampled_valid),
        .window_busy         (window_busy),
        .fold_valid_a        (fold_valid_a),
        .fold_valid_b        (FFT_ENGINES == 2 && fold_valid_b),
        .engine_busy_a       (engine_busy_a),
        .engine_busy_b       (engine_busy_b),
        .frame_pending_a     (frame_pending_a),
        .frame_pending_b     (frame_pending_b),
        .dropped_a           (dropped_a),
        .dropped_b           (dropped_b),
        .frame_done          (frame_done),
        .readout_busy        (readout_busy),
        .status_events       (status_events),
        .sweep_busy          (sweep_busy),
        .core_in_reset       (core_in_reset),
        .core_request        (core_request),
        .core_write          (core_write),
        .core_address        (core_address),
        .core_write_data     (core_write_data),
        .core_write_strobe   (core_write_strobe),
        .core_acknowledge    (core_acknowledge),
        .core_error          (core_error),
        .core_read_data      (core_read_data),
        .window_request      (window_request),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_write_data   (window_write_data),
        .window_write_strobe (window_write_strobe),
        .window_done         (window_done),
        .window_read_data    (window_read_data),
        .enable_front        (enable_front),
        .enable_resample     (enable_resample),
        .enable_window       (enable_window),
        .enable_fft_a        (enable_fft_a),
        .enable_fft_b        (enable_fft_b),
        .enable_readout      (enable_readout)
    );

    // Register file on the AXI4-Lite clock
    axi_slave u_axi (
        .aclk              (aclk_axi),
        .axi_reset_n       (axi_reset_n),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .cfg_enable        (cfg_enable),
        .cfg_offset_i      (cfg_offset_i),
        .cfg_offset_q      (cfg_offset_q),
        .cfg_gain_i        (cfg_gain_i),
        .cfg_gain_q        (cfg_gain_q),
        .cfg_loop          (cfg_loop),
        .cfg_init_inc      (cfg_init_inc),
        .cfg_step          (cfg_step),
        .cfg_frame_limit   (cfg_frame_limit),
        .status_events     (status_events),
        .sweep_busy        (sweep_busy),
        .core_in_reset     (core_in_reset),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_write_data   (core_write_data),
        .core_write_strobe (core_write_strobe),
        .core_acknowledge  (core_acknowledge),
        .core_error        (core_error),
        .core_read_data    (core_read_data),
        .clock_enable      (enable_axi)
    );

    // Check the latency bound. Sample s is on the pins in the cycle before edge k, and the accumulator must clear at edge k + 16
    // at the latest, 17 cycles after the pins. The delay is nested because the simulator handles short $past chains cheaply.
    assert property (@(posedge clk) disable iff (!checks_on)
        $past($past(u_sequencer.track_sync, 8), 7) |-> (u_timing.running && u_timing.accumulator == 32'd0));

    // Check that the window memory port takes one access at a time
    assert property (@(posedge clk) disable iff (!checks_on)
        u_window.window_request |-> !(u_window.access_pending | u_window.access_read_wait | u_window.access_read_ready));

    // Check that prefetched feedback words wait for every sample of engine A
    assert property (@(posedge clk) disable iff (!checks_on)
        u_fft_a.u_stage1.in_valid |-> u_fft_a.u_stage1.outstanding > {1'b0, u_fft_a.u_stage1.read_issued_1} + {1'b0, u_fft_a.u_stage1.read_issued_2});
    assert property (@(posedge clk) disable iff (!checks_on)
        u_fft_a.u_stage2.in_valid |-> u_fft_a.u_stage2.outstanding > {1'b0, u_fft_a.u_stage2.read_issued_1} + {1'b0, u_fft_a.u_stage2.read_issued_2});
    assert property (@(posedge clk) disable iff (!checks_on)
        u_fft_a.u_stage3.in_valid |-> u_fft_a.u_stage3.outstanding > {1'b0, u_fft_a.u_stage3.read_issued_1} + {1'b0, u_fft_a.u_stage3.read_issued_2});

endmodule
