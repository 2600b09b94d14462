Release 1.0
===========

Release 1.0 is commit eb99d15. This run is one ``make release`` from a clean clone of that commit, with ``build/`` a link to an empty folder and the lock folder beside the clone. It synthesized both levels for IHP and sky130, took the partition and the top to GDS (the top through its ECO stage and its density fill), ran the project's own checks, ran ``signoff run signoff/dar_part.toml --release`` and ``signoff run signoff/dar_top.toml --release``, and then ran ``make handoff`` on the same build. The release runs compare their figures with ``runs/signoff.csv`` (the check ``record``) and leave it unchanged. The whole run took 2 hours and 19 minutes, of which the top's DRC took 84 minutes and its LVS 49. It ended with exit status 1, from the idle power check alone. The routed DEFs of both levels are byte for byte those of the whole sign-off at commit 8590888, so the layout pictures in ``doc/images`` stand.

A first attempt at commit c45df23 passed ``--release --record`` together, which the sign-off command refuses ("CI and releases compare figures with the record"). Neither level was judged in that attempt. Commit eb99d15 drops ``--record`` from ``make release`` and changes nothing else.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1147.3 MB in build/handoff/MANIFEST.tsv

The design is not signed off, because the project's idle power check fails. Every other own check passed.

Partition
---------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  bench        15 of 15 items passed, 139 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  rtl          7 of 7 items passed, 412 s
    PASS  drc          3 of 3 items passed, 465 s
    PASS  lvs          11 of 11 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  faults       5 of 5 items passed, 30 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 synth_cells=19221 die_area_um2=2.1879e+06 power_mw=21.534 period_ns=9.7656 setup_slack_ns=1.8082 hold_slack_ns=0.12253 die_aspect=1.3976
    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels

Setup slack is +1.808 / +3.947 / +4.217 ns and hold slack +0.266 / +0.205 / +0.123 ns at the slow, typical and fast corners. The mutant check caught 29 of 30 and 16 of 20 in control logic.

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  bench        17 of 17 items passed, 113 s
    PASS  crossings    9 of 9 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  slack        48 of 48 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  lvs          26 of 26 items passed, 2929 s
    PASS  drc          3 of 3 items passed, 5047 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 464 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_full_rate_users=64 bench_cycles=25140 synth_cells=22164 die_area_um2=3.3363e+07 power_mw=122.72 period_ns=9.7656 setup_slack_ns=0.30474 hold_slack_ns=0.12728 exceptions=16 max_delays_ns=29.766
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt

Setup slack is +0.305 ns at the slow corner and hold slack +0.127 ns at the fast corner. The clock skew at the port registers in shift mode is 0.569 ns. The mutant check caught 29 of 30 and 19 of 20 in control logic. The fault check planted all eight faults of the top, the new ones for the detector's unit testbench and the top's scan shift among them, and saw each fail.

Own checks
----------

All own checks but idle power passed, with the same figures as the whole sign-off at commit 8590888::

    PASS dar_part: registers per clock domain and memory mapping agree
    PASS dar_top: registers per clock domain and memory mapping agree
    scan_top: PASS in 283 s
    func   slow    0.305      0.000      0.226     0.000     322    322      0       0     4        PASS
    shift  slow    1.735      0.000      0.092     0.000     322    322      0       0     4        PASS
    idle / workload: 24.15% (limit 18%): FAIL
    sum       VDD       14.00    1.167      3.0  top and u_part2
    static IR drop: PASS
    PASS  utilization                  51.93% (cells 493680 um2, macros 629313 um2, core 1739.0 x 1243.6 um), target 52% +/- 1.0 points

Hand-off package
----------------

``make handoff`` wrote 31 files, 1,147.3 MB, into ``build/handoff``. The head of its manifest, and a few of its rows::

    # commit   eb99d156895633b57dbaa37e91d7b2f3d597a22e
    # tree     clean
    # written  2026-12-20T21:31:24Z
    # files    31, 1147258564 bytes
    ihp/dar_part/dar_part.lef           154884  f25fa7b89c727bff...  part stage 14_lef
    ihp/dar_part/dar_part_fast.lib     1260532  e48f6246f5677478...  part stage 15_lib_fast
    ihp/dar_part/dar_part_pg.v         4152183  70e2023e715f6dc6...  hand-off part_pg
    ihp/dar_top/dar_top.gds          737602260  e8d9cc65e657f3d0...  top fill
    ihp/dar_top/dar_top.lef              56991  eb255c4a0341cadf...  hand-off top_lef
    ihp/dar_top/dar_top_slow.spef     72449112  ef6ff79c4f999016...  hand-off top_spef slow
    ihp/dar_top/dar_top_func.sdc         42710  abe76d2a94eb204b...  hand-off sdc_layout func
    sky130/dar_top/dar_top_func.sdc      43284  d7de6a482325f7ce...  hand-off sdc_reference func
    compare/dar_top.txt                   3439  06b71a2f0bbd3e54...  port comparison

The IHP and sky130 SDC of each level and mode hold the same clocks and exceptions, which the target checks. Against a package built from the whole sign-off at commit 8590888, only the two GDS files have a new SHA-256, because the merge writes time stamps. Every other file is equal.

Not checked
-----------

* The sign-off DRC at the top takes the partitions as black boxes and leaves out the kit's extra rules, as in every earlier whole run.
* ``make handoff`` checks that every view exists and is newer than its database, and that the IHP and sky130 SDC agree, but it does not read the views back into a tool.
