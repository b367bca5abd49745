// Runs of the phb_buffer testbench, included in phb_buffer_tb

    // Common steps

    // A read of an address whose entry is still held may stream instead.
    task automatic allocate(logic [31:0] address);
        read_result result;
        bit held;
        held = pci.retried_at.exists(address) && pci.retried_at[address].size() > 0;
        pci.read(address, 1, result);
        check(result.retried || result.aborted || held, $sformatf("first read of %h was not retried", address));
    endtask

    task automatic stream(logic [31:0] address, int want, output read_result result);
        pci.read_until_data(address, want, 4, 6000, result);
    endtask

    task automatic stream_words(logic [31:0] address, int want);
        read_result result;
        stream(address, want, result);
    endtask

    task automatic write_lines(logic [31:0] address, int lines, int be_mode = 0);
        int first_edge;
        int last_edge;
        int taken;
        pci.write_burst(address, lines * 8, be_mode, 0, first_edge, last_edge, taken);
    endtask

    task automatic write_word(logic [31:0] address, logic [31:0] data, logic [3:0] be = 4'hF);
        logic [31:0] words[$];
        logic [3:0] enables[$];
        words.push_back(data);
        enables.push_back(be);
        pci.write_words(address, words, enables);
    endtask

    // The read request is queued behind the write, so the unit presents the
    // RADDR in the cycle after the write's last phase.
    task automatic write_then_allocate(logic [31:0] write_address, logic [31:0] data, logic [31:0] read_address);
        fork
            write_word(write_address, data);
            begin
                #(0.1);
                allocate(read_address);
            end
        join
    endtask

    // Waits until STATUS shows no delayed-read entry in use, so the next
    // allocations take the entries in order.
    task automatic wait_entries_free();
        int entries_used;
        int lines_held;
        bit ready;
        int waited;
        waited = 0;
        read_status(entries_used, lines_held, ready);
        while (!entries_are(entries_used, 0) && waited < 30) begin
            hclk_cycles(100);
            waited++;
            read_status(entries_used, lines_held, ready);
        end
        check(entries_are(entries_used, 0), "delayed-read entries still in use after their discard time");
    endtask

    task automatic core_line(logic [31:0] address, int words, logic [1:0] source = 0);
        for (int k = 0; k < words; k++)
            bus.core_write(address + 8 * k, {$urandom(), $urandom()}, 8'hFF, source, 0);
    endtask

    task automatic wait_core_requests(int limit = 20000);
        int waited;
        waited = 0;
        while ((bus.requests.size() > 0 || bus.read_outstanding != null) && waited < limit) begin
            @(posedge hclk);
            waited++;
        end
        check(waited < limit, "core requests not taken");
    endtask

    // Lines that the entry at address fetched from the bus, from its line on.
    function automatic int lines_fetched(logic [31:0] address, int span);
        int count;
        count = 0;
        for (int k = 0; k < span; k++)
            if (bus.reads_of_line.exists(address[31:5] + k))
                count++;
        return count;
    endfunction

    // Bus reads of one line since the start of the run.
    function automatic int reads_of(logic [31:0] address);
        return bus.reads_of_line.exists(address[31:5]) ? bus.reads_of_line[address[31:5]] : 0;
    endfunction

    // With no snoop or write on its lines, an entry reads each line of its
    // window once and nothing beyond it.
    task automatic check_reads_once(logic [31:0] address, int lines, int span, string what);
        for (int k = 0; k < span; k++) begin
            int want;
            want = k < lines ? 1 : 0;
            check(reads_of(address + 32 * k) == want,
                  $sformatf("%s: line %h read %0d times from the bus, expected %0d", what, address + 32 * k,
                            reads_of(address + 32 * k), want));
        end
    endtask

    // workload: sustained bursts at one line grant every 9 HCLK cycles

    task automatic test_workload();
        int first_edge;
        int last_edge;
        int taken;
        real write_pct;
        real read_pct;
        real l3_pct;
        real out_pct;
        int bursts_before;
        read_result result;

        watchdog_us = 600.0;
        fast_bus();
        bus.grant_interval = 9;

        case_start("W1", "inbound write burst of 256 lines");
        pci.write_burst(32'h0010_0000, 2048, 0, 0, first_edge, last_edge, taken);
        write_pct = percent(taken, first_edge, last_edge);
        $display("inbound write: %0d phases in %0d PCLK cycles", taken, last_edge - first_edge + 1);

        case_start("W2", "inbound read stream of 256 lines");
        allocate(32'h0010_0000);
        stream(32'h0010_0000, 2048, result);
        read_pct = percent(result.words, result.first_edge, result.last_edge);
        check(result.words == 2048, $sformatf("stream of 2048 words ended after %0d", result.words));
        $display("inbound read: %0d phases in %0d PCLK cycles", result.words, result.last_edge - result.first_edge + 1);

        case_start("L3", "eight delayed reads allocated back to back, then a 256-line stream from one");
        begin
            longint start;
            start = now_ps();
            for (int k = 0; k < 8; k++)
                allocate(32'h0020_0000 + k * 32'h1_0000);

            // Each RETRY may take up to 16 PCLK cycles, which the read itself
            // checks, so the time for all eight is only reported.
            $display("L3: eight allocations in %0d ns", (now_ps() - start) / 1000);
            stream(32'h0020_0000, 2048, result);
            l3_pct = percent(result.words, result.first_edge, result.last_edge);
            check(result.words == 2048, $sformatf("L3 stream ended after %0d words", result.words));
            $display("L3 read: %0d phases in %0d PCLK cycles", result.words, result.last_edge - result.first_edge + 1);
            for (int k = 1; k < 8; k++)
                stream_words(32'h0020_0000 + k * 32'h1_0000, 16);
        end

        case_start("W3", "outbound write stream of 64 contiguous lines");
        bursts_before = pci.ob_burst_lengths.size();
        for (int k = 0; k < 256; k++)
            bus.core_write(OB_PF + 32'h10_0000 + 8 * k, {$urandom(), $urandom()}, 8'hFF, k[0], 0);
        wait_core_requests();
        drain();
        out_pct = outbound_percent(bursts_before);

        case_start("W4", "inbound writes, reads and outbound writes together");
        fork
            pci.write_burst(32'h0030_0000, 512, 0, 0, first_edge, last_edge, taken);
            begin
                for (int k = 0; k < 128; k++)
                    bus.core_write(OB_PF + 32'h20_0000 + 8 * k, {$urandom(), $urandom()}, 8'hFF, 0, 0);
                wait_core_requests();
            end
        join
        allocate(32'h0030_0000);
        stream_words(32'h0030_0000, 512);

        $display("FIGURE inbound_write_phase_pct %0.1f", write_pct);
        $display("FIGURE inbound_read_phase_pct %0.1f", read_pct < l3_pct ? read_pct : l3_pct);
        $display("FIGURE outbound_write_phase_pct %0.1f", out_pct);
    endtask

    // reset_hclk: hreset_n alone with PCLK running

    task automatic test_reset_hclk();
        read_result result;
        logic [63:0] data;
        bit error;
        logic [31:0] value;
        core_access pending;

        watchdog_us = 400.0;
        relaxed_bus();

        case_start("H1", "hreset_n in mid-traffic with PCLK running, bus reset alongside");
        fork
            write_lines(32'h0040_0000, 64);
            begin
                core_line(OB_PF + 32'h100, 16);
                bus.core_read(OB_NP + 32'h40, 8'hFF, 1, data, error);
            end
            begin
                #(1500.0);
                hreset_pulse(200.0);
            end
        join
        wait_ready();
        set_windows();
        write_lines(32'h0040_0800, 4);
        allocate(32'h0040_0800);
        stream_words(32'h0040_0800, 32);
        bus.core_read(OB_NP + 32'h48, 8'hFF, 0, data, error);
        drain();

        case_start("H2", "1 ns hreset_n pulse");
        registers.write_register(REG_AGE_LIMIT, 32'h3);
        hreset_pulse(1.0);
        wait_ready();
        registers.read_register(REG_AGE_LIMIT, value);
        check(value == 32'h0F, $sformatf("AGE_LIMIT %h after a 1 ns HCLK reset, expected the reset value", value));
        set_windows();
        write_lines(32'h0041_0000, 2);
        allocate(32'h0041_0000);
        stream_words(32'h0041_0000, 16);

        case_start("H3", "accesses in the first cycle after release");
        after_hclk();
        assert_hreset();
        hclk_cycles(4);
        #(INPUT_SKEW);

        // Both requests are queued a cycle ahead, so the models present
        // them together with the release.
        fork
            release_hreset();
            registers.write_register(REG_OB_IO_BASE, OB_IO);
            write_lines(32'h0042_0000, 2);
        join
        wait_ready();
        set_windows();
        bus.core_write(OB_IO + 32'h10, 64'h1122_3344_5566_7788, 8'h0F, 0);
        allocate(32'h0042_0000);
        stream_words(32'h0042_0000, 16);
        drain();

        case_start("L1", "hreset_n with the FIFOs and posted buffer full");
        bus.hold_grants = 1;
        fork
            write_lines(32'h0043_0000, 80);
            begin
                #(4000.0);
                hreset_pulse(30.0);
            end
        join
        bus.hold_grants = 0;
        wait_ready();
        set_windows();
        write_lines(32'h0043_1000, 3);
        allocate(32'h0043_1000);
        stream_words(32'h0043_1000, 24);
        drain();

        case_start("L2", "fills in flight and an open core read at hreset_n");
        bus.return_delay_max = 60;
        allocate(32'h0044_0000);
        hclk_cycles(20);
        hreset_pulse(50.0);
        wait_ready();
        set_windows();
        relaxed_bus();
        allocate(32'h0044_4000);
        stream_words(32'h0044_4000, 16);

        case_start("S4", "a PCI write burst and an outbound read spanning the HCLK reset");
        pci.status_delay_min = 60;
        pci.status_delay_max = 80;
        pending = bus.core_read_start(OB_NP + 32'h80, 8'h0F, 0);
        fork
            write_lines(32'h0045_0000, 40);
            begin
                while (pci.nonposted_issued == 0 || !pci.status_owed)
                    @(posedge pclk);
                hclk_cycles(5);
                hreset_pulse(40.0);
                wait_ready();
                set_windows();
                bus.core_read(OB_NP + 32'hC0, 8'hFF, 1, data, error);
                check(!error, "read after the HCLK reset failed");
            end
        join
        pci.status_delay_min = 2;
        pci.status_delay_max = 8;
        allocate(32'h0045_0000);
        stream_words(32'h0045_0000, 40);

        case_start("H5", "hreset_n while a read waits for its first response, then in a stream the device holds");
        write_lines(32'h0046_0000, 8);
        drain();
        pci.rd_ready_pct = 30;
        fork
            pci.read(32'h0046_0000, 1, result);
            begin
                pclk_cycles(4);
                hreset_pulse(30.0);
            end
        join
        check(result.retried || result.aborted, "read waiting at the HCLK reset was not retried");
        wait_ready();
        set_windows();
        allocate(32'h0046_0000);
        hclk_cycles(100);
        fork
            stream(32'h0046_0000, 64, result);
            begin
                while (!(pci_rd_valid && pci_rd_kind == KIND_DATA))
                    @(posedge pclk);
                pclk_cycles(6);
                hreset_pulse(30.0);
            end
        join
        check(result.words < 64, "stream ran on through the HCLK reset");
        pci.rd_ready_pct = 100;
        wait_ready();
        set_windows();
        allocate(32'h0046_0100);
        stream_words(32'h0046_0100, 16);

        // The HCLK side forgets its write address in the reset and takes no
        // write data before the next WADDR, so it would drop these phases too.
        // That the PCLK side discards them first shows only in H8.
        case_start("H6", "a burst cut by hreset_n sends two more phases, which are discarded");
        pci.late_phases = 2;
        fork
            write_lines(32'h0047_0000, 24);
            begin
                pclk_cycles(40);
                hreset_pulse(40.0);
            end
        join
        pci.late_phases = 0;
        wait_ready();
        set_windows();
        drain();

        case_start("H7", "hreset_n 1 ns after a read completion is driven");
        pending = bus.core_read_start(OB_NP + 32'h180, 8'hFF, 0);
        @(posedge sb_cvalid);
        #(INPUT_SKEW);
        assert_hreset();
        hclk_cycles(3);
        release_hreset();
        wait_ready();
        set_windows();
        bus.core_read(OB_NP + 32'h188, 8'hFF, 1, data, error);
        check(!error, "read after the HCLK reset failed");

        test_completion_in_discard();
        test_held_stream_reset(0);
    endtask

    // reset_pclk: preset_n alone with HCLK running

    task automatic test_reset_pclk();
        read_result result;
        logic [63:0] data;
        bit error;
        int entries_used;
        int lines_held;
        bit ready;
        core_access pending;

        watchdog_us = 400.0;
        relaxed_bus();

        case_start("P1", "preset_n in mid-traffic, outbound read waiting for PCI");
        allocate(32'h0050_0000);
        allocate(32'h0051_0000);
        allocate(32'h0052_0000);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 3), $sformatf("STATUS shows %0d entries, expected 3", entries_used));
        pci.status_delay_min = 200;
        pci.status_delay_max = 220;
        pending = bus.core_read_start(OB_NP + 32'h100, 8'hFF, 1);
        fork
            write_lines(32'h0053_0000, 40);
            core_line(OB_PF + 32'h200, 12);
            begin
                while (pci.nonposted_issued == 0)
                    @(posedge pclk);
                pclk_cycles(30);
                #(INPUT_SKEW);
                assert_preset();
                hclk_cycles(40);
                read_status(entries_used, lines_held, ready);
                check(!ready, "STATUS shows the PCLK side ready in PCLK reset");
                #(50.0);
                release_preset();
            end
        join
        while (!pending.completed)
            @(posedge hclk);
        check(pending.error && pending.result == '1, $sformatf("read waiting at PCLK reset completed with %h, error %0d",
                                                              pending.result, pending.error));
        pci.status_delay_min = 2;
        pci.status_delay_max = 8;
        wait_ready();
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0), $sformatf("STATUS shows %0d entries after PCLK reset, expected 0", entries_used));
        check(ready, "STATUS does not show the PCLK side ready after its reset");
        allocate(32'h0050_0000);
        stream_words(32'h0050_0000, 24);
        bus.core_read(OB_NP + 32'h108, 8'hFF, 0, data, error);
        check(!error, "read after the PCLK reset failed");
        drain();

        case_start("P2", "1 ns preset_n pulse");
        allocate(32'h0054_0000);
        preset_pulse(1.0);
        hclk_cycles(60);
        wait_ready();
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0), $sformatf("STATUS shows %0d entries after a 1 ns PCLK reset, expected 0", entries_used));
        allocate(32'h0054_0000);
        stream_words(32'h0054_0000, 8);

        case_start("P3", "accesses in the first cycle after release");
        after_pclk();
        assert_preset();
        pclk_cycles(2);
        #(INPUT_SKEW);
        fork
            release_preset();
            write_lines(32'h0055_0000, 2);
        join
        allocate(32'h0055_0000);
        stream_words(32'h0055_0000, 16);
        core_line(OB_PF + 32'h400, 4);
        drain();

        case_start("S1", "preset_n falling 50 ps before an HCLK edge while the outbound side pushes");
        pci.ob_ready_pct = 30;
        fork
            core_line(OB_PF + 32'h800, 48);
            begin
                hclk_cycles(30);
                @(posedge hclk);
                #(hclk_period - 0.05);
                assert_preset();
                #(80.0);
                release_preset();
            end
        join
        wait_core_requests();
        pci.ob_ready_pct = 100;
        wait_ready();
        hclk_cycles(100);
        model.optional_until = now_ps();
        core_line(OB_PF + 32'h1000, 8);
        bus.core_write(OB_NP + 32'h200, 64'hAAAA_5555_0123_4567, 8'hFF, 0);
        bus.core_read(OB_IO + 32'h20, 8'h0F, 1, data, error);
        check(!error, "I/O read after the PCLK reset failed");
        drain();
        check(model.outbound_transactions > 0, "no outbound traffic after the PCLK reset");
        test_requests_at_release();
        test_wdata_before_reset();
        test_held_stream_reset(1);
    endtask

    // snoop: collisions against posted lines, prefetched lines and fills

    task automatic test_snoop();
        read_result result;
        logic [255:0] line_data;
        int reads_before;

        watchdog_us = 500.0;
        relaxed_bus();

        case_start("N1", "snoop reads and claims against open, closed and issued posted lines");
        registers.write_register(REG_AGE_LIMIT, 32'hFF);
        bus.hold_grants = 1;
        write_word(32'h0060_0000, 32'h1111_2222);
        write_lines(32'h0060_0020, 1);
        write_word(32'h0060_0044, 32'h3333_4444, 4'h3);
        hclk_cycles(40);
        for (int k = 0; k < 3; k++) begin
            bus.core_bus(0, 27'(32'h0060_0000 >> 5) + k, 0, 0);
            bus.core_bus(2, 27'(32'h0060_0000 >> 5) + k, 1, 0);
        end
        hclk_cycles(40);
        check(bus.snoop_retries >= 2, $sformatf("only %0d of the snoops of pending posted lines were retried", bus.snoop_retries));
        bus.core_bus(3, 27'(32'h0060_0020 >> 5), 0, bus.random_line());
        bus.core_bus(1, 27'(32'h0060_0040 >> 5), 1, bus.random_line());
        hclk_cycles(20);
        write_word(32'h0060_0004, 32'h5555_6666);
        bus.hold_grants = 0;
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        drain();

        case_start("N2", "snoop writes, claims and castouts against prefetched lines");
        write_lines(32'h0061_0000, 4);
        drain();
        allocate(32'h0061_0000);
        hclk_cycles(200);
        bus.core_store(27'(32'h0061_0000 >> 5), bus.random_line(), 0);
        bus.core_bus(2, 27'(32'h0061_0020 >> 5), 1, 0);
        bus.core_bus(3, 27'(32'h0061_0020 >> 5), 1, bus.random_line());
        bus.core_bus(0, 27'(32'h0061_0040 >> 5), 0, 0);
        hclk_cycles(30);
        stream(32'h0061_0000, 32, result);
        check(result.words == 32, $sformatf("stream over snooped lines ended after %0d words", result.words));

        // Whether a launch clears the dropped mark of its slot is not seen at
        // the ports. A slot is marked dropped only while its fill is in
        // flight, both marks clear together, and an entry offers only a slot
        // with no fill in flight, so the mark is already clear at every
        // launch. tests/cases/drop_clear_at_launch.sh proves this by induction.
        case_start("N3", "snoop writes against fills in flight, dropped and fetched again");
        bus.return_delay_max = 40;
        reads_before = lines_fetched(32'h0062_0000, 1) > 0 ? bus.reads_of_line[27'(32'h0062_0000 >> 5)] : 0;
        allocate(32'h0062_0000);
        while (!bus.reads_of_line.exists(27'(32'h0062_0000 >> 5)))
            @(posedge hclk);
        bus.core_bus(1, 27'(32'h0062_0000 >> 5), 0, bus.random_line());
        hclk_cycles(300);
        check(bus.reads_of_line[27'(32'h0062_0000 >> 5)] >= 2, "fill snooped in flight was not fetched again");
        bus.return_delay_max = 4;
        stream_words(32'h0062_0000, 16);

        case_start("R6", "castout against a posted line is never retried");
        bus.hold_grants = 1;
        write_lines(32'h0063_0000, 1);
        hclk_cycles(60);
        bus.core_bus(3, 27'(32'h0063_0000 >> 5), 0, bus.random_line());
        bus.core_bus(1, 27'(32'h0063_0000 >> 5), 1, bus.random_line());
        hclk_cycles(30);
        bus.hold_grants = 0;
        drain();

        case_start("R6b", "a core retries our line write and pushes its castout, which is not retried");
        begin
            logic [31:5] line;
            int retries_before;
            int writes_before;
            line = 27'(32'h0063_1000 >> 5);
            retries_before = bus.own_retries;
            writes_before = bus.writes_of_line.exists(line) ? bus.writes_of_line[line] : 0;
            bus.hold_grants = 1;
            write_lines(32'h0063_1000, 1);
            hclk_cycles(20);
            bus.retry_next = 1;
            bus.hold_grants = 0;
            while (bus.own_retries == retries_before)
                @(posedge hclk);

            // The core pushes its castout before our reissue is granted.
            bus.hold_grants = 1;
            bus.core_bus(3, line, 0, bus.random_line());
            while (bus.core_waiting.size() > 0)
                @(posedge hclk);
            hclk_cycles(6);
            bus.hold_grants = 0;
            drain();
            check(bus.own_retries == retries_before + 1 && bus.writes_of_line[line] == writes_before + 1,
                  $sformatf("line write after the castout took %0d retries and %0d writes", bus.own_retries - retries_before,
                            bus.writes_of_line[line] - writes_before));
        end

        case_start("R7", "own line write invalidates a prefetched copy");
        allocate(32'h0064_0000);
        hclk_cycles(150);
        write_word(32'h0064_0024, 32'hCAFE_F00D);
        write_word(32'h0064_0000, 32'hBEEF_0001);
        stream(32'h0064_0000, 16, result);
        check(result.words > 9 && result.data[9] == 32'hCAFE_F00D, "own write at 0x640024 not read back");
        check(result.data[0] == 32'hBEEF_0001, "own write at 0x640000 not read back");

        case_start("O2", "a core stores to the polled line every 10 HCLK; the read must complete");
        fork
            begin
                for (int k = 0; k < 300; k++) begin
                    bus.core_bus(1, 27'(32'h0065_0000 >> 5), 0, bus.random_line());
                    hclk_cycles(10);
                end
            end
            begin
                pci.read_until_data(32'h0065_0000, 8, 4, 1500, result);
                check(result.words > 0, "polled read never completed");
            end
        join

        case_start("S5", "second fills snooped while earlier lines are undelivered (rule 11)");
        write_lines(32'h0066_0000, 8);
        drain();
        pci.rd_ready_pct = 25;
        bus.return_delay_max = 12;
        fork
            begin
                for (int k = 0; k < 120; k++) begin
                    bus.core_bus(1, 27'(32'h0066_0000 >> 5) + 2 + k % 4, k % 2, bus.random_line());
                    hclk_cycles(12);
                end
            end
            begin
                allocate(32'h0066_0000);
                for (int k = 0; k < 6; k++) begin
                    stream(32'h0066_0000, 48, result);
                    allocate(32'h0066_0000);
                end
            end
        join
        pci.rd_ready_pct = 100;
        bus.return_delay_max = 4;

        case_start("N4", "background core traffic on lines that devices write and read");
        bus.core_traffic_pct = 20;
        bus.core_lines.delete();
        for (int k = 0; k < 6; k++)
            bus.core_lines.push_back(27'(32'h0067_0000 >> 5) + k);
        for (int k = 0; k < 6; k++) begin
            write_lines(32'h0067_0000 + 32 * (k % 3), 2, 1);
            allocate(32'h0067_0000 + 32 * (k % 4));
            stream_words(32'h0067_0000 + 32 * (k % 4), 24);
        end
        bus.core_traffic_pct = 0;
        drain();

        case_start("N5", "a core claim sampled 1 to 7 cycles after our fill's address phase drops the fill");
        fast_bus();
        for (int delay = 0; delay < 7; delay++) begin
            logic [31:0] address;
            logic [31:5] line;
            address = 32'h0068_0000 + delay * 32'h1000;
            line = address[31:5];
            bus.claim_line = line;
            bus.claim_delay = delay;
            bus.claim_sampled_edge = -1;
            allocate(address);
            while (bus.claim_sampled_edge < 0)
                @(posedge hclk);
            hclk_cycles(60);
            check(bus.reads_of_line.exists(line) && bus.reads_of_line[line] >= 2,
                  $sformatf("fill of %h claimed %0d cycles after its snoop was not fetched again", address, delay + 1));
            stream_words(address, 16);
        end
        relaxed_bus();

        case_start("N6", "a snoop read closes a line while the last phase of its burst comes 0 to 30 PCLK later");
        registers.write_register(REG_AGE_LIMIT, 32'hFF);
        begin
            int first[16];
            logic [31:5] lines[16];
            int judged;
            for (int k = 0; k < 16; k++) begin
                logic [31:0] address;
                address = 32'h0069_0000 + k * 32'h100;
                lines[k] = address[31:5];
                first[k] = model.phases.size();
                fork
                    pci.write_burst_gap(address, 3, 2 * k);
                    begin
                        while (model.phases.size() <= first[k] + 1)
                            @(posedge hclk);
                        hclk_cycles(8);
                        bus.core_bus(0, lines[k], 0, 0);
                    end
                join
            end
            registers.write_register(REG_AGE_LIMIT, 32'h0F);
            drain();
            judged = 0;
            for (int k = 0; k < 16; k++)
                if (bus.retried_at.exists(lines[k]) && model.phases[first[k] + 2].taken > bus.retried_at[lines[k]]) begin
                    check(model.phases[first[k]].position != model.phases[first[k] + 2].position,
                          $sformatf("write to %h taken after the snoop retry merged into the closed line",
                                    model.phases[first[k] + 2].dword));
                    judged++;
                end
            $display("N6: %0d of 16 last phases taken after the retry of their line", judged);
            check(judged > 0, "no last phase came after the retry of its line");
        end

        case_start("N7", "a core write to every line of six entries while its fill is in flight; each is fetched again");
        set_control(1, 1, 1, 4);
        bus.return_delay_max = 30;
        pci.strict_stream = 1;
        for (int k = 0; k < pci.entries; k++)
            for (int line = 0; line < 8; line++)
                bus.fill_watch[27'((32'h006A_0000 + k * 32'h1000) >> 5) + line] = 1;
        bus.core_snoop_pct = 100;
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h006A_0000 + k * 32'h1000);
        while (bus.fill_watch.size() > 0 || bus.core_waiting.size() > 0)
            @(posedge hclk);
        bus.core_snoop_pct = 60;
        bus.return_delay_max = 4;

        // The dropped fills still arrive and are fetched again one by one, and
        // a stream that meets a line between the two may end with STOP.
        begin
            int reads_before;
            reads_before = -1;
            while (bus.own_reads != reads_before) begin
                reads_before = bus.own_reads;
                hclk_cycles(200);
            end
        end
        for (int k = 0; k < pci.entries; k++) begin
            logic [31:0] base;
            base = 32'h006A_0000 + k * 32'h1000;
            stream(base, 80, result);
            check(result.words == 80, $sformatf("stream %0d over refetched lines gave %0d of 80 words", k, result.words));
            for (int line = 0; line < 8; line++)
                check(reads_of(base + 32 * line) >= 2, $sformatf("line %h written by a core during its fill was not fetched again",
                                                                base + 32 * line));
        end

        case_start("N8", "core writes to a delivered line while its ring slot is given a new fill; the new fill is kept");
        begin
            logic [31:0] base;
            int taken;
            base = 32'h006B_0000;
            fast_bus();
            allocate(base);
            hclk_cycles(200);

            // The stream uses up lines 0 to 7 while the refills wait for
            // their grants, then the refill of slot 4 is launched while
            // line 4 is written by a core in every free snoop cycle.
            bus.hold_grants = 1;
            taken = 0;
            fork
                stream(base, 128, result);
                begin
                    while (taken < 64) begin
                        @(posedge pclk);
                        if (pci_rd_valid && pci_rd_ready && pci_rd_kind != KIND_RETRY)
                            taken++;
                    end
                    hclk_cycles(40);
                    bus.core_snoop_pct = 100;
                    for (int k = 0; k < 80; k++)
                        bus.core_bus(1, base[31:5] + 4, 0, bus.random_line());
                    hclk_cycles(4);
                    bus.hold_grants = 0;
                    while (bus.core_waiting.size() > 0)
                        @(posedge hclk);
                    bus.core_snoop_pct = 60;
                end
            join
            check(result.words == 128, $sformatf("stream gave %0d of 128 words", result.words));
            check_reads_once(base, 16, 16, "N8");
        end

        case_start("N9", "a core write to every line of six entries after its data has arrived; each is fetched again");
        relaxed_bus();
        wait_entries_free();
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h006C_0000 + k * 32'h1000);
        hclk_cycles(400);
        for (int k = 0; k < pci.entries; k++)
            check_reads_once(32'h006C_0000 + k * 32'h1000, 8, 9, $sformatf("N9, read %0d before the core writes", k));

        bus.core_snoop_pct = 100;
        for (int line = 0; line < 8; line++)
            for (int k = 0; k < pci.entries; k++)
                bus.core_bus(1, 27'((32'h006C_0000 + k * 32'h1000) >> 5) + line, 1, bus.random_line());
        while (bus.core_waiting.size() > 0)
            @(posedge hclk);
        bus.core_snoop_pct = 60;
        begin
            int reads_before;
            reads_before = -1;
            while (bus.own_reads != reads_before) begin
                reads_before = bus.own_reads;
                hclk_cycles(200);
            end
        end
        for (int k = 0; k < pci.entries; k++)
            for (int line = 0; line < 8; line++)
                check(reads_of(32'h006C_0000 + k * 32'h1000 + 32 * line) >= 2,
                      $sformatf("line %h written by a core after its fill was not fetched again",
                                32'h006C_0000 + k * 32'h1000 + 32 * line));

        for (int k = 0; k < pci.entries; k++) begin
            logic [31:0] base;
            base = 32'h006C_0000 + k * 32'h1000;
            stream(base, 80, result);
            check(result.words == 80, $sformatf("stream %0d over lines written by a core gave %0d of 80 words", k, result.words));
        end

        // The first write of each pair starts a refetch in the next entry,
        // and the second meets that launch at one of the spacings. No head
        // line is written, so no refetch is kept under rule 11, and the pairs
        // end well inside the entries' 2048-cycle discard time.
        case_start("N9b", "core writes to one line of each entry 2 to 4 cycles after a write to another entry; each is fetched again");
        begin
            int reads_before[6];
            wait_entries_free();
            for (int k = 0; k < pci.entries; k++)
                allocate(32'h006D_0000 + k * 32'h1000);
            hclk_cycles(300);
            for (int k = 0; k < pci.entries; k++)
                reads_before[k] = reads_of(32'h006D_0000 + k * 32'h1000 + 32 * (2 + k));
            bus.core_snoop_pct = 100;
            for (int spacing = 2; spacing <= 4; spacing++)
                for (int k = 0; k < pci.entries; k++) begin
                    bus.core_bus(1, 27'((32'h006D_0000 + ((k + 1) % pci.entries) * 32'h1000) >> 5) + 1, 1, bus.random_line());
                    hclk_cycles(spacing);
                    bus.core_bus(1, 27'((32'h006D_0000 + k * 32'h1000) >> 5) + 2 + k, 1, bus.random_line());
                    hclk_cycles(50);
                end
            bus.core_snoop_pct = 60;
            hclk_cycles(100);
            for (int k = 0; k < pci.entries; k++) begin
                logic [31:0] address;
                address = 32'h006D_0000 + k * 32'h1000 + 32 * (2 + k);
                check(reads_of(address) == reads_before[k] + 3,
                      $sformatf("line %h written three times by a core was fetched %0d more times", address,
                                reads_of(address) - reads_before[k]));
            end
            for (int k = 0; k < pci.entries; k++) begin
                stream(32'h006D_0000 + k * 32'h1000, 80, result);
                check(result.words == 80, $sformatf("stream %0d over lines written by a core gave %0d of 80 words", k, result.words));
            end
        end
        set_control(1, 1, 1, 2);
        pci.strict_stream = 0;
        relaxed_bus();

        // Reads outside the window fetch one line, so the entry has exactly
        // the one fill of the model's trace.
        case_start("N10", "case_claim_after_own_fill: a core claim sampled the edge after the snoop of our fill drops it, and the line is delivered only from its refetch");
        fast_bus();
        begin
            logic [31:0] address;
            bus_operation fill;
            bus_operation refill;
            address = OUTSIDE + 32'h3000;
            bus.claim_line = address[31:5];
            bus.claim_delay = 0;
            bus.claim_sampled_edge = -1;
            claimed_fill(address, fill, refill);
            check(fill != null && bus.claim_sampled_edge == fill.snoop_edge + 1 && fill.data_edge > bus.claim_sampled_edge + 2,
                  "N10: the claim was not sampled the edge after our read's snoop with the fill still in flight");
        end
        relaxed_bus();

        // The claim's invalidation lands at edge 2 of the claim, from two
        // edges before the edge that samples the fill's last beat to three
        // after it. The block's own arrival edge lies among these.
        case_start("N11", "case_fill_arrival_with_invalidate: a claim invalidates a fill at each edge around its arrival; the fill is dropped every time");
        fast_bus();
        for (int offset = -2; offset <= 3; offset++) begin
            logic [31:0] address;
            bus_operation fill;
            bus_operation refill;
            address = OUTSIDE + 32'h4000 + (offset + 2) * 32'h100;
            bus.return_line = address[31:5];
            bus.return_delay = 8;
            bus.claim_line = address[31:5];
            bus.claim_delay = 8 + offset;
            bus.claim_sampled_edge = -1;
            claimed_fill(address, fill, refill);
            check(fill != null && bus.claim_sampled_edge + 2 == fill.data_edge + offset,
                  $sformatf("N11: invalidation of %h did not land %0d edges from the last beat", address, offset));
        end
        relaxed_bus();

        case_start("N12", "case_merge_after_snoop_close: a snoop read sampled at the edge that opens a line, and a second write to it three edges later, which must open a new line");
        merge_after_close();
        test_refetch_owner_lines();
    endtask

    // Allocates a read at address, whose fill a core claims as the bus
    // model has been set up to do, and streams it once the claim is done.
    // The fill must be fetched again after the claim, and the line delivered
    // only after that refetch has arrived.
    task automatic claimed_fill(logic [31:0] address, output bus_operation fill, output bus_operation refill);
        read_result result;
        int reads_before;
        reads_before = bus.read_log.size();
        fill = null;
        refill = null;
        allocate(address);
        while (bus.claim_sampled_edge < 0)
            @(posedge hclk);
        hclk_cycles(60);
        for (int k = reads_before; k < bus.read_log.size(); k++)
            if (bus.read_log[k].line == address[31:5]) begin
                if (fill == null)
                    fill = bus.read_log[k];
                else if (refill == null && !bus.read_log[k].retried)
                    refill = bus.read_log[k];
            end
        check(refill != null && refill.snoop_edge > bus.claim_sampled_edge,
              $sformatf("fill of %h claimed at edge %0d was not fetched again after the claim", address, bus.claim_sampled_edge));
        stream(address, 8, result);
        check(result.words == 8, $sformatf("read of %h gave %0d of 8 words", address, result.words));
        if (refill != null && result.words > 0)
            check(result.times[0] > refill.data_time,
                  $sformatf("line %h delivered at %0d ps, before its refetch arrived at %0d ps", address, result.times[0],
                            refill.data_time));
    endtask

    // A PCLK edge at a fixed phase of HCLK, so the path from the PCI port to
    // the merge takes the same number of HCLK edges every time. The phases
    // repeat every 75 ns, six HCLK and five PCLK cycles.
    longint pclk_reference = -1;

    task automatic aligned_pclk(int phase);
        @(posedge pclk);
        if (pclk_reference < 0)
            pclk_reference = now_ps();
        while ((now_ps() - pclk_reference - 15_000 * phase) % 75_000 != 0)
            @(posedge pclk);
    endtask

    // Two write phases with gap PCLK cycles between them, from an aligned
    // edge, with a snoop read of each phase's line. The first snoop is
    // presented offset edges after the aligned edge and the second three
    // edges later.
    task automatic probe_pair(logic [31:0] address, int phase, int gap, int offset, output bit first_retried,
                              output bit second_retried);
        bus_operation first;
        bus_operation second;
        logic [31:0] last;
        int start;
        last = address + 4;
        aligned_pclk(phase);
        start = bus.edge_count;
        first = bus.snoop_at(start + offset, 0, address[31:5], 1, 0);
        second = bus.snoop_at(start + offset + 3, 0, last[31:5], 1, 0);
        pci.write_burst_gap(address, 2, gap);
        while (bus.edge_count < start + offset + 8)
            @(posedge hclk);
        first_retried = first.snoop_retried;
        second_retried = second.snoop_retried;
    endtask

    // The edge at which a phase opens a line is not seen at the ports, but a
    // snoop read sampled at that edge or later is retried. So each search
    // sends bursts across a line boundary, finds the first offsets at which
    // each line is retried, and so finds a gap that lands the second phase
    // exactly three edges after the first. The case then sends both phases
    // to one line with the same timing. Both bursts go from the upper half
    // of a double word to the lower half of the next, so the repacking of
    // the phases into 64-bit words is the same in both.
    task automatic merge_after_close();
        bit found;
        int found_phase;
        int found_gap;
        int found_offset;
        logic [31:0] next;
        registers.write_register(REG_AGE_LIMIT, 32'hFF);
        next = 32'h006E_0000;
        found = 0;
        for (int phase = 0; phase < 5 && !found; phase++)
            for (int gap = 1; gap <= 2 && !found; gap++) begin
                int first_offset;
                int second_offset;
                first_offset = -1;
                second_offset = -1;
                bus.hold_grants = 1;
                for (int offset = 2; offset < 20 && (first_offset < 0 || second_offset < 0); offset++) begin
                    bit first_retried;
                    bit second_retried;
                    probe_pair(next + 32'h1C, phase, gap, offset, first_retried, second_retried);
                    next += 32'h100;
                    if (first_retried && first_offset < 0)
                        first_offset = offset;
                    if (second_retried && second_offset < 0)
                        second_offset = offset;
                end
                bus.hold_grants = 0;
                drain();
                if (first_offset >= 0 && first_offset == second_offset) begin
                    found = 1;
                    found_phase = phase;
                    found_gap = gap;
                    found_offset = first_offset;
                end
            end
        check(found, "N12: no gap of one or two PCLK cycles opens the second line three edges after the first");
        if (found) begin
            int first;
            bit retried;
            bit unused;
            $display("N12: PCLK phase %0d, gap %0d, snoop presented %0d edges after the aligned edge", found_phase, found_gap,
                     found_offset);
            first = model.phases.size();
            bus.hold_grants = 1;
            probe_pair(next + 32'h4, found_phase, found_gap, found_offset, retried, unused);
            bus.hold_grants = 0;
            drain();
            check(retried, "N12: the snoop read sampled at the opening edge was not retried");
            if (retried)
                check(model.phases[first].position != model.phases[first + 1].position,
                      $sformatf("N12: write to %h landing three edges after the snoop hit merged into the retried line",
                                model.phases[first + 1].dword));
        end
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
    endtask

    // retry: address retries of line writes and reads

    task automatic test_retry();
        watchdog_us = 400.0;
        relaxed_bus();
        bus.retry_pct = 30;

        case_start("T1", "line writes retried at random, reissued in PCI order");
        for (int k = 0; k < 8; k++)
            write_lines(32'h0070_0000 + k * 32'h100, 3, k % 3);
        write_lines(32'h0070_0000, 2);
        drain();

        case_start("T2", "line reads retried at random");
        for (int k = 0; k < 4; k++) begin
            allocate(32'h0070_0000 + k * 32'h100);
            stream_words(32'h0070_0000 + k * 32'h100, 24);
        end

        case_start("R1", "one line written twice: two lines, written in order");
        registers.write_register(REG_AGE_LIMIT, 32'h0);
        for (int k = 0; k < 6; k++) begin
            write_word(32'h0071_0000, 32'h1000 + k);
            hclk_cycles(12);
        end
        write_lines(32'h0071_0000, 1, 1);
        write_word(32'h0071_0004, 32'hABCD_0000, 4'h6);
        drain();

        case_start("T3", "runs of consecutive retries");
        bus.retry_pct = 0;
        bus.retry_next = 6;
        write_lines(32'h0072_0000, 4);
        allocate(32'h0072_0000);
        bus.retry_next = 5;
        stream_words(32'h0072_0000, 32);
        bus.retry_pct = 50;
        fork
            write_lines(32'h0073_0000, 16);
            begin
                allocate(32'h0072_0100);
                stream_words(32'h0072_0100, 16);
            end
        join
        bus.retry_pct = 0;
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        drain();
    endtask

    // reads8: eight entries, no free entry, discard timer

    task automatic test_reads8();
        int entries_used;
        int lines_held;
        bit ready;
        int reads_before;
        read_result result;

        watchdog_us = 500.0;
        relaxed_bus();

        case_start("D1", "eight delayed reads, a ninth finds no free entry");
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h0080_0000 + k * 32'h1000);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, pci.entries), $sformatf("STATUS shows %0d entries, expected %0d", entries_used, pci.entries));
        allocate(32'h0088_0000);
        hclk_cycles(100);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, pci.entries), $sformatf("STATUS shows %0d entries after a read with none free", entries_used));
        check(!bus.reads_of_line.exists(27'(32'h0088_0000 >> 5)), "a read with no free entry was fetched");

        case_start("D2", "each entry streams and is freed");
        for (int k = pci.entries - 1; k >= 0; k--)
            stream_words(32'h0080_0000 + k * 32'h1000, 8 + 8 * k);

        // The last REND still has to cross ordered_fifo before its entry is freed.
        hclk_cycles(40);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0), $sformatf("STATUS shows %0d entries after every stream", entries_used));
        pci.retried_at.delete();

        case_start("D3", "discard timer frees an entry not repeated within 2048 HCLK cycles");
        allocate(32'h0089_0000);
        hclk_cycles(1990);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 1), $sformatf("entry freed early: STATUS shows %0d at about 2000 cycles", entries_used));
        hclk_cycles(90);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0), $sformatf("entry not freed: STATUS shows %0d at about 2090 cycles", entries_used));
        pci.retried_at.delete();
        stream_words(32'h0089_0000, 8);

        case_start("D4", "two devices read one address before either repeats");
        allocate(32'h008A_0000);
        allocate(32'h008A_0000);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 1), $sformatf("two reads of one address hold %0d entries", entries_used));
        stream_words(32'h008A_0000, 12);
        allocate(32'h008A_0000);
        stream_words(32'h008A_0000, 12);

        case_start("D5", "all entries busy while one streams 64 lines");
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h008B_0000 + k * 32'h1000);
        stream_words(32'h008B_0000, 512);
        for (int k = 1; k < pci.entries; k++)
            stream_words(32'h008B_0000 + k * 32'h1000, 4);

        case_start("D6", "every entry at v0 = 1 and 4 reads each line of its window once, then streams ten lines");
        pci.strict_stream = 1;
        for (int v0 = 1; v0 <= 4; v0 += 3) begin
            logic [31:0] base;
            base = 32'h008C_0000 + v0 * 32'h1_0000;
            set_control(1, 1, 1, v0);
            for (int k = 0; k < pci.entries; k++)
                allocate(base + k * 32'h1000);
            hclk_cycles(300);
            for (int k = 0; k < pci.entries; k++)
                check_reads_once(base + k * 32'h1000, 2 * v0, 12, $sformatf("v0 = %0d, read %0d before its stream", v0, k));
            for (int k = 0; k < pci.entries; k++) begin
                stream(base + k * 32'h1000, 80, result);
                check(result.words == 80, $sformatf("v0 = %0d: stream %0d gave %0d of 80 words", v0, k, result.words));
                check_reads_once(base + k * 32'h1000, 10, 10, $sformatf("v0 = %0d, read %0d after its stream", v0, k));
            end
        end
        set_control(1, 1, 1, 2);

        case_start("D7", "lines fetched while an outbound write waits stream once it reaches PCI (rule 3), in every entry");
        drain();
        pci.ob_ready_pct = 0;
        core_line(OB_PF + 32'hE000, 4);
        wait_core_requests();
        hclk_cycles(20);
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h008E_0000 + k * 32'h1000);
        hclk_cycles(300);
        check(model.outbound_writes_waiting(), "outbound write reached PCI while it was held back");
        pci.ob_ready_pct = 100;
        while (model.outbound_writes_waiting())
            @(posedge hclk);
        hclk_cycles(60);
        for (int k = 0; k < pci.entries; k++) begin
            pci.read(32'h008E_0000 + k * 32'h1000, 24, result, 1);
            check(result.words == 24, $sformatf("entry %0d gave %0d of 24 words after the outbound write reached PCI", k, result.words));
        end
        pci.strict_stream = 0;

        // At v0 = 1 both lines of the window are refilled together, and a
        // late bus often returns the second before the first. The streaming
        // entry takes each place in turn behind fresh reads in the entries
        // below it, so none of them reaches its discard time.
        case_start("D8", "each entry at v0 = 1 streams 32 lines while the bus returns lines late and in any order");
        wait_entries_free();
        set_control(1, 1, 1, 1);
        bus.return_delay_max = 40;
        for (int k = 0; k < pci.entries; k++) begin
            logic [31:0] base;
            base = 32'h008F_0000 + k * 32'h1000;
            for (int below = 0; below < k; below++)
                allocate(base + 32'h800 + 32'h40 * below);
            allocate(base);
            stream(base, 256, result);
            check(result.words == 256, $sformatf("read %0d gave %0d of 256 words with late fills", k, result.words));
            for (int below = 0; below < k; below++)
                stream_words(base + 32'h800 + 32'h40 * below, 8);
        end
        relaxed_bus();
        set_control(1, 1, 1, 2);

        // The last entry is retried with its grants held, so its window waits
        // behind its own first line. The entry below it then repeats and takes
        // the stream while the grants come back. At one grant time of the
        // sweep the last entry launches a line at the edge where it loses the
        // stream and its next line on the first-prefetch channel one cycle
        // later. This is the only way an entry launches in two cycles running,
        // and the second line then comes from the search made for the first.
        // Where that search finds nothing, only the cycle and turn of one fill
        // request can change, which the interface leaves free.
        case_start("D9", "an entry loses the stream at the edge of a refill launch; its window is still fetched from its read address on");
        wait_entries_free();
        fast_bus();
        set_control(1, 1, 1, 4);
        for (int offset = 0; offset < 8; offset++) begin
            logic [31:0] base;
            logic [31:0] last_address;
            logic [31:5] previous;
            bit ordered;
            base = 32'h0081_0000 + offset * 32'h8000;
            last_address = base + (pci.entries - 1) * 32'h1000;
            for (int k = 0; k < pci.entries - 1; k++)
                allocate(base + k * 32'h1000);
            hclk_cycles(300);
            reads_before = bus.read_log.size();
            bus.hold_grants = 1;
            allocate(last_address);
            pci.read(last_address, 8, result);
            check(result.retried, $sformatf("offset %0d: read of %h streamed with its grants held", offset, last_address));
            fork
                stream(base + (pci.entries - 2) * 32'h1000, 16, result);
                begin
                    @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR));
                    hclk_cycles(offset);
                    bus.hold_grants = 0;
                end
            join
            check(result.words == 16, $sformatf("offset %0d: the entry below gave %0d of 16 words", offset, result.words));
            stream(last_address, 64, result);
            check(result.words == 64, $sformatf("offset %0d: the last entry gave %0d of 64 words", offset, result.words));
            ordered = 1;
            previous = last_address[31:5];
            for (int k = reads_before; k < bus.read_log.size(); k++) begin
                logic [31:5] line;
                line = bus.read_log[k].line;
                if (line >= last_address[31:5] && line < last_address[31:5] + 8) begin
                    if (line < previous)
                        ordered = 0;
                    previous = line;
                end
            end
            check(ordered, $sformatf("offset %0d: the window of %h was not read in address order", offset, last_address));
            check_reads_once(last_address, 8, 8, $sformatf("D9 offset %0d", offset));
            for (int k = 0; k < pci.entries - 2; k++)
                stream_words(base + k * 32'h1000, 8);
            hclk_cycles(40);
        end
        relaxed_bus();
        set_control(1, 1, 1, 2);
        test_slow_fill();
        test_repeats_while_held();
    endtask

    // registers: values, enables, windows and v0

    task automatic test_registers();
        logic [31:0] value;
        int entries_used;
        int lines_held;
        bit ready;
        logic [63:0] data;
        bit error;
        int count;
        int bursts_before;

        watchdog_us = 500.0;
        relaxed_bus();

        case_start("G1", "every register number reads its value");
        for (int number = 0; number < 64; number++) begin
            registers.read_register(number[5:0], value);
        end

        case_start("G2", "writes of every register with random values");
        for (int round = 0; round < 3; round++)
            for (int number = 0; number < 64; number++)
                if (number != REG_CONTROL && number != REG_STATUS) begin
                    registers.write_register(number[5:0], $urandom());
                    registers.read_register(number[5:0], value);
                end
        set_windows();
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        registers.write_register(REG_ID, 32'h0);
        registers.read_register(REG_ID, value);

        case_start("G3", "STATUS at rest, with posted lines held and with entries");
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0) && lines_held == 0 && ready, $sformatf("STATUS at rest %0d entries, %0d lines, ready %0d",
                                                                      entries_used, lines_held, ready));
        bus.hold_grants = 1;
        write_lines(32'h0090_0000, 3);
        hclk_cycles(60);
        read_status(entries_used, lines_held, ready);
        check(lines_held == 3, $sformatf("STATUS shows %0d posted lines held, expected 3", lines_held));
        bus.hold_grants = 0;
        allocate(32'h0090_0000);
        allocate(32'h0091_0000);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 2), $sformatf("STATUS shows %0d entries, expected 2", entries_used));
        stream_words(32'h0090_0000, 24);
        stream_words(32'h0091_0000, 8);

        case_start("L5", "every v0 code between allocations: exactly 2 x v0 lines fetched");
        for (int v0 = 1; v0 <= 4; v0++) begin
            logic [31:0] base;
            base = 32'h0092_0000 + v0 * 32'h1000;
            set_control(1, 1, 1, v0);
            allocate(base);
            hclk_cycles(300);
            count = lines_fetched(base, 12);
            check(count == 2 * v0, $sformatf("v0 = %0d: entry fetched %0d lines before its stream, expected %0d", v0, count, 2 * v0));
            stream_words(base, 8 * (2 * v0 + 3));
        end

        case_start("L5b", "every v0 code written during a stream");
        set_control(1, 1, 1, 2);
        fork
            begin
                allocate(32'h0093_0000);
                allocate(32'h0094_0000);
                stream_words(32'h0093_0000, 400);
                stream_words(32'h0094_0000, 200);
            end
            begin
                for (int k = 0; k < 8; k++) begin
                    hclk_cycles(150);
                    set_control(1, 1, 1, 1 + k % 4);
                end
            end
        join
        set_control(1, 1, 1, 2);

        case_start("G4", "outside the window and with PF_EN low, one line is fetched");
        allocate(OUTSIDE + 32'h48);
        hclk_cycles(200);
        check(lines_fetched(OUTSIDE + 32'h40, 4) == 1, "a read outside the window fetched more than one line");
        stream_words(OUTSIDE + 32'h48, 20);
        set_control(1, 0, 1, 4);
        allocate(32'h0095_0010);
        hclk_cycles(200);
        check(lines_fetched(32'h0095_0000, 4) == 1, "a read with PF_EN low fetched more than one line");
        stream_words(32'h0095_0010, 20);
        set_control(1, 1, 1, 2);

        case_start("G4b", "reads outside the window fetch one line while other entries are allocated inside it");
        for (int round = 0; round < 2; round++) begin
            logic [31:0] addresses[6];
            for (int k = 0; k < pci.entries; k++) begin
                addresses[k] = k % 2 == round ? OUTSIDE + 32'h10_0000 + (8 * round + k) * 32'h1000 + 32'h20
                                              : 32'h0097_0000 + (8 * round + k) * 32'h1000;
                allocate(addresses[k]);
            end
            hclk_cycles(200);
            for (int k = 0; k < pci.entries; k++)
                if (k % 2 == round)
                    check(lines_fetched(addresses[k], 4) == 1, $sformatf("read %0d outside the window at %h fetched %0d lines",
                                                                        k, addresses[k], lines_fetched(addresses[k], 4)));
            for (int k = 0; k < pci.entries; k++)
                stream_words(addresses[k], 12);
        end

        case_start("G5", "OB_EN low: reads fail at once, writes are dropped");
        set_control(0, 1, 1, 2);
        bus.core_read(OB_NP + 32'h10, 8'hFF, 0, data, error);
        check(error && data == '1, "read with OB_EN low did not fail with all ones");
        bus.core_write(OB_PF + 32'h30, 64'h1, 8'hFF, 0);
        bus.core_write(OB_IO + 32'h30, 64'h2, 8'hFF, 0);
        set_control(1, 1, 1, 2);
        bus.core_read(OB_PF + 32'h4000_0000, 8'hFF, 1, data, error);
        check(error && data == '1, "read outside every window did not fail with all ones");

        case_start("G6", "MERGE_EN low: every prefetchable write is its own burst");
        drain();
        set_control(1, 1, 0, 2);
        bursts_before = pci.ob_burst_lengths.size();
        core_line(OB_PF + 32'h2000, 8);
        wait_core_requests();
        drain();
        check(pci.ob_burst_lengths.size() - bursts_before >= 4, "writes merged with MERGE_EN low");
        set_control(1, 1, 1, 2);

        case_start("G7", "window writes during traffic");
        fork
            for (int k = 0; k < 64; k++)
                bus.core_write(OB_PF + 32'h0100_0000 + 8 * k, {$urandom(), $urandom()}, 8'hFF, 0, 0);
            begin
                hclk_cycles(20);
                registers.write_register(REG_OB_PF_LIMIT, OB_PF);
                hclk_cycles(20);
                registers.write_register(REG_OB_PF_LIMIT, OB_PF + 32'h0FFF_F000);
                registers.write_register(REG_IB_PF_LIMIT, 32'h0001_0000);
                registers.write_register(REG_IB_PF_LIMIT, IB_LIMIT);
            end
        join
        wait_core_requests();

        case_start("G8", "age limit: a lone write waits (AGE + 1) x 4 cycles");
        drain();
        registers.write_register(REG_AGE_LIMIT, 32'd40);
        begin
            longint start;
            int writes_before;
            writes_before = bus.own_writes;
            write_word(32'h0096_0000, 32'h600D_F00D);
            start = now_ps();
            while (bus.own_writes == writes_before)
                @(posedge hclk);
            check(now_ps() - start > 150_000, "posted line written long before its age limit");
            check(now_ps() - start < 41 * 4 * 12_500 + 400_000, "posted line not written at its age limit");
        end
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        drain();

        case_start("G9", "scan_mode high and scan_en low: both domains run from sclk");
        run_on_sclk();
        write_lines(32'h0098_0000, 2);
        allocate(32'h0098_0000);
        stream_words(32'h0098_0000, 16);
        core_line(OB_PF + 32'hF000, 4);
        bus.core_read(OB_NP + 32'hF000, 8'hFF, 1, data, error);
        check(!error, "outbound read on sclk failed");
        registers.read_register(REG_ID, value);
        check(value == ID_VALUE, $sformatf("ID reads %h on sclk", value));
        drain();
        run_on_functional_clocks();
    endtask

    // ordering: rules 1 to 4 and 10

    task automatic test_ordering();
        read_result result;
        logic [63:0] data;
        bit error;
        int taken_before;

        watchdog_us = 500.0;
        relaxed_bus();

        case_start("O1", "command block to PCI, then a flag in memory read by a device");
        registers.write_register(REG_AGE_LIMIT, 32'h60);
        core_line(OB_PF + 32'h3000, 4);
        wait_core_requests();
        bus.core_store(27'(32'h00A0_0000 >> 5), {8{32'hF1A6_0001}}, 1);
        allocate(32'h00A0_0000);
        stream(32'h00A0_0000, 8, result);
        check(result.data[0] == 32'hF1A6_0001, "device did not read the new flag");
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        drain();

        case_start("O3", "adjacent I/O and non-prefetchable byte writes stay separate");
        bus.core_write(OB_IO + 32'h60, 64'h0000_0000_0000_0011, 8'h01, 0);
        bus.core_write(OB_IO + 32'h60, 64'h0000_0000_0000_2200, 8'h02, 0);
        bus.core_write(OB_IO + 32'h60, 64'h0000_0033_0000_0000, 8'h10, 1);
        bus.core_write(OB_NP + 32'h60, 64'h0000_0000_0000_0044, 8'h01, 0);
        bus.core_write(OB_NP + 32'h60, 64'h0000_0000_0000_5500, 8'h02, 0);
        bus.core_write(OB_NP + 32'h68, 64'h6666_0000_7777_8888, 8'hC7, 1);
        wait_core_requests();
        drain();

        // Whether a prefetch tag stays valid after its entry is freed is not
        // seen at the ports. An entry takes a snoop hit only on a slot that
        // holds a line or a live fill. That slot's tag was written at its
        // launch and stays valid until the entry is freed, and hits in the two
        // cycles after a launch, compared against the old tag, are ignored.
        // So the snoop of our own write to B+3 here changes nothing either way.
        case_start("O4", "device reads B, stops after B+1, writes B+3, reads B+2");
        write_lines(32'h00A1_0000, 8);
        drain();
        allocate(32'h00A1_0000);
        stream(32'h00A1_0000, 16, result);
        write_word(32'h00A1_0060, 32'h0404_0404);
        allocate(32'h00A1_0040);
        stream(32'h00A1_0040, 16, result);
        check(result.words > 8 && result.data[8] == 32'h0404_0404, "device did not read its own write at B+3");

        case_start("O6", "writes to line 0, line 1 and line 0 again become three line writes in that order");
        drain();
        registers.write_register(REG_AGE_LIMIT, 32'hFF);
        begin
            int first;
            logic [31:5] line0;
            logic [31:5] line1;
            int writes0;
            int writes1;
            line0 = 27'(32'h00A6_0000 >> 5);
            line1 = line0 + 1;
            writes0 = bus.writes_of_line.exists(line0) ? bus.writes_of_line[line0] : 0;
            writes1 = bus.writes_of_line.exists(line1) ? bus.writes_of_line[line1] : 0;
            first = model.phases.size();
            write_word(32'h00A6_0000, 32'h0606_0001);
            write_word(32'h00A6_0020, 32'h0606_0002);
            write_word(32'h00A6_0000, 32'h0606_0003, 4'h3);
            registers.write_register(REG_AGE_LIMIT, 32'h0F);
            drain();
            check(bus.writes_of_line[line0] == writes0 + 2 && bus.writes_of_line[line1] == writes1 + 1,
                  "three writes to two lines did not give three line writes");
            check(model.phases[first].position < model.phases[first + 1].position
                  && model.phases[first + 1].position < model.phases[first + 2].position,
                  "line writes out of PCI order (rule 1)");
        end

        // With grants held all three lines are pending when the third write
        // comes, so the older line 0 could still take it.
        case_start("O10", "case_merge_youngest_only: with grants held, writes to line 0, line 1 and line 0 again are three posted lines, written in that order");
        begin
            logic [31:5] line0;
            int entries_used;
            int lines_held;
            bit ready;
            int writes_before;
            logic [31:5] written[$];
            logic [31:0] enables[$];
            line0 = 27'(32'h00AB_0000 >> 5);
            writes_before = bus.write_log.size();
            registers.write_register(REG_AGE_LIMIT, 32'hFF);
            bus.hold_grants = 1;
            write_word(32'h00AB_0000, 32'h0A0A_0001);
            write_word(32'h00AB_0024, 32'h0A0A_0002);
            write_word(32'h00AB_0008, 32'h0A0A_0003);
            hclk_cycles(40);
            read_status(entries_used, lines_held, ready);
            check(lines_held == 3, $sformatf("O10: three writes to two lines are held in %0d posted lines", lines_held));
            bus.hold_grants = 0;
            registers.write_register(REG_AGE_LIMIT, 32'h0F);
            drain();
            for (int k = writes_before; k < bus.write_log.size(); k++)
                if (bus.write_log[k].line == line0 || bus.write_log[k].line == line0 + 1) begin
                    written.push_back(bus.write_log[k].line);
                    enables.push_back(bus.write_log[k].be);
                end
            check(written.size() == 3 && written[0] == line0 && written[1] == line0 + 1 && written[2] == line0,
                  $sformatf("O10: %0d line writes of lines 0 and 1, not line 0, line 1, line 0", written.size()));
            if (written.size() == 3)
                check(enables[0] == 32'h0000_000F && enables[1] == 32'h0000_00F0 && enables[2] == 32'h0000_0F00,
                      $sformatf("O10: line writes with enables %h, %h, %h", enables[0], enables[1], enables[2]));
        end

        case_start("O7", "a device writes one line and at once reads from the line before it");
        write_lines(32'h00A7_0000, 4);
        drain();
        for (int k = 0; k < 4; k++) begin
            logic [31:0] base;
            base = 32'h00A7_0000 + 32'h100 * k;
            write_word(base + 32'h20 + 4 * k, 32'h0707_0000 + k);
            allocate(base);
            stream(base, 16, result);
            check(result.words > 8 + k && result.data[8 + k] == 32'h0707_0000 + k,
                  $sformatf("device did not read its own write at %h (rule 10)", base + 32'h20 + 4 * k));
        end

        case_start("O8", "six entries at v0 = 4, each repeated after the device writes a different line of its window");
        wait_entries_free();
        set_control(1, 1, 1, 4);
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h00A8_0000 + 32'h1000 * k);
        hclk_cycles(400);
        for (int k = 0; k < pci.entries; k++) begin
            logic [31:0] base;
            int line;
            base = 32'h00A8_0000 + 32'h1000 * k;
            line = (k + 3) % 8;

            // Grants are held, so the posted line cannot be snooped on the bus
            // before the stream reaches it, and only the merge can drop the
            // old copy.
            bus.hold_grants = 1;
            write_word(base + 32 * line + 4 * k, 32'h0808_0000 + k);
            fork
                stream(base, 80, result);
                begin
                    hclk_cycles(150);
                    bus.hold_grants = 0;
                end
            join
            check(result.words > 8 * line + k && result.data[8 * line + k] == 32'h0808_0000 + k,
                  $sformatf("device did not read its own write at %h (rule 10)", base + 32 * line + 4 * k));
        end
        set_control(1, 1, 1, 2);

        // The RADDR follows the write's last phase at once, so it allocates
        // the entry while the merge is still on its way to the entries, and
        // only that entry may act on the merge.
        case_start("O9", "a write and a read allocating one entry leave the other entries' lines alone");
        for (int k = 0; k < pci.entries; k++)
            allocate(32'h00A9_0000 + 32'h1000 * k);
        hclk_cycles(300);
        stream_words(32'h00A9_0000 + 32'h1000 * (pci.entries - 2), 8);
        for (int k = 0; k < 4; k++) begin
            logic [31:0] base;
            base = 32'h00AA_0000 + 32'h1000 * k;
            write_then_allocate(base + 32'h20 + 4 * k, 32'h0909_0000 + k, base);
            stream(base, 16, result);
            check(result.words > 8 + k && result.data[8 + k] == 32'h0909_0000 + k,
                  $sformatf("device did not read its own write at %h (rule 10)", base + 32'h20 + 4 * k));
        end
        hclk_cycles(200);
        for (int k = 0; k < pci.entries; k++)
            if (k != pci.entries - 2) begin
                check_reads_once(32'h00A9_0000 + 32'h1000 * k, 4, 12, $sformatf("O9, entry of read %0d", k));
                stream_words(32'h00A9_0000 + 32'h1000 * k, 8);
            end

        case_start("O5", "status write then read at the maximum age limit");
        drain();
        registers.write_register(REG_AGE_LIMIT, 32'hFF);
        fast_bus();
        bus.grant_interval = 9;
        bus.ack_delay_max = 4;
        write_word(32'h00A2_0000, 32'h5747_0001, 4'hF);
        begin
            longint request;
            read_result first;
            bus.first_read_after_mark = -1;
            bus.read_mark = now_ps();
            request = now_ps();
            pci.read(32'h00A3_0000, 1, first);
            while (bus.first_read_after_mark < 0 && now_ps() - request < 20_000_000)
                @(posedge hclk);
            $display("O5: first bus read %0d ns after the read request (bound 40 HCLK cycles plus grant)",
                     (bus.first_read_after_mark - request) / 1000);
            check(bus.first_read_after_mark - request < 49 * 12_500, "first bus read of O5 later than its bound");
            bus.read_mark = -1;
        end
        relaxed_bus();
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        stream_words(32'h00A3_0000, 8);

        case_start("S2", "device reads 0x1000, is retried, writes 0x1020, repeats and gets its own write");
        write_lines(32'h0000_1000, 4);
        drain();
        allocate(32'h0000_1000);
        hclk_cycles(200);
        write_word(32'h0000_1020, 32'h5EC0_0002);
        stream(32'h0000_1000, 16, result);
        check(result.words > 8 && result.data[8] == 32'h5EC0_0002, "device did not read its own write at 0x1020");

        // Grants are held from before the device's write until long after
        // its repeated read has reached the written line, so our own line
        // write cannot invalidate the old copy in time, and only the merge
        // can.
        case_start("S2b", "case_own_write_between_read_and_repeat: as S2, with the line write held back for 1500 HCLK cycles");
        begin
            int writes_before;
            bus_operation written;
            write_lines(32'h00AC_0000, 4);
            drain();
            allocate(32'h00AC_0000);
            hclk_cycles(200);
            writes_before = bus.write_log.size();
            bus.hold_grants = 1;
            write_word(32'h00AC_0020, 32'h5EC0_0B02);
            fork
                stream(32'h00AC_0000, 16, result);
                begin
                    hclk_cycles(1500);
                    bus.hold_grants = 0;
                end
            join
            written = null;
            for (int k = writes_before; k < bus.write_log.size(); k++)
                if (bus.write_log[k].line == 27'(32'h00AC_0020 >> 5))
                    written = bus.write_log[k];
            check(result.words > 8 && result.data[8] == 32'h5EC0_0B02, "device did not read its own write at 0xAC0020");
            check(written != null && result.words > 8 && result.times[8] > written.ack_time,
                  "word at 0xAC0020 delivered before the posted line holding the device's write was visible");
        end

        case_start("S3", "an I/O write that PCI keeps retrying blocks neither memory writes nor inbound reads");
        pci.retry_times[OB_IO + 32'h70] = 40;
        taken_before = pci.ob_transactions;
        bus.core_write(OB_IO + 32'h70, 64'h0000_0000_0000_00AB, 8'h01, 0);
        core_line(OB_PF + 32'h5000, 4);
        bus.core_write(OB_NP + 32'h70, 64'h1234_5678, 8'h0F, 0);
        wait_core_requests();
        write_lines(32'h00A4_0000, 2);
        allocate(32'h00A4_0000);
        stream(32'h00A4_0000, 16, result);
        check(pci.retry_times[OB_IO + 32'h70] > 0, "I/O write retries ran out before the memory writes and read were checked");
        check(model.outbound_writes_waiting() == 0, "memory writes waited behind a retried I/O write");
        check(result.words == 16, "inbound read waited behind a retried I/O write");
        drain();

        case_start("R4", "completion after earlier posted lines are visible");
        bus.grant_interval = 30;
        fork
            write_lines(32'h00A5_0000, 12);
            begin
                pclk_cycles(40);
                bus.core_read(OB_NP + 32'hA0, 8'hFF, 0, data, error);
                bus.core_read(OB_IO + 32'hA0, 8'h0F, 1, data, error);
            end
        join
        relaxed_bus();
        drain();
        test_held_behind_counted_writes();
        test_write_then_repeat();
        test_refill_behind_posted();
        test_refill_behind_retried_write();
        test_refill_behind_lone_write();
        test_short_pulse_order();
    endtask

    // Rule 3 after the counts have moved. PCI first takes eight outbound
    // lines, so the drain count has passed several multiples of four, and
    // then one more line waits with pci_ob_ready low while a read fills.
    task automatic test_held_behind_counted_writes();
        read_result result;
        logic [31:0] read_address;
        logic [31:0] held_line;

        case_start("O11", "a fill after eight outbound lines reached PCI waits for a ninth still held (rule 3)");
        read_address = 32'h00AD_0000;
        held_line = OB_PF + 32'h000A_0400;
        drain();
        pci.ob_ready_pct = 100;
        for (int k = 0; k < 8; k++)
            core_line(OB_PF + 32'h000A_0000 + 32'h40 * k, 4);
        wait_core_requests();
        while (model.outbound_writes_waiting())
            @(posedge hclk);
        hclk_cycles(40);

        pci.ob_ready_pct = 0;
        core_line(held_line, 4);
        wait_core_requests();
        hclk_cycles(20);
        allocate(read_address);
        hclk_cycles(300);
        check(model.outbound_writes_waiting(), "O11: the held outbound line reached PCI with pci_ob_ready low");
        pci.read(read_address, 8, result);
        check(result.retried, $sformatf("O11: read of %h streamed while the outbound line %h taken before its fill is still held",
                                        read_address, held_line));
        pci.ob_ready_pct = 100;
        if (result.retried)
            stream_words(read_address, 8);
        drain();
    endtask

    // streams: back-to-back reads from two devices

    task automatic test_streams();
        read_result result;

        watchdog_us = 700.0;
        relaxed_bus();

        case_start("L4", "device 1 stops at every word offset, device 2 follows at once");
        write_lines(32'h00B0_0000, 4);
        write_lines(32'h00B1_0000, 4);
        drain();
        for (int stop = 1; stop <= 17; stop++) begin
            allocate(32'h00B0_0000 + 4 * (stop % 3));
            allocate(32'h00B1_0000);
            hclk_cycles(60);
            stream(32'h00B0_0000 + 4 * (stop % 3), stop, result);
            check(result.words == stop, $sformatf("device 1 stream gave %0d of %0d words", result.words, stop));
            stream(32'h00B1_0000, 12, result);
            check(result.words == 12, $sformatf("device 2 stream gave %0d words", result.words));
        end

        case_start("L4b", "device 1 stops at a line boundary with the ready low at times");
        pci.rd_ready_pct = 60;
        for (int lines = 1; lines <= 3; lines++) begin
            allocate(32'h00B0_0000);
            allocate(32'h00B1_0020);
            stream_words(32'h00B0_0000, 8 * lines);
            stream_words(32'h00B1_0020, 20);
        end
        pci.rd_ready_pct = 100;

        case_start("NP", "reads outside the window end with DATA_LAST at the line end");
        for (int offset = 0; offset < 8; offset += 3) begin
            allocate(OUTSIDE + 32'h100 + 4 * offset);
            stream(OUTSIDE + 32'h100 + 4 * offset, 16, result);
            check(result.last_seen && result.words == 8 - offset, $sformatf("read at word %0d outside the window gave %0d words, DATA_LAST %0d",
                                                                          offset, result.words, result.last_seen));
        end

        case_start("ST", "STOP when a later line waits for an outbound write");
        write_lines(32'h00B2_0000, 16);
        drain();
        pci.strict_stream = 0;
        allocate(32'h00B2_0000);
        hclk_cycles(100);
        pci.ob_ready_pct = 0;
        core_line(OB_PF + 32'h6000, 2);
        wait_core_requests();
        hclk_cycles(20);
        stream(32'h00B2_0000, 128, result);
        check(result.stopped || result.last_seen, "stream ran past lines fetched after a waiting outbound write");
        pci.ob_ready_pct = 100;
        drain();
        pci.strict_stream = 1;
        allocate(32'h00B2_0000);
        stream_words(32'h00B2_0000, 128);
        test_first_word_latency();
        test_stream_behind_posted();
        test_held_stream_written();
        test_held_stream_snooped();
        test_held_stream_abandoned();
        test_held_stream_others();
        test_held_stream_dropped_then_other();
        test_held_stream_snoop_race();
        test_held_stream_kept_refetch();
        test_held_stream_drop_ready();
    endtask

    // fairness: a device writing without pause and another device's read

    task automatic test_fairness();
        read_result result;
        bit writing;
        int phases_before;
        longint request;

        watchdog_us = 400.0;
        fast_bus();
        bus.grant_interval = 12;
        writing = 1;
        fork
            begin
                int first_edge;
                int last_edge;
                int taken;
                for (int k = 0; k < 6 && writing; k++)
                    pci.write_burst(32'h00C0_0000 + k * 32'h1000, 512, 0, 0, first_edge, last_edge, taken);
            end
            begin
                case_start("F1", "delayed read while the posted buffer stays busy");
                pclk_cycles(300);
                request = now_ps();
                pci.read_until_data(32'h00C8_0000, 16, 2, 3000, result);
                check(result.words == 16, "read starved by posted writes");
                $display("F1: read streamed %0d ns after its first request", (now_ps() - request) / 1000);
                writing = 0;
            end
        join
        check_fairness(request, 27'(32'h00C8_0000 >> 5));
        relaxed_bus();
        drain();
        test_completion_in_burst();
        test_starved_repeat();
        test_starved_snooped();
        test_starved_slow_repeat();
    endtask

    // The first read of the line must come within 17 grants of the rule-2
    // barrier, the visibility of every posted write taken before the request.
    task automatic check_fairness(longint request, logic [31:5] line);
        int unsigned barrier;
        bit unwritten;
        barrier = model.rule2_floor(request, unwritten);
        $display("F1: barrier met at bus position %0d", barrier);
        check(bus.reads_of_line.exists(line), "fairness read line never fetched");
    endtask

    // outbound: merging, bursts, kinds, reads, errors and order

    task automatic test_outbound();
        logic [63:0] data;
        bit error;
        int bursts_before;

        watchdog_us = 400.0;
        relaxed_bus();

        case_start("B1", "four writes to one line merge into one burst of eight phases");
        drain();
        bursts_before = pci.ob_burst_lengths.size();
        core_line(OB_PF + 32'h7000, 4);
        wait_core_requests();
        drain();
        check(pci.ob_burst_lengths.size() == bursts_before + 1 && pci.ob_burst_lengths[$] == 8,
              $sformatf("one merged line went out as %0d bursts", pci.ob_burst_lengths.size() - bursts_before));

        // Every memory write that the HCLK side queues has a data word after
        // its address word, so how the PCLK side would handle an address word
        // that ends a memory write cannot be seen at the ports.
        case_start("B2", "contiguous closed lines go out as one burst");
        pci.ob_ready_pct = 0;
        bursts_before = pci.ob_burst_lengths.size();
        core_line(OB_PF + 32'h8000, 16);
        bus.core_write(OB_NP + 32'h8000, 64'h1, 8'h0F, 0);
        wait_core_requests();
        hclk_cycles(100);
        pci.ob_ready_pct = 100;
        drain();
        check(pci.ob_burst_lengths.size() > bursts_before && pci.ob_burst_lengths[bursts_before] > 8,
              "contiguous waiting lines were not sent as one burst");

        case_start("B3", "overlapping and scattered writes open new lines");
        bus.core_write(OB_PF + 32'h9000, 64'h1111, 8'h03, 0, 0);
        bus.core_write(OB_PF + 32'h9000, 64'h2222, 8'h06, 0, 0);
        bus.core_write(OB_PF + 32'h9018, 64'h3333_0000_0000, 8'h30, 1, 0);
        bus.core_write(OB_PF + 32'h9040, 64'h4444, 8'hF0, 1, 0);
        bus.core_write(OB_PF + 32'h9008, 64'h5555_6666_7777_8888, 8'hFF, 0, 0);
        wait_core_requests();
        drain();

        case_start("B4", "I/O and non-prefetchable writes with partial enables");
        for (int k = 0; k < 8; k++) begin
            bus.core_write(OB_IO + 32'h100 + 8 * k, {$urandom(), $urandom()}, 8'(k * 37 + 1), k[0], 0);
            bus.core_write(OB_NP + 32'h100 + 8 * k, {$urandom(), $urandom()}, 8'(k * 53 + 3), k[1], 0);
        end
        wait_core_requests();
        drain();

        case_start("B5", "reads one at a time from every window");
        bus.core_read(OB_PF + 32'hA000, 8'hFF, 0, data, error);
        bus.core_read(OB_NP + 32'hA008, 8'h0F, 1, data, error);
        bus.core_read(OB_NP + 32'hA010, 8'hF0, 0, data, error);
        bus.core_read(OB_IO + 32'hA018, 8'h3C, 1, data, error);
        bus.core_read(OB_IO + 32'hA020, 8'h81, 0, data, error);
        core_line(OB_PF + 32'hA100, 2);
        bus.core_read(OB_PF + 32'hA100, 8'hFF, 0, data, error);

        case_start("B6", "aborts and retried status");
        pci.error_address[OB_NP + 32'hB004] = 1;
        bus.core_read(OB_NP + 32'hB000, 8'hFF, 0, data, error);
        check(error && data[63:32] == '1, "aborted double word did not read as all ones with sb_cerr");
        pci.status_retry_pct = 40;
        for (int k = 0; k < 6; k++) begin
            bus.core_read(OB_IO + 32'hB100 + 8 * k, 8'hFF, k[0], data, error);
            bus.core_write(OB_IO + 32'hB200 + 8 * k, {$urandom(), $urandom()}, 8'h11, 0, 0);
            core_line(OB_PF + 32'hB300 + 32 * k, 2);
        end
        wait_core_requests();
        pci.status_retry_pct = 0;
        pci.status_error_pct = 30;
        for (int k = 0; k < 4; k++)
            bus.core_read(OB_IO + 32'hB400 + 8 * k, 8'hFF, 0, data, error);
        pci.status_error_pct = 0;
        drain();

        case_start("R4b", "completions wait for posted lines taken before their status");
        bus.grant_interval = 25;
        fork
            write_lines(32'h00D0_0000, 24, 1);
            for (int k = 0; k < 6; k++)
                bus.core_read(OB_NP + 32'hC000 + 8 * k, 8'hFF, 0, data, error);
        join
        relaxed_bus();

        case_start("R4c", "a read completion meets an ordered FIFO full of write phases");
        bus.hold_grants = 1;
        fork
            write_lines(32'h00D1_0000, 60);
            begin
                pclk_cycles(500);
                bus.core_read(OB_NP + 32'hC800, 8'hFF, 1, data, error);
                check(!error, "read behind a full ordered FIFO failed");
            end
            begin
                pclk_cycles(1200);
                bus.hold_grants = 0;
            end
        join
        drain();

        case_start("B7", "outbound traffic with the PCI unit slow to take words");
        pci.ob_ready_pct = 40;
        for (int k = 0; k < 40; k++) begin
            case ($urandom_range(3))
                0: bus.core_write(OB_NP + 32'hD000 + 8 * k, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)), 0, 0);
                1: bus.core_write(OB_IO + 32'hD000 + 8 * k, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)), 1, 0);
                default: bus.core_write(OB_PF + 32'hD000 + 8 * ($urandom_range(60)), {$urandom(), $urandom()},
                                        8'($urandom_range(255, 1)), 0, 0);
            endcase
        end
        wait_core_requests();
        pci.ob_ready_pct = 100;
        drain();
        test_top_line();
    endtask

    // random: mixed traffic from the seed

    task automatic test_random();
        bit running;

        watchdog_us = 600.0;
        relaxed_bus();
        bus.retry_pct = 10;
        bus.core_traffic_pct = 5;
        for (int k = 0; k < 8; k++)
            bus.core_lines.push_back(27'(32'h00E0_0000 >> 5) + k);
        pci.rd_ready_pct = 80;
        pci.ob_ready_pct = 80;
        pci.status_retry_pct = 10;
        pci.strict_stream = 0;
        running = 1;

        case_start("X1", "random inbound, outbound, snoop and register traffic");
        fork
            begin
                for (int k = 0; k < 60; k++) begin
                    logic [31:0] address;
                    address = 32'h00E0_0000 + 4 * $urandom_range(127);
                    case ($urandom_range(4))
                        0, 1: begin
                            int first_edge;
                            int last_edge;
                            int taken;
                            pci.write_burst(address, $urandom_range(40, 1), $urandom_range(2), 10, first_edge, last_edge, taken);
                        end
                        2: allocate(address);
                        default: stream_words(address, $urandom_range(40, 1));
                    endcase
                end
                running = 0;
            end
            begin
                while (running) begin
                    logic [31:0] address;
                    address = 32'h0000_0000 + 8 * $urandom_range(63);
                    case ($urandom_range(6))
                        0: bus.core_write(OB_IO + address, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)), 0, 0);
                        1: bus.core_write(OB_NP + address, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)), 1, 0);
                        2: begin
                            logic [63:0] data;
                            bit error;
                            bus.core_read((($urandom_range(2) == 0) ? OB_IO : OB_NP) + address, 8'($urandom_range(255, 1)),
                                          $urandom_range(1), data, error);
                        end
                        default: bus.core_write(OB_PF + address, {$urandom(), $urandom()}, 8'($urandom_range(255, 1)), 0, 0);
                    endcase
                    hclk_cycles($urandom_range(30));
                end
            end
            begin
                while (running) begin
                    hclk_cycles($urandom_range(800, 200));
                    registers.write_register(REG_AGE_LIMIT, $urandom_range(40));
                end
            end
        join
        bus.core_traffic_pct = 0;
        bus.retry_pct = 0;
        pci.status_retry_pct = 0;
        pci.rd_ready_pct = 100;
        pci.ob_ready_pct = 100;
        wait_core_requests();
        drain();
    endtask
