const
  LINES: 3;
  BANKS: 2;
  ENTRIES: 2;
  THRESHOLD: 1;
  FREE_FOR_UPDATE: 1;

  -- normal activates presented after hold rises, and the fill and writeback
  -- credit
  WINDOW: 1;
  CREDIT: 2;

  -- fill credit taken at allocation: an update starts only while the records
  -- owed leave room for a fill and a victim, and fill requests never wait
  CREDIT_AT_ALLOCATION: true;

  -- a crowded bank refused the credit takes its head without allocating:
  -- a miss without an entry is spilled, leaving as a DRFM request of its row
  -- without being counted. The earlier rule let a crowded bank update
  -- without the credit, at the cost of one FIFO place for the fill of such
  -- an exempt allocation.
  SPILL: true;
  EXEMPT_RECORDS: 1;
  FIFO_DEPTH: WINDOW + CREDIT + (CREDIT_AT_ALLOCATION & !SPILL ? EXEMPT_RECORDS : 0);

  -- after the hold condition rises one more record reaches X, either the one
  -- between A and X or a FIFO head moved on the registered condition
  LATE: 1;
  BUFFER_HOLD: 2;

  -- the FIFO drains above the hold level up to the crowded level, after
  -- which its head and the record between A and X may still arrive
  BUFFER_CROWDED: BUFFER_HOLD + WINDOW;
  BUFFER_DEPTH: BUFFER_CROWDED + 2 * LATE;

  -- one kept entry for the late record, one for a reservation granted in the
  -- cycle of a crossing at X
  QUEUE_LIMIT: 2;
  QUEUE_DEPTH: QUEUE_LIMIT + LATE + 1;

  -- update reservations granted while an install waits for its own
  WAIT_BOUND: 2;

  -- the row opened for a fill or writeback has its counter on this line, or
  -- on any line, so that engine activates can miss in a crowded bank
  ENGINE_LINE: 1;
  ENGINE_MISSES: true;

  -- a fill response, once presented, is held until accepted, and it waits
  -- while its bank's install slot is full, which stops the responses behind it
  RESPONSE_HELD: true;

  -- the scheduler presents engine activates whatever the state of hold
  ENGINE_ACTIVATES_IGNORE_HOLD: true;

  -- an install that does not fit stops update reservations until it starts
  STARVED_MARK: true;

  -- an install waiting for writeback room neither stops its bank's updates
  -- nor keeps the starved mark set
  UPDATES_WHILE_INSTALL_WAITS: true;
  MARK_NEEDS_WRITEBACK_ROOM: true;

  -- the records in the FIFO use credit, and so does a fill request from its
  -- load into the port register
  CREDIT_COUNTS_FIFO: true;
  CREDIT_COUNTS_REQUEST: true;

  -- proposed rules, off as the specification stands: the writeback rule
  -- counts every fill not yet answered, queued ones too, and a crowded bank
  -- updates without the credit only while the FIFO has room beyond the
  -- window for a fill and a victim
  WRITEBACK_COUNTS_QUEUED_FILLS: false;
  EXEMPT_NEEDS_ROOM: false;

  -- the FIFO head moves before anything else happens whenever it may, the
  -- other extreme from the free order that the model otherwise allows
  FIFO_EAGER: false;

type
  line_t: 0..LINES - 1;
  bank_t: 0..BANKS - 1;
  entry_index_t: 0..ENTRIES - 1;
  count_t: 0..THRESHOLD - 1;
  sum_t: 0..2 * THRESHOLD;
  need_t: 0..2;

  entry_state_t: enum { FREE, FILL_QUEUED, FILL_SENT, DATA_READY, INSTALLING };

  entry_t: record
    state: entry_state_t;
    line: line_t;
    pending: count_t;
    mark: boolean;
    crossing: 0..1;
    reserved: need_t;
  end;

  way_state_t: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    data: count_t;
  end;

  operation_t: enum { IDLE, INSTALL };

  copy_t: record
    line: line_t;
    data: count_t;
  end;

  fill_t: record
    line: line_t;
    data: count_t;
    opened: boolean;
  end;

  row_ghost_t: record
    count: count_t;
    owed: 0..1;
    window: boolean;
    base: count_t;
    pending: count_t;
    restarted: boolean;
  end;

