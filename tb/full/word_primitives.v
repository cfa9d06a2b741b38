// Word-level stand-ins for the ECP5 I/O primitives, for the full-length runs only.
`timescale 1ps / 1ps
`default_nettype none

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// The PLL model measures CLKI and derives CLKOP and CLKOS from the divider
// settings. An output above 200 MHz is an edge clock, which only the
// serializers use, so it stays low and saves two events a bit.
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI, CLKFB,
    input  wire PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire STDBY, PLLWAKESYNC, RST,
    input  wire ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output wire CLKOS2, CLKOS3,
    output reg  LOCK = 1'b0,
    output wire INTLOCK, REFCLK, CLKINTFB
);

    localparam real EDGE_HALF_PS = 2500.0;

    assign CLKOS2   = 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    realtime last_edge = 0;
    realtime input_period = 0;
    integer  edges = 0;

    always @(posedge CLKI) begin
        if (last_edge > 0)
            input_period = $realtime - last_edge;
        last_edge = $realtime;
        edges = edges + 1;
    end

    realtime vco_period;
    realtime op_half;
    realtime os_half;
    realtime os_offset;

    initial begin
        wait (edges >= 3);
        vco_period = input_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
        op_half = vco_period * CLKOP_DIV / 2.0;
        os_half = vco_period * CLKOS_DIV / 2.0;
        os_offset = vco_period * ((CLKOS_CPHASE - CLKOP_CPHASE) * 8 + (CLKOS_FPHASE - CLKOP_FPHASE)) / 8.0;
        if (os_offset < 0)
            os_offset = os_offset + 2.0 * os_half;
        @(posedge CLKI);
        fork
            if (op_half >= EDGE_HALF_PS)
                forever begin
                    CLKOP = 1'b1;
                    #(op_half);
                    CLKOP = 1'b0;
                    #(op_half);
                end
            if (os_half >= EDGE_HALF_PS) begin
                #(os_offset);
                forever begin
                    CLKOS = 1'b1;
                    #(os_half);
                    CLKOS = 1'b0;
                    #(os_half);
                end
            end
            begin
                #(20 * input_period);
                LOCK = 1'b1;
            end
        join
    end

endmodule

// A divider named in the bench plan makes its own word clock, because its
// edge clock is not simulated. Any other divider halves its input.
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
