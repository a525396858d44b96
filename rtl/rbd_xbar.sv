// Five-port crossbar from the slices and re-entry to the slices and the spill port.
module rbd_xbar
  import rbd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // INPUTS (SLICES, THEN RE-ENTRY)
  input  logic [SLICES:0]                     in_valid,
  output logic [SLICES:0]                     in_ready,
  input  logic [SLICES:0][RAY_W-1:0]          in_data,
  input  logic [SLICES:0][HASH_W-1:0]         in_hash,

  // SLICE OUTPUTS
  output logic [SLICES-1:0]                   out_valid,
  input  logic [SLICES-1:0]                   out_ready,
  output logic [SLICES-1:0]                   out_flush,
  output logic [SLICES-1:0][LBIN_W-1:0]       out_bin,
  output logic [SLICES-1:0][RAY_W-1:0]        out_data,

  // SPILL OUTPUT
  output logic                                spill_valid,
  input  logic                                spill_ready,
  output logic [RAY_W-1:0]                    spill_data,
  output logic                                spill_new,       // from a slice input
  input  logic                                spill_room,
  input  logic                                spill_error,     // sticky, the buffer is no longer read
  output logic                                reentry_granted, // re-entered ray to its owner

  // BIN TABLE
  output logic [SLICES:0][MAP_ENTRIES-1:0]    lookup_hot,      // pushed hash, one-hot
  input  logic [SLICES:0][PBIN_W-1:0]         lookup_tag,
  input  logic [MAP_ENTRIES-1:0][PBIN_W-1:0]  map_state,       // for the assertions
  input  logic [SLICES*BINS_PER_SLICE-1:0]    routable,        // checks the live bits only
  input  logic [SLICES*BINS_PER_SLICE-1:0]    route_sure,
  input  logic [SLICES*BINS_PER_SLICE-1:0]    route_if_free,
  output logic [SLICES-1:0][SLICES:0]         take_grant,
  output logic [SLICES:0][BINS_PER_SLICE-1:0] take_local,
  input  logic [SLICES-1:0]                   marker_valid,
  input  logic [SLICES-1:0][LBIN_W-1:0]       marker_bin,
  output logic [SLICES-1:0]                   marker_sent,
  input  logic                                exchange,
  input  logic [HASH_W-1:0]                   swap_hash_a,
  input  logic [HASH_W-1:0]                   swap_hash_b,
  input  logic [PBIN_W-1:0]                   swap_bin_a,
  input  logic [PBIN_W-1:0]                   swap_bin_b,

  // ARRIVALS
  output logic [SLICES:0]                     arrival_valid,
  output logic [SLICES:0][HASH_W-1:0]         arrival_hash
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int PORTS = SLICES + 1;

  // input queues
  logic [PORTS-1:0]                     head_valid;
  logic [PORTS-1:0][HASH_W-1:0]         head_hash;
  logic [PORTS-1:0][PBIN_W-1:0]         head_bin;
  logic [PORTS-1:0][2:0]                entry_ptr;    // one-hot, entry of the map-read ray
  logic [PORTS-1:0][2:0][RAY_W-1:0]     entry_data;
  logic [PORTS-1:0][MAP_ENTRIES-1:0]    head_hot;
  logic [PORTS-1:0][MAP_ENTRIES-1:0]    in_hot;
  logic [PORTS-1:0][RAY_W-1:0]          head_ray;     // entry at the issue pointer

  // map-read registers
  logic [PORTS-1:0]                     map_valid;
  logic [PORTS-1:0][HASH_W-1:0]         map_hash;
  logic [PORTS-1:0][PBIN_W-1:0]         map_tag;
  logic [PORTS-1:0][SLICES-1:0]         map_slice;    // one-hot owner
  logic [PORTS-1:0]                     map_load;
  logic [PORTS-1:0][PBIN_W-1:0]         tag_next;
  logic [PORTS-1:0][PBIN_W-1:0]         load_tag;
  logic [PORTS-1:0][PBIN_W-1:0]         held_tag;
  logic [PORTS-1:0]                     valid_next;
  logic [PORTS-1:0]                     routable_next;
  logic [PORTS-1:0][SLICES-1:0]         slice_next;
  logic [PORTS-1:0][LBIN_W-1:0]         map_tag_local;

  // live routable bits
  logic [PORTS-1:0]                     ray_routable;
  logic [PORTS-1:0]                     granted_owner;
  logic [PORTS-1:0]                     sure_load;
  logic [PORTS-1:0]                     free_load;
  logic [PORTS-1:0]                     taken_load;
  logic [PORTS-1:0]                     sure_hold;
  logic [PORTS-1:0]                     free_hold;
  logic [PORTS-1:0]                     taken_hold;

  // grant
  logic [SLICES-1:0][PORTS-1:0]         owner_request; // registered, output, input
  logic [PORTS-1:0]                     spill_request; // registered, without the room
  logic [PORTS-1:0][PORTS-1:0]          request;      // output, input
  logic [PORTS-1:0][PORTS-1:0]          pick;
  logic [PORTS-1:0][PORTS-1:0]          grant;
  logic [PORTS-1:0][PORTS-1:0]          priority_mask;
  logic [PORTS-1:0]                     can_load;
  logic [PORTS-1:0]                     open_lane;
  logic [PORTS-1:0]                     granted;
  logic [SLICES-1:0]                    send_marker;
  logic [SLICES-1:0]                    ray_load;
  logic [SLICES-1:0]                    lane_clk;

  function automatic logic [PORTS-1:0] lowest_set(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] result;
    logic             found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      if (bits[i] && !found) begin
        result[i] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic int bin_index(input logic [PBIN_W-1:0] tag);
    return int'(tag[PBIN_W-1 -: 2]) * BINS_PER_SLICE + int'(tag[LBIN_W-1:0]);
  endfunction

  function automatic logic [PBIN_W-1:0] retag(input logic [PBIN_W-1:0] tag, input logic [HASH_W-1:0] hash);
    if (hash == swap_hash_a) begin
      return swap_bin_b;
    end else if (hash == swap_hash_b) begin
      return swap_bin_a;
    end
    return tag;
  endfunction

  function automatic logic [PORTS-1:0] above(input logic [PORTS-1:0] one_hot);
    logic [PORTS-1:0] result;
    result = '0;
    for (int i = 1; i < PORTS; i++) begin
      result[i] = result[i-1] || one_hot[i-1];
    end
    return result;
  endfunction

  // INPUT QUEUES
  // The map is read as the ray is pushed, so the map-read register loads its
  // entry from a flop and the routable bit's read of the bin vectors is the
  // only 128-way read in front of it. The hash is decoded to one-hot for the
  // read, which is then an AND-OR. The ray itself stays in its queue entry
  // until it is granted.
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    assign in_hot[i] = MAP_ENTRIES'(1) << in_hash[i];

    rbd_xbar_skid #(
      .WIDTH (RAY_W)
    ) u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (in_valid[i]),
      .in_ready    (in_ready[i]),
      .in_data     (in_data[i]),
      .in_hash     (in_hash[i]),
      .in_hot      (in_hot[i]),
      .in_bin      (lookup_tag[i]),
      .exchange    (exchange),
      .swap_hash_a (swap_hash_a),
      .swap_hash_b (swap_hash_b),
      .swap_bin_a  (swap_bin_a),
      .swap_bin_b  (swap_bin_b),
      .head_valid  (head_valid[i]),
      .head_take   (map_load[i]),
      .head_hash   (head_hash[i]),
      .head_hot    (head_hot[i]),
      .head_bin    (head_bin[i]),
      .issue_pop   (granted[i]),
      .issue_ptr   (entry_ptr[i]),
      .entry_data  (entry_data[i])
    );

    assign map_tag_local[i] = map_tag[i][LBIN_W-1:0];

    // The issue pointer is a flop, so each input selects its ray before the
    // grant is known and the outputs only choose among five inputs.
    always_comb begin
      head_ray[i] = '0;
      for (int k = 0; k < 3; k++) begin
        head_ray[i] |= {RAY_W{entry_ptr[i][k]}} & entry_data[i][k];
      end
    end
  end

  assign lookup_hot = in_hot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (rst_n && reset_seen && head_valid[i]) begin
        assert (head_hot[i] == MAP_ENTRIES'(1) << head_hash[i]);
        assert (head_bin[i] == map_state[head_hash[i]]);
      end
    end
  end

  // MAP-READ REGISTERS
  // A held ray is retagged when its hash takes part in an exchange, so a ray
  // that waited through a swap goes to the bin its hash owns now. A ray that
  // moves up from the skid head at the exchange is retagged on its way in.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      held_tag[i] = exchange ? retag(map_tag[i], map_hash[i]) : map_tag[i];
      load_tag[i] = exchange ? retag(head_bin[i], head_hash[i]) : head_bin[i];
      tag_next[i] = map_load[i] ? load_tag[i] : held_tag[i];
      valid_next[i] = map_load[i] | (map_valid[i] & ~granted[i]);
      for (int s = 0; s < SLICES; s++) begin
        // Decoded from both candidate tags, so the late load only picks a result.
        if (map_load[i]) begin
          slice_next[i][s] = (load_tag[i][PBIN_W-1 -: 2] == 2'(s));
        end else begin
          slice_next[i][s] = (held_tag[i][PBIN_W-1 -: 2] == 2'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (map_load[i]) begin
        map_hash[i] <= head_hash[i];
      end
      map_tag[i] <= tag_next[i];
      map_slice[i] <= slice_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= '0;
    end else begin
      map_valid <= valid_next;
    end
  end

  assign map_load = head_valid & (~map_valid | granted);
  // ARRIVALS
  // Registered, so the balancer's sampling stays off the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= map_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (map_load[i]) begin
        arrival_hash[i] <= head_hash[i];
      end
    end
  end

  // LIVE ROUTABLE BITS
  // Each map-read register carries the routable bit of its bin, so that the
  // requests start from flops instead of a 128-way read of the bin table's
  // routable vector. At every edge the bit takes the value that the bin
  // table's routable flop of the register's next bin takes at that edge:
  // routable if sure, or if it has its last credit and no ray of that bin is
  // granted to its owner in this cycle. The bin table gives the two vectors,
  // and a grant can only take the bin of one of the five map-read registers,
  // so comparing tags stands in for the credit take. The assertion below
  // holds the bit to the bin table's vector on every valid register.
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      granted_owner[j] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        granted_owner[j] |= grant[s][j];
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      // A loading ray reads the vectors by its skid entry, not by the retagged
      // one. The two differ only for the swapped pair at the exchange, which
      // are both drained, full and reopening, and are closed to every grant
      // in that cycle, so both reads give the same bit.
      sure_load[i] = 1'b0;
      free_load[i] = 1'b0;
      for (int b = 0; b < SLICES * BINS_PER_SLICE; b++) begin
        sure_load[i] |= bin_index(head_bin[i]) == b && route_sure[b];
        free_load[i] |= bin_index(head_bin[i]) == b && route_if_free[b];
      end
      sure_hold[i] = route_sure[bin_index(held_tag[i])];
      free_hold[i] = route_if_free[bin_index(held_tag[i])];
      taken_load[i] = 1'b0;
      taken_hold[i] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        taken_load[i] |= granted_owner[j] && head_bin[i] == map_tag[j];
        taken_hold[i] |= granted_owner[j] && held_tag[i] == map_tag[j];
      end
      if (map_load[i]) begin
        routable_next[i] = sure_load[i] || (free_load[i] && !taken_load[i]);
      end else begin
        routable_next[i] = sure_hold[i] || (free_hold[i] && !taken_hold[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_routable <= '1;
    end else begin
      ray_routable <= routable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (rst_n && reset_seen && map_valid[i]) begin
        assert (ray_routable[i] == routable[bin_index(map_tag[i])]);
        assert (map_tag[i] == map_state[map_hash[i]]);
      end
    end
  end

  // REQUESTS
  // Registered from the map-read registers' next state, so the arbiters
  // start from flops. The spill room and error come from flops of the
  // spill port. A re-entered ray keeps its own place in the buffer, so it
  // needs no room, but after an error no ray may enter the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_request <= '0;
      spill_request <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          owner_request[s][i] <= valid_next[i] && routable_next[i] && slice_next[i][s];
        end
        spill_request[i] <= valid_next[i] && !routable_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[s][i] = owner_request[s][i];
      end
      request[SLICES][i] = spill_request[i] && (i == SLICES ? !spill_error : spill_room);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (rst_n && reset_seen) begin
        assert (spill_request[i] == (map_valid[i] && !ray_routable[i]));
        for (int s = 0; s < SLICES; s++) begin
          assert (owner_request[s][i] == (map_valid[i] && ray_routable[i] && map_slice[i][s]));
        end
      end
    end
  end

  // ARBITRATION
  // A pending flush marker holds back every ray for its slice, so it follows
  // the rays already granted to the closed bin and nothing overtakes it.
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      if (o < SLICES) begin
        can_load[o] = !out_valid[o] || out_ready[o];
        open_lane[o] = can_load[o] && !marker_valid[o];
      end else begin
        can_load[o] = spill_ready;
        open_lane[o] = spill_ready;
      end
      if (|(request[o] & priority_mask[o])) begin
        pick[o] = lowest_set(request[o] & priority_mask[o]);
      end else begin
        pick[o] = lowest_set(request[o]);
      end
      grant[o] = open_lane[o] ? pick[o] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (!rst_n) begin
        priority_mask[o] <= '0;
      end else if (|grant[o]) begin
        priority_mask[o] <= above(grant[o]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      granted[i] = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        granted[i] |= grant[o][i];
      end
    end
  end

  // CREDIT TAKES
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take_grant[s] = grant[s];
    end
  end

  // The local bin is decoded in the grant cycle, beside the arbiters, to
  // keep the decoder out of the map read.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int b = 0; b < BINS_PER_SLICE; b++) begin
        take_local[i][b] = (map_tag[i][LBIN_W-1:0] == LBIN_W'(b));
      end
    end
  end

  // SLICE OUTPUT REGISTERS
  for (genvar o = 0; o < SLICES; o++) begin : g_output
    logic [RAY_W-1:0]  ray_data;
    logic [LBIN_W-1:0] ray_bin;
    logic [RAY_W-1:0]  lane_data;

    assign send_marker[o] = marker_valid[o] && can_load[o];
    assign ray_load[o] = |grant[o];

    // The data and bin select on the pick, which the lane's ready does not
    // gate.
    always_comb begin
      ray_data = '0;
      ray_bin = '0;
      for (int i = 0; i < PORTS; i++) begin
        ray_data |= {RAY_W{pick[o][i]}} & head_ray[i];
        ray_bin |= {LBIN_W{pick[o][i]}} & map_tag_local[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= send_marker[o] || ray_load[o] || (out_valid[o] && !out_ready[o]);
      end
      if (send_marker[o] || ray_load[o]) begin
        out_flush[o] <= send_marker[o];
        out_bin[o] <= send_marker[o] ? marker_bin[o] : ray_bin;
      end
    end

    // The lane register loads whenever the lane is free, since the grant is
    // too late for a clock-gate enable. Without a grant it takes a word that
    // out_valid does not cover.
    rbd_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (can_load[o]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[o])
    );

    always_ff @(posedge lane_clk[o]) begin
      lane_data <= ray_data;
    end

    assign out_data[o] = lane_data;
  end

  assign marker_sent = send_marker;

  // SPILL OUTPUT
  // The data selects on the pick; the spill port takes it only with spill_valid.
  always_comb begin
    spill_data = '0;
    for (int i = 0; i < PORTS; i++) begin
      spill_data |= {RAY_W{pick[SLICES][i]}} & head_ray[i];
    end
  end

  assign spill_valid = |grant[SLICES];
  assign spill_new = |grant[SLICES][SLICES-1:0];
  assign reentry_granted = granted[SLICES] && !grant[SLICES][SLICES];

endmodule
