// Release queue of a map bank
// The release lanes' operations for this bank are queued in lane order, and within a lane as PS operation,
// SP invalidate, SP write and SP lookup. The two oldest are kept in registers, so the filter is read from flops.
// The head is popped every cycle, and the next operation with it when the head needs no SRAM port and at most
// one of the two is an SP filter operation. An SP lookup that finds the queue empty takes the SRAM port in the
// cycle after it arrives.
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
  localparam int CANDIDATES = LANES * 4;

  // Kind codes: bit 2 marks the SP map, PS operations keep their release code
  localparam logic [2:0] KIND_SP_INVALIDATE = 3'b100;
  localparam logic [2:0] KIND_SP_WRITE = 3'b101;
  localparam logic [2:0] KIND_SP_LOOKUP = 3'b110;

  typedef struct packed {
    logic [2:0] kind;
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
    logic [LINE_W-1:0] line;
    logic [SA_W-1:0] sa;
    logic [CONF_W-1:0] conf;
  } entry_t;

  function automatic logic needs_sram(input logic [2:0] kind);
    return (kind[1:0] == PSREL_WRITE) || (kind == KIND_SP_LOOKUP);
  endfunction

  function automatic logic is_sp_filter(input logic [2:0] kind);
    return (kind == KIND_SP_INVALIDATE) || (kind == KIND_SP_WRITE);
  endfunction

  // Incoming operations in queue order
  entry_t candidate [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_valid[lane*4] = ps_valid[lane] && (ps_target_bank[lane] == bank_id);
      candidate[lane*4] = '{kind: {1'b0, ps_op[lane]}, set: ps_set(ps_line[lane]), way: ps_way[lane],
                            line: ps_line[lane], sa: ps_sa[lane], conf: ps_conf[lane]};

      candidate_valid[lane*4+1] = spi_valid[lane] && (spi_target_bank[lane] == bank_id);
      candidate[lane*4+1] = '{kind: KIND_SP_INVALIDATE, set: sp_set(spi_sa[lane]), way: '0,
                              line: '0, sa: spi_sa[lane], conf: '0};

      candidate_valid[lane*4+2] = spw_valid[lane] && (spw_target_bank[lane] == bank_id);
      candidate[lane*4+2] = '{kind: KIND_SP_WRITE, set: sp_set(spw_sa[lane]), way: '0,
                              line: spw_line[lane], sa: spw_sa[lane], conf: '0};

      candidate_valid[lane*4+3] = spl_valid[lane] && (spl_target_bank[lane] == bank_id);
      candidate[lane*4+3] = '{kind: KIND_SP_LOOKUP, set: sp_set(spl_sa[lane]), way: '0,
                              line: '0, sa: spl_sa[lane], conf: '0};
    end
  end

  // Compaction into at most four slots
  logic [1:0] candidate_rank [CANDIDATES];
  entry_t incoming [ENQUEUE];
  logic [2:0] incoming_count;
  logic [1:0] lane_base [LANES];

  // Ranks count modulo four, which is enough because at most four operations arrive
  always_comb begin
    lane_base[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      lane_base[lane] = lane_base[lane-1] + 2'($countones(candidate_valid[(lane-1)*4 +: 4]));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        candidate_rank[lane*4+kind] = lane_base[lane];
        for (int earlier = 0; earlier < kind; earlier++) begin
          candidate_rank[lane*4+kind] = candidate_rank[lane*4+kind] + 2'(candidate_valid[lane*4+earlier]);
        end
      end
    end
  end

  // The oldest one by a find-first, which is shallower than the ranks
  logic [CANDIDATES-1:0] first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      first[c] = candidate_valid[c] && !seen;
      seen = seen || candidate_valid[c];
    end
  end

  always_comb begin
    incoming[0] = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (first[c]) begin
        incoming[0] = incoming[0] | candidate[c];
      end
    end
    for (int k = 1; k < ENQUEUE; k++) begin
      incoming[k] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate_valid[c] && candidate_rank[c] == 2'(k)) begin
          incoming[k] = incoming[k] | candidate[c];
        end
      end
    end
    incoming_count = 3'($countones(candidate_valid));
  end

  // Queue storage with registered copies of its two oldest entries
  entry_t queue [DEPTH];
  entry_t head0;
  entry_t head1;
  logic [PTR_W-1:0] head;
  logic [COUNT_W-1:0] count;
  logic [PTR_W-1:0] tail;
  logic [COUNT_W-1:0] total;

  assign tail = head + PTR_W'(count);
  assign total = count + COUNT_W'(incoming_count);

  // An SP lookup that arrives at an empty queue goes straight to the SRAM port
  logic bypass;

  logic first_is_lookup;

  always_comb begin
    first_is_lookup = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_is_lookup = first_is_lookup || first[lane*4+3];
    end
  end

  assign bypass = (count == '0) && first_is_lookup;

  // Pop decision
  logic head0_valid;
  logic head1_valid;
  logic head0_sram;
  logic head1_sram;
  logic head0_filter;
  logic head1_filter;
  logic head0_hazard;
  logic head1_hazard;
  logic pop0;
  logic pop1;

  assign head0_valid = count != '0;
  assign head1_valid = count > COUNT_W'(1);
  assign head0_sram = needs_sram(head0.kind);
  assign head1_sram = needs_sram(head1.kind);
  assign head0_filter = is_sp_filter(head0.kind);
  assign head1_filter = is_sp_filter(head1.kind);

  // An SP write waits one cycle behind an SP lookup of its set, because the lookup's replacement update
  // lands at the end of the cycle in which the write would choose its way.
  assign head0_hazard = (head0.kind == KIND_SP_WRITE) && lookup_stage_valid && (head0.set == lookup_stage_set);
  assign head1_hazard = (head1.kind == KIND_SP_WRITE) && lookup_stage_valid && (head1.set == lookup_stage_set);

  assign pop0 = head0_valid ? !head0_hazard : bypass;
  assign pop1 = pop0 && head1_valid && !head0_sram && !(head0_filter && head1_filter) && !head1_hazard;
  assign pop_count = {pop0 && pop1, pop0 ^ pop1};

  // PS operations
  assign ps_done_valid[0] = pop0 && head0_valid && !head0.kind[2];
  assign ps_done_op[0] = head0.kind[1:0];
  assign ps_done_set[0] = head0.set;
  assign ps_done_way[0] = head0.way;
  assign ps_done_valid[1] = pop1 && !head1.kind[2];
  assign ps_done_op[1] = head1.kind[1:0];
  assign ps_done_set[1] = head1.set;
  assign ps_done_way[1] = head1.way;

  // SP filter operation
  assign sp_filter_valid = (pop0 && head0_valid && head0_filter) || (pop1 && head1_filter);
  assign sp_filter_write = head0_filter ? (head0.kind == KIND_SP_WRITE) : (head1.kind == KIND_SP_WRITE);
  assign sp_filter_set = head0_filter ? head0.set : head1.set;
  assign sp_filter_sa = head0_filter ? head0.sa : head1.sa;

  // SRAM operation
  entry_t sram_entry;

  always_comb begin
    if (!head0_valid) begin
      sram_entry = incoming[0];
    end else if (head0_sram) begin
      sram_entry = head0;
    end else begin
      sram_entry = head1;
    end
  end

  assign sram_valid = bypass || (pop0 && head0_valid && head0_sram) || (pop1 && head1_sram);
  assign sram_ps_write = sram_valid && !sram_entry.kind[2];
  assign sram_sp_write = sram_valid && (sram_entry.kind == KIND_SP_WRITE);
  assign sram_sp_lookup = sram_valid && (sram_entry.kind == KIND_SP_LOOKUP);
  assign sram_set = sram_entry.set;
  assign sram_way = sram_entry.way;
  assign sram_line = sram_entry.line;
  assign sram_sa = sram_entry.sa;
  assign sram_conf = sram_entry.conf;

  // Enqueue at the tail
  entry_t rotated [ENQUEUE];

  always_comb begin
    for (int j = 0; j < ENQUEUE; j++) begin
      rotated[j] = incoming[2'(j) - tail[1:0]];
    end
  end

  // Operations popped at once are still written, behind the new head, so the write enables depend on the
  // incoming count alone.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((PTR_W'(i) - tail) < PTR_W'(incoming_count)) begin
        queue[i] <= rotated[i % ENQUEUE];
      end
    end
  end

  // Head copies: the two oldest operations after the pops
  // The arrivals come last, so each copy picks its arrival by one select on the pop count and the count.
  logic [2:0] next_position [2];
  logic [1:0] next_arrival [2];
  entry_t next_stored [2];
  entry_t next_head [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      next_position[r] = 3'(pop_count) + 3'(r);
      next_arrival[r] = 2'(COUNT_W'(next_position[r]) - count);
      case (next_position[r])
        3'd0: next_stored[r] = head0;
        3'd1: next_stored[r] = head1;
        default: next_stored[r] = queue[head + PTR_W'(next_position[r])];
      endcase
      next_head[r] = (COUNT_W'(next_position[r]) < count) ? next_stored[r] : incoming[next_arrival[r]];
    end
  end

  always_ff @(posedge clk) begin
    head0 <= next_head[0];
    head1 <= next_head[1];
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + PTR_W'(pop_count);
      count <= total - COUNT_W'(pop_count);
    end
  end

endmodule
