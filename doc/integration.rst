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

``make views`` builds the views of revision C from the final database into
``build/views``. None of them is committed, and each is rebuilt from the
repository. The figures that these notes give from a views run are those of
the views run named in each table's title, on the block's final layout. The
run writes every figure that it measures into ``mayapple_cac_figures.txt`` in
the views folder, and ends by comparing each figure that these notes quote
from it with that file (section 9.2). The views and the check that each has
had are listed in the following table, where ``CORNER`` stands for
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C`` and ``MODE`` for
``func`` or ``shift``.

.. table:: Hand-off views

   ===============================================  ======================================  ==========================================
   File                                             Content                                 Check
   ===============================================  ======================================  ==========================================
   ``mayapple_cac.gds``                             layout with the kit's cell and SRAM     the final GDS, with LVS, DRC and the
                                                    layouts merged, and fill                density rules in the release's
                                                                                            sign-off run (section 8.1)
   ``mayapple_cac.lef``                             abstract: pins with antenna areas,      abstract check, routing trial and
                                                    obstructions that leave the reserved    top-level trial (sections 3.2 and 9)
                                                    tracks open (section 3.1)
   ``mayapple_cac.v``                               routed netlist                          netlist and chip trials (sections 9, 9.1)
   ``mayapple_cac_pg.v``                            routed netlist with supply connections  none
   ``mayapple_cac_slow_1p08V_125C.spef``            parasitics with the metal fill, at      the router's extraction, which reads
                                                    1.12 times the extraction rules'        the fill
                                                    capacitance
   ``mayapple_cac_typ_1p20V_25C.spef``              parasitics with the metal fill, at the  as above
                                                    rules' capacitance
   ``mayapple_cac_fast_1p32V_m40C.spef``            parasitics with the metal fill, at      as above
                                                    0.88 times the rules' capacitance
   ``mayapple_cac_block_MODE_CORNER.sdc``           constraints for a session with the      plain SDC check and timing in the trial
                                                    block as top, one a mode and corner     top, model check (section 5.3)
   ``mayapple_cac_block_shift_netlist_CORNER.sdc``  shift constraints for the routed        netlist trial at each corner, crossing
                                                    netlist with the block as top           cases (sections 5.3 and 9)
   ``mayapple_cac_instance_MODE.sdc``               exceptions and output load limits for   chip trial and its cases (section 9.1)
                                                    the routed netlist within a chip's
                                                    instance, one a mode
   ``mayapple_cac_capture_points.txt``              scan flops to mask in a capture that    generated with the shift exceptions
                                                    pulses both clocks (section 7.1)        (section 7.1)
   ``mayapple_cac_figures.txt``                     figures that the views run measured     compared with these notes (section 9.2)
   ``mayapple_cac_MODE_CORNER.lib``                 timing model, one a mode and corner     model check (section 5.4)
   ===============================================  ======================================  ==========================================

The fast models take the SRAM's view at -55 C, the nearest that the kit has
to -40 C. Each model is written in a session that has only its own mode and
corner loaded, from its own corner's SPEF file, so the fast model carries the
fast delays, and the model check of section 5.4 compares each model's arcs
with the routed block at the model's own corner. The models are written from each mode's constraints without their
``set_driving_cell`` lines, so that no arc counts the driver of the clock
port. They leave out path exceptions that use ``-through`` or ``-to``.

The kit's extraction rules hold one process corner, and sign-off times the
slow corner at 1.12 times its capacitance and the fast corner at 0.88 times,
by the capacitance unit of the SPEF file. The views' SPEF files are scaled the
same way, but come from the router's extraction with the same rules, because
it reads the block's metal fill and sign-off's extraction does not. The wire
capacitance of the final layout at the rules' capacitance, summed over the
nets, is given in the following table.

.. table:: Wire capacitance of the final layout of run F35 (pF)

   =======================  ==========  ======
   Extraction               Fill read   Total
   =======================  ==========  ======
   Sign-off's (run F35)     no          378.72
   The router's (run V16)   yes         422.16
   =======================  ==========  ======

