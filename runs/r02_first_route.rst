=======================================
r02: clock tree, routing and first GDS
=======================================

The first run through the clock tree, repair, global and detailed routing, fill and the GDS merge, on the RTL of r01. Eight variants (a to h) were judged at the routed stage, each on extracted parasitics. Every one had a 253.6 x 158.5 um die, no router DRC marker and no overflow.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Instances
   * - a
     - no repair margins
     - +28.2
     - +7.0
     - 57,235
   * - b
     - setup margin 40 ps
     - +60.5
     - +5.2
     - 56,584
   * - d
     - setup margin 60 ps
     - +70.7
     - +6.9
     - 56,432
   * - e
     - SDC read again after the wire estimates, hold margin 5 ps
     - +86.1
     - +4.4
     - 56,361
   * - g
     - hold margin 15 ps
     - +68.2
     - +6.1
     - 58,304
   * - h (kept)
     - hold margin 5 ps, then hold repair on extracted wires
     - +86.1
     - +8.5
     - 56,669

In variant a the worst setup paths were the uncorrectable-count path of pipe 1 and a decoder parity tree, at about +28 ps, well under the 60 ps that the plan keeps for the kit update on the decoder stages. A setup margin in repair bought slack without area, so 60 ps is kept. The worst hold paths were the pipe 1 hot index inputs into their S1 registers at FF. The routing estimate puts those short nets about 5 ps slower than extraction, so a larger hold margin only added buffers (about 2,000 more at 15 ps). A last hold repair on extracted wires added 308 buffers and rerouted 606 nets with no DRC.

The first sign-off run of this layout failed DRC with 516 markers of M4.S.2 (40 nm horizontal spacing), all at the SRAMs' pin edges::

  FAIL  drc  3 of 4 items passed
        fail rule/M4.S.2: 516 of 'Min. horizontal spacing between M4 : 40nm' at (204.77, 146.94) ...

The kit's abstract of the 256x64 SRAM puts each signal pin 24 nm from the end of a supply stripe, and the GDS merge had drawn the abstract's pins and stripes as metal. The SRAM cells are now left empty in the GDS, as the kit has no layout for them, and the sign-off DRC and LVS both pass with the SRAMs as black boxes taken at their LEF pins.

The same sign-off run passed slack (setup +31.8 ps and hold +6.9 ps on variant a), clocks, electrical, routing, macros, grid, power and ir, and showed two configuration gaps that were then closed: the AHB-Lite inputs that the slave ignores (unread inputs) and the clock-domain crossings, which are now listed with their schemes.

Open after this run: synthesis had inferred no clock gates, although the specification asks for clock gating throughout (run r03).
