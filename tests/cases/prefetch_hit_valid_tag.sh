#!/bin/bash
# Induction proof that every prefetch hit an entry takes was compared against a valid tag, and its failure on a bad variant
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/ci/prefetch_hit_valid_tag
mkdir -p $work

# A prefetch tag's valid bit is cleared a cycle after its entry is freed and set
# again by the next tag write of the slot. A slot's old tag could still match a
# snoop if its bit stayed set, and that must never reach an entry. An entry takes
# a hit only in a live slot (valid, or in flight and not dropped), and hit_kept
# masks the hits of the two cycles after a launch, which were compared against
# the old tag. We prove by induction over the engine and the tags that a live
# slot has its valid bit set or its tag write under way, and that every hit a
# live slot could take comes from a compare with its valid bit set. Extra valid
# bits, set on any cycle, then change no hit that is taken. The clock gates are
# taken as open.

# Eight steps let the bad variant fail on a trace from reset, which takes six,
# and not on the induction step alone.
prove() {
    local read=$1
    local log=$2
    yosys -q -l $log -p "read_slang --top prefetch_hit_pair -G LINES=48 $work/entry.sv $read $work/tags.sv $work/pair.sv; proc; flatten; memory; async2sync; opt_clean; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify"
}

python3 - "$work" <<'PY'
import re
import sys
work = sys.argv[1]

def edit(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)

# entry: its live slots
text = open("rtl/delayed_read_entry.sv").read()
text = edit(text, "    output logic        expired\n);",
            "    output logic        expired,\n    output logic [7:0]  live_slots\n);")
text = edit(text, "\nendmodule", "\n    assign live_slots = valid | (flight & ~drop);\n\nendmodule")
open(work + "/entry.sv", "w").write(text)

# tags: their valid bits, with the posted writer's own checks left out, as the pair drives
# the posted side freely
text = open("rtl/snoop_tags.sv").read()
start = text.index("    // tag loads\n")
text = text[:start] + text[text.index("endmodule", start):]
text = edit(text, "    output logic             enable_tags\n);",
            "    output logic             enable_tags,\n    output logic [LINES-1:0] tag_valid\n);")
text = edit(text, "\nendmodule", "\n    assign tag_valid = prefetch_valid;\n\nendmodule")
open(work + "/tags.sv", "w").write(text)

# engine: the claims, against the same masks as hit_kept
checks = """
    logic [LINES-1:0] tag_valid_seen;
    logic [LINES-1:0] hit_open;

    // valid bits behind this cycle's prefetch_hit
    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            tag_valid_seen <= '0;
        else
            tag_valid_seen <= tag_valid;
    end

HIT_OPEN
    always_comb begin
        for (int line = 0; line < LINES; line++) begin
            if (live_slots[line]) begin
                assert (tag_valid[line] || (launch_valid && launch_id == 6'(line)));
                if (hit_open[line])
                    assert (tag_valid_seen[line]);
            end
        end
    end

endmodule"""

def engine(text):
    text = edit(text, "    output logic [7:0]         entries_busy\n);",
                "    output logic [7:0]         entries_busy,\n    input  logic [LINES-1:0]   tag_valid\n);\n\n"
                "    logic [LINES-1:0]         live_slots;")
    text = edit(text, "            .expired               (expired[e])\n",
                "            .expired               (expired[e]),\n            .live_slots            (live_slots[8*e +: 8])\n")
    block = re.search(r"    always_comb begin\n        for \(int line = 0; line < LINES; line\+\+\)\n"
                      r"            hit_kept\[line\] = prefetch_hit\[line\]\n.*?\n    end\n", text, re.S).group(0)
    hit_open = edit(block, "hit_kept[line] = prefetch_hit[line]", "hit_open[line] = 1'b1")
    return text.replace("\nendmodule", checks.replace("HIT_OPEN", hit_open), 1)

text = open("rtl/delayed_read.sv").read()
open(work + "/read.sv", "w").write(engine(text))

# bad variant: a hit in the second cycle after a launch is no longer masked
mask = "                           & ~(launch_valid_before & (launch_id_before == 6'(line)))\n"
open(work + "/read_bad.sv", "w").write(engine(edit(text, mask, "")))
PY

