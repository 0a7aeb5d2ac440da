// Two-port 512x32 SRAM wrapper, port A writes and port B reads

module sram_2p_512x32 (
    input  wire              clk,
    input  wire              write,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire              read,
    input  wire [8:0]  read_address,
    output reg  [31:0] read_data
);

    wire [31:0] macro_dout;
    reg         read_pending;

    // Capture DOUT in the cycle after a read, at the macro's pins
    always @(posedge clk) begin
        read_pending <= read;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_dout;
        end
    end

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write),
        .A_WEN       (write),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (read),
        .B_WEN       (1'b0),
        .B_REN       (read),
        .B_ADDR      (read_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({9{1'b0}}),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

endmodule
