module controller_stream_step #(
    parameter [1:0] GRANT = 2'd0
) (
    input frame_valid,
    input started,
    input [2:0] frame_class,
    input [7:0] offset,
    input known,
    input [7:0] limit,
    input discard,
    input [9:0] waiting,
    input [1:0] push_count,
    input choice_valid,
    input [2:0] choice,
    input choice_known,
    input [7:0] choice_length,
    input known_arrival,
    input [7:0] arrival_length,
    input arrival_ten,
    input arrival_eleven,
    input lane_free_even,
    input lane_free_odd,
    input free_one,
    input free_two,
    output next_frame_valid,
    output next_started,
    output [2:0] next_class,
    output [7:0] next_offset,
    output next_known,
    output [7:0] next_limit,
    output next_discard,
    output [9:0] next_waiting,
    output [1:0] filled,
    output [1:0] expired,
    output underrun,
    output ended,
    output next_wants_even,
    output next_wants_odd,
    output next_pair_ok,
    output next_last,
    output next_last_pair,
    output [4:0] next_level
);

    // a frame of unknown length may be its own shortest size, so its tenth read waits for the length
    localparam [7:0] UNKNOWN_READS = 8'd9;

    // reads fill the oldest waiting entries first, and bucket 4 expires
    function [1:0] smaller;
        input [1:0] first;
        input [1:0] second;
        begin
            smaller = (first < second) ? first : second;
        end
    endfunction

    wire [1:0] bucket0 = waiting[1:0];
    wire [1:0] bucket1 = waiting[3:2];
    wire [1:0] bucket2 = waiting[5:4];
    wire [1:0] bucket3 = waiting[7:6];
    wire [1:0] bucket4 = waiting[9:8];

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

    // the frame ends where the offset meets its length, and a length that arrives in
    // this cycle is taken at once
    wire read = GRANT != 2'd0;
    wire [7:0] offset_read = offset + {6'd0, GRANT};
    wire [7:0] offset_one = offset_read + 8'd1;
    wire [7:0] offset_two = offset_read + 8'd2;
    wire [7:0] kept_limit = known_arrival ? arrival_length : limit;

    wire read_eight = offset_read == 8'd8;
    wire read_nine = offset_read == 8'd9;

    assign ended = read & known & (limit == offset_read);

    wire in_frame = (started | read) & ~ended;
    wire reload = ended | ~started & ~read;

    assign underrun = (|expired) & ~discard & in_frame;
    assign next_frame_valid = reload ? choice_valid : frame_valid;
    assign next_started = ~reload;
    assign next_class = reload ? choice : frame_class;
    assign next_offset = reload ? 8'd0 : offset_read;
    assign next_known = reload ? choice_known : known | known_arrival;
    assign next_limit = reload ? (choice_known ? choice_length : UNKNOWN_READS) : kept_limit;
    assign next_discard = ~reload & (discard | underrun);

    // requests for the next cycle, from comparisons only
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

    wire left_none = known_arrival ? 1'b0 : limit == offset_read;
    wire left_one = known_arrival ? arrival_ten & read_nine : limit == offset_one;
    wire left_two = known_arrival ? arrival_ten & read_eight | arrival_eleven & read_nine : limit == offset_two;
    wire kept_known = known | known_arrival;
    wire kept_discard = discard | underrun;

    wire next_active = reload ? choice_valid & waiting_one : frame_valid & ~left_none & (kept_discard | waiting_one);
    wire next_pair = reload ? waiting_two : ~offset_read[0] & ~left_none & ~left_one & (kept_discard | waiting_two);

    assign next_wants_even = next_active & ~next_offset[0] & lane_free_even & (next_discard | free_one);
    assign next_wants_odd = next_active & next_offset[0] & lane_free_odd & (next_discard | free_one);
    assign next_pair_ok = next_pair & lane_free_odd & (next_discard | free_two);
    assign next_last = ~reload & kept_known & left_one;
    assign next_last_pair = ~reload & kept_known & left_two;

    // priority level from the oldest waiting entry, lowest while discarding
    wire level_send = ~next_discard;

    assign next_level = {level_send & nonzero[4], level_send & (|nonzero[4:3]), level_send & (|nonzero[4:2]), level_send & (|nonzero[4:1]), level_send};

endmodule
