=====================================
r03: clock gates and the count path
=====================================

Synthesis now turns register enables into LVT clock gates, and the clock gates' test enable is tied to ``scan_en`` at the scan swap. The first placement with gates missed by 84 ps::

  u_p1_result.corrected[1]$_DFF_P_/D   643.84  727.67  -83.83 (VIOLATED)
  u_p1_result.corrected[2]$_DFF_P_/D   630.67  663.22  -32.55 (VIOLATED)

The path runs from the ten S7 error flags of a pipe through a chain of four full-adder cells to the count register, and the flags sit against the east pins while the sum was placed further west. Two changes followed. The RTL sums the low and the high half words' flags first and registers them, then adds the two (one more cycle before the counters, which no port sees). Synthesis no longer uses the full-adder cell, whose carry is slow at SS, and builds sums from simple gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (h)
     - r03
   * - Synthesized cells
     - 35,719
     - 28,640
   * - Clock gates
     - 0
     - 1,431
   * - Placed WNS at SS
     - -28.1 ps (r01)
     - -4.7 ps
   * - Routed setup WNS at SS
     - +86.1 ps
     - +70.3 ps
   * - Routed hold WNS at FF
     - +8.5 ps
     - +7.2 ps
   * - Router DRC, overflow
     - 0, 0
     - 0, 0
   * - Placed instances
     - 56,669
     - 49,104
   * - Utilization
     - 64.7%
     - 64.9%

The gates took the enable multiplexers out of the netlist, so the cell count fell by about a fifth. The clk tree now reaches 9,430 registers through the gates. At SS the port registers lie between -12.9 and +18.3 ps of the mean arrival and the SRAM clock pins between -59 and +38 ps, and the slowest clock-pin slew is 65 ps at SS. The equivalence check proves the routed netlist equal to the RTL with the gates as enables, and all sixteen scan chains shift through the gates with ``scan_en`` high.

Sign-off
========

The whole sign-off run on this layout (``signoff run signoff/tsu.toml -j 4``, 50 minutes) passed every check but ``record``, which needs a first run with ``--record``. The verdict lines, in the order the checks ended::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 66 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  lvs          7 of 7 items passed, 298 s
  PASS  crossings    7 of 7 items passed, 558 s
  PASS  placement    4 of 4 items passed, 625 s
  PASS  parasitics   3 of 3 items passed, 784 s
  PASS  electrical   13 of 13 items passed, 785 s
  PASS  slack        36 of 36 items passed, 786 s
  PASS  corners      11 of 11 items passed, 786 s
  PASS  routing      5 of 5 items passed, 910 s
  PASS  grid         7 of 7 items passed, 1077 s
  PASS  rtl          7 of 7 items passed, 1096 s
  PASS  bench        15 of 15 items passed, 1383 s
  PASS  coverage     3 of 3 items passed, 1415 s
  PASS  power        4 of 4 items passed, 1422 s
  PASS  exceptions   3 of 3 items passed, 1558 s
  PASS  constrained  19 of 19 items passed, 1559 s
  PASS  clocks       16 of 16 items passed, 1559 s
  PASS  sdc          21 of 21 items passed, 1562 s
  PASS  macros       11 of 11 items passed, 1610 s
  PASS  ir           2 of 2 items passed, 1864 s
  PASS  gatesim      22 of 22 items passed, 2278 s
  PASS  drc          3 of 3 items passed, 2931 s
  PASS  mutants      2 of 2 items passed, 2950 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +72.0
     - +148.5
     - +185.1
     - +23.6
     - +13.9
     - +7.0
   * - shift
     - +319.2
     - +421.4
     - +471.8
     - +23.6
     - +13.9
     - +7.0

Other figures of the run: static IR drop 2.26% on VDD and 2.12% on VSS (the SRAMs at 4 mW each, 223 mW in all on the workload), clock skew 37 ps, port-register skew 22 ps, clock-pin slew 26 ps at TT, line coverage 99.0%, branch coverage 97.5%, and every drawn mutant caught. TNS is zero in every mode and corner, since no path fails.
