// Queue of released remove records, up to three in and one out a cycle
//
// The releases carry the removes in index order, so the queue keeps only the
// record and its hit flag. It has no ready, and the sequencer holds back its
// remove offers to keep the unconsumed removes within the queue depth.
module tpf_md_remove_queue
  import tpf_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] relmd_valid,
  input  logic [LANES*2-1:0] relmd_op,
  input  logic [LANES-1:0] relmd_hit,
  input  logic [LANES*RECORD_W-1:0] relmd_record,

  output logic out_valid,
  output logic out_hit,
  output logic [RECORD_W-1:0] out_record
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [RECORD_W:0] entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;

  // Lane ranks
  logic [LANES-1:0] push;
  logic [1:0] rank [LANES];
  logic [1:0] push_count;

  always_comb begin
    push_count = '0;
    for (int l = 0; l < LANES; l++) begin
      push[l] = relmd_valid[l] & (relmd_op[l*2 +: 2] == OP_REMOVE);
      rank[l] = push_count;
      push_count = push_count + 2'(push[l]);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (push[l]) begin
        entry[write_pointer + POINTER_W'(rank[l])] <= {relmd_hit[l], relmd_record[l*RECORD_W +: RECORD_W]};
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_count);
      read_pointer <= read_pointer + POINTER_W'(out_valid);
      count <= count + (POINTER_W+1)'(push_count) - (POINTER_W+1)'(out_valid);
    end
  end

  assign out_valid = (count != '0);
  assign {out_hit, out_record} = entry[read_pointer];

endmodule
