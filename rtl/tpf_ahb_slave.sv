// AHB-Lite slave of the configuration registers, hclk domain
//
// The MD_BASE staging words live here and answer at once. Every other access
// is carried to the clk domain as one four-phase request, in which req rises
// with its payload held and falls once the synchronized ack has given the
// answer, and the next request waits for ack to fall. While the synchronized
// main reset is asserted, such accesses and a request in flight get ERROR.
module tpf_ahb_slave (
  input  logic hclk,
  input  logic hresetn,

  // Only haddr[11:0] is decoded, and bursts and protection are not used
  input  logic ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Request to the clk domain
  output logic req,
  output logic req_write,
  output logic [3:0] req_index,
  output logic [39:0] req_data,
  input  logic ack,
  input  logic [31:0] ack_data,

  // Main-domain reset, not yet synchronized
  input  logic main_rst_n
);

  localparam logic [3:0] REG_MD_BASE_LO = 4'd1;
  localparam logic [3:0] REG_MD_BASE_HI = 4'd2;
  localparam logic [3:0] REG_MD_COMMIT = 4'd3;
  localparam logic [3:0] REG_EVENTS = 4'd4;
  localparam logic [3:0] REG_PAGES = 4'd8;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOCAL,
    P_WAIT,
    P_REQ,
    P_DONE,
    P_ERROR,
    P_ERROR_LAST
  } phase_t;

  // Synchronizers
  logic ready_q;
  logic ack_sync;
  logic main_ready;

  tpf_sync #(.WIDTH(1)) u_ack_sync (
    .clk(hclk),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  tpf_sync #(.WIDTH(1)) u_reset_sync (
    .clk(hclk),
    .async_in(main_rst_n),
    .sync_out(main_ready)
  );

  // Address phase decode
  logic transfer;
  logic [3:0] index;
  logic mapped;
  logic bad;
  logic local_access;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) && (index <= REG_PAGES);
  assign bad = (ahb_hsize != 3'b010) || !mapped || (ahb_hwrite && index >= REG_EVENTS);
  assign local_access = ahb_hwrite ? (index == REG_MD_BASE_LO || index == REG_MD_BASE_HI) : (index == REG_MD_COMMIT);

  // Data phase
  phase_t phase;
  phase_t phase_next;
  logic data_write;
  logic [3:0] data_index;
  logic [31:0] staging_low;
  logic [7:0] staging_high;
  logic raise;
  logic answer;

  always_comb begin
    phase_next = phase;
    raise = 1'b0;
    answer = 1'b0;

    case (phase)
      P_WAIT: begin
        if (!main_ready) begin
          phase_next = P_ERROR;
        end else if (!ack_sync) begin
          raise = 1'b1;
          phase_next = P_REQ;
        end
      end

      P_REQ: begin
        if (!main_ready) begin
          phase_next = P_ERROR;
        end else if (ack_sync) begin
          answer = 1'b1;
          phase_next = P_DONE;
        end
      end

      P_ERROR: begin
        phase_next = P_ERROR_LAST;
      end

      default: begin
        if (!transfer) begin
          phase_next = P_IDLE;
        end else if (bad) begin
          phase_next = P_ERROR;
        end else if (local_access) begin
          phase_next = P_LOCAL;
        end else if (!main_ready) begin
          phase_next = P_ERROR;
        end else begin
          phase_next = P_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= P_IDLE;
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= (phase_next == P_IDLE) || (phase_next == P_LOCAL) || (phase_next == P_DONE)
                       || (phase_next == P_ERROR_LAST);
      ahb_hresp <= (phase_next == P_ERROR) || (phase_next == P_ERROR_LAST);
      if (raise) begin
        req <= 1'b1;
      end else if (phase == P_REQ) begin
        req <= (phase_next == P_REQ);
      end
    end
  end

  // No transfer is taken while the interface is in reset. The synchronized reset gates hreadyout at once, so
  // the slave stops taking transfers in the cycle its reset starts, not a cycle later.
  assign ahb_hreadyout = ready_q & hresetn;

  // Address phase capture
  always_ff @(posedge hclk) begin
    if (ready_q && transfer) begin
      data_write <= ahb_hwrite;
      data_index <= index;
    end
  end

  // Staging words
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      staging_low <= '0;
      staging_high <= '0;
    end else if (phase == P_LOCAL && data_write) begin
      if (data_index == REG_MD_BASE_LO) begin
        staging_low <= ahb_hwdata;
      end else begin
        staging_high <= ahb_hwdata[7:0];
      end
    end
  end

  // Request payload, held while req is high
  always_ff @(posedge hclk) begin
    if (raise) begin
      req_write <= data_write;
      req_index <= data_index;
      if (data_index == REG_MD_COMMIT) begin
        req_data <= {staging_high, staging_low};
      end else begin
        req_data <= {8'h00, ahb_hwdata};
      end
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (answer) begin
      ahb_hrdata <= ack_data;
    end else if (phase_next == P_LOCAL) begin
      ahb_hrdata <= '0;
    end
  end

endmodule
