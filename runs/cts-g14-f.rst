pix_clk tree within its limits (cts-g14-f)
==========================================

This run rebuilds the pix_clk tree on the placement of cts-g14-e. The trunk still runs from the
southwest pin up the west channel and along the spine to the middle of the die, and a balanced tree
splits east and west and then to four taps in each half. The tree builder makes the leaf trees below
the eight taps and the whole ring_clk tree. All figures are at ss_100C_1v60 in the func mode, from
the clock check on the tree stage (placement estimates) unless marked as routed.

Causes
------

Three things made the old tree slow and uneven:

- One inverter drove both halves of the die at the root (1.7 mm of wire) and one drove all four
  branches of each half (2.4 mm). Those two stages took 0.51 and 0.54 ns, and the taps were reached
  at 2.11 ns.
- The tap of an SRAM clock pin was chosen by a vote of its capture flops, and the tap of a sink by
  the larger of its two distances to a tap, measured in units of the tap spacing. A pin in the edge
  channel is farther from every tap in y than in x, so it went to the first tap of the list. The clock
  pins of ``u_gain_mem``, ``u_code_mem`` and ``u_table_b`` hung on taps 1.6 to 2.1 mm away, and their
  leaf trees took up to 1.7 ns, to which every other tap was then padded.
- The delay cells that even out the taps were placed by latencies read on global routes, which read
  0.2 to 0.35 ns later than extraction, and not the same amount on every tap.

Fixes
-----

- Every branch of the balanced tree has its own ``clkinv_16`` at the node where it starts, and a tap
  cell at its far end. The root gets one more cell only where the count of stages would invert the
  clock (here it does not: three trunk stages, two branch stages and the tap make six).
- Sinks go to the tap with the smallest sum of the two distances, which breaks those ties. An SRAM
  port whose capture flops are fenced beside it (see cts-g14-e) hangs on the tap of most of them,
  and the ports that face the edge channel on the tap nearest their clock pin.
- The original of each clock gate moves to the middle of its own four registers, like its copies.
  In cts-g14-e it had stayed where placement put it, up to 800 um from them.
- Leaf trees may space their cells up to 800 um apart (450 before).
- The delay cells are placed by placement estimates with the clock layers, which agree with the
  clock check on the tree stage.
- The tree builder holds slew at register pins only. A gate whose clock pin is over 0.16 ns gets a
  larger driver, or, where the driver is already the largest, a copy of the driver that takes half of
  its loads. Twenty-two ring_clk gate copies on one ``clkinv_16`` had read 0.155 ns at tt_025C_1v80
  after routing.
- Routing repairs slew with a 15% margin. Without it, extraction left three data pins at 0.54 ns.

Steps
-----

====================================================  ==========  =======
Tree (pix_clk, tree stage)                            Insertion   Skew
====================================================  ==========  =======
cts-g14-e (old tree)                                  3.872       0.789
A driver for every branch, gates with their group     3.729       0.743
Sinks and SRAM pins on the nearest tap                3.332       0.240
Leaf cells up to 800 um apart                         3.200       0.229
Delay cells by placement estimates, gate drivers      3.201       0.230
====================================================  ==========  =======

The taps are now reached at about 1.75 ns. The largest leaf trees (1,090 and 883 sinks, with the
``zr`` and snapshot gates) take 1.2 ns, and the others are padded up to them. These settings were
tried and left out: a leaf slew of 0.22 ns (3.551 ns) or 0.12 ns (3.270 ns, and sink slews over the
limit), 16 taps (3.681 ns), eight registers to a gate copy (3.483 ns), clusters of 30 sinks
(3.340 ns), a leaf skew of 0.25 ns (3.155 ns, but 0.323 ns of skew) and trunk repeaters 1.5 mm apart
(3.192 ns, the same count of stages).

Routed results
--------------

The clock check on the routed layout::

    corner        mode     clock      sinks  insertion   earliest     skew  tree slew   pin slew
    ss_100C_1v60  func     pix_clk     3963      3.260      2.875    0.385      0.436      0.224
    ss_100C_1v60  func     ring_clk     585      2.224      2.012    0.211      0.309      0.150
    tt_025C_1v80  func     pix_clk     3963      1.919      1.692    0.227      0.278      0.134
    ff_n40C_1v95  func     pix_clk     3963      1.324      1.169    0.155      0.206      0.092

===========================================  =============  =============
Check (pix_clk, routed)                      cts-g14-b      cts-g14-f
===========================================  =============  =============
Insertion at ss (ns), limit 3.5              3.995          3.260
Skew at ss (ns), limit 0.6                   0.645          0.385
Worst clock pin slew at tt (ps), limit 150   270            134
ring_clk insertion / skew at ss (ns)         2.248/0.100    2.224/0.211
Setup / hold WNS, extracted (ns)             +0.401/0.083   +0.097/0.104
Cells / cell area (um2)                      43,440/        43,743/
                                             429,900        439,086
===========================================  =============  =============

Routing has no overflow, no DRC and no antenna fault, and the router's own slew, load and fanout
report on extracted wires is empty.

Sign-off
--------

``signoff run signoff/morlaix.toml --only slack,electrical,clocks`` on the final layout of this run
passed all three checks in every mode (4 minutes on 8 jobs)::

    PASS  electrical   28 of 28 items passed, 168 s
    PASS  slack        66 of 66 items passed, 169 s
    PASS  clocks       24 of 24 items passed, 257 s
    figures: period_ns=12.019 setup_slack_ns=0.27738 hold_slack_ns=0.10053
    port_skew/func/ss_100C_1v60/pix_clk pass 0.17912 ns (at most 0.5); 0 of 397 port registers over
    slew/func/tt_025C_1v80 pass 133.71 ps (at most 150), u_scaler.u_gain_fetch.zr[183]$_DFF_P_/CLK; 0 of 4530 pins over
    slew/func/ss_100C_1v60 pass 0 pins over; worst u_load_acc.u_band_mem.u_macro/addr1[2] 0.3335 ns (at most 0.5)

Sign-off reads a clock skew of 0.360 ns and a mean pix_clk latency of 2.924 ns at the slow corner.
Its other checks were not run here. Slack on paths through the SRAMs rests on their typical-only
views and is an estimate.

Open points
-----------

Insertion meets its limit but not the 3.0 ns aim, and skew is 15 ps under the 0.4 ns aim. Tap 5
(963 sinks around the guard) is the latest at routing, and its tree reads 0.06 ns later routed than
on the estimate while the others read up to 0.1 ns earlier. The setup margin fell to +0.097 ns, on
the path from ``g_subpixel[6]`` (tap 5, 3.276 ns late) to ``vout_data[66]`` (tap 8, 2.696 ns early
with the 5% derate), because two taps far apart share only the trunk. The ring_clk skew grew from
0.100 to 0.211 ns once its gate copies got faster drivers.
