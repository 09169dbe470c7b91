    localparam int PLAN = 384;

    // what the checker must see of a frame
    localparam int EXPECT_INTACT = 0;
    localparam int EXPECT_MAY_ABORT = 1;
    localparam int EXPECT_ABORT = 2;
    localparam int EXPECT_TRUNCATED = 3;
    localparam int EXPECT_MISSING = 4;
    localparam int EXPECT_RUNT = 5;

    // what the checker saw
    localparam int OUTCOME_NONE = 0;
    localparam int OUTCOME_DELIVERING = 1;
    localparam int OUTCOME_INTACT = 2;
    localparam int OUTCOME_TRUNCATED = 3;
    localparam int OUTCOME_UNDERRUN = 4;
    localparam int OUTCOME_MISSING = 5;
    localparam int OUTCOME_CORRUPT = 6;

    // ingress timing per instance
    int ingress_position [BANKS];
    int ingress_round [BANKS];
    int ingress_stall [BANKS];
    int ingress_skip [BANKS];
    bit ingress_drop_marker [BANKS];
    bit ingress_no_marker;

    logic [65:0] history_block [BANKS][HISTORY][2];
    int history_position [BANKS][HISTORY];
    int history_round [BANKS][HISTORY];

    // per client generator
    bit client_active [BANKS][CLIENTS];
    int client_sequence [BANKS][CLIENTS];
    int client_index [BANKS][CLIENTS];
    int client_wait [BANKS][CLIENTS];
    bit client_hold [BANKS][CLIENTS];
    int client_egress [BANKS][CLIENTS];
    int client_queue [BANKS][CLIENTS];

    int plan_count [BANKS][CLIENTS];
    int plan_next [BANKS][CLIENTS];
    int plan_length [BANKS][CLIENTS][PLAN];
    int plan_gap [BANKS][CLIENTS][PLAN];
    int plan_cut [BANKS][CLIENTS][PLAN];
    int plan_expect [BANKS][CLIENTS][PLAN];
    bit plan_stray [BANKS][CLIENTS][PLAN];

    int frame_start_cycle [BANKS][CLIENTS][PLAN];
    int frame_end_cycle [BANKS][CLIENTS][PLAN];
    int frame_outcome [BANKS][CLIENTS][PLAN];
    int frame_error_index [BANKS][CLIENTS][PLAN];

    // ingress counts
    longint tdm_blocks_sent [BANKS];
    longint outside_blocks_sent [BANKS];
    longint write_conflicts_sent [BANKS];

    function automatic void init_traffic();
        ingress_no_marker = 1'b0;
        for (int bank = 0; bank < bank_limit; bank++) begin
            ingress_position[bank] = 0;
            ingress_round[bank] = 0;
            ingress_stall[bank] = 0;
            ingress_skip[bank] = 0;
            ingress_drop_marker[bank] = 1'b0;
            tdm_blocks_sent[bank] = 0;
            outside_blocks_sent[bank] = 0;
            write_conflicts_sent[bank] = 0;
            for (int entry = 0; entry < history_limit; entry++) begin
                history_block[bank][entry][0] = IDLE_BLOCK;
                history_block[bank][entry][1] = IDLE_BLOCK;
                history_position[bank][entry] = -1;
                history_round[bank][entry] = -1;
            end
            for (int client = 0; client < client_limit; client++) begin
                client_active[bank][client] = 1'b0;
                client_sequence[bank][client] = 0;
                client_index[bank][client] = 0;
                client_wait[bank][client] = 0;
                client_hold[bank][client] = 1'b0;
                client_egress[bank][client] = -1;
                client_queue[bank][client] = -1;
                plan_count[bank][client] = 0;
                plan_next[bank][client] = 0;
                for (int frame = 0; frame < PLAN; frame++) begin
                    plan_length[bank][client][frame] = 0;
                    plan_gap[bank][client][frame] = 0;
                    plan_cut[bank][client][frame] = 0;
                    plan_expect[bank][client][frame] = EXPECT_INTACT;
                    plan_stray[bank][client][frame] = 1'b0;
                    frame_start_cycle[bank][client][frame] = -1;
                    frame_end_cycle[bank][client][frame] = -1;
                    frame_outcome[bank][client][frame] = OUTCOME_NONE;
                    frame_error_index[bank][client][frame] = -1;
                end
            end
        end
    endfunction

    // frame plans
    function automatic int plan_frame(int bank, int client, int length, int gap, int cut, int expectation);
        int frame;
        frame = plan_count[bank][client];
        if (frame >= PLAN) begin
            fail($sformatf("bench plan of bank %0d client %0d is full", bank, client));
            return -1;
        end
        plan_length[bank][client][frame] = length;
        plan_gap[bank][client][frame] = gap;
        plan_cut[bank][client][frame] = cut;
        plan_expect[bank][client][frame] = length < 10 && cut == 0 ? EXPECT_RUNT : expectation;
        plan_stray[bank][client][frame] = 1'b0;
        plan_count[bank][client] = frame + 1;
        return frame;
    endfunction

    function automatic int frames_pending(int bank, int client);
        return plan_count[bank][client] - plan_next[bank][client] + (client_active[bank][client] ? 1 : 0);
    endfunction

    function automatic bit traffic_idle();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                if (frames_pending(bank, client) != 0 && !client_hold[bank][client])
                    return 1'b0;
        return 1'b1;
    endfunction

    // client and queue of each packet client, taken from the staged slot maps
    function automatic void register_clients();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++)
                if (entry_type(stage_map[bank][slot]) == 2) begin
                    client_egress[bank][map_client(stage_map[bank][slot])] = map_egress(stage_map[bank][slot]);
                    client_queue[bank][map_client(stage_map[bank][slot])] = 8 * map_egress(stage_map[bank][slot])
                                                                           + map_class(stage_map[bank][slot]);
                end
    endfunction

    // the generators are tasks because they change state, and Verilator may turn an if-else around
    // two function calls into one conditional expression that evaluates both calls
    task automatic client_block(input int bank, input int client, output logic [65:0] block);
        int frame;
        int length;
        int last;
        if (!client_active[bank][client]) begin
            frame = plan_next[bank][client];
            if (client_hold[bank][client] || frame >= plan_count[bank][client]) begin
                outside_blocks_sent[bank]++;
                block = IDLE_BLOCK;
                return;
            end
            if (client_wait[bank][client] < plan_gap[bank][client][frame]) begin
                client_wait[bank][client]++;
                outside_blocks_sent[bank]++;
                block = IDLE_BLOCK;
                if (plan_stray[bank][client][frame] && client_wait[bank][client] % 2 == 1)
                    block = ORDERED_SET_BLOCK;
                if (plan_stray[bank][client][frame] && client_wait[bank][client] % 2 == 0)
                    block = filler_block(TAG_FILLER, bank, client, cycle);
                return;
            end
            client_wait[bank][client] = 0;
            plan_next[bank][client] = frame + 1;
            client_sequence[bank][client] = frame;
            client_index[bank][client] = 0;
            client_active[bank][client] = 1'b1;
            frame_start_cycle[bank][client][frame] = cycle;
        end
        frame = client_sequence[bank][client];
        length = plan_length[bank][client][frame];
        block = packet_block(bank, client, frame, client_index[bank][client], length);
        client_index[bank][client]++;
        last = plan_cut[bank][client][frame] != 0 ? plan_cut[bank][client][frame] : length;
        if (client_index[bank][client] == last) begin
            client_active[bank][client] = 1'b0;
            frame_end_cycle[bank][client][frame] = cycle;
        end
    endtask

    task automatic slot_block(input int bank, input int slot, input int round, output logic [65:0] block);
        int set;
        int unsigned entry;
        set = read_set(round + 1);
        entry = hw_map[set][bank][slot];
        block = filler_block(TAG_UNUSED, bank, slot, cycle);
        if (entry_type(entry) == 1) begin
            tdm_blocks_sent[bank]++;
            if (slot_lane[slot] == 1 && entry_type(hw_map[set][bank][slot - 1]) == 1
                && map_sub_bank(hw_map[set][bank][slot - 1]) == map_sub_bank(entry))
                write_conflicts_sent[bank]++;
            block = tdm_block(bank, slot, round);
        end
        if (entry_type(entry) == 2)
            client_block(bank, map_client(entry), block);
    endtask

    // one word per instance and cycle, driven on the falling edge
    task automatic drive_ingress();
        int index;
        int position;
        int round;
        logic [65:0] blocks [2];
        index = cycle % HISTORY;
        for (int bank = 0; bank < bank_limit; bank++) begin
            if (ingress_stall[bank] > 0) begin
                ingress_stall[bank]--;
                ingress_data[bank] = {filler_block(TAG_FILLER, bank, 1, cycle), filler_block(TAG_FILLER, bank, 0, cycle)};
                ingress_valid[bank] = 2'b00;
                ingress_slot[bank] = 5'd0;
                ingress_marker[bank] = 1'b0;
                history_position[bank][index] = -1;
                history_round[bank][index] = -1;
                continue;
            end
            while (ingress_skip[bank] > 0) begin
                ingress_skip[bank]--;
                ingress_position[bank]++;
                if (ingress_position[bank] == POSITIONS) begin
                    ingress_position[bank] = 0;
                    ingress_round[bank]++;
                end
            end
            position = ingress_position[bank];
            round = ingress_round[bank];
            slot_block(bank, position_slot[position], round, blocks[0]);
            blocks[1] = filler_block(TAG_FILLER, bank, 2, cycle);
            if (position_valid[position] == 2'b11)
                slot_block(bank, position_slot[position] + 1, round, blocks[1]);
            ingress_data[bank] = {blocks[1], blocks[0]};
            ingress_valid[bank] = position_valid[position];
            ingress_slot[bank] = position_slot[position][4:0];
            ingress_marker[bank] = position == 0 && !ingress_no_marker;
            if (position == 0 && ingress_drop_marker[bank]) begin
                ingress_marker[bank] = 1'b0;
                ingress_drop_marker[bank] = 1'b0;
                note($sformatf("marker of instance %0d left out", bank));
            end
            history_block[bank][index][0] = blocks[0];
            history_block[bank][index][1] = blocks[1];
            history_position[bank][index] = position;
            history_round[bank][index] = round;
            ingress_position[bank]++;
            if (ingress_position[bank] == POSITIONS) begin
                ingress_position[bank] = 0;
                ingress_round[bank]++;
            end
        end
    endtask

    // random frame lengths in blocks, 10 to the given maximum
    int unsigned random_state;

    function automatic int unsigned random_next();
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return mix32(random_state);
    endfunction

    function automatic int random_length(int longest);
        int unsigned pick;
        pick = random_next();
        if (pick % 8 == 0)
            return 10;
        if (pick % 8 == 1)
            return longest;
        return 10 + int'((pick >> 8) % (longest - 9));
    endfunction
