Maardu-DAR on IHP SG13G2
========================

Maardu-DAR is the return-link demand-access receiver of a relay-satellite ground station. An external front end digitizes the band into eight complex sub-bands of 12.8 Msps and sends them time-multiplexed on a 32-bit bus. The chip despreads up to 64 users at once and sends one report per symbol. The sky130 part ships today. This design is its second source on IHP SG13G2, and it drops into the same board with only the core supply changed.

The core clock is 102.4 MHz, so the chip sees exactly one complex sample per core cycle and each sub-band gets one sample every eight cycles. Ports, registers and the arithmetic are specified in the interface document (Interface and behaviour). This document covers structure, clocking, floorplan, budgets and power.

Levels
------

=========  ============  ======  ====================  ===========
Level      Module        Copies  Own cells (estimate)  SRAM macros
=========  ============  ======  ====================  ===========
top        ``dar_top``   1       13,000                3
partition  ``dar_part``  4       18,000 each           4 each
=========  ============  ======  ====================  ===========

``dar_top`` is the whole die: the pad ring, the top's own logic and four placed copies ``u_part0`` to ``u_part3`` of the hardened ``dar_part``. The chip holds about 85,000 placed cells and 19 SRAM macros.

``TAPS`` (correlator taps per lane, in the shared package) sets the partition's size most. Three taps are planned and three to five are accepted. User count and throughput do not depend on it. It is set once from the first synthesis, as recorded in the runs table.

Data flow
---------

Samples enter on the west, are broadcast to all eight lanes and leave as symbol reports on the east. The host talks to the chip over APB from the north.

Top (``clk`` unless noted):

* Input capture (``smp_clk``) registers each beat at the west pads and writes it into an eight-entry asynchronous FIFO with Gray pointers.
* The sample broadcast reads one beat every other cycle, numbers it (pair, time index ``T``) and drives the ring write bus to the partitions, one register stage per partition. The time index travels with the data, so the extra stages to the far partitions cost nothing.
* The arrival detector correlates the preamble against a 64-sample history of every sub-band, held in a two-port 256x32. The correlator reads one word a cycle and visits the sub-band pairs and phase groups in turn. It takes the samples in pairs and keeps two kinds of sum: the window's total, and for each phase the sum of the samples under a chip of 1. The correlation is the total less twice the phase's sum, formed only as the snapshot is read out, so a phase's sums are clocked only for a pair that holds a chip of 1 and at each pass's first pair, which clears them.
* The slot allocator holds the slot map in flops and finds the first free slot every cycle. The user directory (single-port 64x64) holds each slot's header for the host.
* The symbol collector takes one report a cycle from the partitions, round robin, into the symbol queue (two-port 256x32, written on ``clk`` and read on ``sym_clk``). The output stage sends each report as two 16-bit beats.
* The APB slave (``pclk``) passes core accesses to ``clk`` by a request and acknowledge handshake.

Partition (``dar_part``, two lanes, ``clk`` only):

* The ring writer puts every broadcast word into both lanes' rings. Each ring (two-port 1024x32) holds the last 256 sample times of all eight sub-bands, 20 us.
* Each lane runs one sample per cycle through the ring read, the carrier NCO and complex mix, the Gold code generator with its code NCO and ``TAPS`` correlators. It runs on its own gated clock, with the gate at the partition's clock root.
* Each record sequencer owns a single-port 64x64 context bank of eight 512-bit records. It serves records 0 to 7 in fixed order, 64 cycles each, so every live user gets 64 samples of its sub-band every 512 cycles. That is the rate at which its sub-band delivers them, so 8 users per lane and 64 per chip run at full rate.
* One discriminator and loop filter serves both lanes' dumps.
* The symbol formatter turns each prompt dump into a 32-bit report and queues it toward the top.

Clocks, resets and modes
------------------------

============  ==========================  ============  ====================================
Clock         Source                      Period        Domain
============  ==========================  ============  ====================================
``clk``       pad, south                  9.765625 ns   core and partitions
``smp_clk``   pad, west, from front end   19.53125 ns   input registers, FIFO write side
``pclk``      pad, north                  40 ns         APB slave
``sym_clk``   ``clk`` / 2 in the wrapper  19.53125 ns   queue read side, output stage
============  ==========================  ============  ====================================

