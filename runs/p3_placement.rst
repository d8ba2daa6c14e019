..
   ----------------------------------------------------------------------------
   p3_placement.rst
   Run P3, placement at CORR_WIN 6
   ----------------------------------------------------------------------------

===================================
Run P3: placement at CORR_WIN 6
===================================

Run P3 is the CI flow from an empty build folder at ``CORR_WIN = 6``, the value
chosen in run S1: synthesis, floorplan, grid, scan swap, placement, chains,
legalization, the placement checks, the early sign-off and the equivalence of
the placed netlist. It took 2 minutes 36 seconds at eight threads.

.. table:: Figures of run P3

   ========================  ========================
   Figure                    Value
   ========================  ========================
   Synthesis cells           43,899
   Placed standard cells     49,088
   Die                       2248.32 x 1732.92 um
   Core                      2228.16 x 1712.34 um
   End columns / spine       279.6 um / 827.0 um
   Cell area                 825,750 um2
   Utilization               0.534
   Setup WNS / TNS           +0.87 ns / 0
   ========================  ========================

The worst paths are the SRAM reads into the capture registers, as in run P2
(+0.87 to +0.92 ns), and the register port has +7.40 ns. The reserved-track,
padding, floorplan and scan checks passed, the early sign-off gave SIGNOFF
PARTIAL with every item that it runs passing, and the placed netlist with its
chains was proved equal to the RTL. Hold was repaired at four endpoints with
ideal clocks only. No clock tree was built in this run.
