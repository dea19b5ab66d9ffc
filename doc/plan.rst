Longfordia-RHM engine specification
===================================

``rhm_engine`` is the row-hammer activation-counter engine of one DDR5
channel. It takes every activate of both 32-bit subchannels, counts it against
its DRAM row, and asks the channel scheduler for a directed refresh (DRFM)
when a row's count reaches the programmed threshold. Counts are kept in
spare ECC bits of DRAM metadata lines, 128 bits for eight rows, and cached on
chip in four counter banks. The block is closed flat on ASAP7 at 800 MHz. Its
ports, registers and the behaviour seen at them are in the interface
document (``interface.rst``). This document gives the structure, the sizes
and margins, the floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Work
   * - Intake
     - ``rhm_intake``
     - 2
     - port register, key select, XOR, activate record
   * - Crossbar
     - ``rhm_crossbar``
     - 1
     - routes records to bank input buffers, hazard lookup at stage X
   * - Hazard table
     - ``rhm_hazard_table``
     - 1
     - lines with a fill in flight, pending counts, fill issue order
   * - Counter bank
     - ``rhm_counter_bank``
     - 4
     - input buffer, tag and data read-modify-write pipeline, bypass, install
   * - Fill and writeback
     - ``rhm_fill_writeback``
     - 1
     - fill request and response ports, install slots, writeback buffer
   * - Mitigation queue
     - ``rhm_mitigation_queue``
     - 2
     - 16 entries, reservations, rate limiter, DRFM port
   * - Register file
     - ``rhm_register_file``
     - 1
     - four-phase register port, configuration, statistics, reset sequencing
   * - Wrappers
     - ``rhm_tag_ram``, ``rhm_data_ram``, ``rhm_clock_gate``, ``rhm_synchronizer``
     -
     - SRAM macro, ICG cell and two-flop synchronizer

``HAZARD_ENTRIES`` is the top-level parameter for the number of hazard
entries (8 to 32). It sets the table size. The fill credit holds the fills
outstanding to at most 8 whatever the entry count.

Pipeline
--------

Cycle 0 is the cycle in which ``actN_valid`` is high at the pin. Every stage
ends in registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
     - Work
   * - 0
     - A
     - intake
     - port register
   * - 1
     - H
     - intake
     - key select and XOR, mapped row
   * - 2
     - X
     - crossbar, hazard table
     - both records looked up in every hazard entry; merge, or write into the bank's input buffer
   * - 3
     - T
     - counter bank
     - start: input buffer head, tag SRAM read
   * - 4
     - C
     - counter bank
     - tag compare, tag write, data SRAM read of the hit way; on a miss, merge or allocate
   * - 5
     - D
     - counter bank
     - data output register
   * - 6
     - U
     - counter bank
     - bypass select, 8:1 counter select, increment, threshold compare, result register
   * - 7
     - Q
     - counter bank, mitigation queue
     - data SRAM write; crossing enqueued, or loaded straight into the request register
   * - 8
     -
     - pin
     - ``drfmN_valid`` high

The activate record after stage H (``rhm_pkg::activate_t``) holds the
subchannel, the 24-bit activate address and the 18-bit mapped row. Bank,
set, tag, counter index and line id are wires of it.

Intake buffer
-------------

Each intake has a 20-record FIFO of activate addresses between stages A and
H. An activate leaves A for H directly while the subchannel's hold register is
low, the FIFO is empty and no record left the FIFO in the previous cycle.
Otherwise it is written to the FIFO. The FIFO's head moves into H when, in
the previous cycle, the queue's sum was below its hold level and no bank
input buffer was crowded (28 records or more), at most one record every
other cycle, so that records reach X with the spacing of the pins.
``actN_hold`` stays high while the FIFO holds a record.

The FIFO drains above the input buffers' hold level on purpose. A bank that
waits for free hazard entries holds its buffer at the hold level, and the
entries return only after fills whose engine activates may be waiting in the
FIFO. Draining only below the hold level stalls for good, with the FIFO full
of engine activates and the bank short of entries (seen in
``test=engine_activates``). Waiting for the queue cannot stall, because the
queue drains at the rate limit whatever the fills do.

