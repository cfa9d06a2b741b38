// Counter on one status LED, packed to make small images for the flash image check.
`default_nettype none

module image_top #(
    parameter [7:0]  IMAGE_KIND = 8'd1,
    parameter [31:0] BUILD_ID   = 32'd0
) (
    input  wire clk_osc,
    output wire led
);

    reg [23:0] count = 24'd0;

    always @(posedge clk_osc)
        count <= count + 24'd1;

    assign led = count[23];

endmodule

`default_nettype wire
