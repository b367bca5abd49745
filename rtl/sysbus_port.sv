// System bus port: every flop that faces an sb_ pin, the choice of the next address phase
// and the bookkeeping of phases still waiting for sb_mack. A new request is loaded only while at
// most one other phase is unanswered, so the bus never sees more than two. Read data, snoops and
// core requests are only registered here and handed to delayed_read, snoop_tags and outbound.
module sysbus_port (
    input  logic        hclk_free,
    input  logic        hreset_sync_n,

    // master request
    output logic        sb_mreq,
    output logic        sb_mwrite,
    output logic [31:5] sb_maddr,
    output logic [5:0]  sb_mid,
    input  logic        sb_mgnt,
    input  logic        sb_mack,
    input  logic        sb_mretry,

    // master write data
    input  logic        sb_wgnt,
    output logic        sb_wvalid,
    output logic [63:0] sb_wdata,
    output logic [7:0]  sb_wbe,

    // read data
    input  logic        sb_rvalid,
    input  logic [5:0]  sb_rid,
    input  logic [63:0] sb_rdata,

    // snoop
    input  logic        sb_svalid,
    input  logic [31:5] sb_saddr,
    input  logic [1:0]  sb_scmd,
    input  logic [1:0]  sb_ssrc,
    output logic        sb_sretry,

    // target request
    input  logic        sb_treq,
    output logic        sb_tready,
    input  logic        sb_twrite,
    input  logic [31:0] sb_taddr,
    input  logic [63:0] sb_twdata,
    input  logic [7:0]  sb_tbe,
    input  logic [1:0]  sb_tsrc,

    // target completion
    output logic        sb_cvalid,
    output logic [63:0] sb_cdata,
    output logic        sb_cerr,
    output logic [1:0]  sb_cdst,

    // posted line writes
    input  logic        write_request,
    input  logic [5:0]  write_line,
    input  logic [31:5] write_address,
    output logic        write_taken,
    output logic        write_response,
    output logic        write_retry,
    output logic        data_grant,
    input  logic        beat_valid,
    input  logic        beat_full,
    input  logic        beat_empty,
    input  logic [63:0] beat_data,
    input  logic [7:0]  beat_enables,

    // prefetch reads
    input  logic        stream_request,
    input  logic        stream_due,
    input  logic        stream_checked,
    input  logic        stream_hold,
    input  logic [31:5] stream_address,
    input  logic [5:0]  stream_id,
    output logic        stream_taken,
    input  logic        first_request,
    input  logic [31:5] first_address,
    input  logic [5:0]  first_id,
    output logic        first_taken,
    output logic        read_phase,
    output logic [5:0]  read_phase_id,
    output logic        read_response,
    output logic [5:0]  read_response_id,
    output logic        read_retry,
    output logic        fill_valid,
    output logic [5:0]  fill_id,
    output logic [1:0]  fill_beat,
    output logic [63:0] fill_data,

    // snoop to the tags
    output logic        snoop_valid,
    output logic [31:5] snoop_address,
    output logic [1:0]  snoop_command,
    output logic [1:0]  snoop_source,
    input  logic        snoop_retry,

    // core requests to outbound
    output logic        target_valid,
    output logic        target_write,
    output logic [31:3] target_address,
    output logic [63:0] target_data,
    output logic [7:0]  target_enables,
    output logic [1:0]  target_source,
    input  logic        target_room,
    input  logic        completion_out_valid,
    input  logic [63:0] completion_out_data,
    input  logic        completion_out_error,
    input  logic [1:0]  completion_out_destination
);

    localparam int FairnessLimit = 16;

    // A line write waits for the response to the one before it, and the next one must go out
    // at that response edge to keep up with PCI. Each outcome of sb_mack and sb_mretry is
    // therefore decoded from flops in the cycle before, and the pins only pick one of three.
    typedef struct packed {
        logic load;
        logic pick_stream;
        logic pick_write;
        logic pick_first;
        logic from_saved;
        logic write_outstanding;
        logic retry_pending;
    } choice_t;

    logic       granted;
    logic       answered;
    logic [1:0] unanswered;
    logic       head_write;
    logic [5:0] head_id;
    logic       tail_write;
    logic [5:0] tail_id;
    logic       oldest_write;
    logic [5:0] oldest_id;
    logic [1:0] phases_held;
    logic [4:0] fairness_count;
    logic       write_outstanding;
    logic       retry_pending;
    logic [5:0] saved_line;
    logic [31:5] saved_address;

    logic       request_free;
    logic       stream_ready;
    logic       write_ready;
    logic       first_ready;
    logic       first_turn;
    choice_t    choice_none;
    choice_t    choice_ack;
    choice_t    choice_retry;
    choice_t    choice;
    logic       take;

    function automatic choice_t choose(
        input logic       response,
        input logic       retried,
        input logic       free,
        input logic [1:0] held,
        input logic       write_busy,
        input logic       write_retried,
        input logic       oldest_is_write,
        input logic       stream_wanted,
        input logic       write_wanted,
        input logic       first_wanted,
        input logic       first_due
    );
        choice_t result;
        logic room;
        logic write_free;
        logic write_offer;
        logic write_waiting;
        room = free && (response || held <= 2'd1);
        // A retried line write is off the bus, and retry_pending alone keeps it ahead of later
        // lines, so it can be reissued at any later edge when the request flops are busy now.
        result.write_outstanding = write_busy && !(response && oldest_is_write);
        result.retry_pending = write_retried || (response && oldest_is_write && retried);
        write_free = !result.write_outstanding;
        write_offer = write_free && (result.retry_pending || write_wanted);
        // A posted line held back by the line write in flight still outranks first prefetches.
        write_waiting = result.retry_pending || write_wanted;
        result.pick_first = room && first_wanted && (first_due || (!stream_wanted && !write_waiting));
        result.pick_stream = room && stream_wanted && !first_due;
        result.pick_write = room && write_offer && !stream_wanted && !first_due;
        result.load = result.pick_first || result.pick_stream || result.pick_write;
        result.from_saved = result.retry_pending;
        if (result.pick_write) begin
            result.write_outstanding = 1'b1;
            result.retry_pending = 1'b0;
        end
        return result;
    endfunction

    // request order: streaming refills, posted lines, first prefetches
    assign request_free = !sb_mreq || granted;
    assign phases_held = unanswered + 2'(granted) - 2'(answered);
    assign stream_ready = stream_request && !stream_taken && stream_checked && !stream_hold;
    // Neither a posted line nor a first prefetch is loaded while the streaming entry reads out a
    // line, since that line's refill follows a few cycles later and would otherwise wait a whole
    // grant behind it.
    assign write_ready = write_request && !write_taken && !stream_due;
    assign first_ready = first_request && !first_taken && !stream_due;
    assign first_turn = first_ready && fairness_count == 5'(FairnessLimit);

    // Oldest phase without response. The queue pops one edge after sb_mack (answered), and
    // the phase granted at the last edge is pushed at this one, so look past both.
    always_comb begin
        if (unanswered == 2'd0) begin
            oldest_write = sb_mwrite;
            oldest_id = sb_mid;
        end else if (!answered) begin
            oldest_write = head_write;
            oldest_id = head_id;
        end else if (unanswered == 2'd2) begin
            oldest_write = tail_write;
            oldest_id = tail_id;
        end else begin
            oldest_write = sb_mwrite;
            oldest_id = sb_mid;
        end
    end

    always_comb begin
        choice_none = choose(1'b0, 1'b0, request_free, phases_held, write_outstanding, retry_pending,
                             oldest_write, stream_ready, write_ready, first_ready, first_turn);
        choice_ack = choose(1'b1, 1'b0, request_free, phases_held, write_outstanding, retry_pending,
                            oldest_write, stream_ready, write_ready, first_ready, first_turn);
        choice_retry = choose(1'b1, 1'b1, request_free, phases_held, write_outstanding, retry_pending,
                              oldest_write, stream_ready, write_ready, first_ready, first_turn);
        if (!sb_mack) begin
            choice = choice_none;
        end else if (!sb_mretry) begin
            choice = choice_ack;
        end else begin
            choice = choice_retry;
        end
    end

    // request flops
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            sb_mreq <= 1'b0;
            sb_mwrite <= 1'b0;
            sb_maddr <= '0;
            sb_mid <= '0;
            granted <= 1'b0;
            stream_taken <= 1'b0;
            write_taken <= 1'b0;
            first_taken <= 1'b0;
            write_outstanding <= 1'b0;
            retry_pending <= 1'b0;
            saved_line <= '0;
            saved_address <= '0;
        end else begin
            granted <= sb_mreq && sb_mgnt && !granted;
            stream_taken <= choice.pick_stream;
            write_taken <= choice.pick_write && !choice.from_saved;
            first_taken <= choice.pick_first;
            write_outstanding <= choice.write_outstanding;
            retry_pending <= choice.retry_pending;
            if (choice.load) begin
                sb_mreq <= 1'b1;
                sb_mwrite <= choice.pick_write;
                if (choice.pick_stream) begin
                    sb_maddr <= stream_address;
                    sb_mid <= stream_id;
                end else if (choice.pick_write && choice.from_saved) begin
                    sb_maddr <= saved_address;
                    sb_mid <= saved_line;
                end else if (choice.pick_write) begin
                    sb_maddr <= write_address;
                    sb_mid <= write_line;
                end else begin
                    sb_maddr <= first_address;
                    sb_mid <= first_id;
                end
            end else if (granted) begin
                sb_mreq <= 1'b0;
            end
            if (choice.pick_write && !choice.from_saved) begin
                saved_line <= write_line;
                saved_address <= write_address;
            end
        end
    end

    // fairness, counted from the taken pulses
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            fairness_count <= '0;
        end else if (!first_request || first_taken) begin
            fairness_count <= '0;
        end else if (write_taken && fairness_count != 5'(FairnessLimit)) begin
            fairness_count <= fairness_count + 5'd1;
        end
    end

    // phases waiting for sb_mack, oldest at the head
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            answered <= 1'b0;
            unanswered <= '0;
            head_write <= 1'b0;
            head_id <= '0;
            tail_write <= 1'b0;
            tail_id <= '0;
            write_response <= 1'b0;
            write_retry <= 1'b0;
            read_response <= 1'b0;
            read_response_id <= '0;
            read_retry <= 1'b0;
        end else begin
            answered <= sb_mack;
            unanswered <= unanswered + 2'(granted) - 2'(answered);
            if (answered && unanswered == 2'd2) begin
                head_write <= tail_write;
                head_id <= tail_id;
            end else if (granted && (unanswered == 2'd0 || (unanswered == 2'd1 && answered))) begin
                head_write <= sb_mwrite;
                head_id <= sb_mid;
            end
            if (granted) begin
                tail_write <= sb_mwrite;
                tail_id <= sb_mid;
            end
            write_response <= sb_mack && oldest_write;
            write_retry <= sb_mretry;
            read_response <= sb_mack && !oldest_write;
            read_response_id <= oldest_id;
            read_retry <= sb_mretry;
        end
    end

    // read phase, one cycle after the push so that the outbound accept stamp covers core writes taken
    // up to the address phase edge
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            read_phase <= 1'b0;
            read_phase_id <= '0;
        end else begin
            read_phase <= granted && !sb_mwrite;
            read_phase_id <= sb_mid;
        end
    end

    // write data
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            data_grant <= 1'b0;
            sb_wvalid <= 1'b0;
            sb_wdata <= '0;
            sb_wbe <= '0;
        end else begin
            data_grant <= sb_wgnt;
            sb_wvalid <= beat_valid;
            if (beat_valid) begin
                sb_wdata <= beat_data;
                if (beat_full) begin
                    sb_wbe <= 8'hff;
                end else if (beat_empty) begin
                    sb_wbe <= 8'h00;
                end else begin
                    sb_wbe <= beat_enables;
                end
            end
        end
    end

    // read data
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            fill_valid <= 1'b0;
            fill_id <= '0;
            fill_beat <= '0;
            fill_data <= '0;
        end else begin
            fill_valid <= sb_rvalid;
            if (sb_rvalid) begin
                fill_id <= sb_rid;
                fill_data <= sb_rdata;
            end
            if (fill_valid) begin
                fill_beat <= fill_beat + 2'd1;
            end
        end
    end

    // snoop sample and response
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            snoop_valid <= 1'b0;
            snoop_address <= '0;
            snoop_command <= '0;
            snoop_source <= '0;
            sb_sretry <= 1'b0;
        end else begin
            snoop_valid <= sb_svalid;
            snoop_address <= sb_saddr;
            snoop_command <= sb_scmd;
            snoop_source <= sb_ssrc;
            sb_sretry <= snoop_retry;
        end
    end

    // Core requests. The fields load whenever sb_tready is high, so the taken request is the
    // one held, and sb_tready drops for the cycle after a take to give outbound time to decode.
    assign take = sb_treq && sb_tready;

    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            sb_tready <= 1'b0;
            target_valid <= 1'b0;
            target_write <= 1'b0;
            target_address <= '0;
            target_data <= '0;
            target_enables <= '0;
            target_source <= '0;
        end else begin
            sb_tready <= target_room && !take && !(target_valid && !target_write);
            target_valid <= take;
            if (sb_tready) begin
                target_write <= sb_twrite;
                target_address <= sb_taddr[31:3];
                target_data <= sb_twdata;
                target_enables <= sb_tbe;
                target_source <= sb_tsrc;
            end
        end
    end

    // completion
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            sb_cvalid <= 1'b0;
            sb_cdata <= '0;
            sb_cerr <= 1'b0;
            sb_cdst <= '0;
        end else begin
            sb_cvalid <= completion_out_valid;
            if (completion_out_valid) begin
                sb_cdata <= completion_out_data;
                sb_cerr <= completion_out_error;
                sb_cdst <= completion_out_destination;
            end
        end
    end

endmodule
