// Configuration flash access over SPI through USRMCLK, with the page buffer and the reboot pulse.
`default_nettype none

module flash_ctrl #(
    parameter REBOOT_DELAY  = 25000,        // ctrl cycles from an accepted reboot to reboot_n low
    parameter REBOOT_LENGTH = 25000,        // ctrl cycles of reboot_n low
    parameter POLL_LIMIT    = 4000000       // status polls, about 12 s, before a flash error
) (
    input  wire        clk,
    input  wire        rst,

    // REGISTERS
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [2:0]  reg_select,
    input  wire [5:0]  reg_page_word,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg  [3:0]  reg_status,
    output reg  [31:0] reg_rdata,

    // PINS
    output reg         reboot_n,
    output reg         flash_cs_n,
    output reg         flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n,
    output wire        flash_sck            // the clock sent through USRMCLK, for simulation models
);

    localparam [3:0] STATUS_OK    = 4'd0;
    localparam [3:0] STATUS_BUSY  = 4'd7;
    localparam [3:0] STATUS_RANGE = 4'd8;

    localparam [2:0] F_ADDRESS = 3'd0;
    localparam [2:0] F_COMMAND = 3'd1;
    localparam [2:0] F_STATUS  = 3'd2;
    localparam [2:0] F_REBOOT  = 3'd3;

    localparam [31:0] REBOOT_MAGIC = 32'h52454254;

    localparam [7:0] SPI_READ         = 8'h03;
    localparam [7:0] SPI_PROGRAM      = 8'h02;
    localparam [7:0] SPI_ERASE        = 8'hD8;
    localparam [7:0] SPI_READ_ID      = 8'h9F;
    localparam [7:0] SPI_WRITE_ENABLE = 8'h06;
    localparam [7:0] SPI_READ_STATUS  = 8'h05;

    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // POWER-UP VALUES
    // Outputs that are only qualified by a valid or strobe still start
    // defined, so no unknown leaves the unit after configuration.
    initial begin
        reg_status = 4'd0;
        reg_rdata  = 32'd0;
    end

    // SPI CLOCK PIN
    reg sck;

    assign flash_sck = sck;

    USRMCLK clock_pin (
        .USRMCLKI  (sck),
        .USRMCLKTS (1'b0)
    );

    // PAGE BUFFER
    // One port, shared: the SPI engine owns it while a command runs, and
    // the register bus is refused with BUSY meanwhile.
    reg  [31:0] page_memory [0:63];
    reg  [5:0]  page_address;
    reg         page_write;
    reg  [31:0] page_wdata;
    reg  [31:0] page_rdata;

    always @(posedge clk) begin
        if (page_write)
            page_memory[page_address] <= page_wdata;
        page_rdata <= page_memory[page_address];
    end

    // COMMAND STATE
    reg        busy;
    reg        refused;
    reg        error;
    reg [23:0] flash_address;
    reg        reboot_accepted;
    reg [2:0]  command;
    reg [23:0] command_address;
    reg        command_start;

    wire [2:0] code      = reg_wdata[2:0];
    wire       code_ok   = reg_wdata[31:3] == 29'd0 && code >= 3'd1 && code <= 3'd4;
    wire       changes   = code == 3'd2 || code == 3'd3;
    wire       guarded = flash_address[23:22] == 2'b01 || flash_address[23:16] == 8'hFF;

    // REGISTER ACCESS
    reg        page_read_pending;
    reg [1:0]  page_read_delay;
    reg        page_request;                    // register bus drives the page port this cycle
    reg        page_request_write;

    always @(posedge clk) begin
        reg_done      <= 1'b0;
        command_start <= 1'b0;
        page_request  <= 1'b0;

        if (rst) begin
            refused           <= 1'b0;
            flash_address     <= 24'd0;
            page_read_pending <= 1'b0;
        end else if (page_read_pending) begin
            page_read_delay <= page_read_delay + 2'd1;
            if (page_read_delay == 2'd1) begin
                page_read_pending <= 1'b0;
                reg_rdata         <= page_rdata;
                reg_done          <= 1'b1;
            end
        end else if (reg_valid) begin
            reg_status <= STATUS_OK;
            reg_rdata  <= 32'd0;
            reg_done   <= 1'b1;

            case (reg_select)
                F_ADDRESS:
                    if (reg_write)
                        flash_address <= reg_wdata[23:0];
                    else
                        reg_rdata <= {8'd0, flash_address};

                F_COMMAND:
                    if (busy || reboot_accepted) begin
                        reg_status <= STATUS_BUSY;
                        refused    <= 1'b1;
                    end else if (!code_ok || (changes && guarded)) begin
                        reg_status <= STATUS_RANGE;
                        refused    <= 1'b1;
                    end else begin
                        refused         <= 1'b0;
                        command         <= code;
                        command_address <= code == 3'd2 ? {flash_address[23:8], 8'd0} : flash_address;
                        command_start   <= 1'b1;
                    end

                F_STATUS:
                    reg_rdata <= {29'd0, error, refused, busy};

                F_REBOOT:
                    if (reg_wdata != REBOOT_MAGIC)
                        reg_status <= STATUS_RANGE;
                    else if (busy)
                        reg_status <= STATUS_BUSY;
                    else
                        reboot_accepted <= 1'b1;

                default:
                    if (busy) begin
                        reg_status <= STATUS_BUSY;
                    end else begin
                        page_request       <= 1'b1;
                        page_request_write <= reg_write;
                        if (!reg_write) begin
                            reg_done          <= 1'b0;
                            page_read_pending <= 1'b1;
                            page_read_delay   <= 2'd0;
                        end
                    end
            endcase
        end
    end

    // REBOOT PULSE
    // reboot_n falls only after a delay, so the response to the REBOOT
    // write leaves the board first. An accepted reboot is cleared only by
    // configuration, so a ctrl reset in the delay cannot cancel it.
    reg [15:0] reboot_timer;
    reg        reboot_low;

    initial begin
        reboot_accepted = 1'b0;
        reboot_n        = 1'b1;
        reboot_timer    = 16'd0;
        reboot_low      = 1'b0;
    end

    always @(posedge clk) begin
        if (reboot_accepted) begin
            if (!reboot_low) begin
                reboot_timer <= reboot_timer + 16'd1;
                if (reboot_timer == REBOOT_DELAY[15:0] - 16'd1) begin
                    reboot_low   <= 1'b1;
                    reboot_n     <= 1'b0;
                    reboot_timer <= 16'd0;
                end
            end else if (!reboot_n) begin
                reboot_timer <= reboot_timer + 16'd1;
                if (reboot_timer == REBOOT_LENGTH[15:0] - 16'd1)
                    reboot_n <= 1'b1;
            end
        end
    end

    // SPI BYTE ENGINE
    // Mode 0 at a quarter of the ctrl clock, with SCK high for one ctrl
    // cycle and low for three. MOSI changes with SCK low, and MISO is
    // registered at the edge that raises SCK, three ctrl cycles after the
    // falling edge at which the flash drove it.
    reg        miso_sample;
    reg [7:0]  shift_out;
    reg [7:0]  shift_in;
    reg [2:0]  bit_index;
    reg [1:0]  phase;

    always @(posedge clk)
        miso_sample <= flash_miso;

    // TRANSACTIONS
    // A transaction is one chip select: an opcode, an optional address,
    // then a data phase.
    localparam [2:0] Q_IDLE   = 3'd0;
    localparam [2:0] Q_ENABLE = 3'd1;   // write enable
    localparam [2:0] Q_CHECK  = 3'd2;   // status read, write-enable latch must be set
    localparam [2:0] Q_MAIN   = 3'd3;
    localparam [2:0] Q_POLL   = 3'd4;   // status read until the write is finished

    localparam [2:0] X_START  = 3'd0;
    localparam [2:0] X_LOAD   = 3'd1;
    localparam [2:0] X_FETCH  = 3'd2;
    localparam [2:0] X_SHIFT  = 3'd3;
    localparam [2:0] X_STORE  = 3'd4;
    localparam [2:0] X_END    = 3'd5;
    localparam [2:0] X_GAP    = 3'd6;

    reg [2:0]  sequence_step;
    reg [2:0]  transfer;
    reg [8:0]  byte_count;                  // bytes of the transaction so far
    reg [8:0]  byte_total;
    reg [2:0]  header_bytes;
    reg        data_out;                    // data phase sends page bytes
    reg        data_in;                     // data phase fills the page
    reg [7:0]  opcode;
    reg [31:0] word_in;
    reg [2:0]  gap;
    reg [21:0] polls;

    wire [7:0] data_byte = byte_count[7:0] - {5'd0, header_bytes};

    always @(*) begin
        case (sequence_step)
            Q_ENABLE: opcode = SPI_WRITE_ENABLE;
            Q_CHECK,
            Q_POLL:   opcode = SPI_READ_STATUS;
            default:  opcode = command == 3'd1 ? SPI_READ :
                               command == 3'd2 ? SPI_PROGRAM :
                               command == 3'd3 ? SPI_ERASE : SPI_READ_ID;
        endcase
    end

    // Engine side of the page port: reads follow the byte count, writes
    // use the address of the word just completed.
    reg        engine_page_write;
    reg [5:0]  engine_page_address;

    // The page buffer keeps its words across a ctrl reset, so the port
    // must not write before the first reset edge.
    initial begin
        busy              = 1'b1;
        page_request      = 1'b0;
        engine_page_write = 1'b0;
    end

    always @(*) begin
        page_address = reg_page_word;
        page_write   = page_request && page_request_write;
        page_wdata   = reg_wdata;
        if (busy) begin
            page_address = engine_page_write ? engine_page_address : data_byte[7:2];
            page_write   = engine_page_write;
            page_wdata   = word_in;
        end
    end

    // Transaction plan for each step
    task plan;
        input [2:0] step;
        begin
            sequence_step <= step;
            transfer      <= X_START;
            byte_count    <= 9'd0;
            data_out      <= 1'b0;
            data_in       <= 1'b0;
            case (step)
                Q_ENABLE: begin
                    header_bytes <= 3'd1;
                    byte_total   <= 9'd1;
                end
                Q_CHECK, Q_POLL: begin
                    header_bytes <= 3'd1;
                    byte_total   <= 9'd2;
                end
                default:
                    case (command)
                        3'd1: begin
                            header_bytes <= 3'd4;
                            byte_total   <= 9'd260;
                            data_in      <= 1'b1;
                        end
                        3'd2: begin
                            header_bytes <= 3'd4;
                            byte_total   <= 9'd260;
                            data_out     <= 1'b1;
                        end
                        3'd3: begin
                            header_bytes <= 3'd4;
                            byte_total   <= 9'd4;
                        end
                        default: begin
                            header_bytes <= 3'd1;
                            byte_total   <= 9'd4;
                            data_in      <= 1'b1;
                        end
                    endcase
            endcase
        end
    endtask

    wire last_byte = byte_count == byte_total - 9'd1;

    always @(posedge clk) begin
        engine_page_write <= 1'b0;

        // A reset can cut a program or erase that the flash goes on with,
        // so the engine leaves reset polling the status until it is idle.
        if (rst) begin
            busy       <= 1'b1;
            error      <= 1'b0;
            polls      <= 22'd0;
            flash_cs_n <= 1'b1;
            sck        <= 1'b0;
            flash_mosi <= 1'b0;
            plan(Q_POLL);
        end else if (sequence_step == Q_IDLE) begin
            if (command_start) begin
                busy  <= 1'b1;
                error <= 1'b0;
                polls <= 22'd0;
                plan(command == 3'd1 || command == 3'd4 ? Q_MAIN : Q_ENABLE);
            end
        end else begin
            case (transfer)
                X_START: begin
                    flash_cs_n <= 1'b0;
                    word_in    <= 32'd0;
                    transfer   <= X_LOAD;
                end

                // The page word of a data byte is read in X_LOAD.
                X_LOAD:
                    transfer <= X_FETCH;

                X_FETCH: begin
                    if (byte_count == 9'd0)
                        shift_out <= opcode;
                    else if (byte_count < {6'd0, header_bytes})
                        shift_out <= byte_count[1] ? (byte_count[0] ? command_address[7:0] : command_address[15:8]) :
                                     command_address[23:16];
                    else
                        shift_out <= data_out ? page_rdata[31 - 8 * data_byte[1:0] -: 8] : 8'd0;
                    bit_index <= 3'd0;
                    phase     <= 2'd0;
                    transfer  <= X_SHIFT;
                end

                X_SHIFT: begin
                    phase <= phase + 2'd1;
                    case (phase)
                        2'd0: flash_mosi <= shift_out[7];
                        2'd2: sck <= 1'b1;
                        2'd3: begin
                            sck       <= 1'b0;
                            shift_out <= {shift_out[6:0], 1'b0};
                            shift_in  <= {shift_in[6:0], miso_sample};
                            bit_index <= bit_index + 3'd1;
                            if (bit_index == 3'd7)
                                transfer <= X_STORE;
                        end
                        default: ;
                    endcase
                end

                X_STORE: begin
                    if (byte_count >= {6'd0, header_bytes} && data_in) begin
                        word_in             <= {word_in[23:0], shift_in};
                        engine_page_address <= data_byte[7:2];
                        // The identification has three bytes, so its word
                        // is written after the third, in bits 23 to 0.
                        if (data_byte[1:0] == 2'd3 || last_byte)
                            engine_page_write <= 1'b1;
                    end
                    byte_count <= byte_count + 9'd1;
                    transfer   <= last_byte ? X_END : X_LOAD;
                end

                X_END: begin
                    flash_cs_n <= 1'b1;
                    gap        <= 3'd0;
                    transfer   <= X_GAP;
                end

                default: begin
                    gap <= gap + 3'd1;
                    if (gap == 3'd3) begin
                        case (sequence_step)
                            Q_ENABLE:
                                plan(Q_CHECK);
                            Q_CHECK:
                                if (shift_in[1]) begin
                                    plan(Q_MAIN);
                                end else begin
                                    error         <= 1'b1;
                                    busy          <= 1'b0;
                                    sequence_step <= Q_IDLE;
                                end
                            Q_MAIN:
                                if (command == 3'd2 || command == 3'd3) begin
                                    plan(Q_POLL);
                                end else begin
                                    busy          <= 1'b0;
                                    sequence_step <= Q_IDLE;
                                end
                            default:
                                if (!shift_in[0]) begin
                                    busy          <= 1'b0;
                                    sequence_step <= Q_IDLE;
                                end else if (polls == POLL_LIMIT[21:0]) begin
                                    error         <= 1'b1;
                                    busy          <= 1'b0;
                                    sequence_step <= Q_IDLE;
                                end else begin
                                    polls <= polls + 22'd1;
                                    plan(Q_POLL);
                                end
                        endcase
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
