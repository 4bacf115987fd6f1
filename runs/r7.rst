Release run r7: `make signoff` from a clean checkout
====================================================

Run ``r7`` is ``make signoff`` on a clean clone of commit b324e77 with an
empty ``build/``, started at 15:40:55 UTC on 2026-12-22 at the script's
pinned thread counts (layout at 8 threads, sign-off at ``-j 6``, checks at
4). No file of the checkout was changed while it ran. Scratch runs of the
slice (``s19``, ``s20``) shared the machine during its slice layout.

It differs from ``r6`` (commit cf18d02) in one stage: the top's vt stage,
which commit b324e77 added after the top's ECO. In ``r6`` the top's
sign-off failed on one slew pin (``input679/Y``, 353.8 ps at SS) that the
ECO's second round had left. The new stage swaps the driver of each pin
over the slew limit to SLVT on the routed wires (the L, R and SL flavours
share outline and pins), then swaps cells one step slower on any path
that misses hold at FF, both on the ECO's extraction.

Result
------

The run ended at 18:43:22 UTC (3 h 2 min) with ``make`` exiting in error.
The lines of ``scripts/signoff_steps.sh``:

.. code-block:: text

   PASS  slice_layout (4119 s)
   PASS  slice_signoff (848 s)
   PASS  top_layout (3833 s)
   FAIL  top_signoff (2995 s)
   PASS  views (127 s)
   FAIL  flat_timing (920 s)
   PASS  scan_shift (84 s)
   PASS  four_state (2 s)
   PASS  vt_share (2 s)
   PASS  slice_floorplan (2 s)
   PASS  top_floorplan (1 s)
   PASS  socket_insertion (24 s)
   PASS  bench_netlist (290 s)
   slice_signoff: SIGNOFF PASS lamar_sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   top_signoff: SIGNOFF FAIL lamar_sf (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 11 passed, 2 failed

The top's misses, from its sign-off report:

.. code-block:: text

   slack: -0.002805 ns (at least 0), u_response.gen_slice[4].u_queue.gen_entry[5].value[9]$_DFFE_PP_/QN
          to u_row1.west_response_data[5]$_DFFE_PP_/SI; 1 of 9792 endpoints miss (hold at FF, both modes)
   electrical: 7 pins over; worst u_response.gen_slice[3].u_queue.gen_entry[5].value[5]$_DFFE_PP_/SE
          0.3238 ns (at most 0.32) (slew at SS, both modes)

Flat timing failed on the same hold path (-2.8 ps at FF in both modes);
setup at SS was +3.3 ps, boundary setup 43.5 ps at SS and boundary hold
9.9 ps at FF.

The slice repeated ``r6`` exactly: 2,617 hold-chain cells, setup -17.3 ps
at SS and hold -1.5 ps at FF before the ECO, +3.3 ps and +0.2 ps after it,
0 slew pins, final insertion 230.4 ps at SS. Its sign-off passed whole.

Cause
-----

Read from the top's ECO and vt logs and from an OpenROAD session on the
vt stage's database with the ECO's extraction:

- The top's route was not the one of ``r6``. Before the ECO, ``r7`` read
  hold -26.0 ps at SS and -40.1 ps at FF with 230 slew pins. Its ECO's
  first round left hold +5.4 ps at SS and -6.1 ps at FF with 0 slew pins.
  Its second round left setup +9.5 ps, hold -2.8 ps at FF and 15 slew
  pins, where ``r6``'s had left hold +3.5 ps at FF and one slew pin. The
  stages before the ECO had the same inputs in both runs. Why the routes
  differ was not traced.
- The 15 slew pins are the scan-enable pins of 63 flops of one response
  queue, all on one net (``net2574``). Its driver, ``load_slew2575``, is
  a BUFx24 whose own output slew is 27 ps. The net spans about 20 um, with
  10.8 fF of wire and 173 resistor segments of 5.2 kOhm together in the
  extraction. Its slew is lost in the wire, not at the driver. The vt
  stage swapped that driver to SLVT, which brought 8 of the pins under
  the limit; 7 stayed over, up to 323.8 ps. No flavour swap mends a
  resistive net: it needs a buffer and a new route.
- The hold miss is a scan shift path from one flop's QN straight to
  another's SI, with no cell between them. The vt stage's hold swaps
  leave flops alone, so it found no candidate on that path. The capture
  flop's clock comes 37.7 ps after its band driver over a leaf wire with
  120.6 ps of slew at FF. Each ECO round routes every signal net again,
  clock nets too. The second round repaired hold to a margin of 5 ps on
  the first route's extraction and its own estimates; the extraction of
  its route gave -2.8 ps on this path. Whether that round saw this path
  was not read from its log.
- The 230 slew pins before the ECO are nets that the global-route
  stage's repair left just under the limit, which it aimed at itself; the
  detailed route's longer nets pushed them over. With a margin of 20%
  there, run ``t11`` had 26 such pins.

The fixes, commits c66707f and 57a4c61, were tried in runs ``t11`` and
``t12`` (runs/t11.rst).

Not done for ``r7``: the ``--record`` sign-off runs and new pictures.
``make views-check-rejects THREADS=2`` was started by hand in the clone
at 19:13 UTC, after the run. At that thread count the slice's stage sums
differ, so it rebuilt the slice's stages from synthesis to the clock tree
in the clone, overwriting their databases, and was stopped by its own
time-out of 15 minutes in the slice's global route. The rejects were not
run. The figures above were read before that, and the clone's final
databases, views and sign-off folders are those of the run. Release 1.0
stays commit 42101b3 (``r5``).
