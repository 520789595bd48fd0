=======================================
Table sharing unit: ports and registers
=======================================

This is what the table sharing unit (TSU) shows at its ports and registers. A testbench written from this page alone should be able to predict every output. ``H`` is the ``HOT_TABLES`` parameter (4 in this build, legal range 2 to 4). Cycle numbers count ``clk`` rising edges, and "cycle c" is the clock period that ends with edge c+1, in which the TSU samples its inputs.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Lookup clock, 690 ps (1.45 GHz). Every lookup, commit and counter port is on this clock.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous at the port.
   * - ``hclk``
     - in
     - Fabric clock for AHB-Lite, 2 ns, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Reset of the ``hclk`` domain, active low, asynchronous at the port.

Each reset passes a two-flop synchronizer into its own domain, so each reset port must be held low for at least two cycles of its clock. The ``clk`` domain then stays in reset for at least 32 ``clk`` cycles after ``rst_n`` is seen high, so a reset of any width is seen by the ``hclk`` side. Both clocks must run during reset.

Lookup ports
============

For pipe n (0 or 1) and hot table t (0 to H-1):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pn_req_hot_valid``
     - in
     - H
     - Bit t requests a lookup in hot table t in this cycle.
   * - ``pn_req_hot_index``
     - in
     - 8H
     - Row of hot table t at bits 8t+7:8t.
   * - ``pn_req_cold_valid``
     - in
     - 1
     - Requests a cold lookup. Accepted only in the pipe's own phase.
   * - ``pn_req_cold_index``
     - in
     - 10
     - Entry of the cold table (0 to 1023).
   * - ``pn_rsp_hot_valid``
     - out
     - H
     - Bit t is high exactly seven cycles after an accepted hot lookup in table t.
   * - ``pn_rsp_hot_data``
     - out
     - 114H
     - Result of table t at bits 114t+113:114t.
   * - ``pn_rsp_hot_error``
     - out
     - H
     - Bit t flags an uncorrectable error in either half of table t's result, or, after release 1.3's metal change, a lookup to table t while it is not live.
   * - ``pn_rsp_cold_valid``
     - out
     - 1
     - High exactly seven cycles after an accepted cold lookup.
   * - ``pn_rsp_cold_data``
     - out
     - 114
     - Cold result.
   * - ``pn_rsp_cold_error``
     - out
     - 1
     - Uncorrectable error in either half of the cold result, or, after release 1.3's metal change, a cold lookup while the cold table is not live.
   * - ``lookup_ready``
     - out
     - 1
     - High while the ``clk`` domain accepts lookups and commit readies.
   * - ``cold_phase``
     - out
     - 1
     - Low: pipe 0 may present a cold lookup in this cycle. High: pipe 1 may.

A lookup presented in cycle c (with ``lookup_ready`` high in that cycle) is answered in cycle c+7 on the same pipe, with the same table's valid bit. Results are registered at the east pins, so they change only after a ``clk`` edge. When a valid bit is low, the matching data and error bits are zero.

``cold_phase`` is low during reset and in the first cycle in which ``lookup_ready`` is high, and toggles in every cycle after that. Pipe 0 may present a cold lookup only in cycles where ``cold_phase`` is low, and pipe 1 only where it is high. A cold request in the wrong phase is dropped (no result) and counted in the pipe's phase-drop counter. Hot lookups have no phase.

Entry data layout
-----------------

An entry holds 114 data bits as two half words of 57 bits. Result bits 56:0 are the low half word and bits 113:57 the high half word. Each half word is stored as its own 64-bit codeword.

SEC-DED code
------------

Each half word uses an extended Hamming (64,57) code. Bit i of the stored 64-bit codeword is Hamming position i:

* Position 0 is the overall parity bit, chosen so that all 64 bits have even parity.
* Positions 1, 2, 4, 8, 16 and 32 are check bits. Check bit 2^j is chosen so that the XOR of all positions p from 1 to 63 whose bit j is set (itself included) is zero.
* The other 57 positions, in increasing order (3, 5, 6, 7, 9, ... 63), hold data bits 0 to 56 of the half word.

On a read the TSU computes the syndrome s (bit j is the XOR of all positions from 1 to 63 with bit j set) and the overall parity q (XOR of all 64 bits).