The FIFO takes the activates that the scheduler still presents after hold
rises. These are the activates of the response window (at most 4, presented
from the cycle before hold rises to ``R - 1`` cycles after it) and the
engine's own activates, which open the rows of fills and writebacks and are
never held (interface document, Activate ports). Without them a stall on free
hazard entries would fill an input buffer, raise hold, stop the activates
that the outstanding fills need, and never end.

Because activates after a hold rise wait in the FIFO, at most one record of
each subchannel can reach X after the queue or an input buffer reaches its
hold level, and the margins below (4 kept queue entries, 8 input buffer
places) are not used up by the scheduler's response.

Fill credit
-----------

Engine activates are bounded by the fill credit, which an update takes when
it starts, because any update may allocate a hazard entry whose fill and
victim each bring one engine activate. The records owed are:

.. list-table::
   :header-rows: 1

   * - Records
     - Counted
   * - Intake FIFO records
     - both FIFOs, with the record being written
   * - Update at C
     - 2 for each bank with one
   * - Allocated hazard entry
     - 2 from the cycle after C, 1 from the cycle after its fill is answered, none from the cycle after its install starts
   * - Writeback buffer
     - 1 for each slot claimed by an install or holding a line
   * - Writeback port register
     - 1 while a writeback is presented and not yet accepted

The count is registered. Each bank has at most one update between its start
and the cycle in which the count includes it, so a bank starts an update
only while the count is at most 8, which leaves two records for each of the
four banks within the credit of 16. Fill requests never wait for credit.

No allocation happens without the credit. A bank whose input buffer holds
28 records or more (crowded) and which is refused the credit starts a
restricted update of its head instead (see Counter bank). The FIFOs wait
for a crowded bank to drain, and their records may be what holds the credit,
so the bank must be able to drain without it. An earlier rule let a crowded
bank update without the credit. Its misses then brought engine activates beyond the credit, each of
which could miss again in the same bank, and no FIFO depth bounded them
(model document, Counterexamples). The rule before that took the credit
when a fill request was loaded and deadlocked: hazard entries whose fills
waited for credit were held while the FIFO's records, which used that
credit, waited for a crowded bank short of entries.

A writeback is loaded into its port register only while the records of the
fuller FIFO (with the one being written) and the fills loaded and not yet
answered come to at most 15, so that its engine activate finds a place
beyond the response window. Any accepted response answers one loaded fill.
The writeback does not wait for the credit, which counted its victim when
the entry was allocated. Held to the credit, the writeback buffer can stay
full while the FIFOs wait for a crowded bank: the installs that would free
hazard entries wait for writeback room, and the bank, short of entries,
never drains (seen in ``test=engine_activates``).

Counter bank
------------

Each bank has one ``fakeram7_128x64`` tag macro (one word for each set) and
one ``fakeram_256x128`` data macro (word ``{way, set}``). The tag word holds
way 0 in bits 14:0 (tag 12:0, valid 13, dirty 14), way 1 in bits 29:15 (tag
27:15, valid 28, dirty 29) and the LRU bit in bit 30, which names the way to
replace next. Bits 63:31 are written 0.

An operation is either an update (an activate from the input buffer) or an
install (a returned fill). A bank starts at most one operation every other
cycle. Relative to its T stage an operation reads the tag at +0, writes it at
+1, reads the data line at +1 and writes it at +4. A start three cycles after
the previous one would read the data macro in the cycle of that operation's
write, so the bank never starts three cycles after a start; it waits one more
cycle. The allowed spacings are 2 and 4 or more.

An update that starts two cycles after the previous operation reads its line
before that operation's write. Stage U then takes the previous operation's
result register instead of the line read from the macro when set and way
match. This bypass is the only one. Because the result register always holds
the last line written by the bank, taking it on a match is correct for any
spacing. The loop through it (result register, line select, 8:1 counter
select, 16-bit increment, threshold compare, result register) is timed as one
cycle with no exception.

Update, at C:

