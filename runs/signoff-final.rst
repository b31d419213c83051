Whole sign-off on setup-margin
==============================

``signoff run signoff/fdc.toml`` ran whole on the ``setup-margin`` layout
(built at commit 2968ce0, RTL frozen at 31c597c), after the shift-mode reset
crossing entry was dropped from the configuration. The earlier whole run on
the same layout had failed only ``crossings``::

    fail other/pix_rst_n: pix_rst_n, met_rst_n: matches no crossing that an earlier entry has not taken

The shift constraints hold both reset pins by case analysis, so in ``shift``
there is no reset crossing to list, and the entry was removed.

Verdict and report lines
------------------------

::

    PASS  crossings    5 of 5 items passed, 115 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  slack        30 of 30 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 390 s
    PASS  gatesim      22 of 22 items passed, 397 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  lvs          12 of 12 items passed, 840 s
    PASS  drc          3 of 3 items passed, 2504 s
    figures: bench_mpixel_per_s=560.07 synth_cells=29783 die_area_um2=2.6363e+06 core_area_um2=2.5644e+06 cell_area_um2=5.8472e+05 wire_length_um=2.4817e+06 power_mw=77.357 period_ns=7.142 setup_slack_ns=0.76608 hold_slack_ns=0.052261 timed_endpoints=18048 exceptions=15 excepted_endpoints=600 max_delays_ns=7
    SIGNOFF PASS fdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts on the same layout all passed: the clock check
(pix_clk 1.882 ns insertion and 0.510 ns skew at the slow corner, 0.809 and
0.237 ns at the fast one; met_clk 0.880 and 0.028 ns), the scan shift through
all eight chains of the routed netlist (3,314 to 3,459 bits a chain, 0 wrong,
capture with 0 unknown flops), the four-state reset simulation of the RTL and
of the routed netlist (1,024 beats, no unknown control output), the pixel
latency of the workload run (522 cycles, limit 524) and the floorplan target
check.

==============================  ====================  ====================
Check                           First run             This run
==============================  ====================  ====================
crossings                       fail (shift entry)    pass
every other check               pass                  pass
verdict                         SIGNOFF FAIL          SIGNOFF PASS
==============================  ====================  ====================

Not run or not judged: density DRC (not asked for by the configuration), the
inside of the kit's SRAMs (black boxes in LVS), glitch power, and 805 of
15,296 compare points of the RTL check, which rest on 20,000 random cycles
(the lanes' products).
