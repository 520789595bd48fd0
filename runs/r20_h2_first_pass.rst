===========================================================
r20: first full pass of the two-table derivative ``tsu_h2``
===========================================================

``make h2`` at commit abd4d95, on 8 threads, from the patched sources through synthesis, floorplan, grid, spare clusters, placement, clock trees, global and detailed routing, the last repair, fill and the GDS. The layout took under a minute on this machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 20,368 cells (15,079.8 um2), 898 port bits
   * - floorplan
     - die 239.328 x 149.580 um, core 235.008 x 145.260 um; 3,384.3 um2 of cells (502.1 um2 more for scan flops), 11,958.1 um2 of SRAMs, 5,195 taps and end caps; utilization 46.86%
   * - spare clusters
     - 73 clusters, 1,022 cells
   * - placement
     - setup WNS +42.1 ps at SS, hold WNS -15.4 ps at FF before the clock trees
   * - clock trees
     - setup WNS +34.7 ps, hold WNS +6.1 ps
   * - last repair on the routed design
     - setup WNS +70.4 ps, TNS 0, hold WNS +9.5 ps, 0 router violations

The synthesized count came within 7% of the plan's 19,000 cells (design review, finding J5). The placed setup slack met the period, so the RTL patch and the outline were frozen here.

``make h2-spare-check`` on this layout failed one item: the north-west corner held four clusters over 957 um2 of standard-cell area, one per 239 um2, where release 1.3's doubled density asks for one per 200 um2 and the check fails above 220. The east band and the rest passed. The tiles of flow/spares.tcl carry their count from one to the next, so a small doubled region can end one cluster short. The fix is run r21's.
