// Delay line kept in place
//
// A delay of DEPTH shifts: the oldest word waits in a head register and the other DEPTH - 1 words stay where they
// were written, each behind its own clock gate, so that a shift clocks the head and one word instead of the whole
// line. The output comes straight from the head register. The pointer, like the words, has no reset: any start
// value, unused codes included, comes back into the range within one pass.

module gated_delay_line #(
    parameter WIDTH = 32,
    parameter DEPTH = 32
) (
    input  wire             clk,
    input  wire             test_enable,
    input  wire             shift,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    localparam WORDS = DEPTH - 1;
    localparam POINTER_BITS = $clog2(WORDS);
    localparam SLOTS = 1 << POINTER_BITS;

    reg  [POINTER_BITS-1:0] pointer;
    reg  [WIDTH-1:0]        head;
    wire [WIDTH*SLOTS-1:0]  words;

    // Pointer and head
    always @(posedge clk) begin
        if (shift) begin
            pointer <= (pointer >= WORDS - 1) ? {POINTER_BITS{1'b0}} : pointer + 1'b1;
            head <= words[WIDTH*pointer +: WIDTH];
        end
    end

    // Words, one clock gate each
    genvar w;
    generate
        for (w = 0; w < SLOTS; w = w + 1) begin : slot
            if (w < WORDS) begin : word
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
                    data <= in_data;
                end

                assign words[WIDTH*w +: WIDTH] = data;
            end else begin : unused
                assign words[WIDTH*w +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign out_data = head;

endmodule
