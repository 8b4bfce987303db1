==========================
Morlaix-PLC specification
==========================

Morlaix-PLC limits the peak luminance of a 1920 x 1080 WRGB OLED panel and scales every pixel to match. Pixels arrive two at a time, pass through an eleven-stage pipeline and leave one pair every clock with no stalls. On the way we estimate each pixel's panel current from per-color tables, sum that current by zone and by band, and cut the gain within the frame whenever the running load gets ahead of its budget. In vertical blanking a frame controller turns the last frame's sums into the next frame's gains. A register ring on its own slow clock holds the settings and loads the tables.

The block is one flat level, ``morlaix``, in sky130hd with nine sky130 SRAM macros. Ports, registers and the ring protocol are given in the interface specification. This document gives the function, the arithmetic to the bit, the pipeline, the floorplan and the clocking.

Sizes
=====

``GAIN_BITS`` (G below) is the width of every gain. It is 14 in this release. A gain ``g`` stands for ``g / 2^G``, so the largest gain is just under one. Gain precision sets most of the area: 12 bits were planned and 10 to 14 allowed, and the first synthesis of the whole block gave 25,467 cells at 10 bits, 28,299 at 12 and 31,229 at 14 (runs synth-g12 and synth-g14), so 14 comes nearest the statement of work's estimate of 36,000 cells. The planned size is therefore about 31,300 cells at 14 bits, the top of the accepted range. The block is neither padded nor cut to reach the estimate. The sign-off size check is a ceiling of 63,000 cells, twice the planned size, because synthesis settings alone move the count by about half.

=========================== ===================================== =========
Quantity                    Definition                            Bits
=========================== ===================================== =========
Code                        one subpixel (W, R, G or B)           10
Subpixel current            table entry                           16
Pixel current ``I``         sum of the four subpixel currents     18
Pair load                   sum of two pixel loads                19
Running load ``D``          signed, see the in-frame guard        54
Zone or band sum            unsigned, no saturation               32
Frame total                 sum of all zone sums                  40
=========================== ===================================== =========

A zone sum holds at most 8,192 pairs of 19-bit loads (the commit rule below), so it fits 32 bits. A band sum holds at most 8 x 960 = 7,680 pairs.

Clocks and timing
=================

``pix_clk`` runs at 83.2 MHz (12.019 ns), which carries a 2,080 x 1,111 raster at 72 Hz with two pixels per clock: a line is 1,040 clocks with 960 active pairs, and a frame 1,111 lines or 1,155,440 clocks. ``ring_clk`` runs at 20 MHz and is asynchronous to ``pix_clk``. Everything in the video pipeline, the accumulators, the guard, the frame controller and all SRAMs is on ``pix_clk``. The ring node and the staging half of every settings block are on ``ring_clk``.

In the scan modes (``test_mode`` high) both clocks run at 25 MHz from their own ports, and each scan chain holds flops of one clock domain only.

Clock gating
------------

Every clock gate is an ``sdlclkp`` cell behind the ``clock_gate`` wrapper, with ``scan_en`` on its test enable, so that the scan modes clock every flop.

Each SRAM port has its own gate (``sram_port_gate``). The macro registers its select, write enable and address on the rising edge and acts on them while the clock is low, so a port whose clock stopped right after an access would still hold that access: a write port would go on writing the same word, and a read of that word on the other port returns an undefined value. The gate's enable is therefore the port's enable ORed with the same enable registered one clock earlier, and that register resets to one. A port is clocked in every clock in which it is selected and in one more clock after each access, where it samples a deselect, and also while the pixel reset is asserted and in the clock after its release. Read data stay on ``dout`` between accesses, as before.

Register banks of eight or more flops that load in few clocks have a gate too: the frame controller's working registers, the ring's staging and active settings, the table FIFO and table-read registers, the scaler's row gains, and the row, divider and frame counters of the raster. The gate's enable is the bank's load condition, and also opens while the bank's asynchronous reset is asserted, so that the reset value is taken on a clock edge in simulation as well. The guard's registers are not gated, and neither are the synchronizers, the pipeline registers and the banks that load at the pixel rate.

Raster and positions
====================

A pair is the two pixels of one clock on ``vin_data``: pixel A (left, bits 39:0) and pixel B (bits 79:40). Each pixel is W, R, G and B from the low bits, 10 bits each.

The raster size is set by ``H_ACTIVE`` (pairs per line, 1 to 960) and ``V_ACTIVE`` (rows, 1 to 1,080). The zone grid is 16 columns by 9 rows of ``ZONE_W`` pairs by ``ZONE_H`` rows. Bands are eight rows high, so a full frame has 135 bands.

The input register (stage 1) counts positions:

- A frame starts on the rising edge of ``vin_vs`` (frame start), or in S-A1 on the falling edge if the host selects it (S-A1 stepping). Row, band and zone row counters clear there. After a pixel reset ``vin_vs`` counts as low, so a ``vin_vs`` that is high at the first ``pix_clk`` edge after the synchronized reset releases gives a frame start. The synchronizer releases at the second or third rising edge after ``pix_rst_n`` rises, so that edge is the third or fourth, or in test mode the first. A sync pulse that ends before it gives no frame start.
- A pair with ``vin_de`` high is counted. Its pair index within the line counts from 0 at the rising edge of ``vin_de``. The row index counts the lines with ``vin_de`` high since frame start.
- A pair is *in the raster* when its pair index is below ``H_ACTIVE`` and its row index below ``V_ACTIVE``. Only pairs in the raster are summed, run through the guard and scaled. A pair with ``vin_de`` high outside the raster leaves with data zero.
- The last pair of a line is the pair with index ``H_ACTIVE - 1``, or the last pair before ``vin_de`` falls in a line shorter than that. The last pair of the frame is the last pair of row ``V_ACTIVE - 1``, and it marks frame end.
- The band of row ``y`` is ``y >> 3``. The zone column ``c`` of pair ``p`` is ``p / ZONE_W`` and its offset in the zone ``x = p - c * ZONE_W``; the zone row ``r`` of row ``y`` is ``y / ZONE_H`` and its offset ``yo = y - r * ZONE_H``. The counters step these without division.
- A segment is the run of pairs of one row in one zone. The first segment of a zone in a frame is the first one that holds a pair of the zone, which with full lines is the one with ``yo = 0``.

Syncs pass through unchanged and leave with the same latency as the data.

Short lines
-----------

A line may have fewer than ``H_ACTIVE`` pairs, in any row including the last. Sources do this at mode changes and when a frame is cut short, and the block must take such lines as they come rather than wait for pairs that never arrive. The missing pairs are absent rather than black. They add nothing to any sum, do not move the guard's running load and, since ``vout_de`` follows ``vin_de``, leave no output pair.

