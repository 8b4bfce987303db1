===================================
Morlaix-PLC interface specification
===================================

This is what is seen at the ports and registers of Morlaix-PLC, in enough detail to verify the block from. The function behind the registers (pipeline, arithmetic, gains, resets) is in the Morlaix-PLC specification.

The compact derivative S (``morlaix_s``) has exactly the C stepping's ports, registers and behaviour: the B stepping's ``GUARD_MARGIN`` and the C stepping's transposed dither. Where this document names the C stepping, it covers S too. The S-A1 stepping of S (``morlaix_sa1``) adds one bit, ``VS_LOW`` in ``CONTROL``, which selects the edge of ``vin_vs`` that starts a frame. In everything else S-A1 is S. The F grade (``morlaix_f``) has exactly S-A1's ports, registers, ring fields, status codes and latency, with ``pix_clk`` at 92.44 MHz (10.818 ns). Where this document names S-A1, it covers F too.

Ports
=====

======================  ===  ==========  ==================================================================================
Port                    Dir  Clock       Function
======================  ===  ==========  ==================================================================================
``pix_clk``             in   pixel-pair  clock, 83.2 MHz (12.019 ns); 92.44 MHz (10.818 ns) in F
``pix_rst_n``           in   async       pixel domain reset, active low
``ring_clk``            in   register    ring clock, 20 MHz, asynchronous to ``pix_clk``
``ring_rst_n``          in   async       ring domain reset, active low
``vin_de``              in   pix_clk     data enable, high for each active pair
``vin_hs``              in   pix_clk     horizontal sync, active high, passed through
``vin_vs``              in   pix_clk     vertical sync, active high, or active low with ``VS_LOW`` set (S-A1); its leading edge is frame start
``vin_data[79:0]``      in   pix_clk     pixel A in 39:0, pixel B in 79:40; each W, R, G, B from the low bits, 10 bits each
``vout_de``             out  pix_clk     ``vin_de`` delayed 11 clocks
``vout_hs``             out  pix_clk     ``vin_hs`` delayed 11 clocks
``vout_vs``             out  pix_clk     ``vin_vs`` delayed 11 clocks
``vout_data[79:0]``     out  pix_clk     scaled pair, same format, 11 clocks after its input
``ring_in_valid``       in   ring_clk    a ring byte is present
``ring_in_data[7:0]``   in   ring_clk    ring byte
``ring_out_valid``      out  ring_clk    ``ring_in_valid`` delayed 8 clocks
``ring_out_data[7:0]``  out  ring_clk    ring byte delayed 8 clocks, with our read data and status filled in
``test_mode``           in   static      high in the scan modes: reset synchronizers bypassed
``scan_en``             in   static      high to shift the scan chains; test enable of every clock gate
``scan_in[15:0]``       in   (scan)      scan chain inputs
``scan_out[15:0]``      out  (scan)      scan chain outputs
======================  ===  ==========  ==================================================================================

Inputs are sampled and outputs change on the rising edge of their clock. In normal operation ``test_mode`` and ``scan_en`` are low.

Video
=====

Every clock carries one pair; there is no back pressure. The block counts rows and pairs from ``vin_de`` and frame start from the rising edge of ``vin_vs`` (specification, raster and positions). ``vout_data`` of a pair is the scaled input; it is zero while ``RUN`` is low, for a pair outside the raster, and for every clock with ``vin_de`` low.

In S-A1 a frame starts on the falling edge of ``vin_vs`` while the active ``VS_LOW`` is 1, and on the rising edge while it is 0, as it is after a pixel reset. The sync is passed on unchanged, and ``vout_vs`` is ``vin_vs`` delayed 11 clocks at either setting. A commit that changes ``VS_LOW`` while video runs cuts one frame short (specification, S-A1 stepping), so a host changes it with ``RUN`` low.

With ``DITHER`` set, each subpixel gets an ordered dither before its output code is truncated, from a 4 x 4 matrix indexed by the pixel's row and column and moved on by the frame count (specification, pixel scaler). The base and the B stepping read the matrix by row and then column. The C stepping reads it transposed, so on the same input and settings its output can differ from B's by one code in some subpixels. With ``DITHER`` clear every stepping adds half a code, and the C stepping's output is B's bit for bit.

