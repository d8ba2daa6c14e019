..
   ----------------------------------------------------------------------------
   f39_signoff.rst
   Runs F39 and F40, the bench of review IR-49 signed off from a clean checkout
   ----------------------------------------------------------------------------

=============================================================================
Runs F39 and F40: the bench of review IR-49 signed off from a clean checkout
=============================================================================

1. Runs
=======

Commit ``fa5a00e`` changes the bench's run ``range`` and adds a bad case of
the bench (review IR-49, run B1). Between ``a3ea4ab`` (release 1.3.1) and
``fa5a00e`` ``git diff --stat`` lists ``tb/mayapple_cac_tb.sv``, ``Makefile``
(the list of the bench's bad cases), ``tests/faults/``, ``README.rst``,
files of ``runs/``; no file of ``rtl/``, ``constraints/``, ``flow/``,
``signoff/`` or ``scripts/`` changed.

Run F39 is ``make signoff SIGNOFF_ARGS='-j 8' DENSITY_ARGS='-j 4'``, without
``--record``, on a fresh clone of ``fa5a00e`` with an empty build folder and
the locked limits beside it, on a machine whose build folders of earlier
runs were gone. The CI run of run B1 ran beside its first 20 minutes. The
whole took 102 minutes, and make's exit status was 0.

Run F40 is ``signoff run signoff/mayapple_cac.toml --release -j 8`` with its
own output folder, on that build after run F39 ended, with nothing else
running on it.

2. Results
==========

Every project check passed, the equivalence checker proved the final
netlist equal to the RTL, and the sign-off command ended SIGNOFF PASS with
30 checks passed and the record 18 of 18 against the committed file of run
F35. The density run beside it passed every rule but TM2.c, which is pending
for the chip. The lines of the log are these.

.. code-block:: text

   clock: insertion_ns     2.510 (at most 2.700) PASS
   clock: skew_ns          0.432 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   padding: 12980 cells of 19 listed masters checked, 0 violations
   spares: pass  count                  1896 spare cells, 20784.0 um2, 6436 registers outside the channels
   fourstate: PASS (6147 output checks, 1 s), log build/fourstate/fourstate.log
   bench sim: PASS (12 runs)
   scan shift: PASS (8 chains, 1 s), log build/scan/final/sim/scan_shift.log
   exception_cover: func: 13639 endpoints covered, each in its expected set, see build/exceptions/cover_func.txt
   PASS  bench        16 of 16 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 2602 s
   PASS  drc          3 of 3 items passed, 3802 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 3481 s              (density run, TM2.c)

Every figure of the report equals run F36's, but the simulator's run time
(``runs/f39_report.txt`` against ``runs/f36_report.txt``): setup +0.797 ns,
hold +0.136 ns, power 69.37 mW, cell area 919,821 um2, IR drop 0.104% on
``VDD`` and 0.095% on ``VSS``, lines and branches covered 99.6% and 99.1%,
mutants 29 of 30 and 18 of 20 with survivors 27, 105 and 108. The layout is
rebuilt from committed files alone with the figures of release 1.3.

Run F40 took 43 minutes and ended SIGNOFF PASS with 30 checks passed and
the record 18 of 18, so every release bar holds at ``fa5a00e`` with nothing
open. Its figures equal run F39's but the simulator's run time
(``runs/f40_report.txt``). As in runs F37 and F38, the command left out the
kit's extra DRC rules for a release of over 10,000 cells; run F39 ran and
passed them on the same GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1718 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Not checked here
===================

No views and no hand-off were built at ``fa5a00e``: none of their inputs
changed, and the bench is not part of the hand-off, so release 1.3.1's
hand-off stands. The density configuration was not run with ``--release``;
its TM2.c item stands pending for the chip, and run F39's density run is its
latest record. No metal-only change was made on revision C's spares.
