..
   ----------------------------------------------------------------------------
   v1_views.rst
   Run V1, timing models by mode and corner
   ----------------------------------------------------------------------------

=========================================
Run V1: timing models by mode and corner
=========================================

The views had one nominal SPEF file for every corner and timing models of the
functional mode alone. Sign-off times the slow corner at 1.12 times the
extracted capacitance and the fast corner at 0.88 times, so the slow model's
setup and clock-to-output arcs were kinder than what was signed off, and a top
that stitches the scan chains could not time shift. Run V1 built the views on
the layout of run F5 at commit ``c113c4b``, with a SPEF file per corner made
as sign-off makes it and a model per mode and corner, each from its own
corner's SPEF in a session of its own. It took 4.3 minutes.

The model check times the routed block and the model under the same hand-off
constraints and compares the worst setup and hold slack and the clock latency
at every port. The largest differences, model slack minus block slack, are
given in the following table.

.. table:: Model against block, run V1 (ns)

   ===========  =======  ==============================  =======  ============
   Mode         Corner   Setup                           Hold     Mean latency
   ===========  =======  ==============================  =======  ============
   func         slow     -0.0013                         -0.0073  -0.0007
   func         typ      -0.0010                         -0.0031  -0.0005
   func         fast     -0.0013                         -0.0017  -0.0003
   shift        slow     +0.0620 (``scan_out[2]``)       -0.0073  -0.0007
   shift        typ      +0.0262 (``scan_out[1]``)       -0.0031  -0.0005
   shift        fast     +0.0137 (``scan_out[1]``)       -0.0017  -0.0003
   ===========  =======  ==============================  =======  ============

Every figure is within the 10 ps tolerance except the shift-mode setup of
``scan_out[0]`` to ``scan_out[6]``, which the router's timer reads up to
62 ps kinder than the sign-off timer and which is held to 75 ps, with 27 ns
of slack left. The resets' setup is printed but not compared, because their
bound ignores clock latency. The model written by the open timer instead
failed 230 of 332 figures at shift slow, because its checks lacked the
derate, so the router writes the models. The previous slow model, on
nominal parasitics, failed 208 of 332 figures, the worst 0.22 ns too kind at
``vout_data[1]``. A model with one setup arc made 50 ps easier fails the check.

The models carry the 5% derate in their setup and hold checks but not in
their clock-to-output arcs and clock paths, and no arc carries clock
uncertainty, so the top applies its own derate and uncertainty as usual.
