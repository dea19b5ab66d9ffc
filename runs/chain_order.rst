Scan chains in clock-leaf order
===============================

The 32 scan chains are stitched by location after global placement
(``scan_chains.rst``), before the clock tree exists. In the second build the
hold repair after the tree inserted 12,007 hold buffers, most of them on the
chain links (QN to SI). With ideal clocks every one of the 14,454 scan inputs
meets hold at FF, and only the links from the ``scan_in`` ports are within the
flow's 10 ps hold margin (median slack 27.6 ps). The buffers therefore pay for
the skew between consecutive flops on different leaves of the tree, and not
for the cells.

Order
-----

``flow/reorder.tcl`` runs in ``flow/clock.tcl`` after the tree is built and
the constraints are read again, ahead of the setup and hold repair. It finds
each chain from its ``scan_in`` port to the buffers of its ``scan_out`` port
and orders the flops again. In the first form described here each chain kept
its flops, so the lengths, the balance and the clock domain of every chain
were unchanged (the later form, below, deals whole leaves out to the chains):

- The flops of a chain are grouped by the net on their clock pin, that is by
  leaf buffer or clock gate.
- The groups are visited nearest first from the chain's input net. A step to a
  leaf clocked later than the current one (propagated arrival) also costs 6 um
  for each ps of the difference, so the chain runs from late leaves to early
  ones where the distance allows. The group nearest the ``scan_out`` buffer is
  visited last.
- Within a group each next flop is the nearest one left.
- The synchronizer rules of the stitching are kept. A first stage goes
  directly ahead of its second stage when both are in the chain, and no chain
  ends on a first stage.

Each SI pin then moves to the net in the QN cone of the flop now ahead of it
that held a scan input before, so buffers that placement put on the links
stay in place. Ports and the parity of each chain are unchanged.

On the tree of the placed database, measured at FF with placement parasitics
before any repair::

    [INFO FLW-0980] Chains ordered by clock leaf: leaf changes 9982 to 2942, chain wire 26902 to 44136 um.
    before: 14454 SI pins, min -78.3, median 12.8, under 10 ps 6550, negative 1453, deficit 54707 ps
    after: 14454 SI pins, min -66.3, median 16.6, under 10 ps 1439, negative 163, deficit 7770 ps

Without the cost for later leaves 1,778 scan inputs were left under 10 ps
(deficit 17,710 ps) for 36,780 um of chain wire. The chain wire is the
Manhattan distance between cell centres and grows by 64%, about 2% of the
wire at global route.

Results
-------

``make cts`` ran on three threads in 12 minutes from the placed database of
the second build (RTL of e41dc5d). The tree itself
is the same, with core_clk skew 143.4 ps at SS and 91.7 ps at FF (rise). The
repair reported::

    [INFO RSZ-0094] Found 1796 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 35 buffers.
    [INFO RSZ-0051] Resized 231 instances: 47 up, 0 up match, 0 down, 184 VT
    [INFO RSZ-0046] Found 2572 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5536 hold buffers.

The earlier run found 1,558 setup and 7,700 hold endpoints, and inserted 6
buffers and 12,007 hold buffers. The longer links load the QN nets a little
more, so setup repair did more work (184 Vt swaps against 101) and the SLVT
share rose from 10.3% to 11.2%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Chain order
     - Cells
     - Area with SRAMs (um2)
     - Hold buffers
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
   * - clock tree
     - by location
     - 87,657
     - 19,491
     - 12,007
     - +0.8
     - +8.4
   * - clock tree
     - by clock leaf
     - 81,215
     - 19,023
     - 5,536
     - +0.7
     - +9.0

Hold at SS was +21.8 ps before and +18.0 ps after, and setup at FF +273 ps in
both. On 4_cts.odb ``make floorplan-check`` passes with 32 chains of 83 to
464 flops (utilization, 57.1% after the tree, is reported only there), ``make
scan-shift`` passes, and ``make scan-shift-bad`` rejects the spoiled chains 3
and 11. The check also fails a copy of the database whose chain 14 is made to
end on its synchronizer's first stage.

Global route
------------

``make grt`` ran on three threads in 37 minutes and left no overflow::

    Total            3541039       1236260           34.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 882220 um
    [INFO RSZ-0032] Inserted 265 hold buffers.

The global route of the earlier database had 867,929 um of wire, 34.10% usage
and 731 hold buffers, also without overflow. The longer links add 1.6% of wire
and 0.8 points of usage. Repair at global
route found 190 endpoints with hold misses (501 before), but the worst of them
stood at -154 ps on one link in bank 2 (-64 ps before). It was repaired, and
the cause was not looked into.

.. list-table::
   :header-rows: 1

   * - Stage
     - Chain order
     - Cells
     - Area with SRAMs (um2)
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
   * - global route
     - by location
     - 88,622
     - 19,586
     - -6.3
     - +9.3
   * - global route
     - by clock leaf
     - 81,816
     - 19,103
     - -2.5
     - +10.0

Setup at SS misses by 2.5 ps at global route (TNS -5.2 ps), against 6.3 ps
before. ``make floorplan-check`` and ``make scan-shift`` pass on 5_1_grt.odb.

Not checked
-----------

The placed database was built from the RTL before the intake FIFOs were
deepened (9c24177), so the figures compare two runs on the same netlist and
not the current RTL. Detailed routing, the ECO and sign-off timing were not
run on the reordered chains, and hold in shift mode was judged only through
the functional constraints, which leave ``scan_en`` free.

Whole leaves to a chain
-----------------------

With each chain keeping its location band, a leaf's flops were spread over
2.02 chains on average, and only 376 of the 1,471 leaves sat on one chain.
Since c6b027e the reorder deals the core flops out again after the tree, a
whole leaf at a time: leaves are taken from the bottom up by the centre of
their flops and cut into 31 equal lengths in the order of the ports, as the
stitching does, so only the leaf at a cut is shared by two chains. Each chain
is then ordered by the rules above, and each chain's length and parity
record is written again. The core chains stay at 463 or 464 flops (483 on the
new outline) and the ``reg_clk`` chain at 83, so a pattern shifts in 465
cycles (484 on the new outline).

On the placed database of ``chain_order``, through the full tree stage on
three threads, the same placed database both times:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains keep their flops
     - Whole leaves
   * - Leaves on one chain (of 1,471)
     - 376
     - 1,441
   * - Links between different leaves
     - 2,942
     - 1,469
   * - SI pins under 10 ps of hold slack before repair (FF)
     - 1,572
     - 741
   * - Hold buffers inserted
     - 5,536
     - 4,755
   * - Worst slack after repair: SS setup, SS hold, FF hold (ps)
     - 0.7, 18.0, 9.0
     - 0.1, 15.7, 9.3
   * - Chain wire estimate (um)
     - 44,136
     - 45,908

``make scan-shift`` and the floorplan and chain check (``--after-tree``)
passed on both databases. Global route and later stages were not run on this
comparison; the build of ``clock_trunk`` carries the new reorder.
