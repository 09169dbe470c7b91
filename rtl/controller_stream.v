module controller_stream #(
    parameter [1:0] BANK = 2'd0
) (
    input clk,
    input reset_n,
    input [7:0] frames_one,
    input [7:0] frames_two,
    input [7:0] length_known,
    input [63:0] length,
    input [7:0] event_hit,
    input [63:0] event_length,
    input [7:0] event_ten,
    input [7:0] event_eleven,
    input [1:0] push_count,
    input [3:0] push_address_first,
    input [3:0] push_address_second,
    input lane_free_even,
    input lane_free_odd,
    input free_one,
    input free_two,
    input [1:0] grant,
    output reg request_even,
    output reg request_odd,
    output reg request_pair,
    output reg request_last,
    output reg request_last_pair,
    output request_discard,
    output reg [4:0] request_level,
    output [2:0] stream_class,
    output ending,
    output [4:0] head_address_first,
    output [4:0] head_address_second,
    output reg [1:0] pop_filled,
    output reg pop_error,
    output reg [3:0] pop_address_first,
    output reg [3:0] pop_address_second,
    output reg pop_ahead_first,
    output reg pop_ahead_second
);

    `include "fxs_parameters.vh"

    // blocks read ahead of the stream's entries, in four buffer entries of its own
    localparam [2:0] AHEAD = 3'd4;
    localparam [2:0] HOLD = 3'd2;

    reg frame_valid;
    reg started;
    reg [2:0] frame_class;
    reg [7:0] offset;
    reg known;
    reg [7:0] limit;
    reg discard;
    reg just_ended;
    reg [2:0] ended_class;

    // entries waiting for a block, counted by age, oldest in bucket 4
    reg [9:0] waiting;
    reg [31:0] fifo;
    reg [2:0] read_pointer;
    reg [2:0] write_pointer;

    // blocks read ahead and not yet taken by an entry, and ahead entries in use
    reg [2:0] ahead;
    reg [2:0] ahead_used;
    reg [11:0] taken_delay;
    reg [3:0] slot_seen;
    reg [1:0] ahead_pointer;
    reg held;
    reg dry;

    // next pointers are kept to three bits, so that they wrap inside the fifo
    wire [2:0] read_next = read_pointer + 3'd1;
    wire [2:0] write_next = write_pointer + 3'd1;
    wire [1:0] ahead_next = ahead_pointer + 2'd1;

    wire waiting_one = |waiting;
    wire waiting_two = waiting[1] | waiting[3] | waiting[5] | waiting[7] | waiting[9] | (waiting[1:0] != 2'd0) & (waiting[9:2] != 8'd0) | (waiting[3:2] != 2'd0) & (waiting[9:4] != 6'd0) | (waiting[5:4] != 2'd0) & (waiting[9:6] != 4'd0) | (waiting[7:6] != 2'd0) & (waiting[9:8] != 2'd0);

    // an entry that takes a block read ahead is due five cycles later. Its ahead entry is free
    // for a read granted two cycles after that, whose block is written after the egress stage
    // has taken the old one.
    wire [1:0] release_count = taken_delay[11:10];

    // a stream reads ahead only within a round of its last slot, so that a stream without
    // slots leaves its queues unserved
    wire [3:0] slot_seen_next = push_count != 2'd0 ? 4'd14 : slot_seen - {3'd0, slot_seen != 4'd0};
    wire ahead_allowed = slot_seen_next != 4'd0;

    // a frame that starts after idle slots is held until blocks are read ahead
    wire holding = held | ~started & dry & (ahead == 3'd0);

    wire [3:0] record_first = fifo[4*read_pointer +: 4];
    wire [3:0] record_second = fifo[4*read_next +: 4];
    wire [4:0] ahead_first = {1'b1, BANK, ahead_pointer};
    wire [4:0] ahead_second = {1'b1, BANK, ahead_next};
    wire entry_first = ~holding & waiting_one;
    wire entry_second = ~holding & waiting_two;

    assign request_discard = discard;
    assign stream_class = frame_class;
    assign head_address_first = entry_first ? {1'b0, record_first} : ahead_first;
    assign head_address_second = entry_second ? {1'b0, record_second} : (entry_first ? ahead_first : ahead_second);

    // the queue counts lag an end by one cycle, so the frame just ended is left out by hand
    reg [7:0] available;
    reg [7:0] reported;
    reg [2:0] choice;
    integer class_index;

    always @(*) begin
        for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
            if (class_index >= CLASSES)
                available[class_index] = 1'b0;
            else if (started && frame_class == class_index[2:0] || just_ended && ended_class == class_index[2:0])
                available[class_index] = frames_two[class_index];
            else
                available[class_index] = frames_one[class_index];
            reported[class_index] = length_known[class_index] & ~(just_ended && ended_class == class_index[2:0]);
        end

        choice = 3'd0;
        for (class_index = 7; class_index >= 0; class_index = class_index - 1) begin
            if (available[class_index])
                choice = class_index[2:0];
        end
    end

    // the next frame is the highest class with a complete frame beyond the one being read
    wire choice_valid = |available;
    wire choice_same = started & (frame_class == choice);
    wire choice_known = (reported[choice] | event_hit[choice]) & ~choice_same;
    wire [7:0] choice_length = event_hit[choice] ? event_length[8*choice +: 8] : length[8*choice +: 8];

    // a length that arrives for the frame being read, from a report of this cycle or the queue
    wire current_event = event_hit[frame_class];
    wire known_arrival = ~known & (reported[frame_class] | current_event);
    wire [7:0] queue_length = length[8*frame_class +: 8];
    wire [7:0] arrival_length = current_event ? event_length[8*frame_class +: 8] : queue_length;

    // a length arrives after at most nine reads and is at least ten, so only lengths of
    // ten and eleven can end the frame within the next two blocks
    wire arrival_ten = current_event ? event_ten[frame_class] : queue_length == 8'd10;
    wire arrival_eleven = current_event ? event_eleven[frame_class] : queue_length == 8'd11;

    // the next state for each possible grant, so that the grant only selects
    wire [2:0] step_frame_valid;
    wire [2:0] step_started;
    wire [8:0] step_class;
    wire [23:0] step_offset;
    wire [2:0] step_known;
    wire [23:0] step_limit;
    wire [2:0] step_discard;
    wire [29:0] step_waiting;
    wire [8:0] step_ahead;
    wire [8:0] step_ahead_used;
    wire [2:0] step_held;
    wire [2:0] step_dry;
    wire [5:0] step_filled;
    wire [5:0] step_claimed;
    wire [5:0] step_ahead_reads;
    wire [5:0] step_expired;
    wire [2:0] step_dropped;
    wire [2:0] step_underrun;
    wire [2:0] step_ended;
    wire [2:0] step_even;
    wire [2:0] step_odd;
    wire [2:0] step_pair;
    wire [2:0] step_last;
    wire [2:0] step_last_pair;
    wire [14:0] step_level;

    genvar outcome;

    generate
        for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : step
            controller_stream_step #(
                .GRANT(outcome),
                .AHEAD(AHEAD),
                .HOLD(HOLD)
            ) u_step (
                .frame_valid(frame_valid),
                .started(started),
                .frame_class(frame_class),
                .offset(offset),
                .known(known),
                .limit(limit),
                .discard(discard),
                .waiting(waiting),
                .waiting_one(waiting_one),
                .waiting_two(waiting_two),
                .ahead(ahead),
                .ahead_used(ahead_used),
                .dry(dry),
                .holding(holding),
                .push_count(push_count),
                .release_count(release_count),
                .ahead_allowed(ahead_allowed),
                .choice_valid(choice_valid),
                .choice(choice),
                .choice_known(choice_known),
                .choice_length(choice_length),
                .known_arrival(known_arrival),
                .arrival_length(arrival_length),
                .arrival_ten(arrival_ten),
                .arrival_eleven(arrival_eleven),
                .lane_free_even(lane_free_even),
                .lane_free_odd(lane_free_odd),
                .free_one(free_one),
                .free_two(free_two),
                .next_frame_valid(step_frame_valid[outcome]),
                .next_started(step_started[outcome]),
                .next_class(step_class[3*outcome +: 3]),
                .next_offset(step_offset[8*outcome +: 8]),
                .next_known(step_known[outcome]),
                .next_limit(step_limit[8*outcome +: 8]),
                .next_discard(step_discard[outcome]),
                .next_waiting(step_waiting[10*outcome +: 10]),
                .next_ahead(step_ahead[3*outcome +: 3]),
                .next_ahead_used(step_ahead_used[3*outcome +: 3]),
                .next_held(step_held[outcome]),
                .next_dry(step_dry[outcome]),
                .filled(step_filled[2*outcome +: 2]),
                .claimed(step_claimed[2*outcome +: 2]),
                .ahead_reads(step_ahead_reads[2*outcome +: 2]),
                .expired(step_expired[2*outcome +: 2]),
                .dropped(step_dropped[outcome]),
                .underrun(step_underrun[outcome]),
                .ended(step_ended[outcome]),
                .next_wants_even(step_even[outcome]),
                .next_wants_odd(step_odd[outcome]),
                .next_pair_ok(step_pair[outcome]),
                .next_last(step_last[outcome]),
                .next_last_pair(step_last_pair[outcome]),
                .next_level(step_level[5*outcome +: 5])
            );
        end
    endgenerate

    // next state fields: frame valid, started, class, offset, known, limit, discard, waiting, ahead,
    // ahead used, held, dry, read pointer, ahead pointer, claimed, pop count, pop entries, claim first,
    // claim second, underrun, ended, even, odd, pair, last, last pair, level
    localparam integer NEXT = 1 + 1 + 3 + 8 + 1 + 8 + 1 + 10 + 3 + 3 + 1 + 1 + 3 + 2 + 2 + 2 + 8 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 5;

    wire [NEXT-1:0] candidate [0:2];

    // pointers and entry updates are worked out for each grant, so that the late grant only selects.
    // An entry that takes a block read ahead is one of this cycle's new entries, and it comes after
    // any entry filled by a read.
    generate
        for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : pack
            wire [1:0] filled = step_filled[2*outcome +: 2];
            wire [1:0] claimed = step_claimed[2*outcome +: 2];
            wire [2:0] moved = read_pointer + {1'b0, filled} + {1'b0, step_expired[2*outcome +: 2]} + {1'b0, claimed};
            wire [2:0] read_after = step_dropped[outcome] ? write_pointer + {1'b0, claimed} : moved;
            wire [1:0] ahead_after = ahead_pointer + step_ahead_reads[2*outcome +: 2];
            wire [1:0] pop_count = filled + claimed;
            wire claim_first = filled == 2'd0 & claimed != 2'd0;
            wire claim_second = filled == 2'd1 & claimed != 2'd0 | claimed == 2'd2;
            wire [3:0] pop_first = claim_first ? push_address_first : record_first;
            wire [3:0] pop_second = claim_second ? (claimed == 2'd2 ? push_address_second : push_address_first) : record_second;

            assign candidate[outcome] = {step_frame_valid[outcome], step_started[outcome], step_class[3*outcome +: 3], step_offset[8*outcome +: 8], step_known[outcome], step_limit[8*outcome +: 8], step_discard[outcome], step_waiting[10*outcome +: 10], step_ahead[3*outcome +: 3], step_ahead_used[3*outcome +: 3], step_held[outcome], step_dry[outcome], read_after, ahead_after, claimed, pop_count, pop_first, pop_second, claim_first, claim_second, step_underrun[outcome], step_ended[outcome], step_even[outcome], step_odd[outcome], step_pair[outcome], step_last[outcome], step_last_pair[outcome], step_level[5*outcome +: 5]};
        end
    endgenerate

    // the grant is one of none, one or two, used as a one-hot select
    wire [NEXT-1:0] chosen = {NEXT{~grant[0] & ~grant[1]}} & candidate[0] | {NEXT{grant[0]}} & candidate[1] | {NEXT{grant[1]}} & candidate[2];

    wire chosen_frame_valid;
    wire chosen_started;
    wire [2:0] chosen_class;
    wire [7:0] chosen_offset;
    wire chosen_known;
    wire [7:0] chosen_limit;
    wire chosen_discard;
    wire [9:0] chosen_waiting;
    wire [2:0] chosen_ahead;
    wire [2:0] chosen_ahead_used;
    wire chosen_held;
    wire chosen_dry;
    wire [2:0] chosen_read_pointer;
    wire [1:0] chosen_ahead_pointer;
    wire [1:0] chosen_claimed;
    wire [1:0] chosen_pop_count;
    wire [3:0] chosen_pop_first;
    wire [3:0] chosen_pop_second;
    wire chosen_claim_first;
    wire chosen_claim_second;
    wire chosen_underrun;
    wire chosen_ended;
    wire chosen_even;
    wire chosen_odd;
    wire chosen_pair;
    wire chosen_last;
    wire chosen_last_pair;
    wire [4:0] chosen_level;

    assign {chosen_frame_valid, chosen_started, chosen_class, chosen_offset, chosen_known, chosen_limit, chosen_discard, chosen_waiting, chosen_ahead, chosen_ahead_used, chosen_held, chosen_dry, chosen_read_pointer, chosen_ahead_pointer, chosen_claimed, chosen_pop_count, chosen_pop_first, chosen_pop_second, chosen_claim_first, chosen_claim_second, chosen_underrun, chosen_ended, chosen_even, chosen_odd, chosen_pair, chosen_last, chosen_last_pair, chosen_level} = chosen;
    assign ending = chosen_ended;

    always @(posedge clk) begin
        if (!reset_n) begin
            frame_valid <= 1'b0;
            started <= 1'b0;
            frame_class <= 3'd0;
            offset <= 8'd0;
            known <= 1'b0;
            limit <= 8'd0;
            discard <= 1'b0;
            just_ended <= 1'b0;
            ended_class <= 3'd0;
            waiting <= 10'd0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            ahead <= 3'd0;
            ahead_used <= 3'd0;
            ahead_pointer <= 2'd0;
            taken_delay <= 12'd0;
            slot_seen <= 4'd0;
            held <= 1'b0;
            dry <= 1'b1;
            request_even <= 1'b0;
            request_odd <= 1'b0;
            request_pair <= 1'b0;
            request_last <= 1'b0;
            request_last_pair <= 1'b0;
            request_level <= 5'd0;
            pop_filled <= 2'd0;
            pop_error <= 1'b0;
        end else begin
            frame_valid <= chosen_frame_valid;
            started <= chosen_started;
            frame_class <= chosen_class;
            offset <= chosen_offset;
            known <= chosen_known;
            limit <= chosen_limit;
            discard <= chosen_discard;
            just_ended <= chosen_ended;
            ended_class <= frame_class;
            waiting <= chosen_waiting;
            read_pointer <= chosen_read_pointer;
            write_pointer <= write_pointer + {1'b0, push_count};
            ahead <= chosen_ahead;
            ahead_used <= chosen_ahead_used;
            ahead_pointer <= chosen_ahead_pointer;
            taken_delay <= {taken_delay[9:0], chosen_claimed};
            slot_seen <= slot_seen_next;
            held <= chosen_held;
            dry <= chosen_dry;
            request_even <= chosen_even;
            request_odd <= chosen_odd;
            request_pair <= chosen_pair;
            request_last <= chosen_last;
            request_last_pair <= chosen_last_pair;
            request_level <= chosen_level;
            pop_filled <= chosen_pop_count;
            pop_error <= chosen_underrun;
        end
    end

    // each entry is written at its own fixed position. Read by read_slang, a part-select written
    // at a variable position becomes a negative shift, which Verilator simulates as zero.
    integer position;

    always @(posedge clk) begin
        for (position = 0; position < 8; position = position + 1) begin
            if (push_count != 2'd0 && write_pointer == position[2:0])
                fifo[4*position +: 4] <= push_address_first;
            else if (push_count == 2'd2 && write_next == position[2:0])
                fifo[4*position +: 4] <= push_address_second;
        end
    end

    // entries filled this cycle, for the entry states of the egress
    always @(posedge clk) begin
        pop_address_first <= chosen_pop_first;
        pop_address_second <= chosen_pop_second;
        pop_ahead_first <= chosen_claim_first;
        pop_ahead_second <= chosen_claim_second;
    end

endmodule
