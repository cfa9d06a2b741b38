// Simple dual-port block RAM on DP16KD with the output register in use.
`default_nettype none

module ebr_ram #(
    parameter WIDTH   = 16,
    parameter DEPTH   = 2048,           // up to 16,384 words
    parameter ENABLES = 1               // 4 gives each 9-bit lane of one 36-bit tile its own write enable
) (
    input  wire                     wr_clk,
    input  wire [ENABLES-1:0]       wr_en,
    input  wire [$clog2(DEPTH)-1:0] wr_address,
    input  wire [WIDTH-1:0]         wr_data,

    input  wire                     rd_clk,
    input  wire                     rd_en,
    input  wire [$clog2(DEPTH)-1:0] rd_address,
    output wire [WIDTH-1:0]         rd_data         // two rd_clk edges after rd_address
);

    // TILE SHAPE
    // The narrowest tile that holds DEPTH words. A 36-bit tile is the
    // pseudo dual-port mode, with the write data on DIA and DIB and the read
    // data on DOA and DOB.
    localparam ADDRESS_BITS = $clog2(DEPTH);
    localparam TILE_WIDTH   = DEPTH <= 512 && WIDTH > 18 ? 36 :
                              DEPTH <= 1024 ? 18 :
                              DEPTH <= 2048 ? 9 :
                              DEPTH <= 4096 ? 4 :
                              DEPTH <= 8192 ? 2 : 1;
    localparam TILE_BITS    = TILE_WIDTH == 36 ? 9 :
                              TILE_WIDTH == 18 ? 10 :
                              TILE_WIDTH == 9  ? 11 :
                              TILE_WIDTH == 4  ? 12 :
                              TILE_WIDTH == 2  ? 13 : 14;
    localparam TILES        = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
    localparam PADDED       = TILES * TILE_WIDTH;

    // In the 18 and 36-bit modes the low write address bits are byte
    // enables, all set unless each lane has its own write enable.
    localparam [13:0] BYTE_ENABLES = TILE_WIDTH == 36 ? 14'h000F :
                                     TILE_WIDTH == 18 ? 14'h0003 : 14'h0000;

    // A deeper memory would need cascaded tiles, and lane enables are built
    // for a single 36-bit tile only, so elaboration stops on a missing
    // module instead.
    generate
        if (DEPTH > 16384) begin : g_depth_check
            ebr_ram_depth_above_16384 unsupported ();
        end
        if (ENABLES != 1 && !(ENABLES == 4 && TILE_WIDTH == 36 && TILES == 1)) begin : g_enable_check
            ebr_ram_lane_enables_need_one_36_bit_tile unsupported ();
        end
    endgenerate

    // ADDRESS PINS
    wire [13:0] wr_word;
    wire [13:0] rd_word;

    generate
        if (ADDRESS_BITS < 14) begin : g_narrow_address
            assign wr_word = {{(14 - ADDRESS_BITS){1'b0}}, wr_address};
            assign rd_word = {{(14 - ADDRESS_BITS){1'b0}}, rd_address};
        end else begin : g_full_address
            assign wr_word = wr_address;
            assign rd_word = rd_address;
        end
    endgenerate

    wire [13:0] lane_enables;
    wire        wr_any;

    generate
        if (ENABLES == 4) begin : g_lane_enables
            assign lane_enables = {10'd0, wr_en};
        end else begin : g_word_enable
            assign lane_enables = BYTE_ENABLES;
        end
    endgenerate

    assign wr_any = |wr_en;

    wire [13:0] wr_pins = (wr_word << (14 - TILE_BITS)) | lane_enables;
    wire [13:0] rd_pins = rd_word << (14 - TILE_BITS);

    // DATA
    wire [PADDED-1:0] wr_padded;
    wire [PADDED-1:0] rd_padded;

    generate
        if (PADDED > WIDTH) begin : g_pad
            assign wr_padded = {{(PADDED - WIDTH){1'b0}}, wr_data};
        end else begin : g_exact
            assign wr_padded = wr_data;
        end
    endgenerate

    /* verilator lint_off UNUSEDSIGNAL */
    // Pad bits of the last tile are read back and dropped.
    wire [PADDED-1:0] rd_all = rd_padded;
    /* verilator lint_on UNUSEDSIGNAL */
    assign rd_data = rd_all[WIDTH-1:0];

    // TILES
    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : g_tile
            wire [35:0] tile_in;
            wire [17:0] out_a, out_b;

            /* verilator lint_off UNUSEDSIGNAL */
            // Narrow modes leave the port A outputs and the upper port B pins idle.
            wire [35:0] tile_out;
            /* verilator lint_on UNUSEDSIGNAL */

            if (TILE_WIDTH == 36) begin : g_wide
                assign tile_in  = wr_padded[36*tile +: 36];
                assign tile_out = {out_b, out_a};
            end else begin : g_narrow
                assign tile_in  = {{(36 - TILE_WIDTH){1'b0}}, wr_padded[TILE_WIDTH*tile +: TILE_WIDTH]};
                assign tile_out = {out_a, out_b};
            end

            assign rd_padded[TILE_WIDTH*tile +: TILE_WIDTH] = tile_out[TILE_WIDTH-1:0];

            // Port B carries the upper write half in the 36-bit mode
            wire [17:0] in_b = tile_in[35:18];

            // The output register loads on every read clock, which keeps
            // the last read word, so OCE stays high. Both REGMODEs are set
            // in the 36-bit mode, where port A's half of the output also
            // follows the read clock.
            DP16KD #(
                .DATA_WIDTH_A        (TILE_WIDTH),
                .DATA_WIDTH_B        (TILE_WIDTH),
                .REGMODE_A           (TILE_WIDTH == 36 ? "OUTREG" : "NOREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .GSR                 ("DISABLED")
            ) block (
                .CLKA  (wr_clk),
                .CEA   (wr_any),
                .WEA   (1'b1),
                .OCEA  (1'b1),
                .RSTA  (1'b0),
                .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (wr_pins[13]), .ADA12 (wr_pins[12]), .ADA11 (wr_pins[11]), .ADA10 (wr_pins[10]),
                .ADA9  (wr_pins[9]),  .ADA8  (wr_pins[8]),  .ADA7  (wr_pins[7]),  .ADA6  (wr_pins[6]),
                .ADA5  (wr_pins[5]),  .ADA4  (wr_pins[4]),  .ADA3  (wr_pins[3]),  .ADA2  (wr_pins[2]),
                .ADA1  (wr_pins[1]),  .ADA0  (wr_pins[0]),
                .DIA17 (tile_in[17]), .DIA16 (tile_in[16]), .DIA15 (tile_in[15]), .DIA14 (tile_in[14]),
                .DIA13 (tile_in[13]), .DIA12 (tile_in[12]), .DIA11 (tile_in[11]), .DIA10 (tile_in[10]),
                .DIA9  (tile_in[9]),  .DIA8  (tile_in[8]),  .DIA7  (tile_in[7]),  .DIA6  (tile_in[6]),
                .DIA5  (tile_in[5]),  .DIA4  (tile_in[4]),  .DIA3  (tile_in[3]),  .DIA2  (tile_in[2]),
                .DIA1  (tile_in[1]),  .DIA0  (tile_in[0]),
                .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]),
                .DOA13 (out_a[13]), .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]),
                .DOA9  (out_a[9]),  .DOA8  (out_a[8]),  .DOA7  (out_a[7]),  .DOA6  (out_a[6]),
                .DOA5  (out_a[5]),  .DOA4  (out_a[4]),  .DOA3  (out_a[3]),  .DOA2  (out_a[2]),
                .DOA1  (out_a[1]),  .DOA0  (out_a[0]),

                .CLKB  (rd_clk),
                .CEB   (rd_en),
                .WEB   (1'b0),
                .OCEB  (1'b1),
                .RSTB  (1'b0),
                .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (rd_pins[13]), .ADB12 (rd_pins[12]), .ADB11 (rd_pins[11]), .ADB10 (rd_pins[10]),
                .ADB9  (rd_pins[9]),  .ADB8  (rd_pins[8]),  .ADB7  (rd_pins[7]),  .ADB6  (rd_pins[6]),
                .ADB5  (rd_pins[5]),  .ADB4  (rd_pins[4]),  .ADB3  (rd_pins[3]),  .ADB2  (rd_pins[2]),
                .ADB1  (rd_pins[1]),  .ADB0  (rd_pins[0]),
                .DIB17 (in_b[17]), .DIB16 (in_b[16]), .DIB15 (in_b[15]), .DIB14 (in_b[14]),
                .DIB13 (in_b[13]), .DIB12 (in_b[12]), .DIB11 (in_b[11]), .DIB10 (in_b[10]),
                .DIB9  (in_b[9]),  .DIB8  (in_b[8]),  .DIB7  (in_b[7]),  .DIB6  (in_b[6]),
                .DIB5  (in_b[5]),  .DIB4  (in_b[4]),  .DIB3  (in_b[3]),  .DIB2  (in_b[2]),
                .DIB1  (in_b[1]),  .DIB0  (in_b[0]),
                .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]),
                .DOB13 (out_b[13]), .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]),
                .DOB9  (out_b[9]),  .DOB8  (out_b[8]),  .DOB7  (out_b[7]),  .DOB6  (out_b[6]),
                .DOB5  (out_b[5]),  .DOB4  (out_b[4]),  .DOB3  (out_b[3]),  .DOB2  (out_b[2]),
                .DOB1  (out_b[1]),  .DOB0  (out_b[0])
            );
        end
    endgenerate

endmodule

`default_nettype wire
