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
