Release 1.4
===========

The release 1.4 run is one ``make release`` from a clean clone of commit d1a6e79, with ``build/`` a link to an empty folder and the lock folder beside the clone. It took 2 hours and 8 minutes (19:47 to 21:55) and ended with exit status 2, from the two idle power checks alone. The commit carries one new layout of both levels with one RTL change, and the top's flow gained a stage:

* The control block wrote the directory entry of a word-0 record write in the cycle that the record port granted it, before the partition answered. A write that the partition then dropped with ``rec_host_err``, because a handed word for the same record entered while it waited, left its header in the directory while word 0 kept the earlier one. The control block now writes the entry in the cycle of the partition's answer, only without ``rec_host_err``, and not at all if an arrival claimed the slot between the grant and the answer (a flag set from the grant, and the claim in the answer's own cycle). The control block's unit testbench failed on the old RTL with ``directory entry after a dropped word-0 write: read 034 = 07771977, expected 0abcdef1``, and on copies of the new RTL without the flag (failing from offset 0) and without the same-cycle term (failing at offset 4).
* The partition's RTL and flow are unchanged. Its sign-off figures equal release 1.3's, and its merged GDS has release 1.3's SHA-256.
* The top's layout ends with a new stage, ``8_setup``, after the routed hold stage, and the long-wire ECO and the new stage put a ``buf_4`` after any driver on a path within 0.3 ns at the slow corner whose output slews slower than 0.8 ns.

Setup stage
-----------

A first ``make release`` at commit 5b4d6ad, with the RTL change alone, was stopped after its own flat timing check failed::

    func   slow    -0.163     -0.221     0.282     0.000     322    322      0       0     4        FAIL
    func   slow    setup  -0.163  u_detect.pair_word[17]$_DFF_P_/Q -> u_detect.g_part[3].sum[35]$_DFF_P_/D

The sign-off command's timing check on the same layout passed at +0.013 ns, 0.26 ns under the record. The path is a carry chain of the detector's partial sums, with two drive-1 gates on long wires (``xnor2_1`` into 0.179 pF and ``a22oi_1`` into 0.189 pF, 1.79 and 1.93 ns). Timed on each stage's database with the flow's scaled extraction, the same path read::

    stage     slack     a22oi_1 load
    8_route   +1.265    0.100 pF
    8_eco     +1.265    0.100 pF
    8_hold    -0.163    0.189 pF

The hold stage put 36 delay cells on shift-mode ends, and the reroute that followed took the ``a22oi_1``'s net, whose cells did not move, from 593 to 988 um: it now runs 377 um east to find vertical room and back, round the detector's crowded columns. The ECO had judged the path before that, so it was never seen. The new stage times the final wires, and 8_setup changed six cells in its first round and none in its second. On the new layout, flat functional setup at the slow corner is +0.528 ns and the sign-off command's timing check +0.480 ns, with hold unchanged.

The setup slack then lay 0.207 ns from the record's +0.273, over the record's bar of 2% of the period, so ``runs/signoff.csv`` was renewed at d1a6e79 with ``--record`` from the bench, size, placement, routing and timing checks on the build of the same design files, and from the power check after a whole partition run (``SIGNOFF PASS``, 31 checks) in that build. That partition run first failed its sky130 fault, whose netlist the build had not synthesized yet (``make compare`` makes it); it passed once that was built.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1131.3 MB in build/handoff/MANIFEST.tsv

Partition
---------

Setup slack is +1.676 / +3.685 / +4.029 ns and hold slack +0.249 / +0.178 / +0.125 ns at the slow, typical and fast corners, as at release 1.3. The mutant check caught 29 of 30 and 16 of 20 in control logic, and the fault check planted all ten faults.

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  crossings    12 of 12 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 317 s
    PASS  slack        48 of 48 items passed, 333 s
    PASS  power        5 of 5 items passed, 410 s
    PASS  clocks       16 of 16 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  lvs          26 of 26 items passed, 2423 s
    PASS  drc          3 of 3 items passed, 4198 s
            note: not counted: 2001 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       14 of 14 items passed, 616 s
    PASS  record       19 of 19 items passed, 0 s
    figures: synth_cells=22070 cell_area_um2=5.8652e+05 wire_length_um=6.5581e+06 power_mw=119.49 setup_slack_ns=0.48039 hold_slack_ns=0.083826 timed_endpoints=26255 exceptions=17 excepted_endpoints=13864

