=====================================
r06: kit-update ECO, first full run
=====================================

``make eco`` (commit 2636586, then unchanged in its inputs up to 83502af) took the frozen routed database of run r03, on the updated kit of ``make kit``, through the steps of the plan's "Kit-update ECO" section in 53 s on 8 threads. The sign-off command then ran every check but the function group (``--only logic,timing,layout,decks``) on a copy of the result, and all 22 passed.

The ECO's log::

  eco: 516 banned instances
  eco: XOR2x1_ASAP7_75t_R becomes XOR2x2_ASAP7_75t_R       (and likewise in L and SL, and for XNOR2x1)
  eco: 39058 unchanged cells held in place, 0 cells of the same master off their frozen places
  eco: 516 cells swapped, 0 of them moved to be legal
  eco: 1176 nets routed again after the swap step
  eco: 39032 unchanged cells held in place, 0 cells of the same master off their frozen places
  eco: 158 nets routed again after the repair step

The banned instances were 449 XOR2x1 and 67 XNOR2x1 cells (L 126, R 301, SL 89). The design has no SLVT flop, latch or clock gate. Setup repair found nothing below its 15 ps margin. Hold repair resized 17 cells and added 49 buffers, padding 123 endpoints that met hold by less than the router's own allowance for coupling. Detailed routing of the touched nets ended with no violation after three and four iterations.

The ECO's constraints are the frozen design's, unchanged. They hold no multicycle path, on the ECC-enable and table-mode registers or elsewhere: checks/sdc_exceptions.py read 12 exceptions in the three SDC files (6 false paths and 6 maximum delays, each with its written reason) and passed.

A first try timed the swap on the old wires, and extraction refused it (RCX-0577, 1,022 nets open or touching another net's metal), because the x2 cells have their pins elsewhere in the footprint. The touched nets are therefore routed before the swap is timed.

Cost of the update by path group
================================

Setup slack at SS on parasitics extracted in the ECO's own sessions, with the flow's SDC (``make eco-baseline`` for the first column, the ECO's log for the others). The last row is hold at FF over every endpoint.

.. list-table::
   :header-rows: 1

   * - Path group (ps)
     - Frozen, installed kit
     - Updated kit, before the swap
     - After the swap
     - ECO, final
     - Cost
   * - S1 to S2, hot and cold address
     - 152.7
     - 144.3
     - 144.3
     - 144.3
     - 8.4
   * - S4 to S5, data to the east band
     - 150.3
     - 139.6
     - 139.7
     - 139.7
     - 10.6
   * - write bus
     - 156.4
     - 138.2
     - 139.0
     - 139.0
     - 17.4
   * - S5 to S6, syndrome
     - 105.2
     - 99.6
     - 62.2
     - 62.2
     - 43.0
   * - S6 to S7, correction and flags
     - 144.6
     - 131.6
     - 131.6
     - 131.6
     - 13.0
   * - push encoder
     - 115.8
     - 104.9
     - 102.1
     - 102.1
     - 13.7
   * - hold at FF, every endpoint
     - +7.2
     - +7.5
     - +7.5
     - +7.5
     - \-

The wires cost the wire stages 8 to 17 ps, close to the plan's estimate of under 10 ps a buffered hop, and the write bus, which crosses the whole block, the most. The swap cost the syndrome stage 37 ps, about 7.5 ps for each level of its five-level XOR tree as the plan estimated, because the x2 inputs load the level before. Every group kept more than the margin that the plan set aside for it, so setup repair had nothing to do. Hold at FF starts at +7.2 ps in these sessions (+7.0 ps in sign-off run r04) and ends at +7.5 ps, since the heavier wires slow the short paths slightly.

Sign-off figures
================

``signoff run signoff/tsu_eco.toml --only logic,timing,layout,decks -j 4`` on the ECO's result took 42 minutes::

  PASS  equiv        6 of 6 items passed, 301 s
  PASS  frozen       7 of 7 items passed, 457 s
  PASS  parasitics   3 of 3 items passed, 843 s
  PASS  slack        36 of 36 items passed, 849 s
  PASS  corners      17 of 17 items passed, 850 s
  PASS  ir           2 of 2 items passed, 1575 s
  PASS  drc          3 of 3 items passed, 2541 s
  SIGNOFF PARTIAL tsu_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
      bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (r04)
     - ECO
   * - setup WNS, func at SS, TT and FF (ps)
     - +72.0, +148.5, +185.1
     - +64.7, +148.1, +184.5
   * - setup WNS, shift at SS (ps)
     - +319.2
     - +317.6
   * - hold WNS at SS, TT and FF, both modes (ps)
     - +23.6, +13.9, +7.0
     - +23.5, +13.9, +7.2
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - cells added, removed, resized, moved
     - \-
     - 53, 0, 542, 0
   * - nets routed again
     - \-
     - 1,284
   * - frozen kinds unchanged (ports, logic, clock tree, placement, pins, pin order, outline)
     - \-
     - 7 of 7

The worst setup path of the ECO is the S5 to S6 parity of one decoder (``u_p0_result.s5_codeword[554]`` to ``g_result[4].g_half[0].u_decoder.parity``). The worst hold path at FF is the AHB write data into the crossing's held register (``ahb_hwdata[1]``), as in the frozen design. The project's own checks on this result: no banned instance, 100.00% of the 49,078 frozen standard cells retained (542 of them resized at their origin), the 26 macros at their frozen places and fixed, SLVT share 5.28%, 49,157 placed instances, and the equivalence checker proves the ECO netlist equal to the RTL. The function group ran in the whole sign-off of run r07.
