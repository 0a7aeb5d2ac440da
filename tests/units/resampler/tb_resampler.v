// Resampler testbench

`timescale 1ns / 1ps

module tb_resampler;

    localparam LATENCY = 6;
    localparam MAX_CYCLES = 65536;

    reg         clk = 1'b0;
    reg         core_reset_n = 1'b0;
    reg         strobe = 1'b0;
    reg         flush = 1'b0;
    reg         first = 1'b0;
    reg  [11:0] mu = 12'd0;
    reg  [63:0] taps = 64'd0;
    wire        resampled_valid;
    wire        resampled_first;
    wire        resampled_flush;
    wire [15:0] resampled;

    resampler dut (
        .clk             (clk),
        .core_reset_n    (core_reset_n),
        .strobe          (strobe),
        .flush           (flush),
        .first           (first),
        .mu              (mu),
        .taps            (taps),
        .resampled_valid (resampled_valid),
        .resampled_first (resampled_first),
        .resampled_flush (resampled_flush),
        .resampled       (resampled)
    );

    always #3.90625 clk = ~clk;

    reg [79:0] stimulus [0:MAX_CYCLES-1];
    reg [19:0] expected [0:MAX_CYCLES-1];
    reg [31:0] counts [0:1];
    integer    entry_cycle [0:MAX_CYCLES-1];

    reg [1023:0] vector_dir;
    integer cycle = 0;
    integer step;
    integer entries_in;
    integer entries_out;
    integer errors;

    // Compare each output with the model, in order and at the fixed latency
    always @(posedge clk) begin
        if (core_reset_n && resampled_valid) begin
            if (entries_out >= entries_in) begin
                $display("FAIL: output %0d without an entry", entries_out);
                errors = errors + 1;
            end else begin
                if ({resampled_first, resampled_flush, resampled} !== expected[entries_out]) begin
                    if (errors < 10) begin
                        $display("mismatch at entry %0d: got first %0d flush %0d value %04x, expected %05x",
                                 entries_out, resampled_first, resampled_flush, resampled, expected[entries_out]);
                    end
                    errors = errors + 1;
                end
                if (cycle - entry_cycle[entries_out] != LATENCY) begin
                    if (errors < 10) begin
                        $display("latency of entry %0d is %0d cycles", entries_out, cycle - entry_cycle[entries_out]);
                    end
                    errors = errors + 1;
                end
            end
            entries_out = entries_out + 1;
            if (entries_out % 1000 == 0) begin
                $display("checked %0d entries", entries_out);
            end
        end
        cycle = cycle + 1;
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            vector_dir = "build/window/resampler";
        end
        $readmemh({vector_dir, "/counts.hex"}, counts);
        $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
        $readmemh({vector_dir, "/expected.hex"}, expected);
        $display("resampler: %0d cycles, %0d entries", counts[0], counts[1]);
        if (^counts[0] === 1'bx || ^counts[1] === 1'bx || counts[1] == 0) begin
            $display("FAIL: no vectors in %0s", vector_dir);
            $fatal(1, "vectors missing");
        end

        entries_in = 0;
        entries_out = 0;
        errors = 0;

        repeat (3) @(posedge clk);
        core_reset_n = 1'b1;

        // Drive one stimulus word per cycle
        for (step = 0; step < counts[0] + LATENCY + 4; step = step + 1) begin
            @(negedge clk);
            if (step < counts[0]) begin
                {strobe, flush, first} = stimulus[step][78:76];
                mu = stimulus[step][75:64];
                taps = stimulus[step][63:0];
            end else begin
                {strobe, flush, first} = 3'b000;
            end
            if (strobe | flush) begin
                entry_cycle[entries_in] = cycle;
                entries_in = entries_in + 1;
            end
        end
        @(negedge clk);

        if (entries_out != counts[1]) begin
            $display("got %0d outputs, expected %0d", entries_out, counts[1]);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS: resampler, %0d entries", entries_out);
        end else begin
            $display("FAIL: resampler, %0d errors", errors);
            $fatal(1, "resampler test failed");
        end
        $finish;
    end

endmodule
