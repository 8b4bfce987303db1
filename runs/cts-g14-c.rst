Clock check sinks (cts-g14-c)
=============================

This run changes no layout. It measures the routed cts-g14-b again after a fault in the clock check
was fixed, so that the later tree runs start from the right figures.

Cause
-----

The clock check walked each tree from its port and counted every clock gate's own clock pin as a
sink, next to the flops and the SRAM clock pins. A gate copy drives its four registers one gate delay
after its own pin, so the tree builder hangs it about 0.35 ns ahead of them at the slow corner, and
the check took that lead for skew. In cts-g14-b the earliest pix_clk "sink" was a gate copy at 3.210
ns, while the earliest register sat at 3.350 ns.

Fix
---

Skew and insertion are now measured at the sequential sinks only: every flop clock pin and every
SRAM ``clk0`` and ``clk1`` pin, with a gated register counted through its gate. A gate's clock pin
stays a pin of the tree, so its slew is held to the constraints' limit at every corner and to
150 ps at tt_025C_1v80, like the sinks. The last column of the report is now the worst slew over the
sinks and the gates' clock pins.

The check also runs on the tree stage now (``make clocks-cts``), on placement estimates with the
clock layers of the routing. On cts-g14-b it read within 0.03 ns of the extracted figures, close
enough to judge a tree before routing it.

Figures
-------

pix_clk at ss_100C_1v60, func mode (shift and capture read the same):

=========================  ==============  ==============  ==================
Figure                     Old definition  New, extracted  New, tree estimate
=========================  ==============  ==============  ==================
Sinks                      4038            3963            3963
Insertion (ns)             3.995           3.995           4.027
Earliest sink (ns)         3.210           3.350           3.361
Skew (ns)                  0.785           0.645           0.666
=========================  ==============  ==============  ==================

The typical corner still misses on the same pins::

    MISS tt_025C_1v80 func: slew 0.270 ns at clock pin u_scaler.u_gain_fetch.zr\[83\]$_DFF_P_/CLK, over 0.150
    MISS tt_025C_1v80 func: slew 0.161 ns at clock pin u_ring.u_snapshot.u_capture_gate.u_cell_copy3/CLK, over 0.150

With the right sinks, pix_clk still misses both limits at the slow corner (3.995 ns against 3.5,
0.645 ns against 0.6). ring_clk reads 2.248 ns and 0.100 ns.
