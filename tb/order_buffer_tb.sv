// Unit testbench of the order buffer and training unit
`timescale 1ns / 1ps

module order_buffer_tb;
  import tpf_pkg::*;

  localparam int NB = NUM_BANKS;
  localparam int REL_DEPTH = 16;

  // Sequential reference of one released entry
  typedef struct {
    logic [1:0] ps_op;
    logic [BANK_W-1:0] ps_bank;
    logic [SA_W-1:0] ps_sa;
    logic [1:0] ps_conf;
    logic spi_valid;
    logic [SA_W-1:0] spi_sa;
    logic spw_valid;
    logic [SA_W-1:0] spw_sa;
    logic spl_valid;
    logic [SA_W-1:0] spl_sa;
    logic tu_write;
    logic [RECORD_W-1:0] record;
  } expect_t;

  // Request and its PS result
  typedef struct {
    logic [1:0] op;
    logic [EVENT_W-1:0] event_word;
    logic [LINE_W-1:0] line;
    logic guess;
    logic hit;
    logic [1:0] way;
    logic [SA_W-1:0] sa;
    logic [1:0] conf;
    logic victim_valid;
    logic [RECORD_W-1:0] record;
    int delay;
  } request_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.909;

  logic [LANES-1:0] alloc_valid;
  logic [LANES*SEQ_W-1:0] alloc_seq;
  logic [LANES*2-1:0] alloc_op;
  logic [2*EVENT_W-1:0] alloc_event;
  logic [LINE_W-1:0] alloc_md_line;
  logic alloc_md_slot;
  logic [1:0] ob_release_count;
  logic [NB-1:0] res_valid;
  logic [NB*SEQ_W-1:0] res_seq;
  logic [NB-1:0] res_hit;
  logic [NB*WAY_W-1:0] res_way;
  logic [NB-1:0] res_victim_valid;
  logic [NB*SA_W-1:0] res_sa;
  logic [NB*CONF_W-1:0] res_conf;
  logic [NB*RECORD_W-1:0] res_record;
  logic [NB*2-1:0] crd_rel;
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
  logic [LANES-1:0] relmd_valid;
  logic [LANES*2-1:0] relmd_op;
  logic [LANES*LINE_W-1:0] relmd_line;
  logic [LANES-1:0] relmd_hit;
  logic [LANES*RECORD_W-1:0] relmd_record;
  logic cfg_pf_enable;

  tpf_order_buffer dut (.*);

  // Bench state
  int cycle = 0;
  int errors = 0;
  request_t request [OB_DEPTH];
  int alloc_cycle [OB_DEPTH];
  int alloc_time [OB_DEPTH];
  int due_cycle [OB_DEPTH];
  int release_cycle [OB_DEPTH];
  bit result_pending [OB_DEPTH];
  int next_seq = 0;
  int next_seq_total = 0;
  bit toggle_prediction = 0;
  int next_release = 0;
  int in_flight = 0;
  int space_released = 0;
  int outstanding [NB];
  int return_percent [NB];
  int releases_in_cycle [4];

  // Reference TU and stream allocator
  bit ref_valid [512];
  logic [TU_TAG_W-1:0] ref_tag [512];
  logic [LINE_W-1:0] ref_line [512];
  logic [SA_W-1:0] ref_sa [512];
  logic [SA_W-1:0] ref_fresh = '0;

  // Releases of one TU index in one cycle
  int same_index_pairs = 0;

  // Prediction enable of the decision cycle, one before the release bus shows it
  logic decided_pf_enable = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Prediction is switched after an edge, away from the checks
  always @(posedge clk) begin
    if (toggle_prediction) begin
      cfg_pf_enable <= ~cfg_pf_enable;
      toggle_prediction = 0;
    end
  end

  initial begin
    #(period_ns * 20000.0);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [TU_INDEX_W-1:0] event_index(input logic [EVENT_W-1:0] word);
    return tu_index(event_core(word), event_pc(word));
  endfunction

  function automatic logic [TU_TAG_W-1:0] event_tag(input logic [EVENT_W-1:0] word);
    return tu_tag(event_core(word), event_pc(word));
  endfunction

  function automatic logic [EVENT_W-1:0] make_event(input logic [1:0] kind, input logic [4:0] core,
                                                    input logic [22:0] pc, input logic [LINE_W-1:0] line);
    return {kind, core, pc, line};
  endfunction

  // Reference decision in sequence order
  function automatic expect_t reference(input request_t r);
    expect_t e;
    logic [TU_INDEX_W-1:0] index;
    logic [TU_TAG_W-1:0] tag;
    logic [1:0] kind;
    logic train;
    logic predict;
    logic tu_hit;
    logic [SA_W-1:0] proposal;
    logic [SA_W-1:0] final_sa;
    e = '{default: '0};
    e.ps_op = PSREL_FREE;
    e.ps_bank = ps_bank(r.line);
    e.spi_sa = r.sa;
    e.spl_sa = r.sa + 1;
    if (r.op == OP_EVENT) begin
      kind = event_kind(r.event_word);
      train = kind == KIND_ACCESS || kind == KIND_TRAIN;
      predict = (kind == KIND_ACCESS || kind == KIND_PREDICT) && decided_pf_enable;
      index = event_index(r.event_word);
      tag = event_tag(r.event_word);
      tu_hit = ref_valid[index] && ref_tag[index] == tag;
      if (!train || (tu_hit && ref_line[index] == r.line)) begin
        e.spl_valid = predict && r.hit;
      end else begin
        proposal = ref_sa[index] + 1;
        final_sa = r.sa;
        if (r.hit && !tu_hit) begin
          e.spw_valid = 1;
          e.spw_sa = r.sa;
          e.spl_valid = predict;
        end else if (r.hit && r.sa == proposal) begin
          e.spl_valid = predict;
          if (r.conf == 3) begin
            e.spw_valid = 1;
            e.spw_sa = r.sa;
          end else begin
            e.ps_op = PSREL_WRITE;
            e.ps_sa = r.sa;
            e.ps_conf = r.conf + 1;
          end
        end else if (r.hit && r.conf != 0) begin
          e.spl_valid = predict;
          e.ps_op = PSREL_WRITE;
          e.ps_sa = r.sa;
          e.ps_conf = r.conf - 1;
        end else begin
          if (!r.hit && !tu_hit) begin
            proposal = ref_fresh;
            ref_fresh = ref_fresh + SA_W'(STREAM_STEP);
          end
          e.ps_op = PSREL_WRITE;
          e.ps_sa = proposal;
          e.ps_conf = 1;
          e.spi_valid = r.hit || r.victim_valid;
          e.spw_valid = 1;
          e.spw_sa = proposal;
          final_sa = proposal;
        end
        e.tu_write = 1;
        ref_valid[index] = 1;
        ref_tag[index] = tag;
        ref_line[index] = r.line;
        ref_sa[index] = final_sa;
      end
    end else if (r.op == OP_INSTALL) begin
      if (!r.hit && r.record[27]) begin
        e.ps_op = PSREL_WRITE;
        e.ps_sa = r.record[23:0];
        e.ps_conf = r.record[26:25];
        e.spi_valid = r.victim_valid;
        e.spw_valid = 1;
        e.spw_sa = r.record[23:0];
      end
    end else if (r.op == OP_REMOVE) begin
      if (r.hit) begin
        e.ps_op = PSREL_CLEAR;
        e.spi_valid = 1;
        e.record = {1'b1, r.conf, 1'b0, r.sa};
      end
    end
    return e;
  endfunction

  // Checks of one cycle's release bus, taken before the edge that ends the cycle. The bus, the report
  // and the count all leave the release register, one cycle after the decision.
  task automatic check_release();
    int count;
    int ops [NB];
    logic [TU_INDEX_W-1:0] written [LANES];
    bit trained [LANES];
    count = 0;
    for (int bank = 0; bank < NB; bank++) ops[bank] = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      trained[lane] = 0;
      if (relmd_valid[lane] !== rel_ps_valid[lane]) fail($sformatf("relmd_valid lane %0d", lane));
      if (rel_ps_valid[lane] === 1'b1) begin
        int seq;
        request_t r;
        expect_t e;
        if (count != lane) fail("release lanes not in order");
        seq = (next_release + count) % OB_DEPTH;
        r = request[seq];
        if (result_pending[seq] || alloc_cycle[seq] < 0) fail($sformatf("seq %0d released without its result", seq));
        e = reference(r);
        release_cycle[seq] = cycle;
        count++;
        if (rel_ps_op[lane*2 +: 2] !== e.ps_op) fail($sformatf("seq %0d ps_op %0d expected %0d", seq, rel_ps_op[lane*2 +: 2], e.ps_op));
        if (rel_ps_bank[lane*BANK_W +: BANK_W] !== e.ps_bank) fail("ps_bank");
        if (rel_ps_line[lane*LINE_W +: LINE_W] !== r.line) fail("ps_line");
        if (rel_ps_way[lane*WAY_W +: WAY_W] !== r.way) fail("ps_way");
        if (e.ps_op == PSREL_WRITE) begin
          if (rel_ps_sa[lane*SA_W +: SA_W] !== e.ps_sa) fail($sformatf("seq %0d ps_sa %h expected %h", seq, rel_ps_sa[lane*SA_W +: SA_W], e.ps_sa));
          if (rel_ps_conf[lane*CONF_W +: CONF_W] !== e.ps_conf) fail("ps_conf");
        end
        ops[e.ps_bank]++;
        if (rel_spi_valid[lane] !== e.spi_valid) fail($sformatf("seq %0d spi_valid", seq));
        if (e.spi_valid) begin
          if (rel_spi_sa[lane*SA_W +: SA_W] !== e.spi_sa) fail("spi_sa");
          if (rel_spi_bank[lane*BANK_W +: BANK_W] !== sp_bank(e.spi_sa)) fail("spi_bank");
          ops[sp_bank(e.spi_sa)]++;
        end
        if (rel_spw_valid[lane] !== e.spw_valid) fail($sformatf("seq %0d spw_valid", seq));
        if (e.spw_valid) begin
          if (rel_spw_sa[lane*SA_W +: SA_W] !== e.spw_sa) fail($sformatf("seq %0d spw_sa %h expected %h", seq, rel_spw_sa[lane*SA_W +: SA_W], e.spw_sa));
          if (rel_spw_bank[lane*BANK_W +: BANK_W] !== sp_bank(e.spw_sa)) fail("spw_bank");
          if (rel_spw_line[lane*LINE_W +: LINE_W] !== r.line) fail("spw_line");
          ops[sp_bank(e.spw_sa)]++;
        end
        if (rel_spl_valid[lane] !== e.spl_valid) fail($sformatf("seq %0d spl_valid", seq));
        if (e.spl_valid) begin
          if (rel_spl_sa[lane*SA_W +: SA_W] !== e.spl_sa) fail("spl_sa");
          if (rel_spl_bank[lane*BANK_W +: BANK_W] !== sp_bank(e.spl_sa)) fail("spl_bank");
          ops[sp_bank(e.spl_sa)]++;
        end

        // Training lanes of one index in one cycle, counted for the figures
        trained[lane] = r.op == OP_EVENT && event_kind(r.event_word) != KIND_PREDICT;
        written[lane] = event_index(r.event_word);
        for (int older = 0; older < lane; older++) begin
          if (trained[older] && trained[lane] && written[older] == written[lane]) same_index_pairs++;
        end

        if (relmd_op[lane*2 +: 2] !== r.op) fail("relmd_op");
        if (relmd_line[lane*LINE_W +: LINE_W] !== r.line) fail("relmd_line");
        if (relmd_hit[lane] !== r.hit) fail("relmd_hit");
        if (relmd_record[lane*RECORD_W +: RECORD_W] !== e.record) fail("relmd_record");
        alloc_cycle[seq] = -1;
      end else if (rel_ps_valid[lane] !== 1'b0) begin
        fail("rel_ps_valid unknown");
      end
      if (rel_ps_valid[lane] !== 1'b1 && (rel_spi_valid[lane] | rel_spw_valid[lane] | rel_spl_valid[lane]) !== 1'b0) begin
        fail("SP operation without a release");
      end
    end

    // Bank limit and credits
    for (int bank = 0; bank < NB; bank++) begin
      if (ops[bank] > 4) fail($sformatf("%0d operations for bank %0d in one cycle", ops[bank], bank));
      outstanding[bank] += ops[bank];
      if (outstanding[bank] > REL_DEPTH) fail($sformatf("bank %0d release queue overrun", bank));
    end
    if (32'(ob_release_count) != count) fail("ob_release_count");
    next_release = (next_release + count) % OB_DEPTH;
    in_flight -= count;
    releases_in_cycle[count]++;
  endtask

  // Bank side: one PS result per bank a cycle, and credits back
  task automatic drive_banks();
    bit used [NB];
    for (int bank = 0; bank < NB; bank++) used[bank] = 0;
    res_valid = '0;
    for (int offset = 0; offset < OB_DEPTH; offset++) begin
      int seq;
      int bank;
      seq = (next_release + offset) % OB_DEPTH;
      if (result_pending[seq] && due_cycle[seq] <= cycle) begin
        bank = int'(ps_bank(request[seq].line));
        if (!used[bank]) begin
          used[bank] = 1;
          if (request[seq].guess) begin
            // A hit whose SA is what the stream's last released entry proposes
            logic [TU_INDEX_W-1:0] index;
            index = event_index(request[seq].event_word);
            request[seq].hit = 1;
            request[seq].sa = ref_sa[index] + 1;
          end
          result_pending[seq] = 0;
          res_valid[bank] = 1;
          res_seq[bank*SEQ_W +: SEQ_W] = SEQ_W'(seq);
          res_hit[bank] = request[seq].hit;
          res_way[bank*WAY_W +: WAY_W] = request[seq].way;
          res_victim_valid[bank] = request[seq].victim_valid;
          res_sa[bank*SA_W +: SA_W] = request[seq].sa;
          res_conf[bank*CONF_W +: CONF_W] = request[seq].conf;
          res_record[bank*RECORD_W +: RECORD_W] = request[seq].record;
        end
      end
    end
    for (int bank = 0; bank < NB; bank++) begin
      int give;
      give = 0;
      if ($urandom_range(99) < return_percent[bank]) give = outstanding[bank] > 2 ? 2 : outstanding[bank];
      outstanding[bank] -= give;
      crd_rel[bank*2 +: 2] = 2'(give);
    end
  endtask

  // The release check counts a lane's SP write in exactly the bank it may go to, so a lane that goes with
  // a write has counted one bank, and no lane counts two. The bank of the write itself is checked
  // against the reference on the release bus.
  int counted_writes = 0;

  task automatic check_counted_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [NB-1:0] counted;
      counted = dut.lane_go_spw_mask[lane*NB +: NB];
      if ($countones(counted) > 1) fail($sformatf("lane %0d counts its SP write in banks %b", lane, counted));
      if (dut.lane_go[lane] === 1'b1 && dut.lane_spw_exist[lane] === 1'b1) begin
        counted_writes++;
        if (counted == '0) fail($sformatf("lane %0d goes with an SP write that it did not count", lane));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_counted_writes();
      check_release();
      decided_pf_enable = cfg_pf_enable;
      space_released += int'(ob_release_count);
      drive_banks();
    end
  end

  // Allocation of up to three requests in one cycle, lanes 0 and 1 events, lane 2 metadata
  task automatic allocate(input bit lane_on [LANES], input request_t lanes [LANES]);
    int needed;
    needed = 0;
    for (int lane = 0; lane < LANES; lane++) needed += lane_on[lane];
    while (OB_DEPTH - (next_seq_total - space_released) < needed) @(negedge clk);
    alloc_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_on[lane]) begin
        int seq;
        seq = next_seq;
        request[seq] = lanes[lane];
        alloc_cycle[seq] = cycle;
        alloc_time[seq] = cycle;
        due_cycle[seq] = cycle + lanes[lane].delay;
        result_pending[seq] = 1;
        alloc_valid[lane] = 1;
        alloc_seq[lane*SEQ_W +: SEQ_W] = SEQ_W'(seq);
        alloc_op[lane*2 +: 2] = lanes[lane].op;
        if (lane < 2) alloc_event[lane*EVENT_W +: EVENT_W] = lanes[lane].event_word;
        else alloc_md_line = lanes[lane].line;
        next_seq = (next_seq + 1) % OB_DEPTH;
        next_seq_total++;
        in_flight++;
      end
    end
    @(negedge clk);
    alloc_valid = '0;
  endtask

  function automatic request_t event_request(input logic [1:0] kind, input logic [4:0] core, input logic [22:0] pc,
                                             input logic [LINE_W-1:0] line, input bit hit, input logic [SA_W-1:0] sa,
                                             input logic [1:0] conf, input int delay);
    request_t r;
    r.op = OP_EVENT;
    r.event_word = make_event(kind, core, pc, line);
    r.line = line;
    r.guess = 0;
    r.hit = hit;
    r.way = 2'($urandom_range(3));
    r.sa = sa;
    r.conf = conf;
    r.victim_valid = $urandom_range(1) == 1;
    r.record = '0;
    r.delay = delay;
    return r;
  endfunction

  function automatic request_t random_request(input int lane);
    request_t r;
    logic [4:0] core;
    logic [22:0] pc;
    logic [LINE_W-1:0] line;
    int choice;
    core = 5'($urandom_range(3));
    pc = 23'($urandom_range(7)) * 23'h211;
    line = LINE_W'($urandom_range(47)) * LINE_W'(37) + LINE_W'(core) * LINE_W'(4096);
    r = event_request(2'($urandom_range(2)), core, pc, line, $urandom_range(1) == 1, 24'($urandom_range(4)) * 24'(STREAM_STEP) + 24'($urandom_range(3)),
                      2'($urandom_range(3)), 3 + ($urandom_range(9) == 0 ? $urandom_range(6) : 0));
    choice = $urandom_range(9);
    if (choice < 3) r.guess = 1;
    if (lane == 2) begin
      r.op = $urandom_range(1) == 1 ? OP_INSTALL : OP_REMOVE;
      r.event_word = '0;
      r.line = LINE_W'({$urandom, $urandom});
      r.guess = 0;
      r.record = {1'($urandom_range(1)), 2'($urandom_range(3)), 1'b0, 24'($urandom)};
    end
    return r;
  endfunction

  int directed_seq [8];

  task automatic check_pair_release(input int seq);
    for (int item = 0; item < 2; item++) begin
      int entry;
      entry = (seq + item) % OB_DEPTH;
      if (release_cycle[entry] != alloc_time[entry] + 5) begin
        fail($sformatf("stream at two events a cycle: seq %0d released %0d cycles late", entry,
                       release_cycle[entry] - alloc_time[entry] - 5));
      end
    end
  endtask

  initial begin
    bit lane_on [LANES];
    request_t lanes [LANES];
    request_t none;
    int start;
    int credit_left;

    none = '{default: '0};
    alloc_valid = '0;
    alloc_seq = '0;
    alloc_op = '0;
    alloc_event = '0;
    alloc_md_line = '0;
    alloc_md_slot = 1'b0;
    res_valid = '0;
    res_seq = '0;
    res_hit = '0;
    res_way = '0;
    res_victim_valid = '0;
    res_sa = '0;
    res_conf = '0;
    res_record = '0;
    crd_rel = '0;
    cfg_pf_enable = 1'b1;
    for (int seq = 0; seq < OB_DEPTH; seq++) begin
      alloc_cycle[seq] = -1;
      result_pending[seq] = 0;
    end
    for (int bank = 0; bank < NB; bank++) begin
      outstanding[bank] = 0;
      return_percent[bank] = 50;
    end
    for (int index = 0; index < 512; index++) begin
      ref_valid[index] = 0;
      ref_tag[index] = '0;
      ref_line[index] = '0;
      ref_sa[index] = '0;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Training of one stream: fresh SA, then s_P + 1, then a confirm
    lane_on = '{1, 0, 0};
    lanes = '{event_request(KIND_ACCESS, 5'd1, 23'h1000, 34'h100, 0, 24'd0, 2'd0, 3), none, none};
    allocate(lane_on, lanes);
    lanes = '{event_request(KIND_ACCESS, 5'd1, 23'h1000, 34'h205, 0, 24'd0, 2'd0, 3), none, none};
    allocate(lane_on, lanes);
    lanes = '{event_request(KIND_ACCESS, 5'd1, 23'h1000, 34'h30a, 1, 24'd2, 2'd1, 3), none, none};
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);

    // Uncontended: allocated in plan cycle 1, result in cycle 4, decided in cycle 5, on the bus in cycle 6
    if (release_cycle[directed_seq[0]] != alloc_time[directed_seq[0]] + 5) begin
      fail("uncontended entry not on the release bus five cycles after its allocation");
    end

    // Three in one cycle, in order
    lane_on = '{1, 1, 1};
    lanes[0] = event_request(KIND_ACCESS, 5'd2, 23'h2000, 34'h401, 1, 24'h10, 2'd2, 3);
    lanes[1] = event_request(KIND_ACCESS, 5'd3, 23'h3000, 34'h502, 0, 24'h0, 2'd0, 3);
    lanes[2] = random_request(2);
    lanes[2].line = 34'h603;
    lanes[2].delay = 3;
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);
    if (release_cycle[directed_seq[0]] != release_cycle[(directed_seq[0] + 1) % OB_DEPTH]
        || release_cycle[directed_seq[0]] != release_cycle[(directed_seq[0] + 2) % OB_DEPTH]) begin
      fail("three ready entries were not released in one cycle");
    end

    // One stream twice in a cycle: both go together, the younger decided from the older's outcome.
    // The older inserts a fresh SA, and the younger hits at that SA + 1, so it confirms.
    lane_on = '{1, 1, 0};
    lanes[0] = event_request(KIND_ACCESS, 5'd4, 23'h4000, 34'h701, 0, 24'h0, 2'd0, 3);
    lanes[1] = event_request(KIND_ACCESS, 5'd4, 23'h4000, 34'h809, 1, ref_fresh + 24'd1, 2'd1, 3);
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);
    if (release_cycle[(directed_seq[0] + 1) % OB_DEPTH] != release_cycle[directed_seq[0]]
        || release_cycle[directed_seq[0]] != alloc_time[directed_seq[0]] + 5) begin
      fail("same-stream pair not released together without a wait");
    end

    // The same stream in consecutive cycles: each goes in the cycle after the other, from the held release
    lane_on = '{1, 0, 0};
    lanes[0] = event_request(KIND_ACCESS, 5'd4, 23'h4000, 34'h90b, 0, 24'h0, 2'd0, 3);
    lanes[0].guess = 1;
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    lanes[0] = event_request(KIND_ACCESS, 5'd4, 23'h4000, 34'h90c, 0, 24'h0, 2'd0, 3);
    lanes[0].guess = 1;
    allocate(lane_on, lanes);
    lanes[0] = event_request(KIND_ACCESS, 5'd4, 23'h4000, 34'h90c, 1, 24'h0, 2'd2, 3);
    lanes[0].guess = 1;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);
    for (int item = 0; item < 3; item++) begin
      if (release_cycle[(directed_seq[0] + item) % OB_DEPTH] != alloc_time[(directed_seq[0] + item) % OB_DEPTH] + 5) begin
        fail($sformatf("next-cycle pair: event %0d of the stream waited", item));
      end
    end

    // Three of one stream in one cycle behind a late first result: lane 2 follows lane 1, which follows
    // lane 0. In the second pass the middle event aliases on the index with another tag, so the chain
    // gives a hit, a miss and a miss.
    for (int pass = 0; pass < 2; pass++) begin
      lane_on = '{1, 1, 0};
      lanes[0] = event_request(KIND_ACCESS, 5'd7, 23'h7100, 34'h1a01, 0, 24'h0, 2'd0, 9);
      lanes[1] = event_request(KIND_TRAIN, pass == 0 ? 5'd7 : 5'd6, pass == 0 ? 23'h7100 : 23'h7101, 34'h1a42, 1,
                               ref_fresh + 24'd1, 2'd0, 3);
      lanes[0].victim_valid = 0;
      directed_seq[0] = next_seq;
      allocate(lane_on, lanes);
      lane_on = '{1, 0, 0};
      lanes[0] = event_request(KIND_ACCESS, 5'd7, 23'h7100, 34'h1a83, 1, ref_fresh + 24'd2, 2'd3, 3);
      allocate(lane_on, lanes);
      if (event_index(lanes[0].event_word) != event_index(make_event(KIND_TRAIN, 5'd6, 23'h7101, 34'h0))
          || event_tag(lanes[0].event_word) == event_tag(make_event(KIND_TRAIN, 5'd6, 23'h7101, 34'h0))) begin
        fail("aliasing triple badly chosen");
      end
      repeat (16) @(negedge clk);
      for (int item = 1; item < 3; item++) directed_seq[item] = (directed_seq[0] + item) % OB_DEPTH;
      if (release_cycle[directed_seq[1]] != release_cycle[directed_seq[0]]
          || release_cycle[directed_seq[2]] != release_cycle[directed_seq[0]]) begin
        fail("same-stream triple not released in one cycle");
      end
    end

    // Three fresh SAs in one cycle behind a late first result: three new streams that miss in the TU and
    // in the PS map take the next three values of the stream allocator, each with its SP write in that
    // value's bank. In the second pass the third event is the second stream's next line, so it writes
    // the second fresh SA + 1 instead.
    for (int pass = 0; pass < 2; pass++) begin
      lane_on = '{1, 1, 0};
      lanes[0] = event_request(KIND_ACCESS, 5'd24, 23'h11000 + 23'(pass), 34'h2b01, 0, 24'h0, 2'd0, 9);
      lanes[1] = event_request(KIND_ACCESS, 5'd25, 23'h11000 + 23'(pass), 34'h2b42, 0, 24'h0, 2'd0, 3);
      lanes[2] = event_request(KIND_ACCESS, pass == 0 ? 5'd26 : 5'd25, 23'h11000 + 23'(pass), 34'h2b83, 0,
                               24'h0, 2'd0, 3);
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane].victim_valid = 0;
        if (ref_valid[event_index(lanes[lane].event_word)]
            && ref_tag[event_index(lanes[lane].event_word)] == event_tag(lanes[lane].event_word)) begin
          fail("fresh triple streams badly chosen");
        end
      end
      directed_seq[0] = next_seq;
      allocate(lane_on, lanes);
      lane_on = '{1, 0, 0};
      lanes[0] = lanes[2];
      allocate(lane_on, lanes);
      repeat (16) @(negedge clk);
      for (int item = 1; item < 3; item++) directed_seq[item] = (directed_seq[0] + item) % OB_DEPTH;
      if (release_cycle[directed_seq[1]] != release_cycle[directed_seq[0]]
          || release_cycle[directed_seq[2]] != release_cycle[directed_seq[0]]) begin
        fail("fresh triple not released in one cycle");
      end
    end

    // A younger entry allocated in the cycle of the older entry's release
    lane_on = '{1, 0, 0};
    lanes[0] = event_request(KIND_ACCESS, 5'd5, 23'h5000, 34'h901, 0, 24'h0, 2'd0, 8);
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    while (cycle < alloc_time[directed_seq[0]] + 9) @(negedge clk);
    lanes[0] = event_request(KIND_ACCESS, 5'd5, 23'h5000, 34'ha03, 0, 24'h0, 2'd1, 3);
    lanes[0].guess = 1;
    directed_seq[1] = next_seq;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);
    if (release_cycle[directed_seq[0]] != alloc_time[directed_seq[1]] + 1) begin
      fail("older entry was not decided in the younger entry's allocation cycle");
    end

    // Two streams of one TU index with different tags: the younger sees a miss, forwarded and read
    lane_on = '{1, 1, 0};
    lanes[0] = event_request(KIND_ACCESS, 5'd0, 23'h000, 34'hf01, 0, 24'h0, 2'd0, 3);
    lanes[1] = event_request(KIND_ACCESS, 5'd1, 23'h001, 34'hf42, 0, 24'h0, 2'd0, 3);
    if (event_index(lanes[0].event_word) != event_index(lanes[1].event_word)
        || event_tag(lanes[0].event_word) == event_tag(lanes[1].event_word)) begin
      fail("aliasing streams badly chosen");
    end
    allocate(lane_on, lanes);
    repeat (10) @(negedge clk);
    lane_on = '{1, 0, 0};
    lanes[0] = event_request(KIND_ACCESS, 5'd0, 23'h000, 34'hf83, 0, 24'h0, 2'd0, 3);
    allocate(lane_on, lanes);
    repeat (10) @(negedge clk);

    // Two streams of one regfile read in one cycle, both trained before
    lane_on = '{1, 1, 0};
    lanes[0] = event_request(KIND_TRAIN, 5'd0, 23'h0004, 34'hb00, 0, 24'h0, 2'd0, 3);
    lanes[1] = event_request(KIND_TRAIN, 5'd0, 23'h0008, 34'hc00, 0, 24'h0, 2'd0, 3);
    if (event_index(lanes[0].event_word) == event_index(lanes[1].event_word)
        || event_index(lanes[0].event_word) % 4 != event_index(lanes[1].event_word) % 4) begin
      fail("regfile pair streams badly chosen");
    end
    allocate(lane_on, lanes);
    repeat (10) @(negedge clk);
    lanes[0] = event_request(KIND_ACCESS, 5'd0, 23'h0004, 34'hb11, 0, 24'h0, 2'd1, 3);
    lanes[1] = event_request(KIND_ACCESS, 5'd0, 23'h0008, 34'hc11, 0, 24'h0, 2'd1, 3);
    lanes[0].guess = 1;
    lanes[1].guess = 1;
    allocate(lane_on, lanes);
    repeat (12) @(negedge clk);

    // Bank limit: after a late head, three ready entries of three operations each on bank 2
    lane_on = '{1, 0, 0};
    lanes[0] = event_request(KIND_PREDICT, 5'd6, 23'h6000, 34'hd00, 1, 24'h12, 2'd1, 12);
    directed_seq[0] = next_seq;
    allocate(lane_on, lanes);
    for (int item = 0; item < 3; item++) begin
      lanes[0] = event_request(KIND_ACCESS, 5'(8 + item), 23'h7000 + 23'(item * 16), {25'(item + 1), 9'h002}, 1,
                               {8'h02, 16'h07ff}, 2'd1, 3);
      allocate(lane_on, lanes);
    end
    repeat (16) @(negedge clk);
    for (int item = 1; item < 4; item++) directed_seq[item] = (directed_seq[0] + item) % OB_DEPTH;
    if (release_cycle[directed_seq[1]] != release_cycle[directed_seq[0]]
        || release_cycle[directed_seq[2]] != release_cycle[directed_seq[1]] + 1
        || release_cycle[directed_seq[3]] != release_cycle[directed_seq[2]] + 1) begin
      fail("bank limit of four operations not applied as expected");
    end

    // TU write queue: ten streams of one regfile released back to back, then replayed
    for (int pass = 0; pass < 2; pass++) begin
      lane_on = '{1, 0, 0};
      lanes[0] = event_request(KIND_PREDICT, 5'd6, 23'h6000, 34'he00, 1, 24'h12, 2'd1, 14);
      allocate(lane_on, lanes);
      for (int item = 0; item < 10; item++) begin
        lanes[0] = event_request(KIND_TRAIN, 5'd0, 23'(4 * (16 + item)), {25'(item + 1 + 16 * pass), 9'(item % 8)}, 1,
                                 24'h1000 * 24'(item + 1) + 24'(item % 8), 2'd2, 3);
        lanes[0].guess = pass == 1;
        allocate(lane_on, lanes);
      end
      repeat (24) @(negedge clk);
    end

    // Credits: bank 5 returns nothing, so exactly 16 single-operation releases go
    return_percent[5] = 0;
    repeat (6) @(negedge clk);
    start = next_seq_total - in_flight;
    credit_left = REL_DEPTH - outstanding[5];
    for (int item = 0; item < 20; item++) begin
      lane_on = '{1, 0, 0};
      lanes[0] = event_request(KIND_PREDICT, 5'd12, 23'h8000, {25'(item), 9'h005}, 0, 24'h0, 2'd0, 3);
      allocate(lane_on, lanes);
    end
    repeat (20) @(negedge clk);
    if (next_seq_total - in_flight - start != credit_left) begin
      fail($sformatf("credit stop after %0d releases", next_seq_total - in_flight - start));
    end
    return_percent[5] = 50;
    repeat (30) @(negedge clk);
    if (in_flight != 0) fail("releases did not resume after credits returned");

    // One stream trained twice a cycle: its TU writes share one queue slot, so release never waits.
    // The first pairs read the regfile one entry a cycle and may wait for it, so checks start at the
    // fifth pair, which takes its TU part by forwarding. Each pair is checked eight pairs later, before
    // its entries are allocated again.
    for (int bank = 0; bank < NB; bank++) return_percent[bank] = 100;
    repeat (20) @(negedge clk);
    lane_on = '{1, 1, 0};
    for (int item = 0; item < 32; item++) begin
      if (item >= 12) check_pair_release((directed_seq[0] + 2 * (item - 8)) % OB_DEPTH);
      if (item == 0) directed_seq[0] = next_seq;
      for (int lane = 0; lane < 2; lane++) begin
        lanes[lane] = event_request(KIND_TRAIN, 5'd20, 23'h5a00, 34'h40000 + 34'(2 * item + lane) * 34'd9, 1,
                                    24'h3000, 2'd2, 3);
        lanes[lane].guess = 1;
      end
      allocate(lane_on, lanes);
    end
    repeat (12) @(negedge clk);
    for (int item = 24; item < 32; item++) check_pair_release((directed_seq[0] + 2 * item) % OB_DEPTH);

    // Random traffic, prediction switched now and then
    for (int step = 0; step < 2500; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_on[lane] = $urandom_range(99) < (lane == 2 ? 20 : 70);
        lanes[lane] = random_request(lane);
      end
      if ($urandom_range(199) == 0) toggle_prediction = 1;
      for (int bank = 0; bank < NB; bank++) return_percent[bank] = 30 + $urandom_range(70);
      allocate(lane_on, lanes);
    end
    repeat (60) @(negedge clk);
    if (in_flight != 0) fail($sformatf("%0d entries never released", in_flight));

    $display("releases per cycle: 0:%0d 1:%0d 2:%0d 3:%0d", releases_in_cycle[0], releases_in_cycle[1],
             releases_in_cycle[2], releases_in_cycle[3]);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE same_index_pairs %0d", same_index_pairs);
    $display("FIGURE counted_sp_writes %0d", counted_writes);
    if (same_index_pairs == 0) fail("no lanes of one TU index were released together");
    if (counted_writes == 0) fail("no lane went with an SP write");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
