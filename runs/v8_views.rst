..
   ----------------------------------------------------------------------------
   v8_views.rst
   Runs V7 and V8, the views of the release build
   ----------------------------------------------------------------------------

================================================
Runs V7 and V8: the views of the release build
================================================

Run V7 was ``make views`` on the build of run F16 at commit ``c252217``,
right after the release run F17. It stopped in the model check at the slow
corner of both modes, before any other check of the views:

.. code-block:: text

   models: func slow could not be checked: slew 2.50347 at reg_clk is outside the model's table FAIL

The model prints ``reg_clk``'s max_transition to five decimals (2.50347 ns)
and the last index of its clock tree path table to six (2.503468 ns), and the
check allowed 1 fs between them. Commit ``f386925`` allows 10 fs, and run V8
is ``make views`` on the same build at that commit, with no flow stage rerun.

Every check of run V8 passed: the six model checks at the four points of the
port range, the block's slack with the fill, the abstract, the trial tops in
R0 and MY at every mode and corner, the routing trial, and every bad case.
Its results are listed in the following tables.

.. table:: Model check (run V8), model less block, worst at any port and point

   ======  ======  =============  ==========  ==========  ======
   Mode    Corner  Figures timed  Setup (ns)  Hold (ns)   Result
   ======  ======  =============  ==========  ==========  ======
   func    slow    1114           -0.0034     -0.0074     pass
   func    typ     1114           -0.0028     -0.0035     pass
   func    fast    1114           -0.0022     -0.0015     pass
   shift   slow    1242           -0.0060     -0.0074     pass
   shift   typ     1242           -0.0028     -0.0035     pass
   shift   fast    1242           -0.0022     +0.0017     pass
   ======  ======  =============  ==========  ==========  ======

.. table:: Worst slack with the fill (run V8)

   ======  ======  ==========  =========
   Mode    Corner  Setup (ns)  Hold (ns)
   ======  ======  ==========  =========
   func    slow    +0.589      +0.385
   func    typ     +3.507      +0.231
   func    fast    +4.027      +0.120
   shift   slow    +23.000     +0.385
   shift   typ     +25.278     +0.231
   shift   fast    +26.487     +0.120
   ======  ======  ==========  =========

The hand-off folder's manifest names ``f386925-dirty``, since the build's
``runs/signoff.csv`` holds the figures that run F16 recorded, which the
commits after the release add.
