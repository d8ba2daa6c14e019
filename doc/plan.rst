..
   ----------------------------------------------------------------------------
   plan.rst
   Mayapple-CAC specification and implementation plan
   ----------------------------------------------------------------------------

=========================================
Mayapple-CAC lateral chromatic aberration
=========================================

1. The design
=============

Mayapple-CAC corrects lateral chromatic aberration in the image processor of an
industrial microscope camera. Demosaiced RGB pixels enter at one pixel per pixel
clock and leave in the same format, with red and blue resampled so that their
edges land on green. The block measures the aberration itself. At edge sites a
correlator compares red and blue with green, a least-squares unit fits a
two-term radial model per color over the frame, and the model solved in one
frame's vertical blanking corrects the next frame.

The block is one flat level, ``mayapple_cac``, on IHP SG13G2 with eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The pixel clock runs at 115.5 MHz
(8.658 ns). The ports, the register map and the host protocol are given in the
Mayapple-CAC interface document. This document defines the function bit for
bit, so that the reference model and the RTL can be compared exactly.

2. Video format and timing
==========================

2.1 Frame format
----------------

A pixel is 30 bits: red in bits 29:20, green in 19:10 and blue in 9:0. A frame
is ``H`` lines of ``W`` pixels, with ``W`` and ``H`` from 1 to 2048 as set in
the ``FRAME_SIZE`` register. A line is an unbroken run of ``W`` cycles with
``vin_valid`` high. ``vin_eol`` marks the last pixel of a line and ``vin_sof``
the first pixel of a frame. Lines start at a constant period ``P`` from the
start of frame, and the host writes ``P`` to ``LINE_PERIOD``. Pixel ``(x, y)``
of a frame whose first pixel arrives in cycle ``t0`` therefore arrives in cycle
``t0 + y·P + x``. There is no back-pressure.

2.2 Blanking
------------

The block needs the following minimum blanking. Horizontal blanking covers the
line buffers' read-ahead and write-behind around a line start. Vertical
blanking covers the two rows that are output after the input ends and the
solve of section 6.5, which starts at the end of the second of them.

.. table:: Minimum blanking

   ============  ==========================================  ======================
   Blanking      Rule                                        At W = 2048, P = 2200
   ============  ==========================================  ======================
   Horizontal    ``P ≥ W + 16`` cycles, ``P ≤ 8191``         152 cycles available
   Vertical      ``V ≥ 2 + ceil(4096 / P)`` lines            4 lines, 52 available
   ============  ==========================================  ======================

A frame with ``V`` lines of vertical blanking is followed by the next start
of frame ``(H + V)·P`` cycles after its own. With less blanking than this the
video timing still holds, but the model solved from that frame is not defined.

2.3 Latency
-----------

Output pixel ``(x, y)`` needs red and blue from rows ``y - 2`` to ``y + 2`` and
columns ``x - 2`` to ``x + 2``, so the newest input that it depends on is pixel
``(x + 2, y + 2)``. The output leaves ``D = 14`` cycles after that input pixel
is on ``vin_data``. The latency from input to output of the same pixel is
therefore ``2·P + 2 + D = 2·P + 16`` cycles, for every pixel of every frame,
in every mode. The requirement allows ``2·P + 24``.

The outputs of the last two rows, and of the last two columns of each row,
are produced after the input that they would need has ended, from replicated
border pixels (section 4.2). The output timing is therefore regenerated from
the input start of frame and ``LINE_PERIOD``, and ``vout_valid``, ``vout_sof``
and ``vout_eol`` repeat the input pattern of a well-formed frame exactly
``2·P + 16`` cycles later. ``vout_data``, ``vout_sof`` and ``vout_eol`` are zero
whenever ``vout_valid`` is low.

2.4 Framing
-----------

A frame begins at a cycle with ``vin_valid`` and ``vin_sof`` both high. The
block then takes pixel ``(x, y)`` from ``vin_data`` at cycle ``t0 + y·P + x``
for ``x < W`` and ``y < H``, whatever ``vin_valid`` shows, and runs its output
timing for ``H`` rows. A frame lasts from its ``vin_sof`` to the end of row
slot ``H + 1``. The block checks the input against that timing and sets
sticky status bits (interface document, ``STATUS``).

.. table:: Input checks

   ======================  ===================================================
   Bit                     Set when
   ======================  ===================================================
   ``LINE_LENGTH_ERROR``   a run of ``vin_valid`` in a frame is not ``W``
                           cycles long, or ``vin_eol`` is low on its ``W``-th
                           pixel or high on any other pixel of it
   ``LINE_PERIOD_ERROR``   a run of ``vin_valid`` in a frame starts at any
                           cycle other than ``t0 + y·P`` with ``y < H``, or a
                           ``vin_sof`` arrives before the ``H + 2`` row slots
                           of the running frame have ended (that ``vin_sof``
                           is ignored)
   ======================  ===================================================

Outside a frame ``vin_valid`` without ``vin_sof`` is ignored and sets no bit.
A row slot without a run of ``vin_valid`` sets no bit. A run that began
before the ``vin_sof`` pixel counts from that pixel.
The frame size, ``LINE_PERIOD`` and every other setting are taken at the start
of frame and hold for the whole frame.

``vin_sof`` and ``vin_eol`` count only in cycles with ``vin_valid`` high.
While ``vin_valid`` is low they are ignored, in a frame or outside it, and set
no bit. A ``vin_eol`` before the ``W``-th pixel of a run sets
``LINE_LENGTH_ERROR`` but does not end the line: pixels are still taken at
``t0 + y·P + x``.

3. Units and pipeline
=====================

The block contains the units in the following table. Cell counts are those of
the first full-size synthesis at ``CORR_WIN = 8`` (section 11).

