    localparam int POSITIONS = 14;
    localparam int SLOTS = 20;
    localparam int BANKS = 4;
    localparam int EGRESSES = 4;
    localparam int CLIENTS = 20;
    localparam int HISTORY = 64;

    localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b10};
    localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b10};
    localparam logic [65:0] ORDERED_SET_BLOCK = {32'd0, 24'h000001, 8'h4B, 2'b10};

    localparam int KIND_IDLE = 0;
    localparam int KIND_ERROR = 1;
    localparam int KIND_TDM = 2;
    localparam int KIND_START = 3;
    localparam int KIND_DATA = 4;
    localparam int KIND_TERMINATE = 5;
    localparam int KIND_OTHER = 6;

    localparam logic [7:0] TAG_TDM = 8'hC3;
    localparam logic [7:0] TAG_START = 8'hA5;
    localparam logic [7:0] TAG_DATA = 8'h96;
    localparam logic [7:0] TAG_TERMINATE = 8'h69;
    localparam logic [7:0] TAG_UNUSED = 8'hEE;
    localparam logic [7:0] TAG_FILLER = 8'hDD;

    // calendar pattern
    logic [1:0] position_valid [POSITIONS];
    int position_slot [POSITIONS];
    int slot_position [SLOTS];
    int slot_lane [SLOTS];

    function automatic int pattern_slot(int position);
        case (position)
            0: return 0;
            1: return 2;
            2: return 3;
            3: return 5;
            4: return 6;
            5: return 8;
            6: return 9;
            7: return 10;
            8: return 12;
            9: return 13;
            10: return 15;
            11: return 16;
            12: return 18;
            13: return 19;
            default: return 20;
        endcase
    endfunction

    function automatic void init_calendar();
        for (int position = 0; position < POSITIONS; position++) begin
            position_slot[position] = pattern_slot(position);
            position_valid[position] = pattern_slot(position + 1) - pattern_slot(position) == 2 ? 2'b11 : 2'b01;
            slot_position[position_slot[position]] = position;
            slot_lane[position_slot[position]] = 0;
            if (position_valid[position] == 2'b11) begin
                slot_position[position_slot[position] + 1] = position;
                slot_lane[position_slot[position] + 1] = 1;
            end
        end
    endfunction

    // block contents
    function automatic logic [31:0] mix32(logic [31:0] value);
        logic [31:0] x;
        x = value ^ (value >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic [7:0] terminate_type(int choice);
        case (choice % 8)
            0: return 8'h87;
            1: return 8'h99;
            2: return 8'hAA;
            3: return 8'hB4;
            4: return 8'hCC;
            5: return 8'hD2;
            6: return 8'hE1;
            default: return 8'hFF;
        endcase
    endfunction

    function automatic bit is_terminate_type(logic [7:0] value);
        for (int choice = 0; choice < 8; choice++)
            if (value == terminate_type(choice))
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [65:0] tdm_block(int bank, int slot, int round);
        logic [31:0] hash;
        hash = mix32({1'b0, bank[1:0], slot[4:0], round[23:0]});
        return {TAG_TDM, bank[1:0], slot[4:0], round[23:0], hash[24:0], 2'b01};
    endfunction

    function automatic logic [65:0] packet_block(int bank, int client, int frame_number, int index, int length);
        logic [31:0] hash;
        hash = mix32({1'b1, bank[1:0], client[4:0], frame_number[15:0], index[7:0]});
        if (index == 0)
            return {TAG_START, bank[1:0], client[4:0], frame_number[15:0], length[7:0], hash[16:0], 8'h78, 2'b10};
        if (index == length - 1)
            return {TAG_TERMINATE, bank[1:0], client[4:0], frame_number[15:0], index[7:0], hash[16:0],
                    terminate_type(int'(hash[31:29])), 2'b10};
        return {TAG_DATA, bank[1:0], client[4:0], frame_number[15:0], index[7:0], hash[24:0], 2'b01};
    endfunction

    function automatic logic [65:0] filler_block(logic [7:0] tag, int bank, int slot, int cycle_number);
        logic [31:0] hash;
        hash = mix32({bank[1:0], slot[4:0], cycle_number[24:0]});
        return {tag, bank[1:0], slot[4:0], cycle_number[24:0], hash[23:0], 2'b01};
    endfunction

    // block decoding
    function automatic int block_kind(logic [65:0] block);
        if (block == IDLE_BLOCK)
            return KIND_IDLE;
        if (block == ERROR_BLOCK)
            return KIND_ERROR;
        if (block[1:0] == 2'b01 && block[65:58] == TAG_TDM)
            return KIND_TDM;
        if (block[1:0] == 2'b01 && block[65:58] == TAG_DATA)
            return KIND_DATA;
        if (block[1:0] == 2'b10 && block[9:2] == 8'h78 && block[65:58] == TAG_START)
            return KIND_START;
        if (block[1:0] == 2'b10 && is_terminate_type(block[9:2]) && block[65:58] == TAG_TERMINATE)
            return KIND_TERMINATE;
        return KIND_OTHER;
    endfunction

    function automatic int field_bank(logic [65:0] block);
        return int'(block[57:56]);
    endfunction

    function automatic int field_client(logic [65:0] block);
        return int'(block[55:51]);
    endfunction

    function automatic int field_sequence(logic [65:0] block);
        return int'(block[50:35]);
    endfunction

    function automatic int field_index(logic [65:0] block);
        return int'(block[34:27]);
    endfunction

    function automatic int field_round(logic [65:0] block);
        return int'(block[50:27]);
    endfunction

    function automatic string describe_block(logic [65:0] block);
        case (block_kind(block))
            KIND_IDLE: return "idle";
            KIND_ERROR: return "error block";
            KIND_TDM: return $sformatf("tdm bank %0d slot %0d round %0d", field_bank(block), field_client(block),
                                       field_round(block));
            KIND_START: return $sformatf("start bank %0d client %0d frame %0d length %0d", field_bank(block),
                                         field_client(block), field_sequence(block), field_index(block));
            KIND_DATA: return $sformatf("data bank %0d client %0d frame %0d block %0d", field_bank(block),
                                        field_client(block), field_sequence(block), field_index(block));
            KIND_TERMINATE: return $sformatf("terminate bank %0d client %0d frame %0d block %0d", field_bank(block),
                                             field_client(block), field_sequence(block), field_index(block));
            default: return $sformatf("block %h", block);
        endcase
    endfunction

    // table entries
    function automatic int unsigned map_tdm(int sub_bank);
        return 32'd1 | (sub_bank << 2);
    endfunction

    function automatic int unsigned map_packet(int client, int egress, int class_number);
        return 32'd2 | (client << 4) | (egress << 10) | (class_number << 12);
    endfunction

    function automatic int unsigned owner_tdm(int bank, int slot, int sub_bank);
        return 32'd1 | (bank << 2) | (slot << 4) | (sub_bank << 9);
    endfunction

    function automatic int unsigned owner_packet(int bank);
        return 32'd2 | (bank << 2);
    endfunction

    function automatic int entry_type(int unsigned entry);
        return int'(entry[1:0]);
    endfunction

    function automatic int map_sub_bank(int unsigned entry);
        return int'(entry[2]);
    endfunction

    function automatic int map_client(int unsigned entry);
        return int'(entry[8:4]);
    endfunction

    function automatic int map_egress(int unsigned entry);
        return int'(entry[11:10]);
    endfunction

    function automatic int map_class(int unsigned entry);
        return int'(entry[14:12]);
    endfunction

    function automatic int owner_bank(int unsigned entry);
        return int'(entry[3:2]);
    endfunction

    function automatic int owner_slot(int unsigned entry);
        return int'(entry[8:4]);
    endfunction

    function automatic int owner_sub_bank(int unsigned entry);
        return int'(entry[9]);
    endfunction
