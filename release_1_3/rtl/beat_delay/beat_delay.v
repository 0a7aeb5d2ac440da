// Beat delay

module beat_delay (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        test_enable,
    input  wire [13:0] adc_x,
    input  wire [13:0] adc_y,
    output wire [63:0] x_taps,
    output wire [63:0] y_taps
);

    // Sample n + 1 enters at edge k + 1 and sits in position 21 when the strobe of sample n leaves at edge k + 22.
    // Position 0 takes the ports on the unit's clock, as the port registers did before. Positions 1 to 20 stay in
    // place; 21, the line's head, and the taps after it shift.
    reg  [13:0] position_0_x;
    reg  [13:0] position_0_y;
    wire [27:0] position_21;

    always @(posedge clk) begin
        position_0_x <= adc_x;
        position_0_y <= adc_y;
    end

    gated_delay_line #(
        .WIDTH (28),
        .DEPTH (21)
    ) u_line (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_enable (test_enable),
        .shift       (1'b1),
        .in_data     ({position_0_y, position_0_x}),
        .out_data    (position_21)
    );

    // Taps 22 to 24
    reg [13:0] tap_x [22:24];
    reg [13:0] tap_y [22:24];

    always @(posedge clk) begin
        tap_x[22] <= position_21[13:0];
        tap_y[22] <= position_21[27:14];
        tap_x[23] <= tap_x[22];
        tap_y[23] <= tap_y[22];
        tap_x[24] <= tap_x[23];
        tap_y[24] <= tap_y[23];
    end

    // Scale the taps to internal samples
    assign x_taps = {tap_x[24], 2'b00, tap_x[23], 2'b00, tap_x[22], 2'b00, position_21[13:0], 2'b00};
    assign y_taps = {tap_y[24], 2'b00, tap_y[23], 2'b00, tap_y[22], 2'b00, position_21[27:14], 2'b00};

endmodule
