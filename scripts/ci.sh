#!/bin/bash
# Bench and flow checks of every landing; the bench runs beside global placement
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
bench_groups=${CI_BENCH_GROUPS:-lock,design,bench,coverage,mutants}
placed=build/flow/3_1_global.odb

# CI holds itself to six threads, two for the bench and four for the flow. Global placement
# sets the wall time and keeps little more than one core busy at four threads or six, so the
# bench at two jobs still ends long before it.
bench_jobs=2
side_threads=2

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s, tail of $log_dir/$name.log follows)"
        tail -25 "$log_dir/$name.log"
        return 1
    fi
}

run_bench() {
    signoff run signoff/phb_buffer.toml --only "$bench_groups" -j $bench_jobs --out build/signoff/ci_bench &&
        grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log_dir/bench.log"
}

# Bench half
run_step bench run_bench > "$log_dir/bench_half.log" &
bench_pid=$!

# Synthesis, floorplan and power grid
# These come first on their own, since the side checks read the netlist and the grid.
run_step synth_floorplan make floorplan > "$log_dir/flow.log"
prepared=$?

# Global placement, then the checks that read it
# Detailed placement with repair stays in make place and make signoff.
if [ $prepared -eq 0 ]; then
    (
        run_step global_place make global-place || exit 1
        status=0
        run_step early make early CHECK_PLACED=$placed || status=1
        run_step floorplan make check-floorplan CHECK_PLACED=$placed || status=1
        run_step gating make gating CHECK_PLACED=$placed || status=1
        exit $status
    ) >> "$log_dir/flow.log" &
    flow_pid=$!
fi

# Side checks, in the bench's threads once it is done
wait $bench_pid
(
    run_step stamps make stamps-check
    run_step proofs make proofs
    if [ $prepared -eq 0 ]; then
        run_step power_sources make power-sources CHECK_THREADS=$side_threads
        run_step four_state make four-state
    fi
) > "$log_dir/side.log"

[ $prepared -eq 0 ] && wait $flow_pid

# Summary
tail -40 "$log_dir/bench.log"
cat "$log_dir/bench_half.log" "$log_dir/flow.log" "$log_dir/side.log"
# Only the step lines count, not the PASS and FAIL lines in the tail of a failed step's log.
steps=$(cat "$log_dir/bench_half.log" "$log_dir/flow.log" "$log_dir/side.log" | grep -E '^(PASS|FAIL) [a-z_]+ \(')
passed=$(grep -c '^PASS' <<< "$steps")
failed=$(grep -c '^FAIL' <<< "$steps")
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $prepared -eq 0 ]
