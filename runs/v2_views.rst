..
   ----------------------------------------------------------------------------
   v2_views.rst
   Run V2, hand-off views of the final layout
   ----------------------------------------------------------------------------

===========================================
Run V2: hand-off views of the final layout
===========================================

Run V2 is ``make views`` on the final layout of run F6, whose final DEF it
read unchanged (the same sha256), at commit ``c1cb86a``. It wrote the GDS,
the LEF abstract, the netlists, a SPEF file per corner, a timing model per
mode and corner and the hand-off constraints, ran every check of the views
and their bad cases, and gathered ``build/handoff`` with its manifest. It
took 4.7 minutes.

Two faults of the first trial on this layout were mended before V2. The
trial loaded the three corners' models into one session, while the hand-off
constraints carry one corner's clock latency, so it now times one corner a
session, as a top reading these constraints must. The functional
constraints gave ``scan_out`` no output delay, since the block holds it low
while ``scan_mode`` is low, which the model can't show, so the hand-off
constraints now tell the top of the constant. The trial's bad case of an
unconstrained port removed nothing once the constraints named the video
outputs by pattern, and now removes every video output delay.

.. table:: Checks of the views, run V2

   ============================  ==================================================
   Check                         Result
   ============================  ==================================================
   Abstract                      1032 reserved tracks open on Metal5, no other
                                 opening on Metal1 to Metal5, 55 ``VDD`` and 56
                                 ``VSS`` stripes as pins on TopMetal1, 163 of 163
                                 pins where the pin order puts them; pass
   Models, both modes, three     every figure within 10 ps, worst setup +1.8 ps
   corners                       (``scan_out[4]``, shift, slow), worst hold -6.1 ps
                                 (``reg_wdata[4]``, slow); pass
   Trial top, R0 and MY          every port constrained or constant; worst setup
                                 +2.992 ns and hold +0.131 ns in func, +23.758 ns
                                 and +0.131 ns in shift; pass at every corner
   Routing trial                 164 nets, 0 open, 0 router violations, the
                                 crossing net on one reserved track; pass
   Bad cases                     7 abstracts and 5 trial cases in the run, and the
                                 model case by ``make check-model-cases`` on the
                                 same views, each failed as expected
   ============================  ==================================================

Not checked: the supply-connected netlist, and the top's own antenna check
across the block's edge.
