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
     - Open. Three rule changes in the model deadlock or overflow, and a
       count of records shows that no rule on the cache path closes the
       cycle while engine activates keep missing (model document, Open
       findings), so the bound needs an architecture change. Two forms that count the counter
       region's rows in a store off the cache path were built on a branch
       and reviewed afresh. The first covered 1/64 of the counter region.
       The second shares one count among the same row of all 32 banks and
       rests on 8 KB rows and on a scheduler duty for all-bank requests that
       the interface does not state. Neither is merged.
     - ``test=hold_victim,hold_engine_misses`` (fails, listed in
       ``signoff/pending``); ``make model-hold`` (fails)
