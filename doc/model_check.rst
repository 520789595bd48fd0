Model check of the commit protocol
==================================

The commit window is the part of the block where two clock domains, two pipes
and the updater must agree, so it was checked with two small Murphi models
before the updater was written. ``model/murphi/commit_handshake.m`` holds the
handshake messages between the pipes, the updater, the AHB side and the two
resets. ``model/murphi/commit_pipeline.m`` holds the lookup pipeline S1 to S7
and the window-write pipeline cycle by cycle, with the control token. Both are
checked with rumur at the smallest sizes at which commits, lookups and resets
collide.

``make model`` runs both outside CI. For each model it generates the verifier,
compiles it with ``gcc -O2 -mcx16``, runs it on four threads with a limit of
300 s and 8 GB, and then runs every wrong rule listed below, each of which must
give a counterexample. The target fails if a model finds an error, if a wrong
rule passes, or if a run hits the time limit. Logs and traces are left in
``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time (4 threads)
   * - commit_handshake
     - N = 1 to 3, two pipes, one of them may break the pipe rules
     - 32,921
     - 482,201
     - 2 s
   * - commit_pipeline
     - N = 1 to 3, one row per table, two lookups in flight
     - 2,493,824
     - 6,953,664
     - 60 s

Both end with "No error found", including the liveness properties and the
deadlock check. The wrong rules fail within 4,000 states (handshake) and
260,000 states (pipeline).

Handshake model
---------------

One rule is one clk cycle. It picks each pipe's ready and lookup for the
cycle, the TSU reacts as the plan says, and every register moves at the edge.
The hclk side (software writing the commit register through the four-phase
crossing) moves in rules of its own that interleave freely with the clk
cycles, so every synchronizer delay is covered. A clk-domain reset and an hclk
reset can be asserted between any two events. The clk reset lasts at least one
cycle and ends only after the hclk side has sampled it, which is what the
32-cycle stretch gives.

Pipe 0 always keeps the pipe rules. Pipe 1 keeps them in one half of the state
space and in the other presents lookups and moves its ready at random. The
staged count is drawn when the commit write is taken (0 to 3 entries, so N is
1 to 3). A commit write is refused only until the last entry has landed, a
shorter span than decision 7 below, which lets the model try more. Entries are counted through a two-stage write pipeline, so a reset
can cut a batch at any point, and a ghost flag records whether the write that
is waiting for its acknowledge has been performed.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - window opens only on empty slots
     - at G, every pipe that keeps the rules is holding
   * - runs of empty slots cover the window
     - such a pipe holds in every window slot and in the commit_done cycle
   * - SRAM port safe from a pipe that breaks the rules
     - no lookup is accepted in a window slot
   * - commit_done exactly once per window
     - assertion at each commit_done and when the batch has landed
   * - batch complete
     - every staged entry reaches the tables unless a reset cuts it
   * - cut commit
     - a reset that ends a commit before its last write has landed leaves
       commit cut set when it ends
   * - one commit per commit write
     - a write is never performed twice, and is acknowledged only after it
       was performed
   * - no deadlock
     - two holding pipes always complete the handshake, a holding pipe always
       has a commit to wait for, and from every state a pipe can be released
       and the commit can end (liveness)

It leaves out the tables, data and control values (the pipeline model has
them), every AHB register other than commit, the clearing of status bits by
software, the length of the resets beyond the rule above, and the power-up
values of flops that have no reset.

Pipeline model
--------------

One rule is one clk cycle, in which each register stage moves one step. The
tables are one hot table in two copies (one per pipe) and one cold bank.
Lookups never write and never wait for each other, and no stall or bypass is
planned, so the model tracks at most two lookups at a time (one new per cycle, in any
of the lanes pipe 0 hot, pipe 1 hot and cold) and one row of each table. A
batch entry either writes that row, hot or cold, or writes some other row,
which only takes its slot. A stored word is either zero or a one with a
single-bit error, so a result shows both whether the batch was seen and which
ECC enable was used.

