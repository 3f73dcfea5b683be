// ============================================================================
// gp_mem_pair.sv : two history banks, read registers, bank select
// ============================================================================

module gp_mem_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        access,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    input  logic        read_upper,
    output logic [31:0] read_word
);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    // Address bit 9 selects the bank. Both banks see the same registered
    // address and data; only the selected one is enabled.

    logic [1:0]       select;
    logic [1:0][63:0] bank_data;

    assign select[0] = access && !address[9];
    assign select[1] = access && address[9];

    gp_sram_512x64 u_bank0 (
        .clk        (clk),
        .select     (select[0]),
        .write      (write),
        .address    (address[8:0]),
        .write_data (write_data),
        .read_data  (bank_data[0])
    );

    gp_sram_512x64 u_bank1 (
        .clk        (clk),
        .select     (select[1]),
        .write      (write),
        .address    (address[8:0]),
        .write_data (write_data),
        .read_data  (bank_data[1])
    );

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------
    // The macro output is slow at the slow corner, so each bank's word goes
    // straight into its own register in the cycle after the read.

    logic [1:0] read_done;
    logic       bank_read;
    logic       upper_read;
    logic       bank_held;
    logic       upper_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done  <= 2'b00;
            bank_read  <= 1'b0;
            upper_read <= 1'b0;
            bank_held  <= 1'b0;
            upper_held <= 1'b0;
        end else begin
            read_done  <= select & {2{!write}};
            bank_read  <= address[9];
            upper_read <= read_upper;
            bank_held  <= bank_read;
            upper_held <= upper_read;
        end
    end

    logic [1:0]       read_clk;
    logic [1:0][63:0] read_register;

    for (genvar bank = 0; bank < 2; bank++) begin : g_read
        gp_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_done[bank]),
            .test_enable (scan_en),
            .gated_clk   (read_clk[bank])
        );

        always_ff @(posedge read_clk[bank]) begin
            read_register[bank] <= bank_data[bank];
        end
    end

    // ------------------------------------------------------------------------
    // Bank and half select
    // ------------------------------------------------------------------------

    logic [63:0] held_word;

    assign held_word = bank_held ? read_register[1] : read_register[0];
    assign read_word = upper_held ? held_word[63:32] : held_word[31:0];

endmodule
