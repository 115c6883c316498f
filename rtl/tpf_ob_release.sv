// Release packer: which of the three head lanes go this cycle, and the banks' release credits.
// A lane goes when its entry is ready, every older lane goes, and the operations of the lanes so far fit
// every bank's limit of four a cycle, its credits and the TU write queues.
module tpf_ob_release
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_tu_write,
  input  logic [LANES*TU_INDEX_W-1:0] lane_index,
  input  logic [LANES*NUM_BANKS-1:0] lane_ps_mask,
  input  logic [LANES*NUM_BANKS-1:0] lane_spi_mask,
  input  logic [LANES*NUM_BANKS-1:0] lane_spw_mask,
  input  logic [LANES*NUM_BANKS-1:0] lane_spl_mask,
  input  logic [TU_BANKS*3-1:0] queue_space,
  input  logic [NUM_BANKS*2-1:0] crd_rel,

  output logic [LANES-1:0] lane_go,
  output logic [1:0] release_count
);

  localparam int REL_DEPTH = 16;
  localparam int BANK_LIMIT = 4;
  localparam int CREDIT_W = $clog2(REL_DEPTH + 1);

  logic [NUM_BANKS*2-1:0] returned;
  logic [CREDIT_W-1:0] credit [NUM_BANKS];
  logic [2:0] limit [NUM_BANKS];
  logic [3:0] lane_ops [LANES][NUM_BANKS];
  logic [3:0] total_ops [LANES][NUM_BANKS];
  logic [2:0] lane_writes [LANES][TU_BANKS];
  logic [2:0] total_writes [LANES][TU_BANKS];
  logic [LANES-1:0] fits;
  logic [3:0] used [NUM_BANKS];
  logic [3:0] used_held [NUM_BANKS];
  logic [CREDIT_W-1:0] available [NUM_BANKS];

  // Per-bank limit of this cycle. The previous cycle's operations are taken off here rather than at
  // their own edge, to keep the subtraction off the go chain.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      available[bank] = credit[bank] - CREDIT_W'(used_held[bank]);
      limit[bank] = (available[bank] >= CREDIT_W'(BANK_LIMIT)) ? 3'(BANK_LIMIT) : available[bank][2:0];
    end
  end

  // Operations of the lanes so far, per bank and per TU write queue. Three releases can write one TU
  // regfile in a cycle while its queue drains one, so the queue space is checked like a bank's credits.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fits[lane] = 1'b1;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        lane_ops[lane][bank] = 4'(lane_ps_mask[lane*NUM_BANKS+bank]) + 4'(lane_spi_mask[lane*NUM_BANKS+bank])
                             + 4'(lane_spw_mask[lane*NUM_BANKS+bank]) + 4'(lane_spl_mask[lane*NUM_BANKS+bank]);
        if (lane == 0) begin
          total_ops[lane][bank] = lane_ops[lane][bank];
        end else begin
          total_ops[lane][bank] = total_ops[lane-1][bank] + lane_ops[lane][bank];
        end
        if (total_ops[lane][bank] > {1'b0, limit[bank]}) begin
          fits[lane] = 1'b0;
        end
      end
      for (int bank = 0; bank < TU_BANKS; bank++) begin
        lane_writes[lane][bank] = 3'(lane_tu_write[lane] && lane_index[lane*TU_INDEX_W +: 2] == 2'(bank));
        if (lane == 0) begin
          total_writes[lane][bank] = lane_writes[lane][bank];
        end else begin
          total_writes[lane][bank] = total_writes[lane-1][bank] + lane_writes[lane][bank];
        end
        if (total_writes[lane][bank] > queue_space[bank*3 +: 3]) begin
          fits[lane] = 1'b0;
        end
      end
    end
  end

  // In-order go chain
  always_comb begin
    logic older_go;
    older_go = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      older_go = older_go & lane_ready[lane] & fits[lane];
      lane_go[lane] = older_go;
    end
  end

  assign release_count = 2'(lane_go[0]) + 2'(lane_go[1]) + 2'(lane_go[2]);

  // Release credits
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      used[bank] = 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_go[lane]) begin
          used[bank] = total_ops[lane][bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit[bank] <= CREDIT_W'(REL_DEPTH);
        used_held[bank] <= 4'd0;
      end
    end else begin
      returned <= crd_rel;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        credit[bank] <= available[bank] + CREDIT_W'(returned[bank*2 +: 2]);
        used_held[bank] <= used[bank];
      end
    end
  end

endmodule
