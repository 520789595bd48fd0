=========================
Table sharing unit: plan
=========================

The table sharing unit (TSU) sits between the key-extract and action stages of one pipe pair of the switch. Each pipe presents lookups on the west edge and takes the results from the east edge seven ``clk`` cycles later, whatever table it reads. The block holds ``HOT_TABLES`` hot tables of 256 entries, mirrored so that each pipe reads its own copy, and one cold table of 1,024 entries stored once in four banks. With four hot tables a pipe gets four hot results per cycle and a cold result in alternate cycles, less the slots it gives up for commits.

Tables are loaded by a batch updater. Software stages up to 128 entries over AHB-Lite on ``hclk``, and the updater then asks both pipes for a commit window and writes all replicas of the staged entries inside it, so no lookup sees part of a batch. The block is built flat, as one level (``tsu``), on ASAP7 at 1.45 GHz. It is kept flat because the two hardest paths, the cold lookup and the mirrored hot write, cross both halves in each cycle, and partition ports would sit on exactly those paths.

Port and register behaviour is specified in "Table sharing unit: ports and registers". This plan covers how the design meets it.

Lookup pipeline
===============

All lookups take the same seven stages. S1 registers the request at the end of the cycle in which it is presented, and S7 drives the east pins. The result is therefore seen in the seventh cycle after the request.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Stage
     - Hot lookup
     - Cold lookup
     - Placed in
   * - S1
     - Request registered
     - Request registered, phase checked
     - West band, in the pipe's half
   * - S2
     - Index in the table's address register
     - Index through the request crossbar into the bank's address register
     - Table channel, or the bank's channel in the centre row
   * - S3
     - SRAM read (the address is sampled at this edge)
     - SRAM read
     - Macros
   * - S4
     - Read data registered
     - Read data registered
     - Mouth of the channel
   * - S5
     - Data carried to the east band
     - Return crossbar picks the bank that the pipe read
     - East band, pipe's half
   * - S6
     - Syndrome and error position registered with the data
     - Same
     - East band
   * - S7
     - Correction, flags and live mask, result registered
     - Same
     - East band, against the pins

Cold bank b holds the entries whose index bits 9:8 equal b, at row index[7:0]. The mapping is fixed and does not depend on any register. Because all four banks sit in the centre row, a cold read from any bank travels the same distance to either pipe, and a remote lookup (banks 2 and 3 for pipe 0, banks 0 and 1 for pipe 1) costs no more wire than a local one.

The cold phase keeps the crossbars free of conflicts. ``cold_phase`` is low in the first cycle in which ``lookup_ready`` is high and toggles in each cycle after that. Pipe 0 may issue a cold lookup only while it is low and pipe 1 only while it is high, so a bank sees at most one read per cycle and neither crossbar ever needs to stall. A cold request in the wrong phase is dropped at S1 and counted. The S5 register of each pipe knows which bank its lookup went to, because the bank number travels down the pipe with the lookup.

SEC-DED and the live mask
=========================

Each 114-bit entry is stored as two 64-bit codewords of an extended Hamming (64,57) code. The clk side encodes both halves when an entry is pushed (the push encoder), and the staging SRAMs and the tables hold codewords only. On the way out the decode is split over two stages to keep margin for the kit update. S6 registers the syndrome and the error position, and S7 corrects the bit and raises the error flag. The code and its outcomes are given bit for bit in "Table sharing unit: ports and registers".

Each table has a live bit. A lookup to a table that is not live still completes on schedule, with valid high, zero data and error low. ECC errors are counted only for lookups to live tables with ECC enabled, so the live bit that masks a result also masks its counts. This keeps the random contents of an unloaded table from saturating the counters, which are per pipe, 32 bits wide and saturating.

Commit window
=============

Normal operation
----------------

Software stages up to 128 entries, each a target (a hot table or the cold table), an index and 114 data bits. Codewords go to the two staging SRAMs, and the targets and indices are kept in flops. A write to COMMIT makes the updater take a snapshot of the pending control values, raise ``commit_valid`` with ``commit_slots`` = N = max(1, staged count), and read its first entries ahead into the write pipeline.

A pipe raises its ``commit_ready`` while ``commit_valid`` is high and keeps it high until the handshake. From the first cycle with its ready high it presents no lookups, up to and including the cycle of ``commit_done``. A ready counts only once it is armed, that is, once the TSU has seen it low since the last handshake or ``clk``-domain reset. A ready left high after one batch therefore cannot open the window of the next. The handshake is the first cycle G in which ``commit_valid`` is high and both readies are high and armed. The readies are ignored after it.

The window is the N slots G to G+N-1. Entry k is written in slot G+k, in push order, and it reaches the SRAMs at the edge at which a lookup presented in that slot would have read them (S3). A hot entry writes the copies of both pipes at the same edge, across the full height of the block. A cold entry writes its one bank. Any lookup presented in a window slot is dropped and counted by the TSU from its window state, whatever the ready of that pipe says. A window write thus always has the SRAM port. ``commit_done`` is high in slot G+N-1 (G+1 when N is 1), and the pipes may present lookups again from the next cycle.

Control token
-------------

A token travels down the pipeline with slot G. Each copy of the ECC-enable and live bits sits beside the logic that reads it and switches at the edge at which the token enters that stage. A lookup from slot G on sees the new values in all stages, and an earlier lookup sees the old ones throughout, even where its decode runs inside the window. Control writes are refused while a commit runs, to keep the snapshot steady under the token. No multicycle exception is placed on these registers, and the ECO has none to re-check.

Cut commits
-----------

A ``clk``-domain reset in any cycle ends a running commit. The entries whose writes reached the SRAMs before the reset stay in the tables, later ones are not written, and the staging buffer is emptied. STATUS records the cut on the ``hclk`` side, and software must stage and commit the whole batch again. A pipe that holds its ready releases its slots when ``lookup_ready`` falls.

