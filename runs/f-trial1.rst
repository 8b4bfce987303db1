F grade: trial of F's function at 10.818 ns (f-trial1)
=======================================================

Before any RTL change, we took F's function as it stands (S-A1's sources, which are the C stepping's
RTL with ``VS_LOW``) through the base's flow at the 80 Hz pixel period. The level's settings
(``flow/settings_f.tcl``) then held only F's sources, the pixel period, and no dither net; the
floorplan, power grid, spares, clock tree rules and repair settings were the base's, in the base's
outline. ``make f-place``, ``f-cts``, ``f-route`` and ``f-clocks`` ran on 724d57f with the F level's
files as first written (committed in 4a77fb4 with the clock and spare settings added), and the
failing endpoints were listed by ``flow/endpoints.tcl`` and sorted into the closure classes by
``flow/endpoint_classes.py``.

Synthesis gave 32,784 cells and 4,703 registers (the base at 12.019 ns: 31,112 and 4,692). Its own
estimate, before any repair, read -3.98 ns. The floorplan put the starting utilization at 46.3%.

Placement
---------

Placed timing is at ss with ideal clocks, placement wire estimates, scan flops, clock gates, OCV
derates and the 0.36 ns setup uncertainty. Worst slack -0.653 ns, total -17.33 ns, on 69 endpoints.
The depth is the number of cells from the launching register to the endpoint.

====================================  =========  ========  =====  ===============================================
Class                                 Endpoints  Worst ns  Depth  Worst path
====================================  =========  ========  =====  ===============================================
Stage 10 carry-save tree              40         -0.653    17     ``s9_word_a[17]`` to subpixel 2 ``sum[12]``
Guard loop and hysteresis             16         -0.461    40     ``u_guard/s6_product[0]`` to ``gain[13]``
Total gain into ``u_code_mem``        4          -0.477    35     ``u_guard/s7_guard_gain[3]`` to the address
Products of stages 4 to 6 and 9       7          -0.223    37     ``u_current.s3_word_a[68]`` to ``s4_load_raw[16]``
Band and zone gain interpolation      1          -0.027    26     ``u_gain_fetch.bgr[3]`` to ``s4_gain_b[11]``
Frame controller                      1          -0.038    28     ``curve_word[0]`` to ``apl_step[6]``
Stage 11 final add and dither         0
Pixel input beyond stage 1            0
SRAM reads, output ports              0
====================================  =========  ========  =====  ===============================================

The worst path shows the plan's reading of stage 10. ``s9_word_a[17]`` leaves its flop at 0.67 ns
and reaches the first full adder at 2.95 ns, through seven buffers and inverters that fan it out to
40 gates of four subpixels. Then come seven ``fa_1`` levels of 0.89 to 1.17 ns each, and the sum
arrives at 10.61 ns against 9.96 ns required.

After the tree and routing
--------------------------

The tree stage's repair, aimed at 10.818 ns, took every class back to positive slack on estimates
(+0.269 ns). Routed and extracted by the route stage at ss, the layout kept +0.081 ns of setup slack
and +0.103 ns of hold, with no global route overflow and no DRC. The classes within 0.6 ns of the
period then were:

====================================  =========  ========  ===================================================
Class (routed)                        Endpoints  Worst ns  Worst path
====================================  =========  ========  ===================================================
Frame controller                      19         +0.081    ``operand[3]`` to ``product[15]``
Products of stages 4 to 6 and 9       24         +0.132    ``s8_frac_a[1]`` to ``s9_code_frac[3][13]``
Stage 10 carry-save tree              173        +0.140    ``s9_word_b[10]`` to subpixel 6 ``sum[17]``
Total gain into ``u_code_mem``        16         +0.150    ``u_guard/s7_guard_gain[3]`` to the address
Band and zone gain interpolation      30         +0.214    ``u_gain_fetch.data_from_b[1]`` to ``difference_low[13]``
Guard loop and hysteresis             34         +0.223    ``u_guard/gain_delayed[2]`` to ``s6_product[29]``
Stage 11 final add and dither         21         +0.245    subpixel 5 ``carry[16]`` to ``vout_data[53]``
Pixel input, SRAM reads, outputs      0
====================================  =========  ========  ===================================================

So the base's scripts alone close F's paths by repair, but with 317 endpoints inside 0.6 ns and the
worst at +0.08 ns, and the repair has to buy that margin with sizing and buffers across the scaler.

The clock tree did not close. With the base's tree rules the routed pix_clk insertion was 3.614 ns at
ss (skew 0.557 ns), over both F's 3.4 ns and the block's 3.5 ns. The deepest tap's leaf tree reached
3.576 ns before any padding, and whole ``clkbuf_16`` steps took four other taps past it.

Planned fixes
-------------

==================================  ==========================================================================
Class                               Fix
==================================  ==========================================================================
Stage 10 carry-save tree            a copy of the code-curve word for each pair of subpixels; radix-4 Booth
                                    rows, with the code's digits formed in the stage 2 to 8 delay line
Products of stages 4 to 6 and 9     Booth rows and a parallel-prefix final add where they cut depth
Frame controller                    its product as Booth rows with a prefix add; the clears from a registered
                                    copy of ``start``, so that the pixel input path ends at one flop
Band and zone interpolation         prefix add after the reciprocal product and in the interpolation
Total gain into ``u_code_mem``      left to repair and placement, since the address has its own margin
Guard loop and hysteresis           none in the RTL; the guard's proofs and the B stepping's submodule
                                    borders stay as they are
Stage 11 final add and dither       none; no dither net is held in F
Clock tree                          one trunk segment, a strong root for each leaf tree, and the last
                                    padding step sized to the gap (run record f-clock1)
==================================  ==========================================================================
