Release build
=============

Run ``release_build`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` from a
clean checkout of eb78940 with an empty build cache on a new machine: the
frozen RTL of e555d0e, the constraints of b2fd156 and the flow of 21c54d7,
the same inputs as run ``clock_split``. It was meant as the release build.
``signoff run signoff/rhm_engine.toml --release -j 3`` ran beside it on the
three cores left. The checkout reached GDS in 1 h 02 min and the views
6 minutes later, on a faster machine than the earlier runs (detailed route
22 min against 67 min, with the same 12 threads). SRAM figures rest on the
typical-only views and are estimates.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement
     - 73,026 cells synthesized, 75,559 placed; 31 chains of 482 or 483
       flops and the ``reg_clk`` chain of 83
     - 6 min
   * - Clock tree
     - 2,679 hold buffers; setup +0.2 ps, hold +15.6 ps at SS and +9.8 ps
       at FF
     - 5 min
   * - Global route
     - no overflow, 852,762 um; 285.0 um of clock guides in 20 nets moved
       into M6 and M7; 231 rail stacks removed, 20 kept; 136 repair
       buffers, 118 hold buffers; setup -0.4 ps, hold +10.0 ps at FF
     - 5 min
   * - Detailed route
     - eight passes, 21,019, 2,670, 1,728, 87, 8, 5, 5 and 0 markers; peak
       31.6 GB; 690,284 um
     - 22 min
   * - ECO
     - extracted: setup -25.4 ps, hold -16.1 ps at SS and -9.6 ps at FF;
       no leaf driver over 55 ps; 304 setup endpoints (42 resized, 34 of
       them to a faster Vt), 177 hold endpoints (131 hold buffers); 394
       nets routed again, 842, 11, 4 and 0 markers
     - 15 min with extraction
   * - Final report
     - setup +9.6 ps, hold +21.9 ps at SS and +9.5 ps at FF; both supplies
       connected; 81,841 cells without fill and taps, 2,928 of them hold
       buffers
     - 5 min

Sign-off
--------

The full ``signoff run`` of ``make signoff`` took 18 minutes::

    FAIL  ir           0 of 2 items passed, 869 s
            fail drop/VDD: 4.2303 % (at most 3), 29.6 mV at g_queue[1].u_queue.g_entry[3].word_q[23]$_DFF_P_ (142.425, 106.65)
            fail drop/VSS: 3.059 % (at most 3), 21.4 mV at clock_sram_u_bank1_u_tag_u_sram_delay_6 (143.127, 106.92)
    SIGNOFF FAIL rhm_engine (not signed off): 24 passed; failed: ir; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold passed in both modes (setup +9.6 ps at SS, hold +9.5 ps at
FF), as did clock slew (44.6 ps at TT), DRC, LVS, equivalence, crossings,
the constraints and the goals. Power on the workload was 51.0 mW, an
estimate, since 42.3 mW of it are the SRAMs' typical Liberty and budgets.

The release bars failed on the same open items and on the drop::

    SIGNOFF FAIL rhm_engine (not signed off): 25 passed; failed: bench, mutants, gatesim, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks: ``reset-xcheck`` (16,225 checks), ``vt-mix`` (12.5% SLVT of
81,833 cells), ``floorplan-check`` (9 of 9), ``scan-shift``, ``clock-skew``
and ``views-check`` passed, and ``rule-targets`` failed on 3.52 um of trunk
wire on M5::

    FAIL clock trunk wire on M1 to M5: 3.52 um in 3 of 7 trunk nets (M1 0.00, M2 0.00, M3 0.00, M4 0.00, M5 3.52 um; 9.89 um of pin stubs within 0.5 um left out), target 0
    6 passed, 2 failed

Static drop
-----------

Both worst points lie at x 142 to 143 um, y 106.7 to 106.9 um, 3 um left of
bank 1's tag macro. The M6 guide of ``core_clk_trunk_3`` runs there from
x 121.4 to 173.9 um at y 107.2 to 107.7 um, and the crossing script removed
the rail stacks of every strap column inside that guide and two rails
either side. It kept two stacks on each rail segment, but the segment left
of bank 1 has stacks further left, so its rails in that band were fed only
from x 121 um and below, over 24 um of M2 rail. In run ``clean_signoff``,
with another pin order and so another placement and trunk route, the drop
was 2.28%. Keeping two
stacks on a segment does not bound the length of rail without one.

Fix: the rail stacks are all kept, as before run ``trunk_crossings``, where
the drop was 1.78% on VDD and 1.12% on VSS. The trunk wire target was
already missed with the stacks removed (2.80 to 3.52 um), and the
stacks are worth more to the drop limit than to that figure.

Pin order
---------

Global placement started from a different point in every build with the
same inputs and threads (first conjugate-gradient residual 0.00126103 in
``clean_signoff``, 0.00111695 here). Two runs of ``make gpl`` on the same
synthesized netlist gave different databases from the first floorplan
step on. The floorplan script sorted the port handles of each group, whose
text follows their memory address, instead of the port names, so the bits
of every bus landed in a new order on their edge in each build. The new
``bus order`` item of ``make floorplan-check`` reads this database as::

    FAIL bus order: act0_addr[12] at 138.396 um is not beyond act0_addr[11] at 172.764 um
    FAIL bus order: ... 86 more

With the names sorted, two runs of ``make gpl`` on the same netlist gave
the same database hash at every step from the floorplan to global
placement. Global placement itself repeated exactly on 1, 3 and 12
threads on one input.

Trunk wire left
---------------

The pieces on M5 are of the kinds seen before: a jog of 1.02 um where the
M7 run of ``core_clk_trunk_1`` moves one track (x 97.0 um, y 54.8 to
55.8 um), jogs where the M6 run of ``core_clk_trunk_3`` passes the M6
pads of the supply stacks of bank 1's tag macro (x 150.5 and 151.8 um,
y 107.2 um), and approaches to pins that start 0.5 to 0.6 um away
(``clock_trunk_1/Y``, ``clock_tap_3_2_delay_1/A``, the ``core_clk`` port).
No stage was tried against them in this run.

Next
----

Run ``release_rebuild`` builds e804573 and 0e03d94 (sorted pin names, all
rail stacks kept) from a clean checkout in the same way.
