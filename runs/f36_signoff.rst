..
   ----------------------------------------------------------------------------
   f36_signoff.rst
   Runs F36 and F37, release 1.3 from a clean checkout
   ----------------------------------------------------------------------------

===================================================
Runs F36 and F37: release 1.3 from a clean checkout
===================================================

1. Run
======

Run F36 is ``make signoff SIGNOFF_ARGS='-j 8' DENSITY_ARGS='-j 4'``, without
``--record``, on a fresh clone of commit ``6b6abab`` with an empty build
folder and the locked limits beside it. That commit holds revision C's record
of run F35. Synthesis and the layout stages took under 3 minutes, the GDS
with the kit's Activ filler 22, and the project checks and the sign-off with
its density run beside it 66, 51 of them in the sign-off's DRC. The whole took
90 minutes, and make's exit status was 0. Views run V16 ran on the same build
beside the checks and the sign-off, once the GDS was written, and wrote only
its own folders.

Run F37 is ``signoff run signoff/mayapple_cac.toml --release -j 8`` with its
own output folder, on that build after run F36 ended, with nothing else
running on it.

The final DEF and netlist of run F36 equal, byte for byte, those of the
development build of run F35, and its GDS differs from that build's only in
the date stamps of its structures (1,338 bytes at the same offsets, the same
length).

2. Results
==========

Every project check passed, and the sign-off command ended SIGNOFF PASS with
30 checks passed, the record 18 of 18 against the committed file of run F35.
The density run beside it passed every rule but TM2.c, which is pending for
the chip. The lines of the log are these.

.. code-block:: text

   clock: insertion_ns     2.510 (at most 2.700) PASS
   clock: skew_ns          0.432 (at most 0.600) PASS
   clock: trunk_share      0.997 (at least 0.950) PASS
   padding: 12980 cells of 19 listed masters checked, 0 violations
   spares: pass  count     1896 spare cells, 20784.0 um2, 6436 registers outside the channels
   scan shift: PASS (8 chains, 0 s), log build/scan/place/sim/scan_shift.log
   exception_cover: func: 13639 endpoints covered, each in its expected set, see build/exceptions/cover_func.txt
   PASS  drc          3 of 3 items passed, 3033 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 3590 s              (density run, TM2.c)

Every figure of the report equals run F35's, but the simulator's run time
(``runs/f36_report.txt``): setup +0.797 ns, hold +0.136 ns, power 69.37 mW,
cell area 919,821 um2, IR drop 0.104% on ``VDD`` and 0.095% on ``VSS``,
lines and branches covered 99.6% and 99.1%, mutants 29 of 30 and 18 of 20.

Run F37 took 30 minutes and ended SIGNOFF PASS with 30 checks passed and
the record 18 of 18, so every release bar holds with nothing open. Its
figures equal run F36's but the simulator's run time (``runs/f37_report.txt``).
For a release of over 10,000 cells the command leaves out the kit's extra DRC
rules, which run F36 ran and passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1441 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Not checked here
===================

The density configuration was not run with ``--release``. Its TM2.c item
stands pending for the chip, and run F36's density run is its record. No
metal-only change was made on revision C's spares.
