`timescale 1ps / 1ps
`default_nettype none

`ifndef BUILD_ID
`define BUILD_ID 32'd0
`endif

module tb_netlist;

    // RUN SETTINGS
    reg [63:0] limit;

    initial
        if (!$value$plusargs("limit=%d", limit))
            limit = 64'd200_000_000;

    // BOARD OSCILLATOR
    reg clk_osc;

    initial begin
        clk_osc = 1'b0;
        #500;
        forever #20000 clk_osc = !clk_osc;
    end

    // CONTROL PORT
    // The host model drives the receive clock and its requests. The ARP
    // request is sent by this bench on the same lines, before the host
    // script starts.
    wire       host_rxc;
    wire       host_rx_ctl;
    wire [3:0] host_rxd;
    wire       eth2_txc;
    wire       eth2_tx_ctl;
    wire [3:0] eth2_txd;
    wire       host_done;
    integer    host_passed, host_failed, host_retries;

    rgmii_host #(.FILE("host.txt"), .LOG("host_seen.txt")) host (
        .rxc (host_rxc), .rx_ctl (host_rx_ctl), .rxd (host_rxd),
        .txc (eth2_txc), .tx_ctl (eth2_tx_ctl), .txd (eth2_txd),
        .done (host_done), .passed (host_passed), .failed (host_failed), .retries (host_retries));

    // ARP REQUEST
    // arp.txt holds A <send time ps> <bytes>, then the bytes from the
    // preamble to the FCS.
    reg [7:0]  arp_bytes [0:127];
    integer    arp_length;
    integer    arp_position;
    reg [63:0] arp_at;
    reg        arp_sending;
    reg        arp_ctl;
    reg [3:0]  arp_rxd;
    reg [7:0]  arp_current;
    integer    arp_handle;
    integer    arp_scanned;
    reg        arp_read;

    initial begin : arp_file
        integer b;
        reg [8*8-1:0] tag;
        reg [7:0] value;
        arp_sending = 1'b0;
        arp_ctl = 1'b0;
        arp_rxd = 4'd0;
        arp_current = 8'd0;
        arp_position = 0;
        arp_length = 0;
        arp_read = 1'b0;
        arp_handle = $fopen("arp.txt", "r");
        arp_scanned = arp_handle == 0 ? 0 : $fscanf(arp_handle, " %s %d %d", tag, arp_at, arp_length);
        if (arp_scanned == 3 && tag == "A" && arp_length <= 128) begin
            for (b = 0; b < arp_length; b = b + 1) begin
                arp_scanned = $fscanf(arp_handle, " %h", value);
                arp_bytes[b] = value;
            end
            arp_read = 1'b1;
            #(arp_at);
            arp_sending = 1'b1;
        end
    end

    always @(negedge host_rxc) begin
        #2000;
        if (arp_sending && arp_position < arp_length) begin
            arp_current = arp_bytes[arp_position];
            arp_position = arp_position + 1;
            arp_ctl = 1'b1;
        end else begin
            arp_sending = 1'b0;
            arp_ctl = 1'b0;
            arp_current = 8'd0;
        end
        arp_rxd = arp_current[3:0];
    end

    always @(posedge host_rxc) begin
        #2000;
        arp_rxd = arp_current[7:4];
    end

    wire       eth2_rxc    = host_rxc;
    wire       eth2_rx_ctl = arp_ctl ? 1'b1 : host_rx_ctl;
    wire [3:0] eth2_rxd    = arp_ctl ? arp_rxd : host_rxd;

    // LINKS
    // Each link follows its file. The RTL run gets files that hold the
    // links stopped for the whole run.
    wire       fb_a_clk;
    wire [9:0] fb_a_data;
    wire       fb_b_clk;
    wire [9:0] fb_b_data;
    wire       ring_rx_clk;
    wire [7:0] ring_rx_data;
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

    // DESIGN
    wire       ring_tx_clk;
    wire [7:0] ring_tx_data;
    wire       eth0_txc;
    wire       eth0_tx_ctl;
    wire [3:0] eth0_txd;
    wire       eth1_txc;
    wire       eth1_tx_ctl;
    wire [3:0] eth1_txd;
    wire       phy_mdc;
    wire       phy_reset_n;
    wire       reboot_n;
    wire [3:0] led;
    wire       flash_cs_n;
    wire       flash_mosi;
    wire       flash_wp_n;
    wire       flash_hold_n;

`ifdef NETLIST
    bf_top dut (
`else
    bf_top #(.BUILD_ID (`BUILD_ID)) dut (
`endif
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
        .pps_in       (1'b0),
        .reboot_n     (reboot_n),
        .led          (led),
        .board_id     (3'd7),
        .flash_cs_n   (flash_cs_n),
        .flash_mosi   (flash_mosi),
        .flash_miso   (1'b1),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // DATA CHECKS
    reg     finish;
    integer ring_passed, ring_failed, ring_frames, ring_cut;
    integer port0_passed, port0_failed, port0_frames, port0_truncated;
    integer port1_passed, port1_failed, port1_frames, port1_truncated;

    ring_monitor #(.FILE("ring_expect.txt"), .LOG("ring_seen.txt")) ring_check (
        .ring_clk (ring_tx_clk), .ring_data (ring_tx_data), .finish (finish),
        .passed (ring_passed), .failed (ring_failed), .frames_seen (ring_frames), .frames_cut (ring_cut));

    rgmii_monitor #(.FILE("packets_p0.txt"), .LOG("packets_p0_seen.txt")) port0_check (
        .txc (eth0_txc), .tx_ctl (eth0_tx_ctl), .txd (eth0_txd), .finish (finish),
        .passed (port0_passed), .failed (port0_failed), .frames_seen (port0_frames),
        .frames_truncated (port0_truncated));

    rgmii_monitor #(.FILE("packets_p1.txt"), .LOG("packets_p1_seen.txt")) port1_check (
        .txc (eth1_txc), .tx_ctl (eth1_tx_ctl), .txd (eth1_txd), .finish (finish),
        .passed (port1_passed), .failed (port1_failed), .frames_seen (port1_frames),
        .frames_truncated (port1_truncated));

    // FRAME LOG
    // Every frame leaving the three RGMII ports is written to frames.txt
    // as F <port> <start ps> <bytes> and its bytes from the preamble on.
    wire [2:0] txc    = {eth1_txc, eth0_txc, eth2_txc};
    wire [2:0] tx_ctl = {eth1_tx_ctl, eth0_tx_ctl, eth2_tx_ctl};
    wire [3:0] txd [0:2];
    integer    log_handle;
    integer    frames_logged;

    assign txd[0] = eth2_txd;
    assign txd[1] = eth0_txd;
    assign txd[2] = eth1_txd;

    initial begin
        log_handle = $fopen("frames.txt", "w");
        frames_logged = 0;
    end

    genvar port;
    generate
        for (port = 0; port < 3; port = port + 1) begin : capture
            reg [3:0]  low_nibble;
            reg        control_rise;
            reg        active;
            reg        frame_error;
            reg [63:0] started;
            integer    length;
            reg [7:0]  frame [0:2047];

            initial begin
                active = 1'b0;
                length = 0;
                frame_error = 1'b0;
            end

            always @(posedge txc[port]) begin
                low_nibble   <= txd[port];
                control_rise <= tx_ctl[port];
            end

            always @(negedge txc[port]) begin : take
                integer b;
                if (control_rise === 1'b1) begin
                    if (!active) begin
                        active = 1'b1;
                        length = 0;
                        frame_error = 1'b0;
                        started = $time;
                    end
                    if (tx_ctl[port] !== 1'b1)
                        frame_error = 1'b1;
                    if (length < 2048)
                        frame[length] = {txd[port], low_nibble};
                    length = length + 1;
                end else if (active) begin
                    active = 1'b0;
                    $fwrite(log_handle, "F %0d %0d %0d %0d", port, started, length, frame_error);
                    for (b = 0; b < length && b < 2048; b = b + 1)
                        $fwrite(log_handle, " %02h", frame[b]);
                    $fwrite(log_handle, "\n");
                    frames_logged = frames_logged + 1;
                end
            end
        end
    endgenerate

    // END OF RUN
    reg timed_out;

    initial begin
        timed_out = 1'b0;
        finish = 1'b0;
        #1;
        fork
            begin
                wait (host_done);
                #(2_000_000);
            end
            begin
                #(limit - 1);
                timed_out = 1'b1;
            end
        join_any
        $fclose(log_handle);
        finish = 1'b1;
        #1000;
        $display("H %0d %0d %0d %0d", host_passed, host_failed, host_retries, host_done);
        $display("L %0d %0d %0d %b %b %b", arp_read, frames_logged, timed_out, reboot_n, phy_reset_n, led);
        $display("D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", ring_passed, ring_failed, ring_frames,
                 port0_passed, port0_failed, port0_frames, port1_passed, port1_failed, port1_frames,
                 fb_a_late + fb_b_late + ring_in_late);
        $display("END %0t", $time);
        $finish;
    end

endmodule

`default_nettype wire
