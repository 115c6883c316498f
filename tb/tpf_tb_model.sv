// Sequential reference model of the prefetcher for the top-level testbench
package tpf_tb_model;
  import tpf_pkg::*;

  localparam int TU_ENTRIES = TU_BANKS * TU_ROWS;
  localparam int SETS = 1 << SET_W;
  localparam int TABLE_PAGES = 32;
  localparam int PAGE_STRIDE = 256;

  typedef struct packed {
    logic valid;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
  } ps_entry_t;

  typedef struct packed {
    logic valid;
    logic [SA_W-1:0] sa;
    logic [LINE_W-1:0] line;
    logic [PTAG_W-1:0] ptag;
  } sp_entry_t;

  typedef struct packed {
    logic valid;
    logic [TU_TAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
  } tu_entry_t;

  // One expected transaction on the metadata port
  typedef struct {
    bit write;
    logic [ADDR_W-1:0] addr;
    logic [PAGE_BITS-1:0] data;
    logic [PAGE_BITS-1:0] care;
  } md_expect_t;

  // One SP lookup that hit
  typedef struct {
    logic [LINE_W-1:0] line;
    int bank;
  } prediction_t;

  // Decision rows, counted to show what a run exercised
  typedef enum int {
    ROW_SAME_LINE,
    ROW_TU_MISS_HIT,
    ROW_CONFIRM_UP,
    ROW_CONFIRM_TOP,
    ROW_KEEP_DOWN,
    ROW_MOVE,
    ROW_INSERT,
    ROW_PREDICT,
    ROW_INSTALL_HIT,
    ROW_INSTALL_WRITE,
    ROW_INSTALL_EMPTY,
    ROW_REMOVE_HIT,
    ROW_REMOVE_MISS,
    ROW_COUNT
  } row_t;

  // Tree PLRU over four ways: bit 0 picks the half, bits 1 and 2 the way in it
  function automatic int plru_victim(logic [2:0] tree);
    if (!tree[0]) begin
      return tree[1] ? 1 : 0;
    end
    return tree[2] ? 3 : 2;
  endfunction

  function automatic logic [2:0] plru_touch(logic [2:0] tree, int way);
    logic [2:0] next;
    next = tree;
    next[0] = (way < 2);
    if (way < 2) begin
      next[1] = (way == 0);
    end else begin
      next[2] = (way == 2);
    end
    return next;
  endfunction

  // Scrambler for generated memory contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e3779b97f4a7c15;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // Contents of a page that was never written: a run of consecutive SAs with gaps
  function automatic logic [PAGE_BITS-1:0] page_default(logic [ADDR_W-1:0] addr, int seed);
    logic [PAGE_BITS-1:0] data;
    logic [63:0] base;
    logic [63:0] draw;
    logic [RECORD_W-1:0] record;
    data = '0;
    base = mix64({24'd0, addr} ^ {32'd0, seed});
    for (int k = 0; k < PAGE_LINES; k++) begin
      draw = mix64(base + 64'(k));
      record = '0;
      record[RECORD_W-1] = (draw[3:0] < 4'd11);
      record[26:25] = (draw[5:4] == 2'd0) ? 2'd1 : draw[5:4];
      record[SA_W-1:0] = {base[29:6], 6'd0} + 24'(k);
      data[k*RECORD_W +: RECORD_W] = record;
    end
    return data;
  endfunction

  class tpf_model;
    ps_entry_t ps [NUM_BANKS][SETS][WAYS];
    logic [2:0] ps_plru [NUM_BANKS][SETS];
    sp_entry_t sp [NUM_BANKS][SETS][WAYS];
    logic [2:0] sp_plru [NUM_BANKS][SETS];
    tu_entry_t tu [TU_ENTRIES];
    logic [SA_W-1:0] next_sa;

    // Configuration as the main domain sees it
    bit pf_enable;
    bit md_enable;
    logic [ADDR_W-1:0] md_base;

    // Outputs of the last step
    prediction_t predictions [$];
    row_t last_row;
    logic [SA_W-1:0] last_sa;

    // Metadata engine and memory
    int seed;
    logic [PAGE_BITS-1:0] memory [logic [ADDR_W-1:0]];
    logic [PAGE_W-1:0] resident [$];
    md_expect_t md_expected [$];
    int notices_ignored;
    int row_count [ROW_COUNT];

    function new(int seed_value);
      seed = seed_value;
      reset();
      for (int r = 0; r < ROW_COUNT; r++) begin
        row_count[r] = 0;
      end
    endfunction

    // Main reset: tables empty, configuration at its reset values
    function void reset();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          ps_plru[b][s] = '0;
          sp_plru[b][s] = '0;
          for (int w = 0; w < WAYS; w++) begin
            ps[b][s][w] = '0;
            sp[b][s][w] = '0;
          end
        end
      end
      for (int i = 0; i < TU_ENTRIES; i++) begin
        tu[i] = '0;
      end
      next_sa = '0;
      pf_enable = 0;
      md_enable = 0;
      md_base = '0;
      predictions.delete();
      resident.delete();
      md_expected.delete();
      notices_ignored = 0;
    endfunction

    function logic [ADDR_W-1:0] page_addr(logic [PAGE_W-1:0] page);
      return md_base + ADDR_W'(page) * ADDR_W'(PAGE_STRIDE);
    endfunction

    function logic [PAGE_BITS-1:0] memory_read(logic [ADDR_W-1:0] addr);
      if (memory.exists(addr)) begin
        return memory[addr];
      end
      return page_default(addr, seed);
    endfunction

    function bit is_resident(logic [PAGE_W-1:0] page);
      foreach (resident[i]) begin
        if (resident[i] == page) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void count(row_t row);
      last_row = row;
      row_count[row]++;
    endfunction

    // Map operations

    function void ps_find(logic [LINE_W-1:0] line, output int bank, output int set, output int way,
                          output bit hit);
      bank = int'(ps_bank(line));
      set = int'(ps_set(line));
      hit = 0;
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (ps[bank][set][w].valid && ps[bank][set][w].line == line) begin
          hit = 1;
          way = w;
        end
      end
      if (hit) begin
        ps_plru[bank][set] = plru_touch(ps_plru[bank][set], way);
        return;
      end
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!ps[bank][set][w].valid) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = plru_victim(ps_plru[bank][set]);
      end
    endfunction

    function void ps_write(int bank, int set, int way, logic [LINE_W-1:0] line, logic [SA_W-1:0] sa,
                           logic [CONF_W-1:0] conf);
      ps[bank][set][way] = '{valid: 1'b1, line: line, sa: sa, conf: conf};
      ps_plru[bank][set] = plru_touch(ps_plru[bank][set], way);
    endfunction

    // Write into the victim way; a valid victim loses its reverse entry
    function void ps_replace(int bank, int set, int way, logic [LINE_W-1:0] line, logic [SA_W-1:0] sa,
                             logic [CONF_W-1:0] conf);
      if (ps[bank][set][way].valid) begin
        sp_invalidate(ps[bank][set][way].sa);
      end
      ps_write(bank, set, way, line, sa, conf);
    endfunction

    function void sp_invalidate(logic [SA_W-1:0] sa);
      int bank;
      int set;
      bank = int'(sp_bank(sa));
      set = int'(sp_set(sa));
      for (int w = 0; w < WAYS; w++) begin
        if (sp[bank][set][w].valid && sp[bank][set][w].ptag == sp_ptag(sa)) begin
          sp[bank][set][w].valid = 1'b0;
        end
      end
    endfunction

    function void sp_write(logic [SA_W-1:0] sa, logic [LINE_W-1:0] line);
      int bank;
      int set;
      int way;
      bank = int'(sp_bank(sa));
      set = int'(sp_set(sa));
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!sp[bank][set][w].valid) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = plru_victim(sp_plru[bank][set]);
      end
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && sp[bank][set][w].valid && sp[bank][set][w].ptag == sp_ptag(sa)) begin
          sp[bank][set][w].valid = 1'b0;
        end
      end
      sp[bank][set][way] = '{valid: 1'b1, sa: sa, line: line, ptag: sp_ptag(sa)};
      sp_plru[bank][set] = plru_touch(sp_plru[bank][set], way);
    endfunction

    function void sp_lookup(logic [SA_W-1:0] sa);
      int bank;
      int set;
      bank = int'(sp_bank(sa));
      set = int'(sp_set(sa));
      for (int w = 0; w < WAYS; w++) begin
        if (sp[bank][set][w].valid && sp[bank][set][w].sa == sa) begin
          sp_plru[bank][set] = plru_touch(sp_plru[bank][set], w);
          predictions.push_back('{line: sp[bank][set][w].line, bank: bank});
          return;
        end
      end
    endfunction

    function logic [SA_W-1:0] fresh_sa();
      logic [SA_W-1:0] sa;
      sa = next_sa;
      next_sa = next_sa + SA_W'(STREAM_STEP);
      return sa;
    endfunction

    // One access event in sequence order
    function void event_step(logic [EVENT_W-1:0] ev);
      logic [1:0] kind;
      logic [LINE_W-1:0] line;
      int index;
      logic [TU_TAG_W-1:0] tag;
      bit tu_hit;
      bit hit;
      bit predict;
      int bank;
      int set;
      int way;
      logic [SA_W-1:0] sa;
      logic [SA_W-1:0] proposal;
      logic [CONF_W-1:0] conf;

      kind = event_kind(ev);
      if (kind == KIND_IGNORE) begin
        return;
      end
      line = event_line(ev);
      index = int'(tu_index(event_core(ev), event_pc(ev)));
      tag = tu_tag(event_core(ev), event_pc(ev));
      tu_hit = tu[index].valid && tu[index].tag == tag;
      predict = pf_enable && kind != KIND_TRAIN;

      ps_find(line, bank, set, way, hit);
      sa = ps[bank][set][way].sa;
      conf = ps[bank][set][way].conf;

      if (kind == KIND_PREDICT) begin
        count(ROW_PREDICT);
        if (hit && predict) begin
          sp_lookup(sa + 1'b1);
        end
        return;
      end

      if (tu_hit && tu[index].line == line) begin
        count(ROW_SAME_LINE);
        if (hit && predict) begin
          sp_lookup(sa + 1'b1);
        end
        return;
      end

      if (hit && !tu_hit) begin
        count(ROW_TU_MISS_HIT);
        sp_write(sa, line);
        if (predict) begin
          sp_lookup(sa + 1'b1);
        end
      end else if (hit) begin
        proposal = tu[index].sa + 1'b1;
        if (sa == proposal && conf < 2'd3) begin
          count(ROW_CONFIRM_UP);
          ps_write(bank, set, way, line, sa, conf + 1'b1);
          if (predict) begin
            sp_lookup(sa + 1'b1);
          end
        end else if (sa == proposal) begin
          count(ROW_CONFIRM_TOP);
          sp_write(sa, line);
          if (predict) begin
            sp_lookup(sa + 1'b1);
          end
        end else if (conf > 2'd0) begin
          count(ROW_KEEP_DOWN);
          ps_write(bank, set, way, line, sa, conf - 1'b1);
          if (predict) begin
            sp_lookup(sa + 1'b1);
          end
        end else begin
          count(ROW_MOVE);
          ps_write(bank, set, way, line, proposal, 2'd1);
          sp_invalidate(sa);
          sp_write(proposal, line);
          sa = proposal;
        end
      end else begin
        count(ROW_INSERT);
        proposal = tu_hit ? tu[index].sa + 1'b1 : fresh_sa();
        ps_replace(bank, set, way, line, proposal, 2'd1);
        sp_write(proposal, line);
        sa = proposal;
      end

      last_sa = sa;
      tu[index] = '{valid: 1'b1, tag: tag, line: line, sa: sa};
    endfunction

    // Install of one record from a page fill
    function void install(logic [LINE_W-1:0] line, logic [RECORD_W-1:0] record);
      bit hit;
      int bank;
      int set;
      int way;
      ps_find(line, bank, set, way, hit);
      if (hit) begin
        count(ROW_INSTALL_HIT);
      end else if (record[RECORD_W-1]) begin
        count(ROW_INSTALL_WRITE);
        ps_replace(bank, set, way, line, record[SA_W-1:0], record[26:25]);
        sp_write(record[SA_W-1:0], line);
      end else begin
        count(ROW_INSTALL_EMPTY);
      end
    endfunction

    // Remove of one line at a page eviction; returns the record or a miss
    function bit remove(logic [LINE_W-1:0] line, output logic [RECORD_W-1:0] record);
      bit hit;
      int bank;
      int set;
      int way;
      ps_find(line, bank, set, way, hit);
      record = '0;
      if (!hit) begin
        count(ROW_REMOVE_MISS);
        return 0;
      end
      count(ROW_REMOVE_HIT);
      record = {1'b1, ps[bank][set][way].conf, 1'b0, ps[bank][set][way].sa};
      ps[bank][set][way].valid = 1'b0;
      sp_invalidate(ps[bank][set][way].sa);
      return 1;
    endfunction

    // Metadata engine, one notice at a time

    function void write_back(logic [PAGE_W-1:0] page, bit absent);
      logic [RECORD_W-1:0] records [PAGE_LINES];
      bit hits [PAGE_LINES];
      bit any_miss;
      bit read_back;
      logic [PAGE_BITS-1:0] old_data;
      md_expect_t transfer;

      any_miss = 0;
      for (int k = 0; k < PAGE_LINES; k++) begin
        hits[k] = remove({page, 6'(k)}, records[k]);
        any_miss |= !hits[k];
      end
      // Every missed remove keeps memory's record, so any miss needs the page read back
      read_back = absent || any_miss;
      old_data = memory_read(page_addr(page));
      if (read_back) begin
        md_expected.push_back('{write: 0, addr: page_addr(page), data: '0, care: '0});
      end

      transfer.write = 1;
      transfer.addr = page_addr(page);
      transfer.data = '0;
      transfer.care = '0;
      for (int k = 0; k < PAGE_LINES; k++) begin
        if (hits[k]) begin
          transfer.data[k*RECORD_W +: RECORD_W] = records[k];
          transfer.care[k*RECORD_W +: RECORD_W] = '1;
        end else begin
          transfer.data[k*RECORD_W +: RECORD_W] = old_data[k*RECORD_W +: RECORD_W];
          transfer.care[k*RECORD_W +: RECORD_W] = '1;
        end
      end
      md_expected.push_back(transfer);
      memory[transfer.addr] = transfer.data;

      foreach (resident[i]) begin
        if (resident[i] == page) begin
          resident.delete(i);
          break;
        end
      end
    endfunction

    function void fill(logic [PAGE_W-1:0] page);
      logic [PAGE_BITS-1:0] data;
      if (resident.size() >= TABLE_PAGES) begin
        write_back(resident[0], 0);
      end
      md_expected.push_back('{write: 0, addr: page_addr(page), data: '0, care: '0});
      data = memory_read(page_addr(page));
      resident.push_back(page);
      for (int k = 0; k < PAGE_LINES; k++) begin
        install({page, 6'(k)}, data[k*RECORD_W +: RECORD_W]);
      end
    endfunction

    function void notice(bit evict, logic [PAGE_W-1:0] page);
      if (!md_enable) begin
        notices_ignored++;
      end else if (evict) begin
        write_back(page, !is_resident(page));
      end else if (is_resident(page)) begin
        notices_ignored++;
      end else begin
        fill(page);
      end
    endfunction

    // Current SA of a line, for building directed cases
    function bit line_sa(logic [LINE_W-1:0] line, output logic [SA_W-1:0] sa, output logic [CONF_W-1:0] conf);
      int bank;
      int set;
      bank = int'(ps_bank(line));
      set = int'(ps_set(line));
      sa = '0;
      conf = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (ps[bank][set][w].valid && ps[bank][set][w].line == line) begin
          sa = ps[bank][set][w].sa;
          conf = ps[bank][set][w].conf;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit sp_holds(logic [SA_W-1:0] sa, output logic [LINE_W-1:0] line);
      int bank;
      int set;
      bank = int'(sp_bank(sa));
      set = int'(sp_set(sa));
      line = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (sp[bank][set][w].valid && sp[bank][set][w].sa == sa) begin
          line = sp[bank][set][w].line;
          return 1;
        end
      end
      return 0;
    endfunction

    // Way that a miss in the set of this line would take, and the line held there
    function int ps_victim(logic [LINE_W-1:0] line, output logic [LINE_W-1:0] held);
      int bank;
      int set;
      int way;
      bank = int'(ps_bank(line));
      set = int'(ps_set(line));
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!ps[bank][set][w].valid) begin
          way = w;
        end
      end
      if (way < 0) begin
        way = plru_victim(ps_plru[bank][set]);
      end
      held = ps[bank][set][way].valid ? ps[bank][set][way].line : '0;
      return way;
    endfunction

    function int ps_way_of(logic [LINE_W-1:0] line);
      int bank;
      int set;
      bank = int'(ps_bank(line));
      set = int'(ps_set(line));
      for (int w = 0; w < WAYS; w++) begin
        if (ps[bank][set][w].valid && ps[bank][set][w].line == line) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int ps_entries_of(logic [LINE_W-1:0] line);
      int bank;
      int set;
      int found;
      bank = int'(ps_bank(line));
      set = int'(ps_set(line));
      found = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (ps[bank][set][w].valid && ps[bank][set][w].line == line) begin
          found++;
        end
      end
      return found;
    endfunction
  endclass

endpackage