* Hit. The tag is written with the hit way dirty and the LRU bit pointing at
  the other way. The hit way's line is read. U adds one to the counter. If the
  sum reaches ``THRESHOLD`` the crossing is raised and the counter is written
  as zero. Q writes the line and enqueues the crossing.
* Miss, with a hazard entry for the line. The activate merges into the entry
  (pending count plus one, see below). The operation carries on to Q as a
  bubble that may carry a crossing.
* Miss, no entry. A hazard entry is allocated with pending count 1 on the
  activate's counter and the fill is queued. Nothing is written to the tag.

Install, at C: the way is chosen as an invalid way (way 0 first), else the
LRU way. If the chosen way holds a valid dirty line, that line is the victim:
the data macro reads it, it passes through D and the U bypass like an
update's line, and is handed to the writeback buffer at the end of U. The tag is written
with the new tag valid and dirty and the LRU bit pointing at the other way.
U forms every counter of the line from the fill data and the hazard entry
(interface document, Counting) and raises every crossing. Q writes the line,
and the entry is freed after that write. The install's result register feeds
the bypass like an update's.

Start rules. A bank starts an operation in a cycle only if all of these hold:

* the spacing rule above,
* for an update: at least four hazard entries are free. Each bank has at
  most one operation between T and C, so four free entries cover every
  allocation that the four banks can make before the count is seen again,
* for an update: the fill credit allows it (see Fill credit),
* the mitigation queue of the operation's subchannel grants its reservation
  (1 entry for an update, and for an install the number of counters with a
  pending count or a mark, plus two, at most 8),
* for an update: no install of the same subchannel is waiting for its
  reservation (see Mitigation queue),
* for an install: the writeback buffer has a free slot that no earlier
  install still short of its U stage has claimed.

An install has priority over an update, and a bank whose install slot is
full starts no update while the writeback buffer has room for the install.

Restricted update and spill. A crowded bank refused the credit starts a
restricted update of its head, whatever the free entries, under the same
spacing and queue rules as an update (one entry reserved, none granted while
an install of the subchannel is starved). A restricted update that hits or
merges is an update like any other. One that misses with no entry for its
line allocates nothing and is spilled: it writes neither macro, passes down
the pipeline as a bubble and hands a crossing with the record's address to
the queue at Q, so the row's neighbours are refreshed and its count stays as
it was (interface document, Counting). A crowded bank that has the credit
but fewer than four free entries waits as before. Its entries return,
because with the records owed at most 8 a writeback always finds its FIFO
place, so installs wait only for the queue, which drains at the rate limit.
A crowded bank refused the credit cannot wait, because the records that hold
the credit may be FIFO records waiting for it.
While the install waits for that room the bank starts updates, because the
writeback may be waiting for intake FIFO room that only this bank's updates
can free. Installs start one at a time across the four banks,
in a round-robin turn among the banks with a full slot. An install reserves
its touched counters plus two (at most 8), which also covers a merge at X in
its start cycle. After an install that reserved more than two entries the
bank waits at least four cycles, and it starts again only while at most four
of that install's crossings are still to be handed to the queue, one each
cycle from Q.

The input buffer is a 32-entry FIFO of activate records in front of a head
register that drives the tag address, 33 records in all. It is written by the
crossbar at stage X (up to two records in one cycle) and read at T.

Merges at the bank. The hazard lookup of an update that misses is made at C
and the merge is applied to the entry at D. A record at X that meets such a
merge in the same cycle on the same entry goes to the input buffer instead
and is counted by the bank after it.

Reset. While ``core_rst_n`` is low and for the 128 cycles after it rises the
bank writes a zero tag word to set 0 to 127, one each cycle, and starts no
operation.

Hazard table
------------

An entry holds the line id, the activate address of the allocating activate
and the low three bits of its key (so that the address of any row of the line
can be formed for a crossing at install), a 16-bit pending count and a mark
bit for each of the eight counters, and a state:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Takes merges
   * - free
     -
     - no
   * - fill queued
     - allocated at a bank's C stage, fill not yet accepted by the controller
     - yes
   * - fill sent
     - fill accepted, response awaited
     - yes
   * - data ready
     - response matched and placed in the bank's install slot
     - yes
   * - installing
     - the bank has started the install
     - no

