=======================================
Table sharing unit: chip integration
=======================================

The switch holds two instances of the table sharing unit (``tsu``), one for each pipe pair. Each instance takes lookups from its pipes' key-extract stages on its west edge and hands results to their action stages on its east edge. The block is hardened flat on ASAP7, signed off at 1.45 GHz, and handed over as a set of views that the chip reads in place of its layout and netlist. Port behaviour is specified in "Table sharing unit: ports and registers".

The released design is the kit-update ECO (``tsu_eco``), the frozen design with its banned cells swapped and its timing repaired on the updated kit. Figures on this page come from the ECO's layout, its sign-off runs r06 and r07, and ``make views`` on it. Where the frozen design's figure differs, it is given too.

Hand-off views
==============

``make views`` builds and checks the views of both designs: the ECO's from ``build/tsu_eco/final`` on the updated kit into ``build/views/tsu_eco/``, and the frozen design's from ``build/tsu/final`` on the installed kit into ``build/views/tsu/``. The files below are named for the ECO. The Liberty models and the abstract name the cell ``tsu`` in both.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``tsu_eco.gds``
     - The flow's GDS, with the SRAMs as empty cells to be filled from the kit.
   * - ``tsu_eco.lef``
     - Abstract: outline, signal pins, the M9 supply pins and the obstructions described under "Routing over the block".
   * - ``tsu_eco.v``, ``tsu_eco_pg.v``
     - Routed netlist without fill cells, plain and with the ``VDD`` and ``VSS`` connections.
   * - ``tsu_eco_SS.lib``, ``tsu_eco_TT.lib``, ``tsu_eco_FF.lib``
     - Timing model of the functional mode, one corner each, on the updated kit's Liberty and extraction rules.
   * - ``tsu_eco_SS.spef``, ``tsu_eco_TT.spef``, ``tsu_eco_FF.spef``
     - Parasitics of the routed block, extracted with the updated rules in each corner's session.
   * - ``tsu_eco_func.sdc``, ``tsu_eco_shift.sdc``
     - The constraints that the block was signed off with, one file a mode.

``make views`` holds the abstract to the routed DEF (names, directions, layers, sides and shapes of all 1,400 pins, and the outline), each model to the netlist's ports and directions with the arcs at every port, the models' timing to the flat routed block at each corner, and each SDC view to the file it was made from. Each of these checks fails on a spoiled view in ``make views-check-bad``.

Placing the block
=================

The outline is 250.128 x 156.330 um, long side east-west. Both instances are placed R0. The abstract allows no other orientation, and the block was timed and checked in R0 only. The SRAMs inside can't be turned by 90 degrees, and a mirrored instance would swap either the two pipes' halves or the request and result edges.

.. list-table::
   :header-rows: 1
   :widths: 20 42 12 10 16

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span (um from the south-west corner)
   * - West
     - ``p0_req_*`` (north), ``commit_*``, ``cold_phase``, ``lookup_ready``, ``clk`` and ``rst_n`` (centre), ``p1_req_*`` (south)
     - M4, M6
     - 110
     - y 3.660 to 152.652
   * - East
     - ``p0_rsp_*`` (north half), ``p1_rsp_*`` (south half)
     - M4, M6
     - 1,160
     - y 3.228 to 153.104
   * - North
     - ``hclk``, ``hresetn``, ``ahb_*``, above the west band
     - M5, M7
     - 95
     - x 3.276 to 27.036
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``
     - M5, M7
     - 33
     - x 6.876 to 243.276
   * - Over the die
     - ``VDD``, ``VSS``
     - M9
     - 12 + 12 straps
     - see "Power"

Pin counts and spans are read from the routed DEF. ``clk`` enters at y = 77.520 um on M6, with ``rst_n`` beside it.

East-edge bit order
-------------------

The results leave in the action stages' bit order, which flow/pins.tcl writes from the port names. Each half runs from north to south through hot table 0 (valid, error, then data bits 0 to 113), hot tables 1 to 3 in the same way, and then the cold result (valid, error, data bits 0 to 113). Pins alternate between M6 and M4. For example, pipe 0's half starts with ``p0_rsp_hot_valid[0]`` on M6 at y = 153.104 um and ends with ``p0_rsp_cold_data[113]`` on M4 at y = 78.252 um, and pipe 1's half runs from ``p1_rsp_hot_valid[0]`` at y = 78.096 um down to ``p1_rsp_cold_data[113]`` at y = 3.228 um. Pins on one layer are 0.259 um apart, which is one track in 5.4 on M4 and one in 4.0 on M6.

