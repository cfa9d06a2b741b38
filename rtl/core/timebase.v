// Block timebase: tick rule, seating and jumps, prediction, PPS offsets and input states.
`default_nettype none

module timebase #(
    parameter SECOND_BLOCKS_EVEN = 0,   // simulation override of the second length, 0 for the real one
    parameter SECOND_BLOCKS_ODD = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,             // clears the epoch, which no core reset touches

    input  wire        mode200,
    input  wire [15:0] pps_offset,
    input  wire [2:0]  position,
    input  wire [2:0]  ring_size_m1,
    input  wire        pps,             // synchronized rising edge

    input  wire        a_trained,
    input  wire        b_trained,
    input  wire        ring_trained,

    // FRAME REPORTS
    input  wire        a_frame_done,
    input  wire        a_frame_ok,
    input  wire [31:0] a_frame_second,
    input  wire [17:0] a_frame_block,
    input  wire [1:0]  a_frame_slot,
    input  wire        b_frame_done,
    input  wire        b_frame_ok,
    input  wire [31:0] b_frame_second,
    input  wire [17:0] b_frame_block,
    input  wire [1:0]  b_frame_slot,
    input  wire        ring_frame_ok,
    input  wire [31:0] ring_frame_second,
    input  wire [17:0] ring_frame_block,

    // TICK BUS
    output reg         tick,
    output reg  [31:0] tick_second,
    output reg  [17:0] tick_block,
    output reg         tick_seated,
    output reg         tick_disturbed,
    output reg  [3:0]  tick_epoch,
    output wire        tick_valid_a,
    output wire        tick_valid_b,
    output wire        tick_valid_ring,
    output reg         tick_last_block,
    output reg  [1:0]  tick_slot_a,
    output reg  [1:0]  tick_slot_b,
    output reg         tick_restart,    // first seated block of its bank since an epoch change

    // AHEAD OF THE TICK
    output reg         tick_ahead,      // one cycle before tick, for sets that switch at it
    output wire [31:0] tick_ahead_second,
    output wire        tick_ahead_seated,

    // STATUS
    output reg         seated,
    output reg         free_running,
    output reg  [3:0]  epoch,
    output reg  [31:0] pps_cycles,
    output wire [5:0]  input_states
);

    // CONSTANTS
    localparam CW = 28;                 // cycle stamps, wide enough for 1.3 s either way
    localparam SIM = SECOND_BLOCKS_EVEN != 0 && SECOND_BLOCKS_ODD != 0;

    localparam integer EVEN_200 = SIM ? SECOND_BLOCKS_EVEN : 195313;
    localparam integer ODD_200  = SIM ? SECOND_BLOCKS_ODD : 195312;
    localparam integer EVEN_160 = SIM ? SECOND_BLOCKS_EVEN : 156250;
    localparam integer ODD_160  = SIM ? SECOND_BLOCKS_ODD : 156250;
    localparam integer PAIR_200 = EVEN_200 + ODD_200;
    localparam integer PAIR_160 = EVEN_160 + ODD_160;

    // PPS window, 100,000,000 +/- 10,000 cycles for real seconds
    localparam integer SECOND_200 = PAIR_200 * 256;
    localparam integer SECOND_160 = PAIR_160 * 320;
    localparam integer LOW_200    = SECOND_200 - SECOND_200 / 10000;
    localparam integer HIGH_200   = SECOND_200 + SECOND_200 / 10000;
    localparam integer LOW_160    = SECOND_160 - SECOND_160 / 10000;
    localparam integer HIGH_160   = SECOND_160 + SECOND_160 / 10000;

    // Odd seconds start half a block after their PPS when a second pair
    // holds an odd number of blocks.
    localparam integer HALF_200 = PAIR_200 % 2 == 1 ? 256 : 0;
    localparam integer HALF_160 = PAIR_160 % 2 == 1 ? 320 : 0;

    // L = (interval << 17 + pair / 2) / pair is kept as a running quotient
    // and remainder of the cycle count, so it is exact in the PPS cycle.
    localparam integer STEP_Q_200 = 131072 / PAIR_200;
    localparam integer STEP_R_200 = 131072 % PAIR_200;
    localparam integer INIT_Q_200 = (131072 + PAIR_200 / 2) / PAIR_200;
    localparam integer INIT_R_200 = (131072 + PAIR_200 / 2) % PAIR_200;
    localparam integer STEP_Q_160 = 131072 / PAIR_160;
    localparam integer STEP_R_160 = 131072 % PAIR_160;
    localparam integer INIT_Q_160 = (131072 + PAIR_160 / 2) / PAIR_160;
    localparam integer INIT_R_160 = (131072 + PAIR_160 / 2) % PAIR_160;

    localparam [CW-1:0] SKEW = 128;
    localparam [11:0]   AGE_LIMIT = 12'd127;    // SKEW - 1, since the age flags run a cycle ahead

    // CONFIGURATION COPY
    // Kept apart from the other units' copies so that no single flop fans
    // out across the device.
    reg       mode200_copy;
    reg [4:0] ring_back;                // D - 1, plus 2N at position 0

    (* keep *)
    always @(posedge clk) begin
        mode200_copy <= mode200;
        ring_back    <= position == 3'd0 ? {1'b0, ring_size_m1, 1'b0} + 5'd3 : {1'b0, position, 1'b0} + 5'd1;
    end

    // MODE
    wire [17:0] length_even  = mode200_copy ? EVEN_200[17:0] : EVEN_160[17:0];
    wire [17:0] length_odd   = mode200_copy ? ODD_200[17:0] : ODD_160[17:0];
    wire [17:0] last_even    = mode200_copy ? EVEN_200[17:0] - 18'd1 : EVEN_160[17:0] - 18'd1;
    wire [17:0] last_odd     = mode200_copy ? ODD_200[17:0] - 18'd1 : ODD_160[17:0] - 18'd1;
    wire [9:0]  block_cycles = mode200_copy ? 10'd512 : 10'd640;
    wire [9:0]  spacing_less = mode200_copy ? 10'd503 : 10'd631;    // MIN_SPACING - 1
    wire [9:0]  block_less   = mode200_copy ? 10'd511 : 10'd639;
    wire [8:0]  half_block   = mode200_copy ? HALF_200[8:0] : HALF_160[8:0];
    wire [26:0] pps_before   = mode200_copy ? LOW_200[26:0] - 27'd1 : LOW_160[26:0] - 27'd1;
    wire [26:0] pps_high     = mode200_copy ? HIGH_200[26:0] : HIGH_160[26:0];
    wire [18:0] pair_blocks  = mode200_copy ? PAIR_200[18:0] : PAIR_160[18:0];
    wire [25:0] step_q       = mode200_copy ? STEP_Q_200[25:0] : STEP_Q_160[25:0];
    wire [18:0] step_r       = mode200_copy ? STEP_R_200[18:0] : STEP_R_160[18:0];
    wire [25:0] init_q       = mode200_copy ? INIT_Q_200[25:0] : INIT_Q_160[25:0];
    wire [18:0] init_r       = mode200_copy ? INIT_R_200[18:0] : INIT_R_160[18:0];
    wire [25:0] nominal_l    = {block_cycles, 16'd0};

    // CYCLE COUNT AND TICK SCHEDULE
    // A tick is decided in phase 0 and spreads its updates over phases 1 to
    // 3. Events that reach the window during phases 1 to 3, or that belong
    // to the next window, wait as pending and are replayed with their own
    // cycle stamp, which gives the same result because no tick can follow
    // within MIN_SPACING.
    reg  [CW-1:0] cycle;
    reg  [1:0]    phase;
    reg  [9:0]    since_tick;
    reg           ticked;
    reg           idle;                 // phase 0 in this cycle
    wire          tick_go;
    wire          update = phase == 2'd2;

    always @(posedge clk) begin
        if (rst) begin
            cycle      <= {CW{1'b0}};
            phase      <= 2'd0;
            idle       <= 1'b1;
            since_tick <= 10'd0;
            ticked     <= 1'b0;
        end else begin
            cycle <= cycle + 1'b1;
            idle  <= !tick_go && (phase == 2'd0 || phase == 2'd3);
            if (tick_go)
                phase <= 2'd1;
            else if (phase != 2'd0)
                phase <= phase + 1'b1;
            // Restarted from phase 1 so that tick_go drives only the phase.
            if (phase == 2'd1) begin
                since_tick <= 10'd2;
                ticked     <= 1'b1;
            end else if (!(&since_tick)) begin
                since_tick <= since_tick + 1'b1;
            end
        end
    end

    // TIMEBASE STATE
    reg  [31:0] expected_second;
    reg  [17:0] expected_block;
    reg         expected_first;         // expected block is 0
    reg         expected_late;          // expected block in the second half of its second
    reg         free;
    reg  [43:0] prediction;             // P in 2^-16 cycles
    reg  [25:0] length;
    reg         length_measured;
    reg  [25:0] tick_length;
    (* ram_style = "logic" *)
    reg  [CW-1:0] edge_cycle [0:1];     // PPS edge of the next first block, by second parity
    (* ram_style = "logic" *)
    reg  [CW-1:0] edge_point [0:1];     // that edge plus the offset of its parity
    reg  [1:0]    edge_valid;
    reg  [16:0] offset_even;            // measured, or PPS_OFFSET until then
    reg  [16:0] offset_odd;             // as even, with half a block added
    reg  [1:0]  offset_valid;

    // FRAME WINDOW
    // Per link: counted, candidate, presented, the cycle and buffer slot of
    // the frame that counted or was the candidate, and one pending frame.
    // Only an agreeing frame makes a link good for the block, so rejected
    // and disagreeing frames leave no mark.
    wire [1:0]     frame_done = {b_frame_done, a_frame_done};
    wire [1:0]     frame_ok   = {b_frame_ok, a_frame_ok};
    wire [63:0]    frame_second_pair = {b_frame_second, a_frame_second};
    wire [35:0]    frame_block_pair  = {b_frame_block, a_frame_block};
    wire [3:0]     frame_slot_pair   = {b_frame_slot, a_frame_slot};

    wire [1:0]     counted_now;
    wire [1:0]     candidate_now;
    wire [1:0]     candidate_new;
    wire [1:0]     arrive_count;        // frame counting now, when seated
    wire [1:0]     arrive_candidate;    // candidate now, when unseated
    wire [1:0]     arrive_old;          // a replayed frame already past the skew allowance
    wire [1:0]     stored_old;
    wire [1:0]     same_if_new;         // timestamp equal to the other candidate
    wire [1:0]     nominated_last;
    wire [1:0]     other_match;         // report equals the other link's stored candidate
    wire [2*CW-1:0] link_cycle_pair;
    wire [3:0]     link_slot_pair;
    wire [99:0]    candidate_pair;

    reg            live_same;           // the two latest reports carry one timestamp

    always @(posedge clk)
        live_same <= a_frame_second == b_frame_second && a_frame_block == b_frame_block;

    genvar link;
    generate
        for (link = 0; link < 2; link = link + 1) begin : g_link
            wire [31:0] report_second = frame_second_pair[32 * link +: 32];
            wire [17:0] report_block  = frame_block_pair[18 * link +: 18];

            reg          counted;
            reg          candidate;
            reg          presented;
            reg [CW-1:0] frame_cycle;
            reg [1:0]    frame_slot;
            reg [49:0]   candidate_stamp;
            reg          pending;
            reg          pending_after_tick;    // deferred to the next window
            reg [CW-1:0] pending_cycle;

            // compare stage
            wire replay = pending && (phase == 2'd3 || (phase == 2'd0 && !pending_after_tick));
            reg  event_1;
            reg  replayed_1;
            reg  other_1;
            reg  nominated;
            reg  count_1;               // would count if taken
            reg  nominate_1;            // would be a seated candidate if taken
            reg  free_1;                // not yet presented in the window

            // A link reports at most once in 465 cycles, so its window
            // flags change before the next stage only when phase 3 clears
            // them.
            wire clearing = phase == 2'd3;
            wire agree    = report_second == expected_second && report_block == expected_block;

            always @(posedge clk) begin
                event_1    <= !rst && (frame_done[link] || replay);
                replayed_1 <= replay;
                free_1     <= frame_ok[link] && (!presented || clearing);
                count_1    <= frame_ok[link] && (!presented || clearing) && agree;
                nominate_1 <= frame_ok[link] && (!presented || clearing) && !agree &&
                              report_block == 18'd0 && (!candidate || clearing);
                other_1    <= {report_second, report_block} == candidate_pair[50 * (1 - link) +: 50];
            end

            // window stage
            wire [CW-1:0] stamp    = replayed_1 ? pending_cycle : cycle;
            wire          hold     = event_1 && !(idle && !presented);
            wire          count    = event_1 && idle && seated && count_1;
            wire          nominate = event_1 && idle && (seated ? nominate_1 : free_1);
            // Age flags are registered a cycle ahead and stay set, so the
            // tick decision sees no carry chain.
            wire [11:0]   frame_age   = cycle[11:0] - frame_cycle[11:0];
            wire [11:0]   pending_age = cycle[11:0] - pending_cycle[11:0];
            reg           frame_old;
            reg           pending_old;

            always @(posedge clk) begin
                if (rst) begin
                    counted     <= 1'b0;
                    candidate   <= 1'b0;
                    presented   <= 1'b0;
                    pending     <= 1'b0;
                end else begin
                    if (phase == 2'd3) begin
                        counted     <= 1'b0;
                        candidate   <= 1'b0;
                        presented   <= 1'b0;
                    end else begin
                        counted     <= counted || count;
                        candidate   <= candidate || nominate;
                        presented   <= presented || count || (nominate && !seated);
                    end

                    // A link reports at most once in 465 cycles, so one
                    // pending frame a link is enough.
                    if (replay)
                        pending <= 1'b0;
                    else if (hold && !pending) begin
                        pending            <= 1'b1;
                        pending_after_tick <= idle;
                        pending_cycle      <= stamp;
                    end
                end

                if (count || nominate)
                    frame_cycle <= stamp;

                if (rst)
                    frame_slot <= 2'd0;
                else if (count || nominate)
                    frame_slot <= frame_slot_pair[2 * link +: 2];

                if (rst)
                    frame_old <= 1'b0;
                else if (count || nominate)
                    frame_old <= replayed_1 && (pending_old || pending_age >= AGE_LIMIT);
                else
                    frame_old <= frame_old || frame_age >= AGE_LIMIT;

                if (rst)
                    pending_old <= 1'b0;
                else if (hold && !pending && !replay)
                    pending_old <= replayed_1 && (pending_old || pending_age >= AGE_LIMIT);
                else
                    pending_old <= pending_old || pending_age >= AGE_LIMIT;

                if (nominate)
                    candidate_stamp <= {report_second, report_block};
                nominated <= nominate;
            end

            assign counted_now[link]    = counted;
            assign candidate_now[link]  = candidate;
            assign candidate_new[link]  = nominate;
            assign arrive_count[link]   = event_1 && count_1;
            assign arrive_candidate[link] = event_1 && free_1;
            assign arrive_old[link]     = replayed_1 && pending_old;
            assign stored_old[link]     = frame_old;
            assign nominated_last[link] = nominated;
            assign other_match[link]    = other_1;
            assign link_cycle_pair[CW * link +: CW] = frame_cycle;
            assign link_slot_pair[2 * link +: 2]    = frame_slot;
            assign candidate_pair[50 * link +: 50]  = candidate_stamp;
        end
    endgenerate

    wire [CW-1:0] cycle_a = link_cycle_pair[CW-1:0];
    wire [CW-1:0] cycle_b = link_cycle_pair[2*CW-1:CW];
    wire [49:0]   candidate_a = candidate_pair[49:0];
    wire [49:0]   candidate_b = candidate_pair[99:50];

    // Candidates on one timestamp. A report is compared with the other
    // link's stored candidate, except when both candidates are new within
    // a cycle, where the two reports are compared.
    reg        same_flag;

    assign same_if_new[0] = nominated_last[1] ? live_same : other_match[0];
    assign same_if_new[1] = nominated_last[0] ? live_same : other_match[1];
    wire       same_next = &candidate_new ? live_same :
                           candidate_new[0] ? same_if_new[0] :
                           candidate_new[1] ? same_if_new[1] : same_flag;

    always @(posedge clk)
        same_flag <= same_next;

    // PPS
    reg          pps_1;
    reg          pps_replayed_1;
    reg          pps_pending;
    reg          pps_pending_accepted;
    reg [CW-1:0] pps_pending_cycle;
    reg          pps_seen;
    reg [26:0]   pps_count;
    reg [25:0]   quotient;
    reg [19:0]   remainder;          // r - pair, negative

    wire pps_replay = pps_pending && phase == 2'd3;

    always @(posedge clk) begin
        pps_1          <= !rst && (pps || pps_replay);
        pps_replayed_1 <= pps_replay;
    end

    wire        pps_live      = pps_1 && !pps_replayed_1;
    reg         pps_open;           // pps_count inside the accepted window
    wire        pps_in_window = pps_seen && pps_open;
    wire        pps_process   = pps_1 && idle;
    wire        pps_accepted  = pps_replayed_1 ? pps_pending_accepted : pps_in_window;
    wire [CW-1:0] pps_stamp   = pps_replayed_1 ? pps_pending_cycle : cycle;
    wire        pps_edge      = pps_process && pps_accepted && seated;
    wire        rephase       = pps_edge && free && expected_first && counted_now == 2'b00;
    wire        edge_parity   = expected_second[0] ^ expected_late;
    wire [16:0] edge_offset   = edge_parity ? offset_odd : offset_even;
    wire [CW-1:0] from_edge   = pps_stamp + {{(CW-17){1'b0}}, edge_offset};

    // The remainder is kept less the pair count, so the sign of one sum
    // decides the carry into the quotient.
    wire [19:0] remainder_step = remainder + {1'b0, step_r};
    wire        remainder_wrap = !remainder_step[19];

    always @(posedge clk) begin
        if (rst) begin
            pps_seen        <= 1'b0;
            pps_count       <= 27'd0;
            pps_open        <= 1'b0;
            pps_cycles      <= 32'd0;
            length_measured <= 1'b0;
            pps_pending     <= 1'b0;
        end else begin
            if (pps_live) begin
                pps_seen  <= 1'b1;
                pps_count <= 27'd1;
                pps_open  <= pps_before == 27'd0;
                quotient  <= init_q;
                remainder <= {1'b0, init_r} - {1'b0, pair_blocks};
                if (pps_in_window) begin
                    length          <= quotient;
                    length_measured <= 1'b1;
                    pps_cycles      <= {5'd0, pps_count};
                end
            end else begin
                if (!(&pps_count))
                    pps_count <= pps_count + 1'b1;
                if (pps_count == pps_before)
                    pps_open <= 1'b1;
                else if (pps_count == pps_high)
                    pps_open <= 1'b0;
                quotient  <= quotient + step_q + {25'd0, remainder_wrap};
                remainder <= remainder_wrap ? remainder_step - {1'b0, pair_blocks} : remainder_step;
            end

            if (pps_replay) begin
                pps_pending <= 1'b0;
            end else if (pps_1 && !idle) begin
                pps_pending          <= 1'b1;
                pps_pending_accepted <= pps_accepted;
                pps_pending_cycle    <= pps_stamp;
            end
        end
    end

    // TICK DECISION
    // Registered a cycle ahead. A load of P clears it, which is safe
    // because a new P is never due within 128 cycles of its PPS, and
    // MIN_SPACING covers the load after a tick.
    wire [CW-1:0] due_distance = cycle - prediction[43:16];
    reg           predicted;
    reg           spacing_ok;
    reg           nominal_due;

    // Seated and unseated decisions are written out separately, with the
    // phase and seated terms taken out, to keep the path short.
    wire [1:0] counted_by  = counted_now | arrive_count;
    wire [1:0] seated_old  = (arrive_count & arrive_old) | (~arrive_count & stored_old);
    wire       rephase_now = pps_1 && pps_accepted && free && expected_first && counted_now == 2'b00;
    wire       due_seated  = &counted_by || |(counted_by & seated_old) ||
                             (counted_by == 2'b00 && predicted && !rephase_now);

    wire [1:0] candidate_by = candidate_now | arrive_candidate;
    wire [1:0] unseated_old = (arrive_candidate & arrive_old) | (~arrive_candidate & stored_old);
    wire       pair_same    = arrive_candidate == 2'b11 ? live_same :
                              arrive_candidate == 2'b01 ? candidate_now[1] && same_if_new[0] :
                              arrive_candidate == 2'b10 ? candidate_now[0] && same_if_new[1] :
                              &candidate_now && same_flag;
    wire       due_unseated = candidate_by == 2'b00 ? nominal_due :
                              pair_same || (candidate_by[0] ? unseated_old[0] : unseated_old[1]);

    assign tick_go = !rst && idle && spacing_ok && (seated ? due_seated : due_unseated);

    always @(posedge clk) begin
        if (rst) begin
            predicted   <= 1'b0;
            spacing_ok  <= 1'b1;
            nominal_due <= 1'b0;
        end else begin
            predicted <= phase == 2'd0 && !rephase && !due_distance[CW-1] &&
                         due_distance >= SKEW - 1'b1 + {{(CW-1){1'b0}}, prediction[15:0] != 16'd0};
            spacing_ok  <= phase == 2'd0 && (!ticked || since_tick >= spacing_less);
            nominal_due <= phase == 2'd0 && since_tick >= block_less;
        end
    end

    // Phase 1 sees the length left by events up to the tick, and a PPS in
    // phase 1 changes it only after that.
    always @(posedge clk)
        if (phase == 2'd1)
            tick_length <= length_measured ? length : nominal_l;

    // PHASE 1: OUTCOME
    localparam [2:0] KIND_UNSEATED = 3'd0;
    localparam [2:0] KIND_SEAT     = 3'd1;
    localparam [2:0] KIND_FRAMES   = 3'd2;
    localparam [2:0] KIND_JUMP     = 3'd3;
    localparam [2:0] KIND_FREE     = 3'd4;

    wire any_counted   = counted_now != 2'b00;
    wire any_candidate = candidate_now != 2'b00;
    wire [2:0] kind = !seated ? (any_candidate ? KIND_SEAT : KIND_UNSEATED) :
                      any_counted ? KIND_FRAMES : any_candidate ? KIND_JUMP : KIND_FREE;

    // The choices below are written from the flags rather than from kind,
    // because the decoded kind in front of good_b and a_first missed the
    // core clock on grade 7.
    wire by_frames      = seated && any_counted;
    wire from_frames    = seated && (any_counted || !any_candidate);
    wire from_candidate = any_candidate && !by_frames;

    // Link A wins between candidates. B counts with it only on one timestamp.
    wire good_a = by_frames ? counted_now[0] : candidate_now[0];
    wire good_b = by_frames ? counted_now[1] : candidate_now[1] && (!candidate_now[0] || same_flag);

    wire [CW-1:0] cycle_order = cycle_a - cycle_b;
    wire          a_first     = good_a && (!good_b || cycle_order[CW-1] || cycle_a == cycle_b);

    // The expected register holds T from phase 1 to phase 2. A seat or a
    // jump loads it with the winning candidate.
    reg  [2:0]    next_kind;
    reg           next_seated;
    reg  [1:0]    next_good;
    reg  [CW-1:0] first_cycle;
    reg  [31:0]   disturbed_second;
    reg           disturbed_valid;
    reg           release_pending;

    assign tick_ahead_second = expected_second;
    assign tick_ahead_seated = next_seated;

    always @(posedge clk) begin
        if (rst) begin
            next_kind   <= KIND_UNSEATED;
            next_seated <= 1'b0;
        end else if (phase == 2'd1) begin
            next_kind   <= kind;
            next_seated <= kind != KIND_UNSEATED;
            // A jump is a missing frame on every input. Its candidates still
            // give F, so only the input states ignore them.
            next_good   <= kind == KIND_JUMP ? 2'b00 : {good_b, good_a};
            first_cycle <= a_first ? cycle_a : cycle_b;
        end

        if (rst)
            disturbed_valid <= 1'b0;
        else if (update && (next_kind == KIND_SEAT || next_kind == KIND_JUMP)) begin
            disturbed_valid  <= 1'b1;
            disturbed_second <= expected_second;
        end
    end

    // The epoch counts core reset releases and jumps.
    wire epoch_step = !por && !rst && (release_pending || (phase == 2'd1 && kind == KIND_JUMP));

    always @(posedge clk) begin
        if (por) begin
            epoch           <= 4'd0;
            release_pending <= 1'b1;
        end else if (rst) begin
            release_pending <= 1'b1;
        end else begin
            release_pending <= 1'b0;
            if (epoch_step)
                epoch <= epoch + 1'b1;
        end
    end

    // RESTART MARKS
    // Each epoch change marks both banks, and the next seated tick of a
    // bank's parity takes its mark. A tag compare alone would add stale
    // words once the epoch has wrapped past a bank that went unwritten.
    // The marks survive a core reset, whose release changes the epoch.
    reg [1:0] marked;                   // by second parity

    always @(posedge clk) begin
        if (por || epoch_step)
            marked <= 2'b11;
        else if (update && !rst && next_seated)
            marked[expected_second[0]] <= 1'b0;
    end

    // RING INPUT
    // The frame used at the next tick is the one of block T + 1 - D, with
    // D = 2 + 2k, plus 2N at position 0. It is found by stepping back from
    // the latest tick, one second every two cycles when seconds are short.
    reg  [31:0] ring_second;
    reg  [17:0] ring_block;
    reg  [4:0]  ring_left;
    reg         ring_stepping;
    reg         ring_judged;            // ring_fits holds for the present step
    reg         ring_fits;
    reg         ring_ready;
    reg         ring_history;           // the tick of that block is in the seated run
    reg         ring_good;
    reg         ring_seen;
    reg         ring_first;
    reg  [5:0]  run_ticks;

    wire [17:0] ring_previous_last = ring_second[0] ? last_even : last_odd;

    always @(posedge clk) begin
        if (rst) begin
            ring_stepping <= 1'b0;
            ring_ready    <= 1'b0;
            ring_history  <= 1'b0;
            ring_good     <= 1'b0;
        end else if (phase == 2'd3) begin
            ring_second   <= tick_second;
            ring_block    <= tick_block;
            ring_left     <= ring_back;
            ring_stepping <= tick_seated;
            ring_judged   <= 1'b0;
            ring_ready    <= 1'b0;
            ring_history  <= tick_seated && {1'b0, run_ticks} > {2'b0, ring_back};
            ring_good     <= 1'b0;
        end else begin
            if (ring_stepping && !ring_judged) begin
                ring_fits   <= ring_block >= {13'd0, ring_left};
                ring_judged <= 1'b1;
            end else if (ring_stepping) begin
                ring_judged <= 1'b0;
                if (ring_fits) begin
                    ring_block    <= ring_block - {13'd0, ring_left};
                    ring_stepping <= 1'b0;
                    ring_ready    <= 1'b1;
                end else begin
                    ring_left   <= ring_left - ring_block[4:0] - 5'd1;
                    ring_second <= ring_second - 32'd1;
                    ring_block  <= ring_previous_last;
                end
            end
            if (ring_ready && ring_frame_ok && ring_frame_second == ring_second && ring_frame_block == ring_block)
                ring_good <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            ring_seen  <= ring_good && ring_history && from_frames;
            ring_first <= ring_block == 18'd0;
        end
    end

    // PHASE 2: TICK BUS AND NEXT PREDICTION
    // Whether T is the last block of its second is compared in phase 1, for
    // the expected register as it stands and for the candidate that a seat
    // or a jump loads into it, so phase 2 only selects between two flops.
    wire [18:0] candidate_won = candidate_now[0] ? candidate_a[18:0] : candidate_b[18:0];  // {second[0], block}
    reg         last_kept;
    reg         last_candidate;

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            last_kept      <= expected_block == (expected_second[0] ? last_odd : last_even);
            last_candidate <= candidate_won[17:0] == (candidate_won[18] ? last_odd : last_even);
        end
    end

    wire        next_loaded = next_kind == KIND_SEAT || next_kind == KIND_JUMP;
    wire        next_last   = next_seated && (next_loaded ? last_candidate : last_kept);
    wire        next_parity = expected_second[0];

    wire [CW-1:0] offset_distance = first_cycle - edge_cycle[next_parity];
    wire          offset_ok = next_kind == KIND_FRAMES && expected_block == 18'd0 && edge_valid[next_parity] &&
                              offset_distance[CW-1:16] == {(CW-16){1'b0}};
    wire          rephase_tick = next_kind == KIND_FREE && next_last && edge_valid[!next_parity];

    // P + L after a tick, or the PPS edge plus its offset. Both are
    // formed in phase 2 and written in phase 3.
    wire [43:0]   length_base = next_kind == KIND_FREE ? prediction : {first_cycle, 16'd0};
    wire [43:0]   from_length = length_base + {18'd0, tick_length};
    reg  [43:0]   prediction_next;
    reg           prediction_load;
    reg  [15:0]   offset_next;
    reg           offset_load;
    reg           offset_parity;

    always @(posedge clk) begin
        if (update) begin
            prediction_next <= rephase_tick ? {edge_point[!next_parity], 16'd0} : from_length;
            prediction_load <= next_kind != KIND_UNSEATED;
            offset_next     <= offset_distance[15:0];
            offset_load     <= offset_ok;
            offset_parity   <= next_parity;
        end
    end

    always @(posedge clk) begin
        tick       <= update && !rst;
        tick_ahead <= phase == 2'd1 && !rst;

        if (rst) begin
            seated          <= 1'b0;
            free            <= 1'b0;
            free_running    <= 1'b0;
            edge_valid      <= 2'b00;
            offset_valid    <= 2'b00;
            expected_second <= 32'd0;
            expected_block  <= 18'd0;
            prediction      <= 44'd0;
            run_ticks       <= 6'd0;
            tick_second     <= 32'd0;
            tick_block      <= 18'd0;
            tick_seated     <= 1'b0;
            tick_disturbed  <= 1'b0;
            tick_epoch      <= 4'd0;
            tick_last_block <= 1'b0;
            tick_slot_a     <= 2'd0;
            tick_slot_b     <= 2'd0;
            tick_restart    <= 1'b0;
        end else if (update) begin
            tick_second     <= next_seated ? expected_second : 32'd0;
            tick_block      <= next_seated ? expected_block : 18'd0;
            tick_seated     <= next_seated;
            tick_disturbed  <= next_kind == KIND_SEAT || next_kind == KIND_JUMP ||
                               (next_seated && disturbed_valid && disturbed_second == expected_second);
            tick_epoch      <= epoch;
            tick_last_block <= next_last;
            tick_slot_a     <= link_slot_pair[1:0];
            tick_slot_b     <= link_slot_pair[3:2];
            tick_restart    <= next_seated && marked[expected_second[0]];

            seated       <= next_seated;
            free         <= next_kind == KIND_FREE;
            free_running <= next_kind == KIND_FREE;

            if (next_seated) begin
                expected_second <= next_last ? expected_second + 32'd1 : expected_second;
                expected_block  <= next_last ? 18'd0 : expected_block + 18'd1;
            end

            case (next_kind)
                KIND_SEAT, KIND_JUMP: run_ticks <= 6'd1;
                KIND_FRAMES, KIND_FREE: run_ticks <= run_ticks + {5'd0, !(&run_ticks)};
                default: run_ticks <= 6'd0;
            endcase

            // Edges of seconds before the next one are dropped, and a jump
            // drops them all.
            if (next_kind == KIND_JUMP)
                edge_valid <= 2'b00;
            else if (next_last)
                edge_valid[next_parity] <= 1'b0;
        end else if (phase == 2'd1) begin
            if (from_candidate) begin
                expected_second <= candidate_now[0] ? candidate_a[49:18] : candidate_b[49:18];
                expected_block  <= candidate_now[0] ? candidate_a[17:0] : candidate_b[17:0];
            end
        end else if (phase == 2'd3) begin
            if (prediction_load)
                prediction <= prediction_next;
            if (offset_load)
                offset_valid[offset_parity] <= 1'b1;
        end else if (pps_edge) begin
            edge_cycle[edge_parity] <= pps_stamp;
            edge_point[edge_parity] <= from_edge;
            edge_valid[edge_parity] <= 1'b1;
            if (rephase)
                prediction <= {from_edge, 16'd0};
        end
    end

    // PPS_OFFSET is followed a cycle late, which is harmless for a register
    // that the host writes.
    always @(posedge clk) begin
        if (phase == 2'd3 && offset_load && !offset_parity)
            offset_even <= {1'b0, offset_next};
        else if (!offset_valid[0])
            offset_even <= {1'b0, pps_offset};
        if (phase == 2'd3 && offset_load && offset_parity)
            offset_odd <= {1'b0, offset_next};
        else if (!offset_valid[1])
            offset_odd <= {1'b0, pps_offset} + {8'd0, half_block};
    end

    always @(posedge clk) begin
        expected_first <= expected_block == 18'd0;
        expected_late  <= {expected_block, 1'b0} >= {1'b0, expected_second[0] ? length_odd : length_even};
    end

    // INPUT STATES
    wire [1:0] state_a;
    wire [1:0] state_b;
    wire [1:0] state_ring;
    wire       tick_first = next_seated && expected_block == 18'd0;

    input_state link_a_state (
        .clk         (clk),
        .rst         (rst),
        .update      (update),
        .trained     (a_trained),
        .good        (next_good[0]),
        .first_block (tick_first),
        .state       (state_a),
        .valid       (tick_valid_a)
    );

    input_state link_b_state (
        .clk         (clk),
        .rst         (rst),
        .update      (update),
        .trained     (b_trained),
        .good        (next_good[1]),
        .first_block (tick_first),
        .state       (state_b),
        .valid       (tick_valid_b)
    );

    input_state ring_state (
        .clk         (clk),
        .rst         (rst),
        .update      (update),
        .trained     (ring_trained),
        .good        (ring_seen),
        .first_block (ring_first),
        .state       (state_ring),
        .valid       (tick_valid_ring)
    );

    assign input_states = {state_ring, state_b, state_a};

endmodule