At stage X both activate records are compared with every entry. A record that
matches an entry that takes merges is merged and does not enter the bank.
Merging adds one to the counter's pending count. If the pending count reaches
``THRESHOLD``, the crossing is raised at once (from X, into entries 13 to 16
of the queue, which cannot refuse it), the pending count returns to zero and
the counter is marked. A record that matches an installing entry, or no
entry, goes to the bank's input buffer. The entry stops taking merges from
the cycle after the install's start, and the install reads the pending
counts at its C stage, so every merge before that is counted by the install
and every later activate is counted by the bank after it.

No line ever has two entries: an update that misses in the tag and finds an
entry merges at C, and an entry is allocated only when none matches.

Fills are issued round-robin over the entries in state fill queued, one at a
time. A fill is not issued while a writeback of the same line is held in the
writeback buffer or the writeback port register.

Fill and writeback
------------------

Fill responses pass a port register and a stage that subtracts
``COUNTER_BASE`` from the address. The result is matched with the entries in
state fill sent. A match moves the data into the install slot of the line's
bank (one line per bank) and the entry to data ready. A response that matches
nothing is dropped. ``fill_rsp_ready`` is high while the port register can
take a response.

The writeback buffer holds 4 lines with their line ids. Its head drives the
writeback port register. The fill request, fill response and writeback ports
each take at most one transfer every other cycle.

After a core reset no fill is issued until ``STATUS.ready``. Responses that
arrive in the meantime match no entry and are dropped. The controller's
longest fill latency is 256 cycles, so the 512-cycle interval from the rise
of ``core_rst_n`` covers every fill requested before the reset.

Mitigation queue
----------------

Each subchannel's queue holds 17 requests in its storage, besides the
request register at the DRFM port. The seventeenth place covers a bank that
takes the last reservation below 12 in the same cycle as a crossing at X,
after which four more crossings can still come from X. It must be in the
storage, because the request register stays empty while the rate limit is
closed. Entries 13 to 16 are kept for crossings raised at
stage X. A bank reserves the entries that an operation may need when it
starts, and only while occupancy plus reservations stays at 12 or less. The
queue grants reservations to the banks that ask in one cycle in a fixed
order while they fit. A crossing handed over at Q turns one reservation into
an occupied entry, and the operation's unused reservations are released at
its end.

An install that asks for its reservation and does not fit marks its
subchannel's queue as starved. While the mark is set the queue grants no
update reservation, and it is cleared when no bank holds an install of that
subchannel that could start (a ready slot with writeback room). The queue then drains at the rate limit until the install
fits. Without the mark, updates of other banks that free and take one entry
at a time could keep the sum at 11 while the install waits for up to 8, and
activates to its line would only merge, so that a row whose stored count is
one short of the threshold would cross after ``2T - 1`` activates instead of
at the next one. A crossing goes straight into the request register when the queue is
empty and the rate limiter allows an issue in the next cycle.

Crossings raised at X are handed to the queue one cycle after X, bank
crossings at Q, and install crossings one each cycle from Q. Requests leave
in hand-over order, and bit 24 is taken from ``CONTROL.drfm_all_bank`` at
hand-over.

The rate limiter has four window timers. Each issue loads a free timer with
``RATE_WINDOW``, and an issue is allowed while fewer than ``RATE_LIMIT``
timers run.

Hold response. ``actN_hold`` is registered from the next state of the queue,
so that it is high in the first cycle in which occupancy plus reservations
is 12 or more. A crossing raised at X in cycle 0 that brings the sum to 12
gives hold in cycle 1. The scheduler may present activates in cycles ``h``
to ``h + R - 1`` (``R`` at most 6). Without the intake FIFO the activates
that can still reach X would be those presented in cycles ``h - 2`` to
``h + R - 1``, at most 8 cycles and therefore 4 activates of one subchannel,
each able to raise one crossing at X. The four kept entries cover that
window by themselves. With the FIFO only the activate presented in cycle
``h - 2`` still reaches X, and the rest of the reserve covers the FIFO's
drain, whose condition is registered one cycle late.

