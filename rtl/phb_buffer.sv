module phb_buffer #(
    parameter int LINES = 48
) (
    // clocks and resets
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        pclk,
    input  logic        preset_n,
    input  logic        sclk,

    // scan
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // system bus master request
    output logic        sb_mreq,
    output logic        sb_mwrite,
    output logic [31:5] sb_maddr,
    output logic [5:0]  sb_mid,
    input  logic        sb_mgnt,
    input  logic        sb_mack,
    input  logic        sb_mretry,

    // system bus master write data
    input  logic        sb_wgnt,
    output logic        sb_wvalid,
    output logic [63:0] sb_wdata,
    output logic [7:0]  sb_wbe,

    // system bus read data
    input  logic        sb_rvalid,
    input  logic [5:0]  sb_rid,
    input  logic [63:0] sb_rdata,

    // system bus snoop
    input  logic        sb_svalid,
    input  logic [31:5] sb_saddr,
    input  logic [1:0]  sb_scmd,
    input  logic [1:0]  sb_ssrc,
    output logic        sb_sretry,

    // system bus target request from the cores
    input  logic        sb_treq,
    output logic        sb_tready,
    input  logic        sb_twrite,
    input  logic [31:0] sb_taddr,
    input  logic [63:0] sb_twdata,
    input  logic [7:0]  sb_tbe,
    input  logic [1:0]  sb_tsrc,

    // system bus target read completion
    output logic        sb_cvalid,
    output logic [63:0] sb_cdata,
    output logic        sb_cerr,
    output logic [1:0]  sb_cdst,

    // PCI inbound commands and write data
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

    // PCI outbound requests and write data
    output logic        pci_ob_valid,
    input  logic        pci_ob_ready,
    output logic        pci_ob_first,
    output logic        pci_ob_last,
    output logic [3:0]  pci_ob_cmd,
    output logic [31:0] pci_ob_data,
    output logic [3:0]  pci_ob_be,

    // PCI outbound status and read completion
    input  logic        pci_oc_valid,
    input  logic        pci_oc_retry,
    input  logic        pci_oc_err,
    input  logic [31:0] pci_oc_data,

    // register port
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata
);

    // clocks and resets
    logic hclk_free;
    logic pclk_free;
    logic hclk_tags;
    logic hclk_posted;
    logic hclk_prefetch;
    logic hclk_outbound;
    logic hclk_byte_enables;
    logic hclk_registers;
    logic hreset_sync_n;
    logic preset_sync_n;
    logic preset_seen_h;
    logic hreset_seen_p;
    logic pclk_ready_h;

    logic enable_tags;
    logic enable_posted;
    logic enable_prefetch;
    logic enable_outbound;
    logic enable_byte_enables;
    logic enable_registers;

    // registers
    logic         ob_enable;
    logic         pf_enable;
    logic         merge_enable;
    logic [1:0]   v0_minus_1;
    logic [7:0]   age_limit;
    logic [31:12] ob_pf_base;
    logic [31:12] ob_pf_limit;
    logic [31:12] ob_np_base;
    logic [31:12] ob_np_limit;
    logic [31:12] ob_io_base;
    logic [31:12] ob_io_limit;
    logic [31:12] ib_pf_base;
    logic [31:12] ib_pf_limit;
    logic [7:0]   entries_busy;
    logic [6:0]   posted_lines;

    // ordered FIFO
    logic        ord_valid;
    logic [2:0]  ord_cmd;
    logic [31:0] ord_data;
    logic [3:0]  ord_be;
    logic        ord_last;
    logic        ord_err;
    logic        ord_pop;

    // read-response FIFO
    logic        rsp_push;
    logic [1:0]  rsp_kind;
    logic        rsp_head;
    logic [2:0]  rsp_entry;
    logic [1:0]  rsp_stream;
    logic [31:0] rsp_data;
    logic [4:0]  rsp_space;

    // outbound FIFO
    logic        ob_push;
    logic        ob_first;
    logic        ob_last;
    logic [3:0]  ob_cmd;
    logic [31:0] ob_data;
    logic [3:0]  ob_be;
    logic        ob_mark;
    logic [4:0]  ob_space;
    logic [7:0]  ob_marks_sent;

    // posted line writes
    logic        write_request;
    logic [5:0]  write_line;
    logic [31:5] write_address;
    logic        write_taken;
    logic        write_response;
    logic        write_retry;
    logic        data_grant;
    logic        beat_valid;
    logic        beat_full;
    logic        beat_empty;

    // prefetch reads
    logic        stream_request;
    logic [31:5] stream_address;
    logic [5:0]  stream_id;
    logic        stream_taken;
    logic        first_request;
    logic [31:5] first_address;
    logic [5:0]  first_id;
    logic        first_taken;
    logic        read_phase;
    logic [5:0]  read_phase_id;
    logic        read_response;
    logic [5:0]  read_response_id;
    logic        read_retry;
    logic        fill_valid;
    logic [5:0]  fill_id;
    logic [1:0]  fill_beat;
    logic [63:0] fill_data;

    // snoop
    logic             snoop_valid;
    logic [31:5]      snoop_address;
    logic [1:0]       snoop_command;
    logic [1:0]       snoop_source;
    logic             snoop_retry;
    logic             posted_tag_write;
    logic             posted_tag_load;
    logic [5:0]       posted_tag_line;
    logic [31:5]      posted_tag_address;
    logic             posted_tag_clear;
    logic [5:0]       posted_clear_line;
    logic             prefetch_tag_write;
    logic [5:0]       prefetch_tag_slot;
    logic [31:5]      prefetch_tag_address;
    logic [LINES-1:0] prefetch_valid_clear;
    logic [LINES-1:0] posted_hit;
    logic [LINES-1:0] prefetch_hit;

    // read commands, notices and completions
    logic        read_command_valid;
    logic        read_command_end;
    logic [31:0] read_command_data;
    logic [1:0]  read_command_flags;
    logic [LINES-1:0] posted_pending;
    logic [31:5] stream_check_line;
    logic [LINES-1:0] stream_check_match;
    logic        snoop_invalidates;
    logic        park_void;
    logic        stream_due;
    logic        stream_checked;
    logic        stream_hold;
    logic [7:0]  read_command_barrier;
    logic        read_command_ready;
    logic        merge_notice;
    logic [31:5] merge_address;
    logic [7:0]  merge_barrier;
    logic [7:0]  posted_visible;
    logic        completion_valid;
    logic [31:0] completion_data;
    logic        completion_error;
    logic [7:0]  completion_barrier;
    logic        completion_ready;
    logic [7:0]  outbound_accepted;
    logic [7:0]  outbound_drained;

    // core requests and completions
    logic        target_valid;
    logic        target_write;
    logic [31:3] target_address;
    logic [63:0] target_data;
    logic [7:0]  target_enables;
    logic [1:0]  target_source;
    logic        target_room;
    logic        completion_out_valid;
    logic [63:0] completion_out_data;
    logic        completion_out_error;
    logic [1:0]  completion_out_destination;

    // posted data macros
    logic        posted_enable0;
    logic [7:0]  posted_address0;
    logic [7:0]  posted_mask0;
    logic [63:0] posted_write_data0;
    logic        posted_enable1;
    logic [7:0]  posted_address1;
    logic [63:0] posted_read_data1;
    logic [31:0] posted_lo_unused;
    logic [31:0] posted_hi_unused;

    // prefetch data macros
    logic        prefetch_lo_enable0;
    logic        prefetch_lo_write0;
    logic [3:0]  prefetch_lo_mask0;
    logic [7:0]  prefetch_lo_address0;
    logic [31:0] prefetch_lo_write_data0;
    logic        prefetch_lo_enable1;
    logic [7:0]  prefetch_lo_address1;
    logic [31:0] prefetch_lo_read_data1;
    logic        prefetch_hi_enable0;
    logic        prefetch_hi_write0;
    logic [3:0]  prefetch_hi_mask0;
    logic [7:0]  prefetch_hi_address0;
    logic [31:0] prefetch_hi_write_data0;
    logic        prefetch_hi_enable1;
    logic [7:0]  prefetch_hi_address1;
    logic [31:0] prefetch_hi_read_data1;
    logic [31:0] prefetch_lo_unused;
    logic [31:0] prefetch_hi_unused;

    // outbound data macros
    logic        outbound_enable0;
    logic [7:0]  outbound_address0;
    logic [7:0]  outbound_mask0;
    logic [63:0] outbound_write_data0;
    logic        outbound_enable1;
    logic [7:0]  outbound_address1;
    logic [63:0] outbound_read_data1;
    logic [31:0] outbound_lo_unused;
    logic [31:0] outbound_hi_unused;

    // byte enables
    logic        posted_be_write;
    logic [7:0]  posted_be_write_address;
    logic [7:0]  posted_be_write_data;
    logic        posted_be_read;
    logic [7:0]  posted_be_read_address;
    logic        outbound_be_write;
    logic [7:0]  outbound_be_write_address;
    logic [7:0]  outbound_be_write_data;
    logic        outbound_be_write_grant;
    logic        outbound_be_read;
    logic [7:0]  outbound_be_read_address;
    logic        outbound_be_read_grant;
    logic        be_enable0;
    logic        be_write0;
    logic        be_mask0;
    logic [9:0]  be_address0;
    logic [7:0]  be_write_data0;
    logic        be_enable1;
    logic [9:0]  be_address1;
    logic [7:0]  be_read_data1;
    logic [7:0]  be_unused;

    // Scan chains are stitched in the layout.
    assign scan_out = 8'h00;

    clock_reset u_clock_reset (
        .hclk                (hclk),
        .pclk                (pclk),
        .sclk                (sclk),
        .hreset_n            (hreset_n),
        .preset_n            (preset_n),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .enable_tags         (enable_tags),
        .enable_posted       (enable_posted),
        .enable_prefetch     (enable_prefetch),
        .enable_outbound     (enable_outbound),
        .enable_byte_enables (enable_byte_enables),
        .enable_registers    (enable_registers),
        .hclk_free           (hclk_free),
        .pclk_free           (pclk_free),
        .hclk_tags           (hclk_tags),
        .hclk_posted         (hclk_posted),
        .hclk_prefetch       (hclk_prefetch),
        .hclk_outbound       (hclk_outbound),
        .hclk_byte_enables   (hclk_byte_enables),
        .hclk_registers      (hclk_registers),
        .hreset_sync_n       (hreset_sync_n),
        .preset_sync_n       (preset_sync_n),
        .preset_seen_h       (preset_seen_h),
        .hreset_seen_p       (hreset_seen_p)
    );

    register_port u_register_port (
        .hclk_free        (hclk_free),
        .hclk_registers   (hclk_registers),
        .hreset_sync_n    (hreset_sync_n),
        .enable_registers (enable_registers),
        .reg_req          (reg_req),
        .reg_ack          (reg_ack),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .ob_enable        (ob_enable),
        .pf_enable        (pf_enable),
        .merge_enable     (merge_enable),
        .v0_minus_1       (v0_minus_1),
        .age_limit        (age_limit),
        .ob_pf_base       (ob_pf_base),
        .ob_pf_limit      (ob_pf_limit),
        .ob_np_base       (ob_np_base),
        .ob_np_limit      (ob_np_limit),
        .ob_io_base       (ob_io_base),
        .ob_io_limit      (ob_io_limit),
        .ib_pf_base       (ib_pf_base),
        .ib_pf_limit      (ib_pf_limit),
        .entries_busy     (entries_busy),
        .posted_lines     (posted_lines),
        .pclk_ready       (pclk_ready_h)
    );

    pci_port u_pci_port (
        .park_void        (park_void),
        .pclk_free      (pclk_free),
        .hclk_free      (hclk_free),
        .hclk_prefetch  (hclk_prefetch),
        .hclk_outbound  (hclk_outbound),
        .hreset_sync_n  (hreset_sync_n),
        .preset_sync_n  (preset_sync_n),
        .preset_seen_h  (preset_seen_h),
        .hreset_seen_p  (hreset_seen_p),
        .pci_in_valid   (pci_in_valid),
        .pci_in_ready   (pci_in_ready),
        .pci_in_stop    (pci_in_stop),
        .pci_in_cmd     (pci_in_cmd),
        .pci_in_data    (pci_in_data),
        .pci_in_be      (pci_in_be),
        .pci_in_last    (pci_in_last),
        .pci_rd_valid   (pci_rd_valid),
        .pci_rd_ready   (pci_rd_ready),
        .pci_rd_kind    (pci_rd_kind),
        .pci_rd_data    (pci_rd_data),
        .pci_ob_valid   (pci_ob_valid),
        .pci_ob_ready   (pci_ob_ready),
        .pci_ob_first   (pci_ob_first),
        .pci_ob_last    (pci_ob_last),
        .pci_ob_cmd     (pci_ob_cmd),
        .pci_ob_data    (pci_ob_data),
        .pci_ob_be      (pci_ob_be),
        .pci_oc_valid   (pci_oc_valid),
        .pci_oc_retry   (pci_oc_retry),
        .pci_oc_err     (pci_oc_err),
        .pci_oc_data    (pci_oc_data),
        .ord_valid      (ord_valid),
        .ord_cmd        (ord_cmd),
        .ord_data       (ord_data),
        .ord_be         (ord_be),
        .ord_last       (ord_last),
        .ord_err        (ord_err),
        .ord_pop        (ord_pop),
        .rsp_push       (rsp_push),
        .rsp_kind       (rsp_kind),
        .rsp_head       (rsp_head),
        .rsp_entry      (rsp_entry),
        .rsp_stream     (rsp_stream),
        .rsp_data       (rsp_data),
        .rsp_space      (rsp_space),
        .ob_push        (ob_push),
        .ob_first       (ob_first),
        .ob_last        (ob_last),
        .ob_cmd         (ob_cmd),
        .ob_data        (ob_data),
        .ob_be          (ob_be),
        .ob_mark        (ob_mark),
        .ob_space       (ob_space),
        .ob_marks_sent  (ob_marks_sent),
        .pclk_ready_h   (pclk_ready_h)
    );

    sysbus_port u_sysbus_port (
        .hclk_free                  (hclk_free),
        .hreset_sync_n              (hreset_sync_n),
        .sb_mreq                    (sb_mreq),
        .sb_mwrite                  (sb_mwrite),
        .sb_maddr                   (sb_maddr),
        .sb_mid                     (sb_mid),
        .sb_mgnt                    (sb_mgnt),
        .sb_mack                    (sb_mack),
        .sb_mretry                  (sb_mretry),
        .sb_wgnt                    (sb_wgnt),
        .sb_wvalid                  (sb_wvalid),
        .sb_wdata                   (sb_wdata),
        .sb_wbe                     (sb_wbe),
        .sb_rvalid                  (sb_rvalid),
        .sb_rid                     (sb_rid),
        .sb_rdata                   (sb_rdata),
        .sb_svalid                  (sb_svalid),
        .sb_saddr                   (sb_saddr),
        .sb_scmd                    (sb_scmd),
        .sb_ssrc                    (sb_ssrc),
        .sb_sretry                  (sb_sretry),
        .sb_treq                    (sb_treq),
        .sb_tready                  (sb_tready),
        .sb_twrite                  (sb_twrite),
        .sb_taddr                   (sb_taddr),
        .sb_twdata                  (sb_twdata),
        .sb_tbe                     (sb_tbe),
        .sb_tsrc                    (sb_tsrc),
        .sb_cvalid                  (sb_cvalid),
        .sb_cdata                   (sb_cdata),
        .sb_cerr                    (sb_cerr),
        .sb_cdst                    (sb_cdst),
        .write_request              (write_request),
        .write_line                 (write_line),
        .write_address              (write_address),
        .write_taken                (write_taken),
        .write_response             (write_response),
        .write_retry                (write_retry),
        .data_grant                 (data_grant),
        .beat_valid                 (beat_valid),
        .beat_full                  (beat_full),
        .beat_empty                 (beat_empty),
        .beat_data                  (posted_read_data1),
        .beat_enables               (be_read_data1),
        .stream_request             (stream_request),
        .stream_due                 (stream_due),
        .stream_checked             (stream_checked),
        .stream_hold                (stream_hold),
        .stream_address             (stream_address),
        .stream_id                  (stream_id),
        .stream_taken               (stream_taken),
        .first_request              (first_request),
        .first_address              (first_address),
        .first_id                   (first_id),
        .first_taken                (first_taken),
        .read_phase                 (read_phase),
        .read_phase_id              (read_phase_id),
        .read_response              (read_response),
        .read_response_id           (read_response_id),
        .read_retry                 (read_retry),
        .fill_valid                 (fill_valid),
        .fill_id                    (fill_id),
        .fill_beat                  (fill_beat),
        .fill_data                  (fill_data),
        .snoop_valid                (snoop_valid),
        .snoop_address              (snoop_address),
        .snoop_command              (snoop_command),
        .snoop_source               (snoop_source),
        .snoop_retry                (snoop_retry),
        .target_valid               (target_valid),
        .target_write               (target_write),
        .target_address             (target_address),
        .target_data                (target_data),
        .target_enables             (target_enables),
        .target_source              (target_source),
        .target_room                (target_room),
        .completion_out_valid       (completion_out_valid),
        .completion_out_data        (completion_out_data),
        .completion_out_error       (completion_out_error),
        .completion_out_destination (completion_out_destination)
    );

    snoop_tags #(
        .LINES (LINES)
    ) u_snoop_tags (
        .hclk_free            (hclk_free),
        .hclk_tags            (hclk_tags),
        .hreset_sync_n        (hreset_sync_n),
        .snoop_valid          (snoop_valid),
        .snoop_address        (snoop_address),
        .snoop_command        (snoop_command),
        .snoop_source         (snoop_source),
        .posted_tag_write     (posted_tag_write),
        .posted_tag_load      (posted_tag_load),
        .posted_tag_line      (posted_tag_line),
        .posted_tag_address   (posted_tag_address),
        .posted_tag_clear     (posted_tag_clear),
        .posted_clear_line    (posted_clear_line),
        .posted_read_line     (write_line),
        .posted_read_address  (write_address),
        .posted_pending       (posted_pending),
        .stream_check_line    (stream_check_line),
        .stream_check_match   (stream_check_match),
        .snoop_invalidates    (snoop_invalidates),
        .prefetch_tag_write   (prefetch_tag_write),
        .prefetch_tag_slot    (prefetch_tag_slot),
        .prefetch_tag_address (prefetch_tag_address),
        .prefetch_valid_clear (prefetch_valid_clear),
        .posted_hit           (posted_hit),
        .prefetch_hit         (prefetch_hit),
        .snoop_retry          (snoop_retry),
        .enable_tags          (enable_tags)
    );

    posted_write #(
        .LINES (LINES)
    ) u_posted_write (
        .hclk_posted          (hclk_posted),
        .hreset_sync_n        (hreset_sync_n),
        .preset_seen_h        (preset_seen_h),
        .ord_valid            (ord_valid),
        .ord_cmd              (ord_cmd),
        .ord_data             (ord_data),
        .ord_be               (ord_be),
        .ord_last             (ord_last),
        .ord_err              (ord_err),
        .ord_pop              (ord_pop),
        .age_limit            (age_limit),
        .write_request        (write_request),
        .write_line           (write_line),
        .write_taken          (write_taken),
        .write_response       (write_response),
        .write_retry          (write_retry),
        .data_grant           (data_grant),
        .beat_valid           (beat_valid),
        .beat_full            (beat_full),
        .beat_empty           (beat_empty),
        .posted_tag_write     (posted_tag_write),
        .posted_tag_load      (posted_tag_load),
        .posted_tag_line      (posted_tag_line),
        .posted_tag_address   (posted_tag_address),
        .posted_tag_clear     (posted_tag_clear),
        .posted_clear_line    (posted_clear_line),
        .posted_hit           (posted_hit),
        .data_enable0         (posted_enable0),
        .data_address0        (posted_address0),
        .data_mask0           (posted_mask0),
        .data_write_data0     (posted_write_data0),
        .data_enable1         (posted_enable1),
        .data_address1        (posted_address1),
        .be_write             (posted_be_write),
        .be_write_address     (posted_be_write_address),
        .be_write_data        (posted_be_write_data),
        .be_read              (posted_be_read),
        .be_read_address      (posted_be_read_address),
        .read_command_valid   (read_command_valid),
        .read_command_end     (read_command_end),
        .read_command_data    (read_command_data),
        .read_command_flags   (read_command_flags),
        .read_command_barrier (read_command_barrier),
        .read_command_ready   (read_command_ready),
        .merge_notice         (merge_notice),
        .merge_address        (merge_address),
        .merge_barrier        (merge_barrier),
        .posted_visible       (posted_visible),
        .posted_lines         (posted_lines),
        .completion_valid     (completion_valid),
        .completion_data      (completion_data),
        .completion_error     (completion_error),
        .completion_barrier   (completion_barrier),
        .completion_ready     (completion_ready),
        .enable_posted        (enable_posted)
    );

    delayed_read #(
        .LINES (LINES)
    ) u_delayed_read (
        .hclk_prefetch           (hclk_prefetch),
        .hreset_sync_n           (hreset_sync_n),
        .preset_seen_h           (preset_seen_h),
        .enable_prefetch         (enable_prefetch),
        .v0_minus_1              (v0_minus_1),
        .pf_enable               (pf_enable),
        .ib_pf_base              (ib_pf_base),
        .ib_pf_limit             (ib_pf_limit),
        .read_command_valid      (read_command_valid),
        .read_command_ready      (read_command_ready),
        .read_command_end        (read_command_end),
        .read_command_data       (read_command_data),
        .read_command_flags      (read_command_flags),
        .read_command_barrier    (read_command_barrier),
        .posted_visible          (posted_visible),
        .posted_pending          (posted_pending),
        .stream_check_line       (stream_check_line),
        .stream_check_match      (stream_check_match),
        .park_void               (park_void),
        .snoop_invalidates       (snoop_invalidates),
        .snoop_address           (snoop_address),
        .merge_notice            (merge_notice),
        .merge_address           (merge_address),
        .merge_barrier           (merge_barrier),
        .stream_request          (stream_request),
        .stream_due              (stream_due),
        .stream_checked          (stream_checked),
        .stream_hold             (stream_hold),
        .stream_address          (stream_address),
        .stream_id               (stream_id),
        .stream_taken            (stream_taken),
        .first_request           (first_request),
        .first_address           (first_address),
        .first_id                (first_id),
        .first_taken             (first_taken),
        .read_phase              (read_phase),
        .read_phase_id           (read_phase_id),
        .read_response           (read_response),
        .read_response_id        (read_response_id),
        .read_retry              (read_retry),
        .fill_valid              (fill_valid),
        .fill_id                 (fill_id),
        .fill_beat               (fill_beat),
        .fill_data               (fill_data),
        .prefetch_tag_write      (prefetch_tag_write),
        .prefetch_tag_slot       (prefetch_tag_slot),
        .prefetch_tag_address    (prefetch_tag_address),
        .prefetch_valid_clear    (prefetch_valid_clear),
        .prefetch_hit            (prefetch_hit),
        .prefetch_lo_enable0     (prefetch_lo_enable0),
        .prefetch_lo_write0      (prefetch_lo_write0),
        .prefetch_lo_mask0       (prefetch_lo_mask0),
        .prefetch_lo_address0    (prefetch_lo_address0),
        .prefetch_lo_write_data0 (prefetch_lo_write_data0),
        .prefetch_lo_enable1     (prefetch_lo_enable1),
        .prefetch_lo_address1    (prefetch_lo_address1),
        .prefetch_lo_read_data1  (prefetch_lo_read_data1),
        .prefetch_hi_enable0     (prefetch_hi_enable0),
        .prefetch_hi_write0      (prefetch_hi_write0),
        .prefetch_hi_mask0       (prefetch_hi_mask0),
        .prefetch_hi_address0    (prefetch_hi_address0),
        .prefetch_hi_write_data0 (prefetch_hi_write_data0),
        .prefetch_hi_enable1     (prefetch_hi_enable1),
        .prefetch_hi_address1    (prefetch_hi_address1),
        .prefetch_hi_read_data1  (prefetch_hi_read_data1),
        .rsp_push                (rsp_push),
        .rsp_kind                (rsp_kind),
        .rsp_head                (rsp_head),
        .rsp_entry               (rsp_entry),
        .rsp_stream              (rsp_stream),
        .rsp_data                (rsp_data),
        .rsp_space               (rsp_space),
        .outbound_accepted       (outbound_accepted),
        .outbound_drained        (outbound_drained),
        .entries_busy            (entries_busy)
    );

    outbound u_outbound (
        .hclk_outbound              (hclk_outbound),
        .hreset_sync_n              (hreset_sync_n),
        .preset_seen_h              (preset_seen_h),
        .pclk_ready_h               (pclk_ready_h),
        .ob_enable                  (ob_enable),
        .merge_enable               (merge_enable),
        .age_limit                  (age_limit),
        .ob_pf_base                 (ob_pf_base),
        .ob_pf_limit                (ob_pf_limit),
        .ob_np_base                 (ob_np_base),
        .ob_np_limit                (ob_np_limit),
        .ob_io_base                 (ob_io_base),
        .ob_io_limit                (ob_io_limit),
        .target_valid               (target_valid),
        .target_write               (target_write),
        .target_address             (target_address),
        .target_data                (target_data),
        .target_enables             (target_enables),
        .target_source              (target_source),
        .target_room                (target_room),
        .completion_valid           (completion_valid),
        .completion_data            (completion_data),
        .completion_error           (completion_error),
        .completion_barrier         (completion_barrier),
        .completion_ready           (completion_ready),
        .posted_visible             (posted_visible),
        .completion_out_valid       (completion_out_valid),
        .completion_out_data        (completion_out_data),
        .completion_out_error       (completion_out_error),
        .completion_out_destination (completion_out_destination),
        .data_enable0               (outbound_enable0),
        .data_address0              (outbound_address0),
        .data_mask0                 (outbound_mask0),
        .data_write_data0           (outbound_write_data0),
        .data_enable1               (outbound_enable1),
        .data_address1              (outbound_address1),
        .data_read_data1            (outbound_read_data1),
        .be_write                   (outbound_be_write),
        .be_write_address           (outbound_be_write_address),
        .be_write_data              (outbound_be_write_data),
        .be_write_grant             (outbound_be_write_grant),
        .be_read                    (outbound_be_read),
        .be_read_address            (outbound_be_read_address),
        .be_read_grant              (outbound_be_read_grant),
        .be_read_data               (be_read_data1),
        .ob_push                    (ob_push),
        .ob_first                   (ob_first),
        .ob_last                    (ob_last),
        .ob_cmd                     (ob_cmd),
        .ob_data                    (ob_data),
        .ob_be                      (ob_be),
        .ob_mark                    (ob_mark),
        .ob_space                   (ob_space),
        .ob_marks_sent              (ob_marks_sent),
        .outbound_accepted          (outbound_accepted),
        .outbound_drained           (outbound_drained),
        .enable_outbound            (enable_outbound)
    );

    byte_enable_store u_byte_enable_store (
        .posted_write           (posted_be_write),
        .posted_write_address   (posted_be_write_address),
        .posted_write_data      (posted_be_write_data),
        .posted_read            (posted_be_read),
        .posted_read_address    (posted_be_read_address),
        .outbound_write         (outbound_be_write),
        .outbound_write_address (outbound_be_write_address),
        .outbound_write_data    (outbound_be_write_data),
        .outbound_write_grant   (outbound_be_write_grant),
        .outbound_read          (outbound_be_read),
        .outbound_read_address  (outbound_be_read_address),
        .outbound_read_grant    (outbound_be_read_grant),
        .enable0                (be_enable0),
        .write0                 (be_write0),
        .mask0                  (be_mask0),
        .address0               (be_address0),
        .write_data0            (be_write_data0),
        .enable1                (be_enable1),
        .address1               (be_address1)
    );

    // Byte-enable gate
    // The macro is read and written only for the posted and outbound buffers, and each of
    // those accesses comes with a term of that buffer's own gate enable (a merge with
    // operation_valid, a beat with data_grant or beat_active, a queued outbound write with
    // be_count, a fetch with fetch_active), so the union of the two enables opens the gate.
    // Decoding the macro's selects into the gate instead missed setup by 1.7 ns at global route.
    assign enable_byte_enables = enable_posted || enable_outbound;

    always @(posedge hclk_free) begin
        if (hreset_sync_n) begin
            byte_enable_access_clocked: assert (!(be_enable0 || be_enable1) || enable_byte_enables);
        end
    end

    // memories
    sram_256x32 posted_data_lo (
        .clock       (hclk_posted),
        .enable0     (posted_enable0),
        .write0      (1'b1),
        .mask0       (posted_mask0[3:0]),
        .address0    (posted_address0),
        .write_data0 (posted_write_data0[31:0]),
        .read_data0  (posted_lo_unused),
        .enable1     (posted_enable1),
        .address1    (posted_address1),
        .read_data1  (posted_read_data1[31:0])
    );

    sram_256x32 posted_data_hi (
        .clock       (hclk_posted),
        .enable0     (posted_enable0),
        .write0      (1'b1),
        .mask0       (posted_mask0[7:4]),
        .address0    (posted_address0),
        .write_data0 (posted_write_data0[63:32]),
        .read_data0  (posted_hi_unused),
        .enable1     (posted_enable1),
        .address1    (posted_address1),
        .read_data1  (posted_read_data1[63:32])
    );

    sram_256x32 prefetch_data_lo (
        .clock       (hclk_prefetch),
        .enable0     (prefetch_lo_enable0),
        .write0      (prefetch_lo_write0),
        .mask0       (prefetch_lo_mask0),
        .address0    (prefetch_lo_address0),
        .write_data0 (prefetch_lo_write_data0),
        .read_data0  (prefetch_lo_unused),
        .enable1     (prefetch_lo_enable1),
        .address1    (prefetch_lo_address1),
        .read_data1  (prefetch_lo_read_data1)
    );

    sram_256x32 prefetch_data_hi (
        .clock       (hclk_prefetch),
        .enable0     (prefetch_hi_enable0),
        .write0      (prefetch_hi_write0),
        .mask0       (prefetch_hi_mask0),
        .address0    (prefetch_hi_address0),
        .write_data0 (prefetch_hi_write_data0),
        .read_data0  (prefetch_hi_unused),
        .enable1     (prefetch_hi_enable1),
        .address1    (prefetch_hi_address1),
        .read_data1  (prefetch_hi_read_data1)
    );

    sram_256x32 outbound_data_lo (
        .clock       (hclk_outbound),
        .enable0     (outbound_enable0),
        .write0      (1'b1),
        .mask0       (outbound_mask0[3:0]),
        .address0    (outbound_address0),
        .write_data0 (outbound_write_data0[31:0]),
        .read_data0  (outbound_lo_unused),
        .enable1     (outbound_enable1),
        .address1    (outbound_address1),
        .read_data1  (outbound_read_data1[31:0])
    );

    sram_256x32 outbound_data_hi (
        .clock       (hclk_outbound),
        .enable0     (outbound_enable0),
        .write0      (1'b1),
        .mask0       (outbound_mask0[7:4]),
        .address0    (outbound_address0),
        .write_data0 (outbound_write_data0[63:32]),
        .read_data0  (outbound_hi_unused),
        .enable1     (outbound_enable1),
        .address1    (outbound_address1),
        .read_data1  (outbound_read_data1[63:32])
    );

    sram_1024x8 byte_enables (
        .clock       (hclk_byte_enables),
        .enable0     (be_enable0),
        .write0      (be_write0),
        .mask0       (be_mask0),
        .address0    (be_address0),
        .write_data0 (be_write_data0),
        .read_data0  (be_unused),
        .enable1     (be_enable1),
        .address1    (be_address1),
        .read_data1  (be_read_data1)
    );

endmodule
