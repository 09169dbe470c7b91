module bank_input_packer (
    input clk,
    input reset_n,
    input scan_enable,
    input alarm,
    input [1:0] block_packet,
    input [1:0] block_take,
    input [131:0] block_data,
    input [1:0] block_start,
    input [1:0] block_terminate,
    input [4:0] client0,
    input [4:0] client1,
    input [19:0] select0,
    input [19:0] select1,
    input [19:0] hit0,
    input [19:0] hit1,
    input same_client,
    input [4:0] queue0,
    input [4:0] queue1,
    input [19:0] abort_clients,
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
    output reg [1:0] event_packet_blocks,
    output reg [1:0] event_dropped_blocks,
    output reg [4:0] event_local_aborts
);

`include "fxs_parameters.vh"

    localparam integer BLOCK = 66;
    localparam integer CELL = 2 * BLOCK + 14;

    // one block applied to one client
    // the result holds take, want, marker, accept and local abort, then the next frame, residue, sent and pending bits
    function [8:0] pack_step;
        input valid;
        input start;
        input terminate;
        input frame;
        input residue;
        input sent;
        input pending;
        input room;
        reg restart;
        reg emit;
        reg marker;
        reg want;
        reg accept;
        reg local_abort;
        reg next_frame;
        reg next_residue;
        reg next_sent;
        reg next_pending;
        begin
            restart = valid & frame & start;
            emit = valid & frame & ~start & (residue | terminate);
            marker = restart & sent;
            want = marker | emit;
            accept = want & room & ~pending;
            local_abort = (restart | (emit & ~accept)) & ~sent;
            next_frame = frame;
            next_residue = residue;
            next_sent = sent;
            next_pending = pending;
            if (valid & start) begin
                next_frame = 1'b1;
                next_residue = 1'b1;
                next_sent = 1'b0;
                next_pending = pending | (marker & ~accept);
            end else if (emit & accept) begin
                next_frame = ~terminate;
                next_residue = 1'b0;
                next_sent = ~terminate;
            end else if (emit) begin
                next_frame = 1'b0;
                next_residue = 1'b0;
                next_sent = 1'b0;
                next_pending = pending | sent;
            end else if (valid & frame) begin
                next_residue = 1'b1;
            end
            pack_step = {valid & (frame | start), want, marker, accept, local_abort, next_frame, next_residue, next_sent, next_pending};
        end
    endfunction

    // sent marks a frame with a cell already queued, and pending a client that owes an abort marker
    reg [CLIENTS-1:0] in_frame;
    reg [CLIENTS-1:0] residue_valid;
    reg [CLIENTS-1:0] sent;
    reg [CLIENTS-1:0] pending;
    wire [BLOCK*CLIENTS-1:0] residue_bits;
    wire [5*CLIENTS-1:0] queue_bits;

    wire [BLOCK-1:0] block0 = block_data[BLOCK-1:0];
    wire [BLOCK-1:0] block1 = block_data[2*BLOCK-1:BLOCK];
    wire room_one;
    wire room_two;

    // frames aborted before this word

    wire [CLIENTS-1:0] abort_now = abort_clients | {CLIENTS{alarm}};
    wire [CLIENTS-1:0] frame_live = in_frame & ~abort_now;
    wire [CLIENTS-1:0] residue_live = residue_valid & ~abort_now;
    wire [CLIENTS-1:0] sent_live = sent & ~abort_now;
    wire [CLIENTS-1:0] pending_live = pending | (abort_now & in_frame & sent);
    wire [CLIENTS-1:0] aborted_empty = abort_now & in_frame & ~sent;

    // client state read

    reg [BLOCK-1:0] residue_read0;
    reg [BLOCK-1:0] residue_read1;
    reg [4:0] queue_read0;
    reg [4:0] queue_read1;
    reg [4:0] pending_queue;
    reg [4:0] pending_client;
    reg [CLIENTS-1:0] pending_first;
    reg pending_found;
    integer reader;
    integer candidate;

    always @(*) begin
        residue_read0 = {BLOCK{1'b0}};
        residue_read1 = {BLOCK{1'b0}};
        queue_read0 = 5'd0;
        queue_read1 = 5'd0;
        for (reader = 0; reader < CLIENTS; reader = reader + 1) begin
            residue_read0 = residue_read0 | ({BLOCK{select0[reader]}} & residue_bits[BLOCK*reader +: BLOCK]);
            residue_read1 = residue_read1 | ({BLOCK{select1[reader]}} & residue_bits[BLOCK*reader +: BLOCK]);
            queue_read0 = queue_read0 | ({5{select0[reader]}} & queue_bits[5*reader +: 5]);
            queue_read1 = queue_read1 | ({5{select1[reader]}} & queue_bits[5*reader +: 5]);
        end
    end

    always @(*) begin
        pending_first = {CLIENTS{1'b0}};
        pending_found = 1'b0;
        pending_client = 5'd0;
        pending_queue = 5'd0;
        for (candidate = 0; candidate < CLIENTS; candidate = candidate + 1) begin
            if (pending[candidate] && !pending_found) begin
                pending_first[candidate] = 1'b1;
                pending_client = candidate[4:0];
                pending_queue = queue_bits[5*candidate +: 5];
            end
            pending_found = pending_found | pending[candidate];
        end
    end

    wire frame0 = (hit0 & frame_live) != {CLIENTS{1'b0}};
    wire residue0 = (hit0 & residue_live) != {CLIENTS{1'b0}};
    wire sent0 = (hit0 & sent_live) != {CLIENTS{1'b0}};
    wire pending0 = (hit0 & pending_live) != {CLIENTS{1'b0}};
    wire frame1 = (hit1 & frame_live) != {CLIENTS{1'b0}};
    wire residue1 = (hit1 & residue_live) != {CLIENTS{1'b0}};
    wire sent1 = (hit1 & sent_live) != {CLIENTS{1'b0}};
    wire pending1 = (hit1 & pending_live) != {CLIENTS{1'b0}};

    // block 0, then block 1 on the state block 0 left when both are one client's

    wire valid0 = block_take[0];
    wire valid1 = block_take[1];

    wire [8:0] step0 = pack_step(valid0, block_start[0], block_terminate[0], frame0, residue0, sent0, pending0, room_one);
    wire take0 = step0[8];
    wire want0 = step0[7];
    wire marker0 = step0[6];
    wire accept0 = step0[5];
    wire local0 = step0[4];

    // entries enter in block order, so an entry of block 0 refused only for an owed marker also holds back block 1
    // block 1 is worked out for each outcome of block 0 and chosen late
    wire room1 = accept0 ? room_two : room_one & ~want0;
    wire [3:0] state_same = step0[3:0];
    wire [8:0] step1_same = pack_step(valid1, block_start[1], block_terminate[1], state_same[3], state_same[2], state_same[1], state_same[0], room1);
    wire [8:0] step1_after = pack_step(valid1, block_start[1], block_terminate[1], frame1, residue1, sent1, pending1, room_two);
    wire [8:0] step1_alone = pack_step(valid1, block_start[1], block_terminate[1], frame1, residue1, sent1, pending1, room_one & ~want0);
    wire [8:0] step1_other = accept0 ? step1_after : step1_alone;
    wire [8:0] step1 = same_client ? step1_same : step1_other;
    wire residue_before1 = same_client ? state_same[2] : residue1;
    wire sent_before1 = same_client ? state_same[1] : sent1;
    wire take1 = step1[8];
    wire want1 = step1[7];
    wire marker1 = step1[6];
    wire accept1 = step1[5];
    wire local1 = step1[4];

    // queue entries
    // an entry carries its block and the residue that may precede it, and the queue forms the cell from its flags

    wire cell0 = want0 & ~marker0;
    wire cell1 = want1 & ~marker1;
    wire [BLOCK-1:0] residue_candidate1 = same_client ? block0 : residue_read1;
    wire [4:0] entry_queue1 = same_client ? (block_start[0] ? queue0 : queue_read0) : queue_read1;

    wire [CELL-1:0] entry0 = {marker0, cell0 & block_terminate[0], cell0 & ~sent0, queue_read0, client0, cell0 & residue0, block0, residue_read0};
    wire [CELL-1:0] entry1 = {marker1, cell1 & block_terminate[1], cell1 & ~sent_before1, entry_queue1, client1, cell1 & residue_before1, block1, residue_candidate1};
    wire [CELL-2*BLOCK-1:0] marker_control = {1'b1, 2'b00, pending_queue, pending_client, 1'b0};

    // an owed abort marker waits for a cycle in which no block wants the queue, and travels in block 1's place
    wire pending_go = pending_found & room_one & ~want0 & ~want1;
    wire [CELL-1:0] second_entry = {want1 ? entry1[CELL-1:2*BLOCK] : marker_control, entry1[2*BLOCK-1:0]};

    // client state update

    wire [CLIENTS-1:0] next_frame;
    wire [CLIENTS-1:0] next_residue;
    wire [CLIENTS-1:0] next_sent;
    wire [CLIENTS-1:0] next_pending;
    genvar index;

    generate
        for (index = 0; index < CLIENTS; index = index + 1) begin : client_state
            wire [3:0] current = {frame_live[index], residue_live[index], sent_live[index], pending_live[index]};
            wire [3:0] next = hit1[index] ? step1[3:0] : (hit0[index] ? step0[3:0] : current);
            wire marker_sent = pending_go & pending_first[index];
            wire store = (hit0[index] | hit1[index]) & (in_frame[index] | block_start[0] | block_start[1]);
            wire residue_clock;
            reg [BLOCK-1:0] residue;
            reg [4:0] frame_queue;

            assign next_frame[index] = next[3];
            assign next_residue[index] = next[2];
            assign next_sent[index] = next[1];
            assign next_pending[index] = next[0] & ~marker_sent;

            clock_gate u_residue_gate (
                .clk(clk),
                .enable(store),
                .test_enable(scan_enable),
                .gated_clk(residue_clock)
            );

            always @(posedge residue_clock) begin
                residue <= hit1[index] ? block1 : block0;
                if (hit1[index] & block_start[1])
                    frame_queue <= queue1;
                else if (hit0[index] & block_start[0])
                    frame_queue <= queue0;
            end

            assign residue_bits[BLOCK*index +: BLOCK] = residue;
            assign queue_bits[5*index +: 5] = frame_queue;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            in_frame <= {CLIENTS{1'b0}};
            residue_valid <= {CLIENTS{1'b0}};
            sent <= {CLIENTS{1'b0}};
            pending <= {CLIENTS{1'b0}};
        end else begin
            in_frame <= next_frame;
            residue_valid <= next_residue;
            sent <= next_sent;
            pending <= next_pending;
        end
    end

    // events
    // a frame aborted before any of its cells was queued is unknown to the buffer, so it is counted here

    reg [CLIENTS-1:0] empty_aborts;
    reg [1:0] step_aborts;
    reg [4:0] empty_count;
    integer tally;

    always @(*) begin
        empty_count = {3'b000, step_aborts};
        for (tally = 0; tally < CLIENTS; tally = tally + 1)
            empty_count = empty_count + {4'd0, empty_aborts[tally]};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            event_packet_blocks <= 2'd0;
            event_dropped_blocks <= 2'd0;
            empty_aborts <= {CLIENTS{1'b0}};
            step_aborts <= 2'd0;
            event_local_aborts <= 5'd0;
        end else begin
            event_packet_blocks <= {1'b0, take0} + {1'b0, take1};
            event_dropped_blocks <= {1'b0, block_packet[0] & ~take0} + {1'b0, block_packet[1] & ~take1};
            empty_aborts <= aborted_empty;
            step_aborts <= {1'b0, local0} + {1'b0, local1};
            event_local_aborts <= empty_count;
        end
    end

    // cell queue

    wire [CELL-1:0] head;

    bank_input_queue #(
        .BLOCK(BLOCK),
        .WIDTH(CELL)
    ) u_queue (
        .clk(clk),
        .reset_n(reset_n),
        .scan_enable(scan_enable),
        .first_load(want0),
        .first_valid(accept0),
        .first_data(entry0),
        .second_load(want1 | pending_found),
        .second_valid(accept1 | pending_go),
        .second_data(second_entry),
        .head_ready(cell_ready),
        .head_valid(cell_valid),
        .head_data(head),
        .room_one(room_one),
        .room_two(room_two)
    );

    assign cell_block0 = head[BLOCK-1:0];
    assign cell_block1 = head[2*BLOCK-1:BLOCK];
    assign cell_two = head[2*BLOCK];
    assign cell_client = head[2*BLOCK+5:2*BLOCK+1];
    assign cell_queue = head[2*BLOCK+10:2*BLOCK+6];
    assign cell_start = head[2*BLOCK+11];
    assign cell_end = head[2*BLOCK+12];
    assign cell_abort = head[2*BLOCK+13];

endmodule
