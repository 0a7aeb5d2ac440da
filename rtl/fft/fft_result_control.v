// FFT frame tracking and result buffer control

module fft_result_control (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        write_cycle,
    input  wire        sweep_start,
    input  wire [11:0] snap_frame_limit,
    input  wire        fold_valid,
    input  wire [8:0]  fold_index,
    input  wire        fold_real,
    input  wire [11:0] fold_frame,
    input  wire        out_valid,
    input  wire [31:0] out_data,
    input  wire [8:0]  out_tag,
    output wire        result_enable,
    output wire        result_write,
    output wire [8:0]  result_address,
    output wire [63:0] result_write_data,
    input  wire [63:0] result_read_data,
    input  wire        word_request,
    output reg         word_valid,
    output wire [63:0] word_data,
    output reg  [7:0]  word_index,
    output reg  [11:0] word_frame,
    output reg         frame_pending,
    output reg         dropped,
    output reg         engine_busy
);

    // Track frame completeness at the input
    reg         block_open;
    reg         block_real;
    reg         input_pending;
    reg  [11:0] input_frame;
    wire        block_first = fold_valid & (fold_index == 9'd0);
    wire        block_last = fold_valid & (fold_index == 9'd511);
    wire        within_limit = (snap_frame_limit == 12'd0) | (fold_frame < snap_frame_limit);
    wire        block_complete = block_open & block_real & fold_real & within_limit;

    // Find the frame boundary at the output, where output m carries the tag m - 1
    wire        output_start = out_valid & (out_tag == 9'd511);
    wire        output_pair = out_valid & ~out_tag[0];
    wire [7:0]  output_word = out_tag[8:1];
    wire        output_last = output_word == 8'd255;
    wire [7:0]  output_position = beat_position(output_word);
    reg         output_writing;
    reg  [11:0] output_frame;
    reg  [31:0] output_low;

    // Hold one pair until the write parity
    reg         hold_pending;
    reg  [63:0] hold_data;
    reg  [7:0]  hold_word;
    reg  [7:0]  hold_position;
    reg         hold_last;
    reg  [11:0] hold_frame;

    // Keep slot and read state
    reg  [1:0]  full;
    reg         last_slot;
    reg         read_slot;
    reg  [7:0]  read_count;
    reg  [7:0]  read_word;
    reg  [11:0] slot_frame [0:1];
    wire        write_slot = ~last_slot;

    // Apply the drop rule
    // A full write slot that the reader is not on is taken as unread, because the reader
    // always works on the older of two frames.
    wire        reader_ahead = (read_slot == write_slot) & (hold_position < read_count);
    wire        unread = full[write_slot] & ~reader_ahead;
    wire        write_attempt = write_cycle & hold_pending;
    wire        write_now = write_attempt & ~unread;
    wire        drop_now = write_attempt & unread;
    wire        cancel = drop_now & ~hold_last;
    wire        write_last = write_now & hold_last;

    // Serve word requests
    wire        read_now = word_request & ~write_cycle & full[read_slot];
    wire        read_last = read_now & (read_count == 8'd255);
    wire [7:0]  read_count_next = read_count + 8'd1;
    wire [7:0]  read_word_next = beat_word(read_count_next);

    wire [1:0]  full_set = write_last ? (write_slot ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]  full_clear = read_last ? (read_slot ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]  full_next = sweep_start ? 2'b00 : (full | full_set) & ~full_clear;
    wire        read_slot_next = ~sweep_start & (read_slot ^ read_last);

    // Accumulate fold_real over the block
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            block_open <= 1'b0;
            block_real <= 1'b0;
            input_pending <= 1'b0;
        end else if (sweep_start) begin
            block_open <= 1'b0;
            block_real <= 1'b0;
            input_pending <= 1'b0;
        end else begin
            if (block_first) begin
                block_open <= 1'b1;
                block_real <= fold_real;
            end else if (block_last) begin
                block_open <= 1'b0;
            end else if (fold_valid) begin
                block_real <= block_real & fold_real;
            end
            if (block_last) begin
                input_pending <= block_complete;
            end else if (output_start) begin
                input_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (block_last) begin
            input_frame <= fold_frame;
        end
    end

    // Pair the outputs
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            output_writing <= 1'b0;
            hold_pending <= 1'b0;
        end else if (sweep_start) begin
            output_writing <= 1'b0;
            hold_pending <= 1'b0;
        end else begin
            if (output_start) begin
                output_writing <= input_pending;
            end else if (output_pair & output_last) begin
                output_writing <= 1'b0;
            end else if (cancel) begin
                output_writing <= 1'b0;
            end
            if (output_pair) begin
                hold_pending <= output_writing & ~cancel;
            end else if (write_attempt) begin
                hold_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (output_start) begin
            output_frame <= input_frame;
        end
        if (out_valid & out_tag[0]) begin
            output_low <= out_data;
        end
        if (output_pair) begin
            hold_data <= {out_data, output_low};
            hold_word <= output_word;
            hold_position <= output_position;
            hold_last <= output_last;
            hold_frame <= output_frame;
        end
    end

    // Update the slots
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            full <= 2'b00;
            last_slot <= 1'b1;
            read_slot <= 1'b0;
            read_count <= 8'd0;
            read_word <= 8'd0;
            frame_pending <= 1'b0;
            dropped <= 1'b0;
            engine_busy <= 1'b0;
        end else begin
            full <= full_next;
            read_slot <= read_slot_next;
            frame_pending <= full_next[read_slot_next];
            dropped <= drop_now & ~sweep_start;
            engine_busy <= input_pending | output_writing | hold_pending;
            if (sweep_start) begin
                last_slot <= 1'b1;
                read_count <= 8'd0;
                read_word <= 8'd0;
            end else begin
                if (write_last) begin
                    last_slot <= write_slot;
                end
                if (read_now) begin
                    read_count <= read_count_next;
                    read_word <= read_word_next;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (write_last) begin
            slot_frame[write_slot] <= hold_frame;
        end
    end

    // Drive the result buffer port
    assign result_enable = write_now | read_now;
    assign result_write = write_now;
    assign result_address = write_cycle ? {write_slot, hold_word} : {read_slot, read_word};
    assign result_write_data = hold_data;

    // Return the word two cycles after the request
    reg        read_valid_1;
    reg [7:0]  read_word_1;
    reg [11:0] read_frame_1;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_valid_1 <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_valid_1 <= read_now;
            word_valid <= read_valid_1;
        end
    end

    always @(posedge clk) begin
        if (read_now) begin
            read_word_1 <= read_word;
            read_frame_1 <= slot_frame[read_slot];
        end
        if (read_valid_1) begin
            word_index <= read_word_1;
            word_frame <= read_frame_1;
        end
    end

    assign word_data = result_read_data;

    // Read order position of word j (inverse of beat_word)
    function [7:0] beat_position;
        input [7:0] word;
        integer q;
        integer b;
        begin
            beat_position = word;
            for (q = 2; q < 8; q = q + 1) begin
                if ((word >> q) == 8'd1) begin
                    beat_position[0] = word[q - 1];
                    for (b = 1; b < q; b = b + 1) begin
                        beat_position[b] = word[b - 1] ^ word[q - 1];
                    end
                end
            end
        end
    endfunction

    // Word read at position r: 0, 1, then 2^q + i and 2^(q+1) - 1 - i in each octave q
    function [7:0] beat_word;
        input [7:0] position;
        integer q;
        integer b;
        begin
            beat_word = position;
            for (q = 2; q < 8; q = q + 1) begin
                if ((position >> q) == 8'd1) begin
                    beat_word[q - 1] = position[0];
                    for (b = 0; b < q - 1; b = b + 1) begin
                        beat_word[b] = position[b + 1] ^ position[0];
                    end
                end
            end
        end
    endfunction

endmodule
