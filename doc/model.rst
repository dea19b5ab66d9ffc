Protocol models
===============

The counter-cache protocol (hazard table, counter bank pipeline, fill and
writeback, mitigation queue reservations, hold) is checked by three Murphi
models in ``model/protocol``, explored exhaustively by rumur. ``messages.m``
follows lines, entries, fills and writebacks message by message.
``pipeline.m`` follows one counter bank cycle by cycle. ``hold.m`` follows
hold, the intake FIFO, the engine activates and the mitigation queue across
two banks. Each is as small as the protocol allows while its requests still
collide. The first two have one bank, one set of two ways, three lines, two
hazard entries and a threshold of 2.

``make model`` generates each checker into ``build/model``, compiles it with
``cc -O2 -mcx16``, runs it with ``MODEL_THREADS`` threads (4 unless given)
and a limit of five minutes, and fails on any error, deadlock, time-out or
missing tool. The message model is run at two sizes, because one run with
every feature exceeds the limit.

.. list-table:: ``make model``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - ``messages``
     - counting size: 2 counters on line 0, one subchannel, one core reset
     - 18,827,202
     - 181
     - no error
   * - ``messages_flow``
     - flow size: 1 counter, two subchannels, mitigation queues
     - 11,608,538
     - 137
     - no error
   * - ``pipeline``
     - 2 counters on line 0, one subchannel
     - 13,654,260
     - 211
     - no error
   * - ``hold_engine_hits``
     - two banks, one subchannel, threshold 1, engine activates on line 1
     - 392,760
     - 2
     - no error
   * - ``hold``
     - as ``hold_engine_hits``, engine activates on any line
     - 1,883,232
     - 11
     - no error

The state counts above come from ``make model`` with four checker threads
(``MODEL_THREADS=4``) at commit 97dc4a2, which took 6.9 minutes in all. The
times of the first three runs are those of the earlier three-thread runs on
a slower machine, which came to the same state counts (181, 137 and 211 s;
119, 98 and 133 s with four threads here). A run that ends on an error stops
at a state count that varies with the thread schedule. The pipeline run is
the closest to the limit, and on a busier machine it once ran past 300 s and
failed. Before crowded banks spilled, the ``hold`` run ended on an intake
FIFO overflow (Engine activates that miss, below).

Message model
-------------

Activates reach stage X in any order. They go to both counters of line 0 and
to counter 0 of lines 1 and 2. At X an activate merges into an entry that
takes merges or enters the bank's input buffer. A bank update is one step
(tag compare, then hit, merge or allocation). An install is two steps. Its
start chooses the way, writes the tag and the counters and hands the victim
to the writeback buffer, which the specification does at U, before an
allocation by the next start can be seen. Its end hands over the crossings
and frees the entry, and at most one more bank start comes before it. No
update starts while an install waits in the install slot. Fill requests are
issued from entries in state fill queued, one at a time. The controller
answers the fills it has accepted in any order. It reads DRAM when it accepts
a fill and writes DRAM when it accepts a writeback, so a fill accepted after
a writeback of its line returns the written line. A core reset clears the
engine and leaves the controller's fills outstanding, and responses during the
drain interval are dropped.

The counting size has no queue limit (every reservation is granted) and
includes one core reset. The flow size has a mitigation queue for each
subchannel. Both subchannels can write the input buffer in one step, and an
activate can reach X in the step in which the bank starts, with the start
decided on the queue state from before the step. It has no reset. Both sizes
scale the flow-control figures of the specification to a scheduler that
answers hold at once, so one activate of each subchannel can still reach X
after hold:

.. list-table:: Scaled flow control
   :header-rows: 1

   * - Figure
     - Specification
     - Counting size
     - Flow size
   * - Activates per subchannel after hold
     - 4
     - 1
     - 1
   * - Input buffer hold level
     - 24
     - 1
     - 1
   * - Input buffer places
     - 33
     - 2
     - 4
   * - Queue hold level (occupancy plus reservations)
     - 12
     -
     - 2
   * - Queue places
     - 17
     -
     - 4
   * - Writeback buffer
     - 4
     - 1
     - 1
   * - Free entries for an update start
     - 4
     - 1
     - 1

