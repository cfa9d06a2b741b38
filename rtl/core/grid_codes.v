// Fine-scale codes of both weight banks, with the host write verdict and the shared read port.
`default_nettype none

module grid_codes (
    input  wire       clk,
    input  wire       rst,                  // the memory keeps its contents

    input  wire       active_bank,
    input  wire       weights_armed,
    input  wire       grid_hold,
    input  wire       grid_hold_rise,

    // HOST REQUESTS
    input  wire       code_req,
    input  wire       code_write,
    input  wire       code_field,           // 0 exponent, 1 mantissa
    input  wire       code_both,            // slot address, both polarizations
    input  wire       code_pol,
    input  wire       code_active,          // read the active bank
    input  wire [7:0] code_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0] code_wdata,           // bit 7 of a legal mantissa is always set
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire       code_range_ok,
    output reg        code_done,
    output reg  [3:0] code_status,
    output reg  [7:0] code_rdata,

    // REQUANTIZER
    input  wire       requant_rd_en,
    input  wire       requant_rd_bank,
    input  wire [7:0] requant_rd_slot,
    input  wire       requant_rd_pol,
    output reg  [3:0] requant_exponent,
    output reg  [7:0] requant_mantissa     // 128 to 255
);

    localparam [3:0] STATUS_OK    = 4'd0;
    localparam [3:0] STATUS_ARMED = 4'd5;
    localparam [3:0] STATUS_RANGE = 4'd8;
    localparam [3:0] STATUS_HELD  = 4'd11;

    // POWER-UP VALUES
    initial begin
        code_status      = STATUS_OK;
        code_rdata       = 8'd0;
        requant_exponent = 4'd0;
        requant_mantissa = 8'd128;
    end

    // VERDICT
    // The hold term of this cycle counts as well, so a write in the cycle of
    // a swap, a late refusal or the first idle decision is refused.
    wire [3:0] verdict = weights_armed ? STATUS_ARMED :
                         grid_hold || grid_hold_rise ? STATUS_HELD :
                         !code_range_ok ? STATUS_RANGE : STATUS_OK;
    wire       accept  = !rst && code_req && code_write && verdict == STATUS_OK;

    // WRITE PORT
    // An accepted write is registered and lands on the edge after its
    // verdict cycle, the edge on which core_regs launches the answer, and a
    // core reset in that cycle stops both. The memory holds U - 128, so the
    // configuration zeros read as e = 0 and U = 128.
    reg       write_exponent;
    reg       write_mantissa;
    reg       write_x;
    reg       write_y;
    reg [8:0] write_address;
    reg [6:0] write_data;

    initial begin
        write_exponent = 1'b0;
        write_mantissa = 1'b0;
    end

    always @(posedge clk) begin
        write_exponent <= accept && !code_field;
        write_mantissa <= accept && code_field;
        write_x        <= code_both || !code_pol;
        write_y        <= code_both || code_pol;
        write_address  <= {!active_bank, code_slot};
        write_data     <= code_wdata[6:0];
    end

    wire write_enable = !rst && (write_exponent || write_mantissa);

    // HOST READ
    // A read takes the first cycle in which the requantizer leaves the read
    // port free. Its bank is chosen in that cycle.
    reg       read_pending;
    reg       read_field;
    reg       read_active;
    reg       read_pol;
    reg [7:0] read_slot;

    wire host_read = read_pending && !requant_rd_en;

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else if (code_req && !code_write)
            read_pending <= 1'b1;
        else if (host_read)
            read_pending <= 1'b0;

        if (code_req) begin
            read_field  <= code_field;
            read_active <= code_active;
            read_pol    <= code_pol && !code_both;
            read_slot   <= code_slot;
        end
    end

    wire       host_bank    = read_active ? active_bank : !active_bank;
    wire [8:0] read_address = requant_rd_en ? {requant_rd_bank, requant_rd_slot} : {host_bank, read_slot};
    wire       port_pol     = requant_rd_en ? requant_rd_pol : read_pol;

    // MEMORY
    // One 36-bit tile holds both fields of both polarizations, each in a
    // 9-bit lane with its own write enable, so a write of one field leaves
    // the other three as they were.
    wire [3:0]  lanes = {write_mantissa && write_y, write_exponent && write_y,
                         write_mantissa && write_x, write_exponent && write_x};

    /* verilator lint_off UNUSEDSIGNAL */
    // The pad bits of each lane are read back and dropped.
    wire [35:0] code_word;
    /* verilator lint_on UNUSEDSIGNAL */

    ebr_ram #(
        .WIDTH   (36),
        .DEPTH   (512),
        .ENABLES (4)
    ) code_memory (
        .wr_clk     (clk),
        .wr_en      (lanes & {4{write_enable}}),
        .wr_address (write_address),
        .wr_data    ({2'd0, write_data, 5'd0, write_data[3:0], 2'd0, write_data, 5'd0, write_data[3:0]}),
        .rd_clk     (clk),
        .rd_en      (1'b1),
        .rd_address (read_address),
        .rd_data    (code_word)
    );

    wire [3:0] exponent_x = code_word[3:0];
    wire [6:0] mantissa_x = code_word[15:9];
    wire [3:0] exponent_y = code_word[21:18];
    wire [6:0] mantissa_y = code_word[33:27];

    // READ PIPELINE
    reg pol_1, pol_2;
    reg read_1, read_2;

    initial begin
        pol_1 = 1'b0;
        pol_2 = 1'b0;
    end

    always @(posedge clk) begin
        pol_1  <= port_pol;
        pol_2  <= pol_1;
        read_1 <= !rst && host_read;
        read_2 <= !rst && read_1;
    end

    wire [3:0] exponent = pol_2 ? exponent_y : exponent_x;
    wire [7:0] mantissa = {1'b1, pol_2 ? mantissa_y : mantissa_x};

    always @(posedge clk) begin
        requant_exponent <= exponent;
        requant_mantissa <= mantissa;
    end

    // ANSWER
    always @(posedge clk) begin
        code_done <= !rst && ((code_req && code_write) || read_2);
        if (code_req && code_write) begin
            code_status <= verdict;
            code_rdata  <= 8'd0;
        end else if (read_2) begin
            code_status <= STATUS_OK;
            code_rdata  <= read_field ? mantissa : {4'd0, exponent};
        end
    end

endmodule

`default_nettype wire
