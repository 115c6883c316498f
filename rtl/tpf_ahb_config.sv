// AHB-Lite slave in hclk and the configuration it reaches in clk
module tpf_ahb_config (
  input  logic clk,
  input  logic rst_n,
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

  output logic cfg_pf_enable,
  output logic cfg_md_enable,
  output logic [39:0] cfg_md_base,

  input  logic [1:0] stat_events_inc,
  input  logic [1:0] stat_prefetch_inc,
  input  logic [3:0] stat_pf_drop_inc,
  input  logic stat_notice_ignored,
  input  logic [5:0] stat_pages,
  input  logic stat_md_busy
);

  // Handshake between the domains
  logic req;
  logic req_write;
  logic [3:0] req_index;
  logic [39:0] req_data;
  logic ack;
  logic [31:0] ack_data;

  tpf_ahb_slave u_slave (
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
    .req(req),
    .req_write(req_write),
    .req_index(req_index),
    .req_data(req_data),
    .ack(ack),
    .ack_data(ack_data),
    .main_rst_n(rst_n)
  );

  tpf_cfg_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .req(req),
    .req_write(req_write),
    .req_index(req_index),
    .req_data(req_data),
    .ack(ack),
    .ack_data(ack_data),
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

endmodule
