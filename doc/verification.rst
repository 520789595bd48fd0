============
Verification
============

The TSU is checked against a reference model written from the port and register specification in doc/interface.rst alone. The model predicts every lookup result, counter and commit output cycle by cycle, and it generates the vector files in tests/cases/ that the top-level testbench reads.

Reference model
===============

model/tsu_model.py is plain Python 3.11 with the standard library only. The ``Tsu`` class advances one ``clk`` cycle per call of ``step()``, which takes each pipe's hot and cold requests and commit ready and returns that cycle's outputs. Register accesses go through ``write()`` and ``read()`` at the offsets of the register map and return the ERROR or OKAY outcome. The model covers:

* the SEC-DED (64,57) code, bit for bit, and decoding with ECC enabled and disabled,
* the 114-bit entry as two 57-bit half words and the effect of STAGE_INJECT on a pushed codeword,
* the four hot tables of 256 entries, held as two copies that are compared at every lookup, and the cold table of 1,024 entries in four banks selected by index bits 9:8,
* staging of up to 128 entries and the cases in which a push, a control write or a commit is refused,
* the commit at slot level (arming, handshake, window G to G+N-1, entry k written in slot G+k, window drops, the control snapshot taken by lookups from slot G, and the ``commit_done`` slot),
* the table-live mask, the per-pipe error counters (32 bits) and drop counters (16 bits), all saturating,
* a ``clk``-domain reset, including one that cuts a commit, and the STATUS bits it sets.

Cycle 0 of the model is the first cycle in which ``lookup_ready`` is high after a ``clk``-domain reset, so ``cold_phase`` is the cycle number modulo 2. Register accesses act between two cycles with no crossing delay. A testbench that runs the model beside the RTL should apply each access in the cycle in which the RTL's ``clk`` side performs it. For COMMIT that is the cycle before ``commit_valid`` rises.

The model leaves out AHB timing and wait states, the crossing itself, the length of the reset stretch, an ``hclk`` reset during a crossing, a counter clear in the same cycle as a count, and scan. A lookup to a row that was never written returns unknown data (``None``), which the testbench must not check.

The specification leaves three points open, and the model makes these choices:

.. list-table::
   :header-rows: 1

   * - Case
     - Model
   * - Both enabled STAGE_INJECT positions of one half word are equal
     - The bit is flipped once. The vectors never use this case.
   * - Write to a read-only ``clk``-domain register (CONTROL_ACTIVE, STAGE_COUNT) or to CONFIG
     - OKAY, and nothing changes.
   * - Read of STAGE_ENTRY after a hot target was written with index bits 9:8 set
     - The bits read back as written. Only the push ignores them.

Throughput
----------

With every slot used, a pipe gets H hot results in every cycle and one cold result in every cycle of its own phase. For H = 4 that is 4,500 results per 1,000 cycles. Each window slot costs H results, plus one more when it falls in the pipe's own cold phase. The function ``expected_results()`` gives the figure for any run length and set of window slots.

Self-test
---------

The self-test is run with ``python3 model/tsu_model.py --selftest``. It prints one line per failed check and a summary, and exits with status 1 on any failure. It currently runs 4,621 checks.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - Code
     - Zero data encodes to zero, data bit 0 encodes to 0xF, every single flip on four patterns is corrected, every one of the 2,016 double flips on all-zero and all-ones data is flagged, and ECC disabled passes the stored bits.
   * - Injection
     - STAGE_INJECT field decoding and the codeword that a push stores.
   * - Commit
     - A two-entry commit with lookups before, in and after the window, an unarmed ready that is still high from the last handshake, and an N = 1 commit with a lookup in slot G+1.
   * - Batch rules
     - A full buffer, illegal targets, a repeated key (the later entry stays), a table that is not live, counter clear and saturation, and a wrong-phase cold lookup inside a window.
   * - Reset
     - A reset in slot G+5 of a ten-entry window leaves entries 0 to 4, clears the staging and control state, and sets STATUS.
   * - Throughput
     - 1,000 cycles of full traffic on both pipes, with and without an eight-slot window, against ``expected_results()``.

The self-test was seen to fail when run on a copy whose encoder leaves out check bit 32 (160 checks failed) and on one that leaves out the overall parity bit (2,215 failed).

Vector files
------------

``python3 model/gen_vectors.py`` rewrites the three files below in tests/cases/ (``--out DIR`` writes them elsewhere). The seed is fixed, so the output is the same on every run, and the files must be regenerated and committed together with any change to the model. Each file starts with the line ``// generated by model/gen_vectors.py; do not edit``, which ``$readmemh`` skips. Fields not listed are zero.

**secded_vectors.hex** holds 512 words of 256 bits (64 hex digits). It contains every single flip (positions 0 to 63) of all-zero, all-ones and both alternating patterns, each position paired with its neighbour and with the position 32 away, random double flips, and clean random data.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:192
     - Half-word data (57 bits, zero-extended)
   * - 191:128
     - Its clean codeword
   * - 127:64
     - Flip mask (0, 1 or 2 bits set)
   * - 63:0
     - Decode of codeword XOR mask with ECC enabled: bit 58 uncorrectable, bit 57 corrected, bits 56:0 data

**load_entries.hex** holds 256 words of 512 bits (128 hex digits), 128 entries for batch 0 followed by 128 for batch 1. Each batch mixes all five targets, spreads its cold entries over the four banks and pushes four keys twice (with different data, sometimes with an injected error on only one of the two). Batch 1 overwrites 40 keys of batch 0, among them clean entries over injected ones and the reverse. About one entry in six has an injected error, with single and double flips in either half word or both, never more than two in one half word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 511:504
     - Batch (0 or 1)
   * - 503:496
     - Target (0 to 3 hot table, 4 cold)
   * - 495:480
     - Index (0 to 255 for a hot target, 0 to 1023 for cold)
   * - 479:448
     - STAGE_INJECT value to write before the push
   * - 447:334
     - Entry data (114 bits)

An entry is loaded by writing STAGE_INJECT, STAGE_ENTRY (target in bits 18:16, index in bits 9:0), STAGE_DATA0 to STAGE_DATA3 and then STAGE_PUSH. Every push in the file must end OKAY.

