diff --git a/tb/stimulus_player.sv b/tb/stimulus_player.sv
index 8ce3247..9d70e0b 100644
--- a/tb/stimulus_player.sv
+++ b/tb/stimulus_player.sv
@@ -72,6 +72,17 @@ module stimulus_player #(
     position = -1;
   endtask
 
+  // hold the sweep pins at a level for a number of cycles, with a sync pulse at sync_at when it is not negative
+  task automatic hold(input bit active, input int cycles, input int sync_at);
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge clk);
+      if (sweep_active && !active)
+        fall_cycle = cycle;
+      drive({6'd0, active, active && n == sync_at, 56'd0});
+      position = active ? n : -1;
+    end
+  endtask
+
   // Drive a whole sweep from a constant phasor of a quarter turn per sample, which needs no sine table. The beat
   // inputs carry the same phasor at half the amplitude, because no spectrum of such a sweep is checked.
   task automatic phasor_sweep(input int length, input int sync_at, input int amplitude);
diff --git a/tb/tb_chios_ofdr.sv b/tb/tb_chios_ofdr.sv
index 498f60f..d841154 100644
--- a/tb/tb_chios_ofdr.sv
+++ b/tb/tb_chios_ofdr.sv
@@ -28,7 +28,8 @@ module tb_chios_ofdr;
   localparam logic [31:0] ZERO_STEP = 32'h004;
   localparam logic [31:0] OVERLAP = 32'h008;
   localparam logic [31:0] DROP = 32'h010;
-  localparam logic [31:0] FLAGS = 32'h01F;
+  localparam logic [31:0] DONE = 32'h020;
+  localparam logic [31:0] FLAGS = 32'h03F;
   localparam logic [31:0] BUSY = 32'h100;
   localparam logic [31:0] CORE_RESET = 32'h200;
 
