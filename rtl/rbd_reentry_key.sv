// Re-entry buffer and the hash of re-entered rays for crossbar input 4.
module rbd_reentry_key
  import rbd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // CONFIGURATION
  input  logic [7:0]                   box_exp,
  input  logic [15:0]                  box_base_x,
  input  logic [15:0]                  box_base_y,
  input  logic [15:0]                  box_base_z,
  input  logic [HASH_W-1:0][KEY_W-1:0] hash_rows,

  // READ DATA FROM THE SPILL PORT
  input  logic                         push_valid,
  input  logic [RAY_W-1:0]             push_data,
  output logic                         pop,

  // CROSSBAR INPUT
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [RAY_W-1:0]             out_data,
  output logic [HASH_W-1:0]            out_hash
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][RAY_W-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [1:0]                  write_index;
  logic [1:0]                  read_index;
  logic [2:0]                  count;

  logic                        head_valid;
  logic [RAY_W-1:0]            head_ray;
  logic                        head_clk;
  logic                        head_load;
  logic                        quantize_ready;
  logic                        cells_valid;
  logic                        cells_ready;
  logic [RAY_W-1:0]            cells_ray;
  logic [11:0]                 cells;

  // BUFFER
  // The spill port reserves a place before it issues a read, so a push
  // always finds room.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [RAY_W-1:0] stored;

    rbd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && write_index == 2'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // HEAD
  // The entry is read into a head register ahead of the quantizer, which
  // keeps the 256-bit read select off the quantizer's first stage.
  assign head_load = (count != 3'd0) && (!head_valid || quantize_ready);
  assign pop = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (quantize_ready) begin
      head_valid <= 1'b0;
    end
  end

  rbd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_ray <= entry[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push_valid) - 3'(pop);
      if (reset_seen) begin
        assert (!(push_valid && count == 3'(DEPTH)));
      end
    end
  end

  // QUANTIZE AND HASH
  rbd_quantize u_quantize (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (head_valid),
    .in_ready   (quantize_ready),
    .in_ray     (head_ray),
    .box_exp    (box_exp),
    .box_base_x (box_base_x),
    .box_base_y (box_base_y),
    .box_base_z (box_base_z),
    .out_valid  (cells_valid),
    .out_ready  (cells_ready),
    .out_ray    (cells_ray),
    .out_cells  (cells)
  );

  rbd_bin_hash u_bin_hash (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cells_valid),
    .in_ready  (cells_ready),
    .in_ray    (cells_ray),
    .in_cells  (cells),
    .hash_rows (hash_rows),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_ray   (out_data),
    .out_hash  (out_hash)
  );

endmodule
