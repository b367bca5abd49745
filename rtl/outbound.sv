// Core accesses to the PCI windows. Prefetchable memory writes merge into the youngest open
// line of a 64-line ring, and closed lines are read back in order into the outbound FIFO, a run
// of contiguous lines as one burst. Non-prefetchable and I/O writes and every read wait in a
// single slot until the lines ahead have gone, then go out one double word per transaction.
module outbound (
    input  logic        hclk_outbound,
    input  logic        hreset_sync_n,
    input  logic        preset_seen_h,
    input  logic        pclk_ready_h,

    // registers
    input  logic        ob_enable,
    input  logic        merge_enable,
    input  logic [7:0]  age_limit,
    input  logic [31:12] ob_pf_base,
    input  logic [31:12] ob_pf_limit,
    input  logic [31:12] ob_np_base,
    input  logic [31:12] ob_np_limit,
    input  logic [31:12] ob_io_base,
    input  logic [31:12] ob_io_limit,

    // core requests
    input  logic        target_valid,
    input  logic        target_write,
    input  logic [31:3] target_address,
    input  logic [63:0] target_data,
    input  logic [7:0]  target_enables,
    input  logic [1:0]  target_source,
    output logic        target_room,

    // read completions from the ordered FIFO
    input  logic        completion_valid,
    input  logic [31:0] completion_data,
    input  logic        completion_error,
    input  logic [7:0]  completion_barrier,
    output logic        completion_ready,
    input  logic [7:0]  posted_visible,

    // completion to the core
    output logic        completion_out_valid,
    output logic [63:0] completion_out_data,
    output logic        completion_out_error,
    output logic [1:0]  completion_out_destination,

    // outbound data macros
    output logic        data_enable0,
    output logic [7:0]  data_address0,
    output logic [7:0]  data_mask0,
    output logic [63:0] data_write_data0,
    output logic        data_enable1,
    output logic [7:0]  data_address1,
    input  logic [63:0] data_read_data1,

    // byte enables
    output logic        be_write,
    output logic [7:0]  be_write_address,
    output logic [7:0]  be_write_data,
    input  logic        be_write_grant,
    output logic        be_read,
    output logic [7:0]  be_read_address,
    input  logic        be_read_grant,
    input  logic [7:0]  be_read_data,

    // outbound FIFO
    output logic        ob_push,
    output logic        ob_first,
    output logic        ob_last,
    output logic [3:0]  ob_cmd,
    output logic [31:0] ob_data,
    output logic [3:0]  ob_be,
    output logic        ob_mark,
    input  logic [4:0]  ob_space,
    input  logic [7:0]  ob_marks_sent,

    // drain points
    output logic [7:0]  outbound_accepted,
    output logic [7:0]  outbound_drained,

    output logic        enable_outbound
);

    localparam int Lines = 64;
    localparam int Runs = 16;

    localparam logic [3:0] PciMemoryWrite = 4'd7;
    localparam logic [3:0] PciMemoryRead = 4'd6;
    localparam logic [3:0] PciIoWrite = 4'd3;
    localparam logic [3:0] PciIoRead = 4'd2;

    function automatic logic [5:0] next_line(input logic [5:0] line);
        next_line = line + 6'd1;
    endfunction

    function automatic logic [1:0] lowest_word(input logic [3:0] words);
        lowest_word = words[0] ? 2'd0 : words[1] ? 2'd1 : words[2] ? 2'd2 : 2'd3;
    endfunction

    function automatic logic [1:0] highest_word(input logic [3:0] words);
        highest_word = words[3] ? 2'd3 : words[2] ? 2'd2 : words[1] ? 2'd1 : 2'd0;
    endfunction

    // decode, one cycle ahead of the request's action
    logic [31:12] page;
    logic        decode_io;
    logic        decode_np;
    logic        decode_pf;
    logic        decode_slot;
    logic        request_valid;
    logic        in_io;
    logic        in_np;
    logic        in_pf;
    logic        same_open;
    logic        after_open;
    logic        request_linked;
    logic        usable;
    logic        has_bytes;
    logic        pf_write;
    logic        np_write;
    logic        io_write;
    logic        any_read;
    logic        to_slot;
    logic [31:5] request_line_address;
    logic [1:0]  request_word;
    logic [31:0] request_mask;
    logic [7:0]  old_word_be;
    logic        overlap;
    logic        open_expired;
    logic        open_live;
    logic        merge;
    logic        opens;
    logic [5:0]  request_line;
    logic [31:0] open_be_next;
    logic        full_next;
    logic        closes_open;

    // open line and ring
    logic        open_valid;
    logic [5:0]  open_line;
    logic [31:5] open_address;
    logic [31:0] open_be;
    logic [9:0]  open_age;
    logic [5:0]  alloc_line;
    logic [7:0]  opened_lines;
    logic [7:0]  fetched_lines;
    logic [7:0]  finished_lines;
    logic [7:0]  held_lines;
    logic [7:0]  unfetched_lines;

    logic [3:0]  line_words [Lines];
    logic [Lines-1:0] line_full;
    logic [Lines-1:0] line_follows;
    logic        follows;
    logic        run_break;

    // run queue
    logic [31:5] run_address [Runs];
    logic [3:0]  run_head;
    logic [3:0]  run_tail;
    logic [4:0]  run_count;
    logic        run_push;
    logic        run_pop;

    // byte-enable write queue
    logic [15:0] be_queue [4];
    logic [1:0]  be_head;
    logic [1:0]  be_tail;
    logic [2:0]  be_count;
    logic        be_push;
    logic        be_pop;
    logic        be_busy_line;

    // fetch
    logic        fetch_active;
    logic        fetch_first;
    logic        fetch_burst;
    logic        fetch_follow;
    logic [5:0]  fetch_line;
    logic [1:0]  fetch_word;
    logic [31:5] fetch_address;
    logic [3:0]  fetch_words;
    logic        fetch_full;
    logic [1:0]  fetch_last;
    logic        line_closed;
    logic        next_closed;
    logic        next_follows;
    logic        fetch_touched;
    logic        fetch_needs_be;
    logic        fetch_hazard;
    logic        fetch_go;
    logic        follow_now;
    logic        line_end_word;
    logic        start_burst;

    // read in flight
    logic        read_valid;
    logic        read_touched;
    logic        read_full;
    logic [31:5] read_address;
    logic [1:0]  read_word;
    logic        read_start;
    logic        read_line_end;
    logic        read_follow;

    // word buffer, two entries: data 64, be 8, address 27, word 2, start, line end, follow
    logic [63:0] word_data [2];
    logic [7:0]  word_be [2];
    logic [31:5] word_address [2];
    logic [1:0]  word_index [2];
    logic [1:0]  word_flags_start;
    logic [1:0]  word_flags_end;
    logic [1:0]  word_flags_follow;
    logic        word_head;
    logic [1:0]  word_count;
    logic        word_pop;

    // push
    logic        address_done;
    logic        low_done;
    logic        can_push;
    logic        head_valid;
    logic [63:0] head_data;
    logic [7:0]  head_be;
    logic        head_start;
    logic        head_end;
    logic        head_follow;
    logic        skip_low;
    logic        end_low;
    logic        need_address;
    logic        push_address;
    logic        push_low;
    logic        push_high;
    logic        drain_push;

    // non-posted slot
    logic        slot_valid;
    logic [2:0]  slot_kind;
    logic [31:3] slot_address;
    logic [63:0] slot_data;
    logic [7:0]  slot_be;
    logic [1:0]  slot_source;
    logic [1:0]  slot_todo;
    logic        slot_address_done;
    logic        slot_waiting;
    logic        slot_error;
    logic        slot_dword;
    logic        slot_is_read;
    logic        slot_idle_ahead;
    logic        slot_push_address;
    logic        slot_push_data;
    logic        slot_push;
    logic        slot_finish;
    logic        barrier_met;
    logic        take_completion;
    logic [7:0]  marks_seen;

    localparam logic [2:0] SlotMemoryWrite = 3'd0;
    localparam logic [2:0] SlotIoWrite = 3'd1;
    localparam logic [2:0] SlotMemoryRead = 3'd2;
    localparam logic [2:0] SlotIoRead = 3'd3;
    localparam logic [2:0] SlotFailedRead = 3'd4;

    // window decode, I/O first, then non-prefetchable, then prefetchable
    assign page = target_address[31:12];
    assign decode_io = ob_io_base <= page && page <= ob_io_limit;
    assign decode_np = ob_np_base <= page && page <= ob_np_limit;
    assign decode_pf = ob_pf_base <= page && page <= ob_pf_limit;
    assign usable = ob_enable && request_linked && !preset_seen_h;
    assign has_bytes = target_enables != 8'h00;
    assign decode_slot = !target_write || (has_bytes && (decode_io || decode_np));

    // A request is decoded in the cycle that target_valid marks and acts in the next one. The
    // fields stay loaded for both cycles, since sb_tready is low in the cycle after a take, and
    // no request acts in a decode cycle, so the open line's address is settled when compared.
    // Whether the PCLK side is linked is also sampled at the decode edge and kept, so a request
    // taken while the link is still coming back is discarded whole even if the link is up by the
    // time it acts. A PCLK reset that is seen by then still discards it too.
    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            request_valid <= 1'b0;
            in_io <= 1'b0;
            in_np <= 1'b0;
            in_pf <= 1'b0;
            same_open <= 1'b0;
            after_open <= 1'b0;
            request_linked <= 1'b0;
        end else begin
            request_valid <= target_valid;
            in_io <= decode_io;
            in_np <= decode_np;
            in_pf <= decode_pf;
            same_open <= open_address == target_address[31:5];
            after_open <= {1'b0, open_address} + 28'd1 == {1'b0, target_address[31:5]};
            request_linked <= pclk_ready_h;
        end
    end

    assign pf_write = request_valid && target_write && usable && !in_io && !in_np && in_pf && has_bytes;
    assign np_write = request_valid && target_write && usable && !in_io && in_np && has_bytes;
    assign io_write = request_valid && target_write && usable && in_io && has_bytes;
    assign any_read = request_valid && !target_write;
    assign to_slot = np_write || io_write || any_read;

    // merge into the open line
    assign request_line_address = target_address[31:5];
    assign request_word = target_address[4:3];
    assign request_mask = 32'(target_enables) << {request_word, 3'b000};
    assign old_word_be = open_be[{request_word, 3'b000} +: 8];
    assign overlap = (old_word_be & target_enables) != 8'h00;
    assign open_expired = open_age >= {age_limit, 2'b11};
    assign open_live = open_valid && !open_expired;
    assign merge = pf_write && open_live && same_open && !overlap;
    assign opens = pf_write && !merge;
    assign request_line = merge ? open_line : alloc_line;
    assign open_be_next = merge ? (open_be | request_mask) : request_mask;
    assign full_next = &open_be_next;
    assign closes_open = open_expired || to_slot;
    assign follows = !run_break && after_open;

    assign held_lines = opened_lines - finished_lines;
    assign unfetched_lines = opened_lines - fetched_lines;

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            open_valid <= 1'b0;
            open_line <= '0;
            open_address <= '0;
            open_be <= '0;
            open_age <= '0;
            alloc_line <= '0;
            opened_lines <= '0;
            outbound_accepted <= '0;
            run_break <= 1'b1;
        end else begin
            if (open_valid) begin
                open_age <= open_age + 10'd1;
            end
            if (preset_seen_h) begin
                open_valid <= 1'b0;
                run_break <= 1'b1;
            end else if (pf_write) begin
                open_valid <= merge_enable && !full_next;
                open_line <= request_line;
                open_address <= request_line_address;
                open_be <= open_be_next;
                if (opens) begin
                    open_age <= '0;
                    run_break <= 1'b0;
                    alloc_line <= next_line(alloc_line);
                    opened_lines <= opened_lines + 8'd1;
                end
            end else if (open_valid && closes_open) begin
                open_valid <= 1'b0;
            end
            if (opens || np_write) begin
                outbound_accepted <= outbound_accepted + 8'd1;
            end
        end
    end

    // A new line records whether it continues the line opened before it, which is the only
    // line a burst can run on from, and otherwise starts a run with its own address. A merge
    // always lands on the open line, so its old words are read by open_line, a flop, rather
    // than through the request_line select.
    always_ff @(posedge hclk_outbound) begin
        if (pf_write) begin
            line_words[request_line] <= (merge ? line_words[open_line] : 4'h0) | (4'h1 << request_word);
            line_full[request_line] <= full_next;
        end
        if (opens) begin
            line_follows[request_line] <= follows;
        end
        if (run_push) begin
            run_address[run_tail] <= request_line_address;
        end
    end

    assign run_push = opens && !follows;
    assign run_pop = !fetch_active && line_closed && !line_follows[fetch_line] && !preset_seen_h;

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            run_head <= '0;
            run_tail <= '0;
            run_count <= '0;
        end else if (preset_seen_h) begin
            run_head <= run_tail;
            run_count <= '0;
        end else begin
            if (run_push) begin
                run_tail <= run_tail + 4'd1;
            end
            if (run_pop) begin
                run_head <= run_head + 4'd1;
            end
            run_count <= run_count + 5'(run_push) - 5'(run_pop);
        end
    end

    // Data goes into the macro at the decode edge. A line is read back only from the edge after
    // it closes, so the drain never reads a word in the cycle it is written.
    assign data_enable0 = pf_write;
    assign data_address0 = {request_line, request_word};
    assign data_mask0 = target_enables;
    assign data_write_data0 = target_data;

    // Byte enables queue up behind posted writes, which win the macro port.
    assign be_push = pf_write;
    assign be_pop = be_count != 3'd0 && be_write_grant;
    assign be_write = be_count != 3'd0;
    assign be_write_address = be_queue[be_head][15:8];
    assign be_write_data = be_queue[be_head][7:0];

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            be_head <= '0;
            be_tail <= '0;
            be_count <= '0;
        end else begin
            if (be_push) begin
                be_tail <= be_tail + 2'd1;
            end
            if (be_pop) begin
                be_head <= be_head + 2'd1;
            end
            be_count <= be_count + 3'(be_push) - 3'(be_pop);
        end
    end

    always_ff @(posedge hclk_outbound) begin
        if (be_push) begin
            be_queue[be_tail] <= {request_line, request_word, (merge ? old_word_be : 8'h00) | target_enables};
        end
    end

    always_comb begin
        be_busy_line = 1'b0;
        for (int entry = 0; entry < 4; entry++) begin
            if (3'(entry) < be_count && be_queue[2'(be_head + 2'(entry))][15:10] == fetch_line) begin
                be_busy_line = 1'b1;
            end
        end
    end

    // fetch of closed lines, one word at a time
    assign line_closed = unfetched_lines > 8'd1 || (unfetched_lines == 8'd1 && !open_valid);
    assign next_closed = unfetched_lines > 8'd2 || (unfetched_lines == 8'd2 && !open_valid);
    assign next_follows = next_closed && line_follows[next_line(fetch_line)];

    assign fetch_touched = fetch_words[fetch_word];
    assign fetch_needs_be = fetch_touched && !fetch_full;
    assign fetch_hazard = be_busy_line;
    assign fetch_go = fetch_active && !preset_seen_h && !fetch_hazard
                    && 3'(word_count) + 3'(read_valid) <= 3'd1
                    && (!fetch_needs_be || be_read_grant);

    assign follow_now = fetch_word == fetch_last ? next_follows : fetch_follow;
    assign line_end_word = fetch_word == 2'd3 || (fetch_word == fetch_last && !next_follows);
    assign start_burst = fetch_first && !fetch_burst;

    assign data_enable1 = fetch_go && fetch_touched;
    assign data_address1 = {fetch_line, fetch_word};
    assign be_read = fetch_active && fetch_needs_be && !preset_seen_h && !fetch_hazard
                   && 3'(word_count) + 3'(read_valid) <= 3'd1;
    assign be_read_address = {fetch_line, fetch_word};

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            fetch_active <= 1'b0;
            fetch_first <= 1'b0;
            fetch_burst <= 1'b0;
            fetch_follow <= 1'b0;
            fetch_line <= '0;
            fetch_word <= '0;
            fetch_address <= '0;
            fetch_words <= '0;
            fetch_full <= 1'b0;
            fetch_last <= '0;
            fetched_lines <= '0;
        end else if (preset_seen_h) begin
            fetch_active <= 1'b0;
            fetch_burst <= 1'b0;
            fetch_line <= alloc_line;
            fetched_lines <= opened_lines;
        end else if (!fetch_active) begin
            if (line_closed) begin
                fetch_active <= 1'b1;
                fetch_first <= 1'b1;
                fetch_address <= line_follows[fetch_line] ? fetch_address + 27'd1 : run_address[run_head];
                fetch_words <= line_words[fetch_line];
                fetch_full <= line_full[fetch_line];
                fetch_last <= highest_word(line_words[fetch_line]);
                fetch_word <= fetch_burst ? 2'd0 : lowest_word(line_words[fetch_line]);
            end
        end else if (fetch_go) begin
            fetch_first <= 1'b0;
            if (fetch_word == fetch_last) begin
                fetch_follow <= next_follows;
            end
            if (line_end_word) begin
                fetch_active <= 1'b0;
                fetch_burst <= follow_now;
                fetch_line <= next_line(fetch_line);
                fetched_lines <= fetched_lines + 8'd1;
            end else begin
                fetch_word <= fetch_word + 2'd1;
            end
        end
    end

    // read in flight, captured at the edge after the macro read
    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            read_valid <= 1'b0;
            read_touched <= 1'b0;
            read_full <= 1'b0;
            read_address <= '0;
            read_word <= '0;
            read_start <= 1'b0;
            read_line_end <= 1'b0;
            read_follow <= 1'b0;
        end else begin
            read_valid <= fetch_go;
            if (fetch_go) begin
                read_touched <= fetch_touched;
                read_full <= fetch_full;
                read_address <= fetch_address;
                read_word <= fetch_word;
                read_start <= start_burst;
                read_line_end <= line_end_word;
                read_follow <= follow_now;
            end
        end
    end

    // word buffer
    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            word_head <= 1'b0;
            word_count <= '0;
        end else if (preset_seen_h) begin
            word_count <= '0;
        end else begin
            if (word_pop) begin
                word_head <= !word_head;
            end
            word_count <= word_count + 2'(read_valid) - 2'(word_pop);
        end
    end

    always_ff @(posedge hclk_outbound) begin
        if (read_valid) begin
            word_data[word_head ^ (word_count != 2'd0)] <= read_touched ? data_read_data1 : 64'h0;
            word_be[word_head ^ (word_count != 2'd0)] <= read_full ? 8'hff : read_touched ? be_read_data : 8'h00;
            word_address[word_head ^ (word_count != 2'd0)] <= read_address;
            word_index[word_head ^ (word_count != 2'd0)] <= read_word;
            word_flags_start[word_head ^ (word_count != 2'd0)] <= read_start;
            word_flags_end[word_head ^ (word_count != 2'd0)] <= read_line_end;
            word_flags_follow[word_head ^ (word_count != 2'd0)] <= read_follow;
        end
    end

    // push of the head word: address phase at a burst start, then its double words
    assign can_push = ob_space > 5'd1 && !preset_seen_h;
    assign head_valid = word_count != 2'd0;
    assign head_data = word_data[word_head];
    assign head_be = word_be[word_head];
    assign head_start = word_flags_start[word_head];
    assign head_end = word_flags_end[word_head];
    assign head_follow = word_flags_follow[word_head];
    assign skip_low = head_start && head_be[3:0] == 4'h0;
    assign end_low = head_end && !head_follow && head_be[7:4] == 4'h0;
    assign need_address = head_start && !address_done;

    assign push_address = head_valid && can_push && need_address;
    assign push_low = head_valid && can_push && !need_address && !low_done && !skip_low;
    assign push_high = head_valid && can_push && !need_address && (low_done || skip_low) && !end_low;
    assign drain_push = push_address || push_low || push_high;
    assign word_pop = push_high || (push_low && end_low);

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            address_done <= 1'b0;
            low_done <= 1'b0;
            finished_lines <= '0;
        end else if (preset_seen_h) begin
            address_done <= 1'b0;
            low_done <= 1'b0;
            finished_lines <= opened_lines;
        end else begin
            if (push_address) begin
                address_done <= 1'b1;
            end
            if (push_low) begin
                low_done <= 1'b1;
            end
            if (word_pop) begin
                address_done <= 1'b0;
                low_done <= 1'b0;
                if (head_end) begin
                    finished_lines <= finished_lines + 8'd1;
                end
            end
        end
    end

    // non-posted slot
    assign slot_is_read = slot_kind == SlotMemoryRead || slot_kind == SlotIoRead;
    assign slot_dword = !slot_todo[0];
    assign slot_idle_ahead = held_lines == 8'd0 && !open_valid;
    assign slot_push_address = slot_valid && slot_todo != 2'b00 && !slot_address_done && !slot_waiting
                             && slot_idle_ahead && can_push && slot_kind != SlotFailedRead;
    assign slot_push_data = slot_valid && slot_todo != 2'b00 && slot_address_done && !slot_is_read
                          && can_push;
    assign slot_push = slot_push_address || slot_push_data;
    assign barrier_met = ((posted_visible - completion_barrier) & 8'h80) == 8'h00;
    assign take_completion = slot_valid && slot_waiting && completion_valid && barrier_met;
    assign completion_ready = take_completion || !(slot_valid && slot_waiting);
    assign slot_finish = slot_valid && !slot_waiting && slot_todo == 2'b00;

    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            slot_valid <= 1'b0;
            slot_kind <= SlotMemoryWrite;
            slot_address <= '0;
            slot_data <= '0;
            slot_be <= '0;
            slot_source <= '0;
            slot_todo <= '0;
            slot_address_done <= 1'b0;
            slot_waiting <= 1'b0;
            slot_error <= 1'b0;
            completion_out_valid <= 1'b0;
            completion_out_data <= '0;
            completion_out_error <= 1'b0;
            completion_out_destination <= '0;
        end else begin
            completion_out_valid <= 1'b0;
            if (to_slot) begin
                slot_valid <= 1'b1;
                slot_address <= target_address;
                slot_data <= target_write ? target_data : '1;
                slot_be <= target_enables;
                slot_source <= target_source;
                slot_todo <= {target_enables[7:4] != 4'h0, target_enables[3:0] != 4'h0};
                slot_address_done <= 1'b0;
                slot_waiting <= 1'b0;
                slot_error <= 1'b0;
                if (np_write) begin
                    slot_kind <= SlotMemoryWrite;
                end else if (io_write) begin
                    slot_kind <= SlotIoWrite;
                end else if (!usable || !(in_io || in_np || in_pf)) begin
                    slot_kind <= SlotFailedRead;
                    slot_todo <= 2'b00;
                    slot_error <= 1'b1;
                end else if (in_io) begin
                    slot_kind <= SlotIoRead;
                end else begin
                    slot_kind <= SlotMemoryRead;
                end
            end else if (slot_valid && preset_seen_h) begin
                // PCLK in reset: writes are dropped and a read is failed at once.
                slot_valid <= 1'b0;
                slot_waiting <= 1'b0;
                completion_out_valid <= slot_is_read || slot_kind == SlotFailedRead;
                completion_out_data <= '1;
                completion_out_error <= 1'b1;
                completion_out_destination <= slot_source;
            end else if (slot_finish) begin
                slot_valid <= 1'b0;
                completion_out_valid <= slot_is_read || slot_kind == SlotFailedRead;
                completion_out_data <= slot_data;
                completion_out_error <= slot_error;
                completion_out_destination <= slot_source;
            end else begin
                if (slot_push_address) begin
                    slot_address_done <= 1'b1;
                    if (slot_is_read) begin
                        slot_waiting <= 1'b1;
                    end
                end
                if (slot_push_data) begin
                    slot_address_done <= 1'b0;
                    slot_todo[slot_dword] <= 1'b0;
                end
                if (take_completion) begin
                    slot_waiting <= 1'b0;
                    slot_address_done <= 1'b0;
                    slot_todo[slot_dword] <= 1'b0;
                    if (completion_error) begin
                        slot_error <= 1'b1;
                    end else if (slot_dword) begin
                        slot_data[63:32] <= completion_data;
                    end else begin
                        slot_data[31:0] <= completion_data;
                    end
                end
            end
        end
    end

    // FIFO word
    always_comb begin
        ob_push = drain_push || slot_push;
        ob_first = 1'b0;
        ob_last = 1'b0;
        ob_cmd = PciMemoryWrite;
        ob_data = head_data[31:0];
        ob_be = head_be[3:0];
        ob_mark = 1'b0;
        if (push_address) begin
            ob_first = 1'b1;
            ob_data = {word_address[word_head], word_index[word_head], skip_low, 2'b00};
            ob_be = 4'h0;
        end else if (push_low) begin
            ob_last = end_low;
            ob_mark = end_low;
        end else if (push_high) begin
            ob_data = head_data[63:32];
            ob_be = head_be[7:4];
            ob_last = head_end && !head_follow;
            ob_mark = head_end;
        end else if (slot_push_address) begin
            ob_first = 1'b1;
            ob_last = slot_is_read;
            ob_data = {slot_address, slot_dword, 2'b00};
            ob_be = slot_be[{slot_dword, 2'b00} +: 4];
            case (slot_kind)
                SlotMemoryWrite: ob_cmd = PciMemoryWrite;
                SlotIoWrite: ob_cmd = PciIoWrite;
                SlotMemoryRead: ob_cmd = PciMemoryRead;
                default: ob_cmd = PciIoRead;
            endcase
        end else begin
            ob_last = 1'b1;
            ob_data = slot_data[{slot_dword, 5'd0} +: 32];
            ob_be = slot_be[{slot_dword, 2'b00} +: 4];
            ob_mark = slot_kind == SlotMemoryWrite && slot_todo != 2'b11;
        end
    end

    // The drain count is held at the accept count for as long as the link is down, because
    // everything accepted before the PCLK reset has been sent or discarded by then, and nothing
    // is accepted again until the link is back. Marks that arrive meanwhile are not added.
    always_ff @(posedge hclk_outbound or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            marks_seen <= '0;
            outbound_drained <= '0;
        end else begin
            marks_seen <= ob_marks_sent;
            if (!pclk_ready_h) begin
                outbound_drained <= outbound_accepted;
            end else begin
                outbound_drained <= outbound_drained + (ob_marks_sent - marks_seen);
            end
        end
    end

    // A take is possible two edges after sb_tready is set, with one request still being decoded
    // or acting, so room keeps two lines and two byte-enable writes in hand.
    assign target_room = !slot_valid && !(target_valid && decode_slot) && !(request_valid && (to_slot || !target_write))
                       && held_lines < 8'(Lines - 2) && run_count < 5'(Runs - 1) && be_count <= 3'd1
                       && (pclk_ready_h || preset_seen_h);

    // gate enable
    assign enable_outbound = target_valid || request_valid || be_count != 3'd0 || open_valid
                           || held_lines != 8'd0 || fetch_active || read_valid || word_count != 2'd0
                           || slot_valid || completion_out_valid || completion_valid
                           || ob_marks_sent != marks_seen || preset_seen_h;

    // decode and action alternate
    always @(posedge hclk_outbound) begin
        if (hreset_sync_n) begin
            decode_before_action: assert (!(target_valid && request_valid));
        end
    end

endmodule
