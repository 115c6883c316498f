// Integration smoke test of tpf_top: a trained stream, its replays, a mesh word and a few registers

module top_smoke_tb;
  import tpf_pkg::*;

  // Clocks and resets
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always #1.25 hclk = ~hclk;

  // Ports
  logic ev0_valid = 1'b0;
  logic ev0_ready;
  logic [EVENT_W-1:0] ev0_data = '0;
  logic ev1_valid = 1'b0;
  logic ev1_ready;
  logic [EVENT_W-1:0] ev1_data = '0;
  logic pf0_valid;
  logic [LINE_W-1:0] pf0_line;
  logic pf1_valid;
  logic [LINE_W-1:0] pf1_line;
  logic md_req_valid;
  logic md_req_write;
  logic [ADDR_W-1:0] md_req_addr;
  logic md_wvalid;
  logic [BEAT_W-1:0] md_wdata;
  logic md_wlast;
  logic md_rready;
  logic [MESH_W-1:0] mesh_in = '0;
  logic [MESH_W-1:0] mesh_out;
  logic tlb_valid = 1'b0;
  logic tlb_ready;
  logic tlb_evict = 1'b0;
  logic [PAGE_W-1:0] tlb_page = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_W-1:0] scan_out;

  tpf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ev0_valid(ev0_valid),
    .ev0_ready(ev0_ready),
    .ev0_data(ev0_data),
    .ev1_valid(ev1_valid),
    .ev1_ready(ev1_ready),
    .ev1_data(ev1_data),
    .pf0_valid(pf0_valid),
    .pf0_ready(1'b1),
    .pf0_line(pf0_line),
    .pf1_valid(pf1_valid),
    .pf1_ready(1'b1),
    .pf1_line(pf1_line),
    .md_req_valid(md_req_valid),
    .md_req_ready(1'b1),
    .md_req_write(md_req_write),
    .md_req_addr(md_req_addr),
    .md_wvalid(md_wvalid),
    .md_wready(1'b1),
    .md_wdata(md_wdata),
    .md_wlast(md_wlast),
    .md_rvalid(1'b0),
    .md_rready(md_rready),
    .md_rdata('0),
    .md_rlast(1'b0),
    .md_bvalid(1'b0),
    .mesh_in(mesh_in),
    .mesh_out(mesh_out),
    .tlb_valid(tlb_valid),
    .tlb_ready(tlb_ready),
    .tlb_evict(tlb_evict),
    .tlb_page(tlb_page),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Bookkeeping
  int errors = 0;
  int cycle = 0;
  int accept_cycle;
  int prefetch_count = 0;
  logic [LINE_W-1:0] prefetch_line [64];
  int prefetch_cycle [64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // Prefetch monitor: the transfer happens at the next rising edge
  always @(negedge clk) begin
    if (rst_n && pf0_valid) begin
      prefetch_line[prefetch_count] = pf0_line;
      prefetch_cycle[prefetch_count] = cycle + 1;
      prefetch_count++;
    end
    if (rst_n && pf1_valid) begin
      prefetch_line[prefetch_count] = pf1_line;
      prefetch_cycle[prefetch_count] = cycle + 1;
      prefetch_count++;
    end
  end

  // Port checks
  always @(negedge clk) begin
    if (ev0_ready !== ev1_ready) begin
      fail("ev0_ready and ev1_ready differ");
    end
    if (rst_n && md_req_valid) begin
      fail("metadata request while the metadata engine is disabled");
    end
    if (scan_out !== '0) begin
      fail("scan_out not low");
    end
  end

  // Mesh: a new word every cycle, each must come out exactly two edges later
  logic [31:0] mesh_sent [4];

  always @(negedge clk) begin
    if (cycle > 4 && mesh_out !== {(MESH_W / 32){mesh_sent[(cycle - 2) % 4]}}) begin
      fail("mesh word late, early or corrupted");
    end
    mesh_sent[cycle % 4] = $urandom;
    mesh_in = {(MESH_W / 32){mesh_sent[cycle % 4]}};
  end

  // Event on one port, called at a falling edge
  task automatic send_event(input int port, input logic [1:0] kind, input logic [PC_W-1:0] pc, input logic [LINE_W-1:0] line);
    logic [EVENT_W-1:0] data;
    data = {kind, 5'd1, pc, line};
    if (port == 0) begin
      ev0_valid = 1'b1;
      ev0_data = data;
    end else begin
      ev1_valid = 1'b1;
      ev1_data = data;
    end
    while (!ev0_ready) begin
      @(negedge clk);
    end
    accept_cycle = cycle + 1;
    @(negedge clk);
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
  endtask

  // One AHB-Lite single transfer
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    @(posedge hclk);
  endtask

  task automatic check_register(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic response;
    ahb_access(1'b0, address, '0, value, response);
    if (response || value !== expected) begin
      fail($sformatf("%s reads %0d (response %0d), expected %0d", name, value, response, expected));
    end else begin
      $display("%s = %0d", name, value);
    end
  endtask

  // Stream of one core and PC over lines in four banks
  localparam logic [PC_W-1:0] STREAM_PC = 23'h12345;
  logic [LINE_W-1:0] stream [4];

  initial begin
    stream[0] = 34'h0_1234_5040;
    stream[1] = 34'h0_2abc_d1c1;
    stream[2] = 34'h1_3579_b282;
    stream[3] = 34'h2_468a_c3c3;
  end

  task automatic run_pass(input int port, input int gap);
    for (int i = 0; i < 4; i++) begin
      send_event(port, KIND_ACCESS, STREAM_PC, stream[i]);
      repeat (gap) @(negedge clk);
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] value;
    logic response;
    int first_prefetch;
    int latency;
    int worst_latency;
    int pass2_accept [4];

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge clk);

    // Prediction on, metadata off
    ahb_access(1'b1, 32'h00, 32'h1, value, response);
    if (response) begin
      fail("CTRL write answered ERROR");
    end
    check_register(32'h00, 32'h1, "CTRL");
    ahb_access(1'b0, 32'h40, '0, value, response);
    if (!response) begin
      fail("unmapped address answered OKAY");
    end
    @(negedge clk);

    // First pass trains and predicts nothing
    run_pass(0, 20);
    repeat (40) @(negedge clk);
    if (prefetch_count != 0) begin
      fail($sformatf("%0d prefetches after the first pass", prefetch_count));
    end

    // Second pass prefetches the next line of each trigger
    worst_latency = 0;
    for (int i = 0; i < 4; i++) begin
      send_event(0, KIND_ACCESS, STREAM_PC, stream[i]);
      pass2_accept[i] = accept_cycle;
      repeat (30) @(negedge clk);
    end
    if (prefetch_count != 3) begin
      fail($sformatf("%0d prefetches in the second pass, expected 3", prefetch_count));
    end
    for (int i = 0; i < prefetch_count && i < 3; i++) begin
      latency = prefetch_cycle[i] - pass2_accept[i];
      $display("prefetch %0d: line %h, %0d cycles", i, prefetch_line[i], latency);
      if (prefetch_line[i] !== stream[i + 1]) begin
        fail($sformatf("prefetch %0d is %h, expected %h", i, prefetch_line[i], stream[i + 1]));
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("FIGURE prefetch_latency_cycles %0d", worst_latency);
    if (worst_latency > 11) begin
      fail("prefetch latency above 11 cycles");
    end

    // Third pass, on port 1: A moves to the SA after D, so D now predicts A,
    // and the filter drops the repeated predictions of C and D
    first_prefetch = prefetch_count;
    run_pass(1, 30);
    if (prefetch_count != first_prefetch + 1) begin
      fail($sformatf("%0d prefetches in the third pass, expected 1", prefetch_count - first_prefetch));
    end else if (prefetch_line[first_prefetch] !== stream[0]) begin
      fail($sformatf("third pass prefetched %h, expected %h", prefetch_line[first_prefetch], stream[0]));
    end

    // An ignored event and an ignored TLB notice
    send_event(1, KIND_IGNORE, STREAM_PC, 34'h5);
    tlb_valid = 1'b1;
    tlb_page = 28'h1234;
    while (!tlb_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    tlb_valid = 1'b0;
    repeat (40) @(negedge clk);

    check_register(32'h10, 32'd13, "EVENTS");
    check_register(32'h14, 32'd4, "PREFETCHES");
    check_register(32'h18, 32'd0, "PF_DROPPED");
    check_register(32'h1C, 32'd1, "NOTICES_IGNORED");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
