..
   ----------------------------------------------------------------------------
   f35_signoff.rst
   Run F35, revision C's record renewed
   ----------------------------------------------------------------------------

=====================================
Run F35: revision C's record renewed
=====================================

1. Run
======

Run F35 is ``make signoff SIGNOFF_ARGS='-j 8 --record' DENSITY_ARGS='-j 4'``
on the development build of commit ``1b0dc26``, revision C with the port
nets held (run F34). The layout stages ran first, from the repair stage on,
as ``make final`` in about 5 minutes, and ``make gds`` then streamed the GDS
with the kit's Activ filler in 23. The sign-off target then took 66 minutes,
59 of them in the sign-off's DRC. With
``--record`` the record check is not applicable, and the run wrote revision
C's figures into ``runs/signoff.csv``. The views of this layout are run V15.

2. Results
==========

Every project check passed, and the sign-off command ended SIGNOFF PASS with
29 checks passed. The density run beside it passed every rule but TM2.c,
which is pending for the chip. The lines of the log are these.

.. code-block:: text

   clock: insertion_ns     2.510 (at most 2.700) PASS
   clock: skew_ns          0.432 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   padding: 12980 cells of 19 listed masters checked, 0 violations
   spares: pass  count     1896 spare cells, 20784.0 um2, 6436 registers outside the channels
   reserved: 150540 shapes on Metal5 checked, 0 violations
   chip layers: TopVia2    0 shapes
   chip layers: TopMetal2  0 shapes
   PASS  electrical   19 of 19 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  ir           2 of 2 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 3539 s
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 2914 s              (density run, TM2.c)

The recorded figures are given against release 1.2's revision A (run F30)
in the following table.

.. table:: Run F30 against run F35

   ===============================  ==============  ==============
   Figure                           F30 (rev. A)    F35 (rev. C)
   ===============================  ==============  ==============
   Setup slack                      +0.731 ns       +0.797 ns
   Hold slack                       +0.131 ns       +0.136 ns
   Power                            68.43 mW        69.37 mW
   Cell area                        916,836 um2     919,821 um2
   Cells after synthesis            43,891          43,683
   Placed cells                     55,213          55,222
   Spare cells                      1,848           1,896
   Wire length                      2,724,190 um    2,711,330 um
   Pixel-clock insertion, skew      2.526, 0.424    2.510, 0.432
   IR drop, VDD and VSS             0.110%, 0.124%  0.104%, 0.095%
   Mutants caught, all and control  29/30, 19/20    29/30, 18/20
   ===============================  ==============  ==============

The new survivor, mutant 108, inverts the solver's sign flag at a start,
where the design keeps it. The ``MAGNITUDE`` state writes that flag before
every ``ROUND`` that reads it, so no input can tell the two apart
(Mayapple-CAC verification, section 2). The picture ``runs/f35_final.png``
is drawn from this run's final DEF, and ``runs/f35_report.txt`` is an excerpt
of its report.
