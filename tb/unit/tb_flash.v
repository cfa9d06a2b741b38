`timescale 1ns / 1ps
`default_nettype none

module tb_flash;

    parameter POLL_LIMIT = 4000000;

    reg clk = 1'b0;
    always #20 clk = !clk;                      // ctrl clock, 25 MHz

    localparam CLOCK_PERIOD = 40;              // ns

    // REGISTER ADDRESSES AND CODES
    localparam [31:0] REBOOT         = 32'h0006;
    localparam [31:0] FLASH_ADDRESS  = 32'h0060;
    localparam [31:0] FLASH_COMMAND  = 32'h0061;
    localparam [31:0] FLASH_STATUS   = 32'h0062;
    localparam [31:0] FLASH_PAGE     = 32'h0100;

    localparam [31:0] REBOOT_MAGIC   = 32'h52454254;

    localparam [3:0] OK       = 4'd0;
    localparam [3:0] BUSY     = 4'd7;
    localparam [3:0] RANGE    = 4'd8;

    localparam [2:0] READ_PAGE     = 3'd1;
    localparam [2:0] PROGRAM_PAGE  = 3'd2;
    localparam [2:0] ERASE_SECTOR  = 3'd3;
    localparam [2:0] READ_ID       = 3'd4;

    // CONTROLLER
    reg         rst = 1'b1;
    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [2:0]  reg_select = 3'd0;
    reg  [5:0]  reg_page_word = 6'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_done;
    wire [3:0]  reg_status;
    wire [31:0] reg_rdata;
    wire        reboot_n, flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, flash_sck;

    flash_ctrl #(
        .POLL_LIMIT (POLL_LIMIT)
    ) dut (
        .clk (clk), .rst (rst),
        .reg_valid (reg_valid), .reg_write (reg_write), .reg_select (reg_select),
        .reg_page_word (reg_page_word), .reg_wdata (reg_wdata), .reg_done (reg_done),
        .reg_status (reg_status), .reg_rdata (reg_rdata),
        .reboot_n (reboot_n), .flash_cs_n (flash_cs_n), .flash_mosi (flash_mosi), .flash_miso (flash_miso),
        .flash_wp_n (flash_wp_n), .flash_hold_n (flash_hold_n), .flash_sck (flash_sck)
    );

    // FLASH
    // The flash clock is taken from the USRMCLK model. The testbench can
    // take the pins over to send commands that the controller never sends.
    reg  direct = 1'b0;
    reg  direct_sck = 1'b0, direct_cs_n = 1'b1, direct_mosi = 1'b0;

    wire sck_pin  = direct ? direct_sck : dut.clock_pin.mclk;
    wire cs_pin   = direct ? direct_cs_n : flash_cs_n;
    wire mosi_pin = direct ? direct_mosi : flash_mosi;

    pullup (flash_miso);

    spi_flash flash (
        .sck (sck_pin), .cs_n (cs_pin), .mosi (mosi_pin), .miso (flash_miso),
        .wp_n (flash_wp_n), .hold_n (flash_hold_n)
    );

    `include "tb_report.vh"

    task check(input ok, input [8*80-1:0] what);
        begin
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL %0s: %0s at %0d ns", group_name[group_now], what, $time);
        end
    endtask

    // REGISTER BUS
    // Accesses follow the register map: no read of a write-only register
    // and no write of a read-only one, as the register bus never sends them.
    // Inputs change and outputs are read on the falling edge, so no
    // simulator can order them against the controller's own clock edge.
    reg [3:0]  last_status;
    reg [31:0] last_rdata;
    integer    wait_cycles;

    task access(input write, input [31:0] address, input [31:0] wdata);
        begin
            if (address == FLASH_STATUS && write || (address == FLASH_COMMAND || address == REBOOT) && !write) begin
                $display("testbench error: access to %h against the register map", address);
                $finish;
            end
            reg_valid     = 1'b1;
            reg_write     = write;
            reg_wdata     = wdata;
            reg_page_word = address[5:0];
            reg_select    = address == FLASH_ADDRESS ? 3'd0 : address == FLASH_COMMAND ? 3'd1 :
                            address == FLASH_STATUS ? 3'd2 : address == REBOOT ? 3'd3 : 3'd4;
            @(negedge clk);
            reg_valid   = 1'b0;
            wait_cycles = 0;
            while (!reg_done && wait_cycles < 20) begin
                wait_cycles = wait_cycles + 1;
                @(negedge clk);
            end
            check(reg_done, "register access answered");
            last_status = reg_status;
            last_rdata  = reg_rdata;

            // The register bus leaves at least three cycles between a
            // response and the next request, and the busy bit rises only in
            // the second cycle after an accepted command.
            repeat (2) @(negedge clk);
        end
    endtask

    task write_register(input [31:0] address, input [31:0] value, input [3:0] expected);
        begin
            access(1'b1, address, value);
            check(last_status == expected, "write status");
        end
    endtask

    task read_register(input [31:0] address);
        begin
            access(1'b0, address, 32'd0);
            check(last_status == OK, "read status");
        end
    endtask

    // Polls FLASH_STATUS until the busy bit clears and leaves the last status
    // word in last_rdata.
    task wait_idle;
        integer polls;
        begin
            polls = 0;
            read_register(FLASH_STATUS);
            while (last_rdata[0] && polls < 100000) begin
                polls = polls + 1;
                read_register(FLASH_STATUS);
            end
            check(!last_rdata[0], "command finished");
        end
    endtask

    task command(input [2:0] code, input [23:0] address, input [3:0] expected);
        begin
            write_register(FLASH_ADDRESS, {8'd0, address}, OK);
            write_register(FLASH_COMMAND, {29'd0, code}, expected);
            if (expected == OK) begin
                wait_idle;
                check(last_rdata == 32'd0, "status after the command");
            end
        end
    endtask

    // PAGE CONTENTS
    function [31:0] pattern_word(input [23:0] seed, input integer word);
        pattern_word = {seed[7:0] ^ word[7:0], 8'hA5 ^ word[7:0], seed[15:8], 8'h0F + word[7:0]};
    endfunction

    task fill_page(input [23:0] seed);
        integer word;
        for (word = 0; word < 64; word = word + 1)
            write_register(FLASH_PAGE + word, pattern_word(seed, word), OK);
    endtask

    function [31:0] flash_word(input [23:0] address);
        flash_word = {flash.read_byte(address), flash.read_byte(address + 24'd1),
                      flash.read_byte(address + 24'd2), flash.read_byte(address + 24'd3)};
    endfunction

    // Page buffer against the flash from address on
    task check_page_buffer(input [23:0] address, input [8*80-1:0] what);
        integer word, wrong;
        begin
            wrong = 0;
            for (word = 0; word < 64; word = word + 1) begin
                read_register(FLASH_PAGE + word);
                if (last_rdata != flash_word(address + 4 * word))
                    wrong = wrong + 1;
            end
            check(wrong == 0, what);
        end
    endtask

    // Flash page against the seed written into the buffer
    task check_programmed(input [23:0] page, input [23:0] seed, input [8*80-1:0] what);
        integer word, wrong;
        begin
            wrong = 0;
            for (word = 0; word < 64; word = word + 1)
                if (flash_word(page + 4 * word) != pattern_word(seed, word))
                    wrong = wrong + 1;
            check(wrong == 0, what);
        end
    endtask

    function sector_is(input [7:0] sector, input erased);
        integer offset;
        reg same;
        begin
            same = 1'b1;
            for (offset = 0; offset < 65536; offset = offset + 1)
                if (flash.read_byte({sector, offset[15:0]}) !=
                    (erased ? 8'hFF : flash.initial_byte({sector, offset[15:0]})))
                    same = 1'b0;
            sector_is = same;
        end
    endfunction

    function range_untouched(input [7:0] first, input [7:0] last);
        integer sector;
        reg clean;
        begin
            clean = 1'b1;
            for (sector = first; sector <= last; sector = sector + 1)
                if (flash.touched(sector[7:0]))
                    clean = 1'b0;
            range_untouched = clean;
        end
    endfunction

    task wait_flash_ready;
        begin
            while (flash.wip)
                @(negedge clk);
            @(negedge clk);
        end
    endtask

    // RESET
    task reset_pulse(input integer cycles);
        begin
            rst = 1'b1;
            repeat (cycles) @(negedge clk);
            rst = 1'b0;
        end
    endtask

    // DIRECT SPI
    task direct_byte(input [7:0] value);
        integer bit_number;
        for (bit_number = 7; bit_number >= 0; bit_number = bit_number - 1) begin
            direct_mosi = value[bit_number];
            #80 direct_sck = 1'b1;
            #80 direct_sck = 1'b0;
        end
    endtask

    task direct_begin;
        begin
            direct      = 1'b1;
            direct_cs_n = 1'b0;
            #80;
        end
    endtask

    task direct_end;
        begin
            #80 direct_cs_n = 1'b1;
            #80;
        end
    endtask

    task direct_header(input [7:0] opcode, input [23:0] address);
        begin
            direct_byte(opcode);
            direct_byte(address[23:16]);
            direct_byte(address[15:8]);
            direct_byte(address[7:0]);
        end
    endtask

    task direct_write_enable;
        begin
            direct_begin;
            direct_byte(8'h06);
            direct_end;
        end
    endtask

    // SCENARIOS
    reg [8*32-1:0] scenario;
    integer        sent_before, errors_before, programs_before, erases_before, cycle, word, point, wrong;
    reg [23:0]     address;
    reg [3:0]      status;
    reg            all_match;

    // Addresses on both sides of every boundary of the protected ranges
    reg [23:0]     edge_address [0:8];
    reg            edge_refused [0:8];

    initial begin
        edge_address[0] = 24'h3FFFFF; edge_refused[0] = 1'b0;
        edge_address[1] = 24'h400000; edge_refused[1] = 1'b1;
        edge_address[2] = 24'h5A5A5A; edge_refused[2] = 1'b1;
        edge_address[3] = 24'h7FFFFF; edge_refused[3] = 1'b1;
        edge_address[4] = 24'h800000; edge_refused[4] = 1'b0;
        edge_address[5] = 24'hFEFFFF; edge_refused[5] = 1'b0;
        edge_address[6] = 24'hFF0000; edge_refused[6] = 1'b1;
        edge_address[7] = 24'hFF8001; edge_refused[7] = 1'b1;
        edge_address[8] = 24'hFFFFFF; edge_refused[8] = 1'b1;
    end

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "access";

        repeat (4) @(negedge clk);
        rst = 1'b0;
        wait_idle;

        // PAGE ACCESS
        if (scenario == "access") begin
            open_group("identification");
            sent_before = flash.transactions;
            command(READ_ID, 24'd0, OK);
            read_register(FLASH_PAGE);
            check(last_rdata == {8'd0, flash.IDENTIFICATION}, "identification in page word 0");
            check(flash.transactions == sent_before + 1, "identification is one transaction");

            open_group("page_read");
            command(READ_PAGE, 24'h000000, OK);
            check_page_buffer(24'h000000, "page at 000000");
            command(READ_PAGE, 24'h0ABC81, OK);
            check_page_buffer(24'h0ABC81, "256 bytes from 0ABC81, across the page end");
            command(READ_PAGE, 24'h400000, OK);
            check_page_buffer(24'h400000, "read in the golden image");
            command(READ_PAGE, 24'hFFFF00, OK);
            check_page_buffer(24'hFFFF00, "read in the jump sector");

            open_group("sector_erase");
            erases_before = flash.sector_erases;
            command(ERASE_SECTOR, 24'h01ABCD, OK);
            check(flash.sector_erases == erases_before + 1, "one erase reached the flash");
            check(flash.last_erase == 24'h010000, "sector of the address erased");
            check(sector_is(8'h01, 1'b1), "sector 01 all ones");
            check(sector_is(8'h00, 1'b0) && sector_is(8'h02, 1'b0), "neighbouring sectors unchanged");
            command(READ_PAGE, 24'h01FF00, OK);
            check_page_buffer(24'h01FF00, "erased page read back");
            read_register(FLASH_PAGE + 63);
            check(last_rdata == 32'hFFFFFFFF, "erased word read back");

            open_group("page_program");
            fill_page(24'h1234);
            all_match = 1'b1;
            for (word = 0; word < 64; word = word + 1) begin
                read_register(FLASH_PAGE + word);
                all_match = all_match && last_rdata == pattern_word(24'h1234, word);
            end
            check(all_match, "page buffer holds what was written");
            programs_before = flash.page_programs;
            command(PROGRAM_PAGE, 24'h010200, OK);
            check(flash.page_programs == programs_before + 1, "one program reached the flash");
            check_programmed(24'h010200, 24'h1234, "page 010200 holds the buffer, big-endian");
            check(flash.read_byte(24'h0101FF) == 8'hFF && flash.read_byte(24'h010300) == 8'hFF,
                  "bytes beside the page still erased");
            fill_page(24'h0000);
            command(READ_PAGE, 24'h010200, OK);
            all_match = 1'b1;
            for (word = 0; word < 64; word = word + 1) begin
                read_register(FLASH_PAGE + word);
                all_match = all_match && last_rdata == pattern_word(24'h1234, word);
            end
            check(all_match, "programmed page read back");

            // A program address inside a page programs that whole page.
            fill_page(24'h5678);
            command(PROGRAM_PAGE, 24'h010345, OK);
            check(flash.last_program == 24'h010300, "program of 010345 starts at 010300");
            check_programmed(24'h010300, 24'h5678, "page 010300 holds the buffer");
            check(flash.errors == 0, "no command refused by the flash");
        end

        // ADDRESS RANGES
        if (scenario == "ranges") begin
            open_group("protected_ranges");
            fill_page(24'h0000);
            for (point = 0; point < 9; point = point + 1)
                if (edge_refused[point]) begin
                    sent_before = flash.transactions;
                    write_register(FLASH_ADDRESS, {8'd0, edge_address[point]}, OK);
                    write_register(FLASH_COMMAND, PROGRAM_PAGE, RANGE);
                    read_register(FLASH_STATUS);
                    check(last_rdata == 32'd2, "refused bit set after a refused program");
                    write_register(FLASH_COMMAND, ERASE_SECTOR, RANGE);
                    read_register(FLASH_STATUS);
                    check(last_rdata == 32'd2, "refused bit set after a refused erase");
                    repeat (20) @(negedge clk);
                    check(flash.transactions == sent_before, "nothing sent to the flash");
                end
            check(range_untouched(8'h40, 8'h7F), "golden sectors never written");
            check(range_untouched(8'hFF, 8'hFF), "jump sector never written");
            check(sector_is(8'h40, 1'b0) && sector_is(8'h7F, 1'b0) && sector_is(8'hFF, 1'b0),
                  "edge sectors of the protected ranges hold their contents");

            open_group("allowed_edges");
            for (point = 0; point < 9; point = point + 1)
                if (!edge_refused[point]) begin
                    address = edge_address[point];
                    command(ERASE_SECTOR, address, OK);
                    check(flash.last_erase == {address[23:16], 16'd0}, "erase at the range edge");
                    check(sector_is(address[23:16], 1'b1), "edge sector erased");
                    fill_page(address);
                    command(PROGRAM_PAGE, address, OK);
                    check(flash.last_program == {address[23:8], 8'd0}, "program at the range edge");
                    check_programmed({address[23:8], 8'd0}, address, "edge page programmed");
                    command(READ_PAGE, {address[23:8], 8'd0}, OK);
                    check_page_buffer({address[23:8], 8'd0}, "edge page read back");
                end
            read_register(FLASH_STATUS);
            check(last_rdata == 32'd0, "an accepted command clears the refused bit");
            check(range_untouched(8'h40, 8'h7F) && range_untouched(8'hFF, 8'hFF),
                  "protected sectors still never written");
            check(sector_is(8'h40, 1'b0) && sector_is(8'h7F, 1'b0) && sector_is(8'hFF, 1'b0),
                  "protected edge sectors hold their contents");

            open_group("bad_command_code");
            sent_before = flash.transactions;
            write_register(FLASH_COMMAND, 32'd0, RANGE);
            write_register(FLASH_COMMAND, 32'd5, RANGE);
            write_register(FLASH_COMMAND, 32'h00000102, RANGE);
            repeat (20) @(negedge clk);
            check(flash.transactions == sent_before, "no code outside 1 to 4 starts a command");
            check(flash.errors == 0, "no command refused by the flash");
        end

        // BUSY AND REBOOT
        if (scenario == "reboot") begin
            open_group("busy");
            fill_page(24'h0BAD);
            command(ERASE_SECTOR, 24'h020000, OK);
            write_register(FLASH_ADDRESS, 24'h030000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            erases_before = flash.sector_erases;
            sent_before        = flash.transactions;
            write_register(FLASH_ADDRESS, 24'h040000, OK);
            write_register(FLASH_COMMAND, READ_PAGE, BUSY);
            write_register(FLASH_PAGE + 5, 32'h0, BUSY);
            access(1'b0, FLASH_PAGE + 5, 32'd0);
            check(last_status == BUSY, "page buffer read while busy refused");
            write_register(REBOOT, REBOOT_MAGIC, BUSY);
            read_register(FLASH_STATUS);
            check(last_rdata == 32'd3, "busy and refused while the erase runs");
            wait_idle;
            check(flash.sector_erases == erases_before + 1 && flash.last_erase == 24'h030000,
                  "the running erase keeps its own address");
            check(last_rdata == 32'd2, "refused bit kept until the next command");
            read_register(FLASH_PAGE + 5);
            check(last_rdata == pattern_word(24'h0BAD, 5), "page buffer unchanged by refused writes");
            check(reboot_n, "no reboot after a refused reboot");

            open_group("reboot");
            write_register(REBOOT, 32'h52454255, RANGE);
            write_register(REBOOT, REBOOT_MAGIC, OK);

            // A ctrl reset in the delay leaves the reboot pending.
            reset_pulse(2);
            wait_idle;
            sent_before = flash.transactions;
            write_register(FLASH_ADDRESS, 24'h050000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, BUSY);
            write_register(FLASH_COMMAND, READ_PAGE, BUSY);
            cycle = 0;
            while (reboot_n && cycle < 60000) begin
                @(negedge clk);
                cycle = cycle + 1;
            end
            check(!reboot_n, "reboot_n falls after an accepted reboot");
            check(cycle > 2, "reboot_n falls after the response");
            cycle = 0;
            while (!reboot_n && cycle < 60000) begin
                @(negedge clk);
                cycle = cycle + 1;
            end
            check(cycle * CLOCK_PERIOD >= 1000000 && cycle * CLOCK_PERIOD <= 1000000 + CLOCK_PERIOD, "reboot_n low for 1 ms");
            write_register(FLASH_COMMAND, READ_PAGE, BUSY);
            repeat (20) @(negedge clk);
            check(flash.transactions == sent_before, "no flash command after an accepted reboot");
            check(flash.errors == 0, "no command refused by the flash");
        end

        // RESET IN AN OPERATION
        if (scenario == "reset") begin
            open_group("first_cycle_after_reset");
            write_register(FLASH_ADDRESS, 24'h123456, OK);
            write_register(FLASH_COMMAND, 32'd0, RANGE);
            reset_pulse(3);
            read_register(FLASH_STATUS);
            check(last_rdata[2:1] == 2'd0, "refused and error bits clear after reset");
            wait_idle;
            check(last_rdata == 32'd0, "status clear once the flash is seen idle");
            read_register(FLASH_ADDRESS);
            check(last_rdata == 32'd0, "address cleared by reset");

            open_group("reset_in_program");
            command(ERASE_SECTOR, 24'h030000, OK);
            fill_page(24'h3333);
            sent_before = flash.transactions;
            write_register(FLASH_ADDRESS, 24'h030100, OK);
            write_register(FLASH_COMMAND, PROGRAM_PAGE, OK);
            while (flash.transactions < sent_before + 3 || flash.byte_count < 40)
                @(negedge clk);
            errors_before = flash.errors;
            rst = 1'b1;
            @(negedge clk);
            check(flash_cs_n && !flash_sck, "chip select released at once by reset");
            @(negedge clk);
            rst = 1'b0;
            wait_idle;
            check(last_rdata == 32'd0, "status clear after a reset in a program");
            check(!flash.wip, "flash idle when the status clears");
            command(READ_PAGE, 24'h030100, OK);
            check_page_buffer(24'h030100, "page read back after the reset agrees with the flash");
            wrong = 0;
            for (word = 0; word < 64; word = word + 1)
                if (flash_word(24'h030100 + 4 * word) != pattern_word(24'h3333, word) &&
                    flash_word(24'h030100 + 4 * word) != 32'hFFFFFFFF)
                    wrong = wrong + 1;
            check(wrong == 0, "page holds only buffer words or erased words");

            open_group("reset_in_erase");
            write_register(FLASH_ADDRESS, 24'h060000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            while (!flash.wip)
                @(negedge clk);
            repeat (200) @(negedge clk);
            reset_pulse(2);
            read_register(FLASH_STATUS);
            check(last_rdata == 32'd1, "busy after a reset in an erase");
            write_register(FLASH_COMMAND, READ_PAGE, BUSY);
            wait_idle;
            check(last_rdata == 32'd2, "clear once the erase ends, with the refused command marked");
            check(!flash.wip, "flash idle when the status clears");
            check(sector_is(8'h06, 1'b1), "erase completed by the flash");
            command(READ_PAGE, 24'h06FF00, OK);
            check_page_buffer(24'h06FF00, "erased page read back after the reset");

            open_group("reset_in_read");
            sent_before = flash.transactions;
            write_register(FLASH_ADDRESS, 24'h0A0000, OK);
            write_register(FLASH_COMMAND, READ_PAGE, OK);
            while (flash.transactions < sent_before + 1 || flash.byte_count < 100)
                @(negedge clk);
            reset_pulse(1);
            wait_idle;
            check(last_rdata == 32'd0, "status clear after a reset in a read");
            command(READ_PAGE, 24'h0A0000, OK);
            check_page_buffer(24'h0A0000, "page read after the reset");
            check(reboot_n, "no reboot from a reset");
        end

        // COMMAND WHILE THE FLASH IS STILL BUSY
        // A reset leaves the flash busy with its erase. A command accepted in
        // the first cycle after the reset must either be refused or give the
        // right result, because the host trusts a clean status.
        if (scenario == "reset_busy") begin
            open_group("read_after_reset_in_erase");
            write_register(FLASH_ADDRESS, 24'h070000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            while (!flash.wip)
                @(negedge clk);
            reset_pulse(1);
            write_register(FLASH_ADDRESS, 24'h080000, OK);
            access(1'b1, FLASH_COMMAND, READ_PAGE);
            status = last_status;
            if (status == OK) begin
                wait_idle;
                if (last_rdata == 32'd0) begin
                    check(flash.wip == 1'b0 || sector_is(8'h08, 1'b0), "read finished");
                    check_page_buffer(24'h080000, "page read while the flash was busy");
                end else begin
                    check(last_rdata[2], "error reported");
                end
            end else begin
                check(status == BUSY, "refused with BUSY");
            end
            wait_flash_ready;

            open_group("program_after_reset_in_erase");
            wait_idle;
            fill_page(24'h0909);
            write_register(FLASH_ADDRESS, 24'h090000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            while (!flash.wip)
                @(negedge clk);
            reset_pulse(1);
            programs_before = flash.page_programs;
            write_register(FLASH_ADDRESS, 24'h090000, OK);
            access(1'b1, FLASH_COMMAND, PROGRAM_PAGE);
            status = last_status;
            if (status == OK) begin
                wait_idle;
                wait_flash_ready;
                if (last_rdata == 32'd0)
                    check_programmed(24'h090000, 24'h0909, "page programmed after a clean status");
                else
                    check(last_rdata[2], "error reported");
            end else begin
                check(status == BUSY, "refused with BUSY");
            end
            wait_flash_ready;
        end

        // FLASH ERRORS
        if (scenario == "flash_error") begin
            open_group("write_enable_not_latched");
            flash.locked = 1'b1;
            programs_before = flash.page_programs;
            erases_before   = flash.sector_erases;
            write_register(FLASH_ADDRESS, 24'h0B0000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            wait_idle;
            check(last_rdata == 32'd4, "flash error bit set");
            write_register(FLASH_COMMAND, PROGRAM_PAGE, OK);
            wait_idle;
            check(last_rdata == 32'd4, "flash error bit set by the program");
            check(flash.sector_erases == erases_before && flash.page_programs == programs_before,
                  "nothing written");
            check(!flash.touched(8'h0B), "sector unchanged");
            flash.locked = 1'b0;
            command(ERASE_SECTOR, 24'h0B0000, OK);
            check(sector_is(8'h0B, 1'b1), "erase after the part is unlocked");
            check(flash.errors == 0, "no command refused by the flash");
        end

        if (scenario == "poll_limit") begin
            open_group("poll_limit");
            write_register(FLASH_ADDRESS, 24'h0C0000, OK);
            write_register(FLASH_COMMAND, ERASE_SECTOR, OK);
            wait_idle;
            check(last_rdata == 32'd4, "flash error after the poll limit");
            check(flash.wip, "flash still busy when the error is given");
            wait_flash_ready;
            check(sector_is(8'h0C, 1'b1), "erase completed by the flash");
            check(flash.errors == 0, "no command refused by the flash");
        end

        // MODEL REFUSALS
        // Commands the controller never sends, made on the pins directly,
        // each of which the model must count as an error.
        if (scenario == "model") begin
            open_group("model_refusals");
            rst = 1'b1;
            @(negedge clk);
            direct_write_enable;
            direct_begin;
            direct_header(8'hD8, 24'h0D0000);
            direct_end;
            #(flash.ERASE_TIME + 1000);
            check(flash.errors == 0 && sector_is(8'h0D, 1'b1), "erase on the pins accepted");

            errors_before = flash.errors;
            direct_begin;
            direct_header(8'h02, 24'h0D0000);
            direct_byte(8'h00);
            direct_end;
            #(flash.PROGRAM_TIME + 1000);
            check(flash.errors == errors_before + 1 && flash.read_byte(24'h0D0000) == 8'hFF,
                  "program without write enable refused");

            errors_before = flash.errors;
            direct_write_enable;
            direct_begin;
            direct_header(8'h02, 24'h0D00FE);
            direct_byte(8'h11);
            direct_byte(8'h22);
            direct_byte(8'h33);
            direct_end;
            #(flash.PROGRAM_TIME + 1000);
            check(flash.errors == errors_before + 1, "program across a page end flagged");
            check(flash.read_byte(24'h0D00FE) == 8'h11 && flash.read_byte(24'h0D0000) == 8'h33 &&
                  flash.read_byte(24'h0D0100) == 8'hFF, "program wraps inside the page");

            errors_before = flash.errors;
            direct_write_enable;
            direct_begin;
            direct_header(8'h02, 24'h0D0000);
            direct_byte(8'h3C);
            direct_end;
            #(flash.PROGRAM_TIME + 1000);
            check(flash.errors == errors_before + 1 && flash.read_byte(24'h0D0000) == 8'h30,
                  "program of bits that are not erased flagged");

            errors_before = flash.errors;
            direct_write_enable;
            direct_begin;
            direct_header(8'hD8, 24'h0E0000);
            direct_end;
            direct_begin;
            direct_byte(8'h03);
            direct_end;
            check(flash.errors == errors_before + 1, "command while busy flagged");
            #(flash.ERASE_TIME + 1000);

            errors_before = flash.errors;
            direct_write_enable;
            direct_begin;
            direct_header(8'hD8, 24'h0F0000);
            direct_mosi = 1'b0;
            #80 direct_sck = 1'b1;
            #80 direct_sck = 1'b0;
            direct_end;
            #(flash.ERASE_TIME + 1000);
            check(flash.errors == errors_before + 1 && !flash.touched(8'h0F),
                  "erase ended inside a byte ignored");

            errors_before = flash.errors;
            direct_sck = 1'b1;
            direct_begin;
            direct_sck = 1'b0;
            direct_end;
            check(flash.errors == errors_before + 1, "chip select falling with SCK high flagged");
            direct = 1'b0;
        end

        report_and_finish;
    end

    // Time-out far beyond the longest scenario
    initial begin
        #200000000;
        $display("FAIL time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule

`default_nettype wire
