module bank_headers (
    input clk,
    input reset_n,
    input tdm_valid,
    input [5:0] tdm_row,
    input [65:0] tdm_block,
    input [1:0] tdm_tag,
    input write_valid,
    input [7:0] write_row,
    input [2:0] write_header,
    input [7:0] read_row,
    output [2:0] read_header,
    output [1:0] read_tag
);

    localparam integer TDM_ROWS = 40;
    localparam integer ROWS = 256;

    // write requests, one cycle behind the macro writes
    reg tdm_write;
    reg [5:0] tdm_write_row;
    reg [2:0] tdm_write_header;
    reg [1:0] tdm_write_tag;
    reg packet_write;
    reg [7:0] packet_write_row;
    reg [2:0] packet_write_header;

    always @(posedge clk) begin
        if (!reset_n) begin
            tdm_write <= 1'b0;
            packet_write <= 1'b0;
        end else begin
            tdm_write <= tdm_valid;
            packet_write <= write_valid;
        end
    end

    always @(posedge clk) begin
        tdm_write_row <= tdm_row;
        tdm_write_header <= {^tdm_block[65:2], tdm_block[1:0]};
        tdm_write_tag <= tdm_tag;
        packet_write_row <= write_row;
        packet_write_header <= write_header;
    end

    // one clock gate per row
    wire [3*ROWS-1:0] header_table;
    wire [2*TDM_ROWS-1:0] tag_table;
    wire [ROWS-1:0] read_select;

    genvar row;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : entry
            reg [1:0] sync_header;
            reg parity;

            if (row < TDM_ROWS) begin : tdm
                reg [1:0] tag;
                wire tdm_hit = tdm_write & (tdm_write_row == row);

                // the row also loads in reset, so that the tags and sync headers take their reset values
                always @(posedge clk)
                    if (tdm_hit | ~reset_n)
                        parity <= tdm_write_header[2];

                // a row never written reads as an error block, also in the rounds whose reads
                // expect the reset tag
                always @(posedge clk) begin
                    if (!reset_n) begin
                        sync_header <= 2'b00;
                        tag <= 2'b11;
                    end else if (tdm_hit) begin
                        sync_header <= tdm_write_header[1:0];
                        tag <= tdm_write_tag;
                    end
                end

                assign tag_table[2*row +: 2] = tag;
            end else begin : packet
                wire packet_hit = packet_write & (packet_write_row == row);

                always @(posedge clk) begin
                    if (packet_hit) begin
                        sync_header <= packet_write_header[1:0];
                        parity <= packet_write_header[2];
                    end
                end
            end

            assign header_table[3*row +: 3] = {parity, sync_header};
            assign read_select[row] = read_row == row;
        end
    endgenerate

    // read of the row sampled by the macro in the previous cycle
    bank_select #(
        .ENTRIES(ROWS),
        .WIDTH(3)
    ) u_header_select (
        .select(read_select),
        .entries(header_table),
        .entry(read_header)
    );

    bank_select #(
        .ENTRIES(TDM_ROWS),
        .WIDTH(2)
    ) u_tag_select (
        .select(read_select[TDM_ROWS-1:0]),
        .entries(tag_table),
        .entry(read_tag)
    );

endmodule
