..
   ----------------------------------------------------------------------------
   f20_signoff.rst
   Runs F20 and F21, release 1.1 as its commit holds it
   ----------------------------------------------------------------------------

=====================================================
Runs F20 and F21: release 1.1 as its commit holds it
=====================================================

1. Cause
========

Release 1.1 was first named as commit ``d524f76``. That commit holds the
``runs/signoff.csv`` of release 1.0 (power 61.17 mW, cell area 873,057 um2).
Run F18 renewed the clone's copy with ``--record``, so run F19's record bar
compared run F18 with itself (18 of 18), and the copy was restored before run
V10. The renewed file landed only in commit ``1d50c84``. Against its own
commit's record, release 1.1 moves power by +8.5% and cell area by +2.1%,
beyond the record bar's 2%, so a plain ``make signoff`` and ``--release`` on
``d524f76`` as committed would fail the record. This was read from the files
and not run.

2. Runs
=======

Commit ``1d50c84`` adds the renewed record and the run records to
``d524f76`` and changes no input of the build. Run F20 is ``make signoff
SIGNOFF_ARGS='-j 10' DENSITY_ARGS='-j 4'``, without ``--record``, on a fresh
clone of ``1d50c84`` with an empty build folder and the locked limits beside
it. It took 83 minutes and make's exit status was 0. Run F21 is ``signoff run
signoff/mayapple_cac.toml --release -j 12`` on that build, with nothing else
writing to it, and took 18 minutes. Their figures are given in the following
table. The reports were made on another machine and are not kept here.

.. table:: Runs F20 and F21 against run F18

   ==========================  ==============  ==============  ==============
   Figure                      F18             F20             F21
   ==========================  ==============  ==============  ==============
   Verdict                     PASS, 29        PASS, 30        PASS, 30
   Record                      renewed         18 of 18        18 of 18
   Setup, worst                +0.793 ns       +0.793 ns
   Hold, worst                 +0.142 ns       +0.142 ns
   Power                       66.39 mW        66.39 mW
   Insertion delay             2.465 ns        2.465 ns
   Skew                        0.469 ns        0.469 ns
   Trunk on Metal4 and Metal5  99.8%           99.8%
   Density run                 TM2.c open      TM2.c open
   ==========================  ==============  ==============  ==============

3. Result
=========

Release 1.1 is commit ``1d50c84``. From release 1.2 on, the release commit
holds the renewed record, and the release run compares against it without
``--record``.
