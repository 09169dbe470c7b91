    int active_set;
    int count_from_cycle;

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge west_clk);
    endtask

    task automatic wait_rounds(input int count);
        repeat (count * POSITIONS) @(negedge west_clk);
    endtask

    // returns just after instance 0 sent position 13, so frames planned now start in one round
    task automatic wait_round_start();
        @(negedge west_clk);
        while (ingress_position[0] != 0)
            @(negedge west_clk);
    endtask

    task automatic bring_up();
        #(4.5 * apb_period_ns);
        @(negedge apb_clk);
        apb_reset_n = 1'b1;
        #(3.0 * ref_period_ns);
        reset_n = 1'b1;

        // count core cycles only from here. The pll control register may start in bypass, which
        // passes the first ref_clk edges to west_clk before the apb reset has acted.
        traffic_enable = 1'b1;
        reg_expect(REG_IDENTITY, IDENTITY_VALUE, 32'hFFFFFFFF, "IDENTITY");
        reg_expect(REG_PLL_CONTROL, PLL_CONTROL_RESET, 32'hFFFFFFFF, "PLL_CONTROL");
        reg_poll(REG_PLL_STATUS, 32'h3, 32'h1, 400, "PLL_STATUS");
        east_armed = 1'b1;
        reg_poll(REG_CALENDAR_STATUS, 32'h1, 32'h1, 200, "CALENDAR_STATUS.running");
        reg_expect(REG_CALENDAR_STATUS, 32'h1, 32'hF, "CALENDAR_STATUS");
        count_from_cycle = cycle;
        note("core running");
    endtask

    // write what differs into one set
    task automatic program_set(input int set);
        program_tables(set);
        program_quotas();
    endtask

    // the quotas are shared by both sets, so that tables written ahead into the inactive set leave them alone
    task automatic program_tables(input int set);
        int writes;
        writes = 0;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++)
                if (stage_map[bank][slot] != hw_map[set][bank][slot]) begin
                    reg_write(slot_map_register(set, bank, slot), stage_map[bank][slot]);
                    hw_map[set][bank][slot] = stage_map[bank][slot];
                    writes++;
                end
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++)
                if (stage_owner[egress][slot] != hw_owner[set][egress][slot]) begin
                    reg_write(owner_register(set, egress, slot), stage_owner[egress][slot]);
                    hw_owner[set][egress][slot] = stage_owner[egress][slot];
                    writes++;
                end
        note($sformatf("table set %s written, %0d registers", set == 0 ? "A" : "B", writes));
    endtask

    task automatic program_quotas();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                if (stage_quota[bank][client] != hw_quota[bank][client]) begin
                    reg_write(quota_register(bank, client), stage_quota[bank][client]);
                    hw_quota[bank][client] = stage_quota[bank][client];
                end
    endtask

    // a client whose slots change entry starts no frame until the switch shows
    function automatic void hold_changed_clients(int from_set, int to_set);
        int unsigned previous;
        int unsigned next;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++) begin
                previous = hw_map[from_set][bank][slot];
                next = hw_map[to_set][bank][slot];
                if (previous == next)
                    continue;
                if (entry_type(previous) == 2)
                    client_hold[bank][map_client(previous)] = 1'b1;
                if (entry_type(next) == 2)
                    client_hold[bank][map_client(next)] = 1'b1;
            end
    endfunction

    function automatic bit switch_visible(int from_set, int to_set);
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < 2; slot++)
                if (entry_type(hw_owner[to_set][egress][slot]) == 1
                    && hw_owner[to_set][egress][slot] != hw_owner[from_set][egress][slot])
                    return 1'b1;
        return 1'b0;
    endfunction

    // request the switch to the inactive set and follow it to the east edge
    task automatic request_switch();
        int target;
        target = 1 - active_set;
        if (!switch_visible(active_set, target))
            fail("bench tables: no tdm slot of position 0 shows the switch");
        hold_changed_clients(active_set, target);
        set_old = active_set;
        set_new = target;
        switch_seen = 1'b0;
        switch_request_cycle = cycle;
        switch_pending = 1'b1;
        reg_write(REG_CALENDAR_CONTROL, 32'h1);
    endtask

    task automatic follow_switch();
        int waited;
        reg_poll(REG_CALENDAR_STATUS, 32'h4, 32'h0, 200, "CALENDAR_STATUS.pending");
        waited = 0;
        while (!switch_seen && waited < 4 * POSITIONS) begin
            @(negedge west_clk);
            waited++;
        end
        if (!switch_seen) begin
            fail("table switch not seen on the east edge");
            switch_pending = 1'b0;
        end
        active_set = set_new;
    endtask

    task automatic complete_switch();
        follow_switch();
        reg_expect(REG_CALENDAR_STATUS, {28'd0, active_set[0], 1'b0, active_set[0], 1'b1}, 32'hF, "CALENDAR_STATUS");
        for (int bank = 0; bank < bank_limit; bank++)
            reg_expect(bank_register(bank, BANK_STATUS), {30'd0, active_set[0], 1'b0}, 32'h3, "BANK_STATUS");
    endtask

    task automatic switch_tables(input bit must_hold);
        void'(check_provisioning(must_hold));
        program_set(1 - active_set);
        request_switch();
        complete_switch();
    endtask

    // plan back-to-back frames for a number of rounds, the first one the longest. A stream lags its
    // clients by about that frame, and later frames stay two blocks shorter, so that a complete frame
    // is always waiting and the stream never idles between frames once the first has left.
    function automatic void plan_rounds(int bank, int client, int longest, int rounds);
        int budget;
        int length;
        budget = client_slots(bank, client) * rounds;
        length = longest;
        while (budget > 0) begin
            void'(plan_frame(bank, client, length, 0, 0, EXPECT_INTACT));
            budget -= length;
            length = random_length(longest - 2);
        end
    endfunction

    function automatic int longest_frame(int bank, int client);
        return stage_quota[bank][client] >= 96 ? 191 : 2 * stage_quota[bank][client] - 1;
    endfunction

    function automatic void plan_all_clients(int rounds);
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                if (client_slots(bank, client) > 0)
                    plan_rounds(bank, client, longest_frame(bank, client), rounds);
    endfunction

    function automatic bit frames_settled();
        for (int egress = 0; egress < egress_limit; egress++)
            for (int bank = 0; bank < bank_limit; bank++)
                if (stream_in_frame[egress][bank])
                    return 1'b0;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                for (int frame = client_next_expected[bank][client]; frame < plan_next[bank][client]; frame++)
                    if (plan_expect[bank][client][frame] == EXPECT_INTACT
                        || plan_expect[bank][client][frame] == EXPECT_TRUNCATED)
                        return 1'b0;
        return 1'b1;
    endfunction

    // let every planned frame arrive and leave
    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while (!(traffic_idle() && frames_settled()) && waited < limit) begin
            wait_cycles(POSITIONS);
            waited += POSITIONS;
        end
        if (waited >= limit)
            fail($sformatf("traffic did not drain in %0d cycles", limit));
        wait_rounds(4);
        check_frames_final();
    endtask

    function automatic void start_window(int rounds);
        window_rounds_wanted = rounds;
        window_rounds = 0;
        window_blocks = 0;
        window_state = 1;
    endfunction

    task automatic wait_window();
        int waited;
        waited = 0;
        while (window_state != 3 && waited < (window_rounds_wanted + 4) * POSITIONS) begin
            @(negedge west_clk);
            waited++;
        end
        if (window_state != 3)
            fail("measurement window did not close");
    endtask

    // counters against the frames seen since count_from_cycle
    // runs other than the workload read the counters of the banks that they exercise
    bit all_counters;

    function automatic bit bank_has(int bank, int kind);
        for (int slot = 0; slot < slot_limit; slot++)
            if (entry_type(hw_map[active_set][bank][slot]) == kind)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic check_frame_counters();
        int appended [BANKS];
        int aborted [BANKS];
        int runts [BANKS];
        longint taken_low [BANKS];
        longint taken_high [BANKS];
        longint read_low [EGRESSES];
        longint read_high [EGRESSES];
        int sent;
        int underruns;
        int length;
        int outcome;
        int expectation;
        sent = 0;
        underruns = 0;
        for (int egress = 0; egress < egress_limit; egress++) begin
            read_low[egress] = 0;
            read_high[egress] = 0;
        end
        for (int bank = 0; bank < bank_limit; bank++) begin
            if (!all_counters && !bank_has(bank, 2))
                continue;
            appended[bank] = 0;
            aborted[bank] = 0;
            runts[bank] = 0;
            taken_low[bank] = 0;
            taken_high[bank] = 0;
            for (int client = 0; client < client_limit; client++)
                for (int frame = 0; frame < plan_next[bank][client]; frame++) begin
                    if (frame_start_cycle[bank][client][frame] < count_from_cycle)
                        continue;
                    outcome = frame_outcome[bank][client][frame];
                    expectation = plan_expect[bank][client][frame];
                    length = plan_cut[bank][client][frame] != 0 ? plan_cut[bank][client][frame]
                                                                : plan_length[bank][client][frame];
                    taken_high[bank] += length;
                    case (outcome)
                        OUTCOME_INTACT, OUTCOME_UNDERRUN: begin
                            appended[bank]++;
                            sent++;
                            taken_low[bank] += length;
                            read_low[client_egress[bank][client]] += length;
                            read_high[client_egress[bank][client]] += length;
                            underruns += outcome == OUTCOME_UNDERRUN;
                        end
                        OUTCOME_TRUNCATED: begin
                            appended[bank]++;
                            aborted[bank]++;
                            sent++;
                            taken_low[bank] += frame_error_index[bank][client][frame] + 1;
                            read_low[client_egress[bank][client]] += frame_error_index[bank][client][frame] + 1;
                            read_high[client_egress[bank][client]] += frame_error_index[bank][client][frame] + 1;
                        end
                        OUTCOME_MISSING: begin
                            if (expectation == EXPECT_RUNT) begin
                                runts[bank]++;
                                taken_low[bank] += length;
                            end else begin
                                aborted[bank]++;
                            end
                        end
                        default: ;
                    endcase
                end
            reg_expect(bank_register(bank, BANK_FRAMES_APPENDED), appended[bank], 32'hFFFFFFFF,
                       $sformatf("bank %0d FRAMES_APPENDED", bank));
            reg_expect(bank_register(bank, BANK_FRAMES_ABORTED), aborted[bank], 32'hFFFFFFFF,
                       $sformatf("bank %0d FRAMES_ABORTED", bank));
            reg_expect(bank_register(bank, BANK_RUNTS), runts[bank], 32'hFFFFFFFF, $sformatf("bank %0d RUNTS", bank));
            reg_expect_range(bank_register(bank, BANK_PACKET_BLOCKS), taken_low[bank], taken_high[bank],
                             $sformatf("bank %0d PACKET_BLOCKS", bank));
            reg_expect(bank_register(bank, BANK_CELLS_IN_USE), 0, 32'hFF, $sformatf("bank %0d CELLS_IN_USE", bank));
            reg_expect(bank_register(bank, BANK_STATUS), 216 << 8, 32'hFF01, $sformatf("bank %0d BANK_STATUS", bank));
            reg_expect(bank_register(bank, BANK_REFUSED_READS), 0, 32'hFFFFFFFF,
                       $sformatf("bank %0d REFUSED_READS", bank));
        end
        reg_expect(REG_FRAMES_SENT, sent, 32'hFFFFFFFF, "FRAMES_SENT");
        reg_expect(REG_UNDERRUNS, underruns, 32'hFFFFFFFF, "UNDERRUNS");
        reg_expect(REG_CONTROLLER_REFUSED_READS, 0, 32'hFFFFFFFF, "controller REFUSED_READS");
        for (int egress = 0; egress < egress_limit; egress++)
            if (all_counters || read_high[egress] != 0)
                reg_expect_range(REG_CONTROLLER_PACKET_BLOCKS + 4 * egress, read_low[egress],
                                 read_high[egress],
                                 $sformatf("PACKET_BLOCKS[%0d]", egress));
    endtask

    // counters that keep moving with the traffic, bounded by the bench's counts count_before and count_after the read
    task automatic check_flow_counters(input bit exact_calendar);
        longint count_before;
        longint count_after;
        logic [31:0] value;
        if (!east_running) begin
            fail("east calendar not running at the end");
            return;
        end
        for (int bank = 0; bank < bank_limit; bank++) begin
            if (!all_counters && !bank_has(bank, 1))
                continue;
            count_before = cycle - (east_start_cycle - EAST_DELAY);
            reg_read(bank_register(bank, BANK_WORDS_RECEIVED), value);
            count_after = cycle - (east_start_cycle - EAST_DELAY);
            if (exact_calendar && (longint'(value) < count_before - 8 || longint'(value) > count_after + 8))
                fail($sformatf("bank %0d WORDS_RECEIVED reads %0d, expected %0d to %0d", bank, value, count_before, count_after));

            count_before = tdm_blocks_sent[bank];
            reg_read(bank_register(bank, BANK_TDM_BLOCKS), value);
            count_after = tdm_blocks_sent[bank];
            // the bench's count follows each table switch up to two rounds count_after the bank
            if (exact_calendar && (longint'(value) < count_before - write_conflicts_sent[bank] - 64
                                   || longint'(value) > count_after + 64))
                fail($sformatf("bank %0d TDM_BLOCKS reads %0d, expected %0d to %0d", bank, value,
                               count_before - write_conflicts_sent[bank] - 64, count_after + 64));

            count_before = write_conflicts_sent[bank];
            reg_read(bank_register(bank, BANK_TDM_WRITE_CONFLICTS), value);
            count_after = write_conflicts_sent[bank];
            if (exact_calendar && (longint'(value) < count_before - 4 || longint'(value) > count_after + 3))
                fail($sformatf("bank %0d TDM_WRITE_CONFLICTS reads %0d, expected %0d to %0d", bank, value, count_before,
                               count_after));

            if (exact_calendar)
                reg_expect(bank_register(bank, BANK_CALENDAR_ERRORS), 0, 32'hFFFFFFFF,
                           $sformatf("bank %0d CALENDAR_ERRORS", bank));

            // the bank drops the blocks of the first rounds on new tables before the bench follows
            if (all_counters) begin
                count_before = outside_blocks_sent[bank];
                reg_read(bank_register(bank, BANK_BLOCKS_DROPPED), value);
                count_after = outside_blocks_sent[bank];
                if (longint'(value) < count_before - 8 || longint'(value) > count_after + 64)
                    fail($sformatf("bank %0d BLOCKS_DROPPED reads %0d, expected %0d to %0d", bank, value,
                                   count_before - 8, count_after + 64));
            end
        end

        for (int egress = 0; egress < egress_limit; egress++) begin
            count_before = east_nonidle[egress];
            reg_read(REG_BLOCKS_SENT + 4 * egress, value);
            count_after = east_nonidle[egress];
            if (longint'(value) < count_before || longint'(value) > count_after + 16)
                fail($sformatf("BLOCKS_SENT[%0d] reads %0d, east edge shows %0d to %0d", egress, value, count_before, count_after));
            count_before = east_errors[egress];
            reg_read(REG_ERROR_BLOCKS + 4 * egress, value);
            count_after = east_errors[egress];
            if (longint'(value) < count_before || longint'(value) > count_after + 16)
                fail($sformatf("ERROR_BLOCKS[%0d] reads %0d, east edge shows %0d to %0d", egress, value, count_before, count_after));
            reg_expect(REG_PARITY_ERRORS + 4 * egress, inject_seen[egress], 32'hFFFFFFFF,
                       $sformatf("PARITY_ERRORS[%0d]", egress));
        end
    endtask

    // a core reset loses whatever was in flight
    function automatic void forget_in_flight();
        for (int bank = 0; bank < bank_limit; bank++) begin
            for (int client = 0; client < client_limit; client++) begin
                for (int frame = client_next_expected[bank][client]; frame < plan_next[bank][client]; frame++)
                    plan_expect[bank][client][frame] = EXPECT_MAY_ABORT;
                if (client_next_expected[bank][client] > 0
                    && frame_outcome[bank][client][client_next_expected[bank][client] - 1] == OUTCOME_DELIVERING) begin
                    plan_expect[bank][client][client_next_expected[bank][client] - 1] = EXPECT_MAY_ABORT;
                    frame_outcome[bank][client][client_next_expected[bank][client] - 1] = OUTCOME_MISSING;
                end
            end
            for (int queue = 0; queue < queue_limit; queue++)
                queue_last_end[bank][queue] = -1;
            for (int slot = 0; slot < slot_limit; slot++)
                connection_last_round[bank][slot] = -1;
            tdm_blocks_sent[bank] = 0;
            outside_blocks_sent[bank] = 0;
            write_conflicts_sent[bank] = 0;
        end
        for (int egress = 0; egress < egress_limit; egress++) begin
            for (int bank = 0; bank < bank_limit; bank++) begin
                stream_in_frame[egress][bank] = 1'b0;
                stream_last_end[egress][bank] = -1;
            end
            east_nonidle[egress] = 0;
            east_errors[egress] = 0;
            inject_seen[egress] = 0;
        end
        for (int set = 0; set < 2; set++)
            for (int bank = 0; bank < bank_limit; bank++)
                for (int slot = 0; slot < slot_limit; slot++) begin
                    hw_map[set][bank][slot] = 0;
                    hw_owner[set][bank][slot] = 0;
                end
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                hw_quota[bank][client] = 96;
        set_old = 0;
        set_new = 0;
        switch_seen = 1'b0;
        switch_pending = 1'b0;
        active_set = 0;
    endfunction

    // a frame of the bank in reception now is aborted by the alarm, unless its last blocks are already
    // in the pipeline, and the clients start no frame until released
    function automatic void hold_bank(int bank);
        int frame;
        for (int client = 0; client < client_limit; client++) begin
            client_hold[bank][client] = 1'b1;
            if (!client_active[bank][client])
                continue;
            frame = client_sequence[bank][client];
            if (plan_length[bank][client][frame] - client_index[bank][client] > 4)
                plan_expect[bank][client][frame] = EXPECT_ABORT;
            else
                plan_expect[bank][client][frame] = EXPECT_MAY_ABORT;
        end
    endfunction

    function automatic void release_bank(int bank);
        for (int client = 0; client < client_limit; client++)
            client_hold[bank][client] = 1'b0;
    endfunction

    function automatic void add_alarm_window(int bank, int first, int firm);
        int window;
        window = alarm_count[bank];
        alarm_begin[bank][window] = first;
        alarm_firm[bank][window] = firm;
        alarm_release[bank][window] = NEVER;
        alarm_end[bank][window] = NEVER;
        alarm_count[bank] = window + 1;
    endfunction

    function automatic void close_alarm_window(int bank, int clear_from, int last);
        alarm_release[bank][alarm_count[bank] - 1] = clear_from;
        alarm_end[bank][alarm_count[bank] - 1] = last;
    endfunction

    // first cycle from the given one whose word of instance 0 carries the marker
    function automatic int marker_from(int first);
        int position;
        int marker;
        position = history_position[0][history_index(cycle)];
        if (position < 0) begin
            fail("instance 0 sent no word, so its markers cannot be placed");
            return first;
        end
        marker = cycle - position;
        while (marker < first)
            marker += POSITIONS;
        while (marker - POSITIONS >= first)
            marker -= POSITIONS;
        return marker;
    endfunction

    task automatic enable_all_interrupts();
        for (int bank = 0; bank < bank_limit; bank++)
            reg_write(bank_register(bank, BANK_INTERRUPT_ENABLE), 32'h1F);
        reg_write(REG_CONTROLLER_INTERRUPT_ENABLE, 32'hF);
        reg_write(REG_EGRESS_INTERRUPT_ENABLE, 32'hF);
        for (int bank = 0; bank < bank_limit; bank++)
            reg_expect(bank_register(bank, BANK_INTERRUPT_ENABLE), 32'h1F, 32'hFFFFFFFF,
                       $sformatf("bank %0d INTERRUPT_ENABLE", bank));
        reg_expect(REG_CONTROLLER_INTERRUPT_ENABLE, 32'hF, 32'hFFFFFFFF, "controller INTERRUPT_ENABLE");
        reg_expect(REG_EGRESS_INTERRUPT_ENABLE, 32'hF, 32'hFFFFFFFF, "EGRESS_INTERRUPT_ENABLE");
    endtask

    task automatic expect_irq(input bit level);
        repeat (6) @(posedge apb_clk);
        #(0.001);
        if (apb_irq !== level)
            fail($sformatf("apb_irq is %b, expected %b", apb_irq, level));
        reg_expect(REG_INTERRUPT, level, 32'h1, "INTERRUPT");
    endtask

    // finish every run the same way
    task automatic final_checks(input bit exact_calendar);
        if (east_calendar_failures > 0)
            fail($sformatf("%0d east words with a wrong slot or marker field", east_calendar_failures));
        if (east_valid_failures > 0)
            fail($sformatf("%0d east words with wrong valid bits", east_valid_failures));
        drain(20000);
        check_frame_counters();
        check_flow_counters(exact_calendar);
        for (int egress = 0; egress < egress_limit; egress++)
            if (inject_pending[egress] != 0)
                fail($sformatf("injected parity error on egress %0d never seen", egress));
        note($sformatf("%0d tdm blocks checked, %0d frames whole, %0d ended in an error block, %0d underrun",
                       tdm_checked, frames_intact, frames_truncated, frames_underrun));
    endtask
