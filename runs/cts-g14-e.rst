SRAM read data beside the macros (cts-g14-e)
============================================

Each SRAM ``dout`` pin allows 27.56 fF, so every one must drive a capture flop within 100 um or a
buffer at the pin. In cts-g14-b the capture flops lay up to 1.2 mm from their SRAM, and repair had
put a buffer or an inverter on most ``dout`` pins, a few of them just over 100 um away.

Rule
----

The floorplan check now fails where any cell on a ``dout`` pin lies more than 100 um from it
(distance between pin centres along x and y). On the placed cts-g14-b it fails::

    MISS u_current.u_table_r.u_macro/dout1[21] drives u_current.s3_word_b\[53\]$_DFF_P_ at 112 um, over 100
    MISS u_frame_ctl.u_curve_mem.u_macro/dout0[0] drives rebuffer14499 at 101 um, over 100
    MISS u_frame_ctl.u_gain_mem.u_macro/dout1[1] drives rebuffer12067 at 111 um, over 100
    MISS u_frame_ctl.u_gain_mem.u_macro/dout1[2] drives rebuffer1160 at 102 um, over 100
    check_floorplan: 4 misses

Fix
---

Ahead of the first placement, the placement script finds each port's capture flops by query (the
flops whose D pin a ``dout`` pin reaches, directly or through buffers and inverters) and fences them
in regions beside the ``dout`` pins, four bits to a region, eight rows deep and outside the halo.

The first try fenced every port that way. The ports that face the edge channels (port 1 of every
macro) then had their flops in the channel, and the paths behind them grew by up to 1 ns, the worst
being the code curve into stage 10 (``u_scaler.s9_word_b[29]`` to ``g_subpixel[7]``, -0.976 ns
after placement). Those ports now get a ``buf_6`` in the region at each ``dout`` pin instead, held
under dont_touch because repair took them out otherwise, and their flops stay with the logic in the
spine. The ports that face the spine keep their fenced flops.

============================  ======  ========================================
Ports                         Bits    Placed beside the pins
============================  ======  ========================================
Facing the spine (port 0)     224     capture flops
Facing the channel (port 1)   254     one ``buf_6`` each
============================  ======  ========================================

Figures
-------

The farthest cell on a ``dout`` pin now lies 59 um from it after placement and after routing, where
the placed cts-g14-b had 112 um.

=======================================  ==========  ==========
Figure                                   cts-g14-d   cts-g14-e
=======================================  ==========  ==========
Setup WNS after placement (ns)           -0.163      -0.193
Setup WNS, extracted, func (ns)          +0.644      +0.517
Hold WNS, extracted, func (ns)           +0.104      +0.094
Overflow, DRC, antennas                  0, 0, 0     0, 0, 0
=======================================  ==========  ==========

The clock tree was still that of cts-g14-b. On its estimate the tree stage read 3.872 ns of
insertion and 0.789 ns of skew, and a routed slew of 0.70 ns at four ``zr`` registers, whose gate
had kept its placed position far from them (fixed in cts-g14-f).
