// Fractional delay divider

module timing_divider (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        strobe_in,
    input  wire        first_in,
    input  wire        flush_in,
    input  wire [31:0] remainder_in,
    input  wire [31:0] divisor_in,
    output wire        strobe_out,
    output wire        first_out,
    output wire        flush_out,
    output wire [11:0] quotient_out,
    output wire        busy
);

    localparam STAGES = 6;

    wire [31:0]       remainder_chain [0:STAGES-1];
    wire [31:0]       divisor_chain [0:STAGES-1];
    wire              strobe_chain [0:STAGES];
    wire              first_chain [0:STAGES];
    wire              flush_chain [0:STAGES];
    wire [STAGES-1:0] stage_busy;

    assign remainder_chain[0] = remainder_in;
    assign divisor_chain[0] = divisor_in;
    assign strobe_chain[0] = strobe_in;
    assign first_chain[0] = first_in;
    assign flush_chain[0] = flush_in;

    // Divide two quotient bits a stage
    // The accumulator is always below the increment at a strobe, which keeps every remainder below the divisor.
    // 32 bits then hold it, and the quotient never reaches the saturation at 4095.
    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            wire [31:0] remainder = remainder_chain[stage];
            wire [31:0] divisor = divisor_chain[stage];
            wire [32:0] trial_high = {remainder, 1'b0} - {1'b0, divisor};
            wire        bit_high = ~trial_high[32];
            wire [31:0] remainder_mid = bit_high ? trial_high[31:0] : {remainder[30:0], 1'b0};
            wire [32:0] trial_low = {remainder_mid, 1'b0} - {1'b0, divisor};
            wire        bit_low = (trial_low < 33'h1_0000_0000);
            reg  [2*stage+1:0] quotient;
            reg                strobe_stage;
            reg                first_stage;
            reg                flush_stage;

            always @(posedge clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    strobe_stage <= 1'b0;
                    first_stage <= 1'b0;
                    flush_stage <= 1'b0;
                end else begin
                    strobe_stage <= strobe_chain[stage];
                    first_stage <= first_chain[stage];
                    flush_stage <= flush_chain[stage];
                end
            end

            // Shift in the two new quotient bits
            if (stage == 0) begin : g_head
                always @(posedge clk) begin
                    if (strobe_chain[stage]) begin
                        quotient <= {bit_high, bit_low};
                    end
                end
            end else begin : g_body
                always @(posedge clk) begin
                    if (strobe_chain[stage]) begin
                        quotient <= {g_stage[stage-1].quotient, bit_high, bit_low};
                    end
                end
            end

            // Pass the remainder on, except after the last stage
            if (stage < STAGES - 1) begin : g_carry
                reg [31:0] remainder_next;
                reg [31:0] divisor_next;

                always @(posedge clk) begin
                    if (strobe_chain[stage]) begin
                        remainder_next <= bit_low ? trial_low[31:0] : {remainder_mid[30:0], 1'b0};
                        divisor_next <= divisor;
                    end
                end

                assign remainder_chain[stage+1] = remainder_next;
                assign divisor_chain[stage+1] = divisor_next;
            end

            assign strobe_chain[stage+1] = strobe_stage;
            assign first_chain[stage+1] = first_stage;
            assign flush_chain[stage+1] = flush_stage;
            assign stage_busy[stage] = strobe_stage | flush_stage;
        end
    endgenerate

    assign strobe_out = strobe_chain[STAGES];
    assign first_out = first_chain[STAGES];
    assign flush_out = flush_chain[STAGES];
    assign quotient_out = g_stage[STAGES-1].quotient;
    assign busy = |stage_busy;

endmodule
