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

    // counters of losses, each load being judged by what it adds to them, since the typed loads follow each other
    // without a core reset
    localparam int LOSS_COUNTERS = 2 + 2 * BANKS;

    longint loss_base [LOSS_COUNTERS] = '{default: 0};

    function automatic int loss_register(int index);
        if (index == 0)
            return REG_UNDERRUNS;
        if (index == 1)
            return REG_CONTROLLER_REFUSED_READS;
        return bank_register((index - 2) / 2, index % 2 == 0 ? BANK_FRAMES_ABORTED : BANK_REFUSED_READS);
    endfunction

    function automatic string loss_name(int index);
        if (index == 0)
            return "UNDERRUNS";
        if (index == 1)
            return "controller REFUSED_READS";
        return $sformatf("bank %0d %s", (index - 2) / 2, index % 2 == 0 ? "FRAMES_ABORTED" : "REFUSED_READS");
    endfunction

    // no underrun, abort or refused read, and the east calendar kept
    task automatic check_load_losses(input string name);
        logic [31:0] value;
        for (int index = 0; index < LOSS_COUNTERS; index++) begin
            reg_read(loss_register(index), value);
            if (longint'(value) != loss_base[index])
                fail($sformatf("%s on the %s: %0d, %0d before it", loss_name(index), name, value, loss_base[index]));
            loss_base[index] = longint'(value);
        end
        check_frames_leave(name);
        if (east_calendar_failures > 0 || east_valid_failures > 0)
            fail($sformatf("%s: %0d east words with a wrong slot or marker field, %0d with wrong valid bits", name,
                           east_calendar_failures, east_valid_failures));
    endtask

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
        for (int index = 0; index < LOSS_COUNTERS; index++)
            loss_base[index] = 0;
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

        check_load_losses(name);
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

    // loads of the reference model's tests that lose frames with rings of fewer than 20 entries, with packet
    // blocks on the egress lanes that tdm leaves or with two packet lanes an egress, typed in as its tests write
    // them: T<k> an ingress tdm slot on sub-bank k, P<client>><egress>.<class> an ingress packet slot,
    // T<bank>.<slot>.<k> an egress tdm slot, P<bank> an egress packet slot and - an unused slot
    localparam int TYPED_LANES = 0;
    localparam int TYPED_CROWDED = 1;
    localparam int TYPED_CLIMBED = 2;
    localparam int TYPED_ELEVEN = 3;
    localparam int TYPED_SWITCH_FOUR = 4;
    localparam int TYPED_SWITCH = 5;
    localparam int TYPED_LOADS = 6;
    localparam int TYPED_WINDOW = 20;
    localparam int SWITCH_PERIOD = 4;

    typedef int size_list [$];

    byte typed_kind [SLOTS];
    int typed_field [SLOTS][3];
    int typed_fields [SLOTS];

    function automatic bit parse_typed_row(string row);
        int item;
        bit in_item;
        bit in_number;
        byte character;
        item = -1;
        in_item = 1'b0;
        in_number = 1'b0;
        for (int index = 0; index < row.len(); index++) begin
            character = row.getc(index);
            if (character == " ") begin
                in_item = 1'b0;
                in_number = 1'b0;
                continue;
            end
            if (!in_item) begin
                item++;
                in_item = 1'b1;
                if (item >= SLOTS)
                    return 1'b0;
                typed_kind[item] = character;
                typed_fields[item] = 0;
                continue;
            end
            if (character == ">" || character == ".") begin
                in_number = 1'b0;
                continue;
            end
            if (character < "0" || character > "9" || (!in_number && typed_fields[item] == 3))
                return 1'b0;
            if (!in_number) begin
                typed_field[item][typed_fields[item]] = 0;
                typed_fields[item]++;
                in_number = 1'b1;
            end
            typed_field[item][typed_fields[item] - 1] = 10 * typed_field[item][typed_fields[item] - 1]
                                                        + int'(character - "0");
        end
        return item == SLOTS - 1;
    endfunction

    function automatic void stage_typed_bank(int bank, string row);
        if (!parse_typed_row(row)) begin
            fail($sformatf("typed slot map of bank %0d not read: %s", bank, row));
            return;
        end
        for (int slot = 0; slot < slot_limit; slot++) begin
            if (typed_kind[slot] == "T" && typed_fields[slot] == 1 && typed_field[slot][0] < 2)
                stage_map[bank][slot] = map_tdm(typed_field[slot][0]);
            else if (typed_kind[slot] == "P" && typed_fields[slot] == 3)
                stage_map[bank][slot] = map_packet(typed_field[slot][0], typed_field[slot][1], typed_field[slot][2]);
            else if (typed_kind[slot] == "-" && typed_fields[slot] == 0)
                stage_map[bank][slot] = 0;
            else
                fail($sformatf("typed slot map of bank %0d: slot %0d not read", bank, slot));
        end
    endfunction

    // the bank rows go first, so that every egress tdm slot can be held to its source
    function automatic void stage_typed_egress(int egress, string row);
        if (!parse_typed_row(row)) begin
            fail($sformatf("typed slot owners of egress %0d not read: %s", egress, row));
            return;
        end
        for (int slot = 0; slot < slot_limit; slot++) begin
            if (typed_kind[slot] == "T" && typed_fields[slot] == 3 && typed_field[slot][0] < BANKS
                && typed_field[slot][1] < SLOTS && typed_field[slot][2] < 2) begin
                stage_owner[egress][slot] = owner_tdm(typed_field[slot][0], typed_field[slot][1], typed_field[slot][2]);
                if (stage_map[typed_field[slot][0]][typed_field[slot][1]] != map_tdm(typed_field[slot][2]))
                    fail($sformatf("typed slot owners of egress %0d: slot %0d reads no tdm slot of its sub-bank", egress,
                                   slot));
            end else if (typed_kind[slot] == "P" && typed_fields[slot] == 1 && typed_field[slot][0] < BANKS) begin
                stage_owner[egress][slot] = owner_packet(typed_field[slot][0]);
            end else if (typed_kind[slot] == "-" && typed_fields[slot] == 0) begin
                stage_owner[egress][slot] = 0;
            end else begin
                fail($sformatf("typed slot owners of egress %0d: slot %0d not read", egress, slot));
            end
        end
    endfunction

    // two 10-slot streams of 11-block frames to egress 0, bank 1 in the first half of the round and bank 0 in
    // the second. The second layout gives bank 1 the second half, and trades the two reads of position 0 of
    // egress 1 so that a switch shows on the east edge.
    function automatic void stage_eleven(int layout);
        stage_typed_bank(0, {"T0 T1 T0 T0 T1 T1 T1 T0 T0 T0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 ",
                             "P0>0.0 P0>0.0 P0>0.0"});
        stage_typed_bank(1, {"T0 T1 T0 T0 T1 T0 T0 T1 T1 T0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 ",
                             "P1>0.0 P1>0.0 P1>0.0"});
        stage_typed_bank(2, "T0 T1 T0 T1 T0 T0 T0 T1 T1 T0 T1 T0 T0 T1 T0 T0 T0 T1 T0 T1");
        stage_typed_bank(3, "T0 T1 T0 T0 T1 T0 T1 T0 T1 T0 T0 T1 T0 T1 T0 T1 T0 T1 T1 T0");
        if (layout == 0)
            stage_typed_egress(0, "P1 P1 P1 P1 P1 P1 P1 P1 P1 P1 P0 P0 P0 P0 P0 P0 P0 P0 P0 P0");
        else
            stage_typed_egress(0, "P0 P0 P0 P0 P0 P0 P0 P0 P0 P0 P1 P1 P1 P1 P1 P1 P1 P1 P1 P1");
        stage_typed_egress(1, {"T2.13.1 T3.0.0 T3.12.0 T3.14.0 T2.0.0 T3.4.1 T2.7.1 T3.2.0 T3.7.0 T2.16.0 ",
                               "T3.13.1 T1.1.1 T2.18.0 T0.0.0 T0.6.1 T3.10.0 T2.1.1 T1.0.0 T2.5.0 T2.2.0"});
        stage_typed_egress(2, {"T1.6.0 T3.17.1 T2.4.0 T3.15.1 T1.5.0 T1.4.1 T0.1.1 T3.8.1 T3.1.1 T1.7.1 T3.3.0 ",
                               "T0.4.1 T3.16.0 T1.9.0 T2.6.0 T2.14.0 T0.5.1 T3.18.1 T1.3.0 T3.11.1"});
        stage_typed_egress(3, {"T1.8.1 T2.9.0 T2.17.1 T0.2.0 T2.3.1 T1.2.0 T2.12.0 T0.8.0 T2.15.0 T3.5.0 T0.9.0 ",
                               "T2.11.0 T2.19.1 T2.8.1 T3.19.0 T3.6.1 T0.3.0 T3.9.0 T0.7.0 T2.10.1"});
        if (layout == 1)
            swap_owners(1, 0, 1);
    endfunction

    // the same streams on other tdm tables, where the first layout gives bank 1 the second half of egress 0
    // and the second layout the first half, so that a switch to it moves stream (0, 1) half a round earlier
    function automatic void stage_switch(int layout);
        stage_typed_bank(0, {"T0 T1 T0 T0 T1 T1 T0 T1 T0 T0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 ",
                             "P0>0.0 P0>0.0 P0>0.0"});
        stage_typed_bank(1, {"T0 T1 T0 T0 T1 T0 T0 T1 T0 T0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 ",
                             "P1>0.0 P1>0.0 P1>0.0"});
        stage_typed_bank(2, "T0 T1 T0 T0 T1 T0 T1 T0 T0 T0 T1 T0 T0 T0 T1 T1 T0 T1 T1 T1");
        stage_typed_bank(3, "T0 T1 T0 T1 T0 T0 T0 T1 T0 T0 T0 T1 T1 T1 T0 T1 T1 T0 T1 T1");
        if (layout == 0)
            stage_typed_egress(0, "P0 P0 P0 P0 P0 P0 P0 P0 P0 P0 P1 P1 P1 P1 P1 P1 P1 P1 P1 P1");
        else
            stage_typed_egress(0, "P1 P1 P1 P1 P1 P1 P1 P1 P1 P1 P0 P0 P0 P0 P0 P0 P0 P0 P0 P0");
        stage_typed_egress(1, {"T0.0.0 T3.13.1 T3.6.0 T1.5.0 T2.4.1 T3.9.0 T3.18.1 T1.2.0 T1.9.0 T2.3.0 T2.5.0 ",
                               "T2.15.1 T2.12.0 T3.5.0 T3.15.1 T2.17.1 T3.11.1 T3.17.0 T2.18.1 T2.13.0"});
        stage_typed_egress(2, {"T1.4.1 T2.1.1 T2.8.0 T2.11.0 T3.7.1 T3.12.1 T2.19.1 T2.2.0 T3.4.0 T3.0.0 T0.6.0 ",
                               "T1.7.1 T0.2.0 T2.10.1 T0.8.0 T3.2.0 T1.6.0 T2.16.0 T2.9.0 T3.16.1"});
        stage_typed_egress(3, {"T0.7.1 T3.8.0 T3.19.1 T3.10.0 T0.9.0 T2.14.1 T0.3.0 T3.14.0 T3.1.1 T3.3.1 ",
                               "T1.0.0 T0.1.1 T0.5.1 T1.3.0 T2.7.0 T2.0.0 T1.1.1 T2.6.1 T1.8.0 T0.4.1"});
        if (layout == 1)
            swap_owners(1, 0, 1);
    endfunction

    // a full load whose stream (0, 2) has 6 slots from a bank read 9 times on sub-bank 0, while egress 0 also
    // takes 12 slots from several clients of bank 0 that share a queue
    function automatic void stage_crowded();
        stage_typed_bank(0, {"P3>0.2 P1>2.2 P1>2.2 P3>0.2 P3>0.2 T0 P3>0.2 P1>2.2 T0 P0>0.2 P2>0.2 P3>0.2 T1 ",
                             "T0 P2>0.2 P2>0.2 P1>2.2 P3>0.2 P3>0.2 P2>0.2"});
        stage_typed_bank(1, {"T0 T1 T0 T0 T1 T0 P0>3.2 P1>1.0 P1>1.0 P0>3.2 T0 P0>3.2 P0>3.2 P0>3.2 P0>3.2 ",
                             "P0>3.2 T1 T0 P1>1.0 T0"});
        stage_typed_bank(2, "P1>0.0 T0 T0 T0 T1 P0>0.2 T0 T1 T0 T0 T0 T1 T1 T0 T1 P1>0.0 P1>0.0 P1>0.0 T0 P0>0.2");
        stage_typed_bank(3, "P0>2.2 T0 T0 T0 T1 T0 T0 T1 T0 P2>2.1 T1 T0 P1>0.0 T0 T1 P3>0.2 T0 T1 T1 T0");
        stage_typed_egress(0, "P0 P0 P2 P0 P2 P0 P2 P2 P0 P0 P0 P0 P2 P0 P3 P2 P0 P0 P0 P3");
        stage_typed_egress(1, {"T2.2.0 T2.4.1 T2.10.0 P1 T1.2.0 T1.3.0 T3.8.0 P1 T3.4.1 T3.1.0 T2.13.0 T1.10.0 ",
                               "P1 T2.11.1 T1.17.0 T3.16.0 T3.10.1 T1.19.0 T2.9.0 T0.8.0"});
        stage_typed_egress(2, {"T3.3.0 T0.13.0 T2.12.1 P3 T3.11.0 T2.18.0 P0 P0 T3.13.0 T2.7.1 T0.12.1 T0.5.0 ",
                               "T2.3.0 P0 T1.1.1 T1.0.0 T3.19.0 P0 T1.16.1 P3"});
        stage_typed_egress(3, {"T3.18.1 T1.4.1 P1 T2.1.0 T3.7.1 P1 T3.14.1 T1.5.0 P1 P1 T3.5.0 T2.14.1 T3.6.0 ",
                               "P1 T3.2.0 T3.17.1 T2.8.0 P1 P1 T2.6.0"});
    endfunction

    // bank 1 is read twice in every position where egress 0 has one tdm slot, and is free only where egress 0
    // sends two tdm blocks, so a stream to egress 0 that needs an egress lane left by tdm is never read
    function automatic void stage_lanes();
        stage_typed_bank(0, "T0 T1 - T0 T1 - T0 T1 - - T0 T1 - T0 T1 - T0 T1 - -");
        stage_typed_bank(1, "P0>0.0 T0 P0>0.0 P0>0.0 T1 P0>0.0 T0 T1 T0 T1 T0 T1 T0 T1 T0 T1 T0 T1 T0 T1");
        stage_typed_bank(2, "- - - - - - - - - - - - - - - - - - - -");
        stage_typed_bank(3, "- - - - - - - - - - - - - - - - - - - -");
        stage_typed_egress(0, {"T0.0.0 T0.1.1 P1 T0.3.0 T0.4.1 P1 T0.6.0 T0.7.1 P1 P1 T0.10.0 T0.11.1 - T0.13.0 ",
                               "T0.14.1 - T0.16.0 T0.17.1 - -"});
        stage_typed_egress(1, "- - T1.1.0 - - T1.6.0 - - T1.8.0 T1.10.0 - - T1.12.0 - - T1.14.0 - - T1.16.0 T1.18.0");
        stage_typed_egress(2, "- - T1.4.1 - - T1.7.1 - - T1.9.1 T1.11.1 - - T1.13.1 - - T1.15.1 - - T1.17.1 T1.19.1");
        stage_typed_egress(3, "- - - - - - - - - - - - - - - - - - - -");
    endfunction

    // stream (0, 0) has 7 slots in 5 cycles from bank 0 and sends frames of 191 blocks between 11-block ones, while
    // stream (0, 1) takes 9 slots of the same egress from bank 1
    function automatic void stage_climbed();
        stage_typed_bank(0, {"P0>0.0 P0>0.0 P0>0.0 T0 T1 T0 T0 T1 T0 T1 T1 T0 T0 T0 T1 P0>0.0 T0 P0>0.0 P0>0.0 ",
                             "P0>0.0"});
        stage_typed_bank(1, {"P0>0.1 T0 P0>0.1 T0 T1 T0 T1 T0 T0 T1 T0 T1 P0>0.1 T1 P0>0.1 P0>0.1 P0>0.1 P0>0.1 ",
                             "P0>0.1 P0>0.1"});
        stage_typed_bank(2, {"P0>1.1 T0 T1 T0 T1 T1 T0 T1 T0 T0 P0>1.1 P0>1.1 T1 P0>1.1 T0 T0 P0>1.1 T0 P0>1.1 ",
                             "P0>1.1"});
        stage_typed_bank(3, "T0 T1 T0 T0 T1 T0 T1 T0 T1 T1 T0 T1 T1 T0 T1 T0 P0>1.2 T0 T0 T0");
        stage_typed_egress(0, "P0 P0 P0 P0 P0 P0 P0 P1 P1 P1 T3.1.1 T3.13.0 T2.15.0 T0.6.0 P1 P1 P1 P1 P1 P1");
        stage_typed_egress(1, {"P2 T0.11.0 T0.4.1 P2 T2.4.1 T2.2.1 P3 T1.4.1 P2 T2.6.0 P2 P2 T1.10.0 P2 T0.14.1 ",
                               "T2.3.0 P2 T3.17.0 T2.8.0 T3.15.0"});
        stage_typed_egress(2, {"T1.7.0 T0.7.1 T1.5.0 T3.3.0 T3.9.1 T3.5.0 T2.9.0 T0.9.1 T3.10.0 T0.12.0 T0.16.0 ",
                               "T2.17.0 T1.11.1 T1.9.1 T3.2.0 T0.3.0 T1.1.0 T0.8.0 T3.8.1 T3.11.1"});
        stage_typed_egress(3, {"T2.5.1 T3.19.0 T2.14.0 T2.1.0 T0.10.1 T3.6.1 T0.5.0 T3.7.0 T3.12.1 T3.18.0 T1.13.1 ",
                               "T1.8.0 T0.13.0 T3.4.1 T1.3.0 T2.12.1 T1.6.1 T3.14.1 T3.0.0 T2.7.1"});
    endfunction

    function automatic size_list climbed_sizes(int bank);
        case (bank)
            0: return '{11, 11, 191};
            1, 2: return '{10, 11};
            default: return '{191};
        endcase
    endfunction

    function automatic int climbed_delay(int bank);
        case (bank)
            0: return 11;
            1: return 10;
            2: return 18;
            default: return 3;
        endcase
    endfunction

    function automatic size_list crowded_sizes(int bank, int client);
        case (bank * CLIENTS + client)
            0: return '{119, 11};
            1: return '{10, 12, 11, 10, 12, 17};
            2: return '{10, 64, 17, 11, 64, 64};
            3: return '{87};
            CLIENTS: return '{191, 11, 191, 11, 11, 191};
            CLIENTS + 1: return '{10, 11};
            2 * CLIENTS: return '{187, 11};
            2 * CLIENTS + 1: return '{183, 11};
            3 * CLIENTS: return '{86, 11, 86, 11, 11, 86};
            3 * CLIENTS + 1: return '{108, 108, 108, 10, 108, 108};
            3 * CLIENTS + 2: return '{110};
            3 * CLIENTS + 3: return '{75, 11, 75, 11, 11, 75};
            default: return '{};
        endcase
    endfunction

    function automatic int crowded_delay(int bank, int client);
        case (bank * CLIENTS + client)
            0: return 1;
            1: return 14;
            2: return 14;
            3: return 9;
            CLIENTS: return 12;
            CLIENTS + 1: return 13;
            2 * CLIENTS: return 8;
            2 * CLIENTS + 1: return 5;
            3 * CLIENTS: return 12;
            3 * CLIENTS + 1: return 12;
            3 * CLIENTS + 2: return 9;
            3 * CLIENTS + 3: return 8;
            default: return -1;
        endcase
    endfunction

    function automatic void stage_typed(int load, int layout);
        size_list sizes;
        int longest;
        clear_stage();
        case (load)
            TYPED_ELEVEN, TYPED_SWITCH_FOUR: stage_eleven(layout);
            TYPED_SWITCH: stage_switch(layout);
            TYPED_CROWDED: stage_crowded();
            TYPED_CLIMBED: stage_climbed();
            default: stage_lanes();
        endcase

        // the crowded load sets each quota at the cells of its client's longest frame
        if (load != TYPED_CROWDED)
            return;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                sizes = crowded_sizes(bank, client);
                longest = 0;
                foreach (sizes[index])
                    if (sizes[index] > longest)
                        longest = sizes[index];
                if (longest > 0)
                    stage_quota[bank][client] = (longest + 1) / 2;
            end
    endfunction

    // each client sends its frame sizes in turn after delay idle slots, as many frames as the model's test gives
    // it. The model's banks take no word in the round before their round counter runs, so the blocks of that
    // round are left out here, and a frame cut by it becomes idle slots. Only frames whose last block the model
    // sends within its rounds are planned.
    function automatic void plan_typed_client(int bank, int client, int delay, int rounds, int count, size_list sizes);
        int slots;
        int at;
        int frame;
        int gap;
        slots = client_slots(bank, client);
        if (slots == 0 || sizes.size() == 0 || delay < 0) begin
            fail($sformatf("typed load: bank %0d client %0d has no slots, sizes or delay", bank, client));
            return;
        end
        at = delay;
        frame = 0;
        while (frame < count && at < slots) begin
            at += sizes[frame % sizes.size()];
            frame++;
        end
        gap = at > slots ? at - slots : 0;
        while (frame < count && at + sizes[frame % sizes.size()] <= slots * rounds) begin
            void'(plan_frame(bank, client, sizes[frame % sizes.size()], gap, 0, EXPECT_INTACT));
            at += sizes[frame % sizes.size()];
            gap = 0;
            frame++;
        end
    endfunction

    function automatic void plan_typed(int load, int rounds);
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                if (client_slots(bank, client) == 0)
                    continue;
                case (load)
                    TYPED_CROWDED: plan_typed_client(bank, client, crowded_delay(bank, client), rounds,
                                                     client_slots(bank, client) * rounds / 10 + 8,
                                                     crowded_sizes(bank, client));
                    TYPED_CLIMBED: plan_typed_client(bank, client, climbed_delay(bank), rounds,
                                                     client_slots(bank, client) * rounds / 10 + 8, climbed_sizes(bank));
                    TYPED_LANES: plan_typed_client(bank, client, 8, rounds, 2, '{191});
                    default: plan_typed_client(bank, client, bank == 0 ? 13 : 15, rounds,
                                               client_slots(bank, client) * rounds / 10 + 8, '{11});
                endcase
            end
    endfunction

    function automatic string typed_name(int load);
        case (load)
            TYPED_ELEVEN: return "typed load of 11-block frames";
            TYPED_SWITCH: return "typed load of half-round switches";
            TYPED_SWITCH_FOUR: return "typed load of switches every 4 rounds";
            TYPED_CROWDED: return "typed crowded load";
            TYPED_CLIMBED: return "typed climbed load";
            default: return "typed load of packet lanes";
        endcase
    endfunction

    // the model's tests run 300 rounds, and 150 for the packet lanes. The bench's time allows fewer, which still
    // hold the losses of smaller rings, shared lanes and egress packet lanes. Each full load is measured over 20
    // rounds from the given one.
    function automatic int typed_rounds(int load);
        case (load)
            TYPED_LANES: return 150;
            TYPED_CROWDED, TYPED_ELEVEN: return 170;
            TYPED_CLIMBED: return 100;
            default: return 80;
        endcase
    endfunction

    function automatic int typed_window(int load);
        case (load)
            TYPED_CROWDED: return 104;
            TYPED_ELEVEN: return 150;
            TYPED_SWITCH_FOUR: return 59;
            TYPED_SWITCH: return 57;
            default: return 0;
        endcase
    endfunction

    // a window must carry at least the non-idle blocks that the reference model's run of the same load carries in
    // the same rounds. In two rounds of the crowded load's window a stream that has run out holds its next frame
    // and its slots carry idle blocks. The model gives the same count for windows that start up to four rounds
    // earlier or later.
    function automatic int typed_window_blocks(int load);
        case (load)
            TYPED_CROWDED: return 1598;
            default: return 80 * TYPED_WINDOW;
        endcase
    endfunction

    function automatic bit stage_in_use();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++)
                if (stage_map[bank][slot] != hw_map[active_set][bank][slot])
                    return 1'b0;
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++)
                if (stage_owner[egress][slot] != hw_owner[active_set][egress][slot])
                    return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_round_position(input int round, input int position);
        while (ingress_round[0] < round || (ingress_round[0] == round && ingress_position[0] < position))
            @(negedge west_clk);
    endtask

    // round 1 of the model's run is the first round of the planned traffic. The model asks for a switch at
    // position 0 of every fourth round from round 3, and the controller takes the new set two rounds later. The
    // controller's calendar runs 6 cycles ahead of the west words and a register write lands about 9 cycles
    // after it is started, so the request is started at position 6 of the round before, and the round of the
    // switch is checked.
    task automatic run_typed_load(input int load);
        string name;
        int rounds;
        int first;
        int layout;
        int intact;
        int failures;
        bit switching;
        name = typed_name(load);
        failures = error_count;
        rounds = typed_rounds(load);
        switching = load == TYPED_SWITCH || load == TYPED_SWITCH_FOUR;
        note($sformatf("%s: %0d rounds", name, rounds));

        stage_typed(load, 0);
        register_clients();
        if (stage_in_use()) begin
            void'(check_provisioning(1'b1));
            program_quotas();
        end else begin
            switch_tables(1'b1);
        end
        layout = 0;
        if (switching) begin
            stage_typed(load, 1);
            void'(check_provisioning(1'b1));
            program_tables(1 - active_set);
        end

        wait_round_start();
        first = ingress_round[0];
        intact = frames_intact;
        stage_typed(load, 0);
        plan_typed(load, rounds);
        if (typed_window(load) > 0)
            fork
                begin
                    wait_round_position(first + typed_window(load) - 1, 6);
                    start_window(TYPED_WINDOW);
                end
            join_none

        // a load on one set writes the tables of the next into the other meanwhile
        if (!switching && load + 1 < TYPED_LOADS) begin
            stage_typed(load + 1, 0);
            if (stage_in_use())
                stage_typed(load + 1, 1);
            program_tables(1 - active_set);
        end

        for (int model_round = 3; switching && model_round + 2 < rounds; model_round += SWITCH_PERIOD) begin
            wait_round_position(first + model_round - 2, 6);
            request_switch();
            follow_switch();
            if (switch_read_round != first + model_round + 1)
                fail($sformatf("%s: switch requested in round %0d took effect in read round %0d, expected %0d", name,
                               model_round, switch_read_round - first + 1, model_round + 2));
            layout = 1 - layout;
            stage_typed(load, 1 - layout);
            program_tables(1 - active_set);
        end
        wait_round_position(first + rounds - 1, 0);

        if (typed_window(load) > 0) begin
            wait_window();
            note($sformatf("%s: %0d non-idle blocks in %0d rounds (%0d, %0d, %0d and %0d by egress), window %.1f to %.1f ns",
                           name, window_blocks, window_rounds, window_egress_blocks[0], window_egress_blocks[1],
                           window_egress_blocks[2], window_egress_blocks[3], window_start_ns, window_end_ns));
            if (window_rounds != TYPED_WINDOW || window_blocks < typed_window_blocks(load))
                fail($sformatf("%s: %0d blocks in %0d rounds, the reference model carries %0d in %0d", name,
                               window_blocks, window_rounds, typed_window_blocks(load), TYPED_WINDOW));
        end
        drain(150 * POSITIONS);
        check_load_losses(name);
        note($sformatf("%s: %0d frames whole", name, frames_intact - intact));

        // frames left behind by a failed load would disturb the next, so a core reset clears them
        if (error_count > failures)
            reset_after_load(name);
        else
            clear_plans();
    endtask

    task automatic run_typed_loads();
        for (int load = 0; load < TYPED_LOADS; load++)
            run_typed_load(load);
    endtask
