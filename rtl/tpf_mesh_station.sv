// Mesh bus pipeline station, deliberately without reset or enable
module tpf_mesh_station
  import tpf_pkg::*;
#(
  parameter bit STORE_INVERTED = 1'b0
) (
  input  logic clk,
  input  logic [MESH_W-1:0] d,
  output logic [MESH_W-1:0] q
);

  // The mesh is not ours, so flits in flight must pass through our reset.
  // The library's flip-flops have only an inverted output. The second of two chained stations keeps the
  // flit inverted, so each stage takes the output of the one before as it is and neither needs inverters.
  if (STORE_INVERTED) begin : g_inverted
    logic [MESH_W-1:0] q_n;

    always_ff @(posedge clk) begin
      q_n <= ~d;
    end

    assign q = ~q_n;
  end else begin : g_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
