module synchronizer #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input clk,
    input [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

    genvar index;

    generate
        for (index = 0; index < STAGES; index = index + 1) begin : stage
            reg [WIDTH-1:0] sync_q;

            if (index == 0) begin : first
                always @(posedge clk)
                    sync_q <= data_in;
            end else begin : next
                always @(posedge clk)
                    sync_q <= stage[index - 1].sync_q;
            end
        end
    endgenerate

    assign data_out = stage[STAGES - 1].sync_q;

endmodule
