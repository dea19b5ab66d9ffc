module rhm_engine_tb;

  import rhm_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200_000;
  localparam logic [15:0] RESET_THRESHOLD = 16'h0400;
  localparam logic [15:0] RESET_WINDOW = 16'h0C30;
  localparam logic [2:0]  RESET_LIMIT = 3'd4;

  // clocks
  real core_period = 1.25;
  real reg_period = 10.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         act0_valid;
  logic [23:0]  act0_addr;
  logic         act0_engine;
  logic         act0_hold;
  logic         act1_valid;
  logic [23:0]  act1_addr;
  logic         act1_engine;
  logic         act1_hold;
  logic         drfm0_valid;
  logic         drfm0_ready;
  logic [24:0]  drfm0_req;
  logic         drfm1_valid;
  logic         drfm1_ready;
  logic [24:0]  drfm1_req;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [33:0]  fill_req_addr;
  logic         fill_rsp_valid;
  logic         fill_rsp_ready;
  logic [33:0]  fill_rsp_addr;
  logic [127:0] fill_rsp_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [33:0]  wb_addr;
  logic [127:0] wb_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // configuration as written
  logic [15:0]  threshold_shadow = RESET_THRESHOLD;
  logic [15:0]  window_shadow = RESET_WINDOW;
  logic [2:0]   limit_shadow = RESET_LIMIT;
  logic [33:0]  base_shadow = '0;
  logic         enable_shadow = 1'b0;
  logic         all_bank_shadow = 1'b0;
  logic         all_bank_either = 1'b0;
  logic         locked_shadow = 1'b0;
  int           rate_epoch = 0;
  logic         ready_known = 1'b0;
  logic         counting;
  logic         hold_low_expected = 1'b0;
  logic         ordered = 1'b0;
  logic         idle = 1'b0;
  longint       last_activity = 0;
  longint       rise_cycle = 0;
  longint       fill_base = 0;
  longint       wb_base = 0;
  longint       spills_before = 0;
  longint       spills_part = 0;

  string        test_name = "workload";
  int unsigned  seed = 1;
  int unsigned  random_state = 1;

  assign counting = enable_shadow && ready_known;

  rhm_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .act0_valid     (act0_valid),
    .act0_addr      (act0_addr),
    .act0_hold      (act0_hold),
    .act1_valid     (act1_valid),
    .act1_addr      (act1_addr),
    .act1_hold      (act1_hold),
    .drfm0_valid    (drfm0_valid),
    .drfm0_ready    (drfm0_ready),
    .drfm0_req      (drfm0_req),
    .drfm1_valid    (drfm1_valid),
    .drfm1_ready    (drfm1_ready),
    .drfm1_req      (drfm1_req),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_addr  (fill_rsp_addr),
    .fill_rsp_data  (fill_rsp_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rhm_tb_scheduler u_sched0 (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .act_hold   (act0_hold),
    .act_valid  (act0_valid),
    .act_addr   (act0_addr),
    .act_engine (act0_engine),
    .drfm_ready (drfm0_ready)
  );

  rhm_tb_scheduler u_sched1 (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .act_hold   (act1_hold),
    .act_valid  (act1_valid),
    .act_addr   (act1_addr),
    .act_engine (act1_engine),
    .drfm_ready (drfm1_ready)
  );

  rhm_tb_controller u_ctrl (
    .core_clk       (core_clk),
    .cycle          (cycle),
    .core_rst_n     (core_rst_n),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_ready (fill_rsp_ready),
    .fill_rsp_addr  (fill_rsp_addr),
    .fill_rsp_data  (fill_rsp_data),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data)
  );

  rhm_tb_register_port u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  rhm_tb_scoreboard u_board (
    .core_clk        (core_clk),
    .cycle           (cycle),
    .core_rst_n      (core_rst_n),
    .counting        (counting),
    .tracking        (ready_known),
    .ordered         (ordered),
    .threshold       (threshold_shadow),
    .base            (base_shadow),
    .all_bank        (all_bank_shadow),
    .all_bank_either (all_bank_either),
    .rate_window     (window_shadow),
    .rate_limit      (limit_shadow),
    .rate_epoch      (rate_epoch),
    .act0_valid      (act0_valid),
    .act0_addr       (act0_addr),
    .act0_engine     (act0_engine),
    .act0_hold       (act0_hold),
    .act1_valid      (act1_valid),
    .act1_addr       (act1_addr),
    .act1_engine     (act1_engine),
    .act1_hold       (act1_hold),
    .drfm0_valid     (drfm0_valid),
    .drfm0_ready     (drfm0_ready),
    .drfm0_req       (drfm0_req),
    .drfm1_valid     (drfm1_valid),
    .drfm1_ready     (drfm1_ready),
    .drfm1_req       (drfm1_req),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_ready  (fill_rsp_ready),
    .fill_rsp_addr   (fill_rsp_addr),
    .fill_rsp_data   (fill_rsp_data)
  );

  rhm_tb_protocol u_protocol (
    .core_clk          (core_clk),
    .cycle             (cycle),
    .core_rst_n        (core_rst_n),
    .hold_low_expected (hold_low_expected),
    .idle              (idle),
    .act0_hold         (act0_hold),
    .act1_hold         (act1_hold),
    .drfm0_valid       (drfm0_valid),
    .drfm0_ready       (drfm0_ready),
    .drfm0_req         (drfm0_req),
    .drfm1_valid       (drfm1_valid),
    .drfm1_ready       (drfm1_ready),
    .drfm1_req         (drfm1_req),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_addr     (fill_req_addr),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_ready    (fill_rsp_ready),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_addr           (wb_addr),
    .wb_data           (wb_data)
  );

  // clocks start once the period is known
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  bit trace_ports = 0;
  initial trace_ports = $test$plusargs("trace_ports");

  // cycle count, activity, watchdog
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (trace_ports && (act0_valid || act1_valid || act0_hold || act1_hold || drfm0_valid || drfm1_valid ||
                        fill_req_valid || fill_rsp_valid || wb_valid))
      $display("cycle %0d: rst %b act %b%b %h %h hold %b%b drfm %b%b %h %h rdy %b%b fill %b%b %h rsp %b%b %h wb %b%b %h",
               cycle, core_rst_n, act0_valid, act1_valid, act0_addr, act1_addr, act0_hold, act1_hold, drfm0_valid,
               drfm1_valid, drfm0_req, drfm1_req, drfm0_ready, drfm1_ready, fill_req_valid, fill_req_ready,
               fill_req_addr, fill_rsp_valid, fill_rsp_ready, fill_rsp_addr, wb_valid, wb_ready, wb_addr);
    if (act0_valid || act1_valid || (fill_req_valid && fill_req_ready) || (fill_rsp_valid && fill_rsp_ready) ||
        (wb_valid && wb_ready) || (drfm0_valid && drfm0_ready) || (drfm1_valid && drfm1_ready))
      last_activity <= cycle;
    idle <= ready_known && cycle - last_activity >= 40 && u_sched0.idle() && u_sched1.idle() &&
            u_ctrl.busy() == 0 && u_board.pending() == 0 && limit_shadow != 0 && !drfm0_valid && !drfm1_valid;
    if (all_bank_either && ready_known && u_board.pending() == 0 && !drfm0_valid && !drfm1_valid && !register_busy)
      all_bank_either <= 1'b0;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
      conclude();
    end
    if (errors >= MAX_REPORTS)
      conclude();
  end

  // engine activates: the controller asks for the row, the scheduler of its subchannel presents it
  always @(posedge core_clk) begin
    while (u_ctrl.row_requests.size() != 0) begin
      if (u_ctrl.row_requests[0].sub)
        u_sched1.engine(u_ctrl.row_requests[0]);
      else
        u_sched0.engine(u_ctrl.row_requests[0]);
      void'(u_ctrl.row_requests.pop_front());
    end
    while (u_sched0.opened.size() != 0)
      u_ctrl.row_opened(u_sched0.opened.pop_front());
    while (u_sched1.opened.size() != 0)
      u_ctrl.row_opened(u_sched1.opened.pop_front());
  end

  task automatic conclude();
    if (intake_probed)
      $display("intake FIFO peak %0d and %0d of %0d, input buffer peak %0d %0d %0d %0d of %0d, %0d spills",
               probe_intake_peak[0], probe_intake_peak[1], rhm_pkg::INTAKE_DEPTH, probe_buffer_peak[0],
               probe_buffer_peak[1], probe_buffer_peak[2], probe_buffer_peak[3], rhm_pkg::BUFFER_DEPTH + 1,
               spills_before + spills_part);
    $display("spills in this run: %0d by SPILL_COUNT0 and SPILL_COUNT1", spills_before + spills_part);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int limit_value(logic [2:0] limit);
    return limit > 4 ? 4 : int'(limit);
  endfunction

  function automatic int window_value(logic [15:0] window);
    return window == 0 ? 1 : int'(window);
  endfunction

  function automatic int threshold_value(logic [15:0] threshold);
    return threshold == 0 ? 1 : int'(threshold);
  endfunction

  function automatic int unsigned draw(int unsigned range);
    return pick(random_state, range);
  endfunction

  // register accesses run in one process, which keeps the compiled bench small

  typedef enum {RAW, READ, WRITE} access_kind_t;

  typedef struct {
    access_kind_t kind;
    bit           write;
    logic [15:0]  addr;
    logic [31:0]  data;
    bit           raise_now;
  } register_request_t;

  register_request_t register_queue[$];
  logic [31:0]       register_results[longint];
  bit                register_done[longint];
  longint            register_tickets = 0;
  longint            register_served = 0;
  bit                register_busy = 0;

  initial begin
    register_request_t request;
    logic [31:0]       rdata;
    bit                done;
    forever begin
      wait (register_queue.size() != 0);
      request = register_queue.pop_front();
      register_busy = 1;
      if (request.kind == WRITE)
        prepare_write(request.addr, request.data);
      u_reg.access(request.write, request.addr, request.data, request.raise_now, rdata, done);
      if (request.kind != RAW && !done)
        fail($sformatf("register access to %h did not complete", request.addr));
      if (request.kind == WRITE)
        apply_write(request.addr, request.data);
      register_results[register_served] = rdata;
      register_done[register_served] = done;
      register_served++;
      register_busy = 0;
    end
  end

  task automatic register_call(input access_kind_t kind, input bit write, input logic [15:0] addr,
                               input logic [31:0] data, input bit raise_now, output logic [31:0] rdata,
                               output bit done);
    longint            ticket;
    register_request_t request;
    ticket = register_tickets++;
    request.kind = kind;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.raise_now = raise_now;
    register_queue.push_back(request);
    wait (register_served > ticket);
    rdata = register_results[ticket];
    done = register_done[ticket];
    register_results.delete(ticket);
    register_done.delete(ticket);
  endtask

  // an access whose outcome the caller judges, with no change to the bench's copy
  task automatic register_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                 input bit raise_now, output logic [31:0] rdata, output bit done);
    register_call(RAW, write, addr, data, raise_now, rdata, done);
  endtask

  // a rate write applies the more permissive setting until it is acknowledged
  task automatic prepare_write(input logic [15:0] addr, input logic [31:0] data);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == RATE_LIMIT && limit_value(data[2:0]) > limit_value(limit_shadow)) begin
      limit_shadow = data[2:0];
      rate_epoch++;
    end
    if (word == RATE_WINDOW && window_value(data[15:0]) < window_value(window_shadow)) begin
      window_shadow = data[15:0];
      rate_epoch++;
    end
    if (word == CONTROL && data[1] != all_bank_shadow)
      all_bank_either = 1'b1;
  endtask

  task automatic apply_write(input logic [15:0] addr, input logic [31:0] data);
    logic [15:0] word;
    word = {addr[15:2], 2'b00};
    if (word == CONTROL) begin
      enable_shadow = data[0];
      all_bank_shadow = data[1];
      if (data[0])
        locked_shadow = 1'b1;
    end else if (word == THRESHOLD) begin
      if (threshold_value(data[15:0]) != threshold_value(threshold_shadow)) begin
        if (threshold_value(threshold_shadow) != 1 && u_board.acts.num() != 0)
          fail("bench: THRESHOLD changed while counts are held");
        u_board.rebase();
      end
      threshold_shadow = data[15:0];
    end else if (word == RATE_WINDOW) begin
      window_shadow = data[15:0];
      rate_epoch++;
    end else if (word == RATE_LIMIT) begin
      limit_shadow = data[2:0];
      rate_epoch++;
    end else if (word == COUNTER_BASE_LO) begin
      base_shadow[31:0] = data;
    end else if (word == COUNTER_BASE_HI) begin
      base_shadow[33:32] = data[1:0];
    end else if (word >= KEY && word < KEY + 16'h0080) begin
      if (!locked_shadow)
        keys[(word - KEY) / 4] = data[17:0];
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    register_call(WRITE, 1, addr, data, 0, unused, done);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    register_call(READ, 0, addr, '0, 0, data, done);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, value, expected));
  endtask

  // resets and configuration

  task automatic reset_shadow();
    threshold_shadow = RESET_THRESHOLD;
    window_shadow = RESET_WINDOW;
    limit_shadow = RESET_LIMIT;
    base_shadow = '0;
    keys = '{default: '0};
    enable_shadow = 1'b0;
    all_bank_shadow = 1'b0;
    all_bank_either = 1'b0;
    locked_shadow = 1'b0;
    rate_epoch++;
  endtask

  // activates may be poked in the first cycle after the reset ends; the engine ignores them
  task automatic core_reset(input int low_cycles, input bit poke_after);
    @(posedge core_clk);
    #0.1;
    core_rst_n <= 1'b0;
    ready_known = 1'b0;
    hold_low_expected = 1'b0;
    spills_before += spills_part;
    spills_part = 0;
    reset_shadow();
    u_sched0.flush();
    u_sched1.flush();
    u_sched0.drop_writebacks();
    u_sched1.drop_writebacks();
    cycles(low_cycles - 1);
    if (poke_after) begin
      u_sched0.poke(24'h81_2345);
      u_sched1.poke(24'h03_0011);
    end
    @(posedge core_clk);
    #0.1;
    core_rst_n <= 1'b1;
    rise_cycle = cycle + 1;
    u_board.clear();
    u_ctrl.clear_dram();
    fill_base = u_ctrl.fills_accepted;
    wb_base = u_ctrl.writebacks_accepted;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    read_register(STATUS, status);
    if (cycle < rise_cycle + RESET_CYCLES - 4)
      fail($sformatf("register read acknowledged %0d cycles after core reset, before the engine is ready",
                     cycle - rise_cycle));
    if (status !== 32'h1)
      fail($sformatf("STATUS reads %h after core reset, expected 1", status));
    ready_known = 1'b1;
    fill_base = u_ctrl.fills_accepted;
    wb_base = u_ctrl.writebacks_accepted;
    @(posedge core_clk);
  endtask

  task automatic start();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.1;
    reg_rst_n <= 1'b1;
    core_reset(8, 0);
    wait_ready();
  endtask

  task automatic configure(input logic [575:0] key_set, input logic [33:0] base, input int threshold,
                           input int window, input int limit, input logic [1:0] control);
    // loops around register accesses and pools stay rolled, which keeps the compile time of the bench short
    /* verilator unroll_disable */
    for (int index = 0; index < 32; index++)
      if (key_set[index * 18 +: 18] != 0)
        write_register(KEY + 16'(4 * index), {14'd0, key_set[index * 18 +: 18]});
    write_register(COUNTER_BASE_LO, base[31:0]);
    write_register(COUNTER_BASE_HI, {30'd0, base[33:32]});
    write_register(THRESHOLD, threshold);
    write_register(RATE_WINDOW, window);
    write_register(RATE_LIMIT, limit);
    write_register(CONTROL, {30'd0, control});
    @(posedge core_clk);
  endtask

  function automatic logic [575:0] random_keys();
    logic [575:0] key_set;
    /* verilator unroll_disable */
    for (int index = 0; index < 32; index++)
      key_set[index * 18 +: 18] = draw(4) == 0 ? 18'd0 : 18'(draw(1 << 18));
    return key_set;
  endfunction

  task automatic push(input logic sub, input logic [23:0] addr);
    if (sub)
      u_sched1.push(addr);
    else
      u_sched0.push(addr);
  endtask

  task automatic send(input logic sub, input logic [23:0] addr);
    if (sub)
      u_sched1.send(addr);
    else
      u_sched0.send(addr);
  endtask

  function automatic logic [23:0] row_in(logic [21:0] line, int counter);
    return row_of_line(line, 3'(counter));
  endfunction

  function automatic logic [21:0] random_line(logic sub, int counter_bank, int set_index, int high);
    return compose_line(sub, 1'(draw(2)), 3'(draw(7)), 2'(draw(4)), 2'(counter_bank), 7'(set_index), 6'(high));
  endfunction

  // wait for quiet ports and every expected request
  task automatic settle(input int quiet = 40);
    longint start_cycle;
    start_cycle = cycle;
    forever begin
      @(posedge core_clk);
      if (cycle - start_cycle >= 8 && cycle - last_activity >= quiet && u_sched0.idle() && u_sched1.idle() &&
          u_ctrl.busy() == 0 && (u_board.pending() <= 0 || cycle - last_activity >= window_value(window_shadow) + 200))
        break;
      if (cycle - start_cycle > 40_000) begin
        fail("engine did not settle in 40000 cycles");
        break;
      end
    end
  endtask

  task automatic check_statistics();
    logic [31:0] value[0:12];
    logic [15:0] addrs[0:12];
    longint      hold_cycles;
    addrs = '{ACT_COUNT0, ACT_COUNT1, DRFM_COUNT0, DRFM_COUNT1, HIT_COUNT, MISS_COUNT, MERGE_COUNT,
              FILL_COUNT, WB_COUNT, HOLD_CYCLES0, HOLD_CYCLES1, SPILL_COUNT0, SPILL_COUNT1};
    /* verilator unroll_disable */
    foreach (addrs[index])
      read_register(addrs[index], value[index]);
    // activates outside the hold rules may be dropped, the others never
    for (int sub = 0; sub < 2; sub++)
      if (value[sub] > 32'(u_board.counted[sub]) || value[sub] < 32'(u_board.admitted[sub]) ||
          (u_board.outside[sub] == 0 && value[sub] != 32'(u_board.counted[sub])))
        fail($sformatf("ACT_COUNT%0d reads %0d, activates presented %0d, %0d of them within the hold rules",
                       sub, value[sub], u_board.counted[sub], u_board.admitted[sub]));
    if (value[2] != 32'(u_board.accepted[0]) || value[3] != 32'(u_board.accepted[1]))
      fail($sformatf("DRFM_COUNT0/1 read %0d and %0d, requests accepted %0d and %0d",
                     value[2], value[3], u_board.accepted[0], u_board.accepted[1]));
    if (value[7] != 32'(u_ctrl.fills_accepted - fill_base))
      fail($sformatf("FILL_COUNT reads %0d, fill requests accepted %0d", value[7], u_ctrl.fills_accepted - fill_base));
    if (value[8] != 32'(u_ctrl.writebacks_accepted - wb_base))
      fail($sformatf("WB_COUNT reads %0d, writebacks accepted %0d", value[8], u_ctrl.writebacks_accepted - wb_base));
    if (value[4] + value[5] + value[6] + value[11] + value[12] != value[0] + value[1])
      fail($sformatf("HIT %0d + MISS %0d + MERGE %0d + SPILL0 %0d + SPILL1 %0d differs from ACT_COUNT0 + ACT_COUNT1 = %0d",
                     value[4], value[5], value[6], value[11], value[12], value[0] + value[1]));
    if (value[11] + value[12] != 0 && !u_board.holds_met)
      fail($sformatf("SPILL_COUNT0/1 read %0d and %0d, but act0_hold and act1_hold were never high together since the engine was ready",
                     value[11], value[12]));
    u_board.spill_register = '{value[11], value[12]};
    spills_part = value[11] + value[12];
    if (value[5] != value[7])
      fail($sformatf("MISS_COUNT %0d differs from FILL_COUNT %0d with no fill outstanding", value[5], value[7]));
    // hold falls one cycle after ready rises, and the bench counts from the first cycle with hold low
    for (int sub = 0; sub < 2; sub++) begin
      hold_cycles = u_protocol.hold_cycles[sub] + 1;
      if (value[9 + sub] != 32'(hold_cycles))
        fail($sformatf("HOLD_CYCLES%0d reads %0d, act%0d_hold was high in %0d cycles while ready",
                       sub, value[9 + sub], sub, hold_cycles));
    end
    $display("statistics: act %0d %0d, drfm %0d %0d, hit %0d, miss %0d, merge %0d, spill %0d %0d, fill %0d, wb %0d, hold %0d %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[11], value[12], value[7],
             value[8], value[9], value[10]);
  endtask

  bit flushed_at_end = 0;

  // a core reset clears the books, so a run with more than one part checks each part before its reset
  task automatic check_part();
    settle();
    check_statistics();
    u_board.check_counted();
    u_board.final_check(flushed_at_end, u_ctrl.dram, u_ctrl.owned);
  endtask

  task automatic finish_run();
    check_part();
    conclude();
  endtask

  task automatic restart(input logic [575:0] key_set, input logic [33:0] base, input int threshold);
    check_part();
    flushed_at_end = 0;
    core_reset(8, 0);
    wait_ready();
    configure(key_set, base, threshold, 1, 4, 2'b01);
  endtask

  // traffic pools

  logic [23:0] pool[8][$];

  // lines of one subchannel and counter bank
  task automatic build_pool(input logic sub, input int counter_bank, input int lines, input int rows, input int high,
                            input int per_set);
    logic [21:0] line;
    int          first;
    first = draw(128);
    /* verilator unroll_disable */
    for (int index = 0; index < lines; index++) begin
      line = random_line(sub, counter_bank, (first + 5 * (index / per_set)) % 128, (high + index) % 60);
      for (int counter = 0; counter < rows; counter++)
        pool[sub * 4 + counter_bank].push_back(row_in(line, (counter * 3 + index) % 8));
    end
  endtask

  task automatic warm_pools();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++)
      foreach (pool[index][row])
        if (row % 4 == 0)
          send(index >= 4, pool[index][row]);
    settle();
  endtask

  function automatic logic [23:0] pool_row(logic sub, int counter_bank);
    return pool[sub * 4 + counter_bank][draw(pool[sub * 4 + counter_bank].size())];
  endfunction

  // directed cases from the reference model

  logic [63:0]  case_words[0:8191];
  logic [161:0] expect_drfm[$];
  logic [161:0] expect_fill[$];
  logic [161:0] expect_wb[$];
  logic [23:0]  case_rows0[$];
  logic [23:0]  case_rows1[$];
  int           rate_last_window = 0;

  function automatic string register_name(logic [15:0] addr);
    case ({addr[15:2], 2'b00})
      ACT_COUNT0:   return "ACT_COUNT0";
      ACT_COUNT1:   return "ACT_COUNT1";
      DRFM_COUNT0:  return "DRFM_COUNT0";
      DRFM_COUNT1:  return "DRFM_COUNT1";
      HIT_COUNT:    return "HIT_COUNT";
      MISS_COUNT:   return "MISS_COUNT";
      MERGE_COUNT:  return "MERGE_COUNT";
      FILL_COUNT:   return "FILL_COUNT";
      WB_COUNT:     return "WB_COUNT";
      SPILL_COUNT0: return "SPILL_COUNT0";
      SPILL_COUNT1: return "SPILL_COUNT1";
      default:      return $sformatf("register %h", addr);
    endcase
  endfunction

  task automatic compare_lists(input string what, input int segment, input logic [161:0] seen_in[$],
                               input logic [161:0] expected_in[$]);
    logic [161:0] seen[$];
    logic [161:0] expected[$];
    int           index_seen;
    int           index_expected;
    int           shown;
    seen = seen_in;
    expected = expected_in;
    seen.sort();
    expected.sort();
    index_seen = 0;
    index_expected = 0;
    shown = 0;
    while (index_seen < seen.size() || index_expected < expected.size()) begin
      if (index_expected < expected.size() &&
          (index_seen >= seen.size() || expected[index_expected] < seen[index_seen])) begin
        if (shown++ < 3)
          fail($sformatf("segment %0d: %s %h expected by the model, not seen", segment, what, expected[index_expected]));
        index_expected++;
      end else if (index_seen < seen.size() &&
                   (index_expected >= expected.size() || seen[index_seen] < expected[index_expected])) begin
        if (shown++ < 3)
          fail($sformatf("segment %0d: %s %h seen, not expected by the model", segment, what, seen[index_seen]));
        index_seen++;
      end else begin
        index_seen++;
        index_expected++;
      end
    end
  endtask

  task automatic clear_logs();
    u_board.drfm_log.delete();
    u_ctrl.fill_log.delete();
    u_ctrl.wb_log.delete();
    expect_drfm.delete();
    expect_fill.delete();
    expect_wb.delete();
  endtask

  task automatic compare_segment(input int segment);
    logic [161:0] seen[$];
    foreach (u_board.drfm_log[index])
      seen.push_back({136'd0, u_board.drfm_log[index].sub, u_board.drfm_log[index].req});
    compare_lists("DRFM request {sub, req}", segment, seen, expect_drfm);
    seen.delete();
    foreach (u_ctrl.fill_log[index])
      seen.push_back({128'd0, u_ctrl.fill_log[index]});
    compare_lists("fill address", segment, seen, expect_fill);
    seen.delete();
    foreach (u_ctrl.wb_log[index])
      seen.push_back({u_ctrl.wb_log[index].addr, u_ctrl.wb_log[index].data});
    compare_lists("writeback {addr, data}", segment, seen, expect_wb);
  endtask

  task automatic rate_phase(input int length, input int low, input int high);
    longint start_count[2];
    longint count[2];
    int     window;
    window = window_value(window_shadow);
    cycles((rate_last_window > window ? rate_last_window : window) + 24);
    rate_last_window = window;
    start_count = u_board.issued;
    cycles(length);
    for (int sub = 0; sub < 2; sub++) begin
      count[sub] = u_board.issued[sub] - start_count[sub];
      if (count[sub] < low || count[sub] > high)
        fail($sformatf("RATE_WINDOW %0d RATE_LIMIT %0d: %0d requests issued on drfm%0d in %0d cycles, model allows %0d to %0d",
                       window_shadow, limit_shadow, count[sub], sub, length, low, high));
    end
    $display("rate: RATE_WINDOW %0d RATE_LIMIT %0d: %0d and %0d requests issued in %0d cycles, model allows %0d to %0d",
             window_shadow, limit_shadow, count[0], count[1], length, low, high);
  endtask

  task automatic test_case(input string path);
    int          pc;
    int          segment;
    logic [63:0] word;
    logic [7:0]  op;
    logic [7:0]  flag;
    logic [15:0] number;
    logic [31:0] arg;
    logic [33:0] addr;
    logic [127:0] data;
    bit          running;
    string       other;
    if ($value$plusargs("case=%s", other))
      path = other;
    foreach (case_words[index])
      case_words[index] = '0;
    $readmemh(path, case_words);
    if (case_words[0][63:56] != 8'h01)
      fail($sformatf("case file %s is missing or does not start with a register write", path));
    start();
    clear_logs();
    pc = 0;
    segment = 0;
    running = 1;
    while (running && errors < MAX_REPORTS) begin
      word = case_words[pc];
      op = word[63:56];
      flag = word[55:48];
      number = word[47:32];
      arg = word[31:0];
      case (op)
        8'h00: running = 0;
        8'h01: begin
          write_register(number, arg);
          @(posedge core_clk);
        end
        8'h02: expect_register(number, arg, register_name(number));
        8'h03: begin
          push(flag[0], arg[23:0]);
          if (flag[0])
            case_rows1.push_back(arg[23:0]);
          else
            case_rows0.push_back(arg[23:0]);
          cycles(number);
        end
        8'h04: cycles(number);
        8'h05: begin
          settle();
          cycles(number);
          if (flag[0])
            compare_segment(segment);
          clear_logs();
          segment++;
        end
        8'h06: u_ctrl.hold_fills();
        8'h07: u_ctrl.release_fills(flag[0]);
        8'h08: u_ctrl.set_latency(arg[15:0], arg[31:16]);
        8'h09: u_ctrl.set_ready(100, flag[0] ? 100 : 0);
        8'h0A: begin
          addr = {flag[1:0], arg};
          data = {case_words[pc + 1], case_words[pc + 2]};
          u_ctrl.write_line(addr, data);
          u_board.preload(addr, data);
          pc += 2;
        end
        8'h0B: expect_drfm.push_back({136'd0, flag[0], arg[24:0]});
        8'h0C: expect_fill.push_back({128'd0, flag[1:0], arg});
        8'h0D: begin
          expect_wb.push_back({flag[1:0], arg, case_words[pc + 1], case_words[pc + 2]});
          pc += 2;
        end
        8'h0E: rate_phase(number, arg[15:0], arg[31:16]);
        8'h0F: begin
          if (flag[0]) begin
            u_sched0.stream_rows = case_rows0;
            u_sched1.stream_rows = case_rows1;
            u_sched0.start_stream(0);
            u_sched1.start_stream(0);
          end else begin
            u_sched0.stop_stream();
            u_sched1.stop_stream();
          end
        end
        default: begin
          fail($sformatf("case %s word %0d: unknown opcode %h", path, pc, op));
          running = 0;
        end
      endcase
      pc++;
    end
    $display("case %s: %0d segments", path, segment);
  endtask

  // a line evicted by an install and activated again around that install

  logic [23:0] watched_row = '1;
  logic [33:0] watched_line = '1;
  longint      watched_activate = -1;
  longint      watched_response = -1;

  always @(posedge core_clk) begin
    if (act0_valid && act0_addr == watched_row)
      watched_activate <= cycle;
    if (fill_rsp_valid && fill_rsp_ready && fill_rsp_addr == watched_line)
      watched_response <= cycle;
  end

  // with key 0 the victim V, the other row A and the newcomer W share a set of counter bank 0
  task automatic victim_trial(input int set_index, input int lead, output int offset);
    logic [23:0] victim;
    logic [23:0] other;
    logic [23:0] newcomer;
    victim = 24'(set_index) << 5;
    other = victim | 24'h0_1000;
    newcomer = victim | 24'h0_2000;
    // V twice and A twice leave the LRU bit on V
    send(0, victim);
    settle(12);
    send(0, victim);
    settle(12);
    send(0, other);
    settle(12);
    send(0, other);
    settle(12);

    // the response of W, which evicts V, and the next activate of V are placed lead cycles apart
    u_ctrl.hold_fills();
    send(0, newcomer);
    for (int waited = 0; waited < 100 && u_ctrl.held() == 0; waited++)
      @(posedge core_clk);
    cycles(20);
    watched_row = victim;
    watched_line = line_address(base_shadow, line_id(0, newcomer));
    watched_activate = -1;
    watched_response = -1;
    @(posedge core_clk);
    #0.1;
    if (lead < 0) begin
      push(0, victim);
      cycles(-lead);
      #0.1;
      u_ctrl.release_fills(0);
    end else begin
      u_ctrl.release_fills(0);
      cycles(lead);
      #0.1;
      push(0, victim);
    end
    settle(12);
    offset = int'(watched_activate - watched_response);
    if (watched_activate < 0 || watched_response < 0)
      fail($sformatf("set %0d: the response of W or the activate of V was not seen", set_index));
  endtask

  task automatic test_misses();
    bit          covered[int];
    int          offset;
    logic [23:0] row;
    logic [33:0] addr;
    logic [15:0] count;
    test_case("tests/cases/misses.hex");
    restart('0, 34'h0_0800_0000, 8);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 11; trial++) begin
      victim_trial(trial, trial - 3, offset);
      covered[offset] = 1;
    end
    for (int wanted = -2; wanted <= 8; wanted++)
      if (!covered.exists(wanted))
        fail($sformatf("bench: no trial presents V %0d cycles after the response of W", wanted));

    // two new lines in each set write V, A and W back
    /* verilator unroll_disable */
    for (int trial = 0; trial < 11; trial++) begin
      send(0, (24'(trial) << 5) | 24'h0_3000);
      send(0, (24'(trial) << 5) | 24'h0_4000);
    end
    settle();
    /* verilator unroll_disable */
    for (int trial = 0; trial < 11; trial++)
      for (int which = 0; which < 3; which++) begin
        row = (24'(trial) << 5) | (24'(which) << 12);
        addr = line_address(base_shadow, line_id(0, row));
        count = u_ctrl.read_line(addr)[15:0];
        if (u_ctrl.holds_line(addr) || count != 16'(3 - which))
          fail($sformatf("set %0d: row %h counts %0d in DRAM, expected %0d", trial, row, count, 3 - which));
      end
    if (u_board.issued[0] + u_board.issued[1] != 0)
      fail($sformatf("%0d DRFM requests with no row at the threshold", u_board.issued[0] + u_board.issued[1]));
    flushed_at_end = 1;
  endtask

  // three activates to one counter of an uncached line, the third meeting the second's merge at the bank
  task automatic merge_meeting(input int third);
    logic [23:0] row;
    logic [31:0] miss_before;
    logic [31:0] merge_before;
    logic [31:0] miss_after;
    logic [31:0] merge_after;
    longint      issued_before;
    row = row_in(random_line(0, draw(4), draw(128), 30 + third), draw(8));
    read_register(MISS_COUNT, miss_before);
    read_register(MERGE_COUNT, merge_before);
    issued_before = u_board.issued[0];
    u_ctrl.hold_fills();
    push(0, row);
    cycles(2);
    push(0, row);
    cycles(third - 2);
    push(0, row);
    cycles(40);
    if (u_board.issued[0] - issued_before != 1)
      fail($sformatf("activates in cycles 0, 2 and %0d: %0d requests before the fill returned, expected 1", third,
                     u_board.issued[0] - issued_before));
    u_ctrl.release_fills(0);
    settle();
    read_register(MISS_COUNT, miss_after);
    read_register(MERGE_COUNT, merge_after);
    if (miss_after - miss_before != 1 || merge_after - merge_before != 2)
      fail($sformatf("activates in cycles 0, 2 and %0d: MISS_COUNT rose by %0d, MERGE_COUNT by %0d, expected 1 and 2",
                     third, miss_after - miss_before, merge_after - merge_before));

    // the count is 0, so of three more activates only the third crosses
    issued_before = u_board.issued[0];
    send(0, row);
    send(0, row);
    cycles(20);
    if (u_board.issued[0] != issued_before)
      fail($sformatf("activates in cycles 0, 2 and %0d: the row crossed again after 2 more activates", third));
    send(0, row);
    cycles(20);
    if (u_board.issued[0] != issued_before + 1)
      fail($sformatf("activates in cycles 0, 2 and %0d: no crossing at the third activate after the fill", third));
  endtask

  // crossings at X while five fills are held, which leaves three entries free and no bank starting
  task automatic stalled_merges();
    logic [23:0] rows[5];
    longint      issued_before;
    rows[0] = row_in(random_line(0, 1, draw(128), 20), draw(8));
    rows[1] = row_in(random_line(1, 0, draw(128), 21), draw(8));
    for (int index = 2; index < 5; index++)
      rows[index] = row_in(random_line(0, 2, draw(128), 20 + index), draw(8));
    u_ctrl.hold_fills();

    // misses of both subchannels at C in one cycle take the lowest and the highest free entry (0 and 7),
    // and single misses the lowest (1 to 3)
    push(0, rows[0]);
    push(1, rows[1]);
    cycles(8);
    /* verilator unroll_disable */
    for (int index = 2; index < 5; index++) begin
      push(0, rows[index]);
      cycles(8);
    end
    cycles(10);

    // two more activates bring the rows of entries 7 and 1 to the threshold of 3
    issued_before = u_board.issued[0];
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++) begin
      push(0, rows[0]);
      cycles(2);
      push(0, rows[2]);
      cycles(2);
    end
    cycles(30);
    if (u_board.issued[0] - issued_before != 2)
      fail($sformatf("%0d requests on drfm0 from pending counts at the threshold, expected 2 before the fills return",
                     u_board.issued[0] - issued_before));
    u_ctrl.release_fills(0);
    settle();
  endtask

  task automatic test_merges();
    test_case("tests/cases/merges.hex");
    restart(random_keys(), 34'h1_0000_4000, 3);
    merge_meeting(5);
    merge_meeting(4);
    stalled_merges();
  endtask

  // sustained workload

  // each subchannel keeps one counter bank for 256 activates: split pairs saturate two banks, same pairs one
  function automatic int pair_bank(int index, logic sub, bit split);
    int block;
    block = (index / 256) % 8;
    if (!split)
      return block % 4;
    return sub ? (block + 1 + block / 4) % 4 : block % 4;
  endfunction

  task automatic workload_thread(input logic sub, input bit split, input longint end_cycle, output int count);
    int unsigned state;
    int          index;
    int          bank;
    logic [23:0] addr;
    state = 32'h1F2E_3D4C + sub;
    count = 0;
    index = 0;
    while (cycle + 1 < end_cycle) begin
      bank = pair_bank(index, sub, split);
      addr = pool[sub * 4 + bank][pick(state, pool[sub * 4 + bank].size())];
      send(sub, addr);
      if ((sub ? u_sched1.last_sent : u_sched0.last_sent) < end_cycle)
        count++;
      index++;
    end
  endtask

  task automatic workload_phase(input bit split, input int length, output int rate);
    longint end_cycle;
    int     count0;
    int     count1;
    @(posedge core_clk);
    end_cycle = cycle + 1 + length;
    fork
      workload_thread(0, split, end_cycle, count0);
      workload_thread(1, split, end_cycle, count1);
    join
    rate = (count0 + count1) * 100 / length;
    $display("%s phase: %0d and %0d activates presented in %0d cycles", split ? "split-bank" : "same-bank",
             count0, count1, length);
  endtask

  task automatic miss_thread(input logic sub, input longint end_cycle, output int count);
    int unsigned state;
    logic [21:0] recent[$];
    logic [21:0] line;
    int          fresh;
    state = 32'h5EED_0000 + sub;
    count = 0;
    fresh = 0;
    while (cycle + 1 < end_cycle) begin
      if (recent.size() < 8 || pick(state, 2) == 0) begin
        line = compose_line(sub, 1'(pick(state, 2)), 3'(pick(state, 7)), 2'(pick(state, 4)), 2'((fresh / 128) % 4),
                            7'(fresh % 128), 6'(8 + (fresh / 512) % 48));
        fresh++;
        recent.push_back(line);
        if (recent.size() > 8)
          void'(recent.pop_front());
      end else begin
        line = recent[pick(state, recent.size())];
      end
      send(sub, row_in(line, pick(state, 8)));
      if ((sub ? u_sched1.last_sent : u_sched0.last_sent) < end_cycle)
        count++;
    end
  endtask

  task automatic miss_phase(input int length);
    logic [31:0] act0_before;
    logic [31:0] act1_before;
    logic [31:0] miss_before;
    logic [31:0] act0_after;
    logic [31:0] act1_after;
    logic [31:0] miss_after;
    longint      end_cycle;
    int          count0;
    int          count1;
    read_register(ACT_COUNT0, act0_before);
    read_register(ACT_COUNT1, act1_before);
    read_register(MISS_COUNT, miss_before);
    @(posedge core_clk);
    end_cycle = cycle + 1 + length;
    fork
      miss_thread(0, end_cycle, count0);
      miss_thread(1, end_cycle, count1);
    join
    settle();
    read_register(ACT_COUNT0, act0_after);
    read_register(ACT_COUNT1, act1_after);
    read_register(MISS_COUNT, miss_after);
    $display("miss phase: miss rate %0d%% (%0d misses in %0d activates), throughput %0d%% of peak over %0d cycles",
             (miss_after - miss_before) * 100 / ((act0_after - act0_before) + (act1_after - act1_before)),
             miss_after - miss_before, (act0_after - act0_before) + (act1_after - act1_before),
             (count0 + count1) * 100 / length, length);
  endtask

  task automatic test_workload();
    int     split_rate;
    int     same_rate;
    longint hold_before;
    start();
    configure(random_keys(), 34'h0_4000_0000, 64, 64, 4, 2'b01);
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 2, 4, draw(60), 1);
    warm_pools();
    u_ctrl.set_latency(20, 60);
    hold_low_expected = 1'b1;
    ordered = 1'b1;
    workload_phase(1, 4000, split_rate);
    settle();
    hold_low_expected = 1'b0;
    ordered = 1'b0;
    hold_before = u_protocol.hold_high[0] + u_protocol.hold_high[1];
    workload_phase(0, 4000, same_rate);
    if (u_protocol.hold_high[0] + u_protocol.hold_high[1] == hold_before)
      fail("same-bank phase at twice the bank's rate never raised act_hold");
    settle();
    miss_phase(3000);
    $display("FIGURE split_bank_rate_pct %0d", split_rate);
    $display("FIGURE same_bank_rate_pct %0d", same_rate);
  endtask

  // hit latency

  typedef struct {
    logic        sub;
    logic [23:0] addr;
    longint      planned;
    int          expected;
  } latency_t;

  latency_t latency_expect[$];
  longint   bank_last[4] = '{-100, -100, -100, -100};
  int       worst_latency = 0;
  int       latency_count = 0;
  bit       latency_watch = 0;

  task automatic plan(input logic sub, input logic [23:0] addr);
    longint   planned;
    int       bank;
    latency_t entry;
    planned = cycle + 2;
    bank = bank_of(addr);
    if (u_board.will_cross(sub, addr)) begin
      entry.sub = sub;
      entry.addr = addr;
      entry.planned = planned;
      entry.expected = bank_last[bank] == planned - 3 ? 9 : 8;
      latency_expect.push_back(entry);
    end
    bank_last[bank] = planned;
    push(sub, addr);
  endtask

  task automatic latency_monitor();
    int consumed;
    int latency;
    bit found;
    consumed = 0;
    while (latency_watch) begin
      @(posedge core_clk);
      while (consumed < u_board.drfm_log.size()) begin
        found = 0;
        for (int index = 0; index < latency_expect.size(); index++)
          if (latency_expect[index].sub == u_board.drfm_log[consumed].sub &&
              latency_expect[index].addr == u_board.drfm_log[consumed].req[23:0]) begin
            latency = int'(u_board.drfm_log[consumed].cycle - latency_expect[index].planned);
            if (latency != latency_expect[index].expected)
              fail($sformatf("activate %h on subchannel %0d in cycle %0d: drfm_valid in cycle %0d, latency %0d, expected %0d",
                             latency_expect[index].addr, latency_expect[index].sub, latency_expect[index].planned,
                             u_board.drfm_log[consumed].cycle, latency, latency_expect[index].expected));
            if (latency > worst_latency)
              worst_latency = latency;
            latency_count++;
            latency_expect.delete(index);
            found = 1;
            break;
          end
        if (!found)
          fail($sformatf("request %h on drfm%0d matches no crossing activate", u_board.drfm_log[consumed].req,
                         u_board.drfm_log[consumed].sub));
        consumed++;
      end
    end
  endtask

  function automatic logic [23:0] find_row(logic sub, int bank, bit crossing, logic [23:0] avoid, int line_of);
    logic [23:0] rows[$];
    logic [21:0] avoid_line;
    avoid_line = line_id(sub, avoid);
    foreach (pool[sub * 4 + bank][index]) begin
      logic [23:0] row;
      row = pool[sub * 4 + bank][index];
      if (row == avoid || u_board.will_cross(sub, row) != crossing)
        continue;
      if (line_of == 1 && line_id(sub, row) != avoid_line)
        continue;
      if (line_of == 2 && line_id(sub, row) == avoid_line)
        continue;
      rows.push_back(row);
    end
    if (rows.size() == 0)
      return avoid;
    return rows[draw(rows.size())];
  endfunction

  // one latency case: a first activate (none for a negative gap), then the crossing one gap cycles later
  task automatic latency_case(input logic first_sub, input int first_bank, input int first_line,
                              input bit first_crossing, input logic sub, input int bank, input int gap);
    logic [23:0] crossing_row;
    logic [23:0] first_row;
    crossing_row = find_row(sub, bank, 1, 24'hFFFFFF, 0);
    if (u_board.will_cross(sub, crossing_row) == 0)
      return;
    if (gap >= 0) begin
      if (first_sub != sub)
        first_row = find_row(first_sub, first_bank, first_crossing, 24'hFFFFFF, 0);
      else
        first_row = find_row(first_sub, first_bank, first_crossing, crossing_row, first_line);
      if (first_row == crossing_row || first_row == 24'hFFFFFF)
        return;
      plan(first_sub, first_row);
      cycles(gap);
    end
    plan(sub, crossing_row);
    cycles(20);
  endtask

  typedef struct {
    bit other_sub;
    int bank_offset;
    int line;
    bit crossing;
    int gap;
  } latency_pattern_t;

  // line: 0 any, 1 the crossing row's line, 2 another line of the same bank
  function automatic latency_pattern_t pattern(bit other_sub, int bank_offset, int line, bit crossing, int gap);
    latency_pattern_t result;
    result.other_sub = other_sub;
    result.bank_offset = bank_offset;
    result.line = line;
    result.crossing = crossing;
    result.gap = gap;
    return result;
  endfunction

  task automatic test_latency();
    latency_pattern_t patterns[$];
    start();
    configure(random_keys(), 34'h2_0000_1000, 2, 1, 4, 2'b10 | 2'b01);
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 3, 4, draw(60), 1);
    hold_low_expected = 1'b1;
    warm_pools();
    ordered = 1'b1;
    latency_watch = 1;
    fork
      latency_monitor();
    join_none
    patterns.push_back(pattern(0, 0, 0, 0, -1));
    patterns.push_back(pattern(1, 0, 0, 0, 3));
    patterns.push_back(pattern(0, 0, 2, 0, 3));
    patterns.push_back(pattern(0, 0, 2, 0, 2));
    patterns.push_back(pattern(0, 0, 1, 0, 2));
    patterns.push_back(pattern(0, 0, 1, 0, 3));
    patterns.push_back(pattern(0, 0, 2, 0, 4));
    patterns.push_back(pattern(1, 1, 0, 0, 3));
    patterns.push_back(pattern(1, 0, 0, 0, 2));
    patterns.push_back(pattern(1, 2, 0, 1, 0));
    patterns.push_back(pattern(1, 0, 0, 1, 3));
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++)
      for (int bank = 0; bank < 4; bank++)
        for (int sub = 0; sub < 2; sub++)
          foreach (patterns[index])
            latency_case(sub[0] ^ patterns[index].other_sub, (bank + patterns[index].bank_offset) % 4,
                         patterns[index].line, patterns[index].crossing, sub[0], bank, patterns[index].gap);
    settle();
    latency_watch = 0;
    ordered = 1'b0;
    if (latency_expect.size() != 0)
      fail($sformatf("%0d crossing activates gave no request", latency_expect.size()));
    $display("latency: %0d crossings measured, worst %0d cycles", latency_count, worst_latency);
    if (worst_latency > 9)
      fail($sformatf("hit latency %0d cycles exceeds 9", worst_latency));
    if (latency_count == 0)
      fail("no crossing measured, so the latency figure is not given");
    else
      $display("FIGURE hit_drfm_latency_cycles %0d", worst_latency);
  endtask

  // full mitigation queue with the rate closed, threshold 1

  task automatic queue_round(input int round);
    logic [23:0] rows0[$];
    logic [23:0] rows1[$];
    logic [21:0] line;
    longint      start_count[2];
    longint      twelfth[2];
    bit          raised[2];
    int          presented[2];
    longint      start_cycle;
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++) begin
      logic [23:0] rows[$];
      logic [23:0] merges[$];
      for (int index = 0; index < 2; index++) begin
        line = random_line(sub[0], draw(4), draw(128), 50 + round);
        merges.push_back(row_in(line, draw(8)));
        merges.push_back(row_in(line, draw(8)));
      end
      case (round)
        0: for (int index = 0; index < 8; index++)
             rows.push_back(pool_row(sub[0], index % 4));
        1: begin
          rows.push_back(merges[0]);
          rows.push_back(merges[2]);
          for (int index = 0; index < 6; index++)
            rows.push_back(merges[index % 4]);
        end
        2, 4: begin
          rows.push_back(merges[0]);
          for (int index = 0; index < 8; index++)
            rows.push_back(index % 2 == 0 ? pool_row(sub[0], index / 2) : merges[index % 2]);
        end
        default: for (int index = 0; index < 8; index++)
             rows.push_back(pool_row(sub[0], 1));
      endcase
      if (sub == 0)
        rows0 = rows;
      else
        rows1 = rows;
    end
    if (round == 4) begin
      u_sched0.set_ready(0, 0);
      u_sched1.set_ready(0, 0);
    end else begin
      write_register(RATE_LIMIT, 0);
    end
    u_ctrl.hold_fills();
    @(posedge core_clk);
    u_sched0.stream_rows = rows0;
    u_sched1.stream_rows = rows1;
    start_count = '{u_sched0.presented, u_sched1.presented};
    twelfth = '{-1, -1};
    raised = '{0, 0};
    u_sched0.start_stream(1);
    u_sched1.start_stream(1);
    start_cycle = cycle;
    while (u_sched0.streaming || u_sched1.streaming || cycle - start_cycle < 60) begin
      @(posedge core_clk);
      presented[0] = int'(u_sched0.presented - start_count[0]);
      presented[1] = int'(u_sched1.presented - start_count[1]);
      for (int sub = 0; sub < 2; sub++) begin
        logic hold;
        hold = sub == 0 ? act0_hold : act1_hold;
        if (hold && presented[sub] < 12 && !raised[sub])
          fail($sformatf("round %0d: act%0d_hold high after %0d activates with the rate closed", round, sub,
                         presented[sub]));
        if (hold)
          raised[sub] = 1;
        if (presented[sub] >= 12 && twelfth[sub] < 0)
          twelfth[sub] = cycle;
        if (round != 3 && twelfth[sub] >= 0 && !raised[sub] && cycle - twelfth[sub] > 12)
          fail($sformatf("round %0d: act%0d_hold still low 12 cycles after the 12th crossing activate", round, sub));
      end
      if (cycle - start_cycle > 400) begin
        fail($sformatf("round %0d: activates still flowing after 400 cycles with the rate closed", round));
        break;
      end
    end
    $display("queue round %0d: %0d and %0d activates presented before hold stopped them", round, presented[0],
             presented[1]);
    u_ctrl.release_fills(1);
    cycles(20);
    if (round == 4) begin
      u_sched0.set_ready(100, 0);
      u_sched1.set_ready(100, 0);
    end else begin
      fork
        if (round == 1)
          watch_drain(round);
        write_register(RATE_LIMIT, 4);
      join
    end
    settle();
    if (u_board.pending() != 0)
      fail($sformatf("round %0d: %0d crossings not requested after the queue drained", round, u_board.pending()));
  endtask

  // Hold stays high while 12 or more requests are queued, in the cycles that accept one as well. Every
  // crossing of round 1 is queued by now, and the accepted count seen here may already include this cycle's.
  task automatic watch_drain(input int round);
    longint queued[2];
    longint start_cycle;
    start_cycle = cycle;
    forever begin
      @(posedge core_clk);
      queued = '{u_board.counted[0] - u_board.accepted[0], u_board.counted[1] - u_board.accepted[1]};
      for (int sub = 0; sub < 2; sub++)
        if (queued[sub] >= 12 && !(sub == 0 ? act0_hold : act1_hold)) begin
          fail($sformatf("round %0d: act%0d_hold low with %0d requests queued while the queue drains", round, sub,
                         queued[sub]));
          return;
        end
      if ((queued[0] < 12 && queued[1] < 12) || cycle - start_cycle > 2000)
        return;
    end
  endtask

  // an install reserves one queue entry for each counter that its pending activates touched
  task automatic reserve_round();
    logic [23:0] rows[8];
    logic [21:0] line;
    longint      release_cycle;
    write_register(THRESHOLD, 8);
    write_register(RATE_LIMIT, 0);
    /* verilator unroll_disable */
    for (int index = 0; index < 32; index++)
      send(0, pool[index % 4][0]);
    cycles(20);

    // six activates to one row of each of eight lines of counter bank 0, merged while the fills are held
    u_ctrl.hold_fills();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      line = random_line(0, 0, (16 * index + draw(16)) % 128, 56);
      rows[index] = row_in(line, draw(8));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 48; index++)
      send(0, rows[index % 8]);

    // 4 requests queued and at most two installs of 3 entries each in flight keep the sum below 12
    u_ctrl.release_fills(0);
    release_cycle = cycle;
    while (cycle - release_cycle < 100) begin
      @(posedge core_clk);
      if (act0_hold) begin
        fail($sformatf("act0_hold high %0d cycles after the fills were released, with 4 requests queued",
                       cycle - release_cycle));
        break;
      end
    end
    write_register(RATE_LIMIT, 4);
    settle();
  endtask

  // merges into one counter leave an install's reservation at its touched counters plus two
  task automatic install_reserve_round();
    logic [23:0] row;
    longint      release_cycle;
    write_register(RATE_LIMIT, 0);
    u_ctrl.hold_fills();

    // misses of subchannel 1 take entries 0 to 4, and one of subchannel 0 starting a cycle after the fifth takes 5
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      send(1, row_in(random_line(1, 0, draw(128), 40 + index), 0));
      cycles(8);
    end
    row = row_in(random_line(0, 2, draw(128), 45), draw(8));
    push(1, row_in(random_line(1, 1, draw(128), 44), 0));
    @(posedge core_clk);
    push(0, row);
    cycles(10);

    // four merges into the counter, each a crossing at X, and the allocation queue 5 requests on subchannel 0
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      push(0, row);
      cycles(2);
    end
    cycles(20);

    // the install reserves 3 beside the 5 requests, and on subchannel 1 at most two installs of 3 join its 5
    u_ctrl.release_fills(0);
    release_cycle = cycle;
    while (cycle - release_cycle < 120) begin
      @(posedge core_clk);
      if (act0_hold || act1_hold) begin
        fail($sformatf("act%0d_hold high %0d cycles after the fills were released, with 5 requests queued",
                       act0_hold ? 0 : 1, cycle - release_cycle));
        break;
      end
    end
    write_register(RATE_LIMIT, 4);
    settle();
  endtask

  // 33 records in the input buffer of counter bank 0 while no bank can start
  task automatic buffer_round();
    longint presented_before[2];
    u_ctrl.hold_fills();
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) begin
      send(0, row_in(random_line(0, 1 + index % 3, draw(128), 46 + index), 0));
      cycles(8);
    end
    cycles(10);

    // one record, then a pair every other cycle until hold stops the scheduler 6 cycles after it rises
    presented_before = '{u_sched0.presented, u_sched1.presented};
    push(0, pool[0][0]);
    cycles(2);
    /* verilator unroll_disable */
    for (int index = 0; index < 16; index++) begin
      push(0, pool[0][index % pool[0].size()]);
      push(1, pool[4][index % pool[4].size()]);
      cycles(2);
    end
    cycles(20);
    if (u_sched0.presented - presented_before[0] != 17 || u_sched1.presented - presented_before[1] != 16)
      fail($sformatf("bench: %0d and %0d activates reached counter bank 0 before hold stopped them, expected 17 and 16",
                     u_sched0.presented - presented_before[0], u_sched1.presented - presented_before[1]));
    u_ctrl.release_fills(0);
    settle();
    check_statistics();
  endtask

  // the last reservation below 12 is granted in the cycle of a crossing at X, and four more crossings follow
  task automatic seventeen_round();
    logic [21:0] held[2];
    logic [23:0] hit_row;
    logic [23:0] other_row;
    longint      issued_before;
    longint      presented_before;
    int          bank;
    bank = draw(4);
    hit_row = pool[bank][0];
    other_row = pool[4 + bank][0];
    write_register(RATE_LIMIT, 0);
    u_ctrl.hold_fills();
    issued_before = u_board.issued[0];

    // two held lines, each allocation a request
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++) begin
      held[index] = random_line(0, (bank + 1 + index) % 4, draw(128), 57);
      send(0, row_in(held[index], 0));
      cycles(8);
    end
    cycles(10);

    // nine merges, the hit and five merges every other cycle, and a hit of subchannel 1 to the same bank
    // three cycles before the hit, so that the bank's start waits a cycle into the cycle of the next merge at X
    presented_before = u_sched0.presented;
    /* verilator unroll_disable */
    for (int slot = 0; slot <= 28; slot++) begin
      if (slot % 2 == 0)
        push(0, slot == 18 ? hit_row : row_in(held[(slot / 2) % 2], (slot / 4) % 8));
      if (slot == 15)
        push(1, other_row);
      @(posedge core_clk);
    end
    cycles(20);
    if (u_sched0.presented - presented_before != 15)
      fail($sformatf("bench: %0d of 15 activates presented before hold stopped them",
                     u_sched0.presented - presented_before));
    if (!act0_hold)
      fail("act0_hold low with 17 requests queued and the rate closed");

    write_register(RATE_LIMIT, 4);
    u_ctrl.release_fills(0);
    settle();
    if (u_board.issued[0] - issued_before != 17)
      fail($sformatf("%0d requests on drfm0 after the rate opened, expected 17", u_board.issued[0] - issued_before));
  endtask

  task automatic test_queue_full();
    start();
    configure(random_keys(), 34'h1_2000_0000, 1, 1, 4, 2'b01);
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 1, 4, 20, 1);
    warm_pools();
    /* verilator unroll_disable */
    for (int round = 0; round < 5; round++)
      queue_round(round);
    install_reserve_round();
    buffer_round();
    seventeen_round();
    reserve_round();
  endtask

  // core reset alone in mid-traffic

  task automatic reset_traffic(input logic sub, input int count, input int unsigned state_seed);
    int unsigned state;
    state = state_seed;
    for (int index = 0; index < count; index++) begin
      send(sub, pool[sub * 4 + pick(state, 4)][pick(state, pool[sub * 4].size())]);
      cycles(pick(state, 3));
    end
  endtask

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] value;
    string       name;
  } register_step_t;

  function automatic register_step_t step(bit write, logic [15:0] addr, logic [31:0] value, string name);
    register_step_t result;
    result.write = write;
    result.addr = addr;
    result.value = value;
    result.name = name;
    return result;
  endfunction

  task automatic run_steps(input register_step_t steps[$]);
    foreach (steps[index])
      if (steps[index].write)
        write_register(steps[index].addr, steps[index].value);
      else
        expect_register(steps[index].addr, steps[index].value, steps[index].name);
  endtask

  task automatic check_reset_values();
    register_step_t steps[$];
    logic [31:0]    value;
    steps.push_back(step(0, CONTROL, 0, "CONTROL"));
    steps.push_back(step(0, STATUS, 1, "STATUS"));
    steps.push_back(step(0, THRESHOLD, RESET_THRESHOLD, "THRESHOLD"));
    steps.push_back(step(0, RATE_WINDOW, RESET_WINDOW, "RATE_WINDOW"));
    steps.push_back(step(0, RATE_LIMIT, RESET_LIMIT, "RATE_LIMIT"));
    steps.push_back(step(0, COUNTER_BASE_LO, 0, "COUNTER_BASE_LO"));
    steps.push_back(step(0, COUNTER_BASE_HI, 0, "COUNTER_BASE_HI"));
    for (int index = 0; index < 32; index += 7)
      steps.push_back(step(0, KEY + 16'(4 * index), 0, $sformatf("KEY[%0d]", index)));
    for (logic [15:0] addr = ACT_COUNT0; addr <= WB_COUNT; addr += 4)
      steps.push_back(step(0, addr, 0, register_name(addr)));
    steps.push_back(step(0, SPILL_COUNT0, 0, "SPILL_COUNT0"));
    steps.push_back(step(0, SPILL_COUNT1, 0, "SPILL_COUNT1"));
    run_steps(steps);
    for (logic [15:0] addr = HOLD_CYCLES0; addr <= HOLD_CYCLES1; addr += 4) begin
      read_register(addr, value);
      if (value != 1)
        fail($sformatf("HOLD_CYCLES at %h reads %0d after core reset, expected the one cycle before hold falls",
                       addr, value));
    end
  endtask

  task automatic test_core_reset();
    logic [575:0] key_set;
    logic [33:0]  base;
    longint       stale_before;
    start();
    key_set = random_keys();
    base = 34'h0_0010_0000;
    configure(key_set, base, 6, 8, 4, 2'b01);
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 4, 4, draw(60), 4);
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      u_ctrl.set_latency(150, 240);
      u_ctrl.set_poison(1, {8{16'd5}});
      fork
        reset_traffic(0, 60, 32'hA000 + round);
        reset_traffic(1, 60, 32'hB000 + round);
      join
      // the activates are queued, not waited for, as hold may stop them for good with the ports stalled
      if (round == 1) begin
        // A stalled writeback port may stop every fill before the reset: no install starts without a free
        // writeback slot, a bank with an install waiting starts no update, and no fill is issued for a line
        // whose writeback is held. So lines that no traffic touched are missed first, with responses held.
        u_ctrl.hold_fills();
        /* verilator unroll_disable */
        for (int index = 0; index < 8; index++)
          push(index / 4, row_in(compose_line(1'(index / 4), 1'b0, 3'd7, 2'(index % 4), 2'(index % 4), 7'(draw(128)),
                                              6'd62), 0));
        for (int waited = 0; waited < 100 && u_ctrl.held() < 4; waited++)
          @(posedge core_clk);
        u_ctrl.set_ready(100, 0);
        u_sched0.set_ready(0, 0);
        u_sched1.set_ready(0, 0);
        /* verilator unroll_disable */
        for (int index = 0; index < 20; index++) begin
          push(index % 2, pool[(index % 2) * 4 + index % 4][(index / 4) % pool[0].size()]);
          cycles(2);
        end
        cycles(30);
      end
      // a bank starts an update only with four hazard entries free, so at the
      // smallest table of 8 entries no more than 5 fills are certain to be out
      if (u_ctrl.busy() < 2)
        fail($sformatf("round %0d: only %0d fills outstanding at the core reset", round, u_ctrl.busy()));
      $display("core reset %0d with %0d fills outstanding, wb_valid %0d, drfm_valid %0d %0d", round, u_ctrl.busy(),
               wb_valid, drfm0_valid, drfm1_valid);
      stale_before = u_ctrl.stale_dropped;
      u_sched0.poke(24'h12_3456);
      core_reset(6 + round, 1);
      u_ctrl.release_fills(0);
      u_ctrl.set_ready(100, 100);
      u_sched0.set_ready(100, 0);
      u_sched1.set_ready(100, 0);
      u_ctrl.set_latency(5, 40);
      u_ctrl.set_poison(0, '0);
      cycles(40);
      u_sched0.poke(pool[0][0]);
      u_sched1.poke(pool[4][0]);
      wait_ready();
      $display("  %0d stale fill responses dropped during the drain", u_ctrl.stale_dropped - stale_before);
      if (u_ctrl.busy() != 0)
        fail($sformatf("%0d fills from before the core reset still outstanding when the engine is ready", u_ctrl.busy()));
      check_reset_values();
      configure(key_set, base, 6, 8, 4, 2'b01);
      fork
        reset_traffic(0, 150, 32'hE000 + round);
        reset_traffic(1, 150, 32'hF000 + round);
      join
      settle();
    end
  endtask

  // register port

  task automatic check_register_map();
    register_step_t steps[$];
    logic [31:0]    value;
    logic [17:0]    key;
    check_reset_values();
    steps.push_back(step(0, 16'h001C, 0, "unlisted 001C"));
    steps.push_back(step(0, 16'h00FC, 0, "unlisted 00FC"));
    steps.push_back(step(0, 16'h0180, 0, "unlisted 0180"));
    steps.push_back(step(0, 16'h0234, 0, "unlisted 0234"));
    steps.push_back(step(0, 16'h0300, 0, "unlisted 0300"));
    steps.push_back(step(0, 16'h1008, 0, "unlisted 1008"));
    steps.push_back(step(0, 16'h4100, 0, "unlisted 4100"));
    steps.push_back(step(0, 16'hFFFC, 0, "unlisted FFFC"));
    steps.push_back(step(1, THRESHOLD, 32'hFFFF_FFFF, ""));
    steps.push_back(step(0, THRESHOLD, 32'h0000_FFFF, "THRESHOLD"));
    steps.push_back(step(1, 16'h000B, 32'h0000_0077, ""));
    steps.push_back(step(0, THRESHOLD, 32'h0000_0077, "THRESHOLD written at byte address 000B"));
    steps.push_back(step(0, 16'h0009, 32'h0000_0077, "THRESHOLD read at byte address 0009"));
    steps.push_back(step(1, 16'h1008, 32'h0000_1234, ""));
    steps.push_back(step(0, THRESHOLD, 32'h0000_0077, "THRESHOLD after a write to 1008"));
    steps.push_back(step(0, 16'h1008, 0, "unlisted 1008 after a write"));
    steps.push_back(step(1, RATE_WINDOW, 32'h1234_ABCD, ""));
    steps.push_back(step(0, RATE_WINDOW, 32'h0000_ABCD, "RATE_WINDOW"));
    steps.push_back(step(1, RATE_LIMIT, 32'hFFFF_FFFF, ""));
    steps.push_back(step(0, RATE_LIMIT, 32'h0000_0007, "RATE_LIMIT"));
    steps.push_back(step(1, RATE_LIMIT, 32'h0000_000A, ""));
    steps.push_back(step(0, RATE_LIMIT, 32'h0000_0002, "RATE_LIMIT"));
    steps.push_back(step(1, COUNTER_BASE_LO, 32'hDEAD_BEEF, ""));
    steps.push_back(step(0, COUNTER_BASE_LO, 32'hDEAD_BEEF, "COUNTER_BASE_LO"));
    steps.push_back(step(1, COUNTER_BASE_HI, 32'hFFFF_FFFF, ""));
    steps.push_back(step(0, COUNTER_BASE_HI, 32'h0000_0003, "COUNTER_BASE_HI"));
    steps.push_back(step(1, CONTROL, 32'hFFFF_FFFE, ""));
    steps.push_back(step(0, CONTROL, 32'h0000_0002, "CONTROL"));
    steps.push_back(step(0, STATUS, 32'h0000_0001, "STATUS with enable never written"));
    steps.push_back(step(1, STATUS, 32'hFFFF_FFFF, ""));
    steps.push_back(step(0, STATUS, 32'h0000_0001, "STATUS after a write"));
    steps.push_back(step(1, ACT_COUNT0, 32'h0000_0055, ""));
    steps.push_back(step(0, ACT_COUNT0, 0, "ACT_COUNT0 after a write"));
    steps.push_back(step(1, WB_COUNT, 32'h0000_0055, ""));
    steps.push_back(step(0, WB_COUNT, 0, "WB_COUNT after a write"));
    steps.push_back(step(1, SPILL_COUNT0, 32'h0000_0055, ""));
    steps.push_back(step(0, SPILL_COUNT0, 0, "SPILL_COUNT0 after a write"));
    steps.push_back(step(1, SPILL_COUNT1, 32'h0000_0055, ""));
    steps.push_back(step(0, SPILL_COUNT1, 0, "SPILL_COUNT1 after a write"));
    for (int index = 0; index < 32; index++) begin
      key = 18'(draw(1 << 18));
      steps.push_back(step(1, KEY + 16'(4 * index), {14'h3FFF, key}, ""));
      steps.push_back(step(0, KEY + 16'(4 * index), {14'd0, key}, $sformatf("KEY[%0d]", index)));
    end
    steps.push_back(step(1, COUNTER_BASE_LO, 32'h0000_0000, ""));
    steps.push_back(step(1, COUNTER_BASE_HI, 32'h0000_0001, ""));
    steps.push_back(step(1, THRESHOLD, 3, ""));
    steps.push_back(step(1, RATE_WINDOW, 4, ""));
    steps.push_back(step(1, RATE_LIMIT, 4, ""));
    steps.push_back(step(1, CONTROL, 32'h0000_0001, ""));
    steps.push_back(step(0, STATUS, 32'h0000_0003, "STATUS after enable"));
    run_steps(steps);
    steps.delete();
    value = {14'd0, keys[5]};
    steps.push_back(step(1, KEY + 16'd20, value ^ 32'h0001_5A5A, ""));
    steps.push_back(step(0, KEY + 16'd20, value, "KEY[5] after a write with the keys locked"));
    steps.push_back(step(1, CONTROL, 32'h0000_0000, ""));
    steps.push_back(step(0, STATUS, 32'h0000_0003, "STATUS after enable cleared"));
    steps.push_back(step(1, KEY + 16'd20, value ^ 32'h0000_0001, ""));
    steps.push_back(step(0, KEY + 16'd20, value, "KEY[5] written with enable cleared"));
    steps.push_back(step(1, CONTROL, 32'h0000_0001, ""));
    run_steps(steps);
  endtask

  // the request rises at delay 0; a negative delay puts the core reset first
  task automatic core_reset_during_access(input bit write, input int delay);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] after_value;
    bit          done;
    bit          ack_before_reset;
    bit          req_after_reset;
    longint      ack_cycle;
    bit          reset_flag;
    before_value = 32'h100 + 32'(delay + 16) * 3;
    new_value = 32'h2000 + 32'(delay + 16) * 5;
    write_register(THRESHOLD, before_value);
    ack_before_reset = 0;
    req_after_reset = 0;
    reset_flag = 0;
    done = 0;
    fork
      begin
        if (delay < 0) begin
          wait (reset_flag);
          cycles(-delay);
          req_after_reset = 1;
        end
        register_access(write, THRESHOLD, new_value, 0, rdata, done);
        ack_cycle = cycle;
      end
      begin
        if (delay >= 0) begin
          @(posedge reg_req);
          cycles(delay);
        end
        @(posedge core_clk);
        if (reg_ack)
          ack_before_reset = 1;
        reset_flag = 1;
        core_reset(8, 0);
      end
    join
    if (!done)
      fail($sformatf("register %s with a core reset at %0d did not complete", write ? "write" : "read", delay));
    if (req_after_reset && ack_cycle < rise_cycle + RESET_CYCLES - 4)
      fail($sformatf("register access raised in core reset acknowledged %0d cycles after the reset ended",
                     ack_cycle - rise_cycle));
    wait_ready();
    read_register(THRESHOLD, after_value);
    if (write) begin
      if (req_after_reset && after_value != new_value)
        fail($sformatf("write raised during core reset: THRESHOLD reads %h, expected %h", after_value, new_value));
      else if (ack_before_reset && after_value != RESET_THRESHOLD)
        fail($sformatf("write acknowledged before core reset: THRESHOLD reads %h, expected the reset value",
                       after_value));
      else if (after_value != new_value && after_value != RESET_THRESHOLD)
        fail($sformatf("write with a core reset at %0d: THRESHOLD reads %h, neither %h nor the reset value",
                       delay, after_value, new_value));
    end else begin
      if (req_after_reset && rdata != RESET_THRESHOLD)
        fail($sformatf("read raised during core reset returned %h, expected the reset value", rdata));
      else if (ack_before_reset && rdata != before_value)
        fail($sformatf("read acknowledged before core reset returned %h, expected %h", rdata, before_value));
      else if (rdata != before_value && rdata != RESET_THRESHOLD)
        fail($sformatf("read with a core reset at %0d returned %h, neither %h nor the reset value", delay, rdata,
                       before_value));
      if (after_value != RESET_THRESHOLD)
        fail($sformatf("THRESHOLD reads %h after core reset", after_value));
    end
  endtask

  task automatic register_reset_during_access(input bit write, input int delay);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;
    bit          done;
    before_value = 32'd4 + 32'(delay % 2);
    new_value = 32'd6 + 32'(delay % 3);
    write_register(RATE_WINDOW, before_value);
    if (write && new_value < window_shadow) begin
      window_shadow = new_value[15:0];
      rate_epoch++;
    end
    fork
      register_access(write, RATE_WINDOW, new_value, 0, rdata, done);
      begin
        @(posedge reg_req);
        repeat (delay) @(posedge reg_clk);
        #0.1;
        reg_rst_n <= 1'b0;
        repeat (2) @(posedge reg_clk);
        #0.1;
        reg_rst_n <= 1'b1;
        register_access(0, RATE_WINDOW, '0, 1, first, done);
        if (!done)
          fail("register read raised in the first cycle after a register reset did not complete");
      end
    join
    read_register(RATE_WINDOW, second);
    if (first != second)
      fail($sformatf("RATE_WINDOW read %h in the first cycle after a register reset, then %h", first, second));
    if (write ? (first != before_value && first != new_value) : first != before_value)
      fail($sformatf("RATE_WINDOW reads %h after a register reset during a %s", first, write ? "write" : "read"));
    window_shadow = first[15:0];
    rate_epoch++;
  endtask

  task automatic test_registers();
    logic [31:0] value;
    bit          done;
    start();
    check_register_map();
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 1, 4, draw(60), 1);
    warm_pools();
    // counting carries on through register resets
    u_sched0.stream_rows.delete();
    u_sched1.stream_rows.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      foreach (pool[index][row])
        u_sched0.stream_rows.push_back(pool[index][row]);
      foreach (pool[4 + (index + 1) % 4][row])
        u_sched1.stream_rows.push_back(pool[4 + (index + 1) % 4][row]);
    end
    u_sched0.start_stream(0);
    u_sched1.start_stream(0);
    /* verilator unroll_disable */
    for (int delay = 0; delay < 6; delay++) begin
      register_reset_during_access(1, delay);
      register_reset_during_access(0, delay);
    end
    @(posedge reg_clk);
    #0.1;
    reg_rst_n <= 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.1;
    reg_rst_n <= 1'b1;
    register_access(0, THRESHOLD, '0, 1, value, done);
    if (!done || value != 3)
      fail($sformatf("THRESHOLD read in the first cycle after an idle register reset gave %h", value));
    u_sched0.stop_stream();
    u_sched1.stop_stream();
    settle();
    check_statistics();
    // core reset at each phase of a register access
    core_reset(8, 0);
    wait_ready();
    for (int delay = -6; delay <= 45; delay += (delay < 0 ? 2 : 3)) begin
      core_reset_during_access(1, delay);
      core_reset_during_access(0, delay);
    end
    // a request raised in the first reg_clk cycle after a core reset
    core_reset(4, 0);
    @(posedge reg_clk);
    register_access(0, STATUS, '0, 1, value, done);
    if (!done || value != 1 || cycle < rise_cycle + RESET_CYCLES - 4)
      fail($sformatf("STATUS read raised right after a core reset: %h after %0d cycles", value, cycle - rise_cycle));
    ready_known = 1'b1;
    check_reset_values();
  endtask

  // random mixed traffic with backpressure

  task automatic random_thread(input logic sub, input longint end_cycle, input logic [21:0] lines[$],
                               input int unsigned state_seed);
    int unsigned state;
    logic [21:0] line;
    state = state_seed;
    while (cycle < end_cycle) begin
      line = lines[pick(state, lines.size())];
      send(sub, row_in(line, (pick(state, 3) * 3 + int'(line[3:0])) % 8));
      if (pick(state, 10) >= 6)
        cycles(pick(state, 6));
    end
  endtask

  task automatic random_disturb(input longint end_cycle, input int unsigned state_seed);
    int unsigned state;
    int          choice;
    state = state_seed;
    while (cycle + 900 < end_cycle) begin
      cycles(300 + pick(state, 400));
      choice = pick(state, 6);
      case (choice)
        0: begin
          u_sched0.set_ready(0, 0);
          cycles(200);
          u_sched0.set_ready(70, 0);
        end
        1: begin
          u_sched1.set_ready(0, 0);
          cycles(200);
          u_sched1.set_ready(70, 0);
        end
        2: begin
          u_ctrl.set_ready(70, 0);
          cycles(150);
          u_ctrl.set_ready(70, 60);
        end
        3: write_register(CONTROL, {30'd0, !all_bank_shadow, 1'b1});
        4: write_register(RATE_LIMIT, 1 + pick(state, 5));
        default: begin
          u_ctrl.set_ready(0, 60);
          cycles(100);
          u_ctrl.set_ready(70, 60);
        end
      endcase
    end
  endtask

  task automatic test_random();
    logic [33:0] base;
    logic [21:0] lines0[$];
    logic [21:0] lines1[$];
    logic [21:0] line;
    bit          places[logic [8:0]];
    longint      end_cycle;
    int          threshold;
    start();
    base = seed % 3 == 2 ? 34'h3_FFFF_FFF0 : {2'(draw(4)), 32'(draw(32'hFFFF_FFFF))};
    threshold = seed % 3 == 0 ? 2 : 3 + draw(8);
    configure(random_keys(), base, threshold, 8 + draw(57), 1 + draw(5), {1'(draw(2)), 1'b1});
    $display("random: seed %0d, THRESHOLD %0d, RATE_WINDOW %0d, RATE_LIMIT %0d, COUNTER_BASE %h", seed,
             threshold_shadow, window_shadow, limit_shadow, base_shadow);
    /* verilator unroll_disable */
    for (int place = 0; place < 10; place++) begin
      int bank;
      int set_index;
      bank = draw(4);
      set_index = draw(128);
      for (int index = 0; index < 3; index++) begin
        lines0.push_back(random_line(0, bank, set_index, draw(60)));
        lines1.push_back(random_line(1, bank, set_index, draw(60)));
      end
    end
    u_ctrl.set_seed(seed * 7 + 1);
    u_ctrl.set_latency(1 + draw(20), 60 + draw(190));
    u_ctrl.set_ready(70, 60);
    u_sched0.set_ready(70, seed * 11 + 3);
    u_sched1.set_ready(70, seed * 13 + 5);
    @(posedge core_clk);
    end_cycle = cycle + 9000;
    fork
      random_thread(0, end_cycle, lines0, 32'h3000 + seed);
      random_thread(1, end_cycle, lines1, 32'h4000 + seed);
      random_disturb(end_cycle, 32'h5000 + seed);
    join
    u_ctrl.set_ready(100, 100);
    u_sched0.set_ready(100, 0);
    u_sched1.set_ready(100, 0);
    settle();
    // flush: two new lines in every set the traffic used evict every line it left
    places = u_board.places;
    /* verilator unroll_disable */
    foreach (places[place]) begin
      for (int which = 0; which < 2; which++) begin
        line = compose_line(0, 1, 3'd7, 2'd3, place[8:7], place[6:0], 6'(62 + which));
        send(0, row_in(line, 7));
      end
    end
    settle();
    flushed_at_end = 1;
  endtask

  // engine activates during hold

  // rows of one counter line of each subchannel hold the counter region, in counter bank 0
  task automatic place_region();
    logic [21:0] line;
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++) begin
      u_ctrl.region_rows[sub].delete();
      line = compose_line(sub[0], 1'b0, 3'd6, 2'd2, 2'd0, 7'd100, 6'd63);
      for (int counter = 0; counter < 8; counter++)
        u_ctrl.region_rows[sub].push_back(row_in(line, counter));
    end
  endtask

  // misses to distinct lines of counter bank 0, eight to a set, so that installs evict dirty lines
  task automatic miss_burst(input logic sub, input int count, input int first_high);
    logic [21:0] line;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      line = compose_line(sub, 1'(index % 2), 3'(index % 6), 2'((index / 2) % 4), 2'd0, 7'(8 + index % 8),
                          6'(first_high + index / 8));
      push(sub, row_in(line, index % 8));
    end
  endtask

  // every activate presented by the deadline; 2000 cycles without a transfer on any port is a deadlock
  task automatic drain_schedulers(input string phase, input int limit, output bit stuck);
    longint      start_cycle;
    logic [31:0] value[4];
    logic [15:0] addrs[4];
    start_cycle = cycle;
    while (!(u_sched0.idle() && u_sched1.idle()) && cycle - start_cycle < limit &&
           (cycle - last_activity < 2000 || cycle - start_cycle < 2000))
      @(posedge core_clk);
    stuck = !(u_sched0.idle() && u_sched1.idle());
    if (stuck) begin
      addrs = '{ACT_COUNT0, ACT_COUNT1, MISS_COUNT, FILL_COUNT};
      /* verilator unroll_disable */
      foreach (addrs[index])
        read_register(addrs[index], value[index]);
      fail($sformatf("%s: deadlock from cycle %0d, act0_hold %b, act1_hold %b, %0d and %0d activates not yet presented, %0d fills outstanding, wb_valid %b",
                     phase, last_activity, act0_hold, act1_hold, u_sched0.waiting.size(), u_sched1.waiting.size(),
                     u_ctrl.busy(), wb_valid));
      fail($sformatf("%s: %0d and %0d activates presented, ACT_COUNT0/1 %0d and %0d, MISS_COUNT %0d, FILL_COUNT %0d",
                     phase, u_board.counted[0], u_board.counted[1], value[0], value[1], value[2], value[3]));
    end
  endtask

  task automatic test_engine_activates();
    longint engine_before;
    longint hold_before;
    longint in_hold;
    longint unopened;
    logic [31:0] writebacks;
    bit     stuck;
    start();
    configure(random_keys(), 34'h0_0200_0000, 3, 8, 4, 2'b01);
    place_region();
    u_ctrl.close_rows(1, 0);
    u_ctrl.set_latency(190, 210);

    // the hazard entries run out, bank 0's input buffer reaches its hold level, and every fill still needs its row
    hold_before = u_protocol.hold_high[0] + u_protocol.hold_high[1];
    fork
      miss_burst(0, 160, 8);
      miss_burst(1, 160, 8);
    join
    drain_schedulers("misses with long fills", 40_000, stuck);
    in_hold = u_sched0.engine_in_hold + u_sched1.engine_in_hold;
    $display("engine activates: %0d presented, %0d of them while hold stopped other activates",
             u_sched0.engine_presented + u_sched1.engine_presented, in_hold);
    if (u_protocol.hold_high[0] + u_protocol.hold_high[1] == hold_before)
      fail("bench: the misses never raised act_hold");
    if (in_hold == 0)
      fail("bench: no engine activate was presented while hold stopped the others");
    if (stuck) begin
      // a core reset frees a deadlocked engine, so the reset case below still runs
      core_reset(8, 0);
      wait_ready();
      configure(random_keys(), 34'h0_0200_0000, 3, 8, 4, 2'b01);
      place_region();
    end else begin
      settle();
      read_register(WB_COUNT, writebacks);
      if (writebacks == 0)
        fail("bench: no writeback needed its row");
      check_part();
    end

    // a core reset with fills whose rows are opened during the reset and the drain
    u_ctrl.close_rows(1, 120);
    u_ctrl.set_latency(110, 130);
    fork
      miss_burst(0, 40, 30);
      miss_burst(1, 40, 30);
    join_none
    for (int waited = 0; waited < 2000 && u_ctrl.busy() < 4; waited++)
      @(posedge core_clk);
    unopened = 0;
    foreach (u_ctrl.outstanding[index])
      if (!u_ctrl.outstanding[index].opened)
        unopened++;
    if (unopened == 0)
      fail("bench: every fill had its row opened before the core reset");
    $display("core reset with %0d fills outstanding, %0d of them waiting for their rows", u_ctrl.busy(), unopened);
    engine_before = u_sched0.engine_presented + u_sched1.engine_presented;
    core_reset(8, 0);
    u_ctrl.close_rows(1, 0);
    wait_ready();
    $display("  %0d engine activates presented during the reset and the drain",
             u_sched0.engine_presented + u_sched1.engine_presented - engine_before);
    if (u_sched0.engine_presented + u_sched1.engine_presented == engine_before)
      fail("bench: no engine activate presented during the core reset and the drain");
    if (u_ctrl.busy() != 0)
      fail($sformatf("%0d fills from before the core reset still outstanding when the engine is ready", u_ctrl.busy()));
    configure(random_keys(), 34'h0_0300_0000, 3, 8, 4, 2'b01);
    place_region();
    u_ctrl.set_latency(150, 200);
    fork
      miss_burst(0, 80, 40);
      miss_burst(1, 80, 40);
    join
    drain_schedulers("misses after the core reset", 40_000, stuck);
    if (stuck)
      conclude();
  endtask

  // a full mitigation queue, the scheduler's response window and the bank reservation race

  logic [23:0] window_rows[$];

  task automatic queue_to(input int requests);
    int made;
    int index;
    made = 0;
    index = 0;
    while (made < requests) begin
      logic [23:0] row;
      row = pool[index % 4][(index / 4) % pool[index % 4].size()];
      if (u_board.will_cross(0, row))
        made++;
      send(0, row);
      index++;
    end
    cycles(30);
  endtask

  // rows of two lines whose fills are held, each with pending count 1
  task automatic pending_rows(input int round);
    logic [21:0] line;
    window_rows.delete();
    u_ctrl.hold_fills();
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++) begin
      line = random_line(0, index * 2 + 1, draw(128), 40 + 2 * round + index);
      send(0, row_in(line, 0));
      cycles(8);
      for (int counter = 1; counter < 4; counter++) begin
        send(0, row_in(line, counter));
        window_rows.push_back(row_in(line, counter));
      end
      window_rows.push_back(row_in(line, 0));
    end
    cycles(30);
  endtask

  longint first_hold = -1;
  longint window_last = -1;
  int     window_count = 0;
  bit     window_watch = 0;

  always @(posedge core_clk) begin
    if (window_watch && act0_hold && first_hold < 0)
      first_hold <= cycle;
    if (window_watch && act0_valid) begin
      window_last <= cycle;
      window_count <= window_count + 1;
    end
  end

  // the first crossing at X makes the twelfth request; with race set, a hit of subchannel 0 takes the last
  // reservation below 12 in that cycle, held back one cycle by a start of subchannel 1 three cycles before it
  task automatic window_round(input bit race);
    logic [23:0] hit_row;
    logic [23:0] other_row;
    longint      issued_before;
    longint      first_present;
    int          crossings;
    int          hit_bank;
    issued_before = u_board.issued[0];
    if (race)
      write_register(RATE_LIMIT, 0);
    else
      u_sched0.set_ready(0, 0);
    queue_to(11);
    pending_rows(race);
    if (act0_hold)
      fail($sformatf("window round %0d: act0_hold high with 11 requests queued", race));
    hit_bank = 2;
    hit_row = find_row(0, hit_bank, 1, 24'hFFFFFF, 0);
    other_row = pool[4 + hit_bank][0];
    if (race && !u_board.will_cross(0, hit_row))
      fail("bench: no row of counter bank 2 at one short of the threshold");
    crossings = 11 + window_rows.size() + (race ? 1 : 0);

    first_hold = -1;
    window_last = -1;
    window_count = 0;
    window_watch = 1;
    /* verilator unroll_disable */
    for (int slot = 0; slot < 5 + 2 * window_rows.size(); slot++) begin
      if (race && slot == 0)
        push(1, other_row);
      if (race && slot == 3)
        push(0, hit_row);
      if (slot >= 5 && slot % 2 == 1)
        push(0, window_rows[(slot - 5) / 2]);
      @(posedge core_clk);
    end
    cycles(30);
    window_watch = 0;

    // hold is registered from the sum after stage X, so it rises three cycles after the crossing activate
    first_present = window_last - 2 * (window_count - 1);
    if (race)
      first_present += 2;
    $display("window round %0d: act0_hold from cycle %0d, %0d activates presented, the last in cycle %0d", race,
             first_hold, window_count, window_last);
    if (first_hold < 0)
      fail($sformatf("window round %0d: act0_hold never rose at the twelfth request", race));
    else if (first_hold != first_present + 3)
      fail($sformatf("window round %0d: act0_hold rose in cycle %0d, three cycles after the activate of cycle %0d expected",
                     race, first_hold, first_present));
    if (window_last != first_hold + 5)
      fail($sformatf("bench: last activate of the window in cycle %0d, hold from %0d", window_last, first_hold));

    // the rest of the rows cross at X once the queue drains, and the fills return after that
    if (race)
      write_register(RATE_LIMIT, 4);
    else
      u_sched0.set_ready(100, 0);
    for (int waited = 0; waited < 2000 && !u_sched0.idle(); waited++)
      @(posedge core_clk);
    cycles(40);
    u_ctrl.release_fills(0);
    settle();
    if (u_board.issued[0] - issued_before != crossings)
      fail($sformatf("window round %0d: %0d requests on drfm0, expected %0d", race,
                     u_board.issued[0] - issued_before, crossings));
  endtask

  // an install waiting for eight queue entries while crossings of other banks keep the queue near 12

  localparam int STARVE_WINDOW = 48;
  localparam int STARVE_PACE = 200;

  longint starved_worst = -1;
  bit     starved_missed = 0;

  // L lies in counter bank line_bank, the rows that keep the queue full in the two banks hot_bank and the next
  task automatic starve_round(input int line_bank, input int hot_bank);
    logic [21:0]  line;
    logic [23:0]  rows[6];
    logic [23:0]  hot[$];
    logic [33:0]  addr;
    logic [127:0] data;
    longint       bound;
    longint       deadline;
    longint       crossed;
    int           acts_before;
    int           threshold;
    bit           queue_full;
    threshold = threshold_value(threshold_shadow);
    // the bound counts issues at RATE_LIMIT 1: up to 13 until the 8 entries fit below 12, the install's
    // crossing behind at most 4 older requests, and the first issue up to a window away
    bound = 18 * STARVE_WINDOW + 64;

    // line L, whose row 0 is one short of the threshold in DRAM
    line = random_line(0, line_bank, draw(128), 37 + line_bank);
    addr = line_address(base_shadow, line);
    data = '0;
    data[15:0] = 16'(threshold - 1);
    foreach (rows[index])
      rows[index] = row_in(line, index);
    u_ctrl.write_line(addr, data);
    u_board.preload(addr, data);
    for (int index = 0; index < 4; index++) begin
      hot.push_back(pool[hot_bank + index % 2][index / 2]);
      send(0, hot[index]);
    end
    settle();

    write_register(RATE_WINDOW, STARVE_WINDOW);
    write_register(RATE_LIMIT, 1);
    u_sched0.stream_rows = hot;
    u_sched0.start_stream(0);
    queue_full = 0;
    for (int waited = 0; waited < 2000; waited++) begin
      @(posedge core_clk);
      if (act0_hold)
        queue_full = 1;
      if (queue_full && waited > 600)
        break;
    end
    if (!queue_full)
      fail($sformatf("bench: crossings of banks %0d and %0d never filled the queue of subchannel 0", hot_bank,
                     hot_bank + 1));

    // six counters of L touched during its fill, which returns after 240 cycles
    watched_line = addr;
    watched_response = -1;
    u_ctrl.set_latency(240, 240);
    push(0, rows[0]);
    cycles(8);
    for (int index = 1; index < 6; index++)
      push(0, rows[index]);
    for (int waited = 0; waited < 600 && watched_response < 0; waited++)
      @(posedge core_clk);
    if (watched_response < 0)
      fail("bench: the fill of L did not return");
    if (u_board.acts_of(0, rows[5]) == 0)
      fail("bench: the six activates of L were not presented before its fill returned");
    deadline = watched_response + bound;
    acts_before = u_board.acts_of(0, rows[0]);
    crossed = -1;
    while (cycle < deadline && crossed < 0) begin
      if ((cycle - watched_response) % STARVE_PACE == STARVE_PACE / 2)
        push(0, rows[0]);
      @(posedge core_clk);
      if (u_board.requests.exists({1'b0, rows[0]}))
        crossed = cycle;
    end
    if (crossed < 0) begin
      starved_missed = 1;
      fail($sformatf("row %h of bank %0d, %0d in DRAM and activated during its fill: no request within %0d cycles of the response in cycle %0d, after %0d more activates; the install still waits for its queue entries",
                     rows[0], line_bank, threshold - 1, bound, watched_response,
                     u_board.acts_of(0, rows[0]) - acts_before));
    end else begin
      $display("starved install in bank %0d: row %h requested %0d cycles after the response of its line, %0d activates later",
               line_bank, rows[0], crossed - watched_response, u_board.acts_of(0, rows[0]) - acts_before);
      if (crossed - watched_response > starved_worst)
        starved_worst = crossed - watched_response;
    end
    u_sched0.stop_stream();
    u_ctrl.set_latency(1, 1);
    write_register(RATE_LIMIT, 4);
    write_register(RATE_WINDOW, 1);
    settle();
  endtask

  // intake buffer filled to the credit limit: seven fills and a writeback whose rows wait, then the window

  int   intake_records[2] = '{0, 0};
  int   intake_peak[2] = '{0, 0};
  logic hold_seen[2] = '{1'b0, 1'b0};
  logic valid_seen[2] = '{1'b0, 1'b0};

  // activates from the cycle before hold rises wait in the intake buffer while hold stays high
  always @(posedge core_clk) begin
    logic hold[2];
    logic valid[2];
    hold = '{act0_hold, act1_hold};
    valid = '{act0_valid, act1_valid};
    for (int sub = 0; sub < 2; sub++) begin
      if (hold[sub] && !hold_seen[sub])
        intake_records[sub] = int'(valid_seen[sub]) + int'(valid[sub]);
      else if (hold[sub])
        intake_records[sub] += int'(valid[sub]);
      else
        intake_records[sub] = 0;
      if (intake_records[sub] > intake_peak[sub])
        intake_peak[sub] = intake_records[sub];
      hold_seen[sub] = hold[sub];
      valid_seen[sub] = valid[sub];
    end
  end

  function automatic logic hold_of(logic sub);
    return sub ? act1_hold : act0_hold;
  endfunction

  // lines of subchannel sub whose counter lines have address bit 0 equal to row_sub put their rows there
  function automatic logic [21:0] region_line(logic sub, logic row_sub, int counter_bank, int set_index, int high);
    logic [1:0] bank;
    bank = 2'(counter_bank) ^ {1'b0, row_sub ^ base_shadow[0]};
    return compose_line(sub, 1'b0, 3'(counter_bank + 2), bank, 2'(counter_bank), 7'(set_index), 6'(high));
  endfunction

  task automatic intake_round(input logic sub);
    logic        other;
    logic [21:0] victims[2];
    logic [21:0] newcomers[2];
    logic [21:0] quick;
    logic [21:0] lines[7];
    logic [23:0] rows[7];
    longint      engine_before;
    int          first_set;
    int          waited;
    int          window;
    other = !sub;
    first_set = 20 + 50 * int'(sub);
    victims[0] = region_line(sub, sub, 2, first_set, 1);
    victims[1] = region_line(sub, sub, 2, first_set, 2);
    newcomers[0] = region_line(sub, other, 2, first_set, 3);
    newcomers[1] = region_line(sub, other, 2, first_set, 4);
    quick = region_line(other, other, 1, first_set + 20, 4);
    /* verilator unroll_disable */
    foreach (lines[index]) begin
      lines[index] = region_line(sub, sub, index % 4, first_set + 4 + index, 5 + index);
      rows[index] = row_in(lines[index], index);
    end

    // the region lines are cached first, so that no fill of theirs waits for a held row
    u_ctrl.close_rows(0, 0);
    u_ctrl.set_latency(4, 8);
    /* verilator unroll_disable */
    for (int index = 0; index < 16; index++)
      send(index >= 8, u_ctrl.region_rows[index / 8][index % 8]);
    settle();

    // two dirty lines in one set, both evicted: one writeback waits for its row and the other behind it
    send(sub, row_in(victims[0], 0));
    send(sub, row_in(victims[1], 0));
    settle();
    write_register(RATE_LIMIT, 0);
    u_ctrl.hold_rows(sub, 1);
    u_ctrl.close_rows(1, 0);
    foreach (newcomers[index])
      send(sub, row_in(newcomers[index], 0));
    for (waited = 0; waited < 400 && !(wb_valid && u_ctrl.busy() == 0); waited++)
      @(posedge core_clk);
    cycles(20);
    if (!wb_valid)
      fail($sformatf("bench: intake round %0d: no writeback waiting for its row", sub));

    // three fills and the quick fill bring the records owed to ten with the two writebacks
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++)
      push(sub, rows[index]);
    for (waited = 0; waited < 200 && u_ctrl.busy() < 3; waited++)
      @(posedge core_clk);
    u_ctrl.close_rows(1, 40);
    push(other, row_in(quick, 0));
    for (waited = 0; waited < 200 && u_ctrl.busy() < 4; waited++)
      @(posedge core_clk);
    u_ctrl.close_rows(1, 0);

    // the last four wait at the heads of all four banks and start together when the quick install ends
    /* verilator unroll_disable */
    for (int index = 3; index < 7; index++)
      push(sub, rows[index]);
    for (waited = 0; waited < 300 && u_ctrl.busy() != 7; waited++)
      @(posedge core_clk);
    if (u_ctrl.busy() != 7)
      fail($sformatf("bench: intake round %0d: %0d fills outstanding, seven expected", sub, u_ctrl.busy()));

    // twelve crossings at X fill the queue to its hold level, and four more activates form the window
    /* verilator unroll_disable */
    foreach (rows[index])
      push(sub, rows[index]);
    for (int pass = 0; pass < 2; pass++)
      for (int index = 0; index < 5; index++)
        push(sub, rows[index]);
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      push(sub, rows[5 + index % 2]);
    for (waited = 0; waited < 200 && !hold_of(sub); waited++)
      @(posedge core_clk);
    cycles(20);
    window = intake_records[sub];

    // the rows of the seven fills and of the writeback are opened while hold stays high
    engine_before = sub ? u_sched1.engine_presented : u_sched0.engine_presented;
    u_ctrl.hold_rows(sub, 0);
    cycles(80);
    if (!hold_of(sub))
      fail($sformatf("bench: intake round %0d: act%0d_hold fell before the rate opened", sub, sub));
    $display("intake round %0d: %0d records waiting behind act%0d_hold, %0d from the window and %0d engine activates",
             sub, intake_records[sub], sub, window,
             (sub ? u_sched1.engine_presented : u_sched0.engine_presented) - engine_before);
    if (intake_records[sub] < 13)
      fail($sformatf("bench: intake round %0d: only %0d records waiting in the intake buffer", sub,
                     intake_records[sub]));

    write_register(RATE_LIMIT, 4);
    settle();
    u_ctrl.close_rows(0, 0);
  endtask

  // the intake buffer moves at most one record every other cycle, so act0_hold stays high for two cycles
  // for each record behind it once the queue falls below its hold level

  longint drain_accept = -1;
  longint drain_fall = -1;
  bit     drain_watch = 0;

  always @(posedge core_clk) begin
    if (drain_watch && drain_accept < 0 && drfm0_valid && drfm0_ready)
      drain_accept <= cycle;
    if (drain_watch && drain_accept >= 0 && drain_fall < 0 && !act0_hold)
      drain_fall <= cycle;
  end

  task automatic drain_round();
    logic [23:0] crossing_row;
    logic [23:0] rows[$];
    int          waiting;
    int          waited;
    write_register(RATE_LIMIT, 0);
    queue_to(11);
    crossing_row = find_row(0, 0, 1, 24'hFFFFFF, 0);
    /* verilator unroll_disable */
    for (int bank = 1; bank < 4 && rows.size() < 4; bank++)
      foreach (pool[bank][index])
        if (rows.size() < 4 && !u_board.will_cross(0, pool[bank][index]))
          rows.push_back(pool[bank][index]);
    if (crossing_row == 24'hFFFFFF || rows.size() < 4)
      fail("bench: drain round: no crossing row in counter bank 0 or too few rows short of the threshold");

    // the crossing takes the twelfth place, and the rows after it wait behind act0_hold
    push(0, crossing_row);
    foreach (rows[index])
      push(0, rows[index]);
    cycles(40);
    waiting = intake_records[0];
    if (!act0_hold || waiting < 2)
      fail($sformatf("bench: drain round: act0_hold %b with %0d records waiting", act0_hold, waiting));

    drain_accept = -1;
    drain_fall = -1;
    drain_watch = 1;
    write_register(RATE_LIMIT, 4);
    for (waited = 0; waited < 2000 && drain_fall < 0; waited++)
      @(posedge core_clk);
    drain_watch = 0;
    $display("drain round: %0d records waiting, act0_hold low %0d cycles after the first request left", waiting,
             drain_fall - drain_accept);
    if (drain_fall < 0)
      fail("drain round: act0_hold stayed high");
    else if (drain_fall - drain_accept < 2 * waiting - 1)
      fail($sformatf("drain round: %0d records left the intake buffer in %0d cycles", waiting,
                     drain_fall - drain_accept));
    settle();
  endtask

  task automatic test_review_cases();
    start();
    configure(random_keys(), 34'h2_4000_0000, 2, 1, 4, 2'b01);
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 2, 4, draw(60), 1);
    warm_pools();
    window_round(0);
    window_round(1);
    drain_round();

    restart(random_keys(), 34'h2_5000_0000, 8);
    foreach (pool[index])
      pool[index].delete();
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++)
      for (int bank = 0; bank < 4; bank++)
        build_pool(sub, bank, 2, 4, draw(60), 1);
    starve_round(3, 0);
    starve_round(0, 2);
    if (!starved_missed)
      $display("FIGURE starved_install_request_cycles %0d", starved_worst);

    restart(random_keys(), 34'h2_6000_0000, 2);
    place_region();
    intake_round(0);
    intake_round(1);
  endtask

  // intake FIFO bound: a victim against the fills of exempt updates, and engine activates that miss

  // rows of eight lines in one set of counter bank 0 hold the counter region, so that every engine
  // activate misses and its install evicts a dirty line
  task automatic crowd_region(input int set_index);
    logic [21:0] line;
    /* verilator unroll_disable */
    for (int sub = 0; sub < 2; sub++) begin
      u_ctrl.region_rows[sub].delete();
      for (int counter = 0; counter < 8; counter++) begin
        line = compose_line(sub[0], 1'b1, 3'd7, 2'd1, 2'd0, 7'(set_index), 6'(50 + counter));
        u_ctrl.region_rows[sub].push_back(row_in(line, counter));
      end
    end
  endtask

  task automatic report_engine_activates(input string phase);
    $display("%s: %0d engine activates presented, %0d of them while hold stopped other activates", phase,
             u_sched0.engine_presented + u_sched1.engine_presented, u_sched0.engine_in_hold + u_sched1.engine_in_hold);
  endtask

  // Fill requests are taken one in ten cycles, so the entries of exempt updates wait in fill queued,
  // which the writeback rule does not count, while victims take their places in the intake FIFO.
  task automatic test_hold_victim();
    bit stuck;
    start();
    configure(random_keys(), 34'h0_0700_0000, 3, 8, 4, 2'b01);
    place_region();
    u_ctrl.close_rows(1, 0);
    u_ctrl.set_latency(60, 120);
    u_ctrl.set_ready(10, 100);
    fork
      miss_burst(0, 120, 8);
      miss_burst(1, 120, 8);
    join
    drain_schedulers("victims against exempt fills", 40_000, stuck);
    report_engine_activates("victims against exempt fills");
    if (u_sched0.engine_in_hold + u_sched1.engine_in_hold == 0)
      fail("bench: no engine activate was presented while hold stopped the others");
    if (stuck)
      conclude();
    u_ctrl.set_ready(100, 100);
  endtask

  // engine activates to lines of the crowded bank, each a miss that brings a fill and a victim
  // The fills return in 60 to 80 cycles; +hold_latency=N gives N to N + 20.
  task automatic test_hold_engine_misses();
    bit stuck;
    int latency;
    latency = 60;
    void'($value$plusargs("hold_latency=%d", latency));
    start();
    configure(random_keys(), 34'h0_0800_0000, 3, 8, 4, 2'b01);
    crowd_region(100);
    u_ctrl.close_rows(1, 0);
    u_ctrl.set_latency(latency, latency + 20);
    fork
      miss_burst(0, 160, 8);
      miss_burst(1, 160, 8);
    join
    drain_schedulers("engine activates missing in a crowded bank", 40_000, stuck);
    report_engine_activates("engine activates missing in a crowded bank");
    if (stuck)
      conclude();
  endtask

  // failing case: the scheduler of subchannel 0 goes on presenting through hold, and an engine
  // activate finds the intake FIFO full
  task automatic test_hold_ignored();
    logic [21:0] line;
    logic [23:0] row;
    start();
    configure(random_keys(), 34'h0_0900_0000, 1, 1, 4, 2'b01);
    place_region();
    line = compose_line(0, 1'b0, 3'd1, 2'd1, 2'd1, 7'd40, 6'd9);
    row = row_in(line, 0);
    send(0, row);
    settle();
    write_register(RATE_LIMIT, 0);
    u_ctrl.close_rows(1, 0);
    u_ctrl.hold_rows(0, 1);
    send(0, row_in(compose_line(0, 1'b0, 3'd2, 2'd1, 2'd2, 7'd41, 6'd9), 0));
    for (int index = 0; index < 11; index++)
      send(0, row);
    cycles(30);
    if (!act0_hold)
      fail("bench: act0_hold low with 12 requests queued and the rate closed");
    u_sched0.ignore_hold = 1;
    for (int index = 0; index < rhm_pkg::INTAKE_DEPTH + 1; index++)
      send(0, row);
    u_ctrl.hold_rows(0, 0);
    cycles(40);
    u_sched0.ignore_hold = 0;
    write_register(RATE_LIMIT, 4);
  endtask

  // Five hazard entries held while the fill credit still admits updates: two installs of subchannel 0
  // that the closed rate keeps out of the queue owe 1 record each, and three fills of subchannel 1 held
  // by the controller owe 2 each. That is 8 records owed and three entries free, so only the free-entry
  // rule keeps the next misses of subchannel 1 from starting.
  task automatic test_entries_held();
    logic [23:0] rows[2];
    logic [31:0] misses;
    logic [31:0] fills;
    longint      fills_before;
    longint      hold_before[2];
    longint      release_cycle;
    start();
    configure(random_keys(), 34'h0_0A00_0000, 2, 8, 4, 2'b01);
    /* verilator unroll_disable */
    for (int bank = 0; bank < 4; bank++)
      build_pool(0, bank, 2, 4, draw(60), 1);
    warm_pools();

    // ten requests queued leave no room below 12 for an install's three places
    write_register(RATE_LIMIT, 0);
    queue_to(10);
    if (u_board.pending() != 10 || drfm0_valid)
      fail($sformatf("bench: %0d requests queued on subchannel 0, ten expected", u_board.pending()));
    hold_before = '{u_protocol.hold_high[0], u_protocol.hold_high[1]};

    // misses of subchannel 0 in counter banks 0 and 1, answered together, starve in their install slots
    u_ctrl.hold_fills();
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++) begin
      push(0, row_in(random_line(0, bank, draw(128), 60), draw(8)));
      cycles(8);
    end
    for (int waited = 0; waited < 100 && u_ctrl.held() < 2; waited++)
      @(posedge core_clk);
    u_ctrl.release_fills(0);
    for (int waited = 0; waited < 100 && u_ctrl.busy() != 0; waited++)
      @(posedge core_clk);
    cycles(20);
    if (u_ctrl.busy() != 0)
      fail($sformatf("bench: %0d fills of subchannel 0 still unanswered", u_ctrl.busy()));

    // misses of subchannel 1 in banks 2 and 3 take three more entries, their fills held
    u_ctrl.hold_fills();
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++) begin
      push(1, row_in(random_line(1, 2 + index % 2, draw(128), 61 + index % 2), draw(8)));
      cycles(8);
    end
    for (int waited = 0; waited < 100 && u_ctrl.held() < 3; waited++)
      @(posedge core_clk);
    if (u_ctrl.held() != 3)
      fail($sformatf("bench: %0d fills of subchannel 1 held, three expected", u_ctrl.held()));

    // one miss to each bank without an install waiting
    fills_before = u_ctrl.fills_accepted;
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++) begin
      rows[index] = row_in(random_line(1, 2 + index, draw(128), 63), draw(8));
      push(1, rows[index]);
      cycles(2);
    end
    cycles(40);
    read_register(MISS_COUNT, misses);
    read_register(FILL_COUNT, fills);
    $display("entries held: MISS_COUNT %0d, FILL_COUNT %0d, %0d fills held, %0d requests queued, act0_hold high %0d and act1_hold %0d cycles since the queue reached 10",
             misses, fills, u_ctrl.held(), u_board.pending(), u_protocol.hold_high[0] - hold_before[0],
             u_protocol.hold_high[1] - hold_before[1]);
    $display("entries held: 2 starved installs and 3 held fills owe 8 records with 3 entries free, %0d fill requests for rows %h and %h",
             u_ctrl.fills_accepted - fills_before, rows[0], rows[1]);
    if (u_ctrl.fills_accepted != fills_before)
      fail($sformatf("%0d fill requests of subchannel 1 with five hazard entries held and three free: an update started without four free entries",
                     u_ctrl.fills_accepted - fills_before));
    if (misses != fills || fills != 32'(u_ctrl.fills_accepted - fill_base))
      fail($sformatf("MISS_COUNT %0d and FILL_COUNT %0d with %0d fill requests accepted and none waiting", misses, fills,
                     u_ctrl.fills_accepted - fill_base));
    // an install of subchannel 0 granted its places would bring the sum to 13 and raise act0_hold
    if (u_protocol.hold_high[0] != hold_before[0])
      fail("act0_hold high with 10 requests queued and the installs of subchannel 0 short of room");

    // the fills of subchannel 1 free their entries, then the rate drains subchannel 0
    u_ctrl.release_fills(0);
    release_cycle = cycle;
    for (int waited = 0; waited < 200 && u_ctrl.fills_accepted - fills_before < 2; waited++)
      @(posedge core_clk);
    $display("entries held: %0d of the 2 waiting misses requested their fills within %0d cycles of the release",
             u_ctrl.fills_accepted - fills_before, cycle - release_cycle);
    write_register(RATE_LIMIT, 4);
    settle();
  endtask

  // misses under the reset rate settings

  localparam int MISS_WINDOWS_MAX = 16;
  localparam int MISS_FILL_LATENCY = 26;

  int     miss_windows_run = 5;
  bit     miss_watch = 0;
  bit     miss_stop = 0;
  longint miss_from = 0;
  longint miss_last_issue = -1;
  int     miss_acts[2][MISS_WINDOWS_MAX];
  int     miss_engine[2][MISS_WINDOWS_MAX];
  int     miss_hold[2][MISS_WINDOWS_MAX];
  int     miss_issued[2][MISS_WINDOWS_MAX];
  int     miss_first[2][MISS_WINDOWS_MAX];
  int     miss_last[2][MISS_WINDOWS_MAX];
  int     miss_rises[2][MISS_WINDOWS_MAX];
  int     miss_fills[MISS_WINDOWS_MAX];
  int     miss_writebacks[MISS_WINDOWS_MAX];
  longint miss_spills[2][MISS_WINDOWS_MAX + 1];
  longint miss_waiting[2][MISS_WINDOWS_MAX + 1];
  longint fill_accepted_at[logic [33:0]];
  int     fill_latency_low = -1;
  int     fill_latency_high = -1;
  longint fill_latency_sum = 0;
  int     fill_answers = 0;
  int     fill_late = 0;
  int     fill_wait_cycles = 0;
  bit     drfm_waiting[2] = '{0, 0};
  logic   hold_before[2] = '{0, 0};
  bit     response_waiting = 0;

  // window counts and fill latency
  always @(posedge core_clk) begin
    logic   act[2];
    logic   engine[2];
    logic   hold[2];
    logic   valid[2];
    longint window;
    longint index;
    int     offset;
    int     latency;
    act = '{act0_valid, act1_valid};
    engine = '{act0_engine, act1_engine};
    hold = '{act0_hold, act1_hold};
    valid = '{drfm0_valid, drfm1_valid};
    window = longint'(window_value(window_shadow));
    index = (cycle - miss_from) / window;
    if (miss_watch && cycle >= miss_from && index < miss_windows_run) begin
      offset = int'((cycle - miss_from) % window);
      for (int sub = 0; sub < 2; sub++) begin
        if (act[sub] && !engine[sub])
          miss_acts[sub][index]++;
        if (act[sub] && engine[sub])
          miss_engine[sub][index]++;
        if (hold[sub])
          miss_hold[sub][index]++;
        if (hold[sub] && !hold_before[sub])
          miss_rises[sub][index]++;
        if (valid[sub] && !drfm_waiting[sub]) begin
          if (miss_issued[sub][index] == 0)
            miss_first[sub][index] = offset;
          miss_last[sub][index] = offset;
          miss_issued[sub][index]++;
        end
      end
      if (fill_req_valid && fill_req_ready)
        miss_fills[index]++;
      if (wb_valid && wb_ready)
        miss_writebacks[index]++;
    end

    if (miss_watch) begin
      if ((drfm0_valid && !drfm_waiting[0]) || (drfm1_valid && !drfm_waiting[1]))
        miss_last_issue = cycle;
      if (fill_req_valid && fill_req_ready)
        fill_accepted_at[fill_req_addr] = cycle;
      if (fill_rsp_valid && !response_waiting && fill_accepted_at.exists(fill_rsp_addr)) begin
        latency = int'(cycle - fill_accepted_at[fill_rsp_addr]);
        fill_accepted_at.delete(fill_rsp_addr);
        if (fill_latency_low < 0 || latency < fill_latency_low)
          fill_latency_low = latency;
        if (latency > fill_latency_high)
          fill_latency_high = latency;
        if (latency != MISS_FILL_LATENCY)
          fill_late++;
        fill_latency_sum += latency;
        fill_answers++;
      end
      if (fill_rsp_valid && !fill_rsp_ready)
        fill_wait_cycles++;
    end
    drfm_waiting = '{drfm0_valid && !drfm0_ready, drfm1_valid && !drfm1_ready};
    hold_before = hold;
    response_waiting = fill_rsp_valid && !fill_rsp_ready;
  end

  // the index-th line is new, lies in counter_bank, and puts the row of its counter line on its own subchannel
  function automatic logic [21:0] miss_line(logic sub, int counter_bank, int index);
    logic [1:0] bank;
    bank = {1'(index / 2048), 1'(counter_bank) ^ sub ^ base_shadow[0]};
    return compose_line(sub, 1'(index / 128), 3'(index / 256), bank, 2'(counter_bank), 7'(index),
                        6'(index / 4096));
  endfunction

  task automatic miss_stream(input logic sub, input int counter_bank);
    int unsigned state;
    int          index;
    state = 32'h2C3D_4E5F + sub;
    index = 0;
    while (!miss_stop) begin
      send(sub, row_in(miss_line(sub, counter_bank, index), pick(state, 8)));
      index++;
    end
  endtask

  // spills counted and those not yet issued, at a window's end
  task automatic read_spills(input int boundary);
    logic [31:0] value[2];
    read_register(SPILL_COUNT0, value[0]);
    read_register(SPILL_COUNT1, value[1]);
    for (int sub = 0; sub < 2; sub++) begin
      miss_spills[sub][boundary] = value[sub];
      miss_waiting[sub][boundary] = value[sub] - u_board.spills_inferred[sub];
    end
  endtask

  function automatic string miss_window_line(int index, logic sub, bit rows_closed);
    return $sformatf("%0d activates accepted on subchannel %0d, act%0d_hold high %0d cycles (low %0d) in %0d rises, %0d requests issued on drfm%0d%s, %0d spills, %0d waiting at the end%s",
                     miss_acts[sub][index], sub, sub, miss_hold[sub][index],
                     window_value(window_shadow) - miss_hold[sub][index], miss_rises[sub][index],
                     miss_issued[sub][index], sub,
                     miss_issued[sub][index] == 0 ? "" :
                     $sformatf(" in cycles %0d to %0d", miss_first[sub][index], miss_last[sub][index]),
                     miss_spills[sub][index + 1] - miss_spills[sub][index], miss_waiting[sub][index + 1],
                     rows_closed ? $sformatf(", %0d engine activates", miss_engine[sub][index]) : "");
  endfunction

  // subchannel 0 misses in counter bank 1, and with pair set subchannel 1 in counter bank 2
  task automatic miss_windows(input bit pair, input bit rows_closed);
    longint window;
    longint totals[2][4];
    string  name;
    string  pairing;
    window = longint'(window_value(window_shadow));
    if (pair) begin
      name = "miss_window_pair";
      pairing = "beside subchannel 1";
    end else begin
      name = "miss_window";
      pairing = "alone";
    end
    foreach (miss_acts[sub, index]) begin
      miss_acts[sub][index] = 0;
      miss_rises[sub][index] = 0;
      miss_engine[sub][index] = 0;
      miss_hold[sub][index] = 0;
      miss_issued[sub][index] = 0;
    end
    foreach (miss_fills[index]) begin
      miss_fills[index] = 0;
      miss_writebacks[index] = 0;
    end
    fill_accepted_at.delete();
    fill_latency_low = -1;
    fill_latency_high = -1;
    fill_latency_sum = 0;
    fill_answers = 0;
    fill_late = 0;
    fill_wait_cycles = 0;
    read_spills(0);

    @(posedge core_clk);
    miss_from = cycle + 1;
    miss_last_issue = cycle;
    miss_stop = 0;
    miss_watch = 1;
    fork
      miss_stream(0, 1);
      if (pair)
        miss_stream(1, 2);
      begin
        /* verilator unroll_disable */
        for (int index = 0; index < miss_windows_run; index++) begin
          while (cycle < miss_from + (index + 1) * window)
            @(posedge core_clk);
          read_spills(index + 1);
        end
        miss_stop = 1;
      end
    join

    // requests leave at most a window apart while any wait, so a window without one means the queues are empty
    while (!(u_sched0.idle() && u_sched1.idle() && u_ctrl.busy() == 0 && cycle - miss_last_issue > window + 100) &&
           cycle - miss_from < (miss_windows_run + 20) * window)
      @(posedge core_clk);
    miss_watch = 0;
    if (cycle - miss_from >= (miss_windows_run + 20) * window)
      fail($sformatf("%s: requests still leaving 20 windows after the misses stopped", name));

    foreach (totals[sub, item])
      totals[sub][item] = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < miss_windows_run; index++) begin
      if (pair) begin
        $display("pair window %0d: %s", index + 1, miss_window_line(index, 0, rows_closed));
        $display("pair window %0d: %s, %0d fills, %0d writebacks", index + 1, miss_window_line(index, 1, rows_closed),
                 miss_fills[index], miss_writebacks[index]);
      end else begin
        $display("miss window %0d: %s, act1_hold high %0d cycles, %0d fills, %0d writebacks", index + 1,
                 miss_window_line(index, 0, rows_closed), miss_hold[1][index], miss_fills[index],
                 miss_writebacks[index]);
      end
      for (int sub = 0; sub < 2; sub++) begin
        totals[sub][0] += miss_acts[sub][index];
        totals[sub][1] += miss_hold[sub][index];
        totals[sub][2] += miss_issued[sub][index];
        if (index != 0)
          totals[sub][3] += miss_acts[sub][index];
      end
    end
    $display("%s: fills answered %0d to %0d cycles after acceptance (mean %0d.%0d, %0d of %0d not at %0d), a response waited for fill_rsp_ready in %0d cycles",
             name, fill_latency_low, fill_latency_high, fill_latency_sum / (fill_answers == 0 ? 1 : fill_answers),
             (fill_latency_sum * 10 / (fill_answers == 0 ? 1 : fill_answers)) % 10, fill_late, fill_answers,
             MISS_FILL_LATENCY, fill_wait_cycles);
    for (int sub = 0; sub < (pair ? 2 : 1); sub++)
      $display("%s: subchannel %0d %s, misses to new lines of counter bank %0d, fills answered in %0d cycles, RATE_WINDOW %0d and RATE_LIMIT %0d, over %0d windows: %0d activates accepted, act%0d_hold high in %0d of %0d cycles, %0d DRFM requests issued, %0d spills by SPILL_COUNT%0d, a mean of %0d activates accepted per window (%0d after the first window)",
               name, sub, sub == 0 ? pairing : "beside subchannel 0", sub + 1, MISS_FILL_LATENCY, window,
               limit_value(limit_shadow),
               miss_windows_run, totals[sub][0], sub, totals[sub][1], miss_windows_run * window, totals[sub][2],
               miss_spills[sub][miss_windows_run] - miss_spills[sub][0], sub, totals[sub][0] / miss_windows_run,
               totals[sub][3] / (miss_windows_run - 1));
  endtask

  // +miss_rows_closed makes every fill and writeback wait for its engine activate, and +miss_windows=N
  // measures N windows (2 to 16) instead of 5
  task automatic test_miss_window();
    bit rows_closed;
    rows_closed = $test$plusargs("miss_rows_closed");
    void'($value$plusargs("miss_windows=%d", miss_windows_run));
    if (miss_windows_run < 2 || miss_windows_run > MISS_WINDOWS_MAX) begin
      fail($sformatf("bench: +miss_windows=%0d outside 2 to %0d", miss_windows_run, MISS_WINDOWS_MAX));
      miss_windows_run = 5;
    end
    start();
    configure(random_keys(), 34'h0_0B00_0000, RESET_THRESHOLD, RESET_WINDOW, RESET_LIMIT, 2'b01);
    u_ctrl.set_latency(MISS_FILL_LATENCY, MISS_FILL_LATENCY);
    // an install can wait for queue places until the rate lets requests leave, and its response waits with it
    u_ctrl.response_limit = 4 * window_value(window_shadow);
    if (rows_closed) begin
      place_region();
      u_ctrl.close_rows(1, 0);
    end
    miss_windows(0, rows_closed);

    check_part();
    flushed_at_end = 0;
    core_reset(8, 0);
    wait_ready();
    configure(random_keys(), 34'h0_0C00_0000, RESET_THRESHOLD, RESET_WINDOW, RESET_LIMIT, 2'b01);
    if (rows_closed)
      place_region();
    miss_windows(1, rows_closed);
    u_ctrl.close_rows(0, 0);
  endtask

  task automatic seed_draws();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
  endtask

  // +seeds=N runs N random parts from +seed on, each checked before the next one's reset
  task automatic test_random_seeds();
    int seeds;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    /* verilator unroll_disable */
    for (int part = 0; part < seeds; part++) begin
      if (part != 0) begin
        check_part();
        flushed_at_end = 0;
        seed++;
        seed_draws();
      end
      test_random();
    end
  endtask

  // +test= may name several tests, separated by commas, each checked before the next one's reset
  task automatic run_tests(input string names);
    string name;
    int    first;
    first = 0;
    /* verilator unroll_disable */
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        name = names.substr(first, index - 1);
        if (first != 0) begin
          check_part();
          flushed_at_end = 0;
        end
        run_test(name);
        first = index + 1;
      end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_draws();
    run_tests(test_name);
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "misses":     test_misses();
      "merges":     test_merges();
      "rate":       test_case("tests/cases/rate.hex");
      "queue_full": test_queue_full();
      "core_reset": test_core_reset();
      "registers":  test_registers();
      "random":     test_random_seeds();
      "engine_activates": test_engine_activates();
      "review_cases": test_review_cases();
      "hold_victim": test_hold_victim();
      "hold_engine_misses": test_hold_engine_misses();
      "hold_ignored": test_hold_ignored();
      "entries_held": test_entries_held();
      "miss_window": test_miss_window();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
