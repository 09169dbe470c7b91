module bank_registers (
    input clk,
    input reset_n,
    input scan_enable,
    input cfg_valid,
    input cfg_write,
    input [8:0] cfg_address,
    input [31:0] cfg_wdata,
    output reg cfg_ready,
    output reg [31:0] cfg_rdata,
    output reg cfg_error,
    output reg cfg_interrupt,
    output [259:0] table_a,
    output [259:0] table_b,
    output [159:0] client_quota,
    input table_in_use,
    input switch_pending,
    input calendar_running,
    input alarm,
    input [7:0] free_cells,
    input event_word,
    input event_calendar_error,
    input [1:0] event_tdm_blocks,
    input event_write_conflict,
    input [1:0] event_packet_blocks,
    input [1:0] event_dropped_blocks,
    input [4:0] event_local_aborts,
    input event_frame_appended,
    input [1:0] event_frame_aborted,
    input event_runt,
    input [1:0] event_refused
);

`include "fxs_parameters.vh"

    localparam integer ENTRY = 13;
    localparam [7:0] QUOTA_RESET = 8'd96;
    localparam [7:0] PACKET_CELLS = 8'd216;

    // the upper bits of a counter step on the carry out of the low byte through an and chain rather than a full adder
    function [31:0] count_up;
        input [31:0] count;
        input [4:0] amount;
        reg [8:0] low;
        reg carry;
        integer position;
        begin
            low = {1'b0, count[7:0]} + {4'd0, amount};
            count_up[7:0] = low[7:0];
            carry = low[8];
            for (position = 8; position < 32; position = position + 1) begin
                count_up[position] = count[position] ^ carry;
                carry = carry & count[position];
            end
        end
    endfunction

    // slot-map entry as read
    function [14:0] register_image;
        input [ENTRY-1:0] entry;
        begin
            register_image = {entry[12:8], 1'b0, entry[7:3], 1'b0, entry[2:0]};
        end
    endfunction

    // request register

    reg request_valid;
    reg request_write;
    reg [8:0] request_address;
    reg [13:0] request_data;

    always @(posedge clk) begin
        request_write <= cfg_write;
        request_address <= cfg_address;
        request_data <= {cfg_wdata[14:10], cfg_wdata[8:0]};
    end

    always @(posedge clk) begin
        if (!reset_n)
            request_valid <= 1'b0;
        else
            request_valid <= cfg_valid;
    end

    // address decode

    wire [1:0] group = request_address[6:5];
    wire [4:0] index = request_address[4:0];
    wire window = request_address[8:7] == 2'b00;
    wire in_table = index < SLOTS[4:0];
    wire slot_a_hit = window & (group == 2'd0) & in_table;
    wire slot_b_hit = window & (group == 2'd1) & in_table;
    wire quota_hit = window & (group == 2'd2) & in_table;
    wire other_hit = window & (group == 2'd3);
    wire status_hit = other_hit & (index == 5'd0);
    wire interrupt_hit = other_hit & (index == 5'd1);
    wire enable_hit = other_hit & (index == 5'd2);
    wire counter_hit = other_hit & (index >= 5'd4) & (index <= 5'd14);
    wire mapped = slot_a_hit | slot_b_hit | quota_hit | status_hit | interrupt_hit | enable_hit | counter_hit;
    wire table_writable = ~calendar_running | (slot_a_hit & table_in_use) | (slot_b_hit & ~table_in_use);
    wire writable = quota_hit | interrupt_hit | enable_hit | ((slot_a_hit | slot_b_hit) & table_writable);
    wire table_blocked = (slot_a_hit | slot_b_hit) & switch_pending;
    wire refused = ~mapped | (request_write & (~writable | table_blocked));
    wire write_done = request_valid & request_write & ~refused;

    // slot maps and quotas

    genvar slot;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entry
            wire write_a = write_done & slot_a_hit & (index == slot);
            wire write_b = write_done & slot_b_hit & (index == slot);
            wire write_quota = write_done & quota_hit & (index == slot);
            wire clock_a;
            wire clock_b;
            wire clock_quota;
            reg [12:0] stored_a;
            reg [12:0] stored_b;
            reg [7:0] quota;

            clock_gate u_gate_a (
                .clk(clk),
                .enable(write_a | ~reset_n),
                .test_enable(scan_enable),
                .gated_clk(clock_a)
            );

            clock_gate u_gate_b (
                .clk(clk),
                .enable(write_b | ~reset_n),
                .test_enable(scan_enable),
                .gated_clk(clock_b)
            );

            clock_gate u_gate_quota (
                .clk(clk),
                .enable(write_quota | ~reset_n),
                .test_enable(scan_enable),
                .gated_clk(clock_quota)
            );

            always @(posedge clock_a) begin
                if (!reset_n)
                    stored_a <= 13'd0;
                else
                    stored_a <= {request_data[13:4], request_data[2:0]};
            end

            always @(posedge clock_b) begin
                if (!reset_n)
                    stored_b <= 13'd0;
                else
                    stored_b <= {request_data[13:4], request_data[2:0]};
            end

            always @(posedge clock_quota) begin
                if (!reset_n)
                    quota <= QUOTA_RESET;
                else
                    quota <= request_data[7:0];
            end

            assign table_a[ENTRY*slot +: ENTRY] = stored_a;
            assign table_b[ENTRY*slot +: ENTRY] = stored_b;
            assign client_quota[8*slot +: 8] = quota;
        end
    endgenerate

    // interrupts

    reg [4:0] interrupt_status;
    reg [4:0] interrupt_enable;
    wire frame_aborted = (event_frame_aborted != 2'd0) | (event_local_aborts != 5'd0);
    wire [4:0] interrupt_events = {event_runt, event_refused != 2'd0, frame_aborted, event_write_conflict, event_calendar_error};
    wire [4:0] interrupt_clear = (write_done & interrupt_hit) ? request_data[4:0] : 5'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            interrupt_status <= 5'd0;
            interrupt_enable <= 5'd0;
            cfg_interrupt <= 1'b0;
        end else begin
            interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_events;
            if (write_done & enable_hit)
                interrupt_enable <= request_data[4:0];
            cfg_interrupt <= (interrupt_status & interrupt_enable) != 5'd0;
        end
    end

    // counters

    reg [31:0] words_received;
    reg [31:0] tdm_blocks;
    reg [31:0] packet_blocks;
    reg [31:0] blocks_dropped;
    reg [31:0] frames_appended;
    reg [31:0] frames_aborted;
    reg [31:0] runts;
    reg [31:0] calendar_errors;
    reg [31:0] write_conflicts;
    reg [31:0] refused_reads;
    wire [4:0] aborted_count = event_local_aborts + {3'd0, event_frame_aborted};

    always @(posedge clk) begin
        if (!reset_n) begin
            words_received <= 32'd0;
            tdm_blocks <= 32'd0;
            packet_blocks <= 32'd0;
            blocks_dropped <= 32'd0;
            frames_appended <= 32'd0;
            frames_aborted <= 32'd0;
            runts <= 32'd0;
            calendar_errors <= 32'd0;
            write_conflicts <= 32'd0;
            refused_reads <= 32'd0;
        end else begin
            words_received <= count_up(words_received, {4'd0, event_word});
            tdm_blocks <= count_up(tdm_blocks, {3'd0, event_tdm_blocks});
            packet_blocks <= count_up(packet_blocks, {3'd0, event_packet_blocks});
            blocks_dropped <= count_up(blocks_dropped, {3'd0, event_dropped_blocks});
            frames_appended <= count_up(frames_appended, {4'd0, event_frame_appended});
            frames_aborted <= count_up(frames_aborted, aborted_count);
            runts <= count_up(runts, {4'd0, event_runt});
            calendar_errors <= count_up(calendar_errors, {4'd0, event_calendar_error});
            write_conflicts <= count_up(write_conflicts, {4'd0, event_write_conflict});
            refused_reads <= count_up(refused_reads, {3'd0, event_refused});
        end
    end

    // read data

    reg [31:0] read_data;
    integer entry_index;

    always @(*) begin
        read_data = 32'd0;
        for (entry_index = 0; entry_index < SLOTS; entry_index = entry_index + 1) begin
            if (slot_a_hit && index == entry_index[4:0])
                read_data[14:0] = register_image(table_a[ENTRY*entry_index +: ENTRY]);
            if (slot_b_hit && index == entry_index[4:0])
                read_data[14:0] = register_image(table_b[ENTRY*entry_index +: ENTRY]);
            if (quota_hit && index == entry_index[4:0])
                read_data[7:0] = client_quota[8*entry_index +: 8];
        end
        if (other_hit) begin
            case (index)
                5'd0: read_data = {16'd0, free_cells, 6'd0, table_in_use, alarm};
                5'd1: read_data = {27'd0, interrupt_status};
                5'd2: read_data = {27'd0, interrupt_enable};
                5'd4: read_data = words_received;
                5'd5: read_data = tdm_blocks;
                5'd6: read_data = packet_blocks;
                5'd7: read_data = blocks_dropped;
                5'd8: read_data = frames_appended;
                5'd9: read_data = frames_aborted;
                5'd10: read_data = runts;
                5'd11: read_data = calendar_errors;
                5'd12: read_data = write_conflicts;
                5'd13: read_data = refused_reads;
                5'd14: read_data = {24'd0, PACKET_CELLS - free_cells};
                default: read_data = 32'd0;
            endcase
        end
    end

    // answer

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_ready <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ready <= request_valid;
            cfg_error <= request_valid & refused;
            if (request_valid)
                cfg_rdata <= (request_write | refused) ? 32'd0 : read_data;
        end
    end

endmodule
