module pll_wrapper (
    input ref_clk,
    input pll_reset,
    input scan_mode,
    input pll_bypass,
    input [5:0] multiplier,
    input [1:0] bandwidth,
    output core_clk,
    output lock
);

    wire bypass;

    // scan shift runs on ref_clk through the bypass
    assign bypass = pll_bypass | scan_mode;

    core_pll u_core_pll (
        .ref_clk(ref_clk),
        .reset(pll_reset),
        .bypass(bypass),
        .multiplier(multiplier),
        .bandwidth(bandwidth),
        .clk_out(core_clk),
        .lock(lock)
    );

endmodule
