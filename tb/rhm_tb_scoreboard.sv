module rhm_tb_scoreboard (
  input  logic         core_clk,
  input  longint       cycle,
  input  logic         core_rst_n,
  input  logic         counting,
  input  logic         tracking,
  input  logic         ordered,
  input  logic [15:0]  threshold,
  input  logic [33:0]  base,
  input  logic         all_bank,
  input  logic         all_bank_either,
  input  logic [15:0]  rate_window,
  input  logic [2:0]   rate_limit,
  input  int           rate_epoch,
  input  logic         act0_valid,
  input  logic [23:0]  act0_addr,
  input  logic         act0_engine,
  input  logic         act0_hold,
  input  logic         act1_valid,
  input  logic [23:0]  act1_addr,
  input  logic         act1_engine,
  input  logic         act1_hold,
  input  logic         drfm0_valid,
  input  logic         drfm0_ready,
  input  logic [24:0]  drfm0_req,
  input  logic         drfm1_valid,
  input  logic         drfm1_ready,
  input  logic [24:0]  drfm1_req,
  input  logic         fill_req_valid,
  input  logic         fill_req_ready,
  input  logic [33:0]  fill_req_addr,
  input  logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  input  logic [33:0]  fill_rsp_addr,
  input  logic [127:0] fill_rsp_data
);

  import rhm_tb_pkg::*;

  // records of one counter bank that may be unserved when a response is accepted: 33 in its
  // input buffer, and 16 in the intake buffer and one in each of stages A and H of both subchannels
  localparam int UNSERVED = 69;

  // the scheduler's hold response R
  localparam int RESPONSE = 6;

  typedef logic [24:0] row_t;

  typedef struct {
    int stored;
    int snap;
    int floor;
  } fill_record_t;

  typedef struct {
    logic        sub;
    logic [24:0] req;
    longint      cycle;
  } drfm_t;

  typedef struct {
    logic [23:0] addr;
    longint      cycle;
    bit          admitted;
  } presented_t;

  // per row: counted activates, preloaded stored count, requests issued
  int           acts[row_t];
  int           preloads[row_t];
  int           crossings[row_t];
  fill_record_t records[row_t][$];
  bit           lines[logic [33:0]];
  bit           places[logic [8:0]];
  drfm_t        drfm_log[$];
  row_t         recent[4][$];

  longint counted[2] = '{0, 0};
  longint issued[2] = '{0, 0};
  longint accepted[2] = '{0, 0};
  longint expected_total = 0;
  longint issued_total = 0;
  longint issue_times0[$];
  longint issue_times1[$];
  int     seen_epoch = 0;
  logic [23:0] order0[$];
  logic [23:0] order1[$];
  bit     was_valid[2] = '{0, 0};
  bit     was_ready[2] = '{0, 0};

  // activates presented while counting, in order, until the intake probe sees them reach stage H
  presented_t presented_log[2][$];
  int         hold_run[2] = '{0, 0};
  longint     admitted[2] = '{0, 0};
  longint     outside[2] = '{0, 0};
  longint     outside_lost[2] = '{0, 0};
  longint     matched[2] = '{0, 0};
  bit         probe_noted = 0;

  function automatic int limit();
    return threshold == 0 ? 1 : int'(threshold);
  endfunction

  function automatic int total(row_t row);
    return (acts.exists(row) ? acts[row] : 0) + (preloads.exists(row) ? preloads[row] : 0);
  endfunction

  function automatic longint pending();
    return expected_total - issued_total;
  endfunction

  function automatic bit will_cross(logic sub, logic [23:0] addr);
    return (total({sub, addr}) + 1) % limit() == 0;
  endfunction

  function automatic int acts_of(logic sub, logic [23:0] addr);
    return acts.exists({sub, addr}) ? acts[{sub, addr}] : 0;
  endfunction

  task automatic clear();
    acts.delete();
    preloads.delete();
    crossings.delete();
    records.delete();
    lines.delete();
    places.delete();
    foreach (recent[bank])
      recent[bank].delete();
    counted = '{0, 0};
    issued = '{0, 0};
    accepted = '{0, 0};
    expected_total = 0;
    issued_total = 0;
    issue_times0.delete();
    issue_times1.delete();
    foreach (presented_log[sub]) begin
      presented_log[sub].delete();
      counted_records[sub].delete();
    end
    admitted = '{0, 0};
    outside = '{0, 0};
    outside_lost = '{0, 0};
    matched = '{0, 0};
  endtask

  // every count is zero: start the books again under a new threshold
  task automatic rebase();
    acts.delete();
    preloads.delete();
    crossings.delete();
    records.delete();
    expected_total = 0;
    issued_total = 0;
  endtask

  task automatic preload(input logic [33:0] addr, input logic [127:0] data);
    logic [21:0] line;
    row_t row;
    line = 22'(addr - base);
    for (int counter = 0; counter < 8; counter++) begin
      row = {line[21], row_of_line(line, 3'(counter))};
      preloads[row] = (preloads.exists(row) ? preloads[row] : 0) + int'(data[16 * counter +: 16]);
    end
  endtask

  task automatic count_activate(input logic sub, input logic [23:0] addr);
    row_t row;
    logic [21:0] line;
    row = {sub, addr};
    acts[row] = (acts.exists(row) ? acts[row] : 0) + 1;
    if (total(row) % limit() == 0) begin
      expected_total++;
      if (ordered && sub == 0)
        order0.push_back(addr);
      if (ordered && sub == 1)
        order1.push_back(addr);
    end
    line = line_id(sub, addr);
    lines[line_address(base, line)] = 1;
    places[place_of_line(line)] = 1;
    recent[bank_of(addr)].push_back(row);
    if (recent[bank_of(addr)].size() > UNSERVED)
      void'(recent[bank_of(addr)].pop_front());
    counted[sub]++;
  endtask

  // An activate is admitted if it is an engine activate, or if hold was low in one of
  // the R + 1 cycles up to its own. Outside that the engine may drop it.
  task automatic present(input logic sub, input logic [23:0] addr, input bit engine);
    presented_t entry;
    entry.addr = addr;
    entry.cycle = cycle;
    entry.admitted = engine || hold_run[sub] <= RESPONSE;
    presented_log[sub].push_back(entry);
    if (entry.admitted)
      admitted[sub]++;
    else
      outside[sub]++;
  endtask

  task automatic lose(input logic sub, input presented_t entry);
    if (entry.admitted)
      fail($sformatf("activate %h presented on act%0d in cycle %0d within the hold rules was never counted",
                     entry.addr, sub, entry.cycle));
    else
      outside_lost[sub]++;
  endtask

  // records reach stage H in the order presented, so every activate passed over was lost
  task automatic match_counted(input logic sub, input logic [23:0] addr);
    while (presented_log[sub].size() != 0 && presented_log[sub][0].addr != addr)
      lose(sub, presented_log[sub].pop_front());
    if (presented_log[sub].size() == 0)
      fail($sformatf("cycle %0d: activate %h counted on subchannel %0d was not presented while counting", cycle,
                     addr, sub));
    else begin
      void'(presented_log[sub].pop_front());
      matched[sub]++;
    end
  endtask

  // after the engine has settled, whatever is still in the log was never counted
  task automatic check_counted();
    if (!intake_probed) begin
      if (!probe_noted)
        $display("note: no intake probe in this build, so activates are checked by ACT_COUNT alone");
      probe_noted = 1;
      foreach (presented_log[sub])
        presented_log[sub].delete();
      return;
    end
    for (int sub = 0; sub < 2; sub++)
      while (presented_log[sub].size() != 0)
        lose(sub[0], presented_log[sub].pop_front());
    $display("intake: %0d and %0d activates counted, %0d and %0d outside the hold rules, %0d and %0d of those lost",
             matched[0], matched[1], outside[0], outside[1], outside_lost[0], outside_lost[1]);
  endtask

  task automatic check_rate(input logic sub);
    int window;
    int allowed;
    window = rate_window == 0 ? 1 : int'(rate_window);
    allowed = rate_limit > 4 ? 4 : int'(rate_limit);
    if (rate_epoch != seen_epoch) begin
      issue_times0.delete();
      issue_times1.delete();
      seen_epoch = rate_epoch;
    end
    if (sub == 0) begin
      while (issue_times0.size() != 0 && issue_times0[0] <= cycle - window)
        void'(issue_times0.pop_front());
      issue_times0.push_back(cycle);
      if (issue_times0.size() > allowed)
        fail($sformatf("cycle %0d: %0d requests issued on drfm0 within %0d cycles, RATE_LIMIT %0d",
                       cycle, issue_times0.size(), window, rate_limit));
    end else begin
      while (issue_times1.size() != 0 && issue_times1[0] <= cycle - window)
        void'(issue_times1.pop_front());
      issue_times1.push_back(cycle);
      if (issue_times1.size() > allowed)
        fail($sformatf("cycle %0d: %0d requests issued on drfm1 within %0d cycles, RATE_LIMIT %0d",
                       cycle, issue_times1.size(), window, rate_limit));
    end
  endtask

  task automatic issue(input logic sub, input logic [24:0] req);
    row_t row;
    drfm_t entry;
    row = {sub, req[23:0]};
    issued[sub]++;
    issued_total++;
    entry.sub = sub;
    entry.req = req;
    entry.cycle = cycle;
    drfm_log.push_back(entry);
    crossings[row] = (crossings.exists(row) ? crossings[row] : 0) + 1;
    if (!acts.exists(row) && !preloads.exists(row))
      fail($sformatf("cycle %0d: request %h on drfm%0d for a row never activated", cycle, req, sub));
    else if (longint'(crossings[row]) * limit() > total(row))
      fail($sformatf("cycle %0d: request %h on drfm%0d is request %0d of a row with %0d activates, threshold %0d",
                     cycle, req, sub, crossings[row], total(row), limit()));
    if (ordered) begin
      logic [23:0] next;
      next = 24'hFFFFFF;
      if (sub == 0 && order0.size() != 0)
        next = order0.pop_front();
      if (sub == 1 && order1.size() != 0)
        next = order1.pop_front();
      if (next != req[23:0])
        fail($sformatf("cycle %0d: request %h on drfm%0d out of crossing order, expected %h", cycle, req, sub, next));
    end else begin
      order0.delete();
      order1.delete();
    end
    if (!all_bank_either && req[24] != all_bank)
      fail($sformatf("cycle %0d: request %h on drfm%0d has bit 24 = %0d, CONTROL.drfm_all_bank = %0d",
                     cycle, req, sub, req[24], all_bank));
    check_rate(sub);
  endtask

  task automatic record_fill(input logic [33:0] addr, input logic [127:0] data);
    logic [21:0] line;
    logic [33:0] offset;
    logic [8:0]  place;
    row_t row;
    fill_record_t entry;
    offset = addr - base;
    if (offset >= 34'h40_0000)
      return;
    line = offset[21:0];
    place = place_of_line(line);
    for (int counter = 0; counter < 8; counter++) begin
      row = {line[21], row_of_line(line, 3'(counter))};
      entry.stored = int'(data[16 * counter +: 16]);
      entry.snap = acts.exists(row) ? acts[row] : 0;
      entry.floor = entry.snap;
      foreach (recent[place[8:7]][index])
        if (recent[place[8:7]][index] == row)
          entry.floor--;
      records[row].push_back(entry);
    end
  endtask

  always @(posedge core_clk) begin
    logic        valid[2];
    logic        ready[2];
    logic [24:0] req[2];
    valid = '{drfm0_valid, drfm1_valid};
    ready = '{drfm0_ready, drfm1_ready};
    req = '{drfm0_req, drfm1_req};
    hold_run[0] = act0_hold ? hold_run[0] + 1 : 0;
    hold_run[1] = act1_hold ? hold_run[1] + 1 : 0;
    if (!core_rst_n) begin
      was_valid = '{0, 0};
      was_ready = '{0, 0};
    end else begin
      for (int sub = 0; sub < 2; sub++)
        while (counted_records[sub].size() != 0)
          match_counted(sub[0], counted_records[sub].pop_front());
      if (counting && act0_valid) begin
        count_activate(1'b0, act0_addr);
        present(1'b0, act0_addr, act0_engine);
      end
      if (counting && act1_valid) begin
        count_activate(1'b1, act1_addr);
        present(1'b1, act1_addr, act1_engine);
      end
      for (int sub = 0; sub < 2; sub++) begin
        if (valid[sub] && !(was_valid[sub] && !was_ready[sub]))
          issue(sub[0], req[sub]);
        if (valid[sub] && ready[sub])
          accepted[sub]++;
        was_valid[sub] = valid[sub];
        was_ready[sub] = ready[sub];
      end
      if (fill_req_valid && fill_req_ready && !lines.exists(fill_req_addr))
        fail($sformatf("cycle %0d: fill request for %h, which is COUNTER_BASE plus the line id of no counted activate",
                       cycle, fill_req_addr));
      if (tracking && fill_rsp_valid && fill_rsp_ready)
        record_fill(fill_rsp_addr, fill_rsp_data);
    end
  end

  // stored counts that a pending crossing may have replaced: only fills whose line saw THRESHOLD
  // activates of the row from those still unserved at the previous response to the next response.
  // An activate joins a fill's pending count when its bank serves it, which a stalled bank can
  // delay past the response of the line's previous fill.
  task automatic final_check(input bit flushed, input logic [127:0] dram[logic [33:0]], input bit owned[logic [33:0]]);
    bit          rows[row_t];
    int          losses[$];
    int          reach[];
    int          sum;
    int          count;
    int          have;
    int          requests;
    int          previous;
    int          next;
    logic        sub;
    logic [23:0] addr;
    logic [33:0] line_addr;
    bit          known;
    bit          ok;
    int          checked;
    checked = 0;
    foreach (acts[row])
      rows[row] = 1;
    foreach (preloads[row])
      rows[row] = 1;
    foreach (crossings[row])
      rows[row] = 1;
    foreach (rows[row]) begin
      sub = row[24];
      addr = row[23:0];
      have = total(row);
      requests = crossings.exists(row) ? crossings[row] : 0;
      losses.delete();
      if (records.exists(row)) begin
        for (int index = 0; index < records[row].size(); index++) begin
          previous = index == 0 ? 0 : records[row][index - 1].floor;
          next = index + 1 < records[row].size() ? records[row][index + 1].snap : (acts.exists(row) ? acts[row] : 0);
          if (records[row][index].stored > 0 && next - previous >= limit())
            losses.push_back(records[row][index].stored);
        end
      end
      sum = 0;
      foreach (losses[index])
        sum += losses[index];
      reach = new[sum + 1];
      foreach (reach[index])
        reach[index] = 0;
      reach[0] = 1;
      foreach (losses[index])
        for (int value = sum; value >= losses[index]; value--)
          if (reach[value - losses[index]] != 0)
            reach[value] = 1;
      line_addr = line_address(base, line_id(sub, addr));
      known = flushed && !owned.exists(line_addr);
      count = 0;
      if (known && dram.exists(line_addr))
        count = int'(dram[line_addr][16 * counter_of(addr) +: 16]);
      ok = 0;
      for (int lost = 0; lost <= sum; lost++)
        if (reach[lost] != 0 && have - lost >= 0) begin
          if (known && count < limit() && have - lost - requests * limit() == count)
            ok = 1;
          if (!known && (have - lost) / limit() == requests)
            ok = 1;
        end
      if (!ok) begin
        string detail;
        detail = "";
        if (known)
          detail = $sformatf(", count %0d in DRAM", count);
        if (sum != 0)
          detail = {detail, $sformatf(", stored counts up to %0d may have been replaced", sum)};
        fail($sformatf("row %h of subchannel %0d: %0d activates and stored counts, %0d requests, threshold %0d%s",
                       addr, sub, have, requests, limit(), detail));
      end
      checked++;
    end
    if (flushed)
      $display("scoreboard: %0d rows checked with their counts in DRAM, %0d and %0d requests", checked, issued[0],
               issued[1]);
    else
      $display("scoreboard: %0d rows checked, %0d and %0d requests", checked, issued[0], issued[1]);
  endtask

endmodule
