`timescale 1ps / 1ps
`default_nettype none

module tb_full #(
    parameter SECOND_BLOCKS_EVEN = 0,
    parameter SECOND_BLOCKS_ODD  = 0
);

    import "DPI-C" function void tick_seen(input longint at, input int second, input int block, input int seated);
    import "DPI-C" function void fb_frame_accepted(input int link, input int second);
    import "DPI-C" function void beamlet_block(input int second);
    import "DPI-C" function void product_issued(input int bank, input int tag, input int valid);
    import "DPI-C" function void port_cycle(input int port, input int enable, input int error, input int data,
                                            input longint at);
    import "DPI-C" function void progress(input longint at);
    import "DPI-C" function int finish_checks(input longint at);
    import "DPI-C" function int checks_passed();

    // BENCH SETTINGS
    // bench.txt holds B <oscillator ppb> <end ps> <time-out ps> <board ID> <PPS edges> <bank copies>,
    // then the PPS edge times, then D <time ps> <second> for each bank copy.
    localparam MAX_PPS   = 16;
    localparam MAX_DUMPS = 4;

    integer       handle;
    integer       scanned;
    reg [8*8-1:0] tag;
    integer       osc_ppb;
    reg [63:0]    end_time;
    reg [63:0]    timeout;
    integer       pps_count;
    integer       dump_count;
    reg [63:0]    pps_time    [0:MAX_PPS-1];
    reg [63:0]    dump_time   [0:MAX_DUMPS-1];
    integer       dump_second [0:MAX_DUMPS-1];
    reg           settings_read;
    reg [2:0]     board_id;

    initial begin : settings
        integer n, id;
        reg [63:0] at;
        settings_read = 1'b0;
        board_id = 3'd0;
        handle = $fopen("bench.txt", "r");
        scanned = handle == 0 ? 0 : $fscanf(handle, " %s %d %d %d %d %d %d", tag, osc_ppb, end_time, timeout, id,
                                            pps_count, dump_count);
        if (scanned != 7 || tag != "B" || pps_count > MAX_PPS || dump_count > MAX_DUMPS) begin
            $display("FAIL 0 bench.txt missing or malformed");
            $display("0 passed, 1 failed");
            $finish;
        end
        board_id = id[2:0];
        for (n = 0; n < pps_count; n = n + 1) begin
            scanned = $fscanf(handle, " %d", at);
            pps_time[n] = at;
        end
        for (n = 0; n < dump_count; n = n + 1) begin
            scanned = $fscanf(handle, " %s %d %d", tag, at, id);
            dump_time[n] = at;
            dump_second[n] = id;
        end
        $fclose(handle);
        settings_read = 1'b1;
    end

    // BOARD OSCILLATOR
    reg        clk_osc;
    real       osc_half;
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

    // BOARD
    // The link pins stay idle, because the word-level primitives take their
    // words from the link sources directly.
    wire       ring_tx_clk;
    wire [7:0] ring_tx_data;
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
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) dut (
        .clk_osc      (clk_osc),
        .fb_a_clk     (1'b0),
        .fb_a_data    (10'd0),
        .fb_b_clk     (1'b0),
        .fb_b_data    (10'd0),
        .ring_rx_clk  (1'b0),
        .ring_rx_data (8'd0),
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
        .flash_miso   (1'b1),
        .flash_wp_n   (flash_wp_n),
        .flash_hold_n (flash_hold_n)
    );

    // CONTROL HOST
    wire    host_done;
    integer host_passed, host_failed, host_retries;

    rgmii_host #(.FILE("host.txt"), .LOG("host_seen.txt")) host (
        .rxc (eth2_rxc), .rx_ctl (eth2_rx_ctl), .rxd (eth2_rxd),
        .txc (eth2_txc), .tx_ctl (eth2_tx_ctl), .txd (eth2_txd),
        .done (host_done), .passed (host_passed), .failed (host_failed), .retries (host_retries));

    // CORE TAPS
    always @(posedge dut.core_clk) begin
        if (dut.tick)
            tick_seen($time, dut.tick_second, {14'd0, dut.tick_block}, {31'd0, dut.tick_seated});
        if (dut.a_frame_done && dut.a_frame_ok)
            fb_frame_accepted(0, dut.a_frame_second);
        if (dut.b_frame_done && dut.b_frame_ok)
            fb_frame_accepted(1, dut.b_frame_second);
        if (dut.out_header_valid)
            beamlet_block(dut.out_second);
    end

    genvar unit_index;
    generate
        for (unit_index = 0; unit_index < 12; unit_index = unit_index + 1) begin : products
            always @(posedge dut.core_clk)
                if (dut.cells.path[unit_index].unit.in_valid)
                    product_issued({31'd0, dut.cells.path[unit_index].unit.in_address[9]},
                                   {26'd0, dut.cells.path[unit_index].unit.in_tag},
                                   {31'd0, dut.cells.path[unit_index].unit.in_product_valid});
        end
    endgenerate

    // BEAMLET PORTS
    // The two ports are checked at their GMII bytes, ahead of the DDR outputs.
    reg port0_active;
    reg port1_active;

    initial begin
        port0_active = 1'b0;
        port1_active = 1'b0;
    end

    always @(posedge dut.eth_clk) begin
        if (dut.port0_tx_en || port0_active)
            port_cycle(0, {31'd0, dut.port0_tx_en}, {31'd0, dut.port0_tx_er}, {24'd0, dut.port0_tx_data}, $time);
        if (dut.port1_tx_en || port1_active)
            port_cycle(1, {31'd0, dut.port1_tx_en}, {31'd0, dut.port1_tx_er}, {24'd0, dut.port1_tx_data}, $time);
        port0_active <= dut.port0_tx_en;
        port1_active <= dut.port1_tx_en;
    end

    // BANK COPIES
    // The correlator bank of a complete second is copied from the cells.
    function [89:0] accumulator;
        input integer row;
        input integer address;
        begin
            case (row)
                0:  accumulator = dut.cells.path[0].unit.accumulators[address];
                1:  accumulator = dut.cells.path[1].unit.accumulators[address];
                2:  accumulator = dut.cells.path[2].unit.accumulators[address];
                3:  accumulator = dut.cells.path[3].unit.accumulators[address];
                4:  accumulator = dut.cells.path[4].unit.accumulators[address];
                5:  accumulator = dut.cells.path[5].unit.accumulators[address];
                6:  accumulator = dut.cells.path[6].unit.accumulators[address];
                7:  accumulator = dut.cells.path[7].unit.accumulators[address];
                8:  accumulator = dut.cells.path[8].unit.accumulators[address];
                9:  accumulator = dut.cells.path[9].unit.accumulators[address];
                10: accumulator = dut.cells.path[10].unit.accumulators[address];
                default: accumulator = dut.cells.path[11].unit.accumulators[address];
            endcase
        end
    endfunction

    initial begin : bank_copies
        integer n, row, subband, column, file;
        reg [8*32-1:0] name;
        wait (settings_read);
        for (n = 0; n < dump_count; n = n + 1) begin
            if (dump_time[n] > $time)
                #(dump_time[n] - $time);
            $sformat(name, "bank_%0d.txt", dump_second[n]);
            file = $fopen(name, "w");
            for (row = 0; row < 12; row = row + 1)
                for (subband = 0; subband < 4; subband = subband + 1)
                    for (column = 0; column < 96; column = column + 1)
                        $fdisplay(file, "%h", accumulator(row, {dump_second[n][0], subband[1:0], column[6:0]}));
            $fclose(file);
        end
    end

    // PROGRESS
    initial begin : progress_lines
        reg [63:0] step;
        if ($value$plusargs("progress=%d", step))
            forever begin
                #(step);
                progress($time);
            end
    end

    // END OF RUN
    integer passed, failed;
    reg     timed_out;

    initial begin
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
        #(1000);

        if (timed_out)
            $display("FAIL %0t time-out before the host script ended", $time);
        if (reboot_n !== 1'b1 || phy_reset_n !== 1'b1 || led[0] !== 1'b1)
            $display("FAIL %0t pins: reboot_n %b, phy_reset_n %b, led %b", $time, reboot_n, phy_reset_n, led);
        $display("group host: %0d passed, %0d failed, %0d retries", host_passed, host_failed, host_retries);
        failed = finish_checks($time) + host_failed + timed_out +
                 (reboot_n !== 1'b1 || phy_reset_n !== 1'b1 || led[0] !== 1'b1);
        passed = checks_passed() + host_passed;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
