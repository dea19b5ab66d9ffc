module rhm_engine #(
  parameter int HAZARD_ENTRIES = 8
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // subchannel 0
  input  logic         act0_valid,
  input  logic [23:0]  act0_addr,
  output logic         act0_hold,
  output logic         drfm0_valid,
  input  logic         drfm0_ready,
  output logic [24:0]  drfm0_req,

  // subchannel 1
  input  logic         act1_valid,
  input  logic [23:0]  act1_addr,
  output logic         act1_hold,
  output logic         drfm1_valid,
  input  logic         drfm1_ready,
  output logic [24:0]  drfm1_req,

  // fill
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [33:0]  fill_req_addr,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [33:0]  fill_rsp_addr,
  input  logic [127:0] fill_rsp_data,

  // writeback
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [33:0]  wb_addr,
  output logic [127:0] wb_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [rhm_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [rhm_pkg::SCAN_CHAINS-1:0] scan_out
);

  import rhm_pkg::*;

  // configuration
  logic                   enable;
  logic                   drfm_all_bank;
  logic                   ready;
  logic [15:0]            threshold;
  logic [15:0]            threshold_effective;
  logic [15:0]            threshold_minus_one;
  logic                   threshold_is_one;
  logic [15:0]            rate_window;
  logic [2:0]             rate_limit;
  logic [33:0]            counter_base;
  logic [KEYS*ROW_WIDTH-1:0] keys;

  // intake and crossbar
  logic [4:0]             intake_level [2];
  logic [1:0]             h_valid;
  activate_t              h_record [2];
  logic [1:0]             x_merged;
  logic [1:0]             x_raise;
  logic [1:0]             bank_write [4];
  logic [1:0]             x_merge_event;

  // banks
  logic [3:0]             buffer_hold;
  logic [3:0]             buffer_crowded;
  logic [3:0]             bank_request;
  logic [3:0]             bank_request_install;
  logic [3:0]             bank_request_subchannel;
  logic [3:0]             bank_request_count [4];
  logic [3:0]             bank_grant;
  logic [3:0]             install_start;
  logic [3:0]             lookup_valid;
  logic [21:0]            lookup_line [4];
  logic [3:0]             lookup_found;
  logic [3:0]             allocate;
  logic [14:0]            allocate_row [4];
  logic [2:0]             allocate_key [4];
  logic [2:0]             allocate_counter [4];
  logic [3:0]             lookup_miss;
  logic [2:0]             lookup_counter [4];
  logic [3:0]             merge_cross;
  logic [3:0]             install_done;
  logic [3:0]             victim_valid;
  logic [21:0]            victim_line [4];
  logic [127:0]           victim_data [4];
  logic [3:0]             bank_push;
  logic [23:0]            bank_push_addr [4];
  logic [3:0]             bank_release [4];
  logic [3:0]             bank_queue_subchannel;
  logic [3:0]             hit_events;
  logic [3:0]             miss_events;
  logic [3:0]             merge_events;
  logic [3:0]             spill_events;
  logic [3:0]             spill_subchannels;

  // hazard table
  logic                   free_ok;
  logic [3:0]             install_reserve [4];
  logic [3:0]             install_subchannel;
  logic [127:0]           read_pending;
  logic [7:0]             read_mark;
  logic [7:0]             read_touched;
  logic [23:0]            read_base;
  logic                   offer_valid;
  logic [21:0]            offer_line;
  logic                   offer_take;
  logic                   response_valid;
  logic [21:0]            response_line;
  logic                   response_install;
  logic                   response_drop;

  // fill and writeback
  logic [3:0]             slot_busy;
  logic [3:0]             slot_ready;
  logic [3:0]             install_turn;
  logic [19:0]            slot_line [4];
  logic                   writeback_ok;
  logic                   credit_ok;
  logic [127:0]           install_line;
  logic [7:0]             install_cross;
  logic [23:0]            install_base;

  // mitigation queues
  logic [1:0]             install_ready;
  logic [1:0]             queue_hold;
  logic [3:0]             queue_grant [2];
  logic [1:0]             drfm_valid;
  logic [1:0]             drfm_ready;
  logic [24:0]            drfm_req [2];
  logic [1:0]             act_valid;
  logic [23:0]            act_addr [2];
  logic [1:0]             act_hold;

  assign act_valid = {act1_valid, act0_valid};
  assign act_addr[0] = act0_addr;
  assign act_addr[1] = act1_addr;
  assign drfm_ready = {drfm1_ready, drfm0_ready};

  // register file
  rhm_register_file u_register_file (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .enable(enable),
    .drfm_all_bank(drfm_all_bank),
    .ready(ready),
    .threshold(threshold),
    .rate_window(rate_window),
    .rate_limit(rate_limit),
    .counter_base(counter_base),
    .keys(keys),
    .act_counted(h_valid),
    .drfm_accepted(drfm_valid & drfm_ready),
    .hit_events(hit_events),
    .miss_events(miss_events),
    .merge_events({x_merge_event, merge_events}),
    .spill_events({spill_events & spill_subchannels, spill_events & ~spill_subchannels}),
    .fill_accepted(fill_req_valid & fill_req_ready),
    .wb_accepted(wb_valid & wb_ready),
    .hold(act_hold)
  );

  // a threshold of 0 acts as 1
  assign threshold_effective = {threshold[15:1], threshold[0] | (threshold == 16'd0)};
  assign threshold_minus_one = threshold_effective - 16'd1;
  assign threshold_is_one = threshold_effective == 16'd1;

  // intake, stages a and h
  for (genvar s = 0; s < 2; s++) begin : g_intake
    rhm_intake #(
      .SUBCHANNEL(1'(s))
    ) u_intake (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .act_valid(act_valid[s]),
      .act_addr(act_addr[s]),
      .counting(enable & ready),
      .ready(ready),
      .queue_hold(queue_hold[s]),
      .buffer_hold(buffer_hold != 4'd0),
      .buffer_crowded(buffer_crowded != 4'd0),
      .keys(keys),
      .act_hold(act_hold[s]),
      .level(intake_level[s]),
      .h_valid(h_valid[s]),
      .h_record(h_record[s])
    );
  end

  // stage x
  rhm_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .h_valid(h_valid),
    .h_record(h_record),
    .merged(x_merged),
    .bank_write(bank_write),
    .merge_event(x_merge_event)
  );

  rhm_hazard_table #(
    .ENTRIES(HAZARD_ENTRIES)
  ) u_hazard_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .threshold_minus_one(threshold_minus_one),
    .threshold_is_one(threshold_is_one),
    .x_valid(h_valid),
    .x_record(h_record),
    .x_merged(x_merged),
    .x_raise(x_raise),
    .c_lookup(lookup_valid),
    .c_line(lookup_line),
    .c_found(lookup_found),
    .allocate(allocate),
    .allocate_row(allocate_row),
    .allocate_key(allocate_key),
    .allocate_counter(allocate_counter),
    .c_miss(lookup_miss),
    .c_counter(lookup_counter),
    .merge_cross(merge_cross),
    .free_ok(free_ok),
    .install_reserve(install_reserve),
    .install_subchannel(install_subchannel),
    .install_start(install_start),
    .install_done(install_done),
    .read_pending(read_pending),
    .read_mark(read_mark),
    .read_touched(read_touched),
    .read_base(read_base),
    .offer_valid(offer_valid),
    .offer_line(offer_line),
    .offer_take(offer_take),
    .response_valid(response_valid),
    .response_line(response_line),
    .slot_busy(slot_busy),
    .response_install(response_install),
    .response_drop(response_drop)
  );

  // counter banks with their macros
  for (genvar k = 0; k < 4; k++) begin : u_bank
    logic         tag_enable;
    logic         tag_write;
    logic [6:0]   tag_address;
    logic [30:0]  tag_write_word;
    logic [30:0]  tag_read_word;
    logic         data_enable;
    logic         data_write;
    logic [7:0]   data_address;
    logic [127:0] data_write_line;
    logic [127:0] data_read_line;

    rhm_counter_bank #(
      .BANK(2'(k))
    ) u_logic (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .threshold_minus_one(threshold_minus_one),
      .threshold_is_one(threshold_is_one),
      .write(bank_write[k]),
      .record(h_record),
      .buffer_hold(buffer_hold[k]),
      .buffer_crowded(buffer_crowded[k]),
      .request(bank_request[k]),
      .request_install(bank_request_install[k]),
      .request_subchannel(bank_request_subchannel[k]),
      .request_count(bank_request_count[k]),
      .grant(bank_grant[k]),
      .free_ok(free_ok),
      .credit_ok(credit_ok),
      .slot_ready(slot_ready[k]),
      .install_turn(install_turn[k]),
      .slot_line(slot_line[k]),
      .install_reserve(install_reserve[k]),
      .install_subchannel(install_subchannel[k]),
      .writeback_ok(writeback_ok),
      .install_start(install_start[k]),
      .tag_enable(tag_enable),
      .tag_write(tag_write),
      .tag_address(tag_address),
      .tag_write_word(tag_write_word),
      .tag_read_word(tag_read_word),
      .data_enable(data_enable),
      .data_write(data_write),
      .data_address(data_address),
      .data_write_line(data_write_line),
      .data_read_line(data_read_line),
      .lookup_valid(lookup_valid[k]),
      .lookup_line(lookup_line[k]),
      .lookup_found(lookup_found[k]),
      .allocate(allocate[k]),
      .allocate_row(allocate_row[k]),
      .allocate_key(allocate_key[k]),
      .allocate_counter(allocate_counter[k]),
      .lookup_miss(lookup_miss[k]),
      .lookup_counter(lookup_counter[k]),
      .merge_cross(merge_cross[k]),
      .install_done(install_done[k]),
      .install_line(install_line),
      .install_cross(install_cross),
      .install_base(install_base),
      .victim_valid(victim_valid[k]),
      .victim_line(victim_line[k]),
      .victim_data(victim_data[k]),
      .push(bank_push[k]),
      .push_addr(bank_push_addr[k]),
      .release_count(bank_release[k]),
      .queue_subchannel(bank_queue_subchannel[k]),
      .hit_event(hit_events[k]),
      .miss_event(miss_events[k]),
      .merge_event(merge_events[k]),
      .spill_event(spill_events[k]),
      .spill_subchannel(spill_subchannels[k])
    );

    rhm_tag_ram u_tag (
      .clk(core_clk),
      .enable(tag_enable),
      .write(tag_write),
      .address(tag_address),
      .write_word(tag_write_word),
      .read_word(tag_read_word)
    );

    rhm_data_ram u_data (
      .clk(core_clk),
      .enable(data_enable),
      .write(data_write),
      .address(data_address),
      .write_line(data_write_line),
      .read_line(data_read_line)
    );
  end

  // fill and writeback
  rhm_fill_writeback u_fill_writeback (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .counter_base(counter_base),
    .threshold(threshold_effective),
    .intake_level(intake_level),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_addr(fill_rsp_addr),
    .fill_rsp_data(fill_rsp_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .offer_valid(offer_valid),
    .offer_line(offer_line),
    .offer_take(offer_take),
    .response_valid(response_valid),
    .response_line(response_line),
    .response_install(response_install),
    .response_drop(response_drop),
    .slot_busy(slot_busy),
    .read_pending(read_pending),
    .read_mark(read_mark),
    .read_touched(read_touched),
    .read_base(read_base),
    .update_c(lookup_valid),
    .allocated(miss_events),
    .credit_ok(credit_ok),
    .slot_ready(slot_ready),
    .install_turn(install_turn),
    .slot_line(slot_line),
    .writeback_ok(writeback_ok),
    .install_start(install_start),
    .install_line(install_line),
    .install_cross(install_cross),
    .install_base(install_base),
    .victim_valid(victim_valid),
    .victim_line(victim_line),
    .victim_data(victim_data)
  );

  // mitigation queues, with the requests, pushes and releases of their subchannel
  // A bank asks for an install's reservation when its slot is ready and the
  // writeback buffer has room, and bit 19 of the slot's line is the subchannel.
  for (genvar s = 0; s < 2; s++) begin : g_queue
    logic [23:0] x_addr;
    logic [3:0]  request;
    logic [3:0]  slot_ready_here;
    logic [3:0]  push;
    logic [3:0]  release_count [4];

    assign x_addr = h_record[s][ROW_WIDTH +: ACT_WIDTH];

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign request[k] = bank_request[k] & (bank_request_subchannel[k] == 1'(s));
      assign slot_ready_here[k] = bank_request_install[k] & (slot_line[k][19] == 1'(s));
      assign push[k] = bank_push[k] & (bank_queue_subchannel[k] == 1'(s));
      assign release_count[k] = (bank_queue_subchannel[k] == 1'(s)) ? bank_release[k] : 4'd0;
    end

    assign install_ready[s] = slot_ready_here != 4'd0;

    rhm_mitigation_queue u_queue (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rate_window(rate_window),
      .rate_limit(rate_limit),
      .drfm_all_bank(drfm_all_bank),
      .x_raise(x_raise[s]),
      .x_addr(x_addr),
      .request(request),
      .request_install(bank_request_install),
      .request_count(bank_request_count),
      .install_ready(install_ready[s]),
      .grant(queue_grant[s]),
      .push(push),
      .push_addr(bank_push_addr),
      .release_count(release_count),
      .drfm_valid(drfm_valid[s]),
      .drfm_ready(drfm_ready[s]),
      .drfm_req(drfm_req[s]),
      .hold_next(queue_hold[s])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_grant
    assign bank_grant[k] = bank_request_subchannel[k] ? queue_grant[1][k] : queue_grant[0][k];
  end

  assign act0_hold = act_hold[0];
  assign act1_hold = act_hold[1];
  assign drfm0_valid = drfm_valid[0];
  assign drfm1_valid = drfm_valid[1];
  assign drfm0_req = drfm_req[0];
  assign drfm1_req = drfm_req[1];

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
