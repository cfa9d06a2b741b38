`timescale 1ps / 1ps
`default_nettype none

module tb_regbus;

    // CLOCKS
    // ctrl 25 MHz, eth 125 MHz and core 100 MHz, with phases that keep the
    // edges of the three domains apart.
    localparam CTRL_HALF = 20000;
    localparam ETH_HALF  = 4000;
    localparam CORE_HALF = 5000;

    reg clk = 1'b0;
    reg eth_clk = 1'b0;
    reg core_clk = 1'b0;

    always #CTRL_HALF clk = !clk;

    initial begin
        #1300;
        forever #ETH_HALF eth_clk = !eth_clk;
    end

    initial begin
        #2700;
        forever #CORE_HALF core_clk = !core_clk;
    end

    // REGISTERS AND CODES
    localparam [31:0] DOMAIN_RESET      = 32'h0005;
    localparam [31:0] WEIGHT_SET_NUMBER = 32'h0020;
    localparam [31:0] MAC_HI            = 32'h0040;

    localparam [3:0] OK       = 4'd0;
    localparam [3:0] IN_RESET = 4'd9;

    localparam [6:0] CORE_BIT = 7'h10;
    localparam [6:0] ETH_BIT  = 7'h20;
    localparam [31:0] CTRL_RESET = 32'h80;

    localparam CTRL_RESET_CYCLES = 1024;

    // RESETS
    // As in the top level: ctrl resets from the testbench, the other domains
    // from DOMAIN_RESET through a ctrl register, a synchronizer and one
    // reset copy per unit. The core request can also be raised by the
    // testbench at any time, as a loss of PLL lock would.
    reg        rst = 1'b1;
    reg        power_on = 1'b1;
    reg        core_request = 1'b0;
    wire [6:0] domain_reset;
    reg  [6:0] reset_request = 7'h7F;

    always @(posedge clk)
        reset_request <= {7{power_on}} | domain_reset;

    wire eth_rst, eth_status_rst, registers_eth_rst;
    wire core_rst, core_status_rst, arms_core_rst, core_registers_core_rst, core_por;

    reset_sync eth_reset   (.clk(eth_clk), .async_reset(reset_request[5]), .reset(eth_rst));
    reset_copy eth_status  (.clk(eth_clk), .reset_in(eth_rst), .reset(eth_status_rst));
    reset_copy eth_regs    (.clk(eth_clk), .reset_in(eth_rst), .reset(registers_eth_rst));

    reset_sync core_reset  (.clk(core_clk), .async_reset(reset_request[4] || core_request), .reset(core_rst));
    reset_copy core_status (.clk(core_clk), .reset_in(core_rst), .reset(core_status_rst));
    reset_copy arms_reset  (.clk(core_clk), .reset_in(core_rst), .reset(arms_core_rst));
    reset_copy core_regs_reset (.clk(core_clk), .reset_in(core_rst), .reset(core_registers_core_rst));
    reset_sync core_power_on (.clk(core_clk), .async_reset(power_on), .reset(core_por));

    wire [6:0] domain_in_reset = {1'b0, eth_status_rst, core_status_rst, 4'd0};

    // REGISTER BUS
    reg         bus_valid = 1'b0;
    reg         bus_write = 1'b0;
    reg  [31:0] bus_address = 32'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_done;
    wire [3:0]  bus_status;
    wire [31:0] bus_rdata;

    wire        core_in_reset, eth_in_reset, ctrl_reset_pending, eth_settled;
    wire        core_req_valid, core_req_ready, core_req_write, core_req_bank;
    wire [1:0]  core_req_tag, core_req_word;
    wire [4:0]  core_req_target;
    wire [12:0] core_req_index;
    wire [31:0] core_req_wdata;
    wire        core_resp_valid;
    wire [1:0]  core_resp_tag;
    wire [3:0]  core_resp_status;
    wire [31:0] core_resp_rdata;
    wire [1:0]  weight_arm_state;
    wire [47:0] eth_src_mac, eth_dest_mac;
    wire [31:0] eth_src_ip, eth_dest_ip;
    wire [15:0] eth_src_port, eth_dest_port0, eth_dest_port1;

    /* verilator lint_off PINCONNECTEMPTY */
    regbus dut (
        .clk (clk), .rst (rst), .board_id (3'd5),
        .bus_valid (bus_valid), .bus_write (bus_write), .bus_address (bus_address), .bus_wdata (bus_wdata),
        .bus_done (bus_done), .bus_status (bus_status), .bus_rdata (bus_rdata),
        .mac_address (), .ip_address (), .udp_port (), .ring_position (), .ring_size_m1 (), .mode200 (),
        .requant_shift (), .pps_offset (), .domain_reset (domain_reset), .output_enable (),
        .domain_in_reset (domain_in_reset), .core_in_reset (core_in_reset), .eth_in_reset (eth_in_reset),
        .ctrl_reset_pending (ctrl_reset_pending), .eth_settled (eth_settled), .eth_release (1'b0),
        .core_req_valid (core_req_valid), .core_req_ready (core_req_ready), .core_req_tag (core_req_tag),
        .core_req_write (core_req_write), .core_req_target (core_req_target), .core_req_bank (core_req_bank),
        .core_req_word (core_req_word), .core_req_index (core_req_index), .core_req_wdata (core_req_wdata),
        .core_resp_valid (core_resp_valid), .core_resp_tag (core_resp_tag), .core_resp_status (core_resp_status),
        .core_resp_rdata (core_resp_rdata),
        .arm_gray (weight_arm_state), .wport_en (), .wport_we (), .wport_bank (), .wport_path (), .wport_slot (),
        .wport_wdata (), .wport_rdata (32'd0),
        .flash_valid (), .flash_write (), .flash_register (), .flash_page_word (), .flash_wdata (),
        .flash_done (1'b0), .flash_status (4'd0), .flash_rdata (32'd0),
        .eth_clk (eth_clk), .eth_rst (registers_eth_rst),
        .eth_src_mac (eth_src_mac), .eth_src_ip (eth_src_ip), .eth_src_port (eth_src_port),
        .eth_dest_mac (eth_dest_mac), .eth_dest_ip (eth_dest_ip), .eth_dest_port0 (eth_dest_port0),
        .eth_dest_port1 (eth_dest_port1)
    );

    // CORE REGISTERS AND ARMS
    // Only the weight set number is exercised. The timebase never ticks, so
    // no arm or swap can meet the writes.
    wire        arm_req, arm_kind, arm_done, disarm_req;
    wire [31:0] arm_second;
    wire [3:0]  arm_status;
    wire [1:0]  disarm_kind;
    wire        set_weight_number_en, set_select_number_en, set_select_slots_en;
    wire [7:0]  set_weight_number, set_select_number;
    wire [31:0] set_select_slots;
    wire        weights_armed, select_armed;
    wire [31:0] armed_second_weights, armed_second_select;
    wire [7:0]  idle_weight_set_number, idle_select_number;
    wire [31:0] idle_select_slots;

    core_regs core_registers (
        .clk (core_clk), .rst (core_registers_core_rst), .ctrl_clk (clk), .ctrl_rst (rst),
        .req_valid (core_req_valid), .req_ready (core_req_ready), .req_tag (core_req_tag),
        .req_write (core_req_write), .req_target (core_req_target), .req_bank (core_req_bank),
        .req_word (core_req_word), .req_index (core_req_index), .req_wdata (core_req_wdata),
        .resp_valid (core_resp_valid), .resp_tag (core_resp_tag), .resp_status (core_resp_status),
        .resp_rdata (core_resp_rdata),
        .tick (1'b0), .tick_second (32'd0), .tick_block (18'd0), .seated (1'b0), .free_running (1'b0),
        .epoch (4'd0), .pps_cycles (32'd0), .input_states (6'd0), .crc_errors_a (32'd0), .crc_errors_b (32'd0),
        .crc_errors_ring (32'd0), .sat_event (1'b0), .packet_drop (3'd0),
        .arm_req (arm_req), .arm_kind (arm_kind), .arm_second (arm_second), .arm_done (arm_done),
        .arm_status (arm_status), .disarm_req (disarm_req), .disarm_kind (disarm_kind),
        .set_weight_number_en (set_weight_number_en), .set_weight_number (set_weight_number),
        .set_select_number_en (set_select_number_en), .set_select_number (set_select_number),
        .set_select_slots_en (set_select_slots_en), .set_select_slots (set_select_slots),
        .armed ({select_armed, weights_armed}), .armed_second_w (armed_second_weights),
        .armed_second_s (armed_second_select), .active_weight_number (8'd0), .active_select_number (8'd0),
        .idle_weight_number (idle_weight_set_number), .idle_select_number (idle_select_number),
        .idle_select_slots (idle_select_slots),
        .rd_req (), .rd_cell (), .rd_bank (), .rd_j (), .rd_m (), .rd_ack (1'b0), .rd_re (42'd0), .rd_im (42'd0),
        .rd_tag (6'd0), .cnt_req (), .cnt_addr (), .cnt_ack (1'b0), .cnt_data (18'd0), .complete_second (32'd0),
        .complete_valid (1'b0), .complete_disturbed (1'b0), .complete_bank (1'b0), .complete_epoch (4'd0),
        .prd_req (), .prd_unit (), .prd_bank (), .prd_index (), .prd_ack (1'b0), .prd_data (57'd0), .prd_tag (6'd0),
        .code_req (), .code_write (), .code_field (), .code_both (), .code_pol (), .code_active (), .code_slot (),
        .code_wdata (), .code_range_ok (), .code_done (1'b0), .code_status (4'd0), .code_rdata (8'd0)
    );

    arm_control arms (
        .clk (core_clk), .rst (arms_core_rst), .por (core_por), .mode200 (1'b1),
        .tick (1'b0), .tick_second (32'd0), .tick_block (18'd0), .tick_seated (1'b0), .tick_ahead (1'b0),
        .tick_ahead_second (32'd0), .tick_ahead_seated (1'b0),
        .arm_req (arm_req), .arm_kind (arm_kind), .arm_second (arm_second), .arm_done (arm_done),
        .arm_status (arm_status), .disarm_req (disarm_req), .disarm_kind (disarm_kind),
        .set_weight_number_en (set_weight_number_en), .set_weight_number (set_weight_number),
        .set_select_number_en (set_select_number_en), .set_select_number (set_select_number),
        .set_select_slots_en (set_select_slots_en), .set_select_slots (set_select_slots),
        .active_bank (), .weight_set_number (), .select_number (), .select_slots (),
        .weight_arm_state (weight_arm_state), .weights_armed (weights_armed), .select_armed (select_armed),
        .armed_second_weights (armed_second_weights), .armed_second_select (armed_second_select),
        .idle_weight_set_number (idle_weight_set_number), .idle_select_number (idle_select_number),
        .idle_select_slots (idle_select_slots), .grid_hold (), .grid_hold_rise ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    `include "tb_report.vh"

    // AIM
    // Records of whether the sweeps reach the cycles they are meant for: a
    // weight number strobe on the core edge at which the reset arrives, and
    // a write judged by the register bus in the first ctrl cycle in which it
    // sees the core out of reset. An access is never sent earlier, so that
    // is the first cycle after the reset for the port.
    localparam [2:0] R_ACT = 3'd2;

    integer strobe_in_reset = 0;
    integer first_cycle_writes = 0;
    reg     core_seen_before = 1'b1;

    always @(posedge core_clk)
        if (set_weight_number_en && arms_core_rst)
            strobe_in_reset = strobe_in_reset + 1;

    always @(posedge clk) begin
        if (dut.state == R_ACT && bus_write && bus_address == WEIGHT_SET_NUMBER && core_seen_before && !core_in_reset)
            first_cycle_writes = first_cycle_writes + 1;
        core_seen_before <= core_in_reset;
    end

    task check(input ok, input [8*96-1:0] what);
        begin
            count_check(group_now, ok);
            if (!ok && show_failure(group_now))
                $display("FAIL %0s: %0s at %0t", group_name[group_now], what, $time);
        end
    endtask

    // BUS ACCESS
    // One word at a time, as the control port sends them. Inputs change on
    // the falling edge.
    reg [3:0]  last_status;
    reg [31:0] last_rdata;
    integer    wait_cycles;

    task access(input write, input [31:0] address, input [31:0] wdata);
        begin
            bus_valid   = 1'b1;
            bus_write   = write;
            bus_address = address;
            bus_wdata   = wdata;
            @(negedge clk);
            bus_valid   = 1'b0;
            wait_cycles = 0;
            while (!bus_done && wait_cycles < 5000) begin
                wait_cycles = wait_cycles + 1;
                @(negedge clk);
            end
            check(bus_done, "register access answered");
            last_status = bus_status;
            last_rdata  = bus_rdata;
            repeat (3) @(negedge clk);
        end
    endtask

    task write_register(input [31:0] address, input [31:0] value);
        begin
            access(1'b1, address, value);
            check(last_status == OK, "write status OK");
        end
    endtask

    task read_register(input [31:0] address);
        begin
            access(1'b0, address, 32'd0);
            check(last_status == OK, "read status OK");
        end
    endtask

    task wait_cycles_ctrl(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // ADDRESS WORDS
    // Two sets of the nine address registers (MAC_HI to DEST_PORT1), which
    // differ in every word, as the register holds it.
    function [31:0] address_word(input integer set, input integer index);
        reg [31:0] mixed;
        begin
            mixed = (index + 1) * 32'h9E37_79B1 ^ (set + 1) * 32'h85EB_CA77;
            case (index)
                0, 3, 4, 7, 8: address_word = {16'd0, mixed[31:16] ^ set[15:0]};
                default:       address_word = mixed ^ set;
            endcase
        end
    endfunction

    function [31:0] eth_copy(input integer index);
        case (index)
            0:       eth_copy = {16'd0, eth_src_mac[47:32]};
            1:       eth_copy = eth_src_mac[31:0];
            2:       eth_copy = eth_src_ip;
            3:       eth_copy = {16'd0, eth_src_port};
            4:       eth_copy = {16'd0, eth_dest_mac[47:32]};
            5:       eth_copy = eth_dest_mac[31:0];
            6:       eth_copy = eth_dest_ip;
            7:       eth_copy = {16'd0, eth_dest_port0};
            default: eth_copy = {16'd0, eth_dest_port1};
        endcase
    endfunction

    // SCENARIOS
    reg [8*32-1:0] scenario;
    integer        point, index, stale, set;
    integer        hits [0:8];
    reg [7:0]      old_number, new_number, read_number;
    reg [3:0]      write_status;
    integer        written_ok, refused, mixed;
    integer        step_ps, offset_ps;
    reg            eth_hit;
    integer        eth_hit_word;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "eth_copies";

        repeat (8) @(negedge clk);
        power_on = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (16) @(negedge clk);

        // ETH COPIES AND A CTRL RESET
        // eth is held in reset while new addresses are written, and a write
        // that clears DOMAIN_RESET bit 5 and sets bit 7 releases it. The ctrl
        // reset then starts k cycles after that write, for every k from the
        // release to after the last word has crossed, so some starts fall in
        // the cycle in which a word is fetched for the handshake.
        if (scenario == "eth_copies") begin
            open_group("eth_copies");
            for (index = 0; index < 9; index = index + 1)
                hits[index] = 0;

            for (point = 0; point < 64; point = point + 1) begin
                set = point % 2;
                write_register(DOMAIN_RESET, {25'd0, ETH_BIT});
                wait_cycles = 0;
                while (!eth_in_reset && wait_cycles < 100) begin
                    wait_cycles = wait_cycles + 1;
                    @(negedge clk);
                end
                check(eth_in_reset, "eth seen in reset");
                for (index = 0; index < 9; index = index + 1)
                    write_register(MAC_HI + index, address_word(set, index));

                // release eth and request the ctrl reset
                bus_valid   = 1'b1;
                bus_write   = 1'b1;
                bus_address = DOMAIN_RESET;
                bus_wdata   = CTRL_RESET;
                @(negedge clk);
                bus_valid = 1'b0;
                while (!bus_done)
                    @(negedge clk);
                check(bus_status == OK, "release write status OK");
                wait_cycles_ctrl(point);

                // The reset is seen on the next rising edge, so the word that
                // eth_fetch holds now is the one it meets.
                rst = 1'b1;
                eth_hit = dut.eth_fetch === 1'b1;
                eth_hit_word = dut.eth_fetched;
                if (eth_hit)
                    hits[eth_hit_word] = hits[eth_hit_word] + 1;
                wait_cycles_ctrl(CTRL_RESET_CYCLES);
                rst = 1'b0;
                check(!ctrl_reset_pending, "reset request cleared by the ctrl reset");

                wait_cycles = 0;
                while (!(eth_settled && !eth_in_reset) && wait_cycles < 500) begin
                    wait_cycles = wait_cycles + 1;
                    @(negedge clk);
                end
                check(eth_settled && !eth_in_reset, "eth copies settled after the ctrl reset");
                wait_cycles_ctrl(4);

                stale = 0;
                for (index = 0; index < 9; index = index + 1)
                    if (eth_copy(index) != address_word(set, index)) begin
                        stale = stale + 1;
                        if (show_failure(group_now))
                            $display("FAIL eth_copies: start %0d cycles after the release write, word %0d is %h, written %h, at %0t",
                                     point, index, eth_copy(index), address_word(set, index), $time);
                    end
                count_check(group_now, stale == 0);
                $display("start %0d: %0s, %0d of 9 eth words stale", point,
                         eth_hit ? "reset in the fetch cycle of a word" : "no fetch in the first reset cycle", stale);
                if (eth_hit)
                    $display("  word %0d fetched in the first reset cycle", eth_hit_word);
            end

            // Every word must have met a reset in its fetch cycle, or the
            // sweep did not reach the hazard.
            open_group("aim");
            for (index = 0; index < 9; index = index + 1) begin
                check(hits[index] > 0, "a reset started in the fetch cycle of every word");
                $display("word %0d met a reset in its fetch cycle %0d times", index, hits[index]);
            end
        end

        // CORE WRITE AND CORE RESET
        // A write of WEIGHT_SET_NUMBER is sent, and the core reset request is
        // raised, or dropped, at an offset from the write that moves by 1 ns
        // a point, across the cycles in which the request reaches the core
        // and its answer leaves. Each write must either answer OK and be
        // written, or answer IN_RESET and leave the old number, and the
        // sweep must see both.
        if (scenario == "core_entry" || scenario == "core_release") begin
            open_group(scenario == "core_entry" ? "entry" : "release");
            written_ok = 0;
            refused = 0;
            mixed = 0;
            step_ps = 1000;
            old_number = 8'd0;
            for (point = 0; point < 400; point = point + 1) begin
                offset_ps = point * step_ps - (scenario == "core_entry" ? 100000 : 200000);
                new_number = 8'h10 + point[7:0];
                if (new_number == old_number)
                    new_number = new_number + 8'd1;

                // The request changes offset_ps after the write is sent,
                // which is five ctrl cycles (200 ns) after the fork.
                core_request = scenario == "core_release";
                wait_cycles_ctrl(8);
                fork
                    begin
                        #(offset_ps + 200000);
                        core_request = scenario == "core_entry";
                    end
                join_none
                wait_cycles_ctrl(5);
                bus_valid   = 1'b1;
                bus_write   = 1'b1;
                bus_address = WEIGHT_SET_NUMBER;
                bus_wdata   = {24'd0, new_number};
                @(negedge clk);
                bus_valid = 1'b0;
                wait_cycles = 0;
                while (!bus_done && wait_cycles < 5000) begin
                    wait_cycles = wait_cycles + 1;
                    @(negedge clk);
                end
                check(bus_done, "write answered");
                write_status = bus_status;
                wait_cycles_ctrl(20);
                core_request = 1'b0;
                wait_cycles = 0;
                while (core_in_reset && wait_cycles < 100) begin
                    wait_cycles = wait_cycles + 1;
                    @(negedge clk);
                end
                wait_cycles_ctrl(4);

                read_register(WEIGHT_SET_NUMBER);
                read_number = last_rdata[7:0];
                if (write_status == OK && read_number == new_number)
                    written_ok = written_ok + 1;
                else if (write_status == IN_RESET && read_number == old_number)
                    refused = refused + 1;
                else begin
                    mixed = mixed + 1;
                    if (show_failure(group_now))
                        $display("FAIL %0s: request %0d ps after the write, status %0d, number %h, old %h, new %h, at %0t",
                                 scenario, offset_ps, write_status, read_number, old_number, new_number, $time);
                end
                count_check(group_now, (write_status == OK && read_number == new_number) ||
                                       (write_status == IN_RESET && read_number == old_number));
                $display("request %0d ps after the write: status %0d, number %h", offset_ps, write_status,
                         read_number);
                old_number = read_number;
            end
            $display("%0s: %0d written with OK, %0d refused with IN_RESET, %0d neither", scenario, written_ok,
                     refused, mixed);
            open_group("both_sides");
            check(written_ok > 0 && refused > 0, "the sweep meets the reset from both sides");
            if (scenario == "core_entry") begin
                check(strobe_in_reset > 0, "a write strobe on the edge at which the core reset arrives");
                $display("write strobes met by the core reset: %0d", strobe_in_reset);
            end else begin
                check(first_cycle_writes > 0, "a write judged in the first cycle after the core reset");
                $display("writes judged in the first cycle after the core reset: %0d", first_cycle_writes);
            end
        end

        report_and_finish;
    end

endmodule

`default_nettype wire
