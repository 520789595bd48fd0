======================================================================
r22: six-level sign-off from a clean clone, stopped on missing vectors
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit cb555d7 beside the project's folder, with an empty build folder, from 12:40 UTC. The layouts of all six levels were rebuilt from the committed files, and the first three sign-off runs passed::

  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tsu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run of ``tsu_h2`` failed ``design``, ``bench``, ``power``, ``ir``, ``coverage`` and ``mutants``, each on the same cause::

  ERROR at 0.001 ns, clk cycle 0: missing vector file build/tsu_h2/cases/secded_vectors.hex

The derivative's bench reads vectors that its model makes at two tables (``make h2-vectors``), and only ``make h2-function`` asked for them, so ``make signoff`` from an empty build folder never made them. Its layout checks had passed (``slack``, ``equiv``, ``rtl``, ``lvs``, ``routing`` among them). The run was stopped at 13:24 UTC, with ``tsu_1600`` and ``tsu_1600_meco`` still running, and commit ff6885a makes ``make signoff`` and its ``tsu_h2`` run depend on the vectors. Run r23 repeats the whole sign-off from a clean clone of that commit.