**lookup_expect.hex** holds 512 words of 512 bits (128 hex digits). Lines 0 to 255 apply after batch 0 alone and lines 256 to 511 after both batches. Each half looks up every key written so far at least once, and repeats some keys to fill its 256 lines.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 511:504
     - After which batch (0: batch 0 only, 1: both)
   * - 503:496
     - Target
   * - 495:480
     - Index
   * - 447:334
     - Result data with ECC enabled
   * - 333:332
     - Corrected half words (0 to 2)
   * - 331:330
     - Uncorrectable half words (0 to 2)
   * - 329
     - Result error bit with ECC enabled
   * - 328:215
     - Result data with ECC disabled (the stored data bits)

The expected values assume that the target table is live. The generator produced them with this sequence, which the testbench can follow: push batch 0, commit with CONTROL = 0x1F1 (ECC and every table live), look up with ECC enabled, commit with nothing staged and CONTROL = 0x1F0, look up with ECC disabled, and then do the same for batch 1. With ECC disabled the error bit is low and nothing is counted. Every line gives the same result on both pipes.

Testbench
=========

tb/tsu_tb.sv is the self-checking top-level testbench, written from doc/interface.rst. It holds one ``tsu`` with default parameters as ``dut`` and drives it only through its ports. tb/tsu_tb_pkg.sv holds the register map and the bench's own SEC-DED encoder and decoder, and tb/bench.f lists the sources. Every run starts by checking that encoder and decoder against all 512 lines of tests/cases/secded_vectors.hex. A vector file that is missing, or that does not hold exactly the stated number of lines, fails the run.

``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 2 ns, with an odd phase offset that ``+seed`` moves. Inputs change 30% of a period after the clock edge, and outputs are sampled 15% of a period before the next edge. Every random choice comes from the bench's own generator, so a run draws the same values in every simulator.

How it checks
-------------

The bench keeps a shadow of every stored codeword, including the flips that STAGE_INJECT put there, and applies a batch to it at the handshake slot G. At each lookup it predicts the result from the shadow and from the control values in force, and files the prediction under the cycle seven cycles later. Each result port is then compared in that cycle: valid, data and error bit when a result is due, and valid, data and error all zero when it is not. The same prediction accumulates the expected corrected, uncorrectable, window-drop and phase-drop counts. The counters are read over AHB after at least 16 quiet cycles and must match exactly.

Two pipe models raise ``commit_ready_pn`` a set number of cycles after they see ``commit_valid``, stop their lookups until ``commit_done``, and lower their readies a set number of cycles later. The bench tracks arming and predicts the handshake cycle G, the window and the ``commit_done`` cycle, and it fails on any other ``commit_valid``, ``commit_slots`` or ``commit_done``. Runs can make a pipe break the rules: present lookups in every slot, withdraw its ready after G, leave its ready high after a handshake or through a reset, or present one lookup at a chosen slot after G.

The AHB-Lite master issues single or pipelined transfers. It drives ``ahb_hready`` as a fabric would, from ``ahb_hreadyout`` only while the TSU owns the data phase and high otherwise, and it drives IDLE while ``hresetn`` is low. Every response is checked against a register model, including the two-cycle shape of ERROR.

The master also times each data phase. STATUS and CONFIG must answer with no wait state, and an access to an unmapped address or with a size other than a word must end with the two ERROR cycles alone (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). In an access to a ``clk``-domain register, ``ahb_hresp`` must stay low in every wait state. An ordinary access to a ``clk``-domain register must take 4 to 8 wait states, the figure in doc/interface.rst. Every run starts with eight pipelined write and read pairs to the staging data registers, so that back-to-back crossings are timed at that run's ``hclk`` phase, and it prints how many accesses it timed with each number of wait states. A run that times none fails.

The bench reads the specification as follows where the port behaviour leaves a margin of a few cycles:

* Results due in the four cycles after ``rst_n`` falls may still appear and must then be right. Later ones must not appear. A lookup presented after ``rst_n`` falls and before ``lookup_ready`` falls expects no result.
* The TSU can still open a window in the cycles between ``rst_n`` falling and its synchronized reset. Entries within five slots of a cut may or may not have landed. The entries that did land must be a leading part of the batch, both copies must agree, and STATUS bit 2 must be set when any entry is missing.
* A push issued after ``rst_n`` falls must end with ERROR. A push whose request was already under way may end with OKAY, because it can land before the reset empties the buffer. Either way STAGE_COUNT reads 0 afterwards.
* ``ahb_hreadyout`` must be high from the fourth ``hclk`` cycle of an ``hclk`` reset.
* The interface gives 4 to 8 wait states as the normal figure for a ``clk``-domain access and names the cases that take longer. The bench leaves out the first such access after an ``hclk`` reset, any access whose data phase overlaps a handshake or starts within six ``clk`` cycles after one (which covers the four-cycle hold-off), and any access that starts or ends while a ``clk``-domain reset is under way or before STATUS bit 0 has cleared. Every other access is held to 4 to 8 with no margin added, because the runs use the specified clocks. At any other ``+period_ns`` the range is not applied, and the run says so. The design takes 5 wait states for accesses issued one at a time and 6 or 7 back to back, at every ``hclk`` phase that ``+seed`` sets.
* An unmapped address leaves nothing to wait for, so its data phase must be exactly the two ERROR cycles. A transfer whose address phase starts within four ``hclk`` cycles after ``hresetn`` rises is left out of the data-phase checks, because its data phase waits until the slave leaves reset.
* Two equal STAGE_INJECT positions in one half word are not used.

Runs
----

