#!/bin/bash
# Deliberate test bug: the stamp-input check must fail when the last repair's stamp drops
# flow/clock_trunk.tcl, which flow/eco_patch.tcl sources, and when a make file is missing;
# an unchanged copy of the make files must pass, so that the failure comes from the edit.
set -euo pipefail
cd "$(dirname "$0")/../.."
bad=build/ci/stamps_bad
rm -rf $bad
mkdir -p $bad

cp flow/back.mk $bad/back_copy.mk
if ! python3 scripts/stamp_inputs.py flow/flow.mk $bad/back_copy.mk > $bad/copy.log 2>&1; then
    echo "FAIL the unchanged copy of the make files did not pass"
    cat $bad/copy.log
    exit 1
fi

# The last repair's stamp without flow/clock_trunk.tcl
awk '/^\$\(FLOW_DIR\)\/eco_patch\.sha:/ { block = 1 } block && /^$/ { block = 0 }
     block { gsub(/ flow\/clock_trunk\.tcl/, "") } { print }' flow/back.mk > $bad/back.mk
if cmp -s flow/back.mk $bad/back.mk; then
    echo "FAIL the broken make file is no different"
    exit 1
fi
if python3 scripts/stamp_inputs.py flow/flow.mk $bad/back.mk > $bad/dropped.log 2>&1; then
    echo "FAIL the check passed with flow/clock_trunk.tcl out of the last repair's stamp"
    exit 1
fi
grep -q "stage build/flow/eco/patched.odb: flow/clock_trunk.tcl is read but not in build/flow/eco_patch.sha" \
    $bad/dropped.log || { echo "FAIL the dropped file was not reported"; cat $bad/dropped.log; exit 1; }

# A make file that is not there
if python3 scripts/stamp_inputs.py flow/flow.mk $bad/missing.mk > $bad/missing.log 2>&1; then
    echo "FAIL the check passed on a missing make file"
    exit 1
fi
grep -q "cannot read make file" $bad/missing.log || { echo "FAIL the missing make file was not reported"; exit 1; }
echo "PASS the stamp-input check failed on a dropped stamp input and on a missing make file"
