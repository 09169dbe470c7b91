module controller_tables (
    input clk,
    input reset_n,
    input test_enable,
    input write_valid,
    input write_set,
    input [1:0] write_egress,
    input [4:0] write_slot,
    input [9:0] write_data,
    input read_set,
    input [1:0] read_egress,
    input [4:0] read_slot,
    output reg [9:0] read_data,
    input lookup_valid,
    input [3:0] lookup_position,
    input lookup_set,
    output reg [79:0] lane_entry,
    output reg [7:0] lane_valid,
    input [3:0] ahead_position,
    input ahead_set,
    output reg [31:0] ahead_push,
    output [31:0] next_ahead_push
);

    localparam integer ENTRIES = 160;

    wire [10*ENTRIES-1:0] entries;

    // slot-owner entries, set A in 0 to 79 and set B in 80 to 159
    genvar index;

    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : entry
            localparam integer CODE = 128 * (index / 80) + 32 * ((index / 20) % 4) + index % 20;

            wire hit = write_valid & ({write_set, write_egress, write_slot} == CODE[7:0]);
            wire gated_clk;
            reg [9:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(hit | ~reset_n),
                .test_enable(test_enable),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!reset_n)
                    value <= 10'd0;
                else
                    value <= write_data;
            end

            assign entries[10*index +: 10] = value;
        end
    endgenerate

    // software read port
    wire [7:0] read_index = {7'd0, read_set} * 8'd80 + {6'd0, read_egress} * 8'd20 + {3'd0, read_slot};

    always @(posedge clk) begin
        read_data <= entries[10*read_index +: 10];
    end

    // lookup of both lanes of every egress for the master word
    function [9:0] owner;
        input set;
        input integer egress;
        input integer slot;
        begin
            owner = set ? entries[10*(80 + 20*egress + slot) +: 10] : entries[10*(20*egress + slot) +: 10];
        end
    endfunction

    reg [79:0] lookup_entry;
    reg pair;
    integer egress;

    always @(*) begin
        for (egress = 0; egress < 4; egress = egress + 1) begin
            case (lookup_position)
                4'd0: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 1), owner(lookup_set, egress, 0)};
                4'd1: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 2)};
                4'd2: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 4), owner(lookup_set, egress, 3)};
                4'd3: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 5)};
                4'd4: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 7), owner(lookup_set, egress, 6)};
                4'd5: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 8)};
                4'd6: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 9)};
                4'd7: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 11), owner(lookup_set, egress, 10)};
                4'd8: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 12)};
                4'd9: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 14), owner(lookup_set, egress, 13)};
                4'd10: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 15)};
                4'd11: lookup_entry[20*egress +: 20] = {owner(lookup_set, egress, 17), owner(lookup_set, egress, 16)};
                4'd12: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 18)};
                default: lookup_entry[20*egress +: 20] = {10'd0, owner(lookup_set, egress, 19)};
            endcase
        end
    end

    always @(*) begin
        case (lookup_position)
            4'd0, 4'd2, 4'd4, 4'd7, 4'd9, 4'd11: pair = 1'b1;
            default: pair = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            lane_entry <= 80'd0;
            lane_valid <= 8'd0;
        end else begin
            lane_entry <= lookup_entry;
            lane_valid <= {4{pair & lookup_valid, lookup_valid}};
        end
    end

    // packet slots of the word that reaches the master eight cycles later, for the deadline lists,
    // decoded to stream 4 x bank + egress and egress lane
    function [2:0] packet_owner;
        input set;
        input integer owner_egress;
        input integer slot;
        reg [3:0] value;
        begin
            value = set ? entries[10*(80 + 20*owner_egress + slot) +: 4] : entries[10*(20*owner_egress + slot) +: 4];
            packet_owner = {value[3:2], value[1:0] == 2'd2};
        end
    endfunction

    // both table sets are looked up and decoded, and the set is chosen last, since it comes late
    reg [47:0] ahead_entry;
    reg ahead_pair;
    integer set;

    always @(*) begin
        for (set = 0; set < 2; set = set + 1) begin
            for (egress = 0; egress < 4; egress = egress + 1) begin
                case (ahead_position)
                    4'd0: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 1), packet_owner(set[0], egress, 0)};
                    4'd1: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 2)};
                    4'd2: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 4), packet_owner(set[0], egress, 3)};
                    4'd3: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 5)};
                    4'd4: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 7), packet_owner(set[0], egress, 6)};
                    4'd5: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 8)};
                    4'd6: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 9)};
                    4'd7: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 11), packet_owner(set[0], egress, 10)};
                    4'd8: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 12)};
                    4'd9: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 14), packet_owner(set[0], egress, 13)};
                    4'd10: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 15)};
                    4'd11: ahead_entry[24*set + 6*egress +: 6] = {packet_owner(set[0], egress, 17), packet_owner(set[0], egress, 16)};
                    4'd12: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 18)};
                    default: ahead_entry[24*set + 6*egress +: 6] = {3'd0, packet_owner(set[0], egress, 19)};
                endcase
            end
        end
    end

    always @(*) begin
        case (ahead_position)
            4'd0, 4'd2, 4'd4, 4'd7, 4'd9, 4'd11: ahead_pair = 1'b1;
            default: ahead_pair = 1'b0;
        endcase
    end

    reg [63:0] push_decode;
    integer lane;
    integer bank;

    always @(*) begin
        for (set = 0; set < 2; set = set + 1)
            for (bank = 0; bank < 4; bank = bank + 1)
                for (lane = 0; lane < 8; lane = lane + 1)
                    push_decode[32*set + 8*bank + lane] = lookup_valid & (lane % 2 == 0 || ahead_pair) & ahead_entry[24*set + 3*lane] & (ahead_entry[24*set + 3*lane + 1 +: 2] == bank[1:0]);
    end

    // the streams also take the decode a cycle early, to know whether their lists are empty
    assign next_ahead_push = !reset_n ? 32'd0 : (ahead_set ? push_decode[63:32] : push_decode[31:0]);

    always @(posedge clk) begin
        ahead_push <= next_ahead_push;
    end

endmodule
