..
   ----------------------------------------------------------------------------
   f6_signoff.rst
   Run F6, whole sign-off from a clean checkout
   ----------------------------------------------------------------------------

=================================================
Run F6: whole sign-off from a clean checkout
=================================================

Run F6 is ``make signoff PNR_THREADS=8 SIGNOFF_ARGS='-j 10 --record'`` in a
fresh clone of commit ``9cf8d9c`` with an empty build folder. It rebuilt the
block from synthesis to a filled GDS, ran every project check (layout, pin
order, clock, fill on reserved tracks, feed points, four-state, bench in four
states, scan shift on the placed and final netlists, and equivalence of the
final netlist with the RTL), then ``signoff`` in both modes. It took 51.6
minutes, of which the kit's Activ filler took about 15 on one core and the
sign-off's DRC 31.

The layout is the one of run R4 with ``scan_en`` timed in shift mode (run T1)
and the fill of run D1. It is the first whole sign-off with the outline goal,
the feed points of the assumed chip TopMetal2 grid, the density rules and
the narrowed list of registers that the RTL comparison may not pair.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 212 of 22533 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed
         pass setup/func/slow_1p08V_125C: 0.84471 ns (at least 0), u_linebuf.gen_buffer[0].u_bank_a.u_macro/A_DOUT[46] to ...
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.098704 % (at most 3), 1.07 mV at clock_trunk_buffer_root_1 (153.84, 867.842)
         pass drop/VSS: 0.1037 % (at most 3), 1.12 mV at hold12425 (1081.88, 1446.48)
   OPEN  drc          3 of 7 items passed
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
         fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' ...
         fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 ...
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN mayapple_cac (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passes but DRC, whose four failing items are the density rules
on the sign-off pending list, so the verdict is SIGNOFF OPEN and the block
is not signed off. The GDS holds every shape of the database, and every other
rule of the kit's deck passes with the fill in. The figures against run F5
are given in the following table.

.. table:: Run F5 against run F6

   ==================================  ==============  ==============
   Figure                              F5              F6
   ==================================  ==============  ==============
   Setup, func, slow                   +0.908 ns       +0.845 ns
   Setup, shift, slow                  +27.20 ns       +23.70 ns
   Hold, fast                          +0.137 ns       +0.143 ns
   Static drop, VDD and VSS            0.090%, 0.111%  0.099%, 0.104%
   Placed cells (sign-off's count)                     52,560
   Cell area                           869,956 um2     873,409 um2
   Power                               60.3 mW         60.9 mW
   Timed endpoints                     34,127          41,448
   Density rules                       not run         4 fail
   ==================================  ==============  ==============

The timed endpoints rose, and the shift-mode setup fell to the path from
``scan_en`` into an SRAM enable, because shift mode now times ``scan_en``
and the functional D paths. The drop is fed at the 1,210 and 1,176 points of the
assumed chip grid instead of along every stripe. The setup loss at the slow
corner comes from the pin order and the clock tree of run R4 and is on the
SRAM read path, as before. Sign-off's extraction does not read the fill
(run D1), so its timing is that of the unfilled wires, and the flow's own
extraction puts the fill's cost at about 0.05 ns of setup: the estimate of
the filled setup slack at the slow corner is therefore +0.79 ns.

The project's checks of the run gave a pixel-clock insertion delay of
2.475 ns and a skew of 0.492 ns (0.578 ns after the tree, before routing),
99.9% of the trunk wire on Metal4 and Metal5, no shape and none of 595,033
fill shapes on a reserved Metal5 track, and 12,754 listed cells padded. The
whole report is excerpted in ``runs/f6_report.txt`` by
``scripts/report_excerpt.py``, and the figures are in ``runs/signoff.csv``.
Later commits changed no input of the build, only documents, run records and
the reason of the pending row of AFil.g.
