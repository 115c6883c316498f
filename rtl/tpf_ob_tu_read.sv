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
  input  logic [TU_BANKS-1:0] read_entry_valid,
  input  logic [TU_BANKS*64-1:0] read_entry,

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
  logic [TU_TAG_W-1:0] held_tag [TU_BANKS];
  logic [LINE_W-1:0] held_line [TU_BANKS];

  function automatic logic [OB_DEPTH-1:0] lowest_set(input logic [OB_DEPTH-1:0] vector);
    return vector & (~vector + OB_DEPTH'(1));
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
      held_tag[bank] <= pick_tag[bank];
      held_line[bank] <= pick_line[bank];
    end
  end

  // Answer: hit, same line and the proposal s_P + 1
  always_comb begin
    for (int bank = 0; bank < TU_BANKS; bank++) begin
      response_hit[bank] = read_entry_valid[bank] && read_entry[bank*64+58 +: TU_TAG_W] == held_tag[bank];
      response_same_line[bank] = read_entry[bank*64+SA_W +: LINE_W] == held_line[bank];
      response_proposal[bank*SA_W +: SA_W] = read_entry[bank*64 +: SA_W] + SA_W'(1);
    end
  end

endmodule
