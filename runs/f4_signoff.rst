..
   ----------------------------------------------------------------------------
   f4_signoff.rst
   Run F4, recorded whole sign-off
   ----------------------------------------------------------------------------

=================================
Run F4: recorded whole sign-off
=================================

Run F4 is the whole ``signoff`` run in both modes on commit ``c7187ae``, with
``--record``, on the layout of run R3 rebuilt by the committed flow with the
frozen outline. The bench had the two new checks that catch mutants 13 and
93. The hashes of the inputs in the report equal the commit's files. The run
took 30 minutes at eight cores, 21 of them in DRC.

.. code-block:: text

   PASS  slack        36 of 36 items passed
         pass setup/func/slow_1p08V_125C: 0.9075 ns (at least 0),
              u_linebuf.gen_buffer[2].u_bank_a.u_macro/A_DOUT[28] to
              u_linebuf.gen_capture[2].captured[28]$_DFF_PN0_/D
         pass hold/func/fast_1p32V_m40C: 0.13723 ns (at least 0),
              u_resample.gen_color[0].right_s1[1][9]$_DFF_PN0_/Q to
              u_window.red[0][0][6]$_DFF_PN0_/SCD
   PASS  mutants      2 of 2 items passed
         pass all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent)
         pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
         note: density was not checked
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, and a longer excerpt of the report,
written by ``scripts/report_excerpt.py``, is in ``runs/f4_report.txt``.

.. table:: Figures of run F4

   ==============================  ===============
   Figure                          Value
   ==============================  ===============
   Setup slack, worst              +0.908 ns
   Hold slack, worst               +0.137 ns
   Timed endpoints                 34,127
   Cells after synthesis           43,891
   Cell area                       869,956 um2
   Die area                        3.896 mm2
   Wire length                     2.659 m
   Power                           60.3 mW
   IR drop, VDD and VSS            0.09%, 0.11%
   Line and branch coverage        99.6%, 99.1%
   ==============================  ===============

What the run leaves out is written in its notes: the SRAMs are black boxes in
DRC and LVS, the density rules were not run (run F2 ran them alone, and they
fail for want of fill), the power figure leaves out glitches, the IR drop
feeds every TopMetal1 pin, and the RTL comparison rests some compare points of
the coordinate generator on random cycles, which the equivalence checker's
proof on the final netlist (run F3) covers. The two surviving mutants, 27 and
105, are reached by no input, as the Mayapple-CAC verification document
explains.
