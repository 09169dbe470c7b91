module top_egress_stage (
    input clk,
    input reset_n,
    input test_enable,
    input [131:0] block_data,
    input [1:0] block_parity,
    input [1:0] block_error,
    input [527:0] packet_data,
    input [7:0] packet_parity,
    input [7:0] packet_error,
    input [7:0] packet_idle,
    input [7:0] packet_write_enable,
    input [39:0] packet_write_address,
    input [3:0] output_kind,
    input [13:0] output_address,
    input [1:0] output_valid,
    input [4:0] output_slot,
    input output_marker,
    input parity_inject,
    output reg [131:0] egress_data,
    output reg [1:0] egress_valid,
    output reg [4:0] egress_slot,
    output reg egress_marker,
    output reg [1:0] parity_error,
    output reg [1:0] error_sent,
    output reg [1:0] block_sent
);

    localparam [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};
    localparam [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b10};

    reg [3:0] kind_q;
    reg [13:0] address_q;
    reg [1:0] valid_q;
    reg [4:0] slot_q;
    reg marker_q;
    wire [1:0] block_idle;
    wire [551:0] packet_block;
    wire [137:0] buffer_block;

    reg [131:0] stage_data;
    reg [1:0] stage_parity;
    reg [1:0] stage_error;
    reg [1:0] stage_idle;
    reg [1:0] stage_valid;
    reg [4:0] stage_slot;
    reg stage_marker;
    reg [137:0] chosen;

    reg inject_pending;
    wire [1:0] error_pattern;
    wire [1:0] candidate;
    wire [1:0] apply;
    wire [1:0] parity_bad;
    wire [1:0] header_bad;
    wire [1:0] replace;
    reg [131:0] checked_data;
    integer lane;
    genvar packet_lane;

    // command registers
    always @(posedge clk) begin
        kind_q <= output_kind;
        address_q <= output_address;
        slot_q <= output_slot;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 2'b00;
            marker_q <= 1'b0;
        end else begin
            valid_q <= output_valid;
            marker_q <= output_marker;
        end
    end

    // idle flag, kept with the block so that the injection choice needs no wide compare at the east register
    assign block_idle[0] = block_data[65:0] == IDLE_BLOCK;
    assign block_idle[1] = block_data[131:66] == IDLE_BLOCK;

    // packet buffer
    generate
        for (packet_lane = 0; packet_lane < 8; packet_lane = packet_lane + 1) begin : packet
            assign packet_block[69 * packet_lane +: 69] = {packet_idle[packet_lane], packet_error[packet_lane], packet_parity[packet_lane], packet_data[66 * packet_lane +: 66]};
        end
    endgenerate

    top_packet_buffer u_buffer (
        .clk(clk),
        .test_enable(test_enable),
        .write_enable(packet_write_enable),
        .write_address(packet_write_address),
        .write_block(packet_block),
        .read_address(address_q),
        .read_block(buffer_block)
    );

    // egress stage register
    always @(*) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            case (kind_q[2 * lane +: 2])
                2'd0: chosen[69 * lane +: 69] = {3'b100, IDLE_BLOCK};
                2'd1: chosen[69 * lane +: 69] = {block_idle[lane], block_error[lane], block_parity[lane], block_data[66 * lane +: 66]};
                2'd2: chosen[69 * lane +: 69] = buffer_block[69 * lane +: 69];
                default: chosen[69 * lane +: 69] = {3'b010, ERROR_BLOCK};
            endcase
        end
    end

    always @(posedge clk) begin
        stage_data <= {chosen[134:69], chosen[65:0]};
        stage_parity <= {chosen[135], chosen[66]};
        stage_error <= {chosen[136], chosen[67]};
        stage_idle <= {chosen[137], chosen[68]};
        stage_slot <= slot_q;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 2'b00;
            stage_marker <= 1'b0;
        end else begin
            stage_valid <= valid_q;
            stage_marker <= marker_q;
        end
    end

    // checks, with an injection flipping the first payload bit of the next non-idle block ahead of the parity check
    assign error_pattern[0] = stage_data[65:0] == ERROR_BLOCK;
    assign error_pattern[1] = stage_data[131:66] == ERROR_BLOCK;
    assign candidate = stage_valid & ~stage_idle;
    assign apply[0] = inject_pending & candidate[0];
    assign apply[1] = inject_pending & candidate[1] & !candidate[0];
    assign parity_bad[0] = ^stage_data[65:2] ^ stage_parity[0] ^ apply[0];
    assign parity_bad[1] = ^stage_data[131:68] ^ stage_parity[1] ^ apply[1];
    assign header_bad[0] = stage_data[0] == stage_data[1];
    assign header_bad[1] = stage_data[66] == stage_data[67];
    assign replace = parity_bad | header_bad | stage_error;

    always @(*) begin
        checked_data = stage_data;
        checked_data[2] = stage_data[2] ^ apply[0];
        checked_data[68] = stage_data[68] ^ apply[1];
        if (replace[0])
            checked_data[65:0] = ERROR_BLOCK;
        if (replace[1])
            checked_data[131:66] = ERROR_BLOCK;
    end

    // east output register
    always @(posedge clk) begin
        egress_data <= checked_data;
        egress_slot <= stage_slot;
    end

    // parity errors count only blocks with a valid sync header and no lane error. A row never
    // written since reset, or read stale, holds a payload and parity that no write has matched.
    always @(posedge clk) begin
        if (!reset_n) begin
            egress_valid <= 2'b00;
            egress_marker <= 1'b0;
            inject_pending <= 1'b0;
            parity_error <= 2'b00;
            error_sent <= 2'b00;
            block_sent <= 2'b00;
        end else begin
            egress_valid <= stage_valid;
            egress_marker <= stage_marker;
            inject_pending <= parity_inject | inject_pending & apply == 2'b00;
            parity_error <= stage_valid & parity_bad & ~header_bad & ~stage_error;
            error_sent <= stage_valid & (replace | error_pattern);
            block_sent <= candidate | stage_valid & replace;
        end
    end

endmodule
