// Behavioural model of the 128 Mbit SPI NOR configuration flash, 64 KiB sectors and 256-byte pages.
`timescale 1ns / 1ps
`default_nettype none

module spi_flash #(
    parameter PROGRAM_TIME   = 20000,           // ns busy after a page program
    parameter ERASE_TIME     = 100000,          // ns busy after a sector erase
    parameter OUTPUT_DELAY   = 8,               // ns from falling SCK to valid MISO
    parameter SLOTS          = 24,              // sectors that can be changed in one run
    parameter [23:0] IDENTIFICATION = 24'h5A6018,
    parameter CONTENT        = ""               // file of preset bytes, none if empty
) (
    input  wire sck,
    input  wire cs_n,
    input  wire mosi,
    output wire miso,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire wp_n,                           // guards only the status register, never written here
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire hold_n
);

    localparam [7:0] WRITE_ENABLE  = 8'h06;
    localparam [7:0] WRITE_DISABLE = 8'h04;
    localparam [7:0] READ_STATUS   = 8'h05;
    localparam [7:0] READ          = 8'h03;
    localparam [7:0] PAGE_PROGRAM  = 8'h02;
    localparam [7:0] SECTOR_ERASE  = 8'hD8;
    localparam [7:0] READ_ID       = 8'h9F;

    // TESTBENCH VIEW
    // Every command that a real part refuses, or would carry out other than
    // the controller intends, counts in errors. The counters and the last
    // addresses let a testbench see what reached the array.
    integer     errors;
    integer     transactions;                   // chip-select falls
    integer     page_programs;
    integer     sector_erases;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [23:0]  last_program;                   // first byte of the last page program, for testbenches
    reg [23:0]  last_erase;                     // for testbenches
    /* verilator lint_on UNUSEDSIGNAL */
    reg         locked;                         // set by a testbench: write enable is never latched
    reg         wel;
    reg         wip;
    integer     byte_count;                     // whole bytes of the current transaction

    task refuse(input [8*48-1:0] reason);
        begin
            errors = errors + 1;
            $display("flash model: %0s at %0d ns", reason, $time);
        end
    endtask

    // SPARSE ARRAY
    // A sector holds its initial pattern until the first program or erase
    // reaches it, when it gets a slot of its own. Few bytes of the pattern
    // are FF, so an erase or a program of a sector always shows.
    reg [7:0]   store [0:SLOTS*65536-1];
    integer     slot_of [0:255];
    integer     slots_used;
    integer     sector;

    initial begin : preset
        integer    handle, found, count, offset;
        reg [23:0] start;
        reg [7:0]  value;
        errors        = 0;
        transactions  = 0;
        page_programs = 0;
        sector_erases = 0;
        last_program  = 24'd0;
        last_erase    = 24'd0;
        locked        = 1'b0;
        wel           = 1'b0;
        wip           = 1'b0;
        byte_count    = 0;
        slots_used    = 0;
        for (sector = 0; sector < 256; sector = sector + 1)
            slot_of[sector] = -1;

        // PRESET CONTENT
        // Each record of CONTENT is a start address and a byte count in hex,
        // then the bytes. A file that cannot be opened counts as an error.
        if (CONTENT != "") begin
            handle = $fopen(CONTENT, "r");
            if (handle == 0) begin
                refuse("content file missing");
            end else begin
                found = $fscanf(handle, " %h %h", start, count);
                while (found == 2) begin
                    for (offset = 0; offset < count; offset = offset + 1) begin
                        found = $fscanf(handle, " %h", value);
                        if (found != 1)
                            refuse("content file ends inside a record");
                        write_byte(start + offset[23:0], value);
                    end
                    found = $fscanf(handle, " %h %h", start, count);
                end
                $fclose(handle);
            end
        end
    end

    function [7:0] initial_byte(input [23:0] address);
        initial_byte = address[7:0] ^ address[15:8] ^ {address[19:16], address[23:20]} ^ 8'h3C;
    endfunction

    function [7:0] read_byte(input [23:0] address);
        if (slot_of[address[23:16]] < 0)
            read_byte = initial_byte(address);
        else
            read_byte = store[slot_of[address[23:16]] * 65536 + {16'd0, address[15:0]}];
    endfunction

    function touched(input [7:0] sector_number);
        touched = slot_of[sector_number] >= 0;
    endfunction

    task claim(input [7:0] sector_number);
        integer offset;
        begin
            if (slot_of[sector_number] < 0) begin
                if (slots_used == SLOTS) begin
                    refuse("model out of sector slots");
                end else begin
                    slot_of[sector_number] = slots_used;
                    for (offset = 0; offset < 65536; offset = offset + 1)
                        store[slots_used * 65536 + offset] = initial_byte({sector_number, offset[15:0]});
                    slots_used = slots_used + 1;
                end
            end
        end
    endtask

    task write_byte(input [23:0] address, input [7:0] value);
        begin
            claim(address[23:16]);
            if (slot_of[address[23:16]] >= 0)
                store[slot_of[address[23:16]] * 65536 + {16'd0, address[15:0]}] = value;
        end
    endtask

    // The model takes each pin edge whole and in order, so its processes
    // use blocking assignments throughout.
    /* verilator lint_off BLKSEQ */

    // SERIAL INPUT
    reg [7:0]   opcode;
    reg [7:0]   incoming;
    reg [23:0]  address;
    reg [7:0]   page_data [0:255];
    reg         page_hit [0:255];
    integer     bit_count;
    integer     data_bytes;
    integer     index;
    reg         ignored;

    // SERIAL OUTPUT
    reg [7:0]   outgoing;
    reg         driving;
    reg         out_bit;

    initial begin
        driving = 1'b0;
        out_bit = 1'b1;
    end

    assign miso = driving ? out_bit : 1'bz;

    always @(negedge sck)
        if (!cs_n && driving) begin
            out_bit  <= #(OUTPUT_DELAY) outgoing[7];
            outgoing = {outgoing[6:0], 1'b1};
        end

    task send(input [7:0] value);
        begin
            outgoing = value;
            driving  = 1'b1;
        end
    endtask

    always @(negedge cs_n) begin
        if (sck)
            refuse("chip select fell with SCK high, not mode 0");
        transactions = transactions + 1;
        bit_count    = 0;
        byte_count   = 0;
        data_bytes   = 0;
        ignored      = 1'b0;
        for (index = 0; index < 256; index = index + 1)
            page_hit[index] = 1'b0;
    end

    always @(posedge cs_n) begin
        if (sck)
            refuse("chip select rose with SCK high, not mode 0");
        driving = 1'b0;
        #(OUTPUT_DELAY) out_bit = 1'b1;
    end

    // BYTE DECODE
    task take_byte(input [7:0] value);
        begin
            if (byte_count == 0) begin
                opcode = value;
                if (wip && value != READ_STATUS) begin
                    refuse("command while busy");
                    ignored = 1'b1;
                end else begin
                    case (value)
                        READ_STATUS: send({6'd0, wel, wip});
                        READ_ID:     send(IDENTIFICATION[23:16]);
                        WRITE_ENABLE, WRITE_DISABLE, READ, PAGE_PROGRAM, SECTOR_ERASE: ;
                        default: begin
                            refuse("unknown opcode");
                            ignored = 1'b1;
                        end
                    endcase
                end
            end else if (!ignored) begin
                case (opcode)
                    READ_STATUS:
                        send({6'd0, wel, wip});

                    READ_ID:
                        send(byte_count == 1 ? IDENTIFICATION[15:8] :
                             byte_count == 2 ? IDENTIFICATION[7:0] : 8'h00);

                    READ:
                        if (byte_count <= 3) begin
                            address = {address[15:0], value};
                            if (byte_count == 3)
                                send(read_byte(address));
                        end else begin
                            address = address + 24'd1;
                            send(read_byte(address));
                        end

                    PAGE_PROGRAM:
                        if (byte_count <= 3) begin
                            address = {address[15:0], value};
                        end else begin
                            // Bytes past the page end wrap to its start, as in
                            // the part, and a later byte replaces an earlier one.
                            index            = ({24'd0, address[7:0]} + data_bytes) % 256;
                            page_data[index] = value;
                            page_hit[index]  = 1'b1;
                            data_bytes       = data_bytes + 1;
                        end

                    SECTOR_ERASE:
                        if (byte_count <= 3)
                            address = {address[15:0], value};

                    default: ;
                endcase
            end
        end
    endtask

    always @(posedge sck)
        if (!cs_n) begin
            if (!hold_n)
                refuse("clock with hold asserted");
            incoming  = {incoming[6:0], mosi};
            bit_count = bit_count + 1;
            if (bit_count == 8) begin
                bit_count = 0;
                take_byte(incoming);
                byte_count = byte_count + 1;
            end
        end

    // COMMAND EXECUTION
    // Write commands run when chip select rises after a whole byte, and a
    // part ignores them otherwise.
    event       program_begin;
    event       erase_begin;
    reg         not_erased;
    reg [15:0]  pending_page;                   // held while busy, because a status read follows
    reg [7:0]   pending_data [0:255];
    reg         pending_hit [0:255];

    always @(posedge cs_n)
        if (!ignored && byte_count > 0 && !wip) begin
            case (opcode)
                WRITE_ENABLE:
                    if (bit_count != 0 || byte_count != 1)
                        refuse("write enable not one whole byte");
                    else if (!locked)
                        wel = 1'b1;

                WRITE_DISABLE:
                    wel = 1'b0;

                PAGE_PROGRAM:
                    if (bit_count != 0 || byte_count < 5) begin
                        refuse("program not ended on a data byte");
                    end else if (!wel) begin
                        refuse("program without write enable");
                    end else begin
                        if ({24'd0, address[7:0]} + data_bytes > 256)
                            refuse("program across a page end");
                        not_erased = 1'b0;
                        for (index = 0; index < 256; index = index + 1)
                            if (page_hit[index] && (page_data[index] & ~read_byte({address[23:8], index[7:0]})) != 8'd0)
                                not_erased = 1'b1;
                        if (not_erased)
                            refuse("program of bits that are not erased");
                        pending_page = address[23:8];
                        for (index = 0; index < 256; index = index + 1) begin
                            pending_data[index] = page_data[index];
                            pending_hit[index]  = page_hit[index];
                        end
                        wip = 1'b1;
                        -> program_begin;
                    end

                SECTOR_ERASE:
                    if (bit_count != 0 || byte_count != 4) begin
                        refuse("erase not four whole bytes");
                    end else if (!wel) begin
                        refuse("erase without write enable");
                    end else begin
                        pending_page = address[23:8];
                        wip          = 1'b1;
                        -> erase_begin;
                    end

                default: ;
            endcase
        end

    // Programming only clears bits, so the array takes the AND of old and new.
    always @(program_begin) begin : page_commit
        integer offset;
        #(PROGRAM_TIME);
        for (offset = 0; offset < 256; offset = offset + 1)
            if (pending_hit[offset])
                write_byte({pending_page, offset[7:0]},
                           read_byte({pending_page, offset[7:0]}) & pending_data[offset]);
        last_program  = {pending_page, 8'd0};
        page_programs = page_programs + 1;
        wel           = 1'b0;
        wip           = 1'b0;
    end

    always @(erase_begin) begin : sector_commit
        integer offset;
        #(ERASE_TIME);
        for (offset = 0; offset < 65536; offset = offset + 1)
            write_byte({pending_page[15:8], offset[15:0]}, 8'hFF);
        last_erase    = {pending_page[15:8], 16'd0};
        sector_erases = sector_erases + 1;
        wel           = 1'b0;
        wip           = 1'b0;
    end

    /* verilator lint_on BLKSEQ */

endmodule

`default_nettype wire
