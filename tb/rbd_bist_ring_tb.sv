`timescale 1ns / 1ps

module rbd_bist_ring_tb;

  import rbd_pkg::*;

`ifdef RBD_BIST_SLICE
  localparam int SLICE_COUNT = 1;
  localparam int NODES = 1;
  localparam int RETURN_CYCLES = 1;
`else
  localparam int SLICE_COUNT = SLICES;
  localparam int NODES = 5;
  localparam int RETURN_CYCLES = NODES + 1;   // one stage a node and the spine return register
`endif
  localparam int MACROS = SLICE_COUNT * NBANK;

  // RING REGISTERS
  localparam logic [7:0] REG_NODE_ID     = 8'h00;
  localparam logic [7:0] REG_BIST_START  = 8'h30;
  localparam logic [7:0] REG_BIST_STATUS = 8'h31;
  localparam logic [7:0] REG_BIST_BANK   = 8'h32;
  localparam logic [7:0] REG_BIST_CYCLES = 8'h38;
  localparam logic [31:0] SPINE_ID = 32'h5242_0000;
  localparam logic [31:0] SLICE_ID = 32'h5242_0001;

  // LIMITS
  localparam int CYCLE_LIMIT = 2000;     // all macros at once, in core cycles
  localparam int MARCH_OPERATIONS = 640;   // reads and writes each, two backgrounds
  localparam int POLL_LIMIT = 200;
  localparam real WATCHDOG_NS = 200000.0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // RING AND TEST PORTS
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

`ifdef RBD_BIST_SLICE
  // SLICE PORTS
  logic                    clu_ray_valid = 1'b0;
  logic                    clu_ray_ready;
  logic [RAY_W-1:0]        clu_ray_data = '0;
  logic                    clu_pkt_valid;
  logic                    clu_pkt_first;
  logic                    clu_pkt_last;
  logic [LBIN_W-1:0]       clu_pkt_bin;
  logic [RAY_W-1:0]        clu_pkt_data;
  logic                    clu_pkt_credit = 1'b0;
  logic                    xbar_tx_valid;
  logic                    xbar_tx_ready = 1'b0;
  logic [RAY_W-1:0]        xbar_tx_data;
  logic [HASH_W-1:0]       xbar_tx_hash;
  logic                    xbar_rx_valid = 1'b0;
  logic                    xbar_rx_ready;
  logic                    xbar_rx_flush = 1'b0;
  logic [LBIN_W-1:0]       xbar_rx_bin = '0;
  logic [RAY_W-1:0]        xbar_rx_data = '0;
  logic                    xbar_credit_valid;
  logic [LBIN_W-1:0]       xbar_credit_bin;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  // The instance name gives the macro model its slice number.
  rbd_slice u_slice0 (.*);
`else
  // TOP PORTS
  logic               clu0_ray_valid = 1'b0;
  logic               clu0_ray_ready;
  logic [RAY_W-1:0]   clu0_ray_data = '0;
  logic               clu0_pkt_valid;
  logic               clu0_pkt_first;
  logic               clu0_pkt_last;
  logic [PBIN_W-1:0]  clu0_pkt_bin;
  logic [RAY_W-1:0]   clu0_pkt_data;
  logic               clu0_pkt_credit = 1'b0;
  logic               clu1_ray_valid = 1'b0;
  logic               clu1_ray_ready;
  logic [RAY_W-1:0]   clu1_ray_data = '0;
  logic               clu1_pkt_valid;
  logic               clu1_pkt_first;
  logic               clu1_pkt_last;
  logic [PBIN_W-1:0]  clu1_pkt_bin;
  logic [RAY_W-1:0]   clu1_pkt_data;
  logic               clu1_pkt_credit = 1'b0;
  logic               clu2_ray_valid = 1'b0;
  logic               clu2_ray_ready;
  logic [RAY_W-1:0]   clu2_ray_data = '0;
  logic               clu2_pkt_valid;
  logic               clu2_pkt_first;
  logic               clu2_pkt_last;
  logic [PBIN_W-1:0]  clu2_pkt_bin;
  logic [RAY_W-1:0]   clu2_pkt_data;
  logic               clu2_pkt_credit = 1'b0;
  logic               clu3_ray_valid = 1'b0;
  logic               clu3_ray_ready;
  logic [RAY_W-1:0]   clu3_ray_data = '0;
  logic               clu3_pkt_valid;
  logic               clu3_pkt_first;
  logic               clu3_pkt_last;
  logic [PBIN_W-1:0]  clu3_pkt_bin;
  logic [RAY_W-1:0]   clu3_pkt_data;
  logic               clu3_pkt_credit = 1'b0;
  logic               spill_awvalid;
  logic               spill_awready = 1'b0;
  logic [3:0]         spill_awid;
  logic [39:0]        spill_awaddr;
  logic [7:0]         spill_awlen;
  logic [2:0]         spill_awsize;
  logic [1:0]         spill_awburst;
  logic               spill_wvalid;
  logic               spill_wready = 1'b0;
  logic [255:0]       spill_wdata;
  logic [31:0]        spill_wstrb;
  logic               spill_wlast;
  logic               spill_bvalid = 1'b0;
  logic               spill_bready;
  logic [3:0]         spill_bid = '0;
  logic [1:0]         spill_bresp = '0;
  logic               spill_arvalid;
  logic               spill_arready = 1'b0;
  logic [3:0]         spill_arid;
  logic [39:0]        spill_araddr;
  logic [7:0]         spill_arlen;
  logic [2:0]         spill_arsize;
  logic [1:0]         spill_arburst;
  logic               spill_rvalid = 1'b0;
  logic               spill_rready;
  logic [3:0]         spill_rid = '0;
  logic [255:0]       spill_rdata = '0;
  logic [1:0]         spill_rresp = '0;
  logic               spill_rlast = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  rbd_top u_dut (.*);
