// Dual-clock FIFO with Gray pointers, storage in flops.
// The storage is written on write_clock, which may be a gated copy of write_free_clock; the write
// pointer and the read pointer synchronizer stay on the free clock so the write side can be
// cleared in any cycle. With HOLD the write reset leaves the write pointer as it is, and only
// write_clear clears it, so the read side can still see the words written just before that
// reset. read_freeze holds the read side's view of the write pointer, so those words can be
// drained while the write side is in reset. With SKIP the read side can
// drop every visible word in one cycle, and the pointer it sends back then catches up one word a
// cycle, because a Gray pointer may move only one step between the far side's samples.
module dual_clock_fifo #(
    parameter int WIDTH = 32,
    parameter int ADDRESS = 4,
    parameter bit SKIP = 1'b0,
    parameter bit HOLD = 1'b0,
    localparam int DEPTH = 1 << ADDRESS
) (
    input  logic               write_clock,
    input  logic               write_free_clock,
    input  logic               write_reset_n,
    input  logic               write_clear,
    input  logic               write_enable,
    input  logic [WIDTH-1:0]   write_data,
    output logic [ADDRESS:0]   write_free,

    input  logic               read_clock,
    input  logic               read_reset_n,
    input  logic               read_clear,
    input  logic               read_freeze,
    input  logic               read_enable,
    input  logic               read_skip,
    output logic               read_available,
    output logic [WIDTH-1:0]   read_data
);

    logic [WIDTH-1:0] words [DEPTH];

    logic [ADDRESS:0] write_binary;
    logic [ADDRESS:0] write_binary_next;
    logic [ADDRESS:0] write_gray;
    logic [ADDRESS:0] read_pointer_synced;
    logic [ADDRESS:0] read_seen_next;
    logic [ADDRESS:0] read_seen;

    logic [ADDRESS:0] read_binary;
    logic [ADDRESS:0] read_binary_next;
    logic [ADDRESS:0] read_gray;
    logic [ADDRESS:0] write_pointer_synced;
    logic [ADDRESS:0] write_gray_frozen;
    logic [ADDRESS:0] write_pointer_visible;

    // storage
    always_ff @(posedge write_clock) begin
        if (write_enable && !write_clear) begin
            words[write_binary[ADDRESS-1:0]] <= write_data;
        end
    end

    // write pointer
    assign write_binary_next = write_binary + 1'b1;

    if (HOLD) begin : g_hold
        always_ff @(posedge write_free_clock) begin
            if (write_clear) begin
                write_binary <= '0;
                write_gray <= '0;
            end else if (write_enable) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end else begin : g_reset
        always_ff @(posedge write_free_clock or negedge write_reset_n) begin
            if (!write_reset_n) begin
                write_binary <= '0;
                write_gray <= '0;
            end else if (write_clear) begin
                write_binary <= '0;
                write_gray <= '0;
            end else if (write_enable) begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end

    // read pointer seen on the write side
    sync_cell #(.STAGES(3), .WIDTH(ADDRESS + 1)) read_pointer_sync (
        .clock    (write_free_clock),
        .reset_n  (write_reset_n),
        .data_in  (read_gray),
        .data_out (read_pointer_synced)
    );

    always_comb begin
        for (int i = 0; i <= ADDRESS; i++) begin
            read_seen_next[i] = ^(read_pointer_synced >> i);
        end
    end

    always_ff @(posedge write_free_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            read_seen <= '0;
        end else if (write_clear) begin
            read_seen <= '0;
        end else begin
            read_seen <= read_seen_next;
        end
    end

    assign write_free = (ADDRESS + 1)'(DEPTH) - (write_binary - read_seen);

    // write pointer seen on the read side
    sync_cell #(.STAGES(3), .WIDTH(ADDRESS + 1)) write_pointer_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (write_gray),
        .data_out (write_pointer_synced)
    );

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            write_gray_frozen <= '0;
        end else if (!read_freeze) begin
            write_gray_frozen <= write_pointer_synced;
        end
    end

    assign write_pointer_visible = read_freeze ? write_gray_frozen : write_pointer_synced;

    // read pointer
    assign read_data = words[read_binary[ADDRESS-1:0]];
    assign read_binary_next = read_binary + 1'b1;

    if (SKIP) begin : g_skip
        logic [ADDRESS:0] write_visible_binary;
        logic [ADDRESS:0] read_sent;
        logic [ADDRESS:0] read_sent_next;
        logic             send_step;

        always_comb begin
            for (int i = 0; i <= ADDRESS; i++) begin
                write_visible_binary[i] = ^(write_pointer_visible >> i);
            end
        end

        assign read_available = (read_binary != write_visible_binary) && !read_clear;

        // The write side sees read_sent, which never passes read_binary, so it never frees a
        // word that is still to be read.
        assign read_sent_next = read_sent + 1'b1;
        assign send_step = (read_sent != read_binary) || read_enable;

        always_ff @(posedge read_clock or negedge read_reset_n) begin
            if (!read_reset_n) begin
                read_binary <= '0;
                read_sent <= '0;
                read_gray <= '0;
            end else if (read_clear) begin
                read_binary <= '0;
                read_sent <= '0;
                read_gray <= '0;
            end else begin
                if (read_skip) begin
                    read_binary <= write_visible_binary;
                end else if (read_enable) begin
                    read_binary <= read_binary_next;
                end
                if (send_step) begin
                    read_sent <= read_sent_next;
                    read_gray <= read_sent_next ^ (read_sent_next >> 1);
                end
            end
        end
    end else begin : g_step
        assign read_available = (read_gray != write_pointer_visible) && !read_clear;

        always_ff @(posedge read_clock or negedge read_reset_n) begin
            if (!read_reset_n) begin
                read_binary <= '0;
                read_gray <= '0;
            end else if (read_clear) begin
                read_binary <= '0;
                read_gray <= '0;
            end else if (read_enable) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
        end
    end

    // pointer invariants
    always @(posedge write_free_clock) begin
        if (write_reset_n) begin
            write_within_space: assert (!write_enable || write_clear || (write_free != '0));
        end
    end

    always @(posedge read_clock) begin
        if (read_reset_n) begin
            read_within_words: assert (!read_enable || read_clear || read_available);
            read_skip_alone: assert (!(read_enable && read_skip));
        end
    end

endmodule
