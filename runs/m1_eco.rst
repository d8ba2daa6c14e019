..
   ----------------------------------------------------------------------------
   m1_eco.rst
   Run M1, revision B by a metal-only change
   ----------------------------------------------------------------------------

============================================
Run M1: revision B by a metal-only change
============================================

1. Change
=========

Revision B makes ``CONTROL.MODE`` 3 hold the active model and makes ``ID``
read 0x4341_4302 (Mayapple-CAC interface, revision B). The ECO stage builds
both from spares on revision A's final database (Mayapple-CAC specification,
section 10.8). Run M1 is that stage, ``flow/mayapple_cac/eco.tcl``, run on
the final layout of commit ``3df226f`` (the spares layout, whose final DEF a
fresh clone rebuilds byte for byte in run F22), in three attempts judged by
whether Metal4, Metal5 and TopMetal1 with their vias stay as they were.

2. Attempts
===========

The three attempts are given in the following table. Each took about 15
seconds.

.. table:: Attempts

   ===  ==============================================================  ========  ===============================
   No.  Method                                                          Nets      Upper masks
   ===  ==============================================================  ========  ===============================
   1    Bit 0 gated at its data input (an AND with the inverted ID      18 with   changed: three changed nets
        decode), bit 1 by an OR with the ID decode; every changed net   new       had Metal4 and Metal5 wires,
        routed again, incremental global and detailed route             wires     and the router moved a held
                                                                                  net (``net6124``) onto Metal4
   2    Bit 0 gated at its load's valid input and bit 1 by a            64        changed by the model load net
        multiplexer from the group's high tie, so that both use nets    routed,   alone (sign-off's frozen check:
        with lower wires alone; every other net held as fixed metal,    45 new    ``Via3_XY gone from 312.48
        those with lower wires alone within 2 um of a changed cell      wires     599.97`` on Via3 and Metal4,
        routed again; changed nets on Metal2 and Metal3                           ``Via4_YX`` on Via4 and Metal5)
   3    As 2, and the model load net, which runs on Metal4 and Metal5   64        unchanged: frozen check 13 of
        from the timing generator, keeps every wire but the 4 lower     routed,   13
        ones that led to the clock gate's pin; the spare AND's input    45 new
        is routed to a pin at the end of the cut and merged             wires
   ===  ==============================================================  ========  ===============================

Attempt 1 showed that the router moves nets out of its way even when only a
few are changed, and that any change to a net with upper wires, routed again
whole, changes those masks. Attempt 2 took the read-data changes onto nets
with lower wires alone. The model load net cannot be avoided, since the
change gates its only load. Attempt 3 is the committed stage (commits
``92f44f3``, ``f3d5c96`` and ``b40467f``).

3. Result
=========

The stage uses four spares (``spare_12_nand2_1_1``, ``spare_12_and2_1_0``,
``spare_10_and2_1_0``, ``spare_10_mux2_1_0``) and no diode, since no antenna
rule breaks. The lines of its log are these.

.. code-block:: text

   eco: ID address decoded, inverted, on u_regs._0114_
   eco: _1166_ keeps 32 of its routing statements, 4 cut, and its new pins reach it at Metal3 (312480, 599970)
   eco: 15 nets changed, 49 beside them routed again, 54402 held
   eco: 0 router violations
   eco: 0 antenna violations
   eco: 64 nets routed again

The checks on the result are given in the following table.

.. table:: Checks of revision B's layout

   =========================================  ==========================================
   Check                                      Result
   =========================================  ==========================================
   Frozen placement, base layers, clock       every item unchanged (13 of 13), cells
   tree, ports, pins, pin order, outline,     added, removed, resized and moved 0, nets
   Via3 to TopMetal1                          rerouted 45 (``signoff run --only frozen``)
   Fill                                       Metal1 identical, Metal2 and Metal3
                                              redrawn, Metal4 and TopMetal1 identical
   Equivalence with the revision B RTL        equivalent (the project's equivalence
                                              run on the ECO's netlist)
   Equivalence with the revision A RTL        differs at read data bits 0 and 1 and at
                                              the active set's clock gate, as intended
   Clock check, slow corner with the fill     2.526 ns and 0.424 ns, as revision A
   Reserved tracks, padding, chip layers      pass
   Spares                                     the four in use as listed, every kind
                                              still within 150 um of every register
   Scan shift                                 8 chains pass
   Flow timing after the change               setup +0.65 ns, hold +0.13 ns
   =========================================  ==========================================

The equivalence runs of this record used a copy of the revision B RTL made
by hand for the trial. The sign-off of revision B, on the RTL that make
patches, is run F23.
