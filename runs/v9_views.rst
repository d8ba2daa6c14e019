..
   ----------------------------------------------------------------------------
   v9_views.rst
   Runs E2 and V9, sign-off timing and views of the reworked tree
   ----------------------------------------------------------------------------

===================================================
Runs E2 and V9: sign-off timing and views of run C2
===================================================

1. Run E2
=========

Run E2 is ``signoff run signoff/mayapple_cac.toml --only
slack,electrical,clocks`` on the layout of run C2 (commit ``8b5b0ff``,
default four threads), before its GDS was streamed. Every item of the three
checks passes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        36 of 36 items passed, 75 s
   PASS  clocks       16 of 16 items passed, 135 s
   figures: period_ns=8.658 setup_slack_ns=0.79318 hold_slack_ns=0.14154

Its report gives ``clock_latency_ns`` 2.186, ``clock_skew_ns`` 0.161,
``port_skew_ns`` 0.081 and ``clock_slew_ps`` 38.7. Sign-off's extraction
sums 377.15 pF of wire at the rules' capacitance. An earlier build of the
same tree at 20% of capacitance margin in the global-route repair had failed
electrical on one inverter (``rebuffer2931/Y``, 302.1 fF against 300) and led
to the margin of 30%.

2. Run V9
=========

Run V9 is ``make views`` at the default four threads on the build of runs
C2 and E2, at commit ``82ba183``, whose layout inputs are those of
``8b5b0ff``, with the records and documents of the release candidate not yet
committed. It took 11 minutes and passed every check of the views, and its
manifest says that it was gathered from a tree with uncommitted changes, so
it is not the release's hand-off. The release's views are made again from a
clean checkout (run V10).

The router's extraction read 509,580 fill shapes and 421.33 pF of wire at
the rules' capacitance (471.89 pF at the slow corner, 370.77 pF at the fast
one). The clock latencies, from each model's mean latency and its clock tree
paths at the smallest slew, are given in the following table. Both modes have
the same figures.

.. table:: Clock latency after the clock pin, both modes (run V9)

   ======  =========  =======================  =========  =======================
   Corner  pix_clk    pix_clk earliest,        reg_clk    reg_clk earliest,
           mean (ns)  latest (ns)              mean (ns)  latest (ns)
   ======  =========  =======================  =========  =======================
   slow    2.198      2.072, 2.316             0.360      0.351, 0.368
   typ     1.416      1.329, 1.510             0.231      0.224, 0.237
   fast    0.982      0.910, 1.064             0.161      0.155, 0.166
   ======  =========  =======================  =========  =======================

The block's worst slack with the fill, the model check and the trial on the
routed netlist are given in the following table.

.. table:: Slack with the fill, model check and netlist trial (run V9)

   ======  ======  ============  ===========  ==================  =================
   Mode    Corner  Fill setup    Fill hold    Model check worst   Netlist trial
                   (ns)          (ns)         setup, hold (ns)    setup, hold (ns)
   ======  ======  ============  ===========  ==================  =================
   func    slow    +0.533        +0.405       -0.0037, -0.0083    +0.533, +0.405
   func    typ     +3.445        +0.231       -0.0021, -0.0033    +3.445, +0.231
   func    fast    +3.971        +0.127       -0.0016, -0.0021    +3.938, +0.127
   shift   slow    +23.062       +0.405       -0.0037, -0.0083    +23.179, +0.405
   shift   typ     +25.214       +0.231       -0.0021, -0.0033    +25.399, +0.231
   shift   fast    +26.605       +0.127       -0.0016, -0.0021    +26.649, +0.127
   ======  ======  ============  ===========  ==================  =================

Every model check passed (1,114 figures in func and 1,242 in shift, 1,322
compared each), with the worst latency difference 0.7 ps. All 12 trials on
the models and 6 on the routed netlist passed, and the routing trial routed
164 nets with no violation. The scan chains hold 943 or 944 flops on
``pix_clk`` and 76 on ``reg_clk``. The cases of the views failed as expected,
among them:

.. code-block:: text

   case model_load: failed as expected: models: func slow: output vout_valid allows 0.30000 pF, above the 0.1 pF checked FAIL
   case crossings_slow_1p08V_125C: failed as expected without 4 exceptions: hold missed at 133 of 216 capture points, worst -1.3493 ns, at no other endpoint
   case crossings_typ_1p20V_25C: failed as expected without 4 exceptions: hold missed at 149 of 216 capture points, worst -0.8976 ns, at no other endpoint
   case crossings_fast_1p32V_m40C: failed as expected without 4 exceptions: hold missed at 164 of 216 capture points, worst -0.6668 ns, at no other endpoint
   case crossings_unknown_name: failed as expected (2 lines name the missing pin)

The capture-point file lists 183 points captured by ``pix_clk`` and 33 by
``reg_clk``. The hand-off GDS has the SHA-256 ``272ab0c1...7176fad`` and
the routed netlist ``a84bb292...53fe1``.
