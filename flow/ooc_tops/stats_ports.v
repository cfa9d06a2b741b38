// Out-of-context top of subband_power and path_stats on one issue stream, with a register on every port.
`default_nettype none
module stats_ports (
    input  wire        clk, rst, por, tick, tick_seated, tick_restart, tick_valid_a, tick_valid_b,
    input  wire [31:0] tick_second,
    input  wire [17:0] tick_block,
    input  wire [3:0]  tick_epoch,
    input  wire        issue_valid,
    input  wire [8:0]  issue_index,
    input  wire [71:0] issue_i, issue_q,
    input  wire        dc_slot_we,
    input  wire [7:0]  dc_slot_wdata,
    input  wire [35:0] beamlet_sets,
    input  wire        rd_req, rd_unit, rd_bank, st_req,
    input  wire [11:0] rd_index,
    output reg         sp_ack, st_ack,
    output reg  [56:0] sp_data,
    output reg  [5:0]  sp_tag,
    output reg  [31:0] st_data,
    output reg  [7:0]  dc_slot
);
    reg        rst_1, por_1, tick_1, seated_1, restart_1, va_1, vb_1, iv_1, we_1, rq_1, ru_1, rb_1, sq_1;
    reg [31:0] second_1; reg [17:0] block_1; reg [3:0] epoch_1; reg [8:0] index_1; reg [71:0] i_1, q_1;
    reg [7:0]  wdata_1; reg [35:0] sets_1; reg [11:0] ri_1;
    always @(posedge clk) begin
        rst_1 <= rst; por_1 <= por; tick_1 <= tick; seated_1 <= tick_seated; restart_1 <= tick_restart;
        va_1 <= tick_valid_a; vb_1 <= tick_valid_b; second_1 <= tick_second; block_1 <= tick_block; epoch_1 <= tick_epoch;
        iv_1 <= issue_valid; index_1 <= issue_index; i_1 <= issue_i; q_1 <= issue_q; we_1 <= dc_slot_we;
        wdata_1 <= dc_slot_wdata; sets_1 <= beamlet_sets; rq_1 <= rd_req; ru_1 <= rd_unit; rb_1 <= rd_bank;
        sq_1 <= st_req; ri_1 <= rd_index;
    end
    wire a0, a1; wire [56:0] d0; wire [5:0] t0; wire [31:0] d1; wire [7:0] dc;
    subband_power sp (.clk(clk), .rst(rst_1), .tick(tick_1), .tick_second(second_1), .tick_epoch(epoch_1),
        .tick_seated(seated_1),
`ifdef RESTART_PORTS
        .tick_restart(restart_1),
`endif
        .issue_valid(iv_1), .issue_index(index_1), .issue_i(i_1), .issue_q(q_1),
        .rd_req(rq_1), .rd_unit(ru_1), .rd_bank(rb_1), .rd_index(ri_1), .rd_ack(a0), .rd_data(d0), .rd_tag(t0));
    path_stats ps (.clk(clk), .rst(rst_1), .por(por_1), .tick(tick_1), .tick_second(second_1), .tick_block(block_1),
        .tick_epoch(epoch_1), .tick_seated(seated_1),
`ifdef RESTART_PORTS
        .tick_restart(restart_1),
`endif
        .tick_valid_a(va_1), .tick_valid_b(vb_1), .issue_valid(iv_1), .issue_index(index_1), .issue_i(i_1),
        .issue_q(q_1), .dc_slot_we(we_1), .dc_slot_wdata(wdata_1), .dc_slot(dc), .beamlet_sets(sets_1),
        .rd_req(sq_1), .rd_bank(rb_1), .rd_index(ri_1), .rd_ack(a1), .rd_data(d1));
    always @(posedge clk) begin
        sp_ack <= a0; sp_data <= d0; sp_tag <= t0; st_ack <= a1; st_data <= d1; dc_slot <= dc;
    end
endmodule
`default_nettype wire
