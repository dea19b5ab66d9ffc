Clean-checkout build and sign-off
=================================

Run ``clean_signoff`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` from a
clean checkout of 9cc5013 with an empty build cache on a new machine: the
frozen RTL of e555d0e, the constraints of b2fd156 and the flow of 2db7b53,
the first full build with the second form of the trunk crossing script. It
is the fifth attempt at the clock-layer target. The checkout reached GDS in
2 h 42 min and the views 16 minutes later. SRAM figures rest on the
typical-only views and are estimates.

Build
-----

The flow's synthesis report counts 73,026 cells. Sign-off's own synthesis
counts 73,018, as it did in the sign-off of run ``clock_guides``. The two
builds were not compared cell for cell. Every stage met its own bar.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 73,026 cells synthesized, 75,584 placed; 32 chains of 483 flops and
       the ``reg_clk`` chain of 83
     - 14 min
   * - Clock tree
     - 2,710 hold buffers; setup +0.2 ps, hold +11.1 ps at SS and +9.9 ps
       at FF
     - 12 min
   * - Global route
     - no overflow; 474.2 um of clock guides in 17 nets moved into M6 and
       M7; 230 rail stacks removed under the trunk's M6 guides and 20 kept
       so that every rail segment has two; setup 0.0 ps, hold +9.9 ps at FF
     - 14 min
   * - Detailed route
     - eight passes, 20,629, 2,709, 1,673, 58, 4, 1, 1 and 0 markers; peak
       32.1 GB
     - 67 min
   * - ECO
     - extracted: setup -14.5 ps, hold -15.2 ps at SS and -11.9 ps at FF;
       117 setup endpoints (62 cells resized, 49 of them to a faster Vt),
       163 hold endpoints (157 hold buffers); 501 nets routed again, 923,
       13, 5 and 0 markers
     - 43 min with extraction
   * - Final report
     - setup +7.6 ps, hold +20.6 ps at SS and +9.7 ps at FF; both supplies
       connected; 81,860 cells without fill and taps, 2,917 of them hold
       buffers
     - 12 min

With two stacks kept on every rail segment the grid stayed whole, where
the first form of the script had cut it (run ``trunk_crossings``)::

    [INFO FLW-1007] Removed 230 rail via stacks (2530 shapes) under the M6 guides of 7 trunk nets, and kept 20 there so that every rail segment has two.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Trunk wire left
---------------

``make rule-targets`` on the final database::

    FAIL clock trunk wire on M1 to M5: 2.80 um in 3 of 7 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.51, M5 2.28 um; 8.99 um of pin stubs within 0.5 um left out), target 0
    ok   listed instances without padding: 0 of 26952 with less than one site (0.054 um) to a neighbour, target 0
    ok   block shapes on reserved M7 tracks: 0 shapes on 758 reserved tracks (one in 4 of 3031, first at x 0.016 um, 0.032 um wide), target 0

None of it is a dip to M4 across a strap column, as in the earlier builds,
although three of the M5 jogs lie inside a strap column. The eight pieces
are of three kinds:

.. list-table::
   :header-rows: 1

   * - Net
     - Pieces
     - Where
   * - ``core_clk_trunk_3``
     - M5 0.128 um three times, M5 0.448 um
     - vertical jogs between two M6 tracks, at y 107.3 um (x 150.5, 151.8
       and 172.0 um) and at x 113.4 um, y 105.2 to 105.6 um
   * - ``core_clk_trunk_2``
     - M5 1.252 um
     - the rise from the output of the driver ``clock_trunk_2`` to M6
   * - ``core_clk_trunk_1``
     - M4 0.513 um with M5 0.044 um, M5 0.156 um
     - approaches to the inputs of ``clock_tap_1_3_delay_1`` and
       ``clock_tap_1_1_delay_1`` that start 0.51 to 0.61 um from the pin,
       just beyond the check's 0.5 um pin reach

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk wire on M1 to M5
     - Grid
   * - ``clock_guides`` (952e4f6)
     - 10.17 um in 5 of 7 nets
     - whole
   * - ``trunk_crossings`` (ddc7a30)
     - 2.89 um in 3 of 7 nets
     - cut, final report stopped
   * - ``clean_signoff`` (9cc5013)
     - 2.80 um in 3 of 7 nets
     - whole

