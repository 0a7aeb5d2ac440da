// Engine A result control testbench
`timescale 1ns / 1ps

// Result buffer slot checks, bound into engine A's result control
module slot_monitor_single (
  input logic       clk,
  input logic       core_reset_n,
  input logic       sweep_start,
  input logic       result_enable,
  input logic       result_write,
  input logic [8:0] result_address,
  input logic       dropped
);

  bit slot = 0;
  bit checking = 0;
  int words = 0;

  // Expect the first written frame of a sweep in slot 0 and the slots to alternate. A dropped frame gives its
  // slot to the next frame at a point that the ports do not show, so the check rests until the next sweep.
  always @(posedge clk) begin
    if (!core_reset_n) begin
      checking = 0;
    end
    else if (sweep_start) begin
      slot = 0;
      words = 0;
      checking = 1;
    end
    else begin
      if (dropped)
        checking = 0;
      if (checking && result_enable && result_write) begin
        if (result_address[8] !== slot) begin
          if (tb_result_control_single.slot_errors < 10)
            $display("FAIL: word %0d of a frame written to slot %0d, expected slot %0d", words, result_address[8],
                     slot);
          tb_result_control_single.slot_errors++;
        end
        words++;
        if (words == 256) begin
          words = 0;
          slot = !slot;
        end
      end
    end
  end
endmodule

bind fft_result_control slot_monitor_single u_slot_monitor (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .sweep_start(sweep_start),
  .result_enable(result_enable),
  .result_write(result_write),
  .result_address(result_address),
  .dropped(dropped)
);

module tb_result_control_single;

  localparam int PATTERNS = 7;
  localparam int FLUSH = 512;
  localparam int SWEEPS = 25;

  // Strobes, skip, limit, a readout stalled until every frame is written or dropped, then the frames delivered,
  // the first and last of them by their whole number (-1 for none) and the frames dropped. Rows 0 to 10 and 13 to
  // 17 are the rows of the derivative's frame table.
  int plan [0:SWEEPS-1][0:7] = '{
    '{900, 0, 0, 0, 0, -1, -1, 0},
    '{1083, 0, 0, 0, 1, 0, 0, 0},
    '{5120, 0, 0, 0, 9, 0, 16, 0},
    '{5120, 1, 0, 0, 8, 2, 16, 0},
    '{5120, 3, 0, 0, 7, 4, 16, 0},
    '{5120, 0, 5, 0, 3, 0, 4, 0},
    '{5120, 2, 5, 0, 2, 2, 4, 0},
    '{5120, 3, 4, 0, 0, -1, -1, 0},
    '{5120, 4, 4, 0, 0, -1, -1, 0},
    '{5631, 17, 0, 0, 0, -1, -1, 0},
    '{5632, 17, 0, 0, 1, 18, 18, 0},
    '{5120, 2, 0, 1, 2, 2, 4, 6},
    '{5120, 4094, 0, 0, 0, -1, -1, 0},
    '{1050000, 0, 0, 0, 2049, 0, 4096, 0},
    '{1050000, 0, 4095, 0, 2048, 0, 4094, 0},
    '{1050000, 4094, 0, 0, 2, 4094, 4096, 0},
    '{1050000, 4095, 0, 0, 1, 4096, 4096, 0},
    '{1049599, 4095, 0, 0, 0, -1, -1, 0},
    '{1049600, 4095, 0, 0, 1, 4096, 4096, 0},
    '{1049087, 4094, 0, 0, 0, -1, -1, 0},
    '{1049088, 4094, 0, 0, 1, 4094, 4094, 0},
    '{1050000, 4094, 4095, 0, 1, 4094, 4094, 0},
    '{1050000, 0, 5, 0, 3, 0, 4, 0},
    '{1050000, 4095, 4095, 0, 0, -1, -1, 0},
    '{5120, 3, 4095, 0, 7, 4, 16, 0}
  };

  logic clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic parity = 1'b0;
  logic sweep_start = 1'b0;
  logic [11:0] frame_limit = 12'd0;
  logic [11:0] frame_skip = 12'd0;
  logic stall = 1'b0;
  int strobes = 0;

  logic        fold_valid = 1'b0;
  logic [31:0] fold_data = 32'd0;
  logic [8:0]  fold_index = 9'd0;
  logic        fold_real = 1'b0;
  logic [11:0] fold_frame = 12'd0;

  logic        word_request = 1'b0;
  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_index;
  logic [11:0] word_frame;
  logic        frame_pending;
  logic        dropped;
  logic        engine_busy;

  logic [31:0] patterns [0:PATTERNS*512-1];
  logic [63:0] words [0:PATTERNS*256-1];
  logic [7:0]  order [0:255];
  string vectors;
  bit running = 0;
  int position = 0;
  int slot_errors = 0;
  int errors = 0;
  int sweep_errors = 0;
  string sweep_name;

  // frames of the sweep in progress
  int expected_frames = 0;
  int due_frame = 0;
  int delivered = 0;
  int drops = 0;
  int first_frame = -1;
  int last_frame = -1;
  int word_position = 0;
  bit matched = 0;
  int requests = 0;

  always #4 clk = ~clk;

  always @(posedge clk or negedge core_reset_n)
    if (!core_reset_n)
      parity <= 1'b0;
    else
      parity <= ~parity;

  // Engine A as in the derivative, writing in parity 0 and read in parity 1
  fft_engine #(
    .WRITE_PARITY(0)
  ) u_fft_a (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .parity(parity),
    .sweep_start(sweep_start),
    .snap_frame_limit(frame_limit),
    .snap_frame_skip(frame_skip),
    .fold_valid(fold_valid),
    .fold_data(fold_data),
    .fold_index(fold_index),
    .fold_real(fold_real),
    .fold_frame(fold_frame),
    .word_request(word_request),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_frame(word_frame),
    .frame_pending(frame_pending),
    .dropped(dropped),
    .engine_busy(engine_busy)
  );

  task automatic fail(input string message);
    errors++;
    sweep_errors++;
    if (sweep_errors <= 8)
      $display("FAIL: %s: %s", sweep_name, message);
  endtask

  // Count the complete even frames from the skip on and below a non-zero limit, by the whole frame number
  function automatic int deliverable_count(input int length, input int skip, input int limit);
    int count;
    count = 0;
    for (int frame = skip + skip % 2; 256 * frame + 1023 < length; frame += 2)
      if (limit == 0 || frame < limit)
        count++;
    return count;
  endfunction

  function automatic int pattern_of(input int frame);
    return frame < 0 ? 0 : (frame >> 1) % PATTERNS;
  endfunction

  // Fold one strobe per cycle, numbered as the window unit numbers engine A's folds. The folds of the first 512
  // strobes and of the flush are not real, so the block before frame 0, numbered 4,094, is never whole.
  always @(posedge clk) begin
    int frame;
    fold_valid <= running;
    if (running) begin
      frame = 2 * (position / 512) - 2;
      fold_index <= 9'(position);
      fold_frame <= 12'(frame);
      fold_real <= position >= 512 && position < strobes;
      fold_data <= position < strobes ? patterns[pattern_of(frame) * 512 + position % 512] : 32'd0;
      if (position == strobes + FLUSH - 1)
        running <= 0;
      position <= position + 1;
    end
  end

  // Request a word for each read cycle of parity 1, as the readout does for engine A
  always @(posedge clk) begin
    word_request <= 1'b0;
    if (core_reset_n && !parity && frame_pending && !stall)
      word_request <= 1'b1;
  end

  always @(posedge clk)
    if (core_reset_n)
      requests <= requests + (word_request ? 1 : 0) - (word_valid ? 1 : 0);

  // Check every word against the frame that is due, and count the drops
  always @(posedge clk) begin
    int pattern;
    if (core_reset_n && dropped)
      drops++;
    if (core_reset_n && word_valid) begin
      if (word_position == 0) begin
        matched = 0;
        if (delivered >= expected_frames)
          fail($sformatf("frame numbered %0d delivered after the %0d expected frames", word_frame, expected_frames));
        else if (word_frame !== 12'(due_frame))
          fail($sformatf("frame numbered %0d delivered, but frame %0d (numbered %0d) is due", word_frame, due_frame,
                         due_frame % 4096));
        else
          matched = 1;
      end
      if (word_index !== order[word_position])
        fail($sformatf("frame numbered %0d position %0d: word %0d, expected word %0d", word_frame, word_position,
                       word_index, order[word_position]));
      pattern = pattern_of(due_frame);
      if (matched && word_data !== words[pattern * 256 + int'(word_index)])
        fail($sformatf("frame %0d word %0d: %h, expected %h", due_frame, word_index, word_data,
                       words[pattern * 256 + int'(word_index)]));
      word_position++;
      if (word_position == 256) begin
        word_position = 0;
        delivered++;
        if (matched) begin
          if (first_frame < 0)
            first_frame = due_frame;
          last_frame = due_frame;
          due_frame += 2;
        end
      end
    end
  end

  task automatic wait_quiet(input bit engine_only);
    int quiet;
    quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      if (engine_only)
        quiet = engine_busy ? 0 : quiet + 1;
      else
        quiet = (!engine_busy && !frame_pending && requests == 0 && !word_request) ? quiet + 1 : 0;
    end
  endtask

  // Compare the sweep with its row of the plan and with the rule
  task automatic close_sweep(input int sweep);
    int rule;
    rule = deliverable_count(plan[sweep][0], plan[sweep][1], plan[sweep][2]);
    if (delivered != plan[sweep][4])
      fail($sformatf("%0d frames delivered, %0d expected", delivered, plan[sweep][4]));
    if (delivered != 0 && (first_frame != plan[sweep][5] || last_frame != plan[sweep][6]))
      fail($sformatf("frames %0d to %0d delivered, %0d to %0d expected", first_frame, last_frame, plan[sweep][5],
                     plan[sweep][6]));
    if (drops != plan[sweep][7])
      fail($sformatf("%0d frames dropped, %0d expected", drops, plan[sweep][7]));
    if (delivered + drops != rule)
      fail($sformatf("%0d delivered and %0d dropped, but the rule gives %0d complete even frames", delivered, drops,
                     rule));
    if (word_position != 0)
      fail($sformatf("sweep ended inside frame %0d, after %0d words", due_frame, word_position));
    if (delivered == 0)
      $display("%s: no frame delivered, %0d dropped", sweep_name, drops);
    else
      $display("%s: %0d frames delivered, frames %0d to %0d (dma_frame %0d to %0d), %0d dropped", sweep_name,
               delivered, first_frame, last_frame, first_frame % 4096, last_frame % 4096, drops);
  endtask

  initial begin
    int k;
    int total;
    string readout;
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "no +vectors folder given");
    $readmemh({vectors, "/patterns.hex"}, patterns);
    $readmemh({vectors, "/words.hex"}, words);

    // read order of the readout
    order[0] = 8'd0;
    order[1] = 8'd1;
    k = 2;
    for (int q = 1; q < 8; q++)
      for (int r = 0; r < (1 << (q - 1)); r++) begin
        order[k] = 8'((1 << q) + r);
        order[k + 1] = 8'((1 << (q + 1)) - 1 - r);
        k += 2;
      end

    repeat (8) @(posedge clk);
    core_reset_n = 1'b1;
    repeat (8) @(posedge clk);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      sweep_name = $sformatf("sweep %0d (%0d strobes, skip %0d, limit %0d)", sweep, plan[sweep][0], plan[sweep][1],
                             plan[sweep][2]);
      readout = plan[sweep][3] ? "stalled until every frame is written or dropped" : "eager";
      $display("%s: readout %s", sweep_name, readout);

      // take the snapshot with the start pulse
      @(negedge clk);
      strobes = plan[sweep][0];
      frame_skip = 12'(plan[sweep][1]);
      frame_limit = 12'(plan[sweep][2]);
      stall = plan[sweep][3] != 0;
      sweep_errors = 0;
      expected_frames = plan[sweep][4];
      due_frame = plan[sweep][5];
      delivered = 0;
      drops = 0;
      first_frame = -1;
      last_frame = -1;
      word_position = 0;
      sweep_start = 1'b1;
      @(negedge clk);
      sweep_start = 1'b0;
      repeat (4) @(negedge clk);

      // play the strobes and the flush
      position = 0;
      running = 1;
      @(posedge clk);
      while (running)
        @(posedge clk);
      if (stall) begin
        wait_quiet(1);
        stall = 0;
      end
      wait_quiet(0);
      close_sweep(sweep);
    end

    total = errors + slot_errors;
    if (total == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", total);
    $finish;
  end

  // stop a run that hangs
  initial begin
    repeat (30000000) @(posedge clk);
    $display("FAIL: time-out");
    $finish;
  end
endmodule
