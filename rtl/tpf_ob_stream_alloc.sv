// Stream allocator: fresh SAs in sequence order, 256 apart, from 0 after reset
module tpf_ob_stream_alloc
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES-1:0] lane_fresh,
  input  logic [LANES-1:0] lane_go,
  output logic [LANES*SA_W-1:0] fresh_sa,
  output logic [LANES*BANK_W-1:0] rank_bank
);

  localparam int STEP_W = $clog2(STREAM_STEP);
  localparam int STREAM_W = SA_W - STEP_W;

  logic [STREAM_W-1:0] next_stream;
  logic [STREAM_W-1:0] stream_base;
  logic [STREAM_W-1:0] lane_stream [LANES];
  logic [1:0] taken_for [LANES+1];
  logic [1:0] taken_last [LANES+1];
  logic [LANES:0] count_held;
  logic [1:0] taken_held;
  logic [BANK_W-1:0] stream_bank [LANES];

  // The previous cycle's count is added here, off the go chain. The number of fresh lanes is held for each
  // release count, and the count, one-hot, picks it after the edge.
  always_comb begin
    taken_held = 2'd0;
    for (int count = 0; count <= LANES; count++) begin
      taken_held |= taken_last[count] & {2{count_held[count]}};
    end
  end

  assign stream_base = next_stream + STREAM_W'(taken_held);

  // SP banks of the next three values, so that a lane's bank is a choice among them
  always_comb begin
    for (int rank = 0; rank < LANES; rank++) begin
      stream_bank[rank] = sp_bank({stream_base + STREAM_W'(rank), {STEP_W{1'b0}}});
      rank_bank[rank*BANK_W +: BANK_W] = stream_bank[rank];
    end
  end

  // A lane takes the value after those of the older fresh lanes
  always_comb begin
    logic [1:0] older;
    older = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_for[lane] = older;
      lane_stream[lane] = stream_base + STREAM_W'(older);
      fresh_sa[lane*SA_W +: SA_W] = {lane_stream[lane], {STEP_W{1'b0}}};
      older = older + {1'b0, lane_fresh[lane]};
    end
    taken_for[LANES] = older;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_stream <= '0;
      count_held <= 4'b0001;
    end else begin
      next_stream <= stream_base;
      count_held <= {lane_go[2], lane_go[1] & ~lane_go[2], lane_go[0] & ~lane_go[1], ~lane_go[0]};
    end
    taken_last <= taken_for;
  end

endmodule
