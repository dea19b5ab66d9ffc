Spilled activates
=================

These runs decided how the engine bounds its own activates (design review
rows DR-14 to DR-24). Until them the frozen RTL deadlocked when engine
activates missed in a crowded counter bank, and the hold model overflowed
the intake FIFO. The RTL change is the reason the freeze was opened: a
failing bench run (``test=hold_victim,hold_engine_misses``) and a failing
protocol model (``make model``, ``hold``).

Cause
-----

A crowded bank started updates without the fill credit, so that the intake
FIFOs, which wait for it, could drain. Each such update that missed took an
entry whose fill and victim brought two more engine activates, which could
miss in the same bank again. No FIFO depth bounds that, and no rule on the
cache path closes the cycle without a path that takes a record and
allocates nothing (model document, Engine activates that miss).

First form
----------

97dc4a2 and 99bafdd let a crowded bank that had been refused every update
for 512 cycles spill its head: the record leaves as a DRFM request of its
own row and is not counted. No update started without the credit, and the
intake FIFO shrank from 28 to 20 records, the response window plus the
credit. The hold model passed with engine activates free to miss
(1,883,232 states), and with the old scoreboard the bench failed only in
the two runs that spill (``engine_activates`` and
``hold_victim,hold_engine_misses``). A fresh review (DR-15 to DR-19) showed
that the credit is often held by FIFO records waiting behind the crowded
bank itself, so ordinary miss-heavy traffic would stall for 512 cycles in
every hold episode and then spill.

Second form
-----------

697d4e6 replaced the wait. A crowded bank refused the credit starts a
restricted update of its head at once: a hit or merge is counted, and a miss
with no entry is spilled. ``SPILL_COUNT0`` and ``SPILL_COUNT1`` count the
spills of each subchannel. The hold model and every counterexample pass
(``make model-hold``, ``make model-counterexamples``), and so do the other
three models.

The scoreboard infers spills from requests that a row's activates cannot pay
for as crossings (0b99e0d). Every bench run passes with the intake probe
(``make bench-probe``):

::

    ok   +test=workload: intake FIFO peak 2 and 2 of 20, input buffer peak 29 29 28 28 of 33, 72 spills
    ok   +test=random +seed=1 +seeds=3: intake FIFO peak 1 and 1 of 20, input buffer peak 13 27 29 29 of 33, 42 spills
    ok   +test=engine_activates: intake FIFO peak 2 and 2 of 20, input buffer peak 29 0 0 0 of 33, 213 spills
    ok   +test=hold_victim,hold_engine_misses: intake FIFO peak 3 and 3 of 20, input buffer peak 29 0 0 0 of 33, 270 spills

The other eight runs spill nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (8628720)
     - After (0b99e0d)
   * - ``hold`` model, engine activates on any line
     - intake FIFO overflow
     - no error, 1,883,232 states
   * - ``test=hold_engine_misses``
     - deadlock from cycle 18,321
     - passes, 947 engine activates, no deadlock
   * - Intake FIFO
     - 28 records
     - 20 records
   * - Workload miss phase
     - 22% of peak, 32 and 32 requests
     - 23% of peak, 67 and 69 requests, 72 of them spills
   * - Split-bank and same-bank hit rates
     - 100% and 53%
     - 100% and 53%
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - bench and mutants open on the deadlock
     - bench passes; mutants 29 of 30 and 18 of 20 in control; coverage
       100% of lines and 99.66% of branches

The workload's rate window is short, so its miss phase does not show what
the second reviewer found (DR-20): at the reset rate settings the spills of
a miss-heavy phase can fill the mitigation queue and, by an estimate worked
from the plan's rules, cut such a subchannel to 100 to 200 cycles of each
3,120. No bench run measures that, and it stays open.

Mutant 101 (the free-entry condition of an update stuck at true) survived
the draw, because a crowded bank no longer starts an update without the
credit, and the credit usually binds before the entries do.

Physical build
--------------

Run ``spill_release`` is ``make gds`` and then ``make signoff`` with
``NUM_CORES=12 FLOW_CPUS=0-11`` from a clean checkout of 697d4e6 (flow and
constraints as in release 1.2) with an empty build cache, on a faster
machine than that of ``pin_openings``. The testbench, pending list and ECO
script were brought to later commits before ``make signoff``, which left
the database up to detailed routing as built. SRAM figures rest on the
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 72,745 cells (73,026 in release 1.2), the intake FIFOs 8 records
       shorter each
     - 4 min
   * - Global placement
     - 51.7% of the core L (52.0% in release 1.2), within the 3-point
       tolerance of the floorplan check
     - 3 min
   * - Global route
     - 847,490 um, 0 overflow; setup -2.8 ps at SS (+1.3 ps in release 1.2),
       hold +22.5 ps at SS and +10.0 ps at FF
     - 36 min from synthesis
   * - Detailed route
     - eight passes, 37,022, 3,646, 2,379, 123, 15, 4, 4 and 0 markers;
       688,474 um; peak 32.9 GB
     - 73 min
   * - ECO round
     - routed setup -7.4 ps at SS, hold -0.5 ps at FF, register clock slew
       43.0 ps; no leaf driver split. In the first two tries the setup
       repair stopped on one net whose global route reached 1 of its 10 pins
       (``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_105935_/Y' and net '_051124_'``), first in rebuffering and then in
       gate cloning. 8e53d14 makes the repair again with sizing, Vt and pin
       swaps only and keeps what it has repaired if that stops too, which
       it did in the third try (FLW-1011, FLW-1012). Setup +27.1 ps and hold
       +10.0 ps after repair, 141 hold buffers, 469 changed nets, every net
       routed again in nine passes to 0 markers (36,937 in the first),
       688,592 um
     - 81 min
   * - Final report
     - setup +22.3 ps at SS, hold +24.1 ps at SS and +2.4 ps at FF, no slew
       violation
     - 9 min

The cause of the broken route of net ``_051124_`` was not found. The setup
repair that stopped had already taken setup from -7.4 ps to within the 30 ps
margin on all but 29 endpoints, so the stops cost little here, but a
database that needs buffers to close setup would not get them.


Sign-off
--------

``signoff run --record`` on the final database (testbench and pending list
of 7257e23), then the project's own checks:

::

    FAIL  gatesim      24 of 25 items passed, 618 s
            fail pending/*/test=hold_victim,hold_engine_misses: nothing fails under the pending row rhm_engine:gatesim:*/test=hold_victim,hold_engine_misses: remove the row
    PASS  slack        36 of 36 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1531 s
    PASS  ir           2 of 2 items passed, 1544 s
    SIGNOFF FAIL rhm_engine (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every gate-level run passed, the engine-miss run included; only the stale
pending row failed, and it was removed after this run, which was not
repeated. Setup +23.5 ps and hold +2.4 ps, IR drop 1.78% on VDD and 1.48%
on VSS, power 50.8 mW (an estimate). Own checks: clock-skew, vt-mix
(13.5% SLVT of 81,277 cells), scan-shift, reset-xcheck and floorplan-check
pass; rule-targets fails with 2.85 um of trunk wire on M2 to M5 in
``core_clk_trunk_2``, against 0.00 um on the detailed-route database of the
same run, so the ECO round's reroute left it. views-check was not run,
because the views were not built.
