module bank_read_lanes (
    input clk,
    input reset_n,
    input [1:0] read_valid,
    input [1:0] read_tdm,
    input [11:0] read_row,
    input [3:0] read_tag,
    input [9:0] read_queue,
    input [1:0] read_pop,
    input [1:0] read_end,
    output [1:0] packet_read,
    output reg [9:0] packet_queue,
    output reg [1:0] packet_pop,
    output reg [1:0] packet_end,
    input [15:0] packet_cell,
    input [1:0] packet_refused,
    output [1:0] lower_read_enable,
    output [1:0] upper_read_enable,
    output [13:0] read_address,
    input [127:0] lower_read_data,
    input [127:0] upper_read_data,
    output [15:0] header_row,
    input [5:0] header_data,
    input [3:0] tag_data,
    output reg [1:0] lane_valid,
    output reg [131:0] lane_data,
    output reg [1:0] lane_parity,
    output reg [1:0] lane_error,
    output reg status_refused,
    output reg [1:0] event_refused
);

    localparam [7:0] TDM_ROWS = 8'd40;

    // reads registered at the ports
    reg [1:0] access_valid;
    reg [1:0] access_tdm;
    reg [11:0] access_row;
    reg [3:0] access_tag;

    always @(posedge clk) begin
        if (!reset_n)
            access_valid <= 2'b00;
        else
            access_valid <= read_valid;
    end

    always @(posedge clk) begin
        access_tdm <= read_tdm;
        access_row <= read_row;
        access_tag <= read_tag;
        packet_queue <= read_queue;
        packet_pop <= read_pop;
        packet_end <= read_end;
    end

    assign packet_read = access_valid & ~access_tdm;

    // reads in the macro stage
    reg [1:0] fetch_valid;
    reg [1:0] fetch_tdm;
    reg [1:0] fetch_upper;
    reg [15:0] fetch_row;
    reg [3:0] fetch_tag;
    reg [1:0] fetch_refused;

    genvar lane;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : access
            wire tdm = access_tdm[lane];
            wire [7:0] head_cell = packet_cell[8*lane +: 8];
            wire [7:0] row = tdm ? {2'b00, access_row[6*lane +: 6]} : head_cell;

            // TDM rows are all in the lower macro
            assign read_address[7*lane +: 7] = row[6:0];
            assign lower_read_enable[lane] = access_valid[lane] & ~row[7];
            assign upper_read_enable[lane] = access_valid[lane] & row[7];

            always @(posedge clk) begin
                fetch_upper[lane] <= row[7];
                fetch_row[8*lane +: 8] <= row;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            fetch_valid <= 2'b00;
        else
            fetch_valid <= access_valid;
    end

    always @(posedge clk) begin
        fetch_tdm <= access_tdm;
        fetch_tag <= access_tag;
        fetch_refused <= packet_refused;
    end

    assign header_row = fetch_row;

    // lane registers
    wire [1:0] lane_refused = fetch_valid & ~fetch_tdm & fetch_refused;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : result
            wire [63:0] payload = fetch_upper[lane] ? upper_read_data[64*lane +: 64] : lower_read_data[64*lane +: 64];
            wire [7:0] row = fetch_row[8*lane +: 8];
            wire stale = row >= TDM_ROWS | tag_data[2*lane +: 2] != fetch_tag[2*lane +: 2];
            wire error = fetch_tdm[lane] ? stale : fetch_refused[lane];

            always @(posedge clk) begin
                if (!reset_n) begin
                    lane_valid[lane] <= 1'b0;
                    lane_error[lane] <= 1'b0;
                end else begin
                    lane_valid[lane] <= fetch_valid[lane];
                    lane_error[lane] <= fetch_valid[lane] & error;
                end
            end

            always @(posedge clk) begin
                if (fetch_valid[lane]) begin
                    lane_data[66*lane +: 66] <= {payload, header_data[3*lane +: 2]};
                    lane_parity[lane] <= header_data[3*lane + 2];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            status_refused <= 1'b0;
            event_refused <= 2'd0;
        end else begin
            status_refused <= |lane_refused;
            event_refused <= {1'b0, lane_refused[0]} + {1'b0, lane_refused[1]};
        end
    end

endmodule
