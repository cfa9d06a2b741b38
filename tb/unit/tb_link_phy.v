`timescale 1ps / 1ps
`default_nettype none

module tb_link_phy #(
    parameter PAIRS = 8
);

    localparam WORD_BITS = 4 * PAIRS;
    localparam [WORD_BITS-1:0] IDLE = {PAIRS{4'hC}};
    localparam [WORD_BITS-1:0] SYNC = {PAIRS{4'hA}};
    localparam [WORD_BITS-1:0] FILL = {PAIRS{4'h5}};
    localparam MAX_SEGMENTS = 8;
    localparam MAX_EYES = 4;
    localparam SETTLE_WORDS = 6 * 768;      // words checked after link_trained
    localparam TIMEOUT_PS = 64'd3_000_000_000;

    `include "tb_report.vh"

    // SETTINGS
    // settings.txt holds U <unit interval ps> <zone ps> <margin in hundredths of a step>
    // <shortest and longest training in words>, then P <pair> <phase ps> <eyes> <centre>... with centres in
    // hundredths of a step, then the traffic as I <idle words> and F <frames> <length> <gap>.
    // The last segment repeats for ever. A line L <loss words> <allowance> <short run> adds the
    // runs without an idle word after the first checks. A line S <half eye in hundredths of a step>
    // marks a case whose traffic splits the eye, which is judged against the steps the sweep saw.
    reg [8*512-1:0] directory;
    integer handle, scanned;
    reg [8*8-1:0] tag;
    integer unit_interval, zone, margin, training_least, training_most;
    integer phase [0:PAIRS-1];
    integer eyes [0:PAIRS-1];
    integer centre [0:PAIRS*MAX_EYES-1];
    integer segment_kind [0:MAX_SEGMENTS-1];   // 0 idle, 1 frames
    integer segment_count [0:MAX_SEGMENTS-1];
    integer segment_length [0:MAX_SEGMENTS-1];
    integer segment_gap [0:MAX_SEGMENTS-1];
    integer segments;
    integer frame_length;
    integer pair, eye, value;
    integer pair_phase, pair_eyes, count, length, gap;
    integer loss_words = 0;
    integer loss_allowance = 0;
    integer short_run = 0;
    integer half_eye = 0;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        handle = $fopen({directory, "/settings.txt"}, "r");
        if (!handle) begin
            $display("cannot open settings.txt in %0s", directory);
            $display("0 passed, 1 failed");
            $finish;
        end
        scanned = $fscanf(handle, " %s %d %d %d %d %d", tag, unit_interval, zone, margin, training_least,
                          training_most);
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            scanned = $fscanf(handle, " %s %d %d %d", tag, value, pair_phase, pair_eyes);
            phase[pair] = pair_phase;
            eyes[pair]  = pair_eyes;
            for (eye = 0; eye < pair_eyes; eye = eye + 1) begin
                scanned = $fscanf(handle, " %d", value);
                centre[MAX_EYES*pair + eye] = value;
            end
        end
        segments = 0;
        frame_length = 0;
        while ($fscanf(handle, " %s", tag) == 1) begin
            if (tag == "L") begin
                scanned = $fscanf(handle, " %d %d %d", loss_words, loss_allowance, short_run);
            end else if (tag == "S") begin
                scanned = $fscanf(handle, " %d", half_eye);
            end else begin
                segment_kind[segments] = tag == "F";
                if (tag == "F") begin
                    scanned = $fscanf(handle, " %d %d %d", count, length, gap);
                    frame_length = length;
                end else begin
                    scanned = $fscanf(handle, " %d", count);
                    length = 0;
                    gap    = 0;
                end
                segment_count[segments]  = count;
                segment_length[segments] = length;
                segment_gap[segments]    = gap;
                segments = segments + 1;
            end
        end
        $fclose(handle);
    end

    // FRAME CONTENT
    function [WORD_BITS-1:0] payload(input integer frame, input integer index);
        reg [31:0] mixed;
        begin
            mixed = frame * 32'h9E37_79B1 ^ index * 32'h85EB_CA77;
            mixed = mixed ^ (mixed >> 15);
            mixed = mixed * 32'h2C1B_3C6D;
            mixed = mixed ^ (mixed >> 12);
            payload = {2{mixed, mixed[7:0] ^ mixed[31:24]}};
        end
    endfunction

    function [WORD_BITS-1:0] frame_word(input integer frame, input integer index);
        begin
            if (index == 0)
                frame_word = SYNC;
            else if (index == 1)
                frame_word = frame;
            else
                frame_word = payload(frame, index);
        end
    endfunction

    // TRAFFIC
    integer segment = 0;
    integer segment_done = 0;               // frames or idle words of this segment
    integer frame_index = 0;
    integer word_index = 0;                 // within the frame and its gap
    integer frames_sent = 0;

    task next_word(output [WORD_BITS-1:0] word);
        begin
            if (segment_kind[segment] == 0) begin
                word = IDLE;
                segment_done = segment_done + 1;
                if (segment_done == segment_count[segment] && segment + 1 < segments) begin
                    segment = segment + 1;
                    segment_done = 0;
                    word_index = 0;
                end
            end else begin
                word = word_index < segment_length[segment] ? frame_word(frame_index, word_index) : IDLE;
                word_index = word_index + 1;
                if (word_index == segment_length[segment] + segment_gap[segment]) begin
                    word_index = 0;
                    frame_index = frame_index + 1;
                    frames_sent = frames_sent + 1;
                    segment_done = segment_done + 1;
                    if (segment_done == segment_count[segment] && segment + 1 < segments) begin
                        segment = segment + 1;
                        segment_done = 0;
                    end
                end
            end
        end
    endtask

    // FILL RUNS
    // Fill words stand in for the traffic, which waits meanwhile. A run starts
    // only between two idle words of a gap, so it is exactly the run of words
    // without an idle word.
    integer fill_left = 0;                  // fill words still to send
    integer fill_sent = 0;                  // fill words of the current run
    reg     sent_idle = 1'b0;
    reg     idle_next;

    // LINE
    // The forwarded clock changes at each bit boundary. A data pair changes
    // its phase later, and each transition also lands a zone later at random,
    // so a sample taken inside the zone is old or new with equal chance and
    // the eye has sharp edges at known delays.
    reg                  link_clk = 1'b0;
    reg  [PAIRS-1:0]     link_data = {PAIRS{1'b0}};
    reg  [WORD_BITS-1:0] word = IDLE;
    integer              bit_index = 0;
    event                bit_start;

    initial begin
        #1;
        wait (segments > 0);
        forever begin
            if (bit_index == 0) begin
                idle_next = segment_kind[segment] == 0 || word_index >= segment_length[segment];
                if (fill_left > 0 && (fill_sent > 0 || (sent_idle && idle_next))) begin
                    word      = FILL;
                    fill_left = fill_left - 1;
                    fill_sent = fill_sent + 1;
                end else begin
                    next_word(word);
                end
                sent_idle = word == IDLE;
            end
            link_clk = !link_clk;
            -> bit_start;
            #(unit_interval);
            bit_index = (bit_index + 1) % 4;
        end
    end

    // A transition can still be on its way when the next one starts, so each
    // pair keeps its transitions in a queue with their due times. Verilator
    // would drop the pending one of two overlapping delayed assignments.
    localparam QUEUE_DEPTH = 4;

    genvar i;
    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : line
            reg     level = 1'b0;
            reg     next_level;
            integer lane_seed;
            integer late;
            reg     [63:0] due [0:QUEUE_DEPTH-1];
            reg     queued_level [0:QUEUE_DEPTH-1];
            integer head = 0;
            integer tail = 0;

            initial lane_seed = 1000 + i;

            always @(bit_start) begin
                next_level = word[4*i + 3 - bit_index];
                if (next_level != level) begin
                    level = next_level;
                    late = ($random(lane_seed) & 1) ? zone : 0;
                    due[tail] = $time + phase[i] + late;
                    queued_level[tail] = next_level;
                    tail = (tail + 1) % QUEUE_DEPTH;
                end
            end

            // Due times rise, because transitions are a bit apart and the
            // random part is shorter than a bit.
            initial forever begin
                wait (head != tail);
                if (due[head] > $time)
                    #(due[head] - $time);
                link_data[i] <= queued_level[head];
                head = (head + 1) % QUEUE_DEPTH;
            end
        end
    endgenerate

    // DUT
    reg                  clk = 1'b0;
    reg                  rst = 1'b1;
    reg                  link_rst = 1'b1;
    wire                 sclk;
    wire                 pair_valid;
    wire [8*PAIRS-1:0]   pair_data;
    wire                 link_trained;

    always #5000 clk = !clk;

    link_phy #(
        .PAIRS (PAIRS)
    ) dut (
        .link_clk     (link_clk),
        .link_data    (link_data),
        .sclk         (sclk),
        .link_rst     (link_rst),
        .clk          (clk),
        .rst          (rst),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .link_trained (link_trained)
    );

    // RESETS
    // link_rst is released on SCLK, as the domain's own synchronizer does.
    reg [63:0] release_cycle = 0;
    reg [63:0] sclk_cycles = 0;
    reg [63:0] trained_cycle = 0;
    reg        released = 1'b0;
    reg        trained_seen = 1'b0;

    always @(posedge sclk)
        sclk_cycles <= sclk_cycles + 1;

    initial begin
        #200_000;
        @(posedge clk) rst <= 1'b0;
        repeat (40) @(posedge sclk);
        link_rst <= 1'b0;
    end

    // The release is taken at the first edge that sees link_rst low, like
    // the other cycle marks, because Verilator can resume the initial block
    // above after the count has moved on.
    always @(posedge sclk)
        if (!link_rst && !released) begin
            released      <= 1'b1;
            release_cycle <= sclk_cycles;
        end

    always @(posedge sclk)
        if (!link_rst && dut.trained && !trained_seen) begin
            trained_seen  <= 1'b1;
            trained_cycle <= sclk_cycles;
        end

    // A receiver that drops trained is loaded as after the link reset, so
    // retraining counts from the cycle after the drop.
    reg [63:0] lost_cycle = 0;
    reg [63:0] retrained_cycle = 0;
    reg        trained_before = 1'b0;
    reg        retrained_seen = 1'b0;

    always @(posedge sclk) begin
        trained_before <= dut.trained;
        if (!link_rst && trained_before && !dut.trained) begin
            lost_cycle     <= sclk_cycles;
            retrained_seen <= 1'b0;
        end else if (lost_cycle != 0 && dut.trained && !retrained_seen) begin
            retrained_seen  <= 1'b1;
            retrained_cycle <= sclk_cycles;
        end
    end

    // RECEIVED WORDS
    // Every word after link_trained must be idle, a fill word, or belong to a
    // whole frame that follows an idle word. The check starts at the first
    // idle word.
    localparam [2:0] WAIT_IDLE = 3'd0, BETWEEN = 3'd1, NUMBER = 3'd2, BODY = 3'd3;

    reg [2:0]  receive_state = WAIT_IDLE;
    integer    received_frame;
    integer    received_index;
    integer    frames_received = 0;
    integer    idle_received = 0;
    integer    stream_errors = 0;
    integer    words_checked = 0;
    integer    fill_received = 0;

    task take(input [WORD_BITS-1:0] received);
        begin
            words_checked = words_checked + 1;
            case (receive_state)
                WAIT_IDLE:
                    if (received == IDLE)
                        receive_state = BETWEEN;
                BETWEEN:
                    if (received == IDLE) begin
                        idle_received = idle_received + 1;
                    end else if (received == FILL && loss_words > 0) begin
                        fill_received = fill_received + 1;
                    end else if (received == SYNC) begin
                        receive_state = NUMBER;
                    end else begin
                        stream_errors = stream_errors + 1;
                        if (stream_errors <= 4)
                            $display("FAIL %0t word %h between frames", $time, received);
                        receive_state = WAIT_IDLE;
                    end
                NUMBER: begin
                    received_frame = received;
                    received_index = 2;
                    receive_state  = BODY;
                end
                default: begin
                    if (received != payload(received_frame, received_index)) begin
                        stream_errors = stream_errors + 1;
                        if (stream_errors <= 4)
                            $display("FAIL %0t frame %0d word %0d is %h", $time, received_frame, received_index,
                                     received);
                        receive_state = WAIT_IDLE;
                    end else begin
                        received_index = received_index + 1;
                        if (received_index == frame_length) begin
                            frames_received = frames_received + 1;
                            receive_state   = BETWEEN;
                        end
                    end
                end
            endcase
        end
    endtask

    always @(posedge clk)
        if (!link_trained)
            receive_state = WAIT_IDLE;
        else if (pair_valid) begin
            take(pair_data[8*PAIRS-1:4*PAIRS]);
            take(pair_data[4*PAIRS-1:0]);
        end

    // SWEEP RECORD
    // The steps each pass of the sweep saw good, taken in the cycle in which
    // the receiver stores its first pass. A retrained link overwrites them.
    localparam STEPS = 64;
    localparam EVALUATE_STATE = 3;

    reg [PAIRS-1:0] first_pass [0:STEPS-1];
    reg [PAIRS-1:0] second_pass [0:STEPS-1];
    reg             trace = 1'b0;
    integer         step;

    initial begin
        for (step = 0; step < STEPS; step = step + 1) begin
            first_pass[step]  = {PAIRS{1'b0}};
            second_pass[step] = {PAIRS{1'b0}};
        end
        trace = $test$plusargs("trace");
    end

    always @(posedge sclk)
        if (!link_rst && dut.state == EVALUATE_STATE && dut.pass == PAIRS + 2) begin
            if (dut.recheck)
                second_pass[dut.tap[6:1]] <= dut.seen;
            else
                first_pass[dut.tap[6:1]] <= dut.seen;
            if (trace)
                $display("tap %0d pass %0d judged %0d words after release, seen %b", dut.tap, dut.recheck + 1,
                         sclk_cycles - release_cycle, dut.seen);
        end

    // CHECKS
    integer placement_group, training_group, stream_group, loss_group, split_group;
    event   finish_checks;
    reg     training_ok;
    reg     loss_ok;
    integer frames_before = 0;
    integer idle_before = 0;
    integer checked_before = 0;
    integer trained_falls = 0;
    integer falls_before;
    integer loss_count;

    always @(negedge link_trained)
        trained_falls = trained_falls + 1;

    task wait_settled;
        begin
            fork
                begin
                    wait (link_trained);
                    while (words_checked < checked_before + SETTLE_WORDS)
                        @(posedge clk);
                end
                #(TIMEOUT_PS);
            join_any
            disable fork;
        end
    endtask

    task check_trained(input [63:0] start, input [63:0] finish);
        begin
            if (!link_trained) begin
                $display("FAIL %0t link_trained never asserted", $time);
                count_check(training_group, 1'b0);
            end else begin
                training_ok = finish - start >= training_least && finish - start <= training_most;
                count_check(training_group, training_ok);
                if (!training_ok)
                    $display("FAIL training took %0d words, expected %0d to %0d", finish - start,
                             training_least, training_most);
            end
            $display("trained after %0d words, %0d frames sent", finish - start, frames_sent);

            -> finish_checks;
            #1;
            count_check(stream_group, stream_errors == 0 &&
                                      (frame_length == 0 ? idle_received - idle_before > 1000
                                                         : frames_received - frames_before >= 3));
            $display("received %0d frames and %0d idle words, %0d errors", frames_received - frames_before,
                     idle_received - idle_before, stream_errors);
        end
    endtask

    initial begin
        open_group("placement");
        placement_group = group_now;
        open_group("training_time");
        training_group = group_now;
        open_group("stream");
        stream_group = group_now;
        open_group("loss");
        loss_group = group_now;
        open_group("split_eye");
        split_group = group_now;

        wait_settled;
        check_trained(release_cycle, trained_cycle);

        if (loss_words > 0) begin
            // SHORT RUN
            // Wait a loss count after the run, far beyond the latency to
            // link_trained, before looking for a drop.
            falls_before = trained_falls;
            fill_sent    = 0;
            fill_left    = short_run;
            wait (fill_sent == short_run);
            repeat (loss_words) @(posedge sclk);

            loss_ok = link_trained && trained_falls == falls_before && fill_received == short_run;
            count_check(loss_group, loss_ok);
            $display("%0s link_trained held over %0d words without an idle word, %0d fill words received",
                     loss_ok ? "pass" : "FAIL", short_run, fill_received);

            // LOST IDLE WORDS
            // The fill goes on until link_trained falls, or up to twice the
            // loss count. The count at the fall includes the word being sent,
            // so a whole loss count of words needs one more.
            fill_sent = 0;
            fill_left = 2 * loss_words;
            fork
                @(negedge link_trained);
                wait (fill_left == 0);
            join_any
            disable fork;
            loss_count = fill_sent;
            fill_left  = 0;

            loss_ok = !link_trained && loss_count > loss_words && loss_count <= loss_words + loss_allowance;
            count_check(loss_group, loss_ok);
            $display("%0s link_trained fell after %0d words without an idle word, expected %0d to %0d",
                     loss_ok ? "pass" : "FAIL", loss_count, loss_words + 1, loss_words + loss_allowance);

            // RETRAINING
            frames_before  = frames_received;
            idle_before    = idle_received;
            checked_before = words_checked;
            wait_settled;
            check_trained(lost_cycle, retrained_cycle);
        end

        report_and_finish;
    end

    // Every pair is judged in one process, because the check tasks are
    // shared and Icarus may switch processes inside a task call.
    integer landed_tap [0:PAIRS-1];

    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : landing
            always @(finish_checks)
                landed_tap[i] = dut.lane[i].delay.tap;
        end
    endgenerate

    integer landed;
    integer judged_pair;
    integer k;
    integer distance;
    integer best;
    reg     good;
    reg     last_good;
    reg     bounded;
    integer run_start;
    integer span;
    integer runs;
    integer first_start;
    integer widest_start;
    integer widest_span;
    integer middle;
    reg     split_ok;

    always @(finish_checks) begin
        #0;
        for (judged_pair = 0; judged_pair < PAIRS; judged_pair = judged_pair + 1) begin
            landed = landed_tap[judged_pair];
            best = 1 << 30;
            for (k = 0; k < eyes[judged_pair]; k = k + 1) begin
                distance = 100 * landed - centre[MAX_EYES*judged_pair + k];
                if (distance < 0)
                    distance = -distance;
                if (distance < best)
                    best = distance;
            end

            if (half_eye == 0) begin
                count_check(placement_group, best <= margin);
                $display("%s pair %0d at step %0d, %0d.%02d steps from the nearest eye centre",
                         best <= margin ? "pass" : "FAIL", judged_pair, landed, best / 100, best % 100);
            end else begin
                // Runs of good steps bounded on both sides by a bad step, of
                // at least 8 taps, as the eye search counts them. A run that
                // starts at tap 0 has no bad step before it.
                last_good    = 1'b1;
                bounded      = 1'b0;
                run_start    = 0;
                runs         = 0;
                first_start  = -1;
                widest_start = -1;
                widest_span  = -1;
                for (k = 0; k < STEPS; k = k + 1) begin
                    good = first_pass[k][judged_pair] || second_pass[k][judged_pair];
                    if (good && !last_good) begin
                        run_start = 2 * k;
                        bounded   = 1'b1;
                    end else if (!good && last_good && bounded) begin
                        span = 2 * k - run_start - 1;
                        if (span >= 7) begin
                            runs = runs + 1;
                            if (runs == 1)
                                first_start = run_start;
                            if (span > widest_span) begin
                                widest_span  = span;
                                widest_start = run_start;
                            end
                        end
                    end
                    last_good = good;
                end
                middle = widest_start + widest_span / 2;

                split_ok = runs >= 2 && widest_start != first_start;
                count_check(split_group, split_ok);
                $display("%s pair %0d saw %0d bounded runs, the widest taps %0d to %0d, the first from tap %0d",
                         split_ok ? "pass" : "FAIL", judged_pair, runs, widest_start, widest_start + widest_span,
                         first_start);
                count_check(placement_group, landed == middle);
                $display("%s pair %0d at step %0d, middle of the widest run %0d",
                         landed == middle ? "pass" : "FAIL", judged_pair, landed, middle);
                count_check(placement_group, best <= half_eye);
                $display("%s pair %0d at step %0d, %0d.%02d steps from the eye centre, inside the eye",
                         best <= half_eye ? "pass" : "FAIL", judged_pair, landed, best / 100, best % 100);
            end
        end
    end

endmodule

`default_nettype wire
