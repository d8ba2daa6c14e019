..
   ----------------------------------------------------------------------------
   v14_views.rst
   Run V14, release 1.2's views of both revisions
   ----------------------------------------------------------------------------

==============================================
Run V14: release 1.2's views of both revisions
==============================================

Run V14 is ``make views`` on the build of runs F30 to F33, a fresh clone of
commit ``0e8fea6``. It started while runs F32 and F33 were in their last 15
and 20 minutes, to save time, and wrote only its views and hand-off folders;
nothing that the release runs read was built again. It builds revision A's
views into ``build/views`` and ``build/handoff``, then revision B's into
``build/eco/views`` and ``build/eco/handoff``, each checked against the
integration notes' figures of its own revision. It took 64 minutes, and
make's exit status was 0.

The lines of the log are these.

.. code-block:: text

   models: func slow: 1114 figures timed at 4 points, 1322 compared, all within tolerance PASS
   slack: func slow_1p08V_125C setup 0.5004 ns, hold 0.4090 ns PASS
   slack: func fast_1p32V_m40C setup 3.9533 ns, hold 0.1177 ns PASS
   slack: shift fast_1p32V_m40C setup 26.4708 ns, hold 0.1162 ns PASS
   narrow: 170 of 216 capture points kept PASS
   abstract: PASS
   route trial: PASS
   case chip_bare_func_slow_1p08V_125C: failed as expected without the instance file: timing at 217 points (216 setup, 147 hold), no load limit at 74 outputs, at no other point
   figures: 164 figures of run V14 written to build/views/mayapple_cac_figures.txt PASS
   notes: 157 figures of revision A in doc/integration.rst agree with run V14 PASS
   case notes_lower_setup: failed as expected: 1 figures differ
   case notes_old_latency: failed as expected: 2 figures differ
   handoff: 30 files in build/handoff, revision A, built from 0e8fea6
   slack: func slow_1p08V_125C setup 0.5004 ns, hold 0.4090 ns PASS        (revision B)
   slack: shift fast_1p32V_m40C setup 26.4699 ns, hold 0.1162 ns PASS
   narrow: 171 of 216 capture points kept PASS
   notes: 18 figures of revision B in doc/integration.rst agree with run V14 PASS
   handoff: 30 files in build/eco/handoff, revision B, built from 0e8fea6

Every model check, trial, chip trial and bad case of both revisions passed
or failed as expected, with 61 bad cases in all. The hand-off manifests
name the revision and commit ``0e8fea6`` with no uncommitted change. The
notes' figures were written from run V12 and checked here, not renewed: each
figure that the notes quote from a views run equals this run's figures file
for its revision, 157 for revision A and 18 for revision B. The
development run D1 (``runs/f30_signoff.rst``) had given the same figures
under its own name. The main figures are given in the following table.

.. table:: Views of release 1.2 (run V14)

   ======================================  ==============  ==============
   Figure                                  Revision A      Revision B
   ======================================  ==============  ==============
   Setup with the fill, func slow          +0.500 ns       +0.500 ns
   Hold with the fill, worst               +0.116 ns       +0.116 ns
   Capture points kept in shift            170 of 216      171 of 216
   Hand-off files                          30              30
   ======================================  ==============  ==============

Not checked here: the notes' prose beyond the figures that the check
compares was read, not generated.
