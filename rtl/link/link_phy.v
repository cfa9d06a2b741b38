// LVDS link capture with per-bit delay training, word alignment and the crossing into core.
`default_nettype none

module link_phy #(
    parameter PAIRS = 10,
    parameter TAP_DWELL = 1024,         // SCLK cycles watched at each tap, one block and a run
    parameter IDLE_RUN = 12,            // equal idle nibbles in a row that make a tap good
    parameter [6:0] HALF_UI_TAPS = 33,  // half a bit at the assumed 25 ps a tap
    parameter [6:0] MIN_EYE_TAPS = 8,
    parameter LOSS_WORDS = 1024         // power of two, retrains after LOSS_WORDS - 1 (1,023) words without an idle word
) (
    input  wire               link_clk,
    input  wire [PAIRS-1:0]   link_data,
    output wire               sclk,
    input  wire               link_rst,

    input  wire               clk,
    input  wire               rst,
    output wire               pair_valid,
    output wire [8*PAIRS-1:0] pair_data,
    output reg                link_trained
);

    localparam [4*PAIRS-1:0] IDLE_WORD = {PAIRS{4'b1100}};
    localparam [6:0] LAST_STEP = 7'd126;    // sweep steps are the even taps
    localparam RUN_BITS = $clog2(IDLE_RUN + 1);
    localparam TIMER_BITS = $clog2(TAP_DWELL + 1);
    localparam LOSS_BITS = $clog2(LOSS_WORDS);
    localparam integer         LOSS_BEFORE_COUNT = LOSS_WORDS - 2;
    localparam [LOSS_BITS-1:0] LOSS_BEFORE_END = LOSS_BEFORE_COUNT[LOSS_BITS-1:0];

    // A wait of n cycles loads the timer with n - 2, and the wait ends when
    // the timer has counted below zero.
    localparam [TIMER_BITS:0]   DWELL_WAIT = TAP_DWELL - 2;
    localparam [TIMER_BITS:0]   SETTLE_WAIT = 15;
    localparam [TIMER_BITS:0]   LOAD_WAIT = 3;
    localparam [TIMER_BITS:0]   FILL_WAIT = 7;
    localparam [TIMER_BITS:0]   DECIDE_WAIT = 2;
    // The run counts repeats of the previous nibble, and the tap is marked
    // one repeat after the count is full, so the count stops two short.
    localparam [RUN_BITS-1:0]   RUN_FULL = IDLE_RUN - 2;
    localparam PAIR_BITS = $clog2(PAIRS);
    localparam PASS_BITS = $clog2(PAIRS + 5);
    localparam integer          PAIR_COUNT = PAIRS;
    localparam integer          EVALUATE_COUNT = PAIRS + 2;
    localparam integer          PLACE_COUNT = PAIRS + 4;
    localparam [PASS_BITS-1:0]  READ_PASSES = PAIR_COUNT[PASS_BITS-1:0];
    localparam [PASS_BITS-1:0]  EVALUATE_PASS = EVALUATE_COUNT[PASS_BITS-1:0];
    localparam [PASS_BITS-1:0]  PLACE_PASS = PLACE_COUNT[PASS_BITS-1:0];

    // CLOCKING
    wire eclk;

    ECLKSYNCB edge_sync (
        .ECLKI (link_clk),
        .STOP  (1'b0),
        .ECLKO (eclk)
    );

    // The divider is never reset, because its output clocks the reset
    // synchronizer of this domain.
    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

    // CAPTURE
    reg                delay_loadn;
    reg  [PAIRS-1:0]   delay_move;
    wire [PAIRS-1:0]   delayed;
    wire [4*PAIRS-1:0] captured;

    genvar i;
    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : lane
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (link_data[i]),
                .LOADN     (delay_loadn),
                .MOVE      (delay_move[i]),
                .DIRECTION (1'b0),
                .Z         (delayed[i]),
                /* verilator lint_off PINCONNECTEMPTY */
                // The counter position is tracked in fabric.
                .CFLAG     ()
                /* verilator lint_on PINCONNECTEMPTY */
            );

            IDDRX2F deserializer (
                .D       (delayed[i]),
                .SCLK    (sclk),
                .ECLK    (eclk),
                .RST     (1'b0),
                .ALIGNWD (1'b0),
                .Q0      (captured[4*i+3]),
                .Q1      (captured[4*i+2]),
                .Q2      (captured[4*i+1]),
                .Q3      (captured[4*i])
            );
        end
    endgenerate

    // TRAINING SEQUENCER
    localparam [3:0] LOAD       = 4'd0,
                     SETTLE     = 4'd1,
                     DWELL      = 4'd2,
                     EVALUATE   = 4'd3,
                     MOVE       = 4'd4,
                     PLACE      = 4'd5,
                     PLACE_LOAD = 4'd6,
                     PLACE_MOVE = 4'd7,
                     ALIGN      = 4'd8,
                     FILL       = 4'd9,
                     LOCKED     = 4'd10;

    reg [3:0]            state;
    reg [TIMER_BITS:0]   timer;
    reg [1:0]            move_phase;        // pulse in phases 1 and 2, next tap in phase 3
    reg [PASS_BITS-1:0]  pass;              // pair visited by the shared unit
    reg [6:0]            tap;               // sweep tap, then placement step
    reg                  sweeping;
    reg                  recheck;           // second pass of the sweep
    reg                  second_move;
    reg                  watching;          // idle runs are counted
    reg                  trained;
    reg [LOSS_BITS-1:0]  words_since_idle;
    reg                  word_is_idle;
    reg                  idle_lost;         // words_since_idle at its end
    reg                  place_failed;
    reg [5:0]            align_retries;

    reg [PAIRS-1:0]      seen;              // a full idle run at this tap
    reg [2*PAIRS-1:0]    position;          // first bit of the idle pattern in a nibble
    reg [7*PAIRS-1:0]    target;
    reg [PAIRS-1:0]      more_delay;        // target above the target of pair 0
    reg [PAIRS-1:0]      arrived;
    reg                  aligned;           // every pair found, and a free start for the cut
    reg                  retry_allowed;     // a pair saw no run, and retries are left

    wire timer_done = timer[TIMER_BITS];
    wire move_pulse = move_phase == 2'd1 || move_phase == 2'd2;

    // The tap compare is a cycle late. The tap holds still for at least
    // three cycles before it is used, and the direct compare into the timer
    // missed the SCLK on grade 7. Tap 126 ends a sweep pass, and in
    // placement it is the last tap from which a pair still steps up.
    reg tap_end;

    always @(posedge sclk)
        tap_end <= tap == LAST_STEP;

    always @(posedge sclk) begin
        delay_move <= {PAIRS{1'b0}};
        pass       <= pass + 1'b1;
        timer      <= timer - 1'b1;
        move_phase <= move_phase + 1'b1;

        if (link_rst) begin
            state            <= LOAD;
            timer            <= LOAD_WAIT;
            tap              <= 7'd0;
            sweeping         <= 1'b1;
            recheck          <= 1'b0;
            second_move      <= 1'b0;
            watching         <= 1'b0;
            trained          <= 1'b0;
            delay_loadn      <= 1'b0;
            words_since_idle <= {LOSS_BITS{1'b0}};
            idle_lost        <= 1'b0;
        end else begin
            case (state)
                LOAD: begin
                    delay_loadn <= 1'b0;
                    tap         <= 7'd0;
                    sweeping    <= 1'b1;
                    second_move <= 1'b0;
                    trained     <= 1'b0;
                    if (timer_done) begin
                        delay_loadn <= 1'b1;
                        timer       <= SETTLE_WAIT;
                        state       <= SETTLE;
                    end
                end

                SETTLE: begin
                    if (timer_done) begin
                        watching <= 1'b1;
                        timer    <= DWELL_WAIT;
                        state    <= DWELL;
                    end
                end

                DWELL: begin
                    pass <= {PASS_BITS{1'b0}};
                    if (timer_done) begin
                        watching <= 1'b0;
                        timer    <= DECIDE_WAIT;
                        state    <= sweeping ? EVALUATE : ALIGN;
                    end
                end

                // Each pass visits the even taps. The second starts again
                // from tap 0 and takes a step as good if either pass saw it.
                EVALUATE: begin
                    move_phase <= 2'd0;
                    timer      <= LOAD_WAIT;
                    if (pass == EVALUATE_PASS) begin
                        pass <= {PASS_BITS{1'b0}};
                        if (!tap_end)
                            state <= MOVE;
                        else if (recheck)
                            state <= PLACE;
                        else begin
                            recheck <= 1'b1;
                            state   <= LOAD;
                        end
                    end
                end

                MOVE: begin
                    if (move_pulse)
                        delay_move <= {PAIRS{1'b1}};
                    if (&move_phase) begin
                        tap         <= tap + 1'b1;
                        second_move <= !second_move;
                        if (second_move) begin
                            timer <= SETTLE_WAIT;
                            state <= SETTLE;
                        end
                    end
                end

                PLACE: begin
                    sweeping      <= 1'b0;
                    recheck       <= 1'b0;
                    align_retries <= 6'd0;
                    timer         <= LOAD_WAIT;
                    if (pass == PLACE_PASS)
                        state <= place_failed ? LOAD : PLACE_LOAD;
                end

                PLACE_LOAD: begin
                    delay_loadn <= 1'b0;
                    tap         <= 7'd0;
                    move_phase  <= 2'd0;
                    if (timer_done) begin
                        delay_loadn <= 1'b1;
                        state       <= PLACE_MOVE;
                    end
                end

                // Every pair steps up from tap 0 until it reaches its target.
                PLACE_MOVE: begin
                    if (move_pulse)
                        delay_move <= ~arrived;
                    if (&move_phase) begin
                        tap <= tap + 1'b1;
                        if (tap_end) begin
                            timer <= SETTLE_WAIT;
                            state <= SETTLE;
                        end
                    end
                end

                // Wait for the cut, then take the window choice. A pair
                // that saw no idle run at its placed tap is watched again,
                // up to 63 times, because a stretch of short idle gaps
                // hides the runs for up to 63 blocks.
                ALIGN: begin
                    if (timer_done) begin
                        if (aligned) begin
                            timer <= FILL_WAIT;
                            state <= FILL;
                        end else if (retry_allowed) begin
                            align_retries <= align_retries + 1'b1;
                            timer         <= SETTLE_WAIT;
                            state         <= SETTLE;
                        end else begin
                            timer <= LOAD_WAIT;
                            state <= LOAD;
                        end
                    end
                end

                FILL: begin
                    if (timer_done) begin
                        trained          <= 1'b1;
                        words_since_idle <= {LOSS_BITS{1'b0}};
                        idle_lost        <= 1'b0;
                        state            <= LOCKED;
                    end
                end

                // The end of the count is flagged a cycle ahead, because
                // the all-ones compare into the timer missed the SCLK on
                // grade 7. The link still drops when the count is at its end.
                LOCKED: begin
                    words_since_idle <= word_is_idle ? {LOSS_BITS{1'b0}} : words_since_idle + 1'b1;
                    idle_lost        <= !word_is_idle && words_since_idle == LOSS_BEFORE_END;
                    if (idle_lost) begin
                        trained <= 1'b0;
                        timer   <= LOAD_WAIT;
                        state   <= LOAD;
                    end
                end

                default: begin
                    recheck <= 1'b0;
                    timer   <= LOAD_WAIT;
                    state   <= LOAD;
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // SIMULATION CHECKS
    always @(posedge sclk)
        if (!link_rst && ((state == EVALUATE && pass == EVALUATE_PASS) ||
                          (state == PLACE_MOVE && &move_phase)) && tap_end != (tap == LAST_STEP)) begin
            $display("%m: late tap compare differs from the tap at %0t", $time);
            $stop;
        end

    always @(posedge sclk)
        if (!link_rst && state == LOCKED && idle_lost != &words_since_idle) begin
            $display("%m: idle loss flag differs from the word count at %0t", $time);
            $stop;
        end
`endif

    // FIRST PASS RESULTS
    // A stretch of short idle gaps marks every step it covers as bad. The
    // two watches of a step are a whole pass apart, longer than any such
    // stretch, so the second pass ORs in what the first one saw.
    reg [PAIRS-1:0] first_seen [0:63];
    reg [PAIRS-1:0] recalled;

    always @(posedge sclk) begin
        if (state == EVALUATE && pass == EVALUATE_PASS && !recheck)
            first_seen[tap[6:1]] <= seen;
        recalled <= first_seen[tap[6:1]];
    end

    // EYE SEARCH
    // One unit serves every pair in turn, a pair a cycle, after each step
    // and once more to place the taps. It keeps per pair the widest bounded
    // run of good steps (the first of equal ones) and the span of bad steps,
    // and finds the target tap.
    localparam [38:0] FRESH_TRACK = {7'd0, 32'h8000_0000};      // last tap good, nothing found

    reg [38:0]          track [0:PAIRS-1];
    reg                 read_valid;
    reg [PAIR_BITS-1:0] read_pair;
    reg [38:0]          track_word;
    reg                 track_seen;
    reg                 step_valid;
    reg [PAIR_BITS-1:0] step_pair;
    reg [38:0]          step_track;
    reg                 step_seen;
    reg [6:0]           span_less_one;      // tap - run_start - 1, in taps
    reg                 judged_valid;
    reg [PAIR_BITS-1:0] judged_pair;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [38:0]          judged_track;       // bit 31 is replaced by judged_seen
    /* verilator lint_on UNUSEDSIGNAL */
    reg [6:0]           judged_tap;
    reg                 judged_seen;
    reg [6:0]           judged_span;
    reg                 judged_opens;
    reg                 judged_closes;
    reg [6:0]           judged_middle;
    reg                 write_valid;
    reg [PAIR_BITS-1:0] write_pair;
    reg [38:0]          write_track;
    reg                 choice_valid;
    reg [PAIRS-1:0]     choice_select;      // one-hot pair
    reg [1:0]           choice_found;       // eye, zone
    reg [6:0]           choice_eye;
    reg [7:0]           choice_above;
    reg [6:0]           choice_below;
    reg                 choice_below_ok;
    reg                 placed_valid;
    reg [PAIRS-1:0]     placed_select;
    reg [6:0]           placed_target;
    reg [6:0]           reference_target;
    reg                 later_valid;
    reg [PAIRS-1:0]     later_select;
    reg                 later;

    // The compares and the middle of a closing run are registered a cycle
    // before the new track word is formed, because the two in one cycle
    // missed the link clock on grade 7. A pair's track is read again only
    // at the next step, so the extra cycle is free.
    wire [6:0]  eye_span     = step_track[38:32];  // eye width less one
    wire        last_stable  = step_track[31];
    wire        left_bounded = step_track[30];
    wire        eye_found    = step_track[29];
    wire [6:0]  run_start    = step_track[27:21];

    wire        run_opens    = step_seen && !last_stable;
    wire        eye_closes   = !step_seen && last_stable && left_bounded &&
                               span_less_one >= MIN_EYE_TAPS - 1'b1 && (!eye_found || span_less_one > eye_span);
    wire [6:0]  run_middle   = run_start + {1'b0, span_less_one[6:1]};

    wire [38:0] new_track = {judged_closes ? judged_span : judged_track[38:32],
                             judged_seen,
                             judged_track[30] || judged_opens,
                             judged_track[29] || judged_closes,
                             judged_track[28] || !judged_seen,
                             judged_opens ? judged_tap : judged_track[27:21],
                             judged_closes ? judged_middle : judged_track[20:14],
                             !judged_seen && !judged_track[28] ? judged_tap : judged_track[13:7],
                             !judged_seen ? judged_tap : judged_track[6:0]};

    always @(posedge sclk) begin
        read_valid <= (state == EVALUATE || state == PLACE) && pass < READ_PASSES;
        read_pair  <= pass[PAIR_BITS-1:0];
        track_word <= tap == 7'd0 ? FRESH_TRACK : track[pass[PAIR_BITS-1:0]];
        track_seen <= seen[pass[PAIR_BITS-1:0]] || (recheck && recalled[pass[PAIR_BITS-1:0]]);

        step_valid    <= read_valid && state == EVALUATE;
        step_pair     <= read_pair;
        step_track    <= track_word;
        step_seen     <= track_seen;
        span_less_one <= tap + ~track_word[27:21];

        judged_valid  <= step_valid;
        judged_pair   <= step_pair;
        judged_track  <= step_track;
        judged_tap    <= tap;
        judged_seen   <= step_seen;
        judged_span   <= span_less_one;
        judged_opens  <= run_opens;
        judged_closes <= eye_closes;
        judged_middle <= run_middle;

        write_valid <= judged_valid;
        write_pair  <= judged_pair;
        write_track <= new_track;
        if (write_valid)
            track[write_pair] <= write_track;

        // Without a bounded eye the single unstable zone is left by half a
        // bit, on the later side if it fits, which keeps the delay in the
        // range of the first bounded eye. A sweep with no unstable tap at all
        // takes the middle of the range.
        choice_valid    <= read_valid && state == PLACE;
        choice_select   <= {{(PAIRS-1){1'b0}}, 1'b1} << read_pair;
        choice_found    <= track_word[29:28];
        choice_eye      <= track_word[20:14];
        choice_above    <= {1'b0, track_word[6:0]} + {1'b0, HALF_UI_TAPS};
        choice_below    <= track_word[13:7] - HALF_UI_TAPS;
        choice_below_ok <= track_word[13:7] >= HALF_UI_TAPS;

        placed_valid <= choice_valid;
        placed_select <= choice_select;
        if (choice_found[1])
            placed_target <= choice_eye;
        else if (!choice_found[0])
            placed_target <= 7'd64;
        else if (!choice_above[7])
            placed_target <= choice_above[6:0];
        else
            placed_target <= choice_below;

        if (state == EVALUATE)
            place_failed <= 1'b0;
        else if (choice_valid && choice_found == 2'b01 && choice_above[7] && !choice_below_ok)
            place_failed <= 1'b1;

        later_valid  <= placed_valid;
        later_select <= placed_select;
        later        <= !placed_select[0] && placed_target > reference_target;

        if (placed_valid && placed_select[0])
            reference_target <= placed_target;
    end

    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : placement
            always @(posedge sclk) begin
                if (placed_valid && placed_select[i])
                    target[7*i +: 7] <= placed_target;
                if (later_valid && later_select[i])
                    more_delay[i] <= later;
            end
        end
    endgenerate

    // WORD CUT
    // The idle pattern starts at one of four bits of a nibble, and the cut
    // between words goes to a free start. Pairs up to two bits apart fill at
    // most three neighbouring starts. Two groups exactly two bits apart are
    // told apart by their taps, because the taps of all pairs lie within one
    // bit, so the group given more delay is the later one. Pair 0 is the
    // reference.
    wire [3:0]       occupied;
    wire [PAIRS-1:0] other_later;       // pair in the other group and later than pair 0
    reg  [3:0]       starts;
    reg              upper_later;
    reg  [1:0]       cut;

    wire             opposite = starts == 4'b0101 || starts == 4'b1010;

    always @(posedge sclk) begin
        starts        <= occupied;
        upper_later   <= position[1] ? !(|other_later) : |other_later;
        retry_allowed <= !(&seen) && !(&align_retries);
        aligned       <= &seen && !(&starts);
        if (opposite)
            cut <= starts[0] ? (upper_later ? 2'd3 : 2'd1) : (upper_later ? 2'd0 : 2'd2);
        else
            cut <= !starts[0] ? 2'd0 : !starts[1] ? 2'd1 : !starts[2] ? 2'd2 : 2'd3;
    end

    genvar start_bit;
    generate
        for (start_bit = 0; start_bit < 4; start_bit = start_bit + 1) begin : start_map
            wire [PAIRS-1:0] member;
            for (i = 0; i < PAIRS; i = i + 1) begin : pair_map
                assign member[i] = position[2*i +: 2] == start_bit;
            end
            assign occupied[start_bit] = |member;
        end
    endgenerate

    // PER-PAIR LOGIC
    reg  [PAIRS-1:0]   late;
    reg  [4*PAIRS-1:0] word;

    generate
        for (i = 0; i < PAIRS; i = i + 1) begin : lane_logic
            reg [3:0]          nibble;          // time order, earliest in bit 3
            reg [3:0]          last_nibble;
            reg [3:0]          window;
            reg [3:0]          window_held;
            reg [RUN_BITS-1:0] run;
            reg                run_full;
            reg                steady;
            reg [1:0]          start;

            wire [3:0] current = nibble;
            wire       pattern = current == 4'b1100 || current == 4'b0110 ||
                                 current == 4'b0011 || current == 4'b1001;

            assign other_later[i] = position[2*i+1] != position[1] && more_delay[i];

            always @(posedge sclk) begin
                nibble      <= captured[4*i +: 4];
                last_nibble <= nibble;

                // idle run detector
                steady <= pattern && current == last_nibble;
                start  <= current[3] && current[2] ? 2'd0 :
                          current[2] && current[1] ? 2'd1 :
                          current[1] && current[0] ? 2'd2 : 2'd3;

                if (!watching || !steady) begin
                    run      <= {RUN_BITS{1'b0}};
                    run_full <= 1'b0;
                end else if (!run_full) begin
                    run      <= run + 1'b1;
                    run_full <= run == RUN_FULL - 1'b1;
                end

                if (state == SETTLE) begin
                    seen[i] <= 1'b0;
                end else if (run_full && steady && !seen[i]) begin
                    seen[i]            <= 1'b1;
                    position[2*i +: 2] <= start;
                end

                // tap placement
                if (state == PLACE_LOAD)
                    arrived[i] <= 1'b0;
                else if (target[7*i +: 7] == tap)
                    arrived[i] <= 1'b1;

                // word alignment
                // The window opens at the first bit of the idle pattern. A
                // pair whose pattern starts before the cut is a word behind
                // the others, so it takes the newer window.
                if (state == ALIGN && timer_done)
                    late[i] <= position[2*i +: 2] < cut;

                case (position[2*i +: 2])
                    2'd0:    window <= last_nibble;
                    2'd1:    window <= {last_nibble[2:0], nibble[3]};
                    2'd2:    window <= {last_nibble[1:0], nibble[3:2]};
                    default: window <= {last_nibble[0], nibble[3:1]};
                endcase
                window_held    <= window;
                word[4*i +: 4] <= late[i] ? window : window_held;
            end
        end
    endgenerate

    // GEARBOX
    reg               pair_phase;
    reg [4*PAIRS-1:0] upper_word;
    reg               pair_write;

    always @(posedge sclk) begin
        word_is_idle <= word == IDLE_WORD;
        pair_write   <= 1'b0;

        if (link_rst || !trained) begin
            pair_phase <= 1'b0;
        end else begin
            pair_phase <= !pair_phase;
            if (!pair_phase)
                upper_word <= word;
            else
                pair_write <= 1'b1;
        end
    end

    // A pair is written a cycle after its lower word, so the lower half comes
    // from a copy of the word register held one cycle.
    reg [4*PAIRS-1:0] lower_word;

    always @(posedge sclk)
        lower_word <= word;

    // CROSSING INTO CORE
    wire trained_core;
    wire reset_core;

    sync_bits #(
        .WIDTH (2),
        .INIT  (2'b01)
    ) status_sync (
        .clk      (clk),
        .bits_in  ({trained, link_rst}),
        .bits_out ({trained_core, reset_core})
    );

    wire link_up = trained_core && !reset_core;

    async_fifo #(
        .WIDTH (8*PAIRS),
        .DEPTH (16)
    ) pair_fifo (
        .wr_clk   (sclk),
        .wr_rst   (link_rst),
        .wr_en    (pair_write),
        .wr_data  ({upper_word, lower_word}),
        /* verilator lint_off PINCONNECTEMPTY */
        // The core drains a pair a cycle against 0.75 arriving, so the FIFO
        // only fills while the core clock is stopped, and then pairs are lost.
        .wr_ready (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_flush (!link_up),
        .rd_en    (1'b1),
        .rd_valid (pair_valid),
        .rd_data  (pair_data)
    );

    // A link whose clock stops keeps its last status, so pairs must also keep
    // arriving for the link to count as trained.
    reg [5:0] quiet_cycles;

    always @(posedge clk) begin
        if (rst || pair_valid)
            quiet_cycles <= 6'd0;
        else if (!(&quiet_cycles))
            quiet_cycles <= quiet_cycles + 1'b1;

        link_trained <= !rst && link_up && !(&quiet_cycles);
    end

endmodule