A short line ends at the last pair before ``vin_de`` falls. That pair closes its segment and, where it is the band's last row, its band, and the next row's gains are fetched in the blanking that follows as usual. In row ``V_ACTIVE - 1`` it is the last pair of the frame, so frame end, the frame controller's start 16 clocks later and its completion 1,024 clocks later all count from it, and the blanking rules below count from it too. For example, with ``H_ACTIVE`` 64 and a last row of 30 pairs, the frame ends at pair 29 of that row.

A zone that gets no pair in a frame has a zero sum for the frame controller, while a ring read of its word in ``u_zone_mem`` is not defined for that frame. A zone whose first row in the frame is short gets its first segment from a later row, and that segment starts the zone's sum afresh.

A frame with fewer than ``V_ACTIVE`` rows has no frame end. The controller does not run after it, and with ``RUN`` high the table window stays closed until a frame that ends.

Raster rules
------------

The raster registers are checked when the host commits them (interface specification, commit). A commit is refused unless all of these hold:

- 1 <= ``H_ACTIVE`` <= 960 and 1 <= ``V_ACTIVE`` <= 1,080
- ``ZONE_W`` >= 4 and ``ZONE_H`` >= 1
- 15 x ``ZONE_W`` < ``H_ACTIVE`` <= 16 x ``ZONE_W``, so every zone column has pairs and the grid covers the line
- 8 x ``ZONE_H`` < ``V_ACTIVE`` <= 9 x ``ZONE_H``, likewise for zone rows
- ``ZONE_W`` x ``ZONE_H`` <= 8,192, so a zone sum fits 32 bits

The video timing must also give the block time for its blanking work. These are not checked by the block:

- at least 40 clocks of horizontal blanking after each line, for the scaler's gain reads
- at least 1,100 clocks from frame end to the next frame start, for the frame controller
- at least 100 clocks from frame start to the first active line, for the reciprocals and the first row's gains

The full-size raster meets all three with a wide margin. At 72 Hz its horizontal blanking is 80 clocks and its vertical blanking 31 lines (32,240 clocks), so with the frame start 2,000 clocks before the first line there are about 30,300 clocks from frame end to frame start. A frame start that comes early, or soon after a frame cut short, is handled: the pairs still in the pipeline finish with their own frame's gains, settings and sums, and a controller run is cut short (overrun). The other two rules are assumed.

Pipeline
========

Latency is eleven clocks for every pair: a pair presented on ``vin_*`` at the rising edge that closes clock k is presented on ``vout_*`` at the edge that closes clock k + 11. ``vout_de``, ``vout_hs`` and ``vout_vs`` are the inputs delayed by the same eleven clocks. The limit is twelve.

===== ==========================================================================================
Stage Work
===== ==========================================================================================
1     Input register, position counters, frame start and frame end
2     The four current tables latch the stage 1 codes (``code >> 1``) as their address, pixel A on port 0 and pixel B on port 1. The scaler's gain pipeline takes the pair's position.
3     Table data after the falling edge; the half-word picked by the code's low bit is registered
4     Current of each pixel, raw pair load to the zone sums; band-zone gain of each pixel registered
5     Gained pair load ``L``
6     Guard product ``Q = L x gd`` at full precision
7     Guard update: guard gain of this pair, running load, guard-gained load to the band sums
8     Total gain of each pixel, latched by ``u_code_mem`` as its address
9     Code-curve point and slope after the falling edge, registered, while code times fraction is formed
10    Each subpixel's product as one partial-product tree, left in carry-save form
11    Final add, dither, clamp, output register
===== ==========================================================================================

Current estimator
=================

Each color has a code-to-current table of 1,024 entries of 16 bits in its own 512 x 32 SRAM. Word ``k`` holds the current of code ``2k`` in bits 15:0 and of code ``2k + 1`` in bits 31:16. Pixel A reads port 0 at ``code_A >> 1`` and pixel B reads port 1 at ``code_B >> 1``.

For each pixel::

    I = cur_W(W) + cur_R(R) + cur_G(G) + cur_B(B)                 (18 bits)
    raw pair load      = I_A + I_B                                 (19 bits, stage 4)
    gained pair load L = ((I_A * gbz_A) >> G) + ((I_B * gbz_B) >> G)   (19 bits, stage 5)

where ``gbz`` is the pixel's band-zone gain (scaler). For a pair outside the raster both loads are zero.

Load accumulators
=================

Zone sums and band sums are double-buffered by frame. Bank ``k`` of a memory is address bit 8 equal to ``k``. The write bank toggles when a frame start reaches stage 7, behind the last pairs of the ending frame, so that those pairs write their own bank. After a pixel reset it is 0. Between frame end and the next frame start the write bank holds the frame just ended, and that is the bank the frame controller reads; the other bank holds the frame before. The ring reads either bank by its address.

Zone sums (``u_zone_mem``) add the raw pair load of every pair in the raster. Zone ``z = 16 r + c`` is at word ``bank * 256 + z``. Within a segment the loads add in a register; at the end of the segment the sum of the segment is added to the word read at its start (port 1) and written back (port 0). The first segment of a zone in a frame is written without a read, which clears the old contents. ``ZONE_W`` >= 4 leaves room for the read, the add and the write of one segment to overlap the next.

Band sums (``u_band_mem``) add the guard-gained load (in-frame guard) of every pair in the raster. Band ``b`` is at word ``bank * 256 + b``. The sum runs in a register over the whole band, is written once at its last pair (the last pair of row ``8b + 7``, or of the last row of the frame) and clears there and when a frame start reaches stage 7.

In-frame guard
==============

For each pair n in the raster the guard computes, written plainly::

    D(n+1) = D(n) + L(n) * g(n) - S
    g(n+1) = step_down(g(n))  if D(n+1) > 0
             step_up(g(n))    otherwise

``L`` is the gained pair load (19 bits), ``g`` the guard gain (G bits), ``S`` the ramp slope (32 bits, unsigned, from the ``BUDGET`` setting by way of the frame controller) and ``D`` the running load minus the budget ramp, ``19 + G + 21`` bits signed (54 bits at G = 14). ``L * g`` is kept at full precision (``19 + G`` bits); nothing in the loop is rounded. Each pair moves ``D`` by less than 2^(19+G) up or 2^32 down, and a frame has fewer than 2^20 pairs, so ``D`` stays within (-2^52, 2^53) for G >= 13.