The horizontal blanking after each line must be at least 40 clocks, the time from frame end to the next frame start at least 1,100 clocks, and the time from frame start to the first active line at least 100 clocks.

Register ring
=============

The ring is a chain of nodes on ``ring_clk``. Every byte that enters our node leaves it 8 clocks later, ``ring_out_valid`` included, whatever its content. A packet is a run of consecutive clocks with ``ring_in_valid`` high:

====== ===============================================================================
Byte   Content
====== ===============================================================================
0      header: bits 7:4 node address, bit 3 write (1) or read (0), bits 2:0 unused
1      register address, bits 15:8
2      register address, bits 7:0
3..N-2 data bytes, one or more; the address increments by one for each
N-1    status byte; the host sends 0x00
====== ===============================================================================

Our node address is 1. A packet with another address, or one shorter than five bytes, passes unchanged and does nothing. In a packet addressed to us, the header, address and write data pass unchanged, read data bytes are replaced by the data read, and the status byte is replaced by the status. A host that gets "retry" sends the packet again; every packet is safe to repeat.

Status
------

The status byte reports the first of these that applies, in this order:

====== ============ ==========================================================================
Code   Name         Meaning
====== ============ ==========================================================================
0x04   bad address  a data byte's address is not mapped, is read-only and written, or a table read crosses a 32-bit word
0x03   not ready    the access needs the pixel domain, which is in reset (table access, ``COMMIT`` write)
0x02   retry        a staging write while a commit is pending, a table access outside the table window, or a table result that was not back in time
0x05   refused      a commit whose settings break the raster rules; nothing is committed
0x01   done         every byte was performed
====== ============ ==========================================================================

Bytes with a good address are performed even when the status is not "done", except that a table write packet with status "retry" may have written some of its bytes and must be repeated. Register writes with status "retry" write nothing.

Address map
-----------

=============== ================================================================================
Addresses       Contents
=============== ================================================================================
0x0000-0x00FF   registers (below); unlisted addresses are not mapped
0x4000-0x47FF   current table W (``u_table_w``), 512 words
0x4800-0x4FFF   current table R (``u_table_r``)
0x5000-0x57FF   current table G (``u_table_g``)
0x5800-0x5FFF   current table B (``u_table_b``)
0x6000-0x67FF   zone sums (``u_zone_mem``), read only
0x6800-0x6FFF   band sums and gain set B (``u_band_mem``), read only
0x7000-0x73FF   code curve (``u_code_mem``), 256 words
0x7400-0x77FF   controller curves (``u_curve_mem``): words 0-127 limit curve, 128-255 compensation curve
0x7800-0x7BFF   gain set A (``u_gain_mem``)
=============== ================================================================================

In the table space byte address ``base + 4w + k`` is byte ``k`` (bits ``8k+7:8k``) of word ``w``. So entry ``e`` of a current table is at ``base + 2e`` (low byte first).

Registers
---------

Multi-byte registers are little endian. "Reset" is the value of the active copy after a pixel reset; staging registers have no reset and read back what was last written (after power-up, an unknown value until written). The staging register of ``GUARD_MARGIN`` is the exception in the B stepping: it reads 0 after every ring reset, so a host that never writes it commits a margin of 0. Bits above a field read 0 and ignore writes: bits 7:3 of ``CONTROL``, 15:10 of ``H_ACTIVE``, 15:11 of ``V_ACTIVE``, 7:3 of ``APL_SHIFT``, 7:1 of ``GUARD_ENABLE``, 7:4 of ``GUARD_STEP`` and 7:4 of ``GUARD_MARGIN``.

