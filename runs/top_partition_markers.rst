Markers inside the partitions at the top's DRC
==============================================

We ran the sign-off command's ``drc`` check alone on ``dar_top``, on the filled GDS and DEF of the top's whole sign-off run and on the partition GDS whose own whole run passed (the same SHA-256 as that run's input). The partition's current GDS was streamed again from the same DEF after that run and differs from it only in its time stamps, but its hash no longer matches, so the check would not find the partition's run. The check passed as before, in 75 minutes, and the kit's deck again reported 34 Metal2 and Metal3 markers inside the partitions' outlines, which the check does not count because the partition is a black box covered by its own run. They are the same 34 markers, at the same places, as in the top's whole sign-off run.

::

    PASS  drc          3 of 3 items passed, 4484 s
            note: black boxes, not checked inside: dar_part (passed in build/signoff/dar_part/report.json)
    figures: drc_violations=0

Every marker lies between shapes of the partition alone. No top wire, via or fill shape is within 3.2 um of any of them, and none is near the pin edge or the outline. They fall into eight places of the partition, given here in the partition's own coordinates:

==================  =============  ===========================  =======
Place (um)          Instances      Rules                        Markers
==================  =============  ===========================  =======
554.95, 924.29      all four       M2.b (2 each)                8
614.55, 833.52      all four       M2.b (2 each)                8
1490.02, 542.38     all four       M2.a, M2.b                   8
871.08, 564.23      all four       M3.b                         4
1420.43, 939.70     ``u_part0``    M2.a, M2.b                   2
655.80, 847.81      ``u_part2``    M2.a, M2.b                   2
828.11, 1204.86     ``u_part0``    M2.b                         1
1016.75, 587.46     ``u_part2``    M2.b                         1
==================  =============  ===========================  =======

At each place the partition's router has drawn small patch rectangles that fill notches beside via pads, for example a 0.005 x 0.13 um Metal2 patch at 1490.020, 542.365 in the partition's DEF, between two via pads on one wire. In the merged GDS the patches and the via pads form one clean shape. The layout that the check builds for a black box keeps each whole metal shape of the partition that lies near a top shape, here mostly the top's metal fill over the partition, but at these places the kept metal has no via pads. The patches then stand alone as slivers 0.13 um wide (M2.a) and as 0.045 to 0.09 um notches (M2.b, M3.b). The fill differs from one partition to the next, because its grid does not repeat at the partition pitch of 1788.48 um, so the last four places show in one partition only, although all four partitions hold the same patches.

We checked this on clips of the merged GDS with the kit's DRC deck (main rules, metal and via layers, flat). Each clip is 10 x 10 um around a marker. Only markers more than 2 um inside a clip's edge are counted, because the cut itself breaks width and grid rules there.

============================================================  ========
Clip at the 34 places                                         Markers
============================================================  ========
Layout that the check read                                    34
Merged GDS                                                    0
Merged GDS with a Metal2 shape 0.1 um from partition metal    2 (M2.b)
============================================================  ========

The same deck was then run on a band of the merged GDS along every partition outline, from 10 um outside to 10 um inside (0.48 mm2 in all), which holds the top's pin access at the north edges (1,560 top Metal4 shapes cross an outline to the partitions' pins) and the top's wires and fill along the outlines. Markers count within 6 um of an outline.

============================================================  =========================
Band along the outlines                                       Markers
============================================================  =========================
Merged GDS                                                    32 (metal1_pin_Offgrid)
Merged GDS with a Metal4 shape 0.1 um from a pin wire         1 (M4.b), and the same 32
============================================================  =========================

The Metal4 shape was drawn at the north edge of ``u_part1``. The 32 grid markers are the kit's own Metal1 pin shapes inside the 64 x 64 SRAM (in ``RM_IHPSG13_1P_BLDRV``, whose pin starts at x = 0.001 um), eight in each partition near its south edge. The sign-off checks treat the kit's memories as black boxes, and we left them alone. A flat run over the whole row of partitions was started and stopped after 11 minutes on one rule (M1.b), so the partitions' interiors, with the top's fill over them, were checked flat only at the 34 places.

No change was made to the top's routing or fill, or to the partition, because the layout breaks no rule at these places. We did not find why the black box's view leaves out the via metal. One difference from the partition's own run, whose view keeps it, is that in the merged GDS the via cells (``VIA_Via1_XY`` and the like) are shared by the top cell and the partition. Where the view lacks that metal, the check cannot see the spacing of top shapes to the partition's via pads, and the band run above covers that along the outlines only. The kit's front-end rules, its extra rules and the antenna rules were not run on the clips.
