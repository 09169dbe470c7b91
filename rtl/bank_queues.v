module bank_queues (
    input clk,
    input reset_n,
    input [1:0] read_packet,
    input [9:0] read_queue,
    input [1:0] read_pop,
    input [1:0] read_end,
    output [15:0] read_cell,
    output [1:0] read_refused,
    input discard_request,
    output discard_grant,
    output link_read_enable,
    output link_follow,
    output link_pop,
    output link_lane,
    output [15:0] link_heads,
    input [7:0] link_entry_cell,
    input [15:0] link_entry,
    input append_valid,
    input [4:0] append_queue,
    input [7:0] append_first,
    input [7:0] append_last,
    input [7:0] append_length,
    output tail_write_valid,
    output [7:0] tail_write_cell,
    output [15:0] tail_write_entry,
    output pop_free_valid,
    output [7:0] pop_free_cell,
    output reg status_append_valid,
    output reg [4:0] status_append_queue,
    output reg [7:0] status_append_length,
    output reg status_append_head,
    output reg status_head_valid,
    output reg [4:0] status_head_queue,
    output reg [7:0] status_head_length
);

    `include "fxs_parameters.vh"

    localparam integer RECORD = 10;

    wire [RECORD*QUEUES-1:0] head_records;
    wire [RECORD*QUEUES-1:0] tail_records;
    wire [QUEUES-1:0] select_0;
    wire [QUEUES-1:0] select_1;
    wire [QUEUES-1:0] append_select;

    wire [7:0] next_head = link_entry[7:0];

    // pop in the link read stage
    reg pop_active;
    reg [4:0] pop_active_queue;
    reg pop_active_end;
    reg pop_active_remaining;

    wire advance = pop_active & ~(pop_active_end & ~pop_active_remaining);

    // lookups for the reads registered at the ports
    wire [4:0] queue_0 = read_queue[4:0];
    wire [4:0] queue_1 = read_queue[9:5];
    wire [RECORD-1:0] record_0;
    wire [RECORD-1:0] record_1;

    bank_select #(
        .ENTRIES(QUEUES),
        .WIDTH(RECORD)
    ) u_select_0 (
        .select(select_0),
        .entries(head_records),
        .entry(record_0)
    );

    bank_select #(
        .ENTRIES(QUEUES),
        .WIDTH(RECORD)
    ) u_select_1 (
        .select(select_1),
        .entries(head_records),
        .entry(record_1)
    );

    wire [7:0] head_0 = record_0[7:0];
    wire [7:0] head_1 = record_1[7:0];
    wire nonempty_0 = record_0[8];
    wire nonempty_1 = record_1[8];
    wire bypass_0 = advance & (pop_active_queue == queue_0);
    wire bypass_1 = advance & (pop_active_queue == queue_1);

    // a head popped in the last cycle comes straight from the link macro
    assign read_cell[7:0] = bypass_0 ? next_head : head_0;
    assign read_cell[15:8] = bypass_1 ? next_head : head_1;
    assign read_refused = read_packet & ~{nonempty_1, nonempty_0};

    // at most one pop a cycle
    wire pop_lane = read_packet[1] & read_pop[1];
    wire pop_request = pop_lane | read_packet[0] & read_pop[0];
    wire pop_valid = pop_request & (pop_lane ? nonempty_1 : nonempty_0);
    wire [4:0] pop_queue = pop_lane ? queue_1 : queue_0;
    wire pop_end = pop_lane ? read_end[1] : read_end[0];
    wire pop_multiple = pop_lane ? record_1[9] : record_0[9];
    wire pop_bypass = pop_lane ? bypass_1 : bypass_0;
    wire end_request = pop_request & pop_end;
    wire end_0 = ~pop_lane & read_packet[0] & read_pop[0] & read_end[0];
    wire end_1 = pop_lane & read_end[1];

    // the link port serves the discard walk in cycles without a pop request, and a refused
    // pop still takes it to keep the queue lookup off the link address
    assign discard_grant = discard_request & ~pop_request;
    assign link_read_enable = pop_request | discard_request;
    assign link_follow = pop_request & pop_bypass;
    assign link_pop = pop_request;
    assign link_lane = pop_lane;
    assign link_heads = {head_1, head_0};

    always @(posedge clk) begin
        if (!reset_n)
            pop_active <= 1'b0;
        else
            pop_active <= pop_valid;
    end

    always @(posedge clk) begin
        pop_active_queue <= pop_queue;
        pop_active_end <= pop_end;
        pop_active_remaining <= pop_multiple;
    end

    assign pop_free_valid = pop_active;
    assign pop_free_cell = link_entry_cell;

    // an append sees the queue after an end in the same cycle
    wire [RECORD-1:0] append_record;

    bank_select #(
        .ENTRIES(QUEUES),
        .WIDTH(RECORD)
    ) u_append_select (
        .select(append_select),
        .entries(tail_records),
        .entry(append_record)
    );

    wire append_empty = ~append_record[8] | end_request & (pop_queue == append_queue) & ~append_record[9];

    assign tail_write_valid = append_valid & ~append_empty;
    assign tail_write_cell = append_record[7:0];
    assign tail_write_entry = {append_length, append_first};

    // queue state
    genvar queue;

    generate
        for (queue = 0; queue < QUEUES; queue = queue + 1) begin : entry
            reg [7:0] head;
            reg [7:0] tail;
            reg [5:0] count;
            reg nonempty;
            reg multiple;

            wire append_hit = append_valid & append_select[queue];

            // an end on an empty queue is refused, so the queue's own flags stand in for the lookups
            wire end_here = end_0 & select_0[queue] | end_1 & select_1[queue];
            wire end_hit = end_here & nonempty;
            wire append_head = append_hit & (~nonempty | end_here & ~multiple);
            wire advance_hit = advance & (pop_active_queue == queue);
            wire grow = append_hit & ~end_hit;
            wire shrink = end_hit & ~append_hit;

            always @(posedge clk) begin
                if (!reset_n) begin
                    count <= 6'd0;
                    nonempty <= 1'b0;
                    multiple <= 1'b0;
                end else if (grow) begin
                    count <= count + 6'd1;
                    nonempty <= 1'b1;
                    multiple <= nonempty;
                end else if (shrink) begin
                    count <= count - 6'd1;
                    nonempty <= multiple;
                    multiple <= count > 6'd2;
                end
            end

            always @(posedge clk) begin
                if (append_head)
                    head <= append_first;
                else if (advance_hit)
                    head <= next_head;

                if (append_hit)
                    tail <= append_last;
            end

            assign head_records[RECORD*queue +: RECORD] = {multiple, nonempty, head};
            assign tail_records[RECORD*queue +: RECORD] = {multiple, nonempty, tail};
            assign select_0[queue] = queue_0 == queue;
            assign select_1[queue] = queue_1 == queue;
            assign append_select[queue] = append_queue == queue;
        end
    endgenerate

    // status toward the controller
    always @(posedge clk) begin
        if (!reset_n) begin
            status_append_valid <= 1'b0;
            status_head_valid <= 1'b0;
        end else begin
            status_append_valid <= append_valid;
            status_head_valid <= pop_active & pop_active_end & pop_active_remaining;
        end
    end

    always @(posedge clk) begin
        status_append_queue <= append_queue;
        status_append_length <= append_length;
        status_append_head <= append_empty;
        status_head_queue <= pop_active_queue;
        status_head_length <= link_entry[15:8];
    end

endmodule
