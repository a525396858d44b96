`timescale 1ns / 1ps

module rbd_reset_tb;

  `include "rbd_dut.svh"

  localparam real CORE_HALF = 0.4545;   // 1.1 GHz
  localparam real RING_HALF = 2.5;      // 200 MHz
  localparam real RING_START = 1.3;     // asynchronous to core_clk
  localparam int MAX_OUTPUTS = 256;

  real reset_ns;
  int ring_cycles;
  bit sampling;
  int samples;
  int unknowns;
  int reported;
  int unknown_count [MAX_OUTPUTS];
  real first_unknown [MAX_OUTPUTS];

  function automatic void flag_unknown(int index, string label, string value);
    if (unknown_count[index] == 0)
      first_unknown[index] = $realtime;
    unknown_count[index]++;
    unknowns++;
    if (reported < 10) begin
      reported++;
      $display("unknown at %0.3f ns (%s): %s = %s", $realtime, label, output_name(index), value);
    end
  endfunction

  `include "rbd_reset_checks.svh"

  // FUNCTIONAL MODE, INPUTS IDLE
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    idle_inputs();
  end

  // CLOCKS
  // Both run from the start, since the reset synchronizers need them during assertion.
  initial forever #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #(RING_START);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // SAMPLES
  // Outputs are read at each falling edge, half a cycle after they change.
  always @(negedge core_clk)
    if (sampling) begin
      samples++;
      check_outputs("core_clk sample");
    end

  always @(negedge ring_clk)
    if (sampling) begin
      samples++;
      check_outputs("ring_clk sample");
    end

  // RESET AND RUN
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
        CHECKED_OUTPUTS > MAX_OUTPUTS) begin
      $display("FAULT plusargs reset_ns and ring_cycles are required, and at most %0d outputs", MAX_OUTPUTS);
      $finish;
    end
    #(CORE_HALF / 2);
    $display("start: %0d of %0d control outputs unknown", unknown_controls(), CONTROL_OUTPUTS);
    #(reset_ns - CORE_HALF / 2);
    $display("end of assertion: %0d of %0d control outputs unknown", unknown_controls(), CONTROL_OUTPUTS);
    sampling = 1'b1;
    check_outputs("end of assertion");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (ring_cycles) @(posedge ring_clk);
    #(RING_HALF);

    // SUMMARY
    for (int index = 0; index < CHECKED_OUTPUTS; index++)
      if (unknown_count[index] != 0)
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", output_name(index),
                 unknown_count[index], samples + 1, first_unknown[index]);
    $display("reset check done: %0.1f ns asserted, %0d samples after it, %0d unknown values on %0d control outputs",
             reset_ns, samples + 1, unknowns, CONTROL_OUTPUTS);
    $finish;
  end

endmodule
