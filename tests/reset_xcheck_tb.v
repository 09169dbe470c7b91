`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b10};
    // the apb side serves from the first cycle after its reset synchronizer, and the core allowance
    // covers the lock and reset synchronizers, the release register and the command pipeline to the east edge
    localparam integer APB_READY_CYCLES = 4;
    localparam integer CORE_READY_CYCLES = 32;
    localparam integer CHECK_CYCLES = 300;
    localparam integer LOCK_LIMIT_NS = 5000;
    localparam real APB_RELEASE_NS = 103.7;
    localparam real CORE_RELEASE_NS = 194.8;
    localparam integer SIGNALS = 28;

    reg ref_clk;
    reg apb_clk;
    reg reset_n;
    reg apb_reset_n;
    reg apb_psel;
    reg apb_penable;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire apb_irq;
    reg scan_mode;
    reg scan_enable;
    reg [49:0] scan_in;
    wire [49:0] scan_out;
    wire west_clk;
    wire east_clk;
    reg [131:0] ingress0_data;
    reg [131:0] ingress1_data;
    reg [131:0] ingress2_data;
    reg [131:0] ingress3_data;
    reg [1:0] ingress0_valid;
    reg [1:0] ingress1_valid;
    reg [1:0] ingress2_valid;
    reg [1:0] ingress3_valid;
    reg [4:0] ingress0_slot;
    reg [4:0] ingress1_slot;
    reg [4:0] ingress2_slot;
    reg [4:0] ingress3_slot;
    reg ingress0_marker;
    reg ingress1_marker;
    reg ingress2_marker;
    reg ingress3_marker;
    wire [131:0] egress0_data;
    wire [131:0] egress1_data;
    wire [131:0] egress2_data;
    wire [131:0] egress3_data;
    wire [1:0] egress0_valid;
    wire [1:0] egress1_valid;
    wire [1:0] egress2_valid;
    wire [1:0] egress3_valid;
    wire [4:0] egress0_slot;
    wire [4:0] egress1_slot;
    wire [4:0] egress2_slot;
    wire [4:0] egress3_slot;
    wire egress0_marker;
    wire egress1_marker;
    wire egress2_marker;
    wire egress3_marker;

    reg apb_checking;
    reg core_checking;
    reg [SIGNALS-1:0] reported;
    integer misses;
    integer samples;

    fxs_switch dut (
        .ingress0_data(ingress0_data),
        .ingress0_valid(ingress0_valid),
        .ingress0_slot(ingress0_slot),
        .ingress0_marker(ingress0_marker),
        .ingress1_data(ingress1_data),
        .ingress1_valid(ingress1_valid),
        .ingress1_slot(ingress1_slot),
        .ingress1_marker(ingress1_marker),
        .ingress2_data(ingress2_data),
        .ingress2_valid(ingress2_valid),
        .ingress2_slot(ingress2_slot),
        .ingress2_marker(ingress2_marker),
        .ingress3_data(ingress3_data),
        .ingress3_valid(ingress3_valid),
        .ingress3_slot(ingress3_slot),
        .ingress3_marker(ingress3_marker),
        .west_clk(west_clk),
        .egress0_data(egress0_data),
        .egress0_valid(egress0_valid),
        .egress0_slot(egress0_slot),
        .egress0_marker(egress0_marker),
        .egress1_data(egress1_data),
        .egress1_valid(egress1_valid),
        .egress1_slot(egress1_slot),
        .egress1_marker(egress1_marker),
        .egress2_data(egress2_data),
        .egress2_valid(egress2_valid),
        .egress2_slot(egress2_slot),
        .egress2_marker(egress2_marker),
        .egress3_data(egress3_data),
        .egress3_valid(egress3_valid),
        .egress3_slot(egress3_slot),
        .egress3_marker(egress3_marker),
        .east_clk(east_clk),
        .apb_clk(apb_clk),
        .apb_reset_n(apb_reset_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .apb_irq(apb_irq),
        .ref_clk(ref_clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    initial begin
        ref_clk = 1'b0;
        forever #3.2 ref_clk = ~ref_clk;
    end

    initial begin
        apb_clk = 1'b0;
        forever #5 apb_clk = ~apb_clk;
    end

    // unknown bits of one signal, reported at the first sample that has any
    task check;
        input integer id;
        input [8*24-1:0] name;
        input [131:0] value;
        input integer width;
        integer index;
        reg unknown;
        reg [8*132-1:0] bits;
        begin
            unknown = 1'b0;
            bits = 0;
            for (index = width - 1; index >= 0; index = index - 1) begin
                unknown = unknown | value[index] === 1'bx | value[index] === 1'bz;
                bits = {bits[8*131-1:0], value[index] === 1'bx ? "x" : value[index] === 1'bz ? "z" : value[index] ? "1" : "0"};
            end
            if (unknown) begin
                misses = misses + 1;
                if (!reported[id]) begin
                    reported[id] = 1'b1;
                    $display("UNKNOWN %0s at %0.3f ns: %0s", name, $realtime, bits);
                end
            end
        end
    endtask

    // apb domain
    always @(negedge apb_clk) begin
        if (apb_checking) begin
            check(0, "apb_pready", apb_pready, 1);
            check(1, "apb_pslverr", apb_pslverr, 1);
            check(2, "scan_out", scan_out, 50);
            check(3, "pll reset", dut.u_pll.u_core_pll.reset, 1);
            check(4, "pll bypass", dut.u_pll.u_core_pll.bypass, 1);
            check(5, "pll multiplier", dut.u_pll.u_core_pll.multiplier, 6);
            check(6, "pll bandwidth", dut.u_pll.u_core_pll.bandwidth, 2);
            check(7, "pll lock", dut.u_pll.u_core_pll.lock, 1);
            if (apb_pready === 1'b1)
                check(8, "apb_prdata", apb_prdata, 32);
        end
        if (core_checking) begin
            check(9, "apb_irq", apb_irq, 1);
            check(10, "west_clk", west_clk, 1);
            check(11, "east_clk", east_clk, 1);
        end
    end

    // core domain, sampled between core clock edges
    always @(negedge east_clk) begin
        if (core_checking) begin
            samples = samples + 1;
            check(12, "egress0_valid", egress0_valid, 2);
            check(13, "egress1_valid", egress1_valid, 2);
            check(14, "egress2_valid", egress2_valid, 2);
            check(15, "egress3_valid", egress3_valid, 2);
            check(16, "egress0_slot", egress0_slot, 5);
            check(17, "egress1_slot", egress1_slot, 5);
            check(18, "egress2_slot", egress2_slot, 5);
            check(19, "egress3_slot", egress3_slot, 5);
            check(20, "egress0_marker", egress0_marker, 1);
            check(21, "egress1_marker", egress1_marker, 1);
            check(22, "egress2_marker", egress2_marker, 1);
            check(23, "egress3_marker", egress3_marker, 1);
            check(24, "egress0_data", egress0_data, 132);
            check(25, "egress1_data", egress1_data, 132);
            check(26, "egress2_data", egress2_data, 132);
            check(27, "egress3_data", egress3_data, 132);
        end
    end

    // idle inputs, both resets from power-up
    initial begin
        apb_checking = 1'b0;
        core_checking = 1'b0;
        reported = {SIGNALS{1'b0}};
        misses = 0;
        samples = 0;
        reset_n = 1'b0;
        apb_reset_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
        scan_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = 50'h0;
        ingress0_data = {IDLE_BLOCK, IDLE_BLOCK};
        ingress1_data = {IDLE_BLOCK, IDLE_BLOCK};
        ingress2_data = {IDLE_BLOCK, IDLE_BLOCK};
        ingress3_data = {IDLE_BLOCK, IDLE_BLOCK};
        ingress0_valid = 2'b00;
        ingress1_valid = 2'b00;
        ingress2_valid = 2'b00;
        ingress3_valid = 2'b00;
        ingress0_slot = 5'd0;
        ingress1_slot = 5'd0;
        ingress2_slot = 5'd0;
        ingress3_slot = 5'd0;
        ingress0_marker = 1'b0;
        ingress1_marker = 1'b0;
        ingress2_marker = 1'b0;
        ingress3_marker = 1'b0;

        // resets released off the clock edges
        #(APB_RELEASE_NS) apb_reset_n = 1'b1;
        #(CORE_RELEASE_NS - APB_RELEASE_NS) reset_n = 1'b1;
    end

    // apb side ready after its reset synchronizer
    initial begin
        wait (apb_reset_n === 1'b1);
        repeat (APB_READY_CYCLES) @(posedge apb_clk);
        apb_checking = 1'b1;
        $display("apb reset ended at %0.3f ns, apb checks from %0.3f ns", APB_RELEASE_NS, $realtime);
    end

    // core side ready once the synchronized reset and lock have released it
    initial begin
        wait (reset_n === 1'b1 && dut.u_pll.u_core_pll.lock === 1'b1);
        $display("core reset ended at %0.3f ns, pll locked at %0.3f ns", CORE_RELEASE_NS, $realtime);
        repeat (CORE_READY_CYCLES) @(posedge dut.core_clk);
        repeat (APB_READY_CYCLES) @(posedge apb_clk);
        core_checking = 1'b1;
        $display("core checks from %0.3f ns", $realtime);
        repeat (CHECK_CYCLES) @(posedge apb_clk);
        $display("%0d core samples", samples);
        if (misses > 0 || samples == 0)
            $display("FAIL %0d unknown samples", misses);
        else
            $display("PASS");
        $finish;
    end

    initial begin
        #(LOCK_LIMIT_NS + 10 * CHECK_CYCLES);
        $display("FAIL time-out, the core never left reset");
        $finish;
    end

endmodule
