// Tracking unit

module tracking (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire [13:0] adc_i,
    input  wire [13:0] adc_q,
    input  wire        start_now,
    input  wire        track_start,
    input  wire        track_sync,
    input  wire        track_active,
    input  wire [15:0] cfg_offset_i,
    input  wire [15:0] cfg_offset_q,
    input  wire [15:0] snap_offset_i,
    input  wire [15:0] snap_offset_q,
    input  wire [15:0] snap_gain_i,
    input  wire [15:0] snap_gain_q,
    input  wire [7:0]  snap_loop,
    input  wire [31:0] snap_init_inc,
    output reg  [35:0] increment,
    output reg         increment_sync,
    output reg         increment_active,
    output reg         tracking_busy
);

    // Capture the ports
    reg [13:0] sample_i;
    reg [13:0] sample_q;

    always @(posedge clk) begin
        sample_i <= adc_i;
        sample_q <= adc_q;
    end

    // Remove the offset
    // Sample a takes the live register values, because its offset is formed before the snapshot loads.
    wire signed [16:0] offset_i_used = start_now ? {cfg_offset_i[15], cfg_offset_i} : {snap_offset_i[15], snap_offset_i};
    wire signed [16:0] offset_q_used = start_now ? {cfg_offset_q[15], cfg_offset_q} : {snap_offset_q[15], snap_offset_q};
    wire signed [16:0] centred_i = {sample_i[13], sample_i, 2'b00} - offset_i_used;
    wire signed [16:0] centred_q = {sample_q[13], sample_q, 2'b00} - offset_q_used;
    wire               offset_enable = start_now | track_active;
    reg  signed [15:0] offset_i;
    reg  signed [15:0] offset_q;

    always @(posedge clk) begin
        if (offset_enable) begin
            if (centred_i[16] != centred_i[15]) begin
                offset_i <= {centred_i[16], {15{~centred_i[16]}}};
            end else begin
                offset_i <= centred_i[15:0];
            end
            if (centred_q[16] != centred_q[15]) begin
                offset_q <= {centred_q[16], {15{~centred_q[16]}}};
            end else begin
                offset_q <= centred_q[15:0];
            end
        end
    end

    // Apply the gain
    wire signed [32:0] offset_i_wide = {{17{offset_i[15]}}, offset_i};
    wire signed [32:0] offset_q_wide = {{17{offset_q[15]}}, offset_q};
    wire signed [32:0] gain_i_wide = {17'd0, snap_gain_i};
    wire signed [32:0] gain_q_wide = {17'd0, snap_gain_q};
    reg  signed [32:0] product_i;
    reg  signed [32:0] product_q;
    reg                active_gain;
    reg                start_gain;
    reg                sync_gain;

    always @(posedge clk) begin
        if (track_active) begin
            product_i <= offset_i_wide * gain_i_wide;
            product_q <= offset_q_wide * gain_q_wide;
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_gain <= 1'b0;
            start_gain <= 1'b0;
            sync_gain <= 1'b0;
        end else begin
            active_gain <= track_active;
            start_gain <= track_start;
            sync_gain <= track_sync;
        end
    end

    // Round and pre-rotate
    wire signed [18:0] rounded_i;
    wire signed [18:0] rounded_q;
    wire        [13:0] unused_fraction_i;
    wire        [13:0] unused_fraction_q;

    assign {rounded_i, unused_fraction_i} = product_i + 33'sd8192;
    assign {rounded_q, unused_fraction_q} = product_q + 33'sd8192;

    wire               overflow_i = (rounded_i[18:15] != {4{rounded_i[18]}});
    wire               overflow_q = (rounded_q[18:15] != {4{rounded_q[18]}});
    wire signed [15:0] corrected_i = overflow_i ? {rounded_i[18], {15{~rounded_i[18]}}} : rounded_i[15:0];
    wire signed [15:0] corrected_q = overflow_q ? {rounded_q[18], {15{~rounded_q[18]}}} : rounded_q[15:0];
    wire signed [17:0] corrected_i_wide = {{2{corrected_i[15]}}, corrected_i};
    wire signed [17:0] corrected_q_wide = {{2{corrected_q[15]}}, corrected_q};
    reg  signed [17:0] rotated_x;
    reg  signed [17:0] rotated_y;
    reg                half_turn;
    reg                active_rotate;
    reg                start_rotate;
    reg                sync_rotate;

    always @(posedge clk) begin
        if (active_gain) begin
            if (corrected_i[15]) begin
                rotated_x <= -corrected_i_wide;
                rotated_y <= -corrected_q_wide;
            end else begin
                rotated_x <= corrected_i_wide;
                rotated_y <= corrected_q_wide;
            end
            half_turn <= corrected_i[15];
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_rotate <= 1'b0;
            start_rotate <= 1'b0;
            sync_rotate <= 1'b0;
        end else begin
            active_rotate <= active_gain;
            start_rotate <= start_gain;
            sync_rotate <= sync_gain;
        end
    end

    // Take the phase
    wire        active_cordic;
    wire [19:0] angle;
    wire        cordic_busy;
    reg  [7:0]  start_cordic;
    reg  [7:0]  sync_cordic;

    tracking_cordic u_cordic (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .valid_in     (active_rotate),
        .x_in         (rotated_x),
        .y_in         (rotated_y),
        .half_turn_in (half_turn),
        .valid_out    (active_cordic),
        .angle_out    (angle),
        .busy         (cordic_busy)
    );

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            start_cordic <= 8'd0;
            sync_cordic <= 8'd0;
        end else begin
            start_cordic <= {start_cordic[6:0], start_rotate};
            sync_cordic <= {sync_cordic[6:0], sync_rotate};
        end
    end

    // Difference the phases
    wire [15:0] phase;
    wire [3:0]  unused_phase_fraction;
    reg  [15:0] phase_previous;
    reg  [15:0] phase_step;
    reg         active_phase;
    reg         start_phase;
    reg         sync_phase;

    assign {phase, unused_phase_fraction} = angle + 20'd8;

    always @(posedge clk) begin
        if (active_cordic) begin
            phase_previous <= phase;
            phase_step <= phase - phase_previous;
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_phase <= 1'b0;
            start_phase <= 1'b0;
            sync_phase <= 1'b0;
        end else begin
            active_phase <= active_cordic;
            start_phase <= start_cordic[7];
            sync_phase <= sync_cordic[7];
        end
    end

    // Update the loop state
    wire        [3:0]  gain_proportional = snap_loop[3:0];
    wire        [3:0]  gain_integral = snap_loop[7:4];
    wire signed [35:0] phase_drive = {{4{phase_step[15]}}, phase_step, 16'd0};
    reg  signed [35:0] loop_error;
    reg  signed [35:0] loop_integrator;
    wire signed [35:0] proportional = loop_error >>> gain_proportional;
    wire signed [35:0] integral = loop_error >>> gain_integral;
    reg                active_state;
    reg                sync_state;

    always @(posedge clk) begin
        if (active_phase) begin
            if (start_phase) begin
                loop_error <= 36'sd0;
                loop_integrator <= {4'd0, snap_init_inc};
            end else begin
                loop_error <= loop_error + phase_drive - loop_integrator - proportional;
                loop_integrator <= loop_integrator + integral;
            end
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_state <= 1'b0;
            sync_state <= 1'b0;
        end else begin
            active_state <= active_phase;
            sync_state <= sync_phase;
        end
    end

    // Form the increment
    always @(posedge clk) begin
        if (active_state) begin
            increment <= loop_integrator + proportional;
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            increment_active <= 1'b0;
            increment_sync <= 1'b0;
        end else begin
            increment_active <= active_state;
            increment_sync <= sync_state;
        end
    end

    // Track pipeline occupancy
    wire pipeline_active = track_active | active_gain | active_rotate | cordic_busy | active_phase | active_state;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            tracking_busy <= 1'b0;
        end else begin
            tracking_busy <= pipeline_active | increment_active;
        end
    end

endmodule
