..
   ----------------------------------------------------------------------------
   v16_views.rst
   Run V16, release 1.3's views
   ----------------------------------------------------------------------------

=============================
Run V16: release 1.3's views
=============================

Run V16 is ``make views`` on the build of run F36, a fresh clone of commit
``6b6abab`` with a clean tree. It started once that build's GDS was written
and ran beside run F36's project checks and sign-off, writing only its views
and hand-off folders. Nothing that run F36 read was built again. It took 13
minutes, and make's exit status was 0. Every model check, trial, chip trial
and bad case passed, 30 bad cases failing as expected, and the notes' check
found the 157 figures that they take from run V15 equal to this run's. Its
figures file equals run V15's but for the run's name. The lines of the log
are these.

.. code-block:: text

   models: func slow: 1114 figures timed at 4 points, 1322 compared, all within tolerance PASS
   slack: func slow_1p08V_125C setup 0.5694 ns, hold 0.3989 ns PASS
   slack: func fast_1p32V_m40C setup 3.9863 ns, hold 0.1135 ns PASS
   slack: shift fast_1p32V_m40C setup 26.4586 ns, hold 0.1135 ns PASS
   narrow: 166 of 216 capture points kept PASS
   abstract: PASS
   route trial: PASS
   figures: 164 figures of run V16 written to build/views/mayapple_cac_figures.txt PASS
   notes: 157 figures in doc/integration.rst agree with run V16 PASS
   case notes_lower_setup: failed as expected: 1 figures differ
   case notes_old_latency: failed as expected: 2 figures differ
   handoff: 31 files in build/handoff, revision C, built from 6b6abab
   case handoff_no_script: failed as expected: handoff: 0 *derive_rules.tcl files among the views, not 1

The hand-off manifest names revision C and commit ``6b6abab``, and lists
the rule script ``derive_rules.tcl`` beside ``rules.tcl`` and ``rules.rst``.
Run alone from the hand-off folder, outside the repository, as
``PDK_ROOT=... tclsh derive_rules.tcl OUT_DIR``, the script wrote a
``rules.tcl`` equal, byte for byte, to the one in the folder.
