Lamar-SF plan
=============

Lamar-SF is the snoop filter and probe controller of one 16-core cluster. It
keeps an inclusive core-valid directory of every line held in the sixteen
private 32 KB data caches, answers probes from the other socket, and sends
each probe only to the cores whose core-valid bit is set. The design is a top
level, ``lamar_sf``, whose own logic we call the spine, and one directory
slice, ``lamar_sf_slice``, that is hardened once and placed eight times.
Everything runs on the core clock ``clk`` (900 MHz, 1111 ps) except the
register port, which has its own 100 MHz clock ``clk_reg``.

This document is the specification. What is seen at the ports and registers
is in the interface document (Lamar-SF interface), and the review findings
and their tests are in the design review table.

The protocol follows the two-level MESI benchmark ("Verification of
Hierarchical Cache Coherence Protocols for Future Processors", sections "An
M-CMP Benchmark Protocol" and "Protocol Features"; "Scaling Formal Methods
Toward Hierarchical Protocols in Shared Memory Processors", section "An
Example M-CMP Coherence Protocol"): caches are inclusive, non-modified lines
are dropped silently, and channels keep no order.

Division of work with the cluster-cache bank
--------------------------------------------

The cluster-cache bank of each slice handles the cores' requests and gives
them permissions. It tells the slice about every fill, upgrade and modified
eviction on the update channel, in the order in which it grants them, and it
may hand a fill to its core once the slice has accepted the update. The slice
keeps the directory, and it is the only unit that knows which cores may hold
a line. It sends a multicast probe to the cores that may hold a line when the
other socket asks for it, or when a line loses its directory entry to a fill
(a back-invalidation). The bank delivers each multicast probe to the named
cores and returns one answer for each.

Address mapping
---------------

A 40-bit line address A maps to slice ``A[2:0] ^ A[13:11] ^ A[16:14]``, set
``A[10:3]`` and tag ``A[39:11]``. The XOR spreads strided traffic over the
slices. Because ``A[13:11]`` and ``A[16:14]`` are tag bits, a slice rebuilds a
victim's full address from its tag, its set and its own ``slice_id``::

   A[39:11] = tag
   A[10:3]  = set
   A[2:0]   = slice_id ^ tag[2:0] ^ tag[5:3]

The directory holds 8 slices x 256 sets x 8 ways = 16,384 entries for 8,192
cached lines (16 cores x 32 KB / 64 B), so it is provisioned at twice the
cached lines.

Slice
-----

Entry and SRAM word
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 28:0
     - tag
   * - 30:29
     - state: 0 INVALID, 1 SHARED, 2 OWNED, 3 not used (read as OWNED)
   * - 46:31
     - core-valid mask
   * - 47
     - not-recently-used bit (1: recently written)
   * - 54:48
     - SEC-DED check bits

Word ``set`` of SRAM k (k = 0 to 3) holds way 2k in bits 54:0 and way 2k+1 in
bits 109:55. Bits 127:110 are written as zero and not read. A lookup reads
word ``set`` of all four SRAMs, which gives all eight ways (512 bits). A write
changes one way, so it writes one word of one SRAM. The other way of that
word comes from the lookup that preceded it. The SRAM has no bit mask, so
every write carries the whole word.

An all-zero word holds two invalid entries with correct check bits, so the
reset initialiser writes zeros.

The platform's simulation model of ``fakeram_256x128`` ORs a write into the
old word and could never clear a bit. Our simulations use a plain-overwrite
model of the macro with the same pins (``tb/fakeram_256x128.v``).

Check bits
~~~~~~~~~~

The code is a Hsiao (55,48) SEC-DED code. Each data bit has a 7-bit column:
data bits 0 to 34 take the 35 values of weight 3 in increasing numerical
order, and data bits 35 to 47 take the first 13 values of weight 5 in
increasing order. Check bit i is the XOR of the data bits whose column has
bit i set, and its own column is the value with only bit i set.

The syndrome is the stored check bits XOR the check bits recomputed from the
stored data. A zero syndrome is a clean entry. A syndrome equal to a column
is a single-bit error in that bit, which is inverted. Any other syndrome is
uncorrectable: the entry is marked bad.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 issue
     - Pick one operation. Drive its set to the four SRAMs, or skip the read
       when its set equals that of the operation in S1.
   * - S1 read
     - SRAM data (218 ps typical) into eight syndrome trees and eight
       correctors. The stage register holds eight corrected 55-bit entries
       with a single-error and a bad flag each.
   * - S2 match
     - Bypass from S3, the write buffer and the last drain. Compare
       eight tags, pick the hit way or the victim, match the line against the
       pending-transaction table and the replay queue.
   * - S3 act
     - Decide the outcome, build the new word and its check bits, post it to
       the write buffer, queue a socket response, allocate a table entry,
       push to the replay queue or retire an entry.

The plan first put correction in S2. Syndrome and correction together take
about a third of the period after the SRAM's access time, so they fit in S1
without a cycle of latency, and S2 is left with the bypass and the compare.

The datapath is split into two halves, one for each facing pair of SRAMs.
Half 0 has SRAMs 0 and 1 (ways 0 to 3), half 1 has SRAMs 2 and 3 (ways 4 to
7). Each half has its own correction, bypass, compare, write buffer and word
build for its four ways. Only the operation, the hit and victim summaries and
the chosen entry cross between the halves.

Queues
~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
   * - probe queue, from the spine
     - 6
   * - update queue, from the bank
     - 4
   * - core answers, from the bank
     - 4
   * - socket responses, to the spine, head in the output register
     - 4
   * - replay queue
     - 8

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Issues when
   * - initialiser
     - reset
     - after every reset, alone, until all 256 sets are written as zeros
   * - completion
     - a table entry whose last core answer has arrived
     - a response-queue slot is free, if it sends a socket response
   * - replay
     - the oldest ready replay-queue entry
     - a response-queue slot is free, if it is a socket probe
   * - update
     - head of the update queue
     - free replay slots outnumber new operations in flight
   * - socket probe
     - head of the probe queue
     - free replay slots outnumber new operations in flight, a
       response-queue slot is free, and no update of its line waits in the
       update queue

S0 takes the first operation in this list that can issue. Between an update
and a probe that both can issue, it alternates, so a stream of one kind never
holds the other back by more than one operation.

A new operation is an update or a socket probe issued from its queue. It may
need a replay-queue slot at S3, and operations between S0 and S3 cannot stop,
so S0 counts the new operations in S1, S2 and S3 and issues another only
while the free slots outnumber them. A replay keeps its slot until it
succeeds, and a completion never enters the queue, so neither is held by
this rule. This is what lets the table drain when the replay queue is full.

A socket probe, and a completion that will send a socket response, reserve
a slot of the slice's response queue at S0. S3 uses the reservation for the
response, or releases it when the operation produces none or goes to the
replay queue. Responses in S3 can therefore never find the queue full.

An update accepted by the slice is the ordering point for its line against
socket probes. At the slice's ports, an update accepted on ``clu_upd`` at or
before the edge at which ``spn_prb`` takes a probe of its line takes effect
first; one accepted later is free. The probe at the head of the probe queue
does not issue while an update of the same line waits in the update queue.
Once the update has issued, the pipeline keeps the order.

Write buffer
~~~~~~~~~~~~

Every update is a read-modify-write, and a lookup reads all four SRAMs, so a
write can only use a cycle in which its SRAM is not read. Writes are posted
into a write buffer of two words for each SRAM. A post to a set already in
the buffer replaces that word. In every cycle in which S0 reads nothing, each
SRAM drains one word. S0 reads nothing when it issues no operation, and when
its operation's set equals that of the operation in S1, whose words it takes
instead of reading.

The only stall for the buffer is at S0, in the cycle of the post. If the
operation in S3 posts to SRAM k and buffer k is full with no word of the same
set, S0 issues no operation that reads. The drain in that cycle makes room.
No count of writes in flight is kept, so a stream of updates to one set runs
at one per cycle, and every other operation stalls only for a full buffer.

A post and a drain may reach one SRAM in the same cycle: the oldest word
drains, and the post then takes a slot or replaces the word of its set.

A single-bit error found by an operation that read the SRAM is counted. The
word as S2 used it, after the bypass, is posted as a scrub only when the
operation writes nothing else to that SRAM and that SRAM's buffer is empty.
The word from S1 alone would be stale whenever a drain or a post reached the
SRAM after the read. A word with a bad entry
keeps the entry's raw bits on every write, and the buffer carries each
entry's bad flag beside it, so a bypassed word is still known to be bad.

Bypass
~~~~~~

For each SRAM word of its set, S2 takes the newest of:

1. the word that S3 posts in this cycle,
2. the word of that set in the write buffer,
3. the word drained in the previous cycle,
4. the stage data from S1.

A word drained after the SRAM was read is in neither the SRAM data nor the
buffer, which is why the last drain is kept. S0 drives the SRAM address
directly and a drain never shares a cycle with a read, so only the drain of
the cycle in which the operation is in S1 can slip past it. The first plan
kept two drains, for a read one cycle later than ours. An operation that skipped its
read takes, as its S1 data, the words that the operation ahead of it used in
S2 after bypass, so a chain of same-set operations always starts from
current data.

The word that S3 posts is never compared in S2. Instead S2 compares its own
set and tag, and the tag of each of its ways after bypass, with the
operation in S1, and registers the results. In the next cycle these are the
compares of S3 against S2, so the bypass only selects among match bits. The
write buffer's set matches and the table's and the replay queue's line
matches against S3 are found the same way. This holds because every stage
register of the pipeline loads in every cycle. Without it, two operations
on one set in consecutive cycles made a loop of about 20 gates through S3
and S2 that missed the clock by 231 ps after global routing (review finding
L1).

Pending-transaction table
~~~~~~~~~~~~~~~~~~~~~~~~~

The table has ``PTT_ENTRIES`` entries (12 to 24; the choice is below). An
entry holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - line address
     - 40
   * - kind: SHR or INV socket probe, BINV back-invalidation
     - 2
   * - broadcast
     - 1
   * - socket probe ID
     - 10
   * - cores still to answer
     - 16
   * - cores that kept a shared copy
     - 16
   * - any CLEAN answer, any DIRTY answer
     - 2
   * - multicast sent, completion issued
     - 2

S2 matches each operation's line against the table as it will be after S3
acts: an entry that S3 allocates in that cycle counts, and one that S3
retires does not. A completion skips its own entry. S2 also matches the line
against the replay queue, including the entry that S3 pushes in that cycle,
so operations on one line leave the queue in the order in which they
arrived. A replay is matched only against older replay entries.

Allocation and retirement both happen at S3 only. A socket probe that needs a
multicast, and a fill that needs a victim's back-invalidation, take the
lowest free entry. Without a free entry they go to the replay queue.

The multicast issuer sends one probe per cycle for the lowest entry whose
multicast is not sent, while it holds a probe credit. The mask is the entry's
core-valid mask, or all sixteen cores for a broadcast.

Core answers enter a four-entry response queue and are merged one per cycle
into their entry. When no core is left to answer, the entry asks for a
completion.

Replay queue
~~~~~~~~~~~~

The replay queue has eight entries, kept in arrival order. An entry holds the
operation (kind, line, core or probe ID) and whether it waits for a line or
for a free table entry. When it is pushed, it records which table entries and
which older replay entries hold its line. It is ready when all of those are
gone and, if it waits for a table entry, one is free. The queue reads this
condition every cycle, so no event can be missed. No older operation can
take its line after the push, because younger operations of the line match
it and queue behind it. The oldest ready entry is the replay candidate. It keeps its slot
while in flight. If S2 finds it must wait again, it returns to its slot,
still in its place in the order.

Victim choice and NRU
~~~~~~~~~~~~~~~~~~~~~

A fill of a line that is not tracked takes, among the ways that are not bad,
the lowest invalid way in an SRAM whose write buffer has room, else the
lowest invalid way, else the first way with a clear NRU bit, else the first
way, each counted upward from the pointer's own way and wrapping from way 7
to way 0. The buffer term keeps fills into empty sets from all writing SRAM
0, which would hold a stream of them to one update in two cycles. The
pointer advances by one after every fill that replaces a valid entry. Each write sets
the NRU bit of the written entry and clears that of its word mate (unless
the mate is bad), so NRU is only changed in the word being written.

A victim that holds a valid line gets a BINV table entry with its rebuilt
address and its mask, and the fill is written into its way in the same
cycle. A line with an SHR or INV entry open may be chosen. Two entries then
hold the line, and the older one's completion finds a miss, so it only sends
its response and retires. A fill into a set whose ways are all bad is not recorded.

S3 outcomes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Case
     - Action
   * - any but completion
     - line pending in the table or the replay queue
     - to the replay queue (waits for the line)
   * - socket probe
     - miss, set has no bad way
     - response MISS
   * - socket probe
     - SHR hit on a SHARED entry, set has no bad way
     - response CLEAN, kept = 1
   * - socket probe
     - any other hit, or a set with a bad way
     - allocate an SHR or INV entry, mask as above; without a free entry to
       the replay queue (waits for an entry)
   * - FILL_S, FILL_E, UPGRADE
     - hit
     - write the entry: mask gains the core; OWNED for FILL_E and UPGRADE
   * - FILL_S, FILL_E, UPGRADE
     - miss, victim invalid
     - write the new entry in the victim way
   * - FILL_S, FILL_E, UPGRADE
     - miss, victim valid
     - allocate a BINV entry and write the new entry; without a free entry
       to the replay queue (waits for an entry)
   * - EVICT
     - hit
     - mask loses the core; an empty mask writes the entry INVALID
   * - EVICT
     - miss
     - nothing
   * - completion of SHR
     - hit
     - mask becomes the kept cores, state SHARED, or INVALID if none kept;
       response from the merged answers; retire
   * - completion of INV
     - hit
     - entry INVALID; response; retire
   * - completion of SHR or INV
     - miss
     - response; retire
   * - completion of BINV
     -
     - retire

Reset
-----

``rst_n`` enters one synchroniser in the spine, whose output asserts at once
and releases two edges after ``rst_n`` does. It resets the spine and is
pipelined to each slice through its row station as ``spn_rst_n``. The slice
registers ``spn_rst_n`` once more before it fans out, so the fan-out to
every flop has a whole cycle. Every flop
but the synchronisers has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Every ready, valid and credit output of the top is gated
by the synchroniser's output, so it falls in the cycle that ``rst_n``
asserts. In test mode the synchronisers are bypassed.

After its reset a slice writes all 256 sets as zeros (256 cycles), then
raises ``clu_upd_ready``, grants its four response credits to the bank and
its probe-input credits to the spine. Every credit sender restarts at zero.
The spine raises ``sock_prb_ready`` once every slice has granted its
probe-input credits. The bank grants its probe credits only after it has
seen ``clu_upd_ready`` high.

``rst_reg_n`` resets the register port in the ``clk_reg`` domain, and,
through a synchroniser into ``clk``, the core-side half of its handshake.
``rst_n`` alone resets the register engine and clears the handshake's done
level, which the core side holds low while the engine is in reset. On the
``clk_reg`` side a reset synchroniser of ``rst_n`` clears the done level's
synchroniser at once and releases it two ``clk_reg`` edges after ``rst_n``,
when the done level is already low, so no done from before the reset is
acknowledged after the assertion. The request level is untouched, so an
access not yet acknowledged when the engine leaves reset starts as a new
one. Its done level rises with the read-hold word's load, and the
``clk_reg`` side captures that word two edges later.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Socket ingress
     - Port registers, the slice hash, and a queue of four probes for each
       slice behind it, with a registered ready
   * - Probe dispatch
     - One credit counter and one dispatch register for each slice. Each
       slice's queue is sent straight to its row station, so a busy slice
       holds back only the probes of its own queue.
   * - Row stations
     - One register stage for each partition row, beside the two slices of
       that row, in both directions: probes, responses, credits, register
       accesses and the slice reset
   * - Response arbiter
     - A queue of six responses for each slice, round-robin over the eight
       slices into a four-entry socket response queue and its port register
   * - Register port
     - Four-phase handshake in the ``clk_reg`` domain, synchronised into
       ``clk``, and a register engine that serves the spine registers and
       forwards the rest to the slices
   * - Reset
     - One synchroniser for each clock domain, and the core reset pipelined
       to each slice through its row station

Row station r serves slices 2r (west) and 2r+1 (east). Rows are numbered
from the north, so row 0 is next to the socket port.

Spine to slice channels
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports at the slice
     - Flow control
   * - probe
     - ``spn_prb_valid``, ``spn_prb_data[63:0]``, ``spn_prb_credit``
     - six credits, one for each entry of the slice's probe queue, granted by
       the slice after its initialisation, then one for each probe it issues
   * - response
     - ``spn_rsp_valid``, ``spn_rsp_data[23:0]``, ``spn_rsp_credit``
     - six credits, one for each entry of the spine's response queue of that
       slice, granted by the spine after its reset. The slice counts credits
       from the second edge at which ``spn_rst_n`` is high; one at the first
       is lost, and the spine sends none that early.
   * - register access
     - ``spn_reg_valid``, ``spn_reg_write``, ``spn_reg_addr[3:0]``,
       ``spn_reg_wdata[31:0]``, ``spn_reg_done``, ``spn_reg_rdata[31:0]``
     - one access at a time; ``spn_reg_valid`` is a one-cycle pulse and
       ``spn_reg_done`` a one-cycle pulse with the read data
   * - reset
     - ``spn_rst_n``
     - synchronous to ``clk``, low while the spine is in reset

The slice returns a probe credit in the cycle in which the probe leaves its
probe queue for S0, from a register loaded at edge 4, and the row station
passes it on at edge 5. With six credits, a probe dispatched at edge 1
returns its credit to the spine at edge 6, so one slice alone can take a
probe every cycle. The spine returns a response credit from a register
loaded at the edge at which the arbiter takes the response, so it is back at
the slice three edges after the slice spent it.

Socket ingress
~~~~~~~~~~~~~~

The port register takes a probe on every edge at which ``sock_prb_valid`` and
``sock_prb_ready`` are high. ``sock_prb_ready`` is a register, and it is
loaded without the slice hash. We count the probe in the port register
against every slice's queue, whatever its slice, and the ready is high when
each queue then holds at most two probes. A queue of four then still has
room for the two probes whose slices are not known when the ready is loaded:
the one taken at that edge and the one taken while the ready is high.

A queue whose slice takes a probe every cycle stays empty, so one probe per
cycle is taken as long as the slices take them. When a slice stops taking
probes, one of its probes can wait in its queue without slowing the port.
With a second one waiting, the ready falls after every cycle that has a probe
in the port register, and a third closes the port until the slice takes
probes again.

Miss latency
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where the probe is
   * - 0
     - socket port register
   * - 1
     - ingress queue bypass and hash, dispatch register
   * - 2
     - row station of the slice's row, driven straight from the dispatch
       register
   * - 3
     - slice probe queue
   * - 4 to 7
     - S0 to S3, miss response in the slice response register at 7
   * - 8
     - row station, return direction
   * - 9
     - response arbiter
   * - 10
     - socket response port register, sampled by the link at 11

That is 11 cycles against the specification's limit of 14, so three stages
are spare for whatever the placed design needs.

Throughput
----------

Each operation reads all four SRAMs in its S0 cycle, and each update writes
one word of one SRAM later. A socket probe that misses writes nothing, so a
stream of probes runs at one per cycle. A stream of updates to one set reads
only once, because each later operation takes the words of the one ahead,
and every SRAM drains in the cycles without a read, so it also runs at one
per cycle.

A stream of updates to different sets needs five SRAM accesses for each
update: four reads in its S0 cycle and one write. Four single-port SRAMs give
four accesses a cycle, so with the writes spread over the SRAMs the stream
settles at four updates in five cycles. The fifth cycle issues nothing and
drains one word from every buffer. Writes that all fall in one SRAM would
halve the rate, which is why the choice of an invalid way prefers an SRAM
whose buffer has room. The statement of work asks for one update per cycle
for every stream, so this case is listed as not met. The testbench measures
100 updates per 100 cycles for one set and 80 for different sets (bench run
``streams``).

Size and the table
------------------

The first synthesis of each level (ORFS with the project's settings, counted
without buffers, which placement rebuilds) gave these counts. The slice was
counted for every legal table size once the payload registers had lost their
resets.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Buffers
     - Flops
     - Cells without buffers
   * - slice, 16 entries, every flop reset
     - 30,992
     - 3,047
     - 5,640
     - 27,945
   * - slice, 12 entries
     - 28,121
     - 2,132
     - 5,252
     - 25,989
   * - slice, 16 entries
     - 30,134
     - 2,313
     - 5,640
     - 27,821
   * - slice, 20 entries
     - 31,165
     - 2,417
     - 6,033
     - 28,748
   * - slice, 24 entries
     - 33,628
     - 2,620
     - 6,421
     - 31,008
   * - spine, slices as black boxes
     - 22,341
     -
     - 4,336
     -

The plan expected 23,000 cells in the slice with 16 entries. Every legal
size lies above that, so ``PTT_ENTRIES`` is 12, the size nearest to it. With
12 entries a slice can hold twelve multicasts and back-invalidations open at
once, which the replay queue absorbs beyond that (bench run ``full``).

Floorplan
---------

Slice
~~~~~

The slice's core was first sized from its synthesised cell area and its
four SRAMs at the starting utilization of 54%, at an aspect of 1.6:1 (width
over height): a core of 171.9 x 107.5 um inside a die of 174.1 x 111.8 um
(floorplan stage of run ``s2``). Since RTL freeze the outline is fixed in
the floorplan script, so that the top's placements no longer move with each
synthesis. Run ``s6`` left 892 router markers in the strip above the SRAMs,
through which every east-west wire passes, so the fixed core is 406 rows
(109.62 um) tall and 168.05 um wide, inside a die of 170.208 x 113.94 um
(1.49:1). The netlist of the RTL freeze fills 53.9% of it at the floorplan
stage (run ``s7``), and the strip gains 10% of horizontal tracks.

The four SRAMs (16.72 x 84.0 um each, 5,618 um2 together) sit flush on the
south core edge in two facing pairs, with their pin edges toward each other:
from west to east, SRAM 0 with its pins east, SRAM 1 with its pins west, then
SRAM 2 and SRAM 3 the same way. SRAMs 1 and 2 stand back to back, SRAM 0 is
flush with the west core edge and SRAM 3 with the east one, so the two
channels (50.564 um each) take all the width that is left. Each half of the
datapath fills the channel of its pair. The SRAM blocks M1 to M4 and M5 runs
north to south, so nothing crosses a macro from east to west. All crossing
wires use the strip of rows above the SRAMs, which is 109.6 - 84.0 = 25.6 um
tall. The join of the halves and S3 sit in that strip above SRAMs 1 and 2,
the spine-side queues toward the east end and the cluster-side queues and
the table toward the west end. A partial placement blockage holds the part
of the strip above SRAMs 1 and 2 to half its area during global placement,
so that the join spreads along the strip and into the channel tops and M2
keeps tracks for the wires that only pass; the legaliser reads any blockage
as full, so it is taken out after global placement.

Where the strip meets a channel, the wires from the strip turn down beside
the SRAM's pin edge. Run ``s8`` left 17 of its 21 router markers at that
corner of SRAM 2, so the rows stop 5 um short of the top corner of every
SRAM's pin edge, from 5 um below the SRAM's top to 3 um above it. The rows
are cut there, not blocked, so that the taps end each piece on whole sites.
The ECO's route of every net still left its markers at that corner, beside
the SRAM's three top pins (runs ``s10`` to ``r3`` and ``s14``), so routing
blockages keep M2 and M3 0.1 um off each pin edge from 1.2 um below the
SRAM's top, and M4 off the corner itself from 0.30 um below the top, 108
nm above the ``clk`` pin. With them the ECO's route ended at 0 markers
(runs ``s16`` and ``r4``); doc/integration.rst gives the boxes.

Nets between the two channels pass round the middle SRAMs through the
strip, and a placement estimate, which takes the straight line, gave them
0.4 to 0.7 times the capacitance that they routed with. The ECO's repair
therefore judges the nets that it changes by a global route of every net,
which follows the detours: the slew pins after the ECO went from 93
(release run ``r3``, placement estimates) to 2 (run ``s15``) and 0
(``r4``).

The strip carries about 660 east-west wires across the line between SRAMs
1 and 2, and the detailed router of run ``s8`` laid them on 30% of the M2
tracks and 86% of the M4 tracks there. With the global router held to
about that capacity over the strip, it overflowed by 9,675 on M2 and 2,117
on M4, and with the strip's cells held to 25% as well, by 8,164 and 1,685
(run ``s9``, first two tries). The strip as drawn has no more room for the
crossing wires, so the global route keeps its usual reserve and the repair
there keeps a setup margin for the detours instead.

A first placement kept columns of logic beside SRAMs 0 and 3 as well. Nets
from those SRAMs' read pins to loads on the far side then crossed the macros
and global routing overflowed (runs ``s1`` and ``s2`` record it). With the
outer SRAMs flush with the core edges, no net needs to cross a macro.

The spine edge of the slice is its east edge and the cluster edge its west
edge, both short. The signal pins lie on those edges alongside the strip,
because below it the edges are SRAM. The ``spn_`` pins, ``slice_id`` and the
test pins are on the east edge, and the ``clu_`` pins on the west edge. The
clock pin is at the middle of the east edge and climbs over SRAM 3 on M5.
Pins on both edges keep their vertical order when the slice is mirrored, so
one order serves both columns.

Top
~~~

The top is two columns of four slices with the spine between them. Slices
0, 2, 4 and 6 form the west column from north to south and are placed as
drawn, and slices 1, 3, 5 and 7 form the east column and are mirrored about
the vertical axis. The die is found from the slice's fixed outline (run
``t5``; runs ``t3`` and ``t4`` had 407.1 x 476.0 um on the first outline):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - width
     - 4.3 + 170.2 + 50.3 + 170.2 + 4.3 = 399.4 um
   * - height
     - 4.3 + 4 x 113.9 + 3 x 7.0 + 4.3 = 485.5 um
   * - channel between rows
     - 7.02 um, against the specification's limit of 10 um
   * - margin to the die edge
     - 4.32 um, rounded up so that the slice pins stay on M4 tracks