The clk cycles and times below are for the RTL in Verilator 5.046 on this machine, about 10 s for all twelve runs. The same runs pass in the team's four-state simulator (see tools/README.rst).

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Checks
     - clk cycles
     - Seconds
   * - ``+test=workload``
     - Loads 112 entries with some single-bit errors, turns every table live with ECC on, and presents every allowed lookup on both pipes for 1,000 cycles after warm-up. Prints ``FIGURE pipe_results_per_kcycle`` for the lower pipe (4,500 expected) and checks the counters. This run gives the activity for power.
     - 18,272
     - 0.3
   * - ``+test=load``
     - A one-entry commit, then both batches of tests/cases/load_entries.hex as 128-entry commits, each followed at once by a second commit. Every line of tests/cases/lookup_expect.hex is read from both pipes with ECC on and again after a commit that turns ECC off, and the model's prediction is compared with the bench's.
     - 41,394
     - 0.7
   * - ``+test=cold_map``
     - Review case R2. All 1,024 cold entries are loaded with their own index in eight 128-entry commits and read from both pipes while the cold table is not live and again after a live-mode commit with N = 1.
     - 77,875
     - 1.6
   * - ``+test=window``
     - R1 (readies raised three cycles apart, a lookup in every window slot, pipe 0 withdrawing after G, window drops counted, both copies read back), R4 (readies lowered one and two cycles after ``commit_done``, a full set of lookups in the first slot after the window, no drops), R9 (commits of 1, 3 and 5 entries under full traffic, each emptying exactly N slots, two when N is 1) and the ready left high from the last handshake, with pipe 0's lookups answered meanwhile.
     - 15,385
     - 0.4
   * - ``+test=ecc_switch``
     - R3. Commits of N = 1 to 5 toggle ECC enable under full traffic on entries with single-bit errors, with pipes that present lookups in every slot on odd N. Counters are checked after each commit. Also single, double and both-half errors through STAGE_INJECT, and two tables that are not live, one holding double errors and one never written, answering valid, zero and silent with ECC on. Then every table gets 64 entries with a single flip at each codeword position (position k in the low half and 63-k in the high half) and one clean entry, 325 entries in three commits. All of them are read from both pipes with ECC on (640 corrections per pipe) and again with ECC off (none), because each decoder corrects every data bit through its own logic.
     - 49,324
     - 1.2
   * - ``+test=protocol +seed=4``
     - Cold lookups in the wrong phase, inside and outside a window, the 129th push, a push, control write and commit during a commit, illegal targets, unmapped addresses and sizes other than a word (each ERROR with no wait state), IDLE and BUSY, a transfer to another slave, pipelined transfers, unlisted bits and accesses to ``clk``-domain registers while that domain is in reset.
     - 18,116
     - 0.4
   * - ``+test=clk_reset +seed=5``
     - R5 and R6. A reset under full traffic with nonzero counters and 64 staged entries, with lookups kept up through it and present in the first three cycles of ``lookup_ready``, then counters, STAGE_COUNT and control reading 0. A reset while ``commit_valid`` waits for the readies. Resets of 2 and 5 cycles during a push, with STATUS polled across them. H1 with a ready held through the reset, and H3 with ``hclk`` stopped through the reset.
     - 25,702
     - 0.5
   * - ``+test=cut_commit``
     - R6 and H6. Resets swept from G-2 to after the last write for windows of one and two entries, and at slots 0, 1, one between 64 and 103, and 120 of 128-entry windows. Each is followed by reads of the whole batch from both pipes and a check of STATUS.
     - 52,345
     - 1.1
   * - ``+test=hclk_reset +seed=1``
     - R7. ``hresetn`` is asserted at each of the first 12 ``hclk`` cycles of a ``clk``-domain write and of a read, with an access in the first cycle after it. Then writes in the first cycle after reset with the fabric's HREADY high, H4 (a commit write cut by ``hresetn`` and another right after it), and ``hclk`` resets during a commit under traffic.
     - 15,101
     - 0.3
   * - ``+test=hclk_reset +seed=2``
     - The same at another ``hclk`` phase.
     - 15,110
     - 0.3
   * - ``+test=model_cases``
     - The model-check cases P1 to P4, H2 and H5 as directed cases, with the lookups placed at their slots after G.
     - 11,058
     - 0.2
   * - ``+test=saturation``
     - One entry with ECC errors in each table (four corrected and four uncorrectable half words in all) is read from both pipes in rounds of 1, 2 and 8 lookups of each entry, and the counters are read after every round and again after a clear. Then both pipes present a cold lookup in every cycle of the wrong phase until both phase-drop counters stand four below 65,535. They are read there, after 20 more cycles (65,535), after 400 more (still 65,535) and after a clear and 10 more cycles.
     - 136,295
     - 2.7

Running one
-----------

The bench builds once and then runs once for each set of plusargs, from the repository root::

    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -f tb/bench.f --top tsu_tb -Mdir build/tb/obj -o tsu_tb
    build/tb/obj/tsu_tb +test=window +period_ns=0.69

Verilator 5.046 stops on the bench's width and delay warnings unless it is given ``-Wno-fatal``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and an error after the lines that say what differed and in which ``clk`` cycle. Each run also prints ``FIGURE cycles N``. ``+cases=DIR`` reads the vector files from another folder. A watchdog stops a run at 200,000 ``clk`` cycles.

Counter saturation
------------------

In the locked bench only the phase-drop counters are taken to their top through the ports, because a pipe can drop a cold lookup in every second cycle. The window-drop counters need some 450,000 cycles, since every window slot needs a push over AHB (about 20 cycles) and gives at most five drops, so a bench of the project's own takes them there ("Window-drop counters at their top", below). A 32-bit error counter grows by at most nine half words per cycle on average (two for each hot table, and two for the cold table every second cycle), so it would take some 480 million cycles.

For the error counters ``+test=saturation`` takes ``+counter_start=H`` (hex). With it, the four error counters must read H when the rounds of the run begin, and the bench raises its variable ``counter_start_due`` a few quiet cycles before. The bench drives the design through its ports alone, so that it also runs on the netlists, and H has to be put there from outside. ``make counter-sim`` runs the RTL under a wrapper (tests/counter_saturation_tb.sv) that instantiates ``tsu_tb`` and deposits H into the four counter registers when ``counter_start_due`` rises. The sign-off runs the bench without it. With H = FFFFFFF9 the first round leaves the counters at 0xFFFFFFFD, and the second takes them to 0xFFFFFFFF with three or more counts arriving in one cycle. They must then stay at 0xFFFFFFFF, and count from zero after a clear.

Without the deposit, ``+counter_start=FFFFFFF9`` makes the run fail at its first counter read (``counter 0x060 reads 0, expected 4294967289``), and ``make counter-sim-bad`` requires that failure. Against a copy of the RTL whose counters wrap instead of saturating, the run fails on both phase-drop counters (``reads 5, expected 65535``) and, with the deposit, on all four error counters.

Window-drop counters at their top
---------------------------------

