// Dual-clock FIFO with Gray-coded pointers and a registered first-word-fall-through output.
`default_nettype none

module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 16                // power of two, at least 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_flush,
    input  wire             rd_en,
    output reg              rd_valid,
    output reg  [WIDTH-1:0] rd_data
);

    localparam ADDR = $clog2(DEPTH);

    // Neither pointer is ever reset, so either side can be reset alone. The
    // read side empties the FIFO during its reset or a flush by stepping its
    // pointer up to the write pointer one entry a cycle, which keeps every
    // Gray pointer changing by one bit at a time.
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg [ADDR-1:0] wr_address;
    reg [ADDR:0]   wr_gray;
    reg [ADDR:0]   wr_binary_ahead;     // pointer plus one
    reg [ADDR:0]   wr_gray_ahead;
    reg [ADDR-1:0] rd_address;
    reg [ADDR:0]   rd_gray;
    reg [ADDR:0]   rd_binary_ahead;
    reg [ADDR:0]   rd_gray_ahead;

    (* async_reg = "true" *) reg [ADDR:0] wr_gray_sync0;
    (* async_reg = "true" *) reg [ADDR:0] wr_gray_sync1;
    (* async_reg = "true" *) reg [ADDR:0] rd_gray_sync0;
    (* async_reg = "true" *) reg [ADDR:0] rd_gray_sync1;

    reg full;
    reg empty;

    // Each side takes its reset through a flop of its own, because the
    // released reset of a domain otherwise reaches the flags from across the
    // device within one cycle. A side then enters and leaves reset one cycle
    // after the logic around it, while it refuses writes or drains.
    reg wr_reset;
    reg rd_reset;

    // POWER-UP VALUES
    initial begin
        wr_address      = {ADDR{1'b0}};
        wr_gray         = {(ADDR+1){1'b0}};
        wr_binary_ahead = {{ADDR{1'b0}}, 1'b1};
        wr_gray_ahead   = {{ADDR{1'b0}}, 1'b1};
        rd_address      = {ADDR{1'b0}};
        rd_gray         = {(ADDR+1){1'b0}};
        rd_binary_ahead = {{ADDR{1'b0}}, 1'b1};
        rd_gray_ahead   = {{ADDR{1'b0}}, 1'b1};
        wr_gray_sync0 = {(ADDR+1){1'b0}};
        wr_gray_sync1 = {(ADDR+1){1'b0}};
        rd_gray_sync0 = {(ADDR+1){1'b0}};
        rd_gray_sync1 = {(ADDR+1){1'b0}};
        full          = 1'b0;
        empty         = 1'b1;
        wr_reset      = 1'b1;
        rd_reset      = 1'b1;
        rd_valid      = 1'b0;
        rd_data       = {WIDTH{1'b0}};
    end

    // WRITE SIDE
    // Full and empty are registered from the own pointer as it will be after
    // the clock edge, and each side keeps its next pointer ready, which
    // keeps the increment and the compare off the write and read paths. The
    // far pointer is then a cycle old, so either flag may stay set a cycle
    // longer but never clears early.
    wire [ADDR:0] wr_binary_later = wr_binary_ahead + 1'b1;
    wire          write = wr_en && wr_ready;
    wire [ADDR:0] wr_gray_after = write ? wr_gray_ahead : wr_gray;

    assign wr_ready = !wr_reset && !full;

    (* keep *)
    always @(posedge wr_clk)
        wr_reset <= wr_rst;

    always @(posedge wr_clk) begin
        rd_gray_sync0 <= rd_gray;
        rd_gray_sync1 <= rd_gray_sync0;
        full          <= wr_gray_after == {~rd_gray_sync1[ADDR:ADDR-1], rd_gray_sync1[ADDR-2:0]};

        if (write) begin
            wr_address      <= wr_binary_ahead[ADDR-1:0];
            wr_gray         <= wr_gray_ahead;
            wr_binary_ahead <= wr_binary_later;
            wr_gray_ahead   <= wr_binary_later ^ (wr_binary_later >> 1);
        end
    end

    always @(posedge wr_clk)
        if (write)
            memory[wr_address] <= wr_data;

    // READ SIDE
    wire [ADDR:0] rd_binary_later = rd_binary_ahead + 1'b1;
    wire          drain = rd_reset || rd_flush;

    (* keep *)
    always @(posedge rd_clk)
        rd_reset <= rd_rst;

    wire          fetch = !empty && (drain || !rd_valid || rd_en);
    wire [ADDR:0] rd_gray_after = fetch ? rd_gray_ahead : rd_gray;

    always @(posedge rd_clk) begin
        wr_gray_sync0 <= wr_gray;
        wr_gray_sync1 <= wr_gray_sync0;
        empty         <= rd_gray_after == wr_gray_sync1;

        if (fetch) begin
            rd_address      <= rd_binary_ahead[ADDR-1:0];
            rd_gray         <= rd_gray_ahead;
            rd_binary_ahead <= rd_binary_later;
            rd_gray_ahead   <= rd_binary_later ^ (rd_binary_later >> 1);
            rd_data         <= memory[rd_address];
        end

        if (drain)
            rd_valid <= 1'b0;
        else if (fetch)
            rd_valid <= 1'b1;
        else if (rd_en)
            rd_valid <= 1'b0;
    end

endmodule
