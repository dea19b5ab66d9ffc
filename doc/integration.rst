Integration notes
=================

``rhm_engine`` is a hard block, placed once for each DDR5 channel and so
twelve times in the processor. Each copy sits beside its channel scheduler,
which fills the top-right notch of the block's L outline. The block is closed
flat on ASAP7 at 800 MHz and is handed over as GDS, netlists, parasitics,
Liberty, LEF and constraints, all written from its final database by
``make handoff``.

Every figure below comes from run ``clock_round``: from its final
database, from the hand-off views and reports that ``make handoff`` writes
from that database, and from the sign-off of that database (SIGNOFF PASS).
The block is not signed off: the clock-layer rule target is missed
(Manufacturability rules). The SRAM macros have typical views only, so any
figure that includes their arcs or their power is an estimate.

Outline
-------

The die is an L: a 193.968 x 219.24 um box less the scheduler's notch above
y = 131.49 um and right of x = 116.37 um. The core is the same L inset by
1.08 um. Coordinates are in um from the block's origin (``DIE_AREA`` and
``CORE_AREA`` of the flow settings), counter-clockwise from the origin:

.. list-table::
   :header-rows: 1

   * - Vertex
     - Die
     - Core
   * - bottom left
     - (0, 0)
     - (1.08, 1.08)
   * - bottom right
     - (193.968, 0)
     - (192.888, 1.08)
   * - notch, lower right
     - (193.968, 131.49)
     - (192.888, 130.41)
   * - notch, inner corner
     - (116.37, 131.49)
     - (115.29, 130.41)
   * - notch, upper left
     - (116.37, 219.24)
     - (115.29, 218.16)
   * - top left
     - (0, 219.24)
     - (1.08, 218.16)

The notch holds no row, cell, pin or shape of the block. The LEF gives the
bounding box as ``SIZE`` and draws the L through its obstructions, so the
notch is free on every layer for the scheduler.

Pins
----

Signal pins lie on the outline's edges, 0.24 um deep into the block and one
track wide (0.024 um), on M4 along vertical edges and M5 along horizontal
ones. Positions are pin centres as the LEF gives them:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - Subchannel 0 (``act0_*``, ``drfm0_*``)
     - 53
     - notch, vertical inner edge
     - M4
     - y = 135.28 to 216.44
   * - Subchannel 1 (``act1_*``, ``drfm1_*``)
     - 53
     - notch, horizontal inner edge
     - M5
     - x = 120.06 to 191.29
   * - ``core_clk``
     - 1
     - notch, vertical inner edge
     - M4
     - y = 132.49
   * - ``core_rst_n``
     - 1
     - notch, horizontal inner edge
     - M5
     - x = 117.37
   * - Fill and writeback (``fill_*``, ``wb_*``)
     - 364
     - bottom
     - M5
     - x = 2.17 to 114.20
   * - Register port (``reg_*``, ``reg_clk`` at y = 48.97)
     - 85
     - left
     - M4
     - y = 48.97 to 109.21
   * - Scan (``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``)
     - 65
     - left
     - M4
     - y = 2.36 to 48.25

Each group is spread evenly over its span, from the start of the span
(bottom of a vertical edge, left of a horizontal one) in this order:

.. list-table::
   :header-rows: 1

   * - Group
     - Order
   * - Subchannel 0
     - ``act0_valid``, ``act0_addr[0]`` to ``[23]``, ``act0_hold``, ``drfm0_valid``, ``drfm0_ready``, ``drfm0_req[0]`` to ``[24]``
   * - Subchannel 1
     - the same with ``act1_`` and ``drfm1_``
   * - Fill and writeback
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_addr``, ``fill_rsp_valid``, ``fill_rsp_ready``, ``fill_rsp_addr``, ``fill_rsp_data``, ``wb_valid``, ``wb_ready``, ``wb_addr``, ``wb_data``, each bus from bit 0
   * - Scan
     - ``scan_en``, ``scan_in[0]`` to ``[31]``, ``scan_out[0]`` to ``[31]``
   * - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, each bus from bit 0

Power
-----

The supply pins are the M9 straps, 1.6 um wide and vertical, each running
the height of its arm. There are 19 VDD straps at
x = 7.536 + 10.24k um and 19 VSS straps at x = 2.416 + 10.24k um
(k = 0 to 18), left edges given. The 22 straps left of x = 115 um run from
about y = 1.04 to 218.20 um, and the 16 from x = 115.056 um rightward end
below the notch at y = 130.49 um. The block's M8 straps (0.144 um wide at
a 5.4 um pitch) are not pins and lie under the M8 obstruction. Rails are on
M1 and M2.

