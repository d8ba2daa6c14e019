..
   ----------------------------------------------------------------------------
   d2_density.rst
   Run D2, Metal5 supply strips and decap cells
   ----------------------------------------------------------------------------

==============================================
Run D2: Metal5 supply strips and decap cells
==============================================

After run D1 and the sign-off of run F6, four of the kit's density rules
still failed on the block: Metal5 at 5.7% against 35% (M5.j), twenty 800 um
windows of Metal5 under 25% (M5Fil.h), Activ at 33.2% against 35% (AFil.g)
and TopMetal2 at 0% against 25% (TM2.c). Run D2 rebuilt the layout from the
floorplan to the GDS on commit ``f468b74`` and ran the sign-off's DRC, with
the density rules, on it (``--only drc -j 12``).

1. Metal5
=========

The kit's Metal5 fill needs 1.0 um of width and 0.42 um to other metal
(MFil.a1, MFil.c), which leaves no room between two reserved tracks (run D1).
Drawn metal needs only the layer's own rules, so the density stage now draws
supply strips instead. Each band between two reserved tracks is 1.0 um wide
and keeps 0.34 um from each track's centre, which is the 0.24 um of wide
Metal5 from a 0.2 um chip wire. A strip fills every stretch of a band that
keeps 0.4 um from all other Metal5, and takes VDD or VSS, whichever gives the
band the longer strips. It is kept only where it joins a TopMetal1 stripe of
its net, through a rail stack's landing or through the 9-cut TopVia1 array
that the macro grids use. The 0.4 um covers the 0.24 um of wide metal and the
extra half width of a clock wire under its non-default rule.

A first build with strips over every wire below them moved the pixel clock
at the final stage from 2.475 to 2.545 ns of insertion delay and from 0.492
to 0.521 ns of skew, because the Metal4 trunks ran under the strips. The
strips now keep 1.0 um from every clock wire on Metal4 as well, which costs
4 points of strip area and gives back most of the change, as the following
table shows. The figures are the project's clock check and the flow's own
extraction at the final stage, except for run F6, which is the sign-off's.

.. table:: Clock and timing with and without clearance from clock wires

   ===================================  ============  =============  =============
   Figure                               F6            Strips over    Strips clear
                                                      clock wires    of them (D2)
   ===================================  ============  =============  =============
   Strip area, of the die               none          46.6%          42.6%
   Clock insertion delay, final         2.475 ns      2.545 ns       2.503 ns
   Clock skew, final                    0.492 ns      0.521 ns       0.504 ns
   Worst setup slack, flow              +0.845 ns     +0.71 ns       +0.73 ns
   Worst hold slack, flow               +0.143 ns     +0.13 ns       +0.14 ns
   ===================================  ============  =============  =============

Run D2 draws 12,225 strips with 27,465 TopVia1 arrays, on 1,031 bands. The
final stage's router check reports no violation against them, the power grid
check finds every shape of VDD and VSS connected, and the reserved-track
check passes with 140,521 Metal5 shapes checked.

2. Activ
========

The kit's Activ fill lands only around the memories and in the core margin,
and run D1 showed that no legal fill reaches 35%. The rows themselves now
carry more Activ. The fill stage places the plain fillers as before and then
swaps every 8-site filler for an 8-site decap cell (7 sites) and a 1-site
filler, and every 4-site filler for a 4-site decap cell. The Activ of these
cells over their own area, measured in the kit's cell layouts, is given in
the following table.

.. table:: Activ of the fillers and decap cells over their area

   ==================  =========  ============  ========
   Cell                Sites      Activ (um2)   Share
   ==================  =========  ============  ========
   ``sg13g2_fill_8``   8          5.33          36.7%
   ``sg13g2_decap_8``  7          6.36          50.1%
   ``sg13g2_fill_4``   4          2.49          34.3%
   ``sg13g2_decap_4``  4          3.54          48.7%
   ==================  =========  ============  ========

Run D2 places 100,893 ``sg13g2_decap_8`` and 13,561 ``sg13g2_decap_4``.
Decap cells placed after routing can break rule M1.b against the router's
Metal1, so the fill stage runs the router's check with them in place and
stops on a violation. It reported none, and the kit's main deck passed
M1.b.

3. Results
==========

The densities that the sign-off's density deck reported are compared with
run D1 in the following table.

.. table:: Global densities, runs D1 and D2

   ==========  ========  ========  ===========  ========
   Layer       D1        D2        Limits       Rule
   ==========  ========  ========  ===========  ========
   Activ       33.2%     37.3%     35 to 55%    AFil.g
   GatPoly     25.1%     25.4%     15% or more  GFil.g
   Metal1      44.5%     38.9%     35 to 60%    M1.j
   Metal2      38.3%     38.2%     35 to 60%    M2.j
   Metal3      38.9%     38.8%     35 to 60%    M3.j
   Metal4      45.9%     45.4%     35 to 60%    M4.j
   Metal5      5.7%      45.9%     35 to 60%    M5.j
   TopMetal1   50.4%     50.4%     25 to 70%    TM1.c
   TopMetal2   0%        0%        25 to 70%    TM2.c
   ==========  ========  ========  ===========  ========

Metal1 fell because the Metal1 fill no longer fits in the rows, where the
decap cells' own Metal1 now stands and covers less than the fill did. The
stage placed 8,486 Metal1 fill shapes, 0.7% of the die. The DRC
took 2,499 s and reported:

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2499 s
         fail pending/rule/M5.j: nothing fails under the pending row mayapple_cac:drc:rule/M5.j: remove the row
         fail pending/rule/M5Fil.h: nothing fails under the pending row mayapple_cac:drc:rule/M5Fil.h: remove the row
         fail pending/rule/AFil.g: nothing fails under the pending row mayapple_cac:drc:rule/AFil.g: remove the row
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1124.16, 866.46) in mayapple_cac

Every rule of the main, extra and density decks passed but TM2.c, the
800 um windows of M5Fil.h included, and the GDS held every shape of the
database. The three stale pending rows were taken off the list.

4. TopMetal2
============

TM2.c was run again with sign-off 1.6d and still fails at 0%. The block
draws nothing on TopMetal2, which the specification gives to the chip, and
the chip's grid over the block (two 10 um straps in every 80 um) covers the
rule's 25%. The sign-off command offers a block no way to leave out a layer
above its own, so the row stays on the pending list as a fault of the
command. A project check now stands in for it: ``make check-chip-layers``
reads the final GDS and fails on any shape on TopVia2 or TopMetal2. It
passed on the D2 GDS with none of either, and its cases (a TopMetal2 box in
the top cell, a TopVia2 cut in a cell below it) both fail.

5. Open
=======

The strips and decap cells add to the capacitance of the wires below them,
and the sign-off's figures on this layout are those of run F8. The 4 points
of strip area that the clock clearance costs are not needed for M5.j, and
wider strips over the clock wires were not tried. LVS, timing and the views
were not run in D2.
