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
``build/views``. None of them is committed, and each is rebuilt from the
repository. The views of run V9, on the layout of run C2, took 11 minutes,
the trials on the routed netlist included. The views and the check
that each has had are listed in the following table.

.. table:: Hand-off views

   ==========================================  ======================================  ==========================================
   File                                        Content                                 Check
   ==========================================  ======================================  ==========================================
   ``mayapple_cac.gds``                        layout with the kit's cell and SRAM     the final GDS of run C2; LVS, DRC and
                                               layouts merged, and fill                the density rules in the release's
                                                                                       sign-off run (section 8.1)
   ``mayapple_cac.lef``                        abstract: pins with antenna areas,      abstract check, routing trial and
                                               obstructions that leave the reserved    top-level trial (sections 3.2 and 9)
                                               tracks open (section 3.1)
   ``mayapple_cac.v``                          routed netlist                          the same file as the final netlist of
                                                                                       run C2 (V9)
   ``mayapple_cac_pg.v``                       routed netlist with supply connections  none
   ``mayapple_cac_slow_1p08V_125C.spef``       parasitics with the metal fill, at      the router's extraction, which reads
                                               1.12 times the extraction rules'        the fill (V9)
                                               capacitance
   ``mayapple_cac_typ_1p20V_25C.spef``         parasitics with the metal fill, at the  as above
                                               rules' capacitance
   ``mayapple_cac_fast_1p32V_m40C.spef``       parasitics with the metal fill, at      as above
                                               0.88 times the rules' capacitance
   ``mayapple_cac_func_slow_1p08V_125C.sdc``   hand-off constraints, functional mode,  plain SDC check and timing in the trial
                                               slow corner                             top, model check (V9)
   ``mayapple_cac_func_typ_1p20V_25C.sdc``     hand-off constraints, functional mode,  as above
                                               typical corner
   ``mayapple_cac_func_fast_1p32V_m40C.sdc``   hand-off constraints, functional mode,  as above
                                               fast corner
   ``mayapple_cac_shift_slow_1p08V_125C.sdc``  hand-off constraints, scan shift, slow  as above
   ``mayapple_cac_shift_typ_1p20V_25C.sdc``    hand-off constraints, scan shift,       as above
                                               typical
   ``mayapple_cac_shift_fast_1p32V_m40C.sdc``  hand-off constraints, scan shift, fast  as above
   ``mayapple_cac_shift_netlist_CORNER.sdc``   shift constraints for the routed        netlist trial at each corner, crossing
                                               netlist, one for each corner            cases (sections 5.3 and 9, V9)
   ``mayapple_cac_capture_points.txt``         capture points between the clocks, by   generated with the netlist constraints
                                               clock (section 7.1)                     (V9)
   ``mayapple_cac_func_slow_1p08V_125C.lib``   timing model, functional, slow corner   model check, section 5.4 (V9)
   ``mayapple_cac_func_typ_1p20V_25C.lib``     timing model, functional, typical       model check (V9)
   ``mayapple_cac_func_fast_1p32V_m40C.lib``   timing model, functional, fast          model check (V9)
   ``mayapple_cac_shift_slow_1p08V_125C.lib``  timing model, scan shift, slow          model check (V9)
   ``mayapple_cac_shift_typ_1p20V_25C.lib``    timing model, scan shift, typical       model check (V9)
   ``mayapple_cac_shift_fast_1p32V_m40C.lib``  timing model, scan shift, fast          model check (V9)
   ==========================================  ======================================  ==========================================

The fast models take the SRAM's view at -55 C, the nearest that the kit has
to -40 C. Each model is written in a session that has only its own mode and
corner loaded, from its own corner's SPEF file, so the fast model carries the
fast delays: the clock-to-output of ``vout_valid`` is 1.29 ns in the fast
model against 2.85 ns in the slow one (run V1, smallest load and slew). The
models are written from each mode's constraints without their
``set_driving_cell`` lines, so that no arc counts the driver of the clock
port. They leave out path exceptions that use ``-through`` or ``-to``.

The kit's extraction rules hold one process corner, and sign-off times the
slow corner at 1.12 times its capacitance and the fast corner at 0.88 times,
by the capacitance unit of the SPEF file. The views' SPEF files are scaled the
same way, but come from the router's extraction with the same rules, because
it reads the block's metal fill and sign-off's extraction does not. The wire
capacitance of the final layout at the rules' capacitance, summed over the
nets, is given in the following table.

