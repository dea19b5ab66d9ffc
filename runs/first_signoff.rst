First routed build and sign-off run
===================================

The RTL of e41dc5d, with the scan chains stitched by location after global
placement, was built from synthesis to GDS and hand-off views in one chain of
``make grt route eco final gds views`` on 12 threads, from the flow of
84e80cd with the ECO and final-report fixes below (9976fcd). The ECO ran with
``ECO_REPAIR=0``, so the routed database went on unrepaired. The whole
sign-off run was then made from 9976fcd (``signoff run
signoff/rhm_engine.toml --record``), and the project's own checks ran on the
same databases. Later RTL (the fill credit taken at allocation, 52be02c) and
the chains in clock-leaf order (``chain_order.rst``) are not in this layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Note
   * - synthesis
     - 70,653
     -
     -
     - 16,424 um2 (Liberty, macros included)
   * - placement
     - 72,555
     - +1.4
     -
     - ideal clocks
   * - clock tree
     - 87,657
     - +0.8
     - +8.4
     - 12,007 hold buffers
   * - global route
     - 88,622
     - -6.3
     - +9.3
     - overflow 0, 867,929 um, 731 more hold buffers
   * - detailed route, extracted
     - 88,630
     - -22.8
     - -6.4
     - 6 router markers, 85 slew violations

Detailed route
--------------

Four search-and-repair passes (``DETAILED_ROUTE_END_ITERATION = 4``) and the
router's closing pass took 2 h 57 min on 12 threads, with a peak of 35.2 GB.
The fourth pass, which the earlier build never reached, took the count from
2,134 to 99::

    [INFO DRT-0199]   Number of violations = 22554.
    [INFO DRT-0199]   Number of violations = 3104.
    [INFO DRT-0199]   Number of violations = 2134.
    [INFO DRT-0199]   Number of violations = 99.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0267] cpu time = 30:55:09, elapsed time = 02:56:44, memory = 29694.55 (MB), peak = 35153.98 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations
   * - first
     - 47.8
     - 22,554
   * - second
     - 54.6
     - 3,104
   * - third
     - 37.7
     - 2,134
   * - fourth
     - 26.1
     - 99
   * - closing
     - 10.5
     - 6

Of the six markers left, two are M6 spacing between a signal wire and a
supply strap (``_030911_`` against VSS at (44.15, 163.52), ``_009996_``
against VDD at (151.67, 71.33)) and four are one M2 end-of-line pair. The
M6 spacing that fell slowly in the earlier build (351 after its third pass)
is therefore signal wire against the M6 straps, not the clock's
non-default rule. The wire came to 689,672 um (M2 94,048, M3 214,085, M4
159,493, M5 141,366, M6 65,182, M7 15,495) in 959,760 vias, and
``check_antennas`` found no violation.

ECO
---

Extracted, the routed database misses setup at SS on seven endpoints, all
enables of the hazard table's counter clock gates, and hold at FF on one::

    routed slow max worst slack -22.8
    routed fast min worst slack -6.4
    routed slew 85 capacitance 0
    routed router markers 6

The first ECO attempt made its Vt swaps before the incremental global route
and crashed in the router's callback (``Signal 11`` in
``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). With every edit
moved inside the incremental route (bad279c) the repair itself went through,
by the estimate with extracted parasitics on the unchanged nets::

    [INFO RSZ-0038] Inserted 50 buffers in 32 nets.
    [INFO RSZ-0051] Resized 28 instances: 6 up, 0 up match, 0 down, 22 VT
    [INFO RSZ-0032] Inserted 167 hold buffers.
    repaired slow max worst slack 2.9
    repaired fast min worst slack 10.0
    repaired slew 21 capacitance 0
    [INFO FLW-0962] Routing 508 changed nets again.

Its routing round, however, began with a full router pass over the block
(20% after 10.5 minutes, 31 GB), which would have taken about 50 minutes
before the closing passes. It was stopped, and ``ECO_REPAIR=0`` (9f7e131)
passes the routed database on unrepaired, so that the final stages and the
sign-off run could follow in the same session. The repair is the first step
of the next build.

Final stages
------------

The final report deletes every obstruction before writing ``6_final.def``
and stopped at one that the router had reserved::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/final.tcl`` now passes such obstructions over (9976fcd), and the other
779 were deleted as before. The final report reads the same slack as the ECO
stage, 85 slew violations and no capacitance violation, and the flow's own
drop analysis 1.52% on VDD and 1.67% on VSS. Cells by type, fill and taps
left out: 14,454 flops, 302 clock gates, 3,081 clock buffers and inverters,
14,386 repair buffers, 6,678 other buffers, 7,733 inverters and 41,856
logic cells, 12,523 um2 of standard cells with taps beside 7,063 um2 of
SRAM. The layout picture (``layout.png``, ``make layout-picture``) shows the
routing metals M2 to M7 of ``6_final.gds``.

Sign-off
--------

