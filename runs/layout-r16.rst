Release 1.6 layouts: every level on the mended RTL (layout-t1, layout-r1 to layout-r3)
=====================================================================================

The mends of the frame start, the four-byte packet and the FIFO reset (design review W1 to W3) change
the RTL of every level, so each was laid out again: the base, S and F by their flows, B by the ECO on
the new base, C and S-A1 by their metal-only changes on the new B and S. S-A1's did not go through
on the last of them. The scripts had been tuned on
the old netlists, and four of them needed a change before the new ones went through (W6 to W9).

Trial (layout-t1)
-----------------

A worktree with the guard, scaler, sums and snapshot mends alone went through the base's flow. It
placed at -0.366 ns (three endpoints in stage 9, ideal clocks), then the tree stage stopped::

    cts: clock_tap_3_clock latest register at 3.568 ns before delay cells, 790 sinks
    cts: clock_tap_5_clock latest register at 3.676 ns
    Error: cts.tcl, 744 key "_000000000000bdd3_p_odb__dbNet" not known in dictionary

Tap 8 held SRAM gates and no register, so the SRAM padding found no latest register for it. With
such a tap held to the clock's latest register, F's rebuild of late leaf trees and F's last pad by
the tap's own inverter, the base's estimate fell from 3.676 to 3.423 ns and the routed tree read
3.377 ns insertion and 0.288 ns skew at ss, but 157 ps of pin slew at tt on a gate copy of eight
registers (``u_ring.u_active`` settings). F's trial routed at 3.448 ns and 0.604 ns skew, over its
3.4 ns and the 0.6 ns limits. Its latest registers were the guard's, under the guard settings'
``clkinv_16`` leaves; without that rule, which only the base's B stepping needs, F routed at 3.348 ns.

First builds (layout-r1)
------------------------

With gate copies of seven and larger leaves for slow pins on the base and S, and the guard leaves'
rule on the base alone, the base and S met every clock limit. F read 3.508 ns: its tap 3 tree tried
at 16 sinks a cluster came out at 3.045 ns, and the rebuild at that size at 3.281 ns. The tree stage
now keeps the last try where it was the best and builds again a rebuild that comes out more than
0.05 ns after its try. F then met its clock limits but routed 23 ps short on the guard's loop::

    -0.023 u_guard/step_last[1]$_DFF_PN0_ u_guard/gain[2]$_DFFE_PN1P_
         0.466 ... u_guard/u_step/_097_/Y (sky130_fd_sc_hd__nor4_1)

The gates of the step decision were under ``dont_touch`` (the B stepping's borders), so repair could
not size them. A trial of sizing on the routed database by drive alone made it worse (-0.266 ns:
``fa_2`` to ``fa_4`` took 1.14 ns on its falling carry), and a trial that kept only sizes that
gained on the extracted wires ended at -0.054 ns once the cells were placed and routed again; both
were dropped. F lets its guard's submodules go (``guard_borders_kept 0``) and routed at +0.410 ns.

The C change took spare group g08, whose inverter output had no access point among the new wiring
(``DRT-0073``). ``make eco-c`` now plans again without such a group and took g28 on the second try.

S-A1's plan found none of the gate shapes it matched on S's old netlist: no inverter on the
registered sync, two nets shared by the CONTROL bits' next-state gates (the address select and its
inverted copy), an ``o22ai`` where an ``o2bb2ai`` had taken the read select, and a read register whose
``o22ai_1`` could not reach the ring node's group. The active bit's group lies 600 um from the frame
start's, and no chain of free buffers reached it: the last lay 312 um short, past the reach of a
``buf_2`` (0.064 pF at 0.5 ns). The plan now takes a spare inverter for a missing inverted copy,
picks the select pair, reads S's kept register read select (``kept_nets``), places the read-back
beside the stage 2 data register, relays by the shortest chain of buffers, delay cells and inverter
pairs (``inv_2`` reaches 0.068 pF), and chooses the frame start's group among those the active bit
reaches. The first round's route left one met3 spacing violation on g03's rejoined tie net, and the
second round, without g03, routed clean.

