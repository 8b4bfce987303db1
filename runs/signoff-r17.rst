Layouts and sign-off of release 1.7 (signoff-r17)
=================================================

Release 1.7 takes up two open items of release 1.6: F's sign-off, which failed ``electrical`` on the
far end of its clock trunk, and S-A1, whose metal-only change found no spare cell within reach of the
read-back on S's layout. Each sign-off below is ``signoff run signoff/NAME.toml -j 4 --record`` on
the build of the commit named, one beside another, with our own checks run beside them.

F: the trunk and the power goal
-------------------------------

F's one trunk cell stood 450 um from the pin and drove 294 um of the pin wire's climb on met4 as
well as the 1.65 mm run along the spine on met3, where sign-off read 0.514 ns of slew at its far end
(signoff-r16). Three trials of F's layout from its placement (each the full flow, our clock check at
ss):

===========================================  ===============  ============  ===============
Trial                                        far-end slew     insertion     route setup
===========================================  ===============  ============  ===============
release 1.6 (cell at 450 um)                 0.467 ns         3.475 ns      +0.218 ns
cell at 700 um, top of the climb             0.397 ns         3.429 ns      +0.261 ns
cell at 700 um, trunk wires three wide       0.390 ns         3.445 ns      not read
cell at 700 um, two trunk segments           0.382 ns         3.555 ns      not read
===========================================  ===============  ============  ===============

The cell at 700 um was taken (commit 7101df7); the wider wire gained 7 ps and the second segment
cost 0.126 ns of insertion. Sign-off of that layout passed ``electrical`` and failed ``goals`` alone:
122.18 mW against F's 122 mW, with 1% more cell area than release 1.6's F, all of it repair after
the tree. Two trials with less repair margin, judged by sign-off's power check alone (``--only
power``): 0.05 ns past the period's edge, 121.81 mW, routed at +0.130 ns; the same with a hold
margin of 0.07 ns, 121.89 mW. The first was taken (commit ad79585), and F's layout rebuilt on
the committed scripts equals that trial's byte for byte (final DEF SHA-256 beginning
89d667e8c6f41c19).

F's own clock check on the final layout, ss: insertion 3.430 ns, skew 0.419 ns, tree slew 0.396 ns
(``make f-clocks``); it still misses F's own 3.4 ns, which ``f-checks`` reports, and stays inside
the block's 3.5 ns.

S: a spare group for S-A1's read-back
-------------------------------------

S's spare stage now puts a group on the ring node's stage 2 data register, bit 2, whose next-state
gate S-A1's read-back drives (``spare_anchor_registers``). With the group in place one copy of the
snapshot's capture gate with seven registers reached 152 ps of pin slew at tt (limit 150); a trial
with gate copies of six reached 124 ps, one with copies held within 80 um 150 ps. Copies of six
were taken (commit a44b4d5). S's own clock check, ss: insertion 3.310 ns, skew 0.371 ns; route
setup +0.287 ns.

S-A1
----

S-A1's plan went through on the new S in one round, with the ring, read-back and active cells in
groups g13 and g10 (staging bit ``spare_g13_flop``, active bit ``spare_g10_flop``) and the frame
start's in g35. Its first sign-off failed ``electrical``: the staging bit's leg, planned at 91% of
its driver's reach, read 0.574 ns of slew at ss on five pins. The plan then held every leg to 85%
of its reach (commit 80d4d31): the staging bit goes through a spare buffer, and the inverted
register read select, whose inverter stands 200 um from the read group, through three. That
sign-off failed ``electrical`` again, on the longest relay leg: ``spare_g12_buf/A`` and
``spare_g33_buf/X`` at 0.616 ns (limit 0.5), a leg of about 235 um that the plan counted at 97% of
its derated reach. The plan's wire model (mean capacitance of met1 to met3, 1.25 times the length,
no resistance) reads long legs too light. A trial that took the read group's own inverter from the
select itself found the select's driver loaded to 95% of its derated reach, so the plan relayed the
select through three groups as before; it was not signed off and not kept. S-A1 is not signed off
in release 1.7.

Sign-off
--------

===========  =========  ========================================  ===========  ===========  ==========
Level        Commit     Verdict                                   Setup, ss    Hold         Power
===========  =========  ========================================  ===========  ===========  ==========
morlaix_s    3623ea9    SIGNOFF PASS, 30 checks                   +0.419 ns    +0.094 ns    104.8 mW
morlaix_f    ad79585    SIGNOFF PASS, 30 checks                   +0.322 ns    +0.103 ns    121.8 mW
morlaix_sa1  80d4d31    SIGNOFF FAIL, electrical (0.616 ns)       not read     not read     not read
===========  =========  ========================================  ===========  ===========  ==========

S: pin slew 124 ps at tt, port skew 0.196 ns at ss, IR drop 0.51%, lines 100%, branches 99.76%,
mutants 93% of all and 100% of the control ones. F: pin slew 126 ps at tt, port skew 0.237 ns at ss, IR drop 0.53%, lines 100%, branches 99.76%, mutants 93% of all and 100% of the control ones, slew limits met at every corner. S-A1's run was stopped after its
``electrical`` check failed; its other checks up to then passed.

The base, B and C are release 1.6's layouts, signed off in signoff-r16. The base's flow, run again
on release 1.7's scripts (the spare stage's new rule is unset on the base), gave its final DEF byte
for byte (SHA-256 beginning 36391c29b91ff1ae); B and C were not built again and not signed off
again.

Own checks, all on the final layouts and passing unless named: ``s-checks``, ``sa1-own-checks``
(on S-A1's layout from commit 80d4d31's plan), ``s-equivalence``, ``sa1-equivalence``,
``f-equivalence``, ``spare-reach``; ``f-checks`` fails on F's 3.4 ns alone. ``make views``
made and checked the hand-off views of all six layouts. Not run: a release run from a clean
checkout and CI on this commit.
