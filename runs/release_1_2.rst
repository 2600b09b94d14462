Release 1.2
===========

Release 1.2 is commit e29e062. This run is one ``make release`` from a clean clone of that commit, with ``build/`` a link to an empty folder and the lock folder beside the clone. It synthesized both levels for IHP and sky130, ran the idle test on the RTL for the top's power-priced placement, took the partition and the top to GDS (the top through its ECO and routed hold stages and its density fill), ran the project's own checks, ran ``signoff run signoff/dar_part.toml --release`` and ``signoff run signoff/dar_top.toml --release``, and then ran ``make handoff`` on the same build. The release runs compare their figures with ``runs/signoff.csv``, which the whole sign-off at commit 68da7e8 renewed (Whole sign-off for release 1.2), and leave it unchanged. The design files of e29e062 are those of 68da7e8. The whole run took 4 hours and 21 minutes, of which the top's DRC took 141 minutes and its LVS 89, side by side with other work on the machine. It ended with exit status 2, from the two idle power checks alone.

The routed DEFs, the merged GDS and the filled GDS of both levels are byte for byte those of the whole sign-off at 68da7e8.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1122.1 MB in build/handoff/MANIFEST.tsv

The design is not signed off, because the project's two idle power checks fail. Every other own check passed.

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  placement    3 of 3 items passed, 109 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  crossings    3 of 3 items passed, 212 s
    PASS  bench        15 of 15 items passed, 216 s
    PASS  macros       11 of 11 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 299 s
    PASS  corners      12 of 12 items passed, 305 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  constrained  19 of 19 items passed, 445 s
    PASS  clocks       10 of 10 items passed, 445 s
    PASS  sdc          20 of 20 items passed, 448 s
    PASS  routing      6 of 6 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 590 s
    PASS  gatesim      24 of 24 items passed, 923 s
    PASS  power        3 of 3 items passed, 927 s
    PASS  drc          3 of 3 items passed, 943 s
    PASS  lvs          11 of 11 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1017 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 51 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=19221 die_area_um2=2.1879e+06 core_area_um2=2.1627e+06 cell_area_um2=5.522e+05 wire_length_um=2.0693e+06 power_mw=21.311 period_ns=9.7656 setup_slack_ns=1.7155 hold_slack_ns=0.12223 timed_endpoints=31113 exceptions=6 excepted_endpoints=12578 max_delays_ns=20 die_aspect=1.3976
    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels

Setup slack is +1.716 / +3.959 / +4.216 ns and hold slack +0.285 / +0.185 / +0.122 ns at the slow, typical and fast corners, as at release 1.1. The mutant check caught 29 of 30 and 16 of 20 in control logic.

Top
---

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  crossings    9 of 9 items passed, 207 s
    PASS  bench        17 of 17 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  antenna      1 of 1 items passed, 340 s
    PASS  rtl          6 of 6 items passed, 363 s
    PASS  placement    3 of 3 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 590 s
    PASS  electrical   19 of 19 items passed, 595 s
    PASS  slack        48 of 48 items passed, 608 s
    PASS  corners      12 of 12 items passed, 654 s
    PASS  gatesim      24 of 24 items passed, 709 s
    PASS  grid         11 of 11 items passed, 730 s
    PASS  constrained  19 of 19 items passed, 874 s
    PASS  clocks       16 of 16 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 875 s
    PASS  sdc          22 of 22 items passed, 877 s
    PASS  power        5 of 5 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1724 s
    PASS  macros       49 of 49 items passed, 1773 s
    PASS  lvs          26 of 26 items passed, 5311 s
    PASS  drc          3 of 3 items passed, 8467 s
    PASS  levels       1 of 1 items passed, 1 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1007 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=21989 die_area_um2=3.3363e+07 core_area_um2=2.4559e+07 cell_area_um2=5.7924e+05 wire_length_um=6.3892e+06 power_mw=119.93 period_ns=9.7656 setup_slack_ns=0.2171 hold_slack_ns=0.078803 timed_endpoints=21754 exceptions=16 excepted_endpoints=4874 max_delays_ns=29.766
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt

Setup slack is +0.217 ns at the slow corner (functional) and hold slack +0.079 ns at the fast corner, in both modes. The clock skew at the port registers in shift mode is 0.890 ns (at most 1.2). The mutant check caught 29 of 30 and 19 of 20 in control logic, and the fault check planted all ten faults of the top and saw each fail. The DRC again left 2,001 markers of the kit's recommended ``Pad.fR`` rules inside the I/O cells uncounted, and 29 Metal2 markers inside the partitions, the same as in the whole sign-off at 68da7e8, whose clips were checked on the merged GDS (Uncounted markers at the top's DRC).

Own checks
----------

All own checks but the two of idle power passed, with the same figures as the whole sign-off at 68da7e8::

    PASS dar_part: registers per clock domain and memory mapping agree
    PASS dar_top: registers per clock domain and memory mapping agree
    clk             25676      25676
    smp_clk           317        317
    pclk              117        117
    sym_clk            72         72
    scan_top: PASS in 572 s
    func   slow    0.361      0.000      0.306     0.000     322    322      0       0     7        PASS
    func   fast    3.476      0.000      0.101     0.000     322    322      0       0     6        PASS
    shift  slow    2.620      0.000      0.122     0.000     322    322      0       0     6        PASS
    shift  fast    15.327     0.000      0.101     0.000     322    322      0       0     7        PASS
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

Hand-off package
----------------

``make handoff`` wrote 31 files, 1,122.1 MB, into ``build/handoff``. The head of its manifest, and a few of its rows::

    # commit   e29e062e2fb9841717765fce5091fa77219bb9db
    # tree     clean
    # written  2026-12-21T20:35:33Z
    # files    31, 1122107551 bytes
    ihp/dar_part/dar_part.gds        37611096  415ae36c62dda6c2...  part GDS merge
    ihp/dar_part/dar_part.lef          155821  627f003fd9422053...  part stage 14_lef
    ihp/dar_top/dar_top.gds         733921970  bd30b31071d0f07d...  top fill
    ihp/dar_top/dar_top_slow.spef    65490393  ec1ae72194b36ac7...  hand-off top_spef slow
    ihp/dar_top/dar_top_func.sdc        42710  abe76d2a94eb204b...  hand-off sdc_layout func
    sky130/dar_top/dar_top_func.sdc     43284  d7de6a482325f7ce...  hand-off sdc_reference func
    compare/dar_top.txt                  3439  235b07c2823a6e7b...  port comparison

The IHP and sky130 SDC of each level and mode hold the same clocks and exceptions, which the target checks. The partition GDS and the top's functional SDC of both kits have the SHA-256 of release 1.1's, since neither the partition nor the constraints changed.

Not checked
-----------

* The sign-off DRC at the top takes the partitions and the I/O cells as black boxes and leaves out the kit's extra rules, as in every earlier whole run.
* ``make handoff`` checks that every view exists and is newer than its database, and that the IHP and sky130 SDC agree, but it does not read the views back into a tool.
