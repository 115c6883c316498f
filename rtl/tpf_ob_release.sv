// Release packer: which of the three head lanes go this cycle, and the banks' release credits.
// A lane goes when its entry is ready, every older lane goes, and the operations the lanes so far may send
// fit every bank's limit of four a cycle, its credits and the TU write queues. The check counts what a lane
// may send before its SA compare is known, so go never waits for the compare. The counts are kept as
// thermometer codes, which turns the sums and the limit compare into two levels of logic each.
module tpf_ob_release
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_tu_reserve,
  input  logic [LANES*2-1:0] lane_tu_bank,
  input  logic [LANES*NUM_BANKS-1:0] lane_ps_mask,
  input  logic [LANES*NUM_BANKS-1:0] reserve_spi_mask,
  input  logic [LANES*NUM_BANKS-1:0] reserve_spw_mask,
  input  logic [LANES*NUM_BANKS-1:0] reserve_spl_mask,
  input  logic [TU_BANKS*3-1:0] queue_fill,
  input  logic [NUM_BANKS*2-1:0] crd_rel,

  // Operations in the release register, one valid and bank for each of PS, SPI, SPW, SPL a lane
  input  logic [LANES*4-1:0] sent_valid,
  input  logic [LANES*4*BANK_W-1:0] sent_bank,

  output logic [LANES-1:0] lane_go
);

  localparam int REL_DEPTH = 16;
  localparam int BANK_LIMIT = 4;
  localparam int CREDIT_W = $clog2(REL_DEPTH + 1);

  logic [NUM_BANKS*2-1:0] returned;
  logic [CREDIT_W-1:0] credit [NUM_BANKS];
  logic [BANK_LIMIT:0] limit_is [NUM_BANKS];
  logic [BANK_LIMIT:1] reserved_held [NUM_BANKS];
  logic [BANK_LIMIT:1] reserved_for [LANES][NUM_BANKS];
  logic [LANES:0] count_held;
  logic [BANK_LIMIT:1] lane_reserved [LANES][NUM_BANKS];
  logic [3:0] sent [NUM_BANKS];

  logic [5:0] early_count [LANES][NUM_BANKS];
  logic [3:0] late_count [LANES][NUM_BANKS];
  logic [3:0] room [LANES][NUM_BANKS];
  logic [LANES-1:0] fits_bank;
  logic [LANES-1:0] fits_queue;
  logic [LANES-1:0] writes_so_far [LANES][TU_BANKS];
  logic [LANES-1:0] room_after [LANES+1][TU_BANKS];
  logic [LANES-1:0] room_held [LANES+1][TU_BANKS];
  logic [LANES-1:0] queue_room [TU_BANKS];

  // What the count of the previous cycle picks
  always_comb begin
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      queue_room[bank] = '0;
      for (int count = 0; count <= LANES; count++) begin
        queue_room[bank] |= room_held[count][bank] & {LANES{count_held[count]}};
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      reserved_held[bank] = '0;
      for (int count = 1; count <= LANES; count++) begin
        reserved_held[bank] |= reserved_for[count-1][bank] & {BANK_LIMIT{count_held[count]}};
      end
    end
  end

  // Limit of this cycle, one-hot. The operations held in the release register were counted at their
  // decision as what they might send, which is taken off here rather than at their own edge. They fitted
  // the limit of four, so their count is a thermometer code of four bits, and the limit is the credit
  // less that count, picked from compares of the credit alone.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [BANK_LIMIT:0] reserved_is;
      for (int reserved = 0; reserved <= BANK_LIMIT; reserved++) begin
        reserved_is[reserved] = (reserved == 0 || reserved_held[bank][reserved == 0 ? 1 : reserved])
                              & (reserved == BANK_LIMIT || !reserved_held[bank][reserved == BANK_LIMIT ? 1 : reserved + 1]);
      end
      limit_is[bank] = '0;
      for (int value = 0; value <= BANK_LIMIT; value++) begin
        for (int reserved = 0; reserved <= BANK_LIMIT; reserved++) begin
          if (value == BANK_LIMIT) begin
            limit_is[bank][value] |= reserved_is[reserved] & credit[bank] >= CREDIT_W'(value + reserved);
          end else begin
            limit_is[bank][value] |= reserved_is[reserved] & credit[bank] == CREDIT_W'(value + reserved);
          end
        end
      end
    end
  end

  // Bank room. Bit n of a count is set when the count is at least n. The PS operation, SP invalidate and
  // SP lookup of a lane have known banks and are summed first, and the SP writes meet them at the end.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fits_bank[lane] = 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        logic ps;
        logic spi;
        logic spl;
        logic [5:0] own;
        ps = lane_ps_mask[lane*NUM_BANKS+bank];
        spi = reserve_spi_mask[lane*NUM_BANKS+bank];
        spl = reserve_spl_mask[lane*NUM_BANKS+bank];
        own = {2'b00, ps & spi & spl, (ps & spi) | (ps & spl) | (spi & spl), ps | spi | spl, 1'b1};
        if (lane == 0) begin
          early_count[lane][bank] = own;
          late_count[lane][bank] = {2'b00, reserve_spw_mask[lane*NUM_BANKS+bank], 1'b1};
        end else begin
          for (int level = 0; level <= 5; level++) begin
            early_count[lane][bank][level] = 1'b0;
            for (int part = 0; part <= level; part++) begin
              early_count[lane][bank][level] |= early_count[lane-1][bank][level-part] & own[part];
            end
          end
          late_count[lane][bank] = late_count[lane-1][bank]
                                 | (late_count[lane-1][bank] << 1) & {4{reserve_spw_mask[lane*NUM_BANKS+bank]}};
        end

        // Room for j SP writes: the early count is at most the limit less j
        for (int writes = 0; writes <= 3; writes++) begin
          room[lane][bank][writes] = 1'b0;
          for (int value = writes; value <= BANK_LIMIT; value++) begin
            room[lane][bank][writes] |= limit_is[bank][value] & ~early_count[lane][bank][value - writes + 1];
          end
        end
        for (int writes = 0; writes <= 3; writes++) begin
          if (late_count[lane][bank][writes] && !room[lane][bank][writes]) begin
            fits_bank[lane] = 1'b0;
          end
        end
      end
    end
  end

  // TU write queues. Three releases can write one TU regfile in a cycle while its queue drains one, so the
  // queue space is checked like a bank's credits. A lane of an index that an older lane of the cycle also
  // trains is not counted, since the regfile keeps only the younger of the two writes. The writes of a
  // release reach the queue at the next edge but one, after one more drain, and they count as new rows
  // even where they replace a queued one.
  // The room of the next cycle is worked out here for each release count and held, and the count picks
  // it after the edge, so go only loads the one-hot count.
  always_comb begin
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      logic [2:0] arriving;
      logic [2:0] bound;
      logic [2:0] space;
      arriving = 3'd0;
      for (int count = 0; count <= LANES; count++) begin
        bound = queue_fill[bank*3 +: 3] + arriving;
        space = (bound > 3'(TU_WQ_DEPTH)) ? 3'd0 : 3'(TU_WQ_DEPTH) - ((bound == 3'd0) ? 3'd0 : bound - 3'd1);
        for (int writes = 1; writes <= LANES; writes++) begin
          room_after[count][bank][writes-1] = space >= 3'(writes);
        end
        if (count < LANES) begin
          arriving = arriving + 3'(lane_tu_reserve[count] && lane_tu_bank[count*2 +: 2] == 2'(bank));
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fits_queue[lane] = 1'b1;
      for (int bank = 0; bank < TU_BANKS; bank++) begin
        logic write;
        write = lane_tu_reserve[lane] && lane_tu_bank[lane*2 +: 2] == 2'(bank);
        if (lane == 0) begin
          writes_so_far[lane][bank] = {2'b00, write};
        end else begin
          writes_so_far[lane][bank] = writes_so_far[lane-1][bank]
                                    | ({writes_so_far[lane-1][bank][1:0], 1'b1} & {3{write}});
        end
        if ((writes_so_far[lane][bank] & ~queue_room[bank]) != '0) begin
          fits_queue[lane] = 1'b0;
        end
      end
    end
  end

  // In-order go chain. The counts of a lane include those of the older lanes, so a lane that fits
  // implies that they fit, and only its own check meets the ready bits.
  always_comb begin
    logic older_ready;
    older_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      older_ready = older_ready & lane_ready[lane];
      lane_go[lane] = older_ready & fits_queue[lane] & fits_bank[lane];
    end
  end

  // Release credits. What the released lanes might send is held for the next cycle's limit, as the sum of
  // the two counts of the check up to four, and the credit itself is taken down by what the release
  // register really sends.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int level = 1; level <= BANK_LIMIT; level++) begin
          lane_reserved[lane][bank][level] = 1'b0;
          for (int writes = 0; writes <= 3 && writes <= level; writes++) begin
            lane_reserved[lane][bank][level] |= early_count[lane][bank][level - writes] & late_count[lane][bank][writes];
          end
        end
      end
      sent[bank] = 4'd0;
      for (int operation = 0; operation < LANES * 4; operation++) begin
        sent[bank] = sent[bank]
                   + 4'(sent_valid[operation] && sent_bank[operation*BANK_W +: BANK_W] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      count_held <= 4'b0001;
      for (int bank = 0; bank < TU_BANKS; bank++) begin
        room_held[0][bank] <= '1;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit[bank] <= CREDIT_W'(REL_DEPTH);
      end
    end else begin
      returned <= crd_rel;
      count_held <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
      room_held <= room_after;
      reserved_for <= lane_reserved;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit[bank] <= credit[bank] - CREDIT_W'(sent[bank]) + CREDIT_W'(returned[bank*2 +: 2]);
      end
    end
  end

endmodule
