Trunk keep-outs
===============

Run ``trunk_keepouts`` is the sixth attempt at the clock-layer target and
the build of release 1.1. It is ``make gds`` and then ``make signoff`` with
``NUM_CORES=12 FLOW_CPUS=0-11`` from a clean checkout of 0762a80 with an
empty build cache. The first detailed route left 15 shorts at SRAM pins,
and the build was brought forward to a414837 in the same checkout, which
reran global route and every later stage (the earlier stages kept their
content keys). RTL of e555d0e, constraints of b2fd156. SRAM figures rest on
the typical-only views and are estimates.

Cause
-----

Run ``release_rebuild`` left 6.98 um of trunk wire on M4 and M5, most of
it short M5 jogs and M4 dips where a horizontal M6 trunk run crosses the
column of an M9 strap. The supply stacks there put a 0.054 um M6 pad on
every rail of the strap's net, and a wire wider than 0.032 um asks 0.072 um
of M6 spacing, so a trunk track 0.069 um from a pad cannot pass::

    VSS M6 (85.109,120.933)-(85.163,120.987)            stack pad
    core_clk_root M6 (78.284,120.832)-(84.892,120.864)  track 0.069 um below it
    core_clk_root M5 (84.864,120.836)-(84.888,121.180)  jog to the next clean track
    core_clk_root M5 (85.536,120.836)-(85.560,121.180)  and back

Clean tracks exist between the rails of both nets, but the router reaches
them through M5 as readily as through M7. With only the seven trunk nets
routed on the global-route database of ``release_rebuild``, the trunk
still carried 7.00 um on M4 and M5, so other nets were not the cause.

Fix
---

``flow/trunk_keepouts.tcl`` runs after the clock guides are moved. It closes
M4 and M5 to signal nets (obstructions that supply nets ignore) along every
M6 and M7 guide of the ``core_clk`` trunk nets, 0.1 um beyond each side,
except within 0.5 um of the trunk's own pins, the pin-stub allowance of the
rule. ``flow/final.tcl`` removes them before the final database is written,
so they reach neither the DEF nor the abstract.

Tried first on the same trunk-only copy:

.. list-table::
   :header-rows: 1

   * - Keep-outs on M4 and M5
     - Trunk wire on M1 to M5
   * - none
     - 7.00 um
   * - only where a guide crosses a strap column, 0.6 um either side
     - 7.15 um (the jogs moved just outside, and M4 runs of 2.7 and 3.2 um
       appeared at two trunk drivers)
   * - along every M6 and M7 guide, outside the pin allowance
     - 0.00 um

The global router does not see the keep-outs, which come after it. On the
full database the detailed router's first pass ended with 46,673 markers
instead of 20,373, and the later passes cleared them (3,438, 2,226, 92,
22, 21, 21, then 15 for five passes) but for 15 shorts at SRAM pins::

    violation type: Short
        srcs: obstruction:  obstruction:  obstruction:  net:u_bank\[1\].tag_write
        bbox = (145.3930, 107.1840) - (145.4220, 107.2080) on Layer M4

The SRAM pins are on M4 at the macro's edge, and the guide of
``core_clk_trunk_3`` passes along bank 1's tag macro at their height, as
``core_clk_trunk_2`` does at bank 3's data macro. a414837 keeps every
keep-out 1 um clear of an SRAM pin's ends and 0.2 um clear of its sides,
which took the keep-outs from 240 to 248 pieces and from 631.7 to
629.4 um2 a layer.

Build
-----

