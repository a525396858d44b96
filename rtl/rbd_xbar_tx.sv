// Transmit buffer from the hash stage to the spine.
module rbd_xbar_tx
  import rbd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [RAY_W-1:0]  in_ray,
  input  logic [HASH_W-1:0] in_hash,

  output logic              xbar_tx_valid,
  input  logic              xbar_tx_ready,
  output logic [RAY_W-1:0]  xbar_tx_data,
  output logic [HASH_W-1:0] xbar_tx_hash
);

  // The head entry drives the pins directly. The second entry keeps the
  // spine's ready out of the enables of the pipeline behind it.
  rbd_skid #(
    .WIDTH (HASH_W + RAY_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_hash, in_ray}),
    .out_valid (xbar_tx_valid),
    .out_ready (xbar_tx_ready),
    .out_data  ({xbar_tx_hash, xbar_tx_data})
  );

endmodule
