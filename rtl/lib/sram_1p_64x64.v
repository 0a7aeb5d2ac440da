// Single-port 64x64 SRAM wrapper

module sram_1p_64x64 (
    input  wire              clk,
    input  wire              enable,
    input  wire              write,
    input  wire [5:0] address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_dout;
    reg         read_pending;

    // Capture DOUT in the cycle after a read, at the macro's pins
    always @(posedge clk) begin
        read_pending <= enable & ~write;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_dout;
        end
    end

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({6{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

endmodule
