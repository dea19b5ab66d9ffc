module rhm_fill_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [33:0]  counter_base,
  input  logic [15:0]  threshold,
  input  logic [4:0]   intake_level [2],

  // fill request port
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [33:0]  fill_req_addr,

  // fill response port
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [33:0]  fill_rsp_addr,
  input  logic [127:0] fill_rsp_data,

  // writeback port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [33:0]  wb_addr,
  output logic [127:0] wb_data,

  // hazard table
  input  logic         offer_valid,
  input  logic [21:0]  offer_line,
  output logic         offer_take,
  output logic         response_valid,
  output logic [21:0]  response_line,
  input  logic         response_install,
  input  logic         response_drop,
  output logic [3:0]   slot_busy,
  input  logic [127:0] read_pending,
  input  logic [7:0]   read_mark,
  input  logic [7:0]   read_touched,
  input  logic [23:0]  read_base,

  // counter banks
  input  logic [3:0]   update_c,
  input  logic [3:0]   allocated,
  output logic         credit_ok,
  output logic [3:0]   slot_ready,
  output logic [3:0]   install_turn,
  output logic [19:0]  slot_line [4],
  output logic         writeback_ok,
  input  logic [3:0]   install_start,
  output logic [127:0] install_line,
  output logic [7:0]   install_cross,
  output logic [23:0]  install_base,
  input  logic [3:0]   victim_valid,
  input  logic [21:0]  victim_line [4],
  input  logic [127:0] victim_data [4]
);

  import rhm_pkg::*;

  // credit for engine activates
  logic [5:0]   fills_q;
  logic [4:0]   fuller;
  logic [6:0]   committed;
  logic [2:0]   updates;
  logic [2:0]   allocations;
  logic [6:0]   entry_records_q;
  logic         answered_q;
  logic         install_started_q;
  logic [7:0]   owed;
  logic         credit_ok_q;

  // fill request
  logic         conflict;
  logic         fill_req_valid_q;
  logic [33:0]  fill_req_addr_q;

  // response port register and base subtraction
  logic         fill_rsp_ready_q;
  logic         accept;
  logic         port_valid_q;
  logic [33:0]  port_addr_q;
  logic [127:0] port_data_q;
  logic         port_clk;
  logic         port_move;
  logic         port_valid_next;
  logic [33:0]  difference;
  logic         match_valid_q;
  logic         match_in_range_q;
  logic [21:0]  match_line_q;
  logic [127:0] match_data_q;
  logic         match_clk;
  logic         match_resolve;
  logic [1:0]   match_bank;

  // install slots
  logic [3:0]   slot_valid_q;
  logic [3:0]   slot_aged_q;
  logic [3:0]   slot_started_q;
  logic [127:0] slot_data [4];
  logic [3:0]   slot_load;
  logic [3:0]   turn_q;
  logic [3:0]   turn_next;

  // installs in flight
  logic [3:0]   install_c_q;
  logic [3:0]   install_d_q;
  logic [3:0]   install_u_q;
  logic [127:0] stored_line;
  logic [127:0] formed_line;
  logic [7:0]   formed_cross;
  logic [127:0] install_line_q;
  logic [7:0]   install_cross_q;
  logic [23:0]  install_base_q;

  // writeback buffer and port register
  logic         victim;
  logic [21:0]  victim_line_select;
  logic [127:0] victim_data_select;
  logic [3:0]   buffer_valid_q;
  logic [21:0]  buffer_line [4];
  logic [127:0] buffer_data [4];
  logic [1:0]   buffer_write_q;
  logic [1:0]   buffer_read_q;
  logic         writeback_load;
  logic [2:0]   claim_q;
  logic [33:0]  head_addr_q;
  logic         head_ready_q;
  logic         wb_valid_q;
  logic [21:0]  wb_line_q;
  logic [33:0]  wb_addr_q;
  logic [127:0] wb_data_q;
  logic         wb_clk;

  // credit for engine activates
  // An update that may allocate takes the credit for the fill and the victim
  // of its line when it starts, so fill requests never wait for it. Each
  // update at c counts two records, and an allocation made there counts two
  // from the next cycle on, one once its fill is answered and none once its
  // install starts, when the victim's slot claim takes over. The count is
  // registered, so a start needs room for two records for every bank.
  // Answers and install starts are counted a cycle late, which holds their
  // records one cycle longer, so that the start and grant logic stays out of
  // the count's input.
  assign updates = 3'(update_c[0]) + 3'(update_c[1]) + 3'(update_c[2]) + 3'(update_c[3]);
  assign allocations = 3'(allocated[0]) + 3'(allocated[1]) + 3'(allocated[2]) + 3'(allocated[3]);
  assign owed = 8'(intake_level[0]) + 8'(intake_level[1]) + 8'(entry_records_q) + 8'({updates, 1'b0})
              + 8'({allocations, 1'b0}) + 8'(claim_q) + 8'(wb_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_records_q <= '0;
      answered_q <= 1'b0;
      install_started_q <= 1'b0;
      credit_ok_q <= 1'b0;
    end else begin
      entry_records_q <= entry_records_q + 7'({allocations, 1'b0}) - 7'(answered_q) - 7'(install_started_q);
      answered_q <= response_install;
      install_started_q <= install_start != 4'd0;
      credit_ok_q <= owed <= 8'(FILL_CREDIT - 2 * BANKS);
    end
  end

  assign credit_ok = credit_ok_q;

  // A writeback is loaded only while the fuller intake buffer has a place
  // beyond the response window for its record after those of the fills
  // loaded and not yet answered. It does not wait for the credit, which
  // counted its victim at allocation, because a writeback buffer held full
  // would stop the installs that free the entries a crowded bank needs. A
  // fill is answered when any response is accepted.
  assign fuller = (intake_level[0] > intake_level[1]) ? intake_level[0] : intake_level[1];
  assign committed = 7'(fills_q) + 7'(wb_valid_q) + 7'(fuller);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fills_q <= '0;
    end else begin
      fills_q <= fills_q + 6'(offer_take) - 6'(accept & (fills_q != 6'd0));
    end
  end

  // fill request port
  // No fill is taken while a writeback of the same line is held in the
  // buffer or the port register, so the controller sees the writeback first.
  always_comb begin
    conflict = wb_valid_q & (wb_line_q == offer_line);
    for (int b = 0; b < 4; b++) begin
      conflict = conflict | (buffer_valid_q[b] & (buffer_line[b] == offer_line));
    end
  end

  assign offer_take = offer_valid & ~fill_req_valid_q & ~conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_valid_q <= 1'b0;
    end else begin
      fill_req_valid_q <= offer_take | (fill_req_valid_q & ~fill_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      fill_req_addr_q <= counter_base + {12'd0, offer_line};
    end
  end

  assign fill_req_valid = fill_req_valid_q;
  assign fill_req_addr = fill_req_addr_q;

  // fill response port register
  assign accept = fill_rsp_valid & fill_rsp_ready_q;
  assign port_move = port_valid_q & (~match_valid_q | match_resolve);
  assign port_valid_next = accept | (port_valid_q & ~port_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      fill_rsp_ready_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid_next;
      fill_rsp_ready_q <= ~port_valid_next;
    end
  end

  rhm_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr_q <= fill_rsp_addr;
    port_data_q <= fill_rsp_data;
  end

  assign fill_rsp_ready = fill_rsp_ready_q;

  // base subtraction
  assign difference = port_addr_q - counter_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= port_move | (match_valid_q & ~match_resolve);
    end
  end

  rhm_clock_gate u_match_gate (
    .clk(clk),
    .enable(port_move),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_in_range_q <= difference[33:22] == 12'd0;
    match_line_q <= difference[21:0];
    match_data_q <= port_data_q;
  end

  // match with the hazard entries; no match drops the response
  assign response_valid = match_valid_q & match_in_range_q;
  assign response_line = match_line_q;
  assign match_resolve = match_valid_q & (~match_in_range_q | response_drop | response_install);
  assign match_bank = match_line_q[1:0] ^ match_line_q[16:15];

  // install slots
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic         slot_clk;
    logic [19:0]  line_q;
    logic [127:0] data_q;

    assign slot_load[k] = response_install & (match_bank == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[k] <= 1'b0;
        slot_started_q[k] <= 1'b0;
      end else if (slot_load[k]) begin
        slot_valid_q[k] <= 1'b1;
        slot_started_q[k] <= 1'b0;
      end else begin
        if (install_d_q[k]) begin
          slot_valid_q[k] <= 1'b0;
        end
        if (install_start[k]) begin
          slot_started_q[k] <= 1'b1;
        end
      end
    end

    rhm_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_q <= {match_line_q[21:9], match_line_q[8:2]};
      data_q <= match_data_q;
    end

    assign slot_line[k] = line_q;
    assign slot_data[k] = data_q;
  end

  // the hazard table registers the reservation of a ready entry, so the slot
  // offers its install one cycle after the entry turned ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_aged_q <= '0;
    end else begin
      slot_aged_q <= slot_valid_q;
    end
  end

  assign slot_ready = slot_valid_q & slot_aged_q & ~slot_started_q;
  assign slot_busy = slot_valid_q;

  // install turn
  // One bank at a time may start an install. The turn passes round the
  // banks with a ready slot, so the pending-count read, the forming of the
  // line and the victim hand-over serve one install in each cycle.
  always_comb begin
    turn_next = turn_q;
    for (int step = 4; step >= 1; step--) begin
      for (int k = 0; k < 4; k++) begin
        if (turn_q[k] && slot_ready[(k + step) % 4]) begin
          turn_next = 4'b0001 << ((k + step) % 4);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 4'b0001;
      install_c_q <= '0;
      install_d_q <= '0;
      install_u_q <= '0;
    end else begin
      turn_q <= turn_next;
      install_c_q <= install_start;
      install_d_q <= install_c_q;
      install_u_q <= install_d_q;
    end
  end

  assign install_turn = turn_q;

  // install line formed at d from the slot and the pending counts
  always_comb begin
    stored_line = '0;
    for (int k = 0; k < 4; k++) begin
      stored_line = stored_line | (slot_data[k] & {128{install_d_q[k]}});
    end
  end

  // A marked counter takes its pending count alone. The sum and the sum less
  // the threshold are formed side by side, and the sign of the second is the
  // crossing. An excess beyond 16 bits, possible only after the threshold was
  // lowered, is kept modulo 2^16.
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [15:0] stored;
    logic [15:0] pending;
    logic [15:0] value;
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] excess;
    // verilator lint_on UNUSEDSIGNAL

    assign stored = read_mark[i] ? 16'd0 : stored_line[16*i +: 16];
    assign pending = read_touched[i] ? read_pending[16*i +: 16] : 16'd0;
    assign value = stored + pending;
    assign excess = {2'b0, stored} + {2'b0, pending} - {2'b0, threshold};
    assign formed_cross[i] = read_touched[i] & ~excess[17];
    assign formed_line[16*i +: 16] = formed_cross[i] ? excess[15:0] : value;
  end

  always_ff @(posedge clk) begin
    install_line_q <= formed_line;
    install_cross_q <= formed_cross;
    install_base_q <= read_base;
  end

  assign install_line = install_line_q;
  assign install_cross = install_cross_q;
  assign install_base = install_base_q;

  // writeback buffer, written with the victim at the install's u stage
  assign victim = victim_valid != 4'd0;

  always_comb begin
    victim_line_select = '0;
    victim_data_select = '0;
    for (int k = 0; k < 4; k++) begin
      victim_line_select = victim_line_select | (victim_line[k] & {22{victim_valid[k]}});
      victim_data_select = victim_data_select | (victim_data[k] & {128{victim_valid[k]}});
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic         buffer_clk;
    logic         buffer_write;
    logic [21:0]  line_q;
    logic [127:0] data_q;

    assign buffer_write = victim & (buffer_write_q == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q[b] <= 1'b0;
      end else if (buffer_write) begin
        buffer_valid_q[b] <= 1'b1;
      end else if (writeback_load && buffer_read_q == 2'(b)) begin
        buffer_valid_q[b] <= 1'b0;
      end
    end

    rhm_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_write),
      .test_enable(scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      line_q <= victim_line_select;
      data_q <= victim_data_select;
    end

    assign buffer_line[b] = line_q;
    assign buffer_data[b] = data_q;
  end

  assign writeback_load = ~wb_valid_q & head_ready_q & (committed < 7'(INTAKE_DEPTH - RESPONSE_WINDOW));

  // A slot is claimed at each install start and given back at its u stage
  // when there is no victim, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      claim_q <= '0;
      wb_valid_q <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q + {1'b0, victim};
      buffer_read_q <= buffer_read_q + {1'b0, writeback_load};
      claim_q <= claim_q + {2'b0, install_start != 4'd0} - {2'b0, (install_u_q != 4'd0) & ~victim} - {2'b0, writeback_load};
      wb_valid_q <= writeback_load | (wb_valid_q & ~wb_ready);
    end
  end

  assign writeback_ok = claim_q < 3'd4;

  // The head entry's address is formed one cycle before the port register
  // takes it, so an entry is ready one cycle after it became the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready_q <= 1'b0;
    end else begin
      head_ready_q <= buffer_valid_q[buffer_read_q] & ~writeback_load;
    end
  end

  always_ff @(posedge clk) begin
    head_addr_q <= counter_base + {12'd0, buffer_line[buffer_read_q]};
  end

  // writeback port register
  rhm_clock_gate u_wb_gate (
    .clk(clk),
    .enable(writeback_load),
    .test_enable(scan_en),
    .gated_clk(wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_line_q <= buffer_line[buffer_read_q];
    wb_addr_q <= head_addr_q;
    wb_data_q <= buffer_data[buffer_read_q];
  end

  assign wb_valid = wb_valid_q;
  assign wb_addr = wb_addr_q;
  assign wb_data = wb_data_q;

endmodule
