..
   ----------------------------------------------------------------------------
   f12_signoff.rst
   Run F12, whole sign-off from a clean checkout with the slew margin
   ----------------------------------------------------------------------------

=====================================================================
Run F12: whole sign-off from a clean checkout with the slew margin
=====================================================================

Run F12 is ``make signoff SIGNOFF_ARGS='-j 10 --record'`` in a fresh clone of
commit ``eb91ea3`` with an empty build folder. Every input of the layout and
of the sign-off's checks is that of commit ``1b75893``, which added the slew
and load margin to the repair on the global routes; the commits between
change run records only. It repeats run F10, whose sign-off command was cut
off with its machine. The clone stood where the sign-off command found the
locked limits beside it, so the ``lock`` check ran and passed. The run took
77 minutes: 24 for the build to GDS and the project checks, and 53 for the
sign-off command, of which 53 minutes (3,167 s) went to DRC, whose extra
rules run on one core.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3167 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 866.46) in mayapple_cac [open: tool: ...]
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mayapple_cac (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but DRC, whose only failure is TM2.c, the global
TopMetal2 density of the block alone. It stands on the sign-off pending list
as a fault of the command, since TopMetal2 is the chip's layer and the block
draws nothing on it by the specification, and it failed again here with
sign-off 1.6d. ``make check-chip-layers`` stands in and passed: no shape on
TopVia2 or TopMetal2 in the final GDS. Every other density rule of the kit
passed on the block alone. The slew check that failed in run F8 passed all
19 items, in both modes.

The build's own checks all passed. They are listed in the following table.

.. table:: Project checks, run F12

   ===============================  ===============================================
   Check                            Result
   ===============================  ===============================================
   Placed layout                    reserved tracks, padding, and the floorplan
                                    check with every pin held to the pin order
   Pixel clock, final layout        insertion 2.498 ns (at most 2.7), skew 0.505 ns
                                    (at most 0.6), trunk on Metal4 and Metal5 99.9%
                                    (at least 95%)
   Reserved Metal5 tracks           143,635 Metal5 shapes and 509,295 fill shapes
                                    read, 0 on a reserved track
   Padding                          12,754 cells of 19 listed masters, 0
                                    violations
   Chip layers                      0 shapes on TopVia2 and on TopMetal2
   Feed points                      the points made again from the final layout
                                    equal the committed ones (1,210 on VDD,
                                    1,176 on VSS)
   Scan shift                       8 chains (943 to 944 flops, and 76) through the
                                    placed and the final netlists
   Four-state simulation            6,147 output checks across each reset
   Bench in four states             11 runs
   Equivalence, final netlist       proved equal to the RTL with ``scan_en`` low
   ===============================  ===============================================

The figures of run F12 against runs F6 and F8 are given in the following
table. Run F12's layout differs from run F8's by the 223 buffers and 80
resized cells of the repair margin.

.. table:: Runs F6, F8 and F12

   ==================================  ==============  ==============  ==============
   Figure                              F6              F8              F12
   ==================================  ==============  ==============  ==============
   Setup, func, slow                   +0.845 ns       +0.831 ns       +0.831 ns
   Hold, fast                          +0.143 ns       +0.143 ns       +0.143 ns
   Static drop, VDD and VSS            0.099%, 0.104%  0.096%, 0.108%  0.096%, 0.106%
   Clock insertion delay, skew         2.475, 0.492    2.503, 0.504    2.498, 0.505
   Power                               60.9 mW         61.1 mW         61.2 mW
   Cell area                           873,409 um2     873,409 um2     873,162 um2
   Density rules failing               4               1 (TM2.c)       1 (TM2.c)
   Slew pins over the limit            0               5               0
   Verdict                             OPEN            FAIL            OPEN
   ==================================  ==============  ==============  ==============

The worst setup path at the slow corner is the SRAM read of the first line
buffer into its capture register (``A_DOUT[46]``), as in runs F6 and F8.
The worst hold is at the fast corner, between two registers of the
correlator's site costs through the scan data input. Coverage stayed at
99.6% of lines and 99.1% of branches, and the mutants at 29 of 30 and 19 of
20, with survivors 27 and 105 as before. LVS compared 306,584 instances,
53,145 nets and 165 ports without a fault, and the router's check found no
violation on 53,144 signal nets.

The recorded figures are in ``runs/signoff.csv``, the report excerpt in
``runs/f12_report.txt`` (made by ``scripts/report_excerpt.py``; its paths
are those of the run's build folder), and the picture of the final layout,
without the supply nets, in ``runs/f12_final.png``.
