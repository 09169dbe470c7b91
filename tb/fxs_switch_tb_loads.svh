    // random full loads that keep the provisioning rules, and the example full load, as tests/full_loads.py writes them
    localparam int LOAD_WORDS = 32768;
    localparam int LOAD_MARK = 'h10AD;
    localparam int LOAD_END = 'hE0F;
    localparam int LOAD_UNREAD = 32'hFFFFFFFF;

    string load_file;
    int unsigned load_data [LOAD_WORDS];
    int load_next;
    int loads_wanted;
    int loads_measured;
    longint sustained_least;
    string sustained_least_load;
    real sustained_least_from_ns;
    real sustained_least_to_ns;

    function automatic int unsigned load_word();
        if (load_next >= LOAD_WORDS) begin
            fail($sformatf("%s runs past %0d words", load_file, LOAD_WORDS));
            return 0;
        end
        load_next++;
        return load_data[load_next - 1];
    endfunction

    function automatic string shape_name(int shape);
        case (shape)
            0: return "random";
            1: return "full";
            2: return "burst";
            3: return "clustered";
            4: return "example";
            default: return $sformatf("shape %0d", shape);
        endcase
    endfunction

    // the file is read whole and checked for its end mark, so that a missing or short file fails
    function automatic int read_loads();
        int count;
        int unsigned word;
        for (int index = 0; index < LOAD_WORDS; index++)
            load_data[index] = LOAD_UNREAD;
        $readmemh(load_file, load_data);
        load_next = 0;
        count = load_word();
        if (count == LOAD_UNREAD || count == 0) begin
            fail($sformatf("%s not read", load_file));
            return 0;
        end
        word = 0;
        for (int index = 1; index < LOAD_WORDS && word != LOAD_END; index++)
            word = load_data[index];
        if (word != LOAD_END) begin
            fail($sformatf("%s has no end mark", load_file));
            return 0;
        end
        return count;
    endfunction

    // every generator starts its plan afresh after a core reset
    function automatic void clear_plans();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                for (int frame = 0; frame < plan_count[bank][client]; frame++) begin
                    frame_start_cycle[bank][client][frame] = -1;
                    frame_end_cycle[bank][client][frame] = -1;
                    frame_outcome[bank][client][frame] = OUTCOME_NONE;
                    frame_error_index[bank][client][frame] = -1;
                end
                plan_count[bank][client] = 0;
                plan_next[bank][client] = 0;
                client_active[bank][client] = 1'b0;
                client_wait[bank][client] = 0;
                client_hold[bank][client] = 1'b0;
                client_egress[bank][client] = -1;
                client_queue[bank][client] = -1;
                client_next_expected[bank][client] = 0;
            end
    endfunction

    // a frame must start to leave within the rounds that its stream takes to send twice the quotas of its clients,
    // which catches a stream that stalls without an underrun
    function automatic void check_frames_leave(string name);
        int stream_slots;
        int quota_blocks;
        int limit;
        int egress;
        int frame;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                egress = client_egress[bank][client];
                if (egress < 0)
                    continue;
                stream_slots = 0;
                for (int slot = 0; slot < slot_limit; slot++)
                    if (hw_owner[active_set][egress][slot] == owner_packet(bank))
                        stream_slots++;
                quota_blocks = 0;
                for (int other = 0; other < client_limit; other++)
                    if (client_egress[bank][other] == egress)
                        quota_blocks += 2 * hw_quota[bank][other];
                if (stream_slots == 0) begin
                    fail($sformatf("%s: bank %0d client %0d has no slot of egress %0d", name, bank, client, egress));
                    continue;
                end
                limit = POSITIONS * (2 * quota_blocks / stream_slots + 10);
                frame = client_next_expected[bank][client];
                if (frame < plan_next[bank][client] && frame_end_cycle[bank][client][frame] >= 0
                    && frame_end_cycle[bank][client][frame] + limit < cycle - EAST_DELAY)
                    fail($sformatf("%s: frame %0d of bank %0d client %0d arrived whole in cycle %0d and has not left %0d cycles later",
                                   name, frame, bank, client, frame_end_cycle[bank][client][frame],
                                   cycle - frame_end_cycle[bank][client][frame]));
            end
    endfunction

    // a short core reset ends a load, with the shim sending no marker until the core is back
    task automatic reset_after_load(input string name);
        @(posedge west_clk);
        #(0.010);
        reset_n = 1'b0;
        ingress_no_marker = 1'b1;
        start_east_quiet(cycle + (west_clk ? 2 : 1) + 3, {"core reset after the ", name});
        wait_cycles(4);
        reset_n = 1'b1;
        forget_in_flight();
        abandon_frames();
        clear_plans();
        wait_cycles(40);
        ingress_no_marker = 1'b0;
        end_east_quiet();
        reg_poll(REG_CALENDAR_STATUS, 32'h1, 32'h1, 200, {"CALENDAR_STATUS.running after the core reset after the ", name});
        count_from_cycle = cycle;
    endtask

    task automatic run_full_load(input int number);
        int shape;
        int load_seed;
        int rounds;
        int window;
        int clients;
        int unsigned word;
        int bank;
        int client;
        int frames;
        longint per_round;
        string name;
        if (load_word() != LOAD_MARK) begin
            fail($sformatf("%s: load %0d does not start with its mark", load_file, number));
            return;
        end
        shape = load_word();
        load_seed = load_word();
        rounds = load_word();
        window = load_word();
        name = $sformatf("%s load of seed %0d", shape_name(shape), load_seed);
        note($sformatf("load %0d: %s, %0d rounds, the last %0d measured", number, name, rounds, window));

        clear_stage();
        for (int bank_index = 0; bank_index < bank_limit; bank_index++)
            for (int slot = 0; slot < slot_limit; slot++)
                stage_map[bank_index][slot] = load_word();
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++)
                stage_owner[egress][slot] = load_word();
        for (int bank_index = 0; bank_index < bank_limit; bank_index++)
            for (int client_index = 0; client_index < client_limit; client_index++)
                stage_quota[bank_index][client_index] = load_word();
        register_clients();
        switch_tables(1'b1);

        // every client sends its frames back to back after its first idle slots
        wait_round_start();
        clients = load_word();
        for (int entry = 0; entry < clients; entry++) begin
            word = load_word();
            bank = int'(word >> 16) % BANKS;
            client = int'(word >> 8) % 256;
            frames = load_word();
            if (client >= CLIENTS || client_slots(bank, client) == 0) begin
                fail($sformatf("%s: %s names bank %0d client %0d, which has no slot", load_file, name, bank, client));
                return;
            end
            for (int frame = 0; frame < frames; frame++)
                void'(plan_frame(bank, client, load_word(), frame == 0 ? int'(word % 256) : 0, 0, EXPECT_INTACT));
        end

        // the window lies where the reference model carries 80 blocks in every round of the same traffic
        wait_rounds(rounds - window);
        if (window > 0) begin
            start_window(window);
            wait_window();
            per_round = window_rounds > 0 ? window_blocks / window_rounds : 0;
            note($sformatf("%s: %0d non-idle blocks in %0d rounds, window %.1f to %.1f ns", name, window_blocks,
                           window_rounds, window_start_ns, window_end_ns));
            if (per_round < 80)
                fail($sformatf("%s: %0d blocks in %0d rounds, 80 a round expected", name, window_blocks,
                               window_rounds));
            if (per_round < sustained_least) begin
                sustained_least = per_round;
                sustained_least_load = name;
                sustained_least_from_ns = window_start_ns;
                sustained_least_to_ns = window_end_ns;
            end
            loads_measured++;
        end

        // no underrun, abort or refused read, and the east calendar kept
        reg_expect(REG_UNDERRUNS, 0, 32'hFFFFFFFF, {"UNDERRUNS on the ", name});
        reg_expect(REG_CONTROLLER_REFUSED_READS, 0, 32'hFFFFFFFF, {"controller REFUSED_READS on the ", name});
        for (int bank_index = 0; bank_index < bank_limit; bank_index++) begin
            reg_expect(bank_register(bank_index, BANK_FRAMES_ABORTED), 0, 32'hFFFFFFFF,
                       $sformatf("bank %0d FRAMES_ABORTED on the %s", bank_index, name));
            reg_expect(bank_register(bank_index, BANK_REFUSED_READS), 0, 32'hFFFFFFFF,
                       $sformatf("bank %0d REFUSED_READS on the %s", bank_index, name));
        end
        check_frames_leave(name);
        if (east_calendar_failures > 0 || east_valid_failures > 0)
            fail($sformatf("%s: %0d east words with a wrong slot or marker field, %0d with wrong valid bits", name,
                           east_calendar_failures, east_valid_failures));
        reset_after_load(name);
    endtask

    task automatic run_full_loads();
        int count;
        load_file = "tests/cases/full_loads.hex";
        void'($value$plusargs("load_file=%s", load_file));
        count = read_loads();
        loads_wanted = count;
        void'($value$plusargs("loads=%d", loads_wanted));
        sustained_least = 80 * 1000;
        loads_measured = 0;
        for (int number = 0; number < count && number < loads_wanted; number++)
            run_full_load(number);
        if (sustained_least == 80 * 1000) begin
            $display("FIGURE sustained_slots 0");
            fail("no full load measured");
            return;
        end
        $display("FIGURE sustained_slots %0d", sustained_least);
        $display("FIGURE sustained_from_ns %0d", longint'(sustained_least_from_ns));
        $display("FIGURE sustained_to_ns %0d", longint'(sustained_least_to_ns));
        note($sformatf("sustained slots: least %0d a round, on the %s, over %0d measured loads of the %0d run from %s",
                       sustained_least, sustained_least_load, loads_measured, count < loads_wanted ? count : loads_wanted,
                       load_file));
    endtask
