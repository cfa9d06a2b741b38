`timescale 1ns / 1ps
`default_nettype none

module tb_beamformer;

    // CLOCKS
    // The ctrl clock runs near 25 MHz with a wandering period, so its edges
    // slide across every phase of the core clock.
    reg  clk = 1'b0;
    reg  ctrl_clk = 1'b0;
    real ctrl_half = 20.0;
    integer seed = 5;

    always #5 clk = !clk;

    always begin
        #(ctrl_half) ctrl_clk = !ctrl_clk;
        ctrl_half = 20.0 + 0.9 * ($random(seed) % 1000) / 1000.0;
    end

    // DUT
    reg         rst = 1'b1;
    reg         tick = 1'b0;
    reg         active_bank = 1'b0;
    reg         issue_valid = 1'b0;
    reg [8:0]   issue_index = 9'd0;
    reg [71:0]  issue_i = 72'd0;
    reg [71:0]  issue_q = 72'd0;
    wire        partial_valid;
    wire [8:0]  partial_index;
    wire [17:0] partial_i;
    wire [17:0] partial_q;

    reg         ctrl_rst = 1'b1;
    reg         wport_en = 1'b0;
    reg         wport_we = 1'b0;
    reg         wport_bank = 1'b0;
    reg [3:0]   wport_path = 4'd0;
    reg [7:0]   wport_slot = 8'd0;
    reg [31:0]  wport_wdata = 32'd0;
    wire [31:0] wport_rdata;

    reg         rd_en = 1'b0;
    reg [4:0]   rd_delay = 5'd0;
    reg [8:0]   rd_index = 9'd0;
    wire [17:0] rd_i;
    wire [17:0] rd_q;

    beamformer dut (
        .clk (clk), .rst (rst), .tick (tick), .active_bank (active_bank),
        .issue_valid (issue_valid), .issue_index (issue_index), .issue_i (issue_i), .issue_q (issue_q),
        .partial_valid (partial_valid), .partial_index (partial_index), .partial_i (partial_i), .partial_q (partial_q),
        .ctrl_clk (ctrl_clk), .ctrl_rst (ctrl_rst), .wport_en (wport_en), .wport_we (wport_we),
        .wport_bank (wport_bank), .wport_path (wport_path), .wport_slot (wport_slot),
        .wport_wdata (wport_wdata), .wport_rdata (wport_rdata)
    );

    partial_delay delay_buffer (
        .clk (clk), .rst (rst), .tick (tick),
        .partial_valid (partial_valid), .partial_index (partial_index),
        .partial_i (partial_i), .partial_q (partial_q),
        .rd_en (rd_en), .rd_delay (rd_delay), .rd_index (rd_index), .rd_i (rd_i), .rd_q (rd_q)
    );

    `include "tb_report.vh"

    // FILES
    reg [8*512-1:0] core_path;
    reg [8*512-1:0] ctrl_path;
    integer core_file, ctrl_file, status;

    integer core_marker = 0;
    integer ctrl_marker = 0;
    reg     core_done = 1'b0;
    reg     ctrl_done = 1'b0;
    integer core_group, ctrl_group, partial_group, delay_group;

    initial begin
        if (!$value$plusargs("core=%s", core_path))
            core_path = "beamformer_core.vec";
        if (!$value$plusargs("ctrl=%s", ctrl_path))
            ctrl_path = "beamformer_ctrl.vec";
        core_file = $fopen(core_path, "r");
        ctrl_file = $fopen(ctrl_path, "r");
        if (core_file == 0 || ctrl_file == 0) begin
            $display("cannot open vector files");
            $finish;
        end
        open_group("setup");
        core_group = group_now;
        ctrl_group = group_now;
    end

    // EXPECTED PARTIALS
    localparam DEPTH = 1024;
    reg [8:0]  expect_index [0:DEPTH-1];
    reg [17:0] expect_i [0:DEPTH-1];
    reg [17:0] expect_q [0:DEPTH-1];
    integer    expect_group [0:DEPTH-1];
    integer    expect_head = 0;
    integer    expect_tail = 0;

    reg        read_check_1 = 1'b0, read_check_2 = 1'b0;
    reg [17:0] read_i_1, read_q_1, read_i_2, read_q_2;
    reg [4:0]  read_delay_1, read_delay_2;
    reg [8:0]  read_index_1, read_index_2;
    integer    read_group_1, read_group_2;

    // CORE INTERPRETER
    integer   core_idle = 0;
    integer   cycle = 0;
    reg       core_wait = 1'b0;
    integer   core_wait_for;
    reg [8*8-1:0]  command;
    reg [8*48-1:0] name;
    reg [31:0] f_tick, f_rst, f_active, f_iv, f_index, f_ei, f_eq, f_rd, f_delay, f_rindex, f_ri, f_rq;
    reg [71:0] f_i, f_q;
    reg        was_reset = 1'b1;

    task core_step;
        reg done;
        begin
            done        = 1'b0;
            tick        = 1'b0;
            issue_valid = 1'b0;
            rd_en       = 1'b0;
            if (core_wait && ctrl_marker >= core_wait_for)
                core_wait = 1'b0;
            if (core_idle > 0) begin
                core_idle = core_idle - 1;
                done = 1'b1;
            end
            while (!done && !core_wait && !core_done) begin
                status = $fscanf(core_file, "%s", command);
                if (status != 1) begin
                    $display("core vector file ended without E");
                    count_check(core_group, 1'b0);
                    core_done = 1'b1;
                end else if (command == "Y") begin
                    status = $fscanf(core_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                                     f_tick, f_rst, f_active, f_iv, f_index, f_i, f_q, f_ei, f_eq, f_rd, f_delay,
                                     f_rindex, f_ri, f_rq);
                    rst         = f_rst[0];
                    tick        = f_tick[0];
                    active_bank = f_active[0];
                    issue_valid = f_iv[0];
                    issue_index = f_index[8:0];
                    issue_i     = f_i;
                    issue_q     = f_q;
                    rd_en       = f_rd[0];
                    rd_delay    = f_delay[4:0];
                    rd_index    = f_rindex[8:0];
                    // Partials and reads in flight when the reset starts are lost.
                    if (rst && !was_reset) begin
                        expect_head  = expect_tail;
                        read_check_2 = 1'b0;
                    end
                    was_reset = rst;
                    if (issue_valid && !rst) begin
                        expect_index[expect_tail % DEPTH] = issue_index;
                        expect_i[expect_tail % DEPTH]     = f_ei[17:0];
                        expect_q[expect_tail % DEPTH]     = f_eq[17:0];
                        expect_group[expect_tail % DEPTH] = core_group;
                        expect_tail = expect_tail + 1;
                    end
                    read_check_1 = rd_en;
                    read_i_1     = f_ri[17:0];
                    read_q_1     = f_rq[17:0];
                    read_delay_1 = rd_delay;
                    read_index_1 = rd_index;
                    read_group_1 = core_group;
                    done = 1'b1;
                end else if (command == "I") begin
                    status = $fscanf(core_file, "%d", core_idle);
                    core_idle = core_idle - 1;
                    done = 1'b1;
                end else if (command == "G") begin
                    status = $fscanf(core_file, "%s", name);
                    open_group(name);
                    core_group = group_now;
                end else if (command == "M") begin
                    status = $fscanf(core_file, "%d", core_marker);
                end else if (command == "A") begin
                    status = $fscanf(core_file, "%d", core_wait_for);
                    core_wait = ctrl_marker < core_wait_for;
                end else if (command == "E") begin
                    core_done = 1'b1;
                end else begin
                    $display("unknown core command %0s", command);
                    count_check(core_group, 1'b0);
                    core_done = 1'b1;
                end
            end
        end
    endtask

    // CORE CHECKS
    // Partials are matched in issue order, and a delay buffer read is
    // checked two cycles after its address.
    task core_checks;
        reg ok;
        integer slot;
        begin
            if (partial_valid) begin
                if (expect_head == expect_tail) begin
                    count_check(core_group, 1'b0);
                    if (show_failure(core_group))
                        $display("FAIL unexpected partial index %0d at cycle %0d", partial_index, cycle);
                end else begin
                    slot = expect_head % DEPTH;
                    ok = partial_index == expect_index[slot] && partial_i == expect_i[slot] && partial_q == expect_q[slot];
                    count_check(expect_group[slot], ok);
                    if (!ok && show_failure(expect_group[slot]))
                        $display("FAIL partial at cycle %0d: index %0d i %0d q %0d, expected index %0d i %0d q %0d",
                                 cycle, partial_index, $signed(partial_i), $signed(partial_q), expect_index[slot],
                                 $signed(expect_i[slot]), $signed(expect_q[slot]));
                    expect_head = expect_head + 1;
                end
            end
            if (read_check_2) begin
                ok = rd_i == read_i_2 && rd_q == read_q_2;
                count_check(read_group_2, ok);
                if (!ok && show_failure(read_group_2))
                    $display("FAIL delay %0d index %0d at cycle %0d: i %0d q %0d, expected i %0d q %0d",
                             read_delay_2, read_index_2, cycle, $signed(rd_i), $signed(rd_q),
                             $signed(read_i_2), $signed(read_q_2));
            end
            read_check_2 = read_check_1;
            read_i_2     = read_i_1;
            read_q_2     = read_q_1;
            read_delay_2 = read_delay_1;
            read_index_2 = read_index_1;
            read_group_2 = read_group_1;
            read_check_1 = 1'b0;
        end
    endtask

    integer drain = 0;

    always @(negedge clk) begin
        core_checks;
        core_step;
        cycle = cycle + 1;
        if (core_done && ctrl_done) begin
            drain = drain + 1;
            if (drain > 40) begin
                count_check(core_group, expect_head == expect_tail);
                if (expect_head != expect_tail)
                    $display("FAIL %0d partials never came out", expect_tail - expect_head);
                report_and_finish;
            end
        end
    end

    // CTRL INTERPRETER
    integer   ctrl_idle = 0;
    reg       ctrl_wait = 1'b0;
    integer   ctrl_wait_for;
    reg [8*8-1:0]  ctrl_command;
    reg [8*48-1:0] ctrl_name;
    reg [31:0] g_en, g_we, g_bank, g_path, g_slot, g_data, g_rst, g_check, g_expect;
    reg ctrl_ok;

    always @(negedge ctrl_clk) begin : ctrl_step
        reg done;
        done     = 1'b0;
        wport_en = 1'b0;
        wport_we = 1'b0;
        if (ctrl_wait && core_marker >= ctrl_wait_for)
            ctrl_wait = 1'b0;
        if (ctrl_idle > 0) begin
            ctrl_idle = ctrl_idle - 1;
            done = 1'b1;
        end
        while (!done && !ctrl_wait && !ctrl_done) begin
            status = $fscanf(ctrl_file, "%s", ctrl_command);
            if (status != 1) begin
                $display("ctrl vector file ended without E");
                count_check(ctrl_group, 1'b0);
                ctrl_done = 1'b1;
            end else if (ctrl_command == "W") begin
                status = $fscanf(ctrl_file, "%h %h %h %h %h %h %h %h %h",
                                 g_en, g_we, g_bank, g_path, g_slot, g_data, g_rst, g_check, g_expect);
                ctrl_rst    = g_rst[0];
                wport_en    = g_en[0];
                wport_we    = g_we[0];
                wport_bank  = g_bank[0];
                wport_path  = g_path[3:0];
                wport_slot  = g_slot[7:0];
                wport_wdata = g_data;
                if (g_check[0]) begin
                    ctrl_ok = wport_rdata == g_expect;
                    count_check(ctrl_group, ctrl_ok);
                    if (!ctrl_ok && show_failure(ctrl_group))
                        $display("FAIL weight readback at %0t: %h, expected %h", $time, wport_rdata, g_expect);
                end
                done = 1'b1;
            end else if (ctrl_command == "I") begin
                status = $fscanf(ctrl_file, "%d", ctrl_idle);
                ctrl_idle = ctrl_idle - 1;
                done = 1'b1;
            end else if (ctrl_command == "G") begin
                status = $fscanf(ctrl_file, "%s", ctrl_name);
                open_group(ctrl_name);
                ctrl_group = group_now;
            end else if (ctrl_command == "M") begin
                status = $fscanf(ctrl_file, "%d", ctrl_marker);
            end else if (ctrl_command == "A") begin
                status = $fscanf(ctrl_file, "%d", ctrl_wait_for);
                ctrl_wait = core_marker < ctrl_wait_for;
            end else if (ctrl_command == "E") begin
                ctrl_done = 1'b1;
            end else begin
                $display("unknown ctrl command %0s", ctrl_command);
                count_check(ctrl_group, 1'b0);
                ctrl_done = 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
