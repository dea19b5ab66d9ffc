Clock trunk and the outline at 52%
==================================

The second build (run ``clock_trunk``) starts from the frozen RTL (rtl/ of
e555d0e) on the new outline of 193.968 x 219.24 um (121e689) and replaces the
tree builder's tree of the first build with the trunk of ``flow/tree.tcl``
(2d75e64), balanced by ``flow/clock.tcl``. It also carries the chains dealt
out by whole leaves (c6b027e), the repair margins for slew (25%) and
capacitance (20%), and the scan enable timed in shift mode. Figures at the
tree and at global route use placement and global-route parasitics at SS and
FF; SRAM figures rest on the typical-only views and are estimates.

Placement
---------

Global placement and legalization took 8 minutes on 12 threads. The floorplan
and chain check on the placed database::

     utilization 52.8% of the core L (34828 um2): cells 11318 um2 (75500), macros 7063 um2 (8)
     scan chains: 32, 15052 flops, lengths 83 to 483
     9 passed, 0 failed

Placed slack with ideal clocks was -0.13 ps at SS (TNS -0.31 ps). The grid
script took 137 VDD via stacks off the reserved M7 tracks (none on the old
outline), where rails end under an M9 strap at the notch and core edges.

Why a trunk
-----------

The first build's tree (``first_signoff``) had 776 nets above the leaf nets,
core_clk skew 129.6 ps at SS, scheduler port registers +13.4 to +36.8 ps from
the mean arrival, and 12,007 hold buffers after the tree. A reading of that
build classified the hold buffers: 8,459 on scan links, most between flops
under different clock gates; 2,417 at SRAM inputs, where 559 of the 572 input
pins are launched by gated registers clocked about 24 ps before the ungated
leaves that the SRAM clock buffers were tapped from; 496 on functional paths;
635 at input ports. The clock gates hung on a separate tree of the tree
builder, at 274 ps late arrival against 361 ps for the registers, which gave
the 137 ps clock difference behind the -22.8 ps at the hazard table's gate
enables.

Structure
---------

Of the 15,052 flops, 12,468 are behind the 326 clock gates. The trunk is:

- ``clock_root`` (BUFx24) at the notch's inner corner;
- four trunk drivers (BUFx16f), one for each quarter of the sinks, found by
  halving the sinks twice at the median of the longer side;
- in each quarter four register taps (BUFx16f) for the ungated registers and
  one gate tap for the clock gates, each at the centre of its sinks;
- one BUFx12 beside each SRAM clock pin, on the nearest trunk driver.

The tree builder then builds a tree below each tap and below each gated net
(``-clk_nets``, clusters of at most 16 sinks within 30 um). Below the taps
the gated registers arrive one clock gate and one subtree later than the
ungated ones, so ``flow/clock.tcl`` measures the mean late arrival of the
gated registers at SS and adds BUFx4 stages ahead of each register tap, and
ahead of each SRAM buffer, until the tap's registers are within 8 ps of that
mean and each SRAM is 50 ps ahead of it::

    [INFO FLW-0955] Gated registers arrive at 467.1 ps on average at SS.
    [INFO FLW-0956] clock_tap_0_2 registers arrive at 459.3 ps.
    [INFO FLW-0956] clock_tap_2_0 registers arrive at 484.0 ps.
    [INFO FLW-0957] Added 132 delay stages in 8 rounds.

Three tree runs came before this one. Two stopped on script errors (a
variable read in a procedure, a misplaced bracket), and one measured each tap
after every edit, which timed the whole block for each stage and was stopped
after eight minutes. The trunk without the balance gave the middle column
below.

Results at the tree
-------------------

``make clock-skew`` on the database after the tree (placement parasitics,
arrival midway between early and late):

.. list-table::
   :header-rows: 1

   * - Figure
     - First build, tree builder
     - Trunk, not balanced
     - Trunk, balanced
   * - Hold buffers after the tree
     - 12,007
     - 3,463
     - 3,002
   * - core_clk register skew, SS / FF (ps)
     - 129.6 / 91.0 (routed)
     - 168.2 / 110.0
     - 123.2 / 86.4
   * - Scheduler port registers from the mean, SS (ps)
     - +13.4 to +36.8 (routed)
     - -98.9 to -41.5
     - -6.7 to +20.6
   * - Data-path port registers from the mean, SS (ps)
     -
     - -64.8 to +60.2
     - -12.7 to +17.2
   * - Clock gates ahead of their registers, SS (ps)
     -
     - 78.2 to 134.2
     - 82.0 to 139.3
   * - SRAMs ahead of their input registers, SS (ps)
     - about 0 (gated launch, see above)
     - 58 to 152
     - 37.9 to 49.9
   * - Worst slack after repair, SS setup / SS hold / FF hold (ps)
     - +0.8 / - / +8.4
     - +0.9 / +10.0 / +8.1
     - +0.5 / +11.2 / +10.0

The clock gates still lead their registers by a gate and a subtree, which is
what the enable paths of the gates pay for; after the balance the setup
repair found 826 endpoints, most of them gate enables of the bank input
buffers, and met them.

