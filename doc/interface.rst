..
   ----------------------------------------------------------------------------
   interface.rst
   Mayapple-CAC ports, registers and host protocol
   ----------------------------------------------------------------------------

=======================
Mayapple-CAC interfaces
=======================

1. Ports
========

Every data port is synchronous to the clock named in its row of the following
table. The video ports carry no back-pressure.

.. table:: Ports

   ======================  =====  ===========  ==========================================
   Port                    Dir    Clock        Function
   ======================  =====  ===========  ==========================================
   ``pix_clk``             in                  pixel clock, 115.5 MHz
   ``pix_rst_n``           in                  pixel-domain reset, active low
   ``vin_valid``           in     ``pix_clk``  input pixel valid
   ``vin_sof``             in     ``pix_clk``  first pixel of a frame
   ``vin_eol``             in     ``pix_clk``  last pixel of a line
   ``vin_data[29:0]``      in     ``pix_clk``  red 29:20, green 19:10, blue 9:0
   ``vout_valid``          out    ``pix_clk``  output pixel valid
   ``vout_sof``            out    ``pix_clk``  first pixel of a frame
   ``vout_eol``            out    ``pix_clk``  last pixel of a line
   ``vout_data[29:0]``     out    ``pix_clk``  red 29:20, green 19:10, blue 9:0
   ``reg_clk``             in                  register clock, 50 MHz, asynchronous
   ``reg_rst_n``           in                  register-clock front-end reset, active low
   ``reg_req``             in     ``reg_clk``  request, held until ``reg_ack``
   ``reg_wr``              in     ``reg_clk``  1 for a write, 0 for a read
   ``reg_addr[7:0]``       in     ``reg_clk``  register address
   ``reg_wdata[31:0]``     in     ``reg_clk``  write data
   ``reg_ack``             out    ``reg_clk``  acknowledge
   ``reg_rdata[31:0]``     out    ``reg_clk``  read data, valid with ``reg_ack``
   ``scan_mode``           in                  test mode, bypasses reset synchronizers
   ``scan_en``             in                  scan shift enable
   ``scan_in[7:0]``        in                  scan chain inputs
   ``scan_out[7:0]``       out                 scan chain outputs, low in functional mode
   ======================  =====  ===========  ==========================================

Video timing, latency and framing are defined in the Mayapple-CAC
specification, section 2. ``vout_data``, ``vout_sof`` and ``vout_eol`` are
zero whenever ``vout_valid`` is low, and all video outputs are low while
``pix_rst_n`` is asserted.

2. Register port protocol
=========================

The register port is a four-phase handshake on ``reg_clk``.

1. The host drives ``reg_addr``, ``reg_wr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block executes the access in the pixel-clock domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise the next request in any
   cycle after it has seen ``reg_ack`` low.

``reg_rdata`` is zero while ``reg_ack`` is low and during the acknowledge of a
write. An access takes about eight ``reg_clk`` cycles (two synchronizer stages
each way plus execution). Every request gets exactly one ``reg_ack``. An
address that the map does not list reads as zero and ignores writes, and is
acknowledged like any other.

3. Registers
============

Addresses are register numbers, one 32-bit register each. Bits not listed read
as zero and ignore writes. The configuration registers in the following table
are read back as written, at once, and take effect at the next input start of
frame, so a write in mid-frame changes nothing in the frame in progress.

