module rbd_l2_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum int {ENTRY_FREE, ENTRY_WRITTEN, ENTRY_ACKED, ENTRY_FAILED} entry_state_t;

  typedef struct {
    longint       due;
    logic [1:0]   resp;
    logic [39:0]  address;
    logic [255:0] data;
  } response_t;

  // CONTROLS
  bit          enabled = 1'b0;
  int          write_latency = 4;     // cycles from the W handshake to BVALID
  int          read_latency = 6;      // cycles from the AR handshake to RVALID
  int          ready_percent = 100;
  longint      fail_write = -1;       // write number since reset that gets SLVERR
  longint      fail_read = -1;        // read number since reset that gets DECERR
  logic [39:0] window_base = '0;
  longint      window_entries = 0;
  realtime     error_grace = 0.0;     // ps after the error response in which ARVALID may still rise

  // STATE
  logic [255:0]  memory[logic [34:0]];
  entry_state_t  entry_state[logic [34:0]];
  logic [39:0]   address_queue[$];
  logic [255:0]  data_queue[$];
  response_t     write_responses[$];
  response_t     read_responses[$];
  longint        cycle = 0;
  longint        writes_since_reset = 0;
  longint        reads_since_reset = 0;
  longint        returns_since_reset = 0;
  realtime       last_activity = 0.0;

  // ACCOUNTING FOR THE SCOREBOARD
  int            spill_writes[bit [31:0]];
  int            spill_returns[bit [31:0]];
  bit [31:0]     failed_ray_ids[$];
  bit            error_seen = 1'b0;
  bit            error_channel = 1'b0;
  logic [1:0]    error_resp = '0;
  longint        error_entry = 0;
  realtime       error_time = 0.0;
  longint        writes_total = 0;
  longint        returns_total = 0;

  // HANDSHAKE TRACKING
  bit            aw_waiting = 1'b0;
  bit            w_waiting = 1'b0;
  bit            ar_waiting = 1'b0;
  logic [39:0]   aw_held;
  logic [255:0]  w_held;
  logic [39:0]   ar_held;
  realtime       ar_valid_since = 0.0;
  int            reset_edges = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
  end

  function automatic void fail(string message);
    rbd_bench_pkg::flag_error({"l2: ", message});
  endfunction

  function automatic logic [34:0] entry_of(logic [39:0] address);
    return address[39:5];
  endfunction

  function automatic longint index_of(logic [39:0] address);
    return longint'(address >> 5) - longint'(window_base >> 5);
  endfunction

  function automatic void check_address(string channel, logic [39:0] address);
    if (address[4:0] != 0)
      fail($sformatf("%s address %h is not 32-byte aligned", channel, address));
    if (window_entries > 0 && (address < window_base || address >= window_base + 40'(window_entries * 32)))
      fail($sformatf("%s address %h outside the spill buffer %h + %0d entries", channel, address, window_base, window_entries));
  endfunction

  // Forget everything in flight, since core_rst_n is also the fabric port's reset.
  function automatic void clear_port();
    address_queue.delete();
    data_queue.delete();
    write_responses.delete();
    read_responses.delete();
    entry_state.delete();
    writes_since_reset = 0;
    reads_since_reset = 0;
    returns_since_reset = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    error_seen = 1'b0;
  endfunction

  function automatic bit unread_copy(bit [31:0] ray_id);
    int written = spill_writes.exists(ray_id) ? spill_writes[ray_id] : 0;
    int returned = spill_returns.exists(ray_id) ? spill_returns[ray_id] : 0;
    return written > returned;
  endfunction

  // CHANNEL SAMPLING
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      clear_port();
      if (reset_edges >= 4 && (awvalid || wvalid || arvalid || bready || rready))
        fail("spill port valid or ready output is high in reset");
    end else if (enabled) begin
      reset_edges = 0;
      if (awvalid || wvalid || arvalid || bvalid || rvalid)
        last_activity = $realtime / 1ps;

      // Stable payload while waiting
      if (aw_waiting && (!awvalid || awaddr != aw_held))
        fail("AWVALID dropped or AWADDR changed before AWREADY");
      if (w_waiting && (!wvalid || wdata != w_held))
        fail("WVALID dropped or WDATA changed before WREADY");
      if (ar_waiting && (!arvalid || araddr != ar_held))
        fail("ARVALID dropped or ARADDR changed before ARREADY");
      if (arvalid && !ar_waiting)
        ar_valid_since = $realtime / 1ps;
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_held = awaddr;
      w_held = wdata;
      ar_held = araddr;

      // Write address and data
      if (awvalid && awready) begin
        if (awid != rbd_pkg::SPILL_WRITE_ID || awlen != 0 || awsize != 3'd5 || awburst != 2'd1)
          fail($sformatf("AW id %0d len %0d size %0d burst %0d", awid, awlen, awsize, awburst));
        check_address("AW", awaddr);
        address_queue.push_back(awaddr);
      end
      if (wvalid && wready) begin
        if (wstrb != '1 || !wlast)
          fail($sformatf("W strobe %h last %b", wstrb, wlast));
        data_queue.push_back(wdata);
      end
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        automatic logic [39:0] address = address_queue.pop_front();
        automatic logic [255:0] data = data_queue.pop_front();
        automatic logic [34:0] entry = entry_of(address);
        response_t response;
        if (entry_state.exists(entry) && entry_state[entry] != ENTRY_FREE)
          fail($sformatf("write to entry %0d overwrites a ray that was not read back", index_of(address)));
        memory[entry] = data;
        entry_state[entry] = ENTRY_WRITTEN;
        writes_total++;
        if (spill_writes.exists(data[255:224]))
          spill_writes[data[255:224]]++;
        else
          spill_writes[data[255:224]] = 1;
        response.due = cycle + write_latency;
        response.resp = (writes_since_reset == fail_write) ? SLVERR : OKAY;
        response.address = address;
        response.data = data;
        write_responses.push_back(response);
        writes_since_reset++;
      end

      // Write response
      if (bvalid && bready) begin
        automatic response_t response = write_responses.pop_front();
        automatic logic [34:0] entry = entry_of(response.address);
        entry_state[entry] = (response.resp == OKAY) ? ENTRY_ACKED : ENTRY_FAILED;
        if (response.resp != OKAY && !error_seen) begin
          error_seen = 1'b1;
          error_channel = 1'b0;
          error_resp = response.resp;
          error_entry = index_of(response.address);
          error_time = $realtime / 1ps;
          failed_ray_ids.push_back(response.data[255:224]);
        end
      end

      // Read address
      if (arvalid && arready) begin
        automatic logic [34:0] entry = entry_of(araddr);
        response_t response;
        if (arid != rbd_pkg::SPILL_READ_ID || arlen != 0 || arsize != 3'd5 || arburst != 2'd1)
          fail($sformatf("AR id %0d len %0d size %0d burst %0d", arid, arlen, arsize, arburst));
        check_address("AR", araddr);
        if (!entry_state.exists(entry) || entry_state[entry] == ENTRY_FREE)
          fail($sformatf("read of entry %0d, which holds no ray", index_of(araddr)));
        else if (entry_state[entry] == ENTRY_WRITTEN)
          fail($sformatf("read of entry %0d before its write response", index_of(araddr)));
        else if (entry_state[entry] == ENTRY_FAILED)
          fail($sformatf("read of entry %0d, whose write failed", index_of(araddr)));
        // A read whose ARVALID rose after an error response is a new re-entry read.
        if (error_seen && ar_valid_since > error_time + error_grace)
          fail($sformatf("re-entry read of entry %0d issued after the spill error", index_of(araddr)));
        response.due = cycle + read_latency;
        response.resp = (reads_since_reset == fail_read) ? DECERR : OKAY;
        response.address = araddr;
        response.data = memory.exists(entry) ? memory[entry] : '0;
        read_responses.push_back(response);
        entry_state[entry] = ENTRY_FREE;
        reads_since_reset++;
      end

      // Read data
      if (rvalid && rready) begin
        automatic response_t response = read_responses.pop_front();
        if (response.resp == OKAY) begin
          returns_total++;
          returns_since_reset++;
          if (spill_returns.exists(response.data[255:224]))
            spill_returns[response.data[255:224]]++;
          else
            spill_returns[response.data[255:224]] = 1;
        end else if (!error_seen) begin
          error_seen = 1'b1;
          error_channel = 1'b1;
          error_resp = response.resp;
          error_entry = index_of(response.address);
          error_time = $realtime / 1ps;
          failed_ray_ids.push_back(response.data[255:224]);
        end
      end
    end
  end

  // CHANNEL DRIVING
  always @(negedge core_clk) begin
    if (!core_rst_n || !enabled) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      awready <= ($urandom_range(99) < ready_percent);
      wready <= ($urandom_range(99) < ready_percent);
      arready <= ($urandom_range(99) < ready_percent);
      if (write_responses.size() > 0 && write_responses[0].due <= cycle) begin
        bvalid <= 1'b1;
        bid <= rbd_pkg::SPILL_WRITE_ID;
        bresp <= write_responses[0].resp;
      end else begin
        bvalid <= 1'b0;
      end
      if (read_responses.size() > 0 && read_responses[0].due <= cycle) begin
        rvalid <= 1'b1;
        rid <= rbd_pkg::SPILL_READ_ID;
        rresp <= read_responses[0].resp;
        rdata <= read_responses[0].data;
        rlast <= 1'b1;
      end else begin
        rvalid <= 1'b0;
      end
    end
  end

endmodule
