Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the statement of work and the plan. Each finding below
came with a failing case worked through the plan. The table gives the fix as
built and the testbench run or flow run that covers it. Run names are the
testbench's plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A row has stored count 2 and pending count 1, threshold 4. The install
       sums 3 while an activate at stage X merges into the still-valid entry,
       which is then freed. The row has 4 activates and no crossing, or with
       pending 3 it crosses at X and again at the install.
     - high
     - An install is a bank start. Its entry takes no merge from the cycle
       after that start, the install reads the pending counts at D, and later
       activates go to the bank behind the install and take the bypass.
     - pipeline model (``make model``); ``test=merges``
   * - DR-2
     - Queue at 11 entries, rate limiter closed, threshold 1. Bank hits take
       entries 12 to 15, a merge at X takes 16, and the next merge at X finds
       no entry and cannot stall.
     - high
     - Entries 13 to 16 are kept for crossings raised at X. Banks and
       installs reserve at start, only up to 12. Hold follows occupancy plus
       reservations from its next state. The scheduler's hold response is at
       most 6 cycles, which leaves at most 4 activates of one subchannel.
     - message model; ``test=queue_full``
   * - DR-3
     - The kit's data-SRAM model ORs writes. A counter incremented to 2 reads
       back 3, then 7, and a crossing's zero write leaves the count at the
       threshold.
     - high
     - Own overwrite models of both macros, named in the sign-off
       configuration.
     - every testbench run on RTL and netlists; ``make sram-model-test``,
       which fails on the kit's model
   * - DR-4
     - Fill F1 for line A is outstanding at a core reset. After the walk, A
       misses and issues F2, F1's response installs, A is hammered, evicted,
       written back and missed again (F3), and F2's response, read before the
       writeback, installs the old count.
     - high
     - No fill is issued for 512 cycles after the reset ends, and responses
       received meanwhile are accepted and dropped. The controller's longest
       fill latency is 256 cycles.
     - message model; ``test=core_reset``
   * - DR-5
     - The tag macro has no bit mask, so an install rereads and rewrites the
       tag word. At miss fraction m a bank needs 2(1+m) cycles per activate,
       and fills are bounded by entries over latency.
     - high
     - The stated peak applies to hits. The specification derives the miss
       throughput, and the workload prints the miss rate reached.
     - ``test=workload``
   * - DR-6
     - A register acknowledge is caught by the first synchronizer stage, the
       core reset clears it and the read data, and the second stage then
       presents 0 as a completed read.
     - medium
     - The core-side acknowledge and read-data registers have no reset and
       follow the synchronized request.
     - ``test=registers``
   * - DR-7
     - The key of bank group 0, bank 0 changes from 0 to 1 after counting
       starts. Row r now reads row r^1's count and needs 2T-1 activates for
       its first DRFM.
     - medium
     - Keys are writable only between a core reset and the first enable.
       Software clears the DRAM counter region before enabling.
     - ``test=registers``
   * - DR-8
     - Two hits to one bank 3 cycles apart. The second waits a cycle and
       reaches the DRFM pin in cycle 10.
     - medium
     - Stage Q loads the request register directly when the queue is empty
       and the rate limit allows, so a hit reaches the pin in cycle 8, or 9
       after the wait.
     - ``test=latency`` (figure ``hit_drfm_latency_cycles``)
   * - DR-9
     - The IR-drop limit is not shared between levels. The block takes the
       full 3% while the processor's grid adds its own drop.
     - medium
     - None to the limit. The project has one level, so the 3% is the
       block's own drop from its M9 pins. The integration notes say that the
       processor budgets its own grid.
     - ``signoff run`` check ir
   * - DR-10
     - The cell estimate counts about 4,200 SRAM hold buffers that the clock
       plan removes. With them gone, 32 entries give about 46,000 placed
       cells.
     - low
     - Hold at the macro inputs is met first by clock arrival. The count is
       taken at the first synthesis, and the planned size is corrected if 32
       entries fall short.
     - first synthesis and placement counts in ``runs/``

Second review
-------------

