// Both filterbank links of bank 6 at different rates, with the instance order of the netlist selectable.
`default_nettype none

module edge_order_top (
    input  wire       fb_a_clk,
    input  wire [1:0] fb_a_data,
    input  wire       fb_b_clk,
    input  wire [1:0] fb_b_data,
    output wire       led
);

    wire [7:0] a_word;
    wire [7:0] b_word;

    // nextpnr numbers the edge clocks of a bank in the name order of their
    // nets, so renaming link A's instance swaps ECLK0 and ECLK1.
`ifdef REORDERED
    edge_link c_link (.link_clk(fb_a_clk), .link_data(fb_a_data), .word(a_word));
`else
    edge_link a_link (.link_clk(fb_a_clk), .link_data(fb_a_data), .word(a_word));
`endif
    edge_link b_link (.link_clk(fb_b_clk), .link_data(fb_b_data), .word(b_word));

    assign led = ^a_word ^ ^b_word;

endmodule

module edge_link (
    input  wire       link_clk,
    input  wire [1:0] link_data,
    output reg  [7:0] word
);

    wire       eclk;
    wire       sclk;
    wire [7:0] captured;

    ECLKSYNCB edge_sync (.ECLKI(link_clk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lane
            IDDRX2F deserializer (
                .D(link_data[i]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(captured[4*i+3]), .Q1(captured[4*i+2]), .Q2(captured[4*i+1]), .Q3(captured[4*i])
            );
        end
    endgenerate

    always @(posedge sclk)
        word <= captured;

endmodule

`default_nettype wire
