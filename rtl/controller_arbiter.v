module controller_arbiter (
    input clk,
    input reset_n,
    input [15:0] request_even,
    input [15:0] request_odd,
    input [15:0] request_pair,
    input [15:0] request_last,
    input [15:0] request_last_pair,
    input [15:0] request_discard,
    input [79:0] request_level,
    input [3:0] egress_free_two,
    output [31:0] grant,
    output [7:0] lane_grant,
    output [15:0] lane_egress,
    output [7:0] lane_second,
    output [7:0] lane_pop,
    output [7:0] lane_end,
    output [7:0] lane_discard
);

    // stream s is 4 x bank + egress. The requests already account for the lanes that TDM
    // reads hold, so the priority comparisons run in parallel with them.
    reg [7:0] pointer_even;
    reg [7:0] pointer_odd;
    reg [7:0] pointer_egress;

    // a higher level wins, then the stream next after the round-robin pointer
    function ahead;
        input [4:0] level_first;
        input [4:0] level_second;
        input [1:0] first;
        input [1:0] second;
        input [1:0] pointer;
        reg [1:0] distance_first;
        reg [1:0] distance_second;
        begin
            distance_first = first - pointer;
            distance_second = second - pointer;
            if (level_first != level_second)
                ahead = |(level_first & ~level_second);
            else
                ahead = distance_first < distance_second;
        end
    endfunction

    function [1:0] encode;
        input [3:0] one_hot;
        begin
            encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    wire [15:0] wants_even;
    wire [15:0] wants_odd;
    wire [15:0] pair_ok;
    wire [15:0] win_even;
    wire [15:0] win_odd;
    wire [3:0] odd_go;
    wire [15:0] offer_one;
    wire [15:0] offer_two;
    wire [15:0] rival;
    wire [15:0] top;
    wire [15:0] second;
    wire [15:0] accept_one;
    wire [15:0] accept_two;
    wire [3:0] top_two;

    genvar stream;
    genvar other;
    genvar bank;
    genvar egress;

    // each free sub-bank lane picks one stream of its bank
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_lane
            assign odd_go[bank] = |wants_odd[4*bank +: 4];
        end

        for (stream = 0; stream < 16; stream = stream + 1) begin : candidate
            localparam integer BANK = stream / 4;
            localparam integer EGRESS = stream % 4;

            wire [4:0] level = request_level[5*stream +: 5];
            wire [3:0] over_even;
            wire [3:0] over_odd;
            wire [3:0] over_egress;
            wire [3:0] beaten;

            for (other = 0; other < 4; other = other + 1) begin : rival_of
                localparam integer OTHER = other;

                if (other == EGRESS) begin : same_bank_self
                    assign over_even[other] = 1'b1;
                    assign over_odd[other] = 1'b1;
                end else begin : same_bank
                    assign over_even[other] = ahead(level, request_level[5*(4*BANK + other) +: 5], EGRESS[1:0], OTHER[1:0], pointer_even[2*BANK +: 2]);
                    assign over_odd[other] = ahead(level, request_level[5*(4*BANK + other) +: 5], EGRESS[1:0], OTHER[1:0], pointer_odd[2*BANK +: 2]);
                end

                if (other == BANK) begin : same_egress_self
                    assign over_egress[other] = 1'b1;
                end else begin : same_egress
                    assign over_egress[other] = ahead(level, request_level[5*(4*other + EGRESS) +: 5], BANK[1:0], OTHER[1:0], pointer_egress[2*EGRESS +: 2]);
                end

                assign beaten[other] = rival[4*other + EGRESS] & ~over_egress[other];
            end

            assign wants_odd[stream] = request_odd[stream];
            assign pair_ok[stream] = request_pair[stream];

            // the last block of an odd frame pops on sub-bank 0, so it waits while sub-bank 1 has a taker
            assign wants_even[stream] = request_even[stream] & ~(request_last[stream] & odd_go[BANK]);

            assign win_even[stream] = wants_even[stream] & (&(~wants_even[4*BANK +: 4] | over_even));
            assign win_odd[stream] = wants_odd[stream] & (&(~wants_odd[4*BANK +: 4] | over_odd));
            assign offer_one[stream] = win_even[stream] | win_odd[stream];
            assign offer_two[stream] = win_even[stream] & pair_ok[stream] & ~odd_go[BANK];

            // the first stream of an egress takes its offer up to the free lanes, the second one block
            assign rival[stream] = offer_one[stream] & ~request_discard[stream];
            assign top[stream] = rival[stream] & ~(|beaten);
            assign second[stream] = rival[stream] & (beaten == 4'b0001 || beaten == 4'b0010 || beaten == 4'b0100 || beaten == 4'b1000);

            assign accept_one[stream] = request_discard[stream] ? offer_one[stream] : top[stream] | second[stream] & egress_free_two[EGRESS] & ~top_two[EGRESS];
            assign accept_two[stream] = request_discard[stream] ? offer_two[stream] : top[stream] & offer_two[stream] & egress_free_two[EGRESS];
            assign grant[2*stream +: 2] = {accept_two[stream], accept_one[stream] & ~accept_two[stream]};
        end

        for (egress = 0; egress < 4; egress = egress + 1) begin : egress_lane
            assign top_two[egress] = |(top[egress +: 13] & offer_two[egress +: 13] & 13'b1000100010001);
        end
    endgenerate

    // lane commands
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : lane
            wire [3:0] even = win_even[4*bank +: 4];
            wire [3:0] odd = win_odd[4*bank +: 4];
            wire [3:0] one = accept_one[4*bank +: 4];
            wire [3:0] two = accept_two[4*bank +: 4];
            wire [3:0] last = request_last[4*bank +: 4];
            wire [3:0] last_pair = request_last_pair[4*bank +: 4];
            wire [3:0] discard = request_discard[4*bank +: 4];

            assign lane_grant[2*bank] = |(even & one);
            assign lane_egress[4*bank +: 2] = encode(even);
            assign lane_second[2*bank] = 1'b0;
            assign lane_pop[2*bank] = |(even & last & ~two);
            assign lane_end[2*bank] = |(even & last & ~two);
            assign lane_discard[2*bank] = |(even & discard);

            assign lane_grant[2*bank + 1] = odd_go[bank] ? |(odd & one) : |(even & two);
            assign lane_egress[4*bank + 2 +: 2] = odd_go[bank] ? encode(odd) : encode(even);
            assign lane_second[2*bank + 1] = ~odd_go[bank];
            assign lane_pop[2*bank + 1] = 1'b1;
            assign lane_end[2*bank + 1] = odd_go[bank] ? |(odd & last) : |(even & last_pair);
            assign lane_discard[2*bank + 1] = odd_go[bank] ? |(odd & discard) : |(even & discard);
        end
    endgenerate

    // round-robin pointers move past the stream served
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_pointer
            wire [3:0] served_even = win_even[4*bank +: 4] & accept_one[4*bank +: 4];
            wire [3:0] served_odd = win_odd[4*bank +: 4] & accept_one[4*bank +: 4];

            always @(posedge clk) begin
                if (!reset_n) begin
                    pointer_even[2*bank +: 2] <= 2'd0;
                    pointer_odd[2*bank +: 2] <= 2'd0;
                end else begin
                    if (|served_even)
                        pointer_even[2*bank +: 2] <= encode(served_even) + 2'd1;
                    if (|served_odd)
                        pointer_odd[2*bank +: 2] <= encode(served_odd) + 2'd1;
                end
            end
        end

        for (egress = 0; egress < 4; egress = egress + 1) begin : egress_pointer
            wire [3:0] served = {top[12 + egress], top[8 + egress], top[4 + egress], top[egress]} & {accept_one[12 + egress], accept_one[8 + egress], accept_one[4 + egress], accept_one[egress]};

            always @(posedge clk) begin
                if (!reset_n)
                    pointer_egress[2*egress +: 2] <= 2'd0;
                else if (|served)
                    pointer_egress[2*egress +: 2] <= encode(served) + 2'd1;
            end
        end
    endgenerate

endmodule
