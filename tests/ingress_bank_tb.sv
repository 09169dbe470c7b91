`timescale 1ns/1ps

module ingress_bank_tb;

    localparam int TDM_ROWS = 40;
    localparam int RESET_CYCLES = 8;
    localparam int READ_LATENCY = 3;
    localparam logic [1:0] RESET_TAG = 2'b11;

    logic clk = 1'b0;
    logic reset_n = 1'b0;
    logic [131:0] in_data = '0;
    logic [1:0] in_valid = 2'b00;
    logic [4:0] in_slot = 5'd0;
    logic in_marker = 1'b0;
    logic calendar_valid = 1'b0;
    logic [3:0] calendar_position = 4'd0;
    logic [1:0] calendar_round = 2'd0;
    logic calendar_table = 1'b0;
    logic calendar_pending = 1'b0;
    logic calendar_realign = 1'b0;
    logic [1:0] read_valid = 2'b00;
    logic [1:0] read_tdm = 2'b00;
    logic [11:0] read_row = 12'd0;
    logic [3:0] read_tag = 4'd0;
    logic [9:0] read_queue = 10'd0;
    logic [1:0] read_pop = 2'b00;
    logic [1:0] read_end = 2'b00;
    logic cfg_valid = 1'b0;
    logic cfg_write = 1'b0;
    logic [8:0] cfg_address = 9'd0;
    logic [31:0] cfg_wdata = 32'd0;
    wire [5:0] scan_out;
    wire [1:0] lane_valid;
    wire [131:0] lane_data;
    wire [1:0] lane_parity;
    wire [1:0] lane_error;
    wire status_marker;
    wire status_alarm;
    wire status_append_valid;
    wire [4:0] status_append_queue;
    wire [7:0] status_append_length;
    wire status_append_head;
    wire status_head_valid;
    wire [4:0] status_head_queue;
    wire [7:0] status_head_length;
    wire status_refused;
    wire cfg_ready;
    wire [31:0] cfg_rdata;
    wire cfg_error;
    wire cfg_interrupt;

    ingress_bank dut (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(1'b0),
        .scan_enable(1'b0),
        .scan_in(6'd0),
        .scan_out(scan_out),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_slot(in_slot),
        .in_marker(in_marker),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid),
        .read_tdm(read_tdm),
        .read_row(read_row),
        .read_tag(read_tag),
        .read_queue(read_queue),
        .read_pop(read_pop),
        .read_end(read_end),
        .lane_valid(lane_valid),
        .lane_data(lane_data),
        .lane_parity(lane_parity),
        .lane_error(lane_error),
        .status_marker(status_marker),
        .status_alarm(status_alarm),
        .status_append_valid(status_append_valid),
        .status_append_queue(status_append_queue),
        .status_append_length(status_append_length),
        .status_append_head(status_append_head),
        .status_head_valid(status_head_valid),
        .status_head_queue(status_head_queue),
        .status_head_length(status_head_length),
        .status_refused(status_refused),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready),
        .cfg_rdata(cfg_rdata),
        .cfg_error(cfg_error),
        .cfg_interrupt(cfg_interrupt)
    );

    string test_name;
    real period_ns;
    int cycle;
    int error_count;
    int checked;

    // reads issued, by the cycle whose lanes carry them
    bit issued_valid [READ_LATENCY + 1];
    int issued_row [READ_LATENCY + 1][2];
    logic [1:0] issued_tag [READ_LATENCY + 1][2];

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    task automatic finish_run();
        $display("checked %0d lane reads", checked);
        if (error_count == 0 && checked > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks in test %s", error_count, test_name);
        $finish(0);
    endtask

    // lane checks of a read three cycles old
    function automatic void check_lanes();
        int slot;
        slot = cycle % (READ_LATENCY + 1);
        if (!issued_valid[slot])
            return;
        for (int lane = 0; lane < 2; lane++) begin
            checked++;
            if (lane_valid[lane] !== 1'b1)
                fail($sformatf("sub-bank %0d row %0d: lane_valid is %b", lane, issued_row[slot][lane], lane_valid[lane]));
            if (lane_error[lane] !== (issued_tag[slot][lane] != RESET_TAG))
                fail($sformatf("sub-bank %0d row %0d read with tag %0d: lane_error is %b, the row holds the reset tag %0d",
                               lane, issued_row[slot][lane], issued_tag[slot][lane], lane_error[lane], RESET_TAG));
            if (lane_data[66 * lane +: 2] !== 2'b00)
                fail($sformatf("sub-bank %0d row %0d: sync header %b, expected the reset value 00", lane,
                               issued_row[slot][lane], lane_data[66 * lane +: 2]));
        end
        issued_valid[slot] = 1'b0;
    endfunction

    task automatic issue_read(input int row0, input logic [1:0] tag0, input int row1, input logic [1:0] tag1);
        int slot;
        slot = (cycle + READ_LATENCY) % (READ_LATENCY + 1);
        read_valid = 2'b11;
        read_tdm = 2'b11;
        read_row = {row1[5:0], row0[5:0]};
        read_tag = {tag1, tag0};
        issued_valid[slot] = 1'b1;
        issued_row[slot][0] = row0;
        issued_row[slot][1] = row1;
        issued_tag[slot][0] = tag0;
        issued_tag[slot][1] = tag1;
    endtask

    task automatic idle_read();
        read_valid = 2'b00;
        read_tdm = 2'b00;
        read_row = 12'd0;
        read_tag = 4'd0;
    endtask

    // inputs change and outputs are judged on the falling edge
    task automatic next_cycle();
        @(negedge clk);
        cycle++;
        check_lanes();
    endtask

    // every tdm row of both sub-banks, with every tag, before any write since the reset
    task automatic test_unwritten_rows();
        for (int tag = 0; tag < 4; tag++)
            for (int row = 0; row < TDM_ROWS; row++) begin
                issue_read(row, tag[1:0], TDM_ROWS - 1 - row, 2'(tag + row));
                next_cycle();
            end
        idle_read();
        for (int wait_cycle = 0; wait_cycle <= READ_LATENCY; wait_cycle++)
            next_cycle();
    endtask

    initial begin
        test_name = "unwritten_rows";
        void'($value$plusargs("test=%s", test_name));
        period_ns = 0.9143;
        void'($value$plusargs("period_ns=%f", period_ns));
        cycle = 0;
        error_count = 0;
        checked = 0;
        for (int slot = 0; slot <= READ_LATENCY; slot++)
            issued_valid[slot] = 1'b0;
        $display("test %s, clk %.4f ns", test_name, period_ns);

        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(2000.0 * period_ns);
                fail("watchdog");
                finish_run();
            end
        join_none

        // reset
        repeat (RESET_CYCLES)
            next_cycle();
        reset_n = 1'b1;
        repeat (RESET_CYCLES)
            next_cycle();

        case (test_name)
            "unwritten_rows": test_unwritten_rows();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
