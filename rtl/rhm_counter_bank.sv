module rhm_counter_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        threshold_minus_one,
  input  logic               threshold_is_one,

  // stage x
  input  logic [1:0]         write,
  input  rhm_pkg::activate_t record [2],
  output logic               buffer_hold,
  output logic               buffer_crowded,

  // start
  output logic               request,
  output logic               request_install,
  output logic               request_subchannel,
  output logic [3:0]         request_count,
  input  logic               grant,
  input  logic               free_ok,
  input  logic               credit_ok,
  input  logic               slot_ready,
  input  logic               install_turn,
  input  logic [19:0]        slot_line,
  input  logic [3:0]         install_reserve,
  input  logic               install_subchannel,
  input  logic               writeback_ok,
  output logic               install_start,

  // tag macro
  output logic               tag_enable,
  output logic               tag_write,
  output logic [6:0]         tag_address,
  output logic [30:0]        tag_write_word,
  input  logic [30:0]        tag_read_word,

  // data macro
  output logic               data_enable,
  output logic               data_write,
  output logic [7:0]         data_address,
  output logic [127:0]       data_write_line,
  input  logic [127:0]       data_read_line,

  // hazard table
  output logic               lookup_valid,
  output logic [21:0]        lookup_line,
  input  logic               lookup_found,
  output logic               allocate,
  output logic [14:0]        allocate_row,
  output logic [2:0]         allocate_key,
  output logic [2:0]         allocate_counter,
  output logic               lookup_miss,
  output logic [2:0]         lookup_counter,
  input  logic               merge_cross,
  output logic               install_done,

  // install and victim
  input  logic [127:0]       install_line,
  input  logic [7:0]         install_cross,
  input  logic [23:0]        install_base,
  output logic               victim_valid,
  output logic [21:0]        victim_line,
  output logic [127:0]       victim_data,

  // mitigation queue
  output logic               push,
  output logic [23:0]        push_addr,
  output logic [3:0]         release_count,
  output logic               queue_subchannel,

  // statistics
  output logic               hit_event,
  output logic               miss_event,
  output logic               merge_event,
  output logic               spill_event,
  output logic               spill_subchannel
);

  import rhm_pkg::*;

  // start control
  logic               head_valid;
  activate_t          head;
  logic               pop;
  logic               start;
  logic               spacing_ok;
  logic               install_go;
  logic               update_ok;
  logic               restricted_go;
  logic [3:1]         started_q;
  logic [2:1]         wide_install_q;
  logic               walking_q;
  logic               crowded_q;
  logic [6:0]         walk_set_q;
  logic [6:0]         start_set;
  logic [12:0]        start_tag;

  // stage c
  logic               c_valid_q;
  logic               c_install_q;
  logic               c_restricted_q;
  logic               c_subchannel_q;
  logic [3:0]         c_reserve_q;
  logic [6:0]         c_set_q;
  logic [12:0]        c_tag_q;
  logic [2:0]         c_counter_q;
  logic [23:0]        c_addr_q;
  logic [12:0]        way0_tag;
  logic               way0_valid;
  logic               way0_dirty;
  logic [12:0]        way1_tag;
  logic               way1_valid;
  logic               way1_dirty;
  logic               lru;
  logic               hit0;
  logic               hit1;
  logic               hit;
  logic               install_way;
  logic               way;
  logic               victim;
  logic [12:0]        victim_tag;
  logic               tag_update;
  logic               data_read;
  logic               miss;
  logic               merge_now;
  logic               spill_now;
  logic [14:0]        new_field;

  // stage d
  logic               d_valid_q;
  logic               d_install_q;
  logic               d_spill_q;
  logic               d_hit_q;
  logic               d_merge_q;
  logic               d_allocate_cross_q;
  logic               d_read_q;
  logic               d_way_q;
  logic [6:0]         d_set_q;
  logic [2:0]         d_counter_q;
  logic [23:0]        d_addr_q;
  logic               d_subchannel_q;
  logic [3:0]         d_reserve_q;
  logic               d_victim_q;
  logic [21:0]        d_victim_line_q;
  logic               hit_event_q;
  logic               miss_event_q;

  // stage u
  logic               u_valid_q;
  logic               u_install_q;
  logic               u_spill_q;
  logic               u_hit_q;
  logic               u_allocate_cross_q;
  logic               u_way_q;
  logic [6:0]         u_set_q;
  logic [2:0]         u_counter_q;
  logic [23:0]        u_addr_q;
  logic               u_subchannel_q;
  logic [3:0]         u_reserve_q;
  logic               u_victim_q;
  logic [21:0]        u_victim_line_q;
  logic [127:0]       u_line_q;
  logic               u_line_clk;
  logic               bypass_q;
  logic               bypass_next;
  logic [127:0]       line;
  logic [15:0]        count;
  logic               hit_cross;
  logic [15:0]        count_next;
  logic [127:0]       updated_line;
  logic               result_load;
  logic               update_cross;
  logic [7:0]         cross_mask;
  logic [3:0]         cross_total;

  // result register and stage q
  logic [127:0]       result_q;
  logic               result_clk;
  logic               result_valid_q;
  logic [6:0]         result_set_q;
  logic               result_way_q;
  logic               q_write_q;
  logic               q_valid_q;
  logic               q_install_q;
  logic [3:0]         q_release_q;
  logic               q_subchannel_q;
  logic [7:0]         handoff_mask_q;
  logic [3:0]         handoff_count_q;
  logic [20:0]        handoff_high_q;
  logic [2:0]         handoff_key_q;
  logic [7:0]         handoff_lowest;
  logic [2:0]         handoff_index;

  function automatic logic [3:0] ones(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'b0, bits[i]};
    end
    return total;
  endfunction

  // input buffer
  rhm_input_buffer #(
    .BANK(BANK)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write),
    .record(record),
    .pop(pop),
    .head_valid(head_valid),
    .head(head),
    .hold_next(buffer_hold),
    .crowded_next(buffer_crowded)
  );

  // start rules
  // A start is refused one and three cycles after a start (data macro read
  // and write would meet), two cycles after an install that reserved more
  // than two queue entries, and while more than four crossings are still to
  // be handed over, so that every crossing is handed over before the Q stage
  // of the next operation. A ready install slot blocks updates.
  assign spacing_ok = ~started_q[1] & ~started_q[3] & ~(started_q[2] & wide_install_q[2]) & (handoff_count_q <= 4'd4) & ~walking_q;
  // An install that waits for writeback room lets updates start, because the
  // writeback may wait for intake room that only this bank's updates can free.
  // A crowded bank refused the fill credit starts a restricted update, which
  // counts a hit or a merge but spills a miss without an entry: the record
  // leaves as a DRFM request of its own row and is not counted. The intake
  // buffers that hold the credit wait for this bank, and an allocation
  // without the credit could bring engine activates that no buffer has room
  // for.
  assign install_go = slot_ready & writeback_ok;
  assign update_ok = free_ok & credit_ok;
  assign restricted_go = ~install_go & crowded_q & ~credit_ok;
  assign request = spacing_ok & (install_go ? install_turn : (head_valid & (update_ok | restricted_go)));
  assign request_subchannel = install_go ? install_subchannel : head.subchannel;
  assign request_count = install_go ? install_reserve : 4'd1;
  assign request_install = install_go;
  assign start = request & grant;
  assign install_start = start & install_go;
  assign pop = start & ~install_go;

  assign start_set = install_go ? slot_line[6:0] : set_of(head);
  assign start_tag = install_go ? slot_line[19:7] : tag_of(head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= '0;
      wide_install_q <= '0;
      c_valid_q <= 1'b0;
      c_restricted_q <= 1'b0;
      crowded_q <= 1'b0;
    end else begin
      started_q <= {started_q[2:1], start};
      wide_install_q <= {wide_install_q[1], install_start & (install_reserve > 4'd2)};
      c_valid_q <= start;
      c_restricted_q <= start & restricted_go;
      crowded_q <= buffer_crowded;
    end
  end

  always_ff @(posedge clk) begin
    c_install_q <= install_go;
    c_subchannel_q <= request_subchannel;
    c_reserve_q <= request_count;
    c_set_q <= start_set;
    c_tag_q <= start_tag;
    c_counter_q <= counter_of(head);
    c_addr_q <= head.addr;
  end

  // tag walk after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking_q <= 1'b1;
      walk_set_q <= '0;
    end else if (walking_q) begin
      walk_set_q <= walk_set_q + 7'd1;
      walking_q <= walk_set_q != 7'd127;
    end
  end

  // tag macro: read at t, write at c
  assign tag_enable = walking_q | tag_update | request;
  assign tag_write = walking_q | tag_update;
  assign tag_address = walking_q ? walk_set_q : (c_valid_q ? c_set_q : start_set);
  assign tag_write_word = walking_q ? '0 : {~way, way ? new_field : tag_read_word[29:15], way ? tag_read_word[14:0] : new_field};

  // stage c: tag compare
  assign way0_tag = tag_read_word[12:0];
  assign way0_valid = tag_read_word[13];
  assign way0_dirty = tag_read_word[14];
  assign way1_tag = tag_read_word[27:15];
  assign way1_valid = tag_read_word[28];
  assign way1_dirty = tag_read_word[29];
  assign lru = tag_read_word[30];

  assign hit0 = way0_valid & (way0_tag == c_tag_q);
  assign hit1 = way1_valid & (way1_tag == c_tag_q);
  assign hit = hit0 | hit1;

  assign install_way = way0_valid & (~way1_valid | lru);
  assign way = c_install_q ? install_way : hit1;
  assign victim = install_way ? (way1_valid & way1_dirty) : (way0_valid & way0_dirty);
  assign victim_tag = install_way ? way1_tag : way0_tag;
  assign new_field = {1'b1, 1'b1, c_tag_q};

  assign tag_update = c_valid_q & (c_install_q | hit);
  assign data_read = c_valid_q & (c_install_q ? victim : hit);

  // stage c: hazard lookup of an update that misses
  assign lookup_valid = c_valid_q & ~c_install_q;
  assign lookup_line = {c_tag_q, c_set_q, BANK ^ c_tag_q[7:6]};
  assign miss = lookup_valid & ~hit;
  assign lookup_miss = miss;
  assign lookup_counter = c_counter_q;
  assign allocate = miss & ~lookup_found & ~c_restricted_q;
  assign spill_now = miss & ~lookup_found & c_restricted_q;
  assign merge_now = miss & lookup_found;
  assign allocate_row = c_addr_q[17:3];
  assign allocate_key = c_addr_q[2:0] ^ c_counter_q;
  assign allocate_counter = c_counter_q;

  // data macro: read at c, write at q
  assign data_enable = q_write_q | data_read;
  assign data_write = q_write_q;
  assign data_address = q_write_q ? {result_way_q, result_set_q} : {way, c_set_q};
  assign data_write_line = result_q;

  // stage d
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_spill_q <= 1'b0;
      d_merge_q <= 1'b0;
      d_read_q <= 1'b0;
      hit_event_q <= 1'b0;
      miss_event_q <= 1'b0;
    end else begin
      d_valid_q <= c_valid_q;
      d_spill_q <= spill_now;
      d_merge_q <= merge_now;
      d_read_q <= data_read;
      hit_event_q <= lookup_valid & hit;
      miss_event_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    d_install_q <= c_install_q;
    d_hit_q <= hit;
    d_allocate_cross_q <= threshold_is_one;
    d_way_q <= way;
    d_set_q <= c_set_q;
    d_counter_q <= c_counter_q;
    d_addr_q <= c_addr_q;
    d_subchannel_q <= c_subchannel_q;
    d_reserve_q <= c_reserve_q;
    d_victim_q <= victim;
    d_victim_line_q <= {victim_tag, c_set_q, BANK ^ victim_tag[7:6]};
  end

  assign hit_event = hit_event_q;
  assign miss_event = miss_event_q;
  assign merge_event = d_merge_q;
  assign spill_event = d_spill_q;
  assign spill_subchannel = d_subchannel_q;

  // stage d: data output register
  rhm_clock_gate u_line_gate (
    .clk(clk),
    .enable(d_read_q),
    .test_enable(scan_en),
    .gated_clk(u_line_clk)
  );

  always_ff @(posedge u_line_clk) begin
    u_line_q <= data_read_line;
  end

  // The bypass is decided at d against the result register as it will be
  // at u, so that the u stage loop starts from a register.
  assign bypass_next = (result_load | result_valid_q) & ((result_load ? u_set_q : result_set_q) == d_set_q) & ((result_load ? u_way_q : result_way_q) == d_way_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid_q <= 1'b0;
      u_spill_q <= 1'b0;
      bypass_q <= 1'b0;
    end else begin
      u_valid_q <= d_valid_q;
      u_spill_q <= d_spill_q;
      bypass_q <= bypass_next;
    end
  end

  always_ff @(posedge clk) begin
    u_install_q <= d_install_q;
    u_hit_q <= d_hit_q;
    u_allocate_cross_q <= d_allocate_cross_q & ~d_hit_q & ~d_merge_q & ~d_spill_q;
    u_way_q <= d_way_q;
    u_set_q <= d_set_q;
    u_counter_q <= d_counter_q;
    u_addr_q <= d_addr_q;
    u_subchannel_q <= d_subchannel_q;
    u_reserve_q <= d_reserve_q;
    u_victim_q <= d_victim_q;
    u_victim_line_q <= d_victim_line_q;
  end

  // stage u: bypass, counter select, increment, threshold compare
  assign line = bypass_q ? result_q : u_line_q;
  assign count = bypass_q ? result_q[u_counter_q*16 +: 16] : u_line_q[u_counter_q*16 +: 16];
  assign hit_cross = count >= threshold_minus_one;
  assign count_next = hit_cross ? 16'd0 : count + 16'd1;

  // one write per counter, because the netlist Yosys writes for an indexed
  // part-select store starts it below bit 0, which Verilator reads differently
  always_comb begin
    updated_line = line;
    for (int i = 0; i < COUNTERS; i++) begin
      if (u_counter_q == 3'(i)) begin
        updated_line[16*i +: 16] = count_next;
      end
    end
  end

  assign result_load = u_valid_q & (u_install_q | u_hit_q);

  rhm_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= u_install_q ? install_line : updated_line;
    result_set_q <= u_set_q;
    result_way_q <= u_way_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else if (result_load) begin
      result_valid_q <= 1'b1;
    end
  end

  // stage u: victim to the writeback buffer
  assign victim_valid = u_valid_q & u_install_q & u_victim_q;
  assign victim_line = u_victim_line_q;
  assign victim_data = line;

  // stage u: crossings of the operation
  // An update's crossing is written as the mask bit of its counter with the
  // key bits that give back its address, so that updates and installs share
  // the hand-over below.
  assign update_cross = u_spill_q | (u_hit_q ? hit_cross : (merge_cross | u_allocate_cross_q));
  assign cross_mask = u_install_q ? install_cross : ({7'b0, update_cross} << u_counter_q);
  assign cross_total = u_install_q ? ones(install_cross) : {3'b0, update_cross};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_write_q <= 1'b0;
      q_valid_q <= 1'b0;
      handoff_mask_q <= '0;
      handoff_count_q <= '0;
    end else begin
      q_write_q <= result_load;
      q_valid_q <= u_valid_q;
      if (u_valid_q) begin
        handoff_mask_q <= cross_mask;
        handoff_count_q <= cross_total;
      end else if (handoff_mask_q != 8'd0) begin
        handoff_mask_q <= handoff_mask_q & ~handoff_lowest;
        handoff_count_q <= handoff_count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    q_install_q <= u_install_q;
    q_release_q <= u_install_q ? u_reserve_q - cross_total : {3'b0, ~update_cross};
    if (u_valid_q) begin
      q_subchannel_q <= u_subchannel_q;
      handoff_high_q <= u_install_q ? install_base[23:3] : u_addr_q[23:3];
      handoff_key_q <= u_install_q ? install_base[2:0] : u_addr_q[2:0] ^ u_counter_q;
    end
  end

  // stage q: one crossing to the queue each cycle, release of the rest
  assign handoff_lowest = handoff_mask_q & (~handoff_mask_q + 8'd1);

  always_comb begin
    handoff_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (handoff_lowest[i]) begin
        handoff_index = 3'(i);
      end
    end
  end

  assign push = handoff_mask_q != 8'd0;
  assign push_addr = {handoff_high_q, handoff_index ^ handoff_key_q};
  assign release_count = q_valid_q ? q_release_q : 4'd0;
  assign queue_subchannel = q_subchannel_q;
  assign install_done = q_valid_q & q_install_q;

endmodule
