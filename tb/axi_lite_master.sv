// AXI4-Lite master and port monitor
`timescale 1ns/1ps

module axi_lite_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int LIMIT = 400;

  bit armed = 0;
  bit random_ready = 0;
  bit hold_bready = 0;
  bit hold_rready = 0;
  int ready_percent = 50;
  int errors = 0;
  longint cycle = 0;
  longint write_taken_cycle = -1;
  longint read_taken_cycle = -1;
  bit write_pending = 0;
  bit read_pending = 0;
  int reset_edges = 0;
  int release_edges = 100;
  bit write_busy = 0;
  bit read_busy = 0;

  logic        held_bvalid = 0;
  logic        held_bready = 0;
  logic [1:0]  held_bresp = 0;
  logic        held_rvalid = 0;
  logic        held_rready = 0;
  logic [31:0] held_rdata = 0;
  logic [1:0]  held_rresp = 0;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 1;
    araddr = 0;
    arvalid = 0;
    rready = 1;
  end

  // Scramble the address and data pins whenever no transfer drives them, so that a slave that takes them
  // in any cycle but the handshake gets a wrong value.
  always @(negedge clk) begin
    if (!write_busy && !awvalid) begin
      awaddr = 12'($urandom);
      wdata = $urandom;
      wstrb = 4'($urandom);
    end
    if (!read_busy && !arvalid)
      araddr = 12'($urandom);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns axi: %s", $realtime, message);
  endtask

  // write with a bound on each wait
  task automatic write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int limit, input bit at_once, output logic [1:0] response,
                             output bit accepted, output bit answered);
    int waited;
    accepted = 0;
    answered = 0;
    response = 2'b11;
    write_busy = 1;
    if (!at_once)
      @(negedge clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      if (awready && wready) begin
        accepted = 1;
        break;
      end
      if (!aresetn || waited >= limit)
        break;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;

    // move every pin away from the value just offered
    awaddr = address ^ 12'hFFC;
    wdata = ~data;
    wstrb = ~strobe;
    if (!accepted) begin
      write_busy = 0;
      return;
    end
    waited = 0;
    forever begin
      @(posedge aclk);
      write_busy = 0;
      waited++;
      if (bvalid && bready) begin
        answered = 1;
        response = bresp;
        break;
      end
      if (waited >= limit)
        break;
    end
  endtask

  // read with a bound on each wait
  task automatic read_timed(input logic [11:0] address, input int limit, input bit at_once,
                            output logic [31:0] data, output logic [1:0] response, output bit accepted,
                            output bit answered);
    int waited;
    accepted = 0;
    answered = 0;
    response = 2'b11;
    data = 0;
    read_busy = 1;
    if (!at_once)
      @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      if (arready) begin
        accepted = 1;
        break;
      end
      if (!aresetn || waited >= limit)
        break;
    end
    @(negedge clk);
    arvalid = 1'b0;
    araddr = address ^ 12'hFFC;
    if (!accepted) begin
      read_busy = 0;
      return;
    end
    waited = 0;
    forever begin
      @(posedge aclk);
      read_busy = 0;
      waited++;
      if (rvalid && rready) begin
        answered = 1;
        response = rresp;
        data = rdata;
        break;
      end
      if (waited >= limit)
        break;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit accepted;
    bit answered;
    write_timed(address, data, strobe, LIMIT, 0, response, accepted, answered);
    if (!accepted)
      fail($sformatf("write to %h not accepted within %0d cycles", address, LIMIT));
    else if (!answered)
      fail($sformatf("write to %h got no response within %0d cycles", address, LIMIT));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;
    bit answered;
    read_timed(address, LIMIT, 0, data, response, accepted, answered);
    if (!accepted)
      fail($sformatf("read of %h not accepted within %0d cycles", address, LIMIT));
    else if (!answered)
      fail($sformatf("read of %h got no response within %0d cycles", address, LIMIT));
  endtask

  always @(posedge aclk) begin
    bit quiet;
    bit checked;
    cycle <= cycle + 1;
    quiet = reset_edges >= 2 || release_edges < 2;
    checked = armed && aresetn && reset_edges == 0 && release_edges >= 3;

    // outputs stay low while the slave is in reset
    if (armed && quiet && (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("slave output high in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     awready, wready, arready, bvalid, rvalid));

    // responses hold until taken
    if (checked && held_bvalid && !held_bready) begin
      if (!bvalid)
        fail("bvalid fell before bready");
      else if (bresp !== held_bresp)
        fail($sformatf("bresp changed from %b to %b while stalled", held_bresp, bresp));
    end
    if (checked && held_rvalid && !held_rready) begin
      if (!rvalid)
        fail("rvalid fell before rready");
      else if (rdata !== held_rdata || rresp !== held_rresp)
        fail($sformatf("read data changed from %h/%b to %h/%b while stalled", held_rdata, held_rresp,
                       rdata, rresp));
    end

    // write address and data are taken together
    if (checked && awready !== wready)
      fail($sformatf("awready %b and wready %b differ", awready, wready));
    if (checked && (awready || wready) && !(awvalid && wvalid))
      fail("awready or wready high before both valids");

    // one transfer at a time in each direction
    if (checked && awvalid && awready && write_pending)
      fail("write taken while the previous response is pending");
    if (checked && arvalid && arready && read_pending)
      fail("read taken while a read response is pending");
    if (checked && bvalid && bready && !write_pending)
      fail($sformatf("write response %b with no write outstanding", bresp));
    if (checked && rvalid && rready && !read_pending)
      fail($sformatf("read response %b data %h with no read outstanding", rresp, rdata));

    // track the outstanding transfers
    if (quiet) begin
      write_pending = 0;
      read_pending = 0;
    end
    else begin
      if (bvalid && bready)
        write_pending = 0;
      if (rvalid && rready)
        read_pending = 0;
      if (awvalid && awready && wvalid && wready) begin
        write_pending = 1;
        write_taken_cycle = cycle;
      end
      if (arvalid && arready) begin
        read_pending = 1;
        read_taken_cycle = cycle;
      end
    end

    held_bvalid <= bvalid;
    held_bready <= bready;
    held_bresp <= bresp;
    held_rvalid <= rvalid;
    held_rready <= rready;
    held_rdata <= rdata;
    held_rresp <= rresp;

    // follow the reset pin
    if (!aresetn) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1)
        release_edges <= 0;
    end
    else begin
      reset_edges <= 0;
      if (release_edges < 100)
        release_edges <= release_edges + 1;
    end

    // drive the response readies
    if (random_ready) begin
      bready <= !hold_bready && ($urandom_range(99) < ready_percent);
      rready <= !hold_rready && ($urandom_range(99) < ready_percent);
    end
    else begin
      bready <= !hold_bready;
      rready <= !hold_rready;
    end
  end
endmodule