Steps. The step is ``2^s`` with ``s = min(GUARD_STEP, G - 1)``. The floor is ``F = max(fg - GUARD_FLOOR * 2^s, 0)``, where ``fg`` is the frame gain. Then::

    step_down(g) = g - 2^s   if g - 2^s >= F, else g
    step_up(g)   = g + 2^s   if g + 2^s <= fg, else g

so the guard gain is always the frame gain less a whole number of steps, never below the floor and never below zero. With ``GUARD_ENABLE`` low every step is a hold and ``g`` stays at ``fg``; ``D`` still runs.

Frame start. The guard switches to the new frame when the frame start reaches stage 6, five clocks after stage 1, once the last pair of the ending frame has passed the loop. There ``D`` clears, ``g`` and the delayed gain (below) are set to the frame gain, both step records are cleared to "hold", and the floor, the ceiling, the minimum gain and the guard's own settings (``GUARD_ENABLE``, ``GUARD_STEP``, ``GUARD_FLOOR``, and in the B stepping ``GUARD_MARGIN``) change to the new frame's. The frame gain and ``S`` that it takes are those of the frame-start clock at stage 1, before a commit applied there, and they hold for the frame.

Gaps. In blanking, and in any clock without a pair in the raster at stage 7, ``D`` and ``g`` hold.

Guard-gained load. The guard passes ``(L(n) * g(n)) >> G`` (19 bits) to the band sums, and ``g(n)`` to the scaler as the pair's guard gain.

Minimum gain. The guard keeps the lowest guard gain applied to a pair of the frame, or the frame gain if the frame had none, for the statistics snapshot.

Retimed loop
------------

A 19 x 14 multiply, a 54-bit add and a compare in series do not fit one period at the slow corner, so the multiply leaves the loop. The implementation keeps:

- ``g``, the gain of the pair now in stage 7
- ``gd``, the delayed gain: ``gd <= g`` on every clock
- two step records ``r1`` and ``r2`` in {down, hold, up}: on every clock ``r2 <= r1`` and ``r1 <=`` the step taken this clock, which is "hold" when stage 7 has no pair

Stage 6 forms ``Q = L * gd`` for the pair in stage 6, a whole clock for the multiply. When that pair reaches stage 7, ``g = gd' + (r1 + r2) * 2^s``, where ``gd'`` is the value ``gd`` had in stage 6, so::

    L * g = Q + (r1 + r2) * (L << s)      r1 + r2 in {-2, -1, 0, 1, 2}

Stage 7 adds ``Q`` and zero, one or two shifted copies of ``L`` (added or subtracted) to ``D - S``, tests the sign and selects the next gain. The outputs are identical to the plain form in every clock. Shifting "hold" into the records in empty clocks keeps the identity across blanking and any other gap: after a gap of one clock ``r2`` carries the last real step and ``r1`` is "hold". Frame start sets ``gd`` to the frame gain and both records to "hold", so the first pair of a frame starts exact.

A formal proof in the design's own tests shows the retimed loop equal to the plain one, cycle for cycle, for every frame gain, step, floor and load, with arbitrary gaps and frame starts. It runs on smtbmc with z3. The loop proof can't carry an equality of operands into a multiplier, so it assumes the product bridge: wherever the pair in stage 7 is valid, with g = gd + c modulo 2^54, Q = L x gd (33 bits) and the correction equal to L x c modulo 2^54, it takes L x g = Q + correction modulo 2^54. A separate proof (``make formal-identity``) shows that statement for every value of its signals, at the same widths and all unsigned, so the assumption removes nothing. It runs on smtbmc with Yices in three steps, each assuming the one before (L x g = L x t for a free t held equal to gd + c, then L x g = L x (gd + c), then the bridge), each in under a second. Before the solver runs, the target checks that the bridge assumed in the loop proof and the one proved read the same, line for line. Its fault task extends Q by sign instead of zero and fails at L = 361,294 and gd = 15,829, where Q is above 2^32. Neither z3 nor Yices proved the bridge in one step within 15 minutes.

B stepping: hysteresis
----------------------

The B stepping adds a 4-bit margin ``m`` (``GUARD_MARGIN``). A stepped-down gain steps up only once the running load has fallen below the ramp by ``m`` units of 2^30::

    g(n+1) = step_down(g(n))  if D(n+1) > 0
             step_up(g(n))    if D(n+1) <= -(m << 30)
             g(n)             otherwise

With ``m = 0`` this is the base rule, and the output is the base's bit for bit. In the base release the field reads zero and ignores writes.

The margin is a guard setting like the others: it is staged, committed and read back with them and takes effect at the frame start that applies the commit, and its active copy is 0 after a pixel reset. It is the one staged setting that a ring reset clears: the staged margin clears at the first ``ring_clk`` edge after the ring domain's reset is released, before any packet can reach it, so a host written for the base, which never writes ``GUARD_MARGIN``, commits ``m = 0``. The clear waits for the end of the reset because the pixel domain may still copy a withdrawn commit in the two or three pixel clocks that its synchronized request takes to fall, and that copy must find the margin as written (interface specification, resets and handshakes).

Unit. The margin has to hold the gain through the swing of ``D`` from one pair to the next, so its unit follows that swing. A black pair takes ``S`` off ``D``, and a full-white pair at a gain near the frame gain adds up to just under 2^33 less ``S``. The budgets in use put ``S`` between about 2^30 and 2^32, so one pair moves ``D`` by about 2^31. With a unit of 2^30, ``m = 1`` is half a pair at ``S = 2^31``, ``m = 2`` spans the pair-to-pair swing of a one-pair pattern and ``m = 15`` holds the gain through 7 to 8 black pairs (4 at the largest ``S``). A power of two keeps the test cheap behind the 54-bit add: it needs a 4-bit add on bits 33:30 of the new ``D``, an AND of bits 53:34 and zero tests, and no wide compare.

For example, take a one-pair grille on a 64 x 18 raster, with ``L`` alternating 262,144 and 0 along every row, frame gain 16,320, step 16, floor 16 steps and ``S`` = 2,123,366,400. The load matches the budget at ``g`` = 16,200, between two steps. With ``m = 0`` the gain falls to the floor in the first 16 pairs and from then on steps up after every black pair and down after every white one. The table gives the guard's steps in one frame of 1,152 pairs and how often a step reversed the direction of the step before it (testbench run ``hysteresis`` of the B bench, run bench_b).

=========== ======= =========
Margin      Steps   Reversals
=========== ======= =========
0           1,151   1,061
2           492     32
15          32      1
=========== ======= =========

At the unit of 2^24 first planned, even ``m = 15`` (2.5 x 10^8) is less than one black pair: the same run with that unit gives 1,017 reversals at ``m = 2`` and 911 at ``m = 15``.

