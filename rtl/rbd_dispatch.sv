// Reads ready bins slot by slot and sends them to the cluster as packets.
module rbd_dispatch
  import rbd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         bist_active,

  // READY QUEUE
  input  logic                         queue_valid,
  input  logic [LBIN_W-1:0]            queue_bin,
  input  logic [SLOTS-1:0]             queue_mask,
  output logic                         queue_pop,

  // PACKET STATE
  output logic                         packet_active,
  output logic [LBIN_W-1:0]            packet_bin,
  output logic [SLOTS-1:0]             packet_unread,

  // BANK ARBITRATION
  output logic [NBANK-1:0]             dispatch_banks,
  input  logic [NBANK-1:0]             writer_bank,
  output logic                         read_fire,
  output logic                         read_last,
  output logic [NBANK-1:0]             read_bank,
  output logic [ROW_W-1:0]             read_row,

  input  logic [NBANK-1:0][RAY_W-1:0]  bank_read_data,

  // CLUSTER PACKET LINK
  output logic                         clu_pkt_valid,
  output logic                         clu_pkt_first,
  output logic                         clu_pkt_last,
  output logic [LBIN_W-1:0]            clu_pkt_bin,
  output logic [RAY_W-1:0]             clu_pkt_data,
  input  logic                         clu_pkt_credit,

  // SLOT CREDIT RETURN
  output logic                         xbar_credit_valid,
  output logic [LBIN_W-1:0]            xbar_credit_bin
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int CREDIT_W = $clog2(PKT_CREDITS + 1);
  localparam int BEAT_STAGES = 3;   // bank input, SRAM, read register

  // PACKET REGISTER
  logic                         packet_first;
  logic [SLOTS-1:0][NBANK-1:0]  slot_bank;
  logic [SLOTS-1:0][ROW_W-1:0]  slot_row;

  // SLOT CHOICE
  logic [NBANK:0][SLOTS-1:0]    read_choice;       // first unread slot outside bank k, or anywhere at NBANK
  logic                         read_possible;
  logic [SLOTS-1:0]             read_slot;

  // BEAT CREDITS
  logic [CREDIT_W-1:0]          beat_credits;
  logic                         credit_returned;

  // BEAT PIPELINE
  logic [BEAT_STAGES-1:0]                   beat_valid;
  logic [BEAT_STAGES-1:0]                   beat_first;
  logic [BEAT_STAGES-1:0]                   beat_last;
  logic [BEAT_STAGES-1:0][NBANK-1:0]        beat_bank;
  logic [BEAT_STAGES-1:0][LBIN_W-1:0]       beat_bin;
  logic [RAY_W-1:0]                         beat_data;
  logic                                     output_clk;

  // SLOT MAP OF THE PACKET BIN
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LBIN_W+2:0] global_slot;

    assign global_slot    = {packet_bin, 3'(slot)};
    assign slot_row[slot] = ROW_W'(global_slot / (LBIN_W+3)'(NBANK));
    for (genvar bank = 0; bank < NBANK; bank++) begin : g_bank
      assign slot_bank[slot][bank] = (global_slot % (LBIN_W+3)'(NBANK)) == (LBIN_W+3)'(bank);
    end
  end

  // CANDIDATE SLOTS
  for (genvar avoid = 0; avoid <= NBANK; avoid++) begin : g_read_choice
    logic [SLOTS-1:0] allowed;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_allowed
      if (avoid == NBANK) begin : g_any
        assign allowed[slot] = packet_unread[slot];
      end else begin : g_other
        assign allowed[slot] = packet_unread[slot] && !slot_bank[slot][avoid];
      end
    end

    assign read_choice[avoid] = allowed & ~(allowed - SLOTS'(1));
  end

  // BANK CHOICE
  // The writer has the bank it took, and the dispatcher reads elsewhere.
  assign read_possible = packet_active && (beat_credits != '0) && !bist_active;

  always_comb begin
    dispatch_banks = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (packet_unread[slot]) begin
        dispatch_banks = dispatch_banks | slot_bank[slot];
      end
    end
    if (!read_possible) begin
      dispatch_banks = '0;
    end
  end

  always_comb begin
    read_slot = (writer_bank == '0) ? read_choice[NBANK] : '0;
    for (int bank = 0; bank < NBANK; bank++) begin
      if (writer_bank[bank]) begin
        read_slot = read_slot | read_choice[bank];
      end
    end
  end

  always_comb begin
    read_bank = '0;
    read_row  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_slot[slot]) begin
        read_bank = read_bank | slot_bank[slot];
        read_row  = read_row | slot_row[slot];
      end
    end
    if (!read_fire) begin
      read_bank = '0;
    end
  end

  assign read_fire = read_possible && (read_slot != '0);
  assign read_last = read_fire && ((packet_unread & (packet_unread - 1'b1)) == '0);

  // The next bin is popped in the cycle of the last read, so packets
  // follow each other without a gap.
  assign queue_pop = queue_valid && !bist_active && (!packet_active || read_last);

  // PACKET REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_unread <= '0;
    end else if (queue_pop) begin
      packet_active <= 1'b1;
      packet_unread <= queue_mask;
    end else if (read_fire) begin
      packet_active <= !read_last;
      packet_unread <= packet_unread & ~read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      packet_bin   <= queue_bin;
      packet_first <= 1'b1;
    end else if (read_fire) begin
      packet_first <= 1'b0;
    end
  end

  // BEAT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      beat_credits    <= CREDIT_W'(PKT_CREDITS);
    end else begin
      credit_returned <= clu_pkt_credit;
      beat_credits    <= beat_credits - CREDIT_W'(read_fire) + CREDIT_W'(credit_returned);
    end
  end

  // SLOT CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_credit_valid <= 1'b0;
      xbar_credit_bin   <= '0;
    end else begin
      xbar_credit_valid <= read_fire;
      if (read_fire) begin
        xbar_credit_bin <= packet_bin;
      end
    end
  end

  // BEAT PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[BEAT_STAGES-2:0], read_fire};
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= {beat_first[BEAT_STAGES-2:0], packet_first};
    beat_last  <= {beat_last[BEAT_STAGES-2:0], read_last};
    beat_bank  <= {beat_bank[BEAT_STAGES-2:0], read_bank};
    beat_bin   <= {beat_bin[BEAT_STAGES-2:0], packet_bin};
  end

  // BANK MUX
  always_comb begin
    beat_data = '0;
    for (int bank = 0; bank < NBANK; bank++) begin
      if (beat_bank[BEAT_STAGES-1][bank]) begin
        beat_data = beat_data | bank_read_data[bank];
      end
    end
  end

  // PACKET OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clu_pkt_valid <= 1'b0;
    end else begin
      clu_pkt_valid <= beat_valid[BEAT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clu_pkt_first <= 1'b0;
      clu_pkt_last  <= 1'b0;
      clu_pkt_bin   <= '0;
    end else if (beat_valid[BEAT_STAGES-1]) begin
      clu_pkt_first <= beat_first[BEAT_STAGES-1];
      clu_pkt_last  <= beat_last[BEAT_STAGES-1];
      clu_pkt_bin   <= beat_bin[BEAT_STAGES-1];
    end
  end

  rbd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (beat_valid[BEAT_STAGES-1]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    clu_pkt_data <= beat_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (beat_credits <= CREDIT_W'(PKT_CREDITS))
        else $error("beat credits above %0d", PKT_CREDITS);
      assert (!(packet_active && packet_unread == '0))
        else $error("packet in dispatch with no unread slot");
    end
  end

endmodule
