========
Releases
========

AHB slave fix
=============

The levels that are handed over, ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2``, carry a fix of two faults of the AHB-Lite slave (design review, findings M3 and M4). A write cut by an ``hclk`` reset could be performed with the data that the master drove in reset, because the slave raises the crossing request in the two ``hclk`` edges before its synchronized reset acts. The request that the ``clk`` side sees is now gated by ``hresetn`` and by the synchronized reset. A STATUS read right behind a STATUS write returned bits 1 and 2 as they were before the write, and it now takes that write's clears, with a set at the same edge still winning. The fix is the patch set in ahb_fix/ (RTL and testbench). ``tsu``, ``tsu_eco`` and ``tsu_1600`` are the bases of the three levels' changes and keep the faults.

.. list-table::
   :header-rows: 1

   * - Level
     - How the fix is taken
     - Setup and hold after it (run r26)
   * - ``tsu_eco2``
     - In its functional ECO on the kit-update layout, whose patch now holds the slave's changed cones as well as the flag registers: 78 cells removed and 234 added, 99.84% of the standard cells retained
     - +47.0 ps, +8.3 ps
   * - ``tsu_1600_meco``
     - In its metal change, with 8 more spare cells (38 in use, 1,040 left): the two STATUS read data bits in cluster c50 and the gated request in cluster c68. No cell is added, moved or resized, 110 nets change pins and 176 are rerouted, on the masks M1 to M7
     - +31.9 ps, +9.4 ps
   * - ``tsu_h2``
     - In its RTL, by a new layout from synthesis to GDS
     - +61.7 ps, +9.5 ps

Each changed netlist is proved equal to its fixed RTL (``make eco2-equivalence``, ``make meco-equivalence``, ``make h2-equivalence``). The bench runs ``hclk_reset_write`` and ``status_clear_read`` pass on all three levels and fail on their RTL without the fix (doc/verification.rst, section "AHB slave fix"). Run r25 signed off the three levels in the project's folder with every check but ``record``, and ``frozen`` on ``tsu_eco2`` until its exceptions were written again from the rebuilt ECO's log. Run r26 then took all six levels from a clean clone through one ``make signoff --record``.

Open points:

* The fix holds while ``hresetn`` is low at two ``hclk`` edges or more, as the interface requires. A scratch run with ``hresetn`` low at one edge only let the request raised at that edge cross.
* The release 1.1 ECO's patch script finds changed registers by random simulation, which never reaches a STATUS read right behind a STATUS write, so its make rule names the two read data registers of that case. The equivalence check of the finished netlist stands behind that list.

Release 1.4
===========

Release 1.4 adds ``tsu_h2``, the block with two hot tables a pipe, for a chip that needs the smaller part. It carries release 1.3's function, the metal change's error bit included, with the metal revision back at 0, and it is a layout of its own from synthesis to GDS on the updated kit at 1.45 GHz, in an outline of its own with the tables in two rows that follow the pipes and spare clusters as the grade has them. The plan's section "Release 1.4: two-table derivative" gives its size, floorplan and freeze, and the integration notes' section "Release 1.4: the two-table derivative tsu_h2" what the chip sees. ``tsu``, ``tsu_eco`` and ``tsu_1600`` keep their layouts and recorded figures, and ``tsu_eco2`` and ``tsu_1600_meco`` change only by the AHB slave fix.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - The derivative's RTL patch (top module ``tsu_h2`` with ``HOT_TABLES`` = 2, revision bit 4 back on its TIELO), model and bench patches, design description
     - h2/, flow/h2.mk
   * - Layout from synthesis to GDS: two macro rows, the level's settings, grid, spare clusters with the doubled regions' floor, placement, clock trees, routing, last repair
     - flow/h2/, flow/macros.tcl, flow/floorplan.tcl, flow/spares.tcl, tools/h2.mk
   * - Sign-off configuration with the locked limits of the level
     - signoff/tsu_h2.toml, signoff/tsu_h2_design.toml, signoff/tsu_h2.limits.toml
   * - The project's checks: floorplan with 18 macros, early check, route gate, equivalence, scan shift, reset, spare clusters, fill, size, register proof, DRC count, bench drafts, window-drop counters at their top
     - checks/h2_checks.mk, checks/h2_function.mk, checks/gate_trace.py, tools/h2_equivalence.mk, tools/h2_sim.mk, tools/drop_sim.mk
   * - Hand-off views with the cell name ``tsu_h2``, and the picture
     - flow/views.mk (``make views``), doc/images/tsu_h2.png (``make h2-picture``)

The layout is build/tsu_h2/final/, and ``make views`` builds its views into build/views/tsu_h2/.

Size, outline and spare cells
-----------------------------

The first synthesis gave 20,368 cells against the plan's 19,000, and the routed layout 33,898 placed instances against 37,000 (33,584 with the AHB slave fix): the two macro rows cut the rows into 2,138 segments, where ``tsu``'s three cut 4,443, so the taps are 5,195, not the 9,600 that the plan kept (design review, finding J5). The outline is 239.328 x 149.580 um, 35,798.7 um2, the smallest 1.6:1 die of whole rows that holds two rows of four table pairs with the west and east bands of 25 um. It was fixed with the RTL patch when placed timing met the period (run r20), and the locked limits hold it as a goal on ``die_area_um2``.