.. table:: Wire capacitance of the final layout of run C2 (pF)

   ======================  ==========  ======
   Extraction              Fill read   Total
   ======================  ==========  ======
   Sign-off's (run E2)     no          377.15
   The router's (run V9)   yes         421.33
   ======================  ==========  ======

Sign-off's extraction writes the same SPEF file with the fill and without it.
On the layout of run F12 the router's read 25.67 pF more with the fill than
without it, all of it to ground, and 4.7% more than sign-off's without it
(run V6), so the views time the block more slowly than sign-off on both
counts. Resistance is the same at every corner. The block's
worst slack on the views' parasitics, timed with its own constraints of each
mode (``make fill-slack``), is given in the following table.

.. table:: Worst slack with the fill (run V9)

   ======  ======  ==========  =========
   Mode    Corner  Setup (ns)  Hold (ns)
   ======  ======  ==========  =========
   func    slow    +0.533      +0.405
   func    typ     +3.445      +0.231
   func    fast    +3.971      +0.127
   shift   slow    +23.062     +0.405
   shift   typ     +25.214     +0.231
   shift   fast    +26.605     +0.127
   ======  ======  ==========  =========

Sign-off's figures of this layout (run E2), from its own extraction without
the fill, are +0.793 ns for setup and +0.142 ns for hold. The difference is
not the fill's alone. On the layout of run F12 the fill took 0.053 ns of
setup in the router's extraction (0.047 ns in run D1), the router's extraction reads about 0.10 ns more from
the wires, and OpenROAD's timer, which the table uses, read sign-off's own
parasitics at +0.751 ns of setup, 0.08 ns below sign-off's timer.

3. Outline and pins
===================

.. table:: Outline (run F12)

   ====================  ====================================================
   Item                  Value
   ====================  ====================================================
   Die                   2248.32 x 1732.92 um, origin at (0, 0)
   Core                  2228.16 x 1712.34 um, 10.08 um in x and 10.29 um in
                         y inside the die
   Utilization           0.544 of the core in the final layout (cells and
                         macros, fill cells left out)
   Macros                eight RM_IHPSG13_1P_512x64_c2_bm_bist, in four line
                         buffer pairs along the north and south edges
   ====================  ====================================================

Signal pins lie on Metal3 on the west and east edges and on Metal2 on the
south edge. Video in is on the west edge and video out on the east edge, both
in the middle third (y 805.77 to 926.73 um) at a pitch of 3.78 um, in the
same order, so that ``vin_data[i]`` faces ``vout_data[i]`` at the same y, and
the valid, start-of-frame and end-of-line pins likewise. The register port,
``reg_clk`` and ``reg_rst_n`` are in the west part of the south edge (x 43.20
to 189.12 um), and the scan ports at the middle gap of the south edge,
between the two south line-buffer pairs (x 1107.84 to 1140.48 um), both at a
pitch of 1.92 um. ``pix_clk`` is on the south edge next to the southwest
corner (x 16.32 um) and ``pix_rst_n`` on the west edge near the south (y 49.77
um). The order is fixed by ``constraints/mayapple_cac.pins``, which gives
every port's edge, layer, order, pitch and offset, with every bus running
from bit 0 at the southwest end of its edge. The abstract gives every pin's
shape and its antenna areas.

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