A reference count runs beside the engine for every counter, from the rules
of the interface document (Interface of rhm_engine, Counting). A hit counts
one activate. An allocation opens a fill window with the reference count as
the stored count, and each activate merged in the window adds to a pending
count. The row crosses when stored plus pending reaches the threshold, or
when pending alone reaches it, and in the latter case it restarts from zero
and its stored count is dropped. Which activates are merged is taken from the
engine, as the interface leaves it to timing. The model checks that

* a line is cached in one way at most, has one entry at most, and is not both
  cached and held for writeback,
* a cached line has no entry but the one installing it,
* a fill in flight belongs to an entry in state fill sent, and no writeback of
  its line is held in the engine, and no fill is accepted while one is,
* every count (from the way, the victim, the writeback buffer, the install
  slot, the controller's fill or DRAM, with the entry's pending counts and
  marks) equals the reference, and so does every crossing still owed,
* no crossing is raised twice or dropped, no crossing raised at X finds its
  queue full, no install hands over more crossings than it reserved, and
  neither the input buffer nor the writeback buffer overflows,
* a fill response that no entry awaits is an error outside the drain.

Deadlock freedom uses the checker's stuck-state test. The scheduler can stop
for good in any state, and from then on every path must end with the engine
idle (all entries free, buffers and queues empty, no fill outstanding).

The model leaves out four banks, more than one set, the timing of each step,
the rate limiter (the scheduler takes a request whenever one is queued), the
order of requests in a queue, installs that reserve more than two entries,
``COUNTER_BASE`` and the register port.

Pipeline model
--------------

Each rule firing is one cycle. An activate may reach X in a cycle unless one
did in the previous cycle, and only while the input buffer has room, which
stands for hold. The bank starts an install, an update or nothing in each
cycle allowed by the spacing rule (2 or 4 and more cycles after the previous
start). An update needs one free entry and an empty install slot. Because a
reservation can be refused in any cycle, starting nothing is always a choice.
The stages follow the specification. The tag macro is read at T and written
at C, and the data macro is read at C and written at Q. An install reads the
pending counts at C and hands its victim over at U. An update that misses
looks up the hazard table at C and applies its merge at D, and an activate at
X that meets such a merge on its entry goes to the input buffer. U takes the
result register instead of the line read when the way matches. An entry stops
taking merges in the cycle after its install starts. A fill response may
arrive in any cycle while the install slot is free, and takes the line from
DRAM.

Each cycle the model checks that neither macro is read and written in the
same cycle, that the tag used at C is the one in the macro, and that the line
used at U (from the bypass or the macro read) equals the macro's content at
U, when every earlier write has been done. At U the new count of a hit and
every count formed by an install must equal the reference, a victim must
equal its line's reference, and the crossings handed over at Q must not exceed
the operation's reservation.

The model leaves out stages A and H, the second subchannel, the fill and
writeback ports (a response is withheld while the line's victim is in flight,
the order that the message model checks), queue occupancy, hold, reset and
the fill queued and fill sent states, which are one state here. With two
counters a reservation of touched counters plus two is capped at two, so the
model shows that an install needs more than its touched counters but not that
it needs two more.

Hold model
----------

The scheduler presents normal activates of one subchannel to three lines.
Lines 0 and 2 share the one way of bank 0, and line 1 has bank 1 to itself.
While ``actN_hold`` is low and the intake FIFO is empty an activate reaches X
at once. While hold is high the scheduler may still present the activates of
its response window, which are written to the FIFO, and one record that was
already between A and X still reaches X. The FIFO head moves to X while the
queue is below its hold level and no input buffer is crowded, and one more
head moves after that condition rises, because it is registered. At X a
record merges into an entry that takes merges, and otherwise enters its
bank's input buffer.

A returned fill waits in its bank's install slot. An install needs a free
writeback slot and a reservation of two places (its touched counter plus one),
is started in one step and ends in another, and hands its victim to the
writeback buffer at its start. A bank updates from its input buffer while at
least one hazard entry is free, the queue grants one place and the starved
mark is clear, and while its install slot is empty or its install waits for
writeback room. An update is one step that hits, merges or allocates. An
install that could start (data ready and a writeback slot free) and does not
fit in the queue sets the starved mark, which stays set while any bank holds
such an install. An install that waits for writeback room asks for no
reservation. The queue drains one request at a time whenever the scheduler
accepts one, which stands for the rate limit.

