// Unit testbench of the map bank partition against its own behavioural model
`timescale 1ns/1ps

module map_bank_tb;
  import tpf_pkg::*;

  localparam logic [BANK_W-1:0] BANK = 3'd5;
  localparam int SETS = 1 << SET_W;
  localparam int SEQS = 1 << SEQ_W;
  localparam int DSP_CREDITS = 8;
  localparam int REL_CREDITS = 16;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int RANDOM_CYCLES = 12000;

  // Clock
  real period_ns = 0.909;
  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // Ports
  logic rst_n;
  logic [LANES-1:0] dsp_valid;
  logic [LANES-1:0][BANK_W-1:0] dsp_bank;
  logic [LANES-1:0][1:0] dsp_op;
  logic [LANES-1:0][SEQ_W-1:0] dsp_seq;
  logic [LANES-1:0][LINE_W-1:0] dsp_line;
  logic [LANES-1:0] dsp_slot;
  logic [LANES-1:0] rel_ps_valid;
  logic [LANES-1:0][BANK_W-1:0] rel_ps_bank;
  logic [LANES-1:0][1:0] rel_ps_op;
  logic [LANES-1:0][WAY_W-1:0] rel_ps_way;
  logic [LANES-1:0][LINE_W-1:0] rel_ps_line;
  logic [LANES-1:0][SA_W-1:0] rel_ps_sa;
  logic [LANES-1:0][CONF_W-1:0] rel_ps_conf;
  logic [LANES-1:0] rel_spi_valid;
  logic [LANES-1:0][BANK_W-1:0] rel_spi_bank;
  logic [LANES-1:0][SA_W-1:0] rel_spi_sa;
  logic [LANES-1:0] rel_spw_valid;
  logic [LANES-1:0][BANK_W-1:0] rel_spw_bank;
  logic [LANES-1:0][SA_W-1:0] rel_spw_sa;
  logic [LANES-1:0][LINE_W-1:0] rel_spw_line;
  logic [LANES-1:0] rel_spl_valid;
  logic [LANES-1:0][BANK_W-1:0] rel_spl_bank;
  logic [LANES-1:0][SA_W-1:0] rel_spl_sa;
  logic fill_valid;
  logic fill_slot;
  logic [2:0] fill_beat;
  logic [2:0] fill_page;
  logic [NUM_BANKS-1:0][RECORD_W-1:0] fill_data;
  logic res_valid;
  logic [SEQ_W-1:0] res_seq;
  logic res_hit;
  logic [WAY_W-1:0] res_way;
  logic res_victim_valid;
  logic [SA_W-1:0] res_sa;
  logic [CONF_W-1:0] res_conf;
  logic [RECORD_W-1:0] res_record;
  logic pfr_valid;
  logic [LINE_W-1:0] pfr_line;
  logic crd_dsp;
  logic [1:0] crd_rel;
  logic [BANK_CHAINS-1:0] scan_out;

  map_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .bank_id(BANK),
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
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_hit(res_hit),
    .res_way(res_way),
    .res_victim_valid(res_victim_valid),
    .res_sa(res_sa),
    .res_conf(res_conf),
    .res_record(res_record),
    .pfr_valid(pfr_valid),
    .pfr_line(pfr_line),
    .crd_dsp(crd_dsp),
    .crd_rel(crd_rel)
  );

  // Reference state of the bank
  bit m_ps_valid [SETS][WAYS];
  logic [LINE_W-1:0] m_ps_line [SETS][WAYS];
  logic [SA_W-1:0] m_ps_sa [SETS][WAYS];
  logic [CONF_W-1:0] m_ps_conf [SETS][WAYS];
  logic [2:0] m_ps_plru [SETS];
  bit m_sp_valid [SETS][WAYS];
  logic [SA_W-1:0] m_sp_sa [SETS][WAYS];
  logic [LINE_W-1:0] m_sp_line [SETS][WAYS];
  logic [PTAG_W-1:0] m_sp_tag [SETS][WAYS];
  logic [2:0] m_sp_plru [SETS];
  logic [RECORD_W-1:0] m_fill [2][BANK_RECORDS];

  // Lookups by sequence number
  typedef enum int {SEQ_FREE, SEQ_LOOKUP, SEQ_RESULT} seq_state_t;
  seq_state_t seq_state [SEQS];
  logic [1:0] seq_op [SEQS];
  logic [LINE_W-1:0] seq_line [SEQS];
  bit seq_slot [SEQS];
  int seq_order [SEQS];
  int seq_sent [SEQS];
  int seq_done [SEQS];
  bit seq_hit [SEQS];
  logic [WAY_W-1:0] seq_way [SEQS];

  // Expected prefetch lines in order
  logic [LINE_W-1:0] pfr_expected [$];
  int pfr_sent [$];

  int cycle = 0;
  int errors = 0;
  int dsp_credits = DSP_CREDITS;
  int rel_credits = REL_CREDITS;
  int dispatch_count = 0;
  int bank_ops = 0;
  int last_position = -1;
  int last_res_latency = -1;
  int last_pfr_latency = -1;
  int pfr_latencies [$];
  int results_seen = 0;
  int pfr_seen = 0;
  int hits_seen = 0;
  int replacements_seen = 0;
  int fills_sent = 0;
  int installs_seen = 0;

  // Test pools
  logic [LINE_W-1:0] line_pool [24];
  logic [LINE_W-1:0] wide_pool [SETS*4];
  logic [SA_W-1:0] sa_pool [2][3][2];
  logic [SA_W-1:0] sa_spare [4];

  function automatic void error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Replacement tree, the same convention as the bank: bit 0 picks the half, bits 1 and 2 the way within it
  function automatic logic [2:0] touch(input logic [2:0] state, input int way);
    logic [2:0] result;
    result = state;
    result[0] = (way < 2);
    if (way < 2) begin
      result[1] = (way == 0);
    end else begin
      result[2] = (way == 2);
    end
    return result;
  endfunction

  function automatic int victim(input bit valid [WAYS], input logic [2:0] state);
    for (int w = 0; w < WAYS; w++) begin
      if (!valid[w]) begin
        return w;
      end
    end
    if (state[0]) begin
      return state[2] ? 3 : 2;
    end
    return state[1] ? 1 : 0;
  endfunction

  function automatic logic [BANK_W-1:0] other_bank();
    logic [BANK_W-1:0] bank;
    bank = BANK_W'($urandom);
    if (bank == BANK) begin
      bank = bank + 1'b1;
    end
    return bank;
  endfunction

  // Inputs idle
  task automatic clear_inputs();
    dsp_valid = '0;
    rel_ps_valid = '0;
    rel_spi_valid = '0;
    rel_spw_valid = '0;
    rel_spl_valid = '0;
    fill_valid = 1'b0;
    dsp_bank = '0;
    dsp_op = '0;
    dsp_seq = '0;
    dsp_line = '0;
    dsp_slot = '0;
    rel_ps_bank = '0;
    rel_ps_op = '0;
    rel_ps_way = '0;
    rel_ps_line = '0;
    rel_ps_sa = '0;
    rel_ps_conf = '0;
    rel_spi_bank = '0;
    rel_spi_sa = '0;
    rel_spw_bank = '0;
    rel_spw_sa = '0;
    rel_spw_line = '0;
    rel_spl_bank = '0;
    rel_spl_sa = '0;
    // The fill bus is only read with fill_valid, so it carries garbage in between
    fill_slot = 1'($urandom);
    fill_beat = 3'($urandom);
    fill_page = 3'($urandom);
    for (int lane = 0; lane < NUM_BANKS; lane++) begin
      fill_data[lane] = RECORD_W'($urandom);
    end
    bank_ops = 0;
    last_position = -1;
  endtask

  // PS result against the reference
  task automatic check_result();
    int q;
    int set;
    int hit_way;
    int pick;
    bit valid_row [WAYS];
    bit all_valid;
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
    logic [RECORD_W-1:0] record;

    q = int'(res_seq);
    results_seen++;
    if (seq_state[q] != SEQ_LOOKUP) begin
      error($sformatf("result for seq %0d, which has no lookup in flight", q));
      return;
    end
    set = int'(ps_set(seq_line[q]));
    for (int r = 0; r < SEQS; r++) begin
      if (r != q && seq_state[r] == SEQ_RESULT && int'(ps_set(seq_line[r])) == set) begin
        error($sformatf("seq %0d read set %0d before the release of seq %0d", q, set, r));
      end
      if (r != q && seq_state[r] == SEQ_LOOKUP && int'(ps_set(seq_line[r])) == set && seq_order[r] < seq_order[q]) begin
        error($sformatf("seq %0d passed the older seq %0d of set %0d", q, r, set));
      end
    end

    hit_way = -1;
    all_valid = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      valid_row[w] = m_ps_valid[set][w];
      all_valid = all_valid && valid_row[w];
      if (m_ps_valid[set][w] && m_ps_line[set][w] == seq_line[q]) begin
        hit_way = w;
      end
    end
    pick = (hit_way >= 0) ? hit_way : victim(valid_row, m_ps_plru[set]);
    sa = m_ps_valid[set][pick] ? m_ps_sa[set][pick] : '0;
    conf = m_ps_valid[set][pick] ? m_ps_conf[set][pick] : '0;
    record = (seq_op[q] == OP_INSTALL) ? m_fill[seq_slot[q]][seq_line[q][5:3]] : '0;
    if (seq_op[q] == OP_INSTALL) begin
      installs_seen++;
    end

    if (res_hit != (hit_way >= 0) || int'(res_way) != pick || res_victim_valid != (hit_way < 0 && all_valid) ||
        res_sa != sa || res_conf != conf || res_record != record) begin
      error($sformatf("seq %0d line %h: got hit %0d way %0d vv %0d sa %h conf %0d record %h, expected hit %0d way %0d vv %0d sa %h conf %0d record %h",
                      q, seq_line[q], res_hit, res_way, res_victim_valid, res_sa, res_conf, res_record,
                      hit_way >= 0, pick, hit_way < 0 && all_valid, sa, conf, record));
    end

    if (hit_way >= 0) begin
      m_ps_plru[set] = touch(m_ps_plru[set], hit_way);
      hits_seen++;
    end else if (all_valid) begin
      replacements_seen++;
    end
    seq_state[q] = SEQ_RESULT;
    seq_hit[q] = (hit_way >= 0);
    seq_way[q] = WAY_W'(pick);
    seq_done[q] = cycle;
    last_res_latency = cycle - seq_sent[q];
  endtask

  // Outputs are judged once the reset has reached their registers, so nothing is read while rst_n is low
  task automatic check_outputs();
    if (!rst_n) begin
      return;
    end
    if (crd_dsp) begin
      dsp_credits++;
    end
    rel_credits += int'(crd_rel);
    if (dsp_credits > DSP_CREDITS || rel_credits > REL_CREDITS) begin
      error($sformatf("credits above their reset value: dispatch %0d, release %0d", dsp_credits, rel_credits));
    end
    if (res_valid) begin
      check_result();
    end
    if (pfr_valid) begin
      pfr_seen++;
      if (pfr_expected.size() == 0) begin
        error($sformatf("unexpected prefetch of line %h", pfr_line));
      end else begin
        if (pfr_line != pfr_expected[0]) begin
          error($sformatf("prefetch line %h, expected %h", pfr_line, pfr_expected[0]));
        end
        last_pfr_latency = cycle - pfr_sent[0];
        pfr_latencies.push_back(last_pfr_latency);
        void'(pfr_expected.pop_front());
        void'(pfr_sent.pop_front());
      end
    end
  endtask

  // One clock cycle: check what the last edge produced, then free the inputs for the next one
  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    clear_inputs();
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic steps(input int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  function automatic int free_seq();
    for (int i = 0; i < SEQS; i++) begin
      int q;
      q = (dispatch_count + i) % SEQS;
      if (seq_state[q] == SEQ_FREE) begin
        return q;
      end
    end
    return -1;
  endfunction

  // Dispatch a lookup to this bank; returns its sequence number
  task automatic send_lookup(input int lane, input logic [1:0] op, input logic [LINE_W-1:0] line, input bit slot,
                             output int q);
    q = free_seq();
    if (q < 0 || dsp_credits == 0 || dsp_valid[lane]) begin
      error("bench: no sequence number, credit or lane for a lookup");
      q = -1;
      return;
    end
    dsp_credits--;
    dsp_valid[lane] = 1'b1;
    dsp_bank[lane] = BANK;
    dsp_op[lane] = op;
    dsp_seq[lane] = SEQ_W'(q);
    dsp_line[lane] = line;
    dsp_slot[lane] = slot;
    seq_state[q] = SEQ_LOOKUP;
    seq_op[q] = op;
    seq_line[q] = line;
    seq_slot[q] = slot;
    seq_order[q] = dispatch_count;
    seq_sent[q] = cycle;
    dispatch_count++;
  endtask

  task automatic send_lookup_elsewhere(input int lane);
    dsp_valid[lane] = 1'b1;
    dsp_bank[lane] = other_bank();
    dsp_op[lane] = 2'($urandom_range(0, 2));
    dsp_seq[lane] = SEQ_W'($urandom);
    dsp_line[lane] = pool_line();
    dsp_slot[lane] = 1'($urandom);
  endtask

  // Release operations keep lane order, and within a lane PS, invalidate, write, lookup
  task automatic take_position(input int lane, input int kind);
    if (lane * 4 + kind <= last_position || bank_ops >= 4 || rel_credits == 0) begin
      error("bench: release operation out of order or over the bank's limit");
    end
    last_position = lane * 4 + kind;
    bank_ops++;
    rel_credits--;
  endtask

  task automatic send_ps(input int lane, input int q, input logic [1:0] op, input logic [WAY_W-1:0] way,
                         input logic [SA_W-1:0] sa, input logic [CONF_W-1:0] conf);
    int set;
    take_position(lane, 0);
    if (seq_state[q] != SEQ_RESULT) begin
      error($sformatf("bench: release of seq %0d before its result", q));
    end
    rel_ps_valid[lane] = 1'b1;
    rel_ps_bank[lane] = BANK;
    rel_ps_op[lane] = op;
    rel_ps_way[lane] = way;
    rel_ps_line[lane] = seq_line[q];
    rel_ps_sa[lane] = sa;
    rel_ps_conf[lane] = conf;
    set = int'(ps_set(seq_line[q]));
    if (op == PSREL_WRITE) begin
      m_ps_valid[set][way] = 1'b1;
      m_ps_line[set][way] = seq_line[q];
      m_ps_sa[set][way] = sa;
      m_ps_conf[set][way] = conf;
      m_ps_plru[set] = touch(m_ps_plru[set], int'(way));
    end else if (op == PSREL_CLEAR) begin
      m_ps_valid[set][way] = 1'b0;
    end
    seq_state[q] = SEQ_FREE;
  endtask

  task automatic send_spi(input int lane, input logic [SA_W-1:0] sa);
    int set;
    take_position(lane, 1);
    rel_spi_valid[lane] = 1'b1;
    rel_spi_bank[lane] = BANK;
    rel_spi_sa[lane] = sa;
    set = int'(sp_set(sa));
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w] && m_sp_tag[set][w] == sp_ptag(sa)) begin
        m_sp_valid[set][w] = 1'b0;
      end
    end
  endtask

  task automatic send_spw(input int lane, input logic [SA_W-1:0] sa, input logic [LINE_W-1:0] line);
    int set;
    int way;
    bit valid_row [WAYS];
    take_position(lane, 2);
    rel_spw_valid[lane] = 1'b1;
    rel_spw_bank[lane] = BANK;
    rel_spw_sa[lane] = sa;
    rel_spw_line[lane] = line;
    set = int'(sp_set(sa));
    for (int w = 0; w < WAYS; w++) begin
      valid_row[w] = m_sp_valid[set][w];
    end
    way = victim(valid_row, m_sp_plru[set]);
    for (int w = 0; w < WAYS; w++) begin
      if (w != way && m_sp_valid[set][w] && m_sp_tag[set][w] == sp_ptag(sa)) begin
        m_sp_valid[set][w] = 1'b0;
      end
    end
    m_sp_valid[set][way] = 1'b1;
    m_sp_sa[set][way] = sa;
    m_sp_line[set][way] = line;
    m_sp_tag[set][way] = sp_ptag(sa);
    m_sp_plru[set] = touch(m_sp_plru[set], way);
  endtask

  // Returns whether the reference expects a prefetch
  task automatic send_spl(input int lane, input logic [SA_W-1:0] sa, output bit hit);
    int set;
    take_position(lane, 3);
    rel_spl_valid[lane] = 1'b1;
    rel_spl_bank[lane] = BANK;
    rel_spl_sa[lane] = sa;
    set = int'(sp_set(sa));
    hit = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w] && m_sp_sa[set][w] == sa) begin
        hit = 1'b1;
        pfr_expected.push_back(m_sp_line[set][w]);
        pfr_sent.push_back(cycle);
        m_sp_plru[set] = touch(m_sp_plru[set], w);
      end
    end
  endtask

  // Operations for other banks must leave this one alone
  task automatic send_release_elsewhere(input int lane);
    if (!rel_ps_valid[lane] && $urandom_range(0, 1) == 1) begin
      rel_ps_valid[lane] = 1'b1;
      rel_ps_bank[lane] = other_bank();
      rel_ps_op[lane] = 2'($urandom_range(0, 2));
      rel_ps_way[lane] = WAY_W'($urandom);
      rel_ps_line[lane] = pool_line();
      rel_ps_sa[lane] = SA_W'($urandom);
    end
    if (!rel_spi_valid[lane] && $urandom_range(0, 1) == 1) begin
      rel_spi_valid[lane] = 1'b1;
      rel_spi_bank[lane] = other_bank();
      rel_spi_sa[lane] = sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)];
    end
    if (!rel_spw_valid[lane] && $urandom_range(0, 1) == 1) begin
      rel_spw_valid[lane] = 1'b1;
      rel_spw_bank[lane] = other_bank();
      rel_spw_sa[lane] = sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)];
      rel_spw_line[lane] = LINE_W'({$urandom, $urandom});
    end
    if (!rel_spl_valid[lane] && $urandom_range(0, 1) == 1) begin
      rel_spl_valid[lane] = 1'b1;
      rel_spl_bank[lane] = other_bank();
      rel_spl_sa[lane] = sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)];
    end
  endtask

  // Lane k of beat j holds page index 8j+k, and this bank keeps the lane of its own lines
  task automatic send_fill(input bit slot, input int beat, input logic [2:0] page);
    fill_valid = 1'b1;
    fill_slot = slot;
    fill_beat = 3'(beat);
    fill_page = page;
    for (int lane = 0; lane < NUM_BANKS; lane++) begin
      fill_data[lane] = RECORD_W'($urandom);
    end
    m_fill[slot][beat] = fill_data[BANK ^ page];
    fills_sent++;
  endtask

  // Pools: lines of this bank in three PS sets, SAs of this bank in two SP sets with shared partial tags
  task automatic build_pools();
    int found;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
    logic [SET_W-1:0] line_sets [3] = '{7'd9, 7'd77, 7'd120};
    logic [SET_W-1:0] sa_sets [2] = '{7'd33, 7'd101};
    logic [PTAG_W-1:0] tags [3] = '{8'h5a, 8'hc3, 8'h0f};

    found = 0;
    while (found < 24) begin
      line = LINE_W'({$urandom, $urandom});
      if (ps_bank(line) == BANK && ps_set(line) == line_sets[found % 3]) begin
        line_pool[found] = line;
        found++;
      end
    end

    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 3; t++) begin
        found = 0;
        while (found < 2) begin
          sa = SA_W'($urandom);
          sa[9:3] = sa_sets[s] ^ sa[16:10] ^ sa[23:17];
          sa[2:0] = BANK ^ sa[10:8] ^ sa[18:16];
          if (sp_ptag(sa) == tags[t] && sp_set(sa) == sa_sets[s] && sp_bank(sa) == BANK &&
              (found == 0 || sa != sa_pool[s][t][0])) begin
            sa_pool[s][t][found] = sa;
            found++;
          end
        end
      end
    end

    for (int i = 0; i < SETS * 4; i++) begin
      wide_pool[i] = fresh_line(i % SETS);
    end

    // Four more SAs of the first SP set, each with a tag of its own
    for (int i = 0; i < 4; i++) begin
      found = 0;
      while (found == 0) begin
        sa = SA_W'($urandom);
        sa[9:3] = sa_sets[0] ^ sa[16:10] ^ sa[23:17];
        sa[2:0] = BANK ^ sa[10:8] ^ sa[18:16];
        if (sp_set(sa) == sa_sets[0] && sp_bank(sa) == BANK && sp_ptag(sa) == PTAG_W'(8'h10 + i)) begin
          sa_spare[i] = sa;
          found = 1;
        end
      end
    end
  endtask

  // Random traffic meets three hot sets half of the time and every set the other half
  function automatic logic [LINE_W-1:0] pool_line();
    if ($urandom_range(0, 1) == 0) begin
      return line_pool[$urandom_range(0, 23)];
    end
    return wide_pool[$urandom_range(0, SETS * 4 - 1)];
  endfunction

  task automatic wait_results(input int count);
    int guard;
    guard = 0;
    while (guard < 200) begin
      int pending;
      pending = 0;
      for (int q = 0; q < SEQS; q++) begin
        if (seq_state[q] == SEQ_LOOKUP) begin
          pending++;
        end
      end
      if (pending <= count) begin
        return;
      end
      step();
      guard++;
    end
    error("lookups did not complete");
  endtask

  function automatic int seq_for_line(input logic [LINE_W-1:0] line);
    for (int q = 0; q < SEQS; q++) begin
      if (seq_state[q] != SEQ_FREE && seq_line[q] == line) begin
        return q;
      end
    end
    return -1;
  endfunction

  // Directed: latency, miss then write then hit, install record, remove and clear
  task automatic test_ps_basic();
    int q;
    int r;
    logic [LINE_W-1:0] line;
    line = line_pool[0];

    send_lookup(0, OP_EVENT, line, 1'b0, q);
    step();
    wait_results(0);
    if (last_res_latency != 3) begin
      error($sformatf("uncontended lookup took %0d cycles to res, expected 3", last_res_latency));
    end
    if (seq_hit[q]) begin
      error("first lookup hit in an empty bank");
    end
    send_ps(0, q, PSREL_WRITE, seq_way[q], 24'h000100, 2'd1);
    step();

    send_lookup(1, OP_EVENT, line, 1'b0, q);
    step();
    wait_results(0);
    if (!seq_hit[q]) begin
      error("lookup after the write-back missed");
    end
    send_ps(2, q, PSREL_FREE, seq_way[q], '0, '0);
    step();

    // Install of a new line returns its fill record
    send_lookup(0, OP_INSTALL, line_pool[3], 1'b1, q);
    send_lookup(2, OP_INSTALL, line_pool[4], 1'b0, r);
    step();
    wait_results(0);
    send_ps(0, q, PSREL_WRITE, seq_way[q], 24'h000200, 2'd2);
    send_ps(1, r, PSREL_FREE, seq_way[r], '0, '0);
    step();

    // Remove hits, then clear the way
    send_lookup(0, OP_REMOVE, line, 1'b0, q);
    step();
    wait_results(0);
    if (!seq_hit[q]) begin
      error("remove of a stored line missed");
    end
    send_ps(0, q, PSREL_CLEAR, seq_way[q], '0, '0);
    step();
    send_lookup(0, OP_EVENT, line, 1'b0, q);
    step();
    wait_results(0);
    if (seq_hit[q]) begin
      error("lookup after the clear hit");
    end
    send_ps(0, q, PSREL_FREE, seq_way[q], '0, '0);
    steps(4);
  endtask

  // Directed: a waiting lookup is issued only after the write-back of its set has been performed
  task automatic test_writeback_order();
    int a;
    int b;
    int c;
    bit hit;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa_x;
    logic [SA_W-1:0] sa_y;
    int sent;

    line = line_pool[6];
    sa_x = sa_pool[1][0][0];
    sa_y = sa_pool[1][1][0];

    // The SP lookup of X must find an entry, so its compare stage touches the tree
    send_spw(0, sa_x, 34'h1_2345_6789);
    step();
    steps(3);

    send_lookup(0, OP_EVENT, line, 1'b0, a);
    step();
    wait_results(0);
    if (seq_hit[a]) begin
      error("write-back order: first lookup hit");
    end

    // Second lookup of the line waits on the busy set, a lookup of another set passes it
    send_lookup(0, OP_EVENT, line, 1'b0, b);
    send_lookup(1, OP_EVENT, line_pool[7], 1'b0, c);
    step();
    steps(4);
    if (seq_state[b] != SEQ_LOOKUP) begin
      error("write-back order: lookup of a busy set was issued");
    end
    if (seq_state[c] != SEQ_RESULT) begin
      error("write-back order: lookup of a free set did not pass the waiting one");
    end
    send_ps(0, c, PSREL_FREE, seq_way[c], '0, '0);
    step();
    steps(2);

    // Write-back queued behind an SP lookup and an SP write of one SP set, so the write stalls a cycle
    sent = cycle;
    send_spl(0, sa_x, hit);
    send_spw(1, sa_y, 34'h0_0abc_def0);
    send_ps(2, a, PSREL_WRITE, seq_way[a], 24'h000300, 2'd1);
    step();
    wait_results(0);
    if (!seq_hit[b]) begin
      error("write-back order: waiting lookup missed the line written before it");
    end
    // The write-back takes the port while the SP write stalls, then the SP write, then the waiting lookup
    if (seq_done[b] != sent + 6) begin
      error($sformatf("write-back order: waiting lookup returned %0d cycles after the releases, expected 6", seq_done[b] - sent));
    end
    send_ps(0, b, PSREL_FREE, seq_way[b], '0, '0);
    steps(6);
  endtask

  // Directed: SP write, lookup, partial-tag replacement and invalidate
  task automatic test_sp();
    bit hit;
    int seen;
    logic [SA_W-1:0] a;
    logic [SA_W-1:0] b;
    a = sa_pool[0][0][0];
    b = sa_pool[0][0][1];
    seen = pfr_seen;

    send_spw(0, a, 34'h0_1111_1111);
    step();
    steps(3);
    send_spl(1, a, hit);
    step();
    steps(3);
    if (!hit || pfr_seen != seen + 1) begin
      error("SP lookup after a write gave no prefetch");
    end
    if (last_pfr_latency != 3) begin
      error($sformatf("uncontended SP lookup took %0d cycles to pfr, expected 3", last_pfr_latency));
    end

    // Same set and partial tag: the write of b drops a
    send_spw(0, b, 34'h0_2222_2222);
    send_spl(1, a, hit);
    if (hit) begin
      error("reference kept an entry of the same partial tag");
    end
    send_spl(2, b, hit);
    step();
    steps(6);
    if (pfr_seen != seen + 2) begin
      error("partial-tag replacement gave the wrong prefetches");
    end

    // Invalidate by a's SA clears b, whose partial tag is the same
    send_spi(0, a);
    send_spl(0, b, hit);
    step();
    steps(6);
    if (hit || pfr_seen != seen + 2) begin
      error("invalidate by partial tag left the entry");
    end

    // Five writes to one set replace through the tree
    for (int i = 0; i < 4; i++) begin
      send_spw(i % 3, sa_spare[i], LINE_W'(34'h3_0000_0000 + i));
      step();
    end
    send_spl(0, sa_spare[1], hit);
    step();
    send_spw(0, sa_pool[0][1][0], 34'h0_4444_4444);
    step();
    for (int i = 0; i < 4; i++) begin
      send_spl(0, sa_spare[i], hit);
      step();
    end
    send_spl(0, sa_pool[0][1][0], hit);
    step();
    steps(6);
    if (pfr_expected.size() != 0) begin
      error("prefetches missing after the SP test");
    end
  endtask

  // Directed: an SP lookup reads the SRAM in the cycle after its port register, ahead of older PS work and of
  // the PS write, invalidate and SP write released with it, so its prefetch leaves two cycles after that register
  task automatic test_lookup_first();
    int q [6];
    bit hit;
    int seen;
    logic [LINE_W-1:0] lines [6];
    logic [SA_W-1:0] sa_hit;
    logic [SA_W-1:0] sa_near;

    // Lines of six PS sets that no other test uses
    for (int i = 0; i < 6; i++) begin
      logic [LINE_W-1:0] line;
      line = '0;
      while (ps_bank(line) != BANK || ps_set(line) != SET_W'(10 + 20 * i)) begin
        line = LINE_W'({$urandom, $urandom});
      end
      lines[i] = line;
    end

    sa_hit = sa_pool[1][2][0];
    sa_near = sa_pool[1][2][1];
    send_spw(0, sa_hit, 34'h2_5555_0001);
    step();
    steps(3);

    send_lookup(0, OP_EVENT, lines[0], 1'b0, q[0]);
    send_lookup(1, OP_EVENT, lines[1], 1'b0, q[1]);
    send_lookup(2, OP_EVENT, lines[2], 1'b0, q[2]);
    step();
    send_lookup(0, OP_EVENT, lines[3], 1'b0, q[3]);
    send_lookup(1, OP_EVENT, lines[4], 1'b0, q[4]);
    send_lookup(2, OP_EVENT, lines[5], 1'b0, q[5]);
    step();
    wait_results(0);
    steps(2);

    // Older PS work fills the PS queue
    for (int i = 0; i < 3; i++) begin
      send_ps(i, q[i], PSREL_WRITE, seq_way[q[i]], SA_W'(24'h000400 + i), 2'd1);
    end
    step();
    send_ps(0, q[3], PSREL_WRITE, seq_way[q[3]], 24'h000403, 2'd1);
    step();

    // Lookup in a lane of its own behind a PS write, an invalidate and an SP write of another SP set
    seen = pfr_seen;
    pfr_latencies.delete();
    send_ps(0, q[4], PSREL_WRITE, seq_way[q[4]], 24'h000404, 2'd2);
    send_spi(0, sa_pool[0][0][0]);
    send_spw(0, sa_pool[0][1][0], 34'h2_5555_0002);
    send_spl(1, sa_hit, hit);
    if (!hit) begin
      error("lookup first: reference has no entry for the lookup");
    end
    step();

    // The same four operations in one lane, while the ones above still wait
    send_ps(0, q[5], PSREL_WRITE, seq_way[q[5]], 24'h000405, 2'd3);
    send_spi(0, sa_pool[0][2][0]);
    send_spw(0, sa_pool[0][0][1], 34'h2_5555_0003);
    send_spl(0, sa_hit, hit);
    step();
    steps(8);
    if (pfr_seen != seen + 2 || pfr_latencies.size() != 2) begin
      error($sformatf("lookup first: %0d prefetches, expected 2", pfr_seen - seen));
    end else if (pfr_latencies[0] != 3 || pfr_latencies[1] != 3) begin
      error($sformatf("lookup first: prefetches after %0d and %0d cycles, expected 3 and 3",
                      pfr_latencies[0], pfr_latencies[1]));
    end

    // A lookup behind a write of its own SP set reads the written entry
    send_spw(0, sa_near, 34'h2_5555_0004);
    send_spl(1, sa_near, hit);
    if (!hit) begin
      error("lookup first: reference missed the entry written just before");
    end
    step();
    steps(6);

    // A lookup behind an invalidate of its own SP set misses
    send_spi(0, sa_near);
    send_spl(0, sa_near, hit);
    if (hit) begin
      error("lookup first: reference kept an invalidated entry");
    end
    step();
    steps(6);
    if (pfr_expected.size() != 0) begin
      error("lookup first: prefetches missing");
    end

    // Every write-back landed
    for (int i = 0; i < 6; i++) begin
      send_lookup(i % 3, OP_EVENT, lines[i], 1'b0, q[i]);
      if (i % 3 == 2) begin
        step();
      end
    end
    wait_results(0);
    for (int i = 0; i < 6; i++) begin
      if (!seq_hit[q[i]]) begin
        error($sformatf("lookup first: write-back of line %h was lost", lines[i]));
      end
      send_ps(i % 3, q[i], PSREL_FREE, seq_way[q[i]], '0, '0);
      if (i % 3 == 2) begin
        step();
      end
    end
    steps(4);
  endtask

  // SP set 33 for the pair tests: SAs 0-5 are the pool's (tags 5a, 5a, c3, c3, 0f, 0f), 6-9 the spares
  typedef enum int {PAIR_INVALIDATE, PAIR_WRITE, PAIR_LOOKUP} pair_kind_t;

  int pair_lines = 0;
  int pair_errors = 0;

  function automatic logic [SA_W-1:0] pair_sa(input int index);
    return (index < 6) ? sa_pool[0][index / 2][index % 2] : sa_spare[index - 6];
  endfunction

  function automatic int pair_index(input logic [SA_W-1:0] sa);
    for (int i = 0; i < 10; i++) begin
      if (pair_sa(i) == sa) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic pair_send(input pair_kind_t kind, input int index, input int lane);
    bit hit;
    case (kind)
      PAIR_INVALIDATE: send_spi(lane, pair_sa(index));
      PAIR_WRITE: begin
        send_spw(lane, pair_sa(index), LINE_W'(34'h1_7000_0000 + pair_lines));
        pair_lines++;
      end
      default: send_spl(lane, pair_sa(index), hit);
    endcase
  endtask

  // Empty the set, then write up to four SAs one at a time (-1 skips), so they take ways 0 to 3 in turn
  task automatic pair_setup(input int first, input int second, input int third, input int fourth);
    int tags [7] = '{0, 2, 4, 6, 7, 8, 9};
    int writes [4];
    int set;

    pair_errors = errors;
    for (int i = 0; i < 7; i++) begin
      send_spi(i % 3, pair_sa(tags[i]));
      if (i % 3 == 2 || i == 6) begin
        step();
      end
    end
    steps(4);
    set = int'(sp_set(pair_sa(0)));
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w]) begin
        error("bench: pair set not empty after the invalidates");
      end
    end

    writes = '{first, second, third, fourth};
    for (int i = 0; i < 4; i++) begin
      if (writes[i] >= 0) begin
        pair_send(PAIR_WRITE, writes[i], 0);
        step();
        steps(2);
      end
    end
    steps(2);
  endtask

  // SA of the way that the next write of the set replaces
  function automatic int pair_victim();
    int set;
    bit valid_row [WAYS];
    set = int'(sp_set(pair_sa(0)));
    for (int w = 0; w < WAYS; w++) begin
      valid_row[w] = m_sp_valid[set][w];
    end
    return pair_index(m_sp_sa[set][victim(valid_row, m_sp_plru[set])]);
  endfunction

  function automatic bit pair_stored(input int index);
    int set;
    set = int'(sp_set(pair_sa(0)));
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w] && m_sp_sa[set][w] == pair_sa(index)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // After the pair, one more write shows where the pair left the valid bits and the tree, then every SA is looked up
  task automatic pair_check(input string label);
    int seen;
    int expected;
    bit hit;

    steps(6);
    pair_send(PAIR_WRITE, 9, 0);
    step();
    steps(4);

    seen = pfr_seen;
    expected = 0;
    for (int i = 0; i < 10; i++) begin
      send_spl(i % 3, pair_sa(i), hit);
      expected += int'(hit);
      if (i % 3 == 2 || i == 9) begin
        step();
      end
    end
    steps(16);
    if (pfr_seen != seen + expected || pfr_expected.size() != 0) begin
      error($sformatf("SP pair %s: %0d prefetches, expected %0d", label, pfr_seen - seen, expected));
      pfr_expected.delete();
      pfr_sent.delete();
    end
    if (errors != pair_errors) begin
      $display("SP pair case failed: %s", label);
    end
  endtask

  // Directed: two SP operations of one SP set reach the two heads of the SP queue in the same cycle. The reference
  // applies them in queue order, so the second must see the first's valid bits, partial tags and tree.
  task automatic test_sp_pairs();
    int index;

    // Write, then an invalidate of its partial tag, with free ways
    pair_setup(2, -1, -1, -1);
    pair_send(PAIR_WRITE, 0, 0);
    pair_send(PAIR_INVALIDATE, 1, 1);
    step();
    if (pair_stored(0)) begin
      error("bench: reference kept a write invalidated behind it");
    end
    pair_check("write, invalidate of its tag, free ways");

    // Write, then an invalidate of another stored tag
    pair_setup(2, 4, -1, -1);
    pair_send(PAIR_WRITE, 0, 0);
    pair_send(PAIR_INVALIDATE, 3, 1);
    step();
    pair_check("write, invalidate of another tag, free ways");

    // Invalidate, then a write in the same lane that takes the cleared way
    pair_setup(1, 2, -1, -1);
    pair_send(PAIR_INVALIDATE, 1, 0);
    pair_send(PAIR_WRITE, 0, 0);
    step();
    pair_check("invalidate, write into the cleared way");

    // Invalidate, then a write of the same tag two lanes later
    pair_setup(0, -1, -1, -1);
    pair_send(PAIR_INVALIDATE, 1, 0);
    pair_send(PAIR_WRITE, 1, 2);
    step();
    if (!pair_stored(1)) begin
      error("bench: reference lost a write behind an invalidate");
    end
    pair_check("invalidate, write of its tag, free ways");

    // Full set: the write replaces, then its own tag is invalidated
    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_WRITE, 7, 0);
    pair_send(PAIR_INVALIDATE, 7, 1);
    step();
    pair_check("full set, write, invalidate of its tag");

    // Full set: the invalidate names the tag of the way that the write replaces, so the new entry stays
    pair_setup(0, 2, 4, 6);
    index = pair_victim();
    pair_send(PAIR_WRITE, 7, 0);
    pair_send(PAIR_INVALIDATE, index, 1);
    step();
    if (!pair_stored(7)) begin
      error("bench: reference lost a write whose victim tag was invalidated");
    end
    pair_check("full set, write, invalidate of the replaced tag");

    // Full set: invalidate, then a write that takes the cleared way instead of replacing
    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_INVALIDATE, 2, 0);
    pair_send(PAIR_WRITE, 7, 0);
    step();
    pair_check("full set, invalidate, write into the cleared way");

    // Full set: invalidate, then a write of the same tag
    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_INVALIDATE, 1, 0);
    pair_send(PAIR_WRITE, 1, 1);
    step();
    pair_check("full set, invalidate, write of its tag");

    // Two writes: free ways, full set, and one partial tag
    pair_setup(2, -1, -1, -1);
    pair_send(PAIR_WRITE, 7, 0);
    pair_send(PAIR_WRITE, 8, 1);
    step();
    pair_check("write, write, free ways");

    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_WRITE, 7, 0);
    pair_send(PAIR_WRITE, 8, 1);
    step();
    pair_check("full set, write, write");

    pair_setup(2, -1, -1, -1);
    pair_send(PAIR_WRITE, 0, 0);
    pair_send(PAIR_WRITE, 1, 2);
    step();
    if (pair_stored(0)) begin
      error("bench: reference kept a write replaced by its partial tag");
    end
    pair_check("write, write of one tag, free ways");

    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_WRITE, 1, 0);
    pair_send(PAIR_WRITE, 5, 1);
    step();
    pair_check("full set, write, write of one tag");

    // Invalidate and lookup of one tag in one lane: the lookup misses
    pair_setup(0, 2, -1, -1);
    pair_send(PAIR_INVALIDATE, 1, 0);
    pair_send(PAIR_LOOKUP, 0, 0);
    step();
    pair_check("invalidate, lookup of its tag");

    pair_setup(0, 2, -1, -1);
    pair_send(PAIR_INVALIDATE, 2, 0);
    pair_send(PAIR_LOOKUP, 0, 1);
    step();
    pair_check("invalidate, lookup of another tag");

    // Lookup, then an invalidate of its tag: the lookup is older and hits
    pair_setup(0, 2, -1, -1);
    pair_send(PAIR_LOOKUP, 0, 0);
    pair_send(PAIR_INVALIDATE, 1, 1);
    step();
    pair_check("lookup, invalidate of its tag");

    // Write, invalidate and lookup of one tag: the invalidate then pairs with the lookup
    pair_setup(2, 4, -1, -1);
    pair_send(PAIR_WRITE, 0, 0);
    pair_send(PAIR_INVALIDATE, 1, 1);
    pair_send(PAIR_LOOKUP, 0, 2);
    step();
    pair_check("write, invalidate, lookup of one tag");

    // A hit in the compare stage holds the write a cycle, with the second operation waiting behind it
    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_LOOKUP, 0, 0);
    pair_send(PAIR_WRITE, 7, 1);
    pair_send(PAIR_INVALIDATE, 7, 2);
    step();
    pair_check("held write, invalidate of its tag");

    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_LOOKUP, 0, 0);
    index = pair_victim();
    pair_send(PAIR_WRITE, 7, 1);
    pair_send(PAIR_INVALIDATE, index, 2);
    step();
    pair_check("held write, invalidate of the replaced tag");

    pair_setup(0, 2, 4, 6);
    pair_send(PAIR_LOOKUP, 0, 0);
    pair_send(PAIR_WRITE, 7, 1);
    pair_send(PAIR_WRITE, 8, 2);
    step();
    pair_check("held write, write");
  endtask

  // ---------------------------------------------------------------------------
  // Every set and way

  // A line of this bank in the given PS set, and an SA of this bank in the given SP set
  function automatic logic [LINE_W-1:0] fresh_line(input int set);
    logic [LINE_W-1:0] line;
    line = LINE_W'({$urandom, $urandom});
    line[15:9] = line[15:9] ^ ps_set(line) ^ SET_W'(set);
    line[2:0] = BANK ^ line[8:6];
    return line;
  endfunction

  function automatic logic [SA_W-1:0] fresh_sa(input int set);
    logic [SA_W-1:0] sa;
    sa = SA_W'($urandom);
    sa[9:3] = sa[9:3] ^ sp_set(sa) ^ SET_W'(set);
    sa[2:0] = BANK ^ sa[10:8] ^ sa[18:16];
    return sa;
  endfunction

  function automatic bit sp_tag_stored(input int set, input logic [PTAG_W-1:0] tag);
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w] && m_sp_tag[set][w] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An SA whose partial tag no valid way of the set holds
  function automatic logic [SA_W-1:0] absent_sa(input int set);
    logic [SA_W-1:0] sa;
    sa = fresh_sa(set);
    while (sp_tag_stored(set, sp_ptag(sa))) begin
      sa = fresh_sa(set);
    end
    return sa;
  endfunction

  // Another SA with the partial tag of the given one
  function automatic logic [SA_W-1:0] same_tag_sa(input logic [SA_W-1:0] other);
    logic [SA_W-1:0] sa;
    sa = fresh_sa(int'(sp_set(other)));
    while (sp_ptag(sa) != sp_ptag(other) || sa == other) begin
      sa = fresh_sa(int'(sp_set(other)));
    end
    return sa;
  endfunction

  // PS steps: a lookup of a new line or of the line in a given way, and what its release does
  typedef enum int {PS_MISS_WRITE, PS_MISS_FREE, PS_HIT_FREE, PS_HIT_WRITE, PS_HIT_CLEAR, PS_GIVEN_FREE} ps_step_t;

  ps_step_t plan_step [SETS];
  int plan_way [SETS];
  logic [LINE_W-1:0] plan_line [SETS];

  function automatic bit ps_step_writes(input ps_step_t kind);
    return kind == PS_MISS_WRITE || kind == PS_HIT_WRITE;
  endfunction

  function automatic logic [LINE_W-1:0] planned_line(input int set);
    case (plan_step[set])
      PS_HIT_FREE, PS_HIT_WRITE, PS_HIT_CLEAR: begin
        if (!m_ps_valid[set][plan_way[set]]) begin
          error($sformatf("bench: PS set %0d way %0d is empty", set, plan_way[set]));
        end
        return m_ps_line[set][plan_way[set]];
      end
      PS_GIVEN_FREE: return plan_line[set];
      default: return fresh_line(set);
    endcase
  endfunction

  task automatic release_planned(input int lane, input int q, input ps_step_t kind);
    case (kind)
      PS_MISS_WRITE, PS_HIT_WRITE: send_ps(lane, q, PSREL_WRITE, seq_way[q], SA_W'($urandom), CONF_W'($urandom));
      PS_HIT_CLEAR: send_ps(lane, q, PSREL_CLEAR, seq_way[q], '0, '0);
      default: send_ps(lane, q, PSREL_FREE, seq_way[q], '0, '0);
    endcase
  endtask

  // One planned lookup in every PS set, then its release. Paired, sets s and s^1 are released in one cycle with
  // a free or clear ahead of a write, so the write leaves the PS queue through its second port.
  int ps_rounds_done = 0;

  // Writes go behind clears and clears behind frees, so the later one leaves on the second port
  function automatic int ps_step_rank(input ps_step_t kind);
    return ps_step_writes(kind) ? 2 : (kind == PS_HIT_CLEAR) ? 1 : 0;
  endfunction

  localparam int PAIR_GROUP = 16;

  // A write for another bank on release lane 2, whose line is in the given set. The bank drops it, but its fields
  // pass the queue's head registers while this bank's lookup of the set is in the compare stage.
  task automatic write_elsewhere(input int set);
    rel_ps_valid[2] = 1'b1;
    rel_ps_bank[2] = other_bank();
    rel_ps_op[2] = PSREL_WRITE;
    rel_ps_way[2] = WAY_W'($urandom);
    rel_ps_line[2] = fresh_line(set);
    rel_ps_sa[2] = SA_W'($urandom);
    rel_ps_conf[2] = CONF_W'($urandom);
  endtask

  task automatic ps_round(input bit paired);
    int q_of [SETS];
    bit released [SETS];
    int next_set;
    int left;
    next_set = 0;
    left = SETS;
    ps_rounds_done++;
    for (int s = 0; s < SETS; s++) begin
      q_of[s] = -1;
      released[s] = 1'b0;
    end

    // Paired: no lookup may arrive while a pair reaches the heads, since writes give way to an arriving lookup
    if (paired) begin
      for (int group = 0; group < SETS; group += PAIR_GROUP) begin
        for (int s = group; s < group + PAIR_GROUP; s++) begin
          while (dsp_credits == 0 || free_seq() < 0) begin
            step();
          end
          send_lookup(0, (plan_step[s] == PS_HIT_CLEAR) ? OP_REMOVE : OP_EVENT, planned_line(s), 1'b0, q_of[s]);
          write_elsewhere(s);
          step();
        end
        wait_results(0);
        steps(2);
        for (int s = group; s < group + PAIR_GROUP; s += 2) begin
          int first;
          if (ps_step_rank(plan_step[s]) != ps_step_rank(plan_step[s+1])) begin
            first = (ps_step_rank(plan_step[s]) < ps_step_rank(plan_step[s+1])) ? s : s + 1;
          end else begin
            first = ((ps_rounds_done + s / 2) % 2 == 0) ? s : s + 1;
          end
          while (rel_credits < 2) begin
            step();
          end
          release_planned(0, q_of[first], plan_step[first]);
          release_planned(1, q_of[first ^ 1], plan_step[first ^ 1]);
          step();
          steps(2);
        end
      end
      return;
    end

    while (left > 0) begin
      // Releases
      begin
        int lane;
        lane = 0;
        for (int s = 0; s < SETS && lane < LANES; s++) begin
          if (!released[s] && q_of[s] >= 0 && seq_state[q_of[s]] == SEQ_RESULT && rel_credits > 0) begin
            release_planned(lane, q_of[s], plan_step[s]);
            released[s] = 1'b1;
            left--;
            lane++;
          end
        end
      end

      // Lookups
      for (int lane = 0; lane < LANES && next_set < SETS; lane++) begin
        if (dsp_credits > 0 && free_seq() >= 0) begin
          send_lookup(lane, (plan_step[next_set] == PS_HIT_CLEAR) ? OP_REMOVE : OP_EVENT, planned_line(next_set),
                      1'b0, q_of[next_set]);
          if (lane == 0 && !rel_ps_valid[2]) begin
            write_elsewhere(next_set);
          end
          next_set++;
        end
      end
      step();
    end
  endtask

  // Each way in turn is cleared and written again from the release queue, between touches from the compare
  // stage, so that every tree bit of every set is set once by each path and then read by a miss in the full set.
  // The first touch sets the bit of the other half, which the write of the way must leave alone.
  localparam int PS_STEPS = 12;
  localparam ps_step_t PS_SEQUENCE [PS_STEPS] = '{PS_HIT_FREE, PS_HIT_CLEAR, PS_MISS_FREE, PS_HIT_FREE,
                                                  PS_MISS_WRITE, PS_MISS_FREE, PS_HIT_FREE, PS_MISS_FREE,
                                                  PS_HIT_FREE, PS_MISS_FREE, PS_MISS_WRITE, PS_HIT_WRITE};
  localparam int PS_WAY_OFFSET [PS_STEPS] = '{2, 0, 0, 1, 0, 0, 2, 0, 0, 0, 0, 1};

  task automatic test_ps_sets(input bit paired);
    int rounds;
    for (int r = 0; r < WAYS; r++) begin
      for (int s = 0; s < SETS; s++) begin
        plan_step[s] = PS_MISS_WRITE;
      end
      ps_round(paired);
    end

    // Odd sets run one step behind when paired, so each write meets a free of the other set
    rounds = paired ? PS_STEPS + 1 : PS_STEPS;
    for (int x = 0; x < WAYS; x++) begin
      for (int r = 0; r < rounds; r++) begin
        for (int s = 0; s < SETS; s++) begin
          int position;
          position = r - ((paired && s % 2 == 1) ? 1 : 0);
          if (position >= 0 && position < PS_STEPS) begin
            plan_step[s] = PS_SEQUENCE[position];
            plan_way[s] = ((x + s) % WAYS) ^ PS_WAY_OFFSET[position];
          end else begin
            plan_step[s] = PS_MISS_FREE;
          end
        end
        ps_round(paired);
      end
    end
    wait_results(0);
    steps(4);
  endtask

  // SP steps, each one operation in a set but for the pair of a hitting lookup and an invalidate in one cycle
  typedef enum int {SP_WRITE_NEW, SP_WRITE_SAME, SP_CLEAR_WAY, SP_CLEAR_ABSENT, SP_CLEAR_VICTIM, SP_LOOK_WAY,
                    SP_LOOK_PAIR, SP_LOOK_GIVEN} sp_step_t;

  sp_step_t sp_plan_step [SETS];
  int sp_plan_way [SETS];
  logic [SA_W-1:0] sp_plan_sa [SETS];

  // The lookup's tree touch must move bit 0, so a later replacement shows whether it landed
  function automatic int flipping_way(input int set);
    for (int w = 0; w < WAYS; w++) begin
      if (m_sp_valid[set][w] && ((w < 2) != m_sp_plru[set][0])) begin
        return w;
      end
    end
    return 0;
  endfunction

  task automatic sp_round();
    int s;
    bit hit;
    s = 0;

    // Start from empty queues, so that a pair's lookup and invalidate reach the heads together
    while (rel_credits != REL_CREDITS) begin
      step();
    end
    while (s < SETS) begin
      int lane;
      lane = 0;
      while (s < SETS && lane < LANES && rel_credits >= 2 && bank_ops < 3) begin
        logic [SA_W-1:0] sa;
        if (sp_plan_step[s] == SP_LOOK_PAIR && lane != 0) begin
          break;
        end
        sa = m_sp_sa[s][sp_plan_way[s]];
        case (sp_plan_step[s])
          SP_WRITE_NEW: begin
            sp_plan_sa[s] = absent_sa(s);
            send_spw(lane, sp_plan_sa[s], LINE_W'({$urandom, $urandom}));
          end
          SP_WRITE_SAME: send_spw(lane, same_tag_sa(sa), LINE_W'({$urandom, $urandom}));
          SP_CLEAR_WAY: send_spi(lane, sa);
          SP_CLEAR_ABSENT: send_spi(lane, absent_sa(s));
          SP_CLEAR_VICTIM: begin
            bit valid_row [WAYS];
            for (int w = 0; w < WAYS; w++) begin
              valid_row[w] = m_sp_valid[s][w];
            end
            sp_plan_sa[s] = m_sp_sa[s][victim(valid_row, m_sp_plru[s])];
            send_spi(lane, sp_plan_sa[s]);
          end
          SP_LOOK_WAY: send_spl(lane, sa, hit);
          SP_LOOK_GIVEN: send_spl(lane, sp_plan_sa[s], hit);
          default: begin
            send_spl(lane, m_sp_sa[s][flipping_way(s)], hit);
            lane++;
            send_spi(lane, absent_sa(s));
          end
        endcase
        lane++;
        s++;
        // A pair must have the cycle to itself so that the invalidate pops beside the lookup
        if (sp_plan_step[s-1] == SP_LOOK_PAIR) begin
          break;
        end
      end
      step();
    end
  endtask

  // The pair's lookup moves tree bit 0, which the write after it reads in the full set. An invalidate that matches
  // nothing leaves the partial tags alone, so the invalidate of the victim's SA after it still clears that way.
  localparam int SP_STEPS = 20;
  localparam sp_step_t SP_SEQUENCE [SP_STEPS] = '{SP_LOOK_WAY, SP_CLEAR_WAY, SP_LOOK_WAY, SP_WRITE_NEW,
                                                  SP_WRITE_NEW, SP_LOOK_WAY, SP_WRITE_NEW, SP_LOOK_WAY,
                                                  SP_WRITE_NEW, SP_LOOK_PAIR, SP_WRITE_NEW, SP_CLEAR_ABSENT,
                                                  SP_CLEAR_VICTIM, SP_LOOK_GIVEN, SP_WRITE_NEW, SP_WRITE_SAME,
                                                  SP_LOOK_WAY, SP_LOOK_WAY, SP_LOOK_WAY, SP_LOOK_WAY};
  localparam int SP_WAY_OFFSET [SP_STEPS] = '{2, 0, 1, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0, 1, 2, 3};

  // The same idea for the SP map, where writes and invalidates act on the filter row and hits on the compare stage,
  // and the prefetches of the final lookups show which entries stayed
  task automatic test_sp_sets();
    for (int r = 0; r < WAYS; r++) begin
      for (int s = 0; s < SETS; s++) begin
        sp_plan_step[s] = SP_WRITE_NEW;
        sp_plan_way[s] = 0;
      end
      sp_round();
    end
    for (int x = 0; x < WAYS; x++) begin
      for (int r = 0; r < SP_STEPS; r++) begin
        for (int s = 0; s < SETS; s++) begin
          sp_plan_step[s] = SP_SEQUENCE[r];
          sp_plan_way[s] = (r >= SP_STEPS - 4) ? SP_WAY_OFFSET[r] : ((x + s) % WAYS) ^ SP_WAY_OFFSET[r];
        end
        sp_round();
      end
    end
    steps(20);
    if (pfr_expected.size() != 0) begin
      error($sformatf("SP sets: %0d prefetches missing", pfr_expected.size()));
    end
  endtask

  // A reset empties both maps: every line and SA stored before it misses after it
  task automatic test_reset_clears();
    logic [LINE_W-1:0] lines [SETS][WAYS];
    logic [SA_W-1:0] sas [SETS][WAYS];
    logic [SA_W-1:0] refilled [SETS][WAYS+1];
    bit hit;

    wait_results(0);
    steps(10);
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        lines[s][w] = m_ps_valid[s][w] ? m_ps_line[s][w] : fresh_line(s);
        sas[s][w] = m_sp_valid[s][w] ? m_sp_sa[s][w] : fresh_sa(s);
      end
    end

    rst_n = 1'b0;
    steps(16);
    rst_n = 1'b1;
    for (int s = 0; s < SETS; s++) begin
      m_ps_plru[s] = '0;
      m_sp_plru[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        m_ps_valid[s][w] = 1'b0;
        m_sp_valid[s][w] = 1'b0;
      end
    end
    dsp_credits = DSP_CREDITS;
    rel_credits = REL_CREDITS;
    steps(4);
    if (res_valid || pfr_valid || crd_dsp || crd_rel != '0) begin
      error("outputs active after the second reset");
    end
    for (int slot = 0; slot < 2; slot++) begin
      logic [2:0] page;
      page = 3'($urandom);
      for (int beat = 0; beat < BANK_RECORDS; beat++) begin
        send_fill(1'(slot), beat, page);
        step();
      end
    end

    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        plan_step[s] = PS_GIVEN_FREE;
        plan_line[s] = lines[s][w];
        sp_plan_step[s] = SP_LOOK_GIVEN;
        sp_plan_sa[s] = sas[s][w];
      end
      ps_round(1'b0);
      sp_round();
    end

    // Sets fill from way 0 again, and a fifth write replaces by a tree that the reset cleared. A way left valid
    // by the reset takes a write in the reference's place, and the lookups of all five SAs then differ.
    for (int r = 0; r < WAYS + 1; r++) begin
      for (int s = 0; s < SETS; s++) begin
        plan_step[s] = PS_MISS_WRITE;
        sp_plan_step[s] = SP_WRITE_NEW;
        sp_plan_way[s] = 0;
      end
      ps_round(1'b0);
      sp_round();
      for (int s = 0; s < SETS; s++) begin
        refilled[s][r] = sp_plan_sa[s];
      end
    end
    for (int r = 0; r < WAYS + 1; r++) begin
      for (int s = 0; s < SETS; s++) begin
        sp_plan_step[s] = SP_LOOK_GIVEN;
        sp_plan_sa[s] = refilled[s][r];
      end
      sp_round();
    end
    wait_results(0);
    steps(10);
  endtask

  // Dispatch buffer positions: k lookups wait for busy sets, and of the free lookups that arrive together the first
  // issues at once and each later one a cycle after the one before, from positions k and up
  // Sets of the free lookups: all with set bit 1 high, then all with it low and most other bits too
  localparam int POSITION_SETS [2][3] = '{'{127, 122, 118}, '{0, 5, 9}};

  task automatic test_dispatch_positions();
    // A lookup alone in each lane
    for (int variant = 0; variant < 2; variant++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int q;
        send_lookup(lane, OP_EVENT, fresh_line(POSITION_SETS[variant][lane]), 1'b0, q);
        step();
        wait_results(0);
        if (seq_done[q] - seq_sent[q] != 3) begin
          error($sformatf("lookup alone in lane %0d took %0d cycles, expected 3", lane, seq_done[q] - seq_sent[q]));
        end
        send_ps(0, q, PSREL_FREE, seq_way[q], '0, '0);
        step();
        steps(3);
      end
    end

    for (int k = 0; k < 2 * DSP_CREDITS; k++) begin
      int held [DSP_CREDITS];
      int waiting [DSP_CREDITS];
      int q [3];
      int arrivals;
      bit hit;
      logic [LINE_W-1:0] busy_lines [DSP_CREDITS];
      int waiters;
      waiters = k % DSP_CREDITS;

      for (int i = 0; i < waiters; i++) begin
        busy_lines[i] = fresh_line(int'(7'h7f ^ (7'd1 << (i % 7))));
        send_lookup(i % 3, OP_EVENT, busy_lines[i], 1'b0, held[i]);
        if (i % 3 == 2) begin
          step();
        end
      end
      step();
      wait_results(0);
      for (int i = 0; i < waiters; i++) begin
        send_lookup(i % 3, OP_EVENT, busy_lines[i], 1'b0, waiting[i]);
        if (i % 3 == 2) begin
          step();
        end
      end
      step();
      steps(4);

      // With every credit taken by waiting lookups, an SP lookup takes the port from the one that arrives
      arrivals = (waiters + 2 <= DSP_CREDITS) ? ((waiters + 3 <= DSP_CREDITS) ? 3 : 2) : 1;
      for (int a = 0; a < arrivals; a++) begin
        send_lookup(a, OP_EVENT, fresh_line(POSITION_SETS[k / DSP_CREDITS][a]), 1'b0, q[a]);
      end
      if (arrivals == 1) begin
        send_spl(0, fresh_sa(5), hit);
      end
      step();
      steps(8);
      for (int a = 0; a < arrivals; a++) begin
        int expected;
        expected = (arrivals == 1) ? 4 : 3 + a;
        if (seq_state[q[a]] != SEQ_RESULT || seq_done[q[a]] - seq_sent[q[a]] != expected) begin
          error($sformatf("dispatch position %0d: lookup %0d of %0d took %0d cycles, expected %0d", waiters, a, arrivals,
                          seq_done[q[a]] - seq_sent[q[a]], expected));
        end
      end
      for (int i = 0; i < waiters; i++) begin
        if (seq_state[waiting[i]] != SEQ_LOOKUP) begin
          error($sformatf("dispatch position %0d: lookup of a busy set issued", waiters));
        end
      end

      // Free the held sets, then the waiting lookups read them
      for (int a = 0; a < arrivals; a++) begin
        send_ps(a, q[a], PSREL_FREE, seq_way[q[a]], '0, '0);
      end
      step();
      for (int i = 0; i < waiters; i++) begin
        send_ps(i % 3, held[i], PSREL_FREE, seq_way[held[i]], '0, '0);
        if (i % 3 == 2) begin
          step();
        end
      end
      step();
      wait_results(0);
      for (int i = 0; i < waiters; i++) begin
        send_ps(i % 3, waiting[i], PSREL_FREE, seq_way[waiting[i]], '0, '0);
        if (i % 3 == 2) begin
          step();
        end
      end
      step();
      steps(4);
    end
  endtask

  int credit_log [$];

  task automatic logged_steps(input int count);
    credit_log.delete();
    for (int i = 0; i < count; i++) begin
      step();
      credit_log.push_back(int'(crd_rel));
    end
  endtask

  function automatic int credits_by(input int sample);
    int sum;
    sum = 0;
    for (int i = 0; i <= sample && i < credit_log.size(); i++) begin
      sum += credit_log[i];
    end
    return sum;
  endfunction

  // SP operations of one cycle enter the SP queue in lane order, and within a lane as invalidate, write, lookup.
  // Each kind in each lane is sent behind every count of operations that can come before it, with lines of all
  // ones and all zeros, and a lookup afterwards shows whether the entry kept its fields.
  task automatic test_sp_arrival_slots();
    int case_number;
    case_number = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 1; kind <= 3; kind++) begin
        for (int ahead = 0; ahead <= 3; ahead++) begin
          for (int pattern = 0; pattern < 2; pattern++) begin
            int slots [$];
            int target_set;
            logic [SA_W-1:0] target;
            logic [LINE_W-1:0] line;
            bit hit;

            for (int l = 0; l <= lane; l++) begin
              for (int k = 1; k <= 3; k++) begin
                if (l < lane || k < kind) begin
                  slots.push_back(l * 4 + k);
                end
              end
            end
            if (slots.size() < ahead) begin
              continue;
            end
            case_number++;
            target_set = 96 + case_number % 16;
            target = fresh_sa(target_set);
            line = pattern ? {LINE_W{1'b1}} : '0;

            // An invalidate or a lookup needs a stored entry
            if (kind != 2) begin
              send_spw(0, target, LINE_W'({$urandom, $urandom}) ^ line);
              steps(6);
            end

            for (int i = slots.size() - ahead; i < slots.size(); i++) begin
              int filler_set;
              filler_set = 80 + i;
              case (slots[i] % 4)
                1: send_spi(slots[i] / 4, absent_sa(filler_set));
                2: send_spw(slots[i] / 4, fresh_sa(filler_set), ~line);
                default: send_spl(slots[i] / 4, fresh_sa(filler_set), hit);
              endcase
            end
            case (kind)
              1: send_spi(lane, target);
              2: send_spw(lane, target, line);
              default: send_spl(lane, target, hit);
            endcase
            step();
            steps(8);
            send_spl(0, target, hit);
            step();
            steps(8);
          end
        end
      end
    end
    if (pfr_expected.size() != 0) begin
      error($sformatf("SP arrival slots: %0d prefetches missing", pfr_expected.size()));
    end
  endtask

  // Port timing of SP writes and of the write watermark
  task automatic test_write_timing();
    logic [SA_W-1:0] sa_a;
    logic [SA_W-1:0] sa_b;
    bit hit;
    int held [8];
    int q;

    // A lookup reads the SRAM in the cycle after its port register and its prefetch register loads a cycle later.
    // A write of another SP set behind it takes the port in that cycle, so its credit comes back with the prefetch.
    sa_a = fresh_sa(44);
    send_spw(0, sa_a, LINE_W'({$urandom, $urandom}));
    steps(8);
    sa_b = fresh_sa(45);
    send_spw(0, sa_b, LINE_W'({$urandom, $urandom}));
    send_spl(0, sa_a, hit);
    logged_steps(8);
    if (credits_by(2) != 2) begin
      error($sformatf("SP write of another set behind a lookup: %0d credits back with the prefetch, expected 2",
                      credits_by(2)));
    end

    // A write of the lookup's own SP set waits a cycle
    send_spl(0, sa_a, hit);
    send_spw(1, sa_a, LINE_W'({$urandom, $urandom}));
    logged_steps(8);
    if (credits_by(2) != 1 || credits_by(3) != 2) begin
      error($sformatf("SP write of the lookup's set: credits %0d with the prefetch and %0d a cycle later, expected 1 and 2",
                      credits_by(2), credits_by(3)));
    end

    // Writes give way to an arriving lookup while fewer than 12 entries are queued ...
    for (int i = 0; i < 8; i++) begin
      send_lookup(i % 3, OP_EVENT, fresh_line(16 + i), 1'b0, held[i]);
      if (i % 3 == 2) begin
        step();
      end
    end
    step();
    wait_results(0);
    for (int i = 0; i < 2; i++) begin
      send_ps(i, held[i], PSREL_WRITE, seq_way[held[i]], SA_W'($urandom), CONF_W'($urandom));
      send_spw(i, fresh_sa(60 + i), LINE_W'({$urandom, $urandom}));
    end
    step();
    send_lookup(0, OP_EVENT, fresh_line(40), 1'b0, q);
    step();
    wait_results(0);
    if (seq_done[q] - seq_sent[q] != 3) begin
      error($sformatf("lookup beside four writes took %0d cycles, expected 3", seq_done[q] - seq_sent[q]));
    end
    send_ps(0, q, PSREL_FREE, seq_way[q], '0, '0);
    steps(12);

    // ... and not once 12 or more are queued
    for (int i = 2; i < 8; i++) begin
      send_ps(i % 2, held[i], PSREL_WRITE, seq_way[held[i]], SA_W'($urandom), CONF_W'($urandom));
      send_spw(i % 2, fresh_sa(60 + i), LINE_W'({$urandom, $urandom}));
      if (i % 2 == 1) begin
        step();
      end
    end
    for (int i = 0; i < 4; i++) begin
      send_spw(i % 3, fresh_sa(70 + i), LINE_W'({$urandom, $urandom}));
      if (i % 3 == 2) begin
        step();
      end
    end
    send_lookup(0, OP_EVENT, fresh_line(41), 1'b0, q);
    step();
    wait_results(0);
    if (seq_done[q] - seq_sent[q] <= 3) begin
      error($sformatf("lookup beside a full release queue took %0d cycles, so the writes gave way",
                      seq_done[q] - seq_sent[q]));
    end
    $display("write timing: lookup beside a full release queue took %0d cycles", seq_done[q] - seq_sent[q]);
    send_ps(0, q, PSREL_FREE, seq_way[q], '0, '0);
    steps(24);
  endtask

  function automatic bit install_pending(input bit slot);
    for (int q = 0; q < SEQS; q++) begin
      if (seq_state[q] == SEQ_LOOKUP && seq_op[q] == OP_INSTALL && seq_slot[q] == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Random traffic with contention on few sets, in phases of light, medium and full release load
  task automatic test_random(input int length);
    int results [$];
    int load;
    int refill_slot;
    int refill_beat;
    logic [2:0] refill_page;
    refill_slot = -1;
    refill_beat = 0;
    refill_page = '0;
    for (int t = 0; t < length; t++) begin
      bit hit;
      load = (t / 400 % 3 == 0) ? 15 : (t / 400 % 3 == 1) ? 45 : 100;

      // Refill a slot with another page once no install of it is waiting for its record
      if (refill_slot < 0 && $urandom_range(0, 199) == 0) begin
        int slot;
        slot = $urandom_range(0, 1);
        if (!install_pending(1'(slot))) begin
          refill_slot = slot;
          refill_beat = 0;
          refill_page = 3'($urandom);
        end
      end
      if (refill_slot >= 0) begin
        send_fill(1'(refill_slot), refill_beat, refill_page);
        refill_beat++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        int roll;
        int q;
        roll = $urandom_range(0, 99);
        if (roll < 30 && dsp_credits > 0 && free_seq() >= 0) begin
          int op_roll;
          logic [1:0] op;
          bit slot;
          op_roll = $urandom_range(0, 9);
          op = (op_roll < 6) ? OP_EVENT : (op_roll < 8) ? OP_INSTALL : OP_REMOVE;
          slot = 1'($urandom);
          if (refill_slot >= 0 && op == OP_INSTALL) begin
            slot = !1'(refill_slot);
          end
          send_lookup(lane, op, pool_line(), slot, q);
        end else if (roll < 45) begin
          send_lookup_elsewhere(lane);
        end
      end

      results.delete();
      for (int q = 0; q < SEQS; q++) begin
        if (seq_state[q] == SEQ_RESULT) begin
          results.push_back(q);
        end
      end
      results.shuffle();

      for (int lane = 0; lane < LANES; lane++) begin
        if (results.size() > 0 && bank_ops < 4 && rel_credits > 0 && $urandom_range(0, 99) < 45 * load / 100 + 10) begin
          int q;
          int roll;
          q = results.pop_front();
          roll = $urandom_range(0, 99);
          if (seq_hit[q] && roll < 20) begin
            send_ps(lane, q, PSREL_CLEAR, seq_way[q], '0, '0);
          end else if (roll < 55) begin
            send_ps(lane, q, PSREL_WRITE, seq_way[q], SA_W'($urandom), CONF_W'($urandom));
          end else begin
            send_ps(lane, q, PSREL_FREE, seq_way[q], '0, '0);
          end
        end
        if (bank_ops < 4 && rel_credits > 0 && $urandom_range(0, 99) < 10 * load / 100) begin
          send_spi(lane, sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)]);
        end
        if (bank_ops < 4 && rel_credits > 0 && $urandom_range(0, 99) < 15 * load / 100) begin
          send_spw(lane, sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)],
                   LINE_W'({$urandom, $urandom}));
        end
        if (bank_ops < 4 && rel_credits > 0 && $urandom_range(0, 99) < 20 * load / 100) begin
          send_spl(lane, sa_pool[$urandom_range(0, 1)][$urandom_range(0, 2)][$urandom_range(0, 1)], hit);
        end
        send_release_elsewhere(lane);
      end
      step();
      if (refill_beat == BANK_RECORDS) begin
        refill_slot = -1;
        refill_beat = 0;
      end
    end
  endtask

  // Release what is left, then every credit must be back
  task automatic drain();
    int guard;
    guard = 0;
    while (guard < 500) begin
      int busy_count;
      busy_count = 0;
      for (int q = 0; q < SEQS; q++) begin
        if (seq_state[q] != SEQ_FREE) begin
          busy_count++;
        end
      end
      if (busy_count == 0) begin
        break;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int q = 0; q < SEQS; q++) begin
          if (seq_state[q] == SEQ_RESULT && bank_ops < 4 && rel_credits > 0 && !rel_ps_valid[lane]) begin
            send_ps(lane, q, PSREL_FREE, seq_way[q], '0, '0);
          end
        end
      end
      step();
      guard++;
    end
    steps(10);
    if (dsp_credits != DSP_CREDITS || rel_credits != REL_CREDITS) begin
      error($sformatf("credits not returned: dispatch %0d of %0d, release %0d of %0d",
                      dsp_credits, DSP_CREDITS, rel_credits, REL_CREDITS));
    end
    for (int q = 0; q < SEQS; q++) begin
      if (seq_state[q] != SEQ_FREE) begin
        error($sformatf("seq %0d still open", q));
      end
    end
    if (pfr_expected.size() != 0) begin
      error($sformatf("%0d prefetches never arrived", pfr_expected.size()));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int q = 0; q < SEQS; q++) begin
      seq_state[q] = SEQ_FREE;
    end
    for (int s = 0; s < SETS; s++) begin
      m_ps_plru[s] = '0;
      m_sp_plru[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        m_ps_valid[s][w] = 1'b0;
        m_sp_valid[s][w] = 1'b0;
      end
    end
    build_pools();

    // Reset
    clear_inputs();
    rst_n = 1'b0;
    steps(16);
    rst_n = 1'b1;
    steps(4);
    if (res_valid || pfr_valid || crd_dsp || crd_rel != '0) begin
      error("outputs active after reset");
    end

    // Page fill into both slots
    for (int slot = 0; slot < 2; slot++) begin
      logic [2:0] page;
      page = 3'($urandom);
      for (int beat = 0; beat < BANK_RECORDS; beat++) begin
        send_fill(1'(slot), beat, page);
        step();
      end
    end

    test_ps_basic();
    test_writeback_order();
    test_sp();
    test_lookup_first();
    test_sp_pairs();
    test_dispatch_positions();
    test_write_timing();
    test_sp_arrival_slots();
    test_ps_sets(1'b0);
    test_ps_sets(1'b1);
    test_sp_sets();
    test_reset_clears();
    test_random(RANDOM_CYCLES);
    drain();

    $display("FIGURE cycles %0d", cycle);
    $display("results %0d, hits %0d, replacements %0d, prefetches %0d, installs %0d, fill beats %0d",
             results_seen, hits_seen, replacements_seen, pfr_seen, installs_seen, fills_sent);
    if (errors == 0 && results_seen > 1000 && pfr_seen > 100 && replacements_seen > 50 && installs_seen > 400 &&
        fills_sent > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