Release 1.3's spare rules left the north-west corner one cluster short in this outline (four clusters over 957 um2, run r20), since the tiles carry their count from one to the next. The derivative's settings set a floor of one cluster per 200 um2 of free row area in the east band and the north-west corner, and flow/spares.tcl fills both regions up to it. The grade sets no floor, so its clusters stay as they were. The layout has 77 clusters and 1,078 cells, 3.21% of the placed instances, one per 177 um2 in the east band, 191 um2 in the corner and 309 um2 elsewhere, with no standard cell more than 19.3 um from a cluster.

Sign-off
--------

Run r21 signed off ``tsu_h2`` in the project's folder with every check but ``record``. A first clean-clone ``make signoff --record`` (run r22) failed the derivative's bench for lack of its vectors, which only ``make h2-function`` made; ``make signoff`` now makes them first. ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ff6885a (run r23) then rebuilt all six levels and ran the sign-off command, three runs at a time, and the project's own checks and simulations on each, in 3,852 s. All six end SIGNOFF PASS, every own check passes, the 90 recorded rows of the five earlier levels stay as they were, and 18 rows of ``tsu_h2`` were added. ``signoff run signoff/tsu_h2.toml --release -j 4`` then passed in that clone (run r24). The derivative was laid out again with the AHB slave fix, and the figures below are those of run r26.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_h2`` (run r26)
   * - setup WNS, func at SS, TT and FF
     - +61.7, +145.9, +190.8 ps
   * - setup WNS, shift at SS
     - +289.1 ps
   * - hold WNS at SS, TT and FF
     - +29.6, +16.1, +9.5 ps
   * - latency, hot, local cold, remote cold; results per pipe per 1,000 cycles
     - 7, 7, 7; 2,500
   * - CONFIG on the RTL and the routed netlist
     - 0x02 (check ``two_tables`` in the bench and the gate-level runs)
   * - static IR drop, VDD and VSS
     - 2.15%, 2.02%
   * - workload power
     - 154.74 mW
   * - synthesized cells, placed instances, utilization, SLVT share
     - 20,361 (as the size check counts them), 33,584, 49.1%, 0.27%
   * - coverage; mutants caught
     - 100%, 100%; 28 of 30, 20 of 20
   * - router DRC over the whole die; register proof points
     - 0; 8,959
   * - DRC sample
     - 72 of 360 windows, 45,146 markers in 13 stock rules, none judged

The two mutant survivors are discussed in the design review, section "Release 1.4 review". The bench, model, coverage, mutant runs and the proofs at two tables found nothing to fix in the RTL, so h2/rtl.patch holds only the top module and the revision bit.

The grade's GATE.S.1 markers
----------------------------

Release 1.3 left the grade's 781 GATE.S.1 markers untraced, 709 of them in one 5 um square at the south-east corner. Run r23's sample of ``tsu_1600`` has the same 781 (``tsu_1600_meco`` too, ``tsu`` 44, ``tsu_h2`` none). By their centres, 712 lie in x 245 to 250 um, y 10 to 15 um, and 748 lie within 0.3 um of the ends of a run of empty row sites, in its row or a row beside it.

The empty runs come from the spare stage. flow/spares.tcl closes to placement every row span narrower than a cluster, so that no standard cell is left where a cluster can't reach it, and on the grade these spans include the 3.7 um after the last tap at the east end of every second row (x 244.134 to 247.860 um, 242 rows) and the gaps between the halves of each hot table. Fill does not enter a placement blockage, so those sites stay empty: ``checks/gate_trace.py`` counts 33,058 empty sites in 1,711 runs under 265 blockages on the grade's final DEF. In the corner the rows between the empty runs hold repair buffers back to back, BUFx2 and FILLERxp5 in turn up to the tap at 247.860 um, and the markers stand in columns of 27 nm steps inside those BUFx2 cells, one column a cell, beside the empty sites above and below. A stock block fills every row site from end to end, so its gates never stand beside an empty site: ``checks/gate_trace.py`` finds every site of ``tsu`` covered. The grade's layout therefore adds something that a stock block does not have.

``tsu_h2`` keeps it out from the start: its spare stage found no span to close (0 blockages), every one of its 1,405,516 row sites is covered, and ``make h2-fill-check`` fails if one is not, with the grade's final DEF as its bad case (``make h2-fill-check-bad``). The grade's case stays open, since filling the sites or moving the blockages changes base layers, which its metal change must keep.

CI
--

