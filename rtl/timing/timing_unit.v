// Timing unit

module timing_unit (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire [35:0] increment,
    input  wire        increment_sync,
    input  wire        increment_active,
    input  wire        tracking_busy,
    input  wire [31:0] snap_step,
    output wire        strobe,
    output wire        flush,
    output wire        first,
    output wire [11:0] mu,
    output reg         clamp_high,
    output reg         clamp_low,
    output reg         front_busy
);

    // The first flush entry leaves with the end of the sweep, and 511 follow it
    localparam [8:0] FLUSH_FOLLOWING = 9'd511;

    // Clamp the increment
    wire        increment_negative = increment[35];
    wire        increment_high = ~increment[35] & (increment[34:0] >= {3'd0, snap_step});
    wire [31:0] step_less_one = snap_step - 32'd1;
    reg  [31:0] clamped_increment;
    reg         active_clamp;
    reg         sync_clamp;
    reg         high_clamp;
    reg         low_clamp;

    always @(posedge clk) begin
        if (increment_active) begin
            if (increment_negative) begin
                clamped_increment <= 32'd0;
            end else if (increment_high) begin
                clamped_increment <= step_less_one;
            end else begin
                clamped_increment <= increment[31:0];
            end
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_clamp <= 1'b0;
            sync_clamp <= 1'b0;
            high_clamp <= 1'b0;
            low_clamp <= 1'b0;
        end else begin
            active_clamp <= increment_active;
            sync_clamp <= increment_sync;
            high_clamp <= increment_active & increment_high;
            low_clamp <= increment_active & increment_negative;
        end
    end

    // Form both sums
    // The two sums of the one-cycle loop are formed in parallel and the sign of the second picks the next state.
    // The loop then holds one carry-save level and one 33-bit prefix adder.
    reg  [31:0] accumulator;
    wire [32:0] operand_step = {1'b1, ~snap_step};
    wire [32:0] operand_accumulator = {1'b0, accumulator};
    wire [32:0] operand_increment = {1'b0, clamped_increment};
    wire [32:0] save_sum = operand_accumulator ^ operand_increment ^ operand_step;
    wire [31:0] save_carry = (accumulator & clamped_increment) | (accumulator & ~snap_step) | (clamped_increment & ~snap_step);
    wire [31:0] sum_direct;
    wire        unused_sum_carry;
    wire [32:0] sum_less_step;

    timing_prefix_adder u_sum_direct (
        .a   (operand_accumulator),
        .b   (operand_increment),
        .sum ({unused_sum_carry, sum_direct})
    );

    // Take the +1 of the two's complement of the step as the carry into bit 0
    timing_prefix_adder u_sum_less_step (
        .a   (save_sum),
        .b   ({save_carry, 1'b1}),
        .sum (sum_less_step)
    );

    wire crossing = ~sum_less_step[32];

    // Advance the accumulator
    wire sweep_sync = active_clamp & sync_clamp;
    reg  running;
    wire counting = running & active_clamp;
    wire sweep_end = running & ~active_clamp;
    reg  first_pending;
    reg  strobe_accumulator;
    reg  first_accumulator;
    reg  flush_accumulator;
    reg  [8:0] flush_remaining;
    reg  [31:0] divisor;

    always @(posedge clk) begin
        if (sweep_sync) begin
            accumulator <= 32'd0;
        end else if (counting) begin
            accumulator <= crossing ? sum_less_step[31:0] : sum_direct;
        end
    end

    always @(posedge clk) begin
        if (counting & crossing) begin
            divisor <= clamped_increment;
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            running <= 1'b0;
            first_pending <= 1'b0;
            strobe_accumulator <= 1'b0;
            first_accumulator <= 1'b0;
        end else begin
            if (sweep_sync) begin
                running <= 1'b1;
            end else if (sweep_end) begin
                running <= 1'b0;
            end

            if (sweep_sync) begin
                first_pending <= 1'b1;
            end else if (counting & crossing) begin
                first_pending <= 1'b0;
            end

            strobe_accumulator <= counting & crossing;
            first_accumulator <= counting & crossing & first_pending;
        end
    end

    // Count the flush entries
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            flush_accumulator <= 1'b0;
            flush_remaining <= 9'd0;
        end else begin
            if (sweep_end) begin
                flush_accumulator <= 1'b1;
                flush_remaining <= FLUSH_FOLLOWING;
            end else if (flush_remaining != 9'd0) begin
                flush_accumulator <= 1'b1;
                flush_remaining <= flush_remaining - 9'd1;
            end else begin
                flush_accumulator <= 1'b0;
            end
        end
    end

    // Report the clamps
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            clamp_high <= 1'b0;
            clamp_low <= 1'b0;
        end else begin
            clamp_high <= counting & high_clamp;
            clamp_low <= counting & low_clamp;
        end
    end

    // Divide for the fractional delay
    wire divider_busy;

    timing_divider u_divider (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .strobe_in    (strobe_accumulator),
        .first_in     (first_accumulator),
        .flush_in     (flush_accumulator),
        .remainder_in (accumulator),
        .divisor_in   (divisor),
        .strobe_out   (strobe),
        .first_out    (first),
        .flush_out    (flush),
        .quotient_out (mu),
        .busy         (divider_busy)
    );

    // Track pipeline occupancy
    wire pipeline_active = tracking_busy | active_clamp | running | strobe_accumulator | flush_accumulator;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            front_busy <= 1'b0;
        end else begin
            front_busy <= pipeline_active | (flush_remaining != 9'd0) | divider_busy;
        end
    end

endmodule
