..
   ----------------------------------------------------------------------------
   f25_signoff.rst
   Runs F25 and F26, the first candidate for release 1.2
   ----------------------------------------------------------------------------

=====================================================
Runs F25 and F26: the first candidate for release 1.2
=====================================================

1. Run
======

Runs F25 and F26 are one ``make signoff SIGNOFF_ARGS='-j 8'
DENSITY_ARGS='-j 4'``, without ``--record``, on a fresh clone of commit
``7945ba9`` with an empty build folder and the locked limits beside it.
That commit holds the record renewed in runs F23 and F24. Run F25 is the
part that builds revision A to its filled GDS, runs the project's checks
and signs it off with the density run beside it. Run F26 is the part that
``make signoff`` then runs for revision B: the ECO stage on revision A's
final database, revision B's GDS, its layout, clock and scan checks, its
synthesis, bench and four-state runs, the equivalence of the ECO's netlist
with revision B's RTL, and its sign-off with its own density run. The whole
took 148 minutes, and make's exit status was 0.

Revision A's final DEF and netlist equal those of run F22 byte for byte, and
revision B's final DEF equals that of run F23. The GDS files differ from
those runs' only in the time stamp of their header.

2. Results
==========

Both configurations end SIGNOFF PASS and compare their figures with the
committed record without ``--record``. The lines of the log are these.

.. code-block:: text

   clock: insertion_ns     2.526 (at most 2.700) PASS          (revision A)
   clock: skew_ns          0.424 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   spares: pass  count     1848 spare cells, 20257.8 um2, 6436 registers outside the channels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 3062 s              (density run, TM2.c)
   eco: 15 nets changed, 49 beside them routed again, 54402 held
   eco: 64 nets routed again
   spares: pass  used      4 spares in use as listed, the rest free
   bench sim: PASS (12 runs)
   fourstate: PASS (6147 output checks, 1 s)
   PASS  frozen       13 of 13 items passed, 354 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 31 passed; not applicable: rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 2986 s              (density run, TM2.c)

The figures of both revisions against the committed record are given in the
following table.

.. table:: Runs F25 (revision A) and F26 (revision B)

   ==============================  ==============  ==============  ==============
   Figure                          F24 and F23     F25 (A)         F26 (B)
   ==============================  ==============  ==============  ==============
   Verdict                         PASS, 29 and    PASS, 30        PASS, 31
                                   30
   Record                          renewed         18 of 18        18 of 18
   Setup, worst                    +0.731 ns       +0.731 ns       +0.731 ns
   Hold, worst                     +0.131 ns       +0.131 ns       +0.131 ns
   Power, total                    68.43 mW        68.43 mW        68.43 mW
   Leakage                         0.096 mW        0.096 mW        0.096 mW
   Cell area                       916,836 um2     916,836 um2     916,836 um2
   Utilization                     55.50%          55.50%          55.50%
   Static IR drop, worst rail      0.124%          0.124%          0.124%
   Insertion delay, slow, fill     2.526 ns        2.526 ns        2.526 ns
   Skew, slow, fill                0.424 ns        0.424 ns        0.424 ns
   Trunk on Metal4 and Metal5      99.7%           99.7%           99.7%
   Cells added, removed, moved                                     0, 0, 0
   Nets rerouted                                                   45
   Density run                     TM2.c open      TM2.c open      TM2.c open
   ==============================  ==============  ==============  ==============

The equivalence check found the ECO's netlist equivalent to revision B's
RTL. The committed record holds run F24's figures for revision A and run
F23's for revision B, which agree at the digits shown. Sign-off's RTL
comparison of revision A rested 270 of 22,529
compare points on random cycles here, against 220 in run F24, as its note
says (the coordinate generator's blue x stage). The report excerpts are
``runs/f25_report.txt`` and ``runs/f26_report.txt``. The pictures of
``runs/f22_final.png``, ``runs/f23_final.png`` and ``runs/m1_eco_wires.png``
show these layouts, since the final DEF files are the same.

3. Found after the run
======================

Among the 49 nets that the ECO stage routed again beside the changed cells
were three leaf nets of the pixel-clock tree (``clknet_leaf_43`` to
``clknet_leaf_45`` of ``clock_trunk_west_lower_5``), whose wire boxes reach
within 2 um of a used spare. Two of them came out with other Metal2 and
Metal3 wires than in revision A. The tree's cells, connections and upper
wires are unchanged, sign-off's frozen check passes its clock tree item, and
the clock check of revision B gives revision A's figures, but revision B's
tree does not keep every wire that it was balanced with. This stands in
the candidate's revision B, which is therefore not released. The stage now
holds clock nets (commit ``3b07746``), which is run F29.