The spine is 50.3 um wide and runs the full height. Row station r sits in
the spine beside row r. The socket, register and clock pins are on the north
edge at the spine, and each ``cluN_`` pin faces its slice pin on the same M4
track across the margin.

Clocks
------

The core clock enters at the north edge of the spine. Sign-off holds every
register on a port path within 5% of the period (55 ps) of the mean arrival,
and the socket port registers must see at most 350 ps of insertion. The slice's
own tree was budgeted at 150 ps, so that the slices' registers could land
within the same 55 ps of the spine's mean and the paths between spine and
slices would need no hold delay. The register clock reaches only the
register-port logic.

The top's tree has three parts, all built from the clock pin by
``top_cts.tcl``:

- The spine's tree, in bands and clock-gate groups, each brought to one
  target by BUFx4 delay stages of about 26 ps at SS.
- The socket port registers' leaves, on a head of their own hung on the
  spine's tree node nearest to them, so that their insertion scales with the
  spine's trunk from FF to SS. They are balanced first, to 325 ps at SS.
- The slice trunk, an H along the spine. A centre buffer midway between
  rows 1 and 2 drives one buffer midway between rows 0 and 1 and one midway
  between rows 2 and 3, and each of those drives the taps of its two rows.
  Every row's tap sees one wire length, so all eight slice clock pins are
  reached at one time without a delay stage.

