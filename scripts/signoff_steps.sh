#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each level and
# then the project's own checks on the final databases. Every step runs even
# after another has failed, and the totals come last.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_steps
rm -rf "$log_dir"
mkdir -p "$log_dir"
git rev-parse HEAD >"$log_dir/commit" 2>/dev/null || echo "no git checkout" >"$log_dir/commit"
# make exports variables that its files derive from others: THREADS (4 by
# default), and SLICE_LEF, SLICE_LIB, SLICE_FAST_LIB and SLICE_VIEW_CLOCK
# from SLICE_ABSTRACT. A step's own make takes an exported variable from the
# environment before it derives it again, so under `make signoff` the
# top's layout of the first try at the release (run r1) read the placement-
# level views and an ideal slice clock, although SLICE_ABSTRACT named the
# routed slice's views, and ran at 4 threads. Every such variable goes here.
for var in THREADS SLICE_LEF SLICE_LIB SLICE_FAST_LIB SLICE_VIEW_CLOCK \
    TOP_LEFS_LIST TOP_LIBS_LIST TOP_FAST_LIBS_LIST; do
    unset "$var"
done

# Each level's layout is built at a fixed thread count, since the router's
# result depends on it: both levels at 8. Steps that do not depend on each
# other run side by side: the slice's sign-off beside the top's layout, and
# the top's sign-off beside the views and the project's checks.
threads=${LAYOUT_THREADS:-8}
slice_threads=${SLICE_THREADS:-8}
signoff_jobs=${SIGNOFF_JOBS:-6}
check_threads=${CHECK_THREADS:-4}
final_views=build/lamar_sf_slice/abstract_final
names=()

step_body() {
    local name=$1
    shift
    local start=$SECONDS
    echo "start $name $(date -u +%H:%M:%S)"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" >"$log_dir/$name.result"
    else
        echo "FAIL  $name ($((SECONDS - start)) s)" >"$log_dir/$name.result"
    fi
    cat "$log_dir/$name.result"
}

# A step in the foreground
run_step() {
    names+=("$1")
    step_body "$@"
}

# A step in the background, waited for before the next group
run_background() {
    names+=("$1")
    step_body "$@" &
}

# Layout of the slice
run_step slice_layout make slice-gds slice-abstract-final THREADS="$slice_threads"

# The top on the routed slice's views, beside the slice's sign-off. The top's
# levels check reads the slice's run, so the top's sign-off waits for it.
run_background slice_signoff signoff run signoff/lamar_sf_slice.toml -j "$signoff_jobs" \
    --out build/signoff/lamar_sf_slice
run_step top_layout make top-gds THREADS="$threads" SLICE_ABSTRACT="$final_views"
wait

# The top's sign-off beside the views and the project's checks. The views
# pass the layout's thread count, which its stages count as an input.
run_background top_signoff signoff run signoff/lamar_sf.toml -j "$signoff_jobs" \
    -D slice_views="$final_views" --out build/signoff/lamar_sf
run_step views make views THREADS="$threads" SLICE_ABSTRACT="$final_views"
run_step flat_timing make flat-timing THREADS="$check_threads"
run_step scan_shift make scan-shift SLICE_SCAN_DB=build/lamar_sf_slice/final.odb \
    TOP_SCAN_DB=build/lamar_sf/final.odb
run_step four_state make four-state
run_step vt_share make vt-share SLICE_VT_DB=build/lamar_sf_slice/final.odb \
    TOP_VT_DB=build/lamar_sf/final.odb
run_step slice_floorplan python3 scripts/check_floorplan.py build/lamar_sf_slice/6_dpl.odb
run_step top_floorplan python3 scripts/check_floorplan.py --level top build/lamar_sf/6_place.odb
run_step socket_insertion make socket-insertion SLICE_ABSTRACT="$final_views"
run_step bench_netlist make bench-netlist THREADS="$threads"
wait

passed=0
failed=0
for name in "${names[@]}"; do
    if grep -q "^PASS" "$log_dir/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo
cat "$log_dir"/*.result
for name in slice_signoff top_signoff; do
    echo "$name: $(grep -h "^SIGNOFF" "$log_dir/$name.log" | tail -n 1)"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
