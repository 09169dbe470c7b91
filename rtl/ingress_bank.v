module ingress_bank (
    input clk,
    input reset_n,
    input scan_mode,
    input scan_enable,
    input [5:0] scan_in,
    output [5:0] scan_out,
    input [131:0] in_data,
    input [1:0] in_valid,
    input [4:0] in_slot,
    input in_marker,
    input calendar_valid,
    input [3:0] calendar_position,
    input [1:0] calendar_round,
    input calendar_table,
    input calendar_pending,
    input calendar_realign,
    input [1:0] read_valid,
    input [1:0] read_tdm,
    input [11:0] read_row,
    input [3:0] read_tag,
    input [9:0] read_queue,
    input [1:0] read_pop,
    input [1:0] read_end,
    output [1:0] lane_valid,
    output [131:0] lane_data,
    output [1:0] lane_parity,
    output [1:0] lane_error,
    output status_marker,
    output status_alarm,
    output status_append_valid,
    output [4:0] status_append_queue,
    output [7:0] status_append_length,
    output status_append_head,
    output status_head_valid,
    output [4:0] status_head_queue,
    output [7:0] status_head_length,
    output status_refused,
    input cfg_valid,
    input cfg_write,
    input [8:0] cfg_address,
    input [31:0] cfg_wdata,
    output cfg_ready,
    output [31:0] cfg_rdata,
    output cfg_error,
    output cfg_interrupt
);

`include "fxs_parameters.vh"

    assign scan_out = {BANK_SCAN_CHAINS{1'b0}};

    // bank reset
    // the reset input arrives late in the cycle, so it is registered once before it fans out
    // in scan mode the bank's resets are held inactive, as at the top
    reg reset_input;

    always @(posedge clk)
        reset_input <= reset_n;

    wire bank_reset_n = reset_input | scan_mode;

    // input side

    wire [259:0] table_a;
    wire [259:0] table_b;
    wire [159:0] client_quota;
    wire [1:0] tdm_write_valid;
    wire [11:0] tdm_write_row;
    wire [131:0] tdm_write_block;
    wire [1:0] tdm_write_tag;
    wire cell_valid;
    wire [65:0] cell_block0;
    wire [65:0] cell_block1;
    wire cell_two;
    wire [4:0] cell_client;
    wire [4:0] cell_queue;
    wire cell_start;
    wire cell_end;
    wire cell_abort;
    wire cell_ready;
    wire table_in_use;
    wire switch_pending;
    wire calendar_running;
    wire event_word;
    wire event_calendar_error;
    wire [1:0] event_tdm_blocks;
    wire event_write_conflict;
    wire [1:0] event_packet_blocks;
    wire [1:0] event_dropped_blocks;
    wire [4:0] event_local_aborts;

    bank_input u_input (
        .clk(clk),
        .reset_n(bank_reset_n),
        .scan_enable(scan_enable),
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
        .table_a(table_a),
        .table_b(table_b),
        .tdm_write_valid(tdm_write_valid),
        .tdm_write_row(tdm_write_row),
        .tdm_write_block(tdm_write_block),
        .tdm_write_tag(tdm_write_tag),
        .cell_valid(cell_valid),
        .cell_block0(cell_block0),
        .cell_block1(cell_block1),
        .cell_two(cell_two),
        .cell_client(cell_client),
        .cell_queue(cell_queue),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .cell_abort(cell_abort),
        .cell_ready(cell_ready),
        .status_marker(status_marker),
        .status_alarm(status_alarm),
        .table_in_use(table_in_use),
        .switch_pending(switch_pending),
        .calendar_running(calendar_running),
        .event_word(event_word),
        .event_calendar_error(event_calendar_error),
        .event_tdm_blocks(event_tdm_blocks),
        .event_write_conflict(event_write_conflict),
        .event_packet_blocks(event_packet_blocks),
        .event_dropped_blocks(event_dropped_blocks),
        .event_local_aborts(event_local_aborts)
    );

    // buffer, queues and read lanes

    wire event_frame_appended;
    wire [1:0] event_frame_aborted;
    wire event_runt;
    wire [1:0] event_refused;
    wire [7:0] free_cells;

    bank_buffer u_buffer (
        .clk(clk),
        .reset_n(bank_reset_n),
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
        .status_append_valid(status_append_valid),
        .status_append_queue(status_append_queue),
        .status_append_length(status_append_length),
        .status_append_head(status_append_head),
        .status_head_valid(status_head_valid),
        .status_head_queue(status_head_queue),
        .status_head_length(status_head_length),
        .status_refused(status_refused),
        .tdm_write_valid(tdm_write_valid),
        .tdm_write_row(tdm_write_row),
        .tdm_write_block(tdm_write_block),
        .tdm_write_tag(tdm_write_tag),
        .cell_valid(cell_valid),
        .cell_block0(cell_block0),
        .cell_block1(cell_block1),
        .cell_two(cell_two),
        .cell_client(cell_client),
        .cell_queue(cell_queue),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .cell_abort(cell_abort),
        .cell_ready(cell_ready),
        .client_quota(client_quota),
        .event_frame_appended(event_frame_appended),
        .event_frame_aborted(event_frame_aborted),
        .event_runt(event_runt),
        .event_refused(event_refused),
        .free_cells(free_cells)
    );

    // registers

    bank_registers u_registers (
        .clk(clk),
        .reset_n(bank_reset_n),
        .scan_enable(scan_enable),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready),
        .cfg_rdata(cfg_rdata),
        .cfg_error(cfg_error),
        .cfg_interrupt(cfg_interrupt),
        .table_a(table_a),
        .table_b(table_b),
        .client_quota(client_quota),
        .table_in_use(table_in_use),
        .switch_pending(switch_pending),
        .calendar_running(calendar_running),
        .alarm(status_alarm),
        .free_cells(free_cells),
        .event_word(event_word),
        .event_calendar_error(event_calendar_error),
        .event_tdm_blocks(event_tdm_blocks),
        .event_write_conflict(event_write_conflict),
        .event_packet_blocks(event_packet_blocks),
        .event_dropped_blocks(event_dropped_blocks),
        .event_local_aborts(event_local_aborts),
        .event_frame_appended(event_frame_appended),
        .event_frame_aborted(event_frame_aborted),
        .event_runt(event_runt),
        .event_refused(event_refused)
    );

endmodule
