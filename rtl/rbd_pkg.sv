// Constants shared by every unit of the ray distributor.
`ifndef RBD_BINS_PER_SLICE
`define RBD_BINS_PER_SLICE 32
`endif

package rbd_pkg;

  // SIZING
  localparam int BINS_PER_SLICE = `RBD_BINS_PER_SLICE;   // 16 to 48, steps of 8
  localparam int NBANK = BINS_PER_SLICE / 8;
  localparam int LBIN_W = $clog2(BINS_PER_SLICE);
  localparam int HASH_W = $clog2(4 * BINS_PER_SLICE);
  localparam int PBIN_W = 2 + LBIN_W;
  localparam int MAP_ENTRIES = 2 ** HASH_W;

  // RAY RECORD
  localparam int RAY_W = 256;
  localparam int KEY_W = 15;

  // ORGANISATION
  localparam int SLICES = 4;
  localparam int SLOTS = 8;
  localparam int BANK_ROWS = 64;
  localparam int ROW_W = 6;

  // PACKET LINK
  localparam int PKT_CREDITS = 16;

  // SCAN
  localparam int SLICE_CHAINS = 9;
  localparam int SPINE_CHAINS = 23;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + SPINE_CHAINS;

  // RING
  localparam int RING_FRAME_BYTES = 7;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_BCAST = 2'd2;

  // SPILL PORT
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_ID_W = 4;
  localparam logic [AXI_ID_W-1:0] SPILL_WRITE_ID = 4'd0;
  localparam logic [AXI_ID_W-1:0] SPILL_READ_ID = 4'd1;

  function automatic logic [31:0] ray_origin(input logic [RAY_W-1:0] ray, input int axis);
    return ray[32*axis +: 32];
  endfunction

  function automatic logic [31:0] ray_direction(input logic [RAY_W-1:0] ray, input int axis);
    return ray[96 + 32*axis +: 32];
  endfunction

endpackage
