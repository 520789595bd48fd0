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

We checked that the self-test can fail by running it on a copy whose encoder leaves out check bit 32 (160 checks failed) and on one that leaves out the overall parity bit (2,215 failed).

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