.. list-table::
   :header-rows: 1

   * - s
     - q
     - Outcome with ECC enabled
   * - 0
     - 0
     - No error. Data passes.
   * - any
     - 1
     - Single-bit error at position s (position 0 when s is 0). The bit is flipped, so a data bit is corrected. Counted as corrected.
   * - not 0
     - 0
     - Double-bit error. The stored data bits pass uncorrected, the result's error bit is set, and it is counted as uncorrectable.

Counts are per half word, so one lookup can add up to two. Three or more flipped bits in one half word are outside the code and may be miscorrected. With ECC disabled, the stored data bits of a live table pass unchanged, the error bit is low, and nothing is counted.

Table-live mask
---------------

Each hot table and the cold table has a live bit. A lookup to a table that is not live still completes on the same schedule, with valid high and data zero. Its ECC errors are not counted and set no uncorrectable-table flag, whether ECC is enabled or not. Up to release 1.2 its error bit is low, so the action stage can't tell it from a hit on an all-zero entry. Release 1.3's metal change on the 1.6 GHz grade (``tsu_1600_meco``) sets the error bit for it instead, and so does release 1.4's two-table derivative ``tsu_h2``, which carries that change in its RTL. The base revision of ``tsu_1600`` still answers with error low.

.. list-table::
   :header-rows: 1

   * - Lookup
     - Valid
     - Data
     - Error
     - Counted and flagged
   * - Live table
     - high
     - stored data, corrected with ECC enabled
     - uncorrectable error (ECC enabled), else low
     - with ECC enabled
   * - Table not live, up to release 1.2 and on ``tsu_1600``'s base revision
     - high
     - zero
     - low
     - no
   * - Table not live, after release 1.3's metal change and on ``tsu_h2``
     - high
     - zero
     - high
     - no

After reset no table is live and ECC is disabled, so after the metal change every lookup answers with error high until a commit makes its table live. A ``clk``-domain reset that flushes a result clears its error bit together with its valid bit, as for any result.

Commit ports
============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``commit_valid``
     - out
     - 1
     - A batch waits for a window.
   * - ``commit_slots``
     - out
     - 8
     - Window length N (1 to 128), valid while ``commit_valid`` is high.
   * - ``commit_ready_p0``, ``commit_ready_p1``
     - in
     - 1 each
     - The pipe holds its lookup slots empty.
   * - ``commit_done``
     - out
     - 1
     - The pipes may present lookups again from the next cycle.

Normal commit
-------------

1. Software writes COMMIT. The TSU takes a snapshot of the pending control values (CONTROL), raises ``commit_valid`` with ``commit_slots`` = N = max(1, staged count), and holds both until the handshake. ``commit_valid`` rises one ``clk`` cycle after the ``clk`` side raises the COMMIT write's acknowledge, so with ``clk`` at 690 or 625 ps it is high before the write ends OKAY.
2. A pipe raises its ready while ``commit_valid`` and ``lookup_ready`` are high and holds it until the handshake. From the first cycle in which its ready is high it presents no lookups, up to and including the cycle in which ``commit_done`` is high. After a handshake or a ``clk`` reset the pipe lowers its ready for at least one cycle with ``lookup_ready`` high before it raises it again, because a ready that was never seen low does not count (step 3).
3. A ready is armed once the TSU has seen it low, in a cycle with ``lookup_ready`` high, since the last handshake or reset. The handshake is the first cycle G in which ``commit_valid`` is high and both readies are high and armed. ``commit_valid`` is low from cycle G+1. After the handshake the readies are ignored until they have been low again.
4. The window is the N slots G to G+N-1. Staged entry k (0 to N-1, in push order) is written in slot G+k: it reaches the SRAMs at the edge at which a lookup presented in slot G+k would have read them. A hot entry writes the copies of both pipes at the same edge. A cold entry writes its one bank.
5. ``commit_done`` is high for one cycle, in slot G+N-1, or in G+1 when N is 1.
6. Lookups presented before G see the old table contents and the old control values. Lookups presented after the window see all of the batch and the new control values (ECC enable and live bits take effect for lookups presented in slot G and later).
7. The staged count is zero from the cycle after ``commit_done``, and the batch's entries are gone from the staging buffer.
8. The commit runs from the COMMIT write until two cycles after ``commit_done``, when its last entry has left the table channels. COMMIT reads 1 in that span, and writes that a running commit refuses (see below) end with ERROR.

