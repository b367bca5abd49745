// One delayed-read entry: request address, window, barrier, discard timer and its eight prefetch slots.
module delayed_read_entry (
    input  logic        clock,
    input  logic        reset_n,

    // allocation and release
    input  logic        allocate,
    input  logic [31:0] allocate_address,
    input  logic [1:0]  allocate_v0_minus_1,
    input  logic        allocate_prefetchable,
    input  logic [7:0]  allocate_barrier,
    input  logic [10:0] discard_clock,
    input  logic        free,
    input  logic        rewind,
    input  logic        rewind_snooped,
    input  logic        parked,
    input  logic [7:0]  posted_visible,

    // rule 10
    input  logic        merge_apply,
    input  logic [2:0]  merge_distance,
    input  logic [7:0]  merge_barrier,

    // fill progress
    input  logic        launch,
    input  logic        phase,
    input  logic [2:0]  phase_slot,
    input  logic        phase_held,
    input  logic        phase_tracker,
    input  logic [1:0]  tracker_pass,
    input  logic        retry,
    input  logic [2:0]  retry_slot,
    input  logic        fill_done,
    input  logic [2:0]  fill_slot,
    input  logic [7:0]  hit,

    // read-out
    input  logic        reading,
    input  logic        answer,
    input  logic        renew,
    input  logic        start,
    input  logic        finish,
    input  logic        deliver,

    output logic        busy,
    output logic [31:0] address,
    output logic        prefetchable,
    output logic [2:0]  head_slot,
    output logic [1:0]  stream_count,
    output logic        head_ready,
    output logic        head_kept,
    output logic        head_stop,
    output logic        candidate,
    output logic [2:0]  candidate_slot,
    output logic [2:0]  candidate_distance,
    output logic        started,
    output logic        refetch_spent,
    output logic        expired
);

    logic [1:0]  v0_minus_1;
    logic        held;
    logic [7:0]  barrier;
    logic        done;
    logic [10:0] discard_stamp;
    logic        candidate_valid;

    // per-slot state
    logic [7:0] valid;
    logic [7:0] flight;
    logic [7:0] drop;
    logic [7:0] refetched;
    logic [7:0] keepable;
    logic [7:0] kept;
    logic [7:0] stamp_held;
    logic [7:0] stamp_tracker;

    logic [7:0] valid_next;
    logic [7:0] flight_next;
    logic [7:0] drop_next;
    logic [7:0] refetched_next;
    logic [7:0] keepable_next;
    logic [7:0] kept_next;
    logic [7:0] stamp_held_next;
    logic [7:0] stamp_tracker_next;

    logic [7:0] in_window;
    logic [7:0] need;
    logic [7:0] need_after_launch;
    logic [7:0] is_head;
    logic       barrier_met;
    logic       running;

    logic       candidate_next;
    logic [2:0] candidate_slot_next;

    // window and need
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [2:0] distance;
            distance = 3'(i) - head_slot;
            is_head[i] = distance == 3'd0;
            if (prefetchable)
                in_window[i] = distance[2:1] <= v0_minus_1;
            else
                in_window[i] = distance == 3'd0;
        end
    end

    // The head line under read-out is never refetched, or a fill could overwrite it mid-line.
    assign need = {8{busy & ~done}} & in_window & ~valid & ~flight & ~({8{reading}} & is_head);

    assign head_ready = valid[head_slot] & ~stamp_held[head_slot];
    assign head_kept = kept[head_slot];

    // Stop only when the head line cannot arrive soon: held by rule 3, or snooped away with no live
    // fill. A first fetch still queued or in flight is waited for.
    assign head_stop = (valid[head_slot] & stamp_held[head_slot])
                     | (~valid[head_slot] & ~(flight[head_slot] & ~drop[head_slot]) & refetched[head_slot]);

    assign candidate = candidate_valid & need[candidate_slot] & ~held;
    assign candidate_distance = candidate_slot - head_slot;

    // next candidate, nearest to the head first
    // An entry only ever launches its own candidate. Both outcomes are searched ahead of the
    // launch decision, which then only selects, since the decision comes late in the cycle.
    function automatic logic [2:0] nearest_step(input logic [7:0] lines, input logic [2:0] head);
        logic [15:0] twice;
        logic [2:0]  step;
        twice = {lines, lines} >> head;
        step = '0;
        for (int k = 7; k >= 0; k--)
            if (twice[k])
                step = 3'(k);
        return step;
    endfunction

    logic [7:0] need_launched;
    logic [2:0] step_kept;
    logic [2:0] step_launched;

    always_comb begin
        need_launched = need;
        need_launched[candidate_slot] = 1'b0;
    end

    assign step_kept = nearest_step(need, head_slot);
    assign step_launched = nearest_step(need_launched, head_slot);
    assign need_after_launch = launch ? need_launched : need;
    assign candidate_next = |need_after_launch;
    assign candidate_slot_next = head_slot + (launch ? step_launched : step_kept);

    // slot updates
    always_comb begin
        valid_next = valid;
        flight_next = flight;
        drop_next = drop;
        refetched_next = refetched;
        keepable_next = keepable;
        kept_next = kept;
        stamp_held_next = stamp_held;
        stamp_tracker_next = stamp_tracker;

        for (int i = 0; i < 8; i++) begin
            logic live;
            logic masked;
            logic snooped;
            logic keep;
            logic merged;
            live = valid[i] | (flight[i] & ~drop[i]);
            masked = reading & is_head[i];
            snooped = hit[i] & live & ~masked;
            keep = refetched[i] & keepable[i];
            merged = merge_apply & ~masked & (3'(3'(i) - head_slot) >= merge_distance);

            if (launch && candidate_slot == 3'(i)) begin
                flight_next[i] = 1'b1;
                drop_next[i] = 1'b0;
                keepable_next[i] = is_head[i];
            end

            if (phase && phase_slot == 3'(i)) begin
                keepable_next[i] = is_head[i];
                stamp_held_next[i] = phase_held;
                stamp_tracker_next[i] = phase_tracker;
            end
            else if (stamp_held[i] && tracker_pass[stamp_tracker[i]]) begin
                stamp_held_next[i] = 1'b0;
            end

            if (retry && retry_slot == 3'(i)) begin
                flight_next[i] = 1'b0;
                drop_next[i] = 1'b0;
            end

            if (fill_done && fill_slot == 3'(i)) begin
                flight_next[i] = 1'b0;
                drop_next[i] = 1'b0;
                if (flight[i] && !drop[i])
                    valid_next[i] = 1'b1;
            end

            // A snooped second fill that was the next line at its address phase is kept; any other
            // snoop hit or a rule 10 merge throws the line away and lets it be fetched again.
            if (snooped && keep) begin
                kept_next[i] = 1'b1;
            end
            else if (snooped || merged) begin
                valid_next[i] = 1'b0;
                kept_next[i] = 1'b0;
                if (flight_next[i])
                    drop_next[i] = 1'b1;
                if (snooped)
                    refetched_next[i] = 1'b1;
            end

            if (deliver && is_head[i]) begin
                valid_next[i] = 1'b0;
                kept_next[i] = 1'b0;
                refetched_next[i] = 1'b0;
                stamp_held_next[i] = 1'b0;
            end

            // A rewind throws every line away like a free. After a snoop its refetch is spent, so
            // the line fetched again is kept when a snoop hits it in turn.
            if (free || rewind) begin
                valid_next[i] = 1'b0;
                kept_next[i] = 1'b0;
                refetched_next[i] = rewind & rewind_snooped;
                stamp_held_next[i] = 1'b0;
                if (flight_next[i])
                    drop_next[i] = 1'b1;
            end
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid <= '0;
            flight <= '0;
            drop <= '0;
            refetched <= '0;
            keepable <= '0;
            kept <= '0;
            stamp_held <= '0;
            stamp_tracker <= '0;
        end
        else begin
            valid <= valid_next;
            flight <= flight_next;
            drop <= drop_next;
            refetched <= refetched_next;
            keepable <= keepable_next;
            kept <= kept_next;
            stamp_held <= stamp_held_next;
            stamp_tracker <= stamp_tracker_next;
        end
    end

    // entry state
    logic [7:0] visible_minus_barrier;
    assign visible_minus_barrier = posted_visible - barrier;
    assign barrier_met = ~visible_minus_barrier[7];

    // The stamp is the discard clock at allocation and at each repeat of the read; the clock comes
    // round to it 2048 cycles later. A repeat in the cycle of expiry wins, so a read that is repeated
    // in time is kept however slow its fill. A parked stream waits for a repeat too, so its timer runs.
    assign running = busy & (~started | parked);
    assign expired = running & (discard_clock == discard_stamp) & ~renew;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            head_slot <= '0;
            held <= 1'b0;
            done <= 1'b0;
            started <= 1'b0;
            refetch_spent <= 1'b0;
            stream_count <= '0;
            candidate_valid <= 1'b0;
        end
        else begin
            candidate_valid <= candidate_next;

            if (answer)
                stream_count <= stream_count + 2'd1;

            if (allocate) begin
                busy <= 1'b1;
                head_slot <= '0;
                held <= 1'b1;
                done <= 1'b0;
                started <= 1'b0;
                refetch_spent <= 1'b0;
            end
            else if (free) begin
                busy <= 1'b0;
                done <= 1'b0;
                started <= 1'b0;
                held <= 1'b0;
                refetch_spent <= 1'b0;
            end
            else if (rewind) begin
                head_slot <= '0;
                held <= 1'b1;
                done <= 1'b0;
                started <= 1'b0;
                refetch_spent <= refetch_spent | rewind_snooped;
            end
            else begin
                if (merge_apply)
                    held <= 1'b1;
                else if (held && barrier_met)
                    held <= 1'b0;
                if (deliver)
                    head_slot <= head_slot + 3'd1;
                if (finish)
                    done <= 1'b1;
                if (start)
                    started <= 1'b1;
            end
        end
    end

    // allocation fields and the barrier, not reset
    always_ff @(posedge clock) begin
        candidate_slot <= candidate_slot_next;
        if (allocate) begin
            address <= allocate_address;
            prefetchable <= allocate_prefetchable;
            v0_minus_1 <= allocate_v0_minus_1;
        end
        else if (rewind && rewind_snooped) begin
            prefetchable <= 1'b0;
        end
        if (renew)
            discard_stamp <= discard_clock;
        if (allocate || rewind)
            barrier <= allocate_barrier;
        else if (merge_apply)
            barrier <= merge_barrier;
    end

endmodule
