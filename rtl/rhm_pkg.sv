package rhm_pkg;

  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int COUNTERS = 8;
  localparam int COUNT_WIDTH = 16;
  localparam int ACT_WIDTH = 24;
  localparam int ROW_WIDTH = 18;
  localparam int LINE_ID_WIDTH = 22;
  localparam int TAG_WIDTH = 13;
  localparam int SET_WIDTH = 7;
  localparam int LINE_ADDR_WIDTH = 34;
  localparam int LINE_WIDTH = 128;
  localparam int KEYS = 32;

  // intake buffer, input buffer and mitigation queue sizes
  localparam int INTAKE_DEPTH = 20;
  localparam int RESPONSE_WINDOW = 4;
  localparam int BUFFER_DEPTH = 32;
  localparam int BUFFER_HOLD_LEVEL = 24;
  localparam int BUFFER_CROWDED_LEVEL = 28;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_HOLD_LEVEL = 12;
  localparam int RATE_TIMERS = 4;

  // records owed to the intake buffers: their records, fills not yet answered,
  // victims still to come and writebacks not yet accepted
  localparam int FILL_CREDIT = 16;

  // scan chains, the last one in the reg_clk domain
  localparam int SCAN_CHAINS = 32;

  // cycles from the rise of core_rst_n to STATUS.ready
  localparam int INIT_CYCLES = 512;

  // activate after stage H
  typedef struct packed {
    logic                   subchannel;
    logic [ACT_WIDTH-1:0]   addr;
    logic [ROW_WIDTH-1:0]   mapped_row;
  } activate_t;

  function automatic logic [1:0] bank_of(activate_t act);
    return act.mapped_row[4:3] ^ act.addr[19:18];
  endfunction

  function automatic logic [SET_WIDTH-1:0] set_of(activate_t act);
    return act.mapped_row[11:5];
  endfunction

  function automatic logic [TAG_WIDTH-1:0] tag_of(activate_t act);
    return {act.subchannel, act.addr[23:18], act.mapped_row[17:12]};
  endfunction

  function automatic logic [2:0] counter_of(activate_t act);
    return act.mapped_row[2:0];
  endfunction

  function automatic logic [LINE_ID_WIDTH-1:0] line_id_of(activate_t act);
    return {act.subchannel, act.addr[23:18], act.mapped_row[17:3]};
  endfunction

endpackage
