`timescale 1ns / 1ps
`default_nettype none

module tb_correlator;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg         rst = 1'b1;
    reg         tick = 1'b0;
    reg [31:0]  tick_second = 32'd0;
    reg [17:0]  tick_block = 18'd0;
    reg         tick_seated = 1'b0;
    reg         tick_disturbed = 1'b0;
    reg [3:0]   tick_epoch = 4'd0;
    reg         tick_valid_a = 1'b0;
    reg         tick_valid_b = 1'b0;
    reg         tick_last_block = 1'b0;
    reg [2:0]   ring_size_m1 = 3'd7;
    reg [2:0]   position = 3'd0;

    reg         issue_valid = 1'b0;
    reg [8:0]   issue_index = 9'd0;
    reg [71:0]  issue_i = 72'd0;
    reg [71:0]  issue_q = 72'd0;
    reg [31:0]  select_slots = 32'd0;
    reg [7:0]   select_number = 8'd0;

    reg         corr_valid = 1'b0;
    reg [2:0]   corr_source = 3'd0;
    reg [1:0]   corr_j = 2'd0;
    reg [3:0]   corr_p = 4'd0;
    reg [11:0]  corr_r_i = 12'd0;
    reg [11:0]  corr_r_q = 12'd0;
    reg [4:0]   corr_store_block = 5'd0;
    reg         corr_bank = 1'b0;
    reg [5:0]   corr_tag = 6'd0;
    reg         corr_restart = 1'b0;
    reg         corr_product_valid = 1'b0;
    reg [7:0]   corr_select_number = 8'd0;

    reg         rd_req = 1'b0;
    reg [3:0]   rd_cell = 4'd0;
    reg         rd_bank = 1'b0;
    reg [1:0]   rd_j = 2'd0;
    reg [6:0]   rd_m = 7'd0;
    reg         cnt_req = 1'b0;
    reg [5:0]   cnt_addr = 6'd0;

    // DUT OUTPUTS
    wire [4:0]  store_slot;
    wire [31:0] complete_second;
    wire        complete_valid;
    wire        complete_disturbed;
    wire        complete_bank;
    wire [3:0]  complete_epoch;
    wire        rd_ack;
    wire [41:0] rd_re;
    wire [41:0] rd_im;
    wire [5:0]  rd_tag;
    wire        cnt_ack;
    wire [17:0] cnt_data;

    correlator dut (
        .clk (clk), .rst (rst),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block),
        .tick_seated (tick_seated), .tick_disturbed (tick_disturbed), .tick_epoch (tick_epoch),
        .tick_valid_a (tick_valid_a), .tick_valid_b (tick_valid_b), .tick_last_block (tick_last_block),
        .ring_size_m1 (ring_size_m1), .position (position),
        .issue_valid (issue_valid), .issue_index (issue_index), .issue_i (issue_i), .issue_q (issue_q),
        .select_slots (select_slots), .select_number (select_number), .store_slot (store_slot),
        .corr_valid (corr_valid), .corr_source (corr_source), .corr_j (corr_j), .corr_p (corr_p),
        .corr_r_i (corr_r_i), .corr_r_q (corr_r_q), .corr_store_block (corr_store_block),
        .corr_bank (corr_bank), .corr_tag (corr_tag), .corr_restart (corr_restart),
        .corr_product_valid (corr_product_valid),
        .corr_select_number (corr_select_number),
        .complete_second (complete_second), .complete_valid (complete_valid),
        .complete_disturbed (complete_disturbed), .complete_bank (complete_bank),
        .complete_epoch (complete_epoch),
        .rd_req (rd_req), .rd_cell (rd_cell), .rd_bank (rd_bank), .rd_j (rd_j), .rd_m (rd_m),
        .rd_ack (rd_ack), .rd_re (rd_re), .rd_im (rd_im), .rd_tag (rd_tag),
        .cnt_req (cnt_req), .cnt_addr (cnt_addr), .cnt_ack (cnt_ack), .cnt_data (cnt_data)
    );

    `include "tb_report.vh"

    // READ QUEUE
    localparam QUEUE = 16384;
    localparam ACK_LIMIT = 4000;

    reg         queue_count_read [0:QUEUE-1];
    reg [3:0]   queue_cell [0:QUEUE-1];
    reg         queue_bank [0:QUEUE-1];
    reg [1:0]   queue_j [0:QUEUE-1];
    reg [6:0]   queue_m [0:QUEUE-1];
    reg [5:0]   queue_addr [0:QUEUE-1];
    reg [41:0]  queue_re [0:QUEUE-1];
    reg [41:0]  queue_im [0:QUEUE-1];
    reg [5:0]   queue_tag [0:QUEUE-1];
    reg [17:0]  queue_count [0:QUEUE-1];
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

    reg [31:0]  f_tick, f_rst, f_second, f_block, f_seated, f_disturbed, f_epoch, f_va, f_vb, f_last;
    reg [31:0]  f_iv, f_index, f_slots, f_number;
    reg [71:0]  f_i, f_q;
    reg [31:0]  f_cv, f_source, f_j, f_p, f_ri, f_rq, f_store, f_bank, f_tag, f_pv, f_select, f_restart;
    reg [31:0]  e_valid, e_second, e_disturbed, e_bank, e_epoch, e_exact;
    reg [41:0]  e_re, e_im;
    reg [31:0]  e_cell, e_rbank, e_j, e_m, e_tag, e_addr, e_count, e_slot;

    reg [8*512-1:0] vector_path;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path))
            vector_path = "correlator.vec";
        vectors = $fopen(vector_path, "r");
        if (vectors == 0) begin
            $display("cannot open vector file");
            $finish;
        end
        open_group("store_slot");
        open_group("bank_completion");
        open_group("setup");
    end

    task clear_pulses;
        begin
            tick        = 1'b0;
            issue_valid = 1'b0;
            corr_valid  = 1'b0;
        end
    endtask

    task push_read(input count_read);
        begin
            if (queue_tail - queue_head >= QUEUE) begin
                $display("read queue overflow");
                $finish;
            end
            queue_count_read[queue_tail % QUEUE] = count_read;
            queue_cell[queue_tail % QUEUE]       = e_cell;
            queue_bank[queue_tail % QUEUE]       = e_rbank;
            queue_j[queue_tail % QUEUE]          = e_j;
            queue_m[queue_tail % QUEUE]          = e_m;
            queue_addr[queue_tail % QUEUE]       = e_addr;
            queue_re[queue_tail % QUEUE]         = e_re;
            queue_im[queue_tail % QUEUE]         = e_im;
            queue_tag[queue_tail % QUEUE]        = e_tag;
            queue_count[queue_tail % QUEUE]      = e_count;
            queue_group[queue_tail % QUEUE]      = group_now;
            queue_tail = queue_tail + 1;
        end
    endtask

    task check_completion;
        reg ok;
        begin
            if (e_exact)
                ok = complete_valid == e_valid[0] && (!e_valid[0] ||
                     (complete_second == e_second && complete_disturbed == e_disturbed[0] &&
                      complete_bank == e_bank[0] && complete_epoch == e_epoch[3:0]));
            else
                ok = !complete_valid || (e_valid[0] && complete_second == e_second);
            count_check(1, ok);
            if (!ok && show_failure(1))
                $display("FAIL completion at cycle %0d: valid %0d second %0d disturbed %0d bank %0d epoch %0d, expected valid %0d second %0d disturbed %0d bank %0d epoch %0d%0s",
                         cycle, complete_valid, complete_second, complete_disturbed, complete_bank, complete_epoch,
                         e_valid, e_second, e_disturbed, e_bank, e_epoch, e_exact ? "" : " (or no bank)");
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
            end
            while (!done && !barrier && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1) begin
                    $display("vector file ended without E");
                    count_check(group_now, 1'b0);
                    finished = 1'b1;
                end else if (command == "Y" || command == "W") begin
                    // A W line is a Y line with the restart flag of the entry's block at its end.
                    status = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                                     f_tick, f_rst, f_second, f_block, f_seated, f_disturbed, f_epoch, f_va, f_vb, f_last,
                                     f_iv, f_index, f_i, f_q, f_slots, f_number,
                                     f_cv, f_source, f_j, f_p, f_ri, f_rq, f_store, f_bank, f_tag, f_pv, f_select);
                    f_restart = 32'd0;
                    if (command == "W")
                        status = $fscanf(vectors, "%h", f_restart);
                    rst             = f_rst[0];
                    tick            = f_tick[0];
                    tick_second     = f_second;
                    tick_block      = f_block[17:0];
                    tick_seated     = f_seated[0];
                    tick_disturbed  = f_disturbed[0];
                    tick_epoch      = f_epoch[3:0];
                    tick_valid_a    = f_va[0];
                    tick_valid_b    = f_vb[0];
                    tick_last_block = f_last[0];
                    issue_valid     = f_iv[0];
                    issue_index     = f_index[8:0];
                    issue_i         = f_i;
                    issue_q         = f_q;
                    select_slots    = f_slots;
                    select_number   = f_number[7:0];
                    corr_valid         = f_cv[0];
                    corr_source        = f_source[2:0];
                    corr_j             = f_j[1:0];
                    corr_p             = f_p[3:0];
                    corr_r_i           = f_ri[11:0];
                    corr_r_q           = f_rq[11:0];
                    corr_store_block   = f_store[4:0];
                    corr_bank          = f_bank[0];
                    corr_tag           = f_tag[5:0];
                    corr_product_valid = f_pv[0];
                    corr_select_number = f_select[7:0];
                    corr_restart       = f_restart[0];
                    done = 1'b1;
                end else if (command == "I") begin
                    status = $fscanf(vectors, "%d", idle_left);
                    idle_left = idle_left - 1;
                    done = 1'b1;
                end else if (command == "C") begin
                    status = $fscanf(vectors, "%d %d", position, ring_size_m1);
                end else if (command == "G") begin
                    status = $fscanf(vectors, "%s", name);
                    open_group(name);
                end else if (command == "R") begin
                    status = $fscanf(vectors, "%h %h %h %h %h %h %h", e_cell, e_rbank, e_j, e_m, e_re, e_im, e_tag);
                    push_read(1'b0);
                end else if (command == "Q") begin
                    status = $fscanf(vectors, "%h %h", e_addr, e_count);
                    push_read(1'b1);
                end else if (command == "S") begin
                    status = $fscanf(vectors, "%h", e_slot);
                    count_check(0, store_slot == e_slot[4:0]);
                    if (store_slot != e_slot[4:0] && show_failure(0))
                        $display("FAIL store slot at cycle %0d: %0d, expected %0d", cycle, store_slot, e_slot);
                end else if (command == "P") begin
                    status = $fscanf(vectors, "%h %h %h %h %h %h", e_exact, e_valid, e_second, e_disturbed, e_bank, e_epoch);
                    check_completion;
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
    task reader_step;
        integer slot;
        reg ok;
        begin
            rd_req  = 1'b0;
            cnt_req = 1'b0;
            if (reader_busy) begin
                slot = reader_entry % QUEUE;
                if (queue_count_read[slot] ? cnt_ack : rd_ack) begin
                    if (queue_count_read[slot]) begin
                        ok = cnt_data == queue_count[slot];
                        if (!ok && show_failure(queue_group[slot]))
                            $display("FAIL count %0d at cycle %0d: %0d, expected %0d",
                                     queue_addr[slot], cycle, cnt_data, queue_count[slot]);
                    end else begin
                        ok = rd_re == queue_re[slot] && rd_im == queue_im[slot] && rd_tag == queue_tag[slot];
                        if (!ok && show_failure(queue_group[slot]))
                            $display("FAIL cell %0d bank %0d j %0d m %0d at cycle %0d: re %0d im %0d tag %h, expected re %0d im %0d tag %h",
                                     queue_cell[slot], queue_bank[slot], queue_j[slot], queue_m[slot], cycle,
                                     $signed(rd_re), $signed(rd_im), rd_tag,
                                     $signed(queue_re[slot]), $signed(queue_im[slot]), queue_tag[slot]);
                    end
                    count_check(queue_group[slot], ok);
                    reader_busy = 1'b0;
                end else begin
                    reader_wait = reader_wait + 1;
                    if (reader_wait > ACK_LIMIT) begin
                        count_check(queue_group[slot], 1'b0);
                        if (show_failure(queue_group[slot]))
                            $display("FAIL read %0d at cycle %0d: no acknowledge", reader_entry, cycle);
                        reader_busy = 1'b0;
                    end
                end
            end
            if (!reader_busy && queue_head != queue_tail) begin
                slot = queue_head % QUEUE;
                reader_entry = queue_head;
                queue_head   = queue_head + 1;
                reader_busy  = 1'b1;
                reader_wait  = 0;
                if (queue_count_read[slot]) begin
                    cnt_req  = 1'b1;
                    cnt_addr = queue_addr[slot];
                end else begin
                    rd_req  = 1'b1;
                    rd_cell = queue_cell[slot];
                    rd_bank = queue_bank[slot];
                    rd_j    = queue_j[slot];
                    rd_m    = queue_m[slot];
                end
            end
        end
    endtask

    // MAIN LOOP
    always @(negedge clk) begin
        if (barrier && !reader_busy && queue_head == queue_tail)
            barrier = 1'b0;
        if (finished) begin
            if (!reader_busy && queue_head == queue_tail)
                report_and_finish;
            clear_pulses;
        end else begin
            next_cycle;
        end
        reader_step;
        cycle = cycle + 1;
    end

endmodule

`default_nettype wire
