module controller_commands (
    input clk,
    input reset_n,
    input [7:0] tdm_valid,
    input [47:0] tdm_row,
    input [15:0] tdm_tag,
    input [7:0] tdm_lane_won,
    input [23:0] tdm_lane_source,
    input [7:0] lane_grant,
    input [15:0] lane_egress,
    input [7:0] lane_pop,
    input [7:0] lane_end,
    input [7:0] lane_discard,
    input [47:0] stream_class,
    input [79:0] entry_first,
    input [79:0] entry_second,
    output reg [7:0] read_valid,
    output reg [7:0] read_tdm,
    output reg [7:0] read_pop,
    output reg [7:0] read_end,
    output reg [47:0] read_row,
    output reg [15:0] read_tag,
    output reg [39:0] read_queue,
    output reg [7:0] crossbar_valid,
    output reg [23:0] crossbar_source,
    output reg [7:0] packet_valid,
    output reg [15:0] packet_egress,
    output reg [39:0] packet_address,
    output reg [2:0] frames_sent,
    output reg [15:0] packet_blocks
);

    `include "fxs_parameters.vh"

    // reads toward the banks
    reg [39:0] lane_queue;
    reg [39:0] entry;
    reg [7:0] block_valid;
    reg [15:0] block_egress;
    reg [39:0] block_entry;
    reg [7:0] tdm_won;
    reg [23:0] tdm_source;
    reg [3:0] packet_count [0:3];
    integer lane;
    integer stream;
    integer egress;

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            stream = 4 * (lane / 2) + {30'd0, lane_egress[2*lane +: 2]};
            lane_queue[5*lane +: 5] = lane_egress[2*lane +: 2] * CLASSES[4:0] + {2'd0, stream_class[3*stream +: 3]};
            entry[5*lane +: 5] = lane[0] ? entry_second[5*stream +: 5] : entry_first[5*stream +: 5];
        end
    end

    // packet reads per egress, counted from the read registers
    always @(*) begin
        for (egress = 0; egress < 4; egress = egress + 1) begin
            packet_count[egress] = 4'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (read_valid[lane] && !read_tdm[lane] && block_egress[2*lane +: 2] == egress[1:0])
                    packet_count[egress] = packet_count[egress] + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 8'd0;
            read_tdm <= 8'd0;
            read_pop <= 8'd0;
            read_end <= 8'd0;
            frames_sent <= 3'd0;
            packet_blocks <= 16'd0;
        end else begin
            read_valid <= tdm_valid | lane_grant;
            read_tdm <= tdm_valid;
            read_pop <= lane_grant & lane_pop;
            read_end <= lane_grant & lane_end;
            frames_sent <= {2'd0, read_end[0]} + {2'd0, read_end[1]} + {2'd0, read_end[2]} + {2'd0, read_end[3]} + {2'd0, read_end[4]} + {2'd0, read_end[5]} + {2'd0, read_end[6]} + {2'd0, read_end[7]};
            packet_blocks <= {packet_count[3], packet_count[2], packet_count[1], packet_count[0]};
        end
    end

    always @(posedge clk) begin
        read_row <= tdm_row;
        read_tag <= tdm_tag;
        read_queue <= lane_queue;
    end

    // crossbar and packet commands follow the reads by three cycles
    always @(posedge clk) begin
        if (!reset_n) begin
            block_valid <= 8'd0;
            tdm_won <= 8'd0;
        end else begin
            block_valid <= lane_grant & ~lane_discard;
            tdm_won <= tdm_lane_won;
        end
    end

    always @(posedge clk) begin
        block_egress <= lane_egress;
        block_entry <= entry;
        tdm_source <= tdm_lane_source;
    end

    // crossbar sources
    reg [7:0] command_valid;
    reg [23:0] command_source;

    always @(*) begin
        command_valid = tdm_won;
        command_source = 24'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (tdm_won[lane])
                command_source[3*lane +: 3] = tdm_source[3*lane +: 3];
        end
    end

    // a packet command names the egress and ring entry of its sub-bank lane's block
    reg [7:0] delayed_valid;
    reg [23:0] delayed_source;
    reg [7:0] delayed_packet;
    reg [15:0] delayed_egress;
    reg [39:0] delayed_address;
    reg [7:0] staged_valid;
    reg [23:0] staged_source;
    reg [7:0] staged_packet;
    reg [15:0] staged_egress;
    reg [39:0] staged_address;

    always @(posedge clk) begin
        if (!reset_n) begin
            staged_valid <= 8'd0;
            staged_packet <= 8'd0;
            delayed_valid <= 8'd0;
            delayed_packet <= 8'd0;
            crossbar_valid <= 8'd0;
            packet_valid <= 8'd0;
        end else begin
            staged_valid <= command_valid;
            staged_packet <= block_valid;
            delayed_valid <= staged_valid;
            delayed_packet <= staged_packet;
            crossbar_valid <= delayed_valid;
            packet_valid <= delayed_packet;
        end
    end

    always @(posedge clk) begin
        staged_source <= command_source;
        staged_egress <= block_egress;
        staged_address <= block_entry;
        delayed_source <= staged_source;
        delayed_egress <= staged_egress;
        delayed_address <= staged_address;
        crossbar_source <= delayed_source;
        packet_egress <= delayed_egress;
        packet_address <= delayed_address;
    end

endmodule
