..
   ----------------------------------------------------------------------------
   verification.rst
   Mayapple-CAC verification status and known weaknesses
   ----------------------------------------------------------------------------

==========================
Mayapple-CAC verification
==========================

1. Testbench
============

The block is verified by one self-checking testbench at the top level. It
drives the ports from the Mayapple-CAC specification and the interface
document, compares every output pixel and every register read with the
bit-exact reference model, and checks the latency of every pixel. Each run
prints the figures ``pixel_rate_pct`` and ``latency_excess_cycles`` and fails
if the latency varies. The runs, with the ``short_blanking`` case that
``regmap`` also runs, are listed in the following table.
They run in the sign-off command's simulator, on the synthesized and final
netlists there too, and in the project's four-state simulator
(``make bench-sim``), where the design's own assertions are judged.

.. table:: Testbench runs

   ==================  ============================================================
   Run                 Content
   ==================  ============================================================
   ``workload``        sustained full-width 2048-pixel lines at one pixel per
                       cycle, automatic mode, a model changing from frame to frame
   ``dense``           an edge site in every group of a full-width line, both
                       colors valid, no sample lost
   ``rings``           concentric rings and oblique edges with a known model,
                       solved model held to 3/32 pixel, inside the bound of
                       specification 5.5
   ``vfit``            known uniform shifts, mean error of each band held to
                       1/32 pixel
   ``manual``          manual model, the one-pixel check at ``dx = 1024`` and the
                       clamp on all four sides
   ``range``           coefficients above 2, displacements past 1.5 pixels dropped
                       and counted, failed fits; an exact fit of +8.0, out of
                       range, with both ``FIT_FAIL`` bits cleared before it and
                       ``SOLVED_*`` other than -8.0 (the value that +8.0 takes in
                       18 bits), then an exact fit of -8.0, in range, whose frame
                       runs on the model that the +8.0 frame kept
   ``shapes``          widths 1025, 1031, 7, 9, 13 and 15, heights 1 and 2, input
                       that breaks ``LINE_PERIOD``, short lines and a missing or
                       early ``vin_eol``
   ``tall``            a frame of 2048 rows
   ``regmap``          register map, bypass, mid-frame writes, least blanking,
                       then ``short_blanking``
   ``short_blanking``  a 43 x 7 frame with two lines of vertical blanking, then a
                       43 x 6 frame sized by a ``FRAME_SIZE`` write during the
                       first, and every result register of the second solve read
                       at its deadline against the model of that frame alone
   ``reset_pix``       pixel reset at every phase of a register access, and the
                       pixel reset in scan mode through the synchronizer's bypass
   ``reset_reg``       register-clock reset at every phase of an access, video
                       running
   ``hold``            ``ID``, hold straight after reset, after manual mode and
                       after automatic mode with later solves, changes into and
                       out of hold in mid-frame, ``CONTROL`` writes into and out
                       of hold at the start-of-frame cycle and one cycle to either
                       side, and each reset alone in mid-frame in hold with an
                       access in the first cycle after it
   ==================  ============================================================

The sign-off command takes twelve runs at most, so ``short_blanking`` runs at
the end of ``regmap`` and is selected alone by ``+test=short_blanking``.

The review findings and the run that covers each are listed in the
Mayapple-CAC design review.

2. Coverage and mutants
=======================

``make ci`` runs the bench in the sign-off command with its coverage and
mutation checks (``signoff run --only lock,design,bench,coverage,mutants``),
so every CI run measures them on the RTL as it stands. The figures of the
RTL with hold mode, the ``hold`` run, the ``short_blanking`` case and the
solver's restart are given in the following table (runs F35 and F36); run
F39, with run ``range`` as review IR-49 changed it, gives the same figures.

.. table:: Coverage and mutants

   ===============================  ==========  ==========
   Figure                           Measured    Bar
   ===============================  ==========  ==========
   Lines covered                    99.6%       90%
   Branches covered                 99.1%       90%
   Mutants caught, all              29 of 30    85%
   Mutants caught, control          18 of 20    70%
   ===============================  ==========  ==========

Three mutants survive, and no input reaches any of them:

- Mutant 27 inverts the sample condition of the red saturation flag
  (``full_red``). Both forms need ``count_red`` at all ones, 524,287 samples in
  one frame. Sites exist only in rows 1 to ``H - 2`` and at most once in a
  group of eight pixels, so a frame has at most 2,046 x 256 = 523,776 samples,
  for any input. The saturation flags and the ``SATURATED`` bits are a guard
  that can never be set, as the Mayapple-CAC specification, section 6.3,
  states.
- Mutant 105 loads the correlator divider's centre every cycle instead of
  only with a valid fit. The two differ only if two group closes that carry a
  site come exactly five cycles apart. Closes fall at least eight cycles
  apart within a line and sixteen across lines, and a frame's last row has no
  candidates, so with the blanking of specification 2.2 that never happens.
  A probe over the eleven runs other than ``hold`` (86,279 samples) found no
  closes nearer than eight cycles. Inputs that break the blanking rule were
  not explored.
- Mutant 108 inverts the solver's ``negative`` flag at a solve start, where
  the design keeps it. The flag is read only in the ``ROUND`` state, and the
  ``MAGNITUDE`` state writes it before every ``ROUND`` of the sequence that
  a start begins, so no input can tell the two apart.

The branches not covered are the saturation flags of mutant 27 (both colors),
the correlator's zero-depth case of the sub-pixel divider, and the default
item of the solver's state case, which no state code reaches.

3. Project checks
=================

