// Event input queue and dispatcher
//
// Events from both ports are written as one row into a two-row queue, and the
// dispatcher sends the head row's slots and the offered metadata operation to
// the banks over three broadcast lanes, giving each a sequence number. A lane
// goes only when the order buffer has room and its bank has a dispatch credit,
// and both are kept as registered counters with registered flags, so the
// decision is a few gates deep ahead of the long leg to the banks.
module tpf_dispatch
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Event ports
  input  logic ev0_valid,
  output logic ev0_ready,
  input  logic [EVENT_W-1:0] ev0_data,
  input  logic ev1_valid,
  output logic ev1_ready,
  input  logic [EVENT_W-1:0] ev1_data,

  // Metadata operations
  input  logic md_op_valid,
  output logic md_op_ready,
  input  logic [1:0] md_op,
  input  logic [LINE_W-1:0] md_op_line,
  input  logic md_op_slot,

  // Returns
  input  logic [1:0] ob_release_count,
  input  logic [NUM_BANKS-1:0] crd_dsp,

  // Dispatch lanes to every bank
  output logic [LANES-1:0] dsp_valid,
  output logic [LANES*BANK_W-1:0] dsp_bank,
  output logic [LANES*2-1:0] dsp_op,
  output logic [LANES*SEQ_W-1:0] dsp_seq,
  output logic [LANES*LINE_W-1:0] dsp_line,
  output logic [LANES-1:0] dsp_slot,

  // Allocation in the order buffer
  output logic [LANES-1:0] alloc_valid,
  output logic [LANES*SEQ_W-1:0] alloc_seq,
  output logic [LANES*2-1:0] alloc_op,
  output logic [2*EVENT_W-1:0] alloc_event,
  output logic [LINE_W-1:0] alloc_md_line,
  output logic alloc_md_slot,

  output logic [1:0] stat_events_inc
);

  localparam int DSP_DEPTH = 8;
  localparam int CREDIT_W = 4;
  localparam int OB_COUNT_W = 6;
  localparam int MD_WAIT_LIMIT = 16;
  localparam int MD_WAIT_W = 5;
  localparam int HALF_FREE = DSP_DEPTH - DSP_DEPTH / 2 + 1;
  localparam int MD_ROOM = 3;
  localparam int OB_FLAGS = MD_ROOM + 2;

  // Input queue rows: row 0 is the head
  logic [1:0] slot0_valid;
  logic [1:0] slot1_valid;
  logic [EVENT_W-1:0] slot0_data [2];
  logic [EVENT_W-1:0] slot1_data [2];
  logic [BANK_W-1:0] slot0_bank [2];
  logic [BANK_W-1:0] slot1_bank [2];
  logic [1:0] row_same_bank;
  logic [1:0] row_valid;
  logic event_ready;

  // Credits, order-buffer room and the metadata wait
  logic [CREDIT_W-1:0] credit [NUM_BANKS];
  logic [NUM_BANKS-1:0] credit_one;
  logic [NUM_BANKS-1:0] credit_two;
  logic [NUM_BANKS-1:0] credit_half;
  logic [NUM_BANKS-1:0] credit_return;
  logic [OB_COUNT_W-1:0] ob_free;
  logic [OB_FLAGS:1] ob_room;
  logic [MD_WAIT_W-1:0] md_wait;
  logic md_wait_expired;
  logic [NUM_BANKS-1:0] event_block;
  logic [SEQ_W-1:0] seq;

  // Incoming row
  logic keep0;
  logic keep1;
  logic push;
  logic [BANK_W-1:0] in_bank0;
  logic [BANK_W-1:0] in_bank1;

  assign keep0 = ev0_valid & (event_kind(ev0_data) != KIND_IGNORE);
  assign keep1 = ev1_valid & (event_kind(ev1_data) != KIND_IGNORE);
  assign push = event_ready & (keep0 | keep1);
  assign in_bank0 = ps_bank(event_line(ev0_data));
  assign in_bank1 = ps_bank(event_line(ev1_data));

  assign row_valid[0] = slot0_valid[0] | slot1_valid[0];
  assign row_valid[1] = slot0_valid[1] | slot1_valid[1];

  assign ev0_ready = event_ready;
  assign ev1_ready = event_ready;

  // Event lanes
  logic [BANK_W-1:0] bank0;
  logic [BANK_W-1:0] bank1;
  logic event_ob_one;
  logic event_ob_two;
  logic go0;
  logic go1;
  logic pass0;
  logic lane1_ob;
  logic lane1_credit;
  logic pop;

  assign bank0 = slot0_bank[0];
  assign bank1 = slot1_bank[0];

  // The metadata lane needs three free entries, so it never depends on the
  // event lanes of the same cycle. Once its wait has run out, events keep
  // those three entries free, because otherwise events to other banks could
  // hold the order buffer nearly full.
  assign event_ob_one = md_wait_expired ? ob_room[MD_ROOM+1] : ob_room[1];
  assign event_ob_two = md_wait_expired ? ob_room[MD_ROOM+2] : ob_room[2];

  assign go0 = slot0_valid[0] & event_ob_one & credit_one[bank0] & ~event_block[bank0];
  assign pass0 = ~slot0_valid[0] | go0;

  assign lane1_ob = go0 ? event_ob_two : event_ob_one;
  assign lane1_credit = (go0 & row_same_bank[0]) ? credit_two[bank1] : credit_one[bank1];
  assign go1 = slot1_valid[0] & pass0 & lane1_ob & lane1_credit & ~event_block[bank1];

  assign pop = row_valid[0] & pass0 & (~slot1_valid[0] | go1);

  // Metadata lane: only into a bank whose buffer is less than half used
  // Offers are taken into a queue of two with a registered ready, so that neither the lane decision nor
  // the metadata engine, which is placed away from the spine, waits on a path through the other.
  localparam int MD_OP_W = 2 + LINE_W + 1 + BANK_W;

  logic [1:0] md_count;
  logic [1:0] md_count_next;
  logic [MD_OP_W-1:0] md_queue [2];
  logic [MD_OP_W-1:0] md_offer;
  logic md_take;
  logic md_valid;
  logic [1:0] md_kind;
  logic [LINE_W-1:0] md_line;
  logic md_fill_slot;
  logic [BANK_W-1:0] md_bank;
  logic md_go;

  assign md_valid = md_count != 2'd0;
  assign {md_kind, md_line, md_fill_slot, md_bank} = md_queue[0];
  assign md_go = md_valid & credit_half[md_bank] & ob_room[MD_ROOM];
  assign md_take = md_op_valid & md_op_ready;
  assign md_offer = {md_op, md_op_line, md_op_slot, ps_bank(md_op_line)};
  assign md_count_next = md_count + 2'(md_take) - 2'(md_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_count <= 2'd0;
      md_op_ready <= 1'b0;
    end else begin
      md_count <= md_count_next;
      md_op_ready <= md_count_next != 2'd2;
    end
    if (md_go ? md_count == 2'd1 : md_count == 2'd0) begin
      md_queue[0] <= md_offer;
    end else if (md_go) begin
      md_queue[0] <= md_queue[1];
    end
    if (md_count == 2'd1 && !md_go) begin
      md_queue[1] <= md_offer;
    end
  end

  // Sequence numbers in lane order. The increments are taken from the
  // register alone and only selected by the decision, to keep the lanes short.
  logic [SEQ_W-1:0] seq_plus1;
  logic [SEQ_W-1:0] seq_plus2;
  logic [SEQ_W-1:0] seq_plus3;
  logic [SEQ_W-1:0] seq_lane1;
  logic [SEQ_W-1:0] seq_lane2;
  logic [SEQ_W-1:0] seq_next;
  logic [1:0] dispatch_count;

  assign seq_plus1 = seq + SEQ_W'(1);
  assign seq_plus2 = seq + SEQ_W'(2);
  assign seq_plus3 = seq + SEQ_W'(3);
  assign seq_lane1 = go0 ? seq_plus1 : seq;

  always_comb begin
    if (go0 & go1) begin
      seq_lane2 = seq_plus2;
    end else if (go0 | go1) begin
      seq_lane2 = seq_plus1;
    end else begin
      seq_lane2 = seq;
    end
  end

  assign dispatch_count = {1'b0, go0} + {1'b0, go1} + {1'b0, md_go};

  always_comb begin
    case (dispatch_count)
      2'd0: seq_next = seq;
      2'd1: seq_next = seq_plus1;
      2'd2: seq_next = seq_plus2;
      default: seq_next = seq_plus3;
    endcase
  end

  // Lane outputs
  assign dsp_valid = {md_go, go1, go0};
  assign dsp_bank = {md_bank, bank1, bank0};
  assign dsp_op = {md_kind, OP_EVENT, OP_EVENT};
  assign dsp_seq = {seq_lane2, seq_lane1, seq};
  assign dsp_line = {md_line, event_line(slot1_data[0]), event_line(slot0_data[0])};
  assign dsp_slot = {md_fill_slot, 1'b0, 1'b0};

  assign alloc_valid = dsp_valid;
  assign alloc_seq = dsp_seq;
  assign alloc_op = dsp_op;
  assign alloc_event = {slot1_data[0], slot0_data[0]};
  assign alloc_md_line = md_line;
  assign alloc_md_slot = md_fill_slot;

  // Queue valid bits and ready
  logic [1:0] slot0_valid_next;
  logic [1:0] slot1_valid_next;
  logic load_row0;
  logic load_row1;
  logic shift_row1;

  assign shift_row1 = pop & row_valid[1];
  assign load_row0 = push & (~row_valid[0] | (pop & ~row_valid[1]));
  assign load_row1 = push & row_valid[0] & ~pop;

  always_comb begin
    slot0_valid_next = slot0_valid;
    slot1_valid_next = slot1_valid;
    slot0_valid_next[0] = slot0_valid[0] & ~go0;
    slot1_valid_next[0] = slot1_valid[0] & ~go1;
    if (shift_row1) begin
      slot0_valid_next[0] = slot0_valid[1];
      slot1_valid_next[0] = slot1_valid[1];
      slot0_valid_next[1] = 1'b0;
      slot1_valid_next[1] = 1'b0;
    end
    if (load_row0) begin
      slot0_valid_next[0] = keep0;
      slot1_valid_next[0] = keep1;
    end
    if (load_row1) begin
      slot0_valid_next[1] = keep0;
      slot1_valid_next[1] = keep1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_valid <= '0;
      slot1_valid <= '0;
      event_ready <= 1'b0;
    end else begin
      slot0_valid <= slot0_valid_next;
      slot1_valid <= slot1_valid_next;
      event_ready <= ~(slot0_valid_next[1] | slot1_valid_next[1]);
    end
  end

  // Queue data
  always_ff @(posedge clk) begin
    if (load_row0) begin
      slot0_data[0] <= ev0_data;
      slot1_data[0] <= ev1_data;
      slot0_bank[0] <= in_bank0;
      slot1_bank[0] <= in_bank1;
      row_same_bank[0] <= in_bank0 == in_bank1;
    end else if (shift_row1) begin
      slot0_data[0] <= slot0_data[1];
      slot1_data[0] <= slot1_data[1];
      slot0_bank[0] <= slot0_bank[1];
      slot1_bank[0] <= slot1_bank[1];
      row_same_bank[0] <= row_same_bank[1];
    end
    if (load_row1) begin
      slot0_data[1] <= ev0_data;
      slot1_data[1] <= ev1_data;
      slot0_bank[1] <= in_bank0;
      slot1_bank[1] <= in_bank1;
      row_same_bank[1] <= in_bank0 == in_bank1;
    end
  end

  // Dispatch credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= crd_dsp;
    end
  end

  // Each bank's next credit count is prepared for every number of requests
  // it can take this cycle, so the decision only selects one.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_credit
    logic [1:0] taken;
    logic [CREDIT_W-1:0] credit_base;
    logic [CREDIT_W-1:0] credit_option [4];
    logic [3:0] one_option;
    logic [3:0] two_option;
    logic [3:0] half_option;

    assign credit_base = credit[b] + {{(CREDIT_W-1){1'b0}}, credit_return[b]};

    for (genvar t = 0; t < 4; t++) begin : gen_option
      assign credit_option[t] = credit_base - CREDIT_W'(t);
      assign one_option[t] = credit_base >= CREDIT_W'(t + 1);
      assign two_option[t] = credit_base >= CREDIT_W'(t + 2);
      assign half_option[t] = credit_base >= CREDIT_W'(t + HALF_FREE);
    end

    assign taken = {1'b0, go0 & (bank0 == BANK_W'(b))} + {1'b0, go1 & (bank1 == BANK_W'(b))} + {1'b0, md_go & (md_bank == BANK_W'(b))};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(DSP_DEPTH);
        credit_one[b] <= 1'b1;
        credit_two[b] <= 1'b1;
        credit_half[b] <= 1'b1;
      end else begin
        credit[b] <= credit_option[taken];
        credit_one[b] <= one_option[taken];
        credit_two[b] <= two_option[taken];
        credit_half[b] <= half_option[taken];
      end
    end
  end

  // Order-buffer room, prepared in the same way
  logic [OB_COUNT_W-1:0] ob_base;
  logic [OB_COUNT_W-1:0] ob_option [4];
  logic [OB_FLAGS:1] room_option [4];

  assign ob_base = ob_free + {{(OB_COUNT_W-2){1'b0}}, ob_release_count};

  for (genvar t = 0; t < 4; t++) begin : gen_ob_option
    assign ob_option[t] = ob_base - OB_COUNT_W'(t);
    for (genvar n = 1; n <= OB_FLAGS; n++) begin : gen_room
      assign room_option[t][n] = ob_base >= OB_COUNT_W'(t + n);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_free <= OB_COUNT_W'(OB_DEPTH);
      ob_room <= '1;
    end else begin
      ob_free <= ob_option[dispatch_count];
      ob_room <= room_option[dispatch_count];
    end
  end

  // Bounded wait of the metadata lane
  logic [MD_WAIT_W-1:0] md_wait_next;
  logic md_wait_expired_next;

  always_comb begin
    md_wait_next = '0;
    if (md_valid & ~md_go) begin
      md_wait_next = md_wait_expired ? md_wait : md_wait + MD_WAIT_W'(1);
    end
  end

  assign md_wait_expired_next = md_wait_next == MD_WAIT_W'(MD_WAIT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_wait <= '0;
      md_wait_expired <= 1'b0;
      event_block <= '0;
    end else begin
      md_wait <= md_wait_next;
      md_wait_expired <= md_wait_expired_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        event_block[b] <= md_wait_expired_next & (md_bank == BANK_W'(b));
      end
    end
  end

  // Sequence counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
    end else begin
      seq <= seq_next;
    end
  end

  // Accepted events, ignored kinds included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_events_inc <= '0;
    end else begin
      stat_events_inc <= {1'b0, ev0_valid & event_ready} + {1'b0, ev1_valid & event_ready};
    end
  end

endmodule
