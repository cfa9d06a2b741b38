// Top level of the station beamformer board.
`default_nettype none

module bf_top #(
    parameter SECOND_BLOCKS_EVEN = 0,       // simulation second lengths, 0 for the real ones
    parameter SECOND_BLOCKS_ODD  = 0,
    parameter TAP_DWELL          = 1024,    // link training words a delay step, shorter only in simulation
    parameter [7:0]  IMAGE_KIND  = 8'd1,    // 1 update, 2 golden
    parameter [31:0] BUILD_ID    = 32'd0
) (
    input  wire       clk_osc,

    input  wire       fb_a_clk,
    input  wire [9:0] fb_a_data,
    input  wire       fb_b_clk,
    input  wire [9:0] fb_b_data,

    input  wire       ring_rx_clk,
    input  wire [7:0] ring_rx_data,
    output wire       ring_tx_clk,
    output wire [7:0] ring_tx_data,

    input  wire       eth2_rxc,
    input  wire       eth2_rx_ctl,
    input  wire [3:0] eth2_rxd,
    output wire       eth2_txc,
    output wire       eth2_tx_ctl,
    output wire [3:0] eth2_txd,
    output wire       eth0_txc,
    output wire       eth0_tx_ctl,
    output wire [3:0] eth0_txd,
    output wire       eth1_txc,
    output wire       eth1_tx_ctl,
    output wire [3:0] eth1_txd,

    output wire       phy_mdc,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire       phy_mdio,             // never driven, the PHYs keep their defaults
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        phy_reset_n,

    input  wire       pps_in,
    output wire       reboot_n,
    output wire [3:0] led,
    input  wire [2:0] board_id,

    output wire       flash_cs_n,
    output wire       flash_mosi,
    input  wire       flash_miso,
    output wire       flash_wp_n,
    output wire       flash_hold_n
);

    // CLOCKS
    wire ctrl_clk = clk_osc;
    wire core_clk;
    wire tx_eclk;
    wire tx_sclk;
    wire eth_clk;
    wire eth_clk90;
    wire pll0_locked;
    wire pll1_locked;
    wire fb_a_sclk;
    wire fb_b_sclk;
    wire ring_rx_sclk;

    clocks board_clocks (
        .clk_osc     (clk_osc),
        .core_clk    (core_clk),
        .tx_eclk     (tx_eclk),
        .tx_sclk     (tx_sclk),
        .eth_clk     (eth_clk),
        .eth_clk90   (eth_clk90),
        .pll0_locked (pll0_locked),
        .pll1_locked (pll1_locked)
    );

    // POWER-ON RESET
    reg [9:0] power_on_count;
    reg       power_on;

    initial begin
        power_on_count = 10'd0;
        power_on       = 1'b1;
    end

    always @(posedge ctrl_clk) begin
        if (power_on)
            power_on_count <= power_on_count + 10'd1;
        if (&power_on_count)
            power_on <= 1'b0;
    end

    // CTRL RESET
    // DOMAIN_RESET bit 7 resets ctrl alone, once the response to the write
    // has left. The counter is cleared only at configuration, so the reset
    // it drives cannot cut itself short. The pulse outlasts the emptying of
    // a full request FIFO (512 words, one a cycle), so no frame received
    // before or during the reset is left for the engine at release.
    localparam [10:0] CTRL_RESET_CYCLES = 11'd1024;

    wire       ctrl_reset_start;
    reg [10:0] ctrl_reset_left;
    reg        ctrl_rst;

    initial begin
        ctrl_reset_left = 11'd0;
        ctrl_rst        = 1'b1;
    end

    always @(posedge ctrl_clk) begin
        if (ctrl_reset_start)
            ctrl_reset_left <= CTRL_RESET_CYCLES;
        else if (ctrl_reset_left != 11'd0)
            ctrl_reset_left <= ctrl_reset_left - 11'd1;

        ctrl_rst <= power_on || ctrl_reset_start || ctrl_reset_left > 11'd1;
    end

    // A separate copy feeds the asynchronous power-on reset of the core
    // epoch and weight banks.
    reg power_on_request;

    initial power_on_request = 1'b1;

    always @(posedge ctrl_clk)
        power_on_request <= power_on;

    // CLOCK PRESENCE
    wire fb_a_present;
    wire fb_b_present;
    wire ring_rx_present;
    wire eth_rx_present;

    // The detectors are cleared at power-on only, because a ctrl reset that
    // cleared them would reset the watched domains as well.
    clock_present fb_a_watch    (.watched_clk(fb_a_sclk),    .ctrl_clk(ctrl_clk), .ctrl_rst(power_on), .present(fb_a_present));
    clock_present fb_b_watch    (.watched_clk(fb_b_sclk),    .ctrl_clk(ctrl_clk), .ctrl_rst(power_on), .present(fb_b_present));
    clock_present ring_rx_watch (.watched_clk(ring_rx_sclk), .ctrl_clk(ctrl_clk), .ctrl_rst(power_on), .present(ring_rx_present));
    clock_present eth_rx_watch  (.watched_clk(eth2_rxc),     .ctrl_clk(ctrl_clk), .ctrl_rst(power_on), .present(eth_rx_present));

    // DOMAIN RESETS
    // Every request is or-ed in a ctrl register, so the asynchronous reset
    // inputs never see a glitch from the decode. The PLL locks are or-ed at
    // the synchronizers because their clocks are the ones that stop.
    wire [6:0] domain_reset;
    reg  [6:0] reset_request;

    initial reset_request = 7'h7F;

    always @(posedge ctrl_clk)
        reset_request <= {7{power_on}} | domain_reset |
                         {!eth_rx_present, 1'b0, 1'b0, 1'b0, !ring_rx_present, !fb_b_present, !fb_a_present};

    wire fb_a_rst;
    wire fb_b_rst;
    wire ring_rx_rst;
    wire ring_tx_rst;
    wire core_rst;
    wire eth_rst;
    wire eth_rx_rst;
    wire core_por;

    reset_sync fb_a_reset    (.clk(fb_a_sclk),    .async_reset(reset_request[0]),                 .reset(fb_a_rst));
    reset_sync fb_b_reset    (.clk(fb_b_sclk),    .async_reset(reset_request[1]),                 .reset(fb_b_rst));
    reset_sync ring_rx_reset (.clk(ring_rx_sclk), .async_reset(reset_request[2]),                 .reset(ring_rx_rst));
    reset_sync ring_tx_reset (.clk(tx_sclk),      .async_reset(reset_request[3] || !pll0_locked), .reset(ring_tx_rst));
    reset_sync core_reset    (.clk(core_clk),     .async_reset(reset_request[4] || !pll0_locked), .reset(core_rst));
    reset_sync eth_reset     (.clk(eth_clk),      .async_reset(reset_request[5] || !pll1_locked), .reset(eth_rst));
    reset_sync eth_rx_reset  (.clk(eth2_rxc),     .async_reset(reset_request[6]),                 .reset(eth_rx_rst));

    // The epoch and the weight banks survive core resets and are cleared
    // only by this copy of the power-on reset.
    reset_sync core_power_on (.clk(core_clk), .async_reset(power_on_request), .reset(core_por));

    // RESET COPIES
    // Each unit of the core and Ethernet domains takes its reset from a flop
    // of its own placed near it, because one released reset routed across
    // the device limited the core and eth clocks on grade 7. The reset
    // status read by ctrl comes from a copy too, so it changes on the same
    // edge as the units.

    wire core_status_rst;
    wire pps_core_rst;
    wire core_config_core_rst;
    wire fb_a_phy_core_rst;
    wire fb_a_deframer_core_rst;
    wire fb_a_buffer_core_rst;
    wire fb_b_phy_core_rst;
    wire fb_b_deframer_core_rst;
    wire fb_b_buffer_core_rst;
    wire ring_rx_phy_core_rst;
    wire ring_receiver_core_rst;
    wire block_timebase_core_rst;
    wire arms_core_rst;
    wire sample_aligner_core_rst;
    wire lanes_core_rst;
    wire partials_core_rst;
    wire composer_core_rst;
    wire ring_transmitter_core_rst;
    wire cells_core_rst;
    wire subband_statistics_core_rst;
    wire beamlet_statistics_core_rst;
    wire path_statistics_core_rst;
    wire packer_core_rst;
    wire core_registers_core_rst;
    wire codes_core_rst;

    reset_copy core_status_copy             (.clk(core_clk), .reset_in(core_rst), .reset(core_status_rst));
    reset_copy pps_core_copy                (.clk(core_clk), .reset_in(core_rst), .reset(pps_core_rst));
    reset_copy core_config_core_copy        (.clk(core_clk), .reset_in(core_rst), .reset(core_config_core_rst));
    reset_copy fb_a_phy_core_copy           (.clk(core_clk), .reset_in(core_rst), .reset(fb_a_phy_core_rst));
    reset_copy fb_a_deframer_core_copy      (.clk(core_clk), .reset_in(core_rst), .reset(fb_a_deframer_core_rst));
    reset_copy fb_a_buffer_core_copy        (.clk(core_clk), .reset_in(core_rst), .reset(fb_a_buffer_core_rst));
    reset_copy fb_b_phy_core_copy           (.clk(core_clk), .reset_in(core_rst), .reset(fb_b_phy_core_rst));
    reset_copy fb_b_deframer_core_copy      (.clk(core_clk), .reset_in(core_rst), .reset(fb_b_deframer_core_rst));
    reset_copy fb_b_buffer_core_copy        (.clk(core_clk), .reset_in(core_rst), .reset(fb_b_buffer_core_rst));
    reset_copy ring_rx_phy_core_copy        (.clk(core_clk), .reset_in(core_rst), .reset(ring_rx_phy_core_rst));
    reset_copy ring_receiver_core_copy      (.clk(core_clk), .reset_in(core_rst), .reset(ring_receiver_core_rst));
    reset_copy block_timebase_core_copy     (.clk(core_clk), .reset_in(core_rst), .reset(block_timebase_core_rst));
    reset_copy arms_core_copy               (.clk(core_clk), .reset_in(core_rst), .reset(arms_core_rst));
    reset_copy codes_core_copy              (.clk(core_clk), .reset_in(core_rst), .reset(codes_core_rst));
    reset_copy sample_aligner_core_copy     (.clk(core_clk), .reset_in(core_rst), .reset(sample_aligner_core_rst));
    reset_copy lanes_core_copy              (.clk(core_clk), .reset_in(core_rst), .reset(lanes_core_rst));
    reset_copy partials_core_copy           (.clk(core_clk), .reset_in(core_rst), .reset(partials_core_rst));
    reset_copy composer_core_copy           (.clk(core_clk), .reset_in(core_rst), .reset(composer_core_rst));
    reset_copy ring_transmitter_core_copy   (.clk(core_clk), .reset_in(core_rst), .reset(ring_transmitter_core_rst));
    reset_copy cells_core_copy              (.clk(core_clk), .reset_in(core_rst), .reset(cells_core_rst));
    reset_copy subband_statistics_core_copy (.clk(core_clk), .reset_in(core_rst), .reset(subband_statistics_core_rst));
    reset_copy beamlet_statistics_core_copy (.clk(core_clk), .reset_in(core_rst), .reset(beamlet_statistics_core_rst));
    reset_copy path_statistics_core_copy    (.clk(core_clk), .reset_in(core_rst), .reset(path_statistics_core_rst));
    reset_copy packer_core_copy             (.clk(core_clk), .reset_in(core_rst), .reset(packer_core_rst));
    reset_copy core_registers_core_copy     (.clk(core_clk), .reset_in(core_rst), .reset(core_registers_core_rst));

    wire eth_status_rst;
    wire packer_eth_rst;
    wire port0_rgmii_eth_rst;
    wire port1_rgmii_eth_rst;
    wire control_port_eth_rst;
    wire control_framer_eth_rst;
    wire port2_rgmii_eth_rst;
    wire registers_eth_rst;

    reset_copy eth_status_copy         (.clk(eth_clk), .reset_in(eth_rst), .reset(eth_status_rst));
    reset_copy packer_eth_copy         (.clk(eth_clk), .reset_in(eth_rst), .reset(packer_eth_rst));
    reset_copy port0_rgmii_eth_copy    (.clk(eth_clk), .reset_in(eth_rst), .reset(port0_rgmii_eth_rst));
    reset_copy port1_rgmii_eth_copy    (.clk(eth_clk), .reset_in(eth_rst), .reset(port1_rgmii_eth_rst));
    reset_copy control_port_eth_copy   (.clk(eth_clk), .reset_in(eth_rst), .reset(control_port_eth_rst));
    reset_copy control_framer_eth_copy (.clk(eth_clk), .reset_in(eth_rst), .reset(control_framer_eth_rst));
    reset_copy port2_rgmii_eth_copy    (.clk(eth_clk), .reset_in(eth_rst), .reset(port2_rgmii_eth_rst));
    reset_copy registers_eth_copy      (.clk(eth_clk), .reset_in(eth_rst), .reset(registers_eth_rst));

    wire eth_rx_status_rst;
    wire control_rgmii_rx_eth_rx_rst;
    wire control_port_eth_rx_rst;

    reset_copy eth_rx_status_copy           (.clk(eth2_rxc), .reset_in(eth_rx_rst), .reset(eth_rx_status_rst));
    reset_copy control_rgmii_rx_eth_rx_copy (.clk(eth2_rxc), .reset_in(eth_rx_rst), .reset(control_rgmii_rx_eth_rx_rst));
    reset_copy control_port_eth_rx_copy     (.clk(eth2_rxc), .reset_in(eth_rx_rst), .reset(control_port_eth_rx_rst));

    wire [6:0] domain_in_reset = {eth_rx_status_rst, eth_status_rst, core_status_rst, ring_tx_rst, ring_rx_rst, fb_b_rst, fb_a_rst};

    // CONFIGURATION INTO CORE
    wire [2:0]  ctrl_position;
    wire [2:0]  ctrl_ring_size_m1;
    wire        ctrl_mode200;
    wire [3:0]  ctrl_requant_shift;
    wire [15:0] ctrl_pps_offset;
    wire [1:0]  ctrl_output_enable;

    wire [2:0]  position;
    wire [2:0]  ring_size_m1;
    wire        mode200;
    wire [3:0]  requant_shift;
    wire [15:0] pps_offset;
    wire [1:0]  output_enable;

    config_sync #(
        .WIDTH (29),
        .INIT  ({3'd0, 3'd7, 1'b1, 4'd3, 16'd1000, 2'd0})
    ) core_config (
        .src_clk    (ctrl_clk),
        .src_rst    (ctrl_rst),
        .src_config ({ctrl_position, ctrl_ring_size_m1, ctrl_mode200, ctrl_requant_shift,
                      ctrl_pps_offset, ctrl_output_enable}),
        .dst_clk    (core_clk),
        .dst_rst    (core_config_core_rst),
        .dst_config ({position, ring_size_m1, mode200, requant_shift, pps_offset, output_enable})
    );

    // CONFIGURATION COPIES
    // Every unit takes its own registered copy of the configuration, made
    // here or inside the unit, so that no flop fans out across the device.
    // The keep attribute stops yosys from merging the copies back into one.
    // All copies lag core_config by the same cycle.
    reg        fb_a_mode200;
    reg        fb_b_mode200;
    reg [2:0]  packer_position;
    reg [2:0]  packer_ring_size_m1;
    reg        packer_mode200;
    reg [3:0]  packer_requant_shift;
    reg [1:0]  packer_output_enable;

    (* keep *)
    always @(posedge core_clk) begin
        fb_a_mode200 <= mode200;
        fb_b_mode200 <= mode200;
    end

    (* keep *)
    always @(posedge core_clk) begin
        packer_position      <= position;
        packer_ring_size_m1  <= ring_size_m1;
        packer_mode200       <= mode200;
        packer_requant_shift <= requant_shift;
        packer_output_enable <= output_enable;
    end

    // PPS
    (* async_reg = "true" *) reg pps_sync0;
    (* async_reg = "true" *) reg pps_sync1;
    reg pps_last;
    reg pps_edge;

    initial begin
        pps_sync0 = 1'b0;
        pps_sync1 = 1'b0;
        pps_last  = 1'b0;
        pps_edge  = 1'b0;
    end

    always @(posedge core_clk) begin
        pps_sync0 <= pps_in;
        pps_sync1 <= pps_sync0;
        pps_last  <= pps_sync1;
        pps_edge  <= !pps_core_rst && pps_sync1 && !pps_last;
    end

    // FILTERBANK LINK A
    wire        a_pair_valid;
    wire [79:0] a_pair_data;
    wire        a_trained;

    link_phy #(
        .PAIRS     (10),
        .TAP_DWELL (TAP_DWELL)
    ) fb_a_phy (
        .link_clk     (fb_a_clk),
        .link_data    (fb_a_data),
        .sclk         (fb_a_sclk),
        .link_rst     (fb_a_rst),
        .clk          (core_clk),
        .rst          (fb_a_phy_core_rst),
        .pair_valid   (a_pair_valid),
        .pair_data    (a_pair_data),
        .link_trained (a_trained)
    );

    wire        a_frame_start;
    wire [1:0]  a_start_slot;
    wire        a_frame_done;
    wire        a_frame_ok;
    wire [31:0] a_frame_second;
    wire [17:0] a_frame_block;
    wire [1:0]  a_frame_slot;
    wire [31:0] crc_errors_a;
    wire        a_wr_en;
    wire [1:0]  a_wr_slot;
    wire [8:0]  a_wr_index;
    wire [71:0] a_wr_data;

    fb_deframer #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) fb_a_deframer (
        .clk          (core_clk),
        .rst          (fb_a_deframer_core_rst),
        .mode200      (fb_a_mode200),
        .pair_valid   (a_pair_valid),
        .pair_data    (a_pair_data),
        .frame_start  (a_frame_start),
        .start_slot   (a_start_slot),
        .frame_done   (a_frame_done),
        .frame_ok     (a_frame_ok),
        .frame_second (a_frame_second),
        .frame_block  (a_frame_block),
        .frame_slot   (a_frame_slot),
        .reject_count (crc_errors_a),
        .wr_en        (a_wr_en),
        .wr_slot      (a_wr_slot),
        .wr_index     (a_wr_index),
        .wr_data      (a_wr_data)
    );

    wire        a_rd_en;
    wire [1:0]  a_rd_slot;
    wire [8:0]  a_rd_index;
    wire [71:0] a_rd_data;

    fb_buffer fb_a_buffer (
        .clk          (core_clk),
        .rst          (fb_a_buffer_core_rst),
        .wr_en        (a_wr_en),
        .wr_slot      (a_wr_slot),
        .wr_index     (a_wr_index),
        .wr_data      (a_wr_data),
        .frame_start  (a_frame_start),
        .start_slot   (a_start_slot),
        .frame_done   (a_frame_done),
        .frame_ok     (a_frame_ok),
        .frame_second (a_frame_second),
        .frame_block  (a_frame_block),
        .frame_slot   (a_frame_slot),
        .rd_en        (a_rd_en),
        .rd_slot      (a_rd_slot),
        .rd_index     (a_rd_index),
        .rd_data      (a_rd_data),
        /* verilator lint_off PINCONNECTEMPTY */
        // The aligner takes the slot of block T from the timebase.
        .tag_second   (),
        .tag_block    (),
        .tag_accepted ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // FILTERBANK LINK B
    wire        b_pair_valid;
    wire [79:0] b_pair_data;
    wire        b_trained;

    link_phy #(
        .PAIRS     (10),
        .TAP_DWELL (TAP_DWELL)
    ) fb_b_phy (
        .link_clk     (fb_b_clk),
        .link_data    (fb_b_data),
        .sclk         (fb_b_sclk),
        .link_rst     (fb_b_rst),
        .clk          (core_clk),
        .rst          (fb_b_phy_core_rst),
        .pair_valid   (b_pair_valid),
        .pair_data    (b_pair_data),
        .link_trained (b_trained)
    );

    wire        b_frame_start;
    wire [1:0]  b_start_slot;
    wire        b_frame_done;
    wire        b_frame_ok;
    wire [31:0] b_frame_second;
    wire [17:0] b_frame_block;
    wire [1:0]  b_frame_slot;
    wire [31:0] crc_errors_b;
    wire        b_wr_en;
    wire [1:0]  b_wr_slot;
    wire [8:0]  b_wr_index;
    wire [71:0] b_wr_data;

    fb_deframer #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) fb_b_deframer (
        .clk          (core_clk),
        .rst          (fb_b_deframer_core_rst),
        .mode200      (fb_b_mode200),
        .pair_valid   (b_pair_valid),
        .pair_data    (b_pair_data),
        .frame_start  (b_frame_start),
        .start_slot   (b_start_slot),
        .frame_done   (b_frame_done),
        .frame_ok     (b_frame_ok),
        .frame_second (b_frame_second),
        .frame_block  (b_frame_block),
        .frame_slot   (b_frame_slot),
        .reject_count (crc_errors_b),
        .wr_en        (b_wr_en),
        .wr_slot      (b_wr_slot),
        .wr_index     (b_wr_index),
        .wr_data      (b_wr_data)
    );

    wire        b_rd_en;
    wire [1:0]  b_rd_slot;
    wire [8:0]  b_rd_index;
    wire [71:0] b_rd_data;

    fb_buffer fb_b_buffer (
        .clk          (core_clk),
        .rst          (fb_b_buffer_core_rst),
        .wr_en        (b_wr_en),
        .wr_slot      (b_wr_slot),
        .wr_index     (b_wr_index),
        .wr_data      (b_wr_data),
        .frame_start  (b_frame_start),
        .start_slot   (b_start_slot),
        .frame_done   (b_frame_done),
        .frame_ok     (b_frame_ok),
        .frame_second (b_frame_second),
        .frame_block  (b_frame_block),
        .frame_slot   (b_frame_slot),
        .rd_en        (b_rd_en),
        .rd_slot      (b_rd_slot),
        .rd_index     (b_rd_index),
        .rd_data      (b_rd_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .tag_second   (),
        .tag_block    (),
        .tag_accepted ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // RING RECEIVE
    wire        ring_pair_valid;
    wire [63:0] ring_pair_data;
    wire        ring_trained;

    link_phy #(
        .PAIRS     (8),
        .TAP_DWELL (TAP_DWELL)
    ) ring_rx_phy (
        .link_clk     (ring_rx_clk),
        .link_data    (ring_rx_data),
        .sclk         (ring_rx_sclk),
        .link_rst     (ring_rx_rst),
        .clk          (core_clk),
        .rst          (ring_rx_phy_core_rst),
        .pair_valid   (ring_pair_valid),
        .pair_data    (ring_pair_data),
        .link_trained (ring_trained)
    );

    wire         ring_frame_ok;
    wire [31:0]  ring_frame_second;
    wire [17:0]  ring_frame_block;
    wire [31:0]  crc_errors_ring;
    wire [3:0]   ring_slot_ok;
    wire [127:0] ring_slot_second;
    wire [71:0]  ring_slot_block;
    wire [9:0]   sums_rd_addr;
    wire [63:0]  sums_rd_data;
    wire [8:0]   group_rd_addr;
    wire [63:0]  group_rd_data;

    ring_deframer ring_receiver (
        .clk                (core_clk),
        .rst                (ring_receiver_core_rst),
        .position           (position),
        .ring_size_m1       (ring_size_m1),
        .link_trained       (ring_trained),
        .pair_valid         (ring_pair_valid),
        .pair_data          (ring_pair_data),
        /* verilator lint_off PINCONNECTEMPTY */
        // The timebase compares the held report of the latest frame, and
        // the composer reads the header fields from the sums buffer.
        .frame_done         (),
        .frame_ok           (ring_frame_ok),
        .frame_second       (ring_frame_second),
        .frame_block        (ring_frame_block),
        .frame_slot         (),
        .frame_weight_set   (),
        .frame_contributors (),
        .frame_partial      (),
        .frame_saturated    (),
        .frame_disturbed    (),
        /* verilator lint_on PINCONNECTEMPTY */
        .crc_errors         (crc_errors_ring),
        .slot_ok            (ring_slot_ok),
        .slot_second        (ring_slot_second),
        .slot_block         (ring_slot_block),
        .sums_rd_addr       (sums_rd_addr),
        .sums_rd_data       (sums_rd_data),
        .group_rd_addr      (group_rd_addr),
        .group_rd_data      (group_rd_data)
    );

    // TIMEBASE
    wire        tick;
    wire [31:0] tick_second;
    wire [17:0] tick_block;
    wire        tick_seated;
    wire        tick_disturbed;
    wire [3:0]  tick_epoch;
    wire        tick_restart;
    wire        tick_valid_a;
    wire        tick_valid_b;
    wire        tick_valid_ring;
    wire        tick_last_block;
    wire [1:0]  tick_slot_a;
    wire [1:0]  tick_slot_b;
    wire        tick_ahead;
    wire [31:0] tick_ahead_second;
    wire        tick_ahead_seated;
    wire        seated;
    wire        free_running;
    wire [3:0]  epoch;
    wire [31:0] pps_cycles;
    wire [5:0]  input_states;

    timebase #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) block_timebase (
        .clk               (core_clk),
        .rst               (block_timebase_core_rst),
        .por               (core_por),
        .mode200           (mode200),
        .pps_offset        (pps_offset),
        .position          (position),
        .ring_size_m1      (ring_size_m1),
        .pps               (pps_edge),
        .a_trained         (a_trained),
        .b_trained         (b_trained),
        .ring_trained      (ring_trained),
        .a_frame_done      (a_frame_done),
        .a_frame_ok        (a_frame_ok),
        .a_frame_second    (a_frame_second),
        .a_frame_block     (a_frame_block),
        .a_frame_slot      (a_frame_slot),
        .b_frame_done      (b_frame_done),
        .b_frame_ok        (b_frame_ok),
        .b_frame_second    (b_frame_second),
        .b_frame_block     (b_frame_block),
        .b_frame_slot      (b_frame_slot),
        .ring_frame_ok     (ring_frame_ok),
        .ring_frame_second (ring_frame_second),
        .ring_frame_block  (ring_frame_block),
        .tick              (tick),
        .tick_second       (tick_second),
        .tick_block        (tick_block),
        .tick_seated       (tick_seated),
        .tick_disturbed    (tick_disturbed),
        .tick_epoch        (tick_epoch),
        .tick_restart       (tick_restart),
        .tick_valid_a      (tick_valid_a),
        .tick_valid_b      (tick_valid_b),
        .tick_valid_ring   (tick_valid_ring),
        .tick_last_block   (tick_last_block),
        .tick_slot_a       (tick_slot_a),
        .tick_slot_b       (tick_slot_b),
        .tick_ahead        (tick_ahead),
        .tick_ahead_second (tick_ahead_second),
        .tick_ahead_seated (tick_ahead_seated),
        .seated            (seated),
        .free_running      (free_running),
        .epoch             (epoch),
        .pps_cycles        (pps_cycles),
        .input_states      (input_states)
    );

    // WEIGHT AND SELECT ARMS
    wire        arm_req;
    wire        arm_kind;
    wire [31:0] arm_second;
    wire        arm_done;
    wire [3:0]  arm_status;
    wire        disarm_req;
    wire [1:0]  disarm_kind;
    wire        set_weight_number_en;
    wire [7:0]  set_weight_number;
    wire        set_select_number_en;
    wire [7:0]  set_select_number;
    wire        set_select_slots_en;
    wire [31:0] set_select_slots;
    wire        active_bank;
    wire [7:0]  weight_set_number;
    wire [7:0]  select_number;
    wire [31:0] select_slots;
    wire [1:0]  weight_arm_state;
    wire        weights_armed;
    wire        select_armed;
    wire [31:0] armed_second_weights;
    wire [31:0] armed_second_select;
    wire [7:0]  idle_weight_set_number;
    wire [7:0]  idle_select_number;
    wire [31:0] idle_select_slots;
    wire        grid_hold;
    wire        grid_hold_rise;
    wire        out_idle_grid;
    wire [7:0]  out_weight_set;

    arm_control #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) arms (
        .clk                    (core_clk),
        .rst                    (arms_core_rst),
        .por                    (core_por),
        .mode200                (mode200),
        .tick                   (tick),
        .tick_second            (tick_second),
        .tick_block             (tick_block),
        .tick_seated            (tick_seated),
        .tick_ahead             (tick_ahead),
        .tick_ahead_second      (tick_ahead_second),
        .tick_ahead_seated      (tick_ahead_seated),
        .arm_req                (arm_req),
        .arm_kind               (arm_kind),
        .arm_second             (arm_second),
        .arm_done               (arm_done),
        .arm_status             (arm_status),
        .disarm_req             (disarm_req),
        .disarm_kind            (disarm_kind),
        .set_weight_number_en   (set_weight_number_en),
        .set_weight_number      (set_weight_number),
        .set_select_number_en   (set_select_number_en),
        .set_select_number      (set_select_number),
        .set_select_slots_en    (set_select_slots_en),
        .set_select_slots       (set_select_slots),
        .frame_idle_grid        (out_idle_grid),
        .frame_weight_set       (out_weight_set),
        .active_bank            (active_bank),
        .weight_set_number      (weight_set_number),
        .select_number          (select_number),
        .select_slots           (select_slots),
        .weight_arm_state       (weight_arm_state),
        .weights_armed          (weights_armed),
        .select_armed           (select_armed),
        .armed_second_weights   (armed_second_weights),
        .armed_second_select    (armed_second_select),
        .idle_weight_set_number (idle_weight_set_number),
        .idle_select_number     (idle_select_number),
        .idle_select_slots      (idle_select_slots),
        .grid_hold              (grid_hold),
        .grid_hold_rise         (grid_hold_rise)
    );

    // ALIGNER
    wire        issue_valid;
    wire [8:0]  issue_index;
    wire [71:0] issue_i;
    wire [71:0] issue_q;

    aligner sample_aligner (
        .clk          (core_clk),
        .rst          (sample_aligner_core_rst),
        .tick         (tick),
        .tick_valid_a (tick_valid_a),
        .tick_valid_b (tick_valid_b),
        .tick_slot_a  (tick_slot_a),
        .tick_slot_b  (tick_slot_b),
        .a_rd_en      (a_rd_en),
        .a_rd_slot    (a_rd_slot),
        .a_rd_index   (a_rd_index),
        .a_rd_data    (a_rd_data),
        .b_rd_en      (b_rd_en),
        .b_rd_slot    (b_rd_slot),
        .b_rd_index   (b_rd_index),
        .b_rd_data    (b_rd_data),
        .issue_valid  (issue_valid),
        .issue_index  (issue_index),
        .issue_i      (issue_i),
        .issue_q      (issue_q)
    );

    // BEAMFORMER
    wire        partial_valid;
    wire [8:0]  partial_index;
    wire [17:0] partial_i;
    wire [17:0] partial_q;
    wire        wport_en;
    wire        wport_we;
    wire        wport_bank;
    wire [3:0]  wport_path;
    wire [7:0]  wport_slot;
    wire [31:0] wport_wdata;
    wire [31:0] wport_rdata;

    beamformer lanes (
        .clk           (core_clk),
        .rst           (lanes_core_rst),
        .tick          (tick),
        .active_bank   (active_bank),
        .issue_valid   (issue_valid),
        .issue_index   (issue_index),
        .issue_i       (issue_i),
        .issue_q       (issue_q),
        .partial_valid (partial_valid),
        .partial_index (partial_index),
        .partial_i     (partial_i),
        .partial_q     (partial_q),
        .ctrl_clk      (ctrl_clk),
        .ctrl_rst      (ctrl_rst),
        .wport_en      (wport_en),
        .wport_we      (wport_we),
        .wport_bank    (wport_bank),
        .wport_path    (wport_path),
        .wport_slot    (wport_slot),
        .wport_wdata   (wport_wdata),
        .wport_rdata   (wport_rdata)
    );

    wire        partial_rd_en;
    wire [4:0]  partial_rd_delay;
    wire [8:0]  partial_rd_index;
    wire [17:0] partial_rd_i;
    wire [17:0] partial_rd_q;

    partial_delay partials (
        .clk           (core_clk),
        .rst           (partials_core_rst),
        .tick          (tick),
        .partial_valid (partial_valid),
        .partial_index (partial_index),
        .partial_i     (partial_i),
        .partial_q     (partial_q),
        .rd_en         (partial_rd_en),
        .rd_delay      (partial_rd_delay),
        .rd_index      (partial_rd_index),
        .rd_i          (partial_rd_i),
        .rd_q          (partial_rd_q)
    );

    // RING COMPOSER
    wire        tx_ready;
    wire        tx_start;
    wire        tx_slot;
    wire        tx_sums_we;
    wire [9:0]  tx_sums_addr;
    wire [39:0] tx_sums_data;
    wire        tx_group_we;
    wire [9:0]  tx_group_addr;
    wire [31:0] tx_group_data;

    wire        sum_valid;
    wire [8:0]  sum_index;
    wire [19:0] sum_i;
    wire [19:0] sum_q;
    wire        sat_event;
    wire        out_header_valid;
    wire [31:0] out_second;
    wire [17:0] out_block;
    wire [7:0]  out_contributors;
    wire [7:0]  out_partial;
    wire        out_saturated;
    wire        out_disturbed;
    wire        out_grid_lost;
    wire        out_code_bank;
    wire        code_rd_en;
    wire        code_rd_bank;
    wire [7:0]  code_rd_slot;
    wire        code_rd_pol;
    wire [3:0]  code_exponent;
    wire [7:0]  code_mantissa;

    wire        corr_valid;
    wire [2:0]  corr_source;
    wire [1:0]  corr_j;
    wire [3:0]  corr_p;
    wire [11:0] corr_r_i;
    wire [11:0] corr_r_q;
    wire [4:0]  corr_store_block;
    wire        corr_bank;
    wire [5:0]  corr_tag;
    wire        corr_restart;
    wire        corr_product_valid;
    wire [7:0]  corr_select_number;

    ring_composer #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) composer (
        .clk                (core_clk),
        .rst                (composer_core_rst),
        .position           (position),
        .ring_size_m1       (ring_size_m1),
        .mode_200           (mode200),
        .tick               (tick),
        .tick_second        (tick_second),
        .tick_block         (tick_block),
        .tick_seated        (tick_seated),
        .tick_disturbed     (tick_disturbed),
        .tick_epoch         (tick_epoch),
        .tick_restart       (tick_restart),
        .tick_valid_a       (tick_valid_a),
        .tick_valid_b       (tick_valid_b),
        .tick_valid_ring    (tick_valid_ring),
        .tick_last_block    (tick_last_block),
        .weight_set_number  (weight_set_number),
        .idle_weight_set_number (idle_weight_set_number),
        .select_set_number  (select_number),
        .select_slots       (select_slots),
        .active_bank        (active_bank),
        .issue_valid        (issue_valid),
        .issue_index        (issue_index),
        .issue_i            (issue_i),
        .issue_q            (issue_q),
        .partial_rd_en      (partial_rd_en),
        .partial_rd_delay   (partial_rd_delay),
        .partial_rd_index   (partial_rd_index),
        .partial_rd_i       (partial_rd_i),
        .partial_rd_q       (partial_rd_q),
        .slot_ok            (ring_slot_ok),
        .slot_second        (ring_slot_second),
        .slot_block         (ring_slot_block),
        .sums_rd_addr       (sums_rd_addr),
        .sums_rd_data       (sums_rd_data),
        .group_rd_addr      (group_rd_addr),
        .group_rd_data      (group_rd_data),
        .tx_ready           (tx_ready),
        .tx_start           (tx_start),
        .tx_slot            (tx_slot),
        .tx_sums_we         (tx_sums_we),
        .tx_sums_addr       (tx_sums_addr),
        .tx_sums_data       (tx_sums_data),
        .tx_group_we        (tx_group_we),
        .tx_group_addr      (tx_group_addr),
        .tx_group_data      (tx_group_data),
        .sum_valid          (sum_valid),
        .sum_index          (sum_index),
        .sum_i              (sum_i),
        .sum_q              (sum_q),
        .sat_event          (sat_event),
        .out_header_valid   (out_header_valid),
        .out_second         (out_second),
        .out_block          (out_block),
        .out_contributors   (out_contributors),
        .out_partial        (out_partial),
        .out_saturated      (out_saturated),
        .out_disturbed      (out_disturbed),
        .out_grid_lost      (out_grid_lost),
        .out_code_bank      (out_code_bank),
        .out_weight_set     (out_weight_set),
        .out_idle_grid      (out_idle_grid),
        .corr_valid         (corr_valid),
        .corr_source        (corr_source),
        .corr_j             (corr_j),
        .corr_p             (corr_p),
        .corr_r_i           (corr_r_i),
        .corr_r_q           (corr_r_q),
        .corr_store_block   (corr_store_block),
        .corr_bank          (corr_bank),
        .corr_tag           (corr_tag),
        .corr_restart       (corr_restart),
        .corr_product_valid (corr_product_valid),
        .corr_select_number (corr_select_number)
    );

    // RING TRANSMIT
    ring_tx ring_transmitter (
        .clk           (core_clk),
        .rst           (ring_transmitter_core_rst),
        .tx_start      (tx_start),
        .tx_slot       (tx_slot),
        .tx_ready      (tx_ready),
        .tx_sums_we    (tx_sums_we),
        .tx_sums_addr  (tx_sums_addr),
        .tx_sums_data  (tx_sums_data),
        .tx_group_we   (tx_group_we),
        .tx_group_addr (tx_group_addr),
        .tx_group_data (tx_group_data),
        .sclk          (tx_sclk),
        .eclk          (tx_eclk),
        .tx_rst        (ring_tx_rst),
        .ring_tx_data  (ring_tx_data),
        .ring_tx_clk   (ring_tx_clk)
    );

    // CORRELATOR
    wire [31:0] complete_second;
    wire        complete_valid;
    wire        complete_disturbed;
    wire        complete_bank;
    wire [3:0]  complete_epoch;
    wire        corr_rd_req;
    wire [3:0]  corr_rd_cell;
    wire        corr_rd_bank;
    wire [1:0]  corr_rd_j;
    wire [6:0]  corr_rd_m;
    wire        corr_rd_ack;
    wire [41:0] corr_rd_re;
    wire [41:0] corr_rd_im;
    wire [5:0]  corr_rd_tag;
    wire        cnt_req;
    wire [5:0]  cnt_addr;
    wire        cnt_ack;
    wire [17:0] cnt_data;

    correlator cells (
        .clk                (core_clk),
        .rst                (cells_core_rst),
        .tick               (tick),
        .tick_second        (tick_second),
        .tick_block         (tick_block),
        .tick_seated        (tick_seated),
        .tick_disturbed     (tick_disturbed),
        .tick_epoch         (tick_epoch),
        .tick_valid_a       (tick_valid_a),
        .tick_valid_b       (tick_valid_b),
        .tick_last_block    (tick_last_block),
        .ring_size_m1       (ring_size_m1),
        .position           (position),
        .issue_valid        (issue_valid),
        .issue_index        (issue_index),
        .issue_i            (issue_i),
        .issue_q            (issue_q),
        .select_slots       (select_slots),
        .select_number      (select_number),
        /* verilator lint_off PINCONNECTEMPTY */
        // The composer keeps its own copy of the store slot counter.
        .store_slot         (),
        /* verilator lint_on PINCONNECTEMPTY */
        .corr_valid         (corr_valid),
        .corr_source        (corr_source),
        .corr_j             (corr_j),
        .corr_p             (corr_p),
        .corr_r_i           (corr_r_i),
        .corr_r_q           (corr_r_q),
        .corr_store_block   (corr_store_block),
        .corr_bank          (corr_bank),
        .corr_tag           (corr_tag),
        .corr_restart       (corr_restart),
        .corr_product_valid (corr_product_valid),
        .corr_select_number (corr_select_number),
        .complete_second    (complete_second),
        .complete_valid     (complete_valid),
        .complete_disturbed (complete_disturbed),
        .complete_bank      (complete_bank),
        .complete_epoch     (complete_epoch),
        .rd_req             (corr_rd_req),
        .rd_cell            (corr_rd_cell),
        .rd_bank            (corr_rd_bank),
        .rd_j               (corr_rd_j),
        .rd_m               (corr_rd_m),
        .rd_ack             (corr_rd_ack),
        .rd_re              (corr_rd_re),
        .rd_im              (corr_rd_im),
        .rd_tag             (corr_rd_tag),
        .cnt_req            (cnt_req),
        .cnt_addr           (cnt_addr),
        .cnt_ack            (cnt_ack),
        .cnt_data           (cnt_data)
    );

    // POWER STATISTICS
    wire        prd_req;
    wire        prd_unit;
    wire        prd_bank;
    wire [11:0] prd_index;
    wire        subband_ack;
    wire [56:0] subband_data;
    wire [5:0]  subband_tag;
    wire        beamlet_ack;
    wire [56:0] beamlet_data;
    wire [5:0]  beamlet_tag;
    wire [35:0] beamlet_sets;

    subband_power subband_statistics (
        .clk         (core_clk),
        .rst         (subband_statistics_core_rst),
        .tick        (tick),
        .tick_second (tick_second),
        .tick_epoch  (tick_epoch),
        .tick_restart  (tick_restart),
        .tick_seated (tick_seated),
        .issue_valid (issue_valid),
        .issue_index (issue_index),
        .issue_i     (issue_i),
        .issue_q     (issue_q),
        .rd_req      (prd_req),
        .rd_unit     (prd_unit),
        .rd_bank     (prd_bank),
        .rd_index    (prd_index),
        .rd_ack      (subband_ack),
        .rd_data     (subband_data),
        .rd_tag      (subband_tag)
    );

    beamlet_power beamlet_statistics (
        .clk              (core_clk),
        .rst              (beamlet_statistics_core_rst),
        .position         (position),
        .tick             (tick),
        .tick_epoch       (tick_epoch),
        .tick_restart       (tick_restart),
        .out_header_valid (out_header_valid),
        .out_second       (out_second),
        .out_weight_set   (out_weight_set),
        .sum_valid        (sum_valid),
        .sum_index        (sum_index),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .rd_req           (prd_req),
        .rd_unit          (prd_unit),
        .rd_bank          (prd_bank),
        .rd_index         (prd_index),
        .rd_ack           (beamlet_ack),
        .rd_data          (beamlet_data),
        .rd_tag           (beamlet_tag),
        .sets             (beamlet_sets)
    );

    // Only the unit named by prd_unit answers a read.
    wire        prd_ack  = subband_ack || beamlet_ack;
    wire [56:0] prd_data = beamlet_ack ? beamlet_data : subband_data;
    wire [5:0]  prd_tag  = beamlet_ack ? beamlet_tag : subband_tag;

    // OVERFLOW AND DC-OFFSET COUNTS
    wire        dc_slot_we;
    wire [7:0]  dc_slot_wdata;
    wire [7:0]  dc_slot;
    wire        stats_req;
    wire        stats_ack;
    wire [31:0] stats_data;

    path_stats path_statistics (
        .clk           (core_clk),
        .rst           (path_statistics_core_rst),
        .por           (core_por),
        .tick          (tick),
        .tick_second   (tick_second),
        .tick_block    (tick_block),
        .tick_epoch    (tick_epoch),
        .tick_restart    (tick_restart),
        .tick_seated   (tick_seated),
        .tick_valid_a  (tick_valid_a),
        .tick_valid_b  (tick_valid_b),
        .issue_valid   (issue_valid),
        .issue_index   (issue_index),
        .issue_i       (issue_i),
        .issue_q       (issue_q),
        .dc_slot_we    (dc_slot_we),
        .dc_slot_wdata (dc_slot_wdata),
        .dc_slot       (dc_slot),
        .beamlet_sets  (beamlet_sets),
        .rd_req        (stats_req),
        .rd_bank       (prd_bank),
        .rd_index      (prd_index),
        .rd_ack        (stats_ack),
        .rd_data       (stats_data)
    );

    // BEAMLET PORTS
    wire [2:0]  packet_drop;
    wire [47:0] eth_src_mac;
    wire [31:0] eth_src_ip;
    wire [47:0] eth_dest_mac;
    wire [31:0] eth_dest_ip;
    wire [15:0] eth_dest_port0;
    wire [15:0] eth_dest_port1;
    wire [7:0]  port0_tx_data;
    wire        port0_tx_en;
    wire        port0_tx_er;
    wire [7:0]  port1_tx_data;
    wire        port1_tx_en;
    wire        port1_tx_er;

    beamlet_packer #(
        .SECOND_BLOCKS_EVEN (SECOND_BLOCKS_EVEN),
        .SECOND_BLOCKS_ODD  (SECOND_BLOCKS_ODD)
    ) packer (
        .clk              (core_clk),
        .rst              (packer_core_rst),
        .position         (packer_position),
        .ring_size_m1     (packer_ring_size_m1),
        .mode200          (packer_mode200),
        .requant_shift    (packer_requant_shift),
        .output_enable    (packer_output_enable),
        .out_header_valid (out_header_valid),
        .out_second       (out_second),
        .out_block        (out_block),
        .out_contributors (out_contributors),
        .out_partial      (out_partial),
        .out_saturated    (out_saturated),
        .out_disturbed    (out_disturbed),
        .out_grid_lost    (out_grid_lost),
        .out_code_bank    (out_code_bank),
        .sum_valid        (sum_valid),
        .sum_index        (sum_index),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .sum_saturated    (sat_event),
        .packet_drop      (packet_drop),
        .code_rd_en       (code_rd_en),
        .code_rd_bank     (code_rd_bank),
        .code_rd_slot     (code_rd_slot),
        .code_rd_pol      (code_rd_pol),
        .code_exponent    (code_exponent),
        .code_mantissa    (code_mantissa),
        .eth_clk          (eth_clk),
        .eth_rst          (packer_eth_rst),
        .src_mac          (eth_src_mac),
        .src_ip           (eth_src_ip),
        .dest_mac         (eth_dest_mac),
        .dest_ip          (eth_dest_ip),
        .dest_port0       (eth_dest_port0),
        .dest_port1       (eth_dest_port1),
        .port0_tx_data    (port0_tx_data),
        .port0_tx_en      (port0_tx_en),
        .port0_tx_er      (port0_tx_er),
        .port1_tx_data    (port1_tx_data),
        .port1_tx_en      (port1_tx_en),
        .port1_tx_er      (port1_tx_er)
    );

    rgmii_tx port0_rgmii (
        .clk          (eth_clk),
        .clk90        (eth_clk90),
        .rst          (port0_rgmii_eth_rst),
        .tx_data      (port0_tx_data),
        .tx_en        (port0_tx_en),
        .tx_er        (port0_tx_er),
        .rgmii_txc    (eth0_txc),
        .rgmii_txd    (eth0_txd),
        .rgmii_tx_ctl (eth0_tx_ctl)
    );

    rgmii_tx port1_rgmii (
        .clk          (eth_clk),
        .clk90        (eth_clk90),
        .rst          (port1_rgmii_eth_rst),
        .tx_data      (port1_tx_data),
        .tx_en        (port1_tx_en),
        .tx_er        (port1_tx_er),
        .rgmii_txc    (eth1_txc),
        .rgmii_txd    (eth1_txd),
        .rgmii_tx_ctl (eth1_tx_ctl)
    );

    // CONTROL PORT RECEIVE
    wire [7:0] rx_data;
    wire       rx_valid;
    wire       rx_end;
    wire       rx_error;

    rgmii_rx control_rgmii_rx (
        .clk          (eth2_rxc),
        .rst          (control_rgmii_rx_eth_rx_rst),
        .rgmii_rxd    (eth2_rxd),
        .rgmii_rx_ctl (eth2_rx_ctl),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_end       (rx_end),
        .rx_error     (rx_error)
    );

    // STATION TIME INTO CTRL
    // Sessions are drawn from the second and block of the latest tick. The
    // copy keeps refreshing while the core is in reset, so that it then
    // shows the timebase unseated.
    wire [50:0] session_time;
    wire        core_in_reset;

    config_sync #(
        .WIDTH (51)
    ) session_clock (
        .src_clk    (core_clk),
        .src_rst    (1'b0),
        .src_config ({seated, tick_second, tick_block}),
        .dst_clk    (ctrl_clk),
        .dst_rst    (ctrl_rst),
        .dst_config (session_time)
    );

    // CONTROL PORT ENGINE
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire [15:0] udp_port;
    wire        eth_in_reset;
    wire        eth_settled;
    wire        eth_release;
    wire        ctrl_reset_pending;
    wire        request_seen;
    wire        bus_valid;
    wire        bus_write;
    wire [31:0] bus_address;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [3:0]  bus_status;
    wire [31:0] bus_rdata;

    wire        ctrl_tx_start_valid;
    wire        ctrl_tx_start_ready;
    wire        ctrl_tx_start_raw;
    wire [47:0] ctrl_tx_dest_mac;
    wire [31:0] ctrl_tx_dest_ip;
    wire [15:0] ctrl_tx_dest_port;
    wire [10:0] ctrl_tx_payload_length;
    wire        ctrl_tx_payload_valid;
    wire        ctrl_tx_payload_ready;
    wire [7:0]  ctrl_tx_payload_data;

    ctrl_port control_port (
        .clk               (ctrl_clk),
        .rst               (ctrl_rst),
        .mac_address       (mac_address),
        .ip_address        (ip_address),
        .udp_port          (udp_port),
        .eth_in_reset      (eth_in_reset),
        .eth_settled       (eth_settled),
        .eth_held          (domain_reset[5]),
        .eth_release       (eth_release),
        .reset_pending     (ctrl_reset_pending),
        .reset_start       (ctrl_reset_start),
        .time_valid        (session_time[50] && !core_in_reset),
        .time_stamp        (session_time[49:0]),
        .request_seen      (request_seen),
        .bus_valid         (bus_valid),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_wdata         (bus_wdata),
        .bus_done          (bus_done),
        .bus_status        (bus_status),
        .bus_rdata         (bus_rdata),
        .rx_clk            (eth2_rxc),
        .rx_rst            (control_port_eth_rx_rst),
        .rx_data           (rx_data),
        .rx_valid          (rx_valid),
        .rx_end            (rx_end),
        .rx_error          (rx_error),
        .eth_clk           (eth_clk),
        .eth_rst           (control_port_eth_rst),
        .tx_start_valid    (ctrl_tx_start_valid),
        .tx_start_ready    (ctrl_tx_start_ready),
        .tx_start_raw      (ctrl_tx_start_raw),
        .tx_dest_mac       (ctrl_tx_dest_mac),
        .tx_dest_ip        (ctrl_tx_dest_ip),
        .tx_dest_port      (ctrl_tx_dest_port),
        .tx_payload_length (ctrl_tx_payload_length),
        .tx_payload_valid  (ctrl_tx_payload_valid),
        .tx_payload_ready  (ctrl_tx_payload_ready),
        .tx_payload_data   (ctrl_tx_payload_data)
    );

    // CONTROL PORT TRANSMIT
    // Responses leave from the eth copies of the board's own addresses and
    // control UDP port, kept by the register bus.
    wire [15:0] eth_src_port;
    wire [7:0]  port2_tx_data;
    wire        port2_tx_en;
    wire        port2_tx_er;

    eth_tx control_framer (
        .clk            (eth_clk),
        .rst            (control_framer_eth_rst),
        .start_valid    (ctrl_tx_start_valid),
        .start_ready    (ctrl_tx_start_ready),
        .start_raw      (ctrl_tx_start_raw),
        .dest_mac       (ctrl_tx_dest_mac),
        .src_mac        (eth_src_mac),
        .src_ip         (eth_src_ip),
        .dest_ip        (ctrl_tx_dest_ip),
        .src_port       (eth_src_port),
        .dest_port      (ctrl_tx_dest_port),
        .payload_length (ctrl_tx_payload_length),
        .payload_valid  (ctrl_tx_payload_valid),
        .payload_ready  (ctrl_tx_payload_ready),
        .payload_data   (ctrl_tx_payload_data),
        .tx_data        (port2_tx_data),
        .tx_en          (port2_tx_en),
        .tx_er          (port2_tx_er),
        /* verilator lint_off PINCONNECTEMPTY */
        .tx_last        ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    rgmii_tx port2_rgmii (
        .clk          (eth_clk),
        .clk90        (eth_clk90),
        .rst          (port2_rgmii_eth_rst),
        .tx_data      (port2_tx_data),
        .tx_en        (port2_tx_en),
        .tx_er        (port2_tx_er),
        .rgmii_txc    (eth2_txc),
        .rgmii_txd    (eth2_txd),
        .rgmii_tx_ctl (eth2_tx_ctl)
    );

    // REGISTER BUS
    wire        core_req_valid;
    wire        core_req_ready;
    wire [1:0]  core_req_tag;
    wire        core_req_write;
    wire [4:0]  core_req_target;
    wire        core_req_bank;
    wire [1:0]  core_req_word;
    wire [12:0] core_req_index;
    wire [31:0] core_req_wdata;
    wire        core_resp_valid;
    wire [1:0]  core_resp_tag;
    wire [3:0]  core_resp_status;
    wire [31:0] core_resp_rdata;
    wire        flash_valid;
    wire        flash_write;
    wire [2:0]  flash_register;
    wire [5:0]  flash_page_word;
    wire [31:0] flash_wdata;
    wire        flash_done;
    wire [3:0]  flash_status;
    wire [31:0] flash_rdata;

    regbus #(
        .IMAGE_KIND (IMAGE_KIND),
        .BUILD_ID   (BUILD_ID)
    ) registers (
        .clk              (ctrl_clk),
        .rst              (ctrl_rst),
        .board_id         (board_id),
        .bus_valid        (bus_valid),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_wdata        (bus_wdata),
        .bus_done         (bus_done),
        .bus_status       (bus_status),
        .bus_rdata        (bus_rdata),
        .mac_address      (mac_address),
        .ip_address       (ip_address),
        .udp_port         (udp_port),
        .ring_position    (ctrl_position),
        .ring_size_m1     (ctrl_ring_size_m1),
        .mode200          (ctrl_mode200),
        .requant_shift    (ctrl_requant_shift),
        .pps_offset       (ctrl_pps_offset),
        .domain_reset     (domain_reset),
        .output_enable    (ctrl_output_enable),
        .domain_in_reset  (domain_in_reset),
        .core_in_reset    (core_in_reset),
        .eth_in_reset     (eth_in_reset),
        .ctrl_reset_pending (ctrl_reset_pending),
        .eth_settled      (eth_settled),
        .eth_release      (eth_release),
        .core_req_valid   (core_req_valid),
        .core_req_ready   (core_req_ready),
        .core_req_tag     (core_req_tag),
        .core_req_write   (core_req_write),
        .core_req_target  (core_req_target),
        .core_req_bank    (core_req_bank),
        .core_req_word    (core_req_word),
        .core_req_index   (core_req_index),
        .core_req_wdata   (core_req_wdata),
        .core_resp_valid  (core_resp_valid),
        .core_resp_tag    (core_resp_tag),
        .core_resp_status (core_resp_status),
        .core_resp_rdata  (core_resp_rdata),
        .arm_gray         (weight_arm_state),
        .wport_en         (wport_en),
        .wport_we         (wport_we),
        .wport_bank       (wport_bank),
        .wport_path       (wport_path),
        .wport_slot       (wport_slot),
        .wport_wdata      (wport_wdata),
        .wport_rdata      (wport_rdata),
        .flash_valid      (flash_valid),
        .flash_write      (flash_write),
        .flash_register   (flash_register),
        .flash_page_word  (flash_page_word),
        .flash_wdata      (flash_wdata),
        .flash_done       (flash_done),
        .flash_status     (flash_status),
        .flash_rdata      (flash_rdata),
        .eth_clk          (eth_clk),
        .eth_rst          (registers_eth_rst),
        .eth_src_mac      (eth_src_mac),
        .eth_src_ip       (eth_src_ip),
        .eth_src_port     (eth_src_port),
        .eth_dest_mac     (eth_dest_mac),
        .eth_dest_ip      (eth_dest_ip),
        .eth_dest_port0   (eth_dest_port0),
        .eth_dest_port1   (eth_dest_port1)
    );

    // CORE REGISTERS
    wire        code_req;
    wire        code_write;
    wire        code_field;
    wire        code_both;
    wire        code_pol;
    wire        code_active;
    wire [7:0]  code_slot;
    wire [7:0]  code_wdata;
    wire        code_range_ok;
    wire        code_done;
    wire [3:0]  code_status;
    wire [7:0]  code_rdata;

    core_regs core_registers (
        .clk                  (core_clk),
        .rst                  (core_registers_core_rst),
        .ctrl_clk             (ctrl_clk),
        .ctrl_rst             (ctrl_rst),
        .req_valid            (core_req_valid),
        .req_ready            (core_req_ready),
        .req_tag              (core_req_tag),
        .req_write            (core_req_write),
        .req_target           (core_req_target),
        .req_bank             (core_req_bank),
        .req_word             (core_req_word),
        .req_index            (core_req_index),
        .req_wdata            (core_req_wdata),
        .resp_valid           (core_resp_valid),
        .resp_tag             (core_resp_tag),
        .resp_status          (core_resp_status),
        .resp_rdata           (core_resp_rdata),
        .tick                 (tick),
        .tick_second          (tick_second),
        .tick_block           (tick_block),
        .seated               (seated),
        .free_running         (free_running),
        .epoch                (epoch),
        .pps_cycles           (pps_cycles),
        .input_states         (input_states),
        .crc_errors_a         (crc_errors_a),
        .crc_errors_b         (crc_errors_b),
        .crc_errors_ring      (crc_errors_ring),
        .sat_event            (sat_event),
        .packet_drop          (packet_drop),
        .arm_req              (arm_req),
        .arm_kind             (arm_kind),
        .arm_second           (arm_second),
        .arm_done             (arm_done),
        .arm_status           (arm_status),
        .disarm_req           (disarm_req),
        .disarm_kind          (disarm_kind),
        .set_weight_number_en (set_weight_number_en),
        .set_weight_number    (set_weight_number),
        .set_select_number_en (set_select_number_en),
        .set_select_number    (set_select_number),
        .set_select_slots_en  (set_select_slots_en),
        .set_select_slots     (set_select_slots),
        .armed                ({select_armed, weights_armed}),
        .grid_hold            (grid_hold),
        .armed_second_w       (armed_second_weights),
        .armed_second_s       (armed_second_select),
        .active_weight_number (weight_set_number),
        .active_select_number (select_number),
        .idle_weight_number   (idle_weight_set_number),
        .idle_select_number   (idle_select_number),
        .idle_select_slots    (idle_select_slots),
        .rd_req               (corr_rd_req),
        .rd_cell              (corr_rd_cell),
        .rd_bank              (corr_rd_bank),
        .rd_j                 (corr_rd_j),
        .rd_m                 (corr_rd_m),
        .rd_ack               (corr_rd_ack),
        .rd_re                (corr_rd_re),
        .rd_im                (corr_rd_im),
        .rd_tag               (corr_rd_tag),
        .cnt_req              (cnt_req),
        .cnt_addr             (cnt_addr),
        .cnt_ack              (cnt_ack),
        .cnt_data             (cnt_data),
        .complete_second      (complete_second),
        .complete_valid       (complete_valid),
        .complete_disturbed   (complete_disturbed),
        .complete_bank        (complete_bank),
        .complete_epoch       (complete_epoch),
        .prd_req              (prd_req),
        .prd_unit             (prd_unit),
        .prd_bank             (prd_bank),
        .prd_index            (prd_index),
        .prd_ack              (prd_ack),
        .prd_data             (prd_data),
        .prd_tag              (prd_tag),
        .dc_slot_we           (dc_slot_we),
        .dc_slot_wdata        (dc_slot_wdata),
        .dc_slot              (dc_slot),
        .stats_req            (stats_req),
        .stats_ack            (stats_ack),
        .stats_data           (stats_data),
        .code_req             (code_req),
        .code_write           (code_write),
        .code_field           (code_field),
        .code_both            (code_both),
        .code_pol             (code_pol),
        .code_active          (code_active),
        .code_slot            (code_slot),
        .code_wdata           (code_wdata),
        .code_range_ok        (code_range_ok),
        .code_done            (code_done),
        .code_status          (code_status),
        .code_rdata           (code_rdata)
    );

    // SCALE CODES
    grid_codes codes (
        .clk              (core_clk),
        .rst              (codes_core_rst),
        .active_bank      (active_bank),
        .weights_armed    (weights_armed),
        .grid_hold        (grid_hold),
        .grid_hold_rise   (grid_hold_rise),
        .code_req         (code_req),
        .code_write       (code_write),
        .code_field       (code_field),
        .code_both        (code_both),
        .code_pol         (code_pol),
        .code_active      (code_active),
        .code_slot        (code_slot),
        .code_wdata       (code_wdata),
        .code_range_ok    (code_range_ok),
        .code_done        (code_done),
        .code_status      (code_status),
        .code_rdata       (code_rdata),
        .requant_rd_en    (code_rd_en),
        .requant_rd_bank  (code_rd_bank),
        .requant_rd_slot  (code_rd_slot),
        .requant_rd_pol   (code_rd_pol),
        .requant_exponent (code_exponent),
        .requant_mantissa (code_mantissa)
    );

    // FLASH AND REBOOT
    flash_ctrl flash (
        .clk           (ctrl_clk),
        .rst           (ctrl_rst),
        .reg_valid     (flash_valid),
        .reg_write     (flash_write),
        .reg_select    (flash_register),
        .reg_page_word (flash_page_word),
        .reg_wdata     (flash_wdata),
        .reg_done      (flash_done),
        .reg_status    (flash_status),
        .reg_rdata     (flash_rdata),
        .reboot_n      (reboot_n),
        .flash_cs_n    (flash_cs_n),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .flash_wp_n    (flash_wp_n),
        .flash_hold_n  (flash_hold_n),
        /* verilator lint_off PINCONNECTEMPTY */
        // The flash clock leaves through USRMCLK inside the controller.
        .flash_sck     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // PHY MANAGEMENT
    // The PHYs stay in reset until the Ethernet PLL locks. MDIO is never
    // driven and MDC is held low, so the PHYs run on their strap defaults.
    wire pll1_locked_ctrl;

    sync_bits pll1_lock_sync (.clk(ctrl_clk), .bits_in(pll1_locked), .bits_out(pll1_locked_ctrl));

    initial phy_reset_n = 1'b0;

    always @(posedge ctrl_clk)
        phy_reset_n <= !power_on && pll1_locked_ctrl;

    assign phy_mdc = 1'b0;

    // STATUS LEDS
    // The request and PPS pulses are stretched to about 80 ms, so they can
    // be seen.
    reg        led_seated;
    reg        led_used;
    reg        led_request;
    reg        led_pps;
    reg [20:0] request_stretch;
    reg [22:0] pps_stretch;

    initial begin
        led_seated      = 1'b0;
        led_used        = 1'b0;
        led_request     = 1'b0;
        led_pps         = 1'b0;
        request_stretch = 21'd0;
        pps_stretch     = 23'd0;
    end

    always @(posedge ctrl_clk) begin
        if (request_seen)
            request_stretch <= {21{1'b1}};
        else if (request_stretch != 21'd0)
            request_stretch <= request_stretch - 21'd1;

        led_request <= request_stretch != 21'd0;
    end

    always @(posedge core_clk) begin
        if (pps_edge)
            pps_stretch <= {23{1'b1}};
        else if (pps_stretch != 23'd0)
            pps_stretch <= pps_stretch - 23'd1;

        led_seated <= seated;
        led_used   <= input_states == 6'b111111;
        led_pps    <= pps_stretch != 23'd0;
    end

    assign led = {led_pps, led_request, led_used, led_seated};

endmodule

`default_nettype wire
