// Beamformer: six lanes, the I and Q adder trees and the weight port.
`default_nettype none

module beamformer (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,
    input  wire        active_bank,

    input  wire        issue_valid,
    input  wire [8:0]  issue_index,     // 2 slot + pol
    input  wire [71:0] issue_i,
    input  wire [71:0] issue_q,

    output reg         partial_valid,
    output reg  [8:0]  partial_index,
    output wire [17:0] partial_i,
    output wire [17:0] partial_q,

    input  wire        ctrl_clk,
    input  wire        ctrl_rst,
    input  wire        wport_en,
    input  wire        wport_we,
    input  wire        wport_bank,
    input  wire [3:0]  wport_path,
    input  wire [7:0]  wport_slot,
    input  wire [31:0] wport_wdata,
    output reg  [31:0] wport_rdata
);

    localparam LATENCY = 11;

    // BANK FOR THE BLOCK
    // An issue in the tick cycle already belongs to the new block, so it
    // takes the bank straight from the port.
    reg  bank;
    wire issue_bank = tick ? active_bank : bank;

    always @(posedge clk) begin
        if (rst)
            bank <= 1'b0;
        else if (tick)
            bank <= active_bank;
    end

    wire [9:0] read_address = {issue_bank, issue_index[0], issue_index[8:1]};

    // WEIGHT PORT DECODE
    wire [2:0] port_lane    = wport_path[3:1];
    wire       port_request = wport_en && !ctrl_rst && port_lane < 3'd6;
    wire [9:0] port_address = {wport_bank, wport_path[0], wport_slot};

    reg        readback_pending;
    reg  [2:0] readback_lane;
    wire [31:0] lane_rdata [0:5];

    always @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            readback_pending <= 1'b0;
            readback_lane    <= 3'd0;
            wport_rdata      <= 32'd0;
        end else begin
            readback_pending <= wport_en && !wport_we;
            readback_lane    <= port_lane;
            if (readback_pending)
                wport_rdata <= readback_lane < 3'd6 ? lane_rdata[readback_lane] : 32'd0;
        end
    end

    // LANES
    wire [173:0] terms_i, terms_q;

    genvar a;
    generate
        for (a = 0; a < 6; a = a + 1) begin : g_lane
            wire [28:0] product_i, product_q;

            bf_lane lane (
                .clk          (clk),
                .read_address (read_address),
                .sample_i     (issue_i[12*a+11:12*a]),
                .sample_q     (issue_q[12*a+11:12*a]),
                .product_i    (product_i),
                .product_q    (product_q),
                .ctrl_clk     (ctrl_clk),
                .port_enable  (port_request && port_lane == a),
                .port_write   (wport_we),
                .port_address (port_address),
                .port_wdata   (wport_wdata),
                .port_rdata   (lane_rdata[a])
            );

            assign terms_i[29*a+28:29*a] = product_i;
            assign terms_q[29*a+28:29*a] = product_q;
        end
    endgenerate

    // ADDER TREES
    bf_tree tree_i (.clk(clk), .terms(terms_i), .partial(partial_i));
    bf_tree tree_q (.clk(clk), .terms(terms_q), .partial(partial_q));

    // VALID AND INDEX PIPELINE
    reg [LATENCY-2:0]         valid_delay;
    reg [9*(LATENCY-1)-1:0]   index_delay;

    always @(posedge clk) begin
        if (rst) begin
            valid_delay   <= {(LATENCY-1){1'b0}};
            partial_valid <= 1'b0;
        end else begin
            valid_delay   <= {valid_delay[LATENCY-3:0], issue_valid};
            partial_valid <= valid_delay[LATENCY-2];
        end

        index_delay   <= {index_delay[9*(LATENCY-2)-1:0], issue_index};
        partial_index <= index_delay[9*(LATENCY-1)-1:9*(LATENCY-2)];
    end

endmodule

`default_nettype wire
