// Metadata engine for TLB fills and evictions
//
// Notices are served in order, one at a time. A fill allocates a table entry
// and a fill-buffer slot, reads the page's seven beats, broadcasts them to the
// banks and offers 64 installs, and the next notice can start as soon as the
// dispatcher has taken the last install. An eviction offers 64 removes, reads
// memory back when a remove missed or the page was absent, writes the seven
// beats and frees the page at the write acknowledge.
module tpf_md_engine
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // TLB notices
  input  logic tlb_valid,
  input  logic tlb_evict,
  input  logic [PAGE_W-1:0] tlb_page,
  output logic tlb_ready,

  // Metadata memory port
  output logic md_req_valid,
  output logic md_req_write,
  output logic [ADDR_W-1:0] md_req_addr,
  input  logic md_req_ready,
  output logic md_wvalid,
  output logic [BEAT_W-1:0] md_wdata,
  output logic md_wlast,
  input  logic md_wready,
  input  logic md_rvalid,
  input  logic [BEAT_W-1:0] md_rdata,
  input  logic md_rlast,
  output logic md_rready,
  input  logic md_bvalid,

  // Metadata lane of the dispatcher
  output logic md_op_valid,
  output logic [1:0] md_op,
  output logic [LINE_W-1:0] md_op_line,
  output logic md_op_slot,
  input  logic md_op_ready,

  // Page fill broadcast
  output logic fill_valid,
  output logic fill_slot,
  output logic [2:0] fill_beat,
  output logic [2:0] fill_page,
  output logic [FILL_W-1:0] fill_data,

  // Releases from the order buffer
  input  logic [LANES-1:0] relmd_valid,
  input  logic [LANES*2-1:0] relmd_op,
  input  logic [LANES*LINE_W-1:0] relmd_line,
  input  logic [LANES-1:0] relmd_hit,
  input  logic [LANES*RECORD_W-1:0] relmd_record,

  // Configuration and status
  input  logic cfg_md_enable,
  input  logic [ADDR_W-1:0] cfg_md_base,
  output logic stat_notice_ignored,
  output logic [5:0] stat_pages,
  output logic stat_md_busy
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOOKUP,
    S_DECIDE,
    S_VICTIM,
    S_EVICT,
    S_READ_REQ,
    S_READ_DATA,
    S_BROADCAST,
    S_OFFER,
    S_REMOVE_WAIT,
    S_WRITE_REQ,
    S_WRITE_DATA,
    S_WRITE_ACK
  } seq_state_t;

  seq_state_t seq;
  seq_state_t seq_next;

  logic op_evict;
  logic op_absent;
  logic [4:0] op_entry;
  logic [PAGE_W-1:0] op_page;
  logic op_slot;

  // Notice queue
  logic head_valid;
  logic head_evict;
  logic [PAGE_W-1:0] head_page;
  logic pop;

  tpf_md_notice_queue u_notice_queue (
    .clk(clk),
    .rst_n(rst_n),
    .tlb_valid(tlb_valid),
    .tlb_evict(tlb_evict),
    .tlb_page(tlb_page),
    .tlb_ready(tlb_ready),
    .head_valid(head_valid),
    .head_evict(head_evict),
    .head_page(head_page),
    .pop(pop)
  );

  // Page table
  logic lookup_hit;
  logic lookup_resident;
  logic [4:0] lookup_entry;
  logic table_full;
  logic [4:0] alloc_entry;
  logic alloc;
  logic alloc_remove;
  logic set_install;
  logic set_remove;
  logic set_write;
  logic set_free;
  logic [1:0] slot_busy;
  logic victim_search;
  logic victim_found;
  logic victim_none;
  logic [4:0] victim_entry;
  logic [PAGE_W-1:0] victim_page;
  logic [5:0] resident_count;

  tpf_md_page_table u_page_table (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_page(head_page),
    .lookup_hit(lookup_hit),
    .lookup_resident(lookup_resident),
    .lookup_entry(lookup_entry),
    .table_full(table_full),
    .alloc_entry(alloc_entry),
    .alloc(alloc),
    .alloc_remove(alloc_remove),
    .alloc_page(op_page),
    .op_entry(op_entry),
    .set_install(set_install),
    .set_remove(set_remove),
    .set_write(set_write),
    .set_free(set_free),
    .install_slot(op_slot),
    .slot_busy(slot_busy),
    .victim_search(victim_search),
    .victim_found(victim_found),
    .victim_none(victim_none),
    .victim_entry(victim_entry),
    .victim_page(victim_page),
    .relmd_valid(relmd_valid),
    .relmd_op(relmd_op),
    .relmd_line(relmd_line),
    .resident_count(resident_count)
  );

  // Released removes
  localparam int REMOVE_DEPTH = 8;

  logic record_valid;
  logic record_hit;
  logic [RECORD_W-1:0] record_data;
  logic [6:0] record_count;
  logic [3:0] removes_open;
  logic [3:0] removes_open_next;
  logic remove_miss;
  logic remove_accept;
  logic group_ready;

  tpf_md_remove_queue #(
    .DEPTH(REMOVE_DEPTH)
  ) u_remove_queue (
    .clk(clk),
    .rst_n(rst_n),
    .relmd_valid(relmd_valid),
    .relmd_op(relmd_op),
    .relmd_hit(relmd_hit),
    .relmd_record(relmd_record),
    .out_valid(record_valid),
    .out_hit(record_hit),
    .out_record(record_data)
  );

  // Removes accepted and not yet in the buffer
  // The queue has no ready, so an offer is made only while this count leaves
  // room for one more.
  assign removes_open_next = removes_open + 4'(remove_accept) - 4'(record_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || seq == S_EVICT) begin
      record_count <= '0;
      removes_open <= '0;
      remove_miss <= 1'b0;
      group_ready <= 1'b0;
    end else begin
      record_count <= record_count + 7'(record_valid);
      group_ready <= record_valid && (record_count[2:0] == 3'd7);
      removes_open <= removes_open_next;
      if (record_valid && !record_hit) begin
        remove_miss <= 1'b1;
      end
    end
  end

  // Port registers
  // The sequencer sees the memory handshakes a cycle late, from these registers, because the ports arrive
  // late in the cycle and the engine sits away from them. Only the valid and ready registers of the port,
  // which must answer at the next edge, take a port directly, through one gate.
  logic read_valid;
  logic read_last;
  logic [2:0] read_beat;
  logic [BEAT_W-1:0] read_data;
  logic request_taken;
  logic write_taken;
  logic write_ended;
  logic write_acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      request_taken <= 1'b0;
      write_taken <= 1'b0;
      write_ended <= 1'b0;
      write_acked <= 1'b0;
    end else begin
      read_valid <= md_rvalid & md_rready;
      request_taken <= md_req_valid & md_req_ready;
      write_taken <= md_wvalid & md_wready;
      write_ended <= md_wvalid & md_wready & md_wlast;
      write_acked <= md_bvalid;
    end
    read_last <= md_rlast;
    read_data <= md_rdata;
  end

  // Page buffer
  logic hit_clear;
  logic write_ahead;
  logic [2:0] broadcast_beat;

  tpf_md_page_buffer u_page_buffer (
    .clk(clk),
    .beat_shift(read_valid | write_ahead),
    .beat_index(read_beat),
    .beat_data(read_data),
    .write_ahead(write_ahead),
    .write_data(md_wdata),
    .hit_clear(hit_clear),
    .record_shift(record_valid),
    .record_hit(record_hit),
    .record_data(record_data),
    .group_shift(group_ready | fill_valid),
    .fill_data(fill_data)
  );

  // Sequencer
  logic read_done;
  logic [5:0] offer_index;
  logic offer_accept;
  logic [2:0] out_beat;
  logic slot_free;
  logic ignore;

  assign read_done = read_valid & read_last;
  assign offer_accept = md_op_valid & md_op_ready;
  assign slot_free = ~&slot_busy;

  always_comb begin
    seq_next = seq;
    pop = 1'b0;
    ignore = 1'b0;
    alloc = 1'b0;
    alloc_remove = 1'b0;
    set_install = 1'b0;
    set_remove = 1'b0;
    set_write = 1'b0;
    set_free = 1'b0;
    hit_clear = 1'b0;
    victim_search = 1'b0;

    case (seq)
      S_IDLE: begin
        if (head_valid) begin
          seq_next = S_LOOKUP;
        end
      end

      S_LOOKUP: begin
        seq_next = S_DECIDE;
      end

      S_DECIDE: begin
        if (!cfg_md_enable) begin
          pop = 1'b1;
          ignore = 1'b1;
          seq_next = S_IDLE;
        end else if (lookup_hit && !lookup_resident) begin
          seq_next = S_DECIDE;
        end else if (lookup_hit && !head_evict) begin
          pop = 1'b1;
          ignore = 1'b1;
          seq_next = S_IDLE;
        end else if (lookup_hit) begin
          pop = 1'b1;
          seq_next = S_EVICT;
        end else if (table_full) begin
          seq_next = S_VICTIM;
        end else if (head_evict) begin
          pop = 1'b1;
          alloc = 1'b1;
          alloc_remove = 1'b1;
          seq_next = S_EVICT;
        end else if (slot_free) begin
          pop = 1'b1;
          alloc = 1'b1;
          hit_clear = 1'b1;
          seq_next = S_READ_REQ;
        end
      end

      S_VICTIM: begin
        victim_search = 1'b1;
        if (victim_found) begin
          seq_next = S_EVICT;
        end else if (victim_none) begin
          seq_next = S_IDLE;
        end
      end

      S_EVICT: begin
        set_remove = ~op_absent;
        hit_clear = 1'b1;
        seq_next = S_OFFER;
      end

      S_READ_REQ: begin
        if (request_taken) begin
          seq_next = S_READ_DATA;
        end
      end

      S_READ_DATA: begin
        if (read_done) begin
          seq_next = op_evict ? S_WRITE_REQ : S_BROADCAST;
        end
      end

      S_BROADCAST: begin
        if (fill_valid && broadcast_beat == 3'd7) begin
          set_install = 1'b1;
          seq_next = S_OFFER;
        end
      end

      S_OFFER: begin
        if (offer_accept && offer_index == 6'd63) begin
          seq_next = op_evict ? S_REMOVE_WAIT : S_IDLE;
        end
      end

      S_REMOVE_WAIT: begin
        if (record_count[6] && !group_ready) begin
          set_write = 1'b1;
          seq_next = (op_absent || remove_miss) ? S_READ_REQ : S_WRITE_REQ;
        end
      end

      S_WRITE_REQ: begin
        if (request_taken) begin
          seq_next = S_WRITE_DATA;
        end
      end

      S_WRITE_DATA: begin
        if (write_ended) begin
          seq_next = S_WRITE_ACK;
        end
      end

      S_WRITE_ACK: begin
        if (write_acked) begin
          set_free = 1'b1;
          seq_next = S_IDLE;
        end
      end

      default: begin
        seq_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= S_IDLE;
    end else begin
      seq <= seq_next;
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (seq == S_DECIDE && lookup_hit) begin
      op_entry <= lookup_entry;
      op_page <= head_page;
      op_evict <= 1'b1;
      op_absent <= 1'b0;
    end else if (seq == S_DECIDE && alloc) begin
      op_entry <= alloc_entry;
      op_page <= head_page;
      op_evict <= head_evict;
      op_absent <= head_evict;
      op_slot <= slot_busy[0];
    end else if (seq == S_VICTIM && victim_found) begin
      op_entry <= victim_entry;
      op_page <= victim_page;
      op_evict <= 1'b1;
      op_absent <= 1'b0;
    end
  end

  // Memory requests
  logic request_start;

  assign request_start = (seq == S_READ_REQ || seq == S_WRITE_REQ) && !md_req_valid && !request_taken;

  // Request address, summed in the engine a cycle ahead of the port register. A page taken from the notice
  // queue loads its address with the page, because its read request can follow at once. A victim page is
  // summed a cycle later, which is still several cycles ahead of its request.
  logic [ADDR_W-1:0] op_address;

  always_ff @(posedge clk) begin
    if (seq == S_DECIDE && (lookup_hit || alloc)) begin
      op_address <= cfg_md_base + {4'b0000, head_page, 8'h00};
    end else begin
      op_address <= cfg_md_base + {4'b0000, op_page, 8'h00};
    end
  end

  // The port register keeps the address inverted, so that it takes op_address and drives the port from the
  // flip-flops' inverted outputs without an inverter on either side.
  logic [ADDR_W-1:0] md_req_addr_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_req_valid <= 1'b0;
    end else begin
      md_req_valid <= (md_req_valid & ~md_req_ready) | request_start;
    end
    if (!md_req_valid) begin
      md_req_write <= (seq == S_WRITE_REQ);
      md_req_addr_n <= ~op_address;
    end
  end

  assign md_req_addr = ~md_req_addr_n;

  // Read beats
  logic read_request;

  assign read_request = seq == S_READ_REQ && md_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rready <= 1'b0;
    end else begin
      md_rready <= (md_rready & ~(md_rvalid & md_rlast)) | (read_request & md_req_ready);
    end
    if (seq == S_READ_REQ) begin
      read_beat <= '0;
    end else if (read_valid) begin
      read_beat <= read_beat + 3'd1;
    end
  end

  // Write beats
  // The beats taken are counted a cycle late, so the beat on the port is the count plus write_ahead, and
  // md_wlast only has to choose between holding and the precomputed value for beat 6.
  logic write_request;
  logic to_last;

  assign write_ahead = write_taken;
  assign write_request = seq == S_WRITE_REQ && md_req_valid;
  assign to_last = (out_beat + 3'(write_ahead)) == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_wvalid <= 1'b0;
      md_wlast <= 1'b0;
    end else begin
      md_wvalid <= (md_wvalid & ~(md_wready & md_wlast)) | (write_request & md_req_ready);
      md_wlast <= (md_wready & md_wvalid) ? to_last : md_wlast;
    end
    if (seq == S_WRITE_REQ) begin
      out_beat <= '0;
    end else if (write_ahead) begin
      out_beat <= out_beat + 3'd1;
    end
  end

  // Fill broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      broadcast_beat <= '0;
    end else if (seq == S_READ_DATA && read_done && !op_evict) begin
      fill_valid <= 1'b1;
      broadcast_beat <= '0;
    end else if (fill_valid) begin
      fill_valid <= (broadcast_beat != 3'd7);
      broadcast_beat <= broadcast_beat + 3'd1;
    end
  end

  assign fill_slot = op_slot;
  assign fill_beat = broadcast_beat;
  assign fill_page = op_page[2:0];

  // Metadata lane offers
  logic offer_room;

  assign remove_accept = offer_accept & op_evict;
  assign offer_room = !op_evict || (removes_open_next < 4'(REMOVE_DEPTH));

  // The offer starts from the states that lead to S_OFFER, since seq_next carries every port of the engine
  logic offer_start;

  assign offer_start = (seq == S_EVICT) || (seq == S_BROADCAST && fill_valid && broadcast_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_op_valid <= 1'b0;
      offer_index <= '0;
    end else if (offer_start) begin
      md_op_valid <= 1'b1;
      offer_index <= '0;
    end else if (offer_accept) begin
      md_op_valid <= (offer_index != 6'd63) && offer_room;
      offer_index <= offer_index + 6'd1;
    end else if (seq == S_OFFER && !md_op_valid) begin
      md_op_valid <= offer_room;
    end
    if (offer_start) begin
      md_op <= op_evict ? OP_REMOVE : OP_INSTALL;
      md_op_slot <= op_evict ? 1'b0 : op_slot;
    end
  end

  // The page and the index of the offered line are held in op_page and offer_index throughout the offers.
  assign md_op_line = {op_page, offer_index};

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_notice_ignored <= 1'b0;
      stat_md_busy <= 1'b0;
    end else begin
      stat_notice_ignored <= ignore;
      stat_md_busy <= (seq != S_IDLE) | head_valid | (|slot_busy);
    end
  end

  assign stat_pages = resident_count;

endmodule