Global route
------------

The first global route of this tree stopped making progress: after 30
rounds the congestion report showed gcells with a usage of 200 tracks
against a capacity of 14 to 20 on M6 and M7, each crossed by two or three
root nets of gated trees. The tree builder gives every tree's root net a
non-default rule, and with every gated net named as a root there were 694
such nets. ``flow/route.tcl`` now takes the rule off the clock nets before
routing::

    [INFO FLW-0945] Took the non-default rule off 694 clock nets.

The second global route took 12 minutes on 12 threads, three rounds for
overflow::

    Total          3762735       1195941           31.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 856150 um
    slow max worst slack 0.0 tns 0.0
    slow min worst slack 22.1 tns 0.0
    fast min worst slack 10.0 tns 0.0

Repair after global route inserted 149 buffers on 81 nets and 50 hold
buffers (731 in the first build).

What went wrong
---------------

Legalization during the tree step moved the trunk drivers and taps, which
were placed movable at their groups' centres, by up to 25 um, and the root by
87 um: it sits at (111.3, 213.8) um, at the top of the top-left arm, and not
at the notch corner (116.1, 132.5), so ``core_clk`` runs 83 um up on M7 to
the root and the trunk comes back down. The tree builder's wire repair then
put a buffer (``max_length2252``) on the root net, behind which three of the
four trunk drivers sit. Timing was met with this tree, and the detailed
route of this build was started on it. ``flow/tree.tcl`` now places each
driver at the legal site nearest its group's centre and holds it there
(FIRM), so that legalization moves the registers instead.

Detailed route
--------------

The router ran on 12 threads and was clean after its fifth pass, 65 minutes
in all against 2 h 57 min for the first build, with a peak of 32.0 GB::

    [INFO DRT-0199]   Number of violations = 20647.
    [INFO DRT-0199]   Number of violations = 2623.
    [INFO DRT-0199]   Number of violations = 1603.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 692720 um.

.. list-table::
   :header-rows: 1

   * - Pass
     - First build: markers, minutes
     - This build: markers, minutes
   * - 1
     - 22,554, 47.8
     - 20,647, 18.5
   * - 2
     - 3,104, 54.6
     - 2,623, 22.7
   * - 3
     - 2,134, 37.7
     - 1,603, 12.0
   * - 4
     - 99, 26.1
     - 63, 5.8
   * - 5
     - 6 (closing pass), 10.5
     - 0, 2.0

The outline's 5% more area, 9,000 fewer hold buffers and the clock nets
without root rules all lower the demand; which of them gave most of the time
was not measured apart.

Extracted, before the ECO, the routed database read (``5_4_eco.log``)::

    routed slow max worst slack -18.2
    routed slow min worst slack -17.6
    routed fast min worst slack -24.1
    routed slew 0 capacitance 0
    routed router markers 0

The slew margin of the repair before routing left no slew or capacitance
violation after routing (85 pins over 320 ps in the first build).

ECO
---

The ECO read the routed database with its extraction and repaired 29 setup
endpoints (21 cells resized, 15 of them by Vt) and 99 hold endpoints (80 hold
buffers), with no slew to repair::

    repaired slow max worst slack 1.1
    repaired slow min worst slack 23.2
    repaired fast min worst slack 10.0
    [INFO FLW-0947] Routing 224 changed nets again.

Its first routing round held the 81,801 unchanged nets as special wiring,
so that the router worked only where the 224 changed nets run. That round
went from 303 markers to 0 in two passes (14 minutes), and then the session
stopped on signal 11 while the router wrote its access points back::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The second round (4b59874, ``ECO_HOLD=0``, now the default) routed with every
net free: 505, 6 and 0 markers in three passes, 29 minutes, peak 34.9 GB.
Holding the nets stays available as ``ECO_HOLD=1`` and is listed as open.

Drivers held in place
---------------------

With each trunk driver and tap at the legal site nearest its group's centre
and held there, and the notch corner read as the lowest off-box vertex of the
core outline (the core outline comes back as a staircase with a vertex on
every row, and the first of them, at y = 217.89 um, had been taken), the
tree stage was run again from the same placed database on three threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Drivers held, notch corner read right
   * - ``clock_root``
     - (111.29, 213.84) um
     - (111.24, 126.36) um, 4 um inside the notch corner
   * - Largest tap displacement
     - 25 um
     - none
   * - Delay stages added
     - 132
     - 128
   * - Hold buffers after the tree
     - 3,002
     - 2,751
   * - Register latency at SS, min to max (ps)
     - 346.6 to 536.5
     - 258.8 to 426.9
   * - Worst slack after repair, SS setup / SS hold / FF hold (ps)
     - +0.5 / +11.2 / +10.0
     - +0.8 / +12.0 / +10.0

The first try of this run stopped in the last legalization: a held driver
overlapped a tap cell, so drivers now step past fixed cells. The fix is in
the scripts after this build and was not routed here.