The locked bench takes the phase-drop counters to their top, and the window-drop counters only to a few hundred. ``make drop-sim`` runs a bench of the project's own (tests/window_drop_tb.sv) that takes both window-drop counters to 0xFFFF through the ports with real drops and no deposit. It stages full batches of 128 entries over AHB, and in each window slot presents as many lookups as the slot may drop. It reads both counters after every window, checks the top reached from 0xFFFC in one slot of several drops, the second pipe's top while the first stays there, 1,280 more drops of each pipe past the top, and the clear of one counter alone, and it checks every window's ``commit_slots`` and ``commit_done`` and every result port against the lookups that were not dropped. On release 1.1's RTL it takes 451,751 ``clk`` cycles and 161 counter reads, and ``make drop-sim-netlist`` passes the same run on ``tsu_eco2``'s routed netlist, which is proved equal to that RTL. ``make drop-sim-bad`` runs it on a copy whose counters wrap instead of saturating, and it must fail in the checks top, second_top, past_top and clear alone, with ``P0_WINDOW_DROPS reads 0x00000001, expected 0x0000ffff``.

With ``WINDOW_DROP_H2`` defined the same bench drives ``tsu_h2``, with two hot tables and the error bit of a lookup to a table that is not live expected high (``make h2-drop-sim``, 746,531 cycles). ``make h2-drop-sim-mutant`` forces bit 11 of pipe 0's window-drop adder to 0, the sign-off's surviving mutant of ``tsu_h2``, and the run must fail on reads of ``P0_WINDOW_DROPS`` alone.

AHB slave fix
-------------

The fix in ahb_fix/ has two runs of its own in the bench patch ahb_fix/bench.patch. Make applies it with the RTL fix to the sources of ``tsu_eco2`` and ``tsu_1600_meco``, and so to those of ``tsu_h2``, which are built on the metal change's. Each bench already has the sign-off's twelve runs, so both go into the two ``hclk_reset`` entries of those levels' design descriptions (``+test=hclk_reset,hclk_reset_write,status_clear_read``).

``+test=hclk_reset_write`` cuts writes with ``hresetn``, and after each cut the register must read 0 or the written value:

* ``cut_first_data_cycle``: a write to STAGE_DATA0 and one to CONTROL, each with ``hresetn`` falling 0.001, 0.3, 0.6, 0.8 and 1.0 ns after the edge that ends the write's address phase. The master then drives IDLE and the complement of the write data, and ``hresetn`` stays low for three ``hclk`` edges.
* ``cut_queued_write``: a write to STAGE_DATA1 followed back to back by one to STAGE_DATA0, with ``hresetn`` falling 0.001 to 1.981 ns into the second write's second data cycle in twelve trials. The first write must end OKAY.

``+test=status_clear_read`` reads STATUS right behind a zero-wait STATUS write, with the read's address phase in the write's data phase. ``bit1_clear_read`` writes 0x2 after a ``clk`` reset and must read 0x0. ``bit2_clear_read`` cuts an empty commit with a ``clk`` reset, so STATUS reads 0x6, then writes 0x4 and must read 0x2, and writes 0x2 and must read 0x0.

``make ahb-fix-bench-bad``, ``make meco-ahb-fix-bench-bad`` and ``make h2-ahb-fix-bench-bad`` run both tests in the team's four-state simulator on the level's sources, where every check must pass, and on a copy with ahb_fix/rtl.patch taken out. On the copy the runs must fail in these four checks alone: all ten first-cycle cuts leave the data that the master drove in reset, at least one queued cut does, and each STATUS read returns its bit still set (``STATUS read right behind a write of 0x00000002 reads 0x00000002, expected 0x00000000``). Without the fix the queued cut leaves that data in 10 to 12 of the 12 trials at 690 ps and in all 12 at 625 ps, over the 13 ``hclk`` phases that ``+seed`` 1 to 13 set. Each target takes under a second.

Release 1.1: uncorrectable-table flags
======================================

Release 1.1 adds P0_UNCORRECTABLE_TABLES and P1_UNCORRECTABLE_TABLES at 0x070 and 0x074. The bench change is a patch like the RTL change (eco/bench.patch), so the released bench above stays as it is, and ``make eco2-sources`` applies it to the copy in build/tsu_eco2/src that the sign-off of ``tsu_eco2`` runs.

The patched register model keeps five flags per pipe. A predicted lookup sets the flag of its table on its pipe whenever it adds an uncorrectable half word to that pipe's counter (ECC enabled and the table live), a write of 1 clears a flag, and a ``clk``-domain reset clears them all. Wherever a run reads the counters it also reads both flag registers, and where it clears the counters it also writes random ones to the flags, so all twelve runs check the flags too. Note that this makes every run a little longer (the workload run takes 18,365 cycles). The protocol run uses 0x078 as its unmapped example in place of 0x070.

The sign-off accepts twelve runs at most, so the new run goes behind the model-check cases in one entry, ``+test=model_cases,uncorrectable_tables``. ``+test`` takes a comma-separated list and runs its parts one after the other.

Named checks
------------

``+test=uncorrectable_tables`` loads four entries into every table: one with a double flip in the low half word, one in the high half word, one in both halves and one with a single flip. It then runs the checks below in order. Each check prints ``PASS check NAME`` or ``FAIL check NAME``, and the run passes only when every check it started has passed.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
   * - ``set``
     - An uncorrectable lookup of each hot table and of the cold table, on one pipe at a time, sets exactly the flag of that table on that pipe, and every other bit of both registers reads 0. Low, high and both half words are used.
   * - ``w1c``
     - With every flag set, writes of 0 and of the unlisted bits change nothing. Writes of 1 clear one flag at a time and leave the others and the other pipe's. Reads and writes of both offsets end OKAY.
   * - ``set_only_by_uncorrectable``
     - Corrected half words, lookups with ECC disabled, lookups of tables that are not live and cold lookups in the wrong phase set no flag.
   * - ``counter_write``
     - Writes to all eight counters leave every flag set.
   * - ``traffic``
     - After 600 cycles of random lookups over the error entries and clean ones, the flags and counters match the model.
   * - ``hclk_reset``
     - An ``hclk`` reset leaves the flags set. Then five more, each followed at once by one access to STATUS, CONFIG or an unmapped address, which the slave holds until it leaves reset and must then answer as usual.
   * - ``clk_reset``
     - A ``clk``-domain reset under full traffic clears every flag.
   * - ``set_in_counter_write``
     - An uncorrectable half word whose count meets a write to the pipe's UNCORRECTABLE counter leaves the counter at 0 and sets the flag (see below).
   * - ``set_with_clear``
     - A flag cleared around a count reads 0 up to one slot and 1 from the next on (see below).
   * - ``set_saturated``
     - Only with ``+counter_start=H``. Both UNCORRECTABLE counters must read H, reach 0xFFFFFFFF and stay there while an uncorrectable lookup of each table sets its flag.
   * - ``base_error``
     - Only with ``+base_design``, for the release 1.0 designs. Every read and write of both offsets, before and after uncorrectable lookups, ends with the two ERROR cycles and no wait state, and no flag is expected.

