=================================================
r16: the metal-only change ``tsu_1600_meco``
=================================================

The change gives a lookup to a table that is not live its error bit and moves the metal revision to 1 (meco/rtl.patch). It was made by flow/meco.tcl on the routed and filled database of run r15, with spare cells only, and took 15 s on 8 threads.

The change in the netlist
=========================

At each of the ten S7 error registers, D_new = D_old OR (D of the S7 valid register AND NOT live). Both D nets already carry the reset, and NOT live is the QN of the live snapshot register. Each register takes the AND2 and the OR2 of the nearest cluster that still has both, and a BUFx2 of the cluster nearest the snapshot register drives NOT live the long way east. Revision bit 0 moves its three readers from its TIELO to the TIEHI beside it. No cell is added, removed, moved or resized, which the script checks before it writes the database::

  p1 result 4: spare_c21_AND2x2_1 and spare_c21_OR2x2_1, 3.8 um from the register, spare_c65_BUFx2_2 10.9 um from the snapshot
  p0 result 1: spare_c46_AND2x2_1 and spare_c46_OR2x2_1, 17.5 um from the register, spare_c35_BUFx2_1 13.8 um from the snapshot
  revision bit 0: 3 readers moved from u_control.u_ahb_slave.g_revision\[0\].u_bit.u_low to u_control.u_ahb_slave.g_revision\[0\].u_bit.u_high

Timing
======

The first version tapped NOT live at the snapshot register's QN. That register also starts the accept paths into the error registers, and the extra 100 um of wire on its QN slowed them: the error D pins lost up to 88 ps, and one fell to +0.1 ps. With the spare buffer beside the snapshot register, QN sees one more input pin, and the long wire lies on the buffer's path, which is not the worst one into any error register.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - Base (r15)
     - QN tapped directly
     - With the spare buffer
   * - setup WNS at SS
     - +28.3 ps
     - +0.1 ps
     - +29.0 ps
   * - error D pins at SS, worst
     - +96.0 ps, with the flow's 50 ps room
     - +0.1 ps
     - +103.4 ps
   * - S6 to S7 group at SS
     - +89.0 ps
     - +0.1 ps
     - +77.7 ps
   * - hold WNS at FF
     - +9.9 ps
     - +8.2 ps
     - +9.9 ps

The base's figure of the error D pins still carries the flow's 50 ps of room (run r15). On the constraints alone and each level's sign-off parasitics of run r18, the worst error D pin has +146.4 ps in the base and +102.4 ps after the change (``make grade-error-slack``, ``make meco-error-slack``), so the change costs 22 to 56 ps a pin, more than the plan's 20 to 30 ps, and every pin keeps over 100 ps. The S6 to S7 group lost 11 ps at the valid registers, whose D nets now also reach an AND2. Hold only gained, so no spare buffer went to hold.

Layers and nets
===============

``make meco-figures`` compares the two DEFs. The change used 30 spare cells of 1,078 (10 BUFx2, 10 AND2x2, 10 OR2x2), 20 of them in the east band and none in the north-west corner. 88 nets changed pins, 30 of them new, and the router moved 66 more nets whose pins did not change, so 154 nets were rerouted. Wires or vias changed on M1 to M7 and V1 to V6, a mask count of 13, and the base layers are untouched. The router found no DRC marker over the whole die.

The changed netlist is proved equal to the patched RTL and found different from the grade's RTL at ``p0_rsp_hot_error[1]`` (``make meco-equivalence``). The register proof proves all 12,665 points against the patched RTL, and the scan shift passes all 16 chains, which the change did not touch. Run r17 gives the sign-off figures.