`endif

  // EXPECTED RESULTS
  bit       expect_given [SLICES][NBANK];
  bit       expect_fail  [SLICES][NBANK];
  bit [5:0] expect_row   [SLICES][NBANK];

  int  errors = 0;
  int  macros_checked = 0;
  real start_ns = 0.0;

  function automatic void error(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Ring node of each slice: spine 0, then slices 0, 1, 3 and 2 along the ring.
  function automatic int slice_node(int slice);
`ifdef RBD_BIST_SLICE
    return 0;
`else
    case (slice)
      0: return 1;
      1: return 2;
      2: return 4;
      default: return 3;
    endcase
`endif
  endfunction

  // CLOCKS
  // The core halves alternate 454 and 455 ps for a 909 ps period at 1 ps resolution. The ring
  // clock starts at a phase drawn from the seed and drifts against the core clock, since 5.0 ns is
  // no multiple of 0.909 ns.
  real ring_phase_ns = 1.3;

  initial begin
    forever begin
      #0.454 core_clk = 1'b1;
      #0.455 core_clk = 1'b0;
    end
  end

  // RING RETURN
  // Outputs are sampled at the falling edge, half a ring cycle after they change.
  logic [RING_FRAME_BYTES*8-1:0] frame_bytes;
  int                            frame_fill = 0;
  logic [RING_FRAME_BYTES*8-1:0] returned [$];   // byte 0 lowest
  real                           returned_ns [$];
  real                           frame_start_ns = 0.0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_fill = 0;
    end else if (ring_out_valid) begin
      if (frame_fill == 0)
        frame_start_ns = $realtime;
      frame_bytes[8*frame_fill +: 8] = ring_out_data;
      frame_fill++;
      if (frame_fill == RING_FRAME_BYTES) begin
        returned.push_back(frame_bytes);
        returned_ns.push_back(frame_start_ns);
        frame_fill = 0;
      end
    end else if (frame_fill != 0) begin
      error($sformatf("ring_out frame ends after %0d bytes", frame_fill));
      frame_fill = 0;
    end
  end

  // RING ACCESS
  // One frame at a time, driven at falling edges and followed by one idle cycle.
  task automatic ring_access(input logic [1:0] command, input int node, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] answer);
    logic [RING_FRAME_BYTES*8-1:0] sent;
    logic [RING_FRAME_BYTES*8-1:0] frame;
    real sent_ns = 0.0;
    real return_cycles;
    int waited = 0;
    sent = {data, address, 8'(node), 6'd0, command};
    for (int i = 0; i < RING_FRAME_BYTES; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*i +: 8];
      if (i == 0)
        sent_ns = $realtime;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // The return sampler runs on the same edge, so each check waits a picosecond after it.
    while (returned.size() == 0 && waited < 4 * RETURN_CYCLES + 2 * RING_FRAME_BYTES) begin
      @(negedge ring_clk);
      #0.001;
      waited++;
    end
    if (returned.size() == 0) begin
      error($sformatf("no frame returned for node %0d register %h", node, address));
      answer = 'x;
      return;
    end
    frame = returned.pop_front();
    return_cycles = (returned_ns.pop_front() - sent_ns) / 5.0;
    if (return_cycles < RETURN_CYCLES - 0.01 || return_cycles > RETURN_CYCLES + 0.01)
      error($sformatf("frame for register %h returned after %0.2f ring cycles, expected %0d", address, return_cycles,
                      RETURN_CYCLES));
    if (frame[23:0] !== {sent[23:16], sent[15:8] - 8'(NODES), sent[7:0]})
      error($sformatf("frame header %h %h %h returned as %h %h %h", sent[7:0], sent[15:8] - 8'(NODES), sent[23:16],
                      frame[7:0], frame[15:8], frame[23:16]));
    if (command != RING_READ && frame[55:24] !== sent[55:24])
      error($sformatf("write frame to register %h returned with other data", address));
    answer = frame[55:24];
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] data);
    ring_access(RING_READ, node, address, 32'h0, data);
  endtask

  // TEST INPUTS
  // Faults: lines of "slice bank row bit value". Expectations: lines of "slice bank fail row",
  // one for each macro of the level. Lines of other slices are read and not used.
  task automatic read_faults(input string path);
    int file;
    int line_number = 0;
    int slice, bank, row, bit_index, value;
    int used[SLICES][NBANK];
    string line;
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < NBANK; b++)
        used[s][b] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot read fault list %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%d %d %d %d %d", slice, bank, row, bit_index, value) != 5 || slice < 0 || slice >= SLICES
          || bank < 0 || bank >= NBANK || row < 0 || row > 63 || bit_index < 0 || bit_index > 255 || value < 0
          || value > 1) begin
        error($sformatf("%s line %0d not understood: %s", path, line_number, line));
        continue;
      end
      if (used[slice][bank] >= rbd_bench_pkg::FAULTS) begin
        error($sformatf("%s line %0d: more than %0d faults in macro %0d.%0d", path, line_number,
                        rbd_bench_pkg::FAULTS, slice, bank));
        continue;
      end
      rbd_bench_pkg::fault_enable[slice][bank][used[slice][bank]] = 1'b1;
      rbd_bench_pkg::fault_row[slice][bank][used[slice][bank]] = 6'(row);
      rbd_bench_pkg::fault_bit[slice][bank][used[slice][bank]] = 8'(bit_index);
      rbd_bench_pkg::fault_value[slice][bank][used[slice][bank]] = value[0];
      if (slice < SLICE_COUNT)
        $display("fault: macro %0d.%0d row %0d bit %0d stuck at %0d", slice, bank, row, bit_index, value);
      used[slice][bank]++;
    end
    $fclose(file);
  endtask

  task automatic read_expectations(input string path);
    int file;
    int line_number = 0;
    int slice, bank, fail, row;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot read expectations %s", path));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%d %d %d %d", slice, bank, fail, row) != 4 || slice < 0 || slice >= SLICES || bank < 0
          || bank >= NBANK || fail < 0 || fail > 1 || row < 0 || row > 63) begin
        error($sformatf("%s line %0d not understood: %s", path, line_number, line));
        continue;
      end
      if (expect_given[slice][bank])
        error($sformatf("%s line %0d: macro %0d.%0d listed twice", path, line_number, slice, bank));
      expect_given[slice][bank] = 1'b1;
      expect_fail[slice][bank] = fail[0];
      expect_row[slice][bank] = 6'(row);
    end
    $fclose(file);
    for (int s = 0; s < SLICE_COUNT; s++)
      for (int b = 0; b < NBANK; b++)
        if (!expect_given[s][b])
          error($sformatf("%s gives no result for macro %0d.%0d", path, s, b));
  endtask

  // BIST OVER THE RING
  task automatic run_bist();
    logic [31:0] value;
    logic [31:0] status [SLICES];
    logic [31:0] cycles [SLICES];
    logic [31:0] wanted_status;
    bit          running_seen [SLICES];
    int          polls [SLICES];
    int          worst_cycles = 0;
    real         first_access = 1.0e30;
    real         last_access = 0.0;

    for (int s = 0; s < SLICE_COUNT; s++) begin
      ring_read(slice_node(s), REG_BIST_STATUS, value);
      if (value !== 32'h0)
        error($sformatf("slice %0d BIST_STATUS %h before the start, expected 0", s, value));
    end

    rbd_bench_pkg::clear_access_counts();
    $display("[%0.3f ns] broadcast write to BIST_START", $realtime);
    start_ns = $realtime;
    ring_access(RING_BCAST, 0, REG_BIST_START, 32'h0, value);

    // Poll every slice in turn until each shows done.
    for (int s = 0; s < SLICE_COUNT; s++) begin
      polls[s] = 0;
      running_seen[s] = 1'b0;
      status[s] = '0;
    end
    for (int round = 0; round < POLL_LIMIT; round++) begin
      bit all_done = 1'b1;
      for (int s = 0; s < SLICE_COUNT; s++)
        if (status[s][0] !== 1'b1) begin
          ring_read(slice_node(s), REG_BIST_STATUS, status[s]);
          polls[s]++;
          if (status[s][1] === 1'b1)
            running_seen[s] = 1'b1;
          if (status[s][0] !== 1'b1)
            all_done = 1'b0;
        end
      if (all_done)
        break;
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (status[s][0] !== 1'b1)
        error($sformatf("slice %0d BIST not done after %0d polls, status %h", s, polls[s], status[s]));
      else if (status[s][1] !== 1'b0)
        error($sformatf("slice %0d shows done and running, status %h", s, status[s]));
      if (!running_seen[s] && polls[s] > 1)
        error($sformatf("slice %0d never showed running in %0d polls", s, polls[s]));
      $display("[%0.3f ns] slice %0d (node %0d) done after %0d polls, BIST_STATUS %h", $realtime, s, slice_node(s),
               polls[s], status[s]);
    end

    // Results of every macro
    for (int s = 0; s < SLICE_COUNT; s++) begin
      ring_read(slice_node(s), REG_BIST_CYCLES, cycles[s]);
      if (cycles[s] > 32'(CYCLE_LIMIT) || cycles[s] == 0)
        error($sformatf("slice %0d BIST_CYCLES %0d, limit %0d", s, cycles[s], CYCLE_LIMIT));
      if (int'(cycles[s]) > worst_cycles)
        worst_cycles = int'(cycles[s]);
      for (int b = 0; b < NBANK; b++) begin
        logic [31:0] bank_value;
        logic [31:0] wanted;
        ring_read(slice_node(s), REG_BIST_BANK + 8'(b), bank_value);
        wanted = expect_fail[s][b] ? {18'd0, expect_row[s][b], 7'd0, 1'b1} : 32'h0;
        macros_checked++;
        if (bank_value[0] === 1'b1)
          $display("macro %0d.%0d: fail, first failing address %0d (BIST_BANK %h)", s, b, bank_value[13:8],
                   bank_value);
        else
          $display("macro %0d.%0d: pass (BIST_BANK %h)", s, b, bank_value);
        if (bank_value !== wanted)
          error($sformatf("macro %0d.%0d: BIST_BANK %h, expected %h (%s)", s, b, bank_value, wanted,
                          expect_fail[s][b] ? $sformatf("fail at address %0d", expect_row[s][b]) : "pass"));
      end
      wanted_status = 32'h1;
      for (int b = 0; b < NBANK; b++)
        wanted_status[8 + b] = expect_fail[s][b];
      if (status[s] !== wanted_status)
        error($sformatf("slice %0d BIST_STATUS %h, expected %h", s, status[s], wanted_status));
    end

    // Every macro got the whole March, and all of them finished within the limit.
    for (int s = 0; s < SLICE_COUNT; s++)
      for (int b = 0; b < NBANK; b++) begin
        if (rbd_bench_pkg::read_count[s][b] != MARCH_OPERATIONS || rbd_bench_pkg::write_count[s][b] != MARCH_OPERATIONS)
          error($sformatf("macro %0d.%0d saw %0d reads and %0d writes, expected %0d each", s, b,
                          rbd_bench_pkg::read_count[s][b], rbd_bench_pkg::write_count[s][b], MARCH_OPERATIONS));
        if (rbd_bench_pkg::first_access[s][b] < first_access)
          first_access = rbd_bench_pkg::first_access[s][b];
        if (rbd_bench_pkg::last_access[s][b] > last_access)
          last_access = rbd_bench_pkg::last_access[s][b];
      end
    if (rbd_bench_pkg::unplaced_accesses != 0)
      error($sformatf("%0d macro accesses from instances without a slice and bank", rbd_bench_pkg::unplaced_accesses));
    $display("macro accesses span %0.1f core cycles, first %0.1f ns after the start frame",
             (last_access - first_access) / 909.0, first_access / 1000.0 - start_ns);
    if ((last_access - first_access) / 909.0 > CYCLE_LIMIT)
      error($sformatf("macro accesses span %0.1f core cycles, limit %0d", (last_access - first_access) / 909.0,
                      CYCLE_LIMIT));
    $display("FIGURE bist_cycles %0d", worst_cycles);
  endtask

  // MAIN
  initial begin
    string faults_path;
    string expect_path;
    int seed = 1;
    logic [31:0] value;

    rbd_bench_pkg::reset_bench_state();
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < NBANK; b++) begin
        expect_given[s][b] = 1'b0;
        expect_fail[s][b] = 1'b0;
        expect_row[s][b] = '0;
      end
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = real'(($urandom(seed) % 5000) + 1) / 1000.0;
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("BIST RING FAIL: +expect=FILE is required");
      $finish;
    end
    if ($value$plusargs("faults=%s", faults_path))
      read_faults(faults_path);
    read_expectations(expect_path);
    $display("%0d macros in %0d slices, ring clock phase %0.3f ns, seed %0d", MACROS, SLICE_COUNT, ring_phase_ns,
             seed);
    fork
      begin
        #(ring_phase_ns);
        forever #2.5 ring_clk = ~ring_clk;
      end
    join_none

    // Both resets for 100 ns with both clocks running
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    for (int s = 0; s < SLICE_COUNT; s++) begin
      ring_read(slice_node(s), REG_NODE_ID, value);
      if (value !== SLICE_ID)
        error($sformatf("slice %0d NODE_ID %h, expected %h", s, value, SLICE_ID));
    end
`ifndef RBD_BIST_SLICE
    ring_read(0, REG_NODE_ID, value);
    if (value !== SPINE_ID)
      error($sformatf("spine NODE_ID %h, expected %h", value, SPINE_ID));
`endif

    run_bist();

    if (macros_checked != MACROS)
      error($sformatf("%0d of %0d macros checked", macros_checked, MACROS));
    if (errors == 0)
      $display("BIST RING PASS: %0d macros, results as expected", MACROS);
    else
      $display("BIST RING FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BIST RING FAIL: watchdog at %0.0f ns", WATCHDOG_NS);
    $finish;
  end

endmodule