The slice's clock pin sits in its spine pin column at the height of the
strip above the SRAMs (y = 102.9 um), and the top's row tap, a BUFx24 in
SLVT, drives the slice's root net directly. The slice has no port buffer.
The slice's flow builds and times its tree with that tap as the pin's
driver, and its sign-off drives the pin with the specification's BUFx4.

The spine's target is set once the socket port registers have settled: it
is the slices' latest registers less 45 ps, but at most 15 ps after the
earliest socket port register. From the tree stage to the final database
of release run ``r5`` the spine's mean gained about 28 ps and the earliest
socket register about 5 ps, so the gap reaches about 38 ps after routing,
inside the window. The socket inputs' 722 ps count from the spine's mean,
so each picosecond by which the mean passes their registers also comes out
of those paths' setup.

Weighing the structure
~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the slice's pin was at the middle of its spine edge, a
BUFx12 port buffer at the strip's east end drove the root, and the top's
trunk ran down the spine as a chain, with up to eight delay stages a row to
bring every row to the southern one. The slices' registers landed 187.4 to
214.5 ps after the spine's mean at SS and 97.7 to 157.0 ps at FF (release
run ``r8``), and each slice carried 2,617 hold-chain cells for it.

The landing is the sum of the trunk to the slice pin and the slice's own
tree, against a spine mean that the socket port registers cap. Three ways
were weighed, each at the clock tree stage on placement estimates:

