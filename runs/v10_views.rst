..
   ----------------------------------------------------------------------------
   v10_views.rst
   Run V10, the views and hand-off of release 1.1
   ----------------------------------------------------------------------------

==============================================
Run V10: the views and hand-off of release 1.1
==============================================

Run V10 is ``make views`` on the build of runs F18 and F19, in the same clean
checkout of commit ``d524f76``, after the release run and with
``runs/signoff.csv`` restored to the commit's (run F19's record). It took 13
minutes and passed every check of the views. Its manifest reads:

.. code-block:: text

   # Mayapple-CAC hand-off views
   # built from commit d524f76 on 2026-12-23T19:43:14Z

Every figure that the integration notes give from run V9 came out the same
in run V10: the latencies of each mode and corner, the block's slack with
the fill, the worst difference of each model check, the worst slack of each
netlist trial, the extraction totals (509,580 fill shapes, 421.33 pF at the
rules' capacitance) and the hold of the shift netlist without the crossing
exceptions (133, 149 and 164 of 216 capture points; -1.349, -0.898 and
-0.667 ns). The tables of run V9's record therefore hold for this run too.

Of the 27 files of the hand-off folder, 25 are identical to those of run V9.
The GDS differs only in the dates of its library and cell headers (every
other record is equal), and ``integration.rst`` is the release commit's,
where run V9 had gathered a draft of it. The routed netlist has the SHA-256
``a84bb292...53fe1`` in both.
