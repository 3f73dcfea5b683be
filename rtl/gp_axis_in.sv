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
    input  logic        last_slot,
    input  logic        relock_event,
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
    // The enable comes from the register file across the die, so it is taken
    // here a cycle late, as the frame counter takes CONTROL.enable

    logic enabled_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled_held <= 1'b0;
        end else begin
            enabled_held <= enabled;
        end
    end

    assign seen     = valid_q && enabled_held;
    assign accepted = seen && first_slot;
    assign sample   = accepted ? data_q : 32'd0;

    // ------------------------------------------------------------------------
    // Phase and gap checks
    // ------------------------------------------------------------------------

    // A slot that may be slot 0 but turns out not to be one sees no input,
    // and delivered is already clear then. The gap check is registered, and
    // a relock at the last edge abandons the frame without a gap event: the
    // relock event of the next cycle masks it.

    logic delivered;
    logic gap_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delivered <= 1'b0;
            gap_found <= 1'b0;
        end else begin
            if (first_slot) begin
                delivered <= accepted;
            end
            gap_found <= last_slot && enabled_held && !delivered;
        end
    end

    assign gap_event = gap_found && !relock_event;

    assign phase_error_event = seen && locked && !first_slot;

endmodule
