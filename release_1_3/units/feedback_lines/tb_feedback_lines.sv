// Feedback line testbench

`timescale 1ns/1ps

module tb_feedback_lines;

    // After a random start a word of unknown value can go back into a line through the butterfly, so it takes up to
    // 2 DEPTH + 1 strobes in order to leave a stage, 130 for stages 4 to 9. Data is compared from output strobe 201 on.
    localparam int FLUSH_STROBES = 200;
    localparam int SEGMENTS = 40;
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
    longint      cycles;
    longint      strobes;
    longint      output_strobes;
    longint      data_checks;
    longint      resets;
    longint      restarts;
    longint      mismatches;
    longint      last_start_mismatch;
    string       start_name;
    bit          in_order;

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
        end

        // Assert or release the reset between the edges
        offset = $urandom_range(1, 7);
        #(offset);
        if (reset_action == 1) begin
            core_reset_n = 1'b0;
            resets++;
        end else if (reset_action == 2) begin
            core_reset_n = 1'b1;
        end
        #(8 - offset);
        compare();
    endtask

    // Compare the outputs of the two units
    task automatic compare();
        bit data_due;
        bit differs;

        cycles++;
        if (reference_valid) output_strobes++;
        data_due = !random_state || output_strobes > FLUSH_STROBES;
        if (data_due) data_checks++;

        if (reference_valid) tag_due = 1'b1;
        differs = (new_valid !== reference_valid) || (tag_due && new_tag !== reference_tag)
            || (data_due && new_data !== reference_data);
        if (random_state && !data_due && new_data !== reference_data) last_start_mismatch = cycles;
        if (differs) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
                $display("mismatch: seed %0d cycle %0d input strobe %0d output strobe %0d reset_n %b: valid %b/%b tag %0d/%0d data %h/%h (reference/new)",
                    seed, cycles, strobes, output_strobes, core_reset_n, reference_valid, new_valid, reference_tag, new_tag,
                    reference_data, new_data);
            end
        end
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
            end else if ($urandom_range(1, 700) == 1) begin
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
        start_name = random_state ? "random" : "default";
        $display("run: seed %0d, %s start", seed, start_name);

        // Start from reset when the valid flags are random
        if (random_state) begin
            core_reset_n = 1'b0;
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

        if (random_state) $display("- data agreed from cycle %0d on", last_start_mismatch + 1);
        $display("compared %0d cycles, %0d input strobes, %0d output strobes, data on %0d cycles, %0d resets, %0d frame restarts",
            cycles, strobes, output_strobes, data_checks, resets, restarts);
        if (mismatches > 0) begin
            $display("FAIL: mismatch on %0d cycles", mismatches);
        end else if (output_strobes < 10000 || resets < 10) begin
            $display("FAIL: too little traffic");
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
