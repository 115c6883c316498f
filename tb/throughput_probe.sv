// Throughput probe: where the cycles of each workload window go, bound into tpf_tb by make tb-probe only
// It reads internal signals by name, so it runs on the RTL alone and is no part of the bench's own runs.

// One bank: what its SRAM port does each cycle, and why its buffered lookups wait
module throughput_bank_probe
  import tpf_pkg::*;
(
  input logic clk,
  input logic window,
  input logic [10:0] candidate_valid,
  input logic [10:0] eligible,
  input logic port_free,
  input logic issue_valid,
  input logic issue_event,
  input logic sp_lookup,
  input logic bypass_possible,
  input logic ps_write,
  input logic sp_write,
  input logic [3:0] buffered,
  input logic [4:0] ps_queued,
  input logic [4:0] sp_queued
);

  longint cycles;
  longint use_sp_lookup;
  longint use_ps_write;
  longint use_sp_write;
  longint use_event_lookup;
  longint use_md_lookup;
  longint idle_claimed;
  longint idle_busy;
  longint idle_empty;
  longint wait_busy;
  longint wait_port;
  longint wait_older;
  longint arrivals;
  longint buffered_sum;
  longint ps_queued_sum;
  longint sp_queued_sum;

  task automatic clear();
    cycles = 0;
    use_sp_lookup = 0;
    use_ps_write = 0;
    use_sp_write = 0;
    use_event_lookup = 0;
    use_md_lookup = 0;
    idle_claimed = 0;
    idle_busy = 0;
    idle_empty = 0;
    wait_busy = 0;
    wait_port = 0;
    wait_older = 0;
    arrivals = 0;
    buffered_sum = 0;
    ps_queued_sum = 0;
    sp_queued_sum = 0;
  endtask

  always @(negedge clk) begin
    if (window) begin
      int waiting;
      int blocked;
      cycles++;
      arrivals += $countones(candidate_valid[10:8]);
      buffered_sum += int'(buffered);
      ps_queued_sum += int'(ps_queued);
      sp_queued_sum += int'(sp_queued);

      // Port use
      if (sp_lookup) begin
        use_sp_lookup++;
      end else if (ps_write) begin
        use_ps_write++;
      end else if (sp_write) begin
        use_sp_write++;
      end else if (issue_valid && issue_event) begin
        use_event_lookup++;
      end else if (issue_valid) begin
        use_md_lookup++;
      end else if (bypass_possible) begin
        idle_claimed++;
      end else if (|candidate_valid) begin
        idle_busy++;
      end else begin
        idle_empty++;
      end

      // Lookup waits, one count for each lookup and cycle
      waiting = $countones(candidate_valid) - int'(issue_valid);
      blocked = $countones(candidate_valid & ~eligible);
      wait_busy += blocked;
      if (!port_free) begin
        wait_port += waiting - blocked;
      end else begin
        wait_older += waiting - blocked;
      end
    end
  end

endmodule

module throughput_probe
  import tpf_pkg::*;
