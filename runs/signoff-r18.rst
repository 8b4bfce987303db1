Layouts and sign-off of release 1.8 (signoff-r18)
=================================================

Release 1.8 mends two faults of the RTL that every level shares (design review X1 and X2), so every
level was laid out again and signed off again. Each sign-off below is ``signoff run
signoff/NAME.toml -j 4 --record`` on the build of commit 9237f78, at most three side by side and
five minutes apart, with our own checks run beside them.

The mends
---------

The table window followed the stage 1 copy of ``RUN``, so a frame start that applied ``RUN`` low
opened it while the last pairs of the frame before still read the code memory at stage 7. The
window now stays shut while stages 2 to 9 hold ``RUN`` high. The bench's new test
``table_write_behind_run_low`` (window run, 50 trials) failed on the RTL before the mend::

    ERROR 3061151.4 ns: pair in at cycle 254661 row 11: vout_data 6d9bc6c5ac1a46f1907b,
    expected 6d9bc6c5aca86c69f712

with 21 errors in all, every one on pixel A of a frame's last pairs, and passes on the mended base,
B, C, S-A1 and F benches.

The FIFO pop and the table read were gated by the pixel side's FIFO reset, which also clears the
pointers, so the gate raced them. The gate is gone: that reset now clears the table command flop and
the table read's wait flag too, and the ring side's second drained flag clears low. ``make
fifo-reset`` now skews each flop group's reset 0.3 ns early and late under either reset alone:

=========================================================  ================  ===============
Trials                                                     before the mend   after the mend
=========================================================  ================  ===============
ring reset alone, pixel side skewed (144)                  24 fail           0 fail
pixel reset alone, ring side skewed (144)                  15 fail           0 fail
=========================================================  ================  ===============

A trial with the wait flag back on the pixel reset failed 72 times (a read left waiting), and one
with the drained flag clearing high failed the 15 pixel-reset trials again.

Layouts
-------

The base, S and F were laid out by their flows, B by its ECO on the new base (229 cells added, 122
removed, none moved or resized, 349 nets rerouted) and C by its metal change on the new B (group
g15, 93 um from the adder inputs, 11 nets rerouted). Route stage, setup and hold at ss on the flow's
extraction: base +0.068 and +0.110 ns, S -0.091 and +0.109 ns (one path, ``s4_gain_a`` to
``s5_load``), F +0.145 and +0.092 ns.

On S laid out from the mended RTL with release 1.7's settings, S-A1's plan took a frame group 215 um
from the frame-start register, the nearest that the active bit reached, whose mux drove 204 um at
90% of its reach, and the registered sync's branch to it climbed to met4, which the route check
refuses. With a spare group on the frame-start register, the active bit needed four ``buf_2`` and
inverter legs of up to 221 um across the 600 um from the ring node, and the rejoined tie nets of
two groups redrew a junction in each of four rounds. S now puts a group on the frame-start register
as well, each group's buffer is a ``buf_8``, and a tie net may redraw a junction on met1 to met3. A trial
that counted every leg at 0.33 fF for each um between its pins, the figure that sign-off's 0.616
ns on release 1.7's 233 um leg gives, found no chain for the CONTROL decode and was not kept. With
the plan's 85% rule on what a leg adds, S-A1 went through in one round: 15 spare cells in g10, g13
and g14, the active bit carried 560 um to the frame-start group by g10's ``buf_8``, 29 nets routed.

That layout's netlist was NOT-EQUIVALENT to S-A1's RTL, and the four-state check never saw
``VS_LOW`` set: on the new S the net that both CONTROL bits' next-state gates read was itself the
address decode (an ``a22o`` holding on its inverted copy), and the plan had always taken the
inverted copy. The plan now reads the decode from the gate's Liberty function (commit 9237f78);
the netlist is EQUIVALENT and ``xcheck-sa1`` passes 385 of 385.

Sign-off
--------