The handshake and the pipeline are model-checked. "Commit protocol model check" states what was proved, the sizes checked and what the models leave out.

Control port and crossings
==========================

The AHB-Lite slave runs on ``hclk`` in the north-west corner, under its pins. STATUS and CONFIG are ``hclk``-domain registers and answer with no wait states. STATUS holds the live in-reset bit, the sticky reset-seen and commit-cut bits, and the commit-running bit, and software can read it while the ``clk`` domain is in reset. The other registers are in the ``clk`` domain.

An access to a ``clk``-domain register crosses by a four-phase request and acknowledge handshake, with two-flop synchronizers on both sides. The held address, write data and write flag have no reset. The clk side captures them once, when the synchronized request rises, and ``ahb_hreadyout`` stays low until the acknowledge returns. After an ``hclk`` reset a new request waits until the synchronized acknowledge is low. The slave's reset acts two ``hclk`` edges after ``hresetn`` falls, and an edge in between can still raise a request with whatever a master in reset drives, so the request that the ``clk`` side sees is gated by ``hresetn`` and by the synchronized reset. A transfer cut by an ``hclk`` reset is therefore performed as issued or not at all. The gate came with the AHB slave fix (ahb_fix/), which ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2`` carry and the frozen RTL lacks.

Each reset is asynchronous at its port and reaches its domain through a two-flop synchronizer. All flops take a synchronous reset from that output, because ASAP7 has no scan flop with an asynchronous reset. A ``clk``-domain reset flushes the pipeline, cuts a commit, clears the staging, control and counter state, disarms both readies and holds ``lookup_ready`` low. An ``hclk``-domain reset abandons the AHB transfer in progress and clears STATUS, and leaves lookups and a running commit alone.

Two details keep a reset of one domain from leaking into the other:

* The ``clk``-domain reset is stretched to at least 32 ``clk`` cycles (22 ns, eleven ``hclk`` cycles), so a reset of any width is seen by the ``hclk`` side and sets STATUS. After the stretch the clk side ignores the crossing request until it has seen it low. This keeps a request that was answered with ERROR during the reset from being performed later. The clk domain accepts lookups at least 34 cycles after ``rst_n`` rises.
* The slave keeps a small address-phase register outside the synchronized reset. It has no reset and samples ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, the address, the write flag and the size in each ``hclk`` cycle. A transfer whose address phase falls while the slave is still in reset has its data phase held with ``ahb_hreadyout`` low, and it is performed when the slave leaves reset. AHB-Lite masters drive IDLE during reset, which leaves the register empty until the first real transfer.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 18

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Hot copies (2 pipes x 4 tables x 2 halves)
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
   * - Cold banks (4 banks x 2 halves)
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
   * - Staged data (2 halves)
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6

The 26 macros cover 17,576 um2. Each sits behind a wrapper (``tsu_sram_256x64``, ``tsu_sram_128x64``). Simulation uses the project's own behavioural models in sim/, because the 256x64 model in the kit ORs a write into the stored word and the 128x64 has no model. Both macros come with a typical-only Liberty view (218 ps clock to output, 50 ps setup and hold), and any figure that runs through them is an estimate. The read-data registers load only in the cycle after a read, so that whatever an idle or writing SRAM drives never reaches a result.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 12 44

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - Checked at
   * - ``func``
     - 690 ps
     - 2 ns
     - 0
     - SS (0.63 V, 100 C) and FF, setup and hold
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - SS and FF, setup and hold

``clk`` and ``hclk`` are asynchronous. Uncertainty is 20 ps for setup and 8 ps for hold in both modes. OCV is applied as a 5% derate on cells and nets, and as 10% on the SRAMs because their only view is typical. Paths between the two clocks end in a synchronizer or in a register that loads only after a synchronized request. They are bounded to one ``clk`` period with no hold check. The two reset ports are bounded the same way.

``clk`` enters at the centre of the west edge and has one tree, routed on M4 to M7. The SRAM clock pins hang on the register tree rather than on a separate macro tree, which lets an SRAM and its address and read-data registers share most of their clock path. The port registers on the west and east edges are balanced to within 30 ps of the mean arrival, because the port budgets count from that arrival. ``hclk`` enters on the north edge and has a small tree in the north-west corner.

Clock gates are inferred by synthesis from the register enables. A gated register is written with its reset ahead of its enable, so the reset is part of the gate's enable and a gated counter or staging register clears in reset. The test enable of the gates is tied to ``scan_en``. Stage data registers are gated by the stage's valid, and the staged-address groups, counters and control registers by their write enables. Flops, clock gates and clock buffers are LVT.

Test
====

