#!/bin/bash
# Deliberate test bug: the clock report must fail when SCLK reaches no clock pin in shift
set -euo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/flow/eco/patched.odb}
mkdir -p build/ci

# Shift constraints in which SCLK does not pass the root muxes. Holding scan_mode low in the
# copy is no use, because OpenSTA still times SCLK through the muxes with S at 0.
blocked=build/ci/clock_report_muxes_blocked.sdc
cp constraints/phb_buffer_shift.sdc $blocked
echo 'set_disable_timing -from A1 -to X [get_cells {*hclk_mux.cell *pclk_mux.cell}]' >> $blocked

log=build/ci/clock_report_bad.log
if CLOCK_ODB=$good CLOCK_SHIFT_SDC=$blocked openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $log 2>&1; then
    echo "FAIL the clock report passed with SCLK stopped at the muxes"
    exit 1
fi
status=0
for expected in "^FAIL ss no SCLK arrival at " "^ss SCLK insertion +not measured: FAIL" \
    "^FAIL ff no SCLK arrival at " "^ff SCLK insertion +not measured: FAIL"; do
    if ! grep -Eq "$expected" $log; then
        echo "FAIL the clock report did not report '$expected' (see $log)"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS the clock report fails with SCLK stopped at the muxes: $(grep -m1 '^FAIL ss' $log)"
exit $status
