`timescale 1ps / 1ps
`default_nettype none

module tb_board #(
    parameter SECOND_BLOCKS_EVEN = 41,
    parameter SECOND_BLOCKS_ODD  = 40,
    parameter FLASH_PROGRAM_NS   = 700000,      // page program of the part, assumed
    parameter FLASH_ERASE_NS     = 150000000,   // sector erase of the part, assumed
    parameter FLASH_TIME_SCALE   = 1000         // the model's program and erase times are these over the scale
);

    // BENCH SETTINGS
    // bench.txt holds B <oscillator ppb> <end ps> <time-out ps> <board ID> <PPS edges>,
    // then the PPS edge times.
    localparam MAX_PPS = 512;

    integer    handle;
    integer    scanned;
    reg [8*8-1:0] tag;
    integer    osc_ppb;
    reg [63:0] end_time;
    reg [63:0] timeout;
    integer    pps_count;
    reg [63:0] pps_time [0:MAX_PPS-1];
    reg        settings_read;
    reg [2:0]  board_id;
    integer    flash_reboots;
    integer    flash_errors;

    initial begin : settings
        integer n;
        reg [63:0] edge_at;
        integer id;
        settings_read = 1'b0;
        board_id = 3'd0;
        handle = $fopen("bench.txt", "r");
        scanned = handle == 0 ? 0 : $fscanf(handle, " %s %d %d %d %d %d", tag, osc_ppb, end_time, timeout, id,
                                            pps_count);
        board_id = id[2:0];
        if (scanned != 6 || tag != "B" || pps_count > MAX_PPS) begin
            $display("FAIL 0 bench.txt missing or malformed");
            $display("0 passed, 1 failed");
            $finish;
        end
        for (n = 0; n < pps_count; n = n + 1) begin
            scanned = $fscanf(handle, " %d", edge_at);
            pps_time[n] = edge_at;
        end
        $fclose(handle);

        // flash.txt holds F <reboot pulses allowed> <flash model errors expected>.
        handle = $fopen("flash.txt", "r");
        scanned = handle == 0 ? 0 : $fscanf(handle, " %s %d %d", tag, flash_reboots, flash_errors);
        if (handle != 0)
            $fclose(handle);
        if (scanned != 3 || tag != "F" || flash_reboots > 1) begin
            $display("FAIL 0 flash.txt missing or malformed");
            $display("0 passed, 1 failed");
            $finish;
        end
        settings_read = 1'b1;
    end

    // BOARD OSCILLATOR
    reg  clk_osc;
    real osc_half;
    reg [63:0] osc_edges;
    reg [63:0] osc_next;

    initial begin
        clk_osc = 1'b0;
        wait (settings_read);
        osc_half = 20000.0 / (1.0 + osc_ppb * 1.0e-9);
        osc_edges = 0;
        forever begin
            osc_next = 64'd500 + osc_edges * osc_half;
            #(osc_next - $time);
            clk_osc = !clk_osc;
            osc_edges = osc_edges + 1;
        end
    end

    // PPS
    // Pulses of 10 us at the station times in bench.txt.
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

    // LINKS
    wire       fb_a_clk;
    wire [9:0] fb_a_data;
    wire       fb_b_clk;
    wire [9:0] fb_b_data;
    wire       ring_rx_clk;
    wire [7:0] ring_rx_data;
    wire       ring_tx_clk;
    wire [7:0] ring_tx_data;
    integer    fb_a_frames, fb_a_late;
    integer    fb_b_frames, fb_b_late;
    integer    ring_in_frames, ring_in_late;

    lvds_link_source #(.PAIRS(10), .FILE("fb_a.txt")) link_a (
        .link_clk (fb_a_clk), .link_data (fb_a_data), .frames_sent (fb_a_frames), .frames_late (fb_a_late));

    lvds_link_source #(.PAIRS(10), .FILE("fb_b.txt")) link_b (
        .link_clk (fb_b_clk), .link_data (fb_b_data), .frames_sent (fb_b_frames), .frames_late (fb_b_late));

    lvds_link_source #(.PAIRS(8), .FILE("ring_in.txt")) ring_in (
        .link_clk (ring_rx_clk), .link_data (ring_rx_data), .frames_sent (ring_in_frames),
        .frames_late (ring_in_late));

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
    wire       flash_miso;
    wire       flash_wp_n;
    wire       flash_hold_n;

    bf_top #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) dut (
        .clk_osc      (clk_osc),
        .fb_a_clk     (fb_a_clk),
        .fb_a_data    (fb_a_data),
        .fb_b_clk     (fb_b_clk),
        .fb_b_data    (fb_b_data),
        .ring_rx_clk  (ring_rx_clk),
        .ring_rx_data (ring_rx_data),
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
        .board_id     (board_id),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (flash_miso),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // CONFIGURATION FLASH
    // The clock pin is a net inside the USRMCLK model.
    wire flash_sck = dut.flash.clock_pin.mclk;

    pullup (flash_miso);

    spi_flash #(
        .PROGRAM_TIME (FLASH_PROGRAM_NS / FLASH_TIME_SCALE),
        .ERASE_TIME   (FLASH_ERASE_NS / FLASH_TIME_SCALE),
        .CONTENT      ("flash_content.txt")
    ) flash (
        .sck (flash_sck), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso),
        .wp_n (flash_wp_n), .hold_n (flash_hold_n)
    );

    // FLASH LOG
    // Chip-select edges with the command as the model took it, what reached
    // the array, the model's error count, the controller's register
    // accesses other than the page buffer, the ctrl reset and reboot_n, for
    // the checks of run_board.py.
    integer flash_log;
    integer ctrl_cycles;
    reg     flash_page_access;

    initial begin
        flash_log = $fopen("flash_seen.txt", "w");
        ctrl_cycles = 0;
        flash_page_access = 1'b0;
    end

    always @(negedge flash_cs_n)
        $fdisplay(flash_log, "S %0t", $time);

    always @(posedge flash_cs_n)
        $fdisplay(flash_log, "C %0t %h %h %0d %0d", $time, flash.opcode, flash.address, flash.byte_count,
                  flash.bit_count);

    // The counters are set at time 0, which is not logged.
    always @(flash.page_programs)
        if ($time > 0)
            $fdisplay(flash_log, "P %0t %h", $time, flash.last_program);

    always @(flash.sector_erases)
        if ($time > 0)
            $fdisplay(flash_log, "E %0t %h", $time, flash.last_erase);

    always @(flash.errors)
        if ($time > 0)
            $fdisplay(flash_log, "X %0t %0d %b %b", $time, flash.errors, flash_cs_n, flash_sck);

    always @(posedge dut.ctrl_clk) begin
        ctrl_cycles = ctrl_cycles + 1;
        if (dut.flash.reg_valid) begin
            flash_page_access = dut.flash.reg_select == 3'd4;
            if (!flash_page_access)
                $fdisplay(flash_log, "A %0t %0d %0d %h", $time, dut.flash.reg_select, dut.flash.reg_write,
                          dut.flash.reg_wdata);
        end
        if (dut.flash.reg_done && !flash_page_access)
            $fdisplay(flash_log, "D %0t %0d %h", $time, dut.flash.reg_status, dut.flash.reg_rdata);
    end

    always @(dut.ctrl_rst)
        $fdisplay(flash_log, "R %0t %0d", $time, dut.ctrl_rst);

    // REBOOT PULSE
    // Counted in ctrl cycles from the cycle in which the controller takes
    // the REBOOT write.
    integer reboot_accepts, reboot_falls;
    integer reboot_accept_cycle, reboot_fall_cycle, reboot_rise_cycle;

    initial begin
        reboot_accepts = 0;
        reboot_falls = 0;
        reboot_accept_cycle = 0;
        reboot_fall_cycle = 0;
        reboot_rise_cycle = 0;
    end

    always @(posedge dut.flash.reboot_accepted) begin
        reboot_accepts = reboot_accepts + 1;
        reboot_accept_cycle = ctrl_cycles;
        $fdisplay(flash_log, "B %0t", $time);
    end

    always @(negedge reboot_n)
        if ($time > 0) begin
            reboot_falls = reboot_falls + 1;
            reboot_fall_cycle = ctrl_cycles;
            $fdisplay(flash_log, "L %0t", $time);
        end

    always @(posedge reboot_n)
        if ($time > 0) begin
            reboot_rise_cycle = ctrl_cycles;
            $fdisplay(flash_log, "H %0t", $time);
        end

    // WATCH START
    // With flops at a random start the Ethernet transmitters can send a
    // byte or two before the power-on reset reaches them, so a case can
    // have the monitors look only from +watch_from on. pins_seen.txt keeps
    // every frame start before that.
    reg watched;

    initial begin : watch
        reg [63:0] from;
        watched = 1'b1;
        if ($value$plusargs("watch_from=%d", from)) begin
            watched = 1'b0;
            #(from);
            watched = 1'b1;
        end
    end

    wire eth2_tx_seen = eth2_tx_ctl && watched;
    wire eth0_tx_seen = eth0_tx_ctl && watched;
    wire eth1_tx_seen = eth1_tx_ctl && watched;

    // CHECKERS
    reg     finish;
    wire    host_done;
    integer host_passed, host_failed, host_retries;
    integer ring_passed, ring_failed, ring_frames, ring_cut;
    integer port0_passed, port0_failed, port0_frames, port0_truncated;
    integer port1_passed, port1_failed, port1_frames, port1_truncated;

    rgmii_host #(.FILE("host.txt"), .LOG("host_seen.txt")) host (
        .rxc (eth2_rxc), .rx_ctl (eth2_rx_ctl), .rxd (eth2_rxd),
        .txc (eth2_txc), .tx_ctl (eth2_tx_seen), .txd (eth2_txd),
        .done (host_done), .passed (host_passed), .failed (host_failed), .retries (host_retries));

    ring_monitor #(.FILE("ring_expect.txt"), .LOG("ring_seen.txt")) ring_check (
        .ring_clk (ring_tx_clk), .ring_data (ring_tx_data), .finish (finish),
        .passed (ring_passed), .failed (ring_failed), .frames_seen (ring_frames), .frames_cut (ring_cut));

    rgmii_monitor #(.FILE("packets_p0.txt"), .LOG("packets_p0_seen.txt")) port0_check (
        .txc (eth0_txc), .tx_ctl (eth0_tx_seen), .txd (eth0_txd), .finish (finish),
        .passed (port0_passed), .failed (port0_failed), .frames_seen (port0_frames),
        .frames_truncated (port0_truncated));

    rgmii_monitor #(.FILE("packets_p1.txt"), .LOG("packets_p1_seen.txt")) port1_check (
        .txc (eth1_txc), .tx_ctl (eth1_tx_seen), .txd (eth1_txd), .finish (finish),
        .passed (port1_passed), .failed (port1_failed), .frames_seen (port1_frames),
        .frames_truncated (port1_truncated));

    // RING TIMING
    // Tick decisions, tick bus and ring frame reports, each stamped with the
    // core edge that ends its cycle. The ring margin checks of run_board.py
    // read them, because the margin is decided inside the timebase.
    integer timing_log;

    initial timing_log = $fopen("ring_timing.txt", "w");

    always @(posedge dut.core_clk) begin
        if (dut.block_timebase.tick_go)
            $fdisplay(timing_log, "D %0t", $time);
        if (dut.tick)
            $fdisplay(timing_log, "K %0t %0d %0d %0d", $time, dut.tick_second, dut.tick_block,
                      dut.tick_valid_ring);
        if (dut.ring_receiver.frame_done)
            $fdisplay(timing_log, "R %0t %0d %0d %0d", $time, dut.ring_receiver.frame_ok,
                      dut.ring_receiver.frame_second, dut.ring_receiver.frame_block);
    end

    // CONTROL PORT EVENTS
    // The host judges its bursts against the ctrl reset and the filling of
    // the request FIFO, which it cannot see from the line.
    always @(posedge dut.ctrl_rst)
        host.ctrl_reset_time = $time;

    always @(negedge dut.ctrl_rst)
        host.ctrl_release_time = $time;

    always @(posedge dut.control_port.request_fifo.full)
        if (host.fifo_full_time == 0)
            host.fifo_full_time = $time;

    // PIN RULES
    // The board must never pull reboot_n unless the case allows one pulse,
    // and the PHYs leave reset once. The timebase must have seated, unless
    // the case keeps the links quiet (+unseated).
    integer pins_passed, pins_failed;
    reg     reboot_seen;

    initial begin
        pins_passed = 0;
        pins_failed = 0;
        reboot_seen = 1'b0;
    end

    always @(negedge reboot_n)
        if ($time > 0)
            reboot_seen = 1'b1;

    // LEDS AND RING CLOCK
    // Every change of the LEDs and the last ring_tx_clk edge, for the
    // power-up checks of run_board.py.
    integer    pins_log;
    reg [63:0] ring_tx_last;
    integer    ring_tx_edges;

    initial begin
        pins_log = $fopen("pins_seen.txt", "w");
        ring_tx_last = 0;
        ring_tx_edges = 0;
    end

    always @(led)
        $fdisplay(pins_log, "L %0t %b", $time, led);

    always @(posedge eth0_tx_ctl or posedge eth1_tx_ctl or posedge eth2_tx_ctl)
        if (!watched)
            $fdisplay(pins_log, "E %0t %b", $time, {eth2_tx_ctl, eth1_tx_ctl, eth0_tx_ctl});

    always @(ring_tx_clk) begin
        ring_tx_last = $time;
        ring_tx_edges = ring_tx_edges + 1;
    end

    // START PROBE
    // A flop without an initial value, which a plusarg alone can load, so
    // the log shows the start value that the simulator gave it.
    reg [31:0] start_probe;
    reg        probe_clear;

    initial probe_clear = $test$plusargs("probe_clear");

    always @(posedge clk_osc)
        if (probe_clear)
            start_probe <= 32'd0;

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

    initial begin : dump
        reg [63:0] from;
        if ($value$plusargs("dump_from=%d", from)) begin
            #(from);
            $dumpfile("dump.vcd");
            $dumpvars(0, tb_board);
        end
    end

    // END OF RUN
    integer passed, failed;
    integer flash_passed, flash_failed;
    reg     timed_out;

    initial begin
        flash_passed = 0;
        flash_failed = 0;
    end

    task check_flash(input ok, input [8*48-1:0] what, input integer expected, input integer got);
        if (ok) begin
            flash_passed = flash_passed + 1;
        end else begin
            flash_failed = flash_failed + 1;
            $display("FAIL %0t flash: %0s expected %0d got %0d", $time, what, expected, got);
        end
    endtask

    initial begin
        finish = 1'b0;
        timed_out = 1'b0;
        wait (settings_read);
        fork
            begin
                wait (host_done);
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

        if (reboot_seen && flash_reboots == 0 || reboot_n !== 1'b1)
            pins_failed = pins_failed + 1;
        else
            pins_passed = pins_passed + 1;
        if (phy_reset_n !== 1'b1 || led[0] !== 1'b1 && !$test$plusargs("unseated"))
            pins_failed = pins_failed + 1;
        else
            pins_passed = pins_passed + 1;
        if (pins_failed > 0)
            $display("FAIL %0t pins: reboot_n %b (pulled %0d), phy_reset_n %b, led %b", $time, reboot_n,
                     reboot_seen, phy_reset_n, led);

        // FLASH RULES
        // A reboot must fall 25,000 ctrl cycles (1 ms) after it is taken and
        // stay low as long, each within one cycle.
        check_flash(flash.errors == flash_errors, "flash model errors", flash_errors, flash.errors);
        check_flash(reboot_falls == flash_reboots && reboot_accepts == flash_reboots, "reboot pulses",
                    flash_reboots, reboot_falls);
        if (flash_reboots > 0 && reboot_falls == 1) begin
            check_flash(reboot_fall_cycle - reboot_accept_cycle >= 24999 &&
                        reboot_fall_cycle - reboot_accept_cycle <= 25001, "ctrl cycles from REBOOT to reboot_n low",
                        25000, reboot_fall_cycle - reboot_accept_cycle);
            check_flash(reboot_rise_cycle - reboot_fall_cycle >= 24999 &&
                        reboot_rise_cycle - reboot_fall_cycle <= 25001, "ctrl cycles of reboot_n low", 25000,
                        reboot_rise_cycle - reboot_fall_cycle);
        end

        if (timed_out)
            $display("FAIL %0t time-out before the host script ended", $time);
        if (fb_a_late + fb_b_late + ring_in_late > 0)
            $display("FAIL %0t link sources sent %0d frames late", $time, fb_a_late + fb_b_late + ring_in_late);

        $display("group host: %0d passed, %0d failed, %0d retries", host_passed, host_failed, host_retries);
        $display("group ring: %0d passed, %0d failed, %0d frames, %0d cut by resets", ring_passed, ring_failed,
                 ring_frames, ring_cut);
        $display("group port0: %0d passed, %0d failed, %0d frames, %0d cut by resets", port0_passed, port0_failed,
                 port0_frames, port0_truncated);
        $display("group port1: %0d passed, %0d failed, %0d frames, %0d cut by resets", port1_passed, port1_failed,
                 port1_frames, port1_truncated);
        $display("group pins: %0d passed, %0d failed", pins_passed, pins_failed);
        $display("group flash: %0d passed, %0d failed, %0d transactions, %0d programs, %0d erases", flash_passed,
                 flash_failed, flash.transactions, flash.page_programs, flash.sector_erases);
        $display("sources: fb_a %0d, fb_b %0d, ring %0d frames", fb_a_frames, fb_b_frames, ring_in_frames);
        passed = host_passed + ring_passed + port0_passed + port1_passed + pins_passed + flash_passed;
        failed = host_failed + ring_failed + port0_failed + port1_failed + pins_failed + flash_failed + timed_out +
                 (fb_a_late + fb_b_late + ring_in_late > 0);
        $fdisplay(pins_log, "R %0t %0d %0d", ring_tx_last, ring_tx_edges, ring_check.locked);
        $fdisplay(pins_log, "P %h", start_probe);
        $fclose(pins_log);
        $display("%0d passed, %0d failed", passed, failed);
        $fclose(timing_log);
        $fclose(flash_log);
        $finish;
    end

endmodule

`default_nettype wire
