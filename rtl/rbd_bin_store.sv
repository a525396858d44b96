// Bin slot state, writer, age timers, flush requests and the ready queue.
module rbd_bin_store
  import rbd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bist_active,
  input  logic [7:0]                   age_limit,        // units of 16 cycles, 0 disables

  // RECEIVE HEAD
  input  logic                         rx_valid,
  output logic                         rx_ready,
  input  logic                         rx_flush,
  input  logic [LBIN_W-1:0]            rx_bin,
  input  logic [RAY_W-1:0]             rx_data,

  // READY QUEUE
  output logic                         queue_valid,
  output logic [LBIN_W-1:0]            queue_bin,
  output logic [SLOTS-1:0]             queue_mask,       // pending slots of the head bin
  input  logic                         queue_pop,

  // DISPATCHER
  input  logic                         packet_active,
  input  logic [LBIN_W-1:0]            packet_bin,
  input  logic [SLOTS-1:0]             packet_unread,
  input  logic [NBANK-1:0]             dispatch_banks,   // banks of the slots the dispatcher can read now
  output logic [NBANK-1:0]             writer_bank,      // bank taken by the writer in this cycle
  input  logic                         read_fire,
  input  logic                         read_last,
  input  logic [NBANK-1:0]             read_bank,
  input  logic [ROW_W-1:0]             read_row,

  // BANK REQUESTS
  output logic [NBANK-1:0]             bank_valid,
  output logic [NBANK-1:0]             bank_write,
  output logic [NBANK-1:0][ROW_W-1:0]  bank_row,
  output logic [RAY_W-1:0]             bank_data,

  output logic                         ray_written
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int BINS = BINS_PER_SLICE;
  localparam int QUEUE_W = $clog2(BINS + 1);

  // BIN STATE
  logic [BINS-1:0][SLOTS-1:0] pending;
  logic [BINS-1:0]            queued;          // in the ready queue or in dispatch
  logic [BINS-1:0]            flush_request;
  logic [BINS-1:0][7:0]       age;
  logic [BINS-1:0]            expired;
  logic [3:0]                 age_prescale;
  logic                       age_tick;

  // WRITER
  logic                       writer_request;
  logic [SLOTS-1:0]           writer_free;
  logic [SLOTS-1:0][NBANK-1:0] writer_slot_bank;
  logic [SLOTS-1:0][ROW_W-1:0] writer_slot_row;
  logic [NBANK:0][SLOTS-1:0]  writer_choice;   // first free slot outside bank k, or anywhere at NBANK
  logic [SLOTS-1:0]           writer_slot;
  logic                       writer_fire;
  logic [ROW_W-1:0]           writer_row;
  logic                       dispatch_single;
  logic                       marker_fire;

  // READY QUEUE
  logic [BINS-1:0][LBIN_W-1:0] queue_entry;
  logic [LBIN_W-1:0]          queue_write_ptr;
  logic [LBIN_W-1:0]          queue_read_ptr;
  logic [QUEUE_W-1:0]         queue_count;
  logic [BINS-1:0]            eligible;
  logic [BINS-1:0]            eligible_below;  // some lower bin is eligible
  logic [BINS-1:0]            append_select;
  logic                       append;
  logic [LBIN_W-1:0]          append_bin;
  logic [SLOTS-1:0]           append_mask;
  logic                       queue_empty;
  logic [LBIN_W-1:0]          queue_head;

  // SLOT MAP OF THE WRITER'S BIN
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_writer_slot
    logic [LBIN_W+2:0] global_slot;

    assign global_slot            = {rx_bin, 3'(slot)};
    assign writer_slot_row[slot]  = ROW_W'(global_slot / (LBIN_W+3)'(NBANK));
    for (genvar bank = 0; bank < NBANK; bank++) begin : g_bank
      assign writer_slot_bank[slot][bank] = (global_slot % (LBIN_W+3)'(NBANK)) == (LBIN_W+3)'(bank);
    end
  end

  // FREE SLOTS
  // Slots of the packet in dispatch stay occupied until they are read.
  assign writer_request = rx_valid && !rx_flush && !bist_active;

  always_comb begin
    writer_free = ~pending[rx_bin];
    if (packet_active && packet_bin == rx_bin) begin
      writer_free = writer_free & ~packet_unread;
    end
  end

  // SLOT CHOICE
  // The writer goes first because a writer stall shifts its input lane
  // against the other slices' lanes, which then collide in the crossbar.
  // It leaves the dispatcher's bank alone when that is the only bank the
  // dispatcher can read, so the dispatcher loses a cycle only when both
  // have one bank left and it is the same.
  for (genvar avoid = 0; avoid <= NBANK; avoid++) begin : g_writer_choice
    logic [SLOTS-1:0] allowed;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_allowed
      if (avoid == NBANK) begin : g_any
        assign allowed[slot] = writer_free[slot];
      end else begin : g_other
        assign allowed[slot] = writer_free[slot] && !writer_slot_bank[slot][avoid];
      end
    end

    assign writer_choice[avoid] = allowed & ~(allowed - SLOTS'(1));
  end

  assign dispatch_single = (dispatch_banks != '0) && ((dispatch_banks & (dispatch_banks - 1'b1)) == '0);

  always_comb begin
    writer_slot = writer_choice[NBANK];
    for (int bank = 0; bank < NBANK; bank++) begin
      if (dispatch_single && dispatch_banks[bank] && writer_choice[bank] != '0) begin
        writer_slot = writer_choice[bank];
      end
    end
  end

  assign writer_fire = writer_request && (writer_slot != '0);
  assign marker_fire = rx_valid && rx_flush && !bist_active;
  assign rx_ready    = writer_fire || marker_fire;
  assign ray_written = writer_fire;

  always_comb begin
    writer_bank = '0;
    writer_row  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (writer_fire && writer_slot[slot]) begin
        writer_bank = writer_bank | writer_slot_bank[slot];
        writer_row  = writer_row | writer_slot_row[slot];
      end
    end
  end

  // BANK REQUESTS
  always_comb begin
    for (int bank = 0; bank < NBANK; bank++) begin
      bank_valid[bank] = read_bank[bank] || writer_bank[bank];
      bank_write[bank] = !read_bank[bank];
      bank_row[bank]   = read_bank[bank] ? read_row : writer_row;
    end
  end

  assign bank_data = rx_data;

  // AGE TICK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_prescale <= '0;
    end else begin
      age_prescale <= age_prescale + 4'd1;
    end
  end

  assign age_tick = (age_prescale == 4'd15);

  // PER-BIN STATE
  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic written;
    logic popped;
    logic appended;

    assign written  = writer_fire && rx_bin == LBIN_W'(bin);
    assign popped   = queue_pop && (queue_empty ? append_select[bin] : queue_head == LBIN_W'(bin));
    assign appended = append_select[bin];

    assign eligible[bin] = !queued[bin] && (pending[bin] != '0)
                           && (pending[bin] == '1 || flush_request[bin] || expired[bin]);

    // A ray written in the cycle of the pop starts the next packet
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[bin] <= '0;
      end else if (popped) begin
        pending[bin] <= written ? writer_slot : '0;
      end else if (written) begin
        pending[bin] <= pending[bin] | writer_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[bin] <= 1'b0;
      end else if (appended) begin
        queued[bin] <= 1'b1;
      end else if (read_fire && read_last && packet_bin == LBIN_W'(bin)) begin
        queued[bin] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_request[bin] <= 1'b0;
      end else if (marker_fire && rx_bin == LBIN_W'(bin)) begin
        flush_request[bin] <= 1'b1;
      end else if (appended || (pending[bin] == '0 && !queued[bin])) begin
        flush_request[bin] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[bin] <= '0;
      end else if (popped || pending[bin] == '0) begin
        age[bin] <= '0;
      end else if (age_tick && age[bin] != 8'hFF) begin
        age[bin] <= age[bin] + 8'd1;
      end
    end

    // The limit compare is registered to keep it out of the append path,
    // which delays an age flush by one cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expired[bin] <= 1'b0;
      end else begin
        expired[bin] <= (age_limit != 8'd0) && (age[bin] >= age_limit) && !popped;
      end
    end
  end

  // APPEND
  // The lowest eligible bin is appended. A prefix OR keeps the search at
  // log depth.
  always_comb begin
    eligible_below = eligible << 1;
    for (int level = 0; level < $clog2(BINS); level++) begin
      eligible_below = eligible_below | (eligible_below << (1 << level));
    end
  end

  assign append_select = eligible & ~eligible_below;
  assign append        = (eligible != '0);

  always_comb begin
    append_bin = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (append_select[bin]) begin
        append_bin = append_bin | LBIN_W'(bin);
      end
    end
  end

  // READY QUEUE
  always_ff @(posedge clk) begin
    if (append) begin
      queue_entry[queue_write_ptr] <= append_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (append) begin
        queue_write_ptr <= (queue_write_ptr == LBIN_W'(BINS - 1)) ? '0 : queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == LBIN_W'(BINS - 1)) ? '0 : queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count + QUEUE_W'(append) - QUEUE_W'(queue_pop);
    end
  end

  // An empty queue passes the appended bin straight to the dispatcher, so
  // a full bin is popped in the cycle after its last slot is chosen.
  always_comb begin
    append_mask = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (append_select[bin]) begin
        append_mask = append_mask | pending[bin];
      end
    end
  end

  assign queue_empty = (queue_count == '0);
  assign queue_head  = queue_entry[queue_read_ptr];
  assign queue_valid = !queue_empty || append;
  assign queue_bin   = queue_empty ? append_bin : queue_head;
  assign queue_mask  = queue_empty ? append_mask : pending[queue_head];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(writer_request && writer_free == '0))
        else $error("ray received for bin %0d with no free slot", rx_bin);
      assert (queue_count <= QUEUE_W'(BINS))
        else $error("ready queue overflow");
    end
  end

endmodule
