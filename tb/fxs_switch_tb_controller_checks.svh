    // line-rate streams, by egress
    bit rate_armed [EGRESSES] = '{default: 1'b0};
    bit rate_running [EGRESSES];
    int rate_bank [EGRESSES];
    int rate_client [EGRESSES];
    int rate_missed [EGRESSES];

    // a stream that owns every slot of its egress and drains a queue of complete frames fills each
    // slot from its first start block to the end of the last planned frame
    function automatic void arm_line_rate(int egress, int bank, int client);
        rate_armed[egress] = 1'b1;
        rate_running[egress] = 1'b0;
        rate_bank[egress] = bank;
        rate_client[egress] = client;
        rate_missed[egress] = 0;
    endfunction

    function automatic void watch_line_rate(int egress);
        logic [65:0] block;
        int kind;
        int last;
        last = plan_count[rate_bank[egress]][rate_client[egress]] - 1;
        for (int lane = 0; lane < 2; lane++) begin
            if (!egress_valid[egress][lane])
                continue;
            block = lane == 0 ? egress_data[egress][65:0] : egress_data[egress][131:66];
            kind = block_kind(block);
            if (!rate_running[egress]) begin
                rate_running[egress] = kind == KIND_START;
                continue;
            end
            if (kind == KIND_IDLE || kind == KIND_ERROR) begin
                rate_missed[egress]++;
                if (rate_missed[egress] <= 4)
                    fail($sformatf("egress %0d slot %0d at line rate from bank %0d carries %s between queued frames",
                                   egress, egress_slot[egress] + lane, rate_bank[egress], describe_block(block)));
            end
            if (kind == KIND_TERMINATE && field_bank(block) == rate_bank[egress]
                && field_client(block) == rate_client[egress] && field_sequence(block) == last) begin
                note($sformatf("egress %0d left bank %0d's queue at line rate, %0d slots without a block",
                               egress, rate_bank[egress], rate_missed[egress]));
                rate_armed[egress] = 1'b0;
                return;
            end
        end
    endfunction

    always @(negedge west_clk) begin
        if (traffic_enable && !finished)
            for (int egress = 0; egress < egress_limit; egress++)
                if (rate_armed[egress])
                    watch_line_rate(egress);
    end

    // banks 2 and 3 each write tdm slots 0, 1, 3 and 4 and send frames of 11 blocks on their other 16
    // slots, bank 2 to egress 0 class 0 and bank 3 to egress 1 class 3. Egresses 2 and 3 read those
    // slots at positions 0 and 2. Both queues fill while their egresses are closed and then drain at
    // line rate, where a stream has read eight blocks of a frame when the frame's length arrives and
    // needs it at once for its next read. A stream reads an 11-block frame in 7 cycles, and in 8 when
    // the length comes a cycle late, which is fewer blocks a cycle than 20 slots in 14 cycles take, so
    // that a late report runs the ring dry. Rule 3 gives 2 + 10 + 2 = 14, and rule 4 leaves
    // 12 >= 8 + 2 positions free of tdm writes.
    localparam int REPORT_CLIENT = 4;
    localparam int REPORT_FRAMES = 30;

    function automatic void report_tables(bit open);
        clear_stage();
        for (int bank = 2; bank < BANKS; bank++) begin
            stage_tdm(bank, slot_list(0, 1, 3, 4));
            stage_client(bank, ~slot_list(0, 1, 3, 4), REPORT_CLIENT, bank - 2, bank == 2 ? 0 : 3);

            // position 0 trades its two reads at the opening, so that the switch shows
            stage_owner[bank][open ? 1 : 0] = owner_tdm(bank, 0, 0);
            stage_owner[bank][open ? 0 : 1] = owner_tdm(bank, 1, 1);
            stage_owner[bank][3] = owner_tdm(bank, 3, 0);
            stage_owner[bank][4] = owner_tdm(bank, 4, 1);
            if (open)
                stage_stream(bank - 2, slot_set(0, 19, 1), bank);
            else
                stage_unused(bank - 2, slot_set(0, 19, 1));
        end
    endfunction

    task automatic report_timing_step();
        int waited;

        // the earlier tables' frames leave before their slots change
        waited = 0;
        while (!(traffic_idle() && frames_settled()) && waited < 4000) begin
            wait_cycles(POSITIONS);
            waited += POSITIONS;
        end
        if (!(traffic_idle() && frames_settled()))
            fail("frames of the earlier tables still in flight before the length report tables");

        report_tables(1'b0);
        register_clients();
        switch_tables(1'b0);
        wait_round_start();
        for (int bank = 2; bank < BANKS; bank++)
            for (int frame = 0; frame < REPORT_FRAMES; frame++)
                void'(plan_frame(bank, REPORT_CLIENT, 11, 0, 0, EXPECT_INTACT));
        wait_rounds(20);

        // egresses 0 and 1 open on full queues
        report_tables(1'b1);
        arm_line_rate(0, 2, REPORT_CLIENT);
        arm_line_rate(1, 3, REPORT_CLIENT);
        switch_tables(1'b1);
        wait_client_left(2, REPORT_CLIENT, 2000);
        wait_client_left(3, REPORT_CLIENT, 2000);
        for (int egress = 0; egress < 2; egress++)
            if (rate_armed[egress]) begin
                fail($sformatf("egress %0d never sent the last frame of its line-rate queue", egress));
                rate_armed[egress] = 1'b0;
            end
    endtask

    // bank 2 sends frames of 10 blocks from client 0 to egress 0 and from client 3 to egress 3, each
    // on 7 slots, and both egresses take bank 2 on the same 8 slots, so that the two streams ask for
    // the same sub-bank in the same cycles and at the same level. Egress 2 reads bank 2 sub-bank 1 at
    // positions 1 to 4 and sub-bank 0 at positions 4 and 8, which leaves sub-bank 1 free in ten
    // positions of a round. The streams share those cycles only while their ties go round robin. A
    // fixed order hands the odd sub-bank to one stream at every tie and the other underruns. Rule 3
    // gives 4 + 8 + 2 = 14 for sub-bank 1, and rule 4 leaves 10 >= 7 + 2 positions free of its tdm writes.
    localparam int TIE_FRAMES = 16;

    function automatic void tie_tables(bit open);
        clear_stage();
        stage_client(2, slot_list(0, 2, 4, 7, 11, 14, 17), 0, 0, 0);
        stage_client(2, slot_list(1, 3, 6, 10, 13, 16, 18), 3, 3, 0);
        stage_map[2][5] = map_tdm(0);
        stage_map[2][9] = map_tdm(0);
        stage_map[2][8] = map_tdm(1);
        stage_map[2][12] = map_tdm(1);
        stage_map[2][15] = map_tdm(1);
        stage_map[2][19] = map_tdm(1);
        stage_tdm(3, slot_list(0, 1));

        stage_unused(0, slot_set(0, 19, 1));
        stage_unused(1, slot_set(0, 19, 1));
        stage_unused(3, slot_set(0, 19, 1));
        stage_stream(0, slot_list(0, 3, 4, 7, 10, 11, 12, 17), 2);
        stage_stream(3, slot_list(0, 3, 4, 7, 10, 11, 12, 17), 2);

        // position 0 of egress 2 trades its two reads of bank 3 after the first tables, so that the switch shows
        stage_owner[2][open ? 1 : 0] = owner_tdm(3, 0, 0);
        stage_owner[2][open ? 0 : 1] = owner_tdm(3, 1, 1);
        stage_owner[2][2] = owner_tdm(2, 8, 1);
        stage_owner[2][3] = owner_tdm(2, 19, 1);
        stage_owner[2][5] = owner_tdm(2, 15, 1);
        stage_owner[2][6] = owner_tdm(2, 12, 1);
        stage_owner[2][7] = owner_tdm(2, 5, 0);
        stage_owner[2][12] = owner_tdm(2, 9, 0);
    endfunction

    task automatic tie_step();
        tie_tables(1'b0);
        register_clients();
        switch_tables(1'b1);
        wait_round_start();
        for (int client = 0; client < 4; client += 3)
            for (int frame = 0; frame < TIE_FRAMES; frame++)
                void'(plan_frame(2, client, 10, 0, 0, EXPECT_INTACT));
        tie_tables(1'b1);
        switch_tables(1'b1);
        wait_client_left(2, 0, 3000);
        wait_client_left(2, 3, 3000);
    endtask

    // bank 3 sends frames of 10 and 12 blocks from client 0 on 4 slots to egress 1, which takes bank 3
    // on all 20 slots, so that the stream runs out before each frame completes and reads it into an
    // empty ring. No tdm read takes a lane of bank 3, so every frame is read in pairs on both
    // sub-banks in consecutive cycles, its last pair included, and the slot after its last block must
    // be idle. The lengths alternate so that the last blocks fall on eight different ring entries.
    // Bank 0 writes tdm slots 0 and 1 for egress 0 at position 0, which shows the switch.
    localparam int BURST_FRAMES = 8;

    function automatic void burst_tables();
        clear_stage();
        stage_tdm(0, slot_list(0, 1));
        stage_client(3, slot_list(2, 7, 12, 17), 0, 1, 0);
        stage_owner[0][0] = owner_tdm(0, 0, 0);
        stage_owner[0][1] = owner_tdm(0, 1, 1);
        stage_stream(1, slot_set(0, 19, 1), 3);
    endfunction

    task automatic burst_step();
        burst_tables();
        register_clients();
        switch_tables(1'b1);
        for (int frame = 0; frame < BURST_FRAMES; frame++)
            void'(plan_frame(3, 0, 10 + 2 * (frame % 2), 0, 0, EXPECT_INTACT));
        wait_client_left(3, 0, 2000);

        // calendar switches stay 20 rounds apart
        wait_rounds(20);
    endtask

    // bank 2 sends frames from client 1 on 6 slots to egress 1 and from client 3 on 6 slots to egress
    // 3, each egress takes bank 2 on 12 slots, and every frame after the first follows two idle
    // rounds, so that both rings run dry after every frame and their slots must then be idle. Both
    // rings stand at entry 0 after the tie step. The frames of egress 3 end on entries 3, 14, 5, 16
    // and 19, so that its ring runs dry at entry 4 and its last blocks alone in their cells land on
    // entries that an earlier frame used for a block that was not last. The frames of egress 1 end on
    // entries 10, 0, 11, 1, 12 and 8, so that a last block 1 lands on entries 0, 1 and 8, which the
    // frame before used for block 0. Bank 3 sends frames of 24, 11 and 24 blocks from client 1 on 4
    // slots to egress 0, which takes bank 3 on 12 slots from entry 0, so that the last block 1 of the
    // third lands on entry 18, where the first had block 0 of a cell. Position 0 of egress 0 trades
    // the two reads of bank 0 that the burst step makes, which shows both switches.
    localparam int RING_GAP = 12;

    function automatic void ring_tables();
        clear_stage();
        stage_tdm(0, slot_list(0, 1));
        stage_client(2, slot_set(2, 17, 3), 1, 1, 0);
        stage_client(2, slot_set(3, 18, 3), 3, 3, 0);
        stage_owner[0][0] = owner_tdm(0, 1, 1);
        stage_owner[0][1] = owner_tdm(0, 0, 0);
        stage_stream(1, slot_set(0, 11, 1), 2);
        stage_stream(3, slot_set(8, 19, 1), 2);
        stage_client(3, slot_list(2, 7, 12, 17), 1, 0, 0);
        stage_stream(0, slot_set(2, 13, 1), 3);
    endfunction

    task automatic ring_step();
        int first;
        ring_tables();
        register_clients();
        switch_tables(1'b1);
        first = ingress_round[0];
        void'(plan_frame(2, 1, 11, 0, 0, EXPECT_INTACT));
        void'(plan_frame(2, 1, 10, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 1, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 1, 10, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 1, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 1, 16, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 3, 24, 0, 0, EXPECT_INTACT));
        void'(plan_frame(2, 3, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 3, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 3, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(2, 3, 23, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(3, 1, 24, 0, 0, EXPECT_INTACT));
        void'(plan_frame(3, 1, 11, RING_GAP, 0, EXPECT_INTACT));
        void'(plan_frame(3, 1, 24, RING_GAP, 0, EXPECT_INTACT));
        wait_generators(2000);
        wait_client_left(2, 1, 2000);
        wait_client_left(2, 3, 2000);
        wait_client_left(3, 1, 2000);

        // calendar switches stay 20 rounds apart
        wait_round_position(first + 20, 0);
    endtask

    // a bank sends frames of 10 blocks from clients 0 and 3 to two egresses on the same 8 slots, as in
    // the tie step, and then again with the two egresses traded. The two streams then differ only in their
    // place in the round robin, where streams 4 x egress + bank of egresses two apart stand 8 steps
    // apart. The traded run therefore starts 56 cycles (4 rounds, 8 rotation steps) after the first,
    // modulo 112, and each egress must show, cycle for cycle, what the other showed in the first run. This
    // holds for any phase of the rotation, and a key or a tie that favours one stream of the pair breaks it.
    localparam int MIRROR_FRAMES = 16;
    localparam int MIRROR_CYCLES = 3500;
    localparam int MIRROR_SHIFT = 56;
    localparam int MIRROR_PERIOD = 112;

    int mirror_bank;
    bit mirror_odd;
    int mirror_egress [2];
    int mirror_state = 0;
    int mirror_start;
    int mirror_base [2];
    int mirror_token [2][2][MIRROR_CYCLES];
    int mirror_last;
    int mirror_failures;
    bit mirror_single = 1'b0;
    string mirror_name;

    // the one-slot load. Bank 2 sends frames of 10 blocks with gaps of 4 blocks from client 0 on slot 6
    // and client 3 on slot 7, and egresses 0 and 2 each take bank 2 on slot 19 alone. Each stream then
    // lists one deadline, and for one cycle in every round none, when the next round's slot enters. The
    // rings run dry between frames, so every frame is held and read into an empty ring. Egress 3 reads
    // bank 2's tdm slots 8 to 19, which leaves sub-bank 0 free only at positions 0 to 4, so that a read
    // that changes rank can move a block 0 by a round. Rule 3 gives 9 + 1 + 2 = 12 for sub-bank 0, and
    // rule 4 leaves 5 >= 1 + 2 positions free of its tdm writes.
    localparam int SINGLE_FRAMES = 6;
    localparam int SINGLE_GAP = 4;

    function automatic void single_tables(int reader, bit traded, bit open);
        int bank;
        bank = mirror_bank;
        clear_stage();
        stage_client(bank, slot_list(6), 0, mirror_egress[traded], 0);
        stage_client(bank, slot_list(7), 3, mirror_egress[!traded], 0);
        for (int slot = 8; slot < SLOTS; slot++)
            stage_map[bank][slot] = map_tdm(slot_lane[slot]);
        stage_tdm(3, slot_list(0, 1));
        for (int egress = 0; egress < EGRESSES; egress++)
            if (egress != reader)
                stage_unused(egress, slot_set(0, 19, 1));
        stage_stream(mirror_egress[0], slot_list(19), bank);
        stage_stream(mirror_egress[1], slot_list(19), bank);
        stage_owner[reader][open ? 1 : 0] = owner_tdm(3, 0, 0);
        stage_owner[reader][open ? 0 : 1] = owner_tdm(3, 1, 1);
        void'(connect_tdm(bank, reader, 12, 0));
    endfunction

    function automatic void mirror_tables(int reader, bit traded, bit open);
        int bank;
        bank = mirror_bank;
        if (mirror_single) begin
            single_tables(reader, traded, open);
            return;
        end
        clear_stage();
        stage_client(bank, mirror_odd ? slot_list(1, 3, 6, 10, 13, 16, 18) : slot_list(0, 2, 4, 7, 11, 14, 17), 0,
                     mirror_egress[traded], 0);
        stage_client(bank, mirror_odd ? slot_list(0, 2, 4, 7, 11, 14, 17) : slot_list(1, 3, 6, 10, 13, 16, 18), 3,
                     mirror_egress[!traded], 0);
        stage_map[bank][5] = map_tdm(0);
        stage_map[bank][9] = map_tdm(0);
        stage_map[bank][8] = map_tdm(1);
        stage_map[bank][12] = map_tdm(1);
        stage_map[bank][15] = map_tdm(1);
        stage_map[bank][19] = map_tdm(1);
        stage_tdm(3, slot_list(0, 1));
        for (int egress = 0; egress < EGRESSES; egress++)
            if (egress != reader)
                stage_unused(egress, slot_set(0, 19, 1));
        stage_stream(mirror_egress[0], slot_list(0, 3, 4, 7, 10, 11, 12, 17), bank);
        stage_stream(mirror_egress[1], slot_list(0, 3, 4, 7, 10, 11, 12, 17), bank);
        stage_owner[reader][open ? 1 : 0] = owner_tdm(3, 0, 0);
        stage_owner[reader][open ? 0 : 1] = owner_tdm(3, 1, 1);
        stage_owner[reader][2] = owner_tdm(bank, 8, 1);
        stage_owner[reader][3] = owner_tdm(bank, 19, 1);
        stage_owner[reader][5] = owner_tdm(bank, 15, 1);
        stage_owner[reader][6] = owner_tdm(bank, 12, 1);
        stage_owner[reader][7] = owner_tdm(bank, 5, 0);
        stage_owner[reader][12] = owner_tdm(bank, 9, 0);
    endfunction

    // frames are numbered on from the first run, so blocks are compared by client, frame of the run and index
    function automatic int mirror_block(logic [65:0] block);
        int kind;
        int client;
        kind = block_kind(block);
        if (kind != KIND_START && kind != KIND_DATA && kind != KIND_TERMINATE)
            return kind << 28;
        client = field_client(block);
        return kind << 28 | client << 20 | (field_sequence(block) - mirror_base[client == 3]) << 8 | field_index(block);
    endfunction

    function automatic void watch_mirror();
        int at;
        int token;
        at = cycle - mirror_start;
        if (at < 0 || at >= (mirror_state == 1 ? MIRROR_CYCLES : mirror_last))
            return;
        for (int side = 0; side < 2; side++)
            for (int lane = 0; lane < 2; lane++) begin
                token = egress_valid[mirror_egress[side]][lane] ? mirror_block(lane == 0 ? egress_data[mirror_egress[side]][65:0]
                                                                                : egress_data[mirror_egress[side]][131:66]) : -1;
                if (mirror_state == 1) begin
                    mirror_token[side][lane][at] = token;
                end else if (token != mirror_token[1 - side][lane][at]) begin
                    mirror_failures++;
                    if (mirror_failures <= 4)
                        fail($sformatf("%s: egress %0d lane %0d shows %s %0d cycles into the traded run, egress %0d showed token %h in the first",
                                       mirror_name, mirror_egress[side], lane,
                                       describe_block(lane == 0 ? egress_data[mirror_egress[side]][65:0]
                                                      : egress_data[mirror_egress[side]][131:66]),
                                       at, mirror_egress[1 - side], mirror_token[1 - side][lane][at]));
                end
            end
    endfunction

    always @(negedge west_clk) begin
        if (traffic_enable && !finished && mirror_state != 0)
            watch_mirror();
    end

    task automatic mirror_run(input int reader, input bit traded);
        mirror_tables(reader, traded, 1'b0);
        register_clients();
        switch_tables(1'b1);
        if (!traded) begin
            wait_round_start();
            mirror_start = cycle;
        end else begin
            do
                wait_round_start();
            while ((cycle - mirror_start) % MIRROR_PERIOD != MIRROR_SHIFT);
            mirror_start = cycle;
        end
        mirror_state = traded ? 2 : 1;
        for (int client = 0; client < 4; client += 3) begin
            mirror_base[client == 3] = plan_count[mirror_bank][client];
            for (int frame = 0; frame < (mirror_single ? SINGLE_FRAMES : MIRROR_FRAMES); frame++)
                void'(plan_frame(mirror_bank, client, 10, mirror_single ? SINGLE_GAP : 0, 0, EXPECT_INTACT));
        end
        mirror_tables(reader, traded, 1'b1);
        switch_tables(1'b1);
        wait_client_left(mirror_bank, 0, 3000);
        wait_client_left(mirror_bank, 3, 3000);
        wait_rounds(2);
        if (!traded)
            mirror_last = cycle - mirror_start;
        if (mirror_last >= MIRROR_CYCLES)
            fail($sformatf("%s: the first run took %0d cycles, more than the %0d recorded", mirror_name, mirror_last,
                           MIRROR_CYCLES));
        while (cycle - mirror_start < mirror_last)
            @(negedge west_clk);
        mirror_state = 0;
    endtask

    task automatic mirror_step(input int bank, input int first, input int second, input int reader, input bit odd,
                               input bit single = 1'b0);
        int waited;
        waited = 0;
        while (!(traffic_idle() && frames_settled()) && waited < 4000) begin
            wait_cycles(POSITIONS);
            waited += POSITIONS;
        end
        if (!(traffic_idle() && frames_settled()))
            fail("frames of the earlier tables still in flight before the mirror step");
        mirror_bank = bank;
        mirror_odd = odd;
        mirror_single = single;
        if (single)
            mirror_name = $sformatf("bank %0d one-slot mirror", bank);
        else
            mirror_name = $sformatf("bank %0d mirror", bank);
        mirror_egress[0] = first;
        mirror_egress[1] = second;
        mirror_failures = 0;
        mirror_run(reader, 1'b0);
        mirror_run(reader, 1'b1);
        note($sformatf("%s of egresses %0d and %0d: %0d cycles differ", mirror_name, first, second, mirror_failures));
        mirror_single = 1'b0;
    endtask

    // the ties come first, while the arbiter's pointers still hold their reset values, so that the
    // tie sequence is the same in every run. The typed loads follow a core reset.
    task automatic test_stream_timing();
        bring_up();
        tie_step();
        ring_step();
        burst_step();
        report_timing_step();
        final_checks(1'b1);
        mirror_step(1, 1, 3, 0, 1'b1);
        mirror_step(2, 0, 2, 3, 1'b0);
        mirror_step(2, 0, 2, 3, 1'b0, 1'b1);
        reset_after_load("length report and mirror steps");
        run_typed_loads();
    endtask
