module rbd_scoreboard (
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic [rbd_pkg::SLICES-1:0]                ray_valid,
  input  logic [rbd_pkg::SLICES-1:0]                ray_ready,
  input  logic [rbd_pkg::SLICES-1:0][255:0]         ray_data,
  input  logic [rbd_pkg::SLICES-1:0]                pkt_valid,
  input  logic [rbd_pkg::SLICES-1:0]                pkt_first,
  input  logic [rbd_pkg::SLICES-1:0]                pkt_last,
  input  logic [rbd_pkg::SLICES-1:0][rbd_pkg::PBIN_W-1:0] pkt_bin,
  input  logic [rbd_pkg::SLICES-1:0][255:0]         pkt_data,
  input  logic [rbd_pkg::SLICES-1:0]                pkt_credit,
  input  logic                                      spill_write,     // W handshake
  input  logic [31:0]                               spill_write_id,
  input  logic                                      spill_busy       // any AXI valid
);

  import rbd_pkg::*;

  localparam int PBINS = 2 ** PBIN_W;
  localparam realtime NEVER = 1.0e30;

  typedef rbd_bench_pkg::box_config_t config_t;

  typedef struct {
    logic [255:0] data;
    int           source;
    realtime      t_accept;
    int           config_index;
    int           target;
    int           expected_hash;
    int           other_hash;
    int           expected_bin;
    int           bin_load;
    realtime      t_write;
    int           written_slice;
  } ray_t;

  typedef struct {
    int      hash;
    int      old_bin;
    int      new_bin;
    realtime t_start;
    realtime t_closed;
    realtime t_confirm;
  } map_change_t;

  typedef struct {
    bit [31:0] id;
    int        source;
    int        owner;
    int        bin_load;
    realtime   t_accept;
    realtime   t_write;
    bit        contended;
    bit        beat_near;
  } candidate_t;

  typedef struct {
    bit [31:0] id;
    int        bin;
    realtime   t_deliver;
    ray_t      ray;
  } deferred_t;

  // CONTROLS
  bit      enabled = 1'b0;
  realtime period_ps = 909.0;
  bit      quiet = 1'b0;               // no swap, balancer or apply can be under way
  bit      balancer_open = 1'b0;       // unknown balancer swaps may be under way
  realtime balancer_since = 0.0;

  // CONFIGURATION HISTORY
  config_t configs[$];
  realtime apply_start[$];
  realtime apply_end[$];

  // MAP
  int          map_now[MAP_ENTRIES];
  map_change_t map_changes[$];
  deferred_t   deferred[$];

  // RAYS
  ray_t        in_flight[bit [31:0]];
  bit          delivered[bit [31:0]];
  bit          forgotten[bit [31:0]];
  bit          spilled[bit [31:0]];
  int          target_of[bit [31:0]];
  int          hash_of_id[bit [31:0]];
  int          other_hash_of_id[bit [31:0]];
  int          delivered_bin[bit [31:0]];
  bit          loss_allowed[bit [31:0]];
  bit          must_spill[bit [31:0]];
  bit          age_probe[bit [31:0]];         // lone rays whose age flush is timed
  int          age_probe_limit = 0;           // AGE_LIMIT applied while they wait
  int          age_probe_seen = 0;
  int          age_probe_earliest = 0;
  int          age_probe_latest = 0;
  int          offered_by_bin[PBINS];

  // COUNTS SINCE THE LAST CORE RESET
  longint      rays_in[SLICES];
  longint      rays_written[SLICES];
  longint      packets[SLICES];
  longint      beats[SLICES];
  longint      delivered_total = 0;
  longint      accepted_total = 0;

  // PACKET FRAMING AND CREDITS
  bit          in_packet[SLICES];
  int          packet_bin[SLICES];
  int          packet_beats[SLICES];
  realtime     packet_start[SLICES];
  realtime     packet_write_last[SLICES];
  bit          packet_written[SLICES];
  realtime     previous_packet_end[SLICES];
  int          credits_estimate[SLICES];
  realtime     credit_low_time[SLICES];

  // LATENCY
  candidate_t  candidates[$];
  realtime     last_accept_source[SLICES];
  realtime     last_accept_owner[SLICES];
  realtime     last_spill_busy = -1.0e9;
  realtime     last_not_quiet = -1.0e9;
  int          intake_checked = 0;
  int          intake_worst = 0;
  int          packet_checked = 0;
  int          packet_worst = 0;

  int          reset_edges = 0;

  function automatic void fail(string message);
    rbd_bench_pkg::flag_error({"scoreboard: ", message});
  endfunction

  function automatic realtime now_ps();
    return $realtime / 1ps;
  endfunction

  function automatic int cycles_between(realtime earlier, realtime later);
    return int'((later - earlier) / period_ps + 0.5);
  endfunction

  // REFERENCE QUANTIZE AND HASH
  // The checking functions are kept out of line because Verilator otherwise copies them into every caller.
  function automatic logic [3:0] quantize_axis(logic [31:0] bits, logic signed [7:0] box_exp,
                                               logic signed [15:0] base);
    logic         sign = bits[31];
    int           exponent = int'(bits[30:23]);
    longint       mantissa = longint'({1'b1, bits[22:0]});
    longint       value;
    longint       whole;
    bit           fraction;
    int           k;
    longint       offset;
    if (exponent == 255 && bits[22:0] != 0)
      return 4'd0;
    if (exponent == 0) begin
      value = 0;
    end else if (exponent == 255) begin
      value = sign ? -(longint'(1) << 17) : (longint'(1) << 17) - 1;
    end else begin
      k = exponent - 127 - int'(box_exp);
      if (k >= 17) begin
        value = sign ? -(longint'(1) << 17) : (longint'(1) << 17) - 1;
      end else begin
        if (k < 0) begin
          whole = 0;
          fraction = 1'b1;
        end else begin
          whole = mantissa >> (23 - k);
          fraction = (mantissa & ((longint'(1) << (23 - k)) - 1)) != 0;
        end
        value = sign ? -whole - longint'(fraction) : whole;
      end
    end
    offset = value - longint'(base);
    if (offset < 0)
      return 4'd0;
    if (offset > 15)
      return 4'd15;
    return 4'(offset);
  endfunction

  function automatic logic [KEY_W-1:0] ray_key(logic [255:0] ray, config_t cfg);
    logic [2:0] octant = {ray[191], ray[159], ray[127]};
    logic [3:0] cells[3];
    for (int axis = 0; axis < 3; axis++)
      cells[axis] = quantize_axis(ray[32*axis +: 32], cfg.box_exp, signed'(cfg.base[axis]));
    return {octant, cells[2], cells[1], cells[0]};
  endfunction

  function automatic int key_hash(logic [KEY_W-1:0] key, config_t cfg);
    logic [HASH_W-1:0] hash;
    for (int i = 0; i < HASH_W; i++)
      hash[i] = ^(cfg.rows[i] & key);
    return int'(hash);
  endfunction

  function automatic int ray_hash(logic [255:0] ray, config_t cfg);
    return key_hash(ray_key(ray, cfg), cfg);
  endfunction

  function automatic config_t reset_config();
    config_t cfg;
    cfg.box_exp = '0;
    cfg.base = '0;
    for (int i = 0; i < 8; i++)
      cfg.rows[i] = KEY_W'(1) << i;
    return cfg;
  endfunction

  function automatic config_t current_config();
    return configs[configs.size() - 1];
  endfunction

  // MAP HELPERS
  function automatic int make_bin(int slice, int local_bin);
    return (slice << LBIN_W) | local_bin;
  endfunction

  function automatic int reset_bin(int hash);
    int physical = hash % (SLICES * BINS_PER_SLICE);
    return make_bin(physical / BINS_PER_SLICE, physical % BINS_PER_SLICE);
  endfunction

  function automatic int bin_slice(int bin);
    return bin >> LBIN_W;
  endfunction

  function automatic int bin_local(int bin);
    return bin & ((1 << LBIN_W) - 1);
  endfunction

  function automatic string bin_name(int bin);
    return $sformatf("%0d.%0d", bin_slice(bin), bin_local(bin));
  endfunction

  // The value a hash held when the ray entered and every value it took while the ray was in flight.
  // A ray that enters after its swap was seen closing the bins is granted only by the new entry,
  // either at the exchange in its map-read register or after it spilled and re-entered.
  function automatic bit bin_allowed(int hash, int bin, realtime t_accept, realtime t_deliver);
    int value_at_accept = reset_bin(hash);
    foreach (map_changes[i]) begin
      if (map_changes[i].hash != hash)
        continue;
      if (map_changes[i].t_confirm < t_accept || map_changes[i].t_closed <= t_accept)
        value_at_accept = map_changes[i].new_bin;
      else if (map_changes[i].t_start <= t_deliver && (bin == map_changes[i].old_bin || bin == map_changes[i].new_bin))
        return 1'b1;
    end
    return bin == value_at_accept;
  endfunction

  function automatic bit window_overlaps(realtime from_ps, realtime to_ps);
    foreach (apply_start[i])
      if (apply_start[i] <= to_ps && apply_end[i] >= from_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  // A spilled ray is hashed again at re-entry, so every configuration of its lifetime is allowed.
  function automatic bit delivery_allowed(bit [31:0] id, ray_t ray, int bin, realtime t_deliver);
    int last_config = ray.config_index;
    bit was_spilled = spilled.exists(id);
    if (ray.other_hash >= 0 && bin_allowed(ray.other_hash, bin, ray.t_accept, t_deliver))
      return 1'b1;
    if (ray.expected_hash >= 0)
      return bin_allowed(ray.expected_hash, bin, ray.t_accept, t_deliver);
    if (window_overlaps(ray.t_accept - 4 * period_ps, ray.t_accept + 16 * period_ps))
      return 1'b1;
    if (was_spilled) begin
      if (window_overlaps(ray.t_accept, t_deliver))
        return 1'b1;
      last_config = configs.size() - 1;
    end
    for (int c = ray.config_index; c <= last_config; c++)
      if (bin_allowed(ray_hash(ray.data, configs[c]), bin, ray.t_accept, t_deliver))
        return 1'b1;
    return 1'b0;
  endfunction

  // CONTROL FROM THE TESTS
  function automatic void apply_config(config_t cfg, realtime from_ps, realtime to_ps);
    configs.push_back(cfg);
    apply_start.push_back(from_ps);
    apply_end.push_back(to_ps);
  endfunction

  function automatic void note_offer(bit [31:0] id, int bin, int expected_hash, int other_hash = -1);
    target_of[id] = bin;
    offered_by_bin[bin]++;
    if (expected_hash >= 0)
      hash_of_id[id] = expected_hash;
    if (other_hash >= 0)
      other_hash_of_id[id] = other_hash;
  endfunction

  function automatic int outstanding(int bin);
    return offered_by_bin[bin];
  endfunction

  function automatic void swap_requested(int hash_a, int hash_b);
    int bin_a = map_now[hash_a];
    int bin_b = map_now[hash_b];
    if (bin_a == bin_b)
      return;
    map_changes.push_back('{hash_a, bin_a, bin_b, now_ps(), NEVER, NEVER});
    map_changes.push_back('{hash_b, bin_b, bin_a, now_ps(), NEVER, NEVER});
    map_now[hash_a] = bin_b;
    map_now[hash_b] = bin_a;
  endfunction

  function automatic void swap_seen_closed(int hash_a, int hash_b);
    realtime t_now = now_ps();
    foreach (map_changes[i])
      if ((map_changes[i].hash == hash_a || map_changes[i].hash == hash_b) && map_changes[i].t_confirm == NEVER)
        map_changes[i].t_closed = t_now;
  endfunction

  function automatic void open_balancer();
    balancer_open = 1'b1;
    balancer_since = now_ps();
  endfunction

  // A snapshot of the live map, taken with no swap in progress, settles every swap seen so far.
  function automatic int map_observed(int snapshot[MAP_ENTRIES], realtime window_start);
    int changed = 0;
    realtime t_now = now_ps();
    for (int h = 0; h < MAP_ENTRIES; h++) begin
      if (snapshot[h] == map_now[h])
        continue;
      if (!balancer_open)
        fail($sformatf("map entry %0d reads %s, expected %s", h, bin_name(snapshot[h]), bin_name(map_now[h])));
      map_changes.push_back('{h, map_now[h], snapshot[h], (balancer_since > window_start) ? balancer_since : window_start, NEVER, t_now});
      map_now[h] = snapshot[h];
      changed++;
    end
    foreach (map_changes[i])
      if (map_changes[i].t_confirm == NEVER)
        map_changes[i].t_confirm = t_now;
    recheck_deferred(1'b0);
    return changed;
  endfunction

  function automatic void recheck_deferred(bit final_check);
    deferred_t waiting[$];
    foreach (deferred[i]) begin
      if (delivery_allowed(deferred[i].id, deferred[i].ray, deferred[i].bin, deferred[i].t_deliver))
        continue;
      if (final_check || !balancer_open)
        fail($sformatf("ray %h from cluster %0d delivered in bin %s, which its hash never mapped to",
                       deferred[i].id, deferred[i].ray.source, bin_name(deferred[i].bin)));
      else
        waiting.push_back(deferred[i]);
    end
    deferred = waiting;
  endfunction

  function automatic void close_balancer();
    balancer_open = 1'b0;
    recheck_deferred(1'b1);
  endfunction

  function automatic void allow_loss(bit [31:0] id);
    loss_allowed[id] = 1'b1;
  endfunction

  // A ray offered while both bins of its swap are closed may reach a bin only through the spill buffer.
  function automatic void expect_spill(bit [31:0] id);
    must_spill[id] = 1'b1;
  endfunction

  function automatic int stored_in(int slice);
    int count = 0;
    foreach (in_flight[id])
      if (in_flight[id].t_write != 0.0 && in_flight[id].written_slice == slice)
        count++;
    return count;
  endfunction

  function automatic int in_flight_count();
    return in_flight.num();
  endfunction

  function automatic int missing_count();
    int count = 0;
    foreach (in_flight[id])
      if (!loss_allowed.exists(id))
        count++;
    return count;
  endfunction

  function automatic void report_missing(int limit);
    int shown = 0;
    foreach (in_flight[id]) begin
      if (loss_allowed.exists(id))
        continue;
      if (shown < limit)
        fail($sformatf("ray %h from cluster %0d (bin %s, spilled %0d, written %0d) was never delivered",
                       id, in_flight[id].source, bin_name(in_flight[id].expected_bin), spilled.exists(id),
                       in_flight[id].t_write != 0.0));
      shown++;
    end
    if (shown > limit)
      fail($sformatf("%0d more rays were never delivered", shown - limit));
  endfunction

  function automatic void check_losses_undelivered();
    foreach (loss_allowed[id])
      if (delivered.exists(id))
        fail($sformatf("ray %h was lost by a spill error but was delivered", id));
  endfunction

  function automatic void print_latency();
    $display("latency intake_to_write worst %0d cycles over %0d uncontended rays", intake_worst, intake_checked);
    $display("latency ready_to_first_beat worst %0d cycles over %0d idle packets", packet_worst, packet_checked);
    if (intake_checked == 0)
      fail("no uncontended ray was seen, so the intake latency went unchecked");
    if (packet_checked == 0)
      fail("no packet left an idle dispatcher, so the packet latency went unchecked");
  endfunction

  // CORE RESET
  // Rays accepted before a core reset are discarded by the design, so they are forgotten here.
  function automatic void forget_everything();
    foreach (in_flight[id]) begin
      forgotten[id] = 1'b1;
      if (target_of.exists(id))
        offered_by_bin[target_of[id]]--;
    end
    in_flight.delete();
    if (deferred.size() > 0)
      recheck_deferred(1'b1);
    deferred.delete();
    candidates.delete();
    map_changes.delete();
    for (int h = 0; h < MAP_ENTRIES; h++)
      map_now[h] = reset_bin(h);
    configs.push_back(reset_config());
    apply_start.push_back(now_ps());
    apply_end.push_back(now_ps());
    for (int n = 0; n < SLICES; n++) begin
      rays_in[n] = 0;
      rays_written[n] = 0;
      packets[n] = 0;
      beats[n] = 0;
      in_packet[n] = 1'b0;
      credits_estimate[n] = PKT_CREDITS;
      previous_packet_end[n] = now_ps();
    end
  endfunction

  initial begin
    configs.push_back(reset_config());
    apply_start.push_back(0.0);
    apply_end.push_back(0.0);
    for (int h = 0; h < MAP_ENTRIES; h++)
      map_now[h] = reset_bin(h);
    for (int b = 0; b < PBINS; b++)
      offered_by_bin[b] = 0;
    for (int n = 0; n < SLICES; n++) begin
      rays_in[n] = 0;
      rays_written[n] = 0;
      packets[n] = 0;
      beats[n] = 0;
      in_packet[n] = 1'b0;
      packet_bin[n] = 0;
      packet_beats[n] = 0;
      packet_start[n] = 0.0;
      packet_write_last[n] = 0.0;
      packet_written[n] = 1'b0;
      previous_packet_end[n] = 0.0;
      credits_estimate[n] = PKT_CREDITS;
      credit_low_time[n] = 0.0;
      last_accept_source[n] = -1.0e9;
      last_accept_owner[n] = -1.0e9;
    end
  end

  // ACCEPTED RAYS
  function automatic void accept(int n, logic [255:0] data);
    bit [31:0] id = data[255:224];
    ray_t ray;
    realtime t_now = now_ps();
    int owner;
    if (in_flight.exists(id) || delivered.exists(id) || forgotten.exists(id)) begin
      fail($sformatf("bench reused ray id %h", id));
      return;
    end
    ray.data = data;
    ray.source = n;
    ray.t_accept = t_now;
    ray.config_index = configs.size() - 1;
    ray.target = target_of.exists(id) ? target_of[id] : -1;
    ray.expected_hash = hash_of_id.exists(id) ? hash_of_id[id] : -1;
    ray.other_hash = other_hash_of_id.exists(id) ? other_hash_of_id[id] : -1;
    ray.expected_bin = map_now[ray.expected_hash >= 0 ? ray.expected_hash : ray_hash(data, current_config())];
    ray.bin_load = offered_by_bin[ray.expected_bin] - 1;
    ray.t_write = 0.0;
    ray.written_slice = -1;
    in_flight[id] = ray;
    rays_in[n]++;
    accepted_total++;

    // Rays that meet no other traffic on their way are timed
    owner = bin_slice(ray.expected_bin);
    foreach (candidates[i])
      if (candidates[i].t_write == 0.0 && (candidates[i].source == n || candidates[i].owner == owner))
        candidates[i].contended = 1'b1;
    if (quiet && t_now - last_accept_source[n] > 12 * period_ps && t_now - last_accept_owner[owner] > 12 * period_ps
        && t_now - last_spill_busy > 12 * period_ps && t_now - last_not_quiet > 12 * period_ps)
      candidates.push_back('{id, n, owner, ray.bin_load, t_now, 0.0, 1'b0, 1'b0});
    last_accept_source[n] = t_now;
    last_accept_owner[owner] = t_now;
  endfunction

  // SRAM WRITES
  function automatic void take_write_log();
    while (rbd_bench_pkg::write_log.size() > 0) begin
      rbd_bench_pkg::sram_write_t entry = rbd_bench_pkg::write_log.pop_front();
      if (!in_flight.exists(entry.ray_id))
        continue;
      if (in_flight[entry.ray_id].t_write != 0.0)
        fail($sformatf("ray %h written to SRAM twice", entry.ray_id));
      if (must_spill.exists(entry.ray_id) && !spilled.exists(entry.ray_id))
        fail($sformatf("ray %h, offered while its swap had closed both bins, was written in slice %0d without spilling",
                       entry.ray_id, entry.slice));
      in_flight[entry.ray_id].t_write = entry.time_ps;
      in_flight[entry.ray_id].written_slice = entry.slice;
      rays_written[entry.slice]++;
      foreach (candidates[i])
        if (candidates[i].id == entry.ray_id)
          candidates[i].t_write = entry.time_ps;
    end
  endfunction

  // "No contention" means that within 12 cycles before the ray and until its SRAM write, no other ray
  // entered from its cluster or for its owner slice, the spill port was idle and no swap or apply could
  // be under way. The owner's dispatcher may only share the banks if the bin has at least five free slots.
  function automatic void judge_candidates();
    candidate_t waiting[$];
    realtime t_now = now_ps();
    foreach (candidates[i]) begin
      candidate_t c = candidates[i];
      int latency;
      if (c.t_write == 0.0) begin
        if (t_now - c.t_accept > 64 * period_ps)
          c.contended = 1'b1;
        else begin
          waiting.push_back(c);
          continue;
        end
      end
      if (t_now < c.t_write + 8 * period_ps) begin
        waiting.push_back(c);
        continue;
      end
      if (c.contended || (c.beat_near && c.bin_load > 3))
        continue;
      latency = cycles_between(c.t_accept, c.t_write) + 1;
      intake_checked++;
      if (latency > intake_worst)
        intake_worst = latency;
      if (latency > 12)
        fail($sformatf("ray %h from cluster %0d took %0d cycles from intake to its SRAM write, limit 12", c.id, c.source, latency));
    end
    candidates = waiting;
  endfunction

  // DELIVERED BEATS
  function automatic void beat(int n, logic first, logic last, int bin, logic [255:0] data);
    bit [31:0] id = data[255:224];
    realtime t_now = now_ps();
    ray_t ray;
    beats[n]++;
    credits_estimate[n]--;

    // Framing
    if (first) begin
      if (in_packet[n])
        fail($sformatf("cluster %0d: packet for bin %s starts before the last beat of bin %s", n, bin_name(bin), bin_name(packet_bin[n])));
      in_packet[n] = 1'b1;
      packet_bin[n] = bin;
      packet_beats[n] = 0;
      packet_start[n] = t_now;
      packet_write_last[n] = 0.0;
      packet_written[n] = 1'b1;
      packets[n]++;
    end else if (!in_packet[n]) begin
      fail($sformatf("cluster %0d: beat without a first beat", n));
      in_packet[n] = 1'b1;
      packet_bin[n] = bin;
      packet_beats[n] = 0;
      packet_start[n] = t_now;
    end
    packet_beats[n]++;
    if (bin != packet_bin[n])
      fail($sformatf("cluster %0d: bin changes from %s to %s inside a packet", n, bin_name(packet_bin[n]), bin_name(bin)));
    if (packet_beats[n] > SLOTS)
      fail($sformatf("cluster %0d: packet for bin %s has more than %0d beats", n, bin_name(bin), SLOTS));
    if (bin_slice(bin) != n)
      fail($sformatf("cluster %0d: packet carries bin %s of another slice", n, bin_name(bin)));

    // Ray
    if (!in_flight.exists(id)) begin
      if (delivered.exists(id))
        fail($sformatf("cluster %0d: ray %h delivered twice", n, id));
      else if (forgotten.exists(id))
        fail($sformatf("cluster %0d: ray %h accepted before a core reset was delivered after it", n, id));
      else
        fail($sformatf("cluster %0d: ray %h was never offered", n, id));
    end else begin
      ray = in_flight[id];
      in_flight.delete(id);
      delivered[id] = 1'b1;
      delivered_bin[id] = bin;
      delivered_total++;
      if (ray.target >= 0)
        offered_by_bin[ray.target]--;
      if (data != ray.data)
        fail($sformatf("cluster %0d: ray %h delivered with changed contents", n, id));
      if (ray.t_write == 0.0)
        fail($sformatf("cluster %0d: ray %h delivered without an SRAM write", n, id));
      else if (ray.written_slice != n)
        fail($sformatf("cluster %0d: ray %h was written in slice %0d", n, id, ray.written_slice));
      if (ray.t_write == 0.0)
        packet_written[n] = 1'b0;
      else if (ray.t_write > packet_write_last[n])
        packet_write_last[n] = ray.t_write;
      if (!delivery_allowed(id, ray, bin, t_now)) begin
        if (balancer_open)
          deferred.push_back('{id, bin, t_now, ray});
        else begin
          string hashes = "";
          for (int c = 0; c < configs.size(); c++)
            hashes = {hashes, $sformatf(" %0d", ray_hash(ray.data, configs[c]))};
          fail($sformatf("cluster %0d: ray %h (hash %0d) delivered in bin %s, expected %s, accepted %0.0f ps, hashes under each configuration:%s",
                         n, id, ray.expected_hash >= 0 ? ray.expected_hash : ray_hash(ray.data, configs[ray.config_index]),
                         bin_name(bin), bin_name(ray.expected_bin), ray.t_accept, hashes));
        end
      end
    end

    // A lone ray leaves by age, no earlier than AGE_LIMIT - 1 ticks of 16 cycles after its write
    if (age_probe.exists(id) && ray.t_write != 0.0) begin
      int waited = cycles_between(ray.t_write, t_now);
      if (age_probe_seen == 0 || waited < age_probe_earliest)
        age_probe_earliest = waited;
      if (waited > age_probe_latest)
        age_probe_latest = waited;
      age_probe_seen++;
      if (!(first && last))
        fail($sformatf("cluster %0d: lone ray %h of bin %s was sent in a packet of several beats", n, id, bin_name(bin)));
      else if (waited < 16 * (age_probe_limit - 1) || waited > 16 * age_probe_limit + 32)
        fail($sformatf("cluster %0d: lone ray %h of bin %s was sent %0d cycles after its write, AGE_LIMIT %0d allows %0d to %0d",
                       n, id, bin_name(bin), waited, age_probe_limit, 16 * (age_probe_limit - 1), 16 * age_probe_limit + 32));
    end

    // Uncontended rays lose their claim when their owner dispatches near their write
    foreach (candidates[i])
      if (candidates[i].owner == n && (candidates[i].t_write == 0.0 || t_now <= candidates[i].t_write + 6 * period_ps))
        candidates[i].beat_near = 1'b1;

    // Packet end and its latency in an idle dispatcher with credits
    if (last) begin
      in_packet[n] = 1'b0;
      if (packet_beats[n] == SLOTS && packet_written[n] && quiet
          && previous_packet_end[n] <= packet_write_last[n] && credit_low_time[n] < packet_write_last[n]
          && packet_write_last[n] - last_not_quiet > 16 * period_ps) begin
        int latency = cycles_between(packet_write_last[n], packet_start[n]);
        packet_checked++;
        if (latency > packet_worst)
          packet_worst = latency;
        if (latency > 6)
          fail($sformatf("cluster %0d: first beat of bin %s came %0d cycles after the bin was ready, limit 6", n, bin_name(bin), latency));
      end
      previous_packet_end[n] = t_now;
    end
  endfunction

  // MONITOR
  always @(posedge core_clk) begin
    if (!quiet)
      last_not_quiet = now_ps();
    if (spill_busy)
      last_spill_busy = now_ps();
    if (!enabled) begin
      reset_edges = 0;
    end else if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 1)
        forget_everything();
      for (int n = 0; n < SLICES; n++) begin
        if (reset_edges >= 4 && ray_ready[n])
          fail($sformatf("cluster %0d: clu_ray_ready is high in core reset", n));
        if (reset_edges >= 4 && pkt_valid[n])
          fail($sformatf("cluster %0d: clu_pkt_valid is high in core reset", n));
        if (ray_valid[n] && ray_ready[n]) begin
          forgotten[ray_data[n][255:224]] = 1'b1;
          if (target_of.exists(ray_data[n][255:224]))
            offered_by_bin[target_of[ray_data[n][255:224]]]--;
        end
      end
      rbd_bench_pkg::write_log.delete();
    end else begin
      reset_edges = 0;
      take_write_log();
      if (spill_write)
        spilled[spill_write_id] = 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        if (ray_valid[n] && ray_ready[n])
          accept(n, ray_data[n]);
        if (pkt_valid[n])
          beat(n, pkt_first[n], pkt_last[n], int'(pkt_bin[n]), pkt_data[n]);
        if (pkt_credit[n])
          credits_estimate[n]++;
        if (credits_estimate[n] < SLOTS)
          credit_low_time[n] = now_ps();
      end
      judge_candidates();
    end
  end

endmodule