The sign-off command feeds each rail at the points where a chip TopMetal2
grid of 10 um straps at an 80 um pitch for each net (``VDD`` at y = 40 + 80k
um, ``VSS`` at y = 80 + 80k um, in the block's coordinates) would via onto
the stripes, 1,210 points on ``VDD`` and 1,176 on ``VSS``. The feed points
are committed in the sign-off configuration and held to the final layout by
``make signoff``. The block's share of the specification's 3% static drop is
1%, and 2% is left for the chip's supply, ring, TopMetal2 grid and TopVia2
cuts, since the two drops add. The block's drop at these points is given in
the README's results. A chip grid of another pitch or offset moves
the feed points, and the block's figure must then be rerun.

5. Clocks and timing budgets
============================

``pix_clk`` (8.658 ns) and ``reg_clk`` (20 ns) are asynchronous to each
other. In scan shift both ports carry the tester clock (40 ns). The block's
trees are built and balanced inside it: the pixel-clock insertion delay is
2.465 ns and the skew 0.469 ns over every sink, the macros' clock pins
included, at the slow corner with the fill and the 5% derates (run C2).
With ``pix_rst_n`` moved 20 um they are 2.493 and 0.469 ns (run P4).

5.1 Clock latency
-----------------

The top balances its clock to the block's mean register latency and not to
an ideal clock: a register of the top that exchanges data with the block is
clocked at the arrival at the block's clock pin plus that latency. The latency
of each corner is given in the following table, after an ideal edge at the
clock pin, midway between early and late with the 5% derates, over the
rising-edge flops that clock nothing, as sign-off takes it. The earliest and
latest arrivals are without derates, over every register and macro, and are
the models' clock tree paths.

.. table:: Clock latency after the clock pin (run V9)

   ======  ============  ==================  ============  ==================
   Corner  ``pix_clk``   ``pix_clk``         ``reg_clk``   ``reg_clk``
           mean (ns)     earliest, latest    mean (ns)     earliest, latest
   ======  ============  ==================  ============  ==================
   slow    2.198         2.072, 2.316        0.360         0.351, 0.368
   typ     1.416         1.329, 1.510        0.231         0.224, 0.237
   fast    0.982         0.910, 1.064        0.161         0.155, 0.166
   ======  ============  ==================  ============  ==================

The latency is taken on the views' parasitics, which hold the fill (section
2). Sign-off's figure of run E2, 2.186 ns for ``pix_clk`` at the slow
corner, counts the ``sg13g2_buf_8`` that the block's constraints put on the
clock port but reads less wire capacitance. A slower edge at the pin than an
ideal one adds to the latency, and the models' clock tree paths give it by
the slew at the pin. Both modes have the same latency.

5.2 Port budgets
----------------

The port budgets of the block's constraints count from the block's mean
clock arrival at its registers, not from its clock pin. Referred to the clock
pin, an input delay is the budget plus the mean latency of the corner
(section 5.1), and an output delay is the budget minus it. At the slow
corner the latest input delay of ``vin_*`` is thus 3.5 + 2.360 = 5.860 ns
after the edge at ``pix_clk``, and the earliest 2.360 ns. The hand-off
constraints of section 5.3 give the budgets in this form. The budgets of the
functional mode are listed in the following table.

.. table:: Port budgets, func mode, from the mean register arrival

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
   ``scan_mode``,        held at 0
   ``scan_en``,
   ``scan_in``
   ====================  ==========================  ==================================

The register port is asynchronous to the pixel clock and is synchronized
inside the block; the host keeps to the four-phase handshake of the interface
document, section 2. Each reset has an input delay of 0 and a bound of one
period of its own clock, with no hold check (section 6).

In scan shift each port budget is a quarter of the tester period, on the
clock of the chains that the port serves. These budgets are listed in the
following table.

.. table:: Port budgets, shift mode, from the mean register arrival

   ================================  ==========================  =============
   Ports                             Budget                      Clock
   ================================  ==========================  =============
   ``vin_*``, ``scan_in[0]`` to      input delay 0 to 10 ns      ``pix_clk``
   ``scan_in[6]``
   ``vout_*``, ``scan_out[0]`` to    output delay 0 to 10 ns     ``pix_clk``
   ``scan_out[6]``
   ``reg_*`` inputs, ``scan_in[7]``  input delay 0 to 10 ns      ``reg_clk``
   ``reg_ack``, ``reg_rdata``,       output delay 0 to 10 ns     ``reg_clk``
   ``scan_out[7]``
   ``scan_en``                       input delay 0 to 10 ns      ``pix_clk``
   ``scan_mode``, ``pix_rst_n``,     held at 1
   ``reg_rst_n``
   ================================  ==========================  =============

5.3 Hand-off constraints and models
-----------------------------------