.. table:: Units

   ==================  ========================================================
   Unit                Function
   ==================  ========================================================
   ``cac_timing``      frame and line timing from ``vin_*`` and
                       ``LINE_PERIOD``, input checks, row and column slots,
                       regenerated ``vout_valid``, ``vout_sof``, ``vout_eol``
   ``cac_linebuf``     four line buffers in a ring on eight SRAM wrappers,
                       two-pixel packing, half-line bank select
   ``cac_window``      5x5 red and blue, 3x3 green and the centre pixel, with
                       border replication
   ``cac_edge``        3x3 Sobel on green and the edge-site test
   ``cac_corr``        zero-mean SAD of red and blue against green at shifts
                       -2 to +2, best site of each group, sub-pixel fit
   ``cac_lsq``         normal-equation sums per color, 2x2 solve in vertical
                       blanking
   ``cac_coord``       ``dx``, ``dy``, ``r²`` and the red and blue displacement
                       of each output pixel
   ``cac_resample``    tap selection and bilinear interpolation of red and
                       blue, green delay, bypass
   ``cac_regs``        register file in the pixel-clock domain
   ``cac_regif``       register-clock front end and handshake crossing
   wrappers            ``cac_sram_512x64``, ``cac_clock_gate``
                       (sg13g2_slgcp_1), ``cac_sync``, ``cac_reset_sync``
   ==================  ========================================================

The frame is processed in row slots ``s = 0`` to ``H + 1``, each ``P`` cycles
long from the start of frame, and column slots ``c = 0`` to ``W + 1`` within
a row slot. In slot ``(c, s)`` the window takes in column ``c`` of rows
``s - 4`` to ``s``, and output pixel ``(c - 2, s - 2)`` is formed. Slots with
``c ≥ W`` or ``s ≥ H`` carry replicated pixels and no input. The correlator
lags the window by a fixed number of cycles because only the least-squares
unit uses its result, and the coordinate generator runs the same pixel order
ahead of the resampler, so neither adds to ``D``.

4. Line buffers and window
==========================

4.1 Line buffers
----------------

Each line buffer holds one line of up to 2048 pixels as 1024 words of two
pixels. Word ``j`` holds pixel ``2j`` in bits 29:0 and pixel ``2j + 1`` in bits
59:30, and bits 63:60 are written as zero and never read. Pixels 0 to 1023
(words 0 to 511) are in bank A and pixels 1024 to 2047 in bank B, one macro
each, so the block has eight macros. The four buffers form a ring. While row
``s`` enters, the buffers hold rows ``s - 1`` to ``s - 4``, all four are read
at the same word, and the buffer that holds row ``s - 4`` is written with row
``s`` after that word has been read from it. A macro is read only on even
cycles and written only on odd cycles, counted from the line start, which
sustains one pixel per cycle on one port. The address bus and the write data
are shared by all eight macros, and each macro has its own memory enable. The
wrapper ties ``A_DLY`` high and the BIST inputs low, and holds the memory
enable low while ``scan_en`` is high.

The read path binds timing. Clock to ``A_DOUT`` is 6.42 to 6.56 ns at the slow
corner, which leaves about 1.3 ns of the 8.658 ns period after derate,
uncertainty and setup. ``A_DOUT`` is therefore captured by a register placed
at the macro pins, with at most the bank multiplexer before it.

4.2 Window and border replication
---------------------------------

Outside the frame a pixel takes the value of the nearest pixel inside it, row
and column clamped separately: the value used for ``(x, y)`` is that of
``(min(max(x, 0), W - 1), min(max(y, 0), H - 1))``. The resampler's window
holds red and blue at rows ``y - 2`` to ``y + 2`` and columns ``x - 2`` to
``x + 2`` around the output pixel ``(x, y)``, with this replication.

5. Measurement
==============

5.1 Edge sites
--------------

``N = CORR_WIN`` (default 8, from 6 to 12) and ``h = floor(N / 2)``. For a
centre pixel ``(x, y)`` with green ``G`` the Sobel gradients are

* ``Gx = (G(x+1, y-1) + 2·G(x+1, y) + G(x+1, y+1)) - (G(x-1, y-1) + 2·G(x-1, y) + G(x-1, y+1))``
* ``Gy = (G(x-1, y+1) + 2·G(x, y+1) + G(x+1, y+1)) - (G(x-1, y-1) + 2·G(x, y-1) + G(x+1, y-1))``

A pixel is a candidate when all of the following hold.

* ``1 ≤ y ≤ H - 2`` and ``h + 2 ≤ x ≤ W - N + h - 3``, so that the Sobel and
  correlation windows lie inside the frame.
* ``|Gx| ≥ T``, with ``T`` from ``EDGE_THRESHOLD``.
* ``8·|Gy| ≤ |Gx|``. This bounds the error of a horizontal match on an oblique
  edge to one eighth of the vertical displacement (design review, DR-1).

5.2 Groups
----------

Each line is divided into groups of eight pixels, group ``k`` covering
``x = 8k`` to ``8k + 7``. A trailing group of fewer than eight pixels joins the
group before it, and a line shorter than eight pixels is one group. In each
group the candidate with the largest ``|Gx|`` is the site, the lowest ``x``
winning a tie. A group without a candidate has no site. A group's sample, if
any, is emitted once the group's last pixel has been examined, so samples are
at least eight cycles apart. Candidates lie at ``x ≤ W - N + h - 3``, so the
pixels of a trailing group can hold one only when ``W mod 8 ≥ N - h + 3``: at
``N = 6`` when ``W mod 8`` is 6 or 7 (``W = 1031``, not ``W = 1025``), and
never at ``N ≥ 9``.

5.3 Correlation
---------------

At a site ``(x, y)`` the green window is ``g[i] = G(x - h + i, y)`` for
``i = 0`` to ``N - 1``, and for each shift ``s`` from -2 to +2 the red window
is ``r_s[i] = R(x - h + i + s, y)``. The zero-mean SAD of red is

* ``d_s[i] = r_s[i] - g[i]``
* ``C_s = Σ_i |N·d_s[i] - Σ_j d_s[j]|``

and the same with blue. ``C_s`` is an exact integer. The integer minimum
``m`` is the shift with the lowest ``C_s``. Ties go to the shift met first in
the order 0, -1, +1, -2, +2.

5.4 Sub-pixel fit
-----------------

A color whose minimum is at ``m = ±2`` is dropped for that site and counted
(``DROPPED_RED``, ``DROPPED_BLUE``), because its refinement would need a cost
outside the window. Otherwise, with ``C_L = C_{m-1}``, ``C_0 = C_m`` and
``C_R = C_{m+1}``, the sub-pixel offset is the symmetric V fit, which suits
SAD better than a parabola:

