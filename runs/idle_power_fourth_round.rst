Idle power, fourth round
========================

Release 1.1 drew 22.35% of the 64-user workload's standard-cell power in idle (16.819 mW against 75.241 mW, typical corner, routed layouts), against a limit of 18%. This round replaced the top's clock tree with a designed trunk on copies of the top, moved the broadcast stages to their partitions, tried smaller buffers in the gated trees, read the detector's idle power by register and unit (Idle power, fourth round: analysis), and gated two groups of the detector's bookkeeping registers. The testbench, the power windows and the stimulus of both tests were held as released. Macro power is the same in every row below: 16.406 mW in idle and 63.630 mW in the workload.

The ratio is (16.819 - s_idle) / (75.241 - s_workload). It reaches 18% with 3.28 mW saved in idle alone, or 4.00 mW saved in both runs alike, because the tree, the detector and the broadcast spend nearly as much in the workload as in idle.

Estimates and measurements
--------------------------

Each change was estimated before a routed copy was judged. Savings are positive, in mW, idle / workload.

============================================  ===================  ================================================  =====================
Change                                        Estimate             How the estimate was made                         Measured on a copy
============================================  ===================  ================================================  =====================
Clock trunk in place of the tree's top        2.7 / 2.7, booked    the levels above the leaf buffers in the tree     -0.39 / -0.45,
levels                                        as shared            report of release 1.1                             -0.22 / -0.29,
                                                                                                                     -0.58 / -0.69
Same, re-estimated at global route            none                 idle-running tree capacitance from the tree       (as above)
                                                                   report: 39.10 pF before, 39.30 pF after
Idle groups' gates at their taps              under 0.06 / 0       the trees behind these gates already draw         inside the trunk rows
                                                                   0.056 mW in idle, and the gates stood near the
                                                                   root
Broadcast stages at their partitions (B1)     0.4 to 0.6 / same    wire and gated trees of stages 2 and 3            +0.074 / +0.074, kept
Smaller buffers in the gated trees (D1)       0.5 to 0.8 / same    buffer internal power, buf_8 against buf_16       -0.34 / -0.36
Each phase's sums placed together (D1)        0.3 to 0.4 / same    gated wire of the phase gates, 47 mm              -0.72 / -0.90
Detector bookkeeping gates (D4, D7)           0.17 to 0.22 / same  flops and leaf buffers of the analysis            +0.263 / +0.115, kept
Accumulation by four samples (D2)             0.3 to 0.7 / same    analysis, new adders guessed                      not tried
Scan without a snapshot (D3)                  0.3 to 0.45 / same   analysis                                          not tried
Narrower magnitudes, chip lookup (D5, D6)     0.08 / same          analysis                                          not tried
============================================  ===================  ================================================  =====================

The measured and estimated savings together stay short of the bar: the kept changes and every untried finding at its upper estimate come to about 1.6 mW in both runs, against 4.00 mW. The kept changes measured 0.32 mW in idle and 0.18 mW in the workload. The release is therefore planned as a miss, with the changes that save power and keep timing.

The clock trunk
---------------

The trunk was written as a stage of its own between placement and the clock tree (``5_trunk``, in the commit "Top clock trunk as a stage of its own", reverted in the next commit). It found the clock pins of ``clk`` by query after placement and built:

* a root ``buf_16`` where the central channel meets the spine, as before, with the test spur beside it;
* two arms along the spine, west and east, with a ``buf_16`` repeater above each partition's clock pin. The arms are matched: 919 and 869 um from the root to the inner nodes, and 1,789 um from there to the outer ones. Their nets took a double width and spacing rule, and a hook of the router kept them on Metal5 and TopMetal1. The global routes then ran 1.9 mm of each inner arm on Metal5, with the drops on Metal4, and TopMetal1 carried none of it;
* a tap ``buf_8`` at each node for the partition's pin, and one for the top's pins nearest that node, at their middle. The gates of the groups with no work in idle (allocator, directory, record port, registers, the APB core side and the symbol collector) were moved beside their taps;
* the tree builder's trees below the taps alone, gated trees first;
* one depth target for every tap: its latest clock pin at the slow corner, a partition pin counted with the ``max_clock_tree_path`` of the partition's slow view at the pin's slew (1.55 to 1.61 ns). Taps under the target took delay cells for gaps over 0.8 ns and then ``buf_2`` cells one at a time, to within 0.04 ns.

