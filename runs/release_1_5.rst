Release 1.5
===========

The release 1.5 run is one ``make release`` from a clean clone of commit 68fe585, with ``build/`` a link to an empty folder and the lock folder beside the clone. It took 2 hours (08:27 to 10:28) and ended with exit status 2, from the two idle power checks alone. Release 1.5 is release 1.4's design with one change to the top's supply grid: each VDD stub from a north or south core supply pad to the ring is drawn as three TopMetal2 fingers of about 17.7 um with 6 um between them, where release 1.4 had one strip of 65 um that broke the kit's extra rule ``Slt.c.TM2`` (The kit's extra DRC rules at the top). The own checks gained ``top-supply-drc``, the kit's extra deck on squares around the 18 core supply pads. The top's sign-off configuration runs the extra rules outside a release; a release run of this size leaves them out.

The routed DEFs of both levels and the top's merged and filled GDS of this run are byte-identical to those of the build of the same commit in the main checkout. The top's routed DEF differs from release 1.4's in the stub lines alone, and every figure of both levels' sign-off equals release 1.4's.

Verdicts::

    SIGNOFF PASS dar_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt
    HANDOFF PASS: 31 files, 1131.3 MB in build/handoff/MANIFEST.tsv

Partition
---------

Setup slack is +1.676 / +3.685 / +4.029 ns and hold slack +0.249 / +0.178 / +0.125 ns at the slow, typical and fast corners. The fault check planted all ten faults.

Top
---

::

    PASS  lvs          26 of 26 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 3656 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 2001 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  faults       14 of 14 items passed, 350 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dar_top: 32 passed; not applicable: frozen, rebuilt

Setup slack is +0.480 ns at the slow corner and hold slack +0.084 ns at the fast corner; power 119.49 mW, wire length 6.558 m, shift-mode port skew 1.023 ns (at most 1.2), IR drop 0.785% at the top alone.

Own checks
----------

All own checks but the two of idle power passed. From this run's log::

    scan_top: PASS in 182 s
    func   slow    0.528      0.000      0.282     0.000     322    322      0       0     3        PASS
    func   fast    3.299      0.000      0.101     0.000     322    322      0       0     3        PASS
    shift  slow    2.543      0.000      0.107     0.000     322    322      0       0     5        PASS
    shift  fast    14.294     0.000      0.101     0.000     322    322      0       0     4        PASS
    sum       VDD       13.96    1.163      3.0  top and u_part2
    idle / workload: 21.89% (limit 18%): FAIL
    other idle / workload: 21.86% (limit 18%): FAIL
    extra: status 0, expected 0
    the kit's cells alone, not counted: Pad.d1R             261  first at (8112.07, 771.28)
    the kit's cells alone, not counted: Pad.kR             5454  first at (8124.98, 973.66)
    extra-planted: status 3, expected 3
    planted TopMetal2 square at (7885.00, 812.00): found

Not run
-------

The kit's extra rules over the whole top have no verdict: the release leaves them out, and the sign-off runs outside a release are in The kit's extra DRC rules at the top.
