Clock leaf split
================

Run ``clock_split`` repairs the one sign-off failure of run
``clean_signoff``, clock slew at TT, in the ECO round. It takes that run's
routed database (clean checkout of 9cc5013) and reruns ``make signoff`` at
21c54d7, so the ECO round, the final stage, the views, sign-off and the
project's own checks ran again on 12 threads. Placement, tree and detailed
route are those of ``clean_signoff``. SRAM figures rest on the typical-only
views and are estimates.

Cause
-----

Sign-off read 70.4 ps at TT against the kit's 60 ps on ten registers, the
word of input buffer entry 16 of bank 2::

    fail slew/func/TT: 70.381 ps (at most 60), u_bank[2].u_logic.u_buffer.g_entry[16].word_q[0]$_DFF_P_/CLK; 10 of 15052 pins over

The flow loads SS and FF only, so it never saw the TT figure. The registers
sit behind one clock gate, whose leaf net
(``clknet_2_1__leaf_core_clk_gate_167``, driven by a BUFx12) carries twelve
sinks spread over 26 x 19 um on 83.4 um of wire. The slew is wire-bound:
73.6 ps at SS. In a timing session on the routed database with sign-off's
TT parasitics, a BUFx16f in place of the driver (and of the ten gate-tap
drivers whose clock-gate inputs exceed 55 ps at SS) gave 68.4 ps, and a
BUFx24 67.1 ps.

Fix
---

``flow/eco.tcl`` (21c54d7) reads the register clock pins' slew at SS on the
extracted database. A leaf driver whose registers exceed ``ECO_CLOCK_SLEW``
(55 ps, which leaves room for the few ps between SS and TT on these nets)
gets a copy on the same input, which takes the registers beyond the median
of their longer spread and is placed at their centre. Both halves keep the
gate's output as their input, so their insertion delay stays together. The
round then repairs setup and hold as before and routes the changed nets::

    routed register clock slew 73.6 ps, 1 leaf drivers over 55 ps
    [INFO FLW-1009] Split 1 clock leaf drivers whose registers were over 55 ps.
    [INFO FLW-0947] Routing 508 changed nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean_signoff`` (9cc5013)
     - ``clock_split`` (21c54d7)
   * - Register clock slew at TT, worst
     - 70.4 ps, 10 of 15,052 pins over 60 ps
     - 44.6 ps, none over
   * - Setup at SS / hold at FF (sign-off)
     - +7.6 / +9.1 ps
     - +7.9 / +9.6 ps
   * - ECO round
     - 117 setup, 163 hold endpoints (157 hold buffers); 501 nets, 923, 13,
       5, 0 markers; 43 min
     - 117 setup, 165 hold endpoints (159 hold buffers); 508 nets, 1,012,
       19, 8, 1, 1, 0 markers; 46 min
   * - Cells without fill and taps / hold buffers
     - 81,860 / 2,917
     - 81,863 / 2,919
   * - IR drop VDD / VSS
     - 2.28% / 2.03%
     - 2.28% / 2.03%
   * - Trunk wire on M1 to M5 (``make rule-targets``)
     - 2.80 um in 3 of 7 nets
     - 2.80 um in 3 of 7 nets

The full ``signoff run signoff/rhm_engine.toml -j 12 --record`` took 35
minutes::

    PASS  clocks       16 of 16 items passed, 2102 s
    SIGNOFF OPEN rhm_engine (not signed off): 25 passed; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything that the pending list does not name passed. Bench, mutants and
gate-level simulation stay open on the engine-miss deadlock of the frozen
RTL (row ``hold-model``). Skew and insertion from ``make clock-skew`` are
those of ``clean_signoff`` to 0.1 ps (``core_clk`` 272.5 to 369.0 ps at SS,
skew 96.5 ps; scheduler port registers -2.5 to +19.9 ps from the mean).

Own checks of ``make signoff``: ``reset-xcheck`` (16,225 checks),
``vt-mix`` (12.5% SLVT of 81,855 cells), ``floorplan-check``,
``scan-shift``, ``clock-skew`` and ``views-check`` passed, and
``rule-targets`` failed on the trunk wire only::

    7 passed, 1 failed

This is the best routed database. It is not signed off, and release 1.0 is
not made from it, because the engine-miss deadlock leaves three sign-off
checks open and the trunk wire target is missed.
