# Lizardo-TSU: table sharing unit

The table sharing unit (TSU) serves one pipe pair of the switch, between the key-extract and action stages. Each pipe looks up four mirrored hot tables of 256 x 128 bits every cycle and a shared 1,024-entry cold table every second cycle, with SEC-DED on each 64-bit half word and a fixed latency of seven cycles. A batch updater behind AHB-Lite stages up to 128 entries and writes every replica inside a commit window that both pipes leave empty. The block is built flat on ASAP7 at 1.45 GHz with 26 SRAM macros.

![Routed layout](doc/images/tsu_layout.png)

The picture is the routed design of run r03, made by `make finish` (flow/picture.tcl). Pipe 0's hot copies run along the north edge, the cold banks along the centre and pipe 1's hot copies along the south edge, under the M6 wires that carry the results east. Requests enter on the west edge and results leave on the east edge.

## Targets and results

The frozen design is signed off: run r04 of the sign-off command on the layout of run r03 (commit b17f201) ends SIGNOFF PASS, and the project's own checks pass on it. The kit-update ECO has not been started, and the specification counts the design done only when the ECO signs off, so the project as a whole is **not signed off** yet.

| Target | Specification | Measured (runs r03 and r04) |
|---|---|---|
| Clock `clk` | 690 ps (1.45 GHz) at SS, 0.63 V, 100 C with 5% OCV | setup slack +72.0 ps, over both modes and all corners |
| Hold | no violation at SS or FF, both modes | hold slack +7.0 ps |
| Lookup latency | at most 7 cycles, hot, local and remote cold | 7, 7 and 7 cycles (testbench figures) |
| Throughput per pipe | 4,500 results per 1,000 cycles | 4,500 |
| Input and output budgets | 250, 345, 275 and 1,100 ps | held by the sign-off `sdc` and `slack` checks |
| Placed instances | about 72,000 | 49,104 with `HOT_TABLES` = 4, the top of its range |
| Outline | 1.6:1, long side east-west, 62% starting utilization | 250.128 x 156.330 um (1.6000:1), 62.1% at the floorplan, 64.9% routed |
| SLVT share | at most 25% of cells | 5.3% |
| Static IR drop | at most 2.5% per rail, SRAMs at 4 mW | VDD 2.26%, VSS 2.12% |
| Routing | signals on M1 to M7, no DRC | 0 router DRC markers, sign-off DRC and LVS clean |
| Coverage and mutants | 90% lines and branches; mutant bars | passed; 100% of drawn mutants caught |

Figures other than the testbench's come from the sign-off report of run r03 and from `make checks`, which reads it. Paths through the SRAMs rest on their typical-only timing views, so those slacks and the IR figures are estimates. Every run is listed in [runs/runs.rst](runs/runs.rst) with a record of what it decided.

The RTL is frozen at commit 76f4b09, its last change (see doc/plan.rst). Later RTL changes need a reason from a report, a review or a failing test.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets and margins.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every collision and reset.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/model_check.rst](doc/model_check.rst): model check of the commit protocol.
- [doc/verification.rst](doc/verification.rst): reference model and testbench.
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It checks the reference model and its vectors, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the full-size design from RTL through detailed routing and the GDS, and fails on a router DRC marker, overflow, unrouted net, illegal placement, open supply pin or negative slack that signoff/pending does not list. It also holds the placed design to the floorplan and scan targets, runs the sign-off command's early checks on the placed DEF, proves the routed netlist equal to the RTL, and runs the four-state reset simulation and the scan shift through every chain. Each of the project's own checks is also run on a bad input, which it must fail.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make finish` | the flow up to that stage, in `build/tsu/` |
| `make route-report` | router DRC, overflow and slack at SS and FF on extracted parasitics |
| `make checks` | the project's checks of targets that the sign-off command does not measure |
| `make model` | both model checks of the commit protocol (outside CI, about two minutes) |
| `make signoff` | the flow from a clean build to GDS, the whole sign-off run, then `make checks` and the reset and scan simulations |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout with its Python module, Verilator, Yosys, Python 3.11, rumur (Debian package, for `make model` only), and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

`build/` is the working folder for every stage. Stages redo only when the content of their inputs changes.
