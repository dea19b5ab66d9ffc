Interface of rhm_engine
=======================

``rhm_engine`` counts activates per DRAM row for both 32-bit subchannels of one
DDR5 channel and asks the scheduler for a directed refresh (DRFM) of a row when
its count reaches the programmed threshold. Counts are kept in DRAM in 128-bit
counter lines and cached in four counter banks. This document gives everything
that is seen at the ports and registers. Cycle numbers count ``core_clk``
rising edges. A signal is sampled at the rising edge that ends its cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Every port but the register port and scan is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, synchronous to ``core_clk``. Must be held low for at least 4 cycles.
   * - ``reg_clk``
     - in
     - 100 MHz (10 ns), asynchronous to ``core_clk``. Clocks the register port. It may stop while ``reg_req`` and ``reg_ack`` are low.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, synchronous to ``reg_clk``. Must be held low for at least 2 ``reg_clk`` cycles.

Both reset pins arrive already synchronized to their clocks. The two resets
are independent and either can be asserted while the other domain runs.

Activate ports
--------------

There is one activate port for each subchannel (``N`` is 0 or 1).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``actN_valid``
     - in
     - An activate is presented in this cycle. There is no ready.
   * - ``actN_addr[23:0]``
     - in
     - Rank (bit 23), bank group (22:20), bank (19:18) and row (17:0) of the activate.
   * - ``actN_hold``
     - out
     - Asks the scheduler to stop presenting activates on subchannel N.

The scheduler must keep these rules:

* At most one activate every other cycle on each subchannel (the tRRD floor).
  Two activates in consecutive cycles on one subchannel are outside the
  specification.
* An *engine activate* opens a DRAM row for one of this engine's fill
  requests or writebacks. Engine activates are presented whatever the state
  of ``actN_hold``, during a core reset too, so that fills and writebacks
  never wait for hold to fall.
* If ``actN_hold`` is high in cycle ``h``, only engine activates are
  presented on that subchannel in cycles ``h + R`` and later for as long as
  hold stays high, at most one for each fill request that the controller
  has accepted and not yet answered and one for a writeback that is
  presented and not yet accepted. The response time ``R`` is at most 6
  cycles. Activates presented in cycles ``h`` to ``h + R - 1`` are counted
  normally.

An activate is counted when ``actN_valid`` is high, the engine is enabled
(``CONTROL.enable``) and the engine is ready (``STATUS.ready``). Any other
activate is ignored and is not counted anywhere.

``actN_hold`` is high in each cycle in which one of the following holds:

* occupancy plus reservations of subchannel N's mitigation queue is 12 or more,
* the input buffer of any counter bank holds 24 or more activates (this raises
  the hold of both subchannels),
* the subchannel's intake buffer holds an activate (an activate presented
  in the cycle after the buffer's last record left also waits there),
* the core is in reset, or the engine is not ready after a core reset.

``actN_hold`` falls one cycle after ``STATUS.ready`` rises. No activate that
arrives within the rules above is ever dropped. Activates that arrive while
hold is high wait in the intake buffer and are counted, in the order
presented, after the conditions above have cleared. The engine limits its
fills and writebacks so that their engine activates find room in its intake
buffers.

DRFM ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``drfmN_valid``
     - out
     - A DRFM request is presented.
   * - ``drfmN_ready``
     - in
     - The scheduler accepts the request in a cycle in which valid and ready are both high.
   * - ``drfmN_req[24:0]``
     - out
     - Bits 23:0 are the activate address that crossed the threshold, unchanged. Bit 24 is 1 for an all-bank refresh (DRFMab) and 0 for a same-bank refresh (DRFMsb).

Once ``drfmN_valid`` is high, it and ``drfmN_req`` stay unchanged until the
request is accepted. Every crossing and every spilled activate of
subchannel N leads to exactly one request on ``drfmN`` (see Counting below). Bit 24 is taken from
``CONTROL.drfm_all_bank`` when the crossing or spill is handed over.