Input buffer depth. Hold is also raised when any bank's input buffer holds
24 or more records, in the same way. Both subchannels could then still send 4
activates each into one bank, 8 in all, while the bank may not drain at all
(its queue reservations may be refused). 24 plus 8 is the depth of 32.

Sizes and margins
-----------------

Scheduler hold response. The scheduler stops presenting activates, other
than the engine's own, within ``R`` = 6 cycles of seeing ``actN_hold``. This
is a requirement on the scheduler, and every margin below rests on it.

Fill credit. An allocated entry owes at most two engine activates, one for
its fill and one for its victim's writeback, so the 8 entries of
``HAZARD_ENTRIES`` owe 16 records, which is the credit. A start then needs at
most 8 records owed, four entries in use when nothing else is owed, and the
four banks can take the four free entries that the start rules keep, so the
credit stops no allocation that the free-entry rule allows while the FIFOs
are empty and no writeback is owed.

Intake FIFO. The window brings at most 4 records (presented in cycles
``h - 1`` to ``h + 5``, one every other cycle). Updates that start under the
credit bring at most 16 more, because every update starts under the credit
and the credit counts both FIFOs' records. A writeback's engine activate
was counted when its entry was allocated, and a spill brings none. 4 plus 16
is the depth of 20.

The writeback rule keeps a victim's engine activate beyond the window of
the fuller FIFO, so it cannot take a window's place. Engine activates whose
counters miss in a crowded bank bring no more records, because such a bank
spills them when the credit is used up. The hold model passes with engine
activates free to miss, with the FIFO at the window plus the credit (Protocol
models). The earlier depth of 28 kept 8 places for the fills of updates that
a crowded bank started without the credit, and it still overflowed or
deadlocked when engine activates missed there.

Mitigation queue reserve. As derived under Mitigation queue, at most
``(R + 2) / 2`` = 4 crossings of one subchannel can be raised at X after hold
rises, so 4 of the 16 entries are kept and hold is raised at 12.

Input buffer. Hold is raised from the next state of the buffer level, so a
level of 23 plus two writes in one cycle gives 25 when hold rises, and at
most 8 more records can arrive after that. Each bank's buffer holds 33
records (32 in the FIFO and one in the head register). The intake FIFOs stop
draining from the next state of a level of 28, and at most 4 of their
records are then between H and the buffer, so a buffer never holds more
than 31.

Drain interval. The controller's longest fill latency is 256 cycles. The
interval from the rise of ``core_rst_n`` to ``ready`` is 512 cycles, which
contains the 128-cycle tag walk and covers a response that was presented
during the reset and held.

Hit latency. A hit reaches ``drfmN_valid`` in cycle 8. The only wait
without contention is the one cycle for a start three cycles after the
previous one, so the bound is 9 cycles.

Hit throughput. A bank starts an update every other cycle, which is the
peak of one subchannel. Two subchannels in different banks therefore run at
their full peak, and two in one bank at half of the combined peak.

Miss throughput. A miss costs its bank one start for the update that finds
the miss and one for the install, so at miss fraction ``m`` a bank needs
``2(1 + m)`` cycles for each activate, and one subchannel in one bank runs at
``1 / (1 + m)`` of its peak. Activates that merge into a fill in flight cost
no start. The fill credit holds the fills in flight to at most 8 whatever
the entry count, so with a fill latency of ``L`` cycles at most ``8 / L``
misses are served each cycle, which is 0.31 at 26 cycles. In steady miss
traffic it binds sooner: an update starts only with at most 8 records owed,
and each miss owes 2 until its fill is answered, so about 5 fills are in
flight with no writeback owed, or 0.19 misses a cycle at 26 cycles. Both
lie below the 0.5 misses per cycle that one subchannel can present, so hold paces a miss-heavy
scheduler. At the longest latency of 256 cycles the rate falls to 0.02.