A second reading of the plan against the statement of work found the cases
below. Each was turned into a directed testbench case and run on the design
as it then stood, before any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Fills of counter lines need DRAM activates of their metadata rows.
       All hazard entries wait for fills, misses stop the banks, an input
       buffer reaches its hold level and hold rises. A scheduler that then
       stops every activate never opens the metadata rows, so no fill
       returns and hold never falls. Fills accepted before a core reset
       cannot finish within the drain interval for the same reason.
     - high
     - Engine activates (those that open rows for the engine's own fills
       and writebacks) are presented whatever the state of hold. A 28-record
       intake FIFO per subchannel takes every activate that arrives while
       hold is high, and it drains into the input buffers up to their
       crowded level of 28, above the hold level. The fill credit of 16
       records is taken when an update starts: an update starts only while
       the registered count of records owed (both FIFOs, fills not yet
       answered, victims of installs not yet started, writeback slots and
       port) is at most 8, a bank whose buffer is crowded is exempt, fill
       requests never wait, and a writeback waits only for a FIFO place
       beyond the response window. The first form drained only below the
       hold level and stalled in the new run, with the FIFO full of engine
       activates and the bank short of entries. The second took the credit
       when a fill request was loaded and deadlocked in the hold model and
       in the coverage build of ``test=engine_activates``, with entries
       whose fills waited for credit held by FIFO records that waited for a
       crowded bank short of entries. With the credit taken at allocation
       but the writeback still held to it, ``test=engine_activates``
       deadlocked with the writeback buffer full, because installs waited
       for writeback room and the crowded bank, short of entries, never
       drained.
     - ``test=engine_activates``; ``test=review_cases`` (intake rounds);
       hold model (``make model``), with the credit taken at the fill
       request as a counterexample (``make model-counterexamples``)
   * - DR-12
     - Queue at 11, rate closed, threshold 2, rows with pending count 1
       activated every other cycle. The claim was that five crossings reach
       X after the sum reaches 12, one more than the kept entries.
     - none
     - None needed. Hold is registered from the queue's next state, so it
       is high in the cycle after the crossing that makes 12, and the
       response time is counted to the last activate the scheduler may
       present (``h + R - 1``). Four crossings reach X. With the intake
       FIFO only one does.
     - ``test=review_cases``
   * - DR-13
     - An install needs up to 8 queue reservations, updates need one. With
       other banks' updates keeping the sum near 11 at the rate the limiter
       drains it, the install never starts, and a row whose stored count is
       one short of the threshold crosses only after ``2T - 1`` activates.
     - high
     - An install that asks and does not fit marks its queue starved. The
       queue then grants no update reservation until no install of that
       subchannel is ready, and drains at the rate limit until the install
       fits.
     - ``test=review_cases`` (figure ``starved_install_request_cycles``);
       hold model (no starved install)
   * - DR-14
     - A run of engine activates that each miss in a crowded bank. Intake
       FIFO 1 holds 24 engine activates for bank 0, which waits at its
       crowded level with 3 of the 4 free hazard entries an update needs.
       Its install waits for writeback room, and the writeback waits for a
       FIFO place, so the DR-11 fix deadlocks (bench from cycle 18,321 with
       fills of 60 to 80 cycles; the hold model overflows the intake FIFO).
     - high
     - No allocation without the fill credit. A crowded bank refused the
       credit starts a restricted update of its head: a hit or merge is
       counted, and a miss without an entry is spilled, sent as a DRFM
       request of its own row with the count left as it was. The intake
       FIFO is the window plus the credit, 20 records. Two earlier forms
       that counted the counter region's rows in a store of their own were
       dropped: one covered 1/64 of the region, and the other rested on 8
       KB rows, a scheduler duty for all-bank requests and about 49% more
       cells.
     - ``test=hold_victim,hold_engine_misses``; hold model (``make model``,
       engine activates on any line); ``make model-counterexamples``
       (``crowded_exempt``)

Review of the spill
-------------------

The restricted update and its spill changed the architecture, so the
statement of work and the changed plan went to one more reviewer who had no
part in them. The review was of a first form, in which a crowded bank spilled
its head after 512 cycles refused for want of entries or credit. Its findings
and what followed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Misses only on one subchannel, fills answered in 200 cycles. Five
       misses allocate, the bank becomes crowded with the FIFO empty, and the
       engine activates of the five fills and five writebacks then wait in
       the FIFO behind it. With every entry free the credit count is 10, so
       no update starts and only a spill after 512 cycles ends the stop,
       in every hold episode of a miss-heavy phase.
     - high
     - The restricted update above replaced the wait. A crowded bank refused
       the credit goes on counting hits and merges at once and spills only
       misses without an entry, so FIFO records that hold the credit drain
       through it.
     - hold model; ``test=workload`` (no stall, but see DR-20)
   * - DR-16
     - Rate limit 1 in 3,120 cycles. Installs of subchannel 0 wait for queue
       room and hold five entries, and a bank crowded by subchannel 1's hits
       spills them after 512 cycles, so spurious requests go to ``drfm1``.
     - medium
     - No wait and no spill for want of entries. A crowded bank with the
       credit waits for entries, which return because with the credit
       available a writeback always finds its FIFO place.
     - hold model
   * - DR-17
     - Three lines share one set, and the DRAM row of each holds its own
       counter. With the scheduler stopped, each eviction's writeback opens a
       row whose counter misses on the evicted line and fetches it again,
       without end. No bank is crowded, so nothing spills, and the model's
       stuck-state test does not see a livelock.
     - low
     - None in the block. No count is lost and the loop is paced by the fill
       latency. The interface does not place the counter region, and its
       text no longer says that spills bound every engine activate, only
       those waiting in the intake buffers.
     - none; listed as a known weakness
   * - DR-18
     - A bench cannot predict spills or attribute them to a row. One spill
       count serves both subchannels, a row with 8 activates at threshold 4
       gives 2 requests with 0 or 1 spilled, and the claim that the spilled
       activate is the row's earliest not yet served fails when a later
       activate merges at X.
     - medium
     - ``SPILL_COUNT0`` and ``SPILL_COUNT1``. The interface states when spills
       can happen (only while both holds are high) and a per-row check with a
       spilled count ``k`` per row that the final count decides.
     - bench scoreboard (spill checks)
   * - DR-19
     - The plan cited a hold-model run with the spill that the model document
       did not yet hold, and still worked the miss throughput at 16 entries.
     - low
     - The model document records the run. The miss throughput is worked at
       8 entries, where the credit limits it to about 0.19 misses a cycle.
     - ``make model``

