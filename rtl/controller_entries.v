module controller_entries (
    input clk,
    input reset_n,
    input [19:0] lane_entry,
    input [1:0] lane_valid,
    output reg [7:0] push_count,
    output reg [15:0] push_address_first,
    output reg [15:0] push_address_second,
    input [7:0] pop_filled,
    input [3:0] pop_error,
    input [15:0] pop_address_first,
    input [15:0] pop_address_second,
    input [3:0] pop_ahead_first,
    input [3:0] pop_ahead_second,
    input [3:0] lane_kind,
    output reg [3:0] output_kind,
    output reg [9:0] output_address
);

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_PACKET = 2'd2;
    localparam [1:0] KIND_ERROR = 2'd3;

    // packet slots take the next entries of the buffer in slot order
    reg [3:0] allocate_pointer;

    wire packet_first = lane_valid[0] & (lane_entry[1:0] == 2'd2);
    wire packet_second = lane_valid[1] & (lane_entry[11:10] == 2'd2);
    wire [1:0] bank_first = lane_entry[3:2];
    wire [1:0] bank_second = lane_entry[13:12];
    wire [3:0] address_first = allocate_pointer;
    wire [3:0] address_second = allocate_pointer + {3'd0, packet_first};

    integer bank;
    reg hit_first;
    reg hit_second;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            hit_first = packet_first & (bank_first == bank[1:0]);
            hit_second = packet_second & (bank_second == bank[1:0]);
            push_count[2*bank +: 2] = {1'b0, hit_first} + {1'b0, hit_second};
            push_address_first[4*bank +: 4] = hit_first ? address_first : address_second;
            push_address_second[4*bank +: 4] = address_second;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            allocate_pointer <= 4'd0;
        else
            allocate_pointer <= allocate_pointer + {3'd0, packet_first} + {3'd0, packet_second};
    end

    // entries filled in time, entries expired inside a frame, and entries that took a block read
    // ahead, which stays in an ahead entry of its stream
    reg [15:0] filled;
    reg [15:0] failed;
    reg [15:0] taken_ahead;
    reg [31:0] source_bank;
    reg [15:0] clear;
    reg [15:0] fill;
    reg [15:0] fail;
    reg [15:0] fill_ahead;
    integer entry;

    always @(*) begin
        clear = 16'd0;
        fill = 16'd0;
        fail = 16'd0;
        fill_ahead = 16'd0;
        for (entry = 0; entry < 16; entry = entry + 1) begin
            clear[entry] = packet_first & (address_first == entry[3:0]) | packet_second & (address_second == entry[3:0]);
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (pop_address_first[4*bank +: 4] == entry[3:0]) begin
                    if (pop_filled[2*bank +: 2] != 2'd0) begin
                        fill[entry] = 1'b1;
                        fill_ahead[entry] = pop_ahead_first[bank];
                    end else if (pop_error[bank]) begin
                        fail[entry] = 1'b1;
                    end
                end
                if (pop_address_second[4*bank +: 4] == entry[3:0]) begin
                    if (pop_filled[2*bank +: 2] == 2'd2) begin
                        fill[entry] = 1'b1;
                        fill_ahead[entry] = pop_ahead_second[bank];
                    end else if (pop_error[bank] && pop_filled[2*bank +: 2] == 2'd1) begin
                        fail[entry] = 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            filled <= 16'd0;
            failed <= 16'd0;
        end else begin
            filled <= (filled & ~clear) | fill;
            failed <= (failed & ~clear) | fail;
        end
    end

    always @(posedge clk) begin
        taken_ahead <= (taken_ahead & ~fill) | fill_ahead;
        for (entry = 0; entry < 16; entry = entry + 1) begin
            if (packet_first && address_first == entry[3:0])
                source_bank[2*entry +: 2] <= bank_first;
            else if (packet_second && address_second == entry[3:0])
                source_bank[2*entry +: 2] <= bank_second;
        end
    end

    // egress stage commands, in the same slot order. A block read ahead sits in buffer entry
    // 16 + 4 x bank + n, and each stream's ahead entries are sent in the order they were written.
    reg [3:0] output_pointer;
    reg [7:0] ahead_pointer;
    reg [1:0] ahead_slot_first;
    reg [1:0] ahead_slot_second;
    reg [7:0] ahead_sent;

    wire output_packet_first = lane_kind[1:0] == KIND_PACKET;
    wire output_packet_second = lane_kind[3:2] == KIND_PACKET;
    wire [3:0] output_first = output_pointer;
    wire [3:0] output_second = output_pointer + {3'd0, output_packet_first};
    wire [1:0] bank_out_first = source_bank[2*output_first +: 2];
    wire [1:0] bank_out_second = source_bank[2*output_second +: 2];
    wire ahead_out_first = output_packet_first & filled[output_first] & taken_ahead[output_first];
    wire ahead_out_second = output_packet_second & filled[output_second] & taken_ahead[output_second];
    wire same_bank = ahead_out_first & (bank_out_first == bank_out_second);

    always @(*) begin
        ahead_slot_first = 2'd0;
        ahead_slot_second = 2'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (bank_out_first == bank[1:0])
                ahead_slot_first = ahead_pointer[2*bank +: 2];
            if (bank_out_second == bank[1:0])
                ahead_slot_second = ahead_pointer[2*bank +: 2] + {1'b0, same_bank};
            ahead_sent[2*bank +: 2] = {1'b0, ahead_out_first & (bank_out_first == bank[1:0])} + {1'b0, ahead_out_second & (bank_out_second == bank[1:0])};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            ahead_pointer <= 8'd0;
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1)
                ahead_pointer[2*bank +: 2] <= ahead_pointer[2*bank +: 2] + ahead_sent[2*bank +: 2];
        end
    end

    function [1:0] packet_kind;
        input [3:0] address;
        input [15:0] filled_entries;
        input [15:0] failed_entries;
        begin
            if (filled_entries[address])
                packet_kind = KIND_PACKET;
            else if (failed_entries[address])
                packet_kind = KIND_ERROR;
            else
                packet_kind = KIND_IDLE;
        end
    endfunction

    always @(posedge clk) begin
        if (!reset_n) begin
            output_pointer <= 4'd0;
            output_kind <= 4'd0;
            output_address <= 10'd0;
        end else begin
            output_pointer <= output_pointer + {3'd0, output_packet_first} + {3'd0, output_packet_second};
            output_kind[1:0] <= output_packet_first ? packet_kind(output_first, filled, failed) : lane_kind[1:0];
            output_kind[3:2] <= output_packet_second ? packet_kind(output_second, filled, failed) : lane_kind[3:2];
            output_address[4:0] <= ahead_out_first ? {1'b1, bank_out_first, ahead_slot_first} : (output_packet_first ? {1'b0, output_first} : 5'd0);
            output_address[9:5] <= ahead_out_second ? {1'b1, bank_out_second, ahead_slot_second} : (output_packet_second ? {1'b0, output_second} : 5'd0);
        end
    end

endmodule
