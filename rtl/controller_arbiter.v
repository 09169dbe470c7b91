module controller_arbiter (
    input clk,
    input reset_n,
    input [15:0] request_active,
    input [15:0] request_odd,
    input [15:0] request_pair,
    input [15:0] request_last,
    input [15:0] request_last_pair,
    input [15:0] request_discard,
    input [63:0] request_age,
    input [7:0] lane_taken,
    input [3:0] egress_free_one,
    input [3:0] egress_free_two,
    output reg [31:0] grant,
    output reg [7:0] lane_grant,
    output reg [15:0] lane_egress,
    output reg [7:0] lane_second,
    output reg [7:0] lane_pop,
    output reg [7:0] lane_end,
    output reg [7:0] lane_discard
);

    // stream s = 4 x bank + egress; every input is a register, so the priority
    // comparisons below run in parallel with the requests
    reg [1:0] pointer_even [0:3];
    reg [1:0] pointer_odd [0:3];
    reg [1:0] pointer_egress [0:3];

    // streams that send go before streams that discard, then the oldest waiting entry, then round robin
    function ahead;
        input discard_first;
        input [3:0] age_first;
        input discard_second;
        input [3:0] age_second;
        input [1:0] first;
        input [1:0] second;
        input [1:0] pointer;
        reg [1:0] distance_first;
        reg [1:0] distance_second;
        begin
            distance_first = first - pointer;
            distance_second = second - pointer;
            if (discard_first != discard_second)
                ahead = discard_second;
            else if (age_first != age_second)
                ahead = |(age_first & ~age_second);
            else
                ahead = distance_first < distance_second;
        end
    endfunction

    reg [15:0] wants_even;
    reg [15:0] wants_odd;
    reg [15:0] pair_ok;
    reg [15:0] win_even;
    reg [15:0] win_odd;
    reg [3:0] odd_go;
    reg [15:0] offer_one;
    reg [15:0] offer_two;
    reg [15:0] accept_one;
    reg [15:0] accept_two;
    reg [15:0] top;
    reg [3:0] rival;
    reg [3:0] beaten;
    reg [1:0] beaten_count;
    reg [3:0] demand;
    reg fits;
    reg top_two;
    reg even_last;
    integer bank;
    integer egress;
    integer other;
    integer stream;
    integer rival_stream;

    // bank stage: each free sub-bank lane picks one stream of its bank
    always @(*) begin
        for (stream = 0; stream < 16; stream = stream + 1) begin
            bank = stream / 4;
            egress = stream % 4;
            wants_even[stream] = request_active[stream] & ~request_odd[stream] & ~lane_taken[2*bank] & (request_discard[stream] | egress_free_one[egress]);
            wants_odd[stream] = request_active[stream] & request_odd[stream] & ~lane_taken[2*bank + 1] & (request_discard[stream] | egress_free_one[egress]);
            pair_ok[stream] = request_pair[stream] & ~lane_taken[2*bank + 1] & (request_discard[stream] | egress_free_two[egress]);
        end

        for (stream = 0; stream < 16; stream = stream + 1) begin
            bank = stream / 4;
            egress = stream % 4;
            win_even[stream] = wants_even[stream];
            win_odd[stream] = wants_odd[stream];
            for (other = 0; other < 4; other = other + 1) begin
                rival_stream = 4 * bank + other;
                if (other != egress) begin
                    if (wants_even[rival_stream] && !ahead(request_discard[stream], request_age[4*stream +: 4], request_discard[rival_stream], request_age[4*rival_stream +: 4], egress[1:0], other[1:0], pointer_even[bank]))
                        win_even[stream] = 1'b0;
                    if (wants_odd[rival_stream] && !ahead(request_discard[stream], request_age[4*stream +: 4], request_discard[rival_stream], request_age[4*rival_stream +: 4], egress[1:0], other[1:0], pointer_odd[bank]))
                        win_odd[stream] = 1'b0;
                end
            end
        end

        // the last block of an odd frame pops on sub-bank 0 and leaves no pop for sub-bank 1
        for (bank = 0; bank < 4; bank = bank + 1) begin
            even_last = |(win_even[4*bank +: 4] & request_last[4*bank +: 4]);
            odd_go[bank] = (|wants_odd[4*bank +: 4]) & ~even_last;
        end

        for (stream = 0; stream < 16; stream = stream + 1) begin
            bank = stream / 4;
            offer_one[stream] = win_even[stream] | win_odd[stream] & odd_go[bank];
            offer_two[stream] = win_even[stream] & pair_ok[stream] & ~odd_go[bank];
        end
    end

    // egress stage: each egress accepts as many blocks as it has lanes left
    always @(*) begin
        for (stream = 0; stream < 16; stream = stream + 1) begin
            accept_one[stream] = offer_one[stream] & request_discard[stream];
            accept_two[stream] = offer_two[stream] & request_discard[stream];
            top[stream] = 1'b0;
        end

        for (egress = 0; egress < 4; egress = egress + 1) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                stream = 4 * bank + egress;
                rival[bank] = offer_one[stream] & ~request_discard[stream];
            end

            demand = 4'd0;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                stream = 4 * bank + egress;
                demand = demand + {3'd0, rival[bank]} + {3'd0, rival[bank] & offer_two[stream]};
            end
            fits = egress_free_two[egress] ? (demand <= 4'd2) : (demand <= 4'd1);

            top_two = 1'b0;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                stream = 4 * bank + egress;
                for (other = 0; other < 4; other = other + 1) begin
                    rival_stream = 4 * other + egress;
                    beaten[other] = (other != bank) && rival[other] && !ahead(request_discard[stream], request_age[4*stream +: 4], request_discard[rival_stream], request_age[4*rival_stream +: 4], bank[1:0], other[1:0], pointer_egress[egress]);
                end
                beaten_count = {1'b0, beaten[0]} + {1'b0, beaten[1]} + {1'b0, beaten[2]} + {1'b0, beaten[3]};
                top[stream] = rival[bank] & (beaten == 4'd0);
                top_two = top_two | top[stream] & offer_two[stream];
                if (rival[bank]) begin
                    if (fits) begin
                        accept_one[stream] = 1'b1;
                        accept_two[stream] = offer_two[stream];
                    end else if (beaten == 4'd0) begin
                        accept_one[stream] = 1'b1;
                        accept_two[stream] = offer_two[stream] & egress_free_two[egress];
                    end else if (beaten_count == 2'd1 && egress_free_two[egress]) begin
                        accept_one[stream] = 1'b1;
                        accept_two[stream] = 1'b0;
                    end
                end
            end

            // the second stream only gets a lane when the first takes one block
            for (bank = 0; bank < 4; bank = bank + 1) begin
                stream = 4 * bank + egress;
                if (rival[bank] && !fits && !top[stream] && top_two)
                    accept_one[stream] = 1'b0;
            end
        end

        for (stream = 0; stream < 16; stream = stream + 1)
            grant[2*stream +: 2] = {accept_two[stream], accept_one[stream] & ~accept_two[stream]};
    end

    // lane commands
    always @(*) begin
        lane_grant = 8'd0;
        lane_egress = 16'd0;
        lane_second = 8'd0;
        lane_pop = 8'd0;
        lane_end = 8'd0;
        lane_discard = 8'd0;
        for (stream = 0; stream < 16; stream = stream + 1) begin
            bank = stream / 4;
            egress = stream % 4;
            if (win_even[stream]) begin
                lane_grant[2*bank] = accept_one[stream];
                lane_egress[4*bank +: 2] = egress[1:0];
                lane_pop[2*bank] = request_last[stream] & ~accept_two[stream];
                lane_end[2*bank] = request_last[stream] & ~accept_two[stream];
                lane_discard[2*bank] = request_discard[stream];
                if (!odd_go[bank]) begin
                    lane_grant[2*bank + 1] = accept_two[stream];
                    lane_egress[4*bank + 2 +: 2] = egress[1:0];
                    lane_second[2*bank + 1] = 1'b1;
                    lane_pop[2*bank + 1] = 1'b1;
                    lane_end[2*bank + 1] = request_last_pair[stream];
                    lane_discard[2*bank + 1] = request_discard[stream];
                end
            end
            if (win_odd[stream] && odd_go[bank]) begin
                lane_grant[2*bank + 1] = accept_one[stream];
                lane_egress[4*bank + 2 +: 2] = egress[1:0];
                lane_pop[2*bank + 1] = 1'b1;
                lane_end[2*bank + 1] = request_last[stream];
                lane_discard[2*bank + 1] = request_discard[stream];
            end
        end
    end

    // round-robin pointers move past the stream served
    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (!reset_n) begin
                pointer_even[bank] <= 2'd0;
                pointer_odd[bank] <= 2'd0;
            end else begin
                for (egress = 0; egress < 4; egress = egress + 1) begin
                    stream = 4 * bank + egress;
                    if (win_even[stream] && accept_one[stream])
                        pointer_even[bank] <= egress[1:0] + 2'd1;
                    if (win_odd[stream] && odd_go[bank] && accept_one[stream])
                        pointer_odd[bank] <= egress[1:0] + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (egress = 0; egress < 4; egress = egress + 1) begin
            if (!reset_n) begin
                pointer_egress[egress] <= 2'd0;
            end else begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    stream = 4 * bank + egress;
                    if (top[stream] && accept_one[stream])
                        pointer_egress[egress] <= bank[1:0] + 2'd1;
                end
            end
        end
    end

endmodule
