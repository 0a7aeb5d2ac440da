// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    reg [1:0] stage;

    // Sample the pin in both directions, so that assertion also lands on a clock edge
    always @(posedge clk) begin
        stage <= {stage[0], reset_n_in};
    end

    // Hand the reset to the tester in scan mode
    assign reset_n_out = scan_mode ? reset_n_in : stage[1];

endmodule