===========  ========================================  ===========  ===========  ==========
Level        Verdict                                   Setup, ss    Hold         Power
===========  ========================================  ===========  ===========  ==========
morlaix      SIGNOFF PASS, 30 checks                   +0.308 ns    +0.099 ns    105.3 mW
morlaix_b    SIGNOFF FAIL, equiv                       +0.308 ns    +0.100 ns    105.4 mW
morlaix_c    SIGNOFF FAIL, equiv, electrical           +0.308 ns    +0.101 ns    105.4 mW
morlaix_s    SIGNOFF PASS, 30 checks                   +0.202 ns    +0.103 ns    103.0 mW
morlaix_sa1  SIGNOFF FAIL, equiv                       +0.202 ns    +0.103 ns    103.0 mW
morlaix_f    SIGNOFF PASS, 30 checks                   +0.276 ns    +0.085 ns    120.7 mW
===========  ========================================  ===========  ===========  ==========

The failing checks::

    ERROR equiv        4 of 6 items passed
        error registers: 12 of 4801 registers' next states are undecided: u_scaler.s8_frac_a[0],
        u_scaler.s8_frac_a[1], u_scaler.s8_frac_a[2], u_scaler.s8_frac_a[3], u_scaler.s8_frac_a[4]
        and 7 more
        error macros: 16 of 525 macro inputs are undecided: u_scaler.u_code_mem.u_macro/addr0[0] ...
    FAIL  electrical   25 of 28 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew23803/A 0.7363 ns (at most 0.5),
        spare_g15_mux2/X 0.7362 ns (at most 0.5)

``equiv`` reads as above on B and C, and with 21 registers on S-A1; every one lies in the cone of
the stage 8 products, which the B, C and S-A1 netlists keep from the base and S while their own
synthesis builds them again. Our own proofs of the same netlists against their synthesis are EQUIVALENT
(``eco-equivalence``, ``eco-c-equivalence``, ``sa1-equivalence``). Run again alone on B and S-A1
(``signoff run ... --only equiv``), the check left the same cones undecided (S-A1: 12 registers
and 15 memory inputs), so the load of the machine is not the cause. C's slew miss is on ``u_scaler.dv_b[2]``: the change's ``mux2_2`` in g15 drives it to a
``clkbuf_16`` that the base's repair put 387 um away, beside that bit's adders, and the C change
chose g15 by the centre of all seven adder inputs (93 um) without checking each net's load.

Clock-pin slew at tt is 123 ps on the base, B, C and F and 117 ps on S (150 ps allowed), port skew
0.113 to 0.335 ns, IR drop 0.42 to 0.50%. Coverage is 100% of lines and 99.75 to 99.76% of branches
on every level, mutants 93% of all and 100% of the control ones.

B's first sign-off read a GDS left from an earlier build, since B's GDS is made by ``make eco`` and
the sign-offs were started by hand after ``make eco-c``; its ``lvs`` check failed on it and the run
was stopped. B's GDS was written from its database and B signed off again. The base's and F's
first runs were stopped with it, an hour in, and run again.

Own checks, on the final layouts and passing unless named: ``clocks``, ``clocks-b``,
``clocks-c`` (insertion 3.333, 3.349 and 3.349 ns at ss), ``xcheck``, ``xcheck-b``, ``xcheck-c``,
``formal-b``, ``fifo-reset`` (288 of 288), ``eco-checks`` (229 cells added, limit 250),
``eco-c-checks``, ``s-checks`` (S's insertion 3.377 ns, skew 0.521 ns), ``sa1-own-checks`` and
``sa1-equivalence`` on the final S-A1, ``eco-equivalence``, ``eco-c-equivalence``,
``s-equivalence``, ``f-equivalence``, ``f-proofs`` (after commit 8c07938, which drives the frame
controller miter's new input), the spare checks and their self-tests, ``spare-reach``, the targets
and floorplan self-tests, ``scan-sim`` and ``targets``. ``f-checks`` fails on F's own 3.4 ns alone
(3.444 ns at the zone memory's clock pin). ``make views`` passed on all six layouts, but ran before
S-A1's final plan and B's GDS, and was not run again. Not run: the power splits, a release run from
a clean checkout, and CI on this commit.
