// FFT twiddle multiplier

module fft_twiddle (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_tag,
    input  wire [7:0]  in_index,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [8:0]  out_tag
);

    // Look up the twiddle
    wire [15:0] rom_cosine;
    wire [15:0] rom_sine;

    fft_twiddle_rom u_rom (
        .index  (in_index),
        .cosine (rom_cosine),
        .sine   (rom_sine)
    );

    // Form the operands of re = t - di (c - s) and im = t - dr (c + s), with t = c (dr + di),
    // which needs three multipliers
    wire signed [15:0] in_real = in_data[15:0];
    wire signed [15:0] in_imag = in_data[31:16];
    wire signed [15:0] rom_cosine_signed = rom_cosine;
    wire signed [15:0] rom_sine_signed = rom_sine;

    reg               lookup_valid;
    reg        [31:0] lookup_data;
    reg        [8:0]  lookup_tag;
    reg signed [15:0] lookup_cosine;
    reg signed [16:0] lookup_difference;
    reg signed [16:0] lookup_sum;
    reg signed [16:0] lookup_data_sum;
    reg               lookup_pass;
    reg               lookup_rotate;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            lookup_data <= in_data;
            lookup_tag <= in_tag;
            lookup_cosine <= rom_cosine_signed;
            lookup_difference <= rom_cosine_signed - rom_sine_signed;
            lookup_sum <= rom_cosine_signed + rom_sine_signed;
            lookup_data_sum <= in_real + in_imag;
            lookup_pass <= in_index == 8'd0;
            lookup_rotate <= in_index == 8'd128;
        end
    end

    // Multiply, or take the exact result at k = 0 and k = 128
    wire signed [15:0] data_real = lookup_data[15:0];
    wire signed [15:0] data_imag = lookup_data[31:16];
    wire signed [16:0] negated_real = -{data_real[15], data_real};

    reg               product_valid;
    reg        [8:0]  product_tag;
    reg               product_exact;
    reg        [31:0] product_bypass;
    reg signed [32:0] product_common;
    reg signed [32:0] product_imag_difference;
    reg signed [32:0] product_real_sum;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= lookup_valid;
        end
    end

    always @(posedge clk) begin
        if (lookup_valid) begin
            product_tag <= lookup_tag;
            product_exact <= lookup_pass | lookup_rotate;
            product_bypass <= lookup_rotate ? {saturate({negated_real[16], negated_real}), data_imag} : lookup_data;
        end
    end

    always @(posedge clk) begin
        if (lookup_valid & ~lookup_pass & ~lookup_rotate) begin
            product_common <= lookup_cosine * lookup_data_sum;
            product_imag_difference <= data_imag * lookup_difference;
            product_real_sum <= data_real * lookup_sum;
        end
    end

    // Round and saturate
    // The true sums fit 33 bits, so the differences may wrap on the way
    wire signed [32:0] sum_real = product_common - product_imag_difference + 33'sd16384;
    wire signed [32:0] sum_imag = product_common - product_real_sum + 33'sd16384;
    wire [15:0] rounded_real = saturate(sum_real[32:15]);
    wire [15:0] rounded_imag = saturate(sum_imag[32:15]);

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        if (product_valid) begin
            out_tag <= product_tag;
            out_data <= product_exact ? product_bypass : {rounded_imag, rounded_real};
        end
    end

    function [15:0] saturate;
        input [17:0] value;
        begin
            if (value[17:15] != {3{value[17]}}) begin
                saturate = {value[17], {15{~value[17]}}};
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

endmodule
