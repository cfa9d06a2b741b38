`timescale 1ns / 1ps
`default_nettype none

module tb_arm_control;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg        rst = 1'b1;
    reg        por = 1'b1;
    reg        tick = 1'b0;
    reg [31:0] tick_second = 32'd0;
    reg [17:0] tick_block = 18'd0;
    reg        tick_seated = 1'b0;
    reg        tick_ahead = 1'b0;
    reg [31:0] tick_ahead_second = 32'd0;
    reg        tick_ahead_seated = 1'b0;
    reg        arm_req = 1'b0;
    reg        arm_kind = 1'b0;
    reg [31:0] arm_second = 32'd0;
    reg        disarm_req = 1'b0;
    reg [1:0]  disarm_kind = 2'd0;
    reg        set_weight_number_en = 1'b0;
    reg [7:0]  set_weight_number = 8'd0;
    reg        frame_idle_grid = 1'b0;
    reg [7:0]  frame_weight_set = 8'd0;

    // DUT OUTPUTS
    wire        arm_done, active_bank, weights_armed, select_armed, grid_hold, grid_hold_rise;
    wire [3:0]  arm_status;
    wire [7:0]  weight_set_number, select_number, idle_weight_set_number, idle_select_number;
    wire [31:0] select_slots, armed_second_weights, armed_second_select, idle_select_slots;
    wire [1:0]  weight_arm_state;

    arm_control #(
        .SECOND_BLOCKS_EVEN (41),
        .SECOND_BLOCKS_ODD  (40)
    ) dut (
        .clk (clk), .rst (rst), .por (por), .mode200 (1'b1),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block), .tick_seated (tick_seated),
        .tick_ahead (tick_ahead), .tick_ahead_second (tick_ahead_second), .tick_ahead_seated (tick_ahead_seated),
        .arm_req (arm_req), .arm_kind (arm_kind), .arm_second (arm_second), .arm_done (arm_done),
        .arm_status (arm_status), .disarm_req (disarm_req), .disarm_kind (disarm_kind),
        .set_weight_number_en (set_weight_number_en), .set_weight_number (set_weight_number),
        .set_select_number_en (1'b0), .set_select_number (8'd0), .set_select_slots_en (1'b0),
        .set_select_slots (32'd0),
        .frame_idle_grid (frame_idle_grid), .frame_weight_set (frame_weight_set),
        .active_bank (active_bank), .weight_set_number (weight_set_number), .select_number (select_number),
        .select_slots (select_slots), .weight_arm_state (weight_arm_state), .weights_armed (weights_armed),
        .select_armed (select_armed), .armed_second_weights (armed_second_weights),
        .armed_second_select (armed_second_select), .idle_weight_set_number (idle_weight_set_number),
        .idle_select_number (idle_select_number), .idle_select_slots (idle_select_slots),
        .grid_hold (grid_hold), .grid_hold_rise (grid_hold_rise)
    );

    `include "tb_report.vh"

    localparam [3:0] OK   = 4'd0;
    localparam [3:0] LATE = 4'd6;

    localparam RELEASE_TICKS = 17;
    localparam TICK_GAP      = 6;       // cycles from one tick to the next

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // EVERY-CYCLE CHECK
    // The scenario sets the expected hold and rise on the falling edge of
    // the cycle they belong to, and the check follows 2 ns later.
    reg watch = 1'b0;
    reg expect_hold = 1'b0;
    reg expect_rise = 1'b0;
    reg number_sets_hold = 1'b0;    // a new idle number is written in this cycle

    always @(negedge clk) begin
        #2;
        if (watch) begin
            count_check(group_now, grid_hold === expect_hold);
            if (grid_hold !== expect_hold && show_failure(group_now))
                $display("FAIL grid_hold %b at cycle %0d, expected %b", grid_hold, cycle, expect_hold);
            count_check(group_now, grid_hold_rise === expect_rise);
            if (grid_hold_rise !== expect_rise && show_failure(group_now))
                $display("FAIL grid_hold_rise %b at cycle %0d, expected %b", grid_hold_rise, cycle, expect_rise);
        end
    end

    task next;
        begin
            @(negedge clk);
            if (number_sets_hold)
                expect_hold = 1'b1;
            number_sets_hold = 1'b0;
            tick                 = 1'b0;
            tick_ahead           = 1'b0;
            arm_req              = 1'b0;
            disarm_req           = 1'b0;
            set_weight_number_en = 1'b0;
            frame_idle_grid      = 1'b0;
            expect_rise          = 1'b0;
        end
    endtask

    task idle(input integer cycles);
        repeat (cycles) next;
    endtask

    // TIMELINE
    // Seconds of 41 (even) and 40 (odd) blocks, as the DUT's parameters.
    reg [31:0] second = 32'd10;
    reg [17:0] block = 18'd0;

    // The tick of the next block comes one cycle after its ahead strobe.
    // Each call starts at a falling edge and returns in the tick cycle.
    task tick_cycle;
        begin
            tick_ahead        = 1'b1;
            tick_ahead_second = second;
            tick_ahead_seated = 1'b1;
            next;
            tick         = 1'b1;
            tick_second  = second;
            tick_block   = block;
            tick_seated  = 1'b1;
            if (block + 1 == (second[0] ? 40 : 41)) begin
                block  = 18'd0;
                second = second + 1;
            end else begin
                block = block + 1;
            end
        end
    endtask

    task ticks(input integer count);
        repeat (count) begin
            next;
            tick_cycle;
            idle(TICK_GAP - 2);
        end
    endtask

    // REQUESTS
    // A write that changes the idle number while no arm is pending sets the
    // hold on the edge after its cycle, whatever the hold was. It raises no
    // grid_hold_rise, which carries only the events of the cycle itself.
    task write_number(input [7:0] number);
        begin
            set_weight_number_en = 1'b1;
            set_weight_number    = number;
            number_sets_hold     = !weights_armed && number !== idle_weight_set_number;
        end
    endtask

    task check_idle_number(input [7:0] number);
        begin
            count_check(group_now, idle_weight_set_number === number);
            if (idle_weight_set_number !== number && show_failure(group_now))
                $display("FAIL idle number %0d at cycle %0d, expected %0d", idle_weight_set_number, cycle, number);
        end
    endtask

    task frame_decision(input [7:0] number, input rise);
        begin
            frame_idle_grid  = 1'b1;
            frame_weight_set = number;
            expect_rise      = rise;
        end
    endtask

    // An arm and its answer. The rise of a refusal is found as it comes,
    // and must come in one cycle, with the verdict.
    integer rise_cycles;
    integer verdict_delay;

    task arm_weights(input [31:0] target, input [3:0] status);
        integer waited;
        reg ok;
        begin
            next;
            arm_req    = 1'b1;
            arm_kind   = 1'b0;
            arm_second = target;
            waited = 0;
            rise_cycles = 0;
            watch = 1'b0;
            while (arm_done !== 1'b1 && waited < 8) begin
                @(negedge clk);
                arm_req = 1'b0;
                #2;
                if (grid_hold_rise === 1'b1) begin
                    rise_cycles = rise_cycles + 1;
                    verdict_delay = waited + 1;
                end
                waited = waited + 1;
            end
            ok = arm_done === 1'b1 && arm_status === status;
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL arm for second %0d at cycle %0d: done %b status %0d, expected %0d",
                         target, cycle, arm_done, arm_status, status);
            ok = rise_cycles == (status == LATE ? 1 : 0);
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL arm for second %0d: grid_hold_rise in %0d cycles", target, rise_cycles);
            if (status == LATE)
                expect_hold = 1'b1;
            @(negedge clk);
            #1;
            watch = 1'b1;
        end
    endtask

    // A number write, then ticks, with the release expected in the cycle
    // after the 17th tick that follows the write cycle.
    task release_after(input [7:0] number, input tick_in_write_cycle);
        begin
            next;
            if (tick_in_write_cycle) begin
                tick_ahead        = 1'b1;
                tick_ahead_second = second;
                tick_ahead_seated = 1'b1;
                next;
                tick_cycle_body;
            end
            release_from_now(number);
        end
    endtask

    // The same with the write in the present cycle.
    task release_from_now(input [7:0] number);
        integer t;
        begin
            write_number(number);
            for (t = 1; t <= RELEASE_TICKS; t = t + 1) begin
                next;
                tick_cycle;
                idle(t == RELEASE_TICKS ? 0 : TICK_GAP - 2);
            end
            next;
            expect_hold = 1'b0;
            idle(3);
        end
    endtask

    // The tick half of tick_cycle, for a tick whose ahead strobe has been given.
    task tick_cycle_body;
        begin
            tick         = 1'b1;
            tick_second  = second;
            tick_block   = block;
            tick_seated  = 1'b1;
            if (block + 1 == (second[0] ? 40 : 41)) begin
                block  = 18'd0;
                second = second + 1;
            end else begin
                block = block + 1;
            end
        end
    endtask

    // Sets the hold with a frame decision on the idle number.
    task set_hold;
        begin
            next;
            frame_decision(idle_weight_set_number, 1'b1);
            next;
            expect_hold = 1'b1;
        end
    endtask

    // SCENARIOS
    integer t;
    reg [7:0] number;

    initial begin
        open_group("configuration");
        idle(3);
        por = 1'b0;
        idle(2);
        rst = 1'b0;
        idle(2);
        watch = 1'b1;
        expect_hold = 1'b0;
        ticks(4);

        // rise only for a frame on the idle number
        group_rise;

        // a number write releases the hold at the 17th tick after it
        open_group("release_at_17th_tick");
        set_hold;
        ticks(2);
        release_after(8'd5, 1'b0);
        ticks(3);
        set_hold;
        release_after(8'd6, 1'b0);

        // a tick in the cycle of the write does not count
        open_group("tick_in_write_cycle");
        set_hold;
        ticks(1);
        release_after(8'd7, 1'b1);

        // a write of the present idle number starts no release
        open_group("same_number");
        set_hold;
        next;
        write_number(idle_weight_set_number);
        ticks(2 * RELEASE_TICKS + 3);
        idle(5);

        // a hold event before the 17th tick cancels the release, and a new
        // number starts it again
        open_group("cancel_by_frame_decision");
        number = idle_weight_set_number;
        next;
        write_number(number + 8'd1);
        ticks(9);
        next;
        frame_decision(number + 8'd1, 1'b1);
        ticks(2 * RELEASE_TICKS);
        idle(3);
        release_after(number + 8'd2, 1'b0);

        open_group("cancel_in_17th_tick_cycle");
        set_hold;
        number = idle_weight_set_number;
        next;
        write_number(number + 8'd1);
        for (t = 1; t <= RELEASE_TICKS; t = t + 1) begin
            next;
            tick_cycle;
            if (t == RELEASE_TICKS)
                frame_decision(number + 8'd1, 1'b1);
            idle(t == RELEASE_TICKS ? 0 : TICK_GAP - 2);
        end
        ticks(RELEASE_TICKS + 2);
        idle(3);

        open_group("cancel_by_late_arm");
        next;
        write_number(idle_weight_set_number + 8'd1);
        ticks(12);
        arm_weights(second, LATE);
        ticks(2 * RELEASE_TICKS);
        release_after(idle_weight_set_number + 8'd1, 1'b0);

        // a refusal in the very cycle of the write keeps the hold
        open_group("late_arm_in_write_cycle");
        set_hold;
        ticks(2);
        number = idle_weight_set_number;
        arm_weights(second, LATE);
        next;
        arm_req    = 1'b1;
        arm_kind   = 1'b0;
        arm_second = second;
        watch = 1'b0;
        repeat (verdict_delay) next;
        write_number(number + 8'd3);
        idle(4);
        watch = 1'b1;
        ticks(2 * RELEASE_TICKS);
        idle(3);
        release_after(number + 8'd4, 1'b0);

        open_group("cancel_by_core_reset");
        set_hold;
        next;
        write_number(idle_weight_set_number + 8'd1);
        ticks(8);
        next;
        rst = 1'b1;
        idle(5);
        rst = 1'b0;
        ticks(2 * RELEASE_TICKS);
        idle(3);
        release_after(idle_weight_set_number + 8'd1, 1'b0);

        // a number write in the first cycle after a reset starts the release
        open_group("write_first_cycle_after_reset");
        next;
        rst = 1'b1;
        next;
        expect_hold = 1'b1;
        idle(3);
        rst = 1'b0;
        release_from_now(idle_weight_set_number + 8'd1);

        // a reset sets the hold when none was held
        open_group("core_reset_sets_hold");
        ticks(2);
        next;
        rst = 1'b1;
        next;
        expect_hold = 1'b1;
        idle(4);
        rst = 1'b0;
        ticks(RELEASE_TICKS + 2);
        release_after(idle_weight_set_number + 8'd1, 1'b0);

        // the swap sets the hold in its own cycle. A release cannot be
        // running then, because the arm comes at least 64 blocks ahead and
        // refuses number writes.
        open_group("swap_sets_hold");
        arm_weights(second + 3, OK);
        swap_at(second + 3);
        ticks(2 * RELEASE_TICKS);
        release_after(idle_weight_set_number + 8'd1, 1'b0);

        // a number write while the arm is pending is refused and starts nothing
        open_group("number_write_while_armed");
        set_hold;
        arm_weights(second + 3, OK);
        next;
        write_number(idle_weight_set_number + 8'd9);
        ticks(2 * RELEASE_TICKS);
        next;
        disarm_req  = 1'b1;
        disarm_kind = 2'b01;
        idle(3);
        release_after(idle_weight_set_number + 8'd9, 1'b0);

        // a second number restarts nothing before the first one's 17th tick,
        // and the hold is clear after the 17th tick of the second
        open_group("second_number_write");
        set_hold;
        next;
        write_number(idle_weight_set_number + 8'd1);
        ticks(10);
        next;
        write_number(idle_weight_set_number + 8'd2);
        ticks(RELEASE_TICKS - 10);
        watch = 1'b0;
        ticks(10);
        next;
        #2;
        count_check(group_now, grid_hold === 1'b0);
        if (grid_hold !== 1'b0 && show_failure(group_now))
            $display("FAIL grid_hold set 17 ticks after the second number write at cycle %0d", cycle);
        expect_hold = 1'b0;
        next;
        watch = 1'b1;
        idle(3);

        // configuration clears the hold
        open_group("configuration_clears");
        set_hold;
        next;
        por = 1'b1;
        rst = 1'b1;
        watch = 1'b0;
        idle(3);
        por = 1'b0;
        idle(2);
        rst = 1'b0;
        expect_hold = 1'b0;
        watch = 1'b1;
        ticks(3);

        // the present number from a clear hold sets nothing
        open_group("same_number_after_configuration");
        check_idle_number(8'd0);
        next;
        write_number(8'd0);
        ticks(2 * RELEASE_TICKS + 3);
        idle(3);

        // a new number from a clear hold sets it up to its 17th tick
        open_group("new_number_after_configuration");
        check_idle_number(8'd0);
        release_after(8'd3, 1'b0);
        check_idle_number(8'd3);

        open_group("new_number_after_release");
        ticks(2);
        release_after(8'd4, 1'b1);
        check_idle_number(8'd4);
        ticks(1);
        release_after(8'd5, 1'b0);
        check_idle_number(8'd5);

        open_group("same_number_after_release");
        next;
        write_number(8'd5);
        ticks(2 * RELEASE_TICKS + 3);
        idle(3);
        check_idle_number(8'd5);

        report_and_finish;
    end

    task group_rise;
        begin
            open_group("rise_terms");
            next;
            frame_idle_grid  = 1'b0;
            frame_weight_set = idle_weight_set_number;
            next;
            frame_decision(idle_weight_set_number + 8'd1, 1'b0);
            next;
            frame_decision(idle_weight_set_number, 1'b1);
            next;
            expect_hold = 1'b1;
            idle(3);
        end
    endtask

    // Ticks up to the first block of the armed second, where the banks swap
    // in the ahead cycle, one cycle before the tick.
    task swap_at(input [31:0] target);
        reg ok;
        begin
            while (second != target || block != 0)
                ticks(1);
            next;
            expect_rise = 1'b1;
            tick_ahead        = 1'b1;
            tick_ahead_second = second;
            tick_ahead_seated = 1'b1;
            next;
            expect_hold = 1'b1;
            tick_cycle_body;
            ok = weights_armed === 1'b1;
            next;
            ok = ok && weights_armed === 1'b0;
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL arm not cleared one cycle after the swap at cycle %0d", cycle);
            idle(TICK_GAP - 3);
        end
    endtask

    initial begin
        #5000000;
        $display("FAIL time-out");
        count_check(0, 1'b0);
        report_and_finish;
    end

endmodule

`default_nettype wire
