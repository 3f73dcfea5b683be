// ============================================================================
// gp_axis_in.sv : stream input register, phase and gap checks
// ============================================================================

module gp_axis_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tvalid,
    input  logic [31:0] tdata,
    input  logic        enabled,
    input  logic        locked,
    input  logic        first_slot,
    input  logic        first_edge,
    input  logic        last_slot,
    output logic        seen,
    output logic        accepted,
    output logic [31:0] sample,
    output logic        phase_error_event,
    output logic        gap_event
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic        valid_q;
    logic [31:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= tvalid;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= tdata;
    end

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    assign seen     = valid_q && enabled;
    assign accepted = seen && first_slot;
    assign sample   = accepted ? data_q : 32'd0;

    // ------------------------------------------------------------------------
    // Phase and gap checks
    // ------------------------------------------------------------------------

    logic delivered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= 1'b0;
        end else if (first_edge) begin
            delivered <= accepted;
        end
    end

    assign phase_error_event = seen && locked && !first_slot;
    assign gap_event         = last_slot && enabled && !delivered;

endmodule
