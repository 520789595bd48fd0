=============
Design review
=============

The plan's review was made before design work, from the requirements and the plan alone. Each finding below is a case that failed on the plan as it stood. The table gives the fix now in the specification and the test or run that covers it. Tests are runs of the top-level testbench (doc/verification.rst) unless another check is named.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 4, pipe 0 ready from cycle 8, pipe 1 from 11. Pipe 0 withdraws after the handshake and presents a lookup in a window slot, which meets the window write on the single-port SRAM, so one copy misses the write.
     - serious
     - A pipe holds its ready until the handshake. The TSU drops and counts every lookup in a window slot from its own window state.
     - Handshake model; run ``test=window`` (staggered readies, a lookup in every window slot, mirror agreement, window-drop count).
   * - R2
     - A table-mode change switched the cold bank bits between index bits 9:8 and 1:0, so 1,020 of 1,024 entries moved with no ECC flag.
     - serious
     - The bank is always index bits 9:8. Table mode is one live bit per table, and a table that is not live answers valid, zero data and no error.
     - Run ``test=cold_map`` (all 1,024 cold entries loaded with their own index, a live-mode commit with N = 1, lookups from both pipes).
   * - R3
     - With N = 1, lookups from slots G-4 to G-1 are decoded inside the window, so switching ECC enable in the window changed up to 40 earlier results.
     - serious
     - A token travels with slot G, and each copy of the control values switches when the token enters its stage. Pending values are taken at the commit write, and control writes are refused during a commit.
     - Pipeline model; run ``test=ecc_switch`` (single-bit errors under full traffic, commits of N = 1 to 5 toggling ECC enable); cases P2 and P4 in run ``test=model_cases``.
   * - R4
     - G = 10, N = 2. The pipe resumes at 13 with its ready still high and its lookups were dropped as protocol errors.
     - serious
     - Ordinary valid and ready. After the handshake the readies are ignored, and lookups are accepted from the cycle after ``commit_done``.
     - Run ``test=window`` (readies lowered one and two cycles after ``commit_done``, zero drops, full results in the first slot after the window).
   * - R5
     - A counter behind a clock gate enabled only by decodes kept its value through a 20-cycle reset.
     - serious
     - Every gated register has its reset inside the gate's enable (synthesis infers the gates from ``if (reset) ... else if (enable)``).
     - Run ``test=clk_reset`` (reset mid-traffic with nonzero counters and a half-full buffer, then reads); the four-state reset run (``make reset-sim``).
   * - R6
     - A lookup in the first cycle after ``rst_n`` rose vanished, and a reset in a 100-entry window left ``commit_done`` low for ever, so a pipe held its slots.
     - serious
     - ``lookup_ready`` output, pipes release slots when it falls, status on the ``hclk`` side, the cut commit specified.
     - Runs ``test=clk_reset`` (reset while ``commit_valid`` waits, lookups in the first three cycles after ``lookup_ready`` rises, status polls) and ``test=cut_commit`` (resets swept across windows of 1 and 2 entries and at several slots of 128-entry windows).
   * - R7
     - An ``hclk`` reset two cycles after a write request rose let the ``clk`` side sample reset values of the held address and data.
     - serious
     - Held address, data and write flag have no reset, the ``clk`` side captures them once, and a new request waits for the synchronized acknowledge to fall.
     - Runs ``test=hclk_reset`` at two ``hclk`` phases (``hresetn`` at each of the first 12 ``hclk`` cycles of a write and of a read, then an access in the first cycle after reset).
   * - R8
     - Cold banks at R90 and R270 turned their M4 supply stripes parallel to the M5 straps, so they got no vias.
     - serious
     - Superseded by S4: the cold banks are upright, so the M5 straps cross their stripes like every other macro.
     - Sign-off macros, grid and ir checks; the floorplan check (no rotated macro).
   * - R9
     - The window was G+1 to G+N, so every commit emptied N+1 slots for N writes.
     - minor
     - The window is G to G+N-1 and ``commit_done`` is high in G+N-1 (G+1 when N is 1).
     - Run ``test=window`` (window length measured against N).
   * - R10
     - Seven XOR levels in one decode stage left about 23 ps at SS, and the kit update's XOR swap made it negative.
     - minor
     - Syndrome and error position in S5 to S6, correction in S6 to S7, with about 60 ps of margin kept for the update.
     - Placed timing at SS on the decoder endpoints (runs/).
   * - R11
     - A 10 um table channel needed 69% of its row length before scan and clock buffers.
     - minor
     - Channels of about 12 um, with the read-data registers at the channel mouth.
     - Density per channel after global placement (runs/).
   * - R12
     - The 1.6:1 ratio was applied to the core, giving a 1.586:1 die.
     - minor
     - The die is 1.6:1 and the core is derived from it.
     - Floorplan check in CI; sign-off's die figures.
   * - R13
     - Placed instances were counted two ways, the pending control register's domain was unstated, and shift-mode hold went unrepaired because the flow held ``scan_en``.
     - minor
     - One count (every cell and macro but fill and decap, taps included). CONTROL is a ``clk``-domain register. The flow's SDC leaves ``scan_en`` free.
     - runs/ table; crossings check; sign-off hold in shift mode at FF.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ready left high after one handshake is seen at once when the next batch raises ``commit_valid``, so the window opens while that pipe still presents lookups, and up to 576 of its lookups are dropped.
     - serious
     - A ready counts only after the TSU has seen it low since the last handshake or ``clk`` reset.
     - Handshake model (case H1); run ``test=window`` (ready left high after a handshake, pipe 0's lookups answered meanwhile) and ``test=clk_reset`` (ready held through a reset).
   * - S2
     - An AHB write in the first cycle after ``hresetn`` rises completes its address phase while the slave is still in its synchronized reset, and gets OKAY without being performed.
     - serious
     - An address-phase register with no reset samples the bus every cycle. It holds ``ahb_hreadyout`` low in the data phase while the slave is in reset, and the slave performs the transfer when it leaves reset.
     - Run ``test=hclk_reset`` (writes in the first cycle after reset with the fabric's ``ahb_hready`` high, then read back).
   * - S3
     - A five-cycle ``clk`` reset cleared the ``clk``-side synchronizer, which then saw a still-pending push request again and performed a push that had been answered with ERROR. A two-cycle reset could fall between ``hclk`` edges and set no status bit.
     - serious
     - The ``clk``-domain reset is stretched to at least 32 cycles, and after it the ``clk`` side ignores the request until it has seen it low.
     - Handshake model (case H3); run ``test=clk_reset`` (resets of 2 and 5 cycles during a push, STATUS polled across them).
   * - S4
     - The cold banks were rotated by 90 degrees. In a FinFET process the fins and gates run in one direction, so rotated SRAM bit cells cannot be built, and no check on an abstract shows it.
     - serious
     - The cold banks are upright, in one centre row of four face-to-face pairs between the two hot rows.
     - Floorplan check in CI (no macro at R90 or R270).
   * - S5
     - Whether ECC errors of a table that is not live are counted was unstated. Random contents of an unloaded table would saturate the counters within seconds and hide real errors.
     - minor
     - Errors are counted only for lookups to live tables with ECC enabled.
     - Run ``test=ecc_switch`` (two tables that are not live, one holding double errors and one never written, answer valid, zero data and no error with ECC on, and count nothing).

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - N = 2, a ``clk`` reset two cycles after ``commit_done``. Neither entry has reached the SRAMs yet, but the commit had stopped counting as running at ``commit_done``, so STATUS did not report a cut.
     - serious
     - The commit runs until two cycles after ``commit_done``, when its last entry has left the table channels.
     - Handshake model (case H6); run ``test=cut_commit``.
   * - M2
     - A pipe that leaves its ready high after a handshake and then holds its slots for the next batch waits for ever, because a ready that was never seen low does not count.
     - minor
     - The interface states the pipes' rule: lower the ready for a cycle before raising it again.
     - Handshake model (case H5); run ``test=model_cases``.
   * - M3
     - ``hresetn`` falls 1 ps to 1 ns into the first data cycle of a write to STAGE_DATA0, and the master in reset drives other data. The slave raises the crossing request at the next ``hclk`` edge with that data, and the synchronized reset clears it two edges after ``hresetn`` fell, late enough for the ``clk`` side to take it. STAGE_DATA0 then holds data that nobody wrote, and a cut write of 0x41 to CONTROL leaves 0x121. A queued write whose request rises in those two edges does the same.
     - serious
     - The request that the ``clk`` side sees is the request register AND ``hresetn`` AND NOT the synchronized reset (ahb_fix/rtl.patch). The wait states do not change. The two reset crossings are listed in each fixed level's sign-off, and the reset ports' ``set_max_delay`` bounds the path.
     - Run ``test=hclk_reset_write`` of ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2`` (first data cycle on STAGE_DATA0 and CONTROL, and the queued write); ``make ahb-fix-bench-bad`` and ``make meco-ahb-fix-bench-bad``, where the same runs fail on the RTL without the fix; the sign-off's ``crossings`` check.
   * - M4
     - After a ``clk`` reset STATUS reads 0x2. A zero-wait STATUS write of 0x2 is followed back to back by a STATUS read, and the read returns 0x2 although the write ended first. The slave forms the read data in the read's address phase, and the write's clear lands at the edge that ends it. Bit 2 behaves the same way.
     - minor
     - A STATUS read takes bits 1 and 2 after the clears of a write whose data phase ends with the read's address phase, and a set at that edge still wins (ahb_fix/rtl.patch).
     - Run ``test=status_clear_read`` of the three fixed levels (bits 1 and 2); the same bad-case targets as M3.

Reading of the signed-off design
================================

A reading of the frozen design's sign-off before the kit-update ECO found these four points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The flow loads SS before FF, and the FF view of the RVT XOR2 and XNOR2 cells has an unconditional arc that the SS view lacks, so the flow drops it at FF (STA-1122). Through 874 of the 2,040 XOR and XNOR outputs the flow read FF hold up to 11.0 ps optimistic.
     - minor
     - No path goes untimed, the worst hold path through these cells has +36.1 ps in either reading, and sign-off times each corner alone with every arc, so the frozen design stands. The ECO's scripts load FF first, which times FF as sign-off does.
     - Run r05 (every XOR and XNOR output timed in both orders); the ECO's sessions (no STA-1122).
   * - K2
     - The plan said that placement keeps free sites spread through the decoder regions for the XOR swap, but the flow places at one global density of 0.70 with no padding or region.
     - minor
     - The plan now says what the flow does. The x2 cells are one site narrower than the x1 cells they replace, so no swap needs room.
     - Run r06: 516 swaps, none moved, no other cell displaced.
   * - K3
     - The testbench never took a counter to its top, so saturation was untested.
     - minor
     - The run ``test=saturation`` takes both phase-drop counters to 65,535 through the ports and holds them there. The 32-bit error counters start near their top by a deposit from a wrapper of the bench.
     - Run ``test=saturation``; ``make counter-sim`` and ``make counter-sim-bad``.
   * - K4
     - The README's picture showed mostly the M6 result wires, so the floorplan could not be seen.
     - minor
     - The README shows the floorplan picture, with macro outlines over the placement and the routing dimmed. The full routed picture stays in the documents, and the ECO's picture marks its changed cells.
     - ``make floorplan-picture``, ``make eco-picture`` and ``make pictures-bad``.

Release 1.1 review
==================

The plan for the uncorrectable-table flags and their functional ECO was read against the requirements and the landed RTL and interface. These are its five findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Firmware reads 0x070. The AHB slave decodes the map on ``hclk`` and lists only the existing ``clk``-domain words, so words 28 and 29 end with ERROR and no request crosses. The bench's protocol run also used 0x070 as its unmapped example.
     - serious
     - The slave's list of ``clk``-domain words gains 28 and 29 in the RTL patch, so the ECO changes ``hclk`` logic too (``held_remote`` and ``ahb_hresp``). The patched bench uses 0x078 as its unmapped example, and ``tsu_eco2`` has its own design description (eco/design.json).
     - Checks ``set`` and ``w1c`` (OKAY reads and writes of both offsets) on the patched RTL and in the sign-off's gate-level runs; ``make eco2-bench-base`` (ERROR on the released RTL) and ``make eco2-bench-bad``.
   * - E2
     - Copying the kit-update ECO's ``frozen`` keep list would fail: ``logic`` allows no new register, ``clock_tree`` counts the added sinks, and ``placement`` counts the removed cells.
     - serious
     - ``tsu_eco2`` keeps ports, pins, pin order, outline, placement and clock tree, with the added flops and removed cells named under ``except``. ``logic`` is left out, and the equivalence proof against the patched RTL stands for it.
     - The sign-off's ``frozen`` check with signoff/tsu_eco2_frozen.toml, which flow/eco2_frozen.py writes from the ECO's log; ``make eco2-frozen-check`` (the list equals the log, name for name) and ``make eco2-frozen-check-bad``.
   * - E3
     - A flag hung on the uncorrectable counter's gated clock would keep its value through a W1C write to 0x070, which opens no gate.
     - minor
     - The flags have no enable, so synthesis gives them the ungated clock, and the ECO connects each to the leaf net of the nearest flop on an ungated ``clk`` branch.
     - Check ``w1c`` on the ECO netlist (the sign-off's gate-level runs), and the equivalence proof of the ECO netlist against the patched RTL (``make eco2-equivalence``).
   * - E4
     - An uncorrectable half word in the cycle of a counter write: the counter ends at 0, so a flag set by "what the counter counts" would stay clear, and "whatever clears the counters" read as a counter write clearing the flags.
     - minor
     - The flag follows the counter's input, not its count, and only a write of 1 and a ``clk``-domain reset clear it.
     - Checks ``set_in_counter_write`` (counter 0, flag set) and ``counter_write``.
   * - E5
     - Five flags stitched into a 629-flop chain make it 634 long and no longer inverting, while the integration notes gave the old table.
     - minor
     - The ECO traces the chains again from the scan inputs after stitching, and the integration notes give the new table.
     - ``make eco2-scan-sim``: the scan shift through all 16 chains of the ECO netlist against the traced table (chains 5 and 6 now 633 and 634 flops).

Release 1.2 review
==================

The plan for the 1.6 GHz grade ``tsu_1600`` and its draft limits were read against the requirements, and its budgets were computed again. These are its four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft scaled the port budgets with the period (227, 313 and 250 ps). A neighbour that delivers a west request at the specified 250 ps then meets a block signed off for 625 - 227 - 20 = 378 ps inside, 23 ps over the period in total, and the east results and the commit handshake miss by 25 and 32 ps the same way.
     - serious
     - The budgets stay 250, 345, 275 and 1,100 ps, in the locked limits and in the grade's constraints, which are the released files with only the ``clk`` period and the crossing bounds at 625 ps (flow/grade.mk checks that nothing else changed). The plan's budget table gives 355, 330 and 260 ps inside.
     - The sign-off's ``sdc`` and ``slack`` checks of ``tsu_1600``.
   * - G2
     - A limit on the die area alone passes a die of 249.0 x 157.0 um, two east result pins swapped or moved M9 supply pins, so a grade that does not fit the 1.45 GHz slot could sign off.
     - serious
     - The locked limits hold ports, pins, pin order and outline to ``tsu_eco2``'s final DEF in a ``frozen`` table. checks/footprint.py holds every macro's master, origin, orientation and FIXED status and every M9 supply pin shape to the same DEF.
     - The sign-off's ``frozen`` check of ``tsu_1600``; ``make grade-footprint`` and ``make grade-footprint-bad`` (one VSS pin shape moved by 21.6 um and by 1 um, each reported as one moved shape).
   * - G3
     - 26 SRAMs at 4.42 mW and the logic scaled by 690/625 draw about 250 mW, 12% more current than the 1.45 GHz block, and on the unchanged grid the block's own drop is about 2.53%, over 2.5%. The plan told integration only of timing and chains.
     - serious
     - The grid below M9 gains an M7 pair under the first M9 pins and M8 pairs across the staging SRAMs and along the north edge, where the drop map of the first layout peaked (2.49% VDD, 2.34% VSS). The integration notes give the grade's power, its current per rail and the SRAM figure.
     - The sign-off's ``ir`` and ``power`` checks of ``tsu_1600`` (runs r11 and r12), and the integration notes' figures from run r12.
   * - G4
     - The locked bench holds the crossing's 4 to 8 wait states only for a ``clk`` period between 683 and 697 ps, so at 625 ps every run passes whatever the wait count. The draft claimed that the range changes, while the integration notes' formula gives 5 alone and 5 to 7 back to back.
     - minor
     - doc/interface.rst and the integration notes give the wait states at 625 ps. Back to back with no idle cycle the formula gives 6 or 7, and 5 needs an idle cycle between accesses, so "5 to 7" holds for accesses at any spacing.
     - ``make grade-ahb-sim`` (``clk`` at exactly 625 ps in half periods of 312 and 313 ps, 60 phases: 5 wait states in all 288 accesses alone, 6 in all 336 back to back, 13 for the first after an ``hclk`` reset), in CI and ``make signoff``; ``make grade-ahb-sim-bad``, which expects one wait state fewer and fails.

Release 1.3 review
==================

The plan for the spare cells of the grade's second revision and for the metal-only change ``tsu_1600_meco`` was read against the requirements, the result stage's RTL and the project's scan and proof scripts, with the draft limits of the change. These are its five findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Pipe 0 looks up hot table 1, which is not live, and ``rst_n`` falls in mid-traffic. At the edge where the lookup sits in S6 with the reset high, the RTL loads 0 into both S7 registers, but the draft's gate-level form D = valid AND (NOT live OR uncorrectable) gives 1, so ``p0_rsp_hot_error[1]`` rises with its valid low for one cycle.
     - serious
     - D_new = D_old OR (D of the S7 valid register AND NOT live). Both D nets already carry the reset, so a flushed result leaves error and valid low together.
     - Check ``not_live_reset_in_s6`` of the patched testbench's ``clk_reset`` run (``rst_n`` falls while each table's lookup, not live, is in S6); ``make meco-bench-bad``, where that check fails on a copy whose reset loads the draft's term; ``make meco-equivalence`` and the register proof of ``tsu_1600_meco``.
   * - H2
     - A spare flop tied off in a cluster fails the scan swap's clock trace, the flow check's scan-flop and chain items and the register proof, and 55 unscanned flops break full scan.
     - serious
     - Clusters hold no flop. A sequential change needs base layers, which the integration notes say.
     - The spare check's cell item (no flop among the spares); ``make grade-scan-sim`` through all 16 chains; the register proof of ``tsu_1600`` with the clusters in.
   * - H3
     - Two or three spare gates in series on the late uncorrectable input cost 40 to 90 ps at SS, against +40.6 ps worst in release 1.2, and a metal-only change cannot resize or buffer to win it back.
     - serious
     - One gate on the late input. The base keeps at least 50 ps on the ten S7 error D pins, which stand in a column per pipe at the east edge with a cluster beside them, and NOT live reaches them through a spare buffer beside its snapshot register.
     - ``make grade-error-slack`` on the base's sign-off parasitics (+146.4 to +196.8 ps on run r18's, failing below 50 ps) and ``make meco-error-slack`` on the change's (+102.4 to +174.5 ps); the sign-off's ``slack`` check of ``tsu_1600_meco`` at SS (runs r17 and r18).
   * - H4
     - The cluster as drafted held 15 cells with a flop, and the counts (45 clusters, 630 cells, 1.3%) did not follow from the region sizes. A 20 um grid means about 20 um of routing to a cluster.
     - minor
     - 14 cells a cluster, one cluster per 400 um2 of standard-cell area (200 um2 in the east band and the north-west corner), and enough more that no standard cell is over 20 um from one. The channels set that reach, so the layout has 77 clusters and 1,078 cells, 2.16% of the instances.
     - ``make grade-spare-check`` (count, cells by type, FIXED, ties, largest distance 18.9 um, densities) and ``make grade-spare-check-bad`` (one cluster removed, which fails the distance item).
   * - H5
     - Reading 1 needs a TIEHI, so the change would have borrowed a cluster's TIEHI whose net ties that cluster's inputs. Nothing kept the wrapper's tie cells through synthesis, and neither the register proof nor the RTL bench modelled them.
     - minor
     - Each revision bit's wrapper holds a TIEHI and a TIELO side by side, kept with their nets by synthesis (``set_dont_touch``) and fixed by layout, with a simulation model (sim/tie_cells.v) and a stub in the register proof.
     - CONFIG read as 0x4 by the grade's testbench and as 0x14 by check ``metal_revision`` of the patched testbench, on the RTL and on the changed netlist (the sign-off's ``gatesim``); the grade's equivalence check; the change's ``frozen`` check and ``make meco-figures``, which shows only bit 0's tie pins rewired.

