// Spectrum separation of one bin

module readout_separate (
    input  wire [31:0] bin_low,
    input  wire [31:0] bin_high,
    output wire [63:0] beat
);

    wire signed [17:0] a;
    wire signed [17:0] b;
    wire signed [17:0] c;
    wire signed [17:0] d;
    wire signed [17:0] x_re_half;
    wire signed [17:0] x_im_half;
    wire signed [17:0] y_re_half;
    wire signed [17:0] y_im_half;

    // Split Z[k] = a + jb and Z[512 - k] = c + jd
    assign a = {{2{bin_low[15]}}, bin_low[15:0]};
    assign b = {{2{bin_low[31]}}, bin_low[31:16]};
    assign c = {{2{bin_high[15]}}, bin_high[15:0]};
    assign d = {{2{bin_high[31]}}, bin_high[31:16]};

    // Form the halved sums with round-half-up
    assign x_re_half = (a + c + 18'sd1) >>> 1;
    assign x_im_half = (b - d + 18'sd1) >>> 1;
    assign y_re_half = (b + d + 18'sd1) >>> 1;
    assign y_im_half = (c - a + 18'sd1) >>> 1;

    // Saturate to 16 bits
    assign beat[15:0] = saturate(x_re_half);
    assign beat[31:16] = saturate(x_im_half);
    assign beat[47:32] = saturate(y_re_half);
    assign beat[63:48] = saturate(y_im_half);

    function [15:0] saturate;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767) begin
                saturate = 16'h7FFF;
            end else if (value < -18'sd32768) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

endmodule
