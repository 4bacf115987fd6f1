#!/usr/bin/env bash
# Runs the landing checks one after another and prints one line each, then
# the totals. Every step runs even after a failure, so one report shows all.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

step_list=${CI_STEPS:-"lock slice_function top_function slice_flow slice_early top_early floorplan_check floorplan_check_rejects"}

for name in $step_list; do
    case $name in
        lock)
            step lock signoff lock ;;
        slice_function)
            step slice_function signoff run signoff/lamar_sf_slice.toml -j "$THREADS" \
                --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_slice_function ;;
        top_function)
            step top_function signoff run signoff/lamar_sf.toml -j "$THREADS" \
                --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_top_function ;;
        slice_flow)
            step slice_flow make slice-gpl ;;
        slice_early)
            step slice_early signoff run signoff/lamar_sf_slice.toml -j "$THREADS" \
                --early build/lamar_sf_slice/5_gpl.odb --out build/signoff/ci_slice_early ;;
        top_early)
            step top_early make top-early ;;
        floorplan_check)
            step floorplan_check make slice-check-floorplan ;;
        floorplan_check_rejects)
            step floorplan_check_rejects make slice-check-floorplan-rejects ;;
        *)
            echo "unknown step $name"
            failed=$((failed + 1)) ;;
    esac
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
