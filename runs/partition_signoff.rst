Whole sign-off of the partition
===============================

We ran the sign-off command on ``dar_part`` as built by ``make part-final`` from commit be997ac (the flow of commit d4fa13d on the RTL of commit 1aad3b2, whose partition is unchanged since), with ``--record``, so that ``runs/signoff.csv`` holds its figures. It took 42 minutes and gave ``SIGNOFF PASS``. The lines below are taken from its output.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 63 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  bench        13 of 13 items passed, 68 s
    PASS  crossings    3 of 3 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  macros       11 of 11 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 120 s
    PASS  corners      12 of 12 items passed, 123 s
    PASS  slack        42 of 42 items passed, 123 s
    PASS  exceptions   3 of 3 items passed, 255 s
    PASS  constrained  19 of 19 items passed, 256 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  sdc          20 of 20 items passed, 258 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  gatesim      20 of 20 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 503 s
    PASS  power        3 of 3 items passed, 516 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  lvs          11 of 11 items passed, 734 s
    PASS  drc          3 of 3 items passed, 2540 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15663 bench_idle_end_ns=55661 synth_cells=19453 die_area_um2=2.1795e+06 core_area_um2=2.1543e+06 cell_area_um2=5.4992e+05 wire_length_um=2.045e+06 power_mw=25.601 period_ns=9.7656 setup_slack_ns=1.3614 hold_slack_ns=0.12597 timed_endpoints=30969 exceptions=6 excepted_endpoints=12482 max_delays_ns=20
    SIGNOFF PASS dar_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Against the first whole run on the same layout, gate-level simulation now passes: the top's handoff queue assertion is qualified with test mode, so the partitions' scan data in the testbench's closing shift no longer fires it. The notes of the run say that power comes from activity without cell delays (glitches left out) and that IR drop is static with ideal supplies at the partition's TopMetal1 pins, where it reads 0.057%.
