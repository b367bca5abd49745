#!/bin/bash
# Deliberate test bug: the clock-rule check must fail on a log with a dropped rule, on a full
# route's log without its congestion report and on a missing log
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/ci
dropped=build/ci/route_rules_dropped.log
printf '%s\n' "[INFO GRT-0096] Final congestion report:" \
    "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: hclk_tags_spine_8_0_clock" > $dropped
unreported=build/ci/route_rules_unreported.log
printf '%s\n' "[INFO GRT-0018] Total wirelength: 5715345 um" > $unreported
failed=0
for args in "$dropped" "$unreported" "build/ci/route_rules_missing.log" "-- $dropped"; do
    if scripts/route_rules.sh $args > build/ci/route_rules_bad.out 2>&1; then
        echo "route rules bad: the check passed on $args"
        exit 1
    fi
    failed=$((failed + 1))
done
echo "route rules bad: the check failed on all $failed broken inputs, as it must"
