module top_packet_buffer (
    input clk,
    input test_enable,
    input [1:0] write_enable,
    input [9:0] write_address,
    input [137:0] write_block,
    input [9:0] read_address,
    output [137:0] read_block
);

    // entries 0 to 15 follow the slot order, 16 to 31 hold the blocks that streams read ahead
    localparam integer ENTRIES = 32;

    wire [69*ENTRIES-1:0] entries;
    reg [137:0] selected;
    genvar index;
    integer entry;

    // entries, each behind its own clock gate
    generate
        for (index = 0; index < ENTRIES; index = index + 1) begin : store
            wire take_first;
            wire take_second;
            wire entry_clk;
            reg [68:0] value;

            assign take_first = write_enable[0] & write_address[4:0] == index;
            assign take_second = write_enable[1] & write_address[9:5] == index;

            clock_gate u_gate (
                .clk(clk),
                .enable(take_first | take_second),
                .test_enable(test_enable),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk)
                value <= take_first ? write_block[68:0] : write_block[137:69];

            assign entries[69 * index +: 69] = value;
        end
    endgenerate

    // read ports
    always @(*) begin
        selected = 138'h0;
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
            if (read_address[4:0] == entry[4:0])
                selected[68:0] = selected[68:0] | entries[69 * entry +: 69];
            if (read_address[9:5] == entry[4:0])
                selected[137:69] = selected[137:69] | entries[69 * entry +: 69];
        end
    end

    assign read_block = selected;

endmodule
