module top_reset (
    input core_clk,
    input apb_clk,
    input reset_n,
    input apb_reset_n,
    input pll_lock,
    input scan_mode,
    input scan_enable,
    output [3:0] bank_reset_n,
    output controller_reset_n,
    output registers_reset_n,
    output bridge_reset_n,
    output crossbar_reset_n,
    output [3:0] egress_reset_n,
    output apb_domain_reset_n,
    output core_held,
    output core_down,
    output pll_locked,
    output test_enable
);

    wire core_reset_sync_n;
    wire core_lock_sync;
    wire apb_reset_sync_n;
    wire core_reset_seen_n;
    wire reset_seen_n;
    wire core_release;
    reg [4:0] release_q;
    reg release_previous_q;
    reg [6:0] release_late_q;
    genvar index;

    // core reset, held until lock
    reset_synchronizer u_core_reset_sync (
        .clk(core_clk),
        .reset_in_n(reset_n),
        .scan_mode(scan_mode),
        .reset_out_n(core_reset_sync_n)
    );

    synchronizer u_core_lock_sync (
        .clk(core_clk),
        .data_in(pll_lock),
        .data_out(core_lock_sync)
    );

    assign core_release = (core_reset_sync_n & core_lock_sync) | scan_mode;

    // one register for each long reset net, kept so that synthesis does not merge them into one driver
    generate
        for (index = 0; index < 5; index = index + 1) begin : copy
            (* keep *)
            always @(posedge core_clk)
                release_q[index] <= core_release;
        end
    endgenerate

    // late release for the controller and the top blocks that take its words. The banks and the controller register
    // their reset once more inside, and the controller takes the banks' status under its raw reset, so a block that
    // leaves reset one cycle after the partition feeding it drops the words sent before the reset.
    (* keep *)
    always @(posedge core_clk)
        release_previous_q <= core_release;

    generate
        for (index = 0; index < 7; index = index + 1) begin : late_copy
            (* keep *)
            always @(posedge core_clk)
                release_late_q[index] <= core_release & release_previous_q;
        end
    endgenerate

    assign bank_reset_n = release_q[3:0];
    assign bridge_reset_n = release_q[4];
    assign controller_reset_n = release_late_q[0];
    assign registers_reset_n = release_late_q[1];
    assign crossbar_reset_n = release_late_q[2];
    assign egress_reset_n = release_late_q[6:3];

    // apb reset
    reset_synchronizer u_apb_reset_sync (
        .clk(apb_clk),
        .reset_in_n(apb_reset_n),
        .scan_mode(scan_mode),
        .reset_out_n(apb_reset_sync_n)
    );

    assign apb_domain_reset_n = apb_reset_sync_n | scan_mode;

    // core state seen from apb
    reset_synchronizer u_apb_core_reset_sync (
        .clk(apb_clk),
        .reset_in_n(reset_n),
        .scan_mode(scan_mode),
        .reset_out_n(reset_seen_n)
    );

    synchronizer u_core_state_sync (
        .clk(apb_clk),
        .data_in(bridge_reset_n),
        .data_out(core_reset_seen_n)
    );

    synchronizer u_apb_lock_sync (
        .clk(apb_clk),
        .data_in(pll_lock),
        .data_out(pll_locked)
    );

    // the core is held while reset_n or a lost lock keeps it in reset, and down until it has left that reset
    assign core_held = !reset_seen_n | !pll_locked;
    assign core_down = core_held | !core_reset_seen_n;

    // clock-gate test enable
    assign test_enable = scan_mode & scan_enable;

endmodule
