// Self-checking top-level testbench of the prefetcher
`timescale 1ns / 1ps

module tpf_tb;
  import tpf_pkg::*;
  import tpf_tb_model::*;

  localparam logic [31:0] REG_CTRL = 32'h00;
  localparam logic [31:0] REG_MD_BASE_LO = 32'h04;
  localparam logic [31:0] REG_MD_BASE_HI = 32'h08;
  localparam logic [31:0] REG_MD_COMMIT = 32'h0C;
  localparam logic [31:0] REG_EVENTS = 32'h10;
  localparam logic [31:0] REG_PREFETCHES = 32'h14;
  localparam logic [31:0] REG_PF_DROPPED = 32'h18;
  localparam logic [31:0] REG_NOTICES_IGNORED = 32'h1C;
  localparam logic [31:0] REG_PAGES = 32'h20;

  localparam int MAIN_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Inputs driven from test tasks change this long after the edge, so no edge sees them early
  localparam real DRIVE_DELAY = 0.1;

  // Prediction checking
  localparam int DUP_WINDOW = 16;
  localparam int PREFETCH_TIMEOUT = 3000;
  localparam int LATENCY_LIMIT = 11;

  typedef enum int {CHECK_NONE, CHECK_LOOSE, CHECK_EXACT} check_t;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.31;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Ports of the design
  logic scan_en;
  logic test_mode;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;
  logic ev0_valid;
  logic ev0_ready;
  logic [EVENT_W-1:0] ev0_data;
  logic ev1_valid;
  logic ev1_ready;
  logic [EVENT_W-1:0] ev1_data;
  logic pf0_valid;
  logic pf0_ready;
  logic [LINE_W-1:0] pf0_line;
  logic pf1_valid;
  logic pf1_ready;
  logic [LINE_W-1:0] pf1_line;
  logic md_req_valid;
  logic md_req_ready;
  logic md_req_write;
  logic [ADDR_W-1:0] md_req_addr;
  logic md_wvalid;
  logic md_wready;
  logic [BEAT_W-1:0] md_wdata;
  logic md_wlast;
  logic md_rvalid;
  logic md_rready;
  logic [BEAT_W-1:0] md_rdata;
  logic md_rlast;
  logic md_bvalid;
  logic [MESH_W-1:0] mesh_in;
  logic [MESH_W-1:0] mesh_out;
  logic tlb_valid;
  logic tlb_ready;
  logic tlb_evict;
  logic [PAGE_W-1:0] tlb_page;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Single slave on the fabric
  assign ahb_hready = ahb_hreadyout;

  tpf_top dut (.*);

  // Run state
  string test;
  int seed;
  longint cycle;
  longint hcycle;
  longint watchdog_cycles;
  int error_count;
  bit verbose;
  check_t check_mode;
  bit md_exact;
  bit in_main_reset;
  longint main_reset_start;
  tpf_model model;
  bit filler_ready;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == 60) begin
      $display("BENCH FAIL %s: too many errors", test);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL %s: watchdog", test);
      $finish;
    end
  end

  // Random helpers
  //
  // The simulator keeps one $urandom sequence for all processes, and the design's X assignments draw from it as
  // well. Processes that draw at the same edge would then take their numbers in scheduling order, and a build that
  // schedules or evaluates differently would run other traffic. Every process therefore draws from its own source.
  class random_source;
    logic [63:0] state;

    function new(int seed, int stream);
      state = {32'(seed), 32'(stream)};
    endfunction

    // SplitMix64
    function int unsigned next();
      logic [63:0] mixed;
      state = state + 64'h9e3779b97f4a7c15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction
  endclass

  random_source test_draws;
  random_source event_draws;
  random_source ready_draws;
  random_source memory_draws;
  random_source mesh_draws;
  random_source traffic_draws;
  random_source ahb_draws;
  random_source side_draws;

  function automatic int unsigned draw(random_source source = null);
    return (source == null) ? test_draws.next() : source.next();
  endfunction

  function automatic int unsigned draw_range(random_source source, int unsigned low, int unsigned high);
    return low + draw(source) % (high - low + 1);
  endfunction

  function automatic bit chance(int percent, random_source source = null);
    return (draw(source) % 100) < percent;
  endfunction

  function automatic logic [LINE_W-1:0] random_line();
    return {draw(), draw()};
  endfunction

  // A line in the given PS bank and set
  function automatic logic [LINE_W-1:0] line_at(int bank, int set);
    logic [LINE_W-1:0] line;
    line = random_line();
    line[15:9] = line[15:9] ^ ps_set(line) ^ SET_W'(set);
    line[2:0] = BANK_W'(bank) ^ line[8:6];
    return line;
  endfunction

  function automatic logic [LINE_W-1:0] line_in_bank(int bank);
    return line_at(bank, draw() % 128);
  endfunction

  // ---------------------------------------------------------------------------
  // Streams

  bit index_used [512];

  typedef struct packed {
    logic [CORE_W-1:0] core;
    logic [PC_W-1:0] pc;
  } stream_t;

  function automatic stream_t new_stream();
    stream_t stream;
    int index;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      stream.core = CORE_W'(draw());
      stream.pc = PC_W'(draw());
      index = int'(tu_index(stream.core, stream.pc));
      if (!index_used[index]) begin
        index_used[index] = 1;
        return stream;
      end
    end
    return stream;
  endfunction

  // Another stream on the same TU entry with a different tag
  function automatic stream_t alias_stream(stream_t stream);
    stream_t other;
    for (int attempt = 0; attempt < 1000000; attempt++) begin
      other.core = CORE_W'(draw());
      other.pc = PC_W'(draw());
      if (tu_index(other.core, other.pc) == tu_index(stream.core, stream.pc)
          && tu_tag(other.core, other.pc) != tu_tag(stream.core, stream.pc)) begin
        return other;
      end
    end
    return other;
  endfunction

  // A stream in the given TU regfile
  function automatic stream_t stream_in_regfile(int regfile);
    stream_t stream;
    int index;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      stream.core = CORE_W'(draw());
      stream.pc = PC_W'(draw());
      index = int'(tu_index(stream.core, stream.pc));
      if (!index_used[index] && index % TU_BANKS == regfile) begin
        index_used[index] = 1;
        return stream;
      end
    end
    return stream;
  endfunction

  function automatic logic [EVENT_W-1:0] make_event(logic [1:0] kind, stream_t stream, logic [LINE_W-1:0] line);
    return {kind, stream.core, stream.pc, line};
  endfunction

  function automatic logic [EVENT_W-1:0] access(stream_t stream, logic [LINE_W-1:0] line);
    return make_event(KIND_ACCESS, stream, line);
  endfunction

  // ---------------------------------------------------------------------------
  // Event ports: one FIFO entry is what both ports offer in one cycle

  typedef struct packed {
    logic valid0;
    logic [EVENT_W-1:0] data0;
    logic valid1;
    logic [EVENT_W-1:0] data1;
  } offer_t;

  offer_t offers [$];
  offer_t offer_now;
  int events_accepted;
  longint last_accept_cycle;
  int window_events;
  bit window_open;
  logic [LINE_W-1:0] known_lines [logic [LINE_W-1:0]];
  logic [LINE_W-1:0] last_predicted [$];

  // An edge with rst_n low takes nothing, and the closed-port check below judges a ready seen there
  always @(posedge clk) begin
    bit take0;
    bit take1;
    take0 = rst_n && ev0_valid && ev0_ready;
    take1 = rst_n && ev1_valid && ev1_ready;
    if (take0) begin
      accept_event(ev0_data);
      offer_now.valid0 = 1'b0;
    end
    if (take1) begin
      accept_event(ev1_data);
      offer_now.valid1 = 1'b0;
    end
    if (!offer_now.valid0 && !offer_now.valid1) begin
      if (offers.size() > 0) begin
        offer_now = offers.pop_front();
      end
    end
    ev0_valid <= offer_now.valid0;
    ev1_valid <= offer_now.valid1;
    ev0_data <= offer_now.valid0 ? offer_now.data0 : {draw(event_draws), draw(event_draws)};
    ev1_data <= offer_now.valid1 ? offer_now.data1 : {draw(event_draws), draw(event_draws)};
  end

  function automatic void accept_event(logic [EVENT_W-1:0] data);
    if (verbose) begin
      note($sformatf("event %h", data));
    end
    events_accepted++;
    last_accept_cycle = cycle;
    if (window_open) begin
      window_events++;
    end
    known_lines[event_line(data)] = event_line(data);
    trigger_line = event_line(data);
    if (check_mode == CHECK_EXACT) begin
      model.event_step(data);
      while (model.predictions.size() > 0) begin
        prediction_t prediction;
        prediction = model.predictions.pop_front();
        last_predicted.push_back(prediction.line);
        if (verbose) begin
          note($sformatf("predicts %h from SP bank %0d, PS bank %0d, row %s", prediction.line, prediction.bank,
                         ps_bank(event_line(data)), model.last_row.name()));
        end
        expect_prefetch(prediction.line, prediction.bank);
      end
    end
  endfunction

  function automatic bit events_idle();
    return offers.size() == 0 && !offer_now.valid0 && !offer_now.valid1;
  endfunction

  task automatic offer(bit valid0, logic [EVENT_W-1:0] data0, bit valid1, logic [EVENT_W-1:0] data1);
    offers.push_back('{valid0: valid0, data0: data0, valid1: valid1, data1: data1});
  endtask

  task automatic send(logic [EVENT_W-1:0] data);
    offer(1, data, 0, '0);
  endtask

  task automatic send_pair(logic [EVENT_W-1:0] data0, logic [EVENT_W-1:0] data1);
    offer(1, data0, 1, data1);
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      offer(0, '0, 0, '0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Prefetch ports and the prediction scoreboard

  typedef struct {
    logic [LINE_W-1:0] line;
    int bank;
    longint cycle;
    bit must;
    bit done;
    bit timed;
    logic [LINE_W-1:0] trigger;
  } expect_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    longint cycle;
  } issue_t;

  expect_t expected [$];
  issue_t issued_lines [$];
  int prefetches_issued;
  int pf_ready_percent;
  bit measure_latency;
  int latency_max;
  int latency_count;
  int latency_seen [32];
  string latency_phase;
  string latency_worst;
  logic [LINE_W-1:0] taken_history [$];
  longint last_stall_cycle;
  logic [LINE_W-1:0] trigger_line;
  longint last_prefetch_cycle;
  bit pf0_hold;
  bit pf1_hold;
  logic [LINE_W-1:0] pf0_last;
  logic [LINE_W-1:0] pf1_last;

  // The issue filter drops a line that is among the last 16 issued when it reaches the head of the queue. That
  // covers lines issued before the trigger, checked here, and lines issued after it, released in prefetch_seen.
  // Lines taken at this edge sit in the output registers, so only earlier takes are read from the record.
  function automatic bit recently_issued(logic [LINE_W-1:0] line);
    int count;
    if ((pf0_valid && pf0_line == line) || (pf1_valid && pf1_line == line)) begin
      return 1;
    end
    count = 0;
    for (int i = issued_lines.size() - 1; i >= 0 && count < DUP_WINDOW + 2; i--) begin
      if (issued_lines[i].cycle < cycle) begin
        if (issued_lines[i].line == line) begin
          return 1;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic void expect_prefetch(logic [LINE_W-1:0] line, int bank);
    expected.push_back('{line: line, bank: bank, cycle: cycle, must: !recently_issued(line), done: 0,
                         timed: measure_latency, trigger: trigger_line});
  endfunction

  function automatic int pending_prefetches();
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (expected[i].must && !expected[i].done) begin
        count++;
      end
    end
    return count;
  endfunction

  // Lines of one bank reach the issue filter in trigger order, so an issued line answers its oldest open copy,
  // and younger copies may be dropped behind it
  function automatic int expectation_of(logic [LINE_W-1:0] line);
    foreach (expected[i]) begin
      if (!expected[i].done && expected[i].line == line) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void prefetch_seen(logic [LINE_W-1:0] line);
    int found;
    int latency;
    if (verbose) begin
      note($sformatf("prefetch %h", line));
    end
    prefetches_issued++;
    last_prefetch_cycle = cycle;
    issued_lines.push_back('{line: line, cycle: cycle});
    if (issued_lines.size() > 2 * DUP_WINDOW) begin
      void'(issued_lines.pop_front());
    end

    // Issue filter: a line taken again within the last 16 issues, less the two output registers, got past it.
    // A stalled port lets the other port run ahead of the issue order, so the check rests after a stall.
    if (cycle - last_stall_cycle > DUP_WINDOW + 4) begin
      foreach (taken_history[i]) begin
        if (taken_history[i] == line && rst_n) begin
          fail($sformatf("prefetch %h issued again %0d issues after the same line", line,
                         taken_history.size() - i));
          break;
        end
      end
      taken_history.push_back(line);
      if (taken_history.size() > DUP_WINDOW - 4) begin
        void'(taken_history.pop_front());
      end
    end
    if (check_mode == CHECK_LOOSE) begin
      if (!known_lines.exists(line)) begin
        fail($sformatf("prefetch of line %h, which no event or fill produced", line));
      end
      return;
    end
    if (check_mode != CHECK_EXACT) begin
      return;
    end
    found = expectation_of(line);
    if (found < 0) begin
      fail($sformatf("unexpected prefetch of line %h", line));
      return;
    end
    for (int i = found + 1; i < expected.size(); i++) begin
      if (expected[i].line == line) begin
        expected[i].must = 0;
      end
    end

    // Older lines of the bank have passed the filter, so an optional one was dropped and a firm one was overtaken.
    // A line held in an output register has been issued and is still to come.
    for (int i = 0; i < found; i++) begin
      if (!expected[i].done && expected[i].bank == expected[found].bank
          && !((pf0_valid && pf0_line == expected[i].line) || (pf1_valid && pf1_line == expected[i].line))) begin
        if (expected[i].must) begin
          fail($sformatf("prefetch %h (trigger cycle %0d) overtook %h (trigger cycle %0d) from SP bank %0d",
                         line, expected[found].cycle, expected[i].line, expected[i].cycle, expected[i].bank));
        end
        expected[i].done = 1;
      end
    end
    expected[found].done = 1;
    if (expected[found].timed) begin
      latency = int'(cycle - expected[found].cycle);
      latency_count++;
      latency_seen[latency < 31 ? latency : 31]++;
      if (latency > latency_max) begin
        latency_max = latency;
        latency_worst = $sformatf("%0d cycles, %s trigger on line %h taken at cycle %0d, prefetch %h", latency,
                                  latency_phase, expected[found].trigger, expected[found].cycle, line);
      end
    end
    while (expected.size() > 0 && expected[0].done) begin
      void'(expected.pop_front());
    end
  endfunction

  // Lines taken on both ports in one cycle have no order between them
  always @(posedge clk) begin
    bit take0;
    bit take1;
    take0 = pf0_valid && pf0_ready;
    take1 = pf1_valid && pf1_ready;
    if (take0 && take1 && unsigned'(expectation_of(pf1_line)) < unsigned'(expectation_of(pf0_line))) begin
      prefetch_seen(pf1_line);
      prefetch_seen(pf0_line);
    end else begin
      if (take0) begin
        prefetch_seen(pf0_line);
      end
      if (take1) begin
        prefetch_seen(pf1_line);
      end
    end
    if (pf0_hold && (!pf0_valid || pf0_line != pf0_last)) begin
      fail("pf0 changed while waiting for pf0_ready");
    end
    if (pf1_hold && (!pf1_valid || pf1_line != pf1_last)) begin
      fail("pf1 changed while waiting for pf1_ready");
    end
    pf0_hold = rst_n && pf0_valid && !pf0_ready;
    pf1_hold = rst_n && pf1_valid && !pf1_ready;
    if (pf0_hold || pf1_hold || !rst_n) begin
      last_stall_cycle = cycle;
      taken_history.delete();
    end
    pf0_last = pf0_line;
    pf1_last = pf1_line;
    while (expected.size() > 0 && (expected[0].done || cycle - expected[0].cycle > PREFETCH_TIMEOUT)) begin
      if (!expected[0].done && expected[0].must) begin
        fail($sformatf("no prefetch of line %h for the trigger at cycle %0d", expected[0].line, expected[0].cycle));
      end
      void'(expected.pop_front());
    end
    pf0_ready <= chance(pf_ready_percent, ready_draws);
    pf1_ready <= chance(pf_ready_percent, ready_draws);
  end

  // Predictions of a reset design may or may not come out
  function automatic void forgive_predictions();
    foreach (expected[i]) begin
      expected[i].must = 0;
    end
    issued_lines.delete();
    taken_history.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // TLB notices

  typedef struct packed {
    logic evict;
    logic [PAGE_W-1:0] page;
  } notice_t;

  notice_t notices [$];
  notice_t notices_for_model [$];
  bit notice_presented;
  int notices_accepted;
  longint notice_accept_cycle;

  longint tlb_wait_start;
  int tlb_wait_max;

  always @(posedge clk) begin
    if (tlb_valid && !tlb_ready && rst_n) begin
      if (tlb_wait_start < 0) begin
        tlb_wait_start = cycle;
      end
    end else if (tlb_wait_start >= 0) begin
      if (int'(cycle - tlb_wait_start) > tlb_wait_max) begin
        tlb_wait_max = int'(cycle - tlb_wait_start);
      end
      tlb_wait_start = -1;
    end
    if (rst_n && tlb_valid && tlb_ready) begin
      notice_accepted(tlb_evict, tlb_page);
      notice_presented = 0;
    end
    if (!notice_presented && notices.size() > 0) begin
      notice_t head;
      head = notices.pop_front();
      notice_presented = 1;
      tlb_evict <= head.evict;
      tlb_page <= head.page;
    end
    tlb_valid <= notice_presented;
  end

  function automatic void notice_accepted(logic evict, logic [PAGE_W-1:0] page);
    notices_accepted++;
    notice_accept_cycle = cycle;
    if (!evict) begin
      for (int k = 0; k < PAGE_LINES; k++) begin
        known_lines[{page, 6'(k)}] = {page, 6'(k)};
      end
    end
    if (md_exact) begin
      notices_for_model.push_back('{evict: evict, page: page});
    end
  endfunction

  // The engine acts on a notice cycles after taking it, so events taken at the same edge go first
  always @(negedge clk) begin
    while (notices_for_model.size() > 0) begin
      notice_t head;
      head = notices_for_model.pop_front();
      if (md_exact) begin
        model.notice(head.evict, head.page);
      end
    end
  end

  task automatic notify(bit evict, logic [PAGE_W-1:0] page);
    notices.push_back('{evict: evict, page: page});
  endtask

  function automatic bit notices_idle();
    return notices.size() == 0 && !notice_presented;
  endfunction

  // ---------------------------------------------------------------------------
  // Metadata memory, the far end of the metadata port (reset with rst_n)

  logic [PAGE_BITS-1:0] memory [logic [ADDR_W-1:0]];
  int md_ready_percent;
  int md_wready_percent;
  int md_rgap_percent;
  bit md_busy;
  bit md_write;
  bit md_beats_started;
  bit md_write_taken;
  bit md_held;
  logic [ADDR_W:0] md_held_request;
  logic [ADDR_W-1:0] md_addr;
  logic [PAGE_BITS-1:0] md_buffer;
  int md_beat;
  int md_wait;
  int md_reads;
  int md_writes;
  longint md_request_cycle;
  longint md_ack_cycle;

  function automatic logic [PAGE_BITS-1:0] memory_get(logic [ADDR_W-1:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return page_default(addr, seed);
  endfunction

  function automatic void md_check_request(bit write, logic [ADDR_W-1:0] addr);
    if (!md_exact) begin
      return;
    end
    if (model.md_expected.size() == 0) begin
      fail($sformatf("unexpected metadata %s at %h", write ? "write" : "read", addr));
      return;
    end
    // An extra read-back is reported once and the write behind it is still compared
    if (!write && model.md_expected[0].write && model.md_expected[0].addr == addr) begin
      fail($sformatf("read-back of the page at %h before its write, although every remove hit", addr));
      return;
    end
    if (model.md_expected[0].write != write || model.md_expected[0].addr != addr) begin
      fail($sformatf("metadata %s at %h, expected %s at %h", write ? "write" : "read", addr,
                     model.md_expected[0].write ? "write" : "read", model.md_expected[0].addr));
    end
    if (!write) begin
      void'(model.md_expected.pop_front());
    end
  endfunction

  function automatic void md_check_write(logic [ADDR_W-1:0] addr, logic [PAGE_BITS-1:0] data);
    md_expect_t head;
    int shown;
    if (!md_exact || model.md_expected.size() == 0) begin
      return;
    end
    head = model.md_expected.pop_front();
    if (!head.write) begin
      return;
    end
    shown = 0;
    for (int k = 0; k < PAGE_LINES; k++) begin
      logic [RECORD_W-1:0] care;
      logic [RECORD_W-1:0] want;
      logic [RECORD_W-1:0] seen;
      care = head.care[k*RECORD_W +: RECORD_W];
      want = head.data[k*RECORD_W +: RECORD_W];
      seen = data[k*RECORD_W +: RECORD_W];
      if (((want ^ seen) & care) != '0) begin
        if (shown < 4) begin
          fail($sformatf("write-back of page at %h, record %0d: %h, expected %h (mask %h)", addr, k, seen, want,
                         care));
        end
        shown++;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit ack;
    ack = 0;
    if (!rst_n) begin
      md_busy = 0;
      md_held = 0;
      md_write = 0;
      md_write_taken = 0;
      md_beats_started = 0;
      md_req_ready <= 1'b0;
      md_wready <= 1'b0;
      md_rvalid <= 1'b0;
      md_rlast <= 1'b0;
      md_bvalid <= 1'b0;
      md_rdata <= '0;
    end else begin
      // Request
      if (md_req_valid && md_req_ready) begin
        if (md_busy) begin
          fail("metadata request while another one is outstanding");
        end
        if (md_req_addr[7:0] != 8'd0) begin
          fail($sformatf("metadata address %h not on a page record boundary", md_req_addr));
        end
        md_check_request(md_req_write, md_req_addr);
        md_busy = 1;
        md_write = md_req_write;
        md_addr = md_req_addr;
        md_beat = 0;
        md_beats_started = 0;
        md_write_taken = 0;
        md_request_cycle = cycle;
        md_wait = draw_range(memory_draws, 0, 3);
        md_buffer = md_req_write ? '0 : memory_get(md_req_addr);
      end

      // Read beats
      if (md_rvalid && md_rready) begin
        md_beat++;
        if (md_beat == PAGE_BEATS) begin
          md_busy = 0;
          md_reads++;
        end
      end

      // Write beats
      if (md_wvalid && md_wready) begin
        if (!md_busy || !md_write || md_write_taken) begin
          fail("metadata write beat without a write request");
        end else begin
          md_buffer[md_beat*BEAT_W +: BEAT_W] = md_wdata;
          if (md_wlast != (md_beat == PAGE_BEATS - 1)) begin
            fail($sformatf("md_wlast is %0d on write beat %0d", md_wlast, md_beat));
          end
          md_beat++;
          md_beats_started = 1;
          if (md_beat == PAGE_BEATS) begin
            md_write_taken = 1;
            memory[md_addr] = md_buffer;
            md_check_write(md_addr, md_buffer);
            md_wait = draw_range(memory_draws, 0, 5);
          end
        end
      end

      // Beats offered and taken without a gap once the request is taken
      if (md_busy && cycle > md_request_cycle && md_beat < PAGE_BEATS) begin
        if (md_write && !md_write_taken && !(md_wvalid || (md_beat == PAGE_BEATS))) begin
          fail("write beat not offered after its request was taken");
        end
        if (!md_write && md_rready !== 1'b1) begin
          fail("md_rready low during a read");
        end
      end
      if (md_held && (md_req_valid !== 1'b1 || {md_req_write, md_req_addr} !== md_held_request)) begin
        fail("metadata request changed before it was taken");
      end
      md_held = md_req_valid && !md_req_ready;
      md_held_request = {md_req_write, md_req_addr};

      // Write acknowledge
      if (md_write_taken) begin
        if (md_wait == 0) begin
          ack = 1;
          md_busy = 0;
          md_write_taken = 0;
          md_writes++;
          md_ack_cycle = cycle;
        end else begin
          md_wait--;
        end
      end

      // Read data, held until taken
      if (!(md_rvalid && !md_rready)) begin
        if (md_busy && !md_write && md_beat < PAGE_BEATS && md_wait == 0 && !chance(md_rgap_percent, memory_draws)) begin
          md_rvalid <= 1'b1;
          md_rdata <= md_buffer[md_beat*BEAT_W +: BEAT_W];
          md_rlast <= (md_beat == PAGE_BEATS - 1);
        end else begin
          md_rvalid <= 1'b0;
          md_rlast <= 1'b0;
          if (md_busy && !md_write && md_wait > 0) begin
            md_wait--;
          end
        end
      end

      md_req_ready <= chance(md_ready_percent, memory_draws);
      md_wready <= chance(md_wready_percent, memory_draws);
      md_bvalid <= ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports closed at every clk edge with rst_n low, from power-up on

  int main_reset_edges;

  always @(posedge clk) begin
    main_reset_edges <= rst_n ? 0 : main_reset_edges + 1;
    if (!rst_n) begin
      if (ev0_ready !== 1'b0 || ev1_ready !== 1'b0) begin
        fail($sformatf("event port ready (ev0 %b, ev1 %b) at clk edge %0d of rst_n", ev0_ready, ev1_ready,
                       main_reset_edges + 1));
      end
      if (tlb_ready !== 1'b0) begin
        fail($sformatf("tlb_ready %b at clk edge %0d of rst_n", tlb_ready, main_reset_edges + 1));
      end
      if (pf0_valid !== 1'b0 || pf1_valid !== 1'b0) begin
        fail($sformatf("prefetch valid (pf0 %b, pf1 %b) at clk edge %0d of rst_n", pf0_valid, pf1_valid,
                       main_reset_edges + 1));
      end
      if (md_req_valid !== 1'b0 || md_wvalid !== 1'b0) begin
        fail($sformatf("metadata request (md_req_valid %b, md_wvalid %b) at clk edge %0d of rst_n", md_req_valid,
                       md_wvalid, main_reset_edges + 1));
      end
      if (md_rready !== 1'b0) begin
        fail($sformatf("md_rready %b at clk edge %0d of rst_n", md_rready, main_reset_edges + 1));
      end
    end
    if (!in_main_reset && rst_n && cycle > 4 && cycle - main_reset_start > 40) begin
      if ($isunknown({ev0_ready, ev1_ready, tlb_ready, pf0_valid, pf1_valid, md_req_valid, md_wvalid, md_rready})) begin
        fail("control output unknown after reset");
      end
    end
  end

  // AHB-Lite slave closed while hresetn is low, open at the first edge after it rises
  int fabric_reset_edges;
  bit hresetn_before;
  bit release_checked;

  always @(posedge hclk) begin
    fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;
    if (!hresetn && ahb_hreadyout !== 1'b0) begin
      fail($sformatf("AHB-Lite slave shows hreadyout %b at hclk edge %0d of hresetn, expected 0", ahb_hreadyout,
                     fabric_reset_edges + 1));
    end

    // hresp is a register, so it is cleared by the first edge of the reset and checked from the second
    if (!hresetn && fabric_reset_edges >= 1 && ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB-Lite slave shows hresp %b at hclk edge %0d of hresetn, expected 0", ahb_hresp,
                     fabric_reset_edges + 1));
    end
    if (hresetn && !hresetn_before && release_checked && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB-Lite slave shows hreadyout %b hresp %b at the first hclk edge after hresetn rose, expected 1 0",
                     ahb_hreadyout, ahb_hresp));
    end
    hresetn_before = hresetn;
  end

  always @(negedge hclk) begin
    if (!hresetn && ahb_hreadyout !== 1'b0) begin
      fail($sformatf("AHB-Lite slave shows hreadyout %b between hclk edges with hresetn low", ahb_hreadyout));
    end
  end

  // ---------------------------------------------------------------------------
  // Mesh stations

  logic [MESH_W-1:0] mesh_sent [8];
  int mesh_words;
  int mesh_latency_min;
  int mesh_latency_max;
  bit mesh_on;

  function automatic logic [MESH_W-1:0] random_word(random_source source);
    logic [MESH_W-1:0] word;
    for (int i = 0; i < MESH_W / 32; i++) begin
      word[i*32 +: 32] = draw(source);
    end
    return word;
  endfunction

  always @(posedge clk) begin
    int latency;
    if (mesh_on) begin
      for (int i = 7; i > 0; i--) begin
        mesh_sent[i] = mesh_sent[i-1];
      end
      mesh_sent[0] = mesh_in;
      mesh_words++;
      if (mesh_words > 8) begin
        latency = -1;
        for (int i = 0; i < 8; i++) begin
          if (mesh_out === mesh_sent[i]) begin
            latency = i;
            break;
          end
        end
        if (latency != 2) begin
          fail($sformatf("mesh word out after %0d cycles, expected 2", latency));
        end
        if (latency < mesh_latency_min) begin
          mesh_latency_min = latency;
        end
        if (latency > mesh_latency_max) begin
          mesh_latency_max = latency;
        end
      end
      mesh_in <= random_word(mesh_draws);
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  bit ahb_lock;
  int ahb_address_edges;
  int ahb_errors_seen;
  longint ahb_answer_cycle;
  longint rst_low_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_cycle <= cycle;
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  // One single transfer; aborted when hresetn falls under it
  // With at_once set the caller is just past an hclk edge and the transfer is offered at the next one
  task automatic ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted, input bit at_once = 0);
    int waited;
    bit error_first;
    while (ahb_lock) begin
      @(posedge hclk);
    end
    ahb_lock = 1;
    rdata = '0;
    error = 0;
    aborted = 0;
    if (!at_once) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;

    // Address phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1;
      end
    end while (!aborted && ahb_hreadyout !== 1'b1 && waited < 4000);
    ahb_address_edges = waited;
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_hwdata = wdata;

    // Data phase
    error_first = 0;
    waited = 0;
    while (!aborted) begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        aborted = 1;
      end else if (ahb_hreadyout === 1'b1) begin
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (waited > 13 && cycle - rst_low_cycle > 4 * waited + 40) begin
          fail($sformatf("AHB access at %h answered after %0d hclk cycles", addr, waited));
        end
        if (ahb_hresp === 1'b1 && !error_first) begin
          fail($sformatf("AHB ERROR at %h without its first cycle", addr));
        end
        if ($isunknown(ahb_hresp) || (!write && !ahb_hresp && $isunknown(ahb_hrdata))) begin
          fail($sformatf("AHB answer at %h unknown", addr));
        end
        break;
      end else begin
        error_first = (ahb_hresp === 1'b1);
        if (waited > 4000) begin
          fail($sformatf("AHB access at %h never answered", addr));
          aborted = 1;
        end
      end
    end
    if (error) begin
      ahb_errors_seen++;
    end
    ahb_answer_cycle = cycle;
    ahb_lock = 0;
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(0, addr, '0, 3'd2, data, error, aborted);
    error |= aborted;
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    ahb_transfer(1, addr, data, 3'd2, unused, error, aborted);
    error |= aborted;
  endtask

  task automatic reg_read_ok(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    reg_read(addr, data, error);
    if (error) begin
      fail($sformatf("AHB read of %h answered ERROR", addr));
    end
  endtask

  task automatic reg_write_ok(input logic [31:0] addr, input logic [31:0] data);
    bit error;
    reg_write(addr, data, error);
    if (error) begin
      fail($sformatf("AHB write of %h answered ERROR", addr));
    end
  endtask

  task automatic reg_expect(input logic [31:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    reg_read_ok(addr, data);
    if (data !== want) begin
      fail($sformatf("%s reads %h, expected %h", name, data, want));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size,
                                  input string name);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(write, addr, 32'h5a5a_0003, size, data, error, aborted);
    if (!error || aborted) begin
      fail($sformatf("%s was not answered ERROR", name));
    end
  endtask

  // Pipelined transfers: the address phase of each is offered in the data phase of the one before
  typedef struct {
    bit write;
    logic [31:0] addr;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];

  task automatic ahb_pipelined();
    int waited;
    while (ahb_lock) begin
      @(posedge hclk);
    end
    ahb_lock = 1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    for (int i = 0; i <= ahb_ops.size(); i++) begin
      if (i < ahb_ops.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = (i == 0) ? 2'b10 : 2'b11;
        ahb_haddr = ahb_ops[i].addr;
        ahb_hwrite = ahb_ops[i].write;
        ahb_hsize = 3'd2;
      end else begin
        ahb_idle();
      end

      // The edge that ends this cycle takes the address offered now and answers the transfer before it
      waited = 0;
      do begin
        @(posedge hclk);
        waited++;
        if (i > 0 && ahb_hresp === 1'b1) begin
          ahb_ops[i-1].error = 1;
        end
      end while (ahb_hreadyout !== 1'b1 && waited < 4000);
      if (waited >= 4000) begin
        fail("pipelined AHB transfer never answered");
        break;
      end
      if (i > 0) begin
        ahb_ops[i-1].read_data = ahb_hrdata;
      end
      #(DRIVE_DELAY);
      if (i < ahb_ops.size()) begin
        ahb_hwdata = ahb_ops[i].value;
      end
    end
    ahb_idle();
    ahb_lock = 0;
  endtask

  // The value is the write data, or what a read must return
  task automatic ahb_queue(bit write, logic [31:0] addr, logic [31:0] value);
    ahb_ops.push_back('{write: write, addr: addr, value: value, read_data: '0, error: 0});
  endtask

  // Configuration, applied to the model once the write is answered
  task automatic set_ctrl(bit pf_enable, bit md_enable);
    reg_write_ok(REG_CTRL, {30'd0, md_enable, pf_enable});
    model.pf_enable = pf_enable;
    model.md_enable = md_enable;
  endtask

  task automatic set_md_base(logic [ADDR_W-1:0] base);
    reg_write_ok(REG_MD_BASE_LO, base[31:0]);
    reg_write_ok(REG_MD_BASE_HI, {24'd0, base[39:32]});
    reg_write_ok(REG_MD_COMMIT, 32'd1);
    model.md_base = base;
  endtask

  task automatic read_pages(output int count, output bit busy);
    logic [31:0] data;
    bit error;
    reg_read(REG_PAGES, data, error);
    count = error ? -1 : int'(data[5:0]);
    busy = error || data[8];
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic main_reset_assert();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    in_main_reset = 1;
    main_reset_start = cycle;
    forgive_predictions();
  endtask

  // Release in step with clk; the model and the counters restart with the design
  task automatic main_reset_release();
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    in_main_reset = 0;
    expected.delete();
    check_mode = CHECK_EXACT;
    md_exact = 1;
    filler_ready = 0;
    model.reset();
    model.memory = memory;
    events_accepted = 0;
    prefetches_issued = 0;
    notices_accepted = 0;
    issued_lines.delete();
  endtask

  task automatic main_reset(int cycles);
    main_reset_assert();
    repeat (cycles) tick();
    main_reset_release();
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    ahb_idle();
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // Wait until the main domain takes events again and AHB sees it out of reset
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ev0_ready !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    if (ev0_ready !== 1'b1) begin
      fail("event ports never ready after reset");
    end
    repeat (8) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  // Test code resumes just after the clock edge, so it reads what every always block did at that edge and its
  // queue entries are taken at the next one. Resuming at the edge itself would race with those blocks.
  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // The bench waits for every firm prediction, and for 40 cycles after a trigger whose prediction may be dropped,
  // so that no prefetch is still to come. Otherwise 24 cycles after the last event (11 to its prefetch and room
  // for its release) and 16 after the last prefetch let the design settle, since these waits take a third of the
  // review run.
  localparam int QUIET_AFTER_EVENT = 24;
  localparam int QUIET_AFTER_PREFETCH = 16;
  localparam int QUIET_AFTER_OPTIONAL = 40;

  function automatic bit optional_pending();
    for (int i = expected.size() - 1; i >= 0 && cycle - expected[i].cycle < QUIET_AFTER_OPTIONAL; i--) begin
      if (!expected[i].done && !expected[i].must) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic quiet();
    int waited;
    waited = 0;
    while (!events_idle() && waited < 100000) begin
      tick();
      waited++;
    end
    waited = 0;
    while (waited < PREFETCH_TIMEOUT && (pending_prefetches() > 0 || optional_pending()
                                         || cycle - last_accept_cycle < QUIET_AFTER_EVENT
                                         || cycle - last_prefetch_cycle < QUIET_AFTER_PREFETCH)) begin
      tick();
      waited++;
    end
  endtask

  task automatic wait_md_idle();
    int count;
    bit busy;
    int tries;
    while (!notices_idle()) begin
      tick();
    end
    repeat (4) tick();
    tries = 0;
    while (md_exact && model.md_expected.size() > 0 && tries < 5000) begin
      tick();
      tries++;
    end
    tries = 0;
    do begin
      read_pages(count, busy);
      tries++;
    end while (busy && tries < 200);
    if (busy) begin
      fail("metadata engine never idle");
    end
    if (md_exact && model.md_expected.size() > 0) begin
      fail($sformatf("%0d metadata transfers expected but not made", model.md_expected.size()));
      model.md_expected.delete();
    end
  endtask

  task automatic check_pages();
    int count;
    bit busy;
    read_pages(count, busy);
    if (count != model.resident.size()) begin
      fail($sformatf("PAGES shows %0d resident pages, expected %0d", count, model.resident.size()));
    end
  endtask

  // Counters against what the bench saw since the last main reset
  task automatic check_counters();
    quiet();
    reg_expect(REG_EVENTS, events_accepted, "EVENTS");
    reg_expect(REG_PREFETCHES, prefetches_issued, "PREFETCHES");
    if (md_exact) begin
      reg_expect(REG_NOTICES_IGNORED, model.notices_ignored, "NOTICES_IGNORED");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic

  localparam int MAX_STREAMS = 128;
  localparam int MAX_LENGTH = 64;

  int traffic_streams;
  int traffic_min_length;
  int traffic_max_length;
  int traffic_replay_percent;
  int traffic_pages;
  int traffic_density;
  int traffic_train_percent;
  int traffic_predict_percent;
  int traffic_ignore_percent;
  int notice_period;
  bit traffic_on;
  stream_t traffic_stream [MAX_STREAMS];
  logic [LINE_W-1:0] traffic_line [MAX_STREAMS][MAX_LENGTH];
  int traffic_length [MAX_STREAMS];
  int traffic_position [MAX_STREAMS];
  logic [PAGE_W-1:0] traffic_page [256];
  logic [PAGE_W-1:0] page_base;

  function automatic void new_sequence(int s, random_source source = null);
    traffic_length[s] = draw_range(source, traffic_min_length, traffic_max_length);
    traffic_position[s] = 0;
    for (int i = 0; i < traffic_length[s]; i++) begin
      traffic_line[s][i] = {traffic_page[draw(source) % traffic_pages], 6'(draw(source))};
    end
  endfunction

  function automatic void traffic_setup(int streams, int pages);
    traffic_streams = streams;
    traffic_pages = pages;
    for (int p = 0; p < pages; p++) begin
      traffic_page[p] = page_base + PAGE_W'(draw() % 4096);
    end
    for (int s = 0; s < streams; s++) begin
      traffic_stream[s] = new_stream();
      new_sequence(s);
    end
  endfunction

  function automatic logic [EVENT_W-1:0] traffic_event(random_source source);
    int s;
    int mix;
    logic [1:0] kind;
    logic [LINE_W-1:0] line;
    s = draw(source) % traffic_streams;
    line = traffic_line[s][traffic_position[s]];
    traffic_position[s]++;
    if (traffic_position[s] == traffic_length[s]) begin
      if (chance(traffic_replay_percent, source)) begin
        traffic_position[s] = 0;
      end else begin
        new_sequence(s, source);
      end
    end
    mix = draw(source) % 100;
    if (mix < traffic_ignore_percent) begin
      kind = KIND_IGNORE;
    end else if (mix < traffic_ignore_percent + traffic_train_percent) begin
      kind = KIND_TRAIN;
    end else if (mix < traffic_ignore_percent + traffic_train_percent + traffic_predict_percent) begin
      kind = KIND_PREDICT;
    end else begin
      kind = KIND_ACCESS;
    end
    return make_event(kind, traffic_stream[s], line);
  endfunction

  always @(posedge clk) begin
    if (traffic_on && rst_n) begin
      while (offers.size() < 4) begin
        bit valid0;
        bit valid1;
        valid0 = chance(traffic_density, traffic_draws);
        valid1 = chance(traffic_density, traffic_draws);
        offer(valid0, valid0 ? traffic_event(traffic_draws) : '0, valid1, valid1 ? traffic_event(traffic_draws) : '0);
      end
    end
    if (traffic_on && rst_n && notice_period > 0 && cycle % notice_period == 0 && notices.size() < 2) begin
      notify(chance(50, traffic_draws), traffic_page[draw(traffic_draws) % traffic_pages]);
    end
  end

  task automatic traffic_stop();
    traffic_on = 0;
    offers.delete();
  endtask

  // AHB reads in the background
  //
  // The lock and hresetn are read half a drive delay after the hclk edge, after a transfer of the test that ends
  // at the edge has released the lock and before the test drives hresetn.
  bit background_ahb;

  initial begin
    logic [31:0] data;
    bit error;
    forever begin
      @(posedge hclk);
      #(DRIVE_DELAY / 2);
      if (background_ahb && !ahb_lock && hresetn) begin
        reg_read(REG_EVENTS + 32'(4 * (draw(ahb_draws) % 5)), data, error);
        repeat (draw_range(ahb_draws, 2, 20)) @(posedge hclk);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Directed helpers


  stream_t filler_stream;
  stream_t probe_stream;
  logic [LINE_W-1:0] filler_lines [24];

  // Push the duplicate filter past the last predictions with a trained stream of unrelated lines
  task automatic flush_filter();
    if (!filler_ready) begin
      filler_stream = new_stream();
      for (int i = 0; i < 24; i++) begin
        filler_lines[i] = random_line();
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 24; i++) begin
          send(access(filler_stream, filler_lines[i]));
        end
      end
      filler_ready = 1;
    end
    for (int i = 0; i < 24; i++) begin
      send(access(filler_stream, filler_lines[i]));
    end
    quiet();
  endtask

  task automatic probe(logic [LINE_W-1:0] line);
    send(make_event(KIND_PREDICT, probe_stream, line));
  endtask

  // Streams of the traffic on pages that share every PS set
  function automatic logic [PAGE_W-1:0] set_sharing_page(logic [PAGE_W-1:0] base, int k);
    return base ^ (PAGE_W'(k) << 3) ^ (PAGE_W'(k) << 10);
  endfunction

  task automatic resync(bit pf_enable, bit md_enable);
    main_reset(MAIN_RESET_CYCLES);
    filler_ready = 0;
    wait_ready();
    set_ctrl(pf_enable, md_enable);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  // Event port occupancy in the measuring window
  int window_cycles;
  int window_ready_low;
  int window_low_runs;
  int window_longest_low;
  int window_offer_gaps;
  int window_notices;
  int window_prefetches;
  int low_run;

  always @(posedge clk) begin
    if (window_open) begin
      window_cycles++;
      if (ev0_ready !== 1'b1) begin
        window_ready_low++;
        if (low_run == 0) begin
          window_low_runs++;
        end
        low_run++;
        if (low_run > window_longest_low) begin
          window_longest_low = low_run;
        end
      end else begin
        low_run = 0;
        if (!(ev0_valid && ev1_valid)) begin
          window_offer_gaps++;
        end
      end
      if (tlb_valid && tlb_ready) begin
        window_notices++;
      end
      window_prefetches += int'(pf0_valid && pf0_ready) + int'(pf1_valid && pf1_ready);
    end else begin
      low_run = 0;
    end
  end

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic measure_window(string name, int warmup, int cycles, output real rate);
    repeat (warmup) tick();
    window_events = 0;
    window_cycles = 0;
    window_ready_low = 0;
    window_low_runs = 0;
    window_longest_low = 0;
    window_offer_gaps = 0;
    window_notices = 0;
    window_prefetches = 0;
    window_open = 1;
    repeat (cycles) tick();
    window_open = 0;
    rate = real'(window_events) / real'(cycles);
    $display("INFO workload %s events_per_cycle %0.4f  ready low %5.1f%%  low runs %5d (mean %0.2f, longest %0d)  offer gaps %0d  notices %0d  prefetches/cycle %0.3f",
             padded(name, 24), rate, 100.0 * real'(window_ready_low) / real'(window_cycles), window_low_runs,
             (window_low_runs > 0) ? real'(window_ready_low) / real'(window_low_runs) : 0.0, window_longest_low,
             window_offer_gaps, window_notices, real'(window_prefetches) / real'(cycles));
  endtask

  // One setting from a fresh reset. The variants only print where the event ports lose cycles, so they run only
  // with +variants, which make tb-probe gives.

  task automatic workload_variant(string name, int streams, int period, int replay, bit pf_enable);
    real rate;
    resync(pf_enable, 1);
    check_mode = CHECK_LOOSE;
    md_exact = 0;
    for (int i = 0; i < 512; i++) begin
      index_used[i] = 0;
    end
    traffic_replay_percent = replay;
    traffic_setup(streams, 160);
    notice_period = period;
    traffic_on = 1;
    measure_window(name, 1000, 3000, rate);
    traffic_stop();
    notice_period = 0;
    quiet();
    wait_md_idle();
  endtask

  task automatic test_workload();
    real rate;
    watchdog_cycles = 250000;
    check_mode = CHECK_LOOSE;
    mesh_on = 1;
    set_ctrl(1, 1);
    traffic_setup(96, 160);
    notice_period = 200;
    traffic_density = 100;
    traffic_on = 1;
    measure_window("as specified", 3000, 10000, rate);
    $display("FIGURE events_per_cycle %0.4f", rate);
    $display("FIGURE banks %0d", NUM_BANKS);
    traffic_stop();
    notice_period = 0;
    quiet();
    wait_md_idle();
    check_counters();

    // What holds the event ports back, one setting changed at a time
    if (!$test$plusargs("variants")) begin
      return;
    end
    mesh_on = 0;
    workload_variant("no notices", 96, 0, 75, 1);
    workload_variant("notices every 1000", 96, 1000, 75, 1);
    workload_variant("32 streams", 32, 200, 75, 1);
    workload_variant("8 streams", 8, 200, 75, 1);
    workload_variant("no replays", 96, 200, 0, 1);
    workload_variant("prediction off", 96, 200, 75, 0);
    workload_variant("no notices, no replays", 96, 0, 0, 1);
    traffic_replay_percent = 75;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Trigger to prefetch latency

  task automatic test_latency();
    stream_t streams [8];
    stream_t other;
    logic [LINE_W-1:0] lines [8][10];
    logic [LINE_W-1:0] unrelated;
    watchdog_cycles = 60000;
    set_ctrl(1, 0);
    probe_stream = new_stream();
    other = new_stream();
    for (int s = 0; s < 8; s++) begin
      streams[s] = new_stream();
      for (int i = 0; i < 10; i++) begin
        do begin
          lines[s][i] = random_line();
        end while (i > 0 && ps_bank(lines[s][i]) == ps_bank(lines[s][i-1]));
      end
    end

    // Two training passes
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 10; i++) begin
        for (int s = 0; s < 8; s++) begin
          send(access(streams[s], lines[s][i]));
          idle(14);
        end
      end
    end
    quiet();
    measure_latency = 1;

    // Single triggers
    latency_phase = "single";
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < 8; s++) begin
        send(access(streams[s], lines[s][i]));
        idle(14);
      end
    end

    // Same-cycle pairs of one stream, then an unrelated event
    latency_phase = "same-cycle pair";
    for (int i = 0; i + 1 < 10; i += 2) begin
      for (int s = 0; s < 8; s++) begin
        do begin
          unrelated = random_line();
        end while (ps_bank(unrelated) == ps_bank(lines[s][i]) || ps_bank(unrelated) == ps_bank(lines[s][i+1]));
        send_pair(access(streams[s], lines[s][i]), access(streams[s], lines[s][i+1]));
        send(access(other, unrelated));
        idle(20);
      end
    end

    // Next-cycle pairs of one stream, then an unrelated event
    latency_phase = "next-cycle pair";
    for (int i = 0; i + 1 < 10; i += 2) begin
      for (int s = 0; s < 8; s++) begin
        do begin
          unrelated = random_line();
        end while (ps_bank(unrelated) == ps_bank(lines[s][i]) || ps_bank(unrelated) == ps_bank(lines[s][i+1]));
        send(access(streams[s], lines[s][i]));
        send(access(streams[s], lines[s][i+1]));
        send(access(other, unrelated));
        idle(20);
      end
    end
    quiet();
    measure_latency = 0;
    if (latency_count < 100) begin
      fail($sformatf("only %0d prefetches measured", latency_count));
    end
    note($sformatf("%0d triggers measured", latency_count));
    for (int i = 0; i < 32; i++) begin
      if (latency_seen[i] > 0) begin
        note($sformatf("%0d prefetches after %0d cycles", latency_seen[i], i));
      end
    end
    note($sformatf("worst latency: %s", latency_worst));
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("trigger to prefetch over %0d cycles without contention: %s", LATENCY_LIMIT, latency_worst));
    end
    $display("FIGURE prefetch_latency_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Mesh stations through traffic and both resets

  task automatic test_mesh();
    watchdog_cycles = 20000;
    mesh_on = 1;
    set_ctrl(1, 0);
    traffic_setup(16, 32);
    traffic_density = 30;
    traffic_on = 1;
    repeat (600) tick();
    traffic_stop();
    quiet();
    main_reset(MAIN_RESET_CYCLES);
    wait_ready();
    set_ctrl(1, 0);
    traffic_on = 1;
    repeat (600) tick();
    traffic_stop();
    quiet();
    fabric_reset(FABRIC_RESET_CYCLES);
    repeat (100) tick();
    mesh_on = 0;
    if (mesh_latency_max < 0) begin
      fail("no mesh word checked");
    end
    note($sformatf("%0d mesh words checked", mesh_words));
    $display("FIGURE mesh_latency_cycles %0d", (mesh_latency_min != 2) ? mesh_latency_min : mesh_latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Review cases

  // Two events on one line at confidence 0 in one cycle or in consecutive cycles
  task automatic case_same_line_pair();
    stream_t first;
    stream_t second;
    stream_t third;
    stream_t fourth;
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] leading [4];
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
    for (int round = 0; round < 8; round++) begin
      first = new_stream();
      second = new_stream();
      third = new_stream();
      fourth = new_stream();
      line = random_line();
      for (int i = 0; i < 4; i++) begin
        leading[i] = random_line();
      end
      send(access(first, leading[0]));
      send(access(first, line));
      idle(6);
      send(access(second, leading[1]));
      send(access(second, line));
      idle(6);
      send(access(third, leading[2]));
      send(access(fourth, leading[3]));
      quiet();
      if (!model.line_sa(line, sa, conf) || conf != 2'd0) begin
        fail("same-line case: setup did not leave the line at confidence 0");
      end
      if (round % 2 == 0) begin
        send_pair(access(third, line), access(fourth, line));
      end else begin
        send(access(third, line));
        send(access(fourth, line));
      end
      quiet();
      flush_filter();
      for (int i = 0; i < 4; i++) begin
        probe(leading[i]);
      end
      probe(line);
      quiet();
    end
  endtask

  // Many streams on a few lines of one bank, both ports every cycle
  task automatic case_hot_lines(int bank, int cycles);
    stream_t streams [16];
    logic [LINE_W-1:0] lines [6];
    for (int s = 0; s < 16; s++) begin
      streams[s] = new_stream();
    end
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_at(bank, (i < 3) ? 5 : int'(draw() % 128));
    end
    for (int c = 0; c < cycles; c++) begin
      send_pair(access(streams[draw() % 16], lines[draw() % 6]), access(streams[draw() % 16], lines[draw() % 6]));
    end
    quiet();
    flush_filter();
    for (int i = 0; i < 6; i++) begin
      probe(lines[i]);
    end
    quiet();
  endtask

  // Two events in one TU regfile in every cycle
  task automatic case_regfile_pairs();
    stream_t streams [16];
    logic [LINE_W-1:0] lines [16][8];
    int position [16];
    int first;
    int second;
    for (int s = 0; s < 16; s++) begin
      streams[s] = stream_in_regfile(2);
      position[s] = 0;
      for (int i = 0; i < 8; i++) begin
        lines[s][i] = random_line();
      end
    end
    for (int c = 0; c < 500; c++) begin
      first = draw() % 16;
      second = (first + 1 + draw() % 15) % 16;
      send_pair(access(streams[first], lines[first][position[first]]),
                access(streams[second], lines[second][position[second]]));
      position[first] = (position[first] + 1) % 8;
      position[second] = (position[second] + 1) % 8;
    end
    quiet();
  endtask

  // A TU miss on a learned line keeps its SA and still predicts
  task automatic case_tu_miss();
    stream_t stream;
    stream_t displacer;
    logic [LINE_W-1:0] lines [3];
    stream = new_stream();
    displacer = alias_stream(stream);
    for (int i = 0; i < 3; i++) begin
      lines[i] = random_line();
      send(access(stream, lines[i]));
    end
    quiet();
    for (int pass = 0; pass < 3; pass++) begin
      send(access(displacer, random_line()));
      flush_filter();
      last_predicted.delete();
      send(access(stream, lines[0]));
      quiet();
      if (model.last_row != ROW_TU_MISS_HIT || last_predicted.size() != 1 || last_predicted[0] != lines[1]) begin
        fail("TU-miss case: the first line did not keep its SA and predict the second");
      end
      send(access(stream, lines[1]));
      send(access(stream, lines[2]));
      quiet();
    end
  endtask

  // A reverse entry deleted by a move is written again by the confirms that follow
  task automatic case_lost_reverse();
    stream_t stream;
    stream_t displacer;
    stream_t other;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    logic [LINE_W-1:0] d;
    logic [LINE_W-1:0] x;
    logic [LINE_W-1:0] holder;
    logic [SA_W-1:0] sa_a;
    logic [CONF_W-1:0] conf;
    stream = new_stream();
    displacer = alias_stream(stream);
    other = new_stream();
    a = random_line();
    b = random_line();
    d = random_line();
    x = random_line();
    send(access(stream, a));
    send(access(stream, b));
    quiet();
    send(access(stream, a));
    send(access(stream, d));
    quiet();
    void'(model.line_sa(a, sa_a, conf));
    send(access(other, x));
    send(access(other, b));
    quiet();
    send(access(other, x));
    send(access(other, b));
    quiet();
    if (model.sp_holds(sa_a + 1'b1, holder)) begin
      fail("lost-reverse case: setup left the reverse entry of the second line");
    end
    for (int pass = 0; pass < 5; pass++) begin
      send(access(displacer, random_line()));
      flush_filter();
      last_predicted.delete();
      send(access(stream, a));
      send(access(stream, d));
      quiet();
    end
    if (!model.sp_holds(sa_a + 1'b1, holder) || holder != d || last_predicted.size() == 0 || last_predicted[0] != d) begin
      fail("lost-reverse case: the reverse entry was not restored");
    end
  endtask

  // A second lookup of a line waits for the first write-back, also when an SP write takes the SRAM
  task automatic case_busy_set();
    stream_t first;
    stream_t second;
    stream_t traffic [6];
    logic [LINE_W-1:0] line;
    for (int s = 0; s < 6; s++) begin
      traffic[s] = new_stream();
    end
    for (int offset = 0; offset < 8; offset++) begin
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        first = new_stream();
        second = new_stream();
        line = line_in_bank(2);
        send_pair(access(first, line), access(traffic[0], random_line()));
        for (int c = 0; c < offset; c++) begin
          send_pair(access(traffic[1 + c % 5], random_line()), access(traffic[(2 + c) % 6], line_in_bank(2)));
        end
        send_pair(access(second, line), access(traffic[5], random_line()));
        quiet();
        if (model.ps_entries_of(line) != 1) begin
          fail("busy-set case: the model holds the line twice");
        end
        probe(line);
        send(access(first, line));
        quiet();
      end
    end
  endtask

  // Page fills must get through while events keep one bank busy, and tlb_ready must come back. The busy bank
  // then moves through the others with one fill each, so every bank's credit count meets a waiting install.
  localparam int STARVED_PAGES = 6;
  localparam int STARVED_LIMIT = 1500;

  task automatic wait_resident(int pages, int limit, int bank);
    int count;
    bit busy;
    longint start_cycle;
    start_cycle = cycle;
    do begin
      read_pages(count, busy);
    end while ((busy || count != pages || !notices_idle()) && cycle - start_cycle < limit);
    if (busy || count != pages || !notices_idle()) begin
      fail($sformatf("fills starved by events to bank %0d: %0d of %0d pages resident after %0d cycles", bank, count,
                     pages, cycle - start_cycle));
    end else begin
      note($sformatf("%0d pages resident, fills against bank %0d done in %0d cycles, tlb_ready low for up to %0d cycles",
                     pages, bank, cycle - start_cycle, tlb_wait_max));
    end
  endtask

  task automatic case_install_starved();
    stream_t streams [16];
    logic [LINE_W-1:0] hot;
    logic [PAGE_W-1:0] page;
    int bank;
    check_mode = CHECK_NONE;
    md_exact = 0;
    set_ctrl(1, 1);
    for (int s = 0; s < 16; s++) begin
      streams[s] = new_stream();
    end
    bank = 3;
    hot = line_in_bank(bank);
    page = page_base + 28'h3000;
    traffic_on = 0;
    fork
      begin
        while (check_mode == CHECK_NONE) begin
          while (offers.size() < 4) begin
            send_pair(access(streams[draw(side_draws) % 16], hot), access(streams[draw(side_draws) % 16], hot));
          end
          tick();
        end
      end
    join_none
    repeat (200) tick();

    // More notices than the queue holds, so tlb_ready falls and has to return under the traffic
    tlb_wait_max = 0;
    for (int i = 0; i < STARVED_PAGES; i++) begin
      notify(0, page + PAGE_W'(8 * i));
    end
    wait_resident(STARVED_PAGES, STARVED_PAGES * STARVED_LIMIT, bank);
    if (tlb_wait_max > 2 * STARVED_LIMIT) begin
      fail($sformatf("tlb_ready held low for %0d cycles under contention", tlb_wait_max));
    end

    for (int i = 1; i < NUM_BANKS; i++) begin
      bank = (3 + i) % NUM_BANKS;
      hot = line_in_bank(bank);
      repeat (40) tick();
      notify(0, page + PAGE_W'(8 * (STARVED_PAGES + i)));
      wait_resident(STARVED_PAGES + i, STARVED_LIMIT, bank);
    end
    check_mode = CHECK_LOOSE;
    offers.delete();
    quiet();
    resync(1, 0);
    check_mode = CHECK_EXACT;
  endtask

  // ---------------------------------------------------------------------------
  // Model-checker counterexamples

  // Empty maps and a stream allocator at zero
  task automatic fresh_start();
    resync(1, 1);
    for (int i = 0; i < 512; i++) begin
      index_used[i] = 0;
    end
    probe_stream = new_stream();
  endtask

  function automatic logic [LINE_W-1:0] page_line_in_bank(logic [PAGE_W-1:0] page, int bank, int slot);
    return {page, 3'(slot), 3'(bank) ^ page[2:0]};
  endfunction

  function automatic int regfile_of(stream_t stream);
    return int'(tu_index(stream.core, stream.pc)) % TU_BANKS;
  endfunction

  task automatic set_record(logic [PAGE_W-1:0] page, int index, logic [RECORD_W-1:0] record);
    logic [ADDR_W-1:0] addr;
    logic [PAGE_BITS-1:0] data;
    addr = model.page_addr(page);
    data = memory_get(addr);
    data[index*RECORD_W +: RECORD_W] = record;
    memory[addr] = data;
    model.memory[addr] = data;
  endtask

  task automatic wait_events_taken();
    while (!events_idle()) begin
      tick();
    end
  endtask

  // Touch the set's replacement victim with predictions until the given line is the victim
  task automatic make_victim(logic [LINE_W-1:0] line);
    logic [LINE_W-1:0] held;
    for (int tries = 0; tries < 8; tries++) begin
      void'(model.ps_victim(line, held));
      if (held == line) begin
        return;
      end
      probe(held);
      quiet();
    end
    fail($sformatf("could not make line %h the victim of its set", line));
  endtask

  // Three other lines in the PS set of a line, from other pages
  task automatic fill_other_ways(logic [LINE_W-1:0] line, stream_t stream);
    for (int i = 0; i < WAYS - 1; i++) begin
      send(access(stream, line_at(int'(ps_bank(line)), int'(ps_set(line)))));
    end
    quiet();
  endtask

  // A remove of B and the first of two events on A released together; the second lookup of A waits
  task automatic case_murphi_busy_batch_free();
    stream_t first;
    stream_t second;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    for (int offset = 0; offset < 40; offset++) begin
      first = new_stream();
      second = stream_in_regfile(regfile_of(first));
      page = page_base + 28'h2000 + PAGE_W'(offset);
      b = page_line_in_bank(page, 2, draw() % 8);
      a = line_at(2, int'(ps_set(b) + 1'b1));
      send(access(first, b));
      quiet();
      notify(1, page);
      wait_notice_taken();
      repeat (offset) tick();
      send_pair(make_event(KIND_PREDICT, second, a), access(first, a));
      quiet();
      send(access(first, random_line()));
      wait_md_idle();
      flush_filter();
      probe(a);
      quiet();
    end
  endtask

  // A remove of A released with the first event on B; the second event on B must see its write
  task automatic case_murphi_busy_batch_write();
    stream_t first;
    stream_t second;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    for (int offset = 0; offset < 40; offset++) begin
      first = new_stream();
      second = stream_in_regfile(regfile_of(first));
      page = page_base + 28'h2800 + PAGE_W'(offset);
      a = page_line_in_bank(page, 2, draw() % 8);
      b = line_at(2, int'(ps_set(a) + 1'b1));
      send(access(first, a));
      quiet();
      notify(1, page);
      wait_notice_taken();
      repeat (offset) tick();
      send_pair(access(first, b), access(second, b));
      quiet();
      if (model.ps_entries_of(b) != 1 || model.last_row != ROW_TU_MISS_HIT) begin
        fail("batch-write case: setup did not give the second event on B a PS hit");
      end
      send(access(first, random_line()));
      wait_md_idle();
      flush_filter();
      probe(b);
      quiet();
    end
  endtask

  // An install and an event of one PS set dispatched together; both must be released
  task automatic case_murphi_lookup_age_order();
    stream_t first;
    stream_t second;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] c;
    md_rgap_percent = 0;
    md_wready_percent = 100;
    for (int offset = 0; offset < 48; offset++) begin
      first = new_stream();
      second = new_stream();
      page = page_base + 28'h3400 + PAGE_W'(offset);
      a = page_line_in_bank(page, 2, offset % 2);
      c = line_at(2, int'(ps_set(a)));
      send(access(first, c));
      quiet();
      notify(0, page);
      wait_notice_taken();
      repeat (offset) tick();
      send(access(second, c));
      wait_md_idle();
      check_pages();
      flush_filter();
      probe(c);
      probe(a);
      quiet();
      evict_and_check(page);
    end
    md_rgap_percent = 10;
    md_wready_percent = 90;
  endtask

  // A line of a page replaced after its eviction has started: the remove misses and memory's record stays
  task automatic case_murphi_lost_during_remove();
    stream_t first;
    stream_t second;
    stream_t filler;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    for (int offset = 0; offset < 8; offset++) begin
      first = new_stream();
      second = new_stream();
      filler = new_stream();
      page = page_base + 28'h3800 + PAGE_W'(offset);
      a = page_line_in_bank(page, 2, draw() % 8);
      b = line_at(2, int'(ps_set(a)));
      set_record(page, int'(line_index(a)), {1'b1, 2'd1, 1'b0, 24'h5a0000 + 24'(offset)});
      fill_other_ways(a, filler);
      send(access(first, a));
      quiet();
      fill_and_wait(page);
      make_victim(a);
      send(access(second, b));
      wait_events_taken();
      repeat (offset) tick();
      notify(1, page);
      wait_md_idle();
      if (model.ps_entries_of(a) != 0) begin
        fail("lost-during-remove case: the event did not replace the line");
      end
    end
  endtask

  // A write and a later invalidate of one SA in one SP bank must act in release order
  task automatic case_murphi_release_order();
    stream_t stream;
    stream_t filler;
    logic [PAGE_W-1:0] page;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] c;
    logic [LINE_W-1:0] q;
    logic [LINE_W-1:0] touches [$];
    logic [LINE_W-1:0] holder;
    logic [2:0] tree;
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
    int bank;
    int set;
    int way;
    int victim;
    for (int round = 0; round < 6; round++) begin
      stream = new_stream();
      filler = new_stream();
      c = line_at(2, 5 + round);
      a = line_at(2, 5 + round);
      fill_other_ways(c, filler);

      // Predictions that leave C as the victim once it is written into the free way
      bank = int'(ps_bank(c));
      set = int'(ps_set(c));
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!model.ps[bank][set][w].valid) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = plru_victim(model.ps_plru[bank][set]);
      end
      tree = plru_touch(model.ps_plru[bank][set], way);
      touches.delete();
      for (int tries = 0; tries < 8; tries++) begin
        victim = plru_victim(tree);
        if (victim == way) begin
          break;
        end
        touches.push_back(model.ps[bank][set][victim].line);
        tree = plru_touch(tree, victim);
      end

      // C, the touches and A on consecutive cycles
      send(access(stream, c));
      foreach (touches[i]) begin
        probe(touches[i]);
      end
      send(access(stream, a));
      quiet();
      if (model.ps_entries_of(c) != 0) begin
        fail("release-order case: A did not replace C");
      end

      // A line whose SA is just below C's old SA looks up that SA, which must be empty
      void'(model.line_sa(a, sa, conf));
      page = page_base + 28'h3c00 + PAGE_W'(round);
      q = page_line_in_bank(page, 5, 3);
      set_record(page, int'(line_index(q)), {1'b1, 2'd1, 1'b0, sa - 24'd2});
      fill_and_wait(page);
      if (model.sp_holds(sa - 1'b1, holder)) begin
        fail($sformatf("release-order case: the model still maps SA %h to %h", sa - 1'b1, holder));
      end
      flush_filter();
      probe(q);
      quiet();
      evict_and_check(page);
    end
  endtask

  // A TU value forwarded into an entry wins over regfile data that lands with it or later
  task automatic case_murphi_tu_forward();
    stream_t stream;
    logic [LINE_W-1:0] a;
    logic [LINE_W-1:0] b;
    logic [LINE_W-1:0] c;
    for (int offset = 0; offset < 8; offset++) begin
      stream = new_stream();
      c = line_at(2, 5 + offset);
      a = line_at(2, 5 + offset);
      b = line_at(2, 6 + offset);
      send_pair(make_event(KIND_PREDICT, stream, c), access(stream, b));
      idle(offset);
      send(access(stream, a));
      quiet();
      if (model.last_row != ROW_INSERT) begin
        fail("TU-forward case: A was not inserted");
      end
      flush_filter();
      probe(b);
      quiet();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Replacement and release limits

  // Inserts and hits in one PS set of every bank. One stream chains the SAs, so a probe of each line shows
  // whether it and the line after it survived.
  task automatic case_ps_replacement();
    stream_t stream;
    logic [LINE_W-1:0] lines [$];
    int set;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      stream = new_stream();
      set = int'(draw() % SETS);
      lines.delete();
      for (int step = 0; step < 28; step++) begin
        if (lines.size() > WAYS && chance(35)) begin
          probe(lines[draw() % lines.size()]);
        end else begin
          lines.push_back(line_at(bank, set));
          send(access(stream, lines[lines.size() - 1]));
        end
        if (chance(25)) begin
          quiet();
        end
      end
      quiet();
      flush_filter();
      foreach (lines[i]) begin
        probe(lines[i]);
      end
      quiet();
    end
  endtask

  // Both ports every cycle on a few full sets of one bank. Port 0 starts a new stream, which takes a fresh SA,
  // and port 1 continues the stream started three cycles before, so a probe of the first line shows the second.
  task automatic case_fresh_burst(int bank, int cycles);
    stream_t stream;
    stream_t streams [$];
    logic [LINE_W-1:0] lines [$];
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    int sets [3];
    for (int i = 0; i < 3; i++) begin
      sets[i] = int'(draw() % SETS);
    end
    stream = new_stream();
    for (int i = 0; i < 3 * WAYS; i++) begin
      send(access(stream, line_at(bank, sets[i % 3])));
    end
    quiet();
    for (int c = 0; c < cycles + 3; c++) begin
      second = line_at(bank, sets[draw() % 3]);
      if (c < cycles) begin
        stream.core = CORE_W'(draw());
        stream.pc = PC_W'(draw());
        streams.push_back(stream);
        first = line_at(bank, sets[draw() % 3]);
        lines.push_back(first);
      end
      if (c < 3) begin
        send(access(stream, first));
      end else if (c < cycles) begin
        send_pair(access(stream, first), access(streams[c - 3], second));
      end else begin
        send(access(streams[c - 3], second));
      end
    end
    quiet();
    flush_filter();
    for (int i = lines.size() - 16; i < lines.size(); i++) begin
      probe(lines[i]);
    end
    quiet();
  endtask

  // Replacement tree of every PS set. Four lines fill the ways in order, a write to one way and then a hit in
  // another leave the tree pointing at a third, and the next miss must replace the line there. The write comes
  // from the release queue and the hit from the compare stage, which update the tree through different logic, so
  // the rounds write each way last, some on the second release port. Place p is set p of bank p % 8, so each set
  // is swept once, in one of the banks, which share the bank's RTL (the partition bench sweeps every set and way of
  // one bank on its own). One stream from SA 0 trains every line, so the SAs of a round are 768 consecutive ones
  // and no two share an SP set of a bank. A probe of each line that stays then looks up the SA of the next, which
  // shows whether that line and its successor are still mapped.
  localparam int SWEEP_LINES = 5;
  localparam int SWEEP_PLACES = SETS;

  stream_t sweep_stream;
  logic [LINE_W-1:0] sweep_lines [SWEEP_PLACES][SWEEP_LINES];

  task automatic sweep_phase(logic [1:0] kind, int line_number);
    for (int p = 0; p < SWEEP_PLACES; p += 2) begin
      send_pair(make_event(kind, sweep_stream, sweep_lines[p][line_number]),
                make_event(kind, sweep_stream, sweep_lines[p+1][line_number]));
    end
  endtask

  // Each write behind a PS miss of another set in its bank, so the two may leave the bank's PS queue together
  task automatic sweep_paired_writes(int line_number);
    for (int p = 0; p < SWEEP_PLACES; p++) begin
      send_pair(make_event(KIND_PREDICT, sweep_stream, line_at(p % NUM_BANKS, (p + SETS / 2) % SETS)),
                make_event(KIND_ACCESS, sweep_stream, sweep_lines[p][line_number]));
    end
  endtask

  task automatic case_tree_sweep(int written, int hit, int victim, bit paired = 0);
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
    sweep_stream = new_stream();
    for (int p = 0; p < SWEEP_PLACES; p++) begin
      for (int k = 0; k < SWEEP_LINES; k++) begin
        sweep_lines[p][k] = line_at(p % NUM_BANKS, p);
      end
    end

    // Prediction stays off until the check, which leaves the prefetch ports to the probes
    set_ctrl(0, 1);
    for (int k = 0; k < WAYS; k++) begin
      sweep_phase(KIND_ACCESS, k);
    end
    if (paired) begin
      sweep_paired_writes(written);
    end else begin
      sweep_phase(KIND_ACCESS, written);
    end
    if (hit >= 0) begin
      sweep_phase(KIND_PREDICT, hit);
    end
    sweep_phase(KIND_ACCESS, WAYS);
    quiet();
    for (int p = 0; p < SWEEP_PLACES; p++) begin
      if (model.ps_way_of(sweep_lines[p][written]) != written || model.ps_way_of(sweep_lines[p][victim]) >= 0
          || !model.line_sa(sweep_lines[p][written], sa, conf) || sa != SA_W'(written * SWEEP_PLACES + p)) begin
        fail($sformatf("tree sweep: setup did not replace way %0d in bank %0d set %0d", victim, p % NUM_BANKS, p));
        break;
      end
    end
    set_ctrl(1, 1);
    for (int k = 0; k < WAYS; k++) begin
      if (k != victim) begin
        sweep_phase(KIND_PREDICT, k);
        quiet();
      end
    end
  endtask

  // Replacement tree of every SP set. A stream that starts on a fresh SA (256 times the allocator's count) and
  // trains 256 lines fills 32 SP sets of every bank once, and streams whose counts differ by a multiple of 4 fill
  // the same sets. Six such streams write each of those sets six times, so its tree replaces two ways, and a probe
  // of every line then shows which SP entries stayed. Single events of new streams use up the counts in between.
  // The PS map holds every line, and each round from reset covers a quarter of the SP sets.
  localparam int SP_SWEEP_STREAMS = 6;
  localparam int SP_SWEEP_LENGTH = 256;

  task automatic case_sp_tree_sweep();
    stream_t stream;
    logic [LINE_W-1:0] lines [SP_SWEEP_STREAMS][SP_SWEEP_LENGTH];
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
    int place;
    int chain;
    for (int round = 0; round < 4; round++) begin
      fresh_start();
      set_ctrl(0, 1);
      place = 0;
      for (int count = 0; count <= round + 4 * (SP_SWEEP_STREAMS - 1); count++) begin
        stream = new_stream();
        if (count % 4 != round) begin
          send(access(stream, line_at(place % NUM_BANKS, place / NUM_BANKS % SETS)));
          place++;
          continue;
        end
        chain = count / 4;
        for (int i = 0; i < SP_SWEEP_LENGTH; i++) begin
          lines[chain][i] = line_at(place % NUM_BANKS, place / NUM_BANKS % SETS);
          place++;
        end
        for (int i = 0; i < SP_SWEEP_LENGTH; i += 2) begin
          send_pair(access(stream, lines[chain][i]), access(stream, lines[chain][i+1]));
        end
      end
      quiet();
      for (int c = 0; c < SP_SWEEP_STREAMS; c++) begin
        if (!model.line_sa(lines[c][SP_SWEEP_LENGTH-1], sa, conf)
            || sa != SA_W'(STREAM_STEP * (4 * c + round) + SP_SWEEP_LENGTH - 1)) begin
          fail($sformatf("SP tree sweep: stream %0d of round %0d did not start at count %0d", c, round,
                         4 * c + round));
          break;
        end
      end
      set_ctrl(1, 1);
      for (int c = 0; c < SP_SWEEP_STREAMS; c++) begin
        for (int i = 0; i < SP_SWEEP_LENGTH; i += 2) begin
          send_pair(make_event(KIND_PREDICT, stream, lines[c][i]), make_event(KIND_PREDICT, stream, lines[c][i+1]));
        end
      end
      quiet();
    end
  endtask

  // New streams on new lines at both ports, so nearly every event takes a fresh SA in whatever lane it is
  // released on, and the SP writes land in every bank
  task automatic case_new_streams(int cycles);
    for (int c = 0; c < cycles; c++) begin
      send_pair(access('{core: CORE_W'(draw()), pc: PC_W'(draw())}, random_line()),
                access('{core: CORE_W'(draw()), pc: PC_W'(draw())}, random_line()));
    end
    quiet();
  endtask

  // Two frees of one bank released in one cycle. A pair of predictions on one unmapped line heads the release,
  // since the second lookup waits for the first one's free, so the next row's two predictions leave behind it
  // in the same cycle and their frees become the two head entries of the bank's PS queue. The second misses a
  // full set, and its free names the victim way. Were that free written, the victim's row would hold the new
  // line with the victim's SA, and a probe of the new line would predict the victim's successor.
  task automatic case_paired_frees();
    stream_t stream;
    logic [LINE_W-1:0] newcomers [NUM_BANKS];
    logic [LINE_W-1:0] victims [NUM_BANKS];
    logic [LINE_W-1:0] blocker;
    logic [LINE_W-1:0] first;
    int sets [NUM_BANKS];
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      stream = new_stream();
      sets[bank] = int'(draw() % SETS);
      for (int w = 0; w < WAYS; w++) begin
        send(access(stream, line_at(bank, sets[bank])));
      end
      send(access(stream, random_line()));
    end
    quiet();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      newcomers[bank] = line_at(bank, sets[bank]);
      if (model.ps_victim(newcomers[bank], victims[bank]) < 0 || victims[bank] == '0) begin
        fail($sformatf("paired-free case: set %0d of bank %0d is not full", sets[bank], bank));
      end
      blocker = line_in_bank((bank + 4) % NUM_BANKS);
      first = line_at(bank, (sets[bank] + SETS / 2) % SETS);
      send_pair(make_event(KIND_PREDICT, probe_stream, blocker), make_event(KIND_PREDICT, probe_stream, blocker));
      send_pair(make_event(KIND_PREDICT, probe_stream, first), make_event(KIND_PREDICT, probe_stream, newcomers[bank]));
      idle(24);
    end
    quiet();
    // The newcomers first, since a written free would make each predict the line that its victim predicts
    flush_filter();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      probe(newcomers[bank]);
    end
    quiet();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      probe(victims[bank]);
    end
    quiet();
  endtask

  task automatic test_review();
    watchdog_cycles = 300000;
    set_ctrl(1, 0);
    probe_stream = new_stream();
    note("two events on one line at confidence 0");
    case_same_line_pair();
    note("hot lines");
    case_hot_lines(2, 400);
    note("TU regfile pairs");
    case_regfile_pairs();
    note("TU miss with a PS hit");
    case_tu_miss();
    note("reverse entry lost and restored");
    case_lost_reverse();
    note("busy set against SP writes");
    case_busy_set();
    case_hot_lines(2, 300);
    check_counters();
    note("fills against a busy bank");
    case_install_starved();

    note("model checker: busy set over a batch with a free");
    fresh_start();
    case_murphi_busy_batch_free();
    note("model checker: busy set over a batch with a write");
    case_murphi_busy_batch_write();
    note("model checker: lookups of one set in age order");
    case_murphi_lookup_age_order();
    note("model checker: line lost while its page is removed");
    case_murphi_lost_during_remove();
    note("model checker: SP write and invalidate in release order");
    case_murphi_release_order();
    note("model checker: forwarded TU value against late regfile data");
    case_murphi_tu_forward();
    note("PS replacement order in every bank");
    case_ps_replacement();
    note("fresh streams on one bank");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      case_fresh_burst(bank, 60);
    end
    check_counters();
    note("replacement tree of every PS set");
    fresh_start();
    case_tree_sweep(2, 0, 3);
    fresh_start();
    case_tree_sweep(3, 1, 2);
    fresh_start();
    case_tree_sweep(1, 2, 0);
    fresh_start();
    case_tree_sweep(1, 0, 2);
    fresh_start();
    case_tree_sweep(0, 2, 1, 1);
    fresh_start();
    case_tree_sweep(1, -1, 2, 1);
    note("replacement tree of every SP set");
    case_sp_tree_sweep();
    note("new streams on both ports");
    case_new_streams(1000);
    check_counters();
    note("two frees of one bank in one cycle");
    fresh_start();
    case_paired_frees();
  endtask

  // ---------------------------------------------------------------------------
  // Metadata engine

  task automatic evict_and_check(logic [PAGE_W-1:0] page);
    notify(1, page);
    wait_md_idle();
  endtask

  task automatic fill_and_wait(logic [PAGE_W-1:0] page);
    notify(0, page);
    wait_md_idle();
  endtask

  localparam int NOTICE_DEPTH = 4;

  // Hold the memory off so the engine keeps the first fill in hand, then offer more notices than the queue
  // holds. tlb_ready must stay high until four wait and then stay low.
  task automatic notice_queue_full(logic [PAGE_W-1:0] base);
    int taken;
    md_ready_percent = 0;
    notify(0, base);
    while (md_req_valid !== 1'b1) begin
      tick();
    end
    repeat (4) tick();
    for (int i = 0; i < NOTICE_DEPTH + 3; i++) begin
      notify(i % 3 == 1, base + PAGE_W'(16 * (i + 1)));
    end
    taken = 0;
    for (int c = 0; c < 80; c++) begin
      @(negedge clk);
      if (tlb_valid === 1'b1) begin
        if (taken < NOTICE_DEPTH && tlb_ready !== 1'b1) begin
          fail($sformatf("tlb_ready low with %0d notices queued", taken));
        end
        if (taken >= NOTICE_DEPTH && tlb_ready !== 1'b0) begin
          fail($sformatf("tlb_ready high with %0d notices queued", taken));
        end
        if (tlb_ready === 1'b1) begin
          taken++;
        end
      end
    end
    if (taken != NOTICE_DEPTH) begin
      fail($sformatf("%0d notices taken behind a stalled fill, expected %0d", taken, NOTICE_DEPTH));
    end
    if (md_req_valid !== 1'b1 || md_req_write !== 1'b0) begin
      fail("fill read request not held while the memory is stalled");
    end

    // The rest drain in order once the memory answers
    md_ready_percent = 100;
    wait_md_idle();
    check_pages();
    for (int i = 0; i <= NOTICE_DEPTH + 3; i++) begin
      if (model.is_resident(base + PAGE_W'(16 * i))) begin
        evict_and_check(base + PAGE_W'(16 * i));
      end
    end
    check_pages();
  endtask

  // Notices with md_enable clear, evictions of pages not in the table among them. All are dropped and
  // counted, and the resident page keeps its mappings for the eviction that follows.
  task automatic disabled_notices(logic [PAGE_W-1:0] base);
    logic [PAGE_W-1:0] resident_page;
    int ignored_before;
    resident_page = base + PAGE_W'(8);
    fill_and_wait(resident_page);
    set_ctrl(1, 0);
    ignored_before = model.notices_ignored;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2 * NOTICE_DEPTH + 2; i++) begin
        case (i % 4)
          0: notify(1, base + PAGE_W'(64 + 16 * i));
          1: notify(1, resident_page);
          2: notify(0, base + PAGE_W'(640 + 16 * i));
          default: notify(0, resident_page);
        endcase
      end
      wait_md_idle();
      reg_expect(REG_NOTICES_IGNORED, model.notices_ignored, "NOTICES_IGNORED with the engine disabled");
      check_pages();
    end
    if (model.notices_ignored - ignored_before != 4 * NOTICE_DEPTH + 4) begin
      fail("disabled-engine case: the model did not drop every notice");
    end
    if (md_req_valid !== 1'b0) begin
      fail("metadata request with the engine disabled");
    end

    set_ctrl(1, 1);
    probe_stream = new_stream();
    for (int k = 0; k < PAGE_LINES; k += 9) begin
      probe({resident_page, 6'(k)});
    end
    quiet();
    evict_and_check(resident_page);
    fill_and_wait(base + PAGE_W'(64));
    evict_and_check(base + PAGE_W'(64));
    evict_and_check(base + PAGE_W'(96));
    check_pages();
  endtask

  // Full SP sets. In every bank six SAs of one SP set are installed from the records of one page, and a second
  // page holds lines whose SAs lie one below them. Probes of those lines look the set up while events in the
  // same cycle write it again, and once the first page is evicted no probe may find its SAs.
  localparam int SP_MEMBERS = 6;

  task automatic case_sp_pressure(logic [PAGE_W-1:0] base);
    logic [PAGE_W-1:0] member_page;
    logic [PAGE_W-1:0] pointer_page;
    logic [SA_W-1:0] first;
    logic [SA_W-1:0] sa;
    logic [LINE_W-1:0] members [NUM_BANKS][SP_MEMBERS];
    logic [LINE_W-1:0] pointers [NUM_BANKS][SP_MEMBERS];
    int index;
    member_page = base;
    pointer_page = base + PAGE_W'(64);
    for (int k = 0; k < PAGE_LINES; k++) begin
      set_record(member_page, k, '0);
      set_record(pointer_page, k, '0);
    end

    // Each pattern flips one bit of the SP set twice and keeps the bank, and moves the partial tag
    for (int b = 0; b < NUM_BANKS; b++) begin
      first = SA_W'(draw());
      first[2:0] = 3'(b) ^ first[10:8] ^ first[18:16];
      for (int m = 0; m < SP_MEMBERS; m++) begin
        sa = first ^ ((m % 2 == 1) ? 24'h02000a : 24'h0) ^ (((m / 2) % 2 == 1) ? 24'h040014 : 24'h0)
             ^ ((m / 4 == 1) ? 24'h080020 : 24'h0);
        if (sp_bank(sa) != BANK_W'(b) || sp_set(sa) != sp_set(first)) begin
          fail($sformatf("SP pressure case: SA %h is not in bank %0d set %0d", sa, b, sp_set(first)));
        end
        index = b * SP_MEMBERS + m;
        set_record(member_page, index, {1'b1, 2'd1, 1'b0, sa});
        set_record(pointer_page, index, {1'b1, 2'd1, 1'b0, sa - 24'd1});
        members[b][m] = {member_page, 6'(index)};
        pointers[b][m] = {pointer_page, 6'(index)};
      end
    end
    fill_and_wait(pointer_page);
    fill_and_wait(member_page);

    for (int round = 0; round < 12; round++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        send_pair(make_event(KIND_PREDICT, probe_stream, pointers[b][draw() % SP_MEMBERS]),
                  access('{core: CORE_W'(draw()), pc: PC_W'(draw())}, members[b][draw() % SP_MEMBERS]));
      end
    end
    quiet();
    evict_and_check(member_page);
    flush_filter();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < SP_MEMBERS; m++) begin
        probe(pointers[b][m]);
      end
    end
    quiet();
    evict_and_check(pointer_page);
    check_pages();
  endtask

  // An SP invalidate that matches no way of a full set must leave every partial tag as it was. Each bank gets an
  // empty SP set, one SA from a first page and four members from a second, so the last member pushes the first
  // SA out and the set is full when that SA's remove invalidates it. The members' removes must then empty the
  // set, and lookups through a third page's pointers (member SA - 1) must find nothing. A tag written by the
  // invalidate would hide its way from its own member's remove, and that way's lookup would still hit.
  task automatic case_full_set_invalidate(logic [PAGE_W-1:0] base);
    logic [PAGE_W-1:0] pointer_page;
    logic [PAGE_W-1:0] absent_page;
    logic [PAGE_W-1:0] member_page;
    logic [SA_W-1:0] first;
    logic [SA_W-1:0] absent_sa [NUM_BANKS];
    logic [SA_W-1:0] members [NUM_BANKS][WAYS];
    logic [LINE_W-1:0] pointers [NUM_BANKS][WAYS];
    logic [LINE_W-1:0] held;
    bit set_taken [SETS];
    int set;
    int empty;
    pointer_page = base;
    absent_page = base + PAGE_W'(64);
    member_page = base + PAGE_W'(128);
    for (int k = 0; k < PAGE_LINES; k++) begin
      set_record(pointer_page, k, '0);
      set_record(absent_page, k, '0);
      set_record(member_page, k, '0);
    end
    for (int s = 0; s < SETS; s++) begin
      set_taken[s] = 0;
    end

    // SAs
    // Bit 0 of every SA is 1, so a pointer's SA falls in the next bank up or down and stays out of these sets.
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int tries = 0; tries < 1000; tries++) begin
        first = SA_W'(draw());
        first[8] = 1'b1 ^ first[16] ^ 1'(b);
        first[2:0] = 3'(b) ^ first[10:8] ^ first[18:16];
        set = int'(sp_set(first));
        empty = 0;
        for (int w = 0; w < WAYS; w++) begin
          empty += !model.sp[b][set][w].valid;
        end
        if (empty == WAYS && !set_taken[set]) begin
          break;
        end
      end
      if (empty != WAYS || set_taken[set]) begin
        fail($sformatf("full-set invalidate case: no free SP set in bank %0d", b));
      end
      set_taken[set] = 1;
      for (int m = 0; m <= WAYS; m++) begin
        logic [SA_W-1:0] sa;
        sa = first ^ ((m % 2 == 1) ? 24'h02000a : 24'h0) ^ (((m / 2) % 2 == 1) ? 24'h040014 : 24'h0)
             ^ ((m / 4 == 1) ? 24'h080020 : 24'h0);
        if (sp_bank(sa) != BANK_W'(b) || sp_set(sa) != sp_set(first) || !sa[0]) begin
          fail($sformatf("full-set invalidate case: SA %h is not in bank %0d set %0d", sa, b, sp_set(first)));
        end
        if (m == WAYS) begin
          absent_sa[b] = sa;
          set_record(absent_page, b, {1'b1, 2'd1, 1'b0, sa});
        end else begin
          members[b][m] = sa;
          pointers[b][m] = {pointer_page, 6'(b * WAYS + m)};
          set_record(member_page, b * WAYS + m, {1'b1, 2'd1, 1'b0, sa});
          set_record(pointer_page, b * WAYS + m, {1'b1, 2'd1, 1'b0, sa - 24'd1});
        end
      end
    end

    // Full sets without the absent SA
    fill_and_wait(pointer_page);
    fill_and_wait(absent_page);
    fill_and_wait(member_page);
    flush_filter();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < WAYS; m++) begin
        probe(pointers[b][m]);
      end
    end
    quiet();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < WAYS; m++) begin
        if (!model.sp_holds(members[b][m], held)) begin
          fail($sformatf("full-set invalidate case: member SA %h missing from bank %0d", members[b][m], b));
        end
      end
      if (model.sp_holds(absent_sa[b], held)) begin
        fail($sformatf("full-set invalidate case: SA %h still held in bank %0d", absent_sa[b], b));
      end
    end

    // Absent SA invalidated, then the members
    evict_and_check(absent_page);
    evict_and_check(member_page);
    flush_filter();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int m = 0; m < WAYS; m++) begin
        probe(pointers[b][m]);
      end
    end
    quiet();
    evict_and_check(pointer_page);
    check_pages();
  endtask

  // An SA of the given SP bank and set with bit 0 set, so that the SA below it is in bank ^ 1 and the same set
  function automatic logic [SA_W-1:0] sa_at(int bank, int set);
    logic [SA_W-1:0] sa;
    sa = SA_W'(draw());
    sa[8] = 1'b1 ^ sa[16] ^ 1'(bank);
    sa[23:17] = sa[23:17] ^ sp_set(sa) ^ SET_W'(set);
    sa[2:0] = 3'(bank) ^ sa[10:8] ^ sa[18:16];
    return sa;
  endfunction

  // One SP set of each bank for the tag case. Banks 1, 2, 3, 6 and 7 take the sets where the sign-off mutant draw
  // changes a tag or valid bit, and no set is that of the pointers from the neighbouring bank.
  function automatic int tag_case_set(int bank);
    case (bank)
      0: return 'h05;
      1: return 'h28;
      2: return 'h10;
      3: return 'h27;
      4: return 'h33;
      5: return 'h6a;
      6: return 'h51;
      default: return 'h3e;
    endcase
  endfunction

  // Partial tags in a full SP set. A first page writes ways 0 to 2 of one set in every bank, and a second page
  // writes way 3 and then an SA into an empty set of the same bank, which takes way 0 there. The second page is
  // evicted while the set is full and the tree points at way 0, then the first. Lookups through a pointer page
  // (member SA - 1) after each eviction must find exactly the members the model still holds. A tag written
  // into a way other than the one an SP write fills, or by an invalidate, would either hide a member from its
  // own remove or let another SA's remove clear it.
  task automatic case_sp_tags(logic [PAGE_W-1:0] base);
    logic [PAGE_W-1:0] pointer_page;
    logic [PAGE_W-1:0] first_page;
    logic [PAGE_W-1:0] second_page;
    logic [SA_W-1:0] members [NUM_BANKS][WAYS];
    logic [SA_W-1:0] outside [NUM_BANKS];
    logic [PTAG_W-1:0] tags [$];
    logic [LINE_W-1:0] held;
    int set;
    int other_set;
    bit unique_tag;
    pointer_page = base;
    first_page = base + PAGE_W'(64);
    second_page = base + PAGE_W'(128);
    for (int k = 0; k < PAGE_LINES; k++) begin
      set_record(pointer_page, k, '0);
      set_record(first_page, k, '0);
      set_record(second_page, k, '0);
    end

    // SAs with partial tags that differ within each bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      set = tag_case_set(b);
      other_set = set ^ 'h40;
      for (int w = 0; w < WAYS; w++) begin
        if (model.sp[b][set][w].valid || model.sp[b][other_set][w].valid) begin
          fail($sformatf("SP tag case: set %h or %h of bank %0d is not empty", set, other_set, b));
        end
      end
      tags.delete();
      for (int m = 0; m <= WAYS; m++) begin
        logic [SA_W-1:0] sa;
        do begin
          sa = sa_at(b, (m < WAYS) ? set : other_set);
          unique_tag = 1;
          foreach (tags[i]) begin
            if (tags[i] == sp_ptag(sa)) begin
              unique_tag = 0;
            end
          end
        end while (!unique_tag);
        tags.push_back(sp_ptag(sa));
        if (m < WAYS) begin
          members[b][m] = sa;
          set_record((m < WAYS - 1) ? first_page : second_page, b * WAYS + m, {1'b1, 2'd1, 1'b0, sa});
          set_record(pointer_page, b * WAYS + m, {1'b1, 2'd1, 1'b0, sa - 24'd1});
        end else begin
          outside[b] = sa;
          set_record(second_page, 32 + b, {1'b1, 2'd1, 1'b0, sa});
        end
      end
    end

    fill_and_wait(pointer_page);
    fill_and_wait(first_page);
    fill_and_wait(second_page);
    for (int b = 0; b < NUM_BANKS; b++) begin
      set = tag_case_set(b);
      for (int w = 0; w < WAYS; w++) begin
        if (!model.sp[b][set][w].valid || model.sp[b][set][w].sa != members[b][w]) begin
          fail($sformatf("SP tag case: way %0d of set %h in bank %0d does not hold its member", w, set, b));
        end
      end
      if (plru_victim(model.sp_plru[b][set]) != 0 || !model.sp_holds(outside[b], held)) begin
        fail($sformatf("SP tag case: bank %0d does not have the tree at way 0 and the outside SA mapped", b));
      end
    end

    // Way 3 and the outside SA removed, then ways 0 to 2
    evict_and_check(second_page);
    flush_filter();
    for (int k = 0; k < NUM_BANKS * WAYS; k++) begin
      probe({pointer_page, 6'(k)});
    end
    quiet();
    evict_and_check(first_page);
    flush_filter();
    for (int k = 0; k < NUM_BANKS * WAYS; k++) begin
      probe({pointer_page, 6'(k)});
    end
    quiet();
    evict_and_check(pointer_page);
    check_pages();
  endtask

  task automatic test_metadata();
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] pages [33];
    logic [PAGE_W-1:0] sharing [5];
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] other_line;
    logic [SA_W-1:0] sa;
    logic [SA_W-1:0] sa_before;
    logic [CONF_W-1:0] conf;
    logic [PAGE_BITS-1:0] data;
    stream_t stream;
    stream_t displacer;
    int index;
    int tries;
    logic [ADDR_W-1:0] base;
    watchdog_cycles = 300000;
    md_exact = 1;
    md_ready_percent = 100;
    set_ctrl(1, 1);
    probe_stream = new_stream();

    note("fill, a stream over the page, evict");
    page = page_base + 28'h100;
    fill_and_wait(page);
    check_pages();
    stream = new_stream();
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < PAGE_LINES; k++) begin
        send(access(stream, {page, 6'(k)}));
      end
      quiet();
    end
    evict_and_check(page);
    check_pages();

    note("events on a page before its fill");
    page = page_base + 28'h180;
    stream = new_stream();
    for (int k = 0; k < PAGE_LINES; k += 5) begin
      send(access(stream, {page, 6'(k)}));
    end
    quiet();
    fill_and_wait(page);
    for (int k = 0; k < PAGE_LINES; k++) begin
      send(access(stream, {page, 6'(k)}));
    end
    quiet();
    evict_and_check(page);

    note("table full");
    for (int i = 0; i < 33; i++) begin
      pages[i] = page_base + 28'h200 + PAGE_W'(i * 3);
      fill_and_wait(pages[i]);
    end
    check_pages();

    note("eviction of a page written back early");
    stream = new_stream();
    for (int k = 0; k < PAGE_LINES; k += 3) begin
      send(access(stream, {pages[0], 6'(k)}));
    end
    quiet();
    evict_and_check(pages[1]);
    evict_and_check(pages[0]);
    for (int i = 2; i < 33; i++) begin
      evict_and_check(pages[i]);
    end
    check_pages();

    note("five pages on the same sets");
    for (int k = 0; k < 5; k++) begin
      sharing[k] = set_sharing_page(page_base + 28'h4000, k);
      fill_and_wait(sharing[k]);
    end
    for (int k = 0; k < 5; k++) begin
      evict_and_check(sharing[k]);
    end

    note("lost line learned again");
    page = page_base + 28'h5000;
    data = model.memory_read(model.page_addr(page));
    index = 0;
    while (!data[index*RECORD_W + RECORD_W - 1] && index < 63) begin
      index++;
    end
    line = {page, 6'(index)};
    fill_and_wait(page);
    void'(model.line_sa(line, sa_before, conf));
    stream = new_stream();
    tries = 0;
    while (model.ps_entries_of(line) > 0 && tries < 16) begin
      send(access(stream, line_at(int'(ps_bank(line)), int'(ps_set(line)))));
      quiet();
      tries++;
    end
    if (model.ps_entries_of(line) > 0) begin
      fail("lost-line case: setup could not push the line out");
    end
    stream = new_stream();
    displacer = alias_stream(stream);
    other_line = random_line();
    for (int pass = 0; pass < 3; pass++) begin
      send(access(displacer, random_line()));
      send(access(stream, other_line));
      send(access(stream, line));
      quiet();
    end
    void'(model.line_sa(line, sa, conf));
    if (sa == sa_before) begin
      fail("lost-line case: the line kept its old SA");
    end
    evict_and_check(page);

    note("ignored notices");
    fill_and_wait(page);
    fill_and_wait(page);
    set_ctrl(1, 0);
    notify(0, page_base + 28'h6000);
    notify(1, page);
    wait_md_idle();
    set_ctrl(1, 1);
    evict_and_check(page);
    check_pages();

    note("notice queue full behind a stalled fill");
    notice_queue_full(page_base + 28'ha000);

    note("notices while the engine is disabled");
    disabled_notices(page_base + 28'hb000);

    note("committed base address");
    base = {8'h5a, draw()} & ~40'hff;
    set_md_base(base);
    fill_and_wait(page_base + 28'h7000);
    evict_and_check(page_base + 28'h7000);

    note("full SP sets in every bank");
    case_sp_pressure(page_base + 28'hc000);

    note("SP invalidate on a full set in every bank");
    case_full_set_invalidate(page_base + 28'hd000);

    note("memory side with stalls");
    md_ready_percent = 60;
    md_wready_percent = 50;
    md_rgap_percent = 40;
    for (int k = 0; k < 3; k++) begin
      sharing[k] = set_sharing_page(page_base + 28'h8000, k);
      fill_and_wait(sharing[k]);
    end
    for (int k = 0; k < 3; k++) begin
      evict_and_check(sharing[k]);
    end
    check_counters();

    note("partial tags of full SP sets");
    md_ready_percent = 100;
    md_wready_percent = 90;
    md_rgap_percent = 10;
    fresh_start();
    case_sp_tags(page_base + 28'he000);
  endtask

  // Fill and eviction of one page meeting at every cycle
  task automatic wait_notice_taken();
    while (!notices_idle()) begin
      tick();
    end
  endtask

  task automatic test_evict_fill();
    logic [PAGE_W-1:0] page;
    longint start_cycle;
    int fill_span;
    int write_span;
    watchdog_cycles = 300000;
    md_exact = 1;
    md_rgap_percent = 0;
    set_ctrl(1, 1);
    page = page_base + 28'h900;

    notify(0, page);
    wait_notice_taken();
    start_cycle = notice_accept_cycle;
    wait_md_idle();
    fill_span = int'(cycle - start_cycle);
    notify(1, page);
    wait_notice_taken();
    start_cycle = notice_accept_cycle;
    wait_md_idle();
    write_span = int'(md_ack_cycle - start_cycle) + 2;
    note($sformatf("fill seen idle after %0d cycles, write-back acknowledged after %0d", fill_span, write_span - 2));
    if (fill_span < 20 || fill_span > 400 || write_span < 20 || write_span > 400) begin
      fail("fill or write-back span out of range");
      fill_span = 100;
      write_span = 100;
    end

    note("eviction at each cycle of a fill");
    for (int k = 0; k < fill_span; k++) begin
      notify(0, page);
      wait_notice_taken();
      repeat (k) tick();
      notify(1, page);
      wait_md_idle();
    end

    note("fill at each cycle of a write-back");
    fill_and_wait(page);
    for (int k = 0; k < write_span; k++) begin
      notify(1, page);
      wait_notice_taken();
      repeat (k) tick();
      notify(0, page);
      wait_md_idle();
    end
    evict_and_check(page);
    check_pages();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Offer an event and a notice in the last cycle of a reset, so both are there in the first cycle after it
  task automatic first_cycle_accesses(stream_t stream, logic [PAGE_W-1:0] page);
    @(negedge clk);
    offers.delete();
    offer_now = '0;
    notices.delete();
    notice_presented = 0;
    send(access(stream, random_line()));
    notify(0, page);
  endtask

  // Reset while one bank takes the most operations it can, then the same load checked exactly
  task automatic reset_under_hot_bank(int bank);
    stream_t streams [8];
    logic [LINE_W-1:0] lines [6];
    check_mode = CHECK_LOOSE;
    md_exact = 0;
    for (int s = 0; s < 8; s++) begin
      streams[s] = new_stream();
    end
    for (int i = 0; i < 6; i++) begin
      lines[i] = line_in_bank(bank);
    end
    for (int c = 0; c < 200; c++) begin
      if (c % 2 == 0) begin
        send_pair(access(streams[draw() % 8], lines[draw() % 6]), access(streams[draw() % 8], lines[draw() % 6]));
      end else begin
        send_pair(access('{core: CORE_W'(draw()), pc: PC_W'(draw())}, line_in_bank(bank)),
                  access(streams[draw() % 8], line_in_bank(bank)));
      end
    end
    repeat (60 + draw() % 120) tick();
    main_reset_assert();
    repeat (MAIN_RESET_CYCLES - 1) tick();
    @(negedge clk);
    offers.delete();
    offer_now = '0;
    tick();
    main_reset_release();
    filler_ready = 0;
    wait_ready();
    set_ctrl(1, 1);
    case_hot_lines(bank, 150);
    case_fresh_burst(bank, 60);
    check_counters();
  endtask

  task automatic test_reset_main();
    logic [31:0] data;
    bit error;
    stream_t stream;
    logic [PAGE_W-1:0] page;
    bit answered_error;
    watchdog_cycles = 300000;
    set_ctrl(1, 1);
    probe_stream = new_stream();

    note("main reset in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      check_mode = CHECK_LOOSE;
      md_exact = 0;
      traffic_setup(24, 16);
      notice_period = 97;
      traffic_on = 1;
      background_ahb = 1;
      repeat (200 + draw() % 300) tick();
      main_reset_assert();
      traffic_on = 0;
      notice_period = 0;
      repeat (MAIN_RESET_CYCLES - 1) tick();
      stream = new_stream();
      first_cycle_accesses(stream, page_base + 28'h10 + PAGE_W'(round));
      check_mode = CHECK_EXACT;
      md_exact = 1;
      tick();
      main_reset_release();
      filler_ready = 0;
      background_ahb = 0;
      reg_read(REG_CTRL, data, error);
      if (!error && data != 32'd0) begin
        fail($sformatf("CTRL reads %h just after the main reset", data));
      end
      wait_ready();
      quiet();
      wait_md_idle();
      check_counters();
      reg_expect(REG_NOTICES_IGNORED, 32'd1, "NOTICES_IGNORED");
      set_ctrl(1, 1);
      traffic_on = 1;
      repeat (300) tick();
      traffic_stop();
      quiet();
      fill_and_wait(page_base + 28'h20 + PAGE_W'(round));
      evict_and_check(page_base + 28'h20 + PAGE_W'(round));
    end

    note("main reset under events to one bank");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      reset_under_hot_bank(bank);
    end

    note("main reset in each cycle of a metadata read");
    for (int k = 0; k < 16; k++) begin
      page = page_base + 28'h400 + PAGE_W'(k);
      notify(0, page);
      while (!(md_busy && !md_write)) begin
        tick();
      end
      repeat (k) tick();
      main_reset(MAIN_RESET_CYCLES);
      wait_ready();
      set_ctrl(1, 1);
      fill_and_wait(page + 28'h100);
      evict_and_check(page + 28'h100);
    end

    note("main reset in each cycle of a metadata write");
    for (int k = 0; k < 18; k++) begin
      page = page_base + 28'h600 + PAGE_W'(k);
      fill_and_wait(page);
      notify(1, page);
      while (!(md_busy && md_write)) begin
        tick();
      end
      repeat (k) tick();
      main_reset(MAIN_RESET_CYCLES);
      wait_ready();
      set_ctrl(1, 1);
      fill_and_wait(page);
      evict_and_check(page);
    end

    note("main reset in each cycle of an AHB handshake");
    for (int k = 0; k < 32; k++) begin
      fork
        begin
          reg_write(REG_CTRL, 32'd3, answered_error);
        end
        begin
          repeat (k) tick();
          main_reset(MAIN_RESET_CYCLES);
        end
      join
      wait_ready();
      reg_expect(REG_CTRL, 32'd0, "CTRL after a main reset under a write");
      reg_expect(REG_EVENTS, 32'd0, "EVENTS after a main reset");
    end
    set_ctrl(1, 1);

    note("AHB access during the main reset");
    main_reset_assert();
    repeat (12) tick();
    reg_expect_error(0, REG_CTRL, 3'd2, "read of CTRL in the main reset");
    reg_expect_error(1, REG_CTRL, 3'd2, "write of CTRL in the main reset");
    reg_expect_error(0, REG_EVENTS, 3'd2, "read of EVENTS in the main reset");
    reg_expect_error(1, REG_MD_COMMIT, 3'd2, "commit in the main reset");
    reg_write_ok(REG_MD_BASE_LO, 32'h1234_5600);
    reg_expect(REG_MD_COMMIT, 32'd0, "MD_COMMIT in the main reset");
    tick();
    main_reset_release();
    wait_ready();
    reg_expect(REG_CTRL, 32'd0, "CTRL after the main reset");
    set_ctrl(1, 1);
    traffic_on = 1;
    repeat (300) tick();
    traffic_stop();
    check_counters();
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    bit aborted;
    int events_before;
    watchdog_cycles = 300000;
    set_ctrl(1, 0);

    note("fabric reset in mid-traffic");
    traffic_setup(32, 32);
    traffic_density = 70;
    traffic_on = 1;
    for (int round = 0; round < 3; round++) begin
      repeat (200) tick();
      background_ahb = 1;
      repeat (draw() % 50) @(posedge hclk);
      fabric_reset(FABRIC_RESET_CYCLES);
      background_ahb = 0;
      repeat (100) tick();
    end
    traffic_stop();
    quiet();
    reg_expect(REG_CTRL, 32'd1, "CTRL after a fabric reset");
    check_counters();

    note("access at the first edges after the fabric reset");
    for (int round = 0; round < 9; round++) begin
      int delay;
      bit write;
      string kind;
      logic [31:0] addr;
      logic [31:0] want;
      delay = (round < 6) ? 0 : round - 5;
      write = (round % 3 == 2);
      kind = write ? "write" : "read";
      addr = (round % 3 == 1) ? REG_EVENTS : REG_CTRL;
      want = (round % 3 == 1) ? 32'(events_accepted) : 32'd1;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b0;
      ahb_idle();
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      repeat (delay) @(posedge hclk);
      if (delay > 0) begin
        #(DRIVE_DELAY);
      end
      ahb_transfer(write, addr, 32'd3, 3'd2, data, error, aborted, 1);
      if (ahb_address_edges != 1) begin
        fail($sformatf("%s of %h offered at hclk edge %0d after hresetn rose taken %0d edges later", kind, addr,
                       delay + 1, ahb_address_edges - 1));
      end
      if (error || aborted || (!write && data !== want)) begin
        fail($sformatf("%s of %h offered at hclk edge %0d after hresetn rose: error %b data %h, expected OKAY %h",
                       kind, addr, delay + 1, error, data, want));
      end
      if (write) begin
        reg_expect(REG_CTRL, 32'd3, "CTRL written at the first edge after the fabric reset");
        reg_write_ok(REG_CTRL, 32'd1);
      end
    end
    set_ctrl(1, 0);

    note("fabric reset in each cycle of an AHB handshake");
    previous = 32'd1;
    for (int k = 0; k < 20; k++) begin
      fork
        begin
          ahb_transfer(1, REG_CTRL, 32'(k % 4), 3'd2, data, error, aborted);
        end
        begin
          repeat (k) @(posedge hclk);
          fabric_reset(FABRIC_RESET_CYCLES);
        end
      join

      // Every other read is offered at the first edge after the reset, on top of the cut handshake
      if (k % 2 == 1) begin
        repeat (4) @(posedge hclk);
        #(DRIVE_DELAY);
      end
      ahb_transfer(0, REG_CTRL, '0, 3'd2, data, error, aborted, 1);
      if (error || aborted || ahb_address_edges != 1) begin
        fail($sformatf("read of CTRL after a cut write: error %b, taken %0d edges after it was offered", error,
                       ahb_address_edges - 1));
      end
      if (data != previous && data != 32'(k % 4)) begin
        fail($sformatf("CTRL reads %h after a cut write of %h over %h", data, k % 4, previous));
      end
      reg_write_ok(REG_CTRL, 32'((k + 1) % 4));
      reg_expect(REG_CTRL, 32'((k + 1) % 4), "CTRL after a fabric reset under a write");
      previous = 32'((k + 1) % 4);
      reg_expect(REG_EVENTS, events_accepted, "EVENTS after a fabric reset under a write");
    end
    set_ctrl(1, 0);

    note("both resets at their minimum length after random traffic");
    for (int round = 0; round < 4; round++) begin
      check_mode = CHECK_LOOSE;
      md_exact = 0;
      set_ctrl(1, 1);
      traffic_setup(32, 16);
      traffic_density = 90;
      notice_period = 61;
      traffic_on = 1;
      background_ahb = 1;
      repeat (300 + draw() % 400) tick();
      traffic_on = 0;
      notice_period = 0;
      fork
        main_reset(MAIN_RESET_CYCLES);
        begin
          repeat (draw() % 12) tick();
          fabric_reset(FABRIC_RESET_CYCLES);
        end
      join
      background_ahb = 0;
      offers.delete();
      notices.delete();
      filler_ready = 0;
      check_mode = CHECK_EXACT;
      md_exact = 1;
      wait_ready();
      quiet();
      reg_expect(REG_CTRL, 32'd0, "CTRL after both resets");
      reg_expect(REG_PAGES, 32'd0, "PAGES after both resets");
      check_counters();
      set_ctrl(1, 1);
      traffic_on = 1;
      repeat (400) tick();
      traffic_stop();
      quiet();
      fill_and_wait(page_base + 28'h30 + PAGE_W'(round));
      evict_and_check(page_base + 28'h30 + PAGE_W'(round));
      check_counters();
    end

    note("fabric reset alone at its minimum length after random traffic");
    events_before = events_accepted;
    traffic_on = 1;
    repeat (300) tick();
    fabric_reset(FABRIC_RESET_CYCLES);
    repeat (200) tick();
    traffic_stop();
    quiet();
    reg_expect(REG_CTRL, {30'd0, model.md_enable, model.pf_enable}, "CTRL after the fabric reset");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    logic [ADDR_W-1:0] base;
    logic [LINE_W-1:0] lines [40];
    stream_t stream;
    int predicted;
    int issued_before;
    logic [31:0] dropped;
    watchdog_cycles = 200000;

    note("reset values");
    reg_expect(REG_CTRL, 32'd0, "CTRL");
    reg_expect(REG_MD_BASE_LO, 32'd0, "MD_BASE_LO");
    reg_expect(REG_MD_BASE_HI, 32'd0, "MD_BASE_HI");
    reg_expect(REG_EVENTS, 32'd0, "EVENTS");
    reg_expect(REG_PREFETCHES, 32'd0, "PREFETCHES");
    reg_expect(REG_PF_DROPPED, 32'd0, "PF_DROPPED");
    reg_expect(REG_NOTICES_IGNORED, 32'd0, "NOTICES_IGNORED");
    reg_expect(REG_PAGES, 32'd0, "PAGES");

    note("CTRL");
    for (int v = 0; v < 4; v++) begin
      reg_write_ok(REG_CTRL, 32'(v));
      reg_expect(REG_CTRL, 32'(v), "CTRL");
    end

    note("base address staging and commit");
    base = {8'hc3, draw()} & ~40'hff;
    reg_write_ok(REG_MD_BASE_LO, base[31:0]);
    reg_write_ok(REG_MD_BASE_HI, {24'd0, base[39:32]});
    reg_expect(REG_MD_BASE_LO, 32'd0, "MD_BASE_LO before the commit");
    reg_expect(REG_MD_BASE_HI, 32'd0, "MD_BASE_HI before the commit");
    reg_write_ok(REG_MD_COMMIT, 32'd0);
    reg_expect(REG_MD_BASE_LO, base[31:0], "MD_BASE_LO");
    reg_expect(REG_MD_BASE_HI, {24'd0, base[39:32]}, "MD_BASE_HI");
    model.md_base = base;
    md_exact = 1;
    set_ctrl(1, 1);
    fill_and_wait(page_base + 28'h55);
    evict_and_check(page_base + 28'h55);
    base[31:8] = 24'(draw());
    reg_write_ok(REG_MD_BASE_LO, base[31:0]);
    reg_write_ok(REG_MD_COMMIT, 32'hffff_ffff);
    reg_expect(REG_MD_BASE_HI, {24'd0, base[39:32]}, "MD_BASE_HI after a commit of the low word");
    model.md_base = base;
    fill_and_wait(page_base + 28'h56);
    evict_and_check(page_base + 28'h56);

    note("error answers");
    reg_expect_error(1, REG_EVENTS, 3'd2, "write of EVENTS");
    reg_expect_error(1, REG_PREFETCHES, 3'd2, "write of PREFETCHES");
    reg_expect_error(1, REG_PF_DROPPED, 3'd2, "write of PF_DROPPED");
    reg_expect_error(1, REG_NOTICES_IGNORED, 3'd2, "write of NOTICES_IGNORED");
    reg_expect_error(1, REG_PAGES, 3'd2, "write of PAGES");
    reg_expect_error(0, 32'h24, 3'd2, "read above the map");
    reg_expect_error(1, 32'h24, 3'd2, "write above the map");
    reg_expect_error(0, 32'h7fc, 3'd2, "read at the top of the window");
    reg_expect_error(0, 32'h2, 3'd2, "unaligned read");
    reg_expect_error(1, 32'h5, 3'd2, "unaligned write");
    reg_expect_error(0, REG_CTRL, 3'd0, "byte read of CTRL");
    reg_expect_error(1, REG_CTRL, 3'd1, "halfword write of CTRL");
    reg_expect_error(0, REG_EVENTS, 3'd3, "doubleword read of EVENTS");
    reg_expect(REG_CTRL, 32'd3, "CTRL after refused writes");
    reg_expect(32'h8000_1000, 32'd3, "CTRL through the repeated window");
    reg_expect(REG_MD_COMMIT, 32'd0, "MD_COMMIT");
    reg_write_ok(REG_CTRL, 32'hffff_fffd);
    reg_expect(REG_CTRL, 32'd1, "CTRL after a write of unused bits");
    set_ctrl(1, 1);

    note("event counter");
    stream = new_stream();
    for (int i = 0; i < 40; i++) begin
      send(make_event((i % 5 == 0) ? KIND_IGNORE : KIND_ACCESS, stream, random_line()));
    end
    check_counters();

    note("dropped prefetches");
    stream = new_stream();
    for (int i = 0; i < 40; i++) begin
      lines[i] = random_line();
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 40; i++) begin
        send(make_event(KIND_TRAIN, stream, lines[i]));
      end
      quiet();
    end
    pf_ready_percent = 0;
    repeat (4) tick();
    issued_before = prefetches_issued;
    predicted = 0;
    for (int i = 0; i < 40; i++) begin
      last_predicted.delete();
      send(access(stream, lines[i]));
      while (!events_idle()) begin
        tick();
      end
      predicted += last_predicted.size();
    end
    forgive_predictions();
    repeat (100) tick();
    pf_ready_percent = 100;
    repeat (100) tick();
    reg_read_ok(REG_PF_DROPPED, dropped);
    if (int'(dropped) != predicted - (prefetches_issued - issued_before) || dropped == 0) begin
      fail($sformatf("PF_DROPPED reads %0d with %0d predicted and %0d issued", dropped, predicted,
                     prefetches_issued - issued_before));
    end
    check_counters();

    note("idle and busy transfers");
    repeat (2) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
      ahb_haddr = REG_CTRL;
      ahb_hwrite = 1'b1;
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_htrans = 2'b01;
      @(posedge hclk);
      #(DRIVE_DELAY);
      ahb_idle();
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("idle transfer not answered at once with OKAY");
      end
    end
    reg_expect(REG_CTRL, 32'd3, "CTRL after idle transfers");

    // Each read follows the write before it, which the clk side must have finished first
    note("back-to-back transfers");
    base = {8'h3c, draw()} & ~40'hff;
    ahb_ops.delete();
    ahb_queue(1, REG_CTRL, 32'd2);
    ahb_queue(0, REG_CTRL, 32'd2);
    ahb_queue(0, REG_EVENTS, 32'(events_accepted));
    ahb_queue(1, REG_MD_BASE_LO, base[31:0]);
    ahb_queue(1, REG_MD_BASE_HI, {24'd0, base[39:32]});
    ahb_queue(0, REG_MD_COMMIT, 32'd0);
    ahb_queue(1, REG_MD_COMMIT, 32'd0);
    ahb_queue(0, REG_MD_BASE_LO, base[31:0]);
    ahb_queue(0, REG_MD_BASE_HI, {24'd0, base[39:32]});
    ahb_queue(1, REG_CTRL, 32'd3);
    ahb_queue(0, REG_CTRL, 32'd3);
    ahb_queue(0, REG_PAGES, 32'(model.resident.size()));
    ahb_pipelined();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) begin
        fail($sformatf("pipelined %s of %h answered ERROR", ahb_ops[i].write ? "write" : "read", ahb_ops[i].addr));
      end else if (!ahb_ops[i].write && ahb_ops[i].read_data !== ahb_ops[i].value) begin
        fail($sformatf("pipelined read %0d of %h returned %h, expected %h", i, ahb_ops[i].addr,
                       ahb_ops[i].read_data, ahb_ops[i].value));
      end
    end
    model.md_base = base;
    fill_and_wait(page_base + 28'h57);
    evict_and_check(page_base + 28'h57);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic

  task automatic test_random();
    int phases;
    watchdog_cycles = 200000;
    set_ctrl(1, 0);
    if (seed % 2 == 1) begin
      traffic_setup(48, 64);
      traffic_min_length = 8;
      traffic_max_length = 40;
      traffic_density = 80;
    end else begin
      traffic_min_length = 4;
      traffic_max_length = 24;
      traffic_setup(24, 6);
      for (int p = 0; p < 6; p++) begin
        traffic_page[p] = set_sharing_page(page_base, p);
      end
      for (int s = 8; s < 24; s++) begin
        traffic_stream[s] = (s % 2 == 0) ? alias_stream(traffic_stream[s % 8]) : traffic_stream[s % 8];
      end
      for (int s = 0; s < 24; s++) begin
        new_sequence(s);
      end
      traffic_density = 90;
      traffic_train_percent = 10;
      traffic_predict_percent = 15;
      traffic_ignore_percent = 5;
    end
    for (int phase = 0; phase < 4; phase++) begin
      traffic_on = 1;
      repeat (1500) tick();
      traffic_stop();
      quiet();
      check_counters();
      set_ctrl(phase != 1, 0);
    end
  endtask

  task automatic test_mixed();
    watchdog_cycles = 100000;
    check_mode = CHECK_LOOSE;
    set_ctrl(1, 1);
    traffic_setup(64, 48);
    traffic_density = 85;
    notice_period = 120;
    pf_ready_percent = 70;
    md_ready_percent = 70;
    md_wready_percent = 70;
    md_rgap_percent = 20;
    background_ahb = 1;
    traffic_on = 1;
    repeat (8000) tick();
    traffic_stop();
    notice_period = 0;
    background_ahb = 0;
    pf_ready_percent = 100;
    quiet();
    wait_md_idle();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic start();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    offer_now = '0;
    notice_presented = 0;
    tlb_valid = 1'b0;
    tlb_evict = 1'b0;
    tlb_page = '0;
    ev0_valid = 1'b0;
    ev1_valid = 1'b0;
    ev0_data = '0;
    ev1_data = '0;
    pf0_ready = 1'b0;
    pf1_ready = 1'b0;
    mesh_in = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    md_req_ready = 1'b0;
    md_wready = 1'b0;
    md_rvalid = 1'b0;
    md_rlast = 1'b0;
    md_rdata = '0;
    md_bvalid = 1'b0;
    md_busy = 0;
    md_write_taken = 0;
    md_beats_started = 0;
    cycle = 0;
    hcycle = 0;
    error_count = 0;
    check_mode = CHECK_EXACT;
    md_exact = 0;
    in_main_reset = 1;
    main_reset_start = 0;
    main_reset_edges = 0;
    events_accepted = 0;
    last_accept_cycle = 0;
    window_events = 0;
    window_open = 0;
    low_run = 0;
    prefetches_issued = 0;
    pf_ready_percent = 100;
    measure_latency = 0;
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 32; i++) begin
      latency_seen[i] = 0;
    end
    last_prefetch_cycle = 0;
    last_stall_cycle = 0;
    latency_phase = "single";
    latency_worst = "none measured";
    pf0_hold = 0;
    pf1_hold = 0;
    notices_accepted = 0;
    tlb_wait_start = -1;
    tlb_wait_max = 0;
    md_ready_percent = 100;
    md_wready_percent = 90;
    md_rgap_percent = 10;
    md_reads = 0;
    md_writes = 0;
    mesh_on = 0;
    mesh_words = 0;
    mesh_latency_min = 1000;
    mesh_latency_max = -1;
    ahb_lock = 0;
    ahb_errors_seen = 0;
    traffic_on = 0;
    notice_period = 0;
    traffic_density = 100;
    traffic_train_percent = 4;
    traffic_predict_percent = 4;
    traffic_ignore_percent = 2;
    traffic_replay_percent = 75;
    traffic_min_length = 8;
    traffic_max_length = 48;
    background_ahb = 0;
    page_base = PAGE_W'(draw());
    for (int i = 0; i < 512; i++) begin
      index_used[i] = 0;
    end
    model = new(seed);
    event_draws = new(seed, 1);
    ready_draws = new(seed, 2);
    memory_draws = new(seed, 3);
    mesh_draws = new(seed, 4);
    traffic_draws = new(seed, 5);
    ahb_draws = new(seed, 6);
    side_draws = new(seed, 7);

    // The power-up release of hresetn is checked by the fabric reset run alone, the later ones everywhere
    release_checked = (test == "reset_fabric");

    // Both resets at their minimum length from power-up
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        in_main_reset = 0;
        main_reset_start = cycle;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    wait_ready();
    release_checked = 1;
  endtask

  task automatic finish();
    quiet();
    if (pending_prefetches() > 0) begin
      fail($sformatf("%0d predicted prefetches never came out", pending_prefetches()));
    end
    $display("decision rows: same-line %0d, tu-miss-hit %0d, confirm-up %0d, confirm-top %0d, keep-down %0d, move %0d, insert %0d, predict %0d",
             model.row_count[ROW_SAME_LINE], model.row_count[ROW_TU_MISS_HIT], model.row_count[ROW_CONFIRM_UP],
             model.row_count[ROW_CONFIRM_TOP], model.row_count[ROW_KEEP_DOWN], model.row_count[ROW_MOVE],
             model.row_count[ROW_INSERT], model.row_count[ROW_PREDICT]);
    $display("metadata rows: install hit %0d, install write %0d, install empty %0d, remove hit %0d, remove miss %0d",
             model.row_count[ROW_INSTALL_HIT], model.row_count[ROW_INSTALL_WRITE],
             model.row_count[ROW_INSTALL_EMPTY], model.row_count[ROW_REMOVE_HIT], model.row_count[ROW_REMOVE_MISS]);
    $display("events %0d, prefetches %0d, notices %0d, metadata reads %0d, writes %0d, cycles %0d",
             events_accepted, prefetches_issued, notices_accepted, md_reads, md_writes, cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL %s: %0d errors", test, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_draws = new(seed, 0);
    verbose = $test$plusargs("verbose");
    watchdog_cycles = 400000;
    start();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "mesh": test_mesh();
      "review": test_review();
      "metadata": test_metadata();
      "evict_fill": test_evict_fill();
      "reset_main": test_reset_main();
      "reset_fabric": test_reset_fabric();
      "registers": test_registers();
      "random": test_random();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