The two same-cycle checks need a write that reaches the ``clk`` side in a known cycle. At 690 ps and 2 ns both clocks return to the same phase every 200 ``clk`` cycles (138 ns). Each trial therefore waits 40 idle cycles so that the crossing starts from rest, starts its lookups 16 cycles before such a cycle and issues the write in it. The write then lands in the same cycle of every trial, and slot k below is the k-th cycle after the lookups start. A clock period with no common phase within 4,000 cycles fails the check.

A first trial presents a lookup with two uncorrectable half words in every slot from 0 to 47 and writes the counter. The counts that are left show which slot's count met the write (slot 16 on both pipes). ``set_in_counter_write`` then puts one uncorrectable half word into each of slots 13 to 19 in turn, with the same write. The flag must be set after every trial, and the counter must read 0 up to that slot and 1 after it, so the count that met the write was dropped by the counter and still set the flag. ``set_with_clear`` repeats the sweep over slots 14 to 24 with a write of 1 to the flag instead. The flag must read 0 up to one slot and 1 from the next on. The RTL keeps the counts from slot 19 on, on both pipes, so its clear acts three slots later in the flag's path than the counter write does in the counter's. Which slot's count meets the clear inside the flag register can't be seen at the ports. This check therefore shows that the clear acts in one fixed cycle and that later counts set the flag again, but not that a set in the clear's own cycle wins over it. The unit run of the flag register (below) checks that rule.

Hold-off after a handshake
--------------------------

The interface holds accesses to ``clk``-domain registers for four ``clk`` cycles after a handshake G. The patched window run ends with a named check, ``hold_after_handshake``, that shows this at the ports. An empty commit runs only until G+3, inside the held cycles, so a COMMIT read that would be performed in G+2 or G+3 must wait until the commit has ended and then read 0.

Each trial stages its entries, writes COMMIT with both readies low and waits for the common phase of the two clocks. It then issues a COMMIT read in that phase, so the read reaches the ``clk`` side in the same cycle of every trial, and raises both readies so that G falls a chosen number of cycles from the issue. The read's cycle is found first with 8-entry commits, which run until G+9, far from the held cycles. With G moved from 3 cycles before the issue to 8 after it, the read must return 0 up to one offset and 1 from the next on, and that offset plus 9 gives the cycle in which the read is performed (11 cycles after the issue in the sign-off run, and 9 to 11 at the other ``hclk`` phases that ``+seed`` sets). Two empty commits then place that cycle at G+2 and G+3, and the read must return 0. A third places it at G-1, where the commit still waits for its handshake, and the read must return 1. The check adds about 5,500 cycles to the window run, which now takes 21,650.

Flag register on its own
------------------------

tests/uncorrectable_flags_tb.sv (added by the patch) drives one pipe's ``tsu_result_stage`` through its own ports, without the rest of the design. A flag's set input is the uncorrectable bit of its table in the S7 result registers, and its clear input comes from the register block. The testbench presents hot reads and cold reads at S5, through the cold crossbar with the other three banks carrying reads of their own. Each read is a pair of codewords from the bench's encoder with no flip, one flip or a double flip in the low, the high or both half words. With ECC enabled and the table live, a double flip sets the flag's input three cycles after the read enters S5, and the testbench drives the clear input in exactly that cycle where a case needs it. The result stage's uncorrectable count output, two cycles later, confirms that every set arrives in the cycle that the testbench expects.

A reference written from the flag rules is checked at every edge for each of the five flags: a set wins over a clear in its own cycle, only a clear or a reset takes a flag down, and each flag follows its own inputs alone. Each edge is judged from the flag as it stood before it, so a wrong edge fails only the check of its own case. The directed part sets, holds and clears every flag, sets and clears each flag in one cycle from 0 and from 1, alone and all five together, puts every case into one cycle, clears between two sets and through eight cycles of sets, resets with sets in flight and in the cycle of a set, and runs with ECC disabled and with two tables not live. Then 20,000 cycles of random reads follow, with a clear of each flag in 12% of the cycles, of all five in 2%, and a reset every 3,333 cycles. A check that meets its case in fewer than 50 cycles fails, and so does ``set_wins`` when it has not met at least 20 flags that were set and 20 that were clear.

.. list-table::
   :header-rows: 1

   * - Check
     - Edges judged
     - Cycles met
   * - ``set``
     - a set with no clear, so the flag must be 1
     - 19,103
   * - ``set_wins``
     - a set and a clear of the same flag in one cycle, so the flag must be 1
     - 2,931 (1,971 with the flag set before, 960 with it clear)
   * - ``clear``
     - a clear with no set, so the flag must be 0
     - 10,736
   * - ``hold``
     - neither, so the flag must keep its value whatever the other flags do
     - 72,735
   * - ``reset``
     - a reset, so the flag must be 0 whatever its set and clear
     - 130
   * - ``count``
     - the uncorrectable count output against the double-flipped half words of live tables
     - 21,127

The run takes 21,128 cycles. These are the counts of ``make eco2-flags-sim``, and every check passed. Note that the unit run leaves out the register block and the crossing, which the bench's ``w1c`` and ``set_with_clear`` checks cover at the ports.

Runs outside the sign-off
-------------------------

