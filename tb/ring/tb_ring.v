`timescale 1ps / 1ps
`default_nettype none

module tb_ring #(
    parameter SECOND_BLOCKS_EVEN = 41,
    parameter SECOND_BLOCKS_ODD  = 40,
    parameter TAP_DWELL          = 1024
);

    localparam BOARDS     = 8;
    localparam MAX_PPS    = 512;
    localparam MAX_FAULTS = 16;
    localparam MAX_CUTS   = 8;
    localparam MAX_DUMPS  = 64;

    // BENCH SETTINGS
    // bench.txt holds B <end ps> <time-out ps> <PPS edges> <cable faults>
    // <cable cuts> <bank dumps>, then O <oscillator offset ppb> <first edge
    // ps> for each board, X <hop> <from ps> <to ps> <pair mask> for each
    // cable fault, K <hop> <from ps> <to ps> for each cut, D <board> <time
    // ps> <second> for each bank dump, and the PPS edge times. Hop k is the
    // cable from board k to board k + 1.
    integer       handle;
    integer       scanned;
    reg [8*8-1:0] tag;
    reg [63:0]    end_time;
    reg [63:0]    timeout;
    integer       pps_count;
    integer       fault_count;
    integer       osc_ppb    [0:BOARDS-1];
    integer       osc_phase  [0:BOARDS-1];
    reg [63:0]    pps_time   [0:MAX_PPS-1];
    integer       fault_hop  [0:MAX_FAULTS-1];
    reg [63:0]    fault_from [0:MAX_FAULTS-1];
    reg [63:0]    fault_to   [0:MAX_FAULTS-1];
    reg [8:0]     fault_mask [0:MAX_FAULTS-1];
    integer       cut_count;
    integer       cut_hop    [0:MAX_CUTS-1];
    reg [63:0]    cut_from   [0:MAX_CUTS-1];
    reg [63:0]    cut_to     [0:MAX_CUTS-1];
    integer       dump_count;
    integer       dump_board  [0:MAX_DUMPS-1];
    reg [63:0]    dump_time   [0:MAX_DUMPS-1];
    integer       dump_second [0:MAX_DUMPS-1];
    reg           settings_read;
    reg           settings_bad;

    initial begin : settings
        integer n;
        integer value;
        reg [63:0] at;
        reg [63:0] ending;
        reg [8:0]  mask;

        settings_read = 1'b0;
        settings_bad  = 1'b0;
        handle = $fopen("bench.txt", "r");
        scanned = handle == 0 ? 0 : $fscanf(handle, " %s %d %d %d %d %d %d", tag, end_time, timeout, pps_count,
                                            fault_count, cut_count, dump_count);
        if (scanned != 7 || tag != "B" || pps_count > MAX_PPS || fault_count > MAX_FAULTS ||
            cut_count > MAX_CUTS || dump_count > MAX_DUMPS) begin
            settings_bad = 1'b1;
        end else begin
            for (n = 0; n < BOARDS; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d", tag, osc_ppb[n], osc_phase[n]);
                if (scanned != 3 || tag != "O")
                    settings_bad = 1'b1;
            end
            for (n = 0; n < fault_count; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d %d %h", tag, value, at, ending, mask);
                if (scanned != 5 || tag != "X")
                    settings_bad = 1'b1;
                fault_hop[n]  = value;
                fault_from[n] = at;
                fault_to[n]   = ending;
                fault_mask[n] = mask;
            end
            for (n = 0; n < cut_count; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d %d", tag, value, at, ending);
                if (scanned != 4 || tag != "K")
                    settings_bad = 1'b1;
                cut_hop[n]  = value;
                cut_from[n] = at;
                cut_to[n]   = ending;
            end
            for (n = 0; n < dump_count; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d %d", tag, dump_board[n], dump_time[n], dump_second[n]);
                if (scanned != 4 || tag != "D")
                    settings_bad = 1'b1;
            end
            for (n = 0; n < pps_count; n = n + 1) begin
                scanned = $fscanf(handle, " %d", at);
                if (scanned != 1)
                    settings_bad = 1'b1;
                pps_time[n] = at;
            end
            $fclose(handle);
        end
        if (settings_bad) begin
            $display("FAIL 0 bench.txt missing or malformed");
            $display("0 passed, 1 failed");
            $finish;
        end
        settings_read = 1'b1;
    end

    // STATION PPS
    // One pulse of 10 us to every board at the station times.
    reg pps_in;

    initial begin : pps_pulses
        integer n;
        pps_in = 1'b0;
        wait (settings_read);
        for (n = 0; n < pps_count; n = n + 1) begin
            if (pps_time[n] > $time)
                #(pps_time[n] - $time);
            pps_in = 1'b1;
            #(10000000);
            pps_in = 1'b0;
        end
    end

    // BOARDS
    wire [BOARDS-1:0] host_done;
    wire [31:0] host_passed  [0:BOARDS-1];
    wire [31:0] host_failed  [0:BOARDS-1];
    wire [31:0] host_retries [0:BOARDS-1];
    wire [31:0] ring_passed  [0:BOARDS-1];
    wire [31:0] ring_failed  [0:BOARDS-1];
    wire [31:0] ring_frames  [0:BOARDS-1];
    wire [31:0] fb_frames    [0:BOARDS-1];
    wire [31:0] fb_late      [0:BOARDS-1];
    wire [BOARDS-1:0] reboot_pin;
    wire [BOARDS-1:0] phy_reset_pin;
    wire [BOARDS-1:0] seated_led;
    wire [BOARDS-1:0] stray_output;
    wire [BOARDS-1:0] cable_lost;
    wire [31:0] port_passed    [0:1];
    wire [31:0] port_failed    [0:1];
    wire [31:0] port_frames    [0:1];
    wire [31:0] port_truncated [0:1];
    reg         finish;

    genvar k, path;
    generate
        for (k = 0; k < BOARDS; k = k + 1) begin : board
            localparam [7:0] DIGIT = 8'd48 + k;
            localparam [2:0] ID = k;
            localparam integer CABLE_PS = 5_001;

            // OSCILLATOR
            reg        clk_osc;
            real       osc_half;
            reg [63:0] osc_edges;
            reg [63:0] osc_next;

            initial begin
                clk_osc = 1'b0;
                wait (settings_read);
                osc_half = 20000.0 / (1.0 + osc_ppb[k] * 1.0e-9);
                osc_edges = 0;
                forever begin
                    // A real assigned to 64 bits is rounded, where $rtoi would
                    // wrap after 2^31 ps.
                    osc_next = osc_phase[k] + osc_edges * osc_half;
                    #(osc_next - $time);
                    clk_osc = !clk_osc;
                    osc_edges = osc_edges + 1;
                end
            end

            // FILTERBANK LINKS
            wire       fb_a_clk;
            wire [9:0] fb_a_data;
            wire       fb_b_clk;
            wire [9:0] fb_b_data;
            integer    a_frames, a_late, b_frames, b_late;

            lvds_link_source #(.PAIRS(10), .FILE({"b", DIGIT, "/fb_a.txt"})) link_a (
                .link_clk (fb_a_clk), .link_data (fb_a_data), .frames_sent (a_frames), .frames_late (a_late));

            lvds_link_source #(.PAIRS(10), .FILE({"b", DIGIT, "/fb_b.txt"})) link_b (
                .link_clk (fb_b_clk), .link_data (fb_b_data), .frames_sent (b_frames), .frames_late (b_late));

            assign fb_frames[k] = a_frames + b_frames;
            assign fb_late[k]   = a_late + b_late;

            // RING CABLE
            // Board k transmits on hop k, and board k + 1 receives it. A
            // cable delays the nine pins together. Each board reads the far
            // end of its upstream cable by name, because Verilator wakes
            // every reader of a shared array on a change of any element.
            localparam integer UP = (k + BOARDS - 1) % BOARDS;

            wire       ring_tx_clk;
            wire [7:0] ring_tx_data;
            reg  [8:0] cable_end;
            reg  [8:0] fault_xor;
            reg        cable_cut;
            wire [8:0] ring_rx_pins = board[UP].cable_cut ? 9'd0 : board[UP].cable_end ^ board[UP].fault_xor;

            // Every pin change is queued with its due time and played back
            // by one process. An intra-assignment delay would not do,
            // because Verilator drops a delayed update that is still pending
            // when the next one is made.
            localparam CABLE_DEPTH = 64;

            reg [63:0] cable_due   [0:CABLE_DEPTH-1];
            reg [8:0]  cable_level [0:CABLE_DEPTH-1];
            integer    cable_head;
            integer    cable_tail;
            reg        cable_overflow;

            initial begin
                cable_head     = 0;
                cable_tail     = 0;
                cable_end      = 9'd0;
                cable_overflow = 1'b0;
            end

            always @(ring_tx_clk or ring_tx_data) begin
                if ((cable_tail + 1) % CABLE_DEPTH == cable_head)
                    cable_overflow = 1'b1;
                cable_due[cable_tail]   = $time + CABLE_PS;
                cable_level[cable_tail] = {ring_tx_clk, ring_tx_data};
                cable_tail = (cable_tail + 1) % CABLE_DEPTH;
            end

            initial forever begin
                wait (cable_head != cable_tail);
                if (cable_due[cable_head] > $time)
                    #(cable_due[cable_head] - $time);
                cable_end  = cable_level[cable_head];
                cable_head = (cable_head + 1) % CABLE_DEPTH;
            end

            // Faults of one hop must come in time order and never overlap.
            initial begin : cable_faults
                integer n;
                fault_xor = 9'd0;
                wait (settings_read);
                for (n = 0; n < fault_count; n = n + 1)
                    if (fault_hop[n] == k) begin
                        if (fault_from[n] > $time)
                            #(fault_from[n] - $time);
                        fault_xor = fault_mask[n];
                        #(fault_to[n] - $time);
                        fault_xor = 9'd0;
                    end
            end

            // A cut holds every pin of the far end low, clock included.
            initial begin : cable_cuts
                integer n;
                cable_cut = 1'b0;
                wait (settings_read);
                for (n = 0; n < cut_count; n = n + 1)
                    if (cut_hop[n] == k) begin
                        if (cut_from[n] > $time)
                            #(cut_from[n] - $time);
                        cable_cut = 1'b1;
                        #(cut_to[n] - $time);
                        cable_cut = 1'b0;
                    end
            end

            // ETHERNET
            wire       eth2_rxc;
            wire       eth2_rx_ctl;
            wire [3:0] eth2_rxd;
            wire       eth2_txc;
            wire       eth2_tx_ctl;
            wire [3:0] eth2_txd;
            wire       eth0_txc;
            wire       eth0_tx_ctl;
            wire [3:0] eth0_txd;
            wire       eth1_txc;
            wire       eth1_tx_ctl;
            wire [3:0] eth1_txd;

            // OTHER PINS
            wire       phy_mdc;
            wire       phy_reset_n;
            wire       reboot_n;
            wire [3:0] led;
            wire       flash_cs_n;
            wire       flash_mosi;
            wire       flash_wp_n;
            wire       flash_hold_n;

            bf_top #(
                .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
                .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD),
                .TAP_DWELL          (TAP_DWELL)
            ) dut (
                .clk_osc      (clk_osc),
                .fb_a_clk     (fb_a_clk),
                .fb_a_data    (fb_a_data),
                .fb_b_clk     (fb_b_clk),
                .fb_b_data    (fb_b_data),
                .ring_rx_clk  (ring_rx_pins[8]),
                .ring_rx_data (ring_rx_pins[7:0]),
                .ring_tx_clk  (ring_tx_clk),
                .ring_tx_data (ring_tx_data),
                .eth2_rxc     (eth2_rxc),
                .eth2_rx_ctl  (eth2_rx_ctl),
                .eth2_rxd     (eth2_rxd),
                .eth2_txc     (eth2_txc),
                .eth2_tx_ctl  (eth2_tx_ctl),
                .eth2_txd     (eth2_txd),
                .eth0_txc     (eth0_txc),
                .eth0_tx_ctl  (eth0_tx_ctl),
                .eth0_txd     (eth0_txd),
                .eth1_txc     (eth1_txc),
                .eth1_tx_ctl  (eth1_tx_ctl),
                .eth1_txd     (eth1_txd),
                .phy_mdc      (phy_mdc),
                .phy_mdio     (1'b1),
                .phy_reset_n  (phy_reset_n),
                .pps_in       (pps_in),
                .reboot_n     (reboot_n),
                .led          (led),
                .board_id     (ID),
                .flash_cs_n   (flash_cs_n),
                .flash_mosi   (flash_mosi),
                .flash_miso   (1'b1),
                .flash_wp_n   (flash_wp_n),
                .flash_hold_n (flash_hold_n)
            );

            assign phy_reset_pin[k] = phy_reset_n;
            assign seated_led[k]    = led[0];

            // BANK DUMPS
            // The correlator bank of a complete second is copied from the
            // cells at the given time, so that the whole matrix can be
            // compared without the long readout through the control port.
            function [89:0] accumulator;
                input integer row;
                input integer address;
                begin
                    case (row)
                        0:  accumulator = board[k].dut.cells.path[0].unit.accumulators[address];
                        1:  accumulator = board[k].dut.cells.path[1].unit.accumulators[address];
                        2:  accumulator = board[k].dut.cells.path[2].unit.accumulators[address];
                        3:  accumulator = board[k].dut.cells.path[3].unit.accumulators[address];
                        4:  accumulator = board[k].dut.cells.path[4].unit.accumulators[address];
                        5:  accumulator = board[k].dut.cells.path[5].unit.accumulators[address];
                        6:  accumulator = board[k].dut.cells.path[6].unit.accumulators[address];
                        7:  accumulator = board[k].dut.cells.path[7].unit.accumulators[address];
                        8:  accumulator = board[k].dut.cells.path[8].unit.accumulators[address];
                        9:  accumulator = board[k].dut.cells.path[9].unit.accumulators[address];
                        10: accumulator = board[k].dut.cells.path[10].unit.accumulators[address];
                        default: accumulator = board[k].dut.cells.path[11].unit.accumulators[address];
                    endcase
                end
            endfunction

            // The overflow and DC-offset counts of the same bank are copied
            // with it from path_stats, one line a path word and one line with
            // the slot, blocks summed, weight-set numbers, tag and empty flag.
            wire [85:0] path_word_0 [0:11];
            wire [85:0] path_word_1 [0:11];

            for (path = 0; path < 12; path = path + 1) begin : stats_path
                assign path_word_0[path] = board[k].dut.path_statistics.paths[path].word_0;
                assign path_word_1[path] = board[k].dut.path_statistics.paths[path].word_1;
            end

            wire [15:0] stats_slots    = board[k].dut.path_statistics.bank_slots;
            wire [35:0] stats_blocks_a = board[k].dut.path_statistics.blocks_a;
            wire [35:0] stats_blocks_b = board[k].dut.path_statistics.blocks_b;
            wire [35:0] stats_sets     = board[k].dut.path_statistics.beamlet_sets;
            wire [11:0] stats_tags     = board[k].dut.path_statistics.bank_tags;
            wire [1:0]  stats_empty    = board[k].dut.path_statistics.bank_empty;

            initial begin : bank_dumps
                integer n, row, subband, column, file;
                reg bank;
                reg [8*32-1:0] name;
                wait (settings_read);
                for (n = 0; n < dump_count; n = n + 1)
                    if (dump_board[n] == k) begin
                        if (dump_time[n] > $time)
                            #(dump_time[n] - $time);
                        bank = dump_second[n][0];
                        $sformat(name, "b%0d/bank_%0d.txt", k, dump_second[n]);
                        file = $fopen(name, "w");
                        for (row = 0; row < 12; row = row + 1)
                            for (subband = 0; subband < 4; subband = subband + 1)
                                for (column = 0; column < 96; column = column + 1)
                                    $fdisplay(file, "%h", accumulator(row, {bank, subband[1:0], column[6:0]}));
                        $fclose(file);

                        $sformat(name, "b%0d/stats_%0d.txt", k, dump_second[n]);
                        file = $fopen(name, "w");
                        for (row = 0; row < 12; row = row + 1)
                            $fdisplay(file, "%h", bank ? path_word_1[row] : path_word_0[row]);
                        $fdisplay(file, "%h %h %h %h %h %h", bank ? stats_slots[15:8] : stats_slots[7:0],
                                  bank ? stats_blocks_a[35:18] : stats_blocks_a[17:0],
                                  bank ? stats_blocks_b[35:18] : stats_blocks_b[17:0],
                                  bank ? stats_sets[35:18] : stats_sets[17:0],
                                  bank ? stats_tags[11:6] : stats_tags[5:0],
                                  stats_empty[bank]);
                        $fclose(file);
                    end
            end

            // CONTROL HOST
            integer passed_count, failed_count, retry_count;
            wire    done;

            rgmii_host #(.FILE({"b", DIGIT, "/host.txt"}), .LOG({"b", DIGIT, "/host_seen.txt"})) host (
                .rxc (eth2_rxc), .rx_ctl (eth2_rx_ctl), .rxd (eth2_rxd),
                .txc (eth2_txc), .tx_ctl (eth2_tx_ctl), .txd (eth2_txd),
                .done (done), .passed (passed_count), .failed (failed_count), .retries (retry_count));

            assign host_done[k]    = done;
            assign host_passed[k]  = passed_count;
            assign host_failed[k]  = failed_count;
            assign host_retries[k] = retry_count;

            // RING MONITOR
            // Every board's frames are checked at its transmit pins, ahead
            // of the cable.
            integer monitor_passed, monitor_failed, monitor_frames;

            ring_monitor #(.FILE({"b", DIGIT, "/ring_expect.txt"}), .LOG({"b", DIGIT, "/ring_seen.txt"})) ring_check (
                .ring_clk (ring_tx_clk), .ring_data (ring_tx_data), .finish (finish),
                .passed (monitor_passed), .failed (monitor_failed), .frames_seen (monitor_frames));

            assign ring_passed[k] = monitor_passed;
            assign ring_failed[k] = monitor_failed;
            assign ring_frames[k] = monitor_frames;

            // REBOOT PIN
            reg reboot_seen;

            initial reboot_seen = 1'b0;

            always @(negedge reboot_n)
                if ($time > 0)
                    reboot_seen = 1'b1;

            assign reboot_pin[k] = reboot_seen || reboot_n !== 1'b1;
            assign cable_lost[k] = cable_overflow;

            // BEAMLET PORTS
            // Only the last board sends beamlets. Any frame start on the
            // beamlet ports of another board is an error.
            if (k == BOARDS - 1) begin : last
                integer passed0, failed0, frames0, truncated0;
                integer passed1, failed1, frames1, truncated1;

                rgmii_monitor #(.FILE({"b", DIGIT, "/packets_p0.txt"}), .LOG({"b", DIGIT, "/packets_p0_seen.txt"})) port0_check (
                    .txc (eth0_txc), .tx_ctl (eth0_tx_ctl), .txd (eth0_txd), .finish (finish),
                    .passed (passed0), .failed (failed0), .frames_seen (frames0), .frames_truncated (truncated0));

                rgmii_monitor #(.FILE({"b", DIGIT, "/packets_p1.txt"}), .LOG({"b", DIGIT, "/packets_p1_seen.txt"})) port1_check (
                    .txc (eth1_txc), .tx_ctl (eth1_tx_ctl), .txd (eth1_txd), .finish (finish),
                    .passed (passed1), .failed (failed1), .frames_seen (frames1), .frames_truncated (truncated1));

                assign port_passed[0]    = passed0;
                assign port_failed[0]    = failed0;
                assign port_frames[0]    = frames0;
                assign port_truncated[0] = truncated0;
                assign port_passed[1]    = passed1;
                assign port_failed[1]    = failed1;
                assign port_frames[1]    = frames1;
                assign port_truncated[1] = truncated1;
                assign stray_output[k]   = 1'b0;
            end else begin : silent
                reg stray;

                initial stray = 1'b0;

                always @(posedge eth0_tx_ctl or posedge eth1_tx_ctl)
                    if ($time > 1_000_000)
                        stray = 1'b1;

                assign stray_output[k] = stray;
            end
        end
    endgenerate

    // PROGRESS
    initial begin : progress
        reg [63:0] step;
        reg [63:0] from;
        if ($value$plusargs("progress_from=%d", from))
            #(from);
        if ($value$plusargs("progress=%d", step))
            forever begin
                #(step);
                $display("time %0t", $time);
                $fflush;
            end
    end

    initial begin : waves
        reg [63:0] from;
        if ($value$plusargs("dump_from=%d", from)) begin
            #(from);
            $dumpfile("dump.vcd");
            $dumpvars(0, tb_ring);
        end
    end

    // END OF RUN
    integer passed, failed;
    integer pins_passed, pins_failed;
    integer late_frames;
    reg     timed_out;

    initial begin : end_of_run
        integer n;
        finish = 1'b0;
        timed_out = 1'b0;
        wait (settings_read);
        fork
            begin
                wait (&host_done);
                if ($time < end_time)
                    #(end_time - $time);
            end
            begin
                #(timeout);
                timed_out = 1'b1;
            end
        join_any
        finish = 1'b1;
        #(1000);

        passed = 0;
        failed = 0;
        late_frames = 0;
        for (n = 0; n < BOARDS; n = n + 1) begin
            pins_passed = 0;
            pins_failed = 0;
            if (reboot_pin[n])
                pins_failed = pins_failed + 1;
            else
                pins_passed = pins_passed + 1;
            if (phy_reset_pin[n] !== 1'b1 || seated_led[n] !== 1'b1)
                pins_failed = pins_failed + 1;
            else
                pins_passed = pins_passed + 1;
            if (stray_output[n])
                pins_failed = pins_failed + 1;
            else
                pins_passed = pins_passed + 1;
            if (pins_failed > 0)
                $display("FAIL %0t board %0d pins: reboot pulled %0d, phy_reset_n %b, seated led %b, beamlets sent %0d",
                         $time, n, reboot_pin[n], phy_reset_pin[n], seated_led[n], stray_output[n]);
            if (cable_lost[n]) begin
                $display("FAIL %0t cable from board %0d lost pin changes, its queue is too short", $time, n);
                failed = failed + 1;
            end

            $display("group board%0d host: %0d passed, %0d failed, %0d retries", n, host_passed[n],
                     host_failed[n], host_retries[n]);
            $display("group board%0d ring: %0d passed, %0d failed, %0d frames", n, ring_passed[n], ring_failed[n],
                     ring_frames[n]);
            $display("group board%0d pins: %0d passed, %0d failed, %0d filterbank frames sent", n, pins_passed,
                     pins_failed, fb_frames[n]);
            passed = passed + host_passed[n] + ring_passed[n] + pins_passed;
            failed = failed + host_failed[n] + ring_failed[n] + pins_failed;
            late_frames = late_frames + fb_late[n];
        end

        for (n = 0; n < 2; n = n + 1) begin
            $display("group board%0d port%0d: %0d passed, %0d failed, %0d frames, %0d cut by resets", BOARDS - 1, n,
                     port_passed[n], port_failed[n], port_frames[n], port_truncated[n]);
            passed = passed + port_passed[n];
            failed = failed + port_failed[n];
        end

        if (timed_out) begin
            $display("FAIL %0t time-out before every host script ended, hosts done %b", $time, host_done);
            failed = failed + 1;
        end
        if (late_frames > 0) begin
            $display("FAIL %0t link sources sent %0d frames late", $time, late_frames);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
