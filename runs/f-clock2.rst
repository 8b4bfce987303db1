F grade: SRAM clock pins behind the registers (f-clock2)
========================================================

F's own clock check holds pix_clk insertion to 3.4 ns at ss (run record f-clock1). On F's layout of
releases 1.8 and 1.9 (final DEF f401aaf663fd4d98) it read 3.444 ns, and ``f-checks`` failed on it.
Each figure below is F's own clock check (``flow/clock_check.tcl`` in OpenROAD, the kit's rules for
the corner, the constraints' derates, mode func) on a routed DEF, unless it says otherwise.

Where the time went
-------------------

The latest pin was no register but the zone memory's port 0 clock,
``u_load_acc.u_zone_mem.u_macro/clk0``, at 3.442 ns. F's latest register,
``u_scaler.u_gain_fetch.zr[121]`` behind a gate copy on tap 4, came at 3.388 ns. Each SRAM port's
gate is fed through its own inverter from the input of its tap, and the tree stage adds ``clkbuf_4``
delay cells ahead of the gate while the macro's pin lies more than ``sram_pad_gap`` (0.15 ns) plus a
cell's delay ahead of its tap's latest register on placement estimates. The zone memory's clk0 took
five cells and stood 0.140 ns ahead on its estimate (3.484 against 3.624 ns). Routed and extracted,
the SRAM branches come out 0.16 to 0.19 ns later against the registers than their estimates: the
registers' estimate was 0.24 ns pessimistic, the SRAM branch's 0.04 ns. Three more pins lay within
0.03 ns of the latest register: the red table's clk0 (3.386 ns), and, on the flow's own extraction,
the green table's two ports.

Tries
-----

Each try started from F's spare stage of release 1.9, with F's settings and the change named, at 8
threads as the flow runs. The tree stage and the route stage take about four minutes together on F.

==============================================  ==========  ========  ======================================
Change                                          Insertion   Skew      Note
==============================================  ==========  ========  ======================================
none (release 1.9)                              3.444       0.387     zone memory clk0 latest
``sram_pad_gap`` 0.30 at the tree stage          3.376       0.426     band memory clk0 earliest at 2.950 ns
``sram_pad_gap`` 0.25 at the tree stage          3.430       0.345     latest register 3.430 ns; the route
                                                                      stage's setup -0.004 ns
release 1.9's routed layout, five delay cells   3.390       0.333     setup +0.145 ns, hold +0.092 ns on
out and their gates' nets routed again                                the flow's extraction, as before
==============================================  ==========  ========  ======================================

A wider gap at the tree stage changes every later step: repair, placement legalization and routing
give another layout, whose latest register came at 3.376 or 3.430 ns against 3.388 ns, so the
figure moves by as much as the cure gives. The gap of 0.30 ns also padded some SRAM pins too little
and left them the earliest pins of the clock, past the 0.4 ns of skew aimed at.

The route stage now keeps the layout it routed. On a level that sets ``sram_pad_route_margin``
(``flow/route_clock_eco.tcl``), each SRAM clock pin later than the latest register less that margin,
on the stage's own extraction, loses the delay cell nearest its gate; only the net that then drives
the gate is routed again, with every other wire kept, and the stage's files and extraction are
written anew. F sets 0.05 ns. On F this takes out one cell each from the zone memory's clk0, the red
table's clk0, both green table ports and the band memory's clk1 (the route log lists them). The
base and S leave the setting empty and are routed as before.

The trials were first read in laypnr, whose extraction gave every pin about 0.15 ns more than
OpenROAD's (3.532 and 3.536 ns for the first and last rows) and suggested that the trunk's load
moved with the wires around it. The same DEFs in OpenROAD, as the clock check runs, gave the table.

F's layout and sign-off (signoff-r20)
-------------------------------------

F's flow on commit fc0b1f8 rebuilt release 1.9's F up to the route stage byte for byte (synthesized
netlist and tree stage DEF), took out the five cells, and wrote the final DEF b72d5ac339a784f2. The
route stage's own extraction reads setup +0.145 ns and hold +0.092 ns, as before the change. On the
build of d463a24:

- ``make f-checks`` passed: F's clock check at ss reads 3.390 ns of insertion (latest pin
  ``u_scaler.u_gain_fetch.zr[121]``, a register), 0.333 ns of skew and 0.452 ns of tree slew; at tt
  1.947 ns and 0.120 ns of pin slew; at ff 1.341 ns. ``f-equivalence`` and F's views passed.
- ``signoff run signoff/morlaix_f.toml -j 4 --record``: SIGNOFF PASS (30 checks) in 4,501 s, beside
  the release run's first stages. Setup +0.276 ns at 10.818 ns and hold +0.085 ns, as in
  signoff-r19; 120.7 mW on the workload (goal 122 mW); pin slew 123.0 ps at tt; port skew 0.206 ns at
  ss; IR drop 0.48%; mutants 93% and 100% of the control mutants.
- ``make power-split`` on that run: 132.3 mW on the full raster at 80 Hz (132.4 mW before).
