# Lizardo-TSU: table sharing unit

The table sharing unit (TSU) serves one pipe pair of the switch, between the key-extract and action stages. Each pipe looks up four mirrored hot tables of 256 x 128 bits every cycle and a shared 1,024-entry cold table every second cycle, with SEC-DED on each 64-bit half word and a fixed latency of seven cycles. A batch updater behind AHB-Lite stages up to 128 entries and writes every replica inside a commit window that both pipes leave empty. The block is built flat on ASAP7 at 1.45 GHz with 26 SRAM macros, and the late kit update is taken by an ECO on the frozen routed database. Release 1.1 adds two registers that name the table behind an uncorrectable error, taken as a functional ECO on the released layout.

![Floorplan of the routed block](doc/images/tsu_floorplan.png)

The picture is the frozen design's final layout, drawn by `make floorplan-picture` (flow/picture_floorplan.tcl and flow/picture_blend.py), with the signal wires dimmed behind the cells and macros. Pipe 0's hot tables (T0 to T3) run along the north edge, the cold banks (B0 to B3) along the centre and pipe 1's hot tables along the south edge, each table a face-to-face pair around its channel (c), with the staging SRAMs in the west band. Requests enter on the west edge and results leave on the east edge. The full routed picture is [doc/images/tsu_layout.png](doc/images/tsu_layout.png). The kit-update ECO's changed cells are marked in [doc/images/tsu_eco.png](doc/images/tsu_eco.png), and release 1.1's added and resized cells in [doc/images/tsu_eco2.png](doc/images/tsu_eco2.png).

## Targets and results

Release 1.1 is signed off. All three levels, the frozen design `tsu`, the kit-update ECO `tsu_eco` and release 1.1's functional ECO `tsu_eco2`, end SIGNOFF PASS in one `make signoff` run from a clean clone of commit 700c126 (run r08), and the project's own checks pass on each. `signoff run --release` then passed on all three configurations in the same clone. Nothing stands in signoff/pending.

| Target | Specification | Frozen design `tsu` | Kit-update ECO `tsu_eco` | Release 1.1 `tsu_eco2` |
|---|---|---|---|---|
| Clock `clk` | 690 ps (1.45 GHz) at SS, 0.63 V, 100 C with 5% OCV | setup slack +72.0 ps | setup slack +64.7 ps | setup slack +45.1 ps |
| Hold | no violation at SS or FF, both modes | +7.0 ps (FF) | +7.2 ps (FF) | +7.4 ps (FF) |
| Lookup latency | at most 7 cycles, hot, local and remote cold | 7, 7 and 7 cycles | same RTL | 7, 7 and 7 cycles |
| Throughput per pipe | 4,500 results per 1,000 cycles | 4,500 | same RTL | 4,500 |
| Input and output budgets | 250, 345, 275 and 1,100 ps | held by the `sdc` and `slack` checks | same | same |
| Placed instances | about 72,000 | 49,104 (`HOT_TABLES` = 4, the top of its range) | 49,157 | 49,295 |
| Outline | 1.6:1, 62% starting utilization, fixed at RTL freeze | 250.128 x 156.330 um (39,103 um2), 62.1% at the floorplan, 64.9% routed | unchanged (sign-off `frozen` check) | unchanged (sign-off `frozen` check) |
| SLVT share | at most 25% of cells | 5.3% | 5.3% | 5.3% |
| Static IR drop | at most 2.5% per rail, SRAMs at 4 mW | VDD 2.26%, VSS 2.12% | VDD 2.26%, VSS 2.12% | VDD 2.26%, VSS 2.12% |
| Banned instances | none after an ECO | 516 (XOR2x1 and XNOR2x1) | 0 | 0 |
| Retention | at least 95% of standard cells at their start places | \- | 100.00% of `tsu` (49,078 of 49,078, 542 resized in place) | 99.87% of `tsu_eco` (49,069 of 49,131, 62 removed, 2 resized, 200 added) |
| Macros | fixed at their start places | \- | 26 of 26 unchanged and fixed | 26 of 26 unchanged and fixed |
| Router DRC | signals on M1 to M7, no DRC | 0 markers over the whole die | 0 | 0 |
| Sign-off decks | no DRC, LVS clean | LVS clean; DRC clean in its judged rules on 84 of 416 windows (see below) | same | same |
| Coverage and mutants | 90% lines and branches; mutant bars | lines 99.0%, branches 97.9%, mutants 100% | same bench | lines 100%, branches 100%, mutants 100% (patched bench) |

