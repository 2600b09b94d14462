Release 1.3
===========

The release 1.3 run is one ``make release`` from a clean clone of commit ebaa58d, with ``build/`` a link to an empty folder and the lock folder beside the clone. It took 3 hours and 21 minutes (07:14 to 10:35), of which the top's DRC took 122 minutes and its LVS 61, and ended with exit status 2. The commit carries one new layout of both levels with three changes:

* The partition drops a host record write that still waits in its host request register when an arrival header, activation or handed word for the same record enters the input register, and answers done with ``rec_host_err``. The top ends that ``REC_CTRL`` access with ``pslverr``. Before, the waiting word could be written after the new owner's header or handed word 3, since arrivals and handoff words outrank the host at the bank port. The partition cases ``host_arrival`` and ``host_handoff`` fail on a patch that undoes the drop (the host word written at block 4 cycle 50 over the header of block 4 cycle 49).
* The top's constraints no longer hold ``scan_en`` at 1 in shift mode. They bound it there to 20 ns from its pad, with no hold check, so its tree to the top's scan flops and to the four partitions' ``scan_en`` pins is timed.
* ``flow/corners.tcl`` holds the one pair of RC corner factors for both levels: capacitance times 1.12 at the slow corner and 0.88 at the fast one, resistance nominal, as the sign-off command's corner files are written. The top used 1.11 and 0.89 on both resistance and capacitance before.

The new partition netlist placed lane 0's sequencer gate about 1,100 um from its bank, and the SRAM clock chain of three buffers at 500 um each arrived 0.27 ns late (0.390 ns ahead of the flops against 0.6 +- 0.15), which stopped the clock-tree stage. A chain buffer may now drive 600 um, and two ``buf_8`` give 0.474 ns. The other five chains are as before.

Before the run, ``runs/signoff.csv`` was renewed with ``--record`` from the bench, size, placement, routing, power and timing checks on the build of the same design files in the working tree (routed DEFs and GDS byte-identical to this run's). A first top power record counted the partitions at nothing, because no whole partition run was present (34.57 mW); it was run again after a whole partition run (119.79 mW). That whole partition run failed only its scan fault, whose netlist edit ended an escaped net name at its parenthesis; the fault builder was mended (commit eddceae) before this run.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL dar_top (not signed off): 31 passed; failed: crossings; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1134.6 MB in build/handoff/MANIFEST.tsv

The top failed one check::

    FAIL  crossings    10 of 11 items passed, 385 s
            fail unlisted/shift: 1101 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_symq.write_seen[8] (clk).

With ``scan_en`` free in shift mode, the check now searches the functional D pins in that mode, and finds ``rst_n`` reaching them through reset terms while test mode makes it every domain's reset. The configuration listed ``rst_n`` for functional mode only. A ``[[crossing]]`` entry for shift mode, with its reason, was added after the run, and ``signoff run signoff/dar_top.toml --only crossings`` then passed 12 of 12 on the same layout. The whole top run with the release bars was not repeated, so the top has no ``SIGNOFF PASS`` on this commit. The design is also not signed off because the two idle power checks fail.

Partition
---------

Setup slack is +1.676 / +3.685 / +4.029 ns and hold slack +0.249 / +0.178 / +0.125 ns at the slow, typical and fast corners. The mutant check caught 29 of 30 and 16 of 20 in control logic, the same survivors as at release 1.2, and the fault check planted all ten faults.

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  rtl          6 of 6 items passed, 335 s
    FAIL  crossings    10 of 11 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  slack        48 of 48 items passed, 515 s
    PASS  power        5 of 5 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  constrained  19 of 19 items passed, 657 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  lvs          26 of 26 items passed, 4115 s
    PASS  drc          3 of 3 items passed, 7314 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       13 of 13 items passed, 634 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=21988 cell_area_um2=5.9155e+05 wire_length_um=6.7271e+06 power_mw=119.79 setup_slack_ns=0.27274 hold_slack_ns=0.072207 timed_endpoints=26248 exceptions=17 excepted_endpoints=13858

Setup slack is +0.273 ns at the slow corner and hold slack +0.072 ns at the fast corner. The clock skew at the port registers in shift mode is 0.500 ns (at most 1.2). The mutant check caught 29 of 30 and 19 of 20 in control logic. The DRC left the 2,001 ``Pad.fR`` markers inside the I/O cells uncounted, and no Metal2 marker inside the partitions this time.

Own checks
----------

All own checks but the two of idle power passed. The figures below are from the same checks on the build of the working tree, whose routed DEFs and GDS are byte-identical to this run's::

    clk             25680      25680
    smp_clk           317        317
    scan_top: PASS
    func   slow    0.482      0.000      0.219     0.000     323    323      0       0     7        PASS
    func   fast    3.297      0.000      0.101     0.000     323    323      0       0     6        PASS
    shift  slow    2.016      0.000      0.114     0.000     323    323      0       0     9        PASS
    shift  slow    u_part2  in   setup  5850  4.445   -0.854 .. -0.674  scan_en -> u_part2/g_lane[0].u_lane.p_qc[15]$_DFF_P_/SCE (setup)
    standard-cell power, idle: 16.559 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 74.800 mW (build/power/workload_power.rpt)
    idle / workload: 22.14% (limit 18%): FAIL
    other idle / workload: 22.11% (limit 18%): FAIL
    sum       VDD       13.96    1.163      3.0  top and u_part1
    static IR drop: PASS

Idle power is 0.06 mW over release 1.2's on the new layout. Nothing was changed for power.

===================================  =========  ===========
Group                                Idle mW    64 users mW
===================================  =========  ===========
Standard cells                       16.56      74.80
SRAM macros                          16.41      63.63
I/O cells (switching into 10 pF)     7.25       27.52
Total                                40.22      165.95
===================================  =========  ===========

Hand-off package
----------------

::

    # commit   ebaa58d6bb475334ae901a89e0ee0562506cc526
    # tree     clean
    # files    31, 1134559668 bytes
    ihp/dar_part/dar_part.gds        37427504  0a6d579462ec4049...  part GDS merge
    ihp/dar_top/dar_top.gds         736194248  0cdd3b1ab8f3fa57...  top fill
    ihp/dar_top/dar_top_slow.spef    69235067  33322b5bf5ae2be5...  hand-off top_spef slow

Not checked
-----------

* The top's whole sign-off with the release bars after the crossing entry was added.
* The sign-off DRC at the top takes the partitions and the I/O cells as black boxes and leaves out the kit's extra rules.
