Clock trees at GAIN_BITS 12 (cts-g12)
=====================================

These runs take place-g12-b through the clock trees, timing repair, routing and the clock check.
pix_clk gets our own trunk from the southwest pin to the middle of the spine, repeated every 1.3 mm,
and a balanced tree that splits east and west to four columns and then north and south to eight
taps in the spine. The tree builder makes the leaf trees below the taps and the whole ring_clk
tree. Figures are at ss_100C_1v60 with the 5% derates of the constraints, on wires extracted with
the kit's calibre rules, unless said otherwise.

Trunk cell (cts-g12-a, cts-g12-b)
---------------------------------

With the planned ``clkbuf_16`` in the trunk and the balanced tree, the clock check read::

    ss_100C_1v60  func  pix_clk  3876  4.829  4.171  0.658  0.544  0.353
    MISS ss_100C_1v60 func pix_clk: insertion 4.829 ns, over 3.500

At this corner a ``clkbuf_16`` takes 0.45 to 0.75 ns a stage with the 0.2 to 0.4 pF of a trunk
segment or a branch of the tree, so the eight taps were reached only after about 3.3 ns and the leaf
trees came on top. The plan's 0.3 ns/mm holds for inverters. With ``clkinv_16`` in the same places
a stage takes 0.2 to 0.45 ns and the taps are reached at 1.8 to 1.9 ns. An inverting trunk must
have an even number of stages to every tap, so the script adds a pair of cells at the root, one for
each half of the die, when the count is odd.

=======================  ===========  ===========
Figure (pix_clk, ss)     cts-g12-a    cts-g12-b
=======================  ===========  ===========
Trunk and tree cell      clkbuf_16    clkinv_16
Taps reached (ns)        about 3.3    1.8 to 1.9
Insertion (ns)           4.829        3.669
Skew (ns)                0.658        0.647
=======================  ===========  ===========

Clock gates
-----------

The clock check counts the clock pin of a gate as a sink. A gate held off the tree and joined to its
tap afterwards arrived 1.2 ns before the registers (skew 1.29 ns), and a gate left on a leaf put its
192 registers 1.0 to 1.3 ns after the others. A ``sdlclkp_4`` takes 0.3 to 0.45 ns here, so a gate
and its registers can't both sit within a few hundred picoseconds of the tree unless the gate
drives them without a tree of its own. Each gate is now copied so that every copy drives four
registers that lie near each other (89 copies of the three gates). The tree builder then hangs each
copy one gate delay ahead of its registers.

Faults found on the way
-----------------------

The first clock checks read an insertion of 2.1 ns. The trunk's nets were named like the cells
that drive them, and the SPEF written after extraction then gave their parasitics to other nets, so
the trunk was timed as ideal wire. Trunk nets now carry their own names, and the check reads 3.4 to
3.7 ns, in line with the estimates.

The trunk nets had also been left unrouted, because the router does not route a net under
dont_touch. Only the trunk's cells are held now.

The estimates from placement and from global routes put leaf-tree latencies 0.1 to 0.3 ns away from
extraction, so the delay cells that even out the taps (18 ``clkbuf_16``) leave about 0.3 ns between
the earliest and the latest tap.

Result and open points
----------------------

cts-g12-b routes clean and meets timing (see route-g12), and ring_clk meets its limits at every
corner. pix_clk misses two limits at ss_100C_1v60 and one at tt_025C_1v80:

=========================================  ==========  ======
Check (pix_clk)                            Measured    Limit
=========================================  ==========  ======
Insertion at ss (ns)                       3.669       3.5
Skew at ss (ns)                            0.647       0.6
Largest slew at a sink, tt (ps)            225         150
Largest slew in the tree, ss (ps)          423         500
=========================================  ==========  ======

The skew is set by the gate copies (earliest sink 3.022 ns against 3.669 ns). The tt slew misses are
four registers behind one copy of ``u_zr_gate``. About 0.3 ns of the insertion is the delay cells
that bring the earlier taps up to the latest one. The SRAM ports follow the taps of the flops that
capture their read data, but those flops lie up to 1.2 mm from their SRAM, since placement does not
hold them within 100 um, and the leaf trees reach that far.

Rerun at GAIN_BITS 14 (cts-g14-a)
---------------------------------

The same scripts ran unchanged from synthesis at ``GAIN_BITS`` = 14. The die grew to
3361.26 x 1680.63 um, so the trunk got three segments and, being even, no pair of cells at the root.
The signoff electrical check on cts-g12-b had found 729 pins over the 0.5 ns slew limit at the slow
corner, all on ``scan_en`` (1.011 ns at the scan flops' SCE). Neither repair buffers a port under
case analysis, so the tree script now builds buffer trees of 12 loads a level on every net that
``scan_en`` and ``test_mode`` reach through buffers. In cts-g14-a the setup repair took most of those
buffers out again (599 pins over, 1.558 ns at the worst), so cts-g14-b holds them under dont_touch.
That still leaves 739 pins over at the slow corner (1.285 ns at the SCE pins of
``u_scaler.g_subpixel[2]``), in every mode, so the trees are not yet right. Slack passed in all 66
items of the same signoff run.

=========================================  ===========  ===========
Check (pix_clk)                            cts-g12-b    cts-g14-b
=========================================  ===========  ===========
Insertion at ss (ns)                       3.669        3.995
Skew at ss (ns)                            0.647        0.785
Largest slew at a sink, tt (ps)            225          270
Sinks over 150 ps at tt                    4            5
ring_clk insertion / skew at ss (ns)       2.321/0.499  2.248/0.486
=========================================  ===========  ===========

Not checked here: the ECO freeze of the tree, and why the constant ports' trees still leave slow
edges (their upper levels drive long wires, which was not measured).
