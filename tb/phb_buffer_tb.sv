// Self-checking top-level testbench of phb_buffer
`timescale 1ns/1ps

import phb_reference::*;

module phb_buffer_tb;

    // clocks and resets
    real hclk_period = 12.5;
    real pclk_period = 15.0;
    real sclk_period = 40.0;
    logic hclk_source = 0;
    logic pclk_source = 0;
    logic sclk = 0;
    logic hreset_n = 1;
    logic preset_n = 1;
    logic scan_mode = 0;
    logic scan_en = 0;
    logic [7:0] scan_in = 0;

    // The block, the models and the tests run on these. With scan_clocks set
    // they follow sclk, so a run with scan_mode high keeps every clock of the
    // block on sclk whichever input its root muxes select.
    bit scan_clocks = 0;
    wire hclk = scan_clocks ? sclk : hclk_source;
    wire pclk = scan_clocks ? sclk : pclk_source;

    // design outputs and bench-driven inputs
    wire [7:0] scan_out;
    wire sb_mreq, sb_mwrite, sb_mgnt, sb_mack, sb_mretry, sb_wgnt, sb_wvalid, sb_rvalid, sb_svalid, sb_sretry;
    wire [31:5] sb_maddr, sb_saddr;
    wire [5:0] sb_mid, sb_rid;
    wire [63:0] sb_wdata, sb_rdata, sb_twdata, sb_cdata;
    wire [7:0] sb_wbe, sb_tbe;
    wire [1:0] sb_scmd, sb_ssrc, sb_tsrc, sb_cdst;
    wire sb_treq, sb_tready, sb_twrite, sb_cvalid, sb_cerr;
    wire [31:0] sb_taddr;
    wire pci_in_valid, pci_in_ready, pci_in_stop, pci_in_last, pci_rd_valid, pci_rd_ready;
    wire [1:0] pci_in_cmd, pci_rd_kind;
    wire [31:0] pci_in_data, pci_rd_data, pci_ob_data, pci_oc_data;
    wire [3:0] pci_in_be, pci_ob_cmd, pci_ob_be;
    wire pci_ob_valid, pci_ob_ready, pci_ob_first, pci_ob_last, pci_oc_valid, pci_oc_retry, pci_oc_err;
    wire reg_req, reg_ack, reg_write;
    wire [5:0] reg_addr;
    wire [31:0] reg_wdata, reg_rdata;

    // Every input reaches the block 1 ns after the edge at which a model sets
    // it. The block's flops see that edge later, behind the root clock mux and
    // in the netlists behind the clock trees, and would otherwise take the new
    // value at the same edge.
    localparam real INPUT_SKEW = 1.0;
    wire sb_mgnt_skewed, sb_mack_skewed, sb_mretry_skewed, sb_wgnt_skewed, sb_rvalid_skewed, sb_svalid_skewed;
    wire [5:0] sb_rid_skewed;
    wire [63:0] sb_rdata_skewed, sb_twdata_skewed;
    wire [31:5] sb_saddr_skewed;
    wire [1:0] sb_scmd_skewed, sb_ssrc_skewed, sb_tsrc_skewed;
    wire sb_treq_skewed, sb_twrite_skewed;
    wire [31:0] sb_taddr_skewed;
    wire [7:0] sb_tbe_skewed;
    wire pci_in_valid_skewed, pci_in_last_skewed, pci_rd_ready_skewed, pci_ob_ready_skewed;
    wire [1:0] pci_in_cmd_skewed;
    wire [31:0] pci_in_data_skewed, pci_oc_data_skewed;
    wire [3:0] pci_in_be_skewed;
    wire pci_oc_valid_skewed, pci_oc_retry_skewed, pci_oc_err_skewed;
    wire reg_req_skewed, reg_write_skewed;
    wire [5:0] reg_addr_skewed;
    wire [31:0] reg_wdata_skewed;

    assign #(INPUT_SKEW) {sb_mgnt_skewed, sb_mack_skewed, sb_mretry_skewed, sb_wgnt_skewed} =
                         {sb_mgnt, sb_mack, sb_mretry, sb_wgnt};
    assign #(INPUT_SKEW) {sb_rvalid_skewed, sb_rid_skewed, sb_rdata_skewed} = {sb_rvalid, sb_rid, sb_rdata};
    assign #(INPUT_SKEW) {sb_svalid_skewed, sb_saddr_skewed, sb_scmd_skewed, sb_ssrc_skewed} =
                         {sb_svalid, sb_saddr, sb_scmd, sb_ssrc};
    assign #(INPUT_SKEW) {sb_treq_skewed, sb_twrite_skewed, sb_taddr_skewed, sb_twdata_skewed, sb_tbe_skewed, sb_tsrc_skewed} =
                         {sb_treq, sb_twrite, sb_taddr, sb_twdata, sb_tbe, sb_tsrc};
    assign #(INPUT_SKEW) {pci_in_valid_skewed, pci_in_cmd_skewed, pci_in_data_skewed, pci_in_be_skewed, pci_in_last_skewed} =
                         {pci_in_valid, pci_in_cmd, pci_in_data, pci_in_be, pci_in_last};
    assign #(INPUT_SKEW) {pci_rd_ready_skewed, pci_ob_ready_skewed} = {pci_rd_ready, pci_ob_ready};
    assign #(INPUT_SKEW) {pci_oc_valid_skewed, pci_oc_retry_skewed, pci_oc_err_skewed, pci_oc_data_skewed} =
                         {pci_oc_valid, pci_oc_retry, pci_oc_err, pci_oc_data};
    assign #(INPUT_SKEW) {reg_req_skewed, reg_write_skewed, reg_addr_skewed, reg_wdata_skewed} =
                         {reg_req, reg_write, reg_addr, reg_wdata};

    phb_buffer dut (
        .hclk(hclk), .hreset_n(hreset_n), .pclk(pclk), .preset_n(preset_n), .sclk(sclk),
        .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .sb_mreq(sb_mreq), .sb_mwrite(sb_mwrite), .sb_maddr(sb_maddr), .sb_mid(sb_mid),
        .sb_mgnt(sb_mgnt_skewed), .sb_mack(sb_mack_skewed), .sb_mretry(sb_mretry_skewed),
        .sb_wgnt(sb_wgnt_skewed), .sb_wvalid(sb_wvalid), .sb_wdata(sb_wdata), .sb_wbe(sb_wbe),
        .sb_rvalid(sb_rvalid_skewed), .sb_rid(sb_rid_skewed), .sb_rdata(sb_rdata_skewed),
        .sb_svalid(sb_svalid_skewed), .sb_saddr(sb_saddr_skewed), .sb_scmd(sb_scmd_skewed), .sb_ssrc(sb_ssrc_skewed), .sb_sretry(sb_sretry),
        .sb_treq(sb_treq_skewed), .sb_tready(sb_tready), .sb_twrite(sb_twrite_skewed), .sb_taddr(sb_taddr_skewed),
        .sb_twdata(sb_twdata_skewed), .sb_tbe(sb_tbe_skewed), .sb_tsrc(sb_tsrc_skewed),
        .sb_cvalid(sb_cvalid), .sb_cdata(sb_cdata), .sb_cerr(sb_cerr), .sb_cdst(sb_cdst),
        .pci_in_valid(pci_in_valid_skewed), .pci_in_ready(pci_in_ready), .pci_in_stop(pci_in_stop),
        .pci_in_cmd(pci_in_cmd_skewed), .pci_in_data(pci_in_data_skewed), .pci_in_be(pci_in_be_skewed), .pci_in_last(pci_in_last_skewed),
        .pci_rd_valid(pci_rd_valid), .pci_rd_ready(pci_rd_ready_skewed), .pci_rd_kind(pci_rd_kind), .pci_rd_data(pci_rd_data),
        .pci_ob_valid(pci_ob_valid), .pci_ob_ready(pci_ob_ready_skewed), .pci_ob_first(pci_ob_first), .pci_ob_last(pci_ob_last),
        .pci_ob_cmd(pci_ob_cmd), .pci_ob_data(pci_ob_data), .pci_ob_be(pci_ob_be),
        .pci_oc_valid(pci_oc_valid_skewed), .pci_oc_retry(pci_oc_retry_skewed), .pci_oc_err(pci_oc_err_skewed), .pci_oc_data(pci_oc_data_skewed),
        .reg_req(reg_req_skewed), .reg_ack(reg_ack), .reg_write(reg_write_skewed), .reg_addr(reg_addr_skewed),
        .reg_wdata(reg_wdata_skewed), .reg_rdata(reg_rdata)
    );

    system_bus_model bus (
        .hclk(hclk), .hreset_n(hreset_n),
        .sb_mreq(sb_mreq), .sb_mwrite(sb_mwrite), .sb_maddr(sb_maddr), .sb_mid(sb_mid),
        .sb_mgnt(sb_mgnt), .sb_mack(sb_mack), .sb_mretry(sb_mretry),
        .sb_wgnt(sb_wgnt), .sb_wvalid(sb_wvalid), .sb_wdata(sb_wdata), .sb_wbe(sb_wbe),
        .sb_rvalid(sb_rvalid), .sb_rid(sb_rid), .sb_rdata(sb_rdata),
        .sb_svalid(sb_svalid), .sb_saddr(sb_saddr), .sb_scmd(sb_scmd), .sb_ssrc(sb_ssrc), .sb_sretry(sb_sretry),
        .sb_treq(sb_treq), .sb_tready(sb_tready), .sb_twrite(sb_twrite), .sb_taddr(sb_taddr),
        .sb_twdata(sb_twdata), .sb_tbe(sb_tbe), .sb_tsrc(sb_tsrc),
        .sb_cvalid(sb_cvalid), .sb_cdata(sb_cdata), .sb_cerr(sb_cerr), .sb_cdst(sb_cdst)
    );

    pci_unit_model pci (
        .pclk(pclk), .preset_n(preset_n), .hreset_n(hreset_n),
        .pci_in_valid(pci_in_valid), .pci_in_ready(pci_in_ready), .pci_in_stop(pci_in_stop),
        .pci_in_cmd(pci_in_cmd), .pci_in_data(pci_in_data), .pci_in_be(pci_in_be), .pci_in_last(pci_in_last),
        .pci_rd_valid(pci_rd_valid), .pci_rd_ready(pci_rd_ready), .pci_rd_kind(pci_rd_kind), .pci_rd_data(pci_rd_data),
        .pci_ob_valid(pci_ob_valid), .pci_ob_ready(pci_ob_ready), .pci_ob_first(pci_ob_first), .pci_ob_last(pci_ob_last),
        .pci_ob_cmd(pci_ob_cmd), .pci_ob_data(pci_ob_data), .pci_ob_be(pci_ob_be),
        .pci_oc_valid(pci_oc_valid), .pci_oc_retry(pci_oc_retry), .pci_oc_err(pci_oc_err), .pci_oc_data(pci_oc_data)
    );

    register_port_model registers (
        .hclk(hclk), .hreset_n(hreset_n),
        .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
    );

    phb_model model;
    string test;
    int seed = 1;
    real watchdog_us = 400.0;
    bit armed = 0;

    // outbound windows and the inbound prefetchable window used by the tests
    localparam logic [31:0] OB_PF = 32'h8000_0000;
    localparam logic [31:0] OB_NP = 32'h9000_0000;
    localparam logic [31:0] OB_IO = 32'hA000_0000;
    localparam logic [31:0] IB_LIMIT = 32'h0FFF_F000;
    localparam logic [31:0] OUTSIDE = 32'h2000_0000;

    always #(hclk_period / 2.0) hclk_source = ~hclk_source;
    always #(sclk_period / 2.0) sclk = ~sclk;
    initial begin
        #3.7;
        forever #(pclk_period / 2.0) pclk_source = ~pclk_source;
    end

    // Test helpers

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    task automatic case_start(string name, string what);
        model.now_ps = now_ps();
        $display("CASE %s %s (%0d ns)", name, what, now_ps() / 1000);
    endtask

    task automatic hclk_cycles(int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic pclk_cycles(int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic check(bit condition, string message);
        if (!condition) begin
            model.now_ps = now_ps();
            model.fail(message);
        end
    endtask

    task automatic set_control(bit ob_en, bit pf_en, bit merge_en, int v0);
        registers.write_register(REG_CONTROL, {26'b0, 2'(v0 - 1), 1'b0, merge_en, pf_en, ob_en});
    endtask

    task automatic set_windows();
        registers.write_register(REG_OB_PF_BASE, OB_PF);
        registers.write_register(REG_OB_PF_LIMIT, OB_PF + 32'h0FFF_F000);
        registers.write_register(REG_OB_NP_BASE, OB_NP);
        registers.write_register(REG_OB_NP_LIMIT, OB_NP + 32'h00FF_F000);
        registers.write_register(REG_OB_IO_BASE, OB_IO);
        registers.write_register(REG_OB_IO_LIMIT, OB_IO + 32'h0000_F000);
        registers.write_register(REG_IB_PF_BASE, 32'h0);
        registers.write_register(REG_IB_PF_LIMIT, IB_LIMIT);
        set_control(1, 1, 1, 2);
    endtask

    // Bits 7:0 of STATUS may count the entries in use or hold one bit for
    // each, so a count is checked against both readings.
    function automatic bit entries_are(int field, int count);
        return field == count || $countones(field[7:0]) == count;
    endfunction

    task automatic read_status(output int entries_used, output int lines_held, output bit pclk_ready);
        logic [31:0] value;
        registers.read_register(REG_STATUS, value);
        entries_used = value[7:0];
        lines_held = value[14:8];
        pclk_ready = value[16];
    endtask

    // Resets as the tests apply them. The fabric resets with hreset_n.
    // Assertion may come at any time, but a release comes 1 ns after an edge
    // of its own clock, where the synchronizer cannot sample it at that edge.
    task automatic after_hclk();
        @(posedge hclk);
        #(INPUT_SKEW);
    endtask

    task automatic after_pclk();
        @(posedge pclk);
        #(INPUT_SKEW);
    endtask

    task automatic assert_hreset();
        model.now_ps = now_ps();
        bus.hreset_time = now_ps();
        registers.hreset_fall = $realtime;
        hreset_n = 0;
        model.hclk_reset();
    endtask

    task automatic release_hreset();
        after_hclk();
        hreset_n = 1;
    endtask

    task automatic assert_preset();
        model.now_ps = now_ps();
        pci.preset_time = now_ps();
        preset_n = 0;
        model.pclk_reset();
        model.optional_from = now_ps();
        model.optional_until = -1;
    endtask

    task automatic release_preset();
        after_pclk();
        preset_n = 1;
        model.optional_until = now_ps() + 400_000;
    endtask

    // A pulse starts 1 ns after an edge of its own clock and lasts exactly
    // its width. The widths that the tests use end clear of that clock's edges.
    task automatic hreset_pulse(real width_ns);
        after_hclk();
        assert_hreset();
        #(width_ns);
        hreset_n = 1;
    endtask

    task automatic preset_pulse(real width_ns);
        after_pclk();
        assert_preset();
        #(width_ns);
        preset_n = 1;
        model.optional_until = now_ps() + 400_000;
    endtask

    // Waits until the design answers the register port and takes PCI commands.
    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!(pci_in_ready && preset_n && hreset_n) && waited < 400) begin
            @(posedge pclk);
            waited++;
        end
        check(waited < 400, "pci_in_ready did not rise after reset");
    endtask

    // Waits until every posted write is written and every outbound write sent.
    task automatic drain(int limit_us = 60);
        longint start;
        start = now_ps();
        while (now_ps() - start < limit_us * 1_000_000) begin
            model.drop_done_items();
            if (model.all_posted_written() && model.first_required_item() < 0 && pci.idle() && bus.requests.size() == 0
                && bus.read_outstanding == null)
                break;
            hclk_cycles(16);
        end
        model.now_ps = now_ps();
        if (!model.all_posted_written()) begin
            int oldest;
            void'(model.posted_outstanding(now_ps(), oldest));
            model.fail($sformatf("posted write %0d to %h never became visible", oldest, model.phases[oldest].dword));
        end
        if (model.first_required_item() >= 0)
            model.fail($sformatf("outbound %0d to %h never reached PCI", model.items[model.first_required_item()].kind,
                                 model.items[model.first_required_item()].address));
        bus.wait_quiet();
    endtask

    function automatic real percent(int phases, int first_edge, int last_edge);
        if (first_edge < 0 || last_edge < first_edge)
            return 0.0;
        return 100.0 * phases / (last_edge - first_edge + 1);
    endfunction

    // Outbound burst figure over the bursts that closed since a given index.
    function automatic real outbound_percent(int from);
        int phases;
        int cycles;
        phases = 0;
        cycles = 0;
        for (int k = from; k < pci.ob_burst_lengths.size(); k++) begin
            phases += pci.ob_burst_lengths[k];
            cycles += pci.ob_burst_last_edge[k] - pci.ob_burst_first_edge[k] + 1;
        end
        return cycles == 0 ? 0.0 : 100.0 * phases / cycles;
    endfunction

    task automatic fast_bus();
        bus.grant_interval = 2;
        bus.grant_delay_pct = 0;
        bus.ack_delay_max = 0;
        bus.wgnt_delay_max = 0;
        bus.return_delay_max = 0;
        bus.snoop_delay_max = 0;
    endtask

    task automatic relaxed_bus();
        bus.grant_interval = 2;
        bus.grant_delay_pct = 30;
        bus.ack_delay_max = 3;
        bus.wgnt_delay_max = 3;
        bus.return_delay_max = 4;
        bus.snoop_delay_max = 2;
    endtask

    // Scan clock selection. scan_mode and the models' clocks change only while
    // hclk, pclk and sclk are all low, so neither the block's root muxes nor
    // the models see an extra edge.
    task automatic all_clocks_low();
        while (hclk_source || pclk_source || sclk)
            #0.1;
    endtask

    task automatic run_on_sclk();
        all_clocks_low();
        scan_mode = 1;
        scan_clocks = 1;
    endtask

    task automatic run_on_functional_clocks();
        all_clocks_low();
        scan_mode = 0;
        scan_clocks = 0;
    endtask

    `include "phb_buffer_tests.svh"
    `include "phb_buffer_tests_reads.svh"
    `include "phb_buffer_tests_resets.svh"

    // Start, test and verdict

    initial begin
        string plus;
        real period;
        model = new();
        bus.model = model;
        pci.model = model;
        registers.model = model;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($value$plusargs("period_ns=%f", period))
            hclk_period = period;
        if ($value$plusargs("entries=%d", pci.entries))
            ;
        if ($test$plusargs("trace"))
            bus.trace = 1;
        model.test_name = test;
        void'($urandom(seed));
        $display("phb_buffer_tb: test %s, seed %0d, HCLK %0.3f ns, PCLK %0.3f ns", test, seed, hclk_period, pclk_period);

        // Both resets fall just after time 0, so the asynchronous clears see
        // an edge, and outputs are judged once reset has acted.
        #(0.5);
        hreset_n = 0;
        preset_n = 0;
        repeat (4) @(posedge hclk);
        armed = 1;
        bus.armed = 1;
        pci.armed = 1;
        registers.armed = 1;
        release_preset();
        hclk_cycles(1);
        release_hreset();
        wait_ready();
        set_windows();

        run_test();
        drain();
        if (model.errors == 0) begin
            $display("phb_buffer_tb: %0d posted phases, %0d outbound transactions, %0d bus writes, %0d bus reads, %0d reads done",
                     model.phases.size(), pci.ob_transactions, bus.own_writes, bus.own_reads, pci.reads_done);
            $display("BENCH PASS");
        end
        $finish;
    end

    // watchdog, whose limit each run sets
    initial begin
        forever begin
            #1000;
            if ($realtime > watchdog_us * 1000.0) begin
                $display("ERROR watchdog: test %s still running after %0.1f us", test, watchdog_us);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    task automatic run_test();
        case (test)
            "workload": test_workload();
            "reset_hclk": test_reset_hclk();
            "reset_pclk": test_reset_pclk();
            "snoop": test_snoop();
            "retry": test_retry();
            "reads8": test_reads8();
            "registers": test_registers();
            "ordering": test_ordering();
            "streams": test_streams();
            "fairness": test_fairness();
            "outbound": test_outbound();
            "random": test_random();

            // single delayed-read cases, outside the sign-off runs
            "starved_repeat": test_starved_repeat();
            "starved_snooped": test_starved_snooped();
            "starved_slow_repeat": test_starved_slow_repeat();
            "stream_behind_posted": test_stream_behind_posted();
            "held_streams": begin
                test_held_stream_written();
                test_held_stream_snooped();
                test_held_stream_abandoned();
            end
            "repeats_while_held": test_repeats_while_held();
            "refill_behind_retried_write": test_refill_behind_retried_write();
            "refill_behind_lone_write": test_refill_behind_lone_write();
            "held_behind_counted_writes": test_held_behind_counted_writes();
            "held_stream_resets": begin
                test_held_stream_reset(0);
                test_held_stream_reset(1);
            end
            "held_stream_snoop_race": test_held_stream_snoop_race();
            "held_stream_kept_refetch": test_held_stream_kept_refetch();
            "held_stream_drop_ready": test_held_stream_drop_ready();
            "held_stream_others": begin
                test_held_stream_others();
                test_held_stream_dropped_then_other();
            end
            default: begin
                $display("ERROR unknown test %s", test);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
    endtask

endmodule
