// Delayed-read engine. A RADDR that matches no entry allocates one and gets RETRY; the entry fetches
// its window of lines into its own 8-slot ring of the prefetch buffer, and the repeated RADDR streams
// them through the response FIFO, one double word per cycle, while each delivered line opens one more
// fill. Snoop hits, rule 10 merges and rule 3 stamps gate what may be delivered.
module delayed_read #(
    parameter int LINES = 64
) (
    input  logic               hclk_prefetch,
    input  logic               hreset_sync_n,
    input  logic               preset_seen_h,
    output logic               enable_prefetch,

    // registers
    input  logic [1:0]         v0_minus_1,
    input  logic               pf_enable,
    input  logic [31:12]       ib_pf_base,
    input  logic [31:12]       ib_pf_limit,

    // ordered commands
    input  logic               read_command_valid,
    output logic               read_command_ready,
    input  logic               read_command_end,
    input  logic [31:0]        read_command_data,
    input  logic [1:0]         read_command_flags,
    input  logic [7:0]         read_command_barrier,
    input  logic [7:0]         posted_visible,
    input  logic [LINES-1:0]   posted_pending,
    output logic [31:5]        stream_check_line,
    input  logic [LINES-1:0]   stream_check_match,
    output logic               park_void,

    // snoops
    input  logic               snoop_invalidates,
    input  logic [31:5]        snoop_address,

    // merge notice
    input  logic               merge_notice,
    input  logic [31:5]        merge_address,
    input  logic [7:0]         merge_barrier,

    // fill requests
    output logic               stream_request,
    output logic               stream_due,
    output logic               stream_checked,
    output logic               stream_hold,
    output logic [31:5]        stream_address,
    output logic [5:0]         stream_id,
    input  logic               stream_taken,
    output logic               first_request,
    output logic [31:5]        first_address,
    output logic [5:0]         first_id,
    input  logic               first_taken,

    // bus notices and read data
    input  logic               read_phase,
    input  logic [5:0]         read_phase_id,
    input  logic               read_response,
    input  logic [5:0]         read_response_id,
    input  logic               read_retry,
    input  logic               fill_valid,
    input  logic [5:0]         fill_id,
    input  logic [1:0]         fill_beat,
    input  logic [63:0]        fill_data,

    // prefetch tags
    output logic               prefetch_tag_write,
    output logic [5:0]         prefetch_tag_slot,
    output logic [31:5]        prefetch_tag_address,
    output logic [LINES-1:0]   prefetch_valid_clear,
    input  logic [LINES-1:0]   prefetch_hit,

    // prefetch data macros
    output logic               prefetch_lo_enable0,
    output logic               prefetch_lo_write0,
    output logic [3:0]         prefetch_lo_mask0,
    output logic [7:0]         prefetch_lo_address0,
    output logic [31:0]        prefetch_lo_write_data0,
    output logic               prefetch_lo_enable1,
    output logic [7:0]         prefetch_lo_address1,
    input  logic [31:0]        prefetch_lo_read_data1,
    output logic               prefetch_hi_enable0,
    output logic               prefetch_hi_write0,
    output logic [3:0]         prefetch_hi_mask0,
    output logic [7:0]         prefetch_hi_address0,
    output logic [31:0]        prefetch_hi_write_data0,
    output logic               prefetch_hi_enable1,
    output logic [7:0]         prefetch_hi_address1,
    input  logic [31:0]        prefetch_hi_read_data1,

    // response FIFO
    output logic               rsp_push,
    output logic [1:0]         rsp_kind,
    output logic               rsp_head,
    output logic [2:0]         rsp_entry,
    output logic [1:0]         rsp_stream,
    output logic [31:0]        rsp_data,
    input  logic [4:0]         rsp_space,

    // rule 3
    input  logic [7:0]         outbound_accepted,
    input  logic [7:0]         outbound_drained,

    output logic [7:0]         entries_busy
);

    localparam int ENTRIES = LINES / 8;

    localparam logic [1:0] KIND_RETRY = 2'd0;
    localparam logic [1:0] KIND_DATA = 2'd1;
    localparam logic [1:0] KIND_DATA_LAST = 2'd2;
    localparam logic [1:0] KIND_STOP = 2'd3;

    // entry interface
    logic [ENTRIES-1:0]       busy;
    logic [31:0]              address [ENTRIES];
    logic [ENTRIES-1:0]       prefetchable;
    logic [2:0]               head_slot [ENTRIES];
    logic [1:0]               stream_count [ENTRIES];
    logic [ENTRIES-1:0]       head_ready;
    logic [ENTRIES-1:0]       head_kept;
    logic [ENTRIES-1:0]       head_stop;
    logic [ENTRIES-1:0]       candidate;
    logic [2:0]               candidate_slot [ENTRIES];
    logic [2:0]               candidate_distance [ENTRIES];
    logic [ENTRIES-1:0]       started;
    logic [ENTRIES-1:0]       refetch_spent;
    logic [ENTRIES-1:0]       expired;

    logic [ENTRIES-1:0]       allocate;
    logic [ENTRIES-1:0]       free;
    logic [ENTRIES-1:0]       rewind;
    logic [ENTRIES-1:0]       parked;
    logic [ENTRIES-1:0]       merge_apply;
    logic [2:0]               merge_distance [ENTRIES];
    logic [ENTRIES-1:0]       launch;
    logic [ENTRIES-1:0]       phase;
    logic [ENTRIES-1:0]       retry;
    logic [ENTRIES-1:0]       fill_done;
    logic [ENTRIES-1:0]       owned;
    logic [ENTRIES-1:0]       reading;
    logic [ENTRIES-1:0]       answer;
    logic [ENTRIES-1:0]       renew;
    logic [ENTRIES-1:0]       start;
    logic [ENTRIES-1:0]       finish;
    logic [ENTRIES-1:0]       deliver;
    logic                     phase_held;
    logic                     phase_tracker;
    logic [1:0]               tracker_pass;
    logic [10:0]              discard_clock;

    // command pipeline
    logic                     decide_valid;
    logic                     decide_end;
    logic [1:0]               decide_flags;
    logic [31:0]              decide_address;
    logic [7:0]               decide_barrier;
    logic                     decide_hit;
    logic [2:0]               decide_hit_index;
    logic                     decide_room;
    logic [2:0]               decide_free_index;
    logic                     decide_prefetchable;

    // The owner is the entry of the last repeated read, streaming or about to, until it is freed.
    logic                     owner_valid;
    logic [2:0]               owner;

    logic                     stream_active;
    logic                     stream_retry;
    logic [2:0]               stream_entry;
    logic [1:0]               stream_number;
    logic                     stream_first;
    logic [2:0]               stream_word;
    logic                     stream_open;
    logic                     stream_last;
    logic [31:5]              stream_line;
    logic                     stream_parked;
    logic                     park_expired;
    logic                     stream_snooped;
    logic                     snoop_seen;
    logic [31:5]              snoop_seen_line;
    logic [31:5]              snoop_distance;
    logic [LINES-1:0]         older_pending;
    logic                     older_load;

    // merge pipeline
    logic                     merge_valid_1;
    logic [31:5]              merge_line_1;
    logic [7:0]               merge_barrier_1;
    logic                     merge_valid_2;
    logic [7:0]               merge_barrier_2;
    logic [ENTRIES-1:0]       merge_hit_2;
    logic [2:0]               merge_distance_2 [ENTRIES];
    logic [ENTRIES-1:0]       merge_headed_2;

    // launch stage
    logic                     launch_valid;
    logic                     launch_stream;
    logic [5:0]               launch_id;
    logic [31:5]              launch_line;
    logic [2:0]               round_robin;
    logic                     launch_valid_before;
    logic [5:0]               launch_id_before;
    logic [LINES-1:0]         hit_kept;

    // rule 3 trackers
    logic [1:0]               tracker_valid;
    logic [7:0]               tracker_stamp [2];
    logic                     tracker_newest;

    // read-out pipeline: address to the macro, macro access, push
    logic                     read_valid;
    logic [1:0]               read_kind;
    logic                     read_head;
    logic [2:0]               read_entry;
    logic [1:0]               read_stream;
    logic                     read_data;
    logic                     read_high;
    logic [7:0]               read_address;

    logic                     access_valid;
    logic [1:0]               access_kind;
    logic                     access_head;
    logic [2:0]               access_entry;
    logic [1:0]               access_stream;
    logic                     access_data;
    logic                     access_high;

    // entries
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        delayed_read_entry u_entry (
            .clock                 (hclk_prefetch),
            .reset_n               (hreset_sync_n),
            .allocate              (allocate[e]),
            .allocate_address      (decide_address),
            .allocate_v0_minus_1   (v0_minus_1),
            .allocate_prefetchable (decide_prefetchable),
            .allocate_barrier      (decide_barrier),
            .discard_clock         (discard_clock),
            .free                  (free[e]),
            .rewind                (rewind[e]),
            .rewind_snooped        (stream_snooped),
            .parked                (parked[e]),
            .posted_visible        (posted_visible),
            .merge_apply           (merge_apply[e]),
            .merge_distance        (merge_distance[e]),
            .merge_barrier         (merge_barrier_2),
            .launch                (launch[e]),
            .phase                 (phase[e]),
            .phase_slot            (read_phase_id[2:0]),
            .phase_held            (phase_held),
            .phase_tracker         (phase_tracker),
            .tracker_pass          (tracker_pass),
            .retry                 (retry[e]),
            .retry_slot            (read_response_id[2:0]),
            .fill_done             (fill_done[e]),
            .fill_slot             (fill_id[2:0]),
            .hit                   (hit_kept[8*e +: 8]),
            .reading               (reading[e]),
            .answer                (answer[e]),
            .renew                 (renew[e]),
            .start                 (start[e]),
            .finish                (finish[e]),
            .deliver               (deliver[e]),
            .busy                  (busy[e]),
            .address               (address[e]),
            .prefetchable          (prefetchable[e]),
            .head_slot             (head_slot[e]),
            .stream_count          (stream_count[e]),
            .head_ready            (head_ready[e]),
            .head_kept             (head_kept[e]),
            .head_stop             (head_stop[e]),
            .candidate             (candidate[e]),
            .candidate_slot        (candidate_slot[e]),
            .candidate_distance    (candidate_distance[e]),
            .started               (started[e]),
            .refetch_spent         (refetch_spent[e]),
            .expired               (expired[e])
        );
    end

    assign entries_busy = 8'(busy);

    // command intake and match
    // A command is matched as it is taken. The next one waits a cycle, so it is matched against
    // the entries as this one's decide leaves them. It also waits while a merge notice is in the
    // first two stages of the merge pipeline, so that every write taken before a RADDR has
    // invalidated its lines before that RADDR is decided and can stream.
    assign read_command_ready = ~decide_valid & ~merge_notice & ~merge_valid_1;

    logic [ENTRIES-1:0] match;
    logic               match_any;
    logic [2:0]         match_index;
    logic               room;
    logic [2:0]         free_index;
    logic               in_window;

    always_comb begin
        match_any = 1'b0;
        match_index = '0;
        room = 1'b0;
        free_index = '0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            match[e] = busy[e] & (address[e] == read_command_data);
            if (match[e]) begin
                match_any = 1'b1;
                match_index = 3'(e);
            end
            if (!busy[e]) begin
                room = 1'b1;
                free_index = 3'(e);
            end
        end
        in_window = (read_command_data[31:12] >= ib_pf_base) & (read_command_data[31:12] <= ib_pf_limit);
    end

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            decide_valid <= 1'b0;
        end
        else begin
            decide_valid <= read_command_valid & read_command_ready;
        end
    end

    always_ff @(posedge hclk_prefetch) begin
        if (read_command_valid && read_command_ready) begin
            decide_end <= read_command_end;
            decide_flags <= read_command_flags;
            decide_address <= read_command_data;
            decide_barrier <= read_command_barrier;
            decide_hit <= match_any;
            decide_hit_index <= match_index;
            decide_room <= room;
            decide_free_index <= free_index;
            decide_prefetchable <= pf_enable & in_window;
        end
    end

    // discard clock for the entries' 2048-cycle timers
    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            discard_clock <= '0;
        else
            discard_clock <= discard_clock + 11'd1;
    end

    // decide: answer a RADDR or close the stream on REND
    // A RADDR that the PCLK side has retried itself comes marked, and only renews or allocates
    // its entry. A REND marked late follows a RADDR that the PCLK side retried itself. If its
    // stream has started, the stream is parked until the device's repeat resumes it or a void
    // REND drops it. The void REND rewinds the entry to fetch the read again, or frees it once
    // its discard timer has run out.
    logic decide_read;
    logic decide_close;
    logic decide_ask;
    logic decide_renew;
    logic decide_resume;
    logic decide_late;
    logic decide_void;
    logic decide_finish;
    logic decide_end_stream;
    logic decide_allocate;
    logic late_park;

    assign decide_read = decide_valid & ~decide_end & ~preset_seen_h;
    assign decide_close = decide_valid & decide_end & ~preset_seen_h;
    assign decide_ask = decide_read & ~decide_flags[0] & ~decide_flags[1];
    assign decide_renew = decide_read & ~decide_flags[1];
    assign decide_resume = decide_read & decide_flags[1];
    assign decide_late = decide_close & decide_flags[0];
    assign decide_void = decide_close & decide_flags[1];
    assign decide_finish = decide_close & ~decide_flags[0] & ~decide_flags[1];
    assign late_park = decide_late & owner_valid & (started[owner] | start[owner]);
    assign decide_end_stream = decide_finish | decide_void | (decide_late & ~late_park);
    assign decide_allocate = decide_renew & ~decide_hit & decide_room;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            logic chosen;
            chosen = (decide_hit & decide_hit_index == 3'(e)) | (~decide_hit & decide_room & decide_free_index == 3'(e));
            allocate[e] = decide_allocate & (decide_free_index == 3'(e));
            answer[e] = decide_ask & chosen;
            renew[e] = decide_renew & chosen;
            owned[e] = owner_valid & (owner == 3'(e));
            parked[e] = owned[e] & stream_parked;
            rewind[e] = decide_void & owned[e] & ~park_expired;
            free[e] = (decide_finish & owned[e] & (started[e] | start[e])) | (decide_void & owned[e] & park_expired)
                    | (expired[e] & ~parked[e]) | (preset_seen_h & busy[e]);
        end
    end

    // Whether a line lies 0 to 7 lines above a window's base, modulo the address space.
    // It is the subtract of the two lines with only its low three bits kept, written as
    // equality tests, since the mapped 27-bit borrow chain was the slowest path of the block.
    // A borrow out of the low bits moves the line into the block above the base's.
    function automatic logic within_eight_lines(input logic [31:5] line, input logic [31:5] base);
        logic [23:0] ones_below;
        logic [23:0] base_next;
        for (int k = 0; k < 24; k++)
            ones_below[k] = &(base[31:8] | ~((24'd1 << k) - 24'd1));
        base_next = base[31:8] ^ ones_below;
        if (line[7:5] < base[7:5])
            return line[31:8] == base_next;
        return line[31:8] == base[31:8];
    endfunction

    // merge notices against every window
    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            merge_valid_1 <= 1'b0;
            merge_valid_2 <= 1'b0;
        end
        else begin
            merge_valid_1 <= merge_notice;
            merge_valid_2 <= merge_valid_1;
        end
    end

    always_ff @(posedge hclk_prefetch) begin
        if (merge_notice) begin
            merge_line_1 <= merge_address;
            merge_barrier_1 <= merge_barrier;
        end
        if (merge_valid_1) begin
            logic [2:0] distance;
            logic [31:5] base;
            merge_barrier_2 <= merge_barrier_1;
            for (int e = 0; e < ENTRIES; e++) begin
                base = started[e] ? stream_line : address[e][31:5];
                distance = merge_line_1[7:5] - base[7:5];
                merge_hit_2[e] <= busy[e] & within_eight_lines(merge_line_1, base)
                                & (prefetchable[e] | distance == 3'd0);
                merge_distance_2[e] <= distance;
                merge_headed_2[e] <= ~(|deliver) & (~started[e] | owned[e]);
            end
        end
    end

    // A streaming entry sees merges only while its stream is parked, when its head line stands
    // still, so they are judged from the stream's head line. Should the head move between the two
    // stages, or the entry not own the stream, the whole window goes.
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            merge_apply[e] = merge_valid_2 & (merge_hit_2[e] | (started[e] & ~merge_headed_2[e]));
            merge_distance[e] = (started[e] & ~merge_headed_2[e]) ? 3'd0 : merge_distance_2[e];
        end
    end

    // Launch the streaming entry on its own channel and the others in turn on the first channel.
    // The turn stays with an entry until its window is out, and a repeated read takes the turn, so
    // the read that repeats first finds all of its lines and streams without a gap.
    logic               stream_free;
    logic               first_free;
    logic               pick;
    logic               pick_stream;
    logic [2:0]         pick_index;

    function automatic logic [2:0] ring_index(input logic [2:0] base, input int step);
        logic [3:0] sum;
        sum = 4'(base) + 4'(step);
        if (sum >= 4'(ENTRIES))
            sum = sum - 4'(ENTRIES);
        return sum[2:0];
    endfunction

    assign stream_free = ~stream_request & ~(launch_valid & launch_stream);
    assign first_free = ~first_request & ~(launch_valid & ~launch_stream);

    // A line of the new streaming entry that already waits on the first channel is nearer the head
    // than anything the stream channel would launch, so the stream channel waits for it to go.
    logic first_holds_owner;
    assign first_holds_owner = (first_request & (first_id[5:3] == owner))
                             | (launch_valid & ~launch_stream & (launch_id[5:3] == owner));

    always_comb begin
        pick = 1'b0;
        pick_stream = 1'b0;
        pick_index = owner;
        if (stream_free && owner_valid && candidate[owner] && !first_holds_owner) begin
            pick = 1'b1;
            pick_stream = 1'b1;
        end
        else if (first_free) begin
            for (int k = ENTRIES - 1; k >= 0; k--) begin
                if (candidate[ring_index(round_robin, k)] && !owned[ring_index(round_robin, k)]) begin
                    pick = 1'b1;
                    pick_index = ring_index(round_robin, k);
                end
            end
        end
        pick = pick & ~preset_seen_h;
        for (int e = 0; e < ENTRIES; e++)
            launch[e] = pick & (pick_index == 3'(e));
    end

    // Line of each possible launch, added up ahead of the pick. A stream launch is always the
    // owner's candidate.
    logic [31:5] entry_launch_line [ENTRIES];
    logic [31:5] stream_launch_line;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++)
            entry_launch_line[e] = address[e][31:5] + 27'(candidate_distance[e]);
    end

    assign stream_launch_line = stream_line + 27'(candidate_distance[owner]);

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            launch_valid <= 1'b0;
            round_robin <= '0;
            stream_request <= 1'b0;
            first_request <= 1'b0;
        end
        else begin
            launch_valid <= pick;
            if (decide_renew && decide_hit)
                round_robin <= decide_hit_index;
            else if (pick && !pick_stream)
                round_robin <= pick_index;

            if (launch_valid && launch_stream)
                stream_request <= 1'b1;
            else if (stream_taken)
                stream_request <= 1'b0;

            if (launch_valid && !launch_stream)
                first_request <= 1'b1;
            else if (first_taken)
                first_request <= 1'b0;
        end
    end

    always_ff @(posedge hclk_prefetch) begin
        if (pick) begin
            launch_stream <= pick_stream;
            launch_id <= {pick_index, candidate_slot[pick_index]};
            launch_line <= pick_stream ? stream_launch_line : entry_launch_line[pick_index];
        end
        if (launch_valid && launch_stream) begin
            stream_address <= launch_line;
            stream_id <= launch_id;
        end
        if (launch_valid && !launch_stream) begin
            first_address <= launch_line;
            first_id <= launch_id;
        end
    end

    // Rule 9: the tag is written at the edge where the request rises.
    assign prefetch_tag_write = launch_valid;
    assign prefetch_tag_slot = launch_id;
    assign prefetch_tag_address = launch_line;

    // A hit that arrives in the two cycles after a launch was compared against the slot's old tag,
    // for a snoop ordered before the new request, so it must not drop the new fill.
    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            launch_valid_before <= 1'b0;
        else
            launch_valid_before <= launch_valid;
    end

    always_ff @(posedge hclk_prefetch) begin
        if (launch_valid)
            launch_id_before <= launch_id;
    end

    // A refill still waiting at the bus port reads after any write snooped now, so that hit is
    // masked too. A refill held there by rule 10 would otherwise be dropped by our own write.
    always_comb begin
        for (int line = 0; line < LINES; line++)
            hit_kept[line] = prefetch_hit[line]
                           & ~(launch_valid & (launch_id == 6'(line)))
                           & ~(launch_valid_before & (launch_id_before == 6'(line)))
                           & ~(stream_request & ~stream_taken & (stream_id == 6'(line)));
    end

    logic [ENTRIES-1:0] cleared;

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            cleared <= '0;
        else
            cleared <= free;
    end

    always_comb begin
        prefetch_valid_clear = '0;
        for (int e = 0; e < ENTRIES; e++)
            prefetch_valid_clear[8*e +: 8] = {8{cleared[e]}};
    end

    // bus notices
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            phase[e] = read_phase & (read_phase_id[5:3] == 3'(e));
            retry[e] = read_response & read_retry & (read_response_id[5:3] == 3'(e));
            fill_done[e] = fill_valid & (fill_beat == 2'd3) & (fill_id[5:3] == 3'(e));
        end
    end

    // Rule 3 stamps. Two trackers hold the outbound counts that fills wait for; when both are
    // taken by older counts, the newer one is raised, which only delays its lines a little.
    logic [7:0] drained_minus_accepted;
    logic [1:0] tracker_join;
    logic [1:0] tracker_load;
    logic [1:0] tracker_idle;

    assign drained_minus_accepted = outbound_drained - outbound_accepted;
    assign phase_held = drained_minus_accepted[7];

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            logic [7:0] difference;
            difference = outbound_drained - tracker_stamp[t];
            tracker_pass[t] = tracker_valid[t] & ~difference[7];
            tracker_idle[t] = ~tracker_valid[t] | tracker_pass[t];
            tracker_join[t] = ~tracker_idle[t] & (tracker_stamp[t] == outbound_accepted);
        end

        tracker_load = '0;
        phase_tracker = 1'b0;
        if (tracker_join[0]) begin
            phase_tracker = 1'b0;
        end
        else if (tracker_join[1]) begin
            phase_tracker = 1'b1;
        end
        else if (tracker_idle[0]) begin
            phase_tracker = 1'b0;
            tracker_load[0] = 1'b1;
        end
        else if (tracker_idle[1]) begin
            phase_tracker = 1'b1;
            tracker_load[1] = 1'b1;
        end
        else begin
            phase_tracker = tracker_newest;
            tracker_load[tracker_newest] = 1'b1;
        end
        tracker_load = tracker_load & {2{read_phase & phase_held}};
    end

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            tracker_valid <= '0;
            tracker_stamp[0] <= '0;
            tracker_stamp[1] <= '0;
            tracker_newest <= 1'b0;
        end
        else begin
            for (int t = 0; t < 2; t++) begin
                if (tracker_load[t]) begin
                    tracker_valid[t] <= 1'b1;
                    tracker_stamp[t] <= outbound_accepted;
                    tracker_newest <= 1'(t);
                end
                else if (tracker_pass[t]) begin
                    tracker_valid[t] <= 1'b0;
                end
            end
        end
    end

    // fill writes
    assign prefetch_lo_enable0 = fill_valid;
    assign prefetch_lo_write0 = fill_valid;
    assign prefetch_lo_mask0 = 4'hF;
    assign prefetch_lo_address0 = {fill_id, fill_beat};
    assign prefetch_lo_write_data0 = fill_data[31:0];
    assign prefetch_hi_enable0 = fill_valid;
    assign prefetch_hi_write0 = fill_valid;
    assign prefetch_hi_mask0 = 4'hF;
    assign prefetch_hi_address0 = {fill_id, fill_beat};
    assign prefetch_hi_write_data0 = fill_data[63:32];

    // read-out
    logic       issue;
    logic [1:0] issue_kind;
    logic       issue_data;
    logic       issue_end;
    logic       issue_retry;
    logic       issue_open;
    logic       issue_line_end;
    logic       line_last;
    logic [2:0] inflight;
    logic       room_in_fifo;

    logic       current_ready;
    logic       current_kept;
    logic       current_stop;
    logic       current_prefetchable;
    logic [2:0] current_slot;

    assign current_ready = head_ready[stream_entry];
    assign current_kept = head_kept[stream_entry];
    assign current_stop = head_stop[stream_entry];
    assign current_prefetchable = prefetchable[stream_entry];
    assign current_slot = head_slot[stream_entry];

    // Two words of slack cover a push that rsp_space shows one edge late.
    assign inflight = 3'(read_valid) + 3'(access_valid) + 3'(rsp_push);
    assign room_in_fifo = rsp_space >= 5'(inflight) + 5'd2;

    always_comb begin
        issue = 1'b0;
        issue_kind = KIND_DATA;
        issue_data = 1'b0;
        issue_end = 1'b0;
        issue_retry = 1'b0;
        issue_open = stream_open;
        issue_line_end = 1'b0;
        line_last = stream_open ? stream_last : (current_kept | ~current_prefetchable);

        if (stream_active && room_in_fifo && !preset_seen_h && !stream_parked) begin
            if (stream_retry) begin
                issue = 1'b1;
                issue_kind = KIND_RETRY;
                issue_end = 1'b1;
            end
            else if (!stream_open && !current_ready) begin
                if (stream_first) begin
                    issue = 1'b1;
                    issue_kind = KIND_RETRY;
                    issue_end = 1'b1;
                    issue_retry = 1'b1;
                end
                else if (current_stop) begin
                    issue = 1'b1;
                    issue_kind = KIND_STOP;
                    issue_end = 1'b1;
                end
            end
            else begin
                issue = 1'b1;
                issue_data = 1'b1;
                issue_open = 1'b1;
                if (stream_word == 3'd7) begin
                    issue_line_end = 1'b1;
                    issue_open = 1'b0;
                    if (line_last) begin
                        issue_kind = KIND_DATA_LAST;
                        issue_end = 1'b1;
                    end
                end
            end
        end

        for (int e = 0; e < ENTRIES; e++) begin
            logic current;
            current = stream_entry == 3'(e);
            reading[e] = stream_active & stream_open & current;
            start[e] = issue_data & stream_first & current;
            finish[e] = issue & issue_end & ~stream_retry & ~issue_retry & current;
            deliver[e] = issue_line_end & ~issue_end & current;
        end
    end

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            owner_valid <= 1'b0;
            owner <= '0;
            stream_active <= 1'b0;
            stream_retry <= 1'b0;
            stream_entry <= '0;
            stream_number <= '0;
            stream_first <= 1'b0;
            stream_word <= '0;
            stream_open <= 1'b0;
            stream_last <= 1'b0;
            stream_parked <= 1'b0;
            park_expired <= 1'b0;
        end
        else begin
            if (issue) begin
                stream_first <= 1'b0;
                stream_word <= stream_word + 3'd1;
                stream_open <= issue_open;
                if (!stream_open)
                    stream_last <= line_last;
                if (issue_end)
                    stream_active <= 1'b0;
            end

            if (preset_seen_h || decide_end_stream || (|(free & owned)))
                owner_valid <= 1'b0;

            // A late REND can come before the first word of its RADDR's answer. The answer then
            // becomes a RETRY, so every RADDR still gets exactly one answer, and an entry that has
            // not started keeps its lines.
            if (preset_seen_h || (decide_end_stream && !(stream_first && !issue)))
                stream_active <= 1'b0;

            if (decide_end_stream && stream_first && !issue)
                stream_retry <= 1'b1;

            if (late_park)
                stream_parked <= 1'b1;
            else if (preset_seen_h || decide_ask || decide_resume || decide_finish || decide_void)
                stream_parked <= 1'b0;

            if (!stream_parked || preset_seen_h || decide_resume || decide_void)
                park_expired <= 1'b0;
            else if (owner_valid && expired[owner])
                park_expired <= 1'b1;

            if (decide_ask) begin
                stream_active <= 1'b1;
                stream_first <= 1'b1;
                stream_open <= 1'b0;
                stream_word <= decide_address[4:2];
                if (decide_hit) begin
                    stream_retry <= 1'b0;
                    stream_entry <= decide_hit_index;
                    stream_number <= stream_count[decide_hit_index] + 2'd1;
                    // The matched entry may have been freed by its timer since the match, and is
                    // then left to the next allocation.
                    owner_valid <= busy[decide_hit_index] & ~free[decide_hit_index];
                    owner <= decide_hit_index;
                end
                else if (decide_room) begin
                    stream_retry <= 1'b1;
                    stream_entry <= decide_free_index;
                    stream_number <= stream_count[decide_free_index] + 2'd1;
                end
                else begin
                    stream_retry <= 1'b1;
                    stream_entry <= '0;
                    stream_number <= stream_count[0];
                end
            end
        end
    end

    // Rule 10 past the first eight lines. A merge invalidates only lines within eight of an entry's
    // request address, so once an entry streams, a fill of a line that a posted line taken before
    // the streaming RADDR still holds waits until that line is visible. The posted lines pending at
    // the RADDR (or at the repeat that resumes a parked stream) are kept as a mask, each bit
    // cleared once its line is visible. A refill waiting at the bus port is compared with their
    // tags, and the port issues it only from the cycle after a compare that found none.
    assign older_load = (decide_ask & decide_hit) | decide_resume;
    assign stream_check_line = stream_address;

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            older_pending <= '0;
            stream_checked <= 1'b0;
            stream_hold <= 1'b0;
        end
        else begin
            older_pending <= older_load ? posted_pending : (older_pending & posted_pending);
            stream_checked <= stream_request & ~stream_taken & ~(launch_valid & launch_stream) & ~older_load;
            stream_hold <= owner_valid & started[owner] & (|(older_pending & stream_check_match));
        end
    end

    // A parked stream's words wait on the PCLK side, where no snoop reaches them. A snoop that
    // invalidates any of the first four lines from the owner's address voids the park, and the
    // PCLK side then drops the words rather than give them to the repeat. The PCLK side parks
    // before HCLK decides the late REND, so the void is raised for the owner's live stream too.
    // After one such drop the entry fetches its line again as a kept second fill (rule 8), which
    // a snoop no longer voids.
    always_ff @(posedge hclk_prefetch) begin
        snoop_seen_line <= snoop_address;
    end

    assign snoop_distance = snoop_seen_line - address[owner][31:5];

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            snoop_seen <= 1'b0;
            stream_snooped <= 1'b0;
            park_void <= 1'b0;
        end
        else begin
            snoop_seen <= snoop_invalidates;
            if (decide_ask)
                stream_snooped <= 1'b0;
            else if (owner_valid && snoop_seen && snoop_distance < 27'd4 && !refetch_spent[owner])
                stream_snooped <= 1'b1;
            park_void <= (owner_valid & stream_snooped) | (stream_parked & park_expired);
        end
    end

    // A streaming line under read-out opens a refill when it is delivered, so the bus port keeps
    // posted lines back meanwhile. A read-out that waits for response_fifo room, a parked stream
    // and a refill held by rule 10 let them through.
    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            stream_due <= 1'b0;
        else
            stream_due <= (issue_data & owned[stream_entry] & prefetchable[stream_entry])
                        | (pick & pick_stream) | (launch_valid & launch_stream)
                        | (stream_request & ~stream_taken & ~(stream_checked & stream_hold));
    end

    // Line now at the head of the owner's stream. It is loaded only where the owner is, since the
    // owner's refetches and reissues launch from it long after other RADDRs have been decided.
    always_ff @(posedge hclk_prefetch) begin
        if (decide_ask && decide_hit)
            stream_line <= decide_address[31:5];
        else if (|deliver)
            stream_line <= stream_line + 27'd1;
    end

    always_ff @(posedge hclk_prefetch or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            read_valid <= 1'b0;
            access_valid <= 1'b0;
            rsp_push <= 1'b0;
        end
        else begin
            read_valid <= issue;
            access_valid <= read_valid;
            rsp_push <= access_valid;
        end
    end

    always_ff @(posedge hclk_prefetch) begin
        if (issue) begin
            read_kind <= issue_kind;
            read_head <= stream_first;
            read_entry <= stream_entry;
            read_stream <= stream_number;
            read_data <= issue_data;
            read_high <= stream_word[0];
            read_address <= {stream_entry, current_slot, stream_word[2:1]};
        end

        if (read_valid) begin
            access_kind <= read_kind;
            access_head <= read_head;
            access_entry <= read_entry;
            access_stream <= read_stream;
            access_data <= read_data;
            access_high <= read_high;
        end

        if (access_valid) begin
            rsp_kind <= access_kind;
            rsp_head <= access_head;
            rsp_entry <= access_entry;
            rsp_stream <= access_stream;
            if (!access_data)
                rsp_data <= '0;
            else if (access_high)
                rsp_data <= prefetch_hi_read_data1;
            else
                rsp_data <= prefetch_lo_read_data1;
        end
    end

    assign prefetch_lo_enable1 = read_valid & read_data & ~read_high;
    assign prefetch_hi_enable1 = read_valid & read_data & read_high;
    assign prefetch_lo_address1 = read_address;
    assign prefetch_hi_address1 = read_address;

    // gate enable
    assign enable_prefetch = (|busy)
                           | decide_valid
                           | merge_valid_1 | merge_valid_2
                           | launch_valid | launch_valid_before | stream_request | first_request
                           | stream_active | read_valid | access_valid | rsp_push
                           | (|tracker_valid) | (|cleared)
                           | read_command_valid | merge_notice
                           | read_phase | read_response | fill_valid;

endmodule
