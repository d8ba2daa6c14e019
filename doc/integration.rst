..
   ----------------------------------------------------------------------------
   integration.rst
   Mayapple-CAC integration notes for the chip's top level
   ----------------------------------------------------------------------------

==============================
Mayapple-CAC integration notes
==============================

1. Scope
========

These notes are for the owner of the chip's top level, who places
``mayapple_cac`` as a hard block. They list the hand-off views, the block's
outline, pins, supplies, clocks, timing budgets, resets, scan and the
manufacturability rules that the top must keep, and what is still open. The
function, the register map and the protocol are in the Mayapple-CAC
specification and the Mayapple-CAC interface document. Figures name the run
that made them; the runs are listed in the runs table.

2. Views
========

``make views`` builds the views from the final database into
``build/views``. None of them is committed; each is rebuilt from the
repository. The views of run R3 took 18 s.

.. table:: Hand-off views

   =====================================  ==================================================
   File                                   Content
   =====================================  ==================================================
   ``mayapple_cac.gds``                   layout with the kit's cell and SRAM layouts merged
   ``mayapple_cac.lef``                   abstract: pins with antenna areas, obstructions
                                          that leave the reserved tracks open (section 3.1)
   ``mayapple_cac.v``                     routed netlist
   ``mayapple_cac_pg.v``                  routed netlist with supply connections
   ``mayapple_cac.spef``                  extracted parasitics (one process corner, see below)
   ``mayapple_cac_func.sdc``              functional constraints as the layout resolves them
   ``mayapple_cac_shift.sdc``             scan-shift constraints as the layout resolves them
   ``mayapple_cac_slow_1p08V_125C.lib``   timing model, slow corner
   ``mayapple_cac_typ_1p20V_25C.lib``     timing model, typical corner
   ``mayapple_cac_fast_1p32V_m40C.lib``   timing model, fast corner (the SRAM's view at
                                          -55 C, the nearest that the kit has)
   =====================================  ==================================================

Each timing model is written in a session that has only its own corner
loaded, so the fast model carries the fast delays: the clock-to-output of
``vout_valid`` is 1.17 ns in the fast model against 2.65 ns in the slow one
(run R3, smallest load and slew). The models are written from the functional
constraints without their ``set_driving_cell`` lines, so no arc counts the
driver of the clock port. They leave out path exceptions that use
``-through`` or ``-to``, which makes them at most too tight.

The kit's extraction rules hold one process corner, so one SPEF file serves
all three corners. The sign-off command extracts its own parasitics.

3. Outline and pins
===================

.. table:: Outline (run R3)

   ====================  ====================================================
   Item                  Value
   ====================  ====================================================
   Die                   2248.32 x 1732.92 um, origin at (0, 0)
   Core                  2228.16 x 1712.34 um, 10.08 um in x and 10.29 um in
                         y inside the die
   Utilization           0.531 of the core after placement (cells and
                         macros), 0.54 after routing
   Macros                eight RM_IHPSG13_1P_512x64_c2_bm_bist, in four line
                         buffer pairs along the north and south edges
   ====================  ====================================================

Signal pins lie on Metal2 on the south and north edges and on Metal3 on the
west and east edges: video in on the west edge and video out on the east
edge, both in the middle third; the register port, ``reg_clk``,
``reg_rst_n`` and the scan ports in the west part of the south edge;
``pix_clk`` at the southwest corner and ``pix_rst_n`` on the west edge. The
abstract gives every pin's shape and its antenna areas.

The block's signals use Metal1 to Metal5, and its grid Metal5 and TopMetal1.
Nothing is drawn on TopMetal2, so the top may route over the block on
TopMetal2, and on Metal5 along the reserved tracks.

3.1 Abstract
------------

The abstract (``mayapple_cac.lef``) is a ``CLASS BLOCK`` macro of the die's
size, with its origin at the die's south-west corner and ``SYMMETRY Y``. It
keeps every signal pin as placed, with its antenna areas, and the supply
stripes as the pins ``VDD`` and ``VSS``. Its obstructions by layer are listed
in the following table.

.. table:: Obstructions of the abstract

   ==========  ===============================================================
   Layer       Obstructed
   ==========  ===============================================================
   Metal1      the whole die
   Metal2      the whole die except each south pin and 0.21 um around it
   Metal3      the whole die except each west and east pin and 0.21 um around
               it
   Metal4      the whole die
   Metal5      a 1.00 um band between each pair of reserved tracks, and the
               0.50 um above the last track; each reserved track is open
               0.34 um to either side of its centre over the die's width
   TopMetal1   the whole die except each supply stripe and 1.64 um to either
               side of it
   TopMetal2   nothing
   ==========  ===============================================================

The open band of a reserved track is half the 0.20 um chip wire and the
0.24 um that Metal5 asks between that wire and a 1.00 um shape running beside
it, so the 1.00 um obstruction between two tracks is exactly the widest grid
stripe that the rules allow there. The 1032 reserved tracks lie at
y = 1.68k um for k = 0 to 1031, the first on the die's south edge.

