// Configuration registers and event counters, clk domain
//
// The registers exist only here. A request from the AHB side is acted on at
// the rising edge of its synchronized req, and ack then follows req back down.
// The payload and the read data are held by their owners while req or ack is
// high, so they are captured without synchronizers.
module tpf_cfg_regs (
  input  logic clk,
  input  logic rst_n,

  // Request from the hclk domain
  input  logic req,
  input  logic req_write,
  input  logic [3:0] req_index,
  input  logic [39:0] req_data,
  output logic ack,
  output logic [31:0] ack_data,

  output logic cfg_pf_enable,
  output logic cfg_md_enable,
  output logic [39:0] cfg_md_base,

  input  logic [1:0] stat_events_inc,
  input  logic [1:0] stat_prefetch_inc,
  input  logic [3:0] stat_pf_drop_inc,
  input  logic stat_notice_ignored,
  input  logic [5:0] stat_pages,
  input  logic stat_md_busy
);

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_MD_BASE_LO = 4'd1;
  localparam logic [3:0] REG_MD_BASE_HI = 4'd2;
  localparam logic [3:0] REG_MD_COMMIT = 4'd3;
  localparam logic [3:0] REG_EVENTS = 4'd4;
  localparam logic [3:0] REG_PREFETCHES = 4'd5;
  localparam logic [3:0] REG_PF_DROPPED = 4'd6;
  localparam logic [3:0] REG_NOTICES_IGNORED = 4'd7;
  localparam logic [3:0] REG_PAGES = 4'd8;

  // Request edge
  logic req_sync;
  logic req_seen;
  logic start;

  tpf_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .async_in(req),
    .sync_out(req_sync)
  );

  // req_seen has no reset, so a req that rises during reset is never acted
  // on. The AHB side sees the same reset and answers that request with ERROR.
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  assign start = req_sync & ~req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (start) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pf_enable <= 1'b0;
      cfg_md_enable <= 1'b0;
      cfg_md_base <= '0;
    end else if (start && req_write) begin
      if (req_index == REG_CTRL) begin
        cfg_pf_enable <= req_data[0];
        cfg_md_enable <= req_data[1];
      end
      if (req_index == REG_MD_COMMIT) begin
        cfg_md_base <= req_data;
      end
    end
  end

  // Status inputs
  logic [1:0] events_inc;
  logic [1:0] prefetch_inc;
  logic [3:0] pf_drop_inc;
  logic notice_ignored;
  logic [5:0] pages;
  logic md_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_inc <= '0;
      prefetch_inc <= '0;
      pf_drop_inc <= '0;
      notice_ignored <= 1'b0;
      pages <= '0;
      md_busy <= 1'b0;
    end else begin
      events_inc <= stat_events_inc;
      prefetch_inc <= stat_prefetch_inc;
      pf_drop_inc <= stat_pf_drop_inc;
      notice_ignored <= stat_notice_ignored;
      pages <= stat_pages;
      md_busy <= stat_md_busy;
    end
  end

  // Counters
  // The carry out of the low bits only enables the upper bits, which add one from their own registers, so
  // the 32-bit carry chain stays off the path from the increment registers.
  localparam int COUNTERS = 4;
  localparam int LOW_W = 5;
  localparam int HIGH_W = 32 - LOW_W;

  logic [LOW_W-1:0] count_inc [COUNTERS];
  logic [LOW_W-1:0] count_low [COUNTERS];
  logic [HIGH_W-1:0] count_high [COUNTERS];
  logic [31:0] events_count;
  logic [31:0] prefetch_count;
  logic [31:0] pf_drop_count;
  logic [31:0] notice_count;

  assign count_inc[0] = LOW_W'(events_inc);
  assign count_inc[1] = LOW_W'(prefetch_inc);
  assign count_inc[2] = LOW_W'(pf_drop_inc);
  assign count_inc[3] = LOW_W'(notice_ignored);

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic [LOW_W:0] low_sum;

    assign low_sum = {1'b0, count_low[c]} + {1'b0, count_inc[c]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[c] <= '0;
        count_high[c] <= '0;
      end else begin
        count_low[c] <= low_sum[LOW_W-1:0];
        if (low_sum[LOW_W]) begin
          count_high[c] <= count_high[c] + HIGH_W'(1);
        end
      end
    end
  end

  assign events_count = {count_high[0], count_low[0]};
  assign prefetch_count = {count_high[1], count_low[1]};
  assign pf_drop_count = {count_high[2], count_low[2]};
  assign notice_count = {count_high[3], count_low[3]};

  // Read data, held until the next request
  always_ff @(posedge clk) begin
    if (start && !req_write) begin
      case (req_index)
        REG_CTRL: ack_data <= {30'd0, cfg_md_enable, cfg_pf_enable};
        REG_MD_BASE_LO: ack_data <= cfg_md_base[31:0];
        REG_MD_BASE_HI: ack_data <= {24'd0, cfg_md_base[39:32]};
        REG_EVENTS: ack_data <= events_count;
        REG_PREFETCHES: ack_data <= prefetch_count;
        REG_PF_DROPPED: ack_data <= pf_drop_count;
        REG_NOTICES_IGNORED: ack_data <= notice_count;
        REG_PAGES: ack_data <= {23'd0, md_busy, 2'd0, pages};
        default: ack_data <= '0;
      endcase
    end
  end

endmodule
