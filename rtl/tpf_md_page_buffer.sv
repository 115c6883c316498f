// Page buffer of the metadata engine, the 64 records of one page
//
// The buffer is a shift register that holds the page in natural order, record
// k at bits [28k +: 28]. Memory beats enter at the top 256 bits at a time and
// write beats leave at the bottom the same way. Fill beats leave at the bottom
// 224 bits at a time, and the records of an eviction's removes enter at the
// top in groups of eight, collected in a staging register one a cycle.
module tpf_md_page_buffer
  import tpf_pkg::*;
(
  input  logic clk,

  // Memory beats in, write beats out
  input  logic beat_shift,
  input  logic [2:0] beat_index,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic write_ahead,
  output logic [BEAT_W-1:0] write_data,

  // Records returned by removes
  input  logic hit_clear,
  input  logic record_shift,
  input  logic record_hit,
  input  logic [RECORD_W-1:0] record_data,

  // Groups of eight records in, fill beats out
  input  logic group_shift,
  output logic [FILL_W-1:0] fill_data
);

  localparam int GROUP_W = 4;
  localparam int GROUPS = BEAT_W / GROUP_W;

  // The page is kept inverted. The flip-flops of the library have only an
  // inverted output, so each stage then takes its neighbours without an
  // inverter in between.
  logic [PAGE_BITS-1:0] records_n;
  logic [PAGE_BITS-1:0] records;
  logic [FILL_W-1:0] staging;
  logic [PAGE_LINES-1:0] hit;

  assign records = ~records_n;

  // Hit flags of the bits leaving at the bottom
  // A read-back beat pushes out exactly the returned bits of its own address
  // range. Each beat starts 4 bits further into a record than the one before
  // (256 mod 28), so record boundaries fall on 4-bit groups for all seven
  // beats and one flag select serves a whole group.
  logic [GROUPS-1:0] group_hit;
  logic [BEAT_W-1:0] merged;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = 1'b0;
      for (int j = 0; j < PAGE_BEATS; j++) begin
        if (beat_index == 3'(j)) begin
          group_hit[g] = hit[(j * BEAT_W + g * GROUP_W) / RECORD_W];
        end
      end
    end
    for (int i = 0; i < BEAT_W; i++) begin
      merged[i] = group_hit[i / GROUP_W] ? records[i] : beat_data[i];
    end
  end

  // Page
  always_ff @(posedge clk) begin
    if (beat_shift) begin
      records_n <= ~{merged, records[PAGE_BITS-1:BEAT_W]};
    end else if (group_shift) begin
      records_n <= ~{staging, records[PAGE_BITS-1:FILL_W]};
    end
  end

  // Staging and remove hits
  // Every other record of the staging register is kept inverted, so that each record takes the one above
  // it straight from its flip-flops' inverted outputs.
  localparam logic [FILL_W-1:0] STAGING_INVERTED = {4{{RECORD_W{1'b1}}, {RECORD_W{1'b0}}}};

  logic [FILL_W-1:0] staging_stored;

  assign staging = staging_stored ^ STAGING_INVERTED;

  always_ff @(posedge clk) begin
    if (record_shift) begin
      staging_stored <= {record_data, staging[FILL_W-1:RECORD_W]} ^ STAGING_INVERTED;
    end
    if (hit_clear) begin
      hit <= '0;
    end else if (record_shift) begin
      hit <= {record_hit, hit[PAGE_LINES-1:1]};
    end
  end

  // Write beats
  // The shift of an accepted beat lands a cycle late, so the next beat is
  // shown from one position higher until then.
  assign write_data = write_ahead ? records[2*BEAT_W-1:BEAT_W] : records[BEAT_W-1:0];
  assign fill_data = records[FILL_W-1:0];

endmodule