Routing over the block
----------------------

The abstract closes M1 to M8 over the whole outline, the 2.16 um margin around the core included, because the block's pin wires run through that margin. Each signal pin keeps an opening of one track pitch of its layer around its shape, through which the chip's router reaches it from outside the edge. M9 is open only along the supply straps, from edge to edge. Chip wires therefore cross the block on M9 supply straps alone.

The block keeps its own cells 2.16 um inside its edge, and a placement halo of the same 2.16 um is suggested around each instance. The obstructions reach the outline on every layer, without the half spacing that a standard cell keeps inside its own boundary, so a chip cell that abuts the outline could break a spacing rule against them. The halo also leaves the chip's router room beside the 1,160 result pins.

Power
=====

The block's grid runs from rails on M1 and M2 through straps on M5, M6 and M7 to a mesh on M8 and M9 (flow/pdn.tcl). Its supply pins are its M9 straps, 1.6 um wide and 21.6 um apart, running from y = 2.151 to 154.179 um.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Net
     - Straps (x in um from the block's west edge)
     - Count
   * - ``VDD``
     - 8.56 + 21.6 k to 10.16 + 21.6 k
     - 12 (k = 0 to 11)
   * - ``VSS``
     - 5.36 + 21.6 k to 6.96 + 21.6 k
     - 12 (k = 0 to 11)

The chip's M9 straps must lie exactly on these, at the same width, and run on across the block's north and south edges. Each instance is therefore placed at an x where the chip's M9 pitch of 21.6 um meets its straps. The chip's M8 stops at the block's edges, because the block's own M8 mesh fills the outline.

Static drop
-----------

With ideal supplies on its 24 M9 straps, the block's own static drop is 2.26% on ``VDD`` (15.8 mV of 0.7 V) and 2.12% on ``VSS`` (14.8 mV), both at the west staging SRAM, with each SRAM counted at 4 mW (sign-off runs r06 and r07, against a limit of 2.5%; the frozen design's figures are the same). Drops of the levels add, so the chip's grid down to the block's M9 pins is left the difference: at most 0.24% (1.7 mV) on ``VDD`` and 0.38% (2.7 mV) on ``VSS``, if every cell in the block is to stay within 2.5%. Run r07 puts the block's power at 223.3 mW in the testbench workload, about 320 mA on each rail.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Port
     - Clock
     - Mean arrival at the registers, SS / TT / FF (ps)
     - Pin capacitance, SS / FF (fF)
   * - ``clk``
     - 690 ps (1.45 GHz)
     - 283.6 / 216.0 / 177.9
     - 2.49 / 2.95
   * - ``hclk``
     - 2 ns, asynchronous to ``clk``
     - 95.5 / 68.6 / 54.1
     - 4.99 / 5.45

The mean arrivals are the ECO's sign-off figures ``clock_arrival_*`` (runs r06 and r07), 1 to 4 ps later than the frozen design's, since the clock wires carry the added capacitance. The port registers sit within 22.4 ps of the ``clk`` mean (``port_skew_ns``). Pin capacitances are read from the models.

Each reset (``rst_n``, ``hresetn``) is asynchronous at its port and passes a two-flop synchronizer. With the AHB slave fix (``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2``) ``hresetn`` also gates the register crossing's request into the ``clk`` side's synchronizer. The block's constraints bound each reset to one ``clk`` period without clock latency, on both paths, of which the block uses 48.7 ps for ``rst_n`` and 59.3 ps for ``hresetn`` at SS (flat timing in ``make views``). The chip must bring each reset to its port within the rest of that period. Reset widths and the first accepted cycle after each reset are given in "Table sharing unit: ports and registers".

Port budgets
============

The budgets of the specification's targets are the chip's share of each port's period, in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Ports
     - Clock
     - Chip's share
   * - ``p0_req_*``, ``p1_req_*``
     - ``clk``
     - 250 ps input
   * - ``commit_ready_p0``, ``commit_ready_p1``
     - ``clk``
     - 345 ps input
   * - ``commit_valid``, ``commit_slots``, ``commit_done``, ``cold_phase``, ``lookup_ready``
     - ``clk``
     - 345 ps output
   * - ``p0_rsp_*``, ``p1_rsp_*``
     - ``clk``
     - 275 ps output
   * - ``ahb_*``
     - ``hclk``
     - 1.1 ns input and output
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk``
     - 345 ps, as the commit ports
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 1.1 ns, as AHB-Lite