Frame controller
================

The frame controller runs once a frame in vertical blanking. It starts 16 clocks after frame end, so that the last zone and band sums are written, and completes exactly 1,024 clocks after frame end at any raster size: its results are visible from that clock, and a frame start in an earlier clock cuts the run. It reads the bank of the frame just ended. While ``RUN`` is low it does not run.

The controller's settings (``APL_SHIFT``, the three scales and ``BUDGET``) are used by its next run, so a change committed at a frame start acts on the gains from the frame after. At each frame start the guard takes ``S`` as it stands in that clock, before a commit applied there: ``BUDGET`` as latched at the last completed run, or, while ``RUN`` is low, the active ``BUDGET``. A ``BUDGET`` committed at a frame start therefore reaches the guard at a later frame start.

Zones and frame total. For each zone ``z`` in order, with ``Sz`` its sum::

    T   = sum of all Sz                                     (40 bits)
    iz  = min(127, ((Sz >> 16) * ZONE_SCALE) >> 16)
    zg  = limit[iz]                                         zone gain of z

APL. ::

    ia      = min(127, ((T >> 24) * APL_SCALE) >> 16)
    target  = limit[ia]
    fg_next = fg + ((target - fg) >>> APL_SHIFT)            (signed difference, arithmetic shift)

``fg`` is the frame gain in use. This is the recursive average-picture-level loop: the frame gain moves toward the limit curve's value for the picture's average level by a fraction ``2^-APL_SHIFT`` of the gap each frame. After a pixel reset ``fg`` is ``2^G - 1``.

IR drop. Bands are fed from row 0, the panel's feed edge. With ``Sb`` the band sums, ``nb = (V_ACTIVE + 7) >> 3`` and ``Sb`` taken as zero for ``b >= nb``::

    Itot = sum of Sb
    for b = 0 .. 134:
        I(b)    = Itot - sum of Sk for k < b          current that still flows past band b
        drop(b) = drop(b-1) + I(b),  drop(-1) = 0     (48 bits)
        id      = min(127, ((drop(b) >> 32) * IR_SCALE) >> 16)
        bg(b)   = comp[id]                            band gain of b
    slope(b) = bg(b+1) - bg(b) for b < 134, slope(134) = 0

``limit[i]`` is bits G-1:0 of word ``i`` of ``u_curve_mem`` and ``comp[i]`` bits G-1:0 of word ``128 + i``.

Gain sets. The results form a gain set of 207 items:

- item ``b`` (0 to 134): bits 15:0 band gain ``bg(b)``, bits 31:16 ``slope(b)`` (signed)
- item ``135 + k`` (0 to 71): bits 15:0 zone gain of zone ``2k``, bits 31:16 of zone ``2k + 1``

Gains are written zero-extended, and readers ignore bits 15:G of a gain field. Set A is ``u_gain_mem`` word = item. Set B lies in the free words of ``u_band_mem``: items 0 to 120 at words 135 to 255 and items 121 to 206 at words 391 to 476. The controller writes the set that is not in use and switches sets only when its run completes, so the scaler always reads one whole set. After a pixel reset set A is in use, and the host loads it.

Completion. At completion, 1,024 clocks after frame end, the frame gain becomes ``fg_next``, the set in use switches, and the table window opens (below). The guard takes the new frame gain at the next frame start.

Overrun. If frame start comes while the controller runs, it stops at once, writes nothing more and keeps the frame gain and the set in use. The overrun bit of the statistics is set when a frame start cuts a run short and cleared when a run completes. The ports the controller shares are free again from the next clock.

Pixel scaler
============

Band gain of a row. With ``b = y >> 3`` and ``yr = y & 7``::

    bgr = clamp(bg(b) + ((slope(b) * yr) >>> 3), 0, 2^G - 1)

Zone gains of a row. With zone row ``r``, offset ``yo``, ``r2 = min(r + 1, 8)`` and ``Z[r][c]`` the zone gains of the set in use::

    recip_y = min(65535, floor(65536 / ZONE_H))
    wy      = (yo * recip_y) >> 8                             (0 to 255)
    zr[c]   = Z[r][c] + (((Z[r2][c] - Z[r][c]) * wy) >>> 8)   for c = 0 .. 15

Band-zone gain of a pixel. Pixel A has offset ``xo = 2x`` and pixel B ``xo = 2x + 1`` in its zone column ``c``, and ``c2 = min(c + 1, 15)``::

    recip_x = floor(65536 / (2 * ZONE_W))
    wx      = (xo * recip_x) >> 8                             (0 to 255)
    zg      = zr[c] + (((zr[c2] - zr[c]) * wx) >>> 8)
    gbz     = (bgr * zg) >> G

``>>>`` is an arithmetic shift of a signed value, which rounds toward minus infinity. The reciprocals are computed at each frame start from the zone pitch just applied. The row's 17 gain words (band ``b``, zone rows ``r`` and ``r2``) are read in the horizontal blanking before the row, or after frame start for row 0, and ``zr`` is formed there.

Total gain. With ``g`` the pair's guard gain::

    tg   = (gbz * g) >> G
    idx  = tg >> (G - 8)               code-curve point, 8 bits
    frac = tg & (2^(G-8) - 1)          F = G - 8 bits

Code curve. Word ``idx`` of ``u_code_mem`` holds the point ``P`` (bits 15:0, unsigned, 2^15 is unity) and the slope ``K`` (bits 31:16, signed). Pixel A reads port 0 and pixel B port 1. To save read power, ``u_code_mem`` is read only for a pair in the raster with ``RUN`` high, on both ports, and for ring accesses on port 0. In every other clock, blanking included, both ports are idle. For each subpixel code ``x``::

    acc = x * (P * 2^F + K * frac) + (dv << (11 + F))
    y   = clamp(acc >>> (15 + F), 0, 1023)

``dv`` is the dither value (0 to 15), so the dither adds ``dv / 16`` of an output step before truncation.

Dither. With pixel column ``px = 2 * pair + (0 for A, 1 for B)``, row ``y``, ``f`` the low two bits of the frame count and the ordered matrix::

    M = [[ 0,  8,  2, 10],
         [12,  4, 14,  6],
         [ 3, 11,  1,  9],
         [15,  7, 13,  5]]
    dv = M[(y + f) & 3][(px + f) & 3]     when DITHER is set, base and B stepping
    dv = M[(px + f) & 3][(y + f) & 3]     when DITHER is set, C stepping
    dv = 8                                otherwise (round half up)

