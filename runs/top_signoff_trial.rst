Top sign-off trial without DRC
==============================

We ran the sign-off command on ``dar_top`` with every check but ``drc``, ``levels`` and ``record``, on the layouts of commit f5c5625 (the review fixes, before the clock gating), to see each class of fault before the long run. The top's configuration then named the pad cells and bond pads as macros for the first time. It took 35 minutes.

Layout and timing passed: placement, macros (49 items), grid, routing, antenna, parasitics, corners, slack (48 items), clocks, sdc, constrained, exceptions, power, ir and lvs (26 items). Six checks failed:

=============  ==========================================================================  ======================================================================
Check          Report line                                                                 Fix
=============  ==========================================================================  ======================================================================
mutants        ``ASSIGNIN ... Assigning to input/const variable: 'clk'``                   own models of the six pad cells with each pad pin in its signal's
                                                                                           direction, for the simulator and the sign-off command alike
equiv, rtl     ``[[inserted]] ports: u_part*/scan_in* matches no port of the final         the partitions' scan inputs held low in the functional comparison,
               netlist``                                                                   since a partition reads them only with ``scan_en`` high
crossings      ``1466 crossings with no [[crossing]] entry``                               entries by scheme: synchronizers, reset synchronizers, the FIFO and
                                                                                           the APB data qualified by their toggles, and ``rst_n`` through the
                                                                                           test-mode reset bypass
gatesim        ``Assertion failed in ...u_seq.a_arrival_in_time`` in ``reset_apb`` from    the partition's assertions hold outside test mode only, since the
               seed 1 and from all ones                                                    top's chains shift random words into it at the end of that test
electrical     ``rec_wr_data[151]$_DFFE_PP_/RESET_B 2.64 ns (at most 2.507)``              the top's repair splits wires longer than 1 mm
=============  ==========================================================================  ======================================================================

The gatesim failure was reproduced in the simulator with a random start of the top: the recport drove record writes and reads in every cycle once ``test_mode`` and ``scan_en`` rose for the closing scan shift of ``reset_apb``, which the RTL alone never does. The slew was 0.47 ns in the flow's own extraction of the same routed database and 1.32 ns with the sign-off command's parasitics in our own timer, so the wire length rule replaces an estimate that cannot be trusted on 2 mm nets.

Trial runs of ``design``, ``macros``, ``mutants``, ``equiv``, ``rtl`` and ``crossings`` then passed with the new entries. ``drc`` was left out because the top had no fill yet, and the density rules are on for this level.