When both pipes raise ready in the same cycle, their runs of empty slots are N long (two when N is 1).

A commit with no staged entries (N = 1) writes nothing and only applies the control snapshot.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two staged entries to the same target and index in one batch
     - Both are written, in push order, so the later one stays.
   * - A lookup presented in a window slot (G to G+N-1), whatever the pipe's ready
     - Dropped (no result) and counted in that pipe's window-drop counter, one count per dropped hot or cold lookup. The window write keeps the SRAM port.
   * - A lookup in slot G+1 when N is 1
     - Not a window slot. It is served with the new contents and control, and not counted.
   * - A cold lookup in the wrong phase
     - Dropped and counted in the phase-drop counter. In a window slot it counts as a window drop only.
   * - A ready that stays high from the previous handshake
     - Not armed, so it cannot open the next window until it has been low.
   * - Lookups or readies while ``lookup_ready`` is low
     - Ignored, not counted.

Effects of a reset on a commit
------------------------------

A ``clk``-domain reset in any cycle of a running commit (step 8) ends it and is reported as a cut, even when it comes after the last write has landed. ``lookup_ready`` goes low, and ``commit_valid`` and ``commit_done`` go low one cycle later. With L the first cycle in which ``lookup_ready`` is low, entries 0 to L-G-2 stay in the tables (all of them when L-G-1 is N or more), and later entries are not written. Table contents are never cleared by a reset. The ``clk`` domain enters reset two or three cycles after ``rst_n`` falls. When ``rst_n`` falls in slot G+k, L is G+k+3, or G+k+4 if the synchronizer takes the fall one edge late, so entries up to k+1 or k+2 land, and a window can still open in those cycles. The staging buffer is emptied and the control values return to their reset values. STATUS reports the cut. Software must stage and commit the whole batch again. A pipe that holds its ready releases its slots when ``lookup_ready`` falls.

AHB-Lite port
=============

The slave uses the AMBA AHB-Lite signals with the ``ahb_`` prefix, on ``hclk``. Only 32-bit transfers (``ahb_hsize`` = 2) to word addresses are supported. ``ahb_hburst`` and ``ahb_hprot`` are ignored, SEQ is treated as NONSEQ, and IDLE and BUSY get a zero-wait OKAY. Registers in the ``hclk`` domain answer with no wait states. An access to a ``clk``-domain register crosses with a request and acknowledge handshake, and ``ahb_hreadyout`` stays low until it returns, normally for 4 to 8 ``hclk`` cycles. With ``clk`` at 690 ps, and at 625 ps in the 1.6 GHz grade ``tsu_1600``, an access alone takes 5 wait states and an access issued back to back 6 or 7 ("Table sharing unit: chip integration", section "Register crossing wait states"). The first such access after an ``hclk`` reset waits until the acknowledge has been low for seven ``hclk`` cycles, so that an acknowledge left over from a request cut by the reset cannot end it. This holds for ``clk`` periods up to 4.2 ns with ``hclk`` at 2 ns. With a slower ``clk``, ``hresetn`` must not be asserted while an access to a ``clk``-domain register is in flight. Accesses to ``clk``-domain registers are also held for four ``clk`` cycles after a handshake, while the old control values leave the pipeline.

An access ends with a two-cycle ERROR response when:

* the address is not in the register map, or ``ahb_hsize`` is not 2,
* it targets a ``clk``-domain register while the ``hclk`` side sees the ``clk`` domain in reset,
* it writes CONTROL while a commit runs,
* it writes STAGE_PUSH while the buffer holds 128 entries, while a commit runs, or with an illegal target,
* it writes COMMIT while a commit runs.

The ERROR follows no wait state for an unmapped address or size, one wait state for an access while the ``clk`` domain is in reset, and the crossing's wait states for a write that the ``clk`` side refuses. A refused write changes nothing.

