// ============================================================================
// gp_weight_control.sv : ring weight writes and RLS updates to the lanes
// ============================================================================

module gp_weight_control
    import gp_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [14:0]                at_edge,
    input  logic                       locked,
    input  logic                       start,
    input  logic                       write_valid,
    input  logic [2:0]                 write_canceller,
    input  logic [3:0]                 write_tap,
    input  logic [23:0]                write_value,
    input  logic                       update_valid,
    input  logic [2:0]                 update_canceller,
    input  logic [REGRESSOR-1:0][23:0] update_weights,
    output logic [REGRESSOR-1:0][23:0] weight_bus,
    output logic [23:0]                ring_value,
    output logic                       update_load,
    output logic                       ring_load_early,
    output logic                       ring_load_late,
    output logic [2:0]                 ring_canceller,
    output logic [3:0]                 ring_tap
);

    localparam int EARLY_EDGE = WEIGHT_EDGE - 1;
    localparam int LATE_EDGE  = WEIGHT_EDGE + 1;

    // ------------------------------------------------------------------------
    // Pending ring write
    // ------------------------------------------------------------------------
    // A write waits for the next window boundary. Every slot but the one
    // issued at the weight edge takes it one edge before the RLS update, so
    // an update of the same canceller overwrites it; that last slot takes it
    // one edge after, unless such an update came. Unlocked, it applies at
    // once. The ring protocol spaces writes far beyond one frame.
    //
    // A relock restarts every estimate, so the relock edge is a window
    // boundary of its own: a write whose early slots are loaded completes
    // there, and no write starts there. The RLS update is given with the
    // frame start and loads even in a relock cycle, as the engine counts it.

    logic        pending;
    logic        armed;
    logic        lost;
    logic        late_edge;

    assign late_edge = at_edge[LATE_EDGE] || start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending        <= 1'b0;
            ring_canceller <= 3'd0;
            ring_tap       <= 4'd0;
            ring_value  <= 24'd0;
        end else if (write_valid) begin
            pending        <= 1'b1;
            ring_canceller <= write_canceller;
            ring_tap       <= write_tap;
            ring_value  <= write_value;
        end else if (!locked || (late_edge && armed)) begin
            pending        <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            lost  <= 1'b0;
        end else if (late_edge) begin
            armed <= 1'b0;
            lost  <= 1'b0;
        end else begin
            if (at_edge[EARLY_EDGE]) begin
                armed <= pending;
            end
            if (update_load && update_canceller == ring_canceller) begin
                lost <= 1'b1;
            end
        end
    end

    assign update_load     = at_edge[WEIGHT_EDGE] && update_valid;
    assign ring_load_early = pending && (!locked || (at_edge[EARLY_EDGE] && !start));
    assign ring_load_late  = pending && (!locked || (late_edge && armed && !lost));

    // ------------------------------------------------------------------------
    // Weight bus
    // ------------------------------------------------------------------------

    for (genvar tap = 0; tap < REGRESSOR; tap++) begin : g_bus
        assign weight_bus[tap] = at_edge[WEIGHT_EDGE] ? update_weights[tap] : ring_value;
    end

endmodule