Rate limit. A request is *issued* in the cycle in which it first appears on
``drfmN_req`` with valid high. In any window of ``RATE_WINDOW`` consecutive
cycles, at most ``RATE_LIMIT`` requests are issued on each subchannel. A
``RATE_LIMIT`` of 0 holds all requests back, and values above 4 act as 4.
While requests are held back, an install that needs more queue places than
are free stops the updates of its subchannel, and through a shared counter
bank both ``actN_hold`` can stay high until requests leave again. The
engine drains only while the scheduler accepts DRFM requests and the
controller accepts fill requests.
Requests leave each queue in the order in which the counter banks hand
their crossings and spills over. A bank hands over one a cycle, so the
crossings that one install raises together leave over several cycles, and
another bank's may leave between them. The order of requests of different
rows is therefore free, and requests of one row leave in the order raised.

Latency. With the engine warm (the line is cached), an empty queue, the rate
limit open, ``actN_hold`` low and ``drfmN_ready`` high, an activate presented in cycle 0 whose
count crosses the threshold gives ``drfmN_valid`` high in cycle 8, or in
cycle 9 when the previous activate to the same counter bank was presented
in cycle -3 (the bank's read and write of its data memory would collide, so
it waits one cycle), or by the other subchannel in cycle -1. An activate of
the other subchannel to the same bank in cycle 0 that is served first gives
cycle 10. Without such activates of the other subchannel the latency never
exceeds 9 cycles.

Fill port
---------

The engine reads counter lines from DRAM through the controller's data path.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fill_req_valid``
     - out
     - A fill request is presented.
   * - ``fill_req_ready``
     - in
     - The controller accepts the request when valid and ready are both high.
   * - ``fill_req_addr[33:0]``
     - out
     - Line address of the counter line (``COUNTER_BASE`` plus line id, see Addressing).
   * - ``fill_rsp_valid``
     - in
     - A fill response is presented.
   * - ``fill_rsp_ready``
     - out
     - The engine accepts the response when valid and ready are both high.
   * - ``fill_rsp_addr[33:0]``
     - in
     - Line address of the response, equal to that of its request.
   * - ``fill_rsp_data[127:0]``
     - in
     - The counter line: counter ``i`` is bits ``16i+15:16i``.

Requests and responses hold their signals until accepted. Each of the fill
request, fill response and writeback ports takes at most one transfer every
other cycle. Address and data outputs are defined only while their valid is
high. The controller must
keep these rules:

* Every accepted fill request gets exactly one response with the same
  address. Responses may return in any order.
* A response is presented within 256 cycles of the acceptance of its request,
  not counting cycles in which a presented response waits with
  ``fill_rsp_ready`` low, and once presented is held until accepted.
* A writeback is accepted after at most one engine activate, whatever the
  state of ``actN_hold``.
* Writebacks are accepted whatever the state of the fill responses. The
  engine may hold ``fill_rsp_ready`` low while an install waits for room in
  its writeback buffer, so a controller that made writebacks wait for fill
  responses would deadlock with it.
* An install also waits for places in its subchannel's mitigation queue, and
  ``fill_rsp_ready`` stays low meanwhile for the responses of both
  subchannels. The queue drains at the rate limit, so with a full queue a
  response can wait several rate windows (2,485 cycles in the bench's
  ``test=miss_window`` at the reset rate settings).
* The data of a fill accepted after a writeback of the same address has been
  accepted is the written data.

A response whose address matches no outstanding fill of the engine (for
example one for a request made before a core reset) is accepted and
dropped. No fill for a line is requested while a writeback of that line is
held inside the engine.

Writeback port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wb_valid``
     - out
     - A writeback of a counter line is presented.
   * - ``wb_ready``
     - in
     - The controller accepts it when valid and ready are both high.
   * - ``wb_addr[33:0]``
     - out
     - Line address.
   * - ``wb_data[127:0]``
     - out
     - The counter line, in the fill format.

