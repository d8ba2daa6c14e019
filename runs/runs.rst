..
   ----------------------------------------------------------------------------
   runs.rst
   Table of implementation runs
   ----------------------------------------------------------------------------

=================
Mayapple-CAC runs
=================

1. Runs
=======

Every run that decided something is listed in the following table, failed ones
too. Timing is at the slow corner (1.08 V, 125 C) with 5% derates, with ideal
clocks before the clock tree. Hold is the worst hold slack. Overflow and DRC
are blank where the run stopped before routing. Area is the placed
standard-cell area without macros.

.. table:: Runs

   ======  ========  ===========  ========  ========  ========  ========  =====  ===========  ==========================================
   Run     Commit    Stage        WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)   Decided
   ======  ========  ===========  ========  ========  ========  ========  =====  ===========  ==========================================
   P1      (none)    placement    +0.87     0         -0.268                     540,087      repair after legalization (partial
                                                                                              netlist)
   C1      (none)    clock tree   +0.60               -0.72                                   one capture gate per line buffer
                                                                                              (skew 1.82 ns with one for all)
   P2      a331805   placement    +0.876    0         +0.040                     863,099      full-size placement meets setup
   S1      a331805   placement                                                   825,750 (6)  CORR_WIN 6, nearest the planned size
                                                                                 1,043,155
                                                                                 (12)
   P3      266645c   placement    +0.87     0                                    825,750      CORR_WIN 6 placed, CI flow in 2.6 min
   R1      8f91660   GDS          +1.020    0         +0.140    0         0      869,960      routed clean, clock targets met
   R2      7e82bd2   GDS                                                                      trunk buffers named apart from nets
   F1      7e82bd2   sign-off                                                                 all but gatesim and rtl pass
   R3      c5763a7   GDS          +0.908    0         +0.137    0         0      869,956      rebuilt from an empty build folder,
                                                                                              same layout as R2
   F2      c5763a7   sign-off     +0.908    0         +0.137    0         0      869,956      every check passes, three stale
                                                                                              pending rows fail
   F3      0a37ce6   sign-off     +0.908    0         +0.137    0         0      869,956      SIGNOFF PASS, with bench files in
                                                                                              progress (not a record)
   F4      c7187ae   sign-off     +0.908    0         +0.137    0         0      869,956      SIGNOFF PASS on committed files,
                                                                                              recorded
   F5      a5b8885   sign-off     +0.908    0         +0.137    0         0      869,956      SIGNOFF PASS with the early vin_eol
                                                                                              test, recorded
   T1      9ab43bd   GDS          +0.918    0         +0.138    0         0      869,370      scan_en timed in shift mode, its tree
                                                                                              sized by the repair stage
   D1      dafc730   DRC, LVS,                                                                metal, Activ and GatPoly fill; four
                     routing                                                                  density rules still fail
   R4      c4bfb0f   GDS          +0.81     0         +0.14     0         0                   pins placed from the pin order file;
                                                                                              clock skew 0.578 ns after the tree
                                                                                              (tree reworked in C2)
   I1      82984fe   power, IR                                                                feed points at an assumed chip
                                                                                              TopMetal2 grid, 0.112% worst drop
   V1      c113c4b   views                                                                    models by mode and corner on each
                                                                                              corner's parasitics, within 10 ps
   F6      9cf8d9c   sign-off     +0.845    0         +0.143    0         0      873,409      SIGNOFF OPEN from a clean checkout,
                                                                                              four density rules open, recorded
   V2      c1cb86a   views                                                                    views of the F6 layout, every check
                                                                                              and both trial tops pass
   F7      9cf8d9c   release      +0.845    0         +0.143    0         0      873,409      release bars fail on the four open
                                                                                              density rules only
   D2      f468b74   DRC                                                                      Metal5 supply strips and decap cells;
                                                                                              only TM2.c fails
   F8      e3b00fa   sign-off     +0.831    0         +0.143    0         1      873,409      SIGNOFF FAIL on five scan_mode slew
                                                                                              pins; only TM2.c open in DRC
   F10     1b75893   sign-off                                                                 build and project checks passed; the
                                                                                              sign-off command was cut off with its
                                                                                              machine
   V3      1b75893   views                                                                    views of the F10 layout, every check
                                                                                              and both trial tops pass
   F11     1b75893   release                                                                  cut off with its machine, no report
   F12     1b75893   sign-off     +0.831    0         +0.143    0         0      873,162      SIGNOFF OPEN from a clean checkout, only
                                                                                              TM2.c open (tool), recorded
   V4      1b75893   views                                                                    views of the F12 layout, the figures
                                                                                              of V3 again
   F13     1b75893   release      +0.831    0         +0.143    0         0      873,162      release bars fail on TM2.c alone; not a
                                                                                              release (overturned: TM2.c is the
                                                                                              chip's, D3, F16)
   V5      bb4cdf6   views                                                                    views from a clean checkout of v1.0,
                                                                                              the layout of F12 again
   D3      1b75893   DRC                                                                      block DRC without the density deck
                                                                                              passes; density run open on TM2.c alone
   V6      0d63b3e   views                                                                    F12 layout: SPEF with the fill, plain
                                                                                              SDC, models checked over the port range
   F14     afddd3e   sign-off                                                                 stopped by the exception cover on an
                                                                                              antenna diode's pin, before sign-off
   F15     2b87b4a   sign-off                                                                 stopped by hand during the GDS, as it
                                                                                              would repeat F14's slew failure
   E1      c252217   electrical   +0.835    0         +0.143    0         0                   F14 layout from global route with the
                                                                                              scan_mode buffers sized up; passes
   F16     c252217   sign-off     +0.835    0         +0.143    0         0      873,057      SIGNOFF PASS from a clean checkout,
                                                                                              density run open on TM2.c alone
   F17     c252217   release      +0.835    0         +0.143    0         0      873,057      every release bar passes, record 18 of 18
   V7      c252217   views                                                                    F16 build: slow model check stopped on
                                                                                              2 fs of Liberty rounding
   V8      f386925   views                                                                    views of the F16 build with the
                                                                                              rounding allowed
   C2      8b5b0ff   final        +0.77     0         +0.14     0         0                   10 logic taps, gate drivers, leaf
                                                                                              balance: 2.465, 0.469 ns at the true
                                                                                              corner
   P4      8b5b0ff   final                                                                    pix_rst_n moved 20 um: 2.493, 0.469 ns
   E2      8b5b0ff   slack,       +0.793    0         +0.142                                  sign-off slack, electrical and clocks
                     electrical                                                               pass on the C2 layout
   V9      82ba183   views                                                                    views of the C2 build, every check
                                                                                              passes; not the release's (changes)
   F18     d524f76   sign-off     +0.793    0         +0.142    0         0      891,605      SIGNOFF PASS from a clean checkout,
                                                                                              density run open on TM2.c alone
   F19     d524f76   release      +0.793    0         +0.142    0         0      891,605      every release bar passes, record 18 of
                                                                                              18; release 1.1 made
   V10     d524f76   views                                                                    release views and hand-off from a clean
                                                                                              checkout, V9's figures repeated
   F20     1d50c84   sign-off     +0.793    0         +0.142    0         0      891,605      release 1.1 as committed: SIGNOFF PASS
                                                                                              without --record, record 18 of 18
   F21     1d50c84   release      +0.793    0         +0.142    0         0      891,605      every release bar passes; release 1.1
                                                                                              is 1d50c84
   V11     611a362   views                                                                    instance-context constraints, shift
                                                                                              crossings cut to 167 points, chip trial
                                                                                              and notes check pass
   C3      3df226f   final        +0.65     0         +0.13     0         0                   77 spare groups, tree balanced at the
                                                                                              check's view: 2.526 and 0.424 ns
   P5      a5e1c49   final                                                                    pix_rst_n moved 20 um: 2.483, 0.410 ns
   M1      f3d5c96   ECO          +0.65     0         +0.13               0                   revision B from 4 spares; Via3 to
                                                                                              TopMetal1 held in attempt 3 of 3
   F22     3df226f   sign-off     +0.731    0         +0.131    0         0      916,836      revision A with spares: every check
                                                                                              passes but the record (area +2.8%,
                                                                                              power +3.1%)
   F23     d7f2582   sign-off     +0.731    0         +0.131    0         0      916,836      revision B: SIGNOFF PASS, frozen 13 of
                                                                                              13, record renewed
   F24     d7f2582   sign-off     +0.731    0         +0.131    0         0      916,836      revision A: SIGNOFF PASS with the record
                                                                                              renewed
   V12     c446021   views                                                                    views of revisions A and B pass; notes
                                                                                              renewed from the run's figures
   F25     7945ba9   sign-off     +0.731    0         +0.131    0         0      916,836      first candidate, revision A from a clean
                                                                                              checkout: SIGNOFF PASS, record 18 of 18
   F26     7945ba9   sign-off     +0.731    0         +0.131    0         0      916,836      first candidate, revision B on that build:
                                                                                              SIGNOFF PASS, frozen 13 of 13; two clock
                                                                                              leaf nets rerouted
   F27     7945ba9   release      +0.731    0         +0.131    0         0      916,836      revision A: every release bar passes
   F28     7945ba9   release      +0.731    0         +0.131    0         0      916,836      revision B: every release bar passes
   V13     7945ba9   views                                                                    views of both revisions on the build of
                                                                                              F25 to F28; cut off by the machine's
                                                                                              shutdown before it ended, build lost
   M2      3b07746   ECO                                                  0                   clock nets held: 61 nets routed again,
                                                                                              every clock net's wires kept
   F29     3b07746   sign-off     +0.731    0         +0.131    0         0      916,836      revision B with clock nets held: SIGNOFF
                                                                                              PASS, 44 nets rerouted
   D1      ae22348   views                                                                    development views of both revisions: every
                                                                                              notes figure equal, only the run's name
                                                                                              differs
   F30     0e8fea6   sign-off     +0.731    0         +0.131    0         0      916,836      release 1.2, revision A from a clean
                                                                                              checkout: SIGNOFF PASS, record 18 of 18
   F31     0e8fea6   sign-off     +0.731    0         +0.131    0         0      916,836      release 1.2, revision B on that build:
                                                                                              SIGNOFF PASS, 44 nets rerouted, every
                                                                                              clock net's wires kept
   F32     0e8fea6   release      +0.731    0         +0.131    0         0      916,836      release 1.2, revision A: every release bar
                                                                                              passes
   F33     0e8fea6   release      +0.731    0         +0.131    0         0      916,836      release 1.2, revision B: every release bar
                                                                                              passes
   V14     0e8fea6   views                                                                    release 1.2's views of both revisions on
                                                                                              that build; notes' figures agree for each
   F34     698757c   sign-off     +0.70     0         +0.13     0         0                   revision C's first layout: port-buffer check
                                                                                              fails at pix_rst_n; stopped in DRC
   P6      1b0dc26   clock tree                                                               pix_rst_n moved 20 um: the clock stage's pad
                                                                                              measure asks for zero pads; with the fix
                                                                                              2.490 ns, 0.435 ns
   F35     1b0dc26   sign-off     +0.797    0         +0.136    0         0      919,821      revision C's record renewed: SIGNOFF PASS,
                                                                                              29 checks
   V15     1b0dc26   views                                                                    revision C's development views, every check
                                                                                              passes; the notes take its figures
   F36     6b6abab   sign-off     +0.797    0         +0.136    0         0      919,821      release 1.3 from a clean checkout: SIGNOFF
                                                                                              PASS, record 18 of 18
   V16     6b6abab   views                                                                    release 1.3's views on that build; notes'
                                                                                              157 figures agree, manifest names 6b6abab
   F37     6b6abab   release      +0.797    0         +0.136    0         0      919,821      release 1.3: every release bar passes
   H1      a3ea4ab   hand-off                                                                 release 1.3.1's notes against run V16, 157
                                                                                              figures agree; hand-off names a3ea4ab
   F38     a3ea4ab   release      +0.797    0         +0.136    0         0      919,821      release 1.3.1: every release bar passes
   B1      fa5a00e   bench                                                                    run range fails on the solver's positive
                                                                                              range fault in both simulators, passes on
                                                                                              the RTL; CI passes
   F39     fa5a00e   sign-off     +0.797    0         +0.136    0         0      919,821      the new bench from a clean checkout:
                                                                                              SIGNOFF PASS, record 18 of 18, every
                                                                                              figure of F36
   F40     fa5a00e   release      +0.797    0         +0.136    0         0      919,821      every release bar passes
   ======  ========  ===========  ========  ========  ========  ========  =====  ===========  ==========================================

P1 and C1 ran on uncommitted work before the first full netlist, and their
figures are not comparable with later runs. Each run has a record of its own
in this folder, titled by its run name.
