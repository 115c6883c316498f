// Scan flush of the tpf_top netlist, with the partition netlist under each bank
`timescale 1ns/1ps

module top_scan_flush_tb;
  import tpf_pkg::*;

  logic clk;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  scan_flush_check #(.CHAINS(SCAN_W)) check (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  // Shift mode on both clocks
  tpf_top dut (
    .clk(clk), .rst_n(1'b0), .hclk(clk), .hresetn(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ev0_valid(1'b0), .ev0_ready(), .ev0_data('0), .ev1_valid(1'b0), .ev1_ready(), .ev1_data('0),
    .pf0_valid(), .pf0_ready(1'b0), .pf0_line(), .pf1_valid(), .pf1_ready(1'b0), .pf1_line(),
    .md_req_valid(), .md_req_ready(1'b0), .md_req_write(), .md_req_addr(),
    .md_wvalid(), .md_wready(1'b0), .md_wdata(), .md_wlast(),
    .md_rvalid(1'b0), .md_rready(), .md_rdata('0), .md_rlast(1'b0), .md_bvalid(1'b0),
    .mesh_in('0), .mesh_out(),
    .tlb_valid(1'b0), .tlb_ready(), .tlb_evict(1'b0), .tlb_page('0),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans('0), .ahb_hwrite(1'b0), .ahb_hsize('0),
    .ahb_hburst('0), .ahb_hprot('0), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hreadyout(), .ahb_hresp(), .ahb_hrdata()
  );

endmodule
