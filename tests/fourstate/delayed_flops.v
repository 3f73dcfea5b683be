// ============================================================================
// delayed_flops.v : kit scan flop with a clock-to-Q delay
// ============================================================================

`timescale 1ns / 10ps

module fourstate_sdfrbpq #(
    parameter DRIVE = 1
) (
    output Q,
    input  CLK,
    input  D,
    input  RESET_B,
    input  SCD,
    input  SCE
);

    wire cell_q;

    generate
        if (DRIVE == 2) begin : g_drive2
            sg13g2_sdfrbpq_2 u_cell (
                .Q       (cell_q),
                .CLK     (CLK),
                .D       (D),
                .RESET_B (RESET_B),
                .SCD     (SCD),
                .SCE     (SCE)
            );
        end else begin : g_drive1
            sg13g2_sdfrbpq_1 u_cell (
                .Q       (cell_q),
                .CLK     (CLK),
                .D       (D),
                .RESET_B (RESET_B),
                .SCD     (SCD),
                .SCE     (SCE)
            );
        end
    endgenerate

    assign #0.1 Q = cell_q;

endmodule
