// FFT stage with a single-port feedback buffer of sample pairs

module fft_paired_stage (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_tag,
    input  wire        in_second_half,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [8:0]  out_tag,
    output wire        buffer_enable,
    output wire        buffer_write,
    output wire [5:0]  buffer_address,
    output reg  [63:0] buffer_write_data,
    input  wire [63:0] buffer_read_data
);

    // Share the port between pair writes and prefetch reads
    // A completed pair is written in the next cycle and reads take the cycles left over.
    // Pairs complete at most every second cycle, so the reads keep pace.
    reg        write_pending;
    reg  [5:0] write_pointer;
    reg  [5:0] read_pointer;
    reg  [2:0] outstanding;
    wire       read_now = ~write_pending & ~outstanding[2];

    assign buffer_enable = write_pending | read_now;
    assign buffer_write = write_pending;
    assign buffer_address = write_pending ? write_pointer : read_pointer;

    // Prefetch buffer words
    reg       pair_half;
    reg       read_issued_1;
    reg       read_issued_2;
    reg [1:0] fill_pointer;
    reg [1:0] drain_pointer;
    wire      pair_done = in_valid & pair_half;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pointer <= 6'd0;
            outstanding <= 3'd0;
            read_issued_1 <= 1'b0;
            read_issued_2 <= 1'b0;
            fill_pointer <= 2'd0;
            drain_pointer <= 2'd0;
            pair_half <= 1'b0;
        end else begin
            if (read_now) begin
                read_pointer <= read_pointer + 6'd1;
            end
            outstanding <= outstanding + {2'd0, read_now} - {2'd0, pair_done};
            read_issued_1 <= read_now;
            read_issued_2 <= read_issued_1;
            if (read_issued_2) begin
                fill_pointer <= fill_pointer + 2'd1;
            end
            if (pair_done) begin
                drain_pointer <= drain_pointer + 2'd1;
            end
            if (in_valid) begin
                pair_half <= ~pair_half;
            end
        end
    end

    // Queue the read data
    reg [63:0] queue [0:3];

    always @(posedge clk) begin
        if (read_issued_2) begin
            queue[fill_pointer] <= buffer_read_data;
        end
    end

    wire [63:0] head = queue[drain_pointer];
    wire [31:0] delayed = pair_half ? head[63:32] : head[31:0];

    // Combine with the delayed sample
    wire [31:0] stage_out;
    wire [31:0] feedback;

    fft_butterfly u_butterfly (
        .delayed     (delayed),
        .sample      (in_data),
        .second_half (in_second_half),
        .stage_out   (stage_out),
        .feedback    (feedback)
    );

    // Assemble the pair to write
    reg [31:0] feedback_low;

    always @(posedge clk) begin
        if (in_valid & ~pair_half) begin
            feedback_low <= feedback;
        end
    end

    always @(posedge clk) begin
        if (pair_done) begin
            buffer_write_data <= {feedback, feedback_low};
        end
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pending <= 1'b0;
            write_pointer <= 6'd0;
            out_valid <= 1'b0;
        end else begin
            write_pending <= pair_done;
            if (write_pending) begin
                write_pointer <= write_pointer + 6'd1;
            end
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            out_data <= stage_out;
            out_tag <= in_tag;
        end
    end

endmodule
