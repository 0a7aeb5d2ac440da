// FFT radix-2 butterfly

module fft_butterfly (
    input  wire [31:0] delayed,
    input  wire [31:0] sample,
    input  wire        second_half,
    output wire [31:0] stage_out,
    output wire [31:0] feedback
);

    wire signed [15:0] a_real = delayed[15:0];
    wire signed [15:0] a_imag = delayed[31:16];
    wire signed [15:0] b_real = sample[15:0];
    wire signed [15:0] b_imag = sample[31:16];

    // Add and subtract with round-half-up
    wire signed [17:0] a_real_wide = {{2{a_real[15]}}, a_real};
    wire signed [17:0] a_imag_wide = {{2{a_imag[15]}}, a_imag};
    wire signed [17:0] b_real_wide = {{2{b_real[15]}}, b_real};
    wire signed [17:0] b_imag_wide = {{2{b_imag[15]}}, b_imag};
    wire signed [16:0] sum_real = a_real_wide[16:0] + b_real_wide[16:0] + 17'sd1;
    wire signed [16:0] sum_imag = a_imag_wide[16:0] + b_imag_wide[16:0] + 17'sd1;
    wire signed [17:0] difference_real = a_real_wide - b_real_wide + 18'sd1;
    wire signed [17:0] difference_imag = a_imag_wide - b_imag_wide + 18'sd1;

    // Halve and saturate
    wire [15:0] top_real = sum_real[16:1];
    wire [15:0] top_imag = sum_imag[16:1];
    wire [15:0] bottom_real = saturate(difference_real[17:1]);
    wire [15:0] bottom_imag = saturate(difference_imag[17:1]);

    assign stage_out = second_half ? {top_imag, top_real} : delayed;
    assign feedback = second_half ? {bottom_imag, bottom_real} : sample;

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate = {value[16], {15{~value[16]}}};
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

endmodule
