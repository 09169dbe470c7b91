module bank_input_queue #(
    parameter integer BLOCK = 66,
    parameter integer WIDTH = 146
) (
    input clk,
    input reset_n,
    input scan_enable,
    input first_load,
    input first_valid,
    input [WIDTH-1:0] first_data,
    input second_load,
    input second_valid,
    input [WIDTH-1:0] second_data,
    input head_ready,
    output head_valid,
    output [WIDTH-1:0] head_data,
    output room_one,
    output room_two
);

    localparam integer STORE = 7;

    // a single-block cell carries its block in the first block field
    function [WIDTH-1:0] form_cell;
        input [WIDTH-1:0] entry;
        begin
            form_cell = {entry[WIDTH-1:BLOCK], entry[2*BLOCK] ? entry[BLOCK-1:0] : entry[2*BLOCK-1:BLOCK]};
        end
    endfunction

    // entries land in two fixed stage registers, move to the store a cycle later and leave through the head register
    // fill is a thermometer code over all of them, with bit i set while more than i entries are held
    reg [STORE:0] fill;
    reg [STORE-1:0] store_fill;
    reg [STORE-1:0] read_slot;
    reg [STORE-1:0] write_slot;
    reg first_held;
    reg second_held;
    reg head_full;
    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;
    reg [WIDTH-1:0] head;
    wire [WIDTH*STORE-1:0] store_bits;

    assign head_valid = head_full;
    assign head_data = head;
    assign room_one = ~fill[STORE];
    assign room_two = ~fill[STORE-1];

    wire pop = head_full & head_ready;
    wire head_load = (~head_full | pop) & store_fill[0];
    wire [STORE-1:0] write_next = {write_slot[STORE-2:0], write_slot[STORE-1]};
    wire [1:0] arriving = {1'b0, first_valid} + {1'b0, second_valid};
    wire [1:0] moving = {1'b0, first_held} + {1'b0, second_held};
    wire [WIDTH-1:0] first_cell = form_cell(first_stage);
    wire [WIDTH-1:0] second_cell = form_cell(second_stage);
    wire [WIDTH-1:0] lead_cell = first_held ? first_cell : second_cell;

    // occupancy and pointers

    always @(posedge clk) begin
        if (!reset_n) begin
            fill <= {(STORE+1){1'b0}};
            store_fill <= {STORE{1'b0}};
            read_slot <= {{(STORE-1){1'b0}}, 1'b1};
            write_slot <= {{(STORE-1){1'b0}}, 1'b1};
            first_held <= 1'b0;
            second_held <= 1'b0;
            head_full <= 1'b0;
        end else begin
            case ({arriving, pop})
                3'b010: fill <= {fill[STORE-1:0], 1'b1};
                3'b100: fill <= {fill[STORE-2:0], 2'b11};
                3'b001: fill <= {1'b0, fill[STORE:1]};
                3'b101: fill <= {fill[STORE-1:0], 1'b1};
                default: fill <= fill;
            endcase
            case ({moving, head_load})
                3'b010: store_fill <= {store_fill[STORE-2:0], 1'b1};
                3'b100: store_fill <= {store_fill[STORE-3:0], 2'b11};
                3'b001: store_fill <= {1'b0, store_fill[STORE-1:1]};
                3'b101: store_fill <= {store_fill[STORE-2:0], 1'b1};
                default: store_fill <= store_fill;
            endcase
            if (head_load)
                read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
            if (first_held & second_held)
                write_slot <= {write_slot[STORE-3:0], write_slot[STORE-1:STORE-2]};
            else if (first_held | second_held)
                write_slot <= write_next;
            first_held <= first_valid;
            second_held <= second_valid;
            head_full <= head_load | (head_full & ~pop);
        end
    end

    // stage
    // the stage registers load through an enable, since a clock gate's early clock left its enable too little time

    always @(posedge clk)
        if (first_load)
            first_stage <= first_data;

    always @(posedge clk)
        if (second_load)
            second_stage <= second_data;

    // store

    genvar index;

    generate
        for (index = 0; index < STORE; index = index + 1) begin : entry
            wire entry_write = (write_slot[index] & (first_held | second_held)) | (write_next[index] & first_held & second_held);
            wire entry_clock;
            reg [WIDTH-1:0] data;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(entry_write),
                .test_enable(scan_enable),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock)
                data <= write_slot[index] ? lead_cell : second_cell;

            assign store_bits[WIDTH*index +: WIDTH] = data;
        end
    endgenerate

    // head register

    reg [WIDTH-1:0] stored_head;
    integer slot;

    always @(*) begin
        stored_head = {WIDTH{1'b0}};
        for (slot = 0; slot < STORE; slot = slot + 1)
            stored_head = stored_head | ({WIDTH{read_slot[slot]}} & store_bits[WIDTH*slot +: WIDTH]);
    end

    wire head_clock;

    clock_gate u_head_gate (
        .clk(clk),
        .enable(head_load),
        .test_enable(scan_enable),
        .gated_clk(head_clock)
    );

    always @(posedge head_clock)
        head <= stored_head;

endmodule