.. table:: Configuration registers (read and write)

   ======  =====================  ========  ======  ===========================================
   Addr    Name                   Bits      Reset   Function
   ======  =====================  ========  ======  ===========================================
   0x01    ``CONTROL``            1:0       0       ``MODE``: 0 bypass, 1 automatic model,
                                                    2 manual model, 3 hold (section 5.1)
   0x02    ``FRAME_SIZE``         10:0      2047    ``WIDTH_M1``: frame width less one
   \                              26:16     2047    ``HEIGHT_M1``: frame height less one
   0x03    ``LINE_PERIOD``        12:0      2200    ``P``, cycles from line start to line start
   0x04    ``CENTRE``             10:0      1024    ``CX``, optical centre column
   \                              26:16     1024    ``CY``, optical centre row
   0x05    ``EDGE_THRESHOLD``     11:0      256     ``T``, least ``|Gx|`` of an edge site
   0x08    ``MANUAL_K1_RED``      17:0      0       manual ``k1`` of red, s3.14
   0x09    ``MANUAL_K2_RED``      17:0      0       manual ``k2`` of red, s3.14
   0x0A    ``MANUAL_K1_BLUE``     17:0      0       manual ``k1`` of blue, s3.14
   0x0B    ``MANUAL_K2_BLUE``     17:0      0       manual ``k2`` of blue, s3.14
   ======  =====================  ========  ======  ===========================================

The ``MANUAL_*`` registers store the 18 bits 17:0 of the write data, bit 17
being the sign. They read back zero-extended, with bits 31:18 zero: -1.0
written as 0xFFFF_C000 reads 0x0003_C000. A frame in manual mode uses them
sign-extended from bit 17.

The status registers in the following table are read only, except
``STATUS``. ``ACTIVE_*`` and ``SOLVED_*`` read sign-extended to 32 bits.

.. table:: Status registers

   ======  =====================  ========  ======  ===========================================
   Addr    Name                   Bits      Reset   Function
   ======  =====================  ========  ======  ===========================================
   0x00    ``ID``                 31:0      —       0x4341_4303
   0x10    ``ACTIVE_K1_RED``      31:0      0       coefficients in use for the current output
   0x11    ``ACTIVE_K2_RED``                        frame, loaded at the coordinate generator's
   0x12    ``ACTIVE_K1_BLUE``                       start of frame (zero in bypass)
   0x13    ``ACTIVE_K2_BLUE``
   0x14    ``SOLVED_K1_RED``      31:0      0       last successful fit of each color
   0x15    ``SOLVED_K2_RED``
   0x16    ``SOLVED_K1_BLUE``
   0x17    ``SOLVED_K2_BLUE``
   0x18    ``SAMPLES_RED``        18:0      0       samples accumulated in the last solved frame
   0x19    ``SAMPLES_BLUE``       18:0      0
   0x1A    ``DROPPED_RED``        18:0      0       sites dropped for a minimum at ±2 in the
   0x1B    ``DROPPED_BLUE``       18:0      0       last solved frame, saturating
   0x1C    ``FRAME_COUNT``        31:0      0       input frames begun since reset, wrapping
   0x1D    ``STATUS``             5:0       0       sticky bits, write one to clear
   ======  =====================  ========  ======  ===========================================

Measurement and the solve run in every mode, so ``SOLVED_*``, ``SAMPLES_*``,
``DROPPED_*``, ``FRAME_COUNT`` and ``STATUS`` update in bypass, manual and hold
mode as in automatic mode. ``SAMPLES_*`` and ``DROPPED_*`` take the counts of each
solved frame, a frame whose fit failed included. The updates are given in the
Mayapple-CAC specification, section 6.5.

The ``STATUS`` bits are listed in the following table.

.. table:: STATUS bits

   ===  ======================  ===================================================
   Bit  Name                    Set when
   ===  ======================  ===================================================
   0    ``LINE_LENGTH_ERROR``   an input line has the wrong length, or ``vin_eol``
                                is missing on its last pixel or set on another
   1    ``LINE_PERIOD_ERROR``   an input line starts off the ``LINE_PERIOD`` grid,
                                or ``vin_sof`` with ``vin_valid`` arrives inside a
                                frame
   2    ``FIT_FAIL_RED``        a red solve failed and kept the previous model
   3    ``FIT_FAIL_BLUE``       a blue solve failed and kept the previous model
   4    ``SATURATED_RED``       red samples exceeded 524,287 in a frame
   5    ``SATURATED_BLUE``      blue samples exceeded 524,287 in a frame
   ===  ======================  ===================================================

3.1 Accesses that meet an event
-------------------------------

