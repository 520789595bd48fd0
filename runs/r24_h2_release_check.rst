===============================================
r24: release check of ``tsu_h2`` in r23's clone
===============================================

``signoff run signoff/tsu_h2.toml --release -j 4`` ran in run r23's clone, on its build of ``tsu_h2`` and with the runs/signoff.csv that r23 had just written, alone on the machine, from 14:47 UTC. It took 1,325 s and passed::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tsu_h2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` compared the locked limits with the lock beside the project, and ``record`` held all of the derivative's recorded figures to the rows that run r23 wrote, which are the rows committed after it. Its figures equal run r23's.
