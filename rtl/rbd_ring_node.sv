// Ring node: one register stage of the configuration ring with a register port.
module rbd_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,     // one-cycle strobe
  output logic        reg_broadcast,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata      // value at reg_addr
);

  import rbd_pkg::*;

  logic [2:0]  byte_index;
  logic [1:0]  command;
  logic        addressed;
  logic [31:0] read_value;
  logic        last_byte;

  // FRAME POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= '0;
    end else if (!in_valid) begin
      byte_index <= '0;
    end else if (byte_index != 3'd7) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // HEADER CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command   <= RING_READ;
      addressed <= 1'b0;
      reg_addr  <= '0;
    end else if (in_valid) begin
      if (byte_index == 3'd0) begin
        command <= in_data[1:0];
      end
      if (byte_index == 3'd1) begin
        addressed <= (in_data == 8'd0);
      end
      if (byte_index == 3'd2) begin
        reg_addr <= in_data;
      end
    end
  end

  // Read data is taken once, when the first data byte passes, so the four
  // bytes of a frame always come from one value.
  always_ff @(posedge clk) begin
    if (in_valid && byte_index == 3'd3) begin
      read_value <= reg_rdata;
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (in_valid && byte_index >= 3'd3 && byte_index <= 3'd6) begin
      reg_wdata <= {in_data, reg_wdata[31:8]};
    end
  end

  assign last_byte = in_valid && (byte_index == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write     <= 1'b0;
      reg_broadcast <= 1'b0;
    end else begin
      reg_write     <= last_byte && ((command == RING_WRITE && addressed) || command == RING_BCAST);
      reg_broadcast <= last_byte && (command == RING_BCAST);
    end
  end

  // PASS-THROUGH STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      if (!in_valid) begin
        out_data <= '0;
      end else if (byte_index == 3'd1) begin
        out_data <= in_data - 8'd1;
      end else if (command == RING_READ && addressed && byte_index == 3'd3) begin
        out_data <= reg_rdata[7:0];
      end else if (command == RING_READ && addressed && byte_index >= 3'd4 && byte_index <= 3'd6) begin
        out_data <= read_value[8*(byte_index-3) +: 8];
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
