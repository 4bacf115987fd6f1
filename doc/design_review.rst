Design review
=============

The plan was reviewed before design work by readers who had only the
statement of work and the plan, and who worked concrete cases through it. A
second reading of the plan later added cases R1 to R6. Each row gives the
failing case, its severity, the fix now in the specification (or the reason
for none), and the test or run that shows it. A row whose test has not run yet
says so. The models are in ``model/`` and described in the model notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A fill posts its word at the end of cycle 3, a probe of the same line
       reads the SRAM at the end of cycle 3, the word drains in idle cycle 4,
       and the probe's S2 in cycle 5 sees neither the buffer nor the new data.
       The probe misses a line that a core holds.
     - serious
     - S2 also bypasses from the words drained in the last two cycles.
     - Pipeline model, broken copy with ``FINDING_1`` (``make model-broken``) fails and the real model passes. Bench ``races`` scenario 6 on every slice and the mixed stream of ``streams`` ("MISS for probe ... hides cores").
   * - 2
     - The pending match sees only the table. A fill in S2 misses the entry
       that a probe of the same line allocates in S3 in that cycle, operations
       issued while an entry retires overtake older replayed ones, and a
       completion matches its own entry.
     - serious
     - S2 matches the table's next state and the replay queue, one line's
       operations leave the queue in arrival order, readiness is a condition
       read every cycle, and a completion skips its own entry.
     - Broken pipeline model with ``FINDING_2`` = 1, 2 and 3 fails. Bench ``races`` scenarios 4 and 8 and the replay rounds of ``full`` ("overtakes an older probe", "fits no legal order").
   * - 3
     - An evict waits in the replay queue behind a pending probe, a younger
       fill by the same core issues while the probe retires and sets the
       core's bit, and the older evict then clears it.
     - serious
     - The replay-queue match of finding 2 keeps one line's order.
     - Broken pipeline model with ``FINDING_3`` fails. Bench ``races`` scenario 7 on every slice ("multicast ... omits cores").
   * - 4
     - Room in the replay queue and the write buffer is checked only at S0,
       but three operations between S0 and S3 cannot stop, and one operation
       can post a write and a scrub. Operations are lost and a socket probe is
       never answered.
     - serious
     - New operations issue only while free replay slots outnumber new
       operations in flight. The write buffer is checked at the cycle of the
       post (R6), and a scrub is posted only into an empty buffer.
     - Broken pipeline model with ``FINDING_4`` = 1, 2 and 3 fails. Bench ``full`` on every slice, with the per-ID watchdog.
   * - 5
     - Updates to one set at one per cycle fill a four-word buffer that
       drains only in idle cycles, so they settle at one per two cycles. For
       different sets each update needs five SRAM accesses against four per
       cycle.
     - serious
     - The read is skipped when the set equals that of the operation ahead,
       and every SRAM drains in every cycle without a read. Different-set
       update streams settle near four in five, a limit of four single-port
       SRAMs that the specification states and the README lists as not met.
     - Bench ``streams``: 100 updates per 100 cycles to one set and 80 to different sets on every slice (run ``b1``), checked as exactly 100 and at least 75.
   * - 6
     - With one ingress FIFO, a slice whose table and replay queue are full
       stops the probe at the head, and probes for the other seven slices
       wait behind it.
     - moderate
     - One queue for each slice behind the hash, each with its own credits.
     - Bench ``hold_slice`` on every slice: while one bank keeps its answers or its probe credits and the slice's table, replay queue and probe queue are full, the port takes one probe a cycle, the other seven slices answer every miss but those still inside the 14-cycle limit, and the held probes are answered after the release.
   * - 7
     - A double-bit error loses the entry's address. Probing all cores with
       the lookup's address and clearing the way drops a line that another
       core holds modified.
     - serious
     - The way is marked bad and kept, never chosen as a victim or
       re-encoded, its raw bits are copied on writes to its word mate, every
       probe of the set goes to all cores, and the set and way are logged.
     - Bench ``ecc`` on every slice: DBE_LOG exact, broadcast probes, the bad way never a victim.
   * - 8
     - ``rst_n`` asserted with probes and credits outstanding: counters
       restart full and then receive old credits, a stale core answer lands in
       a new entry with the same index, and ready stays high while the reset
       travels.
     - serious
     - ``rst_n`` is shared with the banks, credit senders restart at zero,
       receivers grant after reset and initialisation, every ready, valid and
       credit output is gated by the asynchronously asserted reset, and
       ``sock_prb_ready`` waits for every slice's credits.
     - Bench ``reset_core``: outputs low during ``rst_n``, first probe after reset, at most four response credits.
   * - 9
     - ``rst_n`` arrives while the core side holds the acknowledge of a
       register read, and the read returns zero with no error.
     - moderate
     - The core-side handshake flops are reset by ``rst_reg_n`` through a
       synchroniser. ``rst_n`` resets the register engine and clears the
       done level and its ``clk_reg`` synchroniser, and an access still
       requested afterwards is carried out again.
     - Bench ``reset_reg``: a read across ``rst_n`` returns the right value.
   * - 10
     - The platform's SRAM model ORs each write into the old word, so
       initialisation leaves unknown bits and no evict can clear a bit.
     - moderate
     - Our simulations use a plain-overwrite model with the same pins.
     - Every bench run uses the plain-overwrite model (``tb/fakeram_256x128.v``), named as the SRAM's model in both sign-off configurations. The four-state check (``make four-state``) uses it too.
   * - 11
     - Joining the way select of the two channels needs about 600 wires
       across the 17 um strip above the SRAMs, with a long detour on the S2
       path, because nothing runs east to west over a macro.
     - serious
     - Each channel holds a complete half datapath, and only summaries cross
       above SRAMs 1 and 2.
     - Slice placement ``s2``: global routing with no overflow after the outer SRAMs moved flush with the core edges.
   * - 12
     - Socket port registers placed early against the rest of the top sit
       about 140 ps from the mean arrival, against the 55 ps that sign-off
       allows.
     - serious
     - The whole top is balanced to one target of about 300 ps at SS, and the
       slice's own tree gets at most 150 ps.
     - Top run ``t3``: balancing the spine to the slices' clock pins put the socket port registers at 786 ps, so the premise holds and the limit is missed; the tree that balances the spine alone reached 295 ps at global route on the placement-level views (``socket_insertion`` in the pending list).
   * - 13
     - With 45% outside the slice for its ``clu_`` ports, the top keeps 56 ps
       for its port buffer, margin wire and clock offset.
     - moderate
     - 65% outside for the ``clu_`` ports, set again from flat timing.
     - Flat timing run ``f1``: up to 37.5 ps short into the slices' ``clu_`` inputs at SS with the tree of ``t3``. The budgets have not been set again, because that tree is not the one to keep.
   * - 14
     - The IR split of 1% and 2% holds at the top only if the logic stays
       under about 100 mW, and the plan did not derive the die's power.
     - moderate
     - The specification derives the die's power from the first workload run,
       and the slice is fed at the top's via-stack sites.
     - Sign-off run ``o1``: 27.8 mW for one slice with the workload's activity, and the top's static drop passed at bumps on a 54 um pitch. The slice's own drop is judged in run ``o2``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Every table entry is outstanding and the replay queue holds fills that
       wait for an entry. With one slot free and nothing in flight, S0 issues
       one more fill, which also waits. The free-slot rule then stops every
       operation, completions included, so no entry retires and the slice
       hangs.
     - serious
     - The free-slot rule applies only to new probes and updates. A replay
       keeps its slot until it succeeds, and a completion never enters the
       queue and skips the queue match.
     - Broken pipeline model with ``CASE_1`` deadlocks and the real model passes. Bench ``full`` with the table and the replay queue full on every slice.
   * - R2
     - A fill is accepted and handed to its core, but waits at S0 behind
       socket probes. A later socket probe of the same line issues first, finds
       nothing, and answers MISS while the core holds the line.
     - serious
     - Acceptance of an update is the ordering point. A probe does not issue
       while an update of its line waits in the update queue.
     - Broken pipeline and message models with ``CASE_2`` fail. Bench ``races`` scenario 5 ("MISS ... hides cores").
   * - R3
     - The bank leaves reset before the slice and grants its probe credits at
       once. The slice's counter, still held in reset, loses them, and the
       first probe that hits is never answered.
     - serious
     - The bank grants its first probe credit only after it has seen
       ``clu_upd_ready`` high, which the slice raises only after
       initialisation.
     - Bench ``reset_core``: the bench's bank grants its first credit as soon as it sees ``clu_upd_ready``, and no multicast goes without a credit.
   * - R4
     - With ``sock_rsp_ready`` held low, the spine's queue fills and the slice
       runs out of response credits, but S0 keeps issuing probes. Several
       misses reach S3 in a row and a response is overwritten.
     - serious
     - A response queue in the slice, with a slot reserved at S0 by every
       operation that may respond.
     - Broken pipeline model with ``CASE_4`` loses a response. Bench ``full`` response rounds with ``sock_rsp_ready`` held low on every slice.
   * - R5
     - A stream of missing probes reads every cycle, so the write buffer never
       drains, and a waiting completion or update is held for as long as the
       stream lasts.
     - serious
     - The buffer stall happens only at the cycle of the post and always gives
       a drain cycle. S0 alternates between updates and probes.
     - Bench ``starve`` on every slice: a completion and the updates finish within the bound while missing probes stream in.
   * - R6
     - With room counted for every write in flight, two same-set updates fill
       both buffer slots and S0 stops, which gives at most two updates in four
       cycles.
     - serious
     - No count of writes in flight. S0 stops a read only in the cycle in
       which S3 posts into a full buffer.
     - Bench ``streams``: exactly 100 same-set updates per 100 cycles on every slice.

