..
   ----------------------------------------------------------------------------
   r2_route.rst
   Run R2, routed layout with named trunk buffers
   ----------------------------------------------------------------------------

================================================
Run R2: routed layout with named trunk buffers
================================================

Run R2 repeats run R1 with the clock-trunk buffers named apart from their
output nets, which the sign-off's netlist reader needs (run F1). The flow ran
from the placement to GDS in 65 seconds at eight threads. Nothing but names
changed, and the project's clock script read the following figures.

.. table:: Clock figures of run R2

   ==============================  ==========  ==========  ==========
   Figure                          Clocked     Final       Target
   ==============================  ==========  ==========  ==========
   Insertion delay (ns)            2.435       2.301       ≤ 2.7
   Skew (ns)                       0.499       0.440       ≤ 0.6
   Trunk wire on Metal4, Metal5    100.0%      99.9%       ≥ 95%
   ==============================  ==========  ==========  ==========

The clocked figures rest on a global route that the script makes itself, so
they are estimates. The final figures are read on extracted wires over all
6,612 sinks, the eight macro clock pins included. Setup, hold, DRC-free
routing and the layout checks of this layout are those of run F1.
