..
   ----------------------------------------------------------------------------
   f16_signoff.rst
   Run F16, SIGNOFF PASS from a clean checkout
   ----------------------------------------------------------------------------

=============================================
Run F16: SIGNOFF PASS from a clean checkout
=============================================

Run F16 is ``make signoff SIGNOFF_ARGS='-j 10 --record'`` in a fresh clone of
commit ``c252217`` with an empty build folder, the locked limits beside it.
It builds the block to a filled GDS, runs every project check, proves the
final netlist equal to the RTL, and then runs the sign-off command and, beside
it on the same GDS, the kit's density rules under
``signoff/mayapple_cac_density.toml``. The run took 114 minutes, 25 of them
for the build and the project checks. The density run (5,271 s at ``-j 2``)
ended after the block's sign-off and set the total.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2531 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  drc          3 of 4 items passed, 5271 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: TopMetal2 is the chip's layer ...]
   SIGNOFF PARTIAL mayapple_cac_density (not signed off): 0 passed; open: drc; ...

Every check of the sign-off command passed. The RTL comparison passed with no
register listed as moved but the four centre bits that synthesis removes, and
220 of 22,529 compare points of the coordinate generator rest on random
cycles, as its note says. In the density run every rule passed but TM2.c,
which is pending there for the chip.

1. Project checks
=================

The build's own checks all passed. They are listed in the following table.

.. table:: Project checks, run F16

   ===============================  ===============================================
   Check                            Result
   ===============================  ===============================================
   Pixel clock, final layout        insertion 2.494 ns (at most 2.7), skew 0.493 ns
                                    (at most 0.6), trunk on Metal4 and Metal5 99.9%
   Reserved Metal5 tracks           143,469 Metal5 shapes and 510,145 fill shapes
                                    read, 0 on a reserved track
   Padding                          12,754 cells of 19 listed masters, 0
                                    violations
   Chip layers                      0 shapes on TopVia2 and on TopMetal2
   Feed points                      equal to the committed ones
   Exception cover                  func 13,560 and shift 6,829 endpoints
                                    covered, each in its expected set
   Scan shift                       8 chains through the placed and the final
                                    netlists
   Four-state simulation            6,147 output checks across each reset
   Bench in four states             11 runs
   Equivalence, final netlist       proved equal to the RTL with ``scan_en`` low
   ===============================  ===============================================

2. Against run F12
==================

The layout differs from that of run F12 from the repair stage on: the shift
constraints give ``scan_en`` one budget, and the seven buffers of the
``scan_mode`` tree are ``sg13g2_buf_4`` (run F14 and the review's IR-15). The
figures are compared in the following table.

.. table:: Runs F12 and F16

   ==================================  ==============  ==============
   Figure                              F12             F16
   ==================================  ==============  ==============
   Setup, both modes, all corners      +0.831 ns       +0.835 ns
   Hold, both modes, all corners       +0.143 ns       +0.143 ns
   Static drop, VDD and VSS            0.096%, 0.106%  0.094%, 0.102%
   Clock insertion delay, skew         2.498, 0.505    2.494, 0.493
   Power                               61.2 mW         61.2 mW
   Cell area                           873,162 um2     873,057 um2
   Placed cells, final layout          52,543          52,535
   Exceptions, excepted endpoints      18, 14,322      18, 880
   DRC                                 TM2.c open      clean
   Verdict                             OPEN            PASS
   ==================================  ==============  ==============

The recorded figures are in ``runs/signoff.csv``, the report excerpt in
``runs/f16_report.txt`` (made by ``scripts/report_excerpt.py``), and the
picture of the final layout, without the supply nets, in
``runs/f16_final.png``. Run F17 is the release run on this build, and runs
V7 and V8 its views.
