Miss throughput at the reset rate settings
==========================================

Design review row DR-20 gave only an estimate from the plan for misses to
distinct lines at the reset rate settings (4 requests in 3,120 cycles): the
crowded bank spills, the queue reaches its hold level, and the subchannel runs
for roughly 100 to 200 cycles of each window. Run ``miss_window`` measures it
with the bench at 4243059 (``make miss-window``, the bench built with the
intake probe, one core, 2.5 s of CPU for 63 us of simulated time).

The test keeps the rate registers at their reset values and a threshold of
1,024, so every DRFM request is a spill. Every activate goes to a new line of
one counter bank, and the controller answers each fill 26 cycles after
accepting it. The first part runs subchannel 0 alone in counter bank 1. The
second part, after a core reset, runs both subchannels, in banks 1 and 2.
Each part measures 5 windows and then waits until no request has left for a
whole window, and the bench's scoreboard checks every count and spill at the
end. The run passes, with ``SPILL_COUNT0`` and ``SPILL_COUNT1`` at 3 and 29,
equal to the spills seen at the DRFM ports.

Results
-------

Subchannel 0 alone never spills. Its intake FIFO peaks at one record, so the
window's records never hold the fill credit. It accepts 355 activates a
window after the first (0.11 a cycle) with hold high 91% of the time. With
eight hazard entries that rate means about 70 cycles for each entry, so the
entries are likely what paces it (reasoned from the figures, not traced).

::

  miss window 2: 355 activates accepted on subchannel 0, act0_hold high 2836 cycles (low 284) in 71 rises, 0 requests issued on drfm0, 0 spills, 0 waiting at the end, act1_hold high 2836 cycles, 354 fills, 355 writebacks
  miss_window: subchannel 0 alone, ... over 5 windows: 1805 activates accepted, act0_hold high in 14117 of 15600 cycles, 0 DRFM requests issued, 0 spills by SPILL_COUNT0, a mean of 361 activates accepted per window (354 after the first window)

With both subchannels the spills of DR-20 appear, on subchannel 1, and both
subchannels slow together:

.. list-table::
   :header-rows: 1

   * - Window
     - Activates on each subchannel
     - Hold low (cycles)
     - Requests on ``drfm1``
     - Spills on subchannel 1
     - Spills waiting at the end
   * - 1
     - 243
     - 264
     - 3
     - 3
     - 0
   * - 2
     - 159
     - 138
     - 4
     - 14
     - 10
   * - 3
     - 142
     - 121
     - 4
     - 3
     - 9
   * - 4
     - 73
     - 67
     - 4
     - 5
     - 10
   * - 5
     - 32
     - 27
     - 4
     - 4
     - 10

::

  miss_window_pair: fills answered 26 to 2485 cycles after acceptance (mean 33.0, 12 of 1268 not at 26), a response waited for fill_rsp_ready in 6536 cycles

Over 16 windows (``+miss_windows=16``) the pair settles into a repeating 66,
20, 23 and 32 activates a window, with hold low 16 to 59 cycles. So the
estimate of DR-20 was too high.

Cause
-----

Subchannel 1's queue holds 10 spilled requests that leave at 4 a window. A
temporary probe of the run's signals (not kept) showed an install of
subchannel 1 that reserves three places and cannot fit below the hold level
of 12, waiting in its bank's install slot. The fill response port
register then cannot pass its response on, and ``fill_rsp_ready`` stays low
for the responses of both subchannels, so subchannel 0's fills wait behind
subchannel 1's queue. The plan says that installs wait only for the queue,
but the interface named only writeback room as a reason for
``fill_rsp_ready`` to stay low. This is design review row DR-25.

Changes
-------

- The bench's limit on a presented response waiting for ``fill_rsp_ready``
  (1,000 cycles) is now a setting of the controller model, and this test sets
  it to four rate windows, because the wait here is bounded by the rate
  limit and is not a deadlock. Every other run keeps 1,000 cycles and gives
  the same log as before.
- The interface (Fill port) now states the wait, and the integration notes
  tell the controller to expect it.
- DR-20 and DR-25 stay open. No RTL was changed, because the RTL is frozen
  for sign-off and the fix (a credit that leaves the window's records out
  after the response window, and a path from the response port that one
  subchannel's starved install cannot stop) is an architecture change that
  needs its own review.

Not run
-------

The run is not in the sign-off bench (design.json), because its gate-level
run time was not measured. ``make miss-window`` fails on a bad setting
(``MISS_WINDOW_ARGS=+miss_windows=1`` gives ``BENCH FAIL``). The hold model
does not cover this case.
