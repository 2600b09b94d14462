First synthesis and the choice of TAPS
======================================

We synthesized both levels for IHP at the slow corner (1.08 V, 125 C) and for sky130 as the reference, from the tree at commit 6e455f8 with ``TAPS`` = 3. Cell counts include the synthesis buffers; the top counts its own cells, its 174 pads and its three SRAMs, with the partition as a black box.

===========  ======  ===========  =======  ======  =============================
Level        Kit     Cells        Buffers  Flops   Standard-cell area
===========  ======  ===========  =======  ======  =============================
dar_part     IHP     18,767       645      5,422   409,423 um2
dar_top      IHP     23,672       1,730    4,374   387,436 um2
dar_part     sky130  15,379       2        5,422   186,626 um2
dar_top      sky130  14,949       138      4,374   188,064 um2
===========  ======  ===========  =======  ======  =============================

The partition is 4% above the plan's 18,000 cells at three taps, the smallest accepted value. Each further tap adds two 18-bit sums per lane and its share of the record buffers, so four or five taps would only move it further away. We keep ``TAPS`` = 3.

The top is 23,672 cells against the plan's 13,000 of its own. The plan's estimate left out the pads and the buffers, but even without them the top is about 70% over. The control block alone (APB slave, register block, allocator with its two-level first-free search, directory and record ports) synthesizes to about 12,000 cells, of which 2,357 are flops. Nothing was padded or cut. The die holds about 98,700 cells in all, against the plan's 85,000.

The port comparison on these netlists found equal flop counts per clock domain in both kits (clk 25,556, smp_clk 317, pclk 117, sym_clk 72, partitions counted four times) and every logical memory on its kit's macros: 19 IHP macros and 52 sky130 macros. The sky130 ring is four 1024x8 macros wide, so that no flop is needed in its wrapper.