var
  quiet: boolean;

  window: 0..WINDOW;
  late: 0..LATE;
  fifo_late: 0..LATE;
  fifo: array[0..FIFO_DEPTH - 1] of line_t;
  fifo_count: 0..FIFO_DEPTH;

  ways: array[bank_t] of way_state_t;
  buffer: array[bank_t] of array[0..BUFFER_DEPTH - 1] of line_t;
  buffer_count: array[bank_t] of 0..BUFFER_DEPTH;
  operation: array[bank_t] of operation_t;
  install_slot: array[bank_t] of count_t;

  entries: array[entry_index_t] of entry_t;
  fill_request: entry_index_t;
  fills: array[entry_index_t] of fill_t;
  fill_count: 0..ENTRIES;
  presenting: boolean;
  presented_line: line_t;

  writeback_buffered: boolean;
  writeback_buffer: copy_t;
  writeback_presented: boolean;
  writeback_opened: boolean;
  writeback_port: copy_t;

  occupancy: 0..QUEUE_DEPTH;
  reservations: 0..QUEUE_DEPTH;
  starved: boolean;

  dram: array[line_t] of count_t;
  ghost: array[line_t] of row_ghost_t;
  waiting: array[bank_t] of boolean;
  waited: 0..WAIT_BOUND;

-- lookups