These runs use the team's four-state simulator (see tools/README.rst). Each took under a second on this machine.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Passes when
   * - ``make eco2-bench-base``
     - ``+test=uncorrectable_tables +base_design`` on the released RTL with the patched bench
     - ``base_error`` and the run pass
   * - ``make eco2-bench-bad``
     - ``+test=uncorrectable_tables`` on the released RTL
     - the run fails, with ``read of 0x070 ended ERROR, expected OKAY`` and ``FAIL check set``
   * - ``make eco2-counter-sim``
     - ``+test=uncorrectable_tables +counter_start=FFFFFFFE`` on the patched RTL, under tests/uncorrectable_saturation_tb.sv (added by the patch), which deposits the start into both UNCORRECTABLE counters when the bench raises ``counter_start_due``
     - ``set_saturated`` and the run pass. The first lookup takes the counters to 0xFFFFFFFF, and four more at the top each set their flag.
   * - ``make eco2-counter-sim-bad``
     - the same without the deposit
     - the run fails, with ``counter 0x064 reads 0, expected 4294967294`` and ``FAIL check set_saturated``
   * - ``make eco2-flags-sim``
     - tests/uncorrectable_flags_tb.sv on the patched result stage
     - all six checks and the run pass
   * - ``make eco2-flags-sim-bad``
     - the same on a copy of the result stage, made by the target in build/eco2_sim/clear_wins, in which a clear wins over a set in the same cycle
     - the run fails with ``FAIL check set_wins`` (2,931 errors), and the other five checks pass
   * - ``make grade-ahb-sim``
     - grade/tests/ahb_wait_625_tb.sv on the grade's RTL, ``clk`` in half periods of 312 and 313 ps, ``hclk`` at 2 ns moved across 60 ``clk`` phases
     - every access alone takes 5 wait states, every back-to-back access 5 to 7, the first access after an ``hclk`` reset 13, and every access ends OKAY with reads as written (seen: 5, 6 and 13 in 288, 336 and 12 accesses)
   * - ``make grade-ahb-sim-bad``
     - the same, expecting one wait state fewer (``+alone=4 +back_min=4 +back_max=6``)
     - the run fails ``alone`` and ``first_after_hclk_reset``, and the phase and response checks pass
   * - ``make grade-ahb-sim-mutant``
     - the same on a copy of the grade's RTL whose settle counter is cleared by every acknowledge, the sign-off's surviving mutant of the grade
     - the run fails ``back_to_back`` (13 wait states) and ``alone`` (7 to 10)
   * - ``make commit-answer-sim``
     - grade/tests/commit_answer_tb.sv on the grade's RTL at 625 ps and 690 ps, which predicts every STATUS read from the recorded clock edges
     - all seven checks and both runs pass
   * - ``make commit-answer-sim-bad``
     - the same on a copy with the commit answer's reset condition inverted, the survivor of release 1.1's second mutant draw
     - the run fails ``short_commit`` (bit 3 set for 2 to 3 ``hclk`` cycles), and the other checks pass

The patched bench with ``+base_design`` also fails on the patched RTL, because both offsets answer OKAY after a data phase of six cycles.

Sign-off figures
----------------

``signoff run signoff/tsu_eco2.toml --only lock,design,bench,coverage,mutants -j 4`` passed all five checks on the bench with the hold-off check, with its logs in build/signoff/eco2_function2. It took 5 min 4 s (bench 187 s, coverage 252 s and mutants 302 s, side by side). The run before that check (build/signoff/eco2_function) gave the same coverage and mutant figures, with all twelve runs in 12.9 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - line coverage
     - 100% (610 of 610)
     - 90%
   * - branch coverage
     - 100% (294 of 294)
     - 90%
   * - mutants caught, all
     - 30 of 30 (one more proved equivalent, two set aside by rule)
     - 26 of 30
   * - mutants caught, control
     - 20 of 20 (one more proved equivalent, one set aside by rule)
     - 14 of 20
   * - clk cycles of ``+test=model_cases,uncorrectable_tables``
     - 36,203, in 0.87 s
     -
   * - clk cycles of ``+test=window``
     - 21,650, in 0.62 s
     -
   * - all twelve runs in Verilator
     - 14.6 s
     - 40 s

Before the ``hclk_reset`` check got its first-cycle accesses, the only lines not reached were the six of the AHB slave's path for a held access to STATUS, CONFIG or an unmapped address. The sign-off takes the first draw of mutants.

A second draw (``--seed 2``) caught 29 of 30 and 19 of 20 on the bench before the hold-off check, with its logs in build/signoff/eco2_mutants_seed2. Its two survivors are in release 1.0 logic. One holds the reset of the updater's control-token trail on, so the trail stays empty and accesses are held for one cycle after a handshake instead of four. ``hold_after_handshake`` was written for it, and it fails on that mutant with the reads in G+2 and G+3 returning 1. ``signoff run signoff/tsu_eco2.toml --only mutants --seed 2 -j 4`` on the current bench, with its logs in build/signoff/eco2_mutants_seed2b, caught 29 of 30 and 20 of 20, the token trail in the window run.

The other survivor inverts the reset condition of the register block's commit answer, so the answer is cleared in every cycle outside reset. The answer keeps the commit report to the ``hclk`` side high until the COMMIT write's acknowledge has been released, and without it the report falls when the commit ends. The only change at the ports is how long STATUS bit 3 stays set after a commit that ends before its COMMIT write has completed. It was measured with a scratch run that is not kept, on the RTL and on a copy with the mutant: both readies rise in the first cycle of ``commit_valid`` on an empty commit, and eight STATUS reads follow the COMMIT write back to back. The design keeps bit 3 set for the first four reads and the mutant for the first two (three when the readies rise two cycles later), at every ``hclk`` phase that ``+seed`` sets. With the readies six or ten cycles late the two gave the same reads (tried at the first phase only). The interface specification (Register map) then said only that bit 3 is cleared a few ``hclk`` cycles after the commit ends, which both met. For release 1.2 it gives the exact bound: after a commit that ends before its COMMIT write has been released, bit 3 stays set for exactly 4 ``hclk`` cycles with ``clk`` at 690 ps (3 or 4 at 625 ps), and after a longer commit it clears 4 ``clk`` plus 2 to 3 ``hclk`` periods after ``commit_done`` rises. ``make commit-answer-sim`` (grade/tests/commit_answer_tb.sv) drives the ports only, predicts the exact STATUS value of every read from the recorded clock edges, and checks 128 commits, clk resets cut into a waiting commit and swept through the COMMIT write's crossing, the first access after a clk reset and an hclk reset in a running commit, at 625 ps and at 690 ps. It passes on release 1.1's RTL. ``make commit-answer-sim-bad`` runs it on a copy of that RTL with exactly this mutant, and it fails ``short_commit`` (bit 3 set for 2 to 3 ``hclk`` cycles, a read giving 0x00000000 where 0x00000008 is expected). The sign-off's own mutant check still counts the mutant as a survivor, because it runs only the locked bench. An inverted reset value of the answer, as opposed to the inverted condition, changes nothing at the ports: the answer then matters only in the first access after a clk reset, when bit 3 is already 0, and the same test passes on such a copy.

