// Ray distributor top level: spine logic and four slice partitions.
module rbd_top (
  // CLOCKS AND RESETS
  input  logic                core_clk,
  input  logic                ring_clk,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,

  // CLUSTER LINKS
  input  logic                clu0_ray_valid,
  output logic                clu0_ray_ready,
  input  logic [255:0]        clu0_ray_data,
  output logic                clu0_pkt_valid,
  output logic                clu0_pkt_first,
  output logic                clu0_pkt_last,
  output logic [rbd_pkg::PBIN_W-1:0] clu0_pkt_bin,
  output logic [255:0]        clu0_pkt_data,
  input  logic                clu0_pkt_credit,

  input  logic                clu1_ray_valid,
  output logic                clu1_ray_ready,
  input  logic [255:0]        clu1_ray_data,
  output logic                clu1_pkt_valid,
  output logic                clu1_pkt_first,
  output logic                clu1_pkt_last,
  output logic [rbd_pkg::PBIN_W-1:0] clu1_pkt_bin,
  output logic [255:0]        clu1_pkt_data,
  input  logic                clu1_pkt_credit,

  input  logic                clu2_ray_valid,
  output logic                clu2_ray_ready,
  input  logic [255:0]        clu2_ray_data,
  output logic                clu2_pkt_valid,
  output logic                clu2_pkt_first,
  output logic                clu2_pkt_last,
  output logic [rbd_pkg::PBIN_W-1:0] clu2_pkt_bin,
  output logic [255:0]        clu2_pkt_data,
  input  logic                clu2_pkt_credit,

  input  logic                clu3_ray_valid,
  output logic                clu3_ray_ready,
  input  logic [255:0]        clu3_ray_data,
  output logic                clu3_pkt_valid,
  output logic                clu3_pkt_first,
  output logic                clu3_pkt_last,
  output logic [rbd_pkg::PBIN_W-1:0] clu3_pkt_bin,
  output logic [255:0]        clu3_pkt_data,
  input  logic                clu3_pkt_credit,

  // SPILL PORT
  output logic                spill_awvalid,
  input  logic                spill_awready,
  output logic [3:0]          spill_awid,
  output logic [39:0]         spill_awaddr,
  output logic [7:0]          spill_awlen,
  output logic [2:0]          spill_awsize,
  output logic [1:0]          spill_awburst,
  output logic                spill_wvalid,
  input  logic                spill_wready,
  output logic [255:0]        spill_wdata,
  output logic [31:0]         spill_wstrb,
  output logic                spill_wlast,
  input  logic                spill_bvalid,
  output logic                spill_bready,
  input  logic [3:0]          spill_bid,
  input  logic [1:0]          spill_bresp,
  output logic                spill_arvalid,
  input  logic                spill_arready,
  output logic [3:0]          spill_arid,
  output logic [39:0]         spill_araddr,
  output logic [7:0]          spill_arlen,
  output logic [2:0]          spill_arsize,
  output logic [1:0]          spill_arburst,
  input  logic                spill_rvalid,
  output logic                spill_rready,
  input  logic [3:0]          spill_rid,
  input  logic [255:0]        spill_rdata,
  input  logic [1:0]          spill_rresp,
  input  logic                spill_rlast,

  // RING
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [rbd_pkg::TOP_CHAINS-1:0] scan_in,
  output logic [rbd_pkg::TOP_CHAINS-1:0] scan_out
);

  import rbd_pkg::*;

  // SLICE LINKS
  logic                           ring_clk_mux;
  logic [SLICES-1:0]              slice_tx_valid;
  logic [SLICES-1:0]              slice_tx_ready;
  logic [SLICES-1:0][RAY_W-1:0]   slice_tx_data;
  logic [SLICES-1:0][HASH_W-1:0]  slice_tx_hash;
  logic [SLICES-1:0]              slice_rx_valid;
  logic [SLICES-1:0]              slice_rx_ready;
  logic [SLICES-1:0]              slice_rx_flush;
  logic [SLICES-1:0][LBIN_W-1:0]  slice_rx_bin;
  logic [SLICES-1:0][RAY_W-1:0]   slice_rx_data;
  logic [SLICES-1:0]              slice_credit_valid;
  logic [SLICES-1:0][LBIN_W-1:0]  slice_credit_bin;
  logic [SLICES-1:0][LBIN_W-1:0]  slice_pkt_bin;

  // RING SEGMENTS
  logic        ring_spine_valid;      // spine node to slice 0
  logic [7:0]  ring_spine_data;
  logic        ring_slice0_valid;     // slice 0 to slice 1
  logic [7:0]  ring_slice0_data;
  logic        ring_slice1_valid;     // slice 1 to slice 3
  logic [7:0]  ring_slice1_data;
  logic        ring_slice3_valid;     // slice 3 to slice 2
  logic [7:0]  ring_slice3_data;
  logic        ring_slice2_valid;     // slice 2 back to the spine
  logic [7:0]  ring_slice2_data;

  // SPINE
  rbd_spine u_spine (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .ring_clk_mux         (ring_clk_mux),
    .slice_tx_valid       (slice_tx_valid),
    .slice_tx_ready       (slice_tx_ready),
    .slice_tx_data        (slice_tx_data),
    .slice_tx_hash        (slice_tx_hash),
    .slice_rx_valid       (slice_rx_valid),
    .slice_rx_ready       (slice_rx_ready),
    .slice_rx_flush       (slice_rx_flush),
    .slice_rx_bin         (slice_rx_bin),
    .slice_rx_data        (slice_rx_data),
    .slice_credit_valid   (slice_credit_valid),
    .slice_credit_bin     (slice_credit_bin),
    .spill_awvalid        (spill_awvalid),
    .spill_awready        (spill_awready),
    .spill_awid           (spill_awid),
    .spill_awaddr         (spill_awaddr),
    .spill_awlen          (spill_awlen),
    .spill_awsize         (spill_awsize),
    .spill_awburst        (spill_awburst),
    .spill_wvalid         (spill_wvalid),
    .spill_wready         (spill_wready),
    .spill_wdata          (spill_wdata),
    .spill_wstrb          (spill_wstrb),
    .spill_wlast          (spill_wlast),
    .spill_bvalid         (spill_bvalid),
    .spill_bready         (spill_bready),
    .spill_bid            (spill_bid),
    .spill_bresp          (spill_bresp),
    .spill_arvalid        (spill_arvalid),
    .spill_arready        (spill_arready),
    .spill_arid           (spill_arid),
    .spill_araddr         (spill_araddr),
    .spill_arlen          (spill_arlen),
    .spill_arsize         (spill_arsize),
    .spill_arburst        (spill_arburst),
    .spill_rvalid         (spill_rvalid),
    .spill_rready         (spill_rready),
    .spill_rid            (spill_rid),
    .spill_rdata          (spill_rdata),
    .spill_rresp          (spill_rresp),
    .spill_rlast          (spill_rlast),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_chain_out_valid (ring_spine_valid),
    .ring_chain_out_data  (ring_spine_data),
    .ring_chain_in_valid  (ring_slice2_valid),
    .ring_chain_in_data   (ring_slice2_data),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[SLICES*SLICE_CHAINS +: SPINE_CHAINS]),
    .scan_out             (scan_out[SLICES*SLICE_CHAINS +: SPINE_CHAINS])
  );

  // SLICE 0 (SW)
  rbd_slice u_slice0 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk_mux),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .clu_ray_valid     (clu0_ray_valid),
    .clu_ray_ready     (clu0_ray_ready),
    .clu_ray_data      (clu0_ray_data),
    .clu_pkt_valid     (clu0_pkt_valid),
    .clu_pkt_first     (clu0_pkt_first),
    .clu_pkt_last      (clu0_pkt_last),
    .clu_pkt_bin       (slice_pkt_bin[0]),
    .clu_pkt_data      (clu0_pkt_data),
    .clu_pkt_credit    (clu0_pkt_credit),
    .xbar_tx_valid     (slice_tx_valid[0]),
    .xbar_tx_ready     (slice_tx_ready[0]),
    .xbar_tx_data      (slice_tx_data[0]),
    .xbar_tx_hash      (slice_tx_hash[0]),
    .xbar_rx_valid     (slice_rx_valid[0]),
    .xbar_rx_ready     (slice_rx_ready[0]),
    .xbar_rx_flush     (slice_rx_flush[0]),
    .xbar_rx_bin       (slice_rx_bin[0]),
    .xbar_rx_data      (slice_rx_data[0]),
    .xbar_credit_valid (slice_credit_valid[0]),
    .xbar_credit_bin   (slice_credit_bin[0]),
    .ring_in_valid     (ring_spine_valid),
    .ring_in_data      (ring_spine_data),
    .ring_out_valid    (ring_slice0_valid),
    .ring_out_data     (ring_slice0_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // SLICE 1 (NW)
  rbd_slice u_slice1 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk_mux),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .clu_ray_valid     (clu1_ray_valid),
    .clu_ray_ready     (clu1_ray_ready),
    .clu_ray_data      (clu1_ray_data),
    .clu_pkt_valid     (clu1_pkt_valid),
    .clu_pkt_first     (clu1_pkt_first),
    .clu_pkt_last      (clu1_pkt_last),
    .clu_pkt_bin       (slice_pkt_bin[1]),
    .clu_pkt_data      (clu1_pkt_data),
    .clu_pkt_credit    (clu1_pkt_credit),
    .xbar_tx_valid     (slice_tx_valid[1]),
    .xbar_tx_ready     (slice_tx_ready[1]),
    .xbar_tx_data      (slice_tx_data[1]),
    .xbar_tx_hash      (slice_tx_hash[1]),
    .xbar_rx_valid     (slice_rx_valid[1]),
    .xbar_rx_ready     (slice_rx_ready[1]),
    .xbar_rx_flush     (slice_rx_flush[1]),
    .xbar_rx_bin       (slice_rx_bin[1]),
    .xbar_rx_data      (slice_rx_data[1]),
    .xbar_credit_valid (slice_credit_valid[1]),
    .xbar_credit_bin   (slice_credit_bin[1]),
    .ring_in_valid     (ring_slice0_valid),
    .ring_in_data      (ring_slice0_data),
    .ring_out_valid    (ring_slice1_valid),
    .ring_out_data     (ring_slice1_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // SLICE 2 (SE)
  rbd_slice u_slice2 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk_mux),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .clu_ray_valid     (clu2_ray_valid),
    .clu_ray_ready     (clu2_ray_ready),
    .clu_ray_data      (clu2_ray_data),
    .clu_pkt_valid     (clu2_pkt_valid),
    .clu_pkt_first     (clu2_pkt_first),
    .clu_pkt_last      (clu2_pkt_last),
    .clu_pkt_bin       (slice_pkt_bin[2]),
    .clu_pkt_data      (clu2_pkt_data),
    .clu_pkt_credit    (clu2_pkt_credit),
    .xbar_tx_valid     (slice_tx_valid[2]),
    .xbar_tx_ready     (slice_tx_ready[2]),
    .xbar_tx_data      (slice_tx_data[2]),
    .xbar_tx_hash      (slice_tx_hash[2]),
    .xbar_rx_valid     (slice_rx_valid[2]),
    .xbar_rx_ready     (slice_rx_ready[2]),
    .xbar_rx_flush     (slice_rx_flush[2]),
    .xbar_rx_bin       (slice_rx_bin[2]),
    .xbar_rx_data      (slice_rx_data[2]),
    .xbar_credit_valid (slice_credit_valid[2]),
    .xbar_credit_bin   (slice_credit_bin[2]),
    .ring_in_valid     (ring_slice3_valid),
    .ring_in_data      (ring_slice3_data),
    .ring_out_valid    (ring_slice2_valid),
    .ring_out_data     (ring_slice2_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // SLICE 3 (NE)
  rbd_slice u_slice3 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk_mux),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .clu_ray_valid     (clu3_ray_valid),
    .clu_ray_ready     (clu3_ray_ready),
    .clu_ray_data      (clu3_ray_data),
    .clu_pkt_valid     (clu3_pkt_valid),
    .clu_pkt_first     (clu3_pkt_first),
    .clu_pkt_last      (clu3_pkt_last),
    .clu_pkt_bin       (slice_pkt_bin[3]),
    .clu_pkt_data      (clu3_pkt_data),
    .clu_pkt_credit    (clu3_pkt_credit),
    .xbar_tx_valid     (slice_tx_valid[3]),
    .xbar_tx_ready     (slice_tx_ready[3]),
    .xbar_tx_data      (slice_tx_data[3]),
    .xbar_tx_hash      (slice_tx_hash[3]),
    .xbar_rx_valid     (slice_rx_valid[3]),
    .xbar_rx_ready     (slice_rx_ready[3]),
    .xbar_rx_flush     (slice_rx_flush[3]),
    .xbar_rx_bin       (slice_rx_bin[3]),
    .xbar_rx_data      (slice_rx_data[3]),
    .xbar_credit_valid (slice_credit_valid[3]),
    .xbar_credit_bin   (slice_credit_bin[3]),
    .ring_in_valid     (ring_slice1_valid),
    .ring_in_data      (ring_slice1_data),
    .ring_out_valid    (ring_slice3_valid),
    .ring_out_data     (ring_slice3_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // PACKET BIN NUMBERS
  assign clu0_pkt_bin = {2'd0, slice_pkt_bin[0]};
  assign clu1_pkt_bin = {2'd1, slice_pkt_bin[1]};
  assign clu2_pkt_bin = {2'd2, slice_pkt_bin[2]};
  assign clu3_pkt_bin = {2'd3, slice_pkt_bin[3]};

endmodule
