module rbd_tb;

  import rbd_pkg::*;

  typedef rbd_bench_pkg::box_config_t config_t;

  localparam int BINS = SLICES * BINS_PER_SLICE;
  localparam int PBINS = 2 ** PBIN_W;
  localparam realtime RING_PERIOD_PS = 5000.0;
  localparam realtime RESET_PS = 8 * RING_PERIOD_PS;   // minimum reset length
  localparam int SPINE_NODE = 0;

  // RING REGISTERS
  localparam logic [7:0] REG_NODE_ID       = 8'h00;
  localparam logic [7:0] REG_BOX_EXP       = 8'h08;
  localparam logic [7:0] REG_BOX_BASE      = 8'h09;
  localparam logic [7:0] REG_HASH_ROW      = 8'h0C;
  localparam logic [7:0] REG_APPLY         = 8'h14;
  localparam logic [7:0] REG_SNAPSHOT      = 8'h18;
  localparam logic [7:0] REG_SNAP_COUNT    = 8'h19;
  localparam logic [7:0] REG_AGE_LIMIT     = 8'h20;
  localparam logic [7:0] REG_RAYS_IN       = 8'h21;
  localparam logic [7:0] REG_RAYS_WRITTEN  = 8'h22;
  localparam logic [7:0] REG_PACKETS       = 8'h23;
  localparam logic [7:0] REG_BEATS         = 8'h24;
  localparam logic [7:0] REG_BIST_START    = 8'h30;
  localparam logic [7:0] REG_BIST_STATUS   = 8'h31;
  localparam logic [7:0] REG_BIST_BANK     = 8'h32;
  localparam logic [7:0] REG_BIST_CYCLES   = 8'h38;
  localparam logic [7:0] REG_BAL_CTRL      = 8'h20;
  localparam logic [7:0] REG_EPOCH_LEN     = 8'h21;
  localparam logic [7:0] REG_SWAP_REQ      = 8'h22;
  localparam logic [7:0] REG_SWAP_STATUS   = 8'h23;
  localparam logic [7:0] REG_SPILL_BASE_LO = 8'h24;
  localparam logic [7:0] REG_SPILL_BASE_HI = 8'h25;
  localparam logic [7:0] REG_SPILL_SIZE    = 8'h26;
  localparam logic [7:0] REG_SPILL_ERROR   = 8'h27;
  localparam logic [7:0] REG_SPILL_COUNT   = 8'h28;
  localparam logic [7:0] REG_REENTRY_COUNT = 8'h29;
  localparam logic [7:0] REG_SPILL_FILL    = 8'h2A;
  localparam logic [7:0] REG_ARRIVAL_INDEX = 8'h2B;
  localparam logic [7:0] REG_ARRIVAL_COUNT = 8'h2C;
  localparam logic [7:0] REG_MAP           = 8'h40;
  localparam logic [7:0] REG_CREDITS       = 8'h80;

  localparam logic [39:0] SPILL_BASE = 40'h12_3456_7800;

  // TRAFFIC MODES
  localparam int MODE_PERMUTE_RANDOM = 0;   // four slices a cycle, bins with room
  localparam int MODE_PERMUTE_FIXED  = 1;   // four slices a cycle, bins in a fixed order
  localparam int MODE_UNIFORM        = 2;   // any bin
  localparam int MODE_WEIGHTED       = 3;   // hot hash, then slices by weight
  localparam int MODE_BIN_SET        = 4;   // bins of a list
  localparam int MODE_HASH_SET       = 5;   // hashes of a list
  localparam int MODE_OWN_SLICE      = 6;   // own slice, eight rays a bin, bins in order

  // CLOCKS AND RESETS
  real     core_period_ns = 0.909;
  realtime core_period_ps = 909.0;
  logic    core_clk = 1'b0;
  logic    ring_clk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    ring_rst_n = 1'b0;

  // CLUSTER PORTS
  logic [SLICES-1:0]              ray_valid;
  logic [SLICES-1:0]              ray_ready;
  logic [SLICES-1:0][255:0]       ray_data;
  logic [SLICES-1:0]              pkt_valid;
  logic [SLICES-1:0]              pkt_first;
  logic [SLICES-1:0]              pkt_last;
  logic [SLICES-1:0][PBIN_W-1:0]  pkt_bin;
  logic [SLICES-1:0][255:0]       pkt_data;
  logic [SLICES-1:0]              pkt_credit;

  // SPILL PORT
  logic         spill_awvalid;
  logic         spill_awready;
  logic [3:0]   spill_awid;
  logic [39:0]  spill_awaddr;
  logic [7:0]   spill_awlen;
  logic [2:0]   spill_awsize;
  logic [1:0]   spill_awburst;
  logic         spill_wvalid;
  logic         spill_wready;
  logic [255:0] spill_wdata;
  logic [31:0]  spill_wstrb;
  logic         spill_wlast;
  logic         spill_bvalid;
  logic         spill_bready;
  logic [3:0]   spill_bid;
  logic [1:0]   spill_bresp;
  logic         spill_arvalid;
  logic         spill_arready;
  logic [3:0]   spill_arid;
  logic [39:0]  spill_araddr;
  logic [7:0]   spill_arlen;
  logic [2:0]   spill_arsize;
  logic [1:0]   spill_arburst;
  logic         spill_rvalid;
  logic         spill_rready;
  logic [3:0]   spill_rid;
  logic [255:0] spill_rdata;
  logic [1:0]   spill_rresp;
  logic         spill_rlast;

  // RING AND TEST PORTS
  logic                  ring_in_valid;
  logic [7:0]            ring_in_data;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  // DESIGN
  rbd_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .clu0_ray_valid  (ray_valid[0]),
    .clu0_ray_ready  (ray_ready[0]),
    .clu0_ray_data   (ray_data[0]),
    .clu0_pkt_valid  (pkt_valid[0]),
    .clu0_pkt_first  (pkt_first[0]),
    .clu0_pkt_last   (pkt_last[0]),
    .clu0_pkt_bin    (pkt_bin[0]),
    .clu0_pkt_data   (pkt_data[0]),
    .clu0_pkt_credit (pkt_credit[0]),
    .clu1_ray_valid  (ray_valid[1]),
    .clu1_ray_ready  (ray_ready[1]),
    .clu1_ray_data   (ray_data[1]),
    .clu1_pkt_valid  (pkt_valid[1]),
    .clu1_pkt_first  (pkt_first[1]),
    .clu1_pkt_last   (pkt_last[1]),
    .clu1_pkt_bin    (pkt_bin[1]),
    .clu1_pkt_data   (pkt_data[1]),
    .clu1_pkt_credit (pkt_credit[1]),
    .clu2_ray_valid  (ray_valid[2]),
    .clu2_ray_ready  (ray_ready[2]),
    .clu2_ray_data   (ray_data[2]),
    .clu2_pkt_valid  (pkt_valid[2]),
    .clu2_pkt_first  (pkt_first[2]),
    .clu2_pkt_last   (pkt_last[2]),
    .clu2_pkt_bin    (pkt_bin[2]),
    .clu2_pkt_data   (pkt_data[2]),
    .clu2_pkt_credit (pkt_credit[2]),
    .clu3_ray_valid  (ray_valid[3]),
    .clu3_ray_ready  (ray_ready[3]),
    .clu3_ray_data   (ray_data[3]),
    .clu3_pkt_valid  (pkt_valid[3]),
    .clu3_pkt_first  (pkt_first[3]),
    .clu3_pkt_last   (pkt_last[3]),
    .clu3_pkt_bin    (pkt_bin[3]),
    .clu3_pkt_data   (pkt_data[3]),
    .clu3_pkt_credit (pkt_credit[3]),
    .spill_awvalid   (spill_awvalid),
    .spill_awready   (spill_awready),
    .spill_awid      (spill_awid),
    .spill_awaddr    (spill_awaddr),
    .spill_awlen     (spill_awlen),
    .spill_awsize    (spill_awsize),
    .spill_awburst   (spill_awburst),
    .spill_wvalid    (spill_wvalid),
    .spill_wready    (spill_wready),
    .spill_wdata     (spill_wdata),
    .spill_wstrb     (spill_wstrb),
    .spill_wlast     (spill_wlast),
    .spill_bvalid    (spill_bvalid),
    .spill_bready    (spill_bready),
    .spill_bid       (spill_bid),
    .spill_bresp     (spill_bresp),
    .spill_arvalid   (spill_arvalid),
    .spill_arready   (spill_arready),
    .spill_arid      (spill_arid),
    .spill_araddr    (spill_araddr),
    .spill_arlen     (spill_arlen),
    .spill_arsize    (spill_arsize),
    .spill_arburst   (spill_arburst),
    .spill_rvalid    (spill_rvalid),
    .spill_rready    (spill_rready),
    .spill_rid       (spill_rid),
    .spill_rdata     (spill_rdata),
    .spill_rresp     (spill_rresp),
    .spill_rlast     (spill_rlast),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLUSTERS
  rbd_cluster #(.INDEX(0)) u_cluster0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .ray_valid(ray_valid[0]),
    .ray_ready(ray_ready[0]), .ray_data(ray_data[0]), .pkt_valid(pkt_valid[0]), .pkt_credit(pkt_credit[0]));
  rbd_cluster #(.INDEX(1)) u_cluster1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .ray_valid(ray_valid[1]),
    .ray_ready(ray_ready[1]), .ray_data(ray_data[1]), .pkt_valid(pkt_valid[1]), .pkt_credit(pkt_credit[1]));
  rbd_cluster #(.INDEX(2)) u_cluster2 (.core_clk(core_clk), .core_rst_n(core_rst_n), .ray_valid(ray_valid[2]),
    .ray_ready(ray_ready[2]), .ray_data(ray_data[2]), .pkt_valid(pkt_valid[2]), .pkt_credit(pkt_credit[2]));
  rbd_cluster #(.INDEX(3)) u_cluster3 (.core_clk(core_clk), .core_rst_n(core_rst_n), .ray_valid(ray_valid[3]),
    .ray_ready(ray_ready[3]), .ray_data(ray_data[3]), .pkt_valid(pkt_valid[3]), .pkt_credit(pkt_credit[3]));

  // L2 FABRIC
  rbd_l2_model u_l2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .awvalid    (spill_awvalid),
    .awready    (spill_awready),
    .awid       (spill_awid),
    .awaddr     (spill_awaddr),
    .awlen      (spill_awlen),
    .awsize     (spill_awsize),
    .awburst    (spill_awburst),
    .wvalid     (spill_wvalid),
    .wready     (spill_wready),
    .wdata      (spill_wdata),
    .wstrb      (spill_wstrb),
    .wlast      (spill_wlast),
    .bvalid     (spill_bvalid),
    .bready     (spill_bready),
    .bid        (spill_bid),
    .bresp      (spill_bresp),
    .arvalid    (spill_arvalid),
    .arready    (spill_arready),
    .arid       (spill_arid),
    .araddr     (spill_araddr),
    .arlen      (spill_arlen),
    .arsize     (spill_arsize),
    .arburst    (spill_arburst),
    .rvalid     (spill_rvalid),
    .rready     (spill_rready),
    .rid        (spill_rid),
    .rdata      (spill_rdata),
    .rresp      (spill_rresp),
    .rlast      (spill_rlast)
  );

  // RING
  rbd_ring_driver u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // CHECKER
  rbd_scoreboard u_scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .pkt_valid      (pkt_valid),
    .pkt_first      (pkt_first),
    .pkt_last       (pkt_last),
    .pkt_bin        (pkt_bin),
    .pkt_data       (pkt_data),
    .pkt_credit     (pkt_credit),
    .spill_write    (spill_wvalid && spill_wready),
    .spill_write_id (spill_wdata[255:224]),
    .spill_busy     (spill_awvalid || spill_wvalid || spill_arvalid || spill_bvalid || spill_rvalid)
  );

  // RUN STATE
  string     test_name = "workload";
  int        seed = 1;
  int        length_scale = 100;    // percent of the default phase lengths
  longint    core_cycle = 0;
  bit [31:0] next_id = 32'h0000_1000;
  config_t   shadow_config;
  int        swaps_expected = 0;
  realtime   last_map_check = 0.0;
  bit        run_finished = 1'b0;

  // TRAFFIC STATE
  bit        traffic_on = 1'b0;
  int        traffic_mode = MODE_PERMUTE_RANDOM;
  bit [3:0]  traffic_mask = 4'hF;
  int        ray_budget[SLICES];    // rays still to offer, negative for no limit
  int        permute_step[SLICES];
  int        fixed_next[SLICES];
  int        hot_hash = 0;
  int        hot_percent = 0;
  int        slice_weight[SLICES];
  int        bin_set[$];
  int        hash_set[$];
  int        keys_of_hash[MAP_ENTRIES][$];

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // GENERAL HELPERS
  function automatic realtime now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic void fail(string message);
    rbd_bench_pkg::flag_error(message);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic int slice_node(int slice);
    case (slice)
      0: return 1;
      1: return 2;
      3: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int make_bin(int slice, int local_bin);
    return (slice << LBIN_W) | local_bin;
  endfunction

  // CLUSTER ACCESS
  task automatic push_ray(input int n, input logic [255:0] ray);
    case (n)
      0: u_cluster0.push(ray);
      1: u_cluster1.push(ray);
      2: u_cluster2.push(ray);
      default: u_cluster3.push(ray);
    endcase
  endtask

  function automatic int cluster_pending(int n);
    case (n)
      0: return u_cluster0.pending();
      1: return u_cluster1.pending();
      2: return u_cluster2.pending();
      default: return u_cluster3.pending();
    endcase
  endfunction

  function automatic void hold_credits(int n, bit hold);
    case (n)
      0: u_cluster0.hold_credits = hold;
      1: u_cluster1.hold_credits = hold;
      2: u_cluster2.hold_credits = hold;
      default: u_cluster3.hold_credits = hold;
    endcase
  endfunction

  // Beats that the slice can still send before it runs out of credits
  function automatic int beats_open(int n);
    case (n)
      0: return PKT_CREDITS - u_cluster0.buffered + u_cluster0.allowance;
      1: return PKT_CREDITS - u_cluster1.buffered + u_cluster1.allowance;
      2: return PKT_CREDITS - u_cluster2.buffered + u_cluster2.allowance;
      default: return PKT_CREDITS - u_cluster3.buffered + u_cluster3.allowance;
    endcase
  endfunction

  function automatic void allow_beats(int n, int beats);
    case (n)
      0: u_cluster0.allowance += beats;
      1: u_cluster1.allowance += beats;
      2: u_cluster2.allowance += beats;
      default: u_cluster3.allowance += beats;
    endcase
  endfunction

  function automatic void consume_slowly(int random_gap);
    u_cluster0.random_gap = random_gap;
    u_cluster1.random_gap = random_gap;
    u_cluster2.random_gap = random_gap;
    u_cluster3.random_gap = random_gap;
  endfunction

  function automatic int cluster_beats(int n);
    case (n)
      0: return u_cluster0.beats_received;
      1: return u_cluster1.beats_received;
      2: return u_cluster2.beats_received;
      default: return u_cluster3.beats_received;
    endcase
  endfunction

  function automatic void enable_models(bit on);
    u_cluster0.enabled = on;
    u_cluster1.enabled = on;
    u_cluster2.enabled = on;
    u_cluster3.enabled = on;
    u_l2.enabled = on;
    u_scoreboard.enabled = on;
  endfunction

  // RAY CONSTRUCTION
  // The generator functions are kept out of line because Verilator otherwise copies them into every
  // caller, which makes the build many times longer.
  function automatic void rebuild_keys();
    config_t cfg = u_scoreboard.current_config();
    for (int h = 0; h < MAP_ENTRIES; h++)
      keys_of_hash[h].delete();
    for (int key = 0; key < 2 ** KEY_W; key++)
      keys_of_hash[u_scoreboard.key_hash(KEY_W'(key), cfg)].push_back(key);
  endfunction

  function automatic logic [31:0] scaled_float(longint value, int shift);
    longint magnitude = value < 0 ? -value : value;
    int top = 0;
    int exponent;
    if (value == 0)
      return 32'h0;
    while (magnitude >> (top + 1) != 0)
      top++;
    exponent = top + shift + 127;
    if (exponent < 1 || exponent > 254)
      return 32'h0;
    return {value < 0, 8'(exponent), 23'((magnitude << (23 - top)) & 64'h7F_FFFF)};
  endfunction

  // Origins are placed inside the chosen cells with a random fraction, directions get the octant signs.
  function automatic logic [255:0] build_ray(logic [KEY_W-1:0] key, bit [31:0] id);
    config_t cfg = u_scoreboard.current_config();
    logic [255:0] ray;
    for (int axis = 0; axis < 3; axis++) begin
      longint cell_index = longint'(signed'(cfg.base[axis])) + longint'(key[4*axis +: 4]);
      ray[32*axis +: 32] = scaled_float(cell_index * 64 + longint'($urandom_range(63)), int'(cfg.box_exp) - 6);
      ray[96 + 32*axis +: 32] = {key[12 + axis], 31'($urandom)};
    end
    ray[223:192] = $urandom;
    ray[255:224] = id;
    if (u_scoreboard.ray_key(ray, cfg) != key)
      $fatal(1, "bench cannot build a ray for key %h", key);
    return ray;
  endfunction

  function automatic bit ray_for_hash(int hash, output logic [255:0] ray);
    int key;
    if (keys_of_hash[hash].size() == 0)
      return 1'b0;
    key = keys_of_hash[hash][$urandom_range(keys_of_hash[hash].size() - 1)];
    ray = build_ray(KEY_W'(key), next_id);
    u_scoreboard.note_offer(next_id, u_scoreboard.map_now[hash], -1);
    next_id++;
    return 1'b1;
  endfunction

  function automatic bit ray_for_bin(int bin, output logic [255:0] ray);
    int hashes[$];
    for (int h = 0; h < MAP_ENTRIES; h++)
      if (u_scoreboard.map_now[h] == bin && keys_of_hash[h].size() > 0)
        hashes.push_back(h);
    if (hashes.size() == 0)
      return 1'b0;
    return ray_for_hash(hashes[$urandom_range(hashes.size() - 1)], ray);
  endfunction

  task automatic send_hash(input int n, input int hash, input int count, output bit [31:0] ids[$]);
    logic [255:0] ray;
    ids.delete();
    for (int r = 0; r < count; r++) begin
      if (!ray_for_hash(hash, ray))
        $fatal(1, "bench has no key for hash %0d", hash);
      ids.push_back(ray[255:224]);
      push_ray(n, ray);
    end
  endtask

  // TRAFFIC GENERATOR
  function automatic bit next_ray(int n, output logic [255:0] ray);
    int slice;
    int choices[$];
    int roll;
    int total;
    int bin = -1;
    int hash = -1;
    case (traffic_mode)
      MODE_PERMUTE_RANDOM: begin
        slice = (n + permute_step[n]) % SLICES;
        permute_step[n]++;
        for (int b = 0; b < BINS_PER_SLICE; b++)
          if (u_scoreboard.outstanding(make_bin(slice, b)) < SLOTS)
            choices.push_back(make_bin(slice, b));
        if (choices.size() > 0)
          bin = choices[$urandom_range(choices.size() - 1)];
      end
      MODE_PERMUTE_FIXED: begin
        slice = (n + permute_step[n]) % SLICES;
        permute_step[n]++;
        for (int tries = 0; tries < BINS_PER_SLICE && bin < 0; tries++) begin
          int next_bin = make_bin(slice, fixed_next[slice] % BINS_PER_SLICE);
          fixed_next[slice]++;
          if (u_scoreboard.outstanding(next_bin) < SLOTS)
            bin = next_bin;
        end
      end
      MODE_UNIFORM: begin
        roll = $urandom_range(BINS - 1);
        bin = make_bin(roll / BINS_PER_SLICE, roll % BINS_PER_SLICE);
      end
      MODE_WEIGHTED: begin
        if ($urandom_range(99) < hot_percent) begin
          hash = hot_hash;
        end else begin
          total = 0;
          foreach (slice_weight[s])
            total += slice_weight[s];
          roll = $urandom_range(total - 1);
          slice = 0;
          while (roll >= slice_weight[slice]) begin
            roll -= slice_weight[slice];
            slice++;
          end
          bin = make_bin(slice, $urandom_range(BINS_PER_SLICE - 1));
        end
      end
      MODE_OWN_SLICE: begin
        bin = make_bin(n, (fixed_next[n] / SLOTS) % BINS_PER_SLICE);
        fixed_next[n]++;
      end
      MODE_BIN_SET:
        bin = bin_set[$urandom_range(bin_set.size() - 1)];
      default:
        hash = hash_set[$urandom_range(hash_set.size() - 1)];
    endcase
    if (bin >= 0)
      return ray_for_bin(bin, ray);
    if (hash < 0)
      return 1'b0;
    return ray_for_hash(hash, ray);
  endfunction

  // Two rays stay queued in each cluster, so a ray is offered in every cycle.
  always @(negedge core_clk) begin
    if (traffic_on) begin
      for (int n = 0; n < SLICES; n++) begin
        logic [255:0] ray;
        if (!traffic_mask[n])
          continue;
        while (cluster_pending(n) < 2 && ray_budget[n] != 0) begin
          if (!next_ray(n, ray))
            break;
          push_ray(n, ray);
          if (ray_budget[n] > 0)
            ray_budget[n]--;
        end
      end
    end
  end

  function automatic void start_traffic(int mode, int rays_per_cluster);
    traffic_mode = mode;
    for (int n = 0; n < SLICES; n++)
      ray_budget[n] = traffic_mask[n] ? rays_per_cluster : 0;
    traffic_on = 1'b1;
  endfunction

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (cluster_pending(0) + cluster_pending(1) + cluster_pending(2) + cluster_pending(3) != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_budget();
    while (traffic_on && (ray_budget[0] + ray_budget[1] + ray_budget[2] + ray_budget[3] != 0
           || cluster_pending(0) + cluster_pending(1) + cluster_pending(2) + cluster_pending(3) != 0))
      @(posedge core_clk);
    traffic_on = 1'b0;
  endtask

  // RING ACCESS
  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] data);
    u_ring.read(node, address, data);
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    u_ring.write(node, address, data);
  endtask

  task automatic expect_register(input int node, input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(node, address, data);
    if (data !== expected)
      fail($sformatf("node %0d register %h (%s) reads %h, expected %h", node, address, what, data, expected));
  endtask

  task automatic write_shadows(input config_t cfg);
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    addresses.push_back(REG_BOX_EXP);
    values.push_back(32'(signed'(cfg.box_exp)) & 32'hFF);
    for (int axis = 0; axis < 3; axis++) begin
      addresses.push_back(REG_BOX_BASE + 8'(axis));
      values.push_back(32'(cfg.base[axis]));
    end
    for (int i = 0; i < rbd_bench_pkg::HASH_ROWS; i++) begin
      addresses.push_back(REG_HASH_ROW + 8'(i));
      values.push_back(32'(cfg.rows[i]));
    end
    u_ring.write_block(RING_BCAST, 0, addresses, values);
    shadow_config = cfg;
  endtask

  // The core copies change somewhere between the frame leaving and two ring cycles after it returns,
  // so rays that meet that window may be binned with either configuration.
  task automatic apply_shadows();
    u_scoreboard.quiet = 1'b0;
    u_scoreboard.apply_config(shadow_config, now_ps(), 1.0e30);
    u_ring.broadcast(REG_APPLY, 32'h0);
    ring_cycles(2);
    core_cycles(4);
    u_scoreboard.apply_end[u_scoreboard.apply_end.size() - 1] = now_ps();
    rebuild_keys();
    u_scoreboard.quiet = 1'b1;
  endtask

  task automatic set_age_limit(input int limit);
    for (int n = 0; n < SLICES; n++)
      ring_write(slice_node(n), REG_AGE_LIMIT, 32'(limit));
  endtask

  task automatic set_spill(input int size_log2);
    ring_write(SPINE_NODE, REG_SPILL_BASE_LO, SPILL_BASE[31:0]);
    ring_write(SPINE_NODE, REG_SPILL_BASE_HI, 32'(SPILL_BASE[39:32]));
    ring_write(SPINE_NODE, REG_SPILL_SIZE, 32'(size_log2));
    u_l2.window_base = SPILL_BASE;
    u_l2.window_entries = size_log2 == 0 ? 0 : (longint'(1) << size_log2);
  endtask

  task automatic snapshot(input int node, output realtime requested, output realtime completed);
    logic [31:0] count_before;
    logic [31:0] count_after;
    ring_read(node, REG_SNAP_COUNT, count_before);
    requested = now_ps();
    ring_write(node, REG_SNAPSHOT, 32'h0);
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(node, REG_SNAP_COUNT, count_after);
      if (count_after[15:0] != count_before[15:0])
        break;
    end
    completed = now_ps();
    if (count_after[15:0] != count_before[15:0] + 16'd1)
      fail($sformatf("node %0d snapshot count went from %0d to %0d", node, count_before[15:0], count_after[15:0]));
  endtask

  // The map copies of the last snapshot
  task automatic read_map_copies(output int map[MAP_ENTRIES]);
    logic [31:0] words[$];
    u_ring.read_block(SPINE_NODE, REG_MAP, MAP_ENTRIES / 4, words);
    for (int h = 0; h < MAP_ENTRIES; h++) begin
      logic [7:0] entry = words[h / 4][8 * (h % 4) +: 8];
      map[h] = make_bin(int'(entry[7:6]), int'(entry[5:0]));
    end
  endtask

  task automatic read_live_map(output int map[MAP_ENTRIES], output logic [31:0] swap_status);
    realtime requested;
    realtime completed;
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
    read_map_copies(map);
  endtask

  // Wait until the requested swaps are done, then hold the live map against the scoreboard.
  task automatic check_live_map(input int limit_polls);
    int map[MAP_ENTRIES];
    logic [31:0] swap_status;
    for (int poll = 0; poll < limit_polls; poll++) begin
      read_live_map(map, swap_status);
      if (!swap_status[16] && int'(swap_status[15:0]) >= swaps_expected)
        break;
    end
    if (swap_status[16] || int'(swap_status[15:0]) < swaps_expected) begin
      fail($sformatf("swap status %h, expected %0d completed swaps and none in progress", swap_status, swaps_expected));
      return;
    end
    if (u_scoreboard.map_observed(map, last_map_check) != 0)
      $display("[%0t] live map shows a balancer swap", $realtime);
    swaps_expected = int'(swap_status[15:0]);
    last_map_check = now_ps();
  endtask

  task automatic request_swap(input int hash_a, input int hash_b);
    u_scoreboard.quiet = 1'b0;
    u_scoreboard.swap_requested(hash_a, hash_b);
    ring_write(SPINE_NODE, REG_SWAP_REQ, 32'(hash_a) | (32'(hash_b) << 8));
    swaps_expected++;
  endtask

  // RESETS
  task automatic core_reset_pulse(input realtime length_ps);
    $display("[%0t] core reset for %0.0f ps", $realtime, length_ps);
    core_rst_n = 1'b0;
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input realtime length_ps);
    $display("[%0t] ring reset for %0.0f ps", $realtime, length_ps);
    ring_rst_n = 1'b0;
    #(length_ps * 1ps);
    ring_rst_n = 1'b1;
  endtask

  // A core reset returns every core copy to its reset value while the ring shadows stay.
  task automatic after_core_reset();
    u_l2.window_entries = 0;
    u_scoreboard.quiet = 1'b1;
    swaps_expected = 0;
    last_map_check = now_ps();
    rebuild_keys();
  endtask

  // DRAIN AND FINISH
  task automatic wait_delivered(input int idle_limit);
    longint last_total = u_scoreboard.delivered_total;
    int idle = 0;
    while (u_scoreboard.missing_count() != 0 && idle < idle_limit) begin
      @(posedge core_clk);
      if (u_scoreboard.delivered_total != last_total) begin
        last_total = u_scoreboard.delivered_total;
        idle = 0;
      end else begin
        idle++;
      end
    end
  endtask

  task automatic drain();
    stop_traffic();
    hold_credits(0, 1'b0);
    hold_credits(1, 1'b0);
    hold_credits(2, 1'b0);
    hold_credits(3, 1'b0);
    consume_slowly(0);
    set_age_limit(1);
    apply_shadows();
    wait_delivered(3000);
    u_scoreboard.report_missing(12);
  endtask

  // Rays whose only copy sits in spill entries that a spill error left unread are lost on purpose.
  task automatic drain_with_spill_losses();
    stop_traffic();
    for (int n = 0; n < SLICES; n++)
      hold_credits(n, 1'b0);
    set_age_limit(1);
    apply_shadows();
    wait_delivered(1500);
    foreach (u_scoreboard.in_flight[id])
      if (u_l2.unread_copy(id))
        u_scoreboard.allow_loss(id);
    foreach (u_l2.failed_ray_ids[i])
      if (!u_scoreboard.loss_allowed.exists(u_l2.failed_ray_ids[i]))
        fail($sformatf("ray %h of the failed spill entry is not among the missing rays", u_l2.failed_ray_ids[i]));
    wait_delivered(1500);
    u_scoreboard.report_missing(12);
    u_scoreboard.check_losses_undelivered();
    $display("[%0t] %0d rays lost by the spill error", $realtime, u_scoreboard.loss_allowed.num());
  endtask

  task automatic end_run();
    run_finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    if (rbd_bench_pkg::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", rbd_bench_pkg::error_count, test_name);
    end
    $finish;
  endtask

  task automatic finish_run();
    drain();
    u_scoreboard.close_balancer();
    u_scoreboard.print_latency();
    if (rbd_bench_pkg::unplaced_accesses != 0)
      fail($sformatf("%0d SRAM accesses came from a macro whose slice and bank are unknown", rbd_bench_pkg::unplaced_accesses));
    end_run();
  endtask

  // WATCHDOG AND EARLY STOP
  initial begin
    realtime limit_us = 150.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog expired after %0.0f us in test %s", limit_us, test_name));
    end_run();
  end

  // A ray that waits this long on its link means the design has stopped.
  int stalled_cycles[SLICES];

  always @(posedge core_clk) begin
    for (int n = 0; n < SLICES; n++) begin
      if (!u_scoreboard.enabled || !core_rst_n || !ray_valid[n] || ray_ready[n])
        stalled_cycles[n] = 0;
      else if (++stalled_cycles[n] == 3000)
        fail($sformatf("cluster %0d: ray %h has waited 3000 cycles on the ray link", n, ray_data[n][255:224]));
    end
  end

  // PACKETS BY BIN
  int packets_of_bin[PBINS];
  int beats_of_bin[PBINS];       // beats of the bin's last packet
  int packet_beats_now[SLICES];

  always @(posedge core_clk) begin
    if (core_rst_n && u_scoreboard.enabled) begin
      for (int n = 0; n < SLICES; n++)
        if (pkt_valid[n]) begin
          if (pkt_first[n])
            packet_beats_now[n] = 0;
          packet_beats_now[n]++;
          if (pkt_last[n]) begin
            packets_of_bin[pkt_bin[n]]++;
            beats_of_bin[pkt_bin[n]] = packet_beats_now[n];
          end
        end
    end
  end

  // The run stops shortly after the first error unless +keep_going is given for debugging.
  always @(posedge core_clk) begin
    if (rbd_bench_pkg::error_count != 0 && !run_finished && !$test$plusargs("keep_going")) begin
      repeat (40) @(posedge core_clk);
      end_run();
    end
  end

  // BRING-UP
  // Both resets start at their minimum length from whatever state the simulator gives.
  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_PS * 1ps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);
    enable_models(1'b1);
    u_ring.enabled = 1'b1;
    u_scoreboard.quiet = 1'b1;
    rebuild_keys();
    shadow_config = u_scoreboard.reset_config();
  endtask

  // Isolated rays time the intake path, and eight spaced rays to one bin time the packet path.
  task automatic latency_probe();
    logic [255:0] ray;
    for (int n = 0; n < SLICES; n++) begin
      void'(ray_for_bin(make_bin((n + 1) % SLICES, n), ray));
      push_ray(n, ray);
      core_cycles(24);
    end
    for (int i = 0; i < SLOTS; i++) begin
      void'(ray_for_bin(make_bin(1, BINS_PER_SLICE - 1), ray));
      push_ray(0, ray);
      core_cycles(24);
    end
    core_cycles(40);
  endtask

  function automatic real rate(longint delivered, longint cycles);
    return real'(delivered) / real'(cycles);
  endfunction

  task automatic measure(input int cycles, output real result);
    longint start_total = u_scoreboard.delivered_total;
    core_cycles(cycles);
    result = rate(u_scoreboard.delivered_total - start_total, cycles);
  endtask

  function automatic int scaled(int cycles);
    return cycles * length_scale / 100;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    real random_rate;
    real fixed_rate;
    realtime start_ns;
    latency_probe();
    start_traffic(MODE_PERMUTE_RANDOM, -1);
    core_cycles(scaled(400));
    start_ns = now_ps() / 1000.0;
    measure(scaled(2000), random_rate);
    traffic_mode = MODE_PERMUTE_FIXED;
    core_cycles(scaled(300));
    measure(scaled(2000), fixed_rate);
    $display("workload %0.3f rays per cycle with random bins, %0.3f with a fixed bin order", random_rate, fixed_rate);
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", now_ps() / 1000.0);
    $display("FIGURE rays_per_cycle %0.3f", random_rate < fixed_rate ? random_rate : fixed_rate);
  endtask

  // RANDOM BINS WITH SPILL
  task automatic test_random();
    real random_rate;
    config_t unapplied = rotated_config(6);
    longint returns_before;
    latency_probe();
    set_spill(4);
    apply_shadows();
    u_l2.write_latency = 6;
    u_l2.read_latency = 10;
    u_l2.ready_percent = 80;
    start_traffic(MODE_UNIFORM, -1);
    core_cycles(scaled(200));
    measure(scaled(1000), random_rate);
    $display("FIGURE random_rays_per_cycle %0.3f", random_rate);

    // Slow clusters stall every link
    consume_slowly(3);
    core_cycles(scaled(600));
    consume_slowly(0);

    // Shadows written without APPLY change no binning, in the slices or at re-entry
    // Every ray is delivered before the next apply, so each is held to the applied box and matrix. The
    // applied matrix folds in every cell bit, so that a base of any axis taken early moves the bin.
    set_age_limit(1);
    write_shadows(rotated_config(7));
    apply_shadows();
    returns_before = u_l2.returns_total;
    unapplied.box_exp = 8'sd1;
    unapplied.base[0] = 16'd3;
    unapplied.base[1] = 16'hFFFE;
    unapplied.base[2] = 16'd5;
    write_shadows(unapplied);
    core_cycles(scaled(300));
    stop_traffic();
    wait_delivered(2000);
    u_scoreboard.report_missing(12);
    if (length_scale >= 100 && u_l2.returns_total == returns_before)
      fail("no ray re-entered while the shadows differed from the applied box");
    write_shadows(u_scoreboard.current_config());
    if (length_scale >= 100 && u_l2.writes_total == 0)
      fail("no ray was spilled in the random-bin run");
  endtask

  // SPILL, RE-ENTRY AND ERROR RESPONSES
  task automatic spill_burst();
    hold_credits(1, 1'b1);
    start_traffic(MODE_BIN_SET, 24);
    wait_budget();
    core_cycles(300);
  endtask

  task automatic wait_spill_error();
    for (int i = 0; i < 4000 && !u_l2.error_seen; i++)
      @(posedge core_clk);
    if (!u_l2.error_seen)
      fail("the injected error response was never given");
  endtask

  task automatic check_spill_error(input bit channel, input logic [1:0] resp);
    realtime requested;
    realtime completed;
    logic [31:0] error_word;
    logic [31:0] reentered_before;
    logic [31:0] reentered_after;
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SPILL_ERROR, error_word);
    ring_read(SPINE_NODE, REG_REENTRY_COUNT, reentered_before);
    if (error_word[3:0] != {resp, channel, 1'b1} || error_word[31:8] != 24'(u_l2.error_entry))
      fail($sformatf("SPILL_ERROR reads %h, expected entry %0d resp %0d channel %0d", error_word, u_l2.error_entry, resp, channel));
    core_cycles(300);
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_REENTRY_COUNT, reentered_after);
    if (reentered_after != reentered_before)
      fail($sformatf("re-entry went on after the spill error, count %0d then %0d", reentered_before, reentered_after));
  endtask

  task automatic test_spill_errors();
    realtime requested;
    realtime completed;
    latency_probe();
    set_spill(6);
    apply_shadows();
    u_l2.write_latency = 40;
    u_l2.read_latency = 60;
    bin_set.delete();
    for (int b = 0; b < 4; b++)
      bin_set.push_back(make_bin(1, b));

    // Normal spill and re-entry with a slow fabric
    spill_burst();
    if (u_l2.writes_since_reset < 32)
      fail($sformatf("only %0d rays were spilled", u_l2.writes_since_reset));
    hold_credits(1, 1'b0);
    wait_delivered(3000);
    core_cycles(100);
    snapshot(SPINE_NODE, requested, completed);
    expect_register(SPINE_NODE, REG_SPILL_COUNT, 32'(u_l2.writes_since_reset), "SPILL_COUNT");
    expect_register(SPINE_NODE, REG_REENTRY_COUNT, 32'(u_l2.returns_since_reset), "REENTRY_COUNT");
    expect_register(SPINE_NODE, REG_SPILL_FILL, 32'h0, "SPILL_FILL");
    expect_register(SPINE_NODE, REG_SPILL_ERROR, 32'h0, "SPILL_ERROR");

    // SLVERR on a write
    u_l2.fail_write = u_l2.writes_since_reset + 10;
    spill_burst();
    wait_spill_error();
    check_spill_error(1'b0, 2'b10);
    drain_with_spill_losses();

    // Core reset clears the sticky error
    core_reset_pulse(RESET_PS);
    after_core_reset();
    core_cycles(10);
    snapshot(SPINE_NODE, requested, completed);
    expect_register(SPINE_NODE, REG_SPILL_ERROR, 32'h0, "SPILL_ERROR after core reset");
    set_spill(6);
    apply_shadows();

    // DECERR on a read
    u_l2.fail_write = -1;
    u_l2.fail_read = u_l2.reads_since_reset + 3;
    spill_burst();
    wait_spill_error();
    check_spill_error(1'b1, 2'b11);
    drain_with_spill_losses();
  endtask

  // SPILL AFTER A SPILL ERROR
  // The cluster of slice 1 takes no beat after its first 16, so of 32 rays for one of its bins two
  // packets leave, eight fill the bin and the rest go to the spill output, where write number
  // failing_write gets SLVERR.
  task automatic overfill_until_error(input int hash, input longint failing_write);
    bit [31:0] ids[$];
    hold_credits(1, 1'b1);
    u_l2.fail_write = u_l2.writes_since_reset + failing_write;
    send_hash(2, hash, 2 * PKT_CREDITS, ids);
    wait_spill_error();
  endtask

  task automatic test_spill_after_error();
    int hash = hash_in_bin(make_bin(1, 6));
    longint writes_before;
    bit [31:0] late_ids[$];
    int returned;
    latency_probe();
    set_spill(4);
    set_age_limit(0);
    apply_shadows();

    // First spill write fails
    overfill_until_error(hash, 0);
    check_spill_error(1'b0, 2'b10);

    // Rays for the full bin now wait for credits
    writes_before = u_l2.writes_total;
    send_hash(2, hash, 6, late_ids);
    core_cycles(200);
    if (u_l2.writes_total != writes_before)
      fail($sformatf("%0d rays were written to the spill buffer after SPILL_ERROR recorded the error",
                     u_l2.writes_total - writes_before));
    foreach (late_ids[i])
      if (u_scoreboard.spilled.exists(late_ids[i]))
        fail($sformatf("ray %h for a full bin was spilled after the spill error", late_ids[i]));
    hold_credits(1, 1'b0);
    drain_with_spill_losses();
    if (!all_delivered(late_ids))
      fail("rays offered after the spill error were not all delivered once their bin had room");

    // Re-entry reads in flight at the error
    // Reads are slow and the fourth write fails, so the rays of the first writes re-enter after the
    // error and find their bin still full.
    core_reset_pulse(RESET_PS);
    after_core_reset();
    set_spill(4);
    set_age_limit(0);
    apply_shadows();
    u_l2.read_latency = 60;
    overfill_until_error(hash, 3);
    if (u_l2.returns_since_reset != 0)
      fail("a re-entry read returned before the spill error");
    core_cycles(150);
    returned = 0;
    foreach (u_l2.spill_returns[id]) begin
      returned++;
      if (u_l2.spill_writes[id] > u_l2.spill_returns[id])
        fail($sformatf("ray %h re-entered after the spill error and was written to the spill buffer again", id));
    end
    if (returned == 0)
      fail("no re-entry read returned after the spill error");
    $display("[%0t] %0d rays read back after the spill error found their bin full", $realtime, returned);
    hold_credits(1, 1'b0);
    drain_with_spill_losses();
    foreach (u_l2.spill_returns[id])
      if (!u_scoreboard.delivered.exists(id))
        fail($sformatf("ray %h, read back after the spill error, was not delivered", id));
  endtask

  // SWAPS
  function automatic int hash_in_bin(int bin);
    for (int h = 0; h < MAP_ENTRIES; h++)
      if (u_scoreboard.map_now[h] == bin)
        return h;
    return 0;
  endfunction

  // Lets a slice whose cluster withholds credits send every ray that it holds, and no more, so that it
  // is out of beat credits again afterwards.
  task automatic release_stored(input int slice);
    int open_beats = beats_open(slice);
    int stored = u_scoreboard.stored_in(slice);
    if (stored > open_beats)
      allow_beats(slice, stored - open_beats);
  endtask

  function automatic bit all_delivered(bit [31:0] ids[$]);
    foreach (ids[i])
      if (!u_scoreboard.delivered.exists(ids[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  // A scan under way at the apply may already have passed hashes that were counted, so with no rays
  // in flight the wait covers the rest of that scan, one epoch and one whole scan.
  task automatic clear_arrival_counts();
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd1024);
    apply_shadows();
    core_cycles(1024 + 2 * MAP_ENTRIES + 16);
  endtask

  function automatic int spilled_probes();
    int count = 0;
    foreach (u_scoreboard.must_spill[id])
      if (u_scoreboard.spilled.exists(id))
        count++;
    return count;
  endfunction

  // A swap of bins on two slices, with the age timers off, flushes each bin as one packet of exactly
  // the rays it held at the close. After the exchange a lone ray in either bin stays until it ages.
  task automatic swap_flush_markers();
    int flushed[2];
    int hashes[2];
    int held[2] = '{3, 5};
    int packets_before[2];
    bit [31:0] ids[$];
    logic [255:0] ray;
    flushed[0] = make_bin(1, BINS_PER_SLICE - 3);
    flushed[1] = make_bin(2, 7);
    set_age_limit(0);
    apply_shadows();
    foreach (flushed[k]) begin
      hashes[k] = hash_in_bin(flushed[k]);
      packets_before[k] = packets_of_bin[flushed[k]];
      for (int r = 0; r < held[k]; r++) begin
        void'(ray_for_hash(hashes[k], ray));
        ids.push_back(ray[255:224]);
        push_ray(3 * k, ray);
      end
    end
    core_cycles(60);
    foreach (flushed[k])
      if (packets_of_bin[flushed[k]] != packets_before[k])
        fail($sformatf("bin %0d.%0d sent a packet of %0d rays with AGE_LIMIT 0 before its swap", flushed[k] >> LBIN_W,
                       flushed[k] % BINS_PER_SLICE, beats_of_bin[flushed[k]]));

    request_swap(hashes[0], hashes[1]);
    check_live_map(10);
    u_scoreboard.quiet = 1'b1;
    core_cycles(20);
    foreach (flushed[k])
      if (packets_of_bin[flushed[k]] != packets_before[k] + 1 || beats_of_bin[flushed[k]] != held[k])
        fail($sformatf("swap flushed bin %0d.%0d as %0d packets, the last of %0d beats, expected one packet of the %0d rays it held",
                       flushed[k] >> LBIN_W, flushed[k] % BINS_PER_SLICE, packets_of_bin[flushed[k]] - packets_before[k],
                       beats_of_bin[flushed[k]], held[k]));
    if (!all_delivered(ids))
      fail("rays held in the bins of a swap were not delivered by its flush markers");

    // The exchanged hashes now fill the other bin
    foreach (flushed[k]) begin
      packets_before[k] = packets_of_bin[flushed[k]];
      void'(ray_for_hash(hashes[1 - k], ray));
      push_ray(1 + k, ray);
    end
    core_cycles(300);
    foreach (flushed[k])
      if (packets_of_bin[flushed[k]] != packets_before[k])
        fail($sformatf("bin %0d.%0d sent a lone ray after its swap with AGE_LIMIT 0", flushed[k] >> LBIN_W, flushed[k] % BINS_PER_SLICE));
    set_age_limit(1);
    apply_shadows();
    wait_delivered(1000);
  endtask

  // Every physical bin in turn is closed by a swap that cannot finish, because a ray waits in one of its
  // two bins while every cluster withholds its beat credits. Rays of both hashes offered once the swap
  // shows in progress must spill, never enter a bin before the exchange, and then reach the new bins.
  task automatic swap_close_sweep();
    realtime requested;
    realtime completed;
    logic [31:0] swap_status;
    logic [255:0] ray;
    int first_bins[$];
    int second_bins[$];
    set_spill(6);
    set_age_limit(1);
    apply_shadows();

    // Spend the beat credits of every slice on two full packets
    for (int n = 0; n < SLICES; n++) begin
      hold_credits(n, 1'b1);
      for (int r = 0; r < 2 * SLOTS; r++) begin
        void'(ray_for_bin(make_bin(n, BINS_PER_SLICE - 1), ray));
        push_ray(n, ray);
      end
    end
    for (int i = 0; i < 3000 && !(beats_open(0) == 0 && beats_open(1) == 0 && beats_open(2) == 0 && beats_open(3) == 0); i++)
      core_cycles(1);
    for (int n = 0; n < SLICES; n++)
      if (beats_open(n) != 0)
        fail($sformatf("slice %0d kept %0d beat credits after two packets with credits withheld", n, beats_open(n)));

    // Bins of slices 0 and 1, and 2 and 3, are paired in even rows, 0 and 3, and 1 and 2, in odd rows
    for (int b = 0; b < BINS_PER_SLICE; b++) begin
      first_bins.push_back(make_bin(0, b));
      second_bins.push_back(make_bin(b % 2 == 0 ? 1 : 3, b));
      first_bins.push_back(make_bin(2, b));
      second_bins.push_back(make_bin(b % 2 == 0 ? 3 : 1, b));
    end

    foreach (first_bins[p]) begin
      int bin_a = first_bins[p];
      int bin_b = second_bins[p];
      int hash_a = hash_in_bin(bin_a);
      int hash_b = hash_in_bin(bin_b);
      bit [31:0] held_id;
      bit [31:0] ids[$];

      // One ray waits in bin A, so the swap cannot drain
      void'(ray_for_hash(hash_a, ray));
      held_id = ray[255:224];
      ids.push_back(held_id);
      push_ray(p % SLICES, ray);
      for (int i = 0; i < 100 && !(u_scoreboard.in_flight.exists(held_id) && u_scoreboard.in_flight[held_id].t_write != 0.0); i++)
        core_cycles(1);

      request_swap(hash_a, hash_b);
      snapshot(SPINE_NODE, requested, completed);
      ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
      if (!swap_status[16] || int'(swap_status[15:0]) != swaps_expected - 1) begin
        fail($sformatf("swap of bins %0d.%0d and %0d.%0d with a ray held in the first shows status %h, expected %0d completed and one in progress",
                       bin_a >> LBIN_W, bin_a % BINS_PER_SLICE, bin_b >> LBIN_W, bin_b % BINS_PER_SLICE, swap_status, swaps_expected - 1));
        break;
      end
      u_scoreboard.swap_seen_closed(hash_a, hash_b);

      // Two rays of each hash from other clusters
      for (int r = 0; r < 4; r++) begin
        void'(ray_for_hash(r % 2 == 0 ? hash_a : hash_b, ray));
        u_scoreboard.expect_spill(ray[255:224]);
        ids.push_back(ray[255:224]);
        push_ray((p + 1 + r) % SLICES, ray);
      end
      core_cycles(60);

      // Both owners send what they hold, the swap exchanges, and the spilled rays re-enter into the new bins
      for (int i = 0; i < 300 && !(all_delivered(ids) && u_scoreboard.stored_in(bin_a >> LBIN_W) == 0
                                   && u_scoreboard.stored_in(bin_b >> LBIN_W) == 0); i++) begin
        release_stored(bin_a >> LBIN_W);
        release_stored(bin_b >> LBIN_W);
        core_cycles(8);
      end
      if (!all_delivered(ids)) begin
        fail($sformatf("rays of the swap of bins %0d.%0d and %0d.%0d were not delivered after their owners sent their bins",
                       bin_a >> LBIN_W, bin_a % BINS_PER_SLICE, bin_b >> LBIN_W, bin_b % BINS_PER_SLICE));
        break;
      end
    end

    for (int n = 0; n < SLICES; n++)
      hold_credits(n, 1'b0);
    check_live_map(10);
    u_scoreboard.quiet = 1'b1;
    wait_delivered(3000);
    $display("[%0t] swap sweep: %0d swaps, %0d rays offered while both bins were closed, %0d of them spilled", $realtime,
             first_bins.size(), u_scoreboard.must_spill.num(), spilled_probes());
  endtask

  task automatic test_swap();
    realtime requested;
    realtime completed;
    logic [31:0] swap_status;
    int map_before[MAP_ENTRIES];
    int map_after[MAP_ENTRIES];
    int changed[$];
    int hash_a;
    int hash_b;
    int cold_hash;
    int swaps_before;
    int slice_hashes[SLICES][$];
    int plan_slice[7] = '{1, 1, 1, 2, 2, 0, 3};
    int plan_rank[7] = '{0, 1, 2, 0, 1, 0, 0};
    int plan_rays[7] = '{4, 5, 3, 2, 4, 2, 1};
    logic [255:0] ray;
    latency_probe();
    set_spill(6);
    apply_shadows();

    // Ring swap while the owner of one bin withholds credits
    hash_a = hash_in_bin(make_bin(2, 5));
    hash_b = hash_in_bin(make_bin(0, 7));
    hot_hash = hash_a;
    hot_percent = 50;
    slice_weight = '{1, 1, 0, 1};
    hold_credits(2, 1'b1);
    start_traffic(MODE_WEIGHTED, -1);
    core_cycles(200);
    request_swap(hash_a, hash_b);
    core_cycles(100);
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
    if (!swap_status[16])
      fail($sformatf("swap finished while bin %0d could not drain, status %h", hash_a, swap_status));
    hold_credits(2, 1'b0);
    core_cycles(300);
    check_live_map(10);
    core_cycles(300);
    stop_traffic();
    wait_delivered(3000);

    // Balancer swap under skewed load
    // The skewed traffic fills one long epoch that starts with cleared counters. A short EPOCH_LEN
    // ends it at the apply, and a long one is applied again at once, so that no second epoch ends
    // while the traffic goes on. Every hash of slice 3 counts 0, so the swap must take the hot hash
    // and the lowest hash of slice 3.
    clear_arrival_counts();
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF);
    ring_write(SPINE_NODE, REG_BAL_CTRL, (32'd64 << 16) | 32'd1);
    apply_shadows();
    u_scoreboard.open_balancer();
    u_scoreboard.quiet = 1'b0;
    map_before = u_scoreboard.map_now;
    hot_hash = hash_in_bin(make_bin(0, 3));
    cold_hash = -1;
    for (int h = MAP_ENTRIES - 1; h >= 0; h--)
      if (map_before[h] >> LBIN_W == 3)
        cold_hash = h;
    hot_percent = 40;
    slice_weight = '{6, 2, 2, 0};
    start_traffic(MODE_WEIGHTED, -1);
    core_cycles(1500);
    swaps_before = swaps_expected;
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd1024);
    apply_shadows();
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF);
    apply_shadows();
    u_scoreboard.quiet = 1'b0;
    for (int poll = 0; poll < 12; poll++) begin
      snapshot(SPINE_NODE, requested, completed);
      ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
      if (swap_status[15:0] != 16'(swaps_before))
        break;
    end
    if (swap_status[15:0] == 16'(swaps_before)) begin
      fail($sformatf("the balancer made no swap under skewed load, status %h", swap_status));
    end else if (swap_status[15:0] != 16'(swaps_before + 1)) begin
      fail($sformatf("swap status %h under skewed load, expected the first balancer swap after %0d swaps",
                     swap_status, swaps_before));
    end else begin
      string changed_list = "";
      read_map_copies(map_after);
      for (int h = 0; h < MAP_ENTRIES; h++)
        if (map_after[h] != map_before[h]) begin
          changed.push_back(h);
          changed_list = {changed_list, $sformatf(" %0d", h)};
        end
      if (!(changed.size() == 2 && map_after[hot_hash] == map_before[cold_hash]
            && map_after[cold_hash] == map_before[hot_hash]))
        fail($sformatf("balancer changed the map entries of hashes%s, expected hot hash %0d swapped with hash %0d, the lowest of slice 3",
                       changed_list, hot_hash, cold_hash));
    end
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'd256 << 16);
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd1024);
    apply_shadows();
    u_scoreboard.quiet = 1'b0;
    stop_traffic();
    wait_delivered(3000);
    check_live_map(10);
    if (swaps_expected != swaps_before + 1)
      fail($sformatf("the balancer made %0d swaps from one epoch of skewed load", swaps_expected - swaps_before));
    u_scoreboard.close_balancer();
    u_scoreboard.quiet = 1'b1;

    // Swap of a hot hash while a small spill buffer is full of both hashes
    set_spill(2);
    apply_shadows();
    hash_a = hash_in_bin(make_bin(0, 9));
    hash_b = hash_in_bin(make_bin(1, 4));
    hash_set = '{hash_a, hash_b};
    hold_credits(0, 1'b1);
    hold_credits(1, 1'b1);
    start_traffic(MODE_HASH_SET, -1);
    core_cycles(400);
    request_swap(hash_a, hash_b);
    core_cycles(300);
    hold_credits(0, 1'b0);
    hold_credits(1, 1'b0);
    core_cycles(300);
    stop_traffic();
    check_live_map(20);
    u_scoreboard.quiet = 1'b1;
    wait_delivered(3000);

    // Rays that arrive while a swap waits on a withheld bin
    // Slice 2 spends its beat credits on another bin, so bin 2.9 keeps two rays and the swap cannot drain.
    set_spill(6);
    apply_shadows();
    hold_credits(2, 1'b1);
    traffic_mask = 4'b0001;
    bin_set = '{make_bin(2, 10)};
    start_traffic(MODE_BIN_SET, 2 * SLOTS);
    wait_budget();
    core_cycles(80);
    hash_a = hash_in_bin(make_bin(2, 9));
    hash_b = hash_in_bin(make_bin(1, 12));
    hash_set = '{hash_a};
    start_traffic(MODE_HASH_SET, 2);
    wait_budget();
    core_cycles(40);
    request_swap(hash_a, hash_b);
    for (int poll = 0; poll < 8; poll++) begin
      snapshot(SPINE_NODE, requested, completed);
      ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
      if (swap_status[16])
        break;
    end
    if (!swap_status[16])
      fail($sformatf("swap of hashes %0d and %0d never showed in progress, status %h", hash_a, hash_b, swap_status));
    u_scoreboard.swap_seen_closed(hash_a, hash_b);

    // Closed bins send these rays to spill, and they re-enter into the new bins
    start_traffic(MODE_HASH_SET, SLOTS / 2);
    wait_budget();
    hash_set = '{hash_b};
    start_traffic(MODE_HASH_SET, SLOTS / 2);
    wait_budget();
    core_cycles(200);
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, swap_status);
    if (!swap_status[16])
      fail($sformatf("swap finished while bin %0d.%0d could not drain, status %h", 2, 9, swap_status));
    hold_credits(2, 1'b0);
    check_live_map(10);
    traffic_mask = 4'b1111;
    wait_delivered(3000);
    u_scoreboard.quiet = 1'b1;

    // Balancer choice from known arrival counts
    // The counters are cleared with arrivals stopped, and a long epoch then holds the planned counts.
    // With one cluster sending and nothing spilled, every arrival is counted.
    clear_arrival_counts();
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF);
    ring_write(SPINE_NODE, REG_BAL_CTRL, (32'd8 << 16) | 32'd1);
    apply_shadows();
    core_cycles(200);
    for (int h = 0; h < MAP_ENTRIES; h++)
      slice_hashes[u_scoreboard.map_now[h] >> LBIN_W].push_back(h);
    foreach (plan_rays[i])
      for (int r = 0; r < plan_rays[i]; r++) begin
        if (!ray_for_hash(slice_hashes[plan_slice[i]][plan_rank[i]], ray))
          $fatal(1, "bench has no key for hash %0d", slice_hashes[plan_slice[i]][plan_rank[i]]);
        push_ray(0, ray);
      end
    while (cluster_pending(0) != 0)
      core_cycles(1);
    core_cycles(40);

    // Slice 1 is busiest with 12 rays and slice 3 idlest with 1. The hottest hash of slice 1 is its
    // second, and the coldest of slice 3 is its second, which counts 0 and is the lowest such index.
    hash_a = slice_hashes[1][1];
    hash_b = slice_hashes[3][1];
    u_scoreboard.quiet = 1'b0;
    u_scoreboard.swap_requested(hash_a, hash_b);
    swaps_expected++;
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'(MAP_ENTRIES));
    apply_shadows();
    u_scoreboard.quiet = 1'b0;
    check_live_map(10);
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'd256 << 16);
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd1024);
    apply_shadows();
    wait_delivered(3000);

    swap_flush_markers();
    swap_close_sweep();
  endtask

  // ARRIVAL SAMPLING
  task automatic read_arrival_counts(input int hashes[$], output int counts[$]);
    realtime requested;
    realtime completed;
    logic [31:0] value;
    counts.delete();
    foreach (hashes[i]) begin
      ring_write(SPINE_NODE, REG_ARRIVAL_INDEX, 32'(hashes[i]));
      snapshot(SPINE_NODE, requested, completed);
      ring_read(SPINE_NODE, REG_ARRIVAL_COUNT, value);
      counts.push_back(int'(value[11:0]));
    end
  endtask

  // Clusters 0 to senders - 1 each send 400 rays to one hash of their own slice in the same cycles, so
  // every input must get an equal share of the one sample a cycle.
  task automatic arrival_shares(input int senders);
    int hashes[$];
    int first_counts[$];
    int last_counts[$];
    bit [31:0] ids[$];
    string shares = "";
    int fair = 400 / senders;
    for (int n = 0; n < senders; n++)
      hashes.push_back(hash_in_bin(make_bin(n, 12)));
    read_arrival_counts(hashes, first_counts);
    for (int n = 0; n < senders; n++)
      send_hash(n, hashes[n], 400, ids);
    while (cluster_pending(0) + cluster_pending(1) + cluster_pending(2) + cluster_pending(3) != 0)
      @(posedge core_clk);
    wait_delivered(1000);
    read_arrival_counts(hashes, last_counts);
    foreach (hashes[n])
      shares = {shares, $sformatf(" %0d", last_counts[n] - first_counts[n])};
    $display("[%0t] arrival samples of %0d inputs:%s", $realtime, senders, shares);

    // A strict rotation splits the shared cycles to within one sample, so an eighth of the fair share
    // leaves room for a few cycles in which one input arrives alone, while a fixed rotation misses the
    // fair share by a fifth or more.
    foreach (hashes[n])
      if (last_counts[n] - first_counts[n] > fair + fair / 8 || last_counts[n] - first_counts[n] < fair - fair / 8)
        fail($sformatf("input %0d got %0d of the arrival samples of %0d inputs sending at the same rate, expected %0d",
                       n, last_counts[n] - first_counts[n], senders, fair));
  endtask

  task automatic test_arrival_share();
    realtime requested;
    realtime completed;
    logic [31:0] status_start;
    logic [31:0] status_end;
    latency_probe();
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF);
    apply_shadows();
    arrival_shares(2);
    arrival_shares(SLICES);

    // Balancer decision under equal loads
    // Every cluster sends one ray a cycle to its own slice for three epochs, so the sampled loads of
    // the slices are equal and no swap may be proposed.
    clear_arrival_counts();
    set_age_limit(2);
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'h0100_0001);
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd4096);
    apply_shadows();
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, status_start);
    u_scoreboard.open_balancer();
    start_traffic(MODE_OWN_SLICE, -1);
    core_cycles(3 * (4096 + MAP_ENTRIES + 8));
    stop_traffic();
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, status_end);
    if (status_end[16:0] != status_start[16:0])
      fail($sformatf("swap status went from %h to %h over three epochs of equal loads", status_start, status_end));
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'h0100_0000);
    apply_shadows();
    wait_delivered(2000);
    u_scoreboard.close_balancer();
  endtask

  // HOT BIN
  // All clusters aim at the last free slot of a bin whose cluster withholds credits.
  task automatic test_hot_bin();
    int hot = make_bin(2, 5);
    int other = make_bin(2, 6);
    latency_probe();
    for (int round = 0; round < 2; round++) begin
      int stored;
      if (round == 1) begin
        set_spill(5);
        apply_shadows();
      end
      hold_credits(2, 1'b1);

      // Use up the beat credits of slice 2
      traffic_mask = 4'b0001;
      bin_set = '{other};
      start_traffic(MODE_BIN_SET, 2 * SLOTS);
      wait_budget();
      core_cycles(80);

      // Seven rays leave one slot
      traffic_mask = 4'b0010;
      bin_set = '{hot};
      start_traffic(MODE_BIN_SET, SLOTS - 1);
      wait_budget();
      core_cycles(60);

      traffic_mask = 4'b1111;
      start_traffic(MODE_BIN_SET, 6);
      core_cycles(300);
      stored = 0;
      foreach (u_scoreboard.in_flight[id])
        if (u_scoreboard.in_flight[id].target == hot && u_scoreboard.in_flight[id].t_write != 0.0)
          stored++;
      if (stored > SLOTS)
        fail($sformatf("bin %0d.%0d holds %0d rays in SRAM", 2, 5, stored));
      hold_credits(2, 1'b0);
      wait_budget();
      wait_delivered(2000);
    end
    bank_share();
  endtask

  // BANK SHARING
  // Slice 1 gets all its rays from cluster 0 and keeps its beat credits at 0 between the steps, so
  // the writer fills slots in order and the dispatcher reads them in order.
  localparam int SHARE_SLICE = 1;
  localparam int SHARE_STREAM = 12;   // rays written back to back around the credit's arrival

  task automatic send_to_bin(input int bin, input int count, ref bit [31:0] ids[$]);
    logic [255:0] ray;
    for (int r = 0; r < count; r++) begin
      if (!ray_for_bin(bin, ray))
        $fatal(1, "bench has no key for bin %s", u_scoreboard.bin_name(bin));
      ids.push_back(ray[255:224]);
      push_ray(0, ray);
    end
  endtask

  function automatic bit is_written(bit [31:0] id);
    return u_scoreboard.in_flight.exists(id) && u_scoreboard.in_flight[id].t_write != 0.0;
  endfunction

  task automatic wait_written(input bit [31:0] ids[$], input string what);
    int waited = 0;
    foreach (ids[i])
      while (!is_written(ids[i])) begin
        @(posedge core_clk);
        if (++waited == 400) begin
          fail($sformatf("bank sharing: %s not written after 400 cycles", what));
          return;
        end
      end
  endtask

  task automatic wait_beats(input int count, input string what);
    int waited = 0;
    while (cluster_beats(SHARE_SLICE) < count) begin
      @(posedge core_clk);
      if (++waited == 400) begin
        fail($sformatf("bank sharing: %s did not arrive after 400 cycles", what));
        return;
      end
    end
  endtask

  // Leaves the packet of a full bin with its last slot unread and no beat credit.
  task automatic hold_last_slot(input int bin);
    bit [31:0] ids[$];
    int beats_before = cluster_beats(SHARE_SLICE);
    send_to_bin(bin, SLOTS, ids);
    wait_written(ids, "the held packet");
    core_cycles(8);
    allow_beats(SHARE_SLICE, SLOTS - 1);
    wait_beats(beats_before + SLOTS - 1, "seven beats of the held packet");
    core_cycles(16);
    if (cluster_beats(SHARE_SLICE) != beats_before + SLOTS - 1)
      fail($sformatf("bank sharing: %0d beats left with %0d credits", cluster_beats(SHARE_SLICE) - beats_before, SLOTS - 1));
  endtask

  // Returns one beat credit once the first ray of the stream is written and counts the cycles from
  // the credit on the pins to the last beat of the held packet.
  task automatic release_last_slot(input bit [31:0] stream[$], output int delay);
    longint credit_cycle = -1;
    int waited = 0;
    delay = -1;
    while (!is_written(stream[0])) begin
      @(posedge core_clk);
      if (++waited == 400) begin
        fail("bank sharing: the stream was not written after 400 cycles");
        return;
      end
    end
    allow_beats(SHARE_SLICE, 1);
    for (int cycle = 0; cycle < 100 && delay < 0; cycle++) begin
      @(posedge core_clk);
      if (pkt_credit[SHARE_SLICE] && credit_cycle < 0)
        credit_cycle = core_cycle;
      if (pkt_valid[SHARE_SLICE] && pkt_last[SHARE_SLICE] && credit_cycle >= 0)
        delay = int'(core_cycle - credit_cycle);
    end
    if (delay < 0)
      fail("bank sharing: the last beat of the held packet did not leave after its credit");
    core_cycles(4);
  endtask

  // The dispatcher is held with one unread slot, in the bank of slot 7. With the writer idle its credit
  // gives the reference delay. Bins that hold their first (7 mod NB) slots have their lowest free slot
  // in that bank and free slots elsewhere, so the writer must leave the bank to the dispatcher. Bins
  // that hold seven slots have their one free slot there, so the writer must win and the dispatcher wait.
  task automatic bank_share();
    int held = make_bin(SHARE_SLICE, 0);
    int lowest = (SLOTS - 1) % NBANK;
    int free_elsewhere[$];
    int last_free[$];
    bit [31:0] ids[$];
    bit [31:0] stream[$];
    int idle_delay;
    int delay;
    realtime first_write;
    realtime last_write;
    int write_span;
    if (BINS_PER_SLICE < 3 + 8 + SHARE_STREAM) begin
      fail($sformatf("bank sharing needs %0d bins a slice", 3 + 8 + SHARE_STREAM));
      return;
    end
    set_age_limit(1);
    apply_shadows();
    wait_delivered(1000);
    set_age_limit(0);
    apply_shadows();

    // Use up the beat credits
    hold_credits(SHARE_SLICE, 1'b1);
    for (int b = 1; b <= PKT_CREDITS / SLOTS; b++)
      send_to_bin(make_bin(SHARE_SLICE, b), SLOTS, ids);
    wait_beats(PKT_CREDITS, "the first packets");
    core_cycles(16);

    // Partly filled bins
    ids.delete();
    for (int b = 0; b < 8; b++) begin
      free_elsewhere.push_back(make_bin(SHARE_SLICE, 3 + b));
      send_to_bin(free_elsewhere[b], lowest, ids);
    end
    for (int b = 0; b < SHARE_STREAM; b++) begin
      last_free.push_back(make_bin(SHARE_SLICE, 11 + b));
      send_to_bin(last_free[b], SLOTS - 1, ids);
    end
    wait_written(ids, "the partly filled bins");

    // Reference with the writer idle
    hold_last_slot(held);
    release_last_slot('{ids[ids.size() - 1]}, idle_delay);
    $display("[%0t] bank sharing: last beat %0d cycles after its credit with the writer idle", $realtime, idle_delay);

    // The writer has a free slot outside the dispatcher's bank
    hold_last_slot(held);
    stream.delete();
    for (int pass = 0; pass < 2; pass++)
      foreach (free_elsewhere[b])
        send_to_bin(free_elsewhere[b], 1, stream);
    release_last_slot(stream, delay);
    if (delay != idle_delay)
      fail($sformatf("bank sharing: last beat %0d cycles after its credit while the writer had slots in other banks, %0d with the writer idle",
                     delay, idle_delay));

    // The writer's only free slot is in the dispatcher's bank
    hold_last_slot(held);
    stream.delete();
    foreach (last_free[b])
      send_to_bin(last_free[b], 1, stream);
    release_last_slot(stream, delay);
    wait_written(stream, "the rays into the last free slots");
    first_write = u_scoreboard.in_flight[stream[0]].t_write;
    last_write = first_write;
    foreach (stream[i]) begin
      if (u_scoreboard.in_flight[stream[i]].t_write < first_write)
        first_write = u_scoreboard.in_flight[stream[i]].t_write;
      if (u_scoreboard.in_flight[stream[i]].t_write > last_write)
        last_write = u_scoreboard.in_flight[stream[i]].t_write;
    end
    write_span = int'((last_write - first_write) / core_period_ps) + 1;
    if (write_span != SHARE_STREAM)
      fail($sformatf("bank sharing: %0d rays into last free slots took %0d cycles to write, the writer stalled",
                     SHARE_STREAM, write_span));
    if (delay <= idle_delay)
      fail($sformatf("bank sharing: last beat %0d cycles after its credit while the writer held its bank, %0d with the writer idle",
                     delay, idle_delay));
    $display("[%0t] bank sharing: last beat %0d cycles after its credit with the writer in its bank", $realtime, delay);
  endtask

  // RING REGISTERS
  task automatic check_reset_values();
    logic [31:0] words[$];
    for (int node = 0; node < 5; node++) begin
      expect_register(node, REG_NODE_ID, node == SPINE_NODE ? 32'h5242_0000 : 32'h5242_0001, "NODE_ID");
      expect_register(node, REG_BOX_EXP, 32'h0, "BOX_EXP");
      for (int axis = 0; axis < 3; axis++)
        expect_register(node, REG_BOX_BASE + 8'(axis), 32'h0, "BOX_BASE");
      for (int i = 0; i < rbd_bench_pkg::HASH_ROWS; i++)
        expect_register(node, REG_HASH_ROW + 8'(i), i < HASH_W ? 32'h1 << i : 32'h0, "HASH_ROW");
      expect_register(node, REG_SNAP_COUNT, 32'h0, "SNAP_COUNT");
      expect_register(node, 8'h15, 32'h0, "unmapped");
      expect_register(node, 8'hF0, 32'h0, "unmapped");
      if (node == SPINE_NODE) begin
        expect_register(node, REG_BAL_CTRL, 32'h0100_0000, "BAL_CTRL");
        expect_register(node, REG_EPOCH_LEN, 32'd4096, "EPOCH_LEN");
        expect_register(node, REG_SPILL_BASE_LO, 32'h0, "SPILL_BASE_LO");
        expect_register(node, REG_SPILL_BASE_HI, 32'h0, "SPILL_BASE_HI");
        expect_register(node, REG_SPILL_SIZE, 32'h0, "SPILL_SIZE_LOG2");
        expect_register(node, REG_ARRIVAL_INDEX, 32'h0, "ARRIVAL_INDEX");
        for (logic [7:0] address = REG_SWAP_STATUS; address <= REG_ARRIVAL_COUNT; address++)
          if (address != REG_SPILL_BASE_LO && address != REG_SPILL_BASE_HI && address != REG_SPILL_SIZE
              && address != REG_ARRIVAL_INDEX)
            expect_register(node, address, 32'h0, "snapshot");
      end else begin
        expect_register(node, REG_AGE_LIMIT, 32'd32, "AGE_LIMIT");
        for (logic [7:0] address = REG_RAYS_IN; address <= REG_BEATS; address++)
          expect_register(node, address, 32'h0, "snapshot counter");
        expect_register(node, REG_BIST_STATUS, 32'h0, "BIST_STATUS");
        for (int k = 0; k < 6; k++)
          expect_register(node, REG_BIST_BANK + 8'(k), 32'h0, "BIST_BANK");
        expect_register(node, REG_BIST_CYCLES, 32'h0, "BIST_CYCLES");
      end
    end

    // Snapshot registers after a first snapshot of the reset core
    check_live_map(2);
    u_ring.read_block(SPINE_NODE, REG_CREDITS, (SLICES * BINS_PER_SLICE) / 8, words);
    foreach (words[w])
      if (words[w] != 32'h8888_8888)
        fail($sformatf("CREDITS word %0d reads %h after reset", w, words[w]));
  endtask

  task automatic check_read_back();
    logic [31:0] data;
    for (int node = 0; node < 5; node++) begin
      ring_write(node, REG_BOX_EXP, 32'h0000_005A);
      ring_write(node, REG_BOX_BASE, 32'h0000_7654);
      ring_write(node, REG_HASH_ROW, 32'hFFFF_FFFF);
      ring_write(node, REG_HASH_ROW + 8'(HASH_W - 1), 32'hFFFF_FFFF);
      expect_register(node, REG_BOX_EXP, 32'h0000_005A, "BOX_EXP read-back");
      expect_register(node, REG_BOX_BASE, 32'h0000_7654, "BOX_BASE_X read-back");
      expect_register(node, REG_HASH_ROW, 32'h0000_7FFF, "HASH_ROW 0 read-back");
      expect_register(node, REG_HASH_ROW + 8'(HASH_W - 1), 32'h0000_7FFF, "last HASH_ROW read-back");
      if (HASH_W < rbd_bench_pkg::HASH_ROWS) begin
        ring_write(node, REG_HASH_ROW + 8'(rbd_bench_pkg::HASH_ROWS - 1), 32'hFFFF_FFFF);
        expect_register(node, REG_HASH_ROW + 8'(rbd_bench_pkg::HASH_ROWS - 1), 32'h0, "unused HASH_ROW");
      end
      ring_write(node, REG_BOX_EXP, 32'h0);
      ring_write(node, REG_BOX_BASE, 32'h0);
      ring_write(node, REG_HASH_ROW, 32'h1);
      ring_write(node, REG_HASH_ROW + 8'(HASH_W - 1), 32'h1 << (HASH_W - 1));
      if (node != SPINE_NODE) begin
        ring_write(node, REG_AGE_LIMIT, 32'hFFFF_FF5A);
        expect_register(node, REG_AGE_LIMIT, 32'h5A, "AGE_LIMIT read-back");
        ring_write(node, REG_AGE_LIMIT, 32'd32);
      end
    end
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'hABCD_FFFF);
    expect_register(SPINE_NODE, REG_BAL_CTRL, 32'hABCD_0001, "BAL_CTRL read-back");
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'h0100_0000);
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'hFFFF_FFFF);
    expect_register(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF, "EPOCH_LEN read-back");
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd4096);
    ring_write(SPINE_NODE, REG_SPILL_BASE_LO, 32'hFFFF_FFFF);
    expect_register(SPINE_NODE, REG_SPILL_BASE_LO, 32'hFFFF_FFE0, "SPILL_BASE_LO read-back");
    ring_write(SPINE_NODE, REG_SPILL_BASE_LO, 32'h0);
    ring_write(SPINE_NODE, REG_SPILL_BASE_HI, 32'hFFFF_FFFF);
    expect_register(SPINE_NODE, REG_SPILL_BASE_HI, 32'h0000_00FF, "SPILL_BASE_HI read-back");
    ring_write(SPINE_NODE, REG_SPILL_BASE_HI, 32'h0);
    ring_write(SPINE_NODE, REG_SPILL_SIZE, 32'd19);
    expect_register(SPINE_NODE, REG_SPILL_SIZE, 32'd19, "SPILL_SIZE_LOG2 read-back");
    ring_write(SPINE_NODE, REG_SPILL_SIZE, 32'd31);
    ring_read(SPINE_NODE, REG_SPILL_SIZE, data);
    if (data > 32'd20)
      fail($sformatf("SPILL_SIZE_LOG2 reads %0d after a write of 31, and may hold at most 20", data));
    ring_write(SPINE_NODE, REG_SPILL_SIZE, 32'd0);
    ring_write(SPINE_NODE, REG_ARRIVAL_INDEX, 32'hFFFF_FF00 | 32'(MAP_ENTRIES - 1));
    expect_register(SPINE_NODE, REG_ARRIVAL_INDEX, 32'(MAP_ENTRIES - 1), "ARRIVAL_INDEX read-back");
    ring_write(SPINE_NODE, REG_ARRIVAL_INDEX, 32'h0);
  endtask

  // A frame that passes the spine without writing it, whether a read or a frame for a slice, must leave
  // the spine's registers alone, so every one is read again after frames that carry its address.
  task automatic check_register_hold();
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] resets[$];
    logic [31:0] data;
    addresses = '{REG_BOX_EXP, REG_BOX_BASE, REG_BOX_BASE + 8'd1, REG_BOX_BASE + 8'd2, REG_HASH_ROW, REG_BAL_CTRL,
                  REG_EPOCH_LEN, REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_SIZE, REG_ARRIVAL_INDEX};
    values = '{32'h0000_00A5, 32'h0000_1357, 32'h0000_2468, 32'h0000_0ACE, 32'h0000_5A5A, 32'h1234_0001,
               32'h00AB_CDEF, 32'h8765_4320, 32'h0000_005C, 32'h0000_000D, 32'h0000_005D};
    resets = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0100_0000, 32'd4096, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i])
      ring_write(SPINE_NODE, addresses[i], values[i]);

    // Reads of the spine and of a slice, and writes that the slice ignores or that keep its value
    foreach (addresses[i]) begin
      int node = slice_node(i % SLICES);
      expect_register(SPINE_NODE, addresses[i], values[i], "spine register read-back");
      ring_read(node, addresses[i], data);
      if (addresses[i] == REG_AGE_LIMIT)
        ring_write(node, REG_AGE_LIMIT, 32'd32);
      else if (addresses[i] > REG_AGE_LIMIT)
        ring_write(node, addresses[i], ~values[i]);
    end

    foreach (addresses[i])
      expect_register(SPINE_NODE, addresses[i], values[i], "spine register after frames that do not write it");
    foreach (addresses[i])
      ring_write(SPINE_NODE, addresses[i], resets[i]);
  endtask

  // Reference vectors give the hash of each ray, and the packets must carry the bins those hashes map to.
  task automatic run_vectors();
    string sets[5] = '{"quantize", "quantize_reset", "quantize_wide", "quantize_tiny", "quantize_huge"};
    logic [15:0] words[16];
    logic [255:0] rays[512];
    logic [7:0] hashes[512];
    set_age_limit(1);
    foreach (sets[s]) begin
      config_t cfg;
      int count;
      int cluster = s % SLICES;
      for (int i = 0; i < 512; i++) begin
        rays[i] = '0;
        hashes[i] = '0;
      end
      $readmemh({"tests/cases/", sets[s], "_config.hex"}, words);
      $readmemh({"tests/cases/", sets[s], "_rays.hex"}, rays);
      $readmemh({"tests/cases/", sets[s], "_hashes.hex"}, hashes);
      cfg.box_exp = words[0][7:0];
      for (int axis = 0; axis < 3; axis++)
        cfg.base[axis] = words[1 + axis];
      for (int i = 0; i < rbd_bench_pkg::HASH_ROWS; i++)
        cfg.rows[i] = words[4 + i][KEY_W-1:0];
      count = int'(words[12]);
      if (count == 0 || count > 512) begin
        fail($sformatf("vector set %s gives %0d rays", sets[s], count));
        continue;
      end
      for (int i = 0; i < count; i++)
        if (u_scoreboard.ray_hash(rays[i], cfg) != int'(hashes[i]) % MAP_ENTRIES)
          fail($sformatf("bench hash of vector %0d of %s is %0d, reference %0d", i, sets[s], u_scoreboard.ray_hash(rays[i], cfg), hashes[i]));
      write_shadows(cfg);
      apply_shadows();
      for (int i = 0; i < count; i++) begin
        int hash = int'(hashes[i]) % MAP_ENTRIES;
        rays[i][255:224] = next_id;
        u_scoreboard.note_offer(next_id, u_scoreboard.map_now[hash], hash);
        next_id++;
        push_ray(cluster, rays[i]);
      end
      while (cluster_pending(cluster) != 0)
        @(posedge core_clk);
      wait_delivered(1500);
      $display("[%0t] vector set %s: %0d rays through slice %0d", $realtime, sets[s], count, cluster);
    end
    write_shadows(u_scoreboard.reset_config());
    set_age_limit(32);
    apply_shadows();
  endtask

  // One ray in every bin, each offered alone, so every bin leaves by its own age timer
  task automatic age_sweep();
    int limit = 4;
    logic [255:0] ray;
    set_age_limit(limit);
    apply_shadows();
    u_scoreboard.age_probe_limit = limit;
    for (int b = 0; b < BINS_PER_SLICE; b++) begin
      for (int n = 0; n < SLICES; n++) begin
        void'(ray_for_bin(make_bin(n, b), ray));
        u_scoreboard.age_probe[ray[255:224]] = 1'b1;
        push_ray(n, ray);
      end
      core_cycles(6);
    end
    wait_delivered(1000);
    u_scoreboard.report_missing(12);
    $display("[%0t] age sweep: %0d lone rays sent %0d to %0d cycles after their writes at AGE_LIMIT %0d", $realtime,
             u_scoreboard.age_probe_seen, u_scoreboard.age_probe_earliest, u_scoreboard.age_probe_latest, limit);
    if (u_scoreboard.age_probe_seen != SLICES * BINS_PER_SLICE)
      fail($sformatf("age sweep timed %0d lone rays, expected %0d", u_scoreboard.age_probe_seen, SLICES * BINS_PER_SLICE));
    set_age_limit(32);
    apply_shadows();
  endtask

  // Counters are read back under traffic and compared with the counts at the request and shortly after it.
  task automatic check_counters(input bit exact);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint low[4];
    longint high[4];
    logic [31:0] value;
    for (int n = 0; n < SLICES; n++) begin
      int node = slice_node(n);
      ring_read(node, REG_SNAP_COUNT, count_before);
      low = '{u_scoreboard.rays_in[n], u_scoreboard.rays_written[n], u_scoreboard.packets[n], u_scoreboard.beats[n]};
      ring_write(node, REG_SNAPSHOT, 32'h0);
      for (int poll = 0; poll < 8; poll++) begin
        ring_read(node, REG_SNAP_COUNT, count_after);
        if (count_after[15:0] != count_before[15:0])
          break;
      end
      if (count_after[15:0] != count_before[15:0] + 16'd1)
        fail($sformatf("slice %0d snapshot count went from %0d to %0d", n, count_before[15:0], count_after[15:0]));
      core_cycles(8);
      high = '{u_scoreboard.rays_in[n], u_scoreboard.rays_written[n], u_scoreboard.packets[n], u_scoreboard.beats[n]};
      for (int c = 0; c < 4; c++) begin
        ring_read(node, REG_RAYS_IN + 8'(c), value);
        if (longint'(value) < low[c] || longint'(value) > high[c] || (exact && longint'(value) != low[c]))
          fail($sformatf("slice %0d counter %h reads %0d, bench counted %0d to %0d", n, REG_RAYS_IN + 8'(c), value, low[c], high[c]));
      end
    end
  endtask

  task automatic check_credits(input bit idle);
    logic [31:0] words[$];
    realtime requested;
    realtime completed;
    snapshot(SPINE_NODE, requested, completed);
    u_ring.read_block(SPINE_NODE, REG_CREDITS, (SLICES * BINS_PER_SLICE) / 8, words);
    foreach (words[w])
      for (int b = 0; b < 8; b++)
        if (words[w][4*b +: 4] > 4'd8 || (idle && words[w][4*b +: 4] != 4'd8))
          fail($sformatf("credit of physical bin %0d reads %0d", 8 * w + b, words[w][4*b +: 4]));
  endtask

  task automatic test_ring();
    realtime requested;
    realtime completed;
    config_t cfg;
    int hash_a;
    int hash_b;
    int arrival_hashes[$] = '{9, 41, 60, 100};
    int arrival_rays[$] = '{37, 11, 0, 4200};
    int queue_hashes[SLICES][2] = '{'{18, 109}, '{76, 51}, '{39, 88}, '{113, 14}};
    check_reset_values();

    // Arrival counters within one long epoch
    // With a single input active, the balancer counts every arrival.
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'h00FF_FFFF);
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'hFFFF_0001);
    apply_shadows();
    traffic_mask = 4'b0001;
    foreach (arrival_hashes[i]) begin
      hash_set = '{arrival_hashes[i]};
      start_traffic(MODE_HASH_SET, arrival_rays[i]);
      wait_budget();
    end
    wait_delivered(1500);

    // Each cluster alone sends three packets' worth to one bin, which fills its crossbar input queue
    // while the bin waits for its slot credits. The two hashes of a cluster are complements, so a
    // stuck hash bit anywhere in the queue moves arrivals of one of them.
    for (int n = 0; n < SLICES; n++) begin
      traffic_mask = 4'(1 << n);
      foreach (queue_hashes[n][k]) begin
        hash_set = '{queue_hashes[n][k]};
        start_traffic(MODE_HASH_SET, 3 * SLOTS);
        wait_budget();
        arrival_hashes.push_back(queue_hashes[n][k]);
        arrival_rays.push_back(3 * SLOTS);
      end
      wait_delivered(1500);
    end
    traffic_mask = 4'b1111;
    foreach (arrival_hashes[i]) begin
      ring_write(SPINE_NODE, REG_ARRIVAL_INDEX, 32'(arrival_hashes[i]));
      snapshot(SPINE_NODE, requested, completed);
      expect_register(SPINE_NODE, REG_ARRIVAL_COUNT, 32'(arrival_rays[i] < 4095 ? arrival_rays[i] : 4095),
                      $sformatf("ARRIVAL_COUNT of hash %0d", arrival_hashes[i]));
    end
    ring_write(SPINE_NODE, REG_BAL_CTRL, 32'h0100_0000);
    ring_write(SPINE_NODE, REG_EPOCH_LEN, 32'd4096);
    ring_write(SPINE_NODE, REG_ARRIVAL_INDEX, 32'd0);
    apply_shadows();

    latency_probe();
    check_read_back();
    check_register_hold();
    run_vectors();
    age_sweep();

    // Snapshots under traffic
    start_traffic(MODE_PERMUTE_RANDOM, -1);
    core_cycles(300);
    check_counters(1'b0);
    check_live_map(2);
    check_credits(1'b0);

    // Apply of a new box and matrix under traffic
    cfg = u_scoreboard.reset_config();
    cfg.box_exp = -8'sd2;
    cfg.base[0] = 16'hFFF8;
    cfg.base[1] = 16'd3;
    for (int i = 0; i < rbd_bench_pkg::HASH_ROWS; i++)
      cfg.rows[i] = (KEY_W'(1) << i) ^ (KEY_W'(1) << (i + 7));
    write_shadows(cfg);
    apply_shadows();
    core_cycles(500);

    // Apply after a swap leaves the map alone
    hash_a = hash_in_bin(make_bin(0, 2));
    hash_b = hash_in_bin(make_bin(3, 6));
    request_swap(hash_a, hash_b);
    core_cycles(200);
    check_live_map(10);
    u_scoreboard.quiet = 1'b1;
    write_shadows(u_scoreboard.reset_config());
    apply_shadows();
    check_live_map(2);
    core_cycles(400);

    // A swap of a hash with itself completes at once and leaves the map alone
    request_swap(hash_a, hash_a);
    check_live_map(4);
    u_scoreboard.quiet = 1'b1;

    // Idle counters match exactly
    drain();
    core_cycles(20);
    check_counters(1'b1);
    check_credits(1'b1);
  endtask

  // BIST
  bit        watch_ready = 1'b0;
  realtime   ready_seen[SLICES][$];

  always @(posedge core_clk)
    if (watch_ready)
      for (int n = 0; n < SLICES; n++)
        if (ray_ready[n])
          ready_seen[n].push_back(now_ps());

  task automatic run_bist(output int worst_cycles);
    logic [31:0] status;
    logic [31:0] cycles;
    realtime first = 1.0e30;
    realtime last = 0.0;
    rbd_bench_pkg::clear_access_counts();
    for (int n = 0; n < SLICES; n++)
      ready_seen[n].delete();
    watch_ready = 1'b1;
    u_ring.broadcast(REG_BIST_START, 32'h0);
    worst_cycles = 0;
    for (int n = 0; n < SLICES; n++) begin
      for (int poll = 0; poll < 60; poll++) begin
        ring_read(slice_node(n), REG_BIST_STATUS, status);
        if (status[0])
          break;
      end
      if (!status[0])
        fail($sformatf("BIST of slice %0d never finished, status %h", n, status));
      ring_read(slice_node(n), REG_BIST_CYCLES, cycles);
      if (cycles < 32'd1280 || cycles > 32'd1300)
        fail($sformatf("BIST of slice %0d took %0d cycles, expected 1280 operations and done within 1300", n, cycles));
      if (int'(cycles[15:0]) > worst_cycles)
        worst_cycles = int'(cycles[15:0]);
    end
    watch_ready = 1'b0;

    // March C- with two backgrounds is 640 reads and 640 writes on every macro
    for (int n = 0; n < SLICES; n++) begin
      realtime slice_first = 1.0e30;
      realtime slice_last = 0.0;
      for (int b = 0; b < NBANK; b++) begin
        if (rbd_bench_pkg::read_count[n][b] != 640 || rbd_bench_pkg::write_count[n][b] != 640)
          fail($sformatf("BIST made %0d reads and %0d writes on macro %0d.%0d", rbd_bench_pkg::read_count[n][b],
                         rbd_bench_pkg::write_count[n][b], n, b));
        if (rbd_bench_pkg::first_access[n][b] < first)
          first = rbd_bench_pkg::first_access[n][b];
        if (rbd_bench_pkg::last_access[n][b] > last)
          last = rbd_bench_pkg::last_access[n][b];
        if (rbd_bench_pkg::first_access[n][b] < slice_first)
          slice_first = rbd_bench_pkg::first_access[n][b];
        if (rbd_bench_pkg::last_access[n][b] > slice_last)
          slice_last = rbd_bench_pkg::last_access[n][b];
      end
      foreach (ready_seen[n][i])
        if (ready_seen[n][i] > slice_first + 2 * core_period_ps && ready_seen[n][i] < slice_last) begin
          fail($sformatf("cluster %0d: clu_ray_ready was high at %0.0f ps while its slice ran BIST", n, ready_seen[n][i]));
          break;
        end
    end
    if (last - first > 2000 * core_period_ps)
      fail($sformatf("BIST accesses span %0.0f cycles", (last - first) / core_period_ps));
  endtask

  task automatic test_bist();
    int worst;
    int clean_worst;
    logic [31:0] status;
    logic [31:0] bank;
    latency_probe();
    set_age_limit(1);
    apply_shadows();
    wait_delivered(1000);

    // Fault-free macros
    run_bist(clean_worst);
    for (int n = 0; n < SLICES; n++) begin
      expect_register(slice_node(n), REG_BIST_STATUS, 32'h1, "BIST_STATUS without faults");
      for (int b = 0; b < NBANK; b++)
        expect_register(slice_node(n), REG_BIST_BANK + 8'(b), 32'h0, "BIST_BANK without faults");
    end

    // A second BIST without a core reset runs the whole March again
    // The faults are in slice 0 alone and above row 31, one bit and row for each macro.
    for (int b = 0; b < NBANK; b++) begin
      rbd_bench_pkg::fault_enable[0][b][0] = 1'b1;
      rbd_bench_pkg::fault_row[0][b][0] = 6'(63 - 5 * b);
      rbd_bench_pkg::fault_bit[0][b][0] = 8'(101 + 29 * b);
      rbd_bench_pkg::fault_value[0][b][0] = b[0];
    end
    run_bist(worst);
    if (worst > clean_worst)
      clean_worst = worst;
    expect_register(slice_node(0), REG_BIST_STATUS, 32'h1 | (32'((1 << NBANK) - 1) << 8), "BIST_STATUS with faults in slice 0");
    for (int b = 0; b < NBANK; b++)
      expect_register(slice_node(0), REG_BIST_BANK + 8'(b), 32'h1 | (32'(rbd_bench_pkg::fault_row[0][b][0]) << 8), "BIST_BANK of slice 0");
    for (int n = 1; n < SLICES; n++) begin
      expect_register(slice_node(n), REG_BIST_STATUS, 32'h1, "BIST_STATUS beside a failing slice");
      for (int b = 0; b < NBANK; b++)
        expect_register(slice_node(n), REG_BIST_BANK + 8'(b), 32'h0, "BIST_BANK beside a failing slice");
    end
    rbd_bench_pkg::clear_faults();

    // One stuck-at cell in every macro, each at its own address
    core_reset_pulse(RESET_PS);
    after_core_reset();
    for (int n = 0; n < SLICES; n++)
      for (int b = 0; b < NBANK; b++) begin
        int index = n * NBANK + b;
        rbd_bench_pkg::fault_enable[n][b][0] = 1'b1;
        rbd_bench_pkg::fault_row[n][b][0] = 6'((2 * index + 1) % 64);
        rbd_bench_pkg::fault_bit[n][b][0] = 8'((37 * index + 11) % 256);
        rbd_bench_pkg::fault_value[n][b][0] = index[0];
      end
    run_bist(worst);
    if (worst > clean_worst)
      clean_worst = worst;
    for (int n = 0; n < SLICES; n++) begin
      expect_register(slice_node(n), REG_BIST_STATUS, 32'h1 | (32'((1 << NBANK) - 1) << 8), "BIST_STATUS with faults");
      for (int b = 0; b < NBANK; b++)
        expect_register(slice_node(n), REG_BIST_BANK + 8'(b), 32'h1 | (32'(rbd_bench_pkg::fault_row[n][b][0]) << 8), "BIST_BANK first failing address");
    end

    // Two stuck-at cells in every macro, stuck at 0 in the lower half and at 1 in the upper half
    // The up (r0, w1) element of the solid background finds the upper cell first, so the first failing
    // address lies above row 31 although a lower row fails later in the March.
    rbd_bench_pkg::clear_faults();
    for (int n = 0; n < SLICES; n++)
      for (int b = 0; b < NBANK; b++) begin
        int index = n * NBANK + b;
        rbd_bench_pkg::fault_enable[n][b] = '{1'b1, 1'b1};
        rbd_bench_pkg::fault_row[n][b] = '{6'(32 + (7 * index + 3) % 32), 6'((5 * index + 1) % 32)};
        rbd_bench_pkg::fault_bit[n][b] = '{8'((53 * index + 7) % 256), 8'((29 * index + 200) % 256)};
        rbd_bench_pkg::fault_value[n][b] = '{1'b1, 1'b0};
      end
    run_bist(worst);
    if (worst > clean_worst)
      clean_worst = worst;
    for (int n = 0; n < SLICES; n++) begin
      expect_register(slice_node(n), REG_BIST_STATUS, 32'h1 | (32'((1 << NBANK) - 1) << 8), "BIST_STATUS with two faults a macro");
      for (int b = 0; b < NBANK; b++)
        expect_register(slice_node(n), REG_BIST_BANK + 8'(b), 32'h1 | (32'(rbd_bench_pkg::fault_row[n][b][0]) << 8),
                        "BIST_BANK first failing address with a later failure in a lower row");
    end
    $display("FIGURE bist_cycles %0d", clean_worst);
    if (clean_worst > 2000)
      fail($sformatf("BIST took %0d cycles, limit 2000", clean_worst));

    // Results stay through the core reset that must follow
    rbd_bench_pkg::clear_faults();
    core_reset_pulse(RESET_PS);
    after_core_reset();
    core_cycles(20);
    ring_read(slice_node(0), REG_BIST_STATUS, status);
    ring_read(slice_node(3), REG_BIST_BANK, bank);
    if (status[13:8] != 6'((1 << NBANK) - 1) || bank[0] != 1'b1)
      fail($sformatf("BIST results lost at core reset: status %h bank %h", status, bank));
    apply_shadows();
    start_traffic(MODE_UNIFORM, scaled(150));
    wait_budget();
  endtask

  // BIST START WHILE BIST RUNS
  // The second BIST_START reaches the slices 800 to 920 cycles into the first run, to slice 0 alone in
  // the first pass and by broadcast in the second. It must leave the run alone, so every slice is done
  // after one March with the cycle count of a single start.
  task automatic test_bist_restart();
    int worst;
    logic [31:0] single_cycles[SLICES];
    logic [31:0] status[SLICES];
    logic [31:0] cycles;
    latency_probe();
    set_age_limit(1);
    apply_shadows();
    wait_delivered(1000);
    run_bist(worst);
    for (int n = 0; n < SLICES; n++)
      ring_read(slice_node(n), REG_BIST_CYCLES, single_cycles[n]);

    for (int pass = 0; pass < 2; pass++) begin
      realtime start_ps;
      string second = pass == 0 ? "to slice 0" : "by broadcast";
      rbd_bench_pkg::clear_access_counts();
      start_ps = now_ps();
      u_ring.broadcast(REG_BIST_START, 32'h0);

      // A wait of 780 cycles after the first frame returns brings the second to the slices about 850
      // cycles into the first run.
      core_cycles(780);
      if (pass == 0)
        ring_write(slice_node(0), REG_BIST_START, 32'h0);
      else
        u_ring.broadcast(REG_BIST_START, 32'h0);

      #((start_ps + 2000.0 * core_period_ps + 60000.0 - now_ps()) * 1ps);
      fork
        ring_read(slice_node(0), REG_BIST_STATUS, status[0]);
        ring_read(slice_node(1), REG_BIST_STATUS, status[1]);
        ring_read(slice_node(2), REG_BIST_STATUS, status[2]);
        ring_read(slice_node(3), REG_BIST_STATUS, status[3]);
      join
      for (int n = 0; n < SLICES; n++) begin
        if (status[n] != 32'h1)
          fail($sformatf("BIST_STATUS of slice %0d reads %h 2,000 cycles after BIST_START with a second start %s, expected done without fails",
                         n, status[n], second));
        ring_read(slice_node(n), REG_BIST_CYCLES, cycles);
        if (cycles != single_cycles[n])
          fail($sformatf("BIST_CYCLES of slice %0d reads %0d after a second start, %0d after a single one", n, cycles, single_cycles[n]));
      end

      // One March of 640 reads and 640 writes on every macro, within 1,300 cycles
      for (int n = 0; n < SLICES; n++)
        for (int b = 0; b < NBANK; b++) begin
          if (rbd_bench_pkg::read_count[n][b] != 640 || rbd_bench_pkg::write_count[n][b] != 640)
            fail($sformatf("BIST with a second start made %0d reads and %0d writes on macro %0d.%0d",
                           rbd_bench_pkg::read_count[n][b], rbd_bench_pkg::write_count[n][b], n, b));
          if (rbd_bench_pkg::last_access[n][b] - rbd_bench_pkg::first_access[n][b] > 1300 * core_period_ps)
            fail($sformatf("BIST of macro %0d.%0d made its last access %0.0f cycles after its first", n, b,
                           (rbd_bench_pkg::last_access[n][b] - rbd_bench_pkg::first_access[n][b]) / core_period_ps));
        end
    end
  endtask

  // RESETS
  function automatic config_t rotated_config(int shift);
    config_t cfg = u_scoreboard.reset_config();
    for (int i = 0; i < rbd_bench_pkg::HASH_ROWS; i++)
      cfg.rows[i] = (KEY_W'(1) << i) ^ (KEY_W'(1) << ((i + shift) % KEY_W));
    return cfg;
  endfunction

  function automatic int accepted_all();
    return u_cluster0.accepted_total + u_cluster1.accepted_total + u_cluster2.accepted_total + u_cluster3.accepted_total;
  endfunction

  // Every cluster keeps a ray on its link through the reset, and each must be taken by the fourth edge.
  task automatic check_first_access(input int accepted_before[4]);
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    if (u_cluster0.accepted_total == accepted_before[0] || u_cluster1.accepted_total == accepted_before[1]
        || u_cluster2.accepted_total == accepted_before[2] || u_cluster3.accepted_total == accepted_before[3])
      fail("a ray offered in the first cycle after core reset was not taken by the fourth edge");
  endtask

  task automatic core_reset_in_traffic();
    int accepted_before[4];
    core_cycles($urandom_range(30));
    #(137ps);
    core_reset_pulse(RESET_PS);
    accepted_before = '{u_cluster0.accepted_total, u_cluster1.accepted_total, u_cluster2.accepted_total, u_cluster3.accepted_total};
    after_core_reset();
    check_first_access(accepted_before);
  endtask

  // The ring logic leaves reset three edges after the pin, so the first frame starts at the fourth edge.
  task automatic ring_reset_in_traffic(input bit with_core);
    int accepted_before[4];
    logic [31:0] data;
    core_cycles($urandom_range(30));
    #(211ps);
    fork
      ring_reset_pulse(RESET_PS);
      if (with_core)
        core_reset_pulse(RESET_PS);
    join
    accepted_before = '{u_cluster0.accepted_total, u_cluster1.accepted_total, u_cluster2.accepted_total, u_cluster3.accepted_total};
    if (with_core)
      after_core_reset();
    shadow_config = u_scoreboard.reset_config();
    fork
      if (with_core)
        check_first_access(accepted_before);
      begin
        ring_cycles(3);
        ring_read(SPINE_NODE, REG_NODE_ID, data);
        if (data != 32'h5242_0000)
          fail($sformatf("first ring read after ring reset returned %h", data));
      end
    join
    expect_register(slice_node(2), REG_HASH_ROW, 32'h1, "HASH_ROW 0 after ring reset");
    expect_register(SPINE_NODE, REG_SNAP_COUNT, 32'h0, "SNAP_COUNT after ring reset");
  endtask

  task automatic snapshot_sweep(input bit ring_side);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] count_later;
    int steps = ring_side ? 16 : 44;
    for (int step = 0; step < steps; step++) begin
      ring_read(slice_node(0), REG_SNAP_COUNT, count_before);
      fork
        u_ring.send_frame(RING_WRITE, 8'(slice_node(0)), REG_SNAPSHOT, 32'h0);
        begin
          repeat (RING_FRAME_BYTES) @(negedge ring_clk);
          #((ring_side ? step * RING_PERIOD_PS / 2.0 : step * core_period_ps) * 1ps);
          if (ring_side)
            ring_reset_pulse(RESET_PS);
          else
            core_reset_pulse(RESET_PS);
        end
      join
      if (!ring_side)
        after_core_reset();
      u_ring.resync();
      ring_read(slice_node(0), REG_SNAP_COUNT, count_after);
      ring_cycles(20);
      ring_read(slice_node(0), REG_SNAP_COUNT, count_later);
      if (ring_side ? count_after[15:0] > 16'd1 : (count_after[15:0] - count_before[15:0]) > 16'd1)
        fail($sformatf("snapshot count went from %0d to %0d across a %s reset at step %0d", count_before[15:0], count_after[15:0],
                       ring_side ? "ring" : "core", step));
      if (count_later != count_after)
        fail($sformatf("snapshot count moved from %0d to %0d long after the reset", count_after[15:0], count_later[15:0]));
    end
    shadow_config = ring_side ? u_scoreboard.reset_config() : shadow_config;
  endtask

  // A ray whose key hashes apart under the old and the new matrix shows which one the core took.
  task automatic apply_sweep();
    config_t old_config = rotated_config(3);
    config_t new_config = rotated_config(5);
    config_t reset_config = u_scoreboard.reset_config();
    set_age_limit(1);
    for (int step = 0; step < 16; step++) begin
      int moved = 0;
      int probes[$];
      write_shadows(old_config);
      apply_shadows();
      write_shadows(new_config);
      fork
        u_ring.send_frame(RING_BCAST, 8'h0, REG_APPLY, 32'h0);
        begin
          repeat (RING_FRAME_BYTES) @(negedge ring_clk);
          #((step * RING_PERIOD_PS / 2.0) * 1ps);
          ring_reset_pulse(RESET_PS);
        end
      join
      u_ring.resync();
      shadow_config = reset_config;
      set_age_limit(1);

      for (int i = 0; i < 2 * SLICES; i++) begin
        logic [KEY_W-1:0] key;
        int old_hash;
        int new_hash;
        do begin
          key = KEY_W'($urandom);
          old_hash = u_scoreboard.key_hash(key, old_config);
          new_hash = u_scoreboard.key_hash(key, new_config);
        end while (u_scoreboard.map_now[old_hash] == u_scoreboard.map_now[new_hash]
                   || u_scoreboard.map_now[u_scoreboard.key_hash(key, reset_config)] == u_scoreboard.map_now[old_hash]
                   || u_scoreboard.map_now[u_scoreboard.key_hash(key, reset_config)] == u_scoreboard.map_now[new_hash]);
        u_scoreboard.note_offer(next_id, u_scoreboard.map_now[old_hash], old_hash, new_hash);
        probes.push_back(new_hash);
        push_ray(i % SLICES, build_ray(key, next_id));
        next_id++;
      end
      core_cycles(20);
      wait_delivered(400);
      foreach (probes[i])
        if (u_scoreboard.delivered_bin.exists(next_id - probes.size() + i)
            && u_scoreboard.delivered_bin[next_id - probes.size() + i] == u_scoreboard.map_now[probes[i]])
          moved++;
      if (moved != 0 && moved != probes.size())
        $display("[%0t] apply sweep step %0d: slices took different matrices", $realtime, step);
    end
    write_shadows(old_config);
    set_age_limit(1);
    apply_shadows();
  endtask

  // A ring reset in each half ring cycle after a SWAP_REQ frame lets that swap finish or loses it. The reset
  // clears the swap toggle, and a core receiver that took the change as a command would add a swap of the
  // shadows' reset values.
  task automatic swap_sweep();
    realtime requested;
    realtime completed;
    logic [31:0] status;
    int count;
    int finished = 0;
    snapshot(SPINE_NODE, requested, completed);
    ring_read(SPINE_NODE, REG_SWAP_STATUS, status);
    count = int'(status[15:0]);
    for (int step = 0; step < 16; step++) begin
      int hash_a = hash_in_bin(make_bin(step % SLICES, (2 * step) % BINS_PER_SLICE));
      int hash_b = hash_in_bin(make_bin((step + 1) % SLICES, (2 * step + 1) % BINS_PER_SLICE));
      fork
        u_ring.send_frame(RING_WRITE, 8'(SPINE_NODE), REG_SWAP_REQ, 32'(hash_a) | (32'(hash_b) << 8));
        begin
          repeat (RING_FRAME_BYTES) @(negedge ring_clk);
          #((step * RING_PERIOD_PS / 2.0) * 1ps);
          ring_reset_pulse(RESET_PS);
        end
      join
      u_ring.resync();
      snapshot(SPINE_NODE, requested, completed);
      ring_read(SPINE_NODE, REG_SWAP_STATUS, status);
      if (status[16] || int'(status[15:0]) < count || int'(status[15:0]) > count + 1)
        fail($sformatf("swap status %h after a ring reset at step %0d of a swap request, expected %0d or %0d completed",
                       status, step, count, count + 1));
      if (int'(status[15:0]) == count + 1) begin
        u_scoreboard.swap_requested(hash_a, hash_b);
        swaps_expected++;
        finished++;
      end
      count = int'(status[15:0]);
    end
    shadow_config = u_scoreboard.reset_config();
    check_live_map(10);
    $display("[%0t] swap sweep: %0d of 16 swap requests finished across a ring reset", $realtime, finished);
  endtask

  task automatic test_resets();
    config_t custom_a = rotated_config(7);
    config_t custom_b = rotated_config(4);
    write_shadows(custom_a);
    set_spill(5);
    apply_shadows();
    latency_probe();
    u_l2.write_latency = 10;
    u_l2.read_latency = 14;

    // Core reset alone, then the packet link restarts with 16 credits
    start_traffic(MODE_UNIFORM, -1);
    core_cycles(400);
    hold_credits(0, 1'b1);
    begin
      int beats_before;
      core_reset_in_traffic();
      beats_before = cluster_beats(0);
      core_cycles(500);
      if (cluster_beats(0) - beats_before != PKT_CREDITS)
        fail($sformatf("cluster 0 got %0d beats after core reset with credits withheld, expected %0d",
                       cluster_beats(0) - beats_before, PKT_CREDITS));
    end
    hold_credits(0, 1'b0);
    core_cycles(200);

    // Ring reset alone after an odd number of applies
    set_spill(5);
    apply_shadows();
    core_cycles(200);
    ring_reset_in_traffic(1'b0);
    core_cycles(400);

    // Ring reset alone after an even number of applies
    write_shadows(custom_b);
    set_spill(5);
    apply_shadows();
    apply_shadows();
    core_cycles(200);
    ring_reset_in_traffic(1'b0);
    core_cycles(400);

    // Both resets together
    ring_reset_in_traffic(1'b1);
    core_cycles(400);
    stop_traffic();
    wait_delivered(2000);

    // A reset in every cycle of a command crossing
    snapshot_sweep(1'b0);
    snapshot_sweep(1'b1);
    apply_sweep();
    swap_sweep();
  endtask

  // SPILL VALIDS IN CORE RESET
  function automatic string spill_valids_high();
    string high = "";
    if (spill_awvalid !== 1'b0)
      high = {high, " AWVALID"};
    if (spill_wvalid !== 1'b0)
      high = {high, " WVALID"};
    if (spill_arvalid !== 1'b0)
      high = {high, " ARVALID"};
    return high;
  endfunction

  // The valids are checked after core_rst_n falls and at every core_clk edge until it rises, both as
  // the fabric samples them and once the edge has acted. Each later check waits a quarter cycle, so
  // that a netlist with delays has settled.
  task automatic core_reset_watching_spill();
    string seen = "";
    realtime settle_ps = core_period_ps / 4.0;
    fork
      core_reset_pulse(RESET_PS);
      begin
        int edges = 0;
        #(settle_ps * 1ps);
        if (spill_valids_high() != "")
          seen = {seen, " assertion:", spill_valids_high()};
        while (!core_rst_n) begin
          @(posedge core_clk or posedge core_rst_n);
          if (core_rst_n)
            break;
          edges++;
          if (spill_valids_high() != "")
            seen = {seen, $sformatf(" edge %0d:", edges), spill_valids_high()};
          #(settle_ps * 1ps);
          if (spill_valids_high() != "")
            seen = {seen, $sformatf(" after edge %0d:", edges), spill_valids_high()};
        end
      end
    join
    if (seen != "")
      fail({"spill valids high in core reset at", seen});
    after_core_reset();
  endtask

  // The first pass holds a write with AWREADY and WREADY low. The second lets the first write
  // through and then holds the next write and the re-entry read of the first.
  task automatic test_spill_reset();
    int hash = hash_in_bin(make_bin(1, 9));
    bit [31:0] ids[$];
    longint writes_before;
    latency_probe();
    for (int pass = 0; pass < 2; pass++) begin
      string held = pass == 0 ? "write" : "write and read";
      set_spill(4);
      apply_shadows();
      hold_credits(1, 1'b1);
      u_l2.ready_percent = pass == 0 ? 0 : 100;
      writes_before = u_l2.writes_total;
      send_hash(2, hash, PKT_CREDITS + SLOTS + 1 + pass, ids);
      if (pass == 1) begin
        for (int i = 0; i < 400 && u_l2.writes_total == writes_before; i++)
          @(posedge core_clk);
        u_l2.ready_percent = 0;
      end
      for (int i = 0; i < 400 && !(spill_awvalid && spill_wvalid && (pass == 0 || spill_arvalid)); i++)
        @(posedge core_clk);
      if (!(spill_awvalid && spill_wvalid && (pass == 0 || spill_arvalid)))
        fail($sformatf("no spill %s was held before the core reset", held));
      core_cycles(2);

      // Assert between two rising edges
      @(negedge core_clk);
      #(core_period_ps / 8.0 * 1ps);
      core_reset_watching_spill();
      u_l2.ready_percent = 100;
      hold_credits(1, 1'b0);
    end
  endtask

  // MAIN
  initial begin
    real period_ns = 0.909;
    rbd_bench_pkg::reset_bench_state();
    for (int b = 0; b < PBINS; b++) begin
      packets_of_bin[b] = 0;
      beats_of_bin[b] = 0;
    end
    for (int n = 0; n < SLICES; n++) begin
      ray_budget[n] = 0;
      stalled_cycles[n] = 0;
      packet_beats_now[n] = 0;
      permute_step[n] = 0;
      fixed_next[n] = 0;
      slice_weight[n] = 1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length_scale));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ns = period_ns;
    core_period_ps = core_period_ns * 1000.0;
    void'($urandom(seed));
    u_scoreboard.period_ps = core_period_ps;
    u_ring.period_ps = RING_PERIOD_PS;
    u_l2.error_grace = 2.5 * core_period_ps;
    $display("test %s seed %0d core period %0.3f ns, %0d bins per slice", test_name, seed, core_period_ns, BINS_PER_SLICE);

    fork
      forever begin
        #(core_period_ps / 2.0 * 1ps);
        core_clk = ~core_clk;
      end
      begin
        #1300ps;
        forever begin
          #(RING_PERIOD_PS / 2.0 * 1ps);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    bring_up();
    case (test_name)
      "workload":          test_workload();
      "random":            test_random();
      "spill_errors":      test_spill_errors();
      "swap":              test_swap();
      "hot_bin":           test_hot_bin();
      "ring":              test_ring();
      "bist":              test_bist();
      "resets":            test_resets();
      "spill_after_error": test_spill_after_error();
      "arrival_share":     test_arrival_share();
      "spill_reset":       test_spill_reset();
      "bist_restart":      test_bist_restart();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    finish_run();
  end

endmodule
