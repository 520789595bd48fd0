# Lizardo-TSU: table sharing unit

The table sharing unit (TSU) serves one pipe pair of the switch, between the key-extract and action stages. Each pipe looks up four mirrored hot tables of 256 x 128 bits every cycle and a shared 1,024-entry cold table every second cycle, with SEC-DED on each 64-bit half word and a fixed latency of seven cycles. A batch updater behind AHB-Lite stages up to 128 entries and writes every replica inside a commit window that both pipes leave empty. The block is built flat on ASAP7 at 1.45 GHz with 26 SRAM macros, and the late kit update is taken by an ECO on the frozen routed database. Release 1.1 adds two registers that name the table behind an uncorrectable error, taken as a functional ECO on the released layout. Release 1.2 adds `tsu_1600`, a 1.6 GHz speed grade of release 1.1, laid out afresh on the updated kit in exactly the footprint of the 1.45 GHz block. Release 1.3 gives the grade spare-cell clusters and a metal revision field, and takes a first late change on it in the metal layers alone (`tsu_1600_meco`). Release 1.4 adds `tsu_h2`, the block with two hot tables a pipe in an outline of its own, laid out from synthesis to GDS on the updated kit at 1.45 GHz. The levels that are handed over carry a fix of the AHB slave for a write cut by an `hclk` reset and for a STATUS read right behind a STATUS write.

![Floorplan of the routed block](doc/images/tsu_floorplan.png)

The picture is the frozen design's final layout (`make floorplan-picture`), with the signal wires dimmed. Pipe 0's hot tables (T0 to T3) run along the north edge, the cold banks (B0 to B3) along the centre and pipe 1's hot tables along the south edge, each table a face-to-face pair around its channel (c). The staging SRAMs sit in the west band. Requests enter on the west edge and results leave on the east edge. The full routed picture is [doc/images/tsu_layout.png](doc/images/tsu_layout.png), the cells changed by the kit-update ECO and by release 1.1 are marked in [doc/images/tsu_eco.png](doc/images/tsu_eco.png) and [doc/images/tsu_eco2.png](doc/images/tsu_eco2.png), the 1.6 GHz grade's second revision is [doc/images/tsu_1600.png](doc/images/tsu_1600.png) (`make grade-picture`), the spare and tie cells that its metal change rewired are marked in [doc/images/tsu_1600_meco.png](doc/images/tsu_1600_meco.png) (`make meco-picture`), and the two-table derivative's two macro rows are [doc/images/tsu_h2.png](doc/images/tsu_h2.png) (`make h2-picture`).

## Targets and results

