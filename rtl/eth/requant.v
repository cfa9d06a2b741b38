// Requantizer of 20-bit partial sums on the fine scale to 8-bit beamlets, rounded half away from zero and saturated.
`default_nettype none

module requant (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  shift,                   // REQUANT_SHIFT

    input  wire        in_valid,
    input  wire [8:0]  in_index,
    input  wire [19:0] in_i,
    input  wire [19:0] in_q,
    input  wire [3:0]  in_exponent,
    input  wire [7:0]  in_mantissa,             // 128 to 255

    output reg         out_valid,
    output reg  [8:0]  out_index,
    output reg  [7:0]  out_i,
    output reg  [7:0]  out_q
);

    // The product is exact in 28 bits and every drop of 28 bits or more
    // gives zero, so the drop REQUANT_SHIFT + e + 7 is held at 28. The
    // registers keep it less 7, 0 to 21.
    localparam [4:0] DROP_LIMIT = 5'd21;

    function [7:0] saturated;
        input [21:0] value;
        begin
            if (!value[21] && value[20:7] != 14'd0)
                saturated = 8'd127;
            else if (value[21] && (value[20:7] != 14'h3FFF || value[6:0] == 7'd0))
                saturated = 8'h81;
            else
                saturated = value[7:0];
        end
    endfunction

    reg [6:1]  valid;
    reg [8:0]  index_1, index_2, index_3, index_4, index_5, index_6;

    always @(posedge clk) begin
        valid     <= {valid[5:1], in_valid} & {6{!rst}};
        out_valid <= !rst && valid[6];

        index_1   <= in_index;
        index_2   <= index_1;
        index_3   <= index_2;
        index_4   <= index_3;
        index_5   <= index_4;
        index_6   <= index_5;
        out_index <= index_6;
    end

    // OPERANDS AND DROP
    reg [19:0] sum_i_1, sum_q_1;
    reg [7:0]  mantissa_1;
    reg [4:0]  drop_1, drop_2, drop_3, drop_4;

    wire [4:0] drop_sum = {1'b0, shift} + {1'b0, in_exponent};

    always @(posedge clk) begin
        sum_i_1    <= in_i;
        sum_q_1    <= in_q;
        mantissa_1 <= in_mantissa;
        drop_1     <= drop_sum > DROP_LIMIT ? DROP_LIMIT : drop_sum;
        drop_2     <= drop_1;
        drop_3     <= drop_2;
        drop_4     <= drop_3;
    end

    // PRODUCT
    // The upper 18 bits of each sum go through one MULT18X18D with nothing
    // else in the stage, because a fabric register into the multiplier
    // already uses most of the core period on grade 7. The two low bits
    // times U are formed beside it and added in the next stage.
    reg signed [25:0] high_i_2, high_q_2;
    reg        [9:0]  low_i_2, low_q_2;

    function [9:0] low_product;
        input [1:0] bits;
        input [7:0] mantissa;
        begin
            low_product = (bits[0] ? {2'd0, mantissa} : 10'd0) + (bits[1] ? {1'b0, mantissa, 1'b0} : 10'd0);
        end
    endfunction

    always @(posedge clk) begin
        high_i_2 <= $signed(sum_i_1[19:2]) * $signed({1'b0, mantissa_1});
        high_q_2 <= $signed(sum_q_1[19:2]) * $signed({1'b0, mantissa_1});
        low_i_2  <= low_product(sum_i_1[1:0], mantissa_1);
        low_q_2  <= low_product(sum_q_1[1:0], mantissa_1);
    end

    reg [27:0] product_i_3, product_q_3;

    always @(posedge clk) begin
        product_i_3 <= {high_i_2, 2'b00} + {18'd0, low_i_2};
        product_q_3 <= {high_q_2, 2'b00} + {18'd0, low_q_2};
    end

    // ROUNDING OFFSETS
    // 2^(s - 1), and the same less one for negative values, decoded from
    // the drop a cycle ahead of the add, so only a select stands before it.
    reg [27:0] half_3, half_less_3;
    integer    position;

    always @(posedge clk)
        for (position = 0; position < 28; position = position + 1) begin
            half_3[position]      <= position[4:0] == drop_2 + 5'd6;
            half_less_3[position] <= position[4:0] < drop_2 + 5'd6;
        end

    // The seven bits below the shifter only carry into the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [28:0] rounded_i_4, rounded_q_4;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        rounded_i_4 <= {product_i_3[27], product_i_3} + {1'b0, product_i_3[27] ? half_less_3 : half_3};
        rounded_q_4 <= {product_q_3[27], product_q_3} + {1'b0, product_q_3[27] ? half_less_3 : half_3};
    end

    // SHIFTER
    // Seven bits always go. The rest of the drop is taken in steps of 8 and
    // then of 1, two and three mux levels.
    reg [21:0] coarse_i_5, coarse_q_5;
    reg [2:0]  fine_5;
    reg [21:0] shifted_i_6, shifted_q_6;

    always @(posedge clk) begin
        coarse_i_5  <= $signed(rounded_i_4[28:7]) >>> {drop_4[4:3], 3'd0};
        coarse_q_5  <= $signed(rounded_q_4[28:7]) >>> {drop_4[4:3], 3'd0};
        fine_5      <= drop_4[2:0];

        shifted_i_6 <= $signed(coarse_i_5) >>> fine_5;
        shifted_q_6 <= $signed(coarse_q_5) >>> fine_5;

        out_i       <= saturated(shifted_i_6);
        out_q       <= saturated(shifted_q_6);
    end

endmodule

`default_nettype wire