* ``num = C_L - C_R`` and ``den = max(C_L, C_R) - C_0``
* ``q = 0`` when ``den = 0``, otherwise
  ``q = sign(num)·floor((16·|num| + den) / (2·den))``

``|num| ≤ den``, so ``|q| ≤ 8``. The measured displacement is
``u = 16·m + q`` in units of 1/16 pixel, from -24 to +24 (±1.5 pixels). A site
whose two colors are both dropped is counted in both drop counts and adds
nothing to the sums. Note that no pixel can be a candidate when
``W < N + 5``.

5.5 Accuracy
------------

The measurement is also checked against scenes with a known model, because a
bias shared by the reference model and the RTL is invisible to a bit-exact
comparison. The scenes are 2048 x 32 pixels with one-pixel edge ramps: rings
about a centre in the frame, on the pixel grid or off it, rings about a
centre below it, and straight edges at 5 degrees. For such a scene the solved
model's horizontal displacement ``k1·r + k2·r³`` at the largest radius among
the samples of a color lies within 0.42 pixel of the scene's at
``CORR_WIN = 6``. The bound is derived as follows.

* The V fit's error at one sample is at most 0.163 pixel at ``N = 6``, the
  worst over true shifts from -1.5 to +1.5 pixels in steps of 0.01 and 64
  sub-pixel phases of a one-pixel ramp from level 120 to 880, rounding to
  1/16 pixel included (``scripts/vfit_worst_error.py``). Its mean over the
  phases is smaller, at most 0.071 pixel at any one shift, but can't be
  relied on, because the edges of rings near the centre row share their
  sub-pixel phase along the rows and so err alike. The same worst case is
  0.143 pixel at ``N = 8`` and 0.108 pixel at ``N = 12``.
* The oblique-edge error is at most 1/64 of the shift at the accepted angles,
  0.023 pixel at 1.5 pixels, so one sample errs by at most 0.186 pixel.
* The solved displacement at the largest radius is a weighted sum of the
  samples' errors. For samples spread evenly in ``dx`` along a strip through
  the centre, as in these scenes, the magnitudes of the weights add up to
  about 2.25.

The product, 2.25 · 0.186, is 0.42 pixel. The noise of the scene averages out
over the many samples of a frame. Over a whole 2048 x 2048 frame the weights
add up to about 4.9, so the bound is not derived for such frames.

6. Least squares
================

6.1 Model
---------

Lateral chromatic aberration displaces red (and blue) radially by
``s(r) = k1·r + k2·r³`` pixels, where ``r`` is the distance from the optical
centre ``(cx, cy)`` in units of 1024 pixels. With ``dx = x - cx`` and
``dy = y - cy`` the displacement vector is ``(k1 + k2·r²)·(dx, dy) / 1024``,
so no root or division is needed per pixel. The correlator measures only the
horizontal component.

6.2 Regressors
--------------

For each sample the unit forms, in exact integer arithmetic,

* ``a1 = dx`` (13-bit signed)
* ``R2 = dx² + dy²`` (23-bit unsigned)
* ``a2 = clamp(floor(R2·dx / 2^20), -32768, 32767)``

so that ``a1 / 1024 = dx / 1024`` and ``a2 / 1024 ≈ r²·dx / 1024``. The
horizontal model is then ``u / 16 = (k1·a1 + k2·a2) / 1024``.

6.3 Sums
--------

Each color has its own five sums, accumulated over the samples in which that
color is valid:

``S11 = Σ a1²``, ``S12 = Σ a1·a2``, ``S22 = Σ a2²``, ``B1 = Σ u·a1``,
``B2 = Σ u·a2``.

The products ``a1²``, ``a1·a2`` and ``a2²`` are shared by the colors, so a
sample needs eight products (``dx²``, ``R2·dx``, ``a1·a2``, ``a2²``, and
``u·a1`` and ``u·a2`` for each color), with ``dy²`` formed once per line.
Samples are at least eight cycles apart, so two pipelined multipliers (one for
the geometry, one for the data) serve them at half load (DR-9). Each color
counts its samples up to 524,287. A sample beyond that is not accumulated for
that color and sets its ``SATURATED`` bit. A full frame has at most 523,776
sites, so this needs a frame of more than 2048 x 2048 sites and cannot happen
at the block's frame sizes.

6.4 Solve
---------

For a color with ``n`` samples,

* ``det = S11·S22 - S12²``
* ``N1 = S22·B1 - S12·B2`` and ``N2 = S11·B2 - S12·B1``
* ``k1 = round(2^20·N1 / det)`` and ``k2 = round(2^20·N2 / det)``

where ``round(a / b)`` for ``b > 0`` is ``sign(a)·floor((2·|a| + b) / (2·b))``.
The factor is ``2^14`` for the coefficient format times ``1024 / 16`` from
section 6.2. The fit fails, keeps the previous solved model of that color, and
sets its ``FIT_FAIL`` bit, when ``n < 16``, when ``det = 0``, or when either
coefficient lies outside the format of section 6.6.

6.5 Solve timing
----------------

The solve of a frame starts at the end of row slot ``H + 1`` and finishes
within 4,096 cycles. It then updates ``SOLVED_*``, ``SAMPLES_*``,
``DROPPED_*`` and the ``FIT_FAIL`` and ``SATURATED`` bits together. A failed
fit keeps ``SOLVED_*`` of its color, but ``SAMPLES_*`` and ``DROPPED_*``
still take the counts of the frame just measured. The sums are cleared at the
next start of frame.

A solve start begins the solve again in any state of the solver, from the
sums of the frame that has just ended. After a frame with less vertical
blanking than section 2.2 asks, the next frame's solve can start while that
frame's own solve still runs. The running solve is then abandoned and its
model is not defined (section 2.2), and the next frame is solved from its own
sums alone, within the same 4,096 cycles.

Measurement and the solve run for every frame in every mode. The mode only
selects the model that corrects the frame (section 7.1), so in every mode the
registers are updated as in the following table.

.. table:: Register updates

   ==============================================  ==================================================
   Register                                        Updated
   ==============================================  ==================================================
   ``SOLVED_*``                                    at a solve whose fit succeeds
   ``SAMPLES_*``, ``DROPPED_*``                    at every solve
   ``FIT_FAIL``, ``SATURATED`` bits                set at a solve that fails or saturates
   ``FRAME_COUNT``                                 at every start of frame
   ``LINE_LENGTH_ERROR``, ``LINE_PERIOD_ERROR``    set by the input checks (section 2.4)
   ``ACTIVE_*``                                    at the coordinate generator's start of frame,
                                                   with the solved model in automatic mode,
                                                   ``MANUAL_*`` in manual mode and zero in bypass
                                                   mode, and kept in hold mode
   ==============================================  ==================================================

