// TU read scheduler: one read a cycle per regfile, oldest waiting entry first, and the hit check of its answer
module tpf_ob_tu_read
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [OB_DEPTH-1:0] waiting,
  input  logic [OB_DEPTH-1:0] from_head,
  input  logic [OB_DEPTH*TU_INDEX_W-1:0] entry_index,
  input  logic [OB_DEPTH*TU_TAG_W-1:0] entry_tag,
  input  logic [OB_DEPTH*LINE_W-1:0] entry_line,
  output logic [OB_DEPTH-1:0] issue,

  output logic [TU_BANKS-1:0] read_valid,
  output logic [TU_BANKS*7-1:0] read_row,
  output logic [TU_BANKS*TU_TAG_W-1:0] read_tag,
  output logic [TU_BANKS*LINE_W-1:0] read_line,
  input  logic [TU_BANKS-1:0] read_hit,
  input  logic [TU_BANKS-1:0] read_same_line,
  input  logic [TU_BANKS*SA_W-1:0] read_proposal,

  output logic [TU_BANKS-1:0] response_valid,
  output logic [TU_BANKS*OB_DEPTH-1:0] response_entry,
  output logic [TU_BANKS-1:0] response_hit,
  output logic [TU_BANKS-1:0] response_same_line,
  output logic [TU_BANKS*SA_W-1:0] response_proposal
);

  localparam int ROW_W = TU_INDEX_W - 2;

  logic [OB_DEPTH-1:0] pick [TU_BANKS];
  logic [TU_TAG_W-1:0] pick_tag [TU_BANKS];
  logic [LINE_W-1:0] pick_line [TU_BANKS];

  // Lowest set bit, with a prefix OR of log depth in place of the carry chain of vector & -vector
  function automatic logic [OB_DEPTH-1:0] lowest_set(input logic [OB_DEPTH-1:0] vector);
    logic [OB_DEPTH-1:0] below;
    below = vector << 1;
    for (int span = 1; span < OB_DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  // Oldest waiting entry of each regfile
  always_comb begin
    issue = '0;
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      logic [OB_DEPTH-1:0] candidates;
      for (int entry = 0; entry < OB_DEPTH; entry++) begin
        candidates[entry] = waiting[entry] && entry_index[entry*TU_INDEX_W +: 2] == 2'(bank);
      end
      if ((candidates & from_head) != '0) begin
        pick[bank] = lowest_set(candidates & from_head);
      end else begin
        pick[bank] = lowest_set(candidates);
      end
      read_valid[bank] = candidates != '0;
      read_row[bank*ROW_W +: ROW_W] = '0;
      pick_tag[bank] = '0;
      pick_line[bank] = '0;
      for (int entry = 0; entry < OB_DEPTH; entry++) begin
        if (pick[bank][entry]) begin
          read_row[bank*ROW_W +: ROW_W] |= entry_index[entry*TU_INDEX_W+2 +: ROW_W];
          pick_tag[bank] |= entry_tag[entry*TU_TAG_W +: TU_TAG_W];
          pick_line[bank] |= entry_line[entry*LINE_W +: LINE_W];
        end
      end
      issue |= pick[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      if (!rst_n) begin
        response_valid[bank] <= 1'b0;
      end else begin
        response_valid[bank] <= read_valid[bank];
      end
      response_entry[bank*OB_DEPTH +: OB_DEPTH] <= pick[bank];
    end
  end

  // Answer: hit, same line and the proposal s_P + 1, which the TU keeps as it is
  always_comb begin
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      read_tag[bank*TU_TAG_W +: TU_TAG_W] = pick_tag[bank];
      read_line[bank*LINE_W +: LINE_W] = pick_line[bank];
    end
  end

  assign response_hit = read_hit;
  assign response_same_line = read_same_line;
  assign response_proposal = read_proposal;

endmodule
