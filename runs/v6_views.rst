..
   ----------------------------------------------------------------------------
   v6_views.rst
   Run V6, views with the fill and plain hand-off constraints
   ----------------------------------------------------------------------------

============================================================
Run V6: views with the fill and plain hand-off constraints
============================================================

Run V6 is the views recipe of commit ``0d63b3e`` on the final layout of run
F12 (layout inputs of ``1b75893``), with the prerequisites of ``make views``
taken as built so that no flow stage was rerun. It took 5.8 minutes. Its
three changes against run V4 are the parasitics, the hand-off constraints and
the range of the model check.

1. Parasitics with the fill
===========================

The final DEF and a copy of it without its 509,295 fill shapes were each
extracted by both tools with the same rules, at the rules' capacitance, and
timed in OpenROAD at the slow corner (x1.12) with the block's functional
constraints. The results are listed in the following table.

.. table:: Extraction with and without the fill (F12 layout)

   =========================  ====  ============  ==========  =========
   Extraction                 Fill  Wire (pF)     Setup (ns)  Hold (ns)
   =========================  ====  ============  ==========  =========
   OpenROAD, as sign-off's    no    378.14        +0.751      +0.405
   OpenROAD, as sign-off's    yes   378.14        +0.751      +0.405
   The router's               no    395.86        +0.649      +0.406
   The router's               yes   421.53        +0.596      +0.391
   =========================  ====  ============  ==========  =========

Only the router's extraction reads the fill, which adds 25.67 pF to ground
and takes 0.053 ns of setup, as run D1 found (0.047 ns). The views' SPEF
files now come from it, and ``scripts/extract_corners.tcl`` fails on a
layout without fill. The block's worst slack on these files, timed with its
own constraints (``make fill-slack``), is listed in the following table.

.. table:: Worst slack with the fill (run V6)

   ======  ======  ==========  =========
   Mode    Corner  Setup (ns)  Hold (ns)
   ======  ======  ==========  =========
   func    slow    +0.596      +0.391
   func    typ     +3.488      +0.234
   func    fast    +4.039      +0.125
   shift   slow    +23.163     +0.391
   shift   typ     +25.365     +0.234
   shift   fast    +26.534     +0.125
   ======  ======  ==========  =========

2. Hand-off constraints and model check
=======================================

The hand-off constraints are six plain SDC files, one for each mode and
corner, and the trial top and the model check read one of them in each
session. The model check times every input at a transition of 0 and at its
max_transition (2.503 to 2.507 ns) and every output at 0 and 0.1 pF. Lines
of its logs are given below, and its results in the table after them.

.. code-block:: text

   models: func slow: 1114 figures timed at 4 points, 1322 compared, all within tolerance PASS
   models: func slow: all   hold   worst -0.0073 ns at reg_addr[0] (block 0.3833, model 0.3760)
   models: shift slow: 1242 figures timed at 4 points, 1322 compared, all within tolerance PASS

.. table:: Model check (run V6), model less block, worst at any port and point

   ======  ======  =============  ==========  ==========  ==========  ======
   Mode    Corner  Figures timed  Setup (ns)  Hold (ns)   Latency     Result
                                                          (ns)
   ======  ======  =============  ==========  ==========  ==========  ======
   func    slow    1114           -0.0034     -0.0073     -0.0002     pass
   func    typ     1114           -0.0029     -0.0035     +0.0006     pass
   func    fast    1114           -0.0022     -0.0020     +0.0002     pass
   shift   slow    1242           -0.0054     -0.0073     -0.0002     pass
   shift   typ     1242           -0.0029     -0.0035     +0.0006     pass
   shift   fast    1242           -0.0022     +0.0021     +0.0002     pass
   ======  ======  =============  ==========  ==========  ==========  ======

A trial at the models' own max_capacitance of 0.3 pF, on the same models,
passed at the slow and typical corners (worst -9.6 ps, hold of
``reg_rdata[14]``) and failed at the fast corner in both modes on the hold of
``reg_rdata[14]``, -10.0 and -10.1 ps, with the model the more pessimistic.
The block therefore states 0.1 pF as the largest output load that the top
may present.

Every trial top passed, R0 and MY, both modes and every corner (worst
func setup +2.921 ns and hold +0.134 ns), and so did the routing trial (164
nets, 0 violations). Every bad case failed as expected: the model with an
edited arc at all four points, seven abstract cases, six trial cases (the
new ones a variable and an expression in the constraints), and the routing
case. The hand-off folder holds 23 files, its manifest naming ``0d63b3e``.

3. Open
=======

The slack with the fill is lower than sign-off's by more than the fill,
because the router's extraction reads 4.7% more wire capacitance without the
fill, and OpenROAD's timer read sign-off's own parasitics at +0.751 ns of
setup against sign-off's +0.831 ns. The views of the release build are run
V7.
