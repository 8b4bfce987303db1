Layouts and sign-off of release 1.9 (signoff-r19)
=================================================

Release 1.9 keeps stage 8's products as a module of their own, so that B, C and S-A1, whose layouts
keep the products that the base and S mapped, can be proved equal to their own synthesis (design
review X5). The base and S were laid out again, B by its ECO on the new base, and C and S-A1 by their
metal-only changes. Each sign-off below is ``signoff run signoff/NAME.toml -j 4 --record`` on the
build of commit 7263470, at most three side by side and five minutes apart, with our own checks
run beside them. F's layout did not change and F was signed off again on the same build.

The undecided products
----------------------

In signoff-r18, sign-off's ``equiv`` (ABC's ``&fraig -x`` and ``&sat`` at 50,000 conflicts on the
miter of the final netlist against the level's synthesis) left 12 to 21 registers of stage 8
(``s8_frac_a``, ``s8_frac_b``) and 16 code-memory address inputs undecided on B, C and S-A1. Each
lies in the cone of one 14 x 14 bit product, which those layouts keep as the base or S mapped it,
while the stepping's synthesis, flattening the scaler with its neighbours, built it again otherwise
(418, 387 and 368 cells in one product's cone on base, B and C). Two multipliers of different
structure share no inner points for the fraig to merge, and the SAT step alone ran out of conflicts.

``scaler_total_gain`` now forms ``level * gain >> G`` in a module of its own, and the synthesis
script keeps the modules that ``kept_modules`` names, as it keeps the guard's. Both products are
the same 524 cells in the base's, B's, C's, S's and S-A1's synthesized netlists (``make
kept-modules``; its self-test fails on a copy with one cell a size larger and on one without the
module). The base synthesized to 31,694 cells against 31,281 before, since the two products no
longer share the decoding of the common gain, with the same cell area within 0.1%. F's scaler forms
its products in line, F's settings keep no module, and F's synthesized netlist and final DEF
(f401aaf663fd4d98) are release 1.8's byte for byte.

On B laid out on the new base, ``signoff run signoff/morlaix_b.toml --only equiv`` passed in 51 s
(the only failing item was the stale pending row), and on S-A1 in 48 s, where each had taken some
23 minutes to leave the cones undecided.

Layouts
-------

The base's first layout with the kept products failed our clock check: 43 registers at 0.230 ns of
pin slew at tt (limit 0.15 ns), all on a tap that drove them directly from some 350 um away with no
leaf tree, whose cell fine padding had sized down to ``clkinv_8`` to come nearest the target. Fine
padding now keeps no size that takes a register clock pin on the tap's own net past the pin slew aim
(0.21 ns at ss on placement estimates), and the tap keeps ``clkinv_16`` (design review Y1). F laid
out again with the rule gave its final DEF byte for byte. S's tree stage, run again from S's spares
database with the rule's line taken out of a scratch copy of ``flow/cts.tcl`` (29 December, 16:20),
wrote a DEF byte for byte S's with the rule (SHA-256 beginning cc946d1491054820), so the rule changed
no tap of S either: it took effect on the base alone.

Route stage, setup and hold at ss on the flow's extraction: base +0.373 and +0.083 ns, S +0.400 and
+0.096 ns. Our clock check at ss: base insertion 3.356 ns and skew 0.371 ns (``ring_clk`` skew
0.538 ns), S 3.397 and 0.261 ns, B and C 3.357 and 0.371 ns; no miss at any corner.

B's ECO on the new base adds 230 cells, removes 128, moves and resizes none, and reroutes 353 nets.

C's change now holds each net it drives against its driver's reach (flow/reach.tcl, the model of
S-A1's plan: Liberty reach at 0.3 ns of input slew and 0.5 ns of output slew, the pins' half
perimeter at 1.25 times the mean capacitance of met1 to met3, all at 1/0.85), and relays a target
beyond reach through the shortest chain of free spare buffers of other groups. On release 1.8's B
the check leaves g15 out (``dv_b[2]`` at 0.1123 pF against the ``mux2_2``'s 0.0601 pF) and relays
that net through g16's and g27's buffers (0.92 of reach at most). On the new B it takes g08, 74 um
from the adder inputs, relays ``dv_b[2]`` through g06's and g26's buffers and ``dv_b[0]`` through
g27's, and routes 17 nets; its worst leg, the ``inv_2`` driving ``dv_b[0]`` to g27, stands at 0.98
of its derated reach.

S-A1's plan stopped on the new S: both CONTROL bits' next-state gates read one net and no inverted
copy of it. The run bit's gate is an ``a32o`` whose B2 (``_06411_``) is the hold, the inverse of the
address decode, beside a copy of the register's output. The plan now tells from the gate's Liberty
function, with the register's output copies at either value and every other input low, whether
the one net holds the register, and takes a spare inverter of the ring group to make the decode from
a hold (design review Y2). The change then went through in one round: 15 spare cells in g13, g14 and
g36, the staging bit ``spare_g13_flop`` on the stage gate's leaf ``u_cell_copy22`` (2.165 ns at
ss), the active bit ``spare_g36_flop`` on the active settings gate's leaf ``u_cell_copy20`` (3.361 ns
at ss), chains 8 and 14 one flop longer (301 and 296), 32 nets made or touched, no antenna
violation.

