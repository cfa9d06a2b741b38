// Power of every outgoing partial sum, summed over the second in two tagged banks.
`default_nettype none

module beamlet_power (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   position,

    // TICK BUS
    input  wire         tick,
    input  wire [3:0]   tick_epoch,
    input  wire         tick_restart,

    // OUTGOING FRAME
    input  wire         out_header_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  out_second,         // only the low two bits form the tag
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   out_weight_set,
    input  wire         sum_valid,
    input  wire [8:0]   sum_index,          // 2 slot + pol
    input  wire [19:0]  sum_i,
    input  wire [19:0]  sum_q,

    // READOUT
    input  wire         rd_req,
    input  wire         rd_unit,
    input  wire         rd_bank,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  rd_index,           // sum index, below 384
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          rd_ack,
    output reg  [56:0]  rd_data,
    output reg  [5:0]   rd_tag,

    // WEIGHT SETS OF THE BANKS
    output wire [35:0]  sets                // BEAMLET_POWER_SETS, bank 1 in bits 35:18
);

    // EPOCH AND RESTART HISTORY
    // The frame formed at a tick belongs to the block ticked 2 + 2k ticks
    // earlier, and its power carries the epoch of that tick as the
    // correlator tags do. A frame of a restart block overwrites its bank.
    reg [67:0] epoch_history;               // newest tick in bits 3:0
    reg [16:0] restart_history;             // newest tick in bit 0
    reg [3:0]  frame_epoch;
    reg        frame_restart_now;

    always @(posedge clk)
        if (tick) begin
            epoch_history   <= {epoch_history[63:0], tick_epoch};
            restart_history <= {restart_history[15:0], tick_restart};
        end

    // Own copy of the position, kept apart from the other units' copies so
    // that no single flop fans out across the device.
    reg [2:0] position_copy;

    (* keep *)
    always @(posedge clk)
        position_copy <= position;

    always @(*) begin
        case (position_copy)
            3'd0:    begin frame_epoch = epoch_history[11:8];  frame_restart_now = restart_history[2];  end
            3'd1:    begin frame_epoch = epoch_history[19:16]; frame_restart_now = restart_history[4];  end
            3'd2:    begin frame_epoch = epoch_history[27:24]; frame_restart_now = restart_history[6];  end
            3'd3:    begin frame_epoch = epoch_history[35:32]; frame_restart_now = restart_history[8];  end
            3'd4:    begin frame_epoch = epoch_history[43:40]; frame_restart_now = restart_history[10]; end
            3'd5:    begin frame_epoch = epoch_history[51:48]; frame_restart_now = restart_history[12]; end
            3'd6:    begin frame_epoch = epoch_history[59:56]; frame_restart_now = restart_history[14]; end
            default: begin frame_epoch = epoch_history[67:64]; frame_restart_now = restart_history[16]; end
        endcase
    end

    reg       frame_bank;
    reg [5:0] frame_tag;
    reg       frame_restart;

    always @(posedge clk)
        if (out_header_valid) begin
            frame_bank    <= out_second[0];
            frame_tag     <= {frame_epoch, out_second[1:0]};
            frame_restart <= frame_restart_now;
        end

    // WEIGHT SETS
    // Each bank keeps the weight-set numbers of the first and the latest
    // frame of its second, and restarts with the first frame whose tag
    // differs or whose block restarts, as its power words do.
    reg        header_seen;
    reg [7:0]  header_set;
    reg [1:0]  sets_empty;                  // no frame summed since reset
    reg [11:0] sets_tags;                   // bank 1 in bits 11:6
    reg [15:0] first_sets;
    reg [15:0] last_sets;
    reg [1:0]  sets_mixed;

    always @(posedge clk) begin
        header_seen <= !rst && out_header_valid;
        header_set  <= out_weight_set;
    end

    wire [5:0] bank_tag   = frame_bank ? sets_tags[11:6] : sets_tags[5:0];
    wire [7:0] bank_first = frame_bank ? first_sets[15:8] : first_sets[7:0];
    wire       sets_fresh = sets_empty[frame_bank] || frame_restart || bank_tag != frame_tag;

    always @(posedge clk) begin
        if (rst) begin
            sets_empty <= 2'b11;
            sets_tags  <= 12'd0;
            first_sets <= 16'd0;
            last_sets  <= 16'd0;
            sets_mixed <= 2'b00;
        end else if (header_seen) begin
            sets_empty[frame_bank]         <= 1'b0;
            sets_tags[6*frame_bank +: 6]   <= frame_tag;
            last_sets[8*frame_bank +: 8]   <= header_set;
            if (sets_fresh) begin
                first_sets[8*frame_bank +: 8] <= header_set;
                sets_mixed[frame_bank]        <= 1'b0;
            end else if (header_set != bank_first) begin
                sets_mixed[frame_bank]        <= 1'b1;
            end
        end
    end

    assign sets = {sets_empty[1], sets_mixed[1], last_sets[15:8], first_sets[15:8],
                   sets_empty[0], sets_mixed[0], last_sets[7:0], first_sets[7:0]};

    // PIPELINE CONTROL
    reg       s0_valid, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
    reg [9:0] s0_address, s1_address, s2_address, s3_address, s4_address, s5_address;
    reg [5:0] s3_tag, s4_tag, s5_tag;
    reg       s3_restart;

    always @(posedge clk) begin
        s0_valid <= !rst && sum_valid;
        s1_valid <= !rst && s0_valid;
        s2_valid <= !rst && s1_valid;
        s3_valid <= !rst && s2_valid;
        s4_valid <= !rst && s3_valid;
        s5_valid <= !rst && s4_valid;

        s0_address <= {out_header_valid ? out_second[0] : frame_bank, sum_index};
        s1_address <= s0_address;
        s2_address <= s1_address;
        s3_address <= s2_address;
        s4_address <= s3_address;
        s5_address <= s4_address;

        s3_tag <= frame_tag;
        s4_tag <= s3_tag;
        s5_tag <= s4_tag;

        s3_restart <= frame_restart;
    end

    // MAGNITUDES
    // A magnitude below 2^19 is split as 2 b + c with b of 18 bits, and
    // squared as 4 b^2 + c (4 b + 1), so one unsigned 18 x 18 multiplier
    // serves each component.
    reg signed [19:0] s0_i, s0_q;
    reg        [18:0] s1_magnitude_i, s1_magnitude_q;

    always @(posedge clk) begin
        s0_i <= sum_i;
        s0_q <= sum_q;
        s1_magnitude_i <= s0_i[19] ? 19'd0 - s0_i[18:0] : s0_i[18:0];
        s1_magnitude_q <= s0_q[19] ? 19'd0 - s0_q[18:0] : s0_q[18:0];
    end

    wire [17:0] half_i = s1_magnitude_i[18:1];
    wire [17:0] half_q = s1_magnitude_q[18:1];
    wire [35:0] product_i = half_i * half_i;
    wire [35:0] product_q = half_q * half_q;

    reg [35:0] s2_square_i, s2_square_q;
    reg [20:0] s2_odd_i, s2_odd_q;

    always @(posedge clk) begin
        s2_square_i <= product_i;
        s2_square_q <= product_q;
        s2_odd_i    <= s1_magnitude_i[0] ? {1'b0, half_i, 2'b01} : 21'd0;
        s2_odd_q    <= s1_magnitude_q[0] ? {1'b0, half_q, 2'b01} : 21'd0;
    end

    reg [37:0] s3_square_i, s3_square_q;
    reg [38:0] s4_power;

    always @(posedge clk) begin
        s3_square_i <= {s2_square_i[35:0], 2'b00} + {17'd0, s2_odd_i};
        s3_square_q <= {s2_square_q[35:0], 2'b00} + {17'd0, s2_odd_q};
        s4_power    <= {1'b0, s3_square_i} + {1'b0, s3_square_q};
    end

    // READOUT REQUEST
    reg       read_pending;
    reg [9:0] read_address;
    reg       read_fetch, read_fetched;

    wire pipeline_busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid;
    wire read_go       = read_pending && !pipeline_busy;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else if (rd_req && rd_unit && !read_pending) begin
            read_pending <= 1'b1;
            read_address <= {rd_bank, rd_index[8:0]};
        end else if (read_go) begin
            read_pending <= 1'b0;
        end

        read_fetch   <= !rst && read_go;
        read_fetched <= !rst && read_fetch;
    end

    // ACCUMULATOR MEMORY
    // Word: tag in bits 62:57, power in bits 56:0. The read port serves the
    // pipeline in stage 1 and the readout while the pipeline is empty.
    // Configuration loads zero, which is tag 0.
    (* no_rw_check *)
    reg [62:0] memory [0:1023];
    integer    word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = 63'd0;

    reg [62:0] s2_word, s3_word;
    reg        s4_match;
    reg [56:0] s4_sum;
    reg [56:0] s5_sum;

    wire [9:0] memory_read_address = s1_valid ? s1_address : read_address;

    always @(posedge clk) begin
        s2_word <= memory[memory_read_address];
        s3_word <= s2_word;
    end

    always @(posedge clk) begin
        s4_match <= s3_word[62:57] == s3_tag && !s3_restart;
        s4_sum   <= s3_word[56:0];
        s5_sum   <= s4_match ? s4_sum + {18'd0, s4_power} : {18'd0, s4_power};
    end

    always @(posedge clk)
        if (s5_valid)
            memory[s5_address] <= {s5_tag, s5_sum};

    // READOUT RESPONSE
    always @(posedge clk) begin
        rd_ack <= !rst && read_fetched;
        if (read_fetched) begin
            rd_data <= s3_word[56:0];
            rd_tag  <= s3_word[62:57];
        end
    end

endmodule

`default_nettype wire