The hand-off constraints come in two sets, one for the block's timing model
and one for its routed netlist. Both are generated by
``scripts/write_handoff_sdc.tcl`` from the block's constraints of each mode
and the latencies of section 5.1, and say so in their first lines. They are
plain SDC: every value is written out, and they hold no variable,
expression, condition or ``source`` line, so that any SDC reader takes them.
Each port delay is the budget of section 5.2 referred to the clock pin with
that corner's mean latency. The driving cells are left out, and every output
is given ``set_max_capacitance 0.1``, the load to which the models are
checked (section 5.4). The top reads the file of the mode and corner that it
times in each session. The files are listed in the following table, where
``CORNER`` stands for ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``.

.. table:: Hand-off constraint files

   ===========================================  ===========================  ============================================
   File                                         Read with                    Content
   ===========================================  ===========================  ============================================
   ``mayapple_cac_func_CORNER.sdc``             the model or the routed      ports and clocks, with the functional
                                                netlist                      exceptions, which name only ports and clocks
   ``mayapple_cac_shift_CORNER.sdc``            the model                    ports and clocks
   ``mayapple_cac_shift_netlist_CORNER.sdc``    the routed netlist           ports and clocks, and the shift-mode
                                                                             exceptions between the block's registers
   ===========================================  ===========================  ============================================

The model files keep the names that they had before the netlist files were
added. The shift constraints bound the paths between the registers of the
two clocks by one tester period and take them out of hold (section 7.1). A
model holds no such path, so the model files leave these exceptions out, but
a session that times the routed netlist with the model file sees their hold:
-1.349 ns at the slow corner (run V9). The netlist files therefore add them,
with the registers that the block's constraints select by clock written out
as names of the routed netlist: the launch registers as cells and the
capture points as pins. ``scripts/capture_points.tcl`` finds them in
``mayapple_cac.v`` in an OpenROAD session, as the endpoints of the
paths that each exception covers and the registers of the other clock that
start them. The functional exceptions between the clocks are written from
clock to clock, so the functional model files serve the netlist as well. The
names are those of the netlist of the same views run, and a chip that reads
the block under an instance of its own applies the netlist files within that
instance.

The models' setup and hold checks at the inputs carry the 5% derates, late
data against the early capture clock, as the block was timed. Their
clock-to-output arcs and clock tree paths carry no derate, and no arc carries
clock uncertainty. The top therefore keeps its own derates of 0.95 and 1.05
on cell and net delays, which reach the model's clock-to-output arcs and not
its checks, and its own clock uncertainty. A derate on cell checks
(``-cell_check``) of the block's instance would count the 5% twice on its
inputs. The hand-off constraints are set up this way, and the model check of
section 5.4 times each model so and gets the block's own slacks.

5.4 Model check
---------------

``scripts/check_models.tcl``, which ``make views`` runs for each mode and
corner, times the routed block on its corner's SPEF file and the model in a
one-instance netlist with the block's abstract, both under the hand-off
constraints of that mode and corner. It compares the worst setup and hold
slack at every port and the models' clock tree paths with the block's
earliest and latest register arrival at each of four points, and the
hand-off mean latency with the block's mean at the first. The four points are
the corners of the range that the top may present at the ports, which is
given in the following table.

.. table:: Port range of the model check

   ===========  ===============  ===============================================
   Ports        Low end          High end
   ===========  ===============  ===============================================
   inputs and   transition 0     the pin's max_transition in the model, 2.503 to
   clocks                        2.507 ns, the last slew of its tables
   outputs      load 0           0.1 pF, the largest load that the top may put
                                 on an output
   ===========  ===============  ===============================================

The block's constraints set no transition limit of their own, so the models'
max_transition, the cells' limit seen through the input wires, bounds the
inputs. The top must keep the load of every output at 0.1 pF or below, which
is five times the budget's load of ``vout_*``. The model writer gives every
output a max_capacitance of 0.3 pF of its own, which is not held: at 0.3 pF
the fast models read the hold of ``reg_rdata[14]`` 10.1 ps below the
block's, past the tolerance on the pessimistic side (run V6, trial at
0.3 pF). ``scripts/model_output_load.py`` therefore writes 0.1 pF into every
model as each output's max_capacitance, and the hand-off constraints set the
same limit on the outputs (section 5.3), so that the top's own check of
loads holds each output to the range that was checked. The timer sees a
changed load on a net with parasitics only once the SPEF file is read again,
so the check reads it after each change of load.

