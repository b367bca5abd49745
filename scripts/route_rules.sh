#!/bin/bash
# Clock rules kept through every global route. The global router answers overflow left after its
# congestion iterations by dropping the rule of one congested net at a time (GRT-0273), which
# leaves that clock net to the signal nets' layers while the database still carries the rule.
# Usage: scripts/route_rules.sh FULL_ROUTE_LOG... -- INCREMENTAL_ROUTE_LOG...
# A full route's log must hold the router's congestion report (GRT-0096); every log must exist
# and must hold no GRT-0273.
set -uo pipefail
status=0
count=0
full=1
for log in "$@"; do
    if [ "$log" = "--" ]; then
        full=0
        continue
    fi
    count=$((count + 1))
    if [ ! -s "$log" ]; then
        echo "route rules: FAIL missing log $log"
        status=1
        continue
    fi
    reports=$(grep -c "GRT-0096" "$log")
    dropped=$(grep -c "GRT-0273" "$log")
    if [ "$full" -eq 1 ] && [ "$reports" -eq 0 ]; then
        echo "route rules: FAIL no congestion report of a global route in $log"
        status=1
    elif [ "$dropped" -ne 0 ]; then
        echo "route rules: FAIL $dropped rules dropped (GRT-0273) in $log"
        status=1
    else
        echo "route rules: $log, no rule dropped"
    fi
done
if [ "$count" -eq 0 ]; then
    echo "route rules: FAIL no log given"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    echo "route rules: PASS, $count logs"
else
    echo "route rules: FAIL"
fi
exit $status
