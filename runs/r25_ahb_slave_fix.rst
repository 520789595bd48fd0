========================================================================
r25: the AHB slave fix on ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2``
========================================================================

Two faults of the AHB slave were fixed in the three levels that are handed over (design review, findings M3 and M4). A write cut by an ``hclk`` reset could cross with the data that the master drove in reset, and a STATUS read right behind a STATUS write returned bits 1 and 2 from before the write. The RTL change is ahb_fix/rtl.patch. Each level took it in its own way, and each was then signed off in the project's folder with ``signoff run signoff/LEVEL.toml -j 4``, three runs side by side.

Release 1.1 ECO
===============

make applies ahb_fix/ to the sources of ``tsu_eco2``, so flow/eco2_patch.py compared release 1.0's synthesis with the fixed RTL's and took the changed registers' cones into the ECO on the kit-update layout. Its random rounds found the request's first synchronizer stage but not the two STATUS read data registers, whose new term needs a STATUS read right behind a STATUS write, some thirty port and register bits at once::

  registers with new data: 8
    changed u_control.u_cdc_target.u_request_sync.first_stage$_DFF_P_

The ECO built that way would have missed the STATUS fix, and only the equivalence check of the finished netlist would have caught it. The script now takes such registers by name (``--register``), and the make rule names the two::

  registers with new data: 10, 2 of them named only
    named u_control.u_ahb_slave.ahb_hrdata[1]$_DFF_P_
    named u_control.u_ahb_slave.ahb_hrdata[2]$_DFF_P_

The ECO removed 78 cells and added 234, where it had removed 62 and added 200. Its sign-off's ``frozen`` check failed on the 16 removals that signoff/tsu_eco2_frozen.toml did not list, and flow/eco2_frozen.py wrote the file again from the ECO's log (88 names).

Metal change
============

flow/meco.tcl takes the fix in spare cells after the error-bit change. The STATUS read data bits use the sticky registers' own D nets, which already hold the clears with a set winning. Bit 1 becomes D AND (NOT seen OR D of ``clk_reset_seen``), and bit 2 becomes D AND (NOT cut OR D of ``commit_cut`` OR ``ahb_haddr[2]``), the last term so that a CONFIG read keeps its bit 2. The request's first stage takes NOR2(NAND2(request, ``hresetn``), ``hclk_reset``), with ``hclk_reset`` from the QN of the reset synchronizer's last stage::

  STATUS read bits 1 and 2: spare_c50, 16.4 um from the read data registers
  crossing request: spare_c68_NAND2x1_1 and spare_c68_NOR2x1_1, 5.7 um from the first synchronizer stage

The RTL's bit 2 follows the same rule, a set at the same edge winning over the clear, so that the spare cells can take the sticky register's D net. The first draft of the RTL applied the clear alone, which would have needed the clear's own term, a net that only a search of the netlist by function finds.

Nothing moved, and the changed netlist is proved equal to the fixed RTL (``make meco-equivalence``, 7 s). ``make meco-figures`` gives 38 spare cells in use (8 more), 110 nets with changed pins and 176 rerouted, on M1 to M7.

Two-table derivative
====================

``tsu_h2``'s sources are built on the metal change's, so they carry the fix, and the derivative was laid out again from synthesis. Synthesis gave 20,386 cells and the routed layout 33,584 placed instances.

Sign-off in the project's folder
================================

The first crossings check of the metal change failed on the two new crossings, before they were listed::

  fail unlisted/func: 2 crossings with no [[crossing]] entry: hresetn (asynchronous) to
    u_control.u_cdc_target.u_request_sync.first_stage (clk), u_control.u_reset_control.u_hresetn_sync.sync_out (hclk)
    to u_control.u_cdc_target.u_request_sync.first_stage (clk)

Each fixed level's sign-off configuration lists both as reset crossings, and the check then passed 9 of 9 items. The three whole runs passed every check but ``record``, and ``frozen`` on ``tsu_eco2`` as above. ``record`` failed on ``excepted_endpoints``, 320 against the recorded 316, since the reset ports' ``set_max_delay`` now also covers the request's first stage, and on ``tsu_h2``'s setup slack. These runs had the bench without the fix's own runs, which came next (commit 305a75a).

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - ``tsu_eco2`` before (r23), after
     - ``tsu_1600_meco`` before (r23), after
     - ``tsu_h2`` before (r23), after
   * - setup WNS at SS
     - +45.1, +47.0 ps
     - +31.9, +31.9 ps
     - +81.6, +61.7 ps
   * - hold WNS at FF
     - +7.4, +8.3 ps
     - +9.4, +9.4 ps
     - +9.3, +9.5 ps
   * - workload power
     - 223.27, 223.27 mW
     - 246.68, 246.68 mW
     - 154.92, 154.74 mW
   * - synthesized cells
     - 28,429, 28,631
     - 28,549, 28,571
     - 20,350, 20,386

The derivative's setup slack moved by 20 ps with a new synthesis and placement. Its worst setup path at SS now runs from the ``commit_ready_p0`` port, with its 345 ps input budget, to the updater's ``ready_armed`` registers (+61.7 ps), and the flow's last report gives +59.3 ps.
