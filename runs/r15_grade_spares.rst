========================================================
r15: the grade's second revision, with spare clusters
========================================================

The second revision of ``tsu_1600`` adds the metal revision field (grade/revision.patch) and spare clusters, placed and fixed by a stage of their own between the grid and global placement (flow/grade/spares.tcl). Everything else is release 1.2's flow. Each pass below went from the changed stage to GDS on 8 threads in about a minute, so every idea was judged on the routed and extracted layout.

Synthesis
=========

The revision adds four wrappers of a TIEHI and a TIELO each. Without a keep, synthesis dropped the four TIEHIs, whose outputs nothing reads, and kept the TIELOs. With ``set_dont_touch`` on the eight cells (tools/synth_grade.tcl) all eight stay, and each TIELO still drives the read logic of its CONFIG bit (three AO32 inputs for bit 4), so the bit can later move by one rewire. The netlist has 28,361 cells against 28,485 at release 1.2's first synthesis.

Spare clusters
==============

The first version put a cluster on every tile of a 20 um grid that held any standard-cell area, which gave 105 clusters, since most tiles hold a sliver of channel. Counting the standard-cell area of the tiles instead, with one cluster for each 400 um2 (200 um2 in the east band and the north-west corner), gave 31 plus 20 clusters, and 24 more were needed so that every row position wider than a cluster lies within 20 um of one. The channels are about 12 um wide and run between tables, so the reach, not the area, sets the count. With one cluster beside each pipe's error outputs there are 77 clusters and 1,078 cells::

  spares: 265 placement blockages over slivers narrower than a cluster
  spares: 31 clusters on the grid, 20 in the east band and north-west corner
  spares: 24 clusters added where standard cells were more than 20.0 um from a cluster
  spares: 77 clusters, 1078 cells

The project's spare check then found 189 cells up to 32.4 um from a cluster, all in the 0.86 um gaps between the two halves of a hot table, where no cluster fits. Those gaps now carry placement blockages, and the largest distance on the routed layout is 18.9 um (``make grade-spare-check``).

The S7 error registers
======================

With the clusters alone, the ten S7 error registers were spread between x = 143 and 234 um, up to 80 um from their valid registers. A trial of the metal change on that layout missed setup by 88.7 ps: the valid register's D carries the reset, which comes late through the reset's buffer tree, and the NOR2x1 that drives that D took 156 ps to drive the extra 80 um to the spare gate. Each pipe's ten S7 error and valid registers now stand in an inclusive region of 5.4 um at the east edge beside their outputs, with a cluster in it. That cost the error D pins about 90 ps, so the layout stages time those ten registers with 50 ps more setup uncertainty than the constraints give (flow/grade/error_room.tcl). Sign-off reads only the constraints.

Result
======

On the flow's extraction with the updated rules (``grade_eco`` figures)::

  grade_eco: setup WNS 28.3 ps, TNS 0.0 ps at SS, hold WNS 9.9 ps, TNS 0.0 ps at FF
  grade_eco: S5 to S6, syndrome                  1280 endpoints, setup WNS at SS    60.2 ps
  grade_eco: S6 to S7, correction and flags      1290 endpoints, setup WNS at SS    89.0 ps
  grade_eco: commit handshake in                    2 ports, setup WNS at SS    41.6 ps
  grade_eco: east results out                    1160 ports, setup WNS at SS    65.5 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - S5 to S6 (ps)
     - S6 to S7 (ps)
     - Commit in (ps)
   * - placement, repaired
     - +33.4
     - -12.6
     - +33.4
     - +55.6
     - +54.5
   * - clock tree, repaired
     - +23.3
     - +5.5
     - +33.2
     - +43.7
     - +23.3
   * - global route, repaired
     - +38.0
     - +8.0
     - +44.9
     - +69.0
     - +38.0
   * - detailed route, extracted
     - +28.3
     - +9.9
     - +60.2
     - +89.0
     - +41.6

The worst path after routing runs from ``scan_in[8]`` through four hold buffers to a scan input, which the functional mode holds off. The ten error D pins read +96.0 to +147.7 ps at SS in the flow's last report (build/tsu_1600/reports/grade_eco_error_slack.txt), but that session still carried the 50 ps of room, since reading the constraints again does not clear a pin's uncertainty. On the constraints alone and the sign-off's own parasitics of run r18, ``make grade-error-slack`` gives +146.4 to +196.8 ps, against the 50 ps that the change needs. The routed layout has 49,938 placed instances, 2.16% of them spare cells, 7.40% SLVT and no banned cell, and the router finds no DRC marker over the whole die. The equivalence check proves the routed netlist equal to the patched RTL, the register proof proves all 12,665 points, and the scan shift passes all 16 chains. Run r17 gives the sign-off figures.
