..
   ----------------------------------------------------------------------------
   f8_signoff.rst
   Run F8, whole sign-off with the Metal5 strips and decap cells
   ----------------------------------------------------------------------------

===============================================================
Run F8: whole sign-off with the Metal5 strips and decap cells
===============================================================

Run F8 is ``make signoff SIGNOFF_ARGS='-j 10 --record'`` in a fresh clone of
commit ``e3b00fa`` with an empty build folder, the first whole sign-off with
the Metal5 supply strips and decap cells of run D2 and with only TM2.c left
on the pending list. It took 68.6 minutes, 45 of them in the sign-off's DRC.
The clone stood where the sign-off command found no locked limits beside it,
so its ``lock`` check printed N/A; the limits themselves were read.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_out_gate_6/B 2.65 ns (at most 2.507), scan_out_gate_5/B 2.645 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 5 pins over; worst scan_out_gate_6/B 2.65 ns (at most 2.507), scan_out_gate_5/B 2.645 ns (at most 2.507)
   OPEN  drc          3 of 4 items passed
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 866.46) in mayapple_cac [open: tool: ...]
   SIGNOFF FAIL mayapple_cac (not signed off): 26 passed; failed: electrical; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

Every density rule passed but TM2.c, which is pending as a fault of the
command, and every other check passed but the slew check. The five pins over
the limit are the ``B`` inputs of the scan output gates, which take
``scan_mode``. The branch that reaches the four gates of chains 3 to 6 is a
2.58 mm net behind one ``sg13g2_buf_1``. The repair on the global routes had
left it just under the 2.507 ns limit of the slow corner, and the fill and
the Metal5 strips, which come after that repair, added enough capacitance to
carry it over. ``scan_mode`` is static in both modes, so no path is slowed,
but the limit holds for every pin.

The repair on the global routes now keeps a margin of 20% below the
Liberty's slew and load limits (commit ``1b75893``), so that capacitance
added after it can't carry a net over. On the rebuilt layout it inserted 223
buffers and resized 80 cells, and the sign-off's electrical check alone
(``--only electrical``) passed all 19 items. The flow's figures at the final
stage stayed at +0.73 ns of setup and +0.14 ns of hold, and the clock check
gave 2.498 ns of insertion delay and 0.505 ns of skew. Run F12 repeats the
whole sign-off on that commit.

The figures of run F8 against run F6 are given in the following table.

.. table:: Run F6 against run F8

   ==================================  ==============  ==============
   Figure                              F6              F8
   ==================================  ==============  ==============
   Setup, func, slow                   +0.845 ns       +0.831 ns
   Hold, fast                          +0.143 ns       +0.143 ns
   Static drop, VDD and VSS            0.099%, 0.104%  0.096%, 0.108%
   Clock insertion delay, skew         2.475, 0.492    2.503, 0.504
   Power                               60.9 mW         61.1 mW
   Density rules failing               4               1 (TM2.c)
   Slew pins over the limit            0               5
   ==================================  ==============  ==============

The sign-off's extraction reads the strips, which are supply wires, so its
setup figure includes them (0.014 ns less than in run F6), while the metal
fill is still left out. The whole report is excerpted in
``runs/f8_report.txt`` by ``scripts/report_excerpt.py``. Its
``runs/signoff.csv`` was not kept, because the run failed. A sign-off run
with the release bars was started on the same build and stopped once the
slew miss was known.
