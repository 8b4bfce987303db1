Closing sign-off of both revisions (signoff-full6, signoff-b3)
==============================================================

``signoff run signoff/morlaix.toml --record`` on the base of flow13 and ``signoff run
signoff/morlaix_b.toml --record`` on its ECO, eco9, side by side at commit 04a1640. Each took about
45 minutes. Both gave SIGNOFF PASS::

    SIGNOFF PASS morlaix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS morlaix_b: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures are in ``runs/signoff.csv``, which the release run compares against.

=================================  ===================  ===================
Figure                             base (full6)         B stepping (b3)
=================================  ===================  ===================
Setup slack at ss (ns)             +0.352               +0.352
Hold slack at ff (ns)              +0.074               +0.074
Clock latency, pix_clk at ss (ns)  2.923                2.923
Clock skew (ns)                    0.242                0.242
Port skew (ns)                     0.146                0.147
Clock-pin slew at tt (ps)          121                  121
Static IR drop                     0.563%               0.563%
Power on the workload (mW)         128.4                128.4
DRC markers                        0                    0
Antenna nets                       0                    0
Line / branch coverage             100% / 99.76%        100% / 99.77%
Mutants caught, all / control      90% / 95%            90% / 95%
Synthesized cells                  31,797               32,117
Placed cells                       45,582               45,679
Die (um)                           3,361.56 x 1,680.78  3,361.56 x 1,680.78
=================================  ===================  ===================

The B stepping's ``frozen`` check: 188 cells added, 91 removed, none moved or resized, 436 nets
rerouted, and no change to placement, clock tree, ports or pins.

The five worst setup paths at ss in ``func`` are the same in both::

    +0.352  u_scaler.s9_word_a[31]   ->  u_scaler.g_subpixel[1].u_subpixel.sum[19]   (code-curve word, stage 9 to 10)
    +0.356  u_scaler.s9_word_a[31]   ->  u_scaler.g_subpixel[1].u_subpixel.sum[18]   (code-curve word, stage 9 to 10)
    +0.391  u_scaler.s9_word_a[3]    ->  u_scaler.g_subpixel[1].u_subpixel.sum[16]   (code-curve word, stage 9 to 10)
    +0.404  u_load_acc.band_word[1]  ->  u_scaler.u_gain_fetch.difference_low[13]    (band sum to the row gain fetch)
    +0.411  u_scaler.s8_frac_a[2]    ->  u_scaler.s9_code_frac[1][15]                (total gain fraction, stage 8 to 9)

The worst hold path at ff is ``vin_data[42]`` to ``u_video_in.s1_data[42]`` at +0.074 ns in all three
modes of both revisions (the input port to the stage 1 register).

The guard's stage 7 path, which runs through the new compare in the B stepping, is not among the
21 paths that sign-off reports at ss, so it has more than +0.352 ns there. The flow reads it at
+0.310 ns in the base and +0.144 ns in the B stepping (ECO record eco-b1), about 0.17 ns more
pessimistic than sign-off.

Notes from the runs that are not misses: the ``rtl`` check rests 257 of 14,600 compare points
(address bits of the code memory) on 20,000 random cycles rather than a full proof, the SRAMs'
power and timing are estimates from their typical views, and glitch power is left out.
