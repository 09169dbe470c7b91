module core_pll (
    input ref_clk,
    input reset,
    input bypass,
    input [5:0] multiplier,
    input [1:0] bandwidth,
    output clk_out,
    output lock
);

endmodule