The targets came out as follows on the routed copy of the last version (slow corner, late arrivals from the tree report):

=========================================  ==============  ===================
Quantity                                   Tree builder    Trunk
=========================================  ==============  ===================
Partition clock pins                       4.40 to 4.55    3.78 to 3.89
Top flops (detector, broadcast, control)   5.84 to 6.19    5.09 to 5.50
Partition lead over the top's flops        1.28 to 1.79    1.20 to 1.73
Spread of the top's groups                 0.35            0.41
=========================================  ==============  ===================

The trunk took 0.7 ns off the insertion delay and met timing with margin: setup +0.923 ns at the slow corner and hold +0.108 ns at the fast corner in the corner reports, and no overflow at global route. It did not save power in any of three versions:

=======================================================  =========  ==========  ==========  ==========  ======
Layout                                                   Tree cells  Tree idle   Shared      Idle (mW)   Ratio
=======================================================  =========  ==========  ==========  ==========  ======
Release 1.1, tree builder                                1146       5.402       1.781       16.819      22.35%
Trunk 1: a tap per module and node, every gate moved     1165       5.734       1.297       17.210      22.74%
Trunk 2: a tap per node, every gate moved                1133       5.513       1.459       17.036      22.56%
Broadcast stages at their partitions, tree builder       1153       5.328       2.088       16.745      22.28%
Trunk 3: a tap per node, idle gates moved, with stages   1138       5.937       1.963       17.329      22.84%
=======================================================  =========  ==========  ==========  ==========  ======

"Tree idle" and "Shared" are the tree report's idle mW for the whole tree and for the cells that serve more than one group. A third version without the stages at their partitions overflowed one gcell at ``u_part1``'s pin edge at global route and was not routed.

The trunk did what it was for: the cells above the groups drew 1.30 to 1.46 mW against 1.78 mW. Three things took that back and more.

* The levels above the leaf buffers were not 2.7 mW. The release tree's cells shared by several groups drew 1.78 mW, and most of the other levels belong to one group's tree below its gate, which a trunk does not replace. At global route the idle-running tree capacitance of the first trunk was 39.30 pF against 39.10 pF.
* Balancing. The partitions' pins must lead the top's flops by the partitions' insertion delay, less the top's own depth, and the top's groups range from the capture flops (0.4 ns below a tap) to the detector (1.4 ns below its gates). The tree builder balances these inside one tree. With separate taps each shallow tap took a chain of delay cells and buffers ahead of it, 22 to 45 cells, and each of these switches every cycle: the capture tap's seven cells drew 0.18 mW in idle.
* Moving every clock gate to its tap lengthened the gated trees of the detector and the broadcast by 0.3 mW, since the power-priced placement had put each gate near its flops. The third version moved only the idle groups' gates, and its stages, now at their partitions, took padding of their own.

The flow therefore keeps the tree builder's tree. A trunk would pay on this floorplan only if the groups' depths were equal without padding, for example with the detector's flops placed by gate.

The detector's phases placed together
-------------------------------------

Each of the eight phase gates drives 48 sum flops that the placer spread over the whole detector, about 1.0 x 0.8 mm, with 4.5 to 6.7 mm of gated wire each. A region of 255 x 400 um for each phase, in two rows above the history memory, held its flops and gate. (A first try with the rows from the spine's edge crowded the memory's corner and overflowed a gcell there.) On the routed copy with the stages at their partitions the phase trees took 1.4 to 1.7 mm of wire each, and the whole tree fell from 5.328 to 5.051 mW in idle. The top's logic rose from 3.255 to 3.994 mW, since the sample pair now runs to eight tiles and the snapshot and the correlation gather from all eight, and setup fell to +0.349 ns. Idle power rose to 17.469 mW against 76.069 mW (22.96%). Dropped.

