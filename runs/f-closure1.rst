F grade: closure by class (f-closure1)
======================================

After the trial (run record f-trial1) the failing classes were fixed at their causes in F's own
sources (``rtl_f/``, each file replacing S-A1's module of the same name or adding a new one), the
clock tree rules were made F's own (run record f-clock1), and the repair got a setup margin last. The
figures below come from F's flow on those sources and settings (``make f-gds f-clocks``, commit
d044cfb with F's utilization figure added), against the trial's, with the same endpoint report and classes
(``flow/endpoints.tcl``, ``flow/endpoint_classes.py``). The trial's layout had the base's tree rules
and spares, so its clock numbers differ too.

Synthesis gave 33,307 cells and 4,986 registers, against 32,784 and 4,703 in the trial. The new
registers are the code digits' delay line (160), the word copies (64), the wider stage 10 sum and
carry (48), the frame controller's registered ``start`` and its scale digits (11). The starting
utilization measured 46.3% by the floorplan (trial 46.3%), and F's own figure is 46.5%.

Fixes
-----

=====================================  ==============================================================
Class                                  Fix (file)
=====================================  ==============================================================
Stage 10 carry-save tree               ``s9_word_a`` and ``s9_word_b`` each get a copy, so one register
                                       feeds two subpixels; the tree takes 15 radix-4 Booth rows in
                                       six 3:2 levels, where S-A1's took 26 rows in seven; the code's
                                       digits are formed from ``stage_code[7]`` and registered at
                                       stages 8 and 9, and all sign-extension constants ride in the
                                       first slope row (``pixel_scaler.sv``, ``scaler_subpixel.sv``,
                                       ``scaler_booth_tree.sv``)
Frame controller                       ``total``, ``remaining`` and ``drop`` clear from ``clear``, a
                                       registered copy of ``start``, since their first load comes 18
                                       clocks later; the product as 9 Booth rows in four 3:2 levels
                                       and a Kogge-Stone final add, with the scale's digits formed
                                       ahead of its register (``frame_ctl.sv``, ``booth_digits.sv``,
                                       ``booth_product.sv``, ``booth_multiplier.sv``,
                                       ``prefix_adder.sv``)
Products of stages 4 and 5             stage 4 sums each pixel's four currents and the pair in carry-save
                                       form with prefix adders at the end; stage 5 stays S-A1's, since
                                       none of four Booth forms was faster there by synthesis
                                       (``current_est.sv``, ``carry_save_tree.sv``)
Band and zone interpolation            ``wy`` and the band ramp as Booth products, the band sum and the
                                       differences as prefix adds, each interpolation one carry-save tree
                                       of Booth rows and the gain with a prefix add
                                       (``scaler_gain_fetch.sv``, ``scaler_lerp.sv``,
                                       ``booth_carry_save.sv``)
Total gain into ``u_code_mem``         none in the RTL
Guard loop and hysteresis              none; the guard and its proofs are S-A1's
Stage 11 final add and dither          none
Repair                                 0.1 ns setup margin at the tree and route stages
=====================================  ==============================================================

Before and after
----------------

Placed timing at ss, ideal clocks, scan flops, gates, OCV and uncertainty in:

====================================  =====================  =====================  =====================
Class, placed                         Trial                  F, first sources       F, final sources
====================================  =====================  =====================  =====================
Stage 10 carry-save tree              40 at -0.653 ns        1 at -0.015 ns         22 at -0.585 ns
Guard loop and hysteresis             16 at -0.461 ns        15 at -0.134 ns        18 at -0.198 ns
Total gain into ``u_code_mem``        4 at -0.477 ns         0                      0
Products of stages 4 to 6 and 9       7 at -0.223 ns         6 at -0.228 ns         7 at -0.243 ns
Band and zone interpolation           1 at -0.027 ns         0                      0
Frame controller                      1 at -0.038 ns         0                      0
All                                   69, total -17.33 ns    22, total -2.15 ns     47, total -9.89 ns
====================================  =====================  =====================  =====================

The first sources are F's as they stood when the closure steps below were judged. The final ones add
a wire inside ``booth_carry_save`` that the products' proof cuts at, which changes no function but
gives the synthesis another netlist, and with it another placement. Stage 10's word registers then
landed further from the subpixels: its worst placed path went from -0.015 to -0.585 ns, 0.044 ns over
the 5% of the period that we route at. We routed the final sources all the same, since the tree
stage's repair took stage 10 to +0.36 ns on both, and the classes after routing moved by less than
0.2 ns between the two.


Routed, with the route stage's extraction at ss, endpoints within 0.6 ns of the period:

====================================  =====================  =====================  =====================
Class, routed                         Trial                  F, first sources       F, final sources
====================================  =====================  =====================  =====================
Stage 10 carry-save tree              173, worst +0.140      67, worst +0.368       55, worst +0.356
Frame controller                      19, worst +0.081       11, worst +0.316       8, worst +0.260
Products of stages 4 to 6 and 9       24, worst +0.132       23, worst +0.079       29, worst +0.293
Total gain into ``u_code_mem``        16, worst +0.150       16, worst +0.228       16, worst +0.265
Band and zone interpolation           30, worst +0.214       30, worst +0.264       26, worst +0.177
Guard loop and hysteresis             34, worst +0.223       27, worst +0.198       17, worst +0.352
Stage 11 final add and dither         21, worst +0.245       4, worst +0.468        9, worst +0.377
Pixel input, SRAM reads, outputs      0                      0                      0
All                                   317, worst +0.081      178, worst +0.079      164, worst +0.177
====================================  =====================  =====================  =====================

There is no global route overflow. The final layout's hold slack by the route stage is +0.106 ns at
global route and +0.045 ns after detailed routing, which sign-off reads at the fast corner with its own
extraction.

The worst routed path of the final layout is the stage 4 gain product, ``u_scaler.u_gain_fetch.bgr[10]``
into ``u_scaler.s4_gain_a[8]`` (27 cells), in ``pixel_scaler``, which F leaves to synthesis. On the
first sources it was the stage 5 pair load, ``u_scaler.s4_gain_a[7]`` into ``u_current.s5_load[18]``,
where the gain crosses from the scaler's region to the current estimator's.

Steps on the way
----------------

We judged each step on F's own placement, which changes little once the sources are fixed, by
running the tree and route stages again from the same spares database.

==============================================  ==============  ============  ================
Tree and repair settings on F's placement       Setup, routed   Insertion     Pin slew at tt
==============================================  ==============  ============  ================
F's tree rules, base's repair                   -0.010 ns       3.188 ns      155 ps (miss)
retry sizes 12 and 16 only                      -0.010 ns       3.178 ns
repair with a 0.1 ns setup margin               +0.235 ns       3.137 ns      157 ps (miss)
leaf slew aim 0.13 ns                           +0.079 ns       3.261 ns      130 ps
==============================================  ==============  ============  ================

The leaf trees built to the base's 0.15 ns aim left one to four leaves at 155 to 157 ps at tt, and
trees kept at 20 sinks a cluster were among them. With a 0.13 ns aim every pin came to 130 ps or
less, but the skew at ss grew from 0.34 to 0.535 ns (the limit is 0.6 ns, the aim 0.4), and that
skew took 0.16 ns of the setup margin back. F's tree then reads 3.261 ns of insertion at ss, under
F's 3.4 ns.

After the release run
---------------------

The layout above passed every check of sign-off but two slew limits of the clock tree and its record
(signoff-release6). The tree's fix (run record f-clock1) moved the routed figures little: setup +0.402
ns and hold +0.058 ns at sign-off, 118.9 mW on the workload, 32,631 cells synthesized (f-record3).
