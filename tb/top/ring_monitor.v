`timescale 1ps / 1ps
`default_nettype none

module ring_monitor #(
    parameter FILE = "ring_expect.txt",
    parameter LOG  = "ring_seen.txt"
) (
    input  wire       ring_clk,
    input  wire [7:0] ring_data,
    input  wire       finish,
    output integer    passed,
    output integer    failed,
    output integer    frames_seen,
    output integer    frames_cut
);

    localparam WORDS      = 751;
    localparam GROUP_BASE = 484;
    localparam GROUP_WORDS = 38;
    localparam GROUPS     = 7;
    localparam MAX_FRAMES = 2048;
    localparam MAX_WINDOWS = 32;
    localparam CLOCK_GAP  = 4000;       // ps without a forwarded clock edge that end a frame
    localparam HALF_UI    = 833;
    localparam SHOW       = 12;
    localparam [31:0] IDLE = 32'hCCCCCCCC;
    localparam [31:0] SYNC = 32'hAAAAAAAA;

    // Modes of an expected frame
    localparam REQUIRED = 1;        // must arrive, bit for bit
    localparam EXACT    = 2;        // bit for bit if it arrives
    localparam HEADER   = 3;        // may arrive, only its header rules are checked

    // EXPECTED FRAMES
    // H <position> <ring size> <frames> <windows>
    // W <from ps> <to ps>, a time in which a reset may cut a frame short
    // F <second> <block> <mode>, then the 751 words
    integer    handle;
    integer    scanned;
    reg [8*8-1:0] tag;
    integer    position;
    integer    ring_size;
    integer    expected_count;
    integer    window_count;
    reg [63:0] window_from [0:MAX_WINDOWS-1];
    reg [63:0] window_to   [0:MAX_WINDOWS-1];
    reg [31:0] expected_second [0:MAX_FRAMES-1];
    reg [17:0] expected_block  [0:MAX_FRAMES-1];
    integer    expected_mode   [0:MAX_FRAMES-1];
    reg        received        [0:MAX_FRAMES-1];
    reg [31:0] expected_words  [0:MAX_FRAMES*WORDS-1];
    integer    log_handle;

    initial begin : load
        integer n, w;
        reg [31:0] second;
        integer block, mode;
        reg [31:0] value;
        reg [63:0] from, to;

        passed      = 0;
        failed      = 0;
        frames_seen = 0;
        frames_cut  = 0;
        window_count = 0;
        handle = $fopen(FILE, "r");
        if (handle == 0) begin
            $display("FAIL 0 ring monitor cannot open %0s", FILE);
            failed = 1;
        end else begin
            scanned = $fscanf(handle, " %s %d %d %d %d", tag, position, ring_size, expected_count, window_count);
            if (scanned != 5 || tag != "H" || expected_count > MAX_FRAMES || window_count > MAX_WINDOWS) begin
                $display("FAIL 0 ring monitor: bad header in %0s", FILE);
                failed = 1;
                expected_count = 0;
                window_count = 0;
            end
            for (n = 0; n < window_count; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d", tag, from, to);
                window_from[n] = from;
                window_to[n] = to;
            end
            for (n = 0; n < expected_count; n = n + 1) begin
                scanned = $fscanf(handle, " %s %d %d %d", tag, second, block, mode);
                expected_second[n] = second;
                expected_block[n]  = block[17:0];
                expected_mode[n]   = mode;
                received[n]        = 1'b0;
                for (w = 0; w < WORDS; w = w + 1) begin
                    scanned = $fscanf(handle, " %h", value);
                    expected_words[n * WORDS + w] = value;
                end
            end
            $fclose(handle);
        end
        log_handle = $fopen(LOG, "w");
    end

    function [31:0] crc_word;
        input [31:0] crc;
        input [31:0] data;
        integer b;
        reg feedback;
        begin
            crc_word = crc;
            for (b = 31; b >= 0; b = b - 1) begin
                feedback = crc_word[31] ^ data[b];
                crc_word = {crc_word[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'd0);
            end
        end
    endfunction

    // BIT CAPTURE
    // Data and the forwarded clock change together, so each bit is taken
    // half a unit interval after a clock edge.
    reg [3:0]  nibble [0:7];
    reg [1:0]  bit_phase;
    reg [1:0]  word_phase;
    reg        locked;
    integer    idle_run [0:3];
    reg        all_idle;
    reg [31:0] word;
    integer    pair;

    // FRAME ASSEMBLY
    reg [31:0] frame [0:WORDS-1];
    reg        in_frame;
    integer    count;
    integer    idle_words;
    reg [63:0] frame_time;
    reg [63:0] last_edge;

    initial begin : capture_init
        integer p;
        bit_phase = 2'd0;
        word_phase = 2'd0;
        locked = 1'b0;
        in_frame = 1'b0;
        count = 0;
        idle_words = 0;
        last_edge = 0;
        for (p = 0; p < 4; p = p + 1)
            idle_run[p] = 0;
        for (p = 0; p < 8; p = p + 1)
            nibble[p] = 4'd0;
    end

    // A stopped clock or idle words inside a frame end it early, and the
    // alignment is found again on the idle pattern.
    always @(ring_clk) begin
        if ($time - last_edge > CLOCK_GAP) begin
            if (in_frame)
                cut_frame;
            locked = 1'b0;
        end
        last_edge = $time;
        #(HALF_UI);
        all_idle = 1'b1;
        for (pair = 0; pair < 8; pair = pair + 1) begin
            nibble[pair] = {nibble[pair][2:0], ring_data[pair]};
            if (nibble[pair] != 4'b1100)
                all_idle = 1'b0;
        end
        idle_run[bit_phase] = all_idle ? idle_run[bit_phase] + 1 : 0;

        // Word alignment follows the idle pattern, and never moves inside a
        // frame.
        if (!in_frame && idle_run[bit_phase] >= 8 && (!locked || word_phase != bit_phase)) begin
            locked     = 1'b1;
            word_phase = bit_phase;
        end

        if (locked && bit_phase == word_phase) begin
            for (pair = 0; pair < 8; pair = pair + 1)
                word[4 * pair +: 4] = nibble[pair];
            take_word(word);
        end
        bit_phase = bit_phase + 2'd1;
    end

    function in_window;
        input [63:0] at;
        integer n;
        begin
            in_window = 1'b0;
            for (n = 0; n < window_count; n = n + 1)
                if (at >= window_from[n] && at <= window_to[n])
                    in_window = 1'b1;
        end
    endfunction

    task cut_frame;
        begin
            in_frame = 1'b0;
            if (in_window(frame_time)) begin
                frames_cut = frames_cut + 1;
            end else begin
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t ring frame cut after %0d words", frame_time, count);
            end
            $fdisplay(log_handle, "%0d cut after %0d words", frame_time, count);
        end
    endtask

    task take_word;
        input [31:0] value;
        begin
            if (in_frame) begin
                frame[count] = value;
                count = count + 1;
                idle_words = value == IDLE ? idle_words + 1 : 0;
                if (idle_words == 4) begin
                    cut_frame;
                end else if (count == WORDS) begin
                    in_frame = 1'b0;
                    check_frame;
                end
            end else if (value == SYNC) begin
                in_frame   = 1'b1;
                frame[0]   = value;
                count      = 1;
                idle_words = 0;
                frame_time = $time;
            end
        end
    endtask

    // FRAME CHECKS
    task pass;
        passed = passed + 1;
    endtask

    task check_frame;
        integer n, w, found, repeated, first_bad, zero_bad;
        reg [31:0] crc;
        reg [31:0] second;
        reg [17:0] block;
        begin
            frames_seen = frames_seen + 1;
            second = frame[1];
            block  = frame[2][17:0];
            crc = 32'hFFFFFFFF;
            for (w = 1; w < WORDS - 1; w = w + 1)
                crc = crc_word(crc, frame[w]);

            // A board that jumps back sends one block twice, so a repeated
            // timestamp takes the next expected copy that has not arrived.
            found = -1;
            repeated = 0;
            for (n = 0; n < expected_count && found < 0; n = n + 1)
                if (expected_second[n] == second && expected_block[n] == block) begin
                    if (received[n])
                        repeated = 1;
                    else
                        found = n;
                end

            // sent whole, with its own header
            if (crc != frame[WORDS - 1]) begin
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t ring frame (%0d, %0d): CRC expected %08h got %08h",
                             frame_time, second, block, crc, frame[WORDS - 1]);
            end else if (frame[2][20:18] != position[2:0] || frame[2][23:21] != ring_size[2:0] - 3'd1) begin
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t ring frame (%0d, %0d): header word 2 %08h names sender %0d of %0d",
                             frame_time, second, block, frame[2], frame[2][20:18], frame[2][23:21] + 1);
            end else begin
                pass;
            end

            // Groups past the last one that the ring fills, g > N - 2 and g >= 1, are zero.
            zero_bad = -1;
            for (w = GROUP_BASE + GROUP_WORDS; w < GROUP_BASE + GROUPS * GROUP_WORDS; w = w + 1)
                if (zero_bad < 0 && (w - GROUP_BASE) / GROUP_WORDS > ring_size - 2 && frame[w] != 32'd0)
                    zero_bad = w;
            if (zero_bad >= 0) begin
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t ring frame (%0d, %0d) group %0d of a ring of %0d not zero: word %0d is %08h",
                             frame_time, second, block, (zero_bad - GROUP_BASE) / GROUP_WORDS, ring_size, zero_bad,
                             frame[zero_bad]);
            end else begin
                pass;
            end

            // model frame
            first_bad = -1;
            if (found < 0) begin
                failed = failed + 1;
                if (failed <= SHOW && repeated)
                    $display("FAIL %0t ring frame (%0d, %0d) sent twice", frame_time, second, block);
                else if (failed <= SHOW)
                    $display("FAIL %0t ring frame (%0d, %0d) is not expected", frame_time, second, block);
            end else begin
                received[found] = 1'b1;
                if (expected_mode[found] != HEADER) begin
                    for (w = 0; w < WORDS; w = w + 1)
                        if (first_bad < 0 && frame[w] !== expected_words[found * WORDS + w])
                            first_bad = w;
                    if (first_bad >= 0) begin
                        failed = failed + 1;
                        if (failed <= SHOW)
                            $display("FAIL %0t ring frame (%0d, %0d) word %0d: expected %08h got %08h",
                                     frame_time, second, block, first_bad,
                                     expected_words[found * WORDS + first_bad], frame[first_bad]);
                    end else begin
                        pass;
                    end
                end
            end
            $fdisplay(log_handle, "%0d %0d %0d crc=%0d model=%0s word=%0d expected=%08h got=%08h zero=%0d",
                      frame_time, second, block, crc == frame[WORDS - 1], found < 0 ? "none" :
                      expected_mode[found] == HEADER ? "header" : first_bad < 0 ? "match" : "differs", first_bad,
                      first_bad < 0 ? 32'd0 : expected_words[found * WORDS + first_bad],
                      first_bad < 0 ? 32'd0 : frame[first_bad], zero_bad);
        end
    endtask

    // END CHECKS
    always @(posedge finish) begin : missing
        integer n, absent;
        absent = 0;
        for (n = 0; n < expected_count; n = n + 1)
            if (expected_mode[n] == REQUIRED && !received[n]) begin
                absent = absent + 1;
                failed = failed + 1;
                if (failed <= SHOW)
                    $display("FAIL %0t ring frame (%0d, %0d) never sent", $time,
                             expected_second[n], expected_block[n]);
            end
        if (absent == 0)
            pass;
        $fclose(log_handle);
    end

endmodule

`default_nettype wire