A frame with fewer than 16 samples of a color therefore sets that color's
``FIT_FAIL`` bit in manual and bypass mode as well.

6.6 Coefficient format
----------------------

Coefficients are signed 18-bit numbers with 14 fractional bits (s3.14), from
-8 to 8 - 2^-14. The correction range is ±2 pixels, but a lens can need
coefficients above 2 while its shift stays within range (for example
``k1 = 2.2``, ``k2 = -0.75`` peaks at 1.45 pixels near ``r = 0.99``), so the
format keeps three integer bits. A solution outside it is a failed fit.

7. Correction
=============

7.1 Model selection
-------------------

The active model of a frame is loaded at the coordinate generator's start of
frame, which precedes the first output pixel by a fixed number of cycles, and
is used for every pixel of that frame (DR-2). It is the last solved model in
automatic mode and the manual coefficients in manual mode, as set at the
frame's input start of frame. In bypass mode red and blue pass unchanged. In
hold mode the frame keeps the active model and the bypass state of the frame
before (Mayapple-CAC interface document, section 5.1).
After ``pix_rst_n`` the solved and manual models are zero, which leaves the
image unchanged.

7.2 Displacement
----------------

For output pixel ``(x, y)`` and one color with coefficients ``k1`` and ``k2``:

* ``dx = x - cx``, ``dy = y - cy``, ``R2 = dx² + dy²``
* ``m = k1 + floor(k2·R2 / 2^20)`` (s.14)
* ``ex = floor((m·dx + 2^19) / 2^20)`` and ``ey = floor((m·dy + 2^19) / 2^20)``
  in units of 1/16 pixel
* ``ex`` and ``ey`` are clamped to -32 to +31

The clamp keeps both taps of the interpolation inside the 5x5 window, which
puts the bound on the side of the second tap at 2 - 1/16 pixel (DR-6). A
manual ``k1`` of 1.0 (``2^14``) with ``k2 = 0`` shifts red by exactly one
pixel at ``dx = 1024`` and ``dy = 0`` (DR-3).

7.3 Bilinear resampling
-----------------------

With ``ix = floor(ex / 16)``, ``fx = ex - 16·ix``, and ``iy``, ``fy`` from
``ey`` alike, the taps are ``P00 = V(x + ix, y + iy)``,
``P01 = V(x + ix + 1, y + iy)``, ``P10 = V(x + ix, y + iy + 1)`` and
``P11 = V(x + ix + 1, y + iy + 1)`` with ``V`` the window of section 4.2, and

``out = floor(((16 - fx)·(16 - fy)·P00 + fx·(16 - fy)·P01 + (16 - fx)·fy·P10 + fx·fy·P11 + 128) / 256)``.

The weights sum to 256, so the result stays within 10 bits. Green passes
unchanged. A zero displacement returns the centre pixel exactly.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are in the following table.

.. table:: Clocks

   ===========  ================  =====================  =====  =====
   Clock        Port              Period                 Setup  Hold
   ===========  ================  =====================  =====  =====
   ``pix_clk``  ``pix_clk``       8.658 ns (115.5 MHz)   0.26   0.05
   ``reg_clk``  ``reg_clk``       20 ns, asynchronous    0.60   0.05
   shift        both clock ports  40 ns                  1.20   0.05
   ===========  ================  =====================  =====  =====

The uncertainties are in ns. In mode ``func`` the scan inputs are held low.
In mode ``shift`` both clock ports carry the 25 MHz tester clock,
``scan_mode`` is high and the resets are inactive. ``scan_en`` is not held,
so its change between shift and capture is timed at the scan enables, the
clock gates' test enables and the SRAM enables, with the functional paths at
40 ns too. Like the other shift inputs it has an input delay of 0 to 10 ns,
a quarter of the period. Both clock ports carry the one tester clock, so
``scan_en`` has that budget against ``pix_clk`` alone and reaches the
register-clock flops as a path between the two clocks, with setup and hold.

8.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
reset synchronizer (``cac_reset_sync``) that ``scan_mode`` bypasses. Before the
first reset the state of the block is unknown, so after power-up both resets
must be asserted together once, and may be released in either order, before
video or a register request is presented.

``pix_rst_n`` alone resets the video path, the register file, the model and
the line-buffer control. While it is asserted the video input is ignored and
the video outputs are low. From the third ``reg_clk`` edge after
``pix_rst_n`` is asserted, the register port starts and acknowledges no
request, so a request waits until the pixel domain is out of reset. At the
first two, an access executed before the reset may still be acknowledged
with its data, and a request may start, which then waits and is executed
after the reset. Registers return to their reset values. Video output resumes
with the first frame whose ``vin_sof`` comes after the reset. A ``vin_sof``
in the first two ``pix_clk`` cycles after ``pix_rst_n`` is released is
ignored.

``reg_rst_n`` alone resets the register-clock front end and abandons the
request in flight, while video and the register file continue. ``reg_ack``
stays low while ``reg_rst_n`` is asserted. A write interrupted by ``reg_rst_n``
either completes with its own address and data or has no effect, because the
front end holds the address, direction and write data in registers without
reset that load only when a request starts.

The crossings, the front end's request state machine and the outcome of each
reset during an access are given in the interface document, section 4.

8.3 Timing exceptions
---------------------

Each mode has its own exceptions, and the endpoints that each one covers are
counted on the final netlist by ``make exception-cover``. An endpoint is a
timing check pin (a flop's D, SCD, SCE or RESET_B, a clock gate's GATE or SCE,
an SRAM input) or an output port. Each mode is timed as it stands, once
without each exception and once with each path exception alone, and the
endpoints whose checks change are counted. An endpoint is bounded when a
max delay sets its setup or recovery bound, has no hold when a hold or
removal check is removed, is cut when a constant removes some of its paths
but not its check, and is untimed when a constant holds it. The final netlist
of run F12, timed with the constraints as they stand, gave the counts in the
following table.

