#!/bin/bash
# Deliberate test bug: the feed-point check must fail when one point is off its supply pin
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/flow/2_pdn.odb}
bad=build/ci/power_sources_bad.toml
mkdir -p build/ci
first=$(grep -m1 -E '^    \["met5", ' signoff/phb_buffer.toml)
[ -n "$first" ] || { echo "FAIL no feed point in signoff/phb_buffer.toml"; exit 1; }
awk -v line="$first" 'done || $0 != line { print; next } { sub(/\],$/, "1],"); print; done = 1 }' \
    signoff/phb_buffer.toml > $bad
if cmp -s signoff/phb_buffer.toml $bad; then
    echo "FAIL the broken copy is no different"
    exit 1
fi
if POWER_TOML=$bad POWER_ODB=$database openroad -exit -no_init scripts/power_sources.tcl > build/ci/power_sources_bad.log 2>&1; then
    echo "FAIL the feed-point check passed a point off its pin"
    exit 1
fi
grep -q "power sources: FAIL" build/ci/power_sources_bad.log || { echo "FAIL the moved point was not reported"; exit 1; }
echo "PASS the feed-point check fails on a point off its pin"
