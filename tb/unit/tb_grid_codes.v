`timescale 1ns / 1ps
`default_nettype none

module tb_grid_codes;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg        rst = 1'b1;
    reg        active_bank = 1'b0;
    reg        weights_armed = 1'b0;
    reg        grid_hold = 1'b0;
    reg        grid_hold_rise = 1'b0;
    reg        code_req = 1'b0;
    reg        code_write = 1'b0;
    reg        code_field = 1'b0;
    reg        code_both = 1'b0;
    reg        code_pol = 1'b0;
    reg        code_active = 1'b0;
    reg [7:0]  code_slot = 8'd0;
    reg [7:0]  code_wdata = 8'd0;
    reg        code_range_ok = 1'b0;
    reg        requant_rd_en = 1'b0;
    reg        requant_rd_bank = 1'b0;
    reg [7:0]  requant_rd_slot = 8'd0;
    reg        requant_rd_pol = 1'b0;

    // DUT OUTPUTS
    wire       code_done;
    wire [3:0] code_status;
    wire [7:0] code_rdata;
    wire [3:0] requant_exponent;
    wire [7:0] requant_mantissa;

    grid_codes dut (
        .clk (clk), .rst (rst),
        .active_bank (active_bank), .weights_armed (weights_armed), .grid_hold (grid_hold),
        .grid_hold_rise (grid_hold_rise),
        .code_req (code_req), .code_write (code_write), .code_field (code_field), .code_both (code_both),
        .code_pol (code_pol), .code_active (code_active), .code_slot (code_slot), .code_wdata (code_wdata),
        .code_range_ok (code_range_ok), .code_done (code_done), .code_status (code_status),
        .code_rdata (code_rdata),
        .requant_rd_en (requant_rd_en), .requant_rd_bank (requant_rd_bank), .requant_rd_slot (requant_rd_slot),
        .requant_rd_pol (requant_rd_pol), .requant_exponent (requant_exponent),
        .requant_mantissa (requant_mantissa)
    );

    `include "tb_report.vh"

    localparam [3:0] OK    = 4'd0;
    localparam [3:0] ARMED = 4'd5;
    localparam [3:0] RANGE = 4'd8;
    localparam [3:0] HELD  = 4'd11;

    localparam WRITE_DONE_LIMIT = 16;   // cycles from the request to code_done
    localparam READ_DONE_LIMIT  = 8;    // cycles from the first free read port cycle to code_done
    localparam READ_WAIT_LIMIT  = 40;   // the random port traffic has a gap every 20 cycles
    localparam QUIET            = 4;    // cycles around a write in which a read of its word is not judged

    integer cycle = 0;
    integer seed = 17;                  // scenario
    integer port_seed = 29;             // requantizer port

    always @(posedge clk)
        cycle <= cycle + 1;

    // EXPECTED CONTENTS
    // Index {bank, pol, slot}. The mantissa is kept as U, 128 to 255.
    reg [3:0] shadow_exponent [0:1023];
    reg [7:0] shadow_mantissa [0:1023];
    integer   written_at [0:1023];      // verdict cycle of the latest accepted write to the word
    integer   w;

    initial
        for (w = 0; w < 1024; w = w + 1) begin
            shadow_exponent[w] = 4'd0;
            shadow_mantissa[w] = 8'd128;
            written_at[w]      = -100;
        end

    function integer word_index(input bank, input pol, input [7:0] slot);
        word_index = {bank, pol, slot};
    endfunction

    // REQUANTIZER PORT
    // The port is driven on the falling edge and judged three rising edges
    // later. A read of a word within QUIET cycles of its write is not judged,
    // because the order there belongs to the frame decision, not to this unit.
    // Modes: 0 idle, 1 random words with gaps, 2 sweep of every word, 3 one
    // word, 4 random words without a gap
    integer    stream_mode = 0;
    integer    stream_group = 0;
    integer    sweep = 0;
    reg        fixed_bank = 1'b0;
    reg [7:0]  fixed_slot = 8'd0;
    reg        fixed_pol = 1'b0;
    integer    stream_checked = 0;
    integer    run_length = 0;

    reg        flight_valid [0:2];
    integer    flight_written [0:2];
    reg [3:0]  flight_exponent [0:2];
    reg [7:0]  flight_mantissa [0:2];
    integer    flight_index [0:2];
    integer    flight_cycle [0:2];
    integer    flight_group [0:2];

    initial begin
        flight_valid[0] = 1'b0;
        flight_valid[1] = 1'b0;
        flight_valid[2] = 1'b0;
    end

    task stream_check;
        reg ok;
        integer index;
        begin
            index = flight_index[2];
            if (flight_valid[2] && flight_written[2] <= flight_cycle[2] - QUIET &&
                (written_at[index] == flight_written[2] || written_at[index] >= flight_cycle[2] + 2)) begin
                ok = requant_exponent === flight_exponent[2] && requant_mantissa === flight_mantissa[2];
                count_check(flight_group[2], ok);
                stream_checked = stream_checked + 1;
                if (!ok && show_failure(flight_group[2]))
                    $display("FAIL requant read bank %0d pol %0d slot %0d at cycle %0d: e %0d U %0d, expected e %0d U %0d",
                             index[9], index[8], index[7:0], flight_cycle[2], requant_exponent, requant_mantissa,
                             flight_exponent[2], flight_mantissa[2]);
            end
        end
    endtask

    // The driver runs 1 ns after the falling edge, so that a mode set on
    // that edge by the scenario takes effect in the same cycle.
    reg rd_enable;

    always @(negedge clk) begin
        #1;
        stream_check;
        flight_valid[2]    = flight_valid[1];
        flight_exponent[2] = flight_exponent[1];
        flight_mantissa[2] = flight_mantissa[1];
        flight_index[2]    = flight_index[1];
        flight_written[2]  = flight_written[1];
        flight_cycle[2]    = flight_cycle[1];
        flight_group[2]    = flight_group[1];
        flight_valid[1]    = flight_valid[0];
        flight_exponent[1] = flight_exponent[0];
        flight_mantissa[1] = flight_mantissa[0];
        flight_index[1]    = flight_index[0];
        flight_written[1]  = flight_written[0];
        flight_cycle[1]    = flight_cycle[0];
        flight_group[1]    = flight_group[0];

        rd_enable = stream_mode != 0;
        if (stream_mode == 1) begin
            rd_enable  = run_length < 20 && {$random(port_seed)} % 6 != 0;
            run_length = rd_enable ? run_length + 1 : 0;
        end
        requant_rd_en = rd_enable;
        case (stream_mode)
            1, 4: begin
                requant_rd_bank = $random(port_seed);
                requant_rd_slot = {$random(port_seed)} % 192;
                requant_rd_pol  = $random(port_seed);
            end
            2: begin
                requant_rd_bank = sweep / 384;
                requant_rd_slot = (sweep % 384) / 2;
                requant_rd_pol  = sweep % 2;
                sweep = (sweep + 1) % 768;
            end
            3: begin
                requant_rd_bank = fixed_bank;
                requant_rd_slot = fixed_slot;
                requant_rd_pol  = fixed_pol;
            end
            default: begin
                requant_rd_bank = $random(port_seed);
                requant_rd_slot = $random(port_seed);
                requant_rd_pol  = $random(port_seed);
            end
        endcase
        flight_valid[0] = rd_enable && !rst;
        flight_index[0] = word_index(requant_rd_bank, requant_rd_pol, requant_rd_slot);
        flight_written[0] = written_at[flight_index[0]];
        flight_exponent[0] = shadow_exponent[flight_index[0]];
        flight_mantissa[0] = shadow_mantissa[flight_index[0]];
        flight_cycle[0] = cycle;
        flight_group[0] = stream_group;
    end

    // SPURIOUS ANSWERS
    reg request_open = 1'b0;

    always @(negedge clk) begin
        #2;
        if (!request_open && code_done !== 1'b0 && !rst) begin
            count_check(0, 1'b0);
            if (show_failure(0))
                $display("FAIL code_done %b at cycle %0d with no request open", code_done, cycle);
        end
    end

    // HOST REQUESTS
    // A request is one cycle long and the next one waits for the answer of
    // the last, as core_regs does.
    function [3:0] verdict_of(input armed, input hold, input rise, input range_ok);
        verdict_of = armed ? ARMED : hold || rise ? HELD : !range_ok ? RANGE : OK;
    endfunction

    integer request_cycle;

    task raise_request(input write, input field, input both, input pol, input active, input [7:0] slot,
                       input [7:0] wdata, input range_ok);
        begin
            @(negedge clk);
            raise_request_now(write, field, both, pol, active, slot, wdata, range_ok);
        end
    endtask

    task raise_request_now(input write, input field, input both, input pol, input active, input [7:0] slot,
                           input [7:0] wdata, input range_ok);
        begin
            code_req      = 1'b1;
            code_write    = write;
            code_field    = field;
            code_both     = both;
            code_pol      = pol;
            code_active   = active;
            code_slot     = slot;
            code_wdata    = wdata;
            code_range_ok = range_ok;
            request_open  = 1'b1;
            request_cycle = cycle;
        end
    endtask

    // Updates the expected words for a write judged in this cycle.
    task accept_write(input field, input both, input pol, input [7:0] slot, input [7:0] wdata);
        integer p, index;
        begin
            for (p = 0; p < 2; p = p + 1)
                if (both || p == pol) begin
                    index = word_index(!active_bank, p[0], slot);
                    if (field)
                        shadow_mantissa[index] = wdata;
                    else
                        shadow_exponent[index] = wdata[3:0];
                    written_at[index] = cycle;
                end
        end
    endtask

    // Waits for code_done, from the cycle after the request, at most limit cycles.
    task await_done(input integer limit, input [3:0] status, input check_data, input [7:0] rdata,
                    input [8*40-1:0] what);
        integer waited;
        reg ok;
        begin
            waited = 0;
            while (code_done !== 1'b1 && waited < limit) begin
                @(negedge clk);
                code_req = 1'b0;
                waited = waited + 1;
            end
            if (code_done !== 1'b1) begin
                count_check(group_now, 1'b0);
                if (show_failure(group_now))
                    $display("FAIL %0s slot %0d at cycle %0d: no code_done within %0d cycles",
                             what, code_slot, request_cycle, limit);
            end else begin
                ok = code_status === status && (!check_data || code_rdata === rdata);
                count_check(group_now, ok);
                if (!ok && show_failure(group_now))
                    $display("FAIL %0s slot %0d pol %0d both %0d at cycle %0d: status %0d rdata %0d, expected %0d %0d",
                             what, code_slot, code_pol, code_both, request_cycle, code_status, code_rdata, status,
                             check_data ? rdata : 8'hxx);
                @(negedge clk);
            end
            code_req = 1'b0;
            request_open = 1'b0;
        end
    endtask

    // A write with the hold inputs as they stand in its verdict cycle.
    task host_write(input field, input both, input pol, input [7:0] slot, input [7:0] wdata, input range_ok);
        reg [3:0] status;
        begin
            raise_request(1'b1, field, both, pol, 1'b0, slot, wdata, range_ok);
            status = verdict_of(weights_armed, grid_hold, grid_hold_rise, range_ok);
            if (status == OK)
                accept_write(field, both, pol, slot, wdata);
            await_done(WRITE_DONE_LIMIT, status, 1'b0, 8'd0, field ? "mantissa write" : "exponent write");
        end
    endtask

    task write_exponent(input both, input pol, input [7:0] slot, input [3:0] value);
        host_write(1'b0, both, pol, slot, {4'd0, value}, 1'b1);
    endtask

    task write_mantissa(input both, input pol, input [7:0] slot, input [7:0] value);
        host_write(1'b1, both, pol, slot, value, 1'b1);
    endtask

    // A read of the idle or active bank. A slot-address read returns X.
    task host_read(input field, input both, input pol, input active, input [7:0] slot);
        integer index;
        reg [7:0] expected;
        begin
            raise_request(1'b0, field, both, pol, active, slot, $random(seed), $random(seed));
            index = word_index(active ? active_bank : !active_bank, both ? 1'b0 : pol, slot);
            expected = field ? shadow_mantissa[index] : {4'd0, shadow_exponent[index]};
            await_done(READ_WAIT_LIMIT, OK, 1'b1, expected, field ? "mantissa read" : "exponent read");
        end
    endtask

    task read_all_ranges(input [7:0] slot);
        integer active, field;
        begin
            for (active = 0; active < 2; active = active + 1)
                for (field = 0; field < 2; field = field + 1) begin
                    host_read(field[0], 1'b1, 1'b0, active[0], slot);
                    host_read(field[0], 1'b0, 1'b0, active[0], slot);
                    host_read(field[0], 1'b0, 1'b1, active[0], slot);
                end
        end
    endtask

    task idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task stream(input integer mode);
        begin
            stream_mode  = mode;
            stream_group = group_now;
        end
    endtask

    task group(input [8*48-1:0] name);
        begin
            open_group(name);
            stream_group = group_now;
        end
    endtask

    // SCENARIOS
    integer i, slot, pol, field, combination, waited, expected_index, last_checked;
    reg ok;

    // Writes both fields of both polarizations of a slot with values drawn
    // from the slot, so that a wrong address shows.
    task fill_slot(input [7:0] s, input [3:0] salt);
        begin
            write_exponent(1'b0, 1'b0, s, s[3:0] ^ salt);
            write_exponent(1'b0, 1'b1, s, s[3:0] ^ salt ^ 4'd9);
            write_mantissa(1'b0, 1'b0, s, 8'd128 | (s[6:0] ^ {salt, 3'd5}));
            write_mantissa(1'b0, 1'b1, s, 8'd128 | (s[6:0] ^ {salt, 3'd2} ^ 7'h40));
        end
    endtask

    initial begin
        open_group("protocol");
        idle(4);
        rst = 1'b0;
        idle(3);

        // configuration contents of both banks, X and Y: e = 0, U = 128
        group("power_on_reads");
        for (i = 0; i < 6; i = i + 1)
            read_all_ranges(i == 5 ? 191 : 37 * i);
        group("power_on_requant_port");
        stream(2);
        sweep = 0;
        idle(770);
        stream(0);

        // slot-address writes set X and Y of the idle bank
        group("both_polarization_writes");
        for (slot = 0; slot < 192; slot = slot + 1) begin
            write_exponent(1'b1, 1'b0, slot, slot % 16);
            write_mantissa(1'b1, 1'b0, slot, 128 + (slot * 37) % 128);
        end
        for (slot = 0; slot < 192; slot = slot + 7)
            read_all_ranges(slot);
        read_all_ranges(191);

        // per-polarization writes set one
        group("per_polarization_writes");
        for (slot = 0; slot < 192; slot = slot + 3) begin
            write_exponent(1'b0, 1'b1, slot, 15 - slot % 16);
            write_mantissa(1'b0, 1'b0, slot, 255 - slot % 128);
        end
        for (slot = 0; slot < 192; slot = slot + 1)
            if (slot % 3 == 0 || slot % 5 == 0)
                read_all_ranges(slot);
        write_exponent(1'b0, 1'b0, 8'd100, 4'd3);
        write_exponent(1'b0, 1'b1, 8'd100, 4'd12);
        write_mantissa(1'b0, 1'b0, 8'd100, 8'd200);
        write_mantissa(1'b0, 1'b1, 8'd100, 8'd129);
        group("slot_read_returns_x");
        read_all_ranges(100);

        // exponent and mantissa writes leave each other alone
        group("fields_apart");
        write_exponent(1'b1, 1'b0, 8'd50, 4'd15);
        write_mantissa(1'b1, 1'b0, 8'd50, 8'd255);
        read_all_ranges(50);
        write_exponent(1'b1, 1'b0, 8'd50, 4'd0);
        read_all_ranges(50);
        write_mantissa(1'b0, 1'b1, 8'd50, 8'd128);
        read_all_ranges(50);
        write_exponent(1'b0, 1'b0, 8'd50, 4'd7);
        write_mantissa(1'b1, 1'b0, 8'd50, 8'd191);
        read_all_ranges(50);
        read_all_ranges(49);
        read_all_ranges(51);

        // the requantizer port returns every word of both banks
        group("requant_sweep");
        stream(2);
        sweep = 0;
        idle(1540);
        group("requant_random");
        stream(1);
        idle(600);
        stream(0);

        // the other bank after a swap, from both ranges and the port
        group("bank_swap");
        idle(2);
        active_bank = 1'b1;
        idle(2);
        for (slot = 0; slot < 192; slot = slot + 19)
            read_all_ranges(slot);
        read_all_ranges(100);
        for (slot = 0; slot < 192; slot = slot + 1)
            fill_slot(slot, 4'd6);
        for (slot = 0; slot < 192; slot = slot + 11)
            read_all_ranges(slot);
        stream(2);
        sweep = 0;
        idle(770);
        stream(0);
        active_bank = 1'b0;
        idle(2);
        group("bank_swap_back");
        for (slot = 0; slot < 192; slot = slot + 13)
            read_all_ranges(slot);

        // every verdict input against both fields
        group("verdict_order");
        for (combination = 0; combination < 32; combination = combination + 1) begin
            weights_armed  = combination[0];
            grid_hold      = combination[1];
            grid_hold_rise = combination[2];
            slot = 120 + combination;
            if (combination[4])
                host_write(1'b1, 1'b1, 1'b0, slot, combination[3] ? 8'd150 + combination : 8'd127, combination[3]);
            else
                host_write(1'b0, 1'b0, 1'b1, slot, combination[3] ? combination[3:0] ^ 4'd5 : 8'h10,
                           combination[3]);
            weights_armed  = 1'b0;
            grid_hold      = 1'b0;
            grid_hold_rise = 1'b0;
            read_all_ranges(slot);
        end
        group("verdict_range");
        for (i = 0; i < 8; i = i + 1)
            host_write(i[0], i[1], i[2], 8'd10 + i, i[0] ? 8'd1 << i : 8'd16 << i[1:0], 1'b0);
        for (i = 0; i < 8; i = i + 1)
            read_all_ranges(8'd10 + i);

        // a write in the rise cycle is held, and one a cycle earlier is
        // written and read by the requantizer four cycles after the rise
        group("hold_rise_cycle");
        fill_slot(8'd60, 4'd1);
        active_bank = 1'b1;
        idle(2);
        fixed_bank = 1'b0;
        fixed_slot = 8'd60;
        fixed_pol  = 1'b1;
        last_checked = stream_checked;
        fork
            begin
                raise_request(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 8'd60, 8'd14, 1'b1);
                accept_write(1'b0, 1'b0, 1'b1, 8'd60, 8'd14);
                await_done(WRITE_DONE_LIMIT, OK, 1'b0, 8'd0, "exponent write before the rise");
            end
            begin
                idle(2);
                grid_hold_rise = 1'b1;
                idle(1);
                grid_hold_rise = 1'b0;
                grid_hold = 1'b1;
                idle(3);
                stream(3);
                idle(2);
                stream(0);
            end
        join
        idle(4);
        count_check(group_now, stream_checked == last_checked + 2);
        grid_hold = 1'b0;
        idle(2);
        raise_request(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 8'd60, 8'd222, 1'b1);
        grid_hold_rise = 1'b1;
        await_done(WRITE_DONE_LIMIT, HELD, 1'b0, 8'd0, "mantissa write in the rise cycle");
        grid_hold_rise = 1'b0;
        read_all_ranges(60);
        raise_request(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 8'd60, 8'd3, 1'b1);
        grid_hold_rise = 1'b1;
        weights_armed = 1'b1;
        await_done(WRITE_DONE_LIMIT, ARMED, 1'b0, 8'd0, "armed exponent write in the rise cycle");
        grid_hold_rise = 1'b0;
        weights_armed = 1'b0;
        read_all_ranges(60);
        active_bank = 1'b0;
        idle(2);

        // writes and reads while the requantizer reads both banks
        group("host_beside_requant");
        stream(1);
        for (i = 0; i < 60; i = i + 1) begin
            slot = {$random(seed)} % 192;
            case ({$random(seed)} % 4)
                0: write_exponent($random(seed), $random(seed), slot, $random(seed));
                1: write_mantissa($random(seed), $random(seed), slot, 8'h80 | $random(seed));
                default: host_read($random(seed), $random(seed), $random(seed), $random(seed), slot);
            endcase
        end
        stream(0);

        // a host read waits while the port is in use and takes the first
        // free cycle, after which the port is busy again
        group("read_waits_for_port");
        for (i = 0; i < 8; i = i + 1) begin
            stream(4);
            idle(3);
            field = i % 2;
            pol = i / 2 % 2;
            raise_request(1'b0, field[0], 1'b0, pol[0], i >= 4, 8'd100 + i, 8'd0, 1'b0);
            expected_index = word_index(i >= 4 ? active_bank : !active_bank, pol[0], 8'd100 + i);
            waited = 0;
            ok = 1'b1;
            while (waited < 400) begin
                @(negedge clk);
                code_req = 1'b0;
                if (code_done !== 1'b0)
                    ok = 1'b0;
                waited = waited + 1;
            end
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL host read answered before cycle %0d while requant_rd_en was high", cycle);
            stream(0);
            @(negedge clk);
            stream(4);
            await_done(READ_DONE_LIMIT, OK, 1'b1,
                       field ? shadow_mantissa[expected_index] : {4'd0, shadow_exponent[expected_index]},
                       "read after the port frees");
            stream(0);
        end

        // the words stay through a core reset, and a write and a port read
        // in the first cycle after it are served
        group("core_reset");
        fill_slot(8'd77, 4'd11);
        idle(2);
        rst = 1'b1;
        idle(6);
        fixed_bank = 1'b1;
        fixed_slot = 8'd77;
        fixed_pol  = 1'b0;
        last_checked = stream_checked;
        @(negedge clk);
        rst = 1'b0;
        stream(3);
        raise_request_now(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 8'd78, 8'd13, 1'b1);
        accept_write(1'b0, 1'b0, 1'b1, 8'd78, 8'd13);
        await_done(WRITE_DONE_LIMIT, OK, 1'b0, 8'd0, "exponent write after reset");
        stream(0);
        idle(4);
        count_check(group_now, stream_checked > last_checked);
        read_all_ranges(77);
        read_all_ranges(78);
        stream(2);
        sweep = 0;
        idle(770);
        stream(0);

        // random traffic against the expected words, with swaps and hold inputs
        group("random_traffic");
        stream(1);
        for (i = 0; i < 3000; i = i + 1) begin
            slot = {$random(seed)} % 192;
            weights_armed  = {$random(seed)} % 8 == 0;
            grid_hold      = {$random(seed)} % 6 == 0;
            grid_hold_rise = {$random(seed)} % 10 == 0;
            case ({$random(seed)} % 9)
                0, 1: write_exponent($random(seed), $random(seed), slot, $random(seed));
                2, 3: write_mantissa($random(seed), $random(seed), slot, 8'h80 | $random(seed));
                4: host_write($random(seed), $random(seed), $random(seed), slot, $random(seed), 1'b0);
                5: begin
                    idle({$random(seed)} % 3);
                    active_bank = !active_bank;
                    idle({$random(seed)} % 3);
                end
                6: stream({$random(seed)} % 2);
                default: host_read($random(seed), $random(seed), $random(seed), $random(seed), slot);
            endcase
        end
        weights_armed  = 1'b0;
        grid_hold      = 1'b0;
        grid_hold_rise = 1'b0;
        stream(2);
        sweep = 0;
        idle(770);
        stream(0);
        idle(4);

        group("requant_port_judged");
        count_check(group_now, stream_checked > 0);
        report_and_finish;
    end

    initial begin
        #20000000;
        $display("FAIL time-out");
        count_check(0, 1'b0);
        report_and_finish;
    end

endmodule

`default_nettype wire
