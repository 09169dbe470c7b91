`timescale 1ns/1ps

module fxs_switch_tb;

    logic ref_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic reset_n = 1'b0;
    logic apb_reset_n = 1'b0;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire apb_irq;
    logic scan_mode;
    logic scan_enable;
    logic [49:0] scan_in;
    wire [49:0] scan_out;
    wire west_clk;
    wire east_clk;
    logic [131:0] ingress_data [4];
    logic [1:0] ingress_valid [4];
    logic [4:0] ingress_slot [4];
    logic ingress_marker [4];
    wire [131:0] egress_data [4];
    wire [1:0] egress_valid [4];
    wire [4:0] egress_slot [4];
    wire egress_marker [4];

    fxs_switch dut (
        .ingress0_data(ingress_data[0]),
        .ingress0_valid(ingress_valid[0]),
        .ingress0_slot(ingress_slot[0]),
        .ingress0_marker(ingress_marker[0]),
        .ingress1_data(ingress_data[1]),
        .ingress1_valid(ingress_valid[1]),
        .ingress1_slot(ingress_slot[1]),
        .ingress1_marker(ingress_marker[1]),
        .ingress2_data(ingress_data[2]),
        .ingress2_valid(ingress_valid[2]),
        .ingress2_slot(ingress_slot[2]),
        .ingress2_marker(ingress_marker[2]),
        .ingress3_data(ingress_data[3]),
        .ingress3_valid(ingress_valid[3]),
        .ingress3_slot(ingress_slot[3]),
        .ingress3_marker(ingress_marker[3]),
        .west_clk(west_clk),
        .egress0_data(egress_data[0]),
        .egress0_valid(egress_valid[0]),
        .egress0_slot(egress_slot[0]),
        .egress0_marker(egress_marker[0]),
        .egress1_data(egress_data[1]),
        .egress1_valid(egress_valid[1]),
        .egress1_slot(egress_slot[1]),
        .egress1_marker(egress_marker[1]),
        .egress2_data(egress_data[2]),
        .egress2_valid(egress_valid[2]),
        .egress2_slot(egress_slot[2]),
        .egress2_marker(egress_marker[2]),
        .egress3_data(egress_data[3]),
        .egress3_valid(egress_valid[3]),
        .egress3_slot(egress_slot[3]),
        .egress3_marker(egress_marker[3]),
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

    // run settings
    string test_name;
    int seed;
    real ref_period_ns;
    real apb_period_ns;
    real watchdog_ns;
    int cycle;
    int error_count;
    bit traffic_enable = 1'b0;
    bit finished = 1'b0;

    // loop bounds are held in variables, so that Verilator keeps the bench's loops as loops. Unrolled
    // around inlined calls, they made a model too large to compile.
    int bank_limit;
    int egress_limit;
    int slot_limit;
    int client_limit;
    int history_limit;
    int queue_limit;

    // tables as staged by a test and as written to the hardware, set 0 being A
    int unsigned stage_map [4][20];
    int unsigned stage_owner [4][20];
    int stage_quota [4][20];
    int unsigned hw_map [2][4][20];
    int unsigned hw_owner [2][4][20];
    int hw_quota [4][20];

    // table set per read round, a switch being followed from its request to the first east round on the new set
    int set_old;
    int set_new;
    bit switch_pending;
    bit switch_seen;
    int switch_read_round;
    int switch_request_cycle;
    int switch_seen_cycle;

    function automatic int read_set(int round);
        if (switch_seen && round >= switch_read_round)
            return set_new;
        return set_old;
    endfunction

    int fail_limit;
    int trace_first;
    int trace_last;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= fail_limit)
            $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function automatic void note(string message);
        $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    `include "fxs_switch_tb_blocks.svh"
    `include "fxs_switch_tb_apb.svh"
    `include "fxs_switch_tb_traffic.svh"
    `include "fxs_switch_tb_checks.svh"
    `include "fxs_switch_tb_tables.svh"
    `include "fxs_switch_tb_sequences.svh"
    `include "fxs_switch_tb_tests.svh"
    `include "fxs_switch_tb_controller_checks.svh"
    `include "fxs_switch_tb_loads.svh"

    // west words and east checks, both on the falling core clock edge
    always @(negedge west_clk) begin
        if (traffic_enable && !finished) begin
            cycle++;
            monitor_east();
            drive_ingress();
        end
    end

    function automatic void setup();
        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        ref_period_ns = 6.4;
        void'($value$plusargs("period_ns=%f", ref_period_ns));
        // a partition's runs give the core clock's period, which the PLL makes from seven reference periods
        if ($test$plusargs("core_period"))
            ref_period_ns = 7.0 * ref_period_ns;

        // the bridge works at any clock ratio, so most runs program their tables on a fast apb clock
        apb_period_ns = test_name == "apb_reset" ? 10.0 : 1.0;
        void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
        watchdog_ns = test_name == "workload" ? 120000.0 : test_name == "stream_timing" ? 100000.0 : 30000.0;
        fail_limit = 60;
        void'($value$plusargs("fail_limit=%d", fail_limit));
        trace_first = -1;
        trace_last = -1;
        void'($value$plusargs("trace_first=%d", trace_first));
        void'($value$plusargs("trace_last=%d", trace_last));

        bank_limit = 4;
        egress_limit = 4;
        slot_limit = 20;
        client_limit = 20;
        history_limit = 64;
        queue_limit = 64;
        apb_request = 1'b0;
        cycle = 0;
        error_count = 0;
        finished = 1'b0;
        apb_last_waits = 0;
        random_state = seed;
        active_set = 0;
        count_from_cycle = 0;
        all_counters = test_name == "workload";
        set_old = 0;
        set_new = 0;
        switch_pending = 1'b0;
        switch_seen = 1'b0;
        switch_read_round = 0;
        switch_request_cycle = 0;
        switch_seen_cycle = 0;
        for (int set = 0; set < 2; set++)
            for (int bank = 0; bank < bank_limit; bank++)
                for (int slot = 0; slot < slot_limit; slot++) begin
                    hw_map[set][bank][slot] = 0;
                    hw_owner[set][bank][slot] = 0;
                end
        for (int bank = 0; bank < bank_limit; bank++)
            for (int client = 0; client < client_limit; client++)
                hw_quota[bank][client] = 96;
        clear_stage();
        init_calendar();
        init_traffic();
        init_checks();

        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        scan_mode = 1'b0;
        scan_enable = 1'b0;
        scan_in = '0;
        for (int bank = 0; bank < bank_limit; bank++) begin
            ingress_data[bank] = '0;
            ingress_valid[bank] = 2'b00;
            ingress_slot[bank] = 5'd0;
            ingress_marker[bank] = 1'b0;
        end
        note($sformatf("test %s, seed %0d, ref_clk %.3f ns, apb_clk %.3f ns", test_name, seed, ref_period_ns,
                       apb_period_ns));
    endfunction

    task automatic finish_run();
        finished = 1'b1;
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks in test %s", error_count, test_name);
        $finish(0);
    endtask

    initial begin
        setup();
        fork
            forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
            forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog at %.0f ns", watchdog_ns));
                finish_run();
            end
        join_none
        case (test_name)
            "workload": test_workload();
            "egress_merge": test_egress_merge();
            "line_rate": test_line_rate();
            "buffer_full": test_buffer_full();
            "calendar_switch": test_calendar_switch();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "misprovision": test_misprovision();
            "alignment": test_alignment();
            "queue_fill": test_queue_fill();
            "short_frames": test_short_frames();
            "stream_timing": test_stream_timing();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
