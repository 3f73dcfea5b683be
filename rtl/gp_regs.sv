// ============================================================================
// gp_regs.sv : control and status register file
// ============================================================================

module gp_regs (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               access_valid,
    input  logic               access_write,
    input  logic [7:0]         access_address,
    // No register has a field in bit 31
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]        access_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               access_done,
    output logic [7:0]         access_status,
    output logic [31:0]        access_read_data,
    output logic               enable,
    output logic [7:0]         input_enable,
    output logic [5:0]         adapt_enable,
    output logic [3:0][9:0]    delay_iso,
    output logic [3:0][9:0]    delay_pim,
    output logic [1:0]         pim_select,
    output logic [1:0][23:0]   nco_frequency,
    output logic [7:0]         rls_decimation,
    output logic [7:0]         rls_snapshots,
    output logic [3:0]         rls_subwindows,
    output logic [6:0]         rls_update_limit,
    input  logic [7:0]         phase_error_event,
    input  logic [7:0]         gap_event,
    input  logic               relock_event,
    input  logic               locked,
    input  logic [31:0]        frame_index,
    input  logic [3:0][31:0]   power,
    input  logic [31:0]        rls_status,
    output logic               weight_write_valid,
    output logic [2:0]         weight_write_canceller,
    output logic [3:0]         weight_write_tap,
    output logic [23:0]        weight_write_value,
    output logic [2:0]         weight_read_canceller,
    output logic [3:0]         weight_read_tap,
    input  logic [23:0]        weight_read_value
);

    // ------------------------------------------------------------------------
    // Map
    // ------------------------------------------------------------------------

    localparam logic [7:0]  ADDRESS_ID            = 8'h00;
    localparam logic [7:0]  ADDRESS_CONTROL       = 8'h01;
    localparam logic [7:0]  ADDRESS_INPUT_ENABLE  = 8'h02;
    localparam logic [7:0]  ADDRESS_ADAPT_ENABLE  = 8'h03;
    localparam logic [7:0]  ADDRESS_DELAY_ISO0    = 8'h04;
    localparam logic [7:0]  ADDRESS_DELAY_ISO1    = 8'h05;
    localparam logic [7:0]  ADDRESS_DELAY_ISO2    = 8'h06;
    localparam logic [7:0]  ADDRESS_DELAY_ISO3    = 8'h07;
    localparam logic [7:0]  ADDRESS_DELAY_PIM0    = 8'h08;
    localparam logic [7:0]  ADDRESS_DELAY_PIM1    = 8'h09;
    localparam logic [7:0]  ADDRESS_DELAY_PIM2    = 8'h0A;
    localparam logic [7:0]  ADDRESS_DELAY_PIM3    = 8'h0B;
    localparam logic [7:0]  ADDRESS_PIM_SELECT    = 8'h0C;
    localparam logic [7:0]  ADDRESS_NCO4          = 8'h0D;
    localparam logic [7:0]  ADDRESS_NCO5          = 8'h0E;
    localparam logic [7:0]  ADDRESS_RLS_CONFIG    = 8'h10;
    localparam logic [7:0]  ADDRESS_STATUS        = 8'h11;
    localparam logic [7:0]  ADDRESS_RLS_STATUS    = 8'h12;
    localparam logic [7:0]  ADDRESS_FRAME_INDEX   = 8'h13;
    localparam logic [7:0]  ADDRESS_POWER0        = 8'h14;
    localparam logic [7:0]  ADDRESS_POWER1        = 8'h15;
    localparam logic [7:0]  ADDRESS_POWER2        = 8'h16;
    localparam logic [7:0]  ADDRESS_POWER3        = 8'h17;

    localparam logic [31:0] IDENTITY              = 32'h4750_4D43;
    localparam logic [31:0] RLS_STATUS_FIELDS     = 32'h007F_FFF7;

    localparam logic [7:0]  STATUS_WRITE_DONE     = 8'h81;
    localparam logic [7:0]  STATUS_READ_DONE      = 8'h82;
    localparam logic [7:0]  STATUS_REFUSED        = 8'hE2;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic        weight_region;
    logic [2:0]  weight_canceller;
    logic [3:0]  weight_tap;
    logic        weight_mapped;
    logic        plain_mapped;
    logic        plain_read_only;
    logic        writable;
    logic        write_access;

    // Weights sit at 0x40 + 16 c + k for cancellers 0 to 5
    assign weight_region    = access_address[7:4] >= 4'h4 && access_address[7:4] <= 4'h9;
    assign weight_canceller = 3'(access_address[7:4] - 4'h4);
    assign weight_tap       = access_address[3:0];
    assign weight_mapped    = weight_region && (weight_canceller[2] ? weight_tap <= 4'd5 : weight_tap <= 4'd11);

    always_comb begin
        plain_mapped    = 1'b1;
        plain_read_only = 1'b0;
        case (access_address)
            ADDRESS_ID,
            ADDRESS_RLS_STATUS,
            ADDRESS_FRAME_INDEX,
            ADDRESS_POWER0,
            ADDRESS_POWER1,
            ADDRESS_POWER2,
            ADDRESS_POWER3:        plain_read_only = 1'b1;
            ADDRESS_CONTROL,
            ADDRESS_INPUT_ENABLE,
            ADDRESS_ADAPT_ENABLE,
            ADDRESS_DELAY_ISO0,
            ADDRESS_DELAY_ISO1,
            ADDRESS_DELAY_ISO2,
            ADDRESS_DELAY_ISO3,
            ADDRESS_DELAY_PIM0,
            ADDRESS_DELAY_PIM1,
            ADDRESS_DELAY_PIM2,
            ADDRESS_DELAY_PIM3,
            ADDRESS_PIM_SELECT,
            ADDRESS_NCO4,
            ADDRESS_NCO5,
            ADDRESS_RLS_CONFIG,
            ADDRESS_STATUS:        ;
            default:               plain_mapped = 1'b0;
        endcase
    end

    assign writable     = weight_mapped || (plain_mapped && !plain_read_only);
    assign write_access = access_valid && access_write;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic [7:0] write_decimation;
    logic [7:0] write_snapshots;
    logic [3:0] write_subwindows;
    logic [6:0] write_update_limit;

    // RLS_CONFIG fields are limited as they are written
    always_comb begin
        write_decimation = access_write_data[7:0];
        if (access_write_data[7:0] < 8'd16) begin
            write_decimation = 8'd16;
        end

        write_snapshots = access_write_data[15:8];
        if (access_write_data[15:8] == 8'd0) begin
            write_snapshots = 8'd1;
        end else if (access_write_data[15:8] > 8'd128) begin
            write_snapshots = 8'd128;
        end

        write_subwindows = access_write_data[19:16];
        if (access_write_data[19:16] == 4'd0) begin
            write_subwindows = 4'd1;
        end else if (access_write_data[19:16] > 4'd12) begin
            write_subwindows = 4'd12;
        end

        write_update_limit = access_write_data[30:24];
        if (access_write_data[30:24] == 7'd0) begin
            write_update_limit = 7'd1;
        end else if (access_write_data[30:24] > 7'd64) begin
            write_update_limit = 7'd64;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable           <= 1'b0;
            input_enable     <= 8'hFF;
            adapt_enable     <= 6'd0;
            delay_iso        <= '0;
            delay_pim        <= '0;
            pim_select       <= 2'd0;
            nco_frequency    <= '0;
            rls_decimation   <= 8'd16;
            rls_snapshots    <= 8'd16;
            rls_subwindows   <= 4'd4;
            rls_update_limit <= 7'd32;
        end else if (write_access) begin
            case (access_address)
                ADDRESS_CONTROL:      enable           <= access_write_data[0];
                ADDRESS_INPUT_ENABLE: input_enable     <= access_write_data[7:0];
                ADDRESS_ADAPT_ENABLE: adapt_enable     <= access_write_data[5:0];
                ADDRESS_DELAY_ISO0:   delay_iso[0]     <= access_write_data[9:0];
                ADDRESS_DELAY_ISO1:   delay_iso[1]     <= access_write_data[9:0];
                ADDRESS_DELAY_ISO2:   delay_iso[2]     <= access_write_data[9:0];
                ADDRESS_DELAY_ISO3:   delay_iso[3]     <= access_write_data[9:0];
                ADDRESS_DELAY_PIM0:   delay_pim[0]     <= access_write_data[9:0];
                ADDRESS_DELAY_PIM1:   delay_pim[1]     <= access_write_data[9:0];
                ADDRESS_DELAY_PIM2:   delay_pim[2]     <= access_write_data[9:0];
                ADDRESS_DELAY_PIM3:   delay_pim[3]     <= access_write_data[9:0];
                ADDRESS_PIM_SELECT:   pim_select       <= access_write_data[1:0];
                ADDRESS_NCO4:         nco_frequency[0] <= access_write_data[23:0];
                ADDRESS_NCO5:         nco_frequency[1] <= access_write_data[23:0];
                ADDRESS_RLS_CONFIG: begin
                    rls_decimation   <= write_decimation;
                    rls_snapshots    <= write_snapshots;
                    rls_subwindows   <= write_subwindows;
                    rls_update_limit <= write_update_limit;
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status bits
    // ------------------------------------------------------------------------

    logic [7:0] phase_error;
    logic [7:0] gap;
    logic       relock;
    logic [7:0] clear_phase_error;
    logic [7:0] clear_gap;
    logic       clear_relock;
    logic       status_write;

    assign status_write      = write_access && access_address == ADDRESS_STATUS;
    assign clear_phase_error = status_write ? access_write_data[7:0] : 8'd0;
    assign clear_gap         = status_write ? access_write_data[15:8] : 8'd0;
    assign clear_relock      = status_write && access_write_data[17];

    // An event in the cycle of its clear keeps the bit set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error <= 8'd0;
            gap         <= 8'd0;
            relock      <= 1'b0;
        end else begin
            phase_error <= (phase_error & ~clear_phase_error) | phase_error_event;
            gap         <= (gap & ~clear_gap) | gap_event;
            relock      <= (relock && !clear_relock) || relock_event;
        end
    end

    // ------------------------------------------------------------------------
    // Weight access
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_write_valid     <= 1'b0;
            weight_write_canceller <= 3'd0;
            weight_write_tap       <= 4'd0;
            weight_write_value     <= 24'd0;
            weight_read_canceller  <= 3'd0;
            weight_read_tap        <= 4'd0;
        end else begin
            weight_write_valid <= write_access && weight_mapped;
            if (write_access && weight_mapped) begin
                weight_write_canceller <= weight_canceller;
                weight_write_tap       <= weight_tap;
                weight_write_value     <= {access_write_data[27:16], access_write_data[11:0]};
            end
            if (access_valid && !access_write && weight_mapped) begin
                weight_read_canceller <= weight_canceller;
                weight_read_tap       <= weight_tap;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read and answer
    // ------------------------------------------------------------------------

    logic        pending;
    logic        pending_late;
    logic        pending_write;
    logic        pending_writable;
    logic        pending_mapped;
    logic        pending_weight;
    logic [4:0]  pending_register;
    logic [31:0] read_value;
    logic [7:0]  status_value;

    // The weight read comes back from the lanes across the block. The lanes'
    // side registers it a cycle after the read address, and it is used here
    // in the cycle after that.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending          <= 1'b0;
            pending_late     <= 1'b0;
            pending_write    <= 1'b0;
            pending_writable <= 1'b0;
            pending_mapped   <= 1'b0;
            pending_weight   <= 1'b0;
            pending_register <= 5'd0;
        end else begin
            pending      <= access_valid;
            pending_late <= pending;
            if (access_valid) begin
                pending_write    <= access_write;
                pending_writable <= writable;
                pending_mapped   <= weight_mapped || plain_mapped;
                pending_weight   <= weight_mapped;
                pending_register <= access_address[4:0];
            end
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (pending_weight) begin
            read_value = {{4{weight_read_value[23]}}, weight_read_value[23:12], {4{weight_read_value[11]}},
                          weight_read_value[11:0]};
        end else if (pending_mapped) begin
            case (pending_register)
                ADDRESS_ID[4:0]:           read_value = IDENTITY;
                ADDRESS_CONTROL[4:0]:      read_value = {31'd0, enable};
                ADDRESS_INPUT_ENABLE[4:0]: read_value = {24'd0, input_enable};
                ADDRESS_ADAPT_ENABLE[4:0]: read_value = {26'd0, adapt_enable};
                ADDRESS_DELAY_ISO0[4:0]:   read_value = {22'd0, delay_iso[0]};
                ADDRESS_DELAY_ISO1[4:0]:   read_value = {22'd0, delay_iso[1]};
                ADDRESS_DELAY_ISO2[4:0]:   read_value = {22'd0, delay_iso[2]};
                ADDRESS_DELAY_ISO3[4:0]:   read_value = {22'd0, delay_iso[3]};
                ADDRESS_DELAY_PIM0[4:0]:   read_value = {22'd0, delay_pim[0]};
                ADDRESS_DELAY_PIM1[4:0]:   read_value = {22'd0, delay_pim[1]};
                ADDRESS_DELAY_PIM2[4:0]:   read_value = {22'd0, delay_pim[2]};
                ADDRESS_DELAY_PIM3[4:0]:   read_value = {22'd0, delay_pim[3]};
                ADDRESS_PIM_SELECT[4:0]:   read_value = {30'd0, pim_select};
                ADDRESS_NCO4[4:0]:         read_value = {8'd0, nco_frequency[0]};
                ADDRESS_NCO5[4:0]:         read_value = {8'd0, nco_frequency[1]};
                ADDRESS_RLS_CONFIG[4:0]:   read_value = {1'b0, rls_update_limit, 4'd0, rls_subwindows,
                                                         rls_snapshots, rls_decimation};
                ADDRESS_STATUS[4:0]:       read_value = {14'd0, relock, locked, gap, phase_error};
                ADDRESS_RLS_STATUS[4:0]:   read_value = rls_status & RLS_STATUS_FIELDS;
                ADDRESS_FRAME_INDEX[4:0]:  read_value = frame_index;
                ADDRESS_POWER0[4:0]:       read_value = power[0];
                ADDRESS_POWER1[4:0]:       read_value = power[1];
                ADDRESS_POWER2[4:0]:       read_value = power[2];
                ADDRESS_POWER3[4:0]:       read_value = power[3];
                default:                   read_value = 32'd0;
            endcase
        end
    end

    always_comb begin
        if (pending_write) begin
            status_value = pending_writable ? STATUS_WRITE_DONE : STATUS_REFUSED;
        end else begin
            status_value = pending_mapped ? STATUS_READ_DONE : STATUS_REFUSED;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_done      <= 1'b0;
            access_status    <= 8'h00;
            access_read_data <= 32'd0;
        end else begin
            access_done <= pending_late;
            if (pending_late) begin
                access_status    <= status_value;
                access_read_data <= read_value;
            end
        end
    end

endmodule
