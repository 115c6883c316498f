// Filter flip-flops of a map bank
// Per set we keep the busy bit, the PS valid bits and replacement tree, and the SP valid bits, replacement tree
// and partial tags. The compare stage reads one PS and one SP row, and the release queue's SP filter operation
// reads one SP row, from which an SP write takes its way and an invalidate its matching ways.
module map_bank_filter
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Busy sets
  input  logic issue_valid,
  input  logic [SET_W-1:0] issue_set,
  output logic [(1<<SET_W)-1:0] busy,

  // PS operations from the release queue
  input  logic [1:0] ps_done_valid,
  input  logic [1:0][1:0] ps_done_op,
  input  logic [1:0][SET_W-1:0] ps_done_set,
  input  logic [1:0][WAY_W-1:0] ps_done_way,

  // Compare stage
  input  logic [SET_W-1:0] stage_set,
  output logic [WAYS-1:0] ps_valid_row,
  output logic [2:0] ps_plru_row,
  output logic [WAYS-1:0] sp_valid_row,
  input  logic ps_touch_valid,
  input  logic [WAY_W-1:0] ps_touch_way,
  input  logic sp_touch_valid,
  input  logic [WAY_W-1:0] sp_touch_way,

  // SP filter operation
  input  logic sp_filter_valid,
  input  logic sp_filter_write,
  input  logic [SET_W-1:0] sp_filter_set,
  input  logic [SA_W-1:0] sp_filter_sa,
  output logic [WAYS-1:0] sp_write_way
);

  localparam int SETS = 1 << SET_W;

  // Tree bit 0 picks the half, bit 1 the way in ways 0-1, bit 2 the way in ways 2-3
  function automatic logic [2:0] plru_touch(input logic [2:0] state, input logic [WAY_W-1:0] way);
    logic [2:0] result;
    result = state;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  // Tree bits that a touch writes, and their values
  function automatic logic [2:0] plru_bits(input logic upper_half);
    return {upper_half, !upper_half, 1'b1};
  endfunction

  function automatic logic [2:0] plru_value(input logic [WAY_W-1:0] way);
    return {!way[0], !way[0], !way[1]};
  endfunction

  function automatic logic [WAYS-1:0] victim_way(input logic [WAYS-1:0] valid, input logic [2:0] state);
    logic [WAYS-1:0] result;
    if (!valid[0]) begin
      result = 4'b0001;
    end else if (!valid[1]) begin
      result = 4'b0010;
    end else if (!valid[2]) begin
      result = 4'b0100;
    end else if (!valid[3]) begin
      result = 4'b1000;
    end else if (state[0]) begin
      result = state[2] ? 4'b1000 : 4'b0100;
    end else begin
      result = state[1] ? 4'b0010 : 4'b0001;
    end
    return result;
  endfunction

  logic [SETS-1:0] busy_q;
  logic [WAYS-1:0] ps_valid [SETS];
  logic [2:0] ps_plru [SETS];
  logic [WAYS-1:0] sp_valid [SETS];
  logic [2:0] sp_plru [SETS];
  logic [WAYS-1:0][PTAG_W-1:0] sp_tag [SETS];

  assign busy = busy_q;

  // Compare stage reads
  assign ps_valid_row = ps_valid[stage_set];
  assign ps_plru_row = ps_plru[stage_set];
  assign sp_valid_row = sp_valid[stage_set];

  // SP filter row
  logic [WAYS-1:0] filter_valid;
  logic [2:0] filter_plru;
  logic [WAYS-1:0][PTAG_W-1:0] filter_ptag;
  logic [PTAG_W-1:0] filter_tag;
  logic [WAYS-1:0] filter_match;
  logic [WAYS-1:0] filter_clear;
  logic [WAYS-1:0] filter_fill;

  assign filter_valid = sp_valid[sp_filter_set];
  assign filter_plru = sp_plru[sp_filter_set];
  assign filter_ptag = sp_tag[sp_filter_set];
  assign filter_tag = sp_ptag(sp_filter_sa);
  assign sp_write_way = victim_way(filter_valid, filter_plru);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      filter_match[w] = filter_valid[w] && (filter_ptag[w] == filter_tag);
    end
  end

  // A write clears the other ways of its partial tag, an invalidate clears them all
  assign filter_fill = sp_filter_write ? sp_write_way : '0;
  assign filter_clear = sp_filter_write ? (filter_match & ~sp_write_way) : filter_match;

  // Busy bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (issue_valid && issue_set == SET_W'(s)) begin
          busy_q[s] <= 1'b1;
        end else if ((ps_done_valid[0] && ps_done_set[0] == SET_W'(s)) ||
                     (ps_done_valid[1] && ps_done_set[1] == SET_W'(s))) begin
          busy_q[s] <= 1'b0;
        end
      end
    end
  end

  // Touches of the compare stage
  // A hit is known late, from the SRAM rows, so its touch is the last select on each tree bit. It is applied
  // before the release queue's touches, so it keeps only the bits that they leave alone.
  logic [2:0] ps_touch_value;
  logic [2:0] ps_touch_bits;
  logic [2:0] sp_touch_value;
  logic [2:0] sp_touch_bits;

  assign ps_touch_value = plru_value(ps_touch_way);
  assign ps_touch_bits = ps_touch_valid ? plru_bits(ps_touch_way[1]) : '0;
  assign sp_touch_value = plru_value(sp_touch_way);
  assign sp_touch_bits = sp_touch_valid ? plru_bits(sp_touch_way[1]) : '0;

  // PS valid bits and replacement trees
  logic [WAYS-1:0] ps_valid_next [SETS];
  logic [2:0] ps_plru_released [SETS];
  logic [2:0] ps_plru_free [SETS];
  logic [2:0] ps_plru_stage [SETS];
  logic [2:0] ps_plru_next [SETS];

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      ps_valid_next[s] = ps_valid[s];
      ps_plru_released[s] = ps_plru[s];
      ps_plru_free[s] = '1;
      for (int port = 0; port < 2; port++) begin
        if (ps_done_valid[port] && ps_done_set[port] == SET_W'(s)) begin
          if (ps_done_op[port] == PSREL_WRITE) begin
            ps_valid_next[s][ps_done_way[port]] = 1'b1;
            ps_plru_released[s] = plru_touch(ps_plru_released[s], ps_done_way[port]);
            ps_plru_free[s] = ps_plru_free[s] & ~plru_bits(ps_done_way[port][1]);
          end else if (ps_done_op[port] == PSREL_CLEAR) begin
            ps_valid_next[s][ps_done_way[port]] = 1'b0;
          end
        end
      end
      ps_plru_stage[s] = (stage_set == SET_W'(s)) ? ps_plru_free[s] & ps_touch_bits : '0;
      ps_plru_next[s] = (ps_plru_released[s] & ~ps_plru_stage[s]) | (ps_touch_value & ps_plru_stage[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        ps_valid[s] <= '0;
        ps_plru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        ps_valid[s] <= ps_valid_next[s];
        ps_plru[s] <= ps_plru_next[s];
      end
    end
  end

  // SP valid bits and replacement trees
  logic [WAY_W-1:0] filter_way;
  logic [WAYS-1:0] sp_valid_next [SETS];
  logic [2:0] sp_plru_released [SETS];
  logic [2:0] sp_plru_free [SETS];
  logic [2:0] sp_plru_stage [SETS];
  logic [2:0] sp_plru_next [SETS];

  assign filter_way = {sp_write_way[3] | sp_write_way[2], sp_write_way[3] | sp_write_way[1]};

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      sp_valid_next[s] = sp_valid[s];
      sp_plru_released[s] = sp_plru[s];
      sp_plru_free[s] = '1;
      if (sp_filter_valid && sp_filter_set == SET_W'(s)) begin
        sp_valid_next[s] = (sp_valid[s] & ~filter_clear) | filter_fill;
        if (sp_filter_write) begin
          sp_plru_released[s] = plru_touch(sp_plru_released[s], filter_way);
          sp_plru_free[s] = ~plru_bits(filter_way[1]);
        end
      end
      sp_plru_stage[s] = (stage_set == SET_W'(s)) ? sp_plru_free[s] & sp_touch_bits : '0;
      sp_plru_next[s] = (sp_plru_released[s] & ~sp_plru_stage[s]) | (sp_touch_value & sp_plru_stage[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        sp_valid[s] <= '0;
        sp_plru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        sp_valid[s] <= sp_valid_next[s];
        sp_plru[s] <= sp_plru_next[s];
      end
    end
  end

  // Partial tags need no reset, since a way's tag is read only while its valid bit is set
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (sp_filter_valid && sp_filter_write && sp_filter_set == SET_W'(s) && sp_write_way[w]) begin
          sp_tag[s][w] <= filter_tag;
        end
      end
    end
  end

endmodule
