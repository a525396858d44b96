// Forms the bin key from octant and cells and folds it through the hash matrix.
module rbd_bin_hash
  import rbd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [RAY_W-1:0]             in_ray,
  input  logic [11:0]                  in_cells,

  input  logic [HASH_W-1:0][KEY_W-1:0] hash_rows,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [RAY_W-1:0]             out_ray,
  output logic [HASH_W-1:0]            out_hash
);

  logic [2:0]        octant;
  logic [KEY_W-1:0]  key;
  logic [HASH_W-1:0] hash;
  logic              advance;

  // A negative zero or negative NaN direction counts as negative
  assign octant = {in_ray[191], in_ray[159], in_ray[127]};
  assign key    = {octant, in_cells};

  // GF(2) MATRIX PRODUCT
  for (genvar row = 0; row < HASH_W; row++) begin : g_row
    assign hash[row] = ^(hash_rows[row] & key);
  end

  assign advance  = !out_valid || out_ready;
  assign in_ready = advance;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      out_ray  <= in_ray;
      out_hash <= hash;
    end
  end

endmodule
