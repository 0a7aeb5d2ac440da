// Reset from an unknown start

// Design under test, the block unless make names another level
`ifndef DESIGN_TOP
`define DESIGN_TOP chios_ofdr
`endif

`timescale 1ns/1ps

module tb_reset_check;

  localparam real HALF_PERIOD = 3.90625;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 64;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic [13:0] adc_x = '0;
  logic [13:0] adc_y = '0;
  logic [13:0] adc_i = '0;
  logic [13:0] adc_q = '0;
  logic        sweep_active = 1'b0;
  logic        sweep_sync = 1'b0;

  wire  [63:0] dma_data;
  wire  [11:0] dma_frame;
  wire         dma_valid;
  wire         dma_last;
  logic        dma_ready = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  `DESIGN_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .adc_x         (adc_x),
    .adc_y         (adc_y),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .sweep_active  (sweep_active),
    .sweep_sync    (sweep_sync),
    .dma_data      (dma_data),
    .dma_frame     (dma_frame),
    .dma_valid     (dma_valid),
    .dma_last      (dma_last),
    .dma_ready     (dma_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive both clocks from one process, so that every aclk edge falls on a clk edge
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    aclk = ~aclk;
    #(HALF_PERIOD);
    clk = 1'b0;
  end

  bit watching = 1'b0;
  int unknowns = 0;
  int checked = 0;
  int clk_cycles = 0;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  int unknown_count[string];
  int first_unknown[string];

  task automatic report_unknown(input string name, input logic [1:0] value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = clk_cycles;
      $display("reset check: %s is %b in clk cycle %0d", name, value, clk_cycles);
    end
    unknown_count[name]++;
  endtask

  // Sample the control outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(dma_valid)) report_unknown("dma_valid", dma_valid);
      if ($isunknown(dma_last)) report_unknown("dma_last", dma_last);
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", s_axi_awready);
      if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", s_axi_wready);
      if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", s_axi_bvalid);
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", s_axi_arready);
      if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", s_axi_rresp);
    end
  end

  // Write a register and wait for its response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    int waited;
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    done = 1'b0;
    for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      if (s_axi_bvalid === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // Read a register and wait for its data
  task automatic axi_read(input logic [11:0] address, output bit done);
    int waited;
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    done = 1'b0;
    for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge aclk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      if (s_axi_rvalid === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  bit write_done;
  bit read_done;
  int failed = 0;

  initial begin
    $display("reset check: both resets asserted from an unknown start");

    // Release each reset after its minimum low time
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
    $display("reset check: resets released in clk cycle %0d, watching %0d cycles", clk_cycles, WATCH_CYCLES);
    watching = 1'b1;

    // Write CTRL with its reset value and read STATUS once the slave is out of reset
    repeat (8) @(posedge aclk);
    axi_write(12'h000, 32'h0000_0000, write_done);
    $display("reset check: write to CTRL %s", write_done ? "answered" : "not answered");
    axi_read(12'h004, read_done);
    $display("reset check: read of STATUS %s", read_done ? "answered" : "not answered");

    while (clk_cycles < CORE_RESET_CYCLES + WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    $display("reset check: %0d cycles checked, %0d unknown values", checked, unknowns);
    foreach (unknown_count[name]) begin
      $display("reset check: %s unknown in %0d cycles from clk cycle %0d", name, unknown_count[name], first_unknown[name]);
    end
    if (unknowns > 0) begin
      $error("reset check: control outputs are unknown after the reset");
      failed++;
    end
    if (!write_done) begin
      $error("reset check: the write after the reset got no response");
      failed++;
    end
    if (!read_done) begin
      $error("reset check: the read after the reset got no data");
      failed++;
    end
    $display("reset check: %0d passed, %0d failed", 3 - failed, failed);
    $finish;
  end

endmodule
