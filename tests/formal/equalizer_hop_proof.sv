// ----------------------------------------------------------------------------
// equalizer_hop_proof.sv : changed hop_equalizer against the RTL
// ----------------------------------------------------------------------------
// hop_equalizer is the RTL and hop_equalizer_mut the copy with one change,
// which scripts/mutant_proof.py writes. Both take the same inputs, every one
// of them free, except that a start reaches both only while the RTL copy is
// in IDLE. equalizer_start_proof shows that otdoa_rx never starts the
// equalizer in another state, so that gate changes nothing in the top. The
// script exposes the RTL copy's state register as the extra port state.
//
// Every output is compared in every step after a reset at the start, valid
// or not. Registers without a reset start at zero in both copies.
module equalizer_hop_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        test_enable,
    input logic        abort,
    input logic        start_request,
    input logic [3:0]  occasion,
    input logic [11:0] cell_id,
    input logic        crs,
    input logic [3:0]  subframe,
    input logic [3:0]  num_hops,
    input logic [7:0]  seq_offset,
    input logic        rd_valid,
    input logic [63:0] rd_data,
    input logic        pilot_ready,
    input logic [39:0] corr_i,
    input logic [39:0] corr_q,
    input logic        combiner_idle
);

    typedef struct packed {
        logic        done;
        logic        rd_en;
        logic [2:0]  rd_bank;
        logic [8:0]  rd_addr;
        logic        pilot_valid;
        logic        pilot_correlate;
        logic [9:0]  pilot_index;
        logic [15:0] pilot_i;
        logic [15:0] pilot_q;
        logic        corr_clear;
    } outputs_t;

    logic [3:0] state;
    logic       start;
    outputs_t   reference;
    outputs_t   changed;

    // IDLE is state code 0
    assign start = start_request && (state == 4'd0);

    hop_equalizer u_reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .start           (start),
        .occasion        (occasion),
        .done            (reference.done),
        .cell_id         (cell_id),
        .crs             (crs),
        .subframe        (subframe),
        .num_hops        (num_hops),
        .seq_offset      (seq_offset),
        .rd_en           (reference.rd_en),
        .rd_bank         (reference.rd_bank),
        .rd_addr         (reference.rd_addr),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .pilot_valid     (reference.pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (reference.pilot_correlate),
        .pilot_index     (reference.pilot_index),
        .pilot_i         (reference.pilot_i),
        .pilot_q         (reference.pilot_q),
        .corr_clear      (reference.corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle),
        .state           (state)
    );

    hop_equalizer_mut u_changed (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .abort           (abort),
        .start           (start),
        .occasion        (occasion),
        .done            (changed.done),
        .cell_id         (cell_id),
        .crs             (crs),
        .subframe        (subframe),
        .num_hops        (num_hops),
        .seq_offset      (seq_offset),
        .rd_en           (changed.rd_en),
        .rd_bank         (changed.rd_bank),
        .rd_addr         (changed.rd_addr),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .pilot_valid     (changed.pilot_valid),
        .pilot_ready     (pilot_ready),
        .pilot_correlate (changed.pilot_correlate),
        .pilot_index     (changed.pilot_index),
        .pilot_i         (changed.pilot_i),
        .pilot_q         (changed.pilot_q),
        .corr_clear      (changed.corr_clear),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .combiner_idle   (combiner_idle)
    );

    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
        end else begin
            assert (reference == changed);
        end
    end

endmodule
