..
   ----------------------------------------------------------------------------
   v12_views.rst
   Run V12, views of both revisions on the spares layout
   ----------------------------------------------------------------------------

=====================================================
Run V12: views of both revisions on the spares layout
=====================================================

Run V12 is ``make views`` on the development build of run C3 (revision A
with spares, whose final DEF runs F22 to F24 rebuild byte for byte) and of
run M1's third attempt (revision B), on the working tree of commit
``c446021`` with the views changes of commit ``5dfbb0b`` not yet committed.
It is not a release run: the hand-off manifests say NOT A RELEASE HAND-OFF.

Revision A's views passed every check, trial and bad case up to the notes
check, which failed as it should: the notes still quoted run V11 on release
1.1's layout.

.. code-block:: text

   notes: MISMATCH sentence '3.5 + 2.198 = 5.698 ns after the edge at...': latency.slow.pix_clk.mean is 2.198 in the notes, 2.286 in run V11
   notes: 96 problems in 157 figures compared with run V11 FAIL

The figures file was then written again under this run's name, and the
notes' compared figures were renewed from it with
``scripts/renew_note_figures.py``, with the prose around them corrected by
hand. ``scripts/check_note_figures.py`` then finds all 157 figures in
agreement with run V12. Revision B's views, run next into
``build/eco/views`` with ``VIEWS_REVISION=B``, passed every check, trial and
bad case, and its manifest names revision B.

The main figures are given in the following table.

.. table:: Views of revision A (run V12) against release 1.1 (run V11)

   ======================================  ==============  ==============  ==============
   Figure                                  V11 (1.1)       V12, A          V12, B
   ======================================  ==============  ==============  ==============
   Setup with the fill, func slow          +0.533 ns       +0.500 ns       +0.500 ns
   Hold with the fill, worst               +0.127 ns       +0.116 ns       +0.116 ns
   Pixel-clock latency, slow, mean         2.198 ns        2.286 ns
   Capture points missing hold, fast       164             170
   Flops to mask in shift capture          166             169
   ======================================  ==============  ==============  ==============

Not done in this run: a views run of the release commit from a clean
checkout, and revision B's figures in the integration notes.
