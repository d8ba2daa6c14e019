..
   ----------------------------------------------------------------------------
   v4_views.rst
   Run V4, hand-off views of the signed-off build
   ----------------------------------------------------------------------------

===================================================
Run V4: hand-off views of the sign-off build F12
===================================================

Run V4 is ``make views`` on the final layout of run F12, in the same clone,
right after that run's sign-off. It rebuilt every view, ran every check of
the views and their bad cases, and gathered ``build/handoff`` with its
manifest. It took 6.7 minutes. Nothing in the views' scripts changed since
run V2. The layout is that of run V3, built again from the same inputs, and
every figure below is the same as in run V3.

.. table:: Checks of the views, run V4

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
   Bad cases                     7 abstracts, 4 trial cases, the routing case
                                 and the model case, each failed as expected
   ============================  ==================================================

The mean clock arrival at the registers after the clock pin, which the
hand-off constraints carry, is 2.308, 1.485 and 1.031 ns for ``pix_clk`` at
the slow, typical and fast corners, and 0.387, 0.250 and 0.174 ns for
``reg_clk``. The integration notes give these figures, the earliest and
latest arrivals and the model check of each mode and corner from this run.

The manifest of the hand-off folder names its commit as ``eb91ea3-dirty``:
the sign-off's ``--record`` had just rewritten ``runs/signoff.csv`` in the
clone, and no other file differed from that commit. The views are built
from no file that the record touches. A ``make views`` at a clean checkout
names its commit alone.

Not checked: the supply-connected netlist, and the top's own antenna check
across the block's edge.
