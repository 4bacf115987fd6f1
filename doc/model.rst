Lamar-SF protocol models
========================

We check the slice's protocol with two small Murphi models before the RTL is
written. The message model has the cores, the cluster-cache bank, one slice
and the socket exchanging messages over channels that keep no order, with the
slice doing one operation at a time. The pipeline model is the slice itself,
S0 to S3 cycle by cycle, with its write buffer, pending-transaction table and
replay queue, in a small environment of cores and a bank. Both follow the
rules of the Lamar-SF plan, section "Slice", and the port behaviour of the
Lamar-SF interface. The races are those of the two-level MESI benchmark
("Verification of Hierarchical Cache Coherence Protocols for Future
Processors", sections "An M-CMP Benchmark Protocol" and "Protocol Features"):
inclusive caches, silent drops of clean lines and unordered channels.

``make model`` runs both and fails if either finds an error, runs longer than
five minutes or cannot run. ``make model-broken`` runs copies of the models
with known faults put back, and fails unless each of them is caught.

Message model
-------------

``model/lamar_messages.m`` has two cores, two lines and one slice whose only
set has a single way, so a fill of one line victimises the other. A core holds
a line invalid, shared, or exclusive (E and M are one state, since the
directory cannot tell them apart). It drops a clean line silently and writes
back an exclusive one with an EVICT. The bank grants a fill or an upgrade by
placing the update in the slice's update queue, which is the acceptance, and
hands the grant to its core at any later time. It grants a shared fill only
while no other core holds the line exclusively, and an exclusive fill or an
upgrade only while no other core holds it at all.

The slice sends each multicast probe with a probe credit, and the bank returns
the credit at any later time. The bank delivers the probe to each named core
in any order, and the answers come back in any order within the response
credits. The slice merges the answers and completes the entry when the last
one is in. The socket sends SHR and INV probes with two probe IDs. The slice
picks any operation that the issue rules of the plan allow, which covers the
plan's priority and its alternation of updates and probes.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - cores
     - 2
     - 16
   * - lines, sets, ways
     - 2 lines, 1 set of 1 way
     - 256 sets of 8 ways
   * - table entries
     - 2
     - 12 to 24
   * - replay queue
     - 2
     - 8
   * - update queue, probe queue
     - 1, 1
     - not stated, 6
   * - probe credits, answers in flight
     - 1, 2
     - up to 15, 4
   * - socket probe IDs
     - 2
     - 1024
   * - operations accepted between quiet points
     - 3
     - no limit

The last row is what keeps the model finite. A round of traffic may accept
three updates or probes, and the next round starts only once the slice is
quiet. An earlier version without this limit was still growing at 170 million
states after half an hour. With a limit of four the model has 6.9 million
states, and rumur's liveness proof did not finish within five minutes.

Pipeline model
--------------

``model/lamar_pipeline.m`` fires one rule, ``clock``, for each edge of the
slice clock. Between two edges the environment may accept an update, accept a
socket probe, deliver a multicast probe to a core and queue its answer, or
take a socket response. The bank hands a fill to its core as soon as the slice
has accepted the update, which is the earliest moment that the ordering point
allows. The slower hand-off is covered by the message model.

Every rule of the plan's section "Slice" that touches the directory is in the
model. S0 issues in the plan's order (completion, replay, update, probe) and
alternates updates and probes. New operations issue only while the free replay
slots outnumber the new operations in S1 to S3. A socket probe, a replayed
probe and a completion that answers the socket reserve a response-queue slot
at S0. A probe does not issue while an update of its line waits, and S0 issues
nothing that reads while S3 posts into a full buffer with no word of its set.
S0 skips the read when its set equals that of S1, and the skipped operation
takes the words that S2 used. S2 takes the newest of the S3 post, the buffer,
the two last drains and the S1 data. It matches the line against the table as
S3 leaves it, with the completion skipping its own entry, and against the
replay queue including S3's push, a replay seeing only older entries. S3
carries out the plan's outcome table, back-invalidations included. The write
buffer replaces a word of the same set and drains one word in each cycle
without a read. A replay keeps its slot while in flight and returns to it. The
multicast issuer sends one probe per cycle, and one core answer is merged per
cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - cores
     - 2
     - 16
   * - SRAMs, ways per word
     - 2, 1 (way w is SRAM w)
     - 4, 2
   * - sets, ways
     - 2 sets of 2 ways
     - 256 sets of 8 ways
   * - lines
     - L0, L1, L2 in set 0, L3 in set 1
     -
   * - write buffer
     - 1 word for each SRAM
     - 2 words for each SRAM
   * - table entries, replay queue
     - 2, 2
     - 12 to 24, 8
   * - response queue, update queue, probe queue
     - 1, 1, 1
     - not stated, not stated, 6
   * - core answer queue, socket probe IDs
     - 2, 2
     - 4, 1024
   * - operations in a round
     - 4 from the empty directory, 3 from the other two
     - no limit

The buffer holds one word for each SRAM because with two sets a buffer of two
words can never be full with a word of another set, so the stall would never
happen. One word with two sets, like two words with 256, exercises the stall,
the replacement and the drain.

Each round of traffic starts from one of three directories. The first is
empty. In the second, set 0 is full, with L0 exclusive in core 0 and L1 shared
by core 1. The third is the second after core 1's fill of L2 took way 0, with
the back-invalidation of L0 not yet sent. The model reaches the last two from
the empty directory by its own rules. An earlier version that carried each
round's directory into the next, and had silent drops, passed 55 million
states in ten minutes at three operations a round without finishing.

Checks
------

Both models stop on a message or an operation that its receiver cannot take:
a grant to a core in the wrong state, an answer from a core that was not
probed, a socket response for an ID that is not outstanding, and an overflow
of the replay queue, the write buffer or the response queue (an operation
lost). The invariants are the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - inclusion
     - A core that holds a line, or has been granted it, is listed in the
       directory, or is named in a table entry of that line and has not yet
       answered, or has a fill or upgrade of the line accepted but not yet
       applied.
   * - single writer
     - A core with an exclusive copy is the only holder. An exclusive copy is
       never behind a SHARED entry unless its fill is still to be applied,
       since an SHR probe would then be answered CLEAN without a multicast.
   * - socket answers
     - Each ID is answered exactly once. An INV is answered only after every
       core that held the line when the probe was accepted, and kept it since,
       has lost it. An SHR is answered only after every core that held the
       line exclusively has given that up.
   * - order
     - A ledger of accepted operations. An update takes effect only after
       every older update of its line, and a socket probe only after every
       older probe of its line and every update accepted before it.
   * - S2 data (pipeline)
     - The words S2 uses after bypass equal the directory as S3 has left it
       in the same cycle, and the SRAM and the buffer together always hold
       that directory.
   * - progress
     - Murphi's deadlock check in both. The message model also proves that a
       quiet slice can be reached from every state (rumur ``liveness``).

Since a new round starts only at a quiet point, every rule other than the
round's start moves a model with no budget left towards a quiet state, so an
operation that never completes ends in a state that only repeats itself, which
the deadlock check reports. We did not put the liveness property into the
pipeline model, because on the message model with 6.9 to 8.3 million states
rumur proved it at only 7,000 to 16,000 states a second.

Cover statements show that the races are reached: a victim's
back-invalidation, an EVICT waiting behind a probe, a full replay queue, a
probe waiting for a table entry, an upgrade accepted while its core is being
probed, a victim line that already has a probe entry, and in the pipeline a
word needed from the previous cycle's drain, a skipped read, a post into a
full buffer, and a completion and an update of one line in flight together.
A cover that is never hit fails the run.

Running the models
------------------

The tool is the Debian package ``rumur`` (``apt-get install -y rumur``,
version 2025.02.02 was used). ``model/run.sh`` generates each verifier with
``rumur --threads 4 --counterexample-trace full``, compiles it with
``cc -std=c11 -O2 -mcx16 ... -lpthread`` and runs it under a limit of 300 s.
Rumur has no option that undefines idle fields, so the models undefine every
field of an empty slot themselves, and a read of an undefined field stops the
run. Scratch files and logs go to ``build/model``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - lamar_messages.m
     - 752,599
     - 3,381,072
     - 34 s
     - No error found
   * - lamar_pipeline.m
     - 8,714,558
     - 16,226,354
     - 125 s
     - No error found

Faults put back
---------------

``model/make_broken.py`` generates ``lamar_pipeline_broken.m`` and
``lamar_messages_broken.m`` from the two models, and both are committed with
it. ``make model-broken`` generates them again, fails if the committed copies
differ, and runs each switch alone. With every switch off the broken pipeline
explores the same 8,714,558 states as the real one. The findings are those of
the design review table.

.. list-table::
   :header-rows: 1

   * - Run (switch)
     - Fault
     - Error found
     - States, time
   * - finding-1 (``FINDING_1``)
     - S2 ignores the last two drains
     - stale directory word in S2
     - 82,103, 0 s
   * - finding-2 (``FINDING_2=1``)
     - match on the present table only, no replay match, completion matches
       its own entry
     - SHR answered while a core holds the line exclusively
     - 165,216, 1 s
   * - finding-2-table (``FINDING_2=2``)
     - match on the present table only
     - as finding-2
     - 168,712, 2 s
   * - finding-2-completion (``FINDING_2=3``)
     - completion matches its own entry
     - replay queue overflow
     - 1,434,777, 14 s
   * - finding-3 (``FINDING_3``)
     - no replay-queue match
     - update ahead of an older one of its line
     - 1,580,751, 16 s
   * - finding-4 (``FINDING_4=1``)
     - room checked at S0 only, nothing counted in flight, no stall
     - write buffer overflow
     - 678,967, 6 s
   * - finding-4-replay (``FINDING_4=2``)
     - replay room checked at S0 only
     - replay queue overflow
     - 1,720,772, 15 s
   * - finding-4-buffer (``FINDING_4=3``)
     - buffer room checked at S0 only
     - write buffer overflow
     - 628,643, 6 s
   * - case-1 (``CASE_1``)
     - the free-slot rule also holds replays and completions
     - deadlock
     - 1,996,704, 22 s
   * - case-2 (``CASE_2``)
     - a probe may pass an update of its line that waits
     - probe ahead of an update accepted before it
     - 143,980, 1 s
   * - case-4 (``CASE_4``)
     - no response-queue reservation
     - response queue overflow
     - 336,528, 2 s
   * - bank-order (``BANK_ORDER``)
     - the bank may deliver a multicast before a fill it handed out
     - inclusion
     - 560, 0 s
   * - case-2-messages (``CASE_2``)
     - as case-2, in the message model
     - probe ahead of an update accepted before it
     - 36, 0 s

The runs case-1, case-2 and case-4 each take out one rule of the plan that
guards a known hazard, and bank-order takes out the bank rule proposed below.
With four threads the first counterexample found can differ from run to run.
The scenarios below are from the run recorded in the table.

Counterexamples as bench tests
------------------------------

Lines A, B and C map to one set S of one slice, and D to another set of the
same slice (the model's L0, L1, L2 and L3). Cycles are counted from the first
step. The model takes an accepted update or probe into S0 in the next cycle,
so the RTL's queue latency shifts every step by the same amount, and each test
should be run at offsets of up to two cycles either way. At the top level a
probe reaches the slice's queue three edges after ``sock_prb`` accepts it. The
model has two ways a set, so where it fills a set the bench fills all eight
ways.

Finding 1, stale word after a drain:

1. Cycle 0: FILL_S of B by core 1.
2. Cycle 3: FILL_S of A by core 0. It reads the SRAM while B's word still
   waits in the buffer, and the next cycle has no read, so B's word drains.
3. Then an INV probe of B. It must reach core 1 as a multicast and be answered
   after core 1's answer. With the fault, A's fill sees B's way as free in S2,
   where the model stops. It would write A over B, and the INV of B would be
   answered MISS without a multicast.

Finding 2, match on the present table only:

1. Set S full, A held exclusively by core 0, and the victim choice falling on
   A's way.
2. Cycle 0: FILL_S of C by core 1. It victimises A and sends a BINV to core 0.
3. Cycle 1: an SHR probe of A reaches the slice. It is in S2 while the fill is
   in S3.
4. The SHR must wait for the BINV and be answered only after core 0's answer.
   With the fault it is answered MISS at once while core 0 still holds A.

Finding 2, completion matching its own entry:

1. Set S with C and B, and a BINV of A pending for core 0.
2. Cycle 0: EVICT of A by core 0. Cycle 1: FILL_S of A by core 0, and core 0
   answers the BINV.
3. Both updates wait for A. The completion must retire the BINV entry, and
   then both updates take effect in order. With the fault the completion
   waits on its own entry, and here it overflows the replay queue and is
   lost. With room in the queue it would wait forever, so the table entry is
   never freed.

Finding 3, evict overtaken by a refill:

1. Set S with C and B, and a BINV of A pending for core 0.
2. Cycle 0: EVICT of A by core 0, and core 0 answers the BINV. The EVICT
   waits for the BINV in the replay queue.
3. Cycle 2: FILL_S of A by core 0. It reaches S2 in the cycle in which the
   completion retires the BINV entry in S3.
4. The fill must wait behind the EVICT. An INV probe of A afterwards must go
   to core 0. With the fault the fill takes effect first, where the model
   stops. The older EVICT would then clear core 0's bit, and the INV would be
   answered MISS while core 0 holds A.

Finding 4, replay queue overrun:

1. Set S with C and B, and a BINV of A pending for core 0.
2. Cycles 0, 1 and 2: EVICT of A by core 0, FILL_S of A by core 0, FILL_S of A
   by core 1.
3. All three wait for A. S0 must hold the third at the update queue while two
   new operations are in flight against two free slots. With the fault the
   third is lost. The bench version fills the replay queue to two free slots
   first, then sends three updates of a pending line back to back, and checks
   that every update takes effect and every probe ID is answered.

Finding 4, write buffer overrun:

1. Set S with C and B, and a BINV of A pending for core 0.
2. Cycle 0: FILL_S of D by core 1. Cycle 1: FILL_S of C by core 0. Both post
   to SRAM 0, D's word first.
3. Cycle 2: core 0 answers the BINV, so its completion issues and reads in
   the cycle in which C's fill posts into the full buffer.
4. S0 must issue nothing that reads in that cycle, so that the drain makes
   room. With the fault the completion reads and C's word is lost. The bench
   version posts to three sets of one SRAM pair back to back, with a probe
   answer timed so that its completion issues at the third post.

Replays and completions held by the free-slot rule (case-1):

1. Set S with C and B, and a BINV of A pending for core 0.
2. EVICT and FILL_S of A by core 0 fill the replay queue, then core 0
   answers the BINV.
3. The completion must issue although no replay slot is free. With the rule
   applied to it, nothing can issue and the slice stops. The bench version
   fills all eight replay slots behind a pending entry.

A probe passing a waiting update (case-2):

1. Cycle 0: FILL_S of B by core 1.
2. Cycle 1: FILL_S of A by core 0 and an SHR probe of A, so that both wait at
   S0 and it is the probe's turn.
3. The probe must wait for the fill. With the fault it takes effect first and
   misses A although the fill was accepted before it. The bench uses an INV,
   which must reach core 0 as a multicast.

Responses without a reservation (case-4):

1. B shared by core 1, and the slice's response queue one slot short of full
   (``spn_rsp_credit`` withheld at the slice, ``sock_rsp_ready`` low at the
   top).
2. Two SHR probes of B back to back, each answered CLEAN in S3 without a
   multicast.
3. Once credits return, both IDs must be answered. With the fault the second
   response is dropped.

Bank order (message model):

1. The bank grants FILL_S of B to core 1 and the slice accepts it, but core 1
   has not yet received its grant.
2. An SHR probe of A, then FILL_S of A by core 0. The slice applies both
   fills, and A's fill victimises B, so a BINV of B goes to core 1.
3. If the bank delivers the BINV before core 1's grant, core 1 answers NONE,
   then receives B, which the directory no longer tracks. The bench's bank
   model must hand out accepted fills before any multicast of the same line
   to the same core, and should assert that it does.

Probe streams and same-set updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream of probes that all read keeps the buffer from draining, but nothing
waits for a drain except a post into a full buffer, and that post stops S0 for
one cycle, which drains a word. The overflow check never fires in the real
model and every round reaches a quiet slice, whose buffer is empty. A wait
bounded in cycles under an endless probe stream needs fairness, which a model
with a finite budget cannot express, so that part is unchecked. The rate of
same-set updates is not a property of these models. They show only that
back-to-back same-set operations skip their reads.

Rules the specification does not state
--------------------------------------

These are the choices made in the models. Each is proposed as a rule for the
specification.

1. The bank hands a core every fill of a line that the slice has accepted for
   it before it delivers to that core a multicast probe of the same line (run
   bank-order). Proposed for the interface, section "Credits".
2. The inclusion rule has two windows. A core may hold a line whose fill the
   slice has accepted but not applied, and a back-invalidated core holds its
   line until it answers. Proposed for the interface, section "Directory
   behaviour seen at the ports": "The mask never omits a core that holds the
   line, except a core whose fill the slice has accepted but not yet applied,
   and a core named in a multicast probe of the line that it has not yet
   answered."
3. The depths of the slice's update queue and socket response queue are not
   given. The reservation rule needs the second. The models use one each.
4. A drain and a post to the same SRAM in one cycle: the oldest word drains
   first and the post then enters, so a full buffer accepts the post in the
   cycle of its stall.
5. A victim may be a line that has an SHR or INV entry. Two entries then hold
   the line, the later BINV sends its own multicast, and the older entry's
   completion finds a miss and answers the socket from the merged answers.
   Both models reach this case and pass.
6. With the read at the edge that ends S0 and a drain only in a cycle without
   a read, the word drained two cycles ago is never the newest source. A cover
   on it was never hit in the full pipeline run. The second drain register
   costs nothing in correctness but can be dropped, or the specification can
   say which timing needs it.
7. The victim is left free in the models among the valid ways, which covers
   every NRU and pointer outcome.

Not modelled
------------

Both models leave out data values and the merged socket result
(MISS, CLEAN or DIRTY), single-bit and uncorrectable errors with their scrubs,
bad ways and broadcast probes, reset and initialisation, the register port,
and the spine. The bank never recalls a core itself. It waits for a silent
drop or a writeback before it grants a conflicting fill. The pipeline model
has no silent drops, no probe credits (its bank takes every multicast at
once), no word mates (one way a word) and no NRU bits. The scrub rule is
therefore unchecked. We expect the scrub to need the word that S2 used after
bypass, because the corrected S1 word is stale whenever a drain or a post
reached that SRAM word after the read.
