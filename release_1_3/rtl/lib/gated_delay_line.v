// Delay line kept in place
//
// A delay of DEPTH shifts: the oldest word waits in a head register and the other DEPTH - 1 words stay where they
// were written, each behind its own clock gate, so that a shift clocks the head and one word instead of the whole
// line. The output comes straight from the head register.
//
// The shift count is reset, the words are not. The words are visited in the Gray order of the count, so that the read
// select changes one bit a shift, and the write data reaches only the group of GROUP words that holds the next write.

module gated_delay_line #(
    parameter WIDTH = 32,
    parameter DEPTH = 32,
    parameter GROUP = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             test_enable,
    input  wire             shift,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    localparam WORDS = DEPTH - 1;
    localparam POINTER_BITS = $clog2(WORDS);
    localparam SLOTS = 1 << POINTER_BITS;
    localparam GROUP_BITS = $clog2(GROUP);
    localparam GROUPS = (WORDS + GROUP - 1) / GROUP;

    // Count of a Gray code
    function integer gray_count;
        input integer gray;
        integer bit_index;
        begin
            gray_count = 0;
            for (bit_index = POINTER_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_count = gray_count | ((((gray_count >> (bit_index + 1)) ^ (gray >> bit_index)) & 1) << bit_index);
            end
        end
    endfunction

    reg  [POINTER_BITS-1:0] count;
    wire [POINTER_BITS-1:0] pointer = count ^ (count >> 1);
    reg  [WIDTH-1:0]        head;
    wire [WIDTH*SLOTS-1:0]  words;

    // Shift count
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= {POINTER_BITS{1'b0}};
        end else if (shift) begin
            count <= (count >= WORDS - 1) ? {POINTER_BITS{1'b0}} : count + 1'b1;
        end
    end

    // Head
    always @(posedge clk) begin
        if (shift) begin
            head <= words[WIDTH*pointer +: WIDTH];
        end
    end

    // Write data, one copy a group
    wire [WIDTH*GROUPS-1:0] group_data;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            if (GROUPS > 1) begin : gated
                wire active = (count >> GROUP_BITS) == g;

                assign group_data[WIDTH*g +: WIDTH] = in_data & {WIDTH{active}};
            end else begin : direct
                assign group_data[WIDTH*g +: WIDTH] = in_data;
            end
        end
    endgenerate

    // Words, one clock gate each, at the slots that the Gray codes of counts 0 to WORDS - 1 name
    genvar w;
    generate
        for (w = 0; w < SLOTS; w = w + 1) begin : slot
            if (gray_count(w) < WORDS) begin : word
                localparam GROUP_INDEX = gray_count(w) / GROUP;

                wire             word_clk;
                wire             write = shift && (pointer == w);
                reg  [WIDTH-1:0] data;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write),
                    .test_enable (test_enable),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    data <= group_data[WIDTH*GROUP_INDEX +: WIDTH];
                end

                assign words[WIDTH*w +: WIDTH] = data;
            end else begin : unused
                assign words[WIDTH*w +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign out_data = head;

endmodule