| Target | Specification | `tsu` | `tsu_eco` | `tsu_eco2` | `tsu_1600` | `tsu_1600_meco` | `tsu_h2` |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, r26 | PASS, r26 | PASS, r26 | PASS, r26 | PASS, r26 | PASS, r26 |
| Clock `clk` | 690 ps; 625 ps for the grade | 690 ps | 690 ps | 690 ps | 625 ps | 625 ps | 690 ps |
| Setup slack | no violation | +72.0 ps | +64.7 ps | +47.0 ps | +30.0 ps | +31.9 ps | +61.7 ps |
| Hold slack | no violation at SS or FF, both modes | +7.0 ps | +7.2 ps | +8.3 ps | +9.4 ps | +9.4 ps | +9.5 ps |
| Lookup latency | at most 7 cycles | 7, 7, 7 | 7, 7, 7 | 7, 7, 7 | 7, 7, 7 | 7, 7, 7 | 7, 7, 7 |
| Results per pipe | 4,500 per 1,000 cycles; 2,500 with two tables | 4,500 | 4,500 | 4,500 | 4,500 | 4,500 | 2,500 |
| Port budgets | 250, 345, 275, 1,100 ps | met | met | met | met | met | met |
| Placed instances | about 72,000 | 49,104 | 49,157 | 49,313 | 49,938 | 49,938 | 33,584 |
| Spare cells | about 770 in about 55 clusters, none more than about 20 um away | none | none | none | 1,078 in 77 clusters, 18.9 um | 38 in use, 1,040 left | 1,078 in 77 clusters, 19.3 um |
| AHB slave fix | writes cut by an hclk reset performed as issued or not at all, STATUS read sees the write before it | not in | not in | in, by its ECO | not in | in, by its metal change | in, by its RTL |
| Metal change | spare cells and metal layers only | \- | \- | \- | \- | 0 cells added, moved or resized; 176 nets; 13 masks (M1 to M7) | \- |
| CONFIG bits 7:4 | metal revision | \- | \- | \- | 0 | 1 | 0 |
| Outline | 1.6:1, fixed at RTL freeze | 250.128 x 156.330 um | unchanged | unchanged | unchanged | unchanged | 239.328 x 149.580 um |
| Utilization, routed | \- | 64.9% | 64.9% | 64.9% | 65.2% | 65.2% | 49.1% |
| SLVT share | at most 25% | 5.3% | 5.3% | 5.3% | 7.4% | 7.4% | 0.3% |
| Power, workload | estimate | 223.14 mW | 223.27 mW | 223.27 mW | 246.63 mW | 246.68 mW | 154.74 mW |
| Static IR drop | at most 2.5% per rail | 2.26%, 2.12% | 2.26%, 2.12% | 2.26%, 2.12% | 1.55%, 1.65% | 1.55%, 1.65% | 2.15%, 2.02% |
| Banned instances | none after an ECO | 516 | 0 | 0 | 0 | 0 | 0 |
| Cells retained | at least 95% | \- | 100.00% | 99.84% | \- | 100.00% | \- |
| Macros | fixed at their places | \- | 26 of 26 fixed | 26 of 26 fixed | 26 of 26 at the 1.45 GHz places | unchanged | 18, two rows |
| Router DRC, whole die | none | 0 | 0 | 0 | 0 | 0 | 0 |
| LVS | clean | clean | clean | clean | clean | clean | clean |
| DRC deck | no error beyond a stock block's | clean, sampled | clean, sampled | clean, sampled | clean, sampled | clean, sampled | clean, sampled |
| Coverage, lines and branches | 90% | 99.0%, 97.9% | same bench | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | same bench | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Register proof points | every one | 12,655 | 12,655 | 12,665 | 12,665 | 12,665 | 8,959 |

Figures come from each level's sign-off report and the project's checks in run r26, which took all six levels from a clean clone through one `make signoff --record`. The figures of `tsu`, `tsu_eco` and `tsu_1600` have not changed since runs r08 and r18. Those of `tsu_eco2`, `tsu_1600_meco` and `tsu_h2` are their layouts with the AHB slave fix, which run r25 first signed off in the project's folder. The register proof's figures are those of run r26. Setup slack is the functional mode's at SS (0.63 V, 100 C) and hold slack that at FF, where hold is worst, both with 5% OCV. Paths through the SRAMs rest on typical-only timing views, so those slacks, the power and the IR figures (VDD, then VSS) are estimates, with each SRAM at 4 mW (4.42 mW at 625 ps). Latency is given for hot, local cold and remote cold lookups. The port budgets (west requests, commit handshake, east results, AHB-Lite) are held by the sign-off's `sdc` and `slack` checks, at the same picoseconds for both clocks.

