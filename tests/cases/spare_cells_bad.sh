#!/bin/bash
# Deliberate test bug: the spare-cell check must fail on a missing spare, a floating spare input,
# a scattered and a displaced cluster, a cluster in the open stretch of a macro row, a resized
# spare and a used flop off the chains
set -euo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/flow/eco/patched.odb}
chains=${2:-build/flow/scan_chains.txt}
mkdir -p build/ci

for case in placed fix; do
    bad=build/ci/spare_cells_bad_$case.odb
    SPARE_BAD_CASE=$case SPARE_GOOD_ODB=$good BAD_ODB=$bad openroad -exit -no_init tests/cases/spare_cells_bad.tcl \
        > build/ci/spare_cells_bad_${case}_build.log 2>&1 || { echo "FAIL bad database $bad not written"; exit 1; }
done

if SPARE_ODB=build/ci/spare_cells_bad_placed.odb openroad -exit -no_init scripts/spare_cells.tcl > build/ci/spare_cells_bad_placed.log 2>&1; then
    echo "FAIL the spare-cell check passed a missing spare, a floating input and misplaced clusters"
    exit 1
fi
log=build/ci/spare_cells_bad_placed.log
grep -q "FAIL spare/snoop/count: .*xor2_2 3 of 4" $log || { echo "FAIL the missing spare was not reported"; exit 1; }
grep -q "FAIL spare/inputs: 1 of .*spare_registers_nand2_0/A" $log || { echo "FAIL the floating spare input was not reported"; exit 1; }
grep -q "FAIL spare/posted/box: " $log || { echo "FAIL the scattered cluster was not reported"; exit 1; }
grep -q "FAIL spare/drain/distance: " $log || { echo "FAIL the displaced cluster was not reported"; exit 1; }
grep -q "FAIL spare/registers/place: 0 spares unplaced, 73 in a macro row, 0 of them on a macro" $log \
    || { echo "FAIL the cluster in the open stretch of the lower macro row was not reported"; exit 1; }

echo spare_pci_inbound_sdfrtp_0 > build/ci/spare_cells_bad_used.txt
if SPARE_ODB=build/ci/spare_cells_bad_fix.odb SPARE_BASE=$good SPARE_USED=build/ci/spare_cells_bad_used.txt SPARE_CHAINS=$chains \
    openroad -exit -no_init scripts/spare_cells.tcl > build/ci/spare_cells_bad_fix.log 2>&1; then
    echo "FAIL the spare-cell check passed a resized spare and an unspliced used flop"
    exit 1
fi
log=build/ci/spare_cells_bad_fix.log
grep -q "FAIL spare/base: 1 of .*spare_delayed_nand2_1 was sky130_fd_sc_hd__nand2_2" $log || { echo "FAIL the resized spare was not reported"; exit 1; }
grep -q "FAIL spare/used: 1 of 1 .*spare_pci_inbound_sdfrtp_0 (off the chains, CLK on a tie, SCE on a tie)" $log \
    || { echo "FAIL the used flop off the chains was not reported"; exit 1; }
echo "PASS the spare-cell check fails on a missing spare, a floating input, a scattered and a displaced cluster, a cluster in a macro row, a resized spare and a used flop off the chains"
