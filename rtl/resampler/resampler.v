// Cubic Farrow resampler

module resampler (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        strobe,
    input  wire        flush,
    input  wire        first,
    input  wire [11:0] mu,
    input  wire [63:0] taps,
    output reg         resampled_valid,
    output reg         resampled_first,
    output reg         resampled_flush,
    output reg  [15:0] resampled
);

    // Control pipeline
    reg [4:0] strobe_stage;
    reg [4:0] flush_stage;
    reg [4:0] first_stage;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            strobe_stage <= 5'd0;
            flush_stage <= 5'd0;
            first_stage <= 5'd0;
        end else begin
            strobe_stage <= {strobe_stage[3:0], strobe};
            flush_stage <= {flush_stage[3:0], flush};
            first_stage <= {first_stage[3:0], first & strobe};
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            resampled_valid <= 1'b0;
            resampled_first <= 1'b0;
            resampled_flush <= 1'b0;
        end else begin
            resampled_valid <= strobe_stage[4] | flush_stage[4];
            resampled_first <= first_stage[4];
            resampled_flush <= flush_stage[4];
        end
    end

    // Split taps, widened to the coefficient width
    wire signed [19:0] sample_next = {{4{taps[15]}}, taps[15:0]};
    wire signed [19:0] sample_0 = {{4{taps[31]}}, taps[31:16]};
    wire signed [19:0] sample_1 = {{4{taps[47]}}, taps[47:32]};
    wire signed [19:0] sample_2 = {{4{taps[63]}}, taps[63:48]};

    // Farrow coefficients
    wire signed [19:0] k3 = (sample_2 - sample_next) + 20'sd3 * (sample_0 - sample_1);
    wire signed [19:0] k2 = 20'sd3 * (sample_next + sample_1) - 20'sd6 * sample_0;
    wire signed [19:0] k1 = (20'sd6 * sample_1 - sample_2) - (20'sd2 * sample_next + 20'sd3 * sample_0);

    reg signed [19:0] k3_1;
    reg signed [19:0] k2_1;
    reg signed [19:0] k1_1;
    reg signed [15:0] center_1;
    reg        [11:0] fraction_1;

    always @(posedge clk) begin
        if (strobe) begin
            k3_1 <= k3;
            k2_1 <= k2;
            k1_1 <= k1;
            center_1 <= taps[31:16];
            fraction_1 <= mu;
        end
    end

    // H2 = K2 + (K3 t >> 12), with K2 moved into the product sum
    wire signed [12:0] fraction_1_signed = {1'b0, fraction_1};
    wire signed [32:0] k2_scaled = {k2_1[19], k2_1, 12'd0};
    wire signed [20:0] h2;
    wire        [11:0] h2_fraction_unused;

    assign {h2, h2_fraction_unused} = k2_scaled + k3_1 * fraction_1_signed;

    reg signed [20:0] h2_2;
    reg signed [19:0] k1_2;
    reg signed [15:0] center_2;
    reg        [11:0] fraction_2;

    always @(posedge clk) begin
        if (strobe_stage[0]) begin
            h2_2 <= h2;
            k1_2 <= k1_1;
            center_2 <= center_1;
            fraction_2 <= fraction_1;
        end
    end

    // H1 = K1 + (H2 t >> 12)
    wire signed [12:0] fraction_2_signed = {1'b0, fraction_2};
    wire signed [33:0] k1_scaled = {{2{k1_2[19]}}, k1_2, 12'd0};
    wire signed [21:0] h1;
    wire        [11:0] h1_fraction_unused;

    assign {h1, h1_fraction_unused} = k1_scaled + h2_2 * fraction_2_signed;

    reg signed [21:0] h1_3;
    reg signed [15:0] center_3;
    reg        [11:0] fraction_3;

    always @(posedge clk) begin
        if (strobe_stage[1]) begin
            h1_3 <= h1;
            center_3 <= center_2;
            fraction_3 <= fraction_2;
        end
    end

    // H0 = H1 t >> 12
    wire signed [12:0] fraction_3_signed = {1'b0, fraction_3};
    wire signed [21:0] h0;
    wire        [11:0] h0_fraction_unused;

    assign {h0, h0_fraction_unused} = h1_3 * fraction_3_signed;

    reg signed [21:0] h0_4;
    reg signed [15:0] center_4;

    always @(posedge clk) begin
        if (strobe_stage[2]) begin
            h0_4 <= h0;
            center_4 <= center_3;
        end
    end

    // Divide by six and add the centre sample in one product sum
    wire signed [36:0] center_scaled = {{5{center_4[15]}}, center_4, 16'd0};
    wire signed [20:0] scaled;
    wire        [15:0] scaled_fraction_unused;

    assign {scaled, scaled_fraction_unused} = center_scaled + h0_4 * 37'sd10923 + 37'sd32768;

    reg signed [20:0] scaled_5;

    always @(posedge clk) begin
        if (strobe_stage[3]) begin
            scaled_5 <= scaled;
        end
    end

    // Saturate, flush entries give zero
    wire overflow_high = ~scaled_5[20] & (scaled_5[19:15] != 5'b00000);
    wire overflow_low = scaled_5[20] & (scaled_5[19:15] != 5'b11111);

    reg [15:0] saturated;

    always @(*) begin
        if (overflow_high) begin
            saturated = 16'h7fff;
        end else if (overflow_low) begin
            saturated = 16'h8000;
        end else begin
            saturated = scaled_5[15:0];
        end
    end

    always @(posedge clk) begin
        if (strobe_stage[4] | flush_stage[4]) begin
            resampled <= flush_stage[4] ? 16'd0 : saturated;
        end
    end

endmodule
