// Prefetch queue with duplicate filter and two output ports
//
// Predicted lines from the banks' port registers enter a 16-entry queue in
// bank order, and lines that find the queue full are dropped and counted. Each
// cycle the two oldest lines are examined at the head: a line equal to one of
// the last 16 lines issued, or to the line examined beside it, is dropped
// there, and any other goes to a free output register. A line that meets an
// empty queue passes to an output register in the same cycle.
module tpf_prefetch_queue
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Predictions from the banks
  input  logic [NUM_BANKS-1:0] pfr_valid,
  input  logic [NUM_BANKS*LINE_W-1:0] pfr_line,

  // Prefetch ports
  output logic pf0_valid,
  input  logic pf0_ready,
  output logic [LINE_W-1:0] pf0_line,
  output logic pf1_valid,
  input  logic pf1_ready,
  output logic [LINE_W-1:0] pf1_line,

  output logic [1:0] stat_prefetch_inc,
  output logic [3:0] stat_pf_drop_inc
);

  localparam int QUEUE_DEPTH = 16;
  localparam int HISTORY_DEPTH = 16;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int RANK_W = $clog2(NUM_BANKS);
  localparam int COUNT_W = $clog2(NUM_BANKS + 1);
  localparam int COLUMNS = NUM_BANKS;

  // Bank port registers. The lines load without an enable, because the valid
  // bits arrive late after the leg from the banks.
  logic [NUM_BANKS-1:0] in_valid;
  logic [LINE_W-1:0] in_line [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= pfr_valid;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_port
    always_ff @(posedge clk) begin
      in_line[b] <= pfr_line[b*LINE_W +: LINE_W];
    end
  end

  // Queue
  logic [LINE_W-1:0] queue_line [QUEUE_DEPTH];
  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [PTR_W:0] queue_count;

  // Rank of each new line among this cycle's lines. The lines that fit are the first ranks, so the count
  // taken is the smaller of the arrivals and the free places, which are kept in a register of their own.
  logic [RANK_W-1:0] rank [NUM_BANKS];
  logic [NUM_BANKS-1:0] accept;
  logic [COUNT_W-1:0] arrivals;
  logic [COUNT_W-1:0] accept_count;
  logic [PTR_W:0] room;

  always_comb begin
    logic [RANK_W-1:0] running;
    running = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      rank[k] = running;
      running = running + RANK_W'(in_valid[k]);
      accept[k] = in_valid[k] & ((PTR_W+1)'(rank[k]) < room);
    end
    arrivals = COUNT_W'($countones(in_valid));
    accept_count = ((PTR_W+1)'(arrivals) < room) ? arrivals : COUNT_W'(room);
  end

  // The line of rank m goes to entry tail + m. Entries that share a column
  // (index mod 8) take the same rank, so the line is chosen once a column.
  logic [LINE_W-1:0] column_line [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    logic [RANK_W-1:0] column_rank;

    assign column_rank = RANK_W'(c) - tail[RANK_W-1:0];

    always_comb begin
      column_line[c] = '0;
      for (int k = 0; k < NUM_BANKS; k++) begin
        column_line[c] = column_line[c] | ({LINE_W{in_valid[k] & (rank[k] == column_rank)}} & in_line[k]);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue_write
    logic [PTR_W-1:0] offset;
    logic write;

    assign offset = PTR_W'(i) - tail;
    assign write = (PTR_W+1)'(offset) < (PTR_W+1)'(arrivals) && (PTR_W+1)'(offset) < room;

    always_ff @(posedge clk) begin
      if (write) begin
        queue_line[i] <= column_line[i % COLUMNS];
      end
    end
  end

  // Oldest two new lines, for the bypass
  logic [NUM_BANKS-1:0] one_before;
  logic [NUM_BANKS-1:0] two_before;
  logic [LINE_W-1:0] new_line0;
  logic [LINE_W-1:0] new_line1;

  assign one_before[0] = 1'b0;
  assign two_before[0] = 1'b0;

  for (genvar k = 1; k < NUM_BANKS; k++) begin : gen_before
    assign one_before[k] = one_before[k-1] | in_valid[k-1];
    assign two_before[k] = two_before[k-1] | (one_before[k-1] & in_valid[k-1]);
  end

  always_comb begin
    new_line0 = '0;
    new_line1 = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      new_line0 = new_line0 | ({LINE_W{in_valid[k] & ~one_before[k]}} & in_line[k]);
      new_line1 = new_line1 | ({LINE_W{in_valid[k] & one_before[k] & ~two_before[k]}} & in_line[k]);
    end
  end

  // Two heads: queued lines first, then this cycle's new lines
  logic queue_one;
  logic queue_two;
  logic [PTR_W-1:0] head_next1;
  logic [LINE_W-1:0] head_line0;
  logic [LINE_W-1:0] head_line1;
  logic head_valid0;
  logic head_valid1;

  assign queue_one = queue_count != '0;
  assign queue_two = queue_count >= (PTR_W+1)'(2);
  assign head_next1 = head + PTR_W'(1);

  assign head_line0 = queue_one ? queue_line[head] : new_line0;

  always_comb begin
    if (queue_two) begin
      head_line1 = queue_line[head_next1];
    end else if (queue_one) begin
      head_line1 = new_line0;
    end else begin
      head_line1 = new_line1;
    end
  end

  assign head_valid0 = queue_one | (|in_valid);
  assign head_valid1 = queue_two | (queue_one & (|in_valid)) | (|(in_valid & one_before));

  // Filter against the last 16 lines issued. The lines issued in the last
  // cycle wait in their own registers and enter the history a cycle later,
  // which keeps the late issue decision off the history's writes.
  // The history is a ring written at history_next, so its lines stay where
  // they are written and only the two waiting lines are steered into it.
  logic [LINE_W-1:0] history_line [HISTORY_DEPTH];
  logic [HISTORY_DEPTH-1:0] history_valid;
  logic [PTR_W-1:0] history_next;
  logic [PTR_W-1:0] history_after;
  logic [LINE_W-1:0] last_line [2];
  logic [1:0] last_valid;
  logic [HISTORY_DEPTH-1:0] history_window;
  logic [HISTORY_DEPTH-1:0] match0;
  logic [HISTORY_DEPTH-1:0] match1;
  logic [1:0] last_match0;
  logic [1:0] last_match1;
  logic repeat0;
  logic repeat1;

  assign history_after = history_next + PTR_W'(1);

  // The oldest one or two history entries, the next ones to be written, are
  // out of the window while the last lines wait outside it.
  always_comb begin
    history_window = history_valid;
    if (last_valid[0]) begin
      history_window[history_next] = 1'b0;
    end
    if (last_valid[1]) begin
      history_window[history_after] = 1'b0;
    end
  end

  for (genvar h = 0; h < HISTORY_DEPTH; h++) begin : gen_history_match
    assign match0[h] = history_window[h] & (history_line[h] == head_line0);
    assign match1[h] = history_window[h] & (history_line[h] == head_line1);
  end

  for (genvar l = 0; l < 2; l++) begin : gen_last_match
    assign last_match0[l] = last_valid[l] & (last_line[l] == head_line0);
    assign last_match1[l] = last_valid[l] & (last_line[l] == head_line1);
  end

  assign repeat0 = (|match0) | (|last_match0);
  assign repeat1 = (|match1) | (|last_match1) | (head_line1 == head_line0);

  // Issue: a repeated head is dropped, another needs a free output
  logic free0;
  logic free1;
  logic take0;
  logic take1;
  logic issue0;
  logic issue1;
  logic [1:0] pop_count;
  logic [LINE_W-1:0] first_line;
  logic load0;
  logic load1;
  logic [LINE_W-1:0] load1_line;

  assign free0 = ~pf0_valid | pf0_ready;
  assign free1 = ~pf1_valid | pf1_ready;

  assign take0 = head_valid0 & (repeat0 | free0 | free1);
  assign issue0 = take0 & ~repeat0;
  assign take1 = take0 & head_valid1 & (repeat1 | (issue0 ? (free0 & free1) : (free0 | free1)));
  assign issue1 = take1 & ~repeat1;
  assign pop_count = {1'b0, take0} + {1'b0, take1};

  assign first_line = issue0 ? head_line0 : head_line1;
  assign load0 = free0 & (issue0 | issue1);
  assign load1 = free1 & (free0 ? (issue0 & issue1) : (issue0 | issue1));
  assign load1_line = free0 ? head_line1 : first_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf0_valid <= 1'b0;
      pf1_valid <= 1'b0;
    end else begin
      pf0_valid <= load0 | (pf0_valid & ~pf0_ready);
      pf1_valid <= load1 | (pf1_valid & ~pf1_ready);
    end
  end

  // Output lines load whenever their register is free, not on the issue decision, so that the clock gates'
  // enables come from the ready ports through one gate. A line loaded without its valid is never seen.
  // They are kept inverted, which lets the ports take the flip-flops' inverted outputs as they are.
  logic [LINE_W-1:0] pf0_line_n;
  logic [LINE_W-1:0] pf1_line_n;

  always_ff @(posedge clk) begin
    if (free0) begin
      pf0_line_n <= ~first_line;
    end
    if (free1) begin
      pf1_line_n <= ~load1_line;
    end
  end

  assign pf0_line = ~pf0_line_n;
  assign pf1_line = ~pf1_line_n;

  // Lines issued, waiting to enter the history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else begin
      last_valid <= {issue0 & issue1, issue0 | issue1};
    end
  end

  always_ff @(posedge clk) begin
    last_line[0] <= first_line;
    last_line[1] <= head_line1;
  end

  // Of two waiting lines the second, last_line[1], is the younger.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_next <= '0;
    end else if (last_valid[1]) begin
      history_valid[history_next] <= 1'b1;
      history_valid[history_after] <= 1'b1;
      history_next <= history_next + PTR_W'(2);
    end else if (last_valid[0]) begin
      history_valid[history_next] <= 1'b1;
      history_next <= history_after;
    end
  end

  for (genvar h = 0; h < HISTORY_DEPTH; h++) begin : gen_history_write
    always_ff @(posedge clk) begin
      if (last_valid[0] && history_next == PTR_W'(h)) begin
        history_line[h] <= last_line[0];
      end else if (last_valid[1] && history_after == PTR_W'(h)) begin
        history_line[h] <= last_line[1];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
      room <= (PTR_W+1)'(QUEUE_DEPTH);
    end else begin
      head <= head + PTR_W'(pop_count);
      tail <= tail + PTR_W'(accept_count);
      queue_count <= queue_count + (PTR_W+1)'(accept_count) - (PTR_W+1)'(pop_count);
      room <= room - (PTR_W+1)'(accept_count) + (PTR_W+1)'(pop_count);
    end
  end

  // Statistics
  // The dropped lines are held and counted a cycle later, which keeps the sum off the queue's room check
  logic [NUM_BANKS-1:0] dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_prefetch_inc <= '0;
      stat_pf_drop_inc <= '0;
      dropped <= '0;
    end else begin
      stat_prefetch_inc <= {1'b0, pf0_valid & pf0_ready} + {1'b0, pf1_valid & pf1_ready};
      dropped <= in_valid & ~accept;
      stat_pf_drop_inc <= 4'($countones(dropped));
    end
  end

endmodule
