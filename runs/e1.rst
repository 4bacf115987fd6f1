Router on kept wires, runs e1 and e2
====================================

Runs ``t4`` and ``s12`` had found that ``detailed_route``, in a fresh
session on a routed database, laid every net again over the wires that an
ECO kept (1.4 million markers in the first pass of ``s12``). Every ECO
round since has destroyed every signal wire and cost a whole route, about
50 minutes a round at the top in ``r9``. Run ``e1`` asked whether the
router installed on this machine (OpenROAD 26Q2) still does so, on a design
small enough to answer in minutes, before the top's ECO was changed.

Set-up
------

The flow's own small example design on the platform (``gcd``, 430 cells,
441 nets) was built to its routed database by the flow at 4 threads
(23:01 to 23:04 UTC on 2026-12-23), in the build cache only. A scratch
script then loaded the routed database, put a BUFx2 in front of the loads
of every fortieth signal net (10 buffers), legalised, ran an incremental
global route and ``detailed_route`` at 4 threads, in two modes:

- ``all``: every signal wire destroyed first, as the top's ECO did up to
  ``r9``;
- ``touched``: only the 13 nets whose pins changed lost their wires.

In this scratch script every cell was free to move during legalisation, so
more nets changed than in the project's ECO, which locks the unchanged
cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Nets that lost their wires
     - Markers after the first pass
     - Iterations to 0 markers
     - Route time
   * - ``all``
     - 451
     - 41
     - 5 and stubborn tiles
     - 101 s
   * - ``touched``
     - 13
     - 10
     - 3
     - 51 s (60 s repeated)

A DEF written before and after the ``touched`` route showed 373 of the
441 original nets with identical wiring; the rest are the touched nets and
nets of cells that legalisation moved. The router therefore takes kept
wires as routed on this machine, unlike the router of ``t4`` and ``s12``.

Run e2: the routed slice
------------------------

Run ``e2`` asked the same of the routed slice of run ``r10`` (its
``9_route.odb``, 0 markers, copied out of the build), where ``s12`` had
seen the old behaviour. A scratch script at 4 threads (00:01 to 00:19 UTC
on 2026-12-24) locked every cell, put a BUFx2 in front of the loads of 40
signal nets of one to four loads, legalised the new cells, destroyed the
wires of the 55 nets whose pin count had changed and routed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64.     (first pass)
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.      (guides tiles pass)
   e2: route time 1061 s

32,240 of the 32,292 nets had identical wiring in the DEFs written before
and after; ``s12`` had counted 1.4 million markers in the first pass. The
scratch script counted pins rather than comparing them, so the 25 nets
whose single load was replaced by a buffer kept their old wires to the
moved pin; the router mended them within the same passes.

Extraction in the session
-------------------------

The first ECO on kept wires at the top (run ``r10``, commit 13930ee)
counted 2.7 million markers in the router's first pass and crashed, as
``t4`` and ``s12`` had. Those stages, unlike the scratch scripts above,
extract in their own session before they route. The ``touched`` script of
``e1`` run again with ``extract_parasitics`` ahead of its edits (03:00
UTC on 2026-12-24) ended in the same way: "pin not visited" for nets that
it had not touched, and no route. The extraction orders every net's
wires again in the database (and drops the router's patches, as the stage
had long noted), and the router then does not take them as routed.

What it decided
---------------

The top's ECO (``top_eco.tcl``) now destroys only the wires of the nets
that a round touched, and falls back to laying every wire again if that
route stops with an error or ends with markers (a crash, as in ``r10``,
cannot be caught). From commit 0a0e3b0 it extracts in a session of its
own (``top_extract.tcl``) on the database that it has written, so that its
own session keeps the wires as the router left them. Its first run on the full top is recorded
with the run that used it. The slice's ECO is unchanged.

Not settled here: how the time compares with a whole re-lay at the top,
and whether a pin without an access point (DRT-1231) stops a route on kept
wires there. The fallback after such a stop has not been exercised.

Run e3: which parasitics the repair reads
-----------------------------------------

In ``r10`` the ECO's later rounds reported "No setup violations found"
from ``repair_timing`` while the extraction gave -8.6 ps at SS. One
possible cause was that the repair estimates every net from placement
again after ``estimate_parasitics -placement``, over the SPEF read after
it. Run ``e3`` (17:20 UTC on 2026-12-24, 4 threads) tried this on the
flow's small example design, routed by the flow and extracted in a session
of its own, with its clock tightened to 240 ps so that paths fail. Three
sessions each loaded the routed database and started ``repair_timing
-setup -verbose``:

.. code-block:: text

   SPEF alone:                        WNS -312.136 ps, 46 violating endpoints at iteration 0
   placement estimate alone:          WNS -316.895 ps, 47 violating endpoints
   placement estimate, then the SPEF: WNS -312.136 ps, 46 violating endpoints

The repair starts from the extraction when the SPEF is read after the
placement estimate, as the ECO reads it. So this is not the cause; the
cause of ``r10``'s blind rounds is still not known. All three sessions
then stopped with a segmentation fault after that first line of the
table, as the fresh session on ``r10``'s top had; the crash's cause was
not looked into. The scripts were scratch files outside the repository.
