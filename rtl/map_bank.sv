// Map bank partition: one bank of the PS and SP maps, four ways in four SRAMs
// Every input channel is registered at the pin. Lookups wait in the dispatch buffer and release operations in the
// release queue, and each cycle one of them takes the SRAM port, the release queue first. A PS set stays busy from
// its lookup until its release operation has been performed, so a later lookup of the set reads the written row.
// SP lookups go ahead of PS work, so a prediction reads the SRAM in the cycle after its release arrives.
module map_bank
  import tpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic [BANK_W-1:0] bank_id,

  input  logic [LANES-1:0] dsp_valid,
  input  logic [LANES*BANK_W-1:0] dsp_bank,
  input  logic [LANES*2-1:0] dsp_op,
  input  logic [LANES*SEQ_W-1:0] dsp_seq,
  input  logic [LANES*LINE_W-1:0] dsp_line,
  input  logic [LANES-1:0] dsp_slot,

  input  logic [LANES-1:0] rel_ps_valid,
  input  logic [LANES*BANK_W-1:0] rel_ps_bank,
  input  logic [LANES*2-1:0] rel_ps_op,
  input  logic [LANES*WAY_W-1:0] rel_ps_way,
  input  logic [LANES*LINE_W-1:0] rel_ps_line,
  input  logic [LANES*SA_W-1:0] rel_ps_sa,
  input  logic [LANES*CONF_W-1:0] rel_ps_conf,
  input  logic [LANES-1:0] rel_spi_valid,
  input  logic [LANES*BANK_W-1:0] rel_spi_bank,
  input  logic [LANES*SA_W-1:0] rel_spi_sa,
  input  logic [LANES-1:0] rel_spw_valid,
  input  logic [LANES*BANK_W-1:0] rel_spw_bank,
  input  logic [LANES*SA_W-1:0] rel_spw_sa,
  input  logic [LANES*LINE_W-1:0] rel_spw_line,
  input  logic [LANES-1:0] rel_spl_valid,
  input  logic [LANES*BANK_W-1:0] rel_spl_bank,
  input  logic [LANES*SA_W-1:0] rel_spl_sa,

  input  logic fill_valid,
  input  logic fill_slot,
  input  logic [2:0] fill_beat,
  input  logic [2:0] fill_page,
  input  logic [FILL_W-1:0] fill_data,

  output logic res_valid,
  output logic [SEQ_W-1:0] res_seq,
  output logic res_hit,
  output logic [WAY_W-1:0] res_way,
  output logic res_victim_valid,
  output logic [SA_W-1:0] res_sa,
  output logic [CONF_W-1:0] res_conf,
  output logic [RECORD_W-1:0] res_record,
  output logic pfr_valid,
  output logic [LINE_W-1:0] pfr_line,
  output logic crd_dsp,
  output logic [1:0] crd_rel
);

  // Scan chains are stitched after placement
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = &{1'b0, scan_en, test_mode, scan_in};

  // Reset and strap registers
  logic reset_n;
  logic [BANK_W-1:0] bank_id_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    bank_id_q <= bank_id;
  end

  // Dispatch port registers
  logic [LANES-1:0] dsp_valid_q;
  logic [LANES*BANK_W-1:0] dsp_bank_q;
  logic [LANES*2-1:0] dsp_op_q;
  logic [LANES*SEQ_W-1:0] dsp_seq_q;
  logic [LANES*LINE_W-1:0] dsp_line_q;
  logic [LANES-1:0] dsp_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_valid_q <= '0;
    end else begin
      dsp_valid_q <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    dsp_bank_q <= dsp_bank;
    dsp_op_q <= dsp_op;
    dsp_seq_q <= dsp_seq;
    dsp_line_q <= dsp_line;
    dsp_slot_q <= dsp_slot;
  end

  // Release port registers
  logic [LANES-1:0] rel_ps_valid_q;
  logic [LANES*BANK_W-1:0] rel_ps_bank_q;
  logic [LANES*2-1:0] rel_ps_op_q;
  logic [LANES*WAY_W-1:0] rel_ps_way_q;
  logic [LANES*LINE_W-1:0] rel_ps_line_q;
  logic [LANES*SA_W-1:0] rel_ps_sa_q;
  logic [LANES*CONF_W-1:0] rel_ps_conf_q;
  logic [LANES-1:0] rel_spi_valid_q;
  logic [LANES*BANK_W-1:0] rel_spi_bank_q;
  logic [LANES*SA_W-1:0] rel_spi_sa_q;
  logic [LANES-1:0] rel_spw_valid_q;
  logic [LANES*BANK_W-1:0] rel_spw_bank_q;
  logic [LANES*SA_W-1:0] rel_spw_sa_q;
  logic [LANES*LINE_W-1:0] rel_spw_line_q;
  logic [LANES-1:0] rel_spl_valid_q;
  logic [LANES*BANK_W-1:0] rel_spl_bank_q;
  logic [LANES*SA_W-1:0] rel_spl_sa_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_ps_valid_q <= '0;
      rel_spi_valid_q <= '0;
      rel_spw_valid_q <= '0;
      rel_spl_valid_q <= '0;
    end else begin
      rel_ps_valid_q <= rel_ps_valid;
      rel_spi_valid_q <= rel_spi_valid;
      rel_spw_valid_q <= rel_spw_valid;
      rel_spl_valid_q <= rel_spl_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_ps_bank_q <= rel_ps_bank;
    rel_ps_op_q <= rel_ps_op;
    rel_ps_way_q <= rel_ps_way;
    rel_ps_line_q <= rel_ps_line;
    rel_ps_sa_q <= rel_ps_sa;
    rel_ps_conf_q <= rel_ps_conf;
    rel_spi_bank_q <= rel_spi_bank;
    rel_spi_sa_q <= rel_spi_sa;
    rel_spw_bank_q <= rel_spw_bank;
    rel_spw_sa_q <= rel_spw_sa;
    rel_spw_line_q <= rel_spw_line;
    rel_spl_bank_q <= rel_spl_bank;
    rel_spl_sa_q <= rel_spl_sa;
  end

  // Fill port registers
  logic fill_valid_q;
  logic fill_slot_q;
  logic [2:0] fill_beat_q;
  logic [2:0] fill_page_q;
  logic [NUM_BANKS-1:0][RECORD_W-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= fill_slot;
    fill_beat_q <= fill_beat;
    fill_page_q <= fill_page;
    fill_data_q <= fill_data;
  end

  // Release queue
  logic lookup_arriving;
  logic lookup_left;
  logic lookup_blocked;
  logic [1:0] ps_done_valid;
  logic [1:0][1:0] ps_done_op;
  logic [1:0][SET_W-1:0] ps_done_set;
  logic [1:0][WAY_W-1:0] ps_done_way;
  logic sp_filter_valid;
  logic sp_filter_write;
  logic [SET_W-1:0] sp_filter_set;
  logic [SA_W-1:0] sp_filter_sa;
  logic release_claim;
  logic release_sram;
  logic release_ps_write;
  logic release_sp_write;
  logic release_sp_lookup;
  logic [SET_W-1:0] release_set;
  logic [WAY_W-1:0] release_way;
  logic [LINE_W-1:0] release_line;
  logic [SA_W-1:0] release_sa;
  logic [CONF_W-1:0] release_conf;
  logic [1:0] release_pops;
  logic stage_sp_lookup;
  logic [SET_W-1:0] stage_set;

  map_bank_release_queue u_release_queue (
    .clk(clk),
    .rst_n(reset_n),
    .bank_id(bank_id_q),
    .ps_valid(rel_ps_valid_q),
    .ps_target_bank(rel_ps_bank_q),
    .ps_op(rel_ps_op_q),
    .ps_way(rel_ps_way_q),
    .ps_line(rel_ps_line_q),
    .ps_sa(rel_ps_sa_q),
    .ps_conf(rel_ps_conf_q),
    .spi_valid(rel_spi_valid_q),
    .spi_target_bank(rel_spi_bank_q),
    .spi_sa(rel_spi_sa_q),
    .spw_valid(rel_spw_valid_q),
    .spw_target_bank(rel_spw_bank_q),
    .spw_sa(rel_spw_sa_q),
    .spw_line(rel_spw_line_q),
    .spl_valid(rel_spl_valid_q),
    .spl_target_bank(rel_spl_bank_q),
    .spl_sa(rel_spl_sa_q),
    .lookup_arriving(lookup_arriving),
    .lookup_left(lookup_left),
    .lookup_blocked(lookup_blocked),
    .lookup_stage_valid(stage_sp_lookup),
    .lookup_stage_set(stage_set),
    .ps_done_valid(ps_done_valid),
    .ps_done_op(ps_done_op),
    .ps_done_set(ps_done_set),
    .ps_done_way(ps_done_way),
    .sp_filter_valid(sp_filter_valid),
    .sp_filter_write(sp_filter_write),
    .sp_filter_set(sp_filter_set),
    .sp_filter_sa(sp_filter_sa),
    .port_claim(release_claim),
    .sram_valid(release_sram),
    .sram_ps_write(release_ps_write),
    .sram_sp_write(release_sp_write),
    .sram_sp_lookup(release_sp_lookup),
    .sram_set(release_set),
    .sram_way(release_way),
    .sram_line(release_line),
    .sram_sa(release_sa),
    .sram_conf(release_conf),
    .pop_count(release_pops)
  );

  // Dispatch buffer
  logic [(1<<SET_W)-1:0] busy;
  logic lookup_issue;
  logic [1:0] lookup_op;
  logic [SEQ_W-1:0] lookup_seq;
  logic [LINE_W-1:0] lookup_line;
  logic [SET_W-1:0] lookup_set;
  logic lookup_slot;

  map_bank_dispatch_buffer u_dispatch_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .bank_id(bank_id_q),
    .in_valid(dsp_valid_q),
    .in_bank(dsp_bank_q),
    .in_op(dsp_op_q),
    .in_seq(dsp_seq_q),
    .in_line(dsp_line_q),
    .in_slot(dsp_slot_q),
    .busy(busy),
    .port_free(!release_claim),
    .lookup_arriving(lookup_arriving),
    .lookup_left(lookup_left),
    .lookup_blocked(lookup_blocked),
    .issue_valid(lookup_issue),
    .issue_op(lookup_op),
    .issue_seq(lookup_seq),
    .issue_line(lookup_line),
    .issue_set(lookup_set),
    .issue_slot(lookup_slot)
  );

  // Filter flip-flops
  logic [WAYS-1:0] ps_valid_row;
  logic [2:0] ps_plru_row;
  logic [WAYS-1:0] sp_valid_row;
  logic ps_touch_valid;
  logic [WAY_W-1:0] ps_touch_way;
  logic sp_touch_valid;
  logic [WAY_W-1:0] sp_touch_way;
  logic [WAYS-1:0] sp_write_way;

  map_bank_filter u_filter (
    .clk(clk),
    .rst_n(reset_n),
    .issue_valid(lookup_issue),
    .issue_set(lookup_set),
    .busy(busy),
    .ps_done_valid(ps_done_valid),
    .ps_done_op(ps_done_op),
    .ps_done_set(ps_done_set),
    .ps_done_way(ps_done_way),
    .stage_set(stage_set),
    .ps_valid_row(ps_valid_row),
    .ps_plru_row(ps_plru_row),
    .sp_valid_row(sp_valid_row),
    .ps_touch_valid(ps_touch_valid),
    .ps_touch_way(ps_touch_way),
    .sp_touch_valid(sp_touch_valid),
    .sp_touch_way(sp_touch_way),
    .sp_filter_valid(sp_filter_valid),
    .sp_filter_write(sp_filter_write),
    .sp_filter_set(sp_filter_set),
    .sp_filter_sa(sp_filter_sa),
    .sp_write_way(sp_write_way)
  );

  // SRAM port
  logic [WAYS-1:0] sram_enable;
  logic sram_write;
  logic [SRAM_ADDR_W-1:0] sram_address;
  logic [SRAM_ROW_W-1:0] sram_write_data;
  logic [WAYS-1:0][SRAM_ROW_W-1:0] sram_rows;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (release_sram) begin
        sram_enable[w] = release_sp_lookup || (release_ps_write && release_way == WAY_W'(w)) ||
                         (release_sp_write && sp_write_way[w]);
      end else begin
        sram_enable[w] = lookup_issue;
      end
    end
  end

  assign sram_write = release_ps_write || release_sp_write;
  assign sram_address = release_sram ? {release_sp_write || release_sp_lookup, release_set} : {1'b0, lookup_set};

  always_comb begin
    sram_write_data = '0;
    if (release_ps_write) begin
      sram_write_data[LINE_W+SA_W+CONF_W-1:0] = {release_line, release_sa, release_conf};
    end else begin
      sram_write_data[SA_W+LINE_W-1:0] = {release_sa, release_line};
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    map_way_sram u_sram (
      .clk(clk),
      .enable(sram_enable[w]),
      .write(sram_write),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_rows[w])
    );
  end

  // Fill buffers
  // Beats carry records in page order, so this bank's lines of the page sit in lane bank_id ^ page[2:0].
  logic [BANK_W-1:0] fill_lane;
  logic stage_slot;
  logic [2:0] stage_position;
  logic [RECORD_W-1:0] fill_record;

  assign fill_lane = bank_id_q ^ fill_page_q;

  map_bank_fill_buffer u_fill_buffer (
    .clk(clk),
    .fill_valid(fill_valid_q),
    .fill_slot(fill_slot_q),
    .fill_beat(fill_beat_q),
    .fill_record(fill_data_q[fill_lane]),
    .read_slot(stage_slot),
    .read_position(stage_position),
    .read_record(fill_record)
  );

  // Compare stage and output registers
  map_bank_compare u_compare (
    .clk(clk),
    .rst_n(reset_n),
    .issue_lookup(lookup_issue),
    .issue_sp_lookup(release_sp_lookup),
    .issue_set(sram_address[SET_W-1:0]),
    .issue_op(lookup_op),
    .issue_seq(lookup_seq),
    .issue_line(lookup_line),
    .issue_slot(lookup_slot),
    .issue_sa(release_sa),
    .rows(sram_rows),
    .ps_valid_row(ps_valid_row),
    .ps_plru_row(ps_plru_row),
    .sp_valid_row(sp_valid_row),
    .fill_record(fill_record),
    .stage_sp_lookup(stage_sp_lookup),
    .stage_set(stage_set),
    .stage_slot(stage_slot),
    .stage_position(stage_position),
    .ps_touch_valid(ps_touch_valid),
    .ps_touch_way(ps_touch_way),
    .sp_touch_valid(sp_touch_valid),
    .sp_touch_way(sp_touch_way),
    .res_valid(res_valid),
    .res_seq(res_seq),
    .res_hit(res_hit),
    .res_way(res_way),
    .res_victim_valid(res_victim_valid),
    .res_sa(res_sa),
    .res_conf(res_conf),
    .res_record(res_record),
    .pfr_valid(pfr_valid),
    .pfr_line(pfr_line)
  );

  // Credit registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crd_dsp <= 1'b0;
      crd_rel <= '0;
    end else begin
      crd_dsp <= lookup_issue;
      crd_rel <= release_pops;
    end
  end

endmodule
