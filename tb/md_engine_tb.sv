// Unit testbench of the metadata engine with a behavioural memory, dispatcher and order buffer
`timescale 1ns/1ps

module md_engine_tb;
  import tpf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT ports
  logic tlb_valid = 1'b0;
  logic tlb_evict = 1'b0;
  logic [PAGE_W-1:0] tlb_page = '0;
  logic tlb_ready;
  logic md_req_valid;
  logic md_req_write;
  logic [ADDR_W-1:0] md_req_addr;
  logic md_req_ready = 1'b0;
  logic md_wvalid;
  logic [BEAT_W-1:0] md_wdata;
  logic md_wlast;
  logic md_wready = 1'b0;
  logic md_rvalid = 1'b0;
  logic [BEAT_W-1:0] md_rdata = '0;
  logic md_rlast = 1'b0;
  logic md_rready;
  logic md_bvalid = 1'b0;
  logic md_op_valid;
  logic [1:0] md_op;
  logic [LINE_W-1:0] md_op_line;
  logic md_op_slot;
  logic md_op_ready = 1'b0;
  logic fill_valid;
  logic fill_slot;
  logic [2:0] fill_beat;
  logic [2:0] fill_page;
  logic [FILL_W-1:0] fill_data;
  logic [LANES-1:0] relmd_valid = '0;
  logic [LANES*2-1:0] relmd_op = '0;
  logic [LANES*LINE_W-1:0] relmd_line = '0;
  logic [LANES-1:0] relmd_hit = '0;
  logic [LANES*RECORD_W-1:0] relmd_record = '0;
  logic cfg_md_enable = 1'b1;
  logic [ADDR_W-1:0] cfg_md_base = 40'h12_3400_0000;
  logic stat_notice_ignored;
  logic [5:0] stat_pages;
  logic stat_md_busy;

  tpf_md_engine dut (.*);

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [ADDR_W-1:0] page_addr(input logic [PAGE_W-1:0] page);
    return cfg_md_base + {4'd0, page, 8'd0};
  endfunction

  function automatic logic [RECORD_W-1:0] get_record(input logic [PAGE_BITS-1:0] bits, input int k);
    return bits[k*RECORD_W +: RECORD_W];
  endfunction

  // Memory model, reset with rst_n like the far end
  logic [PAGE_BITS-1:0] memory [logic [ADDR_W-1:0]];
  logic [PAGE_BITS-1:0] last_read [logic [PAGE_W-1:0]];
  logic [PAGE_W-1:0] latest_read_page;
  int read_count [logic [ADDR_W-1:0]];
  longint read_cycle [logic [ADDR_W-1:0]];
  longint write_ack_cycle [logic [ADDR_W-1:0]];
  int ready_percent = 60;
  int removes_outstanding = 0;

  logic mem_busy = 1'b0;
  logic mem_write = 1'b0;
  logic [ADDR_W-1:0] mem_addr = '0;
  int mem_beat = 0;
  int ack_delay = 0;
  logic write_streaming = 1'b0;
  logic [PAGE_BITS-1:0] write_bits;

  function automatic logic [PAGE_BITS-1:0] memory_page(input logic [ADDR_W-1:0] addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return '0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_busy <= 1'b0;
      md_req_ready <= 1'b0;
      md_rvalid <= 1'b0;
      md_rlast <= 1'b0;
      md_wready <= 1'b0;
      md_bvalid <= 1'b0;
      write_streaming <= 1'b0;
    end else begin
      md_bvalid <= 1'b0;

      // Requests, one at a time
      if (md_req_valid && md_req_ready) begin
        if (mem_busy) begin
          fail("second memory request while one is outstanding");
        end
        if (md_req_addr[7:0] != 8'd0) begin
          fail("request address not page aligned");
        end
        mem_busy <= 1'b1;
        mem_write <= md_req_write;
        mem_addr <= md_req_addr;
        mem_beat <= 0;
        if (md_req_write) begin
          if (removes_outstanding != 0) begin
            fail($sformatf("write request with %0d removes unreleased", removes_outstanding));
          end
          write_streaming <= 1'b1;
        end else begin
          read_count[md_req_addr] = read_count.exists(md_req_addr) ? read_count[md_req_addr] + 1 : 1;
          read_cycle[md_req_addr] = cycle;
          latest_read_page = md_req_addr[ADDR_W-1:8] - cfg_md_base[ADDR_W-1:8];
          last_read[latest_read_page] = memory_page(md_req_addr);
        end
      end
      md_req_ready <= !mem_busy && !(md_req_valid && md_req_ready) && ($urandom_range(99) < ready_percent);

      // Read beats
      if (md_rvalid && md_rready) begin
        if (mem_beat == 6) begin
          mem_busy <= 1'b0;
        end
        mem_beat <= mem_beat + 1;
      end
      if (mem_busy && !mem_write && !(md_rvalid && md_rready && mem_beat == 6)) begin
        automatic int beat = (md_rvalid && md_rready) ? mem_beat + 1 : mem_beat;
        automatic logic [PAGE_BITS-1:0] bits = memory_page(mem_addr);
        md_rvalid <= (md_rvalid && !md_rready) || ($urandom_range(99) < ready_percent);
        md_rdata <= bits[beat*BEAT_W +: BEAT_W];
        md_rlast <= (beat == 6);
      end else begin
        md_rvalid <= 1'b0;
        md_rlast <= 1'b0;
      end

      // Write beats; every beat must be offered from the request on
      if (write_streaming && !md_wvalid) begin
        fail("write beat not offered after the write request");
      end
      if (md_wvalid && md_wready) begin
        if (!write_streaming) begin
          fail("write beat without a request");
        end
        write_bits[mem_beat*BEAT_W +: BEAT_W] = md_wdata;
        if (md_wlast != (mem_beat == 6)) begin
          fail("md_wlast on the wrong beat");
        end
        mem_beat <= mem_beat + 1;
        if (md_wlast) begin
          write_streaming <= 1'b0;
          ack_delay <= $urandom_range(1, 4);
        end
      end
      md_wready <= write_streaming && ($urandom_range(99) < ready_percent);
      if (mem_busy && mem_write && !write_streaming && !(md_wvalid && md_wready)) begin
        if (ack_delay == 1) begin
          memory[mem_addr] = write_bits;
          write_ack_cycle[mem_addr] = cycle;
          md_bvalid <= 1'b1;
          mem_busy <= 1'b0;
        end
        ack_delay <= ack_delay - 1;
      end
    end
  end

  // Banks and order buffer: PS contents of the page lines, fill buffers, in-order releases
  typedef struct {
    logic [1:0] op;
    logic [LINE_W-1:0] line;
    logic slot;
    logic [RECORD_W-1:0] record;
    logic victim_valid;
    logic [LINE_W-1:0] victim_line;
    longint release_cycle;
  } release_t;

  // Operations take effect on PS at their release, in order, so an install also reads its fill
  // buffer slot then and catches a slot that was refilled too early
  release_t releases [$];
  logic [RECORD_W-1:0] ps [logic [LINE_W-1:0]];
  logic [RECORD_W-1:0] fill_buffer [2][8][8];
  logic [2:0] fill_buffer_page [2];
  longint last_release = 0;
  int op_ready_percent = 70;
  int release_delay = 0;
  bit release_burst = 1'b0;
  int offer_next = 0;
  logic [PAGE_W-1:0] offer_page;

  function automatic void push_release(input release_t entry);
    longint at;
    at = cycle + longint'($urandom_range(3, 8)) + longint'(release_delay);
    if ($urandom_range(99) < 5) begin
      at = at + longint'($urandom_range(20, 40));
    end
    if (at < last_release) begin
      at = last_release;
    end
    last_release = at;
    entry.release_cycle = at;
    releases.push_back(entry);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      md_op_ready <= 1'b0;
      relmd_valid <= '0;
    end else begin
      md_op_ready <= ($urandom_range(99) < op_ready_percent);

      // Fill beats into the bank fill buffers, bank b taking lane b ^ fill_page
      // The page just read must appear in natural order, records 8j to 8j+7 on beat j.
      if (fill_valid) begin
        for (int b = 0; b < 8; b++) begin
          fill_buffer[fill_slot][b][fill_beat] = fill_data[int'(3'(b) ^ fill_page)*RECORD_W +: RECORD_W];
        end
        if (fill_beat == 3'd0) begin
          fill_buffer_page[fill_slot] = fill_page;
        end else if (fill_buffer_page[fill_slot] != fill_page) begin
          fail("fill_page changed during a broadcast");
        end
        if (fill_page != latest_read_page[2:0]) begin
          fail($sformatf("fill_page %0d for page %h", fill_page, latest_read_page));
        end
        for (int k = 0; k < 8; k++) begin
          if (fill_data[k*RECORD_W +: RECORD_W] != get_record(last_read[latest_read_page], int'(fill_beat) * 8 + k)) begin
            fail($sformatf("fill beat %0d lane %0d of page %h out of order", fill_beat, k, latest_read_page));
            break;
          end
        end
      end

      // Dispatch of one metadata operation
      if (md_op_valid && md_op_ready) begin
        automatic release_t entry;
        automatic logic [PAGE_W-1:0] page = line_page(md_op_line);
        entry.op = md_op;
        entry.line = md_op_line;
        entry.slot = md_op_slot;
        entry.record = '0;
        entry.victim_valid = 1'b0;
        entry.victim_line = '0;
        if (offer_next == 0) begin
          offer_page = page;
        end
        if (page != offer_page || line_index(md_op_line) != 6'(offer_next)) begin
          fail($sformatf("offer of line %h out of index order", md_op_line));
        end
        offer_next = (offer_next + 1) % PAGE_LINES;
        if (md_op == OP_REMOVE && md_op_slot != 1'b0) begin
          fail("remove offered with slot 1");
        end
        if (md_op == OP_REMOVE) begin
          foreach (releases[i]) begin
            if (releases[i].op == OP_INSTALL && line_page(releases[i].line) == page) begin
              fail($sformatf("remove of page %h dispatched before its installs were released", page));
              break;
            end
          end
          removes_outstanding++;
        end else if (md_op != OP_INSTALL) begin
          fail("unexpected metadata operation");
        end
        push_release(entry);
      end

      // Up to three releases a cycle, in order
      relmd_valid <= '0;
      begin
        automatic int lanes = release_burst ? 3 : $urandom_range(1, 3);
        for (int l = 0; l < LANES; l++) begin
          if (l < lanes && releases.size() > 0 && releases[0].release_cycle <= cycle) begin
            automatic release_t entry = releases.pop_front();
            automatic logic [PAGE_W-1:0] page = line_page(entry.line);
            automatic logic [5:0] index = line_index(entry.line);
            automatic logic hit = ps.exists(entry.line);
            automatic logic [RECORD_W-1:0] record = entry.record;
            if (entry.op == OP_INSTALL) begin
              record = fill_buffer[entry.slot][index[2:0] ^ page[2:0]][index[5:3]];
              if (!last_read.exists(page) || record != get_record(last_read[page], index)) begin
                fail($sformatf("install of line %h carries the wrong record", entry.line));
              end
              if (!hit && record[RECORD_W-1]) begin
                ps[entry.line] = record;
              end
            end else if (entry.op == OP_REMOVE) begin
              // A miss carries whatever the bank read, never a record to keep
              record = hit ? ps[entry.line] : RECORD_W'($urandom);
              if (hit) begin
                ps.delete(entry.line);
              end
              removes_outstanding--;
            end else if (entry.victim_valid) begin
              ps.delete(entry.victim_line);
            end else begin
              ps[entry.line] = entry.record;
            end
            relmd_valid[l] <= 1'b1;
            relmd_op[l*2 +: 2] <= entry.op;
            relmd_line[l*LINE_W +: LINE_W] <= entry.line;
            relmd_hit[l] <= hit;
            relmd_record[l*RECORD_W +: RECORD_W] <= record;
          end
        end
      end
    end
  end

  // Events of the cores: a line learned anew, or a line replaced by another
  task automatic learn_line(input logic [LINE_W-1:0] line, input logic [RECORD_W-1:0] record);
    release_t entry;
    entry.op = OP_EVENT;
    entry.line = line;
    entry.slot = 1'b0;
    entry.record = record;
    entry.victim_valid = 1'b0;
    entry.victim_line = '0;
    push_release(entry);
  endtask

  task automatic lose_line(input logic [LINE_W-1:0] line);
    release_t entry;
    entry.op = OP_EVENT;
    entry.line = {28'hfff_ffff, 6'd0};
    entry.slot = 1'b0;
    entry.record = '0;
    entry.victim_valid = 1'b1;
    entry.victim_line = line;
    push_release(entry);
  endtask

  // Stimulus helpers
  int ignored = 0;

  always @(posedge clk) begin
    if (rst_n && stat_notice_ignored) begin
      ignored++;
    end
    if (rst_n && stat_pages > 6'd32) begin
      fail($sformatf("resident count %0d", stat_pages));
    end
  end

  task automatic notice(input logic evict, input logic [PAGE_W-1:0] page);
    bit ready;
    @(negedge clk);
    tlb_valid = 1'b1;
    tlb_evict = evict;
    tlb_page = page;
    forever begin
      ready = tlb_ready;
      @(negedge clk);
      if (ready) begin
        break;
      end
    end
    tlb_valid = 1'b0;
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    longint start = cycle;
    while (quiet < 12) begin
      @(posedge clk);
      if (!stat_md_busy && releases.size() == 0 && !mem_busy && !tlb_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > 20000) begin
        fail("engine did not go quiet");
        return;
      end
    end
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    releases.delete();
    ps.delete();
    removes_outstanding = 0;
    last_release = 0;
    offer_next = 0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  function automatic logic [RECORD_W-1:0] random_record(input bit garbage);
    logic [RECORD_W-1:0] record;
    record = {1'b1, 2'($urandom_range(3)), 1'b0, 24'($urandom)};
    if ($urandom_range(1) == 0) begin
      record = garbage ? {1'b0, 27'($urandom)} : '0;
    end
    return record;
  endfunction

  function automatic void seed_page(input logic [PAGE_W-1:0] page, input bit garbage);
    logic [PAGE_BITS-1:0] bits;
    for (int k = 0; k < PAGE_LINES; k++) begin
      bits[k*RECORD_W +: RECORD_W] = random_record(garbage);
    end
    memory[page_addr(page)] = bits;
  endfunction

  function automatic logic [LINE_W-1:0] page_line(input logic [PAGE_W-1:0] page, input int k);
    return {page, 6'(k)};
  endfunction

  // PS holds every valid record of a freshly filled page
  function automatic void check_installed(input logic [PAGE_W-1:0] page, input string name);
    logic [PAGE_BITS-1:0] bits = memory_page(page_addr(page));
    for (int k = 0; k < PAGE_LINES; k++) begin
      logic [RECORD_W-1:0] record = get_record(bits, k);
      if (record[RECORD_W-1] && (!ps.exists(page_line(page, k)) || ps[page_line(page, k)] != record)) begin
        fail($sformatf("%s: line %0d of page %h not installed", name, k, page));
      end
    end
  endfunction

  function automatic void check_memory(input logic [PAGE_W-1:0] page, input logic [PAGE_BITS-1:0] expected,
                                       input string name);
    logic [PAGE_BITS-1:0] bits = memory_page(page_addr(page));
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (get_record(bits, k) != get_record(expected, k)) begin
        fail($sformatf("%s: record %0d of page %h is %h, expected %h", name, k, page, get_record(bits, k),
                       get_record(expected, k)));
      end
    end
  endfunction

  function automatic int reads_of(input logic [PAGE_W-1:0] page);
    return read_count.exists(page_addr(page)) ? read_count[page_addr(page)] : 0;
  endfunction

  // Expected write-back: a remove hit writes the PS record, a miss keeps memory's record
  function automatic logic [PAGE_BITS-1:0] expected_writeback(input logic [PAGE_W-1:0] page);
    logic [PAGE_BITS-1:0] bits = memory_page(page_addr(page));
    logic [PAGE_BITS-1:0] expected;
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (ps.exists(page_line(page, k))) begin
        expected[k*RECORD_W +: RECORD_W] = ps[page_line(page, k)];
      end else begin
        expected[k*RECORD_W +: RECORD_W] = get_record(bits, k);
      end
    end
    return expected;
  endfunction

  // Memory is read back when the page is absent or any of its removes will miss
  function automatic bit expected_read_back(input logic [PAGE_W-1:0] page, input bit absent);
    if (absent) begin
      return 1'b1;
    end
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (!ps.exists(page_line(page, k))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic evict_checked(input logic [PAGE_W-1:0] page, input bit absent, input bit read_back,
                               input string name);
    logic [PAGE_BITS-1:0] expected = expected_writeback(page);
    int reads_before = reads_of(page);
    if (expected_read_back(page, absent) != read_back) begin
      fail($sformatf("%s: test setup expects read-back %0d", name, read_back));
    end
    notice(1'b1, page);
    wait_quiet();
    check_memory(page, expected, name);
    if (reads_of(page) != reads_before + int'(read_back)) begin
      fail($sformatf("%s: %0d reads back, expected %0d", name, reads_of(page) - reads_before, read_back));
    end
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (ps.exists(page_line(page, k))) begin
        fail($sformatf("%s: line %0d still installed", name, k));
        break;
      end
    end
  endtask

  function automatic void seed_valid_page(input logic [PAGE_W-1:0] page, input int base);
    logic [PAGE_BITS-1:0] bits;
    for (int k = 0; k < PAGE_LINES; k++) begin
      bits[k*RECORD_W +: RECORD_W] = {1'b1, 2'd1, 1'b0, 24'(base + k)};
    end
    memory[page_addr(page)] = bits;
  endfunction

  // Tests
  initial begin
    automatic logic [PAGE_W-1:0] page_a = 28'h000_0a05;
    automatic logic [PAGE_W-1:0] page_b = 28'h000_0b03;
    automatic logic [PAGE_W-1:0] page_c = 28'h000_0c06;
    automatic logic [PAGE_W-1:0] page_d = 28'h000_0d01;
    automatic logic [PAGE_W-1:0] page_e = 28'h000_0e07;
    automatic logic [PAGE_W-1:0] page_f = 28'h000_0f02;
    automatic logic [PAGE_BITS-1:0] expected;
    automatic int reads_before;
    automatic longint writeback_cycles;

    reset_all();

    // Fill, then evict with invalid records: their removes miss, so memory is read back
    seed_page(page_a, 1'b0);
    notice(1'b0, page_a);
    wait_quiet();
    check_installed(page_a, "fill");
    if (stat_pages != 6'd1) begin
      fail("resident count after one fill");
    end
    notice(1'b0, page_a);
    wait_quiet();
    if (ignored != 1) begin
      fail("fill of a resident page not ignored");
    end
    evict_checked(page_a, 1'b0, 1'b1, "evict with misses");
    if (stat_pages != 6'd0) begin
      fail("resident count after eviction");
    end

    // Every remove hits: no read-back, PS records written, one of them learned anew
    seed_valid_page(page_e, 2000);
    notice(1'b0, page_e);
    wait_quiet();
    check_installed(page_e, "full page");
    learn_line(page_line(page_e, 7), {1'b1, 2'd2, 1'b0, 24'h00_0777});
    wait_quiet();
    evict_checked(page_e, 1'b0, 1'b0, "all hit");

    // Garbage in invalid records, a lost line kept from memory, a line lost and learned again from PS
    seed_page(page_d, 1'b1);
    notice(1'b0, page_d);
    wait_quiet();
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (ps.exists(page_line(page_d, k)) && k != 9) begin
        lose_line(page_line(page_d, k));
        break;
      end
    end
    lose_line(page_line(page_d, 9));
    repeat (10) @(posedge clk);
    learn_line(page_line(page_d, 9), {1'b1, 2'd2, 1'b0, 24'h00_0700});
    wait_quiet();
    evict_checked(page_d, 1'b0, 1'b1, "lost");

    // Lost line learned again and no remove missing: no read-back
    seed_valid_page(page_c, 1000);
    notice(1'b0, page_c);
    wait_quiet();
    lose_line(page_line(page_c, 5));
    learn_line(page_line(page_c, 5), {1'b1, 2'd3, 1'b0, 24'h00_0555});
    wait_quiet();
    evict_checked(page_c, 1'b0, 1'b0, "lost and learned");

    // One line of a full page lost: a single miss reads memory back
    seed_valid_page(page_f, 3000);
    notice(1'b0, page_f);
    wait_quiet();
    lose_line(page_line(page_f, 17));
    learn_line(page_line(page_f, 40), {1'b1, 2'd3, 1'b0, 24'h00_4040});
    wait_quiet();
    evict_checked(page_f, 1'b0, 1'b1, "one lost");

    // Absent page: removes merged with memory's records
    seed_page(page_c, 1'b1);
    learn_line(page_line(page_c, 3), {1'b1, 2'd1, 1'b0, 24'h12_3456});
    learn_line(page_line(page_c, 40), {1'b1, 2'd3, 1'b0, 24'h65_4321});
    wait_quiet();
    evict_checked(page_c, 1'b1, 1'b1, "absent");
    if (stat_pages != 6'd0) begin
      fail("absent eviction left a resident page");
    end

    // Late releases three a cycle: removes pile up behind the order buffer
    for (int round = 0; round < 4; round++) begin
      automatic bit lose = (round % 2 == 1);
      seed_valid_page(page_e, 4000 + round * 100);
      notice(1'b0, page_e);
      wait_quiet();
      if (lose) begin
        lose_line(page_line(page_e, 63 - round));
      end
      learn_line(page_line(page_e, round * 9), {1'b1, 2'd2, 1'b0, 24'(round)});
      wait_quiet();
      op_ready_percent = 100;
      release_delay = 20 + round * 10;
      release_burst = 1'b1;
      evict_checked(page_e, 1'b0, lose, $sformatf("burst %0d", round));
      op_ready_percent = 70;
      release_delay = 0;
      release_burst = 1'b0;
    end

    // Evict then fill the same page at each cycle of the write-back
    seed_page(page_b, 1'b0);
    writeback_cycles = 0;
    for (int delay = 0; delay <= writeback_cycles + 4; delay++) begin
      automatic longint start;
      automatic logic [RECORD_W-1:0] fresh = {1'b1, 2'd1, 1'b0, 24'(delay)};
      notice(1'b0, page_b);
      wait_quiet();
      learn_line(page_line(page_b, delay % PAGE_LINES), fresh);
      wait_quiet();
      expected = expected_writeback(page_b);
      start = cycle;
      notice(1'b1, page_b);
      repeat (delay) @(posedge clk);
      notice(1'b0, page_b);
      wait_quiet();
      if (delay == 0) begin
        writeback_cycles = write_ack_cycle[page_addr(page_b)] - start;
        $display("write-back takes %0d cycles from the notice", writeback_cycles);
      end
      check_memory(page_b, expected, $sformatf("evict-fill %0d", delay));
      if (read_cycle[page_addr(page_b)] <= write_ack_cycle[page_addr(page_b)]) begin
        fail($sformatf("evict-fill %0d: read before the write acknowledge", delay));
      end
      check_installed(page_b, $sformatf("evict-fill %0d", delay));
      notice(1'b1, page_b);
      wait_quiet();
    end

    // Evict a page at each cycle of its fill
    seed_page(page_a, 1'b0);
    begin
      automatic longint start = cycle;
      automatic longint fill_cycles;
      notice(1'b0, page_a);
      while (stat_md_busy || !stat_pages[0]) begin
        @(posedge clk);
      end
      fill_cycles = cycle - start;
      $display("fill takes %0d cycles from the notice", fill_cycles);
      wait_quiet();
      notice(1'b1, page_a);
      wait_quiet();
      for (int delay = 0; delay <= fill_cycles + 4; delay++) begin
        expected = memory_page(page_addr(page_a));
        notice(1'b0, page_a);
        repeat (delay) @(posedge clk);
        notice(1'b1, page_a);
        wait_quiet();
        check_memory(page_a, expected, $sformatf("fill-evict %0d", delay));
        if (stat_pages != 6'd0) begin
          fail($sformatf("fill-evict %0d: page still resident", delay));
        end
        for (int k = 0; k < PAGE_LINES; k++) begin
          if (ps.exists(page_line(page_a, k))) begin
            fail($sformatf("fill-evict %0d: line %0d still installed", delay, k));
            break;
          end
        end
      end
    end

    // Main reset at its minimum length during a read and a write-back, then a fill straight after it
    for (int offset = 0; offset < 330; offset += 5) begin
      automatic bit evict = (offset >= 150);
      reset_all();
      if (evict) begin
        notice(1'b0, page_a);
        wait_quiet();
      end
      notice(evict, page_a);
      repeat (evict ? offset - 150 : offset) @(posedge clk);
      reset_all();
      notice(1'b0, page_b);
      wait_quiet();
      check_installed(page_b, $sformatf("reset at %0d", offset));
      if (stat_pages != 6'd1) begin
        fail($sformatf("reset at %0d: resident count %0d", offset, stat_pages));
      end
    end

    // Table full: the oldest resident page is written back first
    reset_all();
    ready_percent = 100;
    op_ready_percent = 100;
    for (int p = 0; p < 33; p++) begin
      seed_page(28'h100_0000 + 28'(p), 1'b0);
    end
    for (int p = 0; p < 32; p++) begin
      notice(1'b0, 28'h100_0000 + 28'(p));
    end
    wait_quiet();
    if (stat_pages != 6'd32) begin
      fail($sformatf("resident count %0d with a full table", stat_pages));
    end
    expected = memory_page(page_addr(28'h100_0000));
    notice(1'b0, 28'h100_0020);
    wait_quiet();
    if (stat_pages != 6'd32) begin
      fail("resident count after the table-full fill");
    end
    if (!write_ack_cycle.exists(page_addr(28'h100_0000))
        || write_ack_cycle[page_addr(28'h100_0000)] >= read_cycle[page_addr(28'h100_0020)]) begin
      fail("oldest page not written back before the fill");
    end
    if (write_ack_cycle.exists(page_addr(28'h100_0001))) begin
      fail("a younger page was written back");
    end
    check_memory(28'h100_0000, expected, "table full");
    check_installed(28'h100_0020, "table full");
    for (int k = 0; k < PAGE_LINES; k++) begin
      if (ps.exists(page_line(28'h100_0000, k))) begin
        fail("written-back page still installed");
        break;
      end
    end

    // Metadata disabled: notices accepted and counted
    ignored = 0;
    @(negedge clk);
    cfg_md_enable = 1'b0;
    reads_before = reads_of(28'h100_0021);
    notice(1'b0, 28'h100_0021);
    notice(1'b1, 28'h100_0005);
    wait_quiet();
    if (ignored != 2 || reads_of(28'h100_0021) != reads_before) begin
      fail("notices not ignored while disabled");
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