Before it times anything, the check stops on a model in which an output has
no max_capacitance or allows more than 0.1 pF, and names each such output.

The tolerance is 10 ps. Both sessions read the same netlist, wires and
derates, so only the Liberty file's rounding and the model writer's own
delay calculation stand between them. The error that the check is for is
larger: the earlier slow model, on nominal wires from the router's
extraction, was 0.22 ns kind on the setup of ``vout_data[1]`` and its clock
tree paths 0.10 ns short, and the check fails it on 208 of 332 figures. Two
exceptions are made, which are listed in the following table.

.. table:: Exceptions of the model check

   ===========================  ===================  ==================================================
   Figures                      Held to              Reason
   ===========================  ===================  ==================================================
   setup of ``pix_rst_n`` and   printed, not         their bound ignores clock latency, while the model
   ``reg_rst_n``, func mode     compared             folds the capture clock's latency into its checks,
                                                     so the model reads them 0.33 ns kind at the slow
                                                     corner (0.21 typical, 0.15 fast), with 6.1 ns of
                                                     slack left
   setup of ``scan_out[0]`` to  75 ps                the router's timer, which writes the models, reads
   ``scan_out[6]``, shift mode                       their output gate up to 62 ps faster than
                                                     sign-off's timer, with 27 ns of slack left
   ===========================  ===================  ==================================================

The results of run V9 are listed in the following table, as the model's
slack less the block's, worst at any port and point.

.. table:: Model check (run V9)

   ======  ======  =============  ==========  ==========  ==========  ======
   Mode    Corner  Figures timed  Setup (ns)  Hold (ns)   Latency     Result
                                                          (ns)
   ======  ======  =============  ==========  ==========  ==========  ======
   func    slow    1114           -0.0037     -0.0083     -0.0007     pass
   func    typ     1114           -0.0021     -0.0033     +0.0004     pass
   func    fast    1114           -0.0016     -0.0021     +0.0007     pass
   shift   slow    1242           -0.0037     -0.0083     -0.0007     pass
   shift   typ     1242           -0.0021     -0.0033     +0.0004     pass
   shift   fast    1242           -0.0016     -0.0021     +0.0007     pass
   ======  ======  =============  ==========  ==========  ==========  ======

Every figure of run V9 is within 10 ps, the setup of ``scan_out[0]`` to
``scan_out[6]`` in shift mode included, which in run V1 had needed its
exception (62 ps at the slow corner). The latency column is the worst of the
clock tree paths and the mean latency. The check fails at each of the four
points on a model whose setup of ``vin_valid`` is made 50 ps easier, and
stops on ``vout_valid`` alone in a model where that output allows 0.3 pF
(``make check-model-cases``). Sign-off reads the flow platform's copies of
the cells' Liberty, whose tables differ from the kit's, which the flow and
the check read, in the fifth digit.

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
(943 or 944 flops each) and one on ``reg_clk`` (76 flops), run C2, whose
placement is that of release 1.0. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In scan mode
``scan_mode`` is high, which bypasses both reset synchronizers so that the
tester drives the resets, and ``scan_en`` selects shift. The chains cross no
clock, so the block needs no lockup latch. In shift mode both clock ports
carry the one tester clock, and the shift constraints time the scan ports
against it, ``scan_en`` included. ``scan_en`` may change between shift and
capture, so the top must deliver it within 0 to 10 ns of the pixel clock's
mean arrival at the block's registers (section 5.1). It reaches the
register-clock flops too, which are clocked earlier and are timed from that
same budget. ``scan_out`` is low in
functional mode. The SRAMs are not scanned, and memory test is not in the
block.

7.1 Capture across the clocks
-----------------------------

In a capture cycle (``scan_en`` low) the functional paths between the two
clocks are live. The shift constraints bound them by one tester period and
give them no hold check, because the two trees are not balanced against each
other: at the slow corner the pixel-clock registers are clocked about 1.8 ns
after the register-clock ones (section 5.1). A register-clock flop that
launches on a capture pulse can therefore change a pixel-clock capture flop's
input before that flop has sampled it, and the reverse holds for data that
reaches the register-clock side. The capture flops of these paths, as
the capture-point file of run V9 lists them, are given in the following
table. Sign-off's crossing search of run F12 listed the same groups.