Second builds (layout-r2, commit 100b6c4)
-----------------------------------------

With these changes all six went through: base +0.412 / +0.104 ns (setup at ss / hold at ff on
extracted wires) and 3.390 / 0.414 ns (insertion / skew at ss); B 234 cells added and 121 removed;
C on g28; S +0.380 / +0.108 ns, 3.269 / 0.528 ns; S-A1 with 19 spare cells and 40 nets in its
second round (g03's rejoined tie net broke a met3 spacing rule in the first); F +0.410 / +0.109 ns,
3.233 / 0.317 ns. Their sign-off (started as signoff-r16a) found two faults before it was stopped:

- F's ``rtl`` check paired the new RUN and DITHER registers wrongly (98 registers differing, four
  unpaired). Sign-off's reader makes an unpacked array of single bits with a reset into one vector
  numbered from 0, so its ``stage_run[2]`` was the netlist's ``stage_run[4]``. The pipes are now
  packed vectors ``[10:2]``, which every tool numbers alike. This changed the RTL of every level.
- C's ``equiv`` check left the stage 8 gain products undecided (12 registers, 15 SRAM address
  pins): C's synthesis builds those multipliers otherwise than the base's, whose cells C's layout
  keeps (418 cells in the base's cone of ``s8_frac_a[3]``, 387 in B's synthesis, 368 in C's).

B's scan check also failed there: the ECO lost the chain of three new flops behind a ``bufinv_8``
that its chain walk did not take for a buffer, and logged chain 8 three flops short. The walk now
takes ``bufinv`` and ``bufbuf``, and a flop on no chain stops the ECO.

Final builds (layout-r3, commit 6ba5ad4)
----------------------------------------

====================  ==========  ==========  ===========  ==========  ==================================
Level                 Setup, ss   Hold, ff    Insertion    Skew        Change
====================  ==========  ==========  ===========  ==========  ==================================
Base                  +0.182      +0.094      3.342        0.337       placed -0.355, 36 spare groups
B                                                                      226 cells added, 123 removed
C                                                                      g19, 11 nets rerouted
S                     +0.116      +0.092      3.369        0.428       placed -0.778, 40 spare groups
S-A1                                                                   not made, see below
F                     +0.218      +0.092      3.475        0.433       placed -0.003, at 10.818 ns
====================  ==========  ==========  ===========  ==========  ==================================

Setup and hold are the route stage's on extracted wires (global route: base +0.400, S +0.240,
F +0.327 ns, no overflow), insertion and skew our own clock check at ss (``make clocks``,
``s-clocks``, ``f-clocks``). S placed at -0.778 ns, past the 5% of the period at which we route,
and the global route's repair took it to +0.240 ns. F's insertion is 0.075 ns over F's own 3.4 ns
limit and inside the block's 3.5 ns: its largest tap (1,556 sinks, the guard's) came out at 3.299
ns on the rebuild estimate and 3.483 ns with its gates and slow-pin leaves, and every other tap was
padded up to it. The B stepping's ECO adds 13 registers (the margin's staging, taken and applied
copies and the ring reset's edge flop) against nine before, since the margin is now taken at stage
1 and applied at stage 6 like the guard's other settings.

S-A1's plan on this S stopped at the read-back::

    Error: eco_sa1_plan.tcl, 776 eco_sa1: read_next is beyond reach (0.0206 pF direct, 0.0023 pF
    before the patch, 0.0140 pF reach) and no chain of free relay cells reaches its sinks

The next-state gate of the stage 2 data register's bit 2 is an ``o22ai_1`` here, which reaches
0.014 pF, and the nearest spare group lies about 80 um from it, so no spare cell can take its
output and the read-back cannot be ORed into it without a cell that the change may not add. S-A1
is therefore not made on release 1.6's S, and it is left out of the release (README). Its scripts
stay in the tree and run at commit 0772e05 on release 1.5's S.

The digests of the five final layouts are ``tests/release/release16.digests``. The sign-off of the
five is runs record signoff-r16.

Not checked here: the hold and setup figures of B and C, which their sign-offs give, and the tt and
ff corners of the clock check, which ``make signoff`` runs.
