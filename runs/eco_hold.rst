ECO with the trunk held
=======================

These runs decided how the ECO round keeps the clock trunk's wiring. Run
``spill_release`` (``runs/spill.rst``) missed the clock-layer rule target
after its ECO with 2.85 um of trunk wire below M6, where its own
detailed-route database had 0.00 um.

Cause
-----

The trunk wiring of ``core_clk_trunk_2`` was read shape by shape in both
databases of ``spill_release`` (``5_3_fillcell.odb`` before the ECO and
``5_route.odb`` after it), with the supply shapes and the other nets' M6
wires around the place where they differ:

- The trunk's M6 track (y 105.728 to 105.760 um) passes 0.053 um below the
  M6 pad of a VSS stack under an M9 strap (x 74.896, y 105.813 to 105.867
  um), closer than the M6 spacing, so the trunk cannot pass the strap's
  column on that track.
- Before the ECO the router had jogged on M7 to the track at y 106.048 um
  from x 72.4 to 75.1 um and back, all on M6 and M7.
- The ECO routed every net again from its guides. The track at y 106.048
  um was then taken by ``g_intake[1].u_intake.h_addr_q[4]``, and the trunk
  went up on M7 to y 106.26 um, down to M4 (x 73.3 to 74.65 um at y 106.32
  um), under the pad on M2 (x 74.63 to 75.29 um at y 105.96 um) and back up
  at x 75.6 um.
- The trunk keep-outs of ``flow/trunk_keepouts.tcl`` were in the database
  that the ECO loaded (236 M4 and M5 obstructions in both databases); the
  detour ran on M4 0.2 um beyond the keep-out band, which reaches 0.1 um
  beyond the guide. The pending row's earlier reading, that the ECO set no
  keep-outs, was wrong.

So the keep-outs make a low-layer detour costly but do not forbid it. The
trunk's wiring after the detailed route stage is the one that the rule
check passes, and the ECO changes none of the trunk's pins, so the fix is
to keep that wiring through the ECO.

Attempts
--------

All three ran ``make eco`` with ``NUM_CORES=12 FLOW_CPUS=0-11`` on a copy of
the ``spill_release`` build, whose databases up to detailed routing are
those of a clean checkout of 697d4e6 with an empty cache; only the ECO
script differed. Before each, the ECO's setup repair stopped on RSZ-0074 as
in ``spill_release`` and kept +27.1 ps; 469 nets changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was held
     - Result
   * - ``ECO_HOLD=1``, every cell's pin access cleared before routing
     - all 80,714 unchanged nets
     - routed in 18 min (peak 24.0 GB), 738 markers after the first pass,
       2 from the seventh to the eleventh; no stop writing access points
       back, which the held round of run ``clock_trunk`` had met without
       the clearing. The two are M2 shorts between a changed net and a held
       one: ``_005506_`` (new hold buffer ``hold5030``) against
       ``_023675_``, and ``_026326_`` (new clone ``clone4910``) against
       ``_044637_``. The router cannot move a held net. Rule targets on
       this ``5_route.odb``: 0.00 um of trunk wire below M6
   * - ``ECO_HOLD=1`` with further rounds: held nets named in a marker
       freed with their saved guides, every routed net routed again
     - as above, less the freed nets
     - the second round stopped at once with ``[ERROR DRT-0218] Guide is
       not connected to design`` for both freed nets, with and without the
       guides' pin flags restored; the guides that the detailed route stage
       leaves in the database are not always connected (see RSZ-0074
       below). Not kept
   * - ``ECO_HOLD=0`` (default), trunk held
     - the 8 trunk nets that the rule check covers (``core_clk``,
       ``reg_clk``, ``core_clk_root``, ``core_clk_trunk_0`` to ``_3`` and
       the repair buffer net ``net2169``), every other net routed again
       from its guides
     - routed in eight passes to 0 markers (36,712, 3,549, 2,444, 111, 2,
       1, 1, 0), 63 min in the router, peak 34.6 GB; the trunk keeps 0.00
       um below M6. Kept (83e0c72)

Run ``trunk_hold``
------------------

