// Behavioural model of the ECP5 MULT18X18D multiplier, combinational or with its output register.
`timescale 1ps / 1ps
`default_nettype none

// The module keeps the vendor's primitive name and parameter list. Only the
// combinational mode that yosys maps a product to and the output register
// with a synchronous reset are modelled, so an input or pipeline register,
// the bypass, the high-speed clock or a shift input stops the simulation.
/* verilator lint_off DECLFILENAME */
module MULT18X18D #(
    /* verilator lint_off UNUSEDPARAM */
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the output register uses the clocks, enables and resets, and no modelled mode the shift inputs
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    // MODE
    /* verilator lint_off WIDTHEXPAND */
    // Parameter strings are compared against literals of other lengths
    localparam integer OUTPUT_CLOCK = REG_OUTPUT_CLK == "CLK0" ? 0 : REG_OUTPUT_CLK == "CLK1" ? 1 :
                                      REG_OUTPUT_CLK == "CLK2" ? 2 : REG_OUTPUT_CLK == "CLK3" ? 3 : -1;
    localparam integer OUTPUT_CE    = REG_OUTPUT_CE == "CE0" ? 0 : REG_OUTPUT_CE == "CE1" ? 1 :
                                      REG_OUTPUT_CE == "CE2" ? 2 : REG_OUTPUT_CE == "CE3" ? 3 : -1;
    localparam integer OUTPUT_RST   = REG_OUTPUT_RST == "RST0" ? 0 : REG_OUTPUT_RST == "RST1" ? 1 :
                                      REG_OUTPUT_RST == "RST2" ? 2 : REG_OUTPUT_RST == "RST3" ? 3 : -1;
    localparam REGISTERED = REG_OUTPUT_CLK != "NONE";
    localparam KNOWN = REG_INPUTA_CLK == "NONE" && REG_INPUTB_CLK == "NONE" && REG_INPUTC_CLK == "NONE" &&
                       REG_PIPELINE_CLK == "NONE" && MULT_BYPASS == "DISABLED" && HIGHSPEED_CLK == "NONE" &&
                       (!REGISTERED || (OUTPUT_CLOCK >= 0 && OUTPUT_CE >= 0 && OUTPUT_RST >= 0 &&
                                        RESETMODE == "SYNC"));
    /* verilator lint_on WIDTHEXPAND */

    initial
        if (!KNOWN) begin
            $display("MULT18X18D %m: a register, bypass or clock setting is not modelled");
            $finish;
        end

    // OPERANDS
    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

    always @(SOURCEA or SOURCEB)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1) begin
            $display("MULT18X18D %m: a shift input as operand is not modelled");
            $finish;
        end

    // PRODUCT
    // Each operand is widened by its own sign input, so one signed and one
    // unsigned operand give the mixed product.
    wire [35:0] a_wide  = {{18{SIGNEDA & a[17]}}, a};
    wire [35:0] b_wide  = {{18{SIGNEDB & b[17]}}, b};
    wire [35:0] product = a_wide * b_wide;

    wire        product_signed = SIGNEDA | SIGNEDB;

    // OUTPUT REGISTER
    // Loads at the rising edge of its clock while its enable is high. A
    // high reset clears it at that edge whatever the enable, an order that
    // the project never relies on, because its instances tie the reset low.
    // Configuration leaves it cleared, and an unknown control makes it
    // unknown.
    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    wire       output_clock  = REGISTERED ? clocks[OUTPUT_CLOCK[1:0]] : 1'b0;
    wire       output_enable = enables[OUTPUT_CE[1:0]];
    wire       output_reset  = resets[OUTPUT_RST[1:0]];

    reg [35:0] product_register;
    reg        signed_register;

    initial begin
        product_register = 36'd0;
        signed_register  = 1'b0;
    end

    always @(posedge output_clock)
        if (output_reset === 1'b1) begin
            product_register <= 36'd0;
            signed_register  <= 1'b0;
        end else if (output_reset !== 1'b0 || (output_enable !== 1'b0 && output_enable !== 1'b1)) begin
            product_register <= {36{1'bx}};
            signed_register  <= 1'bx;
        end else if (output_enable) begin
            product_register <= product;
            signed_register  <= product_signed;
        end

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} =
        REGISTERED ? product_register : product;
    assign SIGNEDP = REGISTERED ? signed_register : product_signed;

    // CASCADE OUTPUTS
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
