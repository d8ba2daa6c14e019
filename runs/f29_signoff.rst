..
   ----------------------------------------------------------------------------
   f29_signoff.rst
   Runs M2 and F29, revision B with clock nets held
   ----------------------------------------------------------------------------

=================================================
Runs M2 and F29: revision B with clock nets held
=================================================

1. Cause
========

The ECO stage of the first candidate for release 1.2 routed again every net with lower wires alone whose
wire box came within 2 um of a used spare. Three leaf nets of the
pixel-clock tree (``clknet_leaf_43`` to ``clknet_leaf_45`` of
``clock_trunk_west_lower_5``, 9 pins each, the first of them clocking read
data flops of the register interface and ``spare_10_flop``) were among them, and two came out of run
F26 with other Metal2 and Metal3 wires than revision A's. Sign-off's frozen
check compares the tree's cells and connections and the masks from Via3 up,
so it passed, and the clock check gave revision A's figures. The tree was
still no longer wired as it was balanced.

2. Runs
=======

Run M2 is the ECO stage with clock nets held as fixed metal (commit
``3b07746``), on a copy of revision A's final layout of run F25 (its final
DEF equal byte for byte) in the development build. Run F29 is ``make
signoff-eco SIGNOFF_ARGS='-j 5' DENSITY_ARGS='-j 2'`` on that build, at the
same commit, beside the release runs. The new clock-wire check of commit
``ae22348`` was run on both revision B layouts afterwards. The lines of the
logs are these.

.. code-block:: text

   eco: 15 nets changed, 46 beside them routed again, 54405 held      (M2)
   eco: 0 router violations
   eco: 0 antenna violations
   eco: 61 nets routed again
   clock: insertion_ns     2.526 (at most 2.700) PASS                 (F29)
   clock: skew_ns          0.424 (at most 0.600) PASS
   PASS  frozen       13 of 13 items passed, 262 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac_eco: 31 passed; not applicable: rebuilt, levels, faults
   clock wires: 2 of 2032 clock nets differ FAIL                      (run F26's layout)
   clock wires: all 2032 clock nets keep their connections and wires PASS   (run M2's layout)

The figures are given in the following table.

.. table:: Revision B with clock nets held (F29) against the candidate's (F26)

   ==============================  ==============  ==============
   Figure                          F26             F29
   ==============================  ==============  ==============
   Verdict                         PASS, 31        PASS, 31
   Nets routed again by the ECO    64              61
   Nets rerouted (frozen check)    45              44
   Clock nets with other wires     2               0
   Setup, worst                    +0.731 ns       +0.731 ns
   Hold, worst                     +0.131 ns       +0.131 ns
   Power                           68.43 mW        68.43 mW
   Insertion delay, skew           2.526, 0.424    2.526, 0.424
   ==============================  ==============  ==============

3. Result
=========

The stage now keeps every clock net's wires, at no cost in routing or
timing, and ``make check-eco`` holds it to that with its bad case. The
report excerpt is ``runs/f29_report.txt``. Not run for this stage here: a
clean-checkout ``make signoff``, a release run, and revision B's views. Those
are release 1.2's runs, which hold the fix.
