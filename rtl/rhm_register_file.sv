module rhm_register_file (
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         reg_clk,
  input  logic                                         reg_rst_n,
  input  logic                                         scan_en,
  input  logic                                         reg_req,
  input  logic                                         reg_write,
  input  logic [15:0]                                  reg_addr,
  input  logic [31:0]                                  reg_wdata,
  output logic                                         reg_ack,
  output logic [31:0]                                  reg_rdata,
  output logic                                         enable,
  output logic                                         drfm_all_bank,
  output logic                                         ready,
  output logic [15:0]                                  threshold,
  output logic [15:0]                                  rate_window,
  output logic [2:0]                                   rate_limit,
  output logic [rhm_pkg::LINE_ADDR_WIDTH-1:0]          counter_base,
  output logic [rhm_pkg::KEYS*rhm_pkg::ROW_WIDTH-1:0]  keys,
  input  logic [1:0]                                   act_counted,
  input  logic [1:0]                                   drfm_accepted,
  input  logic [3:0]                                   hit_events,
  input  logic [3:0]                                   miss_events,
  input  logic [5:0]                                   merge_events,
  input  logic [7:0]                                   spill_events,
  input  logic                                         fill_accepted,
  input  logic                                         wb_accepted,
  input  logic [1:0]                                   hold
);

  import rhm_pkg::*;

  localparam int INIT_WIDTH = $clog2(INIT_CYCLES);
  localparam int STATISTICS = 13;

  // byte addresses
  localparam logic [15:0] CONTROL_ADDR = 16'h0000;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] THRESHOLD_ADDR = 16'h0008;
  localparam logic [15:0] RATE_WINDOW_ADDR = 16'h000C;
  localparam logic [15:0] RATE_LIMIT_ADDR = 16'h0010;
  localparam logic [15:0] COUNTER_BASE_LO_ADDR = 16'h0014;
  localparam logic [15:0] COUNTER_BASE_HI_ADDR = 16'h0018;
  localparam logic [15:0] KEY_ADDR = 16'h0100;
  localparam logic [15:0] STATISTIC_ADDR = 16'h0200;

  logic                     port_req;
  logic                     port_write;
  logic [13:0]              port_addr;
  logic [15:0]              byte_addr;
  logic [31:0]              port_wdata;
  logic                     request_sync;
  logic                     ack_q;
  logic [31:0]              rdata_q;
  logic                     access;
  logic                     access_q;
  logic                     write_access;
  logic                     config_hit;
  logic                     key_hit;
  logic                     statistic_hit;
  logic                     config_write;
  logic                     key_write;
  logic [31:0]              config_word;
  logic [31:0]              key_word;
  logic [31:0]              statistic_word;
  logic [31:0]              read_word;

  logic [INIT_WIDTH-1:0]    init_count_q;
  logic                     ready_q;

  logic                     config_clk;
  logic                     enable_q;
  logic                     drfm_all_bank_q;
  logic                     keys_locked_q;
  logic [15:0]              threshold_q;
  logic [15:0]              rate_window_q;
  logic [2:0]               rate_limit_q;
  logic [LINE_ADDR_WIDTH-1:0] counter_base_q;

  logic                     key_clk;
  logic [ROW_WIDTH-1:0]     key_q [KEYS];

  logic [2:0]               increment_q [STATISTICS];
  logic [31:0]              statistic [16];

  function automatic logic [2:0] event_count(logic [5:0] events);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 6; i++) begin
      count = count + 3'(events[i]);
    end
    return count;
  endfunction

  // register port in the reg_clk domain
  rhm_register_port u_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .core_ack(ack_q),
    .core_rdata(rdata_q)
  );

  // core side of the handshake
  rhm_synchronizer u_request_sync (
    .clk(core_clk),
    .d(port_req),
    .q(request_sync)
  );

  // An access starts while the synchronized request is high and ready, and is
  // performed in the next cycle from the access register. The acknowledge and
  // read data have no reset and follow the synchronized request, so a core
  // reset cannot cut short an access already acknowledged.
  assign access = request_sync & ~ack_q & ~access_q & ready_q;
  assign write_access = access_q & port_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= access;
    end
  end

  always_ff @(posedge core_clk) begin
    ack_q <= request_sync & (ack_q | access_q);
    if (!request_sync) begin
      rdata_q <= '0;
    end else if (access_q && !port_write) begin
      rdata_q <= read_word;
    end
  end

  // ready after the tag walk and drain
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_count_q <= '0;
      ready_q <= 1'b0;
    end else if (!ready_q) begin
      init_count_q <= init_count_q + 1'b1;
      ready_q <= init_count_q == INIT_WIDTH'(INIT_CYCLES - 1);
    end
  end

  // address decode
  assign byte_addr = {port_addr, 2'b00};
  assign config_hit = byte_addr[15:5] == CONTROL_ADDR[15:5];
  assign key_hit = byte_addr[15:7] == KEY_ADDR[15:7];
  assign statistic_hit = byte_addr[15:6] == STATISTIC_ADDR[15:6];
  assign config_write = write_access & config_hit;
  assign key_write = write_access & key_hit & ~keys_locked_q;

  // configuration
  // The write enables are repeated behind the gates. A gate stays open for the
  // edge on which the core reset ends, and its group must not load on it.
  rhm_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(config_write | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      enable_q <= 1'b0;
      drfm_all_bank_q <= 1'b0;
      keys_locked_q <= 1'b0;
      threshold_q <= 16'h0400;
      rate_window_q <= 16'h0C30;
      rate_limit_q <= 3'd4;
      counter_base_q <= '0;
    end else if (config_write) begin
      case (byte_addr)
        CONTROL_ADDR: begin
          enable_q <= port_wdata[0];
          drfm_all_bank_q <= port_wdata[1];
          keys_locked_q <= keys_locked_q | port_wdata[0];
        end
        THRESHOLD_ADDR: begin
          threshold_q <= port_wdata[15:0];
        end
        RATE_WINDOW_ADDR: begin
          rate_window_q <= port_wdata[15:0];
        end
        RATE_LIMIT_ADDR: begin
          rate_limit_q <= port_wdata[2:0];
        end
        COUNTER_BASE_LO_ADDR: begin
          counter_base_q[31:0] <= port_wdata;
        end
        COUNTER_BASE_HI_ADDR: begin
          counter_base_q[33:32] <= port_wdata[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // keys
  rhm_clock_gate u_key_gate (
    .clk(core_clk),
    .enable(key_write | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  for (genvar k = 0; k < KEYS; k++) begin : g_key
    always_ff @(posedge key_clk) begin
      if (!core_rst_n) begin
        key_q[k] <= '0;
      end else if (key_write && byte_addr[6:2] == 5'(k)) begin
        key_q[k] <= port_wdata[ROW_WIDTH-1:0];
      end
    end

    assign keys[k*ROW_WIDTH +: ROW_WIDTH] = key_q[k];
  end

  // statistics events in register order, registered before the adders
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < STATISTICS; i++) begin
        increment_q[i] <= '0;
      end
    end else begin
      increment_q[0] <= {2'b0, act_counted[0]};
      increment_q[1] <= {2'b0, act_counted[1]};
      increment_q[2] <= {2'b0, drfm_accepted[0]};
      increment_q[3] <= {2'b0, drfm_accepted[1]};
      increment_q[4] <= event_count({2'b0, hit_events});
      increment_q[5] <= event_count({2'b0, miss_events});
      increment_q[6] <= event_count(merge_events);
      increment_q[7] <= {2'b0, fill_accepted};
      increment_q[8] <= {2'b0, wb_accepted};
      increment_q[9] <= {2'b0, hold[0] & ready_q};
      increment_q[10] <= {2'b0, hold[1] & ready_q};
      increment_q[11] <= event_count({2'b0, spill_events[3:0]});
      increment_q[12] <= event_count({2'b0, spill_events[7:4]});
    end
  end

  // statistics counters
  for (genvar s = 0; s < STATISTICS; s++) begin : g_statistic
    logic        count_clk;
    logic [31:0] count_q;

    rhm_clock_gate u_gate (
      .clk(core_clk),
      .enable(increment_q[s] != '0 || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(increment_q[s]);
      end
    end

    assign statistic[s] = count_q;
  end

  // unmapped words of the statistics block
  for (genvar s = STATISTICS; s < 16; s++) begin : g_statistic_unmapped
    assign statistic[s] = '0;
  end

  // read data
  always_comb begin
    case (byte_addr)
      CONTROL_ADDR: config_word = {30'b0, drfm_all_bank_q, enable_q};
      STATUS_ADDR: config_word = {30'b0, keys_locked_q, ready_q};
      THRESHOLD_ADDR: config_word = {16'b0, threshold_q};
      RATE_WINDOW_ADDR: config_word = {16'b0, rate_window_q};
      RATE_LIMIT_ADDR: config_word = {29'b0, rate_limit_q};
      COUNTER_BASE_LO_ADDR: config_word = counter_base_q[31:0];
      COUNTER_BASE_HI_ADDR: config_word = {30'b0, counter_base_q[33:32]};
      default: config_word = '0;
    endcase
  end

  assign key_word = key_hit ? 32'(key_q[byte_addr[6:2]]) : '0;
  assign statistic_word = statistic_hit ? statistic[byte_addr[5:2]] : '0;
  assign read_word = config_word | key_word | statistic_word;

  // outputs
  assign enable = enable_q;
  assign drfm_all_bank = drfm_all_bank_q;
  assign ready = ready_q;
  assign threshold = threshold_q;
  assign rate_window = rate_window_q;
  assign rate_limit = rate_limit_q;
  assign counter_base = counter_base_q;

endmodule
