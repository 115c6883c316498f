// Dispatch buffer of a map bank
// Lookups for this bank wait here in age order, the oldest at position 0, with the lanes of the port register
// behind them. Each cycle that the release queue leaves the SRAM port free, the oldest lookup whose PS set is
// not busy is issued, and the rest close up behind it. A lookup can issue in the cycle after it arrives.
// The release queue is told whether lookups arrive, whether one is left waiting and whether a buffered one
// waits for a busy set, so that its writes can give way to lookups.
module map_bank_dispatch_buffer
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANK_W-1:0] bank_id,

  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][BANK_W-1:0] in_bank,
  input  logic [LANES-1:0][1:0] in_op,
  input  logic [LANES-1:0][SEQ_W-1:0] in_seq,
  input  logic [LANES-1:0][LINE_W-1:0] in_line,
  input  logic [LANES-1:0] in_slot,

  input  logic [(1<<SET_W)-1:0] busy,
  input  logic port_free,

  output logic lookup_arriving,
  output logic lookup_left,
  output logic lookup_blocked,
  output logic issue_valid,
  output logic [1:0] issue_op,
  output logic [SEQ_W-1:0] issue_seq,
  output logic [LINE_W-1:0] issue_line,
  output logic [SET_W-1:0] issue_set,
  output logic issue_slot
);

  localparam int DEPTH = 8;
  localparam int COUNT_W = 4;
  localparam int CANDIDATES = DEPTH + LANES;

  typedef struct packed {
    logic [1:0] op;
    logic [SEQ_W-1:0] seq;
    logic [LINE_W-1:0] line;
    logic [SET_W-1:0] set;
    logic slot;
  } lookup_t;

  lookup_t buffer [DEPTH];
  logic [COUNT_W-1:0] count;

  // Candidates, oldest first
  lookup_t candidate [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = buffer[i];
      candidate_valid[i] = count > COUNT_W'(i);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[DEPTH+lane] = '{op: in_op[lane], seq: in_seq[lane], line: in_line[lane],
                                set: ps_set(in_line[lane]), slot: in_slot[lane]};
      candidate_valid[DEPTH+lane] = in_valid[lane] && (in_bank[lane] == bank_id);
    end
  end

  // Oldest lookup of a free set
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] grant;
  logic [CANDIDATES-1:0] taken_up_to;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      eligible[i] = candidate_valid[i] && !busy[candidate[i].set];
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      grant[i] = eligible[i] && port_free;
      for (int older = 0; older < i; older++) begin
        grant[i] = grant[i] && !eligible[older];
      end
    end
  end

  assign issue_valid = |grant;

  // Lookups for the release queue
  // Only buffered lookups are checked against the busy bits and the grant, because those come late for the
  // lanes of the port register. An arriving lookup counts as left when the port or an older lookup takes
  // the cycle, or when a second one arrives.
  logic [LANES-1:0] arriving_lanes;
  logic arrival_left;

  assign arriving_lanes = candidate_valid[CANDIDATES-1:DEPTH];
  assign arrival_left = ((|arriving_lanes) && (!port_free || (|grant[DEPTH-1:0]))) || ($countones(arriving_lanes) > 1);
  assign lookup_arriving = |arriving_lanes;
  assign lookup_left = (|(eligible[DEPTH-1:0] & ~grant[DEPTH-1:0])) || arrival_left;
  assign lookup_blocked = |(candidate_valid[DEPTH-1:0] & ~eligible[DEPTH-1:0]);

  always_comb begin
    issue_op = '0;
    issue_seq = '0;
    issue_line = '0;
    issue_set = '0;
    issue_slot = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (grant[i]) begin
        issue_op = issue_op | candidate[i].op;
        issue_seq = issue_seq | candidate[i].seq;
        issue_line = issue_line | candidate[i].line;
        issue_set = issue_set | candidate[i].set;
        issue_slot = issue_slot | candidate[i].slot;
      end
    end
  end

  // Close up behind the issued lookup
  logic [COUNT_W-1:0] kept;
  logic [LANES-1:0] lane_kept;
  logic [COUNT_W-1:0] lane_position [LANES];
  lookup_t buffer_next [DEPTH];
  logic [DEPTH-1:0] buffer_load;
  logic [DEPTH-1:0] buffer_open;
  logic arriving;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      taken = taken || grant[i];
      taken_up_to[i] = taken;
    end
  end

  always_comb begin
    kept = count - COUNT_W'(|grant[DEPTH-1:0]);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kept[lane] = candidate_valid[DEPTH+lane] && !grant[DEPTH+lane];
      lane_position[lane] = kept;
      for (int earlier = 0; earlier < lane; earlier++) begin
        lane_position[lane] = lane_position[lane] + COUNT_W'(lane_kept[earlier]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      buffer_next[p] = '0;
      buffer_load[p] = 1'b0;
      if (p < DEPTH - 1 && candidate_valid[p+1] && taken_up_to[p]) begin
        buffer_next[p] = candidate[p+1];
        buffer_load[p] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_kept[lane] && lane_position[lane] == COUNT_W'(p)) begin
          buffer_next[p] = buffer_next[p] | candidate[DEPTH+lane];
          buffer_load[p] = 1'b1;
        end
      end
    end
  end

  // Early enables
  // The grant comes too late for a clock-gate enable, so a position opens whenever it could change and the
  // grant only selects its data.
  assign arriving = |candidate_valid[CANDIDATES-1:DEPTH];

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      buffer_open[p] = arriving;
      if (p < DEPTH - 1) begin
        buffer_open[p] = buffer_open[p] || candidate_valid[p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (buffer_open[p]) begin
        buffer[p] <= buffer_load[p] ? buffer_next[p] : buffer[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'($countones(lane_kept));
    end
  end

endmodule