.. table:: Capture points of the paths between the clocks, shift mode (run V9)

   ============  =====================================================  =====
   Captured by   Capture points                                         Count
   ============  =====================================================  =====
   ``pix_clk``   ``u_regif.u_request_sync.meta``, first stage of the        1
                 request synchronizer
   ``pix_clk``   ``u_regif.read_data[*]``, the read data of a request      32
   ``pix_clk``   ``u_regs``: the configuration registers                  143
                 (``centre_x``, ``centre_y``, ``manual_k1_red``,
                 ``manual_k1_blue``, ``manual_k2_red``,
                 ``manual_k2_blue``, ``mode``, ``next_height_m1``,
                 ``next_period``, ``next_width_m1``, ``threshold``)
   ``pix_clk``   ``u_regs.status[*]``                                       6
   ``pix_clk``   enable of the clock gate ``u_regs.u_config_gate``          1
   ``reg_clk``   ``u_regif.u_ack_sync.meta``, first stage of the            1
                 acknowledge synchronizer
   ``reg_clk``   ``u_regif.reg_rdata[*]``                                  32
   ============  =====================================================  =====

The capture points are handed off in ``mayapple_cac_capture_points.txt``,
which ``scripts/capture_points.tcl`` writes from the routed netlist of the
same views run (section 5.3). It holds one instance name of the netlist a
line, under a header line for the clock that captures it, ``[pix_clk]``
(183 names) or ``[reg_clk]`` (33 names), after comment lines that start with
``#``. The clock gate appears as its cell, ``u_regs.u_config_gate.u_cell``.

A test pattern must keep to one of two rules in each capture cycle. Either
it pulses one clock only, so that nothing launched in that cycle is captured
by the other clock, or it pulses both and masks every capture point of
``mayapple_cac_capture_points.txt``, which then unloads as unknown. The
shift itself is not affected, since no chain crosses a clock. The block does
not check that its patterns keep to this rule, which is left to the pattern
generation at the chip.

The netlist constraints of section 5.3 carry the exceptions of these paths.
Without them the routed netlist misses hold at listed capture points and at
no other endpoint, as the following table gives for each corner
(``make check-crossing-cases``, run V9).

.. table:: Hold of the shift netlist without the crossing exceptions (run V9)

   ======  ==============================  ===============  ================
   Corner  Capture points that miss hold   Worst hold (ns)  Other endpoints
   ======  ==============================  ===============  ================
   slow    133 of 216                      -1.349           none
   typ     149 of 216                      -0.898           none
   fast    164 of 216                      -0.667           none
   ======  ==============================  ===============  ================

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

- The block's metal stays inside the die on every layer.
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

8.1 Density
-----------

The block carries its own fill: metal fill on Metal1 to Metal4 and
TopMetal1, Activ and GatPoly fill in the GDS, supply strips on Metal5 between
the reserved tracks, and decap cells in place of the larger fillers. The
block's DRC is signed off without the kit's density deck, because the global
TopMetal2 density (TM2.c, at least 25%) belongs to the chip, whose grid and
fill are the only TopMetal2 over the block. The kit's density rules are run
on the same GDS by a second sign-off configuration,
``signoff/mayapple_cac_density.toml``, which ``make signoff`` runs beside the
block's sign-off. Every density rule passes there but TM2.c, at 0% on the
block alone (run D3). Over the block the chip must:

- bring TopMetal2 to the kit's global density of at least 25%. The grid of
  section 4.1, 10 um straps at 80 um for each net, places 43 straps over the
  block's 1732.92 um height, which cover 24.8% of the block's area, so the
  chip's own TopMetal2 fill or wider straps must make up the rest on the die;
- add fill inside the block's outline on TopMetal2 only, since every lower
  layer is filled by the block and the Metal5 bands between the reserved
  tracks are taken by the supply strips;
- place TopVia2 only where a strap crosses a stripe of its own net.

``make check-chip-layers`` holds the final GDS free of TopVia2 and TopMetal2
shapes, so that the chip finds those layers empty over the block.

9. Trial top and hand-off folder
================================

