// Decision of one release lane from the TU and PS parts of its entry
module tpf_ob_decide
  import tpf_pkg::*;
(
  input  logic [1:0] op,
  input  logic train,
  input  logic predict,
  input  logic pf_enable,
  input  logic tu_hit,
  input  logic same_line,
  input  logic [SA_W-1:0] proposal,
  input  logic sa_match,
  input  logic ps_hit,
  input  logic [SA_W-1:0] sa,
  input  logic [CONF_W-1:0] conf,
  input  logic victim_valid,
  input  logic record_valid,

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
  output logic [RECORD_W-1:0] md_record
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
  assign sa_plus_one = sa + SA_W'(1);
  assign spl_sa = sa_plus_one;

  always_comb begin
    spw_sa = sa;
    if (move | insert) begin
      spw_sa = proposal;
    end
    if (install_write) begin
      spw_sa = record_sa;
    end
  end

  // TU write
  assign tu_write = trains & ~same_case;

  // Release report
  assign md_record = remove_hit ? {1'b1, conf, 1'b0, sa} : '0;

endmodule
