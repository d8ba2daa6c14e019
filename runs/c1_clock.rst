..
   ----------------------------------------------------------------------------
   c1_clock.rst
   Run C1, first clock tree
   ----------------------------------------------------------------------------

=========================
Run C1: first clock tree
=========================

The first clock-tree trial built the planned trunk on the placement of run P1:
up the west column, along the spine, with branches into the end columns and
the middle gap, nine trunk buffers from the pin to every tap. Trees were then
built from the taps.

.. table:: Clock figures of run C1

   ==============================  ============  ==========
   Figure                          Run C1        Target
   ==============================  ============  ==========
   pix_clk insertion delay (ns)    1.33 to 3.15  2.7
   pix_clk skew (ns)               1.82          0.6
   Setup WNS (ns)                  +0.60
   Worst hold (ns)                 -0.72
   ==============================  ============  ==========

The cause lay in the RTL. Each clock gate of the line buffer (capture, column
and write data) drove registers in all four channels from one place. The
capture gate's tree held 36.7 mm of wire and 317 ps of skew, and the taps at
the east channel ends got no sinks, so no channel could be fed from both of its
ends.

The line buffer was changed to hold one capture gate and one bank-select
register per buffer, so that each channel holds its own gate. The column and
write-data gates stay single, because their registers form one bus. Hold was
not repaired in this run.
