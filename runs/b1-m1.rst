Bench and mutants, runs b1 and m1
=================================

Run ``b1`` ran the top-level testbench on commit ae4ce77 with ``signoff run
signoff/lamar_sf.toml --only lock,design,bench``. Every check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        15 of 15 items passed, 49 s
   figures: bench_miss_latency_cycles=11 bench_probe_rate_pct=100 bench_same_set_update_rate_pct=100 bench_diff_set_update_rate_pct=80

Run ``m1`` drew the sign-off's mutants on the same commit (``--only
mutants``, 832 s on six cores). The bench caught 19 of 30 mutants over all
modules, against 26 needed, and 16 of 20 in control logic, against 14:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 832 s
         fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)

Most survivors sat in slices that the directed tests did not use, or were
printed but not checked: a victim pointer in slice 5, the write-buffer stall
for completions in slice 1, a set bit of the S3 bypass compare in slice 3,
one bit of the register write data, a credit counter bit in the spine's
dispatch, a check bit of the encoder in slice 4, and the way field of
DBE_LOG in slice 5. The bench is being extended so that every directed case
runs on every slice and every printed figure is checked.

Bench after the survivors, runs m2 and c1
-----------------------------------------

The bench then ran every directed scenario on every slice, checked the
registers of every slice at the end of every run, predicted each victim
exactly, and added a watchdog for each probe ID. Run ``m2`` drew the
mutants again on commit c51fe54, for both configurations, and run ``c1``
measured coverage there:

.. list-table::
   :header-rows: 1

   * - Draw
     - m1
     - m2
   * - top, all modules
     - 19 of 30
     - 30 of 30
   * - top, control logic
     - 16 of 20
     - 20 of 20
   * - slice, all modules
     - 26 of 30
     - 29 of 30
   * - slice, control logic
     - 18 of 20
     - 20 of 20

The one slice survivor is the lost reset of the register that alternates
between updates and probes. The specification does not say which of the
two goes first after a reset, and both orders are legal, so no test can
see it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
   * - top
     - 100% (713 of 713)
     - 99.76% (409 of 410)
   * - slice
     - 100% (454 of 454)
     - 99.64% (279 of 280)

The branch left is SBE_COUNT's saturation, which needs 65,535 corrected
errors and more cycles than the bench's time allows. CI runs coverage and
mutants on both levels from here on.
