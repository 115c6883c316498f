// Training unit: four regfile banks of stream state, their valid bits and write queues.
// Bank is index[1:0] and row is index[8:2]. Writes from released entries wait in a queue of four per bank
// that drains one write a cycle. A write replaces the queued write of its row, so a stream that trains
// twice a cycle takes one slot. A read that finds its row in the queue, or in the write that drains at the
// edge of the read, takes that value instead of the macro's word. The row, tag and line compares of the
// answer run on every source from registers while the macro is read, so only a flat pick follows its
// data. One read a cycle per bank is accepted and its answer is valid in the following cycle.
module tpf_training_unit
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [TU_BANKS-1:0] read_valid,
  input  logic [TU_BANKS*7-1:0] read_row,
  input  logic [TU_BANKS*TU_TAG_W-1:0] read_tag,
  input  logic [TU_BANKS*LINE_W-1:0] read_line,
  output logic [TU_BANKS-1:0] read_hit,
  output logic [TU_BANKS-1:0] read_same_line,
  output logic [TU_BANKS*SA_W-1:0] read_proposal,

  input  logic [LANES-1:0] write_valid,
  input  logic [LANES*TU_INDEX_W-1:0] write_index,
  input  logic [LANES*64-1:0] write_data,
  output logic [TU_BANKS*3-1:0] queue_fill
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
    logic [TU_WQ_DEPTH-1:0][63:0] queue_data_stored;
    logic [2:0] queue_count;
    logic [TU_WQ_DEPTH-1:0][ROW_W-1:0] queue_row_next;
    logic [TU_WQ_DEPTH-1:0][63:0] queue_data_next;
    logic [2:0] queue_count_next;
    logic drain;

    logic [TU_ROWS-1:0] row_valid;
    logic [63:0] last_data;

    logic last_drained;
    logic [ROW_W-1:0] last_row;
    logic last_match;
    logic [TU_WQ_DEPTH-1:0] take_queue;
    logic take_last;
    logic take_macro;
    logic found_queued;
    logic [ROW_W-1:0] held_row;
    logic [TU_TAG_W-1:0] held_tag;
    logic [LINE_W-1:0] held_line;
    logic [63:0] macro_data;

    // Queue update
    // Slots 0 and 2 are kept inverted. The flip-flops have only an inverted output, so each slot then takes
    // the one above it, and the regfile takes slot 0, without an inverter on every bit.
    localparam logic [TU_WQ_DEPTH-1:0][63:0] QUEUE_INVERTED = {{64{1'b0}}, {64{1'b1}}, {64{1'b0}}, {64{1'b1}}};

    assign queue_data = queue_data_stored ^ QUEUE_INVERTED;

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
      queue_data_stored <= queue_data_next ^ QUEUE_INVERTED;
    end

    // Places still taken at the next edge after that cycle's drain, for the release check
    assign queue_fill[bank*3 +: 3] = queue_count_next - {2'b00, queue_count_next != 3'd0};

    // Valid bits and the write that drains at the edge of the read address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid <= '0;
      end else begin
        if (drain) begin
          row_valid[queue_row[0]] <= 1'b1;
        end
      end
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

    // Read-through. A row is queued at most once, and a queued write is younger than the one drained. The
    // held row is compared in the answer cycle with the queue registers, which hold the queue as it was
    // after the edge of the read, and with the write that drained at that edge. The compares are done
    // from registers while the macro is read, which keeps them off the read choice.
    always_ff @(posedge clk) begin
      last_drained <= drain;
      last_row <= queue_row[0];
    end

    always_comb begin
      for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
        take_queue[slot] = 3'(slot) < queue_count && queue_row[slot] == held_row;
      end
      last_match = last_drained && last_row == held_row;
      take_last = last_match && take_queue == '0;
      take_macro = !last_match && take_queue == '0;
      found_queued = take_queue != '0;
    end

    always_ff @(posedge clk) begin
      held_row <= read_row[bank*ROW_W +: ROW_W];
      held_tag <= read_tag[bank*TU_TAG_W +: TU_TAG_W];
      held_line <= read_line[bank*LINE_W +: LINE_W];
    end

    // Answer: hit and same line compared on every source while the macro is read, then picked
    always_comb begin
      logic tag_equal;
      logic line_equal;
      tag_equal = take_macro && macro_data[58 +: TU_TAG_W] == held_tag;
      line_equal = take_macro && macro_data[SA_W +: LINE_W] == held_line;
      read_proposal[bank*SA_W +: SA_W] = take_macro ? macro_data[SA_W-1:0] : '0;
      if (take_last) begin
        tag_equal = last_data[58 +: TU_TAG_W] == held_tag;
        line_equal = last_data[SA_W +: LINE_W] == held_line;
        read_proposal[bank*SA_W +: SA_W] = last_data[SA_W-1:0];
      end
      for (int slot = 0; slot < TU_WQ_DEPTH; slot++) begin
        if (take_queue[slot]) begin
          tag_equal |= queue_data[slot][58 +: TU_TAG_W] == held_tag;
          line_equal |= queue_data[slot][SA_W +: LINE_W] == held_line;
          read_proposal[bank*SA_W +: SA_W] |= queue_data[slot][SA_W-1:0];
        end
      end
      // The valid bit is read from the held row, so it already includes the write drained at the edge
      read_hit[bank] = (row_valid[held_row] || found_queued) && tag_equal;
      read_same_line[bank] = line_equal;
    end

  end

endmodule
