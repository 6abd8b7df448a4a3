// ----------------------------------------------------------------------------
// sram_256x48_cut.sv : empty 256x48 SRAM wrapper for combiner proofs
// ----------------------------------------------------------------------------
// Holds no words and drives no read data. scripts/mutant_proof.py turns the
// combiner's macro_data into an input port, so the harness supplies it.
module sram_256x48 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    input  logic [47:0] wmask,
    output logic [47:0] rdata
);

endmodule
