module rbd_ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  import rbd_pkg::*;

  localparam int NODES = 5;
  localparam int RETURN_CYCLES = NODES + 1;

  typedef struct {
    logic [7:0] bytes[RING_FRAME_BYTES];
    realtime    start_ps;
  } frame_t;

  // CONTROLS
  bit      enabled = 1'b0;
  realtime period_ps = 5000.0;

  // STATE
  frame_t  sent[$];
  frame_t  returned[$];
  frame_t  partial;
  int      partial_bytes = 0;
  int      reset_edges = 0;
  longint  frames_sent = 0;
  longint  frames_returned = 0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  function automatic void fail(string message);
    rbd_bench_pkg::flag_error({"ring: ", message});
  endfunction

  // RETURN PATH
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_edges++;
      partial_bytes = 0;
      if (reset_edges >= 4 && out_valid)
        fail("ring_out_valid is high in ring reset");
    end else begin
      reset_edges = 0;
      if (enabled && out_valid) begin
        if (partial_bytes == 0)
          partial.start_ps = $realtime / 1ps;
        partial.bytes[partial_bytes] = out_data;
        partial_bytes++;
        if (partial_bytes == RING_FRAME_BYTES) begin
          returned.push_back(partial);
          frames_returned++;
          partial_bytes = 0;
        end
      end else if (enabled && partial_bytes != 0) begin
        fail($sformatf("returned frame ends after %0d bytes", partial_bytes));
        partial_bytes = 0;
      end
    end
  end

  // SEND PATH
  task automatic send_frame(input logic [1:0] command, input logic [7:0] node, input logic [7:0] address,
                            input logic [31:0] data);
    frame_t frame;
    frame.bytes[0] = {6'd0, command};
    frame.bytes[1] = node;
    frame.bytes[2] = address;
    for (int i = 0; i < 4; i++)
      frame.bytes[3 + i] = data[8*i +: 8];
    for (int i = 0; i < RING_FRAME_BYTES; i++) begin
      @(negedge ring_clk);
      in_valid = 1'b1;
      in_data = frame.bytes[i];
      if (i == 0)
        frame.start_ps = $realtime / 1ps + period_ps / 2.0;
    end
    sent.push_back(frame);
    frames_sent++;
    @(negedge ring_clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Frames come back in order, so the oldest sent frame is matched with the oldest returned one.
  task automatic collect(output frame_t frame, output bit lost);
    int waited = 0;
    frame_t expected;
    lost = 1'b0;
    while (returned.size() == 0 && waited < 4 * RETURN_CYCLES + 2 * RING_FRAME_BYTES) begin
      @(posedge ring_clk);
      waited++;
    end
    #0;
    expected = sent.pop_front();
    if (returned.size() == 0) begin
      lost = 1'b1;
      frame = expected;
      return;
    end
    frame = returned.pop_front();
    // Times are compared to within 1 ps, because the simulator's time unit
    // may leave a rounding error in the conversion to picoseconds.
    if ((frame.start_ps - expected.start_ps - RETURN_CYCLES * period_ps) > 1.0
        || (frame.start_ps - expected.start_ps - RETURN_CYCLES * period_ps) < -1.0)
      fail($sformatf("frame returned after %0.1f ring cycles", (frame.start_ps - expected.start_ps) / period_ps));
    if (frame.bytes[0] != expected.bytes[0] || frame.bytes[2] != expected.bytes[2]
        || frame.bytes[1] != expected.bytes[1] - 8'(NODES))
      fail($sformatf("frame header %h %h %h returned as %h %h %h", expected.bytes[0], expected.bytes[1] - 8'(NODES),
                     expected.bytes[2], frame.bytes[0], frame.bytes[1], frame.bytes[2]));
    if (expected.bytes[0][1:0] != RING_READ)
      for (int i = 3; i < RING_FRAME_BYTES; i++)
        if (frame.bytes[i] != expected.bytes[i])
          fail($sformatf("write frame to register %h came back with other data", expected.bytes[2]));
  endtask

  function automatic logic [31:0] frame_data(frame_t frame);
    return {frame.bytes[6], frame.bytes[5], frame.bytes[4], frame.bytes[3]};
  endfunction

  // REGISTER ACCESS
  // Every access goes through one sender and one collector process, which pipelines the frames and
  // keeps Verilator from copying the frame tasks into each caller.
  typedef struct {
    logic [1:0]  command;
    logic [7:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
    longint      ticket;
  } request_t;

  request_t    requests[$];
  longint      tickets_sent[$];
  longint      next_ticket = 0;
  longint      done_count = 0;
  logic [31:0] answers[longint];

  initial begin
    request_t request;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      tickets_sent.push_back(request.ticket);
      send_frame(request.command, request.node, request.address, request.data);
    end
  end

  initial begin
    frame_t frame;
    bit lost;
    longint ticket;
    forever begin
      wait (sent.size() > 0);
      ticket = tickets_sent.size() > 0 ? tickets_sent.pop_front() : -1;
      collect(frame, lost);
      if (lost && ticket >= 0)
        fail($sformatf("frame to node %0d register %h was lost", frame.bytes[1], frame.bytes[2]));
      // A lost frame still answers its caller, so the run goes on to report it.
      if (ticket >= 0) begin
        answers[ticket] = frame_data(frame);
        done_count++;
      end
    end
  end

  function automatic longint post(logic [1:0] command, int node, logic [7:0] address, logic [31:0] data);
    requests.push_back('{command, 8'(node), address, data, next_ticket});
    return next_ticket++;
  endfunction

  task automatic access(input logic [1:0] command, input int node, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] answer);
    longint ticket = post(command, node, address, data);
    wait (done_count > ticket && answers.exists(ticket));
    answer = answers[ticket];
    answers.delete(ticket);
  endtask

  task automatic read(input int node, input logic [7:0] address, output logic [31:0] data);
    access(RING_READ, node, address, 32'h0, data);
  endtask

  task automatic write(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    access(RING_WRITE, node, address, data, answer);
  endtask

  task automatic broadcast(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    access(RING_BCAST, 0, address, data, answer);
  endtask

  task automatic read_block(input int node, input logic [7:0] first_address, input int count,
                            output logic [31:0] data[$]);
    longint tickets[$];
    data.delete();
    for (int i = 0; i < count; i++)
      tickets.push_back(post(RING_READ, node, first_address + 8'(i), 32'h0));
    foreach (tickets[i]) begin
      wait (answers.exists(tickets[i]));
      data.push_back(answers[tickets[i]]);
      answers.delete(tickets[i]);
    end
  endtask

  task automatic write_block(input logic [1:0] command, input int node, input logic [7:0] addresses[$],
                             input logic [31:0] values[$]);
    longint tickets[$];
    foreach (addresses[i])
      tickets.push_back(post(command, node, addresses[i], values[i]));
    foreach (tickets[i]) begin
      wait (answers.exists(tickets[i]));
      answers.delete(tickets[i]);
    end
  endtask

  // Drop frames cut by a ring reset.
  task automatic resync();
    repeat (2 * RETURN_CYCLES + RING_FRAME_BYTES) @(posedge ring_clk);
    while (sent.size() > 0)
      @(posedge ring_clk);
    returned.delete();
    partial_bytes = 0;
  endtask

endmodule
