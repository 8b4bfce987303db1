First synthesis of the full RTL (synth-g12)
===========================================

This is the first synthesis of all seven units at ``GAIN_BITS`` = 12, at the slow corner
(ss_100C_1v60) with the func mode constraints. Every register keeps its RTL name, ``inframe_guard`` is
kept as its own module with no constant across its border, and the SRAMs are black boxes from their
Liberty views.

Cells by unit
-------------

Combinational cells of the flat netlist are counted with the unit of the nearest register or macro
that they feed, so the split between neighbouring units is approximate. The guard count is exact,
since it is a module of its own.

===============  ======
Instance         Cells
===============  ======
``u_video_in``   736
``u_current``    2,428
``u_load_acc``   640
``u_guard``      2,510
``u_frame_ctl``  2,761
``u_scaler``     15,745
``u_ring``       2,912
top              563
total            28,299
===============  ======

The netlist holds 4,371 registers and 282,595 um2 of cells, against 2,279,368 um2 of macros.

Gain precision
--------------

The same RTL was built with only ``GAIN_BITS`` changed in the package, to find the width nearest the
planned 36,000 cells:

=========  ======  =========
GAIN_BITS  Cells   Registers
=========  ======  =========
10         25,467  4,229
11         26,866  4,292
12         28,299  4,371
13         29,489  4,450
14         31,229  4,528
=========  ======  =========

No width in the accepted range reaches 36,000 cells. 14 comes nearest, about 13% short.

Timing estimate
---------------

Synthesis estimates a miss of 1.74 ns at pix_clk, on the path from ``u_guard/step_setting[2]`` to
``u_guard/s6_shifted_negated[27]`` (the step shift and negation of stage 6). Its own report with ideal
clocks and fan-out wires gives -4.78 ns there. The placed design meets this path (see place-g12), so
the estimate was not acted on.

Not checked here: equivalence of the netlist with the RTL, and the other modes.
