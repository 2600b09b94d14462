The kit's extra DRC rules at the top
====================================

The sign-off DRC of the top ran the kit's main rules only, since the configuration left the extra rules out for a die of this size, and a release run of over 10,000 cells leaves them out in any case. The kit's extra deck (``sg13g2_maximal.drc``) holds, among others, the slit rules: metal of any layer wider than 30 um in both directions needs slits (``Slt.c``). This record gives what the extra deck found on the top's layout, the change to the supply grid, and the checks that now cover the extra rules.

Slit rule at the VDD stubs
--------------------------

On the north and south sides each core VDD pad joins the outer ring by a TopMetal2 stub, drawn by the grid stage (``flow/dar_top/3_grid.tcl``) as wide as the pad's inner TopMetal2 pin: 65 um, over the 38 to 76 um gap to the ring. Each of the five stubs broke ``Slt.c.TM2`` ("Max. TopMetal2 width without requiring a slit = 30.00"). Squares of 200 um around each stub, cut from the merged and filled GDS of the build of commit 8350fd3 and checked with the extra deck in its default deep mode, gave one marker each and nothing else::

    Slt.c.TM2  (604.00, 3722.27)   (3115.00, 3722.27)   (5707.00, 3722.27)
    Slt.c.TM2  (3577.00, 319.14)   (4177.00, 319.14)

The grid stage now draws each VDD stub as fingers no wider than 20 um with 6 um between them (``stub_finger_width`` and ``stub_finger_gap`` in ``flow/dar_top/settings.tcl``); the 65 um pin gives three fingers of 17.66, 17.66 and 17.68 um. The gap keeps to the kit's recommended 5 um beside wide TopMetal2 (``TM2.bR``). The new routed DEF differs from the one before in the stub lines alone: the grid stage runs before placement and the stubs lie outside the core, so every stage after it gave the same result. The same 200 um squares of the new GDS, checked with the main deck and with the extra deck, both in deep mode, gave no marker.

Own check around the core supply pads
-------------------------------------

``make top-supply-drc`` (``scripts/drc_tiles.py``, one of the own checks of ``make signoff``) runs the extra deck, flat, on squares of 400 um around each of the 18 core supply pads, which hold the stubs, cut with 60 um of context from the merged and filled GDS. Each square is checked twice: whole, and with only the placed instances of the kit's cells (standard and I/O cells, bond pads, SRAMs). A marker counts unless the kit's cells make it alone, so that a counted marker involves the top's own shapes: routing, grid, stubs, fill or partitions. The run of the new layout on the build of commit c520ec6 took 12 minutes on six processes, and the same check in the release 1.5 run passed with the same counts:

=========================  ======================================  =======  ===========================
Run                        Layout                                  Counted  The kit's cells alone
=========================  ======================================  =======  ===========================
``extra``                  new stubs                               0        261 ``Pad.d1R``, 5,454 ``Pad.kR``
``extra-planted``          new stubs, a 40 um TopMetal2 square     1        5 ``Pad.d1R``, 108 ``Pad.kR``
                           planted in the first square
before the stub fingers    commit 8350fd3                          5        261 ``Pad.d1R``, 5,454 ``Pad.kR``
=========================  ======================================  =======  ===========================

The run of the layout before the stub fingers counts one ``Slt.c.TM2`` at each of the five stubs, and nothing else. The planted run puts a 40 x 40 um TopMetal2 square at the spot nearest the first pad that keeps 6 um from the pad ring's cells, and finds it as ``Slt.c.TM2``; the target requires that. ``Pad.d1R`` (recommended: 11.2 um from a pad opening to Activ) is the kit's I/O cell's Activ 8.14 um from the opening of the kit's ``bondpad_70x70``, which the floorplan stage abuts on the cell's outer edge, as the flow's own pad script does. ``Pad.kR`` (recommended: no TopVia2 under a pad opening) is inside the kit's bond pad. The pads were not changed.

The deck was first run in its default deep mode. There it gave the ``Pad.d1R`` markers at some pads and not at others of the same geometry, and no ``Pad.kR``, so the check runs flat.

Sign-off with the extra rules
-----------------------------

The top's sign-off configuration now runs the extra rules outside a release (``decks.extra_rules = true``). The partition's sign-off already ran them outside a release: ``signoff run signoff/dar_part.toml --only drc`` on the partition of this build passed with the extra rules (3 of 3 items, 1,052 s).

The first ``signoff run signoff/dar_top.toml --only drc`` with the extra rules, on the build of commit a1e70d3 (the new stubs), did not end with a verdict: it gave ``ERROR drc`` after 6,912 s, "klayout exited with -9" in one of its six parts of the extra deck. The kernel's log shows five KLayout processes of the run killed for memory (10.8 to 15.4 GB each) while the release run and the own check above shared the machine's 47 GB. Its density and well checks passed; the main rules were not judged. A second run on the build of commit 68fe585, with nothing else running, started at 11:36. By 12:17 the kernel had killed two of its KLayout processes for memory (11.1 and 19.2 GB), with three others still holding 3 to 11 GB, and the run was stopped at 12:25 without a verdict. The sign-off command runs the six parts of the extra deck side by side, with no setting for fewer, and on this die they need more than the machine's 47 GB, so the extra rules over the whole top have no verdict. The item stays open in ``signoff/pending`` (``extra-drc-top``).

Not checked
-----------

A release run of the top leaves the extra rules out. There, ``make top-supply-drc`` covers the squares around the core supply pads and nothing else; the rest of the die is covered by the sign-off DRC outside a release. The kit's antenna deck was not run on the squares.