# The engine and the tags as the top connects them, with every other input free
cat > $work/pair.sv <<'SV'
module prefetch_hit_pair #(
    parameter int LINES = 48
) (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               preset_seen_h,
    input  logic [1:0]         v0_minus_1,
    input  logic               pf_enable,
    input  logic [31:12]       ib_pf_base,
    input  logic [31:12]       ib_pf_limit,
    input  logic               read_command_valid,
    input  logic               read_command_end,
    input  logic [31:0]        read_command_data,
    input  logic [1:0]         read_command_flags,
    input  logic [7:0]         read_command_barrier,
    input  logic [7:0]         posted_visible,
    input  logic               snoop_valid,
    input  logic [31:5]        snoop_address,
    input  logic [1:0]         snoop_command,
    input  logic [1:0]         snoop_source,
    input  logic               posted_tag_write,
    input  logic               posted_tag_load,
    input  logic [5:0]         posted_tag_line,
    input  logic [31:5]        posted_tag_address,
    input  logic               posted_tag_clear,
    input  logic [5:0]         posted_clear_line,
    input  logic               merge_notice,
    input  logic [31:5]        merge_address,
    input  logic [7:0]         merge_barrier,
    input  logic               stream_taken,
    input  logic               first_taken,
    input  logic               read_phase,
    input  logic [5:0]         read_phase_id,
    input  logic               read_response,
    input  logic [5:0]         read_response_id,
    input  logic               read_retry,
    input  logic               fill_valid,
    input  logic [5:0]         fill_id,
    input  logic [1:0]         fill_beat,
    input  logic [63:0]        fill_data,
    input  logic [31:0]        prefetch_lo_read_data1,
    input  logic [31:0]        prefetch_hi_read_data1,
    input  logic [4:0]         rsp_space,
    input  logic [7:0]         outbound_accepted,
    input  logic [7:0]         outbound_drained
);

    logic               prefetch_tag_write;
    logic [5:0]         prefetch_tag_slot;
    logic [31:5]        prefetch_tag_address;
    logic [LINES-1:0]   prefetch_valid_clear;
    logic [LINES-1:0]   prefetch_hit;
    logic [LINES-1:0]   tag_valid;
    logic [LINES-1:0]   posted_pending;
    logic [31:5]        stream_check_line;
    logic [LINES-1:0]   stream_check_match;
    logic               snoop_invalidates;

    snoop_tags #(.LINES(LINES)) u_tags (
        .hclk_free(clock), .hclk_tags(clock), .hreset_sync_n(reset_n),
        .snoop_valid, .snoop_address, .snoop_command, .snoop_source,
        .posted_tag_write, .posted_tag_load, .posted_tag_line, .posted_tag_address,
        .posted_tag_clear, .posted_clear_line, .posted_read_line(6'd0), .posted_read_address(),
        .posted_pending, .stream_check_line, .stream_check_match, .snoop_invalidates,
        .prefetch_tag_write, .prefetch_tag_slot, .prefetch_tag_address, .prefetch_valid_clear,
        .posted_hit(), .prefetch_hit, .snoop_retry(), .enable_tags(), .tag_valid
    );

    delayed_read #(.LINES(LINES)) u_read (
        .hclk_prefetch(clock), .hreset_sync_n(reset_n), .preset_seen_h, .enable_prefetch(),
        .v0_minus_1, .pf_enable, .ib_pf_base, .ib_pf_limit,
        .read_command_valid, .read_command_ready(), .read_command_end, .read_command_data,
        .read_command_flags, .read_command_barrier, .posted_visible, .posted_pending,
        .stream_check_line, .stream_check_match, .park_void(),
        .snoop_invalidates, .snoop_address,
        .merge_notice, .merge_address, .merge_barrier,
        .stream_request(), .stream_due(), .stream_checked(), .stream_hold(), .stream_address(), .stream_id(),
        .stream_taken, .first_request(), .first_address(), .first_id(), .first_taken,
        .read_phase, .read_phase_id, .read_response, .read_response_id, .read_retry,
        .fill_valid, .fill_id, .fill_beat, .fill_data,
        .prefetch_tag_write, .prefetch_tag_slot, .prefetch_tag_address, .prefetch_valid_clear, .prefetch_hit,
        .prefetch_lo_enable0(), .prefetch_lo_write0(), .prefetch_lo_mask0(), .prefetch_lo_address0(),
        .prefetch_lo_write_data0(), .prefetch_lo_enable1(), .prefetch_lo_address1(), .prefetch_lo_read_data1,
        .prefetch_hi_enable0(), .prefetch_hi_write0(), .prefetch_hi_mask0(), .prefetch_hi_address0(),
        .prefetch_hi_write_data0(), .prefetch_hi_enable1(), .prefetch_hi_address1(), .prefetch_hi_read_data1,
        .rsp_push(), .rsp_kind(), .rsp_head(), .rsp_entry(), .rsp_stream(), .rsp_data(), .rsp_space,
        .outbound_accepted, .outbound_drained, .entries_busy(),
        .tag_valid
    );

endmodule
SV

if ! prove $work/read.sv $work/proof.log > /dev/null 2>&1; then
    echo "FAIL the induction proof did not pass on the design (see $work/proof.log)"
    exit 1
fi
grep -q "SUCCESS" $work/proof.log || { echo "FAIL no induction result in $work/proof.log"; exit 1; }

if prove $work/read_bad.sv $work/proof_bad.log > /dev/null 2>&1; then
    echo "FAIL the induction proof passed a variant that takes hits in the second cycle after a launch"
    exit 1
fi
grep -q "model found for base case" $work/proof_bad.log || { echo "FAIL the bad variant failed without a trace from reset (see $work/proof_bad.log)"; exit 1; }
echo "PASS every prefetch hit an entry takes was compared against a valid tag, and the proof fails when a launch masks one cycle of hits"
