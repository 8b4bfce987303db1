Global placement at GAIN_BITS 12 (place-g12)
============================================

These runs take the synthesis of synth-g12 through the floorplan, the scan flop replacement, the power
grid, timing-driven global placement, scan stitching, repair and legalization. Timing is at the slow
corner with 5% derates, 10% on the SRAMs, 0.36 ns of setup uncertainty and ideal clocks. Hold is at
the fast corner, also with ideal clocks, so it says little before the clock tree.

First run (place-g12-a)
-----------------------

The first run closed to -0.134 ns. The worst 20 endpoints, by the units where their paths start and end:

===============  ===============  =====  ===========
From             To               Paths  Worst (ns)
===============  ===============  =====  ===========
``u_current``    ``u_guard``      7      -0.134
``u_guard``      ``u_scaler``     9      -0.128
``u_frame_ctl``  ``u_frame_ctl``  4      +0.192
===============  ===============  =====  ===========

The first group is the stage 6 product ``L * gd`` into ``u_guard/s6_product``. The second is the total
gain formed from ``u_guard/s7_guard_gain`` and latched by ``u_code_mem`` as its address. That path
spends about 3.2 ns in three full adders (1 ns each at this corner) and 1.5 ns of buffered wire from the
guard region in the middle of the spine to ``u_code_mem`` in the southeast corner::

    u_guard/s7_guard_gain[2]$_DFFE_PN0P_/Q (sdfrtp_1)        0.676
    _26737_/COUT (fa_1)                                      4.636
    _26738_/COUT (fa_1)                                      5.635
    _26754_/SUM (fa_1)                                       6.784
    max_length16429/X (buf_4)                               11.300
    u_scaler.u_code_mem.u_macro/addr1[1]                    11.684
    slack                                                   -0.128

Guard buffers outside the region
--------------------------------

When the core was put on the site grid, the floorplan check failed on the placed design::

    MISS guard cell u_guard/rebuffer11878 is not in the guard group
    MISS guard cell u_guard/rebuffer11880 is not in the guard group
    MISS 2 guard cells lie outside the guard region

Placement and repair name the buffers that they put into the guard after it, but add them to no
group, so the legalizer kept them out of the exclusive region. The placement script now adds every
such cell to the guard's group after the first placement and again after repair, ahead of
legalization. The check then passed, with every guard cell inside the region.

Before and after
----------------

================  ===========  ===========
Figure            place-g12-a  place-g12-b
================  ===========  ===========
Die (um)          3343.52 x    3345.26 x
                  1671.76      1672.63
Setup WNS (ns)    -0.134       +0.088
Setup TNS (ns)    -0.340       0.000
Hold (ns)         +0.011       +0.010
Cells             39,230       39,246
Cell area (um2)   382,377      383,047
Route overflow    0            0
================  ===========  ===========

The gain from -0.134 to +0.088 ns comes from a slightly different die and a new placement rather
than from a change aimed at these paths, so the two paths above should be taken as the ones with the
least margin (about 0.1 to 0.3 ns in place-g12-b). Both runs meet the goal of -0.60 ns.

Route overflow is from a trial global route on met1 to met4 with no clock tree (first routes short of
about 1,900 tracks, none left after its extra passes), so no soft blockages were put at the channel
mouths. The early sign-off run (constraints, exceptions and taps in all three modes) passed on
place-g12-b's DEF with the project's port entries for the scan ports and test modes.

Not checked: hold after a clock tree, routing, and timing in the shift and capture modes.