Port budgets. Every data port has a register next to its pin, so the block's
share of a port path is the pin-to-register or register-to-pin wire and
buffers. With 37.5 ps of setup uncertainty the inside share is 772 ps on the
scheduler ports (440 ps outside), 587 ps on fill and writeback (625 ps
outside) and 4.7 ns on the register port (5 ns outside of 10 ns). The budgets
count from the mean clock arrival at the port registers, so the clock tree
must keep those registers near the mean.

Size
----

``HAZARD_ENTRIES`` is 8. The first synthesis at 16 entries gave 76,272 cells
against an estimate of about 34,000, mostly because the input buffers (4 x
33 records of 42 bits) and the hazard entries (about 1,100 cells each,
against 560 estimated) are larger than planned. At 8 entries, the lower
bound, synthesis gives 67,803 cells, of which 13,596 are flops and 268 are
clock gates. The planned size is therefore corrected from about 50,000 to
about 70,000 placed cells. Nothing is padded or cut to meet either figure.

Floorplan
---------

The outline is an L: a box of 193.968 x 219.24 um less the scheduler's notch
above y = 131.49 um and right of x = 116.37 um, which is 40% of each side on
the row and site grid. The box covers 42,526 um2 and the die L 35,716 um2
(0.84 of the box). The core, inset by 1.08 um, covers 34,828 um2.

The core is sized from the frozen RTL's global placement. There the standard
cells with scan flops and taps and the eight SRAMs by their LEF outlines took
54.8% of the earlier core L of 33,050 um2 (CI at cd9deb3), which is
18,111 um2. At 52% starting utilization they need a core L of 34,830 um2.
The box is scaled from the earlier 189.00 x 213.57 um with the notch kept at
40% of each side and the inset at 1.08 um, and rounded to the site width in x
and the row height in y. The bottom arm is 131 um tall, above the 107 um that
a bank column needs.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Notch
     - the scheduler. No row, cell, pin or shape of the block: a placement blockage and an obstruction on every routing layer.
   * - Corner of the L
     - intakes, crossbar, hazard table, mitigation queues, ``core_clk`` entry
   * - Bottom-right arm
     - banks 0 and 1, flush right and bottom, R0, pins toward the corner
   * - Top-left arm
     - banks 2 and 3, flush top, bank 2 flush left, MY, pins toward the notch
   * - Bottom strip
     - fill and writeback, under their pins
   * - Left strip
     - register file, ``reg_clk`` domain, scan ports

Each bank is its tag macro over its data macro, 1 um apart, with a 14 um logic
channel on its pin side. Macros lie on the site grid in x and on the M4 track
pitch in y, so that their left-edge M4 pins land on tracks. The scripts find
the macros by master name and bank index.

Pins. Subchannel 0's 53 pins lie on the notch's vertical inner edge and
subchannel 1's 53 on its horizontal inner edge, with ``core_clk`` and
``core_rst_n`` at the inner corner. The 364 fill and writeback pins lie on the
bottom edge, left of the bottom-right arm, and the 85 register-port pins and
65 scan pins on the left edge below the top-left arm's macros. Each group is
spread evenly over its span, on M4 tracks along vertical edges and M5 tracks
along horizontal ones, in the order of its port list with every bus from bit
0 upward, up a vertical edge and rightwards along a horizontal one (spans
measured on the final database of run ``clock_trunk``):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Span (um)
     - Pitch (um)
   * - Subchannel 0
     - 53
     - 81.2
     - 1.56
   * - Subchannel 1
     - 53
     - 71.2
     - 1.37
   * - Fill and writeback
     - 364
     - 112.0
     - 0.31
   * - Register and scan
     - 150
     - 106.8
     - 0.72

Power grid. Rails are on M1 and M2. Straps are on M8 (horizontal, 0.144 um
wide at a 5.4 um pitch, midway between rails) and M9 (vertical, 1.6 um wide),
and the supply pins are the M9 straps. Via stacks from M2 and from the SRAMs'
M4 stripes to M9 are one cut wide and lie under the M9 straps, which are
centred between two reserved M7 tracks, so that no M7 shape of a stack
touches a reserved track. No strap lies on M3 to M7. Every rail keeps its
stack under every strap of its net. A stack's pads take an M6 track every
0.54 um down the strap's column, so a horizontal M6 clock run crosses the
column only on a track clear of them; the grid is kept whole, and the clock
round finds those tracks (Clocking).