Run ``trunk_hold`` is the third attempt carried to sign-off: ``make eco``
and then ``make signoff`` with ``NUM_CORES=12 FLOW_CPUS=0-11`` at 83e0c72,
on the ``spill_release`` build, so synthesis to detailed routing are those
of the clean checkout of 697d4e6 with an empty cache, and the ECO, the
final database, the hand-off views, ``signoff run --record`` and the
project's own checks ran at 83e0c72. SRAM figures rest on the typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - ECO round
     - routed setup -7.4 ps at SS, hold -0.5 ps at FF, no leaf driver split;
       setup repair stopped on RSZ-0074 and kept +27.1 ps; 141 hold
       buffers; 469 changed nets; 8 trunk nets held, 80,706 nets routed
       again from their guides; 0 markers
     - 73 min with extraction
   * - Final report
     - setup +21.1 ps at SS, hold +2.4 ps at FF, 0 markers
     - 11 min
   * - ``signoff run --record``
     - ``SIGNOFF PASS rhm_engine: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``. Setup +21.1 ps, hold
       +2.4 ps, static drop 1.78% on VDD and 1.48% on VSS, power 50.8 mW
       (estimate), 688,634 um of wire, 72,737 cells in sign-off's own
       synthesis
     - 42 min
   * - Own checks
     - 8 passed, 0 failed: reset-xcheck (16,225 checks), vt-mix (SLVT
       13.5% of 81,277 cells), floorplan-check (52.4% of the core L on the
       placed database, 32 chains of 83 to 474 flops), scan-shift,
       rule-targets (trunk wire 0.00 um in 0 of 8 nets, 0 of 27,104
       unpadded, 0 shapes on 758 reserved tracks), clock-skew (``core_clk``
       skew 101.3 ps at SS, insertion 271.1 to 372.4 ps, scheduler port
       registers -6.5 to +26.9 ps from the mean), views-check (every view
       against the database and netlist, 0 failed)
     - not timed
   * - Hand-off views
     - written from the final database by ``make views`` and checked
     - not timed

Excerpt of the sign-off summary::

    PASS  lvs          7 of 7 items passed, 852 s
    PASS  electrical   13 of 13 items passed, 925 s
    PASS  slack        36 of 36 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  ir           2 of 2 items passed, 1878 s
    PASS  routing      6 of 6 items passed, 2358 s
    SIGNOFF PASS rhm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against ``spill_release``, whose databases it starts from, setup is 2.4 ps
lower (+21.1 against +23.5 ps) and hold the same; the full reroute of the
other nets moves setup by a few ps from run to run.

RSZ-0074
--------

The setup repair's stop was read too. The net ``_051124_`` (10 sinks) has
51 guides in both the global-route and the routed database, but they
differ: ``5_1_grt.odb`` has an M3 guide at x 53.58 um from y 70.11 to 73.53
um that joins the driver's side to the sinks above, and ``5_3_fillcell.odb``
has it only from 70.11 to 70.68 um, so the guides leave a gap from 70.68 to
72.96 um. The ECO's incremental global route starts from the routed
database's guides, and its tree for the net reaches 1 of 10 pins. The
detailed route stage rewrote the guide. The ECO was not changed for it: the
repair that it keeps reaches +27.1 ps against its 30 ps margin.

Clean rebuild
-------------

``make signoff`` was not run from a clean checkout in one go after
83e0c72; a full build takes about four hours and a half here. A clean checkout of 879f4f7 (the same flow and RTL as ``spill_release``)
was built with an empty cache to global route with ``NUM_CORES=12``. Each
stage's database equals that of ``spill_release`` (the flow's sha1 prefix
of the database: floorplan ``44f085054350af25eea7``, global placement
``4d108bfd5aba55bb1b37``, detailed placement ``734153b5edd4996e0c44``, clock
tree ``b0da1e6184d390171dc7``, global route ``13dcaa7f441cec849b77``).
Its detailed route (``make route``, the same settings) was run after
``trunk_hold``: eight passes with the same marker counts (37,022 to 0), and
the same routed database (``2c969f6088a0fc0e976c``). Its ECO round and what
follows were not run.
