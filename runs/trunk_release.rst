One-go sign-off from a clean checkout
=====================================

Run ``trunk_release`` is the sign-off that the closure asks for: a clean
clone of 94267dc, with ``build/`` linked to an empty cache folder, and one
``make signoff NUM_CORES=12 FLOW_CPUS=0-11``. It rebuilt synthesis, floorplan,
placement, clock tree, global and detailed routing, extraction, the ECO
round, the final database, the GDS and the hand-off views, and then ran
``signoff run --record`` and the project's own checks. It is release 1.3.
SRAM figures rest on the typical-only views and are estimates.

Result
------

::

    PASS  routing      6 of 6 items passed, 2119 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rhm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ...
    ok   clock trunk wire on M1 to M5: 0.00 um in 0 of 8 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.00, M5 0.00 um; 9.49 um of pin stubs within 0.5 um left out), target 0
    clock skew passed
    8 passed, 0 failed

``make`` ended with status 0 after 4 h 19 min (wall clock), with a peak
resident size of 35.5 GB in the ECO round.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to global route
     - 72,745 cells from synthesis; databases as in ``spill_release``
     - about 50 min
   * - Detailed route
     - eight passes, 37,022 to 0 markers
     - 81 min, peak 32.6 GB
   * - ECO round
     - routed setup -7.4 ps at SS, hold -0.5 ps at FF; setup repair stopped
       on RSZ-0074 and kept +27.1 ps; 469 changed nets; 8 trunk nets held;
       0 markers
     - about 70 min with extraction
   * - ``signoff run --record``
     - ``SIGNOFF PASS``, 28 passed. Setup +21.1 ps at SS, hold +2.4 ps at
       FF, static drop 1.78% on VDD and 1.48% on VSS, power 50.8 mW
       (estimate), 688,634 um of wire, 0 router markers, 72,737 cells in
       sign-off's own synthesis, 81,277 placed
     - 42 min
   * - Own checks
     - 8 passed, 0 failed: reset-xcheck (16,225 checks), vt-mix (SLVT 13.5%
       of 81,277 cells), floorplan-check (52.4% of the core L, 32 chains of
       83 to 474 flops), scan-shift, rule-targets (0.00 um trunk wire in 0
       of 8 nets, 0 of 27,104 unpadded, 0 shapes on 758 reserved tracks),
       clock-skew (``core_clk`` skew 101.3 ps at SS, insertion 271.1 to
       372.4 ps, scheduler port registers -6.5 to +26.9 ps from the mean),
       views-check (0 failed)
     - about 10 min

The run reproduces ``trunk_hold`` exactly, so the ECO round is
deterministic too. The flow's sha1 prefixes of the databases are those of
``trunk_hold`` at every stage (detailed route ``2c969f6088a0fc0e976c``,
after the ECO ``776d07807a4537015259``, final ``861a8fcfc67d5e300791``).
The final netlist, DEF, LEF, Liberty models, SDC and timing summaries are
byte for byte the same. The GDS and SPEF files differ only in their
time stamps (GDS library and structure dates, the SPEF ``*DATE`` line).

Release bars
------------

``signoff run --release`` ran at 94267dc on the ``trunk_hold`` build, whose
databases and views are those above, with 3 threads beside this run (1 h 48
min; a first attempt was stopped during detailed routing to free
memory). It passed, and its ``record`` check found the figures equal to
those in ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 6436 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rhm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Noticed
-------

The net of the RSZ-0074 stop (``_051124_``) has its joining M3 guide (x
53.58 um, y 70.11 to 73.53 um) in the global router's ``route.guide`` file
as well as in ``5_1_grt.odb``, so reading that file's guides before the
ECO's repair would give the repair a connected tree. That was not tried,
because the ECO would then differ from this signed-off run.