The block's static IR drop limit is 3% of the supply on VDD and on VSS,
measured from its own M9 pins at the workload's power with 4 mW for each data
SRAM and 2 mW for each tag SRAM. The sign-off analysis
reads 1.78% on VDD and 1.48% on VSS, which is 59% and 49% of the limit,
and puts the block's power at 50.8 mW. Both are estimates, because the
SRAM power comes from their typical Liberty and the macro budgets.

The processor must:

- land a strap of its own on every M9 pin strap of the block, at the strap's
  x position and no wider than 1.6 um, because the LEF leaves the M9 columns
  of the pins open and obstructs M9 everywhere else over the L,
- feed all 38 straps, because the block's figure assumes a source on each,
- hold the drop of its own grid down to the block's pins within what its
  supply budget leaves after the block's share, because the two drops add.
  With the block at 1.78% of the supply on VDD and 1.48% on VSS, that is
  the budget less those figures.

Clocks
------

``core_clk`` (1.25 ns) enters at the notch's inner corner and ``reg_clk``
(10 ns) on the left edge. The two are asynchronous, and every path between
them is bounded at one core period in the constraints. The insertion delay
from each clock pin to the registers' clock pins, with extracted
parasitics, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Registers
   * - ``core_clk``
     - SS
     - 327.9
     - 271.8 to 371.7
     - 14,667
   * - ``core_clk``
     - FF
     - 201.1
     - 160.7 to 230.0
     - 14,667
   * - ``reg_clk``
     - SS
     - 67.2
     - 66.4 to 68.8
     - 83
   * - ``reg_clk``
     - FF
     - 40.0
     - 39.1 to 41.6
     - 83

The processor balances its clock to the block's port registers against the
mean. Port budgets count from the mean arrival (next section), and the
hand-off constraints carry it as a number. The Liberty models include the
tree's latency in their arcs.

Port timing
-----------

