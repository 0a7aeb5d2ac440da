// FFT stages 4 to 9

module fft_flop_stages (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_tag,
    output wire        out_valid,
    output wire [31:0] out_data,
    output wire [8:0]  out_tag
);

    // Chain the stages, g = 0 being stage 4
    wire        link_valid [0:6];
    wire [31:0] link_data  [0:6];
    wire [8:0]  link_tag   [0:6];

    assign link_valid[0] = in_valid;
    assign link_data[0] = in_data;
    assign link_tag[0] = in_tag;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : stage
            localparam DEPTH = 32 >> g;
            localparam HALF_BIT = 5 - g;

            // Delay the feedback
            wire [31:0] delayed;
            wire [31:0] stage_out;
            wire [31:0] feedback;

            fft_butterfly u_butterfly (
                .delayed     (delayed),
                .sample      (link_data[g]),
                .second_half (link_tag[g][HALF_BIT]),
                .stage_out   (stage_out),
                .feedback    (feedback)
            );

            if (DEPTH > 2) begin : in_place
                // Stages 4 to 7 keep the line in place and clock one word a strobe
                gated_delay_line #(
                    .WIDTH (32),
                    .DEPTH (DEPTH)
                ) u_line (
                    .clk         (clk),
                    .reset_n     (core_reset_n),
                    .test_enable (test_enable),
                    .shift       (link_valid[g]),
                    .in_data     (feedback),
                    .out_data    (delayed)
                );
            end else if (DEPTH == 2) begin : shift
                reg [63:0] line;

                always @(posedge clk) begin
                    if (link_valid[g]) begin
                        line <= {line[31:0], feedback};
                    end
                end

                assign delayed = line[63:32];
            end else begin : hold
                reg [31:0] line;

                always @(posedge clk) begin
                    if (link_valid[g]) begin
                        line <= feedback;
                    end
                end

                assign delayed = line;
            end

            // Register the stage output
            reg        butterfly_valid;
            reg [31:0] butterfly_data;
            reg [8:0]  butterfly_tag;

            always @(posedge clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    butterfly_valid <= 1'b0;
                end else begin
                    butterfly_valid <= link_valid[g];
                end
            end

            always @(posedge clk) begin
                if (link_valid[g]) begin
                    butterfly_data <= stage_out;
                    butterfly_tag <= link_tag[g];
                end
            end

            // Multiply by the twiddles of stages 4 to 6
            if (g < 3) begin : multiply
                wire [7:0] index = ~butterfly_tag[HALF_BIT] ? {butterfly_tag[HALF_BIT-1:0], {(3 + g){1'b0}}} : 8'd0;

                fft_twiddle u_twiddle (
                    .clk          (clk),
                    .core_reset_n (core_reset_n),
                    .in_valid     (butterfly_valid),
                    .in_data      (butterfly_data),
                    .in_tag       (butterfly_tag),
                    .in_index     (index),
                    .out_valid    (link_valid[g + 1]),
                    .out_data     (link_data[g + 1]),
                    .out_tag      (link_tag[g + 1])
                );
            end else if (g == 3) begin : diagonal
                // Stage 7 needs only the eighth roots of unity
                wire [1:0] quadrant = ~butterfly_tag[2] ? butterfly_tag[1:0] : 2'd0;

                fft_twiddle_diagonal u_twiddle (
                    .clk          (clk),
                    .core_reset_n (core_reset_n),
                    .in_valid     (butterfly_valid),
                    .in_data      (butterfly_data),
                    .in_tag       (butterfly_tag),
                    .in_quadrant  (quadrant),
                    .out_valid    (link_valid[g + 1]),
                    .out_data     (link_data[g + 1]),
                    .out_tag      (link_tag[g + 1])
                );
            end else if (g == 4) begin : rotate
                // Stage 8 multiplies only by 1 or -j
                reg        rotate_valid;
                reg [31:0] rotate_data;
                reg [8:0]  rotate_tag;
                wire       minus_j = ~butterfly_tag[1] & butterfly_tag[0];
                wire signed [16:0] negated_real = -{butterfly_data[15], butterfly_data[15:0]};
                wire [15:0] saturated_real = (negated_real[16] != negated_real[15]) ? 16'h7fff : negated_real[15:0];

                always @(posedge clk or negedge core_reset_n) begin
                    if (!core_reset_n) begin
                        rotate_valid <= 1'b0;
                    end else begin
                        rotate_valid <= butterfly_valid;
                    end
                end

                always @(posedge clk) begin
                    if (butterfly_valid) begin
                        rotate_data <= minus_j ? {saturated_real, butterfly_data[31:16]} : butterfly_data;
                        rotate_tag <= butterfly_tag;
                    end
                end

                assign link_valid[g + 1] = rotate_valid;
                assign link_data[g + 1] = rotate_data;
                assign link_tag[g + 1] = rotate_tag;
            end else begin : last
                assign link_valid[g + 1] = butterfly_valid;
                assign link_data[g + 1] = butterfly_data;
                assign link_tag[g + 1] = butterfly_tag;
            end
        end
    endgenerate

    assign out_valid = link_valid[6];
    assign out_data = link_data[6];
    assign out_tag = link_tag[6];

endmodule
