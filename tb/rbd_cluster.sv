module rbd_cluster #(
  parameter int INDEX = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ray_valid,
  input  logic         ray_ready,
  output logic [255:0] ray_data,
  input  logic         pkt_valid,
  output logic         pkt_credit
);

  localparam int BUFFER_BEATS = 16;

  // CONTROLS
  bit hold_credits = 1'b0;       // consume nothing while set
  int allowance = 0;             // beats still consumed while credits are held
  int consume_gap = 0;           // idle cycles after each consumed beat
  int random_gap = 0;            // extra random idle cycles, 0 to this value
  bit enabled = 1'b0;            // set once the first reset has acted

  // STATE
  logic [255:0] ray_queue[$];
  int  accepted_total = 0;
  int  buffered = 0;
  int  beats_received = 0;
  int  gap_left = 0;
  bit  credit_next = 1'b0;

  initial begin
    ray_valid = 1'b0;
    ray_data = '0;
    pkt_credit = 1'b0;
  end

  task automatic push(input logic [255:0] ray);
    ray_queue.push_back(ray);
  endtask

  function automatic int pending();
    return ray_queue.size();
  endfunction

  function automatic void drop_queue();
    ray_queue.delete();
  endfunction

  // RAY LINK
  // The head of the queue is presented until it is taken, through resets as well.
  always @(posedge core_clk) begin
    if (ray_valid && ray_ready && ray_queue.size() > 0) begin
      void'(ray_queue.pop_front());
      accepted_total++;
    end
  end

  always @(negedge core_clk) begin
    if (ray_queue.size() > 0) begin
      ray_valid <= 1'b1;
      ray_data <= ray_queue[0];
    end else begin
      ray_valid <= 1'b0;
    end
  end

  // PACKET LINK
  always @(posedge core_clk) begin
    credit_next = 1'b0;
    if (!core_rst_n || !enabled) begin
      buffered = 0;
      gap_left = 0;
      allowance = 0;
    end else begin
      if (pkt_valid) begin
        beats_received++;
        if (buffered == BUFFER_BEATS)
          rbd_bench_pkg::flag_error($sformatf("cluster %0d: beat arrived with no credit, buffer holds %0d", INDEX, buffered));
        else
          buffered++;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (buffered > 0 && (!hold_credits || allowance > 0)) begin
        buffered--;
        credit_next = 1'b1;
        if (hold_credits)
          allowance--;
        gap_left = consume_gap + (random_gap > 0 ? $urandom_range(random_gap) : 0);
      end
    end
  end

  always @(negedge core_clk)
    pkt_credit <= credit_next && core_rst_n;

endmodule
