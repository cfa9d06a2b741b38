// Register bus: decodes and executes one register word at a time for the control port.
`default_nettype none

module regbus #(
    parameter [7:0]  IMAGE_KIND    = 8'd1,      // 1 update, 2 golden
    parameter [7:0]  IMAGE_VERSION = 8'd1,
    parameter [31:0] BUILD_ID      = 32'd0,
    parameter        CORE_TIMEOUT  = 4096       // ctrl cycles without a core answer
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  board_id,

    // WORD REQUESTS
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [31:0] bus_address,
    input  wire [31:0] bus_wdata,
    output reg         bus_done,
    output reg  [3:0]  bus_status,
    output reg  [31:0] bus_rdata,

    // CONFIGURATION
    output wire [47:0] mac_address,
    output wire [31:0] ip_address,
    output wire [15:0] udp_port,
    output wire [2:0]  ring_position,
    output wire [2:0]  ring_size_m1,
    output wire        mode200,
    output wire [3:0]  requant_shift,
    output wire [15:0] pps_offset,
    output wire [6:0]  domain_reset,
    output wire [1:0]  output_enable,

    // DOMAIN RESETS
    input  wire [6:0]  domain_in_reset,         // each domain's own reset, bit order as DOMAIN_RESET
    output wire        core_in_reset,
    output wire        eth_in_reset,
    output reg         ctrl_reset_pending,      // DOMAIN_RESET bit 7 written, the ctrl reset follows
    output wire        eth_settled,             // eth copies hold every written address word
    input  wire        eth_release,             // a sync or ARP request clears DOMAIN_RESET bit 5

    // CORE REGISTERS
    output reg         core_req_valid,
    input  wire        core_req_ready,
    output reg  [1:0]  core_req_tag,
    output reg         core_req_write,
    output reg  [4:0]  core_req_target,
    output reg         core_req_bank,
    output reg  [1:0]  core_req_word,
    output reg  [12:0] core_req_index,
    output reg  [31:0] core_req_wdata,
    input  wire        core_resp_valid,
    input  wire [1:0]  core_resp_tag,
    input  wire [3:0]  core_resp_status,
    input  wire [31:0] core_resp_rdata,

    // WEIGHT PORT
    input  wire [1:0]  arm_gray,                // core domain
    output reg         wport_en,
    output reg         wport_we,
    output reg         wport_bank,
    output reg  [3:0]  wport_path,
    output reg  [7:0]  wport_slot,
    output reg  [31:0] wport_wdata,
    input  wire [31:0] wport_rdata,

    // FLASH CONTROLLER
    output reg         flash_valid,
    output reg         flash_write,
    output reg  [2:0]  flash_register,
    output reg  [5:0]  flash_page_word,
    output reg  [31:0] flash_wdata,
    input  wire        flash_done,
    input  wire [3:0]  flash_status,
    input  wire [31:0] flash_rdata,

    // ETHERNET ADDRESSES (eth)
    input  wire        eth_clk,
    input  wire        eth_rst,
    output reg  [47:0] eth_src_mac,
    output reg  [31:0] eth_src_ip,
    output reg  [15:0] eth_src_port,            // CTRL_UDP_PORT, for control port responses
    output reg  [47:0] eth_dest_mac,
    output reg  [31:0] eth_dest_ip,
    output reg  [15:0] eth_dest_port0,
    output reg  [15:0] eth_dest_port1
);

    localparam [3:0] STATUS_OK          = 4'd0;
    localparam [3:0] STATUS_BAD_ADDRESS = 4'd3;
    localparam [3:0] STATUS_READ_ONLY   = 4'd4;
    localparam [3:0] STATUS_ARMED       = 4'd5;
    localparam [3:0] STATUS_RANGE       = 4'd8;
    localparam [3:0] STATUS_IN_RESET    = 4'd9;

    // Register classes
    localparam [2:0] CLASS_NONE   = 3'd0;
    localparam [2:0] CLASS_LOCAL  = 3'd1;
    localparam [2:0] CLASS_CORE   = 3'd2;
    localparam [2:0] CLASS_FLASH  = 3'd3;
    localparam [2:0] CLASS_WEIGHT = 3'd4;

    // Core targets, shared with core_regs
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

    // Flash registers, shared with flash_ctrl
    localparam [2:0] F_ADDRESS = 3'd0;
    localparam [2:0] F_COMMAND = 3'd1;
    localparam [2:0] F_STATUS  = 3'd2;
    localparam [2:0] F_REBOOT  = 3'd3;
    localparam [2:0] F_PAGE    = 3'd4;

    // CONFIGURATION REGISTERS
    // These are cleared only at configuration, never by a ctrl reset. The
    // straps are read in the first cycles after configuration.
    reg [2:0]  position;
    reg [2:0]  size_m1;
    reg        mode_200;
    reg [5:0]  reset_hold;
    reg [3:0]  rx_pulse_left;                  // eth_rx reset pulse, ctrl cycles to go
    reg [3:0]  shift;
    reg [15:0] offset;
    reg [15:0] mac_high;
    reg [31:0] mac_low;
    reg [31:0] own_ip;
    reg [15:0] control_port;
    reg [1:0]  enable;

    initial begin
        position     = 3'd0;
        size_m1      = 3'd7;
        mode_200     = 1'b1;
        reset_hold   = 6'd0;
        rx_pulse_left = 4'd0;
        shift        = 4'd3;
        offset       = 16'd1000;
        mac_high     = 16'h0250;
        mac_low      = 32'h42460000;
        own_ip       = 32'h0A000010;
        control_port = 16'd4660;
        enable       = 2'd0;
    end

    assign mac_address   = {mac_high, mac_low};
    assign ip_address    = own_ip;
    assign udp_port      = control_port;
    assign ring_position = position;
    assign ring_size_m1  = size_m1;
    assign mode200       = mode_200;
    assign requant_shift = shift;
    assign pps_offset    = offset;
    assign domain_reset  = {rx_pulse_left != 4'd0, reset_hold};
    assign output_enable = enable;

    // POWER-UP VALUES
    // The strobes and the outputs that they qualify start defined, so no
    // unknown leaves the unit after configuration.
    initial begin
        bus_done        = 1'b0;
        bus_status      = 4'd0;
        bus_rdata       = 32'd0;
        core_req_valid  = 1'b0;
        core_req_write  = 1'b0;
        core_req_target = 5'd0;
        core_req_bank   = 1'b0;
        core_req_word   = 2'd0;
        core_req_index  = 13'd0;
        core_req_wdata  = 32'd0;
        wport_en        = 1'b0;
        wport_we        = 1'b0;
        wport_bank      = 1'b0;
        wport_path      = 4'd0;
        wport_slot      = 8'd0;
        wport_wdata     = 32'd0;
        flash_valid     = 1'b0;
        flash_write     = 1'b0;
        flash_register  = 3'd0;
        flash_page_word = 6'd0;
        flash_wdata     = 32'd0;
    end

    // REGISTER COPIES
    // Every ctrl register is also kept in a 32-word distributed RAM, at
    // {address[6], address[3:0]}, and read back from there instead of
    // multiplexing the registers themselves. SCRATCH and the beamlet
    // destination registers live only here and in the eth domain.
    reg [31:0] register_copy [0:31];
    reg [4:0]  copy_address;
    reg        copy_write;
    reg [31:0] copy_wdata;
    reg [31:0] copy_rdata;

    initial begin
        register_copy[5'h00] = {16'hBF01, IMAGE_KIND, IMAGE_VERSION};
        register_copy[5'h01] = BUILD_ID;
        register_copy[5'h02] = 32'd0;
        register_copy[5'h03] = 32'd0;
        register_copy[5'h04] = 32'h00000170;
        register_copy[5'h05] = 32'd0;
        register_copy[5'h06] = 32'd0;
        register_copy[5'h07] = 32'd3;
        register_copy[5'h08] = 32'd1000;
        register_copy[5'h09] = 32'd0;
        register_copy[5'h0A] = 32'd0;
        register_copy[5'h0B] = 32'd0;
        register_copy[5'h0C] = 32'd0;
        register_copy[5'h0D] = 32'd0;
        register_copy[5'h0E] = 32'd0;
        register_copy[5'h0F] = 32'd0;
        register_copy[5'h10] = 32'h00000250;
        register_copy[5'h11] = 32'h42460000;
        register_copy[5'h12] = 32'h0A000010;
        register_copy[5'h13] = 32'd4660;
        register_copy[5'h14] = 32'h0000FFFF;
        register_copy[5'h15] = 32'hFFFFFFFF;
        register_copy[5'h16] = 32'hFFFFFFFF;
        register_copy[5'h17] = 32'd4661;
        register_copy[5'h18] = 32'd4662;
        register_copy[5'h19] = 32'd0;
        register_copy[5'h1A] = 32'd0;
        register_copy[5'h1B] = 32'd0;
        register_copy[5'h1C] = 32'd0;
        register_copy[5'h1D] = 32'd0;
        register_copy[5'h1E] = 32'd0;
        register_copy[5'h1F] = 32'd0;
    end

    always @(posedge clk) begin
        if (copy_write)
            register_copy[copy_address] <= copy_wdata;
        copy_rdata <= register_copy[copy_address];
    end

    // DOMAIN STATE
    wire [6:0] in_reset;
    wire [1:0] arm_state;

    sync_bits #(
        .WIDTH (7),
        .INIT  (7'h7F)
    ) reset_sync (
        .clk      (clk),
        .bits_in  (domain_in_reset),
        .bits_out (in_reset)
    );

    sync_bits #(
        .WIDTH (2)
    ) arm_sync (
        .clk      (clk),
        .bits_in  (arm_gray),
        .bits_out (arm_state)
    );

    // RESET_STATUS shows the eth_rx pulse from its first cycle, before the
    // synchronized reset comes back.
    wire rx_in_reset = in_reset[6] || rx_pulse_left != 4'd0;

    assign core_in_reset = in_reset[4];
    assign eth_in_reset  = in_reset[5];

    wire weights_armed = arm_state[1] ^ arm_state[0];
    wire active_bank   = arm_state[1];

    // ADDRESS DECODE
    reg [31:0] address;
    reg        write;
    reg [31:0] wdata;

    reg [2:0]  decode_class;
    reg        decode_readable;
    reg        decode_writable;
    reg [4:0]  decode_target;
    reg [2:0]  decode_flash;

    wire [18:0] low       = address[18:0];
    wire        high_zero = address[31:19] == 13'd0;

    // CORRELATION words: q = 384 c + 96 j + m. The cell is (t * 43) >> 7
    // for t = q >> 7, which equals t / 3 up to t = 35, and the remainders are
    // formed modulo their own width.
    function [3:0] third;
        input [5:0] t;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [10:0] product;               // low bits hold the fraction
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            product = {t, 5'd0} + {2'd0, t, 3'd0} + {4'd0, t, 1'd0} + {5'd0, t};
            third   = product[10:7];
        end
    endfunction

    wire [12:0] corr_q    = low[14:2];
    wire [3:0]  corr_cell = third(corr_q[12:7]);
    wire [8:0]  corr_rest = corr_q[8:0] - {corr_cell[0], 8'd0} - {corr_cell[1:0], 7'd0};
    wire [3:0]  corr_u    = corr_rest[8:5];
    wire [1:0]  corr_j    = corr_u >= 4'd9 ? 2'd3 : corr_u >= 4'd6 ? 2'd2 : corr_u >= 4'd3 ? 2'd1 : 2'd0;
    wire [6:0]  corr_m    = corr_rest[6:0] - {corr_j[0], 6'd0} - {corr_j, 5'd0};

    always @(*) begin
        decode_class    = CLASS_NONE;
        decode_readable = 1'b1;
        decode_writable = 1'b0;
        decode_target   = T_TIME_SECOND;
        decode_flash    = F_STATUS;

        if (high_zero && low[18:8] == 11'd0) begin
            case (low[7:0])
                8'h00, 8'h01, 8'h03, 8'h19:
                    decode_class = CLASS_LOCAL;
                8'h02, 8'h04, 8'h05, 8'h07, 8'h08,
                8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h47, 8'h48, 8'h49: begin
                    decode_class    = CLASS_LOCAL;
                    decode_writable = 1'b1;
                end
                8'h06: begin
                    decode_class    = CLASS_FLASH;
                    decode_flash    = F_REBOOT;
                    decode_readable = 1'b0;
                    decode_writable = 1'b1;
                end
                8'h60: begin
                    decode_class    = CLASS_FLASH;
                    decode_flash    = F_ADDRESS;
                    decode_writable = 1'b1;
                end
                8'h61: begin
                    decode_class    = CLASS_FLASH;
                    decode_flash    = F_COMMAND;
                    decode_readable = 1'b0;
                    decode_writable = 1'b1;
                end
                8'h62:
                    decode_class = CLASS_FLASH;
                8'h10: begin decode_class = CLASS_CORE; decode_target = T_TIME_SECOND;    end
                8'h11: begin decode_class = CLASS_CORE; decode_target = T_TIME_BLOCK;     end
                8'h12: begin decode_class = CLASS_CORE; decode_target = T_EPOCH;          end
                8'h13: begin decode_class = CLASS_CORE; decode_target = T_PPS_CYCLES;     end
                8'h14: begin decode_class = CLASS_CORE; decode_target = T_INPUT_STATE;    end
                8'h15: begin decode_class = CLASS_CORE; decode_target = T_CRC_ERRORS_A;   end
                8'h16: begin decode_class = CLASS_CORE; decode_target = T_CRC_ERRORS_B;   end
                8'h17: begin decode_class = CLASS_CORE; decode_target = T_CRC_ERRORS_R;   end
                8'h1A: begin decode_class = CLASS_CORE; decode_target = T_PACKET_DROPS;   end
                8'h25: begin decode_class = CLASS_CORE; decode_target = T_ARM_STATUS;     end
                8'h26: begin decode_class = CLASS_CORE; decode_target = T_ARMED_SECOND_W; end
                8'h27: begin decode_class = CLASS_CORE; decode_target = T_ARMED_SECOND_S; end
                8'h30: begin decode_class = CLASS_CORE; decode_target = T_CORR_COMPLETE;  end
                8'h31: begin decode_class = CLASS_CORE; decode_target = T_CORR_FLAGS;     end
                8'h18, 8'h20, 8'h21, 8'h22, 8'h32: begin
                    decode_class    = CLASS_CORE;
                    decode_writable = 1'b1;
                    decode_target   = low[7:0] == 8'h18 ? T_SAT_COUNT :
                                      low[7:0] == 8'h20 ? T_WEIGHT_NUMBER :
                                      low[7:0] == 8'h21 ? T_SELECT_NUMBER :
                                      low[7:0] == 8'h22 ? T_SELECT_SLOTS : T_DC_SLOT;
                end
                8'h23, 8'h24, 8'h28: begin
                    decode_class    = CLASS_CORE;
                    decode_readable = 1'b0;
                    decode_writable = 1'b1;
                    decode_target   = low[7:0] == 8'h23 ? T_ARM_WEIGHTS :
                                      low[7:0] == 8'h24 ? T_ARM_SELECT : T_DISARM;
                end
                default: ;
            endcase
        end else if (high_zero && low[18:6] == 13'h0004) begin
            decode_class    = CLASS_FLASH;
            decode_flash    = F_PAGE;
            decode_writable = 1'b1;
        end else if (high_zero && low[18:12] == 7'h01 && low[11:8] < 4'd12 && low[7:0] < 8'd192) begin
            decode_class    = CLASS_WEIGHT;
            decode_writable = 1'b1;
        end else if (high_zero && low[18:12] == 7'h04 && low[11:8] < 4'd12 && low[7:0] < 8'd192) begin
            decode_class = CLASS_WEIGHT;
        end else if (high_zero && low[7:0] < 8'd192 && (low[18:9] == 10'h00E || low[18:10] == 9'h008 ||
                                                        low[18:9] == 10'h026 || low[18:10] == 9'h018)) begin
            // codes at 1C00, 1D00, 2000 to 23FF and their active copies 4000 above
            decode_class    = CLASS_CORE;
            decode_writable = !low[14];
            decode_target   = T_GRID_CODE;
        end else if (high_zero && low[18:6] == 13'h0400) begin
            decode_class  = CLASS_CORE;
            decode_target = T_VALID_COUNT;
        end else if (high_zero && low[18:16] == 3'd2 && low[14:0] < 15'h4800) begin
            decode_class  = CLASS_CORE;
            decode_target = T_CORRELATION;
        end else if (high_zero && low[18:14] == 5'h10 && low[12:0] < 13'h1200) begin
            decode_class  = CLASS_CORE;
            decode_target = T_SUBBAND_POWER;
        end else if (high_zero && low[18:12] == 7'h48 && low[10:0] < 11'h300) begin
            decode_class  = CLASS_CORE;
            decode_target = T_BEAMLET_POWER;
        end else if (high_zero && low[18:7] == 12'h940 &&
                     (low[5:4] == 2'b11 ? low[3:2] == 2'b00 : low[1:0] != 2'b11)) begin
            // path words 4 path + w with w below 3, then the bank words 30 to 33
            decode_class  = CLASS_CORE;
            decode_target = T_PATH_STATS;
        end
    end

    reg [12:0] decode_index;
    reg        decode_bank;
    reg [1:0]  decode_word;

    // Code addresses: bit 14 the active bank, bit 13 clear for a slot
    // address that covers both polarizations, then field and pol. The
    // range check of the write data travels in the word bits.
    wire code_both  = !low[13];
    wire code_field = code_both ? low[8] : low[9];
    wire code_pol   = !code_both && low[8];
    wire code_range = code_field ? wdata[31:8] == 24'd0 && wdata[7] : wdata[31:4] == 28'd0;

    always @(*) begin
        decode_bank  = 1'b0;
        decode_word  = 2'd0;
        decode_index = {7'd0, low[5:0]};
        case (decode_target)
            T_CORRELATION: begin
                decode_bank  = low[15];
                decode_word  = low[1:0];
                decode_index = {corr_cell, corr_j, corr_m};
            end
            T_SUBBAND_POWER: begin
                decode_bank  = low[13];
                decode_word  = {1'b0, low[0]};
                decode_index = {1'b0, low[12:1]};
            end
            T_BEAMLET_POWER: begin
                decode_bank  = low[11];
                decode_word  = {1'b0, low[0]};
                decode_index = {3'd0, low[10:1]};
            end
            T_PATH_STATS:
                decode_bank = low[6];
            T_GRID_CODE: begin
                decode_word  = {1'b0, code_range};
                decode_index = {1'b0, low[14], code_both, code_field, code_pol, low[7:0]};
            end
            default: ;
        endcase
    end

    // WORD EXECUTION
    localparam [2:0] R_IDLE   = 3'd0;
    localparam [2:0] R_DECODE = 3'd1;
    localparam [2:0] R_ACT    = 3'd2;
    localparam [2:0] R_CORE   = 3'd3;
    localparam [2:0] R_FLASH  = 3'd4;
    localparam [2:0] R_CHECK  = 3'd5;
    localparam [2:0] R_READ   = 3'd6;       // register copy or weight port read in flight

    reg [2:0]  state;
    reg [2:0]  word_class;
    reg        readable;
    reg        writable;
    reg [2:0]  flash_select;
    reg [12:0] wait_timer;
    reg [3:0]  reset_grace;
    reg [1:0]  settle;                      // cycles until the arm state reflects the last core answer
    reg [1:0]  read_delay;
    reg        local_write;
    reg        check_start;
    reg        ctrl_since_read;

    // The local registers are written whatever rst, so their strobe must
    // start clear.
    initial begin
        local_write     = 1'b0;
        check_start     = 1'b0;
        ctrl_since_read = 1'b1;
    end

    wire check_done;
    wire check_ok;

    weight_check range_check (
        .clk    (clk),
        .rst    (rst),
        .start  (check_start),
        .weight (wdata),
        .done   (check_done),
        .ok     (check_ok)
    );

    // The tag is never reset, so an answer that comes back after its word
    // was given up on never matches the next word.
    initial core_req_tag = 2'd0;

    wire core_answer = core_resp_valid && core_resp_tag == core_req_tag;

    always @(posedge clk) begin
        bus_done       <= 1'b0;
        core_req_valid <= 1'b0;
        wport_en       <= 1'b0;
        flash_valid    <= 1'b0;
        local_write    <= 1'b0;
        check_start    <= 1'b0;

        if (settle != 2'd0)
            settle <= settle - 2'd1;

        if (rst) begin
            state  <= R_IDLE;
            settle <= 2'd0;
        end else begin
            case (state)
                R_IDLE:
                    if (bus_valid) begin
                        address <= bus_address;
                        write   <= bus_write;
                        wdata   <= bus_wdata;
                        state   <= R_DECODE;
                    end

                R_DECODE: begin
                    word_class      <= decode_class;
                    readable        <= decode_readable;
                    writable        <= decode_writable;
                    flash_select    <= decode_flash;
                    core_req_write  <= write;
                    core_req_target <= decode_target;
                    core_req_bank   <= decode_bank;
                    core_req_word   <= decode_word;
                    core_req_index  <= decode_index;
                    core_req_wdata  <= wdata;
                    wait_timer      <= 13'd0;
                    reset_grace     <= 4'd0;
                    read_delay      <= 2'd0;
                    state           <= R_ACT;
                end

                R_ACT: begin
                    bus_status <= STATUS_OK;
                    bus_rdata  <= 32'd0;
                    wait_timer <= wait_timer + 13'd1;

                    if (word_class == CLASS_NONE) begin
                        bus_status <= STATUS_BAD_ADDRESS;
                        bus_done   <= 1'b1;
                        state      <= R_IDLE;
                    end else if (write && !writable) begin
                        bus_status <= STATUS_READ_ONLY;
                        bus_done   <= 1'b1;
                        state      <= R_IDLE;
                    end else if (!write && !readable) begin
                        bus_done <= 1'b1;
                        state    <= R_IDLE;
                    end else begin
                        case (word_class)
                            CLASS_LOCAL:
                                if (write) begin
                                    local_write <= 1'b1;
                                    bus_done    <= 1'b1;
                                    state       <= R_IDLE;
                                end else begin
                                    state <= R_READ;
                                end

                            CLASS_FLASH: begin
                                flash_valid     <= 1'b1;
                                flash_write     <= write;
                                flash_register  <= flash_select;
                                flash_page_word <= low[5:0];
                                flash_wdata     <= wdata;
                                state           <= R_FLASH;
                            end

                            CLASS_WEIGHT:
                                if (core_in_reset) begin
                                    bus_status <= STATUS_IN_RESET;
                                    bus_done   <= 1'b1;
                                    state      <= R_IDLE;
                                end else if (settle == 2'd0) begin
                                    wport_path  <= low[11:8];
                                    wport_slot  <= low[7:0];
                                    wport_wdata <= wdata;
                                    wport_bank  <= low[14] ? active_bank : !active_bank;
                                    if (!write) begin
                                        wport_en <= 1'b1;
                                        wport_we <= 1'b0;
                                        state    <= R_READ;
                                    end else if (weights_armed) begin
                                        bus_status <= STATUS_ARMED;
                                        bus_done   <= 1'b1;
                                        state      <= R_IDLE;
                                    end else begin
                                        check_start <= 1'b1;
                                        state       <= R_CHECK;
                                    end
                                end

                            default:
                                // An access is sent only while the core is
                                // seen out of reset.
                                if (core_in_reset || wait_timer == CORE_TIMEOUT[12:0]) begin
                                    bus_status <= STATUS_IN_RESET;
                                    bus_done   <= 1'b1;
                                    state      <= R_IDLE;
                                end else if (core_req_ready) begin
                                    core_req_valid <= 1'b1;
                                    core_req_tag   <= core_req_tag + 2'd1;
                                    wait_timer     <= 13'd0;
                                    state          <= R_CORE;
                                end
                        endcase
                    end
                end

                // A request can be lost to a core reset. The answer to one
                // that was executed just before the reset is still on its way
                // when the reset is seen here, so it is awaited a few cycles
                // more before IN_RESET is given.
                R_CORE: begin
                    wait_timer <= wait_timer + 13'd1;
                    if (core_in_reset)
                        reset_grace <= reset_grace + 4'd1;

                    if (core_answer) begin
                        bus_status <= core_resp_status;
                        bus_rdata  <= core_resp_rdata;
                        bus_done   <= 1'b1;
                        settle     <= 2'd3;
                        state      <= R_IDLE;
                    end else if (reset_grace == 4'd15 || wait_timer == CORE_TIMEOUT[12:0]) begin
                        bus_status <= STATUS_IN_RESET;
                        bus_done   <= 1'b1;
                        state      <= R_IDLE;
                    end
                end

                R_FLASH:
                    if (flash_done) begin
                        bus_status <= flash_status;
                        bus_rdata  <= flash_rdata;
                        bus_done   <= 1'b1;
                        state      <= R_IDLE;
                    end

                R_CHECK:
                    if (check_done) begin
                        if (check_ok) begin
                            wport_en <= 1'b1;
                            wport_we <= 1'b1;
                        end else begin
                            bus_status <= STATUS_RANGE;
                        end
                        bus_done <= 1'b1;
                        state    <= R_IDLE;
                    end

                // The weight port answers two cycles after wport_en, the
                // register copies one cycle after their address.
                default: begin
                    read_delay <= read_delay + 2'd1;
                    if (word_class == CLASS_LOCAL && read_delay == 2'd0) begin
                        bus_rdata <= low[7:0] == 8'h19 ? {24'd0, ctrl_since_read, rx_in_reset, in_reset[5:0]} : copy_rdata;
                        bus_done  <= 1'b1;
                        state     <= R_IDLE;
                    end else if (read_delay == 2'd2) begin
                        bus_rdata <= wport_rdata;
                        bus_done  <= 1'b1;
                        state     <= R_IDLE;
                    end
                end
            endcase
        end
    end

    // The ctrl bit of RESET_STATUS is set by a ctrl reset and cleared when
    // the register is read.
    always @(posedge clk)
        if (rst)
            ctrl_since_read <= 1'b1;
        else if (state == R_READ && word_class == CLASS_LOCAL && low[7:0] == 8'h19)
            ctrl_since_read <= 1'b0;

    // STRAPS
    // The straps are latched in the first cycle after configuration. They
    // set BOARD_ID and the low bytes of MAC_LO and IP_ADDRESS, whose copies
    // are written in the three cycles after.
    reg [2:0] strap_step;
    reg [2:0] board_strap;

    initial strap_step = 3'd0;

    always @(posedge clk) begin
        if (strap_step == 3'd0)
            board_strap <= board_id;
        if (strap_step != 3'd4)
            strap_step <= strap_step + 3'd1;
    end

    // LOCAL WRITE
    always @(posedge clk)
        if (strap_step == 3'd1) begin
            mac_low[7:0] <= {5'd0, board_strap};
            own_ip[7:0]  <= 8'd16 + {5'd0, board_strap};
        end else if (local_write)
            case (low[7:0])
                8'h04: {mode_200, size_m1, position} <= {wdata[8], wdata[6:4], wdata[2:0]};
                8'h05: reset_hold   <= wdata[5:0];
                8'h07: shift        <= wdata[3:0];
                8'h08: offset       <= wdata[15:0];
                8'h40: mac_high     <= wdata[15:0];
                8'h41: mac_low      <= wdata;
                8'h42: own_ip       <= wdata;
                8'h43: control_port <= wdata[15:0];
                8'h49: enable       <= wdata[1:0];
                default: ;
            endcase
        else if (eth_release)
            reset_hold[5] <= 1'b0;

    // ETH_RX RESET PULSE
    // Bit 6 of DOMAIN_RESET is never held, because a held eth_rx reset
    // would drop the write that clears it and cut the control port off. A
    // write with the bit set gives eth_rx RX_PULSE_CYCLES ctrl cycles of
    // reset instead, which end before the response to that write can have
    // left the port.
    localparam [3:0] RX_PULSE_CYCLES = 4'd8;

    always @(posedge clk)
        if (local_write && low[7:0] == 8'h05 && wdata[6])
            rx_pulse_left <= RX_PULSE_CYCLES;
        else if (rx_pulse_left != 4'd0)
            rx_pulse_left <= rx_pulse_left - 4'd1;

    // CTRL RESET REQUEST
    // Bit 7 is self-clearing as well. The control port finishes the response
    // to the write and then starts the reset, which clears this flag.
    always @(posedge clk)
        if (rst)
            ctrl_reset_pending <= 1'b0;
        else if (local_write && low[7:0] == 8'h05 && wdata[7])
            ctrl_reset_pending <= 1'b1;

    // Bits that a register does not hold read as zero.
    reg [31:0] write_mask;

    always @(*)
        case (low[7:0])
            8'h04:                      write_mask = 32'h00000177;
            8'h05:                      write_mask = 32'h0000003F;
            8'h07:                      write_mask = 32'h0000000F;
            8'h49:                      write_mask = 32'h00000003;
            8'h08, 8'h40, 8'h43, 8'h44,
            8'h47, 8'h48:               write_mask = 32'h0000FFFF;
            default:                    write_mask = 32'hFFFFFFFF;
        endcase

    // ETH DOMAIN COPIES
    // One register word crosses at a time, read from the register copies. A
    // word is marked for sending when it is written, and all are marked while
    // the eth domain is in reset, so the eth copies are whole again after
    // every eth reset.
    reg  [8:0]  eth_dirty;
    reg  [3:0]  eth_pick;
    reg         eth_fetch;
    reg  [3:0]  eth_fetched;
    wire        eth_ready;
    wire        eth_valid;
    wire [35:0] eth_data;

    initial eth_dirty = 9'h1FF;

    integer bit_index;

    always @(*) begin
        eth_pick = 4'd0;
        for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
            if (eth_dirty[bit_index])
                eth_pick = bit_index[3:0];
    end

    // REGISTER COPY PORT
    wire copy_free = state == R_IDLE && !bus_valid && !local_write;

    assign eth_settled = eth_in_reset || (eth_dirty == 9'd0 && !eth_fetch && eth_ready);

    // The copy of DOMAIN_RESET follows a release by a sync in the next
    // cycle in which the port is free.
    reg  release_copy;
    wire release_copy_write = copy_free && strap_step == 3'd4 && release_copy;
    wire eth_start = copy_free && strap_step == 3'd4 && !release_copy && !eth_fetch && eth_dirty != 9'd0 && eth_ready;

    initial release_copy = 1'b0;

    always @(posedge clk)
        if (eth_release && reset_hold[5])
            release_copy <= 1'b1;
        else if (release_copy_write)
            release_copy <= 1'b0;

    always @(*) begin
        copy_write   = 1'b0;
        copy_address = {low[6], low[3:0]};
        copy_wdata   = wdata & write_mask;
        if (strap_step != 3'd0 && strap_step != 3'd4) begin
            copy_write = 1'b1;
            case (strap_step)
                3'd1: begin
                    copy_address = 5'h03;
                    copy_wdata   = {29'd0, board_strap};
                end
                3'd2: begin
                    copy_address = 5'h11;
                    copy_wdata   = {24'h424600, 5'd0, board_strap};
                end
                default: begin
                    copy_address = 5'h12;
                    copy_wdata   = {24'h0A0000, 8'd16 + {5'd0, board_strap}};
                end
            endcase
        end else if (local_write) begin
            copy_write = 1'b1;
        end else if (release_copy_write) begin
            copy_write   = 1'b1;
            copy_address = 5'h05;
            copy_wdata   = {26'd0, reset_hold};
        end else if (eth_start) begin
            copy_address = {1'b1, eth_pick};
        end
    end

    always @(posedge clk) begin
        eth_fetch   <= eth_start;
        eth_fetched <= eth_pick;

        if (eth_in_reset || strap_step != 3'd4) begin
            eth_dirty <= 9'h1FF;
        end else begin
            // A word fetched in the cycle a ctrl reset starts is refused by
            // the handshake, so it stays marked and is sent again.
            if (eth_fetch && eth_ready)
                eth_dirty[eth_fetched] <= 1'b0;
            if (local_write && low[7:4] == 4'h4 && low[3:0] <= 4'd8)
                eth_dirty[low[3:0]] <= 1'b1;
        end
    end

    handshake #(
        .WIDTH (36)
    ) address_handshake (
        .src_clk   (clk),
        .src_rst   (rst),
        .src_valid (eth_fetch),
        .src_ready (eth_ready),
        .src_data  ({eth_fetched, copy_rdata}),
        .dst_clk   (eth_clk),
        .dst_rst   (eth_rst),
        .dst_valid (eth_valid),
        .dst_data  (eth_data)
    );

    initial begin
        eth_src_mac    = 48'h025042460000;
        eth_src_ip     = 32'h0A000010;
        eth_src_port   = 16'd4660;
        eth_dest_mac   = 48'hFFFFFFFFFFFF;
        eth_dest_ip    = 32'hFFFFFFFF;
        eth_dest_port0 = 16'd4661;
        eth_dest_port1 = 16'd4662;
    end

    always @(posedge eth_clk)
        if (eth_valid)
            case (eth_data[35:32])
                4'd0:    eth_src_mac[47:32]  <= eth_data[15:0];
                4'd1:    eth_src_mac[31:0]   <= eth_data[31:0];
                4'd2:    eth_src_ip          <= eth_data[31:0];
                4'd3:    eth_src_port        <= eth_data[15:0];
                4'd4:    eth_dest_mac[47:32] <= eth_data[15:0];
                4'd5:    eth_dest_mac[31:0]  <= eth_data[31:0];
                4'd6:    eth_dest_ip         <= eth_data[31:0];
                4'd7:    eth_dest_port0      <= eth_data[15:0];
                default: eth_dest_port1      <= eth_data[15:0];
            endcase

endmodule

`default_nettype wire
