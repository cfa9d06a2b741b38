`timescale 1ps / 1ps
`default_nettype none

module rgmii_monitor #(
    parameter FILE = "packets_p0.txt",
    parameter LOG  = "packets_p0_seen.txt"
) (
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    input  wire       finish,
    output integer    passed,
    output integer    failed,
    output integer    frames_seen,
    output integer    frames_truncated
);

    localparam MAX_PACKETS = 1024;
    localparam MAX_BYTES   = 1200;
    localparam MAX_WINDOWS = 16;
    localparam SHOW        = 12;

    // Modes of an expected packet
    localparam REQUIRED = 1;
    localparam OPTIONAL = 2;

    // EXPECTED PACKETS
    // H <destination MAC> <source MAC> <source IP> <destination IP> <UDP port> <port> <packets> <windows>
    // W <from ps> <to ps>, a time in which frames may be cut short by a reset
    // P <second> <block> <mode> <bytes>, then the payload bytes
    integer    handle;
    integer    scanned;
    reg [8*8-1:0] tag;
    reg [47:0] dest_mac;
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [31:0] dest_ip;
    integer    udp_port;
    integer    port_number;
    integer    expected_count;
    integer    window_count;
    reg [63:0] window_from [0:MAX_WINDOWS-1];
    reg [63:0] window_to   [0:MAX_WINDOWS-1];
    reg [31:0] expected_second [0:MAX_PACKETS-1];
    reg [31:0] expected_block  [0:MAX_PACKETS-1];
    integer    expected_mode   [0:MAX_PACKETS-1];
    integer    expected_length [0:MAX_PACKETS-1];
    reg        received        [0:MAX_PACKETS-1];
    reg [7:0]  expected_bytes  [0:MAX_PACKETS*MAX_BYTES-1];
    integer    log_handle;

    initial begin : load
        integer n, b, mode, length;
        reg [31:0] second, block;
        reg [63:0] from, to;
        reg [7:0]  value;

        passed = 0;
        failed = 0;
        frames_seen = 0;
        frames_truncated = 0;
        expected_count = 0;
        window_count = 0;
        handle = $fopen(FILE, "r");
        if (handle == 0) begin
            $display("FAIL 0 packet monitor cannot open %0s", FILE);
            failed = 1;
        end else begin
            scanned = $fscanf(handle, " %s %h %h %h %h %d %d %d %d", tag, dest_mac, source_mac, source_ip,
                              dest_ip, udp_port, port_number, expected_count, window_count);
            if (scanned != 9 || tag != "H" || expected_count > MAX_PACKETS || window_count > MAX_WINDOWS) begin
                $display("FAIL 0 packet monitor: bad header in %0s", FILE);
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
                scanned = $fscanf(handle, " %s %d %d %d %d", tag, second, block, mode, length);
                expected_second[n] = second;
                expected_block[n]  = block;
                expected_mode[n]   = mode;
                expected_length[n] = length;
                received[n]        = 1'b0;
                for (b = 0; b < length; b = b + 1) begin
                    scanned = $fscanf(handle, " %h", value);
                    expected_bytes[n * MAX_BYTES + b] = value;
                end
            end
            $fclose(handle);
        end
        log_handle = $fopen(LOG, "w");
    end

    // RGMII CAPTURE
    // The clock is sent 90 degrees after the data, so both edges fall in
    // the middle of the bit.
    reg [3:0]  low_nibble;
    reg        control_rise;
    reg [7:0]  data_byte;
    reg        enable;
    reg        error;
    reg        active;
    reg        frame_error;
    integer    length;
    integer    gap;
    reg [7:0]  frame [0:2047];
    reg [63:0] frame_time;

    initial begin
        low_nibble = 4'd0;
        control_rise = 1'b0;
        active = 1'b0;
        length = 0;
        gap = 100;
    end

    always @(posedge txc) begin
        low_nibble   <= txd;
        control_rise <= tx_ctl;
    end

    always @(negedge txc) begin
        data_byte = {txd, low_nibble};
        enable = control_rise;
        error = control_rise ^ tx_ctl;
        if (enable) begin
            if (!active) begin
                active = 1'b1;
                length = 0;
                frame_error = 1'b0;
                frame_time = $time;
                if (gap < 12) begin
                    failed = failed + 1;
                    if (failed <= SHOW)
                        $display("FAIL %0t port %0d gap of %0d bytes before a frame", $time, port_number, gap);
                end
            end
            if (error)
                frame_error = 1'b1;
            if (length < 2048)
                frame[length] = data_byte;
            length = length + 1;
        end else begin
            if (active) begin
                active = 1'b0;
                gap = 0;
                check_frame;
            end
            if (gap < 100)
                gap = gap + 1;
        end
    end

    // FRAME CHECKS
    function [31:0] fcs_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            fcs_byte = crc ^ {24'd0, data};
            for (b = 0; b < 8; b = b + 1)
                fcs_byte = (fcs_byte >> 1) ^ (fcs_byte[0] ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    function [15:0] field;
        input integer at;
        begin
            field = {frame[at], frame[at + 1]};
        end
    endfunction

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

    task fail_frame;
        input [8*40-1:0] what;
        input [63:0]     expected;
        input [63:0]     got;
        begin
            failed = failed + 1;
            if (failed <= SHOW)
                $display("FAIL %0t port %0d frame of %0d bytes: %0s expected %0h got %0h",
                         frame_time, port_number, length, what, expected, got);
        end
    endtask

    task check_frame;
        integer b, n, found, payload, first_bad, start;
        reg [31:0] crc;
        reg [31:0] sum;
        reg [31:0] second, block;
        reg        framing_ok;
        begin
            frames_seen = frames_seen + 1;
            framing_ok = 1'b1;

            // preamble and FCS
            start = 8;
            for (b = 0; b < 7; b = b + 1)
                if (frame[b] != 8'h55)
                    framing_ok = 1'b0;
            if (frame[7] != 8'hD5)
                framing_ok = 1'b0;
            crc = 32'hFFFFFFFF;
            for (b = start; b < length - 4; b = b + 1)
                crc = fcs_byte(crc, frame[b]);
            crc = ~crc;
            if (length < start + 64 || length > 2048 ||
                crc != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]})
                framing_ok = 1'b0;

            if (!framing_ok || frame_error) begin
                if (in_window(frame_time)) begin
                    frames_truncated = frames_truncated + 1;
                end else begin
                    fail_frame("preamble, FCS or RX_ER", 0, length);
                end
                $fdisplay(log_handle, "%0d bad framing, %0d bytes", frame_time, length);
            end else begin
                // headers
                payload = length - start - 46;
                sum = 0;
                for (b = 0; b < 20; b = b + 2)
                    sum = sum + field(start + 14 + b);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                sum = (sum & 32'hFFFF) + (sum >> 16);
                if ({frame[start], frame[start + 1], frame[start + 2], frame[start + 3], frame[start + 4],
                     frame[start + 5]} != dest_mac)
                    fail_frame("destination MAC", dest_mac, {frame[start], frame[start + 1], frame[start + 2],
                               frame[start + 3], frame[start + 4], frame[start + 5]});
                else if ({frame[start + 6], frame[start + 7], frame[start + 8], frame[start + 9],
                          frame[start + 10], frame[start + 11]} != source_mac)
                    fail_frame("source MAC", source_mac, {frame[start + 6], frame[start + 7], frame[start + 8],
                               frame[start + 9], frame[start + 10], frame[start + 11]});
                else if (field(start + 12) != 16'h0800)
                    fail_frame("ethertype", 16'h0800, field(start + 12));
                else if (field(start + 14) != 16'h4500)
                    fail_frame("IPv4 version and TOS", 16'h4500, field(start + 14));
                else if (field(start + 16) != payload + 28)
                    fail_frame("IPv4 length", payload + 28, field(start + 16));
                else if (field(start + 18) != 16'h0000 || field(start + 20) != 16'h4000)
                    fail_frame("IPv4 identification and DF", 32'h00004000, {field(start + 18), field(start + 20)});
                else if (field(start + 22) != 16'h4011)
                    fail_frame("IPv4 TTL and protocol", 16'h4011, field(start + 22));
                else if (sum[15:0] != 16'hFFFF)
                    fail_frame("IPv4 checksum sum", 16'hFFFF, sum[15:0]);
                else if ({field(start + 26), field(start + 28)} != source_ip)
                    fail_frame("source IP", source_ip, {field(start + 26), field(start + 28)});
                else if ({field(start + 30), field(start + 32)} != dest_ip)
                    fail_frame("destination IP", dest_ip, {field(start + 30), field(start + 32)});
                else if (field(start + 34) != udp_port || field(start + 36) != udp_port)
                    fail_frame("UDP ports", udp_port, {field(start + 34), field(start + 36)});
                else if (field(start + 38) != payload + 8 || field(start + 40) != 16'h0000)
                    fail_frame("UDP length and checksum", payload + 8, {field(start + 38), field(start + 40)});
                else
                    passed = passed + 1;

                // payload against the model
                start = start + 42;
                second = {frame[start + 4], frame[start + 5], frame[start + 6], frame[start + 7]};
                block  = {frame[start + 8], frame[start + 9], frame[start + 10], frame[start + 11]};
                found = -1;
                for (n = 0; n < expected_count && found < 0; n = n + 1)
                    if (expected_second[n] == second && expected_block[n] == block)
                        found = n;
                first_bad = -1;
                if (found < 0) begin
                    fail_frame("packet of second and block", 0, {second, block});
                end else if (received[found]) begin
                    fail_frame("packet sent twice, second and block", 0, {second, block});
                end else begin
                    received[found] = 1'b1;
                    if (payload != expected_length[found])
                        first_bad = payload;
                    for (b = 0; b < payload && first_bad < 0; b = b + 1)
                        if (frame[start + b] != expected_bytes[found * MAX_BYTES + b])
                            first_bad = b;
                    if (first_bad >= 0) begin
                        failed = failed + 1;
                        if (failed <= SHOW)
                            $display("FAIL %0t port %0d packet (%0d, %0d) of %0d bytes, byte %0d: expected %02h got %02h",
                                     frame_time, port_number, second, block, payload, first_bad,
                                     expected_bytes[found * MAX_BYTES + first_bad], frame[start + first_bad]);
                    end else begin
                        passed = passed + 1;
                    end
                end
                $fdisplay(log_handle, "%0d %0d %0d %0d bytes model=%0s byte=%0d", frame_time, second, block,
                          payload, found < 0 ? "none" : first_bad < 0 ? "match" : "differs", first_bad);
            end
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
                    $display("FAIL %0t port %0d packet (%0d, %0d) never sent", $time, port_number,
                             expected_second[n], expected_block[n]);
            end
        if (absent == 0 && expected_count > 0)
            passed = passed + 1;
        $fclose(log_handle);
    end

endmodule

`default_nettype wire