The block stays below the planned 72,000 instances although `HOT_TABLES` is 4, the top of its range. The outline (39,103 um2) was at 62.1% utilization after the floorplan, and the sign-off's `frozen` check holds it on both ECOs and, with the ports, pins and pin order, on `tsu_1600` against `tsu_eco2`. `make grade-footprint` holds the grade's macros and M9 supply pins to the same DEF. The banned cells of `tsu` are XOR2x1 and XNOR2x1. Retention is counted against the level before, so `tsu_eco` keeps 49,078 of the 49,078 standard cells of `tsu` (542 resized in place), `tsu_eco2` keeps 49,053 of the 49,131 of `tsu_eco` (78 removed, 234 added), and `tsu_1600_meco` every cell of `tsu_1600` in its place, which its `frozen` check holds with the base layers and the clock tree. `tsu_1600` is a new layout, so retention does not apply. The spare figures are those of `make grade-spare-check` and `make meco-figures`: the clusters hold 14 LVT cells each and no flop, and the largest distance from a standard cell to a cluster is 18.9 um. The change's mask count is the number of metal and via layers whose wires changed. The DRC deck judges 84 of the die's 416 windows, and the markers of the rules that stock blocks break too (13 on the released levels, 14 on the grade's second revision) are counted, not judged (doc/release.rst). The mutants are 30 over all modules and 20 more in control logic, `tsu_eco2` runs release 1.1's patched bench, `tsu_1600` runs the same bench with `clk` at 625 ps, `tsu_1600_meco` runs that bench with the change's patch, and `tsu_h2` runs it with the change's and the derivative's patches at two tables.

`tsu_h2` has its own outline and planned size. Its 33,584 placed instances are 0.91 of the 37,000 that the plan expected for two tables, since its two macro rows need fewer taps than the plan kept; the plan now gives about 34,000. Its throughput target is two hot results every cycle and a cold result every second cycle, 2,500 per pipe per 1,000 cycles. Its routed utilization counts cells and macros over the core (49.1%), and its SLVT share is that of `make h2-signoff-checks` (0.27%). Its spare clusters follow release 1.3's rules with a floor in the east band and the north-west corner (`make h2-spare-check`), its 18 SRAMs stand in two rows placed by the floorplan, and no row site is left without a cell (`make h2-fill-check`).

## Status

Every level is signed off. Run r26 took all six from a clean clone of commit 305a75a through one `make signoff --record` to SIGNOFF PASS, with the project's own checks passing on each. The three levels that are handed over carry the fix of two faults of the AHB slave: a write cut by an `hclk` reset could be performed with the data that the master drove in reset, and a STATUS read right behind a STATUS write returned bits 1 and 2 as they were before the write. `tsu_eco2` (1.45 GHz) takes the fix in its functional ECO on the kit-update layout, `tsu_1600_meco` (1.6 GHz) in spare cells and metal layers alone, and `tsu_h2` (two tables) in a new layout from synthesis. `tsu`, `tsu_eco` and `tsu_1600` are the bases of those changes and keep the faults. `tsu_h2` meets the outline goal that its locked limits now hold (35,798.7 um2, at most 35,799).

Release 1.3 is commit bc15644 (runs r18 and r19), release 1.2 is commit 1eec8dc (run r12), release 1.1 is commit 700c126 (run r08) and release 1.0 is commit 83502af (run r07). The layouts of `tsu_eco2`, `tsu_1600_meco` and `tsu_h2` without the fix are those of commit bcdb935 (run r23). The fix uses the same ECO and metal-change scripts, extended, so no earlier script or patch went out of use. `tsu`, `tsu_eco` and `tsu_1600` keep their inputs, apart from a comment in constraints/tsu_flow.sdc. Nothing stands in signoff/pending.

The RTL is frozen at commit 76f4b09. The kit-update ECO changes no RTL and no test, and release 1.1 carries its change as a patch set in eco/ (RTL, testbench and model) that make applies to a copy. The grade takes that copy without the AHB slave fix, with its own patch in grade/ (the metal revision field), the metal change adds its patch set in meco/, and the two-table derivative adds its own in h2/. The AHB slave fix is the patch set in ahb_fix/ (RTL and testbench), which make applies to the sources of `tsu_eco2` and `tsu_1600_meco`, and so to those of `tsu_h2`.

`make register-proof` proves every register's next state on all six routed netlists, those that the sign-off's `rtl` check leaves to random cycles included. Known and left open:

- The spare clusters number 77 (2.16% of the instances), not the plan's 55 (1.6%), because the 20 um reach across the 12 um channels needs more clusters than the area rule gives.
- The metal change touches every mask from M1 to M7, and the router moved 66 nets whose pins did not change.
- A sequential change needs base layers, since the clusters hold no flop.
- The DRC deck covers a fifth of the die, and the rest is checked by the router's rules only.
- The grade's GATE.S.1 markers come from row sites that its layout leaves empty under placement blockages, which a stock block fills (doc/release.rst, release 1.4). They stay in `tsu_1600` and `tsu_1600_meco`, since filling them changes base layers, and `make h2-fill-check` keeps them out of `tsu_h2`.
- The spare clusters of `tsu_h2` take 3.21% of its instances, above the grade's 2.16%, because the channels need clusters for the 20 um reach.
- The AHB slave fix holds while `hresetn` is low at two `hclk` edges or more, which the interface requires. A scratch run with `hresetn` low at one edge only let a request raised at that edge cross with the data driven in reset.
- The release 1.1 ECO's patch script finds changed registers by random simulation, which never reaches a STATUS read right behind a STATUS write, so the make rule names the two read data registers of that case. The equivalence check of the finished netlist finds any register that is left out.
- The project's netlist proofs hold `scan_en` at 0, so scan mode rests on the scan shift simulation.
- The equivalence check gave no answer on a netlist with a fault in a decoder cone, which the register proof finds.
- The sign-off's mutant checks count survivors that the locked bench cannot see: release 1.1's commit answer (second draw), the grade's AHB settle counter, and two of `tsu_h2`. Simulations of the project's own kill three (`make commit-answer-sim-bad`, `make grade-ahb-sim-mutant`, `make h2-drop-sim-mutant`), and the metal change's bench catches the second. The last, `w1_fill` stuck at 1 in the load of `w1_cold` in `tsu_h2`, changes nothing that `write_valid` lets through and was judged equivalent from the RTL alone, with no tool's proof.

doc/release.rst lists every open item, and doc/verification.rst says what each proof covers. [runs/runs.rst](runs/runs.rst) lists every run with a record of what it decided.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with floorplan, clocking, budgets, margins, both ECOs, the 1.6 GHz grade and its spare cells and metal change, and the two-table derivative.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every collision and reset.
- [doc/integration.rst](doc/integration.rst): placing, powering, clocking and timing the block in the chip.
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them.
- [doc/model_check.rst](doc/model_check.rst): model check of the commit protocol.
- [doc/verification.rst](doc/verification.rst): reference model, testbench, netlist proofs and CI.
- [doc/release.rst](doc/release.rst): releases 1.0 to 1.4, their sign-off, DRC sample and open items.
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It builds the updated kit and the patched sources, then runs seven branches side by side: the RTL checks in four (the block's, release 1.1's, the grade's with its metal change's, and the two-table derivative's, each with the reference model, the sign-off command's function checks and the simulations), the three released levels at full size through detailed routing with their gates, early checks, proofs and own checks, the 1.6 GHz grade from synthesis through detailed routing with its gate, early checks, equivalence check, scan shift and spare check, followed by its metal change with the same proofs and its figures, and `tsu_h2` from synthesis through detailed routing with its floorplan check, gate, early check, equivalence check, scan shift, spare and fill checks and size checks. Last come the checks that read every level: the grade's footprint, the derivative's bad cases, the window-drop counters on a routed netlist, the register proof, the whole-die DRC count and the hand-off views. The full list is in doc/verification.rst, section "Continuous integration". CI passed on a clean clone of commit 848646f with an empty HOME in 1,235 s (20.6 minutes), alone on this session's machine, with the AHB slave fix's bad cases in the three RTL branches that carry it. On commit 0391676 it took 929 s on the previous session's machine, and a process list read every 5 s gave each branch's end, within about 10 s: the kit and sources took the first 20 s; then the grade's RTL checks ended at 3 min 5 s, the derivative's layout at 3 min 50 s, the block's and the derivative's RTL checks at 4 min 55 s, the grade's layout at 5 min 5 s, release 1.1's RTL checks at 5 min 25 s and the released levels' layout, the longest branch, at 9 min; the checks that read every level took the last 6 min 30 s, most of it the views of six levels and the register proof. On earlier machines commit 360e2e0 took 3,621 s with the RTL checks one after the other, and commit 9193d5c 876 s.

| Target | What it does |
|---|---|---|
| `make synth`, `make floorplan`, `make place`, `make finish` | the flow up to that stage, in `build/tsu/` |
| `make route-report` | router DRC, overflow and slack at SS and FF on extracted parasitics |
| `make kit`, `make eco`, `make eco-report` | the updated kit in `build/kit/`, the kit-update ECO in `build/tsu_eco/`, and its figures on the updated extraction rules |
| `make eco2-sources`, `make eco2`, `make eco2-report` | release 1.1's patched sources in `build/tsu_eco2/src/`, its ECO in `build/tsu_eco2/`, and its figures |
| `make checks`, `make eco-signoff-checks`, `make eco2-signoff-checks`, `make grade-signoff-checks` | the project's checks of the targets that the sign-off command does not measure |
| `make register-proof`, `make drc-count` | the register-by-register proof and the router's whole-die DRC count of every level |
| `make grade-sources`, `make grade`, `make grade-report` | release 1.2's sources in `build/tsu_1600/src/`, the 1.6 GHz grade from synthesis to GDS in `build/tsu_1600/`, and its figures |
| `make grade-equivalence`, `make grade-scan-sim`, `make grade-footprint` | the grade's netlist against its RTL, the scan shift through every chain, and its macros and M9 pins against the 1.45 GHz block |
| `make grade-ahb-sim`, `make commit-answer-sim` | the AHB wait states at exactly 625 ps, and STATUS bit 3 after a commit and after each reset |
| `make meco-sources`, `make meco`, `make meco-figures` | release 1.3's patched sources in `build/tsu_1600_meco/src/`, the metal-only change in `build/tsu_1600_meco/`, and its spare cells, layers and nets |
| `make grade-spare-check`, `make meco-equivalence`, `make meco-scan-sim`, `make meco-bench-base` | the spare clusters, the change's netlist against the patched RTL, its scan shift, and its testbench on the grade's RTL |
| `make grade-error-slack`, `make meco-error-slack` | setup slack of the ten S7 error D pins on each level's sign-off parasitics, at least 50 ps on the grade |
| `make h2-sources`, `make h2`, `make h2-report` | release 1.4's patched sources in `build/tsu_h2/src/`, the two-table derivative from synthesis to GDS in `build/tsu_h2/`, and its figures |
| `make h2-function`, `make h2-equivalence`, `make h2-scan-sim`, `make h2-spare-check`, `make h2-fill-check`, `make h2-signoff-checks` | the derivative's function checks (after `make h2-vectors`, which makes its vectors at two tables), its netlist against its RTL, its scan shift, spare clusters, filled rows and own sign-off checks |
| `make drop-sim`, `make h2-drop-sim` | the window-drop counters taken to their top through the ports |
| `make ahb-fix-bench-bad`, `make meco-ahb-fix-bench-bad`, `make h2-ahb-fix-bench-bad` | the AHB slave fix's bench runs on a fixed level, and on its RTL without the fix, where they must fail |
| `make views` | the hand-off views of all six designs in `build/views/`, with their checks |
| `make model` | both model checks of the commit protocol (outside CI, about two minutes) |
| `make signoff` | every level from a clean build to GDS, its whole sign-off run (three at a time), then the project's checks and simulations |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It can run on one level alone once that level is built (`signoff run signoff/LEVEL.toml`); for `tsu_h2` run `make h2 h2-vectors` first, since its bench reads vectors that the model makes at two tables. It also needs the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout with its Python module, Verilator, Yosys, Python 3.11, rumur (Debian package, for `make model` only), and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

`build/` is the working folder for every stage. Stages redo only when the content of their inputs changes, and the thread count of a tool counts as an input.
