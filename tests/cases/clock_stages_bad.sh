#!/bin/bash
# Deliberate test bug: the clock stage report must fail on a missing database, on an extraction of
# another design and on a SPEF whose nets are not this layout's
set -euo pipefail
cd "$(dirname "$0")/../.."
good=${1:-build/flow/eco/patched.odb}
mkdir -p build/ci

# A SPEF whose one net is not in the layout
stray=build/ci/clock_stages_stray.spef
cat > $stray <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "phb_buffer"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET stray_clock 0.001
*CONN
*P stray_pin I
*CAP
1 stray_clock 0.001
*END
SPEF
other=build/ci/clock_stages_other.spef
sed 's/^\*DESIGN "phb_buffer"/*DESIGN "pci_bridge_top"/' $stray > $other

status=0
run() {
    local label=$1 odb=$2 spef=$3 expected=$4 log=build/ci/clock_stages_$1.log
    if CLOCK_ODB=$odb CLOCK_SPEF_SS=$spef CLOCK_SPEF_FF=$spef \
        openroad -exit -no_init -threads 4 scripts/clock_stages.tcl > $log 2>&1; then
        echo "FAIL the clock stage report passed on $label"
        status=1
    elif ! grep -q "$expected" $log; then
        echo "FAIL the clock stage report failed on $label without reporting it (see $log)"
        status=1
    else
        echo "PASS the clock stage report fails on $label: $(grep -m1 '^FAIL' $log)"
    fi
}
run missing_database build/ci/no_such.odb $stray "^FAIL missing file build/ci/no_such.odb"
run other_design "$good" $other "is an extraction of pci_bridge_top"
run stray_nets "$good" $stray "HCLK nets have no extracted wire"
exit $status
