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

  typedef enum {WAITING, SERVED, SPILLED} serve_t;

  // counted activates of the ordered phases, each row's crossing activates marked
  typedef struct {
    logic [23:0] addr;
    bit          crossing;
    serve_t      state;
  } ordered_t;

  // per row: counted activates, preloaded stored count, requests issued, and the fewest of them
  // that must be spills, raised whenever the row's activates cannot pay for its requests as crossings
  int           acts[row_t];
  int           preloads[row_t];
  int           requests[row_t];
  int           spills[row_t];
  int           exposed[row_t];
  longint       first_seen[row_t];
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
  ordered_t order_log[2][$];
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

  // spills by subchannel: inferred, the range of rows dropped by a rebase, SPILL_COUNTN as last read
  longint     spills_inferred[2] = '{0, 0};
  longint     rebased_low[2] = '{0, 0};
  longint     rebased_high[2] = '{0, 0};
  longint     spill_register[2] = '{-1, -1};
  bit         holds_met = 0;
  longint     both_high_last = -1;
  bit         early_spill_noted = 0;

  // +hold_unseen hides the holds from the spill checks, for the bench's own failing case
  bit         hold_unseen = 0;
  initial hold_unseen = $test$plusargs("hold_unseen");

  function automatic int limit();
    return threshold == 0 ? 1 : int'(threshold);
  endfunction

  function automatic int total(row_t row);
    return (acts.exists(row) ? acts[row] : 0) + (preloads.exists(row) ? preloads[row] : 0);
  endfunction

  function automatic longint pending();
    return expected_total - issued_total;
  endfunction

  function automatic int spills_of(row_t row);
    return spills.exists(row) ? spills[row] : 0;
  endfunction

  function automatic int requests_of(row_t row);
    return requests.exists(row) ? requests[row] : 0;
  endfunction

  // activates and stored counts that crossings may use
  function automatic int kept(row_t row);
    return total(row) - spills_of(row);
  endfunction

  function automatic bit will_cross(logic sub, logic [23:0] addr);
    return (kept({sub, addr}) + 1) % limit() == 0;
  endfunction

  function automatic int acts_of(logic sub, logic [23:0] addr);
    return acts.exists({sub, addr}) ? acts[{sub, addr}] : 0;
  endfunction

  // counted activates of the row presented while both holds were high
  function automatic int exposed_of(row_t row);
    return exposed.exists(row) ? exposed[row] : 0;
  endfunction

  // An activate presented with the holds low may still wait in its bank's input buffer when both
  // rise, and a spill takes the buffer's head. So a spill needs an activate of its row presented no
  // later than a cycle with both holds high, not one presented in such a cycle.
  function automatic bit may_spill(row_t row);
    return first_seen.exists(row) && both_high_last >= 0 && first_seen[row] <= both_high_last;
  endfunction

  task automatic clear();
    acts.delete();
    preloads.delete();
    requests.delete();
    spills.delete();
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
    foreach (order_log[sub])
      order_log[sub].delete();
    exposed.delete();
    first_seen.delete();
    spills_inferred = '{0, 0};
    rebased_low = '{0, 0};
    rebased_high = '{0, 0};
    spill_register = '{-1, -1};
    holds_met = 0;
    both_high_last = -1;
    early_spill_noted = 0;
  endtask

  // every count is zero: start the books again under a new threshold
  // The rows dropped here are not checked at the end, so their spills are kept as a range.
  task automatic rebase();
    foreach (requests[row]) begin
      rebased_low[row[24]] += spills_of(row);
      if (may_spill(row))
        rebased_high[row[24]] += requests[row] < acts_of(row[24], row[23:0]) ? requests[row] : acts_of(row[24], row[23:0]);
    end
    acts.delete();
    preloads.delete();
    requests.delete();
    spills.delete();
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

  task automatic count_activate(input logic sub, input logic [23:0] addr, input bit both_held);
    row_t row;
    logic [21:0] line;
    ordered_t    entry;
    row = {sub, addr};
    acts[row] = (acts.exists(row) ? acts[row] : 0) + 1;
    if (both_held)
      exposed[row] = exposed_of(row) + 1;
    if (!first_seen.exists(row))
      first_seen[row] = cycle;
    entry.addr = addr;
    entry.crossing = kept(row) % limit() == 0;
    entry.state = WAITING;
    if (entry.crossing)
      expected_total++;
    if (ordered)
      order_log[sub].push_back(entry);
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

  // The first request that the row's activates cannot pay for as a crossing is a spill. Spills and
  // crossings look alike, so this is the fewest spills; the final check allows more where counts fit.
  task automatic issue(input logic sub, input logic [24:0] req);
    row_t  row;
    drfm_t entry;
    int    made;
    int    spilled;
    row = {sub, req[23:0]};
    issued[sub]++;
    issued_total++;
    entry.sub = sub;
    entry.req = req;
    entry.cycle = cycle;
    drfm_log.push_back(entry);
    made = requests_of(row) + 1;
    requests[row] = made;
    spilled = 0;
    if (!acts.exists(row) && !preloads.exists(row)) begin
      fail($sformatf("cycle %0d: request %h on drfm%0d for a row never activated", cycle, req, sub));
    end else begin
      while ((made - spills_of(row)) * limit() + spills_of(row) > total(row) && spills_of(row) < made) begin
        // the spill is one more request, and its activate may have been due to make a crossing
        if (kept(row) > 0 && kept(row) % limit() == 0)
          expected_total--;
        expected_total++;
        spills[row] = spills_of(row) + 1;
        spilled++;
      end
      if (spills_of(row) > acts_of(sub, req[23:0]) || (made - spills_of(row)) * limit() + spills_of(row) > total(row))
        fail($sformatf("cycle %0d: request %h on drfm%0d is request %0d of a row with %0d activates and %0d stored, threshold %0d: neither a crossing nor a spill",
                       cycle, req, sub, made, acts_of(sub, req[23:0]), total(row) - acts_of(sub, req[23:0]), limit()));
    end
    spills_inferred[sub] += spilled;
    if (spilled != 0 && !may_spill(row) && !early_spill_noted) begin
      early_spill_noted = 1;
      fail($sformatf("cycle %0d: request %h on drfm%0d is a spill of a row with no activate presented by the last cycle with both holds high",
                     cycle, req, sub));
    end
    if (ordered) begin
      check_order(sub, req, spilled);
    end else begin
      order_log[0].delete();
      order_log[1].delete();
    end
    if (!all_bank_either && req[24] != all_bank)
      fail($sformatf("cycle %0d: request %h on drfm%0d has bit 24 = %0d, CONTROL.drfm_all_bank = %0d",
                     cycle, req, sub, req[24], all_bank));
    check_rate(sub);
  endtask

  // A crossing must be the next crossing activate presented. A spill leaves that order alone: it takes
  // its row's earliest activate still waiting and moves each later crossing of the row on by one activate.
  task automatic check_order(input logic sub, input logic [24:0] req, input int spilled);
    int head;
    int target;
    int next;
    head = -1;
    foreach (order_log[sub][index])
      if (head < 0 && order_log[sub][index].crossing && order_log[sub][index].state == WAITING)
        head = index;
    if (spilled == 0) begin
      if (head < 0 || order_log[sub][head].addr != req[23:0])
        fail($sformatf("cycle %0d: request %h on drfm%0d out of crossing order, expected %h", cycle, req, sub,
                       head < 0 ? 24'hFFFFFF : order_log[sub][head].addr));
      else
        for (int index = 0; index < head; index++)
          if (order_log[sub][index].addr == req[23:0] && order_log[sub][index].state == WAITING)
            order_log[sub][index].state = SERVED;
      if (head >= 0)
        order_log[sub][head].state = SERVED;
    end
    repeat (spilled) begin
      target = -1;
      foreach (order_log[sub][index])
        if (target < 0 && order_log[sub][index].addr == req[23:0] && order_log[sub][index].state == WAITING)
          target = index;
      // an activate presented before the ordered phase began
      if (target < 0)
        break;
      for (int index = order_log[sub].size() - 1; index >= target; index--)
        if (order_log[sub][index].addr == req[23:0] && order_log[sub][index].crossing) begin
          order_log[sub][index].crossing = 0;
          next = index + 1;
          while (next < order_log[sub].size() && order_log[sub][next].addr != req[23:0])
            next++;
          if (next < order_log[sub].size())
            order_log[sub][next].crossing = 1;
        end
      order_log[sub][target].state = SPILLED;
    end
    while (order_log[sub].size() != 0 && order_log[sub][0].state != WAITING)
      void'(order_log[sub].pop_front());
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
    if (tracking && core_rst_n && act0_hold && act1_hold && !hold_unseen) begin
      holds_met = 1;
      both_high_last = cycle;
    end
    if (!core_rst_n) begin
      was_valid = '{0, 0};
      was_ready = '{0, 0};
    end else begin
      for (int sub = 0; sub < 2; sub++)
        while (counted_records[sub].size() != 0)
          match_counted(sub[0], counted_records[sub].pop_front());
      if (counting && act0_valid) begin
        count_activate(1'b0, act0_addr, act0_hold && act1_hold && !hold_unseen);
        present(1'b0, act0_addr, act0_engine);
      end
      if (counting && act1_valid) begin
        count_activate(1'b1, act1_addr, act0_hold && act1_hold && !hold_unseen);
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
  // Each row must fit some number of spills, from those inferred to as many as its requests and
  // activates allow, and each SPILL_COUNTN within the sums of the fewest and the most that fit.
  task automatic final_check(input bit flushed, input logic [127:0] dram[logic [33:0]], input bit owned[logic [33:0]]);
    bit          rows[row_t];
    int          losses[$];
    int          reach[];
    int          sum;
    int          count;
    int          have;
    int          made;
    int          most;
    int          left;
    int          low;
    int          high;
    int          previous;
    int          next;
    longint      spill_low[2];
    longint      spill_high[2];
    int          early_rows;
    int          early_spills;
    logic        sub;
    logic [23:0] addr;
    logic [33:0] line_addr;
    bit          known;
    bit          fits;
    int          checked;
    checked = 0;
    early_rows = 0;
    early_spills = 0;
    spill_low = rebased_low;
    spill_high = rebased_high;
    foreach (acts[row])
      rows[row] = 1;
    foreach (preloads[row])
      rows[row] = 1;
    foreach (requests[row])
      rows[row] = 1;
    foreach (rows[row]) begin
      sub = row[24];
      addr = row[23:0];
      have = total(row);
      made = requests_of(row);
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

      // spills take activates only, of rows with an activate waiting while both holds were high
      most = made < acts_of(sub, addr) ? made : acts_of(sub, addr);
      if (!may_spill(row))
        most = 0;
      low = -1;
      high = -1;
      for (int lost = 0; lost <= sum; lost++)
        if (reach[lost] != 0)
          for (int spilled = spills_of(row); spilled <= most; spilled++) begin
            left = have - lost - spilled;
            fits = 0;
            if (left >= 0 && known && count < limit() && left - (made - spilled) * limit() == count)
              fits = 1;
            if (left >= 0 && !known && left / limit() == made - spilled)
              fits = 1;
            if (fits && (low < 0 || spilled < low))
              low = spilled;
            if (fits && spilled > high)
              high = spilled;
          end
      if (low < 0) begin
        string detail;
        detail = "";
        if (known)
          detail = $sformatf(", count %0d in DRAM", count);
        if (sum != 0)
          detail = {detail, $sformatf(", stored counts up to %0d may have been replaced", sum)};
        if (spills_of(row) != 0)
          detail = {detail, $sformatf(", at least %0d of the requests spills", spills_of(row))};
        fail($sformatf("row %h of subchannel %0d: %0d activates and stored counts, %0d requests, threshold %0d%s",
                       addr, sub, have, made, limit(), detail));
      end else begin
        spill_low[sub] += low;
        spill_high[sub] += high;
        if (low > 0 && exposed_of(row) == 0) begin
          early_rows++;
          early_spills += low;
        end
      end
      checked++;
    end
    if (flushed)
      $display("scoreboard: %0d rows checked with their counts in DRAM, %0d and %0d requests", checked, issued[0],
               issued[1]);
    else
      $display("scoreboard: %0d rows checked, %0d and %0d requests", checked, issued[0], issued[1]);

    if (early_rows != 0)
      $display("spills: %0d rows with %0d or more spills had no activate presented while both holds were high",
               early_rows, early_spills);
    for (int index = 0; index < 2; index++) begin
      if (spill_register[index] < 0)
        $display("spills on subchannel %0d: %0d inferred from the requests, %0d to %0d fit the counts, SPILL_COUNT%0d not read",
                 index, spills_inferred[index], spill_low[index], spill_high[index], index);
      else
        $display("spills on subchannel %0d: %0d inferred from the requests, %0d to %0d fit the counts, SPILL_COUNT%0d %0d",
                 index, spills_inferred[index], spill_low[index], spill_high[index], index, spill_register[index]);
      if (spill_low[index] != spill_high[index])
        $display("note: some requests of subchannel %0d fit as either a spill or a crossing, so SPILL_COUNT%0d is checked against a range",
                 index, index);
      if (spill_register[index] >= 0 && (spill_register[index] < spill_low[index] ||
                                         spill_register[index] > spill_high[index]))
        fail($sformatf("SPILL_COUNT%0d reads %0d, the requests and counts of subchannel %0d allow %0d to %0d spills",
                       index, spill_register[index], index, spill_low[index], spill_high[index]));
    end
  endtask

endmodule
