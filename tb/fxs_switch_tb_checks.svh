    localparam int MODE_DATA = 0;
    localparam int MODE_ERROR = 1;
    localparam int MODE_EITHER = 2;
    localparam int ALARM_WINDOWS = 4;
    localparam int NEVER = 32'h7FFFFFFF;

    // the west word of a position is at the ports 9 cycles before its egress word, and a tdm block
    // is read one round after it was written
    localparam int EAST_DELAY = 9;
    localparam int TDM_SOURCE_DELAY = EAST_DELAY + POSITIONS;

    // a realignment acts on the word ten cycles after the marker word
    localparam int REALIGN_OFFSET = 10;

    // two synchronizer stages and the apb setup cycle
    localparam int BRIDGE_DELAY = 4;

    // a higher class frame complete this long before a lower one starts must have gone first
    localparam int PRIORITY_SLACK = 64;

    // buffer entries of a stream's ring
    localparam int RING_ENTRIES = 20;

    // east edge
    bit east_armed;
    bit east_quiet;
    int east_quiet_from;
    int east_quiet_start;
    int east_quiet_words;
    string east_quiet_cause;
    bit east_cleared [EGRESSES];
    bit east_running;
    int east_start_cycle;
    int east_calendar_failures;
    int east_valid_failures;
    longint east_nonidle [EGRESSES];
    longint east_errors [EGRESSES];
    int inject_pending [EGRESSES];
    int inject_seen [EGRESSES];

    // measurement window over whole east rounds
    int window_state;
    int window_rounds_wanted;
    int window_rounds;
    longint window_blocks;
    longint window_round_blocks;
    longint window_egress_blocks [EGRESSES];
    longint window_client_blocks [BANKS][CLIENTS];
    real window_start_ns;
    real window_end_ns;

    // tdm connections, by source slot
    int connection_last_round [BANKS][SLOTS];
    int connection_latency [BANKS][SLOTS];
    int connection_changes [BANKS][SLOTS];
    int connection_blocks [BANKS][SLOTS];
    longint tdm_checked;
    longint read_conflicts_seen;
    int connection_removed_round [BANKS][SLOTS];
    int connection_added_round [BANKS][SLOTS];

    // source cycles whose tdm blocks a calendar alarm may lose, per bank
    int alarm_count [BANKS];
    int alarm_begin [BANKS][ALARM_WINDOWS];
    int alarm_firm [BANKS][ALARM_WINDOWS];
    int alarm_release [BANKS][ALARM_WINDOWS];
    int alarm_end [BANKS][ALARM_WINDOWS];

    // packet streams, by egress and source bank
    bit stream_in_frame [EGRESSES][BANKS];
    int stream_client [EGRESSES][BANKS];
    int stream_frame [EGRESSES][BANKS];
    int stream_index [EGRESSES][BANKS];
    bit stream_allow_underrun [EGRESSES][BANKS];
    int stream_last_end [EGRESSES][BANKS];
    bit stream_held [EGRESSES][BANKS];
    int client_next_expected [BANKS][CLIENTS];
    int queue_last_end [BANKS][64];
    int frames_intact;
    int frames_truncated;
    int frames_underrun;

    function automatic void init_checks();
        east_armed = 1'b0;
        east_quiet = 1'b0;
        east_quiet_from = 0;
        east_quiet_start = 0;
        east_quiet_words = 0;
        east_running = 1'b0;
        east_start_cycle = -1;
        east_calendar_failures = 0;
        for (int egress = 0; egress < egress_limit; egress++)
            east_cleared[egress] = 1'b0;
        east_valid_failures = 0;
        window_state = 0;
        window_rounds_wanted = 0;
        window_rounds = 0;
        window_blocks = 0;
        window_round_blocks = 0;
        window_start_ns = 0.0;
        window_end_ns = 0.0;
        tdm_checked = 0;
        read_conflicts_seen = 0;
        frames_intact = 0;
        frames_truncated = 0;
        frames_underrun = 0;
        for (int egress = 0; egress < egress_limit; egress++) begin
            east_nonidle[egress] = 0;
            east_errors[egress] = 0;
            inject_pending[egress] = 0;
            inject_seen[egress] = 0;
            window_egress_blocks[egress] = 0;
            for (int bank = 0; bank < bank_limit; bank++) begin
                stream_in_frame[egress][bank] = 1'b0;
                stream_client[egress][bank] = 0;
                stream_frame[egress][bank] = 0;
                stream_index[egress][bank] = 0;
                stream_allow_underrun[egress][bank] = 1'b0;
                stream_last_end[egress][bank] = -1;
                stream_held[egress][bank] = 1'b0;
            end
        end
        for (int bank = 0; bank < bank_limit; bank++) begin
            alarm_count[bank] = 0;
            for (int window = 0; window < ALARM_WINDOWS; window++) begin
                alarm_begin[bank][window] = NEVER;
                alarm_firm[bank][window] = NEVER;
                alarm_release[bank][window] = NEVER;
                alarm_end[bank][window] = NEVER;
            end
            for (int slot = 0; slot < slot_limit; slot++) begin
                connection_last_round[bank][slot] = -1;
                connection_latency[bank][slot] = -1;
                connection_changes[bank][slot] = 0;
                connection_blocks[bank][slot] = 0;
                connection_removed_round[bank][slot] = -1;
                connection_added_round[bank][slot] = -1;
            end
            for (int client = 0; client < client_limit; client++) begin
                client_next_expected[bank][client] = 0;
                window_client_blocks[bank][client] = 0;
            end
            for (int queue = 0; queue < queue_limit; queue++)
                queue_last_end[bank][queue] = -1;
        end
    endfunction

    function automatic int history_index(int cycle_number);
        return ((cycle_number % HISTORY) + HISTORY) % HISTORY;
    endfunction

    // cycles since a block was at the west ports, or -1
    function automatic int cycles_since_sent(int bank, logic [65:0] block);
        for (int age = 0; age < history_limit; age++)
            for (int lane = 0; lane < 2; lane++)
                if (history_position[bank][history_index(cycle - age)] >= 0
                    && history_block[bank][history_index(cycle - age)][lane] == block)
                    return age;
        return -1;
    endfunction

    function automatic int alarm_mode(int bank, int source_cycle);
        for (int window = 0; window < alarm_count[bank]; window++) begin
            if (source_cycle >= alarm_firm[bank][window] && source_cycle < alarm_release[bank][window])
                return MODE_ERROR;
            if (source_cycle >= alarm_begin[bank][window] && source_cycle < alarm_end[bank][window])
                return MODE_EITHER;
        end
        return MODE_DATA;
    endfunction

    // a realignment clears the alarm at one of the words from alarm_release to alarm_end, a round
    // apart. A block from that range that shows data places the word at or before its own, and an
    // error block places it after, so that every later block of the range is held to one word.
    function automatic void pin_alarm_release(int bank, int source_cycle, bit data);
        int candidate;
        for (int window = 0; window < alarm_count[bank]; window++) begin
            if (source_cycle < alarm_release[bank][window] || source_cycle >= alarm_end[bank][window])
                continue;
            candidate = alarm_release[bank][window]
                        + (source_cycle - alarm_release[bank][window]) / POSITIONS * POSITIONS;
            if (data)
                alarm_end[bank][window] = candidate;
            else
                alarm_release[bank][window] = candidate + POSITIONS;
            return;
        end
    endfunction

    // expected content of a tdm egress slot under one table set
    function automatic int tdm_expectation(int set, int egress, int slot, int position, int lane,
                                           output logic [65:0] expected, output int source_cycle,
                                           output bit read_conflict, output bit alarm_only);
        int unsigned entry;
        int unsigned source_entry;
        int unsigned partner_entry;
        int unsigned other_entry;
        int bank;
        int source_slot;
        int sub_bank;
        int source_position;
        int source_lane;
        int index;
        int mode;
        int alarm;
        entry = hw_owner[set][egress][slot];
        bank = owner_bank(entry);
        source_slot = owner_slot(entry);
        sub_bank = owner_sub_bank(entry);
        read_conflict = 1'b0;
        alarm_only = 1'b0;
        if (source_slot >= SLOTS) begin
            expected = ERROR_BLOCK;
            source_cycle = cycle;
            return MODE_ERROR;
        end
        source_position = slot_position[source_slot];
        source_lane = slot_lane[source_slot];
        source_cycle = cycle - TDM_SOURCE_DELAY - position + source_position;
        index = history_index(source_cycle);
        expected = history_block[bank][index][source_lane];
        source_entry = hw_map[set][bank][source_slot];
        mode = MODE_DATA;

        // source slot not written this round
        if (entry_type(source_entry) != 1 || map_sub_bank(source_entry) != sub_bank)
            mode = MODE_ERROR;
        if (source_lane == 1) begin
            partner_entry = hw_map[set][bank][source_slot - 1];
            if (entry_type(partner_entry) == 1 && map_sub_bank(partner_entry) == sub_bank)
                mode = MODE_ERROR;
        end

        // read conflict with a lower egress lane
        for (int other = 0; other < 2 * egress_limit; other++) begin
            if (other >= 2 * egress + lane)
                break;
            if (other % 2 == 1 && position_valid[position] != 2'b11)
                continue;
            other_entry = hw_owner[set][other / 2][position_slot[position] + other % 2];
            if (entry_type(other_entry) == 1 && owner_bank(other_entry) == bank
                && owner_sub_bank(other_entry) == sub_bank) begin
                mode = MODE_ERROR;
                read_conflict = 1'b1;
            end
        end

        alarm = alarm_mode(bank, source_cycle);
        alarm_only = alarm == MODE_EITHER && mode == MODE_DATA && history_position[bank][index] == source_position;
        if (alarm == MODE_ERROR)
            mode = MODE_ERROR;
        else if (alarm == MODE_EITHER && mode == MODE_DATA)
            mode = MODE_EITHER;
        if (mode == MODE_DATA && history_position[bank][index] != source_position)
            mode = MODE_EITHER;
        return mode;
    endfunction

    function automatic bit tdm_matches(int mode, logic [65:0] expected, logic [65:0] block);
        if (mode == MODE_DATA)
            return block == expected;
        if (mode == MODE_ERROR)
            return block == ERROR_BLOCK;
        return block == expected || block == ERROR_BLOCK;
    endfunction

    function automatic void check_tdm(int set, int egress, int slot, int position, int lane, logic [65:0] block);
        int unsigned entry;
        logic [65:0] expected;
        int source_cycle;
        int mode;
        int bank;
        int source_slot;
        int round;
        int latency;
        int age;
        bit read_conflict;
        bit alarm_only;
        entry = hw_owner[set][egress][slot];
        bank = owner_bank(entry);
        source_slot = owner_slot(entry);
        mode = tdm_expectation(set, egress, slot, position, lane, expected, source_cycle, read_conflict, alarm_only);
        tdm_checked++;
        if (read_conflict && block == ERROR_BLOCK)
            read_conflicts_seen++;

        // parity injection turns one data block into an error block
        if (mode == MODE_DATA && block == ERROR_BLOCK && inject_pending[egress] > 0) begin
            inject_pending[egress]--;
            inject_seen[egress]++;
            connection_last_round[bank][source_slot] = -1;
            note($sformatf("injected parity error seen on egress %0d slot %0d", egress, slot));
            return;
        end

        if (!tdm_matches(mode, expected, block)) begin
            age = block_kind(block) == KIND_TDM ? cycles_since_sent(field_bank(block), block) : -1;
            fail($sformatf("egress %0d slot %0d, tdm from bank %0d slot %0d sub-bank %0d: expected %s%s, got %s%s",
                           egress, slot, bank, source_slot, owner_sub_bank(entry),
                           mode == MODE_ERROR ? "error block" : describe_block(expected),
                           mode == MODE_EITHER ? " or error block" : "", describe_block(block),
                           age >= 0 ? $sformatf(" sent %0d cycles ago (latency %0d, expected %0d)", age, age - 1,
                                                cycle - source_cycle - 1) : ""));
            connection_last_round[bank][source_slot] = -1;
            return;
        end
        if (alarm_only)
            pin_alarm_release(bank, source_cycle, block == expected);

        if (block != expected || mode == MODE_ERROR) begin
            connection_last_round[bank][source_slot] = -1;
            return;
        end

        // every block of a connection once and in order, with a latency that changes only on a move
        round = history_round[bank][history_index(source_cycle)];
        latency = cycle - 1 - source_cycle;
        if (connection_last_round[bank][source_slot] >= 0 && round != connection_last_round[bank][source_slot] + 1
            && !(connection_removed_round[bank][source_slot] == connection_last_round[bank][source_slot] + 1
                 && connection_added_round[bank][source_slot] == round))
            fail($sformatf("tdm connection from bank %0d slot %0d delivered round %0d after round %0d", bank,
                           source_slot, round, connection_last_round[bank][source_slot]));
        if (connection_last_round[bank][source_slot] < 0 && connection_added_round[bank][source_slot] >= 0
            && connection_blocks[bank][source_slot] == 0 && round != connection_added_round[bank][source_slot])
            fail($sformatf("added tdm connection from bank %0d slot %0d starts with round %0d, expected %0d", bank,
                           source_slot, round, connection_added_round[bank][source_slot]));
        if (connection_latency[bank][source_slot] >= 0 && latency != connection_latency[bank][source_slot]) begin
            connection_changes[bank][source_slot]++;
            note($sformatf("tdm connection from bank %0d slot %0d moved to egress %0d slot %0d, latency %0d to %0d",
                           bank, source_slot, egress, slot, connection_latency[bank][source_slot], latency));
        end
        if (latency != 14 + position - slot_position[source_slot] + 8)
            fail($sformatf("tdm latency of bank %0d slot %0d is %0d", bank, source_slot, latency));
        connection_latency[bank][source_slot] = latency;
        connection_last_round[bank][source_slot] = round;
        connection_blocks[bank][source_slot]++;
    endfunction

    // packet streams
    function automatic void frame_missing(int bank, int client, int frame);
        int expectation;
        expectation = plan_expect[bank][client][frame];
        frame_outcome[bank][client][frame] = OUTCOME_MISSING;
        if (expectation == EXPECT_INTACT || expectation == EXPECT_TRUNCATED)
            fail($sformatf("frame %0d of bank %0d client %0d (%0d blocks) was lost", frame, bank, client,
                           plan_length[bank][client][frame]));
    endfunction

    function automatic void start_frame(int egress, int bank, logic [65:0] block);
        int client;
        int frame;
        int queue;
        client = field_client(block);
        frame = field_sequence(block);
        if (field_bank(block) != bank || client >= CLIENTS || frame >= plan_next[bank][client]) begin
            fail($sformatf("egress %0d stream of bank %0d starts an unknown frame: %s", egress, bank,
                           describe_block(block)));
            return;
        end
        if (block != packet_block(bank, client, frame, 0, plan_length[bank][client][frame]))
            fail($sformatf("egress %0d: start block of frame %0d of bank %0d client %0d corrupted", egress, frame, bank,
                           client));
        if (client_egress[bank][client] != egress)
            fail($sformatf("frame %0d of bank %0d client %0d left on egress %0d, expected %0d", frame, bank, client,
                           egress, client_egress[bank][client]));
        if (frame < client_next_expected[bank][client]) begin
            fail($sformatf("frame %0d of bank %0d client %0d repeated or out of order (next %0d)", frame, bank,
                           client, client_next_expected[bank][client]));
            return;
        end
        for (int skipped = client_next_expected[bank][client]; skipped < frame; skipped++)
            frame_missing(bank, client, skipped);
        client_next_expected[bank][client] = frame + 1;

        // store and forward, order of completion within a queue
        queue = client_queue[bank][client];
        if (plan_expect[bank][client][frame] == EXPECT_INTACT) begin
            if (frame_end_cycle[bank][client][frame] < 0)
                fail($sformatf("frame %0d of bank %0d client %0d leaves before its last block arrived", frame, bank,
                               client));
            else if (frame_end_cycle[bank][client][frame] < queue_last_end[bank][queue])
                fail($sformatf("frame %0d of bank %0d client %0d completed at cycle %0d leaves after a frame of its queue completed at cycle %0d",
                               frame, bank, client, frame_end_cycle[bank][client][frame], queue_last_end[bank][queue]));
            else
                queue_last_end[bank][queue] = frame_end_cycle[bank][client][frame];
        end
        check_priority(egress, bank, client, frame);

        // a frame that arrived whole after the last frame of its stream left whole, or the first since the core
        // reset, was chosen after its stream had run out, so that its blocks 0 to 8 were read before it left.
        // After an error block the rest of that frame may still be read, and nothing is known.
        stream_held[egress][bank] = stream_last_end[egress][bank] == -1
                                    || (stream_last_end[egress][bank] >= 0
                                        && frame_end_cycle[bank][client][frame] > stream_last_end[egress][bank]);
        stream_in_frame[egress][bank] = 1'b1;
        stream_client[egress][bank] = client;
        stream_frame[egress][bank] = frame;
        stream_index[egress][bank] = 1;
        frame_outcome[bank][client][frame] = OUTCOME_DELIVERING;
        window_client_blocks[bank][client] += window_state == 2;
    endfunction

    // no complete frame of a higher class of the stream may wait behind this one. A stream chooses its next frame
    // once it has read the frame before, whose last block may then wait in its ring behind 19 others, so a higher
    // class frame that completes meanwhile is also allowed the rounds that the stream's slots take to empty a
    // full ring.
    function automatic void check_priority(int egress, int bank, int client, int frame);
        int waiting;
        int slots;
        int slack;
        slots = 0;
        for (int slot = 0; slot < slot_limit; slot++)
            if (hw_owner[active_set][egress][slot] == owner_packet(bank))
                slots++;
        slack = PRIORITY_SLACK + (slots > 0 ? POSITIONS * ((RING_ENTRIES + slots - 1) / slots) : 0);
        for (int other = 0; other < client_limit; other++) begin
            if (client_egress[bank][other] != egress || client_queue[bank][other] >= client_queue[bank][client])
                continue;
            waiting = client_next_expected[bank][other];
            if (waiting >= plan_next[bank][other] || plan_expect[bank][other][waiting] != EXPECT_INTACT)
                continue;
            if (frame_end_cycle[bank][other][waiting] >= 0
                && frame_end_cycle[bank][other][waiting] + slack < cycle - EAST_DELAY)
                fail($sformatf("egress %0d starts frame %0d of bank %0d client %0d (queue %0d) while frame %0d of client %0d (queue %0d) has been complete since cycle %0d",
                               egress, frame, bank, client, client_queue[bank][client], waiting, other,
                               client_queue[bank][other], frame_end_cycle[bank][other][waiting]));
        end
    endfunction

    function automatic void end_frame_error(int egress, int bank);
        int client;
        int frame;
        int index;
        int expectation;
        int cut;
        client = stream_client[egress][bank];
        frame = stream_frame[egress][bank];
        index = stream_index[egress][bank];
        expectation = plan_expect[bank][client][frame];
        stream_in_frame[egress][bank] = 1'b0;
        stream_last_end[egress][bank] = -2;
        frame_error_index[bank][client][frame] = index;
        if (stream_allow_underrun[egress][bank] && expectation == EXPECT_INTACT) begin
            if (stream_held[egress][bank] && index < 9)
                fail($sformatf("egress %0d: frame %0d of bank %0d client %0d, held after its stream ran out, underran at block %0d",
                               egress, frame, bank, client, index));
            frame_outcome[bank][client][frame] = OUTCOME_UNDERRUN;
            frames_underrun++;
            return;
        end
        frame_outcome[bank][client][frame] = OUTCOME_TRUNCATED;
        frames_truncated++;
        if (expectation == EXPECT_INTACT || expectation == EXPECT_MISSING || expectation == EXPECT_RUNT)
            fail($sformatf("egress %0d: frame %0d of bank %0d client %0d (%0d blocks) ends in an error block at block %0d",
                           egress, frame, bank, client, plan_length[bank][client][frame], index));
        else if (index < 9)
            fail($sformatf("egress %0d: aborted frame %0d of bank %0d client %0d delivered with only %0d blocks",
                           egress, frame, bank, client, index + 1));

        // a start block cuts a frame after its last whole cell, whose second block is then the error block
        cut = plan_cut[bank][client][frame];
        if (expectation == EXPECT_TRUNCATED && cut != 0 && index != cut - 1 - cut % 2)
            fail($sformatf("egress %0d: frame %0d of bank %0d client %0d cut after %0d blocks ends in an error block at block %0d, expected %0d",
                           egress, frame, bank, client, cut, index, cut - 1 - cut % 2));
    endfunction

    function automatic void packet_observe(int egress, int bank, int slot, logic [65:0] block);
        int kind;
        int client;
        int frame;
        int length;
        logic [65:0] expected;
        kind = block_kind(block);
        if (!stream_in_frame[egress][bank]) begin
            if (kind == KIND_IDLE)
                return;
            if (kind == KIND_START) begin
                start_frame(egress, bank, block);
                return;
            end
            if (kind == KIND_ERROR && inject_pending[egress] > 0) begin
                inject_pending[egress]--;
                inject_seen[egress]++;
                return;
            end
            fail($sformatf("egress %0d packet slot %0d of bank %0d shows %s between frames", egress, slot, bank,
                           describe_block(block)));
            return;
        end
        client = stream_client[egress][bank];
        frame = stream_frame[egress][bank];
        length = plan_length[bank][client][frame];
        expected = packet_block(bank, client, frame, stream_index[egress][bank], length);
        if (block == expected) begin
            window_client_blocks[bank][client] += window_state == 2;
            stream_index[egress][bank]++;
            if (stream_index[egress][bank] == length) begin
                stream_in_frame[egress][bank] = 1'b0;
                stream_last_end[egress][bank] = cycle;
                frame_outcome[bank][client][frame] = OUTCOME_INTACT;
                frames_intact++;
                if (plan_expect[bank][client][frame] != EXPECT_INTACT
                    && plan_expect[bank][client][frame] != EXPECT_MAY_ABORT)
                    fail($sformatf("egress %0d: frame %0d of bank %0d client %0d delivered whole, an abort was expected",
                                   egress, frame, bank, client));
            end
            return;
        end
        if (kind == KIND_ERROR) begin
            end_frame_error(egress, bank);
            return;
        end
        fail($sformatf("egress %0d slot %0d: frame %0d of bank %0d client %0d block %0d expected %s, got %s", egress,
                       slot, frame, bank, client, stream_index[egress][bank], describe_block(expected),
                       describe_block(block)));
        frame_outcome[bank][client][frame] = OUTCOME_CORRUPT;
        stream_in_frame[egress][bank] = 1'b0;
        stream_last_end[egress][bank] = -2;
        if (kind == KIND_START)
            start_frame(egress, bank, block);
    endfunction

    // a table switch shows first on the east word of position 0 of the first read round on the new set
    function automatic bit set_matches(int set, logic [131:0] data [EGRESSES]);
        logic [65:0] expected;
        logic [65:0] block;
        int source_cycle;
        int mode;
        bit read_conflict;
        bit alarm_only;
        for (int egress = 0; egress < egress_limit; egress++)
            for (int lane = 0; lane < 2; lane++) begin
                block = lane == 0 ? data[egress][65:0] : data[egress][131:66];
                case (entry_type(hw_owner[set][egress][lane]))
                    1: begin
                        mode = tdm_expectation(set, egress, lane, 0, lane, expected, source_cycle, read_conflict,
                                               alarm_only);
                        if (!tdm_matches(mode, expected, block))
                            return 1'b0;
                    end
                    2: ;
                    default: if (block != IDLE_BLOCK)
                        return 1'b0;
                endcase
            end
        return 1'b1;
    endfunction

    function automatic bit source_read(int set, int bank, int slot);
        int unsigned entry;
        entry = hw_map[set][bank][slot];
        if (entry_type(entry) != 1)
            return 1'b0;
        for (int egress = 0; egress < egress_limit; egress++)
            for (int reader = 0; reader < slot_limit; reader++)
                if (hw_owner[set][egress][reader] == owner_tdm(bank, slot, map_sub_bank(entry)))
                    return 1'b1;
        return 1'b0;
    endfunction

    // tdm connections that end or begin at a switch, by the round of the first block written on the new set
    function automatic void mark_connection_changes(int round);
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++) begin
                if (source_read(set_old, bank, slot) && !source_read(set_new, bank, slot))
                    connection_removed_round[bank][slot] = round;
                if (!source_read(set_old, bank, slot) && source_read(set_new, bank, slot))
                    connection_added_round[bank][slot] = round;
            end
    endfunction

    function automatic void resolve_switch(int round, logic [131:0] data [EGRESSES]);
        bit old_matches;
        bit new_matches;
        old_matches = set_matches(set_old, data);
        new_matches = set_matches(set_new, data);
        if (new_matches && !old_matches) begin
            switch_seen = 1'b1;
            switch_pending = 1'b0;
            switch_read_round = round;
            switch_seen_cycle = cycle;
            mark_connection_changes(round - 1);
            note($sformatf("table set %s in use from read round %0d, %0d cycles after the request",
                           set_new == 0 ? "A" : "B", round, cycle - switch_request_cycle));
            for (int bank = 0; bank < bank_limit; bank++)
                for (int client = 0; client < client_limit; client++)
                    client_hold[bank][client] = 1'b0;
        end else if (!new_matches && !old_matches) begin
            fail($sformatf("east round %0d matches neither table set during a switch", round));
        end
    endfunction

    function automatic void east_round_start();
        if (window_state == 2) begin
            window_rounds++;
            window_blocks += window_round_blocks;
            if (window_rounds == window_rounds_wanted) begin
                window_state = 3;
                window_end_ns = $realtime;
            end
        end
        if (window_state == 1) begin
            window_state = 2;
            window_start_ns = $realtime;
            for (int egress = 0; egress < egress_limit; egress++)
                window_egress_blocks[egress] = 0;
            for (int bank = 0; bank < bank_limit; bank++)
                for (int client = 0; client < client_limit; client++)
                    window_client_blocks[bank][client] = 0;
        end
        window_round_blocks = 0;
    endfunction

    // after a core reset the east words may keep their valid bits up to from_cycle, in an unbroken
    // run, and must then show none until the counter runs again
    function automatic void start_east_quiet(int from_cycle, string cause);
        east_quiet_cause = cause;
        east_quiet_start = cycle;
        east_quiet_from = from_cycle;
        east_quiet_words = 0;
        for (int egress = 0; egress < egress_limit; egress++)
            east_cleared[egress] = 1'b0;
        east_quiet = 1'b1;
        east_running = 1'b0;
    endfunction

    function automatic void end_east_quiet();
        if (east_quiet_words > 1)
            note($sformatf("%0d east words with valid bits after the %s in cycle %0d", east_quiet_words,
                           east_quiet_cause, east_quiet_start));
        east_quiet = 1'b0;
    endfunction

    function automatic void monitor_east();
        logic [131:0] data [EGRESSES];
        logic [1:0] valid [EGRESSES];
        logic [4:0] slot [EGRESSES];
        logic marker [EGRESSES];
        logic [65:0] block;
        bit any_valid;
        int source;
        int position;
        int round;
        int set;
        int slot_number;
        int unsigned entry;
        any_valid = 1'b0;
        for (int egress = 0; egress < egress_limit; egress++) begin
            data[egress] = egress_data[egress];
            valid[egress] = egress_valid[egress];
            slot[egress] = egress_slot[egress];
            marker[egress] = egress_marker[egress];
            if (valid[egress] != 2'b00)
                any_valid = 1'b1;
        end
        if (cycle >= trace_first && cycle <= trace_last)
            for (int egress = 0; egress < egress_limit; egress++)
                note($sformatf("east %0d valid %b slot %0d marker %0d: %s | %s", egress, valid[egress], slot[egress],
                               marker[egress], describe_block(data[egress][65:0]),
                               describe_block(data[egress][131:66])));
        if (!east_armed)
            return;
        if (east_quiet) begin
            for (int egress = 0; egress < egress_limit; egress++) begin
                if (valid[egress] == 2'b00) begin
                    east_cleared[egress] = 1'b1;
                    continue;
                end
                if (cycle < east_quiet_from && !east_cleared[egress])
                    continue;
                east_quiet_words++;
                if (east_quiet_words == 1 && east_cleared[egress])
                    fail($sformatf("egress %0d shows valid %b %0d cycles after the %s in cycle %0d, past a word without valid bits and before the round counter runs again",
                                   egress, valid[egress], cycle - east_quiet_start, east_quiet_cause, east_quiet_start));
                else if (east_quiet_words == 1)
                    fail($sformatf("egress %0d still shows valid %b %0d cycles after the %s in cycle %0d",
                                   egress, valid[egress], cycle - east_quiet_start, east_quiet_cause, east_quiet_start));
            end
            east_running = 1'b0;
            return;
        end
        if (!east_running) begin
            if (!any_valid)
                return;
            east_running = 1'b1;
            east_start_cycle = cycle;
            note("east calendar running");
        end

        // egress calendar
        source = history_index(cycle - EAST_DELAY);
        position = history_position[0][source];
        round = history_round[0][source];
        if (position < 0) begin
            fail("east calendar running before instance 0 sent a word");
            return;
        end
        // a wrong slot or marker field is reported and the blocks are still checked
        for (int egress = 0; egress < egress_limit; egress++) begin
            if (valid[egress] != position_valid[position]) begin
                east_valid_failures++;
                if (east_valid_failures <= 4)
                    fail($sformatf("egress %0d calendar: valid %b, expected %b (position %0d)", egress, valid[egress],
                                   position_valid[position], position));
                return;
            end
            if (slot[egress] != position_slot[position][4:0] || marker[egress] != (position == 0)) begin
                east_calendar_failures++;
                if (east_calendar_failures <= 4)
                    fail($sformatf("egress %0d calendar: slot %0d marker %0d, expected %0d %0d (position %0d)", egress,
                                   slot[egress], marker[egress], position_slot[position], position == 0, position));
            end
        end
        if (position == 0) begin
            if (switch_pending)
                resolve_switch(round, data);
            east_round_start();
        end

        // blocks
        set = read_set(round);
        for (int egress = 0; egress < egress_limit; egress++)
            for (int lane = 0; lane < 2; lane++) begin
                if (lane == 1 && position_valid[position] != 2'b11)
                    continue;
                block = lane == 0 ? data[egress][65:0] : data[egress][131:66];
                slot_number = position_slot[position] + lane;
                entry = hw_owner[set][egress][slot_number];
                if (block != IDLE_BLOCK) begin
                    east_nonidle[egress]++;
                    if (window_state == 2) begin
                        window_round_blocks++;
                        window_egress_blocks[egress]++;
                    end
                end
                if (block == ERROR_BLOCK)
                    east_errors[egress]++;
                case (entry_type(entry))
                    1: check_tdm(set, egress, slot_number, position, lane, block);
                    2: packet_observe(egress, owner_bank(entry), slot_number, block);
                    default: if (block != IDLE_BLOCK)
                        fail($sformatf("unused egress %0d slot %0d shows %s", egress, slot_number,
                                       describe_block(block)));
                endcase
            end
    endfunction

    // all frames accounted for at the end
    function automatic void check_frames_final();
        int outcome;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                for (int frame = 0; frame < plan_next[bank][client]; frame++) begin
                    outcome = frame_outcome[bank][client][frame];
                    if (outcome == OUTCOME_DELIVERING)
                        fail($sformatf("frame %0d of bank %0d client %0d still leaving at the end", frame, bank,
                                       client));
                    if (outcome == OUTCOME_NONE) begin
                        if (client_active[bank][client] && client_sequence[bank][client] == frame)
                            fail($sformatf("frame %0d of bank %0d client %0d still arriving at the end", frame, bank,
                                           client));
                        else
                            frame_missing(bank, client, frame);
                    end
                    if (plan_expect[bank][client][frame] == EXPECT_TRUNCATED
                        && frame_outcome[bank][client][frame] != OUTCOME_TRUNCATED)
                        fail($sformatf("frame %0d of bank %0d client %0d should have ended in an error block",
                                       frame, bank, client));
                end
    endfunction
