..
   ----------------------------------------------------------------------------
   d3_density.rst
   Run D3, the block's DRC apart from the density rules
   ----------------------------------------------------------------------------

=======================================================
Run D3: the block's DRC apart from the density rules
=======================================================

Until run F12 the block's sign-off configuration turned the kit's density
deck on, and its DRC then failed on TM2.c, the global TopMetal2 density of at
least 25%, which the block can't meet since TopMetal2 is the chip's layer. The
row stood on the pending list as a fault of the sign-off command, but the
locked limits do not ask for the density deck, and a plain block does not
need it. The failure came from the block's own configuration.

1. Change
=========

``signoff/mayapple_cac.toml`` no longer sets ``decks.density``, so the block
is judged by the kit's DRC as a block. A second configuration,
``signoff/mayapple_cac_density.toml``, includes the block's and adds the
density deck. ``make signoff`` runs it with ``--only drc`` and its own output
folder beside the block's sign-off, on the same GDS, and fails if it ends in
anything but a pass or an open item. TM2.c stands on the pending list under
that configuration's name, with the chip's grid and fill as its reason. The
fill, the Metal5 supply strips and the decap cells are unchanged.

2. Results
==========

Both configurations were run with ``--only drc -j 4`` on the final GDS of run
F12, whose layout inputs are those of commit ``1b75893``, with the
configuration files of this change. The block's run reported:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2772 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

The density run reported:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2786 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
              at (1124.16, 866.46) in mayapple_cac [open: TopMetal2 is the chip's layer ...]
   SIGNOFF PARTIAL mayapple_cac_density (not signed off): 0 passed; open: drc; ...

Both ran the kit's 862 main and extra rules, and the density run its density
deck after them. The global densities that the density deck reported are
listed in the following table.

.. table:: Global densities of the block, run D3

   ==========  =======  ===========  ========  ======
   Layer       Density  Limits       Rule      Result
   ==========  =======  ===========  ========  ======
   Activ       37.34%   35 to 55%    AFil.g    pass
   GatPoly     25.42%   15% or more  GFil.g    pass
   Metal1      38.85%   35 to 60%    M1.j      pass
   Metal2      38.30%   35 to 60%    M2.j      pass
   Metal3      38.87%   35 to 60%    M3.j      pass
   Metal4      45.63%   35 to 60%    M4.j      pass
   Metal5      46.16%   35 to 60%    M5.j      pass
   TopMetal1   50.36%   25 to 70%    TM1.c     pass
   TopMetal2   0.00%    25 to 70%    TM2.c     open
   ==========  =======  ===========  ========  ======

3. Open
=======

TM2.c stays open under the density configuration, for the chip to meet with
its TopMetal2 grid and fill, as the integration notes, section 8.1, give.
``make check-chip-layers`` is a hand-off check that the block leaves TopVia2
and TopMetal2 empty, and no stand-in for the rule. The whole sign-off with
these configurations is run F16.
