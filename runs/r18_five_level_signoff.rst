=============================================================
r18: five-level sign-off from a clean clone (release 1.3)
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 59a36aa beside the project's folder, so that the lock was compared, on an empty working folder. It rebuilt the frozen design, the updated kit, both released ECOs, the grade's second revision and its metal change from the committed files, ran the five sign-off runs three at a time with ``-j 4`` each, and then the project's own checks and simulations on every level. It took 4,477 s, against 12,708 s for run r12's four levels one after the other. Every step passed::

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

The three released levels ran side by side first and left their rows of runs/signoff.csv as they were. The grade and its change then ran side by side and ended 70 s apart, and each wrote its 18 rows (commit ea27a1f). Their final DEFs are byte for byte those of runs r15 and r16, and every figure of both reports equals run r17's but the bench's wall time.

The project's own checks passed on every level, among them: the spare check on the grade's placed and routed DEFs (largest distance 18.9 um) and its bad case (34.4 um without ``spare_c01``), the change's spare check with 30 cells in use, ``make meco-figures`` (mask count 13, 154 nets rerouted, 0 cells added, removed, moved or resized), the change's netlist equal to the patched RTL and different from the grade's RTL, ``make meco-bench-base`` and ``make meco-bench-bad``, the scan shift through all 16 chains of five netlists, the register proof of all five (12,655, 12,655, 12,665, 12,665 and 12,665 points), and no router DRC marker over any die.

Release checks
==============

The recorded rows were committed in the clone, and ``signoff run signoff/tsu_1600.toml --release -j 4`` and ``signoff run signoff/tsu_1600_meco.toml --release -j 4`` then ran there one after the other. The first passed: ``SIGNOFF PASS tsu_1600``, 30 passed, ``record`` 20 of 20, in 1,833 s. The second had passed its ``ir`` and ``coverage`` checks when the machine was shut down, and its result was lost with the machine. Run r19 repeated both release checks on a replaced machine.
