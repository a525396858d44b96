// Input queue of a crossbar port: a two-entry skid for the map read and three ray entries.
module rbd_xbar_skid
  import rbd_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PUSH
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [WIDTH-1:0]       in_data,
  input  logic [HASH_W-1:0]      in_hash,
  input  logic [MAP_ENTRIES-1:0] in_hot,
  input  logic [PBIN_W-1:0]      in_bin,        // map entry, read in the push cycle

  // EXCHANGE
  input  logic                   exchange,
  input  logic [HASH_W-1:0]      swap_hash_a,
  input  logic [HASH_W-1:0]      swap_hash_b,
  input  logic [PBIN_W-1:0]      swap_bin_a,
  input  logic [PBIN_W-1:0]      swap_bin_b,

  // MAP-READ HEAD
  output logic                   head_valid,
  input  logic                   head_take,
  output logic [HASH_W-1:0]      head_hash,
  output logic [MAP_ENTRIES-1:0] head_hot,
  output logic [PBIN_W-1:0]      head_bin,

  // RAY ENTRIES
  input  logic                   issue_pop,
  output logic [2:0]             issue_ptr,     // one-hot, entry of the oldest ray
  output logic [2:0][WIDTH-1:0]  entry_data
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   push;
  logic                   head_load;
  logic [HASH_W-1:0]      spare_hash;
  logic [MAP_ENTRIES-1:0] spare_hot;
  logic [PBIN_W-1:0]      spare_bin;
  logic                   spare_clk;
  logic [2:0]             write_ptr;     // one-hot

  // The entry that a swap gives a hash. Applied only with the exchange.
  function automatic logic [PBIN_W-1:0] retag(input logic [PBIN_W-1:0] bin, input logic [HASH_W-1:0] hash);
    if (hash == swap_hash_a) begin
      return swap_bin_b;
    end else if (hash == swap_hash_b) begin
      return swap_bin_a;
    end
    return bin;
  endfunction

  assign push = in_valid && in_ready;
  assign head_valid = (count != 2'd0);

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !head_take) begin
      count_next = count + 2'd1;
    end else if (head_take && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  // MAP-READ SKID
  // The head follows the late take, so it uses a plain enable: a clock gate
  // is checked an insertion delay early. The spare takes every accepted
  // word on a gate opened by the push alone.
  assign head_load = (push && count == 2'd0) || (head_take && (count == 2'd2 || push));

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_hash <= (count == 2'd2) ? spare_hash : in_hash;
      head_hot  <= (count == 2'd2) ? spare_hot : in_hot;
    end
  end

  rbd_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_hash <= in_hash;
    spare_hot  <= in_hot;
  end

  // MAP ENTRIES
  // Both skid places keep the map entry of their ray current: at the
  // exchange each is retagged, the word being pushed too, since it read the
  // old entry.
  always_ff @(posedge clk) begin
    if (push) begin
      spare_bin <= exchange ? retag(in_bin, in_hash) : in_bin;
    end else if (exchange) begin
      spare_bin <= retag(spare_bin, spare_hash);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && count == 2'd2) begin
      head_bin <= exchange ? retag(spare_bin, spare_hash) : spare_bin;
    end else if (head_load) begin
      head_bin <= exchange ? retag(in_bin, in_hash) : in_bin;
    end else if (exchange) begin
      head_bin <= retag(head_bin, head_hash);
    end
  end

  // RAY ENTRIES
  // A ray is written once, at the write pointer, and stays until it is
  // granted. The crossbar selects it through the issue pointer together with
  // its pick, so no register loads on the take or the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'b001;
      issue_ptr <= 3'b001;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[1:0], write_ptr[2]};
      end
      if (issue_pop) begin
        issue_ptr <= {issue_ptr[1:0], issue_ptr[2]};
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rbd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry_data[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == 2'd2));
      assert (!(head_take && count == 2'd0));
      assert (write_ptr != '0 && (write_ptr & (write_ptr - 1'b1)) == '0);
      assert (issue_ptr != '0 && (issue_ptr & (issue_ptr - 1'b1)) == '0);
    end
  end

endmodule
