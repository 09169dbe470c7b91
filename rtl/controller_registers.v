module controller_registers (
    input clk,
    input reset_n,
    input request_valid,
    input request_write,
    input [8:0] request_address,
    input [31:0] request_data,
    output reg cfg_ready,
    output reg [31:0] cfg_rdata,
    output reg cfg_error,
    output reg cfg_interrupt,
    output reg table_write,
    output reg table_write_set,
    output reg [1:0] table_write_egress,
    output reg [4:0] table_write_slot,
    output reg [9:0] table_write_data,
    output table_read_set,
    output [1:0] table_read_egress,
    output [4:0] table_read_slot,
    input [9:0] table_read_data,
    output reg switch_request,
    output reg realign_request,
    input running,
    input active_set,
    input pending,
    input bank_set,
    input [2:0] tdm_conflicts,
    input [15:0] underruns,
    input [3:0] refused,
    input [2:0] frames_sent,
    input [15:0] packet_blocks,
    input alarm
);

    localparam [8:0] CALENDAR_CONTROL = 9'h100;
    localparam [8:0] CALENDAR_STATUS = 9'h101;
    localparam [8:0] INTERRUPT_STATUS = 9'h102;
    localparam [8:0] INTERRUPT_ENABLE = 9'h103;
    localparam [8:0] TDM_READ_CONFLICTS = 9'h104;
    localparam [8:0] UNDERRUNS = 9'h105;
    localparam [8:0] REFUSED_READS = 9'h106;
    localparam [8:0] FRAMES_SENT = 9'h107;
    localparam [8:0] PACKET_BLOCKS = 9'h108;

    // counters
    reg [31:0] conflict_counter;
    reg [31:0] underrun_counter;
    reg [31:0] refused_counter;
    reg [31:0] frame_counter;
    reg [31:0] block_counter [0:3];
    reg [4:0] underrun_count;
    reg [2:0] refused_count;
    integer index;

    always @(*) begin
        underrun_count = 5'd0;
        for (index = 0; index < 16; index = index + 1)
            underrun_count = underrun_count + {4'd0, underruns[index]};
        refused_count = {2'd0, refused[0]} + {2'd0, refused[1]} + {2'd0, refused[2]} + {2'd0, refused[3]};
    end

    // event counts are registered once before the adders
    reg [2:0] conflict_step;
    reg [4:0] underrun_step;
    reg [2:0] refused_step;
    reg [2:0] frame_step;
    reg [15:0] block_step;
    reg [3:0] interrupt_event;

    always @(posedge clk) begin
        if (!reset_n) begin
            conflict_step <= 3'd0;
            underrun_step <= 5'd0;
            refused_step <= 3'd0;
            frame_step <= 3'd0;
            block_step <= 16'd0;
            interrupt_event <= 4'd0;
        end else begin
            conflict_step <= tdm_conflicts;
            underrun_step <= underrun_count;
            refused_step <= refused_count;
            frame_step <= frames_sent;
            block_step <= packet_blocks;
            interrupt_event <= {alarm, |refused, |underruns, |tdm_conflicts};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            conflict_counter <= 32'd0;
            underrun_counter <= 32'd0;
            refused_counter <= 32'd0;
            frame_counter <= 32'd0;
            for (index = 0; index < 4; index = index + 1)
                block_counter[index] <= 32'd0;
        end else begin
            conflict_counter <= conflict_counter + {29'd0, conflict_step};
            underrun_counter <= underrun_counter + {27'd0, underrun_step};
            refused_counter <= refused_counter + {29'd0, refused_step};
            frame_counter <= frame_counter + {29'd0, frame_step};
            for (index = 0; index < 4; index = index + 1)
                block_counter[index] <= block_counter[index] + {28'd0, block_step[4*index +: 4]};
        end
    end

    // decode
    wire owner = request_address[8] == 1'b0;
    wire owner_slot_valid = request_address[4:0] < 5'd20;
    wire block_register = request_address[8:2] == PACKET_BLOCKS[8:2];
    wire writable = request_address == CALENDAR_CONTROL | request_address == INTERRUPT_STATUS | request_address == INTERRUPT_ENABLE;
    wire readable = request_address == CALENDAR_CONTROL | request_address == CALENDAR_STATUS | request_address == INTERRUPT_STATUS | request_address == INTERRUPT_ENABLE | request_address == TDM_READ_CONFLICTS | request_address == UNDERRUNS | request_address == REFUSED_READS | request_address == FRAMES_SENT | block_register;

    // the set in use refuses writes once the counter runs, and both sets during a switch
    wire owner_refused = pending | running & (request_address[7] == active_set);
    wire owner_error = ~owner_slot_valid | request_write & owner_refused;
    wire register_error = request_write ? ~writable : ~readable;
    wire error = owner ? owner_error : register_error;
    wire accepted_write = request_valid & request_write & ~error;

    // table writes are registered once, since they fan out to every entry's clock gate
    always @(posedge clk) begin
        if (!reset_n)
            table_write <= 1'b0;
        else
            table_write <= accepted_write & owner;
    end

    always @(posedge clk) begin
        table_write_set <= request_address[7];
        table_write_egress <= request_address[6:5];
        table_write_slot <= request_address[4:0];
        table_write_data <= request_data[9:0];
    end

    assign table_read_set = request_address[7];
    assign table_read_egress = request_address[6:5];
    assign table_read_slot = request_address[4:0];

    // interrupt status and enable
    reg [3:0] interrupt_status;
    reg [3:0] interrupt_enable;
    wire status_write = accepted_write & (request_address == INTERRUPT_STATUS);
    wire enable_write = accepted_write & (request_address == INTERRUPT_ENABLE);
    wire [3:0] status_clear = status_write ? request_data[3:0] : 4'd0;

    always @(posedge clk) begin
        if (!reset_n) begin
            interrupt_status <= 4'd0;
            interrupt_enable <= 4'd0;
            cfg_interrupt <= 1'b0;
        end else begin
            interrupt_status <= (interrupt_status & ~status_clear) | interrupt_event;
            if (enable_write)
                interrupt_enable <= request_data[3:0];
            cfg_interrupt <= |(interrupt_status & interrupt_enable);
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            switch_request <= 1'b0;
            realign_request <= 1'b0;
        end else begin
            switch_request <= accepted_write & (request_address == CALENDAR_CONTROL) & request_data[0];
            realign_request <= accepted_write & (request_address == CALENDAR_CONTROL) & request_data[1];
        end
    end

    // read data
    reg [31:0] register_data;

    always @(*) begin
        case (request_address)
            CALENDAR_STATUS: register_data = {28'd0, bank_set, pending, active_set, running};
            INTERRUPT_STATUS: register_data = {28'd0, interrupt_status};
            INTERRUPT_ENABLE: register_data = {28'd0, interrupt_enable};
            TDM_READ_CONFLICTS: register_data = conflict_counter;
            UNDERRUNS: register_data = underrun_counter;
            REFUSED_READS: register_data = refused_counter;
            FRAMES_SENT: register_data = frame_counter;
            9'h108: register_data = block_counter[0];
            9'h109: register_data = block_counter[1];
            9'h10a: register_data = block_counter[2];
            9'h10b: register_data = block_counter[3];
            default: register_data = 32'd0;
        endcase
    end

    // answer two cycles after the request is taken
    reg answer_valid;
    reg answer_error;
    reg answer_owner;
    reg [31:0] answer_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            answer_valid <= 1'b0;
            answer_error <= 1'b0;
            answer_owner <= 1'b0;
        end else begin
            answer_valid <= request_valid;
            answer_error <= error;
            answer_owner <= owner & ~request_write;
        end
    end

    always @(posedge clk) begin
        answer_data <= request_write ? 32'd0 : register_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_ready <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ready <= answer_valid;
            cfg_error <= answer_valid & answer_error;
            if (!answer_valid || answer_error)
                cfg_rdata <= 32'd0;
            else if (answer_owner)
                cfg_rdata <= {22'd0, table_read_data};
            else
                cfg_rdata <= answer_data;
        end
    end

endmodule
