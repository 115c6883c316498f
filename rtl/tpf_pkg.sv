// Shared sizes, formats and hash functions of the prefetcher
package tpf_pkg;

  // Sizing
  localparam int NUM_BANKS = 8;
  localparam int BANK_W = 3;

  // Address and event formats
  localparam int LINE_W = 34;
  localparam int PAGE_W = 28;
  localparam int SA_W = 24;
  localparam int PC_W = 23;
  localparam int CORE_W = 5;
  localparam int KIND_W = 2;
  localparam int EVENT_W = 64;
  localparam int ADDR_W = 40;

  // Event kinds
  localparam logic [1:0] KIND_ACCESS = 2'd0;
  localparam logic [1:0] KIND_TRAIN = 2'd1;
  localparam logic [1:0] KIND_PREDICT = 2'd2;
  localparam logic [1:0] KIND_IGNORE = 2'd3;

  // Mapping record in memory: {valid, confidence[1:0], reserved, sa[23:0]}
  localparam int RECORD_W = 28;
  localparam int PAGE_LINES = 64;
  localparam int PAGE_BITS = RECORD_W * PAGE_LINES;
  localparam int BEAT_W = 256;
  localparam int PAGE_BEATS = 7;
  localparam int BANK_RECORDS = PAGE_LINES / 8;

  // Training unit
  localparam int TU_INDEX_W = 9;
  localparam int TU_TAG_W = 6;
  localparam int TU_BANKS = 4;
  localparam int TU_ROWS = 128;
  localparam int TU_WQ_DEPTH = 4;

  // Order buffer and sequence numbers
  localparam int OB_DEPTH = 32;
  localparam int SEQ_W = 5;
  localparam int LANES = 3;

  // Map sets and ways
  localparam int SET_W = 7;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int PTAG_W = 8;
  localparam int CONF_W = 2;
  localparam int SRAM_ROW_W = 128;
  localparam int SRAM_ADDR_W = 8;

  // Stream allocator step
  localparam int STREAM_STEP = 256;

  // Dispatch operations
  localparam logic [1:0] OP_EVENT = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_REMOVE = 2'd2;

  // PS release operations
  localparam logic [1:0] PSREL_FREE = 2'd0;
  localparam logic [1:0] PSREL_WRITE = 2'd1;
  localparam logic [1:0] PSREL_CLEAR = 2'd2;

  // Mesh bus
  localparam int MESH_W = 576;

  // Scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_W = NUM_BANKS * BANK_CHAINS + TOP_CHAINS;

  // Page fill broadcast: one record for each bank in every beat
  localparam int FILL_W = NUM_BANKS * RECORD_W;

  // Event fields
  function automatic logic [LINE_W-1:0] event_line(input logic [EVENT_W-1:0] ev);
    return ev[LINE_W-1:0];
  endfunction

  function automatic logic [PC_W-1:0] event_pc(input logic [EVENT_W-1:0] ev);
    return ev[LINE_W+PC_W-1:LINE_W];
  endfunction

  function automatic logic [CORE_W-1:0] event_core(input logic [EVENT_W-1:0] ev);
    return ev[LINE_W+PC_W+CORE_W-1:LINE_W+PC_W];
  endfunction

  function automatic logic [KIND_W-1:0] event_kind(input logic [EVENT_W-1:0] ev);
    return ev[EVENT_W-1:EVENT_W-KIND_W];
  endfunction

  // Training-unit index and tag from core and PC
  function automatic logic [TU_INDEX_W-1:0] tu_index(input logic [CORE_W-1:0] core, input logic [PC_W-1:0] pc);
    return pc[8:0] ^ pc[17:9] ^ {pc[22:18], core[3:0]};
  endfunction

  function automatic logic [TU_TAG_W-1:0] tu_tag(input logic [CORE_W-1:0] core, input logic [PC_W-1:0] pc);
    return pc[14:9] ^ pc[22:17] ^ {core[4], core[4:0]};
  endfunction

  // PS map: bank from the low line bits, so a page puts eight lines in each bank
  function automatic logic [BANK_W-1:0] ps_bank(input logic [LINE_W-1:0] line);
    return line[2:0] ^ line[8:6];
  endfunction

  // PS set: line[5:3] enters unfolded, so the eight lines of a page in one bank take eight sets
  function automatic logic [SET_W-1:0] ps_set(input logic [LINE_W-1:0] line);
    return line[15:9] ^ line[22:16] ^ line[29:23] ^ {line[33:30], line[5:3]};
  endfunction

  // SP map: bank from the low SA bits, so the successor of an SA is usually in another bank
  function automatic logic [BANK_W-1:0] sp_bank(input logic [SA_W-1:0] sa);
    return sa[2:0] ^ sa[10:8] ^ sa[18:16];
  endfunction

  function automatic logic [SET_W-1:0] sp_set(input logic [SA_W-1:0] sa);
    return sa[9:3] ^ sa[16:10] ^ {sa[23:17]};
  endfunction

  function automatic logic [PTAG_W-1:0] sp_ptag(input logic [SA_W-1:0] sa);
    return sa[23:16] ^ {sa[6:3], sa[13:10]};
  endfunction

  // Page of a line and index within it
  function automatic logic [PAGE_W-1:0] line_page(input logic [LINE_W-1:0] line);
    return line[LINE_W-1:6];
  endfunction

  function automatic logic [5:0] line_index(input logic [LINE_W-1:0] line);
    return line[5:0];
  endfunction

endpackage
