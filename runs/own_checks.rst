Own checks on the routed layouts
================================

The project's own checks ran on the signed-off partition and the routed top of this session (top flow at commit 6185a1c, partition flow at commit d4fa13d).

=====================  ======================================================  ========
Check                  Figure                                                  Result
=====================  ======================================================  ========
Scan shift             2 partition chains of 2712 flops, 8 top chains of        pass
                       3262 to 3270 flops, no mismatch
Four-state reset       no control output unknown, RTL and synthesized           pass
                       netlists
Floorplan              utilization 51.96%, aspect 1.399, pins north,            pass
                       halos, orientation, layers
Pad order              174 pads on four sides agree with the port list          pass
Equivalence            placed partition against the RTL                         pass
IR split               partition 0.057% VDD, top 1.300% VDD, sum 1.358%         pass
                       (limits 1.0%, 2.0%, 3%) at 1.2 V
Idle power             66.579 mW idle against 112.656 mW workload,              fail
                       59.10% (limit 18%), final top
Flat timing            func slow setup +0.590, hold +0.400; shift slow hold     fail
                       -0.146 ns inside the top
=====================  ======================================================  ========

Idle power was computed at the typical corner with the activity of the idle and workload runs on the final netlists, standard-cell power being the total less the SRAMs and the pads. Sequential internal power and the clock trees make up most of it in both runs. In idle every lane clock is off, but the sequencers, the loop filters and the ring writers run on the free clock, and their trees switch every cycle. An earlier run on the top written before its last flow run gave 58.44%. Each partition alone draws 7.4 mW idle against 18.7 mW in the workload (39%, from a separate analysis of ``u_part0``), so the partitions miss the limit on their own as well. The check's failure stands as a pending item.

The flat timing's one miss is on the APB input pads in shift mode at the slow corner (``pwdata[1]`` to ``u_ctrl.u_apb.hold_wdata[1]``). The timer applies the early and late derates to the shared clock path without reconvergence credit, so this figure is more pessimistic than the top's own corner report. Every path across the partition boundary meets setup and hold for all four copies, with the partition's boundary flops clocked 0.37 to 0.68 ns before the top's flops at the slow corner.
