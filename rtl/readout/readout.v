// Spectrum readout

module readout (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        parity,

    output reg         word_request_a,
    input  wire        word_valid_a,
    input  wire [63:0] word_data_a,
    input  wire [7:0]  word_index_a,
    input  wire [11:0] word_frame_a,
    input  wire        frame_pending_a,

    output reg         word_request_b,
    input  wire        word_valid_b,
    input  wire [63:0] word_data_b,
    input  wire [7:0]  word_index_b,
    input  wire [11:0] word_frame_b,
    input  wire        frame_pending_b,

    output reg  [63:0] dma_data,
    output reg  [11:0] dma_frame,
    output reg         dma_valid,
    output reg         dma_last,
    input  wire        dma_ready,

    output reg         frame_done,
    output wire        readout_busy
);

    // Beats that may be requested but not yet loaded into the output registers
    localparam [3:0] CREDITS = 4'd8;

    // Word j' of the last pair
    localparam [7:0] LAST_WORD = 8'd192;

    reg  [3:0]  committed;
    reg         request_a_delayed;
    reg         request_a_due;
    reg         request_b_delayed;
    reg         request_b_due;
    reg         first_held_a;
    reg         first_held_b;
    reg  [63:0] first_word_a;
    reg  [63:0] first_word_b;

    reg  [76:0] queue [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  queue_count;

    wire        request_now;
    wire        request_a_next;
    wire        request_b_next;
    wire        lost;

    wire        word_valid;
    wire [63:0] word_data;
    wire [7:0]  word_index;
    wire [11:0] word_frame;
    wire        first_held;
    wire [63:0] first_word;
    wire        word_single;
    wire        word_first;
    wire        word_second;

    wire [31:0] beat_low_source;
    wire [31:0] beat_high_source;
    wire [63:0] beat_one;
    wire [63:0] beat_two;
    wire [63:0] beat_zero;
    wire [76:0] entry_one;
    wire [76:0] entry_two;
    wire [1:0]  push_count;

    wire        output_load;
    wire        pop;

    // Request the next word of the engine that reads in the coming cycle, engine A in parity 1 and B in parity 0
    assign request_a_next = !parity && frame_pending_a && committed < CREDITS;
    assign request_b_next = parity && frame_pending_b && committed < CREDITS;
    assign request_now = request_a_next || request_b_next;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            word_request_a <= 1'b0;
            word_request_b <= 1'b0;
            request_a_delayed <= 1'b0;
            request_a_due <= 1'b0;
            request_b_delayed <= 1'b0;
            request_b_due <= 1'b0;
        end else begin
            word_request_a <= request_a_next;
            word_request_b <= request_b_next;
            request_a_delayed <= word_request_a;
            request_a_due <= request_a_delayed;
            request_b_delayed <= word_request_b;
            request_b_due <= request_b_delayed;
        end
    end

    // Return the credit of a request that the engine did not answer
    assign lost = (request_a_due && !word_valid_a) || (request_b_due && !word_valid_b);

    // Take the word of whichever engine answers. The parities keep them from answering together.
    assign word_valid = word_valid_a || word_valid_b;
    assign word_data = word_valid_a ? word_data_a : word_data_b;
    assign word_index = word_valid_a ? word_index_a : word_index_b;
    assign word_frame = word_valid_a ? word_frame_a : word_frame_b;
    assign first_held = word_valid_a ? first_held_a : first_held_b;
    assign first_word = word_valid_a ? first_word_a : first_word_b;

    assign word_single = word_index[7:1] == 7'd0;
    assign word_first = word_valid && !word_single && !first_held;
    assign word_second = word_valid && !word_single && first_held;

    // Hold the first word of each pair
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            first_held_a <= 1'b0;
            first_held_b <= 1'b0;
        end else begin
            if (word_valid_a && !word_single) begin
                first_held_a <= !first_held_a;
            end
            if (word_valid_b && !word_single) begin
                first_held_b <= !first_held_b;
            end
        end
    end

    always @(posedge clk) begin
        if (word_valid_a && word_first) begin
            first_word_a <= word_data_a;
        end
    end

    always @(posedge clk) begin
        if (word_valid_b && word_first) begin
            first_word_b <= word_data_b;
        end
    end

    // Pair the bins. Beat rev8(j) takes Z[k] from word j and Z[512 - k] from word j', beat rev8(j') the other halves
    assign beat_low_source = word_second ? first_word[31:0] : word_data[31:0];
    assign beat_high_source = word_data[63:32];

    readout_separate u_separate_one (
        .bin_low  (beat_low_source),
        .bin_high (beat_high_source),
        .beat     (beat_one)
    );

    readout_separate u_separate_two (
        .bin_low  (word_data[31:0]),
        .bin_high (first_word[63:32]),
        .beat     (beat_two)
    );

    // Beat 0 carries the real bins 0 and 256
    assign beat_zero = {word_data[63:48], word_data[31:16], word_data[47:32], word_data[15:0]};

    assign entry_one = {word_frame, 1'b0, (word_index == 8'd0) ? beat_zero : beat_one};
    assign entry_two = {word_frame, word_index == LAST_WORD, beat_two};
    assign push_count = word_second ? 2'd2 : (word_valid && word_single) ? 2'd1 : 2'd0;

    // Queue the beats
    always @(posedge clk) begin
        if (push_count != 2'd0) begin
            queue[write_pointer] <= entry_one;
        end
        if (push_count == 2'd2) begin
            queue[write_pointer + 3'd1] <= entry_two;
        end
    end

    // Load the output registers whenever the port is empty or the DMA takes the beat, with dma_ready as the enable
    assign output_load = !dma_valid || dma_ready;
    assign pop = output_load && queue_count != 4'd0;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queue_count <= 4'd0;
            committed <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push_count};
            read_pointer <= read_pointer + {2'd0, pop};
            queue_count <= queue_count + {2'd0, push_count} - {3'd0, pop};
            committed <= committed + {3'd0, request_now} - {3'd0, pop} - {3'd0, lost};
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dma_valid <= 1'b0;
        end else if (output_load) begin
            dma_valid <= queue_count != 4'd0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            dma_data <= queue[read_pointer][63:0];
            dma_frame <= queue[read_pointer][76:65];
        end
    end

    // Reset the last flag, a control output that must be known before the first beat
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            dma_last <= 1'b0;
        end else if (pop) begin
            dma_last <= queue[read_pointer][64];
        end
    end

    // Count a frame when its last beat is taken
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= dma_valid && dma_ready && dma_last;
        end
    end

    assign readout_busy = committed != 4'd0 || dma_valid || frame_done;

endmodule
