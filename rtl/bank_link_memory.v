module bank_link_memory (
    input clk,
    input reset_n,
    input chain_valid,
    input [7:0] chain_cell,
    input [15:0] chain_entry,
    input append_valid,
    input [7:0] append_cell,
    input [15:0] append_entry,
    output reg space,
    output write_enable,
    output [5:0] write_address,
    output [63:0] write_data,
    output [63:0] write_mask,
    input read_follow,
    input read_pop,
    input read_lane,
    input [15:0] read_heads,
    input [7:0] read_discard,
    output [5:0] read_address,
    output reg [7:0] read_cell,
    input [63:0] read_data,
    output [15:0] read_entry
);

    localparam integer DEPTH = 4;

    // new writes are registered before they join the queue
    reg staged_chain;
    reg [7:0] staged_chain_cell;
    reg [15:0] staged_chain_entry;
    reg staged_append;
    reg [7:0] staged_append_cell;
    reg [15:0] staged_append_entry;

    always @(posedge clk) begin
        if (!reset_n) begin
            staged_chain <= 1'b0;
            staged_append <= 1'b0;
        end else begin
            staged_chain <= chain_valid;
            staged_append <= append_valid;
        end
    end

    always @(posedge clk) begin
        staged_chain_cell <= chain_cell;
        staged_chain_entry <= chain_entry;
        staged_append_cell <= append_cell;
        staged_append_entry <= append_entry;
    end

    reg [2:0] count;
    reg [8*DEPTH-1:0] queue_cell;
    reg [16*DEPTH-1:0] queue_entry;

    // oldest entry goes to the macro
    wire pop = |count;

    assign write_enable = pop;
    assign write_address = queue_cell[7:2];
    assign write_data = {4{queue_entry[15:0]}};
    assign write_mask = {48'd0, 16'hFFFF} << {queue_cell[1:0], 4'b0000};

    // up to two staged entries behind the kept ones
    wire [2:0] kept = count - {2'b00, pop};
    wire [8*DEPTH-1:0] shifted_cell = pop ? {8'd0, queue_cell[8*DEPTH-1:8]} : queue_cell;
    wire [16*DEPTH-1:0] shifted_entry = pop ? {16'd0, queue_entry[16*DEPTH-1:16]} : queue_entry;
    wire push_first = staged_chain | staged_append;
    wire push_second = staged_chain & staged_append;
    wire [7:0] first_cell = staged_chain ? staged_chain_cell : staged_append_cell;
    wire [15:0] first_entry = staged_chain ? staged_chain_entry : staged_append_entry;
    wire [2:0] count_next = kept + {2'b00, push_first} + {2'b00, push_second};
    wire [2:0] staged_next = {2'b00, chain_valid} + {2'b00, append_valid};

    integer position;

    always @(posedge clk) begin
        for (position = 0; position < DEPTH; position = position + 1) begin
            if (push_first && kept == position[2:0]) begin
                queue_cell[8*position +: 8] <= first_cell;
                queue_entry[16*position +: 16] <= first_entry;
            end else if (push_second && kept + 3'd1 == position[2:0]) begin
                queue_cell[8*position +: 8] <= staged_append_cell;
                queue_entry[16*position +: 16] <= staged_append_entry;
            end else begin
                queue_cell[8*position +: 8] <= shifted_cell[8*position +: 8];
                queue_entry[16*position +: 16] <= shifted_entry[16*position +: 16];
            end
        end
    end

    // a cell taken now is decided in the next cycle and staged in the one after, so with at
    // most two writes queued or staged its own two writes still fit behind them
    always @(posedge clk) begin
        if (!reset_n) begin
            count <= 3'd0;
            space <= 1'b0;
        end else begin
            count <= count_next;
            space <= count_next + staged_next <= 3'd2;
        end
    end

    // cell read by the dequeue or the discard walk
    wire [7:0] next_cell = read_entry[7:0];
    wire [7:0] head_cell = read_lane ? read_heads[15:8] : read_heads[7:0];
    wire [7:0] other_cell = read_pop ? head_cell : read_discard;
    wire [7:0] lookup_cell = read_follow ? next_cell : other_cell;

    assign read_address = lookup_cell[7:2];

    always @(posedge clk)
        read_cell <= lookup_cell;

    // read bypass, looked up while the macro samples the address
    // a staged chain write needs no lookup, since its frame is read or freed only after its append
    // at most one write per cell is pending, since a freed cell is linked again only after the
    // writes queued before it are done
    // each source of the cell is compared on its own, to keep the comparison off the end of the
    // dequeue loop
    wire bypass_hit;
    wire [15:0] bypass_entry;

    wire [15:0] macro_entry = read_data[{read_cell[1:0], 4'b0000} +: 16];
    wire [8*DEPTH+7:0] pending_cell = {staged_append_cell, queue_cell};
    wire [DEPTH:0] pending_valid;
    wire [DEPTH:0] pending_match;

    genvar pending;

    generate
        for (pending = 0; pending <= DEPTH; pending = pending + 1) begin : match
            wire [7:0] target = pending_cell[8*pending +: 8];
            wire follow_match = bypass_hit ? target == bypass_entry[7:0] : target == macro_entry[7:0];
            wire head_match = read_lane ? target == read_heads[15:8] : target == read_heads[7:0];
            wire other_match = read_pop ? head_match : target == read_discard;

            if (pending == DEPTH) begin : staged
                assign pending_valid[pending] = staged_append;
            end else begin : queued
                assign pending_valid[pending] = count > pending;
            end

            assign pending_match[pending] = pending_valid[pending] & (read_follow ? follow_match : other_match);
        end
    endgenerate

    // the matched write is found a cycle later where it has moved to: the oldest one into the
    // macro, the others one place down, and the staged append behind the kept entries
    reg [DEPTH:0] matched;
    reg [1:0] staged_position;
    reg [15:0] written_entry;

    always @(posedge clk) begin
        if (!reset_n)
            matched <= {(DEPTH+1){1'b0}};
        else
            matched <= pending_match;
    end

    always @(posedge clk) begin
        staged_position <= kept[1:0] + {1'b0, staged_chain};
        written_entry <= queue_entry[15:0];
    end

    wire [16*DEPTH+15:0] moved_entry = {queue_entry[16*staged_position +: 16], queue_entry[16*DEPTH-17:0], written_entry};

    bank_select #(
        .ENTRIES(DEPTH + 1),
        .WIDTH(16)
    ) u_bypass_select (
        .select(matched),
        .entries(moved_entry),
        .entry(bypass_entry)
    );

    assign bypass_hit = |matched;
    assign read_entry = bypass_hit ? bypass_entry : macro_entry;

endmodule
