..
   ----------------------------------------------------------------------------
   v3_views.rst
   Run V3, hand-off views of the layout with Metal5 strips
   ----------------------------------------------------------------------------

=========================================================
Run V3: hand-off views of the layout with Metal5 strips
=========================================================

Run V3 is ``make views`` on the final layout of run F10, in the same clone
of commit ``1b75893``, after that run's build and project checks. The
sign-off command of run F10 was cut off, with its machine, before it ended,
and left no report; run F12 repeats it. Run V3 rebuilt every view from the
layout with the Metal5 supply strips, the decap cells and the repair margin,
ran every check of the views and their bad cases, and gathered
``build/handoff`` with its manifest. It took 4.4 minutes. Nothing in the
views' scripts changed since run V2.

The strips lie inside the Metal5 bands that the abstract already obstructs
between the reserved tracks, so the abstract is the same in kind: each
reserved track stays open 0.68 um wide along the die, and the rest of
Metal5 is blocked.

.. table:: Checks of the views, run V3

   ============================  ==================================================
   Check                         Result
   ============================  ==================================================
   Abstract                      1032 reserved tracks open on Metal5, no other
                                 opening on Metal1 to Metal5, 111 supply stripes
                                 as pins on TopMetal1, 163 of 163 pins where the
                                 pin order puts them; pass
   Models, both modes, three     every figure within 10 ps, worst setup -1.3 ps
   corners                       (``vout_data[25]``, fast), worst hold -6.2 ps
                                 (``reg_wdata[4]``, slow); pass
   Trial top, R0 and MY          every port constrained or constant; worst setup
                                 +2.999 ns and hold +0.131 ns in func, +23.591 ns
                                 and +0.131 ns in shift; pass at every corner
   Routing trial                 164 nets, 0 open, 0 router violations, the
                                 crossing net on one reserved track; pass
   Bad cases                     7 abstracts, 4 trial cases and the model case,
                                 each failed as expected
   ============================  ==================================================

The mean clock arrival at the registers after the clock pin, which the
hand-off constraints carry, is given for each corner in the following table
against run V2.

.. table:: Mean clock latency, runs V2 and V3 (ns)

   ===========  ====================  ====================
   Clock        V2 slow, typ, fast    V3 slow, typ, fast
   ===========  ====================  ====================
   ``pix_clk``  2.283, 1.470, 1.022   2.308, 1.485, 1.031
   ``reg_clk``  0.383, 0.248, 0.173   0.387, 0.250, 0.174
   ===========  ====================  ====================

The hand-off folder of run V3 holds the integration notes of commit
``1b75893``, which predate the notes' figures. Run V4 repeats the views on
the layout of run F12 with the same figures, and the integration notes cite
that run. The build folder of run V3 was lost with its machine.

Not checked: the supply-connected netlist, and the top's own antenna check
across the block's edge.
