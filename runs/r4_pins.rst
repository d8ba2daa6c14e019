..
   ----------------------------------------------------------------------------
   r4_pins.rst
   Run R4, pins placed from the pin order file
   ----------------------------------------------------------------------------

===========================================
Run R4: pins placed from the pin order file
===========================================

The pins had been placed by the pin placer within edge ranges, so their order
could change from run to run. Run R4 places every pin from the committed pin
order file, with the video buses in the same order on both edges at a pitch
of one row (3.78 um) and the south pins at four Metal2 tracks (1.92 um). The
flow was rebuilt from the floorplan to the GDS on commit ``c4bfb0f``, with
the rest of the flow as in run R3.

.. table:: Run R3 against run R4

   ========================================  ===================  ===================
   Figure                                    R3                   R4
   ========================================  ===================  ===================
   Worst setup slack at placement            +0.87 ns             +0.98 ns
   Setup, hold at global route               +0.86, +0.10 ns      +0.84, +0.10 ns
   Setup, hold at the final stage            +0.83, +0.13 ns      +0.81, +0.14 ns
   Clock after the tree: insertion, skew     2.435, 0.499 ns      2.563, 0.578 ns
   Clock at the final stage                  2.301, 0.440 ns      2.485, 0.501 ns
   Global-route overflow, first pass, end    7,925, 0             8,282, 0
   Router violations                         0                    0
   ========================================  ===================  ===================

The video ports kept their margins: ``vin`` setup went from 3.317 to 3.228 ns
because hold repair turned a port buffer into a delay cell once the capture
flop stood close to its pin, and ``vout`` setup rose from 2.774 to 3.140 ns.

Every clock tap came out 0.1 to 0.2 ns later. The slowest leaf tree, at the
middle of the spine and far from the video edges, is 0.08 ns slower, and the
balancing delays every other tap to match it. Two more builds tested whether
the pins cause this. Moving the video group up within the middle third gave
2.549 and 0.570 ns after the tree, and moving only ``pix_rst_n`` by 20 um gave
2.745 and 0.683 ns, which fails the clock check. The tree therefore swings by
about 0.3 ns on small changes of the placement. The same inputs give the same
figures exactly, and the committed pin order is the one first designed, not
one chosen for its clock figures. The skew of 0.578 ns after the tree leaves
0.022 ns to the 0.6 ns target, and a change that moves placement must be
expected to need work on the tree's balance. This was not addressed in R4.
