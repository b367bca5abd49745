// PCI side of the block: the three dual-clock FIFOs, with inbound capture, read-response delivery
// and outbound issue on PCLK. Inbound commands and outbound read completions share the ordered
// FIFO, so a completion stays behind the posted writes taken before it. Response words pass only
// when they belong to the answer to the current RADDR, and a non-posted outbound request waits in a
// one-entry slot that reissues it after a retry while memory writes pass. After a reset of either
// domain both sides clear their crossing state and keep their ready flags low until the link
// handshake has seen each side clear and release.
module pci_port (
    input  logic        hclk_free,
    input  logic        hclk_prefetch,
    input  logic        hclk_outbound,
    input  logic        pclk_free,
    input  logic        hreset_sync_n,
    input  logic        preset_sync_n,
    input  logic        preset_seen_h,
    input  logic        hreset_seen_p,
    input  logic        park_void,

    // PCI inbound commands
    input  logic        pci_in_valid,
    output logic        pci_in_ready,
    output logic        pci_in_stop,
    input  logic [1:0]  pci_in_cmd,
    input  logic [31:0] pci_in_data,
    input  logic [3:0]  pci_in_be,
    input  logic        pci_in_last,

    // PCI inbound read response
    output logic        pci_rd_valid,
    input  logic        pci_rd_ready,
    output logic [1:0]  pci_rd_kind,
    output logic [31:0] pci_rd_data,

    // PCI outbound requests
    output logic        pci_ob_valid,
    input  logic        pci_ob_ready,
    output logic        pci_ob_first,
    output logic        pci_ob_last,
    output logic [3:0]  pci_ob_cmd,
    output logic [31:0] pci_ob_data,
    output logic [3:0]  pci_ob_be,

    // PCI outbound status
    input  logic        pci_oc_valid,
    input  logic        pci_oc_retry,
    input  logic        pci_oc_err,
    input  logic [31:0] pci_oc_data,

    // ordered FIFO read side
    output logic        ord_valid,
    output logic [2:0]  ord_cmd,
    output logic [31:0] ord_data,
    output logic [3:0]  ord_be,
    output logic        ord_last,
    output logic        ord_err,
    input  logic        ord_pop,

    // response FIFO write side
    input  logic        rsp_push,
    input  logic [1:0]  rsp_kind,
    input  logic        rsp_head,
    input  logic [2:0]  rsp_entry,
    input  logic [1:0]  rsp_stream,
    input  logic [31:0] rsp_data,
    output logic [4:0]  rsp_space,

    // outbound FIFO write side
    input  logic        ob_push,
    input  logic        ob_first,
    input  logic        ob_last,
    input  logic [3:0]  ob_cmd,
    input  logic [31:0] ob_data,
    input  logic [3:0]  ob_be,
    input  logic        ob_mark,
    output logic [4:0]  ob_space,
    output logic [7:0]  ob_marks_sent,

    output logic        pclk_ready_h
);

    localparam int DEPTH = 16;

    localparam logic [1:0] IN_WADDR = 2'd0;
    localparam logic [1:0] IN_WDATA = 2'd1;
    localparam logic [1:0] IN_RADDR = 2'd2;
    localparam logic [1:0] IN_REND = 2'd3;

    // ordered FIFO kinds: the inbound commands, then the encodings that carry ord_last and ord_err
    localparam logic [2:0] ORD_WADDR = 3'd0;
    localparam logic [2:0] ORD_WDATA = 3'd1;
    localparam logic [2:0] ORD_COMPL = 3'd4;
    localparam logic [2:0] ORD_WDATA_LAST = 3'd5;
    localparam logic [2:0] ORD_COMPL_ERROR = 3'd6;

    localparam logic [1:0] RD_RETRY = 2'd0;
    localparam logic [1:0] RD_DATA = 2'd1;
    localparam logic [1:0] RD_DATA_LAST = 2'd2;
    localparam logic [1:0] RD_STOP = 2'd3;

    localparam logic [3:0] PCI_MEMORY_WRITE = 4'd7;
    localparam logic [3:0] PCI_MEMORY_READ = 4'd6;
    localparam logic [3:0] PCI_IO_READ = 4'd2;

    // read states
    localparam logic [1:0] READ_IDLE = 2'd0;
    localparam logic [1:0] READ_WAIT = 2'd1;
    localparam logic [1:0] READ_STREAM = 2'd2;
    localparam logic [1:0] READ_DONE = 2'd3;

    // slot states
    localparam logic [2:0] SLOT_EMPTY = 3'd0;
    localparam logic [2:0] SLOT_LOAD = 3'd1;
    localparam logic [2:0] SLOT_READY = 3'd2;
    localparam logic [2:0] SLOT_ISSUE = 3'd3;
    localparam logic [2:0] SLOT_WAIT = 3'd4;

    // link handshake, HCLK side
    logic       hclk_blocked;
    logic [2:0] hclk_settle;
    logic       hclk_echo_high;
    logic       hclk_echo_done;
    logic       hclk_up;
    logic       hclk_linked;
    logic       pclk_blocked_synced;
    logic       pclk_linked_synced;
    logic       draining;
    logic       draining_next;
    logic [2:0] freeze_delay;
    logic       ord_read_freeze;
    logic       ord_read_clear;
    logic       ord_available;

    logic       pclk_blocked;
    logic       pclk_linked;
    logic       pclk_linked_flop;

    // The echo synchronizers keep sampling while their own domain is in reset, so the far side's
    // blocked phase is never missed by a side that is just coming out of reset.
    sync_cell #(.STAGES(3)) pclk_blocked_sync (
        .clock    (hclk_free),
        .reset_n  (1'b1),
        .data_in  (pclk_blocked),
        .data_out (pclk_blocked_synced)
    );

    sync_cell #(.STAGES(2)) pclk_linked_sync (
        .clock    (hclk_free),
        .reset_n  (hreset_sync_n),
        .data_in  (pclk_linked_flop),
        .data_out (pclk_linked_synced)
    );

    // Words already in the ordered FIFO when PCLK resets are still drained, because the posted
    // writes among them were completed on PCI. The drain lasts at least until the write pointer
    // is frozen, and ends before the HCLK side unblocks.
    assign draining_next = (preset_seen_h && (hclk_up || draining)) || (draining && (ord_available || !ord_read_freeze));

    // After a PCLK reset the HCLK side also waits for the PCLK side's blocked flag to rise and
    // fall again, because that flag falls only after the ordered FIFO's write pointer is cleared.
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            hclk_settle <= '1;
            hclk_blocked <= 1'b1;
            draining <= 1'b0;
            freeze_delay <= '0;
            hclk_echo_high <= 1'b0;
            hclk_echo_done <= 1'b0;
        end else begin
            hclk_settle <= {hclk_settle[1:0], preset_seen_h || draining};
            hclk_blocked <= preset_seen_h || draining || (hclk_settle != '0);
            draining <= draining_next;
            freeze_delay <= draining ? {freeze_delay[1:0], 1'b1} : '0;
            if (preset_seen_h) begin
                hclk_echo_high <= 1'b0;
                hclk_echo_done <= 1'b0;
            end else begin
                hclk_echo_high <= hclk_echo_high || pclk_blocked_synced;
                hclk_echo_done <= hclk_echo_done || (hclk_echo_high && !pclk_blocked_synced);
            end
        end
    end

    assign hclk_up = !hclk_blocked && hclk_echo_done;
    assign hclk_linked = hclk_up && !preset_seen_h;
    assign pclk_ready_h = hclk_linked && pclk_linked_synced;

    // link handshake, PCLK side
    logic [2:0] pclk_settle;
    logic       pclk_echo_high;
    logic       pclk_echo_done;
    logic       pclk_up;
    logic       hclk_blocked_synced;

    sync_cell #(.STAGES(3)) hclk_blocked_sync (
        .clock    (pclk_free),
        .reset_n  (1'b1),
        .data_in  (hclk_blocked),
        .data_out (hclk_blocked_synced)
    );

    // The blocked flag stays high until the HCLK side has been seen blocked, which it is from
    // before it freezes the ordered FIFO's write pointer. Only then is that pointer cleared.
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            pclk_settle <= '1;
            pclk_blocked <= 1'b1;
            pclk_echo_high <= 1'b0;
            pclk_echo_done <= 1'b0;
        end else begin
            pclk_settle <= {pclk_settle[1:0], hreset_seen_p || !pclk_echo_high};
            pclk_blocked <= hreset_seen_p || !pclk_echo_high || (pclk_settle != '0);
            pclk_echo_high <= pclk_echo_high || hclk_blocked_synced;
            pclk_echo_done <= pclk_echo_done || (pclk_echo_high && !hclk_blocked_synced);
        end
    end

    assign pclk_up = !pclk_blocked && pclk_echo_done;
    assign pclk_linked = pclk_up && !hreset_seen_p;

    // The link state crosses to HCLK from a flop of its own, because the gate above can
    // glitch when two of its inputs change on the same PCLK edge.
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            pclk_linked_flop <= 1'b0;
        end else begin
            pclk_linked_flop <= pclk_linked;
        end
    end

    // ordered FIFO, PCLK to HCLK
    logic        ord_push;
    logic [38:0] ord_push_word;
    logic [4:0]  ord_free;
    logic        ord_advance;
    logic [38:0] ord_head;
    logic [2:0]  ord_head_kind;
    logic        ord_head_usable;
    logic        ord_head_dropped;

    dual_clock_fifo #(.WIDTH(39), .ADDRESS(4), .HOLD(1'b1)) ordered_fifo (
        .write_clock      (pclk_free),
        .write_free_clock (pclk_free),
        .write_reset_n    (preset_sync_n),
        .write_clear      (!pclk_linked && pclk_echo_high),
        .write_enable     (ord_push),
        .write_data       (ord_push_word),
        .write_free       (ord_free),
        .read_clock       (hclk_free),
        .read_reset_n     (hreset_sync_n),
        .read_clear       (ord_read_clear),
        .read_freeze      (ord_read_freeze),
        .read_enable      (ord_advance),
        .read_skip        (1'b0),
        .read_available   (ord_available),
        .read_data        (ord_head)
    );

    // read side
    // A PCLK reset leaves the write pointer alone until the PCLK side has seen HCLK blocked. We
    // freeze our view of it at the fourth edge after preset_seen_h rises, once every push made
    // up to an HCLK cycle after the catcher caught the reset has come through the synchronizer,
    // and at least four edges before the cleared pointer can.
    assign ord_read_freeze = freeze_delay[2];
    assign ord_read_clear = !(hclk_up || draining);
    assign ord_head_kind = ord_head[38:36];
    assign ord_head_usable = ord_available && (hclk_up || draining);

    // Only writes are drained after a PCLK reset. Reads and completions in the FIFO belong to
    // transactions that the reset has already ended on both sides.
    assign ord_head_dropped = (preset_seen_h || draining) && (ord_head_kind != ORD_WADDR) && (ord_head_kind != ORD_WDATA) && (ord_head_kind != ORD_WDATA_LAST);

    // The head word goes to the HCLK units straight from the storage flops, without an output
    // register, to keep a cycle off the read-request latency. A word is written well before its
    // pointer is seen here and stays until it is read, so these paths get one HCLK period.
    assign ord_valid = ord_head_usable && !ord_head_dropped;
    assign ord_advance = ord_head_usable && (ord_pop || ord_head_dropped);
    assign ord_data = ord_head[35:4];
    assign ord_be = ord_head[3:0];
    assign ord_last = ord_head_kind == ORD_WDATA_LAST;
    assign ord_err = ord_head_kind == ORD_COMPL_ERROR;

    always_comb begin
        case (ord_head_kind)
            ORD_WDATA_LAST: ord_cmd = ORD_WDATA;
            ORD_COMPL_ERROR: ord_cmd = ORD_COMPL;
            default: ord_cmd = ord_head_kind;
        endcase
    end

    // response FIFO, HCLK to PCLK
    logic [4:0]  rsp_free;
    logic        rsp_available;
    logic        rsp_advance;
    logic        rsp_skip;
    logic [39:0] rsp_head_word;

    dual_clock_fifo #(.WIDTH(40), .ADDRESS(4), .SKIP(1'b1)) response_fifo (
        .write_clock      (hclk_prefetch),
        .write_free_clock (hclk_free),
        .write_reset_n    (hreset_sync_n),
        .write_clear      (!hclk_linked),
        .write_enable     (rsp_push),
        .write_data       ({rsp_kind, rsp_head, rsp_entry, rsp_stream, rsp_data}),
        .write_free       (rsp_free),
        .read_clock       (pclk_free),
        .read_reset_n     (preset_sync_n),
        .read_clear       (!pclk_linked),
        .read_freeze      (1'b0),
        .read_enable      (rsp_advance),
        .read_skip        (rsp_skip),
        .read_available   (rsp_available),
        .read_data        (rsp_head_word)
    );

    // Pushes are dropped while the link is down, so the space reads as empty to let the
    // producers discard their words without waiting.
    assign rsp_space = hclk_linked ? rsp_free : 5'(DEPTH);

    // outbound FIFO, HCLK to PCLK
    logic [4:0]  ob_free;
    logic        ob_available;
    logic        ob_advance;
    logic [39:0] ob_head_word;
    logic [1:0]  ob_push_tag;
    logic [4:0]  marks_gray;
    logic [4:0]  marks_binary;
    logic [4:0]  marks_binary_next;
    logic [4:0]  marks_sent_synced;
    logic [4:0]  marks_seen_next;
    logic [4:0]  marks_seen;
    logic [4:0]  marks_delta;

    // Address words keep cmd bits 2 and 0 (the four commands are 7, 6, 3 and 2), data words
    // keep the mark in the same two bits.
    assign ob_push_tag = ob_first ? {ob_cmd[2], ob_cmd[0]} : {1'b0, ob_mark};

    dual_clock_fifo #(.WIDTH(40), .ADDRESS(4)) outbound_fifo (
        .write_clock      (hclk_outbound),
        .write_free_clock (hclk_free),
        .write_reset_n    (hreset_sync_n),
        .write_clear      (!hclk_linked),
        .write_enable     (ob_push),
        .write_data       ({ob_first, ob_last, ob_push_tag, ob_data, ob_be}),
        .write_free       (ob_free),
        .read_clock       (pclk_free),
        .read_reset_n     (preset_sync_n),
        .read_clear       (!pclk_linked),
        .read_freeze      (1'b0),
        .read_enable      (ob_advance),
        .read_skip        (1'b0),
        .read_available   (ob_available),
        .read_data        (ob_head_word)
    );

    assign ob_space = hclk_linked ? ob_free : 5'(DEPTH);

    // marked words sent, counted on PCLK in Gray code
    sync_cell #(.STAGES(3), .WIDTH(5)) marks_sent_sync (
        .clock    (hclk_free),
        .reset_n  (hreset_sync_n),
        .data_in  (marks_gray),
        .data_out (marks_sent_synced)
    );

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            marks_seen_next[i] = ^(marks_sent_synced >> i);
        end
    end

    assign marks_delta = marks_seen_next - marks_seen;

    // Only marks taken on PCI while the link is up are counted. A PCLK reset clears the PCLK
    // count, and outbound holds its drain count at the accept count until the link is back.
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            marks_seen <= '0;
            ob_marks_sent <= '0;
        end else begin
            marks_seen <= marks_seen_next;
            if (hclk_linked) begin
                ob_marks_sent <= ob_marks_sent + 8'(marks_delta);
            end
        end
    end

    // inbound commands, PCLK side
    logic        in_take;
    logic        in_valid;
    logic [1:0]  in_cmd;
    logic [31:0] in_data;
    logic [3:0]  in_be;
    logic        in_last;
    logic        in_waddr;
    logic        in_wdata;
    logic        in_raddr;
    logic        in_rend;
    logic        burst_open;
    logic        burst_open_next;
    logic        discard_writes;
    logic        stop_end;
    logic        stop_set;
    logic        in_push;
    logic        rend_forward;

    logic [1:0]  read_state;
    logic        read_orphan;
    logic        read_abort;
    logic        abort;
    logic [15:0] taken_count;
    logic [15:0] taken_count_next;
    logic        data_taken;

    logic        compl_pending;
    logic        oc_valid;
    logic        oc_retry;
    logic        oc_err;
    logic [31:0] oc_data;
    logic [3:0]  slot_address_be;
    logic [3:0]  compl_wait;
    logic        compl_push;
    logic        compl_force;
    logic [4:0]  ord_committed;
    logic        rend_push;
    logic        rend_owed;
    logic        rend_owed_next;
    logic        answer_owed;
    logic        answer_owed_next;
    logic        read_local;
    logic [3:0]  read_wait;
    logic        read_late;
    logic        abandon_push;
    logic        abandon_owed;
    logic        abandon_owed_next;
    logic        park_open;
    logic        park_open_next;
    logic        parked;
    logic        parked_next;
    logic        park_spoil;
    logic        park_void_synced;
    logic        park_end;
    logic        park_serve;
    logic        park_now;
    logic        owed_take;
    logic        owed_drop;
    logic        owed_dropped;
    logic [31:0] late_address;
    logic [31:2] write_word;
    logic [31:5] write_distance;

    assign in_take = pci_in_valid && pci_in_ready;

    // A command goes into the ordered FIFO at the edge that takes it, with no input flop in
    // between, so a command taken just before a PCLK reset is already in the FIFO when the
    // reset clears this side.
    assign in_valid = in_take;
    assign in_cmd = pci_in_cmd;
    assign in_data = pci_in_data;
    assign in_be = pci_in_be;
    assign in_last = pci_in_last;

    assign in_waddr = in_valid && (in_cmd == IN_WADDR);
    assign in_wdata = in_valid && (in_cmd == IN_WDATA);
    assign in_raddr = in_valid && (in_cmd == IN_RADDR);
    assign in_rend = in_valid && (in_cmd == IN_REND);

    // write burst tracking
    always_comb begin
        burst_open_next = burst_open;
        if (in_waddr) begin
            burst_open_next = 1'b1;
        end else if (in_raddr || (in_wdata && in_last)) begin
            burst_open_next = 1'b0;
        end
    end

    // A burst open across an HCLK reset is disconnected, and its data is dropped up to the next
    // address command. The stop flag falls at the edge that takes that command.
    assign stop_set = !pclk_linked && burst_open_next;
    assign stop_end = in_take && ((pci_in_cmd == IN_WADDR) || (pci_in_cmd == IN_RADDR) || ((pci_in_cmd == IN_WDATA) && pci_in_last));

    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            burst_open <= 1'b0;
            discard_writes <= 1'b0;
            pci_in_stop <= 1'b0;
        end else begin
            burst_open <= burst_open_next;
            if (in_waddr || in_raddr) begin
                discard_writes <= stop_set;
            end else if (stop_set) begin
                discard_writes <= 1'b1;
            end
            pci_in_stop <= stop_set || (pci_in_stop && !stop_end);
        end
    end

    // A REND goes to HCLK only for a stream that HCLK itself started. A RADDR taken while a late
    // answer is owed or parked gets RETRY here, and goes on marked so that HCLK counts it as a
    // repeat and answers nothing. The repeat that takes a parked stream goes on marked as its
    // resume.
    assign rend_forward = ((read_state == READ_STREAM) || (read_state == READ_DONE)) && !read_orphan && !read_abort;

    assign in_push = pclk_linked && in_valid && !(in_wdata && discard_writes) && !(in_rend && !rend_forward);
    assign rend_push = pclk_linked && rend_owed && !in_push && (ord_free != '0);
    assign abandon_push = pclk_linked && abandon_owed && !rend_owed && !in_push && (ord_free != '0);
    assign compl_push = pclk_linked && compl_pending && !in_push && !rend_owed && !abandon_owed
                      && (ord_free > 5'(pci_in_ready));
    assign ord_committed = 5'(ord_push);
    assign ord_push = in_push || rend_push || abandon_push || compl_push;

    always_comb begin
        if (in_push) begin
            ord_push_word = {1'b0, in_cmd, in_data, in_be};
            if (in_wdata && in_last) begin
                ord_push_word[38:36] = ORD_WDATA_LAST;
            end
            if (in_raddr) begin
                ord_push_word[3:0] = {2'b00, park_serve, (answer_owed || parked) && !park_serve};
            end
            if (in_rend) begin
                ord_push_word[35:0] = {16'd0, taken_count_next, 4'd0};
            end
        end else if (rend_owed) begin
            ord_push_word = {1'b0, IN_REND, 32'd0, 4'd1};
        end else if (abandon_owed) begin
            ord_push_word = {1'b0, IN_REND, 32'd0, 4'd2};
        end else begin
            ord_push_word = {oc_err ? ORD_COMPL_ERROR : ORD_COMPL, oc_data, slot_address_be};
        end
    end

    // A completion takes a cycle with no inbound push. During a long burst it gets one by holding
    // pci_in_ready low for one cycle, 16 cycles after its pci_oc_valid (compl_pending rises two
    // cycles after it). The count wraps, so a completion still waiting gets another cycle later.
    assign compl_force = compl_pending && (compl_wait == 4'd13);

    // Ready looks one push ahead: after this cycle's push, one word is left for a take under the
    // new ready and one for a completion or an owed REND, which fill a cycle without a take.
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            pci_in_ready <= 1'b0;
            compl_wait <= '0;
        end else begin
            pci_in_ready <= pclk_up && !hreset_seen_p && (ord_free >= ord_committed + 5'd2) && !compl_force
                          && !rend_owed_next && !abandon_owed_next;
            if (!compl_pending || compl_push) begin
                compl_wait <= '0;
            end else begin
                compl_wait <= compl_wait + 1'b1;
            end
        end
    end

    // read response delivery, PCLK side
    logic [1:0]  rsp_word_kind;
    logic        rsp_word_head;
    logic [2:0]  rsp_word_entry;
    logic [1:0]  rsp_word_stream;
    logic [31:0] rsp_word_data;
    logic [2:0]  stream_entry;
    logic [1:0]  stream_count;
    logic        rd_take;
    logic        rd_room;
    logic        rd_flush;
    logic        rd_produce;
    logic [1:0]  rd_produce_kind;
    logic [31:0] rd_produce_data;
    logic        rd_hold_valid;
    logic [1:0]  rd_hold_kind;
    logic [31:0] rd_hold_data;
    logic [1:0]  read_state_next;
    logic        latch_stream;
    logic        stream_match;
    logic        owe;

    assign rsp_word_kind = rsp_head_word[39:38];
    assign rsp_word_head = rsp_head_word[37];
    assign rsp_word_entry = rsp_head_word[36:34];
    assign rsp_word_stream = rsp_head_word[33:32];
    assign rsp_word_data = rsp_head_word[31:0];

    assign rd_take = pci_rd_valid && pci_rd_ready;

    // Takes are counted a cycle late to keep pci_rd_ready off the adder, and the REND word adds
    // the last one itself.
    assign taken_count_next = taken_count + 16'(data_taken);
    assign rd_room = !rd_hold_valid;
    assign rd_flush = in_rend && ((read_state == READ_STREAM) || (read_state == READ_DONE));
    assign stream_match = !rsp_word_head && (rsp_word_entry == stream_entry) && (rsp_word_stream == stream_count);

    // An HCLK reset ends the current read with a local RETRY or STOP. The word waits for room in
    // the output flops, which may come only after the link is back.
    assign abort = !pclk_linked || read_abort;

    // A RADDR still unanswered in the 15th cycle after the edge that took it gets a RETRY of our
    // own, so its first word meets the PCI initial latency whatever waits ahead of it. A late mark
    // goes behind the RADDR, and HCLK still answers it later. A RETRY answer is dropped. A stream
    // is parked at the head of the response FIFO, HCLK stops it at the mark, and the device's
    // next RADDR to the same address takes it at once. A write taken meanwhile into the first
    // four lines of the stream, or a void from HCLK (snoop or discard timer), drops the park with
    // a void REND, and HCLK then fetches the read again or frees its entry. Writes to lines
    // further on reach HCLK ahead of the resume and invalidate them there.
    assign read_late = read_wait >= 4'd14;

    sync_cell #(.STAGES(2)) park_void_sync (
        .clock    (pclk_free),
        .reset_n  (preset_sync_n),
        .data_in  (park_void),
        .data_out (park_void_synced)
    );

    assign write_distance = write_word[31:5] - late_address[31:5];
    assign park_spoil = park_open && in_wdata && (write_distance < 27'd4);
    assign park_serve = in_raddr && parked && (in_data == late_address) && !park_void_synced;
    assign park_end = parked && !park_serve && (park_spoil || park_void_synced);
    assign owed_take = answer_owed && rsp_available;
    assign park_now = owed_take && rsp_word_head && (rsp_word_kind != RD_RETRY) && park_open && !park_spoil && !abort;
    assign owed_drop = owed_take && !park_now;

    // filter and state
    always_comb begin
        read_state_next = read_state;
        rd_produce = 1'b0;
        rd_produce_kind = rsp_word_kind;
        rd_produce_data = rsp_word_data;
        rsp_advance = 1'b0;
        rsp_skip = 1'b0;
        latch_stream = park_now;
        owe = 1'b0;
        if (in_raddr) begin
            read_state_next = READ_WAIT;
        end else if (in_rend) begin
            if ((read_state == READ_STREAM) || (read_state == READ_DONE)) begin
                read_state_next = READ_IDLE;
            end
        end else begin
            case (read_state)
                READ_WAIT: begin
                    if (abort || read_local || (read_late && !(rsp_available && rsp_word_head))) begin
                        rd_produce = rd_room;
                        rd_produce_kind = RD_RETRY;
                        rd_produce_data = '0;
                        rsp_advance = owed_drop;
                        if (rd_room) begin
                            read_state_next = READ_IDLE;
                            owe = !abort && !read_local;
                        end
                    end else if (rsp_available && !rsp_word_head) begin
                        rsp_advance = 1'b1;
                    end else if (rsp_available && rd_room) begin
                        rd_produce = 1'b1;
                        rsp_advance = 1'b1;
                        latch_stream = 1'b1;
                        case (rsp_word_kind)
                            RD_RETRY: read_state_next = READ_IDLE;
                            RD_DATA: read_state_next = READ_STREAM;
                            default: read_state_next = READ_DONE;
                        endcase
                    end
                end
                READ_STREAM: begin
                    if (abort) begin
                        rd_produce = rd_room;
                        rd_produce_kind = RD_STOP;
                        rd_produce_data = '0;
                        if (rd_room) begin
                            read_state_next = READ_DONE;
                        end
                    end else if (rsp_available && !stream_match) begin
                        rsp_advance = 1'b1;
                    end else if (rsp_available && rd_room) begin
                        rd_produce = 1'b1;
                        rsp_advance = 1'b1;
                        if (rsp_word_kind != RD_DATA) begin
                            read_state_next = READ_DONE;
                        end
                    end
                end
                // Between streams every word is left over from the last one. We drop them all at
                // once, or a short stream's leftovers would delay the next RADDR's first word.
                default: begin
                    rsp_advance = owed_drop;
                    rsp_skip = !answer_owed && !parked;
                end
            endcase
        end
    end

    // late answers owed by HCLK, and the parked stream
    assign owed_dropped = answer_owed && rsp_advance && rsp_word_head;
    assign answer_owed_next = pclk_linked && ((answer_owed && !owed_dropped && !park_now) || owe);
    assign rend_owed_next = pclk_linked && ((rend_owed && !rend_push) || owe);
    assign parked_next = pclk_linked && ((parked && !park_serve && !park_end) || park_now);
    assign park_open_next = pclk_linked && ((park_open && !park_spoil && !park_serve && !park_end && !owed_dropped) || owe);
    assign abandon_owed_next = pclk_linked && ((abandon_owed && !abandon_push) || park_end
                                               || (owed_dropped && (rsp_word_kind != RD_RETRY)));

    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            read_state <= READ_IDLE;
            read_orphan <= 1'b0;
            read_abort <= 1'b0;
            read_local <= 1'b0;
            read_wait <= '0;
            answer_owed <= 1'b0;
            rend_owed <= 1'b0;
            abandon_owed <= 1'b0;
            park_open <= 1'b0;
            parked <= 1'b0;
            data_taken <= 1'b0;
            taken_count <= '0;
            stream_entry <= '0;
            stream_count <= '0;
        end else begin
            read_state <= read_state_next;
            if (in_raddr || in_rend) begin
                read_orphan <= 1'b0;
            end else if (abort && (read_state_next == READ_DONE)) begin
                read_orphan <= 1'b1;
            end
            if (in_raddr || in_rend) begin
                read_abort <= 1'b0;
            end else begin
                read_abort <= abort && ((read_state == READ_WAIT) || (read_state == READ_STREAM)) && !rd_room;
            end
            data_taken <= rd_take && ((pci_rd_kind == RD_DATA) || (pci_rd_kind == RD_DATA_LAST));
            if (in_raddr) begin
                taken_count <= '0;
                read_local <= (answer_owed || parked) && !park_serve;
                read_wait <= '0;
            end else begin
                taken_count <= taken_count_next;
                if ((read_state == READ_WAIT) && !read_late) begin
                    read_wait <= read_wait + 1'b1;
                end
            end
            answer_owed <= answer_owed_next;
            rend_owed <= rend_owed_next;
            abandon_owed <= abandon_owed_next;
            park_open <= park_open_next;
            parked <= parked_next;
            if (latch_stream) begin
                stream_entry <= rsp_word_entry;
                stream_count <= rsp_word_stream;
            end
        end
    end

    // address of the RADDR that may be parked, and of each write phase
    always_ff @(posedge pclk_free) begin
        if (in_raddr && !answer_owed && !parked)
            late_address <= in_data;
        if (in_waddr)
            write_word <= in_data[31:2];
        else if (in_wdata)
            write_word <= write_word + 30'd1;
    end

    // output flop with a one-word skid, so pci_rd_ready only steers flops
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            pci_rd_valid <= 1'b0;
            pci_rd_kind <= '0;
            pci_rd_data <= '0;
            rd_hold_valid <= 1'b0;
        end else if (rd_flush) begin
            pci_rd_valid <= 1'b0;
            rd_hold_valid <= 1'b0;
        end else if (!pci_rd_valid || pci_rd_ready) begin
            if (rd_hold_valid) begin
                pci_rd_valid <= 1'b1;
                pci_rd_kind <= rd_hold_kind;
                pci_rd_data <= rd_hold_data;
                rd_hold_valid <= 1'b0;
            end else begin
                pci_rd_valid <= rd_produce;
                if (rd_produce) begin
                    pci_rd_kind <= rd_produce_kind;
                    pci_rd_data <= rd_produce_data;
                end
            end
        end else if (rd_produce) begin
            rd_hold_valid <= 1'b1;
        end
    end

    always_ff @(posedge pclk_free) begin
        if (rd_produce && pci_rd_valid && !pci_rd_ready) begin
            rd_hold_kind <= rd_produce_kind;
            rd_hold_data <= rd_produce_data;
        end
    end

    // outbound issue, PCLK side
    logic        ob_word_first;
    logic        ob_word_last;
    logic [3:0]  ob_word_cmd;
    logic [31:0] ob_word_data;
    logic [3:0]  ob_word_be;
    logic        ob_word_mark;
    logic        ob_take;
    logic        ob_room;
    logic        ob_produce;
    logic        ob_produce_first;
    logic        ob_produce_last;
    logic [3:0]  ob_produce_cmd;
    logic [31:0] ob_produce_data;
    logic [3:0]  ob_produce_be;
    logic        ob_produce_mark;
    logic        ob_produce_slot;
    logic        ob_out_mark;
    logic        ob_out_slot;
    logic        ob_hold_valid;
    logic        ob_hold_first;
    logic        ob_hold_last;
    logic [3:0]  ob_hold_cmd;
    logic [31:0] ob_hold_data;
    logic [3:0]  ob_hold_be;
    logic        ob_hold_mark;
    logic        ob_hold_slot;
    logic        fifo_burst;
    logic        fifo_burst_next;
    logic        write_open;
    logic        write_open_next;

    logic [2:0]  slot_state;
    logic [2:0]  slot_state_next;
    logic [3:0]  slot_cmd;
    logic [31:0] slot_address;
    logic [31:0] slot_data;
    logic [3:0]  slot_data_be;
    logic        slot_write;
    logic        slot_started;
    logic        slot_discard;
    logic        slot_load_address;
    logic        slot_load_data;
    logic        slot_is_read;

    assign ob_word_first = ob_head_word[39];
    assign ob_word_last = ob_head_word[38];
    assign ob_word_cmd = {1'b0, ob_head_word[37], 1'b1, ob_head_word[36]};
    assign ob_word_data = ob_head_word[35:4];
    assign ob_word_be = ob_head_word[3:0];
    assign ob_word_mark = !ob_word_first && ob_head_word[36];

    assign ob_take = pci_ob_valid && pci_ob_ready;
    assign ob_room = !ob_hold_valid && pclk_linked;
    assign slot_is_read = (slot_cmd == PCI_MEMORY_READ) || (slot_cmd == PCI_IO_READ);

    // issue order: the rest of a started memory write, the slot, then the FIFO head
    always_comb begin
        ob_produce = 1'b0;
        ob_produce_first = ob_word_first;
        ob_produce_last = ob_word_last;
        ob_produce_cmd = ob_word_cmd;
        ob_produce_data = ob_word_data;
        ob_produce_be = ob_word_be;
        ob_produce_mark = ob_word_mark;
        ob_produce_slot = 1'b0;
        ob_advance = 1'b0;
        fifo_burst_next = fifo_burst;
        slot_load_address = 1'b0;
        slot_load_data = 1'b0;
        slot_state_next = slot_state;
        if (fifo_burst) begin
            if (ob_room && ob_available) begin
                ob_produce = 1'b1;
                ob_advance = 1'b1;
                fifo_burst_next = !ob_word_last;
            end
        end else if (slot_state == SLOT_ISSUE) begin
            if (ob_room) begin
                ob_produce = 1'b1;
                ob_produce_first = 1'b0;
                ob_produce_last = 1'b1;
                ob_produce_cmd = slot_cmd;
                ob_produce_data = slot_data;
                ob_produce_be = slot_data_be;
                ob_produce_mark = 1'b0;
                ob_produce_slot = 1'b1;
                slot_state_next = SLOT_WAIT;
            end
        end else if (slot_state == SLOT_READY) begin
            if (ob_room) begin
                ob_produce = 1'b1;
                ob_produce_first = 1'b1;
                ob_produce_last = !slot_write;
                ob_produce_cmd = slot_cmd;
                ob_produce_data = slot_address;
                ob_produce_be = slot_address_be;
                ob_produce_mark = 1'b0;
                ob_produce_slot = 1'b1;
                slot_state_next = slot_write ? SLOT_ISSUE : SLOT_WAIT;
            end
        end else if (ob_available && pclk_linked) begin
            if (ob_word_first && (ob_word_cmd == PCI_MEMORY_WRITE)) begin
                if (ob_room) begin
                    ob_produce = 1'b1;
                    ob_advance = 1'b1;
                    fifo_burst_next = !ob_word_last;
                end
            end else if (ob_word_first) begin
                if ((slot_state == SLOT_EMPTY) && !compl_pending) begin
                    ob_advance = 1'b1;
                    slot_load_address = 1'b1;
                    slot_state_next = ob_word_last ? SLOT_READY : SLOT_LOAD;
                end
            end else if (slot_state == SLOT_LOAD) begin
                ob_advance = 1'b1;
                slot_load_data = 1'b1;
                slot_state_next = SLOT_READY;
            end else begin
                ob_advance = 1'b1;
            end
        end
    end

    // status input flops
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            oc_valid <= 1'b0;
        end else begin
            oc_valid <= pci_oc_valid;
        end
    end

    // The status flops hold their value until the next status, so a completion waiting for its
    // push into the ordered FIFO is read from them.
    always_ff @(posedge pclk_free) begin
        if (pci_oc_valid) begin
            oc_retry <= pci_oc_retry;
            oc_err <= pci_oc_err;
            oc_data <= pci_oc_data;
        end
    end

    // slot
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            slot_state <= SLOT_EMPTY;
            slot_started <= 1'b0;
            slot_discard <= 1'b0;
            compl_pending <= 1'b0;
        end else if (!pclk_linked) begin
            // Only a transaction that PCI has started will report status, and that status
            // belongs to nobody now.
            if (slot_started || (ob_take && ob_out_slot && pci_ob_first)) begin
                slot_state <= SLOT_WAIT;
                slot_started <= 1'b1;
                slot_discard <= 1'b1;
            end else begin
                slot_state <= SLOT_EMPTY;
                slot_discard <= 1'b0;
            end
            if (oc_valid && (slot_state == SLOT_WAIT)) begin
                slot_state <= SLOT_EMPTY;
                slot_started <= 1'b0;
                slot_discard <= 1'b0;
            end
            compl_pending <= 1'b0;
        end else begin
            slot_state <= slot_state_next;
            if (ob_take && ob_out_slot && pci_ob_first) begin
                slot_started <= 1'b1;
            end
            if (compl_push) begin
                compl_pending <= 1'b0;
            end
            if (oc_valid && (slot_state == SLOT_WAIT)) begin
                slot_started <= 1'b0;
                slot_discard <= 1'b0;
                if (oc_retry && !slot_discard) begin
                    slot_state <= SLOT_READY;
                end else begin
                    slot_state <= SLOT_EMPTY;
                    compl_pending <= slot_is_read && !slot_discard;
                end
            end
        end
    end

    always_ff @(posedge pclk_free) begin
        if (slot_load_address) begin
            slot_cmd <= ob_word_cmd;
            slot_address <= ob_word_data;
            slot_address_be <= ob_word_be;
            slot_write <= !ob_word_last;
        end
        if (slot_load_data) begin
            slot_data <= ob_word_data;
            slot_data_be <= ob_word_be;
        end
    end

    // write transaction open on PCI
    always_comb begin
        write_open_next = write_open;
        if (ob_take) begin
            write_open_next = !pci_ob_last && (write_open || pci_ob_first);
        end
    end

    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            write_open <= 1'b0;
            fifo_burst <= 1'b0;
        end else begin
            write_open <= write_open_next;
            fifo_burst <= pclk_linked && fifo_burst_next;
        end
    end

    // Output flop with a one-word skid. After an HCLK reset, words not yet taken are replaced:
    // a write that PCI has started gets one data word with no byte enabled as its last.
    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            pci_ob_valid <= 1'b0;
            pci_ob_first <= 1'b0;
            pci_ob_last <= 1'b0;
            pci_ob_cmd <= '0;
            pci_ob_data <= '0;
            pci_ob_be <= '0;
            ob_out_mark <= 1'b0;
            ob_out_slot <= 1'b0;
            ob_hold_valid <= 1'b0;
        end else if (!pclk_linked) begin
            pci_ob_valid <= write_open_next;
            pci_ob_first <= 1'b0;
            pci_ob_last <= 1'b1;
            pci_ob_cmd <= '0;
            pci_ob_data <= '0;
            pci_ob_be <= '0;
            ob_out_mark <= 1'b0;
            ob_out_slot <= 1'b0;
            ob_hold_valid <= 1'b0;
        end else if (!pci_ob_valid || pci_ob_ready) begin
            if (ob_hold_valid) begin
                pci_ob_valid <= 1'b1;
                pci_ob_first <= ob_hold_first;
                pci_ob_last <= ob_hold_last;
                pci_ob_cmd <= ob_hold_cmd;
                pci_ob_data <= ob_hold_data;
                pci_ob_be <= ob_hold_be;
                ob_out_mark <= ob_hold_mark;
                ob_out_slot <= ob_hold_slot;
                ob_hold_valid <= 1'b0;
            end else begin
                pci_ob_valid <= ob_produce;
                if (ob_produce) begin
                    pci_ob_first <= ob_produce_first;
                    pci_ob_last <= ob_produce_last;
                    pci_ob_cmd <= ob_produce_cmd;
                    pci_ob_data <= ob_produce_data;
                    pci_ob_be <= ob_produce_be;
                    ob_out_mark <= ob_produce_mark;
                    ob_out_slot <= ob_produce_slot;
                end
            end
        end else if (ob_produce) begin
            ob_hold_valid <= 1'b1;
        end
    end

    always_ff @(posedge pclk_free) begin
        if (ob_produce && pci_ob_valid && !pci_ob_ready) begin
            ob_hold_first <= ob_produce_first;
            ob_hold_last <= ob_produce_last;
            ob_hold_cmd <= ob_produce_cmd;
            ob_hold_data <= ob_produce_data;
            ob_hold_be <= ob_produce_be;
            ob_hold_mark <= ob_produce_mark;
            ob_hold_slot <= ob_produce_slot;
        end
    end

    // marked words taken
    always_comb begin
        marks_binary_next = marks_binary + 1'b1;
    end

    always_ff @(posedge pclk_free or negedge preset_sync_n) begin
        if (!preset_sync_n) begin
            marks_binary <= '0;
            marks_gray <= '0;
        end else if (ob_take && ob_out_mark) begin
            marks_binary <= marks_binary_next;
            marks_gray <= marks_binary_next ^ (marks_binary_next >> 1);
        end
    end

    // invariants
    always @(posedge pclk_free) begin
        if (preset_sync_n) begin
            one_non_posted_in_flight: assert (!(ob_produce && ob_produce_first && !ob_produce_slot && (ob_produce_cmd != PCI_MEMORY_WRITE)));
            slot_words_outside_bursts: assert (!(ob_produce && ob_produce_slot && fifo_burst));
            completion_only_when_empty: assert (!(slot_load_address && compl_pending));
            response_skid_in_order: assert (!(rd_produce && rd_hold_valid));
        end
    end

endmodule
