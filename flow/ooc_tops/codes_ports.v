// Out-of-context top of arm_control and grid_codes with a register on every port.
`default_nettype none

module codes_ports (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,
    input  wire        mode200,
    input  wire        tick,
    input  wire [31:0] tick_second,
    input  wire [17:0] tick_block,
    input  wire        tick_seated,
    input  wire        tick_ahead,
    input  wire [31:0] tick_ahead_second,
    input  wire        tick_ahead_seated,
    input  wire        arm_req,
    input  wire        arm_kind,
    input  wire [31:0] arm_second,
    input  wire        disarm_req,
    input  wire [1:0]  disarm_kind,
    input  wire        set_weight_number_en,
    input  wire [7:0]  set_weight_number,
    input  wire        frame_idle_grid,
    input  wire [7:0]  frame_weight_set,
    input  wire        code_req,
    input  wire        code_write,
    input  wire        code_field,
    input  wire        code_both,
    input  wire        code_pol,
    input  wire        code_active,
    input  wire [7:0]  code_slot,
    input  wire [7:0]  code_wdata,
    input  wire        code_range_ok,
    input  wire        requant_rd_en,
    input  wire        requant_rd_bank,
    input  wire [7:0]  requant_rd_slot,
    input  wire        requant_rd_pol,
    output reg         arm_done,
    output reg  [3:0]  arm_status,
    output reg         active_bank,
    output reg  [7:0]  weight_set_number,
    output reg  [1:0]  weight_arm_state,
    output reg  [7:0]  idle_weight_set_number,
    output reg         grid_hold,
    output reg         code_done,
    output reg  [3:0]  code_status,
    output reg  [7:0]  code_rdata,
    output reg  [3:0]  requant_exponent,
    output reg  [7:0]  requant_mantissa
);

    // INPUT REGISTERS
    reg        rst_1, por_1, mode200_1, tick_1, tick_seated_1, tick_ahead_1, tick_ahead_seated_1;
    reg [31:0] tick_second_1, tick_ahead_second_1, arm_second_1;
    reg [17:0] tick_block_1;
    reg        arm_req_1, arm_kind_1, disarm_req_1, set_en_1, frame_idle_1;
    reg [1:0]  disarm_kind_1;
    reg [7:0]  set_number_1, frame_set_1;
    reg        req_1, write_1, field_1, both_1, pol_1, active_1, range_1;
    reg [7:0]  slot_1, wdata_1;
    reg        rd_en_1, rd_bank_1, rd_pol_1;
    reg [7:0]  rd_slot_1;

    always @(posedge clk) begin
        rst_1 <= rst; por_1 <= por; mode200_1 <= mode200; tick_1 <= tick; tick_seated_1 <= tick_seated;
        tick_ahead_1 <= tick_ahead; tick_ahead_seated_1 <= tick_ahead_seated; tick_second_1 <= tick_second;
        tick_ahead_second_1 <= tick_ahead_second; arm_second_1 <= arm_second; tick_block_1 <= tick_block;
        arm_req_1 <= arm_req; arm_kind_1 <= arm_kind; disarm_req_1 <= disarm_req; disarm_kind_1 <= disarm_kind;
        set_en_1 <= set_weight_number_en; set_number_1 <= set_weight_number;
        frame_idle_1 <= frame_idle_grid; frame_set_1 <= frame_weight_set;
        req_1 <= code_req; write_1 <= code_write; field_1 <= code_field; both_1 <= code_both; pol_1 <= code_pol;
        active_1 <= code_active; range_1 <= code_range_ok; slot_1 <= code_slot; wdata_1 <= code_wdata;
        rd_en_1 <= requant_rd_en; rd_bank_1 <= requant_rd_bank; rd_pol_1 <= requant_rd_pol;
        rd_slot_1 <= requant_rd_slot;
    end

    // UNITS
    wire        u_arm_done, u_bank, u_armed, u_hold, u_rise, u_done;
    wire [3:0]  u_arm_status, u_status, u_exponent;
    wire [7:0]  u_number, u_idle, u_rdata, u_mantissa;
    wire [1:0]  u_state;

    /* verilator lint_off PINCONNECTEMPTY */
    arm_control arms (
        .clk (clk), .rst (rst_1), .por (por_1), .mode200 (mode200_1), .tick (tick_1), .tick_second (tick_second_1),
        .tick_block (tick_block_1), .tick_seated (tick_seated_1), .tick_ahead (tick_ahead_1),
        .tick_ahead_second (tick_ahead_second_1), .tick_ahead_seated (tick_ahead_seated_1),
        .arm_req (arm_req_1), .arm_kind (arm_kind_1), .arm_second (arm_second_1), .arm_done (u_arm_done),
        .arm_status (u_arm_status), .disarm_req (disarm_req_1), .disarm_kind (disarm_kind_1),
        .set_weight_number_en (set_en_1), .set_weight_number (set_number_1), .set_select_number_en (1'b0),
        .set_select_number (8'd0), .set_select_slots_en (1'b0), .set_select_slots (32'd0),
        .frame_idle_grid (frame_idle_1), .frame_weight_set (frame_set_1), .active_bank (u_bank),
        .weight_set_number (u_number), .select_number (), .select_slots (), .weight_arm_state (u_state),
        .weights_armed (u_armed), .select_armed (), .armed_second_weights (), .armed_second_select (),
        .idle_weight_set_number (u_idle), .idle_select_number (), .idle_select_slots (), .grid_hold (u_hold),
        .grid_hold_rise (u_rise)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    grid_codes codes (
        .clk (clk), .rst (rst_1), .active_bank (u_bank), .weights_armed (u_armed), .grid_hold (u_hold),
        .grid_hold_rise (u_rise), .code_req (req_1), .code_write (write_1), .code_field (field_1),
        .code_both (both_1), .code_pol (pol_1), .code_active (active_1), .code_slot (slot_1), .code_wdata (wdata_1),
        .code_range_ok (range_1), .code_done (u_done), .code_status (u_status), .code_rdata (u_rdata),
        .requant_rd_en (rd_en_1), .requant_rd_bank (rd_bank_1), .requant_rd_slot (rd_slot_1),
        .requant_rd_pol (rd_pol_1), .requant_exponent (u_exponent), .requant_mantissa (u_mantissa)
    );

    // OUTPUT REGISTERS
    always @(posedge clk) begin
        arm_done <= u_arm_done; arm_status <= u_arm_status; active_bank <= u_bank; weight_set_number <= u_number;
        weight_arm_state <= u_state; idle_weight_set_number <= u_idle; grid_hold <= u_hold;
        code_done <= u_done; code_status <= u_status; code_rdata <= u_rdata;
        requant_exponent <= u_exponent; requant_mantissa <= u_mantissa;
    end

endmodule

`default_nettype wire
