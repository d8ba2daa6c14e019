..
   ----------------------------------------------------------------------------
   f30_signoff.rst
   Runs F30 and F31, release 1.2 from a clean checkout
   ----------------------------------------------------------------------------

===================================================
Runs F30 and F31: release 1.2 from a clean checkout
===================================================

1. Run
======

Runs F30 and F31 are one ``make signoff SIGNOFF_ARGS='-j 8'
DENSITY_ARGS='-j 4'``, without ``--record``, on a fresh clone of commit
``0e8fea6`` with an empty build folder and the locked limits beside it. That
commit is the first candidate ``7945ba9`` with the ECO stage that holds
clock nets (``3b07746``), the clock-wire check (``ae22348``) and the run
records. Its record holds revision A's figures of run F24 and revision B's
of run F23. Run F30 is the part that builds revision A to its filled GDS,
runs the project's checks and signs it off with the density run beside it,
and run F31 the part for revision B, as in runs F25 and F26. The whole took
241 minutes, and make's exit status was 0.

A first start of the same command on another fresh clone was stopped after
14 minutes, when the kernel killed the kit's Activ filler for memory: a
second filler, of a development build, ran beside it, and each takes about
19 GB. The clone and its build were then removed and the run started again
from an empty build, with no other filler running. The development build
(run D1 below) ran its views beside the first 70 minutes of this run, which
with the two DRC runs side by side made this run slower than runs F25 and
F26.

Revision A's final DEF and netlist equal, byte for byte, those of the
development build at the same inputs, and revision B's final DEF equals that
of run D1's ECO stage.

2. Results
==========

Both configurations end SIGNOFF PASS and compare their figures with the
committed record without ``--record``. The equivalence checks found the
final netlist of each revision equivalent to its RTL. The lines of the log
are these.

.. code-block:: text

   clock: insertion_ns     2.526 (at most 2.700) PASS          (revision A)
   clock: skew_ns          0.424 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   spares: pass  count     1848 spare cells, 20257.8 um2, 6436 registers outside the channels
   scan shift: PASS (8 chains, 3 s), log build/scan/final/sim/scan_shift.log
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 5148 s              (density run, TM2.c)
   eco: 15 nets changed, 46 beside them routed again, 54405 held     (revision B)
   eco: 0 router violations
   eco: 0 antenna violations
   eco: 61 nets routed again
   spares: pass  used      4 spares in use as listed, the rest free
   clock: insertion_ns     2.526 (at most 2.700) PASS
   clock: skew_ns          0.424 (at most 0.600) PASS
   clock wires: all 2032 clock nets keep their connections and wires PASS
   case clock_wire_moved: failed as expected: clock wires: 1 of 2032 clock nets differ FAIL
   bench sim: PASS (12 runs)
   fourstate: PASS (6147 output checks, 0 s), log build/eco/fourstate/fourstate.log
   PASS  frozen       13 of 13 items passed, 377 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 31 passed; not applicable: rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 4992 s              (density run, TM2.c)

The figures of both revisions against the first candidate's runs are given
in the following table.

.. table:: Runs F30 (revision A) and F31 (revision B)

   ==============================  ==============  ==============  ==============
   Figure                          F25 and F26     F30 (A)         F31 (B)
   ==============================  ==============  ==============  ==============
   Verdict                         PASS, 30 and    PASS, 30        PASS, 31
                                   31
   Record                          18 of 18        18 of 18        18 of 18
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
   Cells added, removed, moved     0, 0, 0 (B)                     0, 0, 0
   Nets routed again by the ECO    64 (B)                          61
   Nets rerouted (frozen check)    45 (B)                          44
   Clock nets with other wires     2 (B)                           0
   Density run                     TM2.c open      TM2.c open      TM2.c open
   ==============================  ==============  ==============  ==============

Every figure line of run F30's report equals run F25's, and every figure
line of run F31's equals run F29's, the sign-off of the same ECO stage on
the first candidate's build, but the simulators' run times. Against the
committed record, revision B's power is 68.4263 mW where run F23 recorded
68.4259 mW; every other recorded figure of revision B agrees at the record's
digits. The record was not renewed from a ``--record`` run of release 1.2's
revision B inputs, since that would have needed a full run before the
release commit. Sign-off's RTL comparison rested 270 of 22,529 compare points
on random cycles for each revision, as its note says (the coordinate
generator's blue x stage). The report excerpts are ``runs/f30_report.txt``
and ``runs/f31_report.txt``. The pictures of this build's layouts, drawn by
``scripts/layout_picture.tcl`` and ``scripts/eco_picture.tcl`` at a width of
800 pixels, are ``runs/f31_final.png`` for revision B and
``runs/f31_eco_wires.png`` for the 61 nets that the ECO routed again.
Revision A's picture came out equal, byte for byte, to
``runs/f22_final.png``, which stands for it.

.. image:: f31_eco_wires.png
   :width: 600
   :alt: Wires of the nets that the ECO routed again in revision B

3. Development run D1
=====================

Run D1 is ``make views VIEWS_RUN=D1`` on the development build at the
inputs of ``ae22348``, with the notes of ``0e8fea6``, and then revision B's
part of it by itself, made to see before the release's views run whether
the notes' figures hold for the ECO stage that holds clock nets. Each
revision's notes check failed only on the run's name in its titles (10 and
2 problems, every one a name), with every figure equal: 157 of revision A
and 18 of revision B. Nothing of it is part of the release.