Sign-off's extraction writes the same SPEF file with the fill and without it.
On the layout of run F12 the router's read 25.67 pF more with the fill than
without it, all of it to ground, and 4.7% more than sign-off's without it
(run V6), so the views time the block more slowly than sign-off on both
counts. Resistance is the same at every corner. The block's
worst slack on the views' parasitics, timed with its own constraints of each
mode (``make fill-slack``), is given in the following table.

.. table:: Worst slack with the fill (run V16)

   ======  ======  ==========  =========
   Mode    Corner  Setup (ns)  Hold (ns)
   ======  ======  ==========  =========
   func    slow    +0.569      +0.399
   func    typ     +3.484      +0.229
   func    fast    +3.986      +0.113
   shift   slow    +23.299     +0.399
   shift   typ     +25.245     +0.229
   shift   fast    +26.459     +0.113
   ======  ======  ==========  =========

Sign-off's figures of this layout (run F35), from its own extraction without
the fill, are +0.797 ns for setup and +0.136 ns for hold. The difference is
not the fill's alone. On the layout of run F12 the fill took 0.053 ns of
setup in the router's extraction (0.047 ns in run D1), the router's extraction reads about 0.10 ns more from
the wires, and OpenROAD's timer, which the table uses, read sign-off's own
parasitics at +0.751 ns of setup, 0.08 ns below sign-off's timer.

3. Outline and pins
===================

.. table:: Outline (run F35)

   ====================  ====================================================
   Item                  Value
   ====================  ====================================================
   Die                   2248.32 x 1732.92 um, origin at (0, 0)
   Core                  2228.16 x 1712.34 um, 10.08 um in x and 10.29 um in
                         y inside the die
   Utilization           0.556 of the core in the final layout (cells and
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
both R0 and MY (run V16).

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
2.510 ns and the skew 0.432 ns over every sink, the macros' clock pins
included, at the slow corner with the fill and the 5% derates (run F35).
With ``pix_rst_n`` moved 20 um they are 2.490 and 0.435 ns (run P6).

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

.. table:: Clock latency after the clock pin (run V16)

   ======  ============  ==================  ============  ==================
   Corner  ``pix_clk``   ``pix_clk``         ``reg_clk``   ``reg_clk``
           mean (ns)     earliest, latest    mean (ns)     earliest, latest
   ======  ============  ==================  ============  ==================
   slow    2.268         2.158, 2.359        0.358         0.350, 0.365
   typ     1.458         1.380, 1.531        0.229         0.224, 0.235
   fast    1.010         0.946, 1.073        0.160         0.155, 0.165
   ======  ============  ==================  ============  ==================

The latency is taken on the views' parasitics, which hold the fill (section
2). Sign-off's figure of run F35, 2.257 ns for ``pix_clk`` at the slow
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
corner the latest input delay of ``vin_*`` is thus 3.5 + 2.268 = 5.768 ns
after the edge at ``pix_clk``, and the earliest 2.268 ns (run V16). The hand-off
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

The hand-off constraints come in two kinds. The block-level files are for a
session whose top design is ``mayapple_cac``, with the timing model or the
routed netlist. The instance-context files are for a chip session that
holds the routed netlist as an instance. A chip session that times the
block through its model needs neither, since the model carries the block's
arcs and output load limit. Every file is generated by
``scripts/write_handoff_sdc.tcl`` from the block's constraints of its mode,
the latencies of section 5.1 and the routed netlist's points
(``scripts/capture_points.tcl``), and says so in its first lines. They are
plain SDC: every value is written out, and they hold no variable,
expression, condition or ``source`` line, so that any SDC reader takes them.
The files are listed in the following table.

