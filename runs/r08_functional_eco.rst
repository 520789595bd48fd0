=======================================================
r08: release 1.1 functional ECO and three-level sign-off
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 700c126, beside the project's folder so that the lock was compared. It rebuilt the frozen design, the updated kit, the kit-update ECO and release 1.1's functional ECO from the committed files, ran the sign-off command on the three configurations one after the other with ``-j 4``, and then the project's own checks and simulations on each. CI (``.ci/run`` with an empty HOME) ran from another clean clone of the same commit beside it and passed in 628 s (10.5 minutes; release 1.0's CI took 15 minutes alone and 17 beside a sign-off). Every step passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: tsu exit 0
  signoff: tsu_eco exit 0
  signoff: tsu_eco2 exit 0
  signoff: checks exit 0
  signoff: eco_checks exit 0
  signoff: eco2_checks exit 0

With ``--record`` the ``record`` check writes the run's figures to runs/signoff.csv and compares none, so it reads not applicable. The run renewed runs/signoff.csv with the new ``tsu_eco2`` rows. ``signoff run --release`` then ran on each configuration in the same clone, one at a time, and passed with ``record`` compared to that file: ``SIGNOFF PASS tsu_eco2: 30 passed``, ``SIGNOFF PASS tsu_eco: 30 passed`` and ``SIGNOFF PASS tsu: 29 passed``. The ``tsu`` and ``tsu_eco`` rows did not move, as their layouts and sign-off inputs are those of run r07.

The functional ECO
==================

flow/eco2_patch.py compared the two synthesis netlists over 31,406 endpoints in 8 rounds of 65,536 random patterns. Seven registers have new data: ``held_remote`` and ``ahb_hresp`` of the AHB slave (words 28 and 29 are now ``clk``-domain words, which also changes the address phase's ERROR decision) and ``response_data[4:0]`` of the register block (the read mux). Ten registers are new, the five flags of each pipe. Their cones hold 171 cells and read 141 nets of the released netlist. A first run with 2 rounds found only six of the seven, because ``ahb_hresp`` changes on few address patterns; the equivalence proof would have failed on it, and the stage runs 8 rounds.

The ECO's log::

  eco2_start: setup WNS 62.2 ps, TNS 0.0 ps at SS, hold WNS 7.5 ps, TNS 0.0 ps at FF
  eco2: 181 cells added (10 registers), 62 removed
  eco: 380 nets routed again after the patch step
  eco2_patch: setup WNS -179.0 ps, TNS -1170.1 ps at SS, hold WNS -5.8 ps, TNS -5.8 ps at FF
  eco: 108 nets routed again after the repair step
  eco2_repair: setup WNS 40.4 ps, TNS 0.0 ps at SS, hold WNS 7.6 ps, TNS 0.0 ps at FF

Before repair the flag paths missed by up to 179 ps: the copied cones are sized for synthesis' short wires, and a decoded clear crosses the block from the crossing's address register to the flags. With the kit-update ECO's setup margin of 15 ps, repair stopped at +18.2 ps, on the read of a flag into ``response_data[2]`` (an INVx1 driving 15 loads at 130 ps slew). The repair margin was raised to 40 ps, which sized the new cones only, because every older path had 62 ps or more. A first sign-off of the result failed ``parasitics`` on 30 nets and read hold at FF 6 ps short between two new flags: the new registers had been created with unescaped brackets in their names, so the sign-off's parasitics did not find their pins. They are now named as the database names every register, and both checks pass. A first hand-off view failed its model check at ``ahb_haddr[2]`` (4 to 5 ps) because the new decode read the port's own net; it now reads the net behind the port's buffer.

The ten flags went on three ungated ``clk`` leaf nets, and each pipe's five were stitched into the nearest ``clk`` chain: pipe 0's into chain 5 (628 to 633 flops, now inverting) and pipe 1's into chain 6 (629 to 634, now not inverting). The scan shift passed every chain of the ECO netlist against the table that the ECO traced.

Before and after
================

Sign-off figures of run r08.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_eco``
     - ``tsu_eco2``
   * - setup WNS, func at SS
     - +64.7 ps
     - +45.1 ps
   * - setup WNS, func at TT and FF
     - +148.1, +184.5 ps
     - +149.0, +185.9 ps
   * - setup WNS, shift at SS
     - +317.6 ps
     - +316.6 ps
   * - hold WNS at FF, SS and TT
     - +7.2, +23.5, +13.9 ps
     - +7.4, +23.4, +13.9 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - workload power
     - 223.27 mW
     - 223.27 mW
   * - cell area
     - 6,392.6 um2
     - 6,407.5 um2
   * - synthesized cells (``synth_cells``)
     - 28,614
     - 28,429 (the patched RTL through the same synthesis script; the whole design is mapped again, so the count differs from the frozen netlist's, which the layout keeps but for the ECO's cones)
   * - placed instances (make eco-signoff-checks, make eco2-signoff-checks)
     - 49,157
     - 49,295
   * - registers
     - 9,527
     - 9,537
   * - cells added, removed and resized against the start
     - 53, 0, 542 (against ``tsu``)
     - 200, 62, 2 (against ``tsu_eco``)
   * - standard cells retained
     - 100.00% of 49,078
     - 99.87% of 49,131
   * - banned instances, SLVT share
     - 0, 5.3%
     - 0, 5.3%
   * - longest scan chain
     - 629
     - 634
   * - latency, throughput
     - 7, 7 and 7 cycles; 4,500
     - 7, 7 and 7 cycles; 4,500

Path groups of the plan, setup at SS in the ECO's sessions: S1 to S2 144.0 ps, S4 to S5 139.8, write bus 139.1, S5 to S6 62.2, S6 to S7 with the flags 40.4 (131.6 without them), push encoder 109.5. Hold at FF over every endpoint 7.6 ps.

What the sign-off proves and samples
====================================

The ``rtl`` check on every level leaves the same 132 register next states to 64 random runs of 20,000 cycles (no difference): twelve bits of ``push_codeword`` (0, 1, 2, 4, 8, 16, 32, 64, 65, 66, 68 and 96) and the parity and syndrome bits 0 to 4 of the 20 decoders. It proves 9,395 of 9,527 next states on ``tsu`` and ``tsu_eco`` and 9,405 of 9,537 on ``tsu_eco2``, with all 1,206 outputs, 1,948 SRAM inputs and every clock and reset. ``equiv`` proves each final netlist equal to its synthesis netlist in full. The project's equivalence check proves every routed netlist equal to its RTL at all outputs and SRAM pins, with registers free to differ, so it proves what the 132 drive and not their next states. The register-by-register proof was open after this run. Run r09 closed it with ``make register-proof`` on the same netlists.

The ``drc`` check ran the flow's deck of 258 rules on 84 of the die's 416 windows of about 10 um on every level, found no marker in its judged rules, and left the markers of 13 stock rules unjudged: 51,588 on ``tsu``, 51,287 on ``tsu_eco`` and 51,508 on ``tsu_eco2``. ``make drc-count`` ran the router's check over the whole die of each final database and counted 0 markers on all three. LVS passed on all three.

Not checked
===========

The rule that a set wins over a clear in the same cycle is checked by the unit run of the flag logic and by the equivalence proof, not at the ports, where the bench cannot align a W1C write with an event. A second mutant draw leaves the ``commit_answer`` reset survivor of release 1.0 logic, which the interface's wording allows. Views of the three designs were built and checked in CI, not in this run's clone.
