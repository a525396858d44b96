// Receive buffer for rays and flush markers from the spine.
module rbd_xbar_rx
  import rbd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              xbar_rx_valid,
  output logic              xbar_rx_ready,
  input  logic              xbar_rx_flush,
  input  logic [LBIN_W-1:0] xbar_rx_bin,
  input  logic [RAY_W-1:0]  xbar_rx_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_flush,
  output logic [LBIN_W-1:0] out_bin,
  output logic [RAY_W-1:0]  out_ray
);

  rbd_skid #(
    .WIDTH (1 + LBIN_W + RAY_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (xbar_rx_valid),
    .in_ready  (xbar_rx_ready),
    .in_data   ({xbar_rx_flush, xbar_rx_bin, xbar_rx_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_flush, out_bin, out_ray})
  );

endmodule
