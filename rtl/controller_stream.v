module controller_stream (
    input clk,
    input reset_n,
    input [7:0] frames_one,
    input [7:0] frames_two,
    input [7:0] length_known,
    input [63:0] length,
    input [7:0] event_hit,
    input [63:0] event_length,
    input [1:0] slot,
    input [1:0] push,
    input [1:0] next_push,
    input [1:0] lane_free,
    input [1:0] grant,
    output [1:0] request,
    output [4:0] next_key_first,
    output [4:0] next_key_second,
    output [1:0] complete_alone,
    output last_cell,
    output request_discard,
    output [2:0] stream_class,
    output ending,
    output [4:0] entry_first,
    output [4:0] entry_second,
    output [3:0] slot_kind,
    output [9:0] slot_entry,
    output reg underrun
);

    `include "fxs_parameters.vh"

    localparam [4:0] ENTRIES = 5'd20;
    localparam [7:0] UNKNOWN_READS = 8'd9;
    localparam [7:0] HOLD = 8'd8;
    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_PACKET = 2'd2;
    localparam [1:0] KIND_ERROR = 2'd3;
    localparam [4:0] DISCARD_KEY = 5'b10000;

    function [4:0] step;
        input [4:0] entry;
        input [1:0] distance;
        reg [5:0] sum;
        begin
            sum = {1'b0, entry} + {4'd0, distance};
            step = sum >= {1'b0, ENTRIES} ? sum[4:0] - ENTRIES : sum[4:0];
        end
    endfunction

    // a one-hot ring place moved on by up to two entries
    function [19:0] advance;
        input [19:0] place;
        input [1:0] distance;
        begin
            case (distance)
                2'd0: advance = place;
                2'd1: advance = {place[18:0], place[19]};
                default: advance = {place[17:0], place[19:18]};
            endcase
        end
    endfunction

    // frame being read
    reg frame_valid;
    reg started;
    reg [2:0] frame_class;
    reg [7:0] offset;
    reg known;
    reg [7:0] limit;
    reg discard;
    reg just_ended;
    reg [2:0] ended_class;
    reg [1:0] got;
    reg [4:0] cell_base;

    // blocks left in the frame, kept as flags so that the offers need no subtraction
    reg pair;
    reg final_cell;

    // ring of twenty buffer entries
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    reg [4:0] used;
    reg [19:0] read_place;
    reg [19:0] write_place;
    reg [19:0] filled;
    reg [19:0] last;
    reg in_frame;

    // hold of a frame read after the stream ran out
    reg starved;
    reg held;
    reg released;
    reg [19:0] start_place;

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

    wire current_event = event_hit[frame_class];
    wire known_arrival = ~known & (reported[frame_class] | current_event);
    wire [7:0] arrival_length = current_event ? event_length[8*frame_class +: 8] : length[8*frame_class +: 8];

    // slots of this cycle take the head of the ring in lane order. The first entry of a held frame
    // waits for its release, and holds block 0 once it is filled.
    wire [19:0] takeable = filled & ~(start_place & {20{held & ~released}});
    wire [19:0] next_place = advance(read_place, 2'd1);
    wire [4:0] head_first = read_pointer;
    wire [4:0] head_next = step(read_pointer, 2'd1);
    wire ready_first = (takeable & read_place) != 20'd0;
    wire ready_next = (takeable & next_place) != 20'd0;
    wire last_first = (last & read_place) != 20'd0;
    wire last_next = (last & next_place) != 20'd0;
    wire take_first = slot[0] & ready_first;
    wire miss_first = slot[0] & ~take_first & in_frame;
    wire inside_first = slot[0] ? take_first & ~last_first : in_frame;

    wire [4:0] head_second = take_first ? head_next : head_first;
    wire take_second = slot[1] & ~miss_first & (take_first ? ready_next : ready_first);
    wire miss_second = slot[1] & ~miss_first & ~take_second & inside_first;
    wire last_second = take_first ? last_next : last_first;
    wire inside_second = slot[1] & ~miss_first ? take_second & ~last_second : inside_first;

    wire missed = miss_first | miss_second;
    wire [1:0] pops = {1'b0, take_first} + {1'b0, take_second};

    assign slot_kind[1:0] = take_first ? KIND_PACKET : (miss_first ? KIND_ERROR : KIND_IDLE);
    assign slot_kind[3:2] = take_second ? KIND_PACKET : (miss_second ? KIND_ERROR : KIND_IDLE);
    assign slot_entry = {head_second, head_first};

    // reads offered this cycle, the missing blocks of the head cell, from flags formed a cycle ahead
    // and the sub-bank lanes that TDM reads leave free. A stream out of discard mode reads only with
    // a slot in its list.
    reg [1:0] ready;
    wire [2:0] size = pair ? 3'd2 : 3'd1;
    wire opened = got != 2'd0;
    wire next_listed;
    wire [1:0] offer = ready & lane_free;

    assign request = ready;
    assign complete_alone = pair ? {got[0], got[1]} : 2'b01;
    assign last_cell = final_cell;
    assign request_discard = discard;
    assign stream_class = frame_class;

    // keys of the next cycle. A key is the deadline of the slot that will take the block, the
    // (n + 1)th slot of the stream with n ring entries ahead of it, counted as if this cycle's slots
    // had left and every offer of this cycle were granted: the next cell's blocks when the offers
    // complete the head cell, else the head cell's. The list is read at fixed distances from the
    // ring occupancy, and the offers and the slots only select.
    wire [1:0] offered = got | offer;
    wire offered_all = pair ? offered == 2'b11 : offered[0];
    wire opens = ~opened & (offer != 2'b00);
    wire stays_open = (offered != 2'b00) & ~offered_all;
    wire [31:0] around;

    controller_deadlines u_deadlines (
        .clk(clk),
        .reset_n(reset_n),
        .push(push),
        .place(21'd1 << used),
        .around(around),
        .next_listed(next_listed)
    );

    wire [2:0] centre = 3'd4 + (opens ? size : 3'd0) - (stays_open ? size : 3'd0);
    wire [4:0] at = {centre, 2'b00};
    wire [3:0] key_less_two = around[at - 5'd8 +: 4];
    wire [3:0] key_less_one = around[at - 5'd4 +: 4];
    wire [3:0] key_here = around[at +: 4];
    wire [3:0] key_more_one = around[at + 5'd4 +: 4];
    wire [3:0] key_first = pops == 2'd0 ? key_here : (pops == 2'd1 ? key_less_one : key_less_two);
    wire [3:0] key_second = pops == 2'd0 ? key_more_one : (pops == 2'd1 ? key_here : key_less_one);

    // a stream in discard mode ranks last, and so does one for a cycle after it leaves it
    assign next_key_first = discard | missed ? DISCARD_KEY : {1'b0, key_first};
    assign next_key_second = discard | missed ? DISCARD_KEY : {1'b0, key_second};

    // a cell takes its ring entries when its first block is read
    wire [4:0] cell_entry = opened ? cell_base : write_pointer;

    assign entry_first = cell_entry;
    assign entry_second = step(cell_entry, 2'd1);

    // length flags of the next cycle, for the frame chosen, a cell completed or neither
    wire known_after = known | known_arrival;
    wire [7:0] limit_after = known_arrival ? arrival_length : limit;
    wire [7:0] left_keep = limit_after - offset;
    wire [7:0] left_step = left_keep - {5'd0, size};
    wire pair_load = ~choice_known | choice_length > 8'd1;
    wire pair_keep = ~known_after | left_keep > 8'd1;
    wire pair_step = ~known_after | left_step > 8'd1;
    wire final_load = choice_known & choice_length < 8'd3;
    wire final_keep = known_after & left_keep < 8'd3;
    wire final_step = known_after & left_step < 8'd3;
    wire [7:0] offset_step = offset + {5'd0, size};
    wire [4:0] used_kept = used - {3'd0, pops};
    wire [4:0] used_open = used_kept + {2'd0, size};

    // room in the ring of the next cycle, for each number of slots taken now, so that the slots only
    // select: a cell of two needs at most 18 entries in use, a cell of one at most 19
    reg [2:0] kept_pair;
    reg [2:0] kept_single;
    reg [2:0] open_pair;
    reg [2:0] open_single;
    reg [4:0] after_slots;
    integer taken;

    always @(*) begin
        for (taken = 0; taken < 3; taken = taken + 1) begin
            after_slots = used - taken[4:0];
            kept_pair[taken] = after_slots <= ENTRIES - 5'd2;
            kept_single[taken] = after_slots <= ENTRIES - 5'd1;
            open_pair[taken] = after_slots + {2'd0, size} <= ENTRIES - 5'd2;
            open_single[taken] = after_slots + {2'd0, size} <= ENTRIES - 5'd1;
        end
    end

    wire [4:0] write_step = step(write_pointer, size[1:0]);
    wire [19:0] write_place_step = advance(write_place, size[1:0]);
    wire [4:0] read_step = step(read_pointer, pops);

    // the state after each of the four grants that this cycle can give, so that the grant only
    // selects, with the read flags of the next cycle
    reg [3:0] completes_if;
    reg [3:0] reload_if;
    reg [3:0] open_if;
    reg [3:0] frame_valid_if;
    reg [11:0] frame_class_if;
    reg [31:0] offset_if;
    reg [3:0] known_if;
    reg [31:0] limit_if;
    reg [3:0] discard_if;
    reg [7:0] got_if;
    reg [3:0] pair_if;
    reg [3:0] final_if;
    reg [7:0] ready_if;
    reg [19:0] used_if;
    reg [19:0] write_if;
    reg [79:0] write_place_if;
    reg [1:0] got_all_if;
    reg read_if;
    reg room_if;
    reg spare_if;
    reg [1:0] readable_if;
    integer outcome;

    always @(*) begin
        for (outcome = 0; outcome < 4; outcome = outcome + 1) begin
            read_if = outcome != 0;
            got_all_if = got | outcome[1:0];
            completes_if[outcome] = read_if & (pair ? got_all_if == 2'b11 : got_all_if[0]);
            reload_if[outcome] = completes_if[outcome] & final_cell | ~started & ~read_if;
            open_if[outcome] = read_if & ~opened & ~discard;

            frame_valid_if[outcome] = reload_if[outcome] ? choice_valid : frame_valid;
            frame_class_if[3*outcome +: 3] = reload_if[outcome] ? choice : frame_class;
            offset_if[8*outcome +: 8] = reload_if[outcome] ? 8'd0 : (completes_if[outcome] ? offset_step : offset);
            known_if[outcome] = reload_if[outcome] ? choice_known : known_after;
            limit_if[8*outcome +: 8] = reload_if[outcome] ? (choice_known ? choice_length : UNKNOWN_READS) : limit_after;
            discard_if[outcome] = ~reload_if[outcome] & (discard | missed);
            got_if[2*outcome +: 2] = reload_if[outcome] | completes_if[outcome] ? 2'd0 : got_all_if;
            pair_if[outcome] = reload_if[outcome] ? pair_load : (completes_if[outcome] ? pair_step : pair_keep);
            final_if[outcome] = reload_if[outcome] ? final_load : (completes_if[outcome] ? final_step : final_keep);

            used_if[5*outcome +: 5] = missed ? 5'd0 : (open_if[outcome] ? used_open : used_kept);
            write_if[5*outcome +: 5] = open_if[outcome] ? write_step : write_pointer;
            write_place_if[20*outcome +: 20] = open_if[outcome] ? write_place_step : write_place;
            if (open_if[outcome])
                spare_if = pair_if[outcome] ? open_pair[pops] : open_single[pops];
            else
                spare_if = pair_if[outcome] ? kept_pair[pops] : kept_single[pops];
            room_if = discard_if[outcome] | got_if[2*outcome +: 2] != 2'd0 | missed | spare_if;
            readable_if[0] = room_if & ~got_if[2*outcome] & (known_if[outcome] | offset_if[8*outcome +: 8] < UNKNOWN_READS);
            readable_if[1] = room_if & ~got_if[2*outcome + 1] & pair_if[outcome] & (known_if[outcome] | offset_if[8*outcome +: 8] < UNKNOWN_READS - 8'd1);
            ready_if[2*outcome +: 2] = readable_if & {2{discard_if[outcome] | frame_valid_if[outcome] & (next_listed | next_push != 2'b00)}};
        end
    end

    // next state
    wire read = grant != 2'd0;
    wire completes = completes_if[grant];
    wire reload = reload_if[grant];
    wire open_cell = open_if[grant];
    wire first_read = read & ~started;
    wire ended = completes & final_cell;
    wire [4:0] write_after = write_if[5*grant +: 5];
    wire [19:0] write_place_after = write_place_if[20*grant +: 20];

    assign ending = ended;

    reg [19:0] fill_clear;
    reg [19:0] fill_set;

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
            got <= 2'd0;
            pair <= 1'b1;
            final_cell <= 1'b0;
            ready <= 2'b00;
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            write_place <= 20'd1;
            read_place <= 20'd1;
            used <= 5'd0;
            filled <= 20'd0;
            in_frame <= 1'b0;
            starved <= 1'b1;
            held <= 1'b0;
            released <= 1'b0;
            underrun <= 1'b0;
        end else begin
            frame_valid <= frame_valid_if[grant];
            started <= ~reload;
            frame_class <= frame_class_if[3*grant +: 3];
            offset <= offset_if[8*grant +: 8];
            known <= known_if[grant];
            limit <= limit_if[8*grant +: 8];
            discard <= discard_if[grant];
            just_ended <= ended;
            ended_class <= frame_class;
            got <= got_if[2*grant +: 2];
            pair <= pair_if[grant];
            final_cell <= final_if[grant];
            ready <= ready_if[2*grant +: 2];
            write_pointer <= write_after;
            read_pointer <= missed ? write_after : read_step;
            write_place <= write_place_after;
            read_place <= missed ? write_place_after : advance(read_place, pops);
            used <= used_if[5*grant +: 5];
            filled <= missed ? 20'd0 : filled & ~fill_clear | fill_set;
            in_frame <= ~missed & inside_second;
            starved <= first_read ? 1'b0 : starved | ~started & ~frame_valid;
            held <= first_read ? starved : held;
            released <= first_read ? 1'b0 : released | grant[0] & offset >= HOLD;
            underrun <= missed;
        end
    end

    // entries emptied by the slots and filled by the reads
    integer entry;

    always @(*) begin
        for (entry = 0; entry < 20; entry = entry + 1) begin
            fill_clear[entry] = take_first & read_place[entry] | take_second & (take_first ? next_place[entry] : read_place[entry]);
            fill_set[entry] = ~discard & (grant[0] & entry_first == entry[4:0] | grant[1] & entry_second == entry[4:0]);
        end
    end

    always @(posedge clk) begin
        if (open_cell)
            cell_base <= write_pointer;
        if (first_read)
            start_place <= write_place;
        for (entry = 0; entry < 20; entry = entry + 1) begin
            if (~discard & grant[0] & entry_first == entry[4:0])
                last[entry] <= known & offset + 8'd1 == limit;
            else if (~discard & grant[1] & entry_second == entry[4:0])
                last[entry] <= known & offset + 8'd2 == limit;
        end
    end

endmodule
