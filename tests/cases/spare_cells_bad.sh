#!/bin/bash
# Deliberate test bug: the spare-cell check must fail on a missing spare and on a floating spare input
set -euo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/flow/eco/patched.odb}
bad=build/ci/spare_cells_bad.odb
mkdir -p build/ci
SPARE_GOOD_ODB=$good BAD_ODB=$bad openroad -exit -no_init tests/cases/spare_cells_bad.tcl > build/ci/spare_cells_bad_build.log 2>&1
if SPARE_ODB=$bad openroad -exit -no_init scripts/spare_cells.tcl > build/ci/spare_cells_bad.log 2>&1; then
    echo "FAIL the spare-cell check passed a missing spare and a floating spare input"
    exit 1
fi
grep -q "FAIL spare/snoop/count: .*xor2_2 3 of 4" build/ci/spare_cells_bad.log || { echo "FAIL the missing spare was not reported"; exit 1; }
grep -q "FAIL spare/inputs: 1 of .*spare_registers_nand2_0/A" build/ci/spare_cells_bad.log || { echo "FAIL the floating spare input was not reported"; exit 1; }
echo "PASS the spare-cell check fails on the missing spare and the floating input"