Each lookup takes the result it must give when it is presented, from a
reference that applies the whole batch at G, and carries it to S7. A commit
draws its new ECC-enable and live values at G, and the token carries them down
S1 to S7. S6 reads the ECC enable (the syndrome is zeroed when it is off), and
S7 reads the ECC enable and the live bit. Entry k enters the write pipeline at
the end of slot G+k and reaches the SRAMs at the S3 edge of that slot, both
hot copies at the same edge. Lookups are not presented in window slots, since
the TSU drops them there.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - no lookup sees part of a batch
     - every result equals the one taken at presentation
   * - hot copies agree at every lookup slot
     - compared at every S3 edge outside the window, and whenever no write is
       in flight
   * - SRAM port
     - no window write lands at the S3 edge of a lookup slot
   * - old or new control values
     - the copy that S6 and S7 read belongs to the same commit as the lookup
   * - error count
     - a corrected error is counted only for a live table with ECC enabled
   * - order and latency
     - results leave in the order presented, exactly seven edges after
       presentation
   * - no deadlock
     - from every state the commit can end (liveness)

It leaves out the pipes' hold rules and resets (the handshake model has them),
cold_phase and the return crossbar (a cold lookup may be presented in any
cycle, which covers both phases), cold requests in the wrong phase, separate
live bits for the hot and cold tables (one bit stands for the tracked table's
own), double-bit errors and the counter values. At most one tracked lookup is
presented per cycle, so two results leaving in the same cycle are not
compared. A second commit waits until the token of the first has left S7.

Decisions the plan left open
----------------------------

The models had to fix the following. They belong in the specification.

#. A pipe raises ``commit_ready_pn`` only from low and only while
   ``commit_valid`` and ``lookup_ready`` are high. After a handshake or a clk
   reset its ready must be low for at least one cycle in which
   ``lookup_ready`` is high before it counts again. A pipe that stops its
   lookups with a ready left high waits forever (case H5).
#. Lookups presented in slot G are dropped from the handshake itself
   (``commit_valid``, both readies and both armed bits), because the
   registered window state starts at G+1. The drop may be applied at S1 or,
   from the registered handshake, at S2, because the lookup reaches the SRAM
   only at S3. The second avoids a path from the commit inputs to S1.
#. With N = 1 the ``commit_done`` slot G+1 is outside the window. A lookup
   presented there by a pipe that breaks the hold rule is accepted and sees
   the new batch and the new control values.
#. Entry k is written in slot G+k only while k is below the staged count. An
   empty commit writes nothing and still carries the token.
#. The updater reads entries ahead from staging so that entry k enters the
   write pipeline at the end of slot G+k. The window never waits for the
   staging SRAM.
#. Both hot copies take their write from the same register, at the same edge
   (case P3).
#. A commit runs from the cycle its write is taken until its last entry has
   reached the SRAMs (the end of cycle G+N+1 at the latest) and its token has
   reached S7 (the end of cycle G+6). The model refuses a commit write in that
   whole span, so only one token is in flight. The design refuses COMMIT,
   CONTROL and STAGE_PUSH writes with ERROR until two cycles after
   ``commit_done``, and holds clk-domain accesses for four cycles after the
   handshake. Each stage's copy of the control values loads from the copy one
   stage earlier, so a second token may follow the first closely without
   overtaking it. The model does not cover two tokens in flight.
#. A clk-domain reset asserted after the commit write is taken and before
   the last entry has reached the SRAMs cuts the commit. Entry k is in the
   tables exactly when the reset was first asserted in cycle G+k+3 or later
   (case H6). Here the reset is the synchronized one inside the clk domain,
   which follows ``rst_n`` by two or three cycles.
#. The clk side reports that span to the hclk side with a level that resets
   to 1, so it stays high through a clk reset, and falls only once the commit
   has stopped running and the write's acknowledge has been released. The
   hclk side sets commit cut when it sees the synchronized in-reset bit while
   its own running bit is set, and it cannot see the report fall before it has
   seen the reset. The model uses a running flag with no reset, sampled with
   the in-reset indication; both keep the pair changing one bit at a time.
