module bank_allocator #(
    parameter integer BASE = 128,
    parameter integer CELLS = 128
) (
    input clk,
    input reset_n,
    input take,
    input [2:0] release_valid,
    input [23:0] release_cell,
    output candidate_valid,
    output [7:0] candidate_cell
);

    localparam integer GROUPS = CELLS / 8;
    localparam integer FIRST_GROUP = BASE / 8;

    reg [CELLS-1:0] free_map;
    reg [1:0] candidate_count;
    reg [7:0] candidate_first;
    reg [7:0] candidate_second;

    // lowest free cell of each group of eight
    wire [GROUPS-1:0] group_any;
    wire [CELLS-1:0] group_lowest;
    wire [3*GROUPS-1:0] group_offset;

    genvar group;
    genvar bit_index;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_search
            wire [7:0] bits = free_map[8*group +: 8];

            assign group_any[group] = |bits;

            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : lowest
                if (bit_index == 0) begin : first
                    assign group_lowest[8*group] = bits[0];
                end else begin : later
                    assign group_lowest[8*group + bit_index] = bits[bit_index] & ~|bits[bit_index-1:0];
                end
            end

            assign group_offset[3*group] = ~bits[0] & (bits[1] | ~bits[2] & (bits[3] | ~bits[4] & (bits[5] | ~bits[6])));
            assign group_offset[3*group + 1] = ~bits[0] & ~bits[1] & (bits[2] | bits[3] | ~bits[4] & ~bits[5]);
            assign group_offset[3*group + 2] = ~|bits[3:0];
        end
    endgenerate

    // lowest group with a free cell
    wire [GROUPS-1:0] group_first;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_select
            if (group == 0) begin : first
                assign group_first[0] = group_any[0];
            end else begin : later
                assign group_first[group] = group_any[group] & ~|group_any[group-1:0];
            end
        end
    endgenerate

    reg [4:0] found_group;
    reg [2:0] found_offset;
    integer index;

    always @* begin
        found_group = 5'd0;
        found_offset = 3'd0;
        for (index = 0; index < GROUPS; index = index + 1) begin
            if (group_first[index])
                found_group = found_group | FIRST_GROUP[4:0] + index[4:0];
            found_offset = found_offset | {3{group_first[index]}} & group_offset[3*index +: 3];
        end
    end

    wire found = |group_any;
    wire [7:0] found_cell = {found_group, found_offset};
    wire search = found & ~candidate_count[1];

    wire [CELLS-1:0] found_map;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_map
            assign found_map[8*group +: 8] = {8{group_first[group] & search}} & group_lowest[8*group +: 8];
        end
    endgenerate

    // cells freed this cycle
    wire [CELLS-1:0] released;

    generate
        for (bit_index = 0; bit_index < CELLS; bit_index = bit_index + 1) begin : release_decode
            localparam integer CELL = BASE + bit_index;

            assign released[bit_index] = release_valid[0] & (release_cell[7:0] == CELL[7:0])
                                       | release_valid[1] & (release_cell[15:8] == CELL[7:0])
                                       | release_valid[2] & (release_cell[23:16] == CELL[7:0]);
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            free_map <= {CELLS{1'b1}};
        else
            free_map <= free_map & ~found_map | released;
    end

    // two candidates ahead of the cell writes
    wire push_second = candidate_count[0] & ~take;

    always @(posedge clk) begin
        if (!reset_n)
            candidate_count <= 2'd0;
        else
            candidate_count <= candidate_count + {1'b0, search} - {1'b0, take};
    end

    always @(posedge clk) begin
        if (search & ~push_second)
            candidate_first <= found_cell;
        else if (take)
            candidate_first <= candidate_second;

        if (search & push_second)
            candidate_second <= found_cell;
    end

    assign candidate_valid = |candidate_count;
    assign candidate_cell = candidate_first;

endmodule
