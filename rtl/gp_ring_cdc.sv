// ============================================================================
// gp_ring_cdc.sv : ring-to-main request and response handshake
// ============================================================================

module gp_ring_cdc (
    input  logic        test_mode,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_rst_pin_n,
    input  logic        request_valid,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_write_data,
    output logic        response_valid,
    output logic [7:0]  response_status,
    output logic [31:0] response_read_data,
    input  logic        clk,
    input  logic        rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [7:0]  access_status,
    input  logic [31:0] access_read_data
);

    localparam logic [7:0] STATUS_MAIN_RESET = 8'hE0;

    // ------------------------------------------------------------------------
    // Ring half
    // ------------------------------------------------------------------------

    logic main_reset_ring_n;
    logic ring_half_rst_n;
    logic main_alive;
    logic main_ready;
    logic acknowledge;
    logic acknowledge_seen;
    logic waiting;
    logic requested;
    logic request_next;
    logic request_level;
    logic ring_busy;
    logic abort;
    logic complete;

    logic [7:0]  held_status;
    logic [31:0] held_read_data;

    // The main domain's own synchronized reset, not its pin: the ring half
    // answers 0xE0 for as long as the main domain is in reset, also when clk
    // has not run since the pin was released
    gp_reset_sync u_main_reset_ring (
        .clk       (ring_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (main_reset_ring_n)
    );

    assign ring_half_rst_n = ring_rst_n && main_reset_ring_n;

    // A main reset clears both at once, and main_alive stays low until the
    // transfer in progress has been answered. The request therefore cannot
    // rise again for a main domain that left its reset before the ring side
    // saw it. Both fall asynchronously, so the ring state reads main_alive
    // only through u_main_ready_sync.
    always_ff @(posedge ring_clk or negedge ring_half_rst_n) begin
        if (!ring_half_rst_n) begin
            main_alive    <= 1'b0;
            request_level <= 1'b0;
        end else begin
            main_alive    <= main_alive || !ring_busy;
            request_level <= request_next && main_alive;
        end
    end

    gp_sync #(
        .RESET_VALUE (1'b0)
    ) u_main_ready_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (main_alive),
        .data_out (main_ready)
    );

    // Resets to seen, so that a new request waits for a real low acknowledge
    gp_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign ring_busy    = waiting || requested;
    assign abort        = ring_busy && !main_ready;
    assign complete     = requested && main_ready && acknowledge_seen;
    assign request_next = ring_busy && main_ready && !acknowledge_seen;

    // The node holds the request fields until it has the response
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            waiting        <= 1'b0;
            requested      <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            waiting        <= request_valid || (waiting && main_ready && acknowledge_seen);
            requested      <= request_next;
            response_valid <= abort || complete;
        end
    end

    // Response capture
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            response_status    <= 8'h00;
            response_read_data <= 32'h0000_0000;
        end else if (complete) begin
            response_status    <= held_status;
            response_read_data <= held_read_data;
        end else if (abort) begin
            response_status    <= STATUS_MAIN_RESET;
            response_read_data <= 32'h0000_0000;
        end
    end

    // ------------------------------------------------------------------------
    // Main half
    // ------------------------------------------------------------------------

    logic ring_reset_main_n;
    logic ring_ready;
    logic request_seen;
    logic armed;
    logic accessing;
    logic take;

    gp_reset_sync u_ring_reset_main (
        .clk       (clk),
        .rst_in_n  (ring_rst_pin_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_main_n)
    );

    gp_sync #(
        .RESET_VALUE (1'b0)
    ) u_ring_ready_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ring_reset_main_n),
        .data_out (ring_ready)
    );

    // Resets to seen, so that a request still high from before the reset is
    // never taken again
    gp_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    assign take = armed && ring_ready && request_seen;

    // While the ring is in reset the main half takes nothing and goes back to
    // waiting for a low request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed        <= 1'b0;
            accessing    <= 1'b0;
            acknowledge  <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            armed        <= !accessing && !acknowledge && ring_ready && !request_seen;
            accessing    <= take || (accessing && !access_done);
            acknowledge  <= (accessing && access_done) || (acknowledge && request_seen);
            access_valid <= take;
        end
    end

    // Request capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write      <= 1'b0;
            access_address    <= 8'h00;
            access_write_data <= 32'h0000_0000;
        end else if (take) begin
            access_write      <= request_write;
            access_address    <= request_address;
            access_write_data <= request_write_data;
        end
    end

    // No reset: the ring half may sample these in the cycle a main reset
    // arrives, and they must not change under it
    always_ff @(posedge clk) begin
        if (accessing && access_done) begin
            held_status    <= access_status;
            held_read_data <= access_read_data;
        end
    end

endmodule