.. table:: Timing exceptions (run F12)

   =====  ==================================  =========  ==========  ==========================================
   Mode   Exception                           Endpoints  Kind        Why
   =====  ==================================  =========  ==========  ==========================================
   func   case ``scan_mode`` 0                6,618      cut,        the reset pins take the synchronizers'
                                                         untimed     release, not the port through the bypass
                                                                     (6,608 reset pins and the 2 bypass
                                                                     inputs), and the 8 scan outputs are low
   func   case ``scan_en`` 0                  6,713      untimed     scan enables of 6,680 flops and 33 clock
                                                                     gates
   func   case ``scan_in[*]`` 0               8          untimed     scan data pins of the chain heads
   func   max delay from ``pix_rst_n``        4          bounded     the two flops and the bypass of the pixel
                                                                     reset synchronizer, and the first stage
                                                                     of the front end's pixel reset
                                                                     synchronizer
   func   no hold from ``pix_rst_n``          3          no hold     the same, less the bypass, which has no
                                                                     hold check
   func   max delay from ``reg_rst_n``        3          bounded     the two flops and the bypass of the
                                                                     register reset synchronizer
   func   no hold from ``reg_rst_n``          2          no hold     the same, less the bypass
   func   max delay ``reg_clk`` to            183        bounded     first stage of the request synchronizer,
          ``pix_clk``                                                149 register file flops and its clock
                                                                     gate, and the 32 pixel-side read data
                                                                     flops, all loaded from the held access
   func   no hold ``reg_clk`` to ``pix_clk``  183        no hold     the same
   func   max delay ``pix_clk`` to            34         bounded     first stage of the acknowledge
          ``reg_clk``                                                synchronizer, the 32 host read data flops
                                                                     and the front end's pixel reset stage,
                                                                     where the reset bound takes precedence
   func   no hold ``pix_clk`` to ``reg_clk``  34         no hold     the same
   shift  case ``scan_mode`` 1                6,608      untimed     every reset pin behind a bypass
   shift  case ``pix_rst_n`` 1                6,573      untimed     the pixel domain's 6,572 reset pins and
                                                                     the front end's pixel reset stage
   shift  case ``reg_rst_n`` 1                40         untimed     the register domain's reset pins
   shift  max delay ``reg_clk`` to            183        bounded     the 183 crossing endpoints of mode func
          ``pix_clk`` registers
   shift  no hold ``reg_clk`` to ``pix_clk``  183        no hold     the same
          registers
   shift  max delay ``pix_clk`` to            33         bounded     the 33 crossing endpoints of mode func,
          ``reg_clk`` registers                                      less the front end's pixel reset stage,
                                                                     which the held reset leaves untimed
   shift  no hold ``pix_clk`` to ``reg_clk``  33         no hold     the same
          registers
   =====  ==================================  =========  ==========  ==========================================

The endpoints counted for a path exception are those it covers when it is the
only path exception of its mode. Where two exceptions cover one check, the one
that the timer applies is named in the Why column.

Each exception must cover only the endpoints of its own groups, and the make
target fails where one does not. The crossing exceptions of mode shift start
at the registers of each clock, and not at the clock itself, because a
crossing exception that starts at a clock (``-from [get_clocks reg_clk]``)
also reaches every input timed against that clock. While ``scan_en`` had a
budget against each clock, such exceptions reached 6,721 scan enables through
its copy against the other clock, outside their groups.

In mode func, 20,667 endpoints are timed. 6,729 are untimed because scan is
off, and 221 have their hold or removal check removed, while their setup or
recovery is bounded. In mode shift, 20,781 endpoints are timed, 6,613 reset
pins and synchronizer inputs are untimed because the resets are held, and
216 have no hold check. The sign-off counts otherwise: its 41,448 timed
endpoints are the sum of the two modes, and its excepted endpoints sum each
path exception's endpoints over the lines of both modes. That sum is 878
here and 880 in the sign-off, which also counts the two bypass inputs under
the reset false paths, where they remove no check. With the crossing
exceptions of mode shift started at a clock, as in run F12, the sign-off's
sum was 14,322.

9. Scan and clock gating
========================

Every flip-flop is scanned. sg13g2_sdfrbp cells are swapped in after the
floorplan, and eight chains are stitched by location after global placement:
seven in the pixel-clock domain and one in the register-clock domain, so no
chain crosses a clock and no lockup latch is needed. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread, and the layout stitches the chains; in
functional mode ``scan_out`` stays low.

Clock gates are instantiated through ``cac_clock_gate`` with the test enable
on ``scan_en``, on the window and line-buffer registers, the least-squares sums
and solver, the coordinate generator and the register file. The macros are
not scanned, and memory test is outside this block.

10. Floorplan, power and clock
==============================

10.1 Outline
------------

The outline is a rectangle at 52% starting utilization with width 1.3 times
height. The core area is the scan-inserted standard-cell area plus the
1,200,819 um2 of the eight macros, divided by 0.52. The flow derives it from
the netlist at the floorplan, puts the core origin 10 um inside the die, and
rounds the core to whole rows (3.78 um) and sites (0.48 um). The outline was
derived so from the netlist at ``CORR_WIN = 6``, with the outline of run R1,
and frozen at commit ``78f9b42``, after the RTL (frozen at ``266645c``). The
floorplan has taken the core size as a setting since then. The frozen outline
is given in the following table (run R3).

.. table:: Frozen outline

   ===================  ==============================================
   Item                 Value
   ===================  ==============================================
   Die                  2248.32 x 1732.92 um (3.896 mm2)
   Core                 2228.16 x 1712.34 um (3.815 mm2), 453 rows of
                        4,642 sites
   Core origin          (10.08, 10.29) um in the die
   Utilization          0.531 placed, 0.54 routed (cells and macros
                        over the core)
   Cell area            825,750 um2 placed, 869,960 um2 routed
   ===================  ==============================================


10.2 Macros
-----------

Each line buffer is a pair of macros (784.48 x 191.34 um, pins on the bottom
edge). Bank A stands in R0 with its pins down and bank B below it in MX with
its pins up, so the pins of both face a channel of 16 rows (60.48 um) that
holds the buffer's capture registers, bank multiplexer and clock gate. Each
bit of bank A lies above the same bit of bank B, so the multiplexer is local.
A pair is 784.48 um wide and 443.16 um tall. Buffers 2 and 3 stand along the
south core edge and buffers 0 and 1 along the north edge, with 100 um between
the pairs of a band. The end columns are

