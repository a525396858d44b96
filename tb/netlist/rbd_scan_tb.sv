`timescale 1ns / 1ps

module rbd_scan_tb;

  `include "rbd_dut.svh"

  localparam int CHAINS = $bits(scan_in);
  localparam real HALF_PERIOD = 5.0;   // 100 MHz shift

  localparam int MAX_CYCLES = 4096;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  int capture;
  string pattern_file;
  string capture_file;

  // SHIFT MODE
  // The top's mux must carry core_clk to the ring domain, so its ring_clk pin stays low.
  // A slice has no mux, and its ring_clk pin gets the shift clock as the top delivers it.
  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    idle_inputs();
  end

`ifdef RBD_RING_CLK_FROM_CORE
  assign ring_clk = core_clk;
`else
  assign ring_clk = 1'b0;
`endif

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAULT plusargs pattern, capture and cycles (at most %0d) are required", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $display("FAULT cannot write %s", capture_file);
      $finish;
    end

    // SHIFT
    // Row t goes in before edge t, and scan_out is sampled just before that edge,
    // so a chain of n flops shows row t at sample t + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD - 1.0);
      scan_in = pattern[cycle];
      #1.0;
      $fwrite(capture, "%b\n", scan_out);
      core_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
    end
    $fclose(capture);
    $display("shift done: %0d cycles of %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
