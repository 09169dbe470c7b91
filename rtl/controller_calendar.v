module controller_calendar (
    input clk,
    input reset_n,
    input marker,
    input switch_request,
    input realign_request,
    output lookup_valid,
    output [3:0] lookup_position,
    output lookup_set,
    output [3:0] ahead_position,
    output ahead_set,
    output [1:0] conflict_round,
    output reg calendar_valid,
    output reg [3:0] calendar_position,
    output reg [1:0] calendar_round,
    output reg calendar_table,
    output reg calendar_pending,
    output reg calendar_realign,
    output reg [7:0] output_valid,
    output reg [19:0] output_slot,
    output reg [3:0] output_marker,
    output running,
    output active_set
);

    // word record: valid, position, round, bank set, controller set, realign, east
    localparam integer WORD = 11;
    localparam integer STAGES = 12;

    // stage k holds the word that is at the banks' in_* ports 6 - k cycles later
    localparam integer ISSUE_STAGE = 7;
    localparam integer OUTPUT_STAGE = 11;

    reg [WORD*STAGES-1:0] stage;

    reg realign_waiting;
    reg switch_target;
    reg counting;
    reg first_round;

    wire [WORD-1:0] master = stage[WORD-1:0];
    wire [WORD-1:0] issue = stage[WORD*ISSUE_STAGE +: WORD];
    wire [WORD-1:0] ports = stage[WORD*5 +: WORD];
    wire [WORD-1:0] egress = stage[WORD*OUTPUT_STAGE +: WORD];

    wire master_valid = master[0];
    wire [3:0] master_position = master[4:1];
    wire [1:0] master_round = master[6:5];
    wire master_bank_set = master[7];
    wire master_controller_set = master[8];

    wire issue_controller_set = issue[8];

    // a marker seen here was at in_* three cycles ago, so the master takes position 10 and
    // the banks start with round 0 at the next position 0, the east side one round later
    wire start = marker & ~counting;
    wire realign = marker & counting & realign_waiting;
    wire load = start | realign;
    wire wrap = master_position == 4'd13;
    wire arm = counting & ~load & wrap & ~master_valid;

    // a realignment keeps the counter running. The word that takes position 10 is in the next
    // round when the marker was not at position 0, and it carries the pulse to the banks.
    wire moved_late = master_position > 4'd9;
    wire [1:0] realign_round = master_round + {1'b0, moved_late};

    wire [3:0] next_position = load ? 4'd10 : (wrap ? 4'd0 : master_position + 4'd1);
    wire [1:0] next_round = start ? 2'd3 : (realign ? realign_round : master_round + {1'b0, wrap});
    wire next_valid = ~start & (master_valid | arm);
    wire next_east = next_valid & ~(arm | first_round & ~wrap);
    wire next_realign = realign;

    always @(posedge clk) begin
        if (!reset_n) begin
            counting <= 1'b0;
            first_round <= 1'b0;
        end else begin
            if (start)
                counting <= 1'b1;
            if (start)
                first_round <= 1'b0;
            else if (arm)
                first_round <= 1'b1;
            else if (wrap)
                first_round <= 1'b0;
        end
    end

    // the banks switch at a round start, the controller one round after them
    wire round_start = next_valid & (next_position == 4'd0);
    wire bank_switch = calendar_pending & (master_bank_set != switch_target) & (round_start | ~next_valid);
    wire controller_switch = calendar_pending & (master_controller_set != switch_target) & (master_bank_set == switch_target) & round_start;
    wire idle_switch = calendar_pending & ~next_valid;

    wire next_bank_set = bank_switch ? switch_target : master_bank_set;
    wire next_controller_set = (controller_switch | idle_switch) ? switch_target : master_controller_set;

    always @(posedge clk) begin
        if (!reset_n)
            stage <= {WORD*STAGES{1'b0}};
        else
            stage <= {stage[WORD*(STAGES-1)-1:0], next_east, next_realign, next_controller_set, next_bank_set, next_round, next_position, next_valid};
    end

    // requests from software
    always @(posedge clk) begin
        if (!reset_n)
            realign_waiting <= 1'b0;
        else if (load)
            realign_waiting <= 1'b0;
        else if (realign_request)
            realign_waiting <= 1'b1;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            calendar_pending <= 1'b0;
            switch_target <= 1'b0;
        end else if (calendar_pending) begin
            if (issue_controller_set == switch_target)
                calendar_pending <= 1'b0;
        end else if (switch_request) begin
            calendar_pending <= 1'b1;
            switch_target <= ~issue_controller_set;
        end
    end

    // calendar toward the banks
    always @(posedge clk) begin
        if (!reset_n) begin
            calendar_valid <= 1'b0;
            calendar_position <= 4'd0;
            calendar_round <= 2'd0;
            calendar_table <= 1'b0;
            calendar_realign <= 1'b0;
        end else begin
            calendar_valid <= ports[0];
            calendar_position <= ports[4:1];
            calendar_round <= ports[6:5];
            calendar_table <= ports[7];
            calendar_realign <= ports[9];
        end
    end

    // egress calendar
    wire output_word_valid = egress[10];
    wire [3:0] output_position = egress[4:1];
    reg [1:0] pattern_valid;
    reg [4:0] pattern_slot;

    always @(*) begin
        case (output_position)
            4'd0: pattern_slot = 5'd0;
            4'd1: pattern_slot = 5'd2;
            4'd2: pattern_slot = 5'd3;
            4'd3: pattern_slot = 5'd5;
            4'd4: pattern_slot = 5'd6;
            4'd5: pattern_slot = 5'd8;
            4'd6: pattern_slot = 5'd9;
            4'd7: pattern_slot = 5'd10;
            4'd8: pattern_slot = 5'd12;
            4'd9: pattern_slot = 5'd13;
            4'd10: pattern_slot = 5'd15;
            4'd11: pattern_slot = 5'd16;
            4'd12: pattern_slot = 5'd18;
            default: pattern_slot = 5'd19;
        endcase
    end

    always @(*) begin
        case (output_position)
            4'd0, 4'd2, 4'd4, 4'd7, 4'd9, 4'd11: pattern_valid = 2'b11;
            default: pattern_valid = 2'b01;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            output_valid <= 8'd0;
            output_slot <= 20'd0;
            output_marker <= 4'd0;
        end else begin
            output_valid <= {4{pattern_valid & {2{output_word_valid}}}};
            output_slot <= {4{pattern_slot}};
            output_marker <= {4{output_word_valid & (output_position == 4'd0)}};
        end
    end

    assign lookup_valid = master[10];
    assign lookup_position = master_position;
    assign lookup_set = master_controller_set;

    // the word that reaches the master eight cycles later, for the slot lookahead. A switch that the
    // controller takes at the next round start is foreseen, and a realignment is not.
    wire ahead_wraps = master_position > 4'd5;
    wire ahead_switch = ahead_wraps & calendar_pending & (master_bank_set == switch_target) & (master_controller_set != switch_target);

    assign ahead_position = ahead_wraps ? master_position - 4'd6 : master_position + 4'd8;
    assign ahead_set = ahead_switch ? switch_target : master_controller_set;

    assign conflict_round = stage[WORD*5+5 +: 2];
    assign running = calendar_valid;
    assign active_set = issue_controller_set;

endmodule