Each budget counts from the mean arrival of its clock at the block's registers, so a chip register clocked at that arrival has the whole share. In the shift mode every port has 2 ns in and out of the 10 ns shift period.

Timing model
============

Each model is written in a session with one corner loaded, from the routed database and its parasitics, under the functional constraints less their driving cells, which would otherwise count the port driver's delay into every arc. It holds setup and hold at each timed input and clock-to-output arcs at each output, against ``clk`` and ``hclk``, with the early arcs in the groups that carry an ``sdf_cond``. The clock-tree delays of both clocks stand at the clock pins.

The chip must read the models the way they were compared with the flat block. Time one corner a session, and apply the chip's 5% OCV derate to the ``tsu`` cell's delays as to any other cell. The clock-to-output arcs carry no derate of their own, while the setup and hold checks already do, so no derate may be put on the cell's checks.

Agreement with the flat block
-----------------------------

``make views`` times a top with one ``tsu`` instance read from each model, and the flat routed block with its parasitics, under the same clocks, uncertainty, derates and port delays, and compares the setup and hold slack at each port. Both sides count the port delays from the clock edge at the port, because the model holds no register whose arrival could serve as the reference. Their slacks are therefore one mean arrival lower than the sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Corner
     - Ports compared
     - Worst setup difference, model less flat (ps)
     - Worst hold difference, model less flat (ps)
   * - SS
     - 1,394
     - -0.92 (``p0_rsp_hot_data[296]``)
     - -0.35 (``scan_out[9]``)
   * - TT
     - 1,394
     - -0.54 (``ahb_haddr[2]``)
     - -0.22 (``scan_out[9]``)
   * - FF
     - 1,394
     - -0.52 (``ahb_haddr[4]``)
     - -0.27 (``p1_rsp_hot_data[52]``)

The model is never more than 0.01 ps more optimistic than the flat block. The check holds the difference to 2 ps. That is about twice the largest difference seen on either design (0.92 ps on the ECO, 0.89 ps on the frozen design), and ten times smaller than the 20 ps by which the spoiled model of ``make views-check-bad`` is caught.

What the model leaves out
-------------------------

* The crossings between ``clk`` and ``hclk`` lie inside the block, and no port reaches one, so the model holds none of their bounds.
* The two resets are bounded without clock latency inside the block, which a Liberty arc can't express. Their setup arcs include the latency to the synchronizer and are 236 ps (``rst_n``) and 64 ps (``hresetn``) looser than the flat bound at SS. The chip must bound them as described under "Clocks and resets". Neither reset has a hold check.
* ``scan_en`` is held at 0 in the functional mode, and the slave ignores ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``. These inputs have no checks.
* Paths through the SRAMs inside the block rest on their typical-only timing view. The port arcs don't pass through an SRAM. The model's minimum period (595 ps at SS) covers every path inside, the SRAM paths among them, so it is an estimate.
* The shift mode and power are not modelled.

Parasitics and constraints
--------------------------

The kit has one extraction rules file, so the three SPEF files come from the same rules. Each corner's session extracts its own, and the TT and FF files differ from the SS file in 157 and 625 of 2.25 million lines (``make views`` on the ECO). On those few nets the same total capacitance and nearly the same resistance are spread over the nodes a little differently.

The SDC views are copies of the signed-off constraints with a generated header. The functional mode's file takes the flow's constraints in place of the line that sources them, so each mode is one file. Copies were chosen over constraints written back by the timer, because the copies keep the written reason of every exception, and their port delays refer to the mean clock arrival through the helper that the constraints source, so they follow the clock tree wherever they are read. Written back, the delays would name one register of this layout as their reference, and the driving cells would name the slow library. ``make views`` reads each copy and its source on the routed block and finds that the timer writes them back identically.

Scan
====

The block has 16 scan chains. Chains 0 to 14 hold the ``clk``-domain flops and chain 15 the ``hclk``-domain flops, so no chain mixes clocks. In the shift mode both clocks run at 100 MHz with ``scan_en`` high. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the scan pins sit on the south edge with chain 15 at the west end, then chains 0 to 14, and ``scan_en`` in the middle. A chain marked as inverting gives out the complement of what was shifted in, because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Inverting
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 629 each
     - yes
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 628 each
     - no
   * - 15
     - ``hclk``
     - 97
     - yes

The lengths and inversions are traced through the routed netlist by tests/scan_chains.py, and the scan shift simulation (``make scan-sim``) passes every chain. The chains hold all 9,527 flops. The longest chain sets the shift time: 629 shifts at 10 ns, 6.3 us a pattern.

