// Bin map, per-bin slot credits and open state, and the swap sequencer.
module rbd_bin_table
  import rbd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // MAP READ FOR THE CROSSBAR INPUTS
  input  logic [SLICES:0][MAP_ENTRIES-1:0]   lookup_hot,
  output logic [SLICES:0][PBIN_W-1:0]        lookup_tag,

  // GRANT AND CREDIT RETURN
  output logic [SLICES*BINS_PER_SLICE-1:0]   routable,
  output logic [SLICES*BINS_PER_SLICE-1:0]   route_sure,     // routable at the next edge
  output logic [SLICES*BINS_PER_SLICE-1:0]   route_if_free,  // unless a ray takes its credit now
  input  logic [SLICES-1:0][SLICES:0]        take_grant,    // output slice, input
  input  logic [SLICES:0][BINS_PER_SLICE-1:0] take_local,   // one-hot local bin of each input
  input  logic [SLICES-1:0]                  credit_valid,
  input  logic [SLICES-1:0][LBIN_W-1:0]      credit_bin,

  // FLUSH MARKERS
  output logic [SLICES-1:0]                  marker_valid,
  output logic [SLICES-1:0][LBIN_W-1:0]      marker_bin,
  input  logic [SLICES-1:0]                  marker_sent,

  // SWAP REQUESTS
  input  logic                               ring_swap_valid,
  input  logic [HASH_W-1:0]                  ring_swap_a,
  input  logic [HASH_W-1:0]                  ring_swap_b,
  input  logic                               balance_swap_valid,
  input  logic [HASH_W-1:0]                  balance_swap_a,
  input  logic [HASH_W-1:0]                  balance_swap_b,

  // EXCHANGE, FOR RETAGGING THE MAP-READ REGISTERS
  output logic                               exchange,
  output logic [HASH_W-1:0]                  swap_hash_a,
  output logic [HASH_W-1:0]                  swap_hash_b,
  output logic [PBIN_W-1:0]                  swap_bin_a,
  output logic [PBIN_W-1:0]                  swap_bin_b,

  // BALANCER MAP PORT
  input  logic [HASH_W-1:0]                  scan_hash,
  output logic [1:0]                         scan_slice,

  // STATUS
  output logic [MAP_ENTRIES-1:0][PBIN_W-1:0] map_state,
  output logic [SLICES*BINS_PER_SLICE-1:0][3:0] credit_state,
  output logic [15:0]                        swap_count,
  output logic                               swap_busy
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int BINS = SLICES * BINS_PER_SLICE;
  localparam logic [3:0] FULL = 4'(SLOTS);

  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_READ,
    SWAP_CLOSE,
    SWAP_WAIT
  } swap_state_t;

  logic [MAP_ENTRIES-1:0][PBIN_W-1:0] map;
  logic [BINS-1:0][3:0]               credit;
  logic [BINS-1:0]                    open;
  logic [BINS-1:0]                    take;
  logic [BINS-1:0]                    give;
  logic [BINS-1:0]                    open_next;
  logic [BINS-1:0][3:0]               credit_taken;   // next credit if a ray takes one
  logic [BINS-1:0][3:0]               credit_kept;
  logic [SLICES-1:0]                  return_valid;
  logic [SLICES-1:0][LBIN_W-1:0]      return_bin;

  swap_state_t       state;
  logic              held_valid;
  logic              held_load;
  logic [HASH_W-1:0] held_a;
  logic [HASH_W-1:0] held_b;
  logic              marker_a;
  logic              marker_b;
  logic              drained;
  logic              close;
  logic              exchange_ready;
  logic [PBIN_W-1:0] lookup_a;
  logic [PBIN_W-1:0] lookup_b;
  logic [MAP_ENTRIES-1:0] swap_hot_a;   // one-hot swap_hash_a
  logic [MAP_ENTRIES-1:0] swap_hot_b;
  logic              marker_a_next;
  logic              marker_b_next;
  logic [SLICES-1:0] marker_valid_next;
  logic [SLICES-1:0][LBIN_W-1:0] marker_bin_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PBIN_W-1:0] scan_entry;       // only the slice field is scanned
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [PBIN_W-1:0] reset_entry(input int hash);
    int physical;
    physical = hash % BINS;
    return {2'(physical / BINS_PER_SLICE), LBIN_W'(physical % BINS_PER_SLICE)};
  endfunction

  function automatic int bin_index(input logic [PBIN_W-1:0] tag);
    return int'(tag[PBIN_W-1 -: 2]) * BINS_PER_SLICE + int'(tag[LBIN_W-1:0]);
  endfunction

  // MAP READ
  // A ray pushed in the exchange cycle reads the old entry, and the crossbar
  // retags it on its way into the queue.
  always_comb begin
    for (int i = 0; i <= SLICES; i++) begin
      lookup_tag[i] = '0;
      for (int h = 0; h < MAP_ENTRIES; h++) begin
        lookup_tag[i] |= {PBIN_W{lookup_hot[i][h]}} & map[h];
      end
    end
  end

  assign scan_entry = map[scan_hash];
  assign scan_slice = scan_entry[PBIN_W-1 -: 2];

  // CREDIT RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= credit_valid;
    end
    return_bin <= credit_bin;
  end

  // CREDIT TAKES
  for (genvar s = 0; s < SLICES; s++) begin : g_take_slice
    for (genvar b = 0; b < BINS_PER_SLICE; b++) begin : g_take_bin
      logic [SLICES:0] by_input;

      for (genvar i = 0; i <= SLICES; i++) begin : g_take_input
        assign by_input[i] = take_grant[s][i] && take_local[i][b];
      end

      assign take[s * BINS_PER_SLICE + b] = |by_input;
    end
  end

  // CREDITS AND OPEN STATE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BINS_PER_SLICE; b++) begin
        give[s * BINS_PER_SLICE + b] = return_valid[s] && return_bin[s] == LBIN_W'(b);
      end
    end
    for (int p = 0; p < BINS; p++) begin
      open_next[p] = open[p];
      if (close && (p == bin_index(swap_bin_a) || p == bin_index(swap_bin_b))) begin
        open_next[p] = 1'b0;
      end else if (exchange && (p == bin_index(swap_bin_a) || p == bin_index(swap_bin_b))) begin
        open_next[p] = 1'b1;
      end
    end
  end

  // A bin is routable at the next edge if it stays open and has a credit
  // left after this cycle's take and return. Both next credits come from
  // registers, so the late take only picks one.
  always_comb begin
    for (int p = 0; p < BINS; p++) begin
      credit_taken[p] = give[p] ? credit[p] : credit[p] - 4'd1;
      credit_kept[p] = give[p] ? credit[p] + 4'd1 : credit[p];
      route_sure[p] = open_next[p] && (give[p] || credit[p] > 4'd1);
      route_if_free[p] = open_next[p] && !give[p] && credit[p] == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit   <= {BINS{FULL}};
      open     <= '1;
      routable <= '1;
    end else begin
      open <= open_next;
      for (int p = 0; p < BINS; p++) begin
        credit[p] <= take[p] ? credit_taken[p] : credit_kept[p];
        routable[p] <= route_sure[p] || (route_if_free[p] && !take[p]);

        if (reset_seen) begin
          assert (!(take[p] && !give[p] && credit[p] == 4'd0));
          assert (!(give[p] && !take[p] && credit[p] == FULL));
        end
      end
    end
  end

  // SWAP REQUESTS
  // One ring request waits while a swap runs, and a further one is dropped.
  // A balancer proposal that finds the sequencer busy is dropped as well.
  assign held_load = ring_swap_valid && (!held_valid || state == SWAP_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (state == SWAP_IDLE) begin
      held_valid <= 1'b0;
    end
    if (held_load) begin
      held_a <= ring_swap_a;
      held_b <= ring_swap_b;
    end
  end

  // SWAP SEQUENCER
  // The two map entries are read into registers a cycle ahead of the
  // close, which keeps the 128-entry reads off the close and count logic.
  // Reads and the exchange select entries by one-hot copies of the hashes.
  always_comb begin
    lookup_a = '0;
    lookup_b = '0;
    for (int h = 0; h < MAP_ENTRIES; h++) begin
      lookup_a |= {PBIN_W{swap_hot_a[h]}} & map[h];
      lookup_b |= {PBIN_W{swap_hot_b[h]}} & map[h];
    end
  end
  assign close = (state == SWAP_CLOSE) && (swap_bin_a != swap_bin_b);
  assign drained = !marker_a && !marker_b && credit[bin_index(swap_bin_a)] == FULL && credit[bin_index(swap_bin_b)] == FULL;
  // The ready flag is set only in the wait state, so it is the exchange
  // strobe itself, which fans out to the whole map.
  assign exchange = exchange_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= SWAP_IDLE;
      swap_count     <= '0;
      exchange_ready <= 1'b0;
    end else begin
      exchange_ready <= 1'b0;
      case (state)
        SWAP_IDLE: begin
          if (held_valid || balance_swap_valid) begin
            state <= SWAP_READ;
          end
        end
        SWAP_READ: begin
          state <= SWAP_CLOSE;
        end
        SWAP_CLOSE: begin
          if (close) begin
            state <= SWAP_WAIT;
          end else begin
            state      <= SWAP_IDLE;
            swap_count <= swap_count + 16'd1;
          end
        end
        default: begin
          // Closed bins take no credit, so a drained pair stays drained and
          // the check can be registered ahead of the exchange.
          exchange_ready <= drained && !exchange;
          if (exchange) begin
            state      <= SWAP_IDLE;
            swap_count <= swap_count + 16'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SWAP_IDLE) begin
      swap_hash_a <= held_valid ? held_a : balance_swap_a;
      swap_hash_b <= held_valid ? held_b : balance_swap_b;
      swap_hot_a  <= MAP_ENTRIES'(1) << (held_valid ? held_a : balance_swap_a);
      swap_hot_b  <= MAP_ENTRIES'(1) << (held_valid ? held_b : balance_swap_b);
    end
    if (state == SWAP_READ) begin
      swap_bin_a <= lookup_a;
      swap_bin_b <= lookup_b;
    end
  end

  assign swap_busy = (state != SWAP_IDLE);

  // MAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < MAP_ENTRIES; h++) begin
        map[h] <= reset_entry(h);
      end
    end else if (exchange) begin
      for (int h = 0; h < MAP_ENTRIES; h++) begin
        if (swap_hot_b[h]) begin
          map[h] <= swap_bin_a;
        end else if (swap_hot_a[h]) begin
          map[h] <= swap_bin_b;
        end
      end
    end
  end

  // FLUSH MARKERS
  // Both bins can belong to one slice, and the marker of bin A then goes first.
  // The per-slice marker outputs are registers, because they gate the
  // crossbar's grant.
  always_comb begin
    marker_a_next = marker_a;
    marker_b_next = marker_b;
    if (close) begin
      marker_a_next = 1'b1;
      marker_b_next = 1'b1;
    end else begin
      if (marker_sent[swap_bin_a[PBIN_W-1 -: 2]] && marker_a) begin
        marker_a_next = 1'b0;
      end
      if (marker_sent[swap_bin_b[PBIN_W-1 -: 2]] && marker_b && !(marker_a && swap_bin_a[PBIN_W-1 -: 2] == swap_bin_b[PBIN_W-1 -: 2])) begin
        marker_b_next = 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      marker_valid_next[s] = 1'b0;
      marker_bin_next[s] = swap_bin_b[LBIN_W-1:0];
      if (marker_a_next && swap_bin_a[PBIN_W-1 -: 2] == 2'(s)) begin
        marker_valid_next[s] = 1'b1;
        marker_bin_next[s] = swap_bin_a[LBIN_W-1:0];
      end else if (marker_b_next && swap_bin_b[PBIN_W-1 -: 2] == 2'(s)) begin
        marker_valid_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_a <= 1'b0;
      marker_b <= 1'b0;
      marker_valid <= '0;
    end else begin
      marker_a <= marker_a_next;
      marker_b <= marker_b_next;
      marker_valid <= marker_valid_next;
    end
    marker_bin <= marker_bin_next;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!exchange_ready || state == SWAP_WAIT);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rst_n && reset_seen) begin
        assert (marker_valid[s] == ((marker_a && swap_bin_a[PBIN_W-1 -: 2] == 2'(s)) || (marker_b && swap_bin_b[PBIN_W-1 -: 2] == 2'(s))));
      end
    end
  end

  assign map_state = map;
  assign credit_state = credit;

endmodule
