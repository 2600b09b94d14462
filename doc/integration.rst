Integration notes
=================

The IHP die ``dar_top`` replaces the sky130 part on the existing return-link card. It keeps the sky130 part's pad order, pin sides, clocks, reset behaviour, registers and scan access, so the card changes only its core regulator. These notes give what chip and board integration need to place and use the die. Ports, registers and behaviour are specified in the interface document (Interface and behaviour), and every pad position in the pad order document (Pad order).

Figures in these notes are from the run of release 1.4, one ``make release`` from a clean clone at commit d1a6e79 (Release 1.4, in ``runs/``).

Supplies
--------

=========  ====  ===========================================  ==========================
Net        Pads  Voltage                                      Pads on N, E, S, W
=========  ====  ===========================================  ==========================
``vdd``    9     1.20 V core, signed off from 1.08 to 1.32 V  3, 2, 2, 2
``vss``    9     core ground                                  3, 2, 2, 2
``iovdd``  9     3.3 V I/O, pads timed from 3.0 to 3.6 V      3, 2, 2, 2
``iovss``  9     I/O ground                                   3, 2, 2, 2
=========  ====  ===========================================  ==========================

The board change is the core regulator, which is set to 1.20 V for the IHP die in place of the sky130 part's core voltage. Every signal pad works from the I/O supply, so the signal levels at the pins are those of the card's 3.3 V rail and no other part of the card changes. We signed off timing at 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and 1.32 V and -40 C (fast), so the regulator and the card's drop must keep the core pins within 1.08 to 1.32 V.

Core power at the typical corner, from the activity of the sign-off testbench on the final netlists (``make power-check``):

===================================  =========  =========
Group                                Idle mW    64 users mW
===================================  =========  =========
Standard cells                       16.32      74.56
SRAM macros                          16.41      63.63
I/O cells (switching into 10 pF)     7.26       27.52
Total                                39.98      165.71
===================================  =========  =========

Idle is the input streaming, the detector running and no users. The regulator sees the standard cells and the SRAMs, about 115 mA with 64 users at 1.20 V. The static IR drop on the die is 1.163% on ``vdd`` and 0.798% on ``vss`` of 1.2 V, top and partition together, against a limit of 3% per rail.

Pins
----

The die is 8254 x 4042 um with 174 pad cells (138 signal, 36 supply) at a pitch of 81 um on the north and west and 100 um on the east and south.

======  ==================================================  ============
Side    Signals                                             Clock pad
======  ==================================================  ============
north   APB (``p*``) and ``irq``, 82 pads                   ``pclk``
east    ``sym_clk``, ``sym_valid``, ``sym_data[15:0]``       ``sym_clk``
south   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``      ``clk``
west    ``smp_clk``, ``smp_frame``, ``smp_data[31:0]``      ``smp_clk``
======  ==================================================  ============

Inputs are ``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA`` cells. Outputs were timed into 10 pF.

Clocks
------

============  ==========  ==============  ==================================================
Clock         Frequency   Source          Relation
============  ==========  ==============  ==================================================
``clk``       102.4 MHz   south pad       core, partitions
``smp_clk``   51.2 MHz    west pad        same board reference as ``clk``, phase free
``pclk``      25 MHz      north pad       asynchronous to ``clk``
``sym_clk``   51.2 MHz    east pad (out)  ``clk`` divided by two, forwarded with its data
============  ==========  ==============  ==================================================

``smp_clk`` must come from the same reference as ``clk``. The sample FIFO is eight entries deep and has no flow control, so a frequency offset between the two would overflow or drain it. Their phase is free.

Board timing at the pins, as constrained and signed off:

==================  ==============  ==================================================
Interface           Clock           Timing at the pins
==================  ==============  ==================================================
sample input        ``smp_clk``     data valid from 8.8 ns after a rising edge to 1.0 ns after the next
symbol output       ``sym_clk``     changes on the forwarded rising edge, valid 10.5 ns after it (output delay 9.0 ns)
APB inputs          ``pclk``        valid at most 18 ns after the rising edge, held 2 ns after it
APB outputs         ``pclk``        valid at most 12 ns after the rising edge
shift mode          ``clk``         inputs change 1 to 16 ns after a rising edge, outputs valid 24 ns after it, at 25 MHz
==================  ==============  ==================================================

Resets
------

``rst_n`` resets the ``clk``, ``smp_clk`` and ``sym_clk`` domains, and ``presetn`` the ``pclk`` domain. Both are asserted asynchronously and released through a two-flop synchronizer in each domain, so the clocks must run while a reset is released:

1. Hold ``rst_n`` and ``presetn`` low until the supplies and all three input clocks are stable.
2. Release them in either order. Each domain leaves reset on the second rising edge of its own clock after its reset pin rises. ``sym_clk`` starts toggling when the ``clk`` domain leaves reset, and its domain follows two ``sym_clk`` edges later.
3. The sample FIFO's write side starts only after it has seen the read side out of reset. The first beat it writes is the one sampled at the fourth rising edge of ``smp_clk`` after ``rst_n`` rises, or at the fifth if ``rst_n`` rises too close to the first edge, and the pair count and the time index start from that beat. Beats before the first frame bit can count in ``FRAME_SLIPS``.
4. After ``rst_n`` the core clears the user directory over 64 ``clk`` cycles. Core register accesses wait until then, and an access while the core is still in reset ends with ``pslverr``.

