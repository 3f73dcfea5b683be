// ============================================================================
// ring_reset.sv : ring crossing against its mutant, shared inputs
// ============================================================================

module ring_reset (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_write_data,
    input  logic        access_done,
    input  logic [7:0]  access_status,
    input  logic [31:0] access_read_data
);

    // ------------------------------------------------------------------------
    // Reset synchronizers of both domains, as in the block
    // ------------------------------------------------------------------------

    logic main_rst_n;
    logic ring_domain_rst_n;

    gp_reset_sync u_main_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (main_rst_n)
    );

    gp_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ring_domain_rst_n)
    );

    // ------------------------------------------------------------------------
    // Original and mutant on the same inputs
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        response_valid;
        logic [7:0]  response_status;
        logic [31:0] response_read_data;
        logic        access_valid;
        logic        access_write;
        logic [7:0]  access_address;
        logic [31:0] access_write_data;
    } crossing_outputs_t;

    crossing_outputs_t original;
    crossing_outputs_t mutant;

    gp_ring_cdc u_original (
        .test_mode          (1'b0),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_domain_rst_n),
        .ring_rst_pin_n     (ring_rst_n),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (original.response_valid),
        .response_status    (original.response_status),
        .response_read_data (original.response_read_data),
        .clk                (clk),
        .rst_n              (main_rst_n),
        .access_valid       (original.access_valid),
        .access_write       (original.access_write),
        .access_address     (original.access_address),
        .access_write_data  (original.access_write_data),
        .access_done        (access_done),
        .access_status      (access_status),
        .access_read_data   (access_read_data)
    );

    gp_ring_cdc_mutant u_mutant (
        .test_mode          (1'b0),
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_domain_rst_n),
        .ring_rst_pin_n     (ring_rst_n),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .response_valid     (mutant.response_valid),
        .response_status    (mutant.response_status),
        .response_read_data (mutant.response_read_data),
        .clk                (clk),
        .rst_n              (main_rst_n),
        .access_valid       (mutant.access_valid),
        .access_write       (mutant.access_write),
        .access_address     (mutant.access_address),
        .access_write_data  (mutant.access_write_data),
        .access_done        (access_done),
        .access_status      (access_status),
        .access_read_data   (access_read_data)
    );

    // ------------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------------
    // Every flop starts at zero, as in the sign-off command's proofs, because
    // the answer registers have no reset and start the two copies apart
    // otherwise. The interface requires clk to run for register access, so
    // clk rises at least once between two rising edges of ring_clk, as it
    // does at 115.2 and 20 MHz. Without this, a ring reset and a request
    // while clk is stopped part the two, as the interface describes.

    logic clk_last;
    logic ring_clk_last;
    logic clk_rose;
    logic ring_clk_rose;
    logic clk_rose_since;

    assign clk_rose      = clk && !clk_last;
    assign ring_clk_rose = ring_clk && !ring_clk_last;

    always @($global_clock) begin
        clk_last        <= clk;
        ring_clk_last   <= ring_clk;
        if (ring_clk_rose) begin
            clk_rose_since <= 1'b0;
        end else if (clk_rose) begin
            clk_rose_since <= 1'b1;
        end
    end

    always_comb begin
        if (ring_clk_rose) begin
            assume (clk_rose_since);
        end
        assert (mutant == original);
    end

endmodule
