// Scan chain flush

// Design under test, the block unless make names another level
`ifndef DESIGN_TOP
`define DESIGN_TOP chios_ofdr
`endif

`timescale 1ns/1ps

module tb_scan_flush;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int EXTRA_CYCLES = 256;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire  [63:0] dma_data;
  wire  [11:0] dma_frame;
  wire         dma_valid;
  wire         dma_last;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  `DESIGN_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .adc_x         (14'd0),
    .adc_y         (14'd0),
    .adc_i         (14'd0),
    .adc_q         (14'd0),
    .sweep_active  (1'b0),
    .sweep_sync    (1'b0),
    .dma_data      (dma_data),
    .dma_frame     (dma_frame),
    .dma_valid     (dma_valid),
    .dma_last      (dma_last),
    .dma_ready     (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift both clocks in phase, as the tester does
  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    aclk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    aclk = 1'b0;
  end

  int lengths[CHAINS];
  int longest = 0;
  bit sent[CHAINS][$];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  logic [31:0] pattern[CHAINS];
  int failed = 0;

  // Step each chain's pattern by a 32-bit Galois LFSR of its own seed
  function automatic logic [31:0] next_pattern(input logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan flush: no length for chain %0d", chain);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      pattern[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan flush: shifting %0d cycles through %0d chains, the longest %0d flops", longest + EXTRA_CYCLES, CHAINS, longest);

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);

      // Compare what left each chain with what went in its length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            if (mismatches[chain] == 0) begin
              $display("scan flush: chain %0d gave %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       sent[chain][cycle - lengths[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end

      // Drive the next pattern bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      if (cycle % 1000 == 0) $display("scan flush: cycle %0d", cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] >= EXTRA_CYCLES) begin
        $display("scan flush: chain %0d of %0d flops passed, %0d bits compared", chain, lengths[chain], checked[chain]);
      end else begin
        $error("scan flush: chain %0d of %0d flops failed, %0d wrong and %0d unknown of %0d bits", chain, lengths[chain],
               mismatches[chain], unknowns[chain], checked[chain]);
        failed++;
      end
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
