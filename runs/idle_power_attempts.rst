Idle power, second round
========================

Idle standard-cell power was 26.6% of the 64-user workload's against a limit of 18%. We made two attempts at the causes that ``make power-breakdown`` showed, kept both, and reached 24.15%. The limit is still missed and stays in ``signoff/pending``. The workload is the same run as before, 64 users at full rate with the same reports in its window, so the ratio fell because idle spends less.

Causes
------

The breakdown of the routed layouts at the start of this round gave 21.58 mW idle:

* The detector's 448 correlation sums were clocked every cycle. On the synthesized netlists they drew 3.2 mW of flop power, almost all in their clock pins, and their adders about 1.6 mW of logic.
* Each partition spent 1.2 mW, of which 0.33 mW was its own flops. Of those, 22 flops of level inputs (lane enables, live flags, valid bits and ready) were clocked every cycle with constant inputs.
* The top's clock tree drew 5.35 mW. Its leaf buffers took 2.6 mW, and the levels above them, which pad the top's flops to the partitions' insertion delay, 2.7 mW. About 6,000 hold cells of the shift-mode repair drew 1.0 mW more.

Attempts
--------

1. Detector. The correlator now takes the samples in pairs and keeps the window's total and, for each phase, the sum of the samples under a chip of 1, so that a phase's sums are clocked only for a pair with a chip of 1 (review row R18). Its review found no fault and three gaps in the tests, now closed or listed (R19 to R21).
2. Partition. The level inputs take a clock only in a cycle where one of them changes.
3. The top's clock tree was not changed in this round. Every change to the tree moved the shift-mode hold repair onto functional paths (Top port skew in shift mode), so we closed the skew by an ECO instead and left the tree as built.

From ``make power-estimate``, which runs the same activity on the synthesized netlists with ideal clocks, each attempt alone:

=================  ============  ============  ===============  ===============  ========
Attempt            Idle before   Idle after    Workload before  Workload after   Ratio
=================  ============  ============  ===============  ===============  ========
Detector           11.053 mW     8.569 mW      54.509 mW        51.933 mW        16.50%
Partition inputs   11.053 mW     10.583 mW     54.509 mW        53.963 mW        19.61%
=================  ============  ============  ===============  ===============  ========

The estimate started at 20.28%. It leaves out the clock trees and reads five to six points below the check on the routed layouts.

Results
-------

From ``make power-breakdown power-check`` on the routed layouts, before (the layouts of the previous round, built again at commit 75a81a6) and after (commit b03a3a2)::

    standard-cell power, idle: 18.781 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 77.779 mW (build/power/workload_power.rpt)
    idle / workload: 24.15% (limit 18%): FAIL

=====================================  ===========  ==========  ===============  ==============
Group (mW)                             Idle before  Idle after  Workload before  Workload after
=====================================  ===========  ==========  ===============  ==============
Top, clock tree                        5.351        5.940       5.732            6.493
Top, logic                             5.425        3.814       6.087            4.424
Top, detector flops                    3.843        2.495       4.199            2.692
Top, broadcast and capture flops       1.776        1.772       1.785            1.781
Top, total                             16.743       14.426      18.511           16.144
Partition, clock tree (four)           1.986        1.924       18.082           17.555
Partition, own flops (four)            1.336        0.993       1.419            1.098
Partition, logic (four)                1.259        1.181       11.429           11.212
Each partition                         1.208        1.089       15.7             15.4
Standard cells                         21.577       18.781      81.130           77.779
=====================================  ===========  ==========  ===============  ==============

The detector's flops and logic fell by 2.96 mW in idle. Its eleven new clock gates added 0.59 mW to the top's tree, so the top gained 2.32 mW net. The partitions gained 0.48 mW for the four.

What is left
------------

The top's tree is now the largest group, at 5.94 mW. A shallow branch for the flops that run in idle, with the offset taken at the few registers that meet the partitions, and a shift-mode hold repair that pads only the scan inputs, are the two changes that the figures point to. Both change the top's tree and need a whole layout and sign-off run of the top.
