module apb_slave (
    input clk,
    input reset_n,
    input psel,
    input penable,
    input pwrite,
    input [11:2] paddr,
    input [31:0] pwdata,
    output reg [31:0] prdata,
    output reg pready,
    output reg pslverr,
    output irq,
    input interrupt_request,
    input pll_locked,
    input core_held,
    input core_down,
    output reg [5:0] pll_multiplier,
    output reg [1:0] pll_bandwidth,
    output reg pll_bypass,
    output reg pll_reset,
    output bridge_start,
    output [5:0] bridge_target,
    output [8:0] bridge_address,
    input bridge_ready,
    input bridge_busy,
    input bridge_done,
    input bridge_error,
    input [31:0] bridge_rdata
);

    localparam [31:0] IDENTITY = 32'h4B465853;

    wire access;
    wire local_window;
    reg [31:0] local_rdata;
    reg local_error;
    wire [1:0] controller_page;
    wire refused;

    assign access = psel & penable & !pready;
    assign local_window = paddr[11:8] == 4'h0;

    // interrupt into the apb domain
    synchronizer u_irq_sync (
        .clk(clk),
        .data_in(interrupt_request),
        .data_out(irq)
    );

    // apb-domain registers
    always @(*) begin
        local_rdata = 32'h0;
        local_error = 1'b0;
        case (paddr[7:2])
            6'd0: begin
                local_rdata = IDENTITY;
                local_error = pwrite;
            end
            6'd1: begin
                local_rdata = {14'h0, pll_reset, pll_bypass, 6'h0, pll_bandwidth, 2'h0, pll_multiplier};
            end
            6'd2: begin
                local_rdata = {30'h0, core_down, pll_locked};
                local_error = pwrite;
            end
            6'd3: begin
                local_rdata = {31'h0, irq};
                local_error = pwrite;
            end
            default: begin
                local_error = 1'b1;
            end
        endcase
    end

    // core windows
    assign bridge_target[0] = paddr[11:8] == 4'h1;
    assign bridge_target[1] = paddr[11:9] == 3'd1;
    assign bridge_target[2] = paddr[11:9] == 3'd2;
    assign bridge_target[3] = paddr[11:9] == 3'd3;
    assign bridge_target[4] = paddr[11:9] == 3'd4;
    assign bridge_target[5] = paddr[11:9] >= 3'd5;

    assign controller_page = paddr[10:9] - 2'd1;

    assign bridge_address = bridge_target[0] ? {3'h0, paddr[7:2]} :
                            bridge_target[5] ? {controller_page, paddr[8:2]} :
                            {2'h0, paddr[8:2]};

    assign bridge_start = access & !local_window & !core_down & bridge_ready;

    // response, failing a core access at once while the core is held in reset and holding it while the core leaves reset
    assign refused = access & !local_window & core_held & !bridge_busy;

    always @(posedge clk) begin
        if (!reset_n) begin
            pready <= 1'b0;
        end else begin
            pready <= access & local_window
                    | refused
                    | bridge_done;
        end
    end

    always @(posedge clk) begin
        if (access & local_window)
            prdata <= local_rdata;
        else if (bridge_done)
            prdata <= bridge_rdata;
    end

    always @(posedge clk) begin
        if (!reset_n)
            pslverr <= 1'b0;
        else if (access & local_window)
            pslverr <= local_error;
        else if (refused)
            pslverr <= 1'b1;
        else if (bridge_done)
            pslverr <= bridge_error;
    end

    // pll control, reset to the running setting only while the pll is not locked, since a locked pll's
    // configuration must stay static through a reset of the apb domain alone
    always @(posedge clk) begin
        if (!reset_n) begin
            if (!pll_locked) begin
                pll_multiplier <= 6'd7;
                pll_bandwidth <= 2'd1;
                pll_bypass <= 1'b0;
                pll_reset <= 1'b0;
            end
        end else if (access & local_window & pwrite & paddr[7:2] == 6'd1) begin
            pll_multiplier <= pwdata[5:0];
            pll_bandwidth <= pwdata[9:8];
            pll_bypass <= pwdata[16];
            pll_reset <= pwdata[17];
        end
    end

endmodule
