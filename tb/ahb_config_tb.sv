// Unit testbench of the AHB-Lite slave, the configuration registers and their handshake
`timescale 1ns/1ps

module ahb_config_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  realtime clk_half = 0.4545ns;

  always #(clk_half) clk = ~clk;
  always #1.25 hclk = ~hclk;

  // DUT ports
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic cfg_pf_enable;
  logic cfg_md_enable;
  logic [39:0] cfg_md_base;
  logic [1:0] stat_events_inc = '0;
  logic [1:0] stat_prefetch_inc = '0;
  logic [3:0] stat_pf_drop_inc = '0;
  logic stat_notice_ignored = 1'b0;
  logic [5:0] stat_pages = '0;
  logic stat_md_busy = 1'b0;

  // One slave on the bus, so the interconnect returns its own hreadyout
  assign ahb_hready = ahb_hreadyout;

  tpf_ahb_config dut (.*);

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endfunction

  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] MD_BASE_LO = 32'h04;
  localparam logic [31:0] MD_BASE_HI = 32'h08;
  localparam logic [31:0] MD_COMMIT = 32'h0C;
  localparam logic [31:0] EVENTS = 32'h10;
  localparam logic [31:0] PREFETCHES = 32'h14;
  localparam logic [31:0] PF_DROPPED = 32'h18;
  localparam logic [31:0] NOTICES_IGNORED = 32'h1C;
  localparam logic [31:0] PAGES = 32'h20;

  // Bus master: a list of transfers, each address phase in the previous one's last data cycle
  typedef struct {
    bit write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    bit error;
    logic [31:0] rdata;
    bit done;
  } transfer_t;

  transfer_t transfers [$];
  bit aborted;

  task automatic run_transfers();
    int address_index = 0;
    int data_index = -1;
    int wait_cycles = 0;
    bit previous_ready = 1'b1;
    bit previous_resp = 1'b0;
    bit ready;
    bit resp;
    bit in_reset;
    logic [31:0] rdata;
    aborted = 1'b0;
    foreach (transfers[i]) begin
      transfers[i].done = 1'b0;
    end
    while (address_index < transfers.size() || data_index >= 0) begin
      // Drive the address phase and the data of the transfer in its data phase
      if (address_index < transfers.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = transfers[address_index].addr;
        ahb_hwrite = transfers[address_index].write;
        ahb_hsize = transfers[address_index].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (data_index >= 0) begin
        ahb_hwdata = transfers[data_index].wdata;
      end

      // Sample before the edge, since the slave changes only at the edge
      @(negedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      in_reset = !hresetn;
      @(posedge hclk);
      #0.1;
      if (in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (data_index >= 0 && ready) begin
        transfers[data_index].error = resp;
        transfers[data_index].rdata = rdata;
        transfers[data_index].done = 1'b1;
        if (resp && (previous_ready || !previous_resp)) begin
          fail("ERROR response not two cycles long");
        end
      end
      if (data_index >= 0 && !resp && previous_resp && !previous_ready) begin
        fail("hresp fell inside an ERROR response");
      end
      previous_ready = ready;
      previous_resp = resp;
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail("transfer got no answer");
        aborted = 1'b1;
        break;
      end
      if (ready) begin
        if (address_index < transfers.size()) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  function automatic transfer_t make(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                                    input logic [2:0] size);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.size = size;
    t.error = 1'b0;
    t.rdata = '0;
    t.done = 1'b0;
    return t;
  endfunction

  task automatic access(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output bit error, output logic [31:0] rdata);
    transfers.delete();
    transfers.push_back(make(write, addr, wdata, size));
    run_transfers();
    error = transfers[0].error;
    rdata = transfers[0].rdata;
    if (!aborted && !transfers[0].done) begin
      fail("transfer lost");
    end
  endtask

  task automatic write_ok(input logic [31:0] addr, input logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, 3'b010, error, rdata);
    if (error || aborted) begin
      fail($sformatf("write of %h to %h failed", wdata, addr));
    end
  endtask

  task automatic read_check(input logic [31:0] addr, input logic [31:0] expected);
    bit error;
    logic [31:0] rdata;
    access(1'b0, addr, '0, 3'b010, error, rdata);
    if (error || aborted || rdata !== expected) begin
      fail($sformatf("read of %h gave %h (error %0d), expected %h", addr, rdata, error, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size);
    bit error;
    logic [31:0] rdata;
    access(write, addr, 32'hffff_ffff, size, error, rdata);
    if (!error) begin
      fail($sformatf("%s of %h size %0d not answered with ERROR", write ? "write" : "read", addr, size));
    end
  endtask

  // The main domain may only ever see whole values of md_base
  logic [39:0] base_allowed = '0;
  logic [39:0] base_seen = '0;

  always @(posedge clk) begin
    if (cfg_md_base != base_seen) begin
      if (cfg_md_base != base_allowed && cfg_md_base != 40'd0) begin
        fail($sformatf("md_base took the value %h", cfg_md_base));
      end
      base_seen <= cfg_md_base;
    end
  end

  // Status inputs counted by the testbench
  longint events_sum = 0;
  longint prefetch_sum = 0;
  longint drop_sum = 0;
  longint notice_sum = 0;
  bit stats_running = 1'b0;

  always @(posedge clk) begin
    if (stats_running) begin
      stat_events_inc <= 2'($urandom_range(2));
      stat_prefetch_inc <= 2'($urandom_range(2));
      stat_pf_drop_inc <= 4'($urandom_range(8));
      stat_notice_ignored <= 1'($urandom_range(1));
    end else begin
      stat_events_inc <= '0;
      stat_prefetch_inc <= '0;
      stat_pf_drop_inc <= '0;
      stat_notice_ignored <= 1'b0;
    end
    if (rst_n) begin
      events_sum += stat_events_inc;
      prefetch_sum += stat_prefetch_inc;
      drop_sum += stat_pf_drop_inc;
      notice_sum += stat_notice_ignored;
    end
  end

  task automatic main_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    events_sum = 0;
    prefetch_sum = 0;
    drop_sum = 0;
    notice_sum = 0;
  endtask

  task automatic bus_reset(input int cycles);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // Wait until the AHB side sees the main domain out of reset
  task automatic settle();
    repeat (6) @(posedge hclk);
  endtask

  task automatic commit_base(input logic [39:0] value);
    write_ok(MD_BASE_LO, value[31:0]);
    write_ok(MD_BASE_HI, {24'd0, value[39:32]});
    base_allowed = value;
    write_ok(MD_COMMIT, 32'd0);
    if (cfg_md_base !== value) begin
      fail($sformatf("md_base %h after commit, expected %h", cfg_md_base, value));
    end
  endtask

  // Tests
  initial begin
    bit error;
    logic [31:0] rdata;
    logic [31:0] ctrl_value;
    int answers;
    int okay_answers = 0;
    int error_answers = 0;

    fork
      main_reset(20);
      bus_reset(10);
    join
    settle();

    // Every register
    read_check(CTRL, 32'd0);
    read_check(MD_BASE_LO, 32'd0);
    read_check(MD_BASE_HI, 32'd0);
    write_ok(CTRL, 32'hffff_fffd);
    if (!cfg_pf_enable || cfg_md_enable) begin
      fail("CTRL write did not reach the configuration");
    end
    read_check(CTRL, 32'd1);
    write_ok(CTRL, 32'd2);
    read_check(CTRL, 32'd2);
    commit_base(40'hab_1234_5678);
    read_check(MD_BASE_LO, 32'h1234_5678);
    read_check(MD_BASE_HI, 32'h0000_00ab);
    access(1'b0, MD_COMMIT, '0, 3'b010, error, rdata);
    if (error || rdata != 32'd0) begin
      fail("read of MD_COMMIT");
    end

    // Staging, then a commit straight behind it on the bus
    base_allowed = 40'h5a_8765_4321;
    transfers.delete();
    transfers.push_back(make(1'b1, MD_BASE_LO, 32'h8765_4321, 3'b010));
    transfers.push_back(make(1'b1, MD_BASE_HI, 32'hffff_ff5a, 3'b010));
    transfers.push_back(make(1'b1, MD_COMMIT, 32'd0, 3'b010));
    transfers.push_back(make(1'b0, MD_BASE_HI, 32'd0, 3'b010));
    transfers.push_back(make(1'b0, MD_BASE_LO, 32'd0, 3'b010));
    transfers.push_back(make(1'b0, CTRL, 32'd0, 3'b010));
    run_transfers();
    if (transfers[3].rdata != 32'h5a || transfers[4].rdata != 32'h8765_4321 || transfers[5].rdata != 32'd2) begin
      fail("pipelined commit and read-back");
    end
    foreach (transfers[i]) begin
      if (transfers[i].error || !transfers[i].done) begin
        fail("pipelined transfer failed");
      end
    end

    // Counters and status
    stats_running = 1'b1;
    repeat (500) @(posedge clk);
    stats_running = 1'b0;
    repeat (10) @(posedge clk);
    stat_pages = 6'h2a;
    stat_md_busy = 1'b1;
    repeat (4) @(posedge clk);
    read_check(EVENTS, 32'(events_sum));
    read_check(PREFETCHES, 32'(prefetch_sum));
    read_check(PF_DROPPED, 32'(drop_sum));
    read_check(NOTICES_IGNORED, 32'(notice_sum));
    read_check(PAGES, 32'h12a);
    stat_pages = 6'h05;
    stat_md_busy = 1'b0;
    repeat (4) @(posedge clk);
    read_check(PAGES, 32'h005);

    // ERROR cases, none of which may change a register
    expect_error(1'b1, CTRL, 3'b000);
    expect_error(1'b1, CTRL, 3'b001);
    expect_error(1'b0, CTRL, 3'b011);
    expect_error(1'b0, 32'h24, 3'b010);
    expect_error(1'b1, 32'h40, 3'b010);
    expect_error(1'b0, 32'hffc, 3'b010);
    expect_error(1'b1, 32'h02, 3'b010);
    for (logic [31:0] a = EVENTS; a <= PAGES; a += 4) begin
      expect_error(1'b1, a, 3'b010);
    end
    read_check(CTRL, 32'd2);
    read_check(MD_BASE_LO, 32'h8765_4321);

    // Main domain in reset: its registers answer ERROR, the staging words do not
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, CTRL, 3'b010);
    expect_error(1'b1, CTRL, 3'b010);
    expect_error(1'b1, MD_COMMIT, 3'b010);
    expect_error(1'b0, EVENTS, 3'b010);
    write_ok(MD_BASE_LO, 32'h0000_1000);
    write_ok(MD_BASE_HI, 32'd0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    settle();
    read_check(CTRL, 32'd0);
    read_check(MD_BASE_LO, 32'd0);
    base_allowed = 40'h00_0000_1000;
    write_ok(MD_COMMIT, 32'd0);
    read_check(MD_BASE_LO, 32'h0000_1000);

    // Main reset at its minimum length in each cycle of a handshake
    for (int offset = 0; offset < 40; offset++) begin
      write_ok(CTRL, 32'd1);
      ctrl_value = (offset % 2 == 0) ? 32'd3 : 32'd0;
      transfers.delete();
      transfers.push_back(make(offset % 4 < 2, CTRL, ctrl_value, 3'b010));
      fork
        run_transfers();
        begin
          repeat (offset) @(posedge clk);
          main_reset(16);
        end
      join
      if (aborted || !transfers[0].done) begin
        fail($sformatf("main reset at %0d: request not answered", offset));
      end else if (transfers[0].error) begin
        error_answers++;
      end else begin
        okay_answers++;
      end
      // An access in the first cycle after the reset, then one that must succeed
      access(1'b0, CTRL, '0, 3'b010, error, rdata);
      if (!error && rdata != 32'd0) begin
        fail($sformatf("main reset at %0d: CTRL %h after reset", offset, rdata));
      end
      settle();
      read_check(CTRL, 32'd0);
      write_ok(CTRL, 32'd2);
      read_check(CTRL, 32'd2);
      read_check(MD_BASE_LO, 32'd0);
    end

    $display("main reset sweep: %0d requests answered OKAY, %0d ERROR", okay_answers, error_answers);
    if (okay_answers == 0 || error_answers == 0) begin
      fail("main reset sweep did not cover the whole handshake");
    end

    // Bus reset at its minimum length in each cycle of a handshake
    base_allowed = 40'h3c_0000_0400;
    commit_base(40'h3c_0000_0400);
    for (int offset = 0; offset < 16; offset++) begin
      write_ok(CTRL, 32'd1);
      transfers.delete();
      transfers.push_back(make(offset % 2 == 1, CTRL, 32'd2, 3'b010));
      fork
        run_transfers();
        begin
          repeat (offset) @(posedge hclk);
          bus_reset(8);
        end
      join
      // The first access after the reset ends
      read_check(MD_BASE_HI, 32'h3c);
      access(1'b0, CTRL, '0, 3'b010, error, rdata);
      if (error || (rdata != 32'd1 && !(offset % 2 == 1 && rdata == 32'd2))) begin
        fail($sformatf("bus reset at %0d: CTRL %h", offset, rdata));
      end
      read_check(MD_BASE_LO, 32'h0000_0400);
    end

    // Both resets together from a transfer in flight
    for (int offset = 0; offset < 12; offset++) begin
      transfers.delete();
      transfers.push_back(make(1'b0, EVENTS, '0, 3'b010));
      fork
        run_transfers();
        begin
          repeat (offset) @(posedge clk);
          fork
            main_reset(16);
            bus_reset(8);
          join
        end
      join
      answers = 0;
      repeat (3) begin
        access(1'b0, CTRL, '0, 3'b010, error, rdata);
        if (!error) begin
          answers++;
          if (rdata != 32'd0) begin
            fail("CTRL not reset by both resets");
          end
        end
        settle();
      end
      if (answers == 0) begin
        fail("no access succeeded after both resets");
      end
      base_allowed = 40'd0;
      write_ok(MD_COMMIT, 32'd0);
      read_check(MD_BASE_LO, 32'd0);
    end

    // Main clock slower than hclk, with transfers back to back
    clk_half = 7.5ns;
    repeat (4) @(posedge clk);
    base_allowed = 40'h77_0bad_cafe;
    for (int round = 0; round < 4; round++) begin
      transfers.delete();
      transfers.push_back(make(1'b1, CTRL, 32'(round), 3'b010));
      transfers.push_back(make(1'b1, MD_BASE_LO, 32'h0bad_cafe, 3'b010));
      transfers.push_back(make(1'b1, MD_BASE_HI, 32'h77, 3'b010));
      transfers.push_back(make(1'b1, MD_COMMIT, 32'd0, 3'b010));
      transfers.push_back(make(1'b0, CTRL, 32'd0, 3'b010));
      transfers.push_back(make(1'b0, MD_BASE_HI, 32'd0, 3'b010));
      transfers.push_back(make(1'b0, MD_BASE_LO, 32'd0, 3'b010));
      transfers.push_back(make(1'b0, CTRL, 32'd0, 3'b010));
      run_transfers();
      if (transfers[4].rdata != 32'(round) || transfers[5].rdata != 32'h77 || transfers[6].rdata != 32'h0bad_cafe
          || transfers[7].rdata != 32'(round)) begin
        fail($sformatf("slow clock round %0d: read-back %h %h %h %h", round, transfers[4].rdata, transfers[5].rdata,
                       transfers[6].rdata, transfers[7].rdata));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
