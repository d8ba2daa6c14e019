..
   ----------------------------------------------------------------------------
   c3_clock.rst
   Run C3, spare cells and the tree balanced at its check's view
   ----------------------------------------------------------------------------

==============================================================
Run C3: spare cells and the tree balanced at its check's view
==============================================================

1. Cause
========

Revision A gains spare cells (Mayapple-CAC specification, section 10.7),
which move placement, so the pixel-clock tree is built again and must keep
the aims of release 1.1 at the true slow corner (insertion at most 2.60 ns,
skew at most 0.50 ns). A reading of the clock stage found three faults:

- A leaf pad stood at its load's origin. For the one-sink groups of the east
  taps the load is an SRAM's ``A_CLK``, about 386 um from the macro's
  origin.
- The first pad of each tap assumed a delay of 0.10 ns, and the leaf pads
  one of 0.11 ns.
- The leaf balance after routing ran on the flow's plain extraction without
  the fill, while the check judges at 1.12 times the capacitance with the
  fill, and the 31 ps of skew margin of release 1.1 was less than one pad.

2. Fix
======

Every pad now stands at the pin it drives, and every pad delay is measured
by a first pad on the earliest tap or group. The route stage draws the metal
fill for its view of the clock, extracts with it, scales the capacitance by
1.12 and takes the fill out again before it routes the pads. A trim of the
leaf buffers by size, tried once on top, moved the groups further apart
(2.295 to 2.439 ns, from 2.318 to 2.424), because a smaller buffer also
speeds its neighbours through its smaller input, and was not kept.

3. Runs
=======

Run C3 is ``make final`` and ``make check-clock`` on the working tree of
commit ``3df226f``, at eight threads. A fresh clone of that commit at four
threads (run F22) rebuilds its final DEF byte for byte. The stages' lines
are these.

.. code-block:: text

   place: 77 spare groups, 1848 cells, 20257.8 um2, 186 by 204 um grid over 6345 registers
   clock: pad delay 0.113 ns, measured on tap east_north
   clock: leaf pad delay 0.100 ns, measured on clkbuf_leaf_0_clock_trunk_west_north_5/A
   clock: leaf round 2, 72 pads, groups from 2.233 to 2.337 ns
   route: 900 leaf groups from 2.284 to 2.414 ns at the check's view
   route: pad delay 0.103 ns, measured on clkbuf_leaf_9_u_regs__0037_/A
   route: round 1, groups from 2.312 to 2.414 ns, target 2.414 ns
   clock: latest  2.526 ns at u_linebuf.column\[8\]$_DFF_PN0_/CLK
   clock: earliest 2.102 ns at u_lsq.u_solver.quotient\[0\]$_DFFE_PN0P_/CLK

The clock figures at the slow corner with the fill are given in the
following table, for release 1.1 and for the steps of this run.

.. table:: Pixel clock at the slow corner with the fill

   ==============================================  =========  ========  ======
   Layout                                          Insertion  Skew      Trunk
   ==============================================  =========  ========  ======
   Release 1.1 (runs C2 and F18)                   2.465 ns   0.469 ns  99.8%
   Spares, the balance of release 1.1              2.559 ns   0.489 ns  99.8%
   Spares, pads at pins, measured, check's view    2.559 ns   0.460 ns  99.8%
   As above, with the trim of leaf buffers         2.559 ns   0.468 ns  99.6%
   Spares with their diodes (committed, C3, F22)   2.526 ns   0.424 ns  99.7%
   ==============================================  =========  ========  ======

The committed tree meets the aims with 74 ps of insertion and 76 ps of skew
to spare, against 135 and 31 ps in release 1.1. The earliest sinks are the
least-squares solver's registers behind their clock gate, and the latest the
window and the line buffers' column registers, so the spread is the pad step
(about 0.10 ns at the check's view) and not one slow tree. Two spare layouts
that differ by the diodes alone moved insertion by 33 ps and skew by 36 ps,
which is the margin's scale.

4. Perturbation and gaps
========================

The balance's view of the fill is drawn before the supply strips and the
filler cells, so the last fill differs from it near them. The clock check
on the final layout is the judge. Run P5 is ``make perturb-clock`` on the
flow of this run at commit ``a5e1c49`` (``pix_rst_n`` moved 20.16 um, as
in run P4), and its final layout reads 2.483 ns and 0.410 ns, so the
margin holds for that move. P5 had the clock check and the flow's timing
only, not a sign-off.
