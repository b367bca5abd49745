#!/bin/bash
# Bench and flow checks of every landing; the two halves run side by side
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
bench_groups=${CI_BENCH_GROUPS:-lock,design,bench,coverage,mutants}

# Bench half
(
    signoff run signoff/phb_buffer.toml --only "$bench_groups" -j 6 --out build/signoff/ci_bench
) > "$log_dir/bench.log" 2>&1 &
bench_pid=$!

# Flow half: global placement, then the checks that read it
# Detailed placement with repair takes most of half an hour, so it stays in make place and
# make signoff.
placed=build/flow/3_1_global.odb
flow_steps=(
    "global_place:make global-place"
    "early:make early CHECK_PLACED=$placed"
    "floorplan:make check-floorplan CHECK_PLACED=$placed"
    "gating:make gating CHECK_PLACED=$placed"
    "power_sources:make power-sources"
    "four_state:make four-state"
    "proofs:make proofs"
)
(
    status=0
    for step in "${flow_steps[@]}"; do
        name=${step%%:*}
        command=${step#*:}
        if $command > "$log_dir/$name.log" 2>&1; then
            echo "PASS $name"
        else
            echo "FAIL $name (tail of $log_dir/$name.log follows)"
            tail -25 "$log_dir/$name.log"
            status=1
            [ "$name" = global_place ] && break
        fi
    done
    exit $status
) > "$log_dir/flow.log" 2>&1 &
flow_pid=$!

passed=0
failed=0

wait $bench_pid
bench_status=$?
tail -40 "$log_dir/bench.log"
if [ $bench_status -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log_dir/bench.log"; then
    echo "PASS signoff $bench_groups"
    passed=$((passed + 1))
else
    echo "FAIL signoff $bench_groups"
    failed=$((failed + 1))
fi

wait $flow_pid
cat "$log_dir/flow.log"
passed=$((passed + $(grep -c '^PASS' "$log_dir/flow.log")))
failed=$((failed + $(grep -c '^FAIL' "$log_dir/flow.log")))

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
