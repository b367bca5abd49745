// System bus fabric, memory and the two cores, as the block sees them
import phb_reference::*;

class bus_operation;
    bit own;
    bit write;
    logic [31:5] line;
    logic [5:0] id;
    logic [1:0] command;
    logic [1:0] source;
    bit retried;
    int address_edge;
    int snoop_edge;
    longint snoop_time;
    int ack_edge;
    bit acked;
    bit data_done;
    bit snapshot_done;
    logic [255:0] data;
    logic [31:0] be;
    int beats;
    bit snoop_retried;
    longint ack_time;
    longint data_time;
    int data_edge;
endclass

class core_access;
    bit write;
    logic [31:0] address;
    logic [63:0] data;
    logic [7:0] be;
    logic [1:0] source;
    bit accepted;
    bit completed;
    longint accepted_time;
    longint completed_time;
    int read_number;
    logic [63:0] result;
    bit error;
endclass

module system_bus_model (
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        sb_mreq,
    input  logic        sb_mwrite,
    input  logic [31:5] sb_maddr,
    input  logic [5:0]  sb_mid,
    output logic        sb_mgnt,
    output logic        sb_mack,
    output logic        sb_mretry,
    output logic        sb_wgnt,
    input  logic        sb_wvalid,
    input  logic [63:0] sb_wdata,
    input  logic [7:0]  sb_wbe,
    output logic        sb_rvalid,
    output logic [5:0]  sb_rid,
    output logic [63:0] sb_rdata,
    output logic        sb_svalid,
    output logic [31:5] sb_saddr,
    output logic [1:0]  sb_scmd,
    output logic [1:0]  sb_ssrc,
    input  logic        sb_sretry,
    output logic        sb_treq,
    input  logic        sb_tready,
    output logic        sb_twrite,
    output logic [31:0] sb_taddr,
    output logic [63:0] sb_twdata,
    output logic [7:0]  sb_tbe,
    output logic [1:0]  sb_tsrc,
    input  logic        sb_cvalid,
    input  logic [63:0] sb_cdata,
    input  logic        sb_cerr,
    input  logic [1:0]  sb_cdst
);

    phb_model model;
    bit armed = 0;
    bit trace = 0;

    // fabric settings, changed by the tests
    int grant_interval = 2;
    int grant_delay_pct = 30;
    int retry_pct = 0;
    int retry_next = 0;
    int write_retries[logic [31:5]];
    int ack_delay_max = 3;
    int wgnt_delay_max = 3;
    int return_delay_max = 4;
    int snoop_delay_max = 2;
    bit hold_grants = 0;
    int core_traffic_pct = 0;
    logic [31:5] core_lines[$];
    int core_write_weight = 1;
    int core_snoop_pct = 60;

    // Lines whose next own read draws one core write while its fill is in flight
    bit fill_watch[logic [31:5]];

    // statistics for the tests
    int edge_count = 0;
    int own_writes = 0;
    int own_reads = 0;
    int own_retries = 0;
    int core_snoops = 0;
    int snoop_retries = 0;
    longint last_read_phase = -1;
    longint first_read_after_mark = -1;
    longint read_mark = -1;
    logic [31:5] last_read_line;
    int reads_of_line[logic [31:5]];
    int writes_of_line[logic [31:5]];
    longint retried_at[logic [31:5]];

    // A core claim of claim_line sampled claim_delay cycles after the snoop
    // of our own read of that line, to meet the fill at each of its edges
    logic [31:5] claim_line;
    int claim_delay = -1;
    int claim_present_edge = -1;
    int claim_sampled_edge = -1;

    // The data of our next read of return_line is driven from exactly
    // return_delay edges after its snoop is presented.
    logic [31:5] return_line;
    int return_delay = -1;
    int return_edge = -1;
    bus_operation return_pinned;

    // With return_after_ack at 0 or more, each read's data starts that many
    // edges after its response, or at the first edge after that with the data
    // beats free. The random return below is then off.
    int return_after_ack = -1;

    // core snoops presented at given edges, ahead of everything else
    bus_operation timed_snoops[int];

    // own reads in address order, own line writes in bus order
    bus_operation read_log[$];
    bus_operation write_log[$];

    // queues in bus order
    bus_operation snoop_waiting[$];
    bus_operation core_waiting[$];
    bus_operation order[$];
    bus_operation unanswered[$];
    bus_operation grant_waiting[$];
    bus_operation returning[$];
    bus_operation presented;
    bus_operation answering;
    bus_operation writing;
    bus_operation reading;
    logic [31:5] retried_writes[$];
    int writes_acked_pending[logic [31:5]];

    // snoop responses due, by edge
    bit must_retry_at[int];
    bit may_retry_at[int];
    bus_operation snooped_at[int];

    // request held without grant
    bit request_held = 0;
    logic held_write;
    logic [31:5] held_line;
    logic [5:0] held_id;

    // write data
    int grant_edge = -100;
    int last_beat_edge = -100;
    int beat_count = 0;
    bit beats_expected = 0;

    // read data
    int beat_out = 0;
    int return_wait = 0;

    // target port
    core_access requests[$];
    core_access read_outstanding;
    int read_accept_edge = 0;

    longint now_ps;

    function automatic bit chance(int percent);
        return $urandom_range(99) < percent;
    endfunction

    function automatic bit line_must_retry(logic [31:5] line);
        if (request_held && held_write && held_line == line)
            return 1;
        if (sb_mreq && sb_mwrite && sb_maddr == line)
            return 1;
        foreach (unanswered[k])
            if (unanswered[k].own && unanswered[k].write && unanswered[k].line == line)
                return 1;
        foreach (retried_writes[k])
            if (retried_writes[k] == line)
                return 1;
        return 0;
    endfunction

    function automatic void clear_state();
        snoop_waiting.delete();
        core_waiting.delete();
        order.delete();
        unanswered.delete();
        grant_waiting.delete();
        returning.delete();
        presented = null;
        answering = null;
        writing = null;
        reading = null;
        retried_writes.delete();
        writes_acked_pending.delete();
        must_retry_at.delete();
        may_retry_at.delete();
        snooped_at.delete();
        request_held = 0;
        beats_expected = 0;
        beat_count = 0;
        beat_out = 0;
        requests.delete();
        read_outstanding = null;
        claim_present_edge = -1;
        return_edge = -1;
        return_pinned = null;
        timed_snoops.delete();
    endfunction

    task automatic drive_idle();
        sb_mgnt <= 0;
        sb_mack <= 0;
        sb_mretry <= 0;
        sb_wgnt <= 0;
        sb_rvalid <= 0;
        sb_rid <= 0;
        sb_rdata <= 0;
        sb_svalid <= 0;
        sb_saddr <= 0;
        sb_scmd <= 0;
        sb_ssrc <= 0;
        sb_treq <= 0;
        sb_twrite <= 0;
        sb_taddr <= 0;
        sb_twdata <= 0;
        sb_tbe <= 0;
        sb_tsrc <= 0;
    endtask

    initial begin
        sb_mgnt = 0;
        sb_mack = 0;
        sb_mretry = 0;
        sb_wgnt = 0;
        sb_rvalid = 0;
        sb_rid = 0;
        sb_rdata = 0;
        sb_svalid = 0;
        sb_saddr = 0;
        sb_scmd = 0;
        sb_ssrc = 0;
        sb_treq = 0;
        sb_twrite = 0;
        sb_taddr = 0;
        sb_twdata = 0;
        sb_tbe = 0;
        sb_tsrc = 0;
    end

    function automatic void fail(string message);
        model.now_ps = now_ps;
        model.fail({"system bus: ", message});
    endfunction

    // Requests from the tests

    task automatic core_write(logic [31:0] address, logic [63:0] data, logic [7:0] be, logic [1:0] source = 0, bit wait_accept = 1);
        core_access access;
        access = new();
        access.write = 1;
        access.address = address;
        access.data = data;
        access.be = be;
        access.source = source;
        requests.push_back(access);
        if (wait_accept)
            while (!access.accepted && hreset_n)
                @(posedge hclk);
    endtask

    task automatic core_read(logic [31:0] address, logic [7:0] be, logic [1:0] source, output logic [63:0] data, output bit error);
        core_access access;
        access = new();
        access.write = 0;
        access.address = address;
        access.be = be;
        access.source = source;
        requests.push_back(access);
        while (!access.completed && hreset_n)
            @(posedge hclk);
        data = access.result;
        error = access.error;
    endtask

    function automatic core_access core_read_start(logic [31:0] address, logic [7:0] be, logic [1:0] source);
        core_access access;
        access = new();
        access.write = 0;
        access.address = address;
        access.be = be;
        access.source = source;
        requests.push_back(access);
        return access;
    endfunction

    function automatic void core_bus(logic [1:0] command, logic [31:5] line, logic [1:0] source, logic [255:0] data);
        bus_operation operation;
        operation = new();
        operation.own = 0;
        operation.write = command == 1 || command == 3;
        operation.command = command;
        operation.source = source;
        operation.line = line;
        operation.data = data;
        operation.retried = 0;
        core_waiting.push_back(operation);
    endfunction

    function automatic bus_operation snoop_at(int at_edge, logic [1:0] command, logic [31:5] line, logic [1:0] source,
                                              logic [255:0] data);
        bus_operation operation;
        operation = new();
        operation.own = 0;
        operation.write = command == 1 || command == 3;
        operation.command = command;
        operation.source = source;
        operation.line = line;
        operation.data = data;
        operation.retried = 0;
        timed_snoops[at_edge] = operation;
        return operation;
    endfunction

    task automatic core_store(logic [31:5] line, logic [255:0] data, logic [1:0] source = 0);
        core_bus(2'd1, line, source, data);
        while (core_waiting.size() > 0)
            @(posedge hclk);
        repeat (4) @(posedge hclk);
    endtask

    function automatic logic [255:0] random_line();
        logic [255:0] data;
        for (int word = 0; word < 8; word++)
            data[word*32 +: 32] = $urandom();
        return data;
    endfunction

    task automatic wait_quiet(int limit_edges = 20000);
        int waited;
        waited = 0;
        while ((unanswered.size() > 0 || grant_waiting.size() > 0 || order.size() > 0 || returning.size() > 0
                || writing != null || reading != null || core_waiting.size() > 0 || requests.size() > 0
                || read_outstanding != null) && waited < limit_edges) begin
            @(posedge hclk);
            waited++;
        end
        if (waited >= limit_edges)
            fail("bus traffic did not settle");
    endtask

    // Rule 4: every posted write taken before the status must be visible.
    function automatic void check_completion_order(longint status_time);
        foreach (model.phases[index]) begin
            if (model.phases[index].taken >= status_time)
                break;
            if (model.phases[index].state == PHASE_PENDING
                && !writes_acked_pending.exists(model.phases[index].dword[31:5]))
                fail($sformatf("completion returned while the posted write to %h taken at %0d ps is not visible (rule 4)",
                               model.phases[index].dword, model.phases[index].taken));
        end
    endfunction


    int reset_release_edge = 0;
    int last_phase_edge = -100;

    longint hreset_time = -1;

    always @(negedge hreset_n) begin
        hreset_time = longint'($realtime * 1000.0);
        clear_state();
        drive_idle();
    end

    always @(posedge hreset_n)
        reset_release_edge = edge_count;

    always @(posedge hclk) begin
        now_ps = longint'($realtime * 1000.0);
        if (!hreset_n) begin
            if (armed && now_ps > hreset_time + 1000)
                if ({sb_mreq, sb_mwrite, sb_maddr, sb_mid, sb_wvalid, sb_wdata, sb_wbe, sb_sretry, sb_tready,
                     sb_cvalid, sb_cdata, sb_cerr, sb_cdst} != 0)
                    fail("system bus outputs not all low in HCLK reset");
            clear_state();
            drive_idle();
        end else begin
            edge_count++;
            cycle();
        end
    end

    task automatic cycle();
        snoop_response();
        responses();
        master_request();
        snoop_sampled();
        write_data();
        memory_order();
        read_data();
        next_snoop();
        target_port();
    endtask

    // snoop response due at this edge
    task automatic snoop_response();
        if (!armed)
            return;
        if (must_retry_at.exists(edge_count)) begin
            if (snooped_at[edge_count] != null)
                snooped_at[edge_count].snoop_retried = sb_sretry;
            if (snooped_at[edge_count] != null && !snooped_at[edge_count].own && sb_sretry) begin
                snoop_retries++;
                retried_at[snooped_at[edge_count].line] = now_ps;
            end
            if (must_retry_at[edge_count] && !sb_sretry)
                fail($sformatf("snoop of line %h (command %0d) not retried although its posted line is issued (rule 5)",
                               {snooped_at[edge_count].line, 5'b0}, snooped_at[edge_count].command));
            if (!may_retry_at[edge_count] && sb_sretry)
                fail($sformatf("snoop of line %h (command %0d, source %0d) retried with no posted line there",
                               {snooped_at[edge_count].line, 5'b0}, snooped_at[edge_count].command, snooped_at[edge_count].source));
            must_retry_at.delete(edge_count);
            may_retry_at.delete(edge_count);
            snooped_at.delete(edge_count);
        end else if (sb_sretry)
            fail("sb_sretry high outside a snoop response");
    endtask

    // address response sampled at this edge, and the next one
    task automatic responses();
        bus_operation operation;
        if (answering != null) begin
            operation = answering;
            answering = null;
            operation.acked = 1;
            operation.ack_edge = edge_count;
            operation.ack_time = now_ps;
            void'(unanswered.pop_front());
            if (operation.write) begin
                if (!operation.retried) begin
                    grant_waiting.push_back(operation);
                    if (!writes_acked_pending.exists(operation.line))
                        writes_acked_pending[operation.line] = 0;
                    writes_acked_pending[operation.line]++;
                    foreach (retried_writes[k])
                        if (retried_writes[k] == operation.line) begin
                            retried_writes.delete(k);
                            break;
                        end
                end else begin
                    bit listed;
                    listed = 0;
                    foreach (retried_writes[k])
                        listed |= retried_writes[k] == operation.line;
                    if (!listed)
                        retried_writes.push_back(operation.line);
                end
            end else if (!operation.retried)
                returning.push_back(operation);
        end
        sb_mack <= 0;
        sb_mretry <= 0;
        // the response comes at most eight cycles after the address phase
        if (unanswered.size() > 0 && unanswered[0].snoop_edge > 0 && unanswered[0].snoop_edge + 2 <= edge_count
            && ($urandom_range(ack_delay_max) == 0 || edge_count + 1 >= unanswered[0].address_edge + 8)) begin
            answering = unanswered[0];
            sb_mack <= 1;
            sb_mretry <= answering.retried;
        end
    endtask

    task automatic master_request();
        bus_operation operation;
        bit address_phase;
        address_phase = 0;
        if (request_held && armed)
            if (!sb_mreq || sb_mwrite != held_write || sb_maddr != held_line || sb_mid != held_id)
                fail($sformatf("master request changed before its grant: was %0s %h id %0d, now request %0d %0s %h id %0d",
                               held_write ? "write" : "read", {held_line, 5'b0}, held_id, sb_mreq,
                               sb_mwrite ? "write" : "read", {sb_maddr, 5'b0}, sb_mid));
        if (sb_mreq && sb_mgnt) begin
            address_phase = 1;
            last_phase_edge = edge_count;
            operation = new();
            operation.own = 1;
            operation.write = sb_mwrite;
            operation.command = sb_mwrite ? 2'd1 : 2'd0;
            operation.source = 2;
            operation.line = sb_maddr;
            operation.id = sb_mid;
            operation.address_edge = edge_count;
            operation.retried = chance(retry_pct) || retry_next > 0;
            if (retry_next > 0)
                retry_next--;
            if (sb_mwrite && write_retries.exists(sb_maddr) && write_retries[sb_maddr] > 0) begin
                operation.retried = 1;
                write_retries[sb_maddr]--;
            end
            if (armed && unanswered.size() >= 2)
                fail("a third address phase without a response");
            if (armed && sb_mwrite)
                foreach (unanswered[k])
                    if (unanswered[k].write)
                        fail($sformatf("line write to %h issued while the line write to %h has no response",
                                       {sb_maddr, 5'b0}, {unanswered[k].line, 5'b0}));
            if (sb_mwrite)
                own_writes++;
            else begin
                own_reads++;
                last_read_phase = now_ps;
                last_read_line = sb_maddr;
                if (read_mark >= 0 && first_read_after_mark < 0)
                    first_read_after_mark = now_ps;
                if (!reads_of_line.exists(sb_maddr))
                    reads_of_line[sb_maddr] = 0;
                reads_of_line[sb_maddr]++;
                read_log.push_back(operation);
            end
            if (operation.retried)
                own_retries++;
            unanswered.push_back(operation);
            snoop_waiting.push_back(operation);
        end
        if (trace && (sb_mreq || request_held))
            $display("%0d ps bus: request %0d %0s %h id %0d, grant %0d", now_ps, sb_mreq, sb_mwrite ? "write" : "read",
                     {sb_maddr, 5'b0}, sb_mid, sb_mgnt);
        // the request outputs still show the granted request in the cycle after its address phase
        request_held = sb_mreq && !sb_mgnt && last_phase_edge != edge_count - 1;
        held_write = sb_mwrite;
        held_line = sb_maddr;
        held_id = sb_mid;

        // Grants never come in the cycle after an address phase, and no
        // closer together than grant_interval.
        sb_mgnt <= sb_mreq && !address_phase && !hold_grants && edge_count + 1 - last_phase_edge >= grant_interval
                   && !chance(grant_delay_pct);
    endtask

    // the snoop presented at this edge
    task automatic snoop_sampled();
        bus_operation operation;
        bit retry_allowed;
        if (presented == null)
            return;
        operation = presented;
        presented = null;
        operation.snoop_edge = edge_count;
        operation.snoop_time = now_ps;
        retry_allowed = !operation.own && (operation.command == 0 || operation.command == 2);
        if (!operation.own)
            core_snoops++;
        must_retry_at[edge_count + 3] = retry_allowed && line_must_retry(operation.line);
        may_retry_at[edge_count + 3] = retry_allowed && (line_must_retry(operation.line)
                                       || model.line_may_be_posted(operation.line, now_ps)
                                       || writes_acked_pending.exists(operation.line));
        snooped_at[edge_count + 3] = operation;
        if (!(operation.own && operation.retried))
            order.push_back(operation);
    endtask

    task automatic write_data();
        if (armed) begin
            if (sb_wvalid) begin
                if (!beats_expected || writing == null)
                    fail("sb_wvalid with no write data grant");
                else if (beat_count == 0 && (edge_count < grant_edge + 2 || edge_count > grant_edge + 4))
                    fail($sformatf("first write beat %0d edges after the grant", edge_count - grant_edge));
                else if (beat_count > 0 && edge_count != last_beat_edge + 1)
                    fail("write beats not in consecutive cycles");
                else begin
                    writing.data[beat_count*64 +: 64] = sb_wdata;
                    writing.be[beat_count*8 +: 8] = sb_wbe;
                    beat_count++;
                    last_beat_edge = edge_count;
                    if (beat_count == 4) begin
                        writing.data_done = 1;
                        writing = null;
                        beats_expected = 0;
                    end
                end
            end else if (beats_expected && (beat_count > 0 || edge_count > grant_edge + 4))
                fail($sformatf("write beat %0d missing", beat_count));
        end

        // grant for the oldest acknowledged line write
        sb_wgnt <= 0;
        if (sb_wgnt) begin
            grant_edge = edge_count;
            beats_expected = 1;
            beat_count = 0;
        end else if (!beats_expected && writing == null && grant_waiting.size() > 0 && grant_waiting[0].ack_edge < edge_count
                     && $urandom_range(wgnt_delay_max) == 0) begin
            writing = grant_waiting.pop_front();
            sb_wgnt <= 1;
        end
    endtask

    // Memory changes in bus order: a read sees every write ordered before
    // it, so it waits for their data.
    task automatic memory_order();
        bus_operation operation;
        while (order.size() > 0) begin
            operation = order[0];
            if (operation.own && operation.write) begin
                if (!operation.data_done)
                    break;
                model.now_ps = now_ps;
                model.line_write(operation.line, operation.data, operation.be, operation.snoop_time);
                write_log.push_back(operation);
                if (!writes_of_line.exists(operation.line))
                    writes_of_line[operation.line] = 0;
                writes_of_line[operation.line]++;
                if (writes_acked_pending.exists(operation.line)) begin
                    writes_acked_pending[operation.line]--;
                    if (writes_acked_pending[operation.line] == 0)
                        writes_acked_pending.delete(operation.line);
                end
            end else if (operation.own) begin
                operation.data = model.line_value(operation.line);
                operation.snapshot_done = 1;
            end else if (operation.write)
                model.core_line_write(operation.line, operation.data, operation.snoop_time);
            void'(order.pop_front());
        end
    endtask

    task automatic read_data();
        sb_rvalid <= 0;
        if (reading != null) begin
            sb_rvalid <= 1;
            sb_rid <= reading.id;
            sb_rdata <= reading.data[beat_out*64 +: 64];
            beat_out++;
            if (beat_out == 4) begin
                reading.data_time = now_ps;
                reading.data_edge = edge_count + 1;
                reading = null;
                beat_out = 0;
            end
        end else if (return_pinned != null && return_edge == edge_count) begin
            int pick;
            pick = -1;
            foreach (returning[k])
                if (returning[k] == return_pinned)
                    pick = k;
            if (pick < 0 || !return_pinned.snapshot_done || return_pinned.ack_edge >= edge_count)
                fail($sformatf("read of %h not ready for its data at the pinned edge", {return_pinned.line, 5'b0}));
            else begin
                reading = returning[pick];
                returning.delete(pick);
                sb_rvalid <= 1;
                sb_rid <= reading.id;
                sb_rdata <= reading.data[63:0];
                beat_out = 1;
            end
            return_pinned = null;
        end else if (return_after_ack >= 0) begin
            int pick;
            pick = -1;
            foreach (returning[k])
                if (pick < 0 && returning[k].snapshot_done && returning[k].ack_edge + return_after_ack <= edge_count)
                    pick = k;
            if (pick >= 0) begin
                reading = returning[pick];
                returning.delete(pick);
                sb_rvalid <= 1;
                sb_rid <= reading.id;
                sb_rdata <= reading.data[63:0];
                beat_out = 1;
            end
        end else if (returning.size() > 0) begin
            int pick;
            pick = $urandom_range(returning.size() - 1);
            if (returning[pick] != return_pinned && returning[pick].snapshot_done && returning[pick].ack_edge < edge_count
                && $urandom_range(return_delay_max) == 0) begin
                reading = returning[pick];
                returning.delete(pick);
                sb_rvalid <= 1;
                sb_rid <= reading.id;
                sb_rdata <= reading.data[63:0];
                beat_out = 1;
            end
        end
    endtask

    // Own address phases are snooped first, in order; core traffic fills
    // the free cycles.
    task automatic next_snoop();
        sb_svalid <= 0;
        if (core_traffic_pct > 0 && core_lines.size() > 0 && chance(core_traffic_pct) && core_waiting.size() < 4) begin
            int choice;
            logic [1:0] command;
            choice = $urandom_range(2 + core_write_weight);
            command = choice >= 3 ? (chance(50) ? 2'd1 : 2'd3) : choice[1:0];
            core_bus(command, core_lines[$urandom_range(core_lines.size() - 1)], chance(50) ? 2'd0 : (chance(50) ? 2'd1 : 2'd3),
                     random_line());
        end
        if (timed_snoops.exists(edge_count)) begin
            presented = timed_snoops[edge_count];
            timed_snoops.delete(edge_count);
        end else if (claim_present_edge == edge_count) begin
            presented = new();
            presented.own = 0;
            presented.write = 0;
            presented.command = 2'd2;
            presented.source = 2'd1;
            presented.line = claim_line;
            presented.retried = 0;
            claim_present_edge = -1;
            claim_sampled_edge = edge_count + 1;
        end else if (snoop_waiting.size() > 0 && ($urandom_range(snoop_delay_max) == 0 || edge_count >= snoop_waiting[0].address_edge + 2))
            presented = snoop_waiting.pop_front();
        else if (snoop_waiting.size() == 0 && core_waiting.size() > 0 && chance(core_snoop_pct))
            presented = core_waiting.pop_front();
        if (presented != null) begin
            sb_svalid <= 1;
            sb_saddr <= presented.line;
            sb_scmd <= presented.command;
            sb_ssrc <= presented.source;
            if (presented.own && !presented.write && claim_delay >= 0 && presented.line == claim_line) begin
                claim_present_edge = edge_count + 1 + claim_delay;
                claim_delay = -1;
            end
            if (presented.own && !presented.write && return_delay >= 0 && presented.line == return_line) begin
                return_pinned = presented;
                return_edge = edge_count + return_delay;
                return_delay = -1;
            end
            if (presented.own && !presented.write && fill_watch.exists(presented.line)) begin
                fill_watch.delete(presented.line);
                core_bus(2'd1, presented.line, 2'd1, random_line());
            end
        end
    endtask

    task automatic target_port();
        core_access access;

        // completion
        if (sb_cvalid && armed) begin
            if (read_outstanding == null)
                fail("sb_cvalid with no read outstanding");
            else begin
                string problem;
                core_read_t read;
                model.now_ps = now_ps;
                problem = model.core_completion(read_outstanding.read_number, sb_cdst, sb_cdata, sb_cerr);
                if (problem != "")
                    fail($sformatf("read of %h: %s", read_outstanding.address, problem));
                read = model.core_reads[read_outstanding.read_number];
                if (!read.may_fail && read.last_status != read.accepted)
                    check_completion_order(read.last_status);
                read_outstanding.result = sb_cdata;
                read_outstanding.error = sb_cerr;
                read_outstanding.completed = 1;
                read_outstanding.completed_time = now_ps;
                read_outstanding = null;
            end
        end else if (read_outstanding != null && sb_tready && armed && edge_count > read_accept_edge)
            fail("sb_tready high while a read is outstanding");

        // request taken at this edge
        if (sb_treq && sb_tready && requests.size() > 0) begin
            bit immediate;
            access = requests.pop_front();
            access.accepted = 1;
            access.accepted_time = now_ps;
            model.now_ps = now_ps;
            access.read_number = model.core_request(access.write, access.address, access.data, access.be, access.source,
                                                    now_ps, immediate);
            if (!access.write) begin
                read_outstanding = access;
                read_accept_edge = edge_count;
            end
        end
        if (armed && sb_tready && edge_count <= reset_release_edge + 8)
            fail("sb_tready high within eight cycles of the HCLK reset release");

        sb_treq <= 0;
        if (requests.size() > 0) begin
            access = requests[0];
            sb_treq <= 1;
            sb_twrite <= access.write;
            sb_taddr <= access.address;
            sb_twdata <= access.data;
            sb_tbe <= access.be;
            sb_tsrc <= access.source;
        end
    endtask

endmodule
