// Vectoring CORDIC, two iterations a cycle

module tracking_cordic (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        valid_in,
    input  wire [17:0] x_in,
    input  wire [17:0] y_in,
    input  wire        half_turn_in,
    output wire        valid_out,
    output wire [19:0] angle_out,
    output wire        busy
);

    localparam STAGES = 8;

    // Arc tangents of 2^-i in 2^-20 turn, iteration 0 in the low bits
    localparam [319:0] ARC_TANGENTS = {
        20'd5,     20'd10,    20'd20,    20'd41,
        20'd81,    20'd163,   20'd326,   20'd652,
        20'd1304,  20'd2607,  20'd5213,  20'd10417,
        20'd20753, 20'd40884, 20'd77376, 20'd131072
    };

    wire signed [17:0] x_chain [0:STAGES-1];
    wire signed [17:0] y_chain [0:STAGES-1];
    wire        [19:0] z_chain [0:STAGES];
    wire               valid_chain [0:STAGES];
    wire [STAGES-1:0]  stage_valid;

    assign x_chain[0] = x_in;
    assign y_chain[0] = y_in;
    assign z_chain[0] = {half_turn_in, 19'd0};
    assign valid_chain[0] = valid_in;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            localparam SHIFT_EVEN = 2 * stage;
            localparam SHIFT_ODD = 2 * stage + 1;
            localparam [19:0] ANGLE_EVEN = ARC_TANGENTS[20*SHIFT_EVEN +: 20];
            localparam [19:0] ANGLE_ODD = ARC_TANGENTS[20*SHIFT_ODD +: 20];

            wire               y_negative;
            wire signed [17:0] y_mid;
            wire               y_mid_negative;
            wire        [19:0] z_mid;
            wire        [19:0] z_next;
            reg         [19:0] z_stage;
            reg                valid_stage;

            // Rotate the even iteration
            assign y_negative = y_chain[stage] < 18'sd0;
            assign y_mid = y_negative ? y_chain[stage] + (x_chain[stage] >>> SHIFT_EVEN)
                                      : y_chain[stage] - (x_chain[stage] >>> SHIFT_EVEN);
            assign z_mid = y_negative ? z_chain[stage] - ANGLE_EVEN : z_chain[stage] + ANGLE_EVEN;

            // Rotate the odd iteration
            assign y_mid_negative = y_mid < 18'sd0;
            assign z_next = y_mid_negative ? z_mid - ANGLE_ODD : z_mid + ANGLE_ODD;

            always @(posedge clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    valid_stage <= 1'b0;
                end else begin
                    valid_stage <= valid_chain[stage];
                end
            end

            always @(posedge clk) begin
                if (valid_chain[stage]) begin
                    z_stage <= z_next;
                end
            end

            assign z_chain[stage+1] = z_stage;
            assign valid_chain[stage+1] = valid_stage;
            assign stage_valid[stage] = valid_stage;

            if (stage < STAGES - 1) begin : g_vector
                wire signed [17:0] x_mid;
                reg  signed [17:0] x_stage;
                reg  signed [17:0] y_stage;

                assign x_mid = y_negative ? x_chain[stage] - (y_chain[stage] >>> SHIFT_EVEN)
                                          : x_chain[stage] + (y_chain[stage] >>> SHIFT_EVEN);

                always @(posedge clk) begin
                    if (valid_chain[stage]) begin
                        x_stage <= y_mid_negative ? x_mid - (y_mid >>> SHIFT_ODD) : x_mid + (y_mid >>> SHIFT_ODD);
                        y_stage <= y_mid_negative ? y_mid + (x_mid >>> SHIFT_ODD) : y_mid - (x_mid >>> SHIFT_ODD);
                    end
                end

                assign x_chain[stage+1] = x_stage;
                assign y_chain[stage+1] = y_stage;
            end
        end
    endgenerate

    assign valid_out = valid_chain[STAGES];
    assign angle_out = z_chain[STAGES];
    assign busy = |stage_valid;

endmodule
