#!/bin/bash
# Deliberate test bug: the final-utilization check must fail on a database with four more macros
set -euo pipefail
cd "$(dirname "$0")/../.."
floorplan=${1:-build/flow/1_scan.odb}
placed=${2:-build/flow/3_place.odb}
final=${3:-build/flow/eco/patched.odb}
bad=build/ci/final_utilization_bad.odb
mkdir -p build/ci
FINAL_ODB=$final BAD_ODB=$bad openroad -exit -no_init tests/cases/final_utilization_bad.tcl > build/ci/final_utilization_bad_build.log 2>&1
if FLOORPLAN_ODB=$floorplan PLACED_ODB=$placed FINAL_ODB=$bad openroad -exit -no_init scripts/check_floorplan.tcl > build/ci/final_utilization_bad.log 2>&1; then
    echo "FAIL the floorplan check passed a final database over 60% utilization"
    exit 1
fi
grep -q "FAIL final_utilization" build/ci/final_utilization_bad.log || { echo "FAIL the final utilization was not reported"; exit 1; }
echo "PASS the final-utilization check fails on a crowded database"