Manufacturability rules. ``flow/rules.tcl`` applies them as tightenings of
the kit. Scan flops and cells with four or more inputs get one site of
padding on each side before every legalization. Every fourth M7 track,
counted from the block's first M7 track, carries a routing obstruction, and
the abstract leaves those tracks open. Clock nets above the leaf buffers
run only on M6 and M7, beyond the via stacks at their pins (Clocking).

IR budget. The limit is 3% of the supply on VDD and on VSS, measured from the
block's M9 pins at the workload's power plus 4 mW for each data macro and
2 mW for each tag macro. The processor budgets its own grid above the pins.

Vt budget. Synthesis and repair use LVT, RVT and SLVT cells, with flops and
clock buffers in LVT. SLVT is held to at most 28% of cells. The placed design
has 12.9% SLVT (``make vt-mix``, which counts tie cells and leaves out taps,
fill, decap and macros).

Clocking
--------

``core_clk`` enters at the notch's inner corner and drives a trunk that
``flow/tree.tcl`` builds before the tree builder runs. The root driver
(``clock_root``, BUFx24) stands at the notch's inner corner beside the pin.
The sinks (register and clock-gate clock pins) are halved at the median of
the longer side of their spread, twice for the four trunk drivers
(``clock_trunk_0`` to ``_3``, BUFx16f) and twice more for the sixteen taps
(``clock_tap_N_M``, BUFx16f), so each tap drives about a sixteenth of the
sinks over a similar area. The clock gates of each quarter share a gate tap.
Each driver is held at the legal site nearest the centre of its sinks, so
that legalization moves the registers around it.
The tree builder then builds a tree below each tap and below each clock
gate, with at most 16 sinks in a leaf cluster of at most 30 um, which keeps
the leaf slew under the kit's 60 ps at TT on nearly every leaf. A routed leaf
whose registers still exceed 55 ps at SS (the slew at SS reads a few ps
above TT on these wire-bound nets) has its driver split in two by the ECO
round, each half driving the registers on its side. ``reg_clk`` keeps a
small tree of the tree builder's own in the left strip.

Most registers (12,468 of 15,052) sit behind the 326 clock gates and arrive
one gate and one subtree later than the registers on the register taps.
``flow/clock.tcl`` therefore measures the mean late arrival of the gated
registers at SS after the tree is built and adds BUFx4 stages ahead of each
register tap until its registers are within 8 ps of that mean. The port
registers then sit near the mean arrival, from which the port budgets count.

Each SRAM clock pin has its own BUFx12 beside the macro, driven by the
trunk driver nearest to it, and delayed in the same way to 50 ps ahead of
the gated registers' mean, the input hold that the macro views ask for.

The clock-layer rule covers every clock net above the leaf buffers: the
nets of the ``core_clk`` and ``reg_clk`` networks, traced from the ports
through repeaters and clock-gate clock pins, that drive anything but
register and SRAM clock pins. These are the port nets, the trunk, the taps
and their delay stages, the tree builder's levels above its leaf buffers,
the SRAM clock buffers' delay stages and the nets into the clock gates
(917 nets with 3,358 pins after the tree of run ``clock_round``). A dummy
load of the tree builder does not lift a leaf net above the leaves. The
rule allows these nets no wire on M1 to M5 beyond a pin's via stack, taken
as wire that lies wholly within 0.5 um of one of the net's own pins.
``flow/clock_nets.tcl`` and ``scripts/rule_targets.py`` class the nets in
the same way.