The target is missed after five attempts and stays in ``signoff/pending``
with this figure. What is left is where an M6 run changes track and where
the router leaves or meets a trunk pin. Not tried: keeping the rail stacks
away from the trunk drivers' and taps' output and input pins when they are
placed, and routing the trunk nets in a round of their own on the routed
database with the free M4 and M5 space along their M6 runs blocked.

Sign-off
--------

The full ``signoff run signoff/rhm_engine.toml -j 12 --record`` on the
final database, started by ``make signoff`` after the views, took about 45
minutes::

    FAIL  clocks       14 of 16 items passed, 2430 s
            fail slew/func/TT: 70.381 ps (at most 60), u_bank[2].u_logic.u_buffer.g_entry[16].word_q[0]$_DFF_P_/CLK; 10 of 15052 pins over
            fail slew/shift/TT: 70.381 ps (at most 60), u_bank[2].u_logic.u_buffer.g_entry[16].word_q[0]$_DFF_P_/CLK; 10 of 15052 pins over
    SIGNOFF FAIL rhm_engine (not signed off): 24 passed; failed: clocks; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold passed in both modes at every corner (setup +7.6 ps at SS,
hold +9.1 ps), with DRC, LVS, equivalence, crossings, the grid, the
constraints and the goals (die box 42,526 um2). Power on the workload was
50.9 mW, an estimate since 42.3 mW of it are the SRAMs' typical Liberty and
budgets. The static drop rose to 2.28% on VDD and 2.03% on VSS (1.78% and
1.12% in run ``clock_guides``), with the worst points near
(100.0, 119.6) um, under the trunk corridors whose rail stacks were
removed. Both stay under the 3% limit. Coverage was 100% of lines and
99.66% of branches. Bench, mutants and gate-level simulation are open on
the engine-miss run of the frozen RTL (row ``hold-model``).

The one new failure is clock slew at TT, a corner that the flow does not
load. The ten registers are the word of input buffer entry 16 of bank 2,
behind one clock gate. Their leaf net (``clknet_2_1__leaf_core_clk_gate_167``,
a BUFx12) carries twelve sinks spread over 26 x 19 um on 83.4 um of wire,
so its slew is wire-bound: 70.4 ps at TT and 73.6 ps at SS. In a timing
session on this database with sign-off's parasitics, giving that driver
and the ten gate-tap drivers whose clock-gate inputs exceed 55 ps at SS a
BUFx16f took the registers only to 68.4 ps, and a BUFx24 to 67.1 ps. The
ECO round now splits such a leaf driver in two, each half driving the
registers on its side of the median (21c54d7). Its build is run
``clock_split``.

Own checks of ``make signoff``: ``reset-xcheck`` (16,225 checks),
``vt-mix`` (12.5% SLVT of 81,852 cells), ``floorplan-check`` (9 of 9),
``scan-shift`` (15,052 scan flops in chains of 83 to 483), ``clock-skew``
and ``views-check`` (23 checks) passed. ``rule-targets`` failed on the
trunk wire above, and passed on padding and reserved tracks::

    6 passed, 2 failed

Skew and insertion at SS, from ``make clock-skew``: ``core_clk`` 272.5 to
369.0 ps (mean 319.4 ps, skew 96.5 ps), scheduler port registers -2.5 to
+19.9 ps from the mean, clock gates 82.1 to 135.9 ps ahead of their
registers, and the SRAMs 35.2 to 60.6 ps ahead of the mean of their input
registers.

Release bars
------------

``signoff run signoff/rhm_engine.toml --release -j 6`` ran on the same
database beside the sign-off run. With the release bars an open item
fails::

    SIGNOFF FAIL rhm_engine (not signed off): 25 passed; failed: bench, mutants, gatesim, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

So this database is not a release. The release needs the engine-miss
deadlock fixed (bench, mutants and gate-level simulation) and the clock
slew repaired, and the trunk wire target stays missed.
