module rhm_tb_controller (
  input  logic         core_clk,
  input  longint       cycle,
  input  logic         core_rst_n,
  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [33:0]  fill_req_addr,
  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [33:0]  fill_rsp_addr,
  output logic [127:0] fill_rsp_data,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [33:0]  wb_addr,
  input  logic [127:0] wb_data
);

  import rhm_tb_pkg::*;

  localparam int LATENCY_LIMIT = 256;
  localparam int FILLS_LIMIT = 32;

  typedef struct {
    logic [33:0]  addr;
    logic [127:0] data;
    longint       accepted;
    longint       due;
    bit           held;
    bit           stale;
    bit           opened;
    longint       ticket;
    longint       row_due;
  } fill_t;

  typedef struct {
    logic [33:0]  addr;
    logic [127:0] data;
  } line_t;

  // dram line store and line ownership
  logic [127:0] dram[logic [33:0]];
  bit           owned[logic [33:0]];
  bit           installed[logic [33:0]];

  fill_t       outstanding[$];
  bit          presenting = 0;
  logic [33:0] presented_addr = '0;
  longint      presented_since = 0;
  bit          holding = 0;
  bit          poison = 0;
  logic [127:0] poison_data = '0;
  int unsigned latency_min = 1;
  int unsigned latency_max = 1;
  int unsigned req_ready_percent = 100;
  int unsigned wb_ready_percent = 100;
  int unsigned response_limit = 1000;
  int unsigned random_state = 32'h0BAD_CAFE;
  longint      fills_accepted = 0;
  longint      writebacks_accepted = 0;
  longint      stale_dropped = 0;
  logic [33:0] fill_log[$];
  line_t       wb_log[$];

  // rows of the counter region: every fill and writeback needs an engine activate when enabled
  bit           rows_closed = 0;
  logic [23:0]  region_rows[2][$];
  int unsigned  row_delay = 0;
  row_request_t row_requests[$];
  longint       tickets = 0;
  bit           wb_asked = 0;
  bit           wb_open = 0;
  longint       wb_ticket = -1;
  bit           rows_held[2] = '{0, 0};

  initial begin
    fill_req_ready = 1'b1;
    fill_rsp_valid = 1'b0;
    fill_rsp_addr = '0;
    fill_rsp_data = '0;
    wb_ready = 1'b1;
  end

  // As a conditional expression this read gave a line never written the
  // array's random default under random initial values, so it is spelt out.
  function automatic logic [127:0] read_line(logic [33:0] addr);
    if (dram.exists(addr))
      return dram[addr];
    return '0;
  endfunction

  task automatic write_line(input logic [33:0] addr, input logic [127:0] data);
    if (owned.exists(addr))
      fail($sformatf("bench: line %h written while the engine holds it", addr));
    dram[addr] = data;
  endtask

  task automatic clear_dram();
    dram.delete();
  endtask

  task automatic hold_fills();
    holding = 1;
  endtask

  // held responses return one each cycle, the last accepted first
  task automatic release_fills(input bit reverse);
    int order;
    holding = 0;
    order = 0;
    if (reverse) begin
      for (int index = outstanding.size() - 1; index >= 0; index--)
        if (outstanding[index].held) begin
          outstanding[index].held = 0;
          outstanding[index].due = cycle + 1 + order;
          order++;
        end
    end else begin
      foreach (outstanding[index])
        if (outstanding[index].held) begin
          outstanding[index].held = 0;
          outstanding[index].due = cycle + 1 + order;
          order++;
        end
    end
  endtask

  task automatic set_latency(input int unsigned low, input int unsigned high);
    latency_min = low;
    latency_max = high < low ? low : high;
  endtask

  task automatic set_ready(input int unsigned req_percent, input int unsigned wb_percent);
    req_ready_percent = req_percent;
    wb_ready_percent = wb_percent;
  endtask

  task automatic set_seed(input int unsigned seed);
    random_state = seed == 0 ? 32'h0BAD_CAFE : seed;
  endtask

  task automatic set_poison(input bit enable, input logic [127:0] data);
    poison = enable;
    poison_data = data;
  endtask

  task automatic close_rows(input bit enable, input int unsigned delay);
    rows_closed = enable;
    row_delay = delay;
  endtask

  // rows on a held subchannel are asked for only once it is released
  task automatic hold_rows(input logic sub, input bit enable);
    rows_held[sub] = enable;
  endtask

  // the line's row lies on the subchannel of its address bit 0
  function automatic row_request_t row_of(logic [33:0] addr, bit writeback);
    row_request_t request;
    logic [23:0]  rows[$];
    int           index;
    rows = addr[0] ? region_rows[1] : region_rows[0];
    index = int'(addr[3:1]) % rows.size();
    request.sub = addr[0];
    request.addr = rows[index];
    request.ticket = tickets++;
    request.writeback = writeback;
    return request;
  endfunction

  task automatic row_opened(input longint ticket);
    foreach (outstanding[index])
      if (outstanding[index].ticket == ticket)
        outstanding[index].opened = 1;
    if (wb_asked && wb_ticket == ticket)
      wb_open = 1;
  endtask

  function automatic int busy();
    return outstanding.size();
  endfunction

  function automatic int held();
    int count;
    count = 0;
    foreach (outstanding[index])
      if (outstanding[index].held)
        count++;
    return count;
  endfunction

  function automatic bit holds_line(logic [33:0] addr);
    return owned.exists(addr);
  endfunction

  function automatic bit random_level(int unsigned percent);
    if (percent >= 100)
      return 1'b1;
    return pick(random_state, 100) < percent;
  endfunction

  // a core reset loses the engine's lines and turns every fill in flight stale
  task automatic lose_lines();
    owned.delete();
    installed.delete();
    foreach (outstanding[index]) begin
      outstanding[index].stale = 1;
      outstanding[index].held = 0;
      if (poison)
        outstanding[index].data = poison_data;
    end
    if (presenting && poison) begin
      foreach (outstanding[index])
        if (outstanding[index].addr == presented_addr)
          fill_rsp_data <= poison_data;
    end
  endtask

  // the ports take one transfer every other cycle, so the controller leaves a gap after each
  always @(posedge core_clk) begin
    int chosen;
    longint due;
    bit fill_gap;
    bit rsp_gap;
    bit wb_gap;
    fill_gap = fill_req_valid && fill_req_ready;
    rsp_gap = fill_rsp_valid && fill_rsp_ready;
    wb_gap = wb_valid && wb_ready;
    if (!core_rst_n) begin
      lose_lines();
      wb_asked = 0;
      wb_open = 0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        fill_t entry;
        if (owned.exists(fill_req_addr))
          fail($sformatf("fill request for line %h, which the engine holds and has not written back", fill_req_addr));
        foreach (outstanding[index])
          if (outstanding[index].addr == fill_req_addr)
            fail($sformatf("second fill request for line %h while one is in flight", fill_req_addr));
        owned[fill_req_addr] = 1;
        entry.addr = fill_req_addr;
        entry.data = read_line(fill_req_addr);
        entry.accepted = cycle;
        entry.due = cycle + latency_min + pick(random_state, latency_max - latency_min + 1);
        if (entry.due > cycle + LATENCY_LIMIT - 6)
          entry.due = cycle + LATENCY_LIMIT - 6;
        entry.held = holding;
        entry.stale = 0;
        entry.opened = !rows_closed;
        entry.ticket = -1;
        entry.row_due = cycle + row_delay;
        outstanding.push_back(entry);
        fills_accepted++;
        fill_log.push_back(fill_req_addr);
        if (outstanding.size() > FILLS_LIMIT)
          fail($sformatf("%0d fills outstanding, more than HAZARD_ENTRIES can be", outstanding.size()));
      end
      if (wb_valid && wb_ready) begin
        line_t line;
        if (!owned.exists(wb_addr))
          fail($sformatf("writeback of line %h, which the engine does not hold", wb_addr));
        else if (!installed.exists(wb_addr))
          fail($sformatf("writeback of line %h before its fill returned", wb_addr));
        if (rows_closed && !wb_open)
          fail($sformatf("bench: writeback of line %h taken before its row was opened", wb_addr));
        wb_asked = 0;
        wb_open = 0;
        owned.delete(wb_addr);
        installed.delete(wb_addr);
        dram[wb_addr] = wb_data;
        line.addr = wb_addr;
        line.data = wb_data;
        wb_log.push_back(line);
        writebacks_accepted++;
      end
    end

    if (presenting && fill_rsp_ready && core_rst_n) begin
      for (int index = 0; index < outstanding.size(); index++)
        if (outstanding[index].addr == presented_addr) begin
          if (outstanding[index].stale)
            stale_dropped++;
          else
            installed[presented_addr] = 1;
          outstanding.delete(index);
          break;
        end
      presenting = 0;
    end

    // rows are asked for in order of acceptance, after the row delay
    foreach (outstanding[index])
      if (!outstanding[index].opened && outstanding[index].ticket < 0 && outstanding[index].row_due <= cycle &&
          !rows_held[outstanding[index].addr[0]]) begin
        row_request_t request;
        request = row_of(outstanding[index].addr, 0);
        outstanding[index].ticket = request.ticket;
        row_requests.push_back(request);
      end
    if (rows_closed && core_rst_n && wb_valid && !wb_asked && !wb_gap && !rows_held[wb_addr[0]]) begin
      row_request_t request;
      request = row_of(wb_addr, 1);
      wb_asked = 1;
      wb_ticket = request.ticket;
      row_requests.push_back(request);
    end

    foreach (outstanding[index])
      if (!outstanding[index].opened && cycle - outstanding[index].accepted > LATENCY_LIMIT - 6)
        fail($sformatf("bench: row of fill %h not opened within %0d cycles", outstanding[index].addr, LATENCY_LIMIT));
    foreach (outstanding[index])
      if (outstanding[index].held && cycle - outstanding[index].accepted > LATENCY_LIMIT - 6)
        fail($sformatf("bench: fill %h held past %0d cycles", outstanding[index].addr, LATENCY_LIMIT));
    if (presenting && cycle - presented_since > response_limit)
      fail($sformatf("fill response %h not accepted for %0d cycles", presented_addr, response_limit));

    if (!presenting && rsp_gap) begin
      fill_rsp_valid <= 1'b0;
    end else if (!presenting) begin
      chosen = -1;
      due = 0;
      foreach (outstanding[index])
        if (!outstanding[index].held && outstanding[index].opened && outstanding[index].due <= cycle + 1 &&
            (chosen < 0 || outstanding[index].due < due)) begin
          chosen = index;
          due = outstanding[index].due;
        end
      if (chosen >= 0) begin
        presenting = 1;
        presented_addr = outstanding[chosen].addr;
        presented_since = cycle + 1;
        fill_rsp_valid <= 1'b1;
        fill_rsp_addr <= outstanding[chosen].addr;
        fill_rsp_data <= outstanding[chosen].data;
      end else begin
        fill_rsp_valid <= 1'b0;
      end
    end
    fill_req_ready <= !fill_gap && random_level(req_ready_percent);
    wb_ready <= !wb_gap && random_level(wb_ready_percent) && (!rows_closed || wb_open);
  end

endmodule