An access is executed in one pixel-clock cycle. Where it meets a hardware
event on the same register, the outcome is as in the following table.

.. table:: Outcomes

   ========================================  ==========================================
   Case                                      Outcome
   ========================================  ==========================================
   ``STATUS`` write of one in the cycle in   the bit stays set: the event wins
   which hardware sets that bit
   read of ``STATUS`` in the cycle of an     the read returns the value before the event
   event                                     and the bit is set afterwards
   read of ``SOLVED_*``, ``SAMPLES_*``,      the read returns the value before or after
   ``DROPPED_*`` in the cycle of a solve     the update, never a mixture of two frames'
   update                                    bits within one register
   write to a configuration register in      taken by the next frame, the running frame
   mid-frame, or in the cycle of a start     keeps the values captured at its start of
   of frame                                  frame (a write in that very cycle is taken
                                             by the next frame)
   write to ``MANUAL_*`` while in automatic  no effect until a frame starts in manual mode
   mode
   two writes to one register                the later one wins at the next start of frame
   ========================================  ==========================================

4. Clock-domain crossing and resets
===================================

The register file is in the pixel-clock domain. The front end in the
register-clock domain owns ``reg_ack`` and ``reg_rdata`` as ``reg_clk``
registers and runs a request state machine with three states.

.. table:: Front-end states

   =========  ========================================  ==================================
   State      Leaves when                               Action
   =========  ========================================  ==================================
   ``IDLE``   ``reg_req`` is high, the synchronized     capture address, direction and
              acknowledge is low, and the pixel domain  data, raise the internal request
              is not in reset
   ``WAIT``   the synchronized acknowledge is high and  capture read data, raise
              the pixel domain is not in reset          ``reg_ack``, drop the request
   ``DONE``   ``reg_req`` is low                        drop ``reg_ack``
   =========  ========================================  ==================================

The internal request crosses to the pixel-clock domain through a two-flop
synchronizer (``cac_sync``). The pixel side executes the access on the rising
edge of the synchronized request, raises its acknowledge level, and drops it
when the synchronized request falls. The acknowledge crosses back through a
two-flop synchronizer. Address, direction, write data and the pixel side's
read-data register are held stable by the handshake, so they cross without
synchronizers. The read-data register on the pixel side has no reset, so a
read executed just before a pixel reset still returns its data.

The front end sees ``pix_rst_n`` through two ``reg_clk`` flops for both edges,
so that its state machine only sees a synchronous level, and raises no
``reg_ack`` while that level shows the pixel domain in reset. After the pixel
domain leaves reset, its side of the handshake waits seven ``pix_clk`` cycles
(60.6 ns) before it executes a request. That outlasts two ``reg_clk`` periods,
so the front end can't take an acknowledge from before the reset for an access
executed after it. The outcome of
each reset during an access is given in the following table.

.. table:: Resets during an access

   =================================  ================================================
   Case                               Outcome
   =================================  ================================================
   ``pix_rst_n`` asserted before the  the request waits in ``WAIT``, is executed once
   pixel side executes the access     after the pixel domain leaves reset, and is
                                      acknowledged once (a write then goes to the
                                      register file as reset)
   ``pix_rst_n`` asserted after the   the access was executed and may be acknowledged
   pixel side executed the access     with its data, or executed again after the reset
                                      and then acknowledged once (a read returns a
                                      reset value, a write is applied again)
   ``reg_rst_n`` asserted during an   the request is abandoned with no ``reg_ack``. A
   access                             write has either taken effect intact or not at
                                      all. The front end then waits for the pixel
                                      acknowledge to fall before it starts the next
                                      request
   access in the first cycle after    accepted and served normally
   either reset ends
   =================================  ================================================

No port accepts a transfer while the logic behind it is in reset. The video
input is ignored while ``pix_rst_n`` is asserted, and no request is started or
acknowledged while ``reg_rst_n`` is asserted. From the third ``reg_clk`` edge
after ``pix_rst_n`` is asserted, no request is started or acknowledged. At
the first two, an access executed before the reset may still be acknowledged
with its data, and a request may start, which then waits in ``WAIT`` and is
executed after the reset.

