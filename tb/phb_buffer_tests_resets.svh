// Reset crossings, completions in a burst and the top of the address space, included in phb_buffer_tb

    // Outbound transactions as the PCI interface unit takes them
    logic [3:0] taken_command[$];
    logic [31:0] taken_address[$];
    int taken_phases[$];
    bit taken_open = 0;

    // Completions and pci_in_ready stalls while a burst is watched
    int pclk_edges = 0;
    bit watch_burst = 0;
    int status_edges[$];
    int stall_edges[$];

    always @(posedge pclk) begin
        pclk_edges++;
        if (!preset_n) begin
            taken_open = 0;
        end else begin
            if (pci_ob_valid && pci_ob_ready) begin
                if (pci_ob_first) begin
                    taken_command.push_back(pci_ob_cmd);
                    taken_address.push_back(pci_ob_data);
                    taken_phases.push_back(0);
                    taken_open = !pci_ob_last;
                end else if (taken_open) begin
                    taken_phases[taken_phases.size() - 1] += 1;
                    taken_open = !pci_ob_last;
                end
            end
            if (watch_burst) begin
                if (pci_oc_valid)
                    status_edges.push_back(pclk_edges);
                if (pci_in_valid && !pci_in_ready)
                    stall_edges.push_back(pclk_edges);
            end
        end
    end

    function automatic int transactions_to(logic [3:0] command, logic [31:0] address, int from);
        int count;
        count = 0;
        for (int k = from; k < taken_command.size(); k++)
            if (taken_command[k] == command && taken_address[k] == address)
                count++;
        return count;
    endfunction

    // Repeats a read until it streams, and reports a read still retried
    // after limit PCLK cycles under the name of the case.
    task automatic read_within(logic [31:0] address, int want, int limit, string what);
        read_result result;
        int start;
        start = pclk_edges;
        allocate(address);
        forever begin
            pci.read(address, want, result);
            if (!result.retried || result.aborted || pclk_edges - start > limit)
                break;
            pclk_cycles(4);
        end
        check(!result.retried && !result.aborted,
              $sformatf("%s: read of %h still retried %0d PCLK cycles after its first try (rule 3 counts out of step)",
                        what, address, pclk_edges - start));
    endtask

    // P4: core requests around the release of a PCLK reset

    // preset_n is held for 10 HCLK cycles, and the request reaches sb_treq
    // delay HCLK cycles after the release. Each double word must reach PCI
    // as often as the other, since a request is handled whole.
    task automatic request_at_release(int delay, bit read, logic [31:0] address, logic [31:0] device_address);
        core_access access;
        int from;
        int waited;
        string what;
        what = $sformatf("P4 %0s %0d HCLK cycles after the release", read ? "I/O read" : "write", delay);
        from = taken_command.size();
        after_pclk();
        assert_preset();
        hclk_cycles(10);
        release_preset();
        hclk_cycles(delay);
        if (read)
            access = bus.core_read_start(address, 8'hFF, 1);
        else begin
            access = new();
            access.write = 1;
            access.address = address;
            access.data = {$urandom(), $urandom()};
            access.be = 8'hFF;
            access.source = 0;
            bus.requests.push_back(access);
        end

        waited = 0;
        while (!(read ? access.completed : access.accepted) && waited < 400) begin
            @(posedge hclk);
            waited++;
        end
        if (read)
            check(access.completed, $sformatf("%s: no completion within 400 HCLK cycles (sb_tready stays low)", what));
        else
            check(access.accepted, $sformatf("%s: not taken within 400 HCLK cycles", what));
        hclk_cycles(200);
        begin
            logic [3:0] command;
            int low;
            int high;
            command = read ? CMD_IO_READ : CMD_MEMORY_WRITE;
            low = transactions_to(command, {address[31:3], 3'b000}, from);
            high = transactions_to(command, {address[31:3], 3'b100}, from);
            check(low == high && low <= 1,
                  $sformatf("%s: carried out in part, %0d PCI transactions to the lower double word and %0d to the upper",
                            what, low, high));
        end
        wait_ready();
        read_within(device_address, 8, 1500, what);
    endtask

    task automatic test_requests_at_release();
        case_start("P4", "core requests 0 to 5 HCLK cycles after a PCLK reset ends are carried out whole, then a device read completes");
        pci.ob_ready_pct = 100;
        for (int delay = 0; delay <= 5; delay++)
            request_at_release(delay, 0, OB_NP + 32'h500 + 16 * delay, 32'h0000_7000 + 32'h100 * delay);
        for (int delay = 0; delay <= 5; delay++)
            request_at_release(delay, 1, OB_IO + 32'h500 + 16 * delay, 32'h0000_7800 + 32'h100 * delay);
        drain();
    endtask

    // P6: WDATA taken in the PCLK cycle before preset_n falls

    // preset_n falls at offset ns after the edge that takes the sixth of 12
    // data phases, so every one of the six must be written to the bus.
    task automatic test_wdata_before_reset();
        case_start("P6", "preset_n asserted at points of the PCLK cycle after the sixth of 12 data phases; all six are written");
        for (int step = 0; step < 8; step++) begin
            logic [31:0] address;
            int first;
            real offset;
            address = 32'h0056_0000 + 32'h100 * step;
            offset = 0.4 + 2.0 * step;
            first = model.phases.size();
            fork
                begin
                    int first_edge;
                    int last_edge;
                    int taken;
                    pci.write_burst(address, 12, 0, 0, first_edge, last_edge, taken);
                end
                // The count is the reference model's own record of the phases taken, read
                // just after each edge, since the port signals at the edge already show the
                // next command.
                begin
                    do begin
                        @(posedge pclk);
                        #(0.1);
                    end while (model.phases.size() < first + 6);
                    #(offset - 0.1);
                    assert_preset();
                    hclk_cycles(10);
                    release_preset();
                end
            join
            wait_ready();
            hclk_cycles(300);
            drain();
            check(model.phases.size() >= first + 6, $sformatf("P6 at %0.1f ns: only %0d phases taken", offset,
                                                              model.phases.size() - first));
            for (int k = 0; k < 6 && first + k < model.phases.size(); k++)
                check(model.phases[first + k].state == PHASE_VISIBLE,
                      $sformatf("P6 at %0.1f ns: data phase %0d to %h, taken before preset_n fell, never reached the system bus",
                                offset, k, model.phases[first + k].dword));
        end
    endtask

    // P5: a short PCLK reset pulse while a mark is still crossing

    // Either the last word of a core write is taken delay ns before the
    // pulse, or queued writes wait behind pci_ob_ready low. After the link
    // returns, a read filled after a held core write must be retried.
    task automatic short_pulse_round(int queued, real delay, real width, int round);
        logic [31:0] read_address;
        read_result result;
        string what;
        if (queued == 0)
            what = $sformatf("P5 round %0d (%0.1f ns pulse %0.1f ns after the last word)", round, width, delay);
        else
            what = $sformatf("P5 round %0d (%0.1f ns pulse with %0d writes queued)", round, width, queued);
        read_address = 32'h0057_0000 + 32'h1000 * round;

        if (queued == 0) begin
            pci.ob_ready_pct = 100;
            if (round % 2 == 0)
                bus.core_write(OB_NP + 32'h600 + 8 * round, {$urandom(), $urandom()}, 8'h0F, 0, 0);
            else
                core_line(OB_PF + 32'h7_0000 + 32'h100 * round, 4);
            @(posedge pclk iff (pci_ob_valid && pci_ob_ready && pci_ob_last));
            #(delay);
        end else begin
            pci.ob_ready_pct = 0;
            pclk_cycles(2);
            for (int k = 0; k < queued; k++)
                bus.core_write(OB_NP + 32'h700 + 32 * round + 8 * k, {$urandom(), $urandom()}, 8'h0F, 0, 0);
            wait_core_requests();
            hclk_cycles(40);
            after_pclk();
        end
        assert_preset();
        #(width);
        preset_n = 1;
        model.optional_until = now_ps() + 400_000;
        pci.ob_ready_pct = 100;
        wait_ready();
        hclk_cycles(100);
        model.optional_until = now_ps();

        pci.ob_ready_pct = 0;
        pclk_cycles(2);
        bus.core_write(OB_PF + 32'h7_8000 + 32'h100 * round, {$urandom(), $urandom()}, 8'hFF, 1);
        hclk_cycles(10);
        allocate(read_address);
        hclk_cycles(300);
        check(transactions_to(CMD_MEMORY_WRITE, OB_PF + 32'h7_8000 + 32'h100 * round, 0) == 0,
              $sformatf("%s: the core write reached PCI with pci_ob_ready low", what));
        pci.read(read_address, 8, result);
        check(result.retried, $sformatf("%s: read of %h streamed while the core write taken before its fill is still held (rule 3)",
                                        what, read_address));
        pci.ob_ready_pct = 100;
        if (result.retried)
            stream_words(read_address, 8);
        drain();
    endtask

    task automatic test_short_pulse_order();
        int round;
        real delays[6] = '{0.4, 4.4, 8.4, 12.4, 16.4, 19.4};
        real widths[6] = '{1.0, 10.0, 3.0, 7.0, 5.0, 9.0};
        case_start("P5", "preset_n pulses of 1 to 10 ns after an outbound write or with writes queued; reads stay behind later core writes");
        drain();
        round = 0;
        for (int k = 0; k < 6; k++)
            short_pulse_round(0, delays[k], widths[k], round++);
        for (int queued = 1; queued <= 3; queued++)
            short_pulse_round(queued, 0.0, queued == 2 ? 9.0 : 2.0 * queued - 1.0, round++);
        pci.ob_ready_pct = 100;
    endtask

    // F2: outbound read completions during an unbroken inbound burst

    task automatic test_completion_in_burst();
        logic [63:0] data;
        bit error;
        bit burst_done;
        case_start("F2", "outbound reads during an unbroken inbound burst: pci_in_ready low one cycle per status, within 16 PCLK cycles");
        fast_bus();
        pci.status_delay_min = 0;
        pci.status_delay_max = 0;
        status_edges.delete();
        stall_edges.delete();
        burst_done = 0;
        fork
            begin
                int first_edge;
                int last_edge;
                int taken;
                pci.write_burst(32'h00C9_0000, 800, 0, 0, first_edge, last_edge, taken);
                burst_done = 1;
            end
            begin
                pclk_cycles(60);
                watch_burst = 1;
                bus.core_read(OB_NP + 32'hE00, 8'h0F, 0, data, error);
                check(!error, "F2: single double word read failed");
                bus.core_read(OB_NP + 32'hE08, 8'hFF, 1, data, error);
                check(!error, "F2: two double word read failed");
                pclk_cycles(40);
                watch_burst = 0;
                check(!burst_done, "F2: the burst ended before the reads were done");
            end
        join
        pci.status_delay_min = 2;
        pci.status_delay_max = 8;
        check(status_edges.size() == 3, $sformatf("F2: %0d status cycles, expected 3", status_edges.size()));

        // runs of consecutive stall cycles, one for each status
        begin
            int run_start[$];
            int run_length[$];
            foreach (stall_edges[k])
                if (k > 0 && stall_edges[k] == stall_edges[k - 1] + 1)
                    run_length[run_length.size() - 1] += 1;
                else begin
                    run_start.push_back(stall_edges[k]);
                    run_length.push_back(1);
                end
            for (int k = 0; k < status_edges.size(); k++) begin
                string seen;
                seen = k < run_start.size() ? $sformatf("%0d cycles from %0d PCLK cycles after it", run_length[k],
                                                       run_start[k] - status_edges[k]) : "never";
                check(k < run_start.size() && run_length[k] == 1 && run_start[k] > status_edges[k]
                      && run_start[k] - status_edges[k] <= 16,
                      $sformatf("F2: for status %0d pci_in_ready was low %s, expected one cycle within 16", k, seen));
            end
            check(run_start.size() <= status_edges.size(),
                  $sformatf("F2: pci_in_ready low in %0d separate runs for %0d completions", run_start.size(), status_edges.size()));
        end
        relaxed_bus();
        drain();
    endtask

    // H8: a completion among discarded phases

    // After the disconnect the unit keeps presenting WDATA until its next
    // WADDR, and a core read's status arrives meanwhile. The block discards
    // those phases without pushing them into the ordered FIFO, so the
    // completion goes in at once and pci_in_ready stays high. Read at the
    // port, phb_buffer interface (Inbound writes) would hold the completion
    // back here, since every cycle takes a command. The specification
    // (Throughput and sizing) asks only for a cycle with no inbound push, and
    // this case holds the block to that.
    task automatic test_completion_in_discard();
        core_access pending;
        int taken;
        int stalls;
        int status_edge;
        int end_edge;
        case_start("H8", "120 phases presented after the disconnect while a core read's status comes in; every one is taken at once");
        pci.late_phases = 120;
        taken = 0;
        stalls = 0;
        status_edge = -1;
        fork
            write_lines(32'h0048_0000, 32);
            begin
                pclk_cycles(30);
                hreset_pulse(40.0);
                @(posedge pclk iff (pci_in_valid && pci_in_ready && pci_in_stop));
                fork
                    begin
                        registers.write_register(REG_OB_NP_BASE, OB_NP);
                        registers.write_register(REG_OB_NP_LIMIT, OB_NP + 32'h00FF_F000);
                        set_control(1, 1, 1, 2);
                        pending = bus.core_read_start(OB_NP + 32'h1C0, 8'h0F, 0);
                    end
                    while (pci_in_stop) begin
                        @(posedge pclk);
                        if (pci_in_valid && pci_in_ready)
                            taken++;
                        if (pci_in_valid && !pci_in_ready)
                            stalls++;
                        if (pci_oc_valid && status_edge < 0)
                            status_edge = pclk_edges;
                    end
                join
                end_edge = pclk_edges;
            end
        join
        pci.late_phases = 0;
        check(taken >= 100, $sformatf("H8: only %0d phases taken after the disconnect", taken));
        check(status_edge >= 0 && end_edge - status_edge > 20,
              status_edge < 0 ? "H8: no read status while discarded phases were presented"
                              : $sformatf("H8: the read's status came only %0d PCLK cycles before the stop ended",
                                          end_edge - status_edge));
        check(stalls == 0, $sformatf("H8: pci_in_ready low in %0d cycles while discarded phases were presented", stalls));
        wait_core_requests();
        check(pending.completed && !pending.error, "H8: the core read did not complete");
        set_windows();
        drain();
    endtask

    // B8: prefetchable lines at the top of the address space and at 0

    task automatic test_top_line();
        int from;
        int bursts;
        case_start("B8", "lines 0xFFFFFFE0 and 0x0 waiting together go out as two bursts of 8 phases");
        drain();
        registers.write_register(REG_OB_IO_BASE, 32'hFFFF_F000);
        registers.write_register(REG_OB_IO_LIMIT, 32'h0);
        registers.write_register(REG_OB_NP_BASE, 32'hFFFF_F000);
        registers.write_register(REG_OB_NP_LIMIT, 32'h0);
        registers.write_register(REG_OB_PF_BASE, 32'h0);
        registers.write_register(REG_OB_PF_LIMIT, 32'hFFFF_F000);
        registers.write_register(REG_AGE_LIMIT, 32'h2);
        pci.ob_ready_pct = 0;
        pclk_cycles(2);
        from = taken_command.size();
        core_line(32'hFFFF_FFE0, 4);
        core_line(32'h0000_0000, 4);
        wait_core_requests();
        hclk_cycles(60);
        pci.ob_ready_pct = 100;
        drain();
        bursts = 0;
        for (int k = from; k < taken_command.size(); k++)
            if (taken_command[k] == CMD_MEMORY_WRITE) begin
                check(taken_phases[k] == 8 && (taken_address[k] == 32'hFFFF_FFE0 || taken_address[k] == 32'h0),
                      $sformatf("B8: memory write burst at %h with %0d data phases", taken_address[k], taken_phases[k]));
                bursts++;
            end
        check(bursts == 2, $sformatf("B8: %0d memory write bursts, expected 2", bursts));
        registers.write_register(REG_AGE_LIMIT, 32'h0F);
        set_windows();
    endtask