Either reset can be asserted alone at any time. The outcome of each is given in the interface document (Clocks and resets).

Test mode and scan
------------------

==============  =============  ===========
Mode            ``test_mode``  ``scan_en``
==============  =============  ===========
functional      0              0
scan shift      1              1
scan capture    1              0
==============  =============  ===========

``test_mode`` and ``scan_en`` are static in functional use and must be tied low on the card. In test mode ``clk`` clocks every flop through the clock wrapper's muxes at up to 25 MHz, every clock gate is open, and every domain's reset comes straight from ``rst_n``.

Every flop is a scan flop. Eight chains run from ``smp_data[k]`` to ``sym_data[k]``. Chain ``k`` passes through the top's flops and then through chain ``k % 2`` of partition ``u_part<k/2>``:

=======  =================  ======================  =================  =====
Chain    Scan in            Partition chain         Scan out           Flops
=======  =================  ======================  =================  =====
0        ``smp_data[0]``    ``u_part0``, chain 0    ``sym_data[0]``    3,267
1        ``smp_data[1]``    ``u_part0``, chain 1    ``sym_data[1]``    3,274
2        ``smp_data[2]``    ``u_part1``, chain 0    ``sym_data[2]``    3,275
3        ``smp_data[3]``    ``u_part1``, chain 1    ``sym_data[3]``    3,273
4        ``smp_data[4]``    ``u_part2``, chain 0    ``sym_data[4]``    3,275
5        ``smp_data[5]``    ``u_part2``, chain 1    ``sym_data[5]``    3,274
6        ``smp_data[6]``    ``u_part3``, chain 0    ``sym_data[6]``    3,275
7        ``smp_data[7]``    ``u_part3``, chain 1    ``sym_data[7]``    3,273
=======  =================  ======================  =================  =====

Lockup latches sit where a chain changes clock branch. A full load takes 3,275 shift cycles, 131 us at 25 MHz. The chain order of each level is written by its flow (``scan_chains.tsv`` in each level's build folder).

Constraints
-----------

One clock and I/O table (``constraints/clock_io.tcl``) gives the clocks, port delays, loads, derates and exception bounds of both levels, both modes and both kits. ``constraints/dar_top.sdc`` and ``constraints/dar_part.sdc`` read it, with the mode chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``) and the kit by ``KIT`` (``ihp`` or ``sky130``). ``make handoff`` writes each combination out as a plain SDC.

* Functional mode has four clocks (``clk``, ``smp_clk``, ``pclk`` and the divided ``sym_clk``, forwarded as ``sym_clk_out`` on its pin). Setup uncertainty is 3% of each period, hold uncertainty 50 ps, with a 5% derate on cells and nets.
* Shift mode has ``clk`` alone at 40 ns and ``test_mode`` held at 1 by case analysis. ``scan_en`` is free in this mode, so it stands for shift and capture alike. The kit's scan flops check their D pins whatever SCE is, so shift mode also times every functional path into a D pin. ``test_mode`` sets the clock muxes, clock gates and reset bypass alike in shift and capture, so these are the capture cycle's checks. The layout pads them for hold on each failing pin, aiming before routing at 0.1 ns of slack inside the die and 0.4 ns on paths from the pins for the tester, and at 0.1 ns after routing.
* Exceptions: each clock crossing is bounded to one ``clk`` period (9.766 ns) with no hold check. At the top ``rst_n`` and ``presetn`` are bounded to 20 ns in both modes, and ``scan_en`` in shift mode from its pad to the top's scan flops and the partitions' ``scan_en`` pins, all with no hold check. ``test_mode`` is held by case analysis at the top, and so is ``scan_en`` in functional mode. The partition bounds ``test_mode`` and ``scan_en`` to 20 ns from its own pins in functional mode. The constraint files give the reason of each.

Partition
---------

``dar_part`` is hardened once and placed four times, unmirrored, in a row along the south of the core. Its abstract is a LEF of 1748.64 x 1251.18 um with every signal pin on the north edge and its supply pins on TopMetal1, which the top's TopMetal2 grid joins from above. Its timing views are Liberty models at the three corners, each written in a session of its own from the routed partition.

Each side of the boundary gets 20% of the ``clk`` period (1.95 ns) for its own part of a boundary path, counted from the mean clock arrival at the partition's registers, and the partition's inputs may change 0.10 ns after the clock at the earliest. The partition's data inputs and outputs are registered at its boundary, and ``lane_en``, ``rec_live``, ``bc_valid``, ``rec_wr_valid``, ``rec_rd_valid``, ``rec_req_valid``, ``pq_ready`` and ``rst_n`` also end at clock gate enables, which are checked against the gate's own clock, earlier than the registers'. The top balances the partition's clock pin against its own flops with the insertion delay that the views give.

Open items
----------

* Idle standard-cell power is 21.89% of the 64-user workload's (16.32 mW against 74.56 mW) against a limit of 18%. It is the only limit the design misses. The top's clock tree, the detector and the sample broadcast are what idle still spends (Idle power, third round, in ``runs/``).
