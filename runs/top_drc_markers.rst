Uncounted markers at the top's DRC
==================================

The sign-off DRC of the top reads each partition and each I/O cell as a black box and does not count markers inside them. In the whole sign-off at commit 68da7e8 (Whole sign-off for release 1.2) it left two groups of such markers: 29 in Metal2 inside the partitions (25 of rule M2.b, 4 of M2.a) and 2,001 of the kit's ``Pad.fR`` rules inside the pads. We checked both groups again on the build of that run with ``make top-drc-markers`` (``scripts/drc_clips.py``). It cuts a clip around each marker, from the layout that the check read and from the merged and filled GDS, runs the kit's DRC deck on the clips (main rules without the front end, flat), and maps every marker of the clips back onto the die. A marker counts only if it lies whole inside its clip, at least the margin from the cut, since the cut itself breaks width and spacing rules.

=================  ===========================  ============  ========  =============  =====
Run                Layout                       Clip, margin  Markers   Found again    Other
=================  ===========================  ============  ========  =============  =====
``view-metal2``    layout that the check read   10 um, 2 um   29        29             0
``merged-metal2``  merged GDS with fill         10 um, 2 um   29        0              0
``planted-metal2`` merged GDS, planted Metal2   10 um, 2 um   29        0              1 (M2.b)
``view-pad``       layout that the check read   150 um, 20    2,001     2,001          0
``merged-pad``     merged GDS with fill         150 um, 20    2,001     2,001          0        
=================  ===========================  ============  ========  =============  =====

The merged pad run took 36 minutes on two threads, the others one to two minutes each. The planted run puts two Metal2 squares 0.1 um apart into a free spot of the first clip, below the 0.21 um spacing, and the run finds the one marker that they make. The view runs find every marker of the sign-off run again, so the clips and the mapping back reproduce the check.

Metal2 inside the partitions
----------------------------

The 29 markers fall on seven places of the partition, given here in the partition's own coordinates (``u_part0`` is placed at 569.76, 381.78 um, and the others follow at a pitch of 1788.48 um):

=====================  ============  ===========  =======
Place (um)             Instances     Rules        Markers
=====================  ============  ===========  =======
1072.42, 681.87        all four      M2.a, M2.b   8
696.14, 924.54         all four      M2.b         4
661.73, 924.30         all four      M2.b         4
558.85, 817.62         all four      M2.b         4
1375.30, 666.84        all four      M2.b         4
1439.14, 909.36        all four      M2.b         4
444.58, 560.99         ``u_part1``   M2.b         1
=====================  ============  ===========  =======

None of them is in the merged GDS, and the clips of the merged GDS hold no other marker. They are of the kind found at release 1.0 (Markers inside the partitions at the top's DRC), where the check's view of the black box keeps the partition's metal near top shapes but not the via pads beside the router's small patches. No change was made.

Pad rules
---------

All 2,001 pad markers are in the merged GDS as well, at the same places, and the clips of the merged GDS hold no other marker inside their counted areas. ``Pad.fR`` is in the recommended set of the kit's deck (section 6.9, "Min. recommended Metaln exit length", 7 um), which the sign-off run includes. A query of the merged GDS places every one of them inside one of the kit's I/O cells, in the first 7 um beside the kit's ``bondpad_70x70``, which the floorplan stage abuts on the cell's outer edge, and finds no metal shape of the top cell over any of them. We made no change to the pads. By I/O cell:

========================  =======
I/O cell                  Markers
========================  =======
``sg13g2_IOPadIn``        680
``sg13g2_IOPadOut16mA``   583
``sg13g2_IOPadVdd``       288
``sg13g2_IOPadIOVdd``     288
``sg13g2_IOPadVss``       81
``sg13g2_IOPadIOVss``     81
========================  =======

Not checked
-----------

The clips were run with the deck's main rules on metal, via and pad layers only. The front-end rules, the antenna deck and the kit's extra rules were not run on them, and the partitions' interiors away from the 29 places were not checked flat at the top.