The C stepping reads the matrix transposed, so the column picks the row of ``M`` and the row picks its column. Entry ``M[r][c]`` holds the bits ``{r0 ^ c0, r0, r1 ^ c1, r1}`` from bit 3 down, so the two reads always agree in bits 3 and 1. Bit 2 differs where the two indices differ in their low bit, and bit 0 where they differ in their high bit. Each read gives all sixteen values over any 4 x 4 block of pixels. With DITHER clear every stepping adds 8.

The frame count counts frame starts from zero after a pixel reset, 16 bits, wrapping.

Output. While ``RUN`` is low, and for a pair outside the raster, ``vout_data`` is zero. The syncs and ``vout_de`` always follow the inputs.

Tables and the table window
===========================

The current tables, the code curve, the controller curves and gain set A are loaded by the host over the ring, and the sums and both gain sets can be read. Table contents change only inside the table window, so a frame never sees a mix of old and new entries and no table write meets a pixel's read.

- The window is open while ``RUN`` is low and no pair that still carries ``RUN`` high is in stages 2 to 9. After a frame start that applies ``RUN`` low, the last pairs of the frame before keep ``RUN`` high to the output, so the window opens 8 clocks after that frame start reaches stage 1.
- With ``RUN`` high it opens when the frame controller completes (1,024 clocks after frame end, by which time the last pair has long left stage 9) and closes at the next frame start, before the scaler reads the first row's gains. After a run that was cut short it stays closed until the next completed run.

Outside the window a table access gets "retry", and a table write is not applied. A table write lands in the pixel domain through an eight-entry asynchronous FIFO, one byte an entry, written with the SRAM's byte mask. The status of a write packet is formed from the pixel domain's result once every entry of the packet has been written or refused, so "done" means that every byte is in its SRAM. A table read is one handshake into the pixel domain that reads one 32-bit word. The scaler's gain-set reads and the controller's reads of ``u_band_mem`` have a fixed latency; a ring read of that memory waits for a free clock of the port.

Reloading all four current tables takes about 8,200 ring bytes with headers (410 us), which spans two frames at full size; each table alone fits one window.

Settings
========

Settings are written over the ring into staging registers in the ring domain and take effect together at the next frame start after the host writes ``COMMIT``. The commit is a four-phase handshake into the pixel domain (interface specification). The guard's settings have their own block inside the guard, with the same staging, commit and read-back behaviour.

Resets
======

Each domain has an active-low reset: ``pix_rst_n`` and ``ring_rst_n``. Each is asserted asynchronously and released through a two-flop synchronizer in its domain. In test mode the synchronizer is bypassed and the reset pin reaches the flops directly.

Pixel reset. Every pixel-domain register with a reset returns to its reset value: counters, pipeline valid bits, the guard, the frame controller (frame gain ``2^G - 1``, set A in use, write bank 0, ``RUN`` low so the window is open), active settings at their reset values, and the pixel side of every handshake withdrawn. ``vout_de``, ``vout_hs`` and ``vout_vs`` are low and ``vout_data`` zero while it is asserted and until the input has passed the pipeline. SRAM contents are kept. The ring node holds its own copy of the pixel reset, asserted asynchronously and released through a synchronizer in the ring domain, and from the first ring clock of a pixel reset it answers "not ready" to every access that needs the pixel domain (table accesses and ``COMMIT``). A commit in progress is withdrawn and does not take effect.

Ring reset. The ring node's packet state, its side of every handshake and the FIFO are cleared; ``ring_out_valid`` is low. Staging registers are data behind a crossing and have no reset, so they keep their contents. In the B stepping the staged margin is the one exception (B stepping: hysteresis). The video keeps running on its last applied settings.

FIFO. Either reset clears both FIFO pointers: each domain's pointer reset is the AND of both reset pins, asserted asynchronously and released through a synchronizer in that domain. So a reset of one side alone never makes the other side see stale entries, and a ring reset alone issues no table command on the pixel side. The pointers of each side take the reset with some skew, and between them the FIFO can show a stale entry or look drained. The pixel side's pointer reset therefore also clears the table command register and the table read's wait flag, so a command taken inside that skew is cleared before the next edge, and the ring side's second drained flag clears low, so a packet's status never reads a half-cleared FIFO as drained. Neither relies on the order in which the reset reaches the flops. Entries still in the FIFO when either reset is asserted are dropped, so a byte is written only if the pixel side had taken it before the reset. After the release the ring side takes entries from the second rising edge of ``ring_clk`` and the pixel side from the second rising edge of ``pix_clk``, or at once in test mode. Both sides are then ready well before the first data byte of a packet can enter the FIFO, which is at the fifth ``ring_clk`` edge after the one that samples its header.

Minimum lengths. ``pix_rst_n`` must be held low for at least 4 ``pix_clk`` and 4 ``ring_clk`` cycles (200 ns), and ``ring_rst_n`` for at least 4 cycles of each clock (200 ns). That covers the two-flop synchronizers of both domains and the FIFO's shared reset. After either reset ends, the first access may come at once. Counting the rising edges of ``ring_clk`` from the first one after the reset pin rises (edge 0), a packet whose header is sampled at edge 0 or later is served in full, without "not ready" after a pixel reset, and a table write among them is taken whole. A header sampled at edge -1 is lost to a ring reset, and after a pixel reset the packet gets "not ready" if it needs the pixel domain. In test mode the pins reach the flops directly, so the first packet served is the one whose header is sampled at edge -2.

Data registers behind a crossing (staging, table requests and their read data, the snapshot) have no reset. Each reset withdraws its own side of every handshake first, so the other side never copies data that is being cleared. The interface specification gives what each handshake does when either side is reset in each of its phases.

Frame statistics
================

At each frame start the pixel domain captures a snapshot. The frame count (already counting the frame now starting), the frame gain now applied, the frame total ``T`` of the last completed controller run, the overrun bit (set when a frame start cuts a run short and cleared when a run completes) and the gain set in use are taken one clock after the frame start. The lowest guard gain of the frame just ended is taken when the frame start reaches stage 6, behind the last pair of that frame, and the snapshot is then carried to the ring domain by a four-phase handshake and read there as status registers. A snapshot is dropped when a frame start comes before the previous snapshot has crossed, which takes up to about 0.37 us from its frame start, and longer while a read packet for us holds the copy back (interface specification, statistics). This happens, for example, at a ``VS_LOW`` change while video runs (S-A1 stepping). The status registers then keep the earlier snapshot until the snapshot of the next frame start arrives.

Floorplan
=========

