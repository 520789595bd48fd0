# Lizardo-TSU: table sharing unit

The table sharing unit (TSU) serves one pipe pair of the switch, between the key-extract and action stages. Each pipe looks up four mirrored hot tables of 256 x 128 bits every cycle and a shared 1,024-entry cold table every second cycle, with SEC-DED on each 64-bit half word and a fixed latency of seven cycles. A batch updater behind AHB-Lite stages up to 128 entries and writes every replica inside a commit window that both pipes leave empty. The block is built flat on ASAP7 at 1.45 GHz with 26 SRAM macros, and the late kit update is taken by an ECO on the frozen routed database.

![Floorplan of the routed block](doc/images/tsu_floorplan.png)

The picture is the frozen design's final layout, drawn by `make floorplan-picture` (flow/picture_floorplan.tcl and flow/picture_blend.py), with the signal wires dimmed behind the cells and macros. Pipe 0's hot tables (T0 to T3) run along the north edge, the cold banks (B0 to B3) along the centre and pipe 1's hot tables along the south edge, each table a face-to-face pair around its channel (c), with the staging SRAMs in the west band. Requests enter on the west edge and results leave on the east edge. The full routed picture is [doc/images/tsu_layout.png](doc/images/tsu_layout.png), and the ECO's changed cells are marked in [doc/images/tsu_eco.png](doc/images/tsu_eco.png).

## Targets and results

Release 1.0 is signed off. Both levels, the frozen design `tsu` and the kit-update ECO `tsu_eco`, end SIGNOFF PASS in one `make signoff` run from a clean clone of commit 83502af (run r07), and the project's own checks pass on both. `signoff run --release` then passed on both configurations in the same clone. Nothing stands in signoff/pending.

| Target | Specification | Frozen design `tsu` | Kit-update ECO `tsu_eco` |
|---|---|---|---|
| Clock `clk` | 690 ps (1.45 GHz) at SS, 0.63 V, 100 C with 5% OCV | setup slack +72.0 ps | setup slack +64.7 ps |
| Hold | no violation at SS or FF, both modes | +7.0 ps (FF) | +7.2 ps (FF) |
| Lookup latency | at most 7 cycles, hot, local and remote cold | 7, 7 and 7 cycles | same RTL |
| Throughput per pipe | 4,500 results per 1,000 cycles | 4,500 | same RTL |
| Input and output budgets | 250, 345, 275 and 1,100 ps | held by the `sdc` and `slack` checks | held by the `sdc` and `slack` checks |
| Placed instances | about 72,000 | 49,104 (`HOT_TABLES` = 4, the top of its range) | 49,157 |
| Outline | 1.6:1, 62% starting utilization, fixed at RTL freeze | 250.128 x 156.330 um (39,103 um2), 62.1% at the floorplan, 64.9% routed | unchanged (sign-off `frozen` check) |
| SLVT share | at most 25% of cells | 5.3% | 5.3% |
| Static IR drop | at most 2.5% per rail, SRAMs at 4 mW | VDD 2.26%, VSS 2.12% | VDD 2.26%, VSS 2.12% |
| Banned instances | none after the ECO | 516 (XOR2x1 and XNOR2x1) | 0 |
| Retention | at least 95% of standard cells at their frozen places | \- | 100.00% (49,078 of 49,078, 542 resized in place) |
| Macros | fixed at their frozen places | \- | 26 of 26 unchanged and fixed |
| Routing and decks | signals on M1 to M7, no DRC | 0 router DRC markers, DRC and LVS clean | same |
| Coverage and mutants | 90% lines and branches; mutant bars | lines 99.0%, branches 97.9%, mutants 100% | same bench |

Every figure comes from run r07, the sign-off command's report of each level and `make checks` and `make eco-signoff-checks`, which read them. The flow, the ECO and the sign-off repeat exactly at their pinned thread counts, so r07's figures equal those of runs r04 (frozen) and r06 (ECO). Paths through the SRAMs rest on their typical-only timing views, so those slacks and the IR figures are estimates. Every run is listed in [runs/runs.rst](runs/runs.rst) with a record of what it decided.

The RTL is frozen at commit 76f4b09, and the ECO changes no RTL and no test (there is no patch in `eco/`). Later RTL changes need a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is the content of commit 83502af, signed off by run r07. The commits after it change no input of either layout or of their sign-off, only documents, pictures, run records, the ECO's route report and the order of CI. [doc/release.rst](doc/release.rst) says what the release holds, how it was signed off and what is known to be open. Chip integration reads [doc/integration.rst](doc/integration.rst).

`make views` builds the hand-off views of both designs into `build/views/tsu/` and `build/views/tsu_eco/` and checks them: GDS, LEF abstract, Liberty timing model at SS, TT and FF, the Verilog netlist plain and with supply pins, SPEF for each corner and the SDC of each mode. The ECO's views are the released ones, built on the updated kit. The views are not committed. They are rebuilt exactly from the committed files, and the three Liberty models alone are 11 MB of generated text.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets and margins, and the kit-update ECO.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every collision and reset.
- [doc/integration.rst](doc/integration.rst): how chip integration places, powers, clocks and times the block.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/model_check.rst](doc/model_check.rst): model check of the commit protocol.
- [doc/verification.rst](doc/verification.rst): reference model and testbench.
- [doc/release.rst](doc/release.rst): release 1.0.
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It checks the reference model and its vectors, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the full-size design from RTL through detailed routing and the GDS, and fails on a router DRC marker, overflow, unrouted net, illegal placement, open supply pin or negative slack that signoff/pending does not list. It also holds the placed design to the floorplan and scan targets, runs the sign-off command's early checks on the placed DEF, proves the routed netlist equal to the RTL, and runs the four-state reset simulation, the counter saturation and the scan shift through every chain. It then builds and checks the updated kit, runs the ECO at full size through detailed routing with its route gate, the sign-off command's early checks on the ECO's placed database, the equivalence check of the ECO netlist and the ECO's own checks, and builds and checks the hand-off views. Each of the project's own checks is also run on a bad input, which it must fail. CI runs the RTL checks and the layout side by side. From a clean clone with an empty HOME it took 15 minutes on this machine alone, and 17 with a sign-off run beside it.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make finish` | the flow up to that stage, in `build/tsu/` |
| `make route-report` | router DRC, overflow and slack at SS and FF on extracted parasitics |
| `make kit`, `make kit-check` | the updated kit in `build/kit/`, and the check that its capacitance and banned cells took |
| `make eco`, `make eco-report` | the kit-update ECO in `build/tsu_eco/`, and its figures on the updated extraction rules |
| `make checks`, `make eco-signoff-checks` | the project's checks of targets that the sign-off command does not measure, on each level |
| `make views` | the hand-off views of both designs, with their checks |
| `make model` | both model checks of the commit protocol (outside CI, about two minutes) |
| `make signoff` | both levels from a clean build to GDS, the whole sign-off run of each, then the project's checks and simulations on each |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout with its Python module, Verilator, Yosys, Python 3.11, rumur (Debian package, for `make model` only), and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

`build/` is the working folder for every stage. Stages redo only when the content of their inputs changes, and the thread count of a tool counts as an input.
