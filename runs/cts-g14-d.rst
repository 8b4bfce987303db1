Scan enable without case analysis (cts-g14-d)
=============================================

The sign-off electrical check of cts-g14-b failed at every corner and mode on the scan-enable pins
of the flops::

    slew/func/ss_100C_1v60  739 pins over; worst u_scaler.g_subpixel[2].u_subpixel.carry[17]$_DFF_P_/SCE 1.285 ns (at most 0.5)
    slew/func/tt_025C_1v80  515 pins over
    slew/func/ff_n40C_1v95  303 pins over

Cause
-----

The flow read the constraints with the case analysis of each mode, so ``scan_en`` and ``test_mode``
were constants and neither repair buffered their nets. The tree stage built buffer trees for them by
hand, twelve loads a level and held under dont_touch, but their upper levels drove long wires with
nothing to repair them. ``scan_en`` reaches 4,533 pins.

Fix
---

The constraints set the case analysis of ``scan_en`` and ``test_mode`` only where
``::free_test_ports`` is unset, and the placement, tree and routing stages set it. Repair then buffers
both nets like any other, and the shift paths are timed beside the functional ones. Sign-off, the
synthesis, the CI gates and the clock check read the modes as before. The final timing of the routing
stage reads the func mode again as sign-off does. The hand-built trees and their settings are gone.

The first placement of this run stopped in scan stitching (``synchronizer stage
u_ring_rst_sync.stage1$_DFF_PN0_ feeds 0 flops``), because timing-driven placement had put a buffer
between the two stages of that synchronizer. The placement script now takes such buffers out by name
right after the first placement.

Figures
-------

===========================================  ============  ========================
Figure                                       cts-g14-b     cts-g14-d
===========================================  ============  ========================
Sign-off slew, pins over 0.5 ns at ss        739           0
Worst slew at ss (ns)                        1.285 (SCE)   0.311 (SRAM ``wmask0``)
Setup WNS, extracted, func (ns)              +0.401        +0.644
Hold WNS, extracted, func (ns)               +0.083        +0.104
Global route overflow, DRC, antennas         0, 0, 0       0, 0, 0
===========================================  ============  ========================

Sign-off (``--only electrical``) passed all 28 items, ``port_buffers`` included::

    PASS  electrical   28 of 28 items passed, 235 s
    slew/func/ss_100C_1v60 pass 0 pins over; worst u_frame_ctl.u_curve_mem.u_macro/wmask0[2] 0.3108 ns (at most 0.5)

``scan_en`` and ``test_mode`` each drive a single repair cell at the port. The clock tree was not
changed in this run and was not measured again.