The opening around a pin is the spacing that Metal2 and Metal3 keep between a
wide shape and the pin, and the 1.64 um beside a stripe is the spacing of
TopMetal1. Neither opening can hold a wire of another net, so the chip's
router reaches a signal pin on its own layer from outside the die, and a
supply stripe from TopMetal2 only.

3.2 Abstract check
------------------

``make views`` checks the abstract against the rule script's output and the
pin order file ``constraints/mayapple_cac.pins``, and stops on any of the
following:

- a Metal5 obstruction or pin nearer to a reserved track's centre than half
  the chip wire and the Metal5 spacing for that shape's width and length;
- an area of Metal1 to Metal5 or TopMetal1 that is neither obstructed nor
  within a pin's opening or a reserved track's band;
- an obstruction within the spacing of a pin on the same layer;
- an obstruction or pin on TopMetal2;
- ``VDD`` or ``VSS`` missing, or with a shape on another layer than
  TopMetal1;
- a signal pin that the pin order file does not list, or that does not touch
  the listed edge on the listed layer with its centre within 0.005 um of the
  listed offset, or an edge whose order does not follow the offsets.

Each of these is seen to fail on a spoiled copy of the abstract, and the
check fails on the abstract that the layout tool writes on its own, which
blocks every layer over the die.

3.3 Placement
-------------

The chip's reserved tracks count from the chip's origin, and the block's from
its own, so the block is placed with its origin at a multiple of 1.68 um in y.
A multiple of 0.48 um in x keeps the south pins on the chip's Metal2 tracks;
the west and east pins are on the chip's Metal3 tracks once y holds.

The allowed orientations are R0 and MY, which keep the block's y axis. The
die is 1031.5 reserved pitches tall, so a flip in y (MX or R180) moves the
free tracks 0.84 um off the chip's at any origin that keeps the block's
bottom edge on the 1.68 um grid, and the abstract does not offer it. The pin
order file gives the pins for R0. In MY the west pins lie on the east edge
and a south pin's x is 2248.32 um less its listed offset.

4. Supplies
===========

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
TopMetal1 stripes, 8 um wide at a 40 um pitch, running north to south over the
whole block. The SRAMs' array supply is joined to ``VDD`` inside the block.
The stripes are given in the following table.

.. table:: Supply stripes on TopMetal1

   ======  =======  ==============================  ==================
   Pin     Stripes  West edge of the stripes (um)   Extent in y (um)
   ======  =======  ==============================  ==================
   VSS     56       16.08 + 40k, k = 0 to 55        0 to 1732.92
   VDD     55       36.08 + 40k, k = 0 to 54        0 to 1732.92
   ======  =======  ==============================  ==================

4.1 Supplies from TopMetal2
---------------------------

The top joins the stripes from TopMetal2 by TopVia2 vias where its own
stripes cross them, and connects the block's pins to its nets by name. The
trial top of section 9 lays TopMetal2 stripes 10 um wide at a 40 um pitch,
alternating ``VDD`` and ``VSS``, across the placed block. This gave 2365 vias
on ``VDD`` and 2464 on ``VSS``, with every one of the 111 stripes joined, in
both R0 and MY.

The static IR drop that the sign-off command reported (0.09% on VDD and 0.11%
on VSS, run F5) feeds each rail at every TopMetal1 pin, which the top's grid
does not give. It is an estimate until the bump or pad positions are known:
the drop from the top's supply to the block's stripes comes on top of it.

5. Clocks and timing budgets
============================

``pix_clk`` (8.658 ns) and ``reg_clk`` (20 ns) are asynchronous to each
other. In scan shift both ports carry the tester clock (40 ns). The block's
trees are built and balanced inside it: the pixel-clock insertion delay is
2.301 ns at the slow corner and the skew 0.440 ns over every sink, the
macros' clock pins included (run R3, routed). The timing models give the
insertion delay at each corner, so the top balances its clock to the models'
latency and not to an ideal clock.

The port budgets of the functional constraints are below. They are measured
from the block's mean clock arrival at its registers, so a port budget holds
at the block's own clock pin.

.. table:: Port budgets, func mode

   ====================  ==========================  ==================================
   Ports                 Budget                      Load or driver assumed
   ====================  ==========================  ==================================
   ``vin_*``             input delay 0 to 3.5 ns     ``sg13g2_buf_2``
   ``vout_*``            output delay 0 to 3.9 ns    20 fF
   ``reg_*`` inputs      input delay 0 to 10 ns      ``sg13g2_buf_2``
   ``reg_ack``,          output delay 0 to 10 ns     10 fF
   ``reg_rdata``
   ``pix_clk``,          clock ports                 ``sg13g2_buf_8``
   ``reg_clk``
   ====================  ==========================  ==================================

The register port is asynchronous to the pixel clock and is synchronized
inside the block; the host keeps to the four-phase handshake of the interface
document, section 2.

6. Resets
=========