Setup slack is +0.480 ns at the slow corner and hold slack +0.084 ns at the fast corner. The crossing check passed 12 of 12 with the shift-mode entry for ``rst_n``, which completes the whole top run that release 1.3 lacked. The fault check planted 14 faults, the new one (``dropped_word0_write_in_directory``, the directory written at the grant) among them. The mutant check caught 29 of 30 and 19 of 20 in control logic. The DRC left the 2,001 ``Pad.fR`` markers inside the I/O cells uncounted, and no Metal2 marker inside the partitions.

The clock skew at the port registers in shift mode is 1.023 ns at the slow corner (at most 1.2), against 0.500 ns at release 1.3. The earliest port register is now a capture register (``u_capture.in_beat[28]``, 2.681 ns against a mean of 3.703 ns), not an APB one. It passes, with 0.18 ns to spare, and nothing was changed for it.

Own checks
----------

All own checks but the two of idle power passed. From this run's log::

    clk             25681      25681
    smp_clk           317        317
    scan_top: PASS in 213 s
    func   slow    0.528      0.000      0.282     0.000     322    322      0       0     2        PASS
    func   fast    3.299      0.000      0.101     0.000     322    322      0       0     3        PASS
    shift  slow    2.543      0.000      0.107     0.000     322    322      0       0     3        PASS
    shift  fast    14.294     0.000      0.101     0.000     322    322      0       0     3        PASS
    shift  slow    u_part3  in   setup  5850  4.031   -0.857 .. -0.647  scan_en -> u_part3/g_lane[0].u_lane.p_qc[15]$_DFF_P_/SCE (setup)
    standard-cell power, idle: 16.320 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 74.562 mW (build/power/workload_power.rpt)
    idle / workload: 21.89% (limit 18%): FAIL
    other idle / workload: 21.86% (limit 18%): FAIL
    sum       VDD       13.96    1.163      3.0  top and u_part2
    sum       VSS        9.57    0.798      3.0  top and u_part2
    static IR drop: PASS

The control block's new flag is the one more ``clk`` flop. Idle power is 0.24 mW under release 1.3's and 0.18 mW under release 1.2's on the new top layout, the best figure so far. Nothing was changed for power.

===================================  =========  ===========
Group                                Idle mW    64 users mW
===================================  =========  ===========
Standard cells                       16.32      74.56
SRAM macros                          16.41      63.63
I/O cells (switching into 10 pF)     7.26       27.52
Total                                39.98      165.71
===================================  =========  ===========

``make cell-count`` on the build of the working tree, whose routed DEFs are byte-identical to this run's, gives 22,070 synthesized and 35,224 placed cells for the top, 18,355 and 25,723 for each partition, and 95,490 and 138,116 for the die.

Hand-off package
----------------

::

    # commit	d1a6e7961e74a841afa1ba9377051276b61a756a
    # tree	clean
    # files	31, 1131250027 bytes
    ihp/dar_part/dar_part.gds      37427504  0a6d579462ec4049...  part GDS merge
    ihp/dar_top/dar_top.gds       736164942  c32c54a7b55d6839...  top fill
    ihp/dar_top/dar_top_slow.spef  68135914  962b4ded0d7fc3c5...  hand-off top_spef slow

Not checked
-----------

* The sign-off DRC at the top takes the partitions and the I/O cells as black boxes and leaves out the kit's extra rules.
* The new stage is judged on the flow's extraction scaled to the slow corner, which read the failing path as flat timing did; the sign-off command read it 0.18 ns better.
