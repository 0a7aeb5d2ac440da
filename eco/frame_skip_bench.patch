Release 1.1 frame skip, the bench: +cases=DIR, the skip run and case with a long sweep across the frame-number wrap, the result control unit test, and the unit benches' new port and offset.
Applied by make (frame-skip-source) to the copy in build/frame_skip/src with patch -p1; made with diff -ruN.

diff -ruN a/tb/dma_sink.sv b/tb/dma_sink.sv
--- a/tb/dma_sink.sv
+++ b/tb/dma_sink.sv
@@ -26,15 +26,25 @@
   bit open = 0;
   bit forbid_valid = 0;
   int frame_base = 0;
+  int first_number = 0;
   int frames_expected = 0;
   int delivered = 0;
   int beats_taken = 0;
   int first_frame = -1;
   int last_frame = -1;
+  int first_beat_frame = -1;
+  int first_started [0:1];
   int last_started [0:1];
   bit core_reset_seen = 0;
   int errors = 0;
 
+  // long sweeps, followed by frame number alone
+  bit counting = 0;
+  int count_first = 0;
+  int next_frame [0:1];
+  int current_frame [0:1];
+  int frame_beats [0:1];
+
   int ready_mode = READY_HIGH;
   int ready_percent = 100;
   int reset_edges = 0;
@@ -48,6 +58,8 @@
 
   initial begin
     dma_ready = 1'b1;
+    first_started[0] = -1;
+    first_started[1] = -1;
     last_started[0] = -1;
     last_started[1] = -1;
     for (int f = 0; f < MAX_FRAMES; f++) begin
@@ -73,16 +85,20 @@
     ready_percent = percent;
   endtask
 
-  // start a sweep's expected frames
-  task automatic open_sweep(input int base, input int frames);
+  // start a sweep's expected frames, numbered from first on
+  task automatic open_sweep(input int base, input int first, input int frames);
     if (frames > MAX_FRAMES)
       fail($sformatf("sweep has %0d frames, the checker holds %0d", frames, MAX_FRAMES));
     frame_base = base;
+    first_number = first;
     frames_expected = frames;
     delivered = 0;
     beats_taken = 0;
     first_frame = -1;
     last_frame = -1;
+    first_beat_frame = -1;
+    first_started[0] = -1;
+    first_started[1] = -1;
     last_started[0] = -1;
     last_started[1] = -1;
     core_reset_seen = 0;
@@ -97,9 +113,9 @@
   task automatic close_sweep(input string name);
     for (int f = 0; f < frames_expected; f++) begin
       if (beat_count[f] != 0 && beat_count[f] != 256 && !cut_frame[f])
-        fail($sformatf("%s frame %0d: %0d of 256 beats delivered", name, f, beat_count[f]));
+        fail($sformatf("%s frame %0d: %0d of 256 beats delivered", name, first_number + f, beat_count[f]));
       if (cut_frame[f])
-        $display("%s: frame %0d cut by the core reset after %0d beats", name, f, beat_count[f]);
+        $display("%s: frame %0d cut by the core reset after %0d beats", name, first_number + f, beat_count[f]);
     end
     if (core_reset_seen)
       $display("%s: %0d frames delivered before the core reset", name, delivered);
@@ -107,19 +123,23 @@
   endtask
 
   function automatic int beats_of(input int frame);
-    return beat_count[frame];
+    if (frame < first_number || frame >= first_number + MAX_FRAMES)
+      return 0;
+    return beat_count[frame - first_number];
   endfunction
 
   function automatic bit frame_delivered(input int frame);
-    return beat_count[frame] == 256;
+    return beats_of(frame) == 256;
   endfunction
 
   // take one beat
   task automatic take_beat();
     int frame;
+    int index;
     int position;
     logic [63:0] want;
     frame = int'(dma_frame);
+    index = frame - first_number;
     if (core_reset_seen) begin
       fail($sformatf("beat of frame %0d after the core reset", frame));
       return;
@@ -128,11 +148,16 @@
       fail($sformatf("beat of frame %0d while no sweep delivers (data %h)", frame, dma_data));
       return;
     end
-    if (frame >= frames_expected) begin
-      fail($sformatf("beat of frame %0d, but the sweep has %0d deliverable frames", frame, frames_expected));
+    if (frames_expected == 0) begin
+      fail($sformatf("beat of frame %0d, but the sweep delivers no frame", frame));
+      return;
+    end
+    if (index < 0 || index >= frames_expected) begin
+      fail($sformatf("beat of frame %0d, but the sweep delivers frames %0d to %0d only", frame, first_number,
+                     first_number + frames_expected - 1));
       return;
     end
-    position = beat_count[frame];
+    position = beat_count[index];
     if (position >= 256) begin
       fail($sformatf("frame %0d: beat beyond 256, a frame sent twice", frame));
       return;
@@ -141,13 +166,17 @@
       if (last_started[frame % 2] >= frame)
         fail($sformatf("frame %0d started after frame %0d of the same engine", frame, last_started[frame % 2]));
       last_started[frame % 2] = frame;
+      if (first_started[frame % 2] < 0)
+        first_started[frame % 2] = frame;
     end
-    want = expected[(frame_base + frame) * 256 + position];
+    if (first_beat_frame < 0)
+      first_beat_frame = frame;
+    want = expected[(frame_base + index) * 256 + position];
     if (dma_data !== want)
       fail($sformatf("frame %0d beat %0d: expected %h got %h", frame, position, want, dma_data));
     if (dma_last !== (position == 255))
       fail($sformatf("frame %0d beat %0d: dma_last is %b", frame, position, dma_last));
-    beat_count[frame] = position + 1;
+    beat_count[index] = position + 1;
     beats_taken++;
     if (position == 255) begin
       delivered++;
@@ -158,6 +187,74 @@
     end
   endtask
 
