// Local partial delay buffer: the last 17 blocks of local partials.
`default_nettype none

module partial_delay (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,

    input  wire        partial_valid,
    input  wire [8:0]  partial_index,
    input  wire [17:0] partial_i,
    input  wire [17:0] partial_q,

    input  wire        rd_en,
    input  wire [4:0]  rd_delay,        // blocks behind the block being written
    input  wire [8:0]  rd_index,
    output reg  [17:0] rd_i,
    output reg  [17:0] rd_q
);

    // MEMORY LAYOUT
    // Each 9-bit slice of the 36-bit word lives in four 2,048 x 9 memories
    // laid out without an address adder. Memory 0 holds indices 0 to 255 of
    // slots 0 to 7, memory 1 the same of slots 8 to 15, memory 2 indices 256
    // to 383 of slots 0 to 15, and memory 3 slot 16 whole. We use 16 memories
    // rather than the 13 that 512 x 36 would need, which would put an address
    // adder ahead of the memories and a 13-way select behind them.
    localparam SLICES = 4;

    function [3:0] memory_select;
        input [4:3] slot;
        input       high_index;     // index 256 to 383
        begin
            memory_select[0] = !slot[4] && !slot[3] && !high_index;
            memory_select[1] = !slot[4] &&  slot[3] && !high_index;
            memory_select[2] = !slot[4] && high_index;
            memory_select[3] =  slot[4];
        end
    endfunction

    // WRITE SLOT
    // The slot counts ticks down modulo 17, so the block written d ticks ago
    // sits in slot (write_slot + d) mod 17. It need not equal T mod 17.
    // slot_minus_1, slot_minus_17 and slot_minus_18 are write_slot less 1,
    // 17 and 18 in two's complement, ready for the read adders.
    reg [4:0] write_slot;
    reg [4:0] slot_minus_1;
    reg [5:0] slot_minus_17;
    reg [5:0] slot_minus_18;

    wire [4:0] next_slot = write_slot == 5'd0 ? 5'd16 : write_slot - 5'd1;

    always @(posedge clk) begin
        if (rst) begin
            write_slot    <= 5'd0;
            slot_minus_1  <= 5'h1F;
            slot_minus_17 <= 6'h2F;
            slot_minus_18 <= 6'h2E;
        end else if (tick) begin
            write_slot    <= next_slot;
            slot_minus_1  <= next_slot - 5'd1;
            slot_minus_17 <= {1'b0, next_slot} - 6'd17;
            slot_minus_18 <= {1'b0, next_slot} - 6'd18;
        end
    end

    // WRITE SIDE
    // A partial in the tick cycle goes to the new slot, because the slot
    // register moves on the same edge as the write stage.
    reg        write_valid;
    reg [8:0]  write_index;
    reg [35:0] write_data;

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= partial_valid && partial_index < 9'd384;
        write_index <= partial_index;
        write_data  <= {partial_i, partial_q};
    end

    wire [3:0]  write_select = write_valid ? memory_select(write_slot[4:3], write_index[8]) : 4'd0;
    wire [10:0] write_row_low  = {write_slot[2:0], write_index[7:0]};
    wire [10:0] write_row_high = {write_slot[3:0], write_index[6:0]};
    wire [10:0] write_row_last = {2'b00, write_index};

    // READ SLOT
    // slot = (write_slot + rd_delay - tick) mod 17, so a read in the tick
    // cycle already counts from the new block. The slots with and without
    // the tick are both formed from registers, and the tick only selects
    // between them ahead of the address. The tick comes from across the
    // device, and on its carry input it missed the core clock on grade 7.
    wire [4:0] held_sum      = write_slot + rd_delay;
    wire [5:0] held_wrapped  = slot_minus_17 + {1'b0, rd_delay};
    wire [4:0] held_slot     = held_wrapped[5] ? held_sum : held_wrapped[4:0];

    wire [4:0] moved_sum     = slot_minus_1 + rd_delay;
    wire [5:0] moved_wrapped = slot_minus_18 + {1'b0, rd_delay};
    wire [4:0] moved_slot    = moved_wrapped[5] ? moved_sum : moved_wrapped[4:0];

    wire [4:0] read_slot     = tick ? moved_slot : held_slot;

    wire [3:0]  read_select    = memory_select(read_slot[4:3], rd_index[8]);
    wire [10:0] read_row_low   = {read_slot[2:0], rd_index[7:0]};
    wire [10:0] read_row_high  = {read_slot[3:0], rd_index[6:0]};
    wire [10:0] read_row_last  = {2'b00, rd_index};

    // MEMORIES
    // Every memory reads on rd_en, and its output register keeps the word
    // until the next read. The select of the read follows the word through
    // the two register stages of the block RAM, and rd_i and rd_q are an
    // AND-OR of the four memories behind the output registers. A read never
    // meets the write slot, so no collision bypass is built.
    wire [8:0] slice_data [0:4*SLICES-1];

    genvar m;
    generate
        for (m = 0; m < 4*SLICES; m = m + 1) begin : g_memory
            localparam PART = m % 4;

            wire [10:0] write_row = PART == 0 || PART == 1 ? write_row_low :
                                    PART == 2 ? write_row_high : write_row_last;
            wire [10:0] read_row  = PART == 0 || PART == 1 ? read_row_low :
                                    PART == 2 ? read_row_high : read_row_last;

            ebr_ram #(
                .WIDTH (9),
                .DEPTH (2048)
            ) words (
                .wr_clk     (clk),
                .wr_en      (write_select[PART]),
                .wr_address (write_row),
                .wr_data    (write_data[9*(m/4)+8:9*(m/4)]),
                .rd_clk     (clk),
                .rd_en      (rd_en),
                .rd_address (read_row),
                .rd_data    (slice_data[m])
            );
        end
    endgenerate

    // OUTPUT
    reg [3:0] latch_select;                 // select of the word in the array output
    reg [3:0] output_select;                // select of the word in the output registers
    reg       read_pending;

    always @(posedge clk) begin
        if (rd_en)
            latch_select <= read_select;

        if (rst) begin
            read_pending  <= 1'b0;
            output_select <= 4'd0;
        end else begin
            read_pending <= rd_en;
            if (read_pending)
                output_select <= latch_select;
        end
    end

    wire [35:0] selected;

    genvar k;
    generate
        for (k = 0; k < SLICES; k = k + 1) begin : g_slice
            assign selected[9*k+8:9*k] = (slice_data[4*k]   & {9{output_select[0]}}) |
                                         (slice_data[4*k+1] & {9{output_select[1]}}) |
                                         (slice_data[4*k+2] & {9{output_select[2]}}) |
                                         (slice_data[4*k+3] & {9{output_select[3]}});
        end
    endgenerate

    always @(*) begin
        rd_i = selected[35:18];
        rd_q = selected[17:0];
    end

endmodule

`default_nettype wire