``make views`` ends with a trial of what the chip's owner does, in a fresh
session of the open layout tool. The trial reads the kit's technology LEF,
the abstract, the timing models and the hand-off constraints, and nothing
else. It places the block in a die of 2568.32 x 2053.88 um, at
(120.00, 120.96) um in R0 and in MY, and checks that every open Metal5 track
of the block lies on the chip's reserved grid and that every pin stands where
the pin order file puts it. It joins the supplies as section 4.1 gives, then
times the ports in func and in shift mode at each corner, each session with
the one hand-off file of its mode and corner. The trial fails on a view that
can't be read, a line of the constraints that is not plain SDC, sources a
file or warns, a pin off its place, a port that is neither constrained nor held
constant, a corner that times no path, or a negative slack.

The trial then times the routed netlist flat, as a chip's netlist session
does, in one session for each mode and corner. Each session reads the kit's
LEF and Liberty of its corner, ``mayapple_cac.v``, the constraints for the
netlist of that mode and corner (section 5.3) and the corner's SPEF file.
It fails on a view that can't be read, constraints that are not plain SDC
or warn, an unconstrained port, a corner that times no path, or a negative
slack, so every name that the netlist constraints list must be found
(``make check-crossing-cases`` renames one capture pin and sees the trial
fail). The worst slack of these sessions is given in the following table.

.. table:: Routed netlist in the trial (run V9)

   ======  ======  =====================================  ==========  =========
   Mode    Corner  Constraints                            Setup (ns)  Hold (ns)
   ======  ======  =====================================  ==========  =========
   func    slow    ``mayapple_cac_func_CORNER.sdc``       +0.533      +0.405
   func    typ     ``mayapple_cac_func_CORNER.sdc``       +3.445      +0.231
   func    fast    ``mayapple_cac_func_CORNER.sdc``       +3.938      +0.127
   shift   slow    ``mayapple_cac_shift_netlist_CORNER``  +23.179     +0.405
   shift   typ     ``mayapple_cac_shift_netlist_CORNER``  +25.399     +0.231
   shift   fast    ``mayapple_cac_shift_netlist_CORNER``  +26.649     +0.127
   ======  ======  =====================================  ==========  =========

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

The views are then gathered into ``build/handoff``, with the netlist
constraints and the capture-point file of sections 5.3 and 7.1, the pin
order file, the rule script's output and these notes. Its ``MANIFEST`` lists
each file with its size and sha256, and the commit that the views were built
from (``git describe --always --dirty``). A hand-off gathered from a tree
with uncommitted changes, untracked files included, is not a release
hand-off, and its manifest says so in its header, with the number of changed
paths.

10. Open items
==============

The block's sign-off and release, and the items that are still open with
their figures and runs, are listed in the README's status section and in the
sign-off pending list. Those that touch the top are:

- TopMetal2 density: TM2.c is met at the chip only, by its grid and fill over
  the block (section 8.1).
- Verification: mutants 27 and 105 of the sign-off survive, reached by no
  input that keeps the blanking rule. A shift-mode capture across ``pix_clk``
  and ``reg_clk`` is not timed for hold, so the test patterns must keep to
  the rule of section 7.1. The Mayapple-CAC verification document lists these
  and the bench's other known weaknesses.
- The memories are not scanned, and their wrappers tie the macros' own test
  inputs low, so the memories can't be tested through the block's ports.
- The IR-drop figure assumes the chip's TopMetal2 grid of section 4.1. A
  grid of another pitch or offset must be fed to the block's analysis again.
- Antenna areas: the abstract carries the block's pin antenna areas, but a
  top's own antenna check over the block's edge is not run here.
- The models read the resets' setup kinder than the block's bound by the
  capture clock's latency, and the shift-mode setup of ``scan_out[0]`` to
  ``scan_out[6]`` up to 62 ps kinder than sign-off, and they are checked up
  to an output load of 0.1 pF only (section 5.4).
- Fill and timing: the block's metal, Activ and GatPoly fill, Metal5 supply
  strips and decap cells are described in section 8.1. The strips are drawn
  metal, not fill, so a chip wire on a reserved track needs only the layer's
  0.24 um to them, which the 0.34 um from each track's centre to its band
  gives. Sign-off's extraction reads the strips, which are supply wires, but
  not the fill, so the signed-off slack leaves the fill out. The hand-off
  parasitics and models hold the fill, from the router's extraction, and the
  block's worst slack on them is given in section 2 (run V9).
