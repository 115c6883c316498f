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

  output logic [LANES-1:0] lane_go,
  output logic [1:0] release_count
);

  localparam int REL_DEPTH = 16;
  localparam int BANK_LIMIT = 4;
  localparam int CREDIT_W = $clog2(REL_DEPTH + 1);

  logic [NUM_BANKS*2-1:0] returned;
  logic [CREDIT_W-1:0] credit [NUM_BANKS];
  logic [CREDIT_W-1:0] available [NUM_BANKS];
  logic [BANK_LIMIT:0] limit_is [NUM_BANKS];
  logic [3:0] reserved_held [NUM_BANKS];
  logic [3:0] reserved_for [LANES][NUM_BANKS];
  logic [LANES:0] count_held;
  logic [3:0] lane_reserved [LANES][NUM_BANKS];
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
      reserved_held[bank] = 4'd0;
      for (int count = 1; count <= LANES; count++) begin
        reserved_held[bank] |= reserved_for[count-1][bank] & {4{count_held[count]}};
      end
    end
  end

  // Limit of this cycle, one-hot. The operations held in the release register were counted at their
  // decision as what they might send, which is taken off here rather than at their own edge.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      available[bank] = credit[bank] - CREDIT_W'(reserved_held[bank]);
      for (int value = 0; value <= BANK_LIMIT; value++) begin
        limit_is[bank][value] = (value == BANK_LIMIT) ? available[bank] >= CREDIT_W'(BANK_LIMIT)
                                                      : available[bank] == CREDIT_W'(value);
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

  // In-order go chain
  always_comb begin
    logic older_go;
    older_go = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      older_go = older_go & lane_ready[lane] & fits_queue[lane] & fits_bank[lane];
      lane_go[lane] = older_go;
    end
  end

  assign release_count = 2'(lane_go[0]) + 2'(lane_go[1]) + 2'(lane_go[2]);

  // Release credits. What the released lanes might send is held for the next cycle's limit, and the credit
  // itself is taken down by what the release register really sends.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_reserved[lane][bank] = 4'(lane_ps_mask[lane*NUM_BANKS+bank]) + 4'(reserve_spi_mask[lane*NUM_BANKS+bank])
                                  + 4'(reserve_spw_mask[lane*NUM_BANKS+bank])
                                  + 4'(reserve_spl_mask[lane*NUM_BANKS+bank]);
        if (lane > 0) begin
          lane_reserved[lane][bank] = lane_reserved[lane][bank] + lane_reserved[lane-1][bank];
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
