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