.. list-table::
   :header-rows: 1

   * - Option
     - Figures
     - Run
   * - slice pin at the strip's height, no port buffer
     - slice tree 201.2 / 136.5 ps mean at SS / FF, against 235.5 / 157.5
       as built; after global route 210.1 / 149.0 ps, 228.4 ps at the
       latest register at SS
     - ``s21``
   * - H trunk balanced by tap position
     - all four rows at 249.3 / 189.4 ps on the M5 estimate, against 105.8
       to 275.6 ps unbalanced for the chain; 213.8 / 157.5 ps if the trunk
       had M7's resistance
     - ``t14``
   * - spine as late as the socket port registers allow
     - at a target of 370 ps the earliest socket register was 54.8 ps
       before the spine's mean, already at the window's edge before routing
     - ``t14``
   * - the spine's row stations clocked with the slices
     - arithmetic only, below
     -

Clocking the row stations with the slices would remove the offset only on
the spine inputs (105 of the slice's 180 inputs). The cluster inputs are
timed from the top's mean, because the top's port budgets count from the
mean over the top's own registers, so their chains would stay. The
crossing from the probe dispatch to the row stations would then need the
same hold delay inside the spine, one path for each bit, and the late row
stations would raise the mean that the socket port registers must stay
within 55 ps of. It was not built.

The first three are combined. With the socket port registers at about
325 ps and the spine's mean at most 15 ps after the earliest of them, the
spine's mean is about 340 ps at SS at the tree stage and about 370 ps once
routed. The slices' latest registers come at about 249 + 228 = 477 ps at
SS on the M5 estimate, so they land about 100 to 140 ps after the spine's
mean, and the 55 ps target is missed. Flat timing on the top of run ``r9``
after its second ECO round measured 117.1 to 120.2 ps at SS and 87.7 to
90.2 ps at FF at the latest register, against 187.4 to 214.5 and 97.7 to
157.0 ps in release run ``r8``, with the slices' means 95.5 to 98.6 ps and
74.7 to 77.2 ps after the spine's. On the signed-off top of run ``r11``
they were 121.7 to 131.9 ps at SS and 88.2 to 97.0 ps at FF, with the
means 100.6 to 110.8 and 75.9 to 84.7 ps after the spine's. It would need the trunk and the
slice's tree together at about 425 ps at SS, which neither a faster trunk
(M7, 36 ps) nor the slice's tree as it stands gives.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Where the outside part goes
   * - ``sock_*``
     - 722 ps (65%)
     - 389 ps
     - the link layer across the die
   * - ``cluN_*``
     - 444 ps (40%)
     - 667 ps
     - the cluster-cache bank
   * - ``reg_*``
     - 5 ns of 10 ns
     - 5 ns
     - the register requester on ``clk_reg``
   * - slice ``spn_*``
     - 444 ps (40%)
     - 667 ps
     - the row station register and the wire to the slice
   * - slice ``clu_*``
     - 722 ps (65%)
     - 389 ps
     - the bank's 444 ps, the top's port buffer, the 4.3 um margin wire and
       each placement's clock offset (278 ps together); set again below

Every port register sits next to its pin, so the inside parts leave room
for the clock offset of each placement and the setup uncertainty of 33 ps.
One set of partition budgets must hold in all eight placements.

Budgets set again from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets above give only the maximum delays; every minimum was 0 ps.
Flat timing across both levels showed what that misses (runs ``f1`` and
``f2``). With the slice's own tree at about 255 ps and the top's socket
port registers held under 350 ps, the slices' registers land after the
top's: by 23 to 224 ps at SS with the tree of run ``t4``, more the further
south the row. A minimum input delay of 0 ps at a slice pin then leaves
the hold repair to the top, which put chains of delay cells on the cluster
inputs of the southern slices, and those chains cost 101.6 ps of setup into
slice 7 (run ``f2``). No one minimum held in all eight placements, because
the offset differed by row.

The budgets are therefore set again in two parts:

- The top's tree brings every row of slice clock pins to one arrival, so
  every slice's registers land on one offset after the top's in all eight
  placements. Since release 1.2 the H trunk does this by tap position.
- The slice's budgets state that offset, counted between the slice's mean
  and the spine's mean, as a window. Up to release 1.1 it was 150 to
  250 ps at SS and at most 150 ps at FF. For release 1.2 it is 60 to
  150 ps at SS and at most 110 ps at FF.

The release 1.2 window comes from the clock tree stage of run ``t15`` with
the routing growth of run ``r5``. The slice pins are reached at 249.3 ps at
SS and 189.4 ps at FF, the slice's tree adds 210.1 and 149.0 ps at its mean
(run ``s21``, global route), and the spine's mean is 340.8 and 245.8 ps,
to which routing adds about 28 and 18 ps. The slice's mean then lands about
90 ps after the spine's at SS and about 75 ps at FF. The FF bound of 110 ps
leaves room for the trunk's own routing growth and the spread between the
estimates and the extracted wires. The SS floor of 60 ps gives the input
budgets 30 ps in hand. A slice that lands closer than 60 ps would take
that much of its inputs' setup, so the floor follows the landing and is set
again from flat timing whenever the structure changes.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input, min / max
     - Output, min / max
     - Reason
   * - ``spn_*``
     - -110 / 384 ps
     - 0 / 594 ps
     - an input arrives up to the FF offset before the slice's mean, and at
       least the smaller SS offset (60 ps) before it against the row
       station's 444 ps; an output leaves up to the larger SS offset
       (150 ps) after the spine's mean
   * - ``clu_*``
     - -110 / 418 ps
     - 0 / 628 ps
     - the same against the bank's 444 ps with the top's port buffer and
       margin wire (34 ps), 478 ps together
   * - ``slice_id``, test and scan ports
     - 0 / 444 ps
     - 0 / 444 ps
     - static straps, and scan ports that carry nothing in the functional
       mode

The cluster inputs' 722 ps of the first budgets had counted the offset as
if a slice's registers could land before the top's; they land after.
Hold binds at FF. Each input with a negative hold slack at FF gets a chain
of SLVT BUFx2 cells at its pin, enough for that slack and 15 ps more, and
the slice's hold repair tunes the rest. The SLVT buffer's delay grows least
from FF to SS (8.6 to 17.7 ps); the HB4xp67 delay cell, at 38 and 125 ps,
broke setup at SS by 359 ps in a first try of run ``s8``. The top's
budgets are those of the statement of work and stay as they are. Flat timing on the layouts built
with these budgets (runs ``s8`` and ``t5``) checks them.

The cluster inputs need the same minimum as the spine inputs. The top's
budgets count from the mean clock arrival at its own registers, and the
sign-off leaves hardened blocks out of that mean, so a cluster input is
timed from the spine's registers and enters a slice whose registers clock
about 120 ps later at FF.

The chains cost about 2,800 SLVT buffers, close to 9% of the slice's
cells, only because the slice's registers clock that much later than the
spine's. Release 1.2 shortens the offset with the slice pin at the strip,
the H trunk and a later spine (section "Clocks"), and its FF window of
110 ps shortens every chain by about 40 ps of delay. The target of at most
300 chain cells a slice would need an FF offset near 0 ps, which none of
the structures weighed there reaches.

The chains therefore stay. Since run ``s9`` each load of an input taps its
chain only as far as its own slack needs, so the table's clock-gate enables
behind ``spn_rst_n`` no longer wait on the 21 cells that only
``spn_rst_n_q`` needs.

Flat timing of release run ``r8`` (as of ``r3`` and ``r5`` before it)
meets these budgets in all eight placements at SS and FF in both modes,
with extracted parasitics of both levels. The measured offsets and margins
against the budgets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Measured (run ``r8``)
   * - slice registers after the spine's mean, SS (latest register)
     - 150 to 250 ps
     - 187.4 to 214.5 ps, the southern rows latest
   * - slice registers after the spine's mean, FF (latest register)
     - at most 150 ps in the slice; the rest at the top
     - 97.7 to 157.0 ps; slices 6 and 7 are 7.0 ps past 150 ps (``r5``:
       2.8 ps, ``r3``: 14.2 ps)
   * - closest boundary setup, SS
     - 0 ps or more
     - 48.7 ps (``u_slice6`` to ``scan_out[54]``, functional mode)
   * - closest boundary hold, FF
     - 0 ps or more
     - 10.2 ps (``clu6_upd_data[40]`` into ``u_slice6``)

In ``r5`` the FF offset of the southern rows passed the window by 2.8 ps
and the boundary's hold was still met by 7.5 ps. Run ``t13`` traced why
(runs/t13.rst): OpenSTA's ``write_timing_model`` sets the SDC's derates
aside, so the slice's views held every input's setup and hold value
without them, up to 20.7 ps looser at FF and 39.8 ps at SS than the
slice's own derated timing, and the top's hold repair fixed paths into
the slices against those looser values. The margin was the views' error,
not a margin of the budgets. On ``t12``'s top, whose repair saw the same
views, flat timing missed hold by 0.4 ps at FF on ``clu6_upd_data[45]``.

From commit 922f891 the views carry the derates in their checks
(``flow/scripts/view_derate.tcl``), so the top sees each path into a
slice as flat timing does. The budgets are then split between the levels
as follows, and one set holds in all eight placements:

- The slice takes up to 110 ps of the FF offset (150 ps up to release
  1.1), by its minimum input delays and the hold chains they give.
- The top takes what a placement's offset has beyond that, path by path,
  by its own hold repair on the derated views: 7.0 ps in the southern row
  in ``r8``. The top's tree gives every row one arrival at SS, so the
  remainder is the same in both slices of a row.

Flat timing on ``t13`` (the top on the derated views at 6 threads, with
``r7``'s slice) met hold at FF across every boundary by 11.7 ps or more,
and ``r8`` by 10.2 ps. The window itself was not widened: a 165 ps window
(run ``s18``) needed 228 more chain cells in every slice and stopped
inside ``repair_timing -hold`` on a tool error.

Power
-----

The die's power was first estimated on the placed slice (run ``s2``), at the
typical corner with a vectorless activity of 10% on every flop and input,
because no workload activity reaches the placed netlist yet. It gave
10.4 mW of logic for one slice (flops 6.7, combinational 2.9, clock 0.8 with
an ideal clock), to which each SRAM adds its assumed 3 mW.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - eight slices, logic
     - 83 mW
   * - 32 SRAMs at 3 mW
     - 96 mW
   * - spine and clock trees, allowance
     - 40 mW
   * - die, estimate
     - about 220 mW, or 1.1 W/mm2 over 0.194 mm2

The static drop limit of 3% is shared as 1% inside the slice and 2% at the
top, because the drops add. At about 1.1 W/mm2 the top's grid must be fed at
bump sites on M9, one on every fifth strap and 50.4 um apart for each rail
on the 10.08 um mesh of the fixed outline (54 um on the first outline's
10.8 um mesh), each a 16 um pad that lands on its strap over that length,
and the slice at the sites of the top's via stacks, not over whole straps.
Sign-off's drop analysis of the top takes each slice's current out of
every slice M5 strap at the strap's middle; a pair of M6 straps across the
middle of each slice row (``VDD`` 0.6 um below it, ``VSS`` 0.6 um above)
feeds that point, and took the top's drop from 2.68% to 1.68% on VDD and
from 2.23% to 1.47% on VSS (runs ``t10`` and ``r3``).
Both sign-off configurations name these feed points, generated by
``scripts/power_sources.tcl`` from the two grids. The figure will be
replaced by sign-off's power on the routed design with the workload's
activity. Its first run (``o1``) gave 27.8 mW for one slice, 12 mW of it
the four SRAMs' assumed 3 mW each, which puts eight slices at about
222 mW before the spine.

RTL freeze
----------

The RTL is frozen from commit 5c6de25 on, which added the early compares of
review finding L1 after the first layout runs of the slice (``s5`` and
``s6``). From here on an RTL change needs a reason on record: a report of a
run, a row of the design review or a failing test. The changes since, each
with its reason:

- 1e87c96: the socket ingress's registered ready no longer waits on the
  slice hash (run ``t5``, -92.9 ps at SS; review finding L4).
- 71f768a: each slice half keeps its own S3 set (review finding L5).
- 5c073d7: the register engine carries out again an access that it
  finished before a reset of ``rst_n`` alone and that is not yet
  acknowledged (the bench's ``test=reset_reg`` run failed with 19 errors
  without it).
- 13e2253: a reset of ``rst_n`` alone clears the register port's done level
  and its ``clk_reg`` synchroniser, in place of 5c073d7's flag in the
  engine (section "Reset"). With the testbench that also reads a slice's
  PROBES_DONE across ``rst_n``, ``test=reset_reg`` failed with 4 errors
  without it, such as a slice 6 PROBES_DONE read with ``rst_n`` asserted
  21.3 ns into it, acknowledged after the engine left reset, that returned
  its value from before the reset.
