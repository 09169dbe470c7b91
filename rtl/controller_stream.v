module controller_stream (
    input clk,
    input reset_n,
    input [7:0] frames_one,
    input [7:0] frames_two,
    input [7:0] length_known,
    input [63:0] length,
    input [7:0] event_hit,
    input [63:0] event_length,
    input [1:0] push_count,
    input [3:0] push_address_first,
    input [3:0] push_address_second,
    input [1:0] grant,
    output reg request_active,
    output request_odd,
    output reg request_pair,
    output reg request_last,
    output reg request_last_pair,
    output request_discard,
    output reg [3:0] request_age,
    output [2:0] stream_class,
    output [3:0] head_address_first,
    output [3:0] head_address_second,
    output reg [1:0] pop_filled,
    output reg pop_error,
    output reg [3:0] pop_address_first,
    output reg [3:0] pop_address_second
);

    reg frame_valid;
    reg started;
    reg [2:0] frame_class;
    reg [7:0] offset;
    reg known;
    reg [7:0] remaining;
    reg discard;

    // entries waiting for a block, counted by age, oldest in bucket 4
    reg [9:0] waiting;
    reg [31:0] fifo;
    reg [2:0] read_pointer;
    reg [2:0] write_pointer;

    assign request_odd = offset[0];
    assign request_discard = discard;
    assign stream_class = frame_class;
    assign head_address_first = fifo[4*read_pointer +: 4];
    assign head_address_second = fifo[4*(read_pointer + 3'd1) +: 4];

    // the next state for each possible grant, so that the grant only selects
    wire [2:0] step_frame_valid;
    wire [2:0] step_started;
    wire [8:0] step_class;
    wire [23:0] step_offset;
    wire [2:0] step_known;
    wire [23:0] step_remaining;
    wire [2:0] step_discard;
    wire [29:0] step_waiting;
    wire [5:0] step_filled;
    wire [5:0] step_expired;
    wire [2:0] step_underrun;
    wire [2:0] step_active;
    wire [2:0] step_pair;
    wire [2:0] step_last;
    wire [2:0] step_last_pair;
    wire [11:0] step_age;

    genvar outcome;

    generate
        for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : step
            controller_stream_step #(
                .GRANT(outcome)
            ) u_step (
                .frame_valid(frame_valid),
                .started(started),
                .frame_class(frame_class),
                .offset(offset),
                .known(known),
                .remaining(remaining),
                .discard(discard),
                .waiting(waiting),
                .push_count(push_count),
                .frames_one(frames_one),
                .frames_two(frames_two),
                .length_known(length_known),
                .length(length),
                .event_hit(event_hit),
                .event_length(event_length),
                .next_frame_valid(step_frame_valid[outcome]),
                .next_started(step_started[outcome]),
                .next_class(step_class[3*outcome +: 3]),
                .next_offset(step_offset[8*outcome +: 8]),
                .next_known(step_known[outcome]),
                .next_remaining(step_remaining[8*outcome +: 8]),
                .next_discard(step_discard[outcome]),
                .next_waiting(step_waiting[10*outcome +: 10]),
                .filled(step_filled[2*outcome +: 2]),
                .expired(step_expired[2*outcome +: 2]),
                .underrun(step_underrun[outcome]),
                .next_active(step_active[outcome]),
                .next_pair(step_pair[outcome]),
                .next_last(step_last[outcome]),
                .next_last_pair(step_last_pair[outcome]),
                .next_age(step_age[4*outcome +: 4])
            );
        end
    endgenerate

    // next state fields: frame valid, started, class, offset, known, remaining, discard, waiting,
    // filled, expired, underrun, active, pair, last, last pair, age
    localparam integer NEXT = 1 + 1 + 3 + 8 + 1 + 8 + 1 + 10 + 2 + 2 + 1 + 1 + 1 + 1 + 1 + 4;

    wire [NEXT-1:0] candidate [0:2];

    generate
        for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : pack
            assign candidate[outcome] = {step_frame_valid[outcome], step_started[outcome], step_class[3*outcome +: 3], step_offset[8*outcome +: 8], step_known[outcome], step_remaining[8*outcome +: 8], step_discard[outcome], step_waiting[10*outcome +: 10], step_filled[2*outcome +: 2], step_expired[2*outcome +: 2], step_underrun[outcome], step_active[outcome], step_pair[outcome], step_last[outcome], step_last_pair[outcome], step_age[4*outcome +: 4]};
        end
    endgenerate

    wire [NEXT-1:0] chosen = grant[1] ? candidate[2] : (grant[0] ? candidate[1] : candidate[0]);

    wire chosen_frame_valid;
    wire chosen_started;
    wire [2:0] chosen_class;
    wire [7:0] chosen_offset;
    wire chosen_known;
    wire [7:0] chosen_remaining;
    wire chosen_discard;
    wire [9:0] chosen_waiting;
    wire [1:0] chosen_filled;
    wire [1:0] chosen_expired;
    wire chosen_underrun;
    wire chosen_active;
    wire chosen_pair;
    wire chosen_last;
    wire chosen_last_pair;
    wire [3:0] chosen_age;

    assign {chosen_frame_valid, chosen_started, chosen_class, chosen_offset, chosen_known, chosen_remaining, chosen_discard, chosen_waiting, chosen_filled, chosen_expired, chosen_underrun, chosen_active, chosen_pair, chosen_last, chosen_last_pair, chosen_age} = chosen;

    always @(posedge clk) begin
        if (!reset_n) begin
            frame_valid <= 1'b0;
            started <= 1'b0;
            frame_class <= 3'd0;
            offset <= 8'd0;
            known <= 1'b0;
            remaining <= 8'd0;
            discard <= 1'b0;
            waiting <= 10'd0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            request_active <= 1'b0;
            request_pair <= 1'b0;
            request_last <= 1'b0;
            request_last_pair <= 1'b0;
            request_age <= 4'd0;
            pop_filled <= 2'd0;
            pop_error <= 1'b0;
        end else begin
            frame_valid <= chosen_frame_valid;
            started <= chosen_started;
            frame_class <= chosen_class;
            offset <= chosen_offset;
            known <= chosen_known;
            remaining <= chosen_remaining;
            discard <= chosen_discard;
            waiting <= chosen_waiting;
            read_pointer <= read_pointer + {1'b0, chosen_filled} + {1'b0, chosen_expired};
            write_pointer <= write_pointer + {1'b0, push_count};
            request_active <= chosen_active;
            request_pair <= chosen_pair;
            request_last <= chosen_last;
            request_last_pair <= chosen_last_pair;
            request_age <= chosen_age;
            pop_filled <= chosen_filled;
            pop_error <= chosen_underrun;
        end
    end

    always @(posedge clk) begin
        if (push_count != 2'd0)
            fifo[4*write_pointer +: 4] <= push_address_first;
        if (push_count == 2'd2)
            fifo[4*(write_pointer + 3'd1) +: 4] <= push_address_second;
    end

    // entries leaving this cycle, for the entry states of the egress
    always @(posedge clk) begin
        pop_address_first <= head_address_first;
        pop_address_second <= head_address_second;
    end

endmodule