``smp_clk`` and ``pclk`` are asynchronous to ``clk``. ``smp_clk`` shares the board reference of ``clk``, so the rates match and the FIFO level never drifts. ``sym_clk`` is a divided clock and is forwarded on the east with its data.

``rst_n`` resets the ``clk``, ``smp_clk`` and ``sym_clk`` domains through their own synchronizers, and ``presetn`` the ``pclk`` domain. In test mode every reset comes straight from the ``rst_n`` pad.

There are two modes. In ``func`` the clocks are as above. In ``shift`` the ``clk`` pad runs at 25 MHz and ``test_mode`` selects it for every flop through the clock muxes in the clock wrapper. ``scan_en`` selects the scan path. Eight chains run from ``smp_data[7:0]`` to ``sym_data[7:0]``, two through each partition. Every flop is a scan flop and every clock gate has a test enable.

Memories
--------

=======================  =====  ====================================  =========================================  ========================
Logical memory           Count  IHP macro                             sky130 reference                           Clocks
=======================  =====  ====================================  =========================================  ========================
sample ring 1024x32 2P   8      ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  4 x ``sky130_sram_1kbyte_1rw1r_8x1024_8``  W ``clk``, R lane
context bank 64x64 1P    8      ``RM_IHPSG13_1P_64x64_c2_bm_bist``    2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``  ``clk``
preamble history 256x32  1      ``RM_IHPSG13_2P_256x32_c2_bm_bist``   ``sky130_sram_1kbyte_1rw1r_32x256_8``      ``clk``
user directory 64x64 1P  1      ``RM_IHPSG13_1P_64x64_c2_bm_bist``    2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``  ``clk``
symbol queue 256x32 2P   1      ``RM_IHPSG13_2P_256x32_c2_bm_bist``   ``sky130_sram_1kbyte_1rw1r_32x256_8``      W ``clk``, R ``sym_clk``
=======================  =====  ====================================  =========================================  ========================

Memories, clock gates, clock muxes, the divider and the pads sit only in the per-kit wrappers (``rtl/kit/ihp`` and ``rtl/kit/sky130``), which have the same module names. No wrapper holds a flop but the divider, so the per-domain flop counts of the two kits compare directly. For that reason the sky130 ring is four 1024x8 macros side by side: a split in depth would need a flop to steer the read data. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied off.

The ring reads in 7.48 ns at the slow corner (datasheet), 7.85 ns with the 5% derate, against 9.77 ns. Its read data goes straight into flops at the macro pins, and its address and enable come from flops. The macros' input hold is long (about 0.85 ns on the ring's address at the slow corner, against a flop's 0.44 ns clock-to-output), so every SRAM clock pin is taken from the tree about 0.6 ns ahead of its pin flops. That fixes input hold and adds the same margin to the read path. The inputs may also carry hold buffers, and the read-data path never does.

Sizes
-----

Each lane's state is mostly its records: 512 bits in the fetch buffer, the working registers and the write-back buffer each. The sums take ``2 x 18 x TAPS`` bits, and one tap costs about 120 cells with its adders. We derive the outline from the post-scan netlist of the first synthesis, as recorded in the runs table.

The top's own logic came out far above the requirements' estimate of 13,000 cells. Its synthesized netlist holds 22,164 cells besides the macros and the partitions, and most of the excess is the control block. Its record ports hold a two-entry queue of 128-bit handoff states for each partition (1,024 flops) and the boundary registers toward all four partitions. We plan the top at that size. Synthesizing each unit alone at the core period (``make unit-sizes``) splits it as follows:

==========================================================  ======
Unit                                                        Cells
==========================================================  ======
Control block with record ports and handoff queues          13,114
Detector                                                    6,369
Capture and broadcast                                       1,636
Symbol queue                                                564
Clock and reset wrapper                                     17
Buffers and boundary logic of the flat netlist              464
Top, synthesized                                            22,164
Pads (signal and supply cells, not counted above)           174
==========================================================  ======