Every figure comes from run r08, the sign-off command's report of each level, and `make checks`, `make eco-signoff-checks`, `make eco2-signoff-checks` and `make drc-count`, which read them. The flow, both ECOs and the sign-off repeat exactly at their pinned thread counts, so the figures of `tsu` and `tsu_eco` equal those of run r07. Paths through the SRAMs rest on their typical-only timing views, so those slacks and the IR figures are estimates. Every run is listed in [runs/runs.rst](runs/runs.rst) with a record of what it decided.

The RTL is frozen at commit 76f4b09. The kit-update ECO changes no RTL and no test. Release 1.1 leaves rtl/, tb/ and model/ as released and carries its change as a patch set in `eco/` (RTL, testbench and model), which make applies to a copy. Later RTL changes need a reason from a report, a review or a failing test.

## What the sign-off proves and samples

The sign-off's `rtl` check compares each final netlist with the RTL register by register. It proves all 1,206 outputs, all 1,948 SRAM inputs, every register's clock and reset, and the next states of all registers but 132 (9,395 of 9,527 on `tsu` and `tsu_eco`, 9,405 of 9,537 on `tsu_eco2`). The 132 are twelve bits of `push_codeword` in `u_control.u_updater` (0, 1, 2, 4, 8, 16, 32, 64, 65, 66, 68 and 96) and the parity register and syndrome bits 0 to 4 of each of the 20 SEC-DED decoders. They rest on 64 random runs of 20,000 cycles with no difference, so the check calls 132 of its 31,735 compare points (31,765 on `tsu_eco2`) not a full proof. Its `equiv` check proves each final netlist equal to its synthesis netlist in full. The project's own equivalence check (`make equivalence`, `make eco-equivalence`, `make eco2-equivalence`) proves every routed netlist equal to its RTL at all outputs and SRAM input pins, with a checked certificate and no point left open. It lets the registers of the two designs differ, so for the 132 registers it proves what they drive, not their next states one by one, and it holds `scan_en` at 0 and looks for no glitch. `make register-proof` closes that gap. It pairs every register of a level's routed netlist with its RTL register by name and proves every next state, output and SRAM input pin equal, the 132 included: 12,655 points on `tsu` and `tsu_eco`, 12,665 on `tsu_eco2`, about 35 s a level (run r09). It too holds `scan_en` at 0.

ASAP7 has no sign-off DRC deck, so the sign-off's `drc` check runs the flow's KLayout deck of 258 rules on a sample of the die: 84 of its 416 windows of about 10 um, a fifth of the area, with the SRAMs taken as their LEF pins. It allows no marker in the rules that stock ASAP7 blocks keep clean, and found none. Thirteen rules that stock blocks break too are counted and not judged: the sampled windows hold 51,588 such markers on `tsu`, 51,287 on `tsu_eco` and 51,508 on `tsu_eco2`, mostly via widths against the metal above (V2 to V7) and M1 and LIG spacing. The other four fifths of the die are not checked by the deck. The router's own check, run afresh on each final database by `make drc-count`, finds 0 markers over the whole die of every level. LVS passes on every level. "DRC clean" in this project means clean by the router's rules over the whole die and by the deck's judged rules in the sampled windows.

## Release 1.1

Release 1.1 is the content of commit 700c126, signed off by run r08. It adds P0_UNCORRECTABLE_TABLES (0x070) and P1_UNCORRECTABLE_TABLES (0x074), which name the tables behind a pipe's uncorrectable errors, as a functional ECO on the released layout: the patched RTL is synthesized, its changed registers' cones are found by script and copied into the routed database of `tsu_eco`, and the cones they replace are removed. Ten flag flops and 190 other cells were added, 62 cells removed, and every other cell of `tsu_eco` stayed in place. The ECO netlist is proved equal to the patched RTL and different from the released RTL. [doc/plan.rst](doc/plan.rst) describes the ECO, and [doc/release.rst](doc/release.rst) what the release holds and what is open. Commits after 700c126 change no input of any layout and no sign-off configuration. They add the records of runs r08 and r09, the figures of run r08 in runs/signoff.csv (which the `record` check compares), documents, and the register proof.

