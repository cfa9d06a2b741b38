`timescale 1ns / 1ps
`default_nettype none

module tb_path_stats;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg         rst = 1'b1;
    reg         por = 1'b1;
    reg         tick = 1'b0;
    reg [31:0]  tick_second = 32'd0;
    reg [17:0]  tick_block = 18'd0;
    reg [3:0]   tick_epoch = 4'd0;
    reg         tick_seated = 1'b0;
    reg         tick_restart = 1'b0;
    reg         tick_valid_a = 1'b0;
    reg         tick_valid_b = 1'b0;
    reg         issue_valid = 1'b0;
    reg [8:0]   issue_index = 9'd0;
    reg [71:0]  issue_i = 72'd0;
    reg [71:0]  issue_q = 72'd0;
    reg         dc_slot_we = 1'b0;
    reg [7:0]   dc_slot_wdata = 8'd0;
    reg [35:0]  beamlet_sets = 36'd0;
    reg         rd_req = 1'b0;
    reg         rd_bank = 1'b0;
    reg [11:0]  rd_index = 12'd0;

    // DUT OUTPUTS
    wire [7:0]  dc_slot;
    wire        rd_ack;
    wire [31:0] rd_data;

    path_stats dut (
        .clk (clk), .rst (rst), .por (por),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block), .tick_epoch (tick_epoch),
        .tick_seated (tick_seated), .tick_restart (tick_restart), .tick_valid_a (tick_valid_a),
        .tick_valid_b (tick_valid_b),
        .issue_valid (issue_valid), .issue_index (issue_index), .issue_i (issue_i), .issue_q (issue_q),
        .dc_slot_we (dc_slot_we), .dc_slot_wdata (dc_slot_wdata), .dc_slot (dc_slot),
        .beamlet_sets (beamlet_sets),
        .rd_req (rd_req), .rd_bank (rd_bank), .rd_index (rd_index), .rd_ack (rd_ack), .rd_data (rd_data)
    );

    `include "tb_report.vh"

    // READ QUEUE
    localparam QUEUE = 4096;
    localparam ACK_LIMIT = 8;           // rd_ack must come within 8 core cycles
    localparam ACK_GIVE_UP = 64;

    reg         queue_bank [0:QUEUE-1];
    reg [11:0]  queue_index [0:QUEUE-1];
    reg [31:0]  queue_data [0:QUEUE-1];
    integer     queue_group [0:QUEUE-1];
    integer     queue_head = 0;
    integer     queue_tail = 0;

    reg         reader_busy = 1'b0;
    integer     reader_entry;
    integer     reader_wait;

    // VECTOR INTERPRETER
    integer     vectors;
    integer     status;
    integer     idle_left = 0;
    integer     cycle = 0;
    reg [8*8-1:0]  command;
    reg [8*48-1:0] name;
    reg         barrier = 1'b0;
    reg         finished = 1'b0;

    reg [31:0]  f_second, f_block, f_epoch, f_seated, f_va, f_vb, f_index, f_slot, f_rst, f_por;
    reg [31:0]  f_bank, f_word, f_data, f_blocks;
    reg [71:0]  f_i, f_q;
    reg [35:0]  f_sets;

    reg [8*512-1:0] vector_path;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path))
            vector_path = "path_stats.vec";
        vectors = $fopen(vector_path, "r");
        if (vectors == 0) begin
            $display("cannot open vector file");
            $finish;
        end
        open_group("protocol");
    end

    // BLOCK FILL
    // A long second is generated here rather than read line by line. The
    // next tick comes with issue 380, four cycles before the next issue 0.
    reg         fill_active = 1'b0;
    integer     fill_blocks;
    integer     fill_block;
    integer     fill_index;
    integer     fill_wait;
    reg [71:0]  fill_i, fill_q;

    task fill_step;
        begin
            if (fill_wait > 0) begin
                fill_wait = fill_wait - 1;
            end else begin
                issue_valid = 1'b1;
                issue_index = fill_index[8:0];
                issue_i     = fill_i;
                issue_q     = fill_q;
                if (fill_index == 380 && fill_block + 1 < fill_blocks) begin
                    tick       = 1'b1;
                    tick_block = fill_block[17:0] + 18'd1;
                end
                if (fill_index == 383) begin
                    fill_index = 0;
                    fill_block = fill_block + 1;
                    if (fill_block == fill_blocks)
                        fill_active = 1'b0;
                end else begin
                    fill_index = fill_index + 1;
                end
            end
        end
    endtask

    task clear_pulses;
        begin
            tick        = 1'b0;
            issue_valid = 1'b0;
            dc_slot_we  = 1'b0;
        end
    endtask

    task push_read;
        begin
            if (queue_tail - queue_head >= QUEUE) begin
                $display("read queue overflow");
                $finish;
            end
            queue_bank[queue_tail % QUEUE]  = f_bank[0];
            queue_index[queue_tail % QUEUE] = f_word[11:0];
            queue_data[queue_tail % QUEUE]  = f_data;
            queue_group[queue_tail % QUEUE] = group_now;
            queue_tail = queue_tail + 1;
        end
    endtask

    task check_dc_slot;
        reg ok;
        begin
            ok = dc_slot === f_data[7:0];
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL dc_slot at cycle %0d: %0d, expected %0d", cycle, dc_slot, f_data[7:0]);
        end
    endtask

    // One line is read per step until a line that takes a cycle.
    task next_cycle;
        reg done;
        begin
            done = 1'b0;
            clear_pulses;
            if (idle_left > 0) begin
                idle_left = idle_left - 1;
                done = 1'b1;
            end else if (fill_active) begin
                fill_step;
                done = 1'b1;
            end
            while (!done && !barrier && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1) begin
                    $display("vector file ended without E");
                    count_check(group_now, 1'b0);
                    finished = 1'b1;
                end else if (command == "S") begin
                    status = $fscanf(vectors, "%h %h %h", f_index, f_i, f_q);
                    issue_valid = 1'b1;
                    issue_index = f_index[8:0];
                    issue_i     = f_i;
                    issue_q     = f_q;
                    done = 1'b1;
                end else if (command == "N") begin
                    done = 1'b1;
                end else if (command == "T") begin
                    status = $fscanf(vectors, "%h %h %h %h %h %h", f_second, f_block, f_epoch, f_seated, f_va, f_vb);
                    tick         = 1'b1;
                    tick_second  = f_second;
                    tick_block   = f_block[17:0];
                    tick_epoch   = f_epoch[3:0];
                    tick_seated  = f_seated[0];
                    tick_valid_a = f_va[0];
                    tick_valid_b = f_vb[0];
                end else if (command == "W") begin
                    status = $fscanf(vectors, "%h", f_slot);
                    dc_slot_we    = 1'b1;
                    dc_slot_wdata = f_slot[7:0];
                end else if (command == "I") begin
                    status = $fscanf(vectors, "%d", idle_left);
                    idle_left = idle_left - 1;
                    done = 1'b1;
                end else if (command == "L") begin
                    status = $fscanf(vectors, "%d %h %h %h %h", fill_blocks, f_second, f_epoch, fill_i, fill_q);
                    tick         = 1'b1;
                    tick_second  = f_second;
                    tick_block   = 18'd0;
                    tick_epoch   = f_epoch[3:0];
                    tick_seated  = 1'b1;
                    tick_valid_a = 1'b1;
                    tick_valid_b = 1'b1;
                    fill_active  = 1'b1;
                    fill_block   = 0;
                    fill_index   = 0;
                    fill_wait    = 3;
                    done = 1'b1;
                end else if (command == "Z") begin
                    status = $fscanf(vectors, "%h %h", f_rst, f_por);
                    rst = f_rst[0];
                    por = f_por[0];
                end else if (command == "P") begin
                    status = $fscanf(vectors, "%h", f_sets);
                    beamlet_sets = f_sets;
                end else if (command == "R") begin
                    status = $fscanf(vectors, "%h %h %h", f_bank, f_word, f_data);
                    push_read;
                end else if (command == "D") begin
                    status = $fscanf(vectors, "%h", f_data);
                    check_dc_slot;
                end else if (command == "G") begin
                    status = $fscanf(vectors, "%s", name);
                    open_group(name);
                end else if (command == "B") begin
                    barrier = 1'b1;
                end else if (command == "E") begin
                    finished = 1'b1;
                end else begin
                    $display("unknown vector command %0s", command);
                    count_check(group_now, 1'b0);
                    finished = 1'b1;
                end
            end
        end
    endtask

    // READER
    // A read goes out one cycle after the previous acknowledge, so that an
    // acknowledge longer than one cycle shows as an unexpected one.
    task reader_step;
        integer slot;
        reg ok;
        reg acknowledged;
        begin
            rd_req = 1'b0;
            acknowledged = 1'b0;
            if (!rst && !por && rd_ack !== 1'b0 && rd_ack !== 1'b1) begin
                count_check(0, 1'b0);
                if (show_failure(0))
                    $display("FAIL rd_ack unknown at cycle %0d", cycle);
            end
            if (reader_busy) begin
                slot = reader_entry % QUEUE;
                reader_wait = reader_wait + 1;
                if (rd_ack === 1'b1) begin
                    ok = rd_data === queue_data[slot];
                    if (!ok && show_failure(queue_group[slot]))
                        $display("FAIL bank %0d word %h at cycle %0d: %h, expected %h",
                                 queue_bank[slot], queue_index[slot], cycle, rd_data, queue_data[slot]);
                    count_check(queue_group[slot], ok);
                    count_check(0, reader_wait <= ACK_LIMIT);
                    if (reader_wait > ACK_LIMIT && show_failure(0))
                        $display("FAIL read at cycle %0d acknowledged after %0d cycles", cycle, reader_wait);
                    reader_busy  = 1'b0;
                    acknowledged = 1'b1;
                end else if (reader_wait > ACK_GIVE_UP) begin
                    count_check(queue_group[slot], 1'b0);
                    if (show_failure(queue_group[slot]))
                        $display("FAIL bank %0d word %h at cycle %0d: no acknowledge",
                                 queue_bank[slot], queue_index[slot], cycle);
                    reader_busy = 1'b0;
                end
            end else if (rd_ack === 1'b1) begin
                count_check(0, 1'b0);
                if (show_failure(0))
                    $display("FAIL unexpected rd_ack at cycle %0d", cycle);
            end
            if (!acknowledged && !reader_busy && queue_head != queue_tail) begin
                slot = queue_head % QUEUE;
                reader_entry = queue_head;
                queue_head   = queue_head + 1;
                reader_busy  = 1'b1;
                reader_wait  = 0;
                rd_req   = 1'b1;
                rd_bank  = queue_bank[slot];
                rd_index = queue_index[slot];
            end
        end
    endtask

    // RESTART MARKS
    // The timebase's rule, followed on the epochs of the ticks: both banks
    // are marked at configuration and at every change of the epoch, and
    // the next seated tick of a bank's parity takes its mark. The vectors
    // show every epoch on a tick, as the reference that wrote them assumes.
    reg [1:0] restart_marked = 2'b11;
    reg [3:0] restart_epoch = 4'd0;

    task mark_restart;
        begin
            tick_restart = 1'b0;
            if (por)
                restart_marked = 2'b11;
            if (tick) begin
                if (tick_epoch != restart_epoch)
                    restart_marked = 2'b11;
                restart_epoch = tick_epoch;
                if (tick_seated) begin
                    tick_restart = restart_marked[tick_second[0]];
                    restart_marked[tick_second[0]] = 1'b0;
                end
            end
        end
    endtask

    // MAIN LOOP
    always @(negedge clk) begin
        if (barrier && !reader_busy && queue_head == queue_tail)
            barrier = 1'b0;
        if (finished) begin
            clear_pulses;
            if (!reader_busy && queue_head == queue_tail)
                report_and_finish;
        end else begin
            next_cycle;
        end
        mark_restart;
        reader_step;
        cycle = cycle + 1;
    end

endmodule

`default_nettype wire
