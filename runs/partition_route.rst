Partition through routing, GDS and views
========================================

This run took ``dar_part`` from placement to a routed database, a GDS and its timing views with the flow at commit d4fa13d, on the netlist of the RTL at commit 1aad3b2 (19,453 cells, 5,424 flops). ``make part-final`` rebuilds it from those files in about two minutes on four threads, and a rebuild gave the same DEF and GDS byte for byte.

Two problems decided the shape of the flow:

* The electrical check first failed on the banks' read-data pins (67.6 fF against a 64 fF limit). An upright bank's lower pins sat about 380 um from the nearest row, because the 20 um halos of bank and ring left the 40 um channel between them with no rows. Wider spacing on those nets did not cure it (605 um of wire became 487 um, still over). The halos are now 10 um at the macros' sides and 20 um above and below, each channel keeps rows 19.3 um wide, and the grid adds a strap in each channel for the supply that the regular straps miss. No pin is over its limit since.
* Hold into the SRAMs: the ring's inputs missed hold by 0.51 ns with ideal clocks. The SRAM clock pins are taken off the tree and hung on their own chains of buffers from the tap that lands them 0.6 ns ahead of their pin flops. The stage stops if a pin falls outside 0.6 +/- 0.15 ns. The final advance is 0.58 to 0.69 ns at the slow corner.

================  =======  =============  ============  =========================================
Stage             Time     Setup (ns)     Hold (ns)     Notes
================  =======  =============  ============  =========================================
8_repair          6 s      +1.340         -0.541        ideal clocks
10_cts            33 s     +1.599         +0.100        1012 tree buffers, 31 SRAM clock buffers
11_route          9 s      +1.556         +0.101        no overflow
12_detail         17 s     +1.655         +0.131        369 router violations to 0
13_final          8 s      +1.369         +0.130        DRC 0, antenna 0
================  =======  =============  ============  =========================================

The sign-off command's layout and timing checks on this database (slack, electrical, clocks, constrained, sdc, exceptions, placement, macros, grid, routing, antenna) passed 11 of 11:

==========  ===============  ==============
Corner      Setup (ns)       Hold (ns)
==========  ===============  ==============
slow        +1.361           +0.251
typical     +4.091           +0.194
fast        +4.278           +0.126
==========  ===============  ==============

Clock slew is 116 ps at the typical corner, skew 0.270 ns and port skew 0.106 ns. The layout holds 25,916 placed cells (549,921 um2, 54.7%), 2.045 m of wire and 211,906 vias. Shift mode has 17.4 to 18.5 ns of setup slack.

The first whole sign-off run on this database passed 27 checks. Gate-level simulation failed ``reset_apb`` on all four starts: in the testbench's closing scan shift the partitions' real chains drive scan data onto their report ports, which overflowed the top's handoff queue in the RTL and fired its bound assertion. The assertion is now qualified with test mode (commit be997ac). The record check failed because ``runs/signoff.csv`` had no row yet.

Not run here: the stricter antenna deck of the kit and DRC density.
