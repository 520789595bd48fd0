==========================================
r11: the 1.6 GHz grade's strengthened grid
==========================================

Run r10 left the grade at VDD 2.49% and VSS 2.34% on the 1.45 GHz grid, at 247.5 mW. flow/ir_map.py turns the sign-off's per-pin voltage table (ir/VDD.voltage.csv) into the worst drop per 15 um tile. The map of r10, west at the left, north at the top (part)::

     y \ x       0     15     30     45     60     75     90
       150    0.52   0.68      -   2.04   1.39      -   2.01
       105    1.21   1.14   1.13   1.07   1.18   1.29   1.10
        90    2.46   1.56   1.06   1.04   1.05   1.14   1.09
        75    1.60   1.74   1.52   1.30   1.58   1.47   1.12
        60    2.49   1.57      -   0.90   0.96      -   0.88

The two worst pins are the two staging SRAMs in the west band (2.49% and 2.46% on VDD, 2.34% and 2.30% on VSS). Every other tile stays under 2.1%, and the next are the tiles along the north edge (about 2.0% on both rails).

Cause
=====

The staging SRAMs draw 4.42 mW each from 16.7 x 21.6 um. Their supply stripes are M4 and meet the M5 straps every 5.4 um, so the lower layers are not short of vias. Above them, the grid reaches the M9 pins through one M8 pair every 21.6 um and one M7 pair every 10.8 um. Over each staging SRAM lie about one M8 strap of each rail and two M7 straps, so the SRAM's current runs up to 10 um along M7 (0.74 ohm/um at 0.544 um) and about 5 um along M8 to the first M9 pin, which lies at x = 8.6 to 10.2 um. Along the north edge, the last M8 pair is at y = 136 um, so the top 18 um of the die reach M9 over M7 alone.

Fix
===

Three sets of pairs were added to the grid below M9 (flow/grade/settings.tcl, ``grade_straps``, commit 424114b), each at the existing layer's width and spacing and between the existing straps:

* One M7 pair at x = 9.3 and 10.4 um, under the first M9 pins and over both staging SRAMs, so that their current meets M9 without running along M8.
* Two M8 pairs at y = 59.4 and 81.0 um (VSS, VDD 3.2 um above), across both staging SRAMs and the die, which shortens the M7 run over each SRAM to about 5 um.
* One M8 pair at y = 147.4 um along the north edge, above the last of the 21.6 um mesh.

M8 carries no signals, so its pairs take no routing track. The M7 pair takes about 2 um of M7 in the west band. The M9 pins are unchanged (``make grade-footprint``). The same run's routed timing was +40.2 ps setup and +9.5 ps hold, against +34.7 and +9.7 ps in run r10.

Result
======

``signoff run signoff/tsu_1600.toml --only power,ir`` on the new layout (build/signoff/grade_ir2)::

  PASS  ir           2 of 2 items passed, 357 s
  figures: power_mw=246.48

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, 1.45 GHz grid
     - r11, strengthened
   * - VDD drop
     - 2.49%
     - 1.55%
   * - VSS rise
     - 2.34%
     - 1.65%
   * - Power
     - 247.5 mW
     - 246.48 mW
   * - Worst VDD pin
     - staging SRAM, low half
     - hot table 0 of pipe 1, high half
   * - Routed setup, hold
     - +34.7 ps, +9.7 ps
     - +40.2 ps, +9.5 ps

The drop fell further than the plan's aim of about 2.2%, because the M8 pairs that cross the staging SRAMs also cross the hot and cold tables in those rows. The worst VDD pins are now spread over the macros (1.55%, 1.53% and 1.53% on three SRAMs), and the worst VSS pins are the staging SRAMs at 1.65% and 1.53%. The figures of the sign-off run r12 come from the same layout.
