module fxs_switch (
    input [131:0] ingress0_data,
    input [1:0] ingress0_valid,
    input [4:0] ingress0_slot,
    input ingress0_marker,
    input [131:0] ingress1_data,
    input [1:0] ingress1_valid,
    input [4:0] ingress1_slot,
    input ingress1_marker,
    input [131:0] ingress2_data,
    input [1:0] ingress2_valid,
    input [4:0] ingress2_slot,
    input ingress2_marker,
    input [131:0] ingress3_data,
    input [1:0] ingress3_valid,
    input [4:0] ingress3_slot,
    input ingress3_marker,
    output west_clk,
    output [131:0] egress0_data,
    output [1:0] egress0_valid,
    output [4:0] egress0_slot,
    output egress0_marker,
    output [131:0] egress1_data,
    output [1:0] egress1_valid,
    output [4:0] egress1_slot,
    output egress1_marker,
    output [131:0] egress2_data,
    output [1:0] egress2_valid,
    output [4:0] egress2_slot,
    output egress2_marker,
    output [131:0] egress3_data,
    output [1:0] egress3_valid,
    output [4:0] egress3_slot,
    output egress3_marker,
    output east_clk,
    input apb_clk,
    input apb_reset_n,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output apb_irq,
    input ref_clk,
    input reset_n,
    input scan_mode,
    input scan_enable,
    input [49:0] scan_in,
    output [49:0] scan_out
);

