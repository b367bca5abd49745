// Delayed-read cases: refetch lines, writes ahead of a repeat, slow fills, first-word latency, reads behind posted writes and held streams

    // First response word to every RADDR, while first_word_limit is above zero
    int first_word_limit = 0;
    int first_word_worst = 0;
    int first_word_count = 0;
    int first_word_latest = 0;

    initial begin
        int since;
        bit waiting;
        logic [31:0] address;
        waiting = 0;
        since = 0;
        forever begin
            @(posedge pclk);
            if (!preset_n || !hreset_n || first_word_limit == 0) begin
                waiting = 0;
                continue;
            end
            if (waiting) begin
                since++;
                if (pci_rd_valid) begin
                    waiting = 0;
                    first_word_latest = since;
                    if (since > first_word_worst)
                        first_word_worst = since;
                    check(since <= first_word_limit, $sformatf("first response word to the RADDR of %h came %0d PCLK cycles after it, bound %0d",
                                                               address, since, first_word_limit));
                end else if (since >= 4 * first_word_limit) begin
                    waiting = 0;
                    check(0, $sformatf("no response word to the RADDR of %h within %0d PCLK cycles", address, since));
                end
            end
            if (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR) begin
                waiting = 1;
                since = 0;
                address = pci_in_data;
                first_word_count++;
            end
        end
    end

    // The entry number of the first bus read of a line since a log index, or -1.
    function automatic int entry_of_fill(int from, logic [31:5] line);
        for (int k = from; k < bus.read_log.size(); k++)
            if (bus.read_log[k].line == line)
                return bus.read_log[k].id[5:3];
        return -1;
    endfunction

    // Every bus read of one entry since a log index lies in the lines from base on.
    task automatic check_entry_lines(string name, int from, int entry, logic [31:5] base, int span);
        for (int k = from; k < bus.read_log.size(); k++)
            if (bus.read_log[k].id[5:3] == entry)
                check(bus.read_log[k].line >= base && bus.read_log[k].line < base + span,
                      $sformatf("%s: entry %0d, which holds the read of %h, fetched line %h (sb_maddr %h)", name, entry,
                                {base, 5'b0}, {bus.read_log[k].line, 5'b0}, bus.read_log[k].line));
    endtask

    // A bus read retried since a log index is issued again.
    task automatic check_retried_reissued(int from);
        int retried;
        bit reissued;
        retried = -1;
        for (int k = from; k < bus.read_log.size() && retried < 0; k++)
            if (bus.read_log[k].retried)
                retried = k;
        check(retried >= 0, "no bus read was retried");
        if (retried < 0)
            return;
        reissued = 0;
        for (int k = retried + 1; k < bus.read_log.size(); k++)
            reissued |= bus.read_log[k].line == bus.read_log[retried].line && !bus.read_log[k].retried
                        && bus.read_log[k].id == bus.read_log[retried].id;
        check(reissued, $sformatf("retried bus read of line %h (sb_mid %0d) was not issued again", {bus.read_log[retried].line, 5'b0},
                                  bus.read_log[retried].id));
    endtask

    // Device A repeats its read and gets RETRY, so its entry takes the
    // stream, then device B's RADDR comes before A's lines are all in. Each
    // variant makes A's entry fetch a line after B's RADDR: a snoop write of
    // another master, the bus retrying A's fill, a device write into A's
    // window (rule 10), and the snoop write with B finding no free entry.
    task automatic test_refetch_owner_lines();
        string names[4] = '{"snoop write", "bus retry", "rule 10 write", "no free entry"};
        fast_bus();
        for (int variant = 0; variant < 4; variant++) begin
            logic [31:0] a_address;
            logic [31:0] b_address;
            logic [31:0] others[$];
            logic [31:0] written;
            int from;
            int entry;
            int refetches;
            read_result result;

            a_address = 32'h0000_1000 + variant * 32'h0002_0000;
            b_address = 32'h0000_8000 + variant * 32'h0002_0000;
            written = 32'hC1C1_0000 + variant;
            case_start($sformatf("C1%c", 8'(97 + variant)),
                       $sformatf("refetch after a repeat that got RETRY and another RADDR: %s", names[variant]));
            from = bus.read_log.size();
            bus.return_after_ack = 150;
            if (variant == 1)
                bus.hold_grants = 1;

            if (variant == 3)
                for (int k = 0; k < pci.entries - 1; k++) begin
                    others.push_back(32'h0000_C000 + variant * 32'h0002_0000 + k * 32'h800);
                    allocate(others[$]);
                end
            allocate(a_address);
            pci.read(a_address, 8, result);
            check(result.retried, $sformatf("repeat of %h streamed before its first line was in", a_address));
            if (variant == 3) begin
                pci.read(b_address, 1, result);
                check(result.retried, $sformatf("read of %h with no free entry was not retried", b_address));
            end else
                allocate(b_address);

            case (variant)
                1: begin
                    bus.retry_next = 1;
                    bus.hold_grants = 0;
                    hclk_cycles(300);
                end
                2: begin
                    hclk_cycles(200);
                    write_word(a_address + 32'h24, written);
                    hclk_cycles(300);
                end
                default: begin
                    void'(bus.snoop_at(bus.edge_count + 400, 2'd1, a_address[31:5] + 1, 2'd3, bus.random_line()));
                    hclk_cycles(460);
                end
            endcase

            entry = entry_of_fill(from, a_address[31:5]);
            check(entry >= 0, $sformatf("line %h was never fetched", a_address));
            check_entry_lines(names[variant], from, entry, a_address[31:5], 8);
            if (variant == 1)
                check_retried_reissued(from);
            else begin
                refetches = 0;
                for (int k = from; k < bus.read_log.size(); k++)
                    if (bus.read_log[k].line == a_address[31:5] + 1)
                        refetches++;
                check(refetches >= 2, $sformatf("%s: line %h was not fetched again (%0d reads)", names[variant],
                                                a_address + 32'h20, refetches));
            end

            stream(a_address, 40, result);
            check(result.words == 40, $sformatf("stream of %h gave %0d of 40 words", a_address, result.words));
            if (variant == 2 && result.words > 9)
                check(result.data[9] == written, $sformatf("device did not read its own write at %h", a_address + 32'h24));
            check_entry_lines(names[variant], from, entry, a_address[31:5], 12);
            stream_words(b_address, 8);
            foreach (others[k])
                stream_words(others[k], 8);
            bus.return_after_ack = -1;
            bus.wait_quiet();
        end
        relaxed_bus();
    endtask

    // The device's WDATA into its entry's first line is followed in the next
    // PCLK cycle by the repeat of its RADDR, at five phases of PCLK to HCLK.
    task automatic test_write_then_repeat();
        case_start("C2", "WDATA into an entry's first line, RADDR repeated in the next PCLK cycle");
        relaxed_bus();
        for (int phase = 0; phase < 5; phase++) begin
            logic [31:0] address;
            logic [31:0] written;
            read_result result;
            address = 32'h0003_0000 + phase * 32'h1000;
            written = 32'hC2C2_0000 + phase;
            allocate(address);
            hclk_cycles(300);
            aligned_pclk(phase);
            fork
                write_word(address + 32'h8, written);
                begin
                    #(0.1);
                    pci.read(address, 16, result);
                end
            join
            if (result.retried)
                stream(address, 16, result);
            check(result.words > 2 && result.data[2] == written,
                  $sformatf("phase %0d: device did not read its own write at %h, read %h", phase, address + 32'h8,
                            result.words > 2 ? result.data[2] : 32'h0));
        end
    endtask

    // Grants are held while PCI posts 12 lines and then a write to line
    // X + 10, beyond the entry's first 8 lines. The repeat streams 96 words,
    // with a grant every 9 cycles and each response 8 cycles after its
    // address phase from the repeat on, and its refills outrank the posted
    // lines.
    task automatic test_refill_behind_posted();
        logic [31:0] address;
        logic [31:0] written;
        read_result result;
        case_start("C3", "a refill beyond the first 8 lines of an entry waits for the posted write to its line");
        address = 32'h0000_2000;
        written = 32'hC3C3_0140;
        fast_bus();
        allocate(address);
        hclk_cycles(300);
        bus.hold_grants = 1;
        write_lines(32'h0006_0000, 12);
        write_word(address + 32'h140, written);
        bus.grant_interval = 9;
        bus.ack_delay_max = 100;
        fork
            stream(address, 96, result);
            begin
                @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR));
                bus.hold_grants = 0;
            end
        join
        if (result.words > 80)
            check(result.data[80] == written, $sformatf("word at %h reads %h, not the write %h taken before the RADDR",
                                                       address + 32'h140, result.data[80], written));
        else begin
            stream(address + 32'h140, 1, result);
            check(result.words == 1 && result.data[0] == written, $sformatf("word at %h does not read the write %h",
                                                                           address + 32'h140, written));
        end
        relaxed_bus();
        drain();
    endtask

    // With PF_EN low and read data 2300 cycles after each response, a read
    // repeated every 80 to 120 PCLK cycles must complete once its line is
    // in. An entry that is not repeated is still freed after 2048 cycles.
    task automatic test_slow_fill();
        logic [31:0] address;
        read_result result;
        longint start;
        int entries_used;
        int lines_held;
        bit ready;

        case_start("C7", "a read repeated every 80 to 120 PCLK cycles while its fill takes 2300 cycles completes");
        wait_entries_free();
        set_control(1, 0, 1, 2);
        bus.return_after_ack = 2300;
        address = 32'h0085_0040;
        allocate(address);
        start = now_ps();
        forever begin
            pclk_cycles($urandom_range(120, 80));
            pci.read(address, 8, result);
            if (!result.retried)
                break;
            if (now_ps() - start > 3000 * 12_500) begin
                check(0, $sformatf("read of %h still retried %0d ns after its allocation, with its data due after about 2350 HCLK cycles",
                                   address, (now_ps() - start) / 1000));
                break;
            end
        end
        check(result.words == 8 && result.last_seen, $sformatf("read of %h gave %0d words", address, result.words));
        $display("C7: read of %h streamed %0d ns after its allocation, %0d bus reads of its line", address,
                 (now_ps() - start) / 1000, reads_of(address));

        case_start("C7b", "with the same slow fill, an entry that is not repeated is freed after 2048 HCLK cycles");
        hclk_cycles(100);
        pci.retried_at.delete();
        allocate(32'h0085_1000);
        hclk_cycles(1990);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 1), $sformatf("entry freed early: STATUS shows %0d at about 2000 cycles", entries_used));
        hclk_cycles(90);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 0), $sformatf("entry not freed: STATUS shows %0d at about 2090 cycles", entries_used));
        pci.retried_at.delete();
        hclk_cycles(400);
        bus.return_after_ack = -1;
        set_control(1, 1, 1, 2);
        bus.wait_quiet();
    endtask

    // The first response word must come within 16 PCLK cycles of every
    // RADDR: behind a long write burst with a grant every 18 cycles, and
    // right after the REND of streams of 1 to 12 words with a grant in every
    // cycle that the fabric can give.
    task automatic test_first_word_latency();
        read_result result;
        int first_edge;
        int last_edge;
        int taken;

        case_start("C8", "first response word within 16 PCLK cycles of a RADDR behind a write burst of 4 x LINES lines");
        pci.strict_stream = 0;
        fast_bus();
        bus.grant_interval = 18;
        first_word_limit = 16;
        first_word_worst = 0;
        fork
            pci.write_burst(32'h00B4_0000, 4 * 48 * 8, 0, 0, first_edge, last_edge, taken);
            begin
                #(0.1);
                pci.read(32'h0000_8000, 1, result);
            end
        join
        $display("C8: worst first word %0d PCLK cycles over %0d RADDRs", first_word_worst, first_word_count);
        stream_words(32'h0000_8000, 8);
        drain();

        case_start("C8b", "first response word within 16 PCLK cycles of a RADDR right after a REND, grants every other cycle");
        fast_bus();
        first_word_worst = 0;
        for (int words = 1; words <= 12; words++) begin
            logic [31:0] address;
            read_result next;
            address = 32'h00B5_0000 + words * 32'h400;
            allocate(address);
            hclk_cycles(100);
            fork
                pci.read(address, words, result);
                begin
                    #(0.1);
                    pci.read(address + 32'h200, 1, next);
                end
            join
            check(result.words == words, $sformatf("stream of %h gave %0d of %0d words", address, result.words, words));
            stream_words(address + 32'h200, 8);
        end
        $display("C8b: worst first word %0d PCLK cycles over %0d RADDRs", first_word_worst, first_word_count);
        first_word_limit = 0;
        relaxed_bus();
    endtask

    // Device B writes 120 bursts of 64 phases back to back while the fabric
    // grants a line every 18 cycles, so the posted buffer stays full and
    // ordered_fifo backed up. Device A's read, repeated 20 to 100 PCLK cycles
    // after each RETRY, must get its data before B's last burst, with PF_EN
    // high and again with it low. Both settings run before either is judged,
    // so one run prints the figures of both.
    task automatic test_starved_repeat();
        logic [31:0] address;
        string verdicts[2];
        string names[2] = '{"C9", "C9b"};
        logic [7:0] controls[2] = '{8'h17, 8'h15};

        address = 32'h0000_8018;
        watchdog_us = $realtime / 1000.0 + 1200.0;
        for (int variant = 0; variant < 2; variant++) begin
            read_result result;
            int bursts_done;
            int bursts_at_data;
            int retries;
            int retries_while_writing;
            longint last_burst_time;
            longint data_time;
            int start_edge;
            int last_burst_edge;

            case_start(names[variant], $sformatf("a read repeated at random under 120 back-to-back write bursts gets data before they end, CONTROL 0x%h",
                                                 controls[variant]));
            wait_entries_free();

            // An earlier entry of this address is gone by now, so the unit
            // model must not date the new allocation from its RETRY.
            pci.retried_at.delete(address);
            set_control(1, controls[variant][1], 1, 2);
            fast_bus();
            bus.grant_interval = 18;
            bus.return_after_ack = 4;
            first_word_limit = 16;
            first_word_worst = 0;
            first_word_count = 0;
            bursts_done = 0;
            bursts_at_data = -1;
            retries = 0;
            retries_while_writing = 0;
            last_burst_time = -1;
            data_time = -1;
            start_edge = pci.edge_count;
            last_burst_edge = -1;

            fork
                begin
                    int first_edge;
                    int last_edge;
                    int taken;
                    for (int k = 0; k < 120; k++) begin
                        pci.write_burst(32'h0004_0000 + (k % 64) * 32'h100, 64, 0, 0, first_edge, last_edge, taken);
                        bursts_done++;
                    end
                    last_burst_time = now_ps();
                    last_burst_edge = pci.edge_count;
                end
                begin
                    pclk_cycles(3000);
                    forever begin
                        pci.read(address, 8, result);
                        if (result.aborted)
                            break;
                        if (!result.retried) begin
                            data_time = result.times[0];
                            bursts_at_data = bursts_done;
                            break;
                        end
                        retries++;
                        if (last_burst_edge < 0)
                            retries_while_writing++;

                        // With B done the entry fills at once, so a read
                        // still retried 4000 cycles later is stuck.
                        if (last_burst_edge >= 0 && pci.edge_count > last_burst_edge + 4000)
                            break;
                        pclk_cycles($urandom_range(100, 20));
                    end
                end
            join

            if (data_time >= 0)
                $display("%s: %0d RETRY while B wrote, %0d in all, then %0d words at %0d ns, %0d PCLK cycles after B started, with %0d of B's 120 bursts done",
                         names[variant], retries_while_writing, retries, result.words, data_time / 1000, result.first_edge - start_edge,
                         bursts_at_data);
            else
                $display("%s: %0d RETRY while B wrote, %0d in all, and no data; B's 120 bursts done at %0d ns, %0d PCLK cycles after B started",
                         names[variant], retries_while_writing, retries, last_burst_time / 1000, last_burst_edge - start_edge);
            $display("%s: worst first word %0d PCLK cycles over %0d RADDRs", names[variant], first_word_worst, first_word_count);

            verdicts[variant] = "";
            if (data_time < 0)
                verdicts[variant] = $sformatf("CONTROL 0x%h: read of %h got RETRY %0d times and no data, %0d of them while B wrote; B's 120 bursts ended at %0d ns",
                                              controls[variant], address, retries, retries_while_writing, last_burst_time / 1000);
            else if (bursts_at_data >= 120)
                verdicts[variant] = $sformatf("CONTROL 0x%h: read of %h got data only at %0d ns, after B's 120 bursts ended at %0d ns, following %0d RETRY while B wrote",
                                              controls[variant], address, data_time / 1000, last_burst_time / 1000, retries_while_writing);
            first_word_limit = 0;
            relaxed_bus();
            bus.return_after_ack = -1;
            drain();
        end

        set_control(1, 1, 1, 2);
        foreach (verdicts[k])
            check(verdicts[k] == "", verdicts[k]);
    endtask

    // The entry of X holds X to X + 3 when, with grants held, another device
    // posts 24 lines away from X's stream. The device then repeats its read
    // and takes 512 words, with a grant every 9 cycles from the RADDR on. The
    // refills outrank the posted lines and none of those lines is in the
    // stream, so the words must come one per PCLK but for one grant slot.
    task automatic test_stream_behind_posted();
        logic [31:0] address;
        read_result result;
        int length;
        int silent;
        int longest;

        case_start("C10", "512 words streamed behind 24 posted lines of other addresses come one per PCLK");
        address = 32'h0008_0000;
        wait_entries_free();
        fast_bus();
        bus.grant_interval = 9;
        bus.return_after_ack = 8;
        first_word_limit = 16;
        first_word_worst = 0;
        first_word_count = 0;
        pci.rd_ready_pct = 100;
        allocate(address);
        hclk_cycles(300);

        bus.hold_grants = 1;
        write_lines(32'h0006_0000, 24);

        // Let ordered_fifo empty first, so the repeat is answered by the
        // entry and not by the PCLK side's own RETRY.
        pclk_cycles(32);

        // The unit model never ends a silent stream itself, although the
        // interface would let it after 8 cycles, so a refill held back shows
        // as silence and not as a short stream.
        fork
            stream(address, 512, result);
            begin
                @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR));
                bus.hold_grants = 0;
            end
        join

        // The unit model holds pci_rd_ready high, so every PCLK cycle between
        // two words taken is one with pci_rd_valid low.
        silent = 0;
        longest = 0;
        for (int k = 1; k < result.times.size(); k++) begin
            int quiet;
            quiet = $rtoi((result.times[k] - result.times[k - 1]) / (pclk_period * 1000.0) + 0.5) - 1;
            silent += quiet;
            if (quiet > longest)
                longest = quiet;
        end
        length = result.words > 0 ? result.last_edge - result.first_edge + 1 : 0;
        $display("C10: %0d words in %0d PCLK cycles, pci_rd_valid low for %0d of them, longest %0d in a row", result.words,
                 length, silent, longest);
        check(result.words == 512, $sformatf("stream of %h gave %0d of 512 words", address, result.words));
        check(silent <= 8 && longest < 8,
              $sformatf("stream of %h behind 24 posted lines of other addresses: %0d words took %0d PCLK cycles with pci_rd_valid low for %0d of them, longest %0d in a row (at most 8, and fewer than 8 in a row)",
                        address, result.words, length, silent, longest));
        first_word_limit = 0;
        relaxed_bus();
        bus.return_after_ack = -1;
        drain();
    endtask

    // The device's RADDR comes right after another device's burst of 120
    // lines while the fabric grants a line every 18 cycles, so it waits in
    // ordered_fifo behind a full posted buffer and the PCLK side retries it
    // itself. The entry already holds its first line, so HCLK's late answer
    // is a stream, and the block holds it for the device's next RADDR.
    task automatic late_read(logic [31:0] address, output int retry_edge);
        read_result result;
        fast_bus();
        bus.grant_interval = 18;
        first_word_limit = 16;
        fork
            write_lines(32'h0004_0000, 120);
            begin
                #(0.1);
                pci.read(address, 8, result);
            end
        join
        retry_edge = pci.edge_count;
        check(result.retried && first_word_latest >= 15,
              $sformatf("RADDR of %h behind 120 posted lines was answered after %0d PCLK cycles with %0s, not retried by the PCLK side",
                        address, first_word_latest, result.retried ? "RETRY" : "data"));
    endtask

    // A write into the second line of the read drops the held stream, so the
    // repeat gets RETRY and a new fill. Writes into the fifth and eleventh
    // lines leave it held, so the repeat gets the held words at once and the
    // rest of the stream must show the write. For the eleventh line, beyond
    // the entry's first eight, the grants stay slow, so its refill is wanted
    // while the write still waits behind the burst. In C11d the repeat after
    // a write into the second line comes 150 HCLK cycles after the line
    // write. The entry keeps the read through the drop, so it must have
    // fetched the written line again by then, and read its first line at
    // most once more.
    task automatic test_held_stream_written();
        string names[4] = '{"C11a", "C11b", "C11c", "C11d"};
        string lines[4] = '{"second", "fifth", "eleventh", "second"};
        int indexes[4] = '{1, 25, 73, 1};
        for (int variant = 0; variant < 4; variant++) begin
            logic [31:0] address;
            logic [31:0] written;
            int index;
            int retry_edge;
            int from;
            int writes_before;
            read_result result;

            // The read starts at the last word of its first line, so the
            // held words reach into the second line.
            address = 32'h0001_001C + variant * 32'h1000;
            index = indexes[variant];
            written = 32'hC11A_0000 + variant;
            case_start(names[variant], {$sformatf("a held stream meets a write into the %s line of its read before the repeat", lines[variant]),
                                        variant == 3 ? ", which comes 150 HCLK cycles after the line write" : ""});
            wait_entries_free();
            fast_bus();
            allocate(address);
            hclk_cycles(100);
            late_read(address, retry_edge);
            pclk_cycles(100);
            if (variant != 2)
                fast_bus();

            // An answer from HCLK crosses both ways, so a first word within
            // 4 PCLK cycles can only be a held one.
            from = bus.read_log.size();
            writes_before = bus.write_log.size();
            write_word(address + 4 * index, written);
            if (variant == 3) begin
                bus_operation write;
                int refetches;
                int waited;
                write = null;
                waited = 0;
                while (write == null && waited < 3000) begin
                    @(posedge hclk);
                    waited++;
                    for (int k = writes_before; k < bus.write_log.size(); k++)
                        if (bus.write_log[k].line == address[31:5] + 1)
                            write = bus.write_log[k];
                end
                hclk_cycles(150);
                refetches = 0;
                for (int k = from; k < bus.read_log.size(); k++)
                    if (write != null && bus.read_log[k].line == address[31:5] + 1 && bus.read_log[k].address_edge > write.ack_edge)
                        refetches++;
                check(write != null, $sformatf("C11d: line write of %h never came", address + 4 * index));
                check(refetches > 0,
                      $sformatf("C11d: line %h not fetched again in the 150 HCLK cycles after its line write became visible, the write having dropped the held stream of %h",
                                {address[31:5] + 27'd1, 5'b0}, address));
            end
            pci.read(address, 80, result);
            $display("%s: repeat answered after %0d PCLK cycles with %0s", names[variant], first_word_latest,
                     result.retried ? "RETRY" : $sformatf("%0d words", result.words));
            if (variant == 0)
                check(result.retried, $sformatf("repeat of %h took the held stream after a write into its second line", address));
            else if (variant == 3)
                check(result.retried || first_word_latest > 4,
                      $sformatf("repeat of %h took the held stream after a write into its second line", address));
            else
                check(!result.retried && first_word_latest <= 4,
                      $sformatf("repeat of %h after a write into its %s line did not get the held words at once (%0d PCLK cycles, %0s)",
                                address, lines[variant], first_word_latest, result.retried ? "RETRY" : "data"));
            if (result.retried)
                stream(address, 80, result);
            check(result.words > index && result.data[index] == written,
                  $sformatf("word at %h reads %h, not the write %h taken before the repeat", address + 4 * index,
                            result.words > index ? result.data[index] : 32'h0, written));
            if (variant == 3) begin
                int first_reads;
                first_reads = 0;
                for (int k = from; k < bus.read_log.size(); k++)
                    if (bus.read_log[k].line == address[31:5])
                        first_reads++;
                check(first_reads <= 1, $sformatf("C11d: first line of %h read %0d times from the write to the end of the stream", address,
                                                  first_reads));
            end
            first_word_limit = 0;
            relaxed_bus();
            drain();
        end
    endtask

    // A core store to the first line of the read, or a claim and castout of
    // its fourth line, drops the held stream. The repeat gets RETRY, and
    // since the snoop spent the refetch, the stream that follows gives the
    // addressed line alone, here its last word, with DATA_LAST. That word
    // and, read on from the fourth line afterwards, the castout show the
    // core's data.
    task automatic test_held_stream_snooped();
        string names[2] = '{"C12", "C12b"};
        for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] address;
            logic [31:5] line;
            logic [255:0] stored;
            int retry_edge;
            read_result result;

            address = 32'h0001_401C + variant * 32'h1000;
            line = address[31:5] + 3 * variant;
            case_start(names[variant], variant == 0 ? "a held stream meets a core store to the first line of its read"
                                                    : "a held stream meets a core claim and castout of the fourth line of its read");
            wait_entries_free();
            fast_bus();
            allocate(address);
            hclk_cycles(100);
            late_read(address, retry_edge);
            pclk_cycles(100);
            fast_bus();

            stored = bus.random_line();
            if (variant == 0)
                bus.core_bus(2'd1, line, 2'd0, stored);
            else begin
                bus.core_bus(2'd2, line, 2'd1, 256'b0);
                bus.core_bus(2'd3, line, 2'd1, stored);
            end
            while (bus.core_waiting.size() > 0)
                @(posedge hclk);
            pclk_cycles(20);

            pci.read(address, 32, result);
            check(result.retried, $sformatf("repeat of %h took the held stream after a core wrote line %h", address, {line, 5'b0}));
            if (result.retried)
                stream(address, 32, result);
            check(result.words == 1 && result.last_seen,
                  $sformatf("%s: stream of %h after the snoop dropped its held words gave %0d words ended by %0s, not its first line's last word with DATA_LAST",
                            names[variant], address, result.words, result.last_seen ? "DATA_LAST" : (result.stopped ? "STOP" : "the device")));
            if (variant == 0 && result.words > 0)
                check(result.data[0] == stored[7 * 32 +: 32], $sformatf("word at %h reads %h, older than the core's data %h", address,
                                                                         result.data[0], stored[7 * 32 +: 32]));

            // on from the castout line
            if (variant == 1) begin
                allocate({line, 5'b0});
                stream({line, 5'b0}, 8, result);
                check(result.words == 8, $sformatf("stream of %h gave %0d of 8 words", {line, 5'b0}, result.words));
                for (int k = 0; k < result.words; k++)
                    if (result.data[k] != stored[k * 32 +: 32]) begin
                        check(0, $sformatf("word at %h reads %h, older than the core's data %h", {line, 5'b0} + 4 * k, result.data[k],
                                           stored[k * 32 +: 32]));
                        break;
                    end
            end
            first_word_limit = 0;
            relaxed_bus();
            drain();
        end
    endtask

    // Nobody repeats the read. The held stream's entry keeps the discard
    // timer that the late RADDR restarted on reaching HCLK, a few grants
    // after the RETRY, so it is still in use 1300 PCLK cycles after the
    // RETRY and is freed about 2048 HCLK cycles after the RADDR. The next
    // read of the address allocates anew.
    task automatic test_held_stream_abandoned();
        logic [31:0] address;
        longint raddr_time;
        longint polled;
        longint freed;
        int low_cycles;
        int retry_edge;
        int entries_used;
        int lines_held;
        int reads_before;
        bit ready;
        read_result result;

        case_start("C13", "a held stream that is never repeated is dropped by the discard timer and its entry freed");
        address = 32'h0001_701C;
        wait_entries_free();
        fast_bus();
        allocate(address);
        hclk_cycles(100);
        late_read(address, retry_edge);
        raddr_time = now_ps() - first_word_latest * 15_000;
        first_word_limit = 0;

        pclk_cycles(900);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 1), $sformatf("STATUS shows %0d entries 900 PCLK cycles after the RETRY of a held stream",
                                                    entries_used));
        while (pci.edge_count < retry_edge + 1300)
            @(posedge pclk);
        read_status(entries_used, lines_held, ready);
        check(entries_are(entries_used, 1), $sformatf("STATUS shows %0d entries 1300 PCLK cycles after the RETRY of a held stream, within the discard time",
                                                    entries_used));

        // STATUS from 1950 HCLK cycles after the RADDR on
        while (now_ps() < raddr_time + 1950 * 12_500)
            @(posedge hclk);
        freed = -1;
        polled = now_ps();
        low_cycles = 0;
        fork
            while (freed < 0 && now_ps() < raddr_time + 2600 * 12_500) begin
                longint asked;
                asked = now_ps();
                read_status(entries_used, lines_held, ready);
                if (entries_are(entries_used, 0))
                    freed = now_ps();
                else
                    polled = asked;
            end

            // pci_in_ready while nothing is sent, low once for the drop
            while (freed < 0 && now_ps() < raddr_time + 2600 * 12_500) begin
                @(posedge pclk);
                if (!pci_in_ready)
                    low_cycles++;
            end
        join
        $display("C13: entry freed between %0d and %0d HCLK cycles after the RADDR, pci_in_ready low for %0d PCLK cycles meanwhile",
                 (polled - raddr_time) / 12_500, (freed - raddr_time) / 12_500, low_cycles);
        check(low_cycles == 1, $sformatf("C13: pci_in_ready low for %0d PCLK cycles around the drop of the held stream of %h, not 1", low_cycles,
                                         address));
        check(freed >= 0 && freed >= raddr_time + 2048 * 12_500 && polled <= raddr_time + 2400 * 12_500,
              freed < 0 ? $sformatf("C13: entry of the held stream of %h still in use 2600 HCLK cycles after its RADDR", address)
                        : $sformatf("C13: entry of the held stream of %h freed between %0d and %0d HCLK cycles after its RADDR, not about 2048 after it reached HCLK",
                                    address, (polled - raddr_time) / 12_500, (freed - raddr_time) / 12_500));

        // The unit model would otherwise take the old RETRY for a live entry.
        pci.retried_at.delete(address);
        reads_before = reads_of(address);
        allocate(address);
        stream(address, 16, result);
        check(result.words == 16, $sformatf("stream of %h gave %0d of 16 words", address, result.words));
        check(reads_of(address) > reads_before, $sformatf("read of %h after its held stream was dropped took no new fill", address));
        relaxed_bus();
        drain();
    endtask

    // Another device's stream is held while device A's read waits for a
    // fill that returns 3000 HCLK cycles after its response. A repeats only
    // while the stream is held, so every repeat gets RETRY at once, and its
    // entry must outlive the 2048-cycle discard time on those repeats alone.
    // A reads once more only after the held stream has run out of its own
    // discard time, since until then every other RADDR gets RETRY.
    task automatic test_repeats_while_held();
        logic [31:0] held;
        logic [31:0] address;
        longint start;
        int retry_edge;
        int repeats;
        int worst;
        int fill_edge;
        read_result result;

        case_start("C14", "a read repeated only while another read's stream is held outlives the 2048-cycle discard time");
        watchdog_us = $realtime / 1000.0 + 200.0;
        held = 32'h0001_801C;
        address = OUTSIDE + 32'h0840;
        wait_entries_free();
        fast_bus();
        allocate(held);
        hclk_cycles(100);
        bus.return_after_ack = 3000;
        allocate(address);
        start = now_ps();
        late_read(held, retry_edge);

        // repeats inside the hold
        repeats = 0;
        worst = 0;
        forever begin
            int gap;
            gap = $urandom_range(100, 60);
            if (pci.edge_count + gap > retry_edge + 1000)
                break;
            pclk_cycles(gap);
            pci.read(address, 8, result);
            repeats++;
            if (first_word_latest > worst)
                worst = first_word_latest;
            check(result.retried && first_word_latest <= 4,
                  $sformatf("repeat %0d of %h while the stream of %h is held: answered after %0d PCLK cycles with %0s", repeats, address,
                            held, first_word_latest, result.retried ? "RETRY" : "data"));
        end
        first_word_limit = 0;
        pci.retried_at.delete(held);

        // read once the fill is in
        fill_edge = -1;
        foreach (bus.read_log[k])
            if (bus.read_log[k].line == address[31:5])
                fill_edge = bus.read_log[k].ack_edge;
        while (bus.edge_count < fill_edge + 3100 || pci.edge_count < retry_edge + 2100)
            @(posedge hclk);
        pci.read(address, 8, result);
        $display("C14: %0d repeats, each RETRY within %0d PCLK cycles, then %0s %0d ns after the allocation, %0d bus reads of its line",
                 repeats, worst, result.retried ? "RETRY" : "data", (now_ps() - start) / 1000, reads_of(address));
        check(now_ps() - start > 2048 * 12_500, "the read waited no longer than the discard time");
        check(!result.retried && result.words == 8, $sformatf("read of %h, repeated only while another stream was held, was dropped (%0s)",
                                                              address, result.retried ? "RETRY" : "short stream"));
        check(reads_of(address) == 1, $sformatf("line %h read %0d times from the bus", address, reads_of(address)));
        bus.return_after_ack = -1;
        relaxed_bus();
        bus.wait_quiet();
    endtask

    // As C3, but the fabric retries the line write of X + 10 until the
    // stream has gone well past line X + 6, whose delivery asks for the
    // refill of X + 10. The 12 lines posted ahead are visible by then, so
    // only the tag of the line that holds the write keeps that refill back,
    // and that line write must still get grants while the stream waits.
    task automatic test_refill_behind_retried_write();
        logic [31:0] address;
        logic [31:0] written;
        logic [31:5] line;
        int writes_before;
        int retries;
        longint ahead_visible;
        bit done;
        bus_operation write;
        read_result result;

        case_start("C15", "a refill beyond the first 8 lines waits for a posted write to its line while the fabric retries that line write");
        address = 32'h0000_3000;
        written = 32'hC15C_0140;
        line = 27'((address + 32'h140) >> 5);
        fast_bus();
        allocate(address);
        hclk_cycles(300);
        bus.hold_grants = 1;
        writes_before = bus.write_log.size();
        write_lines(32'h0006_8000, 12);
        write_word(address + 32'h140, written);
        bus.grant_interval = 9;
        bus.ack_delay_max = 100;
        bus.write_retries[line] = 1000;
        done = 0;
        fork
            begin
                stream(address, 96, result);
                done = 1;
            end
            begin
                int taken;
                int waited;
                @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR));
                bus.hold_grants = 0;

                // until line X + 7 is taken
                taken = 0;
                waited = 0;
                while (taken < 64 && waited < 4000) begin
                    @(posedge pclk);
                    waited++;
                    if (pci_rd_valid && pci_rd_ready && pci_rd_kind != KIND_RETRY)
                        taken++;
                end
                hclk_cycles(200);
                retries = 1000 - bus.write_retries[line];
                bus.write_retries.delete(line);

                waited = 0;
                while (!done && waited < 2000) begin
                    @(posedge hclk);
                    waited++;
                end
                check(done, $sformatf("stream of %h still waiting 2000 HCLK cycles after the line write of %h was let through",
                                      address, address + 32'h140));
            end
        join

        write = null;
        ahead_visible = -1;
        for (int k = writes_before; k < bus.write_log.size(); k++)
            if (bus.write_log[k].line == line)
                write = bus.write_log[k];
            else if (bus.write_log[k].ack_time > ahead_visible)
                ahead_visible = bus.write_log[k].ack_time;
        $display("C15: line write of %h retried %0d times; line X + 6 delivered by %0d ns, lines ahead visible at %0d ns, the write at %0d ns, its word taken at %0d ns",
                 address + 32'h140, retries, result.words > 55 ? result.times[55] / 1000 : -1, ahead_visible / 1000,
                 write != null ? write.ack_time / 1000 : -1, result.words > 80 ? result.times[80] / 1000 : -1);
        check(result.words == 96, $sformatf("stream of %h gave %0d of 96 words", address, result.words));
        check(write != null, $sformatf("posted line of %h never written", address + 32'h140));
        if (result.words == 96 && write != null) begin
            check(result.times[55] < write.ack_time && ahead_visible < write.ack_time,
                  "the refill of X + 10 was never wanted while the posted line of its write was the only one pending");
            check(result.data[80] == written && result.times[80] > write.ack_time,
                  $sformatf("word at %h reads %h at %0d ns; the write %h taken before the RADDR became visible at %0d ns",
                            address + 32'h140, result.data[80], result.times[80] / 1000, written, write.ack_time / 1000));
        end
        relaxed_bus();
        drain();
    endtask

    // As C15 with nothing posted ahead. Filler lines move the ring so that
    // the write takes posted line 29, and line 13 then holds only the stale
    // tag of an old line. A compare that took the tag of another line would
    // let the refill of X + 10 pass while the write is still retried.
    task automatic test_refill_behind_lone_write();
        logic [31:0] address;
        logic [31:0] written;
        logic [31:5] line;
        int next_slot;
        int fillers;
        int retries;
        bit done;
        bus_operation write;
        read_result result;

        case_start("C16", "a refill beyond the first 8 lines waits for the only pending posted line, posted line 29");
        address = 32'h0000_5000;
        written = 32'hC16C_0140;
        line = 27'((address + 32'h140) >> 5);
        fast_bus();
        drain();

        // ring position
        next_slot = bus.write_log.size() > 0 ? (bus.write_log[$].id + 1) % 48 : 0;
        fillers = (29 - next_slot + 48) % 48;
        if (fillers > 0) begin
            write_lines(32'h0006_C000, fillers);
            drain();
        end
        check(bus.write_log[$].id == 28, $sformatf("C16: last posted line before the write is %0d, not 28", bus.write_log[$].id));

        allocate(address);
        hclk_cycles(300);
        bus.write_retries[line] = 1000;
        write_word(address + 32'h140, written);
        pclk_cycles(20);
        bus.grant_interval = 9;
        done = 0;
        fork
            begin
                stream(address, 96, result);
                done = 1;
            end
            begin
                int taken;
                int waited;

                // until line X + 7 is taken
                taken = 0;
                waited = 0;
                while (taken < 64 && waited < 4000) begin
                    @(posedge pclk);
                    waited++;
                    if (pci_rd_valid && pci_rd_ready && pci_rd_kind != KIND_RETRY)
                        taken++;
                end
                hclk_cycles(200);
                retries = 1000 - bus.write_retries[line];
                bus.write_retries.delete(line);
                waited = 0;
                while (!done && waited < 2000) begin
                    @(posedge hclk);
                    waited++;
                end
                check(done, $sformatf("stream of %h still waiting 2000 HCLK cycles after the line write of %h was let through",
                                      address, address + 32'h140));
            end
        join

        write = null;
        foreach (bus.write_log[k])
            if (bus.write_log[k].line == line)
                write = bus.write_log[k];
        $display("C16: line write of %h from posted line %0d retried %0d times, visible at %0d ns, its word taken at %0d ns",
                 address + 32'h140, write != null ? write.id : -1, retries, write != null ? write.ack_time / 1000 : -1,
                 result.words > 80 ? result.times[80] / 1000 : -1);
        check(result.words == 96, $sformatf("stream of %h gave %0d of 96 words", address, result.words));
        check(write != null && write.id == 29, $sformatf("posted line of %h not written from posted line 29", address + 32'h140));
        if (result.words == 96 && write != null)
            check(result.data[80] == written && result.times[80] > write.ack_time,
                  $sformatf("word at %h reads %h at %0d ns; the write %h taken before the RADDR became visible at %0d ns",
                            address + 32'h140, result.data[80], result.times[80] / 1000, written, write.ack_time / 1000));
        relaxed_bus();
        drain();
    endtask

    // As late_read, but quicker. With grants held, 49 lines fill the posted
    // buffer and leave the last line's WDATA in ordered_fifo, so the PCLK
    // side retries the RADDR behind them itself. The answer stays owed until
    // the caller lets the grants go.
    task automatic late_read_owed(logic [31:0] address, logic [31:0] writes, output int retry_edge);
        read_result result;
        fast_bus();
        first_word_limit = 16;
        bus.hold_grants = 1;
        write_lines(writes, 49);
        pclk_cycles(4);
        pci.read(address, 8, result);
        retry_edge = pci.edge_count;
        check(result.retried && first_word_latest >= 15,
              $sformatf("RADDR of %h behind a full posted buffer was answered after %0d PCLK cycles with %0s, not retried by the PCLK side",
                        address, first_word_latest, result.retried ? "RETRY" : "data"));
    endtask

    task automatic reset_pulse(bit pclk_domain);
        if (pclk_domain)
            preset_pulse(30.0);
        else
            hreset_pulse(30.0);
    endtask

    // A reset of one domain while the late answer is owed, while the stream
    // is held, and just after the repeat has taken the held words. The next
    // read of the address must allocate anew and show a write made after
    // the reset.
    task automatic test_held_stream_reset(bit pclk_domain);
        string points[3] = '{"while the late answer is owed", "while the stream is held", "just after the repeat takes the held stream"};
        for (int point = 0; point < 3; point++) begin
            logic [31:0] address;
            logic [31:0] written;
            int retry_edge;
            string name;
            read_result result;

            name = $sformatf("%s%c", pclk_domain ? "P7" : "H9", 8'(97 + point));
            address = 32'h00F0_0000 + pclk_domain * 32'h8000 + point * 32'h1000;
            written = 32'hC17C_0000 + pclk_domain * 16 + point;
            case_start(name, $sformatf("%s reset %s", pclk_domain ? "PCLK" : "HCLK", points[point]));
            wait_entries_free();
            fast_bus();
            allocate(address);
            hclk_cycles(100);
            late_read_owed(address, 32'h00F8_0000 + pclk_domain * 32'h8000 + point * 32'h1000, retry_edge);
            first_word_limit = 0;
            if (point > 0) begin
                bus.hold_grants = 0;
                pclk_cycles(100);
            end

            if (point < 2)
                reset_pulse(pclk_domain);
            else begin
                fork
                    pci.read(address, 64, result);
                    begin
                        @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR));
                        pclk_cycles(3);
                        reset_pulse(pclk_domain);
                    end
                join
                check(!result.retried && result.words > 0 && result.words < 64,
                      $sformatf("%s: repeat of %h cut by the reset gave %0s", name, address,
                                result.retried ? "RETRY" : $sformatf("%0d words", result.words)));
            end
            bus.hold_grants = 0;
            wait_ready();
            if (!pclk_domain)
                set_windows();

            // read after the reset
            write_word(address + 32'h24, written);
            allocate(address);
            stream(address, 16, result);
            check(result.words == 16 && result.data[9] == written,
                  $sformatf("%s: read of %h after the reset gave %0d words, word 9 %h, not the write %h", name, address, result.words,
                            result.words > 9 ? result.data[9] : 32'h0, written));
            relaxed_bus();
            drain();
        end
    endtask

    // Other devices' RADDRs while the late answer is owed and while the
    // stream is held get RETRY at once, and each allocates its own entry
    // and fetches. Once the held stream is taken, both stream at once.
    task automatic test_held_stream_others();
        logic [31:0] address;
        logic [31:0] others[2];
        int retry_edge;
        read_result result;

        case_start("C18", "other devices' RADDRs while a late answer is owed and while its stream is held");
        address = 32'h00F2_0000;
        others = '{32'h00F2_4000, 32'h00F2_6000};
        wait_entries_free();
        fast_bus();
        allocate(address);
        hclk_cycles(100);
        late_read_owed(address, 32'h00FA_0000, retry_edge);
        pclk_cycles(20);
        pci.read(others[0], 8, result);
        check(result.retried && first_word_latest <= 4,
              $sformatf("C18: RADDR of %h while the answer to %h is owed was answered after %0d PCLK cycles with %0s", others[0],
                        address, first_word_latest, result.retried ? "RETRY" : "data"));
        bus.hold_grants = 0;
        pclk_cycles(100);
        pci.read(others[1], 8, result);
        check(result.retried && first_word_latest <= 4,
              $sformatf("C18: RADDR of %h while the stream of %h is held was answered after %0d PCLK cycles with %0s", others[1],
                        address, first_word_latest, result.retried ? "RETRY" : "data"));
        hclk_cycles(300);
        foreach (others[k])
            check(reads_of(others[k]) == 1, $sformatf("C18: line %h read %0d times from the bus while the stream of %h is held",
                                                      others[k], reads_of(others[k]), address));

        pci.read(address, 32, result);
        check(!result.retried && first_word_latest <= 4 && result.words == 32,
              $sformatf("C18: repeat of %h did not take its held stream (%0d PCLK cycles, %0s)", address, first_word_latest,
                        result.retried ? "RETRY" : $sformatf("%0d words", result.words)));
        foreach (others[k]) begin
            pci.read(others[k], 16, result);
            check(!result.retried && result.words == 16, $sformatf("C18: read of %h after the held stream was taken gave %0s", others[k],
                                                                  result.retried ? "RETRY" : $sformatf("%0d words", result.words)));
        end
        first_word_limit = 0;
        relaxed_bus();
        drain();
    endtask

    // Another device reads at once after the held stream is dropped, by the
    // discard timer or by a write into its second line. The timer runs out
    // about 2048 HCLK cycles (1707 PCLK cycles) after the late RADDR reached
    // HCLK, and from 1650 PCLK cycles after the RETRY on the other device
    // repeats back to back, so one of its RADDRs comes in the first cycles
    // after the drop. Its entry has been filled, so its first RADDR after the
    // drop streams, and after the write its RADDR in the next PCLK cycle
    // must stream.
    task automatic test_held_stream_dropped_then_other();
        string names[2] = '{"C19a", "C19b"};
        for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] address;
            logic [31:0] other;
            logic [31:0] written;
            int retry_edge;
            int tries;
            int reads_before;
            read_result result;

            address = 32'h00F3_0000 + variant * 32'h1000;
            other = 32'h00F3_8000 + variant * 32'h1000;
            written = 32'hC19C_0000 + variant;
            case_start(names[variant], variant == 0 ? "another device's RADDRs back to back across the discard time of a held stream"
                                                    : "a write into the second line of a held stream and another device's RADDR in the next PCLK cycle");
            wait_entries_free();
            fast_bus();
            allocate(address);
            hclk_cycles(100);
            late_read_owed(address, 32'h00FB_0000 + variant * 32'h1000, retry_edge);
            bus.hold_grants = 0;
            pclk_cycles(100);
            allocate(other);
            hclk_cycles(300);
            reads_before = reads_of(address);

            if (variant == 0) begin
                while (pci.edge_count < retry_edge + 1650)
                    @(posedge pclk);
                tries = 0;
                do begin
                    pci.read(other, 16, result);
                    tries++;
                end while (result.retried && pci.edge_count < retry_edge + 2100);
                $display("C19a: %0d RADDRs of %h from %0d PCLK cycles after the late RETRY, the last %0d cycles after it", tries, other,
                         1650, result.first_edge - retry_edge);
                check(!result.retried && result.words == 16 && tries > 1,
                      $sformatf("C19a: reads of %h around the discard time of the held stream of %h: %0d tries, then %0s", other, address,
                                tries, result.retried ? "RETRY" : $sformatf("%0d words", result.words)));
            end else begin
                fork
                    write_word(address + 32'h24, written);
                    begin
                        #(0.1);
                        pci.read(other, 16, result);
                    end
                join
                check(!result.retried && result.words == 16,
                      $sformatf("C19b: read of %h right after the write into the held stream's second line gave %0s", other,
                                result.retried ? "RETRY" : $sformatf("%0d words", result.words)));
            end

            // The unit model would otherwise take the old RETRY for a live entry.
            pci.retried_at.delete(address);
            pci.read(address, 16, result);
            check(result.retried, $sformatf("%s: repeat of %h took a held stream that had been dropped", names[variant], address));
            stream(address, 16, result);
            check(result.words == 16, $sformatf("%s: stream of %h gave %0d of 16 words", names[variant], address, result.words));
            if (variant == 1)
                check(result.words > 9 && result.data[9] == written, $sformatf("C19b: word at %h reads %h, not the write %h",
                                                                               address + 32'h24, result.data[9], written));
            check(reads_of(address) > reads_before, $sformatf("%s: read of %h after the drop took no new fill", names[variant], address));
            first_word_limit = 0;
            relaxed_bus();
            drain();
        end
    endtask

    // Device A stops its stream with words still in response_fifo, and
    // device B's RADDR in the next PCLK cycle waits while the PCLK side drops
    // them, so B gets the PCLK side's own RETRY while HCLK starts its stream.
    // Another master writes B's second line 6 to 15 HCLK cycles after B's
    // RADDR, before HCLK has taken the late REND, and B repeats 1 to 3 PCLK
    // cycles after the RETRY. A repeat taken 90 ns or more after the snoop
    // and the reads after it must show the write in every word of the line.
    // Held words pass only where the snoop came before the stream began and
    // its refetch fed the stream.
    task automatic test_held_stream_snoop_race();
        int snoop_delays[4] = '{6, 9, 12, 15};
        int late;
        int judged;
        late = 0;
        judged = 0;
        for (int point = 0; point < 8; point++) begin
            string name;
            logic [31:0] a_address;
            logic [31:0] b_address;
            logic [31:5] line;
            logic [255:0] stored;
            longint repeat_taken;
            longint since_snoop;
            int b_latency;
            int gap;
            int raddr_edge;
            bit held;
            bus_operation snoop;
            read_result a_result;
            read_result b_result;
            read_result result;
            logic [31:0] seen[int];

            name = $sformatf("C20%c", 8'(97 + point));
            a_address = 32'h0009_6000 + point * 32'h1000;
            b_address = 32'h000A_6008 + point * 32'h1000;
            line = b_address[31:5] + 1;
            gap = 2 * (point % 2);
            case_start(name, $sformatf("another master writes line %h %0d HCLK cycles after a late RADDR of %h, repeat %0d PCLK cycles after its RETRY",
                                       {line, 5'b0}, snoop_delays[point / 2], b_address, gap + 1));
            wait_entries_free();
            fast_bus();
            first_word_limit = 16;
            stored = bus.random_line();
            allocate(a_address);
            allocate(b_address);
            hclk_cycles(300);

            // A stops after 24 words, B follows at once
            snoop = null;
            fork
                pci.read(a_address, 24, a_result);
                begin
                    #(0.1);
                    pci.read(b_address, 8, b_result);
                    b_latency = first_word_latest;
                end
                begin
                    @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR && pci_in_data == b_address));
                    raddr_edge = bus.edge_count;
                    snoop = bus.snoop_at(bus.edge_count + snoop_delays[point / 2], 2'd1, line, 2'd3, stored);
                end
            join
            check(a_result.words == 24, $sformatf("%s: stream of %h gave %0d of 24 words", name, a_address, a_result.words));
            check(b_result.retried, $sformatf("%s: RADDR of %h right after A's stream was answered with data, so no stream is held",
                                              name, b_address));
            if (b_latency >= 15)
                late++;

            // repeat
            pclk_cycles(gap);
            while (snoop.snoop_time == 0)
                @(posedge pclk);
            repeat_taken = -1;
            fork
                pci.read(b_address, 14, result);
                begin
                    @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR && pci_in_data == b_address));
                    repeat_taken = now_ps();
                end
            join
            since_snoop = (repeat_taken - snoop.snoop_time) / 1000;
            held = !result.retried && first_word_latest <= 4;
            $display("%s: RADDR of B retried after %0d PCLK cycles, snoop of %h sampled after %0d HCLK cycles, repeat taken %0d ns after the snoop and answered after %0d PCLK cycles with %0s",
                     name, b_latency, {line, 5'b0}, snoop.snoop_edge - raddr_edge,
                     since_snoop, first_word_latest, result.retried ? "RETRY" : {$sformatf("%0d words", result.words), held ? ", held" : ""});
            foreach (result.data[k])
                seen[k] = result.data[k];

            // Words of a repeat closer to the snoop may still be held ones.
            if (since_snoop >= 90) begin
                int wrong;
                judged++;
                wrong = -1;
                for (int k = 13; k >= 6; k--)
                    if (k < result.words && result.data[k] != stored[(k - 6) * 32 +: 32])
                        wrong = k;
                if (wrong >= 0)
                    check(0, $sformatf("%s: repeat of %h taken %0d ns after another master's write of line %h got %0s, word at %h reads %h, not the write %h",
                                       name, b_address, since_snoop, {line, 5'b0}, held ? "the held words at once" : "words from HCLK",
                                       b_address + 4 * wrong, result.data[wrong], stored[(wrong - 6) * 32 +: 32]));
            end

            // the rest of both lines
            while (seen.size() < 14) begin
                int from;
                from = seen.size();
                stream(b_address + 4 * from, 14 - from, result);
                if (result.words == 0)
                    break;
                foreach (result.data[k])
                    seen[from + k] = result.data[k];
            end
            if (since_snoop >= 90) begin
                int wrong;
                wrong = -1;
                for (int k = 13; k >= 6; k--)
                    if (!seen.exists(k) || seen[k] != stored[(k - 6) * 32 +: 32])
                        wrong = k;
                if (wrong >= 0)
                    check(0, $sformatf("%s: word at %h reads %h, not another master's write %h made before the repeat", name,
                                       b_address + 4 * wrong, seen.exists(wrong) ? seen[wrong] : 32'h0, stored[(wrong - 6) * 32 +: 32]));
            end
            first_word_limit = 0;
            relaxed_bus();
            drain();
        end
        $display("C20: %0d of 8 RADDRs of B got the PCLK side's own RETRY, %0d repeats judged", late, judged);
        check(late == 8 && judged >= 4, $sformatf("C20: only %0d of 8 RADDRs of B got a late RETRY and %0d repeats came 90 ns or more after the snoop",
                                                  late, judged));
    endtask

    // The first store to the line of a held stream spends its refetch, so
    // the entry fetches that line alone, and the next repeat is late as well
    // and gets its one-line stream held. A second store while it is held
    // hits the kept second fill of rule 8 and must not drop it. The repeat,
    // taken 150 ns after that store, gets the held words at once with the
    // first store's data, and a new read afterwards shows the second.
    task automatic test_held_stream_kept_refetch();
        logic [31:0] address;
        logic [31:5] line;
        logic [255:0] first_data;
        logic [255:0] second_data;
        bus_operation first_store;
        bus_operation second_store;
        bus_operation refetch;
        longint repeat_taken;
        int retry_edge;
        int from;
        int refetch_index;
        int reads_before;
        int waited;
        int entry;
        read_result result;

        case_start("C23", "a core store drops a held stream, the refetched line is held in turn and a second store leaves it held");
        address = 32'h00E4_0008;
        line = address[31:5];
        wait_entries_free();
        fast_bus();
        allocate(address);
        hclk_cycles(100);
        late_read_owed(address, 32'h00E8_0000, retry_edge);
        bus.hold_grants = 0;
        pclk_cycles(100);

        // first store
        from = bus.read_log.size();
        first_data = bus.random_line();
        bus.core_bus(2'd1, line, 2'd0, first_data);
        first_store = bus.core_waiting[$];
        while (first_store.snoop_time == 0)
            @(posedge hclk);

        // refetch of the addressed line
        refetch = null;
        waited = 0;
        while (refetch == null && waited < 2000) begin
            @(posedge hclk);
            waited++;
            for (int k = from; k < bus.read_log.size() && refetch == null; k++)
                if (bus.read_log[k].line == line && bus.read_log[k].address_edge > first_store.snoop_edge && !bus.read_log[k].retried) begin
                    refetch = bus.read_log[k];
                    refetch_index = k;
                end
        end
        check(refetch != null, $sformatf("C23: line %h not fetched again within 2000 HCLK cycles of the store that dropped the held stream of %h",
                                         {line, 5'b0}, address));
        entry = refetch != null ? refetch.id[5:3] : -1;
        while (refetch != null && refetch.data_edge == 0)
            @(posedge hclk);
        hclk_cycles(20);

        // A held stream that outlived the store would answer this RADDR at
        // once, which late_read_owed reports.
        late_read_owed(address, 32'h00E9_0000, retry_edge);
        bus.hold_grants = 0;
        pclk_cycles(100);

        // second store, on the held line
        reads_before = reads_of(address);
        second_data = bus.random_line();
        bus.core_bus(2'd1, line, 2'd0, second_data);
        second_store = bus.core_waiting[$];
        while (second_store.snoop_time == 0)
            @(posedge hclk);
        while (now_ps() < second_store.snoop_time + 150_000)
            @(posedge pclk);

        repeat_taken = -1;
        fork
            pci.read(address, 16, result);
            begin
                @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_cmd == pci.RADDR && pci_in_data == address));
                repeat_taken = now_ps();
            end
        join
        $display("C23: refetch of %h sampled %0d HCLK cycles after the first store; repeat taken %0d ns after the second store and answered after %0d PCLK cycles with %0s",
                 {line, 5'b0}, refetch != null ? refetch.address_edge - first_store.snoop_edge : -1,
                 (repeat_taken - second_store.snoop_time) / 1000, first_word_latest,
                 result.retried ? "RETRY" : $sformatf("%0d words%0s", result.words, result.last_seen ? " ended by DATA_LAST" : ""));
        check(!result.retried && first_word_latest <= 4,
              $sformatf("C23: repeat of %h taken %0d ns after a second store to its refetched line did not get the held words at once (%0d PCLK cycles, %0s)",
                        address, (repeat_taken - second_store.snoop_time) / 1000, first_word_latest, result.retried ? "RETRY" : "data"));
        check(result.words == 6 && result.last_seen,
              $sformatf("C23: held stream of %h gave %0d words ended by %0s, not the 6 to its line end with DATA_LAST", address, result.words,
                        result.last_seen ? "DATA_LAST" : (result.stopped ? "STOP" : "the device")));
        for (int k = 0; k < result.words && k < 6; k++)
            if (result.data[k] != first_data[(k + 2) * 32 +: 32]) begin
                check(0, $sformatf("C23: held word at %h reads %h, not the first store's %h (second store %h)", address + 4 * k, result.data[k],
                                   first_data[(k + 2) * 32 +: 32], second_data[(k + 2) * 32 +: 32]));
                break;
            end
        check(reads_of(address) == reads_before,
              $sformatf("C23: line %h read %0d times from the bus between the second store and the repeat, so its kept fill was dropped",
                        {line, 5'b0}, reads_of(address) - reads_before));

        // Reads asked for before the drop may still go out after it, so the
        // entry's lines are judged from the refetch on.
        if (entry >= 0)
            check_entry_lines("C23", refetch_index, entry, line, 1);

        // new read
        allocate(address);
        stream(address, 6, result);
        check(result.words == 6, $sformatf("C23: read of %h after the held stream gave %0d of 6 words", address, result.words));
        for (int k = 0; k < result.words && k < 6; k++)
            if (result.data[k] != second_data[(k + 2) * 32 +: 32]) begin
                check(0, $sformatf("C23: word at %h reads %h, not the second store's %h", address + 4 * k, result.data[k],
                                   second_data[(k + 2) * 32 +: 32]));
                break;
            end
        first_word_limit = 0;
        relaxed_bus();
        drain();
    endtask

    // A 40-line burst with grants every other cycle, counting the PCLK
    // cycles in which a command waits with pci_in_ready low. With store set,
    // a core writes line 100 PCLK cycles into the burst.
    task automatic burst_ready_lows(logic [31:0] address, bit store, logic [31:5] line, output int lows);
        bit done;
        lows = 0;
        done = 0;
        fork
            begin
                write_lines(address, 40);
                done = 1;
            end
            while (!done) begin
                @(posedge pclk);
                if (pci_in_valid && !pci_in_ready)
                    lows++;
            end
            if (store) begin
                pclk_cycles(100);
                bus.core_bus(2'd1, line, 2'd0, bus.random_line());
            end
        join
    endtask

    // Dropping a held stream holds pci_in_ready low for one cycle, as C13
    // shows for the discard timer. Here the drop comes in an unbroken burst
    // with room in the posted buffer throughout, once from the burst itself
    // writing the read's second line and once from a core store to its
    // first line. Each burst must wait exactly one cycle more than the same
    // burst with no held stream.
    task automatic test_held_stream_drop_ready();
        string names[2] = '{"C24a", "C24b"};
        int baseline;

        case_start("C24", "dropping a held stream during an unbroken write burst costs the burst one cycle");
        wait_entries_free();
        fast_bus();
        burst_ready_lows(32'h00E6_0000, 0, '0, baseline);
        $display("C24: pci_in_ready low %0d PCLK cycles in a 320-phase burst with no held stream", baseline);
        drain();

        for (int variant = 0; variant < 2; variant++) begin
            logic [31:0] address;
            logic [31:0] burst;
            int retry_edge;
            int lows;
            read_result result;

            address = 32'h00E5_001C + variant * 32'h1000;
            burst = variant == 0 ? {address[31:5] + 27'd1, 5'b0} : 32'h00E7_0000;
            case_start(names[variant], variant == 0 ? "a burst from the second line of a held stream's read drops it"
                                                    : "a core store to the first line of a held stream's read drops it during a burst elsewhere");
            wait_entries_free();
            fast_bus();
            allocate(address);
            hclk_cycles(100);
            late_read_owed(address, 32'h00EA_0000 + variant * 32'h1000, retry_edge);
            bus.hold_grants = 0;
            while (!model.all_posted_written())
                @(posedge hclk);
            hclk_cycles(20);

            burst_ready_lows(burst, variant == 1, address[31:5], lows);
            $display("%s: pci_in_ready low %0d PCLK cycles in the burst", names[variant], lows);
            check(lows == baseline + 1,
                  $sformatf("%s: pci_in_ready low %0d PCLK cycles in a burst that drops the held stream of %h, not one more than the %0d of the same burst without it",
                            names[variant], lows, address, baseline));

            // The repeat must find the stream dropped.
            pci.read(address, 16, result);
            check(result.retried || first_word_latest > 4,
                  $sformatf("%s: repeat of %h took the held stream after the burst", names[variant], address));
            if (result.retried)
                stream(address, 16, result);
            first_word_limit = 0;
            relaxed_bus();
            drain();
        end
    endtask

    // C9's flood with its pauses and line writes changed. Device B writes
    // 120 bursts of 64 phases back to back with a grant every 18 cycles, and
    // device A reads 0x8018 from 3000 PCLK cycles on, repeating gap_min to
    // gap_max PCLK cycles after each RETRY. With line_writes set, another
    // master writes line 0x8000 every 40 to 100 HCLK cycles from A's first
    // RADDR until A has its data. B stops once A has its data.
    task automatic read_under_flood(string name, int gap_min, int gap_max, bit line_writes);
        logic [31:0] address;
        read_result result;
        bit done;
        int bursts_done;
        int bursts_at_data;
        int retries;
        int late_retries;
        int writes;
        longint first_raddr;
        longint data_time;
        longint last_burst_time;
        int last_burst_edge;
        string ending;

        address = 32'h0000_8018;
        watchdog_us = $realtime / 1000.0 + 1200.0;
        wait_entries_free();
        pci.retried_at.delete(address);
        fast_bus();
        bus.grant_interval = 18;
        bus.return_after_ack = 4;
        first_word_limit = 16;
        first_word_worst = 0;
        first_word_count = 0;
        done = 0;
        bursts_done = 0;
        bursts_at_data = -1;
        retries = 0;
        late_retries = 0;
        writes = 0;
        first_raddr = -1;
        data_time = -1;
        last_burst_time = -1;
        last_burst_edge = -1;

        fork
            begin
                int first_edge;
                int last_edge;
                int taken;
                for (int k = 0; k < 120 && !done; k++) begin
                    pci.write_burst(32'h0004_0000 + (k % 64) * 32'h100, 64, 0, 0, first_edge, last_edge, taken);
                    bursts_done++;
                end
                last_burst_time = now_ps();
                last_burst_edge = pci.edge_count;
            end
            begin
                pclk_cycles(3000);
                first_raddr = now_ps();
                forever begin
                    pci.read(address, 8, result);
                    if (result.aborted)
                        break;
                    if (!result.retried) begin
                        data_time = result.times[0];
                        bursts_at_data = bursts_done;
                        break;
                    end
                    retries++;
                    if (first_word_latest >= 15)
                        late_retries++;
                    if (last_burst_edge >= 0 && pci.edge_count > last_burst_edge + 4000)
                        break;
                    pclk_cycles($urandom_range(gap_max, gap_min));
                end
                done = 1;
            end
            begin
                if (line_writes) begin
                    while (first_raddr < 0)
                        @(posedge hclk);
                    while (!done) begin
                        hclk_cycles($urandom_range(100, 40));
                        if (!done) begin
                            bus.core_bus(2'd1, address[31:5], 2'd3, bus.random_line());
                            writes++;
                        end
                    end
                end
            end
        join

        ending = result.last_seen ? "DATA_LAST" : (result.stopped ? "STOP" : "the device");
        if (data_time >= 0)
            $display("%s: %0d tries (%0d RETRY, %0d of them late), then %0d words ended by %s at %0d ns, %0d ns after the first RADDR, with %0d of B's 120 bursts done and %0d line writes of %h",
                     name, retries + 1, retries, late_retries, result.words, ending, data_time / 1000, (data_time - first_raddr) / 1000,
                     bursts_at_data, writes, {address[31:5], 5'b0});
        else
            $display("%s: %0d RETRY (%0d of them late) and no data; B's 120 bursts done at %0d ns, %0d line writes of %h", name, retries,
                     late_retries, last_burst_time / 1000, writes, {address[31:5], 5'b0});
        $display("%s: worst first word %0d PCLK cycles over %0d RADDRs", name, first_word_worst, first_word_count);
        check(data_time >= 0 && bursts_at_data < 120,
              data_time < 0 ? $sformatf("%s: read of %h got RETRY %0d times and no data while B wrote 120 bursts, which ended at %0d ns", name,
                                        address, retries, last_burst_time / 1000)
                            : $sformatf("%s: read of %h got data only after B's 120 bursts, at %0d ns following %0d RETRY", name, address,
                                        data_time / 1000, retries));
        check(result.words == 8 || (result.words == 2 && result.last_seen),
              $sformatf("%s: read of %h gave %0d words ended by %s, not 8, nor its first line's 2 with DATA_LAST", name, address, result.words,
                        ending));
        first_word_limit = 0;
        relaxed_bus();
        bus.return_after_ack = -1;
        drain();
    endtask

    // A read under B's flood while another master writes its line in a loop
    task automatic test_starved_snooped();
        case_start("C21", "a read repeated 20 to 100 PCLK cycles after each RETRY under 120 write bursts, with its line written every 40 to 100 HCLK cycles");
        read_under_flood("C21", 20, 100, 1);
    endtask

    // A read under B's flood repeated well inside the discard time but more
    // than 1024 PCLK cycles apart
    task automatic test_starved_slow_repeat();
        case_start("C22", "a read repeated 1100 to 1400 PCLK cycles after each RETRY under 120 write bursts");
        read_under_flood("C22", 1100, 1400, 0);
    endtask
