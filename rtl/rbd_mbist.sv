// March C- controller that tests every bank of the slice at once.
module rbd_mbist
  import rbd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,          // one-cycle command, ignored while active

  output logic                          active,
  output logic                          op_enable,
  output logic                          op_write,
  output logic [ROW_W-1:0]              op_row,
  output logic                          op_checker,
  output logic                          op_invert,

  input  logic [NBANK-1:0]              bank_mismatch,

  output logic                          done,
  output logic                          done_toggle,
  output logic [NBANK-1:0]              fail,
  output logic [NBANK-1:0][ROW_W-1:0]   fail_row,
  output logic [15:0]                   cycles
);

  // Rows travel with the operation from issue to the registered mismatch
  // of the bank: BIST register, SRAM, read register, comparator.
  localparam int COMPARE_DELAY = 4;
  localparam logic [ROW_W-1:0] LAST_ROW = '1;

  // SEQUENCE STATE
  logic                               issuing;
  logic                               background;     // 0 solid, 1 checkerboard
  logic [2:0]                         element;
  logic                               phase;          // second operation of an element
  logic [ROW_W-1:0]                   row;
  logic [2:0]                         drain;
  logic [COMPARE_DELAY-1:0][ROW_W-1:0] row_delay;

  logic                               two_ops;
  logic                               descending;
  logic                               element_end;
  logic                               last_op;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops     = (element >= 3'd1) && (element <= 3'd4);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign element_end = (!two_ops || phase) && (descending ? (row == '0) : (row == LAST_ROW));
  assign last_op     = element_end && (element == 3'd5) && background;

  assign op_enable  = issuing;
  assign op_write   = (element == 3'd0) || (two_ops && phase);
  assign op_row     = row;
  assign op_checker = background;
  assign op_invert  = two_ops && (!element[0] ^ phase);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      issuing     <= 1'b0;
      background  <= 1'b0;
      element     <= '0;
      phase       <= 1'b0;
      row         <= '0;
      drain       <= '0;
      done        <= 1'b0;
      done_toggle <= 1'b0;
    end else if (start && !active) begin
      active     <= 1'b1;
      issuing    <= 1'b1;
      background <= 1'b0;
      element    <= '0;
      phase      <= 1'b0;
      row        <= '0;
      done       <= 1'b0;
    end else if (issuing) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (last_op) begin
          issuing <= 1'b0;
          drain   <= 3'(COMPARE_DELAY);
        end else if (element_end) begin
          if (element == 3'd5) begin
            element    <= '0;
            background <= 1'b1;
            row        <= '0;
          end else begin
            element <= element + 3'd1;
            row     <= (element == 3'd2 || element == 3'd3) ? LAST_ROW : '0;
          end
        end else begin
          row <= descending ? row - 1'b1 : row + 1'b1;
        end
      end
    end else if (active) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        active      <= 1'b0;
        done        <= 1'b1;
        done_toggle <= !done_toggle;
      end
    end
  end

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start && !active) begin
      cycles <= '0;
    end else if (active) begin
      cycles <= cycles + 16'd1;
    end
  end

  // FIRST FAILING ROW
  always_ff @(posedge clk) begin
    row_delay <= {row_delay[COMPARE_DELAY-2:0], row};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail     <= '0;
      fail_row <= '0;
    end else if (start && !active) begin
      fail     <= '0;
      fail_row <= '0;
    end else begin
      for (int bank = 0; bank < NBANK; bank++) begin
        if (bank_mismatch[bank] && !fail[bank]) begin
          fail[bank]     <= 1'b1;
          fail_row[bank] <= row_delay[COMPARE_DELAY-1];
        end
      end
    end
  end

endmodule
