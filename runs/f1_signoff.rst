..
   ----------------------------------------------------------------------------
   f1_signoff.rst
   Run F1, first whole sign-off
   ----------------------------------------------------------------------------

=============================
Run F1: first whole sign-off
=============================

Run F1 is the first whole ``signoff`` run in both modes, on the routed layout
of run R2 (commit ``7e82bd2``). An earlier attempt on the layout of run R1 was
stopped, because a clock-trunk buffer and its output net shared one name,
which the sign-off's netlist reader refused, so the logic checks and the
parasitics of 43 trunk nets failed. Run R2 renamed the buffers.

Every check passed but two. The lines of the report for them follow.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 534 s
         fail synth/test=workload: fails from seed3, ones: ERROR at 13.1 ns,
              cycle 2: reg_ack raised with no request
   FAIL  rtl          5 of 6 items passed, 716 s
         fail registers: 18 of 6756 registers' next states differ from the RTL:
              u_corr.div_zero[0], u_corr.div_zero[1], u_corr.slope_neg[0], ...
         note: 16 registers of the RTL have no partner: u_corr.div_centre[2], ...

The gate-level failures came from the bench, which judged the register port
in the first cycles, before any reset had asserted, while the netlist starts in
a random state. The bench now judges nothing before both resets have acted.
The ``rtl`` failures are registers of the correlator whose constant bits
synthesis folded, and the equivalence checker proves the netlists equal to the
RTL. They are listed as folded registers in the sign-off configuration.

.. table:: Checks of run F1

   =================================================================  ========
   Checks                                                             Result
   =================================================================  ========
   lock, design, size, structure, equiv, crossings                    PASS
   bench, coverage, mutants                                           PASS
   placement, macros, grid, routing, antenna, parasitics              PASS
   slack, corners, clocks, electrical, sdc, constrained, exceptions   PASS
   power, ir, lvs                                                     PASS
   gatesim, rtl                                                       FAIL
   drc                                                                not read
   =================================================================  ========

The run was stopped after these results to land the fixes, so its verdict
line, its figures and ``drc`` were not read, and ``runs/signoff.csv`` was not
recorded. DRC passed on the layout of run R1 when run alone.
