// AXI4 spill port: writes rays to a circular buffer in L2 and reads them back.
module rbd_spill
  import rbd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CONFIGURATION
  input  logic [AXI_ADDR_W-1:5] spill_base,
  input  logic [4:0]            size_log2,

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

  logic [PTR_W-1:0]  size;
  logic [PTR_W-1:0]  index_mask;
  logic [PTR_W-1:0]  write_ptr;      // entry of the next write
  logic [PTR_W-1:0]  ack_ptr;        // write responses received
  logic [PTR_W-1:0]  read_ptr;       // reads issued
  logic [PTR_W-1:0]  response_ptr;   // read responses received
  logic [2:0]        reserved;       // re-entry buffer places held by reads
  logic [PTR_W-1:0]  fill_next;
  logic              room_below;     // fill below the size, registered

  // write queue
  logic              head_busy;
  logic              issue;
  logic              spare_valid;
  logic [RAY_W-1:0]  spare_data;
  logic              head_clk;
  logic              spare_clk;
  logic              spare_load;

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

  assign size = PTR_W'(1) << size_log2;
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
  // A new write is issued only once AW and W of the previous one are both
  // accepted, so the port's ready inputs, which arrive late in the cycle,
  // reach only the two valid flops. The port then takes at most one write
  // every two cycles.
  assign head_busy = awvalid || wvalid;
  assign issue = !head_busy && (spare_valid || push_valid);
  assign spare_load = push_valid && (head_busy || spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      push_ready  <= 1'b0;
      awvalid     <= 1'b0;
      wvalid      <= 1'b0;
      write_ptr   <= '0;
      spill_count <= '0;
    end else begin
      spare_valid <= spare_load || (spare_valid && !issue);
      push_ready  <= !(spare_load || (spare_valid && !issue));
      awvalid     <= issue || (awvalid && !awready);
      wvalid      <= issue || (wvalid && !wready);
      if (issue) begin
        write_ptr   <= write_ptr + PTR_W'(1);
        spill_count <= spill_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      awaddr <= entry_address(write_ptr);
    end
  end

  rbd_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rbd_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    wdata <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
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
  assign read_issue = !arvalid && !error && read_ptr != ack_ptr && reserved != 3'(REENTRY_DEPTH);
  assign read_ok = read_done && read_resp == 2'b00;
  assign read_drop = read_done && read_resp != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid       <= 1'b0;
      read_ptr      <= '0;
      response_ptr  <= '0;
      reserved      <= '0;
      reentry_count <= '0;
    end else begin
      arvalid <= read_issue || (arvalid && !arready);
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
  // requests. Only the disabled size is read directly.
  assign fill_next = fill + 21'(push_valid && push_new) - 21'(reentry_granted) - 21'(read_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      room_below <= 1'b0;
    end else begin
      fill       <= fill_next;
      room_below <= fill_next < size;
    end
  end

  assign room = (size_log2 != 5'd0) && room_below;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_valid && !push_ready));
      assert (!(read_ok && reserved == 3'd0));
    end
  end

endmodule
