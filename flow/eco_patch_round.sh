#!/bin/sh
# One round of the last repair of phb_buffer: its extraction session, then its repair session.
# The detailed route of a round can stop with DRT-1231, a pin without access point, on a net
# that the round did not touch. The round then runs again from its own input with that pin
# listed in build/flow/eco/patch_ROUND_access_pins.txt, whose net flow/eco_patch.tcl routes
# again with the touched nets. A round that stops on anything else, or on DRT-1231 a fourth
# time or on a pin already listed, fails the stage.
#
# Usage: flow/eco_patch_round.sh ROUND OPENROAD_COMMAND...
set -u
round=$1
shift
flow_dir=${FLOW_OUT:-build/flow}
access=$flow_dir/eco/patch_${round}_access_pins.txt
log=$flow_dir/eco_patch_$round.log

PATCH_ROUND=$round PATCH_EXTRACT=1 "$@" -log "$flow_dir/eco_patch_extract_$round.log" \
    flow/eco_patch.tcl > /dev/null || exit 1
rm -f "$access"
try=1
while :; do
    if PATCH_ROUND=$round "$@" -log "$log" flow/eco_patch.tcl > /dev/null; then
        exit 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco_patch_round: round $round stopped, and not on DRT-1231 (see $log)" >&2
        exit 1
    fi
    if [ -f "$access" ] && grep -qxF "$pin" "$access"; then
        echo "eco_patch_round: round $round stopped on DRT-1231 again at $pin, already listed" >&2
        exit 1
    fi
    if [ "$try" -ge 4 ]; then
        echo "eco_patch_round: round $round stopped on DRT-1231 $try times" >&2
        exit 1
    fi
    cp "$log" "$flow_dir/eco_patch_${round}_try$try.log"
    echo "$pin" >> "$access"
    echo "eco_patch_round: round $round stopped on DRT-1231 at $pin; routing that net again" >&2
    try=$((try + 1))
done
