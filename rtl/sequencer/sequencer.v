// Sweep sequencer

module sequencer (
    input  wire        clk,
    input  wire        core_reset_n,

    input  wire        sweep_active,
    input  wire        sweep_sync,

    input  wire        cfg_enable,
    input  wire [15:0] cfg_offset_i,
    input  wire [15:0] cfg_offset_q,
    input  wire [15:0] cfg_gain_i,
    input  wire [15:0] cfg_gain_q,
    input  wire [7:0]  cfg_loop,
    input  wire [31:0] cfg_init_inc,
    input  wire [31:0] cfg_step,
    input  wire [11:0] cfg_frame_limit,

    output wire        start_now,
    output reg         track_start,
    output reg         track_sync,
    output reg         track_active,
    output reg  [15:0] snap_offset_i,
    output reg  [15:0] snap_offset_q,
    output reg  [15:0] snap_gain_i,
    output reg  [15:0] snap_gain_q,
    output reg  [7:0]  snap_loop,
    output reg  [31:0] snap_init_inc,
    output reg  [31:0] snap_step,
    output reg  [11:0] snap_frame_limit,
    output wire        sweep_start,
    output reg         parity,

    input  wire        strobe,
    input  wire        flush,
    input  wire        clamp_high,
    input  wire        clamp_low,
    input  wire        front_busy,
    input  wire        resampled_valid,
    input  wire        window_busy,
    input  wire        fold_valid_a,
    input  wire        fold_valid_b,
    input  wire        engine_busy_a,
    input  wire        engine_busy_b,
    input  wire        frame_pending_a,
    input  wire        frame_pending_b,
    input  wire        dropped_a,
    input  wire        dropped_b,
    input  wire        frame_done,
    input  wire        readout_busy,

    output reg  [4:0]  status_events,
    output reg         sweep_busy,
    output reg         core_in_reset,

    input  wire        core_request,
    input  wire        core_write,
    input  wire [9:0]  core_address,
    input  wire [31:0] core_write_data,
    input  wire [3:0]  core_write_strobe,
    output reg         core_acknowledge,
    output reg         core_error,
    output reg  [31:0] core_read_data,

    output reg         window_request,
    output reg         window_write,
    output reg  [8:0]  window_address,
    output reg  [31:0] window_write_data,
    output reg  [3:0]  window_write_strobe,
    input  wire        window_done,
    input  wire [31:0] window_read_data,

    output wire        enable_front,
    output wire        enable_resample,
    output wire        enable_window,
    output wire        enable_fft_a,
    output wire        enable_fft_b,
    output wire        enable_readout
);

    // Keep the resamplers clocked for this many edges after their last entry, which leaves them six edges later
    localparam [3:0] STREAM_HOLD = 4'd8;

    localparam [9:0] ADDRESS_STROBES = 10'h010;
    localparam [9:0] ADDRESS_FRAMES  = 10'h011;
    localparam [9:0] ADDRESS_DROPS   = 10'h012;

    reg         active_sample;
    reg         sync_sample;
    reg         previous_active;
    reg         synced;
    reg  [1:0]  quiet_count;
    reg  [4:0]  events_delayed;
    reg  [31:0] strobe_count;
    reg  [31:0] frame_count;
    reg  [31:0] drop_count;
    reg         window_access;

    reg  [1:0]  hold_front;
    reg  [3:0]  hold_stream;
    reg  [1:0]  hold_window;
    reg  [1:0]  hold_fft_a;
    reg  [1:0]  hold_fft_b;
    reg  [1:0]  hold_readout;

    wire        rise;
    wire        in_sweep;
    wire        sync_candidate;
    wire        sync_take;
    wire        zero_step_now;
    wire        overlap_now;
    wire        quiet;
    wire [4:0]  events_now;
    wire        access_start;
    wire        access_window;
    wire        access_refused;
    reg  [31:0] counter_value;

    wire        activity_front;
    wire        activity_stream;
    wire        activity_window;
    wire        activity_fft_a;
    wire        activity_fft_b;
    wire        activity_readout;

    // Capture the sweep pins with the samples. The level registers reset to 1, so a sweep needs a low sample before it can start
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            active_sample <= 1'b1;
            previous_active <= 1'b1;
            sync_sample <= 1'b0;
        end else begin
            active_sample <= sweep_active;
            previous_active <= active_sample;
            sync_sample <= sweep_sync;
        end
    end

    // Decide start, sync and end of the sample just captured
    assign rise = active_sample && !previous_active;
    assign start_now = rise && cfg_enable && !sweep_busy;
    assign overlap_now = rise && sweep_busy;
    assign in_sweep = start_now || (track_active && active_sample && cfg_enable);
    assign sync_candidate = sync_sample && in_sweep && (start_now || !synced);
    assign sync_take = sync_candidate && (cfg_step != 32'd0);
    assign zero_step_now = sync_candidate && (cfg_step == 32'd0);

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            track_start <= 1'b0;
            track_sync <= 1'b0;
            track_active <= 1'b0;
            synced <= 1'b0;
        end else begin
            track_start <= start_now;
            track_sync <= sync_take;
            track_active <= in_sweep;
            if (start_now) begin
                synced <= sync_take;
            end else if (sync_take) begin
                synced <= 1'b1;
            end
        end
    end

    assign sweep_start = track_sync;

    // Snapshot the tracking fields at the start
    always @(posedge clk) begin
        if (start_now) begin
            snap_offset_i <= cfg_offset_i;
            snap_offset_q <= cfg_offset_q;
            snap_gain_i <= cfg_gain_i;
            snap_gain_q <= cfg_gain_q;
            snap_loop <= cfg_loop;
            snap_init_inc <= cfg_init_inc;
        end
    end

    // Snapshot the step and frame limit at the sync
    always @(posedge clk) begin
        if (sync_take) begin
            snap_step <= cfg_step;
            snap_frame_limit <= cfg_frame_limit;
        end
    end

    // Hold BUSY until every unit after the start has been quiet for four cycles, which covers the hand-over gaps between units
    assign quiet = !track_active && !front_busy && !strobe && !flush && (hold_stream == 4'd0) &&
                   !resampled_valid && !window_busy && !fold_valid_a && !fold_valid_b &&
                   !engine_busy_a && !engine_busy_b && !frame_pending_a && !frame_pending_b &&
                   !readout_busy && !frame_done;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            quiet_count <= 2'd0;
            sweep_busy <= 1'b0;
        end else begin
            if (start_now || !quiet) begin
                quiet_count <= 2'd0;
            end else if (quiet_count != 2'd3) begin
                quiet_count <= quiet_count + 2'd1;
            end
            if (start_now) begin
                sweep_busy <= 1'b1;
            end else if (quiet && quiet_count == 2'd3) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // Cycle parity
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            parity <= 1'b0;
        end else begin
            parity <= !parity;
        end
    end

    // Flag the reset to the register file
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

    // Stretch status events to two cycles, so that an aclk edge always sees them
    assign events_now = {dropped_a || dropped_b, overlap_now, zero_step_now, clamp_low, clamp_high};

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            events_delayed <= 5'b00000;
            status_events <= 5'b00000;
        end else begin
            events_delayed <= events_now;
            status_events <= events_now | events_delayed;
        end
    end

    // Counters of the current sweep
    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            strobe_count <= 32'd0;
            frame_count <= 32'd0;
            drop_count <= 32'd0;
        end else if (sync_take) begin
            strobe_count <= 32'd0;
            frame_count <= 32'd0;
            drop_count <= 32'd0;
        end else begin
            if (strobe) begin
                strobe_count <= strobe_count + 32'd1;
            end
            if (frame_done) begin
                frame_count <= frame_count + 32'd1;
            end
            if (dropped_a || dropped_b) begin
                drop_count <= drop_count + {31'd0, dropped_a && dropped_b} + 32'd1;
            end
        end
    end

    // Core access from the register file
    assign access_start = core_request && !core_acknowledge && !window_access;
    assign access_window = core_address[9];
    assign access_refused = sweep_busy || start_now;

    always @(*) begin
        case (core_address)
            ADDRESS_STROBES: counter_value = strobe_count;
            ADDRESS_FRAMES:  counter_value = frame_count;
            ADDRESS_DROPS:   counter_value = drop_count;
            default:         counter_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_acknowledge <= 1'b0;
            window_access <= 1'b0;
            window_request <= 1'b0;
        end else begin
            window_request <= 1'b0;
            if (access_start && access_window && !access_refused) begin
                window_access <= 1'b1;
                window_request <= 1'b1;
            end else if (access_start) begin
                core_acknowledge <= 1'b1;
            end else if (window_access && window_done) begin
                window_access <= 1'b0;
                core_acknowledge <= 1'b1;
            end else if (core_acknowledge && !core_request) begin
                core_acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access_start && access_window && !access_refused) begin
            window_write <= core_write;
            window_address <= core_address[8:0];
            window_write_data <= core_write_data;
            window_write_strobe <= core_write_strobe;
        end
    end

    always @(posedge clk) begin
        if (access_start && (!access_window || access_refused)) begin
            core_error <= access_window;
            core_read_data <= access_window ? 32'd0 : counter_value;
        end else if (window_access && window_done) begin
            core_error <= 1'b0;
            core_read_data <= window_write ? 32'd0 : window_read_data;
        end
    end

    // Keep each gate open for a few edges after its last activity, so that valid and event registers clear
    assign activity_front = track_active || front_busy;
    assign activity_stream = strobe || flush;
    assign activity_window = resampled_valid || window_busy || window_access;
    assign activity_fft_a = fold_valid_a || engine_busy_a || frame_pending_a || sweep_start;
    assign activity_fft_b = fold_valid_b || engine_busy_b || frame_pending_b || sweep_start;
    assign activity_readout = frame_pending_a || frame_pending_b || readout_busy;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            hold_front <= 2'd0;
            hold_stream <= 4'd0;
            hold_window <= 2'd0;
            hold_fft_a <= 2'd0;
            hold_fft_b <= 2'd0;
            hold_readout <= 2'd0;
        end else begin
            hold_front <= activity_front ? 2'd3 : hold_front - {1'b0, hold_front != 2'd0};
            hold_stream <= activity_stream ? STREAM_HOLD : hold_stream - {3'd0, hold_stream != 4'd0};
            hold_window <= activity_window ? 2'd3 : hold_window - {1'b0, hold_window != 2'd0};
            hold_fft_a <= activity_fft_a ? 2'd3 : hold_fft_a - {1'b0, hold_fft_a != 2'd0};
            hold_fft_b <= activity_fft_b ? 2'd3 : hold_fft_b - {1'b0, hold_fft_b != 2'd0};
            hold_readout <= activity_readout ? 2'd3 : hold_readout - {1'b0, hold_readout != 2'd0};
        end
    end

    // Open every gate while the core is in reset. A reset that is already low when simulation starts has no falling edge,
    // so the units need clock edges to clear.
    //
    // The tracking input registers take sample a at the edge before the start is known, so the raw rise of the pin also
    // opens the front gate.
    assign enable_front = core_in_reset || (sweep_active && !active_sample) || start_now || activity_front || (hold_front != 2'd0);
    assign enable_resample = core_in_reset || activity_stream || (hold_stream != 4'd0);
    assign enable_window = core_in_reset || activity_window || (hold_window != 2'd0);
    assign enable_fft_a = core_in_reset || activity_fft_a || (hold_fft_a != 2'd0);
    assign enable_fft_b = core_in_reset || activity_fft_b || (hold_fft_b != 2'd0);
    assign enable_readout = core_in_reset || activity_readout || (hold_readout != 2'd0);

endmodule
