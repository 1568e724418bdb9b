`timescale 1ns/1ps

module reset_x_tb;
  `include "harness.svh"

  localparam int RESET_RING_CYCLES = 8;
  localparam int AFTER_RING_CYCLES = 16;

  always #5 clk = !clk;
  always #50 ring_clk = !ring_clk;

  int clock_edges;
  int ring_edges;
  bit released;
  int samples [CONTROLS];
  int unknown [CONTROLS];
  int high [CONTROLS];

  always @(posedge clk)
    clock_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // every output counts from the second rising edge of its own clock
  always @(negedge clk)
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      if ((CONTROL_RING[output_index] ? ring_edges : clock_edges) < 2)
        continue;
      samples[output_index]++;
      if ($isunknown(control[output_index])) begin
        unknown[output_index]++;
        if (unknown[output_index] <= 3)
          $display("%0t: %s is %b", $time, CONTROL_NAME[output_index], control[output_index]);
      end else if (!released && control[output_index]) begin
        high[output_index]++;
        if (high[output_index] <= 3)
          $display("%0t: %s is high in reset", $time, CONTROL_NAME[output_index]);
      end
    end

  initial begin
    bit failed;
    idle_inputs();
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);

    // release away from the sampling edge
    #2;
    rst_n = 1;
    ring_rst_n = 1;
    released = 1;
    repeat (AFTER_RING_CYCLES) @(negedge ring_clk);

    failed = 0;
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      $display("output %s samples %0d unknown %0d high_in_reset %0d", CONTROL_NAME[output_index],
               samples[output_index], unknown[output_index], high[output_index]);
      if (samples[output_index] == 0 || unknown[output_index] || high[output_index])
        failed = 1;
    end
    if (failed) begin
      $display("RESET X FAIL");
      $error("reset X check failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end
endmodule
