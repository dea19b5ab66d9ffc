Release rebuild
===============

Run ``release_rebuild`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` from a
clean checkout of 0e03d94 with an empty build cache: the RTL and
constraints of run ``release_build`` with the port names sorted before the
pins are placed and every rail stack kept. Its ECO round stopped twice, and
the stage was changed and rerun on the same routed database, as
``make signoff`` in the same checkout brought forward to the new commit
(the stages before the ECO kept their content keys and were not rerun).
SRAM figures rest on the typical-only views and are estimates.

Build to the routed database
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 73,026 cells synthesized, 75,607 placed; first conjugate-gradient
       residual 0.00104783, as in two runs of ``make gpl`` on the same
       netlist
     - 6 min
   * - Clock tree
     - 2,503 hold buffers; setup +0.4 ps, hold +11.7 ps at SS and +9.7 ps
       at FF
     - 5 min
   * - Global route
     - no overflow, 858,915 um; 402.4 um of clock guides in 18 nets moved
       into M6 and M7; no rail stack removed; 200 repair buffers in 105
       nets, 95 hold buffers; setup +1.3 ps, hold +10.0 ps at FF
     - 5 min
   * - Detailed route
     - seven passes, 20,373, 2,793, 1,752, 64, 7, 7 and 0 markers; peak
       31.7 GB
     - 23 min

With every rail stack in place, the trunk wire on M1 to M5 of the routed
database rose to 7.30 um in 4 of 7 nets (1.44 um on M4), against 3.52 um in
run ``release_build`` with the stacks under the trunk removed.

ECO round
---------

First attempt (0e03d94): the round read setup -12.3 ps at SS and hold
-3.8 ps at FF on the extracted database and register clock slew of
60.8 ps, split 3 leaf drivers, resized 18 cells for 78 setup endpoints and
added 135 hold buffers for 134 hold endpoints, then routed with every net
free, starting from the routed wiring. The router's first repair pass
stopped::

    [ERROR DRT-1231] Pin u_bank\[3\].u_logic.u_buffer.g_entry\[5\].word_q\[29\]$_DFF_P_/D does not have access point

The flop, its neighbours in the row and all of its nets were untouched by
the round, and the nearest new or moved cell was more than 4 um away. The
same stop came in a session of its own on the repaired database, also with
the preferred access points of every pin cleared first. The cause inside
the router was not found.

Second attempt (e86d8b6): every signal net is routed again from its
guides, as in the detailed route stage. The router finished in eight
passes (20,997 to 0 markers, 24 min, peak 34.3 GB), but the new wiring took
setup at SS from +10.7 ps after repair to -14.1 ps (TNS -45.6 ps) and hold
at FF to +4.3 ps in the final report.

A second round on that wiring (b6d99dc) stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_bank\[1\].u_logic.c_tag_q\[6\]$_DFF_P_/QN' and net 'lookup_line\[44\]' at grid (76095, 109725): found route to 1 pins, expected 2

and was taken back. That round was run by hand with the stage's two
commands on the second attempt's database.

Third attempt (65f9327): one round as in the second attempt, with setup
repaired to a 30 ps margin instead of 10 ps, to cover what the full
reroute moves::

    routed slow max worst slack -12.3
    routed fast min worst slack -3.8
    routed register clock slew 60.8 ps, 3 leaf drivers over 55 ps
    [INFO FLW-1009] Split 3 clock leaf drivers whose registers were over 55 ps.
    [INFO RSZ-0051] Resized 74 instances: 39 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0032] Inserted 137 hold buffers.
    repaired slow max worst slack 30.6
    [INFO FLW-1010] Cleared the wiring of 81199 further nets, to be routed from their guides.

The router took seven passes (20,581, 2,794, 1,891, 57, 4, 4 and 0
markers) in 24 min with a peak of 34.1 GB, and the round took 29 min with
its extraction. The final report read setup +12.7 ps at SS and hold
+10.1 ps at SS and +5.6 ps at FF, with both supplies connected, so the
full reroute cost 17.9 ps of the setup margin. The stages to the routed
database took 40 min after the checkout, the third ECO attempt 29 min and
the final stage and GDS 6 min.

