module top_crossbar (
    input clk,
    input reset_n,
    input [7:0] lane_valid,
    input [7:0] lane_error,
    input [7:0] lane_parity,
    input [527:0] lane_data,
    input [7:0] crossbar_valid,
    input [23:0] crossbar_source,
    input [7:0] packet_valid,
    input [15:0] packet_egress,
    input [39:0] packet_address,
    output reg [527:0] block_data,
    output reg [7:0] block_parity,
    output reg [7:0] block_error,
    output reg [527:0] packet_data,
    output reg [7:0] packet_parity,
    output reg [7:0] packet_error,
    output reg [7:0] packet_idle,
    output reg [31:0] packet_write_enable,
    output reg [39:0] packet_write_address
);

    localparam [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};

    reg [7:0] lane_valid_q;
    reg [7:0] lane_error_q;
    reg [7:0] lane_parity_q;
    reg [527:0] lane_data_q;
    reg [7:0] command_valid_q;
    reg [23:0] command_source_q;
    reg [7:0] packet_valid_q;
    reg [15:0] packet_egress_q;
    reg [39:0] packet_address_q;
    reg [527:0] selected_data;
    reg [7:0] selected_parity;
    reg [7:0] selected_error;
    reg [7:0] lane_idle;
    reg [31:0] lane_write;
    integer lane;
    integer source;
    integer egress;

    // lane input and command registers
    always @(posedge clk) begin
        lane_valid_q <= lane_valid;
        lane_error_q <= lane_error;
        lane_parity_q <= lane_parity;
        lane_data_q <= lane_data;
        command_source_q <= crossbar_source;
        packet_egress_q <= packet_egress;
        packet_address_q <= packet_address;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            command_valid_q <= 8'h0;
            packet_valid_q <= 8'h0;
        end else begin
            command_valid_q <= crossbar_valid;
            packet_valid_q <= packet_valid;
        end
    end

    // TDM lanes, with the error flag set for a lane that has no valid read or command
    always @(*) begin
        selected_data = 528'h0;
        selected_parity = 8'h0;
        selected_error = ~command_valid_q;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                if (command_source_q[3 * lane +: 3] == source[2:0]) begin
                    selected_data[66 * lane +: 66] = selected_data[66 * lane +: 66] | lane_data_q[66 * source +: 66];
                    selected_parity[lane] = selected_parity[lane] | lane_parity_q[source];
                    selected_error[lane] = selected_error[lane] | lane_error_q[source] | !lane_valid_q[source];
                end
            end
        end
    end

    always @(posedge clk) begin
        block_data <= selected_data;
        block_parity <= selected_parity;
        block_error <= selected_error;
    end

    // packet lanes, with their idle flags formed once for all egress stages, and the write enable
    // of egress e at bit 8 x e + lane
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_idle[lane] = lane_data_q[66 * lane +: 66] == IDLE_BLOCK;
            for (egress = 0; egress < 4; egress = egress + 1)
                lane_write[8 * egress + lane] = packet_valid_q[lane] & packet_egress_q[2 * lane +: 2] == egress[1:0];
        end
    end

    always @(posedge clk) begin
        packet_data <= lane_data_q;
        packet_parity <= lane_parity_q;
        packet_error <= lane_error_q | ~lane_valid_q;
        packet_idle <= lane_idle;
        packet_write_address <= packet_address_q;
    end

    always @(posedge clk) begin
        if (!reset_n)
            packet_write_enable <= 32'h0;
        else
            packet_write_enable <= lane_write;
    end

endmodule