.. table:: Hand-off constraint files

   ===============================================  ============================  ========================  ==========================================
   File                                             Session                       Applied                   Content
   ===============================================  ============================  ========================  ==========================================
   ``mayapple_cac_block_func_CORNER.sdc``           block as top, model or        as it stands              clocks, port delays and loads, functional
                                                    routed netlist                                          exceptions by clock and port, output limit
   ``mayapple_cac_block_shift_CORNER.sdc``          block as top, model           as it stands              clocks, port delays and loads, output limit
   ``mayapple_cac_block_shift_netlist_CORNER.sdc``  block as top, routed netlist  as it stands              as above, and the shift exceptions between
                                                                                                            the block's registers
   ``mayapple_cac_instance_func.sdc``               chip, routed netlist as an    within the instance, at   functional crossings and reset bounds by
                                                    instance                      every corner              point, output load limits
   ``mayapple_cac_instance_shift.sdc``              chip, routed netlist as an    within the instance, at   shift crossings by point, output load
                                                    instance                      every corner              limits
   ===============================================  ============================  ========================  ==========================================

5.3.1 Block-level files
~~~~~~~~~~~~~~~~~~~~~~~

Each port delay of a block-level file is the budget of section 5.2 referred
to the clock pin with that corner's mean latency. The driving cells are left
out, and every output is given ``set_max_capacitance 0.1 [all_outputs]``, the
load to which the models are checked (section 5.4). The functional
exceptions between the clocks name the block's clocks ``pix_clk`` and
``reg_clk``, and the reset bounds name its ports. These files must not be
read in a chip session, where ``get_ports`` and ``all_outputs`` return the
chip's ports and the clock names are the chip's, so that the clocks, loads
and limits would fall on the chip's pads and the exceptions would match no
clock.

The shift constraints bound the paths between the registers of the two
clocks by one tester period and take them out of hold (section 7.1). A model
holds no such path, so the model files leave these exceptions out, but a
session that times the routed netlist with the model file sees their hold:
-1.435 ns at the slow corner (run V16). The netlist files therefore add them,
with the launch registers as cells and the capture points as pins of the
routed netlist, and only at the capture points whose hold fails without them,
or comes within 10 ps of it, at some corner (section 7.1). The names are
those of the netlist of the same views run.

5.3.2 Instance-context files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An instance-context file holds no clock, port, port delay or load. Its
names are those of cells and pins inside the block, relative to the block's
instance, and one file serves every corner. The functional crossings are
written from their launch registers to their capture pins and the reset
bounds through the resets' port buffers, so that they hold whatever the chip
names its clocks and ports. The points of each file are given in the
following table.

.. table:: Crossings of the instance-context files (run V16)

   ======  =====================  ================  ==============
   Mode    Crossing               Launch registers  Capture points
   ======  =====================  ================  ==============
   func    reg_clk to pix_clk     37                183
   func    pix_clk to reg_clk     33                33
   shift   reg_clk to pix_clk     37                166
   shift   pix_clk to reg_clk     0                 0
   ======  =====================  ================  ==============

Each crossing has a ``set_max_delay -ignore_clock_latency`` of one period of
the capturing clock (8.658 ns to ``pix_clk``, 20 ns to ``reg_clk`` and 40 ns
in shift) and a ``set_false_path -hold``. The resets ``pix_rst_n`` and
``reg_rst_n`` keep their bound of one period of their own clock, with no hold
check, through their port buffers. The shift file has no reset bound, since
both resets are held inactive in shift. Each output's driver is given
``set_max_capacitance`` of 0.1 pF plus the block's own wire from the driver
to its pin at the fast corner, which is the least of the three, so the
chip's load on the pin is held to 0.1 pF at every corner.

The chip's own constraints create its clocks on its own ports, give the
budgets of section 5.2 on its own paths to the block's pins, and hold the
block's mode inputs as the tables of section 5.2 give. The block's routed
netlist and parasitics are then read under the instance (``read_spef -path
u_cac``), and the file of the mode is applied in one of two ways:

- Within the instance, with ``current_instance``::

     current_instance u_cac
     read_sdc mayapple_cac_instance_func.sdc
     current_instance

- By path prefix. Every name of the file stands on a line of its own in a
  brace list, after eight spaces and before a backslash, so the instance
  path and a slash are put in front of each such name and the file is read
  at the chip's top. For ``u_cac``::

     sed 's|^        \([^ ]*\) \\$|        u_cac/\1 \\|' mayapple_cac_instance_func.sdc