The design is full scan with sixteen chains. Chains 0 to 14 hold the ``clk``-domain flops and chain 15 the ``hclk``-domain flops, and no chain mixes clocks. The RTL carries ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` with the outputs tied low. Plain flops are swapped for scan flops of the same drive and Vt after the floorplan, and the chains are stitched by location after the first global placement. The clk flops are split into fifteen strips of equal count from west to east, and each chain runs north in its strip and back south to bring both ends near the scan pins on the south edge. A synchronizer's first stage is always stitched directly before its second stage, so no chain ends on a first stage.

The flow's SDC leaves ``scan_en`` free to let placement and repair see the shift paths and pad them for hold. Only the two sign-off modes hold it, by case analysis, at 0 in ``func`` and 1 in ``shift``.

Floorplan
=========

The die is a 1.6:1 rectangle, long side east-west, and the core is derived from it with a margin of 2.16 um (eight rows) on each side. The core is sized for 62% utilization of cells, taps and macros:

   core area = (standard-cell area + 17,576 um2) / 0.62

The estimate before synthesis was 5,000 um2 of standard cells. The outline is frozen with the RTL at the die that the synthesis with clock gates (run r03) gives: 4,668 um2 of cells, 695 um2 more for the scan flops and 9,504 taps and end caps come to a core of 245.808 x 152.010 um (37,365 um2) and a die of 250.128 x 156.330 um, at 62.1% utilization.

The arrangement follows the data flow, from west to east, with pipe 0 in the north half and pipe 1 in the south half::

                   ahb_*, hclk, hresetn
                +------------+-----------------------------------------+----------+
                | AHB slave  |   T0|c|T0  T1|c|T1  T2|c|T2  T3|c|T3    |          |
   p0_req_*     | ingress 0  |             pipe 0 hot row              |          | p0_rsp_*
                |            |     - - - - - - channel - - - - - -     |          |
   commit_*,    |  staging   |   B0|c|B0  B1|c|B1  B2|c|B2  B3|c|B3    |   east   |
   clk, rst_n   |  updater   |                cold row                 |   band   |
                |            |     - - - - - - channel - - - - - -     | S5 to S7 |
   p1_req_*     | ingress 1  |   T0|c|T0  T1|c|T1  T2|c|T2  T3|c|T3    |          | p1_rsp_*
                |            |             pipe 1 hot row              |          |
                +------------+-----------------------------------------+----------+
                  west band                 scan_*

Tn and Bn are the two halves of hot table n and cold bank n, and c is the 12 um channel between them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Contents
     - Size
   * - North hot row
     - The pipe 0 copies of tables 0 to 3, each a face-to-face pair (low half MY, high half R0) around a 12 um channel with the address, write-data and hold-buffer cells. Read-data registers at the mouth of the channel.
     - 42 um tall, against the north core edge
   * - Centre row
     - Cold banks 0 to 3 from west to east, upright, as four pairs like the hot tables. The bank channels hold the request crossbar and bank registers.
     - 42 um tall, centred on the half line
   * - South hot row
     - The pipe 1 copies, arranged as the north row
     - 42 um tall, against the south core edge
   * - West band
     - S1 of both pipes (pipe 0 north, pipe 1 south), the updater and push encoder, the two staging SRAMs on the west edge at the centre with a 6.48 um gap for the commit and clock pins, the AHB slave and crossing in the north-west corner
     - About 25 um wide
   * - East band
     - S5 to S7 and the ten decoders of each pipe, output registers in a column against the pins
     - About 30 um wide

No macro is rotated. ASAP7 is a FinFET process, whose SRAM bit cells can only be built with the fins in one direction, and R90 and R270 are not legal. The macros carry a 1.08 um halo, which leaves 9.8 um of rows in each 12 um table channel, about 1,520 um of row length per channel.

The rows fit with little to spare. Across the core, four pairs take 4 x (2 x 16.72 + 12) = 181.8 um, and with the two bands the core must be at least 236.8 um wide. The core is 245.8 um wide, so the pairs are spread with about 3 um between them. Down the core, three rows take 126 um out of 152.0 um, which leaves 26.0 um for the two horizontal channels, 13.0 um each. These channels take the hot read-data registers and the repeaters of the east-west buses, which run over the macros on M5 to M7 (the macros block M1 to M4). With fewer hot tables the hot rows get shorter, but the cold row still sets the width. Note that the rows set a floor under the die. Below about 3,900 um2 of standard cells the core can no longer hold them at 62%, and the die stays at 241.1 x 150.7 um with a lower utilization.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West, north half
     - ``p0_req_*``
     - M4, M6
     - 47
   * - West, centre
     - ``commit_*``, ``cold_phase``, ``lookup_ready``, ``clk``, ``rst_n``
     - M4, M6
     - 16
   * - West, south half
     - ``p1_req_*``
     - M4, M6
     - 47
   * - East, north half
     - ``p0_rsp_*``
     - M4, M6
     - 580
   * - East, south half
     - ``p1_rsp_*``
     - M4, M6
     - 580
   * - North, above the west band
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5, M7
     - 95
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - 33

The east edge carries the results in the action stages' bit order. Each half runs from north to south with hot table 0 (valid, error, then data bits 0 to 113), the other hot tables in turn, and then the cold result (valid, error, data). Pins alternate between M4 and M6. On the frozen outline the result pins have 150.0 um between their 1 um keep-outs at the core's north and south edges, which is 3,125 M4 tracks at 48 nm and 2,344 M6 tracks at 64 nm. The 580 pins on each layer take one track in 5.4 on M4 and one in 4.0 on M6, so the 1,160 result pins fit with room left for pin access.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - Rails along the cell rows
     - 0.018 on each row
   * - M5
     - Straps across the macros' horizontal M4 supply stripes, joined to them by a macro grid
     - 0.12 at 5.4
   * - M6
     - Straps
     - 0.288 at 5.4
   * - M7
     - Straps
     - 0.544 at 10.8
   * - M8, M9
     - Mesh, with the block's supply pins on M9
     - 1.6 at 21.6

Signals use M1 to M7, and M8 and M9 carry power only. With the cold banks upright, the M5 straps cross the M4 supply stripes of all 26 macros, about three VDD and VSS pairs per macro. The flow sets a resistance for M8 and M9 before the grid is built, because the kit gives them none and the drop analysis stops without it.

Static IR is judged per rail (VDD drop and VSS rise) at 2.5% of the supply, from the block's M9 pins, with each SRAM counted at 4 mW. In a hierarchy the limit would be shared out between the levels, because their drops add. The TSU is one flat level, so it takes the whole 2.5% at its supply pins, and chip integration must budget the drop above them.

Timing budgets
==============

All figures are at SS, 0.63 V, 100 C, on the 690 ps ``clk`` period or the 2 ns ``hclk`` period, with 20 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - West pin to S1
     - 690 - 250 - 20 = 420 ps, less setup and skew
   * - S7 to east pin
     - 690 - 275 - 20 = 395 ps, including clock to output
   * - Commit, ``cold_phase``, ``lookup_ready``
     - 690 - 345 - 20 = 325 ps, in and out
   * - AHB-Lite
     - 2000 - 1100 - 20 = 880 ps, in and out
   * - S1 to S2, S4 to S5, write bus
     - Wire stages of 170 to 230 um (west band to the far channels, channel mouths to the east band), each within one buffered hop of 240 um
   * - S2 to S3
     - SRAM setup 50 ps x 1.10 = 55 ps, leaving 615 ps for clock to output and the channel wire
   * - S3 to S4
     - SRAM clock to output 218 ps x 1.10 = 240 ps, leaving 430 ps for the wire to the channel mouth, setup and skew
   * - S5 to S6
     - Return crossbar, syndrome and error position, about nine levels
   * - S6 to S7
     - Correction, flags and live mask, then the result register at the pins

Before the RTL is frozen, placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must show no path worse than -35 ps (5% of the period).

Kit-update margins
------------------

The kit update reaches the design through the ECO, and the latency leaves no room for another stage. The frozen design must therefore carry the margin for it. The added wire capacitance (8% on M2 to M5, 5% on M6 and M7) costs a 240 um buffered hop less than 10 ps. Swapping XOR2 and XNOR2 at xp5 and x1 for x2 costs 7 to 9 ps a level. A syndrome bit is a five-level XOR tree and the overall parity a six-level one. A decode stage can thus lose about 54 ps, and the push encoder about the same. The plan keeps about 35 ps of setup margin on the wire stages (S1 to S2, S4 to S5 and the write bus), which also covers the detours of rerouted nets, and about 60 ps on the decoder stages and the push encoder.

The ECO must also leave at least 95% of the standard cells where they were. The x2 XOR2 and XNOR2 cells are one site narrower than the x1 cells (0.594 um against 0.648 um), so each x1 cell becomes an x2 at its own origin. Synthesis already bars the fractional drives (xp5 and x1p5), so no swap needs more room than the cell had. SLVT flops, latches and clock gates are banned by the update too, but the design uses none, since flops and clock gates are LVT.

Placement keeps no reserve of its own for the swaps. flow/place.tcl places at one global density of 0.70 with no padding and no region, and the free sites (about a third of the core) lie where the placer leaves them. The ECO of run r06 showed that this is enough: none of the 516 swaps needed a move and no other cell was displaced.

Kit-update ECO
==============

The kit update is taken by an ECO on the frozen routed database, as ``make eco``. It never edits the frozen RTL or the frozen scripts, so ``make finish`` still builds the frozen database, and the ECO starts from it.

Updated kit
-----------

``make kit`` writes the updated kit into build/kit/ from the installed platform, and nothing of it is committed. The banned cells are found in the Liberty, not typed in. In the SLVT sequential library a cell is banned if it has a flip-flop or latch group or is an integrated clock gate. In every other library a cell is banned if it has two inputs, one output whose function is the exclusive OR or its complement, and a name with the drive xp5 or x1. That gives 45 cells (33 SLVT sequential cells and 12 XOR2 and XNOR2 cells), listed in build/kit/banned_cells.txt.

The banned cells are marked ``dont_use`` in a copy of every Liberty file that the flow and the sign-off read, at SS, TT and FF. They are not removed, because the ECO has to read and time the frozen database, which still holds 516 of them, before it swaps them. The LEF stays as installed. The ECO's own check counts banned instances in the final database, and that count must be zero.

Wire capacitance per unit length rises by 8% on M2 to M5 and by 5% on M6 and M7. The kit update scales the capacitance of those layers' ``set_layer_rc`` lines in the placement RC. The ``set_wire_rc`` lines are averages over all layers rather than a layer's term, so they are left alone, and estimates made before global routing do not see the update (the ECO never uses them). In the extraction rules, the kit update scales the coupling and fringe columns of every OVER, UNDER, OVER-UNDER and DIAGUNDER table of those layers, and leaves distances, widths, resistance and the RESOVER tables alone. A row of a Metal N section is charged to the wire on layer N, so a term between two layers takes the factor of its section's own layer, and scaling the other layer's rows too would count the update twice.

``make kit-check`` extracts the frozen design's routed nets once with the platform's rules and once with the updated ones, and groups the nets by the layer that carries at least 90% of their wire. The rest may lie on layers scaled by 1.00 to 1.08, so each group is allowed 0.008 around its factor.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Capacitance ratio
   * - M2
     - 3,773
     - 1.0798
   * - M3
     - 1,940
     - 1.0800
   * - M4
     - 957
     - 1.0800
   * - M5
     - 201
     - 1.0796
   * - M6
     - 358
     - 1.0517
   * - M7
     - 16
     - 1.0515

The check fails on the platform's own files (``make kit-check-bad``).

ECO steps
---------

flow/eco.tcl runs the steps below on the frozen routed database and saves a database after each (build/tsu_eco/steps/). It reads the updated Liberty and placement RC, and every timing step uses parasitics extracted with the updated rules.

#. Remove the fill, and time the frozen layout on the updated kit.
#. Count and list the banned instances, and swap each for its nearest legal equivalent: the cell with the same pins and output function, the same Vt and the smallest drive above its own. That is x2 for every XOR2x1 and XNOR2x1.
#. Legalize with every unchanged cell locked.
#. Route again, globally and in detail, every net whose pins changed or moved. The x2 cells have their pins elsewhere in the footprint, so timing on the old wires would be wrong.
#. Extract, time, and repair setup and hold at SS and FF on the updated wires, with the flow's SDC (which covers the shift paths, as in the frozen flow). Repair may size cells and add buffers, but swaps no pins, clones no gates and removes no buffers, so the netlist keeps its structure.
#. Legalize with every unchanged cell locked, and route again the nets whose pins changed or moved.

flow/eco_finish.tcl then refills and writes the final database, DEF and netlist, and the GDS is merged as for the frozen design. ``make eco-report`` extracts and times the result in all three modes. The ECO routes before the first timing because the swapped cells' nets are open on their old wires, and extraction refuses them.

The ECO's constraints are the frozen design's, unchanged. They hold no multicycle path, on the ECC-enable and table-mode registers or elsewhere, and checks/sdc_exceptions.py fails on any multicycle path without its setup and hold multipliers, its written reason and the enable that it relies on.

Retention
---------

An instance of the frozen database counts as retained only if the ECO database holds an instance of its name at the same origin and orientation. A resized cell at its own origin and orientation counts as retained, and a moved or removed one does not. Fill cells are left out of both counts, since the ECO removes the fill and places it again around the changed cells. Tap cells count as standard cells. Macros are held separately: each must keep its master, origin and orientation and stay fixed. checks/retention.py and checks/macros_frozen.py apply these definitions.

Release 1.1: uncorrectable-table flags
======================================

Firmware that sees a pipe's UNCORRECTABLE counter move cannot tell which table holds the bad entry, so it reloads every table. Release 1.1 adds P0_UNCORRECTABLE_TABLES (0x070) and P1_UNCORRECTABLE_TABLES (0x074), one flag per table and pipe, as doc/interface.rst describes them. The change is taken as a functional ECO on the released layout (``tsu_eco``), the way it would be taken after tape-out. The frozen design and the kit-update ECO stay as they are and keep their sign-off.

The change
----------

Each pipe's result stage already forms the uncorrectable bits of its S7 results, and their sum feeds the UNCORRECTABLE counter two cycles later. The five flags of a pipe stand beside them, in ``tsu_result_stage``, and each is set by the OR of its table's two half-word bits, so a flag sees exactly what the counter counts, whatever the counter does in that cycle. The register block decodes a write to 0x070 or 0x074 into five clear bits for that pipe and reads the flags through its read mux. The clear and the read each cross the block in one ``clk`` cycle, as the counters' own step does. The AHB slave's list of ``clk``-domain words gains words 28 and 29, because without them both addresses end with ERROR on the ``hclk`` side and never cross.

The flags stay at the result stage rather than beside the counters, because the per-table bits would otherwise need a pipeline of their own across the block (20 flops instead of 10). The flags have no enable, so synthesis puts them on the ungated clock, and no counter's clock gate can swallow a clear. A set wins over a clear in the same cycle, and only a write of 1 and the ``clk``-domain reset clear a flag.

The patch set
-------------

The released RTL, testbench and model stay in rtl/, tb/ and model/ unchanged. The change is a set of unified diffs in eco/ (rtl.patch, bench.patch and model.patch), and ``make eco2-sources`` applies them, in name order, to a copy in build/tsu_eco2/src with file lists that name the copy, followed by the AHB slave fix in ahb_fix/ (rtl.patch and bench.patch). The ECO therefore carries both changes. eco/design.json is the patched design's description for sign-off, and signoff/tsu_eco2.toml its configuration, with the locked limits of the frozen design.

Deriving the netlist change
---------------------------

No tool computes the patch, so it is derived by script, and no netlist is edited by hand.

#. The patched RTL goes through the frozen design's own synthesis script (``make eco2-synth``). Register names follow the RTL, so every unchanged register keeps its name.
#. flow/eco2_patch.py reads both synthesis netlists and compares every endpoint (register data, clock-gate enables, macro inputs and output ports) by simulating both from the same random register, port and macro values, 8 rounds of 65,536 patterns. A register whose next state differs in any pattern is changed, and a register that only the patched netlist holds is new. A change that only a rare pattern shows is missed, such as the AHB slave fix's STATUS read right behind a STATUS write, which needs some thirty port and register bits at once. The make rule names such registers (the two read data bits of STATUS bits 1 and 2), and the equivalence check of the finished netlist finds any that is left out.
#. The script takes the changed and new registers' fan-in cones from the patched netlist, up to registers, macros and ports, and writes them as a patch for the layout (build/tsu_eco2/patch/patch.tcl). The cones' gates get new names, the registers keep theirs.
#. The ECO stage removes the cells that the old cones leave without a load.

The simulation only decides what to copy. The equivalence proof of the ECO netlist against the patched RTL decides whether the copy is right, and the same proof against the released RTL must fail.

ECO steps
---------

flow/eco2.tcl runs on the final database of ``tsu_eco`` with the updated kit, and saves a database after each step (build/tsu_eco2/steps/).

#. Remove the fill, and time the start layout.
#. Add the cone cells and the new registers, connect the changed registers' data pins to their new cones, and sweep the old cones. New registers are the LVT scan flop ``SDFHx1``.
#. Place each new cell at the mean of the placed cells on its nets, then legalize with every unchanged cell locked.
#. Connect each new register's clock to the leaf net of the nearest flop on an ungated ``clk`` branch, and its scan enable to the nearest flop's.
#. Stitch each pipe's five flags, in name order, into the nearest ``clk`` chain between a flop and its successor, and trace the chain table again from the scan inputs (build/tsu_eco2/reports/scan_chains.txt).
#. Route every net whose pins changed, extract with the updated rules and time.
#. Repair setup to a margin of 40 ps and hold to 5 ps, at SS and FF with the flow's SDC, which covers both modes. The copied cones come sized for synthesis' short-wire estimate, and the flag paths cross the block, so they need the larger setup margin. Every older path already has more.
#. Legalize, route the changed nets again, refill, and merge the GDS.

The sign-off's ``frozen`` check compares the result with ``tsu_eco``'s final DEF and keeps ports, pins, pin order, outline, placement and clock tree. The added flags are new clock sinks and the sweep removes cells, so both stand by name in the ``except`` list of signoff/tsu_eco2_frozen.toml, which flow/eco2_frozen.py writes from the ECO's log (build/tsu_eco2/reports/eco2_cells.txt). ``make eco2-frozen-check`` fails if the two differ. ``logic`` is left out, because new registers cannot pass it, and the equivalence proof stands for it. Retention is defined as for the kit-update ECO, against ``tsu_eco``.


Release 1.2: 1.6 GHz speed grade
================================

The switch's faster bin runs its pipelines at 1.6 GHz. Release 1.2 adds a speed grade for it, ``tsu_1600``, with release 1.1's function in exactly the footprint of the 1.45 GHz block: the same ports, pins, pin order, outline, macro places and M9 supply pins. Chip integration can then drop either grade into the same slot. The grade is a new layout from synthesis to GDS on the updated kit, so no banned cell is ever placed and no margin for a kit change is kept. ``tsu``, ``tsu_eco`` and ``tsu_eco2`` keep their inputs and their sign-off.

Sources and constraints
-----------------------

The sources are release 1.1's patched copy. make copies it to build/tsu_1600/src and applies the grade's own patches from grade/ on top. Placed timing showed no need for an RTL change (run r10), so grade/ holds no patch and the grade's RTL is release 1.1's. The bench is release 1.1's, and the grade's design description (grade/design.json) keeps every one of its runs, with ``clk`` at 625 ps. The bench's 1 ps time step turns that into 626 ps, inside the sign-off's 1% tolerance.

The grade's constraints are generated from the released files. flow/grade.mk sets the ``clk`` period and the three crossing and reset bounds, which are one ``clk`` period, to 625 ps, and fails if any other line changes or a 690 is left. The port budgets therefore stay those of the specification. Nothing makes the neighbouring stages or the chip's wires faster, so the block takes the whole cut of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path at SS, 0.63 V, 100 C
     - Budget at 625 ps
   * - West pin to S1
     - 625 - 250 - 20 = 355 ps, less setup and skew
   * - S7 to east pin
     - 625 - 275 - 20 = 330 ps, including clock to output
   * - Commit, ``cold_phase``, ``lookup_ready``
     - 625 - 345 - 20 = 260 ps, in and out
   * - AHB-Lite
     - 2000 - 1100 - 20 = 880 ps, unchanged
   * - S3 to S4
     - 625 - 240 (SRAM clock to output with the 10% derate) - 20 = 365 ps for wire, setup and skew
   * - S5 to S6
     - ``tsu_eco2``'s decoder paths had +62 ps at 690 ps, so about -3 ps at 625 ps as placed there
   * - S6 to S7 with the flags
     - +40 ps at 690 ps as the ECO placed them, about -25 ps at 625 ps

At the first placement, before setup repair, the decoder stages had +1.8 ps and the flags +9.0 ps, because the flags now sit in the result stage with the cells they read. The worst port path was an east result at -2.3 ps. Repair took the placed design to +32.3 ps, inside 5% of the period, so no part of the parity or syndrome had to move between S5 and S6.

Synthesis and timing
--------------------

Synthesis reads the updated kit's Liberty with the banned cells barred (tools/synth_grade.tcl). Leakier flavours are priced at half the released figure, so SLVT can take the cells that the shorter period needs, within the 25% limit. Flops, latches and clock gates stay LVT, since the kit bans their SLVT masters. Synthesis keeps the 5% late derate, which here stands for the wires that placement adds. The first synthesis gave 28,485 cells, which by the ratio of run r03 predicts about 48,800 placed instances. The grade's flow (flow/grade/) follows the released one, with the updated kit's Liberty, placement RC and extraction rules at every step. It repairs setup once more at placement, aims repair at a 20 ps margin in place of 60, and ends with a scripted repair of the routed database on extracted wires (flow/grade/eco.tcl).

Power and grid
--------------

Each SRAM is counted at 4.42 mW, its 4 mW at 690 ps scaled by 690/625. ``tsu_eco2``'s logic drew 119.3 mW, and scaled by 690/625 that gives 131.7 mW, so the grade draws about 26 x 4.42 + 131.7 = 246.6 mW before upsizing, against 223.3 mW at 1.45 GHz. On the released grid the drop scales to 2.26% x 250 / 223.3 = 2.53%, over the 2.5% limit. The first layout measured 247.5 mW, 2.49% on VDD and 2.34% on VSS (run r10).

The drop map of that layout peaked at the two staging SRAMs in the west band and along the north edge. The grid below M9 is strengthened there, with the M9 supply pins left where the 1.45 GHz block has them. One M7 pair runs under the first M9 pins over the staging SRAMs, two M8 pairs cross both staging SRAMs, and one M8 pair runs along the north edge above the last row of the 21.6 um mesh. M8 carries no signal, so its pairs cost no routing. The drop fell to 1.55% on VDD and 1.65% on VSS (run r11). The reasoning behind each pair is in that run's record. The chip's own drop above the pins grows with the grade's current, so the integration notes give the grade's power and its current per rail.

Footprint and test
------------------

The floorplan script is the released one. Its die, macros and pins depend only on the settings and the ports, so they come out as in the 1.45 GHz block. The sign-off's ``frozen`` check holds ports, pins, pin order and outline to ``tsu_eco2``'s final DEF. ``make grade-footprint`` holds the macros (master, origin, orientation, FIXED) and every M9 supply pin shape to the same DEF. The sixteen scan chains are stitched by location in this layout, no chain mixes clocks, and ``make grade-scan-sim`` shifts through every chain against the table traced from the grade's netlist.

Release 1.3: spare cells and a metal-only change
================================================

A change after tape-out should cost metal masks only. Release 1.3 gives the grade a second revision that is ready for such changes, and takes the first one on it as ``tsu_1600_meco``. ``tsu``, ``tsu_eco`` and ``tsu_eco2`` do not change, and release 1.2's grade stays buildable from its release commit.

Metal revision
--------------

CONFIG bits 7:4 carry a metal revision, 0 on the base. Each bit comes from ``tsu_revision_bit``, which instantiates a TIEHIx1 and a TIELOx1 and reads the TIELO while its parameter is 0. Synthesis keeps both cells and their nets (``set_dont_touch``), and the read logic stands in the base, so a new revision is one rewire from a TIELO to the TIEHI beside it. The spare stage fixes each pair side by side in the north-west corner, next to the AHB slave's read data registers. Simulation takes the cells from sim/tie_cells.v, the equivalence reference from the kit's Liberty and the register proof from a stub.

Spare clusters
--------------

A cluster holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one AND2x2 and one OR2x2 in LVT, tied through its own TIEHIx1 and TIELOx1, 14 cells in one row with open outputs. It holds no flop, because the scan swap, the chain stitching and the register proof take every flop as a scanned register, so a sequential change needs base layers. flow/grade/spares.tcl runs after the grid and before global placement. It reads the rows, cut at the macro halos, and counts the standard-cell area of each tile of about 20 um. A cluster goes into a tile each time the count passes 400 um2, or 200 um2 in the east band and the north-west corner, where the result registers and the AHB slave sit. Clusters are then added where a row lies more than 20 um from every cluster, the farthest first, and the 0.86 um gaps between the halves of each hot table are closed to placement, since no cluster fits there. The clusters are FIRM (written as FIXED) and ``dont_touch``, so no later step moves, resizes or buffers them.

Timing room for the change
--------------------------

The change sits at the D input of the ten S7 error registers, which need at least 50 ps of setup slack at SS in the base. Placed freely, they lay up to 80 um from their valid registers, whose D carries the late reset. Each pipe's five error and five valid registers are therefore held in an inclusive region of 5.4 um at the east edge beside their outputs, with a cluster of their own. The layout stages time the ten error registers with 50 ps more setup uncertainty than the constraints give, which the sign-off does not read.

The change
----------

D_new = D_old OR (D of the S7 valid register AND NOT live), where both D nets already carry the reset and NOT live is the live snapshot register's QN. flow/meco.tcl takes, for each error register, the AND2 and the OR2 of the nearest cluster that has both, and a BUFx2 beside the snapshot register, so that QN, which also starts the late accept paths, sees only one more input. It moves revision bit 0's readers to its TIEHI, removes the wires of every net whose pins changed and routes them again incrementally.

The same change carries the AHB slave fix in eight more spare cells. STATUS read data bits 1 and 2 take the sticky registers' own D nets, which already hold a write's clears with a set winning: bit 1 becomes D AND (NOT ``clk_reset_seen`` OR its D), and bit 2 D AND (NOT ``commit_cut`` OR its D OR ``ahb_haddr[2]``), the last term keeping a CONFIG read as it was. These use an INVx2, two NOR2x1, the OR2x2, the AOI22x1 and the other INVx2 of the cluster nearest the read data registers. The request's first synchronizer stage takes NOR2(NAND2(request, ``hresetn``), ``hclk_reset``) from the cluster nearest that stage, with ``hclk_reset`` from the QN of the reset synchronizer's last stage. It adds, removes, moves and resizes no cell and stops if any cell moved. The locked limits hold base layers, clock tree, ports, pins, pin order and outline to the grade's final DEF.

Release 1.4: two-table derivative
=================================

The specification accepts 2 to 4 hot tables. ``tsu_h2`` is the block with two, in an outline of its own, at 690 ps on the updated kit. Its sources are release 1.1's patched RTL with the grade's revision patch and the metal change's patches, the AHB slave fix among them, then the derivative's own patches in h2/. The RTL patch adds a top module ``tsu_h2`` that only instantiates ``tsu`` with ``HOT_TABLES`` = 2 as ``u_tsu``, and sets the metal revision back to 0, so CONFIG reads 0x02. Synthesis, the equivalence check, the sign-off's design and the bench all take ``tsu_h2`` as the top, and no tool overrides a parameter. The released levels keep their sources and layouts.

Size
----

The plan expected about 19,000 synthesized cells and 37,000 placed instances, taking ``tsu``'s 9,600 taps as they were. The first synthesis (run r20) gives 20,368 cells, and the routed design of run r21 33,898 placed instances. The cells come within 7% of the estimate. The taps do not, because end caps come two to a row segment and the macro rows here sit against the core edges. The floorplan cuts its rows into 2,138 segments and places 5,195 taps, where ``tsu``'s three macro rows cut 4,443 segments and take 9,504. The spare clusters add 1,078 cells. The planned size of ``tsu_h2`` is therefore about 20,000 synthesized cells and 34,000 placed instances, and the project's size check holds the routed design to 1.1 times 37,000 (``make h2-layout-checks``). The locked ``cells`` of 96,000 is twice the specification's 48,000, as for the other levels, and the missing-macro case is left to the floorplan check's macro count and the sign-off's macro list (design review, finding J2).

Floorplan
---------

The 16 large SRAMs are 16.72 x 42.0 um and can't be turned, so the macro rows set the outline. Three rows of 42 um do not fit the core height that 62% would give at 1.6:1, so the tables stand in two rows that follow the pipes::

                   ahb_*, hclk, hresetn
                +------------+---------------------------------------+----------+
                | AHB slave  |  T0|c|T0   B0|c|B0   B1|c|B1   T1|c|T1  |          |
   p0_req_*     | ingress 0  |             pipe 0 row                |          | p0_rsp_*
                |            |                                       |   east   |
   commit_*,    |  staging   |    channel: cold request and return   |   band   |
   clk, rst_n   |  updater   |    crossbars, hot write bus           | S5 to S7 |
                |            |                                       |          |
   p1_req_*     | ingress 1  |  T0|c|T0   B2|c|B2   B3|c|B3   T1|c|T1  |          | p1_rsp_*
                |            |             pipe 1 row                |          |
                +------------+---------------------------------------+----------+
                  west band                 scan_*

Each pipe's row holds its hot tables at the ends and its cold banks between them, so a remote cold lookup crosses only the channel between the rows. Neighbouring pairs stand one halo (1.08 um) apart, because abutting SRAMs would put their M4 blockages 40 nm apart, below the M4 spacing rule, and the router would be left a spacing fault it can't mend between two macros.

The smallest outline follows from the width. A pair takes 2 x 16.72 + 12 = 45.44 um, and a row of four pairs with three gaps 4 x 45.44 + 3 x 1.08 = 185.0 um. With a west band of 25 um for the staging SRAMs and the updater and an east band of 25 um for the action stages, the core must be at least 235.0 um wide. A die of whole rows at 1.6:1 has a height of 4.32 + 0.27 k um and a core width of 2.592 + 0.432 k um for k rows, so k = 538 is the smallest that holds the rows:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 239.328 x 149.580 um, 35,798.7 um2 (8.5% below ``tsu``)
   * - Core
     - 235.008 x 145.260 um, 34,137.3 um2
   * - Channel between the rows
     - 145.26 - 2 x (42.0 + 1.08) = 59.1 um
   * - Utilization at the floorplan
     - 46.9% (3,384 um2 of cells, 502 um2 more for scan flops, 5,195 taps, 11,958 um2 of SRAMs)

The staging SRAMs (2 x 21.6 um and the 6.48 um pin gap) stand in the west band at the centre line, inside the channel's height. The pins keep ``tsu``'s edges and order. The east edge carries 696 result pins on about 143 um, one M4 track in 8.6 and one M6 track in 6.4. flow/macros.tcl finds the SRAMs by name pattern and lays them out in two rows when the level's settings ask for it, and flow/floorplan.tcl reads flow/h2/settings.tcl on top of the block's settings. The released levels' floorplan databases come out byte-identical.

Spare clusters follow release 1.3's rules, with the same script (flow/spares.tcl), and each pipe's three S7 error and three valid registers stand in a column at the east edge with a cluster of their own. The grade's 50 ps of extra setup room on those registers is not kept. The first pass (run r20) placed 73 clusters (1,022 cells), and the north-west corner held four clusters over 957 um2, one per 239 um2, where release 1.3's rule asks for one per 200 um2 and the spare check fails above 220. The tiles carry their count from one to the next, so a small doubled region can end one cluster short. The derivative's settings therefore set ``spare_dense_floor`` to 200 um2, and flow/spares.tcl then adds clusters to the east band and the north-west corner until each holds one per 200 um2 of its own free row area, each at the point of the region farthest from every cluster. Run r21 has 77 clusters and 1,078 cells, 3.18% of the placed instances:

.. list-table::
   :header-rows: 1

   * - Region
     - Standard-cell area
     - Clusters
     - One cluster per
   * - east band (25 um)
     - 3,538 um2
     - 20
     - 177 um2
   * - north-west corner (40 um)
     - 957 um2
     - 5
     - 191 um2
   * - elsewhere
     - 16,060 um2
     - 52
     - 309 um2

No standard cell lies more than 19.3 um from a cluster. The share is above the grade's 2.16% because the derivative has fewer cells over a channel area of the same kind.

Placed timing and freeze
------------------------

Placed with its scan flops and clock gates, at SS with 5% OCV and 20 ps of setup uncertainty, the derivative has a setup WNS of +38.9 ps against 690 ps in run r21 (+42.1 ps in run r20), so it meets the period where up to 5% (34.5 ps) short would have been accepted at placement. The RTL patch h2/rtl.patch and the outline were frozen there. The die is 239.328 x 149.580 um, 35,798.7 um2, and it becomes a goal on ``die_area_um2`` in the locked limits.

Size
====

Placed instances count every standard cell and macro in the routed database except fill and decap cells, taps included. The bottom-up estimate for four hot tables is about 9,000 flops and 20 decoders of about 400 cells, roughly 30,000 synthesized cells, and 45,000 to 55,000 placed instances once hold buffers, repair, the clock trees and taps are added. Two hot tables would take roughly a third off that.

The specification plans about 72,000 placed instances, and ``HOT_TABLES`` is set within 2 to 4 to come nearest it. The first synthesis (run r01) counted 35,719 cells and 51,100 placed instances, and predicted 55,000 to 57,000 after the clock tree and repair, so ``HOT_TABLES`` stays at 4, the largest legal value, and the planned size is corrected to what the design measures. With clock gates (run r03) synthesis gives 28,640 cells and the routed design 49,104 placed instances. Nothing is added to reach a size. The count is taken again at sign-off.

Hierarchy
=========

The TSU is one flat level with no partitions, so flat timing across a hierarchy does not apply.

RTL freeze
==========

The RTL is frozen at commit 76f4b09, which added the two-step sum of the error flags, and the outline with it at 250.128 x 156.330 um (die area 39,103 um2, core 245.808 x 152.010 um). Run r03 on that RTL passed every check of the sign-off command but the record of its figures. A later RTL change needs a reason from a report, a review or a failing test, and the kit-update ECO leaves the frozen RTL and scripts as they are.
