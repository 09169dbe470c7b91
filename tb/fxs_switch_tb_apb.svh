    // top registers
    localparam int REG_IDENTITY = 'h000;
    localparam int REG_PLL_CONTROL = 'h004;
    localparam int REG_PLL_STATUS = 'h008;
    localparam int REG_INTERRUPT = 'h00C;
    localparam int REG_INTERRUPT_SUMMARY = 'h100;
    localparam int REG_EGRESS_INTERRUPT_STATUS = 'h104;
    localparam int REG_EGRESS_INTERRUPT_ENABLE = 'h108;
    localparam int REG_PARITY_INJECT = 'h10C;
    localparam int REG_PARITY_ERRORS = 'h110;
    localparam int REG_ERROR_BLOCKS = 'h120;
    localparam int REG_BLOCKS_SENT = 'h130;

    // bank registers, from the bank's base
    localparam int BANK_SLOT_MAP_A = 'h000;
    localparam int BANK_SLOT_MAP_B = 'h080;
    localparam int BANK_CLIENT_QUOTA = 'h100;
    localparam int BANK_STATUS = 'h180;
    localparam int BANK_INTERRUPT_STATUS = 'h184;
    localparam int BANK_INTERRUPT_ENABLE = 'h188;
    localparam int BANK_WORDS_RECEIVED = 'h190;
    localparam int BANK_TDM_BLOCKS = 'h194;
    localparam int BANK_PACKET_BLOCKS = 'h198;
    localparam int BANK_BLOCKS_DROPPED = 'h19C;
    localparam int BANK_FRAMES_APPENDED = 'h1A0;
    localparam int BANK_FRAMES_ABORTED = 'h1A4;
    localparam int BANK_RUNTS = 'h1A8;
    localparam int BANK_CALENDAR_ERRORS = 'h1AC;
    localparam int BANK_TDM_WRITE_CONFLICTS = 'h1B0;
    localparam int BANK_REFUSED_READS = 'h1B4;
    localparam int BANK_CELLS_IN_USE = 'h1B8;

    // controller registers
    localparam int CONTROLLER_OWNER_A = 'hA00;
    localparam int CONTROLLER_OWNER_B = 'hC00;
    localparam int REG_CALENDAR_CONTROL = 'hE00;
    localparam int REG_CALENDAR_STATUS = 'hE04;
    localparam int REG_CONTROLLER_INTERRUPT_STATUS = 'hE08;
    localparam int REG_CONTROLLER_INTERRUPT_ENABLE = 'hE0C;
    localparam int REG_TDM_READ_CONFLICTS = 'hE10;
    localparam int REG_UNDERRUNS = 'hE14;
    localparam int REG_CONTROLLER_REFUSED_READS = 'hE18;
    localparam int REG_FRAMES_SENT = 'hE1C;
    localparam int REG_CONTROLLER_PACKET_BLOCKS = 'hE20;

    localparam logic [31:0] IDENTITY_VALUE = 32'h4B465853;
    localparam logic [31:0] PLL_CONTROL_RESET = 32'h00000107;
    localparam int APB_WAIT_LIMIT = 4000;

    int apb_last_waits;

    function automatic int bank_register(int bank, int offset);
        return 'h200 + 'h200 * bank + offset;
    endfunction

    function automatic int slot_map_register(int set, int bank, int slot);
        return bank_register(bank, (set == 0 ? BANK_SLOT_MAP_A : BANK_SLOT_MAP_B) + 4 * slot);
    endfunction

    function automatic int owner_register(int set, int egress, int slot);
        return (set == 0 ? CONTROLLER_OWNER_A : CONTROLLER_OWNER_B) + 'h80 * egress + 4 * slot;
    endfunction

    function automatic int quota_register(int bank, int client);
        return bank_register(bank, BANK_CLIENT_QUOTA + 4 * client);
    endfunction

    // requests to the bus process below, one at a time
    bit apb_request = 1'b0;
    bit apb_request_write;
    int apb_request_address;
    logic [31:0] apb_request_data;
    logic [31:0] apb_response_data;
    bit apb_response_error;

    task automatic apb_transfer(input bit write, input int address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit slave_error);
        wait (!apb_request);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = write_data;
        apb_request = 1'b1;
        wait (!apb_request);
        read_data = apb_response_data;
        slave_error = apb_response_error;
    endtask

    // the bus is driven on the falling edge, and pready is sampled a picosecond after it, so the
    // values seen are those that the next rising edge takes
    initial begin
        int waits;
        forever begin
            wait (apb_request);
            @(negedge apb_clk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = apb_request_write;
            apb_paddr = apb_request_address[11:0];
            apb_pwdata = apb_request_write ? apb_request_data : 32'd0;
            @(negedge apb_clk);
            apb_penable = 1'b1;
            waits = 0;
            #(0.001);
            while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
                @(negedge apb_clk);
                #(0.001);
                waits++;
            end
            if (waits >= APB_WAIT_LIMIT)
                fail($sformatf("apb %s of 0x%03h got no pready in %0d cycles", apb_request_write ? "write" : "read",
                               apb_request_address, waits));
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr === 1'b1;
            @(posedge apb_clk);
            #(0.001);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_last_waits = waits;
            apb_request = 1'b0;
        end
    end

    task automatic reg_write(input int address, input logic [31:0] value);
        logic [31:0] ignored;
        bit slave_error;
        apb_transfer(1'b1, address, value, ignored, slave_error);
        if (slave_error)
            fail($sformatf("apb write 0x%08h to 0x%03h ended with pslverr", value, address));
    endtask

    task automatic reg_write_refused(input int address, input logic [31:0] value);
        logic [31:0] ignored;
        bit slave_error;
        apb_transfer(1'b1, address, value, ignored, slave_error);
        if (!slave_error)
            fail($sformatf("apb write 0x%08h to 0x%03h was taken, pslverr expected", value, address));
    endtask

    task automatic reg_read(input int address, output logic [31:0] value);
        bit slave_error;
        apb_transfer(1'b0, address, 32'd0, value, slave_error);
        if (slave_error)
            fail($sformatf("apb read of 0x%03h ended with pslverr", address));
    endtask

    task automatic reg_read_refused(input int address);
        logic [31:0] value;
        bit slave_error;
        apb_transfer(1'b0, address, 32'd0, value, slave_error);
        if (!slave_error)
            fail($sformatf("apb read of 0x%03h was served, pslverr expected", address));
    endtask

    task automatic reg_expect(input int address, input logic [31:0] expected, input logic [31:0] mask, input string name);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value,
                           expected, mask));
    endtask

    task automatic reg_expect_range(input int address, input longint low, input longint high, input string name);
        logic [31:0] value;
        reg_read(address, value);
        if (longint'(value) < low || longint'(value) > high)
            fail($sformatf("%s (0x%03h) reads %0d, expected %0d to %0d", name, address, value, low, high));
    endtask

    // poll until (value & mask) == expected
    task automatic reg_poll(input int address, input logic [31:0] mask, input logic [31:0] expected,
                            input int limit, input string name);
        logic [31:0] value;
        int tries;
        tries = 0;
        reg_read(address, value);
        while ((value & mask) !== expected && tries < limit) begin
            reg_read(address, value);
            tries++;
        end
        if ((value & mask) !== expected)
            fail($sformatf("%s (0x%03h) still 0x%08h after %0d reads, waiting for 0x%08h under 0x%08h", name, address,
                           value, tries, expected, mask));
    endtask
