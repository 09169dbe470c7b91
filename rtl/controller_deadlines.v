module controller_deadlines (
    input clk,
    input reset_n,
    input [1:0] push,
    input [20:0] place,
    output [31:0] around,
    output next_listed
);

    // cycles from now to the TDM read time of each slot of the stream, ascending. A stream has at
    // most 20 slots in 14 cycles, so the list never drops one.
    localparam integer DEPTH = 20;
    localparam [3:0] HORIZON = 4'd14;
    localparam [3:0] NONE = 4'd15;

    reg [4*DEPTH-1:0] value;
    reg [4:0] count;

    wire [1:0] pushes = {1'b0, push[0]} + {1'b0, push[1]};
    wire [4:0] pushed = count + {3'd0, pushes};

    // the list as the keys see it, this cycle's slots behind it, four entries of none before it
    // and four after it
    reg [4*DEPTH+31:0] seen;
    integer index;

    always @(*) begin
        seen = {{4{NONE}}, {4*DEPTH{1'b0}}, {4{NONE}}};
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (index < count)
                seen[4*index + 16 +: 4] = value[4*index +: 4];
            else if (index < pushed)
                seen[4*index + 16 +: 4] = HORIZON;
            else
                seen[4*index + 16 +: 4] = NONE;
        end
    end

    // entries from four before the place, given one-hot, to three after it
    reg [31:0] found;
    integer step;

    always @(*) begin
        found = 32'd0;
        for (step = 0; step < 8; step = step + 1)
            for (index = 0; index <= DEPTH; index = index + 1)
                found[4*step +: 4] = found[4*step +: 4] | {4{place[index]}} & seen[4*(index + step) +: 4];
    end

    assign around = found;

    // slots due next cycle leave the head, and every entry counts down
    wire head_one = count != 5'd0 && value[3:0] == 4'd1;
    wire second_one = count > 5'd1 && value[7:4] == 4'd1;
    wire [1:0] leaving = {1'b0, head_one} + {1'b0, head_one & second_one};
    wire [4:0] kept = count - {3'd0, leaving};
    wire [4:0] next_count = kept + {3'd0, pushes};

    assign next_listed = next_count != 5'd0;

    reg [4*DEPTH-1:0] next_value;
    reg [3:0] source;
    wire [4*DEPTH+7:0] padded = {8'hFF, value};

    always @(*) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            case (leaving)
                2'd0: source = value[4*index +: 4];
                2'd1: source = padded[4*(index + 1) +: 4];
                default: source = padded[4*(index + 2) +: 4];
            endcase
            if (index < kept)
                next_value[4*index +: 4] = source - 4'd1;
            else
                next_value[4*index +: 4] = HORIZON - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 5'd0;
        end else begin
            count <= next_count > DEPTH[4:0] ? DEPTH[4:0] : next_count;
        end
    end

    always @(posedge clk) begin
        value <= next_value;
    end

endmodule
