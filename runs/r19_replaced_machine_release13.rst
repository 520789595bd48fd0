=====================================================================
r19: five-level sign-off and release checks on a replaced machine
=====================================================================

The machine was replaced after run r18, with the same tool versions (tools/README.rst) and an empty build folder. ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit d3dc897 beside the project's folder, so that the lock was compared. Between r18's commit 59a36aa and d3dc897 only the records, the documents and the error-pin gates changed: ``make grade-error-slack`` and ``make meco-error-slack`` (commit 7b42b12) now run inside ``make signoff``. The run rebuilt the frozen design, the updated kit, both released ECOs, the grade's second revision and its metal change from the committed files, ran the five sign-off runs three at a time with ``-j 4`` each, and then the project's own checks and simulations on every level. It took 8,931 s: the layouts of all five levels were built in 7 minutes (02:47 to 02:54 UTC), the five sign-off runs took 129 minutes (to 05:03), about 63 to 66 minutes each at three side by side, and the project's own checks 13 minutes, against 4,477 s for run r18 on the machine before. Every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: tsu_eco2 exit 0
  signoff: tsu_1600 exit 0
  signoff: tsu_1600_meco exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0
  signoff: eco2_checks exit 0
  signoff: grade_checks exit 0
  signoff: meco_checks exit 0
  signoff: levels_checks exit 0

With ``--record`` each level wrote its 18 figures to runs/signoff.csv, and the file came out byte for byte as committed: all 90 recorded figures of the five levels repeat on the new machine. The project's own checks gave run r18's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tsu_1600``
     - ``tsu_1600_meco``
   * - ``make grade-spare-check`` and the change's spare check
     - 77 clusters, 1,078 cells fixed, 2.16% of 49,938 instances, largest distance 18.90 um; the bad case without ``spare_c01`` fails at 34.40 um
     - 1,078 spare cells, 30 in use, largest distance 18.90 um
   * - setup slack of the ten S7 error D pins at SS, on the level's sign-off parasitics
     - +146.4 to +196.8 ps (gate at 50 ps; its bad case, a 250 ps floor, fails on all ten)
     - +102.4 to +174.5 ps
   * - ``make meco-figures``
     - \-
     - mask count 13 (M1 to M7, V1 to V6), 0 cells added, removed, moved or resized
   * - register proof points
     - 12,665
     - 12,665
   * - router DRC markers over the whole die
     - 0
     - 0

The released levels' own checks repeat run r18's too (register proof of 12,655 points on ``tsu`` and ``tsu_eco`` and 12,665 on ``tsu_eco2``, scan shift through 16 chains, retention of ``tsu_eco`` 49,078 of 49,078 and of ``tsu_eco2`` 49,069 of 49,131). Every bad case that ``make signoff`` runs printed its FAIL lines and was counted as a pass only because it failed.

Release checks
==============

``signoff run signoff/tsu_1600.toml --release -j 4`` and ``signoff run signoff/tsu_1600_meco.toml --release -j 4`` then ran side by side in the same clone, on r19's layouts and with runs/signoff.csv as committed::

  SIGNOFF PASS tsu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tsu_1600_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both took 70 minutes (4,174 s and 4,180 s). On each, ``lock`` passed 3 of 3 items and ``record`` 20 of 20 against the committed rows, and the change's ``frozen`` check held all 6 items (base layers, clock tree, ports, pins, pin order and outline) against the grade's final DEF; the grade's own ``frozen`` check held its 4 items (ports, pins, pin order and outline) against ``tsu_eco2``. The 18 figures that each run printed equal its rows in runs/signoff.csv to the printed digits.

Run r18's release check of ``tsu_1600`` had passed on commit 59a36aa (30 passed, ``record`` 20 of 20, 1,833 s), and its check of ``tsu_1600_meco`` was cut off with the machine, before it ended. r19 repeats both on commit d3dc897, whose stage inputs and sign-off configurations are those of 59a36aa but for the error-pin gates that ``make signoff`` runs after the sign-off.
