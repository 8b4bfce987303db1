=================
Integration notes
=================

Morlaix-PLC is delivered as one hard block with nine SRAMs inside. These notes say how the chip places it, clocks it, resets it, feeds it and times its ports. The ports and registers are in the interface specification.

Placement and pins
==================

The block is a 2:1 rectangle, long east-west, with the pixel path running west to east through its middle. Pins sit on three edges:

======================================================= ==========================================================
Pins                                                    Edge
======================================================= ==========================================================
``vin_*``                                               west, centred on the spine, next to the WRGB converter
``vout_*``                                              east, centred on the spine, toward the panel-link encoder
``ring_*``, ``test_mode``, ``scan_en``, ``scan_*``      south, below the gap between ``u_band_mem`` and ``u_curve_mem``
``pix_clk``, ``ring_clk``, ``pix_rst_n``                southwest corner
supplies ``vccd1``, ``vssd1``                           west and east ends of the met5 straps
======================================================= ==========================================================

Signals use met1 to met4 inside the block. The chip routes over it on met5 only where the straps leave room, and must not cross the SRAMs on met4.

Clocks and resets
=================

``pix_clk`` (83.2 MHz) and ``ring_clk`` (20 MHz) come from the clock generator at the southwest corner and are asynchronous to each other. In the scan modes both run at 25 MHz from their own pins. Each reset is active low, may be asserted asynchronously and must be held for at least 200 ns. The block synchronizes the release in each domain itself, so the chip needs no reset synchronizer of its own. Either reset may be applied alone; the specification says what each does.

Port budgets
============

All budgets count from the mean clock arrival at the block's registers, in mode ``func`` at the slow corner.

=============== ======================================== ==============================================
Ports           Budget outside the block                  Drive and load
=============== ======================================== ==============================================
``vin_*``       input delay 4.8 ns of 12.019 ns          driven by ``sky130_fd_sc_hd__buf_4``
``vout_*``      output delay 6.0 ns                      20 fF
``ring_in_*``   input delay 22.5 ns of 50 ns             ``sky130_fd_sc_hd__buf_4``
``ring_out_*``  output delay 22.5 ns                     10 fF
clocks                                                   driven by ``sky130_fd_sc_hd__clkbuf_8``
=============== ======================================== ==============================================

The pixel latency is eleven clocks for every pair, so the syncs stay aligned with the data at the panel link.

Video timing
============

The block needs at least 40 clocks of horizontal blanking after each line, 1,100 clocks from the last active pair of a frame to the next rising edge of ``vin_vs``, and 100 clocks from that edge to the first active line. The full-size raster at 72 Hz meets all three with a wide margin.

Bring-up
========

After a pixel reset the output is black and the table window is open. The host loads the four current tables, the code curve, the controller curves and gain set A over the ring, writes the settings, sets ``RUN`` in ``CONTROL`` and writes ``COMMIT``. Scaling starts at the next frame start. Our ring node answers to node address 1 and adds eight ring clocks to the ring's latency.

Power
=====

The grid is fed at the west and east ends of the met5 straps. The static drop budget of 3% per rail is the block's own; in the chip the drops of the chip grid and the block add, so the chip's share must be taken from the chip budget.
