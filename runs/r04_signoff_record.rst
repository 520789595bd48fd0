===============================
r04: sign-off with the record
===============================

The layout of run r03 (the frozen RTL and outline) was signed off again with ``--record``, from a clean checkout of commit b17f201, to write the first runs/signoff.csv. Nothing in the design changed, and every figure equals run r03 but the workload power (223.32 mW against 223.14 mW). The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  crossings    7 of 7 items passed, 296 s
  PASS  lvs          7 of 7 items passed, 310 s
  PASS  placement    4 of 4 items passed, 376 s
  PASS  grid         7 of 7 items passed, 412 s
  PASS  parasitics   3 of 3 items passed, 751 s
  PASS  electrical   13 of 13 items passed, 751 s
  PASS  corners      11 of 11 items passed, 755 s
  PASS  power        4 of 4 items passed, 755 s
  PASS  slack        36 of 36 items passed, 756 s
  PASS  bench        15 of 15 items passed, 810 s
  PASS  macros       11 of 11 items passed, 822 s
  PASS  coverage     3 of 3 items passed, 1039 s
  PASS  routing      5 of 5 items passed, 1130 s
  PASS  exceptions   3 of 3 items passed, 1268 s
  PASS  constrained  19 of 19 items passed, 1269 s
  PASS  clocks       16 of 16 items passed, 1269 s
  PASS  sdc          21 of 21 items passed, 1276 s
  PASS  rtl          7 of 7 items passed, 1386 s
  PASS  ir           2 of 2 items passed, 1767 s
  PASS  gatesim      22 of 22 items passed, 2069 s
  PASS  drc          3 of 3 items passed, 2680 s
  PASS  mutants      2 of 2 items passed, 2745 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is SIGNOFF PASS for the frozen design at 690 ps. The figures that later runs are held to (within 2%, or 2% of the period for a slack) are in runs/signoff.csv, which the sign-off command wrote. The kit-update ECO has its own configuration and is not part of this run.

The bench then gained the tests for the four surviving mutants, which lengthened the workload run from 17,776 to 18,272 cycles. ``signoff run signoff/tsu.toml --only bench --record`` renewed the bench's five figures in runs/signoff.csv and left the others as run r04 wrote them.
