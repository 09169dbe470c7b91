module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input [63:0] wdata_in,
    input [6:0] raddr_in,
    input [6:0] waddr_in,
    input [63:0] wmask_in,
    input wen_in,
    input ren_in,
    input wclk,
    input rclk
);

    reg [63:0] memory [0:127];
    integer row;

    // read port
    always @(posedge rclk) begin
        if (ren_in === 1'b1)
            rdata_out <= memory[raddr_in];
        else if (ren_in !== 1'b0)
            rdata_out <= {64{1'bx}};
    end

    // write port
    // unknown write controls corrupt whatever they could have written
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            if (^waddr_in === 1'bx) begin
                for (row = 0; row < 128; row = row + 1)
                    memory[row] <= {64{1'bx}};
            end else if (wen_in === 1'b1) begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            end else begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end
        end
    end

endmodule
