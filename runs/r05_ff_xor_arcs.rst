===========================================
r05: XOR arcs of the FF RVT library (STA-1122)
===========================================

The flow's logs from the clock tree on carry four warnings of this kind::

  [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x1_ASAP7_75t_R A to Y:
      the linked cell has no such group, so it is passed by.

The kit's RVT simple library at FF is a newer file (dated 250407, reached through a link under the 211120 name of the other corners). Its XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 cells carry three arcs from each input to Y: a positive-unate arc with a ``when`` condition, a negative-unate arc with the opposite condition, and an unconditional non-unate arc. The SS view has only the two conditional arcs. The flow defines SS first and FF second, and a corner's cells take their arcs from the first corner's cells, so the unconditional arc is dropped at FF. No other cell or library gives the warning.

The run timed the frozen routed database (commit 4d5e62a, the layout of run r03) on its extracted parasitics with the functional SDC, once with both corners loaded as the flow loads them and once with FF alone, which is how the sign-off command times each corner. For each of the 2,040 XOR2 and XNOR2 instances (1,619 of them RVT) it took the worst setup and hold path through its output at FF.

.. list-table::
   :header-rows: 1

   * - Figure at FF
     - SS and FF loaded
     - FF alone
   * - outputs with no timed hold path
     - 0 of 2,040
     - 0 of 2,040
   * - outputs whose hold slack reads higher than FF alone
     - 874, by up to 11.0 ps
     - \-
   * - outputs whose hold slack reads lower
     - 0
     - \-
   * - worst hold slack through any XOR or XNOR output
     - +36.1 ps
     - +36.1 ps

Every path through these cells is timed in both sessions, so no setup or hold path goes untimed in the flow. What the flow loses is the faster unconditional arc, so its hold slack at FF through those cells reads up to 11 ps optimistic, and setup at FF (which has over 180 ps of slack) up to 14 ps. The worst hold path through any of them has +36.1 ps in both sessions, so no hold repair of the frozen design was skipped because of it. The sign-off command times each corner alone, its FF log has no such warning, and its FF hold slack of +7.0 ps (run r04) is on another path. The frozen design therefore stands as signed off, and nothing in its flow changes.

The ECO's scripts define FF first. The FF cells then keep every arc, and the SS cells time the extra arc with the FF tables (STA-1111), which only makes SS early delays pessimistic. Forty sampled outputs had exactly the FF-alone slacks in that order. The frozen design and the ECO hold the same 1,619 RVT XOR and XNOR instances, since the ECO swaps x1 for x2 in the same Vt. Nothing here is a fault of the sign-off command, so signoff/pending has no row for it.