The restricted update then went to a second reviewer with the statement of
work and the plan as changed. The findings and what followed are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Misses to distinct lines of one bank from one subchannel, fills
       answered in 26 cycles, reset rate settings (4 requests in 3,120
       cycles). About four fills owe 8 records, hold rises, the window brings
       3 records into the FIFO and the count passes 8. The crowded bank then
       spills each miss at its head until the FIFO empties, and after about
       16 spills the queue holds its hold level, so the subchannel runs for
       roughly 100 to 200 cycles in each window (an estimate from the plan).
     - high
     - Open. The credit counts window records and the 2 of each update at C,
       so a crowded bank is refused the credit in ordinary miss-heavy
       traffic. Spilling only when the records in the FIFOs are what hold
       the credit still spills in this case, because the records of the
       fills in flight turn into FIFO records and do not leave while the
       bank is crowded. A credit that leaves the window's records out once
       the response window has passed, with the FIFO and start limit sized
       per subchannel, is the next step. It was not built or modelled.
       Measured at the reset rate settings (``make miss-window``), one
       subchannel missing alone in one bank never spills, accepts 355
       activates a window and has its hold high 91% of the time, paced by
       the hazard entries. With both subchannels missing in two banks,
       subchannel 1 spills 29 activates in five windows, its queue stays at
       10 requests behind the rate limit, and both subchannels fall from 243
       to 32 activates a window (20 to 66 over 16 windows), with hold low 16
       to 59 cycles of each 3,120. That is below the estimate above, because
       of DR-25.
     - ``test=workload`` miss phase: 72 spills and 136 requests, against 64
       requests before the change, at the bench's short rate window (miss
       throughput 23% of peak, 22% before); ``test=miss_window``
   * - DR-21
     - A row's only activate is presented while both holds are low, waits in
       a bank that becomes crowded, and is spilled after both holds rise. The
       interface said such a row could have no spill.
     - medium
     - The interface now says that an activate presented in cycle ``p`` can
       be spilled only if both holds are high at or after ``p``, and that a
       row's count is seen only in written-back lines. The bench checks that
       rule.
     - bench scoreboard (spill checks); ``spill_hold_unseen`` bad case
   * - DR-22
     - An install raises five crossings at U and hands them over one a
       cycle. Another bank's crossing raised a cycle later is handed over
       between them, so requests did not leave in the order raised, and bit
       24 was said to be taken when raised but is taken at hand-over.
     - low
     - The interface gives hand-over order, free across rows and in order
       within a row, and takes bit 24 at hand-over.
     - ``test=rate``, ``test=review_cases``
   * - DR-23
     - The last FIFO record moves on in cycle t-1, and an engine activate in
       cycle t is written to the FIFO with hold low. Hold rises in t+1,
       which the interface's list of hold conditions did not say.
     - low
     - The interface now says that hold is high while the intake buffer
       holds any activate, including one that arrived in the cycle after
       its last record left.
     - ``test=engine_activates``
   * - DR-24
     - With a rate limit of 0 and six requests queued, an install that needs
       eight places sets the starved mark, its subchannel's updates stop,
       and a shared bank keeps both holds high until the limit is raised.
     - low
     - The interface states this, and that the engine drains only while the
       scheduler accepts DRFM requests and the controller accepts fill
       requests.
     - none; a condition of use

The bench run that measures DR-20 (``test=miss_window``) found one more
case, which is not a reviewer's finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - Both subchannels miss, each in a bank of its own, at the reset rate
       settings. Subchannel 1's spills fill its queue, and an install of
       subchannel 1 waits in its bank's install slot for queue places that
       free at the rate limit. The fill response port register cannot pass
       its response on, so ``fill_rsp_ready`` stays low and subchannel 0's
       fills wait too (up to 2,485 cycles). The interface named only
       writeback room as a reason for ``fill_rsp_ready`` to stay low.
     - high
     - Open. The interface now says that an install waiting for queue
       places holds ``fill_rsp_ready`` low, for as long as the rate limit
       keeps the queue from draining. Giving each bank its own path from the
       response port, so that one subchannel's starved install does not stop
       the other's fills, was not built or modelled.
     - ``test=miss_window``, second part