A request that the slave raises while ``hresetn`` is low, or before its synchronized reset has cleared the request, does not reach the ``clk`` side, so a write cut by an ``hclk`` reset is performed exactly as issued or not at all. This and the STATUS read rule below come with the AHB slave fix, which ``tsu_eco2``, ``tsu_1600_meco`` and ``tsu_h2`` carry. ``tsu``, ``tsu_eco`` and ``tsu_1600`` lack it. On them a write whose first data cycle an ``hclk`` reset cuts, or a queued write whose request rises in the two ``hclk`` edges after ``hresetn`` falls, can be performed with the data on the bus at that edge, and a STATUS read right behind a STATUS write returns bits 1 and 2 from before the write. The integration notes (section "Register crossing wait states") give their guard's limits. An access that is already crossing when a ``clk``-domain reset starts may end OKAY or ERROR, because the acknowledge and the reset reach ``hclk`` through separate synchronizers. Either way the ``clk``-domain registers hold their reset values once the reset has ended, so a push that landed just before the reset is emptied with the rest of the buffer.

Register map
------------

Addresses are byte offsets. Unlisted bits read zero and ignore writes. A write to a read-only register ends OKAY and changes nothing. Registers read back what was written, including index bits 9:8 of STAGE_ENTRY for a hot target.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Bits
   * - 0x000
     - STATUS
     - hclk
     - RO, W1C
     - 0: ``clk`` domain in reset (live). 1: ``clk`` reset seen (sticky, write 1 to clear). 2: commit cut (sticky, write 1 to clear). 3: commit running.
   * - 0x004
     - CONFIG
     - hclk
     - RO
     - 2:0: ``HOT_TABLES``. 7:4: metal revision (from release 1.3), 0 on ``tsu_1600``'s base revision and 1 after release 1.3's metal change. Earlier designs read 0 there.
   * - 0x010
     - CONTROL
     - clk
     - RW
     - Pending values for the next commit. 0: ECC enable. 4+t: hot table t live. 8: cold table live. Reset 0.
   * - 0x014
     - CONTROL_ACTIVE
     - clk
     - RO
     - The values in force for lookups, same layout. Reset 0.
   * - 0x020
     - STAGE_ENTRY
     - clk
     - RW
     - 9:0: index (a hot target uses bits 7:0, bits 9:8 are ignored). 18:16: target (0 to H-1: hot table, 4: cold table; any other value is illegal).
   * - 0x024
     - STAGE_DATA0
     - clk
     - RW
     - Entry data bits 31:0.
   * - 0x028
     - STAGE_DATA1
     - clk
     - RW
     - Entry data bits 63:32.
   * - 0x02C
     - STAGE_DATA2
     - clk
     - RW
     - Entry data bits 95:64.
   * - 0x030
     - STAGE_DATA3
     - clk
     - RW
     - 17:0: entry data bits 113:96.
   * - 0x034
     - STAGE_INJECT
     - clk
     - RW
     - Error injection for the next push. 5:0 and 13:8: two codeword positions of the low half word, enabled by bits 6 and 14. 21:16 and 29:24: two positions of the high half word, enabled by bits 22 and 30. Each enabled position is flipped in the pushed codeword, once even if both positions of a half word are equal. Cleared by every accepted push.
   * - 0x038
     - STAGE_PUSH
     - clk
     - WO
     - A write encodes STAGE_ENTRY and STAGE_DATA0 to 3, applies STAGE_INJECT, and appends the entry to the staging buffer. Reads return 0.
   * - 0x040
     - COMMIT
     - clk
     - RW
     - A write starts a commit. Read: bit 0 is high while a commit runs.
   * - 0x044
     - STAGE_COUNT
     - clk
     - RO
     - 7:0: staged entries (0 to 128).
   * - 0x050
     - P0_WINDOW_DROPS
     - clk
     - RO, clear on write
     - 15:0: pipe 0 lookups dropped in window slots, saturating.
   * - 0x054
     - P1_WINDOW_DROPS
     - clk
     - RO, clear on write
     - Same for pipe 1.
   * - 0x058
     - P0_PHASE_DROPS
     - clk
     - RO, clear on write
     - 15:0: pipe 0 cold lookups in the wrong phase, saturating.
   * - 0x05C
     - P1_PHASE_DROPS
     - clk
     - RO, clear on write
     - Same for pipe 1.
   * - 0x060
     - P0_CORRECTED
     - clk
     - RO, clear on write
     - 31:0: corrected half words on pipe 0, saturating.
   * - 0x064
     - P0_UNCORRECTABLE
     - clk
     - RO, clear on write
     - 31:0: uncorrectable half words on pipe 0, saturating.
   * - 0x068
     - P1_CORRECTED
     - clk
     - RO, clear on write
     - Same for pipe 1.
   * - 0x06C
     - P1_UNCORRECTABLE
     - clk
     - RO, clear on write
     - Same for pipe 1.
   * - 0x070
     - P0_UNCORRECTABLE_TABLES
     - clk
     - RO, W1C
     - From release 1.1. t (0 to H-1): hot table t returned an uncorrectable half word on pipe 0. 4: the cold table did. Reset 0.
   * - 0x074
     - P1_UNCORRECTABLE_TABLES
     - clk
     - RO, W1C
     - From release 1.1. Same for pipe 1.

