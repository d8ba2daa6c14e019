..
   ----------------------------------------------------------------------------
   f3_signoff.rst
   Run F3, whole sign-off after the pending rows were removed
   ----------------------------------------------------------------------------

===============================================================
Run F3: whole sign-off after the pending rows were removed
===============================================================

Run F3 repeated run F2 on commit ``0a37ce6``, with the stale pending rows
removed, on the same layout (R3). Its verdict was SIGNOFF PASS, with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable.

The run is not taken as a record. While it ran, the testbench files
``tb/mayapple_cac_tb.sv`` and ``tb/cac_bench_pkg.sv`` were being extended in
the working tree, and the hashes of the inputs in its report show them
differing from the commit. The design, constraints and layout inputs equal
the commit's, so its layout, timing and logic results stand for commit
``0a37ce6``. Its bench, coverage, mutant and gate-level results belong to no
commit, although they read the same as in run F2: the same four mutants
survived, coverage was 99.6% of lines and 99.1% of branches, and every
gate-level run passed. Run F4 repeats the whole run on the committed bench.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 308 s
   PASS  drc          3 of 3 items passed, 2022 s
           note: density was not checked
   SIGNOFF PASS mayapple_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routed netlist of this layout was also proven equal to the RTL by the
equivalence checker (``make equiv`` on the final netlist, scan enable held
low, 1 min 50 s), which covers the 272 compare points that the sign-off's
own RTL comparison left to random cycles in this run.
