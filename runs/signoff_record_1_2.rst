Whole sign-off for release 1.2
==============================

One ``make signoff SIGNOFF_ARGS=--record`` at commit 68da7e8, in a checkout with ``build/`` a link to an empty folder on a newly installed machine and the lock folder beside the checkout. It synthesized both levels for IHP and sky130, took the partition and the top to GDS (the top through its ECO and routed hold stages and its density fill), ran the project's own checks, and then ran ``signoff run signoff/dar_part.toml --record`` and ``signoff run signoff/dar_top.toml --record``, which renewed ``runs/signoff.csv``. The design files of that commit are those of commit 6fb40d6, the last change of the fourth round on idle power. The whole run took 4 hours and 47 minutes. The top's DRC took 8,325 s, of which the kit's density deck, on one thread, took 5,655 s; a clean clone of the project ran ``make ci`` beside it for 16 minutes. The target ended with exit status 2, from the two idle power checks alone.

Verdicts::

    SIGNOFF PASS dar_part: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS dar_top: 31 passed; not applicable: frozen, rebuilt, record

With ``--record`` the record check writes the figures instead of comparing them, so it stands as not applicable here. The partition's figures equal those of release 1.1, since its design files did not change.

The design is not signed off, because the project's idle power checks fail. Every other own check passed.

Partition
---------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  placement    3 of 3 items passed, 173 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  bench        15 of 15 items passed, 241 s
    PASS  parasitics   3 of 3 items passed, 245 s
    PASS  electrical   19 of 19 items passed, 245 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  corners      12 of 12 items passed, 251 s
    PASS  crossings    3 of 3 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  macros       11 of 11 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  clocks       10 of 10 items passed, 361 s
    PASS  sdc          20 of 20 items passed, 369 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  rtl          7 of 7 items passed, 678 s
    PASS  gatesim      24 of 24 items passed, 898 s
    PASS  lvs          11 of 11 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  power        3 of 3 items passed, 1004 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 2660 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 43 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=19221 die_area_um2=2.1879e+06 core_area_um2=2.1627e+06 cell_area_um2=5.522e+05 wire_length_um=2.0693e+06 power_mw=21.311 period_ns=9.7656 setup_slack_ns=1.7155 hold_slack_ns=0.12223 timed_endpoints=31113 exceptions=6 excepted_endpoints=12578 max_delays_ns=20 die_aspect=1.3976

Setup slack is +1.716 / +3.959 / +4.216 ns and hold slack +0.285 / +0.185 / +0.122 ns at the slow, typical and fast corners. The mutant check caught 29 of 30 and 16 of 20 in control logic.

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    9 of 9 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  bench        17 of 17 items passed, 165 s
    PASS  rtl          6 of 6 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  antenna      1 of 1 items passed, 444 s
    PASS  placement    3 of 3 items passed, 486 s
    PASS  parasitics   3 of 3 items passed, 602 s
    PASS  electrical   19 of 19 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  slack        48 of 48 items passed, 613 s
    PASS  grid         11 of 11 items passed, 624 s
    PASS  corners      12 of 12 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 753 s
    PASS  clocks       16 of 16 items passed, 753 s
    PASS  exceptions   3 of 3 items passed, 756 s
    PASS  sdc          22 of 22 items passed, 775 s
    PASS  power        5 of 5 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  routing      6 of 6 items passed, 1134 s
    PASS  macros       49 of 49 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1533 s
    PASS  lvs          26 of 26 items passed, 5198 s
    PASS  drc          3 of 3 items passed, 8325 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1230 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=21989 die_area_um2=3.3363e+07 core_area_um2=2.4559e+07 cell_area_um2=5.7924e+05 wire_length_um=6.3892e+06 power_mw=119.93 period_ns=9.7656 setup_slack_ns=0.2171 hold_slack_ns=0.078803 timed_endpoints=21754 exceptions=16 excepted_endpoints=4874 max_delays_ns=29.766

Setup slack is +0.217 ns at the slow corner (functional; the path from the broadcast's word register to the fourth stage's data) and hold slack +0.079 ns at the fast corner (shift mode and functional, within the detector). The clock skew at the port registers in shift mode is 0.890 ns at the slow corner (at most 1.2), with the earliest APB register 0.89 ns ahead of the mean behind the delay cell on the ``pclk`` mux's test input. The mutant check caught 29 of 30 and 19 of 20 in control logic, and the fault check planted all ten faults of the top and saw each fail.

The DRC run noted 2,001 markers that it does not count, inside black boxes where a bond pad meets its I/O cell (the kit's ``Pad.fR`` rules on Metal2 to TopMetal2). They were not examined in this run.

Own checks
----------

::

    PASS dar_part: registers per clock domain and memory mapping agree
    PASS dar_top: registers per clock domain and memory mapping agree
    detect_lockstep: PASS in 11 s
    scan_top: PASS in 372 s
    func   slow    0.361      0.000      0.306     0.000     322    322      0       0     5        PASS
    func   fast    3.476      0.000      0.101     0.000     322    322      0       0     5        PASS
    shift  slow    2.620      0.000      0.122     0.000     322    322      0       0     7        PASS
    shift  fast    15.327     0.000      0.101     0.000     322    322      0       0     5        PASS
    flat timing: PASS
    standard-cell power, idle: 16.498 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 75.064 mW (build/power/workload_power.rpt)
    idle / workload: 21.98% (limit 18%): FAIL
    standard-cell power, other idle: 16.479 mW (build/power/other_idle_power.rpt)
    other idle / workload: 21.95% (limit 18%): FAIL
    sum       VDD       13.90    1.158      3.0  top and u_part1
    static IR drop: PASS
    pad table: 174 pads on four sides agree with dar_top.sv and pad_order.rst
    PASS  utilization                  51.93% (cells 493680 um2, macros 629313 um2, core 1739.0 x 1243.6 um), target 52% +/- 1.0 points

Power at the typical corner, from the same run's power check:

===================================  =========  ===========
Group                                Idle mW    64 users mW
===================================  =========  ===========
Standard cells                       16.50      75.06
SRAM macros                          16.41      63.63
I/O cells (switching into 10 pF)     7.26       27.52
Total                                40.16      166.21
===================================  =========  ===========

Standard cells after this run's build (``make cell-count``): the top 21,989 synthesized and 34,552 placed, each partition 18,356 and 25,751, the die 95,413 and 137,556.
