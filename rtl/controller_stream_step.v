module controller_stream_step #(
    parameter [1:0] GRANT = 2'd0
) (
    input frame_valid,
    input started,
    input [2:0] frame_class,
    input [7:0] offset,
    input known,
    input [7:0] remaining,
    input discard,
    input [9:0] waiting,
    input [1:0] push_count,
    input [7:0] frames_one,
    input [7:0] frames_two,
    input [7:0] length_known,
    input [63:0] length,
    input [7:0] event_hit,
    input [63:0] event_length,
    output next_frame_valid,
    output next_started,
    output [2:0] next_class,
    output [7:0] next_offset,
    output next_known,
    output [7:0] next_remaining,
    output next_discard,
    output [9:0] next_waiting,
    output [1:0] filled,
    output [1:0] expired,
    output underrun,
    output next_active,
    output next_pair,
    output next_last,
    output next_last_pair,
    output [3:0] next_age
);

    `include "fxs_parameters.vh"

    // a frame of unknown length may be its own shortest size, so its tenth read waits for the length
    localparam [7:0] UNKNOWN_READS = 8'd9;

    // next frame: the highest class with a complete frame beyond the one being read
    reg [7:0] available;
    reg [2:0] choice;
    integer class_index;

    always @(*) begin
        for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
            if (class_index >= CLASSES)
                available[class_index] = 1'b0;
            else if (started && frame_class == class_index[2:0])
                available[class_index] = frames_two[class_index];
            else
                available[class_index] = frames_one[class_index];
        end

        choice = 3'd0;
        for (class_index = 7; class_index >= 0; class_index = class_index - 1) begin
            if (available[class_index])
                choice = class_index[2:0];
        end
    end

    wire choice_valid = |available;
    wire choice_same = started & (frame_class == choice);
    wire choice_known = (length_known[choice] | event_hit[choice]) & ~choice_same;
    wire [7:0] choice_length = event_hit[choice] ? event_length[8*choice +: 8] : length[8*choice +: 8];

    // waiting entries: reads fill the oldest first, bucket 4 expires
    wire [1:0] bucket0 = waiting[1:0];
    wire [1:0] bucket1 = waiting[3:2];
    wire [1:0] bucket2 = waiting[5:4];
    wire [1:0] bucket3 = waiting[7:6];
    wire [1:0] bucket4 = waiting[9:8];

    function [1:0] smaller;
        input [1:0] first;
        input [1:0] second;
        begin
            smaller = (first < second) ? first : second;
        end
    endfunction

    wire [1:0] consume = discard ? 2'd0 : GRANT;
    wire [1:0] take4 = smaller(consume, bucket4);
    wire [1:0] left3 = consume - take4;
    wire [1:0] take3 = smaller(left3, bucket3);
    wire [1:0] left2 = left3 - take3;
    wire [1:0] take2 = smaller(left2, bucket2);
    wire [1:0] left1 = left2 - take2;
    wire [1:0] take1 = smaller(left1, bucket1);
    wire [1:0] take0 = left1 - take1;

    assign filled = consume;
    assign expired = bucket4 - take4;
    assign next_waiting = {bucket3 - take3, bucket2 - take2, bucket1 - take1, bucket0 - take0, push_count};

    // frame progress, with a length that arrives in this cycle taken at once
    wire read = GRANT != 2'd0;
    wire current_event = event_hit[frame_class];
    wire known_arrival = ~known & (length_known[frame_class] | current_event);
    wire [7:0] current_length = current_event ? event_length[8*frame_class +: 8] : length[8*frame_class +: 8];
    wire [7:0] base = known_arrival ? current_length - offset : remaining;
    wire ended = read & known & (remaining == {6'd0, GRANT});
    wire in_frame = (started | read) & ~ended;
    wire reload = ended | ~started & ~read;

    assign underrun = (|expired) & ~discard & in_frame;
    assign next_frame_valid = reload ? choice_valid : frame_valid;
    assign next_started = ~reload;
    assign next_class = reload ? choice : frame_class;
    assign next_offset = reload ? 8'd0 : offset + {6'd0, GRANT};
    assign next_known = reload ? choice_known : known | known_arrival;
    assign next_remaining = reload ? (choice_known ? choice_length : UNKNOWN_READS) : base - {6'd0, GRANT};
    assign next_discard = ~reload & (discard | underrun);

    // requests for the next cycle
    wire [1:0] next0 = next_waiting[1:0];
    wire [1:0] next1 = next_waiting[3:2];
    wire [1:0] next2 = next_waiting[5:4];
    wire [1:0] next3 = next_waiting[7:6];
    wire [1:0] next4 = next_waiting[9:8];
    wire [4:0] nonzero = {|next4, |next3, |next2, |next1, |next0};
    wire waiting_one = |nonzero;
    wire waiting_full = next0[1] | next1[1] | next2[1] | next3[1] | next4[1];
    wire waiting_pair = nonzero[0] & (|nonzero[4:1]) | nonzero[1] & (|nonzero[4:2]) | nonzero[2] & (|nonzero[4:3]) | nonzero[3] & nonzero[4];
    wire waiting_two = waiting_full | waiting_pair;

    assign next_active = next_frame_valid & (|next_remaining) & (next_discard | waiting_one);
    assign next_pair = ~next_offset[0] & (|next_remaining[7:1]) & (next_discard | waiting_two);
    assign next_last = next_known & (next_remaining == 8'd1);
    assign next_last_pair = next_known & (next_remaining == 8'd2);
    assign next_age = {nonzero[4], |nonzero[4:3], |nonzero[4:2], |nonzero[4:1]};

endmodule
