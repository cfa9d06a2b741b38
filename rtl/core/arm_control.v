// Weight and select arms, bank swaps at the first block of the armed second, and the arm state for ctrl.
`default_nettype none

module arm_control #(
    parameter SECOND_BLOCKS_EVEN = 0,   // simulation override of the second length, 0 for the real one
    parameter SECOND_BLOCKS_ODD = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,             // clears the banks, which no core reset touches
    input  wire        mode200,

    input  wire        tick,
    input  wire [31:0] tick_second,
    input  wire [17:0] tick_block,
    input  wire        tick_seated,
    input  wire        tick_ahead,
    input  wire [31:0] tick_ahead_second,
    input  wire        tick_ahead_seated,

    // REQUESTS
    input  wire        arm_req,
    input  wire        arm_kind,        // 0 weights, 1 select
    input  wire [31:0] arm_second,
    output reg         arm_done,
    output reg  [3:0]  arm_status,
    input  wire        disarm_req,
    input  wire [1:0]  disarm_kind,     // [0] weights, [1] select
    input  wire        set_weight_number_en,
    input  wire [7:0]  set_weight_number,
    input  wire        set_select_number_en,
    input  wire [7:0]  set_select_number,
    input  wire        set_select_slots_en,
    input  wire [31:0] set_select_slots,

    // CLOSING BOARD FRAMES
    input  wire        frame_idle_grid,     // the frame uses the idle bank's codes
    input  wire [7:0]  frame_weight_set,

    // ACTIVE SETS
    output reg         active_bank,
    output reg  [7:0]  weight_set_number,
    output reg  [7:0]  select_number,
    output reg  [31:0] select_slots,

    // ARM STATE
    output reg  [1:0]  weight_arm_state, // Gray: 0 bank 0, 1 bank 0 armed, 3 bank 1, 2 bank 1 armed
    output wire        weights_armed,
    output reg         select_armed,
    output wire [31:0] armed_second_weights,
    output wire [31:0] armed_second_select,
    output reg  [7:0]  idle_weight_set_number,
    output reg  [7:0]  idle_select_number,
    output reg  [31:0] idle_select_slots,
    output reg         grid_hold,           // code writes refused
    output wire        grid_hold_rise       // the hold is set in this cycle
);

    localparam [3:0] STATUS_OK       = 4'd0;
    localparam [3:0] STATUS_LATE     = 4'd6;
    localparam [3:0] STATUS_BUSY     = 4'd7;
    localparam [3:0] STATUS_UNSEATED = 4'd10;

    localparam SIM = SECOND_BLOCKS_EVEN != 0 && SECOND_BLOCKS_ODD != 0;
    localparam integer LEAD = 64;

    // LATEST TICK
    reg  [31:0] latest_second;
    reg  [17:0] latest_block;
    reg         latest_seated;

    always @(posedge clk) begin
        if (rst) begin
            latest_second <= 32'd0;
            latest_block  <= 18'd0;
            latest_seated <= 1'b0;
        end else if (tick) begin
            latest_second <= tick_second;
            latest_block  <= tick_block;
            latest_seated <= tick_seated;
        end
    end

    // SWAP
    // The active sets switch one cycle ahead of the tick, so the lanes use
    // them from the tick on. The armed flags clear one cycle later, at the
    // end of the tick cycle, so a write in the tick cycle is still refused
    // and ctrl never sees the new idle bank while it is in use.
    reg  [31:0] weights_second;
    reg  [31:0] select_second;
    reg         weights_closing;
    reg         select_closing;

    wire disarm_weights = disarm_req && disarm_kind[0];
    wire disarm_select  = disarm_req && disarm_kind[1];
    wire swap_weights = tick_ahead && tick_ahead_seated && weights_armed && !weights_closing &&
                        !disarm_weights && tick_ahead_second >= weights_second;
    wire swap_select  = tick_ahead && tick_ahead_seated && select_armed && !select_closing &&
                        !disarm_select && tick_ahead_second >= select_second;

    assign weights_armed = weight_arm_state[1] ^ weight_arm_state[0];
    assign armed_second_weights = weights_armed ? weights_second : 32'd0;
    assign armed_second_select  = select_armed ? select_second : 32'd0;

    // ARM EVALUATION
    // An arm in a tick cycle is judged against the new timestamp and the
    // state after that tick's swap.
    reg         request;
    reg         request_kind;
    reg  [31:0] request_second;
    reg  [31:0] now_second;
    reg         now_seated;
    reg         now_busy;

    // Own copy of the clock mode, kept apart from the other units' copies so
    // that no single flop fans out across the device.
    reg mode200_copy;

    (* keep *)
    always @(posedge clk)
        mode200_copy <= mode200;

    wire [31:0] next_second = tick ? tick_second : latest_second;
    wire [17:0] next_block  = tick ? tick_block : latest_block;
    wire [17:0] next_length = SIM ? (next_second[0] ? SECOND_BLOCKS_ODD[17:0] : SECOND_BLOCKS_EVEN[17:0]) :
                              !mode200_copy ? 18'd156250 : next_second[0] ? 18'd195312 : 18'd195313;

    // The following second and the blocks left in the second of T are
    // formed with now_second, so the verdict needs only a compare.
    reg  [31:0] now_following;              // now_second + 1
    reg  [17:0] now_rest;                   // blocks left in the second of T

    always @(posedge clk) begin
        request        <= arm_req && !rst;
        request_kind   <= arm_kind;
        request_second <= arm_second;
        now_second     <= next_second;
        now_following  <= next_second + 32'd1;
        now_rest       <= next_length - next_block;
        now_seated     <= tick ? tick_seated : latest_seated;
        now_busy       <= arm_kind ? select_armed && !select_closing : weights_armed && !weights_closing;
    end

    wire after = request_second > now_second;

    // Lead of the first block of S over T is rest plus the whole seconds
    // between. Real seconds hold far more than 64 blocks.
    wire early_enough;

    generate
        if (SIM) begin : g_short
            wire [31:0] gap     = request_second - now_following;     // whole seconds between
            wire [5:0]  between = gap[5:0];
            wire [5:0]  evens   = now_second[0] ? (between + 6'd1) >> 1 : between >> 1;
            wire [5:0]  odds    = between - evens;
            wire [31:0] lead    = {14'd0, now_rest} + evens * SECOND_BLOCKS_EVEN + odds * SECOND_BLOCKS_ODD;
            assign early_enough = after && (gap[31:6] != 26'd0 || lead >= LEAD);
        end else begin : g_real
            assign early_enough = after && (request_second != now_following || now_rest >= LEAD[17:0]);
        end
    endgenerate

    // The lead is registered before the verdict, which arrives three
    // cycles after the request.
    reg         judged;
    reg         judged_kind;
    reg  [31:0] judged_second;
    reg         judged_seated;
    reg         judged_busy;
    reg         judged_early;

    always @(posedge clk) begin
        judged        <= request && !rst;
        judged_kind   <= request_kind;
        judged_second <= request_second;
        judged_seated <= now_seated;
        judged_busy   <= now_busy;
        judged_early  <= early_enough;
    end

    wire [3:0] verdict = !judged_seated ? STATUS_UNSEATED :
                         judged_busy ? STATUS_BUSY :
                         !judged_early ? STATUS_LATE : STATUS_OK;
    wire       accept  = judged && verdict == STATUS_OK;

    always @(posedge clk) begin
        arm_done <= judged && !rst;
        if (rst)
            arm_status <= STATUS_OK;
        else if (judged)
            arm_status <= verdict;
    end

    // WEIGHTS
    always @(posedge clk) begin
        if (por) begin
            weight_arm_state       <= 2'd0;
            active_bank            <= 1'b0;
            weight_set_number      <= 8'd0;
            idle_weight_set_number <= 8'd0;
            weights_closing        <= 1'b0;
        end else if (rst) begin
            // Dropping the arm, or finishing a swap cut short, moves one bit.
            weight_arm_state <= {active_bank, active_bank};
            weights_closing  <= 1'b0;
        end else begin
            if (weights_closing)
                weight_arm_state[1] <= !weight_arm_state[1];
            else if ((accept && !judged_kind) || (disarm_weights && weights_armed))
                weight_arm_state[0] <= !weight_arm_state[0];

            weights_closing <= swap_weights;
            if (swap_weights) begin
                active_bank            <= !active_bank;
                weight_set_number      <= idle_weight_set_number;
                idle_weight_set_number <= weight_set_number;
            end else if (set_weight_number_en && !weights_armed) begin
                idle_weight_set_number <= set_weight_number;
            end
        end

        if (accept && !judged_kind)
            weights_second <= judged_second;
    end

    // GRID HOLD
    // The hold rises with the bank swap, one cycle before the armed flag
    // clears. A frame decision sets it only while the frame's number is the
    // idle one, since older blocks no longer read the idle bank's codes.
    // A new idle number sets it too and ends it at the 17th tick after the
    // write cycle. The blocks issued before the write still carry the old
    // number, and the closing board (k = 7) reads their codes up to
    // 2 + 2k = 16 ticks after their own tick, also on a board whose hold was
    // clear because it never swapped.
    localparam [4:0] RELEASE_TICKS = 5'd17;

    reg       started;                      // out of the first reset since configuration
    reg [4:0] release_count;                // ticks to go, 0 with no release running

    // Both number compares run beside the arm state, which chooses between
    // them last, because the compare behind the choice missed the core
    // clock on speed 7 on its way to the code write verdict.
    wire number_write = set_weight_number_en && !weights_armed && !swap_weights;
    wire frame_new    = frame_weight_set == set_weight_number;
    wire frame_idle   = frame_weight_set == idle_weight_set_number;
    wire hold_set = swap_weights || (judged && !judged_kind && verdict == STATUS_LATE) ||
                    (frame_idle_grid && (number_write ? frame_new : frame_idle));

    assign grid_hold_rise = hold_set;

    always @(posedge clk) begin
        if (por) begin
            started       <= 1'b0;
            grid_hold     <= 1'b0;
            release_count <= 5'd0;
        end else if (rst) begin
            grid_hold     <= grid_hold || started;
            release_count <= 5'd0;
        end else begin
            started <= 1'b1;
            if (hold_set) begin
                grid_hold     <= 1'b1;
                release_count <= 5'd0;
            end else if (number_write && set_weight_number != idle_weight_set_number) begin
                grid_hold     <= 1'b1;
                release_count <= RELEASE_TICKS;
            end else if (tick && release_count != 5'd0) begin
                release_count <= release_count - 5'd1;
                if (release_count == 5'd1)
                    grid_hold <= 1'b0;
            end
        end
    end

    // SELECT SET
    always @(posedge clk) begin
        if (por) begin
            select_armed       <= 1'b0;
            select_number      <= 8'd0;
            idle_select_number <= 8'd0;
            select_slots       <= 32'h03020100;
            idle_select_slots  <= 32'h03020100;
            select_closing     <= 1'b0;
        end else if (rst) begin
            select_armed   <= 1'b0;
            select_closing <= 1'b0;
        end else begin
            if (select_closing)
                select_armed <= 1'b0;
            else if (accept && judged_kind)
                select_armed <= 1'b1;
            else if (disarm_select)
                select_armed <= 1'b0;

            select_closing <= swap_select;
            if (swap_select) begin
                select_number      <= idle_select_number;
                idle_select_number <= select_number;
                select_slots       <= idle_select_slots;
                idle_select_slots  <= select_slots;
            end else if (!select_armed) begin
                if (set_select_number_en)
                    idle_select_number <= set_select_number;
                if (set_select_slots_en)
                    idle_select_slots <= set_select_slots;
            end
        end

        if (accept && judged_kind)
            select_second <= judged_second;
    end

endmodule
