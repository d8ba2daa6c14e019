..
   ----------------------------------------------------------------------------
   p2_placement.rst
   Run P2, full-size placement
   ----------------------------------------------------------------------------

=============================
Run P2: full-size placement
=============================

Run P2 is the first placement of the complete RTL at ``CORR_WIN = 8``, with a
capture clock gate per line buffer and the reset bypass as a kit multiplexer.
Synthesis gave 45,771 cells with 7,024 registers, and 51,103 standard cells
were placed. The flow repaired timing after legalization as run P1 showed it
must.

.. table:: Figures of run P2

   ========================  ========================
   Figure                    Value
   ========================  ========================
   Die                       2269.92 x 1751.82 um
   Core                      2249.76 x 1731.24 um
   Cell area                 863,099 um2
   Macro area                1,200,819 um2
   Utilization               0.530
   Setup WNS / TNS           +0.876 ns / 0
   Worst hold (ideal clock)  +0.040 ns
   ========================  ========================

The worst setup path is an SRAM read, as planned:

.. code-block:: text

   u_linebuf.gen_buffer[3].u_bank_b.u_macro A_CLK -> A_DOUT[37]   6.769   6.769
   u_linebuf._2673_ (nor2b_2)                                     0.166   6.935
   u_linebuf._2674_ (a21o_2)                                      0.210   7.146
   u_linebuf.gen_capture[3].captured[37] D                        0.010   7.156
   required 8.032, slack +0.876

The next endpoints are in the correlator's cost adders (+0.944 ns) and the
least-squares multiplier (+0.958 ns). The register port has +7.27 ns, the
handshake crossing +2.15 ns and the reset recovery +2.32 ns. The placed
netlist with its chains was proved equal to the RTL, and the placement checks
(reserved tracks, padding, floorplan and scan) and the early sign-off passed.
No clock tree was built in this run.
