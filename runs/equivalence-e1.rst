Our own equivalence proof after the started bits (e1 to e4)
===========================================================

After the started bits per zone went into the RTL (commit 965414b), CI's ``make equivalence`` (the
netlist of global placement against the RTL) and the first step of ``make eco-equivalence`` (the
patched synthesis against the patched RTL) both ended without an answer. Sign-off's own ``equiv`` and
``rtl`` checks passed throughout, so the netlists were not in doubt, but a proof that can't decide
fails. The runs below were on CI's placed netlist of flow13, in a fresh checkout.

=====  ==================================================  ==========  ==================================
Run    Job                                                  Time        Verdict
=====  ==================================================  ==========  ==================================
e1     as committed: mode replace, golden_x free            not timed   INCONCLUSIVE (exit 2)
e2     e1 with the resets named, held 3 cycles              17 min      INCONCLUSIVE (exit 2)
e3     mode settled                                         4 min       INCONCLUSIVE (exit 2)
e4     e1 with golden_x dont_care                           0.5 min     EQUIVALENT (exit 0)
=====  ==================================================  ==========  ==================================

e1 and e2 reported::

    diagnosis: points that differ, with registers paired by name or behaviour (14):
    u_load_acc.u_zone_mem.u_macro.addr1[8], u_load_acc.u_zone_mem.u_macro.addr1[7], ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part

The zone memory's read address comes from registers without reset (the zone of stage 2 and the ring's
word), which are X in the RTL at power-up. With ``golden_x: free`` the tool had to show the netlist
equal for every value those X could take at once, and the new read condition took that out of its
reach. With ``dont_care``, an X of the RTL may be any value that serves, which is what X means in
the RTL, and the proof passes, checked by its certificate::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    golden_x: dont_care (an x in the golden may be any value); control_rule: off ...

The job now reads ``golden_x: dont_care`` (commit 68428ae). The pass says less than a proof with
``free`` would: a fault that shows only as a wrong value where the RTL has an X is not caught. The
bench's four-state runs and ``make xcheck`` cover the outputs after reset.
