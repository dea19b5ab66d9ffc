package rhm_tb_pkg;

  // register map
  localparam logic [15:0] CONTROL         = 16'h0000;
  localparam logic [15:0] STATUS          = 16'h0004;
  localparam logic [15:0] THRESHOLD       = 16'h0008;
  localparam logic [15:0] RATE_WINDOW     = 16'h000C;
  localparam logic [15:0] RATE_LIMIT      = 16'h0010;
  localparam logic [15:0] COUNTER_BASE_LO = 16'h0014;
  localparam logic [15:0] COUNTER_BASE_HI = 16'h0018;
  localparam logic [15:0] KEY             = 16'h0100;
  localparam logic [15:0] ACT_COUNT0      = 16'h0200;
  localparam logic [15:0] ACT_COUNT1      = 16'h0204;
  localparam logic [15:0] DRFM_COUNT0     = 16'h0208;
  localparam logic [15:0] DRFM_COUNT1     = 16'h020C;
  localparam logic [15:0] HIT_COUNT       = 16'h0210;
  localparam logic [15:0] MISS_COUNT      = 16'h0214;
  localparam logic [15:0] MERGE_COUNT     = 16'h0218;
  localparam logic [15:0] FILL_COUNT      = 16'h021C;
  localparam logic [15:0] WB_COUNT        = 16'h0220;
  localparam logic [15:0] HOLD_CYCLES0    = 16'h0224;
  localparam logic [15:0] HOLD_CYCLES1    = 16'h0228;
  localparam logic [15:0] SPILL_COUNT0    = 16'h022C;
  localparam logic [15:0] SPILL_COUNT1    = 16'h0230;

  localparam int RESET_CYCLES = 512;
  localparam int MAX_REPORTS = 20;

  int errors = 0;

  // set by the probes bound into the intake and input buffers, which the RTL alone has
  bit          intake_probed = 0;
  logic [23:0] counted_records[2][$];
  int          probe_intake_peak[2] = '{0, 0};
  int          probe_buffer_peak[4] = '{0, 0, 0, 0};

  // an engine activate that the controller needs before it answers a fill or takes a writeback
  typedef struct {
    logic        sub;
    logic [23:0] addr;
    longint      ticket;
    bit          writeback;
  } row_request_t;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %s", message);
  endfunction

  // the keys as written through the register port; the mapping below reads them
  logic [17:0] keys[32] = '{default: '0};

  function automatic logic [17:0] mapped_row(logic [23:0] addr);
    return addr[17:0] ^ keys[addr[22:18]];
  endfunction

  function automatic logic [21:0] line_id(logic sub, logic [23:0] addr);
    logic [17:0] mapped;
    mapped = mapped_row(addr);
    return {sub, addr[23], addr[22:20], addr[19:18], mapped[17:3]};
  endfunction

  function automatic logic [2:0] counter_of(logic [23:0] addr);
    logic [17:0] mapped;
    mapped = mapped_row(addr);
    return mapped[2:0];
  endfunction

  function automatic logic [1:0] bank_of(logic [23:0] addr);
    logic [17:0] mapped;
    mapped = mapped_row(addr);
    return mapped[4:3] ^ addr[19:18];
  endfunction

  function automatic logic [8:0] place_of_line(logic [21:0] line);
    return {line[1:0] ^ line[16:15], line[8:2]};
  endfunction

  function automatic logic [23:0] row_of_line(logic [21:0] line, logic [2:0] counter);
    logic [17:0] mapped;
    mapped = {line[14:0], counter};
    return {line[20], line[19:17], line[16:15], mapped ^ keys[line[19:15]]};
  endfunction

  function automatic logic [21:0] compose_line(logic sub, logic rank, logic [2:0] group, logic [1:0] bank,
                                               logic [1:0] counter_bank, logic [6:0] set_index, logic [5:0] high);
    return {sub, rank, group, bank, high, set_index, counter_bank ^ bank};
  endfunction

  function automatic logic [33:0] line_address(logic [33:0] base, logic [21:0] line);
    return base + {12'd0, line};
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned range);
    int unsigned value;
    value = next_random(state);
    return range == 0 ? 0 : value % range;
  endfunction

endpackage
