    function automatic logic [19:0] slot_list(int a, int b = -1, int c = -1, int d = -1, int e = -1, int f = -1,
                                              int g = -1, int h = -1, int i = -1, int j = -1, int k = -1, int l = -1);
        logic [19:0] slots;
        int list [12];
        slots = '0;
        list = '{a, b, c, d, e, f, g, h, i, j, k, l};
        for (int index = 0; index < 12; index++)
            if (list[index] >= 0)
                slots[list[index]] = 1'b1;
        return slots;
    endfunction

    // workload tables, all 80 slots in both directions
    //
    // bank 0 has tdm on the ten even slots, one per word, five on each sub-bank. Clients 0 (slots 1
    // to 9) and 1 (slots 11 to 19) both go to egress 1 class 0 and share a queue. Rule 3 gives
    // 5 + 5 + 2 = 12 reads per sub-bank, and rule 4 leaves 9 positions free of tdm writes against 5 + 2.
    // bank 1 is all packet, client 2 on the even slots to egress 2 and client 3 on the odd slots to
    // egress 3, so two egresses draw 20 blocks a round on one bank. Rule 3 gives 0 + 10 + 2 = 12.
    // bank 2 has 12 tdm slots in six words (6 + 6), client 4 on 4 slots to egress 0 class 0, and
    // clients 5 and 6 on 2 slots each to egress 0 class 2 (one queue, quota 48, frames up to 95
    // blocks). Rule 3 gives 6 + 4 + 2 = 12, rule 4 leaves 8 >= 6, and the quotas sum to 192.
    // bank 3 has 16 tdm slots (8 + 8) and clients 7 (egress 1 class 2) and 8 (egress 0 class 3) on
    // 2 slots each with a quota of 48. Rule 3 gives 8 + 2 + 2 = 12, and rule 4 leaves 6 >= 4.
    // a stream lags its clients by about one longest frame, and the small quotas on 2-slot clients
    // keep that lag, and with it the warm-up and the drain, to 48 rounds.
    // each stream has exactly the slots of its clients (rule 5), the placement keeps two reads of one
    // position off one sub-bank (rule 2), and check_provisioning repeats all six rules at run time.
    function automatic void workload_tables();
        clear_stage();
        stage_tdm(0, slot_set(0, 18, 2));
        stage_client(0, slot_set(1, 9, 2), 0, 1, 0);
        stage_client(0, slot_set(11, 19, 2), 1, 1, 0);

        stage_client(1, slot_set(0, 18, 2), 2, 2, 1);
        stage_client(1, slot_set(1, 19, 2), 3, 3, 0);

        stage_tdm(2, slot_list(0, 1, 3, 4, 6, 7, 10, 11, 13, 14, 16, 17));
        stage_client(2, slot_list(2, 8, 15, 19), 4, 0, 0);
        stage_client(2, slot_list(5, 12), 5, 0, 2);
        stage_client(2, slot_list(9, 18), 6, 0, 2);
        stage_quota[2][5] = 48;
        stage_quota[2][6] = 48;

        stage_tdm(3, ~slot_list(2, 9, 12, 19));
        stage_client(3, slot_list(2, 12), 7, 1, 2);
        stage_client(3, slot_list(9, 19), 8, 0, 3);
        stage_quota[3][7] = 48;
        stage_quota[3][8] = 48;

        stage_stream(0, slot_list(1, 3, 6, 9, 11, 14, 16, 19), 2);
        stage_stream(0, slot_list(5, 12), 3);
        stage_stream(1, slot_set(0, 18, 2), 0);
        stage_stream(1, slot_list(9, 19), 3);
        stage_stream(2, slot_set(1, 19, 2), 1);
        stage_stream(3, slot_set(0, 18, 2), 1);

        void'(connect_tdm(0, 1, 8, 6));
        void'(connect_tdm(2, 0, 10, 3));
        void'(connect_tdm(3, 2, 10, 11));
        void'(connect_tdm(0, 3, 2, 0));
        void'(connect_tdm(2, 3, 2, 12));
        void'(connect_tdm(3, 3, 6, 11));
    endfunction

    // every bank has 16 tdm slots (8 + 8) and two clients of 2 slots, both to egress 0 class 1.
    // Egress 0 has 4 tdm slots and 4 packet slots naming each bank, and egresses 1 to 3 are all tdm.
    // Rule 3 gives 8 + 2 + 2 = 12, rule 4 leaves 6 >= 2 + 2, and the two quotas of 96 sum to 192.
    function automatic void merge_tables();
        logic [19:0] packet_slots [BANKS];
        int found;
        int next_bank;
        clear_stage();
        packet_slots[0] = slot_list(2, 5, 12, 19);
        packet_slots[1] = slot_list(8, 9, 15, 18);
        packet_slots[2] = slot_list(1, 8, 11, 18);
        packet_slots[3] = slot_list(4, 9, 15, 17);
        for (int bank = 0; bank < bank_limit; bank++) begin
            stage_tdm(bank, ~packet_slots[bank]);
            found = 0;
            for (int slot = 0; slot < slot_limit; slot++)
                if (packet_slots[bank][slot]) begin
                    stage_map[bank][slot] = map_packet(found % 2, 0, 1);
                    found++;
                end
        end
        next_bank = 0;
        for (int slot = 0; slot < slot_limit; slot++)
            if (!slot_list(0, 7, 13, 16)[slot]) begin
                stage_owner[0][slot] = owner_packet(next_bank);
                next_bank = (next_bank + 1) % BANKS;
            end
        void'(connect_tdm(0, 0, 1, 14));
        void'(connect_tdm(1, 0, 1, 1));
        void'(connect_tdm(2, 0, 1, 3));
        void'(connect_tdm(3, 0, 1, 1));
        void'(connect_tdm(0, 1, 15, 8));
        void'(connect_tdm(1, 1, 5, 15));
        void'(connect_tdm(1, 2, 10, 1));
        void'(connect_tdm(2, 2, 10, 8));
        void'(connect_tdm(2, 3, 5, 7));
        void'(connect_tdm(3, 3, 15, 15));
    endfunction

    task automatic report_window(input string figure, input longint blocks, input longint per_round);
        if (window_rounds == 0) begin
            $display("FIGURE %s 0", figure);
            fail($sformatf("%s: no round measured", figure));
            return;
        end
        $display("FIGURE %s %0d", figure, blocks / window_rounds);
        note($sformatf("%s: %0d blocks in %0d rounds (%.3f a round), window %.1f to %.1f ns", figure, blocks,
                       window_rounds, real'(blocks) / window_rounds, window_start_ns, window_end_ns));
        if (blocks < per_round * window_rounds)
            fail($sformatf("%s: %0d blocks in %0d rounds, at least %0d a round expected", figure, blocks,
                           window_rounds, per_round));
    endtask

    // the fixed workload, then the random full loads, which give the sustained slots
    task automatic test_workload();
        bring_up();
        workload_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_all_clients(130);
        wait_rounds(60);
        start_window(60);
        wait_window();
        report_window("workload_slots", window_blocks, 80);
        for (int egress = 0; egress < egress_limit; egress++)
            note($sformatf("egress %0d: %0d non-idle blocks in the window", egress, window_egress_blocks[egress]));
        final_checks(1'b1);
        reset_after_load("workload");
        run_full_loads();
    endtask

    // eight clients send aligned back-to-back 1,518-byte frames into egress 0
    task automatic test_egress_merge();
        bring_up();
        merge_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < 2; client++)
                for (int frame = 0; frame < 2; frame++)
                    void'(plan_frame(bank, client, 191, 0, 0, EXPECT_INTACT));
        wait_rounds(100);
        start_window(60);
        wait_window();
        report_window("merge_slots", window_blocks, 80);
        final_checks(1'b1);
    endtask

    // bank 2 feeds egress 2 alone with two clients of 10 slots, class 0 and class 1, sending 64-byte
    // frames back to back. Rule 3 gives 0 + 10 + 2 = 12, and rule 4 leaves 14 >= 12.
    // bank 1 has 14 tdm slots, one per word (7 + 7), and clients 0 and 1 of 3 slots each on the
    // second slots of the two-slot words, both to egress 0 class 0. Rule 3 gives 7 + 3 + 2 = 12, and
    // rule 4 leaves 7 >= 5.
    // bank 0 sends to egress 1 on slot 0 of table set B alone, a stream of one slot a round, whose
    // deadline list holds at most that slot and which reads nothing without it.
    function automatic void line_rate_tables();
        clear_stage();
        stage_client(2, slot_set(0, 18, 2), 0, 2, 0);
        stage_client(2, slot_set(1, 19, 2), 1, 2, 1);
        stage_stream(2, slot_set(0, 19, 1), 2);

        stage_tdm(1, slot_list(0, 2, 3, 5, 6, 8, 9, 10, 12, 13, 15, 16) | slot_list(18, 19));
        stage_client(1, slot_list(1, 7, 14), 0, 0, 0);
        stage_client(1, slot_list(4, 11, 17), 1, 0, 0);
        stage_stream(0, slot_list(3, 6, 10, 13, 16, 19), 1);
        void'(connect_tdm(1, 0, 14, 2));

        stage_client(0, slot_list(0), 0, 1, 0);
        stage_stream(1, slot_list(0), 0);
    endfunction

    task automatic test_line_rate();
        bring_up();
        line_rate_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        for (int client = 0; client < 2; client++) begin
            for (int frame = 0; frame < 100; frame++)
                void'(plan_frame(2, client, 10, 0, 0, EXPECT_INTACT));
            for (int frame = 0; frame < 2; frame++)
                void'(plan_frame(1, client, 191, 0, 0, EXPECT_INTACT));
        end
        for (int frame = 0; frame < 3; frame++)
            void'(plan_frame(0, 0, 10, 0, 0, EXPECT_INTACT));
        wait_rounds(20);
        start_window(60);
        wait_window();
        report_window("line_rate_blocks", window_egress_blocks[2], 20);
        note($sformatf("class 0 %0d and class 1 %0d blocks in the window", window_client_blocks[2][0],
                       window_client_blocks[2][1]));
        if (window_client_blocks[2][1] < 10 * window_rounds - 20)
            fail($sformatf("class 1 got %0d blocks in %0d rounds at line rate", window_client_blocks[2][1],
                           window_rounds));
        final_checks(1'b1);
    endtask

    function automatic void swap_owners(int egress, int first, int second);
        int unsigned entry;
        entry = stage_owner[egress][first];
        stage_owner[egress][first] = stage_owner[egress][second];
        stage_owner[egress][second] = entry;
    endfunction

    // banks 2 and 3 each have four clients in one queue of their own egress, clients 0 and 1 on 6
    // slots and clients 2 and 3 on 4. Bank 2 has client 2 on four adjacent slots, whose cells follow
    // each other in consecutive cycles. Bank 0 has 6 tdm slots (3 + 3) and client 4 on the other 14
    // slots to egress 1. The first tables give the three streams no slot, so that their queues fill.
    // The second give banks 2 and 3 all 20 slots of their egress (rule 3 gives 0 + 10 + 2 = 12) and
    // bank 0 14 slots of egress 1 (3 + 7 + 2 = 12).
    // bank 1 writes one tdm slot in every position, to sub-bank 0 in positions 0 to 6 and to sub-bank
    // 1 in positions 7 to 13, so that a lower cell can finish only at the turn of either half. Rule 4
    // leaves 7 >= 3 + 2 positions free of tdm writes. Client 0 fills the upper half for egress 1,
    // which opens with the drain (rule 3 gives 1 + 6 + 2 = 9), and client 1 goes through lower cells
    // to egress 0. Slots 12 and 13 land on neighbouring rows of sub-bank 1 in consecutive cycles,
    // and egress 0 reads slot 12.
    localparam int FILL_FIRST = 2;
    localparam int FILL_LAST = 3;

    function automatic void buffer_tables(bit drain_open);
        clear_stage();
        stage_client(3, slot_list(0, 3, 6, 10, 13, 16), 0, 3, 0);
        stage_client(3, slot_list(1, 4, 7, 11, 14, 17), 1, 3, 0);
        stage_client(3, slot_list(2, 8, 15, 19), 2, 3, 0);
        stage_client(3, slot_list(5, 9, 12, 18), 3, 3, 0);
        stage_client(2, slot_list(0, 6, 10, 13, 16, 18), 0, 2, 0);
        stage_client(2, slot_list(1, 7, 11, 14, 17, 19), 1, 2, 0);
        stage_client(2, slot_set(2, 5, 1), 2, 2, 0);
        stage_client(2, slot_list(8, 9, 12, 15), 3, 2, 0);
        stage_tdm(0, slot_set(0, 5, 1));
        stage_client(0, slot_set(6, 19, 1), 4, 1, 0);
        void'(connect_tdm(0, 0, 6, 0));
        for (int position = 0; position < POSITIONS; position++)
            stage_map[1][position_slot[position]] = map_tdm(position < 7 ? 0 : 1);
        stage_client(1, slot_list(1, 4, 7), 0, 1, 0);
        stage_client(1, slot_list(11, 14, 17), 1, 0, 0);
        stage_owner[0][12] = owner_tdm(1, 12, 1);
        stage_stream(0, slot_set(13, 18, 1), 1);
        if (drain_open) begin
            stage_stream(3, slot_set(0, 19, 1), 3);
            stage_stream(2, slot_set(0, 19, 1), 2);
            stage_stream(1, slot_set(6, 19, 1), 0);
            stage_stream(1, slot_set(0, 5, 1), 1);

            // position 0 trades its sources, so that the switch shows on the east edge
            swap_owners(0, 0, 1);
        end else begin
            stage_unused(3, slot_set(0, 19, 1));
            stage_unused(2, slot_set(0, 19, 1));
            stage_unused(1, slot_set(0, 19, 1));

            // egress 3 reads bank 1 slot 15 (sub-bank 1) in the first slot of position 2
            stage_owner[3][3] = owner_tdm(1, 15, 1);
        end
    endfunction

    task automatic expect_bank_cells(input int bank, input int in_use, input string step);
        reg_expect(bank_register(bank, BANK_CELLS_IN_USE), in_use, 32'hFF,
                   $sformatf("bank %0d CELLS_IN_USE %s", bank, step));
        reg_expect(bank_register(bank, BANK_STATUS), (216 - in_use) << 8, 32'hFF00,
                   $sformatf("bank %0d BANK_STATUS %s", bank, step));
    endtask

    task automatic expect_cells(input int in_use, input string step);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            expect_bank_cells(bank, in_use, step);
    endtask

    task automatic expect_fill_counter(input int offset, input int value, input string name);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            reg_expect(bank_register(bank, offset), value, 32'hFFFFFFFF, $sformatf("bank %0d %s", bank, name));
    endtask

    task automatic wait_generators(input int limit);
        int waited;
        waited = 0;
        while (!traffic_idle() && waited < limit) begin
            wait_cycles(POSITIONS);
            waited += POSITIONS;
        end
        if (!traffic_idle())
            fail("frames still arriving");
        wait_rounds(4);
    endtask

    task automatic test_buffer_full();
        bring_up();
        buffer_tables(1'b0);
        register_clients();
        switch_tables(1'b0);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            reg_write(bank_register(bank, BANK_INTERRUPT_ENABLE), 32'h14);

        // fill to one free cell with 96 + 96 + 12 + 11 cells, after a runt between stray blocks
        wait_round_start();
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++) begin
            void'(plan_frame(bank, 2, 7, 4, 0, EXPECT_RUNT));
            plan_stray[bank][2][0] = 1'b1;
            void'(plan_frame(bank, 0, 191, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 1, 191, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 2, 23, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 2, 21, 0, 0, EXPECT_INTACT));
        end

        // a fresh bank takes its upper cells in order, so the cut frame ends with both blocks in cell
        // 255, the last upper row, and its abort marks the second of them
        void'(plan_frame(0, 4, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(0, 4, 70, 0, 64, EXPECT_TRUNCATED));
        void'(plan_frame(0, 4, 20, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 0, 64, 0, 0, EXPECT_INTACT));
        wait_generators(3000);
        expect_cells(215, "with one cell free");
        expect_bank_cells(1, 96 + 32, "with the upper half held");
        expect_fill_counter(BANK_FRAMES_APPENDED, 4, "FRAMES_APPENDED after the fill");
        expect_fill_counter(BANK_RUNTS, 1, "RUNTS after the fill");
        expect_bank_cells(0, 96 + 32 + 10, "with the upper half taken");
        reg_expect(bank_register(0, BANK_FRAMES_APPENDED), 3, 32'hFFFFFFFF, "bank 0 FRAMES_APPENDED after the fill");
        reg_expect(bank_register(0, BANK_FRAMES_ABORTED), 1, 32'hFFFFFFFF, "bank 0 FRAMES_ABORTED after the fill");

        // frames that get one cell and find no second are freed
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            void'(plan_frame(bank, 3, 30, 0, 0, EXPECT_MISSING));
        wait_generators(500);
        expect_cells(215, "after a frame found no second cell");
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++) begin
            void'(plan_frame(bank, 3, 12, 0, 0, EXPECT_MISSING));
            void'(plan_frame(bank, 0, 191, 0, 0, EXPECT_MISSING));
        end

        // bank 1 client 1 fills one and a half lower cells a round, and the tdm writes leave room to
        // finish two
        for (int frame = 0; frame < 10; frame++)
            void'(plan_frame(1, 1, 20, 0, 0, EXPECT_INTACT));
        wait_generators(2000);
        expect_cells(215, "after two more aborts");
        expect_fill_counter(BANK_FRAMES_ABORTED, 3, "FRAMES_ABORTED while full");
        expect_fill_counter(BANK_INTERRUPT_STATUS, 32'h14, "INTERRUPT_STATUS");
        reg_expect(REG_INTERRUPT_SUMMARY, 32'h0C, 32'h3F, "INTERRUPT_SUMMARY");
        expect_irq(1'b1);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            reg_write(bank_register(bank, BANK_INTERRUPT_STATUS), 32'h14);
        expect_fill_counter(BANK_INTERRUPT_STATUS, 32'h0, "INTERRUPT_STATUS after clear");
        expect_irq(1'b0);

        // open the drain, then a runt and a restarted frame go into the queue while it is being read
        buffer_tables(1'b1);
        switch_tables(1'b0);
        wait_rounds(5);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++) begin
            void'(plan_frame(bank, 3, 6, 0, 0, EXPECT_RUNT));
            void'(plan_frame(bank, 3, 40, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 2, 40, 0, 24, EXPECT_TRUNCATED));
            void'(plan_frame(bank, 2, 20, 0, 0, EXPECT_INTACT));
        end
        drain(8000);
        expect_cells(0, "after the drain");
        expect_bank_cells(0, 0, "after the drain");

        // full recovery, then a quota abort and an oversize frame
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++) begin
            void'(plan_frame(bank, 0, 191, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 1, 191, 0, 0, EXPECT_INTACT));
        end
        wait_generators(3000);
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            stage_quota[bank][2] = 20;
        program_quotas();
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++) begin
            void'(plan_frame(bank, 2, 60, 0, 0, EXPECT_TRUNCATED));
            void'(plan_frame(bank, 2, 30, 0, 0, EXPECT_INTACT));
            void'(plan_frame(bank, 3, 200, 0, 0, EXPECT_TRUNCATED));
            void'(plan_frame(bank, 3, 15, 0, 0, EXPECT_INTACT));
        end
        final_checks(1'b1);
        expect_fill_counter(BANK_FRAMES_ABORTED, 6, "FRAMES_ABORTED at the end");
        expect_fill_counter(BANK_RUNTS, 2, "RUNTS at the end");
        for (int bank = FILL_FIRST; bank <= FILL_LAST; bank++)
            reg_expect(quota_register(bank, 2), 20, 32'hFF, $sformatf("bank %0d CLIENT_QUOTA[2]", bank));
    endtask

    // in the old tables bank 0 has 10 tdm slots to egress 0, bank 1 4 tdm slots and clients 0 (egress
    // 2 class 0) and 1 (class 1) on 4 slots each, bank 2 9 tdm slots to egress 1 (slot 18 unused
    // there), and bank 3 4 tdm slots and client 0 on 6 slots to egress 3. Rule 3 gives at most
    // 2 + 4 + 2 = 8. Client 2 of bank 1 has a quota of 24, so that rule 6 sums 96 + 96 once it has a
    // slot. In the new tables egress 0 slot 0 swaps source with a slot of another position (moved,
    // and position 0 shows the switch), bank 2 slot 12 is removed and slot 18 added, egress 3 swaps a
    // tdm slot with a packet slot, and slot 19 of bank 1 moves from client 0, inside a frame, to a
    // new client 2.
    function automatic void switch_old_tables();
        clear_stage();
        stage_tdm(0, slot_set(0, 9, 1));
        void'(connect_tdm(0, 0, 10, 0));
        stage_tdm(1, slot_list(0, 1, 3, 4));
        stage_client(1, slot_list(2, 8, 15, 19), 0, 2, 0);
        stage_client(1, slot_list(5, 9, 12, 18), 1, 2, 1);
        stage_quota[1][2] = 24;
        stage_stream(2, slot_list(1, 4, 7, 10, 13, 16, 18, 19), 1);
        void'(connect_tdm(1, 2, 4, 1));
        stage_tdm(2, slot_set(0, 7, 1) | slot_list(12));
        stage_unused(1, slot_list(18));
        void'(connect_tdm(2, 1, 9, 12));
        stage_tdm(3, slot_set(0, 3, 1));
        stage_client(3, slot_set(10, 15, 1), 0, 3, 0);
        stage_stream(3, slot_set(1, 11, 2), 3);
        void'(connect_tdm(3, 3, 4, 16));
    endfunction

    // egress 0 slot 0 swaps with the first slot of another position whose source uses the same
    // sub-bank, which keeps two reads of one position apart
    function automatic void switch_new_tables();
        int sub_bank;
        int partner;
        int tdm_slot;
        int packet_slot;
        switch_old_tables();
        partner = 2;
        while (entry_type(stage_owner[0][partner]) != 1 || slot_position[partner] == 0
               || owner_sub_bank(stage_owner[0][partner]) != owner_sub_bank(stage_owner[0][0]))
            partner++;
        swap_owners(0, 0, partner);

        sub_bank = map_sub_bank(stage_map[2][12]);
        for (int slot = 0; slot < slot_limit; slot++)
            if (stage_owner[1][slot] == owner_tdm(2, 12, sub_bank))
                stage_owner[1][slot] = 3;
        stage_map[2][12] = 0;
        stage_map[2][18] = map_tdm(sub_bank);
        stage_owner[1][18] = owner_tdm(2, 18, sub_bank);

        tdm_slot = 0;
        while (entry_type(stage_owner[3][tdm_slot]) != 1)
            tdm_slot++;
        packet_slot = 1;
        while (entry_type(stage_owner[3][packet_slot]) != 2 || slot_position[packet_slot] == slot_position[tdm_slot])
            packet_slot++;
        swap_owners(3, tdm_slot, packet_slot);

        stage_map[1][19] = map_packet(2, 2, 2);
    endfunction

    task automatic test_calendar_switch();
        logic [31:0] value;
        bit refused;
        int second_start;
        int write_start;
        int moved [3];
        bring_up();
        switch_new_tables();
        register_clients();
        switch_old_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_all_clients(60);
        void'(plan_frame(3, 0, 191, 0, 0, EXPECT_INTACT));
        wait_rounds(30);

        // write the new set while the old one carries traffic, then switch inside a long frame of client 0
        switch_new_tables();
        void'(check_provisioning(1'b1));
        program_set(1 - active_set);
        wait_generators(4000);
        void'(plan_frame(1, 0, 120, 0, 0, EXPECT_TRUNCATED));
        void'(plan_frame(1, 0, 40, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 1, 120, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 2, 24, 0, 0, EXPECT_INTACT));
        void'(plan_frame(3, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(3, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 1, 30, 0, 0, EXPECT_INTACT));
        wait_rounds(10);

        // the request is timed to reach the core early in a round, so that the pending switch lasts
        // about 25 cycles and the access after it lands inside that window
        while (ingress_position[0] != 10)
            @(negedge west_clk);
        request_switch();
        second_start = cycle;
        apb_transfer(1'b1, REG_CALENDAR_CONTROL, 32'h1, value, refused);
        complete_switch();

        // the controller switched EAST_DELAY cycles before the east edge showed it, and a request
        // reaches the core at least BRIDGE_DELAY cycles after its access starts
        if (second_start + BRIDGE_DELAY < switch_seen_cycle - EAST_DELAY)
            note("second switch request reached the core inside the pending switch");
        else
            fail($sformatf("second switch request started at cycle %0d, too late for the switch at cycle %0d",
                           second_start, switch_seen_cycle - EAST_DELAY));
        wait_rounds(3);
        reg_expect(REG_CALENDAR_STATUS, {28'd0, active_set[0], 1'b0, active_set[0], 1'b1}, 32'hF,
                   "CALENDAR_STATUS after a second request");
        reg_write_refused(owner_register(active_set, 0, 5), 32'h0);
        reg_expect(owner_register(active_set, 0, 5), hw_owner[active_set][0][5], 32'hFFFFFFFF, "OWNER entry in use");
        reg_write_refused(slot_map_register(active_set, 2, 3), 32'h0);
        reg_expect(slot_map_register(active_set, 2, 3), hw_map[active_set][2][3], 32'hFFFFFFFF,
                   "SLOT_MAP entry in use");
        wait_rounds(60);

        // back to the old tables, with a write to the set in use while the switch is pending
        switch_old_tables();
        void'(check_provisioning(1'b1));
        program_set(1 - active_set);
        while (ingress_position[0] != 10)
            @(negedge west_clk);
        request_switch();
        write_start = cycle;
        apb_transfer(1'b1, slot_map_register(set_old, 1, 19), hw_map[set_old][1][19], value, refused);
        complete_switch();
        if (write_start + BRIDGE_DELAY < switch_seen_cycle - EAST_DELAY - 2) begin
            if (!refused)
                fail("table write taken while a switch was pending");
            else
                note("table write reached the core inside the pending switch and was refused");
        end else if (write_start > switch_seen_cycle - EAST_DELAY + 2) begin
            if (refused)
                fail("write to the set no longer in use refused after the switch");
        end else begin
            note("table write met the end of the pending switch, outcome not judged");
        end
        wait_rounds(20);
        final_checks(1'b1);

        // unchanged connections kept their latency, moved ones changed it once at each switch
        moved[0] = owner_slot(hw_owner[1 - active_set][0][0]);
        moved[1] = owner_slot(hw_owner[active_set][0][0]);
        for (int slot = 0; slot < slot_limit; slot++)
            if (entry_type(hw_owner[active_set][3][slot]) == 1
                && hw_owner[active_set][3][slot] != hw_owner[1 - active_set][3][slot])
                moved[2] = owner_slot(hw_owner[active_set][3][slot]);
        for (int bank = 0; bank < bank_limit; bank++)
            for (int slot = 0; slot < slot_limit; slot++) begin
                if (connection_blocks[bank][slot] == 0)
                    continue;
                if (bank == 0 && (slot == moved[0] || slot == moved[1]) || bank == 3 && slot == moved[2]) begin
                    if (connection_changes[bank][slot] != 2)
                        fail($sformatf("moved tdm connection of bank %0d slot %0d changed latency %0d times", bank,
                                       slot, connection_changes[bank][slot]));
                end else if (connection_changes[bank][slot] != 0) begin
                    fail($sformatf("unchanged tdm connection of bank %0d slot %0d changed latency %0d times", bank,
                                   slot, connection_changes[bank][slot]));
                end
            end
        if (connection_added_round[2][18] < 0 || connection_removed_round[2][12] < 0)
            fail("added or removed connection not seen");
        if (connection_blocks[2][18] < 20)
            fail($sformatf("added tdm connection carried %0d blocks", connection_blocks[2][18]));
    endtask

    task automatic test_core_reset();
        logic [31:0] value;
        bit slave_error;
        int waits;
        int reset_cycle;
        bring_up();
        reset_tables();
        stall_tables();
        register_clients();
        switch_tables(1'b0);
        wait_round_start();
        for (int client = 0; client < client_limit; client++)
            if (client_slots(1, client) > 0)
                plan_rounds(1, client, longest_frame(1, client), 100);
        void'(plan_frame(2, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(2, 0, 64, 0, 0, EXPECT_INTACT));
        void'(plan_frame(2, 0, 40, 0, 0, EXPECT_INTACT));
        wait_rounds(56);
        expect_bank_cells(2, 96 + 32, "with its cell queue stalled");

        // a core write in flight when the core reset comes may end either way, but it must end
        fork
            begin
                apb_transfer(1'b1, bank_register(2, BANK_INTERRUPT_ENABLE), 32'h15, value, slave_error);
                note($sformatf("write in flight at the core reset ended %s", slave_error ? "with pslverr" : "normally"));
            end
            begin
                @(negedge apb_clk);
                @(negedge apb_clk);
                #(0.25 * apb_period_ns);
                reset_n = 1'b0;
                reset_cycle = cycle;
                start_east_quiet(cycle + 12, "core reset");
                forget_in_flight();
            end
        join

        // during the reset
        reg_poll(REG_PLL_STATUS, 32'h3, 32'h3, 50, "PLL_STATUS in core reset");
        apb_transfer(1'b0, bank_register(0, BANK_STATUS), 32'd0, value, slave_error);
        waits = apb_last_waits;
        if (!slave_error)
            fail("core register read during the core reset was served");
        if (waits > 4)
            fail($sformatf("core register read during the core reset waited %0d cycles", waits));
        reg_write_refused(slot_map_register(1, 0, 0), 32'h5);
        reg_expect(REG_IDENTITY, IDENTITY_VALUE, 32'hFFFFFFFF, "IDENTITY in core reset");
        wait_cycles(300);

        // first cycle after the reset, then the first cycle after the apb side sees the core again
        @(negedge apb_clk);
        reset_n = 1'b1;
        end_east_quiet();
        reg_expect(REG_IDENTITY, IDENTITY_VALUE, 32'hFFFFFFFF, "IDENTITY after the core reset");
        value = 32'h2;
        while (value[1])
            reg_read(REG_PLL_STATUS, value);
        if (!value[0])
            fail("PLL lock lost over a core reset");
        reg_expect(slot_map_register(1, 0, 0), 0, 32'hFFFFFFFF, "SLOT_MAP_B[0] after the core reset");
        reg_write(quota_register(0, 19), 32'd50);
        reg_expect(quota_register(0, 19), 50, 32'hFF, "CLIENT_QUOTA written after the core reset");
        reg_write(quota_register(0, 19), 32'd96);
        reg_expect(quota_register(1, 3), 96, 32'hFF, "CLIENT_QUOTA after the core reset");
        reg_expect(owner_register(1, 2, 7), 0, 32'hFFFFFFFF, "OWNER_B after the core reset");
        reg_expect(bank_register(2, BANK_INTERRUPT_ENABLE), 0, 32'h1F, "INTERRUPT_ENABLE after the core reset");
        reg_expect(bank_register(1, BANK_FRAMES_APPENDED), 0, 32'hFFFFFFFF, "FRAMES_APPENDED after the core reset");
        reg_poll(REG_CALENDAR_STATUS, 32'hF, 32'h1, 200, "CALENDAR_STATUS after the core reset");
        note($sformatf("core reset from cycle %0d, east calendar back at cycle %0d", reset_cycle, east_start_cycle));

        // addresses in a bank's window with no register
        reg_read_refused(bank_register(3, BANK_SLOT_MAP_A + 4 * SLOTS));
        reg_read_refused(bank_register(3, BANK_SLOT_MAP_B + 4 * SLOTS));
        reg_read_refused(bank_register(3, BANK_CLIENT_QUOTA + 4 * CLIENTS));
        reg_read_refused(bank_register(3, BANK_INTERRUPT_ENABLE + 4));
        reg_read_refused(bank_register(3, BANK_CELLS_IN_USE + 4));

        // provision again and carry on, with a client of bank 2 sending to egress 3
        count_from_cycle = cycle;
        reset_tables();
        stage_client(2, slot_list(1, 4), 0, 3, 0);
        stage_stream(3, slot_list(5, 8), 2);
        register_clients();
        switch_tables(1'b1);
        for (int frame = 0; frame < 2; frame++)
            void'(plan_frame(2, 0, 20, 0, 0, EXPECT_INTACT));
        wait_rounds(40);
        final_checks(1'b1);

        // short resets, one and two cycles long from just after a rising edge, then at random phases
        short_core_reset(core_period(), 0.010);
        short_core_reset(2.0 * core_period(), 0.010);
        for (int pulse = 0; pulse < 4; pulse++)
            short_core_reset(pulse % 2 == 0 ? 0.300 : 0.050, random_phase(core_period()));

        // traffic after the last of them
        count_from_cycle = cycle;
        short_reset_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_short_reset_frames();
        wait_rounds(10);
        final_checks(1'b1);
        held_queue_step();
    endtask

    function automatic real core_period();
        return ref_period_ns / 7.0;
    endfunction

    // a time inside a clock period, at least 10 ps from either edge
    function automatic real random_phase(real period_ns);
        int unsigned span;
        real phase;
        span = int'(period_ns * 1000.0) - 20;
        phase = real'(10 + random_next() % span) / 1000.0;
        if (phase > period_ns / 2.0 - 0.010 && phase < period_ns / 2.0 + 0.010)
            phase += 0.020;
        return phase;
    endfunction

    // bank 0 has 8 tdm slots (4 + 4), two read by each egress, and bank 1 four clients of 2 slots,
    // client e sending to egress e. Rule 3 gives at most 4 + 4 + 2 = 10 reads, rule 4 leaves
    // 14 >= 4 + 2 positions, and the quotas of 48 sum to 192.
    function automatic void short_reset_tables();
        clear_stage();
        stage_tdm(0, slot_list(0, 1, 3, 4, 10, 11, 16, 17));
        for (int egress = 0; egress < egress_limit; egress++)
            void'(connect_tdm(0, egress, 2, 0));
        for (int client = 0; client < 4; client++) begin
            stage_client(1, slot_list(2 * client, 2 * client + 10), client, client, 0);
            stage_quota[1][client] = 48;
        end
        stage_stream(0, slot_list(5, 13), 1);
        stage_stream(1, slot_list(8, 18), 1);
        stage_stream(2, slot_list(2, 15), 1);
        stage_stream(3, slot_list(7, 19), 1);
    endfunction

    function automatic void plan_short_reset_frames();
        for (int client = 0; client < 4; client++)
            for (int frame = 0; frame < 3; frame++)
                void'(plan_frame(1, client, 10 + 2 * frame, 0, 0, EXPECT_INTACT));
    endfunction

    // the generators drop their frames and plans, so that the next tables start clean
    function automatic void abandon_frames();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                client_active[bank][client] = 1'b0;
                client_wait[bank][client] = 0;
                plan_count[bank][client] = plan_next[bank][client];
            end
    endfunction

    // reset_n low for width_ns from phase_ns after a rising core clock edge, in traffic on every egress.
    // The shim sends no marker from the reset on, so that the counter stays stopped while the core is read.
    task automatic short_core_reset(input real width_ns, input real phase_ns);
        logic [31:0] status;
        logic [31:0] words;
        logic [31:0] blocks;
        int start;
        string name;
        name = $sformatf("core reset of %0d ps at %0d ps after a rising edge", int'(width_ns * 1000.0),
                         int'(phase_ns * 1000.0));
        short_reset_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_short_reset_frames();
        wait_rounds(12);

        // the east words may keep their valid bits over the first three core edges after the assertion
        @(posedge west_clk);
        #(phase_ns);
        reset_n = 1'b0;
        ingress_no_marker = 1'b1;
        start = cycle;
        start_east_quiet(cycle + (west_clk ? 2 : 1) + 3, name);
        #(width_ns);
        reset_n = 1'b1;
        forget_in_flight();
        abandon_frames();

        // forty cycles on, the core shows its reset
        wait_cycles(40);
        reg_read(REG_CALENDAR_STATUS, status);
        reg_read(bank_register(0, BANK_WORDS_RECEIVED), words);
        reg_read(REG_BLOCKS_SENT, blocks);
        if (status[0] || words != 0 || blocks != 0) begin
            fail($sformatf("%s in cycle %0d did not reset the core: CALENDAR_STATUS 0x%08h, bank 0 WORDS_RECEIVED %0d, BLOCKS_SENT[0] %0d",
                           name, start, status, words, blocks));

            // a long reset, so that the next case starts clean
            reset_n = 1'b0;
            wait_cycles(16);
            reset_n = 1'b1;
            reg_poll(REG_PLL_STATUS, 32'h2, 32'h0, 50, "PLL_STATUS after the long reset");
        end
        reg_expect(owner_register(1, 0, 0), 0, 32'hFFFFFFFF, {"OWNER_B[0][0] after the ", name});

        ingress_no_marker = 1'b0;
        end_east_quiet();
        reg_poll(REG_CALENDAR_STATUS, 32'h1, 32'h1, 200, {"CALENDAR_STATUS.running after the ", name});
        note($sformatf("%s in cycle %0d, counter running again", name, start));
    endtask

    // bank 2 writes a tdm slot to sub-bank 0 in every position, so that no lower cell can be written,
    // and client 0 on the other slot of the six two-slot words sends to egress 2, which has no slot.
    // Two frames take the 128 upper cells, and the start cell of a third then waits at the head of
    // the cell queue until the core reset.
    function automatic void stall_tables();
        for (int position = 0; position < POSITIONS; position++)
            stage_map[2][position_slot[position]] = map_tdm(0);
        stage_client(2, slot_list(1, 4, 7, 11, 14, 17), 0, 2, 0);
    endfunction

    // bank 0 writes a tdm slot to sub-bank 0 in every position and has client 0 on the other slot of
    // the six two-slot words, to egress 1. Egress 2 reads bank 0 slot 0 in position 0, and slot 2 once
    // egress 1 opens, so that the switch shows. Open, rule 3 gives 1 + 10 + 2 = 13. Rule 4 is broken
    // on purpose, since no lower cell can be written.
    function automatic void held_queue_tables(bit open);
        clear_stage();
        for (int position = 0; position < POSITIONS; position++)
            stage_map[0][position_slot[position]] = map_tdm(0);
        stage_client(0, slot_list(1, 4, 7, 11, 14, 17), 0, 1, 0);
        stage_owner[2][0] = owner_tdm(0, open ? 2 : 0, 0);
        if (open)
            stage_stream(1, slot_set(0, 19, 1), 0);
        else
            stage_unused(1, slot_set(0, 19, 1));
    endfunction

    // after a core reset, a runt and two frames take the 128 upper cells while egress 1 is closed, and
    // the eight cells of a 16-block frame then fill the cell queue, which must hold them whole until
    // egress 1 opens and frees upper cells. The runt's four cells make the queue's write place come to
    // rest on its first store entry, 132 cells after the reset.
    task automatic held_queue_step();
        reset_after_load("short core resets");
        held_queue_tables(1'b0);
        register_clients();
        switch_tables(1'b0);
        wait_round_start();
        void'(plan_frame(0, 0, 8, 0, 0, EXPECT_RUNT));
        void'(plan_frame(0, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(0, 0, 64, 0, 0, EXPECT_INTACT));
        void'(plan_frame(0, 0, 16, 0, 0, EXPECT_INTACT));
        wait_generators(1000);
        expect_bank_cells(0, 128, "with eight cells held in its cell queue");
        held_queue_tables(1'b1);
        switch_tables(1'b0);
        drain(3000);
        final_checks(1'b1);
    endtask

    // bank 0 is all tdm to egress 0 (10 + 10, 12 reads), and bank 1 has two clients of 2 slots to
    // egress 1 (rule 3 gives 0 + 2 + 2, rule 6 96 + 96). The tables are small, so that a run can
    // provision them again after a reset, and on the 10 ns apb clock, quickly.
    function automatic void reset_tables();
        clear_stage();
        stage_tdm(0, slot_set(0, 19, 1));
        void'(connect_tdm(0, 0, 20, 5));
        stage_client(1, slot_list(3, 12), 0, 1, 0);
        stage_client(1, slot_list(7, 16), 1, 1, 1);
        stage_stream(1, slot_list(2, 6, 13, 17), 1);
    endfunction

    localparam logic [31:0] PLL_CONTROL_HELD = 32'h00020307;
    localparam logic [31:0] PLL_CONTROL_STOPPED = 32'h00020207;
    localparam logic [31:0] PLL_CONTROL_RUNNING = 32'h00000207;

    task automatic apb_reset_pulse(input real width_ns, input real phase_ns);
        @(posedge apb_clk);
        #(phase_ns);
        apb_reset_n = 1'b0;
        #(width_ns);
        apb_reset_n = 1'b1;
        repeat (3) @(negedge apb_clk);
    endtask

    // short apb resets at random phases return a PLL held in reset to its reset value. The core
    // loses its clock and its lock, so the east words are judged as in a core reset.
    task automatic apb_resets_unlocked();
        real width;
        real phase;
        for (int pulse = 0; pulse < 4; pulse++) begin
            width = pulse % 2 == 0 ? 1.0 : 5.0;
            phase = random_phase(apb_period_ns);
            reg_write(REG_PLL_CONTROL, PLL_CONTROL_HELD);
            if (pulse == 0) begin
                start_east_quiet(cycle + 12, "PLL reset");
                forget_in_flight();
            end
            reg_expect(REG_PLL_CONTROL, PLL_CONTROL_HELD, 32'hFFFFFFFF, "PLL_CONTROL with the PLL held in reset");
            apb_reset_pulse(width, phase);
            reg_expect(REG_PLL_CONTROL, PLL_CONTROL_RESET, 32'hFFFFFFFF,
                       $sformatf("PLL_CONTROL after an apb reset of %0.0f ns at %0.2f ns after a rising apb_clk edge",
                                 width, phase));
        end

        // bandwidth 2, and the PLL locks again
        reg_write(REG_PLL_CONTROL, PLL_CONTROL_STOPPED);
        reg_write(REG_PLL_CONTROL, PLL_CONTROL_RUNNING);
        end_east_quiet();
        reg_poll(REG_PLL_STATUS, 32'h3, 32'h1, 400, "PLL_STATUS after the PLL restarts");
        reg_poll(REG_CALENDAR_STATUS, 32'h1, 32'h1, 200, "CALENDAR_STATUS.running after the PLL restarts");
        count_from_cycle = cycle;
    endtask

    // apb resets alone in traffic leave the configuration of the locked PLL as it is
    task automatic apb_resets_locked();
        int cycles;
        real phase;
        string name;
        for (int pulse = 0; pulse < 4; pulse++) begin
            cycles = pulse == 0 ? 1 : pulse == 1 ? 6 : 1 + int'(random_next() % 6);
            phase = random_phase(apb_period_ns);
            name = $sformatf("apb reset %0d apb_clk periods long at %0.2f ns after a rising edge", cycles, phase);
            apb_reset_pulse(cycles * apb_period_ns, phase);
            reg_expect(REG_PLL_STATUS, 32'h1, 32'h3, {"PLL_STATUS after an ", name});
            reg_expect(REG_PLL_CONTROL, PLL_CONTROL_RUNNING, 32'hFFFFFFFF, {"PLL_CONTROL after an ", name});
            wait_rounds(2);
        end
    endtask

    task automatic test_apb_reset();
        logic [31:0] value;
        bit slave_error;
        bring_up();
        apb_resets_unlocked();
        reset_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_all_clients(110);
        wait_rounds(30);

        // the apb reset comes while a core write waits on the bridge
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = bank_register(1, BANK_INTERRUPT_ENABLE);
        apb_pwdata = 32'h1F;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        #(0.3 * apb_period_ns);
        apb_reset_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (40) @(negedge apb_clk);

        // an access in the first cycle after the reset
        apb_reset_n = 1'b1;
        apb_transfer(1'b0, owner_register(active_set, 0, 4), 32'd0, value, slave_error);
        if (slave_error || value !== hw_owner[active_set][0][4])
            fail($sformatf("first access after the apb reset read 0x%08h (pslverr %0d), expected 0x%08h", value,
                           slave_error, hw_owner[active_set][0][4]));
        reg_expect(REG_PLL_CONTROL, PLL_CONTROL_RUNNING, 32'hFFFFFFFF, "PLL_CONTROL after the apb reset");
        reg_expect(REG_PLL_STATUS, 32'h1, 32'h3, "PLL_STATUS after the apb reset");
        reg_write(bank_register(1, BANK_INTERRUPT_ENABLE), 32'h3);
        reg_expect(bank_register(1, BANK_INTERRUPT_ENABLE), 32'h3, 32'h1F, "INTERRUPT_ENABLE after the apb reset");
        reg_write(bank_register(1, BANK_INTERRUPT_ENABLE), 32'h0);
        apb_resets_locked();
        wait_rounds(20);

        // the flow counters are read in the other runs, here each read takes 60 cycles
        drain(20000);
        check_frame_counters();
        if (east_calendar_failures > 0)
            fail($sformatf("%0d east words with a wrong slot or marker field", east_calendar_failures));
        if (east_valid_failures > 0)
            fail($sformatf("%0d east words with wrong valid bits", east_valid_failures));
    endtask

    // bank 0 is all tdm with slots 0 and 1 on one sub-bank (rule 1), and its slots 3 and 6 (both
    // sub-bank 0) are read at position 7 by egress 1 and egress 2 (rule 2). Bank 1 writes 8 tdm slots
    // to sub-bank 0 and feeds egress 3 from client 0 on 6 slots through all 20 egress slots, so
    // sub-bank 0 needs 8 + 10 + 2 = 20 reads a round (rule 3). Bank 2 is all tdm to egress 0, which
    // carries no other error, for the parity injection.
    function automatic void misprovision_tables();
        clear_stage();
        stage_tdm(0, slot_set(2, 19, 1));
        stage_map[0][0] = map_tdm(0);
        stage_map[0][1] = map_tdm(0);
        stage_map[0][3] = map_tdm(0);
        stage_map[0][4] = map_tdm(1);
        stage_map[0][6] = map_tdm(0);
        stage_map[0][7] = map_tdm(1);
        stage_owner[1][10] = owner_tdm(0, 3, 0);
        stage_owner[2][10] = owner_tdm(0, 6, 0);
        stage_connected[0][3] = 1'b1;
        stage_connected[0][6] = 1'b1;
        void'(connect_tdm(0, 1, 10, 11));
        void'(connect_tdm(0, 2, 8, 1));

        for (int position = 0; position < 8; position++)
            stage_map[1][position_slot[position]] = map_tdm(0);
        stage_client(1, slot_list(12, 13, 15, 16, 18, 19), 0, 3, 0);
        stage_stream(3, slot_set(0, 19, 1), 1);
        void'(connect_tdm(1, 2, 8, 8));

        stage_tdm(2, slot_set(0, 19, 1));
        void'(connect_tdm(2, 0, 20, 18));
    endfunction

    task automatic test_misprovision();
        logic [31:0] value;
        longint conflicts;
        bring_up();
        misprovision_tables();
        register_clients();
        if (check_provisioning(1'b0) == 0)
            fail("misprovisioned tables break no rule");
        stream_allow_underrun[3][1] = 1'b1;
        switch_tables(1'b0);
        wait_round_start();
        for (int frame = 0; frame < 3; frame++)
            void'(plan_frame(1, 0, 191, 0, 0, EXPECT_INTACT));
        void'(plan_frame(1, 0, 60, 3, 0, EXPECT_INTACT));
        wait_rounds(30);
        enable_all_interrupts();

        // parity error on egress 0, whose only error block it is
        inject_pending[0] = 1;
        reg_write(REG_PARITY_INJECT, 32'h1);
        wait_rounds(6);
        if (inject_seen[0] != 1)
            fail($sformatf("parity injection on egress 0 gave %0d error blocks", inject_seen[0]));
        reg_expect(REG_PARITY_ERRORS, 1, 32'hFFFFFFFF, "PARITY_ERRORS[0]");
        reg_expect(REG_ERROR_BLOCKS, 1, 32'hFFFFFFFF, "ERROR_BLOCKS[0]");
        reg_expect(REG_EGRESS_INTERRUPT_STATUS, 32'h1, 32'hF, "EGRESS_INTERRUPT_STATUS");
        for (int bank = 0; bank < bank_limit; bank++) begin
            reg_read(bank_register(bank, BANK_INTERRUPT_STATUS), value);
            note($sformatf("bank %0d INTERRUPT_STATUS 0x%02h", bank, value));
        end
        reg_expect(REG_INTERRUPT_SUMMARY, 32'h31, 32'h3F, "INTERRUPT_SUMMARY");
        expect_irq(1'b1);
        reg_write(REG_EGRESS_INTERRUPT_STATUS, 32'h1);
        reg_expect(REG_EGRESS_INTERRUPT_STATUS, 32'h0, 32'hF, "EGRESS_INTERRUPT_STATUS after clear");
        reg_expect(REG_EGRESS_INTERRUPT_ENABLE, 32'hF, 32'hFFFFFFFF,
                   "EGRESS_INTERRUPT_ENABLE after the injection and clear");
        reg_expect(REG_INTERRUPT_SUMMARY, 32'h11, 32'h3F, "INTERRUPT_SUMMARY after clear");

        // conflicts raise their status again every round
        reg_expect(bank_register(0, BANK_INTERRUPT_STATUS), 32'h2, 32'h1F, "bank 0 INTERRUPT_STATUS");
        reg_write(bank_register(0, BANK_INTERRUPT_STATUS), 32'h2);
        wait_rounds(2);
        reg_expect(bank_register(0, BANK_INTERRUPT_STATUS), 32'h2, 32'h1F, "bank 0 INTERRUPT_STATUS raised again");
        wait_generators(6000);
        reg_expect(REG_CONTROLLER_INTERRUPT_STATUS, 32'h3, 32'hF, "controller INTERRUPT_STATUS");
        for (int bank = 0; bank < bank_limit; bank++)
            reg_write(bank_register(bank, BANK_INTERRUPT_ENABLE), 32'h0);
        reg_write(REG_CONTROLLER_INTERRUPT_ENABLE, 32'h0);
        expect_irq(1'b0);
        final_checks(1'b1);

        if (frames_underrun == 0)
            fail("no frame of the overloaded stream underran");
        conflicts = read_conflicts_seen;
        reg_read(REG_TDM_READ_CONFLICTS, value);
        if (longint'(value) < conflicts || longint'(value) > read_conflicts_seen + 4)
            fail($sformatf("TDM_READ_CONFLICTS reads %0d, east edge shows %0d to %0d", value, conflicts,
                           read_conflicts_seen));
    endtask

    // every bank has 6 tdm slots (3 + 3) to its own egress and one client of 2 slots, and bank 1 two
    // more tdm slots. Rule 3 gives at most 4 + 1 + 2 = 7 reads per sub-bank.
    function automatic void alignment_tables();
        clear_stage();
        for (int bank = 0; bank < bank_limit; bank++) begin
            stage_tdm(bank, slot_set(0, 5, 1));
            stage_client(bank, slot_list(10 + bank, 16 + bank / 2), 0, bank, 0);
            stage_stream(bank, slot_list(9 + bank, 15 + bank), bank);
            void'(connect_tdm(bank, bank, 6, 3 * bank));
        end
        stage_tdm(1, slot_set(0, 5, 1) | slot_list(7, 8));
        void'(connect_tdm(1, 1, 2, 1));
    endfunction

    // instances 2 and 3 arrive late, later the marker of instance 1 is missing
    task automatic test_alignment();
        int first;
        int window;
        bring_up();
        alignment_tables();
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        plan_all_clients(100);
        wait_rounds(30);
        enable_all_interrupts();

        hold_bank(2);
        hold_bank(3);
        first = cycle;
        add_alarm_window(2, first - 2, first + 6);
        add_alarm_window(3, first - 2, first + 6);
        ingress_stall[2] = 2;
        ingress_stall[3] = 1;
        wait_rounds(10);
        reg_expect(bank_register(2, BANK_STATUS), 32'h1, 32'h1, "bank 2 alarm");
        reg_expect(bank_register(3, BANK_STATUS), 32'h1, 32'h1, "bank 3 alarm");
        reg_expect(bank_register(0, BANK_STATUS), 32'h0, 32'h1, "bank 0 alarm");
        reg_expect(bank_register(2, BANK_INTERRUPT_STATUS), 32'h1, 32'h1, "bank 2 INTERRUPT_STATUS");
        reg_expect(REG_CONTROLLER_INTERRUPT_STATUS, 32'h8, 32'h8, "controller INTERRUPT_STATUS");
        reg_expect(REG_INTERRUPT_SUMMARY, 32'h1C, 32'h1C, "INTERRUPT_SUMMARY");
        expect_irq(1'b1);

        // back in line, the alarm holds until the realignment
        ingress_skip[2] = 2;
        ingress_skip[3] = 1;
        wait_rounds(3);
        reg_expect(bank_register(2, BANK_STATUS), 32'h1, 32'h1, "bank 2 alarm before the realignment");
        realign(2, 3);

        // missing marker
        hold_bank(1);
        ingress_drop_marker[1] = 1'b1;
        while (ingress_drop_marker[1])
            @(negedge west_clk);
        add_alarm_window(1, cycle - 2, cycle + 6);
        wait_rounds(6);
        reg_expect(bank_register(1, BANK_STATUS), 32'h1, 32'h1, "bank 1 alarm");
        realign(1, 1);

        for (int bank = 0; bank < bank_limit; bank++)
            reg_write(bank_register(bank, BANK_INTERRUPT_STATUS), 32'h1F);
        reg_write(REG_CONTROLLER_INTERRUPT_STATUS, 32'hF);
        expect_irq(1'b0);
        wait_rounds(20);
        final_checks(1'b0);

        // the blocks have placed each realignment on one word
        for (int bank = 1; bank < bank_limit; bank++) begin
            window = alarm_count[bank] - 1;
            if (alarm_release[bank][window] != alarm_end[bank][window])
                fail($sformatf("alarm of bank %0d cleared at no single word, between %0d and %0d", bank,
                               alarm_release[bank][window], alarm_end[bank][window]));
            else
                note($sformatf("alarm of bank %0d cleared from the word of cycle %0d", bank,
                               alarm_release[bank][window]));
        end
        for (int bank = 1; bank < bank_limit; bank++)
            reg_expect_range(bank_register(bank, BANK_CALENDAR_ERRORS), 1, 1000,
                             $sformatf("bank %0d CALENDAR_ERRORS", bank));
        reg_expect(bank_register(0, BANK_CALENDAR_ERRORS), 0, 32'hFFFFFFFF, "bank 0 CALENDAR_ERRORS");
    endtask

    // the core takes the realignment request at some cycle of the write, and the word ten cycles
    // after the next marker of instance 0 clears the alarms. A marker during the write leaves two
    // such words, and the first blocks from between them decide which.
    task automatic realign(input int first_bank, input int last_bank);
        int request;
        int written;
        int earliest;
        int latest;
        request = cycle;
        earliest = marker_from(request) + REALIGN_OFFSET;
        for (int bank = first_bank; bank <= last_bank; bank++)
            close_alarm_window(bank, earliest, NEVER);
        reg_write(REG_CALENDAR_CONTROL, 32'h2);
        written = cycle;
        latest = marker_from(written + 1) + REALIGN_OFFSET;
        for (int bank = first_bank; bank <= last_bank; bank++)
            close_alarm_window(bank, earliest, latest);

        // no block of the window may have left while it was open-ended
        if (written > earliest + EAST_DELAY)
            fail($sformatf("realignment write ended in cycle %0d, after the first blocks of word %0d left", written,
                           earliest));
        for (int bank = first_bank; bank <= last_bank; bank++)
            reg_poll(bank_register(bank, BANK_STATUS), 32'h1, 32'h0, 100, $sformatf("bank %0d alarm cleared", bank));
        for (int bank = first_bank; bank <= last_bank; bank++)
            release_bank(bank);
        note($sformatf("realignment of banks %0d to %0d written in cycles %0d to %0d, alarm read clear in cycle %0d",
                       first_bank, last_bank, request, written, cycle));
    endtask

    // every bank has a client on each slot, client c on slot (c + 5 x bank) mod 20 to egress c / 5,
    // in classes 0 to 3 with the fifth client of an egress beside the fourth in class 3, so that all
    // 16 queues of every bank and all 20 client numbers carry frames. Banks 2 and 3 give the slot of
    // client 19 to tdm, which egress 3 slot 0 reads from bank 2 in even table sets and from bank 3 in
    // odd ones, so that each switch shows at position 0. Each egress gives each bank five slots,
    // shifting the banks of one pattern by 0, 1, 3 and 2 for egresses 0 to 3. The pattern holds words
    // of two, and one bank's five slots are adjacent, so that its entries outrun its reads ahead. A
    // closed egress leaves all its slots unused, so that its queues fill. Open, rule 3 gives at most
    // 1 + 10 + 2 = 13 reads and rule 4 leaves 13 >= 12 positions. Frames are 10 to 13 blocks, so the
    // quotas, capped at 7 cells, sum to 140 (rule 6), which the bench's check of the rules does not see.
    localparam int QUEUE_DEPTH = 4;

    function automatic int queue_owner_bank(int egress, int slot);
        int base;
        case (slot)
            0, 1, 9, 15, 19: base = 0;
            2, 10, 11, 12, 18: base = 1;
            3, 4, 5, 6, 7: base = 2;
            default: base = 3;
        endcase
        return (base + (egress < 2 ? egress : 5 - egress)) % BANKS;
    endfunction

    function automatic int queue_client_slot(int bank, int client);
        return (client + 5 * bank) % SLOTS;
    endfunction

    function automatic void queue_tables(int set_number, int closed);
        int class_number;
        clear_stage();
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                class_number = client % 5 < 3 ? client % 5 : 3;
                if (bank >= 2 && client == 19)
                    stage_map[bank][queue_client_slot(bank, client)] = map_tdm(0);
                else
                    stage_map[bank][queue_client_slot(bank, client)] = map_packet(client, client / 5, class_number);
            end
        for (int egress = 0; egress < egress_limit; egress++)
            for (int slot = 0; slot < slot_limit; slot++)
                stage_owner[egress][slot] = egress == closed ? 0 : owner_packet(queue_owner_bank(egress, slot));
        stage_owner[3][0] = set_number % 2 == 0 ? owner_tdm(2, queue_client_slot(2, 19), 0)
                                                : owner_tdm(3, queue_client_slot(3, 19), 0);
    endfunction

    function automatic bit queue_client_used(int bank, int client);
        return !(bank >= 2 && client == 19);
    endfunction

    // short frames of both parities, so that frames end on either sub-bank
    function automatic void plan_queue_frames(int egress, int count);
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 5 * egress; client < 5 * egress + 5; client++)
                if (queue_client_used(bank, client))
                    for (int frame = 0; frame < count; frame++)
                        void'(plan_frame(bank, client, 10 + (3 * frame + client + bank) % 4, 0, 0, EXPECT_INTACT));
    endfunction

    // every frame planned so far has arrived, and every frame outside the closed egress has left
    function automatic bit queues_settled(int closed);
        if (!traffic_idle())
            return 1'b0;
        for (int egress = 0; egress < egress_limit; egress++)
            for (int bank = 0; bank < bank_limit; bank++)
                if (stream_in_frame[egress][bank])
                    return 1'b0;
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++) begin
                if (client_egress[bank][client] == closed)
                    continue;
                for (int frame = client_next_expected[bank][client]; frame < plan_next[bank][client]; frame++)
                    if (plan_expect[bank][client][frame] == EXPECT_INTACT)
                        return 1'b0;
            end
        return 1'b1;
    endfunction

    // cells of the frames that wait whole in a bank
    function automatic int cells_waiting(int bank);
        int cells;
        cells = 0;
        for (int client = 0; client < client_limit; client++)
            for (int frame = client_next_expected[bank][client]; frame < plan_next[bank][client]; frame++)
                if (frame_end_cycle[bank][client][frame] >= 0)
                    cells += (plan_length[bank][client][frame] + 1) / 2;
        return cells;
    endfunction

    // egress 0 closes last, so that its streams lose slots that they have used. EGRESSES stands for
    // none closed.
    function automatic int queue_closed(int step);
        return step < EGRESSES ? (step + 1) % EGRESSES : EGRESSES;
    endfunction

    // each egress in turn is closed while its clients queue four frames each, then opened while the
    // next one is closed. The clients of the egresses that stay open are inside frames at each switch
    // between two closed egresses. The last switch opens all of them with no frame in reception, since
    // a newly opened egress with four full queues beside frames on the other three underran.
    task automatic test_queue_fill();
        int waited;
        int closed;
        int next_closed;
        bring_up();
        queue_tables(0, queue_closed(0));
        register_clients();
        switch_tables(1'b0);
        wait_round_start();
        for (int step = 0; step < EGRESSES; step++) begin
            closed = queue_closed(step);
            plan_queue_frames(closed, QUEUE_DEPTH);
            waited = 0;
            while (!queues_settled(closed) && waited < 4000) begin
                wait_cycles(POSITIONS);
                waited += POSITIONS;
            end
            if (!queues_settled(closed))
                fail($sformatf("frames for egress %0d did not settle", closed));
            wait_rounds(2);

            // the closed egress's frames wait whole, each in its own cells
            for (int bank = 0; bank < bank_limit; bank++) begin
                reg_expect(bank_register(bank, BANK_CELLS_IN_USE), cells_waiting(bank), 32'hFF,
                           $sformatf("bank %0d CELLS_IN_USE with egress %0d closed", bank, closed));
                reg_expect(bank_register(bank, BANK_REFUSED_READS), 0, 32'hFFFFFFFF,
                           $sformatf("bank %0d REFUSED_READS with egress %0d closed", bank, closed));
            end

            next_closed = queue_closed(step + 1);
            queue_tables(step + 1, next_closed);
            void'(check_provisioning(1'b0));
            program_set(1 - active_set);
            for (int egress = 0; egress < egress_limit; egress++)
                if (egress != closed && egress != next_closed && next_closed < EGRESSES)
                    plan_queue_frames(egress, 1);
            wait_rounds(1);
            request_switch();
            complete_switch();
        end

        // queues that drained to empty take frames again, one egress at a time
        for (int egress = 0; egress < egress_limit; egress++) begin
            drain(4000);
            plan_queue_frames(egress, 2);
        end
        final_checks(1'b1);
    endtask

    // bank 1 sends frames of 10 to 13 blocks on all 20 slots to egress 0, and bank 3 frames of 10
    // blocks on 16 slots to egress 1, beside four tdm slots (one word on each of positions 0 and 7).
    // Both queues fill while their egresses are closed and then drain at line rate, so that a stream
    // reads a frame's first nine blocks before its length can arrive. Rule 3 gives 2 + 10 + 2 = 14
    // for bank 3. Bank 2 writes sub-bank 0 from the first slot of its six two-slot words and sub-bank
    // 1 from the second slot of five of them, which egress 2 reads at positions 3 to 7. Egress 3 takes
    // from bank 2 at positions 7 and 8, so that the first block of a frame can be read in time for the
    // first slot and the second block not for the second one. Client 0 of bank 2 sends to them with
    // idle slots between its frames, and client 2 fills a queue for egress 0, which opens to bank 2 in
    // the last tables, beside a line-rate stream from bank 3 to egress 2 whose frames each follow idle
    // slots. Rule 4 leaves 8 >= 5 + 2 positions free of tdm writes on bank 2 sub-bank 0.
    function automatic void short_tables(int step);
        clear_stage();
        stage_client(1, slot_set(0, 19, 1), 0, 0, 0);

        for (int position = 0; position < POSITIONS; position++)
            if (position_valid[position] == 2'b11)
                stage_map[2][position_slot[position]] = map_tdm(0);
        for (int position = 0; position < 10; position++)
            if (position_valid[position] == 2'b11)
                stage_map[2][position_slot[position] + 1] = map_tdm(1);
        stage_client(2, slot_list(17, 19), 0, 3, 0);
        stage_client(2, slot_list(2, 5, 8, 9, 12, 15, 18), 2, 0, 1);

        stage_tdm(3, slot_list(0, 1, 10, 11));
        stage_client(3, ~slot_list(0, 1, 10, 11), step < 2 ? 0 : 1, step < 2 ? 1 : 2, 0);

        if (step < 2) begin
            stage_owner[2][5] = owner_tdm(2, 1, 1);
            stage_owner[2][6] = owner_tdm(2, 4, 1);
            stage_owner[2][8] = owner_tdm(2, 7, 1);
            stage_owner[2][9] = owner_tdm(2, 11, 1);
            stage_owner[2][10] = owner_tdm(2, 14, 1);
            stage_stream(3, slot_list(10, 12), 2);

            // position 0 of egress 2 trades its two reads of bank 3 at the opening, so that the switch shows
            stage_owner[2][step == 0 ? 0 : 1] = owner_tdm(3, 0, 0);
            stage_owner[2][step == 0 ? 1 : 0] = owner_tdm(3, 1, 1);
            stage_owner[2][15] = owner_tdm(3, 10, 0);
            stage_owner[2][16] = owner_tdm(3, 11, 1);
        end
        if (step == 1) begin
            stage_stream(0, slot_set(0, 19, 1), 1);
            stage_stream(1, slot_set(0, 19, 1), 3);
        end
        if (step == 2) begin
            stage_stream(0, slot_set(0, 19, 1), 2);
            stage_stream(2, slot_set(0, 19, 1), 3);
            stage_owner[1][0] = owner_tdm(3, 0, 0);
            stage_owner[1][1] = owner_tdm(3, 1, 1);
            stage_owner[1][15] = owner_tdm(3, 10, 0);
            stage_owner[1][16] = owner_tdm(3, 11, 1);
            stage_owner[3][0] = owner_tdm(2, 0, 0);
            stage_owner[3][12] = owner_tdm(2, 10, 0);
        end
    endfunction

    task automatic wait_client_left(input int bank, input int client, input int limit);
        int waited;
        waited = 0;
        while ((client_next_expected[bank][client] < plan_next[bank][client]
                || frame_outcome[bank][client][plan_next[bank][client] - 1] == OUTCOME_DELIVERING) && waited < limit) begin
            wait_cycles(POSITIONS);
            waited += POSITIONS;
        end
        if (waited >= limit)
            fail($sformatf("frames of bank %0d client %0d still waiting after %0d cycles", bank, client, limit));
    endtask

    task automatic test_short_frames();
        bring_up();
        short_tables(0);
        register_clients();
        switch_tables(1'b0);
        wait_round_start();
        for (int frame = 0; frame < 30; frame++)
            void'(plan_frame(1, 0, 10 + (frame * 3) % 4, 0, 0, EXPECT_INTACT));
        for (int frame = 0; frame < 30; frame++)
            void'(plan_frame(3, 0, 10, 0, 0, EXPECT_INTACT));
        for (int frame = 0; frame < 24; frame++)
            void'(plan_frame(2, 2, 10, 0, 0, EXPECT_INTACT));
        for (int frame = 0; frame < 7; frame++)
            void'(plan_frame(2, 0, 10 + frame % 2, 3 + frame % 4, 0, EXPECT_INTACT));
        wait_rounds(10);

        // egresses 0 and 1 open on full queues
        short_tables(1);
        switch_tables(1'b0);
        wait_generators(3000);
        wait_client_left(1, 0, 2000);
        wait_client_left(3, 0, 2000);
        wait_client_left(2, 0, 2000);

        // egress 0 opens to bank 2, and bank 3's frames for egress 2 each follow idle slots
        short_tables(2);
        register_clients();
        switch_tables(1'b0);
        for (int frame = 0; frame < 14; frame++)
            void'(plan_frame(3, 1, 10 + (frame * 7) % 23, 4 + (frame * 5) % 9, 0, EXPECT_INTACT));
        final_checks(1'b1);
    endtask