();

  wire clk = tpf_tb.clk;
  wire window = tpf_tb.window_open;
  longint now;

  // Dispatcher head row
  longint cycles;
  longint pops;
  longint head_empty;
  longint stall_room [2];
  longint stall_credit [2];
  longint stall_block [2];
  longint md_go;
  longint md_waiting;
  longint ob_used_sum;

  // Order-buffer release
  longint released_hist [4];
  longint stop_ps;
  longint stop_tu;
  longint stop_empty;
  longint stop_bank;
  longint stop_credit;
  longint stop_queue;
  longint ps_busy;
  longint ps_free;
  longint ps_flight;

  // Entry times
  longint alloc_cycle [OB_DEPTH];
  longint result_cycle [OB_DEPTH];
  longint released;
  longint life_sum;
  longint to_result_sum;

  task automatic clear();
    cycles = 0;
    pops = 0;
    head_empty = 0;
    stall_room = '{0, 0};
    stall_credit = '{0, 0};
    stall_block = '{0, 0};
    md_go = 0;
    md_waiting = 0;
    ob_used_sum = 0;
    released_hist = '{0, 0, 0, 0};
    stop_ps = 0;
    stop_tu = 0;
    stop_empty = 0;
    stop_bank = 0;
    stop_credit = 0;
    stop_queue = 0;
    ps_busy = 0;
    ps_free = 0;
    ps_flight = 0;
    released = 0;
    life_sum = 0;
    to_result_sum = 0;
  endtask

  // Where the lookup of an entry is: 1 buffered on a busy set, 2 buffered on a free set, 0 elsewhere
  `define THROUGHPUT_FIND(N) \
    N: for (int i = 0; i < 11; i++) begin \
      if (tpf_tb.dut.u_bank``N.u_dispatch_buffer.candidate_valid[i] && \
          tpf_tb.dut.u_bank``N.u_dispatch_buffer.candidate[i].seq == SEQ_W'(seq)) begin \
        return tpf_tb.dut.u_bank``N.u_dispatch_buffer.eligible[i] ? 2 : 1; \
      end \
    end

  function automatic int lookup_state(int bank, int seq);
    case (bank)
      `THROUGHPUT_FIND(0)
      `THROUGHPUT_FIND(1)
      `THROUGHPUT_FIND(2)
      `THROUGHPUT_FIND(3)
      `THROUGHPUT_FIND(4)
      `THROUGHPUT_FIND(5)
      `THROUGHPUT_FIND(6)
      `THROUGHPUT_FIND(7)
      default: begin
      end
    endcase
    return 0;
  endfunction

  function automatic int head_entry();
    for (int e = 0; e < OB_DEPTH; e++) begin
      if (tpf_tb.dut.u_order_buffer.head[0][e]) begin
        return e;
      end
    end
    return 0;
  endfunction

  // Dispatcher and release, each cycle of the window
  always @(negedge clk) begin
    now++;
    if (window) begin
      logic [BANK_W-1:0] bank [2];
      int count;
      cycles++;
      bank[0] = tpf_tb.dut.u_dispatch.bank0;
      bank[1] = tpf_tb.dut.u_dispatch.bank1;
      ob_used_sum += OB_DEPTH - int'(tpf_tb.dut.u_dispatch.ob_free);
      md_go += int'(tpf_tb.dut.u_dispatch.md_go);
      md_waiting += int'(tpf_tb.dut.u_dispatch.md_valid && !tpf_tb.dut.u_dispatch.md_go);

      // The first slot of the head row that does not go, and why
      if (!tpf_tb.dut.u_dispatch.row_valid[0]) begin
        head_empty++;
      end else if (tpf_tb.dut.u_dispatch.pop) begin
        pops++;
      end else if (tpf_tb.dut.u_dispatch.slot0_valid[0] && !tpf_tb.dut.u_dispatch.go0) begin
        if (!tpf_tb.dut.u_dispatch.event_ob_one) begin
          stall_room[0]++;
        end else if (!tpf_tb.dut.u_dispatch.credit_one[bank[0]]) begin
          stall_credit[0]++;
        end else begin
          stall_block[0]++;
        end
      end else if (!tpf_tb.dut.u_dispatch.lane1_ob) begin
        stall_room[1]++;
      end else if (!tpf_tb.dut.u_dispatch.lane1_credit) begin
        stall_credit[1]++;
      end else begin
        stall_block[1]++;
      end

      // The first lane of the order buffer that does not go, and why
      count = $countones(tpf_tb.dut.u_order_buffer.lane_go);
      released_hist[count]++;
      if (count < LANES) begin
        if (!tpf_tb.dut.u_order_buffer.lane_go_ready[count]) begin
          int entry;
          entry = (head_entry() + count) % OB_DEPTH;
          if (!(|(tpf_tb.dut.u_order_buffer.entry_valid & tpf_tb.dut.u_order_buffer.head[count]))) begin
            stop_empty++;
          end else if (tpf_tb.dut.u_order_buffer.lane_ps_wait[count]) begin
            stop_ps++;
            case (lookup_state(int'(ps_bank(tpf_tb.dut.u_order_buffer.entry_line[entry])), entry))
              1: ps_busy++;
              2: ps_free++;
              default: ps_flight++;
            endcase
          end else begin
            stop_tu++;
          end
        end else if (!tpf_tb.dut.u_order_buffer.u_release.fits_bank[count]) begin
          bit short;
          short = 0;
          for (int b = 0; b < NUM_BANKS; b++) begin
            short |= !tpf_tb.dut.u_order_buffer.u_release.limit_is[b][4];
          end
          if (short) begin
            stop_credit++;
          end else begin
            stop_bank++;
          end
        end else begin
          stop_queue++;
        end
      end
    end
  end

  // Entry times, from the dispatch lane to the PS result and to the release
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (tpf_tb.dut.u_dispatch.dsp_valid[lane]) begin
        alloc_cycle[tpf_tb.dut.u_dispatch.dsp_seq[lane*SEQ_W +: SEQ_W]] = now;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (tpf_tb.dut.res_valid[b]) begin
        result_cycle[tpf_tb.dut.res_seq[b*SEQ_W +: SEQ_W]] = now;
      end
    end
    if (window) begin
      int head;
      head = head_entry();
      for (int lane = 0; lane < LANES; lane++) begin
        if (tpf_tb.dut.u_order_buffer.lane_go[lane]) begin
          int entry;
          entry = (head + lane) % OB_DEPTH;
          released++;
          life_sum += now - alloc_cycle[entry];
          to_result_sum += result_cycle[entry] - alloc_cycle[entry];
        end
      end
    end
  end

  // Banks
  `define THROUGHPUT_BANK(N) \
    throughput_bank_probe u_bank``N ( \
      .clk(clk), \
      .window(window), \
      .candidate_valid(tpf_tb.dut.u_bank``N.u_dispatch_buffer.candidate_valid), \
      .eligible(tpf_tb.dut.u_bank``N.u_dispatch_buffer.eligible), \
      .port_free(tpf_tb.dut.u_bank``N.u_dispatch_buffer.port_free), \
      .issue_valid(tpf_tb.dut.u_bank``N.lookup_issue), \
      .issue_event(tpf_tb.dut.u_bank``N.lookup_op == OP_EVENT), \
      .sp_lookup(tpf_tb.dut.u_bank``N.release_sp_lookup), \
      .bypass_possible(tpf_tb.dut.u_bank``N.u_release_queue.bypass_possible), \
      .ps_write(tpf_tb.dut.u_bank``N.release_ps_write), \
      .sp_write(tpf_tb.dut.u_bank``N.release_sp_write), \
      .buffered(tpf_tb.dut.u_bank``N.u_dispatch_buffer.count), \
      .ps_queued(tpf_tb.dut.u_bank``N.u_release_queue.ps_count), \
      .sp_queued(tpf_tb.dut.u_bank``N.u_release_queue.sp_count) \
    );

  `THROUGHPUT_BANK(0)
  `THROUGHPUT_BANK(1)
  `THROUGHPUT_BANK(2)
  `THROUGHPUT_BANK(3)
  `THROUGHPUT_BANK(4)
  `THROUGHPUT_BANK(5)
  `THROUGHPUT_BANK(6)
  `THROUGHPUT_BANK(7)

  `define THROUGHPUT_BANK_CLEAR(N) u_bank``N.clear();

  function automatic real percent(longint part, longint whole);
    return (whole > 0) ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  // Report at the end of each window
  initial begin
    forever begin
      @(posedge window);
      clear();
      `THROUGHPUT_BANK_CLEAR(0)
      `THROUGHPUT_BANK_CLEAR(1)
      `THROUGHPUT_BANK_CLEAR(2)
      `THROUGHPUT_BANK_CLEAR(3)
      `THROUGHPUT_BANK_CLEAR(4)
      `THROUGHPUT_BANK_CLEAR(5)
      `THROUGHPUT_BANK_CLEAR(6)
      `THROUGHPUT_BANK_CLEAR(7)
      @(negedge window);
      report();
    end
  end

  `define THROUGHPUT_TOTAL(FIELD) \
    (u_bank0.FIELD + u_bank1.FIELD + u_bank2.FIELD + u_bank3.FIELD + \
     u_bank4.FIELD + u_bank5.FIELD + u_bank6.FIELD + u_bank7.FIELD)

  task automatic report();
    longint port_cycles;
    longint lookups;
    port_cycles = `THROUGHPUT_TOTAL(cycles);
    lookups = `THROUGHPUT_TOTAL(arrivals);
    $display("PROBE dispatch   rows taken %5.1f%%, empty %4.1f%%, held by order-buffer room %4.1f/%4.1f, credits %4.1f/%4.1f, metadata wait %4.1f/%4.1f (%% of cycles, slot 0/1)",
             percent(pops, cycles), percent(head_empty, cycles), percent(stall_room[0], cycles),
             percent(stall_room[1], cycles), percent(stall_credit[0], cycles), percent(stall_credit[1], cycles),
             percent(stall_block[0], cycles), percent(stall_block[1], cycles));
    $display("PROBE metadata   lane %5.3f a cycle, offer waiting %4.1f%% of cycles; order buffer %5.2f entries in use",
             real'(md_go) / real'(cycles), percent(md_waiting, cycles), real'(ob_used_sum) / real'(cycles));
    $display("PROBE release    0/1/2/3 lanes %4.1f/%4.1f/%4.1f/%4.1f%%; stopped by a missing PS result %4.1f (busy set %4.1f, free set %4.1f, in flight %4.1f), TU %4.1f, empty %4.1f, bank limit %4.1f, release credits %4.1f, TU queue %4.1f (%% of cycles)",
             percent(released_hist[0], cycles), percent(released_hist[1], cycles), percent(released_hist[2], cycles),
             percent(released_hist[3], cycles), percent(stop_ps, cycles), percent(ps_busy, cycles),
             percent(ps_free, cycles), percent(ps_flight, cycles), percent(stop_tu, cycles),
             percent(stop_empty, cycles), percent(stop_bank, cycles), percent(stop_credit, cycles),
             percent(stop_queue, cycles));
    $display("PROBE entries    %5.3f released a cycle, %5.2f cycles from dispatch to release, %5.2f of them to the PS result",
             real'(released) / real'(cycles), real'(life_sum) / real'(released), real'(to_result_sum) / real'(released));
    $display("PROBE SRAM port  SP lookup %4.1f, PS write %4.1f, SP write %4.1f, event lookup %4.1f, metadata lookup %4.1f, idle %4.1f (claimed %3.1f, busy sets %3.1f) (%% of bank cycles)",
             percent(`THROUGHPUT_TOTAL(use_sp_lookup), port_cycles), percent(`THROUGHPUT_TOTAL(use_ps_write), port_cycles),
             percent(`THROUGHPUT_TOTAL(use_sp_write), port_cycles), percent(`THROUGHPUT_TOTAL(use_event_lookup), port_cycles),
             percent(`THROUGHPUT_TOTAL(use_md_lookup), port_cycles),
             percent(`THROUGHPUT_TOTAL(idle_claimed) + `THROUGHPUT_TOTAL(idle_busy) + `THROUGHPUT_TOTAL(idle_empty), port_cycles),
             percent(`THROUGHPUT_TOTAL(idle_claimed), port_cycles), percent(`THROUGHPUT_TOTAL(idle_busy), port_cycles));
    $display("PROBE lookups    wait %4.2f cycles each on a busy set, %4.2f for the port, %4.2f behind an older lookup; %4.2f buffered, %4.2f PS and %4.2f SP operations queued a bank",
             real'(`THROUGHPUT_TOTAL(wait_busy)) / real'(lookups), real'(`THROUGHPUT_TOTAL(wait_port)) / real'(lookups),
             real'(`THROUGHPUT_TOTAL(wait_older)) / real'(lookups),
             real'(`THROUGHPUT_TOTAL(buffered_sum)) / real'(port_cycles),
             real'(`THROUGHPUT_TOTAL(ps_queued_sum)) / real'(port_cycles),
             real'(`THROUGHPUT_TOTAL(sp_queued_sum)) / real'(port_cycles));
  endtask

endmodule

bind tpf_tb throughput_probe u_throughput_probe ();