+  // follow a sweep whose frame numbers pass 4,095, delivering every frame from first on
+  task automatic count_sweep(input int first);
+    counting = 1;
+    count_first = first;
+    delivered = 0;
+    beats_taken = 0;
+    first_frame = -1;
+    last_frame = -1;
+    for (int engine = 0; engine < 2; engine++) begin
+      next_frame[engine] = first + ((first % 2) != engine ? 1 : 0);
+      current_frame[engine] = -1;
+      frame_beats[engine] = 0;
+    end
+  endtask
+
+  // take one beat of a counted sweep, checking its frame number, place and dma_last
+  task automatic count_beat();
+    int engine;
+    int frame;
+    engine = int'(dma_frame[0]);
+    if (frame_beats[engine] == 0) begin
+      frame = next_frame[engine];
+      if (dma_frame !== 12'(frame)) begin
+        fail($sformatf("dma_frame %0d starts a frame, expected frame %0d as dma_frame %0d", dma_frame, frame,
+                       frame % 4096));
+        // Follow the frame that was sent, so that one miss is reported once.
+        frame += int'(12'(dma_frame - 12'(frame)));
+      end
+      current_frame[engine] = frame;
+    end
+    frame = current_frame[engine];
+    if (dma_frame !== 12'(frame))
+      fail($sformatf("frame %0d beat %0d carries dma_frame %0d", frame, frame_beats[engine], dma_frame));
+    if (dma_last !== (frame_beats[engine] == 255))
+      fail($sformatf("frame %0d beat %0d: dma_last is %b", frame, frame_beats[engine], dma_last));
+    frame_beats[engine]++;
+    beats_taken++;
+    if (frame_beats[engine] == 256) begin
+      delivered++;
+      if (first_frame < 0)
+        first_frame = frame;
+      last_frame = frame;
+      next_frame[engine] = frame + 2;
+      frame_beats[engine] = 0;
+      if (frame == 4096)
+        $display("dma: frame 4096 delivered as dma_frame %0d at %0.1f ns", dma_frame, $realtime);
+    end
+  endtask
+
+  // check that a counted sweep delivered every frame up to last, and none beyond
+  task automatic end_count(input int last, input string name);
+    int want;
+    for (int engine = 0; engine < 2; engine++) begin
+      if (frame_beats[engine] != 0)
+        fail($sformatf("%s frame %0d: %0d of 256 beats delivered", name, current_frame[engine],
+                       frame_beats[engine]));
+      want = count_first > last + 1 ? count_first : last + 1;
+      want += (want % 2) != engine ? 1 : 0;
+      if (next_frame[engine] < want)
+        fail($sformatf("%s: engine %s delivered frames up to %0d, expected up to %0d", name, engine ? "B" : "A",
+                       next_frame[engine] - 2, want - 2));
+      else if (next_frame[engine] > want)
+        fail($sformatf("%s: engine %s delivered frame %0d, beyond the last complete frame %0d", name,
+                       engine ? "B" : "A", next_frame[engine] - 2, last));
+    end
+    counting = 0;
+  endtask
+
   // mark frames cut by the core reset
   task automatic note_core_reset();
     if (!core_reset_seen) begin
@@ -185,8 +282,12 @@
       fail($sformatf("dma_valid high with no sweep (frame %0d data %h)", dma_frame, dma_data));
 
     // take the beat of this edge
-    if (armed && dma_valid && dma_ready && reset_edges < 2)
-      take_beat();
+    if (armed && dma_valid && dma_ready && reset_edges < 2) begin
+      if (counting)
+        count_beat();
+      else
+        take_beat();
+    end
     if (armed && reset_edges >= 2)
       note_core_reset();
 
diff -ruN a/tb/stimulus_player.sv b/tb/stimulus_player.sv
--- a/tb/stimulus_player.sv
+++ b/tb/stimulus_player.sv
@@ -72,6 +72,37 @@
     position = -1;
   endtask
 
+  // Drive a whole sweep from a constant phasor of a quarter turn per sample, which needs no sine table. The beat
+  // inputs carry the same phasor at half the amplitude, because no spectrum of such a sweep is checked.
+  task automatic phasor_sweep(input int length, input int sync_at, input int amplitude);
+    logic [13:0] high;
+    logic [13:0] low;
+    logic [13:0] in_phase;
+    logic [13:0] quadrature;
+    high = 14'(amplitude);
+    low = 14'(-amplitude);
+    for (int n = 0; n < length; n++) begin
+      @(negedge clk);
+      case (n % 4)
+        0: {in_phase, quadrature} = {high, 14'd0};
+        1: {in_phase, quadrature} = {14'd0, high};
+        2: {in_phase, quadrature} = {low, 14'd0};
+        default: {in_phase, quadrature} = {14'd0, low};
+      endcase
+      sweep_active = 1'b1;
+      sweep_sync = (n == sync_at);
+      adc_i = in_phase;
+      adc_q = quadrature;
+      adc_x = $signed(in_phase) >>> 1;
+      adc_y = $signed(quadrature) >>> 1;
+      position = n;
+    end
+    @(negedge clk);
+    drive(64'd0);
+    fall_cycle = cycle;
+    position = -1;
+  endtask
+
   // wait until the segment reaches a position
   task automatic wait_position(input int target);
     while (position < target)
diff -ruN a/tb/tb_chios_ofdr.sv b/tb/tb_chios_ofdr.sv
--- a/tb/tb_chios_ofdr.sv
+++ b/tb/tb_chios_ofdr.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_INIT_INC = 12'h01C;
   localparam logic [11:0] ADDR_STEP = 12'h020;
   localparam logic [11:0] ADDR_FRAME_LIMIT = 12'h024;
+  localparam logic [11:0] ADDR_FRAME_SKIP = 12'h028;
   localparam logic [11:0] ADDR_STROBES = 12'h040;
   localparam logic [11:0] ADDR_FRAMES = 12'h044;
   localparam logic [11:0] ADDR_DROPS = 12'h048;
@@ -32,7 +33,7 @@
   localparam logic [31:0] CORE_RESET = 32'h200;
 
   // sweep table, one row of words per sweep
-  localparam int FIELDS = 20;
+  localparam int FIELDS = 22;
   localparam int MAX_SWEEPS = 16;
   localparam int MAX_WINDOWS = 4;
   localparam int F_START = 0;
@@ -48,6 +49,8 @@
   localparam int F_EVENT = 10;
   localparam int F_WINDOW = 11;
   localparam int F_CONFIG = 12;
+  localparam int F_FRAME_SKIP = 20;
+  localparam int F_FIRST = 21;
 
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
@@ -93,6 +96,7 @@
 
   string test_name = "";
   string case_name = "";
+  string cases_folder = "tests/cases/";
   real period_ns = 7.8125;
   int errors = 0;
   longint cycle = 0;
@@ -239,17 +243,27 @@
     end
   end
 
+  longint watchdog_deadline = 0;
+
   task automatic start_watchdog(input int cycles);
+    watchdog_deadline = cycle + cycles;
     fork
       begin
-        repeat (cycles) @(posedge clk);
-        $display("ERROR %0.1f ns %s: watchdog, no verdict after %0d cycles", $realtime, test_name, cycles);
+        while (cycle < watchdog_deadline)
+          repeat (watchdog_deadline - cycle) @(posedge clk);
+        $display("ERROR %0.1f ns %s: watchdog, no verdict after %0d cycles", $realtime, test_name, cycle);
         $display("BENCH FAIL");
         $finish;
       end
     join_none
   endtask
 
+  // give a long step of a run its own cycles on top of the run's limit
+  task automatic extend_watchdog(input int cycles);
+    watchdog_deadline += cycles;
+    $display("%s: watchdog extended by %0d cycles", test_name, cycles);
+  endtask
+
   // case data
 
   function automatic logic [31:0] entry(input int sweep, input int index);
@@ -259,7 +273,10 @@
   task automatic load_case(input string name);
     string folder;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    void'($value$plusargs("cases=%s", cases_folder));
+    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/")
+      cases_folder = {cases_folder, "/"};
+    folder = {cases_folder, name, "/"};
     for (int i = 0; i < FIELDS * MAX_SWEEPS; i++)
       sweep_table[i] = 32'hFFFF_FFFF;
     for (int i = 0; i < 512 * MAX_WINDOWS; i++)
@@ -399,7 +416,7 @@
     wait_gap();
     if (entry(sweep, F_LENGTH) === 32'hFFFF_FFFF)
       fail($sformatf("sweep %0d is missing from case %s", sweep, case_name));
-    u_sink.open_sweep(entry(sweep, F_FRAME_BASE), entry(sweep, F_FRAMES));
+    u_sink.open_sweep(entry(sweep, F_FRAME_BASE), entry(sweep, F_FIRST), entry(sweep, F_FRAMES));
     segment_done = 0;
     $display("%s: sweep %0d starts at %0.1f ns, %0d frames and %0d strobes expected", test_name, sweep,
              $realtime, entry(sweep, F_FRAMES), entry(sweep, F_STROBES_MIN));
@@ -1131,7 +1148,7 @@
     reg_write(ADDR_FRAME_LIMIT, 32'h0000_0321);
     for (int i = 0; i < 8; i++) begin
       case (i)
-        0: address = 12'h028;
+        0: address = 12'h030;
         1: address = 12'h02C;
         2: address = 12'h03C;
         3: address = 12'h04C;
@@ -1237,6 +1254,220 @@
     $display("%s: random response readies checked", test_name);
   endtask
 
+  // frame skip
+
+  // check the first frame of each engine, and the frame of the first beat
+  task automatic check_first_frames(input int sweep, input bit first_beat);
+    int first;
+    int last;
+    int want;
+    first = entry(sweep, F_FIRST);
+    last = first + entry(sweep, F_FRAMES) - 1;
+    for (int engine = 0; engine < 2; engine++) begin
+      want = first + ((first % 2) != engine ? 1 : 0);
+      if (want > last)
+        want = -1;
+      if (u_sink.first_started[engine] != want)
+        fail($sformatf("sweep %0d: engine %s delivered frame %0d first, expected %0d", sweep, engine ? "B" : "A",
+                       u_sink.first_started[engine], want));
+    end
+    if (first_beat && last >= first && u_sink.first_beat_frame != first)
+      fail($sformatf("sweep %0d: the first beat belongs to frame %0d, expected frame %0d", sweep,
+                     u_sink.first_beat_frame, first));
+  endtask
+
+  // wait for BUSY to fall, reading STATUS back to back, and return the cycles since the fall of sweep_active
+  task automatic wait_busy_fall(input int sweep, output int latency);
+    logic [31:0] status;
+    do
+      reg_read(ADDR_STATUS, status);
+    while ((status & BUSY) && cycle - u_player.fall_cycle < 40000);
+    latency = int'(cycle - u_player.fall_cycle);
+    if (status & BUSY)
+      fail($sformatf("sweep %0d still busy %0d cycles after its end", sweep, latency));
+  endtask
+
+  task automatic skip_sweep(input int sweep, output int latency);
+    begin_sweep(sweep);
+    fork
+      play_sweep(sweep);
+      begin
+        u_player.wait_position(entry(sweep, F_SYNC) + 300);
+        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, $sformatf("busy during sweep %0d", sweep));
+      end
+    join
+    wait_busy_fall(sweep, latency);
+    check_counters(sweep, 0);
+    u_sink.close_sweep($sformatf("sweep %0d", sweep));
+    check_flags(sweep, 0);
+    $display("%s: sweep %0d with skip %0d and limit %0d, BUSY fell %0d cycles after the end", test_name, sweep,
+             entry(sweep, F_FRAME_SKIP), entry(sweep, F_CONFIG + 7), latency);
+  endtask
+
+  task automatic test_skip();
+    logic [31:0] value;
+    int latency [0:5];
+    load_case("skip");
+    power_on();
+
+    // reset value, field width and byte lanes
+    expect_read(ADDR_FRAME_SKIP, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAME_SKIP reset value");
+    reg_write(ADDR_FRAME_SKIP, 32'hFFFF_FFFF);
+    expect_read(ADDR_FRAME_SKIP, 32'h0000_0FFF, 32'hFFFF_FFFF, OKAY, "FRAME_SKIP all ones");
+    expect_read(ADDR_FRAME_SKIP | 12'h3, 32'h0000_0FFF, 32'hFFFF_FFFF, OKAY, "FRAME_SKIP, address bits 1:0 set");
+    expect_read(ADDR_FRAME_SKIP + 12'h4, 32'h0, 32'hFFFF_FFFF, OKAY, "unmapped word after FRAME_SKIP");
+    expect_read(ADDR_FRAME_LIMIT, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAME_LIMIT after FRAME_SKIP writes");
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      reg_write(ADDR_FRAME_SKIP, 32'h0000_0ABC);
+      expect_write(ADDR_FRAME_SKIP, 32'h1122_3344, 4'(strobe), OKAY, "FRAME_SKIP byte lanes");
+      value = {20'h0, strobe[1] ? 4'h3 : 4'hA, strobe[0] ? 8'h44 : 8'hBC};
+      expect_read(ADDR_FRAME_SKIP, value, 32'hFFFF_FFFF, OKAY, $sformatf("FRAME_SKIP byte lanes %b", 4'(strobe)));
+    end
+    $display("%s: FRAME_SKIP reset value and byte lanes checked", test_name);
+    load_window(entry(0, F_WINDOW));
+
+    // Start sweep 0 with a skip that would pass over every frame, and write its own skip before the sync and
+    // the skip of sweep 1 after it. The readout stalls until every frame is written, which only fits the two
+    // slots of each engine if the passed-over frames take none.
+    configure(0);
+    reg_write(ADDR_FRAME_SKIP, 32'h0000_0FFF);
+    begin_sweep(0);
+    u_sink.set_ready(READY_LOW, 0);
+    fork
+      play_sweep(0);
+      begin
+        u_player.wait_position(entry(0, F_SYNC) - 200);
+        reg_write(ADDR_FRAME_SKIP, entry(0, F_FRAME_SKIP));
+        if (u_player.position >= entry(0, F_SYNC) - 20)
+          fail("the write of FRAME_SKIP before the sync came too late");
+        u_player.wait_position(entry(0, F_SYNC) + 300);
+        reg_write(ADDR_FRAME_SKIP, entry(1, F_FRAME_SKIP));
+        expect_read(ADDR_FRAME_SKIP, entry(1, F_FRAME_SKIP), 32'hFFFF_FFFF, OKAY, "FRAME_SKIP read back in sweep 0");
+        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy during sweep 0");
+        u_player.wait_position(entry(0, F_END));
+        repeat (1000) @(posedge clk);
+        expect_read(ADDR_FRAMES, 32'h0, 32'hFFFF_FFFF, OKAY, "no frame taken with dma_ready low");
+        expect_read(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, OKAY, "no frame dropped with dma_ready low");
+        expect_read(ADDR_STATUS, BUSY, BUSY | DROP, OKAY, "frames wait with dma_ready low");
+        $display("%s: dma_ready high again at %0.1f ns", test_name, $realtime);
+        u_sink.set_ready(READY_HIGH, 100);
+      end
+    join
+    wait_busy_fall(0, latency[0]);
+    check_counters(0, 0);
+    u_sink.close_sweep("sweep 0");
+    check_flags(0, 0);
+    check_first_frames(0, 0);
+
+    // odd skip from the write during sweep 0
+    configure(1);
+    expect_read(ADDR_FRAME_SKIP, entry(1, F_FRAME_SKIP), 32'hFFFF_FFFF, OKAY, "FRAME_SKIP kept for sweep 1");
+    skip_sweep(1, latency[1]);
+    check_first_frames(1, 1);
+
+    // the same sweep with the skip at the limit
+    configure(2);
+    reg_write(ADDR_FRAME_SKIP, entry(2, F_FRAME_SKIP));
+    skip_sweep(2, latency[2]);
+    if (latency[2] > latency[1] || latency[2] > 1280)
+      fail($sformatf("BUSY fell %0d cycles after a sweep that delivered nothing, %0d after the same sweep with frames",
+                     latency[2], latency[1]));
+
+    // skip all complete frames
+    configure(3);
+    reg_write(ADDR_FRAME_SKIP, entry(3, F_FRAME_SKIP));
+    skip_sweep(3, latency[3]);
+    if (latency[3] > 1280)
+      fail($sformatf("BUSY fell %0d cycles after a sweep that delivered nothing", latency[3]));
+
+    // skip with a limit
+    configure(4);
+    reg_write(ADDR_FRAME_SKIP, entry(4, F_FRAME_SKIP));
+    skip_sweep(4, latency[4]);
+    check_first_frames(4, 1);
+
+    // reset value after the aclk reset, used by a sweep
+    pulse_axi_reset(8);
+    repeat (8) @(posedge aclk);
+    expect_read(ADDR_FRAME_SKIP, 32'h0, 32'hFFFF_FFFF, OKAY, "FRAME_SKIP after the aclk reset");
+    check_reset_values("registers after the aclk reset");
+    expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, OKAY, "status after the aclk reset");
+    configure(5);
+    skip_sweep(5, latency[5]);
+    check_first_frames(5, 1);
+
+    long_skip_sweep();
+  endtask
+
+  // A sweep of more than 4,096 frames with skip 3 and no limit delivers frames 3 to 4,095 and then frames 4,096,
+  // 4,097 and on as dma_frame 0, 1 and on. The skip must not act again on the 12-bit numbers after the wrap.
+  task automatic long_skip_sweep();
+    localparam int SKIP = 3;
+    localparam int SYNC = 520;
+    localparam int STROBES = 256 * 4099 + 1024 + 100;
+    localparam int LENGTH = SYNC + 2 + STROBES;
+    localparam logic [31:0] INCREMENT = 32'h4000_0000;
+    logic [31:0] strobes;
+    logic [31:0] frames;
+    logic [31:0] drops;
+    int latency;
+    int last;
+    int complete;
+
+    // configure a step below the increment, so the clamp gives a strobe in every cycle after the first
+    wait_gap();
+    reg_write(ADDR_OFFSET_I, 32'h0);
+    reg_write(ADDR_OFFSET_Q, 32'h0);
+    reg_write(ADDR_GAIN_I, 32'h4000);
+    reg_write(ADDR_GAIN_Q, 32'h4000);
+    reg_write(ADDR_LOOP, 32'h602);
+    reg_write(ADDR_INIT_INC, INCREMENT);
+    reg_write(ADDR_STEP, INCREMENT - (INCREMENT >> 2));
+    reg_write(ADDR_FRAME_LIMIT, 32'h0);
+    reg_write(ADDR_FRAME_SKIP, SKIP);
+    reg_write(ADDR_STATUS, FLAGS);
+    reg_write(ADDR_CTRL, 32'd1);
+
+    // play the sweep
+    extend_watchdog(LENGTH + 20000);
+    u_sink.count_sweep(SKIP);
+    $display("%s: sweep 6 of %0d cycles with skip %0d starts at %0.1f ns", test_name, LENGTH, SKIP, $realtime);
+    fork
+      u_player.phasor_sweep(LENGTH, SYNC, 6200);
+      begin
+        u_player.wait_position(SYNC + 300);
+        expect_read(ADDR_STATUS, BUSY, BUSY, OKAY, "busy during sweep 6");
+      end
+    join
+    wait_busy_fall(6, latency);
+
+    // derive the frames from the strobe count
+    reg_read(ADDR_STROBES, strobes);
+    reg_read(ADDR_FRAMES, frames);
+    reg_read(ADDR_DROPS, drops);
+    complete = strobes >= 1024 ? (int'(strobes) - 1024) / 256 + 1 : 0;
+    last = complete - 1;
+    if (strobes != LENGTH - SYNC - 2)
+      fail($sformatf("sweep 6: STROBES is %0d, expected %0d at one strobe per cycle", strobes, LENGTH - SYNC - 2));
+    if (last < 4096 + SKIP - 1)
+      fail($sformatf("sweep 6: %0d strobes complete frames up to %0d only, short of frame %0d", strobes, last,
+                     4096 + SKIP - 1));
+    if (frames != u_sink.delivered)
+      fail($sformatf("sweep 6: FRAMES is %0d, %0d frames were delivered", frames, u_sink.delivered));
+    if (u_sink.delivered != complete - SKIP)
+      fail($sformatf("sweep 6: %0d frames delivered, expected frames %0d to %0d", u_sink.delivered, SKIP, last));
+    if (drops != 0)
+      fail($sformatf("sweep 6: DROPS is %0d with no back-pressure", drops));
+    u_sink.end_count(last, "sweep 6");
+
+    // expect CLAMP_HIGH alone, set by the step below the increment
+    expect_read(ADDR_STATUS, CLAMP_HIGH, FLAGS, OKAY, "sweep 6 flags");
+    $display("%s: sweep 6 ended with %0d strobes, %0d frames delivered up to frame %0d, %0d dropped", test_name,
+             strobes, u_sink.delivered, last, drops);
+    $display("%s: sweep 6 with skip %0d past frame 4095, BUSY fell %0d cycles after the end", test_name, SKIP,
+             latency);
+  endtask
+
   // run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1279,6 +1510,10 @@
         start_watchdog(60000);
         test_axi();
       end
+      "skip": begin
+        start_watchdog(120000);
+        test_skip();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,7 +22,7 @@
 TAIL = 16
 
 # Sweep table columns, as tb_chios_ofdr.sv reads them
-FIELDS = 20
+FIELDS = 22
 NONE = 0xFFFFFFFF
 
 # The bench drops dma_ready or aresetn, or writes CTRL, near a cut point whose exact cycle the core decides.
@@ -129,8 +129,9 @@
         if result is None:
             result = run_model(cfg, signals)
         numbers = sorted(result.frames)
-        if numbers != list(range(len(numbers))):
-            raise RuntimeError(f"{self.name}: frames {numbers} are not numbered from 0")
+        first = numbers[0] if numbers else cfg.frame_skip
+        if numbers != list(range(first, first + len(numbers))) or (numbers and first != cfg.frame_skip):
+            raise RuntimeError(f"{self.name}: frames {numbers} do not run on from the skip {cfg.frame_skip}")
         frames = len(numbers) if delivers else 0
         base = self.frames
         for number in numbers[:frames]:
@@ -149,10 +150,11 @@
                signals["rise"], NONE if result.sync is None else result.sync,
                signals["end"], event, window]
         row += [value for _, value in cfg.register_writes()]
+        row.append(first)
         assert len(row) == FIELDS
         self.rows.append(row)
         print(f"{self.name}: sweep {len(self.rows) - 1}: {len(signals['sweep_active'])} cycles, "
-              f"strobes {strobes[0]} to {strobes[1]}, {frames} frames, flags {flags_of(result):03b}"
+              f"strobes {strobes[0]} to {strobes[1]}, {frames} frames from {first}, flags {flags_of(result):03b}"
               + (f", {note}" if note else ""))
         return result
 
@@ -437,6 +439,49 @@
     return case
 
 
+def case_skip(rng):
+    case = Case("skip")
+    hann = case.window(model.hann_window())
+    increment = 1 / 40
+    step = int(1.4 * increment * TURN)
+
+    # even skip, with the readout stalled until every frame is written
+    signals = segment(rng, 3450, increment, variation=0.1, step=step)
+    cfg = tracking_config(signals["delta"][LEAD], step=step, frame_skip=2)
+    result = case.sweep(cfg, signals, hann, note="skip 2")
+    assert sorted(result.frames) == [2, 3, 4, 5] and result.skipped_frames == [0, 1]
+
+    # odd skip, so engine B delivers first
+    signals = segment(rng, 3450, increment, step=step, bins=(52.0, 121.0))
+    cfg = tracking_config(signals["delta"][LEAD], step=step, frame_skip=3)
+    first = case.sweep(cfg, signals, hann, note="skip 3")
+    assert sorted(first.frames) == [3, 4, 5]
+
+    # the same sweep with the skip at the limit
+    result = case.sweep(replace(cfg, frame_limit=3), signals, hann, note="skip 3, limit 3")
+    assert not result.frames and result.T == first.T and result.skipped_frames == [0, 1, 2]
+
+    # skip all six complete frames, one strobe short of a seventh
+    signals = segment(rng, 3700, increment, variation=-0.1, step=step, bins=(45.0, 150.0))
+    cfg = tracking_config(signals["delta"][LEAD], step=step, frame_skip=6)
+    signals = end_at_strobe(replace(cfg, window=case.windows[hann]), signals, 256 * 6 + 1023)
+    result = case.sweep(cfg, signals, hann, note="skip 6 of 6 complete frames")
+    assert not result.frames and result.skipped_frames == list(range(6)) and result.incomplete_frames[0] == 6
+
+    # skip with a limit
+    signals = segment(rng, 3450, increment, step=step, bins=(30.0, 99.0))
+    cfg = tracking_config(signals["delta"][LEAD], step=step, frame_skip=1, frame_limit=4)
+    result = case.sweep(cfg, signals, hann, note="skip 1, limit 4")
+    assert sorted(result.frames) == [1, 2, 3] and result.limited_frames == [4, 5]
+
+    # skip at its reset value
+    signals = segment(rng, 1900, increment, step=step, bins=(70.0, 11.0))
+    cfg = tracking_config(signals["delta"][LEAD], step=step)
+    result = case.sweep(cfg, signals, hann, note="skip at its reset value")
+    assert sorted(result.frames) == [0, 1]
+    return case
+
+
 CASES = {
     "sustained": case_sustained,
     "sweeps": case_sweeps,
@@ -445,6 +490,7 @@
     "clamps": case_clamps,
     "resets": case_resets,
     "restarts": case_restarts,
+    "skip": case_skip,
 }
 
 
diff -ruN a/tests/units/axi/tb_axi.sv b/tests/units/axi/tb_axi.sv
--- a/tests/units/axi/tb_axi.sv
+++ b/tests/units/axi/tb_axi.sv
@@ -486,8 +486,8 @@
         write_expect(12'h000, 32'h0000_0000, 4'b1111, OKAY);
 
         $display("tb_axi: unmapped and read-only addresses");
-        write_expect(12'h028, 32'hFFFF_FFFF, 4'b1111, OKAY);
-        read_expect(12'h028, 32'd0, OKAY);
+        write_expect(12'h02C, 32'hFFFF_FFFF, 4'b1111, OKAY);
+        read_expect(12'h02C, 32'd0, OKAY);
         read_expect(12'h03C, 32'd0, OKAY);
         read_expect(12'h04C, 32'd0, OKAY);
         read_expect(12'h7FC, 32'd0, OKAY);
diff -ruN a/tests/units/fft/tb_fft_reader.v b/tests/units/fft/tb_fft_reader.v
--- a/tests/units/fft/tb_fft_reader.v
+++ b/tests/units/fft/tb_fft_reader.v
@@ -44,6 +44,7 @@
         .parity           (parity),
         .sweep_start      (sweep_start),
         .snap_frame_limit (snap_frame_limit),
+        .snap_frame_skip  (12'd0),
         .fold_valid       (fold_valid),
         .fold_data        (fold_data),
         .fold_index       (fold_index),
diff -ruN a/tests/units/result_control/frame_vectors.py b/tests/units/result_control/frame_vectors.py
--- a/tests/units/result_control/frame_vectors.py
+++ b/tests/units/result_control/frame_vectors.py
@@ -0,0 +1,49 @@
+#!/usr/bin/env python3
+# Result control test vectors
+
+import cmath
+import os
+import random
+import sys
+
+ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
+sys.path.insert(0, os.path.join(ROOT, "model"))
+
+from chios_model import fft_engine, result_words  # noqa: E402
+
+# Must match PATTERNS in tb_result_control.sv
+PATTERNS = 7
+
+
+def block(rng, number):
+    if number % 2:
+        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
+    bin_number = rng.randint(0, 511)
+    samples = []
+    for n in range(512):
+        value = 18000 * cmath.exp(2j * cmath.pi * bin_number * n / 512)
+        samples.append((int(value.real) + rng.randint(-40, 40), int(value.imag) + rng.randint(-40, 40)))
+    return samples
+
+
+def main():
+    build = sys.argv[1]
+    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
+    os.makedirs(build, exist_ok=True)
+
+    samples = []
+    words = []
+    for number in range(PATTERNS):
+        data = block(rng, number)
+        samples.extend(((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in data)
+        words.extend(result_words(fft_engine(data)))
+
+    with open(os.path.join(build, "patterns.hex"), "w") as handle:
+        handle.write("".join(f"{value:08x}\n" for value in samples))
+    with open(os.path.join(build, "words.hex"), "w") as handle:
+        handle.write("".join(f"{value:016x}\n" for value in words))
+    print(f"{PATTERNS} frame patterns, {len(words)} result words")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/tests/units/result_control/run.sh b/tests/units/result_control/run.sh
--- a/tests/units/result_control/run.sh
+++ b/tests/units/result_control/run.sh
@@ -0,0 +1,37 @@
+#!/bin/sh
+# Frame skip and limit unit test
+set -eu
+cd "$(dirname "$0")/../../.."
+
+build=${BUILD_DIR:-build/units}/result_control
+seed=${SEED:-1}
+models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+mkdir -p "$build"
+
+echo "generating vectors in $build"
+python3 tests/units/result_control/frame_vectors.py "$build" "$seed"
+
+echo "building testbench"
+if ! ${BENCH_VERILATE:-verilator} --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
+    --top-module tb_result_control --Mdir "$build/obj" -o tb_result_control \
+    tests/units/result_control/tb_result_control.sv \
+    rtl/fft/fft_engine.v rtl/fft/fft_dual_port_stage.v rtl/fft/fft_paired_stage.v \
+    rtl/fft/fft_flop_stages.v rtl/fft/fft_butterfly.v rtl/fft/fft_twiddle.v rtl/fft/fft_twiddle_diagonal.v \
+    rtl/fft/fft_twiddle_rom.v rtl/fft/fft_result_control.v \
+    rtl/lib/sram_2p_256x32.v rtl/lib/sram_1p_64x64.v rtl/lib/sram_1p_512x64.v \
+    "$models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
+    "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
+    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
+    > "$build/verilator.log" 2>&1; then
+    grep -m 10 -i 'error' "$build/verilator.log" || tail -20 "$build/verilator.log"
+    echo "FAIL: testbench did not build"
+    exit 1
+fi
+
+echo "running testbench"
+"$build/obj/tb_result_control" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build/run.log"
+if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
+    echo "result_control: FAIL"
+    exit 1
+fi
+echo "result_control: PASS"
diff -ruN a/tests/units/result_control/tb_result_control.sv b/tests/units/result_control/tb_result_control.sv
--- a/tests/units/result_control/tb_result_control.sv
+++ b/tests/units/result_control/tb_result_control.sv
@@ -0,0 +1,440 @@
+// Frame skip and limit testbench
+`timescale 1ns / 1ps
+
+// Result buffer slot checks, bound into every fft_result_control
+module slot_monitor (
+  input logic       clk,
+  input logic       core_reset_n,
+  input logic       sweep_start,
+  input logic       result_enable,
+  input logic       result_write,
+  input logic [8:0] result_address,
+  input logic       dropped
+);
+
+  bit slot = 0;
+  bit checking = 0;
+  int words = 0;
+
+  // Check that the first written frame of a sweep goes to slot 0 and that frames alternate. A drop reuses its
+  // slot at a point that the ports do not show, so the checks pause until the next sweep.
+  always @(posedge clk) begin
+    if (!core_reset_n) begin
+      checking = 0;
+    end
+    else if (sweep_start) begin
+      slot = 0;
+      words = 0;
+      checking = 1;
+    end
+    else begin
+      if (dropped)
+        checking = 0;
+      if (checking && result_enable && result_write) begin
+        if (result_address[8] !== slot) begin
+          if (tb_result_control.slot_errors < 10)
+            $display("FAIL: %m: word %0d of a frame written to slot %0d, expected slot %0d", words,
+                     result_address[8], slot);
+          tb_result_control.slot_errors++;
+        end
+        words++;
+        if (words == 256) begin
+          words = 0;
+          slot = !slot;
+        end
+      end
+    end
+  end
+endmodule
+
+bind fft_result_control slot_monitor u_slot_monitor (
+  .clk(clk),
+  .core_reset_n(core_reset_n),
+  .sweep_start(sweep_start),
+  .result_enable(result_enable),
+  .result_write(result_write),
+  .result_address(result_address),
+  .dropped(dropped)
+);
+
+// One engine with an eager readout and a check of every frame it delivers
+module frame_reader #(
+  parameter int ENGINE = 0,
+  parameter int PATTERNS = 7
+) (
+  input  logic        clk,
+  input  logic        core_reset_n,
+  input  logic        parity,
+  input  logic        sweep_start,
+  input  logic [11:0] frame_limit,
+  input  logic [11:0] frame_skip,
+  input  logic        fold_valid,
+  input  logic [31:0] fold_data,
+  input  logic [8:0]  fold_index,
+  input  logic        fold_real,
+  input  logic [11:0] fold_frame,
+  input  logic        stall,
+  input  int          strobes,
+  output logic        idle
+);
+
+  logic        word_request = 1'b0;
+  logic        word_valid;
+  logic [63:0] word_data;
+  logic [7:0]  word_index;
+  logic [11:0] word_frame;
+  logic        frame_pending;
+  logic        dropped;
+  logic        engine_busy;
+
+  fft_engine #(
+    .WRITE_PARITY(ENGINE)
+  ) dut (
+    .clk(clk),
+    .core_reset_n(core_reset_n),
+    .parity(parity),
+    .sweep_start(sweep_start),
+    .snap_frame_limit(frame_limit),
+    .snap_frame_skip(frame_skip),
+    .fold_valid(fold_valid),
+    .fold_data(fold_data),
+    .fold_index(fold_index),
+    .fold_real(fold_real),
+    .fold_frame(fold_frame),
+    .word_request(word_request),
+    .word_valid(word_valid),
+    .word_data(word_data),
+    .word_index(word_index),
+    .word_frame(word_frame),
+    .frame_pending(frame_pending),
+    .dropped(dropped),
+    .engine_busy(engine_busy)
+  );
+
+  logic [63:0] words [0:PATTERNS*256-1];
+  logic [7:0]  order [0:255];
+  string name;
+  int errors = 0;
+  int sweep_errors = 0;
+  int delivered = 0;
+  int drops = 0;
+  int requests = 0;
+  int due_frame = 0;
+  int first_frame = -1;
+  int last_frame = -1;
+  int position = 0;
+  bit matched = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    sweep_errors++;
+    if (sweep_errors <= 8)
+      $display("FAIL: engine %s: %s", name, message);
+  endtask
+
+  task automatic load(input string folder);
+    int k;
+    name = ENGINE == 0 ? "A" : "B";
+    $readmemh({folder, "/words.hex"}, words);
+
+    // read order of the readout
+    order[0] = 8'd0;
+    order[1] = 8'd1;
+    k = 2;
+    for (int q = 1; q < 8; q++)
+      for (int r = 0; r < (1 << (q - 1)); r++) begin
+        order[k] = 8'((1 << q) + r);
+        order[k + 1] = 8'((1 << (q + 1)) - 1 - r);
+        k += 2;
+      end
+  endtask
+
+  // A complete frame is delivered when it lies at or above the skip and below a non-zero limit
+  function automatic bit deliverable(input int frame);
+    return 256 * frame + 1023 < strobes && frame >= int'(frame_skip) &&
+           (frame_limit == 0 || frame < int'(frame_limit));
+  endfunction
+
+  function automatic int first_due();
+    return int'(frame_skip) + ((int'(frame_skip) % 2) != ENGINE ? 1 : 0);
+  endfunction
+
+  function automatic int count_due();
+    int count;
+    count = 0;
+    for (int frame = first_due(); deliverable(frame); frame += 2)
+      count++;
+    return count;
+  endfunction
+
+  // request words in the read parity only
+  always @(posedge clk) begin
+    word_request <= 1'b0;
+    if (core_reset_n && parity == ENGINE[0] && frame_pending && !stall)
+      word_request <= 1'b1;
+  end
+
+  always @(posedge clk)
+    if (core_reset_n)
+      requests <= requests + (word_request ? 1 : 0) - (word_valid ? 1 : 0);
+
+  assign idle = !engine_busy && !frame_pending && requests == 0 && !word_request;
+
+  // check every word against the frame that is due
+  always @(posedge clk) begin
+    int pattern;
+    if (sweep_start) begin
+      due_frame = first_due();
+      sweep_errors = 0;
+      delivered = 0;
+      drops = 0;
+      position = 0;
+      first_frame = -1;
+      last_frame = -1;
+    end
+    if (core_reset_n && dropped) begin
+      drops++;
+      fail($sformatf("frame dropped, %0d delivered so far in this sweep", delivered));
+    end
+    if (core_reset_n && word_valid) begin
+      if (position == 0) begin
+        matched = 0;
+        if (!deliverable(due_frame))
+          fail($sformatf("frame numbered %0d delivered after %0d frames as due, but no frame is due", word_frame,
+                         delivered));
+        else if (word_frame !== 12'(due_frame))
+          fail($sformatf("frame numbered %0d delivered, but frame %0d (numbered %0d) is due", word_frame,
+                         due_frame, due_frame % 4096));
+        else
+          matched = 1;
+      end
+      if (word_index !== order[position])
+        fail($sformatf("frame numbered %0d position %0d: word %0d, expected word %0d", word_frame, position,
+                       word_index, order[position]));
+      pattern = (due_frame >> 1) % PATTERNS;
+      if (matched && word_data !== words[pattern * 256 + int'(word_index)])
+        fail($sformatf("frame %0d word %0d: %h, expected %h", due_frame, word_index, word_data,
+                       words[pattern * 256 + int'(word_index)]));
+      position++;
+      if (position == 256) begin
+        position = 0;
+        delivered++;
+        if (matched) begin
+          if (first_frame < 0)
+            first_frame = due_frame;
+          last_frame = due_frame;
+          due_frame += 2;
+        end
+      end
+    end
+  end
+
+  // check that the sweep delivered every frame that was due
+  task automatic close_sweep(input int sweep);
+    sweep_errors = 0;
+    if (delivered != count_due())
+      fail($sformatf("sweep %0d: %0d frames delivered, %0d due", sweep, delivered, count_due()));
+    if (position != 0)
+      fail($sformatf("sweep %0d ended inside frame %0d, after %0d words", sweep, due_frame, position));
+    if (deliverable(due_frame))
+      fail($sformatf("sweep %0d: frame %0d was due but not delivered", sweep, due_frame));
+    if (delivered == 0)
+      $display("engine %s sweep %0d: no frame delivered", name, sweep);
+    else
+      $display("engine %s sweep %0d: %0d frames delivered, frames %0d to %0d as due, %0d dropped", name, sweep,
+               delivered, first_frame, last_frame, drops);
+  endtask
+endmodule
+
+module tb_result_control;
+
+  localparam int PATTERNS = 7;
+  localparam int FLUSH = 512;
+  localparam int SWEEPS = 16;
+
+  // Strobes for complete frames 0 to 10 and an incomplete frame 11, and for frames 0 to 4,100
+  localparam int SHORT = 3839;
+  localparam int LONG = 256 * 4100 + 1024 + 100;
+
+  logic clk = 1'b0;
+  logic core_reset_n = 1'b0;
+  logic parity = 1'b0;
+  logic sweep_start = 1'b0;
+  logic [11:0] frame_limit = 12'd0;
+  logic [11:0] frame_skip = 12'd0;
+  logic stall = 1'b0;
+  int strobes = 0;
+
+  logic        fold_valid = 1'b0;
+  logic [31:0] fold_data_a = 32'd0;
+  logic [8:0]  fold_index_a = 9'd0;
+  logic        fold_real_a = 1'b0;
+  logic [11:0] fold_frame_a = 12'd0;
+  logic [31:0] fold_data_b = 32'd0;
+  logic [8:0]  fold_index_b = 9'd0;
+  logic        fold_real_b = 1'b0;
+  logic [11:0] fold_frame_b = 12'd0;
+  logic        idle_a;
+  logic        idle_b;
+
+  logic [31:0] patterns [0:PATTERNS*512-1];
+  string vectors;
+  bit running = 0;
+  int position = 0;
+  int slot_errors = 0;
+
+  // strobes, skip, limit and a readout stalled until the drain ends
+  int plan [0:SWEEPS-1][0:3] = '{
+    '{SHORT, 0, 0, 0},
+    '{SHORT, 3, 0, 0},
+    '{SHORT, 4, 7, 0},
+    '{SHORT, 6, 6, 0},
+    '{SHORT, 11, 0, 0},
+    '{SHORT, 1, 2, 0},
+    '{256 * 7 + 1024, 4, 0, 1},
+    '{LONG, 5, 0, 0},
+    '{SHORT, 3, 0, 0},
+    '{LONG, 5, 9, 0},
+    '{SHORT, 2, 9, 0},
+    '{LONG, 4094, 0, 0},
+    '{LONG, 4095, 0, 0},
+    '{LONG, 4094, 4095, 0},
+    '{LONG, 0, 4095, 0},
+    '{SHORT, 10, 4095, 0}
+  };
+
+  always #4 clk = ~clk;
+
+  always @(posedge clk or negedge core_reset_n)
+    if (!core_reset_n)
+      parity <= 1'b0;
+    else
+      parity <= ~parity;
+
+  frame_reader #(.ENGINE(0), .PATTERNS(PATTERNS)) u_reader_a (
+    .clk(clk),
+    .core_reset_n(core_reset_n),
+    .parity(parity),
+    .sweep_start(sweep_start),
+    .frame_limit(frame_limit),
+    .frame_skip(frame_skip),
+    .fold_valid(fold_valid),
+    .fold_data(fold_data_a),
+    .fold_index(fold_index_a),
+    .fold_real(fold_real_a),
+    .fold_frame(fold_frame_a),
+    .stall(stall),
+    .strobes(strobes),
+    .idle(idle_a)
+  );
+
+  frame_reader #(.ENGINE(1), .PATTERNS(PATTERNS)) u_reader_b (
+    .clk(clk),
+    .core_reset_n(core_reset_n),
+    .parity(parity),
+    .sweep_start(sweep_start),
+    .frame_limit(frame_limit),
+    .frame_skip(frame_skip),
+    .fold_valid(fold_valid),
+    .fold_data(fold_data_b),
+    .fold_index(fold_index_b),
+    .fold_real(fold_real_b),
+    .fold_frame(fold_frame_b),
+    .stall(stall),
+    .strobes(strobes),
+    .idle(idle_b)
+  );
+
+  function automatic int pattern_of(input int frame);
+    return frame < 0 ? 0 : (frame >> 1) % PATTERNS;
+  endfunction
+
+  // Fold one strobe per cycle into both engines, numbered as the window unit does. Folds of the first 512
+  // strobes and of the flush are not real, so engine A starts with block 4,094 and engine B with the half
+  // block 4,093 and the half-real block 4,095.
+  always @(posedge clk) begin
+    int frame_a;
+    int frame_b;
+    fold_valid <= running;
+    if (running) begin
+      frame_a = 2 * (position / 512) - 2;
+      frame_b = 2 * ((position + 256) / 512) - 3;
+      fold_index_a <= 9'(position);
+      fold_index_b <= 9'(position + 256);
+      fold_frame_a <= 12'(frame_a);
+      fold_frame_b <= 12'(frame_b);
+      fold_real_a <= position >= 512 && position < strobes;
+      fold_real_b <= position >= 512 && position < strobes;
+      fold_data_a <= position < strobes ? patterns[pattern_of(frame_a) * 512 + position % 512] : 32'd0;
+      fold_data_b <= position < strobes ? patterns[pattern_of(frame_b) * 512 + (position + 256) % 512] : 32'd0;
+      if (position == strobes + FLUSH - 1)
+        running <= 0;
+      position <= position + 1;
+    end
+  end
+
+  task automatic wait_idle();
+    int quiet;
+    quiet = 0;
+    while (quiet < 16) begin
+      @(posedge clk);
+      quiet = (idle_a && idle_b) ? quiet + 1 : 0;
+    end
+  endtask
+
+  initial begin
+    int errors;
+    string readout;
+    if (!$value$plusargs("vectors=%s", vectors))
+      $fatal(1, "no +vectors folder given");
+    $readmemh({vectors, "/patterns.hex"}, patterns);
+    u_reader_a.load(vectors);
+    u_reader_b.load(vectors);
+
+    repeat (8) @(posedge clk);
+    core_reset_n = 1'b1;
+    repeat (8) @(posedge clk);
+
+    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
+      readout = plan[sweep][3] ? "stalled until the drain ends" : "eager";
+      $display("sweep %0d: %0d strobes, skip %0d, limit %0d, readout %s", sweep, plan[sweep][0], plan[sweep][1],
+               plan[sweep][2], readout);
+
+      // take the snapshot with the start pulse
+      @(negedge clk);
+      strobes = plan[sweep][0];
+      frame_skip = 12'(plan[sweep][1]);
+      frame_limit = 12'(plan[sweep][2]);
+      stall = plan[sweep][3] != 0;
+      sweep_start = 1'b1;
+      @(negedge clk);
+      sweep_start = 1'b0;
+      repeat (4) @(negedge clk);
+
+      // play the strobes and the flush
+      position = 0;
+      running = 1;
+      @(posedge clk);
+      while (running)
+        @(posedge clk);
+      stall = 0;
+      wait_idle();
+      u_reader_a.close_sweep(sweep);
+      u_reader_b.close_sweep(sweep);
+    end
+
+    errors = u_reader_a.errors + u_reader_b.errors + slot_errors;
+    if (errors == 0)
+      $display("PASS");
+    else
+      $display("FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  // stop a run that hangs
+  initial begin
+    repeat (20000000) @(posedge clk);
+    $display("FAIL: time-out");
+    $finish;
+  end
+endmodule
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=resets",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=restarts",
-      "+test=axi"
+      "+test=axi",
+      "+test=skip"
     ]
   },
   "spec": "doc/specification.rst",
