====================================
r01: first synthesis and placement
====================================

The first run of the full RTL (commit 8e731df) through synthesis, floorplan, power grid, scan and placement. It sets the die and decides ``HOT_TABLES``.

Size and HOT_TABLES
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 35,719, of which 9,501 registers
   * - Synthesized area
     - 22,456 um2, of which 17,576 um2 are the 26 SRAMs
   * - Standard-cell area at the floorplan
     - 5,257 um2, plus 693 um2 for the scan flops
   * - Taps and end caps
     - 9,556
   * - Placed instances
     - 51,100 (cells, macros, taps and end caps; no fill or decap yet)
   * - SLVT share
     - 3.0% of 41,518 cells

The prediction is about 55,000 to 57,000 placed instances once the clock trees, hold buffers on the scan paths and timing repair are in, against the 72,000 that the specification plans. ``HOT_TABLES`` is already at 4, the top of its range, so it stays at 4 and the planned size is corrected to the measured one. Nothing is added to reach a size.

Die
===

The die follows from 62% utilization and the 1.6:1 ratio: 253.584 x 158.490 um, core 249.264 x 154.170 um. The three macro rows take 126 um of the 154 um core height, which leaves about 14 um for each horizontal channel.

Timing at placement
===================

Placed WNS is -28.1 ps and TNS -92.9 ps at SS, before the clock tree and timing repair, so within the 35 ps that the plan allows before RTL freeze. From ``place_ends.txt``::

  p1_rsp_hot_data[78] (output)          395.00  423.09  -28.09 (VIOLATED)
  p1_rsp_hot_data[82] (output)          395.00  418.06  -23.06 (VIOLATED)
  u_control.u_regs.u_p1_phase_drops.count[12]$_DFFE_PP_/D  640.21  657.46  -17.25 (VIOLATED)

The two result bits come from S7 registers that global placement pulled about 130 um west of the east pins, and the output path was then buffered with slow load-slew buffers. The phase-drop counters miss by up to 17 ps on their 16-bit saturating increment. Fencing the result stage into the east band made the worst slack worse (-57 to -96 ps), so no fence is used. Both groups are left for the repair after the clock tree.

The synthesis run carries an extra 5% late derate as margin for the kit update. Without it the placed WNS was -69 ps.

The flow check passes all 14 of its checks (die ratio, utilization, macros, halos, keep-outs, pin sides and order, layers, SLVT share, scan flops and chains). The sixteen chains hold 627 flops each on clk (626 on chain 14) and 97 on hclk.
