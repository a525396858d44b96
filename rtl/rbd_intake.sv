// Cluster ray intake with a registered ready.
module rbd_intake
  import rbd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_active,

  input  logic             clu_ray_valid,
  output logic             clu_ray_ready,
  input  logic [RAY_W-1:0] clu_ray_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [RAY_W-1:0] out_ray,

  output logic             ray_accepted
);

  logic skid_rst_n;

  // The skid is held in reset while BIST runs, so the cluster sees ready
  // low from a flop and no ray is taken into a bank being tested.
  assign skid_rst_n = rst_n && !bist_active;

  rbd_skid #(
    .WIDTH (RAY_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (skid_rst_n),
    .in_valid  (clu_ray_valid),
    .in_ready  (clu_ray_ready),
    .in_data   (clu_ray_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_ray)
  );

  assign ray_accepted = clu_ray_valid && clu_ray_ready;

endmodule
