Whole sign-off of the partition
===============================

We ran the sign-off command on ``dar_part`` as built by ``make part-final`` at commit 725a1f8, whose RTL (commit aad5e61) holds the review fixes, the clock gating and the test-mode qualification of the partition's assertions, with ``--record``, so that ``runs/signoff.csv`` holds its figures. It took 31 minutes and gave ``SIGNOFF PASS``. The lines below are taken from its output.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  bench        15 of 15 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    3 of 3 items passed, 93 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  corners      12 of 12 items passed, 129 s
    PASS  slack        42 of 42 items passed, 129 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 233 s
    PASS  clocks       10 of 10 items passed, 236 s
    PASS  constrained  19 of 19 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  sdc          20 of 20 items passed, 244 s
    PASS  routing      6 of 6 items passed, 299 s
    PASS  rtl          7 of 7 items passed, 478 s
    PASS  power        3 of 3 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 672 s
    PASS  lvs          11 of 11 items passed, 706 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  drc          3 of 3 items passed, 1865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15663 bench_idle_end_ns=55661 synth_cells=19295 die_area_um2=2.1879e+06 core_area_um2=2.1627e+06 cell_area_um2=5.5588e+05 wire_length_um=2.0848e+06 power_mw=21.731 period_ns=9.7656 setup_slack_ns=1.7654 hold_slack_ns=0.11409 timed_endpoints=31110 exceptions=6 excepted_endpoints=12576 max_delays_ns=20
    SIGNOFF PASS dar_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run before it on the same layout failed only ``crossings``: the static ``test_mode`` entry named the lane gates alone, and the new gates of the sequencers, loop filter, formatter, handoff queue and input registers took seven crossings of their own. The entry now names every gate of the partition.

=====================  ===========================  ===========================
Figure                 First pass (commit be997ac)   This run
=====================  ===========================  ===========================
Synthesized cells      19,453                       19,295
Core                   1734.72 x 1239.84 um         1739.04 x 1243.62 um
Setup slack, slow      +1.361 ns                    +1.765 ns
Hold slack, fast       +0.126 ns                    +0.114 ns
Power, workload        25.6 mW                      21.7 mW
=====================  ===========================  ===========================

The notes of the run say that power comes from activity without cell delays (glitches left out) and that IR drop is static with ideal supplies at the partition's TopMetal1 pins, where it reads 0.064%.
