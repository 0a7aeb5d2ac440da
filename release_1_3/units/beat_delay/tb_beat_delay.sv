// Beat delay testbench

`timescale 1ns/1ps

module tb_beat_delay;

    // Unit clock edges after which a random start can still show unknown words. The head takes DEPTH shifts to fill,
    // one more when the pointer starts on an unused code, and the taps after it three.
    localparam int FLUSH_EDGES = 26;
    localparam int CYCLES = 100000;
    localparam int REPORT_LIMIT = 10;

    reg        clk = 1'b0;
    reg        enable = 1'b1;
    reg [13:0] adc_x = 14'd0;
    reg [13:0] adc_y = 14'd0;
    wire       unit_clk;

    always #5 clk = !clk;

    // Gate the units' clock as the top level does
    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (unit_clk)
    );

    wire [63:0] reference_x_taps;
    wire [63:0] reference_y_taps;
    wire [63:0] new_x_taps;
    wire [63:0] new_y_taps;

    ref_beat_delay u_reference (
        .clk    (unit_clk),
        .adc_x  (adc_x),
        .adc_y  (adc_y),
        .x_taps (reference_x_taps),
        .y_taps (reference_y_taps)
    );

    beat_delay u_new (
        .clk         (unit_clk),
        .test_enable (1'b0),
        .adc_x       (adc_x),
        .adc_y       (adc_y),
        .x_taps      (new_x_taps),
        .y_taps      (new_y_taps)
    );

    int unsigned seed;
    bit          random_state;
    string       start_name;
    longint      cycles;
    longint      edges;
    longint      gated_cycles;
    longint      data_checks;
    longint      mismatches;
    longint      last_start_mismatch;

    always @(posedge unit_clk) edges++;

    // Compare the taps of the two units
    task automatic compare();
        bit data_due;

        cycles++;
        data_due = !random_state || edges >= FLUSH_EDGES;
        if (!data_due) begin
            if (new_x_taps !== reference_x_taps || new_y_taps !== reference_y_taps) last_start_mismatch = edges;
            return;
        end

        data_checks++;
        if (new_x_taps !== reference_x_taps || new_y_taps !== reference_y_taps) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
                $display("mismatch: seed %0d cycle %0d edge %0d: x_taps %h/%h y_taps %h/%h (reference/new)",
                    seed, cycles, edges, reference_x_taps, new_x_taps, reference_y_taps, new_y_taps);
            end
        end
    endtask

    initial begin
        int run_length;
        int pattern;

        if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
        random_state = $test$plusargs("random_state");
        start_name = random_state ? "random" : "default";
        $display("run: seed %0d, %s start", seed, start_name);

        // Check that a random start is random
        if (random_state) begin
            #1;
            if (u_reference.delay_x[21] == 14'd0 && u_reference.delay_x[22] == 14'd0 && u_new.u_line.head == 28'd0) begin
                $display("FAIL: random start requested, but the lines start at zero");
                $finish;
            end
        end

        // Runs of enabled and gated cycles, or a random enable every cycle
        run_length = 0;
        pattern = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);
            #1;
            adc_x = $urandom;
            adc_y = $urandom;
            if (run_length == 0) begin
                pattern = $urandom_range(0, 3);
                run_length = $urandom_range(1, pattern == 3 ? 400 : 60);
                if (pattern == 0) enable = 1'b1;
                if (pattern == 1) enable = 1'b0;
            end
            run_length--;
            if (pattern == 2) enable = $urandom_range(0, 1);
            if (pattern == 3) enable = $urandom_range(1, 100) <= 80;
            if (!enable) gated_cycles++;
            #8;
            compare();
        end

        if (random_state) $display("- taps agreed from edge %0d on", last_start_mismatch + 1);
        $display("compared %0d cycles, %0d unit clock edges, %0d gated cycles, taps on %0d cycles",
            cycles, edges, gated_cycles, data_checks);
        if (mismatches > 0) begin
            $display("FAIL: mismatch on %0d cycles", mismatches);
        end else if (edges < CYCLES / 4 || gated_cycles < CYCLES / 4) begin
            $display("FAIL: too few clock edges or gated cycles");
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
