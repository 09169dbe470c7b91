module controller_outputs (
    input clk,
    input reset_n,
    input [15:0] slot_kind,
    input [55:0] slot_address,
    input [15:0] lane_kind,
    output reg [15:0] output_kind,
    output reg [55:0] output_address
);

    localparam [1:0] KIND_PACKET = 2'd2;
    localparam integer DELAY = 4;

    // packet slots are settled at their TDM read time T and wait here for the TDM lane kinds,
    // which reach the egress stage commands at T + 4
    reg [16*DELAY-1:0] kind_carry;
    reg [56*DELAY-1:0] address_carry;

    always @(posedge clk) begin
        if (!reset_n)
            kind_carry <= {16*DELAY{1'b0}};
        else
            kind_carry <= {kind_carry[16*(DELAY-1)-1:0], slot_kind};
    end

    always @(posedge clk) begin
        address_carry <= {address_carry[56*(DELAY-1)-1:0], slot_address};
    end

    wire [15:0] packet_kind = kind_carry[16*(DELAY-1) +: 16];
    wire [55:0] packet_address = address_carry[56*(DELAY-1) +: 56];
    integer lane;

    always @(posedge clk) begin
        if (!reset_n) begin
            output_kind <= 16'd0;
            output_address <= 56'd0;
        end else begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (lane_kind[2*lane +: 2] == KIND_PACKET) begin
                    output_kind[2*lane +: 2] <= packet_kind[2*lane +: 2];
                    output_address[7*lane +: 7] <= packet_address[7*lane +: 7];
                end else begin
                    output_kind[2*lane +: 2] <= lane_kind[2*lane +: 2];
                    output_address[7*lane +: 7] <= 7'd0;
                end
            end
        end
    end

endmodule