The chip must not put the two clocks that reach ``pix_clk`` and ``reg_clk``
in asynchronous clock groups, nor cut them apart by a false path from clock
to clock, over the block. Either takes precedence over the file's
``set_max_delay``, and leaves the crossings without the one-period bound that
the handshake needs (the trial's case in section 9.1).

OpenSTA reads ``set_max_capacitance`` on a pin without checking it, so a
chip that times the block there must check each output's load against the
file's limit by other means. The chip trial of section 9.1 does so.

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

The results of run V16 are listed in the following table, as the model's
slack less the block's, worst at any port and point.

.. table:: Model check (run V16)

   ======  ======  =============  ==========  ==========  ==========  ======
   Mode    Corner  Figures timed  Setup (ns)  Hold (ns)   Latency     Result
                                                          (ns)
   ======  ======  =============  ==========  ==========  ==========  ======
   func    slow    1114           -0.0035     -0.0068     -0.0006     pass
   func    typ     1114           -0.0023     -0.0034     -0.0005     pass
   func    fast    1114           -0.0021     -0.0015     +0.0005     pass
   shift   slow    1242           -0.0070     -0.0068     -0.0006     pass
   shift   typ     1242           -0.0023     -0.0034     -0.0005     pass
   shift   fast    1242           -0.0021     +0.0021     +0.0005     pass
   ======  ======  =============  ==========  ==========  ==========  ======

Every figure of run V16 is within 10 ps, the setup of ``scan_out[0]`` to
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
and video output resumes with the first frame whose ``vin_sof`` comes from the
third ``pix_clk`` cycle after the release. A ``vin_sof`` in the first two
cycles after the release starts no frame (Mayapple-CAC specification,
section 8.2).

7. Scan
=======

Every flip-flop is a scan flop, in eight chains: seven on ``pix_clk``
(954 or 955 flops each, spare flops included) and one on ``reg_clk`` (76
flops), run F35. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
In scan mode ``scan_mode`` is high, which bypasses both reset synchronizers so that the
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
clocks are live. At the slow corner the pixel-clock registers are clocked
about 1.8 ns after the register-clock ones (section 5.1), because the two
trees are not balanced against each other. When both clocks pulse on the
same tester edge, a register-clock flop that launches on that pulse can
change a pixel-clock flop's input before that flop has sampled it. The
reverse does not happen: a pixel-clock flop launches about 1.8 ns after the
register-clock flops have captured, so their hold is met without an
exception.

The paths between the clocks and their capture points come from the routed
netlist (``scripts/capture_points.tcl``), and the routed netlist is timed at
each corner under the shift constraints without their exceptions between
registers. The capture points and those that miss hold are given by clock in
the following table. The pixel-clock points of the slow and typical corners
are among those of the fast corner.

.. table:: Capture points of the shift crossings (run V16)

   ============  ========  ==========  ==========  ==========  ===========  ==========  ======
   Captured by   Capture   Miss hold,  Miss hold,  Miss hold,  Within       Kept in     Masked
                 points    slow        typ         fast        10 ps, any   exceptions
   ============  ========  ==========  ==========  ==========  ===========  ==========  ======
   ``pix_clk``   183       144         152         165         1            166         165
   ``reg_clk``   33        0           0           0           0            0           0
   ============  ========  ==========  ==========  ==========  ===========  ==========  ======

The shift exceptions between the clocks, a bound of one tester period and
no hold check, are kept at the capture points that miss hold at some corner,
and at those whose hold slack comes within 10 ps of it. The 10 ps is the
tolerance to which the model check holds two timers together (section 5.4),
so a chip's timer may read such a point on the other side. In run V16 one
point comes that close at the typical and fast corners without missing hold,
and is kept for this reason alone. The other
capture points are timed as any path between the two
clocks, which both carry the tester clock in shift, and meet setup and hold.
Among the kept points is the enable of the clock gate
``u_regs.u_config_gate.u_cell``, which is not a scan cell and cannot be
masked. The 143 configuration registers that it clocks miss hold themselves
and are listed already, so the gate adds no flop to the masks.

The flops to mask are handed off in ``mayapple_cac_capture_points.txt``,
which ``scripts/narrow_crossings.py`` writes from the same views run. It
holds one instance name of the netlist a line, under a header line for the
clock that captures it, ``[pix_clk]`` (165 names), after comment lines that
start with ``#``. Every name is a scan flop. A clock none of whose flops
needs a mask has a comment line and no header, which is the case of
``reg_clk``.

A test pattern keeps to the rule of the chip's clocking in each capture
cycle:

- A chip that can pulse the two clocks apart pulses them at least one tester
  period (40 ns) apart, in either order, or pulses one clock only. Nothing is
  then masked, since every path between the clocks is timed for one period
  of separation and no capture races a launch of the other clock.
- A chip that cannot pulse them apart, because one tester clock drives both
  ports on the same edge, masks every flop of
  ``mayapple_cac_capture_points.txt``, which then unloads as unknown. The
  register-clock flops need no mask.

The shift itself is not affected, since no chain crosses a clock. The block
does not check that its patterns keep to this rule, which is left to the
pattern generation at the chip.

The netlist constraints of section 5.3 carry the exceptions of the kept
points. Without them the routed netlist misses hold at kept points and at no
other endpoint, as the following table gives for each corner (``make
check-crossing-cases``).

.. table:: Hold of the shift netlist without the crossing exceptions (run V16)

   ======  ==============================  ===============  ================
   Corner  Capture points that miss hold   Worst hold (ns)  Other endpoints
   ======  ==============================  ===============  ================
   slow    144 of 216                      -1.435           none
   typ     152 of 216                      -0.953           none
   fast    165 of 216                      -0.702           none
   ======  ==============================  ===============  ================

8. Manufacturability rules
==========================

The rule script (``make rules``) writes the three rules from the kit's LEF
for the top as well as for the block's flow. The script itself,
``derive_rules.tcl``, is in the hand-off folder beside the ``rules.tcl`` and
``rules.rst`` that it writes (section 9.3), so that the chip's owner can
derive the rules again from the kit installed for the chip. It needs only
``tclsh`` and the kit's technology and cell LEF files::

   tclsh derive_rules.tcl OUT_DIR [TECH_LEF CELL_LEF]

Without the LEF arguments it reads the kit's files under ``PDK_ROOT``, which
must then be set. The top must keep the rules where it meets the block:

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
block alone (run F35). Over the block the chip must:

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
the one block-level file of its mode and corner. The trial fails on a view that
can't be read, a line of the constraints that is not plain SDC, sources a
file or warns, a pin off its place, a port that is neither constrained nor held
constant, a corner that times no path, or a negative slack.

The trial then times the routed netlist flat with the block as top, in one
session for each mode and corner. Each session reads the kit's
LEF and Liberty of its corner, ``mayapple_cac.v``, the constraints for the
netlist of that mode and corner (section 5.3) and the corner's SPEF file.
It fails on a view that can't be read, constraints that are not plain SDC
or warn, an unconstrained port, a corner that times no path, or a negative
slack, so every name that the netlist constraints list must be found
(``make check-crossing-cases`` renames one capture pin and sees the trial
fail). The shift hold of the netlist files is below the block's own figure
of section 2 at the typical and fast corners, because they time the capture
points between the clocks that meet hold without an exception (section 7.1),
which the block's own constraints take out of hold. The worst of them is
+0.012 ns at the fast corner, just outside the 10 ps margin. The worst slack
of these sessions is given in the following table.

.. table:: Routed netlist in the trial (run V16)

   ======  ======  ===========================================  ==========  =========
   Mode    Corner  Constraints                                  Setup (ns)  Hold (ns)
   ======  ======  ===========================================  ==========  =========
   func    slow    ``mayapple_cac_block_func_CORNER.sdc``       +0.569      +0.399
   func    typ     ``mayapple_cac_block_func_CORNER.sdc``       +3.483      +0.229
   func    fast    ``mayapple_cac_block_func_CORNER.sdc``       +3.917      +0.113
   shift   slow    ``mayapple_cac_block_shift_netlist_CORNER``  +23.515     +0.399
   shift   typ     ``mayapple_cac_block_shift_netlist_CORNER``  +25.394     +0.220
   shift   fast    ``mayapple_cac_block_shift_netlist_CORNER``  +26.566     +0.010
   ======  ======  ===========================================  ==========  =========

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

9.1 Chip trial
--------------

A third trial times the routed netlist as a chip does, in OpenSTA, which
keeps the hierarchy. The chip ``chip_top`` holds the block as the instance
``u_cac``, and its ports have names of its own (``cam_*`` for ``vin_*``,
``disp_*`` for ``vout_*``, ``apb_*`` for ``reg_*``, ``dft_*`` for
``scan_*``, ``rx_pclk_pad`` and ``apb_clk_pad`` for the clocks, ``rx_rst_n``
and ``apb_rst_n`` for the resets). Its constraints are the block-level file
of the mode and corner with every port and clock renamed to the chip's, the
clocks named ``rx_pclk`` and ``apb_clk``, and with the exceptions and the
output load limit left out. The trial reads the block's parasitics under the
instance and the instance-context file of the mode within it
(``current_instance``), and once, in func mode at the slow corner, by path
prefix. It fails on a line that warns, a negative slack, a capture point of
the crossings that is not timed from the block's launch registers, and an
output whose driver has no load limit in the file or carries more than it.
The results are given in the following table, with the points at which the
same session fails without the instance-context file (``make
check-chip-cases``).

.. table:: Chip trial (run V16)

   ======  ======  ==========  =========  ===============  ==============  ==============
   Mode    Corner  Setup (ns)  Hold (ns)  Without the      Of them setup,  Outputs
                                          file, failing    hold            without a
                                          timing points                    limit
   ======  ======  ==========  =========  ===============  ==============  ==============
   func    slow    +0.569      +0.399     217              216, 144        74
   func    typ     +3.483      +0.229     217              216, 151        74
   func    fast    +3.924      +0.113     217              216, 165        74
   shift   slow    +23.513     +0.399     144              0, 144          74
   shift   typ     +25.393     +0.221     151              0, 151          74
   shift   fast    +26.565     +0.011     165              0, 165          74
   ======  ======  ==========  =========  ===============  ==============  ==============

Without the file every failing point is a capture point of the crossings,
an endpoint of a reset bound (``u_regif.u_pix_reset_sync.meta``, which fails
setup in func mode) or an output driver, and no other endpoint fails. With the file, a chip whose constraints put ``rx_pclk`` and
``apb_clk`` in asynchronous groups left all 216 capture points untimed, and
the trial fails on each.

The block's parasitics at its own pins are not annotated under the instance,
because OpenSTA cannot join a net of the SPEF file to a pin of the
instance. The clock entry wires are among them, so the trees arrive a few
picoseconds apart from the flat netlist's, and one capture point that
misses hold by a few picoseconds at the fast corner in the flat session
meets it here. The load at each output driver is the chip's alone, and the
block's own wire of up to 3.5 fF at the fast corner is left out of the
comparison with the limit.

9.2 Figures of the notes
------------------------

``scripts/views_figures.py`` writes the figures of the views run into
``mayapple_cac_figures.txt``, one a line by name, and
``scripts/check_note_figures.py`` compares every figure of these notes that
is marked with the views run against it. These are each table of sections 2
to 9 whose title names the views run, the router's row of the wire
capacitance table of section 2, the worked budget of section 5.2, the hold of
section 5.3, the capture-point and register counts of section 7.1, the vias
of section 4.1, and the routing and the untimed capture points of sections 9
and 9.1. The check fails on a figure that differs at the digits quoted, on a
table or sentence that it cannot find, and on a title that names another
run. ``make check-note-cases`` requires it to fail on a figures file whose
slow setup is made 0.4 ns lower and on a copy of these notes whose worked
budget takes the latency of an older layout. A views run is named by
``VIEWS_RUN``. The figures that the check compares, and the run's name in
those titles, are written into these notes from the figures file by
``scripts/renew_note_figures.py`` (``make renew-notes``). The prose around
them is kept by hand.

9.3 Hand-off folder
-------------------

The views are then gathered into ``build/handoff``, which holds the files
given in the following table.

.. table:: Hand-off folder

   ===============================================  =====  ==============================
   Files                                            Count  Section
   ===============================================  =====  ==============================
   ``mayapple_cac.gds``, ``mayapple_cac.lef``       2      2, 3.1
   ``mayapple_cac.v``, ``mayapple_cac_pg.v``        2      2
   ``mayapple_cac_CORNER.spef``                     3      2
   ``mayapple_cac_MODE_CORNER.lib``                 6      5.4
   ``mayapple_cac_block_MODE_CORNER.sdc``           6      5.3.1
   ``mayapple_cac_block_shift_netlist_CORNER.sdc``  3      5.3.1
   ``mayapple_cac_instance_MODE.sdc``               2      5.3.2
   ``mayapple_cac_capture_points.txt``              1      7.1
   ``mayapple_cac_figures.txt``                     1      9.2
   ``mayapple_cac.pins``                            1      3
   ``derive_rules.tcl``                             1      8
   ``rules.tcl``, ``rules.rst``                     2      8
   ``integration.rst``                              1      these notes
   ``MANIFEST``                                     1      below
   ===============================================  =====  ==============================

The ``MANIFEST`` names revision C and lists each file with its size and
sha256, and the commit that the views were built from
(``git describe --always --dirty``). The gathering checks each kind of file
by name and count, and ``make handoff-cases`` requires it to refuse a list
without the rule script. A hand-off gathered from a tree with uncommitted
changes, untracked files included, is not a release hand-off, and its
manifest says so in its header, with the number of changed paths.

10. Revisions
=============

The block is at revision C. The three revisions differ at the ports and
registers as listed in the following table, and the Mayapple-CAC interface
document, section 5, gives the details.

.. table:: Revisions at the ports and registers

   ==============================  ================  ================  ==========================
   Item                            Revision A        Revision B        Revision C
   ==============================  ================  ================  ==========================
   ``ID``                          0x4341_4301       0x4341_4302       0x4341_4303
   ``CONTROL.MODE`` 3              bypass, as 0      hold              hold
   Solve start while a solve runs  dropped           dropped           begins the solve again
                                                                       from the new frame's sums
   ==============================  ================  ================  ==========================

Revision C is a new layout, so every mask differs from revision B's. Its
ports, pins, pin order and outline are those of revision B, and a chip that
takes it keeps its floorplan but replaces every view: the GDS, the abstract,
the timing models, the netlists, the parasitics and the constraints.
``make views`` builds and gathers revision C's views (section 9.3).

11. Open items
==============

The block's sign-off and release, and the items that are still open with
their figures and runs, are listed in the README's status section and in the
sign-off pending list. Those that touch the top are:

- TopMetal2 density: TM2.c is met at the chip only, by its grid and fill over
  the block (section 8.1).
- Verification: the mutants that survive the sign-off, each with the reason
  that no input reaches it, are listed in the Mayapple-CAC verification
  document, section 2, and the bench's other known weaknesses in its
  section 4.
- Scan patterns: a shift-mode capture that pulses ``pix_clk`` and
  ``reg_clk`` on the same edge misses hold at 170 capture points, so the test
  patterns must keep to the rule of section 7.1.
- The memories are not scanned, and their wrappers tie the macros' own test
  inputs low, so the memories can't be tested through the block's ports.
- The IR-drop figure assumes the chip's TopMetal2 grid of section 4.1. A
  grid of another pitch or offset must be fed to the block's analysis again.
- Antenna areas: the abstract carries the block's pin antenna areas, but a
  top's own antenna check over the block's edge is not run here.
- Chip sessions: the instance-context files are tried in OpenSTA only, with
  the chip's constraints made from the block's. The block's wires at its own
  pins lose their parasitics under the instance there, and OpenSTA does not
  check a load limit on a pin (section 9.1).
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
  block's worst slack on them is given in section 2.
