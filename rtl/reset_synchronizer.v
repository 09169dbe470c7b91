module reset_synchronizer #(
    parameter STAGES = 2
) (
    input clk,
    input reset_in_n,
    input scan_mode,
    output reset_out_n
);

    wire clear_n;
    reg [STAGES-1:0] stage_q;

    // clear held inactive in scan mode
    assign clear_n = reset_in_n | scan_mode;

    // asserted at once, released through the stages
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n)
            stage_q <= {STAGES{1'b0}};
        else
            stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end

    assign reset_out_n = stage_q[STAGES-1];

endmodule
