Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, hold at the fast corner once clocks are built. "Ideal" means before the clock tree. Each record is in this folder under the run's name.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 10 10 10 9 8 15

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``first_synthesis``
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - part 18,767 cells, top 23,672 cells
   * - ``partition_placement``
     - part
     - global route
     - +1.323 (ideal)
     - 0
     - -0.509 (ideal)
     - 0
     - n/a
     - 1734.72 x 1239.84 um core, 53.4%
   * - ``partition_route``
     - part
     - GDS, views
     - +1.361
     - 0
     - +0.126
     - 0
     - 0
     - 25,916 cells, 549,921 um2, 54.7%
   * - ``partition_signoff``
     - part
     - sign-off
     - +1.765
     - 0
     - +0.114
     - 0
     - 0
     - SIGNOFF PASS
   * - ``top_route``
     - top
     - GDS
     - +0.811
     - 0
     - +0.086
     - 0
     - 0
     - 34,336 cells, die 8254 x 4042 um
   * - ``own_checks``
     - both
     - own checks
     - +0.590 (flat)
     - 0
     - -0.146 (flat, shift)
     - n/a
     - n/a
     - idle power 59.1%, IR 1.358%
   * - ``idle_power``
     - both
     - GDS, own checks
     - +0.273
     - 0
     - +0.115
     - 3 (top)
     - 0
     - idle power 26.6%
   * - ``top_pad_nets``
     - top
     - GDS, flat timing
     - +0.400 (flat)
     - 0
     - +0.004 (flat, shift)
     - 0
     - 0
     - pad nets loaded in repair
   * - ``top_signoff_trial``
     - top
     - sign-off without DRC
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 21 checks passed, 6 failed and fixed
   * - ``top_signoff``
     - top
     - sign-off
     - +0.604
     - 0
     - +0.124
     - 0
     - 0
     - 41,336 cells, 29 checks passed, port skew 1.2024 ns
   * - ``top_partition_markers``
     - top
     - DRC on clips
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 34 uncounted markers inside the partitions, none in the merged GDS
   * - ``top_drc_markers``
     - top
     - DRC on clips
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 29 uncounted Metal2 markers inside the partitions, none in the merged GDS; 2,001 recommended ``Pad.fR`` markers, all in the kit's I/O cells
   * - ``top_port_skew``
     - top
     - clocks and slack on copies, then an ECO stage
     - +0.604
     - 0
     - +0.124
     - 0
     - n/a
     - port skew met by the ECO, four tries dropped
   * - ``idle_power_attempts``
     - both
     - power on the routed layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 24.15% of the workload, from 26.6%
   * - ``final_signoff``
     - both
     - whole sign-off from a clean clone
     - +0.305 (top), +1.808 (part)
     - 0
     - +0.127 (top), +0.123 (part)
     - 0
     - 0
     - ``SIGNOFF PASS`` at both levels; idle power 24.15%
   * - ``release_1_0``
     - both
     - ``make release`` from a clean clone
     - +0.305 (top), +1.808 (part)
     - 0
     - +0.127 (top), +0.123 (part)
     - 0
     - 0
     - release 1.0 at eb99d15; ``SIGNOFF PASS`` at both levels with the release bars; idle power 24.15%, not signed off
   * - ``idle_power_third_round``
     - both
     - power, flat timing and sign-off subsets on routed copies
     - +0.283 (top)
     - 0
     - +0.059 (top)
     - 0
     - n/a
     - idle 22.35% of the workload, from 24.15%; top 35,702 cells
   * - ``idle_power_third_round``, attempt 1, shift hold at the ends
     - top
     - routed copy
     - +0.337 (flat)
     - 0
     - +0.049 (flat)
     - 0
     - n/a
     - idle 23.61%; shift hold cells from about 6,250 to 443; kept
   * - ``idle_power_third_round``, attempt 2, clock structure
     - top
     - routed copy, sign-off subset
     - +0.243
     - 0
     - +0.011
     - 0
     - n/a
     - idle 23.53%; pclk test buffer in the tree stage, APB delay cells dropped, routed hold stage; kept
   * - ``idle_power_third_round``, attempt 3, shallow detector branch
     - top
     - clock tree and global route
     - -0.149 (GR)
     - 0
     - n/a
     - 1 gcell
     - n/a
     - detector 0.45 ns earlier, tree capacitance +1.1%; dropped
   * - ``idle_power_third_round``, attempt 4, tree builder settings
     - top
     - global route; one routed
     - -0.284 (GR)
     - 0
     - n/a
     - 0
     - n/a
     - no setting lowered the tree's capacitance or power; dropped
   * - ``idle_power_third_round``, attempt 5, partition SRAM clock chains
     - part
     - partition routed, sign-off subset
     - +1.716 (part)
     - 0
     - +0.122 (part)
     - 0
     - n/a
     - each partition 1.088 to 0.899 mW idle, chip 22.80%; kept
   * - ``idle_power_third_round``, attempt 6, power-priced placement
     - top
     - routed copy, sign-off subset
     - +0.283
     - 0
     - +0.059
     - 0
     - n/a
     - top tree 5.79 to 5.27 mW idle, chip 22.35%; kept
   * - ``release_1_1``
     - both
     - ``make release`` from a clean clone
     - +0.283 (top), +1.715 (part)
     - 0
     - +0.059 (top), +0.122 (part)
     - 0
     - 0
     - release 1.1 at da330cb; ``SIGNOFF PASS`` at both levels with the release bars; idle power 22.35%, not signed off
   * - ``idle_power_fourth_round_analysis``
     - top
     - reading of the release 1.1 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - detector 6.74 mW of 16.82 mW idle; findings D1 to D7 and B1 estimated at 1.7 to 2.8 mW in both runs, short of 4.0 mW
   * - ``idle_power_fourth_round``, clock trunk 1, a tap per module
     - top
     - routed copy, corner reports
     - +0.820 (corner)
     - 0
     - +0.097 (corner)
     - 0
     - 0
     - idle 22.74%; tree 5.73 mW against 5.40 mW; dropped
   * - ``idle_power_fourth_round``, clock trunk 2, a tap per node
     - top
     - routed copy, corner reports
     - +0.334 (corner)
     - 0
     - +0.097 (corner)
     - 0
     - 0
     - idle 22.56%; tree 5.51 mW; dropped
   * - ``idle_power_fourth_round``, clock trunk 3, idle gates at their taps
     - top
     - global route; with the stages, routed copy
     - +0.923 (corner, with the stages)
     - 0
     - +0.108 (corner, with the stages)
     - 1 gcell without the stages, 0 with them
     - 0
     - idle 22.84% with the stages, 0.58 mW above the tree builder's tree; dropped
   * - ``idle_power_fourth_round``, smaller buffers in the gated trees
     - top
     - routed copy, corner reports
     - +0.824 (corner)
     - 0
     - +0.087 (corner)
     - 0
     - 0
     - idle 22.62% with the stages; tree 5.66 mW against 5.33 mW; dropped
   * - ``idle_power_fourth_round``, broadcast stages at their partitions
     - top
     - routed copy, corner reports and sign-off subset
     - +0.932 (corner), +0.376 (sign-off)
     - 0
     - +0.101 (corner), +0.042 (sign-off)
     - 0
     - 0
     - idle 22.28%; shift-mode port skew 1.203 ns over 1.2 ns, closed by a delay cell on the pclk test input; kept
   * - ``idle_power_fourth_round``, the detector's phases placed together
     - top
     - routed copy, corner reports
     - +0.349 (corner)
     - 0
     - n/a
     - 0
     - 0
     - idle 22.96%; tree 5.05 mW against 5.33 mW, logic 3.99 mW against 3.26 mW; dropped
   * - ``idle_power_fourth_round``, the detector's bookkeeping gates, longer pclk test delay cell
     - top
     - routed copy, sign-off subset
     - +0.217
     - 0
     - +0.079
     - 0
     - n/a
     - idle 21.98% (16.498 against 75.064 mW); shift-mode port skew 0.890 ns; kept
   * - ``signoff_record_1_2``
     - both
     - ``make signoff SIGNOFF_ARGS=--record``, whole run
     - +0.217 (top), +1.716 (part)
     - 0
     - +0.079 (top), +0.122 (part)
     - 0
     - 0
     - ``SIGNOFF PASS`` at both levels at 68da7e8; ``runs/signoff.csv`` renewed; idle power 21.98%, other idle data 21.95%, not signed off
   * - ``release_1_2``
     - both
     - ``make release`` from a clean clone
     - +0.217 (top), +1.716 (part)
     - 0
     - +0.079 (top), +0.122 (part)
     - 0
     - 0
     - release 1.2 at e29e062; ``SIGNOFF PASS`` at both levels with the release bars; idle power 21.98%, not signed off
   * - ``release_1_3``
     - both
     - ``make release`` from a clean clone
     - +0.273 (top), +1.676 (part)
     - 0
     - +0.072 (top), +0.125 (part)
     - 0
     - 0
     - run at ebaa58d; partition ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` on crossings alone (entry added after, crossings then pass alone); idle power 22.14%, not signed off
   * - ``release_1_4``
     - both
     - ``make release`` from a clean clone
     - +0.480 (top), +1.676 (part)
     - 0
     - +0.084 (top), +0.125 (part)
     - 0
     - 0
     - release 1.4 at d1a6e79; ``SIGNOFF PASS`` at both levels with the release bars; idle power 21.89%, not signed off
   * - ``top_extra_rules``
     - top
     - DRC on squares
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted
     - the kit's extra deck: one ``Slt.c.TM2`` at each of five VDD stubs before the fingers, none after; whole-die run with the extra rules without a verdict
   * - ``release_1_5``
     - both
     - ``make release`` from a clean clone
     - +0.480 (top), +1.676 (part)
     - 0
     - +0.084 (top), +0.125 (part)
     - 0
     - 0
     - release 1.5 at 68fe585; ``SIGNOFF PASS`` at both levels with the release bars; idle power 21.89%, not signed off
