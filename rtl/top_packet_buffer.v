module top_packet_buffer (
    input clk,
    input test_enable,
    input [7:0] write_enable,
    input [39:0] write_address,
    input [551:0] write_block,
    input [13:0] read_address,
    output [137:0] read_block
);

    // a ring of twenty entries for each source bank, entry {bank, n}, written from the bank's two
    // sub-bank lanes
    localparam integer BANKS = 4;
    localparam integer RING = 20;

    wire [69*BANKS*RING-1:0] entries;
    reg [137:0] selected;
    genvar bank;
    genvar index;
    integer source;
    integer entry;

    // entries, each behind its own clock gate
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : ring
            for (index = 0; index < RING; index = index + 1) begin : store
                localparam [4:0] ENTRY = index;

                wire take_first;
                wire take_second;
                wire entry_clk;
                reg [68:0] value;

                assign take_first = write_enable[2 * bank] & write_address[10 * bank +: 5] == ENTRY;
                assign take_second = write_enable[2 * bank + 1] & write_address[10 * bank + 5 +: 5] == ENTRY;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(take_first | take_second),
                    .test_enable(test_enable),
                    .gated_clk(entry_clk)
                );

                // the first lane wins without a check, since the two lanes of a bank name this egress in
                // one cycle only for the two blocks of one cell, which take different entries
                always @(posedge entry_clk)
                    value <= take_first ? write_block[138 * bank +: 69] : write_block[138 * bank + 69 +: 69];

`ifndef SYNTHESIS
                always @(posedge clk)
                    assert (!(take_first && take_second));
`endif

                assign entries[69 * (RING * bank + index) +: 69] = value;
            end
        end
    endgenerate

    // read ports
    always @(*) begin
        selected = 138'h0;
        for (source = 0; source < BANKS; source = source + 1) begin
            for (entry = 0; entry < RING; entry = entry + 1) begin
                if (read_address[6:0] == {source[1:0], entry[4:0]})
                    selected[68:0] = selected[68:0] | entries[69 * (RING * source + entry) +: 69];
                if (read_address[13:7] == {source[1:0], entry[4:0]})
                    selected[137:69] = selected[137:69] | entries[69 * (RING * source + entry) +: 69];
            end
        end
    end

    assign read_block = selected;

endmodule
