// Small design with one RGMII receiver, one RGMII transmitter and one LVDS link on the board's pins.
`default_nettype none

module io_top (
    input  wire       clk_osc,
    input  wire       eth2_rxc,
    input  wire       eth2_rx_ctl,
    input  wire [3:0] eth2_rxd,
    output wire       eth0_txc,
    output wire       eth0_tx_ctl,
    output wire [3:0] eth0_txd,
    input  wire       fb_a_clk,
    input  wire [1:0] fb_a_data,
    output reg        led
);

    // PLL1 AS ON THE BOARD
    wire eth_clk;
    wire eth_clk90;
    wire locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (3),
        .CLKOS_FPHASE (2),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKFB_DIV    (5)
    ) pll1 (
        .RST(1'b0), .STDBY(1'b0), .CLKI(clk_osc), .CLKFB(eth_clk),
        .CLKOP(eth_clk), .CLKOS(eth_clk90), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .LOCK(locked), .INTLOCK(), .REFCLK()
    );

    // RGMII RECEIVE
    wire [4:0] rise;
    wire [4:0] fall;
    wire [4:0] rx_pins = {eth2_rx_ctl, eth2_rxd};
    reg  [9:0] rx_word;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : rx_pin
            IDDRX1F capture (.D(rx_pins[i]), .SCLK(eth2_rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
        end
    endgenerate

    always @(posedge eth2_rxc)
        rx_word <= {fall, rise};

    // RGMII TRANSMIT
    reg [9:0] tx_word = 10'd0;
    wire [4:0] tx_pins;

    always @(posedge eth_clk)
        tx_word <= tx_word + 10'd1;

    generate
        for (i = 0; i < 5; i = i + 1) begin : tx_pin
            ODDRX1F launch (.SCLK(eth_clk), .RST(1'b0), .D0(tx_word[i]), .D1(tx_word[i+5]), .Q(tx_pins[i]));
        end
    endgenerate

    assign {eth0_tx_ctl, eth0_txd} = tx_pins;

    ODDRX1F clock_out (.SCLK(eth_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth0_txc));

    // LVDS LINK
    wire       eclk;
    wire       sclk;
    wire [1:0] delayed;
    wire [7:0] captured;
    reg  [7:0] link_word;

    ECLKSYNCB edge_sync (.ECLKI(fb_a_clk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    generate
        for (i = 0; i < 2; i = i + 1) begin : lane
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(fb_a_data[i]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[i]), .CFLAG()
            );
            IDDRX2F deserializer (
                .D(delayed[i]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(captured[4*i+3]), .Q1(captured[4*i+2]), .Q2(captured[4*i+1]), .Q3(captured[4*i])
            );
        end
    endgenerate

    always @(posedge sclk)
        link_word <= captured;

    // STATUS
    // The LED takes the receive words without synchronizers, which only
    // keeps the receivers in the netlist.
    reg rx_bit, link_bit;

    always @(posedge eth2_rxc)
        rx_bit <= ^rx_word;

    always @(posedge sclk)
        link_bit <= ^link_word;

    always @(posedge clk_osc)
        led <= locked ^ rx_bit ^ link_bit;

endmodule

`default_nettype wire
