// ----------------------------------------------------------------------------
// combiner_gate_proof.sv : changed occasion_combiner against the RTL
// ----------------------------------------------------------------------------
// occasion_combiner_ref is the RTL under another name and
// occasion_combiner_mut the copy with one change; scripts/mutant_proof.py
// writes both. Both take the same inputs, every one of them free, and the
// clock, the reset and every input change freely after a reset at the start.
// Registers without a reset start at zero in both copies.
//
// The start also holds the clock low. The model gives each gate latch a free
// value at the start, and with the clock high the two copies' outer gates
// would differ until the clock first falls.
//
// The banks are cut out. sram_256x48_cut stores nothing, and the script
// turns each copy's macro_data into an input port, which both copies take
// from read_data. The cut is sound because the assertion also holds the
// clock and every input of each bank equal in both copies, so real banks
// would hold equal words and return equal read data. The script also
// exposes gated_clk, bank_enable, bank_write, bank_address and write_word.
module combiner_gate_proof (
    input logic         clk,
    input logic         rst_n,
    input logic         test_enable,
    input logic         abort,
    input logic         clear_start,
    input logic         pilot_valid,
    input logic         pilot_correlate,
    input logic [9:0]   pilot_index,
    input logic [15:0]  pilot_i,
    input logic [15:0]  pilot_q,
    input logic         corr_clear,
    input logic         sweep_rd_en,
    input logic         sweep_rd_all,
    input logic [1:0]   sweep_rd_bank,
    input logic [7:0]   sweep_rd_addr,
    input logic [143:0] read_data
);

    typedef struct packed {
        logic         clear_done;
        logic         pilot_ready;
        logic [39:0]  corr_i;
        logic [39:0]  corr_q;
        logic         idle;
        logic [143:0] bank_rd_data;
        logic         gated_clk;
        logic [2:0]   bank_enable;
        logic [2:0]   bank_write;
        logic [23:0]  bank_address;
        logic [47:0]  write_word;
    } outputs_t;

    outputs_t reference;
    outputs_t changed;

    occasion_combiner_ref u_reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .clear_start     (clear_start),
        .clear_done      (reference.clear_done),
        .pilot_valid     (pilot_valid),
        .pilot_ready     (reference.pilot_ready),
        .pilot_correlate (pilot_correlate),
        .pilot_index     (pilot_index),
        .pilot_i         (pilot_i),
        .pilot_q         (pilot_q),
        .corr_clear      (corr_clear),
        .corr_i          (reference.corr_i),
        .corr_q          (reference.corr_q),
        .idle            (reference.idle),
        .sweep_rd_en     (sweep_rd_en),
        .sweep_rd_all    (sweep_rd_all),
        .sweep_rd_bank   (sweep_rd_bank),
        .sweep_rd_addr   (sweep_rd_addr),
        .bank_rd_data    (reference.bank_rd_data),
        .macro_data      (read_data),
        .gated_clk       (reference.gated_clk),
        .bank_enable     (reference.bank_enable),
        .bank_write      (reference.bank_write),
        .bank_address    (reference.bank_address),
        .write_word      (reference.write_word)
    );

    occasion_combiner_mut u_changed (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .clear_start     (clear_start),
        .clear_done      (changed.clear_done),
        .pilot_valid     (pilot_valid),
        .pilot_ready     (changed.pilot_ready),
        .pilot_correlate (pilot_correlate),
        .pilot_index     (pilot_index),
        .pilot_i         (pilot_i),
        .pilot_q         (pilot_q),
        .corr_clear      (corr_clear),
        .corr_i          (changed.corr_i),
        .corr_q          (changed.corr_q),
        .idle            (changed.idle),
        .sweep_rd_en     (sweep_rd_en),
        .sweep_rd_all    (sweep_rd_all),
        .sweep_rd_bank   (sweep_rd_bank),
        .sweep_rd_addr   (sweep_rd_addr),
        .bank_rd_data    (changed.bank_rd_data),
        .macro_data      (read_data),
        .gated_clk       (changed.gated_clk),
        .bank_enable     (changed.bank_enable),
        .bank_write      (changed.bank_write),
        .bank_address    (changed.bank_address),
        .write_word      (changed.write_word)
    );

    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
            assume (!clk);
        end else begin
            assert (reference == changed);
        end
    end

endmodule
