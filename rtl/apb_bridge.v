module apb_bridge (
    input apb_clk,
    input apb_reset_n,
    input start,
    input start_write,
    input [5:0] start_target,
    input [8:0] start_address,
    input [31:0] start_wdata,
    input core_down,
    output ready,
    output busy,
    output done,
    output done_error,
    output [31:0] done_rdata,
    input core_clk,
    input core_reset_n,
    output reg [5:0] cfg_valid,
    output reg cfg_write,
    output reg [8:0] cfg_address,
    output reg [31:0] cfg_wdata,
    input [5:0] cfg_ready,
    input [191:0] cfg_rdata,
    input [5:0] cfg_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ISSUE = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] ANSWER = 2'd3;

    reg request_q;
    reg [1:0] holdoff_q;
    reg write_q;
    reg [5:0] target_q;
    reg [8:0] address_q;
    reg [31:0] wdata_q;
    wire acknowledge_sync;

    reg acknowledge_q;
    reg armed_q;
    reg [1:0] state_q;
    reg [5:0] select_q;
    reg [31:0] response_rdata_q;
    reg response_error_q;
    wire request_sync;
    wire accept;
    wire stale;
    wire answered;
    reg [31:0] selected_rdata;
    integer index;

    // apb side, request and data held until acknowledged or aborted
    synchronizer u_acknowledge_sync (
        .clk(apb_clk),
        .data_in(acknowledge_q),
        .data_out(acknowledge_sync)
    );

    assign busy = request_q;
    assign done = request_q & (acknowledge_sync | core_down);
    assign done_error = !acknowledge_sync | response_error_q;
    assign done_rdata = {32{acknowledge_sync}} & response_rdata_q;

    // after an abort, hold off three cycles, since the acknowledge of the aborted request may still be in the synchronizer
    assign ready = !request_q & !acknowledge_sync & holdoff_q == 2'd0;

    always @(posedge apb_clk) begin
        if (!apb_reset_n) begin
            request_q <= 1'b0;
            holdoff_q <= 2'd3;
        end else begin
            if (start)
                request_q <= 1'b1;
            else if (done)
                request_q <= 1'b0;

            if (done & !acknowledge_sync)
                holdoff_q <= 2'd3;
            else if (holdoff_q != 2'd0)
                holdoff_q <= holdoff_q - 2'd1;
        end
    end

    always @(posedge apb_clk) begin
        if (start) begin
            write_q <= start_write;
            target_q <= start_target;
            address_q <= start_address;
            wdata_q <= start_wdata;
        end
    end

    // core side, acting on a request only after seeing it low since reset
    synchronizer u_request_sync (
        .clk(core_clk),
        .data_in(request_q),
        .data_out(request_sync)
    );

    // a reset shorter than an apb cycle can pass unseen, so a request still high from before it is refused rather than left waiting
    assign accept = state_q == IDLE & armed_q & request_sync;
    assign stale = state_q == IDLE & !armed_q & request_sync;
    assign answered = state_q == WAIT & |(cfg_ready & select_q);

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            state_q <= IDLE;
            armed_q <= 1'b0;
            acknowledge_q <= 1'b0;
            cfg_valid <= 6'h0;
        end else begin
            if (!request_sync)
                armed_q <= 1'b1;

            cfg_valid <= state_q == ISSUE ? select_q : 6'h0;

            case (state_q)
                IDLE: begin
                    if (accept) begin
                        state_q <= ISSUE;
                    end else if (stale) begin
                        state_q <= ANSWER;
                        acknowledge_q <= 1'b1;
                    end
                end
                ISSUE: begin
                    state_q <= WAIT;
                end
                WAIT: begin
                    if (answered) begin
                        state_q <= ANSWER;
                        acknowledge_q <= 1'b1;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state_q <= IDLE;
                        acknowledge_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // configuration bus command
    always @(posedge core_clk) begin
        if (accept) begin
            select_q <= target_q;
            cfg_write <= write_q;
            cfg_address <= address_q;
            cfg_wdata <= wdata_q;
        end
    end

    // answer of the selected partition
    always @(*) begin
        selected_rdata = 32'h0;
        for (index = 0; index < 6; index = index + 1)
            selected_rdata = selected_rdata | ({32{select_q[index]}} & cfg_rdata[32 * index +: 32]);
    end

    always @(posedge core_clk) begin
        if (answered) begin
            response_rdata_q <= selected_rdata;
            response_error_q <= |(cfg_error & select_q);
        end else if (stale) begin
            response_error_q <= 1'b1;
        end
    end

endmodule