Netlist proofs
==============

Four proofs compare the netlists of every level with their sources. The sign-off's figures below are those of run r08, and the register proof's those of run r09 on the same netlists.

.. list-table::
   :header-rows: 1

   * - Proof
     - Compares
     - Not proved
   * - sign-off ``equiv``
     - each final netlist with its own synthesis netlist, in full
     - nothing
   * - sign-off ``rtl``
     - each final netlist with its RTL, register by register
     - 132 next states, left to random cycles
   * - the project's equivalence check
     - each routed netlist with its RTL at the outputs and SRAM input pins, registers free to differ
     - next states one by one, scan mode, glitches
   * - ``make register-proof``
     - each routed netlist with its RTL at every next state, output and SRAM input pin, registers paired by name
     - scan mode

Sign-off checks
---------------

The sign-off's ``rtl`` check pairs each register of the final netlist with its RTL register. It proves all 1,206 outputs, all 1,948 SRAM inputs, every register's clock and reset, and the next states of all registers but 132 (9,395 of 9,527 on ``tsu`` and ``tsu_eco``, 9,405 of 9,537 on ``tsu_eco2``). The 132 are twelve bits of ``push_codeword`` in ``u_control.u_updater`` (0, 1, 2, 4, 8, 16, 32, 64, 65, 66, 68 and 96) and the parity register and syndrome bits 0 to 4 of each of the 20 SEC-DED decoders. The check leaves them to 64 random runs of 20,000 cycles, which found no difference, so it counts 132 of its 31,735 compare points (31,765 on ``tsu_eco2``) as not fully proved. The ``equiv`` check proves each final netlist equal to its synthesis netlist in full.

Equivalence check
-----------------

``make equivalence``, ``make eco-equivalence`` and ``make eco2-equivalence`` prove every routed netlist equal to its RTL at all outputs and SRAM input pins, with a checked certificate and no point left open. ``tsu_eco2`` is proved against the patched RTL, and the same check must find it different from the released RTL (it differs at ``ahb_hresp``). The check lets the registers of the two designs differ, so for the 132 registers above it proves what they drive but not their next states one by one. It holds ``scan_en`` at 0 and looks for no glitch. On a copy of the frozen netlist with one gate flipped in a decoder's syndrome cone it gave no answer where it should have found a difference (doc/release.rst, "Known to be open"), so faults of that kind are left to the register proof.

Register-by-register proof
--------------------------

``make register-proof`` proves each level's routed netlist against its RTL with every register paired by name: ``tsu`` and ``tsu_eco`` against rtl/, and ``tsu_eco2`` against the patched copy. Both designs are read flat by Yosys and every register is cut, so each next state, output and SRAM input pin is a combinational compare point. ABC sweeps the miter and builds a BDD of every point left. A point passes only where the difference is the constant 0, and the check fails if a register, output or pin has no partner, or if a cell or register type is one that the script does not model. ``scan_en`` is held at 0.

The check covers the 132 next states that the sign-off's ``rtl`` check leaves to random cycles (check bits of ``push_codeword`` and the decoders' parity and syndrome bits 0 to 4). Their XOR trees are grouped differently in the netlist and in the RTL, which is hard for a SAT solver and easy for BDDs. ``make register-proof-bad`` swaps two inputs of an AO32 cell in a decoder's syndrome cone and requires the check to fail on that decoder's syndrome bits.

The compare points are every register's next state, the 1,206 outputs and 1,922 SRAM input pins (the 1,948 that the sign-off counts, less the 26 clock pins). Run r09 proved all of them on every level:

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Points proved
     - Time
   * - ``tsu``
     - rtl/
     - 12,655 (9,527 next states)
     - 35 s
   * - ``tsu_eco``
     - rtl/
     - 12,655 (9,527 next states)
     - 35 s
   * - ``tsu_eco2``
     - patched copy
     - 12,665 (9,537 next states)
     - 33 s

Scan mode is proved by neither this check nor the equivalence check, and rests on the scan shift simulation through every chain.

Continuous integration
======================

CI runs ``make test`` through ``.ci/run``, which installs make and Python 3 where they are missing and works with an empty HOME. ``make test`` first builds the updated kit and the patched sources of releases 1.1 to 1.4, then runs seven lists of targets side by side, each in the order below, and last the checks that read every level. The RTL checks are split by their sources into four lists, because the sign-off command's function checks of ``tsu``, ``tsu_eco2`` and ``tsu_h2``, mutants included, take about as long as a layout each. The other three lists are the layout of the released levels, the 1.6 GHz grade with its metal change, and the two-table derivative. It fails when any target fails. A target whose name ends in ``-bad`` or ``-mutant`` runs a check on a bad input and passes only when that check fails for the expected reason.

.. list-table:: RTL checks of the block (``make test-function``)
   :header-rows: 1

   * - Step
     - Targets
   * - Reference model self-test, and the vector files in tests/cases/ against their generator
     - ``model-selftest``, ``vectors-check``
   * - The sign-off command's lock, design, bench, coverage and mutant checks on the RTL
     - ``function``
   * - Four-state reset simulation, counter saturation and the window-drop counters at their top, each with its bad case
     - ``reset-sim``, ``reset-sim-bad``, ``counter-sim``, ``counter-sim-bad``, ``drop-sim``, ``drop-sim-bad``

.. list-table:: RTL checks of release 1.1 (``make test-function-eco2``)
   :header-rows: 1

   * - Step
     - Targets
   * - The patched model's self-test and the sign-off command's function checks on the patched design
     - ``eco2-model-selftest``, ``eco2-function``
   * - The extra simulator runs ("Runs outside the sign-off") with their bad cases
     - ``eco2-bench-base``, ``eco2-bench-bad``, ``eco2-counter-sim``, ``eco2-counter-sim-bad``, ``eco2-flags-sim``, ``eco2-flags-sim-bad``
   * - The AHB slave fix's runs on the RTL without the fix
     - ``ahb-fix-bench-bad``

