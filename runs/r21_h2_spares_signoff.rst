================================================================
r21: ``tsu_h2`` with the corner's spare floor, and its sign-off
================================================================

The derivative's settings set ``spare_dense_floor`` to 200 um2, so that flow/spares.tcl fills the east band and the north-west corner up to one cluster per 200 um2 of their own free row area (commit 902a66d). ``make h2`` redid the layout from the floorplan, whose database the settings' sum covers, with the same RTL and outline as run r20.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - spare clusters
     - 77 clusters, 1,078 cells: 41 on the grid, 17 in the east band and corner, 13 for the 20 um reach, 3 added to the east band and 1 to the corner by the floor, 2 at the error columns
   * - placement
     - setup WNS +38.9 ps at SS, hold WNS -15.0 ps at FF before the clock trees
   * - clock trees
     - setup WNS +33.4 ps, hold WNS +5.3 ps
   * - last repair on the routed design
     - setup WNS +78.4 ps, TNS 0, hold WNS +9.8 ps, 0 router violations

``make h2-spare-check`` passed every item on the placed and the routed DEF: one cluster per 177 um2 in the east band, 191 um2 in the corner and 309 um2 elsewhere, largest distance 19.28 um, 3.18% of 33,898 routed instances. Its bad case, the corner's added cluster spare_c75 removed, fails the corner's density at 239 um2.

``signoff run signoff/tsu_h2.toml -j 4`` on this layout, in the project's folder, took 22 min 29 s beside the function checks of ``make h2-function``. It passed 28 checks and failed only ``record``, because runs/signoff.csv had no row of ``tsu_h2`` yet; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` do not apply. Its figures::

  bench_pipe_results_per_kcycle=2500 bench_latency_hot_cycles=7 bench_latency_cold_local_cycles=7
  bench_latency_cold_remote_cycles=7 synth_cells=20350 die_area_um2=35799 core_area_um2=34137
  cell_area_um2=4658.5 wire_length_um=3.3391e+05 power_mw=154.92 period_ns=0.69
  setup_slack_ns=0.081647 hold_slack_ns=0.009265 timed_endpoints=33806

The worst setup path at SS runs from the port ``commit_ready_p0`` to ``u_tsu.u_control.u_updater.ready_armed[0]`` (+81.6 ps), and the worst hold at FF is a scan path (+9.3 ps). Coverage is 100% of 611 lines and 295 branches, the mutant draw caught 28 of 30 and 20 of 20 (the two survivors are in doc/design_review.rst, section "Release 1.4 review"), the gate-level runs passed all twelve bench runs on the synthesized and the routed netlist, the DRC sample has 45,364 markers in 13 stock rules and none of GATE.S.1, and the static drop is 2.15% on VDD and 2.02% on VSS. ``make h2-signoff-checks`` on this run passed: SLVT 3.16%, 33,898 placed instances against 1.1 x 37,000, no banned instance, drop within 2.5%, latency 7, 7 and 7. ``make register-proof`` proved all 8,959 points of ``tsu_h2`` (6,887 register next states, 742 outputs, 1,330 SRAM input pins), the router's DRC count over the whole die is 0, ``make h2-equivalence`` proved the routed netlist equal to the RTL, ``make h2-scan-sim`` passed all 16 chains, and ``make views`` built and checked the derivative's views.