Sign-off
--------

===========  ============  ======  =========  =========  ========  ===========  =========  =======  ===========
Level        Verdict       Checks  Setup ss   Hold ff    Power tt  Pin slew tt  Port skew  IR drop  Synthesized
===========  ============  ======  =========  =========  ========  ===========  =========  =======  ===========
morlaix      SIGNOFF PASS  30      +0.531 ns  +0.086 ns  103.9 mW  147.5 ps     0.318 ns   0.42%    31,685
morlaix_b    SIGNOFF PASS  30      +0.252 ns  +0.086 ns  104.0 mW  147.5 ps     0.316 ns   0.42%    31,624
morlaix_c    SIGNOFF PASS  31      +0.057 ns  +0.086 ns  104.0 mW  147.5 ps     0.316 ns   0.42%    31,689
morlaix_s    SIGNOFF PASS  30      +0.585 ns  +0.110 ns  105.2 mW  139.9 ps     0.110 ns   0.50%    31,550
morlaix_sa1  SIGNOFF PASS  31      +0.585 ns  +0.110 ns  105.2 mW  139.9 ps     0.110 ns   0.50%    31,509
morlaix_f    SIGNOFF PASS  30      +0.276 ns  +0.085 ns  120.7 mW  123.0 ps     0.206 ns   0.48%    32,971
===========  ============  ======  =========  =========  ========  ===========  =========  =======  ===========

Setup is at ss 100 C (F at 10.818 ns, every other level at 12.019 ns), hold at ff -40 C, power on the
bench's workload at tt; the figures are those of each run's ``report.json`` and of
``runs/signoff.csv``, which ``--record`` wrote. Every level reads line coverage 100% and branch
coverage 99.75% to 99.76%, 93% of all mutants and 100% of the control mutants caught, no DRC marker,
LVS match, no antenna net and no router violation. The checks that each verdict names not
applicable are ``rebuilt``, ``levels`` and ``record`` on all six, ``frozen`` on the base, S and F,
and ``faults`` on B. F's figures are signoff-r18's to the last digit shown.

B's first sign-off read a GDS left from the first B, made before the base was laid out again with
the tree rule: the flows were run by hand, and ``make eco-c`` remade B's database but not its GDS.
Its ``drc`` and ``lvs`` checks failed on the GDS (585,968 shapes of the database missing), every
other check passed (setup +0.252 ns), and C's own mask check failed on every base layer for the same
reason. B's GDS was written from its database and B signed off again; ``make eco-c`` now makes B's
GDS too.

Own checks
----------

Our own checks ran one after another on the same layouts, beside the sign-offs
(``make CHECK`` for each, from 03:16 to 05:15). They passed: ``kept-modules`` (524 cells in all five
synthesized netlists) and its self-test, ``clocks``, ``clocks-b``, ``clocks-c``, ``eco-checks`` (230
logic cells added, 128 removed, none moved or resized, limit 250; 13 new registers on existing
leaves and chains), ``s-checks``, ``sa1-own-checks``, the equivalence of B, C, S, S-A1 and F with
their synthesis (``eco-equivalence``, ``eco-c-equivalence``, ``s-equivalence``, ``sa1-equivalence``,
``f-equivalence``, all EQUIVALENT), ``xcheck``, ``xcheck-b``, ``xcheck-c``, ``formal-b``,
``fifo-reset``, ``views``, ``spare-checks-selftest``, ``mask-xor-selftest``, ``spare-reach`` and its
self-test, ``targets-selftest``, ``floorplan-selftest``, ``f-proofs``, ``scan-sim`` on the base's
final netlist and ``targets`` on its final DEF.

Two failed. ``f-checks`` fails on F's own insertion limit alone: 3.444 ns at ss against F's 3.4 ns
(the block's limit is 3.5 ns), at the zone memory's clock pin, as in signoff-r18. ``eco-c-checks``
failed its mask comparison, every base layer changed between B and C, since it read the GDS of
the first B (above). Run again on B's GDS made from its database (``make eco-c-checks``, 15:15 to 15:21 on 29 December), it passed: against the base, C counts the same 230 logic cells changed as B, its clock leaves, scan chains, scan shift and four-state reset pass, and the masks that differ from B are mcon, met1, via, met2, via2 and met3 alone.

The power splits (``make power-split`` on each sign-off's folder, ``s-power-split``,
``sa1-power-split``, ``f-power-split``) ran after the sign-offs and passed. Their full-raster
estimates, with pairs in 89.7% of the clocks against 71.2% in the workload (69.4% on F): base
112.8 mW, B and C 112.9 mW, S and S-A1 114.0 mW, over the 110 mW limit that holds on the workload,
and F 132.4 mW at 80 Hz against F's 122 mW goal. Each rests on typical-only SRAM views.

The release's layout digests (``tests/release/release19.digests``) were written from this build
with ``make release-digests RELEASE_DIGEST_BUILD=build RELEASE_DIGEST_COMMIT=7263470``.
