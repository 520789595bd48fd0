==================================================================
r17: first sign-off of the grade's second revision and its change
==================================================================

The sign-off command ran on the layouts of runs r15 and r16 in the project's folder, one whole run after the other with ``-j 4``: ``signoff run signoff/tsu_1600.toml`` (build/signoff/tsu_1600, about 2,000 s) and ``signoff run signoff/tsu_1600_meco.toml`` (build/signoff/tsu_1600_meco, about 2,080 s). The layouts are those that commit d65ab9c builds for the grade and commit 871affd for the change, and the change's bench is that of commit 2d0b6e1. CI ran beside the second run.

Verdicts
========

::

  PASS  frozen       4 of 4 items passed, 126 s
  PASS  slack        36 of 36 items passed, 424 s
  PASS  mutants      2 of 2 items passed, 1988 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 97 s
  PASS  slack        36 of 36 items passed, 478 s
  PASS  mutants      2 of 2 items passed, 2076 s
  SIGNOFF FAIL tsu_1600_meco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` failed on ``tsu_1600_meco`` because runs/signoff.csv had no row of that level yet. Every other check passed. The grade's ``record`` check passed against release 1.2's rows, since every figure of the second revision lies within the check's 2% of them (setup within 2% of the period). The frozen check of the change reports 0 cells added, removed, resized or moved and 154 nets rerouted, the same as ``make meco-figures``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_1600``, release 1.2 (r12)
     - ``tsu_1600``, second revision
     - ``tsu_1600_meco``
   * - setup WNS, func at SS, TT and FF
     - +40.6, +109.7, +142.5 ps
     - +30.0, +105.8, +137.9 ps
     - +31.9, +105.4, +137.6 ps
   * - setup WNS, shift at SS
     - +211.8 ps
     - +201.5 ps
     - +201.5 ps
   * - hold WNS at SS, TT and FF
     - +27.4, +15.4, +9.1 ps
     - +28.5, +16.0, +9.4 ps
     - +28.5, +16.0, +9.4 ps
   * - static IR drop, VDD and VSS
     - 1.55%, 1.65%
     - 1.55%, 1.65%
     - 1.55%, 1.65%
   * - workload power
     - 246.48 mW
     - 246.63 mW
     - 246.68 mW
   * - placed instances, of them spare cells
     - 48,399, none
     - 49,938, 1,078
     - 49,938, 1,078 (30 in use)
   * - utilization, SLVT share
     - 64.9%, 6.5%
     - 65.2%, 7.4%
     - 65.2%, 7.4%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC stock markers in the sampled windows, rules
     - 55,935, 12
     - 57,483, 14
     - 57,550, 14

The worst functional setup paths of both levels run from ``scan_in[9]``, ``[10]`` and ``[12]`` through hold buffers to the first scan input of a chain, which the functional mode times with its 345 ps input budget. They lost about 10 ps against release 1.2 because the chains were stitched anew. The grade's surviving mutant is release 1.2's (the AHB slave's ``!settled`` stuck at 1): the grade runs release 1.1's bench, which checks wait states only near 690 ps. The change's patched bench holds ordinary accesses to 5 to 7 wait states at 625 ps, so it catches that mutant too.

The deck's windows now hold markers of LIG.LISD.S.7 (160) and more of GATE.S.1 (781, against none on release 1.2's grade and 44 on ``tsu``). All 160 LIG.LISD.S.7 markers lie inside the clusters' TIEHIx1 and TIELOx1 cells, 80 each, so they come with the kit's tie cells, and the command counts the rule among those that stock blocks break. No GATE.S.1 marker lies in a cluster or at a revision tie pair. Their cause was not traced.

Own checks
==========

``make grade-signoff-checks`` and ``make meco-signoff-checks`` on these runs: 7.40% SLVT, 49,938 placed instances, no banned instance, drop VDD 1.55% (10.9 mV) and VSS 1.65% (11.6 mV), latency 7, 7 and 7 cycles, and the footprint of the 1.45 GHz block on both. ``make grade-spare-check`` passes on the placed and the routed DEF, and ``make meco-spare-check`` on the change's DEF. The router counts no DRC marker over either die.
