..
   ----------------------------------------------------------------------------
   p1_placement.rst
   Run P1, first placement
   ----------------------------------------------------------------------------

=========================
Run P1: first placement
=========================

The first pass of the flow ran through floorplan, grid, scan swap, global
placement, chain stitching and legalization on a netlist synthesized while
some units were still being written (31,755 cells). Its sizes are therefore not
those of the design, but the timing pattern held for the full netlist.

After the first legalization, 92 endpoints failed setup:

.. code-block:: text

   wns -2.852  tns -99.2
   endpoints: u_linebuf capture registers, reset release to the line-buffer words

The bank-select and reset-release nets fan out to all four channels.
Legalization pushed their repair buffers off the macros, up to 275 um from
where timing repair had put them. Timing repair was therefore run again after
legalization, followed by a second legalization.

.. table:: Before and after

   ==========================  ==========  ==========
   Figure                      Before      After
   ==========================  ==========  ==========
   WNS (ns)                    -2.852      +0.87
   TNS (ns)                    -99.2       0
   Worst hold, no tree (ns)    —           -0.268
   ==========================  ==========  ==========

The worst path after the fix was an SRAM read into a capture register
(6.77 ns to ``A_DOUT``). Hold was not repaired in this run. The netlist was not
committed, so the run cannot be repeated.
