==============================================
r13: four-level sign-off on a replaced machine
==============================================

The machine was replaced after run r12, with the same tool versions (tools/README.rst). ``make signoff`` ran without ``--record`` in a clean clone of commit 43aedfc, beside the project's folder so that the lock was compared, on an empty working folder. It rebuilt the frozen design, the updated kit, both released ECOs and the 1.6 GHz grade from the committed files, signed off the four configurations one after the other with ``-j 4`` and ran the project's own checks and simulations on each. It took 7,567 s, against 12,708 s for r12 on the machine before. Every step passed::

  SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tsu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tsu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: tsu_eco2 exit 0
  signoff: tsu_1600 exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0
  signoff: eco2_checks exit 0
  signoff: grade_checks exit 0
  signoff: levels_checks exit 0

Without ``--record`` the ``record`` check ran on every level and passed (20 of 20 items each). The 18 figures that each level prints were also compared with its rows in runs/signoff.csv, 72 in all, and every one repeats to the printed digits. So the layouts rebuild exactly from the committed files on the new machine. A few of them, from the sign-off's figures lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu``, r12
     - ``tsu``, r13
     - ``tsu_1600``, r12
     - ``tsu_1600``, r13
   * - setup slack, func at SS
     - +72.0 ps
     - +72.0 ps
     - +40.6 ps
     - +40.6 ps
   * - hold slack
     - +7.0 ps
     - +7.0 ps
     - +9.1 ps
     - +9.1 ps
   * - power
     - 223.14 mW
     - 223.14 mW
     - 246.48 mW
     - 246.48 mW
   * - synthesized cells
     - 28,614
     - 28,614
     - 28,459
     - 28,459
   * - worst static IR drop
     - 2.26%
     - 2.26%
     - 1.65%
     - 1.65%

CI (``.ci/run``, empty HOME) ran beside this sign-off on clean clones. It passed on commit 43aedfc in 992 s and, with the three bad cases added to CI, on commit 5ab16e3 in 1,010 s. That commit changes only the ``test`` target's lists and doc/verification.rst, which ``make signoff`` does not read.

The ``--release`` pass was not repeated, since nothing it reads changed after r12.
