module egress_controller (
    input clk,
    input reset_n,
    input scan_mode,
    input scan_enable,
    input [4:0] scan_in,
    output [4:0] scan_out,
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
    output [7:0] crossbar_packet,
    output [23:0] crossbar_source,
    output [39:0] crossbar_address,
    output [15:0] output_kind,
    output [39:0] output_address,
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

    assign scan_out = 5'd0;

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
        .lane_valid(lane_valid)
    );

    // TDM reads
    wire [7:0] next_taken;
    wire [3:0] next_free_one;
    wire [3:0] next_free_two;
    wire [7:0] tdm_valid;
    wire [47:0] tdm_row;
    wire [15:0] tdm_tag;
    wire [7:0] tdm_lane_won;
    wire [23:0] tdm_lane_source;
    wire [3:0] egress_free_two;
    wire [2:0] tdm_conflicts;
    wire [15:0] lane_kind;

    controller_tdm u_tdm (
        .clk(clk),
        .reset_n(reset_q),
        .lane_entry(lane_entry),
        .lane_valid(lane_valid),
        .conflict_round(conflict_round),
        .next_taken(next_taken),
        .next_free_one(next_free_one),
        .next_free_two(next_free_two),
        .read_valid(tdm_valid),
        .read_row(tdm_row),
        .read_tag(tdm_tag),
        .lane_won(tdm_lane_won),
        .lane_source(tdm_lane_source),
        .egress_free_two(egress_free_two),
        .conflicts(tdm_conflicts),
        .output_kind(lane_kind)
    );

    // stream state, stream 4 x bank + egress
    wire [31:0] push_count;
    wire [63:0] push_address_first;
    wire [63:0] push_address_second;
    wire [31:0] grant;
    wire [15:0] request_even;
    wire [15:0] request_odd;
    wire [15:0] request_pair;
    wire [15:0] request_last;
    wire [15:0] request_last_pair;
    wire [15:0] request_discard;
    wire [79:0] request_level;
    wire [15:0] ending;
    wire [47:0] stream_class;
    wire [79:0] head_address_first;
    wire [79:0] head_address_second;
    wire [31:0] pop_filled;
    wire [15:0] pop_error;
    wire [63:0] pop_address_first;
    wire [63:0] pop_address_second;
    wire [15:0] pop_ahead_first;
    wire [15:0] pop_ahead_second;

    // queues of every bank
    wire [7:0] lane_grant;
    wire [15:0] lane_egress;
    wire [7:0] lane_second;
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
    wire [3:0] append_ten;
    wire [3:0] append_eleven;
    wire [3:0] head_ten;
    wire [3:0] head_eleven;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : short_length
            assign append_ten[bank] = append_length_q[8*bank +: 8] == 8'd10;
            assign append_eleven[bank] = append_length_q[8*bank +: 8] == 8'd11;
            assign head_ten[bank] = head_length_q[8*bank +: 8] == 8'd10;
            assign head_eleven[bank] = head_length_q[8*bank +: 8] == 8'd11;
        end
    endgenerate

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
                reg [7:0] event_ten;
                reg [7:0] event_eleven;
                integer class_index;

                // length reports of this cycle also go straight to the stream
                always @(*) begin
                    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
                        if (class_index < CLASSES && append_valid_q[bank] && append_head_q[bank] && append_queue_q[5*bank +: 5] == FIRST_QUEUE[4:0] + class_index[4:0]) begin
                            event_hit[class_index] = 1'b1;
                            event_length[8*class_index +: 8] = append_length_q[8*bank +: 8];
                            event_ten[class_index] = append_ten[bank];
                            event_eleven[class_index] = append_eleven[bank];
                        end else begin
                            event_hit[class_index] = class_index < CLASSES && head_valid_q[bank] && head_queue_q[5*bank +: 5] == FIRST_QUEUE[4:0] + class_index[4:0];
                            event_length[8*class_index +: 8] = head_length_q[8*bank +: 8];
                            event_ten[class_index] = head_ten[bank];
                            event_eleven[class_index] = head_eleven[bank];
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

                controller_stream #(
                    .BANK(bank)
                ) u_stream (
                    .clk(clk),
                    .reset_n(reset_q),
                    .frames_one(stream_frames_one),
                    .frames_two(stream_frames_two),
                    .length_known(stream_known),
                    .length(stream_length),
                    .event_hit(event_hit),
                    .event_length(event_length),
                    .event_ten(event_ten),
                    .event_eleven(event_eleven),
                    .push_count(push_count[2*STREAM +: 2]),
                    .push_address_first(push_address_first[4*STREAM +: 4]),
                    .push_address_second(push_address_second[4*STREAM +: 4]),
                    .lane_free_even(~next_taken[2*bank]),
                    .lane_free_odd(~next_taken[2*bank + 1]),
                    .free_one(next_free_one[egress]),
                    .free_two(next_free_two[egress]),
                    .grant(grant[2*STREAM +: 2]),
                    .request_even(request_even[STREAM]),
                    .request_odd(request_odd[STREAM]),
                    .request_pair(request_pair[STREAM]),
                    .request_last(request_last[STREAM]),
                    .request_last_pair(request_last_pair[STREAM]),
                    .request_discard(request_discard[STREAM]),
                    .request_level(request_level[5*STREAM +: 5]),
                    .stream_class(stream_class[3*STREAM +: 3]),
                    .ending(ending[STREAM]),
                    .head_address_first(head_address_first[5*STREAM +: 5]),
                    .head_address_second(head_address_second[5*STREAM +: 5]),
                    .pop_filled(pop_filled[2*STREAM +: 2]),
                    .pop_error(pop_error[STREAM]),
                    .pop_address_first(pop_address_first[4*STREAM +: 4]),
                    .pop_address_second(pop_address_second[4*STREAM +: 4]),
                    .pop_ahead_first(pop_ahead_first[STREAM]),
                    .pop_ahead_second(pop_ahead_second[STREAM])
                );
            end
        end
    endgenerate

    // packet buffer entries of every egress
    generate
        for (egress = 0; egress < 4; egress = egress + 1) begin : entries
            wire [7:0] egress_push_count;
            wire [15:0] egress_push_first;
            wire [15:0] egress_push_second;
            wire [7:0] egress_pop_filled;
            wire [3:0] egress_pop_error;
            wire [15:0] egress_pop_first;
            wire [15:0] egress_pop_second;
            wire [3:0] egress_ahead_first;
            wire [3:0] egress_ahead_second;

            for (bank = 0; bank < 4; bank = bank + 1) begin : wiring
                localparam integer STREAM = 4 * bank + egress;

                assign push_count[2*STREAM +: 2] = egress_push_count[2*bank +: 2];
                assign push_address_first[4*STREAM +: 4] = egress_push_first[4*bank +: 4];
                assign push_address_second[4*STREAM +: 4] = egress_push_second[4*bank +: 4];
                assign egress_pop_filled[2*bank +: 2] = pop_filled[2*STREAM +: 2];
                assign egress_pop_error[bank] = pop_error[STREAM];
                assign egress_pop_first[4*bank +: 4] = pop_address_first[4*STREAM +: 4];
                assign egress_pop_second[4*bank +: 4] = pop_address_second[4*STREAM +: 4];
                assign egress_ahead_first[bank] = pop_ahead_first[STREAM];
                assign egress_ahead_second[bank] = pop_ahead_second[STREAM];
            end

            controller_entries u_entries (
                .clk(clk),
                .reset_n(reset_q),
                .lane_entry(lane_entry[20*egress +: 20]),
                .lane_valid(lane_valid[2*egress +: 2]),
                .push_count(egress_push_count),
                .push_address_first(egress_push_first),
                .push_address_second(egress_push_second),
                .pop_filled(egress_pop_filled),
                .pop_error(egress_pop_error),
                .pop_address_first(egress_pop_first),
                .pop_address_second(egress_pop_second),
                .pop_ahead_first(egress_ahead_first),
                .pop_ahead_second(egress_ahead_second),
                .lane_kind(lane_kind[4*egress +: 4]),
                .output_kind(output_kind[4*egress +: 4]),
                .output_address(output_address[10*egress +: 10])
            );
        end
    endgenerate

    // read scheduling
    controller_arbiter u_arbiter (
        .clk(clk),
        .reset_n(reset_q),
        .request_even(request_even),
        .request_odd(request_odd),
        .request_pair(request_pair),
        .request_last(request_last),
        .request_last_pair(request_last_pair),
        .request_discard(request_discard),
        .request_level(request_level),
        .egress_free_two(egress_free_two),
        .grant(grant),
        .lane_grant(lane_grant),
        .lane_egress(lane_egress),
        .lane_second(lane_second),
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
        .lane_second(lane_second),
        .lane_pop(lane_pop),
        .lane_end(lane_end),
        .lane_discard(lane_discard),
        .stream_class(stream_class),
        .head_address_first(head_address_first),
        .head_address_second(head_address_second),
        .read_valid(read_valid),
        .read_tdm(read_tdm),
        .read_pop(read_pop),
        .read_end(read_end),
        .read_row(read_row),
        .read_tag(read_tag),
        .read_queue(read_queue),
        .crossbar_valid(crossbar_valid),
        .crossbar_packet(crossbar_packet),
        .crossbar_source(crossbar_source),
        .crossbar_address(crossbar_address),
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
        .underruns(pop_error),
        .refused(refused_q),
        .frames_sent(frames_sent),
        .packet_blocks(packet_blocks),
        .alarm(|alarm_q)
    );

endmodule
