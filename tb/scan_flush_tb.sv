// Scan flush of the map_bank netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 4;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_check #(.CHAINS(CHAINS)) check (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  // Shift mode
  map_bank dut (
    .clk(clk), .rst_n(1'b0), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .bank_id('0), .dsp_valid('0), .dsp_bank('0), .dsp_op('0), .dsp_seq('0), .dsp_line('0), .dsp_slot('0),
    .rel_ps_valid('0), .rel_ps_bank('0), .rel_ps_op('0), .rel_ps_way('0), .rel_ps_line('0), .rel_ps_sa('0),
    .rel_ps_conf('0), .rel_spi_valid('0), .rel_spi_bank('0), .rel_spi_sa('0), .rel_spw_valid('0),
    .rel_spw_bank('0), .rel_spw_sa('0), .rel_spw_line('0), .rel_spl_valid('0), .rel_spl_bank('0),
    .rel_spl_sa('0), .fill_valid(1'b0), .fill_slot(1'b0), .fill_beat('0), .fill_page('0), .fill_data('0),
    .res_valid(), .res_seq(), .res_hit(), .res_way(), .res_victim_valid(), .res_sa(), .res_conf(),
    .res_record(), .pfr_valid(), .pfr_line(), .crd_dsp(), .crd_rel()
  );

endmodule
