// ============================================================================
// gp_corr_store.sv : correlation store banks and read registers
// ============================================================================

module gp_corr_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       select,
    input  logic [3:0]       write,
    input  logic [3:0][8:0]  address,
    input  logic [3:0][63:0] write_data,
    output logic [3:0][63:0] read_data
);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [3:0][63:0] bank_data;

    gp_sram_512x64 u_bank0 (
        .clk        (clk),
        .select     (select[0]),
        .write      (write[0]),
        .address    (address[0]),
        .write_data (write_data[0]),
        .read_data  (bank_data[0])
    );

    gp_sram_512x64 u_bank1 (
        .clk        (clk),
        .select     (select[1]),
        .write      (write[1]),
        .address    (address[1]),
        .write_data (write_data[1]),
        .read_data  (bank_data[1])
    );

    gp_sram_512x64 u_bank2 (
        .clk        (clk),
        .select     (select[2]),
        .write      (write[2]),
        .address    (address[2]),
        .write_data (write_data[2]),
        .read_data  (bank_data[2])
    );

    gp_sram_512x64 u_bank3 (
        .clk        (clk),
        .select     (select[3]),
        .write      (write[3]),
        .address    (address[3]),
        .write_data (write_data[3]),
        .read_data  (bank_data[3])
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------
    // The macro output settles late in the cycle at the slow corner, so each
    // word is registered straight from the pins in the cycle after its read
    // and nothing else is placed on that path.

    logic [3:0] read_done;
    logic [3:0] read_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 4'b0000;
        end else begin
            read_done <= select & ~write;
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_read
        gp_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_done[bank]),
            .test_enable (scan_en),
            .gated_clk   (read_clk[bank])
        );

        logic [63:0] held;

        always_ff @(posedge read_clk[bank]) begin
            held <= bank_data[bank];
        end

        assign read_data[bank] = held;
    end

endmodule
