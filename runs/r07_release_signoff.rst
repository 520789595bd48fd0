=========================================
r07: sign-off of both levels for release
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 83502af, beside the project's folder so that the lock was compared. It rebuilt the frozen design from the RTL, the updated kit and the ECO, ran the sign-off command on both configurations one after the other with ``-j 4``, and then the project's own checks and simulations on each. It took about two hours, with a CI run beside it for the first 20 minutes. Every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0

``record`` is not applicable because the run wrote runs/signoff.csv: the tsu_eco rows are new, and of the tsu rows only the workload power moved (223.32 to 223.14 mW). ``frozen`` does not apply to ``tsu``, which freezes nothing. The tsu_eco run's ``frozen`` check held ports, logic, clock tree, placement, pins, pin order and outline to the frozen design, with 0 changes each.

Release bars
------------

In the same clone, ``signoff run CONFIG --release -j 6`` then ran on each configuration, one after the other, with nothing open and the new runs/signoff.csv to compare against (about 45 minutes each)::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` in the same clone built and checked the views of both designs, with the figures of doc/integration.rst.

Slack table
===========

Worst slack in ps from the sign-off command's ``slack`` check. Hold is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tsu``
     - ``tsu_eco``
   * - setup, func, SS
     - +72.0
     - +64.7
   * - setup, func, TT
     - +148.5
     - +148.1
   * - setup, func, FF
     - +185.1
     - +184.5
   * - setup, shift, SS
     - +319.2
     - +317.6
   * - hold, SS
     - +23.6
     - +23.5
   * - hold, TT
     - +13.9
     - +13.9
   * - hold, FF
     - +7.0
     - +7.2

The frozen design's worst setup path is ``commit_ready_p1`` into ``commit_slots[4]``. The ECO's is the S5 to S6 parity of one decoder, which the XOR swap slowed. The worst hold path at FF is ``ahb_hwdata[1]`` into the crossing's held register in both.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu``
     - ``tsu_eco``
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - workload power
     - 223.14 mW
     - 223.27 mW
   * - cell area
     - 6,395.5 um2
     - 6,392.6 um2
   * - placed instances (make checks, make eco-signoff-checks)
     - 49,104
     - 49,157
   * - SLVT share
     - 5.29%
     - 5.28%
   * - banned instances
     - 516
     - 0
   * - retention
     - \-
     - 100.00% of 49,078 (542 resized in place, 53 added)
   * - coverage, lines and branches
     - 98.98%, 97.88%
     - same bench
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - same bench

The own checks of both levels passed: outline, latency 7, 7 and 7 cycles over 12 bench logs, the four-state reset run, the scan shift through all 16 chains of each netlist (9,527 flops), and the equivalence check of the ECO netlist against the RTL (equivalent, 17 s). The figures equal those of runs r04 and r06, as the flow, the ECO and the sign-off repeat exactly at their thread counts.
