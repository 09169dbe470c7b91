`timescale 1ns/1ps

module core_pll (
    input ref_clk,
    input reset,
    input bypass,
    input [5:0] multiplier,
    input [1:0] bandwidth,
    output clk_out,
    output lock
);

    real last_edge;
    real ref_period;
    real previous_period;
    real half_period;
    real wait_time;
    integer periods_measured;
    integer toggle;
    reg period_stable;
    reg vco_clk;
    reg [5:0] burst_multiplier;
    reg [5:0] counted_multiplier;
    reg [6:0] stable_cycles;
    wire multiplier_valid;

    initial begin
        last_edge = 0.0;
        ref_period = 0.0;
        previous_period = 0.0;
        periods_measured = 0;
        period_stable = 1'b0;
        vco_clk = 1'b0;
        counted_multiplier = 6'd0;
        stable_cycles = 7'd0;
    end

    assign multiplier_valid = ^multiplier !== 1'bx && multiplier != 6'd0;

    // bandwidth sets only the loop dynamics, which the model leaves out

    always @(posedge ref_clk) begin
        // reference period
        if (periods_measured > 0) begin
            previous_period = ref_period;
            ref_period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (periods_measured < 3)
            periods_measured = periods_measured + 1;
        period_stable = periods_measured == 3
                        && ref_period - previous_period < 0.01 * ref_period
                        && previous_period - ref_period < 0.01 * ref_period;

        // lock counter
        if (reset !== 1'b0 || bypass !== 1'b0 || !multiplier_valid || !period_stable)
            stable_cycles <= 7'd0;
        else if (multiplier !== counted_multiplier)
            stable_cycles <= 7'd1;
        else if (stable_cycles != 7'd64)
            stable_cycles <= stable_cycles + 7'd1;
        counted_multiplier <= multiplier;

        // output cycles of this reference cycle, the first rising edge aligned to ref_clk
        // each edge is placed from the reference edge, so that rounding to 1 ps never accumulates
        if (reset === 1'b0 && bypass === 1'b0 && multiplier_valid && periods_measured > 1) begin
            burst_multiplier = multiplier;
            half_period = ref_period / (2.0 * burst_multiplier);
            vco_clk = 1'b1;
            for (toggle = 1; toggle < 2 * burst_multiplier && reset === 1'b0 && bypass === 1'b0; toggle = toggle + 1) begin
                wait_time = last_edge + toggle * half_period - $realtime;
                if (wait_time > 0.0)
                    #(wait_time);
                vco_clk = ~vco_clk;
            end
            vco_clk = 1'b0;
        end
    end

    assign clk_out = bypass ? ref_clk : vco_clk & ~reset;

    // lock drops as soon as reset, bypass or a new multiplier is seen
    assign lock = stable_cycles == 7'd64 && reset === 1'b0 && bypass === 1'b0 && multiplier === counted_multiplier;

endmodule