.. list-table::
   :header-rows: 1

   * - ECO attempt
     - Setup at SS after repair / after routing (ps)
     - Hold at FF after routing (ps)
     - Result
   * - 0e03d94, from the routed wiring
     - +10.7 / -
     - -
     - router stopped, DRT-1231
   * - e86d8b6, all nets from guides, 10 ps margin
     - +10.7 / -14.1
     - +4.3
     - setup missed
   * - b6d99dc, second round
     - -
     - -
     - repair stopped, RSZ-0074
   * - 65f9327, all nets from guides, 30 ps margin
     - +30.6 / +12.7
     - +5.6
     - met

Sign-off
--------

``make signoff`` went on to the views (6 min), the full ``signoff run``
(19 min) and the project's own checks::

    PASS  ir           2 of 2 items passed, 895 s
    PASS  clocks       16 of 16 items passed, 1156 s
    SIGNOFF OPEN rhm_engine (not signed off): 25 passed; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold passed in both modes (setup +12.7 ps at SS, hold +5.6 ps at
FF), with register clock slew at most 48.4 ps at TT, DRC (41,348 markers in
rules that stock blocks break too, not judged), LVS, equivalence,
crossings, the constraints and the goals. The static drop is back to 1.78%
on VDD and 1.12% on VSS with every rail stack kept, against 4.23% and
3.06% in run ``release_build``. Power on the workload was 51.0 mW, an
estimate, since 42.3 mW of it are the SRAMs' typical Liberty and budgets.
Coverage was 100% of lines and 99.66% of branches. Bench, mutants and
gate-level simulation are open on the engine-miss run of the frozen RTL
(row ``hold-model``).

Own checks: ``reset-xcheck`` (16,225 checks), ``vt-mix`` (12.5% SLVT of
81,750 cells), ``floorplan-check`` (10 of 10, bus order among them),
``scan-shift`` (chains of 83 to 483), ``clock-skew`` and ``views-check``
passed, and ``rule-targets`` failed on the trunk wire::

    FAIL clock trunk wire on M1 to M5: 6.98 um in 4 of 7 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.72, M5 6.26 um; 10.52 um of pin stubs within 0.5 um left out), target 0
    7 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clock_split`` (21c54d7)
     - ``release_build`` (eb78940)
     - ``release_rebuild`` (65f9327)
   * - Setup at SS / hold at FF (sign-off)
     - +7.9 / +9.6 ps
     - +9.6 / +9.5 ps
     - +12.7 / +5.6 ps
   * - Register clock slew at TT
     - 44.6 ps
     - 44.6 ps
     - 48.4 ps
   * - IR drop VDD / VSS
     - 2.28% / 2.03%
     - 4.23% / 3.06%
     - 1.78% / 1.12%
   * - Trunk wire on M1 to M5
     - 2.80 um
     - 3.52 um
     - 6.98 um
   * - Cells without fill and taps / hold buffers
     - 81,863 / 2,919
     - 81,841 / 2,928
     - 81,758 / 2,735
   * - Bus order on the edges
     - not checked
     - 96 bits out of order
     - in order

Skew and insertion at SS, from ``make clock-skew``: ``core_clk`` 269.1 to
378.6 ps (mean 323.8 ps, skew 109.6 ps), scheduler port registers -6.6 to
+23.2 ps from the mean, clock gates 81.8 to 143.4 ps ahead of their
registers, and the SRAMs 52.8 to 64.7 ps ahead of the mean of their input
registers. The skew is 13 ps above that of run ``clock_split``; sign-off
sets no target on it and judges the port registers, which passed.

Release bars
------------

``signoff run signoff/rhm_engine.toml --release -j 12`` on the same
database, after ``make signoff`` (20 min)::

    SIGNOFF FAIL rhm_engine (not signed off): 26 passed; failed: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the three items open on the
engine-miss deadlock fail, and everything else passes. A second run of the
bars with ``-j 3`` on the spare cores, started while the views were
written, had failed bench and gate-level simulation the same way when it
was stopped.

This database is release 1.0 under the fallback of the statement of work:
not signed off, with the engine-miss deadlock and the trunk wire open.