-- lines 0 and 2 share the way of bank 0, line 1 has bank 1 to itself
function bank(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function queue_full(): boolean;
begin
  return occupancy + reservations >= QUEUE_LIMIT;
end;

function buffers_full(): boolean;
begin
  return exists b: bank_t do buffer_count[b] >= BUFFER_HOLD endexists;
end;

function hold_condition(): boolean;
begin
  return queue_full() | buffers_full();
end;

function fifo_waits(): boolean;
begin
  return queue_full()
       | exists b: bank_t do buffer_count[b] >= BUFFER_CROWDED endexists;
end;

function hold(): boolean;
begin
  return hold_condition() | fifo_count > 0;
end;

function fifo_settled(): boolean;
begin
  return !FIFO_EAGER | fifo_count = 0 | (fifo_waits() & fifo_late = 0);
end;

function grants(need: need_t): boolean;
begin
  return occupancy + reservations + need <= QUEUE_LIMIT;
end;

function has_entry(line: line_t): boolean;
begin
  return exists e: entry_index_t do
    entries[e].state != FREE & entries[e].line = line
  endexists;
end;

function entry_for(line: line_t): entry_index_t;
begin
  for e: entry_index_t do
    if entries[e].state != FREE & entries[e].line = line then
      return e;
    endif;
  endfor;
  error "line has no entry";
end;

function takes_merges(e: entry_index_t): boolean;
begin
  return entries[e].state = FILL_QUEUED
       | entries[e].state = FILL_SENT
       | entries[e].state = DATA_READY;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_index_t do
    if entries[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function ready(b: bank_t): boolean;
begin
  return exists e: entry_index_t do
    entries[e].state = DATA_READY & bank(entries[e].line) = b
  endexists;
end;

function ready_entry(b: bank_t): entry_index_t;
begin
  for e: entry_index_t do
    if entries[e].state = DATA_READY & bank(entries[e].line) = b then
      return e;
    endif;
  endfor;
  error "no entry is ready";
end;

function installing_entry(b: bank_t): entry_index_t;
begin
  for e: entry_index_t do
    if entries[e].state = INSTALLING & bank(entries[e].line) = b then
      return e;
    endif;
  endfor;
  error "no install in flight";
end;

-- the start rules name touched counters plus two, and the second extra entry
-- covers a merge at X in the start cycle, which a step of this model cannot
-- take, so one counter needs two entries
function install_need(e: entry_index_t): need_t;
begin
  if entries[e].pending > 0 | entries[e].mark then
    return 2;
  endif;
  return 1;
end;

function writeback_held(line: line_t): boolean;
begin
  return (writeback_buffered & writeback_buffer.line = line)
       | (writeback_presented & writeback_port.line = line);
end;

-- fills and writebacks whose engine activates may still come, with the
-- FIFO records
function records_in_use(): 0..ENTRIES + 2 + FIFO_DEPTH;
var used: 0..ENTRIES + 2 + FIFO_DEPTH;
begin
  used := fill_count;
  if WRITEBACK_COUNTS_QUEUED_FILLS then
    for e: entry_index_t do
      if entries[e].state = FILL_QUEUED then
        used := used + 1;
      endif;
    endfor;
  elsif CREDIT_COUNTS_REQUEST & !isundefined(fill_request) then
    used := used + 1;
  endif;
  if CREDIT_COUNTS_FIFO then
    used := used + fifo_count;
  endif;
  if writeback_presented then
    used := used + 1;
  endif;
  return used;
end;

function credit_free(): boolean;
begin
  return records_in_use() <= CREDIT - 1;
end;

-- with the credit taken at allocation a writeback needs only a FIFO place
-- beyond the window, because its victim was counted when its entry was
-- allocated. Waiting for the credit instead can hold the writeback buffer
-- full while the FIFO waits for a crowded bank short of entries.
function writeback_room(): boolean;
begin
  if CREDIT_AT_ALLOCATION then
    return records_in_use() <= FIFO_DEPTH - WINDOW - 1;
  endif;
  return credit_free();
end;

-- the FIFO records, fills not yet answered, victims of installs not yet
-- started and writebacks not yet accepted, as the engine counts them
function records_owed(): 0..FIFO_DEPTH + 2 * ENTRIES + 2;
var count: 0..FIFO_DEPTH + 2 * ENTRIES + 2;
begin
  count := fifo_count + fill_count;
  for e: entry_index_t do
    if entries[e].state = FILL_QUEUED then
      count := count + 1;
    endif;
    if entries[e].state = FILL_QUEUED | entries[e].state = FILL_SENT | entries[e].state = DATA_READY then
      count := count + 1;
    endif;
  endfor;
  if writeback_buffered then
    count := count + 1;
  endif;
  if writeback_presented then
    count := count + 1;
  endif;
  return count;
end;

function update_credit(b: bank_t): boolean;
begin
  return !CREDIT_AT_ALLOCATION
       | (!SPILL & buffer_count[b] >= BUFFER_CROWDED
          & (!EXEMPT_NEEDS_ROOM | records_in_use() + 2 <= FIFO_DEPTH - WINDOW))
       | records_owed() + 2 <= CREDIT;
end;

function any_waiting(): boolean;
begin
  return exists b: bank_t do waiting[b] endexists;
end;

-- an install that could start, with writeback room
function startable(b: bank_t): boolean;
begin
  return ready(b) & !writeback_buffered;
end;

function stops_updates(b: bank_t): boolean;
begin
  if UPDATES_WHILE_INSTALL_WAITS then
    return startable(b);
  endif;
  return ready(b);
end;

function keeps_mark(b: bank_t): boolean;
begin
  if MARK_NEEDS_WRITEBACK_ROOM then
    return startable(b);
  endif;
  return ready(b);
end;

-- reference counts

procedure ghost_count_activate(line: line_t);
begin
  alias g: ghost[line] do
    if g.count = THRESHOLD - 1 then
      assert g.owed = 0 "crossing dropped";
      g.count := 0;
      g.owed := 1;
    else
      g.count := g.count + 1;
    endif;
  endalias;
end;

procedure ghost_pending_activate(line: line_t);
var sum: sum_t;
begin
  alias g: ghost[line] do
    if !g.window then
      assert g.owed = 0 "fill window opens with a crossing owed";
      g.window := true;
      g.base := g.count;
      g.pending := 0;
      g.restarted := false;
    endif;

    if g.pending = THRESHOLD - 1 then
      g.count := 0;
      g.pending := 0;
      g.restarted := true;
      g.owed := 1;
    else
      g.pending := g.pending + 1;
      if g.restarted then
        g.count := g.pending;
      else
        sum := g.base + g.pending;
        if sum = THRESHOLD then
          assert g.owed = 0 "crossing dropped";
          g.owed := 1;
        endif;
        if sum >= THRESHOLD then
          g.count := sum - THRESHOLD;
        else
          g.count := sum;
        endif;
      endif;
    endif;
  endalias;
end;

procedure ghost_close_window(line: line_t);
begin
  ghost[line].window := false;
  undefine ghost[line].base;
  undefine ghost[line].pending;
  undefine ghost[line].restarted;
end;

procedure raise(line: line_t);
begin
  assert ghost[line].owed = 1 "crossing raised twice";
  ghost[line].owed := 0;
end;

-- after every step

procedure settle();
begin
  if !hold_condition() then
    late := LATE;
  endif;
  if !fifo_waits() then
    fifo_late := LATE;
  endif;
  if !hold() then
    window := WINDOW;
  endif;

  if !exists b: bank_t do keeps_mark(b) endexists then
    starved := false;
  endif;

  -- an install without writeback room asks for no reservation, so its wait
  -- for the queue begins again when the room returns
  if writeback_buffered then
    for b: bank_t do
      waiting[b] := false;
    endfor;
    waited := 0;
  endif;
end;

-- stage X

-- true when the activate raises a crossing
function count_pending(e: entry_index_t): boolean;
begin
  ghost_pending_activate(entries[e].line);
  if entries[e].pending = THRESHOLD - 1 then
    raise(entries[e].line);
    entries[e].pending := 0;
    entries[e].mark := true;
    return true;
  endif;
  entries[e].pending := entries[e].pending + 1;
  return false;
end;

procedure merge(e: entry_index_t);
begin
  if count_pending(e) then
    assert occupancy + reservations < QUEUE_DEPTH "crossing raised at X finds the queue full";
    occupancy := occupancy + 1;
  endif;
end;

procedure stage_x(line: line_t);
var b: bank_t;
begin
  if has_entry(line) then
    if takes_merges(entry_for(line)) then
      merge(entry_for(line));
      return;
    endif;
  endif;
  b := bank(line);
  assert buffer_count[b] < BUFFER_DEPTH "input buffer overflow";
  buffer[b][buffer_count[b]] := line;
  buffer_count[b] := buffer_count[b] + 1;
end;

-- intake

procedure intake(line: line_t);
begin
  if hold() then
    assert fifo_count < FIFO_DEPTH "intake FIFO overflow";
    fifo[fifo_count] := line;
    fifo_count := fifo_count + 1;
  else
    stage_x(line);
  endif;
end;

ruleset line: line_t do
  rule "activate reaches X"
    !quiet & !hold()
  ==>
  begin
    stage_x(line);
    settle();
  endrule;

  rule "activate of the response window enters the FIFO"
    fifo_settled() & !quiet & hold() & window > 0
  ==>
  begin
    window := window - 1;
    intake(line);
    settle();
  endrule;

  -- presented before the hold register rose
  rule "activate between A and X reaches X after hold"
    !quiet & hold_condition() & fifo_count = 0 & late > 0
  ==>
  begin
    late := late - 1;
    stage_x(line);
    settle();
  endrule;
endruleset;

-- the drain condition is registered, so one head moves after it rises
rule "FIFO head reaches X"
  fifo_count > 0 & (!fifo_waits() | fifo_late > 0)
==>
var line: line_t;
begin
  if fifo_waits() then
    fifo_late := fifo_late - 1;
  endif;
  line := fifo[0];
  for i: 0..FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  stage_x(line);
  settle();
endrule;

rule "scheduler stops for good"
  !quiet
==>
begin
  quiet := true;
endrule;

-- engine activates

function engine_may_present(): boolean;
begin
  return ENGINE_ACTIVATES_IGNORE_HOLD | !hold() | window > 0;
end;

procedure engine_activate(line: line_t);
begin
  if !ENGINE_ACTIVATES_IGNORE_HOLD & hold() then
    window := window - 1;
  endif;
  intake(line);
end;

ruleset i: entry_index_t; line: line_t do
  rule "engine activate for a fill"
    fifo_settled() & i < fill_count & !fills[i].opened & engine_may_present()
    & (ENGINE_MISSES | line = ENGINE_LINE)
  ==>
  begin
    engine_activate(line);
    fills[i].opened := true;
    settle();
  endrule;
endruleset;

ruleset line: line_t do
  rule "engine activate for a writeback"
    fifo_settled() & writeback_presented & !writeback_opened & engine_may_present()
    & (ENGINE_MISSES | line = ENGINE_LINE)
  ==>
  begin
    engine_activate(line);
    writeback_opened := true;
    settle();
  endrule;
endruleset;

-- counter banks

function allocate(line: line_t): entry_index_t;
begin
  for e: entry_index_t do
    if entries[e].state = FREE then
      entries[e].state := FILL_QUEUED;
      entries[e].line := line;
      entries[e].pending := 0;
      entries[e].mark := false;
      return e;
    endif;
  endfor;
  error "no free entry at allocation";
end;

procedure note_grant();
begin
  if any_waiting() then
    assert waited < WAIT_BOUND "an install waits while updates take the queue";
    waited := waited + 1;
  endif;
end;

ruleset b: bank_t do
  rule "bank updates"
    fifo_settled() & operation[b] = IDLE
    & buffer_count[b] > 0
    & !stops_updates(b)
    & update_credit(b)
    & free_entries() >= FREE_FOR_UPDATE
    & grants(1)
    & !(STARVED_MARK & starved)
  ==>
  var line: line_t;
      e: entry_index_t;
  begin
    note_grant();
    line := buffer[b][0];
    for i: 0..BUFFER_DEPTH - 2 do
      if i + 1 < buffer_count[b] then
        buffer[b][i] := buffer[b][i + 1];
      endif;
    endfor;
    buffer_count[b] := buffer_count[b] - 1;
    undefine buffer[b][buffer_count[b]];

    if ways[b].valid & ways[b].line = line then
      ghost_count_activate(line);
      if ways[b].data = THRESHOLD - 1 then
        ways[b].data := 0;
        occupancy := occupancy + 1;
        raise(line);
      else
        ways[b].data := ways[b].data + 1;
      endif;
      ways[b].dirty := true;
    else
      if has_entry(line) then
        e := entry_for(line);
        assert takes_merges(e) "update misses a line that is being installed";
      else
        e := allocate(line);
      endif;
      if count_pending(e) then
        occupancy := occupancy + 1;
      endif;
    endif;
    settle();
  endrule;

  -- a crowded bank refused the credit still takes its head: a hit or a merge
  -- owes no record and is counted, and a miss without an entry is spilled.
  -- The spilled activate's DRFM request covers every activate of its row so
  -- far, and its count stays as it was.
  rule "crowded bank without credit takes its head"
    SPILL & fifo_settled() & operation[b] = IDLE
    & buffer_count[b] >= BUFFER_CROWDED
    & !stops_updates(b)
    & !update_credit(b)
    & grants(1)
    & !(STARVED_MARK & starved)
  ==>
  var line: line_t;
  begin
    note_grant();
    line := buffer[b][0];
    for i: 0..BUFFER_DEPTH - 2 do
      if i + 1 < buffer_count[b] then
        buffer[b][i] := buffer[b][i + 1];
      endif;
    endfor;
    buffer_count[b] := buffer_count[b] - 1;
    undefine buffer[b][buffer_count[b]];

    if ways[b].valid & ways[b].line = line then
      ghost_count_activate(line);
      if ways[b].data = THRESHOLD - 1 then
        ways[b].data := 0;
        occupancy := occupancy + 1;
        raise(line);
      else
        ways[b].data := ways[b].data + 1;
      endif;
      ways[b].dirty := true;
    elsif has_entry(line) then
      assert takes_merges(entry_for(line)) "update misses a line that is being installed";
      if count_pending(entry_for(line)) then
        occupancy := occupancy + 1;
      endif;
    else
      occupancy := occupancy + 1;
    endif;
    settle();
  endrule;

  rule "install does not fit in the queue"
    fifo_settled() & operation[b] = IDLE
    & ready(b)
    & !writeback_buffered
    & !grants(install_need(ready_entry(b)))
    & (!waiting[b] | (STARVED_MARK & !starved))
  ==>
  begin
    waiting[b] := true;
    if STARVED_MARK then
      starved := true;
    endif;
    settle();
  endrule;

  rule "bank starts an install"
    fifo_settled() & operation[b] = IDLE
    & ready(b)
    & !writeback_buffered
    & grants(install_need(ready_entry(b)))
  ==>
  var e: entry_index_t;
      line: line_t;
      value: sum_t;
  begin
    e := ready_entry(b);
    line := entries[e].line;
    entries[e].reserved := install_need(e);
    reservations := reservations + entries[e].reserved;

    -- the victim reaches the writeback buffer at U
    if ways[b].valid & ways[b].dirty then
      writeback_buffered := true;
      writeback_buffer.line := ways[b].line;
      writeback_buffer.data := ways[b].data;
    endif;

    entries[e].crossing := 0;
    if entries[e].mark then
      value := entries[e].pending;
    else
      value := install_slot[b] + entries[e].pending;
    endif;
    if value >= THRESHOLD then
      value := value - THRESHOLD;
      entries[e].crossing := 1;
      raise(line);
    endif;

    ways[b].valid := true;
    ways[b].dirty := true;
    ways[b].line := line;
    ways[b].data := value;

    entries[e].state := INSTALLING;
    undefine entries[e].pending;
    undefine entries[e].mark;
    undefine install_slot[b];
    ghost_close_window(line);
    operation[b] := INSTALL;

    waiting[b] := false;
    if !any_waiting() then
      waited := 0;
    endif;
    settle();
  endrule;

  rule "install hands over its crossings"
    fifo_settled() & operation[b] = INSTALL
  ==>
  var e: entry_index_t;
  begin
    e := installing_entry(b);
    assert entries[e].crossing <= entries[e].reserved "install raises more crossings than it reserved";
    reservations := reservations - entries[e].reserved;
    occupancy := occupancy + entries[e].crossing;
    undefine entries[e];
    entries[e].state := FREE;
    operation[b] := IDLE;
    settle();
  endrule;
endruleset;

-- fill and writeback

ruleset e: entry_index_t do
  rule "fill request loaded"
    fifo_settled() & isundefined(fill_request)
    & entries[e].state = FILL_QUEUED
    & !writeback_held(entries[e].line)
    & (CREDIT_AT_ALLOCATION | credit_free())
  ==>
  begin
    fill_request := e;
  endrule;
endruleset;

rule "controller accepts the fill request"
  fifo_settled() & !isundefined(fill_request)
==>
var line: line_t;
    slot: 0..ENTRIES;
begin
  line := entries[fill_request].line;
  assert !writeback_held(line) "fill overtakes a writeback of its line";

  -- kept in line order, as the order of acceptance has no meaning
  slot := fill_count;
  while slot > 0 & fills[slot - 1].line > line do
    fills[slot] := fills[slot - 1];
    slot := slot - 1;
  endwhile;
  fills[slot].line := line;
  fills[slot].data := dram[line];
  fills[slot].opened := false;
  fill_count := fill_count + 1;
  entries[fill_request].state := FILL_SENT;
  undefine fill_request;
endrule;

-- the row of every fill is closed, so each one needs its engine activate
ruleset i: entry_index_t do
  rule "controller presents a fill response"
    fifo_settled() & RESPONSE_HELD & !presenting & i < fill_count & fills[i].opened
  ==>
  begin
    presenting := true;
    presented_line := fills[i].line;
  endrule;

  rule "controller returns a fill"
    fifo_settled() & i < fill_count & fills[i].opened & !ready(bank(fills[i].line))
    & (!RESPONSE_HELD | (presenting & presented_line = fills[i].line))
  ==>
  var response: fill_t;
      e: entry_index_t;
  begin
    presenting := false;
    undefine presented_line;
    response := fills[i];
    for k: 0..ENTRIES - 2 do
      if k >= i then
        fills[k] := fills[k + 1];
      endif;
    endfor;
    undefine fills[ENTRIES - 1];
    fill_count := fill_count - 1;

    if !has_entry(response.line) then
      error "fill response that no entry awaits";
    endif;
    e := entry_for(response.line);
    if entries[e].state != FILL_SENT then
      error "fill response that no entry awaits";
    endif;
    entries[e].state := DATA_READY;
    install_slot[bank(response.line)] := response.data;
    settle();
  endrule;
endruleset;

rule "writeback presented"
  fifo_settled() & writeback_buffered & !writeback_presented & writeback_room()
==>
begin
  writeback_presented := true;
  writeback_opened := false;
  writeback_port := writeback_buffer;
  writeback_buffered := false;
  undefine writeback_buffer;
endrule;

rule "controller accepts the writeback"
  fifo_settled() & writeback_presented & writeback_opened
==>
begin
  dram[writeback_port.line] := writeback_port.data;
  writeback_presented := false;
  undefine writeback_opened;
  undefine writeback_port;
endrule;

-- mitigation queue, drained whenever the rate limit allows

rule "scheduler accepts a DRFM request"
  fifo_settled() & occupancy > 0
==>
begin
  occupancy := occupancy - 1;
  settle();
endrule;

startstate
begin
  quiet := false;
  window := WINDOW;
  late := LATE;
  fifo_late := LATE;
  undefine fifo;
  fifo_count := 0;
  for b: bank_t do
    undefine ways[b];
    ways[b].valid := false;
    undefine buffer[b];
    buffer_count[b] := 0;
    operation[b] := IDLE;
    undefine install_slot[b];
    waiting[b] := false;
  endfor;
  for e: entry_index_t do
    undefine entries[e];
    entries[e].state := FREE;
  endfor;
  undefine fill_request;
  undefine fills;
  fill_count := 0;
  presenting := false;
  undefine presented_line;
  writeback_buffered := false;
  undefine writeback_buffer;
  writeback_presented := false;
  undefine writeback_opened;
  undefine writeback_port;
  occupancy := 0;
  reservations := 0;
  starved := false;
  for line: line_t do
    dram[line] := 0;
    ghost[line].count := 0;
    ghost[line].owed := 0;
    ghost_close_window(line);
  endfor;
  waited := 0;
endstartstate;

-- ownership and counts

function agrees(): boolean;
var entry_of: array[line_t] of 0..ENTRIES;
    fill_of: array[line_t] of 0..ENTRIES;
    fill_copies: array[line_t] of 0..ENTRIES;
    cached: boolean;
    data: count_t;
    sum: sum_t;
    count: count_t;
    owed: 0..1;
begin
  for line: line_t do
    entry_of[line] := ENTRIES;
    fill_of[line] := ENTRIES;
    fill_copies[line] := 0;
  endfor;

  for e: entry_index_t do
    if entries[e].state != FREE then
      assert entry_of[entries[e].line] = ENTRIES "a line has one entry at most";
      entry_of[entries[e].line] := e;
    endif;
  endfor;

  for i: entry_index_t do
    if i < fill_count then
      fill_of[fills[i].line] := i;
      fill_copies[fills[i].line] := fill_copies[fills[i].line] + 1;
    endif;
  endfor;

  for b: bank_t do
    assert (ready(b) = !isundefined(install_slot[b]))
      "a ready entry has its line in the install slot";
    assert (operation[b] = INSTALL) = exists e: entry_index_t do
      entries[e].state = INSTALLING & bank(entries[e].line) = b endexists
      "an installing entry belongs to the install in flight";
  endfor;

  assert !(writeback_buffered & writeback_presented & writeback_buffer.line = writeback_port.line)
    "a line is written back once at most";

  for line: line_t do
    cached := ways[bank(line)].valid & ways[bank(line)].line = line;

    if cached then
      assert entry_of[line] = ENTRIES | entries[entry_of[line]].state = INSTALLING
        "a cached line has no entry but its install";
      assert !writeback_held(line) "a cached line is not written back";
    endif;

    if entry_of[line] != ENTRIES then
      assert !writeback_held(line) | entries[entry_of[line]].state = FILL_QUEUED | entries[entry_of[line]].state = INSTALLING
        "a fill in flight has no writeback behind it";
    endif;

    assert fill_copies[line] = 0
         | (fill_copies[line] = 1 & entry_of[line] != ENTRIES & entries[entry_of[line]].state = FILL_SENT)
      "a fill in flight belongs to an entry that awaits it";

    -- the up-to-date stored copy
    if cached then
      data := ways[bank(line)].data;
    elsif writeback_buffered & writeback_buffer.line = line then
      data := writeback_buffer.data;
    elsif writeback_presented & writeback_port.line = line then
      data := writeback_port.data;
    elsif entry_of[line] != ENTRIES & entries[entry_of[line]].state = DATA_READY then
      data := install_slot[bank(line)];
    elsif fill_copies[line] = 1 then
      data := fills[fill_of[line]].data;
    else
      data := dram[line];
    endif;

    count := data;
    owed := 0;
    if entry_of[line] != ENTRIES then
      if takes_merges(entry_of[line]) then
        if entries[entry_of[line]].mark then
          sum := entries[entry_of[line]].pending;
        else
          sum := data + entries[entry_of[line]].pending;
        endif;
        if sum >= THRESHOLD then
          count := sum - THRESHOLD;
          owed := 1;
        else
          count := sum;
        endif;
      endif;
    endif;
    assert count = ghost[line].count "count differs from the reference";
    assert owed = ghost[line].owed "crossing owed differs from the reference";
  endfor;

  return true;
end;

invariant "the engine agrees with the reference" quiet | agrees();

invariant "a queue holds its depth at most" occupancy + reservations <= QUEUE_DEPTH;

-- with the scheduler stopped every path must end here, so a stuck state
-- anywhere else is a deadlock
rule "engine idle"
  quiet
  & fifo_count = 0
  & (forall b: bank_t do buffer_count[b] = 0 & operation[b] = IDLE endforall)
  & (forall e: entry_index_t do entries[e].state = FREE endforall)
  & !writeback_buffered
  & !writeback_presented
  & fill_count = 0
  & occupancy = 0
==>
begin
endrule;
