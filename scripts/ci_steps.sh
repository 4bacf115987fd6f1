#!/usr/bin/env bash
# Runs the landing checks and prints one line each, then the totals. The
# sign-off function checks and the slice flow run side by side, and every step
# runs even after another has failed, so one report shows all.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
threads=${THREADS:-4}

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" >"$log_dir/$name.result"
    else
        echo "FAIL  $name ($((SECONDS - start)) s)" >"$log_dir/$name.result"
    fi
}

function_lane() {
    run_step lock signoff lock
    run_step slice_function signoff run signoff/lamar_sf_slice.toml -j "$threads" \
        --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_slice_function
    run_step top_function signoff run signoff/lamar_sf.toml -j "$threads" \
        --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_top_function
    run_step four_state make four-state
    run_step four_state_rejects make four-state-rejects
    run_step landing_rejects make landing-check-rejects
}

flow_lane() {
    run_step slice_flow make slice-gpl THREADS="$threads"
    run_step slice_early signoff run signoff/lamar_sf_slice.toml -j "$threads" \
        --early build/lamar_sf_slice/5_gpl.odb --out build/signoff/ci_slice_early
    run_step floorplan_check make slice-check-floorplan THREADS="$threads"
    run_step floorplan_check_rejects make slice-check-floorplan-rejects THREADS="$threads"
    run_step scan_shift make scan-shift-slice SLICE_SCAN_DB=build/lamar_sf_slice/5_gpl.odb
    run_step scan_shift_rejects make scan-shift-rejects SLICE_SCAN_DB=build/lamar_sf_slice/5_gpl.odb
    run_step top_early make top-early THREADS="$threads"
}

function_lane &
flow_lane &
wait

passed=0
failed=0
for name in lock slice_function top_function four_state four_state_rejects landing_rejects \
        slice_flow slice_early floorplan_check floorplan_check_rejects scan_shift scan_shift_rejects \
        top_early; do
    if [ ! -f "$log_dir/$name.result" ]; then
        echo "FAIL  $name (no result)"
        failed=$((failed + 1))
        continue
    fi
    cat "$log_dir/$name.result"
    if grep -q "^PASS" "$log_dir/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
