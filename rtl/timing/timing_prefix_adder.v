// Kogge-Stone adder, 33 bits

module timing_prefix_adder (
    input  wire [32:0] a,
    input  wire [32:0] b,
    output wire [32:0] sum
);

    localparam WIDTH = 33;
    localparam LEVELS = 5;

    // Carries are needed into bits 1 to 32 only, so the network spans bits 0 to 31
    wire [WIDTH-2:0] carry_generate [0:LEVELS];
    wire [WIDTH-2:0] carry_propagate [0:LEVELS-1];
    wire [WIDTH-1:0] half_sum;

    // Form bit generate and propagate
    assign half_sum = a ^ b;
    assign carry_generate[0] = a[WIDTH-2:0] & b[WIDTH-2:0];
    assign carry_propagate[0] = half_sum[WIDTH-2:0];

    // Combine spans of 1, 2, 4, 8 and 16 bits
    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (position = 0; position < WIDTH - 1; position = position + 1) begin : g_position
                if (position >= (1 << level)) begin : g_combine
                    assign carry_generate[level+1][position] = carry_generate[level][position]
                        | (carry_propagate[level][position] & carry_generate[level][position-(1<<level)]);
                    if (level < LEVELS - 1) begin : g_span
                        assign carry_propagate[level+1][position] = carry_propagate[level][position]
                            & carry_propagate[level][position-(1<<level)];
                    end
                end else begin : g_pass
                    assign carry_generate[level+1][position] = carry_generate[level][position];
                    if (level < LEVELS - 1) begin : g_span
                        assign carry_propagate[level+1][position] = carry_propagate[level][position];
                    end
                end
            end
        end
    endgenerate

    // Add the carries into the half sums
    assign sum = half_sum ^ {carry_generate[LEVELS], 1'b0};

endmodule
