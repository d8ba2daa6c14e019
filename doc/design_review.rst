..
   ----------------------------------------------------------------------------
   design_review.rst
   Faults found in the plan and their cover
   ----------------------------------------------------------------------------

=========================
Mayapple-CAC plan review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Every fault that could be shown with a failing case
is listed in the following table with its fix in the specification and the
bench run or script that covers it. Bench runs are named by their ``+test``
argument. DR-12 to DR-15 come from a second reading of the plan.

.. table:: Review findings

   =====  ========  ============================================  ==============================================  ============================================
   Id     Severity  Failing case                                  Fix                                             Cover
   =====  ========  ============================================  ==============================================  ============================================
   DR-1   serious   A horizontal match on an edge whose normal    Sites need ``8·|Gy| ≤ |Gx|`` (specification     ``rings``: rings and edges at 5° with a
                    is at an angle reads the vertical shift too.  5.1), which bounds the error on a ring target   known model, solved displacement at the
                    With a ±45° gate a ring target gives k1 and   to 1/64 of the shift, 0.023 pixel at 1.5        largest sample radius held to 3/32 pixel
                    k2 about 1.2 times too large.                 pixels.                                         (specification 5.5); edges at 14° rejected
                                                                                                                  by the gate
   DR-2   minor     A model switched at the output start of       The active set loads at the coordinate          ``workload`` and ``shapes``: automatic
                    frame is late for the coordinate generator,   generator's start of frame (7.1).               mode over three or more frames with a
                    which runs ahead, so the first pixels of a                                                    changing model, bit-exact
                    frame used the old model.
   DR-3   minor     Without the 1/1024 of the model the           Displacement is ``(k1 + k2·r²)·(dx, dy)/1024``  ``manual``: manual ``k1 = 1.0`` shifts red
                    coefficients used 5 of 16 bits and rounding   (6.1, 7.2).                                     by exactly one pixel at ``dx = 1024``
                    left 3/32 pixel of error.
   DR-4   minor     A minimum at ±2 cannot be refined by a        Such a color is dropped and counted (5.4), so   ``range``: displacement past 1.5 pixels,
                    three-point fit.                              the measured range is ±1.5 pixels.              drops checked in ``DROPPED_*``
   DR-5   serious   With ``reg_ack`` driven from a synchronizer,  The register-clock front end owns ``reg_ack``   ``reset_pix`` and ``reset_reg``: each reset
                    a pixel reset during a read gave an early     and runs a request state machine (interface     alone at every phase of an access, one
                    acknowledge with reset data and then a        section 4).                                     ``reg_ack`` per request, an access in the
                    second one.                                                                                   first cycle after each reset
   DR-6   minor     A displacement clamped at +2.0 puts the       Clamp to -2 and 2 - 1/16 pixel (7.2).           ``manual``: clamp on all four sides, bit-
                    second tap outside the 5x5 window.                                                            exact, and no X at the outputs in the
                                                                                                                  four-state simulation
   DR-7   minor     A one-row frame has no measured line period,  The period is the ``LINE_PERIOD`` register,     ``shapes``: heights 1 and 2 with the
                    so no output timing or latency.               checked at every line start (2.4).              latency held, and an input that breaks
                                                                                                                  ``LINE_PERIOD``
   DR-8   minor     A trailing group of fewer than eight pixels   A short trailing group joins the group before   ``shapes``: widths 1031 and 15, whose
                    closes fewer than eight cycles after the      it (5.2).                                       trailing groups hold candidates, and 1025,
                    group before it. At ``CORR_WIN = 6`` it can                                                   13, 9 and 7, where none can,
                    hold a site when W mod 8 is 6 or 7 (W =                                                       with the RTL's assertion of eight cycles
                    1031, seven cycles apart), never at                                                           between samples
                    W = 1025.
   DR-9   serious   One multiplier cannot serve 14 products a     Eight products on two multipliers, dy² once     ``dense``: an edge site in every group with
                    site every eight cycles, and the sums fall    per line (6.3).                                 both colors valid, sample counts and
                    behind.                                                                                       solved model equal to the model's
   DR-10  serious   Straight via stacks from rails 3.78 um apart  Via stacks step on a short Metal4 jog to land   reserved-track script and the grid check
                    land on or beside a reserved Metal5 track on  between reserved tracks (plan section 10).      on the floorplan database with the grid
                    three rails in four.                                                                          built
   DR-11  minor     A channel fed from one end puts its far       Each channel is fed from both ends.             insertion-delay and skew script over every
                    capture flops 3.3 mm from the clock pin.                                                      pixel-clock sink after the clock tree
   DR-12  serious   A lens with k1 = 2.2 and k2 = -0.75 stays     Coefficients are s3.14 (6.6). A solution        ``manual``: that lens solves and is used,
                    within ±1.5 pixels, but its k1 does not fit   outside the format is a failed fit.             and a solution out of range keeps the
                    s1.14, and truncation reverses the                                                            previous model
                    correction.
   DR-13  serious   A parabola fitted to SAD costs pulls a        Symmetric V fit (5.4).                          ``vfit``: known sub-pixel shifts measured
                    0.25 pixel shift to 0.18, with the same sign                                                  against the truth, not only the model
                    for every shift below half a pixel.
   DR-14  serious   A register-clock reset in mid-write clears    Address, direction and write data sit in        ``reset_reg``: register reset swept over a
                    the held address and data while the pixel     registers without reset, loaded at request      write, value afterwards intact or absent
                    side still sees the request, so it writes     start (8.2).
                    zero to address 0.
   DR-15  serious   The front end used an asynchronously          The pixel reset passes two ``reg_clk`` flops    ``reset_pix``: pixel reset swept over an
                    asserted copy of the pixel reset as data, so  for both edges, and the pixel-side read data    access, with one ``reg_ack`` per request
                    two flops could disagree and hang the port.   has no reset (interface section 4).
   =====  ========  ============================================  ==============================================  ============================================