The outline is a 2:1 rectangle, long east-west, at 46% starting utilization. With 2.28 mm2 of macros (six 683.1 x 416.5 um and three 479.8 x 397.5 um) and the cell area of the synthesis at ``GAIN_BITS`` 14 with scan flops, that gives a die of 3,361.56 x 1,680.78 um (5.650 mm2) around a core of 3,356.62 x 1,672.80 um (run signoff-full2).

The macros stand in two rows, one along the north edge and one along the south edge, with a 50 um channel between each row and the die edge and another along the west edge, and 60 um gaps between neighbours. Between the rows runs the spine, which carries the pixel path from west to east. Port 0 of every SRAM (data, mask, most address bits, clock and enables on the long edge and the west short edge) faces the spine: the north row is placed R0 and the south row MX.

========== ==============================================================
Row        West to east
========== ==============================================================
North (R0) ``u_table_w``, ``u_table_r``, ``u_zone_mem``, ``u_gain_mem``
South (MX) ``u_table_g``, ``u_table_b``, ``u_band_mem``, ``u_curve_mem``, ``u_code_mem``
========== ==============================================================

The current tables sit by the input pins, the accumulators and the guard in the middle, the frame controller by its two memories and the scaler with the code curve toward the output pins. The guard has a placement region in the middle of the spine, sized for its cells at 50% density so that the B stepping has room. Ring and scan pins are on the south edge below the gap between ``u_band_mem`` and ``u_curve_mem``; clocks and ``pix_rst_n`` at the southwest corner.

Clock tree
==========

Both clocks enter at the southwest corner. The ``pix_clk`` trunk runs from the pin to the middle of the spine, with repeaters about every 1.5 mm, and a balanced tree of equal branches runs from there east and west and then north and south to leaf taps, each branch with its own driver. The trunk and branches are ``clkinv_16`` inverters on a double-width, double-spacing rule: a ``clkbuf_16`` stage took 0.45 to 0.75 ns at the slow corner, and an inverter pair about half that. Sinks hang on their nearest tap, clock gates sit among their registers in copies of up to eight flops each, and the tree builder makes the leaf trees from the taps, with at most 16 sinks on a leaf. Leaves of 49 to 55 registers, as the builder made them on its own, reached 0.18 ns of clock-pin slew at tt once routed. After the tree is built, any clock gate whose clock pin is slower than 0.16 ns, and any leaf-tree cell whose input is slower than 0.40 ns, gets a larger driver or a second copy of it, at the slow corner on placement estimates. Taps whose trees came out shallower get ``clkbuf_16`` delay cells ahead of the tap until they are within half a cell (0.14 ns) of the latest tap.

The gate of each SRAM port sits just outside its macro beside the clock pin. It hangs on the same tap as the flops that capture the port's read data, because the falling-edge read gives that path half a period, and the ports that face the edge channels take their nearest tap. The SRAM gates are not sinks of the leaf trees. An inverter beside each gate takes the clock from the input of its tap, which comes about a leaf tree's depth before the registers, and ``clkbuf_4`` delay cells beside the gate bring the macro's pin closer to the tap's latest register, as long as one more cell still leaves it 0.15 ns ahead on placement estimates. The routed SRAM branch reads about 0.1 ns later than its estimate, so an SRAM pin padded to within 0.1 ns of its registers became the latest pin of the whole clock in release 1.1.

Insertion is the latency from the clock pin to each flop and SRAM clock pin, gated registers included through their gate, and skew is the spread of those latencies; the slew limits hold at every pin of the tree. The targets at the slow corner are 3.0 ns of insertion and 0.4 ns of skew, against limits of 3.5 and 0.6 ns. Every revision is held to the limits, and the figures of each are in the README. The latest pins are registers behind clock gates, which come a gate delay (about 0.45 ns at ss) after the other registers on their leaves.

The read data of every SRAM port go to a capture flop within 100 um of the pin, or to a buffer at the pin. Spine-facing ports have their capture flops fenced beside their ``dout`` pins; the ports that face the edge channels get a buffer at each pin.

Spare cells
===========

The base carries 36 groups of spare cells, so that a late change of the function can be made in the metal masks alone. A group holds 18 cells:

=============================================== =========
Cell                                            Count
=============================================== =========
``inv_2``, ``nand2_2``, ``nor2_2``, ``o21ai_2``  2 each
``and2_2``, ``or2_2``, ``xor2_2``, ``xnor2_2``   1 each
``mux2_2``, ``a21oi_2``, ``buf_2``               1 each
``dlygate4sd3_1``                               1
``sdfxtp_1``, the scan chains' flop             1
``conb_1``, the group's own tie cell            1
=============================================== =========

That is 648 cells, 2% of the base's cells. Every input of a group is tied low by its own ``conb_1``, so a change that uses one cell cuts only that cell's inputs from the tie, and outputs are open. The buffer and the delay cell are there so that a slew or hold miss can be mended in metal too. Instances are named ``spare_gNN_KIND``. Gates and tie cells are under ``dont_touch``. The flops are left free, because the tree builder stops on a flop under ``dont_touch``, but with their clock, data, scan and enable inputs tied they are neither sinks of a clock tree nor members of a scan chain. The project's own scan, clocking, floorplan and CI checks leave them out by that name, and only if every input is on a tie net.

