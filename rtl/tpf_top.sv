// Temporal prefetcher of one LLC slice, with the eight map-bank partitions
module tpf_top
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Access events
  input  logic ev0_valid,
  output logic ev0_ready,
  input  logic [EVENT_W-1:0] ev0_data,
  input  logic ev1_valid,
  output logic ev1_ready,
  input  logic [EVENT_W-1:0] ev1_data,

  // Prefetch requests
  output logic pf0_valid,
  input  logic pf0_ready,
  output logic [LINE_W-1:0] pf0_line,
  output logic pf1_valid,
  input  logic pf1_ready,
  output logic [LINE_W-1:0] pf1_line,

  // Metadata memory port
  output logic md_req_valid,
  input  logic md_req_ready,
  output logic md_req_write,
  output logic [ADDR_W-1:0] md_req_addr,
  output logic md_wvalid,
  input  logic md_wready,
  output logic [BEAT_W-1:0] md_wdata,
  output logic md_wlast,
  input  logic md_rvalid,
  output logic md_rready,
  input  logic [BEAT_W-1:0] md_rdata,
  input  logic md_rlast,
  input  logic md_bvalid,

  // Mesh bus
  input  logic [MESH_W-1:0] mesh_in,
  output logic [MESH_W-1:0] mesh_out,

  // TLB notices
  input  logic tlb_valid,
  output logic tlb_ready,
  input  logic tlb_evict,
  input  logic [PAGE_W-1:0] tlb_page,

  // AHB-Lite
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  // Only the partition chains are wired here. The top chains are stitched
  // after placement, so their inputs stay unread in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0] scan_out
);

  localparam int BANK_SCAN_W = NUM_BANKS * BANK_CHAINS;

  // Resets
  // hresetn is released in step with hclk, as AHB-Lite resets are, and serves the fabric side directly, so a
  // master released with it can start a transfer at the first edge and be answered.
  logic rst_n_sync;
  logic bank_rst_n;

  tpf_reset_sync u_rst_sync (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_n_sync)
  );

  // Port handshakes
  // The port registers reset from rst_n_sync, which reaches them two or three clk edges after rst_n falls.
  // Each ready and valid output is therefore also gated by the rst_n pin itself, so that it is low at every
  // clk edge at which rst_n is low, from power-up on. The release stays synchronous: the registers are held
  // low by rst_n_sync for two more edges after rst_n rises.
  logic ev0_ready_q;
  logic ev1_ready_q;
  logic tlb_ready_q;
  logic md_rready_q;
  logic pf0_valid_q;
  logic pf1_valid_q;
  logic md_req_valid_q;
  logic md_wvalid_q;

  assign ev0_ready = ev0_ready_q & rst_n;
  assign ev1_ready = ev1_ready_q & rst_n;
  assign tlb_ready = tlb_ready_q & rst_n;
  assign md_rready = md_rready_q & rst_n;
  assign pf0_valid = pf0_valid_q & rst_n;
  assign pf1_valid = pf1_valid_q & rst_n;
  assign md_req_valid = md_req_valid_q & rst_n;
  assign md_wvalid = md_wvalid_q & rst_n;

  // Each partition registers this once more at its pin.
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n_sync;
  end

  // Dispatch bus
  logic [LANES-1:0] dsp_valid;
  logic [LANES*BANK_W-1:0] dsp_bank;
  logic [LANES*2-1:0] dsp_op;
  logic [LANES*SEQ_W-1:0] dsp_seq;
  logic [LANES*LINE_W-1:0] dsp_line;
  logic [LANES-1:0] dsp_slot;

  // Release bus
  logic [LANES-1:0] rel_ps_valid;
  logic [LANES*BANK_W-1:0] rel_ps_bank;
  logic [LANES*2-1:0] rel_ps_op;
  logic [LANES*WAY_W-1:0] rel_ps_way;
  logic [LANES*LINE_W-1:0] rel_ps_line;
  logic [LANES*SA_W-1:0] rel_ps_sa;
  logic [LANES*CONF_W-1:0] rel_ps_conf;
  logic [LANES-1:0] rel_spi_valid;
  logic [LANES*BANK_W-1:0] rel_spi_bank;
  logic [LANES*SA_W-1:0] rel_spi_sa;
  logic [LANES-1:0] rel_spw_valid;
  logic [LANES*BANK_W-1:0] rel_spw_bank;
  logic [LANES*SA_W-1:0] rel_spw_sa;
  logic [LANES*LINE_W-1:0] rel_spw_line;
  logic [LANES-1:0] rel_spl_valid;
  logic [LANES*BANK_W-1:0] rel_spl_bank;
  logic [LANES*SA_W-1:0] rel_spl_sa;

  // Page fill bus
  logic fill_valid;
  logic fill_slot;
  logic [2:0] fill_beat;
  logic [2:0] fill_page;
  logic [FILL_W-1:0] fill_data;

  // Bank results, one slice per bank
  logic [NUM_BANKS-1:0] res_valid;
  logic [NUM_BANKS*SEQ_W-1:0] res_seq;
  logic [NUM_BANKS-1:0] res_hit;
  logic [NUM_BANKS*WAY_W-1:0] res_way;
  logic [NUM_BANKS-1:0] res_victim_valid;
  logic [NUM_BANKS*SA_W-1:0] res_sa;
  logic [NUM_BANKS*CONF_W-1:0] res_conf;
  logic [NUM_BANKS*RECORD_W-1:0] res_record;
  logic [NUM_BANKS-1:0] pfr_valid;
  logic [NUM_BANKS*LINE_W-1:0] pfr_line;
  logic [NUM_BANKS-1:0] crd_dsp;
  logic [NUM_BANKS*2-1:0] crd_rel;

  // Allocation and release
  logic [LANES-1:0] alloc_valid;
  logic [LANES*SEQ_W-1:0] alloc_seq;
  logic [LANES*2-1:0] alloc_op;
  logic [2*EVENT_W-1:0] alloc_event;
  logic [LINE_W-1:0] alloc_md_line;
  logic alloc_md_slot;
  logic [1:0] ob_release_count;

  logic [LANES-1:0] relmd_valid;
  logic [LANES*2-1:0] relmd_op;
  logic [LANES*LINE_W-1:0] relmd_line;
  logic [LANES-1:0] relmd_hit;
  logic [LANES*RECORD_W-1:0] relmd_record;

  // Metadata lane
  logic md_op_valid;
  logic md_op_ready;
  logic [1:0] md_op;
  logic [LINE_W-1:0] md_op_line;
  logic md_op_slot;

  // Configuration and statistics
  logic cfg_pf_enable;
  logic cfg_md_enable;
  logic [ADDR_W-1:0] cfg_md_base;
  logic [1:0] stat_events_inc;
  logic [1:0] stat_prefetch_inc;
  logic [3:0] stat_pf_drop_inc;
  logic stat_notice_ignored;
  logic [5:0] stat_pages;
  logic stat_md_busy;

  // Dispatcher, south band
  tpf_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n_sync),
    .ev0_valid(ev0_valid),
    .ev0_ready(ev0_ready_q),
    .ev0_data(ev0_data),
    .ev1_valid(ev1_valid),
    .ev1_ready(ev1_ready_q),
    .ev1_data(ev1_data),
    .md_op_valid(md_op_valid),
    .md_op_ready(md_op_ready),
    .md_op(md_op),
    .md_op_line(md_op_line),
    .md_op_slot(md_op_slot),
    .ob_release_count(ob_release_count),
    .crd_dsp(crd_dsp),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .alloc_valid(alloc_valid),
    .alloc_seq(alloc_seq),
    .alloc_op(alloc_op),
    .alloc_event(alloc_event),
    .alloc_md_line(alloc_md_line),
    .alloc_md_slot(alloc_md_slot),
    .stat_events_inc(stat_events_inc)
  );

  // Order buffer and training unit, centre of the spine
  tpf_order_buffer u_order_buffer (
    .clk(clk),
    .rst_n(rst_n_sync),
    .alloc_valid(alloc_valid),
    .alloc_seq(alloc_seq),
    .alloc_op(alloc_op),
    .alloc_event(alloc_event),
    .alloc_md_line(alloc_md_line),
    .alloc_md_slot(alloc_md_slot),
    .ob_release_count(ob_release_count),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_hit(res_hit),
    .res_way(res_way),
    .res_victim_valid(res_victim_valid),
    .res_sa(res_sa),
    .res_conf(res_conf),
    .res_record(res_record),
    .crd_rel(crd_rel),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .relmd_valid(relmd_valid),
    .relmd_op(relmd_op),
    .relmd_line(relmd_line),
    .relmd_hit(relmd_hit),
    .relmd_record(relmd_record),
    .cfg_pf_enable(cfg_pf_enable)
  );

  // Metadata engine, south band
  tpf_md_engine u_md_engine (
    .clk(clk),
    .rst_n(rst_n_sync),
    .tlb_valid(tlb_valid),
    .tlb_ready(tlb_ready_q),
    .tlb_evict(tlb_evict),
    .tlb_page(tlb_page),
    .md_req_valid(md_req_valid_q),
    .md_req_ready(md_req_ready),
    .md_req_write(md_req_write),
    .md_req_addr(md_req_addr),
    .md_wvalid(md_wvalid_q),
    .md_wready(md_wready),
    .md_wdata(md_wdata),
    .md_wlast(md_wlast),
    .md_rvalid(md_rvalid),
    .md_rready(md_rready_q),
    .md_rdata(md_rdata),
    .md_rlast(md_rlast),
    .md_bvalid(md_bvalid),
    .md_op_valid(md_op_valid),
    .md_op_ready(md_op_ready),
    .md_op(md_op),
    .md_op_line(md_op_line),
    .md_op_slot(md_op_slot),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .relmd_valid(relmd_valid),
    .relmd_op(relmd_op),
    .relmd_line(relmd_line),
    .relmd_hit(relmd_hit),
    .relmd_record(relmd_record),
    .cfg_md_enable(cfg_md_enable),
    .cfg_md_base(cfg_md_base),
    .stat_notice_ignored(stat_notice_ignored),
    .stat_pages(stat_pages),
    .stat_md_busy(stat_md_busy)
  );

  // Prefetch queue, south band
  tpf_prefetch_queue u_prefetch_queue (
    .clk(clk),
    .rst_n(rst_n_sync),
    .pfr_valid(pfr_valid),
    .pfr_line(pfr_line),
    .pf0_valid(pf0_valid_q),
    .pf0_ready(pf0_ready),
    .pf0_line(pf0_line),
    .pf1_valid(pf1_valid_q),
    .pf1_ready(pf1_ready),
    .pf1_line(pf1_line),
    .stat_prefetch_inc(stat_prefetch_inc),
    .stat_pf_drop_inc(stat_pf_drop_inc)
  );

  // AHB-Lite slave and configuration, north band
  tpf_ahb_config u_ahb_config (
    .clk(clk),
    .rst_n(rst_n_sync),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_pf_enable(cfg_pf_enable),
    .cfg_md_enable(cfg_md_enable),
    .cfg_md_base(cfg_md_base),
    .stat_events_inc(stat_events_inc),
    .stat_prefetch_inc(stat_prefetch_inc),
    .stat_pf_drop_inc(stat_pf_drop_inc),
    .stat_notice_ignored(stat_notice_ignored),
    .stat_pages(stat_pages),
    .stat_md_busy(stat_md_busy)
  );

  // Mesh stations at about 26% and 74% of the height
  logic [MESH_W-1:0] mesh_mid;

  tpf_mesh_station u_ms1 (
    .clk(clk),
    .d(mesh_in),
    .q(mesh_mid)
  );

  tpf_mesh_station #(
    .STORE_INVERTED(1'b1)
  ) u_ms2 (
    .clk(clk),
    .d(mesh_mid),
    .q(mesh_out)
  );

  // Map banks
  map_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd0),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[0]),
    .res_seq(res_seq[0*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[0]),
    .res_way(res_way[0*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[0]),
    .res_sa(res_sa[0*SA_W +: SA_W]),
    .res_conf(res_conf[0*CONF_W +: CONF_W]),
    .res_record(res_record[0*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[0]),
    .pfr_line(pfr_line[0*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[0]),
    .crd_rel(crd_rel[0*2 +: 2])
  );

  map_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd1),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[1]),
    .res_seq(res_seq[1*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[1]),
    .res_way(res_way[1*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[1]),
    .res_sa(res_sa[1*SA_W +: SA_W]),
    .res_conf(res_conf[1*CONF_W +: CONF_W]),
    .res_record(res_record[1*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[1]),
    .pfr_line(pfr_line[1*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[1]),
    .crd_rel(crd_rel[1*2 +: 2])
  );

  map_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd2),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[2]),
    .res_seq(res_seq[2*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[2]),
    .res_way(res_way[2*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[2]),
    .res_sa(res_sa[2*SA_W +: SA_W]),
    .res_conf(res_conf[2*CONF_W +: CONF_W]),
    .res_record(res_record[2*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[2]),
    .pfr_line(pfr_line[2*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[2]),
    .crd_rel(crd_rel[2*2 +: 2])
  );

  map_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd3),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[3]),
    .res_seq(res_seq[3*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[3]),
    .res_way(res_way[3*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[3]),
    .res_sa(res_sa[3*SA_W +: SA_W]),
    .res_conf(res_conf[3*CONF_W +: CONF_W]),
    .res_record(res_record[3*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[3]),
    .pfr_line(pfr_line[3*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[3]),
    .crd_rel(crd_rel[3*2 +: 2])
  );

  map_bank u_bank4 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[4*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd4),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[4]),
    .res_seq(res_seq[4*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[4]),
    .res_way(res_way[4*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[4]),
    .res_sa(res_sa[4*SA_W +: SA_W]),
    .res_conf(res_conf[4*CONF_W +: CONF_W]),
    .res_record(res_record[4*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[4]),
    .pfr_line(pfr_line[4*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[4]),
    .crd_rel(crd_rel[4*2 +: 2])
  );

  map_bank u_bank5 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[5*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd5),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[5]),
    .res_seq(res_seq[5*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[5]),
    .res_way(res_way[5*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[5]),
    .res_sa(res_sa[5*SA_W +: SA_W]),
    .res_conf(res_conf[5*CONF_W +: CONF_W]),
    .res_record(res_record[5*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[5]),
    .pfr_line(pfr_line[5*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[5]),
    .crd_rel(crd_rel[5*2 +: 2])
  );

  map_bank u_bank6 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[6*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd6),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[6]),
    .res_seq(res_seq[6*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[6]),
    .res_way(res_way[6*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[6]),
    .res_sa(res_sa[6*SA_W +: SA_W]),
    .res_conf(res_conf[6*CONF_W +: CONF_W]),
    .res_record(res_record[6*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[6]),
    .pfr_line(pfr_line[6*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[6]),
    .crd_rel(crd_rel[6*2 +: 2])
  );

  map_bank u_bank7 (
    .clk(clk),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[7*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id(3'd7),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_op(dsp_op),
    .dsp_seq(dsp_seq),
    .dsp_line(dsp_line),
    .dsp_slot(dsp_slot),
    .rel_ps_valid(rel_ps_valid),
    .rel_ps_bank(rel_ps_bank),
    .rel_ps_op(rel_ps_op),
    .rel_ps_way(rel_ps_way),
    .rel_ps_line(rel_ps_line),
    .rel_ps_sa(rel_ps_sa),
    .rel_ps_conf(rel_ps_conf),
    .rel_spi_valid(rel_spi_valid),
    .rel_spi_bank(rel_spi_bank),
    .rel_spi_sa(rel_spi_sa),
    .rel_spw_valid(rel_spw_valid),
    .rel_spw_bank(rel_spw_bank),
    .rel_spw_sa(rel_spw_sa),
    .rel_spw_line(rel_spw_line),
    .rel_spl_valid(rel_spl_valid),
    .rel_spl_bank(rel_spl_bank),
    .rel_spl_sa(rel_spl_sa),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_beat(fill_beat),
    .fill_page(fill_page),
    .fill_data(fill_data),
    .res_valid(res_valid[7]),
    .res_seq(res_seq[7*SEQ_W +: SEQ_W]),
    .res_hit(res_hit[7]),
    .res_way(res_way[7*WAY_W +: WAY_W]),
    .res_victim_valid(res_victim_valid[7]),
    .res_sa(res_sa[7*SA_W +: SA_W]),
    .res_conf(res_conf[7*CONF_W +: CONF_W]),
    .res_record(res_record[7*RECORD_W +: RECORD_W]),
    .pfr_valid(pfr_valid[7]),
    .pfr_line(pfr_line[7*LINE_W +: LINE_W]),
    .crd_dsp(crd_dsp[7]),
    .crd_rel(crd_rel[7*2 +: 2])
  );

  // Top chains are stitched after placement.
  assign scan_out[SCAN_W-1:BANK_SCAN_W] = '0;

endmodule
