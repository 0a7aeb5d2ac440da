// ADC and sweep stimulus player
`timescale 1ns/1ps

module stimulus_player #(
  parameter int MAX_CYCLES = 131072
) (
  input  logic        clk,
  output logic [13:0] adc_x,
  output logic [13:0] adc_y,
  output logic [13:0] adc_i,
  output logic [13:0] adc_q,
  output logic        sweep_active,
  output logic        sweep_sync
);

  logic [63:0] stimulus [0:MAX_CYCLES-1];
  int position = -1;
  longint fall_cycle = -100000;
  longint cycle = 0;

  initial begin
    adc_x = 0;
    adc_y = 0;
    adc_i = 0;
    adc_q = 0;
    sweep_active = 0;
    sweep_sync = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic load(input string path);
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(path, stimulus);
  endtask

  task automatic drive(input logic [63:0] word);
    sweep_active = word[57];
    sweep_sync = word[56];
    adc_x = word[55:42];
    adc_y = word[41:28];
    adc_i = word[27:14];
    adc_q = word[13:0];
  endtask

  // play one segment, one word per cycle
  task automatic play(input int start, input int length);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      if (sweep_active && !stimulus[start + n][57])
        fall_cycle = cycle;
      drive(stimulus[start + n]);
      position = n;
    end
    @(negedge clk);
    drive(64'd0);
    position = -1;
  endtask

  // sweep pins alone, with the ADC inputs at zero
  task automatic pulse_sweep(input int length, input int sync_at);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      drive({6'd0, 1'b1, n == sync_at, 56'd0});
      position = n;
    end
    @(negedge clk);
    drive(64'd0);
    fall_cycle = cycle;
    position = -1;
  endtask

  // wait until the segment reaches a position
  task automatic wait_position(input int target);
    while (position < target)
      @(posedge clk);
  endtask
endmodule
