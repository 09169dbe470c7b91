module ICGx1_ASAP7_75t_R (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg enable_latch;

    // the enable latch is open while CLK is low, as the cell's statetable gives
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule
