// FFT engine testbench

`timescale 1ns / 1ps

module tb_fft_engine;

    localparam MAX_STREAM = 65536;
    localparam MAX_CYCLES = 1000000;

    reg        clk = 1'b0;
    reg        core_reset_n = 1'b0;
    reg        parity = 1'b0;
    reg        sweep_start = 1'b0;
    reg        sweep_end = 1'b0;
    reg [11:0] snap_frame_limit = 12'd0;
    reg        fold_valid = 1'b0;
    reg [31:0] fold_data = 32'd0;
    reg [8:0]  fold_index = 9'd0;
    reg        fold_real = 1'b0;
    reg [11:0] fold_frame = 12'd0;
    reg [1:0]  read_mode = 2'd0;
    reg [1:0]  gap_mode = 2'd0;
    reg        drain = 1'b0;

    wire    idle_a;
    wire    idle_b;
    integer errors_a;
    integer errors_b;
    integer delivered_a;
    integer delivered_b;
    integer drops_a;
    integer drops_b;

    always #4 clk = ~clk;

    // Core cycle parity
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            parity <= 1'b0;
        end else begin
            parity <= ~parity;
        end
    end

    // Engines A and B see the same folds
    tb_fft_reader #(.WRITE_PARITY(0)) u_engine_a (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .parity           (parity),
        .sweep_start      (sweep_start),
        .sweep_end        (sweep_end),
        .snap_frame_limit (snap_frame_limit),
        .fold_valid       (fold_valid),
        .fold_data        (fold_data),
        .fold_index       (fold_index),
        .fold_real        (fold_real),
        .fold_frame       (fold_frame),
        .read_mode        (read_mode),
        .drain            (drain),
        .idle             (idle_a),
        .errors           (errors_a),
        .delivered        (delivered_a),
        .drops            (drops_a)
    );

    tb_fft_reader #(.WRITE_PARITY(1)) u_engine_b (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .parity           (parity),
        .sweep_start      (sweep_start),
        .sweep_end        (sweep_end),
        .snap_frame_limit (snap_frame_limit),
        .fold_valid       (fold_valid),
        .fold_data        (fold_data),
        .fold_index       (fold_index),
        .fold_real        (fold_real),
        .fold_frame       (fold_frame),
        .read_mode        (read_mode),
        .drain            (drain),
        .idle             (idle_b),
        .errors           (errors_b),
        .delivered        (delivered_b),
        .drops            (drops_b)
    );

    reg [71:0] stream [0:MAX_STREAM-1];
    reg [31:0] counts [0:2];
    string     vectors;
    integer    entry;
    integer    gap;
    integer    quiet;
    integer    sweeps_done;

    // Drive the folds just after each clock edge
    task automatic step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Wait until both engines have written and delivered everything
    task automatic wait_idle;
        begin
            drain = 1'b1;
            quiet = 0;
            while (quiet < 16) begin
                step();
                quiet = (idle_a && idle_b) ? quiet + 1 : 0;
            end
            drain = 1'b0;
            sweep_end = sweeps_done > 0;
            step();
            sweep_end = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors folder given");
        end
        $readmemh({vectors, "/stream.hex"}, stream);
        $readmemh({vectors, "/counts.hex"}, counts);
        $display("applying %0d folds in %0d sweeps", counts[0], counts[2]);

        repeat (8) step();
        core_reset_n = 1'b1;
        repeat (8) step();

        sweeps_done = 0;
        for (entry = 0; entry < int'(counts[0]); entry = entry + 1) begin
            // Start a sweep once the last one has drained
            if (stream[entry][54]) begin
                wait_idle();
                $display("sweep %0d starts at fold %0d, limit %0d, read mode %0d, gap mode %0d",
                         sweeps_done, entry, stream[entry][66:55], stream[entry][68:67], stream[entry][70:69]);
                sweep_start = 1'b1;
                snap_frame_limit = stream[entry][66:55];
                read_mode = stream[entry][68:67];
                gap_mode = stream[entry][70:69];
                step();
                sweep_start = 1'b0;
                repeat (4) step();
                sweeps_done = sweeps_done + 1;
            end

            // Leave gaps between folds
            case (gap_mode)
                2'd1: gap = ($urandom % 2) == 0 ? 0 : 1 + $urandom % 3;
                2'd2: gap = ($urandom % 10) == 0 ? 5 + $urandom % 56 : 0;
                default: gap = 0;
            endcase
            if (gap > 0) begin
                fold_valid = 1'b0;
                repeat (gap) step();
            end

            fold_valid = 1'b1;
            fold_data = stream[entry][31:0];
            fold_index = stream[entry][40:32];
            fold_real = stream[entry][41];
            fold_frame = stream[entry][53:42];
            step();
        end
        fold_valid = 1'b0;
        wait_idle();

        $display("engine A: %0d frames delivered, %0d dropped; engine B: %0d delivered, %0d dropped",
                 delivered_a, drops_a, delivered_b, drops_b);
        if (errors_a + errors_b == 0 && delivered_a > 0 && delivered_b > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors_a + errors_b);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        repeat (MAX_CYCLES) step();
        $display("FAIL: time-out after %0d cycles", MAX_CYCLES);
        $finish;
    end

endmodule
