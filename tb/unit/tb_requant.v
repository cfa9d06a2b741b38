`timescale 1ns / 1ps
`default_nettype none

module tb_requant;

    reg clk = 1'b0;
    always #5 clk = !clk;

    // DUT INPUTS
    reg         rst = 1'b1;
    reg  [3:0]  shift = 4'd0;
    reg         in_valid = 1'b0;
    reg  [8:0]  in_index = 9'd0;
    reg  [19:0] in_i = 20'd0;
    reg  [19:0] in_q = 20'd0;
    reg  [3:0]  in_exponent = 4'd0;
    reg  [7:0]  in_mantissa = 8'd128;

    // DUT OUTPUTS
    wire        out_valid;
    wire [8:0]  out_index;
    wire [7:0]  out_i;
    wire [7:0]  out_q;

    requant dut (
        .clk (clk), .rst (rst), .shift (shift),
        .in_valid (in_valid), .in_index (in_index), .in_i (in_i), .in_q (in_q),
        .in_exponent (in_exponent), .in_mantissa (in_mantissa),
        .out_valid (out_valid), .out_index (out_index), .out_i (out_i), .out_q (out_q)
    );

    `include "tb_report.vh"

    localparam QUEUE = 1024;
    localparam LATENCY_LIMIT = 32;

    // EXPECTED BEAMLETS
    // The pipeline keeps its order, so each output is judged against the
    // oldest sum still owed. Every output comes the same number of cycles
    // after its sum, because the packer delays the frame header to match.
    reg [8:0]   queue_index [0:QUEUE-1];
    reg [7:0]   queue_i [0:QUEUE-1];
    reg [7:0]   queue_q [0:QUEUE-1];
    reg [19:0]  queue_sum_i [0:QUEUE-1];
    reg [19:0]  queue_sum_q [0:QUEUE-1];
    reg [3:0]   queue_exponent [0:QUEUE-1];
    reg [7:0]   queue_mantissa [0:QUEUE-1];
    reg [3:0]   queue_shift [0:QUEUE-1];
    integer     queue_cycle [0:QUEUE-1];
    integer     queue_group [0:QUEUE-1];
    integer     queue_head = 0;
    integer     queue_tail = 0;
    integer     latency = -1;

    // VECTOR INTERPRETER
    integer     vectors;
    integer     status;
    integer     idle_left = 0;
    integer     cycle = 0;
    reg [8*8-1:0]  command;
    reg [8*48-1:0] name;
    reg         finished = 1'b0;
    reg         draining = 1'b0;
    integer     drain_wait = 0;
    reg [31:0]  f_index, f_exponent, f_mantissa, f_i, f_q, f_out_i, f_out_q, f_shift, f_rst;

    reg [8*512-1:0] vector_path;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_path))
            vector_path = "requant.vec";
        vectors = $fopen(vector_path, "r");
        if (vectors == 0) begin
            $display("cannot open vector file");
            $finish;
        end
        open_group("protocol");
    end

    task push_expected;
        integer slot;
        begin
            if (queue_tail - queue_head >= QUEUE) begin
                $display("expected queue overflow");
                $finish;
            end
            slot = queue_tail % QUEUE;
            queue_index[slot]    = f_index[8:0];
            queue_i[slot]        = f_out_i[7:0];
            queue_q[slot]        = f_out_q[7:0];
            queue_sum_i[slot]    = f_i[19:0];
            queue_sum_q[slot]    = f_q[19:0];
            queue_exponent[slot] = f_exponent[3:0];
            queue_mantissa[slot] = f_mantissa[7:0];
            queue_shift[slot]    = shift;
            queue_cycle[slot]    = cycle;
            queue_group[slot]    = group_now;
            queue_tail = queue_tail + 1;
        end
    endtask

    // One line is read per step until a line that takes a cycle. A new
    // REQUANT_SHIFT is applied only once every owed beamlet is out, as the
    // register is static while frames flow.
    task next_cycle;
        reg done;
        begin
            done = 1'b0;
            in_valid = 1'b0;
            if (idle_left > 0) begin
                idle_left = idle_left - 1;
                done = 1'b1;
            end else if (draining) begin
                drain_wait = drain_wait + 1;
                if (queue_head == queue_tail || drain_wait > LATENCY_LIMIT + 4) begin
                    draining = 1'b0;
                    shift = f_shift[3:0];
                    idle_left = 2;
                end
                done = 1'b1;
            end
            while (!done && !finished) begin
                status = $fscanf(vectors, "%s", command);
                if (status != 1) begin
                    $display("vector file ended without E");
                    count_check(group_now, 1'b0);
                    finished = 1'b1;
                end else if (command == "V") begin
                    status = $fscanf(vectors, "%h %h %h %h %h %h %h", f_index, f_exponent, f_mantissa, f_i, f_q,
                                     f_out_i, f_out_q);
                    in_valid    = 1'b1;
                    in_index    = f_index[8:0];
                    in_exponent = f_exponent[3:0];
                    in_mantissa = f_mantissa[7:0];
                    in_i        = f_i[19:0];
                    in_q        = f_q[19:0];
                    push_expected;
                    done = 1'b1;
                end else if (command == "I") begin
                    status = $fscanf(vectors, "%d", idle_left);
                    idle_left = idle_left - 1;
                    done = 1'b1;
                end else if (command == "S") begin
                    status = $fscanf(vectors, "%h", f_shift);
                    draining = 1'b1;
                    drain_wait = 0;
                    done = 1'b1;
                end else if (command == "Z") begin
                    status = $fscanf(vectors, "%h", f_rst);
                    rst = f_rst[0];
                    if (rst)
                        queue_head = queue_tail;
                end else if (command == "G") begin
                    status = $fscanf(vectors, "%s", name);
                    open_group(name);
                end else if (command == "E") begin
                    finished = 1'b1;
                end else begin
                    $display("unknown vector command %0s", command);
                    count_check(group_now, 1'b0);
                    finished = 1'b1;
                end
            end
        end
    endtask

    // OUTPUT CHECK
    task check_output;
        integer slot, waited;
        reg ok;
        begin
            if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
                count_check(0, 1'b0);
                if (show_failure(0))
                    $display("FAIL out_valid unknown at cycle %0d", cycle);
            end else if (out_valid && (rst || queue_head == queue_tail)) begin
                count_check(0, 1'b0);
                if (show_failure(0))
                    $display("FAIL out_valid at cycle %0d with no sum owed%0s", cycle, rst ? " (in reset)" : "");
            end else if (out_valid) begin
                slot = queue_head % QUEUE;
                queue_head = queue_head + 1;
                waited = cycle - queue_cycle[slot];
                if (latency < 0)
                    latency = waited;
                ok = out_index === queue_index[slot] && out_i === queue_i[slot] && out_q === queue_q[slot];
                count_check(queue_group[slot], ok);
                if (!ok && show_failure(queue_group[slot]))
                    $display("FAIL index %0d shift %0d e %0d U %0d sums %0d %0d: index %0d beamlets %0d %0d, expected %0d %0d",
                             queue_index[slot], queue_shift[slot], queue_exponent[slot], queue_mantissa[slot],
                             $signed(queue_sum_i[slot]), $signed(queue_sum_q[slot]), out_index,
                             $signed(out_i), $signed(out_q), $signed(queue_i[slot]), $signed(queue_q[slot]));
                count_check(0, waited == latency);
                if (waited != latency && show_failure(0))
                    $display("FAIL index %0d out after %0d cycles, the first after %0d", queue_index[slot], waited,
                             latency);
            end
            if (queue_head != queue_tail && cycle - queue_cycle[queue_head % QUEUE] > LATENCY_LIMIT) begin
                count_check(queue_group[queue_head % QUEUE], 1'b0);
                if (show_failure(queue_group[queue_head % QUEUE]))
                    $display("FAIL index %0d given at cycle %0d: no beamlet within %0d cycles",
                             queue_index[queue_head % QUEUE], queue_cycle[queue_head % QUEUE], LATENCY_LIMIT);
                queue_head = queue_head + 1;
            end
        end
    endtask

    // MAIN LOOP
    always @(negedge clk) begin
        if (cycle == 4)
            rst = 1'b0;
        if (cycle > 4) begin
            check_output;
            if (finished) begin
                in_valid = 1'b0;
                if (queue_head == queue_tail) begin
                    $display("latency %0d cycles", latency);
                    report_and_finish;
                end
            end else begin
                next_cycle;
            end
        end
        cycle = cycle + 1;
    end

endmodule

`default_nettype wire
