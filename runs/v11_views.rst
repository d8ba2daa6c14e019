..
   ----------------------------------------------------------------------------
   v11_views.rst
   Run V11, the views with the instance-context constraints
   ----------------------------------------------------------------------------

==========================================================
Run V11: the views with the instance-context constraints
==========================================================

1. Cause
========

A reading of the hand-off as a chip team reads it at incoming inspection
found three faults. Every hand-off constraint file named the block's ports
and clocks, so in a chip that names its clocks ``rx_pclk`` and ``apb_clk``
and holds the block as ``u_cac`` the clock lines bound to nothing or to the
chip's ports, the 0.1 pF limit fell on the chip's pads and the functional
crossing exceptions matched no clock. The shift capture rule masked all 216
capture points and took them all out of hold, although the 33 ``reg_clk``
points meet hold and the list named a clock gate, which is no scan cell.
The integration notes gave a worked budget from an older latency (2.360 ns
against the views' 2.198 ns, so ``vin_*`` could arrive 0.162 ns late), the
utilization of run F12, and run C2's record and the runs table miscounted
its clock gates and its stage.

2. Fix
======

The block-level files are now named for a session with the block as top
(``mayapple_cac_block_*``), and each mode gets an instance-context file
(``mayapple_cac_instance_func.sdc``, ``mayapple_cac_instance_shift.sdc``)
that holds the crossings from launch registers to capture pins, the reset
bounds through the port buffers and a load limit at each output driver, in
names relative to the instance. The capture-point search covers both modes.
The routed netlist is timed at each corner under the shift constraints
without their exceptions between registers, and the shift exceptions and the
mask list keep the capture points that miss hold, or come within 10 ps of
it, at some corner. A chip trial in OpenSTA holds the routed netlist as
``u_cac`` under a chip whose ports and clocks have names of its own. The
views run writes its figures into ``mayapple_cac_figures.txt``, and the
notes' figures of the run are compared with it.

3. Run
======

Run V11 is ``make views PNR_THREADS=4`` on a branch from release 1.1 that
held the hand-off changes of commits ``7a3f94c`` to ``611a362`` alone (its
commit ``1420c1a`` is not on main), from a clean tree, on a copy of a build
of release 1.1's synthesis, rules and flow folders taken after its GDS. Every stage's stamp matched the clone's inputs, so no
stage ran again. The layout is that of run C2. The run took 15 minutes and
passed every check of the views, the new ones included, and all 29 bad cases
failed as expected. Its manifest reads:

.. code-block:: text

   # Mayapple-CAC hand-off views
   # built from commit 1420c1a on 2026-12-24T01:07:35Z

The routed netlist has the SHA-256 ``a84bb292...53fe1``, as in runs V9 and
V10, and every figure of run V10 came out the same: the latencies, the
slack with the fill, the model check, the extraction (509,580 fill shapes,
421.33 pF at the rules' capacitance), the trials on the models and the
routing trial.

The crossings of the functional mode run from 37 launch registers to 183
capture points (``reg_clk`` to ``pix_clk``) and from 33 to 33 (``pix_clk``
to ``reg_clk``), all between registers, with no input reaching a capture
point of the other clock. ``pix_rst_n`` and ``reg_rst_n`` each enter at one
port buffer and reach 4 and 3 endpoints. The block's own wire on its 74
outputs is 0.8 to 3.5 fF at the fast corner. The clock gate
``u_regs.u_config_gate.u_cell`` clocks 143 registers.

.. code-block:: text

   narrow: pix_clk: 167 capture points kept, 3 of them near misses, 166 scan flops masked
   narrow: reg_clk: 0 capture points kept, 0 of them near misses, 0 scan flops masked
   narrow: u_regs.u_config_gate.u_cell (sg13g2_slgcp_1) is kept in the exceptions and is not a scan flop, 0 more flops behind it masked

The capture points that miss hold without the shift exceptions are given by
clock and corner in the following table. The near misses are
``u_regif.read_data[8]``, ``[9]`` and ``[16]`` at +0.5, +2.5 and +0.2 ps at
the fast corner.

.. table:: Shift capture points without the exceptions (run V11)

   ============  ========  =========  =========  =========  ===========  ======
   Captured by   Capture   Miss,      Miss,      Miss,      Near miss    Masked
                 points    slow       typ        fast       (< 10 ps)
   ============  ========  =========  =========  =========  ===========  ======
   ``pix_clk``   183       133        149        164        3            166
   ``reg_clk``   33        0          0          0          0            0
   ============  ========  =========  =========  =========  ===========  ======

The chip trial passed in each mode and corner with the instance-context
files, and once by path prefix in func mode at the slow corner. Its results,
with the session's failing points without the file, are given in the
following table.

.. table:: Chip trial (run V11)

   ======  ======  ==================  ==================================
   Mode    Corner  With the file       Without the file: timing points
                   setup, hold (ns)    (setup, hold), outputs without a
                                       limit
   ======  ======  ==================  ==================================
   func    slow    +0.533, +0.405      217 (216, 133), 74
   func    typ     +3.445, +0.231      217 (216, 149), 74
   func    fast    +3.945, +0.127      217 (216, 163), 74
   shift   slow    +23.176, +0.405     133 (0, 133), 74
   shift   typ     +25.396, +0.209     149 (0, 149), 74
   shift   fast    +26.646, +0.013     163 (0, 163), 74
   ======  ======  ==================  ==================================

The bad cases failed as expected, among them:

.. code-block:: text

   case crossings_fast_1p32V_m40C: failed as expected without 2 exceptions: hold missed at 164 of 167 capture points, worst -0.6668 ns, at no other endpoint
   case crossings_unknown_name: failed as expected (2 lines name the missing pin)
   case chip_bare_func_slow_1p08V_125C: failed as expected without the instance file: timing at 217 points (216 setup, 133 hold), no load limit at 74 outputs, at no other point
   case chip_bare_shift_fast_1p32V_m40C: failed as expected without the instance file: timing at 163 points (0 setup, 163 hold), no load limit at 74 outputs, at no other point
   case chip_groups_func_slow_1p08V_125C: failed as expected: 216 of 216 capture points left untimed, no other failure
   case notes_old_latency: failed as expected: 2 figures differ

In func mode the one timing point without the file that is no capture point
is ``u_regif.u_pix_reset_sync.meta``, an endpoint of the ``pix_rst_n``
bound, which fails setup. The notes check compared 157 figures with the
run's 164. An earlier run, at commit ``1bebdd7``, had stopped on it at 11
figures of the draft notes, among them the shift netlist's hold, which the
narrowed exceptions take from +0.127 to +0.012 ns at the fast corner, and
the chip trial's own figures.

The main figures before and after are given in the following table.

.. table:: Run V10 against run V11

   ====================================================  =========  =========
   Figure                                                V10        V11
   ====================================================  =========  =========
   Capture points in the shift exceptions                216        167
   Flops in the mask list (``pix_clk``, ``reg_clk``)     183, 33    166, 0
   Clock gates in the mask list                          1          0
   Hand-off constraint files                             9          11
   Shift netlist hold, fast corner                       +0.127 ns  +0.012 ns
   Chip sessions under an instance                       0          7
   Notes' figures compared with the views run            0          157
   Files of the hand-off folder, with the manifest       28         31
   ====================================================  =========  =========

4. Not checked
==============

The instance-context files were tried in OpenSTA only, under a chip whose
ports pass straight to the block's and whose constraints are the block's
renamed. A chip timer that reads the files by another route, or a chip with
its own logic on the block's paths, was not tried. Under the instance the
block's port wires, the clock entries among them, lose their parasitics, so
the chip trial reads the trees a few picoseconds apart from the flat
session (one fast-corner miss fewer) and leaves the block's own output wire
out of the load check. OpenSTA does not check ``set_max_capacitance`` on a
pin, so the trial checks the loads from the file's text. The 10 ps margin of
the near misses is the model check's tolerance and not a measured spread of
two timers. The block's own shift constraints keep their exceptions from
clock to clock, since a change there would rebuild the layout, so sign-off
still takes all 216 points out of hold. The capture rule is not checked
against any pattern, and the release's own views run is still to be made on
the release build, where its name replaces V11.
