..
   ----------------------------------------------------------------------------
   r1_route.rst
   Run R1, clock tree to routed GDS
   ----------------------------------------------------------------------------

==================================
Run R1: clock tree to routed GDS
==================================

Run R1 is the make flow from synthesis to GDS at ``CORR_WIN = 6``, the first
that reached a routed and streamed layout. It came after four trial rounds on
the same placement, whose findings are below.

Gated trees built after the taps. The first trial built the tap trees and the
gated trees in one call, so every gated register came one gate and one gated
tree late (insertion 2.95 ns, skew 1.61 ns). Building the gated trees first and
the tap trees in a second call lets each tap tree count the delay behind its
gates (2.49 ns, 1.14 ns).

Channels fed from both ends. The macro clock pins then hung alone on the west
channel taps, and the east taps fed nothing. Bank B's ``A_CLK`` now takes the
west end of its channel and bank A's the east end, the capture gate stands at
the channel centre, and early taps get buffer pads. The placement's channel
regions kept the capture tree's buffers out of the channel, so the clock stage
removes them first (2.44 ns, 0.44 ns).

Global route overflow. With Metal2 at a 0.65 capacity adjustment, 24 gcell
edges at the north band's middle gap were over capacity. Lowering the Metal2
adjustment step by step removed it:

.. table:: Metal2 adjustment and overflow

   ======  ======  ==========  ===========
   Metal2  Metal4  Edges over  Tracks over
   ======  ======  ==========  ===========
   0.65    0.15    24          28
   0.50    0.10    3           4
   0.40    0.10    1           1
   0.30    0.10    0           0
   ======  ======  ==========  ===========

Extraction. After the first detailed route a fresh session showed hold at the
SRAM write data at -0.79 ns where the routing session read +0.11 ns, because
that session's extraction did not annotate timing. The stages now annotate
extracted parasitics, hold is repaired again on them, and the clock check
reads its extraction back from a SPEF file.

.. table:: Figures of run R1, final database

   ========================================  =====================  ==========
   Figure                                    Value                  Target
   ========================================  =====================  ==========
   Setup WNS / TNS, slow, sign-off timing    +1.020 ns / 0          ≥ 0
   Worst hold, sign-off timing (fast)        +0.140 ns              ≥ 0
   Pixel-clock insertion delay               2.056 ns               ≤ 2.7
   Pixel-clock skew                          0.484 ns               ≤ 0.6
   Trunk wire on Metal4 and Metal5           99.9%                  ≥ 95%
   Global route overflow                     0
   Router violations                         0
   Antenna violations, before and after      150, 0
   Reserved-track violations                 0 (102,654 shapes)     0
   Padding violations                        0 (12,718 cells)       0
   Cell area                                 869,960 um2
   Utilization                               0.54
   ========================================  =====================  ==========

The sign-off groups slack, clocks, electrical, placement, macros, grid,
routing, antenna and drc passed on the final layout when run alone. lvs, power,
IR drop and the logic groups were not run on it. Insertion delay and skew are
the project's clock script, over every pixel-clock sink with the macros' clock
pins, with derates and without pessimism removal. The clock margins are about
0.1 ns of skew, set by the tree under the middle of the spine (3,035 sinks).
