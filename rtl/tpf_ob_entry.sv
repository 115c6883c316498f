// One order-buffer entry: the request, its TU part and its PS part. Beside the stored TU part it shows
// how it compared with the lanes decided in the previous cycle, so that a lane can apply a forward of
// those releases itself. It also shows the next state of its decision fields for the window at the head.
// A TU answer counts as present at the edge it is given, but its fields come from the answer register a
// cycle later, and the window takes them from the answer buses in between.
module tpf_ob_entry
  import tpf_pkg::*;
#(
  parameter int DECIDE_W = 1
)
(
  input  logic clk,
  input  logic rst_n,

  input  logic alloc_load,
  input  logic [1:0] alloc_op,
  input  logic alloc_train,
  input  logic alloc_predict,
  input  logic [LINE_W-1:0] alloc_line,
  input  logic [TU_INDEX_W-1:0] alloc_index,
  input  logic [TU_TAG_W-1:0] alloc_tag,
  input  logic release_now,
  input  logic tu_issue,
  input  logic link_load,
  input  logic [5:0] link_in,

  input  logic response_load,
  input  logic answer_hit,
  input  logic answer_same_line,
  input  logic [SA_W-1:0] answer_proposal,

  input  logic [LANES-1:0] forward_offer,
  input  logic [LANES*TU_INDEX_W-1:0] lane_index,
  input  logic [LANES*TU_TAG_W-1:0] lane_tag,
  input  logic [LANES*LINE_W-1:0] lane_line,
  input  logic [LANES*SA_W-1:0] forward_proposal,

  input  logic [NUM_BANKS-1:0] res_select,
  input  logic [NUM_BANKS-1:0] res_hit,
  input  logic [NUM_BANKS*WAY_W-1:0] res_way,
  input  logic [NUM_BANKS-1:0] res_victim_valid,
  input  logic [NUM_BANKS*SA_W-1:0] res_sa,
  input  logic [NUM_BANKS*CONF_W-1:0] res_conf,
  input  logic [NUM_BANKS*RECORD_W-1:0] res_record,
  input  logic [NUM_BANKS*BANK_W-1:0] res_next_sa_bank,

  output logic valid,
  output logic ready,
  output logic [1:0] op,
  output logic train,
  output logic predict,
  output logic [LINE_W-1:0] line,
  output logic [TU_INDEX_W-1:0] index,
  output logic [TU_TAG_W-1:0] tag,
  output logic tu_waiting,
  output logic tu_hit,
  output logic same_line,
  output logic [SA_W-1:0] proposal,
  output logic ps_hit,
  output logic [WAY_W-1:0] way,
  output logic [SA_W-1:0] sa,
  output logic [CONF_W-1:0] conf,
  output logic victim_valid,
  output logic record_valid,
  output logic [BANK_W-1:0] next_sa_bank,
  output logic [5:0] link,
  output logic [3*LANES-1:0] forward_match,
  output logic [DECIDE_W-1:0] decide_next
);

  logic stored_hit;
  logic stored_same_line;
  logic [SA_W-1:0] stored_proposal;

  logic tu_present;
  logic ps_present;
  logic [NUM_BANKS-1:0] bank;
  logic install;
  logic trains;
  logic [LANES-1:0] forward_pick;
  logic forward_load;
  logic [LANES-1:0] index_match;
  logic [LANES-1:0] index_match_next;
  logic [LANES-1:0] tag_match_next;
  logic [LANES-1:0] line_match_next;
  logic valid_kept;
  logic tu_present_next;
  logic ps_present_next;
  logic [1:0] op_next;
  logic train_next;
  logic predict_next;
  logic [WAY_W-1:0] way_next;
  logic stored_hit_next;
  logic early_hit;
  logic early_same_line;
  logic [SA_W-1:0] early_proposal;
  logic stored_same_line_next;
  logic [SA_W-1:0] stored_proposal_next;
  logic ps_hit_next;
  logic [SA_W-1:0] sa_next;
  logic [CONF_W-1:0] conf_next;
  logic victim_valid_next;
  logic record_valid_next;
  logic [BANK_W-1:0] next_sa_bank_next;
  logic [5:0] link_next;
  logic [LANES-1:0] tag_match;
  logic [LANES-1:0] line_match;
  logic loaded;
  logic tu_ready;
  logic response_take;
  logic answer_pending;
  logic [SA_W-1:0] forward_proposal_in;
  logic forward_hit;
  logic forward_same_line;
  logic result_load;
  logic result_hit;
  logic [WAY_W-1:0] result_way;
  logic result_victim_valid;
  logic [SA_W-1:0] result_sa;
  logic [CONF_W-1:0] result_conf;
  logic [RECORD_W-1:0] result_record;
  logic [BANK_W-1:0] result_next_sa_bank;

  assign ready = valid & tu_present & ps_present;
  assign install = op == OP_INSTALL;
  assign trains = valid & train & (op == OP_EVENT);

  // Forwarding from the releases of the previous cycle. The entry is compared with the lanes while they
  // are decided, so only flops feed the pick. Every valid entry is younger than those lanes, and the
  // youngest lane of the entry's index wins. An entry loaded at that edge was compared with its former
  // contents, so it takes no forward, and its TU read finds the write in the queue instead.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      index_match_next[lane] = lane_index[lane*TU_INDEX_W +: TU_INDEX_W] == index;
      tag_match_next[lane] = lane_tag[lane*TU_TAG_W +: TU_TAG_W] == tag;
      line_match_next[lane] = lane_line[lane*LINE_W +: LINE_W] == line;
    end
  end

  always_ff @(posedge clk) begin
    index_match <= index_match_next;
    tag_match <= tag_match_next;
    line_match <= line_match_next;
    loaded <= alloc_load;
  end

  always_comb begin
    forward_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (forward_offer[lane] && index_match[lane] && forward_pick == '0) begin
        forward_pick[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    forward_hit = 1'b0;
    forward_same_line = 1'b0;
    forward_proposal_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (forward_pick[lane]) begin
        forward_hit |= tag_match[lane];
        forward_same_line |= line_match[lane];
        forward_proposal_in |= forward_proposal[lane*SA_W +: SA_W];
      end
    end
  end

  assign forward_load = trains & ~loaded & (forward_pick != '0);

  // A read answer that arrives after a forward is older than it, so it is dropped. One that arrives with
  // a forward is dropped as well, and its fields then never load.
  assign response_take = response_load & ~tu_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else if (alloc_load) begin
      answer_pending <= 1'b0;
    end else begin
      answer_pending <= response_take & ~forward_load;
    end
  end

  assign tu_hit = stored_hit;
  assign same_line = stored_same_line;
  assign proposal = stored_proposal;
  assign forward_match = {line_match, tag_match, index_match & {LANES{~loaded}}};

  // PS result from the entry's own bank
  assign result_load = (res_select & bank) != '0;

  always_comb begin
    result_hit = 1'b0;
    result_way = '0;
    result_victim_valid = 1'b0;
    result_sa = '0;
    result_conf = '0;
    result_record = '0;
    result_next_sa_bank = '0;
    for (int source = 0; source < NUM_BANKS; source++) begin
      if (bank[source]) begin
        result_hit |= res_hit[source];
        result_way |= res_way[source*WAY_W +: WAY_W];
        result_victim_valid |= res_victim_valid[source];
        result_sa |= res_sa[source*SA_W +: SA_W];
        result_conf |= res_conf[source*CONF_W +: CONF_W];
        result_record |= res_record[source*RECORD_W +: RECORD_W];
        result_next_sa_bank |= res_next_sa_bank[source*BANK_W +: BANK_W];
      end
    end
  end

  // Control state. A release leaves tu_waiting as it is, since the TU reads look at valid entries only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      tu_waiting <= 1'b0;
    end else if (alloc_load) begin
      valid <= 1'b1;
      tu_waiting <= alloc_train & (alloc_op == OP_EVENT);
    end else begin
      if (release_now) begin
        valid <= 1'b0;
      end
      if (tu_issue | forward_load) begin
        tu_waiting <= 1'b0;
      end
    end
  end

  always_comb begin
    valid_kept = valid;
    tu_present_next = tu_present | forward_load | response_take;
    ps_present_next = ps_present | result_load;
    if (!rst_n) begin
      valid_kept = 1'b0;
      tu_present_next = 1'b0;
      ps_present_next = 1'b0;
    end else if (alloc_load) begin
      valid_kept = 1'b1;
      tu_present_next = ~(alloc_train & (alloc_op == OP_EVENT));
      ps_present_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    tu_present <= tu_present_next;
    ps_present <= ps_present_next;
  end

  // Request
  // A free entry takes the allocation bus in every cycle, so the request fields load under valid rather
  // than under the allocation decode, which comes from the dispatcher at the south edge. An allocation
  // only finds an entry whose valid is already clear.
  assign op_next = valid ? op : alloc_op;
  assign train_next = valid ? train : alloc_train;
  assign predict_next = valid ? predict : alloc_predict;

  always_ff @(posedge clk) begin
    op <= op_next;
    train <= train_next;
    predict <= predict_next;
    if (!valid) begin
      line <= alloc_line;
      index <= alloc_index;
      tag <= alloc_tag;
      bank <= NUM_BANKS'(1) << ps_bank(alloc_line);
    end
  end

  // TU part, forwarding before a read answer. The answer loads from the answer register of the entry's
  // regfile, a cycle after it was taken. An install keeps its record's SA in the proposal, which it has no
  // other use for.
  always_comb begin
    stored_hit_next = stored_hit;
    stored_same_line_next = stored_same_line;
    stored_proposal_next = stored_proposal;
    if (forward_load) begin
      stored_hit_next = forward_hit;
      stored_same_line_next = forward_same_line;
      stored_proposal_next = forward_proposal_in;
    end else if (answer_pending) begin
      stored_hit_next = answer_hit;
      stored_same_line_next = answer_same_line;
      stored_proposal_next = answer_proposal;
    end else if (result_load & install) begin
      stored_proposal_next = result_record[SA_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    stored_hit <= stored_hit_next;
    stored_same_line <= stored_same_line_next;
    stored_proposal <= stored_proposal_next;
  end

  // Index, tag and line relations to the two entries before this one
  assign link_next = link_load ? link_in : link;

  always_ff @(posedge clk) begin
    link <= link_next;
  end

  // PS part
  assign ps_hit_next = result_load ? result_hit : ps_hit;
  assign sa_next = result_load ? result_sa : sa;
  assign conf_next = result_load ? (install ? result_record[RECORD_W-2 -: CONF_W] : result_conf) : conf;
  assign victim_valid_next = result_load ? result_victim_valid : victim_valid;
  assign record_valid_next = result_load ? result_record[RECORD_W-1] : record_valid;
  assign next_sa_bank_next = result_load ? result_next_sa_bank : next_sa_bank;

  assign way_next = result_load ? result_way : way;

  always_ff @(posedge clk) begin
    way <= way_next;
    ps_hit <= ps_hit_next;
    sa <= sa_next;
    conf <= conf_next;
    victim_valid <= victim_valid_next;
    record_valid <= record_valid_next;
    next_sa_bank <= next_sa_bank_next;
  end

  // What the decision will see of this entry after the edge, a release of this cycle aside. This cycle's
  // allocation and link load are left out of every field, the ready bit included, to keep the dispatcher
  // off the window. That is safe because an entry is only allocated a cycle after its release has cleared
  // valid, and an entry loaded now cannot be ready at the next edge, since its PS result comes cycles
  // later. A PS result of this edge is left out as well, and the window takes it from the result bus by
  // sequence number, so the last bit says whether the entry is ready once its result is in. The relations
  // to this cycle's lanes are also compared at the window, and the SP bank of the SA is taken there,
  // which leaves their bits here empty.
  // A TU answer of this edge is left out of the TU fields and flagged instead, and the window puts it in
  // after its own mux, since it arrives late in the cycle. So is an answer taken at the last edge, whose
  // fields are still in the answer register.
  always_comb begin
    early_hit = stored_hit;
    early_same_line = stored_same_line;
    early_proposal = stored_proposal;
    if (forward_load) begin
      early_hit = forward_hit;
      early_same_line = forward_same_line;
      early_proposal = forward_proposal_in;
    end
  end

  assign tu_ready = valid & (tu_present | forward_load | response_take);

  assign decide_next = {answer_pending & ~forward_load, response_take & ~forward_load, tu_ready & ps_present, op, train,
                        train & (op == OP_EVENT), predict, ps_bank(line), index, line, tag, way, early_hit,
                        early_same_line, early_proposal, ps_hit, sa, conf, victim_valid, record_valid,
                        {BANK_W{1'b0}}, next_sa_bank, link, {3*LANES{1'b0}}, tu_ready & ~ps_present};

endmodule
