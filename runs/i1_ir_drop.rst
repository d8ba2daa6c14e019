..
   ----------------------------------------------------------------------------
   i1_ir_drop.rst
   Run I1, IR drop fed from the chip's grid
   ----------------------------------------------------------------------------

=========================================
Run I1: IR drop fed from the chip's grid
=========================================

Run F5 fed VDD and VSS over every TopMetal1 pin shape, which holds each stripe
at the supply along its whole 1.73 mm. The chip will feed the stripes only
where its TopMetal2 straps cross them, so the drop along the stripes was left
out.

Run I1 feeds each rail at the crossings of an assumed chip grid instead: 10 um
TopMetal2 straps at an 80 um pitch for each net, VDD from y = 40 um and VSS
from y = 80 um, derived in the specification, section 10.5.
``scripts/feed_points.py`` reads the 55 VDD and 56 VSS stripes of
``build/flow/final.def`` and writes one point at the centre of each crossing
into ``signoff/mayapple_cac.feed.toml``, which the sign-off configuration
includes. The layout is that of run F5, and the run was made on commit
``82984fe`` with::

   signoff run signoff/mayapple_cac.toml --only power,ir -j 4 --out build/signoff/ir

The report reads::

   PASS  power        4 of 4 items passed, 231 s
   PASS  ir           2 of 2 items passed, 494 s
           note: static, with ideal supplies: VDD at the 1210 points of
                 power.sources; VSS at the 1176 points of power.sources

The figures before and after are given in the following table.

.. table:: Static IR drop, slow corner (1.08 V), 60.28 mW

   ====  ========================  ========================  ==============================
   Rail  Run F5, every pin fed     Run I1, crossings fed     Worst instance (both runs)
   ====  ========================  ========================  ==============================
   VDD   0.0895%, 0.967 mV         0.0898%, 0.970 mV         clock_trunk_buffer_middle_spine_0
   VSS   0.1114%, 1.203 mV         0.1118%, 1.207 mV         clkbuf_leaf_2_u_linebuf__0514_
   ====  ========================  ========================  ==============================

Feeding at the crossings adds 3 uV on VDD and 4 uV on VSS. An 8 um TopMetal1
stripe has 2.6 mOhm per um and carries about 1 mA, so fed every 80 um it drops
about a microvolt between two straps. The block's drop lies in the rails and via
stacks below TopMetal1, and the worst cells are the same in both runs.

The figure is 0.112% against the specification's 3% and against the block's
share of 1% (specification, section 10.5.1). The sign-off limit was meant to
be tightened to that share, but ``signoff validate`` refuses a second
``ir_drop_pct`` beside the locked limits file ("limits.ir_drop_pct is already
set, to another value, by an included file"), so it stays at 3%.

Not checked: the resistance of the TopVia2 cuts and of the chip's own grid
(each feed point is an ideal supply, and both belong to the chip's share),
other offsets of the chip's grid against the block, current density, and
dynamic drop. The grid is an assumption until the chip's top level is drawn.
