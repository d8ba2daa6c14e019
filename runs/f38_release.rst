..
   ----------------------------------------------------------------------------
   f38_release.rst
   Runs H1 and F38, release 1.3.1's hand-off and release bars
   ----------------------------------------------------------------------------

==========================================================
Runs H1 and F38: release 1.3.1's hand-off and release bars
==========================================================

1. Runs
=======

Release 1.3.1 is commit ``a3ea4ab``, release 1.3 (commit ``6b6abab``) with
two corrected sentences of the integration notes. Between the two commits
``git diff --stat 6b6abab a3ea4ab`` lists ``README.rst``, files of ``runs/``,
and ``doc/integration.rst``, ``doc/verification.rst`` and
``doc/design_review.rst``. Of these only the integration notes are read by a
build step, the gathering of the hand-off, so the layout, the sign-off and
the views of release 1.3 stand for release 1.3.1.

Both runs used the fresh clone of runs F36, F37 and V16, fast-forwarded to
``a3ea4ab`` with a clean tree, and its build.

Run H1 is ``make check-notes check-note-cases handoff``. It compares the
notes' figures with run V16's figures file, runs the notes' two bad cases,
gathers the hand-off and runs its bad case. It took under a minute, and
make's exit status was 0.

Run F38 is ``signoff run signoff/mayapple_cac.toml --release -j 8`` with its
own output folder, on that build, with nothing else running on it.

2. Results
==========

Run H1's lines are these.

.. code-block:: text

   notes: 157 figures in doc/integration.rst agree with run V16 PASS
   case notes_lower_setup: failed as expected: 1 figures differ
   case notes_old_latency: failed as expected: 2 figures differ
   handoff: 31 files in build/handoff, revision C, built from a3ea4ab
   case handoff_no_script: failed as expected: handoff: 0 *derive_rules.tcl files among the views, not 1

The manifest's first lines name revision C and commit ``a3ea4ab``. Its 31
file lines were compared with those of run V16's manifest: 30 are equal in
size and sha256, and the one that differs is the notes.

.. code-block:: text

   # Mayapple-CAC hand-off views, revision C
   # built from commit a3ea4ab on 2026-12-25T05:44:13Z
   integration.rst   57590  3f98e40e67d4dbe760ea87f5d12f5350061c75059580baccfe48cf5272b05070
   (run V16)         57388  83b68c3ceb37d8568406a25d84d6ecc4eeecd77714480c3222f8b8674f6008be

The manifest's heading names the commit that gathered the files. The views
in it were built by run V16 at ``6b6abab``, whose view inputs ``a3ea4ab``
holds unchanged.

Run F38 took 32 minutes and ended SIGNOFF PASS with 30 checks passed and
the record 18 of 18 against the committed file of run F35, so every release
bar holds at ``a3ea4ab`` with nothing open. Its figures equal run F37's but
the simulator's run time and the output folder's name
(``runs/f38_report.txt``): setup +0.797 ns, hold +0.136 ns, power 69.37 mW,
cell area 919,821 um2, lines and branches covered 99.6% and 99.1%, mutants
29 of 30 and 18 of 20 with survivors 27, 105 and 108. As in run F37, the
command left out the kit's extra DRC rules for a release of over 10,000
cells; run F36 ran and passed them on the same GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1286 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mayapple_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Not checked here
===================

No views were built again for ``a3ea4ab``, and no project check or layout
stage ran again. The density configuration was not run with ``--release``;
its TM2.c item stands pending for the chip, and run F36's density run is its
record. No run drives a ``vin_sof`` in the first two ``pix_clk`` cycles
after a pixel reset, which the corrected notes describe (review IR-44 and
IR-47).