2. Findings on the implementation
=================================

A reading of the implemented scripts after the first sign-off found the
faults in the following table. Each was shown by the check or run in the last
column, and each is fixed at its cause except where the row says otherwise.
IR-8 to IR-14 come from a reading of the repository after run F12, IR-15 from
run F14, IR-16 to IR-21 from a reading of release 1.0 and its hand-off (runs
F16 and V8), IR-22 to IR-30 from a reading of release 1.1 and the work on
spares and revision B, IR-31 to IR-38 from the work and runs of release 1.2,
IR-39 to IR-44 from a reading of release 1.2 and its documents, IR-45 and
IR-46 from the runs of release 1.3, IR-47 and IR-48 from a reading of
release 1.3's integration notes, and IR-49 from a fault of the solver that
passed every bench run of release 1.3.1. IR-38 was found in the revision B of
commit ``7945ba9``, the first candidate for release 1.2, and is fixed in
release 1.2.

.. table:: Implementation findings

   =====  ========  ============================================  ==============================================  ============================================
   Id     Severity  Failing case                                  Fix                                             Cover
   =====  ========  ============================================  ==============================================  ============================================
   IR-1   serious   With no feed points, sign-off feeds every     Feed points where an assumed chip TopMetal2     run I1, ``check-feed``; the drop along
                    TopMetal1 stripe over its whole length, so    grid (10 um straps at 80 um) crosses the        the stripes adds 3 to 4 uV, and the block
                    the drop along the 1.7 mm stripes is never    stripes, and a 1% goal for the block's share    keeps about 0.1% against its 1%
                    seen.                                         (plan 10.5).
   IR-2   serious   Both modes held ``scan_en`` constant, so its  ``scan_en`` is free in shift mode under the     run T1: the repair stage sized the tree,
                    tree of about 6,700 pins, the clock gates'    10 ns shift budget against ``pix_clk``.         setup on ``scan_en`` +19.4 ns before and
                    test enables and the SRAM enables were never                                                  +24.3 ns after at the slow corner
                    timed.
   IR-3   serious   The block had no fill, while the chip was     Metal fill on Metal1 to Metal4 and TopMetal1    runs D1, D2, D3; the density
                    asked to fill inside a block whose timing     in the database, Activ and GatPoly fill in the  configuration passes every rule
                    was signed off without it.                    GDS; Metal5 supply strips between the reserved  but TM2.c, the chip's
                                                                  tracks and decap cells in the rows (run D2).
   IR-4   minor     Pins were placed by the pin placer within     A committed pin order file, each pin placed     ``check-floorplan`` with a swapped-pin case
                    edge ranges, so their order could change      from it and held to it by the floorplan
                    from run to run.                              check.
   IR-5   serious   The abstract obstructed every layer over the  Metal5 obstructed only between the reserved     ``check-abstract`` and the routing trial,
                    die, so no chip net could use a reserved      tracks, TopMetal1 open over the supply          which routes a chip net across the block on
                    track, and the supply pins lay inside an      stripes.                                        a reserved track
                    obstruction.
   IR-6   serious   One nominal SPEF fed every model, and the     A SPEF and a model per corner with sign-off's   ``check-models`` at every mode and corner,
                    models were written from the functional       RC, models for both modes.                      within 10 ps
                    constraints alone, so the slow model was
                    0.22 ns kinder than sign-off and the top
                    could not time shift.
   IR-7   serious   The hand-off constraints named internal       Port-only hand-off constraints with each        ``top-trial`` from the views alone, both
                    register pins as the port budgets'            corner's mean latency as numbers.               modes, every corner, R0 and MY
                    reference, which a top reading the abstract
                    and model does not have.
   IR-8   serious   The block's configuration turned the kit's    The block's DRC without the density deck; the   run D3, and run F16 from a clean
                    density deck on, so its DRC failed on TM2.c,  deck in a configuration of its own, run by      checkout
                    the chip's TopMetal2 density, which was then  ``make signoff``, with TM2.c pending there for
                    listed as a fault of the sign-off command.    the chip's grid and fill.
   IR-9   serious   A moved-register entry of the sign-off        ``div_zero`` and ``slope_neg`` declared         run F16's RTL comparison with the
                    configuration named registers that synthesis  ``[1:0]``, so that the RTL comparison numbers   entry gone; ``pairing-cases``
                    did not move, because the RTL comparison      each element by its index; the entry removed.
                    numbered two one-bit arrays the other way.
   IR-10  moderate  The hand-off parasitics and timing models     Each corner's hand-off SPEF from an extraction  ``check-models`` on the SPEF with
                    left out the metal fill, so the chip would    that reads the fill, and the models built and   the fill (run V6)
                    get models kinder than the layout.            checked from it.
   IR-11  moderate  The hand-off constraints were Tcl programs    One plain SDC file for each mode and corner,    ``top-trial`` and
                    that guessed the corner from the loaded       every number written in, read by the trial top  ``check-trial-cases`` (run V6)
                    libraries.                                    and the model check.
   IR-12  moderate  The crossing exceptions of mode shift,        Those exceptions start at the registers of      ``exception-cover`` and its cases,
                    written from a clock, also covered 6,721      each clock, and ``scan_en`` has one shift       run F16
                    scan enables through ``scan_en``'s budget     budget, against ``pix_clk``.
                    against the other clock.
   IR-13  minor     The rule for a shift-mode capture across the  The capture points and the rule for patterns    none; a rule for the chip, listed
                    clocks was left to the patterns unstated.     in the integration notes, section 7.1.          as not checked
   IR-14  minor     A flow script for ECOs was run by no target,  The script removed and the comment corrected.   run F16 builds without it
                    and the hold repair's comment said that its
                    margin covered the SRAM's input hold.
   IR-15  serious   ``scan_mode`` is constant in both modes, so   Every buffer of the ``scan_mode`` tree smaller  run E1 on the layout of run F14, and run
                    the flow's timer gave its nets no slew and    than ``sg13g2_buf_4`` is sized up in the        F16
                    never repaired them, while sign-off found     global-route stage.
                    2.556 ns against 2.507 at four scan-out
                    gates (run F14).
   IR-16  serious   The shift hand-off constraints left out the   A second set for the routed netlist in shift    ``top-trial`` on the routed netlist at
                    exceptions between the block's registers, so  mode, whose crossing exceptions name the        every corner, and ``check-crossing-cases``,
                    a chip session that times the routed netlist  launch registers and the 216 capture points of  which fails hold at listed capture points
                    flat saw -1.485 ns of hold at the crossing    the routed netlist; the capture points handed   alone without the exceptions (run V9)
                    capture points.                               off by clock for the chip's patterns
                                                                  (integration notes 5.3 and 7.1).
   IR-17  moderate  The models allowed 0.3 pF on every output,    0.1 pF written as every output's                ``check-models``, and
                    while they are checked up to 0.1 pF only,     max_capacitance in the models and as            ``check-model-cases`` with ``vout_valid``
                    and at 0.3 pF the fast models read the hold   ``set_max_capacitance`` in the hand-off         at 0.3 pF (run V9)
                    of ``reg_rdata[14]`` 10.1 ps below the        constraints; the model check stops on a model
                    block's.                                      that allows more.
   IR-18  serious   The clock check extracted with nominal        The check runs in the router, scales the        ``check-clock`` and ``check-clock-cases``
                    capacitance and without the fill, and read    capacitance by 1.12 and refuses a routed        (a layout without fill fails), run C2
                    2.494 and 0.493 ns on the layout of run F16,  layout without fill (specification 10.6).
                    which has 2.615 and 0.553 ns at the slow
                    corner as sign-off defines it.
   IR-19  serious   The tree had no margin at the true corner,    Ten logic taps, gates at their registers with   run C2 (2.465 and 0.469 ns), and
                    and moving ``pix_rst_n`` by 20 um gave        a strong driver, a tree of large buffers, taps  ``perturb-clock``, run P4 (2.493 and
                    2.745 and 0.683 ns (run R4).                  padded on their latest sink and leaf groups     0.469 ns)
                                                                  padded by whole pads (specification 10.6).
   IR-20  moderate  The integration notes in the hand-off folder  The notes give the figures of the views run     run V9 and the release's views run V10
                    gave the figures of another layout, the       on the release layout and name it; a hand-off   from a clean checkout
                    views record held no latencies, and the       gathered from a tree with changes says so in
                    manifest named a tree with changes.           its manifest and is not the release's.
   IR-21  moderate  Release 1.0 carried the faults IR-16 to       Release 1.1 built, signed off and released      runs F18, F19 and V10
                    IR-20.                                        from one clean checkout, and its views made
                                                                  on that build.
   IR-22  serious   The hand-off constraints name the block's     Block-level files named for a session with      ``chip-trial`` and ``check-chip-cases``,
                    ports and clocks, so in a chip that names     the block as top, and an instance-context file  which fail at the listed points alone
                    its clocks ``rx_pclk`` and ``apb_clk`` and    for each mode with the crossings by point and   without the files, run V11
                    holds the block as ``u_cac`` the crossing     the load limit at the output drivers
                    exceptions match no clock and the 0.1 pF      (integration notes 5.3).
                    limit lands on the chip's pads.
   IR-23  moderate  The shift capture rule masked all 216         Exceptions and masks cut to the capture         ``narrow-crossings`` and
                    capture points and the exceptions took        points that miss hold at some corner, scan      ``check-crossing-cases``, run V11
                    them all out of hold, though the 33           flops only, with a rule for a chip that can
                    ``reg_clk`` points meet hold, and the list    pulse the clocks apart and one that cannot
                    named a clock gate, which can't be masked.    (integration notes 7.1).
   IR-24  moderate  The integration notes gave a worked budget    The views run writes its figures to a file,     ``check-notes`` and ``check-note-cases``,
                    of an older latency (0.162 ns late), the      and the notes' figures of the run are compared  run V11
                    utilization of run F12, and run C2's record   with it; the other figures corrected from the
                    and the runs table miscounted its gates and   records.
                    its stage.
   IR-25  serious   Release 1.1 held no spare cells, so no late   77 groups of 24 spare cells on a register-      ``check-spares`` on the placed and final
                    fix could be made in the metal masks alone.   weighted grid, tied, dont_touch, a scan flop    layouts and its case with one kind taken
                                                                  each on the pixel clock (specification 10.7).   out of a quarter (runs C3, F22)
   IR-26  moderate  A leaf pad stood at its load's origin, 386    Pads at the pin they drive, each pad delay      ``check-clock`` on the final layout, runs
                    um from an SRAM's ``A_CLK``; pad delays       measured, and the route stage's balance at the  C3 and F22 (2.526 and 0.424 ns), and run
                    were assumed; the balance ran without the     check's view with the fill drawn for it         P5 (2.483 and 0.410 ns with ``pix_rst_n``
                    fill and capacitance scale, leaving 31 ps of  (specification 10.6).                           moved)
                    skew margin.
   IR-27  moderate  Two spare groups whose centres fell back on   A later centre steps clear of the others by     placement of revision B's netlist, which
                    nearby registers landed on one another with   45 by 15 um.                                    failed before and passes; revision A's
                    revision B's netlist, and legalization                                                        placement unchanged
                    failed.
   IR-28  serious   A metal-only change routed whole changed the  Changed nets on Metal2 and Metal3, other nets   sign-off's frozen check on revision B,
                    upper masks: the router moved a held net      held as fixed metal, and a net with upper       13 of 13 unchanged (run M1, attempt 3),
                    onto Metal4, and the model load net lost its  wires keeps them, cut at its lost pin and       failing on attempt 2's layout
                    Metal4 and Metal5 (run M1, attempts 1 and     joined to its new one (specification 10.8).
                    2).
   IR-29  moderate  Overriding the RTL for the equivalence of     The equivalence target takes its own            ``make signoff-eco`` in run F23
                    revision B's netlist resynthesized revision   sources (``EQUIV_SOURCES``).
                    A with revision B's RTL.
   IR-30  moderate  Release 1.1's commit held release 1.0's       Release 1.1 named as ``1d50c84``; from 1.2 on   runs F20 and F21
                    record, against which it moves power by       the release commit holds its renewed record.
                    8.5%, beyond the record bar.
   IR-31  serious   The spares move placement and add 2.8% of     Revision A built again with its spares and      runs F22 and F24, and the clean-checkout
                    area and 3.1% of power, so release 1.1's      signed off, with its record renewed from run    runs F25 and F27 against the committed
                    sign-off no longer held for revision A.       F24 and committed before the release run.       record
   IR-32  moderate  ``CONTROL.MODE`` 3 was a second code for      Revision B section of the interface document:   bench run ``hold`` on revision B, which
                    bypass, and a hold mode left open what the    mode 3 keeps the active model and the bypass    fails on revision A (7,381 errors); runs F23
                    block does at a start of frame after reset,   state at each start of frame, with the event    and F26
                    after a mode change in mid-frame and at a     rows for those accesses.
                    ``CONTROL`` write in the start-of-frame
                    cycle.
   IR-33  moderate  A change made in the frozen RTL, bench or     The change of the RTL, the model and the bench  ``ci-eco-function`` in CI, ``eco-cases`` (a
                    scripts would stop make rebuilding revision   as patches in ``eco/`` that make applies to a   patch that does not apply stops make),
                    A.                                            copy, with revision B's own mutant run.         mutants 29 of 30 and 19 of 20 (run F26)
   IR-34  serious   Revision B had no sign-off of its own, so a   Its own configuration with the same limits,     runs F23, F26 and F28: SIGNOFF PASS, frozen
                    changed base layer, a moved cell or a         revision B's RTL and netlist, a ``[frozen]``    13 of 13, goals 10 of 10
                    changed upper mask would not be seen.         table against revision A's final layout and
                                                                  goals on cells and rerouted nets.
   IR-35  moderate  The integration notes quoted revision A's     Revision B's views in folders of their own      ``check-notes`` and ``check-note-cases`` for
                    views alone, so revision B's timing reached   with a manifest naming the revision, and its    both revisions, run V14
                    the chip unchecked.                           timing in section 10 of the notes, checked
                                                                  against its own figures file.
   IR-36  moderate  The notes gave sign-off's slack and clock     Both taken from run F24 on this layout, which   runs F24 and F25
                    latency of run E2, from release 1.1's         run F25 repeats.
                    layout.
   IR-37  moderate  A release whose record is renewed in its own  The release commit holds the renewed record,    runs F30 to F33 and V14 on one clean
                    run compares that run with itself.            and its clean-checkout runs compare against it  checkout of the release commit
                                                                  without ``--record``.
   IR-38  moderate  The ECO routed again every net within 2 um    Clock nets held as fixed metal in the ECO, and  ``check-eco`` with ``clock-wire-cases``,
                    of a used spare, three clock leaf nets among  a check that every clock net keeps its          which fails on revision B of run F26; run
                    them, and two of those took other Metal2 and  connections and wires.                          F29
                    Metal3 wires in revision B (run F26).
   IR-39  serious   After a frame with two lines of vertical      A solve start in any state begins the solve     bench case ``short_blanking`` in ``regmap``,
                    blanking, the next frame's solve start came   again with the accumulator cleared (revision    which fails on the previous solver with 5
                    while the first solve (656 cycles) ran and    C, ID 0x4341_4303), laid out anew rather than   errors, and runs F35, F36 and F37
                    was dropped. The running solve ended on a     by a metal-only change.
                    mix of both frames' sums, so the solved
                    registers were wrong (specification 2.2 lets
                    only the short frame's model be undefined).
   IR-40  moderate  CI's bench run measured no coverage, and      CI's sign-off run adds the coverage group to    ``make ci`` on a fresh clone with an empty
                    revision B's CI run no mutants, so a change   the bench and mutants. Revision C is the one    HOME
                    that lowered either landed with a green CI.   design, so no second CI run remains.
   IR-41  moderate  The hand-off folder held the rules but not    ``scripts/derive_rules.tcl`` gathered with its  ``handoff-cases`` (a list without the script
                    the rule script, so the chip's owner could    rules, asked for by name, and listed in the     is refused), and runs V15 and V16
                    not derive them again from the kit installed  notes, section 9.3.
                    for the chip.
   IR-42  moderate  The accuracy bound of 3/32 pixel assumed      The bound derived from the worst error of one   ``scripts/vfit_worst_error.py``. No run
                    that the V fit's error averages to half a     sample, 0.42 pixel at ``CORR_WIN = 6``          measures a scene at the bound
                    step over edge phases, which fails for rings  (specification 5.5).
                    near the centre row, whose edges share one
                    phase.
   IR-43  minor     Specification 8.2 and the interface, section  Both documents give the first two ``reg_clk``   document correction. Bench run ``reset_pix``
                    4, said that no request is started or         edges, at which an access executed before the   asserts the reset at every phase of an
                    acknowledged while ``pix_rst_n`` is           reset may still be acknowledged.                access
                    asserted, while the front end sees that
                    reset through two ``reg_clk`` flops.
   IR-44  minor     The input checks left open where a frame      Specification 2.4 and 8.2 state what the block  document correction. No run drives the last
                    ends, a row slot without a run, a run begun   does in each case.                              three cases
                    before ``vin_sof``, and a ``vin_sof``
                    straight after a pixel reset.
   IR-45  moderate  Setup repair behind the tree moved the front  The repair stage marks every signal port's net  runs F35 and F36, electrical 19 of 19
                    end's synchronizer input onto the             do-not-touch once it reaches only its buffer.
                    ``pix_rst_n`` port net, ahead of its buffer,
                    and sign-off's port-buffer check failed (run
                    F34).
   IR-46  moderate  With ``pix_rst_n`` moved 20 um the clock      The measuring pad's target stands one and a     run P6, and the final DEF of runs F35 and
                    stage stopped: the pad that measures a leaf   half steps above the group in the clock and     F36 compared byte for byte
                    pad's delay was asked for exactly one step    route stages, and revision C's final DEF is
                    above its group, and rounding left the count  unchanged by it.
                    at zero (run P6).
   IR-47  minor     The integration notes, section 6, said that   The notes give the third ``pix_clk`` cycle      document correction; the notes' figures
                    video resumes with the first frame after a    after the release and point to the              checked against run V16. No run drives a
                    pixel reset's release, while the block        specification, section 8.2.                     ``vin_sof`` that near the release (IR-44)
                    ignores a ``vin_sof`` in the first two
                    cycles after it.
   IR-48  minor     The integration notes, section 11, named two  The notes point to the verification document,   document correction
                    surviving mutants, while the sign-off of      section 2, where each survivor is given once
                    release 1.3 leaves three.                     with its reason.
   IR-49  moderate  Run ``range`` fitted +8.0 after -8.0, with    The +8.0 frame comes first, with both           ``range``, and ``bench-sim-faults`` in CI
                    both ``FIT_FAIL`` bits still set. A solver    ``FIT_FAIL`` bits cleared and ``SOLVED_K1_*``   with that solver as its case
                    that lets a positive coefficient past         other than -8.0, and the frame after it checks  ``solver_positive_range``: ``range`` fails
                    0x1FFFF stores +8.0 as 0x20000, which is      the model in use. Test change only, the RTL is  on ``STATUS``, ``SOLVED_*``, ``ACTIVE_*``
                    -8.0 in 18 bits, so no register changed and   unchanged.                                      and pixels (run B1)
                    the fault passed.
   =====  ========  ============================================  ==============================================  ============================================

3. Open points
==============

Every row above is covered by the run named in it. Results are recorded in
the runs table, and a row whose cover has not yet passed is listed there as
open.
