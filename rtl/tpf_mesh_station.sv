// Mesh bus pipeline station, deliberately without reset or enable
module tpf_mesh_station
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic [MESH_W-1:0] d,
  output logic [MESH_W-1:0] q
);

  // The mesh is not ours, so flits in flight must pass through our reset.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
