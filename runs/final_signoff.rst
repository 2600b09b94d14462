Final sign-off
==============

This run is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 8590888, with ``build/`` a link to an empty folder. It synthesized both levels, took the partition and the top to GDS (the top through its ECO stage and its density fill), ran the project's own checks, and then ran the sign-off command on the partition and on the top, each renewing its figures in ``runs/signoff.csv``. The clone had no lock folder beside it, so both lock checks read N/A. ``signoff run --only lock`` passed for both levels in the working tree afterwards, with the lock files unchanged since that commit. After the run, the faults check alone passed again at commit 9319859, whose fault scripts share one module (partition 3 of 3, top 6 of 6). The run took 2 hours and 35 minutes, of which the top's DRC took 87 minutes and its LVS 50.

Partition
---------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    3 of 3 items passed, 58 s
    PASS  placement    3 of 3 items passed, 88 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  corners      12 of 12 items passed, 142 s
    PASS  slack        42 of 42 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  constrained  19 of 19 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 208 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  sdc          20 of 20 items passed, 212 s
    PASS  routing      6 of 6 items passed, 218 s
    PASS  macros       11 of 11 items passed, 247 s
    PASS  power        3 of 3 items passed, 396 s
    PASS  lvs          11 of 11 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 472 s
    PASS  ir           2 of 2 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=19221 die_area_um2=2.1879e+06 core_area_um2=2.1627e+06 cell_area_um2=5.5304e+05 wire_length_um=2.0692e+06 power_mw=21.534 period_ns=9.7656 setup_slack_ns=1.8082 hold_slack_ns=0.12253 timed_endpoints=31113 exceptions=6 excepted_endpoints=12578 max_delays_ns=20 die_aspect=1.3976
    SIGNOFF PASS dar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Top
---

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  crossings    9 of 9 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 196 s
    PASS  placement    3 of 3 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  grid         11 of 11 items passed, 404 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  electrical   19 of 19 items passed, 409 s
    PASS  slack        48 of 48 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 422 s
    PASS  corners      12 of 12 items passed, 459 s
    PASS  constrained  19 of 19 items passed, 492 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 492 s
    PASS  sdc          22 of 22 items passed, 494 s
    PASS  power        5 of 5 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 606 s
    PASS  routing      6 of 6 items passed, 749 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  macros       49 of 49 items passed, 1026 s
    PASS  lvs          26 of 26 items passed, 3014 s
    PASS  drc          3 of 3 items passed, 5220 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       6 of 6 items passed, 60 s
    figures: bench_full_rate_users=64 bench_cycles=25140 bench_idle_start_ns=15644 bench_idle_end_ns=55642 synth_cells=22164 die_area_um2=3.3363e+07 core_area_um2=2.4559e+07 cell_area_um2=6.8131e+05 wire_length_um=6.7525e+06 power_mw=122.72 period_ns=9.7656 setup_slack_ns=0.30474 hold_slack_ns=0.12728 timed_endpoints=21864 exceptions=16 excepted_endpoints=4942 max_delays_ns=29.766
    SIGNOFF PASS dar_top: 30 passed; not applicable: lock, frozen, rebuilt, record

Own checks
----------

Every own check passed but idle power::

        make --no-print-directory $check || { echo "own check failed: $check"; status=1; }; \
    PASS dar_part: registers per clock domain and memory mapping agree
    PASS dar_top: registers per clock domain and memory mapping agree
    part: PASS in 0 s
    part_handoff: PASS in 1 s
    part_handoff_lag: PASS in 1 s
    part_arrival: PASS in 11 s
    part_reuse: PASS in 3 s
    part_netlist: PASS in 2 s
    detect: PASS in 1 s
    misses: sym_clk 0, sym_valid 0, sym_data 0, pready 0, pslverr 0, irq 0, prdata 0
    reset_rtl: PASS in 0 s
    misses: sym_clk 0, sym_valid 0, sym_data 0, pready 0, pslverr 0, irq 0, prdata 0
    reset_netlist: PASS in 1 s
    chain 0: length 2712 (expected 2712), 13613 bits compared, 0 mismatches
    chain 1: length 2712 (expected 2712), 13613 bits compared, 0 mismatches
    scan_part: PASS in 3 s
    chain 0: length 3268 (expected 3268), 16159 bits compared, 0 mismatches
    chain 1: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 2: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 3: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 4: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 5: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 6: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    chain 7: length 3276 (expected 3276), 16151 bits compared, 0 mismatches
    scan_top: PASS in 259 s
    func   slow    0.305      0.000      0.226     0.000     322    322      0       0     4        PASS
    func   fast    3.449      0.000      0.123     0.000     322    322      0       0     4        PASS
    shift  slow    1.735      0.000      0.092     0.000     322    322      0       0     4        PASS
    shift  fast    15.082     0.000      0.123     0.000     322    322      0       0     4        PASS
    flat timing: PASS
    idle / workload: 24.15% (limit 18%): FAIL
    own check failed: power-check
    static IR drop: PASS
    pad table: 174 pads on four sides agree with dar_top.sv and pad_order.rst
    PASS  utilization                  51.93% (cells 493680 um2, macros 629313 um2, core 1739.0 x 1243.6 um), target 52% +/- 1.0 points
    SIGNOFF PASS dar_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    SIGNOFF PASS dar_top: 30 passed; not applicable: lock, frozen, rebuilt, record

Figures
-------

=======================================  ==============================  ==============================
Figure                                   ``dar_part``                    ``dar_top``
=======================================  ==============================  ==============================
Setup slack, slow / typical / fast       +1.808 / +3.947 / +4.217 ns     +0.305 / +3.743 / +3.883 ns
Hold slack, slow / typical / fast        +0.266 / +0.205 / +0.123 ns     +0.216 / +0.147 / +0.127 ns
Port skew in shift mode, slow corner     n/a                             0.569 ns (limit 1.2 ns)
Synthesized cells                        19,221                          22,164
Mutants caught, all / control            29 of 30 / 16 of 20             29 of 30 / 19 of 20
Static IR drop, VDD / VSS                0.047% / 0.056%                 0.797% / 0.518%
Die                                      1748.64 x 1251.18 um, 1.398:1   8254 x 4042 um
DRC markers counted                      0                               0
Faults planted and caught                3 of 3                          6 of 6
=======================================  ==============================  ==============================

Not run or not judged
---------------------

* The kit's extra DRC rules at the top (``decks.extra_rules = false`` for a design of this size).
* The partition is a black box in the top's DRC and LVS, covered by its own run above.
* Idle power is over its limit and listed in ``signoff/pending``. The run's power figures are the sign-off command's own workload power, not the idle ratio.