The global router gives these nets the layer range M6 to M7, except the
nets into clock gates, and after global routing ``flow/clock_guides.tcl``
moves every guide of theirs that runs on M2 to M5 to the layer of its
direction in the range, with the layers between at its end gcells. The
clock round (``flow/clock_round.tcl``) then routes these nets alone: the
other signal nets are set aside with their guides, and M2 to M5 are closed
over the die except in a window of 0.4 um around each of their pins.
Windows that would meet are cut apart midway between their pins, each
keeping at least 0.1 um around its pin for the access via, so that a via
stack stays within its own pin's allowance. A net whose wire still leaves
the allowance is routed again, up to three times, with the clean nets held
and only its own windows open. Detailed routing holds the round's wiring as
fixed metal while it routes every other net, and so does the ECO round; a
net whose pins the ECO changes, such as the input of a split leaf driver,
is routed in a clock round of its own first.

The rule target is missed. In run ``clock_round`` ``make rule-targets``
reads 156.86 um of wire on M1 to M5 beyond the pin stubs in 216 of the 917
nets (M2 121.36, M3 18.43, M4 6.77, M5 10.29 um); the miss stands in
``signoff/pending``. Pins closer than 0.24 um keep windows that meet, and
chains of such pins let a net run on M2 to M5 from one pin's window into
the next: most of the runs left go from a clock gate's output pin past the
gate's own clock input to the first buffer of the gate's tree.

In scan shift both clocks run at 10 ns. ``scan_en`` is a timed input in
shift mode, with the tester's 5 ns budget, so its buffer tree must settle
within the shift period at SS and hold at FF. The tester changes it only at
the start of its cycle, in which each clock pulses once, so it is timed from
a virtual tester clock of the shift period into the flops of both domains.
The paths between the two domains keep the one-core-cycle bound in shift
mode as well, because the tester may place the two clocks' edges apart. The chains are stitched by
location after placement, 31 in the ``core_clk`` domain and one in the
``reg_clk`` domain, and no chain ends on a synchronizer's first stage.

Chain count. The core chains are balanced and hold at most about 550 flops
each, for the shift time of a test pattern. The plan's 16 chains were sized
for about 8,000 flops. At the corrected size the design has about 15,000,
which would give 958 flops in each of 15 core chains, so the block has 32
chains (31 core chains of about 480 flops and the ``reg_clk`` chain of 83).

Register file and clock domains
-------------------------------

The register port has its own port registers in the ``reg_clk`` domain. The
request is captured in a ``reg_clk`` register and synchronized into the core
domain by a two-flop ``rhm_synchronizer``. The write, address and data
registers are loaded in the ``reg_clk`` domain when a request rises and hold
still while the request is high, so the core samples them, without
synchronizers, when the synchronized request is high (a qualified crossing).
The core answers with an acknowledge register and a read-data register. The
acknowledge is synchronized into the ``reg_clk`` domain, where the read data
is captured one cycle before ``reg_ack`` rises.

The core-side handshake registers (synchronized request, acknowledge and read
data) have no reset. The acknowledge follows the synchronized request: it
rises when the core has performed the access and falls when the synchronized
request falls. A core reset therefore does not disturb an acknowledge under
way (DR-6). The access is performed only while the engine is ready.

Configuration registers, keys and statistics are in the core domain. The
register file also counts the 512 cycles after ``core_rst_n`` rises and
drives ``ready``.

Clock gating
------------

``rhm_clock_gate`` wraps the kit's ICG cell, with its test enable tied to
``scan_en``. Gates sit on register groups with a common enable: each hazard
entry, each statistics counter, the keys and each bank's input buffer
storage.

Resets
------

No flop has an asynchronous reset, so that every flop has a scan twin (no
ASAP7 scan flop has an asynchronous reset). State and control flops reset
synchronously. Storage that a valid bit qualifies (buffer and queue words,
pending counts, lines, pipeline data) has no reset, which saves about 13,000
reset gates, and neither have the synchronizers and the core side of the
register handshake. The reset pins arrive already synchronized to their
clocks.

Verification
------------

The reference model (``model/``) takes the activates and register settings of
a run and gives the DRFM requests and the final count of every row that it
touched, from the interface document. The testbench (``tb/``) drives the ports
with a scheduler model and a controller model that keep the interface
document's rules, and compares against the reference model.
