// FFT twiddle multiplier for k = 0, 64, 128 and 192

module fft_twiddle_diagonal (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_tag,
    input  wire [1:0]  in_quadrant,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [8:0]  out_tag
);

    // At k = 64 and k = 192 both |c| and s are 23170, so
    // k = 64:  re = 23170 (dr + di), im = 23170 (di - dr)
    // k = 192: re = 23170 (di - dr), im = -23170 (dr + di)
    localparam signed [17:0] ROOT_HALF = 18'sd23170;

    wire signed [17:0] in_real = {{2{in_data[15]}}, in_data[15:0]};
    wire signed [17:0] in_imag = {{2{in_data[31]}}, in_data[31:16]};
    wire signed [17:0] data_sum = in_real + in_imag;
    wire signed [17:0] data_difference = in_imag - in_real;

    // Select the operands
    reg               lookup_valid;
    reg        [31:0] lookup_data;
    reg        [8:0]  lookup_tag;
    reg        [1:0]  lookup_quadrant;
    reg signed [17:0] lookup_first;
    reg signed [17:0] lookup_second;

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
            lookup_quadrant <= in_quadrant;
            lookup_first <= in_quadrant[1] ? data_difference : data_sum;
            lookup_second <= in_quadrant[1] ? -data_sum : data_difference;
        end
    end

    // Multiply, or take the exact result at k = 0 and k = 128
    wire signed [16:0] negated_real = -{lookup_data[15], lookup_data[15:0]};
    wire               lookup_exact = ~lookup_quadrant[0];

    reg               product_valid;
    reg        [8:0]  product_tag;
    reg               product_exact;
    reg        [31:0] product_bypass;
    reg signed [32:0] product_real;
    reg signed [32:0] product_imag;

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
            product_exact <= lookup_exact;
            product_bypass <= lookup_quadrant[1] ? {saturate({negated_real[16], negated_real}), lookup_data[31:16]} : lookup_data;
        end
    end

    always @(posedge clk) begin
        if (lookup_valid & ~lookup_exact) begin
            product_real <= lookup_first * ROOT_HALF;
            product_imag <= lookup_second * ROOT_HALF;
        end
    end

    // Round and saturate
    wire signed [32:0] sum_real = product_real + 33'sd16384;
    wire signed [32:0] sum_imag = product_imag + 33'sd16384;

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
            out_data <= product_exact ? product_bypass : {saturate(sum_imag[32:15]), saturate(sum_real[32:15])};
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
