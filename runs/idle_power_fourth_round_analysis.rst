Idle power, fourth round: analysis
==================================

This run read where the top still spends idle power, in the detector and in the cells that the layout added to the top, and estimated what each change would save. No RTL, constraint or flow was changed. Every figure comes from the routed layouts at commit 1c14e8b, which are those of release 1.1, and from the power runs of that build: the cell powers of the idle and workload runs at the typical corner (``build/power/idle_cells.rpt``, ``build/power/workload_cells.rpt``) and the idle activity of the routed netlists over the check's window of 4,095.8 cycles (``build/power/idle.vcd``). The check itself reads, as at release::

    standard-cell power, idle: 16.819 mW (build/analysis/in/idle_power.rpt)
    standard-cell power, workload: 75.241 mW (build/analysis/in/workload_power.rpt)
    idle / workload: 22.35% (limit 18%): FAIL

The detector and the broadcast run the same in both tests, so what they save comes off the workload as well. The ratio then reaches 18% only when both runs fall by about 4.0 mW. A saving in idle alone would need 3.3 mW.

Method
------

``scripts/idle_analysis.py`` reads the routed and the synthesized top netlists, the pin directions of the kit's LEF views, the routed DEF and SPEF, both cell power reports and the idle VCD. It stops on a line it cannot parse, on a missing input and on a cell or net that one input has and another lacks. Its ``detector`` command tabulates the detector's registers, gates and logic, and its ``repair`` command the added cells, the broadcast and the long connections. The tables land in ``build/analysis``.

* Every cell on a path from a clock pin up to the root is a tree cell, and its power is shared equally by the clock pins below it. A gate and the buffers below it count fully to the flops that they serve, and the share of the free-running tree is given apart.
* Each logic cell belongs to the register groups, gate enables and memory pins that its output reaches through logic. Repair buffers inside a unit count with the unit.
* A cell switches in idle when its output net toggles in the idle VCD. The activity is that of the check's zero-delay netlist run, so glitches are in neither these figures nor the check.
* The power report books the charge of a net to the cell that drives it. The power of a repeater therefore holds the wire that it drives, which would stay without the repeater. The internal power is given apart, since only that goes with the cell.

Detector
--------

The detector draws 6.74 mW in idle and 7.04 mW in the workload, 40% of idle standard-cell power. Its 1,330 flops draw 2.558 mW, its clock 2.629 mW (2.105 mW in its 15 gates and the 308 buffers below them, the rest as its share of the free-running tree) and its 5,684 logic cells 1.553 mW.

By register group, with clock pulses and Q toggles per flop and cycle measured in idle and the loads per cycle read from the RTL (mW):

=================================  =====  ================  ============  ===========  =========  =====  =====  =====  ========
Registers                          Flops  Gate              Clock pulses  Loads (RTL)  Q toggles  Flops  Clock  Idle   Workload
=================================  =====  ================  ============  ===========  =========  =====  =====  =====  ========
Pass counter and read address      24     free              1.000         1            0.294      0.135  0.115  0.249  0.249
Pass fields, issue and accumulate  27     free              1.000         1/32         0.009      0.101  0.095  0.196  0.196
History fill count                 6      free              1.000         0 once full  0.000      0.027  0.020  0.047  0.047
Even sample                        32     early             0.500         1/2          0.247      0.083  0.184  0.267  0.266
Sample pair                        64     pair              0.500         1/2          0.247      0.235  0.196  0.431  0.433
Chips and first pair               17     pair              0.500         1/2          0.239      0.092  0.046  0.138  0.138
Window totals                      52     total             0.500         1/2          0.137      0.165  0.176  0.341  0.360
Phase sums                         384    eight part gates  0.383         0.383        0.113      1.009  1.266  2.275  2.387
Snapshot of the sums               436    snap              0.031         1/32         0.015      0.346  0.132  0.478  0.535
Snapshot of the pass fields        13     scan              0.375         1/32         0.009      0.020  0.024  0.044  0.044
Scan control                       13     scan              0.375         3/8          0.120      0.032  0.024  0.056  0.056
Magnitudes and signs               64     scan              0.375         3/8          0.052      0.134  0.130  0.264  0.273
I plus Q and octants               36     scan              0.375         3/8          0.068      0.079  0.070  0.149  0.154
Best phase                         42     scan              0.375         1/4          0.026      0.070  0.079  0.149  0.150
Holdoff counters                   80     hold              0.031         1/32         0.000      0.013  0.043  0.056  0.056
Reports                            40     report            0.063         1/16         0.018      0.018  0.028  0.046  0.046
Detector                           1330                                                           2.558  2.629  5.187  5.392
=================================  =====  ================  ============  ===========  =========  =====  =====  =====  ========

