..
   ----------------------------------------------------------------------------
   s1_size.rst
   Run S1, correlation window and size
   ----------------------------------------------------------------------------

=========================================
Run S1: correlation window and block size
=========================================

The correlation window ``CORR_WIN`` is the block's sizing parameter. It was to
be set, within 6 to 12, to the value whose placed cell count comes nearest the
planned 32,000. The flow was run to legalized placement at three values, on
the RTL of run P2.

.. table:: Size against CORR_WIN

   ========  ===============  ============  ==============  ================
   CORR_WIN  Synthesis cells  Placed cells  Cell area um2   Correlator cells
   ========  ===============  ============  ==============  ================
   6         43,899           49,088        825,750         13,880 alone
   8         45,771           51,103        863,099         15,764 alone
   12        56,415           62,629        1,043,155       24,966 alone
   ========  ===============  ============  ==============  ================

No value in range comes near 32,000. ``CORR_WIN`` is set to 6, the nearest,
which gives about 49,100 placed cells, 53% over the plan. The excess lies in
three units whose first estimates were low, compared in the following table
at ``CORR_WIN = 8``.

.. table:: Unit cells against the plan

   ================  =======  =========  ==========================================
   Unit              Plan     Synthesis  Main cost
   ================  =======  =========  ==========================================
   ``cac_corr``      11,000   17,713     ten SAD sums over N pixels at every pixel
   ``cac_coord``     4,500    7,970      four 22 x 12 multipliers for the two
                                         displacements of two colors
   ``cac_lsq``       4,000    8,945      two multipliers, ten sums of 36 to 47
                                         bits, a 90-bit sequential solver
   ================  =======  =========  ==========================================

The design was neither padded nor cut to reach the planned count. The
coordinate generator already forms ``k2·r²`` incrementally along each row,
which took it from 8,659 to 7,572 cells. The locked size limit (64,000 cells,
with synthesis allowed 1.5 times that) holds at every value.
