// Beat delay testbench

`timescale 1ns/1ps

module tb_beat_delay;

    // The count of the new line is reset and its words are not, so words written before a reset come out in another
    // order until they are overwritten. The taps are compared with the reference's once the reference holds only
    // samples taken after the release: position 0, the line of 21 and taps 22 to 24 fill in 25 unit clock edges.
    localparam int SETTLE_EDGES = 25;
    localparam int WORDS = 20;
    localparam int CYCLES = 100000;
    localparam int REPORT_LIMIT = 10;

    reg        clk = 1'b0;
    reg        core_reset_n = 1'b1;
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
        .clk          (unit_clk),
        .core_reset_n (core_reset_n),
        .test_enable  (1'b0),
        .adc_x        (adc_x),
        .adc_y        (adc_y),
        .x_taps       (new_x_taps),
        .y_taps       (new_y_taps)
    );

    // Model of the line with a reset count
    // The model holds the words by count and knows a word once it has been written after the start. Its taps are
    // compared whenever all four are known, so that the order of the stale words after a reset is checked as well.
    reg [27:0] model_position_0;
    reg [27:0] model_words [0:WORDS-1];
    reg [27:0] model_taps [21:24];
    bit        model_position_0_known;
    bit        model_word_known [0:WORDS-1];
    bit        model_tap_known [21:24];
    int        model_count;
    bit        model_count_known;

    initial begin
        model_position_0_known = 1'b0;
        model_count_known = 1'b0;
        for (int word = 0; word < WORDS; word++) model_word_known[word] = 1'b0;
        for (int tap = 21; tap <= 24; tap++) model_tap_known[tap] = 1'b0;
    end

    always @(negedge core_reset_n) begin
        model_count = 0;
        model_count_known = 1'b1;
    end

    always @(posedge unit_clk) begin
        for (int tap = 24; tap > 21; tap--) begin
            model_taps[tap] = model_taps[tap - 1];
            model_tap_known[tap] = model_tap_known[tap - 1];
        end
        if (model_count_known) begin
            model_taps[21] = model_words[model_count];
            model_tap_known[21] = model_word_known[model_count];
            model_words[model_count] = model_position_0;
            model_word_known[model_count] = model_position_0_known;
            if (core_reset_n) model_count = (model_count == WORDS - 1) ? 0 : model_count + 1;
        end else begin
            model_tap_known[21] = 1'b0;
        end
        model_position_0 = {adc_y, adc_x};
        model_position_0_known = 1'b1;
    end

    wire [63:0] model_x_taps = {model_taps[24][13:0], 2'b00, model_taps[23][13:0], 2'b00,
                                model_taps[22][13:0], 2'b00, model_taps[21][13:0], 2'b00};
    wire [63:0] model_y_taps = {model_taps[24][27:14], 2'b00, model_taps[23][27:14], 2'b00,
                                model_taps[22][27:14], 2'b00, model_taps[21][27:14], 2'b00};

    int unsigned seed;
    bit          random_state;
    string       start_name;
    longint      cycles = 0;
    longint      edges = 0;
    longint      release_edge = 0;
    longint      gated_cycles = 0;
    longint      resets = 0;
    longint      reference_checks = 0;
    longint      model_checks = 0;
    longint      reference_mismatches = 0;
    longint      model_mismatches = 0;
    longint      latest_settle = 0;

    always @(posedge unit_clk) edges++;

    // Compare the taps with the reference and the model
    task automatic compare();
        bit reference_due;
        bit model_due;
        bit reference_differs;
        bit model_differs;

        cycles++;
        reference_due = core_reset_n && edges - release_edge >= SETTLE_EDGES;
        model_due = model_tap_known[21] && model_tap_known[22] && model_tap_known[23] && model_tap_known[24];
        reference_differs = new_x_taps !== reference_x_taps || new_y_taps !== reference_y_taps;
        model_differs = new_x_taps !== model_x_taps || new_y_taps !== model_y_taps;

        // Note how soon after a release the taps agree
        if (!reference_due && core_reset_n && reference_differs && edges - release_edge + 1 > latest_settle) begin
            latest_settle = edges - release_edge + 1;
        end

        if (reference_due) reference_checks++;
        if (model_due) model_checks++;
        if (reference_due && reference_differs) reference_mismatches++;
        if (model_due && model_differs) model_mismatches++;
        if ((reference_due && reference_differs) || (model_due && model_differs)) begin
            if (reference_mismatches + model_mismatches <= REPORT_LIMIT) begin
                $display("mismatch: seed %0d cycle %0d edge %0d, %0d after the release: x_taps %h/%h/%h y_taps %h/%h/%h (reference/model/new)",
                    seed, cycles, edges, edges - release_edge, reference_x_taps, model_x_taps, new_x_taps,
                    reference_y_taps, model_y_taps, new_y_taps);
            end
        end
    endtask

    initial begin
        int run_length;
        int pattern;
        int reset_cycles;
        int reset_offset;
        int start_count;

        if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
        random_state = $test$plusargs("random_state");
        start_name = random_state ? "random" : "default";
        $display("run: seed %0d, %s start", seed, start_name);

        // Check that a random start is random
        #1;
        start_count = u_new.u_line.count;
        if (random_state) begin
            if (u_reference.delay_x[21] == 14'd0 && u_reference.delay_x[22] == 14'd0 && u_new.u_line.head == 28'd0) begin
                $display("FAIL: random start requested, but the lines start at zero");
                $finish;
            end
            if (start_count >= WORDS) $display("line count starts at %0d, an unused code", start_count);
            else $display("line count starts at %0d", start_count);
        end

        // Reset at time zero for three cycles
        core_reset_n = 1'b0;
        resets++;
        reset_cycles = 3;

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

            // Assert or release the reset between the edges, a few cycles long and on average every 500 cycles
            reset_offset = $urandom_range(1, 7);
            #(reset_offset);
            if (reset_cycles > 0) begin
                reset_cycles--;
                if (reset_cycles == 0) begin
                    core_reset_n = 1'b1;
                    release_edge = edges;
                end
            end else if ($urandom_range(1, 500) == 1) begin
                core_reset_n = 1'b0;
                resets++;
                reset_cycles = $urandom_range(1, 5);
            end
            #(8 - reset_offset);
            compare();
        end

        $display("- taps agreed with the reference from edge %0d after a release on, at the latest", latest_settle);
        $display("compared %0d cycles, %0d unit clock edges, %0d gated cycles, %0d resets, taps on %0d cycles against the reference and %0d against the model",
            cycles, edges, gated_cycles, resets, reference_checks, model_checks);
        if (reference_mismatches + model_mismatches > 0) begin
            $display("FAIL: mismatch on %0d cycles against the reference and %0d against the model",
                reference_mismatches, model_mismatches);
        end else if (edges < CYCLES / 4 || gated_cycles < CYCLES / 4 || resets < 50 || reference_checks < CYCLES / 2) begin
            $display("FAIL: too few clock edges, gated cycles, resets or compared cycles");
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