The outside budget of each group is the time left to the processor's logic
and wire from its own register, counted from the mean clock arrival, for
inputs and for outputs alike. The inside budget is the rest of the period
less the setup uncertainty (37.5 ps on ``core_clk``, 300 ps on ``reg_clk``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Inside used, inputs
     - Inside used, outputs
   * - ``act*``, ``drfm*``
     - ``core_clk``
     - 440
     - 772.5
     - 90% (78.9 ps slack)
     - 42% (450.8 ps slack)
   * - ``core_rst_n``
     - ``core_clk``
     - 440
     - 772.5
     - 93% (51.7 ps slack)
     -
   * - ``fill*``, ``wb*``
     - ``core_clk``
     - 625
     - 587.5
     - 90% (59.4 ps slack)
     - 47% (312.8 ps slack)
   * - ``reg*`` (without ``reg_rst_n``)
     - ``reg_clk``
     - 5,000
     - 4,700
     - 6% (4,406.2 ps slack)
     - 4% (4,524.9 ps slack)

The share used is the inside budget less the worst setup slack of the group
at SS, over the inside budget, from the hand-off reports. It includes the
port register's offset from the mean and its setup time. The worst input of
each core group does not end at a port register: the scheduler group's
reaches a rate-window timer of a mitigation queue through logic,
``core_rst_n`` the enable of a statistic counter's clock gate, and the fill
group's the fill port's count of outstanding fills. Hold is checked at FF
with a minimum outside delay of 0 from the mean, and every group holds with
margin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold slack at FF, inputs (ps)
     - Hold slack at FF, outputs (ps)
   * - ``act*``, ``drfm*``
     - 32.9
     - 24.7
   * - ``core_rst_n``, ``reg_rst_n``
     - 19.5
     -
   * - ``fill*``, ``wb*``
     - 30.7
     - 28.4
   * - ``reg*``
     - 13.5
     - 40.3
   * - ``scan*``
     - 23.0
     - 18.6

The processor's path from its register to an input pin therefore needs no
delay beyond its own clock-to-output. Inside the block, ``core_clk`` meets
setup at SS with 19.1 ps and hold at FF with 3.8 ps in the sign-off, no pin
exceeds the slew or capacitance limit, and the register clock pins stay
within 37.2 ps at TT, under the kit's 60 ps. The hold margin is
thin: flat timing of the processor can read a block's hold a few
picoseconds worse than the block's own sign-off, so the processor's hold
check of this block should be read with that in mind.

In scan shift both clocks run at 10 ns and every port, ``scan_en`` among
them, has the tester's budget of 5 ns outside.

Requirements on the neighbours
------------------------------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Requirement
   * - Channel scheduler, activates
     - At most one activate every other cycle on each subchannel. Activates that open rows for the engine's own fills and writebacks (engine activates) are never held back, during a core reset too.
   * - Channel scheduler, hold response
     - While ``actN_hold`` has been high since cycle ``h``, from cycle ``h + 6`` only engine activates are presented, at most one for each fill accepted and not yet answered and one for a writeback presented and not yet accepted. Every margin of the engine rests on this response time of at most 6 cycles.
   * - Channel scheduler, DRFM
     - Each request on ``drfmN`` is held with its valid until ``drfmN_ready`` is high, and each accepted request must lead to its refresh. The hit-to-request latency of 8 to 10 cycles (9 at most without activates of the other subchannel to the same counter bank) assumes ready high. While ready stays low the queue fills and raises hold at 12 entries. While both holds are high some requests are spills, for rows that have not crossed (interface document, Counting), so the request rate under miss-heavy traffic can exceed the crossing rate.
   * - Controller data path, fills
     - Every accepted fill request gets exactly one response with its address, within 256 cycles of acceptance, held until accepted. Responses may return in any order. A presented response can wait with ``fill_rsp_ready`` low for several rate windows while an install waits for queue places (interface document, Fill port), and the controller must not take that for a fault.
   * - Controller data path, ordering
     - Writebacks are accepted independently of fill responses and of hold, after at most one engine activate. A fill accepted after a writeback of the same address returns the written data.
   * - Reset controller
     - ``core_rst_n`` and ``reg_rst_n`` synchronized to their own clocks, ``core_rst_n`` low for at least 4 cycles and ``reg_rst_n`` for at least 2. ``core_rst_n`` is timed like the scheduler ports.
   * - Software
     - Writes the XOR keys and clears the DRAM counter region before the first ``enable``. Changes ``COUNTER_BASE`` only while disabled with no fill outstanding. Allows a register access to wait up to 512 core cycles after a core reset, until ``STATUS.ready``.

Scan
----

The block has 32 scan chains over its 14,750 flops.
Chains 0 to 30 are clocked by ``core_clk`` and hold 473 or 474 flops each,
and chain 31, of 83 flops, is clocked by ``reg_clk``. A pattern takes 474
shift cycles and one capture cycle, 475 cycles or 4.75 us at the 10 ns shift
period. Clock gates are transparent while ``scan_en`` is high.

The tester drives ``scan_in`` and every functional input at mid-cycle and
strobes ``scan_out`` and every output at mid-cycle, which gives 5 ns outside
the block on each port. It changes ``scan_en`` only at the start of its
cycle, at least 5 ns before the next edge of either clock, and pulses each
clock once a cycle. The two clocks may have their edges apart within the
cycle. In functional mode ``scan_en`` must be held low, and the functional
constraints hold it low by case analysis.

In the shift reports the functional and register port groups and
``scan_out`` meet their budgets with 3,979.2 ps of setup slack or more, and
hold reads as in the functional mode.

The shift constraints launch ``scan_en`` from a virtual tester clock whose
latency is the mean register arrival of ``core_clk`` (327.9 ps at SS and
201.1 ps at FF, given as numbers in the hand-off file). Its paths into both
domains are then timed at the shift period: in the hand-off shift report
they meet setup at SS with 3.52 ns into ``core_clk`` flops and 3.91 ns into
the ``reg_clk`` chain.

Manufacturability rules
-----------------------

The block applies three rules, which are tightenings of the kit:

- Scan flops and every cell with four or more inputs have one site of
  padding on each side (``flow/rules.tcl``, before every legalization).
- Every fourth M7 track, counted from the block's first M7 track, carries a
  routing obstruction of one wire width over the whole L (``flow/rules.tcl``,
  after the power grid). These tracks belong to the processor.
- Clock nets above the leaf buffers run only on M6 and M7: every net of the
  ``core_clk`` and ``reg_clk`` networks that drives anything but register
  and SRAM clock pins, from the clock ports through the trunk, the taps and
  the tree builder's upper levels to the inputs of the leaf buffers and of
  the clock gates. Beyond the via stacks at their pins they carry no wire
  below M6 (``flow/clock_guides.tcl`` and the clock round,
  ``flow/clock_round.tcl``, before detailed routing; detailed routing and
  the ECO round hold that wiring as it is).

``make rule-targets`` checks the three targets on the routed database: no
wire on M1 to M5 on the clock nets above the leaf buffers (pin stubs within
0.5 um of a pin left out), no listed instance without its padding, and no
block shape on a reserved track. The clock-layer target is missed: 156.86 um
of wire on M1 to M5 in 216 of the 917 clock nets above the leaf buffers.
None of the 27,104 listed instances is without its padding, and no shape
lies on any of the 758 reserved tracks.

The reserved tracks, in the block's coordinates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - M7 track pitch
     - 0.064 um, vertical tracks, the first at x = 0.016 um
   * - Reserved track origin
     - x = 0.016 um (the block's first M7 track)
   * - Period
     - 0.256 um (every fourth track)
   * - Wire width on a track
     - 0.032 um
   * - Open width in the LEF
     - 0.096 um (the wire and 0.032 um of M7 spacing on each side)
   * - Count
     - 758 of 3,031 tracks, each over the full height of the L at its x

The processor applies the rule by placing the block so that
x = 0.016 + 0.256k um in block coordinates lands on its own M7 tracks, and
routes across the block on M7 only on those tracks. A copy mirrored about
the y axis has its reserved tracks at x = W - 0.016 - 0.256k um, with W the
block's width, and is placed to match that pattern. Its router takes the openings from the LEF, whose M7
obstruction covers the L except the reserved tracks. The processor checks
the rule by its own DRC and by confirming that each of its M7 shapes over the
block lies within an opening. The padding and the clock-layer rule are the
block's own and need nothing from the processor.

Hand-off views
--------------

``make handoff`` writes the views from the final database into the build's
``views`` folder, with the extracted timing reports in ``views/reports``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``rhm_engine.gds``
     - the final layout with the kit's standard cells merged. The SRAMs are references only, because the kit has no layout of them.
     - the processor's stream-out and DRC, with the SRAMs' layout added there
   * - ``rhm_engine.v``, ``rhm_engine_supply.v``
     - the final netlist without and with supply pins (physical-only cells left out)
     - flat timing, gate-level simulation, the processor's LVS and power-aware checks
   * - ``rhm_engine_slow.spef``, ``rhm_engine_fast.spef``
     - extracted parasitics for SS and FF
     - flat timing of the processor with the block's netlist
   * - ``rhm_engine_slow.lib``, ``rhm_engine_fast.lib``
     - timing models at SS and FF with the built tree's latencies, supply pins as ``pg_pin``
     - the processor's timing with the block as a cell
   * - ``rhm_engine.lef``
     - the abstract: bounding box, pins on their edges, obstructions by routing layer over the L, reserved M7 tracks and M9 supply columns open
     - the processor's floorplan, placement and routing
   * - ``rhm_engine.func.sdc``, ``rhm_engine.shift.sdc``
     - the block's constraints for each mode, standing alone, with port delays as numbers against the built tree
     - the block's own timing inside the processor, and the budgets of its ports
   * - ``reports/``
     - setup at SS and hold at FF for each mode, worst paths of each clock and each port group, slew, capacitance and fanout
     - the processor's view of the block's margins

Each Liberty model is written in an OpenROAD session of its own, from the
functional constraints without their driving cells: with both corners
loaded the fast model gets the slow clock-to-output, and a driving cell on
the clock port is counted into every arc. The model covers the functional mode, in
which ``scan_en`` is held low and has no arc, ``scan_in`` has hold arcs only
and ``scan_out`` its clock-to-output arcs. Shift mode is timed with the
netlist, the parasitics and the shift constraints.

The hand-off constraints are written from the project's constraints with
the helper that places budgets against the built tree replaced by numbers.
Input delays carry the mean arrival given under Clocks and output
delays lose it, the SS figure in max delays and the FF figure in min delays.
The clocks are propagated. Each exception keeps the reason given for it.

The kit has one extraction rule set, so the SS and FF parasitics are the same
file. Corner differences in the timing come from the cells alone.

``make views-check`` checks each view against the database and netlist it
came from: the LEF's size, notch, pins (position, layer, direction and
edge), obstructions on every routing layer and the openness of every
reserved track; the instance count of each master and the ports of both
netlists; the net and port count of each SPEF; the Liberty pins against the
netlist's ports and the FF clock-to-output below the SS one; that the GDS
holds a layout for every cell the database uses; and that each SDC has no
``source``, environment or branch, gives every port delay as a number with
its clock, gives a reason for every exception, and reads in ``sta`` against
the netlist without an error or warning. ``make views-check-bad`` spoils one
view at a time with the cases in ``tests/cases/views`` and must see each
check fail. The checks compare no timing value, no parasitic value and no
GDS geometry with the database.
