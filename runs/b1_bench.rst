..
   ----------------------------------------------------------------------------
   b1_bench.rst
   Run B1, the solver's positive range test seen at the ports
   ----------------------------------------------------------------------------

===========================================================
Run B1: the solver's positive range test seen at the ports
===========================================================

1. The fault
============

The fault is one line of ``rtl/cac_lsq_solver.sv``, the test of a positive
rounded coefficient against its range, joined with ``&&`` in place of
``||``:

.. code-block:: text

   old: outside = outside || (magnitude > 19'h1FFFF);
   new: outside = outside && (magnitude > 19'h1FFFF);

With it a positive coefficient is flagged only when the quotient's two top
bits are set as well, so a rounded magnitude from 0x20000 to 0x40000 is
stored in 18 bits without a ``FIT_FAIL`` bit. An exact fit of +8.0 is
0x20000, which reads as -8.0.

Up to commit ``d5b7e32`` run ``range`` fitted -8.0 and then +8.0. After the
-8.0 frame ``SOLVED_K1_RED`` and ``SOLVED_K1_BLUE`` already held -8.0, and
both ``FIT_FAIL`` bits were still set by the uniform-shift frame before it,
so with the fault no register read differed from the model, and every run
passed. Commit ``fa5a00e`` changes only the bench, the bench's bad cases and
the Makefile: the +8.0 frame comes first, with both ``FIT_FAIL`` bits
cleared and ``SOLVED_K1_*`` other than -8.0, each held by a bench guard, and
the -8.0 frame after it checks that it runs on the model that the +8.0 frame
kept. The RTL is unchanged.

2. Runs
=======

Run B1 is the following, at commit ``fa5a00e``.

- ``make bench-sim-faults``: the project's four-state simulator runs the
  bench on a copy of the RTL for each bad case. The fault is kept as the
  case ``tests/faults/solver_positive_range.patch``, whose header names run
  ``range``.
- The same check with the bench of ``d5b7e32`` in place of the new one, and
  with a header whose run name is ill-formed (``range; rm``).
- ``signoff run signoff/mayapple_cac.toml --only lock,design,bench -j 2``,
  the sign-off's own simulator, on a clone of ``fa5a00e`` with the fault
  applied to ``rtl/``.
- The mirror fault of the line above it, the negative coefficient's test
  joined with ``&&``, in the four-state simulator, runs ``range``,
  ``workload``, ``rings``, ``vfit``, ``manual`` and ``dense``. It is a probe
  and is not kept as a case.
- ``.ci/run`` on a fresh clone of ``fa5a00e`` with an empty HOME and no
  sibling folder, beside run F39.

3. Results
==========

On the new bench, run ``range`` fails on the fault with 21 error lines in
the four-state simulator, and passes on the RTL. The first lines are these:
every ``SOLVED_*`` register holds the +8.0 fit in place of the kept model,
``STATUS`` has no ``FIT_FAIL`` bit where the model sets both (0xC), and the
next frame runs on that model, in its ``ACTIVE_*`` registers and its pixels.

.. code-block:: text

   register 00000014 SOLVED reads fffe0000, expected 000072be
   register 00000015 SOLVED reads 00000000, expected fffff89d
   register 00000016 SOLVED reads fffe0000, expected ffff8cd7
   register 00000017 SOLVED reads 00000000, expected 00000ad6
   register 0000001d STATUS reads 00000000, expected 0000000c
   frame 5 pixel (13, 0): got 1f47d1f4 sof 0 eol 0, model 0c87d113 sof 0 eol 0
   register 00000010 ACTIVE reads fffe0000, expected 000072be
   register 00000011 ACTIVE reads 00000000, expected fffff89d

The check's lines on the new bench:

.. code-block:: text

   fault resample_false_assertion: run regmap failed as expected (exit 1)
   fault solver_positive_range: run range failed as expected (exit 1)
   bench faults: PASS (2 caught)

With the bench of ``d5b7e32``, and with the ill-formed header, the check
fails, exit status 1:

.. code-block:: text

   fault solver_positive_range: NOT caught by run range (exit 0), see ...
   bench faults: FAIL (1 of 1 not caught)
   fault badhdr: NOT run, the header's bench run 'range; rm' is not one run name
   bench faults: FAIL (1 of 1 not caught)

The sign-off's simulator fails the faulty RTL at the same run:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 235 s
           fail run/test=range: BENCH FAIL: 55 errors in test range, after: ERROR at
           1501823.1 ns, cycle 173461: register 00000014 SOLVED reads fffe0000,
           expected 000072be; ...

The mirror fault is caught by run ``vfit`` (``SOLVED_K1_BLUE``,
``SOLVED_K2_BLUE`` and ``STATUS`` wrong), so it needs no new test.

The CI run took 19.8 minutes beside run F39 and exited 0. Its sign-off run
passed bench, coverage and mutants with the figures of run F36: lines
99.6% (1,212 of 1,217), branches 99.1% (419 of 423), mutants 29 of 30 and 18
of 20, survivors 27, 105 and 108, each as the Mayapple-CAC verification
document, section 2, gives it. Both bench bad cases were caught.

4. Not checked here
===================

Run B1 runs the fault only in run ``range`` of the four-state bench and of
the sign-off's bench; the other eleven runs were not run on it. The fault is
not one of the 55 mutants that the sign-off command drew in the CI run (five
of them proved equivalent); two others of that list change the line above
it, and both are caught.
