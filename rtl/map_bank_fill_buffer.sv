// Page fill buffers of a map bank: two slots of eight records, one per fill beat
module map_bank_fill_buffer
  import tpf_pkg::*;
(
  input  logic clk,

  input  logic fill_valid,
  input  logic fill_slot,
  input  logic [2:0] fill_beat,
  input  logic [RECORD_W-1:0] fill_record,

  input  logic read_slot,
  input  logic [2:0] read_position,
  output logic [RECORD_W-1:0] read_record
);

  logic [RECORD_W-1:0] records [2][BANK_RECORDS];

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      records[fill_slot][fill_beat] <= fill_record;
    end
  end

  assign read_record = records[read_slot][read_position];

endmodule
