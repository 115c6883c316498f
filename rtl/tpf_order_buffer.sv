// Order buffer: 32 entries in sequence order, each collecting its TU part and its PS result.
// The three entries at the head are decided and released in order every cycle. An entry takes its PS
// result only from the bank of its own line, and an install keeps its record in the fields that an event
// uses for its TU part. A release that writes the TU forwards the new value to every younger entry of the
// same TU index, and a younger entry of that index in the same cycle waits for the next one.
module tpf_order_buffer
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Allocation from the dispatcher
  input  logic [LANES-1:0] alloc_valid,
  input  logic [LANES*SEQ_W-1:0] alloc_seq,
  input  logic [LANES*2-1:0] alloc_op,
  input  logic [2*EVENT_W-1:0] alloc_event,
  input  logic [LINE_W-1:0] alloc_md_line,
  input  logic alloc_md_slot,
  output logic [1:0] ob_release_count,

  // PS results and release credits from the banks
  input  logic [NUM_BANKS-1:0] res_valid,
  input  logic [NUM_BANKS*SEQ_W-1:0] res_seq,
  input  logic [NUM_BANKS-1:0] res_hit,
  input  logic [NUM_BANKS*WAY_W-1:0] res_way,
  input  logic [NUM_BANKS-1:0] res_victim_valid,
  input  logic [NUM_BANKS*SA_W-1:0] res_sa,
  input  logic [NUM_BANKS*CONF_W-1:0] res_conf,
  input  logic [NUM_BANKS*RECORD_W-1:0] res_record,
  input  logic [NUM_BANKS*2-1:0] crd_rel,

  // Release bus to the banks
  output logic [LANES-1:0] rel_ps_valid,
  output logic [LANES*BANK_W-1:0] rel_ps_bank,
  output logic [LANES*2-1:0] rel_ps_op,
  output logic [LANES*WAY_W-1:0] rel_ps_way,
  output logic [LANES*LINE_W-1:0] rel_ps_line,
  output logic [LANES*SA_W-1:0] rel_ps_sa,
  output logic [LANES*CONF_W-1:0] rel_ps_conf,
  output logic [LANES-1:0] rel_spi_valid,
  output logic [LANES*BANK_W-1:0] rel_spi_bank,
  output logic [LANES*SA_W-1:0] rel_spi_sa,
  output logic [LANES-1:0] rel_spw_valid,
  output logic [LANES*BANK_W-1:0] rel_spw_bank,
  output logic [LANES*SA_W-1:0] rel_spw_sa,
  output logic [LANES*LINE_W-1:0] rel_spw_line,
  output logic [LANES-1:0] rel_spl_valid,
  output logic [LANES*BANK_W-1:0] rel_spl_bank,
  output logic [LANES*SA_W-1:0] rel_spl_sa,

  // Release report to the metadata engine
  output logic [LANES-1:0] relmd_valid,
  output logic [LANES*2-1:0] relmd_op,
  output logic [LANES*LINE_W-1:0] relmd_line,
  output logic [LANES-1:0] relmd_hit,
  output logic [LANES*RECORD_W-1:0] relmd_record,

  input  logic cfg_pf_enable
);

  // Allocation lanes
  logic [LANES-1:0] lane_alloc_train;
  logic [LANES-1:0] lane_alloc_predict;
  logic [LINE_W-1:0] lane_alloc_line [LANES];
  logic [TU_INDEX_W-1:0] lane_alloc_index [LANES];
  logic [TU_TAG_W-1:0] lane_alloc_tag [LANES];

  // Entry array
  logic [OB_DEPTH-1:0] alloc_load;
  logic [1:0] group_op [4];
  logic [3:0] group_train;
  logic [3:0] group_predict;
  logic [LINE_W-1:0] group_line [4];
  logic [TU_INDEX_W-1:0] group_index [4];
  logic [TU_TAG_W-1:0] group_tag [4];
  logic [OB_DEPTH-1:0][NUM_BANKS-1:0] res_select;
  logic [OB_DEPTH-1:0] release_now;
  logic [OB_DEPTH-1:0] tu_issue;
  logic [OB_DEPTH-1:0] response_load;
  logic [OB_DEPTH-1:0] response_entry_hit;
  logic [OB_DEPTH-1:0] response_entry_same_line;
  logic [OB_DEPTH-1:0][SA_W-1:0] response_entry_proposal;
  logic [OB_DEPTH-1:0][LANES-1:0] forward_younger;

  logic [OB_DEPTH-1:0] entry_valid;
  logic [OB_DEPTH-1:0] entry_ready;
  logic [OB_DEPTH-1:0][1:0] entry_op;
  logic [OB_DEPTH-1:0] entry_train;
  logic [OB_DEPTH-1:0] entry_predict;
  logic [OB_DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [OB_DEPTH-1:0][TU_INDEX_W-1:0] entry_index;
  logic [OB_DEPTH-1:0][TU_TAG_W-1:0] entry_tag;
  logic [OB_DEPTH-1:0] entry_tu_waiting;
  logic [OB_DEPTH-1:0] entry_tu_hit;
  logic [OB_DEPTH-1:0] entry_same_line;
  logic [OB_DEPTH-1:0][SA_W-1:0] entry_proposal;
  logic [OB_DEPTH-1:0] entry_ps_hit;
  logic [OB_DEPTH-1:0][WAY_W-1:0] entry_way;
  logic [OB_DEPTH-1:0][SA_W-1:0] entry_sa;
  logic [OB_DEPTH-1:0][CONF_W-1:0] entry_conf;
  logic [OB_DEPTH-1:0] entry_victim_valid;
  logic [OB_DEPTH-1:0] entry_record_valid;
  logic [OB_DEPTH-1:0][BANK_W-1:0] entry_next_sa_bank;

  // Head pointers, one-hot, for lanes 0 to 2
  logic [OB_DEPTH-1:0] head [LANES];
  logic [OB_DEPTH-1:0] from_head;

  // Release lanes
  localparam int WORD_W = 8 + LINE_W + TU_INDEX_W + TU_TAG_W + 2 * SA_W + WAY_W + CONF_W + 2 + BANK_W;
  logic [WORD_W-1:0] entry_word [OB_DEPTH];
  logic [WORD_W-1:0] group_word [4];
  logic [WORD_W-1:0] lane_word [LANES];
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_event;
  logic [1:0] lane_op [LANES];
  logic [LANES-1:0] lane_train;
  logic [LANES-1:0] lane_predict;
  logic [LINE_W-1:0] lane_line [LANES];
  logic [LANES*TU_INDEX_W-1:0] lane_index;
  logic [TU_TAG_W-1:0] lane_tag [LANES];
  logic [LANES-1:0] lane_tu_hit;
  logic [LANES-1:0] lane_same_line;
  logic [SA_W-1:0] lane_proposal [LANES];
  logic [LANES-1:0] lane_ps_hit;
  logic [WAY_W-1:0] lane_way [LANES];
  logic [SA_W-1:0] lane_sa [LANES];
  logic [CONF_W-1:0] lane_conf [LANES];
  logic [LANES-1:0] lane_victim_valid;
  logic [LANES-1:0] lane_record_valid;
  logic [BANK_W-1:0] lane_next_sa_bank [LANES];

  logic [1:0] lane_ps_op [LANES];
  logic [SA_W-1:0] lane_ps_sa [LANES];
  logic [CONF_W-1:0] lane_ps_conf [LANES];
  logic [LANES-1:0] lane_spi_exist;
  logic [LANES-1:0] lane_spw_exist;
  logic [SA_W-1:0] lane_spw_sa [LANES];
  logic [LANES-1:0] lane_spl_exist;
  logic [SA_W-1:0] lane_spl_sa [LANES];
  logic [LANES-1:0] lane_fresh;
  logic [LANES-1:0] lane_tu_write;
  logic [SA_W-1:0] lane_final_sa [LANES];
  logic [SA_W-1:0] lane_next_proposal [LANES];
  logic [RECORD_W-1:0] lane_md_record [LANES];
  logic [LANES*NUM_BANKS-1:0] lane_ps_mask;
  logic [LANES*NUM_BANKS-1:0] lane_spi_mask;
  logic [LANES*NUM_BANKS-1:0] lane_spw_mask;
  logic [LANES*NUM_BANKS-1:0] lane_spl_mask;
  logic [NUM_BANKS-1:0] lane_spw_plain_mask [LANES];

  logic [LANES*SA_W-1:0] fresh_sa;
  logic [LANES*NUM_BANKS-1:0] fresh_bank_mask;
  logic [LANES-1:0] lane_go;
  logic [1:0] release_count;

  // Forwarding and TU writes of the released lanes
  logic [LANES-1:0] forward_valid;
  logic [LANES*TU_TAG_W-1:0] forward_tag;
  logic [LANES*LINE_W-1:0] forward_line;
  logic [LANES*SA_W-1:0] forward_proposal;
  logic [LANES*64-1:0] tu_write_data;

  // TU read path
  logic [TU_BANKS-1:0] read_valid;
  logic [TU_BANKS*7-1:0] read_row;
  logic [TU_BANKS-1:0] read_entry_valid;
  logic [TU_BANKS*64-1:0] read_entry;
  logic [TU_BANKS*3-1:0] queue_space;
  logic [TU_BANKS-1:0] response_valid;
  logic [TU_BANKS*OB_DEPTH-1:0] response_entry;
  logic [TU_BANKS-1:0] response_hit;
  logic [TU_BANKS-1:0] response_same_line;
  logic [TU_BANKS*SA_W-1:0] response_proposal;

  logic [NUM_BANKS*BANK_W-1:0] res_next_sa_bank;

  // The fill slot of an install only matters to the banks
  logic unused_md_slot;
  assign unused_md_slot = alloc_md_slot;

  // Allocation lanes: two event ports and the metadata lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_alloc_train[lane] = 1'b0;
      lane_alloc_predict[lane] = 1'b0;
      lane_alloc_line[lane] = alloc_md_line;
      lane_alloc_index[lane] = '0;
      lane_alloc_tag[lane] = '0;
      if (lane < 2) begin
        lane_alloc_line[lane] = event_line(alloc_event[lane*EVENT_W +: EVENT_W]);
        lane_alloc_index[lane] = tu_index(event_core(alloc_event[lane*EVENT_W +: EVENT_W]),
                                          event_pc(alloc_event[lane*EVENT_W +: EVENT_W]));
        lane_alloc_tag[lane] = tu_tag(event_core(alloc_event[lane*EVENT_W +: EVENT_W]),
                                      event_pc(alloc_event[lane*EVENT_W +: EVENT_W]));
        case (event_kind(alloc_event[lane*EVENT_W +: EVENT_W]))
          KIND_ACCESS: begin
            lane_alloc_train[lane] = 1'b1;
            lane_alloc_predict[lane] = 1'b1;
          end
          KIND_TRAIN: begin
            lane_alloc_train[lane] = 1'b1;
          end
          KIND_PREDICT: begin
            lane_alloc_predict[lane] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Sequence numbers of one cycle are consecutive, so each of four groups (seq[1:0]) takes at most one lane
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_op[group] = '0;
      group_train[group] = 1'b0;
      group_predict[group] = 1'b0;
      group_line[group] = '0;
      group_index[group] = '0;
      group_tag[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (alloc_valid[lane] && alloc_seq[lane*SEQ_W +: 2] == 2'(group)) begin
          group_op[group] |= alloc_op[lane*2 +: 2];
          group_train[group] |= lane_alloc_train[lane];
          group_predict[group] |= lane_alloc_predict[lane];
          group_line[group] |= lane_alloc_line[lane];
          group_index[group] |= lane_alloc_index[lane];
          group_tag[group] |= lane_alloc_tag[lane];
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      alloc_load[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (alloc_valid[lane] && alloc_seq[lane*SEQ_W +: SEQ_W] == SEQ_W'(entry)) begin
          alloc_load[entry] = 1'b1;
        end
      end
    end
  end

  // Result decode per bank
  always_comb begin
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        res_select[entry][bank] = res_valid[bank] && res_seq[bank*SEQ_W +: SEQ_W] == SEQ_W'(entry);
      end
    end
  end

  // SP bank of sa + 1, taken where the result arrives
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      res_next_sa_bank[bank*BANK_W +: BANK_W] = sp_bank(res_sa[bank*SA_W +: SA_W] + SA_W'(1));
    end
  end

  // TU answers and forwarding masks per entry
  always_comb begin
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      logic [1:0] bank;
      bank = entry_index[entry][1:0];
      response_load[entry] = response_valid[bank] & response_entry[bank*OB_DEPTH + entry];
      response_entry_hit[entry] = response_hit[bank];
      response_entry_same_line[entry] = response_same_line[bank];
      response_entry_proposal[entry] = response_proposal[bank*SA_W +: SA_W];
      forward_younger[entry][0] = ~head[0][entry];
      forward_younger[entry][1] = ~head[0][entry] & ~head[1][entry];
      forward_younger[entry][2] = ~head[0][entry] & ~head[1][entry] & ~head[2][entry];
      release_now[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        release_now[entry] |= lane_go[lane] & head[lane][entry];
      end
    end
  end

  for (genvar entry = 0; entry < OB_DEPTH; entry++) begin : g_entry
    tpf_ob_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .alloc_load(alloc_load[entry]),
      .alloc_op(group_op[entry%4]),
      .alloc_train(group_train[entry%4]),
      .alloc_predict(group_predict[entry%4]),
      .alloc_line(group_line[entry%4]),
      .alloc_index(group_index[entry%4]),
      .alloc_tag(group_tag[entry%4]),
      .release_now(release_now[entry]),
      .tu_issue(tu_issue[entry]),
      .response_load(response_load[entry]),
      .response_hit(response_entry_hit[entry]),
      .response_same_line(response_entry_same_line[entry]),
      .response_proposal(response_entry_proposal[entry]),
      .forward_offer(lane_tu_write),
      .forward_go(lane_go),
      .forward_younger(forward_younger[entry]),
      .forward_index(lane_index),
      .forward_tag(forward_tag),
      .forward_line(forward_line),
      .forward_proposal(forward_proposal),
      .res_select(res_select[entry]),
      .res_hit(res_hit),
      .res_way(res_way),
      .res_victim_valid(res_victim_valid),
      .res_sa(res_sa),
      .res_conf(res_conf),
      .res_record(res_record),
      .res_next_sa_bank(res_next_sa_bank),
      .valid(entry_valid[entry]),
      .ready(entry_ready[entry]),
      .op(entry_op[entry]),
      .train(entry_train[entry]),
      .predict(entry_predict[entry]),
      .line(entry_line[entry]),
      .index(entry_index[entry]),
      .tag(entry_tag[entry]),
      .tu_waiting(entry_tu_waiting[entry]),
      .tu_hit(entry_tu_hit[entry]),
      .same_line(entry_same_line[entry]),
      .proposal(entry_proposal[entry]),
      .ps_hit(entry_ps_hit[entry]),
      .way(entry_way[entry]),
      .sa(entry_sa[entry]),
      .conf(entry_conf[entry]),
      .victim_valid(entry_victim_valid[entry]),
      .record_valid(entry_record_valid[entry]),
      .next_sa_bank(entry_next_sa_bank[entry])
    );
  end

  // Head pointers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        head[lane] <= OB_DEPTH'(1) << lane;
      end else begin
        case (release_count)
          2'd1: head[lane] <= {head[lane][OB_DEPTH-2:0], head[lane][OB_DEPTH-1]};
          2'd2: head[lane] <= {head[lane][OB_DEPTH-3:0], head[lane][OB_DEPTH-1 -: 2]};
          2'd3: head[lane] <= {head[lane][OB_DEPTH-4:0], head[lane][OB_DEPTH-1 -: 3]};
          default: head[lane] <= head[lane];
        endcase
      end
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      seen = seen | head[0][entry];
      from_head[entry] = seen;
    end
  end

  // Choice of the three head entries. The heads are consecutive, so each group of entries (index mod 4)
  // holds at most one of them: an 8:1 choice per group, then a 4:1 choice of group per lane.
  always_comb begin
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      entry_word[entry] = {entry_ready[entry], entry_op[entry], entry_train[entry], entry_predict[entry],
                           entry_line[entry], entry_index[entry], entry_tag[entry], entry_tu_hit[entry],
                           entry_same_line[entry], entry_proposal[entry], entry_ps_hit[entry], entry_way[entry],
                           entry_sa[entry], entry_conf[entry], entry_victim_valid[entry],
                           entry_record_valid[entry], entry_next_sa_bank[entry]};
    end
    for (int group = 0; group < 4; group++) begin
      group_word[group] = '0;
      for (int row = 0; row < OB_DEPTH / 4; row++) begin
        if (head[0][4*row+group] | head[1][4*row+group] | head[2][4*row+group]) begin
          group_word[group] |= entry_word[4*row+group];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = '0;
      for (int group = 0; group < 4; group++) begin
        logic in_group;
        in_group = 1'b0;
        for (int row = 0; row < OB_DEPTH / 4; row++) begin
          in_group |= head[lane][4*row+group];
        end
        if (in_group) begin
          lane_word[lane] |= group_word[group];
        end
      end
      {lane_ready[lane], lane_op[lane], lane_train[lane], lane_predict[lane], lane_line[lane],
       lane_index[lane*TU_INDEX_W +: TU_INDEX_W], lane_tag[lane], lane_tu_hit[lane], lane_same_line[lane],
       lane_proposal[lane], lane_ps_hit[lane], lane_way[lane], lane_sa[lane], lane_conf[lane],
       lane_victim_valid[lane], lane_record_valid[lane], lane_next_sa_bank[lane]} = lane_word[lane];
      lane_event[lane] = lane_op[lane] == OP_EVENT;
    end
  end

  // Decisions
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpf_ob_decide u_decide (
      .op(lane_op[lane]),
      .train(lane_train[lane]),
      .predict(lane_predict[lane]),
      .pf_enable(cfg_pf_enable),
      .line(lane_line[lane]),
      .tu_hit(lane_tu_hit[lane]),
      .same_line(lane_same_line[lane]),
      .proposal(lane_proposal[lane]),
      .ps_hit(lane_ps_hit[lane]),
      .sa(lane_sa[lane]),
      .conf(lane_conf[lane]),
      .victim_valid(lane_victim_valid[lane]),
      .record_valid(lane_record_valid[lane]),
      .next_sa_bank(lane_next_sa_bank[lane]),
      .ps_op(lane_ps_op[lane]),
      .ps_sa(lane_ps_sa[lane]),
      .ps_conf(lane_ps_conf[lane]),
      .spi_exist(lane_spi_exist[lane]),
      .spw_exist(lane_spw_exist[lane]),
      .spw_sa(lane_spw_sa[lane]),
      .spl_exist(lane_spl_exist[lane]),
      .spl_sa(lane_spl_sa[lane]),
      .use_fresh(lane_fresh[lane]),
      .tu_write(lane_tu_write[lane]),
      .final_sa(lane_final_sa[lane]),
      .next_proposal(lane_next_proposal[lane]),
      .md_record(lane_md_record[lane]),
      .ps_mask(lane_ps_mask[lane*NUM_BANKS +: NUM_BANKS]),
      .spi_mask(lane_spi_mask[lane*NUM_BANKS +: NUM_BANKS]),
      .spw_mask(lane_spw_plain_mask[lane]),
      .spl_mask(lane_spl_mask[lane*NUM_BANKS +: NUM_BANKS])
    );

    assign lane_spw_mask[lane*NUM_BANKS +: NUM_BANKS] = lane_spw_plain_mask[lane]
                                                      | (lane_fresh[lane] ? fresh_bank_mask[lane*NUM_BANKS +: NUM_BANKS] : '0);
  end

  tpf_ob_stream_alloc u_stream_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .lane_fresh(lane_fresh),
    .lane_go(lane_go),
    .fresh_sa(fresh_sa),
    .fresh_bank_mask(fresh_bank_mask)
  );

  tpf_ob_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .lane_ready(lane_ready),
    .lane_event(lane_event),
    .lane_tu_write(lane_tu_write),
    .lane_index(lane_index),
    .lane_ps_mask(lane_ps_mask),
    .lane_spi_mask(lane_spi_mask),
    .lane_spw_mask(lane_spw_mask),
    .lane_spl_mask(lane_spl_mask),
    .queue_space(queue_space),
    .crd_rel(crd_rel),
    .lane_go(lane_go),
    .release_count(release_count)
  );

  // Release bus
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SA_W-1:0] fresh;
      logic [SA_W-1:0] spw_value;
      fresh = fresh_sa[lane*SA_W +: SA_W];
      spw_value = lane_fresh[lane] ? fresh : lane_spw_sa[lane];

      rel_ps_valid[lane] = lane_go[lane];
      rel_ps_bank[lane*BANK_W +: BANK_W] = ps_bank(lane_line[lane]);
      rel_ps_op[lane*2 +: 2] = lane_ps_op[lane];
      rel_ps_way[lane*WAY_W +: WAY_W] = lane_way[lane];
      rel_ps_line[lane*LINE_W +: LINE_W] = lane_line[lane];
      rel_ps_sa[lane*SA_W +: SA_W] = lane_fresh[lane] ? fresh : lane_ps_sa[lane];
      rel_ps_conf[lane*CONF_W +: CONF_W] = lane_ps_conf[lane];

      rel_spi_valid[lane] = lane_go[lane] & lane_spi_exist[lane];
      rel_spi_bank[lane*BANK_W +: BANK_W] = sp_bank(lane_sa[lane]);
      rel_spi_sa[lane*SA_W +: SA_W] = lane_sa[lane];

      rel_spw_valid[lane] = lane_go[lane] & lane_spw_exist[lane];
      rel_spw_bank[lane*BANK_W +: BANK_W] = sp_bank(spw_value);
      rel_spw_sa[lane*SA_W +: SA_W] = spw_value;
      rel_spw_line[lane*LINE_W +: LINE_W] = lane_line[lane];

      rel_spl_valid[lane] = lane_go[lane] & lane_spl_exist[lane];
      rel_spl_bank[lane*BANK_W +: BANK_W] = lane_next_sa_bank[lane];
      rel_spl_sa[lane*SA_W +: SA_W] = lane_spl_sa[lane];

      // TU write and forwarding
      forward_valid[lane] = lane_go[lane] & lane_tu_write[lane];
      forward_tag[lane*TU_TAG_W +: TU_TAG_W] = lane_tag[lane];
      forward_line[lane*LINE_W +: LINE_W] = lane_line[lane];
      forward_proposal[lane*SA_W +: SA_W] = lane_fresh[lane] ? (fresh | SA_W'(1)) : lane_next_proposal[lane];
      tu_write_data[lane*64 +: 64] = {lane_tag[lane], lane_line[lane], lane_fresh[lane] ? fresh : lane_final_sa[lane]};
    end
  end

  // Release report and count, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relmd_valid <= '0;
      ob_release_count <= 2'd0;
    end else begin
      relmd_valid <= lane_go;
      ob_release_count <= release_count;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      relmd_op[lane*2 +: 2] <= lane_op[lane];
      relmd_line[lane*LINE_W +: LINE_W] <= lane_line[lane];
      relmd_hit[lane] <= lane_ps_hit[lane];
      relmd_record[lane*RECORD_W +: RECORD_W] <= lane_md_record[lane];
    end
  end

  // Training unit
  tpf_ob_tu_read u_tu_read (
    .clk(clk),
    .rst_n(rst_n),
    .waiting(entry_valid & entry_tu_waiting),
    .from_head(from_head),
    .entry_index(entry_index),
    .entry_tag(entry_tag),
    .entry_line(entry_line),
    .issue(tu_issue),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_entry_valid(read_entry_valid),
    .read_entry(read_entry),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_hit(response_hit),
    .response_same_line(response_same_line),
    .response_proposal(response_proposal)
  );

  tpf_training_unit u_training_unit (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_row(read_row),
    .read_entry_valid(read_entry_valid),
    .read_entry(read_entry),
    .write_valid(forward_valid),
    .write_index(lane_index),
    .write_data(tu_write_data),
    .queue_space(queue_space)
  );

endmodule
