`timescale 1ps / 1ps
`default_nettype none

module tb_ring_path #(
    parameter SECOND_BLOCKS_EVEN = 0,
    parameter SECOND_BLOCKS_ODD = 0
);

    // CLOCKS
    // Core and ring_tx come from one PLL, so the core period is exactly three
    // edge clock periods. SCLK rises with every second ECLK edge.
    reg clk = 1'b0;
    reg eclk = 1'b0;
    reg sclk = 1'b0;

    always #5001 clk = !clk;
    initial begin
        #700;
        forever #1667 eclk = !eclk;
    end
    always @(posedge eclk)
        sclk = !sclk;

    // DUT INPUTS
    reg         rst = 1'b1;
    reg         tx_rst = 1'b0;
    reg [2:0]   position = 3'd0;
    reg [2:0]   ring_size_m1 = 3'd7;
    reg         tick = 1'b0;
    reg [31:0]  tick_second = 32'd0;
    reg [17:0]  tick_block = 18'd0;
    reg         tick_seated = 1'b0;
    reg         tick_disturbed = 1'b0;
    reg [3:0]   tick_epoch = 4'd0;
    reg         tick_restart = 1'b0;
    reg         tick_valid_a = 1'b0;
    reg         tick_valid_b = 1'b0;
    reg         tick_valid_ring = 1'b0;
    reg         tick_last_block = 1'b0;
    reg [7:0]   weight_set_number = 8'd0;
    reg [7:0]   idle_weight_set_number = 8'd0;
    reg         active_bank = 1'b0;
    reg [7:0]   select_set_number = 8'd0;
    reg [31:0]  select_slots = 32'd0;
    reg         issue_valid = 1'b0;
    reg [8:0]   issue_index = 9'd0;
    reg [71:0]  issue_i = 72'd0;
    reg [71:0]  issue_q = 72'd0;
    reg         partial_valid = 1'b0;
    reg [8:0]   partial_index = 9'd0;
    reg [17:0]  partial_i = 18'd0;
    reg [17:0]  partial_q = 18'd0;
    reg         pair_valid = 1'b0;
    reg [63:0]  pair_data = 64'd0;

    // DEFRAMER
    wire         frame_done, frame_ok, frame_saturated, frame_disturbed;
    wire [31:0]  frame_second, crc_errors;
    wire [17:0]  frame_block;
    wire [1:0]   frame_slot;
    wire [7:0]   frame_weight_set, frame_contributors, frame_partial;
    wire [3:0]   slot_ok;
    wire [127:0] slot_second;
    wire [71:0]  slot_block;
    wire [9:0]   sums_rd_addr;
    wire [63:0]  sums_rd_data;
    wire [8:0]   group_rd_addr;
    wire [63:0]  group_rd_data;

    ring_deframer deframer (
        .clk (clk), .rst (rst), .position (position), .ring_size_m1 (ring_size_m1),
        .link_trained (1'b1), .pair_valid (pair_valid), .pair_data (pair_data),
        .frame_done (frame_done), .frame_ok (frame_ok), .frame_second (frame_second), .frame_block (frame_block),
        .frame_slot (frame_slot), .frame_weight_set (frame_weight_set), .frame_contributors (frame_contributors),
        .frame_partial (frame_partial), .frame_saturated (frame_saturated), .frame_disturbed (frame_disturbed),
        .crc_errors (crc_errors), .slot_ok (slot_ok), .slot_second (slot_second), .slot_block (slot_block),
        .sums_rd_addr (sums_rd_addr), .sums_rd_data (sums_rd_data),
        .group_rd_addr (group_rd_addr), .group_rd_data (group_rd_data)
    );

    // LOCAL PARTIAL DELAY BUFFER
    wire        partial_rd_en;
    wire [4:0]  partial_rd_delay;
    wire [8:0]  partial_rd_index;
    wire [17:0] partial_rd_i, partial_rd_q;

    partial_delay delay_buffer (
        .clk (clk), .rst (rst), .tick (tick),
        .partial_valid (partial_valid), .partial_index (partial_index),
        .partial_i (partial_i), .partial_q (partial_q),
        .rd_en (partial_rd_en), .rd_delay (partial_rd_delay), .rd_index (partial_rd_index),
        .rd_i (partial_rd_i), .rd_q (partial_rd_q)
    );

    // COMPOSER
    wire        tx_ready, tx_start, tx_slot, tx_sums_we, tx_group_we;
    wire [9:0]  tx_sums_addr, tx_group_addr;
    wire [39:0] tx_sums_data;
    wire [31:0] tx_group_data;
    wire        sum_valid, sat_event, out_header_valid, out_saturated, out_disturbed, out_grid_lost, out_code_bank;
    wire [8:0]  sum_index;
    wire [19:0] sum_i, sum_q;
    wire [31:0] out_second;
    wire [17:0] out_block;
    wire [7:0]  out_contributors, out_partial;
    wire        corr_valid, corr_bank, corr_restart, corr_product_valid;
    wire [2:0]  corr_source;
    wire [1:0]  corr_j;
    wire [3:0]  corr_p;
    wire [11:0] corr_r_i, corr_r_q;
    wire [4:0]  corr_store_block;
    wire [5:0]  corr_tag;
    wire [7:0]  corr_select_number;

    ring_composer #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) composer (
        .clk (clk), .rst (rst), .position (position), .ring_size_m1 (ring_size_m1), .mode_200 (1'b1),
        .tick (tick), .tick_second (tick_second), .tick_block (tick_block), .tick_seated (tick_seated),
        .tick_disturbed (tick_disturbed), .tick_epoch (tick_epoch), .tick_restart (tick_restart),
        .tick_valid_a (tick_valid_a),
        .tick_valid_b (tick_valid_b), .tick_valid_ring (tick_valid_ring), .tick_last_block (tick_last_block),
        .weight_set_number (weight_set_number), .idle_weight_set_number (idle_weight_set_number),
        .select_set_number (select_set_number),
        .select_slots (select_slots), .active_bank (active_bank),
        .issue_valid (issue_valid), .issue_index (issue_index), .issue_i (issue_i), .issue_q (issue_q),
        .partial_rd_en (partial_rd_en), .partial_rd_delay (partial_rd_delay), .partial_rd_index (partial_rd_index),
        .partial_rd_i (partial_rd_i), .partial_rd_q (partial_rd_q),
        .slot_ok (slot_ok), .slot_second (slot_second), .slot_block (slot_block),
        .sums_rd_addr (sums_rd_addr), .sums_rd_data (sums_rd_data),
        .group_rd_addr (group_rd_addr), .group_rd_data (group_rd_data),
        .tx_ready (tx_ready), .tx_start (tx_start), .tx_slot (tx_slot),
        .tx_sums_we (tx_sums_we), .tx_sums_addr (tx_sums_addr), .tx_sums_data (tx_sums_data),
        .tx_group_we (tx_group_we), .tx_group_addr (tx_group_addr), .tx_group_data (tx_group_data),
        .sum_valid (sum_valid), .sum_index (sum_index), .sum_i (sum_i), .sum_q (sum_q),
        .sat_event (sat_event),
        .out_header_valid (out_header_valid), .out_second (out_second), .out_block (out_block),
        .out_contributors (out_contributors), .out_partial (out_partial), .out_saturated (out_saturated),
        .out_disturbed (out_disturbed), .out_grid_lost (out_grid_lost), .out_code_bank (out_code_bank),
        .corr_valid (corr_valid), .corr_source (corr_source), .corr_j (corr_j), .corr_p (corr_p),
        .corr_r_i (corr_r_i), .corr_r_q (corr_r_q), .corr_store_block (corr_store_block), .corr_bank (corr_bank),
        .corr_tag (corr_tag), .corr_restart (corr_restart), .corr_product_valid (corr_product_valid), .corr_select_number (corr_select_number)
    );

    // TRANSMITTER
    wire [7:0] ring_tx_data;
    wire       ring_tx_clk;

    ring_tx transmitter (
        .clk (clk), .rst (rst), .tx_start (tx_start), .tx_slot (tx_slot), .tx_ready (tx_ready),
        .tx_sums_we (tx_sums_we), .tx_sums_addr (tx_sums_addr), .tx_sums_data (tx_sums_data),
        .tx_group_we (tx_group_we), .tx_group_addr (tx_group_addr), .tx_group_data (tx_group_data),
        .sclk (sclk), .eclk (eclk), .tx_rst (tx_rst), .ring_tx_data (ring_tx_data), .ring_tx_clk (ring_tx_clk)
    );

    `include "tb_report.vh"

    // FILES
    reg [8*512-1:0] directory;
    integer vectors, reports, headers, sums, corrs, frames, status;
    integer report_group, header_group, sums_group, corr_group, tx_group, clock_group;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        vectors = $fopen({directory, "/ring.vec"}, "r");
        reports = $fopen({directory, "/reports.exp"}, "r");
        headers = $fopen({directory, "/headers.exp"}, "r");
        sums    = $fopen({directory, "/sums.exp"}, "r");
        corrs   = $fopen({directory, "/corr.exp"}, "r");
        frames  = $fopen({directory, "/tx.exp"}, "r");
        if (!vectors || !reports || !headers || !sums || !corrs || !frames) begin
            $display("cannot open vector files in %0s", directory);
            $finish;
        end
        open_group("deframer_reports");
        report_group = group_now;
        open_group("composer_headers");
        header_group = group_now;
        open_group("composer_sums");
        sums_group = group_now;
        open_group("correlator_stream");
        corr_group = group_now;
        open_group("ring_tx_frames");
        tx_group = group_now;
        open_group("ring_tx_clock");
        clock_group = group_now;
        load_header;
        load_sum;
        load_corr;
        load_frames;
    end

    // VECTOR INTERPRETER
    integer cycle = 0;
    reg [8*8-1:0] command;
    reg finished = 1'b0;
    reg [31:0] f_tick, f_rst, f_txrst, f_second, f_block, f_seated, f_dist, f_epoch, f_va, f_vb, f_vring, f_last;
    reg [31:0] f_wsn, f_ssn, f_slots, f_iv, f_index, f_pv, f_pindex, f_pi, f_pq, f_pairv;
    reg [31:0] f_iwsn, f_bank, f_restart;
    reg [71:0] f_i, f_q;
    reg [63:0] f_pair;
    reg [31:0] f_position, f_size;

    task step_vectors;
        reg done;
        begin
            done = 1'b0;
            while (!done && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1 || command == "E") begin
                    finished = 1'b1;
                end else if (command == "C") begin
                    status = $fscanf(vectors, "%d %d", f_position, f_size);
                    position     = f_position[2:0];
                    ring_size_m1 = f_size[2:0];
                end else begin
                    status = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                                     f_tick, f_rst, f_txrst, f_second, f_block, f_seated, f_dist, f_epoch, f_va, f_vb,
                                     f_vring, f_last, f_wsn, f_ssn, f_slots, f_iwsn, f_bank, f_restart,
                                     f_iv, f_index, f_i, f_q, f_pv, f_pindex, f_pi, f_pq, f_pairv, f_pair);
                    if (f_rst[0] && !rst)
                        core_reset_started;
                    tick              = f_tick[0];
                    rst               = f_rst[0];
                    tx_rst            = f_txrst[0];
                    tick_second       = f_second;
                    tick_block        = f_block[17:0];
                    tick_seated       = f_seated[0];
                    tick_disturbed    = f_dist[0];
                    tick_epoch        = f_epoch[3:0];
                    tick_restart      = f_restart[0];
                    tick_valid_a      = f_va[0];
                    tick_valid_b      = f_vb[0];
                    tick_valid_ring   = f_vring[0];
                    tick_last_block   = f_last[0];
                    weight_set_number = f_wsn[7:0];
                    idle_weight_set_number = f_iwsn[7:0];
                    active_bank       = f_bank[0];
                    select_set_number = f_ssn[7:0];
                    select_slots      = f_slots;
                    issue_valid       = f_iv[0];
                    issue_index       = f_index[8:0];
                    issue_i           = f_i;
                    issue_q           = f_q;
                    partial_valid     = f_pv[0];
                    partial_index     = f_pindex[8:0];
                    partial_i         = f_pi[17:0];
                    partial_q         = f_pq[17:0];
                    pair_valid        = f_pairv[0];
                    pair_data         = f_pair;
                    done = 1'b1;
                end
            end
            if (finished) begin
                tick          = 1'b0;
                issue_valid   = 1'b0;
                partial_valid = 1'b0;
                pair_valid    = 1'b0;
            end
        end
    endtask

    // EXPECTED RECORDS
    // Each composer stream keeps one record ahead, so that a core reset can
    // drop the rest of the frame it cuts.
    reg        header_have, header_cut;
    reg [31:0] h_second, h_block, h_contributors, h_partial, h_saturated, h_disturbed, h_lost, h_code_bank;
    reg        sum_have, sum_cut;
    reg [31:0] s_index, s_i, s_q, s_sat;
    reg        corr_have, corr_cut;
    reg [31:0] c_source, c_j, c_p, c_ri, c_rq, c_store, c_bank, c_tag, c_restart, c_pv, c_select, c_found;
    reg [31:0] cut_flag;

    task load_header;
        begin
            status = $fscanf(headers, "%s", command);
            header_have = status == 1 && command == "H";
            if (header_have) begin
                status = $fscanf(headers, "%h %h %h %h %h %h %h %h %h", cut_flag, h_second, h_block, h_contributors,
                                 h_partial, h_saturated, h_disturbed, h_lost, h_code_bank);
                header_cut = cut_flag[0];
            end
        end
    endtask

    task load_sum;
        begin
            status = $fscanf(sums, "%s", command);
            sum_have = status == 1 && command == "S";
            if (sum_have) begin
                status = $fscanf(sums, "%h %h %h %h %h", cut_flag, s_index, s_i, s_q, s_sat);
                sum_cut = cut_flag[0];
            end
        end
    endtask

    task load_corr;
        begin
            status = $fscanf(corrs, "%s", command);
            corr_have = status == 1 && command == "C";
            if (corr_have) begin
                status = $fscanf(corrs, "%h %h %h %h %h %h %h %h %h %h %h %h %h", cut_flag, c_source, c_j, c_p,
                                 c_ri, c_rq, c_store, c_bank, c_tag, c_restart, c_pv, c_select, c_found);
                corr_cut = cut_flag[0];
            end
        end
    endtask

    task core_reset_started;
        begin
            while (header_have && header_cut)
                load_header;
            while (sum_have && sum_cut)
                load_sum;
            while (corr_have && corr_cut)
                load_corr;
        end
    endtask

    // DEFRAMER AND COMPOSER MONITORS
    reg [31:0] r_ok, r_second, r_block, r_ws, r_contributors, r_partial, r_sat, r_dist, r_errors;
    reg ok;

    task check_core_outputs;
        begin
            if (frame_done) begin
                status = $fscanf(reports, "%s", command);
                if (status != 1 || command != "F") begin
                    count_check(report_group, 1'b0);
                    if (show_failure(report_group))
                        $display("FAIL unexpected frame report at cycle %0d: ok %0d %0d.%0d", cycle, frame_ok,
                                 frame_second, frame_block);
                end else begin
                    status = $fscanf(reports, "%h %h %h %h %h %h %h %h %h", r_ok, r_second, r_block, r_ws,
                                     r_contributors, r_partial, r_sat, r_dist, r_errors);
                    ok = frame_ok == r_ok[0] && frame_second == r_second && frame_block == r_block[17:0] &&
                         frame_weight_set == r_ws[7:0] && frame_contributors == r_contributors[7:0] &&
                         frame_partial == r_partial[7:0] && frame_saturated == r_sat[0] &&
                         frame_disturbed == r_dist[0] && crc_errors == r_errors;
                    count_check(report_group, ok);
                    if (!ok && show_failure(report_group))
                        $display("FAIL frame report at cycle %0d: ok %0d %0d.%0d ws %h masks %h %h sat %0d dist %0d errors %0d, expected ok %0d %0d.%0d ws %h masks %h %h sat %0d dist %0d errors %0d",
                                 cycle, frame_ok, frame_second, frame_block, frame_weight_set, frame_contributors,
                                 frame_partial, frame_saturated, frame_disturbed, crc_errors, r_ok, r_second, r_block,
                                 r_ws, r_contributors, r_partial, r_sat, r_dist, r_errors);
                end
            end

            if (out_header_valid) begin
                ok = header_have && out_second == h_second && out_block == h_block[17:0] &&
                     out_contributors == h_contributors[7:0] && out_partial == h_partial[7:0] &&
                     out_saturated == h_saturated[0] && out_disturbed == h_disturbed[0] && out_grid_lost == h_lost[0] &&
                     out_code_bank == h_code_bank[0];
                count_check(header_group, ok);
                if (!ok && show_failure(header_group))
                    $display("FAIL header at cycle %0d: %0d.%0d masks %h %h sat %0d dist %0d lost %0d bank %0d, expected %0d.%0d masks %h %h sat %0d dist %0d lost %0d bank %0d",
                             cycle, out_second, out_block, out_contributors, out_partial, out_saturated, out_disturbed,
                             out_grid_lost, out_code_bank, h_second, h_block, h_contributors, h_partial, h_saturated,
                             h_disturbed, h_lost, h_code_bank);
                if (header_have)
                    load_header;
            end

            if (sum_valid) begin
                ok = sum_have && sum_index == s_index[8:0] && sum_i == s_i[19:0] && sum_q == s_q[19:0] &&
                     sat_event == s_sat[0];
                count_check(sums_group, ok);
                if (!ok && show_failure(sums_group))
                    $display("FAIL sum at cycle %0d: index %0d i %0d q %0d sat %0d, expected index %0d i %0d q %0d sat %0d",
                             cycle, sum_index, $signed(sum_i), $signed(sum_q), sat_event, s_index,
                             $signed(s_i[19:0]), $signed(s_q[19:0]), s_sat);
                if (sum_have)
                    load_sum;
            end else if (sat_event) begin
                count_check(sums_group, 1'b0);
                if (show_failure(sums_group))
                    $display("FAIL saturation event without a sum at cycle %0d", cycle);
            end

            // Samples count only where the specification fixes them: own
            // groups and present groups of a used upstream frame.
            if (corr_valid) begin
                ok = corr_have && corr_source == c_source[2:0] && corr_j == c_j[1:0] && corr_p == c_p[3:0] &&
                     corr_store_block == c_store[4:0] && corr_bank == c_bank[0] && corr_tag == c_tag[5:0] &&
                     corr_restart == c_restart[0] && corr_product_valid == c_pv[0] &&
                     (!c_found[0] || (corr_r_i == c_ri[11:0] && corr_r_q == c_rq[11:0])) &&
                     (!c_pv[0] || corr_select_number == c_select[7:0]);
                count_check(corr_group, ok);
                if (!ok && show_failure(corr_group))
                    $display("FAIL correlator entry at cycle %0d: source %0d j %0d p %0d r %h %h store %0d bank %0d tag %h restart %0d valid %0d select %0d, expected source %0d j %0d p %0d r %h %h store %0d bank %0d tag %h restart %0d valid %0d select %0d",
                             cycle, corr_source, corr_j, corr_p, corr_r_i, corr_r_q, corr_store_block, corr_bank,
                             corr_tag, corr_restart, corr_product_valid, corr_select_number, c_source, c_j, c_p,
                             c_ri[11:0], c_rq[11:0], c_store, c_bank, c_tag, c_restart, c_pv, c_select);
                if (corr_have)
                    load_corr;
            end
        end
    endtask

    // LINE RECEIVER
    // Every lane is sampled in the middle of each bit. D0, the first bit
    // after a rising SCLK edge, carries word bit 4i + 3 of pair i.
    reg [31:0] line_word = 32'd0;
    integer    since_tx_reset = 0;
    reg        receiving_started = 1'b0;
    reg [3:0]  clock_bits;
    reg [7:0]  bits [0:3];
    integer    n, lane;

    always @(posedge sclk) begin
        #834  bits[0] = ring_tx_data; clock_bits[3] = ring_tx_clk;
        #1667 bits[1] = ring_tx_data; clock_bits[2] = ring_tx_clk;
        #1667 bits[2] = ring_tx_data; clock_bits[1] = ring_tx_clk;
        #1667 bits[3] = ring_tx_data; clock_bits[0] = ring_tx_clk;
        for (lane = 0; lane < 8; lane = lane + 1)
            for (n = 0; n < 4; n = n + 1)
                line_word[4 * lane + 3 - n] = bits[n][lane];
        receive_word(line_word);
        since_tx_reset = tx_rst ? 0 : since_tx_reset + 1;
        if (since_tx_reset > 4 && receiving_started) begin
            count_check(clock_group, clock_bits == 4'b1010);
            if (clock_bits != 4'b1010 && show_failure(clock_group))
                $display("FAIL forwarded clock bits %b", clock_bits);
        end
    end

    // FRAME ASSEMBLY
    // A frame is the 751 words from a sync word that follows an idle word.
    // An idle word followed by sync inside a frame marks a frame cut short.
    reg [31:0] frame_words [0:750];
    reg [31:0] previous_word = 32'd0;
    reg        in_frame = 1'b0;
    integer    frame_length = 0;
    integer    cut_frames = 0;

    task receive_word(input [31:0] word);
        begin
            if (word == 32'hAAAAAAAA && previous_word == 32'hCCCCCCCC) begin
                if (in_frame)
                    cut_frames = cut_frames + 1;
                in_frame = 1'b1;
                receiving_started = 1'b1;
                frame_length = 0;
            end
            if (in_frame) begin
                frame_words[frame_length] = word;
                frame_length = frame_length + 1;
                if (frame_length == 751) begin
                    in_frame = 1'b0;
                    compare_frame;
                end
            end
            previous_word = word;
        end
    endtask

    // EXPECTED FRAMES
    // A frame near a ring_tx reset is optional. A received frame may match
    // any optional frame ahead of the next required one, and a received
    // frame that matches none of them is taken as the optional frame the
    // reset cut.
    localparam MAX_FRAMES = 256;
    reg [31:0] tx_words [0:MAX_FRAMES*751-1];
    reg        tx_optional [0:MAX_FRAMES-1];
    integer    tx_total = 0;
    integer    tx_next = 0;
    reg [31:0] t_optional, t_word;
    integer    w, mismatches, shown_words, look, found;

    task load_frames;
        reg more;
        begin
        more = 1'b1;
        while (more) begin
            status = $fscanf(frames, "%s", command);
            more = status == 1 && command == "T" && tx_total < MAX_FRAMES;
            if (more) begin
                status = $fscanf(frames, "%h", t_optional);
                tx_optional[tx_total] = t_optional[0];
                for (w = 0; w < 751; w = w + 1) begin
                    status = $fscanf(frames, "%h", t_word);
                    tx_words[751 * tx_total + w] = t_word;
                end
                tx_total = tx_total + 1;
            end
        end
        end
    endtask

    function integer differences(input integer frame);
        integer word;
        begin
            differences = 0;
            for (word = 0; word < 751; word = word + 1)
                if (frame_words[word] != tx_words[751 * frame + word])
                    differences = differences + 1;
        end
    endfunction

    task compare_frame;
        begin
            if ($test$plusargs("trace"))
                $display("received frame %0d.%0d at %0t", frame_words[1], frame_words[2] & 32'h3FFFF, $time);
            found = -1;
            look = tx_next;
            while (found < 0 && look < tx_total) begin
                if (differences(look) == 0)
                    found = look;
                else if (tx_optional[look])
                    look = look + 1;
                else
                    look = tx_total;
            end
            if (found >= 0) begin
                count_check(tx_group, 1'b1);
                tx_next = found + 1;
            end else if (tx_next < tx_total && tx_optional[tx_next]) begin
                cut_frames = cut_frames + 1;
                tx_next = tx_next + 1;
            end else begin
                count_check(tx_group, 1'b0);
                if (show_failure(tx_group)) begin
                    if (tx_next < tx_total) begin
                        $display("FAIL ring_tx frame %0d.%0d: %0d words differ", tx_words[751 * tx_next + 1],
                                 tx_words[751 * tx_next + 2] & 32'h3FFFF, differences(tx_next));
                        shown_words = 0;
                        for (w = 0; w < 751; w = w + 1)
                            if (frame_words[w] != tx_words[751 * tx_next + w] && shown_words < 8) begin
                                $display("  word %0d: %h, expected %h", w, frame_words[w], tx_words[751 * tx_next + w]);
                                shown_words = shown_words + 1;
                            end
                    end else begin
                        $display("FAIL ring_tx sent a frame %0d.%0d that was not expected", frame_words[1],
                                 frame_words[2] & 32'h3FFFF);
                    end
                end
                if (tx_next < tx_total)
                    tx_next = tx_next + 1;
            end
        end
    endtask

    always @(tx_rst)
        if ($test$plusargs("trace"))
            $display("tx_rst %0d at %0t", tx_rst, $time);
    always @(posedge tick)
        if ($test$plusargs("trace") && tick_block > 195300)
            $display("tick %0d.%0d at %0t", tick_second, tick_block, $time);

    // MAIN LOOP
    integer drain = 0;

    always @(negedge clk) begin
        check_core_outputs;
        step_vectors;
        cycle = cycle + 1;
        if (finished) begin
            drain = drain + 1;
            if (drain == 2000) begin
                // every record must have been used
                status = $fscanf(reports, "%s", command);
                count_check(report_group, command == "E");
                count_check(header_group, !header_have);
                count_check(sums_group, !sum_have);
                count_check(corr_group, !corr_have);
                while (tx_next < tx_total && tx_optional[tx_next])
                    tx_next = tx_next + 1;
                count_check(tx_group, tx_next == tx_total);
                if (command != "E" || header_have || sum_have || corr_have || tx_next != tx_total)
                    $display("FAIL records left over: report %0d header %0d sum %0d corr %0d frames %0d",
                             command != "E", header_have, sum_have, corr_have, tx_total - tx_next);
                $display("frames cut short on the line: %0d, expected frames %0d", cut_frames, tx_total);
                report_and_finish;
            end
        end
    end

endmodule

`default_nettype wire