CI took 3,621 s on commit 360e2e0 because the sign-off command's function checks of ``tsu`` and ``tsu_eco2``, mutants included, ran one after the other in one branch. ``make test`` now runs seven branches side by side: the RTL checks split by their sources into four (the block's, release 1.1's, the grade's with its metal change's, and ``tsu_h2``'s), and the layouts of the released levels, of the grade with its metal change and of ``tsu_h2``, each with its checks. Every level's check stays in. CI passed on a clean clone of commit 0391676, which has all of the derivative's checks, in 929 s alone on this release's machine. The released levels' layout branch was the longest at about 9 minutes, the RTL branches ended between 3 and 5.5 minutes, and the checks that read every level took the last 6.5 minutes (the README gives each branch's time). This release's machine is faster than run r19's, so the figure does not say how much of the gain comes from the split and how much from the machine; CI was not run on the older layout of branches here.

Known to be open
----------------

* ``die_area_um2`` of ``tsu_h2`` is now a goal in its locked limits (at most 35,799 um2), and run r26 meets it with 35,798.7 um2. Release 1.4 is not yet declared with a commit of its own.
* The grade's empty row sites and their GATE.S.1 markers stay in ``tsu_1600`` and ``tsu_1600_meco``, since filling them changes base layers. ``make h2-fill-check`` keeps them out of ``tsu_h2``.
* The sign-off's mutant check of ``tsu_h2`` counts two survivors. ``make h2-drop-sim-mutant`` kills the window-drop adder's. The other, ``w1_fill`` stuck at 1 in the load of ``w1_cold``, was judged equivalent at the ports from the RTL alone, with no tool's proof.
* The spare clusters of ``tsu_h2`` take 3.21% of its instances, above the grade's 2.16%, because the channels need clusters for the 20 um reach whatever the cell count.
* The DRC deck samples 72 of the derivative's 360 windows, as it does a fifth of the other levels.
* Release 1.3's open items still stand, but for the untraced GATE.S.1 markers and CI's time, which this release settles: the metal change touches all masks from M1 to M7, a sequential change needs base layers, the sign-off's mutant check of ``tsu_1600`` counts the AHB settle-counter survivor, and release 1.2's items (the DRC sample, ``scan_en`` held at 0 in the netlist proofs, the equivalence check's missing answer on a decoder-cone fault, the set-wins-over-clear rule checked short of the ports, and power and drop resting on the SRAMs' typical-only views).

Release 1.3
===========

Release 1.3 makes the 1.6 GHz grade ready for changes after tape-out and proves it with one. ``tsu_1600`` is now its second revision: release 1.2's grade with spare-cell clusters in its standard-cell area and a metal revision field in CONFIG bits 7:4, laid out and signed off again against the same locked limits. ``tsu_1600_meco`` is the first late change asked of the grade, made in the metal layers alone with those spare cells: a lookup to a table that is not live now answers with its error bit high, and CONFIG reads 0x14. The plan's section "Release 1.3: spare cells and a metal-only change on the 1.6 GHz grade" describes both. ``tsu``, ``tsu_eco`` and ``tsu_eco2`` do not change. Release 1.2's grade stays buildable from its release commit, 1eec8dc.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - The revision field: a wrapper of a TIEHI and a TIELO for each bit, its simulation model and the grade's patch
     - grade/revision.patch, sim/tie_cells.v, grade/design.json
   * - Spare clusters, the revision's tie pairs and a column of S7 error and valid registers per pipe, placed before global placement, and the flow's 50 ps of setup room on the error registers
     - flow/grade/spares.tcl, flow/grade/error_room.tcl, flow/grade/settings.tcl, flow/grade.mk
   * - The change's RTL, model and testbench patches, applied by make to a copy, and its design description
     - meco/, flow/meco.mk
   * - The scripted metal-only change on the grade's routed database
     - flow/meco.tcl
   * - Sign-off configuration, with the locked limits of the change
     - signoff/tsu_1600_meco.toml, signoff/tsu_1600_meco.limits.toml
   * - The project's checks: spare clusters, the change's figures, equivalence, bench runs outside the sign-off
     - checks/spare_cells.py, checks/meco_figures.py, checks/grade_checks.mk, tools/meco_equivalence.mk, tools/meco_sim.mk

The layouts are build/tsu_1600/final/ and build/tsu_1600_meco/final/, and ``make views`` builds both levels' hand-off views. The integration notes, section "Release 1.3: metal-only change on the 1.6 GHz grade", say what integration and firmware see.

Spare cells
-----------

Each cluster holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one AND2x2 and one OR2x2 in LVT, with a TIEHIx1 and a TIELOx1 that tie every input, 14 cells with open outputs and no flop. The clusters are placed and fixed before global placement and are never moved or resized. One cluster stands for each 400 um2 of standard-cell area on tiles of about 20 um, and for each 200 um2 in the east band and the north-west corner, one stands in each pipe's column of S7 error registers, and more stand where a row lies over 20 um from every cluster. The standard-cell area runs in channels about 12 um wide between the tables, so the reach sets the count: 77 clusters and 1,078 cells, 2.16% of the placed instances, where the plan estimated about 55 and 1.6% from the area alone.

.. list-table::
   :header-rows: 1

   * - Region
     - Standard-cell area
     - Clusters
     - One cluster per
   * - east band (30 um)
     - 4,417 um2
     - 22
     - 201 um2
   * - north-west corner (40 um)
     - 957 um2
     - 5
     - 191 um2
   * - elsewhere
     - 11,454 um2
     - 50
     - 229 um2

No standard cell lies more than 18.9 um from a cluster (``make grade-spare-check``), because the 0.86 um gaps between the halves of each hot table, where no cluster fits, are closed to placement. The ten S7 error registers keep +146.4 to +196.8 ps of setup slack at SS on the sign-off's parasitics of runs r18 and r19 (``make grade-error-slack``, which fails below 50 ps), against the 50 ps that the plan keeps for one spare gate and its detour.

The metal-only change
---------------------

At each of the ten S7 error registers the change makes D_new = D_old OR (D of the S7 valid register AND NOT live), with the AND2 and the OR2 of the nearest cluster that has both and a spare BUFx2 beside the live snapshot register, whose QN also starts the late accept paths. Revision bit 0 moves its three readers from its TIELO to the TIEHI beside it. flow/meco.tcl does this on the grade's routed and filled database and routes only the nets whose pins changed. It adds, removes, moves and resizes no cell, which the script and the sign-off's ``frozen`` check both find (run r16).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_1600_meco``
   * - spare cells used
     - 30 of 1,078: 10 BUFx2, 10 AND2x2, 10 OR2x2; 20 in the east band, 10 elsewhere
   * - spare cells left
     - 1,048: 154 INVx2, 144 BUFx2, 154 NAND2x1, 154 NOR2x1, 77 AOI22x1, 77 OAI22x1, 67 AND2x2, 67 OR2x2, 77 TIEHIx1, 77 TIELOx1
   * - nets rerouted
     - 154: 88 whose pins changed (30 of them new) and 66 that the router moved
   * - layers whose wires or vias changed
     - M1 to M7 and V1 to V6, a mask count of 13; no base layer
   * - setup slack at the ten error D pins at SS
     - +102.4 to +174.5 ps on the sign-off parasitics of runs r18 and r19 (base +146.4 to +196.8 ps)

The router took every layer it needed for the 30 new nets and moved 66 of their neighbours, so the change touches all thirteen masks from M1 to M7. A change that must keep some layers would route its nets as special wires in a scratch session and splice them in, which flow/meco.tcl does not do.

Sign-off
--------

Run r17 signed off both levels in the project's folder. ``tsu_1600`` passed every check, ``record`` included, and ``tsu_1600_meco`` every check but ``record``, since runs/signoff.csv held no row of it yet. ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 59a36aa (run r18) then rebuilt all five levels and ran the sign-off command, three runs at a time, and the project's own checks and simulations on each, in 4,477 s. All five end SIGNOFF PASS, every own check passes, the released levels' rows of runs/signoff.csv stay as they were, and the grade's and the change's figures equal run r17's. The recorded rows are commit ea27a1f. Run r19 repeated ``make signoff SIGNOFF_FLAGS=--record`` on a replaced machine from a clean clone of commit d3dc897, which adds the error-pin gates to ``make signoff``: all five levels end SIGNOFF PASS again, every own check passes, and runs/signoff.csv came out byte for byte as committed. ``signoff run signoff/tsu_1600.toml --release -j 4`` and ``signoff run signoff/tsu_1600_meco.toml --release -j 4`` then passed side by side in that clone, 30 checks each with ``lock`` and ``record`` (20 of 20) among them, and the change's ``frozen`` check held base layers, clock tree, ports, pins, pin order and outline against the grade's final DEF. Run r18's release check of ``tsu_1600`` had passed as well (1,833 s); its check of ``tsu_1600_meco`` was cut off with the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_1600``, second revision
     - ``tsu_1600_meco``
   * - setup WNS, func at SS, TT and FF
     - +30.0, +105.8, +137.9 ps
     - +31.9, +105.4, +137.6 ps
   * - setup WNS, shift at SS
     - +201.5 ps
     - +201.5 ps
   * - hold WNS at SS, TT and FF
     - +28.5, +16.0, +9.4 ps
     - +28.5, +16.0, +9.4 ps
   * - static IR drop, VDD and VSS
     - 1.55%, 1.65%
     - 1.55%, 1.65%
   * - workload power
     - 246.63 mW
     - 246.68 mW
   * - placed instances, utilization, SLVT share
     - 49,938, 65.2%, 7.4%
     - 49,938, 65.2%, 7.4%
   * - coverage; mutants caught
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 30 of 30, 20 of 20
   * - router DRC over the whole die; register proof points
     - 0; 12,665
     - 0; 12,665

The grade's worst setup path runs from ``scan_in[9]`` through hold buffers to the first flop of its chain, about 10 ps below release 1.2's because the chains were stitched anew. The equivalence check proves the changed netlist equal to the patched RTL and finds it different from the grade's RTL at ``p0_rsp_hot_error[1]``, and the sign-off's ``equiv`` check proves it equal to the patched RTL's own synthesis. The patched testbench reads CONFIG as 0x14 on the RTL and on the changed netlist (``gatesim``), and the grade's testbench reads 0x4. The scan shift passes through all 16 chains of both netlists, which the change did not touch.

The deck's sample
-----------------

Release 1.2's grade held 3,689 more V7.M8.AUX.2 markers than ``tsu``. They were traced in run r14's report. Each marker is one V7 cut of a power via between M7 and M8, and every V7 cut in the sampled windows has exactly one marker on both levels, because the rule expects a V7 as wide as the M8 across it and a 32 nm cut under a 1.6 um strap never is. A whole crossing of M7 and M8 therefore gives 147 markers (its 21 by 7 cuts). The straps that run r11 added use the same via as the 1.45 GHz mesh, since flow/grade/pdn.tcl adds them to the same core grid and joins M7 to M8 with the released command.

.. list-table::
   :header-rows: 1

   * - Source of the extra markers (run r14)
     - Windows
     - Markers
   * - the three added M8 pairs over the M7 straps (23 vias, 19 of them whole)
     - 14
     - 3,171
   * - the added M7 pair under the M8 mesh (5 vias, 2 of them whole)
     - 4
     - 483
   * - mesh crossings in windows drawn for one level only (623 on the grade, 588 on ``tsu``)
     - 8
     - 35

The two draws share 77 of their 84 windows, and the mesh crossings there give 8,635 markers on both levels. Every whole crossing gives 147 markers, whether its straps were added or belong to the mesh. The added grid has one shape of its own: the VDD M7 straps run up to 152.16 um to reach the north VDD strap, so the vias there sit at the M7 strap ends, with the same 147 cuts. No M7 rule and no other V7 rule marks anything in the sample. The pairs therefore add nothing that a stock block's mesh lacks, and the grid was left as it is.

The second revision's sample holds 57,483 markers of 14 stock rules (run r17). Two are new on the grade. All 160 markers of LIG.LISD.S.7 lie inside the clusters' TIEHIx1 and TIELOx1 cells, 80 each, so they come with the kit's own tie cells. GATE.S.1 has 781 markers, none of them in a cluster or at a revision tie pair, against none on release 1.2's grade and 44 on ``tsu``. 709 of them lie in one 5 um square at the south-east corner (x 245 to 250 um, y 10 to 15 um) among repair buffers, taps and fill, and their cause was not traced.

Known to be open
----------------

* The spare clusters number 77 and take 2.16% of the instances, where the plan estimated 55 and 1.6%, because the 20 um reach across the channels needs more clusters than the area rule gives.
* The change touches all masks from M1 to M7. The router moved 66 nets whose pins did not change.
* A sequential change needs base layers, since the clusters hold no flop.
* The sign-off's mutant check of ``tsu_1600`` still counts the AHB settle-counter survivor, because the grade runs release 1.1's bench. The change's bench catches it.
* GATE.S.1's 781 markers in the second revision's sample are not traced.
* CI took 3,621 s on commit 360e2e0 on the replaced machine, twice the 30 minutes aimed at, where commit 9193d5c took 876 s on the machine before. The RTL checks' branch is the longest: its function checks of ``tsu`` and ``tsu_eco2``, mutants included, run one after the other at ``-j 4``, and the branch ends 27 minutes after the layout branches.
* Release 1.2's open items still stand: the DRC sample of 84 windows, ``scan_en`` held at 0 in the netlist proofs, the equivalence check's missing answer on a decoder-cone fault, the set-wins-over-clear rule checked short of the ports, and power and drop resting on the SRAMs' typical-only views.

Release 1.2
===========

Release 1.2 of the table sharing unit is the design of commit 1eec8dc. It adds ``tsu_1600``, a 1.6 GHz speed grade of release 1.1: the same RTL, laid out afresh from synthesis to GDS on the updated kit with ``clk`` at 625 ps, in exactly the footprint of the 1.45 GHz block (outline, ports, pin shapes, pin order, macro places and M9 supply pins). The plan's section "Release 1.2: 1.6 GHz speed grade" describes it. The released levels ``tsu``, ``tsu_eco`` and ``tsu_eco2`` keep their inputs and their figures, and ``tsu_eco2`` stays the 1.45 GHz hand-off.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Sources: release 1.1's patched copy, with a folder for the grade's own patches (none were needed), and the grade's design description
     - grade/, grade/design.json, flow/grade.mk
   * - Constraints: the released files with the ``clk`` period and the crossing bounds at 625 ps, generated and checked by make
     - flow/grade.mk (build/tsu_1600/constraints/)
   * - Synthesis on the updated kit, and the layout flow with its strengthened grid and last repair
     - tools/synth_grade.tcl, tools/grade.mk, flow/grade/, flow/floorplan.tcl, flow/eco_finish.tcl
   * - Sign-off configuration, with the locked limits of the grade
     - signoff/tsu_1600.toml, signoff/tsu_1600_design.toml, signoff/tsu_1600.limits.toml
   * - The project's own checks and simulations of the grade
     - checks/footprint.py, checks/grade_checks.mk, tools/grade_sim.mk, tools/commit_sim.mk, tools/grade_equivalence.mk, grade/tests/
   * - Drop map of a sign-off run
     - flow/ir_map.py

``make views`` builds the grade's views into build/views/tsu_1600/ on the updated kit and its own constraints, and checks them like the others. The integration notes, section "Release 1.2: the 1.6 GHz grade", give what differs from the 1.45 GHz block: power and current per rail, the SRAM figure of 4.42 mW, the grid and drop, the timing model, the crossing delay and the chain table. The layout is build/tsu_1600/final/tsu.odb and tsu.gds.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 1eec8dc (run r12) rebuilt all four levels and ran the sign-off command and the project's own checks and simulations on each. All four end SIGNOFF PASS, every own check passes, and the figures of the three released levels repeat those of run r08. The recorded rows were committed there (commit 36e34f2), and ``signoff run signoff/tsu_1600.toml --release`` then passed in the same clone, with ``record`` compared to them. The grade's figures come from its sign-off report and from ``make grade-signoff-checks``, ``make register-proof`` and ``make drc-count`` in that run. Run r13 repeated ``make signoff`` from a clean clone of commit 43aedfc on a replaced machine, and all four levels passed again with every recorded figure unchanged. Run r14 passed ``signoff run signoff/tsu_1600.toml --release`` again on commit 71bb4ec, on run r13's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_eco2`` (690 ps)
     - ``tsu_1600`` (625 ps)
   * - setup WNS, func at SS, TT and FF
     - +45.1, +149.0, +185.9 ps
     - +40.6, +109.7, +142.5 ps
   * - setup WNS, shift at SS
     - +316.6 ps
     - +211.8 ps
   * - hold WNS at SS, TT and FF
     - +23.4, +13.9, +7.4 ps
     - +27.4, +15.4, +9.1 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 1.55%, 1.65%
   * - workload power
     - 223.27 mW
     - 246.48 mW
   * - SLVT share
     - 5.3%
     - 6.5%
   * - synthesized cells, placed instances, utilization
     - 28,429, 49,295, 64.9%
     - 28,459, 48,399, 64.9%
   * - banned instances
     - 0
     - 0
   * - latency, throughput
     - 7, 7 and 7 cycles; 4,500
     - 7, 7 and 7 cycles; 4,500
   * - router DRC markers over the whole die
     - 0
     - 0
   * - register proof points
     - 12,665
     - 12,665

The equivalence check proves the grade's routed netlist equal to its RTL, and the register proof proves every next state, output and SRAM input pin. The sign-off's ``frozen`` check finds ports, pins, pin order and outline as in ``tsu_eco2``'s final DEF, and ``make grade-footprint`` the 26 macros and 24 M9 supply pin shapes. The scan shift passes through all 16 chains of the grade's netlist. The AHB crossing's wait states at exactly 625 ps are 5 for an access alone and 6 back to back (``make grade-ahb-sim``), within the integration notes' bound of 5 to 7.

The sign-off's mutant draw on the grade caught 29 of 30 and 20 of 20. The survivor clears the AHB slave's settle counter on every acknowledge, not only before it has settled, which lengthens every wait (7 to 10 alone, 13 back to back). The locked bench checks the wait count only for a ``clk`` period near 690 ps, so at 625 ps it cannot see the change. ``make grade-ahb-sim-mutant`` runs the project's own wait-state simulation on a copy with that mutation, and it fails. The reset of the commit answer, which survived release 1.1's second draw, is killed the same way by ``make commit-answer-sim-bad``, now that doc/interface.rst states exactly how long STATUS bit 3 stays set.

Known to be open
----------------

* The grade's power and drop rest on the SRAMs' typical-only views and the 4.42 mW figure, like the other levels'. Its drop, 1.55% on VDD and 1.65% on VSS, leaves the chip 0.95% and 0.85% down to the block's pins at about 352 mA a rail.
* The sign-off's mutant check still counts both survivors above, because it runs only the locked bench.
* The DRC deck judges 84 of 416 windows on the grade as on the other levels, with 55,935 markers of 12 stock rules in them, counted and not judged. The released levels show 13 such rules; the grade's windows hold no marker of GATE.S.1 (run r12's report, repeated by r14).
* Of release 1.1's open items below, these hold for the grade too: the DRC sample, ``scan_en`` held at 0 in the netlist proofs, the equivalence check's missing answer on a decoder-cone fault, the set-wins-over-clear rule checked short of the ports, and no spare cells. The flag paths are no longer the worst at 625 ps (+97.4 ps at SS in the flow's last report, where the whole design has +40.2 ps). The grade's chains are 630 and 629 flops long (doc/integration.rst).

Release 1.1
===========

Release 1.1 of the table sharing unit is the design of commit 700c126. It is release 1.0's kit-update layout (``tsu_eco``) with two registers added by a functional ECO: P0_UNCORRECTABLE_TABLES (0x070) and P1_UNCORRECTABLE_TABLES (0x074), which name the tables behind each pipe's uncorrectable errors (doc/interface.rst). The released RTL, testbench and model stay as they were in release 1.0. The change is the patch set in eco/, which make applies to a copy, and the ECO is described in the plan's section "Release 1.1: uncorrectable-table flags". The design handed over is ``tsu_eco2``. Commits after 700c126 change no input of the three released layouts or of their sign-off configurations. Among them are the records of runs r08 and r09, run r08's figures in runs/signoff.csv (which the sign-off's ``record`` check compares), documents and the register proof.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, testbench and model patches, and the patched design's description
     - eco/rtl.patch, eco/bench.patch, eco/model.patch, eco/design.json
   * - Derivation of the netlist change from the two syntheses
     - flow/eco2_patch.py
   * - ECO stage, frozen exceptions and make rules
     - flow/eco2.tcl, flow/eco2_frozen.py, flow/eco2.mk
   * - Sign-off configuration and its frozen exceptions, with the locked limits of the frozen design
     - signoff/tsu_eco2.toml, signoff/tsu_eco2_frozen.toml, signoff/tsu_eco2.limits.toml
   * - Simulator and equivalence runs of release 1.1
     - tools/eco2_sim.mk, tools/eco2_equivalence.mk
   * - Whole-die count of router DRC markers
     - flow/drc.mk, flow/drc_count.tcl

``make views`` builds the views of all three designs into build/views/tsu/, build/views/tsu_eco/ and build/views/tsu_eco2/ and checks them, the ECOs' on the updated kit. Those of ``tsu_eco2`` are the current hand-off. The views are not committed, because make rebuilds them exactly from the committed files and the three Liberty models alone are 11 MB of generated text. The layout is build/tsu_eco2/final/tsu.odb and tsu.gds.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 700c126 (run r08) rebuilt all three levels from the RTL, the patch set and the installed kit, ran the sign-off command on each, and ran the project's own checks and simulations on each. All three levels end SIGNOFF PASS, and every own check passes. ``signoff run --release`` then passed on all three configurations in the same clone, with nothing open and the ``record`` check within its bounds on each (``tsu`` 29 passed, ``tsu_eco`` and ``tsu_eco2`` 30 passed). The figures come from each level's sign-off report and from ``make checks``, ``make eco-signoff-checks``, ``make eco2-signoff-checks`` and ``make drc-count`` in the same run. The flow, both ECOs and the sign-off repeat exactly at their pinned thread counts, so the figures of ``tsu`` and ``tsu_eco`` equal those of run r07.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_eco``
     - ``tsu_eco2``
   * - setup WNS, func at SS
     - +64.7 ps
     - +45.1 ps
   * - hold WNS at FF
     - +7.2 ps
     - +7.4 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - workload power
     - 223.27 mW
     - 223.27 mW
   * - placed instances
     - 49,157
     - 49,295
   * - cells added, removed and resized against ``tsu_eco``
     - \-
     - 200, 62, 2
   * - standard cells retained
     - \-
     - 99.87% (49,069 of 49,131)
   * - banned instances
     - 0
     - 0
   * - latency, throughput
     - 7, 7 and 7 cycles; 4,500
     - 7, 7 and 7 cycles; 4,500

The ECO added ten flag flops and 190 other cells and removed 62, and every other cell of ``tsu_eco`` stayed in place. The ECO netlist is proved equal to the patched RTL by the project's equivalence check, which finds it different from the released RTL (at ``ahb_hresp``). The sign-off's ``equiv`` check proves it equal to the patched RTL's own synthesis, and its ``frozen`` check finds ports, pins, pin order, outline, placement and clock tree unchanged from ``tsu_eco`` but for the 62 removed cells and 10 added flops that signoff/tsu_eco2_frozen.toml names.

What the sign-off proves and samples
------------------------------------

On every level the sign-off's ``rtl`` check leaves 132 register next states to random cycles, and the project's equivalence check proves what those registers drive but not their next states. ``make register-proof``, added after the release commit, proves every register's next state of all three routed netlists against their RTL, these 132 included (run r09). It reads the released netlists and changes none. doc/verification.rst, section "Netlist proofs", gives what each proof covers and its figures.

ASAP7 has no sign-off DRC deck, so the sign-off's ``drc`` check runs the flow's KLayout deck of 258 rules on a sample of the die: 84 of its 416 windows of about 10 um, a fifth of the area, with the SRAMs taken as their LEF pins. It allows no marker in the rules that stock ASAP7 blocks keep clean, and in run r08 it found none on any level. Thirteen rules that stock blocks break too are counted and not judged. Their markers in the sampled windows are listed below, mostly via widths against the metal above (V2 to V7) and M1 and LIG spacing. The other four fifths of the die are not checked by the deck.

The router's own check, run afresh on each final database by ``make drc-count`` in run r08, finds 0 markers over the whole die of every level, and LVS passes on every level. "DRC clean" in this project therefore means clean by the router's rules over the whole die and by the deck's judged rules in the sampled windows.

.. list-table::
   :header-rows: 1

   * - Stock rule, not judged
     - ``tsu``
     - ``tsu_eco``
     - ``tsu_eco2``
   * - V5.M6.AUX.2, V5 as wide as M6 across it
     - 9,894
     - 9,688
     - 9,885
   * - V4.M5.AUX.2, V4 as wide as M5 across it
     - 9,720
     - 9,668
     - 9,668
   * - V7.M8.AUX.2, V7 as wide as M8 across it
     - 9,223
     - 9,223
     - 9,223
   * - V6.M7.AUX.2, V6 as wide as M7 across it
     - 7,309
     - 7,365
     - 7,365
   * - M1.S.2, M1 spacing
     - 4,748
     - 4,732
     - 4,732
   * - LIG.S.4-5, LIG edge spacing
     - 4,274
     - 4,252
     - 4,252
   * - V2.M3.AUX.2, V2 as wide as M3 across it
     - 3,873
     - 3,873
     - 3,873
   * - M4.S.5, M4 parallel run
     - 1,376
     - 1,342
     - 1,346
   * - V0.S.1, V0 spacing
     - 613
     - 604
     - 604
   * - M5.S.5, M5 parallel run
     - 490
     - 472
     - 492
   * - GATE.S.1, gate pitch
     - 44
     - 44
     - 44
   * - M4.S.3 and M4.S.4, M4 tip to tip
     - 24
     - 24
     - 24
   * - total in the 84 windows
     - 51,588
     - 51,287
     - 51,508

Known to be open
----------------

Release 1.0's open items below still stand, and these are open as well:

* The sign-off's DRC deck judges 84 of the die's 416 windows, a fifth of the area, and counts the markers of 13 stock rules without judging them (see above). The other four fifths are checked by the router's rules only.
* The project's equivalence check and the register proof both hold ``scan_en`` at 0, and the equivalence check looks for no glitch. Scan mode rests on the scan shift simulation through every chain.
* The project's equivalence check gave no answer (exit 2 after 516 s) on a copy of the frozen netlist with one gate flipped in a decoder's syndrome cone, where it should have found a difference. Its proofs of the real netlists end with checked certificates and stand, but a real fault in a decoder cone might get no answer rather than a difference. The register proof finds such a fault (its bad case swaps two pins in a decoder's syndrome cone).
* A second mutant draw (``--seed 2``) leaves one survivor in release 1.0 logic: the reset condition of ``commit_answer`` inverted. It shortens how long STATUS bit 3 stays set after a commit that ends before its COMMIT write has crossed back (two reads in place of four), which doc/interface.rst then allowed ("a few ``hclk`` cycles"), so no check written from the specification could kill it. Release 1.2 states the exact bound and adds ``make commit-answer-sim``, which kills it (see release 1.2).
* The bench cannot align a W1C write with an uncorrectable event in one exact cycle of the flag register. The rule that a set wins over a clear is checked by the unit run of the flag logic (``make eco2-flags-sim``) on the patched RTL, by the equivalence proof of the ECO netlist, and at the ports only as far as a clear acting in one fixed cycle.
* The flag paths cross the block in one cycle. They were repaired to a setup margin of 40 ps and keep +45.1 ps at SS, less than release 1.0's +64.7 ps, and the new worst path is the flag read into the response register.
* Scan chain 6 is now the longest, at 634 flops, and chains 5 and 6 changed polarity (doc/integration.rst gives the new table).
* The layout has no spare cells, so any change after tape-out needs base layers.

Release 1.0
===========

Release 1.0 of the table sharing unit is the design of commit 83502af: the frozen RTL of commit 76f4b09 with four hot tables, laid out flat at 1.45 GHz, and the kit-update ECO of that layout, which is the design handed over. Commits after 83502af change no input of either layout or of their sign-off, only documents, pictures, run records, the ECO's route report and the order of CI.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 17 modules, and the SRAM models for simulation
     - rtl/, sim/
   * - Testbench, reference model, model checks and the project's own tests
     - tb/, model/, tests/
   * - Constraints of the flow and of the two sign-off modes
     - constraints/
   * - Synthesis, layout, kit-update and ECO scripts
     - tools/, flow/
   * - Sign-off configurations of both levels and the locked limits
     - signoff/
   * - Plan, interface, integration notes, review, verification
     - doc/
   * - Run table and records
     - runs/

The hand-off views (GDS, LEF abstract, Liberty model at SS, TT and FF, netlists, SPEF and SDC) are built by ``make views`` for the ECO and for the frozen design, and are not committed. The frozen GDS is build/tsu/final/tsu.gds, the ECO's database and GDS are build/tsu_eco/final/tsu.odb and tsu.gds, and ``make eco-signoff-checks`` prints the banned-instance count and the retention figure.

Sign-off
--------

``make signoff`` in a clean clone of commit 83502af (run r07) rebuilt both levels from the RTL and the installed kit, ran the sign-off command on each, and ran the project's own checks and simulations on each. Both levels end SIGNOFF PASS, and every own check passes. ``signoff run --release`` then passed on both configurations in the same clone, with nothing open, and ``make views`` built and checked the views of both designs there. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design ``tsu``
     - ECO ``tsu_eco``
   * - setup WNS, func at SS
     - +72.0 ps
     - +64.7 ps
   * - hold WNS at FF
     - +7.0 ps
     - +7.2 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - banned instances
     - 516
     - 0
   * - standard cells retained
     - \-
     - 100.00%
   * - placed instances
     - 49,104
     - 49,157

Known to be open
----------------

Nothing is listed in signoff/pending. These are known and left as they are:

* The SRAMs have typical-only timing views, so paths through them and the IR figures are estimates.
* Hold at FF has 7.2 ps of margin on the AHB write data into the crossing's held register. It is a port path, whose margin the chip's own input delay sets.
* The static IR drop uses 2.26% of the 2.5% allowed, which leaves the chip's grid 0.24% on ``VDD`` down to the block's M9 pins.
* ``scan_en`` reaches its 10,958 SE pins through a chain of repeaters, 399 ps deep at SS, rather than a balanced tree. It meets its limits.
* The 32-bit error counters reach their top only from a deposit, outside the sign-off's bench, because through the ports they would need some 480 million cycles. The window-drop counters are not taken to their top.
* Back-to-back AHB accesses to ``clk``-domain registers take 7 of the 8 wait states allowed at 690 ps and 2 ns.
* The flow's estimates before global routing use the platform's average wire values, which the kit update does not touch. The ECO never uses them.
