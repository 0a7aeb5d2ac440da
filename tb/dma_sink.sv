// DMA sink and beat checker
`timescale 1ns/1ps

module dma_sink #(
  parameter int MAX_BEATS = 65536,
  parameter int MAX_FRAMES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] dma_data,
  input  logic [11:0] dma_frame,
  input  logic        dma_valid,
  input  logic        dma_last,
  output logic        dma_ready
);

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic [63:0] expected [0:MAX_BEATS-1];
  int beat_count [0:MAX_FRAMES-1];
  bit cut_frame [0:MAX_FRAMES-1];

  bit armed = 0;
  bit open = 0;
  bit forbid_valid = 0;
  int frame_base = 0;
  int frames_expected = 0;
  int delivered = 0;
  int beats_taken = 0;
  int first_frame = -1;
  int last_frame = -1;
  int last_started [0:1];
  bit core_reset_seen = 0;
  int errors = 0;

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int reset_edges = 0;
  int release_edges = 100;

  logic        held_valid = 0;
  logic        held_ready = 0;
  logic [63:0] held_data = 0;
  logic [11:0] held_frame = 0;
  logic        held_last = 0;

  initial begin
    dma_ready = 1'b1;
    last_started[0] = -1;
    last_started[1] = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      beat_count[f] = 0;
      cut_frame[f] = 0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns dma: %s", $realtime, message);
  endtask

  task automatic load(input string path);
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = 64'hDEAD_0BAD_DEAD_0BAD;
    $readmemh(path, expected);
  endtask

  task automatic set_ready(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // start a sweep's expected frames
  task automatic open_sweep(input int base, input int frames);
    if (frames > MAX_FRAMES)
      fail($sformatf("sweep has %0d frames, the checker holds %0d", frames, MAX_FRAMES));
    frame_base = base;
    frames_expected = frames;
    delivered = 0;
    beats_taken = 0;
    first_frame = -1;
    last_frame = -1;
    last_started[0] = -1;
    last_started[1] = -1;
    core_reset_seen = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      beat_count[f] = 0;
      cut_frame[f] = 0;
    end
    open = 1;
  endtask

  // check that every started frame was completed
  task automatic close_sweep(input string name);
    for (int f = 0; f < frames_expected; f++) begin
      if (beat_count[f] != 0 && beat_count[f] != 256 && !cut_frame[f])
        fail($sformatf("%s frame %0d: %0d of 256 beats delivered", name, f, beat_count[f]));
      if (cut_frame[f])
        $display("%s: frame %0d cut by the core reset after %0d beats", name, f, beat_count[f]);
    end
    if (core_reset_seen)
      $display("%s: %0d frames delivered before the core reset", name, delivered);
    open = 0;
  endtask

  function automatic int beats_of(input int frame);
    return beat_count[frame];
  endfunction

  function automatic bit frame_delivered(input int frame);
    return beat_count[frame] == 256;
  endfunction

  // take one beat
  task automatic take_beat();
    int frame;
    int position;
    logic [63:0] want;
    frame = int'(dma_frame);
    if (core_reset_seen) begin
      fail($sformatf("beat of frame %0d after the core reset", frame));
      return;
    end
    if (!open) begin
      fail($sformatf("beat of frame %0d while no sweep delivers (data %h)", frame, dma_data));
      return;
    end
    if (frame >= frames_expected) begin
      fail($sformatf("beat of frame %0d, but the sweep has %0d deliverable frames", frame, frames_expected));
      return;
    end
    position = beat_count[frame];
    if (position >= 256) begin
      fail($sformatf("frame %0d: beat beyond 256, a frame sent twice", frame));
      return;
    end
    if (position == 0) begin
      if (last_started[frame % 2] >= frame)
        fail($sformatf("frame %0d started after frame %0d of the same engine", frame, last_started[frame % 2]));
      last_started[frame % 2] = frame;
    end
    want = expected[(frame_base + frame) * 256 + position];
    if (dma_data !== want)
      fail($sformatf("frame %0d beat %0d: expected %h got %h", frame, position, want, dma_data));
    if (dma_last !== (position == 255))
      fail($sformatf("frame %0d beat %0d: dma_last is %b", frame, position, dma_last));
    beat_count[frame] = position + 1;
    beats_taken++;
    if (position == 255) begin
      delivered++;
      if (first_frame < 0 || frame < first_frame)
        first_frame = frame;
      if (frame > last_frame)
        last_frame = frame;
    end
  endtask

  // mark frames cut by the core reset
  task automatic note_core_reset();
    if (!core_reset_seen) begin
      for (int f = 0; f < MAX_FRAMES; f++)
        if (beat_count[f] != 0 && beat_count[f] != 256)
          cut_frame[f] = 1;
    end
    core_reset_seen = 1;
  endtask

  always @(posedge clk) begin
    // check the valid/ready rules
    if (armed && reset_edges == 0 && release_edges > 2) begin
      if (held_valid && !held_ready) begin
        if (!dma_valid)
          fail($sformatf("dma_valid fell before the beat of frame %0d was taken", held_frame));
        else if (dma_data !== held_data || dma_frame !== held_frame || dma_last !== held_last)
          fail($sformatf("beat changed while stalled: frame %0d data %h became frame %0d data %h",
                         held_frame, held_data, dma_frame, dma_data));
      end
    end
    if (armed && reset_edges >= 2 && dma_valid)
      fail("dma_valid high while the core is in reset");
    if (armed && forbid_valid && dma_valid)
      fail($sformatf("dma_valid high with no sweep (frame %0d data %h)", dma_frame, dma_data));

    // take the beat of this edge
    if (armed && dma_valid && dma_ready && reset_edges < 2)
      take_beat();
    if (armed && reset_edges >= 2)
      note_core_reset();

    held_valid <= dma_valid;
    held_ready <= dma_ready;
    held_data <= dma_data;
    held_frame <= dma_frame;
    held_last <= dma_last;

    // follow the reset pin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end
    else begin
      reset_edges <= 0;
      if (release_edges < 100)
        release_edges <= release_edges + 1;
    end

    // drive the ready
    case (ready_mode)
      READY_LOW: dma_ready <= 1'b0;
      READY_RANDOM: dma_ready <= ($urandom_range(99) < ready_percent);
      default: dma_ready <= 1'b1;
    endcase
  end
endmodule