The control block also holds the APB slave, the allocator, the register block and the directory. The row of buffers is the flat netlist less the units alone: buffers for the broadcast and the record ports across the spine, and logic sized for the partition boundary and pad budgets, which the units alone do not see. Each unit's figure leaves out its SRAM macro, and the counts are pre-scan.

The sign-off size bar is a ceiling, not an estimate. The locked planned sizes are twice the requirements' estimates (26,000 cells for the top and 36,000 for the partition), because synthesis settings alone move a count by about half, and the bar allows 1.5 times those.

Partition outline: (cells + macros) / core area = 52%, as a 1.4:1 landscape rectangle. The four macros take 0.63 mm2 (two rings of 685.49 x 385.37 um and two banks of 784.48 x 64.36 um). With the plan's 0.40 mm2 of cells that is 1.98 mm2, or 1665 x 1189 um.

Floorplan
---------

Partition. A bank does not fit above a ring (385 + 784 um of macros against 1189 um, with halos). Each lane's bank therefore stands upright on the south part of its outer edge, and its ring lies beside it on the south edge, mirrored so that the ring's pins face north into the logic. From the west that is bank (0 to 64 um), a 40 um channel, ring (104 to 790 um), and the same mirrored in the east, with 85 um between the rings. The banks' pins face inward, and those beside the ring escape north through the 40 um channel. Lane 0 fills the west half above its ring and lane 1 the east half, each crowding its ring's pin edge, with the loop filter between them. Every signal pin is on the north edge, and the lane clock gates sit beside the clock pin.

The partition's grid is on Metal5 and TopMetal1, and signals route on Metal1 to Metal5. Metal5 straps cross the rings' upright Metal4 supply pins. An upright bank's Metal4 supply pins run horizontally, like Metal5, so TopMetal1 straps cross them instead, with stacked vias: one VDD strap over the short ``VDD!`` pins and one over the ``VDDARRAY!`` pins.

Top. The four partitions stand in a row, west to east, with channels of at most 40 um. A spine north of the row, between the partitions' pin edges and the north pads, holds the top's logic. Input capture and the detector with its history RAM sit at the west end, the allocator, directory and APB slave at the centre under the APB pads, and the symbol queue and output stage at the east end. The broadcast word bus runs along the spine and stops at each partition, where a placement region holds that partition's stage registers and their clock gate over its ``bc_`` pins. The ``clk`` trunk comes up from the south pad through the central channel to the spine. TopMetal2 carries the core ring and straps over the partitions, joined to their TopMetal1 pins by a macro grid. The top routes signals up to TopMetal1.

The die is pad-limited. IHP I/O cells are 80 um wide and 180 um deep, and each side also loses 70 um of bond pad and 70 um of seal margin outside the cells. The north side carries 82 APB signals and 12 supply pads, 94 cells at an 81 um pitch with their fillers, so the die is 8254 um wide. The west side carries 34 signals and 8 supply pads, 42 cells, which sets the height at 4042 um. The core lies 60 um inside the pads, 7494 x 3277 um, and holds the row of four partitions (6780 um with three channels of 39.96 um) with 357 um to spare at each end. The pad order is in its own document (Pad order).

Timing across the hierarchy
---------------------------

