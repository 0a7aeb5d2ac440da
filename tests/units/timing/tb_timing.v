// Front-end testbench

`timescale 1ns / 1ps

module tb_timing;

    localparam MAX_CYCLES = 16384;
    localparam DRAIN = 48;

    reg         clk = 1'b0;
    reg         core_reset_n = 1'b0;
    reg  [13:0] adc_i = 14'd0;
    reg  [13:0] adc_q = 14'd0;
    reg  [13:0] adc_x = 14'd0;
    reg  [13:0] adc_y = 14'd0;
    reg         start_now = 1'b0;
    reg         sync_now = 1'b0;
    reg         active_now = 1'b0;
    reg  [15:0] cfg_offset_i = 16'd0;
    reg  [15:0] cfg_offset_q = 16'd0;
    reg  [15:0] cfg_gain_i = 16'd0;
    reg  [15:0] cfg_gain_q = 16'd0;
    reg  [7:0]  cfg_loop = 8'd0;
    reg  [31:0] cfg_init_inc = 32'd0;
    reg  [31:0] cfg_step = 32'd0;

    // Sequencer flags and snapshot
    reg         track_start;
    reg         track_sync;
    reg         track_active;
    reg  [15:0] snap_offset_i;
    reg  [15:0] snap_offset_q;
    reg  [15:0] snap_gain_i;
    reg  [15:0] snap_gain_q;
    reg  [7:0]  snap_loop;
    reg  [31:0] snap_init_inc;
    reg  [31:0] snap_step;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            track_start <= 1'b0;
            track_sync <= 1'b0;
            track_active <= 1'b0;
        end else begin
            track_start <= start_now;
            track_sync <= sync_now;
            track_active <= active_now;
        end
    end

    always @(posedge clk) begin
        if (start_now) begin
            snap_offset_i <= cfg_offset_i;
            snap_offset_q <= cfg_offset_q;
            snap_gain_i <= cfg_gain_i;
            snap_gain_q <= cfg_gain_q;
            snap_loop <= cfg_loop;
            snap_init_inc <= cfg_init_inc;
        end
        if (sync_now) begin
            snap_step <= cfg_step;
        end
    end

    // Units under test
    wire [35:0] increment;
    wire        increment_sync;
    wire        increment_active;
    wire        tracking_busy;
    wire        strobe;
    wire        flush;
    wire        first;
    wire [11:0] mu;
    wire        clamp_high;
    wire        clamp_low;
    wire        front_busy;
    wire [63:0] x_taps;
    wire [63:0] y_taps;

    tracking u_tracking (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .adc_i            (adc_i),
        .adc_q            (adc_q),
        .start_now        (start_now),
        .track_start      (track_start),
        .track_sync       (track_sync),
        .track_active     (track_active),
        .cfg_offset_i     (cfg_offset_i),
        .cfg_offset_q     (cfg_offset_q),
        .snap_offset_i    (snap_offset_i),
        .snap_offset_q    (snap_offset_q),
        .snap_gain_i      (snap_gain_i),
        .snap_gain_q      (snap_gain_q),
        .snap_loop        (snap_loop),
        .snap_init_inc    (snap_init_inc),
        .increment        (increment),
        .increment_sync   (increment_sync),
        .increment_active (increment_active),
        .tracking_busy    (tracking_busy)
    );

    timing_unit u_timing (
        .clk              (clk),
        .core_reset_n     (core_reset_n),
        .increment        (increment),
        .increment_sync   (increment_sync),
        .increment_active (increment_active),
        .tracking_busy    (tracking_busy),
        .snap_step        (snap_step),
        .strobe           (strobe),
        .flush            (flush),
        .first            (first),
        .mu               (mu),
        .clamp_high       (clamp_high),
        .clamp_low        (clamp_low),
        .front_busy       (front_busy)
    );

    beat_delay u_beat_delay (
        .clk    (clk),
        .adc_x  (adc_x),
        .adc_y  (adc_y),
        .x_taps (x_taps),
        .y_taps (y_taps)
    );

    always #3.90625 clk = ~clk;

    // Vectors
    reg [203:0] stimulus [0:MAX_CYCLES-1];
    reg [147:0] expected [0:MAX_CYCLES+63];
    reg [31:0]  length_word [0:0];
    reg [203:0] word;
    reg [147:0] want;
    string      vector_dir;
    integer     length;
    integer     cycle;
    integer     errors = 0;
    integer     strobes = 0;
    integer     flushes = 0;
    integer     firsts = 0;
    integer     highs = 0;
    integer     lows = 0;

    task automatic check(input integer edge_number);
        want = expected[edge_number];
        if ({clamp_low, clamp_high, flush, strobe} !== want[147:144]) begin
            if (errors < 10) begin
                $display("mismatch at edge %0d: strobe %b flush %b high %b low %b, expected %b", edge_number,
                         strobe, flush, clamp_high, clamp_low, want[147:144]);
            end
            errors = errors + 1;
        end else if (strobe && ({first, mu, x_taps, y_taps} !== {want[140], want[139:0]})) begin
            if (errors < 10) begin
                $display("mismatch at edge %0d: first %b mu %0d taps %016x %016x, expected %b %0d %016x %016x",
                         edge_number, first, mu, x_taps, y_taps, want[140], want[139:128], want[127:64],
                         want[63:0]);
            end
            errors = errors + 1;
        end
        if ((strobe || flush || clamp_high || clamp_low) && !front_busy) begin
            if (errors < 10) begin
                $display("front_busy low with an entry at edge %0d", edge_number);
            end
            errors = errors + 1;
        end
        strobes = strobes + strobe;
        flushes = flushes + flush;
        firsts = firsts + (strobe && first);
        highs = highs + clamp_high;
        lows = lows + clamp_low;
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            vector_dir = "build/frontend/timing";
        end
        $readmemh({vector_dir, "/length.hex"}, length_word);
        length = length_word[0];
        if (length <= 0 || length > MAX_CYCLES) begin
            $display("FAIL: no vectors in %s", vector_dir);
            $finish;
        end
        $readmemh({vector_dir, "/stimulus.hex"}, stimulus, 0, length - 1);
        $readmemh({vector_dir, "/expect_timing.hex"}, expected, 0, length + 63);
        $display("tb: %0d cycles from %s", length, vector_dir);

        // Reset
        repeat (4) @(posedge clk);
        #1;
        core_reset_n = 1'b1;

        // Play one sample a cycle and check every edge
        for (cycle = 0; cycle < length + DRAIN; cycle = cycle + 1) begin
            word = (cycle < length) ? stimulus[cycle] : 204'd0;
            adc_i = word[13:0];
            adc_q = word[29:16];
            adc_x = word[45:32];
            adc_y = word[61:48];
            @(posedge clk);
            #1;
            active_now = word[64];
            start_now = word[65];
            sync_now = word[66];
            cfg_offset_i = word[83:68];
            cfg_offset_q = word[99:84];
            cfg_gain_i = word[115:100];
            cfg_gain_q = word[131:116];
            cfg_loop = word[139:132];
            cfg_init_inc = word[171:140];
            cfg_step = word[203:172];
            check(cycle);
            if (cycle % 2000 == 1999) begin
                $display("tb: edge %0d, %0d strobes, %0d flush entries, %0d high and %0d low clamps, %0d errors",
                         cycle, strobes, flushes, highs, lows, errors);
            end
        end

        if (front_busy) begin
            $display("front_busy still high after the last sweep");
            errors = errors + 1;
        end
        $display("tb: %0d strobes (%0d first), %0d flush entries, %0d high and %0d low clamps", strobes, firsts,
                 flushes, highs, lows);
        if (errors == 0 && strobes > 0 && flushes > 0 && highs > 0 && lows > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