Synthesis, placement and the clock tree of the clean checkout gave
databases identical, byte for byte, to those of run ``release_rebuild``
(``1_2_yosys.v``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``),
and global route gave the same figures (no overflow, 858,915 um, 402.4 um
of clock guides moved in 18 nets, setup +1.3 ps at SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Detailed route
     - eight passes, 46,656, 3,428, 2,156, 80, 9, 8, 8 and 0 markers;
       697,423 um; peak 32.5 GB
     - 31 min
   * - ECO round
     - routed setup -19.3 ps at SS, hold -4.3 ps at FF, register clock
       slew 60.7 ps; 3 leaf drivers split, 88 cells resized, 162 hold
       buffers; setup +30.2 ps after repair; every net routed again, six
       passes, 46,900 to 0 markers, peak 35.4 GB
     - 31 min routing
   * - Final report
     - setup +12.0 ps at SS, hold +11.3 ps at SS and +7.4 ps at FF; both
       supplies connected; 248 keep-outs removed
     - 7 min

The keep-outs cost the router 8 more minutes and 0.23% of wire against run
``release_rebuild``.

What is left
------------

One M5 jog of 0.19 um is left, in ``core_clk_trunk_3`` beside the pins of
bank 1's tag macro, inside the 1 um that the keep-outs leave open for them::

    core_clk_trunk_3 M6 (142.460,107.392)-(144.748,107.424)
    core_clk_trunk_3 M5 (144.720,107.204)-(144.744,107.420)
    core_clk_trunk_3 M6 (144.716,107.200)-(150.624,107.232)
    _019435_         M6 (145.088,107.392)-(145.372,107.424)  from a macro pin

The trunk runs from the SRAM clock buffer of that macro along the macro's
pin column towards bank 0, and the macro's own nets leave their pins on M6
and M7 across its track. The trunk has to change track inside the opening
and takes M5 there, since M7 is taken by clock-gate nets beside it.

Sign-off
--------

``make signoff`` went on to the views, the full ``signoff run`` (19 min)
and the project's own checks::

    PASS  drc          3 of 3 items passed, 827 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  clocks       16 of 16 items passed, 1155 s
    SIGNOFF OPEN rhm_engine (not signed off): 25 passed; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold passed in both modes (setup +12.0 ps at SS, hold +7.0 ps at
FF), with register clock slew at most 48.6 ps at TT, DRC (43,779 markers in
rules that stock blocks break too, not judged), LVS, equivalence,
crossings, the constraints and the goals. The static drop was 1.78% on VDD
and 1.12% on VSS. Power on the workload was 51.0 mW, an estimate, since
most of it is the SRAMs' typical Liberty and budgets. Coverage was 100% of
lines and 99.66% of branches. Bench, mutants and gate-level simulation are
open on the engine-miss run of the frozen RTL (row ``hold-model``), as in
run ``release_rebuild``.

Own checks: ``reset-xcheck`` (16,225 checks), ``vt-mix`` (12.5% SLVT of
81,775 cells), ``floorplan-check`` (10 of 10), ``scan-shift`` (chains of 83
to 483), ``clock-skew`` (``core_clk`` skew 110.5 ps at SS, scheduler port
registers -6.9 to +23.3 ps from the mean) and ``views-check`` passed, and
``rule-targets`` failed on the one jog::

    FAIL clock trunk wire on M1 to M5: 0.19 um in 1 of 7 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.00, M5 0.19 um; 9.39 um of pin stubs within 0.5 um left out), target 0
    ok   listed instances without padding: 0 of 26953 with less than one site (0.054 um) to a neighbour, target 0
    ok   block shapes on reserved M7 tracks: 0 shapes on 758 reserved tracks (one in 4 of 3031, first at x 0.016 um, 0.032 um wide), target 0
    7 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clock_split`` (21c54d7)
     - ``release_rebuild`` (65f9327)
     - ``trunk_keepouts`` (a414837)
   * - Trunk wire on M1 to M5
     - 2.80 um in 3 of 7 nets
     - 6.98 um in 4 of 7 nets
     - 0.19 um in 1 of 7 nets
   * - Rail stacks
     - removed under the trunk's M6 guides
     - all kept
     - all kept
   * - IR drop VDD / VSS
     - 2.28% / 2.03%
     - 1.78% / 1.12%
     - 1.78% / 1.12%
   * - Setup at SS / hold at FF (sign-off)
     - +7.9 / +9.6 ps
     - +12.7 / +5.6 ps
     - +12.0 / +7.0 ps
   * - Register clock slew at TT
     - 44.6 ps
     - 48.4 ps
     - 48.6 ps
   * - Detailed route / ECO routing
     - not comparable (earlier placement)
     - 23 / 24 min
     - 31 / 31 min
   * - Wire after the ECO
     - -
     - 695,889 um
     - 697,830 um
   * - Hold buffers
     - 2,919
     - 2,735
     - 2,760

After the release
-----------------

The opening at the SRAM pins needs only M4, where the pins are. With M5
kept closed over the openings as well (06cd70a), the global-route database
of this run routed again on a copy with 14 threads in eight passes (46,650,
3,432, 2,197, 79, 9, 8, 8 and 0 markers, 31 min), and the trunk carried
0.00 um on M1 to M5. The ECO round, the final stage and sign-off have not
been run with this change, so release 1.1 keeps the figure of 0.19 um.

Release bars
------------

``signoff run signoff/rhm_engine.toml --release -j 12`` on the same
database, after ``make signoff`` (20 min)::

    SIGNOFF FAIL rhm_engine (not signed off): 26 passed; failed: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

As for release 1.0, only the three items open on the engine-miss deadlock
fail. This database is release 1.1 under the fallback of the statement of
work: not signed off, with the engine-miss deadlock and 0.19 um of trunk
wire open.