* Every path between the top and a partition (``bc_``, ``rec_``, ``lane_en``, ``pq_``) starts at a register. A partition input register sees the top's launch at the top's insertion delay and captures at the partition pin's arrival plus its own insertion. The top balances the partition clock pins to its own flops with the insertion delay of the partition's timing view.
* The ``clk`` tree has one root where the central channel meets the spine, and the tree builder balances every group below it. A partition's flops see its pin's arrival plus the partition's insertion delay, 1.55 to 1.61 ns at the slow corner and 0.65 to 0.68 ns at the fast corner (the views' ``max_clock_tree_path`` at clock slews up to 0.1 ns), so the pins must lead the top's flops by about that delay. On the routed copy of the fourth round on idle power the pins arrive at 4.40 to 4.55 ns and the top's flops at 5.84 to 6.19 ns, at the slow corner. A designed trunk with a tap at each partition pin and at each group, every tap brought to that one target, was built and routed, and it took 0.7 ns off the insertion delay but drew more power than the tree, because the shallow groups need delay cells to reach the deep ones (Idle power, fourth round).
* ``lane_en`` drives the lane clock gates at the partition's root, where the clock arrives earliest. Its register is clocked by the gated clock of the level inputs, and the lane gates' enable is that register ORed with the sequencer's busy flag, so no path from a pin reaches a lane gate. The allocator computes the enables a cycle ahead.
* Some partition inputs also end at a clock gate's enable: ``lane_en``, ``rec_live``, ``rec_wr_valid``, ``rec_rd_valid``, ``rec_req_valid`` and ``pq_ready`` at the gate of the level inputs, which compares them with their registers, ``bc_valid`` at the gate of the ring write bus, the three record valid bits also at the gate of the record fields, and ``rst_n`` at every gate that opens in reset. These paths are timed as gating checks against the gate's own clock. The top's share of a boundary path is 20% of the period (1.95 ns), counted from the mean clock arrival at the partition's registers, while a gate sits above its registers in the tree and sees the clock up to the partition's insertion delay (1.61 ns) earlier. From the pin to such an enable the partition therefore has 9.766 - 1.953 - 0.293 (uncertainty) - 1.61 = 5.91 ns less the gate's setup for a gate at the clock pin, and more for a gate lower in the tree, against 7.52 ns less setup to a register.
* The known long paths are the clock-gate enables, the SRAM reads and the first-free search. Placed timing at the slow corner, with scan, gates, 5% OCV and 3% uncertainty, must come within 5% of the period (``clk`` WNS no worse than -0.49 ns) before the layout work goes on.

Power
-----

Idle is input streaming, the detector running and no users. All eight lane clocks are then off at the partition roots, and only the ring writers, the broadcast, the detector and the trees above the gates switch. Idle standard-cell power must be at most 18% of the 64-user workload's, from two activity runs of the same testbench on the final netlist.

The lane gates alone leave idle far above that, so every unit that can wait has a clock gate of its own, always the kit's gate wrapper:

* Partition: each sequencer with its context bank, the loop filter, the formatter, the handoff queue, the ring write bus of the input register, the level inputs of the input register (lane enables, live flags, valid bits and ready), which take a clock only when one of them changes, and the record fields of the input register together with the host request and the boundary responses.
* Top: the allocator, the register block, the directory's write registers, the record ports with their handoff queues, the core side of the APB slave, both sides of the symbol queue, the broadcast's word and stage registers, and the detector's history fill count, pass fields, sample pairs, window totals, per-phase sums, snapshot, scan stages, holdoff counters and reports.

Each enable is high whenever a register behind its gate could change, so a gate never changes what a register holds when it is read. Every gate in front of flops with a reset value also opens in reset, so that they see clock edges there, and every gate opens in test mode for scan. The gates of the detector's sums and snapshot, whose flops have no reset, stay closed in reset. Beside the gates the sequencer fetches only live records, and registers that are read only with a valid bit load only with it.

Static IR drop is 3% per rail in all. Because the drops of the two levels add, we split it as 2.0% for the top (pads through the core ring and TopMetal2 to the partition pins) and 1.0% for the partition (its pins to its cells).

Port to sky130
--------------

One RTL tree builds both kits. One clock and I/O table gives each kit's constraints, with identical exceptions. The sky130 synthesis (sky130_fd_sc_hd cells and the mapped sky130 SRAMs) is the reference. A script compares the pre-scan flop counts per clock domain of the two netlists and checks that every logical memory maps to its kit's macros.

Verification
------------

The interface document and a bit-exact reference model come first. The top-level testbench is self-checking and is written from the specification, apart from the RTL. It runs a sustained 64-user workload, an idle run for power, each reset alone in mid-traffic with an access in the first cycle after it, and the link and arrival cases. The workload prints ``FIGURE full_rate_users N``, the number of users whose symbol streams matched the model in full. The sign-off figure ``bench_full_rate_users`` must be 64.

The slot and record protocol is model-checked in Murphi (``make model``, outside CI): one model of the messages, one of the sequencer pipeline cycle by cycle.
