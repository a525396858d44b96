// Ring registers of a slice with their core copies, snapshots and BIST results.
module rbd_slice_regs
  import rbd_pkg::*;
(
  // RING DOMAIN
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         ring_core_rst_n,     // core reset seen on ring_clk
  input  logic                         ring_in_valid,
  input  logic [7:0]                   ring_in_data,
  output logic                         ring_out_valid,
  output logic [7:0]                   ring_out_data,

  // CORE DOMAIN
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_ring_rst_n,     // ring reset seen on core_clk

  // CONFIGURATION
  output logic [7:0]                   box_exp,
  output logic [15:0]                  box_base_x,
  output logic [15:0]                  box_base_y,
  output logic [15:0]                  box_base_z,
  output logic [HASH_W-1:0][KEY_W-1:0] hash_rows,
  output logic [7:0]                   age_limit,

  // EVENTS TO COUNT
  input  logic                         ray_accepted,
  input  logic                         ray_written,
  input  logic                         packet_sent,
  input  logic                         beat_sent,

  // BIST
  output logic                         bist_start,
  input  logic                         bist_done,
  input  logic                         bist_done_toggle,
  input  logic [NBANK-1:0]             bist_fail,
  input  logic [NBANK-1:0][ROW_W-1:0]  bist_fail_row,
  input  logic [15:0]                  bist_cycles
);

  localparam logic [31:0] NODE_ID = 32'h5242_0001;
  localparam logic [7:0] AGE_LIMIT_RESET = 8'd32;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_NODE_ID      = 8'h00;
  localparam logic [7:0] ADDR_BOX_EXP      = 8'h08;
  localparam logic [7:0] ADDR_BOX_BASE_X   = 8'h09;
  localparam logic [7:0] ADDR_BOX_BASE_Y   = 8'h0A;
  localparam logic [7:0] ADDR_BOX_BASE_Z   = 8'h0B;
  localparam logic [7:0] ADDR_HASH_ROW     = 8'h0C;
  localparam logic [7:0] ADDR_APPLY        = 8'h14;
  localparam logic [7:0] ADDR_SNAPSHOT     = 8'h18;
  localparam logic [7:0] ADDR_SNAP_COUNT   = 8'h19;
  localparam logic [7:0] ADDR_AGE_LIMIT    = 8'h20;
  localparam logic [7:0] ADDR_RAYS_IN      = 8'h21;
  localparam logic [7:0] ADDR_RAYS_WRITTEN = 8'h22;
  localparam logic [7:0] ADDR_PACKETS      = 8'h23;
  localparam logic [7:0] ADDR_BEATS        = 8'h24;
  localparam logic [7:0] ADDR_BIST_START   = 8'h30;
  localparam logic [7:0] ADDR_BIST_STATUS  = 8'h31;
  localparam logic [7:0] ADDR_BIST_BANK    = 8'h32;
  localparam logic [7:0] ADDR_BIST_CYCLES  = 8'h38;

  // RING NODE PORT
  logic        reg_write;
  logic        reg_broadcast;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // RING SHADOWS
  logic [7:0]                   shadow_box_exp;
  logic [2:0][15:0]             shadow_box_base;
  logic [HASH_W-1:0][KEY_W-1:0] shadow_hash_rows;
  logic [7:0]                   shadow_age_limit;

  // COMMAND TOGGLES
  logic apply_toggle;
  logic snapshot_toggle;
  logic bist_start_toggle;
  logic bist_start_write;                            // BIST_START while BIST is idle

  // RING COPIES
  logic [15:0]                  snap_count;
  logic [3:0][31:0]             ring_counters;       // rays in, rays written, packets, beats
  logic                         ring_bist_done;
  logic                         ring_bist_running;
  logic [NBANK-1:0]             ring_bist_fail;
  logic [NBANK-1:0][ROW_W-1:0]  ring_bist_fail_row;
  logic [15:0]                  ring_bist_cycles;

  // CORE STATE
  logic [3:0]                   counted;             // events of the previous cycle
  logic [3:0][31:0]             counters;
  logic [3:0][31:0]             counters_held;
  logic                         snapshot_done_toggle;

  // EVENTS
  logic core_realign;
  logic ring_realign;
  logic apply_event;
  logic snapshot_event;
  logic snapshot_done_event;
  logic bist_done_event;

  rbd_ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .reg_write     (reg_write),
    .reg_broadcast (reg_broadcast),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // Broadcast writes are taken like addressed ones, and no register is
  // wider than 16 bits, so these node outputs are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_node_bits;
  assign unused_node_bits = reg_broadcast ^ (^reg_wdata[31:16]);
  /* verilator lint_on UNUSEDSIGNAL */

  // SHADOW WRITES
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_box_exp   <= '0;
      shadow_box_base  <= '0;
      shadow_age_limit <= AGE_LIMIT_RESET;
      for (int row = 0; row < HASH_W; row++) begin
        shadow_hash_rows[row] <= KEY_W'(1) << row;
      end
    end else if (reg_write) begin
      if (reg_addr == ADDR_BOX_EXP) begin
        shadow_box_exp <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_BOX_BASE_X) begin
        shadow_box_base[0] <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_BOX_BASE_Y) begin
        shadow_box_base[1] <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_BOX_BASE_Z) begin
        shadow_box_base[2] <= reg_wdata[15:0];
      end
      for (int row = 0; row < HASH_W; row++) begin
        if (reg_addr == ADDR_HASH_ROW + 8'(row)) begin
          shadow_hash_rows[row] <= reg_wdata[KEY_W-1:0];
        end
      end
      if (reg_addr == ADDR_AGE_LIMIT) begin
        shadow_age_limit <= reg_wdata[7:0];
      end
    end
  end

  // RING COMMANDS
  assign bist_start_write = reg_write && reg_addr == ADDR_BIST_START && !ring_bist_running;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_toggle      <= 1'b0;
      snapshot_toggle   <= 1'b0;
      bist_start_toggle <= 1'b0;
    end else if (reg_write) begin
      if (reg_addr == ADDR_APPLY) begin
        apply_toggle <= !apply_toggle;
      end
      if (reg_addr == ADDR_SNAPSHOT) begin
        snapshot_toggle <= !snapshot_toggle;
      end
      if (bist_start_write) begin
        bist_start_toggle <= !bist_start_toggle;
      end
    end
  end

  // RING TO CORE EVENTS
  assign core_realign = !core_rst_n || !core_ring_rst_n;

  rbd_event_sync u_event_apply (
    .clk         (core_clk),
    .realign     (core_realign),
    .toggle_in   (apply_toggle),
    .event_pulse (apply_event)
  );

  rbd_event_sync u_event_snapshot (
    .clk         (core_clk),
    .realign     (core_realign),
    .toggle_in   (snapshot_toggle),
    .event_pulse (snapshot_event)
  );

  rbd_event_sync u_event_bist_start (
    .clk         (core_clk),
    .realign     (core_realign),
    .toggle_in   (bist_start_toggle),
    .event_pulse (bist_start)
  );

  // CORE COPIES
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      box_exp    <= '0;
      box_base_x <= '0;
      box_base_y <= '0;
      box_base_z <= '0;
      age_limit  <= AGE_LIMIT_RESET;
      for (int row = 0; row < HASH_W; row++) begin
        hash_rows[row] <= KEY_W'(1) << row;
      end
    end else if (apply_event) begin
      box_exp    <= shadow_box_exp;
      box_base_x <= shadow_box_base[0];
      box_base_y <= shadow_box_base[1];
      box_base_z <= shadow_box_base[2];
      age_limit  <= shadow_age_limit;
      hash_rows  <= shadow_hash_rows;
    end
  end

  // COUNTERS
  // Events are registered first, because the writer's decision arrives
  // late in the cycle and a 32-bit increment does not fit behind it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counted  <= '0;
      counters <= '0;
    end else begin
      counted <= {beat_sent, packet_sent, ray_written, ray_accepted};
      for (int index = 0; index < 4; index++) begin
        counters[index] <= counters[index] + 32'(counted[index]);
      end
    end
  end

  // SNAPSHOT, CORE SIDE
  always_ff @(posedge core_clk) begin
    if (snapshot_event) begin
      counters_held <= counters;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_done_toggle <= 1'b0;
    end else if (snapshot_event) begin
      snapshot_done_toggle <= !snapshot_done_toggle;
    end
  end

  // CORE TO RING EVENTS
  assign ring_realign = !ring_rst_n || !ring_core_rst_n;

  rbd_event_sync u_event_snapshot_done (
    .clk         (ring_clk),
    .realign     (ring_realign),
    .toggle_in   (snapshot_done_toggle),
    .event_pulse (snapshot_done_event)
  );

  rbd_event_sync u_event_bist_done (
    .clk         (ring_clk),
    .realign     (ring_realign),
    .toggle_in   (bist_done_toggle),
    .event_pulse (bist_done_event)
  );

  // SNAPSHOT, RING SIDE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_count    <= '0;
      ring_counters <= '0;
    end else if (snapshot_done_event) begin
      snap_count    <= snap_count + 16'd1;
      ring_counters <= counters_held;
    end
  end

  // BIST RESULTS
  // The ring view of a running BIST ends with its results, or when the
  // core is reset under it and no result can follow.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bist_running <= 1'b0;
    end else if (bist_start_write) begin
      ring_bist_running <= 1'b1;
    end else if (bist_done_event || !ring_core_rst_n) begin
      ring_bist_running <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bist_done     <= 1'b0;
      ring_bist_fail     <= '0;
      ring_bist_fail_row <= '0;
      ring_bist_cycles   <= '0;
    end else if (bist_done_event) begin
      ring_bist_done     <= bist_done;
      ring_bist_fail     <= bist_fail;
      ring_bist_fail_row <= bist_fail_row;
      ring_bist_cycles   <= bist_cycles;
    end else if (bist_start_write) begin
      ring_bist_done <= 1'b0;
    end
  end

  // REGISTER READS
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_NODE_ID:      reg_rdata = NODE_ID;
      ADDR_BOX_EXP:      reg_rdata = 32'(shadow_box_exp);
      ADDR_BOX_BASE_X:   reg_rdata = 32'(shadow_box_base[0]);
      ADDR_BOX_BASE_Y:   reg_rdata = 32'(shadow_box_base[1]);
      ADDR_BOX_BASE_Z:   reg_rdata = 32'(shadow_box_base[2]);
      ADDR_SNAP_COUNT:   reg_rdata = 32'(snap_count);
      ADDR_AGE_LIMIT:    reg_rdata = 32'(shadow_age_limit);
      ADDR_RAYS_IN:      reg_rdata = ring_counters[0];
      ADDR_RAYS_WRITTEN: reg_rdata = ring_counters[1];
      ADDR_PACKETS:      reg_rdata = ring_counters[2];
      ADDR_BEATS:        reg_rdata = ring_counters[3];
      ADDR_BIST_STATUS:  reg_rdata = {18'd0, 6'(ring_bist_fail), 6'd0, ring_bist_running, ring_bist_done};
      ADDR_BIST_CYCLES:  reg_rdata = 32'(ring_bist_cycles);
      default:           reg_rdata = '0;
    endcase
    for (int row = 0; row < HASH_W; row++) begin
      if (reg_addr == ADDR_HASH_ROW + 8'(row)) begin
        reg_rdata = 32'(shadow_hash_rows[row]);
      end
    end
    for (int bank = 0; bank < NBANK; bank++) begin
      if (reg_addr == ADDR_BIST_BANK + 8'(bank)) begin
        reg_rdata = {18'd0, ring_bist_fail_row[bank], 7'd0, ring_bist_fail[bank]};
      end
    end
  end

endmodule
