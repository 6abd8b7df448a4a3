// ----------------------------------------------------------------------------
// profile_bank.sv : 256x32 delay profile with registered read data
// ----------------------------------------------------------------------------
module profile_bank (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    // ========================================================================
    // Macro
    // ========================================================================
    // A write and a read never meet in service. If they do, the write takes
    // the port and the read is dropped, so rd_data keeps its last value.
    logic [31:0] macro_data;

    sram_256x32 u_sram (
        .clk   (clk),
        .enable(wr_en | rd_en),
        .write (wr_en),
        .addr  (wr_en ? wr_addr : rd_addr),
        .wdata (wr_data),
        .wmask ('1),
        .rdata (macro_data)
    );

    // ========================================================================
    // Output register beside the macro
    // ========================================================================
    // The unit has no reset port. read_taken settles to a known value in the
    // first clock after the readers leave reset, because rd_en and wr_en come
    // from reset registers.
    logic read_taken;
    logic output_clk;

    always_ff @(posedge clk) begin
        read_taken <= rd_en && !wr_en;
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_taken),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        rd_data <= macro_data;
    end

endmodule