Smaller buffers in the gated trees
----------------------------------

The analysis found that a switching ``buf_16`` draws twice the internal power of a ``buf_8``, and 249 of the 308 buffers below the detector's gates were ``buf_16``. With ``buf_2`` to ``buf_8`` and a ``buf_8`` root for every gated tree, the routed copy (with the stages at their partitions) had 1,242 tree cells over 23 levels and drew 5.660 mW in the tree against 5.328 mW with the full list. The gated trees took more and smaller cells, grew deeper, and the tree above padded the free groups to match. Dropped.

The broadcast stages
--------------------

Stages 2 and 3 of the broadcast sat at x = 2.96 mm beside stage 1, against their partitions' pins at 4.81 and 6.60 mm, so their buses crossed the spine twice. The placement stage now holds each stage's registers and gate in a region 200 um deep over its partition's ``bc_`` pins, 100 um beyond them on each side. On the routed copy:

==============================================  ===========  ==========  ===============  ==============
Group (mW)                                      Idle before  Idle after  Workload before  Workload after
==============================================  ===========  ==========  ===============  ==============
Top, clock tree                                 5.270        5.195       5.632            5.541
Top, logic                                      3.197        3.255       3.581            3.655
Top, broadcast flops                            0.882        0.822       0.889            0.828
Top, detector flops                             1.549        1.546       1.641            1.642
Top, total                                      13.217       13.148      14.542           14.473
Broadcast stages' gated trees (tree report)     0.601        0.288       0.601            0.288
Shared tree cells (tree report)                 1.781        2.088       1.831            2.140
==============================================  ===========  ==========  ===============  ==============

The stages' own trees halved, but their gates now stand 5.4 mm apart and the shared tree above them grew by 0.31 mW. The net gain is 0.074 mW in both runs. Kept, since timing improved (setup +0.932 ns and hold +0.101 ns in the corner reports, against +0.687 and +0.093 ns).

The sign-off's slack, clocks and electrical checks on that copy failed one item: the shift-mode port skew at the slow corner read 1.203 ns against 1.2 ns. The top's flops now arrive later, while the APB port registers take ``clk`` from the test spur through the ``pclk`` mux and stayed at 2.87 ns against a mean of 4.07 ns. The buffer on that mux's test input became a ``dlygate4sd1_1`` (about 0.2 ns at the slow corner, against 0.1 ns). On the rebuilt layout the three checks pass::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=9.7656 setup_slack_ns=0.21089 hold_slack_ns=0.055261

with a port skew of 0.999 ns, and the power check reads::

    standard-cell power, idle: 16.779 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 75.201 mW (build/power/workload_power.rpt)
    idle / workload: 22.31% (limit 18%): FAIL

The detector's bookkeeping registers
------------------------------------

Of the analysis' findings, D4 and D7 change no part of the detector's architecture and were made in the RTL. The pass fields load once a pass but ran on the free clock: ``issue_pair`` and the five ``acc_`` registers are gone, the judged pair and group come from the pass counter, and the 20 flops that stay sit behind a gate that opens at each pass start. The history fill count sits behind a gate that opens on the sample tick until the history is full, and the holdoff gate opens only for a report or a running count. Synthesis gives 19 fewer ``clk`` flops on both kits.

The ports stay cycle-exact. A lockstep testbench runs the detector beside that of release 1.1 (``make unit-detect-lockstep``) on zero, full-scale, alternating, random and preamble samples with random gaps, settings and resets, and compares both outputs in every cycle: no difference in 458,758 cycles and 932 reports, and seven planted faults each fail it. Coverage and mutants at both levels equal release 1.1's with the locked testbench (top 29 of 30 and 19 of 20, with the same survivors).

On the routed layout with the stages at their partitions, idle power fell from 16.779 to 16.516 mW and the workload's from 75.201 to 75.086 mW (22.31% to 22.00%). The detector's flops fell from 1.545 to 1.399 mW in idle.

