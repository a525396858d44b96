// Per-hash arrival counters and the epoch scan that proposes one swap.
module rbd_balancer
  import rbd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // CONFIGURATION
  input  logic                          enable,
  input  logic [15:0]                   threshold,
  input  logic [23:0]                   epoch_length,

  // ARRIVALS AT THE MAP-READ REGISTERS
  input  logic [SLICES:0]               arrival_valid,
  input  logic [SLICES:0][HASH_W-1:0]   arrival_hash,

  // MAP PORT
  output logic [HASH_W-1:0]             scan_hash,
  input  logic [1:0]                    scan_slice,

  // PROPOSAL
  output logic                          propose_valid,
  output logic [HASH_W-1:0]             propose_a,
  output logic [HASH_W-1:0]             propose_b,

  // STATUS
  input  logic [HASH_W-1:0]             read_hash,
  output logic [15:0]                   read_count
);

  localparam int COUNT_W = 12;
  localparam int LOAD_W = COUNT_W + HASH_W;
  localparam int PORTS = SLICES + 1;
  localparam int POINTER_W = $clog2(PORTS);

  typedef enum logic [1:0] {
    PHASE_COUNT,
    PHASE_SCAN,
    PHASE_PICK
  } phase_t;

  logic [MAP_ENTRIES-1:0][COUNT_W-1:0] count;
  logic [POINTER_W-1:0]         tally_pointer;   // input looked at first
  logic [POINTER_W-1:0]         tally_next;      // input after the one counted
  logic                         tally_found;
  logic [HASH_W-1:0]            tally_choice;
  logic                         tally_valid;
  logic [HASH_W-1:0]            tally_hash;
  logic [COUNT_W-1:0]           tally_read;
  logic                         update_valid;
  logic [HASH_W-1:0]            update_hash;
  logic [COUNT_W-1:0]           update_count;
  logic [COUNT_W-1:0]           update_next;
  logic [MAP_ENTRIES-1:0]       update_select;   // one-hot hash of the update
  logic [MAP_ENTRIES-1:0]       scan_select;     // one-hot hash being scanned
  phase_t                       phase;
  logic [23:0]                  epoch_timer;
  logic                         epoch_due;       // the timer reaches the length in this cycle
  logic                         epoch_end;
  logic                         scan_last;

  // scan pipeline
  localparam int GROUP_W = 4;
  localparam int GROUPS = MAP_ENTRIES / (2 ** GROUP_W);

  logic                         group_valid;
  logic [GROUPS-1:0][COUNT_W-1:0] group_count;   // entry of the scan hash in each group
  logic [HASH_W-1:0]            group_hash;
  logic [1:0]                   group_slice;
  logic                         sample_valid;
  logic [COUNT_W-1:0]           sample_count;
  logic [HASH_W-1:0]            sample_hash;
  logic [1:0]                   sample_slice;

  // per-slice results
  logic [SLICES-1:0]              seen;
  logic [SLICES-1:0][LOAD_W-1:0]  load;
  logic [SLICES-1:0][COUNT_W-1:0] hot_count;
  logic [SLICES-1:0][HASH_W-1:0]  hot_hash;
  logic [SLICES-1:0][COUNT_W-1:0] cold_count;
  logic [SLICES-1:0][HASH_W-1:0]  cold_hash;

  // pick
  logic [2:0]                   pick_index;
  logic [1:0]                   pick_slice;
  logic [1:0]                   busiest;
  logic [1:0]                   idlest;
  logic                         propose_ready;
  logic [LOAD_W-1:0]            busiest_load;
  logic [LOAD_W-1:0]            idlest_load;

  // ARRIVAL SAMPLING
  // One arrival a cycle is counted, taken in rotation over the five
  // inputs, so the counters hold a sample of each hash's traffic. A full
  // count of five arrivals a cycle needs an adder per hash, which cost
  // about 20,000 cells and missed the clock by 570 ps at placement.
  // The next search starts after the input just counted, so an idle input
  // passes its turn to no one and inputs with equal rates get equal shares.
  always_comb begin
    tally_found  = 1'b0;
    tally_choice = '0;
    tally_next   = tally_pointer;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      int port;
      port = (int'(tally_pointer) + offset) % PORTS;
      if (arrival_valid[port]) begin
        tally_found  = 1'b1;
        tally_choice = arrival_hash[port];
        tally_next   = POINTER_W'((port + 1) % PORTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally_pointer <= '0;
      tally_valid   <= 1'b0;
    end else begin
      tally_pointer <= tally_next;
      tally_valid   <= tally_found && phase != PHASE_SCAN;
    end
    tally_hash <= tally_choice;
  end

  // COUNTERS
  // The update takes two cycles: the first reads the counter and decodes
  // its hash, the second writes it. A hash sampled in two cycles running
  // takes the value being written instead of the stale read. The scan reads
  // separately, since no update is pending during the scan.
  assign tally_read = count[tally_hash];
  assign update_next = (update_count == '1) ? update_count : update_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= tally_valid && phase != PHASE_SCAN && !epoch_end;
    end
    update_hash <= tally_hash;
    update_count <= (update_valid && update_hash == tally_hash) ? update_next : tally_read;
    for (int h = 0; h < MAP_ENTRIES; h++) begin
      update_select[h] <= (tally_hash == HASH_W'(h));
    end
  end

  // The scan clears each counter through a one-hot pointer, so no
  // decoder sits in front of the counter array. The pointer is zero
  // outside the scan and no update is pending during it, so the counters
  // need no phase decode.
  assign epoch_end = (phase == PHASE_COUNT) && epoch_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_select <= '0;
    end else if (epoch_end) begin
      scan_select <= MAP_ENTRIES'(1);
    end else if (phase == PHASE_SCAN) begin
      scan_select <= scan_select << 1;
    end else begin
      scan_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int h = 0; h < MAP_ENTRIES; h++) begin
        if (scan_select[h]) begin
          count[h] <= '0;
        end else if (update_valid && update_select[h]) begin
          count[h] <= update_next;
        end
      end
    end
  end

  // The status read is registered, so it trails the counters by a cycle.
  always_ff @(posedge clk) begin
    read_count <= 16'(count[read_hash]);
  end

  // EPOCH
  // The end of the epoch is compared a cycle ahead, for the timer value of
  // the next cycle, because it fans out to every counter. A new length
  // therefore takes effect one cycle after it is applied.
  assign scan_last = (scan_hash == HASH_W'(MAP_ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_due <= 1'b0;
    end else if (epoch_end) begin
      epoch_due <= (25'd1 >= {1'b0, epoch_length});
    end else if (phase == PHASE_SCAN) begin
      epoch_due <= ({1'b0, epoch_timer} + 25'd1 >= {1'b0, epoch_length});
    end else begin
      epoch_due <= ({1'b0, epoch_timer} + 25'd2 >= {1'b0, epoch_length});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase       <= PHASE_COUNT;
      epoch_timer <= '0;
      scan_hash   <= '0;
      pick_index  <= '0;
    end else begin
      case (phase)
        PHASE_COUNT: begin
          epoch_timer <= epoch_timer + 24'd1;
          if (epoch_due) begin
            phase       <= PHASE_SCAN;
            epoch_timer <= '0;
            scan_hash   <= '0;
          end
        end
        PHASE_SCAN: begin
          scan_hash <= scan_hash + HASH_W'(1);
          if (scan_last) begin
            phase      <= PHASE_PICK;
            pick_index <= '0;
          end
        end
        default: begin
          epoch_timer <= epoch_timer + 24'd1;
          pick_index  <= pick_index + 3'd1;
          if (pick_index == 3'(SLICES + 2)) begin
            phase <= PHASE_COUNT;
          end
        end
      endcase
    end
  end

  // SCAN
  // The counter read takes two cycles, first within groups of 16 hashes and
  // then across the groups, because one 128-way read missed the clock at
  // placement. The read of the first cycle is taken before the scan clears
  // the counter at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      group_valid  <= (phase == PHASE_SCAN);
      sample_valid <= group_valid;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] <= count[g * (2 ** GROUP_W) + int'(scan_hash[GROUP_W-1:0])];
    end
    group_hash   <= scan_hash;
    group_slice  <= scan_slice;
    sample_count <= group_count[group_hash[HASH_W-1:GROUP_W]];
    sample_hash  <= group_hash;
    sample_slice <= group_slice;
  end

  // Ties keep the lowest hash because the scan runs upwards and only a
  // strictly larger or smaller count replaces the holder.
  always_ff @(posedge clk) begin
    if (!rst_n || epoch_end) begin
      seen <= '0;
      load <= '0;
    end else if (sample_valid) begin
      seen[sample_slice] <= 1'b1;
      load[sample_slice] <= load[sample_slice] + LOAD_W'(sample_count);
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (!seen[sample_slice] || sample_count > hot_count[sample_slice]) begin
        hot_count[sample_slice] <= sample_count;
        hot_hash[sample_slice]  <= sample_hash;
      end
      if (!seen[sample_slice] || sample_count < cold_count[sample_slice]) begin
        cold_count[sample_slice] <= sample_count;
        cold_hash[sample_slice]  <= sample_hash;
      end
    end
  end

  // PICK
  // The last sample is summed in the second pick cycle, so slice k is
  // compared at pick index k + 2 and the proposal follows at SLICES + 2.
  assign pick_slice = 2'(pick_index - 3'd2);

  always_ff @(posedge clk) begin
    if (phase == PHASE_PICK && pick_index >= 3'd2 && pick_index <= 3'(SLICES + 1)) begin
      if (pick_index == 3'd2 || load[pick_slice] > load[busiest]) begin
        busiest <= pick_slice;
      end
      if (pick_index == 3'd2 || load[pick_slice] < load[idlest]) begin
        idlest <= pick_slice;
      end
    end
  end

  // The two loads are read into registers a cycle ahead of the comparison,
  // so the proposal follows one cycle after the last pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      propose_ready <= 1'b0;
      propose_valid <= 1'b0;
    end else begin
      propose_ready <= enable && phase == PHASE_PICK && pick_index == 3'(SLICES + 2) && seen[busiest] && seen[idlest];
      propose_valid <= propose_ready && busiest_load - idlest_load > LOAD_W'(threshold);
    end
    busiest_load <= load[busiest];
    idlest_load <= load[idlest];
    propose_a <= hot_hash[busiest];
    propose_b <= cold_hash[idlest];
  end

endmodule
