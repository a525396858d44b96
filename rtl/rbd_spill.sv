// AXI4 spill port: writes rays to a circular buffer in L2 and reads them back.
module rbd_spill
  import rbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // core_rst_n at the port, asynchronous
  input  logic                  scan_en,

  // CONFIGURATION
  input  logic [AXI_ADDR_W-1:5] spill_base,
  input  logic [20:0]           size,           // entries, one-hot, 2^SPILL_SIZE_LOG2
  input  logic                  enable,         // SPILL_SIZE_LOG2 is not 0

  // CROSSBAR
  input  logic                  push_valid,
  output logic                  push_ready,
  input  logic [RAY_W-1:0]      push_data,
  input  logic                  push_new,
  input  logic                  reentry_granted,
  output logic                  room,

  // RE-ENTRY
  output logic                  reentry_valid,
  output logic [RAY_W-1:0]      reentry_data,
  input  logic                  reentry_pop,

  // AXI4 MASTER
  output logic                  awvalid,
  input  logic                  awready,
  output logic [AXI_ID_W-1:0]   awid,
  output logic [AXI_ADDR_W-1:0] awaddr,
  output logic [7:0]            awlen,
  output logic [2:0]            awsize,
  output logic [1:0]            awburst,
  output logic                  wvalid,
  input  logic                  wready,
  output logic [RAY_W-1:0]      wdata,
  output logic [RAY_W/8-1:0]    wstrb,
  output logic                  wlast,
  input  logic                  bvalid,
  output logic                  bready,
  input  logic [1:0]            bresp,
  output logic                  arvalid,
  input  logic                  arready,
  output logic [AXI_ID_W-1:0]   arid,
  output logic [AXI_ADDR_W-1:0] araddr,
  output logic [7:0]            arlen,
  output logic [2:0]            arsize,
  output logic [1:0]            arburst,
  input  logic                  rvalid,
  output logic                  rready,
  input  logic [RAY_W-1:0]      rdata,
  input  logic [1:0]            rresp,

  // STATUS
  output logic                  error,
  output logic                  error_read,
  output logic [1:0]            error_resp,
  output logic [23:0]           error_index,
  output logic [31:0]           spill_count,
  output logic [31:0]           reentry_count,
  output logic [20:0]           fill
);

  // Simulations start from random values, so the assertions wait until the
  // reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int PTR_W = 21;
  localparam int REENTRY_DEPTH = 4;

  logic [PTR_W-1:0]  index_mask;
  logic [PTR_W-1:0]  write_ptr;      // entry of the next write
  logic [PTR_W-1:0]  ack_ptr;        // write responses received
  logic [PTR_W-1:0]  read_ptr;       // reads issued
  logic [PTR_W-1:0]  response_ptr;   // read responses received
  logic [2:0]        reserved;       // re-entry buffer places held by reads
  logic [PTR_W-1:0]  fill_next;
  logic [PTR_W-1:0]  fill_base;      // fill after a dropped read
  logic              fill_up;
  logic              fill_down;
  logic              room_next;
  logic              room_below;     // fill below the size, registered

  // address and data held until accepted
  logic              aw_held;
  logic              w_held;
  logic              ar_held;

  // write queue
  logic              head_busy;
  logic              issue;
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic              queue_write;    // entry of the next push
  logic              queue_read;     // entry of the next issue
  logic [1:0][RAY_W-1:0] queue_data;
  logic              head_clk;

  // registered responses
  logic              write_done;
  logic [1:0]        write_resp;
  logic              read_done;
  logic [1:0]        read_resp;
  logic [RAY_W-1:0]  read_data;

  // read side
  logic              read_issue;
  logic              read_ok;
  logic              read_drop;

  function automatic logic [AXI_ADDR_W-1:0] entry_address(input logic [PTR_W-1:0] entry);
    logic [AXI_ADDR_W-6:0] offset;
    offset = (AXI_ADDR_W-5)'(entry & index_mask);
    return {spill_base + offset, 5'd0};
  endfunction

  assign index_mask = size - PTR_W'(1);

  // FIXED AXI FIELDS
  assign awid = SPILL_WRITE_ID;
  assign awlen = 8'd0;
  assign awsize = 3'd5;
  assign awburst = 2'b01;
  assign wstrb = '1;
  assign wlast = 1'b1;
  assign arid = SPILL_READ_ID;
  assign arlen = 8'd0;
  assign arsize = 3'd5;
  assign arburst = 2'b01;

  // WRITE QUEUE
  // Rays from the crossbar enter a two-entry queue, and a write is issued
  // from it only once AW and W of the previous one are both accepted. The
  // grant and the port's ready inputs, which arrive late in the cycle, then
  // reach only flops and no clock-gate enable. The port takes at most one
  // write every two cycles.
  assign head_busy = aw_held || w_held;
  assign issue = !head_busy && queue_count != 2'd0;
  assign queue_count_next = queue_count + 2'(push_valid) - 2'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      push_ready  <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      write_ptr   <= '0;
      spill_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      push_ready  <= (queue_count_next != 2'd2);
      if (push_valid) begin
        queue_write <= !queue_write;
      end
      if (issue) begin
        queue_read  <= !queue_read;
        write_ptr   <= write_ptr + PTR_W'(1);
        spill_count <= spill_count + 32'd1;
      end
      aw_held <= issue || (aw_held && !awready);
      w_held  <= issue || (w_held && !wready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      awaddr <= entry_address(write_ptr);
    end
  end

  // The free entry at the write pointer loads every cycle, so its gate sees
  // no push. A word taken without a push is never issued.
  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic             entry_clk;
    logic [RAY_W-1:0] stored;

    rbd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_ready && queue_write == 1'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign queue_data[k] = stored;
  end

  rbd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    wdata <= queue_data[queue_read];
  end

  // RESPONSE REGISTERS
  // B and R are always accepted, so they are registered before any pointer,
  // counter or error register sees them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready     <= 1'b0;
      rready     <= 1'b0;
      write_done <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      bready     <= 1'b1;
      rready     <= 1'b1;
      write_done <= bvalid && bready;
      read_done  <= rvalid && rready;
    end
    write_resp <= bresp;
    read_resp  <= rresp;
    read_data  <= rdata;
  end

  // WRITE RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ptr <= '0;
    end else if (write_done) begin
      ack_ptr <= ack_ptr + PTR_W'(1);
    end
  end

  // RE-ENTRY READS
  // A read waits for the write response of its entry and for a free place
  // in the re-entry buffer, so R is always accepted. Like writes, a read is
  // issued only once the previous address is accepted.
  assign read_issue = !ar_held && !error && read_ptr != ack_ptr && reserved != 3'(REENTRY_DEPTH);
  assign read_ok = read_done && read_resp == 2'b00;
  assign read_drop = read_done && read_resp != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held       <= 1'b0;
      read_ptr      <= '0;
      response_ptr  <= '0;
      reserved      <= '0;
      reentry_count <= '0;
    end else begin
      ar_held <= read_issue || (ar_held && !arready);
      if (read_issue) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      if (read_done) begin
        response_ptr <= response_ptr + PTR_W'(1);
      end
      if (read_ok) begin
        reentry_count <= reentry_count + 32'd1;
      end
      reserved <= reserved + 3'(read_issue) - 3'(reentry_pop) - 3'(read_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      araddr <= entry_address(read_ptr);
    end
  end

  // VALIDS DURING RESET
  // The AXI4 reset rule wants the master's valids low from the assertion of
  // the reset, which the synchronized reset reaches only two edges later, so
  // the port's own reset gates them.
  assign awvalid = aw_held && port_rst_n;
  assign wvalid  = w_held && port_rst_n;
  assign arvalid = ar_held && port_rst_n;

  assign reentry_valid = read_ok;
  assign reentry_data = read_data;

  // STICKY ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error       <= 1'b0;
      error_read  <= 1'b0;
      error_resp  <= 2'b00;
      error_index <= '0;
    end else if (!error) begin
      if (write_done && write_resp != 2'b00) begin
        error       <= 1'b1;
        error_read  <= 1'b0;
        error_resp  <= write_resp;
        error_index <= 24'(ack_ptr & index_mask);
      end else if (read_drop) begin
        error       <= 1'b1;
        error_read  <= 1'b1;
        error_resp  <= read_resp;
        error_index <= 24'(response_ptr & index_mask);
      end
    end
  end

  // OCCUPANCY
  // A ray from a slice takes a place, a re-entered ray that is granted to an
  // owner or lost to a read error frees one, and a re-entered ray that spills
  // again keeps its own.
  // Room is registered from the next fill, because it feeds the crossbar's
  // requests. The size and its enable come decoded from the apply's registers.
  // The grant's two terms only select among sums and compares made from
  // registers.
  assign fill_base = fill - 21'(read_drop);
  assign fill_up = push_valid && push_new && !reentry_granted;
  assign fill_down = reentry_granted && !(push_valid && push_new);

  always_comb begin
    if (fill_up) begin
      fill_next = fill_base + 21'd1;
      room_next = (fill_base + 21'd1) < size;
    end else if (fill_down) begin
      fill_next = fill_base - 21'd1;
      room_next = (fill_base - 21'd1) < size;
    end else begin
      fill_next = fill_base;
      room_next = fill_base < size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      room_below <= 1'b0;
    end else begin
      fill       <= fill_next;
      room_below <= room_next;
    end
  end

  // Once an error is recorded the buffer is no longer read, so no ray may
  // enter it.
  assign room = enable && room_below && !error;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_valid && !push_ready));
      assert (!(read_ok && reserved == 3'd0));
    end
  end

endmodule
