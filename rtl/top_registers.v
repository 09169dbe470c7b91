module top_registers (
    input clk,
    input reset_n,
    input cfg_valid,
    input cfg_write,
    input [5:0] cfg_address,
    input [3:0] cfg_wdata,
    output reg cfg_ready,
    output reg [31:0] cfg_rdata,
    output reg cfg_error,
    input [3:0] bank_interrupt,
    input controller_interrupt,
    input [7:0] parity_error,
    input [7:0] error_sent,
    input [7:0] block_sent,
    output reg [3:0] parity_inject,
    output reg interrupt_request
);

    reg [3:0] egress_status;
    reg [3:0] egress_enable;
    reg [127:0] parity_count;
    reg [127:0] error_count;
    reg [127:0] sent_count;
    wire [3:0] parity_seen;
    wire egress_interrupt;
    wire write_status;
    wire write_enable;
    wire write_inject;
    reg [31:0] read_data;
    wire access_error;
    integer egress;

    assign write_status = cfg_valid & cfg_write & cfg_address == 6'd1;
    assign write_enable = cfg_valid & cfg_write & cfg_address == 6'd2;
    assign write_inject = cfg_valid & cfg_write & cfg_address == 6'd3;

    // egress interrupt
    assign parity_seen[0] = |parity_error[1:0];
    assign parity_seen[1] = |parity_error[3:2];
    assign parity_seen[2] = |parity_error[5:4];
    assign parity_seen[3] = |parity_error[7:6];

    always @(posedge clk) begin
        if (!reset_n) begin
            egress_status <= 4'h0;
            egress_enable <= 4'h0;
            parity_inject <= 4'h0;
            interrupt_request <= 1'b0;
        end else begin
            if (write_status)
                egress_status <= (egress_status & ~cfg_wdata[3:0]) | parity_seen;
            else
                egress_status <= egress_status | parity_seen;

            if (write_enable)
                egress_enable <= cfg_wdata[3:0];

            parity_inject <= write_inject ? cfg_wdata[3:0] : 4'h0;
            interrupt_request <= |bank_interrupt | controller_interrupt | egress_interrupt;
        end
    end

    assign egress_interrupt = |(egress_status & egress_enable);

    // counters, two blocks a cycle at most
    always @(posedge clk) begin
        if (!reset_n) begin
            parity_count <= 128'h0;
            error_count <= 128'h0;
            sent_count <= 128'h0;
        end else begin
            for (egress = 0; egress < 4; egress = egress + 1) begin
                parity_count[32 * egress +: 32] <= parity_count[32 * egress +: 32]
                    + {30'h0, parity_error[2 * egress] & parity_error[2 * egress + 1], parity_error[2 * egress] ^ parity_error[2 * egress + 1]};
                error_count[32 * egress +: 32] <= error_count[32 * egress +: 32]
                    + {30'h0, error_sent[2 * egress] & error_sent[2 * egress + 1], error_sent[2 * egress] ^ error_sent[2 * egress + 1]};
                sent_count[32 * egress +: 32] <= sent_count[32 * egress +: 32]
                    + {30'h0, block_sent[2 * egress] & block_sent[2 * egress + 1], block_sent[2 * egress] ^ block_sent[2 * egress + 1]};
            end
        end
    end

    // read and access check
    always @(*) begin
        case (cfg_address)
            6'd0: read_data = {26'h0, egress_interrupt, controller_interrupt, bank_interrupt};
            6'd1: read_data = {28'h0, egress_status};
            6'd2: read_data = {28'h0, egress_enable};
            6'd4: read_data = parity_count[31:0];
            6'd5: read_data = parity_count[63:32];
            6'd6: read_data = parity_count[95:64];
            6'd7: read_data = parity_count[127:96];
            6'd8: read_data = error_count[31:0];
            6'd9: read_data = error_count[63:32];
            6'd10: read_data = error_count[95:64];
            6'd11: read_data = error_count[127:96];
            6'd12: read_data = sent_count[31:0];
            6'd13: read_data = sent_count[63:32];
            6'd14: read_data = sent_count[95:64];
            6'd15: read_data = sent_count[127:96];
            default: read_data = 32'h0;
        endcase
    end

    // writes reach only the status, enable and inject registers
    assign access_error = cfg_address[5:4] != 2'd0 | cfg_write & (cfg_address == 6'd0 | cfg_address[3:2] != 2'd0);

    always @(posedge clk) begin
        if (!reset_n)
            cfg_ready <= 1'b0;
        else
            cfg_ready <= cfg_valid;
    end

    always @(posedge clk) begin
        if (cfg_valid) begin
            cfg_rdata <= read_data;
            cfg_error <= access_error;
        end
    end

endmodule
