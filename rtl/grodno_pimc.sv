// ============================================================================
// grodno_pimc.sv : cross-band PIM and isolation canceller, top
// ============================================================================

module grodno_pimc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx1_dl_tvalid,
    input  logic [31:0] rx1_dl_tdata,
    input  logic        rx1_ul_tvalid,
    input  logic [31:0] rx1_ul_tdata,
    input  logic        rx2_dl_tvalid,
    input  logic [31:0] rx2_dl_tdata,
    input  logic        rx2_ul_tvalid,
    input  logic [31:0] rx2_ul_tdata,
    input  logic        ref1_dl_tvalid,
    input  logic [31:0] ref1_dl_tdata,
    input  logic        ref1_ul_tvalid,
    input  logic [31:0] ref1_ul_tdata,
    input  logic        ref2_dl_tvalid,
    input  logic [31:0] ref2_dl_tdata,
    input  logic        ref2_ul_tvalid,
    input  logic [31:0] ref2_ul_tdata,
    output logic        out1_dl_tvalid,
    output logic [31:0] out1_dl_tdata,
    output logic        out1_ul_tvalid,
    output logic [31:0] out1_ul_tdata,
    output logic        out2_dl_tvalid,
    output logic [31:0] out2_dl_tdata,
    output logic        out2_ul_tvalid,
    output logic [31:0] out2_ul_tdata,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    input  logic        test_mode,
    input  logic        scan_en,
    // Scan chains are stitched into the netlist after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    import gp_pkg::*;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic main_rst_n;
    logic ring_domain_rst_n;

    gp_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (main_rst_n)
    );

    gp_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_domain_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    logic        request_valid;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_write_data;
    logic        response_valid;
    logic [7:0]  response_status;
    logic [31:0] response_read_data;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [7:0]  access_status;
    logic [31:0] access_read_data;

    gp_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_domain_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (response_valid),
        .response_status    (response_status),
        .response_read_data (response_read_data)
    );

    gp_ring_cdc u_ring_cdc (
        .test_mode          (test_mode),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_domain_rst_n),
        .ring_rst_pin_n     (ring_rst_n),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (response_valid),
        .response_status    (response_status),
        .response_read_data (response_read_data),
        .clk                (clk),
        .rst_n              (main_rst_n),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_done        (access_done),
        .access_status      (access_status),
        .access_read_data   (access_read_data)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic                 enable;
    logic [7:0]           input_enable;
    logic [5:0]           adapt_enable;
    logic [3:0][9:0]      delay_iso;
    logic [3:0][9:0]      delay_pim;
    logic [1:0]           pim_select;
    logic [1:0][23:0]     nco_frequency;
    logic [7:0]           rls_decimation;
    logic [7:0]           rls_snapshots;
    logic [3:0]           rls_subwindows;
    logic [6:0]           rls_update_limit;
    logic [7:0]           phase_error_event;
    logic [7:0]           gap_event;
    logic                 relock_event;
    logic                 locked;
    logic [31:0]          frame_index;
    logic [3:0][31:0]     power;
    logic [31:0]          rls_status;
    logic                 weight_write_valid;
    logic [2:0]           weight_write_canceller;
    logic [3:0]           weight_write_tap;
    logic [23:0]          weight_write_value;
    logic [2:0]           weight_read_canceller;
    logic [3:0]           weight_read_tap;
    logic [23:0]          weight_read_value;

    gp_regs u_regs (
        .clk                    (clk),
        .rst_n                  (main_rst_n),
        .access_valid           (access_valid),
        .access_write           (access_write),
        .access_address         (access_address),
        .access_write_data      (access_write_data),
        .access_done            (access_done),
        .access_status          (access_status),
        .access_read_data       (access_read_data),
        .enable                 (enable),
        .input_enable           (input_enable),
        .adapt_enable           (adapt_enable),
        .delay_iso              (delay_iso),
        .delay_pim              (delay_pim),
        .pim_select             (pim_select),
        .nco_frequency          (nco_frequency),
        .rls_decimation         (rls_decimation),
        .rls_snapshots          (rls_snapshots),
        .rls_subwindows         (rls_subwindows),
        .rls_update_limit       (rls_update_limit),
        .phase_error_event      (phase_error_event),
        .gap_event              (gap_event),
        .relock_event           (relock_event),
        .locked                 (locked),
        .frame_index            (frame_index),
        .power                  (power),
        .rls_status             (rls_status),
        .weight_write_valid     (weight_write_valid),
        .weight_write_canceller (weight_write_canceller),
        .weight_write_tap       (weight_write_tap),
        .weight_write_value     (weight_write_value),
        .weight_read_canceller  (weight_read_canceller),
        .weight_read_tap        (weight_read_tap),
        .weight_read_value      (weight_read_value)
    );

    // ------------------------------------------------------------------------
    // Input capture and frame timing
    // ------------------------------------------------------------------------
    // Inputs in INPUT_ENABLE order: rx1_dl, rx1_ul, rx2_dl, rx2_ul, ref1_dl,
    // ref1_ul, ref2_dl, ref2_ul

    logic [14:0]      at_edge;
    logic [14:0]      at_edge_next;
    logic             first_slot;
    logic             start;
    logic             first_edge;
    logic             frame_start;
    logic             flush;
    logic [7:0]       enabled;
    logic [7:0]       seen;
    // References reach the history as their samples, zero when not accepted
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]       accepted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0][31:0] sample;

    assign enabled = input_enable & {8{enable}};

    gp_axis_in u_axis_in_rx1_dl (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (rx1_dl_tvalid),
        .tdata             (rx1_dl_tdata),
        .enabled           (enabled[0]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[0]),
        .accepted          (accepted[0]),
        .sample            (sample[0]),
        .phase_error_event (phase_error_event[0]),
        .gap_event         (gap_event[0])
    );

    gp_axis_in u_axis_in_rx1_ul (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (rx1_ul_tvalid),
        .tdata             (rx1_ul_tdata),
        .enabled           (enabled[1]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[1]),
        .accepted          (accepted[1]),
        .sample            (sample[1]),
        .phase_error_event (phase_error_event[1]),
        .gap_event         (gap_event[1])
    );

    gp_axis_in u_axis_in_rx2_dl (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (rx2_dl_tvalid),
        .tdata             (rx2_dl_tdata),
        .enabled           (enabled[2]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[2]),
        .accepted          (accepted[2]),
        .sample            (sample[2]),
        .phase_error_event (phase_error_event[2]),
        .gap_event         (gap_event[2])
    );

    gp_axis_in u_axis_in_rx2_ul (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (rx2_ul_tvalid),
        .tdata             (rx2_ul_tdata),
        .enabled           (enabled[3]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[3]),
        .accepted          (accepted[3]),
        .sample            (sample[3]),
        .phase_error_event (phase_error_event[3]),
        .gap_event         (gap_event[3])
    );

    gp_axis_in u_axis_in_ref1_dl (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (ref1_dl_tvalid),
        .tdata             (ref1_dl_tdata),
        .enabled           (enabled[4]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[4]),
        .accepted          (accepted[4]),
        .sample            (sample[4]),
        .phase_error_event (phase_error_event[4]),
        .gap_event         (gap_event[4])
    );

    gp_axis_in u_axis_in_ref1_ul (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (ref1_ul_tvalid),
        .tdata             (ref1_ul_tdata),
        .enabled           (enabled[5]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[5]),
        .accepted          (accepted[5]),
        .sample            (sample[5]),
        .phase_error_event (phase_error_event[5]),
        .gap_event         (gap_event[5])
    );

    gp_axis_in u_axis_in_ref2_dl (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (ref2_dl_tvalid),
        .tdata             (ref2_dl_tdata),
        .enabled           (enabled[6]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[6]),
        .accepted          (accepted[6]),
        .sample            (sample[6]),
        .phase_error_event (phase_error_event[6]),
        .gap_event         (gap_event[6])
    );

    gp_axis_in u_axis_in_ref2_ul (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .tvalid            (ref2_ul_tvalid),
        .tdata             (ref2_ul_tdata),
        .enabled           (enabled[7]),
        .locked            (locked),
        .first_slot        (first_slot),
        .last_slot         (at_edge[0]),
        .relock_event      (relock_event),
        .seen              (seen[7]),
        .accepted          (accepted[7]),
        .sample            (sample[7]),
        .phase_error_event (phase_error_event[7]),
        .gap_event         (gap_event[7])
    );

    gp_frame u_frame (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .enable       (enable),
        .seen         (seen),
        .at_edge      (at_edge),
        .at_edge_next (at_edge_next),
        .first_slot   (first_slot),
        .start        (start),
        .first_edge   (first_edge),
        .locked       (locked),
        .frame_index  (frame_index),
        .frame_start  (frame_start),
        .flush        (flush),
        .relock_event (relock_event)
    );

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------
    // Reads of each band: downlink isolation, uplink isolation, then the
    // band's delays of cancellers 4 and 5

    logic [3:0][31:0] band1_delayed;
    logic [3:0][31:0] band2_delayed;
    logic [31:0]      band1_early;
    logic [31:0]      band2_early;

    gp_history u_history1 (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .scan_en         (scan_en),
        .at_edge_next    (at_edge_next),
        .start           (start),
        .first_edge      (first_edge),
        .delay           ({delay_pim[2], delay_pim[0], delay_iso[1], delay_iso[0]}),
        .downlink_sample (sample[4]),
        .uplink_sample   (sample[5]),
        .delayed         (band1_delayed),
        .delayed_early   (band1_early)
    );

    gp_history u_history2 (
        .clk             (clk),
        .rst_n           (main_rst_n),
        .scan_en         (scan_en),
        .at_edge_next    (at_edge_next),
        .start           (start),
        .first_edge      (first_edge),
        .delay           ({delay_pim[3], delay_pim[1], delay_iso[3], delay_iso[2]}),
        .downlink_sample (sample[6]),
        .uplink_sample   (sample[7]),
        .delayed         (band2_delayed),
        .delayed_early   (band2_early)
    );

    // ------------------------------------------------------------------------
    // Basis generator
    // ------------------------------------------------------------------------

    logic [1:0][9:0]  phase_index;
    logic [3:0][31:0] basis;
    logic [31:0]      basis_next;

    gp_nco u_nco4 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .start       (start),
        .advance     (at_edge[0]),
        .frequency   (nco_frequency[0]),
        .phase_index (phase_index[0])
    );

    gp_nco u_nco5 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .start       (start),
        .advance     (at_edge[0]),
        .frequency   (nco_frequency[1]),
        .phase_index (phase_index[1])
    );

    gp_basis u_basis (
        .clk           (clk),
        .rst_n         (main_rst_n),
        .scan_en       (scan_en),
        .at_edge_next  (at_edge_next),
        .start         (start),
        .first_edge    (first_edge),
        .pim_select    (pim_select),
        .band1_early   (band1_early),
        .band2_early   (band2_early),
        .band1_delayed (band1_delayed[3:2]),
        .band2_delayed (band2_delayed[3:2]),
        .phase_index   (phase_index),
        .basis         (basis),
        .basis_next    (basis_next)
    );

    // ------------------------------------------------------------------------
    // Weights
    // ------------------------------------------------------------------------

    logic                          update_valid;
    logic [2:0]                    update_canceller;
    logic [REGRESSOR-1:0][23:0]    update_weights;
    logic [REGRESSOR-1:0][23:0]    weight_bus;
    logic [23:0]                   ring_value;
    logic                          update_load;
    logic                          ring_load_early;
    logic                          ring_load_late;
    logic [2:0]                    ring_canceller;
    logic [3:0]                    ring_tap;

    gp_weight_control u_weight_control (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .at_edge          (at_edge),
        .locked           (locked),
        .start            (start),
        .write_valid      (weight_write_valid),
        .write_canceller  (weight_write_canceller),
        .write_tap        (weight_write_tap),
        .write_value      (weight_write_value),
        .update_valid     (update_valid),
        .update_canceller (update_canceller),
        .update_weights   (update_weights),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap)
    );

    // ------------------------------------------------------------------------
    // MAC lanes
    // ------------------------------------------------------------------------

    logic [NUM_LANES-1:0][31:0]                   iso_sample;
    logic [NUM_LANES-1:0][1:0][ACC_BITS-1:0]      iso_estimate;
    logic [NUM_LANES-1:0][1:0][ACC_BITS-1:0]      pim_sum;
    logic [NUM_LANES-1:0][1:0][ACC_BITS-1:0]      pim_carry;
    logic [NUM_LANES-1:0][ISO_TAPS-1:0][31:0]     iso_line;
    logic [NUM_LANES-1:0][1:0][31:0]              pim_line;
    logic [NUM_LANES-1:0][FRAME_SLOTS-1:0][23:0]  weight;

    assign iso_sample = {band2_delayed[1], band2_delayed[0], band1_delayed[1], band1_delayed[0]};

    gp_mac_lane #(.LANE(0)) u_lane0 (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample[0]),
        .basis_value      (basis[0]),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (iso_estimate[0]),
        .pim_sum          (pim_sum[0]),
        .pim_carry        (pim_carry[0]),
        .iso_line         (iso_line[0]),
        .pim_line         (pim_line[0]),
        .weight           (weight[0])
    );

    gp_mac_lane #(.LANE(1)) u_lane1 (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample[1]),
        .basis_value      (basis[1]),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (iso_estimate[1]),
        .pim_sum          (pim_sum[1]),
        .pim_carry        (pim_carry[1]),
        .iso_line         (iso_line[1]),
        .pim_line         (pim_line[1]),
        .weight           (weight[1])
    );

    gp_mac_lane #(.LANE(2)) u_lane2 (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample[2]),
        .basis_value      (basis[2]),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (iso_estimate[2]),
        .pim_sum          (pim_sum[2]),
        .pim_carry        (pim_carry[2]),
        .iso_line         (iso_line[2]),
        .pim_line         (pim_line[2]),
        .weight           (weight[2])
    );

    gp_mac_lane #(.LANE(3)) u_lane3 (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .scan_en          (scan_en),
        .at_edge_next     (at_edge_next),
        .start            (start),
        .iso_sample       (iso_sample[3]),
        .basis_value      (basis[3]),
        .basis_next       (basis_next),
        .weight_bus       (weight_bus),
        .ring_value       (ring_value),
        .update_load      (update_load),
        .update_canceller (update_canceller),
        .ring_load_early  (ring_load_early),
        .ring_load_late   (ring_load_late),
        .ring_canceller   (ring_canceller),
        .ring_tap         (ring_tap),
        .iso_estimate     (iso_estimate[3]),
        .pim_sum          (pim_sum[3]),
        .pim_carry        (pim_carry[3]),
        .iso_line         (iso_line[3]),
        .pim_line         (pim_line[3]),
        .weight           (weight[3])
    );

    // ------------------------------------------------------------------------
    // Cancel stage
    // ------------------------------------------------------------------------

    logic [1:0][1:0][PIM_BITS-1:0] pim_estimate;
    logic [3:0]                    out_valid;
    logic [3:0][31:0]              out_data;
    logic [3:0][31:0]              result;

    gp_pim_sum u_pim_sum4 (
        .clk          (clk),
        .scan_en      (scan_en),
        .at_edge      (at_edge),
        .first_sum    (pim_sum[0]),
        .first_carry  (pim_carry[0]),
        .second_sum   (pim_sum[1]),
        .second_carry (pim_carry[1]),
        .estimate     (pim_estimate[0])
    );

    gp_pim_sum u_pim_sum5 (
        .clk          (clk),
        .scan_en      (scan_en),
        .at_edge      (at_edge),
        .first_sum    (pim_sum[2]),
        .first_carry  (pim_carry[2]),
        .second_sum   (pim_sum[3]),
        .second_carry (pim_carry[3]),
        .estimate     (pim_estimate[1])
    );

    gp_cancel u_cancel0 (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .first_edge   (first_edge),
        .start        (start),
        .sample_valid (accepted[0]),
        .sample       (sample[0]),
        .iso_estimate (iso_estimate[0]),
        .pim_estimate ('0),
        .out_valid    (out_valid[0]),
        .out_data     (out_data[0]),
        .result       (result[0])
    );

    gp_cancel u_cancel1 (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .first_edge   (first_edge),
        .start        (start),
        .sample_valid (accepted[1]),
        .sample       (sample[1]),
        .iso_estimate (iso_estimate[1]),
        .pim_estimate (pim_estimate[0]),
        .out_valid    (out_valid[1]),
        .out_data     (out_data[1]),
        .result       (result[1])
    );

    gp_cancel u_cancel2 (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .first_edge   (first_edge),
        .start        (start),
        .sample_valid (accepted[2]),
        .sample       (sample[2]),
        .iso_estimate (iso_estimate[2]),
        .pim_estimate ('0),
        .out_valid    (out_valid[2]),
        .out_data     (out_data[2]),
        .result       (result[2])
    );

    gp_cancel u_cancel3 (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .first_edge   (first_edge),
        .start        (start),
        .sample_valid (accepted[3]),
        .sample       (sample[3]),
        .iso_estimate (iso_estimate[3]),
        .pim_estimate (pim_estimate[1]),
        .out_valid    (out_valid[3]),
        .out_data     (out_data[3]),
        .result       (result[3])
    );

    assign out1_dl_tvalid = out_valid[0];
    assign out1_dl_tdata  = out_data[0];
    assign out1_ul_tvalid = out_valid[1];
    assign out1_ul_tdata  = out_data[1];
    assign out2_dl_tvalid = out_valid[2];
    assign out2_dl_tdata  = out_data[2];
    assign out2_ul_tvalid = out_valid[3];
    assign out2_ul_tdata  = out_data[3];

    gp_power_meter u_power_meter (
        .clk       (clk),
        .rst_n     (main_rst_n),
        .scan_en   (scan_en),
        .at_edge   (at_edge),
        .start     (start),
        .out_valid (out_valid),
        .result    (result),
        .power     (power)
    );

    // ------------------------------------------------------------------------
    // RLS engine
    // ------------------------------------------------------------------------

    logic [2:0]                 snapshot_canceller;
    logic                       snapshot_valid;
    logic [31:0]                snapshot_frame;
    logic [REGRESSOR-1:0][31:0] snapshot_regressor;
    logic [31:0]                snapshot_desired;
    logic [REGRESSOR-1:0][23:0] current_weights;
    logic [31:0]                desired_sample;
    logic [1:0][ACC_BITS-1:0]   desired_iso;
    logic [1:0][PIM_BITS-1:0]   desired_pim;
    logic [31:0]                desired;

    // The desired signal has no stream of its own
    /* verilator lint_off UNUSEDSIGNAL */
    logic                       desired_valid;
    logic [31:0]                desired_data;
    /* verilator lint_on UNUSEDSIGNAL */

    gp_cancel u_desired (
        .clk          (clk),
        .rst_n        (main_rst_n),
        .scan_en      (scan_en),
        .first_edge   (first_edge),
        .start        (start),
        .sample_valid (1'b0),
        .sample       (desired_sample),
        .iso_estimate (desired_iso),
        .pim_estimate (desired_pim),
        .out_valid    (desired_valid),
        .out_data     (desired_data),
        .result       (desired)
    );

    gp_snapshot u_snapshot (
        .clk                   (clk),
        .rst_n                 (main_rst_n),
        .at_edge               (at_edge),
        .frame_index           (frame_index),
        .snapshot_canceller    (snapshot_canceller),
        .weight_read_canceller (weight_read_canceller),
        .weight_read_tap       (weight_read_tap),
        .iso_line              (iso_line),
        .pim_line              (pim_line),
        .basis                 (basis),
        .weight                (weight),
        .receive_sample        (sample[3:0]),
        .uplink_iso_estimate   ({iso_estimate[3], iso_estimate[1]}),
        .pim_estimate          (pim_estimate),
        .desired               (desired),
        .desired_sample        (desired_sample),
        .desired_iso           (desired_iso),
        .desired_pim           (desired_pim),
        .snapshot_valid        (snapshot_valid),
        .snapshot_frame        (snapshot_frame),
        .snapshot_regressor    (snapshot_regressor),
        .snapshot_desired      (snapshot_desired),
        .current_weights       (current_weights),
        .weight_read_value     (weight_read_value)
    );

    gp_rls u_rls (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .frame_index        (frame_index),
        .flush              (flush),
        .adapt_enable       (adapt_enable),
        .rls_decimation     (rls_decimation),
        .rls_snapshots      (rls_snapshots),
        .rls_subwindows     (rls_subwindows),
        .rls_update_limit   (rls_update_limit),
        .snapshot_canceller (snapshot_canceller),
        .snapshot_valid     (snapshot_valid),
        .snapshot_frame     (snapshot_frame),
        .snapshot_regressor (snapshot_regressor),
        .snapshot_desired   (snapshot_desired),
        .current_weights    (current_weights),
        .update_valid       (update_valid),
        .update_canceller   (update_canceller),
        .update_weights     (update_weights),
        .rls_status         (rls_status)
    );

endmodule
