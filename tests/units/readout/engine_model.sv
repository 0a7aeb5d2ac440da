// Result buffer stand-in for the readout testbench

module engine_model #(
    parameter READ_PARITY = 1,
    parameter FIRST_FRAME = 0,
    parameter FRAMES = 4
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        parity,
    input  wire        word_request,
    input  int         available,
    input  wire        linger,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg  [7:0]  word_index,
    output reg  [11:0] word_frame,
    output reg         frame_pending
);

    reg [63:0] words [0:FRAMES * 256 - 1];
    reg [7:0]  order [0:255];
    int        requested;
    int        linger_count;
    int        unanswered;
    reg        stage_valid;
    reg [63:0] stage_data;
    reg [7:0]  stage_index;
    reg [11:0] stage_frame;
    string     words_file;
    string     order_file;

    initial begin
        if (!$value$plusargs(READ_PARITY ? "words_a=%s" : "words_b=%s", words_file)) begin
            $fatal(1, "engine_model: no words file");
        end
        if (!$value$plusargs("order=%s", order_file)) begin
            $fatal(1, "engine_model: no order file");
        end
        $readmemh(words_file, words);
        $readmemh(order_file, order);
    end

    // Answer each request two cycles later, as the result buffer does
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            requested <= 0;
            linger_count <= 0;
            unanswered <= 0;
            stage_valid <= 1'b0;
            word_valid <= 1'b0;
            frame_pending <= 1'b0;
        end else begin
            stage_valid <= 1'b0;
            if (word_request) begin
                if (parity != READ_PARITY[0]) begin
                    $error("engine_model: request in parity %0d", parity);
                end
                if (requested < available * 256) begin
                    stage_valid <= 1'b1;
                    stage_index <= order[requested % 256];
                    stage_data <= words[(requested / 256) * 256 + order[requested % 256]];
                    stage_frame <= 12'(FIRST_FRAME + 2 * (requested / 256));
                    requested <= requested + 1;
                    if (linger && requested % 256 == 255) begin
                        linger_count <= 4;
                    end
                end else begin
                    unanswered <= unanswered + 1;
                end
            end
            if (linger_count > 0) begin
                linger_count <= linger_count - 1;
            end
            word_valid <= stage_valid;
            word_data <= stage_data;
            word_index <= stage_index;
            word_frame <= stage_frame;
            frame_pending <= (requested + (word_request && requested < available * 256 ? 1 : 0)) < available * 256 || linger_count > 1;
        end
    end

endmodule