* The phase sums take 44% of the detector's register power. A phase loads at its pass's first pair and at every pair with a chip of 1, which ``PREAMBLE`` makes 12.25 loads in 16 pairs on average, and the measured 0.383 pulses per cycle match that.
* The snapshot loads once a pass, yet each of its flops draws 0.77 uW, against 0.16 uW in a holdoff counter that is clocked as rarely. The snapshot's D pins follow the phase sums, and the difference is the flops' internal power on those transitions.
* The pass fields (``issue_*`` and ``acc_*``) and the fill count run on the free clock and load once a pass or never. The snapshot's pass fields load once a pass on the scan gate, which opens 12 times a pass.

The gates and the trees below them draw more than the flops that they serve:

=====================  ==========  ==============  =======  ======  =========  ========================  ===============  =====
Gate                   Clock pins  Pulses          Buffers  buf_16  Wire (mm)  Flops span (um)           Buffer internal  Idle
=====================  ==========  ==============  =======  ======  =========  ========================  ===============  =====
Eight part gates, sum  384         0.375 to 0.391  129      96      47.0       707 to 1003 x 779 to 866  0.643            1.183
u_early_gate           32          0.500           14       12      4.91       774 x 714                 0.097            0.170
u_hold_gate            80          0.031           18       16      2.81       259 x 257                 0.011            0.018
u_pair_gate            81          0.500           23       9       6.43       793 x 722                 0.120            0.223
u_report_gate          40          0.062           8        2       1.34       156 x 378                 0.005            0.010
u_scan_gate            168         0.375           29       28      7.83       800 x 578                 0.160            0.274
u_snap_gate            436         0.031           75       75      22.04      1003 x 911                0.035            0.062
u_total_gate           52          0.500           12       11      5.00       961 x 824                 0.086            0.165
All detector gates     1273                        308      249     97.3                                 1.157            2.105
=====================  ==========  ==============  =======  ======  =========  ========================  ===============  =====

