Second whole sign-off run (signoff-full2)
=========================================

The whole ``signoff`` run on the layout of cts-g14-f with tie-cell padding added to the clock-tree
stage (commit 0ff8564), recorded with ``--record`` into ``runs/signoff.csv``. 26 checks passed;
crossings, antenna and drc failed.

==========================  ==================  ==================
Figure                      signoff-full1       signoff-full2
==========================  ==================  ==================
Setup slack (ns)            +0.574              +0.794
Hold slack (ns)             +0.090              +0.087
Clock skew, signoff (ns)    0.614               0.365
Clock-pin slew at tt (ps)   270                 134
Scan-enable slew misses     739                 0
Antenna nets                4                   9
npc.2 markers               6                   5
Power (mW)                  125.9               129.2
IR drop                     0.56%               0.56%
==========================  ==================  ==================

The clock, slew and electrical misses of the first run are gone. The crossings miss named the guard's
staging registers by their place before the guard was split into submodules::

    fail unlisted/func: 13 crossings with no [[crossing]] entry: u_guard.u_settings.staged_enable (ring_clk)
    to u_guard.u_settings.guard_enable (pix_clk) ...

The configuration now names ``u_guard.u_settings.staged_*``, and a run of crossings alone passes
(crossings3). Antennas and npc.2 stay open: the side-area ratio on met4 is broken on nets that the
router's own antenna check passes, and the tie cells still meet their neighbours in five places
although every legalization pads them::

    fail nets: 9 nets break an antenna rule: net13808 on met4 at u_scaler.u_code_mem.u_macro/addr0[5]
    (ratio 4262.93, at most 4199.48), net14101 on met4 at rebuffer14102/A (ratio 4662.64, at most 3486.68)
    fail rule/npc.2: 5 of 'npc.2 : min. npc spacing' at (1815.54, 1165.32) in morlaix and 4 more
