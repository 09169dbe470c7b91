module controller_stream_step #(
    parameter [1:0] GRANT = 2'd0,
    parameter [2:0] AHEAD = 3'd4,
    parameter [2:0] HOLD = 3'd2
) (
    input frame_valid,
    input started,
    input [2:0] frame_class,
    input [7:0] offset,
    input known,
    input [7:0] limit,
    input discard,
    input [9:0] waiting,
    input waiting_one,
    input waiting_two,
    input [2:0] ahead,
    input [2:0] ahead_used,
    input dry,
    input holding,
    input [1:0] push_count,
    input [1:0] release_count,
    input ahead_allowed,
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
    output [2:0] next_ahead,
    output [2:0] next_ahead_used,
    output next_held,
    output next_dry,
    output [1:0] filled,
    output [1:0] claimed,
    output [1:0] ahead_reads,
    output [1:0] expired,
    output dropped,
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

    function [1:0] smaller;
        input [1:0] first;
        input [1:0] second;
        begin
            smaller = (first < second) ? first : second;
        end
    endfunction

    // reads fill the oldest waiting entries first, unless the frame is held, and the rest go ahead
    wire [1:0] bucket0 = waiting[1:0];
    wire [1:0] bucket1 = waiting[3:2];
    wire [1:0] bucket2 = waiting[5:4];
    wire [1:0] bucket3 = waiting[7:6];
    wire [1:0] bucket4 = waiting[9:8];

    wire [1:0] reads = discard ? 2'd0 : GRANT;
    wire [1:0] direct = holding ? 2'd0 : (GRANT == 2'd2 & waiting_two ? 2'd2 : {1'b0, GRANT != 2'd0 & waiting_one});
    wire [1:0] consume = discard ? 2'd0 : direct;
    wire [1:0] take4 = smaller(consume, bucket4);
    wire [1:0] left3 = consume - take4;
    wire [1:0] take3 = smaller(left3, bucket3);
    wire [1:0] left2 = left3 - take3;
    wire [1:0] take2 = smaller(left2, bucket2);
    wire [1:0] left1 = left2 - take2;
    wire [1:0] take1 = smaller(left1, bucket1);
    wire [1:0] take0 = left1 - take1;

    assign filled = consume;
    assign ahead_reads = reads - consume;
    assign expired = bucket4 - take4;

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

    // a held frame sends nothing, so its entries pass as idle slots
    assign underrun = (|expired) & ~discard & ~holding & in_frame;
    assign next_frame_valid = reload ? choice_valid : frame_valid;
    assign next_started = ~reload;
    assign next_class = reload ? choice : frame_class;
    assign next_offset = reload ? 8'd0 : offset_read;
    assign next_known = reload ? choice_known : known | known_arrival;
    assign next_limit = reload ? (choice_known ? choice_length : UNKNOWN_READS) : kept_limit;
    assign next_discard = ~reload & (discard | underrun);

    // blocks read ahead, and new entries that take them at once. A held frame is let go once
    // HOLD of its blocks are read ahead, which every frame reaches, as it has at least ten.
    wire [2:0] ahead_total = ahead + {1'b0, ahead_reads};
    wire let_go = ahead_total >= HOLD;

    assign next_held = holding & (started | read) & ~let_go;
    assign dropped = holding & (started | read) & let_go;
    assign claimed = next_held ? 2'd0 : (ahead_total < {1'b0, push_count} ? ahead_total[1:0] : push_count);
    assign next_ahead = ahead_total - {1'b0, claimed};
    assign next_ahead_used = ahead_used + {1'b0, ahead_reads} - {1'b0, release_count};
    assign next_dry = (dry | (|expired) & ~underrun) & (reads == 2'd0);

    // entries left waiting. Those taken while the frame was held pass as idle slots.
    wire [1:0] kept_push = push_count - claimed;

    assign next_waiting = dropped ? {8'd0, kept_push} : {bucket3 - take3, bucket2 - take2, bucket1 - take1, bucket0 - take0, kept_push};

    // requests for the next cycle, from comparisons only
    wire [1:0] next0 = next_waiting[1:0];
    wire [1:0] next1 = next_waiting[3:2];
    wire [1:0] next2 = next_waiting[5:4];
    wire [1:0] next3 = next_waiting[7:6];
    wire [1:0] next4 = next_waiting[9:8];
    wire [4:0] nonzero = {|next4, |next3, |next2, |next1, |next0};
    wire next_one = |nonzero;
    wire next_full = next0[1] | next1[1] | next2[1] | next3[1] | next4[1];
    wire next_pair_waiting = nonzero[0] & (|nonzero[4:1]) | nonzero[1] & (|nonzero[4:2]) | nonzero[2] & (|nonzero[4:3]) | nonzero[3] & nonzero[4];
    wire next_two = next_full | next_pair_waiting;

    wire next_holding = next_held | ~next_started & next_dry & (next_ahead == 3'd0);
    wire room_one = ahead_allowed & (next_ahead_used < AHEAD);
    wire room_two = ahead_allowed & (next_ahead_used < AHEAD - 3'd1);
    wire entry_one = ~next_holding & next_one;
    wire entry_two = ~next_holding & next_two;
    wire space_one = entry_one | room_one;
    wire space_two = entry_two | entry_one & room_one | room_two;

    wire left_none = known_arrival ? 1'b0 : limit == offset_read;
    wire left_one = known_arrival ? arrival_ten & read_nine : limit == offset_one;
    wire left_two = known_arrival ? arrival_ten & read_eight | arrival_eleven & read_nine : limit == offset_two;
    wire kept_known = known | known_arrival;
    wire kept_discard = discard | underrun;

    wire next_active = reload ? choice_valid & space_one : frame_valid & ~left_none & (kept_discard | space_one);
    wire next_pair = reload ? space_two : ~offset_read[0] & ~left_none & ~left_one & (kept_discard | space_two);

    assign next_wants_even = next_active & ~next_offset[0] & lane_free_even & (next_discard | free_one);
    assign next_wants_odd = next_active & next_offset[0] & lane_free_odd & (next_discard | free_one);
    assign next_pair_ok = next_pair & lane_free_odd & (next_discard | free_two);
    assign next_last = ~reload & kept_known & left_one;
    assign next_last_pair = ~reload & kept_known & left_two;

    // priority level from the oldest waiting entry; reads ahead and discards rank lowest
    wire level_send = ~next_discard & entry_one;

    assign next_level = {level_send & nonzero[4], level_send & (|nonzero[4:3]), level_send & (|nonzero[4:2]), level_send & (|nonzero[4:1]), level_send};

endmodule
