module bank_discard (
    input clk,
    input reset_n,
    input push_valid,
    input [7:0] push_first,
    input [7:0] push_last,
    output reg space,
    output request,
    output [7:0] request_cell,
    input grant,
    input [7:0] next_cell,
    output free_valid,
    output [7:0] free_cell
);

    localparam integer DEPTH = 4;

    // frames waiting to be freed
    reg [2:0] count;
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [16*DEPTH-1:0] frames;

    reg busy;
    reg waiting;
    reg [7:0] current;
    reg [7:0] last;

    wire load = ~busy & |count;
    wire [2:0] count_next = count + {2'b00, push_valid} - {2'b00, load};

    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            space <= 1'b0;
        end else begin
            count <= count_next;
            write_pointer <= write_pointer + {1'b0, push_valid};
            read_pointer <= read_pointer + {1'b0, load};
            space <= count_next <= 3'd2;
        end
    end

    // each slot is written at its own fixed position. Read by read_slang, a part-select written
    // at a variable position becomes a negative shift, which Verilator simulates as zero.
    integer position;

    always @(posedge clk) begin
        for (position = 0; position < DEPTH; position = position + 1) begin
            if (push_valid && write_pointer == position[1:0])
                frames[16*position +: 16] <= {push_last, push_first};
        end
    end

    // chain walk, one link read every other cycle
    wire at_last = current == last;
    wire finish = busy & ~waiting & at_last;

    assign request = busy & ~waiting & ~at_last;
    assign request_cell = current;
    assign free_valid = finish | waiting;
    assign free_cell = current;

    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            waiting <= 1'b0;
        end else begin
            busy <= load | busy & ~finish;
            waiting <= request & grant;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            current <= frames[16*read_pointer +: 8];
            last <= frames[16*read_pointer + 8 +: 8];
        end else if (waiting) begin
            current <= next_cell;
        end
    end

endmodule
