// ----------------------------------------------------------------------------
// capture_bank.sv : capture SRAM with its read data register
// ----------------------------------------------------------------------------
module capture_bank (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [63:0] rd_data
);

    logic [63:0] macro_data;
    logic        read_taken;
    logic        output_clk;

    // ========================================================================
    // Macro
    // ========================================================================
    // The read address comes straight from the reader's register, with only
    // this mux in front of the pins, to keep the read within its four cycles.
    // A write wins over a read in the same cycle.
    sram_512x64 u_sram (
        .clk   (clk),
        .enable(wr_en | rd_en),
        .write (wr_en),
        .addr  (wr_en ? wr_addr : rd_addr),
        .wdata (wr_data),
        .wmask (wr_mask),
        .rdata (macro_data)
    );

    // ========================================================================
    // Read data register
    // ========================================================================
    // No reset port here. read_taken is defined after the first clock because
    // both enables come from reset flops.
    always_ff @(posedge clk) begin
        read_taken <= rd_en & ~wr_en;
    end

    clock_gate u_gate (
        .clk         (clk),
        .enable      (read_taken),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    // Loaded with no logic after the macro pins, and held until the next read
    always_ff @(posedge output_clk) begin
        rd_data <= macro_data;
    end

endmodule
