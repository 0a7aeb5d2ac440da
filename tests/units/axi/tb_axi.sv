// AXI4-Lite slave testbench

`timescale 1ns/1ps

module tb_axi;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg         clk = 1'b1;
    reg         aclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         aresetn = 1'b0;

    always #4 clk = !clk;
    always #8 aclk = !aclk;

    // Master side
    reg  [11:0] awaddr = 12'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         wvalid = 1'b0;
    reg         bready = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         arvalid = 1'b0;
    reg         rready = 1'b0;
    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;

    // Core side stimulus
    reg         sweep_active = 1'b0;
    reg         sweep_sync = 1'b0;
    reg         strobe = 1'b0;
    reg         clamp_high = 1'b0;
    reg         clamp_low = 1'b0;
    reg         dropped_a = 1'b0;
    reg         dropped_b = 1'b0;
    reg         frame_done = 1'b0;
    int         window_latency = 3;

    wire        core_reset_n;
    wire        axi_reset_n;
    wire        axi_enable;
    wire        aclk_gated;
    wire        window_enable;
    wire        window_clk;

    wire        cfg_enable;
    wire [15:0] cfg_offset_i;
    wire [15:0] cfg_offset_q;
    wire [15:0] cfg_gain_i;
    wire [15:0] cfg_gain_q;
    wire [7:0]  cfg_loop;
    wire [31:0] cfg_init_inc;
    wire [31:0] cfg_step;
    wire [11:0] cfg_frame_limit;
    wire [4:0]  status_events;
    wire        sweep_busy;
    wire        core_in_reset;
    wire        core_request;
    wire        core_write;
    wire [9:0]  core_address;
    wire [31:0] core_write_data;
    wire [3:0]  core_write_strobe;
    wire        core_acknowledge;
    wire        core_error;
    wire [31:0] core_read_data;
    wire        window_request;
    wire        window_write;
    wire [8:0]  window_address;
    wire [31:0] window_write_data;
    wire [3:0]  window_write_strobe;
    wire        window_done;
    wire [31:0] window_read_data;

    reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .scan_mode   (1'b0),
        .reset_n_out (core_reset_n)
    );

    reset_sync u_axi_reset_sync (
        .clk         (aclk),
        .reset_n_in  (aresetn),
        .scan_mode   (1'b0),
        .reset_n_out (axi_reset_n)
    );

    clock_gate u_gate_axi (
        .clk         (aclk),
        .enable      (axi_enable),
        .test_enable (1'b0),
        .gated_clk   (aclk_gated)
    );

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (1'b0),
        .gated_clk   (window_clk)
    );

    axi_slave dut (
        .aclk              (aclk_gated),
        .axi_reset_n       (axi_reset_n),
        .s_axi_awaddr      (awaddr),
        .s_axi_awvalid     (awvalid),
        .s_axi_awready     (awready),
        .s_axi_wdata       (wdata),
        .s_axi_wstrb       (wstrb),
        .s_axi_wvalid      (wvalid),
        .s_axi_wready      (wready),
        .s_axi_bresp       (bresp),
        .s_axi_bvalid      (bvalid),
        .s_axi_bready      (bready),
        .s_axi_araddr      (araddr),
        .s_axi_arvalid     (arvalid),
        .s_axi_arready     (arready),
        .s_axi_rdata       (rdata),
        .s_axi_rresp       (rresp),
        .s_axi_rvalid      (rvalid),
        .s_axi_rready      (rready),
        .cfg_enable        (cfg_enable),
        .cfg_offset_i      (cfg_offset_i),
        .cfg_offset_q      (cfg_offset_q),
        .cfg_gain_i        (cfg_gain_i),
        .cfg_gain_q        (cfg_gain_q),
        .cfg_loop          (cfg_loop),
        .cfg_init_inc      (cfg_init_inc),
        .cfg_step          (cfg_step),
        .cfg_frame_limit   (cfg_frame_limit),
        .status_events     (status_events),
        .sweep_busy        (sweep_busy),
        .core_in_reset     (core_in_reset),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_address      (core_address),
        .core_write_data   (core_write_data),
        .core_write_strobe (core_write_strobe),
        .core_acknowledge  (core_acknowledge),
        .core_error        (core_error),
        .core_read_data    (core_read_data),
        .clock_enable      (axi_enable)
    );

    sequencer u_sequencer (
        .clk                 (clk),
        .core_reset_n        (core_reset_n),
        .sweep_active        (sweep_active),
        .sweep_sync          (sweep_sync),
        .cfg_enable          (cfg_enable),
        .cfg_offset_i        (cfg_offset_i),
        .cfg_offset_q        (cfg_offset_q),
        .cfg_gain_i          (cfg_gain_i),
        .cfg_gain_q          (cfg_gain_q),
        .cfg_loop            (cfg_loop),
        .cfg_init_inc        (cfg_init_inc),
        .cfg_step            (cfg_step),
        .cfg_frame_limit     (cfg_frame_limit),
        .start_now           (),
        .track_start         (),
        .track_sync          (),
        .track_active        (),
        .snap_offset_i       (),
        .snap_offset_q       (),
        .snap_gain_i         (),
        .snap_gain_q         (),
        .snap_loop           (),
        .snap_init_inc       (),
        .snap_step           (),
        .snap_frame_limit    (),
        .sweep_start         (),
        .parity              (),
        .strobe              (strobe),
        .flush               (1'b0),
        .clamp_high          (clamp_high),
        .clamp_low           (clamp_low),
        .front_busy          (1'b0),
        .resampled_valid     (1'b0),
        .window_busy         (1'b0),
        .fold_valid_a        (1'b0),
        .fold_valid_b        (1'b0),
        .engine_busy_a       (1'b0),
        .engine_busy_b       (1'b0),
        .frame_pending_a     (1'b0),
        .frame_pending_b     (1'b0),
        .dropped_a           (dropped_a),
        .dropped_b           (dropped_b),
        .frame_done          (frame_done),
        .readout_busy        (1'b0),
        .status_events       (status_events),
        .sweep_busy          (sweep_busy),
        .core_in_reset       (core_in_reset),
        .core_request        (core_request),
        .core_write          (core_write),
        .core_address        (core_address),
        .core_write_data     (core_write_data),
        .core_write_strobe   (core_write_strobe),
        .core_acknowledge    (core_acknowledge),
        .core_error          (core_error),
        .core_read_data      (core_read_data),
        .window_request      (window_request),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_write_data   (window_write_data),
        .window_write_strobe (window_write_strobe),
        .window_done         (window_done),
        .window_read_data    (window_read_data),
        .enable_front        (),
        .enable_resample     (),
        .enable_window       (window_enable),
        .enable_fft_a        (),
        .enable_fft_b        (),
        .enable_readout      ()
    );

    window_model u_window (
        .clk                 (window_clk),
        .reset_n             (core_reset_n),
        .window_request      (window_request),
        .window_write        (window_write),
        .window_address      (window_address),
        .window_write_data   (window_write_data),
        .window_write_strobe (window_write_strobe),
        .latency             (window_latency),
        .window_done         (window_done),
        .window_read_data    (window_read_data)
    );

    int errors = 0;
    int skew_enabled = 1;
    int ready_percent = 60;
    int clear_hits = 0;

    task automatic fail(input string message);
        $display("FAIL at %0t: %s", $time, message);
        errors = errors + 1;
    endtask

    // Protocol monitor and a reference model of the sticky flags
    reg         bvalid_held = 1'b0;
    reg  [1:0]  bresp_held;
    reg         rvalid_held = 1'b0;
    reg  [33:0] rpayload_held;
    reg  [4:0]  flags_expected = 5'd0;
    int         writes_taken = 0;
    int         writes_answered = 0;
    int         reads_taken = 0;
    int         reads_answered = 0;

    always @(posedge aclk) begin
        if (awready != wready) begin
            fail("awready and wready differ");
        end
        if (!axi_reset_n && (awready || arready || bvalid || rvalid)) begin
            fail("a ready or valid output is high in reset");
        end
        if (bvalid_held && axi_reset_n && (!bvalid || bresp != bresp_held)) begin
            fail("write response changed before it was taken");
        end
        if (rvalid_held && axi_reset_n && (!rvalid || {rresp, rdata} != rpayload_held)) begin
            fail("read response changed before it was taken");
        end
        bvalid_held <= bvalid && !bready && axi_reset_n;
        bresp_held <= bresp;
        rvalid_held <= rvalid && !rready && axi_reset_n;
        rpayload_held <= {rresp, rdata};

        if (awvalid && awready) begin
            writes_taken = writes_taken + 1;
        end
        if (bvalid && bready) begin
            writes_answered = writes_answered + 1;
        end
        if (arvalid && arready) begin
            reads_taken = reads_taken + 1;
        end
        if (rvalid && rready) begin
            reads_answered = reads_answered + 1;
        end
        if (axi_reset_n && (writes_answered > writes_taken || reads_answered > reads_taken)) begin
            fail("a response without a transfer");
        end

        if (!axi_reset_n) begin
            flags_expected <= 5'd0;
        end else if (awvalid && awready && awaddr[11:2] == 10'h001 && wstrb[0]) begin
            if ((status_events & wdata[4:0]) != 5'd0) begin
                clear_hits = clear_hits + 1;
            end
            flags_expected <= (flags_expected & ~wdata[4:0]) | status_events;
        end else begin
            flags_expected <= flags_expected | status_events;
        end
    end

    always @(negedge aclk) begin
        if (axi_reset_n && dut.status_flags != flags_expected) begin
            fail($sformatf("status flags %05b, expected %05b", dut.status_flags, flags_expected));
        end
    end

    // Master tasks, which give up when the slave is reset under them
    task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe_bits, output [1:0] response, output bit lost);
        int skew;
        lost = 1'b0;
        skew = skew_enabled ? $urandom_range(2) : 0;
        #1;
        awaddr = address;
        wdata = data;
        wstrb = strobe_bits;
        if (skew == 1) begin
            awvalid = 1'b1;
            @(posedge aclk);
            #1;
        end
        awvalid = 1'b1;
        wvalid = 1'b1;
        do begin
            @(posedge aclk);
            if (!axi_reset_n) begin
                lost = 1'b1;
            end
        end while (!(awready && wready) && !lost);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        while (!lost) begin
            bready = ($urandom_range(99) < ready_percent);
            @(posedge aclk);
            if (!axi_reset_n) begin
                lost = 1'b1;
            end else if (bvalid && bready) begin
                response = bresp;
                break;
            end
            #1;
        end
        #1;
        bready = 1'b0;
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response, output bit lost);
        lost = 1'b0;
        #1;
        araddr = address;
        arvalid = 1'b1;
        do begin
            @(posedge aclk);
            if (!axi_reset_n) begin
                lost = 1'b1;
            end
        end while (!arready && !lost);
        #1;
        arvalid = 1'b0;
        while (!lost) begin
            rready = ($urandom_range(99) < ready_percent);
            @(posedge aclk);
            if (!axi_reset_n) begin
                lost = 1'b1;
            end else if (rvalid && rready) begin
                data = rdata;
                response = rresp;
                break;
            end
            #1;
        end
        #1;
        rready = 1'b0;
    endtask

    task automatic write_expect(input [11:0] address, input [31:0] data, input [3:0] strobe_bits, input [1:0] expected);
        reg [1:0] response;
        bit lost;
        axi_write(address, data, strobe_bits, response, lost);
        if (lost || response != expected) begin
            fail($sformatf("write %03x: response %02b lost %0d, expected %02b", address, response, lost, expected));
        end
    endtask

    task automatic read_expect(input [11:0] address, input [31:0] expected, input [1:0] expected_response);
        reg [31:0] data;
        reg [1:0] response;
        bit lost;
        axi_read(address, data, response, lost);
        if (lost || response != expected_response || data != expected) begin
            fail($sformatf("read %03x: %08x response %02b lost %0d, expected %08x %02b", address, data, response, lost,
                           expected, expected_response));
        end
    endtask

    task automatic read_value(input [11:0] address, output [31:0] data);
        reg [1:0] response;
        bit lost;
        axi_read(address, data, response, lost);
        if (lost || response != OKAY) begin
            fail($sformatf("read %03x: response %02b lost %0d", address, response, lost));
        end
    endtask

    task automatic pulse(ref reg line);
        @(posedge clk);
        #1;
        line = 1'b1;
        @(posedge clk);
        #1;
        line = 1'b0;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic check_reset_values();
        read_expect(12'h000, 32'h0000_0000, OKAY);
        read_expect(12'h004, 32'h0000_0000, OKAY);
        read_expect(12'h008, 32'h0000_0000, OKAY);
        read_expect(12'h00C, 32'h0000_0000, OKAY);
        read_expect(12'h010, 32'h0000_4000, OKAY);
        read_expect(12'h014, 32'h0000_4000, OKAY);
        read_expect(12'h018, 32'h0000_0602, OKAY);
        read_expect(12'h01C, 32'h0000_0000, OKAY);
        read_expect(12'h020, 32'h0000_0000, OKAY);
        read_expect(12'h024, 32'h0000_0000, OKAY);
    endtask

    reg  [31:0] shadow [0:511];
    reg  [31:0] value;
    reg  [31:0] value_other;
    reg  [1:0]  response;
    reg  [1:0]  response_other;
    bit         lost;
    bit         lost_other;

    initial begin
        for (int n = 0; n < 512; n = n + 1) begin
            shadow[n] = 32'hdead0000 | n;
        end

        // Release both resets
        repeat (20) @(posedge clk);
        #1;
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (10) @(posedge aclk);

        $display("tb_axi: reset values");
        check_reset_values();
        read_expect(12'h040, 32'd0, OKAY);
        read_expect(12'h044, 32'd0, OKAY);
        read_expect(12'h048, 32'd0, OKAY);

        $display("tb_axi: register writes with byte strobes");
        write_expect(12'h01C, 32'hFFFF_FFFF, 4'b0101, OKAY);
        read_expect(12'h01C, 32'h00FF_00FF, OKAY);
        write_expect(12'h01C, 32'h1234_5678, 4'b1010, OKAY);
        read_expect(12'h01C, 32'h12FF_56FF, OKAY);
        write_expect(12'h018, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(12'h018, 32'h0000_0F0F, OKAY);
        write_expect(12'h018, 32'h0000_0000, 4'b0001, OKAY);
        read_expect(12'h018, 32'h0000_0F00, OKAY);
        write_expect(12'h024, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(12'h024, 32'h0000_0FFF, OKAY);
        write_expect(12'h008, 32'hABCD_8765, 4'b1111, OKAY);
        read_expect(12'h008, 32'h0000_8765, OKAY);
        write_expect(12'h00C, 32'h0000_00AA, 4'b0001, OKAY);
        read_expect(12'h00C, 32'h0000_00AA, OKAY);
        write_expect(12'h010, 32'h0000_1200, 4'b0010, OKAY);
        read_expect(12'h010, 32'h0000_1200, OKAY);
        write_expect(12'h014, 32'h0000_7FFF, 4'b1111, OKAY);
        read_expect(12'h014, 32'h0000_7FFF, OKAY);
        write_expect(12'h020, 32'h0001_0000, 4'b1111, OKAY);
        read_expect(12'h020, 32'h0001_0000, OKAY);
        write_expect(12'h000, 32'hFFFF_FFFF, 4'b1110, OKAY);
        read_expect(12'h000, 32'h0000_0000, OKAY);
        write_expect(12'h003, 32'hFFFF_FFFF, 4'b0001, OKAY);
        read_expect(12'h002, 32'h0000_0001, OKAY);
        write_expect(12'h000, 32'h0000_0000, 4'b1111, OKAY);

        $display("tb_axi: unmapped and read-only addresses");
        write_expect(12'h028, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(12'h028, 32'd0, OKAY);
        read_expect(12'h03C, 32'd0, OKAY);
        read_expect(12'h04C, 32'd0, OKAY);
        read_expect(12'h7FC, 32'd0, OKAY);
        write_expect(12'h040, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(12'h040, 32'd0, OKAY);
        write_expect(12'h004, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(12'h004, 32'd0, OKAY);

        $display("tb_axi: window load and read-back");
        for (int n = 0; n < 512; n = n + 1) begin
            value = $urandom;
            write_expect(12'h800 + n * 4, value, 4'b1111, OKAY);
            shadow[n] = value;
        end
        for (int n = 0; n < 512; n = n + 37) begin
            value = $urandom;
            write_expect(12'h800 + n * 4, value, 4'b0110, OKAY);
            shadow[n][23:8] = value[23:8];
        end
        for (int n = 0; n < 512; n = n + 1) begin
            read_expect(12'h800 + n * 4, shadow[n], OKAY);
        end

        $display("tb_axi: read and write of one register taken in the same cycle");
        skew_enabled = 0;
        write_expect(12'h020, 32'h0000_1111, 4'b1111, OKAY);
        fork
            axi_write(12'h020, 32'h0000_2222, 4'b1111, response, lost);
            axi_read(12'h020, value, response_other, lost_other);
        join
        if (value != 32'h0000_1111 || response != OKAY || response_other != OKAY) begin
            fail($sformatf("same-cycle register read gave %08x", value));
        end
        read_expect(12'h020, 32'h0000_2222, OKAY);
        fork
            axi_write(12'h814, 32'h5555_AAAA, 4'b1111, response, lost);
            axi_read(12'h814, value, response_other, lost_other);
        join
        if (value != shadow[5] || response != OKAY || response_other != OKAY) begin
            fail($sformatf("same-cycle window read gave %08x, expected %08x", value, shadow[5]));
        end
        shadow[5] = 32'h5555_AAAA;
        read_expect(12'h814, shadow[5], OKAY);
        skew_enabled = 1;

        $display("tb_axi: sticky flags and clears in every alignment");
        for (int offset = 0; offset < 12; offset = offset + 1) begin
            fork
                begin
                    core_cycles(offset);
                    pulse(clamp_high);
                end
                begin
                    core_cycles(2);
                    pulse(clamp_low);
                end
                write_expect(12'h004, 32'h0000_001F, 4'b0001, OKAY);
            join
            core_cycles(6);
            read_value(12'h004, value);
            if (value[4:0] != flags_expected) begin
                fail($sformatf("STATUS %08x, expected flags %05b", value, flags_expected));
            end
        end
        if (clear_hits == 0) begin
            fail("no clear met an event in the same cycle");
        end
        pulse(clamp_high);
        pulse(clamp_low);
        core_cycles(4);
        read_expect(12'h004, 32'h0000_0003, OKAY);
        write_expect(12'h004, 32'h0000_0001, 4'b0001, OKAY);
        read_expect(12'h004, 32'h0000_0002, OKAY);
        write_expect(12'h004, 32'h0000_0002, 4'b0001, OKAY);
        read_expect(12'h004, 32'h0000_0000, OKAY);

        $display("tb_axi: sweep sequencing, counters and BUSY");
        write_expect(12'h020, 32'h0000_0000, 4'b1111, OKAY);
        write_expect(12'h000, 32'h0000_0001, 4'b0001, OKAY);
        core_cycles(2);
        #1 sweep_active = 1'b1;
        core_cycles(4);
        read_expect(12'h004, 32'h0000_0100, OKAY);
        write_expect(12'h800, 32'h0BAD_0BAD, 4'b1111, SLVERR);
        read_expect(12'h804, 32'd0, SLVERR);
        pulse(sweep_sync);
        core_cycles(4);
        read_expect(12'h004, 32'h0000_0104, OKAY);
        write_expect(12'h004, 32'h0000_0004, 4'b0001, OKAY);
        write_expect(12'h020, 32'h0000_1000, 4'b1111, OKAY);
        pulse(sweep_sync);
        repeat (7) pulse(strobe);
        repeat (3) pulse(frame_done);
        fork
            pulse(dropped_a);
            pulse(dropped_b);
        join
        pulse(dropped_a);
        pulse(sweep_sync);
        pulse(strobe);
        read_expect(12'h040, 32'd8, OKAY);
        read_expect(12'h044, 32'd3, OKAY);
        read_expect(12'h048, 32'd3, OKAY);
        read_expect(12'h004, 32'h0000_0110, OKAY);
        #1 sweep_active = 1'b0;
        core_cycles(2);
        #1 sweep_active = 1'b1;
        core_cycles(1);
        #1 sweep_active = 1'b0;
        core_cycles(12);
        read_expect(12'h004, 32'h0000_0018, OKAY);
        write_expect(12'h004, 32'h0000_0018, 4'b0001, OKAY);
        write_expect(12'h800, shadow[0], 4'b1111, OKAY);
        read_expect(12'h800, shadow[0], OKAY);
        write_expect(12'h000, 32'h0000_0000, 4'b0001, OKAY);

        $display("tb_axi: core reset in every cycle of a window access");
        window_latency = 6;
        for (int offset = 0; offset < 24; offset = offset + 1) begin
            value = 32'hC0DE0000 | offset;
            fork
                axi_write(12'h900, value, 4'b1111, response, lost);
                begin
                    core_cycles(offset);
                    #1 rst_n = 1'b0;
                    core_cycles(16);
                    #1 rst_n = 1'b1;
                end
            join
            if (lost || (response != OKAY && response != SLVERR)) begin
                fail($sformatf("write under core reset at offset %0d: response %02b lost %0d", offset, response, lost));
            end
            core_cycles(16);

            // A write answered with SLVERR may still have reached the memory before the reset
            read_value(12'h900, value_other);
            if (value_other != value && (response == OKAY || value_other != shadow[64])) begin
                fail($sformatf("window word after core reset at offset %0d: %08x response %02b", offset, value_other, response));
            end
            shadow[64] = value_other;
            fork
                axi_read(12'h904, value, response, lost);
                begin
                    core_cycles(offset);
                    #1 rst_n = 1'b0;
                    core_cycles(16);
                    #1 rst_n = 1'b1;
                end
            join
            if (lost || !((response == OKAY && value == shadow[65]) || (response == SLVERR && value == 32'd0))) begin
                fail($sformatf("read under core reset at offset %0d: %08x response %02b lost %0d", offset, value, response, lost));
            end
            core_cycles(16);
        end
        window_latency = 3;

        $display("tb_axi: register file while the core is in reset");
        write_expect(12'h020, 32'h0000_0777, 4'b1111, OKAY);
        #1 rst_n = 1'b0;
        core_cycles(8);
        read_expect(12'h004, 32'h0000_0200, OKAY);
        read_expect(12'h040, 32'd0, SLVERR);
        read_expect(12'h044, 32'd0, SLVERR);
        read_expect(12'h048, 32'd0, SLVERR);
        write_expect(12'h808, 32'h0BAD_0BAD, 4'b1111, SLVERR);
        read_expect(12'h808, 32'd0, SLVERR);
        write_expect(12'h01C, 32'h0000_0999, 4'b1111, OKAY);
        read_expect(12'h01C, 32'h0000_0999, OKAY);
        read_expect(12'h020, 32'h0000_0777, OKAY);

        // Present a core access in the first cycle after the core leaves reset
        #1 rst_n = 1'b1;
        axi_read(12'h808, value, response, lost);
        if (lost || !((response == OKAY && value == shadow[2]) || (response == SLVERR && value == 32'd0))) begin
            fail($sformatf("read as the core leaves reset: %08x response %02b", value, response));
        end
        core_cycles(8);
        read_expect(12'h808, shadow[2], OKAY);
        read_expect(12'h040, 32'd0, OKAY);
        read_expect(12'h020, 32'h0000_0777, OKAY);

        $display("tb_axi: AXI4-Lite reset in every cycle of a window access");
        window_latency = 8;
        for (int offset = 0; offset < 24; offset = offset + 1) begin
            value = 32'hFACE0000 | offset;
            write_expect(12'h024, 32'h0000_0123, 4'b1111, OKAY);
            fork
                axi_write(12'hA00, value, 4'b1111, response, lost);
                begin
                    core_cycles(offset);
                    #1 aresetn = 1'b0;
                    repeat (8) @(posedge aclk);
                    #1 aresetn = 1'b1;
                end
            join
            if (!lost && response != OKAY) begin
                fail($sformatf("write under AXI4-Lite reset at offset %0d: response %02b", offset, response));
            end
            wait (axi_reset_n);

            // Present an access in the first cycle after the reset pin rises
            axi_read(12'hA00, value_other, response_other, lost_other);
            if (lost_other || response_other != OKAY || (value_other != value && value_other != shadow[128])) begin
                fail($sformatf("window word after AXI4-Lite reset at offset %0d: %08x", offset, value_other));
            end
            shadow[128] = value_other;
            read_expect(12'h024, 32'd0, OKAY);
        end
        window_latency = 3;
        check_reset_values();
        read_expect(12'h040, 32'd0, OKAY);

        $display("tb_axi: both resets together");
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        core_cycles(16);
        #1;
        rst_n = 1'b1;
        aresetn = 1'b1;
        core_cycles(8);
        check_reset_values();
        read_expect(12'h900, shadow[64], OKAY);

        $display("tb_axi: core reset ending while sweep_active is high");
        write_expect(12'h000, 32'h0000_0001, 4'b0001, OKAY);
        #1 sweep_active = 1'b1;
        #1 rst_n = 1'b0;
        core_cycles(16);
        #1 rst_n = 1'b1;
        core_cycles(16);
        read_expect(12'h004, 32'h0000_0000, OKAY);
        #1 sweep_active = 1'b0;
        core_cycles(2);
        #1 sweep_active = 1'b1;
        core_cycles(4);
        read_expect(12'h004, 32'h0000_0100, OKAY);
        #1 sweep_active = 1'b0;
        core_cycles(12);
        read_expect(12'h004, 32'h0000_0000, OKAY);
        write_expect(12'h000, 32'h0000_0000, 4'b0001, OKAY);

        core_cycles(20);
        if (core_request || core_acknowledge) begin
            fail("core handshake left open");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #4ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