======= ================ ==== ============ ====================================================================
Address Name             Type Reset        Function
======= ================ ==== ============ ====================================================================
0x00    ``ID``           RO   0x4D         block identity
0x01    ``CONTROL``      RW   0x00         bit 0 ``RUN``: scale and run the controller (0 after reset: black output, table window open); bit 1 ``DITHER``: ordered dither of the output, its matrix read transposed in the C stepping; bit 2 ``VS_LOW`` (S-A1): frame start on the falling edge of ``vin_vs``, reads 0 and ignores writes in the other levels
0x02    ``COMMIT``       RW   --           write: commit the staging registers; read: bit 0 commit pending, bit 1 last commit refused (0 after a ring reset), bit 2 pixel domain in reset, bits 7:3 0
0x04-05 ``H_ACTIVE``     RW   960          pairs per line, bits 9:0
0x06-07 ``V_ACTIVE``     RW   1080         rows per frame, bits 10:0
0x08    ``ZONE_W``       RW   60           zone width in pairs
0x09    ``ZONE_H``       RW   120          zone height in rows
0x0C-0D ``APL_SCALE``    RW   0x0100       APL index scale
0x0E    ``APL_SHIFT``    RW   2            frame gain loop shift, bits 2:0
0x10-11 ``ZONE_SCALE``   RW   0x0100       zone index scale
0x12-13 ``IR_SCALE``     RW   0x0100       IR-drop index scale
0x14-17 ``BUDGET``       RW   0            ramp slope ``S`` per pair, in units of load x gain
0x20    ``GUARD_ENABLE`` RW   0            bit 0: the guard may step the gain
0x21    ``GUARD_STEP``   RW   4            bits 3:0: step is 2^min(value, G-1)
0x22    ``GUARD_FLOOR``  RW   16           floor, in steps below the frame gain
0x23    ``GUARD_MARGIN`` RW   0            bits 3:0: hysteresis margin (B stepping) in units of 2^30 of running load; staging reads 0 after a ring reset. Reads 0 and ignores writes in the base release
0x40-41 ``FRAME_COUNT``  RO   --           snapshot: frame count
0x42-43 ``FRAME_GAIN``   RO   --           snapshot: frame gain applied from this frame start
0x44-48 ``FRAME_TOTAL``  RO   --           snapshot: frame total ``T`` of the last completed controller run, 40 bits; 0 until the first completed run after a pixel reset
0x4A-4B ``MIN_GAIN``     RO   --           snapshot: lowest guard gain applied to a pair of the frame just ended, or the frame gain if it had none
0x4C    ``STATUS``       RO   --           snapshot: bit 0 overrun, set when a frame start cuts a controller run short and cleared when a run completes; bit 1 gain set in use (0 A, 1 B)
======= ================ ==== ============ ====================================================================

All RW registers except ``COMMIT`` are staging registers. Address 0x49 is not mapped, so a read of the status registers is two packets (0x40-0x48 and 0x4A-0x4C). The status registers (0x40-0x4C) are the ring domain's copy of the last snapshot; they read zero until the first snapshot after a ring reset.

Commit
------

A write of any value to ``COMMIT`` asks for the staging registers to be applied at the next frame start. The ring node first checks the staged raster against the raster rules (specification); if they fail the status is "refused", ``COMMIT`` bit 1 is set and nothing changes. Otherwise the status is "done", bit 1 clears, and the request goes to the pixel domain by a four-phase handshake:

1. Ring domain raises the request (``COMMIT`` bit 0 reads 1). Staging writes now get "retry".
2. The pixel domain sees the synchronized request. At the next frame start it copies every staging register into its active copy in one clock, and raises the acknowledge.
3. The ring domain sees the acknowledge and drops the request.
4. The pixel domain sees the request low and drops the acknowledge. When the ring domain sees that, ``COMMIT`` bit 0 reads 0 and staging writes are accepted again.

A ``COMMIT`` write while bit 0 is set gets "retry". Whether a commit written close to a frame start is applied at that frame start or the next is free: it depends on the synchronizers. The new settings apply to the pairs from that frame start on, and the controller's settings from its next run (specification, frame controller).

Tables
------

Table accesses are accepted only inside the table window (specification, tables and the table window); outside it they get "retry".

A table write packet carries any number of bytes. Each byte becomes one entry of an eight-entry asynchronous FIFO into the pixel domain, where it is written with the SRAM's byte mask if the window is open, and refused otherwise. The status byte reports the pixel domain's result: "done" once every entry of the packet has been written, "retry" if any was refused or the FIFO had not drained in time. A byte written to the zone or band sums, or to 0x7C00-0x7FFF, is "bad address" and is not queued.

