// Training unit: four regfile banks of stream state, their valid bits and write queues.
// Bank is index[1:0] and row is index[8:2]. Writes from released entries wait in a queue of four per bank
// that drains one write a cycle. A write replaces the queued write of its row, so a stream that trains
// twice a cycle takes one slot. A read that finds its row in the queue, or in the write that drains at the
// edge of the read, takes that value instead of the macro's word. The row compares run while the macro is
// read, so only a flat mux follows its data. One read a cycle per bank is accepted and its result is valid
// in the following cycle.
module tpf_training_unit
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [TU_BANKS-1:0] read_valid,
  input  logic [TU_BANKS*7-1:0] read_row,
  output logic [TU_BANKS-1:0] read_entry_valid,
  output logic [TU_BANKS*64-1:0] read_entry,

  input  logic [LANES-1:0] write_valid,
  input  logic [LANES*TU_INDEX_W-1:0] write_index,
  input  logic [LANES*64-1:0] write_data,
  input  logic [LANES-1:0] write_reserve,
  output logic [TU_BANKS*3-1:0] queue_space
);

  localparam int ROW_W = TU_INDEX_W - 2;

  logic [LANES-1:0] write_kept;

  // Of two writes of one index in a cycle only the younger is kept
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_kept[lane] = write_valid[lane];
      for (int younger = lane + 1; younger < LANES; younger++) begin
        if (write_valid[younger]
            && write_index[younger*TU_INDEX_W +: TU_INDEX_W] == write_index[lane*TU_INDEX_W +: TU_INDEX_W]) begin
          write_kept[lane] = 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < TU_BANKS; bank++) begin : g_bank

    logic [TU_WQ_DEPTH-1:0][ROW_W-1:0] queue_row;
    logic [TU_WQ_DEPTH-1:0][63:0] queue_data;
    logic [2:0] queue_count;
    logic [TU_WQ_DEPTH-1:0][ROW_W-1:0] queue_row_next;
    logic [TU_WQ_DEPTH-1:0][63:0] queue_data_next;
    logic [2:0] queue_count_next;
    logic drain;

    logic [TU_ROWS-1:0] row_valid;
    logic last_valid;
    logic [ROW_W-1:0] last_row;
    logic [63:0] last_data;

    logic [ROW_W-1:0] row_held;
    logic [TU_WQ_DEPTH-1:0] queue_match;
    logic last_match;
    logic take_last;
    logic [63:0] macro_data;

    // Queue update
    assign drain = queue_count != 3'd0;

    // A write replaces the queued write of its row, so the queue never holds a row twice. The kept writes
    // of one cycle have different rows, so each is compared with the rows already queued only, and the
    // compares run beside the drain shift.
    always_comb begin
      logic [2:0] kept;
      logic [2:0] position [LANES];
      logic [2:0] next_position;
      logic [LANES-1:0] here;
      logic [LANES-1:0] append;
      logic [TU_WQ_DEPTH-1:0] replace [LANES];
      kept = queue_count - {2'b00, drain};
      next_position = kept;
      for (int lane = 0; lane < LANES; lane++) begin
        here[lane] = write_kept[lane] && write_index[lane*TU_INDEX_W +: 2] == bank[1:0];
        for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
          logic [ROW_W-1:0] row;
          logic occupied;
          row = (drain && slot < TU_WQ_DEPTH - 1) ? queue_row[slot+1] : queue_row[slot];
          occupied = drain ? 3'(slot + 1) < queue_count : 3'(slot) < queue_count;
          replace[lane][slot] = here[lane] && occupied && row == write_index[lane*TU_INDEX_W+2 +: ROW_W];
        end
        append[lane] = here[lane] && replace[lane] == '0;
        position[lane] = next_position;
        next_position = next_position + {2'b00, append[lane]};
      end

      for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
        if (drain && slot < TU_WQ_DEPTH - 1) begin
          queue_row_next[slot] = queue_row[slot+1];
          queue_data_next[slot] = queue_data[slot+1];
        end else begin
          queue_row_next[slot] = queue_row[slot];
          queue_data_next[slot] = queue_data[slot];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (replace[lane][slot]) begin
            queue_data_next[slot] = write_data[lane*64 +: 64];
          end
          if (append[lane] && position[lane] == 3'(slot)) begin
            queue_row_next[slot] = write_index[lane*TU_INDEX_W+2 +: ROW_W];
            queue_data_next[slot] = write_data[lane*64 +: 64];
          end
        end
      end
      queue_count_next = next_position;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count <= 3'd0;
      end else begin
        queue_count <= queue_count_next;
      end
      queue_row <= queue_row_next;
      queue_data <= queue_data_next;
    end

    // Writes decided this cycle reach the queue at the next edge but one, after the queue has drained
    // once more if it holds anything then. The space is taken from registers alone. The writes of this
    // cycle are counted by the room their lanes reserved, one for each index, whether or not they write
    // or replace a queued row.
    always_comb begin
      logic [2:0] arriving;
      logic [2:0] bound;
      arriving = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        arriving = arriving + 3'(write_reserve[lane] && write_index[lane*TU_INDEX_W +: 2] == bank[1:0]);
      end
      bound = queue_count - 3'(drain) + arriving;
      queue_space[bank*3 +: 3] = (bound > 3'(TU_WQ_DEPTH)) ? 3'd0 : 3'(TU_WQ_DEPTH) - ((bound == 3'd0) ? 3'd0 : bound - 3'd1);
    end

    // Valid bits and the write that drains at the edge of the read address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid <= '0;
        last_valid <= 1'b0;
      end else begin
        if (drain) begin
          row_valid[queue_row[0]] <= 1'b1;
        end
        last_valid <= drain;
      end
      last_row <= queue_row[0];
      last_data <= queue_data[0];
    end

    tu_regfile u_regfile (
      .clk(clk),
      .read_enable(read_valid[bank]),
      .read_row(read_row[bank*ROW_W +: ROW_W]),
      .read_data(macro_data),
      .write_enable(drain),
      .write_row(queue_row[0]),
      .write_data(queue_data[0])
    );

    always_ff @(posedge clk) begin
      if (read_valid[bank]) begin
        row_held <= read_row[bank*ROW_W +: ROW_W];
      end
    end

    // Read-through. A row is queued at most once, and a queued write is younger than the one drained.
    always_comb begin
      for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
        queue_match[slot] = 3'(slot) < queue_count && queue_row[slot] == row_held;
      end
      last_match = last_valid && last_row == row_held;
      take_last = last_match && queue_match == '0;
    end

    always_comb begin
      read_entry_valid[bank] = row_valid[row_held] || last_match || queue_match != '0;
      read_entry[bank*64 +: 64] = (queue_match == '0 && !take_last) ? macro_data : '0;
      if (take_last) begin
        read_entry[bank*64 +: 64] = last_data;
      end
      for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
        if (queue_match[slot]) begin
          read_entry[bank*64 +: 64] |= queue_data[slot];
        end
      end
    end

  end

endmodule
