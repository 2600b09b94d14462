Idle power
==========

This run measured where idle power goes, added clock gates and load conditions to the RTL of both levels, and took the result through ``make compare``, ``make part-final top-final`` and ``make power-check``. The figures before are those of commit 2cf8f66, whose layouts were rebuilt and checked in the same way at the start of the run. Every figure is standard-cell power at the typical corner, from the check's own activity runs.

Cause
-----

``make power-breakdown`` groups the check's cell powers by level, by unit (from the register names), and into clock tree, clock gates and logic. Before the change it gave 37.0 mW idle for the top and 7.4 mW for each partition:

* The top inferred no clock gates at all, because synthesis misses the clock on the reset path to the APB synchronizer and then drops its gates. Every one of its 4,451 flops was clocked every cycle, 7.0 mW in the record ports alone (1,024 flops of handoff queue), and its tree drew 12.3 mW.
* In each partition the sequencers fetched all eight records every block whether live or not, and their flops, the loop filter, the formatter and the handoff queue ran on the free clock. The 815 inferred gates sat on the free clock too, and their clock pins alone drew 1.0 mW per partition. The tree drew 3.9 mW per partition.

Fix
---

Each unit that can wait now has a clock gate of its own through the gate wrapper, as listed in the plan (Power). Each enable is high whenever a register behind the gate could change, so the gates alone do not change what any register holds when it is read. Every enable also opens in reset, because flops with a reset value otherwise see no edge under Verilator, which starts the reset low. The activity changes are these:

* The sequencer fetches only live records. A record that becomes live during its fetch always comes with a write that blocks its next serve.
* Registers that are read only with a valid bit load only with it: the partition's input fields, the final state, the write-back record and header, the reload link and record, the parity and sum flags, and the boundary report fields.
* The detector's snapshot is loaded once a pass and read by phase, where it was shifted every cycle.
* The broadcast's word and stage registers take gated clocks in place of enables that switched 168 multiplexers every cycle.

The top's layout scripts needed two changes. Its stitching follows a flop's clock through a gate to its source, as the partition's already did, since the record ports left too few free flops between branches. Its tree step builds the trees behind the gates first, so that the tree above them takes each gate early. Without the gates' nets in its list the step stopped on the trunk's tree, and with them built together with the trunk the record ports' flops ended 1.3 ns later than the partition pins, where the hold repair that followed left -0.660 ns of setup. The partition's flow took its new gates unchanged.

Results
-------

From ``make power-check`` before and after::

    standard-cell power, idle: 66.579 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 112.656 mW (build/power/workload_power.rpt)
    idle / workload: 59.10% (limit 18%): FAIL

    standard-cell power, idle: 21.549 mW (build/power/idle_power.rpt)
    standard-cell power, workload: 81.090 mW (build/power/workload_power.rpt)
    idle / workload: 26.57% (limit 18%): FAIL

=========================================  ===========  ===========  ===============  ===============
Group (mW)                                 Idle before  Idle after   Workload before  Workload after
=========================================  ===========  ===========  ===============  ===============
Top, clock tree                            12.281       4.955        12.281           5.464
Top, logic                                 5.871        5.376        6.775            6.142
Top, detector flops                        5.800        3.798        6.018            4.149
Top, control flops without the APB slave   9.901        0.008        9.733            0.061
Top, APB, symbol queue flops               0.895        0.158        0.842            0.471
Top, broadcast and capture flops           2.123        1.763        2.131            1.773
Top, total                                 37.000       16.235       37.911           18.249
Partition, clock tree (four)               15.470       2.444        24.199           18.422
Partition, clock gates (four)              3.924        0.193        6.762            5.627
Partition, sequencer flops (four)          4.571        0.028        7.226            5.306
Partition, other flops (four)              4.147        1.371        24.935           22.138
Partition, logic (four)                    1.468        1.279        11.633           11.355
Each partition                             7.393        1.328        18.719           15.817
Standard cells                             66.579       21.549       112.656          81.090
=========================================  ===========  ===========  ===============  ===============

Idle fell by 45.0 mW and the workload by 31.6 mW, the gates taking out clock power that both runs paid. The workload itself is unchanged: 64 users at full rate and the same reports in its window.

Most of the idle power left is work that idle keeps. The detector correlates 32 sums every cycle (3.8 mW of flops and about 3.3 mW of its logic), the broadcast drives a word every other cycle to four partitions across the die (about 2.1 mW with its wires), capture takes 1.8 mW, and the top's trunk, whose branches to its own flops are padded to the partitions' insertion delay, takes about 2.5 mW. The partitions need 1.3 mW each for their input register, block counter, ring writes and the tree above the gates. The limit is therefore still missed. What could still close it: a cheaper correlator in the detector, a shallower top tree for the flops that run in idle, and the ring write ports on a gate, which was tried and dropped because the SRAM clock chains found no tap of the gate's tree early enough.

A quick estimate runs the same check on both synthesized netlists with ideal clocks (``make power-estimate``, about four minutes). It gave 53.81% before and 20.27% after, against 59.10% and 26.57% from the check. It leaves out the clock trees, so it reads five to six points low, but it moves with the check.

Timing
------

====================  ============  ============  ============
Routed timing (ns)    Slow          Typical       Fast
====================  ============  ============  ============
Partition setup       +1.652        +3.807        +4.099
Partition hold        +0.240        +0.185        +0.115
Top setup             +0.273                      +3.743
Top hold              +0.633                      +0.261
====================  ============  ============  ============

The partition figures come from its timing views, the top's from its corner reports. The top's least setup slack is on the ``prdata`` output pads of ``pclk``, and that of ``clk`` is +0.650 ns.

Checks
------

All ten testbench runs of the design file passed in the simulator, and a trace of the chip pins and of every valid partition port matched the previous RTL cycle for cycle in all ten. ``make ci`` passed: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the early sign-off of both levels, the floorplan, equivalence and pad order checks. The partition unit testbench passed under Verilator, as did the control and detector unit testbenches, the port comparison (flops per domain unchanged, 25,641, 317, 117 and 72 at the top), both reset checks, the scan shift check (2 partition chains of 2,712 flops, 8 top chains of 3,262 to 3,270) and equivalence of the synthesized partition.

Flat timing met every boundary path in both modes at both corners, and shift-mode hold at the slow corner, missed before by 0.146 ns, now passes with 0.166 ns. It failed functional setup at the slow corner by 0.079 ns on the ``prdata[29]`` output pad of ``pclk``, whose logic is unchanged::

    func   slow    -0.079     -0.079     0.355     0.000     325    325      0       0     10       FAIL
    func   slow    setup  -0.079  u_ctrl.u_apb.prdata[29]$_DFFE_PP0P_/Q -> prdata[29]

The ``pclk`` tree now reaches its flops 0.28 ns later than before (1.33 to 1.37 ns against 1.04 to 1.10 ns at the tree step), and the path carries a 0.72 ns hold cell. The top's own corner report gives the same endpoint +0.273 ns.

The partition mutant check left one control mutant alive that stems from this change: the reset term of a sequencer gate's enable. The sequencer's reset values are all zero, which a simulator's start state already holds. The partition unit testbench fails on slot 13 in the simulator's four-state run, with and without this change, while it passes under Verilator. Static IR drop passed at 1.201% in sum on VDD (partition 0.059%, top 1.142%, against 1.358% before). No sign-off run was made on the new layouts.
