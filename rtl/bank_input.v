module bank_input (
    input clk,
    input reset_n,
    input scan_enable,
    input [131:0] in_data,
    input [1:0] in_valid,
    input [4:0] in_slot,
    input in_marker,
    input calendar_valid,
    input [3:0] calendar_position,
    input [1:0] calendar_round,
    input calendar_table,
    input calendar_pending,
    input calendar_realign,
    input [259:0] table_a,
    input [259:0] table_b,
    output reg [1:0] tdm_write_valid,
    output reg [11:0] tdm_write_row,
    output reg [131:0] tdm_write_block,
    output reg [1:0] tdm_write_tag,
    output cell_valid,
    output [65:0] cell_block0,
    output [65:0] cell_block1,
    output cell_two,
    output [4:0] cell_client,
    output [4:0] cell_queue,
    output cell_start,
    output cell_end,
    output cell_abort,
    input cell_ready,
    output reg status_marker,
    output reg status_alarm,
    output reg table_in_use,
    output reg switch_pending,
    output calendar_running,
    output reg event_word,
    output reg event_calendar_error,
    output reg [1:0] event_tdm_blocks,
    output reg event_write_conflict,
    output [1:0] event_packet_blocks,
    output [1:0] event_dropped_blocks,
    output [4:0] event_local_aborts
);

