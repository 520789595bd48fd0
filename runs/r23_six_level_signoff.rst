=====================================================
r23: six-level sign-off from a clean clone of ff6885a
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit ff6885a beside the project's folder, with an empty build folder and an empty HOME, from 13:27:33 UTC. Commit ff6885a is run r22's commit with the derivative's vectors made before its sign-off run. The run rebuilt the updated kit, the patched sources and the layouts of all six levels from the committed files, ran the six sign-off runs three at a time with ``-j 4`` each (they ended between 13:57 and 14:25 UTC), and then the project's own checks and simulations on every level (to 14:31). It took 3,852 s, and every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_h2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: tsu_eco2 exit 0
  signoff: tsu_1600 exit 0
  signoff: tsu_1600_meco exit 0
  signoff: tsu_h2 exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0
  signoff: eco2_checks exit 0
  signoff: grade_checks exit 0
  signoff: meco_checks exit 0
  signoff: h2_checks exit 0
  signoff: levels_checks exit 0

With ``--record`` each level wrote its 18 figures to runs/signoff.csv. The 90 rows of the five earlier levels came out byte for byte as committed, and 18 rows of ``tsu_h2`` were added. The derivative's figures equal those of run r21 in the project's folder::

  bench_pipe_results_per_kcycle=2500 bench_cycles=13788 bench_latency_hot_cycles=7
  bench_latency_cold_local_cycles=7 bench_latency_cold_remote_cycles=7 synth_cells=20350
  die_area_um2=35799 core_area_um2=34137 cell_area_um2=4658.5 wire_length_um=3.3391e+05
  power_mw=154.92 period_ns=0.69 setup_slack_ns=0.081647 hold_slack_ns=0.009265 timed_endpoints=33806

The project's own checks of ``tsu_h2`` in this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make h2-signoff-checks``
     - SLVT 3.16% (906 of 28,685 cells); 33,898 placed instances, 0.916 of 37,000; no banned instance; drop 2.15% on VDD and 2.02% on VSS; latency 7, 7 and 7 over 12 bench logs
   * - ``make h2-scan-sim``, ``make h2-equivalence``, ``make h2-reset-sim``
     - 16 chains pass; EQUIVALENT; reset PASS
   * - ``make h2-spare-check`` and its bad case
     - 10 of 10 items on the placed and the routed DEF; spare_c75 removed fails the corner's density
   * - ``make h2-fill-check``
     - every one of 1,405,516 row sites covered, 0 placement blockages
   * - ``make h2-drop-sim`` and ``make h2-drop-sim-mutant``
     - both window-drop counters to 0xFFFF; the mutant fails 4 checks on ``P0_WINDOW_DROPS``
   * - register proof; router DRC over the whole die
     - 8,959 points proved; 0 markers

The other levels' own checks gave run r19's figures: register proofs of 12,655 points on ``tsu`` and ``tsu_eco`` and 12,665 on the other three, the grade's 77 clusters and 1,078 spare cells with 30 in use after its metal change, error-pin slack +146.4 to +196.8 ps on the grade and +102.4 to +174.5 ps on the change, and 0 router DRC markers on every level. ``make drop-sim`` and ``make drop-sim-netlist`` took both window-drop counters to 0xFFFF on release 1.1's RTL and on ``tsu_eco2``'s routed netlist.

The DRC samples hold GATE.S.1 markers on three levels: 44 on ``tsu``, 781 on ``tsu_1600`` and on ``tsu_1600_meco``, none on ``tsu_h2``. doc/release.rst, release 1.4, section "The grade's GATE.S.1 markers", traces the grade's to the row sites that its layout leaves empty.