``signoff run signoff/rhm_engine.toml -j 12 --record`` took 40 minutes and
ended in SIGNOFF FAIL. Sixteen of the failures were pending rows written
before any routed database existed, under which nothing failed any more::

    FAIL  gatesim      24 of 25 items passed, 901 s
            fail pending/*: nothing fails under the pending row rhm_engine:gatesim: remove the row
    FAIL  lvs          7 of 8 items passed, 652 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  drc          3 of 4 items passed, 1602 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
            note: 39930 markers lie in 17 rules that stock blocks break too, and are not judged

The same held for equivalence, RTL against netlist, structure, crossings
(with the register-port entries named as synthesis names the flops),
placement, macros, grid, antenna, power, IR drop, corners, parasitics and the
record, and those rows are removed. Gate-level simulation passed all twelve
runs on both netlists from three random starts and from all ones, after the
bench fix of 6761634; before it, a trial on the placed netlist failed every
run because the bench controller read unwritten DRAM lines as random data.
The real misses::

    OPEN  coverage     1 of 2 items passed, 129 s
            error run: run test=engine_activates of rhm_engine_tb does not pass: ... deadlock from cycle 32208
    OPEN  electrical   9 of 13 items passed, 806 s
            fail slew/func/SS: 85 pins over; worst _074179_/A2 0.3929 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 821 s
            fail setup/func/SS: -4.0704 ns (at least 0), scan_in[27] to u_bank[2].u_logic.u_buffer.g_entry[3].word_q[14]$_DFF_P_/SI; 38 of 29922 endpoints miss
            fail hold/func/FF: -0.002335 ns (at least 0), scan_in[6] to u_bank[0].u_logic.u_buffer.g_entry[31].word_q[18]$_DFF_P_/SI; 1 of 29920 endpoints miss
    OPEN  clocks       14 of 16 items passed, 2397 s
            fail slew/func/TT: 71.988 ps (at most 60), u_fill_writeback.g_slot[2].line_q[4]$_DFF_P_/CLK; 6 of 14454 pins over
    OPEN  routing      5 of 8 items passed, 2400 s
            fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: VDD and _009996_ at 151.696 71.363 um, VSS and _030911_ at 44.176 163.549 um
    figures: ... cell_area_um2=12388 wire_length_um=6.8967e+05 power_mw=50.57 period_ns=1.25 setup_slack_ns=-4.0704 hold_slack_ns=-0.002335 ...

The coverage run is the hold deadlock of the RTL of e41dc5d, which the fill
credit at allocation (52be02c) removes; on that RTL coverage reaches 100% of
lines and 99.66% of branches. The setup misses come from the functional
constraints as sign-off reads them: with ``scan_en`` held at 0 by case
analysis they kept the paths from ``scan_in`` to the SI pins timed at the
tester's 5 ns budget, because a scan flop's SI setup check does not follow
its enable. 6c0330b makes those paths false for setup in every reading of
the functional constraints. With it, ``signoff run --only slack`` on the
same layout reads what the flow's report reads::

    fail setup/func/SS: -0.022816 ns (at least 0), u_bank[3].u_logic.c_tag_q[8]$_DFF_P_/QN to u_hazard_table.g_entry[5].u_entry.g_counter[4].u_gate.u_icg/ENA; 7 of 29890 endpoints miss, by 0.08908 ns in all
    fail hold/func/FF: -0.002335 ns (at least 0), scan_in[6] to u_bank[0].u_logic.u_buffer.g_entry[31].word_q[18]$_DFF_P_/SI; 1 of 29920 endpoints miss The core paths' setup miss of -22.8 ps, the
hold miss, the slew and the router markers are what the ECO would have
repaired.

The project's own checks
------------------------

Run on the same databases (``make vt-mix rule-targets clock-skew
floorplan-check scan-shift reset-xcheck`` with the final database, its SPEF
for each corner and ``3_place.odb`` for the floorplan), five passed and the
rule targets failed on the trunk layers::

    vt mix passed: SLVT share 10.2% of 88622 cells, limit 28%
    FAIL clock trunk wire on M1 to M5: 981.93 um in 528 of 776 trunk nets (M1 0.00, M2 177.32, M3 184.02, M4 212.81, M5 407.78 um; 794.29 um of pin stubs within 0.5 um left out), target 0
    ok   listed instances without padding: 0 of 26209 with less than one site (0.054 um) to a neighbour, target 0
    ok   block shapes on reserved M7 tracks: 0 shapes on 739 reserved tracks (one in 4 of 2953, first at x 0.016 um, 0.032 um wide), target 0
         core_clk slow skew 129.6 ps, no target
         core_clk slow 266 scheduler port registers from +13.4 to +36.8 ps of the mean
         core_clk fast skew 91.0 ps, no target
         utilization 54.2% of the core L (33050 um2): cells 10849 um2 (72423), macros 7063 um2 (8)
    scan shift passed
    reset-xcheck passed: 16225 checks

The longest trunk wire below M6 is on ``delaynet_35_core_clk`` (124.9 um),
one of the delay nets that feed the SRAM clock buffers. The global router's
clock layer range is the only control over the trunk's layers, and the
detailed router moves some of its wire down where M6 and M7 are full.

Not checked here: the ECO's repair on a routed database, the chains in
clock-leaf order and the RTL after 6761634 through layout.
