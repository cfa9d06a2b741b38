// Requantizer of 20-bit partial sums to 8-bit beamlets, rounded half away from zero and saturated.
`default_nettype none

module requant (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  shift,                   // with in_valid, 0 to 18
    input  wire [20:0] half,                    // 2^(shift - 1), zero for a shift of zero
    input  wire [20:0] half_less,               // half less one, zero for a shift of zero

    input  wire        in_valid,
    input  wire [8:0]  in_index,
    input  wire [19:0] in_i,
    input  wire [19:0] in_q,

    output reg         out_valid,
    output reg  [8:0]  out_index,
    output reg  [7:0]  out_i,
    output reg  [7:0]  out_q
);

    // ROUNDING OFFSET
    // 2^(s-1) less one for negative values. The shift changes from sum to
    // sum, so the caller forms both offsets ahead and only a select stands
    // before the add.
    function [20:0] rounded;
        input [19:0] value;
        begin
            rounded = {value[19], value} + (value[19] ? half_less : half);
        end
    endfunction

    function [7:0] saturated;
        input [20:0] value;
        begin
            if (!value[20] && value[19:7] != 13'd0)
                saturated = 8'd127;
            else if (value[20] && (value[19:7] != 13'h1FFF || value[6:0] == 7'd0))
                saturated = 8'h81;
            else
                saturated = value[7:0];
        end
    endfunction

    reg        valid_1, valid_2;
    reg [8:0]  index_1, index_2;
    reg [4:0]  shift_1;
    reg [20:0] offset_i_1, offset_q_1;
    reg [20:0] shifted_i_2, shifted_q_2;

    always @(posedge clk) begin
        valid_1 <= !rst && in_valid;
        valid_2 <= !rst && valid_1;
        out_valid <= !rst && valid_2;

        index_1 <= in_index;
        index_2 <= index_1;
        out_index <= index_2;

        shift_1    <= shift;
        offset_i_1 <= rounded(in_i);
        offset_q_1 <= rounded(in_q);

        shifted_i_2 <= $signed(offset_i_1) >>> shift_1;
        shifted_q_2 <= $signed(offset_q_1) >>> shift_1;

        out_i <= saturated(shifted_i_2);
        out_q <= saturated(shifted_q_2);
    end

endmodule

`default_nettype wire
