// Decision of one release lane from the TU and PS parts of its entry
module tpf_ob_decide
  import tpf_pkg::*;
(
  input  logic [1:0] op,
  input  logic train,
  input  logic predict,
  input  logic pf_enable,
  input  logic [BANK_W-1:0] line_bank,
  input  logic tu_hit,
  input  logic same_line,
  input  logic [SA_W-1:0] proposal,
  input  logic sa_match,
  input  logic ps_hit,
  input  logic [SA_W-1:0] sa,
  input  logic [CONF_W-1:0] conf,
  input  logic victim_valid,
  input  logic record_valid,
  input  logic [BANK_W-1:0] next_sa_bank,

  output logic [1:0] ps_op,
  output logic [SA_W-1:0] ps_sa,
  output logic [CONF_W-1:0] ps_conf,
  output logic spi_exist,
  output logic spw_exist,
  output logic [SA_W-1:0] spw_sa,
  output logic spl_exist,
  output logic [SA_W-1:0] spl_sa,
  output logic use_fresh,
  output logic tu_write,
  output logic [RECORD_W-1:0] md_record,
  output logic [NUM_BANKS-1:0] ps_mask,
  output logic [NUM_BANKS-1:0] spi_mask,
  output logic [NUM_BANKS-1:0] spw_mask,
  output logic [NUM_BANKS-1:0] spl_mask
);

  logic is_event;
  logic is_install;
  logic is_remove;
  logic trains;
  logic same_case;
  logic keep_case;
  logic learned;
  logic confirm;
  logic confirm_full;
  logic weaken;
  logic move;
  logic insert;
  logic install_write;
  logic remove_hit;
  logic [SA_W-1:0] record_sa;
  logic [SA_W-1:0] sa_plus_one;
  logic [BANK_W-1:0] spw_bank;

  assign is_event = op == OP_EVENT;
  assign is_install = op == OP_INSTALL;
  assign is_remove = op == OP_REMOVE;
  assign record_sa = proposal;

  // Cases of a training event
  assign trains = is_event & train;
  assign same_case = trains & tu_hit & same_line;
  assign keep_case = trains & ~tu_hit & ps_hit;
  assign learned = trains & tu_hit & ~same_line & ps_hit;
  assign confirm = learned & sa_match;
  assign confirm_full = confirm & (conf == 2'd3);
  assign weaken = learned & ~sa_match & (conf != 2'd0);
  assign move = learned & ~sa_match & (conf == 2'd0);
  assign insert = trains & ~same_case & ~ps_hit;
  assign use_fresh = insert & ~tu_hit;

  // Metadata operations
  assign install_write = is_install & ~ps_hit & record_valid;
  assign remove_hit = is_remove & ps_hit;

  // PS operation
  always_comb begin
    ps_op = PSREL_FREE;
    ps_sa = sa;
    ps_conf = conf;
    if ((confirm & ~confirm_full) | weaken | move | insert | install_write) begin
      ps_op = PSREL_WRITE;
    end
    if (remove_hit) begin
      ps_op = PSREL_CLEAR;
    end
    if (confirm) begin
      ps_conf = conf + 2'd1;
    end
    if (weaken) begin
      ps_conf = conf - 2'd1;
    end
    if (move | insert) begin
      ps_sa = proposal;
      ps_conf = 2'd1;
    end
    if (install_write) begin
      ps_sa = record_sa;
      ps_conf = conf;
    end
  end

  // SP operations
  assign spi_exist = move | ((insert | install_write) & victim_valid) | remove_hit;
  assign spw_exist = keep_case | confirm_full | move | insert | install_write;
  assign spl_exist = is_event & predict & pf_enable & ps_hit & ~move;
  // Only the SP bank of sa + 1 is on the go chain, and it is registered with the PS result
  assign sa_plus_one = sa + SA_W'(1);
  assign spl_sa = sa_plus_one;

  always_comb begin
    spw_sa = sa;
    spw_bank = sp_bank(sa);
    if (move | insert) begin
      spw_sa = proposal;
      spw_bank = sp_bank(proposal);
    end
    if (install_write) begin
      spw_sa = record_sa;
      spw_bank = sp_bank(record_sa);
    end
  end

  // TU write
  assign tu_write = trains & ~same_case;

  // Release report
  assign md_record = remove_hit ? {1'b1, conf, 1'b0, sa} : '0;

  // Operations per bank
  assign ps_mask = NUM_BANKS'(1) << line_bank;
  assign spi_mask = spi_exist ? NUM_BANKS'(1) << sp_bank(sa) : '0;
  assign spw_mask = (spw_exist & ~use_fresh) ? NUM_BANKS'(1) << spw_bank : '0;
  assign spl_mask = spl_exist ? NUM_BANKS'(1) << next_sa_bank : '0;

endmodule