``(core width - 2·784.48 - 100) / 2``

wide (290 um at the core of run P2) and the spine between the bands is
``core height - 2·443.16`` (846 um). The channels open into the middle gap,
which leads straight to the window at the centre of the spine.

The read path fixes the channel's contents. The late clock-to-output of the
macro is 6.56 ns, or 6.89 ns with the 5% derate, and the capture register
needs 0.37 ns of setup and 0.26 ns of uncertainty, so 1.14 ns of the 8.658 ns
period are left for the bank multiplexer and its wires.

10.3 Pins
---------

Video enters on the west edge and leaves on the east edge, both in the middle
third, so the data flow follows the spine. Both buses have the same order, so
that each bit of ``vin_data`` lies at the same height as the same bit of
``vout_data``, and ``vin_valid``, ``vin_sof`` and ``vin_eol`` level with their
outputs. The register port, ``reg_clk`` and ``reg_rst_n`` are on the south
edge, in its west part under the west end column, beside the register front
end. The scan ports are at the middle gap of the south edge, between the two
south line-buffer pairs. ``pix_clk`` is on the south edge next to the
southwest corner, below the receiver's clock driver, and ``pix_rst_n`` is on
the west edge near the south.

Every pin is placed from the pin order file, ``constraints/mayapple_cac.pins``,
which gives each port's edge, layer, order, pitch and offset and is written by
``scripts/pin_order.tcl``. The groups are listed in the following table, with
offsets of the pin centres from the die origin (y on the west and east edges,
x on the south edge).

.. table:: Pin groups

   =============  ===========================================  =====  ======  ====  ==========  ==================
   Group          Ports, from the southwest end                Edge   Layer   Pins  Pitch (um)  Offset (um)
   =============  ===========================================  =====  ======  ====  ==========  ==================
   Pixel reset    ``pix_rst_n``                                west   Metal3  1     --          49.77
   Video in       ``vin_valid``, ``vin_sof``, ``vin_eol``,     west   Metal3  33    3.78        805.77 to 926.73
                  ``vin_data[0]`` to ``vin_data[29]``
   Video out      ``vout_valid``, ``vout_sof``, ``vout_eol``,  east   Metal3  33    3.78        805.77 to 926.73
                  ``vout_data[0]`` to ``vout_data[29]``
   Pixel clock    ``pix_clk``                                  south  Metal2  1     --          16.32
   Register port  ``reg_clk``, ``reg_rst_n``, ``reg_req``,     south  Metal2  77    1.92        43.20 to 189.12
                  ``reg_wr``, ``reg_addr``, ``reg_wdata``,
                  ``reg_ack``, ``reg_rdata``
   Scan           ``scan_mode``, ``scan_en``, ``scan_in``,     south  Metal2  18    1.92        1107.84 to 1140.48
                  ``scan_out``
   =============  ===========================================  =====  ======  ====  ==========  ==================

Every bus runs from bit 0 at the southwest end of its edge. The video pitch
is one row, so that each port's buffer can stand in the row in front of its
own pin, with eight free Metal3 tracks between neighbours for the routes into
the spine. The south pitch is four Metal2 tracks, the width of a port buffer,
which leaves three free tracks between neighbours. Each pin is 0.20 x 0.72 um,
the least area of its layer, and lies on a track. The floorplan stops on a
port without a row or a row without a port, and the floorplan check holds
every placed pin to its row, with the offset within 0.005 um.

10.4 Manufacturability rules
----------------------------

A rule script derives three rules from the kit's technology and cell LEF at
build time and writes them for the flow and for the chip's owner. They only
add restrictions.

.. table:: Manufacturability rules

   =============================  ================================================
   Rule                           Value
   =============================  ================================================
   Clock trunk layers             Metal4 and Metal5, for every clock net that
                                  drives only clock buffers and clock gates
   Placement padding              one site on each side of every master with five
                                  or more signal pins (19 masters), at every
                                  legalization
   Reserved tracks                every fourth Metal5 track from the die origin
                                  (pitch 1.68 um), blocked block-wide for signal,
                                  clock, grid and pins
   =============================  ================================================

Signals route on Metal1 to Metal5, the grid uses Metal5 and TopMetal1, and
nothing is drawn on TopMetal2.

10.5 Power grid
---------------

TopMetal1 stripes 8 um wide run north to south across the block at a 40 um
pitch and are its supply pins. Over each macro, Metal5 stripes at most 1.0 um
wide run east to west, centred between two reserved tracks, and cross the
macro's Metal4 straps (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS).

The standard-cell rails on Metal1 are joined to TopMetal1 by via stacks.
Rails are 3.78 um apart, which is nine Metal5 tracks, so a rail falls in one of
four phases against the reserved pattern, and a straight stack would land on or
beside a reserved track on three rails in four (DR-10). Every stack therefore
steps 0.42 um (one track) sideways on Metal4, so that its 0.62 um Metal5
landing lies within 0.22 um of a midpoint between reserved tracks. The core
origin is placed at 0.21 um modulo 1.68 um in y, which makes that one-track
jog serve all four phases.

After routing, Metal5 also carries supply strips between the reserved
tracks. Each stretch of the 1.0 um band between two reserved tracks that
keeps 0.4 um from all other metal, and 1.0 um from clock wires on Metal4
below it, takes a strip of VDD or VSS, whichever gives the band the longer
strips. A strip is kept only where it joins a TopMetal1 stripe of its net,
through a rail stack's landing or through a 9-cut TopVia1 array. The kit's
Metal5 fill can't serve, because its 1.0 um minimum width and 0.42 um to
other metal (MFil.a1, MFil.c) leave no room between two reserved tracks,
while the strips are drawn metal and keep only the layer's 0.24 um from a
chip wire on a reserved track. They bring Metal5 to the kit's 35% density.
Decap cells take the place of the 4- and 8-site fillers, which brings Activ
to the kit's 35% density as well.

