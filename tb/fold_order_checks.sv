// Engine A fold order checks

// tests/run_bench.sh binds this into the design for its RTL runs only. Sign-off's rules keep the bench from
// reaching inside the design, and the netlists keep none of these names.
module fold_order_checks (
  input logic        clk,
  input logic        checks_on,
  input logic        core_reset_n,
  input logic        sweep_start,
  input logic        fold_valid,
  input logic [8:0]  fold_index,
  input logic        fold_real,
  input logic [11:0] fold_frame
);

  logic       previous_valid = 1'b0;
  logic [8:0] previous_index;
  logic       previous_real;

  function automatic string previous_fold();
    if (!previous_valid)
      return "no fold since the sweep start";
    return $sformatf("fold %0d, which is %s", previous_index, previous_real ? "real" : "not real");
  endfunction

  // Check that every real fold after the first of its block follows a real fold of the previous index. The result
  // control of engine A relies on this order, which no check of its outputs shows.
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      previous_valid <= 1'b0;
    end
    else begin
      if (checks_on && fold_valid && fold_real && !sweep_start && fold_index != 9'd0)
        fold_order: assert (previous_valid && previous_real && fold_index == previous_index + 9'd1)
          else tb_chios_ofdr.fail($sformatf("engine A fold %0d of frame %0d is real after %s", fold_index, fold_frame,
                                            previous_fold()));

      // remember the last fold since the sweep start
      if (sweep_start) begin
        previous_valid <= 1'b0;
      end
      else if (fold_valid) begin
        previous_valid <= 1'b1;
        previous_index <= fold_index;
        previous_real <= fold_real;
      end
    end
  end
endmodule

bind chios_ofdr fold_order_checks u_fold_order_checks (
  .clk          (clk_fft_a),
  .checks_on    (checks_on),
  .core_reset_n (core_reset_n),
  .sweep_start  (u_fft_a.u_result_control.sweep_start),
  .fold_valid   (u_fft_a.u_result_control.fold_valid),
  .fold_index   (u_fft_a.u_result_control.fold_index),
  .fold_real    (u_fft_a.u_result_control.fold_real),
  .fold_frame   (u_fft_a.u_result_control.fold_frame)
);
