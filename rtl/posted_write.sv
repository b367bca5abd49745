// Inbound posted writes. We pop the ordered FIFO, pair 32-bit write phases into 64-bit words and
// merge them by byte into the youngest open line of a ring of LINES posted lines. Only the
// youngest line can be open, so its byte enables live in flops, and older lines wait in ring
// order for their line write, acknowledge and write data grant.
module posted_write #(
    parameter int LINES = 64
) (
    input  logic             hclk_posted,
    input  logic             hreset_sync_n,
    input  logic             preset_seen_h,

    // ordered FIFO head
    input  logic             ord_valid,
    input  logic [2:0]       ord_cmd,
    input  logic [31:0]      ord_data,
    input  logic [3:0]       ord_be,
    input  logic             ord_last,
    input  logic             ord_err,
    output logic             ord_pop,

    input  logic [7:0]       age_limit,

    // line writes
    output logic             write_request,
    output logic [5:0]       write_line,
    input  logic             write_taken,
    input  logic             write_response,
    input  logic             write_retry,
    input  logic             data_grant,
    output logic             beat_valid,
    output logic             beat_full,
    output logic             beat_empty,

    // tags
    output logic             posted_tag_write,
    output logic             posted_tag_load,
    output logic [5:0]       posted_tag_line,
    output logic [31:5]      posted_tag_address,
    output logic             posted_tag_clear,
    output logic [5:0]       posted_clear_line,
    input  logic [LINES-1:0] posted_hit,

    // posted data macros
    output logic             data_enable0,
    output logic [7:0]       data_address0,
    output logic [7:0]       data_mask0,
    output logic [63:0]      data_write_data0,
    output logic             data_enable1,
    output logic [7:0]       data_address1,

    // byte enables
    output logic             be_write,
    output logic [7:0]       be_write_address,
    output logic [7:0]       be_write_data,
    output logic             be_read,
    output logic [7:0]       be_read_address,

    // to delayed_read
    output logic             read_command_valid,
    output logic             read_command_end,
    output logic [31:0]      read_command_data,
    output logic [1:0]       read_command_flags,
    output logic [7:0]       read_command_barrier,
    input  logic             read_command_ready,
    output logic             merge_notice,
    output logic [31:5]      merge_address,
    output logic [7:0]       merge_barrier,
    output logic [7:0]       posted_visible,
    output logic [6:0]       posted_lines,

    // to outbound
    output logic             completion_valid,
    output logic [31:0]      completion_data,
    output logic             completion_error,
    output logic [7:0]       completion_barrier,
    input  logic             completion_ready,

    output logic             enable_posted
);

    localparam logic [2:0] CmdWriteAddress = 3'd0;
    localparam logic [2:0] CmdWriteData = 3'd1;
    localparam logic [2:0] CmdReadAddress = 3'd2;
    localparam logic [2:0] CmdReadEnd = 3'd3;
    localparam logic [2:0] CmdCompletion = 3'd4;

    localparam logic [1:0] OperationMerge = 2'd0;
    localparam logic [1:0] OperationRead = 2'd1;
    localparam logic [1:0] OperationReadEnd = 2'd2;
    localparam logic [1:0] OperationCompletion = 2'd3;

    function automatic logic [5:0] next_line(input logic [5:0] line);
        next_line = line == 6'(LINES - 1) ? 6'd0 : line + 6'd1;
    endfunction

    // write address and half-word pairing
    logic [31:2] current_address;
    logic        address_valid;
    logic        pending_valid;
    logic [31:0] pending_data;
    logic [3:0]  pending_be;

    // operation register
    logic        operation_valid;
    logic [1:0]  operation_kind;
    logic [31:3] operation_address;
    logic [63:0] operation_data;
    logic [7:0]  operation_be;
    logic        operation_empty;
    logic        operation_error;

    // ring of lines
    logic [5:0]  alloc_line;
    logic [5:0]  issue_line;
    logic [5:0]  free_line;
    logic [7:0]  opened_count;
    logic [7:0]  visible_count;
    logic [7:0]  freed_count;
    logic [5:0]  request_line;
    logic [7:0]  requested_count;
    logic [7:0]  unrequested_count;

    // youngest line
    logic        young_open;
    logic [5:0]  young_line;
    logic [31:5] young_address;
    logic [31:0] young_be;
    logic [9:0]  young_age;

    // per-line summary for the write data beats
    logic [3:0]  line_words [LINES];
    logic [LINES-1:0] line_full;

    // write data beats
    logic        beat_active;
    logic [1:0]  beat_word;

    // head decode
    logic        head_write_data;
    logic        flush;
    logic        operation_free;
    logic        makes_operation;
    logic        load_operation;
    logic [1:0]  load_kind;
    logic [31:3] load_address;
    logic [63:0] load_data;
    logic [7:0]  load_be;

    // commit decode
    logic [31:5] operation_line_address;
    logic [1:0]  operation_word;
    logic [7:0]  held_count;
    logic        room;
    logic        young_expired;
    logic        close_now;
    logic        young_live;
    logic        same_line;
    logic        merge_go;
    logic        empty_go;
    logic        opens;
    logic        completion_free;
    logic        read_go;
    logic        completion_go;
    logic        drop_go;
    logic        operation_done;
    logic [5:0]  target_line;
    logic [31:0] word_mask;
    logic [31:0] young_be_next;
    logic [7:0]  word_be_old;
    logic        full_next;
    logic        beat_now;
    logic [1:0]  beat_read_word;
    logic        acknowledged;

    // head of the ordered FIFO
    assign head_write_data = ord_cmd == CmdWriteData;
    assign flush = pending_valid && (preset_seen_h || (ord_valid && !head_write_data));
    assign operation_free = !operation_valid || operation_done;

    always_comb begin
        makes_operation = 1'b0;
        load_kind = OperationMerge;
        load_address = {current_address[31:3]};
        load_data = {ord_data, pending_data};
        load_be = {ord_be, pending_valid ? pending_be : 4'h0};
        if (flush) begin
            makes_operation = 1'b1;
            load_data = {32'h0, pending_data};
            load_be = {4'h0, pending_be};
        end else begin
            case (ord_cmd)
                CmdWriteData: begin
                    makes_operation = address_valid && (current_address[2] || ord_last);
                    if (!current_address[2]) begin
                        load_data = {32'h0, ord_data};
                        load_be = {4'h0, ord_be};
                    end
                end
                CmdReadAddress: begin
                    makes_operation = !preset_seen_h;
                    load_kind = OperationRead;
                    load_data = {32'h0, ord_data};
                end
                CmdReadEnd: begin
                    makes_operation = !preset_seen_h;
                    load_kind = OperationReadEnd;
                    load_data = {32'h0, ord_data};
                end
                CmdCompletion: begin
                    makes_operation = !preset_seen_h;
                    load_kind = OperationCompletion;
                    load_data = {32'h0, ord_data};
                end
                default: begin
                    makes_operation = 1'b0;
                end
            endcase
        end
    end

    assign ord_pop = ord_valid && !flush && (operation_free || !makes_operation);
    assign load_operation = (flush || ord_valid) && makes_operation && operation_free;

    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            current_address <= '0;
            address_valid <= 1'b0;
            pending_valid <= 1'b0;
            pending_data <= '0;
            pending_be <= '0;
        end else begin
            if (flush && operation_free) begin
                pending_valid <= 1'b0;
            end else if (ord_pop) begin
                case (ord_cmd)
                    CmdWriteAddress: begin
                        current_address <= ord_data[31:2];
                        address_valid <= 1'b1;
                    end
                    CmdWriteData: begin
                        if (address_valid) begin
                            current_address <= current_address + 30'd1;
                            if (!current_address[2] && !ord_last) begin
                                pending_valid <= 1'b1;
                                pending_data <= ord_data;
                                pending_be <= ord_be;
                            end else begin
                                pending_valid <= 1'b0;
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // operation register
    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            operation_valid <= 1'b0;
            operation_kind <= OperationMerge;
            operation_address <= '0;
            operation_data <= '0;
            operation_be <= '0;
            operation_empty <= 1'b0;
            operation_error <= 1'b0;
        end else if (operation_free) begin
            operation_valid <= load_operation;
            if (load_operation) begin
                operation_kind <= load_kind;
                operation_address <= load_address;
                operation_data <= load_data;
                operation_be <= load_be;
                operation_empty <= load_be == 8'h00;
                operation_error <= ord_err;
            end
        end
    end

    // commit
    assign operation_line_address = operation_address[31:5];
    assign operation_word = operation_address[4:3];
    assign held_count = opened_count - freed_count;
    assign room = held_count < 8'(LINES);

    assign young_expired = young_age >= {age_limit, 2'b11};
    assign close_now = young_open && (posted_hit[young_line] || young_expired);
    assign young_live = young_open && !close_now;
    assign same_line = young_live && young_address == operation_line_address;

    // A word with no byte enabled carries nothing to write, so it is dropped and opens no line.
    assign empty_go = operation_valid && operation_kind == OperationMerge && operation_empty;
    assign merge_go = operation_valid && operation_kind == OperationMerge && !operation_empty && (same_line || room);
    assign opens = merge_go && !same_line;
    assign completion_free = !completion_valid || completion_ready;
    assign drop_go = operation_valid && operation_kind != OperationMerge && preset_seen_h;
    assign read_go = read_command_valid && read_command_ready;
    assign completion_go = operation_valid && completion_free && !preset_seen_h
                         && operation_kind == OperationCompletion;
    assign operation_done = merge_go || empty_go || read_go || completion_go || drop_go;

    assign target_line = same_line ? young_line : alloc_line;
    assign word_mask = 32'(operation_be) << {operation_word, 3'b000};
    assign young_be_next = same_line ? (young_be | word_mask) : word_mask;
    assign word_be_old = same_line ? young_be[{operation_word, 3'b000} +: 8] : 8'h00;
    assign full_next = &young_be_next;

    // data and byte enables of the merge
    assign data_enable0 = merge_go;
    assign data_address0 = {target_line, operation_word};
    assign data_mask0 = operation_be;
    assign data_write_data0 = operation_data;

    assign be_write = merge_go;
    assign be_write_address = {target_line, operation_word};
    assign be_write_data = word_be_old | operation_be;

    // The tag is written at the edge that opens the line, so the line is pending, and retried
    // against snoop reads, from its first write on.
    assign posted_tag_write = opens;

    // The tag of the free line at alloc_line is loaded at every merge while the ring has room,
    // and only an opening merge sets its valid bit. The wide tag store then needs no line match
    // in its enable. The line is free, and its tag unused, because lines are freed only after
    // their acknowledge has cleared the valid bit.
    assign posted_tag_load = operation_valid && operation_kind == OperationMerge && room;
    assign posted_tag_line = alloc_line;
    assign posted_tag_address = operation_line_address;

    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            young_open <= 1'b0;
            young_line <= '0;
            young_address <= '0;
            young_be <= '0;
            young_age <= '0;
            alloc_line <= '0;
            opened_count <= '0;
        end else begin
            if (young_open) begin
                young_age <= young_age + 10'd1;
            end
            if (merge_go) begin
                young_open <= !full_next;
                young_line <= target_line;
                young_address <= operation_line_address;
                young_be <= young_be_next;
                if (opens) begin
                    young_age <= '0;
                    alloc_line <= next_line(alloc_line);
                    opened_count <= opened_count + 8'd1;
                end
            end else if (close_now || (read_go && operation_kind == OperationRead) || completion_go) begin
                young_open <= 1'b0;
            end
        end
    end

    // A merge always lands on the young line, so its old words are read by young_line, a flop,
    // rather than through the target_line select.
    always_ff @(posedge hclk_posted) begin
        if (merge_go) begin
            line_words[target_line] <= (same_line ? line_words[young_line] : 4'h0) | (4'h1 << operation_word);
            line_full[target_line] <= full_next;
        end
    end

    // merge notice to delayed_read
    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            merge_notice <= 1'b0;
            merge_address <= '0;
            merge_barrier <= '0;
        end else begin
            merge_notice <= merge_go;
            if (merge_go) begin
                merge_address <= operation_line_address;
                merge_barrier <= opened_count + 8'(opens);
            end
        end
    end

    // A read command is handed over straight from the operation register, so no later write can
    // merge before delayed_read has taken it. Its barrier counts every line opened so far.
    assign read_command_valid = operation_valid && !preset_seen_h
                              && (operation_kind == OperationRead || operation_kind == OperationReadEnd);
    assign read_command_end = operation_kind == OperationReadEnd;
    assign read_command_data = operation_data[31:0];
    assign read_command_flags = operation_be[5:4];
    assign read_command_barrier = opened_count;

    // hand-over of completions
    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            completion_valid <= 1'b0;
            completion_data <= '0;
            completion_error <= 1'b0;
            completion_barrier <= '0;
        end else if (preset_seen_h) begin
            completion_valid <= 1'b0;
        end else if (completion_go) begin
            completion_valid <= 1'b1;
            completion_data <= operation_data[31:0];
            completion_error <= operation_error;
            completion_barrier <= opened_count;
        end else if (completion_ready) begin
            completion_valid <= 1'b0;
        end
    end

    // Line requests run one ahead of the acknowledges: sysbus_port keeps the one line write in
    // flight, reissues it after a retry, and takes the next one at its response edge.
    assign acknowledged = write_response && !write_retry;
    assign unrequested_count = opened_count - requested_count;
    assign write_request = unrequested_count > 8'd1 || (unrequested_count == 8'd1 && !young_open);
    assign write_line = request_line;
    assign posted_tag_clear = acknowledged;
    assign posted_clear_line = issue_line;

    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            request_line <= '0;
            requested_count <= '0;
            issue_line <= '0;
            visible_count <= '0;
        end else begin
            if (write_taken) begin
                request_line <= next_line(request_line);
                requested_count <= requested_count + 8'd1;
            end
            if (acknowledged) begin
                issue_line <= next_line(issue_line);
                visible_count <= visible_count + 8'd1;
            end
        end
    end

    // write data beats from the oldest acknowledged line
    assign beat_now = data_grant || beat_active;
    assign beat_read_word = beat_active ? beat_word : 2'd0;

    assign data_enable1 = beat_now;
    assign data_address1 = {free_line, beat_read_word};
    assign be_read = beat_now && !line_full[free_line] && line_words[free_line][beat_read_word];
    assign be_read_address = {free_line, beat_read_word};

    always_ff @(posedge hclk_posted or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            beat_active <= 1'b0;
            beat_word <= '0;
            beat_valid <= 1'b0;
            beat_full <= 1'b0;
            beat_empty <= 1'b0;
            free_line <= '0;
            freed_count <= '0;
        end else begin
            beat_valid <= beat_now;
            beat_full <= line_full[free_line];
            beat_empty <= !line_words[free_line][beat_read_word];
            if (data_grant && !beat_active) begin
                beat_active <= 1'b1;
                beat_word <= 2'd1;
            end else if (beat_active) begin
                beat_word <= beat_word + 2'd1;
                if (beat_word == 2'd3) begin
                    beat_active <= 1'b0;
                    free_line <= next_line(free_line);
                    freed_count <= freed_count + 8'd1;
                end
            end
        end
    end

    assign posted_visible = visible_count;
    assign posted_lines = held_count[6:0];

    // gate enable
    assign enable_posted = ord_valid || operation_valid || young_open || pending_valid && preset_seen_h
                         || write_taken || write_response || data_grant || beat_active || beat_valid
                         || merge_notice || read_command_valid || completion_valid || preset_seen_h;

endmodule
