Release 1.1
===========

Release 1.1 is commit da330cb. This run is one ``make release`` from a clean clone of that commit, with ``build/`` a link to an empty folder and the lock folder beside the clone. It synthesized both levels for IHP and sky130, ran the idle test on the RTL for the top's power-priced placement, took the partition and the top to GDS (the top through its ECO and routed hold stages and its density fill), ran the project's own checks, ran ``signoff run signoff/dar_part.toml --release`` and ``signoff run signoff/dar_top.toml --release``, and then ran ``make handoff`` on the same build. The release runs compare their figures with ``runs/signoff.csv``, which the whole sign-off at commit 0af2417 renewed (``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS at both levels), and leave it unchanged. The whole run took 2 hours and 29 minutes, of which the top's DRC took 88 minutes and its LVS 53. It ended with exit status 1, from the idle power check alone.

The routed DEFs of both levels, and the merged GDS of both levels, are byte for byte those of the whole sign-off at 0af2417. The filled GDS of the top has the SHA-256 of two fill runs made beside it at 8 and 4 threads (28c0862f...), so the GDS is now the same file at every rebuild of the same layout.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1137.6 MB in build/handoff/MANIFEST.tsv

The design is not signed off, because the project's idle power check fails. Every other own check passed.

Partition
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  crossings    3 of 3 items passed, 102 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  corners      12 of 12 items passed, 152 s
    PASS  slack        42 of 42 items passed, 152 s
    PASS  macros       11 of 11 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  constrained  19 of 19 items passed, 233 s
    PASS  clocks       10 of 10 items passed, 233 s
    PASS  sdc          20 of 20 items passed, 234 s
    PASS  routing      6 of 6 items passed, 242 s
    PASS  lvs          11 of 11 items passed, 478 s
    PASS  power        3 of 3 items passed, 495 s
    PASS  drc          3 of 3 items passed, 501 s
    PASS  ir           2 of 2 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  rtl          7 of 7 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 628 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 35 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=19221 die_area_um2=2.1879e+06 core_area_um2=2.1627e+06 cell_area_um2=5.522e+05 wire_length_um=2.0693e+06 power_mw=21.311 period_ns=9.7656 setup_slack_ns=1.7155 hold_slack_ns=0.12223 timed_endpoints=31113 exceptions=6 excepted_endpoints=12578 max_delays_ns=20 die_aspect=1.3976
    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels

Setup slack is +1.715 / +3.959 / +4.216 ns and hold slack +0.285 / +0.185 / +0.122 ns at the slow, typical and fast corners. The mutant check caught 29 of 30 and 16 of 20 in control logic.

Top
---

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  bench        17 of 17 items passed, 114 s
    PASS  crossings    9 of 9 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  antenna      1 of 1 items passed, 409 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   19 of 19 items passed, 431 s
    PASS  slack        48 of 48 items passed, 433 s
    PASS  placement    3 of 3 items passed, 437 s
    PASS  grid         11 of 11 items passed, 487 s
    PASS  corners      12 of 12 items passed, 505 s
    PASS  power        5 of 5 items passed, 524 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  clocks       16 of 16 items passed, 653 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  sdc          22 of 22 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  routing      6 of 6 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  macros       49 of 49 items passed, 1159 s
    PASS  lvs          26 of 26 items passed, 3191 s
    PASS  drc          3 of 3 items passed, 5301 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 463 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=22164 die_area_um2=3.3363e+07 core_area_um2=2.4559e+07 cell_area_um2=5.8513e+05 wire_length_um=6.624e+06 power_mw=120.31 period_ns=9.7656 setup_slack_ns=0.28252 hold_slack_ns=0.059457 timed_endpoints=21864 exceptions=16 excepted_endpoints=4942 max_delays_ns=29.766
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt

Setup slack is +0.283 ns at the slow corner and hold slack +0.059 ns at the fast corner, in both modes. The clock skew at the port registers in shift mode is 1.009 ns (at most 1.2). The mutant check caught 29 of 30 and 19 of 20 in control logic, and the fault check planted all eight faults of the top and saw each fail.

Own checks
----------

All own checks but idle power passed, with the same figures as the whole sign-off at 0af2417::

    PASS dar_part: registers per clock domain and memory mapping agree
    PASS dar_top: registers per clock domain and memory mapping agree
    scan_top: PASS in 237 s
    func   slow    0.328      0.000      0.307     0.000     323    323      0       0     4        PASS
    shift  slow    2.423      0.000      0.129     0.000     323    323      0       0     4        PASS
    standard-cell power, idle: 16.819 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 75.241 mW (build/power/workload_power.rpt)
    idle / workload: 22.35% (limit 18%): FAIL
    sum       VDD       13.90    1.159      3.0  top and u_part2
    static IR drop: PASS
    PASS  utilization                  51.93% (cells 493680 um2, macros 629313 um2, core 1739.0 x 1243.6 um), target 52% +/- 1.0 points

Power at the typical corner, from the same run's power check:

===================================  =========  ===========
Group                                Idle mW    64 users mW
===================================  =========  ===========
Standard cells                       16.82      75.24
SRAM macros                          16.41      63.63
I/O cells (switching into 10 pF)     7.27       27.53
Total                                40.49      166.40
===================================  =========  ===========

Hand-off package
----------------

``make handoff`` wrote 31 files, 1,137.6 MB, into ``build/handoff``. The head of its manifest, and a few of its rows::

    # commit   da330cb48bce3aa64092cbe36a3fc2a424816182
    # tree     clean
    # written  2026-12-21T07:22:21Z
    # files    31, 1137606931 bytes
    ihp/dar_part/dar_part.gds        37611096  415ae36c62dda6c2...  part GDS merge
    ihp/dar_part/dar_part.lef          155821  627f003fd9422053...  part stage 14_lef
    ihp/dar_top/dar_top.gds         736596778  28c0862f6edd68e1...  top fill
    ihp/dar_top/dar_top_slow.spef    69720471  acf82f17cfa253e7...  hand-off top_spef slow
    ihp/dar_top/dar_top_func.sdc        42710  abe76d2a94eb204b...  hand-off sdc_layout func
    sky130/dar_top/dar_top_func.sdc     43284  d7de6a482325f7ce...  hand-off sdc_reference func
    compare/dar_top.txt                  3439  06b71a2f0bbd3e54...  port comparison

The IHP and sky130 SDC of each level and mode hold the same clocks and exceptions, which the target checks. The partition GDS has the SHA-256 of the partition GDS of the whole sign-off at 0af2417.

Not checked
-----------

* The sign-off DRC at the top takes the partitions as black boxes and leaves out the kit's extra rules, as in every earlier whole run.
* ``make handoff`` checks that every view exists and is newer than its database, and that the IHP and sky130 SDC agree, but it does not read the views back into a tool.
