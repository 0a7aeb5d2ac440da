// FFT engine with result buffer

module fft_engine #(
    parameter WRITE_PARITY = 0
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        parity,
    input  wire        sweep_start,
    input  wire [11:0] snap_frame_limit,
    input  wire        fold_valid,
    input  wire [31:0] fold_data,
    input  wire [8:0]  fold_index,
    input  wire        fold_real,
    input  wire [11:0] fold_frame,
    input  wire        word_request,
    output wire        word_valid,
    output wire [63:0] word_data,
    output wire [7:0]  word_index,
    output wire [11:0] word_frame,
    output wire        frame_pending,
    output wire        dropped,
    output wire        engine_busy
);

    // Register the folds
    reg        input_valid;
    reg [31:0] input_data;
    reg [8:0]  input_index;
    reg        input_real;
    reg [11:0] input_frame;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= fold_valid;
        end
    end

    always @(posedge clk) begin
        if (fold_valid) begin
            input_data <= fold_data;
            input_index <= fold_index;
            input_real <= fold_real;
            input_frame <= fold_frame;
        end
    end

    // Stage 1
    wire        stage1_valid;
    wire [31:0] stage1_data;
    wire [8:0]  stage1_tag;
    wire        fb1_write;
    wire [7:0]  fb1_write_address;
    wire [31:0] fb1_write_data;
    wire        fb1_read;
    wire [7:0]  fb1_read_address;
    wire [31:0] fb1_read_data;

    fft_dual_port_stage u_stage1 (
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .address_mask         (8'hff),
        .in_valid             (input_valid),
        .in_data              (input_data),
        .in_tag               (input_index),
        .in_second_half       (input_index[8]),
        .out_valid            (stage1_valid),
        .out_data             (stage1_data),
        .out_tag              (stage1_tag),
        .buffer_write         (fb1_write),
        .buffer_write_address (fb1_write_address),
        .buffer_write_data    (fb1_write_data),
        .buffer_read          (fb1_read),
        .buffer_read_address  (fb1_read_address),
        .buffer_read_data     (fb1_read_data)
    );

    sram_2p_256x32 u_fb1 (
        .clk           (clk),
        .write         (fb1_write),
        .write_address (fb1_write_address),
        .write_data    (fb1_write_data),
        .read          (fb1_read),
        .read_address  (fb1_read_address),
        .read_data     (fb1_read_data)
    );

    wire        twiddle1_valid;
    wire [31:0] twiddle1_data;
    wire [8:0]  twiddle1_tag;

    fft_twiddle u_twiddle1 (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .in_valid     (stage1_valid),
        .in_data      (stage1_data),
        .in_tag       (stage1_tag),
        .in_index     (~stage1_tag[8] ? stage1_tag[7:0] : 8'd0),
        .out_valid    (twiddle1_valid),
        .out_data     (twiddle1_data),
        .out_tag      (twiddle1_tag)
    );

    // Stage 2
    wire        stage2_valid;
    wire [31:0] stage2_data;
    wire [8:0]  stage2_tag;
    wire        fb2_enable;
    wire        fb2_write;
    wire [5:0]  fb2_address;
    wire [63:0] fb2_write_data;
    wire [63:0] fb2_read_data;

    fft_paired_stage u_stage2 (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .in_valid          (twiddle1_valid),
        .in_data           (twiddle1_data),
        .in_tag            (twiddle1_tag),
        .in_second_half    (twiddle1_tag[7]),
        .out_valid         (stage2_valid),
        .out_data          (stage2_data),
        .out_tag           (stage2_tag),
        .buffer_enable     (fb2_enable),
        .buffer_write      (fb2_write),
        .buffer_address    (fb2_address),
        .buffer_write_data (fb2_write_data),
        .buffer_read_data  (fb2_read_data)
    );

    sram_1p_64x64 u_fb2 (
        .clk        (clk),
        .enable     (fb2_enable),
        .write      (fb2_write),
        .address    (fb2_address),
        .write_data (fb2_write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (fb2_read_data)
    );

    wire        twiddle2_valid;
    wire [31:0] twiddle2_data;
    wire [8:0]  twiddle2_tag;

    fft_twiddle u_twiddle2 (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .in_valid     (stage2_valid),
        .in_data      (stage2_data),
        .in_tag       (stage2_tag),
        .in_index     (~stage2_tag[7] ? {stage2_tag[6:0], 1'b0} : 8'd0),
        .out_valid    (twiddle2_valid),
        .out_data     (twiddle2_data),
        .out_tag      (twiddle2_tag)
    );

    // Stage 3, in the first 64 words of its buffer
    wire        stage3_valid;
    wire [31:0] stage3_data;
    wire [8:0]  stage3_tag;
    wire        fb3_write;
    wire [7:0]  fb3_write_address;
    wire [31:0] fb3_write_data;
    wire        fb3_read;
    wire [7:0]  fb3_read_address;
    wire [31:0] fb3_read_data;

    fft_dual_port_stage u_stage3 (
        .clk                  (clk),
        .core_reset_n         (core_reset_n),
        .address_mask         (8'h3f),
        .in_valid             (twiddle2_valid),
        .in_data              (twiddle2_data),
        .in_tag               (twiddle2_tag),
        .in_second_half       (twiddle2_tag[6]),
        .out_valid            (stage3_valid),
        .out_data             (stage3_data),
        .out_tag              (stage3_tag),
        .buffer_write         (fb3_write),
        .buffer_write_address (fb3_write_address),
        .buffer_write_data    (fb3_write_data),
        .buffer_read          (fb3_read),
        .buffer_read_address  (fb3_read_address),
        .buffer_read_data     (fb3_read_data)
    );

    sram_2p_256x32 u_fb3 (
        .clk           (clk),
        .write         (fb3_write),
        .write_address (fb3_write_address),
        .write_data    (fb3_write_data),
        .read          (fb3_read),
        .read_address  (fb3_read_address),
        .read_data     (fb3_read_data)
    );

    wire        twiddle3_valid;
    wire [31:0] twiddle3_data;
    wire [8:0]  twiddle3_tag;

    fft_twiddle u_twiddle3 (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .in_valid     (stage3_valid),
        .in_data      (stage3_data),
        .in_tag       (stage3_tag),
        .in_index     (~stage3_tag[6] ? {stage3_tag[5:0], 2'b00} : 8'd0),
        .out_valid    (twiddle3_valid),
        .out_data     (twiddle3_data),
        .out_tag      (twiddle3_tag)
    );

    // Stages 4 to 9
    wire        transform_valid;
    wire [31:0] transform_data;
    wire [8:0]  transform_tag;

    fft_flop_stages u_flop_stages (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .in_valid     (twiddle3_valid),
        .in_data      (twiddle3_data),
        .in_tag       (twiddle3_tag),
        .out_valid    (transform_valid),
        .out_data     (transform_data),
        .out_tag      (transform_tag)
    );

    // Result buffer
    wire        result_enable;
    wire        result_write;
    wire [8:0]  result_address;
    wire [63:0] result_write_data;
    wire [63:0] result_read_data;

    fft_result_control u_result_control (
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .write_cycle       (parity == WRITE_PARITY[0]),
        .sweep_start       (sweep_start),
        .snap_frame_limit  (snap_frame_limit),
        .fold_valid        (input_valid),
        .fold_index        (input_index),
        .fold_real         (input_real),
        .fold_frame        (input_frame),
        .out_valid         (transform_valid),
        .out_data          (transform_data),
        .out_tag           (transform_tag),
        .result_enable     (result_enable),
        .result_write      (result_write),
        .result_address    (result_address),
        .result_write_data (result_write_data),
        .result_read_data  (result_read_data),
        .word_request      (word_request),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_index        (word_index),
        .word_frame        (word_frame),
        .frame_pending     (frame_pending),
        .dropped           (dropped),
        .engine_busy       (engine_busy)
    );

    sram_1p_512x64 u_result (
        .clk        (clk),
        .enable     (result_enable),
        .write      (result_write),
        .address    (result_address),
        .write_data (result_write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (result_read_data)
    );

endmodule
