..
   ----------------------------------------------------------------------------
   f18_signoff.rst
   Run F18, sign-off of release 1.1 from a clean checkout
   ----------------------------------------------------------------------------

======================================================
Run F18: sign-off of release 1.1 from a clean checkout
======================================================

Run F18 is ``make signoff SIGNOFF_ARGS='-j 10 --record' DENSITY_ARGS='-j 4'``
in a fresh clone of commit ``d524f76`` with an empty build folder, the locked
limits beside it. It builds the block to a filled GDS, runs every project
check, proves the final netlist equal to the RTL, and then runs the sign-off
command and, beside it on the same GDS, the kit's density rules under
``signoff/mayapple_cac_density.toml``. It took 80 minutes, the density run at
four threads ending with the block's sign-off. Its final DEF is identical,
byte for byte, to that of run C2.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 962 s
   PASS  drc          3 of 3 items passed, 3012 s
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   OPEN  drc          3 of 4 items passed, 2823 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: TopMetal2 is the chip's layer ...]
   SIGNOFF PARTIAL mayapple_cac_density (not signed off): 0 passed; open: drc; ...

Every check of the sign-off command passed. In the density run every rule
passed but TM2.c, which is pending there for the chip, as in release 1.0.
The RTL comparison passed with 270 of 22,529 compare points of the coordinate
generator on random cycles, as its note says (220 in run F16). Mutants 27 and
105 survive, as before.

1. Project checks
=================

The build's own checks all passed. They are listed in the following table.

.. table:: Project checks, run F18

   ===============================  ===============================================
   Check                            Result
   ===============================  ===============================================
   Pixel clock, final layout, slow  insertion 2.465 ns (at most 2.7), skew 0.469 ns
   corner with the fill             (at most 0.6), trunk on Metal4 and Metal5 99.8%
   Reserved Metal5 tracks           149,901 Metal5 shapes and 509,580 fill shapes
                                    read, 0 on a reserved track
   Padding                          12,742 cells of 19 listed masters, 0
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

2. Against run F16
==================

The layout differs from that of release 1.0 from the clock stage on (run C2).
The figures are compared in the following table.

.. table:: Runs F16 and F18

   ==================================  ==============  ==============
   Figure                              F16             F18
   ==================================  ==============  ==============
   Setup, both modes, all corners      +0.835 ns       +0.793 ns
   Hold, both modes, all corners       +0.143 ns       +0.142 ns
   Static drop, VDD and VSS            0.094%, 0.102%  0.124%, 0.098%
   Clock insertion delay, skew (slow   2.615, 0.553    2.465, 0.469
   corner with the fill, clock check)
   Sign-off's clock latency            2.340 ns (F12)  2.186 ns
   Power                               61.2 mW         66.4 mW
   Cell area                           873,057 um2     891,605 um2
   Placed cells, final layout          52,535          53,090
   Exceptions, excepted endpoints      18, 880         18, 880
   DRC                                 clean           clean
   Verdict                             PASS            PASS
   ==================================  ==============  ==============

The clock network's power rose from 11.4 to 16.5 mW, which is the whole rise
in power: the 33 gate drivers and 374 leaf pads, all ``sg13g2_buf_8`` or
``sg13g2_buf_16``, and the tree of large buffers switch at the pixel clock.
They and the repair of the changed clock add 2.1% of cell area. Placement is that of release 1.0 (49,146 cells, the same
DEF). The recorded figures, renewed by ``--record``, are in
``runs/signoff.csv``, the report excerpt in ``runs/f18_report.txt`` (made by
``scripts/report_excerpt.py``), and the picture of the final layout, without
the supply nets, in ``runs/f18_final.png``. Run F19 is the release run on this
build, and run V10 its views.