``scan_en`` reaches 10,958 SE pins (the scan flops and 1,431 clock gates) through a chain of repeaters from placement repair, not a balanced tree. From an ideal edge at the port, with the 5% late derate of the constraints:

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - Corner
     - Latest arrival at an SE pin
     - Slew there
     - Earliest arrival
   * - SS
     - 399.2 ps, 14 repeaters deep
     - 76.8 ps
     - 117.8 ps
   * - FF
     - 230.9 ps
     - 32.4 ps
     - 76.5 ps

The figures come from ``make views`` on the ECO (393.2 ps and 227.6 ps in the frozen design). ``scan_en`` changes only between shift and capture, and the tester leaves it a shift period to settle, so the chip needs only to deliver it within that period less these 400 ps. The port's load is 1.67 fF at SS.

Register crossing wait states
=============================

An AHB-Lite access to a ``clk``-domain register crosses by a four-phase request and acknowledge (rtl/tsu_ahb_slave.sv, rtl/tsu_cdc_target.sv), and ``ahb_hreadyout`` stays low until the acknowledge returns. With T the ``clk`` period and Th the ``hclk`` period, an access one at a time goes as follows:

1. The address phase ends at an ``hclk`` edge, and ``ahb_hreadyout`` falls. At the next edge the slave raises the request.
2. The ``clk`` side takes the request at its first edge after it arrives, through its second synchronizer stage (1 T), the access (1 T) and the response (1 T), and raises the acknowledge 1 T later. The acknowledge rises 4 T to 5 T after the request arrives.
3. The ``hclk`` side takes the acknowledge at its first edge after it arrives, through its second stage (1 Th), and raises ``ahb_hreadyout`` one cycle later.

When accesses follow each other, the next request waits until the acknowledge of the last one has fallen and that fall has come back through the ``hclk`` synchronizer. The ``clk`` side lowers the acknowledge 2 T after it sees the request fall. Counting the edges, with d the delay of the request and acknowledge paths together, each from its register's clock pin to the first synchronizer stage with setup:

   wait states, one access alone, at most = 4 + floor((5 T + d) / Th)

   wait states, back to back, at most = 5 + floor((5 T + d) / Th) + floor((3 T + d) / Th)

