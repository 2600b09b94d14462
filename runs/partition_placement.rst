Partition placement on the designed floorplan
=============================================

The first placement of ``dar_part`` ran on the IHP netlist above (18,854 cells after the wrapper keep settings), with the flow at commit b61d707, four threads, in about 16 s for all stages.

The outline is sized from the post-scan netlist: 488,219 um2 of cells once every flop is counted at its scan twin's size, and 629,313 um2 of macros, over a core of 1734.72 x 1239.84 um (1.399:1). That is 51.96% against the target of 52%. Banks stand upright at the outer edges, the rings lie on the south edge with their pins facing north, and every signal pin is on the north edge.

=========================================  ===========================
Figure                                     Value
=========================================  ===========================
Utilization, post-scan netlist             51.96%
Utilization after placement and repair     53.4%
``clk`` WNS / TNS, slow corner, ideal      +1.323 ns / 0
Hold, ideal clocks                         -0.509 ns (ring ``A_DIN``)
Global route                               no overflow
=========================================  ===========================

The worst setup path is the ring read (7.81 ns from ``B_CLK`` into the read flop), as the plan expects. The next ones are the loop filter's 32-bit code integrator add (about 43 cells, +1.50 ns) and the carrier phase accumulator (+1.65 ns). The hold miss on the ring inputs is the one that the plan's early SRAM clock fixes at clock tree time.

Left open by this run:

* Global routing put 62 of 75 hot spots at the mouth of the east bank and ring channel, against 3 at the west one. The cause has not been found yet.
* Sixteen bank outputs (``A_DOUT``) exceed the 0.06 pF limit at 0.08 pF, because the flops that read the banks sit far from them.
* Cells crowd the north centre, so lane 0 does not yet fill the west half as the plan intends.