The chip feeds the stripes from a TopMetal2 grid that crosses the block from
east to west, through TopVia2 arrays where a strap meets a stripe of its own
net. The block's IR-drop analysis feeds each rail at those crossings only, for
the grid in the following table, so that the drop along the 1.73 mm stripes is
counted. The points are placed in block coordinates and are given to the
sign-off command by an included file that ``make feed-points`` writes from the
final layout.

.. table:: Chip TopMetal2 grid assumed by the block

   ========================  ==================================================
   Item                      Value
   ========================  ==================================================
   Strap width               10 um
   Strap pitch               80 um for each net, VDD and VSS alternating every
                             40 um
   First strap               VDD at y = 40 um, VSS at y = 80 um
   Cuts at a crossing        4 x 5 TopVia2 (8 um stripe under a 10 um strap)
   Feed points               1,210 on VDD, 1,176 on VSS
   ========================  ==================================================

The strap width is five times the kit's 2 um minimum for TopMetal2 and a third
of the 30 um above which the metal must be slotted. Lines 5 um wide or more
need 5 um between long parallel runs, which the 30 um gap between two straps
gives with room for top-level signals. Two 10 um straps in every 80 um cover
25% of the area, the kit's minimum TopMetal2 density, so the grid over the block
needs no TopMetal2 fill. The 80 um pitch is twice the stripe pitch, so every
stripe is fed at the same places along its length.

10.5.1 IR-drop budget
~~~~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% of the supply on each rail, from
the chip's supply to any cell. The drop inside the block and the drop of the
chip's grid add, so the 3% is split between them as the following table gives.
Percentages are of the slow corner's 1.08 V.

.. table:: IR-drop budget per rail

   ==========================================  =====  =======  ==============
   Part                                        Share  Drop     Measured
   ==========================================  =====  =======  ==============
   Block, from the TopMetal1 stripes to cells  1.0%   10.8 mV  0.112% (VSS)
   Chip, from its supply through TopVia2       2.0%   21.6 mV  not yet known
   Total                                       3.0%   32.4 mV
   ==========================================  =====  =======  ==============

The block takes a third because its grid is fixed and its drop is measured
with about nine times margin (run I1). The chip keeps two thirds for its pads,
ring, TopMetal2 grid and TopVia2 cuts, which are not designed yet. The sign-off
limit stays at the specification's 3%, because the sign-off command refuses a
second value of ``ir_drop_pct`` beside the one in the locked limits file. The
block's 1% is held instead by a goal on the figure ``ir_drop_pct`` in the
project's sign-off configuration.

10.6 Clock
----------

The clock enters at the southwest corner. Its trunk runs north in the west end
column, where no macro stands, to the middle of the spine, then east along the
spine on Metal5, with Metal4 branches north and south into the end columns
and the middle gap. A channel can be entered only at its ends, so each is fed
from both: the west pairs from the west column and the middle gap, the east
pairs from the middle gap and the east column. This keeps every sink within
about 3.0 mm of route from the pin (DR-11). Trunk buffers (sg13g2_buf_16) stand
at a fixed spacing of 500 um in places where cells may stand, never over a
macro. Logic taps stand above and below the spine at every junction and
trunk buffer of the spine, a quarter of the logic band's height off it, so
that no tree below a tap spans more than about 500 by 400 um. Each clock gate
stands at the middle of its registers with a strong buffer beside it, and
every group of sinks that one leaf driver clocks is padded up to the latest
group, on estimates after the tree and again after detailed routing. The
second balance sees the clock as its check does (below): the router's
extraction with the metal fill drawn for the measurement and taken out
again, and wire capacitance at 1.12 times the rules' value. Balanced on the
plain extraction, the groups lay about 0.14 ns further apart at the check.
Each pad delay that a balance assumes is measured, by the first pad of the
earliest tap or group, and a leaf pad stands at the pin that it drives, which
on an SRAM lies about 386 um from the macro's origin.

The targets are an insertion delay of at most 2.7 ns and a skew of at most
0.6 ns over every pixel-clock sink, the macros' clock pins included, with at
least 95% of the trunk wire on Metal4 and Metal5. They are measured at the
slow corner as sign-off defines it: the slow Liberty, the 5% derates of the
functional constraints, and wire capacitance at 1.12 times the extraction
rules' value with the metal fill in. Insertion delay is the latest late
arrival, and skew is the latest late arrival less the earliest early one.
The block is built to 0.1 ns inside each target (2.6 and 0.5 ns), so that a
late change of placement or pins keeps both.

10.7 Spare cells
----------------

A late fix of a register or of control logic must be possible in the metal
masks alone, so the layout holds groups of spare cells. A group holds the
gates that such a fix is built from and one spare flop, as given in the
following table.

.. table:: One spare group

   ====================  =====  ================================================
   Cell                  Count  Use
   ====================  =====  ================================================
   ``sg13g2_nand2_1``    2      two-input NAND
   ``sg13g2_nor2_1``     2      two-input NOR
   ``sg13g2_inv_1``      2      inverter
   ``sg13g2_and2_1``     1      two-input AND
   ``sg13g2_or2_1``      1      two-input OR
   ``sg13g2_a21oi_1``    1      AND-OR-invert
   ``sg13g2_o21ai_1``    1      OR-AND-invert
   ``sg13g2_mux2_1``     1      two-input multiplexer
   ``sg13g2_xor2_1``     1      exclusive OR
   ``sg13g2_nand4_1``    1      four-input NAND, an address decode
   ``sg13g2_nor4_1``     1      four-input NOR, an address decode
   ``sg13g2_buf_4``      1      buffer for a longer new wire
   ``sg13g2_antennanp``  2      diode for a new wire that breaks an antenna rule
   ``sg13g2_sdfrbpq_1``  1      spare register
   ``sg13g2_tielo``      5      ties of the inputs, at most 8 each
   ``sg13g2_tiehi``      1      tie of the flop's reset
   ====================  =====  ================================================

Every gate input is tied low and every gate output is left open. The gates
and ties are dont_touch, and the ties drive nothing but their own group. The
spare flop is the design's scan flop, clocked by the pixel clock with its
data tied low and its reset tied high. It is a sink of the pixel-clock tree
and a stage of a scan chain like every other flop, so that a fix which uses
it keeps the tree and the chains as they are, and it is not dont_touch,
because the tree builder stops on a dont_touch sink. The register-clock
domain has no spare flop: its 76 registers are the request front end, whose
fixes are gates.

