// Registered copy of a synchronized domain reset for one unit.
`default_nettype none

module reset_copy (
    input  wire clk,
    input  wire reset_in,
    output wire reset
);

    // Every copy of a domain is one flop behind its synchronizer, so all
    // units of the domain leave reset on the same edge.
    /* verilator lint_off PROCASSINIT */
    reg reset_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // The keep attribute stops synthesis from merging the copies back into
    // one flop. It must sit on the process, since a kept reg alone is still
    // merged with its equals.
    (* keep *)
    always @(posedge clk)
        reset_copy <= reset_in;

    assign reset = reset_copy;

endmodule

`default_nettype wire
