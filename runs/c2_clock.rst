..
   ----------------------------------------------------------------------------
   c2_clock.rst
   Run C2, pixel-clock tree reworked for margin
   ----------------------------------------------------------------------------

============================================
Run C2: pixel-clock tree reworked for margin
============================================

1. Cause
========

The clock check had measured the tree with the extraction rules' nominal
capacitance and without the metal fill. Measured at the slow corner as
sign-off defines it (capacitance at 1.12 times the rules' value, the fill in,
the slow Liberty and the functional mode's 5% derates), the layout of run F16
has 2.615 ns of insertion delay and 0.553 ns of skew, against targets of 2.7
and 0.6 ns and a design aim of 2.6 and 0.5 ns.

The per-tap arrivals of that layout are given in the following table, with
the earliest early and the latest late arrival of each tap's sinks.

.. table:: Taps of run F16 at the slow corner with the fill

   ==============  =====  =========  ========
   Tap             Sinks  Early      Late
   ==============  =====  =========  ========
   middle_spine    3,077  2.216 ns   2.615 ns
   east_spine      1,424  2.251 ns   2.576 ns
   west_spine      1,859  2.122 ns   2.515 ns
   middle_north       64  2.173 ns   2.559 ns
   middle_south       64  2.129 ns   2.517 ns
   west_north         61  2.062 ns   2.484 ns
   west_south         61  2.135 ns   2.517 ns
   east_north          1  2.251 ns   2.530 ns
   east_south          1  2.162 ns   2.429 ns
   ==============  =====  =========  ========

Each group of sinks under one leaf driver was tight (10 to 100 ps), but the
groups lay up to 0.3 ns apart. Arrivals through the tree showed three causes:

- The middle spine tap clocked 3,077 sinks over about 1,000 by 650 um, and its
  tree took 1.3 ns below the tap. Every other tap was padded up to it.
- The trees behind the 33 clock gates sat up to 0.2 ns away from the free
  trees of their tap. The kit has one clock gate, ``sg13g2_slgcp_1``, whose
  output took 0.36 ns into the root of the window gate's tree, and that gate
  stood at the west end of its 590 registers.
- The route stage padded whole taps by the middle of their range with
  ``sg13g2_buf_8`` steps of about 0.145 ns on extraction. One pad on the
  middle spine tap overshot the target and made it the latest tap.

The tree therefore had no margin at the true corner, and any change that
moved a pad decision or a gate's tree by one step moved the skew by 0.1 to
0.15 ns, which is the swing that run R4 saw.

2. Attempts
===========

Three trees were built from the same placement and judged by the clock check
at the slow corner with the fill, on the final layout.

.. table:: Attempts

   ===  ============================================================  =========  ========  ======
   No.  Tree                                                          Insertion  Skew      Result
   ===  ============================================================  =========  ========  ======
   1    The released taps, with each leaf group padded up to the      2.679 ns   0.487 ns  fails
        latest by ``sg13g2_buf_2`` pads once 0.7 of a pad's delay
        early, in the clock and route stages
   2    10 logic taps, clock gates at the middle of their registers   2.775 ns   0.506 ns  fails
        with a ``sg13g2_buf_16`` at their output, leaf pads of
        ``sg13g2_buf_8``, taps still aligned on their middle
   3    As 2, with taps aligned on their latest sink and never        2.465 ns   0.469 ns  meets
        padded past the latest tap, fanout splitting before the
        balance, leaf pads only where a whole pad fits, and the
        tree built from ``sg13g2_buf_8`` and ``sg13g2_buf_16``
   ===  ============================================================  =========  ========  ======

Attempts 1 and 2 cut the spread but raised the insertion delay, since every
pad that overshot its target and every split buffer put in after the balance
raised the latest group. In attempt 2 the tree builder also chose
``sg13g2_buf_2`` and ``sg13g2_buf_4`` in the tap trees, whose delay the fill
stretched by up to 0.1 ns more than that of the larger buffers, so the
balance on the route stage's extraction (without fill) did not hold at the
true corner. Attempt 3 is the committed flow (commit ``8b5b0ff``).

3. Result
=========

Run C2 is ``make final`` and ``make check-clock`` at the default four
threads on commit ``8b5b0ff``, from the synthesized netlist of release 1.0,
whose RTL is unchanged. The clock stage pads 369 leaf groups on estimates
(282 and 87 pads in two rounds), and the route stage 5 more on extraction,
where the 898 leaf groups then lie between 2.153 and 2.256 ns. The final
layout has 33 gate drivers and 374 leaf pads.

The per-tap arrivals of run C2 are given in the following table.

.. table:: Taps of run C2 at the slow corner with the fill

   ==================  =====  =========  ========
   Tap                 Sinks  Early      Late
   ==================  =====  =========  ========
   west_upper            651  2.011 ns   2.382 ns
   west_lower            724  1.996 ns   2.372 ns
   quarter_west_upper    563  2.037 ns   2.352 ns
   quarter_west_lower    458  2.015 ns   2.400 ns
   middle_upper          723  2.065 ns   2.372 ns
   middle_lower          529  2.041 ns   2.407 ns
   quarter_east_upper    728  2.068 ns   2.364 ns
   quarter_east_lower  1,138  2.080 ns   2.459 ns
   east_upper            620  2.160 ns   2.465 ns
   east_lower            226  2.159 ns   2.461 ns
   west_north             61  2.047 ns   2.344 ns
   west_south             61  2.039 ns   2.336 ns
   middle_north           64  2.095 ns   2.411 ns
   middle_south           64  2.092 ns   2.402 ns
   east_north              1  2.153 ns   2.427 ns
   east_south              1  2.153 ns   2.428 ns
   ==================  =====  =========  ========

.. code-block:: text

   clock: latest  2.465 ns at u_corr.pair_sum\[1\]\[3\]\[1\]\[10\]$_DFF_PN0_/CLK
   clock: earliest 1.996 ns at u_regs.manual_k1_red\[7\]$_DFFE_PN0P_/CLK
   clock: insertion_ns     2.465 (at most 2.700) PASS
   clock: skew_ns          0.469 (at most 0.600) PASS
   clock: trunk_share      0.998 (at least 0.950) PASS

The main figures before and after are given in the following table. Timing
is the flow's own after detailed routing; the sign-off figures of this layout
are those of run F18.

.. table:: Run F16 against run C2

   =============================================  ============  ============
   Figure                                         F16           C2
   =============================================  ============  ============
   Insertion delay, slow corner with the fill     2.615 ns      2.465 ns
   Skew, slow corner with the fill                0.553 ns      0.469 ns
   Insertion delay and skew, clocked layout       2.507, 0.546  2.378, 0.427
   Setup, hold after detailed routing (flow)      +0.80, +0.13  +0.77, +0.14
   Cells at placement                             49,146        49,146
   =============================================  ============  ============

The skew is 0.031 ns inside the aim of 0.5 ns. Of the 0.469 ns, about
0.22 ns is the difference between the 5% late and early derates over an
insertion delay of 2.2 to 2.5 ns, and the remainder is the residue of whole
pads (up to one pad of about 0.1 ns) and the fill, which the route stage's
balance does not see.

4. Not checked here
===================

The balance runs on the flow's extraction without the fill, because the fill
is drawn after the last routing change. The clock check is the only view of
the fill's effect on the tree.
