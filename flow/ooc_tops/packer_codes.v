// Out-of-context top of beamlet_packer and grid_codes joined through the code read port, host ports registered.
`default_nettype none

module packer_codes (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   position,
    input  wire [2:0]   ring_size_m1,
    input  wire         mode200,
    input  wire [3:0]   requant_shift,
    input  wire [1:0]   output_enable,
    input  wire         out_header_valid,
    input  wire [31:0]  out_second,
    input  wire [17:0]  out_block,
    input  wire [7:0]   out_contributors,
    input  wire [7:0]   out_partial,
    input  wire         out_saturated,
    input  wire         out_disturbed,
    input  wire         out_grid_lost,
    input  wire         out_code_bank,
    input  wire         sum_valid,
    input  wire [8:0]   sum_index,
    input  wire [19:0]  sum_i,
    input  wire [19:0]  sum_q,
    input  wire         sum_saturated,
    output wire [2:0]   packet_drop,

    input  wire         active_bank,
    input  wire         weights_armed,
    input  wire         grid_hold,
    input  wire         grid_hold_rise,
    input  wire         code_req,
    input  wire         code_write,
    input  wire         code_field,
    input  wire         code_both,
    input  wire         code_pol,
    input  wire         code_active,
    input  wire [7:0]   code_slot,
    input  wire [7:0]   code_wdata,
    input  wire         code_range_ok,
    output reg          code_done,
    output reg  [3:0]   code_status,
    output reg  [7:0]   code_rdata,

    input  wire         eth_clk,
    input  wire         eth_rst,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [47:0]  dest_mac,
    input  wire [31:0]  dest_ip,
    input  wire [15:0]  dest_port0,
    input  wire [15:0]  dest_port1,
    output wire [7:0]   port0_tx_data,
    output wire         port0_tx_en,
    output wire         port0_tx_er,
    output wire [7:0]   port1_tx_data,
    output wire         port1_tx_en,
    output wire         port1_tx_er
);

    // HOST INPUT REGISTERS
    reg        rst_1, active_bank_1, weights_armed_1, grid_hold_1, grid_hold_rise_1;
    reg        code_req_1, code_write_1, code_field_1, code_both_1, code_pol_1, code_active_1, code_range_ok_1;
    reg [7:0]  code_slot_1, code_wdata_1;

    always @(posedge clk) begin
        rst_1            <= rst;
        active_bank_1    <= active_bank;
        weights_armed_1  <= weights_armed;
        grid_hold_1      <= grid_hold;
        grid_hold_rise_1 <= grid_hold_rise;
        code_req_1       <= code_req;
        code_write_1     <= code_write;
        code_field_1     <= code_field;
        code_both_1      <= code_both;
        code_pol_1       <= code_pol;
        code_active_1    <= code_active;
        code_range_ok_1  <= code_range_ok;
        code_slot_1      <= code_slot;
        code_wdata_1     <= code_wdata;
    end

    // CODE MEMORIES
    wire       code_rd_en, code_rd_bank, code_rd_pol;
    wire [7:0] code_rd_slot;
    wire [3:0] code_exponent;
    wire [7:0] code_mantissa;
    wire       done;
    wire [3:0] status;
    wire [7:0] rdata;

    grid_codes codes (
        .clk              (clk),
        .rst              (rst_1),
        .active_bank      (active_bank_1),
        .weights_armed    (weights_armed_1),
        .grid_hold        (grid_hold_1),
        .grid_hold_rise   (grid_hold_rise_1),
        .code_req         (code_req_1),
        .code_write       (code_write_1),
        .code_field       (code_field_1),
        .code_both        (code_both_1),
        .code_pol         (code_pol_1),
        .code_active      (code_active_1),
        .code_slot        (code_slot_1),
        .code_wdata       (code_wdata_1),
        .code_range_ok    (code_range_ok_1),
        .code_done        (done),
        .code_status      (status),
        .code_rdata       (rdata),
        .requant_rd_en    (code_rd_en),
        .requant_rd_bank  (code_rd_bank),
        .requant_rd_slot  (code_rd_slot),
        .requant_rd_pol   (code_rd_pol),
        .requant_exponent (code_exponent),
        .requant_mantissa (code_mantissa)
    );

    // HOST OUTPUT REGISTERS
    always @(posedge clk) begin
        code_done   <= done;
        code_status <= status;
        code_rdata  <= rdata;
    end

    // PACKER
    beamlet_packer packer (
        .clk              (clk),
        .rst              (rst_1),
        .position         (position),
        .ring_size_m1     (ring_size_m1),
        .mode200          (mode200),
        .requant_shift    (requant_shift),
        .output_enable    (output_enable),
        .out_header_valid (out_header_valid),
        .out_second       (out_second),
        .out_block        (out_block),
        .out_contributors (out_contributors),
        .out_partial      (out_partial),
        .out_saturated    (out_saturated),
        .out_disturbed    (out_disturbed),
        .out_grid_lost    (out_grid_lost),
        .out_code_bank    (out_code_bank),
        .sum_valid        (sum_valid),
        .sum_index        (sum_index),
        .sum_i            (sum_i),
        .sum_q            (sum_q),
        .sum_saturated    (sum_saturated),
        .packet_drop      (packet_drop),
        .code_rd_en       (code_rd_en),
        .code_rd_bank     (code_rd_bank),
        .code_rd_slot     (code_rd_slot),
        .code_rd_pol      (code_rd_pol),
        .code_exponent    (code_exponent),
        .code_mantissa    (code_mantissa),
        .eth_clk          (eth_clk),
        .eth_rst          (eth_rst),
        .src_mac          (src_mac),
        .src_ip           (src_ip),
        .dest_mac         (dest_mac),
        .dest_ip          (dest_ip),
        .dest_port0       (dest_port0),
        .dest_port1       (dest_port1),
        .port0_tx_data    (port0_tx_data),
        .port0_tx_en      (port0_tx_en),
        .port0_tx_er      (port0_tx_er),
        .port1_tx_data    (port1_tx_data),
        .port1_tx_en      (port1_tx_en),
        .port1_tx_er      (port1_tx_er)
    );

endmodule

`default_nettype wire
