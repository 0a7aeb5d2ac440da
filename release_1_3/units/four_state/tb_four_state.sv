// Lines kept in place from an unknown start, in four-state simulation: after the reset and DEPTH shifts of known data
// every output bit is known. The words and the head start unknown and are not reset; the shift count is.

`timescale 1ns/1ps

module tb_four_state;

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        shift = 1'b0;
  logic [31:0] in_data = '0;
  wire  [31:0] out_32;
  wire  [27:0] out_21;

  int shifts = 0;
  int failures = 0;

  always #4 clk = ~clk;

  gated_delay_line #(.WIDTH(32), .DEPTH(32)) u_line_32 (
    .clk (clk), .reset_n (reset_n), .test_enable (1'b0), .shift (shift), .in_data (in_data), .out_data (out_32)
  );

  gated_delay_line #(.WIDTH(28), .DEPTH(21)) u_line_21 (
    .clk (clk), .reset_n (reset_n), .test_enable (1'b0), .shift (shift), .in_data (in_data[27:0]), .out_data (out_21)
  );

  // Known data on every shift after the reset, with gaps
  initial begin
    #1 reset_n = 1'b0;
    #20 reset_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      shift = ($urandom_range(0, 3) != 0);
      in_data = $urandom;
      if (shift) shifts++;
    end
    @(negedge clk);
    $display("four state: %0d shifts, %0d failures", shifts, failures);
    if (failures == 0 && shifts >= 64) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // From DEPTH shifts on, each line's output is known
  always @(posedge clk) begin
    #1;
    if (shifts >= 33 && $isunknown(out_32)) begin
      if (failures < 5) $display("unknown output of the 32-shift line after %0d shifts: %h", shifts, out_32);
      failures++;
    end
    if (shifts >= 22 && $isunknown(out_21)) begin
      if (failures < 5) $display("unknown output of the 21-shift line after %0d shifts: %h", shifts, out_21);
      failures++;
    end
  end

endmodule