Findings from the layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Two operations on one set in consecutive cycles form a loop of one
       cycle: the S3 word build of the first feeds the S2 bypass and way
       compare of the second, and its decision returns to S3. The loop was
       about 20 gates deep, and its cells lay on both sides of SRAMs 1 and
       2, so a worst path crossed that pair two to four times through the
       strip. The slice missed setup by 231 ps after global routing.
     - serious
     - S2 compares its set, its tag and every way's tag with the operation
       in S1, and S3 uses the registered results, so the bypass selects
       among match bits and no wide compare or word build stays in the loop.
       The write buffer's set matches and the table's and replay queue's
       line matches are found a cycle early in the same way. This holds
       because the stage registers shift in every cycle.
     - Global route of run ``s6``: +11.8 ps at SS, against -231.4 ps in run ``s5``. Every bench run, coverage and the mutants of both levels pass on the change, with new checks of replay slots 3 to 7, a set whose eight ways are all bad, and the first issue after a core reset.
   * - L2
     - Every east-west wire of the slice crosses the strip above the SRAMs,
       which was 23.2 um tall, and the join of the two halves sat in that
       strip above SRAMs 1 and 2. Global routing guides over SRAM 2 took
       87% of the strip's M2 tracks and 129% of its M4 tracks, and the
       router left 892 markers there after ten iterations (run ``s6``),
       which gave the slice's routing, drc and lvs fails.
     - serious
     - The slice's core outline is fixed at 406 rows, 10% taller, at the
       same area and utilization (die 170.208 x 113.94 um), and a partial
       placement blockage holds the strip above SRAMs 1 and 2 to half its
       area during global placement.
     - Run ``s7`` at global route: the guides over SRAM 2 take 70% of M2 and
       99% of M4, and setup before repair is -72.4 ps against -110.2 ps.
       Detailed routing: run ``s8``.
   * - L3
     - The partition budgets gave only maximum delays; every minimum was
       0 ps. The slices' registers land 23 to 224 ps after the top's at SS,
       more the further south the row, so a 0 ps minimum at a slice input
       held in no placement. The top's hold repair then put chains of delay
       cells on the southern slices' cluster inputs, which cost 101.6 ps of
       setup into slice 7 (flat timing, run ``f2``). The cluster inputs'
       722 ps counted the clock offset as if a slice's registers could
       land before the top's.
     - serious
     - The top brings every row of slice clock pins to the latest row's
       arrival, so every slice lands on one offset; the slice's inputs may
       arrive 150 ps before its mean, its spine outputs leave up to 694 ps
       after it, and the cluster inputs' maximum is 478 ps. The slice puts
       a chain of delay cells at each such input (plan, section "Budgets").
     - Runs ``s8`` and ``t5``, and flat timing on them.
   * - L4
     - The ingress loaded ``sock_prb_ready`` from the room in the queue of
       the probe in the port register, so the ready waited for that probe's
       slice hash and the queue select behind it. In run ``t5`` (routed top,
       extracted, SS) this was the worst setup path of the spine, from
       ``u_ingress.port_data[12]`` through the hash to ``u_ingress.ready``,
       at -92.9 ps.
     - serious
     - The probe in the port register is counted against every slice's
       queue, so the ready is loaded from the queue counts, the port's valid
       and the grant alone. A queue of four still has room for the two
       probes taken before their slices are known. While a slice is stopped,
       one of its probes can wait in the spine without slowing the port,
       where two could before.
     - Every bench run, coverage and the mutants pass on the change, with ``hold_slice`` now holding one probe of the stopped slice in the spine. Synthesis of the ingress alone leaves no path from the port data to the ready. The layout run has not been made yet.
   * - L5
     - Each half of the slice holds the S3 set for its own write buffers,
       but synthesis merged the two halves' equal registers into one, in
       the eastern half. The western half's drain clock gates then took
       their enable through the set compare of a register across the strip:
       in run ``s8`` (routed, extracted, SS) this was the worst path, from
       ``u_half_high.s3_set[2]`` to a drain gate of the western write
       buffer, at -127.3 ps, with 158 ps in one wire.
     - serious
     - The S3 set register of each half is kept, so that each half's
       compares and clock-gate enables start in that half. The other
       signals that cross the strip into the drain gates come from the
       issue stage's read decision, which is one for both halves.
     - Synthesis of run ``s9`` keeps eight ``s3_set`` flops in each half, and the five worst of its nine failing endpoints after routing are S3 registers of ``u_decide`` (the S3 decision loop, -44.7 ps after the ECO and Vt stages); the other four were not listed by the report.
   * - L6
     - The socket port registers hung on the spine's band drivers with the
       other registers, so they came at the band target: 343.2 ps mean and
       349.5 ps at most at SS in run ``t5``, against the limit of 350 ps.
       An ECO or the tree's own variation had no room left.
     - moderate
     - First (run ``t7``), the socket port registers' leaves got a driver
       of their own beside the clock pin, with delay stages up to 320 ps
       at SS. Now their head hangs on the spine's tree node one level
       below the root, so that their insertion scales with the spine's
       trunk from FF to SS, with a target of 300 ps at SS.
     - Run ``t7``: 328.1 ps mean and 331.2 ps at most at SS, but at FF 69 ps before the spine's mean, outside the 55 ps window, because the ten delay stages slow more from FF to SS than the spine's trunk (sign-off run ``top_t7``). Run ``t8`` on the same placement: 261.4 ps at SS and 193.4 ps at FF after global route, 33 and 20 ps before the spine's mean. Run ``t9`` (routed, extracted): 302.4 ps mean and 305.1 ps at most at SS, 33.8 ps before the spine's mean at SS and 19.7 ps at FF; sign-off's clocks check finds no port register outside the window (top_t9).
   * - L7
     - Synthesis still merged register copies that the RTL keeps apart. In
       run ``s9`` the low byte of ``u_decide.s3_payload`` (the S3 set) was
       folded into ``u_half_high.s3_set``, and each half's ``s3_bad`` and
       ``s3_single_error`` into those of ``u_decide``: 24 flops in all. The
       pending table's line registers, the replay payload and the
       double-bit error log then read the eastern half's set across the
       strip, which review finding L5 had meant to stop. Synthesis also
       packed four slots of the replay queue's ``dep`` and ``blocker``
       arrays into one word, so that the flops of slot 4 carried the name
       of slot 1. The sign-off's ``rtl`` check, which pairs registers by
       name, found 2,276 registers that differed (run ``slice_s9``).
     - moderate
     - A synthesis hook (``flow/scripts/slice_synth_canonicalize.tcl``)
       keeps every copy and maps the two arrays one word a slot. The RTL
       is unchanged. The slice has 24 more flops (5,314) and 27,766 cells
       after synthesis.
     - Run ``r1``: the slice's ``rtl`` check passes on the routed database;
       it fails only on the pending row of run ``slice_s9``, which no longer
       matches a miss. The final database has 32,249 cells and 4,854.3 um2
       of cell area, against 31,904 and 4,818.0 um2 in run ``s9``.

