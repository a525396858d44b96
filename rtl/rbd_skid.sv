// Two-entry skid buffer whose ready is a flop.
module rbd_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] spare;
  logic             push;
  logic             pop;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_valid = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // OCCUPANCY
  // Ready promises room for one more transfer next cycle whatever the
  // reader does, so it is raised only while at most one entry is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (pop || count == 2'd0) begin
      out_data <= (count == 2'd2) ? spare : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd1 && !pop) begin
      spare <= in_data;
    end
  end

endmodule
