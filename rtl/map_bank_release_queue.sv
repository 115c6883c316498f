// Release queue of a map bank
// PS and SP operations act on separate maps, so we keep them in two in-order queues that share the bank's release
// credits, each with its two oldest entries in registers so the filter is read from flops. SP lookups take the SRAM
// port first, and PS and SP writes alternate when both wait. An arriving SP lookup reads the SRAM at once when no
// older lookup waits and no older SP operation of its SP set is pending, and is then queued as done.
// PS and SP writes give way to PS lookups, because the order buffer waits for lookups and not for writes. They
// do so in a cycle in which a lookup arrives and after a cycle in which a lookup of a free set was left waiting,
// but not after a cycle in which a buffered lookup waited for a busy set, whose write may be queued here, and
// never once the queues hold WRITE_WATERMARK entries.
module map_bank_release_queue
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANK_W-1:0] bank_id,

  input  logic [LANES-1:0] ps_valid,
  input  logic [LANES-1:0][BANK_W-1:0] ps_target_bank,
  input  logic [LANES-1:0][1:0] ps_op,
  input  logic [LANES-1:0][WAY_W-1:0] ps_way,
  input  logic [LANES-1:0][LINE_W-1:0] ps_line,
  input  logic [LANES-1:0][SA_W-1:0] ps_sa,
  input  logic [LANES-1:0][CONF_W-1:0] ps_conf,
  input  logic [LANES-1:0] spi_valid,
  input  logic [LANES-1:0][BANK_W-1:0] spi_target_bank,
  input  logic [LANES-1:0][SA_W-1:0] spi_sa,
  input  logic [LANES-1:0] spw_valid,
  input  logic [LANES-1:0][BANK_W-1:0] spw_target_bank,
  input  logic [LANES-1:0][SA_W-1:0] spw_sa,
  input  logic [LANES-1:0][LINE_W-1:0] spw_line,
  input  logic [LANES-1:0] spl_valid,
  input  logic [LANES-1:0][BANK_W-1:0] spl_target_bank,
  input  logic [LANES-1:0][SA_W-1:0] spl_sa,

  // Lookups waiting in the dispatch buffer
  input  logic lookup_arriving,
  input  logic lookup_left,
  input  logic lookup_blocked,

  // SP lookup in the compare stage
  input  logic lookup_stage_valid,
  input  logic [SET_W-1:0] lookup_stage_set,

  // PS operations performed
  output logic [1:0] ps_done_valid,
  output logic [1:0][1:0] ps_done_op,
  output logic [1:0][SET_W-1:0] ps_done_set,
  output logic [1:0][WAY_W-1:0] ps_done_way,

  // SP filter operation
  output logic sp_filter_valid,
  output logic sp_filter_write,
  output logic [SET_W-1:0] sp_filter_set,
  output logic [SA_W-1:0] sp_filter_sa,

  // SRAM operation
  output logic port_claim,
  output logic sram_valid,
  output logic sram_ps_write,
  output logic sram_sp_write,
  output logic sram_sp_lookup,
  output logic [SET_W-1:0] sram_set,
  output logic [WAY_W-1:0] sram_way,
  output logic [LINE_W-1:0] sram_line,
  output logic [SA_W-1:0] sram_sa,
  output logic [CONF_W-1:0] sram_conf,

  output logic [1:0] pop_count
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 4;
  localparam int COUNT_W = 5;
  localparam int ENQUEUE = 4;
  localparam int SP_CANDIDATES = LANES * 3;
  localparam int WRITE_WATERMARK = 12;

  // SP kinds, where a done lookup has already read the SRAM and only holds its credit
  localparam logic [1:0] SP_INVALIDATE = 2'b00;
  localparam logic [1:0] SP_WRITE = 2'b01;
  localparam logic [1:0] SP_LOOKUP = 2'b10;
  localparam logic [1:0] SP_DONE = 2'b11;

  typedef struct packed {
    logic [1:0] op;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
  } ps_entry_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [SET_W-1:0] set;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
  } sp_entry_t;

  // PS arrivals
  logic [LANES-1:0] ps_here;
  ps_entry_t ps_candidate [LANES];
  ps_entry_t ps_incoming [ENQUEUE];
  logic [2:0] ps_incoming_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ps_here[lane] = ps_valid[lane] && (ps_target_bank[lane] == bank_id);
      ps_candidate[lane] = '{op: ps_op[lane], set: ps_set(ps_line[lane]), way: ps_way[lane], line: ps_line[lane],
                             sa: ps_sa[lane], conf: ps_conf[lane]};
    end
  end

  always_comb begin
    for (int k = 0; k < ENQUEUE; k++) begin
      ps_incoming[k] = '0;
    end
    ps_incoming[0] = ps_here[0] ? ps_candidate[0] : ps_here[1] ? ps_candidate[1] : ps_candidate[2];
    ps_incoming[1] = (ps_here[0] && ps_here[1]) ? ps_candidate[1] : ps_candidate[2];
    ps_incoming[2] = ps_candidate[2];
    ps_incoming_count = 3'($countones(ps_here));
  end

  // SP arrivals, in lane order and within a lane as invalidate, write, lookup
  logic [LANES-1:0] spi_here;
  logic [LANES-1:0] spw_here;
  logic [LANES-1:0] spl_here;
  logic [LANES-1:0] lookup_first;
  logic [LANES-1:0] lookup_before;
  sp_entry_t sp_candidate [SP_CANDIDATES];
  logic [SP_CANDIDATES-1:0] sp_candidate_valid;
  logic [SP_CANDIDATES-1:0] sp_candidate_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      spi_here[lane] = spi_valid[lane] && (spi_target_bank[lane] == bank_id);
      spw_here[lane] = spw_valid[lane] && (spw_target_bank[lane] == bank_id);
      spl_here[lane] = spl_valid[lane] && (spl_target_bank[lane] == bank_id);
      lookup_before[lane] = seen;
      lookup_first[lane] = spl_here[lane] && !seen;
      seen = seen || spl_here[lane];

      sp_candidate[lane*3] = '{kind: SP_INVALIDATE, set: sp_set(spi_sa[lane]), line: '0, sa: spi_sa[lane]};
      sp_candidate[lane*3+1] = '{kind: SP_WRITE, set: sp_set(spw_sa[lane]), line: spw_line[lane], sa: spw_sa[lane]};
      sp_candidate[lane*3+2] = '{kind: SP_LOOKUP, set: sp_set(spl_sa[lane]), line: '0, sa: spl_sa[lane]};
      sp_candidate_valid[lane*3] = spi_here[lane];
      sp_candidate_valid[lane*3+1] = spw_here[lane];
      sp_candidate_valid[lane*3+2] = spl_here[lane];
      sp_candidate_first[lane*3] = 1'b0;
      sp_candidate_first[lane*3+1] = 1'b0;
      sp_candidate_first[lane*3+2] = lookup_first[lane];
    end
  end

  // Ranks count modulo four, which is enough because at most four operations arrive
  logic [1:0] sp_rank [SP_CANDIDATES];
  logic [SP_CANDIDATES-1:0] sp_first;
  sp_entry_t sp_arrival [ENQUEUE];
  logic [ENQUEUE-1:0] sp_arrival_first;
  logic [2:0] sp_incoming_count;

  always_comb begin
    logic [1:0] rank;
    logic seen;
    rank = '0;
    seen = 1'b0;
    for (int c = 0; c < SP_CANDIDATES; c++) begin
      sp_rank[c] = rank;
      rank = rank + 2'(sp_candidate_valid[c]);
      sp_first[c] = sp_candidate_valid[c] && !seen;
      seen = seen || sp_candidate_valid[c];
    end
  end

  always_comb begin
    sp_arrival[0] = '0;
    sp_arrival_first[0] = 1'b0;
    for (int c = 0; c < SP_CANDIDATES; c++) begin
      if (sp_first[c]) begin
        sp_arrival[0] = sp_arrival[0] | sp_candidate[c];
        sp_arrival_first[0] = sp_arrival_first[0] | sp_candidate_first[c];
      end
    end
    for (int k = 1; k < ENQUEUE; k++) begin
      sp_arrival[k] = '0;
      sp_arrival_first[k] = 1'b0;
      for (int c = 0; c < SP_CANDIDATES; c++) begin
        if (sp_candidate_valid[c] && sp_rank[c] == 2'(k)) begin
          sp_arrival[k] = sp_arrival[k] | sp_candidate[c];
          sp_arrival_first[k] = sp_arrival_first[k] | sp_candidate_first[c];
        end
      end
    end
    sp_incoming_count = 3'($countones(sp_candidate_valid));
  end

  // PS queue
  ps_entry_t ps_queue [DEPTH];
  ps_entry_t ps_head0;
  ps_entry_t ps_head1;
  logic [PTR_W-1:0] ps_head;
  logic [COUNT_W-1:0] ps_count;
  logic [PTR_W-1:0] ps_tail;

  assign ps_tail = ps_head + PTR_W'(ps_count);

  // SP queue
  sp_entry_t sp_queue [DEPTH];
  sp_entry_t sp_head0;
  sp_entry_t sp_head1;
  logic [PTR_W-1:0] sp_head;
  logic [COUNT_W-1:0] sp_count;
  logic [PTR_W-1:0] sp_tail;
  logic [COUNT_W-1:0] sp_lookups;

  assign sp_tail = sp_head + PTR_W'(sp_count);

  // Early lookup
  // The first arriving lookup may skip SP operations of other SP sets, which touch none of its state. It waits
  // behind any queued lookup, so lookups keep their order, and behind anything of its own SP set.
  logic [SET_W-1:0] lookup_set;
  logic [SA_W-1:0] lookup_sa;
  logic [PTR_W-1:0] sp_offset [DEPTH];
  logic [DEPTH-1:0] queue_conflict;
  logic [LANES-1:0] arrival_conflict;
  logic bypass_possible;
  logic bypass;

  always_comb begin
    lookup_set = '0;
    lookup_sa = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_first[lane]) begin
        lookup_set = lookup_set | sp_set(spl_sa[lane]);
        lookup_sa = lookup_sa | spl_sa[lane];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      sp_offset[i] = PTR_W'(i) - sp_head;
      queue_conflict[i] = ({1'b0, sp_offset[i]} < sp_count) && !sp_queue[i].kind[1] && (sp_queue[i].set == lookup_set);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_conflict[lane] = !lookup_before[lane] &&
                               ((spi_here[lane] && sp_set(spi_sa[lane]) == lookup_set) ||
                                (spw_here[lane] && sp_set(spw_sa[lane]) == lookup_set));
    end
  end

  assign bypass_possible = (|spl_here) && (sp_lookups == '0);
  assign bypass = bypass_possible && !(|queue_conflict) && !(|arrival_conflict);

  // The done mark is the last step, so the arrival order above does not wait for the conflict search
  sp_entry_t sp_incoming [ENQUEUE];

  always_comb begin
    for (int k = 0; k < ENQUEUE; k++) begin
      sp_incoming[k] = sp_arrival[k];
      sp_incoming[k].kind[0] = sp_arrival[k].kind[0] || (sp_arrival_first[k] && bypass);
    end
  end

  // Head state
  logic ps_h0_valid;
  logic ps_h1_valid;
  logic ps_h0_write;
  logic ps_h1_write;
  logic sp_h0_valid;
  logic sp_h1_valid;
  logic sp_h0_hazard;
  logic sp_h1_hazard;

  assign ps_h0_valid = ps_count != '0;
  assign ps_h1_valid = ps_count > COUNT_W'(1);
  assign ps_h0_write = ps_head0.op == PSREL_WRITE;
  assign ps_h1_write = ps_head1.op == PSREL_WRITE;
  assign sp_h0_valid = sp_count != '0;
  assign sp_h1_valid = sp_count > COUNT_W'(1);

  // An SP write waits one cycle behind an SP lookup of its set, because the lookup's replacement update
  // lands at the end of the cycle in which the write would choose its way.
  assign sp_h0_hazard = lookup_stage_valid && (sp_head0.set == lookup_stage_set);
  assign sp_h1_hazard = lookup_stage_valid && (sp_head1.set == lookup_stage_set);

  // Ready operations
  // An invalidate goes beside the lookup behind it, whose compare then sees the cleared ways. The PS queue pops
  // its second entry only when the SP queue cannot, so at most three entries leave in a cycle.
  logic sp_h0_quiet;
  logic sp_pair;
  logic sp_lookup_ready;
  logic sp_write_ready;
  logic ps_pair;
  logic ps_write_ready;

  assign sp_h0_quiet = sp_head0.kind == SP_INVALIDATE || sp_head0.kind == SP_DONE;
  assign sp_pair = sp_h1_valid && (sp_head0.kind == SP_DONE || sp_head1.kind == SP_DONE ||
                                   (sp_head0.kind == SP_INVALIDATE && sp_head1.kind == SP_LOOKUP));
  assign sp_lookup_ready = sp_h0_valid && (sp_head0.kind == SP_LOOKUP ||
                                           (sp_h1_valid && sp_head1.kind == SP_LOOKUP && sp_h0_quiet));
  assign sp_write_ready = sp_h0_valid && ((sp_head0.kind == SP_WRITE && !sp_h0_hazard) ||
                                          (sp_head0.kind == SP_DONE && sp_h1_valid &&
                                           sp_head1.kind == SP_WRITE && !sp_h1_hazard));
  assign ps_pair = ps_h1_valid && !ps_h0_write && !sp_pair;
  assign ps_write_ready = ps_h0_valid && (ps_h0_write || (ps_pair && ps_h1_write));

  // SRAM arbiter
  logic lookup_claim;
  logic ps_write_grant;
  logic sp_write_grant;
  logic prefer_sp;

  logic write_hold;
  logic write_blocked;
  logic write_urgent;
  logic write_yield;
  logic ps_write_asks;
  logic sp_write_asks;

  assign write_yield = write_hold || (lookup_arriving && !write_blocked && !write_urgent);
  assign lookup_claim = bypass_possible || sp_lookup_ready;
  assign ps_write_asks = ps_write_ready && !write_yield;
  assign sp_write_asks = sp_write_ready && !write_yield;
  assign ps_write_grant = !lookup_claim && ps_write_asks && !(sp_write_asks && prefer_sp);
  assign sp_write_grant = !lookup_claim && sp_write_asks && !(ps_write_asks && !prefer_sp);
  assign port_claim = lookup_claim || ps_write_asks || sp_write_asks;

  // Write hold, blocked lookups and watermark of the next cycle
  // The decision of a cycle takes only registers and the arrival flags, so that the SRAM select and the pops
  // do not wait for the busy bits of the buffered lookups.
  logic [COUNT_W-1:0] queued_next;
  logic urgent_next;

  assign queued_next = ps_count + COUNT_W'(ps_incoming_count) + sp_count + COUNT_W'(sp_incoming_count);
  assign urgent_next = queued_next >= COUNT_W'(WRITE_WATERMARK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
      write_blocked <= 1'b0;
      write_urgent <= 1'b0;
    end else begin
      write_hold <= lookup_left && !lookup_blocked && !urgent_next;
      write_blocked <= lookup_blocked;
      write_urgent <= urgent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_sp <= 1'b0;
    end else if (ps_write_grant && sp_write_asks) begin
      prefer_sp <= 1'b1;
    end else if (sp_write_grant && ps_write_asks) begin
      prefer_sp <= 1'b0;
    end
  end

  // Pops
  logic ps_pop0;
  logic ps_pop1;
  logic sp_pop0;
  logic sp_pop1;

  assign ps_pop0 = ps_h0_valid && (!ps_h0_write || ps_write_grant);
  assign ps_pop1 = ps_pair && (!ps_h1_write || ps_write_grant);
  assign sp_pop0 = sp_h0_valid && (sp_head0.kind != SP_WRITE || sp_write_grant);
  assign sp_pop1 = sp_pop0 && sp_h1_valid &&
                   (sp_head1.kind == SP_DONE ||
                    (sp_head1.kind == SP_LOOKUP && sp_h0_quiet) ||
                    (sp_head0.kind == SP_DONE && (sp_head1.kind == SP_INVALIDATE || sp_write_grant)));

  logic [1:0] ps_pops;
  logic [1:0] sp_pops;

  assign ps_pops = {ps_pop0 && ps_pop1, ps_pop0 ^ ps_pop1};
  assign sp_pops = {sp_pop0 && sp_pop1, sp_pop0 ^ sp_pop1};
  assign pop_count = ps_pops + sp_pops;

  // PS operations
  assign ps_done_valid[0] = ps_pop0;
  assign ps_done_op[0] = ps_head0.op;
  assign ps_done_set[0] = ps_head0.set;
  assign ps_done_way[0] = ps_head0.way;
  assign ps_done_valid[1] = ps_pop1;
  assign ps_done_op[1] = ps_head1.op;
  assign ps_done_set[1] = ps_head1.set;
  assign ps_done_way[1] = ps_head1.way;

  // SP filter operation
  logic sp_h0_filter;
  logic sp_h1_filter;

  assign sp_h0_filter = !sp_head0.kind[1];
  assign sp_h1_filter = !sp_head1.kind[1];
  assign sp_filter_valid = (sp_pop0 && sp_h0_filter) || (sp_pop1 && sp_h1_filter);
  assign sp_filter_write = sp_h0_filter ? sp_head0.kind[0] : sp_head1.kind[0];
  assign sp_filter_set = sp_h0_filter ? sp_head0.set : sp_head1.set;
  assign sp_filter_sa = sp_h0_filter ? sp_head0.sa : sp_head1.sa;

  // SRAM operation
  // The early lookup's own select is the claim, so a lookup that must wait leaves the port idle for a cycle.
  ps_entry_t ps_sram;
  sp_entry_t sp_sram;

  assign ps_sram = ps_h0_write ? ps_head0 : ps_head1;
  assign sp_sram = (sp_head0.kind == SP_LOOKUP || sp_head0.kind == SP_WRITE) ? sp_head0 : sp_head1;

  assign sram_valid = bypass || sp_lookup_ready || ps_write_grant || sp_write_grant;
  assign sram_ps_write = ps_write_grant;
  assign sram_sp_write = sp_write_grant;
  assign sram_sp_lookup = bypass || sp_lookup_ready;
  assign sram_set = bypass_possible ? lookup_set : ps_write_grant ? ps_sram.set : sp_sram.set;
  assign sram_way = ps_sram.way;
  assign sram_line = ps_write_grant ? ps_sram.line : sp_sram.line;
  assign sram_sa = bypass_possible ? lookup_sa : ps_write_grant ? ps_sram.sa : sp_sram.sa;
  assign sram_conf = ps_sram.conf;

  // Enqueue at the tails
  // Entries popped at once are still written, behind the new head, so the write enables depend on the
  // arrival counts alone.
  ps_entry_t ps_rotated [ENQUEUE];
  sp_entry_t sp_rotated [ENQUEUE];

  always_comb begin
    for (int j = 0; j < ENQUEUE; j++) begin
      ps_rotated[j] = ps_incoming[2'(j) - ps_tail[1:0]];
      sp_rotated[j] = sp_incoming[2'(j) - sp_tail[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((PTR_W'(i) - ps_tail) < PTR_W'(ps_incoming_count)) begin
        ps_queue[i] <= ps_rotated[i % ENQUEUE];
      end
      if ((PTR_W'(i) - sp_tail) < PTR_W'(sp_incoming_count)) begin
        sp_queue[i] <= sp_rotated[i % ENQUEUE];
      end
    end
  end

  // Head copies: the two oldest entries after the pops
  // The arrivals come last, so each copy picks its arrival by one select on the pop count and the count.
  logic [2:0] ps_position [2];
  logic [2:0] sp_position [2];
  ps_entry_t ps_stored [2];
  sp_entry_t sp_stored [2];
  ps_entry_t ps_next_head [2];
  sp_entry_t sp_next_head [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ps_position[r] = 3'(ps_pops) + 3'(r);
      case (ps_position[r])
        3'd0: ps_stored[r] = ps_head0;
        3'd1: ps_stored[r] = ps_head1;
        default: ps_stored[r] = ps_queue[ps_head + PTR_W'(ps_position[r])];
      endcase
      ps_next_head[r] = (COUNT_W'(ps_position[r]) < ps_count) ? ps_stored[r] :
                        ps_incoming[2'(COUNT_W'(ps_position[r]) - ps_count)];

      sp_position[r] = 3'(sp_pops) + 3'(r);
      case (sp_position[r])
        3'd0: sp_stored[r] = sp_head0;
        3'd1: sp_stored[r] = sp_head1;
        default: sp_stored[r] = sp_queue[sp_head + PTR_W'(sp_position[r])];
      endcase
      sp_next_head[r] = (COUNT_W'(sp_position[r]) < sp_count) ? sp_stored[r] :
                        sp_incoming[2'(COUNT_W'(sp_position[r]) - sp_count)];
    end
  end

  always_ff @(posedge clk) begin
    ps_head0 <= ps_next_head[0];
    ps_head1 <= ps_next_head[1];
    sp_head0 <= sp_next_head[0];
    sp_head1 <= sp_next_head[1];
  end

  // Pointers and the count of lookups still to read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_head <= '0;
      ps_count <= '0;
      sp_head <= '0;
      sp_count <= '0;
      sp_lookups <= '0;
    end else begin
      ps_head <= ps_head + PTR_W'(ps_pops);
      ps_count <= ps_count + COUNT_W'(ps_incoming_count) - COUNT_W'(ps_pops);
      sp_head <= sp_head + PTR_W'(sp_pops);
      sp_count <= sp_count + COUNT_W'(sp_incoming_count) - COUNT_W'(sp_pops);
      sp_lookups <= sp_lookups + COUNT_W'($countones(spl_here)) - COUNT_W'(bypass) - COUNT_W'(sp_lookup_ready);
    end
  end

endmodule
