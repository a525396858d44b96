// One ray bank: input register, BIST collar, macro, read register and comparator.
module rbd_bank
  import rbd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // FUNCTIONAL REQUEST
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [ROW_W-1:0] request_row,
  input  logic [RAY_W-1:0] request_data,

  // BIST OPERATION
  input  logic             bist_active,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [ROW_W-1:0] bist_row,
  input  logic             bist_checker,    // checkerboard background
  input  logic             bist_invert,     // data value 1 of the march

  output logic [RAY_W-1:0] read_data,
  output logic             bist_mismatch
);

  // BANK INPUT REGISTER
  logic             input_enable;
  logic             input_write;
  logic [ROW_W-1:0] input_row;
  logic [RAY_W-1:0] input_data;
  logic             input_data_load;
  logic             input_data_clk;

  // BIST REGISTER
  logic             bist_select;
  logic             bist_enable_q;
  logic             bist_write_q;
  logic [ROW_W-1:0] bist_row_q;
  logic             bist_checker_q;
  logic             bist_invert_q;

  // COLLAR OUTPUTS
  logic             sram_enable;
  logic             sram_write;
  logic [ROW_W-1:0] sram_row;
  logic [RAY_W-1:0] sram_data;
  logic [RAY_W-1:0] sram_read_data;
  logic [RAY_W-1:0] collar_fold;

  // READ SIDE
  logic             read_issued;
  logic             read_load;
  logic             read_clk;
  logic             compare_issued;
  logic             compare_valid;
  logic [2:0]       compare_issued_pattern;   // {checker, invert, row 0}
  logic [2:0]       compare_pattern;
  logic [RAY_W-1:0] expected;

  // FUNCTIONAL INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_enable <= 1'b0;
    end else begin
      input_enable <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      input_write <= request_write;
      input_row   <= request_row;
    end
  end

  assign input_data_load = request_valid && request_write;

  rbd_clock_gate u_input_data_gate (
    .clk       (clk),
    .enable    (input_data_load),
    .scan_en   (scan_en),
    .gated_clk (input_data_clk)
  );

  always_ff @(posedge input_data_clk) begin
    input_data <= request_data;
  end

  // BIST INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select   <= 1'b0;
      bist_enable_q <= 1'b0;
    end else begin
      bist_select   <= bist_active;
      bist_enable_q <= bist_active && bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q   <= bist_write;
    bist_row_q     <= bist_row;
    bist_checker_q <= bist_checker;
    bist_invert_q  <= bist_invert;
  end

  // COLLAR
  assign sram_enable = bist_select ? bist_enable_q : input_enable;
  assign sram_write  = bist_select ? bist_write_q : input_write;
  assign sram_row    = bist_select ? bist_row_q : input_row;
  assign sram_data   = bist_select ? background(bist_checker_q, bist_invert_q, bist_row_q[0]) : input_data;

  rbd_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_row),
    .wdata (sram_data),
    .rdata (sram_read_data)
  );

  // READ REGISTER
  // In test mode the register captures a fold of every collar output
  // instead of the macro, so the logic on both sides of it is observable.
  assign collar_fold = sram_data ^ {(RAY_W/8){sram_enable, sram_write, sram_row}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      compare_issued <= 1'b0;
      compare_valid  <= 1'b0;
    end else begin
      read_issued    <= sram_enable && !sram_write;
      compare_issued <= bist_select && sram_enable && !sram_write;
      compare_valid  <= compare_issued;
    end
  end

  assign read_load = read_issued || test_mode;

  rbd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= test_mode ? collar_fold : sram_read_data;
  end

  // COMPARATOR
  always_ff @(posedge clk) begin
    compare_issued_pattern <= {bist_checker_q, bist_invert_q, bist_row_q[0]};
    compare_pattern        <= compare_issued_pattern;
  end

  assign expected = background(compare_pattern[2], compare_pattern[1], compare_pattern[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= compare_valid && (read_data != expected);
    end
  end

  function automatic logic [RAY_W-1:0] background(input logic checkerboard, input logic invert, input logic row0);
    if (checkerboard) begin
      return {(RAY_W/2){2'b01}} ^ {RAY_W{row0 ^ invert}};
    end
    return {RAY_W{invert}};
  endfunction

endmodule
