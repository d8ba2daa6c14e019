..
   ----------------------------------------------------------------------------
   d1_fill.rst
   Run D1, metal, Activ and GatPoly fill of the block
   ----------------------------------------------------------------------------

==================================================
Run D1: metal, Activ and GatPoly fill of the block
==================================================

Until run D1 the block carried filler cells but no fill shapes, and the kit's
density rules, run alone on its GDS, failed twelve rules (run F2). The
sign-off configuration did not ask for them, so the DRC of run F5 passed with
the note that density was not checked. The chip would have had to fill inside
a hard block whose timing was signed off without fill.

1. Fix
======

Metal1 to Metal4 and TopMetal1 are filled in the database by a stage of its
own (``density``), after antenna repair and the filler cells, so that the
final stage's router check, extraction and timing all see the fill. The stage
writes the fill command's rules from the fill settings of the flow, which
name the kit's rule behind each value. Fill over a memory and its 1 um halo
is taken out again, so that nothing is added inside the kit's memory layout,
which the database knows only by its abstract. Activ and GatPoly
have no layer in the database, and the kit's filler adds them to the streamed
GDS, flattened into the top cell.

Metal5 and TopMetal2 get no fill. TopMetal2 is the chip's. On Metal5 no fill
fits between two reserved tracks: the 1.68 um pitch, less a 0.2 um chip wire
and twice the 0.42 um space of MFil.c, leaves 0.64 um, under the 1.0 um
minimum width of MFil.a1. Fill that kept only the layer's 0.24 um spacing
would pass the block's checks and break MFil.c at the chip as soon as a chip
wire is drawn on the track.

The fill settings are listed in the following table.

.. table:: Metal fill settings (um)

   ==========  ======================  ========  ========  ====================================
   Layer       Shapes, tried in turn   To fill   To metal  Kit rules met
   ==========  ======================  ========  ========  ====================================
   Metal1      5 x 2, 2 x 1, 1 x 1     0.60      0.42      MFil.a1, MFil.a2, MFil.b, MFil.c
   Metal2-4    5 x 2, 2 x 1, 1 x 1     0.60      0.60      MFil.a1, MFil.a2, MFil.b, MFil.c
   TopMetal1   10 x 5, 5 x 5           5.00      3.00      TM1Fil.a, TM1Fil.a1, TM1Fil.b,
                                                           TM1Fil.c
   ==========  ======================  ========  ========  ====================================

2. Results
==========

The layout before fill is that of run R3: the rebuilt ``fill.def`` is byte
for byte the one before. The stage adds 597,149 metal fill shapes, and the
kit's filler 2,280 Activ and 2,280 GatPoly shapes. The densities that the
sign-off's density run reported are compared with the run before fill in the
following table.

.. table:: Global densities, before (F2) and after fill (D1)

   ==========  ========  ========  ===========  ========
   Layer       Before    After     Limits       Rule
   ==========  ========  ========  ===========  ========
   Activ                 33.2%     35 to 55%    AFil.g
   GatPoly               25.1%     15% or more  GFil.g
   Metal1                44.5%     35 to 60%    M1.j
   Metal2      15.3%     38.3%     35 to 60%    M2.j
   Metal3      17.8%     38.9%     35 to 60%    M3.j
   Metal4      17.8%     45.9%     35 to 60%    M4.j
   Metal5      5.7%      5.7%      35 to 60%    M5.j
   TopMetal1   39.5%     50.4%     25 to 70%    TM1.c
   TopMetal2   0%        0%        25 to 70%    TM2.c
   ==========  ========  ========  ===========  ========

Run F2 recorded no figure where a cell is blank. The failed rules fell from
twelve to four. The sign-off run with the density rules on (``--only
drc,lvs,routing -j 4``) reported:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 894 s
   PASS  lvs          10 of 10 items passed, 1142 s
   FAIL  drc          3 of 7 items passed, 1952 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1124.16, 866.36) in mayapple_cac
         fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (1124.16, 866.36) in mayapple_cac
         fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2
              chip area [%]: 25.00' at (400.00, 1332.92) in mayapple_cac, (1600.00, 799.80) in mayapple_cac, ... and 17 more
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 866.36) in mayapple_cac

Every other rule of the main, extra and density decks passed, and so did the
comparison of the GDS with the database, fill included (``gds/wires``), and
LVS with its check of device layers over cells. M1Fil.h to M4Fil.h, the
800 um windows of Metal1 to Metal4, all pass.

The project's reserved-track check reads the fill too. On the final layout it
read 597,149 fill shapes, none on Metal5, and passed with 102,654 shapes
checked. Its new bad case, a Metal5 fill across a reserved track beside one
that keeps its spacing, fails with one violation. The final stage's router
check reports no violation with the fill; a scratch run with one Metal3 fill
shape placed 0.05 um over a signal wire gave one spacing violation against
the fill, so the check does see it.

