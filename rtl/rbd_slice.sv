// Slice partition: intake, hash, bin store, banks, dispatch, BIST and ring node.
module rbd_slice
  import rbd_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,

  // CLUSTER RAY LINK
  input  logic                 clu_ray_valid,
  output logic                 clu_ray_ready,
  input  logic [RAY_W-1:0]     clu_ray_data,

  // CLUSTER PACKET LINK
  output logic                 clu_pkt_valid,
  output logic                 clu_pkt_first,
  output logic                 clu_pkt_last,
  output logic [LBIN_W-1:0]    clu_pkt_bin,
  output logic [RAY_W-1:0]     clu_pkt_data,
  input  logic                 clu_pkt_credit,

  // SPINE TRANSMIT
  output logic                 xbar_tx_valid,
  input  logic                 xbar_tx_ready,
  output logic [RAY_W-1:0]     xbar_tx_data,
  output logic [HASH_W-1:0]    xbar_tx_hash,

  // SPINE RECEIVE
  input  logic                 xbar_rx_valid,
  output logic                 xbar_rx_ready,
  input  logic                 xbar_rx_flush,
  input  logic [LBIN_W-1:0]    xbar_rx_bin,
  input  logic [RAY_W-1:0]     xbar_rx_data,

  // SLOT CREDIT RETURN
  output logic                 xbar_credit_valid,
  output logic [LBIN_W-1:0]    xbar_credit_bin,

  // RING
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data,

  // TEST
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset_n;          // core logic
  logic ring_reset_n;          // ring logic
  logic ring_core_reset_n;     // core reset seen on ring_clk
  logic core_ring_reset_n;     // ring reset seen on core_clk

  // CONFIGURATION
  logic [7:0]                   box_exp;
  logic [15:0]                  box_base_x;
  logic [15:0]                  box_base_y;
  logic [15:0]                  box_base_z;
  logic [HASH_W-1:0][KEY_W-1:0] hash_rows;
  logic [7:0]                   age_limit;

  // INTAKE PIPELINE
  logic                         intake_valid;
  logic                         intake_ready;
  logic [RAY_W-1:0]             intake_ray;
  logic                         ray_accepted;
  logic                         quantize_valid;
  logic                         quantize_ready;
  logic [RAY_W-1:0]             quantize_ray;
  logic [11:0]                  quantize_cells;
  logic                         hash_valid;
  logic                         hash_ready;
  logic [RAY_W-1:0]             hash_ray;
  logic [HASH_W-1:0]            hash_value;

  // RECEIVE HEAD
  logic                         rx_valid;
  logic                         rx_ready;
  logic                         rx_flush;
  logic [LBIN_W-1:0]            rx_bin;
  logic [RAY_W-1:0]             rx_ray;
  logic                         ray_written;

  // READY QUEUE AND PACKET
  logic                         queue_valid;
  logic [LBIN_W-1:0]            queue_bin;
  logic [SLOTS-1:0]             queue_mask;
  logic                         queue_pop;
  logic                         packet_active;
  logic [LBIN_W-1:0]            packet_bin;
  logic [SLOTS-1:0]             packet_unread;
  logic [NBANK-1:0]             dispatch_banks;
  logic [NBANK-1:0]             writer_bank;
  logic                         read_fire;
  logic                         read_last;
  logic [NBANK-1:0]             read_bank;
  logic [ROW_W-1:0]             read_row;

  // BANKS
  logic [NBANK-1:0]             bank_valid;
  logic [NBANK-1:0]             bank_write;
  logic [NBANK-1:0][ROW_W-1:0]  bank_row;
  logic [RAY_W-1:0]             bank_data;
  logic [NBANK-1:0][RAY_W-1:0]  bank_read_data;
  logic [NBANK-1:0]             bank_mismatch;

  // BIST
  logic                         bist_start;
  logic                         bist_active;
  logic                         bist_op_enable;
  logic                         bist_op_write;
  logic [ROW_W-1:0]             bist_op_row;
  logic                         bist_op_checker;
  logic                         bist_op_invert;
  logic                         bist_done;
  logic                         bist_done_toggle;
  logic [NBANK-1:0]             bist_fail;
  logic [NBANK-1:0][ROW_W-1:0]  bist_fail_row;
  logic [15:0]                  bist_cycles;

  // RESET SYNCHRONIZERS
  rbd_reset_sync u_reset_sync_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  rbd_reset_sync u_reset_sync_ring (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  rbd_reset_sync u_reset_sync_core_on_ring (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (ring_core_reset_n)
  );

  rbd_reset_sync u_reset_sync_ring_on_core (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (core_ring_reset_n)
  );

  // RING REGISTERS
  rbd_slice_regs u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .ring_core_rst_n  (ring_core_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .core_ring_rst_n  (core_ring_reset_n),
    .box_exp          (box_exp),
    .box_base_x       (box_base_x),
    .box_base_y       (box_base_y),
    .box_base_z       (box_base_z),
    .hash_rows        (hash_rows),
    .age_limit        (age_limit),
    .ray_accepted     (ray_accepted),
    .ray_written      (ray_written),
    .packet_sent      (clu_pkt_valid && clu_pkt_first),
    .beat_sent        (clu_pkt_valid),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_done_toggle (bist_done_toggle),
    .bist_fail        (bist_fail),
    .bist_fail_row    (bist_fail_row),
    .bist_cycles      (bist_cycles)
  );

  // INTAKE
  rbd_intake u_intake (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bist_active   (bist_active),
    .clu_ray_valid (clu_ray_valid),
    .clu_ray_ready (clu_ray_ready),
    .clu_ray_data  (clu_ray_data),
    .out_valid     (intake_valid),
    .out_ready     (intake_ready),
    .out_ray       (intake_ray),
    .ray_accepted  (ray_accepted)
  );

  // QUANTIZE AND HASH
  rbd_quantize u_quantize (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_valid   (intake_valid),
    .in_ready   (intake_ready),
    .in_ray     (intake_ray),
    .box_exp    (box_exp),
    .box_base_x (box_base_x),
    .box_base_y (box_base_y),
    .box_base_z (box_base_z),
    .out_valid  (quantize_valid),
    .out_ready  (quantize_ready),
    .out_ray    (quantize_ray),
    .out_cells  (quantize_cells)
  );

  rbd_bin_hash u_bin_hash (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (quantize_valid),
    .in_ready  (quantize_ready),
    .in_ray    (quantize_ray),
    .in_cells  (quantize_cells),
    .hash_rows (hash_rows),
    .out_valid (hash_valid),
    .out_ready (hash_ready),
    .out_ray   (hash_ray),
    .out_hash  (hash_value)
  );

  // SPINE LINKS
  rbd_xbar_tx u_xbar_tx (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (hash_valid),
    .in_ready      (hash_ready),
    .in_ray        (hash_ray),
    .in_hash       (hash_value),
    .xbar_tx_valid (xbar_tx_valid),
    .xbar_tx_ready (xbar_tx_ready),
    .xbar_tx_data  (xbar_tx_data),
    .xbar_tx_hash  (xbar_tx_hash)
  );

  rbd_xbar_rx u_xbar_rx (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .xbar_rx_valid (xbar_rx_valid),
    .xbar_rx_ready (xbar_rx_ready),
    .xbar_rx_flush (xbar_rx_flush),
    .xbar_rx_bin   (xbar_rx_bin),
    .xbar_rx_data  (xbar_rx_data),
    .out_valid     (rx_valid),
    .out_ready     (rx_ready),
    .out_flush     (rx_flush),
    .out_bin       (rx_bin),
    .out_ray       (rx_ray)
  );

  // BIN STORE
  rbd_bin_store u_bin_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bist_active   (bist_active),
    .age_limit     (age_limit),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_flush      (rx_flush),
    .rx_bin        (rx_bin),
    .rx_data       (rx_ray),
    .queue_valid   (queue_valid),
    .queue_bin     (queue_bin),
    .queue_mask    (queue_mask),
    .queue_pop     (queue_pop),
    .packet_active (packet_active),
    .packet_bin    (packet_bin),
    .packet_unread (packet_unread),
    .dispatch_banks (dispatch_banks),
    .writer_bank    (writer_bank),
    .read_fire     (read_fire),
    .read_last     (read_last),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .bank_valid    (bank_valid),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .ray_written   (ray_written)
  );

  // BANKS
  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    rbd_bank u_bank (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .request_valid (bank_valid[b]),
      .request_write (bank_write[b]),
      .request_row   (bank_row[b]),
      .request_data  (bank_data),
      .bist_active   (bist_active),
      .bist_enable   (bist_op_enable),
      .bist_write    (bist_op_write),
      .bist_row      (bist_op_row),
      .bist_checker  (bist_op_checker),
      .bist_invert   (bist_op_invert),
      .read_data     (bank_read_data[b]),
      .bist_mismatch (bank_mismatch[b])
    );
  end

  // DISPATCH
  rbd_dispatch u_dispatch (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .bist_active       (bist_active),
    .queue_valid       (queue_valid),
    .queue_bin         (queue_bin),
    .queue_mask        (queue_mask),
    .queue_pop         (queue_pop),
    .packet_active     (packet_active),
    .packet_bin        (packet_bin),
    .packet_unread     (packet_unread),
    .dispatch_banks    (dispatch_banks),
    .writer_bank       (writer_bank),
    .read_fire         (read_fire),
    .read_last         (read_last),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .bank_read_data    (bank_read_data),
    .clu_pkt_valid     (clu_pkt_valid),
    .clu_pkt_first     (clu_pkt_first),
    .clu_pkt_last      (clu_pkt_last),
    .clu_pkt_bin       (clu_pkt_bin),
    .clu_pkt_data      (clu_pkt_data),
    .clu_pkt_credit    (clu_pkt_credit),
    .xbar_credit_valid (xbar_credit_valid),
    .xbar_credit_bin   (xbar_credit_bin)
  );

  // MEMORY BIST
  rbd_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (bist_start),
    .active        (bist_active),
    .op_enable     (bist_op_enable),
    .op_write      (bist_op_write),
    .op_row        (bist_op_row),
    .op_checker    (bist_op_checker),
    .op_invert     (bist_op_invert),
    .bank_mismatch (bank_mismatch),
    .done          (bist_done),
    .done_toggle   (bist_done_toggle),
    .fail          (bist_fail),
    .fail_row      (bist_fail_row),
    .cycles        (bist_cycles)
  );

  // SCAN
  // Chains are stitched in the flow, so the ports are tied off here.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
