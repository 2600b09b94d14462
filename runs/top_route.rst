Top through routing and GDS
===========================

This run took ``dar_top`` from its synthesized netlist (the partition as a black box) to a routed database and a merged GDS with the flow in ``flow/dar_top``, against the partition's views and GDS of the partition's routed run, which are equal to those of its signed-off run. Timing is the flow's own, with one corner loaded per session at the final stage.

Three problems decided the shape of the flow:

* The core ring was fed from the core supply pads on the east and west sides only, because on the north and south the pads' TopMetal1 rails run along the ring. VDD is now the outer ring, each north and south VDD pad has a TopMetal2 stub to it and each VSS pad a TopMetal1 stub under it to the VSS ring. Both nets are connected in one piece since.
* Global routing overflowed (254 gcells with the partition's adjustments) in the band of Metal3 just above the partitions' pin edges, where the control logic meets the partition port nets, while the spine used about 4% of its resource. The top's own adjustments of 0.2 on Metal2 and 0.05 above cleared it.
* The placer drifted the detector's logic up to 1.4 mm from the history RAM. Regions per group (capture, detector, control, output) held in global placement only bring 61 to 100% of each group's flops within their intended spans, with setup at +0.70 ns at placement.

=======================  ============  ===========  ============  ===========
Stage                    Setup slow    Hold slow    Setup fast    Hold fast
=======================  ============  ===========  ============  ===========
4_place                  +0.698        -0.261
5_cts                    +0.337        +0.100
6_global_route           +1.006        +0.078
7_shift (shift mode)     +7.785        +0.104
9_final                  +0.811        +0.238       +3.392        +0.086
=======================  ============  ===========  ============  ===========

Global routing ended with no overflow and detailed routing with 694 violations cleared to none, with no antenna violation. The final netlist holds 34,336 standard cells (12 lockup latches, 143 antenna diodes, 1,118 delay cells), 504 pad cells and 174 bond pads. Eight scan chains of 552 to 561 top flops each lead into the partitions' chains.

The sign-off command's layout and timing checks were run on a configuration that also names the pad cells and bond pads as macros, since the committed one gave them no LEF. Placement, antenna, grid, slack (48 of 48), electrical, constrained, clocks, exceptions, sdc and routing passed, with 0.126 ns of setup and 0.055 ns of hold slack. The macros check stopped because those pad entries had no Liberty or model. A whole sign-off run of the top was not made in this session.

The project's flat timing ran on an earlier build of this top, before the shift-mode hold repair was moved after global routing. It found every boundary path met in both modes at both corners, and shift mode at the slow corner missed hold by 0.046 ns on an APB input inside the top (``pwdata[8]``). It has not been run again on the final top.
