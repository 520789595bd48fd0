======================================================
r26: six-level sign-off from a clean clone of 305a75a
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 305a75a beside the project's folder, with an empty build folder and an empty HOME, from 02:19 UTC. Commit 305a75a holds the AHB slave fix on ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2`` (run r25) with its bench runs and their bad cases. The run rebuilt the updated kit, the patched sources and the layouts of all six levels from the committed files, ran the six sign-off runs three at a time with ``-j 4`` each, and then the project's own checks and simulations on every level. It took 4,739 s, and every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_h2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: checks exit 0 ... signoff: levels_checks exit 0 (all seven parts)

``tsu_h2`` meets its new outline goal (``die_area_um2`` 35,798.7, at most 35,799). With ``--record`` runs/signoff.csv was written again. The 54 rows of ``tsu``, ``tsu_eco`` and ``tsu_1600`` came out byte for byte as committed, and 16 rows of the three fixed levels changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_eco2``
     - ``tsu_1600_meco``
     - ``tsu_h2``
   * - setup slack (ns)
     - 0.045101 to 0.047014
     - 0.031879, unchanged
     - 0.081647 to 0.061686
   * - hold slack (ns)
     - 0.007364 to 0.008303
     - 0.009373, unchanged
     - 0.009265 to 0.00947
   * - excepted endpoints
     - 316 to 320
     - 316 to 320
     - 316 to 320
   * - synthesized cells
     - 28,429 to 28,631
     - 28,549 to 28,571
     - 20,350 to 20,386
   * - power (mW)
     - 223.274, unchanged
     - 246.676, unchanged
     - 154.919 to 154.745

The four more excepted endpoints are the request's first synchronizer stage under the reset ports' ``set_max_delay``, which now reaches it through the fix's gate. Cell area and wire length moved by less than 2% on each level.

The project's own checks on the fixed levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco2-signoff-checks``
     - 49,313 placed instances; retention 99.84% (49,053 of 49,131, 78 removed, 234 added); SLVT 5.28%; no banned instance
   * - ``make eco2-equivalence``, ``make meco-equivalence``, ``make h2-equivalence``
     - each netlist EQUIVALENT to its fixed RTL
   * - ``make eco2-frozen-check``
     - 88 names, equal to the ECO's log
   * - ``make meco-spare-check``, ``make meco-error-slack``
     - 10 of 10 items, 38 spare cells in use; error D pins +102.4 ps at the least on the sign-off parasitics, as before the fix
   * - ``make h2-signoff-checks``, ``make h2-spare-check``, ``make h2-fill-check``
     - 33,584 placed instances, SLVT 0.27%; 77 clusters, 19.3 um at most; every row site covered
   * - ``make ahb-fix-bench-bad``, ``make meco-ahb-fix-bench-bad``, ``make h2-ahb-fix-bench-bad``
     - each passes on the level and fails the four checks without the fix (10 first-cycle cuts each)
   * - register proof
     - 12,655 points on ``tsu`` and ``tsu_eco``, 12,665 on ``tsu_eco2``, ``tsu_1600`` and ``tsu_1600_meco``, 8,959 on ``tsu_h2``, all proved
   * - router DRC over the whole die
     - 0 markers on every level

The release check (``--release``) was not run on any level in this run.
