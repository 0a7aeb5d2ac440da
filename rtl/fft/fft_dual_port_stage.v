// FFT stage with a two-port feedback buffer

module fft_dual_port_stage (
    input  wire        clk,
    input  wire        core_reset_n,
    input  wire [7:0]  address_mask,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_tag,
    input  wire        in_second_half,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [8:0]  out_tag,
    output reg         buffer_write,
    output reg  [7:0]  buffer_write_address,
    output reg  [31:0] buffer_write_data,
    output wire        buffer_read,
    output wire [7:0]  buffer_read_address,
    input  wire [31:0] buffer_read_data
);

    // Prefetch buffer words
    reg [7:0] read_pointer;
    reg [2:0] outstanding;
    reg       read_issued_1;
    reg       read_issued_2;
    reg [1:0] fill_pointer;
    reg [1:0] drain_pointer;

    assign buffer_read = ~outstanding[2];
    assign buffer_read_address = read_pointer;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pointer <= 8'd0;
            outstanding <= 3'd0;
            read_issued_1 <= 1'b0;
            read_issued_2 <= 1'b0;
            fill_pointer <= 2'd0;
            drain_pointer <= 2'd0;
        end else begin
            if (buffer_read) begin
                read_pointer <= (read_pointer + 8'd1) & address_mask;
            end
            outstanding <= outstanding + {2'd0, buffer_read} - {2'd0, in_valid};
            read_issued_1 <= buffer_read;
            read_issued_2 <= read_issued_1;
            if (read_issued_2) begin
                fill_pointer <= fill_pointer + 2'd1;
            end
            if (in_valid) begin
                drain_pointer <= drain_pointer + 2'd1;
            end
        end
    end

    // Queue the read data
    reg [31:0] queue [0:3];

    always @(posedge clk) begin
        if (read_issued_2) begin
            queue[fill_pointer] <= buffer_read_data;
        end
    end

    wire [31:0] delayed = queue[drain_pointer];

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

    // Write the buffer a cycle after the sample
    reg [7:0] write_pointer;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pointer <= 8'd0;
            buffer_write <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (in_valid) begin
                write_pointer <= (write_pointer + 8'd1) & address_mask;
            end
            buffer_write <= in_valid;
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            buffer_write_address <= write_pointer;
            buffer_write_data <= feedback;
            out_data <= stage_out;
            out_tag <= in_tag;
        end
    end

endmodule
