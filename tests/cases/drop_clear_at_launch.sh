#!/bin/bash
# Induction proof that no prefetch slot is launched while marked dropped, and its failure on a bad variant
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/ci/drop_clear_at_launch
mkdir -p $work

# The clear of drop at a launch changes nothing if the launched slot is never
# marked dropped, because drop is only ever set beside flight and both clear
# together. Both facts are asserted in a copy of the entry and proved by
# induction over the whole delayed-read engine, where a launch always takes a
# slot that the entry offers as needed.
assertions='    always_comb begin
        assert ((drop & ~flight) == 8'"'"'d0);
        if (launch)
            assert (!drop[candidate_slot]);
    end

endmodule'

prove() {
    local entry=$1
    local log=$2
    yosys -q -l $log -p "read_slang --top delayed_read -G LINES=48 $entry rtl/delayed_read.sv; proc; flatten; memory; async2sync; opt_clean; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify"
}

python3 - "$work" "$assertions" <<'PY'
import sys
work, assertions = sys.argv[1], sys.argv[2]
text = open("rtl/delayed_read_entry.sv").read()
good = text.replace("\nendmodule", "\n" + assertions, 1)
open(work + "/entry.sv", "w").write(good)
# bad variant: a retried fill leaves its slot marked dropped
retry = """            if (retry && retry_slot == 3'(i)) begin
                flight_next[i] = 1'b0;
                drop_next[i] = 1'b0;
            end"""
assert retry in good
bad = good.replace(retry, retry.replace("                drop_next[i] = 1'b0;\n", ""), 1)
open(work + "/entry_bad.sv", "w").write(bad)
PY

if ! prove $work/entry.sv $work/proof.log > /dev/null 2>&1; then
    echo "FAIL the induction proof did not pass on the design (see $work/proof.log)"
    exit 1
fi
grep -q "SUCCESS" $work/proof.log || { echo "FAIL no induction result in $work/proof.log"; exit 1; }

if prove $work/entry_bad.sv $work/proof_bad.log > /dev/null 2>&1; then
    echo "FAIL the induction proof passed a variant whose retry leaves a slot dropped"
    exit 1
fi
grep -q "proof failed" $work/proof_bad.log || { echo "FAIL the bad variant stopped without a failed proof (see $work/proof_bad.log)"; exit 1; }
echo "PASS no slot is launched while dropped, and the proof fails when a retry leaves a slot dropped"
