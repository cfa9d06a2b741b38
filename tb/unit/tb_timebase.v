`timescale 1ns / 1ps
`default_nettype none

module tb_timebase;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg         rst = 1'b1;
    reg         por = 1'b1;
    reg         pps = 1'b0;
    reg         a_frame_done = 1'b0, b_frame_done = 1'b0;
    reg         a_frame_ok = 1'b0, b_frame_ok = 1'b0;
    reg [31:0]  a_frame_second = 32'd0, b_frame_second = 32'd0;
    reg [17:0]  a_frame_block = 18'd0, b_frame_block = 18'd0;
    reg [1:0]   a_frame_slot = 2'd0, b_frame_slot = 2'd0;
    reg         arm_req = 1'b0;
    reg         arm_kind = 1'b0;
    reg [31:0]  arm_second = 32'd0;
    reg         disarm_req = 1'b0;
    reg [1:0]   disarm_kind = 2'd0;

    // TIMEBASE
    wire        tick, tick_seated, tick_disturbed, tick_valid_a, tick_valid_b, tick_valid_ring, tick_last_block;
    wire [31:0] tick_second;
    wire [17:0] tick_block;
    wire [3:0]  tick_epoch;
    wire [1:0]  tick_slot_a, tick_slot_b;
    wire        tick_restart;
    wire        tick_ahead, tick_ahead_seated;
    wire [31:0] tick_ahead_second;
    wire        seated, free_running;
    wire [3:0]  epoch;
    wire [31:0] pps_cycles;
    wire [5:0]  input_states;

    timebase #(
        .SECOND_BLOCKS_EVEN (41),
        .SECOND_BLOCKS_ODD  (40)
    ) dut (
        .clk (clk), .rst (rst), .por (por), .mode200 (1'b1), .pps_offset (16'd1000), .position (3'd3),
        .ring_size_m1 (3'd7), .pps (pps), .a_trained (1'b1), .b_trained (1'b1), .ring_trained (1'b1),
        .a_frame_done (a_frame_done), .a_frame_ok (a_frame_ok), .a_frame_second (a_frame_second),
        .a_frame_block (a_frame_block), .a_frame_slot (a_frame_slot),
        .b_frame_done (b_frame_done), .b_frame_ok (b_frame_ok), .b_frame_second (b_frame_second),
        .b_frame_block (b_frame_block), .b_frame_slot (b_frame_slot),
        .ring_frame_ok (1'b0), .ring_frame_second (32'd0), .ring_frame_block (18'd0),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block), .tick_seated (tick_seated),
        .tick_disturbed (tick_disturbed), .tick_epoch (tick_epoch), .tick_valid_a (tick_valid_a),
        .tick_valid_b (tick_valid_b), .tick_valid_ring (tick_valid_ring), .tick_last_block (tick_last_block),
        .tick_slot_a (tick_slot_a), .tick_slot_b (tick_slot_b), .tick_restart (tick_restart),
        .tick_ahead (tick_ahead), .tick_ahead_second (tick_ahead_second), .tick_ahead_seated (tick_ahead_seated),
        .seated (seated), .free_running (free_running), .epoch (epoch), .pps_cycles (pps_cycles),
        .input_states (input_states)
    );

    // ARMS
    wire        arm_done, active_bank, weights_armed, select_armed;
    wire [3:0]  arm_status;
    wire [7:0]  weight_set_number, select_number, idle_weight_set_number, idle_select_number;
    wire [31:0] select_slots, armed_second_weights, armed_second_select, idle_select_slots;
    wire [1:0]  weight_arm_state;

    arm_control #(
        .SECOND_BLOCKS_EVEN (41),
        .SECOND_BLOCKS_ODD  (40)
    ) arms (
        .clk (clk), .rst (rst), .por (por), .mode200 (1'b1),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block), .tick_seated (tick_seated),
        .tick_ahead (tick_ahead), .tick_ahead_second (tick_ahead_second), .tick_ahead_seated (tick_ahead_seated),
        .arm_req (arm_req), .arm_kind (arm_kind), .arm_second (arm_second), .arm_done (arm_done),
        .arm_status (arm_status), .disarm_req (disarm_req), .disarm_kind (disarm_kind),
        .set_weight_number_en (1'b0), .set_weight_number (8'd0), .set_select_number_en (1'b0),
        .set_select_number (8'd0), .set_select_slots_en (1'b0), .set_select_slots (32'd0),
        .frame_idle_grid (1'b0), .frame_weight_set (8'd0),
        .active_bank (active_bank), .weight_set_number (weight_set_number), .select_number (select_number),
        .select_slots (select_slots), .weight_arm_state (weight_arm_state), .weights_armed (weights_armed),
        .select_armed (select_armed), .armed_second_weights (armed_second_weights),
        .armed_second_select (armed_second_select), .idle_weight_set_number (idle_weight_set_number),
        .idle_select_number (idle_select_number), .idle_select_slots (idle_select_slots),
        .grid_hold ()
    );

    // ALIGNER AND BUFFER MODELS
    wire        a_rd_en, b_rd_en, issue_valid;
    wire [1:0]  a_rd_slot, b_rd_slot;
    wire [8:0]  a_rd_index, b_rd_index, issue_index;
    reg  [71:0] a_rd_data = 72'd0, b_rd_data = 72'd0;
    wire [71:0] issue_i, issue_q;

    aligner align (
        .clk (clk), .rst (rst), .tick (tick), .tick_valid_a (tick_valid_a), .tick_valid_b (tick_valid_b),
        .tick_slot_a (tick_slot_a), .tick_slot_b (tick_slot_b),
        .a_rd_en (a_rd_en), .a_rd_slot (a_rd_slot), .a_rd_index (a_rd_index), .a_rd_data (a_rd_data),
        .b_rd_en (b_rd_en), .b_rd_slot (b_rd_slot), .b_rd_index (b_rd_index), .b_rd_data (b_rd_data),
        .issue_valid (issue_valid), .issue_index (issue_index), .issue_i (issue_i), .issue_q (issue_q)
    );

    // Each buffer slot returns a word made from the link, timestamp and
    // index of the frame the testbench reported into it.
    reg [31:0] slot_second [0:7];
    reg [17:0] slot_block [0:7];
    reg [1:0]  next_slot [0:1];
    reg [71:0] a_stage, b_stage;

    function [71:0] buffer_word(input link, input [31:0] second, input [17:0] block, input [8:0] index);
        reg [35:0] half;
        begin
            half = {second[7:0], block, index, link};
            buffer_word = {half, ~half ^ {index, index, index, index}};
        end
    endfunction

    always @(posedge clk) begin
        if (a_rd_en)
            a_stage <= buffer_word(1'b0, slot_second[a_rd_slot], slot_block[a_rd_slot], a_rd_index);
        if (b_rd_en)
            b_stage <= buffer_word(1'b1, slot_second[4 + b_rd_slot], slot_block[4 + b_rd_slot], b_rd_index);
        a_rd_data <= a_stage;
        b_rd_data <= b_stage;
    end

    `include "tb_report.vh"

    // FILES
    reg [8*512-1:0] directory;
    integer vectors, ticks, arm_results, status;
    integer tick_group, align_group, arm_group, bank_group, cycle_group, late_group, restart_group;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        vectors     = $fopen({directory, "/timebase.vec"}, "r");
        ticks       = $fopen({directory, "/ticks.exp"}, "r");
        arm_results = $fopen({directory, "/arms.exp"}, "r");
        if (!vectors || !ticks || !arm_results) begin
            $display("cannot open vector files in %0s", directory);
            $finish;
        end
        next_slot[0] = 2'd0;
        next_slot[1] = 2'd0;
        open_group("aligner_issue");
        align_group = group_now;
        open_group("arm_status");
        arm_group = group_now;
        open_group("active_bank_and_arm_flags");
        bank_group = group_now;
        open_group("tick_cycles");
        cycle_group = group_now;
        open_group("tick_restart");
        restart_group = group_now;
        open_group("setup");
        tick_group = group_now;
    end

    // ALIGNER EXPECTATION
    reg        issue_open = 1'b0;
    reg        expect_a, expect_b;
    reg [31:0] issue_second;
    reg [17:0] issue_block;
    integer    issue_count = 0;
    reg [71:0] word_a, word_b, want_i, want_q;
    integer    lane;

    // TICK-RELATIVE REQUESTS
    localparam REQUESTS = 32;
    reg [31:0] k_second [0:REQUESTS-1];
    reg [31:0] k_block [0:REQUESTS-1];
    integer    k_delay [0:REQUESTS-1];
    reg        k_disarm [0:REQUESTS-1];
    reg [1:0]  k_kind [0:REQUESTS-1];
    reg [31:0] k_arm_second [0:REQUESTS-1];
    integer    k_at [0:REQUESTS-1];
    integer    k_count = 0;

    // VECTOR INTERPRETER
    integer    cycle = 0;
    integer    next_event = -1;
    reg        finished = 1'b0;
    reg [8*8-1:0]  command;
    reg [8*48-1:0] name;
    reg [31:0] f_link, f_ok, f_second, f_block, f_value, f_kind, f_delay;
    integer    k, slot_index;

    task read_events;
        reg more;
        begin
            more = 1'b1;
            while (more && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1 || command == "E") begin
                    finished = 1'b1;
                end else if (command == "@") begin
                    status = $fscanf(vectors, "%d", next_event);
                    more = 1'b0;
                end else if (command == "G") begin
                    status = $fscanf(vectors, "%s", name);
                    open_group(name);
                    tick_group = group_now;
                end else if (command == "K" || command == "D") begin
                    status = $fscanf(vectors, "%h %h %d %h %h", f_second, f_block, f_delay, f_kind, f_value);
                    k_second[k_count]     = f_second;
                    k_block[k_count]      = f_block;
                    k_delay[k_count]      = f_delay;
                    k_disarm[k_count]     = command == "D";
                    k_kind[k_count]       = f_kind[1:0];
                    k_arm_second[k_count] = f_value;
                    k_at[k_count]         = -1;
                    k_count = k_count + 1;
                end else begin
                    $display("unexpected command %0s before a cycle", command);
                    count_check(tick_group, 1'b0);
                    finished = 1'b1;
                end
            end
        end
    endtask

    task apply_events;
        reg more;
        begin
            more = 1'b1;
            while (more && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1 || command == "E") begin
                    finished = 1'b1;
                end else if (command == "@") begin
                    status = $fscanf(vectors, "%d", next_event);
                    more = 1'b0;
                end else if (command == "G") begin
                    status = $fscanf(vectors, "%s", name);
                    open_group(name);
                    tick_group = group_now;
                end else if (command == "F") begin
                    status = $fscanf(vectors, "%h %h %h %h", f_link, f_ok, f_second, f_block);
                    slot_index = 4 * f_link[0] + next_slot[f_link[0]];
                    slot_second[slot_index] = f_second;
                    slot_block[slot_index]  = f_block[17:0];
                    if (f_link[0] == 1'b0) begin
                        a_frame_done   = 1'b1;
                        a_frame_ok     = f_ok[0];
                        a_frame_second = f_second;
                        a_frame_block  = f_block[17:0];
                        a_frame_slot   = next_slot[0];
                    end else begin
                        b_frame_done   = 1'b1;
                        b_frame_ok     = f_ok[0];
                        b_frame_second = f_second;
                        b_frame_block  = f_block[17:0];
                        b_frame_slot   = next_slot[1];
                    end
                    next_slot[f_link[0]] = next_slot[f_link[0]] + 2'd1;
                end else if (command == "P") begin
                    pps = 1'b1;
                end else if (command == "R") begin
                    status = $fscanf(vectors, "%h", f_value);
                    rst = f_value[0];
                    // A reset ends the block being issued.
                    if (rst) begin
                        next_slot[0] = 2'd0;
                        next_slot[1] = 2'd0;
                        issue_open   = 1'b0;
                    end
                end else if (command == "W") begin
                    status = $fscanf(vectors, "%h %h", f_kind, f_value);
                    arm_req    = 1'b1;
                    arm_kind   = f_kind[0];
                    arm_second = f_value;
                end else begin
                    $display("unknown command %0s", command);
                    count_check(tick_group, 1'b0);
                    finished = 1'b1;
                end
            end
        end
    endtask

    // TICK CHECKS
    // Tick cycles are compared with the model's after one fixed offset, set
    // by the first seated tick, because the model counts a frame in the
    // cycle of its report and the timebase registers its outputs. Unseated
    // ticks may come one cycle earlier, because the specification does not
    // say which cycle of the reset release BLOCK_CYCLES counts from.
    integer    offset = 0;
    reg        offset_known = 1'b0;
    integer    early_difference [0:15];
    integer    early_count = 0;
    integer    e;
    reg        cycle_ok;
    reg        ticks_done = 1'b0;
    integer    t_cycle;
    reg [31:0] t_seated, t_second, t_block, t_epoch, t_va, t_vb, t_dist, t_last, t_bank, t_warmed, t_sarmed;
    reg [31:0] e_status;
    integer    t_kind, t_condition, t_late;
    integer    late_offset = 0;
    integer    check_at = -1;
    reg        ok;
    integer    tick_count = 0;
    integer    last_tick_check = 0;


    task next_tick_record;
        begin
            status = $fscanf(ticks, "%s", command);
            if (status != 1 || command != "T") begin
                ticks_done = 1'b1;
            end else begin
                status = $fscanf(ticks, "%d %h %h %h %d %h %h %h %h %h %h %h %d %d %d", t_cycle, t_seated,
                                 t_second, t_block, t_epoch, t_va, t_vb, t_dist, t_last, t_bank, t_warmed,
                                 t_sarmed, t_kind, t_condition, t_late);
                last_tick_check = t_cycle;
            end
        end
    endtask

    task check_tick;
        begin
            tick_count = tick_count + 1;
            if (issue_open) begin
                count_check(align_group, issue_count == 384);
                if (issue_count != 384 && show_failure(align_group))
                    $display("FAIL aligner issued %0d words in the block before cycle %0d", issue_count, cycle);
            end
            issue_open   = 1'b1;
            issue_count  = 0;
            expect_a     = tick_valid_a;
            expect_b     = tick_valid_b;
            issue_second = tick_second;
            issue_block  = tick_block;

            if (!ticks_done)
                next_tick_record;
            if (ticks_done) begin
                if (!offset_known || cycle - offset < last_tick_check + 400) begin
                    count_check(tick_group, 1'b0);
                    if (show_failure(tick_group))
                        $display("FAIL tick %0d at cycle %0d beyond the model's ticks", tick_count, cycle);
                end
            end else begin
                if (!offset_known && t_seated[0]) begin
                    offset = cycle - t_cycle;
                    late_offset = cycle - t_late;
                    offset_known = 1'b1;
                    $display("tick offset %0d cycles", offset);
                    count_check(cycle_group, offset >= 0 && offset <= 8);
                    for (e = 0; e < early_count; e = e + 1) begin
                        count_check(cycle_group, early_difference[e] == offset || early_difference[e] == offset - 1);
                        if (early_difference[e] != offset && early_difference[e] != offset - 1 &&
                            show_failure(cycle_group))
                            $display("FAIL unseated tick %0d came %0d cycles after the model's", e + 1,
                                     early_difference[e]);
                    end
                end
                if (!offset_known) begin
                    cycle_ok = 1'b1;
                    if (early_count < 16)
                        early_difference[early_count] = cycle - t_cycle;
                    early_count = early_count + 1;
                end else if (t_seated[0]) begin
                    cycle_ok = cycle - offset == t_cycle;
                end else begin
                    cycle_ok = cycle - offset == t_cycle || cycle - offset + 1 == t_cycle;
                end
                count_check(cycle_group, cycle_ok);
                if (!cycle_ok && show_failure(cycle_group))
                    $display("FAIL tick %0d %0d.%0d at cycle %0d, model %0d with offset %0d", tick_count, tick_second,
                             tick_block, cycle, t_cycle, offset);
                ok = tick_seated == t_seated[0] &&
                     (!t_seated[0] || (tick_second == t_second && tick_block == t_block[17:0] &&
                                       tick_last_block == t_last[0])) &&
                     tick_epoch == t_epoch[3:0] && tick_valid_a == t_va[0] && tick_valid_b == t_vb[0] &&
                     tick_disturbed == t_dist[0] && !tick_valid_ring;
                count_check(tick_group, ok);
                if ($test$plusargs("trace"))
                    $display("TRACE tick %0d kind %0d condition %0d difference %0d cycle %0d", tick_count, t_kind, t_condition,
                             cycle - t_cycle, cycle);
                if (!ok && show_failure(tick_group))
                    $display("FAIL tick %0d at cycle %0d (model %0d, offset %0d) fields: seated %0d %0d.%0d epoch %0d valid %0d%0d dist %0d last %0d, expected seated %0d %0d.%0d epoch %0d valid %0d%0d dist %0d last %0d",
                             tick_count, cycle - offset, t_cycle, offset, tick_seated, tick_second, tick_block, tick_epoch,
                             tick_valid_a, tick_valid_b, tick_disturbed, tick_last_block, t_seated, t_second,
                             t_block, t_epoch, t_va, t_vb, t_dist, t_last);
                check_at = cycle + 3;
            end

            // requests placed relative to this tick
            for (k = 0; k < k_count; k = k + 1)
                if (k_at[k] < 0 && tick_seated && tick_second == k_second[k] && tick_block == k_block[k][17:0])
                    k_at[k] = cycle + k_delay[k];
        end
    endtask

    task check_issue;
        begin
            if (issue_valid) begin
                word_a = buffer_word(1'b0, issue_second, issue_block, issue_count[8:0]);
                word_b = buffer_word(1'b1, issue_second, issue_block, issue_count[8:0]);
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    want_i[12 * lane +: 12]      = expect_a ? word_a[24 * lane + 12 +: 12] : 12'd0;
                    want_q[12 * lane +: 12]      = expect_a ? word_a[24 * lane +: 12] : 12'd0;
                    want_i[12 * lane + 36 +: 12] = expect_b ? word_b[24 * lane + 12 +: 12] : 12'd0;
                    want_q[12 * lane + 36 +: 12] = expect_b ? word_b[24 * lane +: 12] : 12'd0;
                end
                ok = issue_open && issue_index == issue_count[8:0] && issue_i == want_i && issue_q == want_q;
                count_check(align_group, ok);
                if (!ok && show_failure(align_group))
                    $display("FAIL issue %0d at cycle %0d: index %0d i %h q %h, expected i %h q %h", issue_count, cycle,
                             issue_index, issue_i, issue_q, want_i, want_q);
                issue_count = issue_count + 1;
            end
        end
    endtask

    task check_arms;
        begin
            if (arm_done) begin
                status = $fscanf(arm_results, "%s", command);
                if (status != 1 || command != "S") begin
                    count_check(arm_group, 1'b0);
                    if (show_failure(arm_group))
                        $display("FAIL unexpected arm result %0d at cycle %0d", arm_status, cycle);
                end else begin
                    status = $fscanf(arm_results, "%d", e_status);
                    count_check(arm_group, arm_status == e_status[3:0]);
                    if (arm_status != e_status[3:0] && show_failure(arm_group))
                        $display("FAIL arm result at cycle %0d: %0d, expected %0d", cycle, arm_status, e_status);
                end
            end
            if (cycle == check_at) begin
                ok = active_bank == t_bank[0] && weights_armed == t_warmed[0] && select_armed == t_sarmed[0];
                count_check(bank_group, ok);
                if (!ok && show_failure(bank_group))
                    $display("FAIL after tick %0d.%0d: bank %0d armed %0d%0d, expected bank %0d armed %0d%0d", t_second,
                             t_block, active_bank, weights_armed, select_armed, t_bank, t_warmed, t_sarmed);
            end
        end
    endtask

    // RESTART MARKS
    // Followed from the epoch output: configuration and every change of the
    // epoch mark both banks, and the next seated tick of a bank's parity
    // must carry the mark and take it. Other ticks carry none.
    reg [1:0] restart_marked = 2'b11;
    reg [3:0] restart_epoch;
    reg       restart_expected;

    task check_restart;
        begin
            if (por || epoch !== restart_epoch)
                restart_marked = 2'b11;
            restart_epoch = epoch;
            if (tick) begin
                restart_expected = tick_seated && restart_marked[tick_second[0]];
                if (tick_seated)
                    restart_marked[tick_second[0]] = 1'b0;
                count_check(restart_group, tick_restart === restart_expected);
                if (tick_restart !== restart_expected && show_failure(restart_group))
                    $display("FAIL tick %0d.%0d at cycle %0d: restart %0d, expected %0d", tick_second, tick_block,
                             cycle, tick_restart, restart_expected);
            end
        end
    endtask

    // MAIN LOOP
    always @(negedge clk) begin
        a_frame_done = 1'b0;
        b_frame_done = 1'b0;
        pps          = 1'b0;
        arm_req      = 1'b0;
        disarm_req   = 1'b0;
        if (cycle == 4)
            por = 1'b0;
        if (cycle == 0)
            read_events;

        check_issue;
        check_arms;
        check_restart;
        if (tick)
            check_tick;

        if (!finished && cycle == next_event)
            apply_events;
        for (k = 0; k < k_count; k = k + 1)
            if (k_at[k] == cycle) begin
                if (k_disarm[k]) begin
                    disarm_req  = 1'b1;
                    disarm_kind = k_kind[k];
                end else begin
                    arm_req    = 1'b1;
                    arm_kind   = k_kind[k][0];
                    arm_second = k_arm_second[k];
                end
            end

        cycle = cycle + 1;
        if (finished) begin
            if (!ticks_done)
                next_tick_record;
            count_check(tick_group, ticks_done);
            if (!ticks_done)
                $display("FAIL model tick at cycle %0d never came", t_cycle);
            status = $fscanf(arm_results, "%s", command);
            count_check(arm_group, status != 1 || command == "E");
            if (status == 1 && command != "E")
                $display("FAIL arm results missing at the end");
            $display("ticks seen %0d", tick_count);
            report_and_finish;
        end
    end

endmodule

`default_nettype wire