In the routed block d is 294.1 ps at SS (151.7 ps for the request and 142.4 ps for the acknowledge, clock to output, wire and setup, from ``make views``; 290.4 ps in the frozen design, and 359.0 ps in ``tsu_eco2``, whose request passes the AHB slave fix's gate, 216.5 ps). The latencies of the two clock trees nearly cancel between the two paths, so d needs no clock arrival. At 690 ps and 2 ns an access alone takes 4 + floor(3,744 / 2,000) = 5 wait states (the fewest, with 4 T in place of 5 T, is also 5), and back to back at most 5 + 1 + 1 = 7, of the 8 that the specification allows. The testbench sees the same: 5 one at a time and 6 or 7 back to back ("Verification", section "Runs").

With ``clk`` at 625 ps, in the 1.6 GHz grade ``tsu_1600``, an access alone takes 4 + floor(3,419 / 2,000) = 5 wait states (the fewest is also 5), and back to back at most 5 + 1 + floor(2,169 / 2,000) = 7. The fewest back to back, with 4 T and 2 T in place of 5 T and 3 T, is 5 + 1 + 0 = 6. These counts hold for any d under 750 ps, so they do not depend on the d of the 1.45 GHz layout. ``make grade-ahb-sim`` checks them on the grade's RTL (grade/tests/ahb_wait_625_tb.sv) with ``clk`` at exactly 625 ps, in half periods of 312 and 313 ps, and ``hclk`` moved across 60 ``clk`` phases about 10 ps apart. It saw 5 wait states in all 288 accesses alone and 6 in all 336 back-to-back accesses. The simulation has no wire delay (d = 0), and the seventh wait state needs d of 125 ps or more, so it does not occur there. An access presented in the first cycle after ``hresetn`` rises took 13 in all 12 cases, the bound derived below.

A slower ``clk`` lengthens the wait, and above 4.2 ns it also limits when ``hresetn`` may be asserted (below). With ``hclk`` at 2 ns, the bound of 8 holds while 5 T + d stays under 6 ns and 3 T + d under 4 ns, which is up to T = 1.14 ns (876 MHz). Some examples, with the SS value of d:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``clk``
     - One access alone, at most
     - Back to back, at most
   * - 625 ps (1.6 GHz grade)
     - 5
     - 7
   * - 690 ps (1.45 GHz)
     - 5
     - 7
   * - 1.0 ns (1 GHz)
     - 6
     - 8
   * - 1.25 ns (800 MHz)
     - 7
     - 10
   * - 10 ns (100 MHz, as in test), only if ``hresetn`` is never asserted while an access to a ``clk``-domain register is in flight
     - 29
     - 45

Two cases take longer by design, as "Table sharing unit: ports and registers" states: the first access after an ``hclk`` reset, and an access within four ``clk`` cycles of a commit handshake.

After an ``hclk`` reset the slave raises no request until the synchronized acknowledge has been low for seven ``hclk`` cycles, counted from the first cycle after the synchronized reset ends. An access whose address phase ends at the first ``hclk`` edge after ``hresetn`` rises is recorded while the slave is still in reset, so its request rises eight edges later than that of an access alone, one for the reset synchronizer and seven for the count:

   wait states, first access after an ``hclk`` reset, at most = 12 + floor((5 T + d) / Th)

That is 13 at 690 and 625 ps. The count is there for an acknowledge left over from a request that the reset cut. The ``clk`` side sees the cut request fall within d' of ``hresetn`` falling, where d' is the delay from the ``hresetn`` port to the request's synchronizer (at most 690 ps by the constraints) plus that of the acknowledge, and it raises the left-over acknowledge at most 4 T after its synchronizer last took the request high. That acknowledge therefore reaches the ``hclk`` side less than 4 T + d' after ``hresetn`` falls. ``hresetn`` is low for at least two ``hclk`` periods and its synchronizer takes two edges at each end, so the count starts more than three periods after ``hresetn`` falls. At 690 and 625 ps 4 T + d' is under two ``hclk`` periods, so the left-over acknowledge is taken no later than the first cycle of the count. It then adds at most one cycle, and only when the reset is so short that the first access's address phase cannot end before the count starts, so the bound of 13 holds also when the reset cut a crossing.

With a slower ``clk`` the left-over acknowledge can come later and starts the seven cycles again. The guard holds while it reaches the ``hclk`` side at least one period before the count would end, which is more than ten periods after ``hresetn`` falls, that is while 4 T + d' stays under nine ``hclk`` periods: for ``clk`` up to 4.2 ns with ``hclk`` at 2 ns. With a slower ``clk`` the first access after the reset can end OKAY with the cut access's acknowledge, so a write can be lost or a read return the cut access's data.

``tsu``, ``tsu_eco`` and ``tsu_1600`` have the slave without the fix, so their ``clk`` side sees a cut request fall only when the synchronized reset has cleared it, up to three ``hclk`` periods after ``hresetn`` falls. On them the guard holds while 4 T + d stays under seven ``hclk`` periods, which is for ``clk`` up to 3.4 ns, and the left-over acknowledge can start the seven cycles again, so the first access after a reset that cut a crossing takes at most 17 wait states at 690 and 625 ps.

Kit-update ECO
==============

The released layout is the frozen design after the kit-update ECO, which the plan's section "Kit-update ECO" describes. Its ports, pins, outline, logic, clock tree and macro places are the frozen design's, as the sign-off command's ``frozen`` check confirms, so the abstract and the placement rules above hold for both. The ECO swapped all 516 banned cells (XOR2x1 and XNOR2x1, none of them needing a move), resized 26 more and added 53 hold buffers, and left no banned instance. All 49,078 standard cells of the frozen design stand at their frozen origin and orientation (542 of them resized there), and every macro is unchanged and fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO, released
   * - setup WNS, func at SS
     - +72.0 ps
     - +64.7 ps
   * - hold WNS at FF
     - +7.0 ps
     - +7.2 ps
   * - static IR drop, VDD and VSS
     - 2.26%, 2.12%
     - 2.26%, 2.12%
   * - placed instances
     - 49,104
     - 49,157

The figures are those of sign-off runs r04 and r07. The ECO's views are built on the updated kit (the banned cells marked ``dont_use`` and the wire capacitance raised), and the chip should time the block with the same updated kit.

Release 1.1
===========

Release 1.1 adds two ``clk``-domain registers that name the table behind an uncorrectable error, and takes them as a functional ECO on the released layout (``tsu_eco2``, the plan's section "Release 1.1: uncorrectable-table flags"). Ports, pins, pin order, the outline, the macros and the place of every cell that the ECO kept are those of ``tsu_eco``, as the sign-off's ``frozen`` check confirms, so the abstract and the placement, power and routing rules above hold unchanged. ``make views`` builds its views as ``build/views/tsu_eco2/tsu_eco2.*`` on the updated kit, with the same checks.

Register map
------------

Both registers answer OKAY only in release 1.1. On the frozen design and the kit-update design an access to either offset ends with the two-cycle ERROR, like any unmapped address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x070
     - P0_UNCORRECTABLE_TABLES
     - RO, W1C
     - t (0 to 3): hot table t returned an uncorrectable half word on pipe 0. 4: the cold table did. Reset 0.
   * - 0x074
     - P1_UNCORRECTABLE_TABLES
     - RO, W1C
     - The same for pipe 1.

A flag is set by every uncorrectable half word that reaches the pipe's UNCORRECTABLE counter, also when the counter is saturated or written in the same cycle. It is cleared only by a write of 1 and by a ``clk``-domain reset, and a write to a counter leaves it. Firmware that sees an UNCORRECTABLE counter move reads the pipe's flag register, reloads the tables it names, and then writes the value it read back to clear those flags.

Scan chains
-----------

The ten flag registers are LVT scan flops on ungated ``clk`` leaves. The ECO stitched pipe 0's five into chain 5 and pipe 1's five into chain 6, so those two chains changed length and polarity. The table below is traced from the ECO netlist by tests/scan_chains.py, and ``make eco2-scan-sim`` passes every chain. The chains hold all 9,537 flops, and the longest now takes 634 shifts, 6.34 us a pattern at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Inverting
   * - 0, 1, 3, 4, 7, 9, 10, 12, 13
     - ``clk``
     - 629 each
     - yes
   * - 2, 8, 11, 14
     - ``clk``
     - 628 each
     - no
   * - 5
     - ``clk``
     - 633
     - yes
   * - 6
     - ``clk``
     - 634
     - no
   * - 15
     - ``hclk``
     - 97
     - yes

No spare cells
--------------

The layout holds no spare cells, so release 1.1 added cells in every layer: 181 cells and 10 flops from the patch and 19 buffers from repair, with 62 cells of the replaced cones removed and 2 resized. A change after tape-out of a chip that carries this block would therefore need new base layers, not a metal-only mask set.

Release 1.2: the 1.6 GHz grade
==============================

``tsu_1600`` runs ``clk`` at 625 ps and drops into the slot of the 1.45 GHz block. Its outline, ports, pin shapes, pin order, macro places and M9 supply pins are those of ``tsu_eco2`` (the sign-off's ``frozen`` check and ``make grade-footprint``), so everything above on placing the block, its pins and its M9 straps holds unchanged. Its views are built by ``make views`` into build/views/tsu_1600/, on the updated kit and the grade's own constraints. What differs is listed here.

Power and current
-----------------

Each SRAM is counted at 4.42 mW, its 4 mW at 690 ps scaled to 625 ps. The block draws 246.48 mW in the testbench workload, against 223.27 mW for the 1.45 GHz block, which is about 352 mA on each rail at 0.7 V against 319 mA, 10% more (run r11). Release 1.3's second revision draws 246.63 mW and its metal change 246.68 mW, with the same drop (run r17). The chip's drop above the block's M9 pins grows with that current, and must be budgeted for it.

The grade's grid below M9 has one more M7 pair at x = 9.3 and 10.4 um and three more M8 pairs at y = 59.4, 81.0 and 147.4 um (``VSS``, with ``VDD`` 3.2 um above), where the drop of the 1.45 GHz grid peaked. Its own static drop is 1.55% on ``VDD`` and 1.65% on ``VSS`` with ideal supplies on its 24 M9 straps (run r11), which leaves the chip 0.95% (6.7 mV) on ``VDD`` and 0.85% (6.0 mV) on ``VSS`` down to the pins.

Timing model and crossing
-------------------------

The Liberty models at SS, TT and FF are written from the grade's layout and constraints, one corner a session, and hold the same 1,398 pins. Against flat timing on 1,394 ports they agree within -0.84 ps for setup and -0.33 ps for hold at SS (``make views``). The chip must time the grade with its own models, because every arc differs from the 1.45 GHz block's. The models of release 1.3's second revision and of its metal change agree with flat timing within -0.84 ps for setup and -0.37 ps for hold at SS (``make views`` in CI on commit 06020a7), and each level must be timed with its own.

The crossing delay d is 340.7 ps at SS in the second revision (199.2 ps for the request, 141.5 ps for the acknowledge) and 396.7 ps after the metal change, whose request passes the AHB slave fix's gate (255.1 ps), against 359.0 ps in ``tsu_eco2``. With ``clk`` at 625 ps an access alone takes 4 + floor(3,521.7 / 2,000) = 5 wait states and back to back at most 5 + 1 + floor(2,271.7 / 2,000) = 7, as given in "Register crossing wait states". ``scan_en`` reaches its 10,975 SE pins at 346.8 ps at the latest at SS (slew 56.8 ps) on both. These figures are those of ``make views`` on the current layouts.

Scan chains
-----------

The chains are stitched by location in the grade's own layout, so their lengths and polarities differ from both 1.45 GHz tables. The table is traced from the grade's netlist by tests/scan_chains.py, and ``make grade-scan-sim`` passes every chain. The chains hold all 9,537 flops, and the longest takes 630 shifts, 6.3 us a pattern at 10 ns. Release 1.3's second revision was stitched anew, and its chains, traced by ``make grade-scan-sim``, have the same lengths and polarities as the table below, while the flops in them differ. The metal change leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Inverting
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 630 each
     - no
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 629 each
     - yes
   * - 15
     - ``hclk``
     - 97
     - yes

Release 1.3: metal-only change on the 1.6 GHz grade
===================================================

The grade's second revision is ready for changes after tape-out. Spare-cell clusters stand in its standard-cell area, and CONFIG bits 7:4 carry a metal revision. The first such change, ``tsu_1600_meco``, is made in the metal layers alone, with spare cells, on that revision's routed database. The locked limits hold its base layers, clock tree, ports, pins, pin order and outline to those of ``tsu_1600`` with the sign-off's ``frozen`` check, so everything above on placing the grade holds unchanged.

What the pipes see
------------------

After the change a lookup to a table that is not live answers with valid high, data zero and its error bit high, whether ECC is enabled or not. The base revision and every earlier design answer with error low. The action stage can therefore tell a table that is not live from a hit on an entry whose data is all zero, but it must not take that error as a bad entry. Such a lookup is still neither counted nor flagged, so firmware sees no move of the UNCORRECTABLE counters and no uncorrectable-table flag for it.

No table is live after a ``clk``-domain reset, so every lookup from the first cycle of ``lookup_ready`` until the commit that makes its table live answers with error high. Pipes that look up straight after a reset see error on every result until firmware has committed the live bits. A reset that flushes a result in flight clears its error bit with its valid bit, so the pins never show error without valid.

What firmware sees
------------------

CONFIG reads 0x14 after the change, ``HOT_TABLES`` in bits 2:0 and metal revision 1 in bits 7:4. The base revision reads 0x4, as release 1.2 and every earlier design do. A lookup's error can also mean a table that is not live when CONFIG reads 0x14 (``tsu_1600_meco``) or 0x02 (``tsu_h2``), so firmware decides this from the whole of CONFIG. Where it checks the number of hot tables, it should compare only bits 2:0. The register map and every other register are unchanged.

Later changes
-------------

The spare clusters hold combinational cells and tie cells but no flop, because the scan swap, the chain stitching and the register proof take every flop as a scanned register clocked from a port or a clock gate, and a tied-off flop on no chain would break full scan. A later change that needs a new register, or a change to a chain, therefore needs new base layers. In metal alone, only the logic between existing registers can be changed, through spare gates. After this change 1,048 of the 1,078 spare cells are left in 77 clusters (run r16), and a next revision number is set by the same rewire at the tie pair of each CONFIG bit 4 to 7 that changes.

Release 1.4: the two-table derivative tsu_h2
============================================

``tsu_h2`` is the block with two hot tables, for a chip that needs the smaller part. It is a layout of its own, from synthesis to GDS on the updated kit at 1.45 GHz, with the cell name ``tsu_h2``, so a chip can hold it beside ``tsu``. Its top only instantiates the block with ``HOT_TABLES`` = 2, so every instance name inside starts with ``u_tsu.``. The interface specification, section "The two-table derivative tsu_h2", lists what its ports and registers do differently. ``make views`` builds its views into build/views/tsu_h2/ with the same files as above, named ``tsu_h2.*``, and checks them the same way (900 pins; the models agree with flat timing within -0.89 ps for setup and -0.34 ps for hold at SS). Figures in this section come from its sign-off run r21 and ``make views`` on that layout.

Outline and pins
----------------

The outline is 239.328 x 149.580 um (35,798.7 um2), long side east-west, placed R0 only. The tables stand in two rows that follow the pipes, pipe 0's north and pipe 1's south, so the picture doc/images/tsu_h2.png differs from ``tsu``'s three rows.

.. list-table::
   :header-rows: 1
   :widths: 20 42 12 10 16

   * - Edge
     - Ports
     - Layers
     - Pins
     - Span (um from the south-west corner)
   * - West
     - ``p0_req_*`` (north), ``commit_*``, ``cold_phase``, ``lookup_ready``, ``clk`` and ``rst_n`` (centre), ``p1_req_*`` (south)
     - M4, M6
     - 74
     - y 3.948 to 145.644
   * - East
     - ``p0_rsp_*`` (north half), ``p1_rsp_*`` (south half)
     - M4, M6
     - 696
     - y 3.276 to 146.320
   * - North
     - ``hclk``, ``hresetn``, ``ahb_*``, above the west band
     - M5, M7
     - 95
     - x 3.276 to 27.036
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``
     - M5, M7
     - 33
     - x 6.684 to 232.620
   * - Over the die
     - ``VDD``, ``VSS``
     - M9
     - 11 + 11 straps
     - see below

The east edge keeps ``tsu``'s bit order with two hot tables: pipe 0's half runs from ``p0_rsp_hot_valid[0]`` on M6 at y = 146.320 um to ``p0_rsp_cold_data[113]`` on M4 at y = 74.892 um, and pipe 1's half from ``p1_rsp_hot_valid[0]`` at y = 74.704 um to ``p1_rsp_cold_data[113]`` at y = 3.276 um. ``clk`` enters on the west edge at y = 74.128 um on M6, with ``rst_n`` beside it. The abstract closes M1 to M8 over the outline as for ``tsu``, and the same 2.16 um halo is suggested.

Power and current
-----------------

The M9 supply straps keep ``tsu``'s pitch and offsets, 1.6 um wide and 21.6 um apart, from y = 2.151 to 147.429 um: ``VDD`` at x = 8.56 + 21.6 k to 10.16 + 21.6 k and ``VSS`` at x = 5.36 + 21.6 k to 6.96 + 21.6 k, k = 0 to 10. A chip whose M9 pitch serves ``tsu`` therefore serves ``tsu_h2`` at the same x offsets. With each of the 18 SRAMs counted at 4 mW, the block draws 154.7 mW in the testbench workload, about 221 mA on each rail at 0.7 V, against 319 mA for ``tsu``. Its own static drop with ideal supplies on its 22 M9 straps is 2.15% on ``VDD`` (15.0 mV) and 2.02% on ``VSS`` (14.2 mV), both at the staging SRAMs in the west band, which leaves the chip 0.35% (2.5 mV) on ``VDD`` and 0.48% (3.4 mV) on ``VSS`` down to the pins.

Timing model and crossing
-------------------------

The chip must time ``tsu_h2`` with its own models. The crossing delay is 415.5 ps at SS (257.9 ps for the request, through the AHB slave fix's gate, and 157.6 ps for the acknowledge), so with ``clk`` at 690 ps an access alone takes 4 + floor(3,865 / 2,000) = 5 wait states and back to back at most 5 + 1 + floor(2,485 / 2,000) = 7, as for ``tsu`` ("Register crossing wait states"). ``scan_en`` reaches its 7,938 SE pins at 424.6 ps at the latest at SS (slew 80.0 ps).

Scan chains
-----------

The 16 chains keep ``tsu``'s ports and clocks and hold all 6,887 flops. They were stitched by location in this layout and traced from its netlist by tests/scan_chains.py, and ``make h2-scan-sim`` passes every chain. The longest takes 453 shifts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops
     - Inverting
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 453 each
     - yes
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 452 each
     - no
   * - 15
     - ``hclk``
     - 97
     - yes

What differs from tsu
---------------------

* Two hot tables a pipe: hot request and result buses two tables wide, CONFIG 0x02, targets 2 and 3 illegal, the bits of tables 2 and 3 reading zero.
* A lookup to a table that is not live answers with error high from reset on, as after release 1.3's metal change.
* A smaller outline (8.5% less area than ``tsu``'s 39,103 um2) with fewer pins and M9 straps, and its own timing models, chain lengths and power.
* 77 spare clusters (1,078 cells) in its standard-cell area and a metal revision in CONFIG bits 7:4, now 0, so a later change can be made in metal alone as on the 1.6 GHz grade's second revision.
