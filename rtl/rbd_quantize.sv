// Converts the three FP32 origin coordinates of a ray into 4-bit box cells.
module rbd_quantize
  import rbd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [RAY_W-1:0] in_ray,

  input  logic [7:0]       box_exp,      // signed cell exponent
  input  logic [15:0]      box_base_x,   // signed, in cells
  input  logic [15:0]      box_base_y,
  input  logic [15:0]      box_base_z,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [RAY_W-1:0] out_ray,
  output logic [11:0]      out_cells     // {cz, cy, cx}
);

  localparam int WHOLE_W = 17;

  // STAGE A STATE
  logic                          a_valid;
  logic [RAY_W-1:0]              a_ray;
  logic [2:0][WHOLE_W-1:0]       a_whole;        // integer part of |o| / 2^e
  logic [2:0]                    a_fraction;     // nonzero fraction below it
  logic [2:0]                    a_negative;
  logic [2:0]                    a_force_low;    // NaN or negative overflow
  logic [2:0]                    a_force_high;   // positive overflow
  logic                          a_advance;
  logic                          b_advance;

  // STAGE A DECODE
  logic [2:0][WHOLE_W-1:0]       whole;
  logic [2:0]                    fraction;
  logic [2:0]                    negative;
  logic [2:0]                    force_low;
  logic [2:0]                    force_high;

  // STAGE B DECODE
  logic [2:0][3:0]               cells;
  logic [2:0][15:0]              base;

  assign base = {box_base_z, box_base_y, box_base_x};

  // HANDSHAKE
  assign b_advance = !out_valid || out_ready;
  assign a_advance = !a_valid || b_advance;
  assign in_ready  = a_advance;

  // CLASSIFY AND SHIFT
  for (genvar axis = 0; axis < 3; axis++) begin : g_classify
    logic [31:0]         origin;
    logic [7:0]          exponent;
    logic [22:0]         mantissa;
    logic signed [9:0]   k;
    logic [WHOLE_W+22:0] shifted;
    logic                is_nan;
    logic                is_zero;
    logic                saturate;

    assign origin   = in_ray[32*axis +: 32];
    assign exponent = origin[30:23];
    assign mantissa = origin[22:0];
    assign is_nan   = (exponent == 8'hFF) && (mantissa != '0);
    assign is_zero  = (exponent == 8'h00);
    assign k        = $signed({2'b00, exponent}) - 10'sd127 - $signed({{2{box_exp[7]}}, box_exp});
    assign saturate = (exponent == 8'hFF) || (k >= 10'sd17);

    // 1.M is shifted left by k, so bits 22:0 of the result hold the fraction
    assign shifted = {{(WHOLE_W-1){1'b0}}, 1'b1, mantissa} << k[4:0];

    assign negative[axis]   = origin[31] && !is_zero;
    assign force_low[axis]  = is_nan || (saturate && origin[31]);
    assign force_high[axis] = !is_nan && saturate && !origin[31];
    assign whole[axis]      = (is_zero || k < 0) ? '0 : shifted[WHOLE_W+22:23];
    assign fraction[axis]   = !is_zero && (k < 0 || shifted[22:0] != '0);
  end

  // STAGE A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_advance) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance && in_valid) begin
      a_ray        <= in_ray;
      a_whole      <= whole;
      a_fraction   <= fraction;
      a_negative   <= negative;
      a_force_low  <= force_low;
      a_force_high <= force_high;
    end
  end

  // SUBTRACT BASE AND CLAMP
  for (genvar axis = 0; axis < 3; axis++) begin : g_clamp
    logic signed [WHOLE_W+1:0] value;
    logic signed [WHOLE_W+1:0] offset;

    // floor(-x) is ~x + 1 for a whole x and ~x otherwise
    assign value  = a_negative[axis] ? $signed(~{2'b00, a_whole[axis]}) + $signed({{(WHOLE_W+1){1'b0}}, !a_fraction[axis]})
                                     : $signed({2'b00, a_whole[axis]});
    assign offset = value - $signed({{(WHOLE_W-14){base[axis][15]}}, base[axis]});

    always_comb begin
      if (a_force_low[axis]) begin
        cells[axis] = 4'd0;
      end else if (a_force_high[axis]) begin
        cells[axis] = 4'd15;
      end else if (offset < 0) begin
        cells[axis] = 4'd0;
      end else if (offset > 15) begin
        cells[axis] = 4'd15;
      end else begin
        cells[axis] = offset[3:0];
      end
    end
  end

  // STAGE B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (b_advance) begin
      out_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance && a_valid) begin
      out_ray   <= a_ray;
      out_cells <= {cells[2], cells[1], cells[0]};
    end
  end

endmodule
