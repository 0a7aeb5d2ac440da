// Beat delay

module beat_delay (
    input  wire        clk,
    input  wire [13:0] adc_x,
    input  wire [13:0] adc_y,
    output wire [63:0] x_taps,
    output wire [63:0] y_taps
);

    // Sample n + 1 enters at edge k + 1 and sits in register 21 when the strobe of sample n leaves at edge k + 22
    localparam DEPTH = 25;

    reg [13:0] delay_x [0:DEPTH-1];
    reg [13:0] delay_y [0:DEPTH-1];

    integer position;

    // Shift the delay line
    always @(posedge clk) begin
        delay_x[0] <= adc_x;
        delay_y[0] <= adc_y;
        for (position = 1; position < DEPTH; position = position + 1) begin
            delay_x[position] <= delay_x[position-1];
            delay_y[position] <= delay_y[position-1];
        end
    end

    // Scale the taps to internal samples
    assign x_taps = {delay_x[24], 2'b00, delay_x[23], 2'b00, delay_x[22], 2'b00, delay_x[21], 2'b00};
    assign y_taps = {delay_y[24], 2'b00, delay_y[23], 2'b00, delay_y[22], 2'b00, delay_y[21], 2'b00};

endmodule
