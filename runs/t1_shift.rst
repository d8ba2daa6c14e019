..
   ----------------------------------------------------------------------------
   t1_shift.rst
   Run T1, scan enable timed in shift mode
   ----------------------------------------------------------------------------

=========================================
Run T1: scan enable timed in shift mode
=========================================

Until run T1 both modes held ``scan_en`` by case analysis, so its tree to
the 6,680 scan enables, the 33 clock gates' test enables and the eight SRAM
enables was never timed, and neither was the change from shift to capture.
The shift constraints now leave ``scan_en`` free and give it the shift input
delay of 0 to 10 ns against each clock. The functional data paths are then
timed at 40 ns in shift mode as well. No exception was added, and the
functional constraints are unchanged.

1. Before
=========

The layout of the seeded build, whose functional figures are those of run
F5, was first timed with the new constraints by the sign-off's timing groups.
Every check passed, but the tree was a chain of 1,164 ``sg13g2_buf_1`` and
``sg13g2_inv_1`` cells, 23 levels deep, and the worst path took 8.74 ns from
the port to a scan enable at the slow corner:

.. code-block:: text

   10.0000   10.3981 v input external delay
    0.0957   10.5014 v input9303/X (sg13g2_buf_1)
    0.2764   10.7778 ^ rebuffer1630/Y (sg13g2_inv_1)
    0.5552   11.3330 v rebuffer1410/Y (sg13g2_inv_1)
   ...
    0.6492   17.8394 ^ rebuffer4/Y (sg13g2_inv_1)          slew 0.693 ns
    0.0042   19.1431 v u_coord.red_slope[18]$_DFF_PN0_/SCE  slack 20.439

The chain is left by the timing-driven global placement. The placement and
the repair stage then saw ``scan_en`` only as a constant, so no step sized
it. The tightest hold of shift mode was on a scan enable, +0.128 ns at the
fast corner (``u_linebuf.column[79]``).

2. Repair
=========

The repair stage reads both modes, so with ``scan_en`` free it times and
repairs the tree itself. The stage rerun from the constraints alone upsized
the chain's head (``sg13g2_buf_8`` and ``sg13g2_buf_16`` at the port,
``sg13g2_inv_8`` behind them) and gave the flop that sits on the port's own
net (``u_linebuf.gen_capture[3].select_b``) a hold delay cell. No flow file
changed. The tree now has 1,260 cells in 17 levels, and the worst path takes
2.05 ns from the port:

.. code-block:: text

   10.0000   12.2411 ^ input external delay
    0.1399   12.4053 ^ input9303/X (sg13g2_buf_8)
    0.1695   12.5748 ^ rebuffer1628/X (sg13g2_buf_16)
   ...
    0.0046   14.3112 ^ u_regif.acc_wdata[18]$_DFFE_PP_/SCE  slack 25.276

The worst paths from ``scan_en`` by class are in the following table, in ns.
Setup is at the slow corner and hold at the fast corner. The SRAM enables'
hold is the worst of those pins from any start, which bounds that from
``scan_en``. The clock gates' test enables are checked as setup and hold of
the gate cell. No recovery or removal check exists in shift mode, because
the resets are held.

.. table:: Worst scan_en paths

   ==========================  =============  =============  =============  =============
   Endpoints                   Setup before   Setup after    Hold before    Hold after
   ==========================  =============  =============  =============  =============
   Scan enables, 6,680         +19.375        +24.897        +0.128         +0.152
   Clock gates' ``SCE``, 33    +19.351        +25.157        +0.959         +0.567
   SRAM ``A_MEN``, 8           +20.927        +24.306        ≥ +0.239       ≥ +0.273
   ==========================  =============  =============  =============  =============

3. Figures
==========

The slacks of both modes at every corner are in the following table, in ns,
for run F5 (``scan_en`` held), the same layout with the new constraints, and
the rebuilt layout.

.. table:: Setup and hold slack by mode and corner

   =====  ============  =========  =========  =========  =========  =========  =========
   Mode   Corner        F5 setup   F5 hold    Bef setup  Bef hold   T1 setup   T1 hold
   =====  ============  =========  =========  =========  =========  =========  =========
   func   slow          +0.908     +0.423     +0.908     +0.423     +0.918     +0.409
   func   typical       +3.507     +0.237     +3.507     +0.237     +3.528     +0.229
   func   fast          +3.898     +0.137     +3.898     +0.137     +3.914     +0.138
   shift  slow          +27.106    +0.423     +19.351    +0.423     +24.306    +0.398
   shift  typical       +27.808    +0.237     +23.214    +0.236     +26.099    +0.229
   shift  fast          +28.188    +0.137     +25.333    +0.128     +27.102    +0.138
   =====  ============  =========  =========  =========  =========  =========  =========

The sign-off groups slack, clocks, electrical, sdc, constrained, exceptions,
corners and parasitics all pass on the rebuilt layout. Every slew, load and
fanout of the tree is within its limit in both runs (fanout at most 8). The
project's checks pass as well: the pixel clock's insertion delay is 2.306 ns
and its skew 0.437 ns on the final layout, the reserved tracks, padding and
floorplan checks pass, the scan pattern passes all eight chains of both the
placed and the final netlist, and the final netlist is equivalent to the RTL
with ``scan_en`` low. The router reports no violations. The sign-off's
crossing check now searches shift mode too and finds no crossing without an
entry, and its early run on the placed layout accepts both constraint files.

The rebuilt layout and its figures came from these commands, on commit
``9ab43bd``:

.. code-block:: text

   make gds PNR_THREADS=4
   signoff run signoff/mayapple_cac.toml -j 4 --out build/signoff/shift-timing \
       --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics
   signoff run signoff/mayapple_cac.toml --only crossings -j 4 --out build/signoff/shift-crossings
   make check-layout check-clock check-final scan-shift early-place
   make scan-shift SCAN_NETLIST=build/flow/final.v SCAN_REPORT=build/flow/place.log
   make equiv EQUIV_NETLIST=build/flow/final.v

4. Not checked
==============

The whole sign-off, with DRC, LVS, antennas, IR drop, power and the
gate-level bench, was not run on this layout. The tree is still the
placement's chain, deeper and larger than a tree built for it, because it
meets every limit with 24 ns of setup slack. The functional crossings keep
no hold check in shift mode, so a capture across ``pix_clk`` and ``reg_clk``
must be masked by the test patterns, which are not part of this block.
