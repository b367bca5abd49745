// Line tags of the posted and prefetch buffers and the snoop compare.
// Every snoop sampled by the port flops at edge 0 is compared against all 2 x LINES tags
// during the next cycle, and the hit vectors and the retry decision are registered at edge 1,
// so sysbus_port can drive sb_sretry from its own flop at edge 2. The tags and valid bits sit
// on the tags gate and change only when a tag is written or a valid bit is cleared.
module snoop_tags #(
    parameter int LINES = 64
) (
    input  logic             hclk_free,
    input  logic             hclk_tags,
    input  logic             hreset_sync_n,

    // snoop from the port flops
    input  logic             snoop_valid,
    input  logic [31:5]      snoop_address,
    input  logic [1:0]       snoop_command,
    input  logic [1:0]       snoop_source,

    // posted tags
    input  logic             posted_tag_write,
    input  logic             posted_tag_load,
    input  logic [5:0]       posted_tag_line,
    input  logic [31:5]      posted_tag_address,
    input  logic             posted_tag_clear,
    input  logic [5:0]       posted_clear_line,
    input  logic [5:0]       posted_read_line,
    output logic [31:5]      posted_read_address,
    output logic [LINES-1:0] posted_pending,
    input  logic [31:5]      stream_check_line,
    output logic [LINES-1:0] stream_check_match,
    output logic             snoop_invalidates,

    // prefetch tags
    input  logic             prefetch_tag_write,
    input  logic [5:0]       prefetch_tag_slot,
    input  logic [31:5]      prefetch_tag_address,
    input  logic [LINES-1:0] prefetch_valid_clear,

    // snoop results
    output logic [LINES-1:0] posted_hit,
    output logic [LINES-1:0] prefetch_hit,
    output logic             snoop_retry,

    output logic             enable_tags
);

    localparam logic [1:0] SnoopRead = 2'd0;
    localparam logic [1:0] SnoopClaim = 2'd2;
    localparam logic [1:0] SourceSelf = 2'd2;

    logic [31:5]      posted_tag [LINES];
    logic [31:5]      prefetch_tag [LINES];
    logic [LINES-1:0] posted_valid;
    logic [LINES-1:0] prefetch_valid;

    logic [LINES-1:0] posted_match;
    logic [LINES-1:0] prefetch_match;
    logic             closes_posted;
    logic             invalidates_prefetch;
    logic [LINES-1:0] posted_hit_next;
    logic [LINES-1:0] prefetch_hit_next;

    // gate enable
    assign enable_tags = posted_tag_load | posted_tag_clear | prefetch_tag_write | (|prefetch_valid_clear);

    // tag store
    always_ff @(posedge hclk_tags) begin
        for (int line = 0; line < LINES; line++) begin
            if (posted_tag_load && posted_tag_line == 6'(line)) begin
                posted_tag[line] <= posted_tag_address;
            end
            if (prefetch_tag_write && prefetch_tag_slot == 6'(line)) begin
                prefetch_tag[line] <= prefetch_tag_address;
            end
        end
    end

    // valid bits
    always_ff @(posedge hclk_tags or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            posted_valid <= '0;
            prefetch_valid <= '0;
        end else begin
            for (int line = 0; line < LINES; line++) begin
                if (posted_tag_write && posted_tag_line == 6'(line)) begin
                    posted_valid[line] <= 1'b1;
                end else if (posted_tag_clear && posted_clear_line == 6'(line)) begin
                    posted_valid[line] <= 1'b0;
                end
                if (prefetch_tag_write && prefetch_tag_slot == 6'(line)) begin
                    prefetch_valid[line] <= 1'b1;
                end else if (prefetch_valid_clear[line]) begin
                    prefetch_valid[line] <= 1'b0;
                end
            end
        end
    end

    // issue address of a posted line
    assign posted_read_address = posted_tag[posted_read_line];

    // A copy for the delayed-read engine, a cycle late, so that the valid bits keep their short
    // nets to the snoop compare. A RADDR is decided at least three cycles after the merge that
    // opens a line, so the copy holds every line taken before it.
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n)
            posted_pending <= '0;
        else
            posted_pending <= posted_valid;
    end

    always_comb begin
        for (int line = 0; line < LINES; line++)
            stream_check_match[line] = posted_tag[line] == stream_check_line;
    end

    // compare
    always_comb begin
        for (int line = 0; line < LINES; line++) begin
            posted_match[line] = posted_valid[line] && posted_tag[line] == snoop_address;
            prefetch_match[line] = prefetch_valid[line] && prefetch_tag[line] == snoop_address;
        end
    end

    // A read or claim of another master closes and retries a pending posted line. Our own
    // write and every castout pass, and any snoop but a read invalidates prefetched lines.
    assign closes_posted = snoop_valid
                         && (snoop_command == SnoopRead || snoop_command == SnoopClaim)
                         && snoop_source != SourceSelf;
    assign invalidates_prefetch = snoop_valid && snoop_command != SnoopRead;
    assign snoop_invalidates = invalidates_prefetch;

    assign posted_hit_next = posted_match & {LINES{closes_posted}};
    assign prefetch_hit_next = prefetch_match & {LINES{invalidates_prefetch}};

    // hit vectors and retry
    always_ff @(posedge hclk_free or negedge hreset_sync_n) begin
        if (!hreset_sync_n) begin
            posted_hit <= '0;
            prefetch_hit <= '0;
            snoop_retry <= 1'b0;
        end else begin
            posted_hit <= posted_hit_next;
            prefetch_hit <= prefetch_hit_next;
            snoop_retry <= |posted_hit_next;
        end
    end

    // tag loads
    always @(posedge hclk_free) begin
        if (hreset_sync_n) begin
            tag_write_with_load: assert (!posted_tag_write || posted_tag_load);
            tag_load_on_free_line: assert (!posted_tag_load || !posted_valid[posted_tag_line]);
        end
    end

endmodule