3. Timing
=========

The sign-off's timing run on the filled layout (``--only
slack,parasitics,corners -j 4``) gave exactly the figures of run F5, setup
+0.908 ns and hold +0.137 ns. Its extraction does not see the fill: the
layout that it reads holds all 597,149 fill shapes, yet its SPEF at the slow
corner is identical to that of the unfilled layout but for the header.

The flow's own extraction, with the same rules, does see the fill. It was
run on the databases before and after the density stage, and its worst slack
in the functional mode is compared with the sign-off's in the following
table. The flow's change is taken as the estimate for the sign-off.

.. table:: Worst slack with and without fill (ns)

   ========================  =============  =============  ====================
   Extraction                Before fill    With fill      Change
   ========================  =============  =============  ====================
   Flow, setup               +0.834         +0.787         -0.047
   Flow, hold                +0.132         +0.133         +0.001
   Sign-off, setup           +0.908         +0.908         none seen
   Sign-off, hold            +0.137         +0.137         none seen
   Sign-off, setup           +0.908         about +0.86    -0.05, an estimate
   ========================  =============  =============  ====================

The estimate takes the flow's change and rounds it up, because the
sign-off's slow corner scales capacitance by 1.12. Setup and hold both keep
their margin with fill.

4. Smaller Activ fill
=====================

A second attempt at AFil.g looked for room for Activ fill smaller than the
kit's squares, down to the 1.0 um of AFil.a1, beside the kit's fill. Sign-off
reported 33.17% against the 35% of AFil.g, so 1.83% of the block's
3,896,159 um2, about 71,300 um2, is missing.

The rows have no room. The kit's filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``) are not empty: each carries Activ of its own from 0.15 um
below its VSS edge to 1.03 um above it, a 0.3 um Activ strip under VDD, and
GatPoly from 1.23 to 2.75 um. Where two flipped rows share a VSS rail, the
p-wells that face each other are therefore Activ already across 2.06 um. AFil.d
keeps fill 1.0 um from the n-well, which starts 1.75 um from the rail, so the
only band left (within 0.75 um of the rail) lies inside that Activ. Any shape
there would also be a device layer over a cell.

Outside the rows, the region free for new Activ fill was measured on the GDS
with the kit's fill. It is the die, 1.1 um inside its edge, less each of the
following, grown by the rule distance given: NWell and nBuLay by 1.0 um
(AFil.d), TRANS by 1.0 um (AFil.e), Activ and the kit's Activ fill by 0.42 um
(AFil.c1, AFil.b), Cont, GatPoly and the kit's GatPoly fill by 1.1 um (AFil.c),
and the box of every instance, cells and memories, by 1.0 um. The figures are
compared in the following table.

.. table:: Activ fill needed and room for it

   ===================================  ============  ==============
   Quantity                             Area (um2)    Of the block
   ===================================  ============  ==============
   Missing to AFil.g                    71,300        1.83%
   The kit's Activ fill                 26,357        0.68%
   Free region for new fill             18,974        0.49%
   Placed by the trial pass             2,002         0.05%
   ===================================  ============  ==============

Even a free region filled solid would raise Activ to at most 33.66%, so AFil.g
cannot be met with fill in this layout, and no second fill pass was added to
the GDS rule. The free region lies in slivers. A trial pass that tiled it with
squares of 4.6, 3.0, 2.0 and 1.2 um, largest first and 0.42 um apart, placed
no square of 4.6 or 3.0 um, 498 of 2.0 um and 7 of 1.2 um, 2,002 um2 in all,
which would raise Activ by about 0.05% to about 33.22%. The pass took about
10 minutes in KLayout. A bound without the instance keep-out was tried and
ran out of memory. No DRC, density or LVS run was made on the smaller fill,
which stays out of the GDS.

5. Open
=======

AFil.g cannot be met with Activ fill: the kit's 3.4 um Activ squares keep
1 um from every n-well edge, and no row of standard cells or fillers has that
room, so Activ fill lands only around the memories and in the core margin
(0.7% of the block), and smaller squares have less than a third of the
missing area to stand in (section 4). M5.j and M5Fil.h cannot be met at block
level while every fourth Metal5 track is reserved, and the chip's own wires
on those tracks add at most 12% (0.2 of 1.68 um). TM2.c cannot be met while
the block draws nothing on TopMetal2. All four must be settled at the chip's
top level, or for AFil.g by more Activ in the rows themselves.

Not run here: the whole sign-off, ``make ci`` and ``make views``, so the
hand-off views and timing models still hold the unfilled layout. The layout
case runner was run and every case, the new fill case included, failed as
expected. The kit's filler adds about 15 minutes to ``make gds``, on one
core.