That layout failed the shift-mode port skew once more, at 1.247 ns: the tree builder put the earliest APB port register at 2.64 ns against a mean of 3.88 ns. The pclk test input therefore takes a ``dlygate4sd3_1`` (about 0.55 ns at the slow corner), which moves every APB register of the ``pclk`` tree later in shift mode alone. On the rebuilt layout the sign-off's slack, clocks and electrical checks pass with setup +0.217 ns, hold +0.079 ns and a port skew of 0.890 ns, and the power check reads 16.498 mW against 75.064 mW (21.98%).

All layouts by group
--------------------

Every routed copy of the round, by the power breakdown at the top level (mW, idle / workload; the clock tree counts the trunk's taps and their delay cells). The partitions are the same layout in every row, 0.90 mW in idle and about 15.2 mW in the workload each, and macro power is unchanged.

==========================================  ===============  ===============  ===============  ===============  ===============  ======  ======
Layout                                      Clock tree       Logic            Detector flops   Broadcast flops  Top total        Idle    Ratio
==========================================  ===============  ===============  ===============  ===============  ===============  ======  ======
Release 1.1                                 5.270 / 5.632    3.197 / 3.581    1.549 / 1.641    0.882 / 0.889    13.217 / 14.542  16.819  22.35%
Trunk 1                                     5.594 / 6.002    3.253 / 3.647    1.558 / 1.650    0.881 / 0.888    13.609 / 14.990  17.210  22.74%
Trunk 2                                     5.372 / 5.781    3.277 / 3.678    1.563 / 1.655    0.888 / 0.895    13.434 / 14.829  17.036  22.56%
Stages at their partitions                  5.195 / 5.541    3.255 / 3.655    1.546 / 1.642    0.822 / 0.828    13.148 / 14.473  16.745  22.28%
Stages, trunk 3                             5.804 / 6.252    3.229 / 3.635    1.546 / 1.640    0.822 / 0.828    13.732 / 15.164  17.329  22.84%
Stages, smaller gated buffers               5.525 / 5.887    3.268 / 3.673    1.544 / 1.639    0.819 / 0.824    13.490 / 14.835  17.087  22.62%
Stages, trunk 3, smaller gated buffers      6.269 / 6.700    3.283 / 3.692    1.546 / 1.641    0.822 / 0.828    14.255 / 15.671  17.852  23.38%
Stages, phase tiles                         4.911 / 5.321    3.994 / 4.455    1.574 / 1.665    0.805 / 0.811    13.858 / 15.361  17.469  22.96%
Stages, pclk test delay cell                5.208 / 5.553    3.274 / 3.675    1.545 / 1.640    0.822 / 0.828    13.182 / 14.507  16.779  22.31%
Same, detector's bookkeeping gates          5.260 / 5.744    3.116 / 3.524    1.399 / 1.488    0.818 / 0.824    12.919 / 14.392  16.516  22.00%
Same, longer pclk test delay cell (kept)    5.260 / 5.743    3.098 / 3.505    1.400 / 1.489    0.817 / 0.823    12.902 / 14.370  16.498  21.98%
==========================================  ===============  ===============  ===============  ===============  ===============  ======  ======

Idle on other data
------------------

The top's placement is priced on the idle test's own activity. The release 1.1 layouts were measured once more on the idle test with its own seed and a sample clock that slips one cycle every 19 sample times (``make power-other-idle``), which no layout step priced. Its window has the same length (15,741 to 55,739 ns against 15,644 to 55,642 ns):

=====================================  =========  =============  ======
Idle run                               Idle (mW)  Workload (mW)  Ratio
=====================================  =========  =============  ======
The check's idle test                  16.819     75.241         22.35%
Other seed and slipping sample clock   16.789     75.241         22.31%
=====================================  =========  =============  ======

The two differ by 0.03 mW, so the figure does not hang on the activity that placement priced.

Not checked
-----------

* The trunk copies were judged by the power check and the corner reports, not by the sign-off's slack and clocks checks or by flat timing.
* The detector's flops were not placed by gate, which the trunk would need.
