// Spine: crossbar, bin table, balancer, spill port and ring node.
module rbd_spine
  import rbd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,
  output logic                          ring_clk_mux,     // ring domain clock for every node

  // SLICE LINKS
  input  logic [SLICES-1:0]             slice_tx_valid,
  output logic [SLICES-1:0]             slice_tx_ready,
  input  logic [SLICES-1:0][RAY_W-1:0]  slice_tx_data,
  input  logic [SLICES-1:0][HASH_W-1:0] slice_tx_hash,
  output logic [SLICES-1:0]             slice_rx_valid,
  input  logic [SLICES-1:0]             slice_rx_ready,
  output logic [SLICES-1:0]             slice_rx_flush,
  output logic [SLICES-1:0][LBIN_W-1:0] slice_rx_bin,
  output logic [SLICES-1:0][RAY_W-1:0]  slice_rx_data,
  input  logic [SLICES-1:0]             slice_credit_valid,
  input  logic [SLICES-1:0][LBIN_W-1:0] slice_credit_bin,

  // SPILL PORT
  output logic                          spill_awvalid,
  input  logic                          spill_awready,
  output logic [3:0]                    spill_awid,
  output logic [39:0]                   spill_awaddr,
  output logic [7:0]                    spill_awlen,
  output logic [2:0]                    spill_awsize,
  output logic [1:0]                    spill_awburst,
  output logic                          spill_wvalid,
  input  logic                          spill_wready,
  output logic [255:0]                  spill_wdata,
  output logic [31:0]                   spill_wstrb,
  output logic                          spill_wlast,
  input  logic                          spill_bvalid,
  output logic                          spill_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    spill_bid,          // one write ID, responses in order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                    spill_bresp,
  output logic                          spill_arvalid,
  input  logic                          spill_arready,
  output logic [3:0]                    spill_arid,
  output logic [39:0]                   spill_araddr,
  output logic [7:0]                    spill_arlen,
  output logic [2:0]                    spill_arsize,
  output logic [1:0]                    spill_arburst,
  input  logic                          spill_rvalid,
  output logic                          spill_rready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    spill_rid,          // one read ID, responses in order
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]                  spill_rdata,
  input  logic [1:0]                    spill_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          spill_rlast,        // single-beat reads
  /* verilator lint_on UNUSEDSIGNAL */

  // RING
  input  logic                          ring_in_valid,
  input  logic [7:0]                    ring_in_data,
  output logic                          ring_out_valid,
  output logic [7:0]                    ring_out_data,
  output logic                          ring_chain_out_valid,   // to slice 0
  output logic [7:0]                    ring_chain_out_data,
  input  logic                          ring_chain_in_valid,    // from slice 2
  input  logic [7:0]                    ring_chain_in_data,

  // TEST
  input  logic                          scan_en,
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SPINE_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SPINE_CHAINS-1:0]       scan_out
);

  localparam int BINS = SLICES * BINS_PER_SLICE;

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  // core copies
  logic [7:0]                   box_exp;
  logic [15:0]                  box_base_x;
  logic [15:0]                  box_base_y;
  logic [15:0]                  box_base_z;
  logic [HASH_W-1:0][KEY_W-1:0] hash_rows;
  logic                         balance_enable;
  logic [15:0]                  balance_threshold;
  logic [23:0]                  epoch_length;
  logic [AXI_ADDR_W-1:5]        spill_base;
  logic [20:0]                  spill_size;
  logic                         spill_enable;

  // crossbar inputs and bin table
  logic [SLICES:0]                     xbar_in_valid;
  logic [SLICES:0]                     xbar_in_ready;
  logic [SLICES:0][RAY_W-1:0]          xbar_in_data;
  logic [SLICES:0][HASH_W-1:0]         xbar_in_hash;
  logic [SLICES:0][MAP_ENTRIES-1:0]    lookup_hot;
  logic [SLICES:0][PBIN_W-1:0]         lookup_tag;
  logic [BINS-1:0]                     routable;
  logic [BINS-1:0]                     route_sure;
  logic [BINS-1:0]                     route_if_free;
  logic [SLICES-1:0][SLICES:0]         take_grant;
  logic [SLICES:0][BINS_PER_SLICE-1:0] take_local;
  logic [SLICES-1:0]                   marker_valid;
  logic [SLICES-1:0][LBIN_W-1:0]       marker_bin;
  logic [SLICES-1:0]                   marker_sent;
  logic                                exchange;
  logic [HASH_W-1:0]                   swap_hash_a;
  logic [HASH_W-1:0]                   swap_hash_b;
  logic [PBIN_W-1:0]                   swap_bin_a;
  logic [PBIN_W-1:0]                   swap_bin_b;
  logic [SLICES:0]                     arrival_valid;
  logic [SLICES:0][HASH_W-1:0]         arrival_hash;
  logic [MAP_ENTRIES-1:0][PBIN_W-1:0]  map_state;
  logic [BINS-1:0][3:0]                credit_state;
  logic [15:0]                         swap_count;
  logic                                swap_busy;

  // swap requests
  logic              ring_swap_valid;
  logic [HASH_W-1:0] ring_swap_a;
  logic [HASH_W-1:0] ring_swap_b;
  logic              balance_swap_valid;
  logic [HASH_W-1:0] balance_swap_a;
  logic [HASH_W-1:0] balance_swap_b;
  logic [HASH_W-1:0] scan_hash;
  logic [1:0]        scan_slice;
  logic [HASH_W-1:0] arrival_index;
  logic [15:0]       arrival_count;

  // spill and re-entry
  logic              spill_push_valid;
  logic              spill_push_ready;
  logic [RAY_W-1:0]  spill_push_data;
  logic              spill_push_new;
  logic              spill_room;
  logic              reentry_granted;
  logic              reentry_valid;
  logic [RAY_W-1:0]  reentry_data;
  logic              reentry_pop;
  logic              spill_error;
  logic              spill_error_read;
  logic [1:0]        spill_error_resp;
  logic [23:0]       spill_error_index;
  logic [31:0]       spill_count;
  logic [31:0]       reentry_count;
  logic [20:0]       spill_fill;
  logic              reentry_key_valid;
  logic              reentry_key_ready;
  logic [RAY_W-1:0]  reentry_key_data;
  logic [HASH_W-1:0] reentry_key_hash;

  // RING CLOCK
  rbd_clock_mux u_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk_mux)
  );

  // RESETS
  rbd_reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  rbd_reset_sync u_reset_sync_ring (
    .clk         (ring_clk_mux),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  rbd_reset_sync u_reset_sync_core_ring (
    .clk         (ring_clk_mux),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_ring_n)
  );

  rbd_reset_sync u_reset_sync_ring_core (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_core_n)
  );

  // CROSSBAR
  assign xbar_in_valid = {reentry_key_valid, slice_tx_valid};
  assign xbar_in_data = {reentry_key_data, slice_tx_data};
  assign xbar_in_hash = {reentry_key_hash, slice_tx_hash};
  assign slice_tx_ready = xbar_in_ready[SLICES-1:0];
  assign reentry_key_ready = xbar_in_ready[SLICES];

  rbd_xbar u_xbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .in_valid        (xbar_in_valid),
    .in_ready        (xbar_in_ready),
    .in_data         (xbar_in_data),
    .in_hash         (xbar_in_hash),
    .out_valid       (slice_rx_valid),
    .out_ready       (slice_rx_ready),
    .out_flush       (slice_rx_flush),
    .out_bin         (slice_rx_bin),
    .out_data        (slice_rx_data),
    .spill_valid     (spill_push_valid),
    .spill_ready     (spill_push_ready),
    .spill_data      (spill_push_data),
    .spill_new       (spill_push_new),
    .spill_room      (spill_room),
    .spill_error     (spill_error),
    .reentry_granted (reentry_granted),
    .lookup_hot      (lookup_hot),
    .lookup_tag      (lookup_tag),
    .map_state       (map_state),
    .routable        (routable),
    .route_sure      (route_sure),
    .route_if_free   (route_if_free),
    .take_grant      (take_grant),
    .take_local      (take_local),
    .marker_valid    (marker_valid),
    .marker_bin      (marker_bin),
    .marker_sent     (marker_sent),
    .exchange        (exchange),
    .swap_hash_a     (swap_hash_a),
    .swap_hash_b     (swap_hash_b),
    .swap_bin_a      (swap_bin_a),
    .swap_bin_b      (swap_bin_b),
    .arrival_valid   (arrival_valid),
    .arrival_hash    (arrival_hash)
  );

  // BIN TABLE
  rbd_bin_table u_bin_table (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .lookup_hot         (lookup_hot),
    .lookup_tag         (lookup_tag),
    .routable           (routable),
    .route_sure         (route_sure),
    .route_if_free      (route_if_free),
    .take_grant         (take_grant),
    .take_local         (take_local),
    .credit_valid       (slice_credit_valid),
    .credit_bin         (slice_credit_bin),
    .marker_valid       (marker_valid),
    .marker_bin         (marker_bin),
    .marker_sent        (marker_sent),
    .ring_swap_valid    (ring_swap_valid),
    .ring_swap_a        (ring_swap_a),
    .ring_swap_b        (ring_swap_b),
    .balance_swap_valid (balance_swap_valid),
    .balance_swap_a     (balance_swap_a),
    .balance_swap_b     (balance_swap_b),
    .exchange           (exchange),
    .swap_hash_a        (swap_hash_a),
    .swap_hash_b        (swap_hash_b),
    .swap_bin_a         (swap_bin_a),
    .swap_bin_b         (swap_bin_b),
    .scan_hash          (scan_hash),
    .scan_slice         (scan_slice),
    .map_state          (map_state),
    .credit_state       (credit_state),
    .swap_count         (swap_count),
    .swap_busy          (swap_busy)
  );

  // BALANCER
  rbd_balancer u_balancer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .enable        (balance_enable),
    .threshold     (balance_threshold),
    .epoch_length  (epoch_length),
    .arrival_valid (arrival_valid),
    .arrival_hash  (arrival_hash),
    .scan_hash     (scan_hash),
    .scan_slice    (scan_slice),
    .propose_valid (balance_swap_valid),
    .propose_a     (balance_swap_a),
    .propose_b     (balance_swap_b),
    .read_hash     (arrival_index),
    .read_count    (arrival_count)
  );

  // SPILL PORT
  rbd_spill u_spill (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .port_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .spill_base      (spill_base),
    .size            (spill_size),
    .enable          (spill_enable),
    .push_valid      (spill_push_valid),
    .push_ready      (spill_push_ready),
    .push_data       (spill_push_data),
    .push_new        (spill_push_new),
    .reentry_granted (reentry_granted),
    .room            (spill_room),
    .reentry_valid   (reentry_valid),
    .reentry_data    (reentry_data),
    .reentry_pop     (reentry_pop),
    .awvalid         (spill_awvalid),
    .awready         (spill_awready),
    .awid            (spill_awid),
    .awaddr          (spill_awaddr),
    .awlen           (spill_awlen),
    .awsize          (spill_awsize),
    .awburst         (spill_awburst),
    .wvalid          (spill_wvalid),
    .wready          (spill_wready),
    .wdata           (spill_wdata),
    .wstrb           (spill_wstrb),
    .wlast           (spill_wlast),
    .bvalid          (spill_bvalid),
    .bready          (spill_bready),
    .bresp           (spill_bresp),
    .arvalid         (spill_arvalid),
    .arready         (spill_arready),
    .arid            (spill_arid),
    .araddr          (spill_araddr),
    .arlen           (spill_arlen),
    .arsize          (spill_arsize),
    .arburst         (spill_arburst),
    .rvalid          (spill_rvalid),
    .rready          (spill_rready),
    .rdata           (spill_rdata),
    .rresp           (spill_rresp),
    .error           (spill_error),
    .error_read      (spill_error_read),
    .error_resp      (spill_error_resp),
    .error_index     (spill_error_index),
    .spill_count     (spill_count),
    .reentry_count   (reentry_count),
    .fill            (spill_fill)
  );

  // RE-ENTRY KEY
  rbd_reentry_key u_reentry_key (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .box_exp    (box_exp),
    .box_base_x (box_base_x),
    .box_base_y (box_base_y),
    .box_base_z (box_base_z),
    .hash_rows  (hash_rows),
    .push_valid (reentry_valid),
    .push_data  (reentry_data),
    .pop        (reentry_pop),
    .out_valid  (reentry_key_valid),
    .out_ready  (reentry_key_ready),
    .out_data   (reentry_key_data),
    .out_hash   (reentry_key_hash)
  );

  // RING REGISTERS
  rbd_spine_regs u_regs (
    .ring_clk          (ring_clk_mux),
    .ring_rst_n        (ring_reset_n),
    .core_rst_ring_n   (core_reset_ring_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_chain_out_valid),
    .ring_out_data     (ring_chain_out_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_rst_core_n   (ring_reset_core_n),
    .scan_en           (scan_en),
    .box_exp           (box_exp),
    .box_base_x        (box_base_x),
    .box_base_y        (box_base_y),
    .box_base_z        (box_base_z),
    .hash_rows         (hash_rows),
    .balance_enable    (balance_enable),
    .balance_threshold (balance_threshold),
    .epoch_length      (epoch_length),
    .spill_base        (spill_base),
    .spill_size        (spill_size),
    .spill_enable      (spill_enable),
    .swap_valid        (ring_swap_valid),
    .swap_a            (ring_swap_a),
    .swap_b            (ring_swap_b),
    .arrival_index     (arrival_index),
    .arrival_count     (arrival_count),
    .swap_count        (swap_count),
    .swap_busy         (swap_busy),
    .spill_error       (spill_error),
    .spill_error_read  (spill_error_read),
    .spill_error_resp  (spill_error_resp),
    .spill_error_index (spill_error_index),
    .spill_count       (spill_count),
    .reentry_count     (reentry_count),
    .spill_fill        (spill_fill),
    .map_state         (map_state),
    .credit_state      (credit_state)
  );

  // RING RETURN
  always_ff @(posedge ring_clk_mux) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_chain_in_valid;
      ring_out_data  <= ring_chain_in_data;
    end
  end

  // Chains are stitched in the flow.
  assign scan_out = '0;

endmodule
