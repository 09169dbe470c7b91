module bank_buffer (
    input clk,
    input reset_n,
    input [1:0] tdm_write_valid,
    input [11:0] tdm_write_row,
    input [131:0] tdm_write_block,
    input [1:0] tdm_write_tag,
    input cell_valid,
    input [65:0] cell_block0,
    input [65:0] cell_block1,
    input cell_two,
    input [4:0] cell_client,
    input [4:0] cell_queue,
    input cell_start,
    input cell_end,
    input cell_abort,
    output cell_ready,
    input [159:0] client_quota,
    output event_frame_appended,
    output [1:0] event_frame_aborted,
    output event_runt,
    output [1:0] event_refused,
    output reg [7:0] free_cells,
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
    output status_append_valid,
    output [4:0] status_append_queue,
    output [7:0] status_append_length,
    output status_append_head,
    output status_head_valid,
    output [4:0] status_head_queue,
    output [7:0] status_head_length,
    output status_refused
);

    localparam [7:0] PACKET_CELLS = 8'd216;

    wire upper_valid;
    wire [7:0] upper_cell;
    wire lower_valid;
    wire [7:0] lower_cell;
    wire link_space;
    wire discard_space;

    reg free_empty;
    reg lower_done_0;
    reg lower_done_1;
    reg mark_pending;
    reg mark_pending_subbank;
    reg [7:0] mark_pending_row;
    reg mark_pending_parity;

    // a mark takes the header write port for one cycle, so no cell is written in that cycle
    wire accept = link_space & discard_space & ~mark_pending;

    // cell at the head of the cell queue, upper half first
    wire data_cell = cell_valid & ~cell_abort;
    wire use_lower = ~upper_valid & lower_valid;
    wire upper_write = data_cell & upper_valid & accept;
    wire lower_write_0 = data_cell & use_lower & ~mark_pending & ~lower_done_0 & ~tdm_write_valid[0];
    wire lower_write_1 = data_cell & use_lower & ~mark_pending & cell_two & ~lower_done_1 & ~tdm_write_valid[1];
    wire lower_complete = (lower_done_0 | ~tdm_write_valid[0]) & (lower_done_1 | ~tdm_write_valid[1] | ~cell_two);
    wire no_free_cell = ~upper_valid & ~lower_valid & free_empty;

    // a cell of a frame that is being dropped is still written, into a row that stays free
    assign cell_ready = cell_valid & accept & (cell_abort | upper_valid | lower_valid & lower_complete | no_free_cell);

    wire take_upper = cell_ready & ~cell_abort & upper_valid;
    wire take_lower = cell_ready & ~cell_abort & use_lower;
    wire cell_stored = upper_valid | lower_valid;
    wire [7:0] cell_index = upper_valid ? upper_cell : lower_cell;
    wire parity_0 = ^cell_block0[65:2];
    wire parity_1 = ^cell_block1[65:2];
    wire cell_parity = cell_two ? parity_1 : parity_0;

    always @(posedge clk) begin
        if (!reset_n | cell_ready) begin
            lower_done_0 <= 1'b0;
            lower_done_1 <= 1'b0;
        end else begin
            lower_done_0 <= lower_done_0 | lower_write_0;
            lower_done_1 <= lower_done_1 | lower_write_1;
        end
    end

    // macro writes, TDM first on the lower macros
    wire lower_write_enable_0 = tdm_write_valid[0] | lower_write_0;
    wire lower_write_enable_1 = tdm_write_valid[1] | lower_write_1;
    wire [6:0] lower_write_address_0 = tdm_write_valid[0] ? {1'b0, tdm_write_row[5:0]} : lower_cell[6:0];
    wire [6:0] lower_write_address_1 = tdm_write_valid[1] ? {1'b0, tdm_write_row[11:6]} : lower_cell[6:0];
    wire [63:0] lower_write_data_0 = tdm_write_valid[0] ? tdm_write_block[65:2] : cell_block0[65:2];
    wire [63:0] lower_write_data_1 = tdm_write_valid[1] ? tdm_write_block[131:68] : cell_block1[65:2];
    wire upper_write_1 = upper_write & cell_two;
    wire [127:0] lower_read_data;
    wire [127:0] upper_read_data;
    wire [1:0] lower_read_enable;
    wire [1:0] upper_read_enable;
    wire [13:0] read_address;

    sram_128x64 u_sram_00 (
        .clk(clk),
        .read_enable(lower_read_enable[0]),
        .read_address(read_address[6:0]),
        .read_data(lower_read_data[63:0]),
        .write_enable(lower_write_enable_0),
        .write_address(lower_write_address_0),
        .write_data(lower_write_data_0)
    );

    sram_128x64 u_sram_01 (
        .clk(clk),
        .read_enable(upper_read_enable[0]),
        .read_address(read_address[6:0]),
        .read_data(upper_read_data[63:0]),
        .write_enable(upper_write),
        .write_address(upper_cell[6:0]),
        .write_data(cell_block0[65:2])
    );

    sram_128x64 u_sram_10 (
        .clk(clk),
        .read_enable(lower_read_enable[1]),
        .read_address(read_address[13:7]),
        .read_data(lower_read_data[127:64]),
        .write_enable(lower_write_enable_1),
        .write_address(lower_write_address_1),
        .write_data(lower_write_data_1)
    );

    sram_128x64 u_sram_11 (
        .clk(clk),
        .read_enable(upper_read_enable[1]),
        .read_address(read_address[13:7]),
        .read_data(upper_read_data[127:64]),
        .write_enable(upper_write_1),
        .write_address(upper_cell[6:0]),
        .write_data(cell_block1[65:2])
    );

    // cell allocation
    wire pop_free_valid;
    wire [7:0] pop_free_cell;
    wire discard_free_valid;
    wire [7:0] discard_free_cell;
    wire return_valid;
    wire [7:0] return_cell;
    wire [2:0] release_valid = {return_valid, discard_free_valid, pop_free_valid};
    wire [23:0] release_cell = {return_cell, discard_free_cell, pop_free_cell};

    bank_allocator #(
        .BASE(128),
        .CELLS(128)
    ) u_allocator_upper (
        .clk(clk),
        .reset_n(reset_n),
        .take(take_upper),
        .release_valid(release_valid),
        .release_cell(release_cell),
        .candidate_valid(upper_valid),
        .candidate_cell(upper_cell)
    );

    bank_allocator #(
        .BASE(40),
        .CELLS(88)
    ) u_allocator_lower (
        .clk(clk),
        .reset_n(reset_n),
        .take(take_lower),
        .release_valid(release_valid),
        .release_cell(release_cell),
        .candidate_valid(lower_valid),
        .candidate_cell(lower_cell)
    );

    // frames in reception
    wire append_valid;
    wire [4:0] append_queue;
    wire [7:0] append_first;
    wire [7:0] append_last;
    wire [7:0] append_length;
    wire chain_valid;
    wire [7:0] chain_cell;
    wire [15:0] chain_entry;
    wire discard_valid;
    wire [7:0] discard_first;
    wire [7:0] discard_last;
    wire mark_valid;
    wire mark_subbank;
    wire [7:0] mark_row;
    wire mark_parity;
    wire keep;

    bank_frames u_frames (
        .clk(clk),
        .reset_n(reset_n),
        .cell_take(cell_ready),
        .cell_client(cell_client),
        .cell_queue(cell_queue),
        .cell_two(cell_two),
        .cell_start(cell_start),
        .cell_end(cell_end),
        .cell_abort(cell_abort),
        .cell_stored(cell_stored),
        .cell_index(cell_index),
        .cell_parity(cell_parity),
        .client_quota(client_quota),
        .append_valid(append_valid),
        .append_queue(append_queue),
        .append_first(append_first),
        .append_last(append_last),
        .append_length(append_length),
        .chain_valid(chain_valid),
        .chain_cell(chain_cell),
        .chain_entry(chain_entry),
        .discard_valid(discard_valid),
        .discard_first(discard_first),
        .discard_last(discard_last),
        .mark_valid(mark_valid),
        .mark_subbank(mark_subbank),
        .mark_row(mark_row),
        .mark_parity(mark_parity),
        .return_valid(return_valid),
        .return_cell(return_cell),
        .keep(keep),
        .event_frame_appended(event_frame_appended),
        .event_frame_aborted(event_frame_aborted),
        .event_runt(event_runt)
    );

    // free cells, counted when a cell is kept or freed
    wire [7:0] free_next = free_cells + {7'd0, pop_free_valid} + {7'd0, discard_free_valid} - {7'd0, keep};

    always @(posedge clk) begin
        if (!reset_n) begin
            free_cells <= PACKET_CELLS;
            free_empty <= 1'b0;
        end else begin
            free_cells <= free_next;
            free_empty <= ~pop_free_valid & ~discard_free_valid & (free_cells == 8'd0 | free_cells == 8'd1 & keep);
        end
    end

    // runts and short aborted frames
    wire discard_request;
    wire [7:0] discard_cell;
    wire discard_grant;
    wire [15:0] link_entry;

    bank_discard u_discard (
        .clk(clk),
        .reset_n(reset_n),
        .push_valid(discard_valid),
        .push_first(discard_first),
        .push_last(discard_last),
        .space(discard_space),
        .request(discard_request),
        .request_cell(discard_cell),
        .grant(discard_grant),
        .next_cell(link_entry[7:0]),
        .free_valid(discard_free_valid),
        .free_cell(discard_free_cell)
    );

    // queues and the dequeue loop
    wire [1:0] packet_read;
    wire [9:0] packet_queue;
    wire [1:0] packet_pop;
    wire [1:0] packet_end;
    wire [15:0] packet_cell;
    wire [1:0] packet_refused;
    wire link_read_enable;
    wire link_follow;
    wire link_pop;
    wire link_lane;
    wire [15:0] link_heads;
    wire [7:0] link_entry_cell;
    wire tail_write_valid;
    wire [7:0] tail_write_cell;
    wire [15:0] tail_write_entry;

    bank_queues u_queues (
        .clk(clk),
        .reset_n(reset_n),
        .read_packet(packet_read),
        .read_queue(packet_queue),
        .read_pop(packet_pop),
        .read_end(packet_end),
        .read_cell(packet_cell),
        .read_refused(packet_refused),
        .discard_request(discard_request),
        .discard_grant(discard_grant),
        .link_read_enable(link_read_enable),
        .link_follow(link_follow),
        .link_pop(link_pop),
        .link_lane(link_lane),
        .link_heads(link_heads),
        .link_entry_cell(link_entry_cell),
        .link_entry(link_entry),
        .append_valid(append_valid),
        .append_queue(append_queue),
        .append_first(append_first),
        .append_last(append_last),
        .append_length(append_length),
        .tail_write_valid(tail_write_valid),
        .tail_write_cell(tail_write_cell),
        .tail_write_entry(tail_write_entry),
        .pop_free_valid(pop_free_valid),
        .pop_free_cell(pop_free_cell),
        .status_append_valid(status_append_valid),
        .status_append_queue(status_append_queue),
        .status_append_length(status_append_length),
        .status_append_head(status_append_head),
        .status_head_valid(status_head_valid),
        .status_head_queue(status_head_queue),
        .status_head_length(status_head_length)
    );

    // link macro port, write queue and read bypass
    wire link_write_enable;
    wire [5:0] link_write_address;
    wire [63:0] link_write_data;
    wire [63:0] link_write_mask;
    wire [5:0] link_read_address;
    wire [63:0] link_read_data;

    bank_link_memory u_link_memory (
        .clk(clk),
        .reset_n(reset_n),
        .chain_valid(chain_valid),
        .chain_cell(chain_cell),
        .chain_entry(chain_entry),
        .append_valid(tail_write_valid),
        .append_cell(tail_write_cell),
        .append_entry(tail_write_entry),
        .space(link_space),
        .write_enable(link_write_enable),
        .write_address(link_write_address),
        .write_data(link_write_data),
        .write_mask(link_write_mask),
        .read_follow(link_follow),
        .read_pop(link_pop),
        .read_lane(link_lane),
        .read_heads(link_heads),
        .read_discard(discard_cell),
        .read_address(link_read_address),
        .read_cell(link_entry_cell),
        .read_data(link_read_data),
        .read_entry(link_entry)
    );

    sram_64x64 u_link (
        .clk(clk),
        .read_enable(link_read_enable),
        .read_address(link_read_address),
        .read_data(link_read_data),
        .write_enable(link_write_enable),
        .write_address(link_write_address),
        .write_data(link_write_data),
        .write_mask(link_write_mask)
    );

    // sync headers, parity and round tags
    always @(posedge clk) begin
        if (!reset_n)
            mark_pending <= 1'b0;
        else
            mark_pending <= mark_valid;
    end

    always @(posedge clk) begin
        mark_pending_subbank <= mark_subbank;
        mark_pending_row <= mark_row;
        mark_pending_parity <= mark_parity;
    end

    wire header_write_0 = upper_write | lower_write_0 | mark_pending & ~mark_pending_subbank;
    wire header_write_1 = upper_write_1 | lower_write_1 | mark_pending & mark_pending_subbank;
    wire [7:0] header_write_row = mark_pending ? mark_pending_row : cell_index;
    wire [2:0] header_value_0 = mark_pending ? {mark_pending_parity, 2'b00} : {parity_0, cell_block0[1:0]};
    wire [2:0] header_value_1 = mark_pending ? {mark_pending_parity, 2'b00} : {parity_1, cell_block1[1:0]};
    wire [15:0] header_row;
    wire [5:0] header_data;
    wire [3:0] tag_data;

    bank_headers u_headers_0 (
        .clk(clk),
        .reset_n(reset_n),
        .tdm_valid(tdm_write_valid[0]),
        .tdm_row(tdm_write_row[5:0]),
        .tdm_block(tdm_write_block[65:0]),
        .tdm_tag(tdm_write_tag),
        .write_valid(header_write_0),
        .write_row(header_write_row),
        .write_header(header_value_0),
        .read_row(header_row[7:0]),
        .read_header(header_data[2:0]),
        .read_tag(tag_data[1:0])
    );

    bank_headers u_headers_1 (
        .clk(clk),
        .reset_n(reset_n),
        .tdm_valid(tdm_write_valid[1]),
        .tdm_row(tdm_write_row[11:6]),
        .tdm_block(tdm_write_block[131:66]),
        .tdm_tag(tdm_write_tag),
        .write_valid(header_write_1),
        .write_row(header_write_row),
        .write_header(header_value_1),
        .read_row(header_row[15:8]),
        .read_header(header_data[5:3]),
        .read_tag(tag_data[3:2])
    );

    // read side
    bank_read_lanes u_read_lanes (
        .clk(clk),
        .reset_n(reset_n),
        .read_valid(read_valid),
        .read_tdm(read_tdm),
        .read_row(read_row),
        .read_tag(read_tag),
        .read_queue(read_queue),
        .read_pop(read_pop),
        .read_end(read_end),
        .packet_read(packet_read),
        .packet_queue(packet_queue),
        .packet_pop(packet_pop),
        .packet_end(packet_end),
        .packet_cell(packet_cell),
        .packet_refused(packet_refused),
        .lower_read_enable(lower_read_enable),
        .upper_read_enable(upper_read_enable),
        .read_address(read_address),
        .lower_read_data(lower_read_data),
        .upper_read_data(upper_read_data),
        .header_row(header_row),
        .header_data(header_data),
        .tag_data(tag_data),
        .lane_valid(lane_valid),
        .lane_data(lane_data),
        .lane_parity(lane_parity),
        .lane_error(lane_error),
        .status_refused(status_refused),
        .event_refused(event_refused)
    );

endmodule