The groups are placed after global placement, on a grid of 12 columns over
the core (186 um) and 4 rows over the logic band (204 um), extended over the
core. A grid cell that holds registers gets one group for every 150
registers or part of it, and the registers of the register file, its front
end and the timing generator count twice, since a late fix most often lands
in control logic. The groups of a cell stand side by side on its middle row.
A group that would fall within 20 um of a macro's halo or a capture channel
takes the place of the cell's register nearest to it instead, and one within
40 um of a trunk column or the spine moves off it, so that the trunk's
buffers and wires keep their places. Groups are fixed on the site grid in
rows of at most 20 um, and padded masters keep their padding inside the
group. At the frozen outline revision C's placement gives 79 groups of 24
cells, 1,896 cells and 20,784 um2 (about 2.3% of the cell area, run F35).

The placement must give every spare kind within 150 um, in a straight line
between cell centres, of every register outside the capture channels, whose
registers stand at the macros and take their fixes from the channel's own
logic. The grid's half diagonal is 138 um. ``scripts/check_spares.tcl``
measures this on the placed and on the final layout.

10.8 Metal-only change
----------------------

A functional change after the layout is frozen is made from the spares in
the metal masks below Metal4, so that the chip's base layers, the clock
trunks, the reserved Metal5 tracks and the grid go ahead unchanged. The ECO
stage works on the final database of the layout to be changed. It finds the
nets of the change by query (the RTL's register names, a load multiplexer
traced from its register's data pin, a decode found by its value over its
inputs), takes the nearest free spares, and rewires them. No cell is added,
removed or moved.

The routes follow three rules. Every net whose pins changed is routed again
on Metal2 and Metal3. Every other net is held as fixed metal, because the
router otherwise moves nets out of its way and may take a moved one onto
Metal4. Nets with lower wires alone within 2 um of a changed cell are routed
again as well, since held wires can shut in a spare's pins. Clock nets are
held even there, so that the tree keeps the wires that it was balanced with.
``make check-eco`` compares every clock net's connections and wires with
those of the layout before the change (``scripts/check_clock_wires.py``), and
the comparison fails on a copy of that layout with one clock wire moved by a
track (``make clock-wire-cases``). A changed net that has wires on Metal4 or
above and lost one pin keeps every wire but the lower ones that led to that
pin alone, and its new pins are routed to the end of that cut. A new wire
that breaks an antenna rule takes a spare diode. Fill on Metal1 to Metal3 is
drawn again, and the fill of Metal4 and TopMetal1 stays as it is.

The stage's scripts and make rules stay in the tree outside the build, and
run at release 1.2's commit (``0e8fea6``). Revision B of release 1.2 was built
so from four spares of revision A's layout, which keep the active set's clock
gate closed in mode 3 and change the read data at the ``ID`` address.
Revision C is a new layout whose RTL holds that change (Mayapple-CAC
interface document, section 5), and its spares remain for a later change.

11. Size
========

11.1 First estimate and synthesis
---------------------------------

The plan estimated about 31,100 cells before clock-tree and repair buffers,
and about 32,000 as placed. ``CORR_WIN`` was to be set, within 6 to 12, to
the value whose placed cell count comes nearest 32,000. The first full-size
synthesis, at ``CORR_WIN = 8``, gave 45,904 cells, and the flow placed 49,088
cells at 6, 51,103 at 8 and 62,629 at 12 (run S1). No value comes near the
estimate, so ``CORR_WIN`` is 6.

The counts of each unit are given in the following table: the first estimate
(at ``CORR_WIN = 8``), synthesis at 8 and at 6, and the placed cells at 6
counted by instance name in the placement of run R3. The buffers and the
restructured gates that timing repair inserts carry no unit's name and have a
row of their own.

.. table:: Cells by unit

   ==================  ========  =============  =============  ===========
   Unit                Estimate  Synthesis, 8   Synthesis, 6   Placed, 6
   ==================  ========  =============  =============  ===========
   ``cac_timing``      800       1,031          1,026          1,000
   ``cac_linebuf``     2,500     1,890          1,896          3,159
   ``cac_window``      2,000     2,438          2,442          2,179
   ``cac_edge``        800       693            698            692
   ``cac_corr``        11,000    17,713         15,827         15,448
   ``cac_lsq``         4,000     8,945          8,925          8,495
   ``cac_coord``       4,500     7,970          7,872          7,588
   ``cac_resample``    4,000     3,416          3,406          3,188
   ``cac_regs``        1,500     1,382          1,373          1,258
   ``cac_regif``                 367            368            336
   top level                     59             66             32
   repair cells                                                5,713
   total               31,100    45,904         43,899         49,088
   ==================  ========  =============  =============  ===========

The line buffers grow at placement because hold into the SRAM inputs is
repaired on the shared address and data buses (section 4.1). The other units
shrink a little as repair resizes and merges their cells.

11.2 Why three units exceed the estimate
----------------------------------------

The placed count exceeds the estimate by about 17,100 cells. The correlator,
the least-squares unit and the coordinate generator hold 12,000 of them, and
the repair cells, which the estimate put at about 900, most of the rest.

- The correlator forms ten sums of absolute differences over ``CORR_WIN``
  pixels at every pixel, each from a fresh window, with the zero-mean terms
  and the parabolic fit behind them. The estimate counted the differences but
  not the adder trees and the pipeline registers that hold one pixel per
  cycle.
- The least-squares unit has two pipelined multipliers, ten sums of 36 to 47
  bits and a sequential solver on 90-bit operands. The estimate sized the
  sums at 32 bits and the solver as a small divider.
- The coordinate generator forms two displacements for each of two colors
  with four 22 x 12 multipliers and the clamps behind them. The estimate
  counted two multipliers. It already forms ``k2·r²`` incrementally along
  each row, which took it from 8,659 to 7,572 cells.

11.3 Corrected plan
-------------------

The planned size is corrected to about 49,000 placed cells at full function
with ``CORR_WIN = 6``, the value in the accepted range nearest the first
estimate. The design was neither padded nor cut to meet the estimate. The
outline was sized from the scan-inserted netlist at 52% utilization (section
10.1), so it already holds the corrected size, and the sign-off's size bar
(64,000 cells, with synthesis allowed 1.5 times that) holds with margin.
