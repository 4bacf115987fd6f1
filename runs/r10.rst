Release 1.2 candidate: run r10, `make signoff` with the ECO on kept wires
=========================================================================

Run ``r10`` is ``make signoff`` on a clean clone of commit 988d42f with an
empty ``build/``, started at 22:57:13 UTC on 2026-12-23 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``). It is
not a release run: the clone was fast-forwarded three times while it ran,
each time before the stage whose script had changed, and the top's
figures in runs/signoff.csv were still release 1.1's. Its purpose was to
build release 1.2's top to the end once and record its figures.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - What changed for the run
   * - 22:57:13
     - 988d42f
     - start
   * - 00:25:42
     - 13930ee
     - the top's ECO routes only the touched nets (run ``e1``); the top had
       not started
   * - 02:51:22
     - 0a0e3b0
     - the ECO extracts in a session of its own; ``make top-gds`` started
       again by hand from the ECO stage
   * - 03:46:40
     - c565ae6
     - setup swaps in the top's vt stage, and the ECO's end rule; the ECO
       was in its third round and had read its script

Slice
-----

The slice's layout took 7,594 s and gave the same figures as ``r9`` at
every stage (1,986 chain cells, 31,812 cells, 4,814.6 um2, insertion
199.7 ps at SS and 141.4 ps at FF, setup +31.5 ps, hold +3.3 ps). Its
sign-off, beside the top's layout, gave ``SIGNOFF PASS lamar_sf_slice``
(28 checks, 1,704 s); the ``record`` check passed against the figures
recorded from ``r9``. This is the first release 1.2 slice signed off
inside a ``make signoff``.

Top: first ECO on kept wires
----------------------------

The top's stages up to the route gave the same figures as ``r9``
(spine 338.5 ps and socket port registers 322.5 ps mean at SS at the
tree stage; route 0 markers at 02:24). The ECO at 13930ee repaired as
``r9`` had (107 instances, 236 nets) and kept every other wire, but the
router counted 2,704,878 violations in its first pass, reported about
10,000 nets that it had not touched as unconnected ("pin not visited",
"checkConnectivity break") and crashed (segmentation fault, 02:41). The
layout step failed after 5,885 s. The views step then started the ECO
again; that and the top's sign-off, which had started on missing files,
were stopped by hand at 02:46.

Cause (run ``e1``, extraction in the session): the stage extracted in its
own session before routing, and the extraction orders every net's wires
again in the database; the router then does not take them as routed.
The same scratch route on the small design fails in the same way once an
extraction precedes it. Commit 0a0e3b0 moves the extraction into a
session of its own on the stage's written database.

Top: ECO with the extraction apart
----------------------------------

``make top-gds`` ran again from the ECO stage at 02:51 (the earlier
stages were up to date):

.. code-block:: text

   eco_before: ss WNS -61.4 ps, TNS -119.7 ps, worst hold slack 31.7 ps
   eco_before: ff WNS 148.4 ps, TNS 0.0 ps, worst hold slack 5.1 ps
   eco_before: 42 slew, 0 capacitance, 0 fanout violations
   eco: 107 instances changed or added, 236 nets rerouted, the other nets keep their wires
   [INFO DRT-0199]   Number of violations = 1644.     (first pass)
   eco: 0 DRC markers
   eco_after: ss WNS -8.5 ps, TNS -9.9 ps, worst hold slack 31.7 ps
   eco_after: ff WNS 153.9 ps, TNS 0.0 ps, worst hold slack 5.1 ps
   eco_after: 0 slew, 0 capacitance, 0 fanout violations
   eco: round 2 for what the last route left
   eco: 28 instances changed or added, 53 nets rerouted, the other nets keep their wires
   [INFO DRT-0199]   Number of violations = 486.      (first pass)
   eco_after2: ss WNS -8.6 ps, TNS -10.1 ps, worst hold slack 32.5 ps
   eco_after2: ff WNS 153.9 ps, TNS 0.0 ps, worst hold slack 5.1 ps
   eco_after2: 2 slew, 0 capacitance, 0 fanout violations
   eco: round 3 for what the last route left
   eco: 4 instances changed or added, 8 nets rerouted, the other nets keep their wires
   eco: 0 DRC markers
   eco_after3: ss WNS -8.6 ps, TNS -10.1 ps, worst hold slack 32.5 ps
   eco_after3: ff WNS 153.9 ps, TNS 0.0 ps, worst hold slack 5.1 ps
   eco_after3: 0 slew, 0 capacitance, 0 fanout violations
   eco: round 4 for what the last route left

The first round took 28 minutes from the stage's start to its route's
extraction (02:51 to 03:19, the first extraction included), the second 26
minutes (03:19 to 03:45), against about 50 minutes a round in ``r9``, and
every route ended with 0 markers. The third round (03:45 to 04:18)
cleared the two slew pins.

The rounds did not mend setup. The first round's repair aimed 15 ps over
the limit and ended at +16.6 ps by its own parasitics; the extraction
gave -8.5 ps. The second and third rounds' ``repair_timing`` reported
"No setup violations found" on a session whose report gave -8.6 ps at SS,
so they repaired only hold and slew. The path runs from the row 0
station's ``east_response_valid`` (clocked at 405.3 ps) through 15
cells, 9 of them LVT or RVT, to a response-queue flop clocked at about
350 ps. A scratch session (03:48 UTC, 4 threads) loaded the second round's
database (``9_eco.odb`` as written at 03:41) with ``eco_after2.spef``,
repeated the stage's reading order (SPEF, constraints, placement
estimates, SPEF) and ran the same ``repair_timing -setup``: it found
8 endpoints with setup violations at -8.6 ps, then crashed (segmentation
fault) during the repair, in a session that, unlike the stage, had not
started an incremental global route. So the extraction shows the miss to
a fresh session, and the stage's own session hides it from its repair
after the first round. The likely cause, not confirmed, is that the
resizer estimates again, from placement, the nets that the earlier round
changed, over their extracted parasitics. A round in a session of its own
would avoid it; that was not built.

Commit c565ae6 therefore gives the top's vt stage the slice's setup
swaps (cells on failing paths to SLVT, with no change of wires), and ends
the ECO's rounds from the second on when only a setup miss of at most
20 ps at SS is left. ``r10``'s vt stage runs with the swaps; its ECO had
read the old rule and went on to a fourth round. Under the new rule the
rounds would have ended after the third (setup -8.6 ps at SS, hold, slew
and capacitance met), one more than the issue's target of two, since the
second round left two slew pins.

Not done when this record was written
-------------------------------------

At 04:19 UTC the ECO's fourth round was running. The vt, final and GDS
stages, the top's sign-off with ``--record``, the views and the project's
checks are queued behind it by hand (the steps of ``make signoff`` after
the top's layout), and could not finish before the session's landing
time. Their figures are not in this repository.
