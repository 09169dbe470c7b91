module controller_queues (
    input clk,
    input reset_n,
    input test_enable,
    input append_valid,
    input [4:0] append_queue,
    input [7:0] append_length,
    input append_head,
    input head_valid,
    input [4:0] head_queue,
    input [7:0] head_length,
    input [31:0] end_hit,
    output [31:0] frames_one,
    output [31:0] frames_two,
    output [31:0] length_known,
    output [255:0] length
);

    `include "fxs_parameters.vh"

    genvar queue;

    generate
        for (queue = 0; queue < QUEUES; queue = queue + 1) begin : entry
            reg [5:0] frames;
            reg known;
            reg [7:0] frame_length;

            wire append_hit = append_valid & (append_queue == queue);
            wire head_hit = head_valid & (head_queue == queue);
            wire report_append = append_hit & append_head;

            always @(posedge clk) begin
                if (!reset_n)
                    frames <= 6'd0;
                else if (append_hit & ~end_hit[queue])
                    frames <= frames + 6'd1;
                else if (end_hit[queue] & ~append_hit)
                    frames <= frames - 6'd1;
            end

            // a length report wins over an end, since it can only describe the frame after it
            always @(posedge clk) begin
                if (!reset_n)
                    known <= 1'b0;
                else if (report_append | head_hit)
                    known <= 1'b1;
                else if (end_hit[queue])
                    known <= 1'b0;
            end

            wire length_clk;

            clock_gate u_length_gate (
                .clk(clk),
                .enable(report_append | head_hit),
                .test_enable(test_enable),
                .gated_clk(length_clk)
            );

            always @(posedge length_clk) begin
                frame_length <= report_append ? append_length : head_length;
            end

            assign frames_one[queue] = |frames;
            assign frames_two[queue] = |frames[5:1];
            assign length_known[queue] = known;
            assign length[8*queue +: 8] = frame_length;
        end

        for (queue = QUEUES; queue < 32; queue = queue + 1) begin : unused
            assign frames_one[queue] = 1'b0;
            assign frames_two[queue] = 1'b0;
            assign length_known[queue] = 1'b0;
            assign length[8*queue +: 8] = 8'd0;
        end
    endgenerate

endmodule