`include "fxs_parameters.vh"

    wire core_clk;
    wire pll_lock;
    wire [5:0] pll_multiplier;
    wire [1:0] pll_bandwidth;
    wire pll_bypass;
    wire pll_reset;
    wire [3:0] bank_reset_n;
    wire controller_reset_n;
    wire registers_reset_n;
    wire bridge_reset_n;
    wire crossbar_reset_n;
    wire [3:0] egress_reset_n;
    wire apb_domain_reset_n;
    wire core_held;
    wire core_down;
    wire pll_locked;
    wire test_enable;

    wire calendar_valid;
    wire [3:0] calendar_position;
    wire [1:0] calendar_round;
    wire calendar_table;
    wire calendar_pending;
    wire calendar_realign;
    wire [7:0] read_valid;
    wire [7:0] read_tdm;
    wire [7:0] read_pop;
    wire [7:0] read_end;
    wire [47:0] read_row;
    wire [15:0] read_tag;
    wire [39:0] read_queue;

    wire [3:0] status_marker;
    wire [3:0] status_alarm;
    wire [3:0] status_append_valid;
    wire [19:0] status_append_queue;
    wire [31:0] status_append_length;
    wire [3:0] status_append_head;
    wire [3:0] status_head_valid;
    wire [19:0] status_head_queue;
    wire [31:0] status_head_length;
    wire [3:0] status_refused;

    wire [7:0] lane_valid;
    wire [7:0] lane_error;
    wire [7:0] lane_parity;
    wire [527:0] lane_data;
    wire [7:0] crossbar_valid;
    wire [23:0] crossbar_source;
    wire [7:0] packet_valid;
    wire [15:0] packet_egress;
    wire [39:0] packet_address;
    wire [15:0] output_kind;
    wire [55:0] output_address;
    wire [7:0] output_valid;
    wire [19:0] output_slot;
    wire [3:0] output_marker;

    wire [527:0] block_data;
    wire [7:0] block_parity;
    wire [7:0] block_error;
    wire [527:0] packet_data;
    wire [7:0] packet_parity;
    wire [7:0] packet_error;
    wire [7:0] packet_idle;
    wire [31:0] packet_write_enable;
    wire [39:0] packet_write_address;
    wire [3:0] parity_inject;
    wire [7:0] parity_error;
    wire [7:0] error_sent;
    wire [7:0] block_sent;
    wire interrupt_request;

    wire bridge_start;
    wire [5:0] bridge_target;
    wire [8:0] bridge_address;
    wire bridge_ready;
    wire bridge_busy;
    wire bridge_done;
    wire bridge_error;
    wire [31:0] bridge_rdata;
    wire [5:0] cfg_valid;
    wire cfg_write;
    wire [8:0] cfg_address;
    wire [31:0] cfg_wdata;
    wire [5:0] cfg_ready;
    wire [191:0] cfg_rdata;
    wire [5:0] cfg_error;
    wire [5:1] cfg_interrupt;

    // clocks
    pll_wrapper u_pll (
        .ref_clk(ref_clk),
        .pll_reset(pll_reset),
        .scan_mode(scan_mode),
        .pll_bypass(pll_bypass),
        .multiplier(pll_multiplier),
        .bandwidth(pll_bandwidth),
        .core_clk(core_clk),
        .lock(pll_lock)
    );

    assign west_clk = core_clk;
    assign east_clk = core_clk;

    // resets
    top_reset u_reset (
        .core_clk(core_clk),
        .apb_clk(apb_clk),
        .reset_n(reset_n),
        .apb_reset_n(apb_reset_n),
        .pll_lock(pll_lock),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .bank_reset_n(bank_reset_n),
        .controller_reset_n(controller_reset_n),
        .registers_reset_n(registers_reset_n),
        .bridge_reset_n(bridge_reset_n),
        .crossbar_reset_n(crossbar_reset_n),
        .egress_reset_n(egress_reset_n),
        .apb_domain_reset_n(apb_domain_reset_n),
        .core_held(core_held),
        .core_down(core_down),
        .pll_locked(pll_locked),
        .test_enable(test_enable)
    );

    // apb slave and bridge
    apb_slave u_apb (
        .clk(apb_clk),
        .reset_n(apb_domain_reset_n),
        .psel(apb_psel),
        .penable(apb_penable),
        .pwrite(apb_pwrite),
        .paddr(apb_paddr[11:2]),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_pready),
        .pslverr(apb_pslverr),
        .irq(apb_irq),
        .interrupt_request(interrupt_request),
        .pll_locked(pll_locked),
        .core_held(core_held),
        .core_down(core_down),
        .pll_multiplier(pll_multiplier),
        .pll_bandwidth(pll_bandwidth),
        .pll_bypass(pll_bypass),
        .pll_reset(pll_reset),
        .bridge_start(bridge_start),
        .bridge_target(bridge_target),
        .bridge_address(bridge_address),
        .bridge_ready(bridge_ready),
        .bridge_busy(bridge_busy),
        .bridge_done(bridge_done),
        .bridge_error(bridge_error),
        .bridge_rdata(bridge_rdata)
    );

    apb_bridge u_bridge (
        .apb_clk(apb_clk),
        .apb_reset_n(apb_domain_reset_n),
        .start(bridge_start),
        .start_write(apb_pwrite),
        .start_target(bridge_target),
        .start_address(bridge_address),
        .start_wdata(apb_pwdata),
        .core_down(core_down),
        .ready(bridge_ready),
        .busy(bridge_busy),
        .done(bridge_done),
        .done_error(bridge_error),
        .done_rdata(bridge_rdata),
        .core_clk(core_clk),
        .core_reset_n(bridge_reset_n),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready),
        .cfg_rdata(cfg_rdata),
        .cfg_error(cfg_error)
    );

    // top core registers
    top_registers u_registers (
        .clk(core_clk),
        .reset_n(registers_reset_n),
        .cfg_valid(cfg_valid[0]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address[5:0]),
        .cfg_wdata(cfg_wdata[3:0]),
        .cfg_ready(cfg_ready[0]),
        .cfg_rdata(cfg_rdata[31:0]),
        .cfg_error(cfg_error[0]),
        .bank_interrupt(cfg_interrupt[4:1]),
        .controller_interrupt(cfg_interrupt[5]),
        .parity_error(parity_error),
        .error_sent(error_sent),
        .block_sent(block_sent),
        .parity_inject(parity_inject),
        .interrupt_request(interrupt_request)
    );

    // ingress banks
    ingress_bank u_bank0 (
        .clk(core_clk),
        .reset_n(bank_reset_n[0]),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in[5:0]),
        .scan_out(scan_out[5:0]),
        .in_data(ingress0_data),
        .in_valid(ingress0_valid),
        .in_slot(ingress0_slot),
        .in_marker(ingress0_marker),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid[1:0]),
        .read_tdm(read_tdm[1:0]),
        .read_pop(read_pop[1:0]),
        .read_end(read_end[1:0]),
        .read_row(read_row[11:0]),
        .read_tag(read_tag[3:0]),
        .read_queue(read_queue[9:0]),
        .lane_valid(lane_valid[1:0]),
        .lane_error(lane_error[1:0]),
        .lane_parity(lane_parity[1:0]),
        .lane_data(lane_data[131:0]),
        .status_marker(status_marker[0]),
        .status_alarm(status_alarm[0]),
        .status_append_valid(status_append_valid[0]),
        .status_append_queue(status_append_queue[4:0]),
        .status_append_length(status_append_length[7:0]),
        .status_append_head(status_append_head[0]),
        .status_head_valid(status_head_valid[0]),
        .status_head_queue(status_head_queue[4:0]),
        .status_head_length(status_head_length[7:0]),
        .status_refused(status_refused[0]),
        .cfg_valid(cfg_valid[1]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready[1]),
        .cfg_rdata(cfg_rdata[63:32]),
        .cfg_error(cfg_error[1]),
        .cfg_interrupt(cfg_interrupt[1])
    );

    ingress_bank u_bank1 (
        .clk(core_clk),
        .reset_n(bank_reset_n[1]),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in[11:6]),
        .scan_out(scan_out[11:6]),
        .in_data(ingress1_data),
        .in_valid(ingress1_valid),
        .in_slot(ingress1_slot),
        .in_marker(ingress1_marker),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid[3:2]),
        .read_tdm(read_tdm[3:2]),
        .read_pop(read_pop[3:2]),
        .read_end(read_end[3:2]),
        .read_row(read_row[23:12]),
        .read_tag(read_tag[7:4]),
        .read_queue(read_queue[19:10]),
        .lane_valid(lane_valid[3:2]),
        .lane_error(lane_error[3:2]),
        .lane_parity(lane_parity[3:2]),
        .lane_data(lane_data[263:132]),
        .status_marker(status_marker[1]),
        .status_alarm(status_alarm[1]),
        .status_append_valid(status_append_valid[1]),
        .status_append_queue(status_append_queue[9:5]),
        .status_append_length(status_append_length[15:8]),
        .status_append_head(status_append_head[1]),
        .status_head_valid(status_head_valid[1]),
        .status_head_queue(status_head_queue[9:5]),
        .status_head_length(status_head_length[15:8]),
        .status_refused(status_refused[1]),
        .cfg_valid(cfg_valid[2]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready[2]),
        .cfg_rdata(cfg_rdata[95:64]),
        .cfg_error(cfg_error[2]),
        .cfg_interrupt(cfg_interrupt[2])
    );

    ingress_bank u_bank2 (
        .clk(core_clk),
        .reset_n(bank_reset_n[2]),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in[17:12]),
        .scan_out(scan_out[17:12]),
        .in_data(ingress2_data),
        .in_valid(ingress2_valid),
        .in_slot(ingress2_slot),
        .in_marker(ingress2_marker),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid[5:4]),
        .read_tdm(read_tdm[5:4]),
        .read_pop(read_pop[5:4]),
        .read_end(read_end[5:4]),
        .read_row(read_row[35:24]),
        .read_tag(read_tag[11:8]),
        .read_queue(read_queue[29:20]),
        .lane_valid(lane_valid[5:4]),
        .lane_error(lane_error[5:4]),
        .lane_parity(lane_parity[5:4]),
        .lane_data(lane_data[395:264]),
        .status_marker(status_marker[2]),
        .status_alarm(status_alarm[2]),
        .status_append_valid(status_append_valid[2]),
        .status_append_queue(status_append_queue[14:10]),
        .status_append_length(status_append_length[23:16]),
        .status_append_head(status_append_head[2]),
        .status_head_valid(status_head_valid[2]),
        .status_head_queue(status_head_queue[14:10]),
        .status_head_length(status_head_length[23:16]),
        .status_refused(status_refused[2]),
        .cfg_valid(cfg_valid[3]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready[3]),
        .cfg_rdata(cfg_rdata[127:96]),
        .cfg_error(cfg_error[3]),
        .cfg_interrupt(cfg_interrupt[3])
    );

    ingress_bank u_bank3 (
        .clk(core_clk),
        .reset_n(bank_reset_n[3]),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in[23:18]),
        .scan_out(scan_out[23:18]),
        .in_data(ingress3_data),
        .in_valid(ingress3_valid),
        .in_slot(ingress3_slot),
        .in_marker(ingress3_marker),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid[7:6]),
        .read_tdm(read_tdm[7:6]),
        .read_pop(read_pop[7:6]),
        .read_end(read_end[7:6]),
        .read_row(read_row[47:36]),
        .read_tag(read_tag[15:12]),
        .read_queue(read_queue[39:30]),
        .lane_valid(lane_valid[7:6]),
        .lane_error(lane_error[7:6]),
        .lane_parity(lane_parity[7:6]),
        .lane_data(lane_data[527:396]),
        .status_marker(status_marker[3]),
        .status_alarm(status_alarm[3]),
        .status_append_valid(status_append_valid[3]),
        .status_append_queue(status_append_queue[19:15]),
        .status_append_length(status_append_length[31:24]),
        .status_append_head(status_append_head[3]),
        .status_head_valid(status_head_valid[3]),
        .status_head_queue(status_head_queue[19:15]),
        .status_head_length(status_head_length[31:24]),
        .status_refused(status_refused[3]),
        .cfg_valid(cfg_valid[4]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready[4]),
        .cfg_rdata(cfg_rdata[159:128]),
        .cfg_error(cfg_error[4]),
        .cfg_interrupt(cfg_interrupt[4])
    );

    // egress controller
    egress_controller u_controller (
        .clk(core_clk),
        .reset_n(controller_reset_n),
        .scan_mode(scan_mode),
        .scan_enable(scan_enable),
        .scan_in(scan_in[30:24]),
        .scan_out(scan_out[30:24]),
        .calendar_valid(calendar_valid),
        .calendar_position(calendar_position),
        .calendar_round(calendar_round),
        .calendar_table(calendar_table),
        .calendar_pending(calendar_pending),
        .calendar_realign(calendar_realign),
        .read_valid(read_valid),
        .read_tdm(read_tdm),
        .read_pop(read_pop),
        .read_end(read_end),
        .read_row(read_row),
        .read_tag(read_tag),
        .read_queue(read_queue),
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
        .crossbar_valid(crossbar_valid),
        .crossbar_source(crossbar_source),
        .packet_valid(packet_valid),
        .packet_egress(packet_egress),
        .packet_address(packet_address),
        .output_kind(output_kind),
        .output_address(output_address),
        .output_valid(output_valid),
        .output_slot(output_slot),
        .output_marker(output_marker),
        .cfg_valid(cfg_valid[5]),
        .cfg_write(cfg_write),
        .cfg_address(cfg_address),
        .cfg_wdata(cfg_wdata),
        .cfg_ready(cfg_ready[5]),
        .cfg_rdata(cfg_rdata[191:160]),
        .cfg_error(cfg_error[5]),
        .cfg_interrupt(cfg_interrupt[5])
    );

    // crossbar and egress stages
    top_crossbar u_crossbar (
        .clk(core_clk),
        .reset_n(crossbar_reset_n),
        .lane_valid(lane_valid),
        .lane_error(lane_error),
        .lane_parity(lane_parity),
        .lane_data(lane_data),
        .crossbar_valid(crossbar_valid),
        .crossbar_source(crossbar_source),
        .packet_valid(packet_valid),
        .packet_egress(packet_egress),
        .packet_address(packet_address),
        .block_data(block_data),
        .block_parity(block_parity),
        .block_error(block_error),
        .packet_data(packet_data),
        .packet_parity(packet_parity),
        .packet_error(packet_error),
        .packet_idle(packet_idle),
        .packet_write_enable(packet_write_enable),
        .packet_write_address(packet_write_address)
    );

    top_egress_stage u_egress0 (
        .clk(core_clk),
        .reset_n(egress_reset_n[0]),
        .test_enable(test_enable),
        .block_data(block_data[131:0]),
        .block_parity(block_parity[1:0]),
        .block_error(block_error[1:0]),
        .packet_data(packet_data),
        .packet_parity(packet_parity),
        .packet_error(packet_error),
        .packet_idle(packet_idle),
        .packet_write_enable(packet_write_enable[7:0]),
        .packet_write_address(packet_write_address),
        .output_kind(output_kind[3:0]),
        .output_address(output_address[13:0]),
        .output_valid(output_valid[1:0]),
        .output_slot(output_slot[4:0]),
        .output_marker(output_marker[0]),
        .parity_inject(parity_inject[0]),
        .egress_data(egress0_data),
        .egress_valid(egress0_valid),
        .egress_slot(egress0_slot),
        .egress_marker(egress0_marker),
        .parity_error(parity_error[1:0]),
        .error_sent(error_sent[1:0]),
        .block_sent(block_sent[1:0])
    );

    top_egress_stage u_egress1 (
        .clk(core_clk),
        .reset_n(egress_reset_n[1]),
        .test_enable(test_enable),
        .block_data(block_data[263:132]),
        .block_parity(block_parity[3:2]),
        .block_error(block_error[3:2]),
        .packet_data(packet_data),
        .packet_parity(packet_parity),
        .packet_error(packet_error),
        .packet_idle(packet_idle),
        .packet_write_enable(packet_write_enable[15:8]),
        .packet_write_address(packet_write_address),
        .output_kind(output_kind[7:4]),
        .output_address(output_address[27:14]),
        .output_valid(output_valid[3:2]),
        .output_slot(output_slot[9:5]),
        .output_marker(output_marker[1]),
        .parity_inject(parity_inject[1]),
        .egress_data(egress1_data),
        .egress_valid(egress1_valid),
        .egress_slot(egress1_slot),
        .egress_marker(egress1_marker),
        .parity_error(parity_error[3:2]),
        .error_sent(error_sent[3:2]),
        .block_sent(block_sent[3:2])
    );

    top_egress_stage u_egress2 (
        .clk(core_clk),
        .reset_n(egress_reset_n[2]),
        .test_enable(test_enable),
        .block_data(block_data[395:264]),
        .block_parity(block_parity[5:4]),
        .block_error(block_error[5:4]),
        .packet_data(packet_data),
        .packet_parity(packet_parity),
        .packet_error(packet_error),
        .packet_idle(packet_idle),
        .packet_write_enable(packet_write_enable[23:16]),
        .packet_write_address(packet_write_address),
        .output_kind(output_kind[11:8]),
        .output_address(output_address[41:28]),
        .output_valid(output_valid[5:4]),
        .output_slot(output_slot[14:10]),
        .output_marker(output_marker[2]),
        .parity_inject(parity_inject[2]),
        .egress_data(egress2_data),
        .egress_valid(egress2_valid),
        .egress_slot(egress2_slot),
        .egress_marker(egress2_marker),
        .parity_error(parity_error[5:4]),
        .error_sent(error_sent[5:4]),
        .block_sent(block_sent[5:4])
    );

    top_egress_stage u_egress3 (
        .clk(core_clk),
        .reset_n(egress_reset_n[3]),
        .test_enable(test_enable),
        .block_data(block_data[527:396]),
        .block_parity(block_parity[7:6]),
        .block_error(block_error[7:6]),
        .packet_data(packet_data),
        .packet_parity(packet_parity),
        .packet_error(packet_error),
        .packet_idle(packet_idle),
        .packet_write_enable(packet_write_enable[31:24]),
        .packet_write_address(packet_write_address),
        .output_kind(output_kind[15:12]),
        .output_address(output_address[55:42]),
        .output_valid(output_valid[7:6]),
        .output_slot(output_slot[19:15]),
        .output_marker(output_marker[3]),
        .parity_inject(parity_inject[3]),
        .egress_data(egress3_data),
        .egress_valid(egress3_valid),
        .egress_slot(egress3_slot),
        .egress_marker(egress3_marker),
        .parity_error(parity_error[7:6]),
        .error_sent(error_sent[7:6]),
        .block_sent(block_sent[7:6])
    );

    // the top's own chains are stitched in the flow
    assign scan_out[SCAN_CHAINS - 1:SCAN_CHAINS - TOP_SCAN_CHAINS] = {TOP_SCAN_CHAINS{1'b0}};

endmodule