## Release 1.0

Release 1.0 is the content of commit 83502af, signed off by run r07. The commits after it change no input of either layout or of their sign-off, only documents, pictures, run records, the ECO's route report and the order of CI. [doc/release.rst](doc/release.rst) says what the release holds, how it was signed off and what is known to be open. Chip integration reads [doc/integration.rst](doc/integration.rst).

`make views` builds the hand-off views of all three designs into `build/views/tsu/`, `build/views/tsu_eco/` and `build/views/tsu_eco2/` and checks them: GDS, LEF abstract, Liberty timing model at SS, TT and FF, the Verilog netlist plain and with supply pins, SPEF for each corner and the SDC of each mode. The ECOs' views are built on the updated kit, and release 1.1's are the current hand-off. The views are not committed. They are rebuilt exactly from the committed files, and the three Liberty models alone are 11 MB of generated text.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets and margins, the kit-update ECO and release 1.1's functional ECO.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every collision and reset.
- [doc/integration.rst](doc/integration.rst): how chip integration places, powers, clocks and times the block.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/model_check.rst](doc/model_check.rst): model check of the commit protocol.
- [doc/verification.rst](doc/verification.rst): reference model and testbench.
- [doc/release.rst](doc/release.rst): releases 1.0 and 1.1.
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It checks the reference model and its vectors, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the full-size design from RTL through detailed routing and the GDS, and fails on a router DRC marker, overflow, unrouted net, illegal placement, open supply pin or negative slack that signoff/pending does not list. It also holds the placed design to the floorplan and scan targets, runs the sign-off command's early checks on the placed DEF, proves the routed netlist equal to the RTL, and runs the four-state reset simulation, the counter saturation and the scan shift through every chain. It then builds and checks the updated kit, runs the ECO at full size through detailed routing with its route gate, the sign-off command's early checks on the ECO's placed database, the equivalence check of the ECO netlist and the ECO's own checks. For release 1.1 it applies the patch set, runs the model's self-test, the sign-off command's function checks and the extra simulator runs on the patched design, takes the functional ECO through detailed routing with its route gate and early checks, proves the ECO netlist equal to the patched RTL and different from the released RTL, checks the frozen exceptions against the ECO's log, runs the ECO checks and the scan shift through every chain, proves every register's next state of all three routed netlists against their RTL, and counts the router's DRC markers over every level's whole die. Last it builds and checks the hand-off views. Each of the project's own checks is also run on a bad input, which it must fail. CI runs the RTL checks and the layout side by side. From a clean clone of commit f5f2599 with an empty HOME it took 831 s (14 minutes) with a sign-off run beside it, and 628 s at commit 700c126, before the register proof was added, beside run r08's sign-off.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make finish` | the flow up to that stage, in `build/tsu/` |
| `make route-report` | router DRC, overflow and slack at SS and FF on extracted parasitics |
| `make kit`, `make kit-check` | the updated kit in `build/kit/`, and the check that its capacitance and banned cells took |
| `make eco`, `make eco-report` | the kit-update ECO in `build/tsu_eco/`, and its figures on the updated extraction rules |
| `make eco2-sources`, `make eco2`, `make eco2-report` | release 1.1's patched copy in `build/tsu_eco2/src/`, its functional ECO in `build/tsu_eco2/`, and its figures |
| `make eco2-equivalence`, `make eco2-scan-sim`, `make eco2-frozen-check` | the ECO netlist against the patched and the released RTL, the scan shift through every chain, and the frozen exceptions against the ECO's log |
| `make drc-count` | the router's DRC markers over the whole die of every level |
| `make register-proof` | every register's next state, output and SRAM input pin of each level's routed netlist, proved against its RTL |
| `make checks`, `make eco-signoff-checks`, `make eco2-signoff-checks` | the project's checks of targets that the sign-off command does not measure, on each level |
| `make views` | the hand-off views of all three designs, with their checks |
| `make model` | both model checks of the commit protocol (outside CI, about two minutes) |
| `make signoff` | all three levels from a clean build to GDS, the whole sign-off run of each, then the project's checks and simulations on each |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout with its Python module, Verilator, Yosys, Python 3.11, rumur (Debian package, for `make model` only), and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

`build/` is the working folder for every stage. Stages redo only when the content of their inputs changes, and the thread count of a tool counts as an input.
