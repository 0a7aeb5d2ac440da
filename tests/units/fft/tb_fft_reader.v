// FFT engine with readout model and checker

`timescale 1ns / 1ps

module tb_fft_reader #(
    parameter WRITE_PARITY = 0
) (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        parity,
    input  wire        sweep_start,
    input  wire        sweep_end,
    input  wire [11:0] snap_frame_limit,
    input  wire        fold_valid,
    input  wire [31:0] fold_data,
    input  wire [8:0]  fold_index,
    input  wire        fold_real,
    input  wire [11:0] fold_frame,
    input  wire [1:0]  read_mode,
    input  wire        drain,
    output wire        idle,
    output integer     errors,
    output integer     delivered,
    output integer     drops
);

    localparam MAX_FRAMES = 128;
    localparam MAX_SWEEPS = 16;

    reg         word_request;
    wire        word_valid;
    wire [63:0] word_data;
    wire [7:0]  word_index;
    wire [11:0] word_frame;
    wire        frame_pending;
    wire        dropped;
    wire        engine_busy;

    fft_engine #(
        .WRITE_PARITY (WRITE_PARITY)
    ) dut (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .parity           (parity),
        .sweep_start      (sweep_start),
        .snap_frame_limit (snap_frame_limit),
        .fold_valid       (fold_valid),
        .fold_data        (fold_data),
        .fold_index       (fold_index),
        .fold_real        (fold_real),
        .fold_frame       (fold_frame),
        .word_request     (word_request),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_index       (word_index),
        .word_frame       (word_frame),
        .frame_pending    (frame_pending),
        .dropped          (dropped),
        .engine_busy      (engine_busy)
    );

    // Expected results
    reg [11:0] frames [0:MAX_FRAMES-1];
    reg [63:0] words [0:MAX_FRAMES*256-1];
    reg [15:0] sweeps [0:MAX_SWEEPS-1];
    reg [31:0] counts [0:2];
    reg [7:0]  order [0:255];
    string     vectors;

    integer sweep;
    integer sweep_first;
    integer sweep_frames;
    integer sweep_delivered;
    integer sweep_drops;
    integer next_frame;
    integer current_frame;
    integer position;
    integer requests;
    integer q;
    integer r;
    integer k;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors folder given");
        end
        $readmemh({vectors, "/frames.hex"}, frames);
        $readmemh({vectors, "/words.hex"}, words);
        $readmemh({vectors, "/sweeps.hex"}, sweeps);
        $readmemh({vectors, "/counts.hex"}, counts);

        // Build the read order of the specification
        order[0] = 8'd0;
        order[1] = 8'd1;
        k = 2;
        for (q = 1; q < 8; q = q + 1) begin
            for (r = 0; r < (1 << (q - 1)); r = r + 1) begin
                order[k] = 8'((1 << q) + r);
                order[k + 1] = 8'((1 << (q + 1)) - 1 - r);
                k = k + 2;
            end
        end

        errors = 0;
        delivered = 0;
        drops = 0;
        sweep = 0;
        sweep_first = 0;
        sweep_frames = int'(sweeps[0][11:0]);
        sweep_delivered = 0;
        sweep_drops = 0;
        next_frame = 0;
        current_frame = -1;
        position = 0;
        requests = 0;
        word_request = 1'b0;
    end

    // Readout, which requests in the engine read parity only
    always @(posedge clk) begin
        word_request <= 1'b0;
        if (core_reset_n && parity == WRITE_PARITY[0] && frame_pending) begin
            case (drain ? 2'd0 : read_mode)
                2'd0: word_request <= 1'b1;
                2'd1: word_request <= ($urandom % 2) == 0;
                2'd2: word_request <= 1'b0;
                default: word_request <= ($urandom % 4) != 0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (core_reset_n) begin
            requests <= requests + (word_request ? 1 : 0) - (word_valid ? 1 : 0);
        end
    end

    assign idle = !engine_busy && !frame_pending && requests == 0 && !word_request;

    // Check every word against the model
    always @(posedge clk) begin
        if (core_reset_n && dropped) begin
            sweep_drops = sweep_drops + 1;
            drops = drops + 1;
        end
        if (core_reset_n && word_valid) begin
            if (position == 0) begin
                current_frame = -1;
                for (k = next_frame; k < sweep_first + sweep_frames; k = k + 1) begin
                    if (current_frame < 0 && frames[k] == word_frame) begin
                        current_frame = k;
                    end
                end
                if (current_frame < 0) begin
                    $display("FAIL: engine %0d sent frame %0d, which is not due", WRITE_PARITY, word_frame);
                    errors = errors + 1;
                    current_frame = 0;
                end
            end
            if (word_index != order[position]) begin
                $display("FAIL: engine %0d frame %0d position %0d: word %0d, expected word %0d",
                         WRITE_PARITY, word_frame, position, word_index, order[position]);
                errors = errors + 1;
            end else if (word_data !== words[current_frame * 256 + int'(word_index)]) begin
                $display("FAIL: engine %0d frame %0d word %0d: %016x, expected %016x",
                         WRITE_PARITY, word_frame, word_index, word_data, words[current_frame * 256 + int'(word_index)]);
                errors = errors + 1;
            end
            position = position + 1;
            if (position == 256) begin
                position = 0;
                next_frame = current_frame + 1;
                sweep_delivered = sweep_delivered + 1;
                delivered = delivered + 1;
            end
        end
        if (sweep_end) begin
            $display("engine %0d sweep %0d: %0d frames delivered, %0d dropped, %0d due",
                     WRITE_PARITY, sweep, sweep_delivered, sweep_drops, sweep_frames);
            if (position != 0 || sweep_delivered + sweep_drops != sweep_frames) begin
                $display("FAIL: engine %0d sweep %0d: delivered and dropped frames do not add up", WRITE_PARITY, sweep);
                errors = errors + 1;
            end
            if (sweeps[sweep][13:12] == 2'd0 && sweep_drops != 0) begin
                $display("FAIL: engine %0d sweep %0d: dropped a frame although reads kept up", WRITE_PARITY, sweep);
                errors = errors + 1;
            end
            if (sweeps[sweep][13:12] == 2'd1 && sweep_drops == 0) begin
                $display("FAIL: engine %0d sweep %0d: no frame was dropped under a stalled readout", WRITE_PARITY, sweep);
                errors = errors + 1;
            end
            sweep_first = sweep_first + sweep_frames;
            next_frame = sweep_first;
            sweep = sweep + 1;
            sweep_frames = sweep < int'(counts[2]) ? int'(sweeps[sweep][11:0]) : 0;
            sweep_delivered = 0;
            sweep_drops = 0;
        end
    end

endmodule
