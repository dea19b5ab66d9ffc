module rhm_tb_scheduler (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        act_hold,
  output logic        act_valid,
  output logic [23:0] act_addr,
  output logic        act_engine,
  output logic        drfm_ready
);

  import rhm_tb_pkg::*;

  // the scheduler answers hold after exactly RESPONSE cycles, the longest time allowed
  localparam int RESPONSE = 6;

  logic [23:0] waiting[$];
  longint      stamps[$];
  logic [23:0] stream_rows[$];
  bit          streaming = 0;
  bit          stop_on_hold = 0;
  int          stream_index = 0;
  logic [RESPONSE-2:0] hold_history = '1;
  longint      last_sent = -16;
  longint      pushed = 0;
  longint      presented = 0;
  longint      hold_blocked = 0;
  logic [23:0] poke_addr = '0;
  longint      poke_stamp = 0;
  bit          poking = 0;
  int unsigned ready_percent = 100;
  int unsigned ready_state = 32'h1234_5678;
  row_request_t engine_waiting[$];
  longint      engine_stamps[$];
  longint      opened[$];
  longint      engine_presented = 0;
  longint      engine_in_hold = 0;
  bit          ignore_hold = 0;

  initial begin
    act_valid = 1'b0;
    act_addr = '0;
    act_engine = 1'b0;
    drfm_ready = 1'b1;
  end

  // ignore_hold breaks the response rule, for the bench's own failing case
  function automatic bit hold_allows();
    return ignore_hold || !(act_hold && (&hold_history));
  endfunction

  task automatic push(input logic [23:0] addr);
    waiting.push_back(addr);
    stamps.push_back(cycle);
    pushed++;
  endtask

  // returns once the activate has been presented
  task automatic send(input logic [23:0] addr);
    longint number;
    number = pushed;
    push(addr);
    while (presented <= number)
      @(posedge core_clk);
  endtask

  task automatic flush();
    waiting.delete();
    stamps.delete();
    streaming = 0;
    pushed = presented;
  endtask

  // engine activates are presented whatever hold says, and are never flushed
  task automatic engine(input row_request_t request);
    engine_waiting.push_back(request);
    engine_stamps.push_back(cycle);
  endtask

  // a writeback lost in a core reset needs no row
  task automatic drop_writebacks();
    for (int index = engine_waiting.size() - 1; index >= 0; index--)
      if (engine_waiting[index].writeback) begin
        engine_waiting.delete(index);
        engine_stamps.delete(index);
      end
  endtask

  task automatic start_stream(input bit until_hold);
    stream_index = 0;
    stop_on_hold = until_hold;
    streaming = stream_rows.size() != 0;
  endtask

  task automatic stop_stream();
    streaming = 0;
  endtask

  // presented in the next cycle whatever hold says, for activates the engine must ignore
  task automatic poke(input logic [23:0] addr);
    poke_addr = addr;
    poke_stamp = cycle;
    poking = 1;
  endtask

  task automatic set_ready(input int unsigned percent, input int unsigned seed);
    ready_percent = percent;
    if (seed != 0)
      ready_state = seed;
  endtask

  function automatic bit idle();
    return waiting.size() == 0 && !streaming && engine_waiting.size() == 0;
  endfunction

  always @(posedge core_clk) begin
    bit spacing_ok;
    spacing_ok = cycle + 1 - last_sent >= 2;
    hold_history <= {hold_history[RESPONSE-3:0], act_hold};
    act_valid <= 1'b0;
    act_engine <= 1'b0;
    drfm_ready <= ready_percent >= 100 ? 1'b1 : pick(ready_state, 100) < ready_percent;
    if (poking && poke_stamp < cycle) begin
      act_valid <= 1'b1;
      act_addr <= poke_addr;
      poking = 0;
      last_sent = cycle + 1;
    end else if (spacing_ok && engine_waiting.size() != 0 && engine_stamps[0] < cycle) begin
      act_valid <= 1'b1;
      act_engine <= 1'b1;
      act_addr <= engine_waiting[0].addr;
      opened.push_back(engine_waiting[0].ticket);
      void'(engine_waiting.pop_front());
      void'(engine_stamps.pop_front());
      last_sent = cycle + 1;
      engine_presented++;
      if (!hold_allows())
        engine_in_hold++;
    end else if (!hold_allows()) begin
      if (waiting.size() != 0 || streaming)
        hold_blocked++;
      if (streaming && stop_on_hold)
        streaming = 0;
    end else if (spacing_ok) begin
      if (waiting.size() != 0 && stamps[0] < cycle) begin
        act_valid <= 1'b1;
        act_addr <= waiting.pop_front();
        void'(stamps.pop_front());
        last_sent = cycle + 1;
        presented++;
      end else if (waiting.size() == 0 && streaming) begin
        act_valid <= 1'b1;
        act_addr <= stream_rows[stream_index];
        stream_index = (stream_index + 1) % stream_rows.size();
        last_sent = cycle + 1;
        presented++;
        pushed++;
      end
    end
  end

endmodule