Clock structure of release 1.2
------------------------------

The clock structure of release 1.2 (section "Clocks" of the plan) was read
before its first route by a reviewer with no part in it, who had the
statement of work, the plan, the trial records and the change at 669ea9b.
The reviewer worked both corners, all eight placements, scan shift,
``clk_reg`` and each reset through it, and found the cases below. Pins, the
H trunk's equal paths, the mirrored column, shift mode, ``clk_reg`` and the
resets passed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Both slice SDCs drove ``clk`` with the top's BUFx24 in SLVT in the
       session that sign-off reads, where the slice's limits give a BUFx4
       and sign-off refuses any driver above drive 8. The slice's ``sdc``
       check, and CI's early sign-off with it, would fail.
     - serious
     - Sign-off's session drives ``clk`` with the BUFx4 again; only the
       flow's own session uses the BUFx24 (3e29ce9).
     - Run ``r9``: the slice's ``sdc`` check passes (20 of 20 items), and CI's early sign-off of the slice passes.
   * - C2
     - The spine was aimed at 345 ps whatever the socket port registers
       reached. On ``r5``'s tree they stop at about 308 ps earliest after
       one 26 ps stage, and with ``r5``'s routing growth the spine's mean
       ends 60 ps after the earliest of them, against the 55.6 ps window.
     - serious
     - The socket port registers are balanced first, and the spine's target
       is at most 15 ps after their earliest register (3e29ce9).
     - Run ``t15c``: 18.8 ps at the tree stage. The routed gap in a sign-off is not yet measured (``r9`` stopped before the top's sign-off).
   * - C3
     - The socket inputs' budget counts from the spine's mean, so a later
       mean comes out of their setup: ``r8``'s worst top path (+9.9 ps)
       had a gap of 35.5 ps, and 51.8 ps would put it at about -6 ps.
     - moderate
     - The same 15 ps limit at the tree stage keeps the routed gap near
       ``r8``'s.
     - Setup of the socket inputs in the top's sign-off of a release run; not yet measured, since ``r9`` stopped before it.
   * - C4
     - The landing check is not part of ``make signoff`` and had no pending
       row, so its expected miss would go unrecorded.
     - minor
     - A pending row gives the landing figure of each release run. The
       check stays outside ``make signoff``, whose steps are the sign-off
       and the project's own pass criteria, because the 55 ps landing is a
       target that release 1.2 is known to miss.
     - Row ``slice_clock_landing`` of signoff/pending.
   * - C5
     - A slice that met the 55 ps target would land below the 60 ps SS
       floor of the budgets and lose that much of its input setup, seen
       only in flat timing.
     - minor
     - The plan says that the floor follows the landing and is set again
       from flat timing whenever the structure changes.
     - Flat timing's boundary setup at SS: 101.5 ps on ``r9``'s second ECO round, with the slices' means 95.5 to 98.6 ps after the spine's.
   * - C6
     - The integration notes still placed ``clk`` at the middle of the
       spine edge with rows balanced by delay stages and the old window,
       and the pending row described the tree with its port buffer.
     - minor
     - Both were rewritten with the plan.
     - Integration notes, section "Clocks"; signoff/pending
