`timescale 1ns / 1ps

module rbd_capture_tb;

  `include "rbd_dut.svh"

  localparam int CHAINS = $bits(scan_in);
  localparam real HALF_PERIOD = 5.0;   // 100 MHz shift and capture

  int rows = 0;
  int pattern;
  int capture;
  string pattern_file;
  string capture_file;
  logic shift;
  logic bypass;
  logic [CHAINS-1:0] bits;

  // TEST MODE
  // A slice gets the shift clock on its ring_clk pin, as the top's mux delivers it.
  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    idle_inputs();
  end

  assign ring_clk = core_clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)) begin
      $display("FAULT plusargs pattern and capture are required");
      $finish;
    end
    pattern = $fopen(pattern_file, "r");
    capture = $fopen(capture_file, "w");
    if (pattern == 0 || capture == 0) begin
      $display("FAULT cannot open %s or %s", pattern_file, capture_file);
      $finish;
    end

    // SHIFT AND CAPTURE
    // Each row gives scan_en, test_mode and scan_in for one edge. A row is applied before its
    // edge, and scan_out is sampled just before that edge.
    while ($fscanf(pattern, "%b %b %b\n", shift, bypass, bits) == 3) begin
      #(HALF_PERIOD - 1.0);
      scan_en = shift;
      test_mode = bypass;
      scan_in = bits;
      #1.0;
      $fwrite(capture, "%b\n", scan_out);
      core_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      rows++;
    end
    $fclose(capture);
    $display("capture done: %0d rows of %0d chains", rows, CHAINS);
    $finish;
  end

endmodule