`include "fxs_parameters.vh"

    localparam integer ENTRY = 13;
    localparam [1:0] TYPE_TDM = 2'd1;
    localparam [1:0] TYPE_PACKET = 2'd2;
    // every entry field but the sub-bank
    localparam [ENTRY-1:0] PACKET_FIELDS = 13'h1FFB;
    localparam [4:0] CLASS_COUNT = CLASSES[4:0];
    localparam [4:0] LAST_SLOT = SLOTS[4:0] - 5'd1;

    // calendar pattern
    // the pattern is worked out from comparisons, since synthesis turned a lookup table (a case table or a constant
    // vector) into a ROM and moved the position register after it, which put the lookup ahead of the first flop
    function [1:0] pattern_valid;
        input [3:0] position;
        begin
            pattern_valid = {position == 4'd0 || position == 4'd2 || position == 4'd4 || position == 4'd7 ||
                             position == 4'd9 || position == 4'd11, 1'b1};
        end
    endfunction

    // a position's first slot is the position plus the two-slot positions before it
    function [4:0] pattern_slot;
        input [3:0] position;
        reg [2:0] doubles;
        begin
            doubles = {2'b00, position > 4'd0} + {2'b00, position > 4'd2} + {2'b00, position > 4'd4} +
                      {2'b00, position > 4'd7} + {2'b00, position > 4'd9} + {2'b00, position > 4'd11};
            pattern_slot = position > 4'd12 ? 5'd19 : {1'b0, position} + {2'b00, doubles};
        end
    endfunction

    function [4:0] next_slot;
        input [4:0] slot;
        begin
            next_slot = (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;
        end
    endfunction

    // queue of a packet entry
    function [4:0] queue_of;
        input [1:0] egress;
        input [2:0] traffic_class;
        begin
            queue_of = {3'b000, egress} * CLASS_COUNT + {2'b00, traffic_class};
        end
    endfunction

    // start and terminate blocks
    function [1:0] block_kind;
        input [9:0] block;
        reg control;
        reg [7:0] block_type;
        reg terminate;
        begin
            control = block[1:0] == 2'b10;
            block_type = block[9:2];
            case (block_type)
                8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: terminate = 1'b1;
                default: terminate = 1'b0;
            endcase
            block_kind = {control & terminate, control & (block_type == 8'h78)};
        end
    endfunction

    // west input register

    reg [131:0] word_data;
    reg [1:0] word_valid;
    reg [4:0] word_slot;
    reg word_marker;
    reg word_running;
    reg [3:0] word_position;
    reg [1:0] word_round;
    reg word_realign;

    always @(posedge clk) begin
        word_data <= in_data;
        word_valid <= in_valid;
        word_slot <= in_slot;
        word_position <= calendar_position;
        word_round <= calendar_round;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            word_marker <= 1'b0;
            word_running <= 1'b0;
            word_realign <= 1'b0;
            table_in_use <= 1'b0;
            switch_pending <= 1'b0;
        end else begin
            word_marker <= in_marker;
            word_running <= calendar_valid;
            word_realign <= calendar_realign;
            table_in_use <= calendar_table;
            switch_pending <= calendar_pending;
        end
    end

    // calendar check

    wire [4:0] expected_slot = pattern_slot(word_position);
    wire position_zero = word_position == 4'd0;
    wire valid_wrong = word_valid != pattern_valid(word_position);
    wire slot_wrong = word_slot != expected_slot;
    wire marker_wrong = word_marker != position_zero;
    assign calendar_running = word_running;

    wire word_mismatch = word_running & (valid_wrong | slot_wrong | marker_wrong);

    wire alarm_next = word_realign ? word_mismatch : status_alarm | word_mismatch;

    always @(posedge clk) begin
        if (!reset_n)
            status_alarm <= 1'b0;
        else
            status_alarm <= alarm_next;
    end

    // slot map lookup

    reg [ENTRY-1:0] entry0_a;
    reg [ENTRY-1:0] entry0_b;
    reg [ENTRY-1:0] entry1_a;
    reg [ENTRY-1:0] entry1_b;
    integer position;

    always @(*) begin
        entry0_a = {ENTRY{1'b0}};
        entry0_b = {ENTRY{1'b0}};
        entry1_a = {ENTRY{1'b0}};
        entry1_b = {ENTRY{1'b0}};
        for (position = 0; position < POSITIONS; position = position + 1) begin
            if (word_position == position[3:0]) begin
                entry0_a = table_a[ENTRY * pattern_slot(position[3:0]) +: ENTRY];
                entry0_b = table_b[ENTRY * pattern_slot(position[3:0]) +: ENTRY];
                entry1_a = table_a[ENTRY * next_slot(pattern_slot(position[3:0])) +: ENTRY];
                entry1_b = table_b[ENTRY * next_slot(pattern_slot(position[3:0])) +: ENTRY];
            end
        end
    end

    wire [ENTRY-1:0] entry0 = table_in_use ? entry0_b : entry0_a;
    wire [ENTRY-1:0] entry1 = table_in_use ? entry1_b : entry1_a;
    wire [1:0] kind0 = block_kind(word_data[9:0]);
    wire [1:0] kind1 = block_kind(word_data[75:66]);
    wire [5:0] row0 = {1'b0, expected_slot} + (word_round[0] ? 6'd20 : 6'd0);
    wire [4:0] queue0 = queue_of(entry0[9:8], entry0[12:10]);
    wire [4:0] queue1 = queue_of(entry1[9:8], entry1[12:10]);
    wire packet0 = entry0[1:0] == TYPE_PACKET;
    wire packet1 = entry1[1:0] == TYPE_PACKET;

    reg [CLIENTS-1:0] select0;
    reg [CLIENTS-1:0] select1;
    integer client;

    always @(*) begin
        for (client = 0; client < CLIENTS; client = client + 1) begin
            select0[client] = packet0 & (entry0[7:3] == client[4:0]);
            select1[client] = packet1 & (entry1[7:3] == client[4:0]);
        end
    end

    // clients whose frames a table switch aborts

    reg [CLIENTS-1:0] moved_clients;
    reg [CLIENTS-1:0] switch_mask;
    reg [ENTRY-1:0] old_entry;
    reg [ENTRY-1:0] new_entry;
    reg slot_moved;
    reg table_previous;
    integer slot;
    integer owner;

    always @(*) begin
        moved_clients = {CLIENTS{1'b0}};
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            old_entry = table_in_use ? table_b[ENTRY * slot +: ENTRY] : table_a[ENTRY * slot +: ENTRY];
            new_entry = table_in_use ? table_a[ENTRY * slot +: ENTRY] : table_b[ENTRY * slot +: ENTRY];
            slot_moved = (old_entry[1:0] == TYPE_PACKET) && (((old_entry ^ new_entry) & PACKET_FIELDS) != {ENTRY{1'b0}});
            for (owner = 0; owner < CLIENTS; owner = owner + 1)
                moved_clients[owner] = moved_clients[owner] | (slot_moved & (old_entry[7:3] == owner[4:0]));
        end
    end

    // table writes are refused from the switch request on, so a mask one cycle old is exact at the switch
    always @(posedge clk)
        switch_mask <= moved_clients;

    wire table_switch = word_running & (table_in_use != table_previous);

    // lookup register
    // blocks are qualified here with the alarm as it stands after this word, so the packer starts from flops

    wire [1:0] word_blocks = word_valid & {2{word_running}};
    wire [1:0] word_packet = word_blocks & {packet1, packet0};
    wire [1:0] word_take = word_packet & {2{~alarm_next}};
    // an alarmed word writes every tdm slot of its position, even with its valid bits low
    wire [1:0] tdm_blocks = (alarm_next ? pattern_valid(word_position) : word_valid) & {2{word_running}};
    wire [1:0] word_tdm = tdm_blocks & {entry1[1:0] == TYPE_TDM, entry0[1:0] == TYPE_TDM};

    reg [131:0] lookup_data;
    reg lookup_invalid;
    reg [1:0] lookup_packet;
    reg [1:0] lookup_take;
    reg [1:0] lookup_tdm;
    reg [1:0] lookup_sub_bank;
    reg [5:0] lookup_row;
    reg [1:0] lookup_round;
    reg [1:0] lookup_start;
    reg [1:0] lookup_terminate;
    reg [4:0] lookup_client0;
    reg [4:0] lookup_client1;
    reg [CLIENTS-1:0] lookup_select0;
    reg [CLIENTS-1:0] lookup_select1;
    reg [CLIENTS-1:0] lookup_hit0;
    reg [CLIENTS-1:0] lookup_hit1;
    reg [4:0] lookup_queue0;
    reg [4:0] lookup_queue1;
    reg lookup_same;
    reg [CLIENTS-1:0] lookup_abort;

    always @(posedge clk) begin
        lookup_data <= word_data;
        lookup_invalid <= alarm_next;
        lookup_sub_bank <= {entry1[2], entry0[2]};
        lookup_row <= row0;
        lookup_round <= word_round;
        lookup_start <= {kind1[0], kind0[0]};
        lookup_terminate <= {kind1[1], kind0[1]};
        lookup_client0 <= entry0[7:3];
        lookup_client1 <= entry1[7:3];
        lookup_select0 <= select0;
        lookup_select1 <= select1;
        lookup_queue0 <= queue0;
        lookup_queue1 <= queue1;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            lookup_packet <= 2'b00;
            lookup_take <= 2'b00;
            lookup_tdm <= 2'b00;
            lookup_hit0 <= {CLIENTS{1'b0}};
            lookup_hit1 <= {CLIENTS{1'b0}};
            lookup_same <= 1'b0;
            lookup_abort <= {CLIENTS{1'b0}};
            table_previous <= 1'b0;
            status_marker <= 1'b0;
            event_word <= 1'b0;
            event_calendar_error <= 1'b0;
        end else begin
            lookup_packet <= word_packet;
            lookup_take <= word_take;
            lookup_tdm <= word_tdm;
            lookup_hit0 <= select0 & {CLIENTS{word_take[0]}};
            lookup_hit1 <= select1 & {CLIENTS{word_take[1]}};
            lookup_same <= (word_take == 2'b11) & (entry0[7:3] == entry1[7:3]);
            lookup_abort <= table_switch ? switch_mask : {CLIENTS{1'b0}};
            table_previous <= table_in_use;
            status_marker <= word_marker;
            event_word <= word_blocks != 2'b00;
            event_calendar_error <= word_mismatch;
        end
    end

    // tdm write request

    wire [1:0] hit0 = {2{lookup_tdm[0]}} & {lookup_sub_bank[0], ~lookup_sub_bank[0]};
    wire [1:0] hit1 = {2{lookup_tdm[1]}} & {lookup_sub_bank[1], ~lookup_sub_bank[1]};
    wire write_conflict = (hit0 & hit1) != 2'b00;
    wire [1:0] write_valid = hit0 | hit1;

    // rows keep being written during an alarm, with an invalid sync header, because the 2-bit tag repeats after four rounds
    wire [131:0] tdm_data = lookup_invalid ? {lookup_data[131:68], 2'b00, lookup_data[65:2], 2'b00} : lookup_data;

    always @(posedge clk) begin
        tdm_write_row[5:0] <= hit0[0] ? lookup_row : lookup_row + 6'd1;
        tdm_write_row[11:6] <= hit0[1] ? lookup_row : lookup_row + 6'd1;
        tdm_write_block[65:0] <= hit0[0] ? tdm_data[65:0] : tdm_data[131:66];
        tdm_write_block[131:66] <= hit0[1] ? tdm_data[65:0] : tdm_data[131:66];
        tdm_write_tag <= lookup_round;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            tdm_write_valid <= 2'b00;
            event_tdm_blocks <= 2'd0;
            event_write_conflict <= 1'b0;
        end else begin
            tdm_write_valid <= write_valid;
            event_tdm_blocks <= {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
            event_write_conflict <= write_conflict;
        end
    end

    // packing

    bank_input_packer u_packer (
        .clk(clk),
        .reset_n(reset_n),
        .scan_enable(scan_enable),
        .alarm(status_alarm),
        .block_packet(lookup_packet),
        .block_take(lookup_take),
        .block_data(lookup_data),
        .block_start(lookup_start),
        .block_terminate(lookup_terminate),
        .client0(lookup_client0),
        .client1(lookup_client1),
        .select0(lookup_select0),
        .select1(lookup_select1),
        .hit0(lookup_hit0),
        .hit1(lookup_hit1),
        .same_client(lookup_same),
        .queue0(lookup_queue0),
        .queue1(lookup_queue1),
        .abort_clients(lookup_abort),
        .cell_valid(cell_valid),
        .cell_block0(cell_block0),
        .cell_block1(cell_block1),
        .cell_two(cell_two),
        .cell_client(cell_client),
        .cell_queue(cell_queue),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .cell_abort(cell_abort),
        .cell_ready(cell_ready),
        .event_packet_blocks(event_packet_blocks),
        .event_dropped_blocks(event_dropped_blocks),
        .event_local_aborts(event_local_aborts)
    );

endmodule
