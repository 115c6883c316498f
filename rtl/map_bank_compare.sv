// Compare stage of a map bank
// The operation that read the SRAM in the previous cycle is held here while its four rows arrive. A PS lookup
// compares the stored lines, picks the victim from the filter row and loads the res registers. An SP lookup
// compares the stored SAs and loads the pfr registers on a hit. Fields of an invalid way are returned as zero.
module map_bank_compare
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Operation on the SRAM port this cycle
  input  logic issue_lookup,
  input  logic issue_sp_lookup,
  input  logic [SET_W-1:0] issue_set,
  input  logic [1:0] issue_op,
  input  logic [SEQ_W-1:0] issue_seq,
  input  logic [LINE_W-1:0] issue_line,
  input  logic issue_slot,
  input  logic [SA_W-1:0] issue_sa,

  // Rows and filter state
  input  logic [WAYS-1:0][SRAM_ROW_W-1:0] rows,
  input  logic [WAYS-1:0] ps_valid_row,
  input  logic [2:0] ps_plru_row,
  input  logic [WAYS-1:0] sp_valid_row,
  input  logic [RECORD_W-1:0] fill_record,

  // Stage state for the filter and the fill buffer
  output logic stage_sp_lookup,
  output logic [SET_W-1:0] stage_set,
  output logic stage_slot,
  output logic [2:0] stage_position,
  output logic ps_touch_valid,
  output logic [WAY_W-1:0] ps_touch_way,
  output logic sp_touch_valid,
  output logic [WAY_W-1:0] sp_touch_way,

  // Output port registers
  output logic res_valid,
  output logic [SEQ_W-1:0] res_seq,
  output logic res_hit,
  output logic [WAY_W-1:0] res_way,
  output logic res_victim_valid,
  output logic [SA_W-1:0] res_sa,
  output logic [CONF_W-1:0] res_conf,
  output logic [RECORD_W-1:0] res_record,
  output logic pfr_valid,
  output logic [LINE_W-1:0] pfr_line
);

  function automatic logic [WAY_W-1:0] encode(input logic [WAYS-1:0] onehot);
    logic [WAY_W-1:0] result;
    result = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way]) begin
        result = result | WAY_W'(way);
      end
    end
    return result;
  endfunction

  // Stage registers
  logic stage_lookup;
  logic [1:0] stage_op;
  logic [SEQ_W-1:0] stage_seq;
  logic [LINE_W-1:0] stage_line;
  logic [SA_W-1:0] stage_sa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lookup <= 1'b0;
      stage_sp_lookup <= 1'b0;
    end else begin
      stage_lookup <= issue_lookup;
      stage_sp_lookup <= issue_sp_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_lookup || issue_sp_lookup) begin
      stage_set <= issue_set;
    end
    if (issue_lookup) begin
      stage_op <= issue_op;
      stage_seq <= issue_seq;
      stage_line <= issue_line;
      stage_slot <= issue_slot;
    end
    if (issue_sp_lookup) begin
      stage_sa <= issue_sa;
    end
  end

  assign stage_position = stage_line[5:3];

  // PS rows: {line, sa, conf} in the low bits
  logic [WAYS-1:0][LINE_W-1:0] ps_line;
  logic [WAYS-1:0][SA_W-1:0] ps_sa;
  logic [WAYS-1:0][CONF_W-1:0] ps_conf;
  logic [WAYS-1:0] ps_hit_way;
  logic [WAYS-1:0] ps_victim;
  logic [WAYS-1:0] ps_select;
  logic [WAYS-1:0] ps_select_valid;
  logic ps_hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ps_line[w] = rows[w][CONF_W+SA_W +: LINE_W];
      ps_sa[w] = rows[w][CONF_W +: SA_W];
      ps_conf[w] = rows[w][0 +: CONF_W];
      ps_hit_way[w] = ps_valid_row[w] && (ps_line[w] == stage_line);
    end
  end

  assign ps_hit = |ps_hit_way;

  // Victim: first invalid way, else the tree's way
  always_comb begin
    if (!ps_valid_row[0]) begin
      ps_victim = 4'b0001;
    end else if (!ps_valid_row[1]) begin
      ps_victim = 4'b0010;
    end else if (!ps_valid_row[2]) begin
      ps_victim = 4'b0100;
    end else if (!ps_valid_row[3]) begin
      ps_victim = 4'b1000;
    end else if (ps_plru_row[0]) begin
      ps_victim = ps_plru_row[2] ? 4'b1000 : 4'b0100;
    end else begin
      ps_victim = ps_plru_row[1] ? 4'b0010 : 4'b0001;
    end
  end

  assign ps_select = ps_hit ? ps_hit_way : ps_victim;
  assign ps_select_valid = ps_select & ps_valid_row;

  logic [SA_W-1:0] select_sa;
  logic [CONF_W-1:0] select_conf;

  always_comb begin
    select_sa = '0;
    select_conf = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (ps_select_valid[w]) begin
        select_sa = select_sa | ps_sa[w];
        select_conf = select_conf | ps_conf[w];
      end
    end
  end

  assign ps_touch_valid = stage_lookup && ps_hit;
  assign ps_touch_way = encode(ps_hit_way);

  // SP rows: {sa, line} in the low bits
  logic [WAYS-1:0] sp_hit_way;
  logic [LINE_W-1:0] sp_hit_line;

  always_comb begin
    sp_hit_line = '0;
    for (int w = 0; w < WAYS; w++) begin
      sp_hit_way[w] = sp_valid_row[w] && (rows[w][LINE_W +: SA_W] == stage_sa);
      if (sp_hit_way[w]) begin
        sp_hit_line = sp_hit_line | rows[w][0 +: LINE_W];
      end
    end
  end

  assign sp_touch_valid = stage_sp_lookup && (|sp_hit_way);
  assign sp_touch_way = encode(sp_hit_way);

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_seq <= '0;
      res_hit <= 1'b0;
      res_way <= '0;
      res_victim_valid <= 1'b0;
      res_sa <= '0;
      res_conf <= '0;
      res_record <= '0;
    end else begin
      res_valid <= stage_lookup;
      if (stage_lookup) begin
        res_seq <= stage_seq;
        res_hit <= ps_hit;
        res_way <= encode(ps_select);
        res_victim_valid <= !ps_hit && (&ps_valid_row);
        res_sa <= select_sa;
        res_conf <= select_conf;
        res_record <= (stage_op == OP_INSTALL) ? fill_record : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfr_valid <= 1'b0;
      pfr_line <= '0;
    end else begin
      pfr_valid <= sp_touch_valid;
      if (sp_touch_valid) begin
        pfr_line <= sp_hit_line;
      end
    end
  end

endmodule
