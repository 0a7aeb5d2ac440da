// Feedback line testbench

`timescale 1ns/1ps

module tb_feedback_lines;

    // The counts of the new lines are reset and their words are not, so after a reset the words written before it come
    // out in another order than the reference's. Such a word can go back into a line through the butterfly and takes
    // up to 2 DEPTH + 1 strobes of a stage to leave it, about 130 input strobes for stages 4 to 9, more with frame
    // restarts. Data is compared once 512 input strobes have passed since the start and since the last release.
    localparam int SETTLE_STROBES = 512;
    localparam real COMPARED_MINIMUM = 0.75;
    localparam int SEGMENTS = 60;
    localparam int REPORT_LIMIT = 10;

    reg        clk = 1'b0;
    reg        core_reset_n = 1'b1;
    reg        in_valid = 1'b0;
    reg [31:0] in_data = 32'd0;
    reg [8:0]  in_tag = 9'd0;

    always #5 clk = !clk;

    wire        reference_valid;
    wire [31:0] reference_data;
    wire [8:0]  reference_tag;
    wire        new_valid;
    wire [31:0] new_data;
    wire [8:0]  new_tag;

    ref_fft_flop_stages u_reference (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .out_valid    (reference_valid),
        .out_data     (reference_data),
        .out_tag      (reference_tag)
    );

    fft_flop_stages u_new (
        .clk          (clk),
        .core_reset_n (core_reset_n),
        .test_enable  (1'b0),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .out_valid    (new_valid),
        .out_data     (new_data),
        .out_tag      (new_tag)
    );

    int unsigned seed;
    bit          random_state;
    longint      cycles = 0;
    longint      strobes = 0;
    longint      settle_strobes = 0;
    longint      output_strobes = 0;
    longint      compared_strobes = 0;
    longint      data_checks = 0;
    longint      resets = 0;
    longint      restarts = 0;
    longint      mismatches = 0;
    longint      latest_settle = 0;
    longint      next_reset = 0;
    string       start_name;
    bit          in_order = 1'b0;

    // Output tags are unknown after a random start until the first strobe loads them
    bit          tag_due;

    // Pick the strobe of one cycle for a pattern
    function automatic bit strobe_of(int pattern, int density);
        case (pattern)
            0: return 1'b1;
            1: return $urandom_range(1, 100) <= 50;
            default: return $urandom_range(1, 100) <= density;
        endcase
    endfunction

    // Drive one cycle and compare just ahead of the next edge
    task automatic run_cycle(bit strobe, int reset_action);
        int offset;

        @(posedge clk);
        #1;
        in_valid = strobe;
        in_data = $urandom;
        if (strobe) begin
            if (!in_order && $urandom_range(1, 1500) == 1) begin
                in_tag = 9'd0;
                restarts++;
            end else if (strobes > 0) begin
                in_tag = in_tag + 9'd1;
            end
            strobes++;
            settle_strobes++;
        end

        // Assert or release the reset between the edges
        offset = $urandom_range(1, 7);
        #(offset);
        if (reset_action == 1) begin
            core_reset_n = 1'b0;
            resets++;
        end else if (reset_action == 2) begin
            core_reset_n = 1'b1;
            settle_strobes = 0;
            schedule_reset();
        end
        #(8 - offset);
        compare();
    endtask

    // Compare the outputs of the two units
    task automatic compare();
        bit data_due;
        bit differs;

        cycles++;
        data_due = core_reset_n && settle_strobes >= SETTLE_STROBES;
        if (data_due) data_checks++;
        if (reference_valid) output_strobes++;
        if (reference_valid && data_due) compared_strobes++;

        // Note how soon after a release the data agrees
        if (core_reset_n && !data_due && new_data !== reference_data && settle_strobes + 1 > latest_settle) begin
            latest_settle = settle_strobes + 1;
        end

        if (reference_valid) tag_due = 1'b1;
        differs = (new_valid !== reference_valid) || (tag_due && new_tag !== reference_tag)
            || (data_due && new_data !== reference_data);
        if (differs) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
                $display("mismatch: seed %0d cycle %0d input strobe %0d, %0d after the release, output strobe %0d reset_n %b: valid %b/%b tag %0d/%0d data %h/%h (reference/new)",
                    seed, cycles, strobes, settle_strobes, output_strobes, core_reset_n, reference_valid, new_valid,
                    reference_tag, new_tag, reference_data, new_data);
            end
        end
    endtask

    // Allow the next reset after a number of input strobes
    // One reset in eight comes early, within the settling time, and the others leave most strobes compared.
    task automatic schedule_reset();
        if ($urandom_range(1, 8) == 1) next_reset = $urandom_range(0, SETTLE_STROBES);
        else next_reset = $urandom_range(4 * SETTLE_STROBES, 8 * SETTLE_STROBES);
    endtask

    // Run a segment of one strobe pattern with resets at random times
    task automatic run_segment(int pattern);
        int length;
        int density;
        int reset_cycles;
        int gap;

        density = $urandom_range(5, 95);
        length = $urandom_range(500, 3000);
        reset_cycles = 0;
        gap = 0;
        for (int cycle = 0; cycle < length; cycle++) begin
            int reset_action;
            bit strobe;

            reset_action = 0;
            if (reset_cycles > 0) begin
                reset_cycles--;
                if (reset_cycles == 0) reset_action = 2;
            end else if (settle_strobes >= next_reset && $urandom_range(1, 100) == 1) begin
                reset_action = 1;
                reset_cycles = $urandom_range(1, 5);
            end

            // Bursts of strobes between gaps of hundreds of cycles
            if (pattern == 3) begin
                if (gap > 0) begin
                    gap--;
                    strobe = 1'b0;
                end else begin
                    strobe = 1'b1;
                    if ($urandom_range(1, 150) == 1) gap = $urandom_range(100, 900);
                end
            end else begin
                strobe = strobe_of(pattern, density);
            end
            run_cycle(strobe, reset_action);
        end
        if (reset_cycles > 0) run_cycle(1'b0, 2);
    endtask

    initial begin
        string pattern_names[4] = '{"sustained", "half", "random density", "bursts"};
        int    pattern;

        if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
        random_state = $test$plusargs("random_state");
        tag_due = !random_state;
        schedule_reset();
        start_name = random_state ? "random" : "default";
        $display("run: seed %0d, %s start", seed, start_name);

        // Start from reset when the valid flags are random
        if (random_state) begin
            core_reset_n = 1'b0;
            resets++;
            #1;
            if (u_reference.stage[0].line == '0 && u_new.stage[0].in_place.u_line.head == '0) begin
                $display("FAIL: random start requested, but the lines start at zero");
                $finish;
            end
            repeat (3) run_cycle(1'b0, 0);
            run_cycle(1'b0, 2);

            // Flush the lines with one frame of strobes in order
            in_order = 1'b1;
            repeat (512) run_cycle(1'b1, 0);
            in_order = 1'b0;
        end

        // Sustained strobes first, then segments in random order
        run_segment(0);
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            pattern = $urandom_range(0, 3);
            $display("- segment %0d: %s", segment, pattern_names[pattern]);
            run_segment(pattern);
        end
        repeat (200) run_cycle(1'b0, 0);

        $display("- data agreed from input strobe %0d after a release on, at the latest", latest_settle);
        $display("compared %0d cycles, %0d input strobes, %0d output strobes, %0d resets, %0d frame restarts",
            cycles, strobes, output_strobes, resets, restarts);
        $display("data compared on %0d cycles and %0d output strobes, a fraction of %.3f of the output strobes",
            data_checks, compared_strobes, real'(compared_strobes) / real'(output_strobes));
        if (mismatches > 0) begin
            $display("FAIL: mismatch on %0d cycles", mismatches);
        end else if (output_strobes < 10000 || resets < 10) begin
            $display("FAIL: too little traffic");
        end else if (real'(compared_strobes) < COMPARED_MINIMUM * real'(output_strobes)) begin
            $display("FAIL: data compared on too few output strobes");
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