5. Revision C
=============

This document describes revision C. It differs from revision A, the original
design, in the function of ``CONTROL.MODE`` code 3, the value of ``ID`` and
the solve of a frame that follows a frame with too little vertical blanking.
Revision B, a metal-only change of revision A, has the first two of these
changes. The ports, the register port protocol, the register map and every
other field and reset value are the same in all three revisions. The
differences are listed in the following table.

.. table:: Revisions

   ====================  ========================  ========================  ========================
   Item                  Revision A                Revision B                Revision C
   ====================  ========================  ========================  ========================
   ``ID``                0x4341_4301               0x4341_4302               0x4341_4303
   ``CONTROL.MODE`` 3    bypass                    hold                      hold
   Solve of the frame    none, its start is        none, its start is        from its own sums
   after a               dropped                   dropped                   alone
   short-blanking frame
   ====================  ========================  ========================  ========================

A short-blanking frame is one with less vertical blanking than the
Mayapple-CAC specification, section 2.2, asks. In revisions A and B the
solver takes a start only when idle, so the solve start of the next frame
comes while the short-blanking frame's solve still runs and is dropped, and
the running solve ends on a mix of its own partial results and the next
frame's sums. In revision C every solve start begins the solve again, and
the next frame is solved in the normal time (Mayapple-CAC specification,
section 6.5).
The model solved from the short-blanking frame itself is not defined in any
revision.

5.1 Hold mode
-------------

The mode is taken at a frame's input start of frame, as in every mode, and the
active model is chosen at the coordinate generator's start of frame. In hold
mode the active model and the bypass state keep the values that they have at
that point. After a frame in automatic or manual mode the model in use stays
in use, and neither a later solve nor a write to ``MANUAL_*`` reaches the output
until a frame starts in mode 1 or 2. Straight after ``pix_rst_n`` the block
stays in bypass with a zero model. ``ACTIVE_*`` read the held coefficients.
Measurement and the solve run in hold mode as in every other mode, so
``SOLVED_*``, ``SAMPLES_*``, ``DROPPED_*``, ``FRAME_COUNT`` and ``STATUS`` update
as in section 3. The model that each mode gives a frame is listed in the
following table.

.. table:: Model of a frame

   ====  ===================  =================================  ==========================
   Mode  Name                 Active model                       Red and blue
   ====  ===================  =================================  ==========================
   0     bypass               zero                               unchanged
   1     automatic            ``SOLVED_*``                       corrected
   2     manual               ``MANUAL_*``                       corrected
   3     hold                 that of the frame before, zero     as in the frame before,
                              after ``pix_rst_n``                unchanged after
                                                                 ``pix_rst_n``
   ====  ===================  =================================  ==========================

5.2 Accesses and resets in hold mode
------------------------------------

The outcomes of section 3.1 and of the resets in section 4 also apply in hold
mode. The cases that involve hold mode are given in the following table. The
start-of-frame cycle is the last cycle in which a read of ``FRAME_COUNT``
returns the count from before the frame.

.. table:: Outcomes in hold mode

   ========================================  ==========================================
   Case                                      Outcome
   ========================================  ==========================================
   ``CONTROL`` write into or out of mode 3   taken by the next frame, the running frame
   in the start-of-frame cycle               keeps its mode and model (a write one
                                             cycle earlier is taken by this frame)
   change into mode 3 in mid-frame, before   the running frame keeps its mode and
   or after the frame's model is loaded      model, and the next frame holds that model
   change out of mode 3 in mid-frame         the running frame keeps the held model,
                                             and the next frame loads the model of the
                                             new mode
   ``pix_rst_n`` in mode 3                   ``CONTROL`` reads 0 and the held model is
                                             lost: bypass with a zero model, also when
                                             mode 3 is written again
   ``reg_rst_n`` in mode 3                   mode and held model are unchanged
   ========================================  ==========================================
