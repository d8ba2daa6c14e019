..
   ----------------------------------------------------------------------------
   f5_signoff.rst
   Run F5, recorded whole sign-off with the early vin_eol test
   ----------------------------------------------------------------------------

==============================================================
Run F5: recorded whole sign-off with the early vin_eol test
==============================================================

Run F5 repeats run F4 on commit ``a5b8885``, whose bench adds the test of an
early ``vin_eol``: the input monitor flags one on any pixel but the last of a
run, and the ``shapes`` run drives one in mid-line. Nothing else changed, and
the hashes of the inputs in the report equal the commit's files. The run
took 31 minutes at eight cores.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
         pass lines: 99.588 % (at least 90), 1210 of 1215 covered
         pass branches: 99.054 % (at least 90), 419 of 423 covered
   PASS  mutants      2 of 2 items passed
         pass all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent)
         pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: density was not checked
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run F4's (setup +0.908 ns, hold +0.137 ns, 43,891 cells
after synthesis, 60.3 mW). The figures are in ``runs/signoff.csv`` and a
longer excerpt of the report, written by ``scripts/report_excerpt.py``, is
in ``runs/f5_report.txt``. The notes of the run are those of run F4.
