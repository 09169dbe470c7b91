module top_crossbar (
    input clk,
    input reset_n,
    input [7:0] lane_valid,
    input [7:0] lane_error,
    input [7:0] lane_parity,
    input [527:0] lane_data,
    input [7:0] crossbar_valid,
    input [7:0] crossbar_packet,
    input [23:0] crossbar_source,
    input [39:0] crossbar_address,
    output reg [527:0] block_data,
    output reg [7:0] block_parity,
    output reg [7:0] block_error,
    output reg [7:0] write_enable,
    output reg [39:0] write_address
);

    reg [7:0] lane_valid_q;
    reg [7:0] lane_error_q;
    reg [7:0] lane_parity_q;
    reg [527:0] lane_data_q;
    reg [7:0] command_valid_q;
    reg [7:0] command_packet_q;
    reg [23:0] command_source_q;
    reg [39:0] command_address_q;
    reg [527:0] selected_data;
    reg [7:0] selected_parity;
    reg [7:0] selected_error;
    integer lane;
    integer source;

    // lane input and command registers
    always @(posedge clk) begin
        lane_valid_q <= lane_valid;
        lane_error_q <= lane_error;
        lane_parity_q <= lane_parity;
        lane_data_q <= lane_data;
        command_packet_q <= crossbar_packet;
        command_source_q <= crossbar_source;
        command_address_q <= crossbar_address;
    end

    always @(posedge clk) begin
        if (!reset_n)
            command_valid_q <= 8'h0;
        else
            command_valid_q <= crossbar_valid;
    end

    // crossbar, with the error flag set for a lane that has no valid read or command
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
        write_enable <= command_valid_q & command_packet_q;
        write_address <= command_address_q;
    end

endmodule
