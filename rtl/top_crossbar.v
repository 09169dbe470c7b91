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
    input [23:0] packet_source,
    input [55:0] packet_address,
    output reg [527:0] block_data,
    output reg [7:0] block_parity,
    output reg [7:0] block_error,
    output reg [527:0] packet_data,
    output reg [7:0] packet_parity,
    output reg [7:0] packet_error,
    output reg [7:0] packet_write_enable,
    output reg [55:0] packet_write_address
);

    reg [7:0] lane_valid_q;
    reg [7:0] lane_error_q;
    reg [7:0] lane_parity_q;
    reg [527:0] lane_data_q;
    reg [7:0] command_valid_q;
    reg [23:0] command_source_q;
    reg [7:0] packet_valid_q;
    reg [23:0] packet_source_q;
    reg [55:0] packet_address_q;
    reg [527:0] selected_data;
    reg [7:0] selected_parity;
    reg [7:0] selected_error;
    reg [527:0] packet_selected_data;
    reg [7:0] packet_selected_parity;
    reg [7:0] packet_selected_error;
    integer lane;
    integer source;

    // lane input and command registers
    always @(posedge clk) begin
        lane_valid_q <= lane_valid;
        lane_error_q <= lane_error;
        lane_parity_q <= lane_parity;
        lane_data_q <= lane_data;
        command_source_q <= crossbar_source;
        packet_source_q <= packet_source;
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

    // TDM and packet lanes, with the error flag set for a lane that has no valid read or command
    always @(*) begin
        selected_data = 528'h0;
        selected_parity = 8'h0;
        selected_error = ~command_valid_q;
        packet_selected_data = 528'h0;
        packet_selected_parity = 8'h0;
        packet_selected_error = 8'h0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (source = 0; source < 8; source = source + 1) begin
                if (command_source_q[3 * lane +: 3] == source[2:0]) begin
                    selected_data[66 * lane +: 66] = selected_data[66 * lane +: 66] | lane_data_q[66 * source +: 66];
                    selected_parity[lane] = selected_parity[lane] | lane_parity_q[source];
                    selected_error[lane] = selected_error[lane] | lane_error_q[source] | !lane_valid_q[source];
                end
                if (packet_source_q[3 * lane +: 3] == source[2:0]) begin
                    packet_selected_data[66 * lane +: 66] = packet_selected_data[66 * lane +: 66] | lane_data_q[66 * source +: 66];
                    packet_selected_parity[lane] = packet_selected_parity[lane] | lane_parity_q[source];
                    packet_selected_error[lane] = packet_selected_error[lane] | lane_error_q[source] | !lane_valid_q[source];
                end
            end
        end
    end

    always @(posedge clk) begin
        block_data <= selected_data;
        block_parity <= selected_parity;
        block_error <= selected_error;
        packet_data <= packet_selected_data;
        packet_parity <= packet_selected_parity;
        packet_error <= packet_selected_error;
        packet_write_address <= packet_address_q;
    end

    always @(posedge clk) begin
        if (!reset_n)
            packet_write_enable <= 8'h0;
        else
            packet_write_enable <= packet_valid_q;
    end

endmodule