.. list-table:: RTL checks of the grade and its metal change (``make test-function-grade``)
   :header-rows: 1

   * - Step
     - Targets
   * - Release 1.2: the sign-off command's lock, design and bench checks with ``clk`` at 625 ps, the wait states at exactly 625 ps with their bad case and the surviving mutant, and STATUS bit 3 with its bad case
     - ``grade-function``, ``grade-ahb-sim``, ``grade-ahb-sim-bad``, ``grade-ahb-sim-mutant``, ``commit-answer-sim``, ``commit-answer-sim-bad``
   * - Release 1.3: the metal change's patched model, the sign-off command's lock, design and bench checks on its patched RTL, and its testbench on the grade's RTL and on a copy with the draft's reset term, both of which must fail in the new checks alone
     - ``meco-model-selftest``, ``meco-function``, ``meco-bench-base``, ``meco-bench-bad``
   * - The AHB slave fix's runs on the metal change's RTL without the fix
     - ``meco-ahb-fix-bench-bad``

.. list-table:: RTL checks of the two-table derivative (``make test-function-h2``)
   :header-rows: 1

   * - Step
     - Targets
   * - The model at two tables, and its bad case with the metal change's revision left at 1
     - ``h2-model-selftest``, ``h2-model-selftest-bad``
   * - The sign-off command's lock, design, bench, coverage and mutant checks on ``tsu_h2``, with vectors made by the model at two tables
     - ``h2-function``
   * - The bench's ``two_tables`` check on drafts with CONFIG at 0x12 and with targets 2 and 3 legal, each of which must fail in that check alone
     - ``h2-bench-bad``, ``h2-bench-target-bad``
   * - Four-state reset through the top ``tsu_h2``, the window-drop counters at their top, and the sign-off's surviving mutant, each with its bad case
     - ``h2-reset-sim``, ``h2-reset-sim-bad``, ``h2-drop-sim``, ``h2-drop-sim-mutant``
   * - The AHB slave fix's runs on the derivative's RTL without the fix
     - ``h2-ahb-fix-bench-bad``

.. list-table:: Layout of the released levels (``make test-layout``)
   :header-rows: 1

   * - Step
     - Targets
   * - Bad cases of the project's target checks and of the route gate
     - ``checks-bad``, ``route-gate-bad``
   * - The placed design held to the floorplan and scan targets
     - ``flow-check``, ``flow-check-bad``
   * - The sign-off command's early checks on the placed DEF
     - ``early``
   * - The full-size design from RTL through detailed routing and the GDS, and the route gate
     - ``finish``, ``route-gate``
   * - The routed netlist proved equal to the RTL, and the scan shift through every chain, each with its bad case
     - ``equivalence``, ``equivalence-bad``, ``scan-sim``, ``scan-sim-bad``
   * - The check that the updated kit's capacitance and banned cells took
     - ``kit-check``, ``kit-check-bad``
   * - Kit-update ECO at full size through detailed routing with its route gate, the early checks on its placed database, the equivalence check of its netlist and its own checks
     - ``eco``, ``eco-gate``, ``eco-early``, ``eco-equivalence``, ``eco-checks``, ``eco-checks-bad``
   * - Release 1.1 functional ECO through detailed routing with its route gate and early checks, its netlist proved equal to the patched RTL and different from the released RTL, the frozen exceptions against the ECO's log, its own checks and the scan shift through every chain
     - ``eco2``, ``eco2-gate``, ``eco2-early``, ``eco2-equivalence``, ``eco2-frozen-check``, ``eco2-frozen-check-bad``, ``eco2-checks``, ``eco2-scan-sim``
   * - The register proof's bad case
     - ``register-proof-bad``

.. list-table:: Layout of the 1.6 GHz grade (``make test-grade``)
   :header-rows: 1

   * - Step
     - Targets
   * - The sign-off command's early checks on the placed DEF
     - ``grade-early``
   * - The grade at full size from synthesis through detailed routing, the last repair and the GDS, and its route gate
     - ``grade``, ``grade-gate``
   * - The routed netlist proved equal to the grade's RTL, and the scan shift through every chain
     - ``grade-equivalence``, ``grade-scan-sim``
   * - Release 1.3: the spare clusters on the placed and routed DEFs, and the check's bad case with one cluster removed
     - ``grade-spare-check``, ``grade-spare-check-bad``
   * - Release 1.3: the metal change on the grade's routed database, its netlist proved equal to the patched RTL and different from the grade's, the scan shift through every chain, its spare clusters with some in use, and its figures
     - ``meco``, ``meco-equivalence``, ``meco-scan-sim``, ``meco-spare-check``, ``meco-figures``

.. list-table:: Layout of the two-table derivative (``make test-h2``)
   :header-rows: 1

   * - Step
     - Targets
   * - The floorplan check with 18 macros, two macro rows and the derivative's utilization, and its bad case with one SRAM missing
     - ``h2-flow-check``, ``h2-flow-check-bad``
   * - The sign-off command's early checks on the placed DEF
     - ``h2-early``
   * - ``tsu_h2`` at full size from synthesis through detailed routing, the last repair, fill and the GDS, and its route gate
     - ``h2``, ``h2-gate``
   * - The routed netlist proved equal to the RTL of ``tsu_h2``, and the scan shift through every chain, each with its bad case
     - ``h2-equivalence``, ``h2-equivalence-bad``, ``h2-scan-sim``, ``h2-scan-sim-bad``
   * - Spare clusters on the placed and routed DEFs with the north-west corner's bad case, every row site covered by a cell, and the SLVT share, instance count and banned cells
     - ``h2-spare-check``, ``h2-spare-check-bad``, ``h2-fill-check``, ``h2-layout-checks``

.. list-table:: Every level (``make test-levels``)
   :header-rows: 1

   * - Step
     - Targets
   * - The grade's SLVT share, instance count, banned cells and footprint against the 1.45 GHz block, and the footprint check's bad case
     - ``grade-layout-checks``, ``grade-footprint-bad``
   * - Bad cases of the derivative's size check and of its fill check (the grade's layout, which leaves row sites empty)
     - ``h2-checks-bad``, ``h2-fill-check-bad``
   * - The window-drop counters at their top on ``tsu_eco2``'s routed netlist
     - ``drop-sim-netlist``
   * - Every register's next state of all six routed netlists proved against their RTL
     - ``register-proof``
   * - The router's DRC markers over the whole die of every level
     - ``drc-count``, ``drc-count-bad``
   * - Bad inputs of the pictures, then the hand-off views of all six designs with their checks
     - ``pictures-bad``, ``views``, ``views-check-bad``

The route gates fail on a router DRC marker, overflow, unrouted net, illegal placement, open supply pin or negative slack that signoff/pending does not list. The README gives the time that CI takes.
