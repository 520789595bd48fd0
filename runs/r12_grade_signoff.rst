=============================================================
r12: four-level sign-off with the 1.6 GHz grade (release 1.2)
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 1eec8dc, beside the project's folder so that the lock was compared, on a freshly built working folder. It rebuilt the frozen design, the updated kit, both released ECOs and the 1.6 GHz grade from the committed files, ran the sign-off command on the four configurations one after the other with ``-j 4``, and then the project's own checks and simulations on each. It took 12,708 s. Every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: tsu_eco2 exit 0
  signoff: tsu_1600 exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0
  signoff: eco2_checks exit 0
  signoff: grade_checks exit 0
  signoff: levels_checks exit 0

The run wrote 18 ``tsu_1600`` rows to runs/signoff.csv and left every row of the three released levels as it was, so their figures repeat those of run r08 (commit 36e34f2). The recorded rows were then committed in the clone (commit 36e34f2), and ``signoff run signoff/tsu_1600.toml --release -j 4`` ran there alone and passed in 3,304 s::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The released levels' power, drop, utilization and DRC marker counts read from their reports are those of r08 too: 223.14, 223.27 and 223.27 mW, 2.26% on VDD, 64.9%, 0 DRC violations.

Excerpts of the grade's report
==============================

From the sign-off command's output for ``tsu_1600`` (build/signoff/tsu_1600)::

  PASS  frozen       4 of 4 items passed, 232 s
  PASS  grid         7 of 7 items passed, 347 s
  PASS  lvs          7 of 7 items passed, 413 s
  PASS  slack        36 of 36 items passed, 652 s
  PASS  corners      17 of 17 items passed, 654 s
  PASS  sdc          21 of 21 items passed, 1062 s
  PASS  routing      5 of 5 items passed, 1102 s
  PASS  power        4 of 4 items passed, 1644 s
  PASS  ir           2 of 2 items passed, 1994 s
  PASS  coverage     3 of 3 items passed, 2069 s
  PASS  gatesim      24 of 24 items passed, 3025 s
  PASS  drc          3 of 3 items passed, 3327 s
          note: the deck ran on 84 of the die's 416 windows; --seed draws others
          note: 55935 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3475 s
          note: survivor 6 (all): tsu_ahb_slave.sv:220: '!settled' stuck at 1 in '!settled && acknowledge_sync'
  N/A   record       18 figures were written to runs/signoff.csv, not compared

From the project's checks of the grade in the same run::

  PASS footprint: 26 macros and 24 supply pin shapes as in build/tsu_eco2/final/tsu.def, macros FIXED, none added or missing
  scan_shift: PASS, 16 chains
  equivalence good: EQUIVALENT (exit 0)
  PASS check alone: 288 accesses at 60 clk phases, wait states 5 to 5, expected 5
  PASS check back_to_back: 336 accesses at 60 clk phases, wait states 6 to 6, expected 5 to 7
  PASS check first_after_hclk_reset: 12 accesses, wait states 13 to 13, expected 13
  WAIT STATES FAIL: 2 of 5 checks failed      (bad case: one wait state fewer expected)
  WAIT STATES FAIL: 2 of 5 checks failed      (the surviving mutant: 13 back to back)
  COMMIT_ANSWER PASS, 18314 ns simulated      (clk 625 ps)
  COMMIT_ANSWER FAIL, 1 checks failed         (bad case: reset condition of the commit answer inverted)
  PASS register_proof: all 12665 points proved equal to the RTL: 9537 register next states, 1206 outputs and 1922 SRAM input pins, scan_en held at 0, 70 s
  database  build/tsu_1600/final/tsu.odb   routed nets 40701   total 0   (router DRC over the whole die)

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_eco2`` (690 ps), r08 and r12
     - ``tsu_1600`` (625 ps), r12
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
   * - synthesized cells, placed instances, utilization
     - 28,429, 49,295, 64.9%
     - 28,459, 48,399, 64.9%
   * - router DRC over the whole die, deck violations
     - 0, 0
     - 0, 0
   * - register proof points
     - 12,665
     - 12,665

The grade's figures equal those of the sign-off run on the same layout before the record (build/signoff/grade_full1), so the layout rebuilt from the committed files repeats exactly at the pinned thread counts.

CI
==

``.ci/run`` with an empty HOME ran from another clean clone of commit 1eec8dc beside this run, while the grade's sign-off held four cores, and passed in 2,203 s (37 minutes), over the aim of about 30 minutes. The later commits change only documents and run records.