Each gate's flops are spread over most of the detector's region, so a phase gate reaches its 48 flops through 12 to 19 buffers and about 6 mm of gated wire. The tree stage builds the gated trees first and takes each gate early from the tree above (Idle power), so each gated tree also carries much of the insertion delay, and the tree builder aims at a leaf slew of 83.6 ps (the tree stage's log). In the top's tree a switching ``buf_16`` draws about 7.5 uW of internal power at one output toggle per cycle, a ``buf_8`` 3.8 uW and a ``buf_4`` 1.9 uW. Internal power is 1.157 of the 2.105 mW of the detector's gates and their trees, and 2.853 of the whole tree's 5.272 mW. The third round judged a tree without ``buf_16`` by its cells and capacitance at global route, and its record gives no power for it.

By arithmetic unit (cells added in layout are the repair buffers inside the unit, toggles are per cell and cycle, mW):

====================================================  =====  ===============  =======  =====  ========
Unit                                                  Cells  Added in layout  Toggles  Idle   Workload
====================================================  =====  ===============  =======  =====  ========
Phase sums, step select and 12-bit adder (32 each)    2462   185              0.212    0.838  0.909
Broadcast word path into the history memory           160    158              0.246    0.152  0.154
Pair sums, 4 x 9 bits, shared by totals and phases    299    87               0.213    0.146  0.146
Correlation (8 x 14-bit subtract) and phase select    740    149              0.077    0.115  0.120
Fanout of the sample pair to the eight phases         160    112              0.155    0.078  0.078
Window totals, 4 x 13-bit adder                       243    8                0.257    0.074  0.085
Chip lookup (``chip_base`` adder and ``PREAMBLE``)    118    10               0.373    0.055  0.055
Cells shared by two or three units                    238    66               0.049    0.026  0.026
I plus Q (2 x 15 bits) and octant compares            245    2                0.061    0.023  0.030
Pass counter, read address and control                190    56               0.046    0.013  0.013
Hold cells on the snapshot's D pins                   77     77               0.114    0.012  0.015
Best-phase compare (2 x 15 bits)                      171    19               0.054    0.011  0.011
Threshold compare and report header adder             137    12               0.033    0.006  0.006
Holdoff counters (8 x 10-bit decrement)               407    49               0.002    0.002  0.002
Buffers on the history memory's read data             37     37               0.486    0.000  0.000
Detector logic                                        5684   1027                      1.553  1.651
====================================================  =====  ===============  =======  =====  ========

Most of the logic works for a result that is used. The phase adders switch once a pair and their sums load in the next cycle. Three units compute more than they use: both ``S - 2A`` and ``2A - S`` are formed in every scan cycle and one of them is dropped, both ``abs_q < abs_i`` and ``abs_i < abs_q`` are formed where the octant needs one, and the chip lookup follows ``issue_index`` in every cycle although its result is taken every other cycle. Together they come to a few hundredths of a milliwatt.

The specification's numbers bound the arithmetic (Interface and behaviour, Sample input and Arrivals). Samples are 8-bit two's complement, the window holds 32 samples, and ``PREAMBLE`` has 15 chips of 1 and 17 of 0:

=====================================  ================  ===========  ==========
Quantity                               Bound             Bits needed  Bits (RTL)
=====================================  ================  ===========  ==========
Pair sum                               -256 to 254       9            9
Sum under the chips of 1, ``A``        -1920 to 1905     12           12
Window total, ``S``                    -4096 to 4064     13           13
Correlation ``C = S - 2A``             -4081 to 4079     13           14
``|CI|`` and ``|CQ|``                  0 to 4081         12           14
``|CI| + |CQ|``                        0 to 8162         13           15
=====================================  ================  ===========  ==========

For any 32-chip preamble ``|C|`` reaches 4096 and the sum 8192, which need 13 and 14 bits, so the magnitude path is one bit wider than any preamble needs and two bits wider than this one. ``THRESHOLD`` keeps its 14 bits, and the compare takes the 13-bit sum with a zero above it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 8 9 9 9

   * - Finding
     - Change
     - Kind
     - Idle (mW)
     - Workload (mW)
     - Confidence
   * - D1 Gated trees of ``buf_16`` over spread flops
     - Smaller buffers and a looser leaf slew in the gated trees, each gate's flops placed together
     - layout
     - 0.5 to 0.8
     - 0.5 to 0.8
     - moderate
   * - B1 Broadcast stages 2 and 3 far from their partitions
     - A placement region for each stage at its partition's pins
     - layout
     - 0.35 to 0.55
     - 0.35 to 0.55
     - moderate
   * - D2 Phase sums and totals load once a pair
     - Accumulate by four samples
     - RTL
     - 0.3 to 0.7
     - 0.3 to 0.7
     - low
   * - D3 Snapshot of 436 flops
     - Scan four phases a cycle from the live sums
     - RTL
     - 0.3 to 0.45
     - 0.35 to 0.5
     - low
   * - D4 Pass fields and fill count on the free clock
     - Take the pair and group from the counter, keep one start field on a pass-start gate, gate the fill count
     - RTL
     - 0.15 to 0.2
     - 0.15 to 0.2
     - high
   * - D5 Magnitude path wider than the bound
     - 12-bit magnitudes, 13-bit sums, one subtract
     - RTL
     - 0.05
     - 0.05
     - moderate
   * - D6 Chip lookup every cycle
     - Index it by ``issue_index[4:1]``
     - RTL
     - 0.03
     - 0.03
     - moderate
   * - D7 Holdoff gate opens at every judgement
     - Open it for a report or a running count only
     - RTL
     - 0.02
     - 0.02
     - high

Each RTL change keeps every port cycle-exact, as follows.

* D2. A second pair register holds the first pair of each four samples, so that four samples stand together every fourth cycle. Each phase adds the step selects of the two pairs, and the sums and totals load once per four samples. The preamble gives 7.56 loads per pass for a phase sum in place of 12.25, and 8 for a total in place of 16. The last load of a pass lands in the cycle it lands in now, so the snapshot and every judgement keep their cycle. The estimate takes 38% of the phase sums' and half of the totals' register and clock power (1.04 mW) and charges about 0.35 mW for 32 new 10-bit adders and 0.17 mW for the second pair register's gate and tree. It adds 64 flops and about 1,500 to 2,000 cells.
* D3. The sums of a pass stand unchanged in the two cycles between its last pair and the next pass's first pair. Four lanes form the magnitudes and octants of phases 0 to 3 in the first of them and of 4 to 7 in the second, into 128 flops where the magnitude and I plus Q stages now hold 100, and a four-way compare keeps the lowest phase on a tie. The judgement stays in its cycle, taken from the pass counter, so ``CTRL[0]``, ``THRESHOLD`` and ``HOLDOFF`` are read as now. This drops the 436 snapshot flops and their hold cells (0.49 mW in idle) and opens the scan gate about 6 times a pass in place of 12, against about 2,000 more cells.
* D4. ``snap_pair`` and ``snap_group`` are the pass counter's ``cycle[8:5]`` less one at any cycle of the next pass. ``snap_start`` and ``snap_ready`` can load from ``issue_start`` and ``issue_ready`` at the next pass start, two cycles earlier than now, since the previous judgement is long past. These 22 flops then share a gate that opens once a pass, ``acc_done`` stays, and the other 17 pass fields go. The fill count takes a gate that opens on ``tick`` until the history is full. The estimate counts the flops that leave the free clock and their leaf buffers (0.19 mW) and the scan pulses that the snapshot's pass fields no longer take (0.03 mW), less the new gate's tree, and not the tree above them.
* D5 to D7 are small and cost nothing in timing. The magnitude registers lose 16 flops.

Two options were rejected. The pair register's even half always equals ``early`` in the cycle that the sums load, but without it the adders would see the even and the odd sample change in different cycles, about twice the logic toggles, which costs more than the 32 flops save. Accumulating the chips of 0 in place of those of 1 loads more often, since ``PREAMBLE`` gives 4 pairs of two 0 chips and 3 of two 1 chips.

D1 and B1 need no RTL change. For D1 a gated tree of ``buf_8`` in place of ``buf_16`` would halve the buffers' internal power (about 0.5 mW), and flops placed by gate would shorten the 97 mm of gated wire, whose charge is 0.87 mW.

Repair cells of the top
-----------------------

The routed top has 15,004 instances that the synthesized netlist lacks, and the layout removed 1,966 synthesized ones (1,776 buffers and inverters). Of the added instances 13,832 are buffers, inverters and delay cells: 1,116 clock tree cells, 7 buffers that the flow's scripts place on the south pad nets and the reset branches, and 12,709 repair cells. Net of the removed buffers the top gained 10,933 repair cells. The place-and-route tool names each repair cell for its cause, and ``rebuffer`` cells are sorted further by their nets: a repeater when its input or output wire is longer than 500 um, a fanout split when its connection serves more than 8 pins, and local otherwise. Of the 7,808 ``rebuffer`` cells that appear in placement, the stage's setup repair reports 1,258, so we read most of them as the buffering of the timing-driven global placement (its log reports 57,471 um2 of it).

By cause (mW, internal power with leakage, the broadcast column counting the cells on the ``u_bcast`` connections):

==================================  =====  ==========  ========  =====  ========  =======================
Cause                               Cells  Switching   Internal  Idle   Workload  Broadcast, cells / idle
                                           in idle     in idle
==================================  =====  ==========  ========  =====  ========  =======================
Slew                                1625   205         0.042     0.540  0.583     160 / 0.487
Capacitance                         150    44          0.002     0.015  0.016     10 / 0.014
Fanout                              976    226         0.027     0.148  0.160     2 / 0.000
Wire length                         1173   103         0.020     0.244  0.295     78 / 0.214
Setup, repeater                     3100   463         0.040     0.559  0.612     231 / 0.339
Setup, fanout split                 3067   360         0.026     0.177  0.194     1 / 0.010
Setup, local                        1380   218         0.021     0.172  0.186     98 / 0.100
Setup, rebuilt logic                69     5           0.000     0.003  0.004     0 / 0.000
Hold, functional                    572    379         0.129     0.159  0.187     64 / 0.025
Hold, shift mode                    597    173         0.040     0.048  0.055     2 / 0.001
Repair cells                        12709  2176        0.347     2.065  2.292     646 / 1.190
Clock tree                          1116   652         2.853     5.272  5.634
Pad and reset buffers of the flow   7      0           0.000     0.000  0.000
Rebuilt logic, not buffers          244    28          0.002     0.006  0.009
Ties                                761    0           0.000     0.000  0.000
Antenna diodes                      151    0           0.000     0.000  0.000
Scan lockup latches                 12     7           0.016     0.019  0.022
Pad corners                         4      0           0.000     0.000  0.000
All added instances                 15004  2863        3.218     7.364  7.958
==================================  =====  ==========  ========  =====  ========  =======================

Placement added 8,841 of the repair cells, the clock tree stage 1,254, global route 1,931, the shift stage 646 and the routed hold stage 37. The 12,141 added instances that are quiet in idle draw 0.004 mW there, because leakage is small at the typical corner. The 2,176 repair cells that switch draw 2.065 mW in idle and 2.292 mW in the workload, but only 0.347 mW of that is their internal power. The rest charges the wires behind them. The broadcast holds 646 of the switching repair cells and 1.19 mW of their idle power.

Broadcast
---------

The word registers of ``u_bcast`` feed the history memory and the four stage registers, and each stage drives its partition's ``bc_*`` pins. Stages 2 and 3 sit beside stage 1 rather than at their partitions, so their stage buses run side by side along the spine:

=====  ============================  =========  ===================
Stage  Flops, median x (range) (um)  Gate x     Partition pins x
=====  ============================  =========  ===================
0      1431 (1402 to 1475)           1475       1235 to 1418
1      2910 (2668 to 3100)           2696       3023 to 3206
2      2980 (2674 to 5296)           2688       4812 to 4995
3      2960 (2669 to 5873)           2686       6600 to 6783
=====  ============================  =========  ===================

The flow holds no region for the stages, and we did not find out why the placer drew them west. By connection (mW, wire capacitance from the extraction):

===========================  ====  =========  ========  ========  =========  =============  ==================  =========  =====  ========
Connection                   Bits  Wire (mm)  Metal3 %  Metal5 %  Repeaters  Wire cap (pF)  Repeaters internal  Switching  Idle   Workload
===========================  ====  =========  ========  ========  =========  =============  ==================  =========  =====  ========
Word bus, data               32    137.6      33        43        270        26.31          0.041               0.505      0.546  0.557
Word bus, address and valid  11    50.6       39        48        95         9.80           0.010               0.135      0.145  0.145
Stage 0 to u_part0           43    11.0       38        34        5          1.66           0.001               0.007      0.008  0.009
Stage 1 to u_part1           43    12.8       43        32        27         2.51           0.009               0.008      0.016  0.016
Stage 2 to u_part2           43    66.9       50        44        91         14.59          0.014               0.199      0.213  0.215
Stage 3 to u_part3           43    107.6      47        48        152        23.23          0.024               0.354      0.378  0.381
Word clock                   1     1.3        16        8         8          0.17           0.045               0.030      0.075  0.075
Stage clocks 0 and 1         2     2.2        31        35        15         0.33           0.086               0.060      0.146  0.146
Stage clocks 2 and 3         2     11.9       6         82        43         1.56           0.229               0.177      0.406  0.406
Other broadcast nets         13    3.6        28        49        6          0.44           0.000               0.004      0.004  0.004
Broadcast                    233   405.4      40        45        712        80.59          0.458               1.480      1.938  1.956
===========================  ====  =========  ========  ========  =========  =============  ==================  =========  =====  ========

The buses of stages 2 and 3 now run side by side from x = 2.9 mm to partition 2, and the gated trees of those stages reach from x = 2.7 mm to flops that lie up to 3.2 mm away. With each stage at its partition's pins, one word bus would run along the spine and the stage 2 bus would shrink to a short branch, which saves about 50 mm of the 296 mm of data wire and 12 mm of address wire, 0.19 mW of their charge. The gated trees of stages 2 and 3 would come down to those of stages 0 and 1 (0.41 against 0.15 mW). Both together make finding B1, 0.35 to 0.55 mW. Three stage bits also start scan chains into other partitions, so their Q nets run to two partitions and switch in idle, 0.017 mW for the three.

Long connections of the spine
-----------------------------

Connections whose farthest pin lies 1 mm or more from their driver, grouped by what drives them (mW):

==============================================  ====  =========  ========  ========  =========  ======  =============  =====  ========
Connections                                     Bits  Wire (mm)  Metal3 %  Metal5 %  Repeaters  Per mm  Wire cap (pF)  Idle   Workload
==============================================  ====  =========  ========  ========  =========  ======  =============  =====  ========
Driven from logic                               407   1264       38        45        4001       3.17    209.3          0.047  0.065
Boundary reports from the partitions            564   1201       32        58        1618       1.35    225.0          0.000  0.000
Pad inputs (samples, reset, test, scan enable)  68    350        31        28        1503       4.29    40.2           0.160  0.165
Record port to the partitions                   347   591        43        47        756        1.28    117.3          0.000  0.002
Broadcast word and stage buses                  216   388        41        45        642        1.66    78.2           1.307  1.325
Symbol reports and queue                        168   339        40        51        427        1.26    70.0           0.000  0.131
Registers, APB and allocator                    107   265        28        47        421        1.59    39.5           0.000  0.005
Record reads from the partitions                256   259        39        55        213        0.82    55.2           0.000  0.002
Detector                                        26    73         25        39        199        2.72    8.8            0.038  0.037
Other (scan, capture, synchronizers)            21    63         42        40        88         1.39    9.1            0.049  0.051
All connections spanning 1 mm or more           2180  4792       36        48        9868       2.06    852.5          1.602  1.786
==============================================  ====  =========  ========  ========  =========  ======  =============  =====  ========

The connections driven from logic include the reset nets of the record ports and the allocator, which hold about 1,560 of their repeaters. Metal5 already carries 48% of this wire and Metal3 36%. TopMetal1 carries none of it, and TopMetal2 holds the supply straps.

Planned repeaters on the upper horizontal layers pay as follows.

* Idle power. Only the broadcast of these connections switches in idle. Its repeaters' own internal power on the word and stage buses is 0.10 mW, so fewer repeaters save at most that. Metal5 itself saves little here, since a least-squares fit of the extracted capacitance over 17,380 routed nets gives 185 fF/mm on Metal5 against 200 fF/mm on Metal3 in this dense spine, and moving the broadcast's Metal3 share up would save about 0.04 mW. A planned broadcast trunk pays through its length, with the stages at their partitions as in B1.
* Workload power. The record, boundary and symbol buses carry 3,014 repeaters and draw 0.135 mW in the workload, so planned routes there save no power worth having.
* Cells. The 9,868 repeaters on these connections are 78% of the top's repair cells, at 2.06 per mm of wire. One repeater per millimetre of span, the flow's wire-length rule of 1,000 um, would need 5,210. Planned Metal5 routes for the record, boundary and symbol buses and the reset nets could take most of the difference, and that is where they pay.

Top three and what they add up to
----------------------------------

1. D1, the gated trees of the detector: 0.5 to 0.8 mW in both runs, moderate confidence. It needs a tree-stage change, and timing must hold with smaller buffers.
2. B1, the broadcast stages at their partitions: 0.35 to 0.55 mW in both runs, moderate confidence. It needs a placement region for each stage.
3. D2, accumulation by four samples: 0.3 to 0.7 mW in both runs, low confidence, since the new adders' activity is a guess. D3, the scan without a snapshot, comes close (0.3 to 0.45 mW).

All eight findings together come to about 1.7 to 2.8 mW in both runs, short of the 4.0 mW that 18% needs, and less where D1 and D2 meet, since both lower the cost of the phase sums' clock. The clock tree above the gates (5.27 mW with the gated trees) stays the largest item.

Commands
--------

The inputs were copied from ``/var/cache/dar/build`` into ``build/analysis/in`` before reading, and the netlists, DEF and SPEF were read in place::

    python3 scripts/power_check.py ratio --idle build/analysis/in/idle_power.rpt \
        --workload build/analysis/in/workload_power.rpt --limit 18
    python3 scripts/idle_analysis.py detector --netlist $BUILD/power/in/dar_top.v \
        --synthesized $BUILD/synth/ihp/dar_top/netlist.v --part-lef $BUILD/power/in/dar_part.lef \
        --idle build/analysis/in/idle_cells.rpt --workload build/analysis/in/workload_cells.rpt \
        --vcd build/analysis/in/idle.vcd --def $BUILD/dar_top/final.def --out build/analysis
    python3 scripts/idle_analysis.py repair --netlist $BUILD/power/in/dar_top.v \
        --synthesized $BUILD/synth/ihp/dar_top/netlist.v --part-lef $BUILD/power/in/dar_part.lef \
        --def $BUILD/dar_top/final.def --spef $BUILD/dar_top/final.spef \
        --stage 4_place=$BUILD/dar_top/4_place.def --stage 5_cts=$BUILD/dar_top/5_cts.def \
        --stage 6_global_route=$BUILD/dar_top/6_global_route.def --stage 7_shift=$BUILD/dar_top/7_shift.def \
        --stage 8_eco=$BUILD/dar_top/8_eco.def --stage 8_hold=$BUILD/dar_top/8_hold.def \
        --idle build/analysis/in/idle_cells.rpt --workload build/analysis/in/workload_cells.rpt \
        --vcd build/analysis/in/idle.vcd --out build/analysis

The script stopped with exit status 1 on a cell report with a short row (``cannot parse``), on a missing VCD (``no input``), on a VCD with a stray line, on a netlist with an ``assign`` and on a DEF with a point of one coordinate.

Not checked
-----------

* No change was written, synthesized, placed or simulated. Every saving is an estimate from this build's reports, and none was seen on a layout.
* The power report gives no internal or switching power to cells driven by an SRAM output, 37 buffers on the history memory's read data at the top and 128 on the banks' read data in each partition. The top's 37 toggle at 0.48 per cycle, about 0.1 mW by the charge of their wires, so both runs read low.
* Only the top was read. The partitions' repair cells, about 4,250 in each, were not classified, and their idle power (0.90 mW each) was not split by unit.
* The workload's activity file was not read. Its figures come from its cell report, and switching means switching in idle.
* The equal share of a tree cell's power among the clock pins below it is a convention. Removing a flop from the free-running tree saves about its leaf buffer's share, which the estimate of D4 uses.
