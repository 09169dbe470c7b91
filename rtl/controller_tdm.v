module controller_tdm (
    input clk,
    input reset_n,
    input [79:0] lane_entry,
    input [7:0] lane_valid,
    input [1:0] conflict_round,
    output reg [7:0] read_valid,
    output reg [47:0] read_row,
    output reg [15:0] read_tag,
    output reg [7:0] lane_won,
    output reg [23:0] lane_source,
    output reg [2:0] conflicts,
    output [15:0] output_kind,
    output [7:0] slot_packet,
    output reg [15:0] slot_bank
);

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_TDM = 2'd1;
    localparam [1:0] KIND_PACKET = 2'd2;
    localparam [1:0] KIND_ERROR = 2'd3;

    // lane record: tdm, packet, bank, slot, sub-bank
    localparam integer RECORD = 10;
    localparam integer DELAY = 4;

    reg [8*RECORD-1:0] record;
    reg [8*RECORD*DELAY-1:0] carry;

    integer lane;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            record[RECORD*lane] = lane_valid[lane] & (lane_entry[10*lane +: 2] == 2'd1);
            record[RECORD*lane + 1] = lane_valid[lane] & (lane_entry[10*lane +: 2] == 2'd2);
            record[RECORD*lane + 2 +: 2] = lane_entry[10*lane + 2 +: 2];
            record[RECORD*lane + 4 +: 5] = lane_entry[10*lane + 4 +: 5];
            record[RECORD*lane + 9] = lane_entry[10*lane + 9];
        end
    end

    // the owner entries wait here until one cycle before their word is at the banks' in_* ports
    always @(posedge clk) begin
        if (!reset_n)
            carry <= {8*RECORD*DELAY{1'b0}};
        else
            carry <= {carry[8*RECORD*(DELAY-1)-1:0], record};
    end

    wire [8*RECORD-1:0] current = carry[8*RECORD*(DELAY-1) +: 8*RECORD];

    // lower egress lanes win a sub-bank
    reg [7:0] tdm;
    reg [7:0] packet;
    reg [23:0] target;
    reg [7:0] won;
    reg [7:0] lost;
    reg [7:0] taken;
    reg [47:0] row;
    reg [15:0] tag;
    reg [2:0] lost_count;
    reg [15:0] kind;
    integer other;
    integer sub_bank;

    wire [1:0] previous_round = conflict_round - 2'd1;
    wire [5:0] row_base = previous_round[0] ? 6'd20 : 6'd0;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            tdm[lane] = current[RECORD*lane];
            packet[lane] = current[RECORD*lane + 1];
            target[3*lane +: 3] = {current[RECORD*lane + 2 +: 2], current[RECORD*lane + 9]};
        end

        for (lane = 0; lane < 8; lane = lane + 1) begin
            lost[lane] = 1'b0;
            for (other = 0; other < lane; other = other + 1)
                lost[lane] = lost[lane] | tdm[other] & (target[3*other +: 3] == target[3*lane +: 3]);
            lost[lane] = lost[lane] & tdm[lane];
            won[lane] = tdm[lane] & ~lost[lane];
        end

        taken = 8'd0;
        row = 48'd0;
        tag = 16'd0;
        for (sub_bank = 0; sub_bank < 8; sub_bank = sub_bank + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (won[lane] && target[3*lane +: 3] == sub_bank[2:0]) begin
                    taken[sub_bank] = 1'b1;
                    row[6*sub_bank +: 6] = row_base + {1'b0, current[RECORD*lane + 4 +: 5]};
                    tag[2*sub_bank +: 2] = previous_round;
                end
            end
        end

        lost_count = 3'd0;
        for (lane = 0; lane < 8; lane = lane + 1)
            lost_count = lost_count + {2'd0, lost[lane]};

        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (won[lane])
                kind[2*lane +: 2] = KIND_TDM;
            else if (lost[lane])
                kind[2*lane +: 2] = KIND_ERROR;
            else if (packet[lane])
                kind[2*lane +: 2] = KIND_PACKET;
            else
                kind[2*lane +: 2] = KIND_IDLE;
        end
    end

    // lanes taken, a cycle before the reads leave
    reg [7:0] next_taken;
    reg [7:0] next_won;
    reg [47:0] next_row;
    reg [15:0] next_tag;
    reg [23:0] next_source;

    always @(posedge clk) begin
        if (!reset_n) begin
            next_taken <= 8'd0;
            next_won <= 8'd0;
            conflicts <= 3'd0;
            read_valid <= 8'd0;
            lane_won <= 8'd0;
        end else begin
            next_taken <= taken;
            next_won <= won;
            conflicts <= lost_count;
            read_valid <= next_taken;
            lane_won <= next_won;
        end
    end

    always @(posedge clk) begin
        next_row <= row;
        next_tag <= tag;
        next_source <= target;
        read_row <= next_row;
        read_tag <= next_tag;
        lane_source <= next_source;
    end

    // lane kinds travel on to the egress stage commands
    reg [16*6-1:0] kind_carry;

    always @(posedge clk) begin
        if (!reset_n)
            kind_carry <= 96'd0;
        else
            kind_carry <= {kind_carry[16*5-1:0], kind};
    end

    assign output_kind = kind_carry[16*5 +: 16];

    // packet slots and their banks in the cycle of their TDM read time
    reg [15:0] next_bank;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            next_bank[2*lane +: 2] <= target[3*lane + 1 +: 2];
        slot_bank <= next_bank;
    end

    genvar slot_lane;

    generate
        for (slot_lane = 0; slot_lane < 8; slot_lane = slot_lane + 1) begin : slot
            assign slot_packet[slot_lane] = kind_carry[16 + 2*slot_lane +: 2] == KIND_PACKET;
        end
    endgenerate

endmodule
