// Core-domain registers: status, counters, arm requests and readout for the register bus.
`default_nettype none

module core_regs (
    input  wire        clk,
    input  wire        rst,

    // REGISTER BUS (ctrl)
    input  wire        ctrl_clk,
    input  wire        ctrl_rst,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [1:0]  req_tag,
    input  wire        req_write,
    input  wire [4:0]  req_target,
    input  wire        req_bank,
    input  wire [1:0]  req_word,
    input  wire [12:0] req_index,
    input  wire [31:0] req_wdata,
    output wire        resp_valid,
    output wire [1:0]  resp_tag,
    output wire [3:0]  resp_status,
    output wire [31:0] resp_rdata,

    // TIMEBASE AND INPUTS
    input  wire        tick,
    input  wire [31:0] tick_second,
    input  wire [17:0] tick_block,
    input  wire        seated,
    input  wire        free_running,
    input  wire [3:0]  epoch,
    input  wire [31:0] pps_cycles,
    input  wire [5:0]  input_states,
    input  wire [31:0] crc_errors_a,
    input  wire [31:0] crc_errors_b,
    input  wire [31:0] crc_errors_ring,
    input  wire        sat_event,
    input  wire [2:0]  packet_drop,         // packets dropped this cycle

    // ARM CONTROL
    output reg         arm_req,
    output reg         arm_kind,            // 0 weights, 1 select
    output reg  [31:0] arm_second,
    input  wire        arm_done,
    input  wire [3:0]  arm_status,
    output reg         disarm_req,
    output reg  [1:0]  disarm_kind,
    output reg         set_weight_number_en,
    output reg  [7:0]  set_weight_number,
    output reg         set_select_number_en,
    output reg  [7:0]  set_select_number,
    output reg         set_select_slots_en,
    output reg  [31:0] set_select_slots,
    input  wire [1:0]  armed,               // [0] weights, [1] select
    input  wire        grid_hold,
    input  wire [31:0] armed_second_w,
    input  wire [31:0] armed_second_s,
    input  wire [7:0]  active_weight_number,
    input  wire [7:0]  active_select_number,
    input  wire [7:0]  idle_weight_number,
    input  wire [7:0]  idle_select_number,
    input  wire [31:0] idle_select_slots,

    // CORRELATOR
    output reg         rd_req,
    output reg  [3:0]  rd_cell,
    output reg         rd_bank,
    output reg  [1:0]  rd_j,
    output reg  [6:0]  rd_m,
    input  wire        rd_ack,
    input  wire [41:0] rd_re,
    input  wire [41:0] rd_im,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]  rd_tag,              // the register map shows no tags
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         cnt_req,
    output reg  [5:0]  cnt_addr,
    input  wire        cnt_ack,
    input  wire [17:0] cnt_data,
    input  wire [31:0] complete_second,
    input  wire        complete_valid,
    input  wire        complete_disturbed,
    input  wire        complete_bank,
    input  wire [3:0]  complete_epoch,

    // POWER STATISTICS
    output reg         prd_req,
    output reg         prd_unit,            // 0 subband, 1 beamlet
    output reg         prd_bank,
    output reg  [11:0] prd_index,
    input  wire        prd_ack,
    input  wire [56:0] prd_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]  prd_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // OVERFLOW AND DC-OFFSET COUNTS
    output reg         dc_slot_we,
    output reg  [7:0]  dc_slot_wdata,
    input  wire [7:0]  dc_slot,
    output reg         stats_req,           // with prd_bank and prd_index
    input  wire        stats_ack,
    input  wire [31:0] stats_data,

    // FINE-SCALE CODES
    output reg         code_req,
    output reg         code_write,
    output reg         code_field,          // 0 exponent, 1 mantissa
    output reg         code_both,
    output reg         code_pol,
    output reg         code_active,
    output reg  [7:0]  code_slot,
    output reg  [7:0]  code_wdata,
    output reg         code_range_ok,
    input  wire        code_done,
    input  wire [3:0]  code_status,
    input  wire [7:0]  code_rdata
);

    localparam [3:0] STATUS_OK          = 4'd0;
    localparam [3:0] STATUS_ARMED       = 4'd5;
    localparam [3:0] STATUS_RANGE       = 4'd8;

    // Targets, shared with regbus
    localparam [4:0] T_TIME_SECOND    = 5'd0;
    localparam [4:0] T_TIME_BLOCK     = 5'd1;
    localparam [4:0] T_EPOCH          = 5'd2;
    localparam [4:0] T_PPS_CYCLES     = 5'd3;
    localparam [4:0] T_INPUT_STATE    = 5'd4;
    localparam [4:0] T_CRC_ERRORS_A   = 5'd5;
    localparam [4:0] T_CRC_ERRORS_B   = 5'd6;
    localparam [4:0] T_CRC_ERRORS_R   = 5'd7;
    localparam [4:0] T_SAT_COUNT      = 5'd8;
    localparam [4:0] T_PACKET_DROPS   = 5'd9;
    localparam [4:0] T_WEIGHT_NUMBER  = 5'd10;
    localparam [4:0] T_SELECT_NUMBER  = 5'd11;
    localparam [4:0] T_SELECT_SLOTS   = 5'd12;
    localparam [4:0] T_ARM_WEIGHTS    = 5'd13;
    localparam [4:0] T_ARM_SELECT     = 5'd14;
    localparam [4:0] T_ARM_STATUS     = 5'd15;
    localparam [4:0] T_ARMED_SECOND_W = 5'd16;
    localparam [4:0] T_ARMED_SECOND_S = 5'd17;
    localparam [4:0] T_DISARM         = 5'd18;
    localparam [4:0] T_CORR_COMPLETE  = 5'd19;
    localparam [4:0] T_CORR_FLAGS     = 5'd20;
    localparam [4:0] T_VALID_COUNT    = 5'd21;
    localparam [4:0] T_CORRELATION    = 5'd22;
    localparam [4:0] T_SUBBAND_POWER  = 5'd23;
    localparam [4:0] T_BEAMLET_POWER  = 5'd24;
    localparam [4:0] T_DC_SLOT        = 5'd25;
    localparam [4:0] T_PATH_STATS     = 5'd26;
    localparam [4:0] T_GRID_CODE      = 5'd27;

    // POWER-UP VALUES
    // Outputs that are only qualified by a valid or strobe still start
    // defined, so no unknown leaves the unit after configuration.
    initial begin
        arm_kind          = 1'b0;
        arm_second        = 32'd0;
        disarm_kind       = 2'd0;
        set_weight_number = 8'd0;
        set_select_number = 8'd0;
        set_select_slots  = 32'd0;
        rd_cell           = 4'd0;
        rd_bank           = 1'b0;
        rd_j              = 2'd0;
        rd_m              = 7'd0;
        cnt_addr          = 6'd0;
        prd_unit          = 1'b0;
        prd_bank          = 1'b0;
        prd_index         = 12'd0;
        dc_slot_wdata     = 8'd0;
        code_write        = 1'b0;
        code_field        = 1'b0;
        code_both         = 1'b0;
        code_pol          = 1'b0;
        code_active       = 1'b0;
        code_slot         = 8'd0;
        code_wdata        = 8'd0;
        code_range_ok     = 1'b0;
    end

    // CROSSINGS
    wire        request;
    wire [55:0] request_data;
    wire        respond_ready;
    reg  [37:0] answer;
    wire        respond;
    wire [37:0] response;

    handshake #(
        .WIDTH (56)
    ) request_handshake (
        .src_clk   (ctrl_clk),
        .src_rst   (ctrl_rst),
        .src_valid (req_valid),
        .src_ready (req_ready),
        .src_data  ({req_tag, req_write, req_target, req_bank, req_word, req_index, req_wdata}),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_valid (request),
        .dst_data  (request_data)
    );

    handshake #(
        .WIDTH (38)
    ) response_handshake (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_valid (respond),
        .src_ready (respond_ready),
        .src_data  (response),
        .dst_clk   (ctrl_clk),
        .dst_rst   (ctrl_rst),
        .dst_valid (resp_valid),
        .dst_data  ({resp_tag, resp_status, resp_rdata})
    );

    wire [1:0]  tag    = request_data[55:54];
    wire        write  = request_data[53];
    wire [4:0]  target = request_data[52:48];
    wire        bank   = request_data[47];
    wire [1:0]  part   = request_data[46:45];
    wire [12:0] index  = request_data[44:32];
    wire [31:0] wdata  = request_data[31:0];

    // LATEST TICK AND COUNTERS
    reg [31:0] time_second;
    reg [17:0] time_block;
    reg [31:0] sat_count;
    reg [31:0] packet_drops;
    reg        sat_clear;

    wire [32:0] drops_sum = {1'b0, packet_drops} + {30'd0, packet_drop};

    always @(posedge clk) begin
        if (rst) begin
            time_second  <= 32'd0;
            time_block   <= 18'd0;
            sat_count    <= 32'd0;
            packet_drops <= 32'd0;
        end else begin
            if (tick) begin
                time_second <= tick_second;
                time_block  <= tick_block;
            end

            // An event in the clearing cycle is counted after the clear.
            if (sat_clear)
                sat_count <= {31'd0, sat_event};
            else if (sat_event && sat_count != 32'hFFFFFFFF)
                sat_count <= sat_count + 32'd1;

            packet_drops <= drops_sum[32] ? 32'hFFFFFFFF : drops_sum[31:0];
        end
    end

    // READ MULTIPLEXER
    // Status words are selected in two registered steps, eight targets by
    // target[2:0] in C_DECODE and the group by target[4:3] in C_EXECUTE,
    // because a single select of every status word behind the request flops
    // missed 133 MHz out of context. Readout words come with their
    // acknowledge in C_WAIT and have a select of their own.
    reg [31:0] group_word_0, group_word_1, group_word_2, group_word_3;
    reg [31:0] group_0, group_1, group_2, group_3;
    reg [31:0] readout_word;

    wire [41:0] accumulator = part[1] ? rd_im : rd_re;

    always @(*) begin
        case (target[2:0])
            T_TIME_SECOND[2:0]:    group_word_0 = time_second;
            T_TIME_BLOCK[2:0]:     group_word_0 = {seated, free_running, 12'd0, time_block};
            T_EPOCH[2:0]:          group_word_0 = {28'd0, epoch};
            T_PPS_CYCLES[2:0]:     group_word_0 = pps_cycles;
            T_INPUT_STATE[2:0]:    group_word_0 = {26'd0, input_states};
            T_CRC_ERRORS_A[2:0]:   group_word_0 = crc_errors_a;
            T_CRC_ERRORS_B[2:0]:   group_word_0 = crc_errors_b;
            T_CRC_ERRORS_R[2:0]:   group_word_0 = crc_errors_ring;
            default:               group_word_0 = 32'd0;
        endcase

        case (target[2:0])
            T_SAT_COUNT[2:0]:      group_word_1 = sat_count;
            T_PACKET_DROPS[2:0]:   group_word_1 = packet_drops;
            T_WEIGHT_NUMBER[2:0]:  group_word_1 = {24'd0, idle_weight_number};
            T_SELECT_NUMBER[2:0]:  group_word_1 = {24'd0, idle_select_number};
            T_SELECT_SLOTS[2:0]:   group_word_1 = idle_select_slots;
            T_ARM_STATUS[2:0]:     group_word_1 = {8'd0, active_select_number, active_weight_number, 5'd0, grid_hold, armed};
            default:               group_word_1 = 32'd0;
        endcase

        case (target[2:0])
            T_ARMED_SECOND_W[2:0]: group_word_2 = armed_second_w;
            T_ARMED_SECOND_S[2:0]: group_word_2 = armed_second_s;
            T_CORR_COMPLETE[2:0]:  group_word_2 = complete_second;
            T_CORR_FLAGS[2:0]:     group_word_2 = {24'd0, complete_epoch, 1'b0, complete_bank, complete_disturbed, complete_valid};
            default:               group_word_2 = 32'd0;
        endcase

        group_word_3 = target[2:0] == T_DC_SLOT[2:0] ? {24'd0, dc_slot} : 32'd0;

        case (target)
            T_VALID_COUNT:   readout_word = {14'd0, cnt_data};
            T_CORRELATION:   readout_word = part[0] ? {{22{accumulator[41]}}, accumulator[41:32]} :
                                                      accumulator[31:0];
            T_PATH_STATS:    readout_word = stats_data;
            default:         readout_word = part[0] ? {7'd0, prd_data[56:32]} : prd_data[31:0];
        endcase
    end

    wire [31:0] status_word = target[4:3] == 2'd0 ? group_0 : target[4:3] == 2'd1 ? group_1 :
                              target[4:3] == 2'd2 ? group_2 : group_3;

    wire slots_in_range = wdata[31:24] < 8'd192 && wdata[23:16] < 8'd192 &&
                          wdata[15:8] < 8'd192 && wdata[7:0] < 8'd192;

    // Slot 255 stands for none.
    wire dc_slot_in_range = wdata[31:8] == 24'd0 && (wdata[7:0] < 8'd192 || wdata[7:0] == 8'd255);

    // EXECUTION
    // A write strobe leaves this unit in the cycle before its answer is
    // launched, so the strobe takes effect on the same edge that sends the
    // answer. A core reset on that edge stops both, and ctrl never sees OK
    // for a write that was not done.
    // The request is decoded into one-hot actions in C_DECODE, so that the
    // cycle that judges the arm state and sends the strobes stays short.
    // grid_codes judges a code write in the cycle of code_req and writes it
    // on the edge at which code_done rises, so the answer is launched from
    // C_WAIT in the cycle of code_done and meets the write on that edge.
    localparam [2:0] C_IDLE    = 3'd0;
    localparam [2:0] C_DECODE  = 3'd1;
    localparam [2:0] C_EXECUTE = 3'd2;
    localparam [2:0] C_WAIT    = 3'd3;
    localparam [2:0] C_ANSWER  = 3'd4;

    reg [2:0] state;
    reg       do_sat_clear;
    reg       do_weight_number;
    reg       do_select_number;
    reg       do_select_slots;
    reg       do_arm;
    reg       do_disarm;
    reg       do_count;
    reg       do_correlation;
    reg       do_power;
    reg       do_dc_slot;
    reg       do_stats;
    reg       do_code;
    reg       slots_ok;
    reg       dc_slot_ok;

    always @(posedge clk) begin
        arm_req              <= 1'b0;
        disarm_req           <= 1'b0;
        set_weight_number_en <= 1'b0;
        set_select_number_en <= 1'b0;
        set_select_slots_en  <= 1'b0;
        sat_clear            <= 1'b0;
        rd_req               <= 1'b0;
        cnt_req              <= 1'b0;
        prd_req              <= 1'b0;
        dc_slot_we           <= 1'b0;
        stats_req            <= 1'b0;
        code_req             <= 1'b0;

        if (rst) begin
            state <= C_IDLE;
        end else begin
            case (state)
                C_IDLE:
                    if (request)
                        state <= C_DECODE;

                // regbus sends only registers that exist and writes only to
                // writable ones, so no address check is repeated here.
                C_DECODE: begin
                    answer[37:32] <= {tag, STATUS_OK};
                    group_0       <= group_word_0;
                    group_1       <= group_word_1;
                    group_2       <= group_word_2;
                    group_3       <= group_word_3;

                    do_sat_clear     <= write && target == T_SAT_COUNT;
                    do_weight_number <= write && target == T_WEIGHT_NUMBER;
                    do_select_number <= write && target == T_SELECT_NUMBER;
                    do_select_slots  <= write && target == T_SELECT_SLOTS;
                    do_arm           <= write && (target == T_ARM_WEIGHTS || target == T_ARM_SELECT);
                    do_disarm        <= write && target == T_DISARM;
                    do_count         <= !write && target == T_VALID_COUNT;
                    do_correlation   <= !write && target == T_CORRELATION;
                    do_power         <= !write && (target == T_SUBBAND_POWER || target == T_BEAMLET_POWER);
                    do_dc_slot       <= write && target == T_DC_SLOT;
                    do_stats         <= !write && target == T_PATH_STATS;
                    do_code          <= target == T_GRID_CODE;
                    slots_ok         <= slots_in_range;
                    dc_slot_ok       <= dc_slot_in_range;

                    arm_kind          <= target == T_ARM_SELECT;
                    arm_second        <= wdata;
                    disarm_kind       <= wdata[1:0];
                    set_weight_number <= wdata[7:0];
                    set_select_number <= wdata[7:0];
                    set_select_slots  <= wdata;
                    dc_slot_wdata     <= wdata[7:0];
                    rd_cell           <= index[12:9];
                    rd_j              <= index[8:7];
                    rd_m              <= index[6:0];
                    rd_bank           <= bank;
                    cnt_addr          <= index[5:0];
                    prd_unit          <= target == T_BEAMLET_POWER;
                    prd_bank          <= bank;
                    prd_index         <= index[11:0];
                    code_write        <= write;
                    code_active       <= index[11];
                    code_both         <= index[10];
                    code_field        <= index[9];
                    code_pol          <= index[8];
                    code_slot         <= index[7:0];
                    code_wdata        <= wdata[7:0];
                    code_range_ok     <= part[0];
                    state             <= C_EXECUTE;
                end

                C_EXECUTE: begin
                    answer[31:0] <= status_word;
                    if (respond_ready) begin
                        state <= do_arm || do_count || do_correlation || do_power || do_stats || do_code ? C_WAIT :
                                 C_ANSWER;

                        sat_clear  <= do_sat_clear;
                        disarm_req <= do_disarm;
                        arm_req    <= do_arm;
                        cnt_req    <= do_count;
                        rd_req     <= do_correlation;
                        prd_req    <= do_power;
                        stats_req  <= do_stats;
                        code_req   <= do_code;

                        if (do_weight_number) begin
                            if (armed[0])
                                answer[35:32] <= STATUS_ARMED;
                            else
                                set_weight_number_en <= 1'b1;
                        end

                        if (do_select_number) begin
                            if (armed[1])
                                answer[35:32] <= STATUS_ARMED;
                            else
                                set_select_number_en <= 1'b1;
                        end

                        if (do_select_slots) begin
                            if (armed[1])
                                answer[35:32] <= STATUS_ARMED;
                            else if (!slots_ok)
                                answer[35:32] <= STATUS_RANGE;
                            else
                                set_select_slots_en <= 1'b1;
                        end

                        if (do_dc_slot) begin
                            if (!dc_slot_ok)
                                answer[35:32] <= STATUS_RANGE;
                            else
                                dc_slot_we <= 1'b1;
                        end
                    end
                end

                // The response handshake was found ready in C_EXECUTE and
                // nothing has been sent since, so a code answer always leaves
                // in the cycle of code_done.
                C_WAIT: begin
                    if (code_done)
                        state <= C_IDLE;
                    if (arm_done)
                        answer[35:32] <= arm_status;
                    if (cnt_ack || rd_ack || prd_ack || stats_ack)
                        answer[31:0] <= readout_word;
                    if (arm_done || cnt_ack || rd_ack || prd_ack || stats_ack)
                        state <= C_ANSWER;
                end

                default:
                    if (respond_ready)
                        state <= C_IDLE;
            endcase
        end
    end

    wire code_answer = state == C_WAIT && code_done;

    assign respond  = state == C_ANSWER || code_answer;
    assign response = code_answer ? {answer[37:36], code_status, 24'd0, code_rdata} : answer;

endmodule

`default_nettype wire
