..
   ----------------------------------------------------------------------------
   f14_signoff.rst
   Run F14, sign-off stopped by the exception cover
   ----------------------------------------------------------------------------

=================================================
Run F14: sign-off stopped by the exception cover
=================================================

Run F14 was ``make signoff SIGNOFF_ARGS='-j 10 --record'`` in a fresh clone of
commit ``afddd3e`` with an empty build folder. The build to GDS and every
project check before the exception cover passed, in 23 minutes. The
exception cover, run on the final netlist, then failed in functional mode,
so the sign-off command never started:

.. code-block:: text

   exception_cover: func: 1 endpoints outside their exception's expected set, see build/exceptions/cover_func.txt FAIL
     OUTSIDE ANTENNA_2/A (outside every group: untimed)

1. Cause and fix
================

The final layout differs from that of run F12 from the repair stage on,
because the shift constraints now give ``scan_en`` one budget: the repair
resized 5,821 cells where run F12 resized 5,747. The antenna repair then put
a diode (``ANTENNA_2``, ``sg13g2_antennanp``) on a net that ``scan_mode``
holds constant. The timer lists a diode's pin among its endpoints, since the
pin ends a net, although no check is made there, and the cover counted it as
untimed by the case analysis on ``scan_mode``. Run F12's layout had one
diode, on another net.

``scripts/exception_record.tcl`` now leaves the pins of antenna diodes out of
the endpoints. On the final netlist of run F14, ``make exception-cover`` then
passes both modes with the counts of the plan's section 8.3 (13,560 and
6,829 endpoints covered, 20,667 and 20,781 timed), and the bad cases fail as
before. The sign-off is run again from a clean checkout as run F15.

The layout of run F14 was routed without violations, with the flow's worst
slack +0.80 ns of setup and +0.13 ns of hold after detailed routing, as in run
F12.

2. Slew of the scan_mode tree
=============================

The sign-off command, run on the build of run F14 without ``--record`` after
the cover's fix, failed the electrical check at the slow corner in both
modes, and the run was stopped there:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 758 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst scan_out_gate_6/B 2.556 ns (at most 2.507), ...

A ``sg13g2_buf_1`` of the ``scan_mode`` tree drives the B pins of four
scan-out gates at the block's edge. ``scan_mode`` is held constant in both
modes, so the flow's timer gives its nets no slew and its repair never
touched them, while sign-off checks their slew all the same. A repair of
slew on extracted wires after detailed routing was tried and found nothing,
for that reason. The global-route stage now sizes every buffer of the tree
smaller than ``sg13g2_buf_4`` up to it, seven on this layout. Run E1 rebuilt
the layout of run F14 from the global-route stage with that change and ran
the sign-off's ``electrical`` and ``slack`` checks on it: 19 of 19 and 36 of
36 items passed, setup +0.835 ns and hold +0.143 ns. Run F15, a clean
checkout of ``2b87b4a``, was stopped by hand during its GDS, since it would
have repeated the failure. The final layout of run F16 is byte for byte that
of run E1.
