// One way of a map bank: rows {map, set}, one entry a row
module map_way_sram
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [SRAM_ADDR_W-1:0] address,
  input  logic [SRAM_ROW_W-1:0] write_data,
  output logic [SRAM_ROW_W-1:0] read_data
);

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
