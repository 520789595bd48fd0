====
Runs
====

One line per flow run that decided something, newest last. Setup slacks are at SS (0.63 V, 100 C) and hold slacks at FF, with the flow's SDC, 5% OCV and 20 ps setup and 8 ps hold uncertainty. From r02 on they are on parasitics extracted with the platform's rules, and for the ECO (r06 on) with the updated rules. Rows marked sign-off give the sign-off command's figures. Area is the die, and utilization counts cells, taps and macros over the core. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Die (um) and utilization
     - Record
   * - r01
     - placement
     - -28.1
     - -92.9
     - \-
     - \-
     - \-
     - 253.6 x 158.5, 63.2%
     - r01_first_placement.rst
   * - r02
     - detailed route and GDS
     - +86.1
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 253.6 x 158.5, 64.7%
     - r02_first_route.rst
   * - r03
     - detailed route and GDS, with clock gates
     - +70.3
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r03_clock_gates.rst
   * - r04
     - sign-off of r03 with the record (sign-off figures)
     - +72.0
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r04_signoff_record.rst
   * - r05
     - timing study of the frozen layout at FF, two corner orders
     - \-
     - \-
     - +36.1 (worst through an XOR output)
     - \-
     - \-
     - 250.1 x 156.3, 64.9%
     - r05_ff_xor_arcs.rst
   * - r06
     - kit-update ECO through detailed route and GDS; sign-off without the function group
     - +62.2 (+64.7 sign-off)
     - 0
     - +7.5 (FF; +7.2 sign-off)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r06_kit_update_eco.rst
   * - r07
     - release sign-off of both levels from a clean clone (sign-off figures; frozen, then ECO)
     - +72.0, +64.7
     - 0, 0
     - +7.0, +7.2 (FF)
     - 0, 0
     - 0, 0
     - 250.1 x 156.3, 64.9%
     - r07_release_signoff.rst
   * - r08
     - release 1.1: functional ECO and sign-off of all three levels from a clean clone (sign-off figures; frozen, kit-update ECO, functional ECO)
     - +72.0, +64.7, +45.1
     - 0, 0, 0
     - +7.0, +7.2, +7.4 (FF)
     - 0, 0, 0
     - 0, 0, 0
     - 250.1 x 156.3, 64.9%
     - r08_functional_eco.rst
   * - r09
     - register-by-register proof of the three routed netlists of r08 against their RTL (no layout change)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r09_register_proof.rst
   * - r10
     - 1.6 GHz grade at 625 ps on the 1.45 GHz grid: synthesis to GDS, then the sign-off's power and IR (2.49% VDD, 2.34% VSS)
     - +34.7
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65%
     - r10_grade_first_pass.rst
   * - r11
     - 1.6 GHz grade with M7 and M8 pairs added below M9, then the sign-off's power and IR (1.55% VDD, 1.65% VSS)
     - +40.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65%
     - r11_grade_grid.rst
   * - r12
     - sign-off of all four levels from a clean clone of 1eec8dc (``make signoff --record``): SIGNOFF PASS on each, every own check passing
     - +40.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r12_grade_signoff.rst
   * - r13
     - sign-off of all four levels from a clean clone of 43aedfc on a replaced machine (``make signoff``): SIGNOFF PASS on each, every recorded figure repeated
     - +40.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r13_replaced_machine.rst
   * - r14
     - the grade's ``--release`` pass repeated on commit 71bb4ec, on run r13's layout: SIGNOFF PASS, record 20 of 20
     - +40.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 64.9%
     - r14_release_repeat.rst
   * - r15
     - the grade's second revision, with spare clusters and the error register columns, through detailed route, last repair and GDS (flow's figures)
     - +28.3
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65%
     - r15_grade_spares.rst
   * - r16
     - the metal-only change ``tsu_1600_meco`` on r15's routed database, spare cells only (flow's figures)
     - +29.0
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65%
     - r16_metal_change.rst
   * - r17
     - sign-off of r15 and r16 in the project's folder: SIGNOFF PASS on ``tsu_1600``, every check but ``record`` on ``tsu_1600_meco`` (sign-off figures of the grade)
     - +30.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65.2%
     - r17_release13_signoff.rst
   * - r18
     - sign-off of all five levels from a clean clone of 59a36aa (``make signoff --record``, three runs at a time): SIGNOFF PASS on each, every own check passing (sign-off figures of the grade)
     - +30.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65.2%
     - r18_five_level_signoff.rst
   * - r19
     - sign-off of all five levels from a clean clone of d3dc897 on a replaced machine (``make signoff --record``), every recorded figure unchanged, then ``--release`` on ``tsu_1600`` and ``tsu_1600_meco`` (sign-off figures of the grade)
     - +30.0
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 250.1 x 156.3, 65.2%
     - r19_replaced_machine_release13.rst
   * - r20
     - ``tsu_h2``, the two-table derivative, from synthesis through detailed routing and the GDS at commit abd4d95 (flow's figures); the north-west corner's spare density short
     - +70.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 46.9% at the floorplan
     - r20_h2_first_pass.rst
   * - r21
     - ``tsu_h2`` with the corner's spare floor, and its sign-off in the project's folder: every check but ``record`` (sign-off figures)
     - +81.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 49.1%
     - r21_h2_spares_signoff.rst
   * - r22
     - six-level ``make signoff --record`` from a clean clone of cb555d7, stopped: three released levels SIGNOFF PASS, ``tsu_h2``'s bench without its vectors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r22_six_level_signoff_stopped.rst
   * - r23
     - six-level ``make signoff --record`` from a clean clone of ff6885a: SIGNOFF PASS on each, every own check passing, 18 rows of ``tsu_h2`` added to runs/signoff.csv and the others unchanged (sign-off figures of ``tsu_h2``)
     - +81.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 49.1%
     - r23_six_level_signoff.rst
   * - r24
     - ``signoff run signoff/tsu_h2.toml --release`` in r23's clone: SIGNOFF PASS, 29 passed, ``record`` 20 of 20 (sign-off figures)
     - +81.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 49.1%
     - r24_h2_release_check.rst
   * - r25
     - the AHB slave fix: ``tsu_eco2``'s ECO and ``tsu_1600_meco``'s metal change made again with it, ``tsu_h2`` laid out again, and their sign-off in the project's folder: every check but ``record`` (sign-off figures of ``tsu_h2``; ``tsu_eco2`` +47.0 and +8.3, ``tsu_1600_meco`` +31.9 and +9.4)
     - +61.7
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 49.1%
     - r25_ahb_slave_fix.rst
   * - r26
     - six-level ``make signoff --record`` from a clean clone of 305a75a: SIGNOFF PASS on each, every own check passing, the rows of the three fixed levels written again and the others unchanged (sign-off figures of ``tsu_h2``)
     - +61.7
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 239.3 x 149.6, 49.1%
     - r26_six_level_signoff.rst