@@ -799,7 +800,7 @@ module tb_chios_ofdr;
       fail($sformatf("window write in core reset answered %b", response));
     for (int i = 0; i < 3; i++) begin
       u_axi.read(ADDR_STROBES + 12'(4 * i), value, response);
-      if (response !== SLVERR || value !== 0)
+      if (response !== OKAY || value !== 0)
         fail($sformatf("counter %h read in core reset answered %b with %h", ADDR_STROBES + 12'(4 * i),
                        response, value));
     end
@@ -993,6 +994,7 @@ module tb_chios_ofdr;
       end
     join
     finish_sweep(1, 0);
+    expect_read(ADDR_STATUS, DONE, BUSY | DONE, OKAY, "end of the sweep that the aclk reset ended");
     check_window_words(entry(0, F_WINDOW), 16, 16, "window kept over the aclk reset");
 
     // both resets together, mid-frame
@@ -1185,7 +1187,7 @@ module tb_chios_ofdr;
       end
     join
     repeat (100) @(posedge clk);
-    expect_read(ADDR_STATUS, ZERO_STEP, 32'hFFFF_FFFF, OKAY, "zero step flag");
+    expect_read(ADDR_STATUS, ZERO_STEP | DONE, 32'hFFFF_FFFF, OKAY, "zero step flag");
     reg_write(ADDR_STATUS, FLAGS & ~ZERO_STEP);
     expect_read(ADDR_STATUS, ZERO_STEP, 32'hFFFF_FFFF, OKAY, "flag kept by a write of zero");
     reg_write(ADDR_STATUS, ZERO_STEP);
@@ -1460,14 +1462,940 @@ module tb_chios_ofdr;
       fail($sformatf("sweep 6: DROPS is %0d with no back-pressure", drops));
     u_sink.end_count(last, "sweep 6");
 
-    // expect CLAMP_HIGH alone, set by the step below the increment
-    expect_read(ADDR_STATUS, CLAMP_HIGH, FLAGS, OKAY, "sweep 6 flags");
+    // expect CLAMP_HIGH alone, set by the step below the increment, and DONE
+    expect_read(ADDR_STATUS, CLAMP_HIGH | DONE, FLAGS, OKAY, "sweep 6 flags");
     $display("%s: sweep 6 ended with %0d strobes, %0d frames delivered up to frame %0d, %0d dropped", test_name,
              strobes, u_sink.delivered, last, drops);
     $display("%s: sweep 6 with skip %0d past frame 4095, BUSY fell %0d cycles after the end", test_name, SKIP,
              latency);
   endtask
 
+  // Release 1.4.1 end-of-sweep flag
+
+  // Edge n is the clk rising edge after the falling edge at which cycle reads n, so it takes the pins that the
+  // bench drives there. The monitor below numbers each handshake by the edge that takes it.
+  longint read_edge = -1;
+  longint write_edge = -1;
+  longint aclk_label = 0;
+  int read_lead = 0;
+  int write_lead = 0;
+
+  always @(posedge aclk) begin
+    aclk_label <= cycle;
+    if (s_axi_arvalid && s_axi_arready)
+      read_edge <= cycle;
+    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
+      write_edge <= cycle;
+  end
+
+  function automatic bit aclk_edge(input longint target);
+    return ((target ^ aclk_label) & 1) == 0;
+  endfunction
+
+  function automatic longint next_aclk_edge(input longint target);
+    return aclk_edge(target) ? target : target + 1;
+  endfunction
+
+  function automatic string phase_name(input bit between);
+    string name;
+    name = "on";
+    if (between)
+      name = "between";
+    return name;
+  endfunction
+
+  // wait for the falling edge at which the pins for edge n are driven
+  task automatic wait_edge(input longint target);
+    if (target <= cycle)
+      fail($sformatf("edge %0d has passed, cycle is %0d", target, cycle));
+    do
+      @(negedge clk);
+    while (cycle < target);
+  endtask
+
+  task automatic read_at(input logic [11:0] address, input longint target, output logic [31:0] data,
+                         output logic [1:0] response);
+    bit accepted;
+    bit answered;
+    wait_edge(target - read_lead);
+    u_axi.read_timed(address, 400, 1, data, response, accepted, answered);
+    if (!accepted || !answered)
+      fail($sformatf("read of %h meant for edge %0d got no answer", address, target));
+    else if (read_edge != target)
+      fail($sformatf("read of %h meant for edge %0d was taken at edge %0d", address, target, read_edge));
+  endtask
+
+  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                          input longint target, output logic [1:0] response);
+    bit accepted;
+    bit answered;
+    wait_edge(target - write_lead);
+    u_axi.write_timed(address, data, strobe, 400, 1, response, accepted, answered);
+    if (!accepted || !answered)
+      fail($sformatf("write to %h meant for edge %0d got no answer", address, target));
+    else if (write_edge != target)
+      fail($sformatf("write to %h meant for edge %0d was taken at edge %0d", address, target, write_edge));
+  endtask
+
+  // Measure how many cycles each channel needs from valid to handshake, and check that a write takes effect at
+  // the edge that takes it. The placed clears of DONE rely on both.
+  task automatic calibrate_edges();
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit accepted;
+    bit answered;
+    longint target;
+    target = next_aclk_edge(cycle + 4);
+    wait_edge(target);
+    u_axi.read_timed(ADDR_LOOP, 400, 1, value, response, accepted, answered);
+    read_lead = int'(read_edge - target);
+    target = next_aclk_edge(cycle + 4);
+    wait_edge(target);
+    u_axi.write_timed(ADDR_INIT_INC, 32'h0, 4'hF, 400, 1, response, accepted, answered);
+    write_lead = int'(write_edge - target);
+    $display("%s: handshakes %0d cycles after the read valid, %0d after the write valids", test_name, read_lead,
+             write_lead);
+    target = next_aclk_edge(cycle + 12);
+    fork
+      write_at(ADDR_INIT_INC, 32'h5A5A_0001, 4'hF, target, response);
+      read_at(ADDR_INIT_INC, target, previous, read_response);
+    join
+    target = next_aclk_edge(cycle + 12);
+    fork
+      write_at(ADDR_INIT_INC, 32'h5A5A_0002, 4'hF, target, response);
+      read_at(ADDR_INIT_INC, target + 2, value, read_response);
+    join
+    if (previous !== 32'h0 || value !== 32'h5A5A_0002)
+      fail($sformatf("a read at the edge of a write gave %h, two cycles later %h", previous, value));
+    reg_write(ADDR_INIT_INC, 32'h0);
+  endtask
+
+  // sweep pins alone, ADC inputs at zero: no increment, so no strobe and no clamp
+  task automatic configure_pulses();
+    reg_write(ADDR_OFFSET_I, 32'h0);
+    reg_write(ADDR_OFFSET_Q, 32'h0);
+    reg_write(ADDR_GAIN_I, 32'h4000);
+    reg_write(ADDR_GAIN_Q, 32'h4000);
+    reg_write(ADDR_LOOP, 32'h602);
+    reg_write(ADDR_INIT_INC, 32'h0);
+    reg_write(ADDR_STEP, 32'h0001_0000);
+    reg_write(ADDR_FRAME_LIMIT, 32'h0);
+    reg_write(ADDR_FRAME_SKIP, 32'h0);
+    reg_write(ADDR_STATUS, FLAGS);
+    reg_write(ADDR_CTRL, 32'd1);
+  endtask
+
+  // Three ends of a sweep: a sync taken with no strobe, so the drain ends it; no sync, so the end of the tracking
+  // pipeline ends it; two frames held back by dma_ready, so the readout's last frame ends it.
+  localparam int ENDS = 3;
+  localparam int SYNC_TAKEN = 0;
+  localparam int NO_SYNC = 1;
+  localparam int READOUT = 2;
+
+  function automatic string end_name(input int kind);
+    string name;
+    case (kind)
+      SYNC_TAKEN: name = "sync taken";
+      NO_SYNC: name = "no sync";
+      default: name = "readout";
+    endcase
+    return name;
+  endfunction
+
+  function automatic int high_of(input int kind);
+    case (kind)
+      SYNC_TAKEN: return 700;
+      NO_SYNC: return 200;
+      default: return 520 + 1700;
+    endcase
+  endfunction
+
+  function automatic int sync_of(input int kind);
+    return kind == NO_SYNC ? -1 : 520;
+  endfunction
+
+  // first edge of a sweep of high cycles whose first low sample is taken on (between 0) or between aclk edges
+  function automatic longint start_for(input int high, input bit between);
+    longint first;
+    first = cycle + 8;
+    while (aclk_edge(first + high) == between)
+      first++;
+    return first;
+  endfunction
+
+  // play a sweep from edge first on, then gap cycles low and a second sweep of second cycles without sync
+  task automatic play_pins(input longint first, input int high, input int sync_at, input int gap, input int second);
+    wait_edge(first - 1);
+    u_player.hold(1'b1, high, sync_at);
+    u_player.hold(1'b0, gap, -1);
+    if (second > 0) begin
+      u_player.hold(1'b1, second, -1);
+      u_player.hold(1'b0, 1, -1);
+    end
+  endtask
+
+  // Play a sweep of a kind in the same way. A readout sweep comes from a phasor, and dma_ready is held low from
+  // the middle of the sweep to 1,400 cycles after its end.
+  task automatic play_pulses(input int kind, input longint first, input int gap, input int second);
+    if (kind != READOUT) begin
+      play_pins(first, high_of(kind), sync_of(kind), gap, second);
+      return;
+    end
+    wait_edge(first - 1);
+    fork
+      begin
+        u_player.phasor_sweep(high_of(kind), sync_of(kind), 6200);
+        u_player.hold(1'b0, gap - 1, -1);
+        if (second > 0) begin
+          u_player.hold(1'b1, second, -1);
+          u_player.hold(1'b0, 1, -1);
+        end
+      end
+      begin
+        wait_edge(first + 600);
+        u_sink.set_ready(READY_LOW, 0);
+        wait_edge(first + high_of(kind) + 1400);
+        u_sink.set_ready(READY_HIGH, 100);
+      end
+    join
+  endtask
+
+  // wait out the previous sweep and clear the flags
+  task automatic settle(input int kind);
+    if (kind == NO_SYNC)
+      while (cycle - u_player.fall_cycle < 200)
+        @(posedge clk);
+    else
+      wait_gap();
+    reg_write(ADDR_STATUS, FLAGS);
+    if (kind == READOUT)
+      u_sink.count_sweep(0);
+  endtask
+
+  // wait for the end of a probe's sweeps, and check the frames of a readout sweep
+  task automatic status_after(input int kind, output logic [31:0] status);
+    status_when_idle(status);
+    if (kind == READOUT)
+      u_sink.end_count(1, "readout sweep");
+  endtask
+
+  task automatic status_when_idle(output logic [31:0] status);
+    longint start;
+    start = cycle;
+    do begin
+      repeat (16) @(posedge clk);
+      reg_read(ADDR_STATUS, status);
+    end while ((status & BUSY) && cycle - start < 20000);
+    if (status & BUSY)
+      fail("still busy 20,000 cycles after a sweep");
+  endtask
+
+  // one sweep with a STATUS read placed offset cycles after the first low sample
+  task automatic end_probe(input int kind, input bit between, input int offset, output logic [31:0] at_offset,
+                           output logic [31:0] after);
+    longint first;
+    logic [1:0] response;
+    settle(kind);
+    first = start_for(high_of(kind), between);
+    if (!aclk_edge(first + high_of(kind) + offset))
+      fail($sformatf("offset %0d is not on an aclk edge", offset));
+    fork
+      play_pulses(kind, first, 1, 0);
+      read_at(ADDR_STATUS, first + high_of(kind) + offset, at_offset, response);
+    join
+    status_after(kind, after);
+  endtask
+
+  // Find the first aclk edge at which a read sees BUSY low, as an offset from the fall of sweep_active. The
+  // pins are the only reference, so a coarse poll comes first and single reads then try each edge.
+  task automatic first_idle_edge(input int kind, input bit between, output int first_idle);
+    longint first;
+    longint fall;
+    longint busy_edge;
+    longint idle_edge;
+    logic [31:0] status;
+    logic [31:0] after;
+    settle(kind);
+    first = start_for(high_of(kind), between);
+    fall = first + high_of(kind);
+    busy_edge = fall;
+    idle_edge = -1;
+    fork
+      play_pulses(kind, first, 1, 0);
+      begin
+        wait_edge(fall);
+        while (idle_edge < 0 && cycle - fall < 20000) begin
+          reg_read(ADDR_STATUS, status);
+          if (status & BUSY)
+            busy_edge = read_edge;
+          else
+            idle_edge = read_edge;
+        end
+      end
+    join
+    status_after(kind, after);
+    if (idle_edge < 0) begin
+      fail("BUSY never fell");
+      first_idle = 0;
+      return;
+    end
+    first_idle = int'(idle_edge - fall);
+    for (longint target = next_aclk_edge(busy_edge + 1); target < idle_edge; target += 2) begin
+      end_probe(kind, between, int'(target - fall), status, after);
+      if (!(status & BUSY)) begin
+        first_idle = int'(target - fall);
+        break;
+      end
+    end
+  endtask
+
+  // DONE at the edges around the fall of BUSY
+  task automatic check_done_edges(input int kind, input bit between, input int first_idle);
+    logic [31:0] status;
+    logic [31:0] after;
+    string what;
+    what = $sformatf("%s, fall of sweep_active %s aclk edges", end_name(kind), phase_name(between));
+    end_probe(kind, between, first_idle - 2, status, after);
+    if ((status & (BUSY | DONE)) !== BUSY)
+      fail($sformatf("%s: STATUS %h one aclk cycle before BUSY reads low", what, status));
+    end_probe(kind, between, first_idle, status, after);
+    if ((status & (BUSY | DONE)) !== 0)
+      fail($sformatf("%s: STATUS %h at the first aclk edge after BUSY fell, expected BUSY and DONE at 0", what,
+                     status));
+    end_probe(kind, between, first_idle + 2, status, after);
+    if ((status & (BUSY | DONE)) !== DONE)
+      fail($sformatf("%s: STATUS %h one aclk cycle later, expected DONE alone", what, status));
+    if (after !== DONE)
+      fail($sformatf("%s: STATUS %h after the sweep, expected DONE alone", what, after));
+  endtask
+
+  // a sweep, gap cycles low and a second sweep of 300 cycles, with a STATUS read at offset from the first fall
+  task automatic gap_probe(input int kind, input bit between, input int gap, input int offset,
+                           output logic [31:0] at_offset, output logic [31:0] after);
+    longint first;
+    logic [1:0] response;
+    settle(kind);
+    first = start_for(high_of(kind), between);
+    fork
+      play_pulses(kind, first, gap, 300);
+      read_at(ADDR_STATUS, next_aclk_edge(first + high_of(kind) + offset), at_offset, response);
+    join
+    status_after(kind, after);
+  endtask
+
+  // Find the shortest gap after which the second rise starts a sweep. One cycle less is a rise while busy. The
+  // start needs only BUSY low at the edge after the one that captures the rise, so at the shortest gap BUSY falls
+  // at that capturing edge and is low for one cycle. This places the fall, which no read can tell apart from the
+  // cycle before it, and so its phase against aclk.
+  task automatic check_shortest_gap(input int kind, input bit between, input int first_idle,
+                                    output bit fall_between);
+    logic [31:0] status;
+    logic [31:0] after;
+    int low;
+    int high;
+    int middle;
+    string what;
+    low = 1;
+    high = first_idle + 8;
+    gap_probe(kind, between, low, low + 150, status, after);
+    if (!(status & OVERLAP))
+      fail($sformatf("%s: a rise one cycle after the fall of sweep_active was not ignored", end_name(kind)));
+    gap_probe(kind, between, high, high + 150, status, after);
+    if ((status & (BUSY | OVERLAP)) !== BUSY)
+      fail($sformatf("%s: a rise %0d cycles after the fall started no sweep", end_name(kind), high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      gap_probe(kind, between, middle, middle + 150, status, after);
+      if ((status & (BUSY | OVERLAP)) === BUSY)
+        high = middle;
+      else
+        low = middle;
+    end
+    fall_between = (high & 1) != int'(between);
+    what = $sformatf("%s, BUSY falling %s aclk edges", end_name(kind), phase_name(fall_between));
+    $display("%s: %s: BUSY falls %0d cycles after the first low sample of sweep_active, the shortest gap", test_name,
+             what, high);
+    if (first_idle != high + (fall_between ? 1 : 2))
+      fail($sformatf("%s: first aclk edge with BUSY low %0d cycles after the fall of sweep_active, expected %0d",
+                     what, first_idle, high + (fall_between ? 1 : 2)));
+
+    // one cycle shorter, the rise is ignored and the first end alone sets DONE
+    gap_probe(kind, between, high - 1, high + 150, status, after);
+    if (status !== (OVERLAP | DONE))
+      fail($sformatf("%s: STATUS %h during an ignored rise, expected OVERLAP and DONE", what, status));
+
+    // DONE from the end of the first sweep, read while the second is busy
+    gap_probe(kind, between, high, high + 150, status, after);
+    if (status !== (BUSY | DONE))
+      fail($sformatf("%s: STATUS %h during the second of two sweeps one cycle apart, expected BUSY and DONE",
+                     what, status));
+    if (after !== DONE)
+      fail($sformatf("%s: STATUS %h after the second sweep, expected DONE alone", what, after));
+    gap_probe(kind, between, high, first_idle, status, after);
+    if ((status & (BUSY | DONE)) !== (fall_between ? 0 : BUSY))
+      fail($sformatf("%s: STATUS %h at the first aclk edge after BUSY fell, expected BUSY %0d and DONE 0", what,
+                     status, !fall_between));
+    gap_probe(kind, between, high, first_idle + 2, status, after);
+    if ((status & (BUSY | DONE)) !== (BUSY | DONE))
+      fail($sformatf("%s: STATUS %h one aclk cycle later, expected BUSY and DONE", what, status));
+  endtask
+
+  // Clear DONE with a write taken offset cycles after the first aclk edge at which BUSY reads low. A read taken
+  // with the write shows the state before it.
+  task automatic clear_probe(input bit between, input int first_idle, input int offset, output logic [31:0] seen,
+                             output logic [31:0] after);
+    longint first;
+    longint target;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    settle(SYNC_TAKEN);
+    first = start_for(high_of(SYNC_TAKEN), between);
+    target = first + high_of(SYNC_TAKEN) + first_idle + offset;
+    fork
+      play_pulses(SYNC_TAKEN, first, 1, 0);
+      write_at(ADDR_STATUS, DONE, 4'b0001, target, response);
+      read_at(ADDR_STATUS, target, seen, read_response);
+    join
+    status_when_idle(after);
+  endtask
+
+  task automatic check_set_wins(input bit between, input int first_idle);
+    logic [31:0] seen;
+    logic [31:0] after;
+    clear_probe(between, first_idle, -2, seen, after);
+    if (after !== DONE)
+      fail($sformatf("clear one aclk cycle before DONE is set: STATUS %h after, expected DONE", after));
+    clear_probe(between, first_idle, 0, seen, after);
+    if ((seen & (BUSY | DONE)) !== 0)
+      fail($sformatf("clear at the edge that sets DONE: a read with it gave %h, the edge is wrong", seen));
+    if (after !== DONE)
+      fail($sformatf("clear at the edge that sets DONE: STATUS %h after, expected DONE", after));
+    clear_probe(between, first_idle, 2, seen, after);
+    if ((seen & DONE) !== DONE || after !== 0)
+      fail($sformatf("clear one aclk cycle after DONE is set: STATUS %h with it and %h after, expected 0", seen,
+                     after));
+  endtask
+
+  // a sweep long enough to be ended by a write or a reset before sweep_active falls
+  localparam int LONG_HIGH = 2500;
+
+  task automatic long_pulse(output longint first);
+    wait_gap();
+    first = cycle + 8;
+  endtask
+
+  task automatic done_clears();
+    logic [31:0] status;
+    longint first;
+
+    // every end sets DONE, only a write of 1 with byte strobe 0 clears it
+    long_pulse(first);
+    fork
+      play_pins(first, 700, 520, 1, 0);
+      begin
+        wait_edge(first + 600);
+        expect_read(ADDR_STATUS, BUSY, 32'hFFFF_FFFF, OKAY, "during a sweep");
+      end
+    join
+    status_when_idle(status);
+    if (status !== DONE)
+      fail($sformatf("STATUS %h after a sweep, expected DONE alone", status));
+    expect_write(ADDR_STATUS, 32'h0, 4'hF, OKAY, "write of 0");
+    expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "DONE after a write of 0");
+    expect_write(ADDR_STATUS, DONE, 4'b1110, OKAY, "write of 1 without byte strobe 0");
+    expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "DONE after a write without byte strobe 0");
+    expect_write(ADDR_STATUS, 32'hFFFF_FFDF, 4'hF, OKAY, "write of 1 to every other bit");
+    expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "DONE after a write of 1 to the other bits");
+    expect_write(ADDR_STATUS, DONE, 4'b0001, OKAY, "write of 1 with byte strobe 0");
+    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "DONE cleared");
+    long_pulse(first);
+    play_pins(first, 700, 520, 1, 0);
+    status_when_idle(status);
+    if (status !== DONE)
+      fail($sformatf("STATUS %h after a second sweep, expected DONE alone", status));
+
+    // an ignored rise with the enable at 0
+    reg_write(ADDR_STATUS, FLAGS);
+    reg_write(ADDR_CTRL, 32'd0);
+    long_pulse(first);
+    fork
+      play_pins(first, 700, 520, 1, 0);
+      begin
+        wait_edge(first + 600);
+        expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "rise with the enable at 0");
+      end
+    join
+    repeat (200) @(posedge clk);
+    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "after a rise with the enable at 0");
+    reg_write(ADDR_CTRL, 32'd1);
+
+    // a rise while busy, whose OVERLAP is cleared apart from DONE
+    long_pulse(first);
+    fork
+      play_pins(first, 700, 520, 100, 200);
+      begin
+        wait_edge(first + 900);
+        expect_read(ADDR_STATUS, BUSY | OVERLAP, 32'hFFFF_FFFF, OKAY, "rise while busy");
+      end
+    join
+    status_when_idle(status);
+    if (status !== (DONE | OVERLAP))
+      fail($sformatf("STATUS %h after a rise while busy, expected OVERLAP and DONE", status));
+    expect_write(ADDR_STATUS, DONE, 4'b0001, OKAY, "clear of DONE alone");
+    expect_read(ADDR_STATUS, OVERLAP, 32'hFFFF_FFFF, OKAY, "OVERLAP kept by the clear of DONE");
+    repeat (1500) @(posedge clk);
+    expect_read(ADDR_STATUS, OVERLAP, 32'hFFFF_FFFF, OKAY, "no end from the ignored rise");
+    expect_write(ADDR_STATUS, OVERLAP, 4'b0001, OKAY, "clear of OVERLAP");
+
+    // a sync ignored at a zero step
+    reg_write(ADDR_STEP, 32'h0);
+    long_pulse(first);
+    play_pins(first, 700, 520, 1, 0);
+    status_when_idle(status);
+    if (status !== (DONE | ZERO_STEP))
+      fail($sformatf("STATUS %h after a sweep whose sync was ignored, expected ZERO_STEP and DONE", status));
+    reg_write(ADDR_STEP, 32'h0001_0000);
+    reg_write(ADDR_STATUS, FLAGS);
+
+    // the enable cleared during a sweep, which ends while sweep_active is still high
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        reg_write(ADDR_CTRL, 32'd0);
+        expect_read(ADDR_STATUS, BUSY, 32'hFFFF_FFFF, OKAY, "drain after the enable was cleared");
+        wait_edge(first + LONG_HIGH - 200);
+        expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "end after the enable was cleared");
+      end
+    join
+    reg_write(ADDR_CTRL, 32'd1);
+    reg_write(ADDR_STATUS, FLAGS);
+    $display("%s: ends, clears and ignored rises checked", test_name);
+  endtask
+
+  task automatic done_resets();
+    logic [31:0] status;
+    longint first;
+
+    // the core reset while idle sets nothing, and keeps DONE
+    pulse_core_reset(16);
+    repeat (8) @(posedge aclk);
+    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "core reset while idle");
+    long_pulse(first);
+    play_pins(first, 700, 520, 1, 0);
+    status_when_idle(status);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (16) @(negedge clk);
+    expect_read(ADDR_STATUS, DONE | CORE_RESET, 32'hFFFF_FFFF, OKAY, "DONE in a core reset while idle");
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge aclk);
+    expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "DONE kept through a core reset");
+    reg_write(ADDR_STATUS, FLAGS);
+
+    // the core reset during a sweep, then the aclk reset
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        rst_n = 1'b0;
+        repeat (16) @(negedge clk);
+        expect_read(ADDR_STATUS, DONE | CORE_RESET, 32'hFFFF_FFFF, OKAY, "core reset during a sweep");
+        @(negedge clk);
+        rst_n = 1'b1;
+        repeat (8) @(posedge aclk);
+        expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "after a core reset during a sweep");
+        check_counters_clear("counters after a core reset during a sweep");
+        pulse_axi_reset(8);
+        repeat (4) @(posedge aclk);
+        expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "aclk reset after the core reset");
+      end
+    join
+    configure_pulses();
+
+    // the aclk reset during a sweep, which drains and ends after the release
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        pulse_axi_reset(8);
+        repeat (4) @(posedge aclk);
+        expect_read(ADDR_STATUS, BUSY, 32'hFFFF_FFFF, OKAY, "drain after the aclk reset");
+        expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "enable after the aclk reset");
+        wait_edge(first + LONG_HIGH - 200);
+        expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "end after the aclk reset");
+      end
+    join
+    configure_pulses();
+
+    // the aclk reset held until the drain is over
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        pulse_axi_reset(600);
+        repeat (4) @(posedge aclk);
+        expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "end during the aclk reset");
+      end
+    join
+    configure_pulses();
+
+    // the aclk reset, then the core reset during the drain that it started
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        aresetn = 1'b0;
+        repeat (20) @(negedge clk);
+        rst_n = 1'b0;
+        repeat (16) @(negedge clk);
+        rst_n = 1'b1;
+        repeat (44) @(negedge clk);
+        aresetn = 1'b1;
+        repeat (8) @(posedge aclk);
+        expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "core reset inside the aclk reset");
+      end
+    join
+    configure_pulses();
+
+    // the aclk reset released, then the core reset during the drain
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        pulse_axi_reset(8);
+        repeat (4) @(posedge aclk);
+        expect_read(ADDR_STATUS, BUSY, 32'hFFFF_FFFF, OKAY, "drain before the core reset");
+        pulse_core_reset(16);
+        repeat (8) @(posedge aclk);
+        expect_read(ADDR_STATUS, DONE, 32'hFFFF_FFFF, OKAY, "core reset after the aclk reset");
+      end
+    join
+    configure_pulses();
+
+    // both resets at once during a sweep
+    long_pulse(first);
+    fork
+      play_pins(first, LONG_HIGH, 520, 1, 0);
+      begin
+        wait_edge(first + 900);
+        pulse_both_resets(8);
+        repeat (8) @(posedge aclk);
+        expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "both resets during a sweep");
+      end
+    join
+    configure_pulses();
+    $display("%s: resets checked", test_name);
+  endtask
+
+  // Reset the core and release it at an edge on (between 0) or between aclk edges. This sets the phase of the
+  // core's cycle parity against aclk.
+  task automatic align_core(input bit between);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (16) @(negedge clk);
+    while (aclk_edge(cycle) == between)
+      @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge aclk);
+  endtask
+
+  task automatic test_done();
+    int first_idle [0:ENDS-1][0:1];
+    int idle;
+    int phases;
+    bit fall_between;
+    power_on();
+    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "status at power-up");
+    calibrate_edges();
+    configure_pulses();
+    done_clears();
+    done_resets();
+
+    // Time each end with the fall of sweep_active on and between aclk edges. The readout runs on the core's
+    // cycle parity, so its end keeps one phase against aclk until a core reset released on the other phase.
+    align_core(0);
+    for (int kind = 0; kind < ENDS; kind++) begin
+      if (kind == READOUT) begin
+        for (int n = 0; n < 512; n++)
+          expect_write(ADDR_WINDOW + 12'(4 * n), 32'h4000_8000 + n, 4'hF, OKAY, "window load");
+        configure_phasor(32'h5000_0000);
+      end
+      phases = 0;
+      for (int run = 0; run < 4 && phases != 3; run++) begin
+        if (run == 2)
+          align_core(1);
+        first_idle_edge(kind, run % 2, idle);
+        if (run < 2)
+          first_idle[kind][run] = idle;
+        check_done_edges(kind, run % 2, idle);
+        check_shortest_gap(kind, run % 2, idle, fall_between);
+        phases |= fall_between ? 2 : 1;
+      end
+      if (phases != 3)
+        fail($sformatf("%s: BUSY fell on one phase of aclk only", end_name(kind)));
+      align_core(0);
+    end
+
+    // a clear at the edge that sets DONE
+    configure_pulses();
+    for (int between = 0; between < 2; between++)
+      check_set_wins(between, first_idle[SYNC_TAKEN][between]);
+    $display("%s: edges of DONE checked", test_name);
+  endtask
+
+  // configure the loop for a constant phasor of a quarter turn per sample
+  task automatic configure_phasor(input logic [31:0] step);
+    reg_write(ADDR_OFFSET_I, 32'h0);
+    reg_write(ADDR_OFFSET_Q, 32'h0);
+    reg_write(ADDR_GAIN_I, 32'h4000);
+    reg_write(ADDR_GAIN_Q, 32'h4000);
+    reg_write(ADDR_LOOP, 32'h602);
+    reg_write(ADDR_INIT_INC, 32'h4000_0000);
+    reg_write(ADDR_STEP, step);
+    reg_write(ADDR_FRAME_LIMIT, 32'h0);
+    reg_write(ADDR_FRAME_SKIP, 32'h0);
+    reg_write(ADDR_STATUS, FLAGS);
+    reg_write(ADDR_CTRL, 32'd1);
+  endtask
+
+  // a sweep with a number of strobes, checking the answers while it is busy
+  task automatic strobe_sweep(input int strobes, output logic [31:0] counted);
+    localparam int SYNC = 520;
+    logic [31:0] value;
+    logic [31:0] frames;
+    logic [31:0] drops;
+    logic [1:0] response;
+    int latency;
+    int complete;
+    wait_gap();
+    reg_write(ADDR_STATUS, FLAGS);
+    u_sink.count_sweep(0);
+    fork
+      u_player.phasor_sweep(SYNC + 2 + strobes, SYNC, 6200);
+      begin
+        u_player.wait_position(SYNC + strobes / 2);
+        expect_read(ADDR_STATUS, BUSY, BUSY | CORE_RESET, OKAY, "busy during a sweep");
+        u_axi.read(ADDR_STROBES, value, response);
+        if (response !== OKAY || value == 0)
+          fail($sformatf("counter read during a sweep answered %b with %0d", response, value));
+        u_axi.read(ADDR_WINDOW + 12'h030, value, response);
+        if (response !== SLVERR || value !== 0)
+          fail($sformatf("window read during a sweep answered %b with %h", response, value));
+        u_axi.write(ADDR_WINDOW + 12'h030, 32'h0BAD_0BAD, 4'hF, response);
+        if (response !== SLVERR)
+          fail($sformatf("window write during a sweep answered %b", response));
+      end
+    join
+    wait_busy_fall(7, latency);
+    reg_read(ADDR_STROBES, counted);
+    reg_read(ADDR_FRAMES, frames);
+    reg_read(ADDR_DROPS, drops);
+    complete = counted >= 1024 ? (int'(counted) - 1024) / 256 + 1 : 0;
+    if (counted != strobes)
+      fail($sformatf("STROBES is %0d, expected %0d at one strobe per cycle", counted, strobes));
+    if (frames != complete || u_sink.delivered != complete || drops != 0)
+      fail($sformatf("FRAMES %0d and DROPS %0d with %0d frames delivered, expected %0d frames", frames, drops,
+                     u_sink.delivered, complete));
+    u_sink.end_count(complete - 1, "strobe sweep");
+  endtask
+
+  task automatic expect_counters_in_reset(input string what);
+    logic [31:0] value;
+    logic [1:0] response;
+    for (int i = 0; i < 3; i++) begin
+      u_axi.read(ADDR_STROBES + 12'(4 * i), value, response);
+      if (response !== OKAY || value !== 0)
+        fail($sformatf("%s: counter %h answered %b with %h, expected OKAY and 0", what, ADDR_STROBES + 12'(4 * i),
+                       response, value));
+    end
+  endtask
+
+  // release the core reset at a given edge, with a read placed offset cycles from that edge
+  task automatic release_probe(input longint release_edge, input int offset, input logic [11:0] address,
+                               output logic [31:0] data, output logic [1:0] response);
+    fork
+      begin
+        wait_edge(release_edge - 24);
+        rst_n = 1'b0;
+        wait_edge(release_edge);
+        rst_n = 1'b1;
+      end
+      read_at(address, release_edge + offset, data, response);
+    join
+    repeat (8) @(posedge aclk);
+  endtask
+
+  // Take counter reads at each aclk edge around the end of the core reset, on both phases of the release. A
+  // STATUS read at the same edge in a twin run shows whether the slave still saw the core in reset.
+  task automatic counter_reads_at_release();
+    logic [31:0] value;
+    logic [1:0] response;
+    longint release_edge;
+    logic [11:0] address;
+    int in_reset;
+    int out_of_reset;
+    int last_in_reset;
+    bit fell;
+    for (int between = 0; between < 2; between++) begin
+      in_reset = 0;
+      out_of_reset = 0;
+      last_in_reset = -100;
+      fell = 0;
+      for (int offset = -6; offset <= 16; offset++) begin
+        release_edge = cycle + 40;
+        while (aclk_edge(release_edge) == between)
+          release_edge++;
+        if (!aclk_edge(release_edge + offset))
+          continue;
+        release_probe(release_edge, offset, ADDR_STATUS, value, response);
+        if (value & CORE_RESET) begin
+          in_reset++;
+          last_in_reset = offset;
+          if (fell)
+            fail($sformatf("STATUS.CORE_RESET reads 1 again %0d cycles after the release", offset));
+        end
+        else begin
+          out_of_reset++;
+          fell = 1;
+        end
+        address = ADDR_STROBES + 12'(4 * (((offset % 3) + 3) % 3));
+        release_edge = cycle + 40;
+        while (aclk_edge(release_edge) == between)
+          release_edge++;
+        release_probe(release_edge, offset, address, value, response);
+        if (response !== OKAY || value !== 0)
+          fail($sformatf("counter %h read %0d cycles from the release of the core reset (CORE_RESET %0d): %b with %h",
+                         address, offset, fell ? 0 : 1, response, value));
+      end
+      if (in_reset == 0 || out_of_reset == 0)
+        fail($sformatf("release %s aclk edges: %0d reads saw the core in reset and %0d out of it, expected both",
+                       phase_name(between), in_reset, out_of_reset));
+      $display("%s: release %s aclk edges: CORE_RESET read 1 up to %0d cycles after it, counter reads OKAY with 0",
+               test_name, phase_name(between), last_in_reset);
+    end
+  endtask
+
+  // Assert the core reset at each offset from a counter read that finds a count. The answer is the count, or
+  // SLVERR when the reset overtakes the read, or OKAY with 0 when the slave already sees the core in reset.
+  task automatic counter_read_overtaken();
+    logic [31:0] counted;
+    logic [31:0] value;
+    logic [1:0] response;
+    longint target;
+    int stage;
+    int answer;
+    int seen [0:2];
+    string answers [0:2];
+    answers = '{"OKAY with 0", "SLVERR", "OKAY with the count"};
+    seen = '{0, 0, 0};
+    stage = 0;
+    for (int offset = -6; offset <= 10; offset++) begin
+      strobe_sweep(200, counted);
+      target = next_aclk_edge(cycle + 40);
+      fork
+        begin
+          wait_edge(target + offset);
+          rst_n = 1'b0;
+          repeat (16) @(negedge clk);
+          rst_n = 1'b1;
+        end
+        read_at(ADDR_STROBES, target, value, response);
+      join
+      repeat (8) @(posedge aclk);
+      if (response === OKAY && value === 0)
+        answer = 0;
+      else if (response === SLVERR && value === 0)
+        answer = 1;
+      else if (response === OKAY && value === counted)
+        answer = 2;
+      else begin
+        fail($sformatf("counter read with the core reset %0d cycles after it: %b with %0d, count %0d", offset,
+                       response, value, counted));
+        continue;
+      end
+      seen[answer]++;
+      $display("%s: core reset %0d cycles after a counter read: %s", test_name, offset, answers[answer]);
+      if (answer < stage)
+        fail($sformatf("counter read with the core reset %0d cycles after it: answer %0d after answer %0d", offset,
+                       answer, stage));
+      stage = answer;
+    end
+    $display("%s: counter reads met by a core reset: %0d OKAY with 0, %0d SLVERR, %0d OKAY with the count",
+             test_name, seen[0], seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
+      fail("the core reset did not meet the counter read in each of the three ways");
+  endtask
+
+  task automatic test_reset_reads();
+    logic [31:0] counted;
+    logic [31:0] value;
+    logic [1:0] response;
+    power_on();
+    calibrate_edges();
+    for (int n = 0; n < 512; n++)
+      expect_write(ADDR_WINDOW + 12'(4 * n), 32'h4000_8000 + n, 4'hF, OKAY, "window load");
+    // take a strobe in every cycle after the sync, with the step below the increment
+    configure_phasor(32'h3000_0000);
+    strobe_sweep(1024 + 256 + 100, counted);
+
+    // a long core reset
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (16) @(negedge clk);
+    expect_read(ADDR_STATUS, CORE_RESET, BUSY | CORE_RESET, OKAY, "core in reset");
+    expect_counters_in_reset("core in reset");
+    u_axi.read(ADDR_WINDOW + 12'h040, value, response);
+    if (response !== SLVERR || value !== 0)
+      fail($sformatf("window read in core reset answered %b with %h", response, value));
+    u_axi.write(ADDR_WINDOW + 12'h040, 32'h0BAD_0BAD, 4'hF, response);
+    if (response !== SLVERR)
+      fail($sformatf("window write in core reset answered %b", response));
+    expect_counters_in_reset("core in reset, after window accesses");
+    expect_read(ADDR_STEP, 32'h3000_0000, 32'hFFFF_FFFF, OKAY, "register read in core reset");
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (8) @(posedge aclk);
+    check_counters_clear("counters after the core reset");
+    expect_read(ADDR_WINDOW + 12'h040, 32'h4000_8010, 32'hFFFF_FFFF, OKAY, "window word after a refused write");
+    expect_read(ADDR_WINDOW + 12'h030, 32'h4000_800C, 32'hFFFF_FFFF, OKAY, "window word after a write when busy");
+
+    // the core reset while a sweep with frames is busy, then reads in it
+    u_sink.count_sweep(0);
+    wait_gap();
+    fork
+      u_player.phasor_sweep(520 + 2 + 1400, 520, 6200);
+      begin
+        u_player.wait_position(900);
+        @(negedge clk);
+        rst_n = 1'b0;
+        repeat (16) @(negedge clk);
+        expect_counters_in_reset("core reset during a sweep");
+        u_axi.read(ADDR_WINDOW + 12'h044, value, response);
+        if (response !== SLVERR || value !== 0)
+          fail($sformatf("window read in core reset during a sweep answered %b with %h", response, value));
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    repeat (800) @(posedge clk);
+    u_sink.end_count(-1, "sweep cut by the core reset");
+    check_counters_clear("counters after the core reset during a sweep");
+
+    counter_reads_at_release();
+    counter_read_overtaken();
+    $display("%s: counter reads around the core reset checked", test_name);
+  endtask
+
   // run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1507,13 +2435,23 @@ module tb_chios_ofdr;
         test_restarts();
       end
       "axi": begin
-        start_watchdog(60000);
+        start_watchdog(1110000);
         test_axi();
+        test_reset_reads();
+        test_done();
       end
       "skip": begin
         start_watchdog(120000);
         test_skip();
       end
+      "done": begin
+        start_watchdog(900000);
+        test_done();
+      end
+      "reset_reads": begin
+        start_watchdog(150000);
+        test_reset_reads();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/units/axi/tb_axi.sv b/tests/units/axi/tb_axi.sv
index 9ee3c68..22593e8 100644
--- a/tests/units/axi/tb_axi.sv
+++ b/tests/units/axi/tb_axi.sv
@@ -43,6 +43,7 @@ module tb_axi;
     reg         dropped_a = 1'b0;
     reg         dropped_b = 1'b0;
     reg         frame_done = 1'b0;
+    reg         sweep_done = 1'b0;
     int         window_latency = 3;
 
     wire        core_reset_n;
@@ -110,6 +111,7 @@ module tb_axi;
 
     axi_slave dut (
         .aclk              (aclk_gated),
+        .aclk_free         (aclk),
         .axi_reset_n       (axi_reset_n),
         .s_axi_awaddr      (awaddr),
         .s_axi_awvalid     (awvalid),
@@ -139,6 +141,7 @@ module tb_axi;
         .cfg_frame_limit   (cfg_frame_limit),
         .status_events     (status_events),
         .sweep_busy        (sweep_busy),
+        .sweep_done        (sweep_done),
         .core_in_reset     (core_in_reset),
         .core_request      (core_request),
         .core_write        (core_write),
@@ -239,6 +242,7 @@ module tb_axi;
     int skew_enabled = 1;
     int ready_percent = 60;
     int clear_hits = 0;
+    int done_clear_hits = 0;
 
     task automatic fail(input string message);
         $display("FAIL at %0t: %s", $time, message);
@@ -251,6 +255,7 @@ module tb_axi;
     reg         rvalid_held = 1'b0;
     reg  [33:0] rpayload_held;
     reg  [4:0]  flags_expected = 5'd0;
+    reg         done_expected = 1'b0;
     int         writes_taken = 0;
     int         writes_answered = 0;
     int         reads_taken = 0;
@@ -292,13 +297,19 @@ module tb_axi;
 
         if (!axi_reset_n) begin
             flags_expected <= 5'd0;
+            done_expected <= 1'b0;
         end else if (awvalid && awready && awaddr[11:2] == 10'h001 && wstrb[0]) begin
             if ((status_events & wdata[4:0]) != 5'd0) begin
                 clear_hits = clear_hits + 1;
             end
+            if (sweep_done && wdata[5]) begin
+                done_clear_hits = done_clear_hits + 1;
+            end
             flags_expected <= (flags_expected & ~wdata[4:0]) | status_events;
+            done_expected <= (done_expected && !wdata[5]) || sweep_done;
         end else begin
             flags_expected <= flags_expected | status_events;
+            done_expected <= done_expected || sweep_done;
         end
     end
 
@@ -306,6 +317,9 @@ module tb_axi;
         if (axi_reset_n && dut.status_flags != flags_expected) begin
             fail($sformatf("status flags %05b, expected %05b", dut.status_flags, flags_expected));
         end
+        if (axi_reset_n && dut.status_done != done_expected) begin
+            fail($sformatf("DONE %0d, expected %0d", dut.status_done, done_expected));
+        end
     end
 
     // Master tasks, which give up when the slave is reset under them
@@ -419,6 +433,16 @@ module tb_axi;
         repeat (count) @(posedge clk);
     endtask
 
+    // Present a fall of BUSY for two clk cycles, which hold one aclk edge
+    task automatic busy_fall();
+        @(posedge clk);
+        #1;
+        sweep_done = 1'b1;
+        repeat (2) @(posedge clk);
+        #1;
+        sweep_done = 1'b0;
+    endtask
+
     task automatic check_reset_values();
         read_expect(12'h000, 32'h0000_0000, OKAY);
         read_expect(12'h004, 32'h0000_0000, OKAY);
@@ -564,6 +588,46 @@ module tb_axi;
         write_expect(12'h004, 32'h0000_0002, 4'b0001, OKAY);
         read_expect(12'h004, 32'h0000_0000, OKAY);
 
+        $display("tb_axi: end-of-sweep flag and its clear in every alignment");
+        busy_fall();
+        core_cycles(2);
+        read_expect(12'h004, 32'h0000_0020, OKAY);
+        write_expect(12'h004, 32'h0000_0000, 4'b0001, OKAY);
+        read_expect(12'h004, 32'h0000_0020, OKAY);
+        write_expect(12'h004, 32'h0000_0020, 4'b1110, OKAY);
+        read_expect(12'h004, 32'h0000_0020, OKAY);
+        write_expect(12'h004, 32'h0000_001F, 4'b0001, OKAY);
+        read_expect(12'h004, 32'h0000_0020, OKAY);
+        #1 rst_n = 1'b0;
+        core_cycles(16);
+        read_expect(12'h004, 32'h0000_0220, OKAY);
+        #1 rst_n = 1'b1;
+        core_cycles(8);
+        read_expect(12'h004, 32'h0000_0020, OKAY);
+        write_expect(12'h004, 32'h0000_0020, 4'b0001, OKAY);
+        read_expect(12'h004, 32'h0000_0000, OKAY);
+        for (int offset = 0; offset < 12; offset = offset + 1) begin
+            fork
+                begin
+                    core_cycles(offset);
+                    busy_fall();
+                end
+                write_expect(12'h004, 32'h0000_0020, 4'b0001, OKAY);
+            join
+            core_cycles(4);
+            write_expect(12'h004, 32'h0000_0020, 4'b0001, OKAY);
+        end
+        if (done_clear_hits == 0) begin
+            fail("no clear of DONE met a fall of BUSY in the same cycle");
+        end
+        busy_fall();
+        #1 aresetn = 1'b0;
+        repeat (8) @(posedge aclk);
+        #1 aresetn = 1'b1;
+        repeat (4) @(posedge aclk);
+        read_expect(12'h004, 32'h0000_0000, OKAY);
+        check_reset_values();
+
         $display("tb_axi: sweep sequencing, counters and BUSY");
         write_expect(12'h020, 32'h0000_0000, 4'b1111, OKAY);
         write_expect(12'h000, 32'h0000_0001, 4'b0001, OKAY);
@@ -649,9 +713,9 @@ module tb_axi;
         #1 rst_n = 1'b0;
         core_cycles(8);
         read_expect(12'h004, 32'h0000_0200, OKAY);
-        read_expect(12'h040, 32'd0, SLVERR);
-        read_expect(12'h044, 32'd0, SLVERR);
-        read_expect(12'h048, 32'd0, SLVERR);
+        read_expect(12'h040, 32'd0, OKAY);
+        read_expect(12'h044, 32'd0, OKAY);
+        read_expect(12'h048, 32'd0, OKAY);
         write_expect(12'h808, 32'h0BAD_0BAD, 4'b1111, SLVERR);
         read_expect(12'h808, 32'd0, SLVERR);
         write_expect(12'h01C, 32'h0000_0999, 4'b1111, OKAY);