Each reset is asserted asynchronously and released through the block's own
synchronizer, so the top may drive them from any source that does not glitch.
Both resets must be asserted together once after power-up, before video or
a register request is presented, and may then be released in either order:
before the first reset the block's state is unknown. The reset of one domain
alone is allowed, and its outcome during a register access is given in the
interface document, section 4. After ``pix_rst_n`` is released the register
port waits seven ``pix_clk`` cycles (60.6 ns) before it executes a request,
and video output resumes with the first frame that starts after the release.

7. Scan
=======

Every flip-flop is a scan flop, in eight chains: seven on ``pix_clk``
(943 or 944 flops each) and one on ``reg_clk`` (76 flops), run R3. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In scan mode
``scan_mode`` is high, which bypasses both reset synchronizers so that the
tester drives the resets, and ``scan_en`` selects shift. The chains cross no
clock, so the block needs no lockup latch. In shift mode both clock ports
carry the one tester clock, and the shift constraints time the scan ports
against it. ``scan_out`` is low in functional mode. The SRAMs are not scanned, and memory test is not
in the block.

8. Manufacturability rules
==========================

The rule script (``make rules``) writes the three rules from the kit's LEF
for the top as well as for the block's flow. The top must keep them where it
meets the block:

- Clock trunk nets, those that drive only clock buffers and gates, route on
  Metal4 and Metal5 only.
- Every master with five or more signal pins gets one site of placement
  padding on each side.
- Every fourth Metal5 track from the die origin (pitch 1.68 um) is reserved.
  Inside the block these tracks hold no shape. The tracks count from the
  chip's origin, so the block must be placed as section 3.3 gives, or its
  free tracks no longer line up with the chip's.

Where the top meets the block's edge, the following also holds:

- The block's metal stays inside the die on every layer, except the
  ``pix_clk`` pin on Metal2, which reaches 0.20 um below the south edge
  (16.22 to 16.42 um in x). The top keeps Metal2 0.21 um from it.
- Signal pins touch the die's edge and are 0.72 um deep. A chip wire joins a
  pin on the pin's layer and track, from outside the die.
- Metal1 to Metal4 and TopMetal1 are obstructed up to the edge, so the top's
  own shapes on those layers keep that layer's spacing from the die's edge,
  except at a pin.
- The first reserved track lies on the south edge (y = 0), and its band
  reaches 0.34 um outside the block. The top keeps that band free, as it does
  on its own reserved tracks.
- The TopMetal1 stripes run to the north and south edges, so the top's
  TopMetal1 keeps 1.64 um from the die's edge across each stripe's end.

9. Trial top and hand-off folder
================================

``make views`` ends with a trial of what the chip's owner does, in a fresh
session of the open layout tool. The trial reads the kit's technology LEF,
the abstract, the timing models and the hand-off constraints, and nothing
else. It places the block in a die of 2568.32 x 2053.88 um, at
(120.00, 120.96) um in R0 and in MY, and checks that every open Metal5 track
of the block lies on the chip's reserved grid and that every pin stands where
the pin order file puts it. It joins the supplies as section 4.1 gives, then
times the ports in func and in shift mode at each corner. The trial fails on
a view that can't be read, a line of the constraints that sources a file or
warns, a pin off its place, a port that is neither constrained nor held
constant, a corner that times no path, or a negative slack.

A second trial, run by the flow's router, routes a chip net to every signal
pin of the block and one chip net from the die's west edge to its east edge
on Metal2 to Metal5 only, whose pins stand at the height of a reserved track.
It fails on a net left open, a router violation, or a crossing net that does
not run over the block on one reserved track. All 164 nets were routed
without a violation, and the crossing net ran straight over the block on the
reserved track at y = 865.20 um in the block. A global router that widens a
block's obstructions by the largest spacing of the layer's table (0.6 um on
Metal5) sees no reserved track as free, and takes such a net around the
block, so the chip's router must widen them by the spacing that the
obstruction's own width gives (0.24 um).

The views are then gathered into ``build/handoff``, with the pin order file,
the rule script's output and these notes. Its ``MANIFEST`` lists each file
with its size and sha256, and the commit that the views were built from
(``git describe --always --dirty``).

10. Open items
==============

The block is not signed off. The items that are still open, with their
figures and runs, are listed in the README's status section and in the
sign-off pending list. Those that touch the top are:

- The placed cell count (49,088 at ``CORR_WIN = 6``) is above the planned
  32,000, and the area with it (run S1).
- The IR-drop figure is an estimate fed at every supply pin (section 4).
- Antenna areas: the abstract carries the block's pin antenna areas, but a
  top's own antenna check over the block's edge is not run here.
- Fill: the block has no metal or Activ fill, and the kit's density rules
  fail on the block alone (run F2). The top's fill must cover the block's
  area on every layer from Activ to Metal5, and TopMetal2 over it.
- The trial top of section 9 does not yet pass on the views of this build:
  their hand-off constraints give the port budgets against internal register
  pins of the block, which no session of the views alone holds, and name the
  kit's cells as drivers. Placement, pins, supplies and routing pass.
