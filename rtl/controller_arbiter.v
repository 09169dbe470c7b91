module controller_arbiter (
    input clk,
    input reset_n,
    input [31:0] request,
    input [7:0] lane_free,
    input [79:0] next_key_first,
    input [79:0] next_key_second,
    input [31:0] complete_alone,
    input [15:0] last_cell,
    input [15:0] request_discard,
    output [31:0] grant,
    output [7:0] lane_grant,
    output [15:0] lane_egress,
    output [7:0] lane_pop,
    output [7:0] lane_end,
    output [7:0] lane_discard
);

    // a read of part k of stream s = 4 x bank + egress is number 2 x s + k, as the requests are. Ties
    // rotate round robin over the streams in egress order, one step a cycle.
    reg [3:0] rotation;

    wire [3:0] next_rotation = reset_n ? rotation + 4'd1 : 4'd0;

    always @(posedge clk) begin
        rotation <= next_rotation;
    end

    // order of every read in the next cycle: key, then rank and part
    wire [159:0] next_key;
    wire [159:0] next_place;
    wire [31:0] discard;

    genvar read;
    genvar rival;

    generate
        for (read = 0; read < 32; read = read + 1) begin : rank
            localparam integer STREAM = read / 2;
            localparam integer PART = read % 2;
            localparam integer BANK = STREAM / 4;
            localparam integer EGRESS = STREAM % 4;
            localparam integer NUMBER = 4 * EGRESS + BANK;

            wire [3:0] place = NUMBER[3:0] - next_rotation;

            assign next_key[5*read +: 5] = PART == 0 ? next_key_first[5*STREAM +: 5] : next_key_second[5*STREAM +: 5];
            assign next_place[5*read +: 5] = {place, PART[0]};
            assign discard[read] = request_discard[STREAM];
        end
    endgenerate

    // the keys are compared a cycle ahead, for every two reads of one bank, and ahead[32 x a + b] is
    // set when read a ranks before read b
    wire [1023:0] ahead;

    generate
        for (read = 0; read < 32; read = read + 1) begin : compare
            for (rival = 0; rival < 32; rival = rival + 1) begin : against
                localparam integer RELATED = read / 8 == rival / 8 ? 1 : 0;

                if (read < rival && RELATED != 0) begin : pair
                    wire [4:0] key = next_key[5*read +: 5];
                    wire [4:0] other_key = next_key[5*rival +: 5];
                    wire tie = next_place[5*read +: 5] < next_place[5*rival +: 5];
                    reg precedes;

                    always @(posedge clk) begin
                        precedes <= key < other_key || key == other_key && tie;
                    end

                    assign ahead[32*read + rival] = precedes;
                    assign ahead[32*rival + read] = ~precedes;
                end else if (read == rival || RELATED == 0) begin : none
                    assign ahead[32*read + rival] = 1'b0;
                end
            end
        end
    endgenerate

    // each sub-bank lane that TDM reads leave free takes the least request among its bank's four
    // streams
    wire [31:0] win;

    generate
        for (read = 0; read < 32; read = read + 1) begin : lane_choice
            localparam integer BANK = read / 8;
            localparam integer PART = read % 2;
            localparam integer EGRESS = (read / 2) % 4;

            wire [3:0] beaten;

            for (rival = 0; rival < 4; rival = rival + 1) begin : against
                localparam integer OTHER = 8 * BANK + 2 * rival + PART;

                if (rival == EGRESS) begin : self
                    assign beaten[rival] = 1'b0;
                end else begin : other
                    assign beaten[rival] = request[OTHER] & ahead[32*OTHER + read];
                end
            end

            assign win[read] = lane_free[2*BANK + PART] & request[read] & (beaten == 4'd0);
        end
    endgenerate

    // every lane winner is granted, except that of two winners of one bank from different streams
    // that would each pop a cell, the later is refused and leaves its lane idle
    wire [31:0] refused;
    wire [31:0] accepted;
    wire [31:0] completes;

    generate
        for (read = 0; read < 32; read = read + 1) begin : conflict
            localparam integer BANK = read / 8;
            localparam integer PART = read % 2;
            localparam integer EGRESS = (read / 2) % 4;

            wire [3:0] popped_before;

            for (rival = 0; rival < 4; rival = rival + 1) begin : partner
                localparam integer OTHER = 8 * BANK + 2 * rival + 1 - PART;

                if (rival == EGRESS) begin : self
                    assign popped_before[rival] = 1'b0;
                end else begin : other
                    assign popped_before[rival] = win[OTHER] & complete_alone[OTHER] & ahead[32*OTHER + read];
                end
            end

            assign refused[read] = complete_alone[read] & (popped_before != 4'd0);
            assign accepted[read] = win[read] & ~refused[read];
        end

        // the second read of a cell pops it when the stream's first read is granted ahead of it
        for (read = 0; read < 32; read = read + 1) begin : pop
            localparam integer OTHER = read ^ 1;

            assign completes[read] = complete_alone[read] | accepted[OTHER] & ahead[32*OTHER + read];
        end
    endgenerate

    assign grant = accepted;

    // lane commands
    generate
        for (read = 0; read < 8; read = read + 1) begin : command
            localparam integer BANK = read / 2;
            localparam integer PART = read % 2;

            wire [3:0] chosen;
            wire [3:0] taken;
            wire [3:0] popping;
            wire [3:0] dropping;

            for (rival = 0; rival < 4; rival = rival + 1) begin : stream
                localparam integer OTHER = 8 * BANK + 2 * rival + PART;

                assign chosen[rival] = win[OTHER];
                assign taken[rival] = accepted[OTHER];
                assign popping[rival] = accepted[OTHER] & completes[OTHER];
                assign dropping[rival] = win[OTHER] & discard[OTHER];
            end

            assign lane_grant[read] = taken != 4'd0;
            assign lane_egress[2*read +: 2] = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
            assign lane_pop[read] = popping != 4'd0;
            assign lane_end[read] = (popping & last_cell[4*BANK +: 4]) != 4'd0;
            assign lane_discard[read] = dropping != 4'd0;
        end
    endgenerate

endmodule
