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
    output reg [7:0] lane_valid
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

endmodule
