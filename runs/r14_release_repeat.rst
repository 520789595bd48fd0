========================================================
r14: the grade's release pass repeated on commit 71bb4ec
========================================================

Run r12 passed ``signoff run signoff/tsu_1600.toml --release`` on commit 36e34f2. The commits after it up to 71bb4ec change the ``test`` target's lists, the README, doc/ and runs/, and no input of a layout stage or of the sign-off. This run repeats the release pass on 71bb4ec. The working folder was a copy of run r13's, which was built from a clean clone of commit 43aedfc, so the layout it reads is the one that r12 and r13 signed off.

``signoff run signoff/tsu_1600.toml --release -j 4 --out build/signoff_r14/tsu_1600`` ran in the project's folder, beside its lock, with nothing in signoff/pending. CI (``.ci/run``, empty HOME) ran beside it on a clean clone of 71bb4ec and passed in 1,050 s. The release pass took 1,906 s, against 3,304 s for r12's on the machine before. Every check passed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  frozen       4 of 4 items passed, 165 s
  PASS  lvs          7 of 7 items passed, 247 s
  PASS  slack        36 of 36 items passed, 267 s
  PASS  corners      17 of 17 items passed, 267 s
  PASS  ir           2 of 2 items passed, 1122 s
  PASS  gatesim      24 of 24 items passed, 1744 s
  PASS  drc          3 of 3 items passed, 1804 s
          note: the deck ran on 84 of the die's 416 windows; --seed draws others
          note: 55935 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1899 s
          note: survivor 6 (all): tsu_ahb_slave.sv:220: '!settled' stuck at 1 in '!settled && acknowledge_sync'
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 18 figures that the run prints are those of the ``tsu_1600`` rows in runs/signoff.csv: setup slack 0.040636 ns, hold slack 0.009059 ns, power 246.48 mW, 28,459 synthesized cells, 47,298 timed endpoints, latency 7, 7 and 7 cycles, and 4,500 results per pipe per 1,000 cycles.

DRC markers that are counted, not judged
========================================

The drc note gives 12 rules on the grade, where the released levels' reports give 13. The rule missing on the grade is GATE.S.1: its sampled windows hold no marker of it. Counts per rule from build/signoff_r14/tsu_1600/drc/violations.txt and, for ``tsu``, from run r13's report in the same working folder:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``tsu``, r13
     - ``tsu_1600``, r14
   * - V7.M8.AUX.2
     - 9,223
     - 12,912
   * - V5.M6.AUX.2
     - 9,894
     - 10,643
   * - V4.M5.AUX.2
     - 9,720
     - 9,628
   * - V6.M7.AUX.2
     - 7,309
     - 7,636
   * - M1.S.2
     - 4,748
     - 4,516
   * - LIG.S.4-5
     - 4,274
     - 4,023
   * - V2.M3.AUX.2
     - 3,873
     - 3,819
   * - M4.S.5
     - 1,376
     - 1,527
   * - V0.S.1
     - 613
     - 599
   * - M5.S.5
     - 490
     - 598
   * - GATE.S.1
     - 44
     - 0
   * - M4.S.3
     - 16
     - 29
   * - M4.S.4
     - 8
     - 5
   * - all
     - 51,588
     - 55,935

The grade has 3,689 more V7.M8.AUX.2 markers than ``tsu``. 3,086 of its markers of that rule lie within 1.5 um of the three M8 pairs that run r11 added (VSS at y = 59.4, 81.0 and 147.4 um, VDD 3.2 um above each), where ``tsu`` has none. The rest of the difference was not traced. doc/release.rst said 13 rules for the grade too, and now gives 12.
