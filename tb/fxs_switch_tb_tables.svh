    // staged tables, written to the inactive set before a switch
    bit stage_connected [BANKS][SLOTS];

    function automatic void clear_stage();
        for (int bank = 0; bank < bank_limit; bank++) begin
            for (int slot = 0; slot < slot_limit; slot++) begin
                stage_map[bank][slot] = 0;
                stage_connected[bank][slot] = 1'b0;
            end
            for (int client = 0; client < client_limit; client++)
                stage_quota[bank][client] = 96;
        end
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++)
                stage_owner[egress][slot] = 0;
    endfunction

    // both tdm slots of a word take different sub-banks, single ones alternate
    function automatic void stage_tdm(int bank, logic [19:0] slots);
        int next_sub;
        next_sub = 0;
        for (int slot = 0; slot < slot_limit; slot++) begin
            if (!slots[slot])
                continue;
            if (slot_lane[slot] == 1 && slots[slot - 1]) begin
                stage_map[bank][slot] = map_tdm(1 - map_sub_bank(stage_map[bank][slot - 1]));
            end else if (slot_lane[slot] == 0 && position_valid[slot_position[slot]] == 2'b11 && slots[slot + 1]) begin
                stage_map[bank][slot] = map_tdm(0);
            end else begin
                stage_map[bank][slot] = map_tdm(next_sub);
                next_sub = 1 - next_sub;
            end
        end
    endfunction

    function automatic void stage_client(int bank, logic [19:0] slots, int client, int egress, int class_number);
        for (int slot = 0; slot < slot_limit; slot++)
            if (slots[slot])
                stage_map[bank][slot] = map_packet(client, egress, class_number);
    endfunction

    function automatic void stage_stream(int egress, logic [19:0] slots, int bank);
        for (int slot = 0; slot < slot_limit; slot++)
            if (slots[slot])
                stage_owner[egress][slot] = owner_packet(bank);
    endfunction

    function automatic bit stage_read_taken(int position, int bank, int sub_bank);
        int unsigned entry;
        for (int egress = 0; egress < egress_limit; egress++)
            for (int lane = 0; lane < 2; lane++) begin
                if (lane == 1 && position_valid[position] != 2'b11)
                    continue;
                entry = stage_owner[egress][position_slot[position] + lane];
                if (entry_type(entry) == 1 && owner_bank(entry) == bank && owner_sub_bank(entry) == sub_bank)
                    return 1'b1;
            end
        return 1'b0;
    endfunction

    // connect up to count unconnected tdm slots of a bank to free slots of an egress, keeping two
    // reads of one position off one sub-bank, with offset spreading the latencies
    function automatic int connect_tdm(int bank, int egress, int count, int offset);
        int placed;
        int slot;
        int sub_bank;
        placed = 0;
        for (int source = 0; source < slot_limit && placed < count; source++) begin
            if (entry_type(stage_map[bank][source]) != 1 || stage_connected[bank][source])
                continue;
            sub_bank = map_sub_bank(stage_map[bank][source]);
            for (int step = 0; step < slot_limit; step++) begin
                slot = (source + offset + step) % SLOTS;
                if (stage_owner[egress][slot] != 0 || stage_read_taken(slot_position[slot], bank, sub_bank))
                    continue;
                stage_owner[egress][slot] = owner_tdm(bank, source, sub_bank);
                stage_connected[bank][source] = 1'b1;
                placed++;
                break;
            end
        end
        if (placed != count)
            fail($sformatf("bench tables: placed %0d of %0d tdm slots of bank %0d on egress %0d", placed, count, bank,
                           egress));
        return placed;
    endfunction

    // unused by intent (type 3)
    function automatic void stage_unused(int egress, logic [19:0] slots);
        for (int slot = 0; slot < slot_limit; slot++)
            if (slots[slot])
                stage_owner[egress][slot] = 3;
    endfunction

    function automatic logic [19:0] slot_set(int first, int last, int step);
        logic [19:0] slots;
        slots = '0;
        for (int slot = first; slot <= last; slot += step)
            slots[slot] = 1'b1;
        return slots;
    endfunction

    function automatic int client_slots(int bank, int client);
        int count;
        count = 0;
        for (int slot = 0; slot < slot_limit; slot++)
            if (entry_type(stage_map[bank][slot]) == 2 && map_client(stage_map[bank][slot]) == client)
                count++;
        return count;
    endfunction

    // the provisioning rules of the specification, on the staged tables
    function automatic int check_provisioning(bit must_hold);
        int broken;
        int reads [BANKS][2];
        int writes [BANKS][2];
        int stream_slots [BANKS];
        int bank_packet_slots [BANKS];
        int client_demand [BANKS][EGRESSES];
        int egress_supply [BANKS][EGRESSES];
        int long_quota [BANKS];
        int unsigned entry;
        int unsigned partner;
        broken = 0;
        for (int bank = 0; bank < bank_limit; bank++) begin
            reads[bank][0] = 0;
            reads[bank][1] = 0;
            writes[bank][0] = 0;
            writes[bank][1] = 0;
            stream_slots[bank] = 0;
            bank_packet_slots[bank] = 0;
            long_quota[bank] = 0;
            for (int egress = 0; egress < egress_limit; egress++) begin
                client_demand[bank][egress] = 0;
                egress_supply[bank][egress] = 0;
            end
        end

        // rule 1 and the write count per sub-bank
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++) begin
                entry = stage_map[bank][slot];
                if (entry_type(entry) == 1) begin
                    writes[bank][map_sub_bank(entry)]++;
                    if (slot_lane[slot] == 1) begin
                        partner = stage_map[bank][slot - 1];
                        if (entry_type(partner) == 1 && map_sub_bank(partner) == map_sub_bank(entry)) begin
                            writes[bank][map_sub_bank(entry)]--;
                            broken++;
                            note($sformatf("rule 1 broken: bank %0d slots %0d and %0d write one sub-bank", bank,
                                           slot - 1, slot));
                        end
                    end
                end
                if (entry_type(entry) == 2) begin
                    bank_packet_slots[bank]++;
                    client_demand[bank][map_egress(entry)]++;
                end
            end

        // rule 2 and the read count per sub-bank
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++) begin
                entry = stage_owner[egress][slot];
                if (entry_type(entry) == 2) begin
                    stream_slots[owner_bank(entry)]++;
                    egress_supply[owner_bank(entry)][egress]++;
                end
                if (entry_type(entry) != 1)
                    continue;
                reads[owner_bank(entry)][owner_sub_bank(entry)]++;
                for (int other = 0; other < 2 * egress + slot_lane[slot]; other++) begin
                    if (other % 2 == 1 && position_valid[slot_position[slot]] != 2'b11)
                        continue;
                    partner = stage_owner[other / 2][position_slot[slot_position[slot]] + other % 2];
                    if (entry_type(partner) == 1 && owner_bank(partner) == owner_bank(entry)
                        && owner_sub_bank(partner) == owner_sub_bank(entry)) begin
                        broken++;
                        note($sformatf("rule 2 broken: egress %0d slot %0d meets another read of bank %0d sub-bank %0d",
                                       egress, slot, owner_bank(entry), owner_sub_bank(entry)));
                    end
                end
            end

        // rules 3 to 6 per bank
        for (int bank = 0; bank < bank_limit; bank++) begin
            for (int sub_bank = 0; sub_bank < 2; sub_bank++) begin
                if (reads[bank][sub_bank] + (stream_slots[bank] + 1) / 2 + 2 > 14) begin
                    broken++;
                    note($sformatf("rule 3 broken: bank %0d sub-bank %0d has %0d + %0d + 2 reads", bank, sub_bank,
                                   reads[bank][sub_bank], (stream_slots[bank] + 1) / 2));
                end
                if (POSITIONS - writes[bank][sub_bank] < (bank_packet_slots[bank] + 1) / 2 + 2) begin
                    broken++;
                    note($sformatf("rule 4 broken: bank %0d sub-bank %0d has %0d positions free of tdm writes", bank,
                                   sub_bank, POSITIONS - writes[bank][sub_bank]));
                end
            end
            for (int egress = 0; egress < egress_limit; egress++)
                if (egress_supply[bank][egress] < client_demand[bank][egress]) begin
                    broken++;
                    note($sformatf("rule 5 broken: egress %0d has %0d slots for the %0d slots of bank %0d", egress,
                                   egress_supply[bank][egress], client_demand[bank][egress], bank));
                end
            for (int client = 0; client < client_limit; client++)
                if (client_slots(bank, client) > 0) begin
                    if (stage_quota[bank][client] > 96)
                        broken++;
                    if (stage_quota[bank][client] >= 96)
                        long_quota[bank] += stage_quota[bank][client];
                end
            if (long_quota[bank] > 192) begin
                broken++;
                note($sformatf("rule 6 broken: bank %0d quotas of clients that may hold a longest frame sum to %0d",
                               bank, long_quota[bank]));
            end
            note($sformatf("bank %0d: tdm writes %0d+%0d, reads %0d+%0d, packet slots %0d in, %0d out", bank,
                           writes[bank][0], writes[bank][1], reads[bank][0], reads[bank][1], bank_packet_slots[bank],
                           stream_slots[bank]));
        end
        if (must_hold && broken != 0)
            fail($sformatf("bench tables break %0d provisioning rules", broken));
        return broken;
    endfunction