The groups are placed after global placement and before the clock tree, in a flow stage of their own. Each of the six unit regions (video input and current estimator, load accumulators, frame controller, pixel scaler, ring, and the guard's region) gets two groups first, at the centres of the two halves of its registers. The other 24 go to squares of 280 um in proportion to the logic area placed in each, so most sit in the middle third of the spine, where the logic is. The spare map (``runs/spare_map.tsv``) lists each group with its place and unit.

The nets that a change of the dither would rewire (the per-pixel dither values, the dither enable and column registers' outputs, and the tie nets) are kept off met4, so that such a change leaves met4 and met5 as they are. Synthesis keeps the per-pixel dither values ``dv_a`` and ``dv_b`` as nets of their own, each with its own gates, and the dither enable and column registers take the strongest drive of their kind, so that they can reach a spare group some 150 um away. The C stepping (pixel scaler) uses seven cells of one group.

Power
=====

Signals use met1 to met4; power uses met5. The grid has met1 rails, met4 straps and met5 straps, with macro grids that join the SRAMs' met4 supply pins to met5. The met5 straps run east-west and end at the west and east edges as the block's supply pins. Each SRAM draws up to 6 mW (512 x 32) or 4 mW (256 x 32) from the grid on top of what its view gives, and the static drop must stay within 3% on each rail.

The block must draw at most 110 mW on the bench's workload at tt, those SRAM figures included. Clock gating (clocks and timing) is what brings it there: ungated, every SRAM port and register bank took a clock edge in every cycle, and the block drew 128.4 mW on the same workload.

Budgets
=======

======================================== ===================================================================
Path                                     Budget at the slow corner
======================================== ===================================================================
Pixel input to first register            12.019 - 4.8 - 0.36 = 6.86 ns, less 5% derate
SRAM read to capture register            6.01 ns half period less 0.58 ns clock-to-output, 0.36 ns
                                         uncertainty, skew and derate: about 4 ns of wire and setup
Guard loop                               select, 54-bit add and sign test in one period
Last register to pixel output            12.019 - 6.0 - 0.36 = 5.66 ns, less derate
Clock insertion and skew                 3.0 and 0.4 ns planned, 3.5 and 0.6 ns limits
======================================== ===================================================================

Compact derivative S
====================

Morlaix-PLC S (level ``morlaix_s``) is a second tapeout of the C stepping's function in a smaller outline. Its RTL is the release 1.2 RTL with the B and C patches applied, the same copies that the C stepping's sign-off reads, synthesized as one netlist with scan as in the base. Ports, registers, ring fields, pipeline, latency, clocks, modes, constraints and bench are those of the C stepping, and the limits are the base's with the die area at most 4.85 mm2. S has its own floorplan, clock tree, spare cells and layout. The base, B and C keep the outline of the statement of work, and the project's own outline and utilization checks take each level's figures.

Outline
-------

The width stays the base's 3,361.56 um, which the south row of five macros with its gaps and edge channels sets. S saves area in the spine alone. The south row's top edge is at 470.0 um (a 50 um channel and a 416.5 um macro, rounded up to 0.8 um above a multiple of 6.9 um), and the north row's top edge must be 0.8 um above a multiple of 6.9 um with a 50 um channel above it. The spine's height is chosen by its horizontal routing, which is met1 and met3 alone, since met2 and met4 run north-south and no signal crosses a macro. In the base, 908 routed met1 and met3 wires cross the spine at its busiest line, 42% of the tracks the route stage leaves there (``make spine-cut``). The number of crossing wires hardly depends on the spine's height, so a spine of about 480 um keeps the worst cut near 60% of its tracks, and one of 350 um would take it near 95%.

With the north row's top edge 38 row pitches (262.2 um) below the base's, at 1,367.0 um, the spine is 480.5 um high and the die 3,361.56 x 1,417.0 um: 4.763 mm2, 16% less than the base, 2.37:1, at a starting utilization of 55%. A trial placement and global route on that outline gave no overflow before the height was fixed (runs record compact-t1). The height is a setting of S (``flow/settings_s.tcl``) and does not change.

The macro rows, their order, orientations, gaps and channels, and the pin edges are the base's. The guard's placement region is sized for its cells at 60% density, since S already holds the B stepping's hysteresis and needs no room for a later change.

Spare cells in S
----------------

S carries 40 groups of the base's composition but for the buffer, a ``buf_8`` in place of the ``buf_2``, 720 cells or about 2.3% of its cells, named as in the base. The stronger buffer carries a signal of a metal-only change across some 500 um of S's spine in one leg, where a ``buf_2`` reaches about 170 um at ss within the slew limit. Two groups go to each unit's region first, and one stands on each of the two registers that S-A1's change feeds through gates too weak to reach further, bit 2 of the ring node's stage 2 data register and the frame-start register. Then, while any register lies more than 270 um from every group, the register farthest out gets a group at the register nearest the middle of the uncovered registers around it. The rest follow the logic area as in the base. Every register of S must lie within 300 um of a group's centre in the final layout, which ``make spare-reach`` checks, so that a drive-1 register can reach a spare cell in metal. The 30 um between 270 and 300 um leaves room for legalization and the tree stage. The groups may stand in the edge channels beside the SRAM read registers.

S has none of the base's preparations for the C change: the dither nets are not kept, the dither registers keep the drive that synthesis and repair give them, and no net is held to met1 to met3.

Power grid and clock tree
-------------------------

The grid and the clock tree are built by the base's scripts with the base's rules. The trunk is shorter (two repeater segments instead of three), and the tap regions follow the shorter spine. The limits and targets of the clock tree are the base's.

S-A1 stepping
=============

Morlaix-PLC S-A1 (level ``morlaix_sa1``) is the first late change of S, made as a metal-only change of S's routed layout with S's spare cells. A second source of the WRGB converter drives the vertical sync active low, so S-A1 lets the host choose which edge of ``vin_vs`` starts a frame. Its RTL is S's with that change, and everything else is as in S. It takes 15 of S's spare cells, two of them flops that join existing clock leaves and scan chains, and changes only the wiring on met1 to met3 and its vias. The cells used, the leaves and chains they join and the masks that change are listed in the integration notes (S-A1 stepping).

Sync polarity
-------------

The choice is bit 2 of ``CONTROL``, ``VS_LOW`` (interface specification, registers). It is a staging bit like ``RUN`` and ``DITHER``. The write to ``CONTROL`` that sets those two sets it too, under the same "retry" rule while a commit is pending, a read of ``CONTROL`` returns it in bit 2, and a ring reset keeps it. Its active copy in the pixel domain takes the staged bit at the frame start that applies a commit, as every active setting does, and is 0 after a pixel reset. Bits 7 to 3 of ``CONTROL`` still read 0 and ignore writes.

With the active bit at 0 a frame starts on the rising edge of ``vin_vs``, as in S. At 1 it starts on the falling edge. The frame-start register of stage 1 is::

    s1_frame_start <= set_vs_low ? (~vin_vs & s1_vs) : (vin_vs & ~s1_vs)

where ``s1_vs`` is ``vin_vs`` registered, which is 0 after a pixel reset. Since the active bit is 0 then too, ``vin_vs`` counts as inactive after a pixel reset, as in S. A falling edge gives its frame start at the same clock after the edge as a rising edge does in S, so the raster, the blanking rules and every count from frame start are unchanged. The sync itself is passed on unchanged. ``vout_vs`` is ``vin_vs`` delayed eleven clocks at either setting, and no other output changes.

For example, a source with an active-low sync holds ``vin_vs`` high through the frame and pulls it low for the sync pulse. With ``VS_LOW`` at 1 each frame starts where the pulse begins. With ``VS_LOW`` at 0 the same source would start each frame where the pulse ends, a pulse width late.

Changing VS_LOW while video runs
--------------------------------

The commit that changes ``VS_LOW`` is applied at a frame start, which is an edge of the old polarity. The active bit takes its new value in the clock after the frame-start register is set, so the new polarity judges ``vin_vs`` from the second sample after that edge. ``vin_vs`` is then still at the level that the old polarity calls active, so with a sync pulse of two clocks or more the next frame start is the very next edge of ``vin_vs``, at the end of the sync pulse that applied the commit. The frame that the applying frame start opened is therefore cut short after the width of the sync pulse, just as any frame start cuts the frame that is running. The raster counters, the frame controller and the guard behave as for any frame start that arrives before the frame is complete, and the frame count advances once for each of the two frame starts. The snapshot of the second frame start is dropped (frame statistics).

For example, take a source whose sync pulse is high for 4 clocks, read with ``VS_LOW`` at 0, and a commit that sets the bit. The rising edge at the start of a pulse applies the commit, and the falling edge 4 clocks later starts the next frame, so the frame between them lasts 4 clocks. From then on frames start at the falling edges, where the pulses end. A commit that clears the bit acts the same way with the levels swapped.

A sync pulse of one clock ends at the first sample after its edge, before the new polarity is in force, so its end starts no frame. The frame that the applying frame start opened then runs to the next pulse, which starts a frame at its new-polarity edge, and no short frame is made. The bench holds this case (``vs_low_one_clock``).

To keep the short frame off the panel, a host changes ``VS_LOW`` with ``RUN`` low, where the output is black.

Reset of the active bit
-----------------------

The active ``VS_LOW`` is a spare flop of S's layout, and the spare flops have no reset pin, so the bit has no asynchronous reset. Its data input is the staged bit gated by the synchronized pixel reset, and its clock is the active settings' gated clock, whose enable includes that reset. That clock runs while the reset is asserted, so the bit clears at the first rising edge of ``pix_clk`` in a pixel reset. The minimum length of a pixel reset (resets) covers that edge, and the frame-start register is held in reset throughout, so the later clear is never seen at the outputs.

The four-state reset check (``make xcheck-sa1``) probes the active bit and the frame-start register beside every clock gate output and SRAM clock pin, after power-up, a pixel reset and a ring reset. It is seen to fail on the active bit when its reset gate is left out (``make xcheck-sa1-selftest``).

F grade
=======

Morlaix-PLC F (level ``morlaix_f``) is the block's faster grade, for an 80 Hz version of the panel on the same 2,080 x 1,111 raster. Two pixels a clock then need 92,435,200 clocks a second, so ``pix_clk`` runs at 10.818 ns (92.44 MHz). F is a tapeout of its own that takes the base's place in the timing controller, with the base's outline, pins, pin edges and order, and macro rows. Its function is the S-A1 stepping's, clock for clock: the same ports, registers, ring fields and status codes, a latency of 11 clocks for every pair, and the guard's update in one clock. The bench is S-A1's, on the S-A1 model. Everything else about the clocks and modes is the base's: ``ring_clk`` at 50 ns, the scan modes at 40 ns, the port budgets of 4.8, 6.0 and 22.5 ns, and the crossing and reset bounds of 12.0 ns, which lie within the two pixel clocks that a synchronizer takes. The one set of constraints serves every level, with the pixel period taken from the level (``PIX_PERIOD``).

Sources
-------

F's changed and new modules are whole files in ``rtl_f/``, each replacing S-A1's module of the same name. The other modules are S-A1's. The changes keep every port of the block and every register that the ring can read as they are, and they only shorten paths:

=========================  ============================================================================
Unit                       Change in F
=========================  ============================================================================
Pixel scaler, stage 10     Each subpixel's ``x * P * 2^F + (x * frac) * K`` is summed from 15 radix-4
                           Booth rows in six 3:2 levels, where S-A1 sums 26 rows in seven. The code's
                           digits are formed from ``stage_code[7]`` and carried in the stage 8 and 9
                           delay line. Each code-curve word has a copy, so that one register feeds two
                           subpixels. The stage 10 sum and carry keep three more low bits.
Frame controller           ``total``, ``remaining`` and ``drop`` clear from a register that copies
                           ``start`` a clock later. Their first load comes 18 clocks after ``start``,
                           so a pixel input reaches one flop in its first clock. The product is a
                           Booth multiplier (9 rows, four 3:2 levels) with a Kogge-Stone final add,
                           and the scale's digits are formed ahead of its register.
Current estimator          Stage 4 sums each pixel's four currents and the pair in carry-save form,
                           with parallel-prefix adders at the end. Stage 5 is S-A1's.
Gain fetch and             ``wy`` and the band ramp are Booth products, the band sum and the two
interpolation              differences prefix adds, and each interpolation is one carry-save tree
                           of Booth rows and the gain with a prefix add.
=========================  ============================================================================

The arithmetic building blocks are ``booth_digits``, ``booth_product``, ``booth_multiplier``, ``booth_carry_save``, ``carry_save_tree``, ``prefix_adder`` and ``scaler_booth_tree``. Each is proved against the operator it replaces, and each changed module against S-A1's at its ports (integration notes, F grade).

Outline, clock and power
------------------------

The outline is the base's, 3,361.56 x 1,680.78 um. F's own starting utilization figure is 46.5%, against at most 50%, and its floorplan and targets checks hold the measured value (46.3% and 46.4% on the final layout) within a point of it. The floorplan, supply grid, spare-cell rule and clock tree structure are the base's, with S's register reach for the spare cells (40 groups, every register within 300 um of a group's centre).

F's clock tree keeps the base's structure of trunk, balanced tree, taps and leaf trees, with one trunk segment whose cell stands 700 um from the pin, at the top of the pin wire's climb, a ``clkinv_16`` at the root of each leaf tree, leaves built to a 0.13 ns slew aim, a larger cell for any leaf whose register pins read over 0.21 ns at ss on estimates, and gate copies of at most seven registers. A leaf tree that comes out more than 0.15 ns behind the middle tap's is built again at 12 or 16 sinks a cluster, and the last padding step of a tap resizes the tap's own inverter to the remaining gap instead of adding a whole ``clkbuf_16``. On the routed layout, each SRAM clock pin within 0.05 ns of the latest register loses the delay cell nearest its gate, and only the net that then drives the gate is routed again. Insertion at ss is aimed at 3.3 ns and held to 3.4 ns by F's own clock check, 0.1 ns inside the block's 3.5 ns, so that a later metal change has room (design review, N1 and V5). Skew is held to 0.6 ns and aimed at 0.4 ns.

Repair at the tree and route stages aims 0.1 ns past the period. The SRAM supply figures of the specification (6 and 4 mW per macro at 83.2 MHz) are 6.67 and 4.44 mW at 92.44 MHz with the same energy per clock, and F's power goal on the workload at tt is 122 mW, release 1.1's 110 mW scaled the same way. The full-raster estimate of ``make f-power-split`` takes F's period.