A dirty line is written back when it is evicted from the cache to make room
for a fill. Lines still dirty in the cache at a core reset are lost, so
software reads no meaning into DRAM counts after a reset.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Byte address of a 32-bit register. Bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge, four-phase.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

All register-port signals are synchronous to ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds
them until ``reg_ack`` is high. It then lowers ``reg_req``, and the engine
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low. A
write takes effect in the core before ``reg_ack`` rises. An access takes
roughly 3 ``reg_clk`` cycles plus 4 ``core_clk`` cycles each way. While the
engine is not ready after a core reset, a request waits for its acknowledge.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Held low in functional mode.
   * - ``scan_in[31:0]``
     - in
     - Chain inputs. Chains 0 to 30 are in the ``core_clk`` domain, chain 31 in the ``reg_clk`` domain.
   * - ``scan_out[31:0]``
     - out
     - Chain outputs. Low in the RTL, driven by the chains in the layout.

Registers
---------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses not listed read 0 and ignore writes. Every register lives in the
core domain and returns to its reset value on a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: count activates. Bit 1 ``drfm_all_bank``: bit 24 of the DRFM request.
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ready``: the tag walk and drain after a core reset are done. Bit 1 ``keys_locked``: ``enable`` has been written 1 since the last core reset.
   * - 0x0008
     - ``THRESHOLD``
     - RW
     - 0x0000_0400
     - bits 15:0, the count at which a row crosses. 0 acts as 1.
   * - 0x000C
     - ``RATE_WINDOW``
     - RW
     - 0x0000_0C30
     - bits 15:0, length of the rate window in cycles (3,120 cycles is one tREFI of 3.9 us). 0 acts as 1.
   * - 0x0010
     - ``RATE_LIMIT``
     - RW
     - 0x0000_0004
     - bits 2:0, the most requests issued in a window on each subchannel.
   * - 0x0014
     - ``COUNTER_BASE_LO``
     - RW
     - 0
     - bits 31:0 of the 34-bit line address of line id 0. A writeback uses the ``COUNTER_BASE`` in force when it is presented.
   * - 0x0018
     - ``COUNTER_BASE_HI``
     - RW
     - 0
     - bits 1:0 are bits 33:32 of that address.
   * - 0x0100 + 4k
     - ``KEY[k]``, k = 0 to 31
     - RW
     - 0
     - bits 17:0, the XOR key of bank group ``k[4:2]`` and bank ``k[1:0]``. Writes are ignored while ``keys_locked`` is 1.
   * - 0x0200
     - ``ACT_COUNT0``
     - RO
     - 0
     - activates counted on subchannel 0
   * - 0x0204
     - ``ACT_COUNT1``
     - RO
     - 0
     - activates counted on subchannel 1
   * - 0x0208
     - ``DRFM_COUNT0``
     - RO
     - 0
     - requests accepted on ``drfm0``
   * - 0x020C
     - ``DRFM_COUNT1``
     - RO
     - 0
     - requests accepted on ``drfm1``
   * - 0x0210
     - ``HIT_COUNT``
     - RO
     - 0
     - counted activates that found their line in a counter bank
   * - 0x0214
     - ``MISS_COUNT``
     - RO
     - 0
     - counted activates that started a fill
   * - 0x0218
     - ``MERGE_COUNT``
     - RO
     - 0
     - counted activates merged into a fill in flight
   * - 0x021C
     - ``FILL_COUNT``
     - RO
     - 0
     - fill requests accepted
   * - 0x0220
     - ``WB_COUNT``
     - RO
     - 0
     - writebacks accepted
   * - 0x0224
     - ``HOLD_CYCLES0``
     - RO
     - 0
     - cycles with ``act0_hold`` high while ready
   * - 0x0228
     - ``HOLD_CYCLES1``
     - RO
     - 0
     - cycles with ``act1_hold`` high while ready
   * - 0x022C
     - ``SPILL_COUNT0``
     - RO
     - 0
     - counted activates of subchannel 0 that were spilled (see Counting)
   * - 0x0230
     - ``SPILL_COUNT1``
     - RO
     - 0
     - counted activates of subchannel 1 that were spilled

