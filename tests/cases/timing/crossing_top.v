// Small ring-side design with edge clocks, a dual-clock block RAM and one crossing of each kind.
`default_nettype none

module crossing_top (
    input  wire       clk_osc,
    input  wire       ring_rx_clk,
    input  wire [1:0] ring_rx_data,
    output wire       ring_tx_clk,
    output wire [1:0] ring_tx_data,
    output reg        led
);

    // PLL0
    // TX_400 raises the ring transmit edge clock to 400 MHz, above the
    // ODDRX2F pulse-width limit of grade 7.
    wire pll_clkop;
    wire core_clk;
    wire pll_locked;

`ifdef TX_400
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "400" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (8),
        .CLKOS_CPHASE (7),
        .CLKOS_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKFB_DIV    (16)
`else
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (6),
        .CLKOS_CPHASE (1),
        .CLKOS_FPHASE (0),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKFB_DIV    (12)
`endif
    ) pll0 (
        .RST(1'b0), .STDBY(1'b0), .CLKI(clk_osc), .CLKFB(pll_clkop),
        .CLKOP(pll_clkop), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(pll_locked), .INTLOCK(), .REFCLK()
    );

    // EDGE CLOCKS
    wire tx_eclk, tx_sclk;
    wire rx_eclk, rx_sclk;

    ECLKSYNCB tx_sync (.ECLKI(pll_clkop), .STOP(1'b0), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

    ECLKSYNCB rx_sync (.ECLKI(ring_rx_clk), .STOP(1'b0), .ECLKO(rx_eclk));
    CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

    // RESETS
    // RESET_DATA gives the core a reset synchronizer whose first flop samples
    // the ctrl request instead of a constant.
    reg [3:0] power_on_count = 4'd0;
    reg [2:0] reset_request = 3'b111;
    wire      core_rst;
    wire      tx_rst;
    wire      rx_rst;

    always @(posedge clk_osc) begin
        if (!(&power_on_count))
            power_on_count <= power_on_count + 4'd1;
        reset_request <= {3{!(&power_on_count)}};
    end

`ifdef RESET_DATA
    leaky_reset_sync core_reset (
        .clk(core_clk), .async_reset(reset_request[0] || !pll_locked), .request(reset_request[0]), .reset(core_rst)
    );
`else
    reset_sync core_reset (.clk(core_clk), .async_reset(reset_request[0] || !pll_locked), .reset(core_rst));
`endif
    reset_sync tx_reset (.clk(tx_sclk), .async_reset(reset_request[1] || !pll_locked), .reset(tx_rst));
    reset_sync rx_reset (.clk(rx_sclk), .async_reset(reset_request[2]), .reset(rx_rst));

    // RECEIVE
    wire [7:0] captured;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lane
            IDDRX2F deserializer (
                .D(ring_rx_data[i]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(captured[4*i+3]), .Q1(captured[4*i+2]), .Q2(captured[4*i+1]), .Q3(captured[4*i])
            );
        end
    endgenerate

    reg [7:0] rx_word;
    reg       rx_write;
    reg       rx_seen = 1'b0;

    always @(posedge rx_sclk) begin
        rx_word  <= captured;
        rx_write <= !rx_write;
        if (captured == 8'hC3)
            rx_seen <= 1'b1;
    end

    // RING RX TO CORE
    // The FIFO is deep enough to use block RAM.
    wire       rx_ready;
    wire       core_valid;
    wire [7:0] core_word;
    wire       rx_seen_core;

    async_fifo #(.WIDTH(8), .DEPTH(1024)) rx_fifo (
        .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_en(rx_write), .wr_data(rx_word), .wr_ready(rx_ready),
        .rd_clk(core_clk), .rd_rst(core_rst), .rd_flush(1'b0), .rd_en(1'b1),
        .rd_valid(core_valid), .rd_data(core_word)
    );

`ifdef LOGIC_SYNC
    // A flag made of two registers, synchronized after the gate.
    reg rx_other;

    always @(posedge rx_sclk)
        rx_other <= captured[0];

    sync_bits seen_sync (.clk(core_clk), .bits_in(rx_seen & rx_other), .bits_out(rx_seen_core));
`else
    sync_bits seen_sync (.clk(core_clk), .bits_in(rx_seen), .bits_out(rx_seen_core));
`endif

    // CTRL TO CORE
    reg  [7:0] ctrl_count = 8'd0;
    wire       ctrl_ready;
    wire       core_request;
    wire [7:0] core_setting;

    always @(posedge clk_osc)
        if (ctrl_ready)
            ctrl_count <= ctrl_count + 8'd1;

    handshake #(.WIDTH(8)) setting_handshake (
        .src_clk(clk_osc), .src_rst(1'b0), .src_valid(1'b1), .src_ready(ctrl_ready), .src_data(ctrl_count),
        .dst_clk(core_clk), .dst_rst(1'b0), .dst_valid(core_request), .dst_data(core_setting)
    );

`ifdef DATA_FAULTS
    // SLOW HANDSHAKE
    // The data bit passes a chain of LUTs that is longer than the two core
    // cycles between the arrival of the request and the capture.
    wire slow_ready;
    wire slow_bit;

    slow_handshake slow_handshake (
        .src_clk(clk_osc), .src_data(ctrl_count[0]), .src_ready(slow_ready),
        .dst_clk(core_clk), .dst_data(slow_bit)
    );
`else
    wire slow_bit = 1'b0;
`endif

    // CORE TO RING TX
    reg  [7:0] core_mix;
    wire       tx_valid;
    wire [3:0] tx_nibble;

    always @(posedge core_clk)
        core_mix <= (core_valid ? core_word : core_mix) ^ (core_request ? core_setting : 8'd0) ^ {6'd0, slow_bit, rx_seen_core};

    async_fifo #(.WIDTH(4), .DEPTH(16)) tx_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(1'b1), .wr_data(core_mix[3:0] ^ core_mix[7:4]), .wr_ready(),
        .rd_clk(tx_sclk), .rd_rst(tx_rst), .rd_flush(1'b0), .rd_en(1'b1),
        .rd_valid(tx_valid), .rd_data(tx_nibble)
    );

`ifdef SKEWED_GRAY
    // SKEWED GRAY COUNT
    // Every bit is launched from a second flop. The launch flops sit in one
    // corner of the device, and so do the synchronizer flops except that of
    // bit 2, which is placed in the opposite corner. Its routed delay then
    // exceeds that of the other bits by more than a tx_sclk period.
    reg  [3:0] skew_binary = 4'd0;
    wire [3:0] skew_next = skew_binary + 4'd1;
    reg  [3:0] skew_gray = 4'd0;
    wire [3:0] skew_launch;
    wire [3:0] skew_gray_sync0;
    (* async_reg = "true" *) reg [3:0] skew_gray_sync1 = 4'd0;

    always @(posedge tx_sclk) begin
        skew_binary <= skew_next;
        skew_gray   <= skew_next ^ (skew_next >> 1);
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : skew_bits
            (* BEL = {"X4/Y20/SLICE", i < 2 ? "A" : "B", ".FF", i % 2 ? "1" : "0"} *)
            TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET")) launch (
                .CLK(tx_sclk), .LSR(1'b0), .CE(1'b1), .DI(skew_gray[i]), .Q(skew_launch[i])
            );
            if (i == 2) begin : far
                (* BEL = "X122/Y92/SLICEA.FF0" *)
                TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET")) capture (
                    .CLK(clk_osc), .LSR(1'b0), .CE(1'b1), .DI(skew_launch[i]), .Q(skew_gray_sync0[i])
                );
            end else begin : near
                (* BEL = {"X4/Y21/SLICE", i < 2 ? "A" : "B", ".FF", i % 2 ? "1" : "0"} *)
                TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET")) capture (
                    .CLK(clk_osc), .LSR(1'b0), .CE(1'b1), .DI(skew_launch[i]), .Q(skew_gray_sync0[i])
                );
            end
        end
    endgenerate

    always @(posedge clk_osc)
        skew_gray_sync1 <= skew_gray_sync0;

    wire skew_bit = ^skew_gray_sync1;
`else
    wire skew_bit = 1'b0;
`endif

    // TRANSMIT
    reg [3:0] tx_hold;

`ifdef DATA_FAULTS
    // A core register read on the transmit clock without a synchronizer.
    always @(posedge tx_sclk)
        if (tx_valid)
            tx_hold <= tx_nibble ^ {3'd0, core_mix[7]};
`else
    always @(posedge tx_sclk)
        if (tx_valid)
            tx_hold <= tx_nibble;
`endif

    ODDRX2F clock_out (
        .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(ring_tx_clk)
    );

    generate
        for (i = 0; i < 2; i = i + 1) begin : out_lane
            ODDRX2F serializer (
                .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
                .D0(tx_hold[3-i]), .D1(tx_hold[2-i]), .D2(tx_hold[1+i]), .D3(tx_hold[i]), .Q(ring_tx_data[i])
            );
        end
    endgenerate

    // RESET STATUS AND LOCK INTO CTRL
    wire [2:0] ctrl_in_reset;
    wire       ctrl_locked;

    sync_bits #(.WIDTH(3), .INIT(3'b111)) reset_status_sync (
        .clk(clk_osc), .bits_in({rx_rst, tx_rst, core_rst}), .bits_out(ctrl_in_reset)
    );
    sync_bits lock_sync (.clk(clk_osc), .bits_in(pll_locked), .bits_out(ctrl_locked));

    always @(posedge clk_osc)
        led <= ctrl_count[7] ^ skew_bit ^ (|ctrl_in_reset) ^ ctrl_locked;

endmodule

`ifdef RESET_DATA
// Reset synchronizer with the request also on the data input of its first flop.
module leaky_reset_sync (
    input  wire clk,
    input  wire async_reset,
    input  wire request,
    output wire reset
);

    (* keep *) reg reset_sync0 = 1'b1;
    (* keep *) reg reset_sync1 = 1'b1;

    always @(posedge clk or posedge async_reset)
        if (async_reset) begin
            reset_sync0 <= 1'b1;
            reset_sync1 <= 1'b1;
        end else begin
            reset_sync0 <= request;
            reset_sync1 <= reset_sync0;
        end

    assign reset = reset_sync1;

endmodule
`endif

`ifdef DATA_FAULTS
// Toggle handshake with a slow data path, named like the project's own.
module slow_handshake #(
    parameter STAGES = 40
) (
    input  wire src_clk,
    input  wire src_data,
    output wire src_ready,
    input  wire dst_clk,
    output reg  dst_data
);

    reg request = 1'b0;
    reg acknowledge = 1'b0;
    reg data_hold = 1'b0;

    (* async_reg = "true" *) reg request_sync0 = 1'b0;
    (* async_reg = "true" *) reg request_sync1 = 1'b0;
    (* async_reg = "true" *) reg acknowledge_sync0 = 1'b0;
    (* async_reg = "true" *) reg acknowledge_sync1 = 1'b0;

    initial dst_data = 1'b0;

    // DELAY CHAIN
    wire [STAGES:0] chain;

    assign chain[0] = data_hold;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[stage+1])
            );
        end
    endgenerate

    // SOURCE SIDE
    assign src_ready = acknowledge_sync1 == request;

    always @(posedge src_clk) begin
        acknowledge_sync0 <= acknowledge;
        acknowledge_sync1 <= acknowledge_sync0;
        if (src_ready) begin
            data_hold <= src_data;
            request   <= !request;
        end
    end

    // DESTINATION SIDE
    always @(posedge dst_clk) begin
        request_sync0 <= request;
        request_sync1 <= request_sync0;
        if (request_sync1 != acknowledge) begin
            acknowledge <= request_sync1;
            dst_data    <= chain[STAGES];
        end
    end

endmodule
`endif

`default_nettype wire
