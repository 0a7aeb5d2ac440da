// Segment delay line and window fold

module window_unit (
    input  wire        clk,
    input  wire        core_reset_n,

    input  wire        resampled_valid,
    input  wire        resampled_first,
    input  wire        resampled_flush,
    input  wire [15:0] resampled_x,
    input  wire [15:0] resampled_y,

    input  wire        window_request,
    input  wire        window_write,
    input  wire [8:0]  window_address,
    input  wire [31:0] window_write_data,
    input  wire [3:0]  window_write_strobe,
    output reg         window_done,
    output reg  [31:0] window_read_data,

    output reg         fold_valid_a,
    output reg  [31:0] fold_data_a,
    output reg  [8:0]  fold_index_a,
    output reg         fold_real_a,
    output wire [11:0] fold_frame_a,

    output reg         fold_valid_b,
    output reg  [31:0] fold_data_b,
    output reg  [8:0]  fold_index_b,
    output reg         fold_real_b,
    output wire [11:0] fold_frame_b,

    output reg         window_busy
);

    // Input stage
    reg        entry_valid;
    reg        entry_first;
    reg        entry_flush;
    reg [31:0] entry_sample;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            entry_valid <= 1'b0;
            entry_first <= 1'b0;
            entry_flush <= 1'b0;
        end else begin
            entry_valid <= resampled_valid;
            entry_first <= resampled_first;
            entry_flush <= resampled_flush;
        end
    end

    always @(posedge clk) begin
        if (resampled_valid) begin
            entry_sample <= {resampled_y, resampled_x};
        end
    end

    // Strobe index
    reg [19:0] strobe_count;
    reg        segment_full;

    wire [19:0] strobe_index = entry_first ? 20'd0 : strobe_count;
    wire        old_present = ~entry_first & segment_full;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            strobe_count <= 20'd0;
            segment_full <= 1'b0;
        end else if (entry_valid) begin
            strobe_count <= strobe_index + 20'd1;
            segment_full <= old_present | (strobe_index[8:0] == 9'd511);
        end
    end

    // Window access port
    reg        access_pending;
    reg        access_write;
    reg [8:0]  access_address;
    reg [31:0] access_data;
    reg [3:0]  access_strobe;
    reg        access_read_wait;
    reg        access_read_ready;

    wire access_issue = access_pending & ~entry_valid;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            access_pending <= 1'b0;
            access_read_wait <= 1'b0;
            access_read_ready <= 1'b0;
            window_done <= 1'b0;
        end else begin
            access_pending <= window_request | (access_pending & entry_valid);
            access_read_wait <= access_issue & ~access_write;
            access_read_ready <= access_read_wait;
            window_done <= (access_issue & access_write) | access_read_ready;
        end
    end

    always @(posedge clk) begin
        if (window_request) begin
            access_write <= window_write;
            access_address <= window_address;
            access_data <= window_write_data;
            access_strobe <= window_write_strobe;
        end
    end

    wire [31:0] access_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

    // Coefficient memories, strobes take priority over the access port
    wire       coef_lo_enable = entry_valid | (access_issue & ~access_address[8]);
    wire       coef_hi_enable = entry_valid | (access_issue & access_address[8]);
    wire       coef_write = access_issue & access_write;
    wire [7:0] coef_address = entry_valid ? strobe_index[7:0] : access_address[7:0];

    wire [31:0] coef_lo_data;
    wire [31:0] coef_hi_data;

    sram_1p_256x32 u_coef_lo (
        .clk        (clk),
        .enable     (coef_lo_enable),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (access_data),
        .write_mask (access_mask),
        .read_data  (coef_lo_data)
    );

    sram_1p_256x32 u_coef_hi (
        .clk        (clk),
        .enable     (coef_hi_enable),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (access_data),
        .write_mask (access_mask),
        .read_data  (coef_hi_data)
    );

    reg access_high_wait;
    reg access_high_ready;

    always @(posedge clk) begin
        if (access_issue) begin
            access_high_wait <= access_address[8];
        end
    end

    always @(posedge clk) begin
        if (access_read_wait) begin
            access_high_ready <= access_high_wait;
        end
    end

    always @(posedge clk) begin
        if (access_read_ready) begin
            window_read_data <= access_high_ready ? coef_hi_data : coef_lo_data;
        end
    end

    // Delay line pipeline
    reg        delay_valid;
    reg        delay_flush;
    reg        delay_old;
    reg [19:0] delay_index;
    reg [31:0] delay_sample;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            delay_valid <= 1'b0;
        end else begin
            delay_valid <= entry_valid;
        end
    end

    always @(posedge clk) begin
        if (entry_valid) begin
            delay_flush <= entry_flush;
            delay_old <= old_present;
            delay_index <= strobe_index;
            delay_sample <= entry_sample;
        end
    end

    // The word of strobe t is read one cycle before it is overwritten, because the write waits a stage.
    wire [31:0] delay_read_data;

    sram_2p_512x32 u_delay (
        .clk           (clk),
        .write         (delay_valid),
        .write_address (delay_index[8:0]),
        .write_data    (delay_sample),
        .read          (entry_valid),
        .read_address  (strobe_index[8:0]),
        .read_data     (delay_read_data)
    );

    // Align with the read data
    reg        fold_stage_valid;
    reg        fold_stage_flush;
    reg        fold_stage_old;
    reg [19:0] fold_stage_index;
    reg [31:0] fold_stage_sample;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fold_stage_valid <= 1'b0;
        end else begin
            fold_stage_valid <= delay_valid;
        end
    end

    always @(posedge clk) begin
        if (delay_valid) begin
            fold_stage_flush <= delay_flush;
            fold_stage_old <= delay_old;
            fold_stage_index <= delay_index;
            fold_stage_sample <= delay_sample;
        end
    end

    // Fold both coefficient words
    wire [31:0] old_sample = delay_read_data & {32{fold_stage_old}};

    wire signed [15:0] old_real = old_sample[15:0];
    wire signed [15:0] old_imag = old_sample[31:16];
    wire signed [15:0] new_real = fold_stage_sample[15:0];
    wire signed [15:0] new_imag = fold_stage_sample[31:16];

    wire signed [16:0] lo_old_weight = {1'b0, coef_lo_data[15:0]};
    wire signed [16:0] lo_new_weight = {1'b0, coef_lo_data[31:16]};
    wire signed [16:0] hi_old_weight = {1'b0, coef_hi_data[15:0]};
    wire signed [16:0] hi_new_weight = {1'b0, coef_hi_data[31:16]};

    wire signed [16:0] lo_real_next;
    wire signed [16:0] lo_imag_next;
    wire signed [16:0] hi_real_next;
    wire signed [16:0] hi_imag_next;
    wire        [15:0] lo_real_fraction_unused;
    wire        [15:0] lo_imag_fraction_unused;
    wire        [15:0] hi_real_fraction_unused;
    wire        [15:0] hi_imag_fraction_unused;

    assign {lo_real_next, lo_real_fraction_unused} = lo_old_weight * old_real + lo_new_weight * new_real + 33'sd32768;
    assign {lo_imag_next, lo_imag_fraction_unused} = lo_old_weight * old_imag + lo_new_weight * new_imag + 33'sd32768;
    assign {hi_real_next, hi_real_fraction_unused} = hi_old_weight * old_real + hi_new_weight * new_real + 33'sd32768;
    assign {hi_imag_next, hi_imag_fraction_unused} = hi_old_weight * old_imag + hi_new_weight * new_imag + 33'sd32768;

    reg        sum_valid;
    reg        sum_real;
    reg [19:0] sum_index;
    reg [16:0] lo_real_shifted;
    reg [16:0] lo_imag_shifted;
    reg [16:0] hi_real_shifted;
    reg [16:0] hi_imag_shifted;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= fold_stage_valid;
        end
    end

    always @(posedge clk) begin
        if (fold_stage_valid) begin
            sum_real <= fold_stage_old & ~fold_stage_flush;
            sum_index <= fold_stage_index;
            lo_real_shifted <= lo_real_next;
            lo_imag_shifted <= lo_imag_next;
            hi_real_shifted <= hi_real_next;
            hi_imag_shifted <= hi_imag_next;
        end
    end

    // Saturate and route to the engines
    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15]) begin
                saturate = value[15:0];
            end else if (value[16]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    wire [31:0] lo_folded = {saturate(lo_imag_shifted), saturate(lo_real_shifted)};
    wire [31:0] hi_folded = {saturate(hi_imag_shifted), saturate(hi_real_shifted)};
    wire        a_in_high = sum_index[8];

    // Frame of each engine
    wire [10:0] segment = sum_index[19:9];
    wire [10:0] frame_pair_a = segment - 11'd1;
    wire [10:0] frame_pair_b = segment + {10'd0, sum_index[8]} - 11'd2;

    reg [10:0] fold_frame_pair_a;
    reg [10:0] fold_frame_pair_b;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            fold_valid_a <= 1'b0;
            fold_valid_b <= 1'b0;
        end else begin
            fold_valid_a <= sum_valid;
            fold_valid_b <= sum_valid;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            fold_data_a <= a_in_high ? hi_folded : lo_folded;
            fold_index_a <= sum_index[8:0];
            fold_real_a <= sum_real;
            fold_frame_pair_a <= frame_pair_a;
            fold_data_b <= a_in_high ? lo_folded : hi_folded;
            fold_index_b <= {~sum_index[8], sum_index[7:0]};
            fold_real_b <= sum_real;
            fold_frame_pair_b <= frame_pair_b;
        end
    end

    // Engine A takes the even frames and engine B the odd ones
    assign fold_frame_a = {fold_frame_pair_a, 1'b0};
    assign fold_frame_b = {fold_frame_pair_b, 1'b1};

    // Busy while any stage holds an entry
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            window_busy <= 1'b0;
        end else begin
            window_busy <= resampled_valid | entry_valid | delay_valid | fold_stage_valid | sum_valid;
        end
    end

endmodule
