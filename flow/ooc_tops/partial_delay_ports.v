// Out-of-context top of partial_delay with a register on every port.
`default_nettype none

module partial_delay_ports (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,
    input  wire        partial_valid,
    input  wire [8:0]  partial_index,
    input  wire [17:0] partial_i,
    input  wire [17:0] partial_q,
    input  wire        rd_en,
    input  wire [4:0]  rd_delay,
    input  wire [8:0]  rd_index,
    output reg  [17:0] rd_i,
    output reg  [17:0] rd_q
);

    // INPUT REGISTERS
    reg        rst_1, tick_1, partial_valid_1, rd_en_1;
    reg [8:0]  partial_index_1, rd_index_1;
    reg [17:0] partial_i_1, partial_q_1;
    reg [4:0]  rd_delay_1;

    always @(posedge clk) begin
        rst_1           <= rst;
        tick_1          <= tick;
        partial_valid_1 <= partial_valid;
        partial_index_1 <= partial_index;
        partial_i_1     <= partial_i;
        partial_q_1     <= partial_q;
        rd_en_1         <= rd_en;
        rd_delay_1      <= rd_delay;
        rd_index_1      <= rd_index;
    end

    // UNIT
    wire [17:0] unit_i, unit_q;

    partial_delay unit (
        .clk           (clk),
        .rst           (rst_1),
        .tick          (tick_1),
        .partial_valid (partial_valid_1),
        .partial_index (partial_index_1),
        .partial_i     (partial_i_1),
        .partial_q     (partial_q_1),
        .rd_en         (rd_en_1),
        .rd_delay      (rd_delay_1),
        .rd_index      (rd_index_1),
        .rd_i          (unit_i),
        .rd_q          (unit_q)
    );

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        rd_i <= unit_i;
        rd_q <= unit_q;
    end

endmodule

`default_nettype wire
