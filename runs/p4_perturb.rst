..
   ----------------------------------------------------------------------------
   p4_perturb.rst
   Run P4, clock tree with pix_rst_n moved
   ----------------------------------------------------------------------------

=======================================
Run P4: clock tree with pix_rst_n moved
=======================================

Run R4 found that moving ``pix_rst_n`` alone by 20 um swung the clock tree to
2.745 ns of insertion delay and 0.683 ns of skew, which failed the targets.
Run P4 repeats that change on the reworked tree of run C2. It is
``make perturb-clock`` at the default four threads on commit ``8b5b0ff``: the
committed pin order with ``pix_rst_n`` moved 20.16 um north (from 49.77 to
69.93 um, the nearest Metal3 track to 20 um), every other input the same,
built from the floorplan to the final layout in ``build/perturb`` and
measured by the clock check at the slow corner with the fill. The committed
pin order stays as it is.

The figures of both runs are given in the following table.

.. table:: Run C2 against run P4

   ==========================================  ============  ============
   Figure                                      C2            P4
   ==========================================  ============  ============
   ``pix_rst_n`` pin centre (y)                49.77 um      69.93 um
   Insertion delay, slow corner with the fill  2.465 ns      2.493 ns
   Skew, slow corner with the fill             0.469 ns      0.469 ns
   Trunk wire on Metal4 and Metal5             99.8%         99.8%
   Insertion delay and skew, clocked layout    2.378, 0.427  2.428, 0.425
   Setup, hold after detailed routing (flow)   +0.77, +0.14  +0.82, +0.13
   ==========================================  ============  ============

.. code-block:: text

   clock: latest  2.493 ns at u_corr.scaled_diff\[0\]\[4\]\[2\]\[3\]$_DFF_PN0_/CLK
   clock: earliest 2.024 ns at u_regs.next_height_m1\[6\]$_DFFE_PN1P_/CLK
   clock: insertion_ns     2.493 (at most 2.700) PASS
   clock: skew_ns          0.469 (at most 0.600) PASS
   clock: trunk_share      0.998 (at least 0.950) PASS

Placement moved enough to change the taps' sink counts by up to 40, but the
tree kept its figures within 0.03 ns, and both stay inside the design aim of
2.6 and 0.5 ns. Only the clock check and the flow's own timing were run on
this layout; it was not streamed to GDS or signed off.