#. A commit write that is waiting for its acknowledge ends with ERROR, and
   drops its request, as soon as the hclk side sees the clk domain in reset.
#. After an hclk reset a new request must wait until the acknowledge has been
   seen low (case H4). The model resets the acknowledge synchronizer to 1. The
   design instead holds the first clk-domain access after an hclk reset until
   the synchronized acknowledge has been low for seven hclk cycles.
#. A control copy must switch no later than the edge at which the token
   enters its stage (case P2). One edge earlier would do no harm, because
   slot G carries no lookup, but the model does not check it.

Counterexamples as testbench cases
----------------------------------

Each wrong rule below is switched on by setting ``BAD`` in the model, and
``make model`` checks that each still fails. Every trace is a testbench case,
given with cycles counted from the handshake G unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - case
     - wrong rule (``BAD``)
     - failing check
   * - H1
     - handshake 1, readies count without being seen low (the plan's
       original rule)
     - window opened while a pipe presents lookups
   * - H2
     - handshake 2, a lookup is accepted in a window slot when the pipe's
       ready is low (the rule before R1)
     - lookup and window write on one SRAM port
   * - H3
     - handshake 3, the crossing request is taken after a clk reset without
       being seen low
     - one commit write performed twice
   * - H4
     - handshake 4, the acknowledge synchronizer resets to 0
     - write acknowledged but never performed
   * - H5
     - handshake 5, a pipe holds with a ready left high
     - two holding pipes never complete the handshake
   * - H6
     - handshake 6, the commit counts as running only until commit_done
     - cut commit not reported in status
   * - P1
     - pipeline 1, window writes reach the SRAMs one edge late
     - window write at the S3 edge of a lookup slot
   * - P2
     - pipeline 2, control copies switch one edge late
     - S6 decode used the other commit's ECC enable
   * - P3
     - pipeline 3, the pipe 1 hot copy is written one edge late
     - window write at the S3 edge of a lookup slot (copy 1)
   * - P4
     - pipeline 4, corrected errors counted on tables that are not live
     - error count disagrees with the control values

**H1, ready left high from the last batch.** The model's shortest trace keeps
pipe 1's ready high through a clk reset. With readies held low in reset it
gives the batch case, which is the one to test:

* cycle 0: ``commit_valid`` is high for an empty commit (N = 1), both pipes
  raise ready, so this is G.
* cycle 1: ``commit_done``. Both pipes hold.
* cycle 2: pipe 0 lowers ready. Pipe 1 leaves its ready high and presents
  lookups, which the rules allow. The next commit write is taken.
* cycle 3: ``commit_valid`` is high. Pipe 0 raises ready.

The old rule opens the window in cycle 3 while pipe 1 presents lookups.
Expected: no handshake in cycle 3, every pipe 1 lookup accepted and answered
(protocol-error count zero). The window opens in the cycle in which pipe 1,
having lowered its ready for a cycle, raises it again. Repeat with pipe 1's
ready held high across a clk reset.

**H2, ready withdrawn in the window.** Pipe 1 breaks the rules.

* cycle G: a two-entry batch (N = 2), both readies high.
* cycle G+1: pipe 1 lowers ready and presents a hot lookup.

Expected: the lookup is dropped and pipe 1's protocol-error count goes to 1,
entry 1 is written in both copies, and every lookup from G+2 on sees the whole
batch with the copies in agreement.

**H3, request still high after a clk reset.** The hclk side must be slow to
answer, which the testbench gets by stopping ``hclk`` during the clk reset.

* cycle 0: the commit write (empty commit) is taken at the end of the cycle,
  and the acknowledge rises.
* cycle 1: the synchronized clk reset is high before the hclk side has
  answered. The commit is cut.
* the clk reset ends while the crossing request is still high.