A counter write and a count in the same cycle leave the counter at zero. A counter read can be up to a few cycles old, because the crossing takes it once the request is seen. Counters count a lookup's errors when its result leaves the east pins, so a read that follows a lookup by a dozen ``clk`` cycles includes it.

The uncorrectable-table flags (release 1.1) tell firmware which table to reload after a pipe's UNCORRECTABLE counter has moved. A flag is set by every uncorrectable half word that its table returns to the pipe's UNCORRECTABLE counter, also when that counter is saturated and when a counter write clears it in the same cycle. A flag is cleared only by a write of 1 to its bit and by a ``clk``-domain reset, and a flag that is set and cleared in the same cycle stays set. A counter write leaves the flags alone. Like the counters, a flag read that follows a lookup by a dozen ``clk`` cycles sees it. The frozen design and the kit-update design (releases 1.0) do not decode 0x070 and 0x074, so accesses there end with ERROR.

A STATUS read returns the bits at the edge that ends its address phase, after the clears of a write whose data phase ends at that edge. A read whose address phase ends while the slave is still in reset takes them at the edge that ends its last wait state.

STATUS bit 3 is set by the ``hclk`` edge that raises ``ahb_hreadyout`` to end a COMMIT write with OKAY, so a STATUS read issued right behind the write sees it. The ``clk`` side reports the commit until the later of two ``clk`` edges: the fourth after the one at which ``commit_done`` rises (one cycle after the commit ends, step 8), and the fourth after the ``hclk`` edge that set bit 3 (once the write's acknowledge has been released). Bit 3 is cleared at the third ``hclk`` edge after that. The commit's end is the later edge unless the commit is short and its readies come early, as for an empty commit whose readies rise in the first cycle of ``commit_valid``.

.. list-table::
   :header-rows: 1

   * - Later edge
     - Bit 3 with ``clk`` at 690 ps
     - Bit 3 with ``clk`` at 625 ps
   * - Commit's end
     - Cleared more than 6.76 and at most 8.76 ns after ``commit_done`` rises (4 ``clk`` and 2 to 3 ``hclk`` periods)
     - Cleared more than 6.50 and at most 8.50 ns after ``commit_done`` rises
   * - Write's release
     - Set for exactly 4 ``hclk`` cycles
     - Set for 3 ``hclk`` cycles when the first ``clk`` edge after the setting edge follows it within 125 ps, otherwise 4

A ``clk``-domain reset clears bit 3 at the third ``hclk`` edge after ``lookup_ready`` falls, one cycle after bit 0 rises, and sets bit 2 at that edge if bit 3 was set. A COMMIT write that is still crossing when the reset starts can end OKAY as late as that edge. Bit 3 is then set for one cycle and cleared, with bit 2 set, at the next edge. A write that ends with ERROR sets neither bit. After the reset, bit 3 reads 0 until the next COMMIT write ends OKAY, whatever the first access to a ``clk``-domain register is. An ``hclk``-domain reset also clears bit 3, and a commit that runs on through it leaves bit 3 clear. These are the edges of the RTL. In silicon, a report or reset edge that meets an ``hclk`` edge can be taken one ``hclk`` cycle later. Bit 1 is set in every cycle in which bit 0 is high, outside an ``hclk`` reset, so a write of 1 while bit 0 is high does not clear it.

Resets
======

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``clk``-domain reset
     - Flushes lookups in flight. A result due in the first cycle in which ``lookup_ready`` is low still appears, whole, and later ones never do. The reset also cuts a running commit, empties the staging buffer, clears CONTROL, CONTROL_ACTIVE, the staging registers and every counter, lowers ``commit_valid``, ``commit_done`` and ``lookup_ready``, and disarms both readies. Table contents stay. The ``hclk`` side sets STATUS bits 0 and 1 (and 2 if a commit ran), and answers accesses to ``clk``-domain registers with ERROR while bit 0 is set.
   * - ``hclk``-domain reset
     - Abandons the AHB transfer in progress and clears STATUS. Lookups, the staging buffer, the counters and a running commit are left alone. A crossing in flight is performed exactly as issued or not at all.

First accepted cycle after each reset:

* ``clk``: the first cycle in which ``lookup_ready`` is high. It is at least 34 cycles after ``rst_n`` rises, and lookups and armed readies are accepted from that cycle on.
* ``hclk``: a transfer may start in the first cycle after ``hresetn`` rises. Its address phase is recorded even while the slave is still in reset, ``ahb_hreadyout`` is held low in its data phase, and it is performed when the slave leaves reset. ``ahb_hreadyout`` is high during reset, from the second ``hclk`` edge after ``hresetn`` falls, or from the third when an access to a ``clk``-domain register is waiting at the fall, ``ahb_hready`` stays low and the acknowledge does not end the access first.
* ``clk``-domain registers: an access is accepted once STATUS bit 0 reads 0, which the ``hclk`` side sees a few ``hclk`` cycles after ``lookup_ready`` rises.

Test ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - High in scan shift. Must be low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs. Chains 0 to 14 hold ``clk``-domain flops and chain 15 ``hclk``-domain flops.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. Low in the RTL, connected when the chains are stitched.

The two-table derivative ``tsu_h2``
===================================

Release 1.4's ``tsu_h2`` is a block of its own, with the cell name ``tsu_h2``, so that a chip can hold it beside ``tsu``. Its top only instantiates the table sharing unit with ``H`` = 2 as ``u_tsu``. Everything on this page holds for it with ``H`` = 2, and these are the differences from ``tsu``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``tsu``
     - ``tsu_h2``
   * - Hot tables per pipe
     - 4
     - 2. ``pn_req_hot_valid``, ``pn_rsp_hot_valid`` and ``pn_rsp_hot_error`` are 2 bits, ``pn_req_hot_index`` 16 bits and ``pn_rsp_hot_data`` 228 bits. The other ports keep their names and widths.
   * - CONFIG
     - 0x04
     - 0x02: bits 2:0 read 2 and the metal revision in bits 7:4 reads 0, as the first revision of a new base.
   * - STAGE_ENTRY target
     - 0 to 3 and 4 legal
     - 0, 1 and 4 legal. A STAGE_PUSH with target 2 or 3 ends with the ERROR response and changes nothing, as any illegal target does.
   * - Live bits of CONTROL and CONTROL_ACTIVE
     - 4 to 8
     - 4, 5 and 8. Bits 6 and 7 read 0 and ignore writes.
   * - P0_UNCORRECTABLE_TABLES and P1_UNCORRECTABLE_TABLES
     - bits 0 to 3 and 4
     - bits 0, 1 and 4. Bits 2 and 3 read 0.
   * - A lookup to a table that is not live
     - error low
     - error high, from reset on, until a commit makes its table live (the table above)
   * - Results per pipe per 1,000 cycles with every slot used
     - 4,500
     - 2,500 (two hot results every cycle and a cold result every second cycle)
   * - Latency
     - 7 cycles hot, 7 cold local, 7 cold remote
     - the same
   * - Clocks, resets, commit ports, AHB-Lite port and scan ports
     - as above
     - the same, with the same 16 chains

The integration notes, section "Release 1.4: the two-table derivative tsu_h2", give its outline, pins, power and chains.
