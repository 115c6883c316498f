// Resident-page table of the metadata engine
//
// Each of the 32 entries holds a page number and its state. The sequencer moves
// its own entry through FETCH, INSTALL, REMOVE, WRITE and back to FREE, while
// the two fill slots make their pages RESIDENT when the last install is
// released. An allocation list keeps the entries in the order they were taken,
// so a full table can give up its oldest resident page.
module tpf_md_page_table
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Lookup of the notice at the queue head, one cycle late
  input  logic [PAGE_W-1:0] lookup_page,
  output logic lookup_hit,
  output logic lookup_resident,
  output logic [4:0] lookup_entry,

  // Allocation
  output logic table_full,
  output logic [4:0] alloc_entry,
  input  logic alloc,
  input  logic alloc_remove,
  input  logic [PAGE_W-1:0] alloc_page,  // a cycle after alloc

  // State changes of the sequencer's own entry
  input  logic [4:0] op_entry,
  input  logic set_install,
  input  logic set_remove,
  input  logic set_write,
  input  logic set_free,

  // Install tracking per fill-buffer slot
  input  logic install_slot,
  output logic [1:0] slot_busy,

  // Oldest resident page
  input  logic victim_search,
  output logic victim_found,
  output logic victim_none,
  output logic [4:0] victim_entry,
  output logic [PAGE_W-1:0] victim_page,

  // Releases from the order buffer
  input  logic [LANES-1:0] relmd_valid,
  input  logic [LANES*2-1:0] relmd_op,
  input  logic [LANES*LINE_W-1:0] relmd_line,

  output logic [5:0] resident_count
);

  localparam int ENTRIES = 32;

  localparam logic [2:0] ST_FREE = 3'd0;
  localparam logic [2:0] ST_FETCH = 3'd1;
  localparam logic [2:0] ST_INSTALL = 3'd2;
  localparam logic [2:0] ST_RESIDENT = 3'd3;
  localparam logic [2:0] ST_REMOVE = 3'd4;
  localparam logic [2:0] ST_WRITE = 3'd5;

  logic [2:0] state [ENTRIES];
  logic [PAGE_W-1:0] page [ENTRIES];

  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] resident;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      in_use[e] = (state[e] != ST_FREE);
      resident[e] = (state[e] == ST_RESIDENT);
    end
  end

  // Head lookup
  logic [ENTRIES-1:0] match_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      match_q[e] <= in_use[e] & (page[e] == lookup_page);
    end
  end

  always_comb begin
    lookup_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match_q[e]) begin
        lookup_entry = lookup_entry | 5'(e);
      end
    end
  end

  assign lookup_hit = |match_q;
  assign lookup_resident = |(match_q & resident);

  // First free entry
  always_comb begin
    alloc_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!in_use[e]) begin
        alloc_entry = 5'(e);
      end
    end
  end

  assign table_full = &in_use;

  // Install slots
  // Installs are dispatched page after page in index order and released in
  // sequence order, so the release of index 63 ends the older busy slot. This
  // saves a page comparator for every lane and slot.
  logic [4:0] slot_entry [2];
  logic last_install;
  logic done_slot;
  logic [1:0] slot_done;
  logic [1:0] busy_after;

  always_comb begin
    last_install = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (relmd_valid[l] && relmd_op[l*2 +: 2] == OP_INSTALL
          && line_index(relmd_line[l*LINE_W +: LINE_W]) == 6'd63) begin
        last_install = 1'b1;
      end
    end
    slot_done = '0;
    slot_done[done_slot] = last_install & slot_busy[done_slot];
    busy_after = slot_busy & ~slot_done;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        slot_busy[s] <= 1'b0;
      end else if (set_install && install_slot == 1'(s)) begin
        slot_busy[s] <= 1'b1;
      end else if (slot_done[s]) begin
        slot_busy[s] <= 1'b0;
      end
      if (set_install && install_slot == 1'(s)) begin
        slot_entry[s] <= op_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_slot <= 1'b0;
    end else if (set_install && !busy_after[~install_slot]) begin
      done_slot <= install_slot;
    end else if (|slot_done) begin
      done_slot <= ~done_slot;
    end
  end

  // Entry states
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= ST_FREE;
      end else if (alloc && alloc_entry == 5'(e)) begin
        state[e] <= alloc_remove ? ST_REMOVE : ST_FETCH;
      end else if (op_entry == 5'(e) && set_install) begin
        state[e] <= ST_INSTALL;
      end else if (op_entry == 5'(e) && set_remove) begin
        state[e] <= ST_REMOVE;
      end else if (op_entry == 5'(e) && set_write) begin
        state[e] <= ST_WRITE;
      end else if (op_entry == 5'(e) && set_free) begin
        state[e] <= ST_FREE;
      end else if ((slot_done[0] && slot_entry[0] == 5'(e)) || (slot_done[1] && slot_entry[1] == 5'(e))) begin
        state[e] <= ST_RESIDENT;
      end
    end
  end

  // Page numbers
  // They are written a cycle after the allocation, from a register, so that
  // the write enable is early enough for a clock gate. No lookup falls in
  // that cycle.
  logic page_write;
  logic [4:0] page_write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_write <= 1'b0;
    end else begin
      page_write <= alloc;
    end
    page_write_entry <= alloc_entry;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (page_write && page_write_entry == 5'(e)) begin
        page[e] <= alloc_page;
      end
    end
  end

  // Resident count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_count <= '0;
    end else begin
      resident_count <= resident_count + 6'(slot_done[0]) + 6'(slot_done[1]) - 6'(set_remove);
    end
  end

  // Allocation order
  logic [4:0] order [ENTRIES];
  logic [5:0] order_count;
  logic [ENTRIES-1:0] order_match;
  logic [ENTRIES-1:0] order_shift;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      order_match[i] = (order[i] == op_entry) && (6'(i) < order_count);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      order_shift[i] = |(order_match & ~({ENTRIES{1'b1}} << (i + 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else if (alloc) begin
      order_count <= order_count + 6'd1;
    end else if (set_free) begin
      order_count <= order_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      order[order_count[4:0]] <= alloc_entry;
    end else if (set_free) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        if (order_shift[i]) begin
          order[i] <= order[i+1];
        end
      end
    end
  end

  // Oldest resident page, one list position a cycle
  logic [4:0] scan_position;
  logic [4:0] candidate;

  assign candidate = order[scan_position];

  always_ff @(posedge clk) begin
    if (!rst_n || !victim_search) begin
      scan_position <= '0;
      victim_found <= 1'b0;
      victim_none <= 1'b0;
    end else if (!victim_found && !victim_none) begin
      if (6'(scan_position) < order_count && resident[candidate]) begin
        victim_found <= 1'b1;
        victim_entry <= candidate;
      end else if (6'(scan_position) + 6'd1 >= order_count) begin
        victim_none <= 1'b1;
      end else begin
        scan_position <= scan_position + 5'd1;
      end
    end
  end

  assign victim_page = page[victim_entry];

endmodule
