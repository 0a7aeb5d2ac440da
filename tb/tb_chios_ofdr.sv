// Chios-OFDR top-level testbench
`timescale 1ns/1ps

module tb_chios_ofdr;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_OFFSET_I = 12'h008;
  localparam logic [11:0] ADDR_OFFSET_Q = 12'h00C;
  localparam logic [11:0] ADDR_GAIN_I = 12'h010;
  localparam logic [11:0] ADDR_GAIN_Q = 12'h014;
  localparam logic [11:0] ADDR_LOOP = 12'h018;
  localparam logic [11:0] ADDR_INIT_INC = 12'h01C;
  localparam logic [11:0] ADDR_STEP = 12'h020;
  localparam logic [11:0] ADDR_FRAME_LIMIT = 12'h024;
  localparam logic [11:0] ADDR_STROBES = 12'h040;
  localparam logic [11:0] ADDR_FRAMES = 12'h044;
  localparam logic [11:0] ADDR_DROPS = 12'h048;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CLAMP_HIGH = 32'h001;
  localparam logic [31:0] CLAMP_LOW = 32'h002;
  localparam logic [31:0] ZERO_STEP = 32'h004;
  localparam logic [31:0] OVERLAP = 32'h008;
  localparam logic [31:0] DROP = 32'h010;
  localparam logic [31:0] FLAGS = 32'h01F;
  localparam logic [31:0] BUSY = 32'h100;
  localparam logic [31:0] CORE_RESET = 32'h200;

  // sweep table, one row of words per sweep
  localparam int FIELDS = 20;
  localparam int MAX_SWEEPS = 16;
  localparam int MAX_WINDOWS = 4;
  localparam int F_START = 0;
  localparam int F_LENGTH = 1;
  localparam int F_FRAME_BASE = 2;
  localparam int F_FRAMES = 3;
  localparam int F_STROBES_MIN = 4;
  localparam int F_STROBES_MAX = 5;
  localparam int F_FLAGS = 6;
  localparam int F_RISE = 7;
  localparam int F_SYNC = 8;
  localparam int F_END = 9;
  localparam int F_EVENT = 10;
  localparam int F_WINDOW = 11;
  localparam int F_CONFIG = 12;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;

  logic [13:0] adc_x;
  logic [13:0] adc_y;
  logic [13:0] adc_i;
  logic [13:0] adc_q;
  logic        sweep_active;
  logic        sweep_sync;

  logic [63:0] dma_data;
  logic [11:0] dma_frame;
  logic        dma_valid;
  logic        dma_last;
  logic        dma_ready;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [7:0]  scan_out;

  string test_name = "";
  string case_name = "";
  real period_ns = 7.8125;
  int errors = 0;
  longint cycle = 0;
  bit segment_done = 0;

  logic [31:0] sweep_table [0:FIELDS*MAX_SWEEPS-1];
  logic [31:0] windows [0:512*MAX_WINDOWS-1];

  chios_ofdr dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .adc_x(adc_x),
    .adc_y(adc_y),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .sweep_active(sweep_active),
    .sweep_sync(sweep_sync),
    .dma_data(dma_data),
    .dma_frame(dma_frame),
    .dma_valid(dma_valid),
    .dma_last(dma_last),
    .dma_ready(dma_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  stimulus_player u_player (
    .clk(clk),
    .adc_x(adc_x),
    .adc_y(adc_y),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .sweep_active(sweep_active),
    .sweep_sync(sweep_sync)
  );

  dma_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .dma_data(dma_data),
    .dma_frame(dma_frame),
    .dma_valid(dma_valid),
    .dma_last(dma_last),
    .dma_ready(dma_ready)
  );

  axi_lite_master u_axi (
    .clk(clk),
    .aclk(aclk),
    .aresetn(aresetn),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // clocks, with every aclk rise on a clk rise
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = 1'b1;
      aclk = !aclk;
      #(half);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
  endtask

  function automatic int total_errors();
    return errors + u_sink.errors + u_axi.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("%s: all checks passed at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end
    else begin
      $display("%s: %0d errors (bench %0d, dma %0d, axi %0d)", test_name, total, errors, u_sink.errors,
               u_axi.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop a run that has gone wrong
  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (total_errors() > 200) begin
        $display("%s: stopped after %0d errors", test_name, total_errors());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic start_watchdog(input int cycles);
    fork
      begin
        repeat (cycles) @(posedge clk);
        $display("ERROR %0.1f ns %s: watchdog, no verdict after %0d cycles", $realtime, test_name, cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // case data

  function automatic logic [31:0] entry(input int sweep, input int index);
    return sweep_table[sweep * FIELDS + index];
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < FIELDS * MAX_SWEEPS; i++)
      sweep_table[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 512 * MAX_WINDOWS; i++)
      windows[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "sweeps.hex"}, sweep_table);
    $readmemh({folder, "windows.hex"}, windows);
    u_player.load({folder, "stimulus.hex"});
    u_sink.load({folder, "beats.hex"});
    if (entry(0, F_LENGTH) === 32'hFFFF_FFFF || windows[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("no case data in %s", folder));
      finish_run();
    end
    $display("%s: case %s loaded", test_name, name);
  endtask

  // register access

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input logic [1:0] want_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== want_response)
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, want_response));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, address, data, want, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want_response, input string what);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== want_response)
      fail($sformatf("%s: write of %h to %h answered %b, expected %b", what, data, address, response,
                     want_response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    expect_write(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  // resets

  task automatic power_on();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (4) @(posedge clk);
    u_sink.armed = 1;
    u_axi.armed = 1;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);
    $display("%s: out of reset at %0.1f ns", test_name, $realtime);
  endtask

  // Every bench driver changes its pins on the falling edge of clk. Verilator lets a process's writes at a
  // rising edge reach the always blocks of that same edge, which would shift stimulus by a cycle.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int cycles);
    @(negedge clk);
    aresetn = 1'b0;
    repeat (2 * cycles) @(negedge clk);
    aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input int axi_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (2 * axi_cycles) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
  endtask

  // window memory

  task automatic load_window(input int index);
    for (int n = 0; n < 512; n++)
      expect_write(ADDR_WINDOW + 12'(4 * n), windows[index * 512 + n], 4'hF, OKAY, "window load");
    $display("%s: window %0d loaded at %0.1f ns", test_name, index, $realtime);
  endtask

  task automatic check_window(input int index);
    for (int n = 0; n < 512; n++)
      expect_read(ADDR_WINDOW + 12'(4 * n), windows[index * 512 + n], 32'hFFFF_FFFF, OKAY,
                  $sformatf("window word %0d", n));
    $display("%s: window %0d read back", test_name, index);
  endtask

  // sweeps

  task automatic configure(input int sweep);
    for (int i = 0; i < 8; i++)
      reg_write(ADDR_OFFSET_I + 12'(4 * i), entry(sweep, F_CONFIG + i));
    reg_write(ADDR_STATUS, FLAGS);
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  task automatic check_configuration(input int sweep, input string what);
    for (int i = 0; i < 8; i++)
      expect_read(ADDR_OFFSET_I + 12'(4 * i), entry(sweep, F_CONFIG + i), 32'hFFFF_FFFF, OKAY, what);
  endtask

  task automatic check_reset_values(input string what);
    expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_OFFSET_I, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_OFFSET_Q, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_GAIN_I, 32'h4000, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_GAIN_Q, 32'h4000, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_LOOP, 32'h602, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_INIT_INC, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_STEP, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_FRAME_LIMIT, 32'h0, 32'hFFFF_FFFF, OKAY, what);
  endtask

  // keep the rule of 1,280 cycles from a fall to the next rise
  task automatic wait_gap();
    while (cycle - u_player.fall_cycle < 1300)
      @(posedge clk);
  endtask

  task automatic begin_sweep(input int sweep);
    wait_gap();
    if (entry(sweep, F_LENGTH) === 32'hFFFF_FFFF)
      fail($sformatf("sweep %0d is missing from case %s", sweep, case_name));
    u_sink.open_sweep(entry(sweep, F_FRAME_BASE), entry(sweep, F_FRAMES));
    segment_done = 0;
    $display("%s: sweep %0d starts at %0.1f ns, %0d frames and %0d strobes expected", test_name, sweep,
             $realtime, entry(sweep, F_FRAMES), entry(sweep, F_STROBES_MIN));
  endtask

  task automatic play_sweep(input int sweep);
    segment_done = 0;
    u_player.play(entry(sweep, F_START), entry(sweep, F_LENGTH));
    segment_done = 1;
  endtask

  task automatic wait_idle(input int sweep, input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      repeat (32) @(posedge clk);
      reg_read(ADDR_STATUS, status);
      if (!(status & BUSY))
        break;
      if (cycle - start > limit) begin
        fail($sformatf("sweep %0d still busy %0d cycles after its end", sweep, limit));
        break;
      end
    end
  endtask

  task automatic check_counters(input int sweep, input bit drops_allowed);
    logic [31:0] strobes;
    logic [31:0] frames;
    logic [31:0] drops;
    reg_read(ADDR_STROBES, strobes);
    reg_read(ADDR_FRAMES, frames);
    reg_read(ADDR_DROPS, drops);
    if (strobes < entry(sweep, F_STROBES_MIN) || strobes > entry(sweep, F_STROBES_MAX))
      fail($sformatf("sweep %0d: STROBES is %0d, expected %0d to %0d", sweep, strobes,
                     entry(sweep, F_STROBES_MIN), entry(sweep, F_STROBES_MAX)));
    if (frames != u_sink.delivered)
      fail($sformatf("sweep %0d: FRAMES is %0d, %0d frames were delivered", sweep, frames, u_sink.delivered));
    if (!drops_allowed && drops != 0)
      fail($sformatf("sweep %0d: DROPS is %0d with no back-pressure", sweep, drops));
    if (u_sink.delivered + drops != entry(sweep, F_FRAMES))
      fail($sformatf("sweep %0d: %0d delivered and %0d dropped, but %0d frames are complete", sweep,
                     u_sink.delivered, drops, entry(sweep, F_FRAMES)));
    $display("%s: sweep %0d ended with %0d strobes, %0d frames delivered, %0d dropped", test_name, sweep, strobes,
             u_sink.delivered, drops);
  endtask

  task automatic check_flags(input int sweep, input logic [31:0] extra);
    expect_read(ADDR_STATUS, entry(sweep, F_FLAGS) | extra, FLAGS, OKAY, $sformatf("sweep %0d flags", sweep));
  endtask

  task automatic finish_sweep(input int sweep, input bit drops_allowed);
    wait_idle(sweep, 40000);
    check_counters(sweep, drops_allowed);
    u_sink.close_sweep($sformatf("sweep %0d", sweep));
  endtask

  task automatic run_sweep(input int sweep);
    begin_sweep(sweep);
    play_sweep(sweep);
    finish_sweep(sweep, 0);
    check_flags(sweep, 0);
  endtask

  // sustained load at one strobe per cycle
  task automatic test_sustained();
    real figure;
    load_case("sustained");
    power_on();
    load_window(entry(0, F_WINDOW));
    configure(0);
    begin_sweep(0);
    fork
      play_sweep(0);
      begin
        u_player.wait_position(entry(0, F_SYNC));
        $display("FIGURE load_start_ns %0.1f", $realtime);
        u_player.wait_position(entry(0, F_END));
        $display("FIGURE load_end_ns %0.1f", $realtime);
      end
    join
    finish_sweep(0, 0);
    check_flags(0, 0);
    if (u_sink.delivered < 2) begin
      fail($sformatf("only %0d frames delivered, the figure needs two", u_sink.delivered));
    end
    else begin
      figure = 256.0 * (u_sink.last_frame - u_sink.first_frame) / (u_sink.delivered - 1);
      $display("FIGURE samples_per_frame %0.2f", figure);
      if (figure != 256.0)
        fail($sformatf("samples per frame is %0.2f at one strobe per cycle", figure));
    end
  endtask

  // clocks running, no sweep
  task automatic test_idle();
    power_on();
    u_sink.forbid_valid = 1;
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "idle status");
    expect_read(ADDR_LOOP, 32'h602, 32'hFFFF_FFFF, OKAY, "idle loop");
    reg_write(ADDR_CTRL, 32'd1);
    expect_read(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, OKAY, "idle control");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (4000) @(posedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "idle status after");
    expect_read(ADDR_STROBES, 32'h0, 32'hFFFF_FFFF, OKAY, "idle strobes");
    expect_read(ADDR_FRAMES, 32'h0, 32'hFFFF_FFFF, OKAY, "idle frames");
  endtask

  // chirped sweeps, a configuration change, a short sweep and a frame limit
  task automatic test_sweeps();
    load_case("sweeps");
    power_on();
    load_window(entry(0, F_WINDOW));
    configure(0);
    begin_sweep(0);
    fork
      play_sweep(0);
      begin
        u_player.wait_position(entry(0, F_SYNC) + 600);
        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy during sweep 0");
        for (int i = 0; i < 8; i++)
          reg_write(ADDR_OFFSET_I + 12'(4 * i), entry(1, F_CONFIG + i));
        $display("%s: configuration of sweep 1 written during sweep 0", test_name);
      end
    join
    finish_sweep(0, 0);
    check_flags(0, 0);

    // the writes made during sweep 0 take effect now
    check_configuration(1, "configuration kept for sweep 1");
    reg_write(ADDR_STATUS, FLAGS);
    begin_sweep(1);
    play_sweep(1);
    finish_sweep(1, 0);
    check_flags(1, 0);

    configure(2);
    run_sweep(2);

    configure(3);
    run_sweep(3);
  endtask

  // random readies and a long stall that drops frames
  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] drops;
    logic [1:0] response;
    int accesses;
    int percent;
    if (!$value$plusargs("ready=%d", percent))
      percent = 75;
    load_case("backpressure");
    power_on();
    load_window(entry(0, F_WINDOW));
    configure(0);
    u_axi.random_ready = 1;
    u_axi.ready_percent = 60;
    u_sink.set_ready(READY_RANDOM, percent);
    $display("%s: dma_ready high in %0d%% of cycles", test_name, percent);
    begin_sweep(0);
    accesses = 0;
    fork
      play_sweep(0);
      begin
        u_player.wait_position(entry(0, F_EVENT));
        $display("%s: dma_ready held low for 2,500 cycles from %0.1f ns", test_name, $realtime);
        u_sink.set_ready(READY_LOW, 0);
        repeat (2500) @(posedge clk);
        u_sink.set_ready(READY_RANDOM, percent);
      end
      begin
        previous = 0;
        u_player.wait_position(entry(0, F_SYNC) + 4);
        while (!segment_done) begin
          reg_read(ADDR_STROBES, value);
          if (value < previous)
            fail($sformatf("STROBES went back from %0d to %0d", previous, value));
          previous = value;
          expect_read(ADDR_LOOP, entry(0, F_CONFIG + 4), 32'hFFFF_FFFF, OKAY, "loop during sweep");
          reg_write(ADDR_GAIN_I, entry(0, F_CONFIG + 2));
          expect_read(ADDR_CTRL, 32'd1, 32'hFFFF_FFFF, OKAY, "control during sweep");
          u_axi.read(ADDR_WINDOW + 12'h010, value, response);
          if (response !== SLVERR || value !== 0)
            fail($sformatf("window read during the sweep answered %b with %h", response, value));
          accesses += 5;
        end
        $display("%s: %0d register accesses during the sweep", test_name, accesses);
      end
    join
    u_sink.set_ready(READY_RANDOM, percent);
    finish_sweep(0, 1);
    reg_read(ADDR_DROPS, drops);
    if (drops == 0)
      fail("the long stall dropped no frame");
    check_flags(0, drops != 0 ? DROP : 0);
  endtask

  // window memory between, during and after sweeps
  task automatic window_refused(input int word, input string when);
    logic [31:0] value;
    logic [1:0] response;
    u_axi.write(ADDR_WINDOW + 12'(4 * word), 32'h1357_9BDF, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("window write %s answered %b", when, response));
    u_axi.read(ADDR_WINDOW + 12'(4 * word), value, response);
    if (response !== SLVERR || value !== 0)
      fail($sformatf("window read %s answered %b with %h", when, response, value));
  endtask

  task automatic test_window();
    logic [31:0] word;
    load_case("window");
    power_on();
    load_window(entry(0, F_WINDOW));
    check_window(entry(0, F_WINDOW));

    // byte lanes of a window word
    word = windows[entry(0, F_WINDOW) * 512 + 7];
    expect_write(ADDR_WINDOW + 12'h01C, 32'hAAAA_5555, 4'b0101, OKAY, "window byte lanes");
    expect_read(ADDR_WINDOW + 12'h01C, {word[31:24], 8'hAA, word[15:8], 8'h55}, 32'hFFFF_FFFF, OKAY,
                "window byte lanes");
    expect_write(ADDR_WINDOW + 12'h01C, 32'h5555_AAAA, 4'b1010, OKAY, "window byte lanes");
    expect_read(ADDR_WINDOW + 12'h01C, 32'h55AA_AA55, 32'hFFFF_FFFF, OKAY, "window byte lanes");
    expect_write(ADDR_WINDOW + 12'h01C, word, 4'hF, OKAY, "window restore");

    // accesses refused while busy, and a rise ignored
    configure(0);
    begin_sweep(0);
    fork
      begin
        play_sweep(0);
        repeat (200) @(posedge clk);
        $display("%s: sweep 1 rises while sweep 0 is busy", test_name);
        play_sweep(1);
      end
      begin
        u_player.wait_position(entry(0, F_SYNC) + 300);
        window_refused(10, "during the sweep");
        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy during the sweep");
      end
      begin
        u_player.wait_position(entry(0, F_END) + 1);
        u_sink.set_ready(READY_LOW, 0);
        $display("%s: dma_ready low for 1,500 cycles from the end of sweep 0", test_name);
        repeat (100) @(posedge clk);
        window_refused(11, "during the drain");
        repeat (800) @(posedge clk);
        window_refused(12, "while frames wait");
        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy while frames wait");
        repeat (600) @(posedge clk);
        u_sink.set_ready(READY_HIGH, 100);
      end
    join
    finish_sweep(0, 0);
    check_flags(0, OVERLAP);
    for (int n = 10; n <= 12; n++)
      expect_read(ADDR_WINDOW + 12'(4 * n), windows[entry(0, F_WINDOW) * 512 + n], 32'hFFFF_FFFF, OKAY,
                  "window word after a refused write");

    // a new window under clock gating
    load_window(entry(2, F_WINDOW));
    check_window(entry(2, F_WINDOW));
    configure(2);
    run_sweep(2);
  endtask

  // clamps, zero step and the enable bit
  task automatic test_clamps();
    load_case("clamps");
    power_on();
    load_window(entry(0, F_WINDOW));

    // increment above the step, with a second sync pulse
    configure(0);
    run_sweep(0);

    // negative increment
    configure(1);
    run_sweep(1);

    // zero step at the first pulse, the step written before the second
    configure(2);
    reg_write(ADDR_STEP, 32'd0);
    begin_sweep(2);
    fork
      play_sweep(2);
      begin
        u_player.wait_position(entry(2, F_EVENT) + 64);
        expect_read(ADDR_STATUS, ZERO_STEP | BUSY, ZERO_STEP | BUSY, OKAY, "zero step seen");
        expect_read(ADDR_STROBES, entry(1, F_STROBES_MIN), 32'hFFFF_FFFF, OKAY, "strobes kept from sweep 1");
        reg_write(ADDR_STEP, entry(2, F_CONFIG + 6));
      end
    join
    finish_sweep(2, 0);
    check_flags(2, ZERO_STEP);

    // rise and sync before the enable bit
    wait_gap();
    configure(3);
    reg_write(ADDR_CTRL, 32'd0);
    fork
      play_sweep(3);
      begin
        u_player.wait_position(entry(3, F_EVENT) + 50);
        reg_write(ADDR_CTRL, 32'd1);
        repeat (300) @(posedge clk);
        expect_read(ADDR_STATUS, 32'h0, BUSY, OKAY, "no sweep after a late enable");
      end
    join
    repeat (1200) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h0, BUSY | FLAGS, OKAY, "late enable");
    expect_read(ADDR_STROBES, entry(2, F_STROBES_MIN), 32'hFFFF_FFFF, OKAY, "strobes kept from sweep 2");

    // enable cleared in the middle of a sweep
    configure(4);
    begin_sweep(4);
    fork
      play_sweep(4);
      begin
        u_player.wait_position(entry(4, F_EVENT) - 6);
        reg_write(ADDR_CTRL, 32'd0);
        $display("%s: enable cleared at %0.1f ns", test_name, $realtime);
      end
    join
    finish_sweep(4, 0);
    check_flags(4, 0);
  endtask

  // sweeps that end mid-block, each followed by one with an early sync
  task automatic test_restarts();
    load_case("restarts");
    power_on();
    load_window(entry(0, F_WINDOW));

    // sweep_active falls mid-block
    configure(0);
    run_sweep(0);

    // early sync, with new offsets and gains
    configure(1);
    run_sweep(1);

    // enable cleared mid-block
    configure(2);
    begin_sweep(2);
    fork
      play_sweep(2);
      begin
        u_player.wait_position(entry(2, F_EVENT) - 6);
        reg_write(ADDR_CTRL, 32'd0);
        $display("%s: enable cleared at %0.1f ns", test_name, $realtime);
      end
    join
    finish_sweep(2, 0);
    check_flags(2, 0);

    // early sync once more, after the enable was cleared
    configure(3);
    run_sweep(3);
  endtask

  // resets

  task automatic check_core_reset_answers();
    logic [31:0] value;
    logic [1:0] response;
    expect_read(ADDR_STATUS, CORE_RESET, CORE_RESET, OKAY, "core reset status");
    expect_read(ADDR_LOOP, entry(0, F_CONFIG + 4), 32'hFFFF_FFFF, OKAY, "register read in core reset");
    reg_write(ADDR_FRAME_LIMIT, entry(0, F_CONFIG + 7));
    u_axi.read(ADDR_WINDOW + 12'h020, value, response);
    if (response !== SLVERR || value !== 0)
      fail($sformatf("window read in core reset answered %b with %h", response, value));
    u_axi.write(ADDR_WINDOW + 12'h020, 32'h2468_ACE0, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("window write in core reset answered %b", response));
    for (int i = 0; i < 3; i++) begin
      u_axi.read(ADDR_STROBES + 12'(4 * i), value, response);
      if (response !== SLVERR || value !== 0)
        fail($sformatf("counter %h read in core reset answered %b with %h", ADDR_STROBES + 12'(4 * i),
                       response, value));
    end
  endtask

  task automatic check_counters_clear(input string what);
    expect_read(ADDR_STROBES, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_FRAMES, 32'h0, 32'hFFFF_FFFF, OKAY, what);
    expect_read(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, OKAY, what);
  endtask

  task automatic check_window_words(input int index, input int first, input int count, input string what);
    for (int n = first; n < first + count; n++)
      expect_read(ADDR_WINDOW + 12'(4 * n), windows[index * 512 + n], 32'hFFFF_FFFF, OKAY, what);
  endtask

  // a core access in the first cycle after the core reset ends
  task automatic first_core_access(input int word, input string what);
    logic [31:0] value;
    logic [1:0] response;
    bit accepted;
    bit answered;
    u_axi.read_timed(ADDR_WINDOW + 12'(4 * word), 400, 1, value, response, accepted, answered);
    if (!accepted || !answered)
      fail($sformatf("%s: window read in the first cycle after the reset got no answer", what));
    else if (response === OKAY && value !== windows[entry(0, F_WINDOW) * 512 + word])
      fail($sformatf("%s: window read answered OKAY with %h, expected %h", what, value,
                     windows[entry(0, F_WINDOW) * 512 + word]));
    else if (response === SLVERR && value !== 0)
      fail($sformatf("%s: window read answered SLVERR with %h", what, value));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("%s: window read answered %b", what, response));
    repeat (5) @(posedge aclk);
    check_window_words(entry(0, F_WINDOW), word + 1, 1, {what, ", later access"});
  endtask

  task automatic wait_frame_beats(input int frame, input int beats, input string what);
    while (u_sink.beats_of(frame) < beats && !segment_done)
      @(posedge clk);
    if (u_sink.beats_of(frame) < beats)
      fail($sformatf("%s: frame %0d never reached beat %0d", what, frame, beats));
  endtask

  // a reset in each cycle of a window access
  task automatic reset_in_access(input bit core, input bit write);
    logic [31:0] value;
    logic [31:0] stored;
    logic [1:0] response;
    bit accepted;
    bit answered;
    longint start;
    int span;
    int word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;
    string domain;
    string access;
    int answered_okay;
    int answered_error;
    int lost;
    domain = "aclk";
    access = "read";
    if (core)
      domain = "core";
    if (write)
      access = "write";

    // time one access without a reset
    start = cycle;
    if (write)
      u_axi.write_timed(ADDR_WINDOW + 12'h100, windows[64], 4'hF, 64, 0, response, accepted, answered);
    else
      u_axi.read_timed(ADDR_WINDOW + 12'h100, 64, 0, value, response, accepted, answered);
    span = int'(cycle - start) + 2;
    answered_okay = 0;
    answered_error = 0;
    lost = 0;

    for (int offset = 0; offset <= span; offset++) begin
      word = 64 + offset;
      old_value = 32'hA000_0000 | (offset << 8) | word;
      new_value = 32'h5000_0000 | (offset << 8) | word;
      what = $sformatf("%s reset %0d cycles into a window %s", domain, offset, access);
      expect_write(ADDR_WINDOW + 12'(4 * word), old_value, 4'hF, OKAY, "setup");
      fork
        begin
          if (write)
            u_axi.write_timed(ADDR_WINDOW + 12'(4 * word), new_value, 4'hF, 64, 0, response, accepted, answered);
          else
            u_axi.read_timed(ADDR_WINDOW + 12'(4 * word), 64, 0, value, response, accepted, answered);
        end
        begin
          repeat (offset) @(posedge clk);
          if (core)
            pulse_core_reset(16);
          else
            pulse_axi_reset(8);
        end
      join
      repeat (8) @(posedge aclk);
      reg_read(ADDR_WINDOW + 12'(4 * word), stored);
      if (!answered)
        lost++;
      else if (response === OKAY)
        answered_okay++;
      else
        answered_error++;

      // judge the answer
      if (core && (!accepted || !answered))
        fail($sformatf("%s: no answer", what));
      else if (answered && response !== OKAY && response !== SLVERR)
        fail($sformatf("%s: answered %b", what, response));
      else if (answered && !core && response !== OKAY)
        fail($sformatf("%s: answered %b", what, response));
      else if (write && answered && response === OKAY && stored !== new_value)
        fail($sformatf("%s: answered OKAY but the word holds %h", what, stored));
      else if (write && answered && response === SLVERR && !core && stored !== old_value)
        fail($sformatf("%s: answered SLVERR but the word holds %h", what, stored));
      else if (write && answered && response === SLVERR && core && stored !== old_value && stored !== new_value)
        fail($sformatf("%s: answered SLVERR and the word holds %h, neither old nor new", what, stored));
      else if (write && !answered && stored !== old_value && stored !== new_value)
        fail($sformatf("%s: the word holds %h", what, stored));
      else if (!write && stored !== old_value)
        fail($sformatf("%s: the read changed the word to %h", what, stored));
      else if (!write && answered && response === OKAY && value !== old_value)
        fail($sformatf("%s: read answered OKAY with %h, expected %h", what, value, old_value));
      else if (!write && answered && response === SLVERR && value !== 0)
        fail($sformatf("%s: read answered SLVERR with %h", what, value));
    end
    $display("%s: %s reset in each of %0d cycles of a window %s: %0d OKAY, %0d SLVERR, %0d lost", test_name,
             domain, span + 1, access, answered_okay, answered_error, lost);
  endtask

  task automatic test_resets();
    load_case("resets");
    power_on();
    load_window(entry(0, F_WINDOW));

    // core reset alone, mid-frame, ending while sweep_active is high
    configure(0);
    begin_sweep(0);
    fork
      play_sweep(0);
      begin
        wait_frame_beats(1, 64, "core reset");
        $display("%s: core reset for 16 cycles at %0.1f ns", test_name, $realtime);
        pulse_core_reset(16);
        if (!sweep_active)
          fail("sweep_active fell before the core reset ended, the case is too short");
        first_core_access(3, "core reset");
        check_counters_clear("counters after the core reset");
        check_configuration(0, "configuration kept over the core reset");
      end
    join
    repeat (800) @(posedge clk);
    expect_read(ADDR_STATUS, entry(0, F_FLAGS), BUSY | FLAGS, OKAY, "no sweep from a reset inside a sweep");
    check_counters_clear("counters after a sweep that did not start");
    u_sink.close_sweep("sweep 0");

    // a long core reset, with the answers it must give
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    check_core_reset_answers();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge aclk);
    expect_read(ADDR_STATUS, 32'h0, CORE_RESET, OKAY, "core out of reset");
    check_window_words(entry(0, F_WINDOW), 0, 16, "window kept over core resets");

    // aclk reset alone, mid-sweep, which ends the sweep
    configure(1);
    begin_sweep(1);
    fork
      play_sweep(1);
      begin
        logic [31:0] value;
        logic [1:0] response;
        bit accepted;
        bit answered;
        u_player.wait_position(entry(1, F_EVENT));
        $display("%s: aclk reset for 8 cycles at %0.1f ns", test_name, $realtime);
        pulse_axi_reset(8);
        u_axi.read_timed(ADDR_LOOP, 400, 1, value, response, accepted, answered);
        if (!answered || response !== OKAY || value !== 32'h602)
          fail($sformatf("read in the first cycle after the aclk reset: answered %b, %b with %h", answered,
                         response, value));
        check_reset_values("registers after the aclk reset");
      end
    join
    finish_sweep(1, 0);
    check_window_words(entry(0, F_WINDOW), 16, 16, "window kept over the aclk reset");

    // both resets together, mid-frame
    configure(2);
    begin_sweep(2);
    fork
      play_sweep(2);
      begin
        wait_frame_beats(0, 100, "both resets");
        $display("%s: both resets at %0.1f ns", test_name, $realtime);
        pulse_both_resets(8);
        if (!sweep_active)
          fail("sweep_active fell before the resets ended, the case is too short");
        first_core_access(5, "both resets");
        check_reset_values("registers after both resets");
        check_counters_clear("counters after both resets");
      end
    join
    repeat (800) @(posedge clk);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "status after both resets");
    u_sink.close_sweep("sweep 2");

    // a full sweep after the resets
    configure(3);
    run_sweep(3);

    reset_in_access(1, 1);
    reset_in_access(1, 0);
    reset_in_access(0, 1);
    reset_in_access(0, 0);
  endtask

  // register map and access rules
  task automatic same_cycle(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                            input string what);
    logic [31:0] value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit together;
    together = 0;
    for (int lag = 0; lag < 4 && !together; lag++) begin
      reg_write(address, old_value);
      fork
        u_axi.write(address, new_value, 4'hF, write_response);
        begin
          repeat (lag) @(posedge aclk);
          u_axi.read(address, value, read_response);
        end
      join
      if (u_axi.write_taken_cycle == u_axi.read_taken_cycle) begin
        together = 1;
        if (read_response !== OKAY || value !== old_value)
          fail($sformatf("%s: read taken with the write answered %b with %h, expected the old %h", what,
                         read_response, value, old_value));
      end
    end
    if (!together)
      fail($sformatf("%s: no read and write were taken in the same cycle", what));
    expect_read(address, new_value, 32'hFFFF_FFFF, OKAY, {what, ", after"});
  endtask

  // write one window word and read the next, the second taken lag cycles after the first
  task automatic overlapped(input logic [11:0] word, input int lag, input bit write_first);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [1:0] read_response;
    logic [1:0] write_response;
    string what;
    string first;
    string second;
    first = write_first ? "write" : "read";
    second = write_first ? "read" : "write";
    old_value = 32'h6100_0000 | (32'(lag) << 16) | 32'(word);
    new_value = 32'h9E00_0000 | (32'(lag) << 16) | 32'(word);
    other_value = 32'h3C00_0000 | (32'(lag) << 16) | 32'(word + 1);
    what = $sformatf("window %s taken %0d cycles ahead of a %s", first, lag, second);
    expect_write(ADDR_WINDOW + 4 * word, old_value, 4'hF, OKAY, "setup");
    expect_write(ADDR_WINDOW + 4 * (word + 1), other_value, 4'hF, OKAY, "setup");
    fork
      begin
        if (!write_first)
          repeat (lag) @(posedge aclk);
        u_axi.write(ADDR_WINDOW + 4 * word, new_value, 4'hF, write_response);
      end
      begin
        if (write_first)
          repeat (lag) @(posedge aclk);
        u_axi.read(ADDR_WINDOW + 4 * (word + 1), value, read_response);
      end
    join
    if (write_response !== OKAY)
      fail($sformatf("%s: write answered %b", what, write_response));
    if (read_response !== OKAY || value !== other_value)
      fail($sformatf("%s: read answered %b with %h, expected %h", what, read_response, value, other_value));
    expect_read(ADDR_WINDOW + 4 * word, new_value, 32'hFFFF_FFFF, OKAY, {what, ", written word"});
  endtask

  task automatic test_axi();
    logic [11:0] address;
    logic [31:0] masks [2:9];
    logic [31:0] value;
    logic [1:0] response;
    bit accepted;
    bit answered;
    power_on();
    check_reset_values("reset values");
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "status reset value");
    check_counters_clear("counter reset values");

    // field widths of the read-write registers
    masks[2] = 32'h0000_FFFF;
    masks[3] = 32'h0000_FFFF;
    masks[4] = 32'h0000_FFFF;
    masks[5] = 32'h0000_FFFF;
    masks[6] = 32'h0000_0F0F;
    masks[7] = 32'hFFFF_FFFF;
    masks[8] = 32'hFFFF_FFFF;
    masks[9] = 32'h0000_0FFF;
    for (int i = 2; i < 10; i++) begin
      address = 12'(4 * i);
      reg_write(address, 32'hFFFF_FFFF);
      expect_read(address, masks[i], 32'hFFFF_FFFF, OKAY, "all ones");
      reg_write(address, 32'hA5C3_5A3C);
      expect_read(address, 32'hA5C3_5A3C & masks[i], 32'hFFFF_FFFF, OKAY, "pattern");
      reg_write(address, 32'h0);
      expect_read(address, 32'h0, 32'hFFFF_FFFF, OKAY, "zeros");
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, OKAY, "control");
    reg_write(ADDR_CTRL, 32'h0);
    $display("%s: register fields checked", test_name);

    // byte lanes
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(ADDR_INIT_INC, 32'h0);
      expect_write(ADDR_INIT_INC, 32'h1122_3344, 4'(strobe), OKAY, "byte lanes");
      value = 0;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          value[8 * lane +: 8] = 8'(32'h1122_3344 >> (8 * lane));
      expect_read(ADDR_INIT_INC, value, 32'hFFFF_FFFF, OKAY, $sformatf("byte lanes %b", 4'(strobe)));
    end

    // address bits 1:0
    reg_write(ADDR_STEP | 12'h3, 32'h1234_5678);
    expect_read(ADDR_STEP, 32'h1234_5678, 32'hFFFF_FFFF, OKAY, "write with address bits 1:0 set");
    expect_read(ADDR_STEP | 12'h1, 32'h1234_5678, 32'hFFFF_FFFF, OKAY, "read with address bits 1:0 set");

    // unmapped addresses and read-only registers
    reg_write(ADDR_OFFSET_I, 32'h0000_1234);
    reg_write(ADDR_FRAME_LIMIT, 32'h0000_0321);
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: address = 12'h028;
        1: address = 12'h02C;
        2: address = 12'h03C;
        3: address = 12'h04C;
        4: address = 12'h050;
        5: address = 12'h100;
        6: address = 12'h400;
        default: address = 12'h7FC;
      endcase
      expect_write(address, 32'hFFFF_FFFF, 4'hF, OKAY, "unmapped write");
      expect_read(address, 32'h0, 32'hFFFF_FFFF, OKAY, "unmapped read");
    end
    for (int i = 0; i < 3; i++) begin
      u_axi.write(ADDR_STROBES + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, response);
      expect_read(ADDR_STROBES + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, OKAY, "counter after a write");
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "status after writing ones");
    expect_read(ADDR_OFFSET_I, 32'h0000_1234, 32'hFFFF_FFFF, OKAY, "no effect of unmapped writes");
    expect_read(ADDR_FRAME_LIMIT, 32'h0000_0321, 32'hFFFF_FFFF, OKAY, "no effect of unmapped writes");
    expect_read(ADDR_STEP, 32'h1234_5678, 32'hFFFF_FFFF, OKAY, "no effect of unmapped writes");
    $display("%s: unmapped and read-only addresses checked", test_name);

    // a sticky flag from a sweep with a zero step
    reg_write(ADDR_STEP, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    fork
      u_player.pulse_sweep(700, 520);
      begin
        u_player.wait_position(300);
        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy during a sweep");
        u_axi.read(ADDR_WINDOW + 12'h008, value, response);
        if (response !== SLVERR || value !== 0)
          fail($sformatf("window read during a sweep answered %b with %h", response, value));
      end
    join
    repeat (100) @(posedge clk);
    expect_read(ADDR_STATUS, ZERO_STEP, 32'hFFFF_FFFF, OKAY, "zero step flag");
    reg_write(ADDR_STATUS, FLAGS & ~ZERO_STEP);
    expect_read(ADDR_STATUS, ZERO_STEP, 32'hFFFF_FFFF, OKAY, "flag kept by a write of zero");
    reg_write(ADDR_STATUS, ZERO_STEP);
    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "flag cleared by a write of one");
    reg_write(ADDR_CTRL, 32'h0);

    // a read and a write taken in the same cycle
    same_cycle(ADDR_LOOP, 32'h0000_0305, 32'h0000_0A01, "register");
    expect_write(ADDR_WINDOW + 12'h00C, 32'h0F0F_0F0F, 4'hF, OKAY, "window setup");
    same_cycle(ADDR_WINDOW + 12'h00C, 32'h1111_2222, 32'h3333_4444, "window word");

    // window accesses taken while another is carried out
    for (int lag = 1; lag <= 4; lag++) begin
      overlapped(12'(40 + 4 * lag), lag, 1);
      overlapped(12'(42 + 4 * lag), lag, 0);
    end
    $display("%s: overlapping window accesses checked", test_name);

    // a second write waits for the first response
    u_axi.hold_bready = 1;
    u_axi.write_timed(ADDR_INIT_INC, 32'hCAFE_0001, 4'hF, 20, 0, response, accepted, answered);
    if (!accepted || answered)
      fail("first write with bready low was not held");
    fork
      begin
        u_axi.write_timed(ADDR_STEP, 32'hCAFE_0002, 4'hF, 200, 0, response, accepted, answered);
        if (!accepted || !answered || response !== OKAY)
          fail("second write did not complete");
      end
      begin
        repeat (20) @(posedge aclk);
        u_axi.hold_bready = 0;
      end
    join
    expect_read(ADDR_INIT_INC, 32'hCAFE_0001, 32'hFFFF_FFFF, OKAY, "first of two writes");
    expect_read(ADDR_STEP, 32'hCAFE_0002, 32'hFFFF_FFFF, OKAY, "second of two writes");

    // a second read waits for the first response
    u_axi.hold_rready = 1;
    u_axi.read_timed(ADDR_INIT_INC, 20, 0, value, response, accepted, answered);
    if (!accepted || answered)
      fail("first read with rready low was not held");
    fork
      begin
        u_axi.read_timed(ADDR_STEP, 200, 0, value, response, accepted, answered);
        if (!accepted || !answered || response !== OKAY || value !== 32'hCAFE_0002)
          fail($sformatf("second read answered %b with %h", response, value));
      end
      begin
        repeat (20) @(posedge aclk);
        u_axi.hold_rready = 0;
      end
    join
    $display("%s: access order checked", test_name);

    // random response readies
    u_axi.random_ready = 1;
    u_axi.ready_percent = 40;
    for (int i = 0; i < 40; i++) begin
      reg_write(ADDR_INIT_INC, 32'h0101_0101 * i);
      expect_read(ADDR_INIT_INC, 32'h0101_0101 * i, 32'hFFFF_FFFF, OKAY, "random readies");
      expect_write(ADDR_WINDOW + 12'(4 * i), 32'h7000_0000 + i, 4'hF, OKAY, "random readies");
      expect_read(ADDR_WINDOW + 12'(4 * i), 32'h7000_0000 + i, 32'hFFFF_FFFF, OKAY, "random readies");
    end
    u_axi.random_ready = 0;
    $display("%s: random response readies checked", test_name);
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    $display("%s: clk period %0.4f ns", test_name, period_ns);
    case (test_name)
      "sustained": begin
        start_watchdog(60000);
        test_sustained();
      end
      "idle": begin
        start_watchdog(20000);
        test_idle();
      end
      "sweeps": begin
        start_watchdog(150000);
        test_sweeps();
      end
      "backpressure": begin
        start_watchdog(80000);
        test_backpressure();
      end
      "window": begin
        start_watchdog(100000);
        test_window();
      end
      "clamps": begin
        start_watchdog(120000);
        test_clamps();
      end
      "resets": begin
        start_watchdog(150000);
        test_resets();
      end
      "restarts": begin
        start_watchdog(80000);
        test_restarts();
      end
      "axi": begin
        start_watchdog(60000);
        test_axi();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