Statistics are 32-bit counters that wrap. Every counted activate adds one to
exactly one of ``HIT_COUNT``, ``MISS_COUNT``, ``MERGE_COUNT``,
``SPILL_COUNT0`` and ``SPILL_COUNT1``, so their sum equals ``ACT_COUNT0``
plus ``ACT_COUNT1``. Which of them an activate adds to depends on timing.

The keys may be written only between a core reset and the first write of
``enable`` = 1, because a key change moves every row onto another counter.
Software clears the DRAM counter region before that first enable. Clearing
``enable`` later stops counting but does not unlock the keys.

Addressing
----------

For an activate on subchannel ``s`` with rank ``r``, bank group ``g``, bank
``b`` and row ``w``:

* key index ``k = {g, b}``, mapped row ``m = w ^ KEY[k]`` (18 bits),
* counter index ``m[2:0]`` (one of eight 16-bit counters in a line),
* line id ``{s, r, g, b, m[17:3]}`` (22 bits),
* counter bank ``m[4:3] ^ b``, set ``m[11:5]`` and tag ``{s, r, g, b, m[17:12]}``,
* line address ``COUNTER_BASE + line id``, modulo 2^34.

Each counter bank holds two ways of 128 sets, 1,024 lines in all, replaced
least recently used within a set. The XOR keys spread rows of one bank
that are strided in the physical row address over different sets, as
described in "DREAM: Enabling Low-Overhead Rowhammer Mitigation via Directed
Refresh Management" (reviews of the ISCA 2025 paper), Section 5.2.

Counting
--------

Each counted activate adds one to the count of its row's counter. When a
count reaches ``THRESHOLD`` (or exceeds it, after the threshold was lowered),
the row *crosses*: a DRFM request with the activate's address is queued and
the count returns to zero. No crossing is dropped and none is raised twice.

A line that is not cached is fetched by a fill. The activates of a fill are
those to its line that its bank takes after the miss and before the install
starts, whenever they were presented. They are kept as *pending* counts in a
hazard entry. When a pending count alone reaches the threshold, the crossing is
raised at once, the pending count returns to zero and the counter is marked.
When the fill returns, each counter that a pending activate touched takes the
value ``v``:

* the pending count, if the counter is marked (the stored count is replaced,
  because the row was refreshed after the stored count was written),
* the stored count plus the pending count otherwise.

If ``v`` reaches the threshold the row crosses and its count becomes
``v - THRESHOLD``, else the count becomes ``v``. Counters that no pending
activate touched keep their stored count and never cross at a fill.

A counted activate can also be *spilled*. While a counter bank's input
buffer holds 28 or more records and the engine's fills and writebacks owe
more engine activates than the intake buffers can still take, the bank
takes its activates without starting fills. An activate whose line is
cached is counted, and one whose line has a fill in flight merges as usual.
An activate whose line is neither is spilled: its row gets a DRFM request
with the activate's address, queued on its subchannel like a crossing, and
its count is left as it was. The request refreshes the row's neighbours, so
every activate of the row before it is covered, and the count that remains
only makes the next crossing come early. A fill or writeback can bring an
engine activate whose counter misses and would bring a fill and a victim of
its own. Spilling such activates while the intake buffers are short of room
keeps the engine activates waiting there bounded. A bank's input buffer
reaches 28 records only after both ``actN_hold`` have risen, so a spill
happens only while both holds are high, and an engine whose holds stay low
never spills. The activate it takes may have been presented earlier and
waited in the bank. Spills do happen in ordinary miss-heavy traffic once
hold has risen, because the records that the window brings into the intake
buffers also count against the credit.

