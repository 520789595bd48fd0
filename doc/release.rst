===========
Release 1.0
===========

Release 1.0 of the table sharing unit is the design of commit 83502af: the frozen RTL of commit 76f4b09 with four hot tables, laid out flat at 1.45 GHz, and the kit-update ECO of that layout, which is the design handed over. Commits after 83502af change no input of either layout or of their sign-off, only documents, pictures, run records, the ECO's route report and the order of CI.

Contents
========

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 17 modules, and the SRAM models for simulation
     - rtl/, sim/
   * - Testbench, reference model, model checks and the project's own tests
     - tb/, model/, tests/
   * - Constraints of the flow and of the two sign-off modes
     - constraints/
   * - Synthesis, layout, kit-update and ECO scripts
     - tools/, flow/
   * - Sign-off configurations of both levels and the locked limits
     - signoff/
   * - Plan, interface, integration notes, review, verification
     - doc/
   * - Run table and records
     - runs/

The hand-off views (GDS, LEF abstract, Liberty model at SS, TT and FF, netlists, SPEF and SDC) are built by ``make views`` for the ECO and for the frozen design, and are not committed. The frozen GDS is build/tsu/final/tsu.gds, the ECO's database and GDS are build/tsu_eco/final/tsu.odb and tsu.gds, and ``make eco-signoff-checks`` prints the banned-instance count and the retention figure.

Sign-off
========

``make signoff`` in a clean clone of commit 83502af (run r07) rebuilt both levels from the RTL and the installed kit, ran the sign-off command on each, and ran the project's own checks and simulations on each. Both levels end SIGNOFF PASS, and every own check passes. ``signoff run --release`` then passed on both configurations in the same clone, with nothing open, and ``make views`` built and checked the views of both designs there. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design ``tsu``
     - ECO ``tsu_eco``
   * - setup WNS, func at SS
     - +72.0 ps
     - +64.7 ps
   * - hold WNS at FF
     - +7.0 ps
     - +7.2 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - banned instances
     - 516
     - 0
   * - standard cells retained
     - \-
     - 100.00%
   * - placed instances
     - 49,104
     - 49,157

Known to be open
================

Nothing is listed in signoff/pending. These are known and left as they are:

* The SRAMs have typical-only timing views, so paths through them and the IR figures are estimates.
* Hold at FF has 7.2 ps of margin on the AHB write data into the crossing's held register. It is a port path, whose margin the chip's own input delay sets.
* The static IR drop uses 2.26% of the 2.5% allowed, which leaves the chip's grid 0.24% on ``VDD`` down to the block's M9 pins.
* ``scan_en`` reaches its 10,958 SE pins through a chain of repeaters, 399 ps deep at SS, rather than a balanced tree. It meets its limits.
* The 32-bit error counters reach their top only from a deposit, outside the sign-off's bench, because through the ports they would need some 480 million cycles. The window-drop counters are not taken to their top.
* Back-to-back AHB accesses to ``clk``-domain registers take 7 of the 8 wait states allowed at 690 ps and 2 ns.
* The flow's estimates before global routing use the platform's average wire values, which the kit update does not touch. The ECO never uses them.
