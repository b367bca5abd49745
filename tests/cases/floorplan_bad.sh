#!/bin/bash
# Deliberate test bug: the floorplan check must fail on a flipped macro, a raised macro row, a pin
# on the wrong edge and a port buffer away from its pin
set -euo pipefail
cd "$(dirname "$0")/../.."
floorplan=${1:-build/flow/1_scan.odb}
placed=${2:-build/flow/3_place.odb}
bad=build/ci/floorplan_bad.odb
bad_placed=build/ci/placed_bad.odb
mkdir -p build/ci
FLOORPLAN_ODB=$floorplan BAD_ODB=$bad openroad -exit -no_init tests/cases/floorplan_bad.tcl > build/ci/floorplan_bad_build.log 2>&1
PLACED_ODB=$placed BAD_ODB=$bad_placed openroad -exit -no_init tests/cases/placed_bad.tcl > build/ci/placed_bad_build.log 2>&1
if FLOORPLAN_ODB=$bad PLACED_ODB=$bad_placed openroad -exit -no_init scripts/check_floorplan.tcl > build/ci/floorplan_bad.log 2>&1; then
    echo "FAIL the floorplan check passed a flipped macro, a misplaced pin and a far port buffer"
    exit 1
fi
grep -q "FAIL macro/posted_data_lo/orientation" build/ci/floorplan_bad.log || { echo "FAIL the flipped macro was not reported"; exit 1; }
grep -q "FAIL band/south" build/ci/floorplan_bad.log || { echo "FAIL the raised lower row was not reported"; exit 1; }
grep -q "FAIL pin_sides.*sb_mreq:west" build/ci/floorplan_bad.log || { echo "FAIL the misplaced pin was not reported"; exit 1; }
grep -q "FAIL port_buffers.*sb_mack:" build/ci/floorplan_bad.log || { echo "FAIL the far port buffer was not reported"; exit 1; }
echo "PASS the floorplan check fails on the bad floorplan and placement"
