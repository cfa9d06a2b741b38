// Word-level stand-ins for the ECP5 I/O primitives, for the full-length runs only.
`timescale 1ps / 1ps
`default_nettype none

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// A link divider makes its own word clock from the bench plan, because the
// pins carry no bits. Any other divider halves its input as in the library.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    import "DPI-C" function int word_clock(input string scope, output real first_ps, output real half_ps);

    reg        own;
    reg        divided;
    reg        generated;
    real       first_ps;
    real       half_ps;
    reg [63:0] edges;
    reg [63:0] next_edge;

    initial begin
        divided   = 1'b0;
        generated = 1'b0;
        own       = word_clock($sformatf("%m"), first_ps, half_ps) != 0;
        if (own) begin
            edges = 0;
            forever begin
                next_edge = first_ps + edges * half_ps;
                if (next_edge > $time)
                    #(next_edge - $time);
                generated = !generated;
                edges = edges + 1;
            end
        end
    end

    always @(posedge CLKI or posedge RST)
        if (RST)
            divided <= 1'b0;
        else
            divided <= !divided;

    assign CDIVX = own ? generated : divided;

endmodule

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output wire Q3,
    output wire Q2,
    output wire Q1,
    output wire Q0
);

    import "DPI-C" function int word_pair(input string scope);
    import "DPI-C" function int word_nibble(input int pair, input longint at);

    integer   pair;
    reg [3:0] nibble;       // bit 3 left the source first

    initial begin
        nibble = 4'd0;
        pair   = word_pair($sformatf("%m"));
    end

    always @(posedge SCLK)
        nibble <= word_nibble(pair, $time);

    assign {Q0, Q1, Q2, Q3} = nibble;

endmodule

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    assign Z     = A;
    assign CFLAG = 1'b0;

endmodule

// The nibble of each data pair goes to the line monitor at its SCLK edge,
// and the pin stays low, so the edge clock has nothing to shift.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);

    import "DPI-C" function int line_lane(input string scope);
    import "DPI-C" function void line_nibble(input int lane, input int nibble, input longint at);

    integer lane;

    initial lane = line_lane($sformatf("%m"));

    always @(posedge SCLK)
        if (lane >= 0)
            line_nibble(lane, RST ? 0 : {28'd0, D0, D1, D2, D3}, $time);

    assign Q = 1'b0;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */

`default_nettype wire
