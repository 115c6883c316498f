// TLB notice queue of the metadata engine, four entries in arrival order
module tpf_md_notice_queue
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic tlb_valid,
  input  logic tlb_evict,
  input  logic [PAGE_W-1:0] tlb_page,
  output logic tlb_ready,

  output logic head_valid,
  output logic head_evict,
  output logic [PAGE_W-1:0] head_page,
  input  logic pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_evict;
  logic [PAGE_W-1:0] entry_page [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  logic push;
  logic pop_now;
  logic [2:0] count_next;

  assign push = tlb_valid & tlb_ready;
  assign pop_now = pop & head_valid;
  assign count_next = count + {2'b00, push} - {2'b00, pop_now};

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_evict[write_pointer] <= tlb_evict;
      entry_page[write_pointer] <= tlb_page;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      tlb_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop_now) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      tlb_ready <= (count_next != 3'(DEPTH));
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_evict = entry_evict[read_pointer];
  assign head_page = entry_page[read_pointer];

endmodule
