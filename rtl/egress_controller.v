module egress_controller (
    input clk,
    input reset_n,
    input scan_mode,
    input scan_enable,
    input [6:0] scan_in,
    output [6:0] scan_out,
    output calendar_valid,
    output [3:0] calendar_position,
    output [1:0] calendar_round,
    output calendar_table,
    output calendar_pending,
    output calendar_realign,
    output [7:0] read_valid,
    output [7:0] read_tdm,
    output [7:0] read_pop,
    output [7:0] read_end,
    output [47:0] read_row,
    output [15:0] read_tag,
    output [39:0] read_queue,
    input [3:0] status_marker,
    input [3:0] status_alarm,
    input [3:0] status_append_valid,
    input [3:0] status_append_head,
    input [3:0] status_head_valid,
    input [3:0] status_refused,
    input [19:0] status_append_queue,
    input [19:0] status_head_queue,
    input [31:0] status_append_length,
    input [31:0] status_head_length,
    output [7:0] crossbar_valid,
    output [23:0] crossbar_source,
    output [7:0] packet_valid,
    output [15:0] packet_egress,
    output [39:0] packet_address,
    output [15:0] output_kind,
    output [55:0] output_address,
    output [7:0] output_valid,
    output [19:0] output_slot,
    output [3:0] output_marker,
    input cfg_valid,
    input cfg_write,
    input [8:0] cfg_address,
    input [31:0] cfg_wdata,
    output cfg_ready,
    output [31:0] cfg_rdata,
    output cfg_error,
    output cfg_interrupt
);

    `include "fxs_parameters.vh"

    assign scan_out = 7'd0;

    wire test_enable = scan_mode & scan_enable;

    // input registers
    reg reset_q;
    reg marker_q;
    reg [3:0] alarm_q;
    reg [3:0] append_valid_q;
    reg [3:0] append_head_q;
    reg [3:0] head_valid_q;
    reg [3:0] refused_q;
    reg [19:0] append_queue_q;
    reg [19:0] head_queue_q;
    reg [31:0] append_length_q;
    reg [31:0] head_length_q;
    reg request_valid_q;
    reg request_write_q;
    reg [8:0] request_address_q;
    reg [31:0] request_data_q;

    always @(posedge clk) begin
        reset_q <= reset_n;
    end

    // valid inputs take the raw reset, so that a request in the first cycle after it is kept
    always @(posedge clk) begin
        if (!reset_n) begin
            marker_q <= 1'b0;
            alarm_q <= 4'd0;
            append_valid_q <= 4'd0;
            head_valid_q <= 4'd0;
            refused_q <= 4'd0;
            request_valid_q <= 1'b0;
        end else begin
            marker_q <= status_marker[0];
            alarm_q <= status_alarm;
            append_valid_q <= status_append_valid;
            head_valid_q <= status_head_valid;
            refused_q <= status_refused;
            request_valid_q <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        append_head_q <= status_append_head;
        append_queue_q <= status_append_queue;
        head_queue_q <= status_head_queue;
        append_length_q <= status_append_length;
        head_length_q <= status_head_length;
        request_write_q <= cfg_write;
        request_address_q <= cfg_address;
        request_data_q <= cfg_wdata;
    end

    // round counter and table sets
    wire switch_request;
    wire realign_request;
    wire lookup_valid;
    wire [3:0] lookup_position;
    wire lookup_set;
    wire [3:0] ahead_position;
    wire ahead_set;
    wire [1:0] conflict_round;
    wire running;
    wire active_set;

    controller_calendar u_calendar (
        .clk(clk),
        .reset_n(reset_q),
        .marker(marker_q),
        .switch_request(switch_request),
        .realign_request(realign_request),
        .lookup_valid(lookup_valid),
        .lookup_position(lookup_position),
        .lookup_set(lookup_set),
        .ahead_position(ahead_position),
        .ahead_set(ahead_set),
        .conflict_round(conflict_round),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .output_valid(output_valid),
        .output_slot(output_slot),
        .output_marker(output_marker),
        .running(running),
        .active_set(active_set)
    );

    // slot-owner tables
    wire table_write;
    wire table_write_set;
    wire [1:0] table_write_egress;
    wire [4:0] table_write_slot;
    wire [9:0] table_write_data;
    wire table_read_set;
    wire [1:0] table_read_egress;
    wire [4:0] table_read_slot;
    wire [9:0] table_read_data;
    wire [79:0] lane_entry;
    wire [7:0] lane_valid;
    wire [31:0] ahead_push;
    wire [31:0] next_ahead_push;

    controller_tables u_tables (
        .clk(clk),
        .reset_n(reset_q),
        .test_enable(test_enable),
        .write_valid(table_write),
        .write_set(table_write_set),
        .write_egress(table_write_egress),
        .write_slot(table_write_slot),
        .write_data(table_write_data),
        .read_set(table_read_set),
        .read_egress(table_read_egress),
        .read_slot(table_read_slot),
        .read_data(table_read_data),
        .lookup_valid(lookup_valid),
        .lookup_position(lookup_position),
        .lookup_set(lookup_set),
        .lane_entry(lane_entry),
        .lane_valid(lane_valid),
        .ahead_position(ahead_position),
        .ahead_set(ahead_set),
        .ahead_push(ahead_push),
        .next_ahead_push(next_ahead_push)
    );

    // TDM reads
    wire [7:0] tdm_valid;
    wire [47:0] tdm_row;
    wire [15:0] tdm_tag;
    wire [7:0] tdm_lane_won;
    wire [23:0] tdm_lane_source;
    wire [2:0] tdm_conflicts;
    wire [15:0] lane_kind;
    wire [7:0] slot_packet;
    wire [15:0] slot_bank;

    controller_tdm u_tdm (
        .clk(clk),
        .reset_n(reset_q),
        .lane_entry(lane_entry),
        .lane_valid(lane_valid),
        .conflict_round(conflict_round),
        .read_valid(tdm_valid),
        .read_row(tdm_row),
        .read_tag(tdm_tag),
        .lane_won(tdm_lane_won),
        .lane_source(tdm_lane_source),
        .conflicts(tdm_conflicts),
        .output_kind(lane_kind),
        .slot_packet(slot_packet),
        .slot_bank(slot_bank)
    );

    // stream state, stream 4 x bank + egress
    wire [31:0] request;
    wire [79:0] next_key_first;
    wire [79:0] next_key_second;
    wire [31:0] complete_alone;
    wire [15:0] last_cell;
    wire [15:0] request_discard;
    wire [31:0] grant;
    wire [15:0] ending;
    wire [47:0] stream_class;
    wire [79:0] entry_first;
    wire [79:0] entry_second;
    wire [63:0] stream_slot_kind;
    wire [159:0] stream_slot_entry;
    wire [15:0] underruns;

    // queues of every bank
    wire [7:0] lane_grant;
    wire [15:0] lane_egress;
    wire [7:0] lane_pop;
    wire [7:0] lane_end;
    wire [7:0] lane_discard;
    wire [127:0] frames_one;
    wire [127:0] frames_two;
    wire [127:0] length_known;
    wire [1023:0] length;

    genvar bank;
    genvar egress;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : queues
            reg [31:0] end_hit;
            reg [31:0] end_hit_q;
            integer queue;

            // the stream that ends a frame names its queue by its class. The queue takes the
            // end one cycle later, and the stream leaves that frame out of its choice meanwhile.
            always @(*) begin
                for (queue = 0; queue < 32; queue = queue + 1) begin
                    if (queue < QUEUES)
                        end_hit[queue] = ending[4*bank + queue / CLASSES] & ({29'd0, stream_class[3*(4*bank + queue / CLASSES) +: 3]} == queue % CLASSES);
                    else
                        end_hit[queue] = 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!reset_q)
                    end_hit_q <= 32'd0;
                else
                    end_hit_q <= end_hit;
            end

            controller_queues u_queues (
                .clk(clk),
                .reset_n(reset_q),
                .test_enable(test_enable),
                .append_valid(append_valid_q[bank]),
                .append_queue(append_queue_q[5*bank +: 5]),
                .append_length(append_length_q[8*bank +: 8]),
                .append_head(append_head_q[bank]),
                .head_valid(head_valid_q[bank]),
                .head_queue(head_queue_q[5*bank +: 5]),
                .head_length(head_length_q[8*bank +: 8]),
                .end_hit(end_hit_q),
                .frames_one(frames_one[32*bank +: 32]),
                .frames_two(frames_two[32*bank +: 32]),
                .length_known(length_known[32*bank +: 32]),
                .length(length[256*bank +: 256])
            );
        end
    endgenerate

    // packet streams, stream 4 x bank + egress
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_streams
            for (egress = 0; egress < 4; egress = egress + 1) begin : streams
                localparam integer STREAM = 4 * bank + egress;
                localparam integer FIRST = 32 * bank + CLASSES * egress;
                localparam integer FIRST_QUEUE = CLASSES * egress;

                wire [7:0] stream_frames_one;
                wire [7:0] stream_frames_two;
                wire [7:0] stream_known;
                wire [63:0] stream_length;
                reg [7:0] event_hit;
                reg [63:0] event_length;
                wire [1:0] slot;
                wire [1:0] push;
                wire [1:0] next_push;
                integer class_index;

                // length reports of this cycle also go straight to the stream
                always @(*) begin
                    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
                        if (class_index < CLASSES && append_valid_q[bank] && append_head_q[bank] && append_queue_q[5*bank +: 5] == FIRST_QUEUE[4:0] + class_index[4:0]) begin
                            event_hit[class_index] = 1'b1;
                            event_length[8*class_index +: 8] = append_length_q[8*bank +: 8];
                        end else begin
                            event_hit[class_index] = class_index < CLASSES && head_valid_q[bank] && head_queue_q[5*bank +: 5] == FIRST_QUEUE[4:0] + class_index[4:0];
                            event_length[8*class_index +: 8] = head_length_q[8*bank +: 8];
                        end
                    end
                end

                if (CLASSES < 8) begin : narrow
                    assign stream_frames_one = {{8-CLASSES{1'b0}}, frames_one[FIRST +: CLASSES]};
                    assign stream_frames_two = {{8-CLASSES{1'b0}}, frames_two[FIRST +: CLASSES]};
                    assign stream_known = {{8-CLASSES{1'b0}}, length_known[FIRST +: CLASSES]};
                    assign stream_length = {{64-8*CLASSES{1'b0}}, length[8*FIRST +: 8*CLASSES]};
                end else begin : full
                    assign stream_frames_one = frames_one[FIRST +: 8];
                    assign stream_frames_two = frames_two[FIRST +: 8];
                    assign stream_known = length_known[FIRST +: 8];
                    assign stream_length = length[8*FIRST +: 64];
                end

                // slots of this cycle and slot deadlines entering the list, by egress lane
                assign slot[0] = slot_packet[2*egress] & (slot_bank[4*egress +: 2] == bank);
                assign slot[1] = slot_packet[2*egress + 1] & (slot_bank[4*egress + 2 +: 2] == bank);
                assign push = ahead_push[2*STREAM +: 2];
                assign next_push = next_ahead_push[2*STREAM +: 2];

                controller_stream u_stream (
                    .clk(clk),
                    .reset_n(reset_q),
                    .frames_one(stream_frames_one),
                    .frames_two(stream_frames_two),
                    .length_known(stream_known),
                    .length(stream_length),
                    .event_hit(event_hit),
                    .event_length(event_length),
                    .slot(slot),
                    .push(push),
                    .next_push(next_push),
                    .lane_free(~tdm_valid[2*bank +: 2]),
                    .grant(grant[2*STREAM +: 2]),
                    .request(request[2*STREAM +: 2]),
                    .next_key_first(next_key_first[5*STREAM +: 5]),
                    .next_key_second(next_key_second[5*STREAM +: 5]),
                    .complete_alone(complete_alone[2*STREAM +: 2]),
                    .last_cell(last_cell[STREAM]),
                    .request_discard(request_discard[STREAM]),
                    .stream_class(stream_class[3*STREAM +: 3]),
                    .ending(ending[STREAM]),
                    .entry_first(entry_first[5*STREAM +: 5]),
                    .entry_second(entry_second[5*STREAM +: 5]),
                    .slot_kind(stream_slot_kind[4*STREAM +: 4]),
                    .slot_entry(stream_slot_entry[10*STREAM +: 10]),
                    .underrun(underruns[STREAM])
                );
            end
        end
    endgenerate

    // egress stage commands: each packet slot names one bank, whose stream settles it
    reg [15:0] slot_kind;
    reg [55:0] slot_address;
    integer lane;
    integer index;

    always @(*) begin
        slot_kind = 16'd0;
        slot_address = 56'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (index = 0; index < 4; index = index + 1) begin
                if (slot_bank[2*lane +: 2] == index[1:0]) begin
                    slot_kind[2*lane +: 2] = stream_slot_kind[4*(4*index + lane / 2) + 2*(lane % 2) +: 2];
                    slot_address[7*lane +: 7] = {index[1:0], stream_slot_entry[10*(4*index + lane / 2) + 5*(lane % 2) +: 5]};
                end
            end
        end
    end

    controller_outputs u_outputs (
        .clk(clk),
        .reset_n(reset_q),
        .slot_kind(slot_kind),
        .slot_address(slot_address),
        .lane_kind(lane_kind),
        .output_kind(output_kind),
        .output_address(output_address)
    );

    // read scheduling
    controller_arbiter u_arbiter (
        .clk(clk),
        .reset_n(reset_q),
        .request(request),
        .lane_free(~tdm_valid),
        .next_key_first(next_key_first),
        .next_key_second(next_key_second),
        .complete_alone(complete_alone),
        .last_cell(last_cell),
        .request_discard(request_discard),
        .grant(grant),
        .lane_grant(lane_grant),
        .lane_egress(lane_egress),
        .lane_pop(lane_pop),
        .lane_end(lane_end),
        .lane_discard(lane_discard)
    );

    // read, crossbar and event commands
    wire [2:0] frames_sent;
    wire [15:0] packet_blocks;

    controller_commands u_commands (
        .clk(clk),
        .reset_n(reset_q),
        .tdm_valid(tdm_valid),
        .tdm_row(tdm_row),
        .tdm_tag(tdm_tag),
        .tdm_lane_won(tdm_lane_won),
        .tdm_lane_source(tdm_lane_source),
        .lane_grant(lane_grant),
        .lane_egress(lane_egress),
        .lane_pop(lane_pop),
        .lane_end(lane_end),
        .lane_discard(lane_discard),
        .stream_class(stream_class),
        .entry_first(entry_first),
        .entry_second(entry_second),
        .read_valid(read_valid),
        .read_tdm(read_tdm),
        .read_pop(read_pop),
        .read_end(read_end),
        .read_row(read_row),
        .read_tag(read_tag),
        .read_queue(read_queue),
        .crossbar_valid(crossbar_valid),
        .crossbar_source(crossbar_source),
        .packet_valid(packet_valid),
        .packet_egress(packet_egress),
        .packet_address(packet_address),
        .frames_sent(frames_sent),
        .packet_blocks(packet_blocks)
    );

    // configuration bus
    controller_registers u_registers (
        .clk(clk),
        .reset_n(reset_q),
        .request_valid(request_valid_q),
        .request_write(request_write_q),
        .request_address(request_address_q),
        .request_data(request_data_q),
        .cfg_ready(cfg_ready),
        .cfg_rdata(cfg_rdata),
        .cfg_error(cfg_error),
        .cfg_interrupt(cfg_interrupt),
        .table_write(table_write),
        .table_write_set(table_write_set),
        .table_write_egress(table_write_egress),
        .table_write_slot(table_write_slot),
        .table_write_data(table_write_data),
        .table_read_set(table_read_set),
        .table_read_egress(table_read_egress),
        .table_read_slot(table_read_slot),
        .table_read_data(table_read_data),
        .switch_request(switch_request),
        .realign_request(realign_request),
        .running(running),
        .active_set(active_set),
        .pending(calendar_pending),
        .bank_set(calendar_table),
        .tdm_conflicts(tdm_conflicts),
        .underruns(underruns),
        .refused(refused_q),
        .frames_sent(frames_sent),
        .packet_blocks(packet_blocks),
        .alarm(|alarm_q)
    );

endmodule
