// Clock gate cell stand-in for simulation

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enabled;

    // Latch the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enabled = GATE | SCE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