For a bench this means the following. Take, for each row, the number of
activates counted since the DRAM counter region was cleared, less those
spilled. The row crosses once at each multiple of the threshold, and its
count in the engine is the remainder, with one exception: a row whose stored count was nonzero when its
fill was requested, and whose activates of that fill reach the threshold
by themselves, crosses then and restarts from its pending count. A crossing
raised at a fill comes later than the activate that made the count, by up to
the fill latency. The DRFM address of every crossing is the address of its
row, which is the same for every activate of one counter while the keys are
fixed. A row's requests are its crossings plus its spilled activates. A
bench can check this as follows. An activate presented in cycle ``p`` can be
spilled only if both holds are high in some cycle at or after ``p``. For
each row there is a number ``k`` of spilled activates, zero for a row with
no such activate, such that the row's requests are ``k`` plus the crossings
of its other counted activates, and its count, where a written-back line
shows it, is that of those other activates. The ``k`` of a subchannel's rows add up to its ``SPILL_COUNTN``.
Which of a row's activates was spilled does not matter, because they share
the row's address and its count. With a threshold of 1 a spill cannot be
told from a crossing.

Requests meeting on one resource
--------------------------------

* Two activates to one counter, in any cycles: both are counted, in the order
  presented. Activates of the two subchannels never share a line.
* Activates of both subchannels to one counter bank: both are counted; the
  bank serves one every other cycle, so the sustained rate is half the peak.
  Activates of the two subchannels in the same cycle to one bank are served in
  a free order.
* Activates arriving while their line's fill is in flight: merged as above.
  An activate that arrives as the fill is being installed is counted after the
  install, with the installed count.
* Crossings of one subchannel raised in the same cycle: queued in a free order.
* A fill response and a register write to ``COUNTER_BASE`` in flight at once:
  software changes ``COUNTER_BASE`` only while the engine is disabled and no
  fill is outstanding. Otherwise the outcome is undefined.
* A ``THRESHOLD`` write while counting: takes effect for comparisons made
  after the write.
* A writeback and a fill of the same line: the engine never requests the
  fill while the writeback is held inside it. The order at the controller
  is then writeback first.

Resets
------

A core reset alone (``core_rst_n`` low, ``reg_rst_n`` high):

* clears every core register, every statistic, the keys, the queues, the
  hazard entries, the writeback buffer and the input buffers. Dirty lines are
  lost.
* keeps the core side of the register handshake, so that an acknowledge
  already under way completes with its read data.
* holds ``actN_hold`` high and ``drfmN_valid``, ``fill_req_valid``,
  ``wb_valid`` and ``fill_rsp_ready`` low from the first ``core_clk`` edge
  that samples ``core_rst_n`` low. A transfer that completes at that edge is
  an ordinary one (a fill response taken there is dropped).

After ``core_rst_n`` rises, the engine invalidates all tags in 128 cycles
and then waits out a drain interval. Counting the first cycle with
``core_rst_n`` high as cycle 0, ``STATUS.ready`` is 1 from cycle 512 and
``actN_hold`` is low from cycle 513. ``fill_rsp_ready`` is high from the
second cycle after the rise, and every response taken before cycle 512 is
dropped, so that no fill requested before the reset is installed.
``actN_hold`` stays high, activates are ignored and register requests wait
until ``STATUS.ready`` is 1. Activates presented in the first cycle after
the reset ends are ignored.

A register-port reset alone (``reg_rst_n`` low, ``core_rst_n`` high) clears
the register-port handshake only. ``reg_ack`` is low while ``reg_rst_n`` is
low. A write that the core has already seen completes, and its acknowledge is
not delivered. A request raised in the first ``reg_clk`` cycle after the
reset ends is served normally. Counting continues undisturbed.

Throughput
----------

On hits, when the two subchannels' activates fall in different counter banks,
the engine sustains the peak (one activate every other cycle on each
subchannel) without raising hold. When both fall in one bank it sustains half
of the combined peak, with hold raised from time to time. A miss costs the
bank a second start to install the line, and at most 8 fills are
outstanding at once.
