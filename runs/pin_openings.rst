SRAM pin openings
=================

Run ``pin_openings`` is the seventh attempt at the clock-layer target and
the build of release 1.2. It is ``make signoff`` with ``NUM_CORES=12
FLOW_CPUS=0-11`` from a clean checkout of 86b9c63 with an empty build
cache, on a machine with a 2.0 GHz processor, about half as fast as the one
of run ``trunk_keepouts``. The flow differs from that run only in 06cd70a.
RTL of e555d0e, constraints of b2fd156. SRAM figures rest on the
typical-only views and are estimates.

Cause and fix
-------------

Run ``trunk_keepouts`` left one M5 jog of 0.19 um in ``core_clk_trunk_3``
beside the M4 pins of bank 1's tag macro, inside the opening that the trunk
keep-outs leave at SRAM pins on M4 and M5. The macro's pins are on M4 only,
so 06cd70a keeps M5 closed over those openings too. On a copy of the
global-route database of ``trunk_keepouts`` the detailed router then
finished in eight passes with 0 markers and 0.00 um of trunk wire. This run
is the full build with the change.

Build
-----

Global route gave the same figures as in ``trunk_keepouts`` (858,915 um,
402.4 um of clock guides moved in 18 nets, 244 keep-outs, setup +1.3 ps and
hold +20.3 ps at SS), so placement and clock tree again rebuilt unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Detailed route
     - eight passes, 46,650, 3,432, 2,197, 79, 9, 8, 8 and 0 markers; peak
       33.6 GB; trunk wire 0.00 um (``rule_targets.py`` on
       ``5_2_route.odb``)
     - 71 min
   * - ECO round
     - routed setup -19.1 ps at SS, hold -4.3 ps at FF, register clock
       slew 60.7 ps; 3 leaf drivers split, 163 hold buffers; setup
       +30.3 ps after repair; 573 changed nets, every net routed again,
       46,607, 3,314, 2,489, 116, 1 and 0 markers
     - 67 min
   * - Final report
     - setup +5.7 ps at SS, hold +11.6 ps at SS and +7.1 ps at FF; 244
       keep-outs removed
     - 9 min

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 775 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1390 s
    SIGNOFF OPEN rhm_engine (not signed off): 25 passed; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold passed in both modes (setup +5.7 ps at SS, hold +7.2 ps at
FF), with register clock slew at most 50.4 ps at TT. The static drop was
1.78% on VDD and 1.12% on VSS, power on the workload 51.0 mW (an
estimate), coverage 100% of lines and 99.66% of branches. Bench, mutants
and gate-level simulation are open on the engine-miss run of the frozen RTL
(row ``hold-model``), as before.

Own checks: ``reset-xcheck`` (16,225 checks), ``vt-mix`` (12.5% SLVT of
81,776 cells), ``floorplan-check`` (10 of 10), ``scan-shift``,
``clock-skew`` (``core_clk`` skew 109.1 ps at SS, scheduler port registers
-6.6 to +23.5 ps from the mean) and ``views-check`` passed, and so did
``rule-targets``::

    ok   clock trunk wire on M1 to M5: 0.00 um in 0 of 7 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.00, M5 0.00 um; 9.81 um of pin stubs within 0.5 um left out), target 0
    ok   listed instances without padding: 0 of 26953 with less than one site (0.054 um) to a neighbour, target 0
    ok   block shapes on reserved M7 tracks: 0 shapes on 758 reserved tracks (one in 4 of 3031, first at x 0.016 um, 0.032 um wide), target 0
    rule targets passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trunk_keepouts`` (a414837)
     - ``pin_openings`` (86b9c63)
   * - Trunk wire on M1 to M5
     - 0.19 um in 1 of 7 nets
     - 0.00 um
   * - Setup at SS / hold at FF (sign-off)
     - +12.0 / +7.0 ps
     - +5.7 / +7.2 ps
   * - Register clock slew at TT
     - 48.6 ps
     - 50.4 ps
   * - IR drop VDD / VSS
     - 1.78% / 1.12%
     - 1.78% / 1.12%
   * - Wire after the ECO
     - 697,830 um
     - 697,710 um
   * - ECO hold buffers
     - 162
     - 163

The setup margin after the ECO's full reroute fell from 12.0 to 5.7 ps. It
still meets, and the ECO's 30 ps repair margin covered the reroute.

Not run
-------

``signoff run --release`` was not run on this database. As for releases
1.0 and 1.1, its bars would fail on bench, mutants and gate-level
simulation, which are open on the engine-miss deadlock.
