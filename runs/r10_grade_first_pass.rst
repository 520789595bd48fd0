==========================================================
r10: first pass of the 1.6 GHz grade, on the 1.45 GHz grid
==========================================================

The grade ``tsu_1600`` is release 1.1's patched RTL, with no patch of its own, laid out afresh on the updated kit at 625 ps (flow/grade.mk, commits 7be9b87 and e6d7d7f). The floorplan is the released script's, so the die, the macros and the pins come out where the 1.45 GHz block has them, and the power grid was the released one. The run went from synthesis to GDS in the project's folder on 8 threads.

Synthesis and size
==================

Synthesis on the updated kit gave 28,485 cells and 9,537 registers, against 28,455 for release 1.1's patched RTL at 690 ps. The ratio of run r03 (28,640 cells to 49,104 placed instances) predicts 48,840 placed instances from that count. The routed layout holds 48,399, so the instance count stays near 49,000 and the planned 72,000 is not reached, as at 690 ps.

Placement
=========

The plan named three groups to read first. Before setup repair, on the placed wires with ideal clocks, they stood as follows (flow/grade/place.tcl, figures ``place_design``)::

  place_design: setup WNS -2.3 ps, TNS -2.3 ps at SS, hold WNS -12.6 ps, TNS -12534.6 ps at FF
  place_design: S5 to S6, syndrome                  1280 endpoints, setup WNS at SS     1.8 ps
  place_design: S6 to S7, correction and flags      1290 endpoints, setup WNS at SS     9.0 ps
  place_design: east results out                    1160 ports, setup WNS at SS    -2.3 ps

The decoder stages had +1.8 ps where the plan expected about -3 ps, and the flags +9.0 ps where it expected about -25 ps. The flags sit in the result stage beside the counters' inputs, so they get a placement of their own with the rest of the stage, and their old ECO detour is gone. The worst port path was an east result at -2.3 ps, against the plan's -0.3 ps. One round of setup repair with a 20 ps margin took the whole design to +32.3 ps, within 5% of the period as the plan requires, so no RTL change was needed and the grade carries no patch of its own.

::

  place: setup WNS 32.3 ps, TNS 0.0 ps at SS, hold WNS -12.6 ps, TNS -12507.6 ps at FF
  place: S5 to S6, syndrome                  1280 endpoints, setup WNS at SS    33.8 ps
  place: S6 to S7, correction and flags      1290 endpoints, setup WNS at SS    74.7 ps
  place: east results out                    1160 ports, setup WNS at SS    57.1 ps

Clock tree and routing
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - S5 to S6 (ps)
     - S6 to S7 (ps)
     - Commit in (ps)
   * - placement, repaired
     - +32.3
     - -12.6
     - +33.8
     - +74.7
     - +47.4
   * - clock tree, repaired
     - +9.7
     - +5.7
     - +43.7
     - +77.3
     - +9.7
   * - global route, repaired
     - +30.3
     - +7.4
     - +37.4
     - +60.4
     - +30.3
   * - detailed route, extracted
     - +34.7
     - +9.7
     - +50.5
     - +71.2
     - +39.4

After the tree the commit handshake inputs were the worst at +9.7 ps, because their registers sit at the west edge and the port budget counts from the mean clock arrival. Global route left no overflow (15.97% usage) and the router no DRC marker. The scripted last repair on the routed database (flow/grade/eco.tcl) found nothing to mend and changed 39 cells. The layout was then timed by the sign-off's power and IR checks (``signoff run signoff/tsu_1600.toml --only power,ir``, output build/signoff/grade_ir)::

  PASS  ir           2 of 2 items passed, 370 s
  figures: power_mw=247.5

The block drew 247.5 mW, and the drop was VDD 2.49% and VSS 2.34%, just under the 2.5% limit, as the plan had estimated. Run r11 strengthens the grid.