Release 1.4 review
==================

The plan for the two-table derivative ``tsu_h2`` was read against the requirements, the register map, the macro script and the draft limits of the level. These are its five findings. The derivative's RTL had never run at two tables. Its bench, model, coverage and mutant runs, the sign-off's ``rtl`` and ``equiv`` checks and the project's equivalence check and register proof at two tables (run r21) found nothing in the RTL to fix, so its patch h2/rtl.patch holds only the top module and the revision bit, and no row below is an RTL fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The sign-off builds its bench, gate runs, coverage, mutants and ``rtl`` proof from the design description's top, and its bench may not override parameters. With top ``tsu`` the RTL elaborates at four tables, so the proof compares a two-table netlist with four-table RTL, CONFIG reads 4, and a push to target 2 ends OKAY.
     - serious
     - h2/rtl.patch adds a top module ``tsu_h2`` that only instantiates ``tsu`` with ``HOT_TABLES`` = 2. Synthesis, both equivalence checks, the design description and the bench take it with no override, and the views name the cell ``tsu_h2``.
     - The sign-off's ``rtl`` and ``equiv`` checks of ``tsu_h2`` (run r21); ``make h2-equivalence``; check ``two_tables`` of the derivative's bench, which reads CONFIG and pushes to targets 2 and 3 (ERROR expected); ``make h2-bench-target-bad``, where a copy that takes targets up to 3 as legal ends both pushes OKAY and fails that check.
   * - J2
     - ``cells`` is the planned size, and the synthesized netlist may hold 1.5 times it, so an SRAM wrapper synthesized as flops would still pass the size bar.
     - serious as found, no change
     - None to the limits. The missing macro is caught by the floorplan check's macro count and the sign-off's macro list.
     - ``make h2-flow-check`` (18 macros) and ``make h2-flow-check-bad``, where a floorplan with one SRAM taken out fails the macro count with 17; the sign-off's ``macros`` check of ``tsu_h2``.
   * - J3
     - The metal change's RTL patch moves revision bit 4 to its TIEHI, so a derivative built on it reads CONFIG = 0x12, and the patched model gives 0x12 too.
     - minor
     - The derivative's RTL and model patches return the bit to its TIELO, so CONFIG reads 0x02. The metal change's patch stays as released.
     - Check ``two_tables`` reads CONFIG = 0x02 on the RTL (the sign-off's ``bench``) and on the routed netlist (the sign-off's ``gatesim``); ``make h2-bench-bad`` and ``make h2-model-selftest-bad``, where a copy with the revision at 1 reads 0x12 and fails.
   * - J4
     - The crossing target captures its held address and data at the third ``clk`` edge after the request reaches the first synchronizer flop. A ``set_max_delay`` of 2.0 ns on that path would let the data arrive after capture.
     - minor
     - ``[timing] max_delay_ns = 0.690`` in the locked limits of ``tsu_h2``.
     - The sign-off's ``sdc`` and ``crossings`` checks of ``tsu_h2`` (run r21).
   * - J5
     - The plan's estimate of the placed instances took the taps down with the tables, where they follow the row area.
     - minor
     - The plan expected about 37,000 placed instances and 19,000 synthesized cells.
     - The first synthesis gives 20,368 cells (run r20) and the routed layout 33,898 placed instances (run r21), since the two macro rows cut the rows into fewer segments and so need fewer taps than the estimate kept. The plan's section "Release 1.4: two-table derivative" gives the corrected figures, and ``make h2-layout-checks`` holds the count to 1.1 times 37,000.

The sign-off's mutant draw on ``tsu_h2`` caught enough to pass and left two survivors (run r21):

* Bit 11 of pipe 0's window-drop adder stuck at 0. The bench never drops 2,048 lookups, so the counter never reaches that bit. ``make h2-drop-sim`` takes both window-drop counters of the derivative's RTL to 0xFFFF through its ports, and ``make h2-drop-sim-mutant`` runs it with exactly this fault forced, and it fails on the reads of ``P0_WINDOW_DROPS``.
* ``w1_fill`` stuck at 1 in the updater's load of ``w1_cold``, so that register keeps a stale entry's cold bit after a window and at an empty commit in place of 0. Every reader of ``w1_cold`` is a write-hit term that ANDs it with ``write_valid``, and ``write_valid`` is low in every cycle in which the mutant's value differs, so no port can see the change. This was found by reading the RTL (tsu_updater.sv, tsu_cold_bank.sv, tsu_hot_slice.sv) and was not proved by a tool. No test can kill an equivalent mutant, and it stays counted as a survivor.
