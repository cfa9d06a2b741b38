// Placed test top that times one link receiver on its own pins.
`default_nettype none

module link_phy_top #(
    parameter PAIRS = 10
) (
    input  wire             link_clk,
    input  wire [PAIRS-1:0] link_data,
    input  wire             clk,
    input  wire             reset,
    output reg              trained,
    output reg              folded
);

    // RESETS
    wire sclk;
    wire link_rst;
    wire rst;

    reset_sync link_reset_sync (.clk(sclk), .async_reset(reset), .reset(link_rst));
    reset_sync core_reset_sync (.clk(clk),  .async_reset(reset), .reset(rst));

    // RECEIVER
    wire               pair_valid;
    wire [8*PAIRS-1:0] pair_data;
    wire               link_trained;

    link_phy #(
        .PAIRS (PAIRS)
    ) phy (
        .link_clk     (link_clk),
        .link_data    (link_data),
        .sclk         (sclk),
        .link_rst     (link_rst),
        .clk          (clk),
        .rst          (rst),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .link_trained (link_trained)
    );

    // OUTPUT FOLD
    // The pairs are folded to one pin through registered XOR stages of four
    // inputs, so that the fold adds no path longer than one LUT.
    localparam STAGE1 = (8 * PAIRS + 3) / 4;
    localparam STAGE2 = (STAGE1 + 3) / 4;

    reg [4*STAGE1-1:0] captured;
    reg [4*STAGE2-1:0] first;
    reg [STAGE2-1:0]   second;

    integer k;

    always @(posedge clk) begin
        captured <= pair_valid ? {{(4*STAGE1-8*PAIRS){1'b0}}, pair_data} : {4*STAGE1{1'b0}};
        first    <= {4*STAGE2{1'b0}};
        for (k = 0; k < STAGE1; k = k + 1)
            first[k] <= ^captured[4*k +: 4];
        for (k = 0; k < STAGE2; k = k + 1)
            second[k] <= ^first[4*k +: 4];
        folded  <= ^second;
        trained <= link_trained;
    end

endmodule

`default_nettype wire
