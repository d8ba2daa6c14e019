..
   ----------------------------------------------------------------------------
   v15_views.rst
   Run V15, revision C's development views
   ----------------------------------------------------------------------------

========================================
Run V15: revision C's development views
========================================

Run V15 is ``make views VIEWS_RUN=V15 VIEWS_NOTES_CHECK=`` on the
development build of run F35 (commit ``1b0dc26``, gathered at ``d9000fb``,
which adds only documents). It started 90 seconds after run F35 and ran
beside it, writing only its views and hand-off folders. The notes' figure
check was left out, because the notes still held release 1.2's figures, and
``make renew-notes`` then wrote the 157 checked figures of this run into the
integration notes, which the release's views run V16 compares again. It took
17 minutes, and make's exit status was 0. Every model check, trial, chip
trial and bad case passed, 28 bad cases failing as expected, the new
``handoff_no_script`` among them. The lines of the log are these.

.. code-block:: text

   models: func slow: 1114 figures timed at 4 points, 1322 compared, all within tolerance PASS
   slack: func slow_1p08V_125C setup 0.5694 ns, hold 0.3989 ns PASS
   slack: func fast_1p32V_m40C setup 3.9863 ns, hold 0.1135 ns PASS
   slack: shift fast_1p32V_m40C setup 26.4586 ns, hold 0.1135 ns PASS
   narrow: pix_clk: 166 capture points kept, 1 of them near misses, 165 scan flops masked
   narrow: 166 of 216 capture points kept PASS
   abstract: PASS
   route trial: PASS
   case chip_bare_func_slow_1p08V_125C: failed as expected without the instance file: timing at 217 points (216 setup, 144 hold), no load limit at 74 outputs, at no other point
   figures: 164 figures of run V15 written to build/views/mayapple_cac_figures.txt PASS
   handoff: 31 files in build/handoff, revision C, built from d9000fb
   case handoff_no_script: failed as expected: handoff: 0 *derive_rules.tcl files among the views, not 1

The figures that changed against release 1.2's revision A (run V14) are
given in the following table.

.. table:: Run V14 against run V15

   =========================================  ==============  ==============
   Figure                                     V14 (rev. A)    V15 (rev. C)
   =========================================  ==============  ==============
   Setup with the fill, func slow             +0.500 ns       +0.569 ns
   Hold with the fill, worst                  +0.116 ns       +0.113 ns
   ``pix_clk`` mean latency, slow             2.286 ns        2.268 ns
   Shift capture points kept                  170 of 216      166 of 216
   Shift capture points within 10 ps alone    0               1
   Router's wire capacitance with the fill    424.63 pF       422.16 pF
   Hand-off files                             30              31
   =========================================  ==============  ==============

One capture point now comes within 10 ps of a hold miss at the typical and
fast corners without missing, and is kept in the shift exceptions for that
reason alone (Mayapple-CAC integration notes, section 7).