The old rule takes the request again in the first cycle after the reset and
starts a second commit. Expected: no ``commit_valid`` after the reset until a
new commit write, exactly one commit for the write, and commit cut set.

**H4, stale acknowledge after an hclk reset.**

* a commit write is taken, the commit starts and the acknowledge rises.
* ``hresetn`` is asserted before the hclk side has sampled the acknowledge,
  and released.
* a second commit write is issued in the first hclk cycle after the reset.

With the synchronizer reset to 0, the second write completes OKAY on the old
acknowledge and is never performed. Expected: the second write waits until the
acknowledge has been seen low. It then ends with ERROR if the first commit
still runs, or starts exactly one new commit. It never ends OKAY without a
``commit_valid``.

**H5, pipe holding with a ready left high.**

* cycle 0: pipe 1's ready is high from the last batch (or from before a clk
  reset) and stays high. The commit write is taken.
* cycle 1: ``commit_valid`` rises. Pipe 0 raises ready and both pipes stop
  their lookups.

No window ever opens, because pipe 1's ready has not been seen low. This is
the pipe's fault (decision 1), so the case checks only the TSU's side: no
handshake while pipe 1's ready stays high, and a window in the cycle after
pipe 1 lowers its ready for one cycle and raises it again.

**H6, reset after commit_done with writes in flight.**

* cycle G: a two-entry batch (N = 2).
* cycle G+1: ``commit_done``. The pipes resume from G+2.
* cycle G+2: ``rst_n`` is asserted (synchronized reset high from this cycle).

Neither entry has reached the SRAMs (entry 0 would at the end of G+2, entry 1
at the end of G+3). With the old rule the running flag had fallen after
``commit_done``, so status does not say cut. Expected: commit cut set and
neither entry in the tables. The full case asserts the reset at every cycle
from the commit write to G+N+3 for N = 1, 2 and 128, and checks that entry k
is present exactly when the reset came in G+k+3 or later, and that commit cut
is set for every reset up to G+N+2 and for none later.

**P1, window write one edge late.**

* cycle G: an N = 1 commit whose entry writes a row.
* cycle G+1: a lookup of that row (a pipe breaking the hold rule, which the
  TSU accepts).

The late write lands at the S3 edge of slot G+1 on the same SRAM. For N of 2
or more the same happens in slot G+N, the first slot a pipe keeping the rules
uses. Expected: the lookup sees the new entry. Run it with the last entry of
the batch to a hot row and to a cold row, for N = 1, 2 and 3.

**P2, control copy switching late.**

* cycle G: an empty N = 1 commit that turns ECC enable on (it was off), with
  the table live.
* cycle G+1: a hot lookup of a row stored with a single-bit error.

With the late switch the lookup's syndrome is taken with the old ECC enable
while S7 uses the new one, so the error is left in the data. Expected:
corrected data and a corrected count, because the lookup was presented after
G. The full case has lookups in every slot from G-4 to G+6 with commits of
N = 1 to 5 that toggle ECC enable and the live bits, checked against the
reference model slot by slot.

**P3, pipe 1 copy written late.**

* cycle G: a three-entry batch (N = 3) whose last entry writes a hot row.
* cycle G+3: pipe 1 looks up that row.

The pipe 1 copy takes the entry at the S3 edge of slot G+3, so the lookup
finds the copies different. Expected: both pipes see the new entry in slot
G+3 and the copies agree.

**P4, count on a table that is not live.**

* cycle G: an N = 2 commit that keeps ECC enabled and turns the hot table's
  live bit off. Entry 1 writes a hot row with a single-bit error.
* cycle G+2: a lookup of that row.

Expected: valid, zero data, error low, and the corrected count unchanged.

Open points
-----------

The models do not cover power-up. The handshake model samples a synchronized signal in one
step, so a request too short for a two-flop synchronizer to see does not
exist in it. The design keeps every crossing signal at one level until the
other side answers, and the clk reset lasts 32 cycles, which is what that step
relies on.
