..
   ----------------------------------------------------------------------------
   f24_signoff.rst
   Run F24, revision A's record renewed
   ----------------------------------------------------------------------------

=====================================
Run F24: revision A's record renewed
=====================================

Run F24 is ``signoff run signoff/mayapple_cac.toml -j 8 --record`` at commit
``d7f2582`` on the build of runs F22 and F23, whose revision A layout is run
F22's byte for byte, with nothing else writing to the build. It took 56
minutes and ended SIGNOFF PASS with 29 checks passed. With ``--record`` the
record check is not applicable, and the run wrote revision A's figures into
the clone's ``runs/signoff.csv``, which already held revision B's from run
F23. That file is committed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3107 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision A's figures against release 1.1's are given in the following table.
The spare cells are listed by kind in the Mayapple-CAC specification,
section 10.7 (77 of each single kind, 154 of the NAND2, NOR2, inverter and
diode, 385 tie-low and 77 tie-high cells).

.. table:: Revision A (run F24) against release 1.1 (run F18)

   ==============================  ============  ============
   Figure                          F18           F24
   ==============================  ============  ============
   Spare cells                     none          1,848 in 77 groups,
                                                 20,258 um2
   Cell area                       891,605 um2   916,836 um2
   Utilization                     54.84%        55.50%
   Placed cells, final             53,090        55,213
   Power, total                    66.39 mW      68.43 mW
   Power, clock network            16.5 mW       18.15 mW
   Leakage                                       0.096 mW
   Setup, worst                    +0.793 ns     +0.731 ns
   Hold, worst                     +0.142 ns     +0.131 ns
   Static IR drop, worst rail      0.124%        0.124%
   Insertion delay, slow, fill     2.465 ns      2.526 ns
   Skew, slow, fill                0.469 ns      0.424 ns
   Trunk on Metal4 and Metal5      99.8%         99.7%
   ==============================  ============  ============

The spares' own area is 2.2% of revision A's cell area, and the clock network
power rises by 1.6 mW, of which the 77 spare flops on the pixel clock and
the tree rebuilt around the spares are the cause; their share was not
separated. The report excerpt is ``runs/f24_report.txt``.