A bank whose input buffer is at its crowded level and which is refused the
credit takes its head in a restricted update (``SPILL``), under the same
grant and starved-mark rules as an update and whatever the free entries. A
hit or a merge is counted as in an update. A miss without an entry
allocates nothing and is spilled: it takes a queue place and leaves every
count as it was, so the reference does not count it.

A bank starts an update only while the records owed leave room for two more
within the credit, or while its input buffer is at its crowded level or
above. The records owed are the FIFO records, two for each entry until its
fill is answered and one more until its install starts, and one for a
writeback in the buffer or presented and not yet accepted. A fill request
is loaded without credit. A writeback is presented only while the fills
loaded and not answered, the FIFO records and the writeback leave it a FIFO
place beyond the window. Every fill and every writeback needs one engine
activate before the controller answers or accepts it, because its row is
taken to be closed. The controller presents one fill response at a time and
holds it until the engine takes it, which the engine does only while the
line's install slot is empty. The scheduler presents engine activates
whatever the state of hold, and they enter the FIFO like any other activate
while hold is high. The row that an engine activate opens has its counter on
any of the three lines (``ENGINE_MISSES``). On line 0 or 2 it can miss in
bank 0, which may be crowded, and bring a fill and later a victim of its own.
With ``ENGINE_MISSES`` false the counter is on line 1, which has bank 1 to
itself and hits once it is installed.

Three more constants are off as the specification stands.
``WRITEBACK_COUNTS_QUEUED_FILLS`` makes the writeback rule count every fill
not yet answered, queued ones too. ``EXEMPT_NEEDS_ROOM`` lets a crowded bank
update without the credit only while the FIFO has room beyond the window for
a fill and a victim. ``FIFO_EAGER`` moves the FIFO head before any other step
whenever it may, the other extreme from the free order of steps, to show
whether a trace rests on a FIFO that waits while it could drain.

.. list-table:: Scaled figures of the hold model
   :header-rows: 1

   * - Figure
     - Specification
     - Hold model
   * - Counter banks, ways for each line's set
     - 4, 2
     - 2, 1
   * - Hazard entries, free entries for an update start
     - 8, 4
     - 2, 1
   * - Input buffer hold level, crowded level, places
     - 24, 28, 33
     - 2, 3, 5
   * - Records of a subchannel that reach X after the hold condition rises
     - 1
     - 1
   * - Activates of the response window
     - 4
     - 1
   * - Fill credit
     - 16
     - 2
   * - Records owed at most for an update start
     - 8
     - 0
   * - Records in use at most before a writeback
     - 15
     - 1
   * - Intake FIFO places
     - 20
     - 3
   * - Queue hold level, places
     - 12, 17
     - 2, 4
   * - Install reservation with one touched counter
     - 3
     - 2
   * - Writeback buffer lines besides the port register
     - 4
     - 1
   * - Subchannels, threshold
     - 2, programmable
     - 1, 1

Each figure keeps the specification's derivation. The crowded level lies the
window above the hold level, as 28 lies 4 above 24. The input buffer has two
places beyond it, for the FIFO head moved on the registered condition and the
record between A and X. The start rule leaves room for two records, one
bank's update, because a step starts one update. The FIFO holds the window
and the credit, and a writeback may use any place beyond the window. The
queue holds its hold level plus one kept place for the late record
and one for a reservation granted in the cycle of a crossing at X. Two entries with one
needed free let every entry be taken, so that updates stall on free entries.
The install reserves one place fewer than the start rules, because the extra
place covers a merge at X in the start cycle, and a step of this model cannot
take one. With a threshold of 1 every counted activate raises a crossing, so
the queue is under the most pressure. Counting itself is checked by the
message model.

The model checks that

* neither the intake FIFO nor an input buffer overflows,
* no crossing raised at X finds the queue full, and occupancy plus
  reservations never exceeds the queue's places,
* ownership, crossings and counts agree with the reference, as in the message
  model,
* no update is granted a place more than twice while an install that did not
  fit waits. With the starved mark none is. The wait starts again when the
  install loses its writeback room, because it then asks for nothing.

Deadlock freedom uses the checker's stuck-state test as in the message model.
The scheduler can stop normal activates for good in any state, engine
activates go on, and every path must then end with the engine idle. This also
shows that every waiting install starts once normal activates stop.

