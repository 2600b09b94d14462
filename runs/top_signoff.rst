Whole sign-off of the top
=========================

We ran the sign-off command on ``dar_top`` at commit 822c210, with ``--record``, on the layouts of commit 0aa109c (RTL of commit aad5e61) and the filled GDS that ``make top-fill`` made from them. The partition's whole run, on the same partition GDS and RTL, had given ``SIGNOFF PASS`` just before, and the levels check read it. The run took 81 minutes, 47 of them in LVS and 80 in DRC alongside. The lines below are taken from its output.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  antenna      1 of 1 items passed, 272 s
    PASS  placement    3 of 3 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  electrical   19 of 19 items passed, 379 s
    PASS  grid         11 of 11 items passed, 385 s
    PASS  slack        48 of 48 items passed, 390 s
    PASS  crossings    9 of 9 items passed, 405 s
    PASS  corners      12 of 12 items passed, 428 s
    PASS  constrained  19 of 19 items passed, 453 s
    FAIL  clocks       15 of 16 items passed, 454 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.2024 ns (at most 1.2), u_ctrl.u_apb.prdata[24]$_DFFE_PP0P_/CLK at 2.644, mean 3.846; 3 of 150 port registers over
    PASS  exceptions   3 of 3 items passed, 454 s
    PASS  power        5 of 5 items passed, 455 s
    PASS  sdc          22 of 22 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 582 s
    PASS  routing      6 of 6 items passed, 854 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  macros       49 of 49 items passed, 1346 s
    PASS  lvs          26 of 26 items passed, 2835 s
    PASS  drc          3 of 3 items passed, 4824 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15663 bench_idle_end_ns=55661 synth_cells=23627 die_area_um2=3.3363e+07 core_area_um2=2.4559e+07 cell_area_um2=6.6867e+05 wire_length_um=6.7077e+06 power_mw=125.68 period_ns=9.7656 setup_slack_ns=0.60404 hold_slack_ns=0.12445 timed_endpoints=21673 exceptions=16 excepted_endpoints=4976 max_delays_ns=29.766
    SIGNOFF FAIL dar_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Every check passed but one item of ``clocks``. In shift mode at the slow corner the port registers' clock arrival spreads by 1.2024 ns against a limit of 1.2 ns. Three APB read data registers are clocked through the pclk mux, whose shift-mode input is a spur taken beside the clk root, and reach their clock 1.2 ns ahead of the mean of the 150 port registers, most of which sit at the leaves of the deep clk tree. The item stands in ``signoff/pending``.

We tried one fix on a copy of the layouts: a delay cell after the spur. It moved the shift-mode clocks of the muxed domains later, but the shift-mode hold repair then added delay on the sample inputs, whose functional setup at the slow corner failed by 1.78 ns. The change was not kept. A fix needs the spur delayed for the pclk mux alone, or the APB port registers on a branch of their own, and a new whole run.

Other figures of the run:

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Setup slack, slow, functional          +0.604 ns
Hold slack, fast, functional / shift   +0.165 / +0.124 ns
Mutants caught, all / control          26 of 30 / 19 of 20
Line and branch coverage               98.7% / 98.1%
Placed cells at the top                41,336
Power, workload                        125.7 mW (each partition at 21.7 mW from its own run)
IR drop, static                        0.81%
DRC markers counted                    0 (2,001 bond pad markers inside the kit's black boxes, not counted)
=====================================  ===================================

The kit's extra DRC rules were not run, as the configuration states for a die of this size. Inside the partitions' outlines the run also found 34 Metal2 and Metal3 markers, which it did not count, since the partition is a black box covered by its own passing run. None of them is in the merged GDS, as the record "Markers inside the partitions at the top's DRC" shows.
