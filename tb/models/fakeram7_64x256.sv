module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];
  int slice_index = -1;
  int bank_index = -1;

  // INSTANCE POSITION
  // The slice and bank are taken from the instance path, so flattened netlist names still match.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "9")
        slice_index = path[i + 7] - "0";
      if (path.substr(i, i + 6) == "g_bank[" && path[i + 7] >= "0" && path[i + 7] <= "9")
        bank_index = path[i + 7] - "0";
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= rbd_bench_pkg::apply_fault(slice_index, bank_index, addr_in, wd_in);
        rbd_bench_pkg::log_access(slice_index, bank_index, 1'b1, wd_in[255:224], $realtime / 1ps);
      end else begin
        rd_out <= rbd_bench_pkg::apply_fault(slice_index, bank_index, addr_in, mem[addr_in]);
        rbd_bench_pkg::log_access(slice_index, bank_index, 1'b0, '0, $realtime / 1ps);
      end
    end
  end

endmodule
