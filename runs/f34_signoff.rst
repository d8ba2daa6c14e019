..
   ----------------------------------------------------------------------------
   f34_signoff.rst
   Run F34, revision C's first sign-off
   ----------------------------------------------------------------------------

=====================================
Run F34: revision C's first sign-off
=====================================

1. Run
======

Run F34 is the first layout of revision C, whose RTL holds revision B's
register file and the solver that restarts on every start. The layout stages
and the GDS ran as ``make gds`` on a fresh clone of commit ``698757c``, and
``make signoff SIGNOFF_ARGS='-j 8 --record' DENSITY_ARGS='-j 4'`` then ran on
that build after the clone was moved to commit ``d7fa79b``, which adds the
bench's ``short_blanking`` case and documents and changes no input of the
layout. The layout stages took about 5 minutes and the GDS with the kit's
Activ filler about 21. Every project check before the sign-off command
passed, among them the reserved tracks, padding (12,980 cells), spares (1,896
cells, worst reach 135.4 um), the chip's layers, the four-state and bench
runs, scan shift through the 8 chains of the placed and final netlists,
equivalence of the final netlist, and the exception cover.

2. Result
=========

The sign-off command failed one check, and the run was stopped after 27
minutes, with the DRC, LVS, IR-drop and record checks still running, to free
the machine's memory for the next build. Its lines were these.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 511 s
   FAIL  electrical   18 of 19 items passed, 498 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
   PASS  clocks       16 of 16 items passed, 739 s
   PASS  coverage     3 of 3 items passed, 761 s

In the final netlist ``pix_rst_n`` drove a ``load_slew`` buffer, which
placement's repair had put on the port, and also the data pin of
``u_regif.u_pix_reset_sync.meta``, the first flop of the front end's
synchronizer. The repair stage gives an input a buffer of its own only when
its net reaches something other than a buffer, and at that point the net
reached the ``load_slew`` buffer alone. Setup repair behind the tree then
moved the synchronizer's input ahead of that buffer, onto the port's net.
Release 1.2's layouts did not show it, since their netlist took another
repair path.

3. Fix
======

Commit ``1b0dc26`` marks every signal port's net do-not-touch in the repair
stage, once the port buffers are in, so that no later repair moves a load
onto it. The clock ports keep their entry buffers and the supply nets are
left out, since a do-not-touch supply net stops the filler cells' supply
connection (seen once in a development build, where the fill stage stopped
with 495,420 supply pins unconnected). Rebuilt from the repair stage, the port
net reaches only its buffer, with setup +0.71 ns and hold +0.13 ns at the
final stage (run F35 gives the signed-off figures).
