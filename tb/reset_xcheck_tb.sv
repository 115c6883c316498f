// Four-state reset check of tpf_top: no control output is unknown once both resets have ended
`timescale 1ns/1ps

module reset_xcheck_tb;
  import tpf_pkg::*;

  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int CHECK_CLK_CYCLES = 400;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4545 clk = ~clk;
  always #1.25 hclk = ~hclk;

  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // Design
  logic ev0_ready, ev1_ready, pf0_valid, pf1_valid, md_req_valid, md_wvalid, md_rready, tlb_ready;
  logic ahb_hreadyout, ahb_hresp;

  tpf_top dut (
    .clk(clk), .rst_n(rst_n),
    .ev0_valid(1'b0), .ev0_ready(ev0_ready), .ev0_data('0),
    .ev1_valid(1'b0), .ev1_ready(ev1_ready), .ev1_data('0),
    .pf0_valid(pf0_valid), .pf0_ready(1'b1), .pf0_line(),
    .pf1_valid(pf1_valid), .pf1_ready(1'b1), .pf1_line(),
    .md_req_valid(md_req_valid), .md_req_ready(1'b1), .md_req_write(), .md_req_addr(),
    .md_wvalid(md_wvalid), .md_wready(1'b1), .md_wdata(), .md_wlast(),
    .md_rvalid(1'b0), .md_rready(md_rready), .md_rdata('0), .md_rlast(1'b0), .md_bvalid(1'b0),
    .mesh_in('0), .mesh_out(),
    .tlb_valid(1'b0), .tlb_ready(tlb_ready), .tlb_evict(1'b0), .tlb_page('0),
    .hclk(hclk), .hresetn(hresetn),
    .ahb_hsel(1'b0), .ahb_haddr('0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hburst(3'd0), .ahb_hprot(4'd3), .ahb_hwdata('0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out()
  );

  // Control outputs by clock
  localparam int CLK_CONTROLS = 8;
  localparam int HCLK_CONTROLS = 2;
  localparam string CLK_NAMES [CLK_CONTROLS] = '{"ev0_ready", "ev1_ready", "pf0_valid", "pf1_valid",
                                                   "md_req_valid", "md_wvalid", "md_rready", "tlb_ready"};
  localparam string HCLK_NAMES [HCLK_CONTROLS] = '{"ahb_hreadyout", "ahb_hresp"};

  wire [CLK_CONTROLS-1:0] clk_controls = {tlb_ready, md_rready, md_wvalid, md_req_valid,
                                          pf1_valid, pf0_valid, ev1_ready, ev0_ready};
  wire [HCLK_CONTROLS-1:0] hclk_controls = {ahb_hresp, ahb_hreadyout};

  // Checks
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that moved them.
  logic checking = 1'b0;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int clk_unknown [CLK_CONTROLS];
  int hclk_unknown [HCLK_CONTROLS];

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      for (int index = 0; index < CLK_CONTROLS; index++) begin
        if ($isunknown(clk_controls[index])) begin
          if (clk_unknown[index] == 0) begin
            $display("%t: %s is %b in clk cycle %0d after the resets", $realtime, CLK_NAMES[index],
                     clk_controls[index], clk_cycles);
          end
          clk_unknown[index]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles++;
      for (int index = 0; index < HCLK_CONTROLS; index++) begin
        if ($isunknown(hclk_controls[index])) begin
          if (hclk_unknown[index] == 0) begin
            $display("%t: %s is %b in hclk cycle %0d after the resets", $realtime, HCLK_NAMES[index],
                     hclk_controls[index], hclk_cycles);
          end
          hclk_unknown[index]++;
        end
      end
    end
  end

  initial begin
    int failed;
    failed = 0;
    $timeformat(-9, 3, " ns", 10);
    wait (rst_n && hresetn);
    checking = 1'b1;
    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("%14s %6s %14s", "output", "clock", "unknown cycles");
    for (int index = 0; index < CLK_CONTROLS; index++) begin
      $display("%14s %6s %8d of %0d", CLK_NAMES[index], "clk", clk_unknown[index], clk_cycles);
      if (clk_unknown[index] != 0) failed++;
    end
    for (int index = 0; index < HCLK_CONTROLS; index++) begin
      $display("%14s %6s %8d of %0d", HCLK_NAMES[index], "hclk", hclk_unknown[index], hclk_cycles);
      if (hclk_unknown[index] != 0) failed++;
    end
    $display("%0d passed, %0d failed", CLK_CONTROLS + HCLK_CONTROLS - failed, failed);
    if (failed != 0) $error("RESET XCHECK FAIL");
    else $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
