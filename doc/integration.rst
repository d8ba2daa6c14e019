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
   ``mayapple_cac.lef``                   abstract: pins with antenna areas, every layer from
                                          Metal1 to TopMetal1 blocked over the die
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
TopMetal2 only. The abstract blocks every layer from Metal1 to TopMetal1 over
the whole die.

4. Supplies
===========

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the
TopMetal1 stripes, 8 um wide at a 40 um pitch, running north to south over the
whole block. The SRAMs' array supply is joined to ``VDD`` inside the block.
The top joins the stripes from TopMetal2 by vias along their length.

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
  chip's origin, so the block must be placed with its origin at a multiple of
  1.68 um in y from the chip's origin, or its free tracks no longer line up
  with the chip's.

9. Open items
=============

The block is not signed off. The items that are still open, with their
figures and runs, are listed in the README's status section and in the
sign-off pending list. Those that touch the top are:

- The placed cell count (49,088 at ``CORR_WIN = 6``) is above the planned
  32,000, and the area with it (run S1).
- The IR-drop figure is an estimate fed at every supply pin (section 4).
- Antenna areas: the abstract carries the block's pin antenna areas, but a
  top's own antenna check over the block's edge is not run here.
- Fill: the block carries its own fill (run D1), metal fill on Metal1 to
  Metal4 and TopMetal1 in the database, so that its extraction and timing
  include it, and Activ and GatPoly fill in the GDS. The top must add no fill
  inside the block's outline except on TopMetal2, which is the top's layer
  and which TM2.c needs filled to 25%. Metal5 carries no fill, because none
  fits between two reserved tracks under the kit's fill rules (1.68 um, less
  a 0.2 um chip wire and twice the 0.42 um of MFil.c, leaves 0.64 um against
  the 1.0 um minimum width of MFil.a1). The block's Metal5 density is 5.7%,
  and the top's wires on the reserved tracks add at most 12%, so M5.j and
  the 800 um windows of M5Fil.h fail over the block at any level and must be
  settled at the top. Activ reaches 33.2% against the 35% of AFil.g, because
  the kit's Activ fill does not fit into the rows of cells. The sign-off's
  extraction does not read the fill. The flow's extraction does, and puts the
  worst setup slack 0.047 ns lower with fill and hold where it was.