A table read packet carries one to four data bytes within one 32-bit word. The node reads the word through a handshake into the pixel domain and fills the data bytes from it. If the word is not back before the first data byte leaves the node, or the window is closed in the pixel domain, the status is "retry" and the data bytes are zero. A table read packet gets "retry" while the handshake of an earlier table read is still returning. That handshake keeps the next table read from being served for 6 ring clocks from the earlier packet's first data byte, and for up to 4 more while a read of ``u_band_mem`` waits for the scaler.

Statistics
----------

At each frame start the pixel domain takes a snapshot (specification, frame statistics) and passes it to the ring domain by a four-phase handshake. The ring domain copies all status registers in one clock. A snapshot that arrives while a read packet addressed to us is passing through the node waits until that packet has ended, so one packet always reads one snapshot.

Where requests meet
===================

================================================== ===========================================================================
Case                                               Outcome
================================================== ===========================================================================
Table write or read against video reads             Cannot meet while ``RUN`` is high: outside the window the access gets "retry" and nothing is written, and inside it no pair is in stages 1 to 9. While ``RUN`` is low the output is black and a table access may take a port from the pixel path.
Table write entry reaching the pixel domain after   The entry is refused, not written, and the packet's status is "retry".
the window closed
Table read after a table write whose entries are    The read is served only once the FIFO is empty, so it returns the written bytes.
still in the FIFO
Commit against frame start                          Applied at this frame start or the next, as the synchronizers fall, and always as a whole.
Staging write while a commit is pending             "retry", nothing written.
Snapshot against a status read                      The snapshot waits for the end of the packet; the read sees one snapshot.
Ring read of ``u_band_mem`` against the scaler's    The scaler goes first; the ring read waits for a free clock of the port, and gets "retry" if the scaler's reads hold the port past its deadline (possible only while ``RUN`` is low and video runs).
gain-set read
Host write to gain set A against the controller     Cannot meet: the controller runs only outside the window.
Frame start against a running frame controller      The controller stops, gains and set in use are kept, overrun bit set (specification, frame controller).
Host write to the set in use                         Applied from the next line that reads it; the host should write only while ``RUN`` is low or to the set not in use (``STATUS`` bit 1).
================================================== ===========================================================================

Resets and handshakes
=====================

Both resets are asserted asynchronously and released through a synchronizer in their own domain. The minimum length of each is 200 ns (four cycles of both clocks). Registers that hold data behind a crossing (staging, read data, snapshot) have no reset, except the B stepping's staged ``GUARD_MARGIN``, which clears at the first ``ring_clk`` edge after the ring domain's reset is released. In S-A1 the active ``VS_LOW`` clears at the first rising edge of ``pix_clk`` while the pixel reset is asserted, which the minimum length covers.

================ ================================ ================================================================================
Handshake        Reset, phase                     Outcome
================ ================================ ================================================================================
Commit           ring reset, request up           Request withdrawn. If the pixel domain had already copied at a frame start the commit took effect, else not. Staging is kept, so committing again is safe. In the B stepping a frame start up to three pixel clocks after the reset is asserted may still copy the commit, and it finds ``GUARD_MARGIN`` as written, because the staged margin clears only after the reset ends: the commit is applied whole or not at all. The staged margin then reads 0, and a host that commits again writes ``GUARD_MARGIN`` first.
Commit           ring reset, acknowledge up       Request withdrawn; the pixel domain drops its acknowledge. The commit took effect.
Commit           pixel reset, any phase           Acknowledge withdrawn and active settings reset; the ring domain sees its copy of the pixel reset and withdraws the request. Settings are at reset values.
Table write      ring reset, any phase            Packet ends, both FIFO pointers clear. Bytes already written stay written.
Table write      pixel reset, any phase           Both FIFO pointers clear; the packet's status is "not ready".
Table read       ring reset, any phase            Request withdrawn; the pixel side completes and drops its acknowledge.
Table read       pixel reset, any phase           Acknowledge withdrawn; the packet's status is "not ready".
Snapshot         ring reset, any phase            Acknowledge withdrawn; a pending snapshot is copied again after the reset.
Snapshot         pixel reset, any phase           Request withdrawn; the ring domain keeps its last copy and drops its acknowledge.
================ ================================ ================================================================================

After a pixel reset the video output is blank (``vout_de`` low) until the input has passed the pipeline, ``RUN`` is low, the table window is open and the active settings hold their reset values. After a ring reset the video runs on as before and the ring answers from the next packet on.
