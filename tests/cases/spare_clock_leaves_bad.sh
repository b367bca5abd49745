#!/bin/bash
# Deliberate test bug: the spare-clock report must fail when no leaf is near a cluster, here by a 1 um search
set -euo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/flow/eco/patched.odb}
mkdir -p build/ci
if SPARE_ODB=$database SPARE_LEAF_RADIUS=1 openroad -exit -no_init -threads 4 scripts/spare_clock_leaves.tcl \
    > build/ci/spare_clock_leaves_bad.log 2>&1; then
    echo "FAIL the spare-clock report passed with no leaf within 1 um"
    exit 1
fi
grep -q "^spare clock leaves: FAIL, no leaf within 1 um of registers" build/ci/spare_clock_leaves_bad.log \
    || { echo "FAIL the missing leaves were not reported"; exit 1; }
echo "PASS the spare-clock report fails when no leaf is near a cluster"
