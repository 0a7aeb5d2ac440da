// Window unit testbench

`timescale 1ns / 1ps

module tb_window;

    localparam LATENCY = 5;
    localparam MAX_CYCLES = 65536;
    localparam LONG_STROBES = 1049600;
    localparam LONG_FLUSH = 600;

    reg         clk = 1'b0;
    reg         core_reset_n = 1'b0;
    reg         resampled_valid = 1'b0;
    reg         resampled_first = 1'b0;
    reg         resampled_flush = 1'b0;
    reg  [15:0] resampled_x = 16'd0;
    reg  [15:0] resampled_y = 16'd0;
    reg         window_request = 1'b0;
    reg         window_write = 1'b0;
    reg  [8:0]  window_address = 9'd0;
    reg  [31:0] window_write_data = 32'd0;
    reg  [3:0]  window_write_strobe = 4'd0;
    wire        window_done;
    wire [31:0] window_read_data;
    wire        fold_valid_a;
    wire [31:0] fold_data_a;
    wire [8:0]  fold_index_a;
    wire        fold_real_a;
    wire [11:0] fold_frame_a;
    wire        fold_valid_b;
    wire [31:0] fold_data_b;
    wire [8:0]  fold_index_b;
    wire        fold_real_b;
    wire [11:0] fold_frame_b;
    wire        window_busy;

    window_unit dut (
        .clk                 (clk),
        .core_reset_n        (core_reset_n),
        .resampled_valid     (resampled_valid),
        .resampled_first     (resampled_first),
        .resampled_flush     (resampled_flush),
        .resampled_x         (resampled_x),
        .resampled_y         (resampled_y),
        .window_request      (window_request),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_write_data   (window_write_data),
        .window_write_strobe (window_write_strobe),
        .window_done         (window_done),
        .window_read_data    (window_read_data),
        .fold_valid_a        (fold_valid_a),
        .fold_data_a         (fold_data_a),
        .fold_index_a        (fold_index_a),
        .fold_real_a         (fold_real_a),
        .fold_frame_a        (fold_frame_a),
        .fold_valid_b        (fold_valid_b),
        .fold_data_b         (fold_data_b),
        .fold_index_b        (fold_index_b),
        .fold_real_b         (fold_real_b),
        .fold_frame_b        (fold_frame_b),
        .window_busy         (window_busy)
    );

    always #3.90625 clk = ~clk;

    reg [31:0]  window_words [0:511];
    reg [47:0]  stimulus [0:MAX_CYCLES-1];
    reg [107:0] expected [0:MAX_CYCLES-1];
    reg [31:0]  counts [0:1];
    integer     entry_cycle [0:MAX_CYCLES-1];

    reg [1023:0] vector_dir;
    integer cycle = 0;
    integer step;
    integer word;
    integer errors = 0;
    integer entries_in = 0;
    integer entries_out = 0;
    integer long_mode = 0;
    integer long_out = 0;
    integer long_first_out = 0;
    integer reads_checked = 0;
    integer probes_issued = 0;
    integer access_waits = 0;

    // Window access bookkeeping
    reg         access_outstanding = 1'b0;
    reg         access_is_read = 1'b0;
    reg  [31:0] access_expected = 32'd0;

    task report_error;
        input [1023:0] message;
        begin
            if (errors < 12) begin
                $display("error at cycle %0d: %0s", cycle, message);
            end
            errors = errors + 1;
        end
    endtask

    // Issue one access on the next falling edge
    task window_access;
        input        write;
        input [8:0]  address;
        input [31:0] data;
        input [3:0]  strobe;
        input [31:0] read_expected;
        begin
            while (access_outstanding) begin
                @(negedge clk);
            end
            window_request = 1'b1;
            window_write = write;
            window_address = address;
            window_write_data = data;
            window_write_strobe = strobe;
            access_outstanding = 1'b1;
            access_is_read = ~write;
            access_expected = read_expected;
            @(negedge clk);
            window_request = 1'b0;
            window_write_data = 32'hxxxxxxxx;
        end
    endtask

    // Fold expected for one strobe of the long sweep
    function [53:0] long_fold;
        input integer t;
        input integer offset;
        input integer flush;
        integer n;
        integer frame;
        begin
            n = (t + offset) % 512;
            frame = (t - n - 512) / 256;
            long_fold = {32'd0, n[8:0], (t >= 512 && flush == 0) ? 1'b1 : 1'b0, frame[11:0]};
        end
    endfunction

    // Check outputs in order and at the fixed latency
    always @(posedge clk) begin
        if (core_reset_n) begin
            check_outputs;
        end
        cycle = cycle + 1;
    end

    task check_outputs;
        begin
            if (window_done) begin
                if (!access_outstanding) begin
                    report_error("window_done without an access");
                end else if (access_is_read) begin
                    if (window_read_data !== access_expected) begin
                        report_error("window read data differs");
                    end
                    reads_checked = reads_checked + 1;
                end
                access_outstanding = 1'b0;
            end

            if (dut.access_pending && dut.entry_valid) begin
                access_waits = access_waits + 1;
            end
            if (dut.u_delay.read && dut.u_delay.write && dut.u_delay.read_address == dut.u_delay.write_address) begin
                report_error("delay line read and written at one address");
            end
            if (window_busy !== (dut.entry_valid | dut.delay_valid | dut.fold_stage_valid | dut.sum_valid | fold_valid_a)) begin
                report_error("window_busy differs from the pipeline occupancy");
            end

            if (fold_valid_a !== fold_valid_b) begin
                report_error("engine valids differ");
            end

            if (fold_valid_a && long_mode == 0) begin
                if (entries_out >= entries_in) begin
                    report_error("fold without an entry");
                end else begin
                    if ({fold_data_a, fold_index_a, fold_real_a, fold_frame_a,
                         fold_data_b, fold_index_b, fold_real_b, fold_frame_b} !== expected[entries_out]) begin
                        if (errors < 12) begin
                            $display("entry %0d: A %08x %0d %0d %0d B %08x %0d %0d %0d, expected %027x", entries_out,
                                     fold_data_a, fold_index_a, fold_real_a, fold_frame_a,
                                     fold_data_b, fold_index_b, fold_real_b, fold_frame_b, expected[entries_out]);
                        end
                        report_error("fold differs from the model");
                    end
                    if (cycle - entry_cycle[entries_out] != LATENCY) begin
                        report_error("latency differs");
                    end
                end
                entries_out = entries_out + 1;
                if (entries_out % 1000 == 0) begin
                    $display("checked %0d folds", entries_out);
                end
            end

            if (fold_valid_a && long_mode == 1) begin
                if ({fold_data_a, fold_index_a, fold_real_a, fold_frame_a,
                     fold_data_b, fold_index_b, fold_real_b, fold_frame_b} !==
                    {long_fold(long_out, 0, long_out >= LONG_STROBES ? 1 : 0),
                     long_fold(long_out, 256, long_out >= LONG_STROBES ? 1 : 0)}) begin
                    report_error("long sweep fold differs");
                end
                if (cycle - long_first_out != LATENCY + long_out) begin
                    report_error("long sweep latency differs");
                end
                long_out = long_out + 1;
                if (long_out % 262144 == 0) begin
                    $display("long sweep: checked %0d folds", long_out);
                end
            end

        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            vector_dir = "build/window/window";
        end
        $readmemh({vector_dir, "/counts.hex"}, counts);
        $readmemh({vector_dir, "/window.hex"}, window_words);
        $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
        $readmemh({vector_dir, "/expected.hex"}, expected);
        $display("window: %0d cycles, %0d entries", counts[0], counts[1]);
        if (^counts[0] === 1'bx || ^counts[1] === 1'bx || counts[1] == 0) begin
            $display("FAIL: no vectors in %0s", vector_dir);
            $fatal(1, "vectors missing");
        end

        repeat (3) @(negedge clk);
        core_reset_n = 1'b1;
        @(negedge clk);

        // Load every word through three writes with byte strobes
        $display("loading window memory");
        for (word = 0; word < 512; word = word + 1) begin
            window_access(1'b1, word[8:0], ~window_words[word], 4'b1111, 32'd0);
            window_access(1'b1, word[8:0], window_words[word], 4'b0101, 32'd0);
            window_access(1'b1, word[8:0], {window_words[word][31:24], 8'h5a, window_words[word][15:8], 8'ha5}, 4'b1010, 32'd0);
        end

        $display("reading window memory back");
        for (word = 0; word < 512; word = word + 1) begin
            window_access(1'b0, word[8:0], 32'd0, 4'b0000, window_words[word]);
        end
        while (access_outstanding) begin
            @(negedge clk);
        end
        $display("read back %0d words", reads_checked);

        // Run the sweeps, with window reads that race the strobes
        $display("running sweeps");
        for (step = 0; step < counts[0]; step = step + 1) begin
            {resampled_valid, resampled_first, resampled_flush} = stimulus[step][34:32];
            resampled_y = stimulus[step][31:16];
            resampled_x = stimulus[step][15:0];
            if (resampled_valid) begin
                entry_cycle[entries_in] = cycle;
                entries_in = entries_in + 1;
            end
            if (stimulus[step][47]) begin
                if (!access_outstanding) begin
                    window_request = 1'b1;
                    window_write = 1'b0;
                    window_address = stimulus[step][44:36];
                    access_outstanding = 1'b1;
                    access_is_read = 1'b1;
                    access_expected = window_words[stimulus[step][44:36]];
                    probes_issued = probes_issued + 1;
                end
            end
            @(negedge clk);
            window_request = 1'b0;
        end
        resampled_valid = 1'b0;
        repeat (LATENCY + 8) @(negedge clk);
        while (access_outstanding) begin
            @(negedge clk);
        end
        $display("checked %0d folds, %0d window reads during sweeps, %0d cycles waited for a strobe", entries_out, probes_issued, access_waits);
        if (entries_out != counts[1]) begin
            report_error("fold count differs");
        end

        // Run past the wrap of the strobe index
        $display("running a long sweep of %0d strobes", LONG_STROBES);
        long_mode = 1;
        long_first_out = cycle;
        resampled_x = 16'd0;
        resampled_y = 16'd0;
        for (step = 0; step < LONG_STROBES + LONG_FLUSH; step = step + 1) begin
            resampled_valid = 1'b1;
            resampled_first = (step == 0);
            resampled_flush = (step >= LONG_STROBES);
            @(negedge clk);
        end
        resampled_valid = 1'b0;
        resampled_flush = 1'b0;
        repeat (LATENCY + 8) @(negedge clk);
        if (long_out != LONG_STROBES + LONG_FLUSH) begin
            report_error("long sweep fold count differs");
        end
        if (window_busy) begin
            report_error("window_busy high when idle");
        end

        if (errors == 0) begin
            $display("PASS: window unit, %0d folds, %0d long-sweep folds, %0d window reads", entries_out, long_out, reads_checked);
        end else begin
            $display("FAIL: window unit, %0d errors", errors);
            $fatal(1, "window unit test failed");
        end
        $finish;
    end

endmodule
