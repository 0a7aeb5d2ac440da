// Readout testbench

module tb_readout;

    localparam FRAMES_PER_ENGINE = 4;
    localparam FRAMES = 2 * FRAMES_PER_ENGINE;

    reg         clk = 1'b0;
    reg         reset_n = 1'b0;
    reg         parity;
    reg         dma_ready = 1'b0;
    reg         linger = 1'b0;
    int         available_a = 0;
    int         available_b = 0;

    wire        word_request_a;
    wire        word_valid_a;
    wire [63:0] word_data_a;
    wire [7:0]  word_index_a;
    wire [11:0] word_frame_a;
    wire        frame_pending_a;
    wire        word_request_b;
    wire        word_valid_b;
    wire [63:0] word_data_b;
    wire [7:0]  word_index_b;
    wire [11:0] word_frame_b;
    wire        frame_pending_b;
    wire [63:0] dma_data;
    wire [11:0] dma_frame;
    wire        dma_valid;
    wire        dma_last;
    wire        frame_done;
    wire        readout_busy;

    reg  [63:0] expected [0:FRAMES * 256 - 1];
    int         beat_count [0:FRAMES - 1];
    int         ready_percent;
    int         staggered;
    int         errors = 0;
    int         beats_taken = 0;
    int         frames_done = 0;
    int         last_taken_cycle = -1;
    int         first_beat_cycle = -1;
    int         last_beat_cycle = -1;
    int         cycle = 0;
    reg         held_valid = 1'b0;
    reg  [76:0] held_beat;
    string      beats_file;

    always #3.90625 clk = !clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            parity <= 1'b0;
        end else begin
            parity <= !parity;
        end
    end

    engine_model #(.READ_PARITY(1), .FIRST_FRAME(0), .FRAMES(FRAMES_PER_ENGINE)) u_engine_a (
        .clk           (clk),
        .reset_n       (reset_n),
        .parity        (parity),
        .word_request  (word_request_a),
        .available     (available_a),
        .linger        (linger),
        .word_valid    (word_valid_a),
        .word_data     (word_data_a),
        .word_index    (word_index_a),
        .word_frame    (word_frame_a),
        .frame_pending (frame_pending_a)
    );

    engine_model #(.READ_PARITY(0), .FIRST_FRAME(1), .FRAMES(FRAMES_PER_ENGINE)) u_engine_b (
        .clk           (clk),
        .reset_n       (reset_n),
        .parity        (parity),
        .word_request  (word_request_b),
        .available     (available_b),
        .linger        (linger),
        .word_valid    (word_valid_b),
        .word_data     (word_data_b),
        .word_index    (word_index_b),
        .word_frame    (word_frame_b),
        .frame_pending (frame_pending_b)
    );

    readout dut (
        .clk             (clk),
        .core_reset_n    (reset_n),
        .parity          (parity),
        .word_request_a  (word_request_a),
        .word_valid_a    (word_valid_a),
        .word_data_a     (word_data_a),
        .word_index_a    (word_index_a),
        .word_frame_a    (word_frame_a),
        .frame_pending_a (frame_pending_a),
        .word_request_b  (word_request_b),
        .word_valid_b    (word_valid_b),
        .word_data_b     (word_data_b),
        .word_index_b    (word_index_b),
        .word_frame_b    (word_frame_b),
        .frame_pending_b (frame_pending_b),
        .dma_data        (dma_data),
        .dma_frame       (dma_frame),
        .dma_valid       (dma_valid),
        .dma_last        (dma_last),
        .dma_ready       (dma_ready),
        .frame_done      (frame_done),
        .readout_busy    (readout_busy)
    );

    // Drive dma_ready between edges
    always @(negedge clk) begin
        dma_ready <= ($urandom_range(99) < ready_percent);
    end

    // Check every beat against the model
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset_n) begin
            if (held_valid && (!dma_valid || {dma_frame, dma_last, dma_data} != held_beat)) begin
                $error("cycle %0d: beat changed while not taken", cycle);
                errors = errors + 1;
            end
            held_valid <= dma_valid && !dma_ready;
            held_beat <= {dma_frame, dma_last, dma_data};

            if (frame_done != (last_taken_cycle == cycle - 1)) begin
                $error("cycle %0d: frame_done %0d does not follow the last beat", cycle, frame_done);
                errors = errors + 1;
            end
            if (frame_done) begin
                frames_done = frames_done + 1;
            end

            if (dma_valid && dma_ready) begin
                if (dma_frame >= FRAMES) begin
                    $error("cycle %0d: frame %0d out of range", cycle, dma_frame);
                    errors = errors + 1;
                end else begin
                    if (dma_data != expected[dma_frame * 256 + beat_count[dma_frame]]) begin
                        $error("cycle %0d: frame %0d beat %0d is %016x, expected %016x", cycle, dma_frame,
                               beat_count[dma_frame], dma_data, expected[dma_frame * 256 + beat_count[dma_frame]]);
                        errors = errors + 1;
                    end
                    if (dma_last != (beat_count[dma_frame] == 255)) begin
                        $error("cycle %0d: frame %0d beat %0d has dma_last %0d", cycle, dma_frame, beat_count[dma_frame], dma_last);
                        errors = errors + 1;
                    end
                    beat_count[dma_frame] = beat_count[dma_frame] + 1;
                end
                if (dma_last) begin
                    last_taken_cycle = cycle;
                end
                if (first_beat_cycle < 0) begin
                    first_beat_cycle = cycle;
                end
                last_beat_cycle = cycle;
                beats_taken = beats_taken + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("beats=%s", beats_file)) begin
            $fatal(1, "tb_readout: no beats file");
        end
        if (!$value$plusargs("ready=%d", ready_percent)) begin
            ready_percent = 100;
        end
        if (!$value$plusargs("staggered=%d", staggered)) begin
            staggered = 0;
        end
        if ($test$plusargs("linger")) begin
            linger = 1'b1;
        end
        $readmemh(beats_file, expected);
        for (int f = 0; f < FRAMES; f = f + 1) begin
            beat_count[f] = 0;
        end
        $display("tb_readout: ready %0d%%, staggered %0d, linger %0d", ready_percent, staggered, linger);

        repeat (4) @(posedge clk);
        reset_n <= 1'b1;
        repeat (3) @(posedge clk);

        // Offer the frames, all at once or one every 256 cycles from alternate engines
        if (staggered != 0) begin
            for (int f = 0; f < FRAMES; f = f + 1) begin
                if (f % 2 == 0) begin
                    available_a = available_a + 1;
                end else begin
                    available_b = available_b + 1;
                end
                repeat (256) @(posedge clk);
            end
        end else begin
            available_a = FRAMES_PER_ENGINE;
            available_b = FRAMES_PER_ENGINE;
        end

        // Wait for every beat
        fork
            begin
                wait (beats_taken == FRAMES * 256);
            end
            begin
                repeat (200000) @(posedge clk);
                $display("tb_readout: watchdog after %0d beats", beats_taken);
                errors = errors + 1;
            end
        join_any
        repeat (20) @(posedge clk);

        if (readout_busy) begin
            $error("readout_busy still high after the last frame");
            errors = errors + 1;
        end
        if (frames_done != FRAMES) begin
            $error("%0d frame_done pulses for %0d frames", frames_done, FRAMES);
            errors = errors + 1;
        end
        $display("tb_readout: %0d beats in %0d cycles, %0d frames, %0d unanswered requests", beats_taken,
                 last_beat_cycle - first_beat_cycle + 1, frames_done, u_engine_a.unanswered + u_engine_b.unanswered);
        if (ready_percent == 100 && staggered == 0 && last_beat_cycle - first_beat_cycle + 1 > FRAMES * 256 + 8) begin
            $error("the port did not carry one beat per cycle");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
