Whole sign-off runs
===================

``signoff run signoff/fdc.toml`` ran whole on two routed layouts, and its
timing checks ran once more on the third.

First run, on ``tree-bound``
----------------------------

SIGNOFF FAIL with bench, coverage, mutants, gatesim, drc, slack and record
failing. Bench, coverage, mutants and gatesim failed on the testbench's
``minreset`` and ``pixreset`` runs, which the testbench and the model were
being changed for at the time; the same runs passed in the second run. DRC
failed on the well rules between abutting SRAMs (``well-spacing.rst``).
Slack failed in ``shift``::

    fail setup/shift/slow_1p08V_125C: -5.0452 ns (at least 0), met_rst_n to u_height_store.g_bank[0].enable[1]$_SDFF_PP0_/D; 131 of 8980 endpoints miss

In ``shift`` the reset bypass carries ``met_rst_n`` into the pixel-clocked
command path, where the 7 ns crossing bound applied to it. The reset pins
are now held inactive by case analysis in ``shift``, as the tester holds
them.

Second run, on ``sram-nearest-net``
-----------------------------------

SIGNOFF FAIL with only slack and exceptions failing; DRC (2707 s) and LVS
passed, and so did bench, coverage, mutants, gatesim, equivalence, IR drop
(0.05% on each rail) and power (77.2 mW). The exceptions were the reset
false paths of the earlier shift constraints, which the run read before the
case analysis replaced them. Slack::

    fail setup/func/slow_1p08V_125C: -0.14438 ns (at least 0), u_line_buffer.slot[0]$_SDFFE_PP0P_/Q to u_window.g_row[0].newer[12]$_DFF_P_/D; 2 of 8985 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.034264 ns (at least 0), scan_in[4] to u_pix_reset_sync.meta$_DFF_P_/SCD; 4 of 8980 endpoints miss

The flow read that setup path at +0.317 ns on nominal RC; sign-off's slow
corner takes 1.12 times the capacitance. The flow now repairs setup toward
0.6 ns on the placement and 0.5 ns on the routes. The hold miss is in
``shift``, which the flow does not time: each ``scan_in`` now has a kept
delay cell ahead of its chain.

Timing on ``setup-margin``
--------------------------

``--only slack,electrical,exceptions,sdc,constrained,clocks`` passed all six
checks: setup slack 0.766 ns and hold slack 0.052 ns over every mode and
corner.

=======================  ============  ================  ============
Figure                   tree-bound    sram-nearest-net  setup-margin
=======================  ============  ================  ============
Setup slack, ns          -5.045        -0.144            0.766
Hold slack, ns           0.006         -0.034            0.052
DRC                      614 markers   pass              pass
LVS                      pass          pass              pass
IR drop, %               0.05          0.05              0.05
=======================  ============  ================  ============

A whole run on ``setup-margin`` (``--record``) then gave SIGNOFF FAIL with
28 checks passed and only ``crossings`` failing: the ``[[crossing]]`` entry
for the reset pins in ``shift`` matches nothing, since that mode now holds
them by case analysis. It stands in ``signoff/pending``. Its figures are in
``runs/signoff.csv``.