The model leaves out timing (response time, fill latency, the rate window,
the spacing of FIFO moves and the spill's 512-cycle wait), the second
subchannel and therefore the fuller of two FIFOs and the other subchannel's
window, more than one way for a set, more than two hazard entries, counts
above a threshold of 1, the bank pipeline, the same-cycle reservation race
that the message model checks, core reset, and rows that are already open (a
fill or writeback that needs no engine activate only brings fewer records).
A run of engine activates that miss is therefore at most as long as the two
entries allow before one is installed or a record is spilled. An install can
also wait while merges at X raise crossings into the kept places. The
starved mark does not stop those, and the model does not bound that wait,
which ends when the rate limit drains faster than merges at X reach the
threshold.

Decisions
---------

* The controller accepts writebacks whatever the state of its fill
  responses. An install waits for a writeback slot and holds the install
  slot, which holds ``fill_rsp_ready`` low, so a controller that stops taking
  writebacks behind a waiting response would deadlock with the engine.
* The drain interval is taken to end after the controller has answered every
  fill requested before the reset. The engine keeps ``fill_rsp_ready`` high
  during the drain, so the controller's 256-cycle bound covers this once
  responses held back before the reset have been presented.
* With one bank a victim is in the writeback buffer before the next install
  can start. With four banks, installs that start in consecutive cycles would
  both find the same free slot, so a slot is counted as taken from the start
  of the install that will fill it.
* Fill issue order is free in the model, which covers the round-robin order.
* The fill credit is taken when an update starts and counted as the
  specification states, with fills counted until they are answered and
  writebacks until they are accepted. The writeback rule counts fills from
  their load, as the specification states.
* Engine activates for fills and writebacks are counted like any other
  activate, through the intake FIFO and the input buffers. Their rows may
  have counters on any line, because the engine cannot tell them from other
  activates and the interface does not place the counter region.

Counterexamples
---------------

Each rule below was needed when it was made. With its earlier form the
checker reports the error shown, and with the specification's form every run
passes. ``make model-counterexamples`` builds each earlier form and requires
that error. The hold model's earlier forms are built with engine activates
on line 1 (``ENGINE_MISSES`` false), the size at which they were found,
except the last. Two of them (marked "no spill") were found while crowded
banks updated without the credit and are built that way. With restricted
updates the model, which has no time, finds no error without them, because
a restricted update can end each wait once the credit runs out. They are
kept, because each of these waits would otherwise hold a bank until
engine activates had used up the credit, and then cost spills.

.. list-table::
   :header-rows: 1

   * - Rule
     - Earlier form
     - Model
     - Error reported
   * - Victim handed over at U
     - handed over at Q
     - ``messages.m``, ``VICTIM_AT_U`` false
     - fill overtakes a writeback of its line
   * - Input buffer of 33 places
     - 32 places
     - ``messages.m`` at flow size
     - input buffer overflow
   * - Mitigation queue of 17 places
     - 16 places
     - ``messages.m`` at flow size
     - crossing raised at X finds the queue full
   * - Activate at X yields to a bank merge
     - both merges written in one cycle
     - ``pipeline.m``, ``X_YIELDS_TO_BANK_MERGE`` false
     - crossing raised twice
   * - No merge into an installing entry (DR-1)
     - merges taken until the entry is freed
     - ``pipeline.m``, ``MERGES_UNTIL_START`` false
     - count differs from the reference
   * - Drain covers every earlier fill (DR-4)
     - drain ends with fills outstanding
     - ``messages.m``, ``DRAIN_COVERS_FILLS`` false
     - a fill in flight belongs to an entry that awaits it
   * - Engine activates ignore hold
     - engine activates held like others
     - ``hold.m``, ``ENGINE_ACTIVATES_IGNORE_HOLD`` false
     - deadlock
   * - Starved mark
     - no mark
     - ``hold.m``, ``STARVED_MARK`` false, no deadlock test
     - an install waits while updates take the queue
   * - With the credit taken at the fill request, a fill uses credit from its load
     - from its acceptance
     - ``hold.m``, ``CREDIT_AT_ALLOCATION`` and ``CREDIT_COUNTS_REQUEST`` false, no deadlock test
     - intake FIFO overflow
   * - Updates go on while the install waits for writeback room
     - a full install slot stops updates
     - ``hold.m``, ``UPDATES_WHILE_INSTALL_WAITS`` false, no spill
     - deadlock
   * - Starved mark kept only by an install that could start
     - kept by any ready install
     - ``hold.m``, ``MARK_NEEDS_WRITEBACK_ROOM`` false, no spill
     - deadlock
   * - Fill credit taken when an update starts
     - taken when the fill request is loaded
     - ``hold.m``, ``CREDIT_AT_ALLOCATION`` false
     - deadlock
   * - A crowded bank refused the credit allocates nothing and spills a miss
     - it updates without the credit, with one more FIFO place
     - ``hold.m``, ``SPILL`` false, engine activates on any line, no deadlock test
     - intake FIFO overflow

Victim handed over at Q. Lines 0 and 1 are cached and dirty, and the fill for
line 2 returns. Its install takes the way of line 0. An activate of line 0
starts two cycles after the install, misses in the tag that the install has
just written and allocates an entry. The fill issue check sees the writeback
buffer and the writeback port register only, and the victim reaches the
buffer at Q, so the fill for line 0 is issued and accepted before the
writeback. The controller then returns the count from before the eviction.
Handed over at U, the victim is in the buffer in the cycle in which the new
entry becomes visible.

Input buffer of 32 places. Hold is registered from the buffer's next state,
and both subchannels can write the buffer in the cycle before hold. From 23
records the buffer goes to 25 in that cycle, and each subchannel can still
deliver four activates, presented from two cycles before hold to R minus 1
cycles after it. The bank may start nothing meanwhile, for example while
fewer than four entries are free. 33 records arrive. The model shows the same
scaled down: one record, then two in one step, then one late activate from
each subchannel.

Mitigation queue of 16 places. A bank is granted the last reservation below
the hold level in the cycle in which an activate merging at X raises a
crossing. The queue then holds 13 when hold is first high, and four more
crossings can come from X.

Activate at X meets a bank merge. Activates to one counter of an uncached
line are presented in cycles 0, 2 and 5. The first allocates the entry at C
in cycle 4. The second passes X in that same cycle, before the entry exists,
enters the input buffer, finds the entry at C in cycle 6 and applies its merge
at D in cycle 7. The third reaches X in cycle 7. If it merged too, the entry
would take two merges into one counter in one cycle, and an entry written once
a cycle loses one of them (the model then sees a crossing raised twice).
Going to the input buffer, it merges at the bank later.

DR-1. A merge taken at X after the install has read the pending counts is
lost when the entry is freed. DR-4. After a core reset with a fill
outstanding, a drain that ends before its response leaves that response to be
matched by a new entry of the same line.

Engine activates held by hold. Bank 0 allocates an entry for line 2, and its
fill is requested and accepted. Two records of line 0 take bank 0's input
buffer to its hold level, and the window's activate passes through the FIFO.
The scheduler owes an activate of the fill's row and holds it as it holds
every other activate, so the controller never answers the fill. No bank
starts an update, because the fill and the victim still owed use the whole
credit, and hold stays high.

No starved mark. A fill returns and its install needs two places, while a
crossing occupies one of the two below the hold level. The install is
refused. The other bank then takes the free place for an update, the queue
drains, and the other bank takes it again for its next update, so the install
is passed over once for every request that the queue sends. With the mark,
the refusal stops all updates until the queue has drained and the install
has started.

Fill credit from acceptance. With the credit taken at the fill request, a
fill request that is loaded and not yet accepted is not counted. With one
FIFO record in use, a fill request is loaded, and the writeback of a victim
is presented on the same count. A window activate enters the FIFO, the
controller accepts the fill, and the engine activates of the writeback and
of the fill arrive. Four records meet a FIFO of three. With the credit taken
at allocation the fill's records are counted from the start of its update,
and the model passes whether or not the writeback rule counts the loaded
request.

Full install slot stops updates. Bank 1's input buffer is at its crowded
level, and bank 0 installs lines 2 and 0 in turn, so a victim waits in the
writeback buffer. A window activate and two engine activates fill the FIFO.
Line 1's fill returns to bank 1 and its install waits for the writeback
slot. The writeback waits for a FIFO place, the FIFO waits for bank 1's
buffer, and bank 1, whose install slot is full, starts no update. When the
bank updates while its install waits, it drains below the crowded level and
the FIFO moves.

Starved mark kept without writeback room. Line 1's install in bank 1 does not
fit in the queue and sets the mark. Once the queue has drained, bank 0
installs first and evicts line 0 into the writeback buffer, so line 1's
install now waits for the writeback slot. The mark stays set, no bank starts
an update, and the cycle closes as in the previous trace.

Fill credit taken at the fill request. The FIFO holds two engine activates,
which use the whole credit, and waits for bank 1, whose input buffer is at
its crowded level. Both hazard entries are in state fill queued: line 1's
fill waits for credit, and line 2's waits for the writeback of line 2, which
waits for credit too. Bank 1 starts no update, because no entry is free.
Taken when the update starts, the credit is never needed by a fill request,
so the entries return and bank 1 drains.

Crowded bank updates without the credit. Lines 0 and 2 take turns in bank
0's one way, and bank 0's input buffer is at its crowded level, so the FIFO
waits for it while bank 0 updates without the credit. Its install of line 2
evicts line 0 dirty, and its next update, of line 0, misses and allocates an
entry. The engine activates of line 0's writeback and of its fill have their
counters on line 0 again, so they wait in the FIFO for bank 0, and each
record that bank 0 takes brings two back. The trace ends when a fill's
engine activate meets a full FIFO (Engine activates that miss, below).

Fill credit at allocation
-------------------------

The specification takes the fill credit when an update starts, so a fill
request never waits and the entries of a stalled bank always return. An
update needs room for the fill and the victim of its line. The runs below
were made before crowded banks spilled, when such a bank was exempt from the
credit and the FIFO had one place for the fill of an exempt update beyond
the window and the credit. Each changes one rule of the model as it then
stood (credit 2, one exempt record, four FIFO places, a writeback that waits
for a FIFO place beyond the window), with engine activates on line 1.

.. list-table:: Variants of the fill credit
   :header-rows: 1

   * - Variant
     - States
     - Time (s)
     - Result
   * - As given
     - 1,669,944
     - 16
     - no error
   * - Credit 3, five FIFO places
     - 3,215,208
     - 27
     - no error
   * - Writeback waits for the credit
     - 1,639,492
     - 13
     - no error
   * - Writeback waits for nothing
     - 285,218 before the error
     - 2
     - intake FIFO overflow
   * - Writeback waits for nothing, two exempt records, five FIFO places
     - 1,675,764
     - 24
     - no error
   * - Crowded bank exempt only up to the credit plus the exempt records
     - 205,046 before the error
     - 2
     - deadlock
   * - Writeback rule without the loaded fill request
     - 1,669,944
     - 16
     - no error

Engine activates that miss
--------------------------

These findings led to the spill. They were made while a crowded bank
updated without the credit, and the text keeps that tense.

Held to the credit, as the model allows, the writeback deadlocked
``test=engine_activates`` at full size. The writeback buffer held four
victims whose writebacks waited for credit while the two FIFOs held 12 and
14 records. The FIFOs waited for a crowded bank with 28 records, and the
bank, with three entries free, waited for an install that needed writeback
room and for fills whose responses waited behind it. With one subchannel,
two entries and one writeback place the model cannot reach that state, and
it passes with either rule. A writeback therefore waits only for a FIFO
place beyond the window.

An exemption limited to the credit plus the exempt records deadlocked in the
model, so a crowded bank was exempt whatever the records owed.

Engine activates that miss overflowed the intake FIFO. With the counter of an
engine activate's row on any line, the ``hold`` run reports an intake FIFO
overflow after 47 to 54 steps, depending on the thread schedule. The trace
below is the one found with ``FIFO_EAGER`` set (55 steps), in which the FIFO
never waits while it could drain. Lines 0 and 2 take turns in bank 0's one
way. Bank 0's input buffer is at its crowded level, so the FIFO waits for it,
and bank 0 updates without the credit. Bank 0's install of line 2 has evicted
line 0 dirty, and its next update, of line 0, misses and allocates an entry.
The engine activates of line 0's writeback and of its fill have their counters
on line 0 again, so they wait in the FIFO for bank 0. The fill returns, and
its install evicts line 2 dirty. Meanwhile line 1's update in bank 1 has left
an entry in state fill queued. With two engine activates in the FIFO and no
fill loaded, the victim of line 2 is presented, because the writeback rule
counts loaded fills only. A window activate and the writeback's engine
activate fill the four places, and line 1's fill is then loaded and accepted,
so its engine activate is a fifth record. The trace holds both cases that the
specification leaves out of the depth (Sizes and margins, Intake FIFO): a
victim takes the place that an exempt fill needs, and each record that bank 0
takes brings two back.

The proposed rules in the table below were run with engine activates that
miss. None removes the fault. The writeback rule that counts queued fills
stops the overflow but deadlocks. Bank 0 is crowded with two FIFO records
behind it and no free entry, line 1's install in bank 1 waits for
writeback room, and line 2's fill waits behind the writeback of line 2,
which waits for a FIFO place that counts that same fill. An exemption that
needs FIFO room for a fill and a victim deadlocks sooner, as the exemption
limited to the credit did. A writeback that waits for nothing, with one more
FIFO place for it, overflows the FIFO later. With engine activates that hit, three entries
instead of two pass, so the model finds no fault in the writeback rule alone.

.. list-table:: Runs with engine activates on any line
   :header-rows: 1

   * - Variant
     - States
     - Time (s)
     - Result
   * - As given (``hold``)
     - 3,318,122 to 5,727,273 before the error
     - 157 to 275
     - intake FIFO overflow
   * - FIFO head moved first whenever it may (``FIFO_EAGER``)
     - 6,720,256 before the error
     - 485
     - intake FIFO overflow
   * - Writeback rule counts queued fills
     - 10,327,393 before the error
     - 620
     - deadlock
   * - Queued fills counted, crowded bank exempt only with FIFO room for a fill and a victim
     - 357,675 before the error
     - 16
     - deadlock
   * - Writeback waits for nothing, two exempt records, five FIFO places
     - 8,891,788 before the error
     - 230
     - intake FIFO overflow
   * - Engine activates on line 1, three entries
     - 1,935,696
     - 118
     - no error
   * - Spill, as the specification now stands (``hold``, commit 97dc4a2)
     - 1,883,232
     - 11
     - no error

The times of the earlier rows were taken on three processors shared with
other work, the last with four threads on a faster machine.

At full size the bench shows the same cycle as a deadlock before any record
is lost. In ``test=hold_engine_misses`` the counter region's rows lie on
eight lines of one set of counter bank 0, and fills return in 60 to 80
cycles. From cycle 9,809 both holds stay high. Subchannel 1's intake FIFO
holds 24 records, engine activates of bank 0's lines, and waits for bank 0,
whose input buffer holds 28. Bank 0 has three entries free where an update
needs four, and its install waits for writeback room with all four
writeback slots full. The head writeback waits for a FIFO place beyond the
window, which 24 records in the fuller FIFO leave none of, and the three
entries in fill queued wait behind writebacks of their own lines. With
fills of 190 to 210 cycles the same case passes, with FIFO peaks of 16 and
21 records, and ``test=hold_victim`` (fill requests taken one cycle in ten,
so that exempt fills wait in fill queued) passes with peaks of 14 and 14.
The intake probe saw no overflow in any run of the bench.

Every path through the exempt updates of a crowded bank is a cycle of bounded
places (the FIFO, the input buffer, the hazard entries and the writeback
buffer), and a count of records shows that no order or size of the rules on
the cache path closes it. Take normal activates as stopped and every engine
activate as missing on a line without an entry, which the interface allows
because it does not place the counter region. The update of such a record
removes it and allocates an entry. The entry's fill brings one engine
activate, and its install brings a second for a dirty victim before the
entry is freed, so each miss adds up to one record to the places in use
(each entry counted for the records it still owes). The places are finite.
Either a record is lost, or a rule stops fills, writebacks or updates, and in
this case each such rule also stops the records' only way out: the updates
of the crowded bank need the entries and the writeback room that the stopped
fills and writebacks hold. Closing the cycle needs a bound on how long
engine activates can keep missing, or a path for them that allocates no
entry. The restricted update with its spill is such a path. It takes the
head record of a crowded bank refused the credit, whether it is an engine
activate or not, so the engine need not tell the counter region's rows from
others, and it needs no entry, no credit and no writeback room. Only its queue place remains, and the
queue drains at the rate limit whatever the cache path does. With it no
update starts without the credit, so every record in a FIFO is a window
activate or owed under the credit.