Each project check is run by make and is seen to fail on its bad inputs, in
``make ci`` or, for the views, in ``make views``. The checks and their bad
cases are listed in the following table.

.. table:: Project checks and their bad cases

   ===================  ========================================  ==============================================
   Check                Make target                               Bad cases
   ===================  ========================================  ==============================================
   Bench, four states   ``bench-sim``                             ``bench-sim-faults``: a false assertion in the
                                                                  resampler (run ``regmap``), a positive
                                                                  coefficient past its range let through by the
                                                                  solver (run ``range``)
   Four-state resets    ``fourstate``                             ``fourstate-faults``: an output register
                                                                  without reset
   Scan shift           ``scan-shift``                            ``scan-shift-cases``: three netlists with a
                                                                  broken chain
   Layout               ``check-layout``, ``check-final``         ``check-cases``: shapes and fill on reserved
                                                                  tracks, abutted padding, straight rail stacks,
                                                                  a turned bank, a moved pin, two swapped video
                                                                  pins, a pin order row missing, unknown or
                                                                  unreadable, a moved macro, a cut macro grid,
                                                                  an unmatched or missing constraint
   Clock                ``check-clock``                           ``check-clock-cases``: a late sink, a late root,
                                                                  trunk on Metal2 (run by hand, not in CI)
   Feed points          ``check-feed``                            ``feed-cases``: a short stripe, no VSS stripe,
                                                                  no supply nets; a changed committed point
   Chip layers          ``check-chip-layers``                     ``check-chip-layer-cases``: a shape on
                                                                  TopMetal2, a shape on TopVia2
   Abstract             ``check-abstract``                        ``check-abstract-cases``: the writer's own
                                                                  abstract, a closed track, a shape on
                                                                  TopMetal2, a buried stripe, an opening on
                                                                  Metal4, a moved pin, no pin order
   Timing models        ``check-models``                          ``check-model-cases``: one setup arc 50 ps
                                                                  easier, caught at each of the four points
   Trial top            ``top-trial``, ``top-route-trial``        ``check-trial-cases``: a moved pin, a cut
                                                                  model, unconstrained video outputs, sourcing
                                                                  constraints, a variable and an expression in
                                                                  the constraints, the writer's own abstract
   Register names       ``pairing-cases``                         ``pairing-cases``: one-bit arrays declared
                                                                  ``[2]``, against ``[1:0]`` and packed
   Exception cover      ``exception-cover``                       ``exception-cover-cases``: a crossing bound
                                                                  from every input, a crossing false path
                                                                  without ``-hold``
   ===================  ========================================  ==============================================

The equivalence checker proves the placed netlist (in ``make ci``) and the
final routed netlist (in ``make signoff``) equal to the RTL with ``scan_en``
held low.

4. Known weaknesses
===================

The following weaknesses are known and are not covered by any test:

- The bound of specification 5.5 is derived for scenes along a strip
  through the centre. No run measures the model's error over a whole
  2048 x 2048 frame, for which that section gives no bound.
- The ``SATURATED`` bits of the ``STATUS`` register can't be set, so their
  setting is not tested (mutant 27).
- Mutant 105 is equivalent only for inputs that keep the blanking rule.
- The four-state runs print seven ``unique case`` warnings from the solver's
  state case in the clock edges before the first reset, where the state is
  unknown. The four-state script does not judge warnings, so such a warning
  after reset would pass unseen.
- The sign-off command's own RTL comparison rests a few hundred compare points
  of the coordinate generator on random cycles. The equivalence checker's
  proof covers them.
- The same comparison reads element 0 of a one-bit array declared ``[2]``
  at index 1, while synthesis names it by its element, so the two sides
  pair such registers the wrong way round. ``div_zero`` and ``slope_neg``
  of the correlator are declared ``[1:0]`` for that reason, and
  ``pairing-cases`` shows the numbering. The other one-bit arrays are
  still declared ``[2]``, and the comparison pairs them all the same.

5. Rules that are not checked
=============================

The following rule binds the block's users and is checked by no test,
bench or sign-off run of the project:

- Shift-mode capture across the clocks. A capture that pulses ``pix_clk`` and
  ``reg_clk`` on the same edge misses hold at pixel-clock capture points, so
  a test pattern must pulse the clocks one tester period apart or one only,
  or mask the scan flops that the Mayapple-CAC integration notes, section
  7.1, list. The patterns are generated at the chip, and nothing here reads
  them.

6. Hold mode
============

Hold mode is part of the RTL, and the reference model holds the active model
and the bypass state across frames in mode 3, so the bit-exact check of every
pixel and of ``ACTIVE_*`` covers it. The bench's ``ID`` value is
0x4341_4303, which every read of ``ID`` checks. In release 1.2 the ``hold``
run was seen to fail on revision A's register file, where mode 3 is bypass,
with 7,381 errors on ``ID`` and on the frames and ``ACTIVE_*`` reads of hold
mode.

The ``hold`` run finds the start-of-frame cycle itself. It reads
``FRAME_COUNT`` at seven placements of the request against the frame's first
pixel and takes the last one that still returns the count from before the
frame. The ``CONTROL`` writes are then placed at that cycle and one cycle to
either side. The request is raised only on a ``reg_clk`` edge that lies at
least 0.5 ns from a pixel-clock edge, so that the placement is exact.

Revision B's mutant figures and its sign-off under its own configuration
(``signoff/mayapple_cac_eco.toml``) belong to release 1.2, where they ran on
patched copies of revision A's sources, and are no longer run.
