..
   ----------------------------------------------------------------------------
   p6_perturb.rst
   Run P6, revision C's clock tree with pix_rst_n moved
   ----------------------------------------------------------------------------

====================================================
Run P6: revision C's clock tree with pix_rst_n moved
====================================================

Run P6 is ``make perturb-clock`` on revision C: the committed pin order with
``pix_rst_n`` moved 20.16 um north, built from the floorplan to the final
layout in ``build/perturb`` and measured by the clock check at the slow
corner with the fill.

Its first attempt, on commit ``1b0dc26``, stopped in the clock stage.

.. code-block:: text

   clock: 889 leaf groups, latest 2.292 ns, earliest 1.993 ns
   clock: leaf pad delay 0.000 ns, measured on clkbuf_leaf_2_u_lsq__00012_/A
   Error: clock.tcl, 397 clock: a leaf pad on clkbuf_leaf_2_u_lsq__00012_/A did not delay it

The stage measures a pad's delay by asking for one pad on the earliest leaf
group, with a target exactly one step of 1.0 ns above the group. The count is
``floor((target - high) / step + 1 - round)`` with ``round = 1.0``, and
``(high + 1.0) - high`` came to just under 1.0 in floating point for this
group's arrival (1.992595 ns), so the count was 0 and no pad was put in. The
same expression in the route stage's measurement has the same hazard. The fix
puts the target one and a half steps above the group in both stages, which
gives one pad whatever the rounding, and changes nothing where the count was
already one. With it the stage measured 0.105 ns on the same pin. On revision C's own
layout the measuring pad was already one, and ``make final`` with the fix
gives a final DEF and netlist equal, byte for byte, to those of run F35,
which was built without it. The fix is commit ``06804f3``, and run P6 ran at
the default four threads.

The figures are given in the following table, against revision C's own
layout (run F35).

.. table:: Run F35 against run P6

   ==========================================  ============  ============
   Figure                                      F35           P6
   ==========================================  ============  ============
   ``pix_rst_n`` pin centre (y)                49.77 um      69.93 um
   Insertion delay, slow corner with the fill  2.510 ns      2.490 ns
   Skew, slow corner with the fill             0.432 ns      0.435 ns
   Trunk wire on Metal4 and Metal5             99.7%         99.6%
   Setup, hold after detailed routing (flow)   +0.71, +0.13  +0.59, +0.14
   ==========================================  ============  ============

.. code-block:: text

   clock: latest  2.490 ns at u_corr.scaled_diff\[0\]\[2\]\[2\]\[0\]$_DFF_PN0_/CLK
   clock: earliest 2.055 ns at u_regs.act_k2_red\[13\]$_DFF_PN0_/CLK
   clock: insertion_ns     2.490 (at most 2.700) PASS
   clock: skew_ns          0.435 (at most 0.600) PASS
   clock: trunk_share      0.996 (at least 0.950) PASS

Only the clock check and the flow's own timing were run on this layout. It
was not streamed to GDS or signed off.
