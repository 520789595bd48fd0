====
Runs
====

One line per flow run that decided something, newest last. Slacks are at SS (0.63 V, 100 C) with the flow's SDC, 5% OCV and 20 ps setup uncertainty. Area is the die, and utilization counts cells, taps and macros over the core. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Die (um) and utilization
     - Record
   * - r01
     - placement
     - -28.1
     - -92.9
     - \-
     - \-
     - \-
     - 253.6 x 158.5, 63.2%
     - r01_first_placement.rst
