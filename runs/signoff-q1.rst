Sign-off of release 1.3: base, B, C and S side by side (signoff-q1)
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 657a896, on the layouts built in the working
folder, ran the four sign-offs side by side (four cores each, three for C), our own checks on all
four layouts, the hand-off views and the comparison with release 1.2, then the proofs one after
another and the power split. It took 66 minutes in all, and the machine kept 11 GB or more free.

=============  ==============  ========  ==========  ============  ===========
Level          Result          Checks    Setup, ss   Hold, ff      Power, tt
=============  ==============  ========  ==========  ============  ===========
``morlaix``    SIGNOFF PASS    30        +0.422 ns   +0.095 ns     102.54 mW
``morlaix_b``  SIGNOFF PASS    30        +0.342 ns   +0.095 ns     102.59 mW
``morlaix_c``  SIGNOFF PASS    31        +0.342 ns   +0.095 ns     102.65 mW
``morlaix_s``  SIGNOFF PASS    30        +0.574 ns   +0.090 ns     102.11 mW
=============  ==============  ========  ==========  ============  ===========

The longest sign-off was C's (51 minutes), then the base's (40), B's (39) and S's (36). With
``--record`` the record check is not applicable, and ``runs/signoff.csv`` gained S's rows. The
base's, B's and C's rows did not change.

S's other figures from sign-off: die 4.763 mm2, 31,214 cells synthesized, clock-pin slew 142.7 ps
at tt, port skew 0.120 ns, static drop 0.48% (8.7 mV), DRC 0, LVS clean, no antenna net, coverage
100% of lines and 99.75% of branches, mutants 28 of 30 and 19 of 20 (90% and 95% by the bench
alone), and all three faults caught by the bench (the SRAM gate's delayed deselect, release 1.1's
dither matrix read and the guard without hysteresis).

Own checks
----------

Every own check passed on every level but one step, S's proof, which we stopped (below).

======================================  ===============================================================
Check                                   Result
======================================  ===============================================================
``clocks``, ``-b``, ``-c``              3.316 / 3.315 / 3.315 ns insertion and 0.479 ns skew at ss
``s-clocks``                            3.487 ns insertion, 0.313 ns skew at ss, 143 ps pin slew at tt
``xcheck``, ``s-xcheck``                78 passed each, on the RTL and the synthesized netlist
``scan-sim``, on each final netlist     16 chains shifted through on base, B, C and S
``targets``, ``s-targets``              6 passed each; S 54.9% at the start, 2.3723:1
``spare-reach``                         base, B, C 375 beyond 300 um (reported); S farthest 257.5 um
``spare-reach-selftest``                the base held to 300 um fails, naming a register 900.8 um out
``targets-selftest``                    each level's figures fail on the other's layout
``floorplan-selftest``                  the spare stage's rules fail on the other level's outline
``release-compare``                     base, B and C: DEF same, GDS same on 52 layers
``release-compare-selftest``            the base given as B fails on its DEF and 26 layers
``views``                               all four levels written and read back
``eco-equivalence``, ``eco-c-``         EQUIVALENT, two steps each, in seconds
``power-split``                         full-raster estimate 111.3 / 111.4 / 111.5 / 110.8 mW
======================================  ===============================================================

S's proof was first set up as the layout netlist straight against the RTL, with the synthesis
stages as hints. It had no verdict after four minutes of its hour, and we stopped it, so the run
ended with exit status 2. The proof now runs in two steps, as the steppings' do: S's synthesis
against the C stepping's RTL, then S's layout netlist against its synthesis with registers paired.
Run alone on the same layout right after (``make s-equivalence``), both steps were EQUIVALENT, in
14 seconds together.

``make release-build`` found release 1.2's layouts already built in ``build/release12`` from
commit 0579508, so it did not run here. The comparison read them.

S's hand-off views give at ss a pix_clk insertion of 2.992 to 3.298 ns at the model's pins and a
func setup slack of 0.355 ns on the views' own parasitics, close to the route stage's estimate.
