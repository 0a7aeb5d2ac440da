// Window memory stand-in for the AXI4-Lite testbench

module window_model (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        window_request,
    input  wire        window_write,
    input  wire [8:0]  window_address,
    input  wire [31:0] window_write_data,
    input  wire [3:0]  window_write_strobe,
    input  int         latency,
    output reg         window_done,
    output reg  [31:0] window_read_data
);

    reg [31:0] memory [0:511];
    int        countdown = 0;
    int        accesses = 0;
    reg        write_held;
    reg [8:0]  address_held;
    reg [31:0] data_held;
    reg [3:0]  strobe_held;

    initial begin
        for (int n = 0; n < 512; n = n + 1) begin
            memory[n] = 32'hdead0000 | n;
        end
    end

    // Complete each access after a programmable number of edges of the gated clock
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            countdown <= 0;
            window_done <= 1'b0;
        end else if (window_request) begin
            window_done <= 1'b0;
            if (countdown != 0) begin
                $error("window_model: request while busy");
            end
            write_held <= window_write;
            address_held <= window_address;
            data_held <= window_write_data;
            strobe_held <= window_write_strobe;
            countdown <= latency;
            accesses <= accesses + 1;
        end else if (countdown == 1) begin
            countdown <= 0;
            window_done <= 1'b1;
            if (write_held) begin
                for (int lane = 0; lane < 4; lane = lane + 1) begin
                    if (strobe_held[lane]) begin
                        memory[address_held][lane * 8 +: 8] <= data_held[lane * 8 +: 8];
                    end
                end
                window_read_data <= 32'hxxxxxxxx;
            end else begin
                window_read_data <= memory[address_held];
            end
        end else begin
            window_done <= 1'b0;
            if (countdown > 1) begin
                countdown <= countdown - 1;
            end
        end
    end

endmodule
