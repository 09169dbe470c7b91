module bank_frames (
    input clk,
    input reset_n,
    input cell_take,
    input [4:0] cell_client,
    input [4:0] cell_queue,
    input cell_two,
    input cell_start,
    input cell_end,
    input cell_abort,
    input cell_stored,
    input [7:0] cell_index,
    input cell_parity,
    input [159:0] client_quota,
    output append_valid,
    output [4:0] append_queue,
    output [7:0] append_first,
    output [7:0] append_last,
    output [7:0] append_length,
    output chain_valid,
    output [7:0] chain_cell,
    output [15:0] chain_entry,
    output discard_valid,
    output [7:0] discard_first,
    output [7:0] discard_last,
    output mark_valid,
    output mark_subbank,
    output [7:0] mark_row,
    output mark_parity,
    output return_valid,
    output [7:0] return_cell,
    output keep,
    output reg event_frame_appended,
    output reg [1:0] event_frame_aborted,
    output reg event_runt
);

    `include "fxs_parameters.vh"

    // cell decided in the cycle after it was written
    reg decision_valid;
    reg [4:0] decision_client;
    reg [4:0] decision_cell_queue;
    reg [7:0] decision_cell;
    reg decision_parity;
    reg decision_stored;
    reg decision_start;
    reg decision_end;
    reg decision_abort;
    reg decision_active;
    reg [7:0] decision_first;
    reg [7:0] decision_last;
    reg decision_last_parity;
    reg [7:0] decision_blocks;
    reg [4:0] decision_queue;
    reg [7:0] decision_new_blocks;
    reg decision_exceed;
    reg decision_too_long;
    reg decision_runt;
    reg decision_short;

    wire stored = decision_valid & ~decision_abort & decision_stored & (decision_start | decision_active) & ~decision_exceed & ~decision_too_long;
    wire frame_open = decision_valid & decision_active;
    wire abort_open = frame_open & (decision_abort | decision_start);
    wire abort_cell = frame_open & ~decision_start & ~decision_abort & ~stored;
    wire dispose = abort_open | abort_cell;
    wire finish = stored & decision_end;
    wire runt = finish & decision_runt;
    wire append_frame = finish & ~decision_runt;
    wire append_aborted = dispose & ~decision_short;
    wire start_lost = decision_valid & decision_start & ~stored;

    // client state after the decided cell
    wire next_active = stored & ~decision_end;
    wire [7:0] next_first = decision_start ? decision_cell : decision_first;
    wire [7:0] next_last = decision_cell;
    wire next_parity = decision_parity;
    wire [7:0] next_blocks = decision_new_blocks;
    wire [4:0] next_queue = decision_start ? decision_cell_queue : decision_queue;

    // frames in reception, with the quota beside each
    localparam integer RECORD = 39;

    wire [RECORD*CLIENTS-1:0] client_records;
    wire [CLIENTS-1:0] client_select;

    genvar client;

    generate
        for (client = 0; client < CLIENTS; client = client + 1) begin : entry
            reg active;
            reg [7:0] first;
            reg [7:0] last;
            reg last_parity;
            reg [7:0] blocks;
            reg [4:0] queue;

            wire update = decision_valid & (decision_client == client);

            always @(posedge clk) begin
                if (!reset_n)
                    active <= 1'b0;
                else if (update)
                    active <= next_active;
            end

            always @(posedge clk) begin
                if (update) begin
                    first <= next_first;
                    last <= next_last;
                    last_parity <= next_parity;
                    blocks <= next_blocks;
                    queue <= next_queue;
                end
            end

            assign client_records[RECORD*client +: RECORD] = {client_quota[8*client +: 8], queue, blocks, last_parity, last, first, active};
            assign client_select[client] = cell_client == client;
        end
    endgenerate

    // lookup for the cell being written, forwarded from the decision stage
    wire [RECORD-1:0] record;

    bank_select #(
        .ENTRIES(CLIENTS),
        .WIDTH(RECORD)
    ) u_client_select (
        .select(client_select),
        .entries(client_records),
        .entry(record)
    );

    wire forward = decision_valid & (decision_client == cell_client);
    wire [7:0] quota = record[38:31];
    wire [7:0] stored_blocks = record[25:18];
    wire client_active = forward ? next_active : record[0];
    wire [7:0] client_first = forward ? next_first : record[8:1];
    wire [7:0] client_last = forward ? next_last : record[16:9];
    wire client_parity = forward ? next_parity : record[17];
    wire [7:0] client_blocks = forward ? next_blocks : stored_blocks;
    wire [4:0] client_queue = forward ? next_queue : record[30:26];

    // every cell but the last holds two blocks, so half the blocks are the cells
    wire stored_exceed = {1'b0, stored_blocks[7:1]} >= quota;
    wire forward_exceed = {1'b0, next_blocks[7:1]} >= quota;
    wire exceed = cell_start ? quota == 8'd0 : forward ? forward_exceed : stored_exceed;

    wire [7:0] blocks_before = cell_start ? 8'd0 : client_blocks;
    wire [7:0] new_blocks = blocks_before + (cell_two ? 8'd2 : 8'd1);
    wire too_long = blocks_before >= (cell_two ? 8'd190 : 8'd191);
    wire short_after = blocks_before < (cell_two ? 8'd8 : 8'd9);
    wire short_before = client_blocks < 8'd10;

    always @(posedge clk) begin
        if (!reset_n)
            decision_valid <= 1'b0;
        else
            decision_valid <= cell_take;
    end

    always @(posedge clk) begin
        decision_client <= cell_client;
        decision_cell_queue <= cell_queue;
        decision_cell <= cell_index;
        decision_parity <= cell_parity;
        decision_stored <= cell_stored;
        decision_start <= cell_start;
        decision_end <= cell_end;
        decision_abort <= cell_abort;
        decision_active <= client_active;
        decision_first <= client_first;
        decision_last <= client_last;
        decision_last_parity <= client_parity;
        decision_blocks <= client_blocks;
        decision_queue <= client_queue;
        decision_new_blocks <= new_blocks;
        decision_exceed <= exceed;
        decision_too_long <= too_long;
        decision_runt <= short_after;
        decision_short <= short_before;
    end

    // appends, an aborted frame with its last stored block marked
    assign append_valid = append_frame | append_aborted;
    assign append_queue = decision_queue;
    assign append_first = decision_first;
    assign append_last = append_aborted ? decision_last : decision_cell;
    assign append_length = append_aborted ? decision_blocks : decision_new_blocks;

    assign mark_valid = append_aborted;
    assign mark_subbank = ~decision_blocks[0];
    assign mark_row = decision_last;
    assign mark_parity = decision_last_parity;

    // chain and cell accounting
    assign keep = stored & ~runt;
    assign chain_valid = keep & ~decision_start;
    assign chain_cell = decision_last;
    assign chain_entry = {8'd0, decision_cell};

    assign return_valid = decision_valid & ~decision_abort & decision_stored & ~keep;
    assign return_cell = decision_cell;

    // short frames are freed by the discard walk, a lone runt cell at once
    assign discard_valid = dispose & decision_short | runt & ~decision_start;
    assign discard_first = decision_first;
    assign discard_last = decision_last;

    always @(posedge clk) begin
        if (!reset_n) begin
            event_frame_appended <= 1'b0;
            event_frame_aborted <= 2'd0;
            event_runt <= 1'b0;
        end else begin
            event_frame_appended <= append_valid;
            event_frame_aborted <= {1'b0, dispose} + {1'b0, start_lost};
            event_runt <= runt;
        end
    end

endmodule
