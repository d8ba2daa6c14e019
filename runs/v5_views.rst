..
   ----------------------------------------------------------------------------
   v5_views.rst
   Run V5, hand-off views from a clean checkout of release 1.0
   ----------------------------------------------------------------------------

==============================================================
Run V5: hand-off views from a clean checkout of release 1.0
==============================================================

Run V5 is ``make views`` in a fresh clone of commit ``bb4cdf6``, which is
tagged ``v1.0``, with an empty build folder. It built the layout from
synthesis to GDS, then every view, ran every check of the views and their 13
bad cases, and gathered ``build/handoff``, whose manifest names commit
``bb4cdf6`` with no local change. It took 28 minutes. Every check of the
views passed, with the figures of run V4.

The build repeats that of run F12. The final DEF is byte for byte the same,
and so are the routed netlist, the abstract, the hand-off constraints and
the slow functional model among the views compared by sha256. The two GDS
files differ only in the dates of their library and cell headers: with those
fields set to zero, both have the same sha256. The hand-off folder of this
run is what release 1.0 gives the chip's top level, and a ``make views`` at
the tag rebuilds it.

Not checked: the supply-connected netlist, and the top's own antenna check
across the block's edge.
