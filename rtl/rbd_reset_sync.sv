// Reset synchronizer giving a synchronous active-low reset.
module rbd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // Scan flops have no reset pin, so assertion is synchronous as well
  // and takes two clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
