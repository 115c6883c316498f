// Order buffer: 32 entries in sequence order, each collecting its TU part and its PS result.
// The three entries at the head are decided in order every cycle into the release register, which drives
// the release bus and the report for the spine leg of the next cycle. A lane whose TU index was written by
// an older lane of the same cycle, or by a release of the previous cycle, is decided from that outcome, so
// one stream never waits on itself. The held releases then write the TU and forward to younger entries.
// The fields the decision reads are loaded a cycle ahead into window registers, from the next state of
// the six entries at the head, and the release count picks three of them after the edge. PS results and
// the relations to the lanes of the cycle enter the window words at the window itself. A lane goes by
// the operations it may send before its SA compare is known, so go waits for no compare and loads only a
// few registers.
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

  // Relations to the two previous sequence numbers, a cycle after allocation
  logic [LANES-1:0] held_alloc_valid;
  logic [SEQ_W-1:0] held_alloc_seq [LANES];
  logic [LANES-1:0] held_alloc_trains;
  logic [TU_INDEX_W-1:0] held_alloc_index [LANES];
  logic [TU_TAG_W-1:0] held_alloc_tag [LANES];
  logic [LINE_W-1:0] held_alloc_line [LANES];
  logic [1:0] last_trains;
  logic [TU_INDEX_W-1:0] last_index [2];
  logic [TU_TAG_W-1:0] last_tag [2];
  logic [LINE_W-1:0] last_line [2];
  logic [1:0] last_trains_next;
  logic [TU_INDEX_W-1:0] last_index_next [2];
  logic [TU_TAG_W-1:0] last_tag_next [2];
  logic [LINE_W-1:0] last_line_next [2];
  logic [5:0] alloc_link [LANES];
  logic [5:0] group_link [4];
  logic [OB_DEPTH-1:0] link_load;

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
  logic [OB_DEPTH-1:0] answer_entry_hit;
  logic [OB_DEPTH-1:0] answer_entry_same_line;
  logic [OB_DEPTH-1:0][SA_W-1:0] answer_entry_proposal;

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
  logic [OB_DEPTH-1:0][5:0] entry_link;
  logic [OB_DEPTH-1:0][3*LANES-1:0] entry_forward_match;

  // Head pointers, one-hot, for lanes 0 to 2
  logic [OB_DEPTH-1:0] head [LANES];
  logic [OB_DEPTH-1:0] head_base [LANES];
  logic [LANES:0] head_shift;
  logic [OB_DEPTH-1:0] from_head;

  // Release lanes, all from the window registers
  localparam int DECIDE_W = 20 + TU_INDEX_W + LINE_W + TU_TAG_W + WAY_W + 3 * LANES + 2 * SA_W + CONF_W + 3 * BANK_W;
  logic [DECIDE_W-1:0] entry_decide_next [OB_DEPTH];
  logic [OB_DEPTH-1:0] window_near;
  logic [OB_DEPTH-1:0] window_far;
  localparam int SELECT_COPIES = 1;
  localparam int SELECT_SLICE = (DECIDE_W + SELECT_COPIES - 1) / SELECT_COPIES;
  logic [OB_DEPTH-1:0] near_base [SELECT_COPIES];
  logic [OB_DEPTH-1:0] far_base [SELECT_COPIES];
  logic [LANES:0] select_shift [SELECT_COPIES];
  logic [OB_DEPTH-1:0] near_select [SELECT_COPIES];
  logic [OB_DEPTH-1:0] far_select [SELECT_COPIES];
  logic [3:0] head_group;
  logic [3:0] base_group [2*LANES];
  logic [LANES:0] place_shift [2*LANES];
  logic [3:0] place_group [2*LANES];
  logic [DECIDE_W-1:0] group_near [4];
  logic [DECIDE_W-1:0] group_far [4];
  logic [DECIDE_W-1:0] window_next [2*LANES];
  logic [DECIDE_W-1:0] window_mux [2*LANES];
  logic [DECIDE_W-1:0] window_result [2*LANES];
  logic [SEQ_W-1:0] head_index;
  logic [SEQ_W-1:0] seq_table [3*LANES];
  logic [SEQ_W-1:0] place_seq [2*LANES];
  // Places of the PS fields, the TU fields and the index in a window word
  localparam int LINK_LOW = 1 + 3 * LANES;
  localparam int NEXT_SA_BANK_LOW = LINK_LOW + 6;
  localparam int SA_BANK_LOW = NEXT_SA_BANK_LOW + BANK_W;
  localparam int RECORD_VALID_BIT = SA_BANK_LOW + BANK_W;
  localparam int VICTIM_VALID_BIT = RECORD_VALID_BIT + 1;
  localparam int CONF_LOW = VICTIM_VALID_BIT + 1;
  localparam int SA_LOW = CONF_LOW + CONF_W;
  localparam int PS_HIT_BIT = SA_LOW + SA_W;
  localparam int TU_FIELDS_LOW = PS_HIT_BIT + 1;
  localparam int WAY_LOW = TU_FIELDS_LOW + 2 + SA_W;
  localparam int TAG_LOW = WAY_LOW + WAY_W;
  localparam int LINE_LOW = TAG_LOW + TU_TAG_W;
  localparam int INDEX_LOW = LINE_LOW + LINE_W;
  localparam int TRAINS_BIT = INDEX_LOW + TU_INDEX_W + BANK_W + 1;
  localparam int OP_LOW = INDEX_LOW + TU_INDEX_W + BANK_W + 3;
  localparam int HELD_ANSWER_BIT = DECIDE_W - 1;
  localparam int ANSWER_BIT = DECIDE_W - 2;
  localparam int READY_BIT = DECIDE_W - 3;
  logic [DECIDE_W-1:0] window [2*LANES];
  localparam int SHIFT_COPIES = 4;
  localparam int SHIFT_SLICE = (DECIDE_W + SHIFT_COPIES - 1) / SHIFT_COPIES;
  logic [LANES:0] window_shift [LANES][SHIFT_COPIES];
  logic [DECIDE_W-1:0] lane_decide [LANES];
  logic [BANK_W-1:0] lane_line_bank [LANES];
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_ps_wait;
  logic [LANES-1:0] lane_answer;
  logic [LANES-1:0] lane_held_answer;
  logic [LANES-1:0] lane_trains;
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
  logic [BANK_W-1:0] lane_sa_bank [LANES];
  logic [BANK_W-1:0] lane_next_sa_bank [LANES];
  logic [5:0] lane_link [LANES];
  logic [3*LANES-1:0] lane_forward_match [LANES];
  logic [SA_W-1:0] base_proposal [LANES];
  logic [SA_W-1:0] base_plus_one [LANES];
  logic [SA_W-1:0] base_plus_two [LANES];
  logic [SA_W-1:0] base_plus_three [LANES];
  logic [LANES-1:0] lane_sa_match;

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
  logic [RECORD_W-1:0] lane_md_record [LANES];

  logic [LANES*SA_W-1:0] fresh_sa;
  logic [LANES*BANK_W-1:0] rank_bank;
  logic [LANES-1:0] lane_go;

  // TU view of each lane
  logic [LANES-1:0] view_hit;
  logic [LANES-1:0] view_same_line;
  logic [SA_W-1:0] view_proposal [LANES];
  logic [SA_W-1:0] view_plus_one [LANES];
  logic link_first_second;
  logic link_first_third;
  logic link_second_third;
  logic [LANES-1:0] lane_take_fresh;
  logic [LANES-2:0] next_from_proposal;

  // Release check inputs of each window place and of each lane
  logic [LANES-1:0] lane_tu_reserve;
  logic [LANES-1:0] lane_go_ready;
  logic [LANES*2-1:0] lane_go_tu_bank;
  logic [LANES*NUM_BANKS-1:0] lane_go_ps_mask;
  logic [LANES*NUM_BANKS-1:0] lane_go_spi_mask;
  logic [LANES*NUM_BANKS-1:0] lane_go_spw_mask;
  logic [LANES*NUM_BANKS-1:0] lane_go_spl_mask;
  logic [LANES:0] go_shift [LANES];
  logic [2:0] place_trains [2*LANES];
  logic [1:0] place_tu_bank [2*LANES];
  logic [NUM_BANKS-1:0] place_ps_mask [2*LANES];
  logic [NUM_BANKS-1:0] place_spi_mask [2*LANES];
  logic [NUM_BANKS-1:0] place_spl_mask [2*LANES];
  logic [BANK_W-1:0] held_bank [LANES][3];
  logic [2*LANES-1:0] own_hit;
  logic [2*LANES-1:0] own_same_line;
  logic [BANK_W-1:0] own_bank [2*LANES][3];
  logic [BANK_W-1:0] place_record_bank [2*LANES];
  logic [BANK_W-1:0] place_sa_bank [2*LANES];
  logic [BANK_W-1:0] place_sa_two_bank [2*LANES];
  logic [LANES-1:0] go_hit;
  logic [LANES-1:0] go_same_line;
  logic [LANES-1:0] go_trains;
  logic [LANES-1:0] go_ps_hit;
  logic [CONF_W-1:0] go_conf [LANES];
  logic [LANES-1:0] go_install_write;
  logic [5:0] go_link [LANES];
  logic [BANK_W-1:0] go_bank [LANES][3];
  logic [BANK_W-1:0] go_sa_bank [LANES];
  logic [BANK_W-1:0] go_sa_two_bank [LANES];
  logic [BANK_W-1:0] go_next_sa_bank [LANES];
  logic [BANK_W-1:0] go_record_bank [LANES];

  logic [BANK_W-1:0] lane_spw_bank [LANES];
  logic [LANES-1:0] lane_at_fresh;
  logic [LANES-1:0] lane_at_proposal;
  logic [SA_W-1:0] lane_final [LANES];
  logic [LANES*4-1:0] sent_valid;
  logic [LANES*4*BANK_W-1:0] sent_bank;

  // Held releases: TU writes and forwarding
  logic [LANES-1:0] held_forward;
  logic [LANES-1:0] held_tu_write;
  logic [LANES-1:0] held_forward_lane;
  localparam int FORWARD_COPIES = 4;
  logic [LANES-1:0] held_forward_copy [FORWARD_COPIES];
  logic [LANES*TU_INDEX_W-1:0] held_index;
  logic [LANES*TU_TAG_W-1:0] held_tag;
  logic [LANES*LINE_W-1:0] held_line;
  logic [LANES*TU_TAG_W-1:0] lane_tag_packed;
  logic [LANES*LINE_W-1:0] lane_line_packed;
  logic [LANES*SA_W-1:0] held_proposal;
  logic [SA_W-1:0] held_next [LANES];
  logic [SA_W-1:0] lane_final_next [LANES];
  logic [LANES*64-1:0] tu_write_data;

  // TU read path
  logic [TU_BANKS-1:0] read_valid;
  logic [TU_BANKS*7-1:0] read_row;
  logic [TU_BANKS*TU_TAG_W-1:0] read_tag;
  logic [TU_BANKS*LINE_W-1:0] read_line;
  logic [TU_BANKS-1:0] read_hit;
  logic [TU_BANKS-1:0] read_same_line;
  logic [TU_BANKS*SA_W-1:0] read_proposal;
  logic [TU_BANKS*3-1:0] queue_fill;
  logic [TU_BANKS-1:0] response_valid;
  logic [TU_BANKS*OB_DEPTH-1:0] response_entry;
  logic [TU_BANKS-1:0] response_hit;
  logic [TU_BANKS-1:0] response_same_line;
  logic [TU_BANKS*SA_W-1:0] response_proposal;
  logic [TU_BANKS-1:0] answer_hit;
  logic [TU_BANKS-1:0] answer_same_line;
  logic [TU_BANKS*SA_W-1:0] answer_proposal;

  logic [NUM_BANKS*BANK_W-1:0] res_next_sa_bank;
  logic [NUM_BANKS*BANK_W-1:0] res_sa_bank;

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

  // Link bits: per entry, index (with both training), tag and line equal to those of seq - 1 (bits 0 to 2)
  // and seq - 2 (bits 3 to 5). They are taken from the lanes held a cycle after allocation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_alloc_valid <= '0;
      last_trains <= '0;
    end else begin
      held_alloc_valid <= alloc_valid;
      last_trains <= last_trains_next;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      held_alloc_seq[lane] <= alloc_seq[lane*SEQ_W +: SEQ_W];
      held_alloc_trains[lane] <= lane_alloc_train[lane] & (alloc_op[lane*2 +: 2] == OP_EVENT);
      held_alloc_index[lane] <= lane_alloc_index[lane];
      held_alloc_tag[lane] <= lane_alloc_tag[lane];
      held_alloc_line[lane] <= lane_alloc_line[lane];
    end
    last_index <= last_index_next;
    last_tag <= last_tag_next;
    last_line <= last_line_next;
  end

  always_comb begin
    last_trains_next = last_trains;
    last_index_next = last_index;
    last_tag_next = last_tag;
    last_line_next = last_line;
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_link[lane] = '0;
      if (held_alloc_valid[lane]) begin
        for (int back = 0; back < 2; back++) begin
          alloc_link[lane][3*back] = held_alloc_trains[lane] & last_trains_next[back]
                                   & (held_alloc_index[lane] == last_index_next[back]);
          alloc_link[lane][3*back+1] = held_alloc_tag[lane] == last_tag_next[back];
          alloc_link[lane][3*back+2] = held_alloc_line[lane] == last_line_next[back];
        end
        last_trains_next[1] = last_trains_next[0];
        last_index_next[1] = last_index_next[0];
        last_tag_next[1] = last_tag_next[0];
        last_line_next[1] = last_line_next[0];
        last_trains_next[0] = held_alloc_trains[lane];
        last_index_next[0] = held_alloc_index[lane];
        last_tag_next[0] = held_alloc_tag[lane];
        last_line_next[0] = held_alloc_line[lane];
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_link[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_alloc_valid[lane] && held_alloc_seq[lane][1:0] == 2'(group)) begin
          group_link[group] |= alloc_link[lane];
        end
      end
    end
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      link_load[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_alloc_valid[lane] && held_alloc_seq[lane] == SEQ_W'(entry)) begin
          link_load[entry] = 1'b1;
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

  // SP bank of an SA a few steps on. Only the carries into the bank's bit groups matter, so the sum is
  // not built.
  function automatic logic [BANK_W-1:0] sp_bank_after(input logic [SA_W-1:0] sa, input logic [1:0] step);
    logic [3:0] low;
    logic [3:0] middle;
    logic [2:0] high;
    low = {1'b0, sa[2:0]} + 4'(step);
    middle = {1'b0, sa[10:8]} + 4'(low[3] & (&sa[7:3]));
    high = sa[18:16] + 3'(middle[3] & (&sa[15:11]));
    return low[2:0] ^ middle[2:0] ^ high;
  endfunction

  // SP banks of sa and sa + 1, taken where the result arrives
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      res_next_sa_bank[bank*BANK_W +: BANK_W] = sp_bank_after(res_sa[bank*SA_W +: SA_W], 2'd1);
      res_sa_bank[bank*BANK_W +: BANK_W] = sp_bank(res_sa[bank*SA_W +: SA_W]);
    end
  end

  // TU answers, held a cycle for the entries, which are spread over the spine. Only the window takes an
  // answer in the cycle it is read.
  always_ff @(posedge clk) begin
    answer_hit <= response_hit;
    answer_same_line <= response_same_line;
    answer_proposal <= response_proposal;
  end

  // TU answers and forwarding masks per entry
  always_comb begin
    for (int entry = 0; entry < OB_DEPTH; entry++) begin
      logic [1:0] bank;
      bank = entry_index[entry][1:0];
      response_load[entry] = response_valid[bank] & response_entry[bank*OB_DEPTH + entry];
      answer_entry_hit[entry] = answer_hit[bank];
      answer_entry_same_line[entry] = answer_same_line[bank];
      answer_entry_proposal[entry] = answer_proposal[bank*SA_W +: SA_W];
      release_now[entry] = (~head_shift[0] & head_base[0][entry]) | (head_shift[2] & head_base[1][entry])
                         | (head_shift[3] & (head_base[1][entry] | head_base[2][entry]));
    end
  end

  for (genvar entry = 0; entry < OB_DEPTH; entry++) begin : g_entry
    tpf_ob_entry #(
      .DECIDE_W(DECIDE_W)
    ) u_entry (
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
      .link_load(link_load[entry]),
      .link_in(group_link[entry%4]),
      .response_load(response_load[entry]),
      .answer_hit(answer_entry_hit[entry]),
      .answer_same_line(answer_entry_same_line[entry]),
      .answer_proposal(answer_entry_proposal[entry]),
      .forward_offer(held_forward_copy[entry * FORWARD_COPIES / OB_DEPTH]),
      .lane_index(lane_index),
      .lane_tag(lane_tag_packed),
      .lane_line(lane_line_packed),
      .forward_proposal(held_proposal),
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
      .next_sa_bank(entry_next_sa_bank[entry]),
      .link(entry_link[entry]),
      .forward_match(entry_forward_match[entry]),
      .decide_next(entry_decide_next[entry])
    );
  end

  // Head pointers. The registers hold the head before the last release, and its count is applied after
  // the edge, like the window's. The entries released then are cleared a cycle late, which is safe
  // because they are behind the head and no longer wait for the TU. The TU read order takes the old head,
  // which picks the same entry since the released ones are not waiting.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        if (head_shift[shift]) begin
          head[lane] |= (head_base[lane] << shift) | (head_base[lane] >> (OB_DEPTH - shift));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_shift <= 4'b0001;
    end else begin
      head_shift <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        head_base[lane] <= OB_DEPTH'(1) << lane;
      end else begin
        head_base[lane] <= head[lane];
      end
    end
  end

  // Entries from the head on, for the TU read order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_head <= '1;
    end else begin
      from_head <= ~(head[0] - OB_DEPTH'(1)) | head[0];
    end
  end

  // Decision window. The lanes of the next cycle are the entries at head + count to head + count + 2,
  // so the next state of the six entries from the head is picked with this cycle's head, and the release
  // count chooses among them after the edge. The heads are consecutive, so each group of entries (index
  // mod 4) holds one of the first four and at most one of the last two.
  // The entries of the window are held as two masks of the old head and rotated by the count after the
  // edge, which takes the head rotation off the select. One copy of them serves every field, to keep the
  // count's load on the go chain small.
  always_comb begin
    window_near = head[0] | head[1] | head[2] | {head[0][OB_DEPTH-4:0], head[0][OB_DEPTH-1 -: 3]};
    window_far = {head[0][OB_DEPTH-5:0], head[0][OB_DEPTH-1 -: 4]} | {head[0][OB_DEPTH-6:0], head[0][OB_DEPTH-1 -: 5]};
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      near_select[copy] = '0;
      far_select[copy] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        if (select_shift[copy][shift]) begin
          near_select[copy] |= (near_base[copy] << shift) | (near_base[copy] >> (OB_DEPTH - shift));
          far_select[copy] |= (far_base[copy] << shift) | (far_base[copy] >> (OB_DEPTH - shift));
        end
      end
    end
    for (int group = 0; group < 4; group++) begin
      group_near[group] = '0;
      group_far[group] = '0;
      for (int field = 0; field < DECIDE_W; field++) begin
        for (int row = 0; row < OB_DEPTH / 4; row++) begin
          group_near[group][field] |= near_select[field / SELECT_SLICE][4*row+group]
                                      & entry_decide_next[4*row+group][field];
          group_far[group][field] |= far_select[field / SELECT_SLICE][4*row+group]
                                     & entry_decide_next[4*row+group][field];
        end
      end
    end
    for (int place = 0; place < 2 * LANES; place++) begin
      window_mux[place] = '0;
      for (int group = 0; group < 4; group++) begin
        if (place_group[place][group]) begin
          window_mux[place] |= place < 4 ? group_near[(group + place) % 4] : group_far[(group + place) % 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      if (!rst_n) begin
        near_base[copy] <= OB_DEPTH'(4'b1111);
        far_base[copy] <= OB_DEPTH'(6'b110000);
        select_shift[copy] <= 4'b0001;
      end else begin
        near_base[copy] <= window_near;
        far_base[copy] <= window_far;
        select_shift[copy] <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
      end
    end
  end

  // Sequence numbers of the places, held for every release count, which picks them after the edge
  always_comb begin
    head_index = '0;
    for (int shift = 0; shift <= LANES; shift++) begin
      head_index |= seq_table[shift] & {SEQ_W{head_shift[shift]}};
    end
    for (int place = 0; place < 2 * LANES; place++) begin
      place_seq[place] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        place_seq[place] |= seq_table[place + shift] & {SEQ_W{place_shift[place][shift]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int step = 0; step < 3 * LANES; step++) begin
      if (!rst_n) begin
        seq_table[step] <= SEQ_W'(step);
      end else begin
        seq_table[step] <= head_index + SEQ_W'(step);
      end
    end
  end

  // A PS result for the entry of a place goes straight into its PS fields, found on the result bus by the
  // sequence number of the place rather than through the entry, since the bus comes a long way. An install
  // also takes its record's SA as its proposal and the record's confidence.
  always_comb begin
    for (int place = 0; place < 2 * LANES; place++) begin
      logic found;
      logic hit;
      logic [WAY_W-1:0] way;
      logic victim_valid;
      logic [SA_W-1:0] sa;
      logic [CONF_W-1:0] conf;
      logic [RECORD_W-1:0] record;
      logic [BANK_W-1:0] next_sa_bank;
      logic [BANK_W-1:0] sa_bank;
      found = 1'b0;
      hit = 1'b0;
      way = '0;
      victim_valid = 1'b0;
      sa = '0;
      conf = '0;
      record = '0;
      next_sa_bank = '0;
      sa_bank = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (res_valid[bank] && res_seq[bank*SEQ_W +: SEQ_W] == place_seq[place]) begin
          found |= 1'b1;
          hit |= res_hit[bank];
          way |= res_way[bank*WAY_W +: WAY_W];
          victim_valid |= res_victim_valid[bank];
          sa |= res_sa[bank*SA_W +: SA_W];
          conf |= res_conf[bank*CONF_W +: CONF_W];
          record |= res_record[bank*RECORD_W +: RECORD_W];
          next_sa_bank |= res_next_sa_bank[bank*BANK_W +: BANK_W];
          sa_bank |= res_sa_bank[bank*BANK_W +: BANK_W];
        end
      end

      // The SP bank of the SA is held beside it, for the release check of the next cycle
      window_result[place] = window_mux[place];
      window_result[place][SA_BANK_LOW +: BANK_W] = sp_bank(window_mux[place][SA_LOW +: SA_W]);

      // Relations to this cycle's lanes, for a forward of their releases in the next cycle
      for (int lane = 0; lane < LANES; lane++) begin
        window_result[place][1 + lane] = window_mux[place][TRAINS_BIT]
          & (window_mux[place][INDEX_LOW +: TU_INDEX_W] == lane_index[lane*TU_INDEX_W +: TU_INDEX_W]);
        window_result[place][1 + LANES + lane] = window_mux[place][TAG_LOW +: TU_TAG_W] == lane_tag[lane];
        window_result[place][1 + 2 * LANES + lane] = window_mux[place][LINE_LOW +: LINE_W] == lane_line[lane];
      end

      if (found) begin
        window_result[place][READY_BIT] = window_mux[place][READY_BIT] | window_mux[place][0];
        window_result[place][WAY_LOW +: WAY_W] = way;
        window_result[place][PS_HIT_BIT] = hit;
        window_result[place][SA_LOW +: SA_W] = sa;
        window_result[place][VICTIM_VALID_BIT] = victim_valid;
        window_result[place][NEXT_SA_BANK_LOW +: BANK_W] = next_sa_bank;
        window_result[place][SA_BANK_LOW +: BANK_W] = sa_bank;
        if (window_mux[place][OP_LOW +: 2] == OP_INSTALL) begin
          window_result[place][CONF_LOW +: CONF_W] = record[RECORD_W-2 -: CONF_W];
          window_result[place][RECORD_VALID_BIT] = record[RECORD_W-1];
          window_result[place][TU_FIELDS_LOW +: SA_W] = record[SA_W-1:0];
        end else begin
          window_result[place][CONF_LOW +: CONF_W] = conf;
          window_result[place][RECORD_VALID_BIT] = record[RECORD_W-1];
        end
      end
    end
  end

  // A TU answer for the entry of a place goes straight into its TU fields, from the answer buses in the
  // cycle it is read and from the answer registers in the next
  always_comb begin
    for (int place = 0; place < 2 * LANES; place++) begin
      logic [1:0] bank;
      bank = window_mux[place][INDEX_LOW +: 2];
      window_next[place] = window_result[place];
      if (window_mux[place][ANSWER_BIT]) begin
        window_next[place][TU_FIELDS_LOW +: 2 + SA_W] = {response_hit[bank], response_same_line[bank],
                                                         response_proposal[bank*SA_W +: SA_W]};
      end
      if (window_mux[place][HELD_ANSWER_BIT]) begin
        window_next[place][TU_FIELDS_LOW +: 2 + SA_W] = {answer_hit[bank], answer_same_line[bank],
                                                         answer_proposal[bank*SA_W +: SA_W]};
      end
    end
  end

  // Group of the head for each place's mux, from copies of the old head's group and of the count, since
  // one copy would load every bit of the window
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      head_group[group] = 1'b0;
      for (int row = 0; row < OB_DEPTH / 4; row++) begin
        head_group[group] |= head[0][4*row+group];
      end
    end
    for (int place = 0; place < 2 * LANES; place++) begin
      place_group[place] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        if (place_shift[place][shift]) begin
          place_group[place] |= 4'((base_group[place] << shift) | (base_group[place] >> (4 - shift)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < 2 * LANES; place++) begin
      if (!rst_n) begin
        base_group[place] <= 4'b0001;
        place_shift[place] <= 4'b0001;
      end else begin
        base_group[place] <= head_group;
        place_shift[place] <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
      end
    end
  end

  // All six places are held, and the release count picks the lanes among them after the edge, so that
  // no go signal has to reach the wide window mux in its own cycle. The count is kept one-hot, in a copy
  // for each quarter of each lane's fields.
  always_ff @(posedge clk) begin
    for (int place = 0; place < 2 * LANES; place++) begin
      window[place] <= window_next[place];
      if (!rst_n) begin
        window[place][READY_BIT] <= 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < SHIFT_COPIES; copy++) begin
        if (!rst_n) begin
          window_shift[lane][copy] <= 4'b0001;
        end else begin
          window_shift[lane][copy] <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
        end
      end
      if (!rst_n) begin
        go_shift[lane] <= 4'b0001;
      end else begin
        go_shift[lane] <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
      end
    end
  end

  // Release check inputs of each place, decoded from the window registers before the lane choice, so that
  // the go chain starts from a few one-hot words picked by copies of the count of their own. The TU write
  // of a place is given for each lane it may take, since a lane does not count the write of an index that
  // an older lane of the cycle trains.
  always_comb begin
    for (int place = 0; place < 2 * LANES; place++) begin
      logic [1:0] op;
      logic trains;
      logic ps_hit;
      logic zero_conf;
      logic victim_valid;
      logic install_write;
      logic spi_may;
      logic spl_may;
      op = window[place][OP_LOW +: 2];
      trains = window[place][TRAINS_BIT];
      ps_hit = window[place][PS_HIT_BIT];
      zero_conf = window[place][CONF_LOW +: CONF_W] == 2'd0;
      victim_valid = window[place][VICTIM_VALID_BIT];
      install_write = op == OP_INSTALL & ~ps_hit & window[place][RECORD_VALID_BIT];
      spi_may = (trains & (ps_hit ? zero_conf : victim_valid)) | (install_write & victim_valid)
              | (op == OP_REMOVE & ps_hit);
      spl_may = op == OP_EVENT & window[place][TRAINS_BIT - 1] & cfg_pf_enable & ps_hit;

      place_trains[place] = {trains & ~window[place][LINK_LOW] & ~window[place][LINK_LOW + 3],
                             trains & ~window[place][LINK_LOW], trains};
      place_tu_bank[place] = window[place][INDEX_LOW +: 2];
      place_ps_mask[place] = NUM_BANKS'(1) << window[place][INDEX_LOW + TU_INDEX_W +: BANK_W];
      place_spi_mask[place] = spi_may ? NUM_BANKS'(1) << window[place][SA_BANK_LOW +: BANK_W] : '0;
      place_spl_mask[place] = spl_may ? NUM_BANKS'(1) << window[place][NEXT_SA_BANK_LOW +: BANK_W] : '0;
    end
  end

  // SP banks of the forwarded proposals
  always_comb begin
    for (int held = 0; held < LANES; held++) begin
      for (int step = 0; step < 3; step++) begin
        held_bank[held][step] = sp_bank_after(held_next[held], 2'(step));
      end
    end
  end

  // TU view and SP banks of each place. A forward of the last releases is applied here, before the lane
  // choice, and the banks of the proposal and of the SA steps are taken beside it, so the lanes pick
  // a few ready bits rather than the SAs.
  always_comb begin
    for (int place = 0; place < 2 * LANES; place++) begin
      own_hit[place] = window[place][TU_FIELDS_LOW + SA_W + 1];
      own_same_line[place] = window[place][TU_FIELDS_LOW + SA_W];
      for (int step = 0; step < 3; step++) begin
        own_bank[place][step] = sp_bank_after(window[place][TU_FIELDS_LOW +: SA_W], 2'(step));
      end
      place_record_bank[place] = own_bank[place][0];
      for (int held = 0; held < LANES; held++) begin
        if (held_forward_lane[held] && window[place][1 + held]) begin
          own_hit[place] = window[place][1 + LANES + held];
          own_same_line[place] = window[place][1 + 2 * LANES + held];
          own_bank[place] = held_bank[held];
        end
      end
      place_sa_bank[place] = window[place][SA_BANK_LOW +: BANK_W];
      place_sa_two_bank[place] = sp_bank_after(window[place][SA_LOW +: SA_W], 2'd2);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_go_ready[lane] = 1'b0;
      lane_tu_reserve[lane] = 1'b0;
      lane_go_tu_bank[lane*2 +: 2] = '0;
      lane_go_ps_mask[lane*NUM_BANKS +: NUM_BANKS] = '0;
      lane_go_spi_mask[lane*NUM_BANKS +: NUM_BANKS] = '0;
      lane_go_spl_mask[lane*NUM_BANKS +: NUM_BANKS] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        if (go_shift[lane][shift]) begin
          lane_go_ready[lane] |= window[lane + shift][READY_BIT];
          lane_tu_reserve[lane] |= place_trains[lane + shift][lane];
          lane_go_tu_bank[lane*2 +: 2] |= place_tu_bank[lane + shift];
          lane_go_ps_mask[lane*NUM_BANKS +: NUM_BANKS] |= place_ps_mask[lane + shift];
          lane_go_spi_mask[lane*NUM_BANKS +: NUM_BANKS] |= place_spi_mask[lane + shift];
          lane_go_spl_mask[lane*NUM_BANKS +: NUM_BANKS] |= place_spl_mask[lane + shift];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      go_hit[lane] = 1'b0;
      go_same_line[lane] = 1'b0;
      go_trains[lane] = 1'b0;
      go_ps_hit[lane] = 1'b0;
      go_conf[lane] = '0;
      go_install_write[lane] = 1'b0;
      go_link[lane] = '0;
      go_bank[lane] = '{default: '0};
      go_sa_bank[lane] = '0;
      go_sa_two_bank[lane] = '0;
      go_next_sa_bank[lane] = '0;
      go_record_bank[lane] = '0;
      for (int shift = 0; shift <= LANES; shift++) begin
        if (go_shift[lane][shift]) begin
          go_hit[lane] |= own_hit[lane + shift];
          go_same_line[lane] |= own_same_line[lane + shift];
          go_trains[lane] |= window[lane + shift][TRAINS_BIT];
          go_ps_hit[lane] |= window[lane + shift][PS_HIT_BIT];
          go_conf[lane] |= window[lane + shift][CONF_LOW +: CONF_W];
          go_install_write[lane] |= window[lane + shift][OP_LOW +: 2] == OP_INSTALL & ~window[lane + shift][PS_HIT_BIT]
                                  & window[lane + shift][RECORD_VALID_BIT];
          go_link[lane] |= window[lane + shift][LINK_LOW +: 6];
          for (int step = 0; step < 3; step++) begin
            go_bank[lane][step] |= own_bank[lane + shift][step];
          end
          go_sa_bank[lane] |= place_sa_bank[lane + shift];
          go_sa_two_bank[lane] |= place_sa_two_bank[lane + shift];
          go_next_sa_bank[lane] |= window[lane + shift][NEXT_SA_BANK_LOW +: BANK_W];
          go_record_bank[lane] |= place_record_bank[lane + shift];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int field = 0; field < DECIDE_W; field++) begin
        lane_decide[lane][field] = 1'b0;
        for (int shift = 0; shift <= LANES; shift++) begin
          lane_decide[lane][field] |= window_shift[lane][field / SHIFT_SLICE][shift] & window[lane + shift][field];
        end
      end
    end
  end

  // Lane fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {lane_held_answer[lane], lane_answer[lane], lane_ready[lane], lane_op[lane], lane_train[lane], lane_trains[lane], lane_predict[lane], lane_line_bank[lane],
       lane_index[lane*TU_INDEX_W +: TU_INDEX_W], lane_line[lane], lane_tag[lane], lane_way[lane],
       lane_tu_hit[lane], lane_same_line[lane], lane_proposal[lane], lane_ps_hit[lane], lane_sa[lane],
       lane_conf[lane], lane_victim_valid[lane], lane_record_valid[lane], lane_sa_bank[lane], lane_next_sa_bank[lane], lane_link[lane],
       lane_forward_match[lane], lane_ps_wait[lane]} = lane_decide[lane];
      lane_tag_packed[lane*TU_TAG_W +: TU_TAG_W] = lane_tag[lane];
      lane_line_packed[lane*LINE_W +: LINE_W] = lane_line[lane];
    end
  end

  // Same-cycle chain. A lane of an index that an older lane writes this cycle is decided from that
  // lane's outcome: hit on a tag match, L == P on a line match, and the older's final SA + 1 as proposal.
  // The next proposal needs no SA compare, because a confirm leaves SA == proposal, so only the sums are
  // chained, each taken beside its operand.
  // Outcome of one lane as a younger lane of its index sees it
  function automatic logic [2*SA_W-1:0] lane_next(input logic from_proposal, input logic fresh_taken,
                                                  input logic [SA_W-1:0] proposal_plus_one,
                                                  input logic [SA_W-1:0] proposal_plus_two,
                                                  input logic [SA_W-1:0] fresh, input logic [SA_W-1:0] sa);
    if (from_proposal) begin
      return {proposal_plus_two, proposal_plus_one};
    end else if (fresh_taken) begin
      return {fresh | SA_W'(2), fresh | SA_W'(1)};
    end
    return {sa + SA_W'(2), sa + SA_W'(1)};
  endfunction

  // Proposal of a lane that takes a forward this cycle. The held final SA is kept twice, so that this
  // copy does not carry the load of the entries and the port.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      base_proposal[lane] = lane_proposal[lane];
      base_plus_one[lane] = lane_proposal[lane] + SA_W'(1);
      base_plus_two[lane] = lane_proposal[lane] + SA_W'(2);
      base_plus_three[lane] = lane_proposal[lane] + SA_W'(3);
      for (int held = 0; held < LANES; held++) begin
        if (held_forward_lane[held] && lane_forward_match[lane][held]) begin
          base_proposal[lane] = held_next[held];
          base_plus_one[lane] = held_next[held] + SA_W'(1);
          base_plus_two[lane] = held_next[held] + SA_W'(2);
          base_plus_three[lane] = held_next[held] + SA_W'(3);
        end
      end
    end
  end

  // Hit and L == P first, so that the stream allocator sees which lanes take a fresh SA. The chain runs
  // on the fields that the go chain picks, which the decision shares.
  always_comb begin
    view_hit = go_hit;
    view_same_line = go_same_line;

    link_first_second = go_link[1][0] & ~(go_hit[0] & go_same_line[0]);
    if (link_first_second) begin
      view_hit[1] = go_link[1][1];
      view_same_line[1] = go_link[1][2];
    end

    link_second_third = go_link[2][0] & ~(view_hit[1] & view_same_line[1]);
    link_first_third = go_link[2][3] & ~(go_hit[0] & go_same_line[0]);
    if (link_second_third) begin
      view_hit[2] = go_link[2][1];
      view_same_line[2] = go_link[2][2];
    end else if (link_first_third) begin
      view_hit[2] = go_link[2][4];
      view_same_line[2] = go_link[2][5];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_take_fresh[lane] = go_trains[lane] & ~view_hit[lane] & ~go_ps_hit[lane];
    end
    for (int lane = 0; lane < LANES - 1; lane++) begin
      next_from_proposal[lane] = view_hit[lane] & ~view_same_line[lane] & (~go_ps_hit[lane] | go_conf[lane] == 2'd0);
    end
  end

  // Bank of each lane's proposal, chained like the proposal itself, and the bank of its SP write
  always_comb begin
    logic [BANK_W-1:0] fresh_bank [LANES];
    logic [BANK_W-1:0] first_next_bank;
    logic [BANK_W-1:0] first_next_plus_one_bank;
    logic [BANK_W-1:0] second_plus_one_bank;
    logic [BANK_W-1:0] second_next_bank;
    logic [BANK_W-1:0] view_bank [LANES];

    fresh_bank[0] = rank_bank[0 +: BANK_W];
    fresh_bank[1] = lane_take_fresh[0] ? rank_bank[BANK_W +: BANK_W] : rank_bank[0 +: BANK_W];
    case (lane_take_fresh[1:0])
      2'b00: fresh_bank[2] = rank_bank[0 +: BANK_W];
      2'b11: fresh_bank[2] = rank_bank[2*BANK_W +: BANK_W];
      default: fresh_bank[2] = rank_bank[BANK_W +: BANK_W];
    endcase

    if (next_from_proposal[0]) begin
      first_next_bank = go_bank[0][1];
      first_next_plus_one_bank = go_bank[0][2];
    end else if (lane_take_fresh[0]) begin
      first_next_bank = fresh_bank[0] ^ BANK_W'(1);
      first_next_plus_one_bank = fresh_bank[0] ^ BANK_W'(2);
    end else begin
      first_next_bank = go_next_sa_bank[0];
      first_next_plus_one_bank = go_sa_two_bank[0];
    end
    second_plus_one_bank = link_first_second ? first_next_plus_one_bank : go_bank[1][1];
    if (next_from_proposal[1]) begin
      second_next_bank = second_plus_one_bank;
    end else if (lane_take_fresh[1]) begin
      second_next_bank = fresh_bank[1] ^ BANK_W'(1);
    end else begin
      second_next_bank = go_next_sa_bank[1];
    end

    view_bank[0] = go_bank[0][0];
    view_bank[1] = link_first_second ? first_next_bank : go_bank[1][0];
    view_bank[2] = go_bank[2][0];
    if (link_second_third) begin
      view_bank[2] = second_next_bank;
    end else if (link_first_third) begin
      view_bank[2] = first_next_bank;
    end

    // Only the SA compare is left open: a lane that may move or confirm at confidence 0 counts the
    // write of a move, and one at confidence 3 counts the write of a confirm at its SA.
    for (int lane = 0; lane < LANES; lane++) begin
      logic learned;
      logic keep;
      logic insert;
      learned = go_trains[lane] & view_hit[lane] & ~view_same_line[lane] & go_ps_hit[lane];
      keep = go_trains[lane] & ~view_hit[lane] & go_ps_hit[lane];
      insert = go_trains[lane] & ~(view_hit[lane] & view_same_line[lane]) & ~go_ps_hit[lane];
      lane_go_spw_mask[lane*NUM_BANKS +: NUM_BANKS] =
          ((keep | (learned & go_conf[lane] == 2'd3)) ? NUM_BANKS'(1) << go_sa_bank[lane] : '0)
        | (((learned & go_conf[lane] == 2'd0) | (insert & view_hit[lane])) ? NUM_BANKS'(1) << view_bank[lane] : '0)
        | ((insert & ~view_hit[lane]) ? NUM_BANKS'(1) << fresh_bank[lane] : '0)
        | (go_install_write[lane] ? NUM_BANKS'(1) << go_record_bank[lane] : '0);
    end
  end

  // Which SA the PS and SP writes of a lane take. A lane that may move or confirm at confidence 0 takes
  // its proposal, so the choice needs no SA compare.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic learned;
      logic insert;
      logic install_write;

      learned = lane_trains[lane] & view_hit[lane] & ~view_same_line[lane] & lane_ps_hit[lane];
      insert = lane_trains[lane] & ~(view_hit[lane] & view_same_line[lane]) & ~lane_ps_hit[lane];
      install_write = lane_op[lane] == OP_INSTALL & ~lane_ps_hit[lane] & lane_record_valid[lane];
      lane_at_fresh[lane] = insert & ~view_hit[lane];
      lane_at_proposal[lane] = (learned & lane_conf[lane] == 2'd0) | (insert & view_hit[lane]) | install_write;
    end
  end

  // Proposals, and the SA compare against each candidate beside it rather than after the chain
  always_comb begin
    logic [SA_W-1:0] first_next;
    logic [SA_W-1:0] first_next_plus_one;
    logic [SA_W-1:0] second_plus_one;
    logic [SA_W-1:0] second_plus_two;
    logic [SA_W-1:0] second_next;
    logic [SA_W-1:0] second_next_plus_one;
    logic [SA_W-1:0] first_next_plus_two;
    logic [SA_W-1:0] fresh_first;
    logic [SA_W-1:0] fresh_second;
    logic [SA_W-1:0] second_less_one;
    logic [SA_W-1:0] third_less_one;
    logic [SA_W-1:0] third_less_two;
    logic first_next_match;
    logic first_next_match_third;
    logic first_next_plus_one_match;
    logic second_next_match;

    fresh_first = fresh_sa[0 +: SA_W];
    fresh_second = fresh_sa[SA_W +: SA_W];
    second_less_one = lane_sa[1] - SA_W'(1);
    third_less_one = lane_sa[2] - SA_W'(1);
    third_less_two = lane_sa[2] - SA_W'(2);

    {first_next_plus_one, first_next} = lane_next(next_from_proposal[0], lane_take_fresh[0],
                                                  base_plus_one[0], base_plus_two[0],
                                                  fresh_first, lane_sa[0]);
    view_proposal[0] = base_proposal[0];
    view_plus_one[0] = base_plus_one[0];
    lane_sa_match[0] = lane_sa[0] == base_proposal[0];

    // Lane 1 against lane 0's next proposal
    if (next_from_proposal[0]) begin
      first_next_match = second_less_one == base_proposal[0];
      first_next_match_third = third_less_one == base_proposal[0];
      first_next_plus_one_match = third_less_two == base_proposal[0];
    end else if (lane_take_fresh[0]) begin
      first_next_match = lane_sa[1] == (fresh_first | SA_W'(1));
      first_next_match_third = lane_sa[2] == (fresh_first | SA_W'(1));
      first_next_plus_one_match = lane_sa[2] == (fresh_first | SA_W'(2));
    end else begin
      first_next_match = second_less_one == lane_sa[0];
      first_next_match_third = third_less_one == lane_sa[0];
      first_next_plus_one_match = third_less_two == lane_sa[0];
    end

    view_proposal[1] = link_first_second ? first_next : base_proposal[1];
    view_plus_one[1] = link_first_second ? first_next_plus_one : base_plus_one[1];
    lane_sa_match[1] = link_first_second ? first_next_match : lane_sa[1] == base_proposal[1];
    second_plus_one = link_first_second ? first_next_plus_one : base_plus_one[1];
    if (next_from_proposal[0]) begin
      first_next_plus_two = base_plus_three[0];
    end else if (lane_take_fresh[0]) begin
      first_next_plus_two = fresh_first | SA_W'(3);
    end else begin
      first_next_plus_two = lane_sa[0] + SA_W'(3);
    end
    second_plus_two = link_first_second ? first_next_plus_two : base_plus_two[1];
    {second_next_plus_one, second_next} = lane_next(next_from_proposal[1], lane_take_fresh[1], second_plus_one,
                                                    second_plus_two, fresh_second, lane_sa[1]);

    // Lane 2 against lane 1's next proposal
    if (next_from_proposal[1]) begin
      second_next_match = link_first_second ? first_next_plus_one_match : third_less_one == base_proposal[1];
    end else if (lane_take_fresh[1]) begin
      second_next_match = lane_sa[2] == (fresh_second | SA_W'(1));
    end else begin
      second_next_match = third_less_one == lane_sa[1];
    end

    view_proposal[2] = base_proposal[2];
    view_plus_one[2] = base_plus_one[2];
    lane_sa_match[2] = lane_sa[2] == base_proposal[2];
    if (link_second_third) begin
      view_proposal[2] = second_next;
      view_plus_one[2] = second_next_plus_one;
      lane_sa_match[2] = second_next_match;
    end else if (link_first_third) begin
      view_proposal[2] = first_next;
      view_plus_one[2] = first_next_plus_one;
      lane_sa_match[2] = first_next_match_third;
    end
  end

  // Decisions
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tpf_ob_decide u_decide (
      .op(lane_op[lane]),
      .train(lane_train[lane]),
      .predict(lane_predict[lane]),
      .pf_enable(cfg_pf_enable),
      .tu_hit(view_hit[lane]),
      .same_line(view_same_line[lane]),
      .proposal(view_proposal[lane]),
      .sa_match(lane_sa_match[lane]),
      .ps_hit(lane_ps_hit[lane]),
      .sa(lane_sa[lane]),
      .conf(lane_conf[lane]),
      .victim_valid(lane_victim_valid[lane]),
      .record_valid(lane_record_valid[lane]),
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
      .md_record(lane_md_record[lane])
    );
  end

  tpf_ob_stream_alloc u_stream_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .lane_fresh(lane_take_fresh),
    .lane_go(lane_go),
    .fresh_sa(fresh_sa),
    .rank_bank(rank_bank)
  );

  tpf_ob_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .lane_ready(lane_go_ready),
    .lane_tu_reserve(lane_tu_reserve),
    .lane_tu_bank(lane_go_tu_bank),
    .lane_ps_mask(lane_go_ps_mask),
    .reserve_spi_mask(lane_go_spi_mask),
    .reserve_spw_mask(lane_go_spw_mask),
    .reserve_spl_mask(lane_go_spl_mask),
    .queue_fill(queue_fill),
    .crd_rel(crd_rel),
    .sent_valid(sent_valid),
    .sent_bank(sent_bank),
    .lane_go(lane_go)
  );

  // SA of a PS write and of an SP write, the same value. A lane that may move or confirm at confidence 0
  // takes its proposal, which is its SA when it confirms, so the value needs no SA compare.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_at_fresh[lane]) begin
        lane_final[lane] = fresh_sa[lane*SA_W +: SA_W];
        lane_final_next[lane] = fresh_sa[lane*SA_W +: SA_W] | SA_W'(1);
      end else if (lane_at_proposal[lane]) begin
        lane_final[lane] = view_proposal[lane];
        lane_final_next[lane] = view_plus_one[lane];
      end else begin
        lane_final[lane] = lane_sa[lane];
        lane_final_next[lane] = lane_sa[lane] + SA_W'(1);
      end
    end
  end

  // The SP write leaves for the one bank that the release check counted for it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_spw_bank[lane] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (lane_go_spw_mask[lane*NUM_BANKS+bank]) begin
          lane_spw_bank[lane] |= BANK_W'(bank);
        end
      end
    end
  end

  // Release register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ps_valid <= '0;
      rel_spi_valid <= '0;
      rel_spw_valid <= '0;
      rel_spl_valid <= '0;
      relmd_valid <= '0;
      held_forward_lane <= '0;
      held_forward_copy <= '{default: '0};
      ob_release_count <= 2'd0;
    end else begin
      rel_ps_valid <= lane_go;
      rel_spi_valid <= lane_go & lane_spi_exist;
      rel_spw_valid <= lane_go & lane_spw_exist;
      rel_spl_valid <= lane_go & lane_spl_exist;
      relmd_valid <= lane_go;
      held_forward_lane <= lane_go & lane_tu_write;
      for (int copy = 0; copy < FORWARD_COPIES; copy++) begin
        held_forward_copy[copy] <= lane_go & lane_tu_write;
      end
      ob_release_count <= {lane_go[1], lane_go[0] ^ lane_go[1] ^ lane_go[2]};
    end
    held_tu_write <= lane_tu_write;
    for (int lane = 0; lane < LANES; lane++) begin
      rel_ps_bank[lane*BANK_W +: BANK_W] <= lane_line_bank[lane];
      rel_ps_op[lane*2 +: 2] <= lane_ps_op[lane];
      rel_ps_way[lane*WAY_W +: WAY_W] <= lane_way[lane];
      rel_ps_line[lane*LINE_W +: LINE_W] <= lane_line[lane];
      rel_ps_sa[lane*SA_W +: SA_W] <= lane_final[lane];
      held_next[lane] <= lane_final_next[lane];
      held_proposal[lane*SA_W +: SA_W] <= lane_final_next[lane];
      rel_ps_conf[lane*CONF_W +: CONF_W] <= lane_ps_conf[lane];
      rel_spi_bank[lane*BANK_W +: BANK_W] <= lane_sa_bank[lane];
      rel_spi_sa[lane*SA_W +: SA_W] <= lane_sa[lane];
      rel_spw_bank[lane*BANK_W +: BANK_W] <= lane_spw_bank[lane];
      rel_spw_sa[lane*SA_W +: SA_W] <= lane_final[lane];
      rel_spl_bank[lane*BANK_W +: BANK_W] <= lane_next_sa_bank[lane];
      rel_spl_sa[lane*SA_W +: SA_W] <= lane_spl_sa[lane];

      relmd_op[lane*2 +: 2] <= lane_op[lane];
      relmd_line[lane*LINE_W +: LINE_W] <= lane_line[lane];
      relmd_hit[lane] <= lane_ps_hit[lane];
      relmd_record[lane*RECORD_W +: RECORD_W] <= lane_md_record[lane];

      held_index[lane*TU_INDEX_W +: TU_INDEX_W] <= lane_index[lane*TU_INDEX_W +: TU_INDEX_W];
      held_tag[lane*TU_TAG_W +: TU_TAG_W] <= lane_tag[lane];
      held_line[lane*LINE_W +: LINE_W] <= lane_line[lane];
    end
  end

  // The TU write of a release is taken with its valid bit after the edge, which keeps one far load off
  // the go signals
  assign held_forward = rel_ps_valid & held_tu_write;

  // Operations in the release register, for the credits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sent_valid[lane*4 +: 4] = {rel_spl_valid[lane], rel_spw_valid[lane], rel_spi_valid[lane], rel_ps_valid[lane]};
      sent_bank[lane*4*BANK_W +: 4*BANK_W] = {rel_spl_bank[lane*BANK_W +: BANK_W], rel_spw_bank[lane*BANK_W +: BANK_W],
                                              rel_spi_bank[lane*BANK_W +: BANK_W], rel_ps_bank[lane*BANK_W +: BANK_W]};
    end
  end

  // The spine leg carries the line twice
  assign rel_spw_line = rel_ps_line;

  // The TU keeps the next proposal of its stream, the final SA + 1
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tu_write_data[lane*64 +: 64] = {held_tag[lane*TU_TAG_W +: TU_TAG_W], held_line[lane*LINE_W +: LINE_W],
                                      held_proposal[lane*SA_W +: SA_W]};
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
    .read_tag(read_tag),
    .read_line(read_line),
    .read_hit(read_hit),
    .read_same_line(read_same_line),
    .read_proposal(read_proposal),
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
    .read_tag(read_tag),
    .read_line(read_line),
    .read_hit(read_hit),
    .read_same_line(read_same_line),
    .read_proposal(read_proposal),
    .write_valid(held_forward),
    .write_index(held_index),
    .write_data(tu_write_data),
    .queue_fill(queue_fill)
  );

endmodule
